// Copy of a ring configuration word into a unit's own clock domain.
module cfg_capture #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             enable_in,   // ring domain
  input  logic [WIDTH-1:0] word_in,     // ring domain, held while enable_in is set
  output logic             enable,
  output logic [WIDTH-1:0] word
);

  sync_2ff #(
    .WIDTH (1)
  ) u_enable_sync (
    .clk (clk),
    .rst (rst),
    .d   (enable_in),
    .q   (enable)
  );

  // The ring refuses configuration writes while the unit is enabled, so the
  // word is stable for the two synchronizer cycles before loading stops.
  always_ff @(posedge clk) begin
    if (!enable) begin
      word <= word_in;
    end
  end

endmodule
