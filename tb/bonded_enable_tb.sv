`timescale 1ns/1ps

module bonded_enable_tb;

  cbr_demap_tb bench ();

  // On silicon the four channel enables of one CHAN_EN write can leave their
  // synchronizers on different core edges. Here the enables are forced low
  // after channel 3 has voted NJO data in a frame with number 1, and raised
  // again at the start of the next frame with number 0 (vote 00), channel 3
  // one core cycle after the others. Channel 3 must still vote in that
  // frame, or row 4 takes the stale NJO decision. The output checkers of the
  // bench judge the data.
  logic held;
  logic done;

  initial begin
    held = 1'b0;
    done = 1'b0;
    #1;
    while (bench.test_name != "bonded_c")
      #1000;
    wait (bench.words_compared[0] >= 300);
    do
      @(posedge bench.core_clk);
    while (!(bench.dut.jc_valid[3] && bench.dut.jc_decision[3] == 2'b01));
    #0.05;
    bench.disturb_channels(4'hF);
    bench.arm_channels(4'hF, 1'b0);
    force bench.dut.g_config[0].u_config.enable = 1'b0;
    force bench.dut.g_config[1].u_config.enable = 1'b0;
    force bench.dut.g_config[2].u_config.enable = 1'b0;
    force bench.dut.g_config[3].u_config.enable = 1'b0;
    held = 1'b1;

    // frames 2, 3 and 0 start after the disable
    for (int frame = 0; frame < 3; frame++) begin
      do begin
        @(posedge bench.core_clk);
        #0.05;
      end while (!(bench.dut.g_chan[0].u_demap.input_valid && bench.dut.g_chan[0].u_demap.input_start));
    end
    force bench.dut.g_config[0].u_config.enable = 1'b1;
    force bench.dut.g_config[1].u_config.enable = 1'b1;
    force bench.dut.g_config[2].u_config.enable = 1'b1;
    @(posedge bench.core_clk);
    #0.05;
    force bench.dut.g_config[3].u_config.enable = 1'b1;
    $display("bonded_enable: channels 0 to 2 enabled at the frame start of %0.1f ns, channel 3 one core cycle later",
             $realtime - bench.core_period - 0.05);
    repeat (8) @(posedge bench.core_clk);
    release bench.dut.g_config[0].u_config.enable;
    release bench.dut.g_config[1].u_config.enable;
    release bench.dut.g_config[2].u_config.enable;
    release bench.dut.g_config[3].u_config.enable;
    done = 1'b1;
  end

  final
    if (bench.test_name == "bonded_c" && !done)
      $display("BENCH FAIL bonded_enable: the enables were never held around a frame start");

endmodule
