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

  // packet arrival times, to place upsets in the dump cycle
  always @(u_tb.u_dump.packets) $display("PACKET %0d at %0.3f us", u_tb.u_dump.packets, $realtime / 1.0e6);

`ifdef FAULT_SITES
  `include "fault_sites.svh"

  function automatic void check_site(int site, int word, int position);
    int words;
    int bits;
    string name;
    site_shape(site, words, bits, name);
    if (words == 0) $fatal(1, "no fault site %0d of %0d", site, SITES);
    if (word < 0 || word >= words || position < 0 || position >= bits)
      $fatal(1, "site %0d (%s) has %0d words of %0d bits, not word %0d bit %0d", site, name, words, bits, word,
             position);
  endfunction

  // A clock edge of the site's own domain in the same step may overwrite the
  // upset, so the bit is read back one step later and flipped again 1 ns on.
  task automatic upset(int site, int word, int position);
    int words;
    int bits;
    string name;
    logic previous;
    bit flipped;
    site_shape(site, words, bits, name);
    for (int attempt = 0; attempt < 2 && !flipped; attempt++) begin
      if (attempt > 0) begin
        $display("LOST site %0d word %0d bit %0d at %0.3f us", site, word, position, $realtime / 1.0e6);
        #999;
      end
      previous = site_bit(site, word, position);
      flip_number = site;
      flip_word = word;
      flip_position = position;
      flip_count++;
      #1;
      flipped = site_bit(site, word, position) !== previous;
    end
    if (!flipped) $fatal(1, "site %0d word %0d bit %0d did not flip at %0.3f us", site, word, position,
                         $realtime / 1.0e6);
    $display("FAULT site %0d word %0d bit %0d at %0.3f us: %s", site, word, position, $realtime / 1.0e6, name);
    $fflush();
  endtask

  // A triplicated copy must agree with its vote again, and a reset chain copy
  // be released again, a repair time after its upset. A copy that still holds
  // the upset then would meet the next upset of its register as a double one.
  task automatic judge_repair(int site, real repair_us);
    int state;
    #(repair_us * 1.0e6);
    state = site_repaired(site);
    if (state == 1) $display("REPAIRED site %0d at %0.3f us", site, $realtime / 1.0e6);
    else if (state == 0) $display("HELD site %0d at %0.3f us", site, $realtime / 1.0e6);
  endtask

  // one upset: +fault_site=N +fault_word=W +fault_bit=B +fault_us=T
  // many: +fault_plan=FILE, lines of "T N W B" in time order
  initial begin
    int site;
    int word;
    int position;
    real at_us;
    real repair_us;
    string plan;
    int file;
    real times [$];
    int site_list [$];
    int word_list [$];
    int bit_list [$];

    if (!$value$plusargs("fault_repair_us=%f", repair_us)) repair_us = 5.0;
    if ($value$plusargs("fault_site=%d", site)) begin
      if (!$value$plusargs("fault_word=%d", word)) word = 0;
      if (!$value$plusargs("fault_bit=%d", position)) position = 0;
      if (!$value$plusargs("fault_us=%f", at_us)) $fatal(1, "give +fault_us with +fault_site");
      times.push_back(at_us);
      site_list.push_back(site);
      word_list.push_back(word);
      bit_list.push_back(position);
    end
    if ($value$plusargs("fault_plan=%s", plan)) begin
      file = $fopen(plan, "r");
      if (file == 0) $fatal(1, "cannot open fault plan %s", plan);
      while ($fscanf(file, "%f %d %d %d", at_us, site, word, position) == 4) begin
        if (times.size() > 0 && at_us <= times[$]) $fatal(1, "fault plan %s is not in time order at %0.3f us", plan,
                                                           at_us);
        times.push_back(at_us);
        site_list.push_back(site);
        word_list.push_back(word);
        bit_list.push_back(position);
      end
      if (!$feof(file)) $fatal(1, "fault plan %s has an unreadable line after %0d upsets", plan, times.size());
      $fclose(file);
      $display("FAULT PLAN %s with %0d upsets", plan, times.size());
    end

    foreach (times[i]) check_site(site_list[i], word_list[i], bit_list[i]);
    foreach (times[i]) begin
      #(times[i] * 1.0e6 - $realtime);
      upset(site_list[i], word_list[i], bit_list[i]);
      fork
        judge_repair(site_list[i], repair_us);
      join_none
    end
  end
`endif

endmodule
