// Reset pin synchronizer with a scan bypass.

module reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic scan_mode,
  output logic rst
);

  logic rst_synchronized;

  sync_2ff #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (~rst_n_pin),
    .q   (rst_synchronized)
  );

  // The tester drives the reset straight from the pin during scan.
  assign rst = scan_mode ? ~rst_n_pin : rst_synchronized;

endmodule
