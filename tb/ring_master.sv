`timescale 1ns/1ps

module ring_master (
  input  logic       clk,
  output logic       rst_n,
  output logic [7:0] data,
  output logic       frame,
  input  logic [7:0] reply_data,
  input  logic       reply_frame
);

  localparam int REPLY_TIMEOUT = 48;      // ring cycles from the last byte sent

  logic [7:0]  collecting [$];
  logic [63:0] replies [$];               // up to eight bytes, first byte in bits 63:56
  int          reply_lengths [$];
  logic        sampled_rst_n;
  int          packets_sent;

  task automatic fail(input string message);
    $display("BENCH FAIL ring: %s", message);
    $fatal(1, "stopped at the first failed check");
  endtask

  initial begin
    rst_n = 1'b0;
    data = 8'h00;
    frame = 1'b0;
    sampled_rst_n = 1'b1;  // nothing is judged before the first clock edge
    packets_sent = 0;
  end

  // REPLY MONITOR

  always @(posedge clk) begin
    logic [63:0] packed_reply;
    if (reply_frame) begin
      if (!sampled_rst_n)
        fail("ring_out_frame is high after a cycle of ring reset");
      collecting.push_back(reply_data);
    end else if (collecting.size() > 0) begin
      packed_reply = '0;
      foreach (collecting[position])
        if (position < 8)
          packed_reply[63 - 8 * position -: 8] = collecting[position];
      replies.push_back(packed_reply);
      reply_lengths.push_back(collecting.size());
      collecting.delete();
    end
    sampled_rst_n = rst_n;
  end

  // DRIVING

  // Inputs change 1 ns after the clock edge, so that no register of the design
  // sees them change on the edge itself.
  localparam realtime DRIVE_DELAY = 1.0;

  // Each entry is {rst_n, frame, data} for one ring cycle.
  task automatic play(input logic [9:0] script [$]);
    foreach (script[position]) begin
      @(posedge clk);
      #(DRIVE_DELAY);
      {rst_n, frame, data} <= script[position];
    end
  endtask

  task automatic release_reset();
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n <= 1'b1;
  endtask

  task automatic assert_reset();
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n <= 1'b0;
    frame <= 1'b0;
    data <= 8'h00;
  endtask

  task automatic flush();
    replies.delete();
    reply_lengths.delete();
  endtask

  task automatic send(input logic [7:0] bytes [5]);
    for (int position = 0; position < 5; position++) begin
      @(posedge clk);
      #(DRIVE_DELAY);
      data <= bytes[position];
      frame <= 1'b1;
    end
    @(posedge clk);
    #(DRIVE_DELAY);
    data <= 8'h00;
    frame <= 1'b0;
    packets_sent++;
  endtask

  task automatic wait_reply(output logic [7:0] bytes [5]);
    int waited;
    waited = 0;
    while (replies.size() == 0) begin
      @(posedge clk);
      waited++;
      if (waited > REPLY_TIMEOUT)
        fail($sformatf("no reply to packet %0d", packets_sent));
    end
    if (reply_lengths[0] != 5)
      fail($sformatf("reply of %0d bytes to packet %0d", reply_lengths[0], packets_sent));
    for (int position = 0; position < 5; position++)
      bytes[position] = replies[0][63 - 8 * position -: 8];
    void'(replies.pop_front());
    void'(reply_lengths.pop_front());
  endtask

  // Fragments of a packet cut by ring reset may come back first.
  task automatic wait_full_reply(output logic [7:0] bytes [5]);
    int waited;
    waited = 0;
    forever begin
      while (replies.size() > 0 && reply_lengths[0] != 5) begin
        void'(replies.pop_front());
        void'(reply_lengths.pop_front());
      end
      if (replies.size() > 0)
        break;
      @(posedge clk);
      waited++;
      if (waited > REPLY_TIMEOUT)
        fail("no reply after ring reset");
    end
    for (int position = 0; position < 5; position++)
      bytes[position] = replies[0][63 - 8 * position -: 8];
    void'(replies.pop_front());
    void'(reply_lengths.pop_front());
  endtask

  // One packet out and its reply back. Nothing else may be on the ring.
  task automatic transact(input logic [7:0] request [5], output logic [7:0] reply [5]);
    if (replies.size() != 0 || collecting.size() != 0)
      fail("unexpected packet on ring_out");
    send(request);
    wait_reply(reply);
  endtask

endmodule
