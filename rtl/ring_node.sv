// Control ring node that forwards every byte after twelve cycles and executes packets addressed to it.
module ring_node (
  input  logic        clk,
  input  logic        rst,
  input  logic [7:0]  in_data,
  input  logic        in_frame,
  output logic [7:0]  out_data,
  output logic        out_frame,
  output logic        reg_req,
  output logic        reg_slot,
  output logic        reg_write,
  output logic [9:0]  reg_addr,
  output logic [7:0]  reg_wdata,
  output logic [1:0]  reg_expire,
  input  logic [1:0]  reg_done,
  input  logic [3:0]  reg_status,
  input  logic [15:0] reg_rdata
);

  localparam logic [1:0] STATUS_DONE = 2'd1;
  localparam logic [1:0] STATUS_UNAVAILABLE = 2'd2;
  localparam logic [1:0] STATUS_REFUSED = 2'd3;

  // FORWARDING PIPELINE

  // Stages 0 to 10 keep shifting during reset, so a packet that starts in
  // reset still leaves with its hop count decremented.
  logic [10:0]      frame;
  logic [10:0][7:0] data;
  logic             first;

  assign first = frame[0] && !frame[1];

  always_ff @(posedge clk) begin
    frame[0] <= in_frame;
    data[0] <= in_data;
    frame[1] <= frame[0];
    data[1] <= first ? data[0] - 8'd1 : data[0];
    for (int k = 2; k < 11; k++) begin
      frame[k] <= frame[k-1];
      data[k] <= data[k-1];
    end
  end

  // PACKET DETECTION

  // Bytes sampled since the last reset edge, counted up to six.
  logic [2:0] clean_edges;
  logic       complete;
  logic       take;
  logic       command_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      clean_edges <= '0;
    end else if (clean_edges != 3'd6) begin
      clean_edges <= clean_edges + 1'b1;
    end
  end

  // Stage 5 holds the decremented hop count and stage 1 the status byte.
  assign complete = !frame[0] && frame[1] && frame[2] && frame[3] && frame[4] && frame[5] && !frame[6];
  assign take = complete && data[5] == 8'hFF && clean_edges == 3'd6;
  assign command_ok = data[4][6:2] == 5'd0;

  // REGISTER ACCESS

  logic [1:0]      slot_busy;
  logic [1:0][3:0] slot_age;
  logic [1:0]      slot_read;
  logic [1:0]      slot_done;
  logic [1:0][1:0] slot_status;
  logic [1:0][7:0] slot_rdata;
  logic            free_slot;

  assign free_slot = slot_busy[0];
  assign reg_req = take && command_ok;
  assign reg_slot = free_slot;
  assign reg_write = data[4][7];
  assign reg_addr = {data[4][1:0], data[3]};
  assign reg_wdata = data[2];

  // The data byte reaches stage 10 seven cycles after the packet is taken, so
  // an answer must arrive by then and the status byte follows one cycle later.
  logic [1:0]      data_due;
  logic [1:0]      status_due;
  logic [1:0]      answer_done;
  logic [1:0][1:0] answer_status;
  logic [1:0][7:0] answer_rdata;
  logic [1:0][1:0] final_status;
  logic [1:0][7:0] reply_data;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    assign data_due[s] = slot_busy[s] && slot_age[s] == 4'd7;
    assign status_due[s] = slot_busy[s] && slot_age[s] == 4'd8;
    assign answer_done[s] = slot_done[s] || reg_done[s];
    assign answer_status[s] = slot_done[s] ? slot_status[s] : reg_status[2*s +: 2];
    assign answer_rdata[s] = slot_done[s] ? slot_rdata[s] : reg_rdata[8*s +: 8];
    assign final_status[s] = answer_done[s] ? answer_status[s] : STATUS_UNAVAILABLE;
    assign reply_data[s] = final_status[s] == STATUS_DONE ? answer_rdata[s] : 8'h00;
    assign reg_expire[s] = data_due[s] && !answer_done[s];

    always_ff @(posedge clk) begin
      if (rst) begin
        slot_busy[s] <= 1'b0;
        slot_age[s] <= '0;
        slot_done[s] <= 1'b0;
      end else if (take && free_slot == 1'(s)) begin
        slot_busy[s] <= 1'b1;
        slot_age[s] <= '0;
        slot_read[s] <= !data[4][7];
        slot_done[s] <= !command_ok;
        slot_status[s] <= STATUS_REFUSED;
      end else if (slot_busy[s]) begin
        slot_age[s] <= slot_age[s] + 1'b1;
        if (data_due[s]) begin
          slot_done[s] <= 1'b1;
          slot_status[s] <= final_status[s];
        end else if (!slot_done[s] && reg_done[s]) begin
          slot_done[s] <= 1'b1;
          slot_status[s] <= reg_status[2*s +: 2];
          slot_rdata[s] <= reg_rdata[8*s +: 8];
        end
        if (status_due[s]) begin
          slot_busy[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(take && slot_busy == 2'b11));
    end
  end

  // OUTPUT REGISTER

  always_ff @(posedge clk) begin
    if (rst) begin
      out_frame <= 1'b0;
      out_data <= '0;
    end else begin
      out_frame <= frame[10];
      if (data_due[0] && slot_read[0]) begin
        out_data <= reply_data[0];
      end else if (data_due[1] && slot_read[1]) begin
        out_data <= reply_data[1];
      end else if (status_due[0]) begin
        out_data <= {6'd0, slot_status[0]};
      end else if (status_due[1]) begin
        out_data <= {6'd0, slot_status[1]};
      end else begin
        out_data <= data[10];
      end
    end
  end

endmodule
