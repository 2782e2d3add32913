`timescale 1ns/1ps

module cbr_demap_tb;

  // REGISTER MAP

  localparam logic [9:0] ID_ADDRESS      = 10'h000;
  localparam logic [9:0] CTRL_ADDRESS    = 10'h001;
  localparam logic [9:0] LANE_EN_ADDRESS = 10'h002;
  localparam logic [9:0] CHAN_EN_ADDRESS = 10'h003;
  localparam logic [7:0] ID_VALUE        = 8'hC7;

  localparam logic [7:0] DONE        = 8'h01;
  localparam logic [7:0] UNAVAILABLE = 8'h02;
  localparam logic [7:0] REFUSED     = 8'h03;

  localparam int LANE_STATUS       = 0;
  localparam int OOF_COUNT         = 1;
  localparam int FAS_ERR_COUNT     = 2;
  localparam int EB_OVERFLOW_COUNT = 3;

  localparam int CHAN_CFG  = 0;
  localparam int NOMINAL   = 1;
  localparam int LOOP_GAIN = 4;

  localparam int CHAN_STATUS       = 0;
  localparam int NJO_COUNT         = 1;
  localparam int PJO_COUNT         = 2;
  localparam int JC_DISAGREE_COUNT = 3;
  localparam int FILL              = 4;
  localparam int PI_STEP           = 5;
  localparam int GFP_HEC_ERR_COUNT = 6;
  localparam int REALIGN_COUNT     = 7;

  // KP = 15 and KI = 0 give a damping factor of about 0.7 at a loop bandwidth
  // near 30 Hz, because one step code moves the fill by only 1.2e-4 words per
  // 256-cycle sample.
  localparam logic [7:0] LOOP_GAIN_VALUE = 8'h0F;

  localparam int FRAME_WORDS = 4080;

  localparam logic [9:0] UNMAPPED [9] = '{10'h004, 10'h00F, 10'h014, 10'h050, 10'h085, 10'h098, 10'h100, 10'h1FF, 10'h300};

  function automatic logic [9:0] lane_register(int lane, int offset);
    return 10'h010 + 10'(16 * lane + offset);
  endfunction

  function automatic logic [9:0] channel_config(int channel, int offset);
    return 10'h080 + 10'(32 * channel + offset);
  endfunction

  function automatic logic [9:0] channel_status(int channel, int offset);
    return 10'h090 + 10'(32 * channel + offset);
  endfunction

  function automatic logic [9:0] overhead_window(int channel, int offset);
    return 10'h200 + 10'(64 * channel + offset);
  endfunction

  // DEVICE UNDER TEST

  logic [3:0]  lane_clk;
  logic [3:0]  lane_rst_n;
  logic [31:0] lane_data [4];
  logic [31:0] lane_pin [4];
  int          lane_copy [4];             // lane whose words the pins carry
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
  logic        scan_mode;
  logic [12:0] scan_out;

  // A lane can carry the words of another lane, as when two physical lanes
  // are wired to the same logical lane.
  for (genvar lane = 0; lane < 4; lane++) begin : pins
    assign lane_pin[lane] = lane_data[lane_copy[lane]];
  end

  // Netlists have no parameter, so only a build that asks for another width sets it.
`ifdef BENCH_CHANNEL_WIDTH
  cbr_demap #(.CHANNEL_WIDTH(`BENCH_CHANNEL_WIDTH)) dut (
