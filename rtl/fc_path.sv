// FC-1200 chain of one channel, from OPU2e payload words to the rescrambled 64b/66b stream.
module fc_path #(
  parameter int CHANNEL_WIDTH = 32
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     enable,
  input  logic                     restart,   // first word of a run follows
  input  logic                     scan_en,
  input  logic                     in_valid,
  input  logic [31:0]              in_data,
  output logic                     out_valid,
  output logic [CHANNEL_WIDTH-1:0] out_data,
  output logic                     gfp_sync,
  output logic                     hec_error_pulse
);

  // A new run starts the chain afresh, so that GFP hunts again after the channel drops out.
  logic clear;

  assign clear = rst || !enable || restart;

  // INPUT FIFO
  // The front stages advance together. They stop only while a finished 513-bit block waits
  // for the expander, and the FIFO takes the words that arrive meanwhile.
  // A 32-word burst at one word per cycle meets a drain of 0.98 word per cycle at 32 bits and
  // 0.49 at 16 bits (32.74 output bits per input word), and five cycles behind the FIFO only the
  // 16-word assembly can take words until the held block has sent its eight 66-bit blocks.
  // The peak fill measured with 32-word bursts, pairs of them back to back and 0.83 word per
  // cycle sustained was 5 words at 32 bits and 28 at 16 bits, so each depth leaves 4 or more.
  localparam int FIFO_DEPTH = (CHANNEL_WIDTH < 32) ? 32 : 16;

  logic        advance;
  logic        fifo_full;
  logic        fifo_empty;
  logic [31:0] fifo_data;
  logic        pop;

  assign pop = advance && !fifo_empty;

  sync_fifo #(
    .WIDTH (32),
    .DEPTH (FIFO_DEPTH)
  ) input_fifo (
    .clk        (clk),
    .rst        (clear),
    .scan_en    (scan_en),
    .write      (in_valid),
    .write_data (in_data),
    .full       (fifo_full),
    .read       (pop),
    .read_data  (fifo_data),
    .empty      (fifo_empty)
  );

  always_ff @(posedge clk) begin
    if (!clear) begin
      assert (!(in_valid && fifo_full));
    end
  end

  // DELINEATION
  logic        frame_valid;
  logic [31:0] frame_data;
  logic        frame_deliver;
  logic        frame_type;
  logic        frame_superblock;
  logic        header_error;

  gfp_delineate delineate (
    .clk            (clk),
    .rst            (clear),
    .scan_en        (scan_en),
    .advance        (advance),
    .in_valid       (pop),
    .in_data        (fifo_data),
    .out_valid      (frame_valid),
    .out_data       (frame_data),
    .out_deliver    (frame_deliver),
    .out_type       (frame_type),
    .out_superblock (frame_superblock),
    .sync           (gfp_sync),
    .header_error   (header_error)
  );

  // PAYLOAD DESCRAMBLING
  logic        superblock_valid;
  logic [31:0] superblock_data;
  logic        type_error;

  gfp_descrambler descrambler (
    .clk           (clk),
    .rst           (clear),
    .scan_en       (scan_en),
    .advance       (advance),
    .in_valid      (frame_valid),
    .in_data       (frame_data),
    .in_deliver    (frame_deliver),
    .in_type       (frame_type),
    .in_superblock (frame_superblock),
    .out_valid     (superblock_valid),
    .out_data      (superblock_data),
    .type_error    (type_error)
  );

  // BLOCK EXTRACTION
  logic         block_valid;
  logic [512:0] block;
  logic         block_taken;

  fc_block_extract extract (
    .clk         (clk),
    .rst         (clear),
    .scan_en     (scan_en),
    .in_valid    (superblock_valid),
    .in_data     (superblock_data),
    .in_accept   (advance),
    .block_valid (block_valid),
    .block       (block),
    .block_taken (block_taken)
  );

  // EXPANSION AND RESCRAMBLING
  logic        expanded_valid;
  logic [65:0] expanded_block;
  logic        expanded_ready;
  logic        scrambled_valid;
  logic [65:0] scrambled_block;
  logic        scrambled_ready;

  fc_expander expander (
    .clk       (clk),
    .rst       (clear),
    .in_valid  (block_valid),
    .in_block  (block),
    .in_taken  (block_taken),
    .out_valid (expanded_valid),
    .out_block (expanded_block),
    .out_ready (expanded_ready)
  );

  fc_rescrambler rescrambler (
    .clk       (clk),
    .rst       (clear),
    .scan_en   (scan_en),
    .in_valid  (expanded_valid),
    .in_block  (expanded_block),
    .in_ready  (expanded_ready),
    .out_valid (scrambled_valid),
    .out_block (scrambled_block),
    .out_ready (scrambled_ready)
  );

  // OUTPUT GEARBOX
  // The gearbox is held empty while GFP is out of SYNC, so that the first word after a return
  // to SYNC starts with the first block of the new run. The rescrambler keeps its history.
  gearbox #(
    .WIDTH (CHANNEL_WIDTH)
  ) output_gearbox (
    .clk       (clk),
    .rst       (clear || !gfp_sync),
    .in_valid  (scrambled_valid),
    .in_block  (scrambled_block),
    .in_ready  (scrambled_ready),
    .out_valid (out_valid),
    .out_data  (out_data)
  );

  // HEC ERRORS
  // A type header and a core header never arrive together, since 2198 words separate them.
  always_ff @(posedge clk) begin
    if (clear) begin
      hec_error_pulse <= 1'b0;
    end else begin
      hec_error_pulse <= header_error || type_error;
    end
  end

endmodule
