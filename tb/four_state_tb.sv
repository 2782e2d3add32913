`timescale 1ns/1ps

module four_state_tb;

  localparam string CASE_DIR    = "tests/cases/stress";
  localparam int    FRAME_WORDS = 4080;
  localparam int    LEAD_WORDS  = 64;
  localparam int    MAX_WORDS   = 20480;
  localparam real   CORE_PERIOD = 0.88888;
  localparam real   RING_PERIOD = 5.0;
  localparam int    VALIDS      = 64;           // words each channel must deliver

  // DEVICE UNDER TEST

  logic [3:0]  lane_clk;
  logic [3:0]  lane_rst_n;
  logic [31:0] lane_data [4];
  logic        core_clk;
  logic        core_rst_n;
  logic        ring_clk;
  logic        ring_rst_n;
  logic [7:0]  ring_in_data;
  logic        ring_in_frame;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic [31:0] chan_data [4];
  logic [3:0]  chan_valid;
  logic [7:0]  chan_pi_step [4];
  logic [12:0] scan_out;

  cbr_demap dut (
    .lane0_clk      (lane_clk[0]),
    .lane1_clk      (lane_clk[1]),
    .lane2_clk      (lane_clk[2]),
    .lane3_clk      (lane_clk[3]),
    .lane0_rst_n    (lane_rst_n[0]),
    .lane1_rst_n    (lane_rst_n[1]),
    .lane2_rst_n    (lane_rst_n[2]),
    .lane3_rst_n    (lane_rst_n[3]),
    .lane0_data     (lane_data[0]),
    .lane1_data     (lane_data[1]),
    .lane2_data     (lane_data[2]),
    .lane3_data     (lane_data[3]),
    .chan0_data     (chan_data[0]),
    .chan1_data     (chan_data[1]),
    .chan2_data     (chan_data[2]),
    .chan3_data     (chan_data[3]),
    .chan0_valid    (chan_valid[0]),
    .chan1_valid    (chan_valid[1]),
    .chan2_valid    (chan_valid[2]),
    .chan3_valid    (chan_valid[3]),
    .chan0_pi_step  (chan_pi_step[0]),
    .chan1_pi_step  (chan_pi_step[1]),
    .chan2_pi_step  (chan_pi_step[2]),
    .chan3_pi_step  (chan_pi_step[3]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (13'h0),
    .scan_out       (scan_out)
  );

  // CASE

  logic [31:0] meta [0:41];
  real         lane_period [4];
  int          word_count [4];
  int          first_word [4];
  logic [3:0]  lane_drive;

  // Each lane starts shortly before its first frame alignment word.
  task automatic load_meta();
    $readmemh({CASE_DIR, "/meta.hex"}, meta);
    for (int lane = 0; lane < 4; lane++) begin
      word_count[lane] = meta[5 + lane];
      first_word[lane] = int'(meta[38 + lane]) - FRAME_WORDS - LEAD_WORDS;
      if (word_count[lane] > MAX_WORDS || first_word[lane] < 0)
        fail($sformatf("lane %0d: %0d words, first word %0d", lane, word_count[lane], first_word[lane]));
      lane_period[lane] = real'(meta[29 + lane]) / 1000.0;
    end
  endtask

  task automatic fail(input string message);
    $display("FOUR-STATE FAIL: %s at %0.3f ns", message, $realtime);
    $fatal(1, "stopped at the first failure");
  endtask

  // CLOCKS

  initial begin
    core_clk = 1'b0;
    #0.3;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #1.1;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // Lane phases differ, so that no two lanes share an edge.
  for (genvar lane = 0; lane < 4; lane++) begin : lanes
    logic [31:0] words [0:MAX_WORDS-1];
    int          index;

    initial begin
      lane_data[lane] = 32'h0;
      lane_clk[lane] = 1'b0;
      wait (lane_period[lane] > 0.0);
      $readmemh($sformatf("%s/lane%0d.hex", CASE_DIR, lane), words, 0, word_count[lane] - 1);
      #(0.13 + 0.21 * lane);
      forever #(lane_period[lane] / 2.0) lane_clk[lane] = ~lane_clk[lane];
    end

    always @(posedge lane_clk[lane]) begin
      if (!lane_drive[lane]) begin
        index <= first_word[lane];
      end else begin
        lane_data[lane] <= index < word_count[lane] ? words[index] : 32'h0;
        index <= index + 1;
      end
    end
  end

  // RING

  // The reply holds byte 0 in bits 39:32.
  task automatic ring_packet(input logic write, input logic [9:0] address, input logic [7:0] value,
                             output logic [39:0] reply);
    logic [39:0] request;
    int          waited;
    int          received;
    request = {8'h00, write, 5'b00000, address, value, 8'h00};
    for (int position = 0; position < 5; position++) begin
      @(posedge ring_clk);
      #1.0;
      ring_in_data = request[39 - 8 * position -: 8];
      ring_in_frame = 1'b1;
    end
    @(posedge ring_clk);
    #1.0;
    ring_in_data = 8'h00;
    ring_in_frame = 1'b0;

    waited = 0;
    received = 0;
    while (received < 5) begin
      @(posedge ring_clk);
      if (ring_out_frame === 1'b1) begin
        reply[39 - 8 * received -: 8] = ring_out_data;
        received++;
      end else if (received > 0 || waited > 40) begin
        fail($sformatf("reply to %03h ended after %0d bytes", address, received));
      end
      waited++;
    end
  endtask

  task automatic ring_write(input logic [9:0] address, input logic [7:0] value);
    logic [39:0] reply;
    ring_packet(1'b1, address, value, reply);
    if (reply[7:0] !== 8'h01)
      fail($sformatf("write %03h <= %02h answered %02h", address, value, reply[7:0]));
  endtask

  // OUTPUT CHECK

  logic checking;
  int   valids [4];

  task automatic check_outputs();
    for (int channel = 0; channel < 4; channel++) begin
      if ($isunknown(chan_valid[channel]))
        fail($sformatf("chan%0d_valid is %b", channel, chan_valid[channel]));
      if ($isunknown(chan_data[channel]))
        fail($sformatf("chan%0d_data is %h", channel, chan_data[channel]));
      if ($isunknown(chan_pi_step[channel]))
        fail($sformatf("chan%0d_pi_step is %h", channel, chan_pi_step[channel]));
    end
    if ($isunknown(ring_out_frame))
      fail($sformatf("ring_out_frame is %b", ring_out_frame));
    if ($isunknown(ring_out_data))
      fail($sformatf("ring_out_data is %h", ring_out_data));
    if ($isunknown(scan_out))
      fail($sformatf("scan_out is %h", scan_out));
  endtask

  initial begin
    checking = 1'b0;
    for (int channel = 0; channel < 4; channel++)
      valids[channel] = 0;
  end

  always @(posedge core_clk) begin
    if (checking) begin
      check_outputs();
      for (int channel = 0; channel < 4; channel++)
        valids[channel] += chan_valid[channel];
    end
  end

  always @(posedge ring_clk) begin
    if (checking)
      check_outputs();
  end

  // RESETS

  // Each reset is held for its minimum length in cycles of its own clock.
  task automatic pulse_lane_reset(input int lane);
    lane_rst_n[lane] = 1'b0;
    repeat (16) @(posedge lane_clk[lane]);
    #0.2;
    lane_rst_n[lane] = 1'b1;
  endtask

  task automatic pulse_core_reset();
    core_rst_n = 1'b0;
    repeat (32) @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset();
    @(posedge ring_clk);
    #1.0;
    ring_rst_n = 1'b0;
    ring_in_frame = 1'b0;
    ring_in_data = 8'h00;
    repeat (16) @(posedge ring_clk);
    #1.0;
    ring_rst_n = 1'b1;
  endtask

  // MAIN

  initial begin
    logic [39:0] reply;

    lane_rst_n = 4'h0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_in_data = 8'h00;
    ring_in_frame = 1'b0;
    lane_drive = 4'h0;
    load_meta();

    // power-up: every reset from the first edge, each for its minimum length
    fork
      pulse_lane_reset(0);
      pulse_lane_reset(1);
      pulse_lane_reset(2);
      pulse_lane_reset(3);
      pulse_core_reset();
      begin
        repeat (16) @(posedge ring_clk);
        #1.0;
        ring_rst_n = 1'b1;
      end
    join
    checking = 1'b1;
    $display("all resets released at %0.3f ns", $realtime);

    // The first packet starts in the first ring cycle after reset.
    ring_packet(1'b0, 10'h000, 8'h00, reply);
    if (reply[15:0] !== 16'hC701)
      fail($sformatf("ID read returned %02h status %02h", reply[15:8], reply[7:0]));

    ring_write(10'h001, 8'h00);
    ring_write(10'h002, 8'h0F);
    lane_drive = 4'hF;
    for (int channel = 0; channel < 4; channel++) begin
      ring_write(10'h080 + 10'(32 * channel), meta[1 + channel] == 1 ? 8'h01 : 8'h00);
      ring_write(10'h081 + 10'(32 * channel), meta[25 + channel][7:0]);
      ring_write(10'h082 + 10'(32 * channel), meta[25 + channel][15:8]);
      ring_write(10'h083 + 10'(32 * channel), meta[25 + channel][23:16]);
      ring_write(10'h084 + 10'(32 * channel), 8'h0F);
    end
    ring_write(10'h003, 8'h0F);

    // traffic until every channel delivers
    while (valids[0] < VALIDS || valids[1] < VALIDS || valids[2] < VALIDS || valids[3] < VALIDS) begin
      #100;
      if ($realtime > 30000.0)
        fail($sformatf("channels delivered %0d %0d %0d %0d words", valids[0], valids[1], valids[2], valids[3]));
    end
    $display("every channel delivered %0d words at %0.3f ns", VALIDS, $realtime);

    // each reset alone in traffic
    pulse_core_reset();
    #2000;
    pulse_lane_reset(1);
    #1000;
    pulse_ring_reset();
    #1000;

    $display("FOUR-STATE PASS");
    $finish;
  end

endmodule
