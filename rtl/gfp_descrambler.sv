// Self-synchronous x^43 + 1 descrambler over GFP payload areas, with the type header check.
module gfp_descrambler (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic        in_deliver,
  input  logic        in_type,
  input  logic        in_superblock,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic        type_error
);

  // DESCRAMBLE
  // history[0] is the most recent line bit.
  logic [42:0] history;
  logic [31:0] clear_data;
  logic        type_match;
  logic        word_clock;

  assign clear_data = in_data ^ history[42:11];

  // WORD REGISTERS
  // The gate also opens during reset, so that the history clears.
  clock_gate word_gate (
    .clk     (clk),
    .enable  (rst || (advance && in_valid)),
    .scan_en (scan_en),
    .gclk    (word_clock)
  );

  always_ff @(posedge word_clock) begin
    if (rst) begin
      history <= '0;
    end else begin
      history <= {history[10:0], in_data};
    end
  end

  // TYPE HEADER CHECK
  gfp_hec_check type_hec (
    .field (clear_data[31:16]),
    .hec   (clear_data[15:0]),
    .match (type_match)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      type_error <= 1'b0;
    end else begin
      type_error <= advance && in_valid && in_type && !type_match;
    end
  end

  // SUPERBLOCK WORDS
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= in_valid && in_deliver && in_superblock;
    end
  end

  always_ff @(posedge word_clock) begin
    out_data <= clear_data;
  end

endmodule
