// Cuts the 516-byte superblocks of a GFP client frame into 513-bit transcoded blocks.
module fc_block_extract (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [31:0]  in_data,
  output logic         in_accept,
  output logic         block_valid,
  output logic [512:0] block,
  input  logic         block_taken
);

  // WORD POSITION
  // Block b (0 to 7) starts at bit b of superblock word 16b, so the bit offset never exceeds 7.
  // Word 0 only primes the funnel, word 16b + j + 1 completes slot j of block b, and the last
  // 24 bits of word 128 are the superblock CRC, which is dropped.
  logic       first_word;
  logic [2:0] block_number;
  logic [3:0] slot;
  logic       last_slot;
  logic       step;

  // The last word of a block waits while the holding register is full, even in the cycle that
  // frees it. Leaving the release out of the stall keeps the expander's ready chain off the
  // stall, which fans out to every front stage.
  assign last_slot = !first_word && (slot == 4'd15);
  assign in_accept = !(in_valid && last_slot && block_valid);
  assign step = in_valid && in_accept;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_word <= 1'b1;
      block_number <= '0;
      slot <= '0;
    end else if (step) begin
      if (first_word) begin
        first_word <= 1'b0;
        block_number <= '0;
        slot <= '0;
      end else if (last_slot) begin
        first_word <= (block_number == 3'd7);
        block_number <= block_number + 1'b1;
        slot <= '0;
      end else begin
        slot <= slot + 1'b1;
      end
    end
  end

  // FUNNEL
  logic [31:0] previous;
  logic [39:0] window;
  logic [5:0]  funnel_top;
  logic [32:0] funnel;
  logic [31:0] aligned;

  assign window = {previous, in_data[31:24]};
  assign funnel_top = 6'd39 - 6'(block_number);
  assign funnel = window[funnel_top -: 33];
  assign aligned = funnel[32:1];

  logic previous_clock;

  clock_gate previous_gate (
    .clk     (clk),
    .enable  (step),
    .scan_en (scan_en),
    .gclk    (previous_clock)
  );

  always_ff @(posedge previous_clock) begin
    previous <= in_data;
  end

  // ASSEMBLY SLOTS
  logic [479:0] assembled;

  for (genvar s = 0; s < 15; s++) begin : g_slot
    logic        load;
    logic        slot_clock;
    logic [31:0] word;

    assign load = step && !first_word && (slot == 4'(s));
    assign assembled[479 - 32 * s -: 32] = word;

    clock_gate slot_gate (
      .clk     (clk),
      .enable  (load),
      .scan_en (scan_en),
      .gclk    (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      word <= aligned;
    end
  end

  // HOLDING REGISTER
  logic holding_load;
  logic holding_clock;

  assign holding_load = step && last_slot;

  clock_gate holding_gate (
    .clk     (clk),
    .enable  (holding_load),
    .scan_en (scan_en),
    .gclk    (holding_clock)
  );

  always_ff @(posedge holding_clock) begin
    block <= {assembled, funnel};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      block_valid <= 1'b0;
    end else if (holding_load) begin
      block_valid <= 1'b1;
    end else if (block_taken) begin
      block_valid <= 1'b0;
    end
  end

endmodule
