// Elastic buffer from one lane clock into the core clock.

module lane_ebuf (
  input  logic        wr_clk,
  input  logic        wr_rst,
  input  logic        wr_valid,
  input  logic [45:0] wr_word,
  output logic        wr_overflow,        // pulse, word dropped on a full buffer
  output logic        wr_peer_in_reset,   // core reset seen on wr_clk
  input  logic        rd_clk,
  input  logic        rd_rst,
  input  logic        rd_allow,
  output logic        rd_valid,
  output logic [45:0] rd_word,
  output logic        rd_peer_in_reset    // lane reset seen on rd_clk
);

  function automatic logic [5:0] gray_to_binary(input logic [5:0] gray);
    logic [5:0] binary;
    for (int i = 0; i < 6; i++) begin
      binary[i] = ^(gray >> i);
    end
    return binary;
  endfunction

  function automatic logic [4:0] gray_to_address(input logic [5:0] gray);
    logic [4:0] address;
    for (int i = 0; i < 5; i++) begin
      address[i] = ^(gray >> i);
    end
    return address;
  endfunction

  function automatic logic [5:0] gray_increment(input logic [5:0] gray);
    logic [5:0] binary;
    binary = gray_to_binary(gray) + 6'd1;
    return binary ^ (binary >> 1);
  endfunction

  // WRITE SIDE
  logic       wr_in_reset;
  logic       rd_in_reset;
  logic [5:0] wr_ptr;             // Gray
  logic [5:0] rd_ptr;             // Gray
  logic [5:0] wr_side_rd_ptr;
  logic [4:0] wr_address;
  logic       core_reset_seen;
  logic       core_reset_held;
  logic       wr_blocked;
  logic       full;
  logic       write;

  always_ff @(posedge wr_clk) begin
    wr_in_reset <= wr_rst;
  end

  sync_2ff #(
    .WIDTH (1)
  ) u_sync_core_reset (
    .clk (wr_clk),
    .rst (1'b0),
    .d   (rd_in_reset),
    .q   (core_reset_seen)
  );

  sync_2ff #(
    .WIDTH (6)
  ) u_sync_rd_ptr (
    .clk (wr_clk),
    .rst (1'b0),
    .d   (rd_ptr),
    .q   (wr_side_rd_ptr)
  );

  // The reader can zero its pointer on the edge that ends its reset, and those bits may
  // settle here a cycle after the reset state falls, so the writer waits one more cycle.
  always_ff @(posedge wr_clk) begin
    core_reset_held <= core_reset_seen;
  end

  assign wr_peer_in_reset = core_reset_seen || core_reset_held;

  // The writer also skips the first cycle after its reset. A word written then would cross
  // together with the falling reset state and could fall among the words the reader discards.
  assign wr_blocked = wr_rst || wr_in_reset || wr_peer_in_reset;

  assign full = wr_ptr == {~wr_side_rd_ptr[5:4], wr_side_rd_ptr[3:0]};
  assign write = wr_valid && !wr_blocked && !full;
  assign wr_overflow = wr_valid && !wr_blocked && full;
  assign wr_address = gray_to_address(wr_ptr);

  // Zeroing waits until the lane's reset state has been sent for a cycle, so the reader
  // is already discarding when the step arrives, even if the core has just left reset.
  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      if (wr_in_reset && core_reset_seen) begin
        wr_ptr <= '0;
      end
    end else if (write) begin
      wr_ptr <= gray_increment(wr_ptr);
    end
  end

  // READ SIDE
  logic [5:0] rd_side_wr_ptr;
  logic [4:0] rd_address;
  logic [5:0] stop_ptr;           // first word after those to discard
  logic       lane_reset_seen;
  logic       hold;
  logic       flush;
  logic       discard;
  logic       empty;
  logic       at_stop;
  logic       pop;
  logic       deliver;

  always_ff @(posedge rd_clk) begin
    rd_in_reset <= rd_rst;
  end

  sync_2ff #(
    .WIDTH (1)
  ) u_sync_lane_reset (
    .clk (rd_clk),
    .rst (1'b0),
    .d   (wr_in_reset),
    .q   (lane_reset_seen)
  );

  sync_2ff #(
    .WIDTH (6)
  ) u_sync_wr_ptr (
    .clk (rd_clk),
    .rst (1'b0),
    .d   (wr_ptr),
    .q   (rd_side_wr_ptr)
  );

  assign rd_peer_in_reset = lane_reset_seen;

  // The stop point follows the write pointer while either side is in reset. A write pointer
  // zeroed on the lane's last reset edge has settled here before the lane's reset state
  // falls, because that state follows it by a full lane cycle.
  assign hold = rd_rst || lane_reset_seen;

  always_ff @(posedge rd_clk) begin
    if (hold) begin
      stop_ptr <= rd_side_wr_ptr;
    end
  end

  assign empty = rd_ptr == rd_side_wr_ptr;
  assign at_stop = rd_ptr == (hold ? rd_side_wr_ptr : stop_ptr);

  always_ff @(posedge rd_clk) begin
    flush <= hold || (flush && !at_stop);
  end

  assign discard = hold || flush;
  assign pop = !rd_rst && !empty && (discard ? !at_stop : rd_allow);
  assign deliver = pop && !discard;
  assign rd_address = gray_to_address(rd_ptr);

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      if (lane_reset_seen) begin
        rd_ptr <= '0;
      end
    end else if (pop) begin
      rd_ptr <= gray_increment(rd_ptr);
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= deliver;
    end
  end

  // STORAGE
  sram_ebuf u_ram (
    .wclk      (wr_clk),
    .wen_in    (write),
    .waddr_in  (wr_address),
    .wdata_in  (wr_word),
    .wmask_in  ({46{1'b1}}),
    .rclk      (rd_clk),
    .ren_in    (deliver),
    .raddr_in  (rd_address),
    .rdata_out (rd_word)
  );

endmodule
