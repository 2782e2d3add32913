`timescale 1ns/1ps

module cut_word_tb;

  cbr_demap_tb bench ();

  // The cut of +cut must end the run of channel 1 inside a 32-bit word, or
  // the run tests nothing that 32 bits do not. Pieces written into the
  // staging of the client buffer are counted up to the outage.
  int pieces;

  initial
    pieces = 0;

  always @(posedge bench.core_clk)
    if (bench.dut.g_chan[1].u_client.piece_write)
      pieces++;

  initial begin
    if ($test$plusargs("cut")) begin
      #1;
      wait (bench.restart_phase[1] == bench.OUTAGE);
      $display("cut_word: the cut run wrote %0d pieces of %0d bits", pieces, $bits(bench.dut.g_chan[1].demap_data));
      if ($bits(bench.dut.g_chan[1].demap_data) * pieces % 32 == 0)
        bench.fail($sformatf("the cut run ended on a 32-bit word (%0d pieces)", pieces));
    end
  end

endmodule
