// Single upsets in the SRAM controller's single registers, against an undisturbed twin
module tb_sram_upset;
  timeunit 1ps; timeprecision 1ps;

  // Two controllers take the same drain words, each with its own SRAM. One
  // upset is made in the second, and every SRAM word and count must then
  // match the first. The tests are:
  //   fixed  one copy of the triplicated fixed decision, which the vote masks
  //   match  compare_match in the frame of an adding operation's compare
  //   place  the table_place bit of a cut short integration, as a neighbour lands
  //   word   the word_q bit of a cut short integration, as its word is written back
  //   ended  ended_mark, as a neighbour's first short integration lands
  // The drain tests hit the neighbour's second short integration, which adds, and
  // may cost that one short integration but no other:
  //   drain_flag    the drain head's uncorrectable flag, with no word uncorrectable
  //   drain_head    a product bit of the drain head, as it waits to be taken
  //   drain_double  no upset, and a double error in one of its drain words, which
  //                 must spoil the channel's dump as an uncorrectable word does
  // The restore tests give both SRAMs a good register shadow and make the
  // upset while its CRC is taken again, then compare the restores:
  //   restore_crc     a bit of the CRC register
  //   restore_record  a bit of the record read back that the CRC has still to take
  //   restore_late    a bit of the record read back that the CRC has already taken, which the
  //                   record's parity must show to the register file
  //   restore_check   the CRC compare of some sequencer copies, as they check it
  //   restore_wrong   no upset, and a shadow whose CRC is wrong must still fail after a second check
  //   restore_lost    no upset, and a shadow of uncorrectable words fails at the first check
  logic clk_sram = 0, clk_cap = 0, clk_core = 0, clk_ctrl = 0;
  always #4167 clk_sram = !clk_sram;
  initial begin #6000; forever #4167 clk_cap = !clk_cap; end
  always #5556 clk_core = !clk_core;
  always #10000 clk_ctrl = !clk_ctrl;

  logic [2:0] rst_n = 0, rst_core_n = 0, rst_ctrl_n = 0, rst_link_n = 0;
  logic rst_n_voted;
  assign rst_n_voted = rst_n[0];

  logic drain_valid = 0;
  logic [63:0] drain_data = 0;
  logic [95:0] shadow_data = 0;

