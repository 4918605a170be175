// Fault harness: the top-level testbench with the lanes fed behind their capture
module tb_fault;

  timeunit 1ps;
  timeprecision 1ps;

  tb_top u_tb ();

  // The transmitters stay silent, since the lane samplers read the scenario
  // themselves. The mask is cleared before the transmitters wait for the start.
  initial tb_scenario::lane_mask = 16'h0;

  // a frame from a port transmitter would mean both paths drive the run
  for (genvar l = 0; l < 16; l++) begin : g_silent
    initial begin
      wait (u_tb.g_lane[l].u_tx.frames_sent != 0);
      $fatal(1, "port transmitter %0d sends frames in the fault harness", l);
    end
  end

`ifdef FAULT_SITES
  `include "fault_sites.svh"

  // one upset: +fault_site=N +fault_word=W +fault_bit=B +fault_us=T
  initial begin
    int site;
    int word;
    int position;
    real at_us;
    int words;
    int bits;
    string name;
    if ($value$plusargs("fault_site=%d", site)) begin
      if (!$value$plusargs("fault_word=%d", word)) word = 0;
      if (!$value$plusargs("fault_bit=%d", position)) position = 0;
      if (!$value$plusargs("fault_us=%f", at_us)) $fatal(1, "give +fault_us with +fault_site");
      site_shape(site, words, bits, name);
      if (words == 0) $fatal(1, "no fault site %0d of %0d", site, SITES);
      if (word < 0 || word >= words || position < 0 || position >= bits)
        $fatal(1, "site %0d (%s) has %0d words of %0d bits, not word %0d bit %0d", site, name, words, bits, word,
               position);
      #(at_us * 1.0e6);
      flip_site(site, word, position);
      $display("FAULT site %0d word %0d bit %0d at %0.3f us: %s", site, word, position, $realtime / 1.0e6, name);
      $fflush();
    end
  end
`endif

endmodule
