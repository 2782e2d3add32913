// Scan shift test of every chain in the layout netlist.
`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 13;
  localparam int BURST = 64;     // random bits shifted in ahead of zeros
  localparam real PERIOD = 5.0;  // tester clock, 200 MHz

  int length [CHAINS];
  int longest;
  `include "scan_lengths.svh"

  logic        clock = 1'b0;
  logic [12:0] scan_in = '0;
  logic [12:0] scan_out;

  // DESIGN

  cbr_demap u_dut (
    .lane0_clk      (clock),
    .lane1_clk      (clock),
    .lane2_clk      (clock),
    .lane3_clk      (clock),
    .lane0_rst_n    (1'b1),
    .lane1_rst_n    (1'b1),
    .lane2_rst_n    (1'b1),
    .lane3_rst_n    (1'b1),
    .lane0_data     (32'd0),
    .lane1_data     (32'd0),
    .lane2_data     (32'd0),
    .lane3_data     (32'd0),
    .chan0_data     (),
    .chan1_data     (),
    .chan2_data     (),
    .chan3_data     (),
    .chan0_valid    (),
    .chan1_valid    (),
    .chan2_valid    (),
    .chan3_valid    (),
    .chan0_pi_step  (),
    .chan1_pi_step  (),
    .chan2_pi_step  (),
    .chan3_pi_step  (),
    .ring_clk       (clock),
    .ring_rst_n     (1'b1),
    .ring_in_data   (8'd0),
    .ring_in_frame  (1'b0),
    .ring_out_data  (),
    .ring_out_frame (),
    .core_clk       (clock),
    .core_rst_n     (1'b1),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // SHIFT AND COMPARE

  logic [12:0] sent [];
  int          checked [CHAINS];
  int          errors [CHAINS];
  int          failed;
  logic [12:0] word;
  logic        expected;

  initial begin
    int cycles;
    int seed;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = chain_length(chain);
      if (length[chain] > longest) longest = length[chain];
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    cycles = longest + BURST + 8;
    sent = new[cycles];

    // Inputs change and outputs are sampled away from the rising edge, as a tester does.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = cycle < BURST ? 13'($random(seed)) : 13'd0;
      sent[cycle] = scan_in;
      #(PERIOD / 2) clock = 1'b1;
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < length[chain] - 1) continue;
        word = sent[cycle - length[chain] + 1];
        expected = word[chain] ^ (length[chain] % 2 == 1);
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          if (errors[chain] == 0) begin
            $display("chain %0d: cycle %0d reads %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
          errors[chain]++;
        end
      end
      #(PERIOD / 4) clock = 1'b0;
    end

    // VERDICT

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0s, %0d bits compared, %0d wrong", chain, length[chain],
               length[chain] % 2 ? "inverting" : "not inverting", checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] < BURST) failed++;
    end
    if (failed != 0) $display("SCAN SHIFT FAIL: %0d chains", failed);
    else $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
