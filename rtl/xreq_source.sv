// Ring side of the status read handshake with one clock domain.
module xreq_source #(
  parameter int ADDR_WIDTH = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  start,
  input  logic [ADDR_WIDTH-1:0] start_addr,
  input  logic                  start_snap,
  output logic                  busy,
  output logic                  done,
  output logic                  answered,
  output logic [7:0]            rdata,
  output logic                  req,          // toggle to the domain
  output logic [ADDR_WIDTH-1:0] addr,         // held while the request is open
  output logic                  snap,
  input  logic                  ack,          // toggle from the domain
  input  logic                  ack_valid,
  input  logic [7:0]            ack_data
);

  logic ack_sync;
  logic open;
  logic arrived;

  sync_2ff #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (clk),
    .rst (rst),
    .d   (ack),
    .q   (ack_sync)
  );

  // A ring reset holds req at 0 for longer than the slowest domain takes to
  // answer, so every acknowledge has settled to 0 when the reset ends. A domain
  // reset returns ack to 0 with ack_valid cleared, so the mismatch it leaves is
  // either taken as an unanswered read or served once more after the reset,
  // and busy keeps new requests out until req and ack agree.
  assign busy = open || req != ack_sync;
  assign arrived = open && req == ack_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      req <= 1'b0;
      open <= 1'b0;
      addr <= '0;
      snap <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= arrived;
      if (start && !busy) begin
        req <= !req;
        open <= 1'b1;
        addr <= start_addr;
        snap <= start_snap;
      end else if (arrived) begin
        open <= 1'b0;
        snap <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arrived) begin
      rdata <= ack_data;
      answered <= ack_valid;
    end
  end

endmodule
