// Rate monitor: array work, SRAM accesses and dump timing counted around the fault harness
module tb_rate;

  timeunit 1ps;
  timeprecision 1ps;

  localparam real REPORT_PS = 1.0e9;

  tb_fault u_harness ();

  // array vectors and multiplier cycles
  longint vectors = 0;
  longint active_cycles = 0;

  always @(posedge u_harness.u_tb.u_dut.clk_core) begin
    if (u_harness.u_tb.u_dut.vec_valid) vectors++;
    active_cycles += longint'($countones(u_harness.u_tb.u_dut.u_array.g_row[0].u_row.active))
                   + longint'($countones(u_harness.u_tb.u_dut.u_array.g_row[1].u_row.active))
                   + longint'($countones(u_harness.u_tb.u_dut.u_array.g_row[2].u_row.active));
  end

  // The same counts per block period, from one block start to the next, and
  // the SRAM words each SRAM moved in it
  longint blocks = 0;
  longint window_blocks = 0;
  longint block_vectors_from = 0;
  longint block_sram_from [2] = '{0, 0};
  longint block_vectors_min = 0;
  longint block_vectors_max = 0;
  longint block_sram_max [2] = '{0, 0};

  function automatic longint sram_words(int index);
    return index == 0 ? longint'(u_harness.u_tb.u_sram0.reads) + longint'(u_harness.u_tb.u_sram0.writes)
                      : longint'(u_harness.u_tb.u_sram1.reads) + longint'(u_harness.u_tb.u_sram1.writes);
  endfunction

  always @(posedge u_harness.u_tb.u_dut.clk_core)
    if (u_harness.u_tb.u_dut.blk_start) begin
      automatic longint count = vectors - block_vectors_from;
      if (blocks > 0) begin
        if (window_blocks == 0 || count < block_vectors_min) block_vectors_min = count;
        window_blocks++;
        if (count > block_vectors_max) block_vectors_max = count;
        for (int s = 0; s < 2; s++)
          if (sram_words(s) - block_sram_from[s] > block_sram_max[s]) block_sram_max[s] = sram_words(s) - block_sram_from[s];
      end
      blocks++;
      block_vectors_from = vectors;
      for (int s = 0; s < 2; s++) block_sram_from[s] = sram_words(s);
    end

  // One line of running totals. The block extremes cover the blocks since the
  // line before and start again after it.
  function automatic void totals(string why);
    $display("RATE %s at %0.3f us dump %0d vectors %0d active %0d blocks %0d %0d block_vectors %0d %0d sram0 %0d %0d %0d sram1 %0d %0d %0d",
             why, $realtime / 1.0e6, u_harness.u_tb.u_dut.dump_now, vectors, active_cycles, blocks, window_blocks,
             block_vectors_min, block_vectors_max,
             u_harness.u_tb.u_sram0.reads, u_harness.u_tb.u_sram0.writes, block_sram_max[0],
             u_harness.u_tb.u_sram1.reads, u_harness.u_tb.u_sram1.writes, block_sram_max[1]);
    $fflush();
    block_vectors_min = 0;
    block_vectors_max = 0;
    block_sram_max = '{0, 0};
    window_blocks = 0;
  endfunction

  initial forever begin
    #(REPORT_PS);
    totals("tick");
  end

  // dump boundaries as the sequencer opens each dump
  always @(u_harness.u_tb.u_dut.dump_now) totals("boundary");

  // first packet and status packets of each dump at the receiver
  int first_of = -1;

  always @(u_harness.u_tb.u_dump.packets) begin
    if (u_harness.u_tb.u_dump.last_dump != first_of) begin
      first_of = u_harness.u_tb.u_dump.last_dump;
      $display("READOUT first packet of dump %0d at %0.3f us", first_of, $realtime / 1.0e6);
    end
    if (u_harness.u_tb.u_dump.last_type == 2)
      $display("READOUT status of dump %0d pass %0d at %0.3f us", u_harness.u_tb.u_dump.last_dump,
               u_harness.u_tb.u_dump.last_pass, $realtime / 1.0e6);
    $fflush();
  end

endmodule
