// Core-domain read mux for channel status and overhead windows, answering the ring handshake.
module core_status (
  input  logic             clk,
  input  logic             rst,
  input  logic             read,
  input  logic [9:0]       addr,
  input  logic             snap,
  output logic [7:0]       rdata,          // valid three cycles after read

  // per channel
  output logic [3:0][2:0]  stat_addr,
  input  logic [3:0][7:0]  stat_data,      // one cycle after stat_addr
  output logic [3:0][5:0]  oh_addr,
  output logic [3:0]       oh_snap,
  input  logic [3:0][7:0]  oh_data,        // two cycles after oh_addr
  input  logic [3:0][10:0] fill,
  input  logic [3:0][7:0]  pi_step,
  input  logic [3:0]       underflow,
  input  logic [3:0]       overflow,
  input  logic [3:0]       started,
  input  logic             aligned,
  input  logic [7:0]       realign_count
);

  logic       overhead;
  logic [1:0] channel;

  assign overhead = addr[9];
  assign channel = overhead ? addr[7:6] : addr[6:5];

  // REQUESTS TO THE CHANNELS

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      stat_addr[n] = addr[2:0];
      oh_addr[n] = addr[5:0];
      oh_snap[n] = read && snap && overhead && channel == n[1:0];
    end
  end

  // ALIGN WITH THE OVERHEAD READ

  logic [1:0] read_q;
  logic [1:0] overhead_q;
  logic [3:0] channel_q;
  logic [7:0] local_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= 2'b00;
    end else begin
      read_q <= {read_q[0], read};
    end
  end

  always_ff @(posedge clk) begin
    overhead_q <= {overhead_q[0], overhead};
    channel_q <= {channel_q[1:0], channel};
  end

  // Icarus indexes no packed array by a variable inside a part-select, so the fill count is taken out first.
  logic [10:0] channel_fill;

  assign channel_fill = fill[channel];

  // Status bits that live in the client buffer and the deskew are merged here.
  always_ff @(posedge clk) begin
    case (addr[2:0])
      3'd0: local_q <= {2'b00, started[channel], aligned, overflow[channel], underflow[channel], 2'b00};
      3'd4: local_q <= channel_fill[10] ? 8'hFF : channel_fill[9:2];
      3'd5: local_q <= pi_step[channel];
      3'd7: local_q <= channel == 2'd0 ? realign_count : 8'h00;
      default: local_q <= 8'h00;
    endcase
  end

  // ANSWER

  // The address is held by the handshake, so stat_data and local_q are still valid here.
  always_ff @(posedge clk) begin
    if (rst) begin
      rdata <= 8'h00;
    end else if (read_q[1]) begin
      if (overhead_q[1]) begin
        rdata <= oh_data[channel_q[3:2]];
      end else begin
        rdata <= stat_data[channel_q[3:2]] | local_q;
      end
    end
  end

endmodule
