// Ring-domain register file with status reads from the lane and core domains.
module ring_regs (
  input  logic         clk,
  input  logic         rst,

  // ring node
  input  logic         reg_req,
  input  logic         reg_slot,
  input  logic         reg_write,
  input  logic [9:0]   reg_addr,
  input  logic [7:0]   reg_wdata,
  input  logic [1:0]   reg_expire,
  output logic [1:0]   reg_done,
  output logic [3:0]   reg_status,
  output logic [15:0]  reg_rdata,

  // configuration
  output logic         bonded,
  output logic [3:0]   lane_enable,
  output logic [3:0]   chan_enable,
  output logic [7:0]   chan_client,   // two bits per channel
  output logic [95:0]  nominal,       // 24 bits per channel
  output logic [31:0]  loop_gain,     // KI in 7:4 and KP in 3:0 per channel

  // lane status handshakes
  output logic [3:0]   lane_req,
  output logic [7:0]   lane_addr,     // two bits per lane
  input  logic [3:0]   lane_ack,
  input  logic [3:0]   lane_ack_valid,
  input  logic [31:0]  lane_ack_data,

  // core status handshake
  output logic         core_req,
  output logic [9:0]   core_addr,
  output logic         core_snap,
  input  logic         core_ack,
  input  logic         core_ack_valid,
  input  logic [7:0]   core_ack_data
);

  localparam logic [1:0] STATUS_DONE = 2'd1;
  localparam logic [1:0] STATUS_UNAVAILABLE = 2'd2;
  localparam logic [1:0] STATUS_REFUSED = 2'd3;
  localparam int CORE = 4;

  // ADDRESS DECODE

  logic       hit_id;
  logic       hit_ctrl;
  logic       hit_lane_enable;
  logic       hit_chan_enable;
  logic       hit_lane;
  logic       hit_chan_config;
  logic       hit_chan_status;
  logic       hit_overhead;
  logic [1:0] lane;
  logic [1:0] channel;
  logic [2:0] lane_block;

  assign lane_block = reg_addr[6:4];
  assign lane = 2'(lane_block - 3'd1);
  assign channel = reg_addr[6:5];

  assign hit_id = reg_addr == 10'h000;
  assign hit_ctrl = reg_addr == 10'h001;
  assign hit_lane_enable = reg_addr == 10'h002;
  assign hit_chan_enable = reg_addr == 10'h003;
  assign hit_lane = reg_addr[9:7] == 3'b000 && lane_block != 3'd0 && lane_block <= 3'd4 && reg_addr[3:2] == 2'b00;
  assign hit_chan_config = reg_addr[9:7] == 3'b001 && reg_addr[4:3] == 2'b00 && reg_addr[2:0] <= 3'd4;
  assign hit_chan_status = reg_addr[9:7] == 3'b001 && reg_addr[4:3] == 2'b10;
  assign hit_overhead = reg_addr[9:8] == 2'b10;

  // RING REGISTERS

  logic [1:0]  client_field;
  logic [23:0] nominal_field;
  logic [7:0]  gain_field;
  logic [7:0]  config_byte;
  logic        config_open;

  assign client_field = chan_client[2*channel +: 2];
  assign nominal_field = nominal[24*channel +: 24];
  assign gain_field = loop_gain[8*channel +: 8];
  assign config_open = !chan_enable[channel];

  always_comb begin
    case (reg_addr[2:0])
      3'd0: config_byte = {6'd0, client_field};
      3'd1: config_byte = nominal_field[7:0];
      3'd2: config_byte = nominal_field[15:8];
      3'd3: config_byte = nominal_field[23:16];
      default: config_byte = gain_field;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bonded <= 1'b0;
      lane_enable <= '0;
      chan_enable <= '0;
      chan_client <= '0;
      nominal <= '0;
      loop_gain <= '0;
    end else if (reg_req && reg_write) begin
      if (hit_ctrl && lane_enable == '0 && chan_enable == '0) begin
        bonded <= reg_wdata[0];
      end
      if (hit_lane_enable) begin
        lane_enable <= reg_wdata[3:0];
      end
      if (hit_chan_enable) begin
        chan_enable <= reg_wdata[3:0];
      end
      // Each field is written through a constant select. Yosys writes a variable
      // select on the left-hand side out as a part-select with a negative base,
      // which Verilator reads as 0, so a write above bit 0 would store 0 there.
      for (int n = 0; n < 4; n++) begin
        if (hit_chan_config && config_open && channel == 2'(n)) begin
          case (reg_addr[2:0])
            3'd0: chan_client[2*n +: 2] <= reg_wdata[1:0];
            3'd1: nominal[24*n +: 8] <= reg_wdata;
            3'd2: nominal[24*n + 8 +: 8] <= reg_wdata;
            3'd3: nominal[24*n + 16 +: 8] <= reg_wdata;
            default: loop_gain[8*n +: 8] <= reg_wdata;
          endcase
        end
      end
    end
  end

  // DOMAIN REQUESTS

  logic [4:0]      domain_hit;
  logic [4:0]      domain_start;
  logic [4:0]      domain_busy;
  logic [4:0]      domain_done;
  logic [4:0]      domain_answered;
  logic [4:0][7:0] domain_rdata;
  logic [4:0]      owner_valid;
  logic [4:0]      owner_slot;
  logic            domain_read;
  logic [3:0]      unused_lane_snap;

  for (genvar n = 0; n < 4; n++) begin : g_lane_hit
    assign domain_hit[n] = hit_lane && lane == 2'(n);
  end
  assign domain_hit[CORE] = hit_chan_status || hit_overhead;
  assign domain_read = reg_req && !reg_write && domain_hit != '0;
  assign domain_start = domain_read ? domain_hit & ~domain_busy : '0;

  for (genvar n = 0; n < 4; n++) begin : g_lane
    xreq_source #(
      .ADDR_WIDTH (2)
    ) u_source (
      .clk        (clk),
      .rst        (rst),
      .start      (domain_start[n]),
      .start_addr (reg_addr[1:0]),
      .start_snap (1'b0),
      .busy       (domain_busy[n]),
      .done       (domain_done[n]),
      .answered   (domain_answered[n]),
      .rdata      (domain_rdata[n]),
      .req        (lane_req[n]),
      .addr       (lane_addr[2*n +: 2]),
      .snap       (unused_lane_snap[n]),
      .ack        (lane_ack[n]),
      .ack_valid  (lane_ack_valid[n]),
      .ack_data   (lane_ack_data[8*n +: 8])
    );
  end

  xreq_source #(
    .ADDR_WIDTH (10)
  ) u_core_source (
    .clk        (clk),
    .rst        (rst),
    .start      (domain_start[CORE]),
    .start_addr (reg_addr),
    .start_snap (hit_overhead && reg_addr[5:0] == 6'd0),
    .busy       (domain_busy[CORE]),
    .done       (domain_done[CORE]),
    .answered   (domain_answered[CORE]),
    .rdata      (domain_rdata[CORE]),
    .req        (core_req),
    .addr       (core_addr),
    .snap       (core_snap),
    .ack        (core_ack),
    .ack_valid  (core_ack_valid),
    .ack_data   (core_ack_data)
  );

  // An answer goes to the node slot that asked for it. When the slot gives up
  // first, the handshake still runs to its end and the answer is dropped.
  always_ff @(posedge clk) begin
    for (int n = 0; n < 5; n++) begin
      if (rst) begin
        owner_valid[n] <= 1'b0;
      end else if (domain_start[n]) begin
        owner_valid[n] <= 1'b1;
        owner_slot[n] <= reg_slot;
      end else if (domain_done[n] || reg_expire[owner_slot[n]]) begin
        owner_valid[n] <= 1'b0;
      end
    end
  end

  // IMMEDIATE ANSWERS

  logic [1:0]      local_done;
  logic [1:0][1:0] local_status;
  logic [1:0][7:0] local_rdata;
  logic [1:0]      local_status_next;
  logic [7:0]      local_rdata_next;
  logic            refused;

  always_comb begin
    refused = 1'b0;
    local_rdata_next = 8'h00;
    if (reg_write) begin
      refused = !(hit_ctrl && lane_enable == '0 && chan_enable == '0)
                && !hit_lane_enable
                && !hit_chan_enable
                && !(hit_chan_config && config_open);
    end else if (hit_id) begin
      local_rdata_next = 8'hC7;
    end else if (hit_ctrl) begin
      local_rdata_next = {7'd0, bonded};
    end else if (hit_lane_enable) begin
      local_rdata_next = {4'd0, lane_enable};
    end else if (hit_chan_enable) begin
      local_rdata_next = {4'd0, chan_enable};
    end else if (hit_chan_config) begin
      local_rdata_next = config_byte;
    end else begin
      refused = domain_hit == '0;
    end
    if (refused) begin
      local_status_next = STATUS_REFUSED;
    end else if (domain_read) begin
      local_status_next = STATUS_UNAVAILABLE;
    end else begin
      local_status_next = STATUS_DONE;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (rst) begin
        local_done[s] <= 1'b0;
      end else begin
        local_done[s] <= reg_req && reg_slot == 1'(s) && domain_start == '0;
      end
      if (reg_req && reg_slot == 1'(s)) begin
        local_status[s] <= local_status_next;
        local_rdata[s] <= local_rdata_next;
      end
    end
  end

  // ANSWER TO THE NODE

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      reg_done[s] = local_done[s];
      reg_status[2*s +: 2] = local_status[s];
      reg_rdata[8*s +: 8] = local_rdata[s];
      for (int n = 0; n < 5; n++) begin
        if (domain_done[n] && owner_valid[n] && owner_slot[n] == 1'(s)) begin
          reg_done[s] = 1'b1;
          reg_status[2*s +: 2] = domain_answered[n] ? STATUS_DONE : STATUS_UNAVAILABLE;
          reg_rdata[8*s +: 8] = domain_answered[n] ? domain_rdata[n] : 8'h00;
        end
      end
    end
  end

endmodule
