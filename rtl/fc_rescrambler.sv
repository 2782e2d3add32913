// Self-synchronous x^58 + x^39 + 1 scrambler over the payload of each 64b/66b block.
module fc_rescrambler (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [65:0] in_block,
  output logic        in_ready,
  output logic        out_valid,
  output logic [65:0] out_block,
  input  logic        out_ready
);

  // SCRAMBLE
  // The last 58 line bits are the low bits of the output block, which therefore also serves
  // as the scrambler history (bit 0 is the most recent). The first 39 bits of a block depend
  // on the history alone, and the remaining 25 also on those 39, so the feedback is unrolled
  // in two steps.
  logic [57:0] history;
  logic [63:0] partial;
  logic [63:0] scrambled;
  logic        load;
  logic        block_clock;

  assign history = out_block[57:0];
  assign partial = in_block[63:0] ^ {history[38:0], 25'b0} ^ {history, 6'b0};
  assign scrambled = partial ^ (partial >> 39) ^ (partial >> 58);

  assign in_ready = !out_valid || out_ready;
  assign load = in_valid && in_ready;

  // OUTPUT BLOCK
  // The gate also opens during reset, so that the history clears.
  clock_gate block_gate (
    .clk     (clk),
    .enable  (rst || load),
    .scan_en (scan_en),
    .gclk    (block_clock)
  );

  always_ff @(posedge block_clock) begin
    if (rst) begin
      out_block <= '0;
    end else begin
      out_block <= {in_block[65:64], scrambled};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

endmodule
