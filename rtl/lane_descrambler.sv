// Frame-synchronous descrambler of one lane, with the OTL3.4 stepping of bonded mode.

module lane_descrambler (
  input  logic        clk,
  input  logic        rst,
  input  logic        bonded,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic [11:0] in_pos,
  input  logic        in_in_frame,
  input  logic        in_frame_start,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic [11:0] out_pos,
  output logic        out_in_frame,
  output logic        out_frame_start
);

  localparam logic [15:0] SEED = 16'hFFFF;    // state before the MFAS byte

  // SCRAMBLER ALGEBRA
  function automatic logic [15:0] scrambler_step(input logic [15:0] state);
    return {state[14:0], state[15] ^ state[11] ^ state[2] ^ state[0]};
  endfunction

  function automatic logic [15:0] advance(input logic [15:0] state, input int bits);
    logic [15:0] result;
    result = state;
    for (int i = 0; i < bits; i++) begin
      result = scrambler_step(result);
    end
    return result;
  endfunction

  function automatic logic [31:0] keystream(input logic [15:0] state);
    logic [15:0] running;
    logic [31:0] result;
    running = state;
    for (int i = 31; i >= 0; i--) begin
      result[i] = running[15];
      running = scrambler_step(running);
    end
    return result;
  endfunction

  // Matrices are flat, row r in bits 16 * r + 15 .. 16 * r, and a row masks the
  // state bits that are summed into output bit r.
  function automatic logic [255:0] advance_matrix(input int bits);
    logic [255:0] rows;
    logic [15:0]  column;
    for (int c = 0; c < 16; c++) begin
      column = advance(16'd1 << c, bits);
      for (int r = 0; r < 16; r++) begin
        rows[16 * r + c] = column[r];
      end
    end
    return rows;
  endfunction

  function automatic logic [511:0] key_matrix();
    logic [511:0] rows;
    logic [31:0]  column;
    for (int c = 0; c < 16; c++) begin
      column = keystream(16'd1 << c);
      for (int r = 0; r < 32; r++) begin
        rows[16 * r + c] = column[r];
      end
    end
    return rows;
  endfunction

  // Segment s of the lane frame starts with OTU3 block 4 - s, so its first scrambled
  // bit is bit 8 * (16 * (4 - s) - 6) of the OTU3 frame's sequence.
  function automatic logic [15:0] segment_state(input int segment);
    return advance(SEED, 8 * (16 * (4 - segment) - 6));
  endfunction

  localparam logic [255:0] STEP_WORD = advance_matrix(32);
  localparam logic [255:0] STEP_BLOCK = advance_matrix(32 + 3 * 128);   // skips the other lanes' blocks
  localparam logic [511:0] KEY = key_matrix();
  localparam logic [31:0]  WORD1_KEY = keystream(SEED) >> 16;          // bytes 4 and 5 are sent clear
  localparam logic [15:0]  WORD2_STATE = advance(SEED, 16);
  localparam logic [15:0]  SEGMENT1_STATE = segment_state(1);
  localparam logic [15:0]  SEGMENT2_STATE = segment_state(2);
  localparam logic [15:0]  SEGMENT3_STATE = segment_state(3);

  // KEYSTREAM
  logic [15:0] state;         // state at the first bit of the input word
  logic [15:0] state_word;
  logic [15:0] state_block;
  logic [31:0] key_word;
  logic [31:0] key;

  always_comb begin
    for (int r = 0; r < 16; r++) begin
      state_word[r] = ^(STEP_WORD[16 * r +: 16] & state);
      state_block[r] = ^(STEP_BLOCK[16 * r +: 16] & state);
    end
    for (int r = 0; r < 32; r++) begin
      key_word[r] = ^(KEY[16 * r +: 16] & state);
    end
  end

  always_comb begin
    if (in_pos == 12'd0) begin
      key = '0;
    end else if (in_pos == 12'd1) begin
      key = WORD1_KEY;
    end else begin
      key = key_word;
    end
  end

  // STATE UPDATE
  always_ff @(posedge clk) begin
    if (in_pos == 12'd1) begin
      state <= WORD2_STATE;
    end else if (bonded && in_pos == 12'd1019) begin
      state <= SEGMENT1_STATE;
    end else if (bonded && in_pos == 12'd2039) begin
      state <= SEGMENT2_STATE;
    end else if (bonded && in_pos == 12'd3059) begin
      state <= SEGMENT3_STATE;
    end else if (bonded && in_pos[1:0] == 2'd3) begin
      state <= state_block;
    end else begin
      state <= state_word;
    end
  end

  // OUTPUT
  always_ff @(posedge clk) begin
    out_data <= in_data ^ key;
    out_pos <= in_pos;
    out_in_frame <= in_in_frame;
    out_frame_start <= in_frame_start;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

endmodule
