// Packs 66-bit blocks into WIDTH-bit output words, first bit in the most significant place.
module gearbox #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic [65:0]      in_block,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  // A new block is taken while at most 2 * WIDTH - 2 bits wait, so the buffer never holds
  // fewer than WIDTH bits when the input keeps up and no output cycle is lost.
  localparam int BUFFER_BITS = 66 + WIDTH - 2;
  localparam int FILL_BITS = $clog2(BUFFER_BITS + 1);
  localparam int OFFSET_BITS = $clog2(WIDTH);
  localparam logic [FILL_BITS-1:0] BLOCK_BITS = FILL_BITS'(66);
  localparam logic [FILL_BITS-1:0] WORD_BITS = FILL_BITS'(WIDTH);
  localparam logic [FILL_BITS-1:0] READY_LIMIT = FILL_BITS'(2 * WIDTH - 2);

  logic [BUFFER_BITS-1:0] buffer;
  logic [FILL_BITS-1:0]   fill;
  logic                   accept;
  logic                   emit;
  logic [OFFSET_BITS-1:0] offset;
  logic [BUFFER_BITS-1:0] shifted;
  logic [BUFFER_BITS-1:0] placed;
  logic [FILL_BITS-1:0]   next_fill;

  assign accept = in_valid && in_ready;
  assign emit = (fill >= WORD_BITS);

  // SHIFT AND INSERT
  // A block is placed behind the bits that remain after this cycle's word leaves. The fill is
  // even and below 2 * WIDTH when a block is taken, so with WIDTH a power of two the place is
  // the fill modulo WIDTH and the insertion shifter needs OFFSET_BITS - 1 stages.
  assign shifted = emit ? buffer << WIDTH : buffer;
  assign offset = {fill[OFFSET_BITS-1:1], 1'b0};
  assign placed = {in_block, {(BUFFER_BITS - 66){1'b0}}} >> offset;

  // The ready flag is registered from the next fill, so it equals (fill <= READY_LIMIT)
  // without a compare on the path to the block source.
  assign next_fill = fill + (accept ? BLOCK_BITS : '0) - (emit ? WORD_BITS : '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer <= '0;
      fill <= '0;
      in_ready <= 1'b1;
    end else begin
      buffer <= accept ? (shifted | placed) : shifted;
      fill <= next_fill;
      in_ready <= (next_fill <= READY_LIMIT);
    end
  end

  // OUTPUT WORD
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else begin
      out_valid <= emit;
      if (emit) begin
        out_data <= buffer[BUFFER_BITS-1 -: WIDTH];
      end
    end
  end

endmodule