`define TWIN(p) \
  logic p``drain_ready, p``drain_valid, p``resp_valid, p``resp_corrected, p``resp_uncorrectable, p``resp_stale; \
  logic [2:0] p``req_ready; logic [63:0] p``resp_data; logic p``dump_ready_toggle; \
  logic [2:0] p``restore_done, p``restore_ok; logic [95:0] p``restore_data; \
  logic p``sram_clk, p``ce_n, p``we_n, p``oe_n, p``adv_n, p``dq_oe; logic [16:0] p``sram_a; logic [35:0] p``dq_o, p``dq_i; \
  logic p``corrected, p``uncorrectable, p``compare_mismatch, p``retry_failed; \
  logic [1:0] p``fifo_corrected, p``fifo_uncorrectable; \
  sram_ctrl #(.INDEX(0), .FORWARD_CLOCK(0)) u_``p ( \
    .clk_sram, .clk_cap, .rst_n, .rst_n_voted, .clk_core, .rst_core_n, .drain_valid(p``drain_valid), .drain_data, \
    .drain_ready(p``drain_ready), .clk_ctrl, .rst_ctrl_n, .rst_link_n, .req_valid(1'b0), .req_ready(p``req_ready), \
    .req_data(17'h0), .resp_valid(p``resp_valid), .resp_ready(1'b1), .resp_data(p``resp_data), \
    .resp_corrected(p``resp_corrected), .resp_uncorrectable(p``resp_uncorrectable), .resp_stale(p``resp_stale), \
    .dump_ready_toggle(p``dump_ready_toggle), .held_channel(6'h0), .held_word(), .readout(1'b0), .scrub_off(1'b1), .run(1'b1), \
    .shadow_data, .shadow_write(1'b0), .restore_done(p``restore_done), .restore_ok(p``restore_ok), \
    .restore_data(p``restore_data), .sram_clk(p``sram_clk), .sram_a(p``sram_a), .sram_ce_n(p``ce_n), \
    .sram_we_n(p``we_n), .sram_oe_n(p``oe_n), .sram_adv_n(p``adv_n), .sram_dq_o(p``dq_o), .sram_dq_oe(p``dq_oe), \
    .sram_dq_i(p``dq_i), .corrected(p``corrected), .uncorrectable(p``uncorrectable), \
    .compare_mismatch(p``compare_mismatch), .retry_failed(p``retry_failed), .fifo_corrected(p``fifo_corrected), \
    .fifo_uncorrectable(p``fifo_uncorrectable)); \
  logic [35:0] p``memory [1 << 17]; \
  logic [16:0] p``cmd_a [4]; logic p``cmd_read [4], p``cmd_write [4]; \
  initial for (int i = 0; i < (1 << 17); i++) p``memory[i] = 36'(i * 32'h9E3779B9); \
  always @(negedge clk_sram) begin \
    for (int k = 3; k > 0; k--) begin \
      p``cmd_a[k] = p``cmd_a[k-1]; p``cmd_read[k] = p``cmd_read[k-1]; p``cmd_write[k] = p``cmd_write[k-1]; \
    end \
    p``cmd_a[0] = p``sram_a; p``cmd_read[0] = !p``ce_n && p``we_n; p``cmd_write[0] = !p``ce_n && !p``we_n; \
    if (p``cmd_write[2] && p``dq_oe) p``memory[p``cmd_a[2]] = p``dq_o; \
    p``dq_i = p``cmd_read[3] ? p``memory[p``cmd_a[3]] : 36'hFFFFFFFFF; \
  end

  `TWIN(reference_)
  `TWIN(upset_)

  // a word goes to both only when both are ready
  assign reference_drain_valid = drain_valid && upset_drain_ready;
  assign upset_drain_valid = drain_valid && reference_drain_ready;

  // the upset, with decisions 4 (complete) and 8 (cut) and operation kind 1 (read, add and write)
  localparam int CUT_CHANNEL = 10;
  localparam int NEIGHBOUR = 11;
  localparam int TARGET = 100;
  localparam int DRAIN_PRODUCT = 300;

  string test;
  int adds = 0;
  int upsets = 0;
  int cut_word = -1;
  int cut_bit = -1;
  // copies of a per-copy register that take the upset, three only to see the check fail
  int copies = 1;

  always @(negedge clk_sram)
    if (&rst_n && upsets == 0) begin
      // an adding operation at the compare of its written word
      if (u_upset_.phase_at[2] && u_upset_.s.kind_old == 1 && u_upset_.op_old.add && !u_upset_.op_old.retried
          && u_upset_.compare_match[0]) begin
        adds++;
        if (adds == TARGET && test == "match") begin
          for (int i = 0; i < copies; i++) u_upset_.compare_match[i] = 1'b0;
          upsets++;
        end
      end

      // One copy of the fixed decision turns into a completion ({valid, decision, reads}), after it
      // is taken in phase 2 and before the decision reads it.
      if (test == "fixed" && adds == TARGET && u_upset_.phase_at[3]) begin
        u_upset_.u_fixed.g_copy[0].u_cell.q = 6'b1_0100_0;
        upsets++;
      end

      // the cut short integration's table word and bit
      if (u_upset_.last_phase && u_upset_.act == 8 && u_upset_.s.si_u == 5'(CUT_CHANNEL)) begin
        cut_word = int'(u_upset_.place_v[0][5:2]);
        cut_bit = int'(u_upset_.place_v[0][1:0]);
      end

      if (test == "place" && cut_bit >= 0 && u_upset_.last_phase && u_upset_.act == 4
          && u_upset_.s.si_u == 5'(NEIGHBOUR) && u_upset_.landed_flag[0] && int'(u_upset_.place_v[0][5:2]) == cut_word) begin
        for (int i = 0; i < copies; i++) u_upset_.table_place[i][cut_bit] = 1'b1;
        upsets++;
      end

      if (test == "ended" && u_upset_.last_phase && u_upset_.act == 4 && u_upset_.s.si_u == 5'(NEIGHBOUR)
          && !u_upset_.s.si_last) begin
        for (int i = 0; i < copies; i++) u_upset_.ended_mark[i] = 1'b1;
        upsets++;
      end

      // a flag of one cycle, as the head's take would leave it
      if (test == "drain_flag" && u_upset_.s.busy && u_upset_.s.si_u == 5'(NEIGHBOUR) && u_upset_.s.si_add
          && u_upset_.s.si_taken == 10'(DRAIN_PRODUCT)) begin
        u_upset_.drain_uncorrectable = u_upset_.drain_uncorrectable | 1'b1;
        upsets++;
      end

      if (test == "drain_head" && u_upset_.head_valid && !u_upset_.head[63] && u_upset_.head[47:42] == 6'(NEIGHBOUR)
          && u_upset_.head[41:32] == 10'(DRAIN_PRODUCT) && u_upset_.s.busy && u_upset_.s.si_add) begin
        u_upset_.head[33] = !u_upset_.head[33];
        upsets++;
      end

      if (test == "restore_crc" && u_upset_.s.shadow == 8 && u_upset_.s.count == 7'd40) begin
        u_upset_.crc[5] = !u_upset_.crc[5];
        upsets++;
      end

      if (test == "restore_record" && u_upset_.s.shadow == 8 && u_upset_.s.count == 7'd40) begin
        u_upset_.restore_lanes[3] = !u_upset_.restore_lanes[3];
        upsets++;
      end

      if (test == "restore_late" && u_upset_.s.shadow == 8 && u_upset_.s.count == 7'd40) begin
        u_upset_.restore_low[7] = !u_upset_.restore_low[7];
        upsets++;
      end

      if (test == "restore_check" && u_upset_.s.shadow == 9) begin
        for (int i = 0; i < copies; i++) u_upset_.crc_match[i] = 1'b0;
        upsets++;
      end

      if (test == "word" && cut_bit >= 0 && u_upset_.table_write[0] && !u_upset_.last_phase && !u_upset_.s.init
          && int'(u_upset_.written[0]) == cut_word && !u_upset_.word_q[0][cut_bit]) begin
        for (int i = 0; i < copies; i++) u_upset_.word_q[i][cut_bit] = 1'b1;
        upsets++;
      end
    end

  // drain traffic: two short integrations of each channel, the first of one channel cut short
  function automatic logic [63:0] header(logic [5:0] chan, logic first, logic last);
    logic [63:0] w;
    w = '0;
    w[63] = 1'b1;
    w[47:42] = chan;
    w[1] = first;
    w[19] = last;
    return w;
  endfunction

  // register shadow: CRC-32 of the record, bit 0 of byte 0 first, and its two codewords; the record
  // has an odd number of ones, so the restored parity bit must be one
  localparam int SHADOW_ADDRESS = 2 * 2 * 32 * 544;
  logic [95:0] record = {16'h0, 16'hA5C3, 16'h0, 16'd500, 32'h00000023};
  logic [71:0] record_low, record_high;

  function automatic logic [31:0] crc32(logic [95:0] bits);
    logic [31:0] c;
    c = '1;
    for (int k = 0; k < 96; k++) c = {1'b0, c[31:1]} ^ ({32{c[0] ^ bits[k]}} & 32'hEDB88320);
    return ~c;
  endfunction

  secded72_enc u_record_low (.data(record[63:0]), .code(record_low));
  secded72_enc u_record_high (.data({crc32(record) ^ {31'h0, test == "restore_wrong"}, record[95:64]}),
                              .code(record_high));

  task automatic restore_run();
    int restores = 0, upset_restores = 0, lost = 0;
    bit planned, verdict;
    // a double error in each word, as a reload may leave it
    logic [71:0] spoil;
    spoil = test == "restore_lost" ? 72'b11 : 72'b0;
    {reference_memory[SHADOW_ADDRESS + 1], reference_memory[SHADOW_ADDRESS]} = record_low ^ spoil;
    {reference_memory[SHADOW_ADDRESS + 3], reference_memory[SHADOW_ADDRESS + 2]} = record_high ^ spoil;
    {upset_memory[SHADOW_ADDRESS + 1], upset_memory[SHADOW_ADDRESS]} = record_low ^ spoil;
    {upset_memory[SHADOW_ADDRESS + 3], upset_memory[SHADOW_ADDRESS + 2]} = record_high ^ spoil;
    rst_n = '1;
    rst_core_n = '1;
    rst_ctrl_n = '1;
    rst_link_n = '1;
    repeat (4000) begin
      @(posedge clk_sram);
      if (u_reference_.s.shadow == 9) restores++;
      if (u_upset_.s.shadow == 9) upset_restores++;
      if (reference_uncorrectable) lost++;
    end
    $display("test %s: upsets %0d, CRC checks %0d undisturbed, %0d upset, uncorrectable words %0d", test, upsets,
             restores, upset_restores, lost);
    planned = test == "restore_wrong" ? upsets == 0 && restores == 2 && lost == 0
            : test == "restore_lost" ? upsets == 0 && restores == 1 && lost == 2
            : upsets == 1 && restores == 1 && lost == 0;
    verdict = test != "restore_wrong" && test != "restore_lost";
    $display("restore done %b and %b, ok %b and %b, data %h and %h", reference_restore_done, upset_restore_done,
             reference_restore_ok, upset_restore_ok, reference_restore_data, upset_restore_data);
    if (!planned) $display("FAIL sram_upset_%s: the restore did not run as planned", test);
    else if (reference_restore_done !== 3'b111 || reference_restore_ok !== {3{verdict}}
             || (verdict && (reference_restore_data[79:0] !== record[79:0] || ^reference_restore_data)))
      $display("FAIL sram_upset_%s: the undisturbed restore did not end as the shadow asks", test);
    else if (upset_restore_done !== 3'b111 || upset_restore_ok !== reference_restore_ok)
      $display("FAIL sram_upset_%s: the upset changed the restore's verdict", test);
    else if (test == "restore_late" && !(^upset_restore_data))
      $display("FAIL sram_upset_%s: the upset record's parity does not show the upset", test);
    else if (test != "restore_late" && upset_restore_data !== reference_restore_data)
      $display("FAIL sram_upset_%s: the upset changed the restored record", test);
    else $display("PASS sram_upset_%s", test);
    $finish;
  endtask

  // a double error in the fetched codeword of the drain FIFO, as a double error in its RAM word gives
  int doubles = 0;
  int drain_flags = 0, upset_drain_flags = 0;

  always @(negedge clk_sram)
    if (test == "drain_double" && doubles == 0 && u_upset_.u_drain.fetched_valid && !u_upset_.u_drain.fetched[63]
        && u_upset_.u_drain.fetched[47:42] == 6'(NEIGHBOUR) && u_upset_.u_drain.fetched[41:32] == 10'(DRAIN_PRODUCT)
        && u_upset_.s.busy && u_upset_.s.si_add) begin
      u_upset_.u_drain.fetched[1:0] = ~u_upset_.u_drain.fetched[1:0];
      doubles++;
    end

  always @(posedge clk_sram) begin
    if (reference_fifo_uncorrectable[0]) drain_flags++;
    if (upset_fifo_uncorrectable[0]) upset_drain_flags++;
  end

  int stalls = 0;
  int landed = 0, upset_landed = 0;
  logic toggle_seen = 0, upset_toggle_seen = 0;

  always @(posedge clk_sram) begin
    if (reference_dump_ready_toggle !== toggle_seen) begin
      toggle_seen = reference_dump_ready_toggle;
      landed++;
    end
    if (upset_dump_ready_toggle !== upset_toggle_seen) begin
      upset_toggle_seen = upset_dump_ready_toggle;
      upset_landed++;
    end
  end

  task automatic put(logic [63:0] w);
    @(negedge clk_core);
    drain_data = w;
    drain_valid = 1'b1;
    while (!(reference_drain_ready && upset_drain_ready)) begin
      stalls++;
      @(negedge clk_core);
    end
    @(negedge clk_core);
    drain_valid = 1'b0;
    // slow enough that neither drain FIFO fills
    repeat (12) @(posedge clk_core);
  endtask

  // An upset may cost the short integration it hits and no other, and every short integration
  // stays counted as summed or dropped. A double error spoils the channel's dump so far.
  task automatic drain_verdict(int differ);
    logic [12:0] summed, dropped, upset_summed, upset_dropped;
    int others, outside;
    summed = u_reference_.u_held.store[NEIGHBOUR][12:0];
    dropped = u_reference_.u_held.store[NEIGHBOUR][25:13];
    upset_summed = u_upset_.u_held.store[NEIGHBOUR][12:0];
    upset_dropped = u_upset_.u_held.store[NEIGHBOUR][25:13];
    others = 0;
    for (int u = 0; u < 32; u++)
      if (u != NEIGHBOUR && u_reference_.u_held.store[u] !== u_upset_.u_held.store[u]) others++;
    outside = 0;
    for (int i = 0; i < (1 << 17); i++)
      if ((i < 2 * NEIGHBOUR * 544 || i >= 2 * (NEIGHBOUR + 1) * 544) && reference_memory[i] !== upset_memory[i])
        outside++;
    $display("test %s: upsets %0d, double errors %0d, drain stalls %0d, uncorrectable drain words %0d undisturbed, %0d upset",
             test, upsets, doubles, stalls, drain_flags, upset_drain_flags);
    $display("channel %0d summed %0d dropped %0d undisturbed, summed %0d dropped %0d upset", NEIGHBOUR, summed, dropped,
             upset_summed, upset_dropped);
    $display("SRAM words that differ %0d, outside the channel %0d, other channels' counts that differ %0d, dumps landed %0d and %0d",
             differ, outside, others, landed, upset_landed);
    if (stalls != 0 || summed != 2 || dropped != 0 || drain_flags != 0
        || (test != "drain_double" ? upsets != 1 || doubles != 0 : upsets != 0 || doubles != 1))
      $display("FAIL sram_upset_%s: the upset was not made as planned", test);
    else if (others != 0 || outside != 0 || landed != 1 || upset_landed != 1)
      $display("FAIL sram_upset_%s: the upset reached another channel or the landing", test);
    else if (upset_summed + upset_dropped != summed + dropped)
      $display("FAIL sram_upset_%s: a short integration is neither summed nor dropped", test);
    else if (test != "drain_double" && upset_summed + 1 < summed)
      $display("FAIL sram_upset_%s: one upset cost %0d short integrations", test, summed - upset_summed);
    else if (test == "drain_flag" && upset_summed == summed && differ != 0)
      $display("FAIL sram_upset_%s: the channel's sums changed with its counts whole", test);
    else if (test == "drain_double" && (upset_summed != 0 || upset_drain_flags != 1))
      $display("FAIL sram_upset_%s: the uncorrectable word did not spoil the channel's dump", test);
    else $display("PASS sram_upset_%s", test);
    $finish;
  endtask

  initial begin
    int words, differ, counts_differ;
    if (!$value$plusargs("test=%s", test)) test = "fixed";
    void'($value$plusargs("copies=%d", copies));
    void'($urandom(7));
    repeat (20) @(posedge clk_ctrl);
    if (test.substr(0, 6) == "restore") restore_run();
    rst_n = '1;
    rst_core_n = '1;
    rst_ctrl_n = '1;
    rst_link_n = '1;
    repeat (400) @(posedge clk_sram);

    for (int round = 0; round < 2; round++)
      for (int u = 0; u < 32; u++) begin
        logic [5:0] chan;
        chan = {u[4], 1'b0, u[3:0]};
        put(header(chan, round == 0, round == 1));
        words = (round == 0 && u == CUT_CHANNEL) ? 200 : 544;
        for (int p = 0; p < words; p++) begin
          logic [63:0] w;
          w = '0;
          w[47:42] = chan;
          w[41:32] = 10'(p);
          w[31:0] = $urandom;
          put(w);
        end
      end
    repeat (6000) @(posedge clk_sram);

    differ = 0;
    for (int i = 0; i < (1 << 17); i++)
      if (reference_memory[i] !== upset_memory[i]) begin
        if (differ < 4) $display("word %h: %h undisturbed, %h upset", 17'(i), reference_memory[i], upset_memory[i]);
        differ++;
      end
    counts_differ = 0;
    for (int u = 0; u < 32; u++)
      if (u_reference_.u_held.store[u] !== u_upset_.u_held.store[u]) counts_differ++;

    $display("test %s: upsets %0d, adding operations %0d, cut word %0d bit %0d, drain stalls %0d",
             test, upsets, adds, cut_word, cut_bit, stalls);
    $display("SRAM words that differ %0d, channel counts that differ %0d, dumps landed %0d undisturbed, %0d upset",
             differ, counts_differ, landed, upset_landed);
    if (test.substr(0, 4) == "drain") drain_verdict(differ);
    else if (upsets != 1 || stalls != 0) $display("FAIL sram_upset_%s: the upset was not made as planned", test);
    else if (differ != 0 || counts_differ != 0 || landed != upset_landed)
      $display("FAIL sram_upset_%s: the upset changed the SRAM words, the counts or the landing", test);
    else $display("PASS sram_upset_%s", test);
    $finish;
  end

endmodule