`else
  cbr_demap dut (
`endif
    .lane0_clk      (lane_clk[0]),
    .lane1_clk      (lane_clk[1]),
    .lane2_clk      (lane_clk[2]),
    .lane3_clk      (lane_clk[3]),
    .lane0_rst_n    (lane_rst_n[0]),
    .lane1_rst_n    (lane_rst_n[1]),
    .lane2_rst_n    (lane_rst_n[2]),
    .lane3_rst_n    (lane_rst_n[3]),
    .lane0_data     (lane_pin[0]),
    .lane1_data     (lane_pin[1]),
    .lane2_data     (lane_pin[2]),
    .lane3_data     (lane_pin[3]),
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
    .scan_mode      (scan_mode),
    .scan_in        (13'h0),
    .scan_out       (scan_out)
  );

  // RUN SETTINGS

  string       test_name;
  string       case_dir;
  int          seed;
  real         core_period;
  logic        bonded;
  logic [3:0]  lanes_used;
  logic [3:0]  lanes_held;              // kept in reset at bring-up
  logic [3:0]  channels_used;
  int          lane_file [4];
  real         clock_ratio [4];          // lane period over the case's own
  real         lane_clock [4];
  real         lane_phase [4];
  int          channel_file [4];
  logic        nominal_follows_clock;
  int          client [4];
  logic [23:0] nominal [4];
  int          logical_lane [4];
  int          minimum_words;
  int          minimum_after_resync;
  logic        full_file;                // read status after every complete frame
  logic        realigned;                // the bench made deskew realign
  logic [3:0]  gfp_disturbed;            // channels given an errored GFP core header
  logic        otu3_jc_events;           // the case holds every kind of OTU3 justification event
  longint      minimum_window;           // core cycles of the acceptance window
  realtime     deadline;
  logic [31:0] meta [0:63];

  // LANES

  logic        lane_load;
  logic [3:0]  lane_drive;
  int          lane_first [4];
  int          lane_switch [4];
  int          lane_fast_from [4];
  int          lane_fast_until [4];
  logic [3:0]  lane_slow;               // own period whatever the word
  int          lane_noise [4];
  logic [3:0]  lane_hold;               // clock stopped
  int          jump_word [4];
  int          jump_count [4];
  real         lock_period;             // lanes run at this period until they lock
  logic [3:0]  lane_loaded;
  real         lane_period [4];
  int          lane_index [4];
  int          lane_count [4];
  int          in_frame_word [4];
  int          record_count [4];
  int          record_word [4][64];
  int          record_kind [4][64];
  int          record_offset [4][64];
  logic [2:0]  record_jc [4][64];
  longint      record_payload_bit [4][64];
  realtime     record_time [4][64];

  for (genvar lane = 0; lane < 4; lane++) begin : lanes
    lane_source #(.LANE(lane)) source (
      .case_dir           (case_dir),
      .file_lane          (lane_file[lane]),
      .period_ns          (lane_clock[lane]),
      .phase_ns           (lane_phase[lane]),
      .first_word         (lane_first[lane]),
      .lock_period_ns     (lock_period),
      .switch_word        (lane_switch[lane]),
      .fast_from          (lane_fast_from[lane]),
      .fast_until         (lane_fast_until[lane]),
      .slow               (lane_slow[lane]),
      .jump_word          (jump_word[lane]),
      .jump_count         (jump_count[lane]),
      .noise              (lane_noise[lane]),
      .hold               (lane_hold[lane]),
      .load               (lane_load),
      .drive              (lane_drive[lane]),
      .clk                (lane_clk[lane]),
      .data               (lane_data[lane]),
      .loaded             (lane_loaded[lane]),
      .applied_period_ns  (lane_period[lane]),
      .index              (lane_index[lane]),
      .word_count         (lane_count[lane]),
      .in_frame_word      (in_frame_word[lane]),
      .record_count       (record_count[lane]),
      .record_word        (record_word[lane]),
      .record_kind        (record_kind[lane]),
      .record_offset      (record_offset[lane]),
      .record_jc          (record_jc[lane]),
      .record_payload_bit (record_payload_bit[lane]),
      .record_time        (record_time[lane])
    );
  end

  // Record kinds of the reference framer
  localparam int FOUND     = 0;
  localparam int CONFIRMED = 1;
  localparam int GOOD      = 2;
  localparam int ERRORED   = 3;
  localparam int LOST      = 4;
  localparam int REJECTED  = 5;

  // CHANNELS

  logic        checker_load;
  logic        resets_acted;
  logic [3:0]  checker_loaded;
  logic [3:0]  locked;
  logic [3:0]  awaiting_resync;
  int          arm_count [4];
  logic [3:0]  arm_skip;
  logic [3:0]  arm_restart;
  logic [3:0]  arm_unknown_history;
  int          start_index [4];
  longint      start_position [4];
  longint      resync_position [4];
  longint      resync_output [4];
  int          resync_history [4];
  logic [3:0]  resync_zero_match;
  realtime     resync_time [4];
  int          words_compared [4];
  int          words_since_resync [4];
  int          resyncs [4];
  int          words_received [4];

  for (genvar channel = 0; channel < 4; channel++) begin : channels
    channel_checker #(.CHANNEL(channel)) comparator (
      .clk                (core_clk),
      .valid              (chan_valid[channel]),
      .data               (chan_data[channel]),
      .case_dir           (case_dir),
      .file_channel       (channel_file[channel]),
      .load               (checker_load),
      .check              (channels_used[channel] && resets_acted),
      .arm_count          (arm_count[channel]),
      .arm_skip           (arm_skip[channel]),
      .arm_restart        (arm_restart[channel]),
      .arm_unknown_history (arm_unknown_history[channel]),
      .loaded             (checker_loaded[channel]),
      .locked             (locked[channel]),
      .start_index        (start_index[channel]),
      .start_position     (start_position[channel]),
      .resync_position    (resync_position[channel]),
      .resync_output      (resync_output[channel]),
      .resync_history     (resync_history[channel]),
      .resync_zero_match  (resync_zero_match[channel]),
      .resync_time        (resync_time[channel]),
      .words_compared     (words_compared[channel]),
      .words_since_resync (words_since_resync[channel]),
      .resyncs            (resyncs[channel]),
      .awaiting_resync    (awaiting_resync[channel]),
      .words_received     (words_received[channel])
    );
  end

  // RING

  ring_master ring (
    .clk         (ring_clk),
    .rst_n       (ring_rst_n),
    .data        (ring_in_data),
    .frame       (ring_in_frame),
    .reply_data  (ring_out_data),
    .reply_frame (ring_out_frame)
  );

  // CLOCKS

  // A held clock stops low and resumes on its own grid.
  logic core_held;
  logic ring_held;

  initial begin
    realtime next_edge;
    core_clk = 1'b0;
    core_held = 1'b0;
    wait (core_period > 0.0);
    next_edge = 0.3;
    forever begin
      #(next_edge - $realtime);
      core_clk = ~core_clk;
      next_edge = next_edge + core_period / 2.0;
      if (!core_clk && core_held) begin
        wait (!core_held);
        next_edge = next_edge + core_period * $ceil(($realtime - next_edge) / core_period);
      end
    end
  end

  initial begin
    realtime next_edge;
    ring_clk = 1'b0;
    ring_held = 1'b0;
    next_edge = 1.1;
    forever begin
      #(next_edge - $realtime);
      ring_clk = ~ring_clk;
      next_edge = next_edge + 2.5;
      if (!ring_clk && ring_held) begin
        wait (!ring_held);
        next_edge = next_edge + 5.0 * $ceil(($realtime - next_edge) / 5.0);
      end
    end
  end

  // RESET START

  // Every flop may start at a random value, so neither the assertions in the
  // design nor the channel checkers judge anything until the core and ring
  // resets have reached their flops.
  initial begin
    int core_edges;
    int ring_edges;
    resets_acted = 1'b0;
    $assertoff;
    core_edges = 0;
    ring_edges = 0;
    fork
      while (core_edges < 4) begin
        @(posedge core_clk);
        if (!core_rst_n)
          core_edges++;
      end
      while (ring_edges < 2) begin
        @(posedge ring_clk);
        if (!ring_rst_n)
          ring_edges++;
      end
    join
    resets_acted = 1'b1;
    $asserton;
  end

  // MONITORS

  longint     core_cycles;
  logic       window_open;
  longint     window_cycles;
  longint     accepted [4];
  logic       step_window;
  longint     step_valids [4];
  longint     step_cycles;
  logic       lockstep_check;
  logic [3:0] quiet_channels;

  initial begin
    core_cycles = 0;
    window_open = 1'b0;
    window_cycles = 0;
    step_window = 1'b0;
    step_cycles = 0;
    lockstep_check = 1'b0;
    quiet_channels = 4'h0;
    foreach (accepted[lane]) accepted[lane] = 0;
    foreach (step_valids[channel])
      step_valids[channel] = 0;
  end

  always @(posedge core_clk) begin
    core_cycles++;
    if (window_open)
      window_cycles++;
    if (step_window) begin
      step_cycles++;
      for (int channel = 0; channel < 4; channel++) begin
        step_valids[channel] += longint'(chan_valid[channel]);
      end
    end
    if ((chan_valid & quiet_channels) != 4'h0)
      fail($sformatf("valid on a channel that is not enabled (valid %b)", chan_valid));
    if (lockstep_check) begin
      if (chan_valid != 4'h0 && chan_valid != 4'hF)
        fail($sformatf("bonded valids differ: %b", chan_valid));
      for (int channel = 1; channel < 4; channel++)
        if (chan_pi_step[channel] != chan_pi_step[0])
          fail($sformatf("bonded pi_step differs: channel 0 %02h channel %0d %02h",
                         chan_pi_step[0], channel, chan_pi_step[channel]));
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : acceptance
    always @(posedge lane_clk[lane])
      if (window_open && lane_drive[lane] && lane_index[lane] < lane_count[lane])
        accepted[lane]++;
  end

  // OUTPUT RULES

  // Between valids chanN_data holds its last word, and chanN_pi_step stays 0
  // until reading starts and then moves at most once in 256 cycles. A tick of
  // the pacer (P += NOMINAL + 8 x code) shows as a valid three cycles later,
  // so the valids after the first can never outrun the accumulated ticks by
  // more than one. Resets and disables open a grace window in which the
  // outputs may return to 0.
  logic [3:0]  output_checks;
  longint      grace_until [4];
  logic [3:0]  pacing;
  longint      pacing_sum [4];
  longint      pacing_valids [4];
  longint      increments [4][3];
  longint      last_step_change [4];
  logic [31:0] previous_data [4];
  logic [7:0]  previous_step [4];

  initial begin
    output_checks = 4'h0;
    pacing = 4'h0;
    foreach (grace_until[channel]) begin
      grace_until[channel] = 0;
      last_step_change[channel] = 0;
    end
  end

  task automatic disturb_channels(input logic [3:0] mask);
    for (int channel = 0; channel < 4; channel++) begin
      if (mask[channel]) begin
        grace_until[channel] = core_cycles + 200;
        pacing[channel] = 1'b0;
      end
    end
  endtask

  function automatic longint pacing_increment(input int channel);
    int source;
    source = bonded ? 0 : channel;
    return longint'(nominal[source]) + 8 * longint'(signed'(chan_pi_step[channel]));
  endfunction

  always @(posedge core_clk) begin
    for (int channel = 0; channel < 4; channel++) begin
      if (!core_rst_n || core_cycles < grace_until[channel] || !output_checks[channel]) begin
        if (!core_rst_n)
          grace_until[channel] = core_cycles + 16;
        pacing[channel] = 1'b0;
        last_step_change[channel] = core_cycles;
      end else begin
        if (!chan_valid[channel] && chan_data[channel] != previous_data[channel])
          fail($sformatf("channel %0d data changed from %08h to %08h without valid",
                         channel, previous_data[channel], chan_data[channel]));
        if (!pacing[channel] && chan_pi_step[channel] != 8'h00 && !chan_valid[channel])
          fail($sformatf("channel %0d pi_step is %02h before reading started", channel, chan_pi_step[channel]));
        // The code returns to 0 when a run ends, at any time.
        if (chan_pi_step[channel] != previous_step[channel]) begin
          if (core_cycles - last_step_change[channel] < 256 && chan_pi_step[channel] != 8'h00)
            fail($sformatf("channel %0d pi_step changed twice within %0d cycles",
                           channel, core_cycles - last_step_change[channel]));
          last_step_change[channel] = core_cycles;
        end

        if (pacing[channel])
          pacing_sum[channel] += increments[channel][2];
        if (chan_valid[channel]) begin
          if (!pacing[channel]) begin
            pacing[channel] = 1'b1;
            pacing_sum[channel] = 0;
            pacing_valids[channel] = 0;
          end else begin
            pacing_valids[channel]++;
          end
        end
        if (pacing[channel] && pacing_valids[channel] > (pacing_sum[channel] >>> 24) + 1)
          fail($sformatf("channel %0d gave %0d valids for %0d pacer ticks",
                         channel, pacing_valids[channel], pacing_sum[channel] >>> 24));
      end
      increments[channel][2] = increments[channel][1];
      increments[channel][1] = increments[channel][0];
      increments[channel][0] = pacing_increment(channel);
      previous_data[channel] = chan_data[channel];
      previous_step[channel] = chan_pi_step[channel];
    end
  end

  // Without underflow every tick gives a valid.
  task automatic check_pacing(input int channel);
    if (!pacing[channel])
      fail($sformatf("channel %0d is not delivering at the end of the run", channel));
    if (pacing_valids[channel] + 1 < (pacing_sum[channel] >>> 24))
      fail($sformatf("channel %0d gave %0d valids for %0d pacer ticks without underflow",
                     channel, pacing_valids[channel], pacing_sum[channel] >>> 24));
    $display("channel %0d: %0d valids for %0d pacer ticks", channel, pacing_valids[channel], pacing_sum[channel] >>> 24);
  endtask

  // RESTART CHECKS

  // After a drop-out the client buffer starts again empty. The cut run
  // delivers nothing after the drop-out, the step code stays 0 until
  // reading starts at 512 words, and the first word read is the first word
  // of the new run. Where the bench does not know the moment of the
  // drop-out, the outage is taken to start at the first gap of 64 cycles
  // without a valid.
  localparam int      RESTART_GAP     = 64;
  localparam realtime RESTART_UNKNOWN = 1.0e12;
  localparam int      CUT_RUN         = 1;
  localparam int      OUTAGE          = 2;
  localparam int      NEW_RUN         = 3;

  int      restart_phase [4];
  realtime restart_dropout [4];          // latest end of the cut run's output
  realtime restart_last_valid [4];
  longint  restart_quiet [4];
  longint  restart_bit [4];              // output bits before the new run
  longint  restart_valids [4];

  initial
    foreach (restart_phase[channel])
      restart_phase[channel] = 0;

  always @(posedge core_clk) begin
    for (int channel = 0; channel < 4; channel++) begin
      restart_quiet[channel] = chan_valid[channel] ? 0 : restart_quiet[channel] + 1;
      case (restart_phase[channel])
        CUT_RUN: begin
          if (chan_valid[channel] && $realtime > restart_dropout[channel])
            fail($sformatf("channel %0d delivered a word of the cut run %0.1f ns after its drop-out", channel,
                           $realtime - restart_dropout[channel]));
          if (chan_valid[channel])
            restart_last_valid[channel] = $realtime;
          if ($realtime > restart_dropout[channel] || restart_quiet[channel] >= RESTART_GAP) begin
            restart_phase[channel] = OUTAGE;
            restart_bit[channel] = 32 * longint'(words_received[channel]);
            pacing[channel] = 1'b0;
          end
        end
        OUTAGE: begin
          if (chan_valid[channel]) begin
            restart_phase[channel] = NEW_RUN;
            restart_valids[channel] = 0;
            $display("channel %0d: outage from %0.1f ns to %0.1f ns", channel, restart_last_valid[channel], $realtime);
          end else if (chan_pi_step[channel] != 8'h00) begin
            fail($sformatf("channel %0d pi_step reads %02h during its outage, before reading of the new run started",
                           channel, chan_pi_step[channel]));
          end
        end
        NEW_RUN:
          restart_valids[channel] += longint'(chan_valid[channel]);
        default: ;
      endcase
    end
  end

  // The drop-out time is set once it is known.
  task automatic watch_restart(input int channel, input realtime dropout);
    restart_dropout[channel] = dropout;
    restart_last_valid[channel] = $realtime;
    restart_quiet[channel] = 0;
    restart_phase[channel] = CUT_RUN;
  endtask

  // A lane word with in_frame = 0 reaches the channel about 10 lane cycles
  // after the pins, and the output pipeline holds a few more ticks.
  function automatic realtime dropout_after(input int lane);
    return $realtime + 16.0 * lane_period[lane] + 32.0 * core_period;
  endfunction

  // During the outage the channel is neither started nor reading.
  task automatic check_outage_status(input int channel);
    wait (restart_phase[channel] != CUT_RUN);
    if (restart_phase[channel] != OUTAGE)
      fail($sformatf("channel %0d restarted before its outage status was read", channel));
    expect_register(channel_status(channel, CHAN_STATUS), 8'h00, 8'h21,
                    $sformatf("channel %0d CHAN_STATUS in its outage", channel));
  endtask

  // The fill is 512 words when reading starts, and the new run must then
  // deliver without underflow. Its first word must start the new run, at the
  // client bit that the start rule gives where the bench knows it (else -1).
  // After GFP alone has left SYNC the x^58 history must go on, so the first
  // block then decodes only with the client's own history, never from zero.
  localparam int HISTORY_UNKNOWN = 2;

  task automatic check_new_run(input int channel, input longint start_bit, input logic gfp_only);
    logic [7:0] fill;

    wait (restart_phase[channel] == NEW_RUN);
    read_register(channel_status(channel, FILL), fill);
    if (fill < 8'h70 || fill > 8'h90)
      fail($sformatf("channel %0d FILL reads %02h as reading of the new run starts, expected 512 words (80)", channel, fill));

    wait ((!awaiting_resync[channel] && words_since_resync[channel] >= 8) || restart_valids[channel] > 4000);
    if (awaiting_resync[channel])
      fail($sformatf("channel %0d: no start candidate matches the first 4,000 words after the outage", channel));
    if (resync_output[channel] != restart_bit[channel])
      fail($sformatf("channel %0d: the new run starts at output bit %0d, but reading after the outage started at bit %0d",
                     channel, resync_output[channel], restart_bit[channel]));
    if (start_bit >= 0 && resync_position[channel] != start_bit)
      fail($sformatf("channel %0d: the first word after the outage is client bit %0d, the start rule gives bit %0d",
                     channel, resync_position[channel], start_bit));
    if (gfp_only && resync_history[channel] != HISTORY_UNKNOWN)
      fail($sformatf("channel %0d: the restart after GFP left SYNC was not checked with an unknown history", channel));
    if (gfp_only && resync_zero_match[channel])
      fail($sformatf("channel %0d: the first block after GFP regained SYNC descrambles from zero history, so the x^58 history did not go on",
                     channel));
  endtask

  // Some thousands of valids into the new run the fill is still near half
  // and no underflow was counted for the outage.
  task automatic check_new_run_settled(input int channel, input int valids);
    logic [7:0] fill;
    logic [7:0] code;
    logic [7:0] expected;

    wait (restart_phase[channel] == NEW_RUN && restart_valids[channel] >= valids);
    expected = client[channel] == 1 ? 8'h23 : 8'h21;
    expect_register(channel_status(channel, CHAN_STATUS), expected, 8'h2F,
                    $sformatf("channel %0d CHAN_STATUS %0d valids after the restart", channel, valids));
    read_register(channel_status(channel, FILL), fill);
    read_register(channel_status(channel, PI_STEP), code);
    $display("channel %0d: %0d valids after the restart FILL reads %02h and PI_STEP %02h", channel, valids, fill, code);
    if (fill < 8'h60 || fill > 8'hA0)
      fail($sformatf("channel %0d FILL reads %02h %0d valids after the restart", channel, fill, valids));
    if (signed'(code) < -8'sd64 || signed'(code) > 8'sd63)
      fail($sformatf("channel %0d PI_STEP reads %02h %0d valids after the restart", channel, code, valids));
    restart_phase[channel] = 0;
  endtask

  // Arms a channel when its lane drives a chosen word.
  int   arm_word [4];
  logic arm_word_skip [4];

  for (genvar lane = 0; lane < 4; lane++) begin : word_arming
    initial arm_word[lane] = -1;
    always @(posedge lane_clk[lane]) begin
      if (arm_word[lane] >= 0 && lane_index[lane] >= arm_word[lane]) begin
        arm_skip[lane] = arm_word_skip[lane];
        arm_restart[lane] = 1'b0;
        arm_count[lane]++;
        arm_word[lane] = -1;
      end
    end
  end

  initial begin
    deadline = 400000.0;
    forever begin
      #1000;
      if ($realtime > deadline)
        fail("watchdog expired");
    end
  end

  // COMMON TASKS

  task automatic fail(input string message);
    $display("BENCH FAIL %s: %s at %0.1f ns", test_name, message, $realtime);
    $fatal(1, "stopped at the first failed check");
  endtask

  // RING ACCESS

  // Every register access runs in this one process, so that the packet and
  // reply handling is compiled once and not at each call.
  logic [7:0] access_request [5];
  logic [7:0] access_reply [5];
  int         accesses_asked;
  int         accesses_done;

  initial begin
    accesses_asked = 0;
    accesses_done = 0;
    forever begin
      wait (accesses_asked != accesses_done);
      ring.transact(access_request, access_reply);
      if (access_reply[0] != access_request[0] - 8'd1 || access_reply[1] != access_request[1]
          || access_reply[2] != access_request[2])
        fail($sformatf("reply header %02h %02h %02h to %02h %02h %02h", access_reply[0], access_reply[1],
                       access_reply[2], access_request[0], access_request[1], access_request[2]));
      if (access_request[0] == 8'h00 && !access_request[1][7] && access_reply[4] != DONE && access_reply[3] != 8'h00)
        fail($sformatf("read of %03h answered %02h with data %02h", {access_request[1][1:0], access_request[2]},
                       access_reply[4], access_reply[3]));
      accesses_done++;
    end
  end

  task automatic ring_transact(input logic write, input logic [9:0] address, input logic [7:0] value,
                               output logic [7:0] read_value, output logic [7:0] status,
                               input logic [7:0] hop = 8'h00, input logic [7:0] command_extra = 8'h00);
    access_request[0] = hop;
    access_request[1] = {write, 5'b00000, address[9:8]} | command_extra;
    access_request[2] = address[7:0];
    access_request[3] = value;
    access_request[4] = 8'h00;
    accesses_asked++;
    wait (accesses_done == accesses_asked);
    read_value = access_reply[3];
    status = access_reply[4];
  endtask

  task automatic write_register(input logic [9:0] address, input logic [7:0] value,
                                input logic [7:0] expected_status = DONE);
    logic [7:0] unused;
    logic [7:0] status;
    ring_transact(1'b1, address, value, unused, status);
    if (status != expected_status)
      fail($sformatf("write %03h <= %02h: status %02h, expected %02h", address, value, status, expected_status));
  endtask

  task automatic read_register(input logic [9:0] address, output logic [7:0] value,
                               input logic [7:0] expected_status = DONE);
    logic [7:0] status;
    ring_transact(1'b0, address, 8'h00, value, status);
    if (status != expected_status)
      fail($sformatf("read %03h: status %02h, expected %02h", address, status, expected_status));
  endtask

  task automatic expect_register(input logic [9:0] address, input logic [7:0] expected,
                                 input logic [7:0] mask, input string what);
    logic [7:0] value;
    read_register(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s: register %03h reads %02h, expected %02h under mask %02h", what, address, value, expected, mask));
  endtask

  // A read right after a domain leaves reset may find it not yet answering.
  task automatic read_after_reset(input logic [9:0] address);
    logic [7:0] value;
    logic [7:0] status;
    ring_transact(1'b0, address, 8'h00, value, status);
    if (status != DONE && status != UNAVAILABLE)
      fail($sformatf("read %03h after reset: status %02h", address, status));
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  // LOADING

  task automatic load_meta();
    string path;
    int    handle;
    path = $sformatf("%s/meta.hex", case_dir);
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("cannot open %s", path));
    $fclose(handle);
    $readmemh(path, meta);
    bonded = meta[0][0];
    for (int channel = 0; channel < 4; channel++) begin
      client[channel] = int'(meta[1 + channel_file[channel]]);
      logical_lane[channel] = int'(meta[21 + lane_file[channel]]);
      lane_clock[channel] = real'(meta[29 + lane_file[channel]]) / 1000.0 * clock_ratio[channel];
      if (nominal_follows_clock)
        nominal[channel] = 24'($rtoi(real'(meta[25 + channel_file[channel]]) / clock_ratio[channel] + 0.5));
      else
        nominal[channel] = 24'(meta[25 + channel_file[channel]]);
    end
  endtask

  task automatic load_case();
    load_meta();
    lane_load = 1'b1;
    checker_load = 1'b1;
    wait (lane_loaded == 4'hF && checker_loaded == 4'hF);
    for (int lane = 0; lane < 4; lane++)
      if (lanes_used[lane] && in_frame_word[lane] != int'(meta[38 + lane_file[lane]]))
        fail($sformatf("lane %0d: reference framer declares IN_FRAME at word %0d, the case at word %0d",
                       lane, in_frame_word[lane], meta[38 + lane_file[lane]]));
    plan_lanes();
  endtask

  // A case file starts at a random word of the frame before the first frame
  // alignment word, so each lane skips to shortly before that word. Bonded
  // lanes skip the same number of words and change period together, which
  // keeps their skew in words.
  localparam int LEAD_WORDS = 64;

  task automatic plan_lanes();
    int fewest;
    int latest;
    fewest = FRAME_WORDS;
    latest = 0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_first[lane] = in_frame_word[lane] - FRAME_WORDS - LEAD_WORDS;
      if (lane_first[lane] < 0)
        lane_first[lane] = 0;
      if (lane_first[lane] < fewest)
        fewest = lane_first[lane];
      lane_switch[lane] = in_frame_word[lane];
      if (lane_switch[lane] > latest)
        latest = lane_switch[lane];
    end
    if (bonded) begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_first[lane] = fewest;
        lane_switch[lane] = latest;
      end
    end
  endtask

  // RESETS

  task automatic wait_lane_edge(input int lane);
    @(posedge lane_clk[lane]);
  endtask

  // Lane and core resets are asserted asynchronously at a chosen delay after a
  // lane clock edge, which moves the start across a Gray pointer transfer.
  task automatic pulse_lane_reset(input int lane, input real delay);
    wait_lane_edge(lane);
    #(delay);
    lane_rst_n[lane] = 1'b0;
    #(16.0 * lane_period[lane]);
    lane_rst_n[lane] = 1'b1;
  endtask

  task automatic pulse_core_reset(input int lane, input real delay);
    wait_lane_edge(lane);
    #(delay);
    core_rst_n = 1'b0;
    #(32.0 * core_period);
    core_rst_n = 1'b1;
  endtask

  task automatic arm_channels(input logic [3:0] mask, input logic skip);
    for (int channel = 0; channel < 4; channel++) begin
      if (mask[channel]) begin
        arm_skip[channel] = skip;
        arm_restart[channel] = 1'b0;
        arm_unknown_history[channel] = 1'b0;
        arm_count[channel]++;
      end
    end
  endtask

  // BRING-UP

  // Lanes are enabled before the channels are configured, so that the
  // framers hunt meanwhile. A channel enabled before its lane locks misses no
  // frame of the start rule.
  task automatic program_device(input logic [3:0] lanes_enabled);
    write_register(LANE_EN_ADDRESS, 8'h00);
    write_register(CHAN_EN_ADDRESS, 8'h00);
    disturb_channels(4'hF);
    write_register(CTRL_ADDRESS, {7'h00, bonded});
    write_register(LANE_EN_ADDRESS, {4'h0, lanes_enabled});
    lane_drive = lanes_enabled;
    for (int channel = 0; channel < 4; channel++) begin
      write_register(channel_config(channel, CHAN_CFG), client[channel] == 1 ? 8'h01 : 8'h00);
      write_register(channel_config(channel, NOMINAL), nominal[channel][7:0]);
      write_register(channel_config(channel, NOMINAL + 1), nominal[channel][15:8]);
      write_register(channel_config(channel, NOMINAL + 2), nominal[channel][23:16]);
      write_register(channel_config(channel, LOOP_GAIN), LOOP_GAIN_VALUE);
    end
    for (int channel = 0; channel < 4; channel++)
      if (chan_data[channel] != 32'h0)
        fail($sformatf("channel %0d data is %08h after reset", channel, chan_data[channel]));
    quiet_channels = ~channels_used;
    write_register(CHAN_EN_ADDRESS, {4'h0, channels_used});
    output_checks = 4'hF;
  endtask

  // The first packet starts in the first ring cycle after ring reset ends.
  task automatic release_ring_with_id_read();
    logic [9:0] script [$];
    logic [7:0] reply [5];
    script = '{{2'b11, 8'h00}, {2'b11, 8'h00}, {2'b11, 8'h00}, {2'b11, 8'h00}, {2'b11, 8'h00}, {2'b10, 8'h00}};
    ring.flush();
    ring.play(script);
    ring.wait_reply(reply);
    if (reply[0] != 8'hFF || reply[3] != ID_VALUE || reply[4] != DONE)
      fail($sformatf("ID read in the first cycle after ring reset returned %02h %02h %02h %02h %02h",
                     reply[0], reply[1], reply[2], reply[3], reply[4]));
  endtask

  // Ring reset leaves every configuration register at its reset value, 00.
  task automatic check_configuration_reset(input string when);
    expect_register(CTRL_ADDRESS, 8'h00, 8'hFF, $sformatf("CTRL %s", when));
    expect_register(LANE_EN_ADDRESS, 8'h00, 8'hFF, $sformatf("LANE_EN %s", when));
    expect_register(CHAN_EN_ADDRESS, 8'h00, 8'hFF, $sformatf("CHAN_EN %s", when));
    for (int channel = 0; channel < 4; channel++) begin
      expect_register(channel_config(channel, CHAN_CFG), 8'h00, 8'hFF, $sformatf("channel %0d CHAN_CFG %s", channel, when));
      for (int offset = 0; offset < 3; offset++)
        expect_register(channel_config(channel, NOMINAL + offset), 8'h00, 8'hFF,
                        $sformatf("channel %0d NOMINAL byte %0d %s", channel, offset, when));
      expect_register(channel_config(channel, LOOP_GAIN), 8'h00, 8'hFF, $sformatf("channel %0d LOOP_GAIN %s", channel, when));
    end
  endtask

  task automatic bring_up();
    lane_rst_n = 4'h0;
    core_rst_n = 1'b0;
    #200;
    lane_rst_n = ~lanes_held;
    core_rst_n = 1'b1;
    #20;
    quiet_channels = 4'hF;
    release_ring_with_id_read();
    program_device(lanes_used);
  endtask

  // WAITING

  // In independent operation lane N feeds channel N alone.
  function automatic logic stimulus_over(input logic [3:0] channels);
    for (int lane = 0; lane < 4; lane++)
      if (lanes_used[lane] && (bonded || channels[lane]) && lane_index[lane] >= lane_count[lane])
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic wait_words(input logic [3:0] mask, input int words, input string what);
    for (int channel = 0; channel < 4; channel++) begin
      if (!mask[channel])
        continue;
      while (!(locked[channel] && !awaiting_resync[channel] && words_since_resync[channel] >= words)) begin
        @(posedge core_clk);
        if (stimulus_over(mask))
          fail($sformatf("channel %0d: stimulus ended %s (compared %0d words, awaiting resync %0b)",
                         channel, what, words_compared[channel], awaiting_resync[channel]));
      end
    end
  endtask

  // Status is read while a stretch of each lane file is still to come, because
  // the zeros driven after the file would count as errored FAS.
  function automatic logic near_end();
    for (int lane = 0; lane < 4; lane++)
      if (lanes_used[lane] && lane_index[lane] >= lane_count[lane] - int'(4000.0 / lane_period[lane]))
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic wait_lane_status_point(input int lane);
    wait (lane_index[lane] >= lane_count[lane] - int'(4000.0 / lane_period[lane]));
  endtask

  // REFERENCE COUNTS

  // Counts FAS events of the reference framer at words before the limit.
  function automatic int framer_events(input int lane, input int limit, input logic oof);
    int count;
    count = 0;
    for (int record = 0; record < record_count[lane]; record++) begin
      if (record_word[lane][record] >= limit)
        break;
      if (record_kind[lane][record] == LOST || (!oof && record_kind[lane][record] == ERRORED))
        count++;
    end
    return count;
  endfunction

  task automatic check_lane_counters(input int lane);
    int limit;
    limit = lane_index[lane];
    expect_register(lane_register(lane, OOF_COUNT), 8'(framer_events(lane, limit, 1'b1)), 8'hFF,
                    $sformatf("lane %0d OOF_COUNT", lane));
    expect_register(lane_register(lane, FAS_ERR_COUNT), 8'(framer_events(lane, limit, 1'b0)), 8'hFF,
                    $sformatf("lane %0d FAS_ERR_COUNT", lane));
    expect_register(lane_register(lane, EB_OVERFLOW_COUNT), 8'h00, 8'hFF,
                    $sformatf("lane %0d EB_OVERFLOW_COUNT", lane));
  endtask

  task automatic check_lane_in_frame(input int lane);
    logic [7:0] expected;
    logic [7:0] mask;
    expected = 8'h01;
    mask = 8'h07;
    if (bonded) begin
      expected[5:4] = 2'(logical_lane[lane]);
      mask[5:4] = 2'b11;
    end
    expect_register(lane_register(lane, LANE_STATUS), expected, mask, $sformatf("lane %0d LANE_STATUS", lane));
  endtask

  task automatic check_channel_status(input int channel, input logic underflow_allowed);
    logic [7:0] expected;
    logic [7:0] mask;
    expected = 8'h21;
    mask = underflow_allowed ? 8'h29 : 8'h2D;
    if (client[channel] == 1) begin
      expected[1] = 1'b1;
      mask[1] = 1'b1;
    end
    if (bonded && channel == 0) begin
      expected[4] = 1'b1;
      mask[4] = 1'b1;
    end
    expect_register(channel_status(channel, CHAN_STATUS), expected, mask, $sformatf("channel %0d CHAN_STATUS", channel));
    if (!underflow_allowed)
      check_pacing(channel);
    if (client[channel] == 1)
      check_hec_errors(channel);
    if (bonded)
      check_realign_count(channel);
  endtask

  // Only the bench causes header errors.
  task automatic check_hec_errors(input int channel);
    logic [7:0] value;
    read_register(channel_status(channel, GFP_HEC_ERR_COUNT), value);
    if (gfp_disturbed[channel] && value == 8'h00)
      fail($sformatf("channel %0d GFP_HEC_ERR_COUNT stayed 0 after an errored core header", channel));
    if (!gfp_disturbed[channel] && value != 8'h00)
      fail($sformatf("channel %0d GFP_HEC_ERR_COUNT reads %0d without a disturbance", channel, value));
  endtask

  // Only channel 0 counts realignments, and only the bench causes them.
  task automatic check_realign_count(input int channel);
    logic [7:0] value;
    read_register(channel_status(channel, REALIGN_COUNT), value);
    if (channel != 0 && value != 8'h00)
      fail($sformatf("channel %0d REALIGN_COUNT reads %0d, only channel 0 counts realignments", channel, value));
    if (channel == 0 && realigned && value == 8'h00)
      fail("REALIGN_COUNT stayed 0 after a lane was lost in lockstep reading");
    if (channel == 0 && !realigned && value != 8'h00)
      fail($sformatf("REALIGN_COUNT reads %0d without a disturbance", value));
    if (channel == 0)
      $display("REALIGN_COUNT %0d", value);
  endtask

  // Client bit at which the frame of a lane word starts.
  function automatic longint frame_payload_bit(input int lane, input int word);
    for (int record = 0; record < record_count[lane]; record++)
      if (record_word[lane][record] == word)
        return record_payload_bit[lane][record];
    $display("BENCH FAIL %s: lane %0d has no frame at word %0d", test_name, lane, word);
    $fatal(1, "stopped at the first failed check");
    return -1;
  endfunction

  // Frame record of the channel's own lane at which its output started, or -1.
  function automatic int start_record(input int channel);
    start_record = -1;
    for (int record = 0; record < record_count[channel]; record++)
      if (record_payload_bit[channel][record] == start_position[channel])
        start_record = record;
  endfunction

  // Justification events of the frames that the channel demapped, from the
  // frame at which its output started to the frames already driven.
  int slow_lane_events [3] = '{0, 0, 0};
  int fast_lane_events [3] = '{0, 0, 0};

  task automatic check_justification_counters(input int channel);
    int         lane;
    int         first;
    int         limit_low;
    int         limit_high;
    int         low [3];
    int         high [3];
    logic [7:0] value;
    string      names [3];

    lane = channel;
    first = start_record(channel);
    if (first < 0)
      fail($sformatf("channel %0d: start bit %0d is no frame start of lane %0d", channel, start_position[channel], lane));

    // JC rows end at word 2043 of a frame and NJO is at word 3063, and the
    // counter may move at either.
    limit_low = lane_index[lane] - 64;
    limit_high = lane_index[lane] + 64;
    low = '{0, 0, 0};
    high = '{0, 0, 0};
    for (int record = first; record < record_count[lane]; record++) begin
      for (int counter = 0; counter < 3; counter++) begin
        if (!record_jc[lane][record][counter])
          continue;
        if (record_word[lane][record] + 3064 < limit_low)
          low[counter]++;
        if (record_word[lane][record] + 2043 < limit_high)
          high[counter]++;
      end
    end

    names = '{"NJO_COUNT", "PJO_COUNT", "JC_DISAGREE_COUNT"};
    for (int counter = 0; counter < 3; counter++) begin
      read_register(channel_status(channel, NJO_COUNT + counter), value);
      if (int'(value) < low[counter] || int'(value) > high[counter])
        fail($sformatf("channel %0d %s reads %0d, expected %0d to %0d", channel, names[counter], value, low[counter], high[counter]));
      $display("channel %0d %s %0d", channel, names[counter], value);
      if (lane_period[lane] > 2.9)
        slow_lane_events[counter] += int'(value);
      else
        fast_lane_events[counter] += int'(value);
    end
  endtask

  // The run must have demapped each kind of event at both lane rates.
  task automatic check_event_kinds();
    for (int counter = 0; counter < 3; counter++)
      if (slow_lane_events[counter] == 0 || fast_lane_events[counter] == 0)
        fail($sformatf("counter %0d counted %0d events on the 334.7 MHz lanes and %0d on the 346.8 MHz lanes",
                       NJO_COUNT + counter, slow_lane_events[counter], fast_lane_events[counter]));
  endtask

  task automatic check_minimum_words(input int minimum);
    for (int channel = 0; channel < 4; channel++) begin
      if (!channels_used[channel])
        continue;
      $display("channel %0d: %0d words compared, %0d received, %0d resynchronisations",
               channel, words_compared[channel], words_received[channel], resyncs[channel]);
      if (words_compared[channel] < minimum)
        fail($sformatf("channel %0d compared %0d words, fewer than %0d", channel, words_compared[channel], minimum));
    end
  endtask

  // LOCKSTEP START

  // Lane N carries OTU3 position p at its word p + skew, and its frame number
  // 0 boundaries lie (4 - m) mod 4 x 1020 words after its frame alignment
  // words. Reading starts at the first frame 0 boundary that every lane
  // passes in frame, once the most delayed lane reaches it.
  function automatic int lockstep_start(input int found [4], input int number [4], input int delay [4]);
    int boundary;
    int position;
    int latest;
    logic usable;
    for (int frame = 0; frame < 8; frame++) begin
      boundary = found[0] + ((4 - number[0]) % 4) * 1020 + frame * FRAME_WORDS;
      position = boundary - delay[0];
      usable = 1'b1;
      latest = 0;
      for (int lane = 0; lane < 4; lane++) begin
        if (position + delay[lane] < found[lane]
            || (position + delay[lane] - found[lane] - ((4 - number[lane]) % 4) * 1020) % FRAME_WORDS != 0)
          usable = 1'b0;
        if (position + delay[lane] > latest)
          latest = position + delay[lane];
      end
      if (usable)
        return latest;
    end
    return -1;
  endfunction

  // Bonded lanes lock at 1 ns, which the deskew queues only take while they
  // are not read, so every lane slows down this many words before reading
  // can start.
  localparam int SLOW_DOWN_WORDS = 300;

  // The word before which the lanes of the case slow down.
  task automatic slow_down_word(input int found [4], output int word);
    int number [4];
    int delay [4];
    for (int lane = 0; lane < 4; lane++) begin
      number[lane] = logical_lane[lane];
      delay[lane] = int'(meta[17 + lane_file[lane]]);
    end
    word = lockstep_start(found, number, delay);
    if (word < 0)
      fail("no frame 0 boundary common to the four lanes");
    word -= SLOW_DOWN_WORDS;
  endtask

  task automatic next_frame_word(input int lane, input int after, output int word);
    word = -1;
    for (int record = record_count[lane] - 1; record >= 0; record--)
      if (record_word[lane][record] > after)
        word = record_word[lane][record];
    if (word < 0)
      fail($sformatf("lane %0d has no frame alignment word after word %0d", lane, after));
  endtask

  // Lanes are released from reset shortly before a chosen frame alignment
  // word, so that the word is the first one that the framer finds.
  task automatic release_lane_before(input int lane, input int word);
    wait (lane_index[lane] >= word - 30);
    lane_rst_n[lane] = 1'b1;
  endtask

  // Physical lane 1 first carries the words of lane 0, so two lanes report
  // the same logical lane and deskew must not start. Lane 1 then gets its own
  // words back through a reset and locks once more, and reading starts at the
  // first frame 0 boundary after that.
  task automatic duplicate_lane_start();
    int found [4];
    int number [4];
    int delay [4];
    int refused_start;
    int own_word;
    int slow_word;

    // fast until lane 1 has locked to its own words
    foreach (lane_switch[lane])
      lane_switch[lane] = 8 * FRAME_WORDS;
    lane_copy[1] = 0;
    bring_up();
    quiet_channels = 4'hF;

    for (int lane = 0; lane < 4; lane++) begin
      found[lane] = in_frame_word[lane_copy[lane]];
      number[lane] = logical_lane[lane_copy[lane]];
      delay[lane] = int'(meta[17 + lane_file[lane_copy[lane]]]);
    end
    refused_start = lockstep_start(found, number, delay);
    if (refused_start < 0)
      fail("no frame 0 boundary common to the four lanes");
    wait (lane_index[0] >= refused_start + 300);
    expect_register(lane_register(1, LANE_STATUS), {2'b00, 2'(logical_lane[0]), 4'b0001}, 8'h37,
                    "LANE_STATUS of lane 1 carrying the words of lane 0");
    expect_register(channel_status(0, CHAN_STATUS), 8'h00, 8'h31, "CHAN_STATUS with two lanes of one logical number");

    next_frame_word(1, lane_index[1] + 150, own_word);
    wait (lane_index[1] >= own_word - 100);
    lane_rst_n[1] = 1'b0;
    lane_copy[1] = 1;
    release_lane_before(1, own_word);
    found[0] = in_frame_word[0];
    found[1] = own_word + FRAME_WORDS;
    found[2] = in_frame_word[2];
    found[3] = in_frame_word[3];
    slow_down_word(found, slow_word);
    foreach (lane_switch[lane])
      lane_switch[lane] = slow_word;
    quiet_channels = 4'h0;
  endtask

  // A lane whose logical number is 0 is reset for its minimum length while
  // the lanes are read in lockstep, so deskew loses it and realigns. The
  // reset ends at least 24 words before the lane's next frame alignment word,
  // which the lane then finds. The lanes run fast while it locks again, and
  // reading resumes at the frame 0 boundary of its lock. They speed up only
  // once reading has stopped, which is at most 464 words after the reset:
  // the queue of the reset lane still holds up to the 208 words of skew, and
  // another queue overflows 256 words after that. The realignment restarts
  // the buffer and loop of channel 0, which pace all four channels, as any
  // drop-out does.
  task automatic realign_after_lane_reset();
    int lane;
    int found [4];
    int own_word;
    int slow_word;

    lane = 0;
    for (int candidate = 0; candidate < 4; candidate++)
      if (logical_lane[candidate] == 0)
        lane = candidate;
    arm_channels(4'hF, 1'b0);
    realigned = 1'b1;
    while (frame_position(lane) < 100 || frame_position(lane) > FRAME_WORDS - 100)
      wait_lane_edge(lane);
    for (int channel = 0; channel < 4; channel++)
      watch_restart(channel, RESTART_UNKNOWN);
    wait_lane_edge(lane);
    #(0.3 * lane_period[lane]);
    lane_rst_n[lane] = 1'b0;
    next_frame_word(lane, lane_index[lane] + 40, own_word);
    for (int other = 0; other < 4; other++)
      found[other] = in_frame_word[other];
    found[lane] = own_word + FRAME_WORDS;
    slow_down_word(found, slow_word);
    for (int other = 0; other < 4; other++) begin
      lane_fast_from[other] = lane_index[lane] + 500;
      lane_fast_until[other] = slow_word;
    end
    #(16.0 * lane_period[lane]);
    lane_rst_n[lane] = 1'b1;
    for (int channel = 0; channel < 4; channel++)
      restart_dropout[channel] = dropout_after(lane);

    check_outage_status(0);
    for (int channel = 0; channel < 4; channel++)
      check_new_run(channel, -1, 1'b0);
    wait_words(4'hF, minimum_after_resync, "before the output resumed after the realignment");
    check_new_run_settled(0, minimum_after_resync);
    restart_phase = '{default: 0};
  endtask

  // Core reset alone for its minimum length while the lanes are read in
  // lockstep. Early in the reset every lane steps back by the same two
  // frames, which keeps the skew and the frame alignment, and the jump
  // reaches the elastic buffers while the lanes do not write. The lanes run
  // fast until shortly before the first frame 0 boundary that follows a
  // frame alignment word of every lane after the reset, because deskew must
  // learn each logical lane again. The reset clears REALIGN_COUNT, so it is
  // read before the reset and must read 0 at the end.
  localparam int REWIND_WORDS = 2 * FRAME_WORDS;

  task automatic realign_after_core_reset();
    int      found [4];
    int      slow_word;
    realtime start;

    for (int channel = 0; channel < 4; channel++)
      check_realign_count(channel);
    realigned = 1'b0;
    arm_restart_channels(4'hF);
    for (int lane = 0; lane < 4; lane++)
      while (frame_position(lane) < 80 || frame_position(lane) > FRAME_WORDS - 80)
        wait_lane_edge(lane);
    wait_lane_edge(0);
    start = clear_of_edges($realtime + 0.3 * lane_period[0]);
    #(start - $realtime);
    core_rst_n = 1'b0;
    #(4.4);
    for (int lane = 0; lane < 4; lane++) begin
      jump_word[lane] = lane_index[lane] - REWIND_WORDS;
      jump_count[lane]++;
      next_frame_word(lane, jump_word[lane] + 40, found[lane]);
    end
    slow_down_word(found, slow_word);
    for (int lane = 0; lane < 4; lane++) begin
      lane_fast_from[lane] = jump_word[0] - 4;
      lane_fast_until[lane] = slow_word;
    end
    #(32.0 * core_period - ($realtime - start));
    core_rst_n = 1'b1;
    $display("core reset at %0.2f ns, lanes back to word %0d, reading can start at word %0d", start, jump_word[0], slow_word + SLOW_DOWN_WORDS);
    wait_words(4'hF, minimum_after_resync, "before the output resumed after the core reset");
  endtask

  // ERRORED GFP HEADER

  // A lane carries the words of another lane for 2270 words from just after
  // the JC byte of row 2, longer than a GFP client frame, so its channel
  // meets an errored core header in SYNC, hunts again and resumes at a later
  // client frame. Only the JC copy of row 3 is lost, so the vote keeps the
  // justification.
  task automatic corrupt_gfp_header(input int lane, input int source);
    int frame_word;
    wait (locked[lane]);
    next_frame_word(lane, lane_index[lane] - 1000, frame_word);
    arm_channels(4'(1 << lane), 1'b1);
    gfp_disturbed[lane] = 1'b1;
    wait (lane_index[lane] >= frame_word + 1030);
    lane_copy[lane] = source;
    wait (lane_index[lane] >= frame_word + 3300);
    lane_copy[lane] = lane;
    wait_words(4'(1 << lane), minimum_after_resync, "before the output resumed after an errored GFP header");
  endtask

  // TRAFFIC RUNS

  // Waits until every used channel compared the minimum, or the lane files
  // come near their end. With full_file set it waits instead for each lane's
  // last complete frame, whose justification bytes then reach the output.
  task automatic wait_enough_words();
    logic enough;
    do begin
      @(posedge core_clk);
      enough = window_cycles >= minimum_window;
      for (int channel = 0; channel < 4; channel++)
        if (channels_used[channel] && words_compared[channel] < minimum_words)
          enough = 1'b0;
      if (full_file) begin
        enough = 1'b1;
        for (int lane = 0; lane < 4; lane++)
          if (lanes_used[lane] && lane_index[lane] < last_frame_read(lane))
            enough = 1'b0;
      end
    end while (!enough && (full_file || !near_end()));
  endtask

  // The output trails the lane by about half the client buffer, some 550 lane
  // words at STM-64 rates, so a frame's row 4 is compared 700 words after the
  // lane drove it.
  localparam int OUTPUT_LAG_WORDS = 700;
  localparam int ROW_4_WORD       = 3064;

  function automatic int last_frame_read(input int lane);
    int word;
    int limit;
    word = 0;
    for (int record = 0; record < record_count[lane]; record++)
      if ((record_kind[lane][record] == CONFIRMED || record_kind[lane][record] == GOOD)
          && record_word[lane][record] + FRAME_WORDS <= lane_count[lane])
        word = record_word[lane][record] + ROW_4_WORD + OUTPUT_LAG_WORDS;
    limit = lane_count[lane] - int'(4000.0 / lane_period[lane]);
    return word < limit ? word : limit;
  endfunction

  task automatic run_traffic();
    int found [4];
    int slow_word;
    if (test_name == "bonded_a") begin
      duplicate_lane_start();
    end else begin
      if (bonded) begin
        found = in_frame_word;
        slow_down_word(found, slow_word);
        foreach (lane_switch[lane])
          lane_switch[lane] = slow_word;
      end
      bring_up();
    end
    lockstep_check = bonded;
    if (test_name == "stress")
      corrupt_gfp_header(0, 1);
    wait_words(channels_used, 64, "before the output started");
    if (bonded)
      for (int channel = 1; channel < 4; channel++)
        if (start_index[channel] != start_index[0])
          fail($sformatf("bonded channels start at candidates %0d and %0d", start_index[0], start_index[channel]));

    for (int lane = 0; lane < 4; lane++)
      if (lanes_used[lane])
        check_lane_in_frame(lane);
    window_open = 1'b1;

    wait_enough_words();
    window_open = 1'b0;
    if (test_name == "bonded_b") begin
      realign_after_lane_reset();
      realign_after_core_reset();
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (lanes_used[lane]) begin
        check_lane_in_frame(lane);
        check_lane_counters(lane);
      end
    end
    for (int channel = 0; channel < 4; channel++) begin
      if (channels_used[channel]) begin
        check_channel_status(channel, test_name == "stress" || test_name == "bonded_b");
        if (test_name == "stm64_jc")
          check_justification_counters(channel);
      end
    end
    if (test_name == "stm64_jc")
      check_event_kinds();

    if (bonded)
      check_broadcast_counters();

    check_minimum_words(minimum_words);
    if (test_name == "workload")
      report_acceptance();
    if (test_name == "workload" && $test$plusargs("cut"))
      cut_client_run();
  endtask

  // CUT RUN

  // The lane is reset for 16 of its own cycles in mid-run and replays its
  // file from the start, and its channel is watched for the restart.
  task automatic cut_lane_run(input int lane);
    arm_restart_channels(4'(1 << lane));
    watch_restart(lane, RESTART_UNKNOWN);
    wait_lane_edge(lane);
    #(0.3 * lane_period[lane]);
    lane_rst_n[lane] = 1'b0;
    jump_word[lane] = lane_first[lane];
    jump_count[lane]++;
    #(16.0 * lane_period[lane]);
    lane_rst_n[lane] = 1'b1;
    restart_dropout[lane] = dropout_after(lane);
  endtask

  // With +cut lane 1 is reset for 16 of its own cycles in mid-run and
  // replays its file, and channel 1 must start a new run in an empty buffer.
  // With CHANNEL_WIDTH = 16 the cut run can end inside a 32-bit word, whose
  // first half the new run must not inherit. The sign-off runs cannot hold
  // this, because their lanes at 1 ns overflow the FC-1200 FIFO at that
  // width, so only make bench-extra runs it.
  task automatic cut_client_run();
    int lane;

    lane = 1;
    cut_lane_run(lane);

    // the lane hunts at 1 ns, and slows down before its channel starts
    lane_fast_from[lane] = lane_first[lane];
    lane_fast_until[lane] = in_frame_word[lane] - 300;
    check_outage_status(lane);
    check_new_run(lane, -1, 1'b0);
    check_new_run_settled(lane, 2000);
  endtask

  // Every channel counts the broadcast justification decision. In a case with
  // OTU3 justification events the run lasts until each kind has been demapped.
  task automatic check_broadcast_counters();
    logic [7:0] first;
    logic [7:0] value;
    for (int counter = NJO_COUNT; counter <= JC_DISAGREE_COUNT; counter++) begin
      read_register(channel_status(0, counter), first);
      $display("bonded counter %0d: %0d", counter, first);
      if (otu3_jc_events && first == 8'h00)
        fail($sformatf("bonded counter %0d is still 0", counter));
      for (int channel = 1; channel < 4; channel++) begin
        read_register(channel_status(channel, counter), value);
        if (value != first)
          fail($sformatf("bonded channel %0d counter %0d reads %0d, channel 0 reads %0d", channel, counter, value, first));
      end
    end
  endtask

  task automatic report_acceptance();
    longint fewest;
    fewest = accepted[0];
    for (int lane = 0; lane < 4; lane++) begin
      $display("lane %0d: %0d words accepted in %0d core cycles", lane, accepted[lane], window_cycles);
      if (accepted[lane] < fewest)
        fewest = accepted[lane];
    end
    if (window_cycles < minimum_window)
      fail($sformatf("acceptance window of %0d core cycles is too short", window_cycles));
    $display("FIGURE accept_pct %0.2f", 100.0 * real'(fewest) / real'(window_cycles));
  endtask

  // RESETS ALONE

  // Channel 0 sees two core resets, each followed by its own restart. Lanes 1
  // to 3 are reset between them, each at another point of its pointer
  // transfer, and resume two lane frames later. Lanes 0 and 1 run at the
  // slowest lane clock, which the core reset length must cover. The second
  // core reset is taken straight from the pin, as in scan mode, until the
  // channels have resumed.
  task automatic run_resets_alone();
    bring_up();
    wait_words(4'hF, 300, "before the output started");

    arm_channels(4'hF, 1'b0);
    pulse_core_reset(0, 0.5 * core_period + 0.05);
    read_after_reset(channel_status(0, CHAN_STATUS));

    for (int lane = 1; lane < 4; lane++) begin
      arm_channels(4'(1 << lane), 1'b0);
      pulse_lane_reset(lane, real'(lane - 1) * 1.3 * core_period + 0.07);
      read_after_reset(lane_register(lane, LANE_STATUS));
      ring_idle(4);
    end
    wait_words(4'h1, 300, "before channel 0 resumed after the first core reset");

    arm_channels(4'hF, 1'b0);
    scan_mode = 1'b1;
    pulse_core_reset(1, 1.5 * core_period + 0.05);
    read_after_reset(channel_status(1, CHAN_STATUS));
    wait_words(4'hF, 300, "before the output resumed after the second core reset");
    scan_mode = 1'b0;

    lane_resets_in_run();
    ring_reset_alone();
    check_minimum_words(minimum_words);
  endtask

  // Lane 1 is reset in mid-run and replays its file, so channel 1 starts
  // again at the frame at which the lane first declared IN_FRAME. A second
  // reset 200 words into that run, before its reading starts, makes the
  // lane find the same frame alignment word in HUNT, so the run after it
  // starts one frame later. No word of either cut run may follow. The lane
  // runs at 1 ns while it hunts.
  task automatic lane_resets_in_run();
    int lane;

    lane = 1;
    cut_lane_run(lane);
    check_outage_status(lane);

    wait (lane_index[lane] >= in_frame_word[lane] + 200);
    wait_lane_edge(lane);
    #(0.3 * lane_period[lane]);
    lane_rst_n[lane] = 1'b0;
    jump_word[lane] = in_frame_word[lane] - LEAD_WORDS;
    jump_count[lane]++;
    lane_fast_from[lane] = jump_word[lane];
    lane_fast_until[lane] = in_frame_word[lane] + FRAME_WORDS - 300;
    #(16.0 * lane_period[lane]);
    lane_rst_n[lane] = 1'b1;

    check_new_run(lane, frame_payload_bit(lane, in_frame_word[lane] + FRAME_WORDS), 1'b0);
    check_new_run_settled(lane, 2000);
  endtask

  // A read is cut by ring reset, and the next packet starts in the first
  // cycle after the reset ends.
  task automatic ring_reset_alone();
    logic [9:0] script [$];
    logic [7:0] reply [5];
    script = '{{2'b11, 8'h00}, {2'b11, 8'h00}, {2'b11, 8'h90}};
    for (int cycle = 0; cycle < 16; cycle++)
      script.push_back({2'b00, 8'h00});
    script.push_back({2'b11, 8'h00});
    script.push_back({2'b11, 8'h00});
    script.push_back({2'b11, 8'h00});
    script.push_back({2'b11, 8'h00});
    script.push_back({2'b11, 8'h00});
    script.push_back({2'b10, 8'h00});
    ring.flush();
    disturb_channels(4'hF);
    ring.play(script);
    ring.wait_full_reply(reply);
    if (reply[3] != ID_VALUE || reply[4] != DONE)
      fail($sformatf("ID read in the first cycle after ring reset returned %02h status %02h", reply[3], reply[4]));
    ring_idle(20);
    if (ring.replies.size() != 0)
      fail("the read cut by ring reset was answered");
    check_configuration_reset("after ring reset alone");
  endtask

  // ALL RESETS TOGETHER

  // Lanes run at 1 ns, with NOMINAL to match. While every channel delivers
  // FC-1200, all resets start together at a random point, as before the
  // resets alone were added. A core reset alone then steps every lane back
  // by whole frames, and a lane reset alone comes last, for which its lane
  // replays its file. Both last their minimum length with the lanes at
  // their own period, and every channel must give exact data after each.
  task automatic run_resets_all();
    int      target;
    realtime start;

    for (int lane = 0; lane < 4; lane++) begin
      nominal[lane] = 24'($rtoi(real'(nominal[lane]) * lane_clock[lane] / lock_period + 0.5));
      lane_switch[lane] = 1 << 30;
      replay_first[lane] = lane_first[lane];
    end
    bring_up();

    // all together
    wait_words(4'hF, 100, "before the output started");
    target = lane_index[0] + int'($urandom(seed) % 500);
    wait (lane_index[0] >= target);
    arm_channels(4'hF, 1'b0);

    @(posedge ring_clk);
    #0.4;
    lane_rst_n = 4'h0;
    core_rst_n = 1'b0;
    disturb_channels(4'hF);
    ring.assert_reset();
    fork
      begin
        #(16.0 * lock_period);
        lane_rst_n[0] = 1'b1;
      end
      begin
        #(16.0 * lock_period);
        lane_rst_n[1] = 1'b1;
      end
      begin
        #(16.0 * lock_period);
        lane_rst_n[2] = 1'b1;
      end
      begin
        #(16.0 * lock_period);
        lane_rst_n[3] = 1'b1;
      end
      begin
        #(32.0 * core_period);
        core_rst_n = 1'b1;
      end
      begin
        repeat (15) @(posedge ring_clk);
        release_ring_with_id_read();
      end
    join
    check_configuration_reset("after the resets together");
    program_device(lanes_used);
    wait_words(4'hF, minimum_after_resync, "before the output resumed after the resets");

    // core alone, with no lane near its frame alignment word
    arm_restart_channels(4'hF);
    for (int lane = 0; lane < 4; lane++)
      while (frame_position(lane) < 64 || frame_position(lane) > FRAME_WORDS - 64)
        wait_lane_edge(lane);
    lane_slow = 4'hF;
    #10;
    wait_lane_edge(0);
    start = clear_of_edges($realtime + 0.3 * lane_period[0]);
    #(start - $realtime);
    core_rst_n = 1'b0;
    #(4.4);
    rewind_lanes();
    #(32.0 * core_period - 4.4);
    core_rst_n = 1'b1;
    read_after_reset(channel_status(3, CHAN_STATUS));
    lane_slow = 4'h0;
    wait_words(4'hF, minimum_after_resync, "before the output resumed after the core reset");

    // GFP hunts afresh after the core reset, and a hunt counts no header error.
    for (int channel = 0; channel < 4; channel++)
      check_hec_errors(channel);

    // Lane 3 alone. The files of the other lanes may end meanwhile, which
    // their checkers allow.
    arm_restart_channels(4'h8);
    watch_restart(3, RESTART_UNKNOWN);
    lane_slow = 4'hF;
    #10;
    wait_lane_edge(3);
    start = clear_of_edges($realtime + 0.3 * lane_period[3]);
    replay_after_reset(3, start);
    restart_dropout[3] = dropout_after(3);
    read_after_reset(lane_register(3, LANE_STATUS));
    lane_slow = 4'h0;
    check_outage_status(3);
    check_new_run(3, -1, 1'b0);
    wait_words(4'h8, minimum_after_resync, "before channel 3 resumed after its lane reset");
    check_new_run_settled(3, 2000);

    // GFP alone leaves SYNC on channel 2. Lane 2 steps back by whole frames
    // in the payload of a row, which keeps it in frame, so the rest of the
    // client frame in progress is corrupted and its next core header is
    // errored. The buffer must start again all the same.
    arm_channels(4'h4, 1'b1);
    arm_restart |= 4'h4;
    arm_unknown_history |= 4'h4;
    gfp_disturbed[2] = 1'b1;
    repeat (2) @(posedge core_clk);
    while (frame_position(2) % 1020 < 200 || frame_position(2) % 1020 > 800)
      wait_lane_edge(2);
    watch_restart(2, RESTART_UNKNOWN);
    jump_word[2] = in_frame_word[2] + frame_position(2);
    jump_count[2]++;
    check_new_run(2, -1, 1'b1);
    wait_words(4'h4, minimum_after_resync, "before channel 2 resumed after GFP left SYNC");
    check_new_run_settled(2, 2000);
    check_hec_errors(2);

    // Lane 3 was replayed, and its channel hunted afresh at its restart.
    // Lanes 0 and 1 drive 0 after their files end, which their channels can
    // count as an errored header, so they are not judged here.
    check_hec_errors(3);
    check_minimum_words(minimum_words);
  endtask

  // RESET SWEEP

  // Lanes run at 1 ns, with NOMINAL to match, and at their own period around
  // each reset, so that every reset has its minimum length at a clock inside
  // the lane range. A lane reset makes the lane replay its file from the
  // frame before its first IN_FRAME word, and a core reset makes every lane
  // step back by whole frames. Either way a checker may return to an earlier
  // start candidate.
  localparam real RING_FIRST_EDGE = 3.6;
  localparam real RING_PERIOD     = 5.0;
  localparam real CORE_FIRST_EDGE = 0.3;

  realtime last_drive [4];
  realtime frame_start_drive [4];
  int      replay_first [4];

  // lane_index still holds the word being driven, as it changes after the edge
  for (genvar lane = 0; lane < 4; lane++) begin : drive_edges
    initial frame_start_drive[lane] = 0.0;
    always @(posedge lane_clk[lane]) begin
      last_drive[lane] = $realtime;
      if (lane_drive[lane] && frame_position(lane) == 0)
        frame_start_drive[lane] = $realtime;
    end
  end

  task automatic arm_restart_channels(input logic [3:0] mask);
    arm_channels(mask, 1'b0);
    arm_restart |= mask;
  endtask

  function automatic int frame_position(input int lane);
    return ((lane_index[lane] - in_frame_word[lane]) % FRAME_WORDS + FRAME_WORDS) % FRAME_WORDS;
  endfunction

  task automatic wait_frame_position(input int lane, input int position);
    while (frame_position(lane) != position)
      @(posedge lane_clk[lane]);
  endtask

  function automatic real phase_after(input realtime moment, input realtime edge_time, input real period);
    return moment - edge_time - period * $floor((moment - edge_time) / period);
  endfunction

  // A reset pin that changes on the edge of the clock that samples it would
  // race with that edge in simulation. Lane edges are predicted from the
  // last one, which holds while every lane runs at its own period.
  function automatic realtime clear_of_edges(input realtime start);
    realtime moved;
    moved = start;
    for (int pass = 0; pass < 4; pass++) begin
      if (phase_after(moved, CORE_FIRST_EDGE, core_period) < 0.01 || phase_after(moved, CORE_FIRST_EDGE, core_period) > core_period - 0.01)
        moved += 0.02;
      for (int lane = 0; lane < 4; lane++)
        if (lane_slow[lane] && (phase_after(moved, last_drive[lane], lane_period[lane]) < 0.01
                                || phase_after(moved, last_drive[lane], lane_period[lane]) > lane_period[lane] - 0.01))
          moved += 0.02;
    end
    return moved;
  endfunction

  // Core cycles from the last word that each lane drove, at the moment given.
  function automatic string lane_phases(input realtime moment);
    string text;
    text = "";
    for (int lane = 0; lane < 4; lane++)
      text = {text, $sformatf(" %0.2f", phase_after(moment, last_drive[lane], lane_period[lane]) / core_period)};
    return text;
  endfunction

  // Returns a start that lies the given number of core cycles after the
  // drive edge of the next frame alignment word of a lane, which must be
  // between 20 and 100 words ahead and running at its own period.
  task automatic frame_start_time(input int lane, input real core_cycles, output realtime start, output int word);
    realtime edge_time;
    int      ahead;

    repeat (3) @(posedge lane_clk[lane]);
    edge_time = $realtime;
    #0.01;
    ahead = (FRAME_WORDS + 1 - frame_position(lane)) % FRAME_WORDS;
    if (ahead < 20 || ahead > 100)
      fail($sformatf("lane %0d is %0d words from its frame alignment word", lane, ahead));
    word = lane_index[lane] - 1 + ahead;
    start = clear_of_edges(edge_time + real'(ahead) * lane_period[lane] + core_cycles * core_period + 0.02);
  endtask

  // Finds a start that lies the given number of core cycles after the drive
  // edge of a word of lane 0, and within 0.06 core cycles of the same offset
  // after a word of lane 2. The two lanes run at 334.7 and 346.8 MHz, so
  // their edges slide past each other by 0.104 ns per cycle.
  task automatic paired_start(input real core_cycles, input int ahead, output realtime start, output int word);
    realtime edge_time;
    real     offset;
    real     target;
    real     error;

    @(posedge lane_clk[0]);
    edge_time = $realtime;
    #0.01;
    offset = core_cycles * core_period + 0.02;
    target = offset - lane_period[2] * $floor(offset / lane_period[2]);
    for (int cycle = ahead; cycle < ahead + 60; cycle++) begin
      start = edge_time + real'(cycle) * lane_period[0] + offset;
      error = phase_after(start, last_drive[2], lane_period[2]) - target;
      if (error > 0.5 * lane_period[2])
        error -= lane_period[2];
      if (error < -0.5 * lane_period[2])
        error += lane_period[2];
      if (error > -0.06 * core_period && error < 0.06 * core_period) begin
        word = lane_index[0] - 1 + cycle;
        start = clear_of_edges(start);
        return;
      end
    end
    fail("no start fits the drive edges of lanes 0 and 2");
  endtask

  task automatic read_packet(input logic [9:0] address, output logic [9:0] script [$]);
    script = '{{2'b11, 8'h00}, {2'b11, {6'h00, address[9:8]}}, {2'b11, address[7:0]}, {2'b11, 8'h00}, {2'b11, 8'h00},
               {2'b10, 8'h00}};
  endtask

  // Resets a lane (target 0 to 3) or the core (target -1) for its minimum
  // length from the given start. A status read of the same domain (CHAN_STATUS
  // of the given channel for the core) starts a number of ring cycles before
  // the reset, and another read starts in the first ring cycle after the
  // reset ends.
  task automatic sweep_reset(input int target, input realtime start, input int ring_cycles, input string what,
                             input int channel = 0);
    logic [9:0] address;
    logic [9:0] cut_read [$];
    logic [9:0] next_read [$];
    logic [7:0] cut_reply [5];
    logic [7:0] next_reply [5];
    realtime    packet_time;
    real        length;
    logic       cut_correct;
    logic       next_correct;
    string      phases;

    address = target >= 0 ? lane_register(target, LANE_STATUS) : channel_status(channel, CHAN_STATUS);
    length = target >= 0 ? 16.0 * lane_period[target] : 32.0 * core_period;
    read_packet(address, cut_read);
    read_packet(address, next_read);
    packet_time = RING_FIRST_EDGE
                  + RING_PERIOD * $floor((start - RING_PERIOD * real'(ring_cycles) - RING_FIRST_EDGE) / RING_PERIOD);
    if (packet_time - 1.0 < $realtime)
      fail($sformatf("the read for ring cycle %0d would start in the past", ring_cycles));

    ring.flush();
    fork
      begin
        #(packet_time - 1.0 - $realtime);
        ring.play(cut_read);
      end
      begin
        #(start - $realtime);
        phases = lane_phases(start);
        if (target >= 0) begin
          replay_after_reset(target, start);
        end else begin
          core_rst_n = 1'b0;
          #(4.4);
          rewind_lanes();
          #(length - 4.4);
          core_rst_n = 1'b1;
        end
      end
    join
    ring.play(next_read);
    ring.wait_reply(cut_reply);
    ring.wait_reply(next_reply);

    // Bits 5:4 of LANE_STATUS hold MFAS bits in independent operation.
    if (target >= 0)
      cut_correct = cut_reply[4] == DONE ? (cut_reply[3] & 8'hCF) == 8'h01 || cut_reply[3] == 8'h02 : cut_reply[3] == 8'h00;
    else
      cut_correct = cut_reply[4] == DONE ? (cut_reply[3] & 8'hF3) == 8'h21 || cut_reply[3] == 8'h00 : cut_reply[3] == 8'h00;
    $display("reset_sweep: %s reset at %0.2f ns, %s, ring cycle %0d of a read of %03h (%02h status %02h), next read %02h status %02h, lane phases%s",
             target >= 0 ? $sformatf("lane %0d", target) : "core", start, what, ring_cycles, address,
             cut_reply[3], cut_reply[4], next_reply[3], next_reply[4], phases);
    if (!cut_correct || (cut_reply[4] != DONE && cut_reply[4] != UNAVAILABLE))
      fail($sformatf("read of %03h cut by the reset returned %02h status %02h", address, cut_reply[3], cut_reply[4]));
    // The channel may have started on a frame alignment word of its lane
    // driven after the reset began, but not on one from before.
    if (target >= 0)
      next_correct = next_reply[3] == 8'h02;
    else
      next_correct = next_reply[3] == 8'h00 || (next_reply[3] == 8'h01 && frame_start_drive[channel] > start);
    if (next_reply[4] != DONE || !next_correct)
      fail($sformatf("read of %03h in the first ring cycle after the reset returned %02h status %02h",
                     address, next_reply[3], next_reply[4]));
    ring_idle(12);
    if (ring.replies.size() != 0)
      fail("a reply came after the two reads around the reset");
  endtask

  // Steps each lane back by whole frames, which keeps it in frame, so that
  // its file does not run out. Called early in a core reset, the jump and the
  // one word that mixes both sides of it reach the elastic buffer while the
  // lane does not write.
  task automatic rewind_lanes();
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_index[lane] - in_frame_word[lane] >= FRAME_WORDS) begin
        jump_word[lane] = in_frame_word[lane] + (lane_index[lane] - in_frame_word[lane]) % FRAME_WORDS;
        jump_count[lane]++;
      end
    end
  endtask

  task automatic run_reset_sweep();
    realtime    start;
    realtime    edge_time;
    int         word;
    int         ahead;
    logic [7:0] fill;
    real        offset;
    int         reference;

    // Every lane reads at 1 ns outside the resets. Lanes 2 and 3 lock a frame
    // later, half a frame after lanes 0 and 1, so that the core resets can
    // take the frame alignment words of lanes 0 and 2 in turn.
    for (int lane = 0; lane < 4; lane++) begin
      nominal[lane] = 24'($rtoi(real'(nominal[lane]) * lane_clock[lane] / lock_period + 0.5));
      lane_switch[lane] = 1 << 30;
      replay_first[lane] = lane_first[lane];
    end
    lane_first[2] += FRAME_WORDS / 2;
    lane_first[3] += FRAME_WORDS / 2;
    deadline = 200000.0;
    bring_up();
    wait_words(4'hF, 300, "before the output started");

    // Core resets alone, timed from the frame alignment word of lane 0 or
    // lane 2 (334.7 and 346.8 MHz). Each start of a lane is one lane cycle
    // and 0.84 core cycles after its last, which follows the word through
    // its transfer. Its channel must then restart one frame later, and a
    // stale word would start it early. The cut read takes the channels in
    // turn. The last answer of the core domain before each reset must differ
    // from every value that the cut read may return, so that a stale answer
    // shows.
    for (int step = 0; step < 8; step++) begin
      reference = step % 2 == 0 ? 0 : 2;
      offset = 12.0 + real'(step / 2) * (lane_period[reference] / core_period + 0.84);
      wait_frame_position(reference, FRAME_WORDS - 400);
      read_register(channel_status(step % 4, FILL), fill);
      if (fill == 8'h00 || (fill & 8'hF3) == 8'h21)
        fail($sformatf("FILL of channel %0d reads %02h before a core reset, which a cut read of CHAN_STATUS could return",
                       step % 4, fill));
      arm_restart_channels(4'hF);
      wait_frame_position(reference, FRAME_WORDS - 60);
      lane_slow = 4'hF;
      frame_start_time(reference, offset, start, word);
      sweep_reset(-1, start, 5 + step, $sformatf("%0.2f core cycles after word %0d of lane %0d", offset, word, reference),
                  step % 4);
      lane_slow = 4'h0;
      wait_words(4'hF, minimum_after_resync, $sformatf("before the output resumed after core reset %0d", step));
    end

    // Lane resets alone, one lane after the other in each round. Lane N
    // starts 12N + 0.75 x round core cycles after a word of its own. All
    // lanes slow down together, so that lanes 0 and 1, and lanes 2 and 3,
    // keep their common edges.
    for (int round = 0; round < 5; round++) begin
      lane_slow = 4'hF;
      for (int lane = 0; lane < 4; lane++) begin
        arm_restart_channels(4'(1 << lane));
        expect_register(lane_register(lane, EB_OVERFLOW_COUNT), 8'h00, 8'hFF,
                        $sformatf("lane %0d EB_OVERFLOW_COUNT before its reset", lane));
        @(posedge lane_clk[lane]);
        edge_time = $realtime;
        #0.01;
        ahead = 4 + int'($ceil(RING_PERIOD * real'(4 * round + lane + 3) / lane_period[lane]));
        word = lane_index[lane] - 1 + ahead;
        offset = real'(12 * lane) + 0.75 * real'(round);
        start = clear_of_edges(edge_time + real'(ahead) * lane_period[lane] + offset * core_period + 0.02);
        sweep_reset(lane, start, 4 * round + lane, $sformatf("%0.2f core cycles after word %0d of lane %0d", offset, word, lane));
      end
      lane_slow = 4'h0;
      wait_words(4'hF, minimum_after_resync, $sformatf("before the output resumed after lane reset round %0d", round));
    end

    ring_resets_alone();

    for (int step = 0; step < 5; step++)
      all_resets_at(26.0 + 0.75 * real'(step));

    for (int lane = 0; lane < 4; lane++) begin
      check_lane_in_frame(lane);
      check_lane_counters(lane);
    end
    for (int channel = 0; channel < 4; channel++)
      check_channel_status(channel, 1'b1);
    check_minimum_words(minimum_words);
  endtask

  // RING RESETS ALONE

  // A train of four packets six ring cycles apart: a read of LANE_STATUS of
  // a lane, a read of byte 0 of a channel's overhead window, and writes of
  // 0F to LANE_EN and CHAN_EN. Each packet is five bytes and a gap.
  localparam int TRAIN_PACKETS = 4;
  localparam int PACKET_CYCLES = 6;

  function automatic logic [7:0] train_byte(input logic [9:0] address [TRAIN_PACKETS], input logic [TRAIN_PACKETS-1:0] write,
                                            input int packet, input int position, input logic [7:0] value);
    case (position)
      0: return 8'h00;
      1: return {write[packet], 5'b00000, address[packet][9:8]};
      2: return address[packet][7:0];
      3: return value;
      default: return 8'h00;
    endcase
  endfunction

  // Ring reset for its minimum length of 16 cycles, starting in the given
  // cycle of the train. The node upstream is taken to be in reset as well,
  // so the train stops there. From the first cycle after the reset a second
  // train reads a lane counter and a channel counter that must be 00, and
  // LANE_EN and CHAN_EN, which ring reset returned to 0.
  task automatic ring_reset_step(input int cycle);
    logic [9:0]  cut_address [TRAIN_PACKETS];
    logic [9:0]  next_address [TRAIN_PACKETS];
    logic [3:0]  cut_write;
    logic [7:0]  cut_value [TRAIN_PACKETS];
    logic [9:0]  script [$];
    logic [63:0] reply;
    logic [7:0]  expected;
    logic [7:0]  actual;
    int          lane;
    int          channel;
    int          length;
    int          visible;
    int          replies_seen;

    lane = cycle % 4;
    channel = (cycle / 4) % 4;
    cut_address[0] = lane_register(lane, LANE_STATUS);
    cut_address[1] = overhead_window(channel, 0);
    cut_address[2] = LANE_EN_ADDRESS;
    cut_address[3] = CHAN_EN_ADDRESS;
    cut_write = 4'b1100;
    cut_value[0] = 8'h00;
    cut_value[1] = 8'h00;
    cut_value[2] = 8'h0F;
    cut_value[3] = 8'h0F;
    next_address[0] = lane_register(lane, EB_OVERFLOW_COUNT);
    next_address[1] = channel_status(channel, REALIGN_COUNT);
    next_address[2] = LANE_EN_ADDRESS;
    next_address[3] = CHAN_EN_ADDRESS;

    for (int entry = 0; entry < cycle && entry < TRAIN_PACKETS * PACKET_CYCLES; entry++)
      script.push_back({1'b1, entry % PACKET_CYCLES < 5,
                        train_byte(cut_address, cut_write, entry / PACKET_CYCLES, entry % PACKET_CYCLES,
                                   cut_value[entry / PACKET_CYCLES])});
    for (int entry = script.size(); entry < cycle; entry++)
      script.push_back({2'b10, 8'h00});
    for (int entry = 0; entry < 16; entry++)
      script.push_back({2'b00, 8'h00});
    for (int entry = 0; entry < TRAIN_PACKETS * PACKET_CYCLES; entry++)
      script.push_back({1'b1, entry % PACKET_CYCLES < 5,
                        train_byte(next_address, 4'b0000, entry / PACKET_CYCLES, entry % PACKET_CYCLES, 8'h00)});

    ring.flush();
    disturb_channels(4'hF);
    ring.play(script);
    ring_idle(16);

    // The byte that enters in train cycle e leaves 12 cycles later, so only
    // bytes with e + 12 <= cycle leave before the reset holds the output at 0.
    replies_seen = 0;
    for (int packet = 0; packet < TRAIN_PACKETS; packet++) begin
      visible = cycle - 11 - PACKET_CYCLES * packet;
      if (visible <= 0)
        continue;
      if (visible > 5)
        visible = 5;
      if (ring.replies.size() == 0)
        fail($sformatf("ring reset in cycle %0d of the train: no reply to packet %0d", cycle, packet));
      reply = ring.replies.pop_front();
      length = ring.reply_lengths.pop_front();
      replies_seen++;
      if (length != visible)
        fail($sformatf("ring reset in cycle %0d of the train: %0d bytes of the reply to packet %0d left the node, expected %0d",
                       cycle, length, packet, visible));
      for (int position = 0; position < length; position++) begin
        actual = reply[63 - 8 * position -: 8];
        expected = position == 0 ? 8'hFF : position == 4 ? DONE
                   : train_byte(cut_address, cut_write, packet, position, cut_value[packet]);
        // LANE_STATUS shows in frame or out of frame, and bits 5:4 hold MFAS
        // bits in independent operation. Byte 0 of a frame is F6.
        if (packet == 0 && position == 3)
          expected = (actual & 8'hCF) == 8'h01 || (actual & 8'hCF) == 8'h02 ? actual : 8'h01;
        if (packet == 1 && position == 3)
          expected = 8'hF6;
        if (actual != expected)
          fail($sformatf("ring reset in cycle %0d of the train: byte %0d of the reply to packet %0d (%03h) is %02h, expected %02h",
                         cycle, position, packet, cut_address[packet], actual, expected));
      end
    end

    for (int packet = 0; packet < TRAIN_PACKETS; packet++) begin
      if (ring.replies.size() == 0)
        fail($sformatf("ring reset in cycle %0d of the train: no reply to read %0d after the reset", cycle, packet));
      reply = ring.replies.pop_front();
      length = ring.reply_lengths.pop_front();
      if (length != 5 || reply[63:24] != {8'hFF, 6'h00, next_address[packet][9:8], next_address[packet][7:0], 8'h00, DONE})
        fail($sformatf("ring reset in cycle %0d of the train: read of %03h after the reset returned %0d bytes %010h",
                       cycle, next_address[packet], length, reply[63:24]));
    end
    if (ring.replies.size() != 0)
      fail($sformatf("ring reset in cycle %0d of the train: %0d more replies", cycle, ring.replies.size()));
    $display("reset_sweep: ring reset in cycle %0d of the train (lane %0d, channel %0d), %0d cut replies", cycle, lane,
             channel, replies_seen);
  endtask

  // Packets are taken five cycles after their first byte, and their last
  // byte leaves 17 cycles after it, so cycles 0 to 35 of the train place a
  // reset in each of cycles 0 to 17 of every packet. Every overhead window
  // must first hold a complete frame, which takes at most two frames after
  // its channel started. The first reset comes in mid-traffic and stops
  // every lane and channel, and the lanes then run at their own period. At
  // the end the lanes step back to their first frame, away from its frame
  // alignment word, the device is configured again and every channel must
  // resume exactly. A CHAN_EN write that a late reset lets through enables
  // channels with NOMINAL 0, which never tick.
  task automatic ring_resets_alone();
    logic [7:0] value;
    realtime    limit;

    for (int channel = 0; channel < 4; channel++) begin
      limit = $realtime + 2.0 * FRAME_WORDS * lane_period[channel];
      do begin
        read_register(overhead_window(channel, 0), value);
        if (value != 8'hF6 && $realtime > limit)
          fail($sformatf("byte 0 of the overhead window of channel %0d reads %02h two frames after its start", channel, value));
      end while (value != 8'hF6);
    end

    // no channel may deliver once the first reset has disabled it
    arm_restart_channels(4'hF);
    ring_reset_step(0);
    lane_slow = 4'hF;
    quiet_channels = 4'hF;
    for (int cycle = 1; cycle < TRAIN_PACKETS * PACKET_CYCLES + 12; cycle++)
      ring_reset_step(cycle);

    for (int lane = 0; lane < 4; lane++) begin
      while (frame_position(lane) < 16 || frame_position(lane) > FRAME_WORDS - 16)
        @(posedge lane_clk[lane]);
      jump_word[lane] = in_frame_word[lane] - FRAME_WORDS + frame_position(lane);
      jump_count[lane]++;
    end
    lane_slow = 4'h0;
    program_device(lanes_used);
    wait_words(4'hF, minimum_after_resync, "before the output resumed after the ring resets");
  endtask

  task automatic replay_after_reset(input int lane, input realtime start);
    #(start - $realtime);
    lane_rst_n[lane] = 1'b0;
    #(8.0 * lane_period[lane]);
    jump_word[lane] = replay_first[lane];
    jump_count[lane]++;
    #(8.0 * lane_period[lane]);
    lane_rst_n[lane] = 1'b1;
  endtask

  // All resets start together, each for its minimum length. The first packet
  // after ring reset reads ID, and the next ones read the lane and core
  // domains.
  task automatic all_resets_at(input real core_cycles);
    realtime start;
    int      word;
    string   phases;

    arm_restart_channels(4'hF);
    lane_slow = 4'hF;
    repeat (4) @(posedge lane_clk[0]);
    paired_start(core_cycles, 4, start, word);

    fork
      replay_after_reset(0, start);
      replay_after_reset(1, start);
      replay_after_reset(2, start);
      replay_after_reset(3, start);
      begin
        #(start - $realtime);
        phases = lane_phases(start);
        core_rst_n = 1'b0;
        disturb_channels(4'hF);
        ring.assert_reset();
        #(32.0 * core_period - ($realtime - start));
        core_rst_n = 1'b1;
      end
      begin
        #(start - $realtime);
        repeat (16) @(posedge ring_clk);
        release_ring_with_id_read();
      end
    join
    lane_slow = 4'h0;
    $display("reset_sweep: all resets at %0.2f ns, %0.2f core cycles after word %0d of lane 0, lane phases%s",
             start, core_cycles, word, phases);

    for (int lane = 0; lane < 4; lane++)
      expect_register(lane_register(lane, LANE_STATUS), 8'h02, 8'hFF, $sformatf("lane %0d LANE_STATUS after all resets", lane));
    expect_register(channel_status(0, CHAN_STATUS), 8'h00, 8'hFF, "channel 0 CHAN_STATUS after all resets");
    program_device(lanes_used);
    wait_words(4'hF, minimum_after_resync, $sformatf("before the output resumed after all resets at %0.2f core cycles", core_cycles));
  endtask

  // RING

  task automatic run_ring();
    logic [7:0] value;
    logic [7:0] status;
    logic [7:0] reply [5];
    logic [9:0] script [$];
    logic [9:0] address;

    // bring-up by hand, lane 3 held in reset
    lane_rst_n = 4'h0;
    core_rst_n = 1'b0;
    #200;
    lane_rst_n = ~lanes_held;
    core_rst_n = 1'b1;
    #20;
    quiet_channels = 4'hF;
    release_ring_with_id_read();

    // read-only and unmapped addresses
    expect_register(ID_ADDRESS, ID_VALUE, 8'hFF, "ID");
    write_register(ID_ADDRESS, 8'h55, REFUSED);
    expect_register(ID_ADDRESS, ID_VALUE, 8'hFF, "ID after a refused write");
    foreach (UNMAPPED[position]) begin
      read_register(UNMAPPED[position], value, REFUSED);
      write_register(UNMAPPED[position], 8'hA5, REFUSED);
    end
    write_register(lane_register(0, LANE_STATUS), 8'hFF, REFUSED);
    write_register(lane_register(1, OOF_COUNT), 8'hFF, REFUSED);
    write_register(channel_status(0, CHAN_STATUS), 8'hFF, REFUSED);
    write_register(channel_status(2, NJO_COUNT), 8'hFF, REFUSED);
    write_register(overhead_window(1, 5), 8'hFF, REFUSED);

    // bad command bits
    for (int position = 2; position < 7; position++) begin
      ring_transact(1'b0, ID_ADDRESS, 8'h00, value, status, 8'h00, 8'(1 << position));
      if (status != REFUSED)
        fail($sformatf("command with bit %0d set answered %02h", position, status));
    end
    ring_transact(1'b1, LANE_EN_ADDRESS, 8'h0F, value, status, 8'h00, 8'h10);
    if (status != REFUSED)
      fail($sformatf("write with a bad command answered %02h", status));
    expect_register(LANE_EN_ADDRESS, 8'h00, 8'hFF, "LANE_EN after a bad command");

    // configuration while disabled, then enabled
    program_device(lanes_used);
    expect_register(CTRL_ADDRESS, 8'h00, 8'h01, "CTRL");
    expect_register(LANE_EN_ADDRESS, {4'h0, lanes_used}, 8'h0F, "LANE_EN");
    expect_register(CHAN_EN_ADDRESS, {4'h0, channels_used}, 8'h0F, "CHAN_EN");
    for (int channel = 0; channel < 4; channel++) begin
      expect_register(channel_config(channel, CHAN_CFG), client[channel] == 1 ? 8'h01 : 8'h00, 8'h03, "CHAN_CFG");
      expect_register(channel_config(channel, NOMINAL), nominal[channel][7:0], 8'hFF, "NOMINAL[7:0]");
      expect_register(channel_config(channel, NOMINAL + 1), nominal[channel][15:8], 8'hFF, "NOMINAL[15:8]");
      expect_register(channel_config(channel, NOMINAL + 2), nominal[channel][23:16], 8'hFF, "NOMINAL[23:16]");
      expect_register(channel_config(channel, LOOP_GAIN), LOOP_GAIN_VALUE, 8'hFF, "LOOP_GAIN");
    end

    write_register(CTRL_ADDRESS, 8'h01, REFUSED);
    expect_register(CTRL_ADDRESS, 8'h00, 8'h01, "CTRL after a refused write");
    write_register(channel_config(0, CHAN_CFG), 8'h01, REFUSED);
    write_register(channel_config(1, NOMINAL + 1), ~nominal[1][15:8], REFUSED);
    write_register(channel_config(2, LOOP_GAIN), 8'h33, REFUSED);
    expect_register(channel_config(0, CHAN_CFG), client[0] == 1 ? 8'h01 : 8'h00, 8'h03, "CHAN_CFG after a refused write");
    expect_register(channel_config(1, NOMINAL + 1), nominal[1][15:8], 8'hFF, "NOMINAL after a refused write");
    expect_register(channel_config(2, LOOP_GAIN), LOOP_GAIN_VALUE, 8'hFF, "LOOP_GAIN after a refused write");
    write_register(channel_config(3, LOOP_GAIN), 8'h21);
    expect_register(channel_config(3, LOOP_GAIN), 8'h21, 8'hFF, "LOOP_GAIN of a disabled channel");

    // lane 3 in reset does not answer, and answers once out of reset
    lane_first[3] = in_frame_word[3] - 400;
    lane_drive[3] = 1'b1;
    read_register(lane_register(3, LANE_STATUS), value, UNAVAILABLE);
    read_register(lane_register(3, OOF_COUNT), value, UNAVAILABLE);
    release_lane_after(3, in_frame_word[3]);
    ring_idle(20);
    expect_register(lane_register(3, LANE_STATUS), 8'h02, 8'h03, "LANE_STATUS of a hunting lane");
    expect_register(lane_register(3, OOF_COUNT), 8'h00, 8'hFF, "OOF_COUNT of a hunting lane");

    // a packet for the next node passes unexecuted
    ring_transact(1'b1, LANE_EN_ADDRESS, 8'h00, value, status, 8'h01);
    if (status != 8'h00 || value != 8'h00)
      fail($sformatf("packet for another node came back with data %02h status %02h", value, status));

    // frames of four and six bytes are not packets
    script = '{{2'b11, 8'h00}, {2'b11, 8'h80}, {2'b11, 8'h02}, {2'b11, 8'h00}, {2'b10, 8'h00}};
    ring.play(script);
    ring_idle(24);
    script = '{{2'b11, 8'h00}, {2'b11, 8'h80}, {2'b11, 8'h02}, {2'b11, 8'h00}, {2'b11, 8'h00}, {2'b11, 8'h00}, {2'b10, 8'h00}};
    ring.play(script);
    ring_idle(24);
    ring.flush();
    expect_register(LANE_EN_ADDRESS, {4'h0, lanes_used}, 8'h0F, "LANE_EN after malformed frames");

    // two packets in the node at once, the second one a lane read
    address = lane_register(1, OOF_COUNT);
    script = '{{2'b11, 8'h00}, {2'b11, 8'h00}, {2'b11, 8'h00}, {2'b11, 8'h00}, {2'b11, 8'h00}, {2'b10, 8'h00},
               {2'b11, 8'h00}, {2'b11, {6'h00, address[9:8]}}, {2'b11, address[7:0]}, {2'b11, 8'h00}, {2'b11, 8'h00},
               {2'b10, 8'h00}};
    ring.play(script);
    ring.wait_reply(reply);
    if (reply[3] != ID_VALUE || reply[4] != DONE)
      fail($sformatf("first of two packets returned %02h status %02h", reply[3], reply[4]));
    ring.wait_reply(reply);
    if (reply[2] != address[7:0] || reply[3] != 8'h00 || reply[4] != DONE)
      fail($sformatf("second of two packets returned address %02h data %02h status %02h", reply[2], reply[3], reply[4]));

    // two packets in the node at once, both for the ring registers
    script = '{{2'b11, 8'h00}, {2'b11, 8'h00}, {2'b11, 8'h00}, {2'b11, 8'h00}, {2'b11, 8'h00}, {2'b10, 8'h00},
               {2'b11, 8'h00}, {2'b11, 8'h00}, {2'b11, CHAN_EN_ADDRESS[7:0]}, {2'b11, 8'h00}, {2'b11, 8'h00},
               {2'b10, 8'h00}};
    ring.play(script);
    ring.wait_reply(reply);
    if (reply[3] != ID_VALUE || reply[4] != DONE)
      fail($sformatf("first of two register reads returned %02h status %02h", reply[3], reply[4]));
    ring.wait_reply(reply);
    if (reply[3] != {4'h0, channels_used} || reply[4] != DONE)
      fail($sformatf("second of two register reads returned %02h status %02h", reply[3], reply[4]));

    // status under traffic
    wait_words(channels_used, 64, "before the output started");
    for (int lane = 0; lane < 3; lane++)
      check_lane_in_frame(lane);
    for (int channel = 0; channel < 3; channel++)
      check_channel_status(channel, 1'b0);

    lane_hunting_after_release(3);

    check_overhead_reads();
    check_overhead_latest(1, 8);
    check_overhead_latest(2, 8);

    channel_without_reads(3);

    for (int channel = 0; channel < 3; channel++)
      check_exact_justification(channel);

    // core domain in reset does not answer
    arm_channels(channels_used, 1'b0);
    core_rst_n = 1'b0;
    read_register(channel_status(0, CHAN_STATUS), value, UNAVAILABLE);
    core_rst_n = 1'b1;
    ring_idle(10);
    read_register(channel_status(0, CHAN_STATUS), value);
    for (int pass = 0; pass < 2; pass++)
      read_cut_by_core_reset();
    read_register(channel_status(0, CHAN_STATUS), value);

    ring_reset_packets();
    check_minimum_words(minimum_words);
  endtask

  // Core reset starts just after the node has sent a read request to the
  // core, before the core answers, so the read gets 02. Two such reads in a
  // row find the request toggle in both states: the reset answers one of
  // them as unanswered, and the other stays open until the reset ends.
  task automatic read_cut_by_core_reset();
    logic [9:0] script [$];
    logic [7:0] reply [5];
    logic [9:0] address;
    address = channel_status(0, CHAN_STATUS);
    read_packet(address, script);
    ring.flush();
    fork
      ring.play(script);
      begin
        // the request leaves the node at the eighth edge of the script
        repeat (8) @(posedge ring_clk);
        #0.5;
        core_rst_n = 1'b0;
      end
    join
    ring.wait_reply(reply);
    if (reply[3] != 8'h00 || reply[4] != UNAVAILABLE)
      fail($sformatf("read cut by core reset returned %02h status %02h", reply[3], reply[4]));
    core_rst_n = 1'b1;
    ring_idle(10);
  endtask

  // Releases a lane from reset while the given word is on its pins, between
  // two clock edges. The framer must not take that word.
  task automatic release_lane_after(input int lane, input int word);
    wait (lane_index[lane] >= word + 1);
    if (lane_index[lane] != word + 1)
      fail($sformatf("lane %0d passed word %0d before its release", lane, word));
    #(0.5 * lane_period[lane]);
    lane_rst_n[lane] = 1'b1;
  endtask

  // A lane released with its IN_FRAME word on the pins finds the next frame
  // alignment word, so it is still out of frame one frame later. Its channel
  // is then configured with NOMINAL 0, which reads nothing from the client
  // buffer, and enabled with the lane.
  task automatic lane_hunting_after_release(input int lane);
    int released;
    released = in_frame_word[lane];
    wait (lane_index[lane] >= released + FRAME_WORDS + 200);
    if (lane_index[lane] > released + 2 * FRAME_WORDS - 200)
      fail($sformatf("lane %0d status read too late", lane));
    expect_register(lane_register(lane, LANE_STATUS), 8'h02, 8'h03,
                    $sformatf("lane %0d LANE_STATUS one frame after a release on a frame alignment word", lane));

    write_register(channel_config(lane, CHAN_CFG), 8'h00);
    for (int position = 0; position < 3; position++)
      write_register(channel_config(lane, NOMINAL + position), 8'h00);
    write_register(channel_config(lane, LOOP_GAIN), LOOP_GAIN_VALUE);
    output_checks[lane] = 1'b0;
    quiet_channels[lane] = 1'b0;
    write_register(LANE_EN_ADDRESS, {4'h0, lanes_used} | 8'(1 << lane));
    write_register(CHAN_EN_ADDRESS, {4'h0, channels_used} | 8'(1 << lane));
  endtask

  // Two frames after the release the lane is in frame and its channel has
  // started. With no reads the buffer overflows, FILL reads FF, and the loop
  // error of 512 words drives the step code to its limit.
  task automatic channel_without_reads(input int lane);
    int released;
    released = in_frame_word[lane];
    wait (lane_index[lane] >= released + 2 * FRAME_WORDS + 200);
    expect_register(lane_register(lane, LANE_STATUS), 8'h01, 8'h03,
                    $sformatf("lane %0d LANE_STATUS two frames after its release", lane));
    wait (lane_index[lane] >= released + 2 * FRAME_WORDS + 2000);
    expect_register(channel_status(lane, CHAN_STATUS), 8'h29, 8'h2D, $sformatf("channel %0d CHAN_STATUS without reads", lane));
    expect_register(channel_status(lane, FILL), 8'hFF, 8'hFF, $sformatf("channel %0d FILL without reads", lane));
    expect_register(channel_status(lane, PI_STEP), 8'h7F, 8'hFF, $sformatf("channel %0d PI_STEP without reads", lane));
    write_register(CHAN_EN_ADDRESS, {4'h0, channels_used});
    write_register(LANE_EN_ADDRESS, {4'h0, lanes_used});
  endtask

  // Reads the justification counters where they are exact: each counted
  // frame has passed both points at which a counter may move (its last JC
  // row and its NJO byte), and the first frame after the lane file has not
  // reached its JC rows. The count runs from the frame at which the channel
  // started to the last frame of the file with an event.
  task automatic check_exact_justification(input int channel);
    int         lane;
    int         first;
    int         last;
    int         expected [3];
    logic [7:0] value;

    lane = channel;
    first = start_record(channel);
    if (first < 0)
      fail($sformatf("channel %0d: start bit %0d is no frame start of lane %0d", channel, start_position[channel], lane));
    last = first;
    for (int record = first; record < record_count[lane]; record++)
      if (record_jc[lane][record] != 3'b000)
        last = record;

    wait (lane_index[lane] >= record_word[lane][last] + 3064 + 64);
    if (lane_index[lane] > record_word[lane][record_count[lane] - 1] + FRAME_WORDS + 2043 - 64)
      fail($sformatf("channel %0d justification counters read too late", channel));
    expected = '{0, 0, 0};
    for (int record = first; record <= last; record++)
      for (int counter = 0; counter < 3; counter++)
        expected[counter] += int'(record_jc[lane][record][counter]);
    for (int counter = 0; counter < 3; counter++) begin
      read_register(channel_status(channel, NJO_COUNT + counter), value);
      if (int'(value) != expected[counter])
        fail($sformatf("channel %0d counter %0d reads %0d, expected %0d", channel, NJO_COUNT + counter, value, expected[counter]));
      $display("channel %0d counter %0d: %0d", channel, NJO_COUNT + counter, value);
    end
  endtask

  // Reads of the overhead window run back to back until one has spanned a
  // frame start, for at most 2.2 frames. Every read must return the bytes of
  // one frame already demapped.
  task automatic check_overhead_reads();
    logic [7:0] bytes [64];
    realtime    started;
    realtime    finished;
    int         frame;
    int         previous_frame;
    int         latest;
    int         spanning;
    int         first;
    realtime    stop_time;

    // the window reads 0 until the channel has completed a frame
    first = start_record(0);
    if (first < 0 || first + 1 >= record_count[0])
      fail("channel 0 did not start at a frame of lane 0");
    wait (lane_index[0] >= record_word[0][first + 1] + 200);

    previous_frame = -1;
    spanning = 0;
    stop_time = $realtime + 2.2 * FRAME_WORDS * lane_period[0];
    while ($realtime < stop_time && spanning == 0) begin
      started = $realtime;
      latest = -1;
      for (int record = 0; record < record_count[0]; record++)
        if (record_time[0][record] > 0.0 && record_time[0][record] < started)
          latest = record;
      for (int offset = 0; offset < 64; offset++)
        read_register(overhead_window(0, offset), bytes[offset]);
      finished = $realtime;
      frame = lanes[0].source.find_overhead(bytes);
      if (frame < 0)
        fail($sformatf("overhead window read at %0.1f ns matches no frame (bytes 0..7 %02h %02h %02h %02h %02h %02h %02h %02h)",
                       started, bytes[0], bytes[1], bytes[2], bytes[3], bytes[4], bytes[5], bytes[6], bytes[7]));
      if (frame < previous_frame || frame > latest || frame < latest - 2)
        fail($sformatf("overhead window read at %0.1f ns returned frame %0d while frame %0d was driven", started, frame, latest));
      for (int record = 0; record < record_count[0]; record++)
        if (record_time[0][record] > started + 50.0 && record_time[0][record] < finished - 200.0)
          spanning++;
      previous_frame = frame;
    end
    if (spanning == 0)
      fail("no overhead window read spanned a frame start");
    $display("overhead window: %0d reads spanned a frame start", spanning);
  endtask

  function automatic logic [7:0] overhead_byte(input int lane, input int record, input int offset);
    case (lane)
      0: return lanes[0].source.overhead_byte(record, offset);
      1: return lanes[1].source.overhead_byte(record, offset);
      2: return lanes[2].source.overhead_byte(record, offset);
      default: return lanes[3].source.overhead_byte(record, offset);
    endcase
  endfunction

  // The first errored FAS of a lane, else the last frame but one of its file.
  function automatic int checked_frame(input int lane);
    for (int record = 0; record < record_count[lane]; record++)
      if (record_kind[lane][record] == ERRORED)
        return record;
    return record_count[lane] - 2;
  endfunction

  // Reads the first bytes of a channel's overhead window while the frame of a
  // record is the last complete one, and compares them with that frame.
  task automatic check_overhead_frame(input int channel, input int lane, input int record, input int count);
    logic [7:0] value;
    int         frame_end;
    frame_end = record_word[lane][record] + FRAME_WORDS;
    wait (lane_index[lane] >= frame_end + 200);
    if (lane_index[lane] > frame_end + FRAME_WORDS - 400)
      fail($sformatf("channel %0d overhead window read too late for the frame at word %0d", channel, record_word[lane][record]));
    for (int offset = 0; offset < count; offset++) begin
      read_register(overhead_window(channel, offset), value);
      if (value != overhead_byte(lane, record, offset))
        fail($sformatf("channel %0d overhead byte %0d of the frame at lane word %0d reads %02h, expected %02h",
                       channel, offset, record_word[lane][record], value, overhead_byte(lane, record, offset)));
    end
  endtask

  // Reads the window of a channel whose frame that was last completed is at
  // least 200 words old and ends at least 400 words later.
  task automatic check_overhead_latest(input int channel, input int count);
    int chosen;
    chosen = -1;
    while (chosen < 0) begin
      for (int record = 0; record < record_count[channel]; record++)
        if (lane_index[channel] >= record_word[channel][record] + FRAME_WORDS + 200
            && lane_index[channel] <= record_word[channel][record] + 2 * FRAME_WORDS - 400)
          chosen = record;
      if (chosen < 0)
        @(posedge lane_clk[channel]);
    end
    check_overhead_frame(channel, channel, chosen, count);
  endtask

  // A write cut by ring reset and a write whose first bytes come during
  // reset are dropped. A write in the first cycle after reset is executed.
  task automatic ring_reset_packets();
    logic [9:0] script [$];
    logic [7:0] value;
    logic [7:0] reply [5];
    logic [9:0] address;

    address = channel_config(3, LOOP_GAIN);
    write_register(address, 8'h11);
    ring.flush();

    script = '{{2'b11, 8'h00}, {2'b11, {6'h20, address[9:8]}}, {2'b01, address[7:0]}, {2'b01, 8'h5A}, {2'b01, 8'h00}};
    for (int cycle = 0; cycle < 11; cycle++)
      script.push_back({2'b00, 8'h00});
    script.push_back({2'b01, 8'h00});
    script.push_back({2'b01, {6'h20, address[9:8]}});
    script.push_back({2'b11, address[7:0]});
    script.push_back({2'b11, 8'h6B});
    script.push_back({2'b11, 8'h00});
    script.push_back({2'b10, 8'h00});
    disturb_channels(4'hF);
    ring.play(script);
    ring_idle(24);
    while (ring.replies.size() > 0) begin
      if (ring.reply_lengths[0] == 5 && ring.replies[0][7:0] == DONE)
        fail("a packet that started during ring reset was executed");
      void'(ring.replies.pop_front());
      void'(ring.reply_lengths.pop_front());
    end
    read_register(address, value);
    if (value == 8'h5A || value == 8'h6B)
      fail($sformatf("LOOP_GAIN of channel 3 took %02h from a packet that ring reset dropped", value));

    script.delete();
    script.push_back({2'b01, 8'h00});
    for (int cycle = 0; cycle < 15; cycle++)
      script.push_back({2'b00, 8'h00});
    script.push_back({2'b11, 8'h00});
    script.push_back({2'b11, {6'h20, address[9:8]}});
    script.push_back({2'b11, address[7:0]});
    script.push_back({2'b11, 8'h7C});
    script.push_back({2'b11, 8'h00});
    script.push_back({2'b10, 8'h00});
    ring.flush();
    ring.play(script);
    ring.wait_full_reply(reply);
    if (reply[4] != DONE)
      fail($sformatf("write in the first cycle after ring reset answered %02h", reply[4]));
    expect_register(address, 8'h7C, 8'hFF, "LOOP_GAIN written in the first cycle after ring reset");
  endtask

  // FRAMING

  int loss_word;

  task automatic run_framing();
    int         first_bad [4];
    int         lost_word [4];
    int         found_word [4];
    logic       moved [4];
    logic [3:0] disturbed;

    // locate each lane's disturbance in the reference framer
    disturbed = 4'h0;
    for (int lane = 0; lane < 4; lane++) begin
      first_bad[lane] = -1;
      lost_word[lane] = -1;
      found_word[lane] = -1;
      moved[lane] = 1'b0;
      for (int record = 1; record < record_count[lane]; record++) begin
        if (record_kind[lane][record] == ERRORED || record_kind[lane][record] == LOST)
          if (first_bad[lane] < 0)
            first_bad[lane] = record - 1;
        if (record_kind[lane][record] == LOST && lost_word[lane] < 0) begin
          lost_word[lane] = record_word[lane][record];
          disturbed[lane] = 1'b1;
          for (int later = record + 1; later < record_count[lane]; later++) begin
            if (record_kind[lane][later] == CONFIRMED) begin
              found_word[lane] = record_word[lane][later];
              break;
            end
          end
          if (record + 1 < record_count[lane])
            moved[lane] = record_offset[lane][record + 1] != record_offset[lane][record]
                          || (record_word[lane][record + 1] - record_word[lane][record]) % FRAME_WORDS != 0;
        end
      end
      $display("lane %0d: IN_FRAME at word %0d, OOF at word %0d, IN_FRAME again at word %0d",
               lane, in_frame_word[lane], lost_word[lane], found_word[lane]);
    end

    // A lost lane starts two frames before its last good frame alignment word,
    // so that its channel has started before the checker is armed.
    for (int lane = 0; lane < 4; lane++) begin
      if (disturbed[lane]) begin
        arm_word[lane] = record_word[lane][first_bad[lane]];
        arm_word_skip[lane] = moved[lane];
        if (first_bad[lane] >= 2)
          lane_first[lane] = record_word[lane][first_bad[lane] - 2] - LEAD_WORDS;
      end
    end
    bring_up();

    // channel 0 restarts after its lane has lost frame
    loss_word = lost_word[0];
    fork
      begin
        wait (lane_index[0] > loss_word);
        watch_restart(0, dropout_after(0));
      end
    join_none

    // lanes that end early are read first
    for (int lane = 0; lane < 4; lane++) begin
      if (disturbed[lane])
        continue;
      wait_lane_status_point(lane);
      check_lane_in_frame(lane);
      check_lane_counters(lane);
    end

    // overhead of the undisturbed channels, the frame after an errored FAS included
    for (int pass = 0; pass < 2; pass++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (!disturbed[lane])
          check_overhead_frame(lane, lane, checked_frame(lane) + pass, 8);
      end
    end

    // status while out of frame, then after frame is found again
    for (int lane = 0; lane < 4; lane++) begin
      if (!disturbed[lane])
        continue;
      if (found_word[lane] < 0)
        fail($sformatf("lane %0d never regains frame in the reference framer", lane));
      wait (lane_index[lane] >= lost_word[lane] + 200);
      if (lane_index[lane] > found_word[lane] - 400)
        fail($sformatf("lane %0d regained frame before its status could be read", lane));
      expect_register(lane_register(lane, LANE_STATUS), 8'h02, 8'h03, $sformatf("lane %0d LANE_STATUS out of frame", lane));
      if (lane == 0)
        check_outage_status(0);
    end
    if (disturbed[0])
      check_new_run(0, moved[0] ? -1 : frame_payload_bit(0, found_word[0]), 1'b0);
    for (int lane = 0; lane < 4; lane++) begin
      if (!disturbed[lane])
        continue;
      wait (lane_index[lane] >= found_word[lane] + 200);
      check_lane_in_frame(lane);
      check_lane_counters(lane);
    end

    wait_words(disturbed, minimum_after_resync, "before the output resumed after loss of frame");
    for (int channel = 0; channel < 4; channel++)
      if (resyncs[channel] != (disturbed[channel] ? 1 : 0))
        fail($sformatf("channel %0d resynchronised %0d times", channel, resyncs[channel]));

    // The output resumes with the frame whose FAS word regains frame
    // alignment, so not before the lane has delivered that word. Its client
    // bit is known where the lane has not slipped.
    for (int lane = 0; lane < 4; lane++) begin
      if (!disturbed[lane])
        continue;
      for (int record = 0; record < record_count[lane]; record++) begin
        if (record_word[lane][record] != found_word[lane])
          continue;
        $display("channel %0d resumed at bit %0d at %0.1f ns, lane %0d regained frame at %0.1f ns",
                 lane, resync_position[lane], resync_time[lane], lane, record_time[lane][record]);
        if (resync_time[lane] < record_time[lane][record])
          fail($sformatf("channel %0d resumed before lane %0d regained frame", lane, lane));
        if (!moved[lane] && resync_position[lane] != record_payload_bit[lane][record])
          fail($sformatf("channel %0d resumed at bit %0d, the frame at which lane %0d regains frame starts at bit %0d",
                         lane, resync_position[lane], lane, record_payload_bit[lane][record]));
      end
    end
    if (disturbed[0])
      check_new_run_settled(0, 2000);
    check_minimum_words(minimum_words);

    if ($value$plusargs("lof_noise=%d", lof_noise))
      check_loss_of_frame();
  endtask

  // LOSS OF FRAME

  // LOF must rise at the 1,003,680th lane word outside IN_FRAME (246 frame
  // periods), whatever HUNT and PRESYNC do meanwhile. After a reset lane 0
  // carries random words (+lof_noise=1), or random words with a lone
  // F6F6F628 every 5,000 to 60,000 words (+lof_noise=2). Only this lane
  // clock runs through the stretch, and the ring clock runs again for the
  // reads around the expected word. Even so the stretch takes about 13 s,
  // far more than the sign-off runs may take together, so only make
  // bench-extra runs it.
  localparam int LOF_WORDS  = 246 * FRAME_WORDS;
  localparam int LOF_BEFORE = 60;          // a read started this early must find no LOF
  localparam int LOF_AFTER  = 8;           // and one started this late must find it

  int lof_noise;

  task automatic check_loss_of_frame();
    int         first;
    int         target;
    int         started;
    logic [7:0] value;

    output_checks = 4'h0;
    write_register(CHAN_EN_ADDRESS, 8'h00);
    quiet_channels = 4'hF;
    lane_hold[3:1] = 3'b111;

    // released between two edges, so the framer takes the word on the pins
    // at the next edge first
    wait_lane_edge(0);
    #(0.3 * lane_period[0]);
    lane_rst_n[0] = 1'b0;
    lane_noise[0] = lof_noise;
    #(16.0 * lane_period[0]);
    wait_lane_edge(0);
    #(0.5 * lane_period[0]);
    lane_rst_n[0] = 1'b1;
    first = lane_index[0];
    target = first + LOF_WORDS - 1;
    deadline = $realtime + 1.2 * real'(LOF_WORDS) * lane_period[0] + 20000.0;
    expect_register(lane_register(0, LANE_STATUS), 8'h02, 8'h07, "lane 0 LANE_STATUS after its release");
    core_held = 1'b1;
    ring_held = 1'b1;

    wait (lane_index[0] >= target - 400);
    ring_held = 1'b0;
    ring_idle(2);
    expect_register(lane_register(0, LANE_STATUS), 8'h02, 8'h07,
                    $sformatf("lane 0 LANE_STATUS %0d words outside IN_FRAME", lane_index[0] - first));
    wait (lane_index[0] >= target - LOF_BEFORE);
    started = lane_index[0];
    read_register(lane_register(0, LANE_STATUS), value);
    if (value[2])
      fail($sformatf("lane 0 LOF is set in a read started at its word %0d outside IN_FRAME, LOF is due at word %0d",
                     started - first + 1, LOF_WORDS));
    wait (lane_index[0] >= target + LOF_AFTER);
    started = lane_index[0];
    read_register(lane_register(0, LANE_STATUS), value);
    if (!value[2] || value[1:0] != 2'b10)
      fail($sformatf("lane 0 LANE_STATUS reads %02h in a read started at its word %0d outside IN_FRAME, LOF is due at word %0d",
                     value, started - first + 1, LOF_WORDS));
    $display("lane 0: LOF clear at word %0d and set at word %0d outside IN_FRAME, noise %0d",
             target - LOF_BEFORE - first + 1, started - first + 1, lof_noise);
  endtask

  // RATE LOOP

  // Lanes 0 and 2 run 100 ppm fast and lanes 1 and 3 1900 ppm slow, all on
  // the same stream and inside the lane clock range. The fill of a fast lane
  // then gains on its slow partner by 2e-3 of the client rate, and with KP = 15
  // its step code gains half of that per word. The trend of the code over the
  // window (a least-squares slope) is compared, because the mean also holds a
  // start offset of about one word that does not depend on the lane rate.
  localparam real RATE_OFFSET   = 2.0e-3;
  localparam int  TREND_CYCLES  = 16000;
  real trend_count;
  real trend_time [4];
  real trend_time_squared [4];
  real trend_code [4];
  real trend_product [4];

  always @(posedge core_clk) begin
    if (step_window) begin
      for (int channel = 0; channel < 4; channel++) begin
        trend_time[channel] += trend_count;
        trend_time_squared[channel] += trend_count * trend_count;
        trend_code[channel] += real'(signed'(chan_pi_step[channel]));
        trend_product[channel] += trend_count * real'(signed'(chan_pi_step[channel]));
      end
      trend_count += 1.0;
    end
  end

  function automatic real code_movement(input int channel);
    real slope;
    slope = (trend_count * trend_product[channel] - trend_time[channel] * trend_code[channel])
            / (trend_count * trend_time_squared[channel] - trend_time[channel] * trend_time[channel]);
    return slope * trend_count;
  endfunction

  task automatic run_rate_loop();
    real movement [4];
    real rate [4];
    real expected;

    trend_count = 0.0;
    foreach (trend_time[channel]) begin
      trend_time[channel] = 0.0;
      trend_time_squared[channel] = 0.0;
      trend_code[channel] = 0.0;
      trend_product[channel] = 0.0;
    end
    bring_up();
    wait_words(4'hF, 64, "before the output started");
    // The code settles after reading starts. The fill difference moves in
    // steps of one word, so the window must hold a drift of well over one word.
    #3000;
    step_window = 1'b1;
    wait (trend_count >= real'(TREND_CYCLES));
    step_window = 1'b0;
    for (int channel = 0; channel < 4; channel++)
      check_channel_status(channel, 1'b0);

    expected = RATE_OFFSET * real'(nominal[0]) / 16777216.0 * 0.5 * trend_count;
    for (int channel = 0; channel < 4; channel++) begin
      movement[channel] = code_movement(channel);
      rate[channel] = real'(step_valids[channel]) / real'(step_cycles) / (real'(nominal[channel]) / 16777216.0);
      $display("channel %0d: lane period %0.6f ns, pi_step mean %0.3f, movement %0.3f, valid rate %0.5f of NOMINAL",
               channel, lane_period[channel], trend_code[channel] / trend_count, movement[channel], rate[channel]);
      if (rate[channel] < 0.99 || rate[channel] > 1.01)
        fail($sformatf("channel %0d valid rate is %0.5f of NOMINAL", channel, rate[channel]));
    end
    $display("pi_step movement expected between fast and slow lanes: %0.3f", expected);
    if (movement[0] - movement[1] < 0.5 * expected || movement[2] - movement[3] < 0.5 * expected)
      fail($sformatf("pi_step does not follow the lane rate: fast lanes move %0.3f and %0.3f, slow lanes %0.3f and %0.3f",
                     movement[0], movement[2], movement[1], movement[3]));

    check_minimum_words(minimum_words);
  endtask

  // SETUP

  // Runs that do not measure a lane rate play their lanes at 1 ns, with
  // NOMINAL scaled to match, because lock takes a whole lane frame.
  localparam real FAST_RATIO = 1000.0 / 2884.0;

  task automatic configure();
    for (int lane = 0; lane < 4; lane++) begin
      lane_file[lane] = lane;
      channel_file[lane] = lane;
      clock_ratio[lane] = 1.0;
      lane_phase[lane] = 0.13;
      arm_count[lane] = 0;
      arm_skip[lane] = 1'b0;
      arm_restart[lane] = 1'b0;
      arm_unknown_history[lane] = 1'b0;
      lane_slow[lane] = 1'b0;
      jump_word[lane] = 0;
      jump_count[lane] = 0;
      lane_copy[lane] = lane;
      lane_fast_from[lane] = 0;
      lane_fast_until[lane] = 0;
      lane_noise[lane] = 0;
      lane_hold[lane] = 1'b0;
    end
    nominal_follows_clock = 1'b1;
    lock_period = 0.0;
    lanes_used = 4'hF;
    lanes_held = 4'h0;
    channels_used = 4'hF;
    full_file = 1'b0;
    realigned = 1'b0;
    gfp_disturbed = 4'h0;
    otu3_jc_events = 1'b0;
    minimum_window = 0;
    minimum_words = 3000;
    minimum_after_resync = 300;

    // Runs at the case's own lane rates lock at a shorter period of 1 ns.
    // Bonded lanes slow down before deskew can start reading, because a
    // deskew queue takes only half a word per cycle.
    case (test_name)
      "workload": begin
        case_dir = "tests/cases/workload";
        lock_period = 1.0;
        minimum_window = 6000;
        minimum_words = 1500;
      end
      "bonded_a": begin
        // 2 ns keeps each lane under the half word per cycle of its deskew queue
        case_dir = "tests/cases/bonded_a";
        lock_period = 1.0;
        for (int lane = 0; lane < 4; lane++)
          clock_ratio[lane] = 2000.0 / 2884.0;
        // lane 1 samples the words of lane 0 away from their edge
        lane_phase[1] = 0.53;
        minimum_words = 1000;
      end
      "bonded_c":  begin
        case_dir = "tests/cases/bonded_c";
        lock_period = 1.0;
        // 4200 words take the output past the first OTU3 frames with disagreeing JC copies
        otu3_jc_events = 1'b1;
        minimum_words = 4200;
      end
      "stress": begin
        // Lanes at 900 ps offer 0.99 word per core cycle, and lane 3 repeats
        // the FC-1200 stream of lane 0.
        case_dir = "tests/cases/stress";
        for (int lane = 0; lane < 4; lane++)
          clock_ratio[lane] = 0.9;
        // lane 0 samples the words of lane 1 away from their edge
        lane_phase[1] = 0.43;
        lane_file[3] = 0;
        channel_file[3] = 0;
        minimum_words = 2000;
      end
      "stm64_jc": begin
        case_dir = "tests/cases/stm64_jc";
        lock_period = 1.0;
        full_file = 1'b1;
      end
      "bonded_b": begin
        case_dir = "tests/cases/bonded_b";
        lock_period = 1.0;
        minimum_words = 1000;
        for (int lane = 0; lane < 4; lane++)
          lane_phase[lane] = 0.13 + 0.61 * real'(lane);
      end
      "resets_alone": begin
        case_dir = "tests/cases/stm64_jc";
        lock_period = 1.0;
        minimum_words = 600;
      end
      "resets_all": begin
        case_dir = "tests/cases/workload";
        lock_period = 1.0;
        nominal_follows_clock = 1'b0;
        minimum_words = 400;
      end
      "reset_sweep": begin
        case_dir = "tests/cases/stm64_jc";
        lock_period = 1.0;
        nominal_follows_clock = 1'b0;
        minimum_words = 3000;
      end
      "ring": begin
        case_dir = "tests/cases/stm64_jc";
        for (int lane = 0; lane < 4; lane++)
          clock_ratio[lane] = FAST_RATIO;
        lanes_used = 4'h7;
        lanes_held = 4'h8;
        channels_used = 4'h7;
        minimum_words = 2000;
      end
      "framing": begin
        case_dir = "tests/cases/framing";
        for (int lane = 0; lane < 4; lane++)
          clock_ratio[lane] = FAST_RATIO;
        minimum_words = 3000;
        minimum_after_resync = 500;
      end
      "rate_loop": begin
        case_dir = "tests/cases/workload";
        lock_period = 1.0;
        nominal_follows_clock = 1'b0;
        for (int lane = 0; lane < 4; lane++) begin
          lane_file[lane] = 0;
          channel_file[lane] = 0;
          clock_ratio[lane] = lane % 2 == 0 ? 1.0 / 1.0001 : 1.0 / 0.9981;
          lane_phase[lane] = lane < 2 ? 0.3 : 1.7;
        end
      end
      default:
        fail($sformatf("unknown test '%s'", test_name));
    endcase
  endtask

  // MAIN

  initial begin
    lane_rst_n = 4'h0;
    core_rst_n = 1'b0;
    scan_mode = 1'b0;
    lane_load = 1'b0;
    lane_drive = 4'h0;
    checker_load = 1'b0;
    core_period = 0.0;
    test_name = "";
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test= given");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    configure();
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.88888;
    $display("test %s, case %s, core period %0.5f ns", test_name, case_dir, core_period);

    load_case();
    deadline = 20000.0;
    for (int lane = 0; lane < 4; lane++)
      if (20000.0 + 1.2 * real'(lane_count[lane]) * lane_period[lane] > deadline)
        deadline = 20000.0 + 1.2 * real'(lane_count[lane]) * lane_period[lane];

    case (test_name)
      "resets_alone": run_resets_alone();
      "resets_all":   run_resets_all();
      "reset_sweep":  run_reset_sweep();
      "ring":         run_ring();
      "framing":      run_framing();
      "rate_loop":    run_rate_loop();
      default:        run_traffic();
    endcase

    $display("BENCH PASS");
    $finish;
  end

endmodule
