// Domain side of the status read handshake with the ring.
module xreq_target #(
  parameter int ADDR_WIDTH = 2,
  parameter int LATENCY = 1
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  req,          // toggle from the ring
  input  logic [ADDR_WIDTH-1:0] req_addr,     // held by the ring while the request is open
  input  logic                  req_snap,
  output logic                  ack,          // toggle to the ring
  output logic                  ack_valid,
  output logic [7:0]            ack_data,
  output logic                  read,
  output logic [ADDR_WIDTH-1:0] addr,
  output logic                  snap,
  input  logic [7:0]            rdata         // sampled LATENCY - 1 cycles after read
);

  logic               req_sync;
  logic               pending;
  logic               serving;
  logic               request;
  logic               snap_flag;
  logic [LATENCY-1:0] in_flight;
  logic               answer;

  sync_2ff #(
    .WIDTH (1)
  ) u_req_sync (
    .clk (clk),
    .rst (rst),
    .d   (req),
    .q   (req_sync)
  );

  assign pending = req_sync != ack && !serving;
  assign answer = in_flight[LATENCY-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      serving <= 1'b0;
      in_flight <= '0;
      ack <= 1'b0;
      ack_valid <= 1'b0;
    end else begin
      in_flight <= LATENCY'({in_flight, pending});
      if (pending) begin
        serving <= 1'b1;
      end else if (answer) begin
        serving <= 1'b0;
        ack <= request;
        ack_valid <= 1'b1;
      end
    end
  end

  // ADDRESS AND DATA HOLD

  always_ff @(posedge clk) begin
    if (pending) begin
      request <= req_sync;
      addr <= req_addr;
      snap_flag <= req_snap;
    end
  end

  always_ff @(posedge clk) begin
    if (answer) begin
      ack_data <= rdata;
    end
  end

  assign read = in_flight[0];
  assign snap = in_flight[0] && snap_flag;

endmodule
