// Four-lane constant-bit-rate client demapper, one slice of the OTN mapper.
module cbr_demap #(
  parameter int CHANNEL_WIDTH = 32
) (
  // lanes, west edge
  input  logic        lane0_clk,
  input  logic        lane1_clk,
  input  logic        lane2_clk,
  input  logic        lane3_clk,
  input  logic        lane0_rst_n,
  input  logic        lane1_rst_n,
  input  logic        lane2_rst_n,
  input  logic        lane3_rst_n,
  input  logic [31:0] lane0_data,
  input  logic [31:0] lane1_data,
  input  logic [31:0] lane2_data,
  input  logic [31:0] lane3_data,

  // channels, east edge
  output logic [31:0] chan0_data,
  output logic [31:0] chan1_data,
  output logic [31:0] chan2_data,
  output logic [31:0] chan3_data,
  output logic        chan0_valid,
  output logic        chan1_valid,
  output logic        chan2_valid,
  output logic        chan3_valid,
  output logic [7:0]  chan0_pi_step,
  output logic [7:0]  chan1_pi_step,
  output logic [7:0]  chan2_pi_step,
  output logic [7:0]  chan3_pi_step,

  // control ring, north edge
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  // core, south edge
  input  logic        core_clk,
  input  logic        core_rst_n,

  // test
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [12:0] scan_in,
  output logic [12:0] scan_out
);

  // Chains are stitched in the layout, so the RTL leaves the scan outputs low.
  assign scan_out = 13'd0;

  logic [3:0]       lane_clk;
  logic [3:0]       lane_rst_n;
  logic [3:0][31:0] lane_data;

  assign lane_clk = {lane3_clk, lane2_clk, lane1_clk, lane0_clk};
  assign lane_rst_n = {lane3_rst_n, lane2_rst_n, lane1_rst_n, lane0_rst_n};
  assign lane_data = {lane3_data, lane2_data, lane1_data, lane0_data};

  // RESETS

  logic       core_rst;
  logic [3:0] lane_rst;
  logic       ring_rst;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_pin (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (core_rst)
  );

  // ring_rst_n is timed against ring_clk like the other ring inputs, so it needs no synchronizer.
  assign ring_rst = !ring_rst_n;

  // CONTROL RING

  logic         reg_req;
  logic         reg_slot;
  logic         reg_write;
  logic [9:0]   reg_addr;
  logic [7:0]   reg_wdata;
  logic [1:0]   reg_expire;
  logic [1:0]   reg_done;
  logic [3:0]   reg_status;
  logic [15:0]  reg_rdata;

  logic         ring_bonded;
  logic [3:0]   ring_lane_enable;
  logic [3:0]   ring_chan_enable;
  logic [7:0]   ring_chan_client;
  logic [95:0]  ring_nominal;
  logic [31:0]  ring_loop_gain;

  logic [3:0]   lane_req;
  logic [7:0]   lane_req_addr;
  logic [3:0]   lane_ack;
  logic [3:0]   lane_ack_valid;
  logic [31:0]  lane_ack_data;
  logic         core_req;
  logic [9:0]   core_req_addr;
  logic         core_req_snap;
  logic         core_ack;
  logic         core_ack_valid;
  logic [7:0]   core_ack_data;

  ring_node u_ring_node (
    .clk        (ring_clk),
    .rst        (ring_rst),
    .in_data    (ring_in_data),
    .in_frame   (ring_in_frame),
    .out_data   (ring_out_data),
    .out_frame  (ring_out_frame),
    .reg_req    (reg_req),
    .reg_slot   (reg_slot),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_expire (reg_expire),
    .reg_done   (reg_done),
    .reg_status (reg_status),
    .reg_rdata  (reg_rdata)
  );

  ring_regs u_ring_regs (
    .clk            (ring_clk),
    .rst            (ring_rst),
    .reg_req        (reg_req),
    .reg_slot       (reg_slot),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_expire     (reg_expire),
    .reg_done       (reg_done),
    .reg_status     (reg_status),
    .reg_rdata      (reg_rdata),
    .bonded         (ring_bonded),
    .lane_enable    (ring_lane_enable),
    .chan_enable    (ring_chan_enable),
    .chan_client    (ring_chan_client),
    .nominal        (ring_nominal),
    .loop_gain      (ring_loop_gain),
    .lane_req       (lane_req),
    .lane_addr      (lane_req_addr),
    .lane_ack       (lane_ack),
    .lane_ack_valid (lane_ack_valid),
    .lane_ack_data  (lane_ack_data),
    .core_req       (core_req),
    .core_addr      (core_req_addr),
    .core_snap      (core_req_snap),
    .core_ack       (core_ack),
    .core_ack_valid (core_ack_valid),
    .core_ack_data  (core_ack_data)
  );

  // LANE FRONT ENDS AND ELASTIC BUFFERS

  logic [3:0]       eb_valid;
  logic [3:0][45:0] eb_word;
  logic [3:0]       eb_allow;
  logic [3:0]       eb_lane_reset;  // each lane's reset, seen in the core
  logic [3:0]       pop_allow;
  logic             core_bonded;

  for (genvar n = 0; n < 4; n++) begin : g_lane
    logic        enable;
    logic        bonded;
    logic        word_valid;
    logic [45:0] word;
    logic        overflow;
    logic        core_in_reset;
    logic        stat_read;
    logic [1:0]  stat_addr;
    logic [7:0]  stat_data;

    reset_sync u_reset (
      .clk       (lane_clk[n]),
      .rst_n_pin (lane_rst_n[n]),
      .scan_mode (scan_mode),
      .rst       (lane_rst[n])
    );

    cfg_capture #(
      .WIDTH (1)
    ) u_config (
      .clk       (lane_clk[n]),
      .rst       (lane_rst[n]),
      .enable_in (ring_lane_enable[n]),
      .word_in   (ring_bonded),
      .enable    (enable),
      .word      (bonded)
    );

    lane_rx u_rx (
      .clk           (lane_clk[n]),
      .rst           (lane_rst[n]),
      .scan_en       (scan_en),
      .data_in       (lane_data[n]),
      .enable        (enable),
      .bonded        (bonded),
      .core_in_reset (core_in_reset),
      .eb_overflow   (overflow),
      .word_valid    (word_valid),
      .word          (word),
      .stat_addr     (stat_addr),
      .stat_data     (stat_data)
    );

    xreq_target #(
      .ADDR_WIDTH (2),
      .LATENCY    (1)
    ) u_status (
      .clk       (lane_clk[n]),
      .rst       (lane_rst[n]),
      .req       (lane_req[n]),
      .req_addr  (lane_req_addr[2*n +: 2]),
      .req_snap  (1'b0),
      .ack       (lane_ack[n]),
      .ack_valid (lane_ack_valid[n]),
      .ack_data  (lane_ack_data[8*n +: 8]),
      .read      (stat_read),
      .addr      (stat_addr),
      .snap      (),
      .rdata     (stat_data)
    );

    lane_ebuf u_ebuf (
      .wr_clk           (lane_clk[n]),
      .wr_rst           (lane_rst[n]),
      .wr_valid         (word_valid),
      .wr_word          (word),
      .wr_overflow      (overflow),
      .wr_peer_in_reset (core_in_reset),
      .rd_clk           (core_clk),
      .rd_rst           (core_rst),
      .rd_allow         (eb_allow[n]),
      .rd_valid         (eb_valid[n]),
      .rd_word          (eb_word[n]),
      .rd_peer_in_reset (eb_lane_reset[n])
    );

    assign eb_allow[n] = !core_bonded || pop_allow[n];
  end

  // CORE CONFIGURATION

  logic [3:0]       chan_enable;
  logic [3:0][1:0]  chan_client;
  logic [3:0][23:0] chan_nominal;
  logic [3:0][3:0]  chan_kp;
  logic [3:0][3:0]  chan_ki;

  // CTRL is refused while any channel is enabled, so channel 0's copy of BONDED serves the whole core.
  for (genvar n = 0; n < 4; n++) begin : g_config
    logic        enable;
    logic [34:0] word;

    cfg_capture #(
      .WIDTH (35)
    ) u_config (
      .clk       (core_clk),
      .rst       (core_rst),
      .enable_in (ring_chan_enable[n]),
      .word_in   ({ring_bonded, ring_chan_client[2*n +: 2], ring_nominal[24*n +: 24], ring_loop_gain[8*n +: 8]}),
      .enable    (enable),
      .word      (word)
    );

    assign chan_client[n] = word[33:32];
    assign chan_nominal[n] = word[31:8];
    assign chan_ki[n] = word[7:4];
    assign chan_kp[n] = word[3:0];
  end

  assign core_bonded = g_config[0].word[34];

  // Separate synchronizers can take one CHAN_EN write on different core edges, so bonded
  // channels all follow channel 0's enable and start the lockstep run on the same frame.
  assign chan_enable[0] = g_config[0].enable;
  assign chan_enable[1] = core_bonded ? g_config[0].enable : g_config[1].enable;
  assign chan_enable[2] = core_bonded ? g_config[0].enable : g_config[2].enable;
  assign chan_enable[3] = core_bonded ? g_config[0].enable : g_config[3].enable;

  // DESKEW AND REASSEMBLY

  logic             bond_valid;
  logic [127:0]     bond_block;
  logic [9:0]       bond_pos;
  logic             bond_frame_start;
  logic             bond_aligned;
  logic [7:0]       realign_count;

  deskew u_deskew (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .bonded          (core_bonded),
    .in_valid        (eb_valid),
    .in_word         (eb_word),
    .pop_allow       (pop_allow),
    .out_valid       (bond_valid),
    .out_block       (bond_block),
    .out_pos         (bond_pos),
    .out_frame_start (bond_frame_start),
    .aligned         (bond_aligned),
    .realign_pulse   (),
    .realign_count   (realign_count),
    .lane_m          ()
  );

  // CHANNELS

  logic [3:0][1:0]  jc_decision;
  logic [3:0]       jc_valid;
  logic [3:0]       jc_disagree;
  logic [3:0]       slice_valid;
  logic [3:0]       slice_start;
  logic [3:0][3:0]  slice_keep;
  logic [3:0][31:0] slice_data;
  logic             packed_valid;
  logic [3:0][31:0] packed_data;

  logic [3:0][2:0]  stat_addr;
  logic [3:0][7:0]  stat_data;
  logic [3:0][5:0]  oh_addr;
  logic [3:0]       oh_snap;
  logic [3:0][7:0]  oh_data;
  logic [3:0][10:0] fill;
  logic [3:0][7:0]  pi_step;
  logic [3:0]       underflow;
  logic [3:0]       overflow;
  logic [3:0]       started;
  logic [3:0]       pace_tick;
  logic [3:0][7:0]  pace_code;
  logic [3:0][31:0] out_data;
  logic [3:0]       out_valid;

  bond_compactor u_bond_compactor (
    .clk       (core_clk),
    .rst       (core_rst),
    .clear     (slice_start[0]),
    .in_valid  (slice_valid[0]),
    .in_keep   (slice_keep),
    .in_data   (slice_data),
    .out_valid (packed_valid),
    .out_data  (packed_data)
  );

  // Icarus takes no element of a packed array as an output connection, so each output has its own net, assigned
  // ahead of the instance (Icarus rejects the assignments after it).
  for (genvar n = 0; n < 4; n++) begin : g_chan
    logic                     demap_valid;
    logic [CHANNEL_WIDTH-1:0] demap_data;
    logic                     demap_run;
    logic                     client_tick;
    logic [7:0]               client_code;
    logic [31:0]              client_data;
    logic                     client_valid;
    logic [7:0]               client_step;
    logic [10:0]              client_fill;
    logic                     client_underflow;
    logic                     client_overflow;
    logic                     client_started;

    assign pace_tick[n] = client_tick;
    assign pace_code[n] = client_code;
    assign out_data[n] = client_data;
    assign out_valid[n] = client_valid;
    assign pi_step[n] = client_step;
    assign fill[n] = client_fill;
    assign underflow[n] = client_underflow;
    assign overflow[n] = client_overflow;
    assign started[n] = client_started;

    chan_demap #(
      .CHANNEL_WIDTH (CHANNEL_WIDTH),
      .CHANNEL_INDEX (n)
    ) u_demap (
      .clk              (core_clk),
      .rst              (core_rst),
      .scan_en          (scan_en),
      .enable           (chan_enable[n]),
      .client           (chan_client[n]),
      .bonded           (core_bonded),
      .in_reset         (core_bonded ? |eb_lane_reset : eb_lane_reset[n]),
      .in_valid         (eb_valid[n] && !core_bonded),
      .in_word          (eb_word[n]),
      .bond_valid       (bond_valid),
      .bond_slice       (bond_block[127-32*n -: 32]),
      .bond_pos         (bond_pos),
      .bond_frame_start (bond_frame_start),
      .bond_aligned     (bond_aligned),
      .jc_in            (jc_decision[3]),
      .jc_valid_in      (jc_valid[3]),
      .jc_disagree_in   (jc_disagree[3]),
      .jc_out           (jc_decision[n]),
      .jc_valid_out     (jc_valid[n]),
      .jc_disagree_out  (jc_disagree[n]),
      .slice_valid      (slice_valid[n]),
      .slice_start      (slice_start[n]),
      .slice_keep       (slice_keep[n]),
      .slice_data       (slice_data[n]),
      .packed_valid     (packed_valid),
      .packed_data      (packed_data[n]),
      .out_valid        (demap_valid),
      .out_data         (demap_data),
      .out_run          (demap_run),
      .oh_addr          (oh_addr[n]),
      .oh_snap          (oh_snap[n]),
      .oh_data          (oh_data[n]),
      .stat_addr        (stat_addr[n]),
      .stat_data        (stat_data[n])
    );

    client_buffer #(
      .CHANNEL_WIDTH (CHANNEL_WIDTH)
    ) u_client (
      .clk         (core_clk),
      .rst         (core_rst),
      .scan_en     (scan_en),
      .enable      (chan_enable[n]),
      .run         (demap_run),
      .wr_valid    (demap_valid),
      .wr_data     (demap_data),
      .nominal     (chan_nominal[n]),
      .kp          (chan_kp[n]),
      .ki          (chan_ki[n]),
      .tick_in     (pace_tick[0]),
      .use_tick_in (core_bonded && n != 0),
      .code_in     (pace_code[0]),
      .use_code_in (core_bonded && n != 0),
      .tick_out    (client_tick),
      .code_out    (client_code),
      .out_data    (client_data),
      .out_valid   (client_valid),
      .pi_step     (client_step),
      .fill        (client_fill),
      .underflow   (client_underflow),
      .overflow    (client_overflow),
      .started     (client_started)
    );
  end

  assign chan0_data = out_data[0];
  assign chan1_data = out_data[1];
  assign chan2_data = out_data[2];
  assign chan3_data = out_data[3];
  assign chan0_valid = out_valid[0];
  assign chan1_valid = out_valid[1];
  assign chan2_valid = out_valid[2];
  assign chan3_valid = out_valid[3];
  assign chan0_pi_step = pi_step[0];
  assign chan1_pi_step = pi_step[1];
  assign chan2_pi_step = pi_step[2];
  assign chan3_pi_step = pi_step[3];

  // CORE STATUS READS

  logic       core_read;
  logic [9:0] core_read_addr;
  logic       core_read_snap;
  logic [7:0] core_rdata;

  xreq_target #(
    .ADDR_WIDTH (10),
    .LATENCY    (4)
  ) u_core_status_port (
    .clk       (core_clk),
    .rst       (core_rst),
    .req       (core_req),
    .req_addr  (core_req_addr),
    .req_snap  (core_req_snap),
    .ack       (core_ack),
    .ack_valid (core_ack_valid),
    .ack_data  (core_ack_data),
    .read      (core_read),
    .addr      (core_read_addr),
    .snap      (core_read_snap),
    .rdata     (core_rdata)
  );

  core_status u_core_status (
    .clk           (core_clk),
    .rst           (core_rst),
    .read          (core_read),
    .addr          (core_read_addr),
    .snap          (core_read_snap),
    .rdata         (core_rdata),
    .stat_addr     (stat_addr),
    .stat_data     (stat_data),
    .oh_addr       (oh_addr),
    .oh_snap       (oh_snap),
    .oh_data       (oh_data),
    .fill          (fill),
    .pi_step       (pi_step),
    .underflow     (underflow),
    .overflow      (overflow),
    .started       (started),
    .aligned       (bond_aligned),
    .realign_count (realign_count)
  );

endmodule
