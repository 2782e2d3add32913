// Frame alignment of one lane: FAS search, frame supervision and word alignment.

module lane_framer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic [11:0] out_pos,
  output logic        out_in_frame,
  output logic        out_frame_start,
  output logic        in_frame,
  output logic        lof,
  output logic        oof_event,    // pulse, OOF declared
  output logic        fas_error     // pulse, errored FAS while in frame
);

  localparam logic [31:0] FAS_WORD = 32'hF6F6F628;
  localparam int FRAME_WORDS = 4080;
  localparam int OOF_ERRORS = 5;
  localparam int LOF_WORDS = 246 * FRAME_WORDS;

  typedef enum logic [1:0] {
    HUNT     = 2'd0,
    PRESYNC  = 2'd1,
    IN_FRAME = 2'd2
  } state_t;

  // WORD HISTORY
  logic [31:0] word1;
  logic [31:0] word2;
  logic [31:0] word3;
  logic        word1_valid;

  always_ff @(posedge clk) begin
    word1 <= in_data;
    word2 <= word1;
    word3 <= word2;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word1_valid <= 1'b0;
    end else begin
      word1_valid <= in_valid;
    end
  end

  // OFFSET COMPARE
  logic [63:0] window;
  logic [31:0] match;
  logic [31:0] match_reg;
  logic        match_valid;

  assign window = {word1, in_data};

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      match[k] = window[63 - k -: 32] == FAS_WORD;
    end
  end

  always_ff @(posedge clk) begin
    match_reg <= match;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= in_valid && word1_valid;
    end
  end

  // FRAME SUPERVISION
  state_t      state;
  state_t      state_next;
  logic [4:0]  offset;
  logic [4:0]  lowest_match;
  logic [2:0]  error_count;
  logic [19:0] lof_count;    // words outside IN_FRAME
  logic [11:0] count;
  logic [11:0] word_pos;
  logic        hunt_hit;
  logic        fas_check;
  logic        fas_ok;

  always_comb begin
    lowest_match = '0;
    for (int k = 31; k >= 0; k--) begin
      if (match_reg[k]) begin
        lowest_match = 5'(k);
      end
    end
  end

  assign hunt_hit = state == HUNT && match_valid && |match_reg;
  assign word_pos = hunt_hit ? 12'd0 : count;
  assign fas_check = state != HUNT && count == 12'd0;
  assign fas_ok = match_reg[offset];

  always_comb begin
    state_next = state;
    if (hunt_hit) begin
      state_next = PRESYNC;
    end else if (fas_check && state == PRESYNC && fas_ok) begin
      state_next = IN_FRAME;
    end else if (fas_check && state == PRESYNC) begin
      state_next = HUNT;
    end else if (fas_check && !fas_ok && error_count == 3'(OOF_ERRORS - 1)) begin
      state_next = HUNT;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else if (word_pos == 12'(FRAME_WORDS - 1)) begin
      count <= '0;
    end else begin
      count <= word_pos + 12'd1;
    end
  end

  // Supervision registers change only at a frame start or a search hit.
  logic supervision_load;
  logic supervision_clk;

  assign supervision_load = rst || word_pos == 12'd0;

  clock_gate u_supervision_gate (
    .clk     (clk),
    .enable  (supervision_load),
    .scan_en (scan_en),
    .gclk    (supervision_clk)
  );

  always_ff @(posedge supervision_clk) begin
    if (rst) begin
      state <= HUNT;
      offset <= '0;
      error_count <= '0;
    end else begin
      state <= state_next;

      if (hunt_hit) begin
        offset <= lowest_match;
      end

      if (fas_check && fas_ok) begin
        error_count <= '0;
      end else if (fas_check && state == IN_FRAME) begin
        error_count <= error_count + 3'd1;
      end
    end
  end

  // LOSS OF FRAME
  // Words are counted rather than frame starts, because a search hit restarts the position.
  always_ff @(posedge clk) begin
    if (rst || state_next == IN_FRAME) begin
      lof_count <= '0;
    end else if (match_valid && !lof) begin
      lof_count <= lof_count + 20'd1;
    end
  end

  assign in_frame = state == IN_FRAME;
  assign lof = lof_count == 20'(LOF_WORDS);
  assign oof_event = state == IN_FRAME && state_next == HUNT;
  assign fas_error = state == IN_FRAME && fas_check && !fas_ok;

  // WORD TAGS
  logic [11:0] tag_pos;
  logic        tag_in_frame;
  logic        tag_frame_start;
  logic        tag_valid;

  always_ff @(posedge clk) begin
    tag_pos <= word_pos;
    tag_in_frame <= state_next == IN_FRAME;
    tag_frame_start <= word_pos == 12'd0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= 1'b0;
    end else begin
      tag_valid <= match_valid;
    end
  end

  // ALIGNMENT SHIFTER
  logic [5:0][63:0] shift_stage;

  assign shift_stage[0] = {word3, word2};

  for (genvar level = 0; level < 5; level++) begin : shift_gen
    assign shift_stage[level + 1] = offset[level] ? shift_stage[level] << (1 << level) : shift_stage[level];
  end

  always_ff @(posedge clk) begin
    out_data <= shift_stage[5][63:32];
    out_pos <= tag_pos;
    out_in_frame <= tag_in_frame;
    out_frame_start <= tag_frame_start;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= tag_valid;
    end
  end

endmodule
