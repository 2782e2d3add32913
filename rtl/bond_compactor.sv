// Compactor across the four channel slices of a bonded OTU3 block.

module bond_compactor (
  input  logic             clk,
  input  logic             rst,
  input  logic             clear,      // run start, from channel 0
  input  logic             in_valid,   // from channel 0, the channels run in lockstep
  input  logic [3:0][3:0]  in_keep,    // per channel
  input  logic [3:0][31:0] in_data,
  output logic             out_valid,
  output logic [3:0][31:0] out_data    // bytes 4N to 4N+3 of each word go to channel N
);

  // INPUT REGISTER
  // The four slices meet here from four stripes, so they are registered before the compactor.
  logic         slice_valid;
  logic         slice_clear;
  logic [15:0]  block_keep;
  logic [127:0] block_data;
  logic [127:0] packed_block;

  always_ff @(posedge clk) begin
    if (rst) begin
      slice_valid <= 1'b0;
      slice_clear <= 1'b0;
    end else begin
      slice_valid <= in_valid;
      slice_clear <= clear;
    end
  end

  // Channel 0 leads in byte order.
  always_ff @(posedge clk) begin
    block_keep <= {in_keep[0], in_keep[1], in_keep[2], in_keep[3]};
    block_data <= {in_data[0], in_data[1], in_data[2], in_data[3]};
  end

  byte_compactor #(
    .IN_BYTES (16)
  ) compactor (
    .clk       (clk),
    .rst       (rst),
    .clear     (slice_clear),
    .in_valid  (slice_valid),
    .in_keep   (block_keep),
    .in_data   (block_data),
    .out_valid (out_valid),
    .out_data  (packed_block)
  );

  assign out_data = {packed_block[31:0], packed_block[63:32], packed_block[95:64], packed_block[127:96]};

endmodule
