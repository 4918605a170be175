// SRAM controller 0 with its SRAM: dumps landing across an SRAM reset and after an abandoned dump
module tb_sram_reset_landing;
  timeunit 1ps; timeprecision 1ps;

  // Dumps 0, 1 and 2 hold one short integration per channel, each header with
  // first_of_dump and last_of_dump, drained in the order u = 16 half + s. The
  // reset falls in dump 0:
  //   lost_header  right after a header with lost and no sums, which it takes
  //                out of the FIFO
  //   copy         in the 32 frames that copy the landed dump's counts, once
  //                the held word of u = 12 shows its count
  //   orphan       right after the header of u = 6, which it takes out of the
  //                FIFO while the sums of u = 21 are still in it
  //   orphan_lost  right after the lost header of u = 6 and the header of
  //                u = 22 behind it, so that u = 22 ends dump 0 without a
  //                landing and u = 6 leaves no trace
  // Dump 0 must be reported landed by the 31st channel of dump 1, read as zeros
  // where the reset emptied it, and dumps 1 and 2 must land with all 32 channels.

  logic clk_sram = 0, clk_cap = 0, clk_core = 0, clk_ctrl = 0;
  always #4167 clk_sram = !clk_sram;
  initial begin #6000; forever #4167 clk_cap = !clk_cap; end
  always #5556 clk_core = !clk_core;
  always #10000 clk_ctrl = !clk_ctrl;

  localparam int PRODUCTS = 544;
  localparam int SHADOW_ADDRESS = 2 * 2 * 32 * PRODUCTS;
  localparam int RESET_U = 6;
  localparam int DUMPS = 3;

  logic [2:0] rst_n = 0, rst_core_n = 0, rst_ctrl_n = 0, rst_link_n = 0;
  logic rst_n_voted;
  assign rst_n_voted = rst_n[0];

  logic        drain_valid = 0, drain_ready;
  logic [63:0] drain_data = 0;
  logic        req_valid = 0, resp_valid, resp_corrected, resp_uncorrectable, resp_stale;
  logic [2:0]  req_ready;
  logic [16:0] req_data = 0;
  logic [63:0] resp_data;
  logic        dump_ready_toggle;
  logic [5:0]  held_channel = 0;
  logic [33:0] held_word;
  logic        readout = 0;
  logic [2:0]  restore_done, restore_ok;
  logic [95:0] restore_data;
  logic        sram_clk, ce_n, we_n, oe_n, adv_n, dq_oe;
  logic [16:0] sram_a;
  logic [35:0] dq_o, dq_i;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        corrected, uncorrectable, compare_mismatch, retry_failed;
  logic [1:0]  fifo_corrected, fifo_uncorrectable;
  /* verilator lint_on UNUSEDSIGNAL */

  sram_ctrl #(.INDEX(0), .FORWARD_CLOCK(0)) u_ctrl (
    .clk_sram, .clk_cap, .rst_n, .rst_n_voted, .clk_core, .rst_core_n, .drain_valid, .drain_data, .drain_ready,
    .clk_ctrl, .rst_ctrl_n, .rst_link_n, .req_valid, .req_ready, .req_data, .resp_valid, .resp_ready(1'b1),
    .resp_data, .resp_corrected, .resp_uncorrectable, .resp_stale, .dump_ready_toggle, .held_channel, .held_word,
    .readout, .scrub_off(1'b0), .run(1'b1), .shadow_data(96'h0), .shadow_write(1'b0), .restore_done, .restore_ok,
    .restore_data, .sram_clk, .sram_a, .sram_ce_n(ce_n), .sram_we_n(we_n), .sram_oe_n(oe_n),
    .sram_adv_n(adv_n), .sram_dq_o(dq_o), .sram_dq_oe(dq_oe), .sram_dq_i(dq_i), .corrected, .uncorrectable,
    .compare_mismatch, .retry_failed, .fifo_corrected, .fifo_uncorrectable
  );

  // pipelined SRAM, data two edges after the command
  logic [35:0] memory [1 << 17];
  logic [16:0] command_a [4];
  logic        command_read [4], command_write [4];

  always @(negedge clk_sram) begin
    for (int k = 3; k > 0; k--) begin
      command_a[k] = command_a[k-1];
      command_read[k] = command_read[k-1];
      command_write[k] = command_write[k-1];
    end
    command_a[0] = sram_a;
    command_read[0] = !ce_n && we_n;
    command_write[0] = !ce_n && !we_n;
    if (command_write[2] && dq_oe) memory[command_a[2]] = dq_o;
    dq_i = command_read[3] ? memory[command_a[3]] : 36'hFFFFFFFFF;
  end

  // register shadow: record, CRC-32 from bit 0 of byte 0, two codewords
  logic [95:0] record = '0;
  logic [71:0] record_low, record_high;

  function automatic logic [31:0] crc32(logic [95:0] bits);
    logic [31:0] c;
    c = '1;
    for (int k = 0; k < 96; k++) c = {1'b0, c[31:1]} ^ ({32{c[0] ^ bits[k]}} & 32'hEDB88320);
    return ~c;
  endfunction

  secded72_enc u_record_low (.data(record[63:0]), .code(record_low));
  secded72_enc u_record_high (.data({crc32(record), record[95:64]}), .code(record_high));

  string test;
  int errors = 0;

  task automatic fail(string what);
    errors++;
    if (errors <= 20) $display("FAIL at %0.3f us: %s", $realtime / 1.0e6, what);
  endtask

  // landed dumps, counted on the SRAM clock
  int landed = 0;
  logic toggle_seen = 0;
  bit counting = 0;

  always @(posedge clk_sram)
    if (counting && dump_ready_toggle !== toggle_seen) begin
      toggle_seen = dump_ready_toggle;
      landed++;
      $display("dump_ready_toggle at %0.3f us, landing %0d", $realtime / 1.0e6, landed);
    end

  // drain words
  function automatic logic [63:0] header_of(int dump, logic [4:0] u, logic first, logic last, logic lost);
    logic [63:0] w;
    w = '0;
    w[63] = 1'b1;
    w[47:42] = {u[4], 1'b0, u[3:0]};
    w[19] = last;
    w[18:3] = 16'(dump);
    w[2] = 1'(dump);
    w[1] = first;
    w[0] = lost;
    return w;
  endfunction

  function automatic logic [63:0] header(int dump, logic [4:0] u, logic lost);
    return header_of(dump, u, 1'b1, 1'b1, lost);
  endfunction

  function automatic logic [31:0] sum_of(int dump, int u, int product);
    return 32'(dump * 32'h2545F491 + u * 32'h01000193 + product * 32'h9E3779B1 + 32'h5bd1);
  endfunction

  function automatic logic [63:0] sum_word(int dump, logic [4:0] u, int product);
    logic [63:0] w;
    w = '0;
    w[47:42] = {u[4], 1'b0, u[3:0]};
    w[41:32] = 10'(product);
    w[31:0] = sum_of(dump, int'(u), product);
    return w;
  endfunction

  // a word taken when drain_ready is seen with it; the drain waits while the FIFO is held
  task automatic put(logic [63:0] w);
    @(negedge clk_core);
    drain_data = w;
    drain_valid = 1'b1;
    @(posedge clk_core);
    while (!drain_ready) @(posedge clk_core);
    #1;
    drain_valid = 1'b0;
  endtask

  task automatic put_sums(int dump, logic [4:0] u);
    for (int product = 0; product < PRODUCTS; product++) put(sum_word(dump, u, product));
  endtask

  // Asserted just after a clk_sram edge, as the top level's hold does, and
  // held for 32 control cycles, as a SOFT_RESET write holds it.
  task automatic sram_reset();
    if ($test$plusargs("no_reset")) return;
    @(posedge clk_sram);
    #1;
    rst_n = '0;
    $display("SRAM reset from %0.3f us", $realtime / 1.0e6);
    repeat (32) @(posedge clk_ctrl);
    rst_n = '1;
  endtask

  // Asserted just after a clk_core edge and held for 32 control cycles and
  // the 128 core cycles of its release, as a SOFT_RESET write holds it. The
  // drain is reset with it, so a short integration it was sending ends there.
  task automatic core_reset();
    @(posedge clk_core);
    #1;
    rst_core_n = '0;
    $display("core reset from %0.3f us", $realtime / 1.0e6);
    repeat (32) @(posedge clk_ctrl);
    repeat (128) @(posedge clk_core);
    rst_core_n = '1;
  endtask

  // one readout read, taken at a control edge with every ready flag up
  task automatic read_sum(int dump, logic [4:0] u, int product, output logic [63:0] data, output logic stale);
    int wait_cycles = 0;
    @(negedge clk_ctrl);
    while (!(&req_ready)) @(negedge clk_ctrl);
    req_data = {2'(dump), u, 10'(product)};
    req_valid = 1'b1;
    @(negedge clk_ctrl);
    req_valid = 1'b0;
    while (!resp_valid && wait_cycles < 200) begin
      @(negedge clk_ctrl);
      wait_cycles++;
    end
    if (!resp_valid) begin
      fail($sformatf("no answer to the read of dump %0d u %0d product %0d", dump, u, product));
      data = 'x;
      stale = 1'bx;
      return;
    end
    data = resp_data;
    stale = resp_stale;
    @(negedge clk_ctrl);
  endtask

  task automatic read_held(int dump, logic [4:0] u, output logic [33:0] word);
    @(negedge clk_ctrl);
    held_channel = {1'(dump), u};
    @(negedge clk_ctrl);
    @(negedge clk_ctrl);
    word = held_word;
  endtask

  // The held counts and a few sums of each channel of the dump that landed last
  task automatic check_dump(int dump, bit kept [32]);
    logic [63:0] data;
    logic [33:0] word;
    logic stale;
    int sum_wrong = 0, zero_wrong = 0, count_wrong = 0, stale_reads = 0;

    readout = 1'b1;
    for (int u = 0; u < 32; u++) begin
      read_held(dump, 5'(u), word);
      if (word[12:0] != (kept[u] ? 13'd1 : 13'd0)) begin
        count_wrong++;
        if (count_wrong <= 4)
          fail($sformatf("dump %0d u %0d: summed count %0d, expected %0d", dump, u, word[12:0], kept[u]));
      end
      for (int product = 0; product < PRODUCTS; product += 181) begin
        logic [31:0] sum;
        logic [63:0] expected;
        read_sum(dump, 5'(u), product, data, stale);
        sum = sum_of(dump, u, product);
        expected = kept[u] ? {{16{sum[15]}}, sum[15:0], {16{sum[31]}}, sum[31:16]} : 64'h0;
        if (stale) stale_reads++;
        if (data !== expected) begin
          if (kept[u]) sum_wrong++;
          else zero_wrong++;
          if (sum_wrong + zero_wrong <= 4)
            fail($sformatf("dump %0d u %0d product %0d reads %h, expected %h", dump, u, product, data, expected));
        end
      end
    end
    readout = 1'b0;
    $display("dump %0d: %0d channels with sums, wrong sums %0d, wrong zeros %0d, wrong counts %0d, stale %0d",
             dump, kept.sum() with (int'(item)), sum_wrong, zero_wrong, count_wrong, stale_reads);
    if (stale_reads != 0) fail($sformatf("reads of dump %0d answered stale", dump));
  endtask

  task automatic start();
    for (int i = 0; i < (1 << 17); i++) memory[i] = 36'(i * 32'h9E3779B9);
    record = {16'h0, 16'hA5C3, 16'h0, 16'd500, 32'h00000022};
    #1;
    {memory[SHADOW_ADDRESS + 1], memory[SHADOW_ADDRESS]} = record_low;
    {memory[SHADOW_ADDRESS + 3], memory[SHADOW_ADDRESS + 2]} = record_high;
    repeat (20) @(posedge clk_ctrl);
    rst_ctrl_n = '1;
    rst_link_n = '1;
    rst_core_n = '1;
    repeat (4) @(posedge clk_ctrl);
    rst_n = '1;
    counting = 1;
    repeat (4000) @(posedge clk_sram);
    if (restore_done != 3'b111 || restore_ok != 3'b111)
      fail($sformatf("the shadow restore did not pass (done %b, ok %b)", restore_done, restore_ok));
  endtask

  // The reset of the test in dump 0 at u = 6, and which channels of dump 0
  // still hold their sums after it
  task automatic dump0_channel(logic [4:0] u, inout bit reset_seen, inout bit kept [32]);
    bit no_reset;
    no_reset = $test$plusargs("no_reset");
    if (test == "orphan_lost" && u == 5'(RESET_U + 16)) return;
    if (u != 5'(RESET_U) || test == "copy") begin
      put(header(0, u, 1'b0));
      put_sums(0, u);
      kept[u] = reset_seen || no_reset;
      return;
    end

    case (test)
      "lost_header": begin
        // the previous channel lands first, so that only the lost header is in the FIFO
        repeat (200) @(posedge clk_sram);
        put(header(0, u, 1'b1));
        sram_reset();
        kept[u] = 1'b0;
      end
      "orphan", "reopen": begin
        put(header(0, u, 1'b0));
        fork
          sram_reset();
        join_none
        put_sums(0, u);
        kept[u] = no_reset;
      end
      default: begin
        // the lost header of u = 6 and the header of u = 22 behind it
        repeat (200) @(posedge clk_sram);
        put(header(0, u, 1'b1));
        put(header(0, u + 5'd16, 1'b0));
        fork
          sram_reset();
        join_none
        put_sums(0, u + 5'd16);
        kept[u] = 1'b0;
        kept[u + 5'd16] = no_reset;
      end
    endcase
    reset_seen = 1'b1;
  endtask

  // Held word of a channel with one summed short integration, which the copy
  // of dump 0's counts writes. The reset follows the held word of u = 12, so
  // it falls in the middle of the copy's 32 frames.
  localparam logic [4:0] COPY_U = 5'd12;
  logic [71:0] one_summed;
  secded72_enc u_one_summed (.data(64'h1), .code(one_summed));

  task automatic reset_in_copy();
    realtime waited;
    bit seen;
    waited = $realtime;
    seen = 1'b0;
    @(negedge clk_ctrl);
    held_channel = {1'b0, COPY_U};
    while (!seen && landed == 0 && $realtime - waited < 100.0e6) begin
      @(negedge clk_ctrl);
      seen = held_word == {one_summed[71:64], 13'd0, 13'd1};
    end
    if (!seen) begin
      fail($sformatf("the copy of dump 0's counts was not seen within 100 us of its last sum (%0d landings)",
                     landed));
      return;
    end
    sram_reset();
    if (landed != 0) fail("dump 0 was reported landed before the reset");
  endtask

  // every channel of one dump but the last of the order, then the last
  task automatic dump_channels(int dump, int first_index, int last_index);
    for (int index = first_index; index <= last_index; index++) begin
      automatic logic [4:0] u = 5'(16 * (index % 2) + index / 2);
      put(header(dump, u, 1'b0));
      put_sums(dump, u);
    end
  endtask

  task automatic wait_landed(int count, realtime limit);
    realtime waited;
    waited = $realtime;
    while (landed < count && $realtime - waited < limit) @(posedge clk_sram);
  endtask

  task automatic run_test();
    bit kept [32];
    bit whole [32];
    bit reset_seen;
    int earlier;

    foreach (whole[u]) whole[u] = 1'b1;
    foreach (kept[u]) kept[u] = 1'b0;
    reset_seen = 1'b0;
    start();

    // dump 0 with the reset
    for (int index = 0; index < 32; index++) begin
      automatic logic [4:0] u = 5'(16 * (index % 2) + index / 2);
      dump0_channel(u, reset_seen, kept);
    end
    if (test == "copy") begin
      foreach (kept[u]) kept[u] = $test$plusargs("no_reset");
      reset_in_copy();
    end

    // dump 1: dump 0 must have landed by its 31st channel, and dump 1 not yet
    dump_channels(1, 0, 30);
    repeat (6000) @(posedge clk_sram);
    if (landed == 0) begin
      fail("dump 0 was not reported landed by the 31st channel of dump 1");
    end else if (landed > 1) begin
      fail($sformatf("%0d landings by the 31st channel of dump 1, dump 1 landed early", landed));
    end else begin
      check_dump(0, kept);
    end
    dump_channels(1, 31, 31);
    wait_landed(landed + 1, 200.0e6);
    if (landed == 1 || landed == 2) check_dump(1, whole);
    else fail($sformatf("%0d landings after the last channel of dump 1, 2 expected", landed));

    // dump 2 in the buffer of dump 0 must wait for its 32nd channel
    earlier = landed;
    dump_channels(2, 0, 30);
    repeat (6000) @(posedge clk_sram);
    if (landed != earlier) fail("dump 2 landed by its 31st channel");
    dump_channels(2, 31, 31);
    wait_landed(earlier + 1, 200.0e6);
    if (landed != earlier + 1) fail("dump 2 did not land after its last channel");
    else check_dump(2, whole);
    if (landed != 3) fail($sformatf("%0d landings in all, 3 expected", landed));
  endtask

  // Abandoned dumps. Sums are drawn from a tag of their short integration, so
  // that a word left from an earlier dump reads wrong.
  function automatic logic [4:0] order_u(int index);
    return 5'(16 * (index % 2) + index / 2);
  endfunction

  task automatic put_integration(int dump, logic [4:0] u, logic first, logic last, int tag);
    put(header_of(dump, u, first, last, 1'b0));
    put_sums(tag, u);
  endtask

  task automatic whole_dump(int dump, int tag);
    int earlier;
    earlier = landed;
    for (int index = 0; index < 32; index++) put_integration(dump, order_u(index), 1'b1, 1'b1, tag);
    wait_landed(earlier + 1, 200.0e6);
    if (landed != earlier + 1) fail($sformatf("dump %0d (tag %0d) did not land once", dump, tag));
  endtask

  // the last channel is held back until no landing followed the others
  task automatic no_landing_yet(int earlier, string what);
    repeat (6000) @(posedge clk_sram);
    if (landed != earlier) fail($sformatf("%s landed by its 31st channel", what));
  endtask

  // Every sum and held count of the dump that landed last, every channel
  // holding the short integrations of the same tags
  task automatic check_every_sum(int dump, int tags [$]);
    logic [63:0] data, expected;
    logic [33:0] word;
    logic [31:0] re, im, sum;
    logic stale;
    int sum_wrong = 0, count_wrong = 0, stale_reads = 0;

    readout = 1'b1;
    for (int u = 0; u < 32; u++) begin
      read_held(dump, 5'(u), word);
      if (word[25:0] != {13'd0, 13'(tags.size())}) begin
        count_wrong++;
        if (count_wrong <= 4)
          fail($sformatf("dump %0d u %0d: summed count %0d and dropped count %0d, expected %0d and 0", dump, u,
                         word[12:0], word[25:13], tags.size()));
      end
      for (int product = 0; product < PRODUCTS; product++) begin
        re = '0;
        im = '0;
        foreach (tags[k]) begin
          sum = sum_of(tags[k], u, product);
          re += {{16{sum[31]}}, sum[31:16]};
          im += {{16{sum[15]}}, sum[15:0]};
        end
        expected = {im, re};
        read_sum(dump, 5'(u), product, data, stale);
        if (stale) stale_reads++;
        if (data !== expected) begin
          sum_wrong++;
          if (sum_wrong <= 4)
            fail($sformatf("dump %0d u %0d product %0d reads %h, expected %h", dump, u, product, data, expected));
        end
      end
    end
    readout = 1'b0;
    $display("dump %0d: %0d sums read, wrong sums %0d, wrong counts %0d, stale %0d", dump, 32 * PRODUCTS, sum_wrong,
             count_wrong, stale_reads);
    if (stale_reads != 0) fail($sformatf("reads of dump %0d answered stale", dump));
  endtask

  // A start abandons dump 1 with every channel but u = 15 ended, so buffer 1
  // keeps 31 marks. The next dump 1 has three short integrations per channel,
  // and an SRAM reset takes the opening header of u = 31, last of the order,
  // out of the FIFO behind the sums of u = 15. Its middle header must take
  // back the old mark, so the dump lands only with the end of u = 31 and
  // reads the middle and last short integrations of every channel.
  localparam logic [4:0] ABANDONED_OPEN_U = 5'd15;
  localparam logic [4:0] LOST_OPENING_U = 5'd31;

  task automatic run_lost_opening();
    int earlier;

    start();
    whole_dump(0, 0);

    for (int index = 0; index < 32; index++)
      if (order_u(index) != ABANDONED_OPEN_U) put_integration(1, order_u(index), 1'b1, 1'b1, 1);
    repeat (6000) @(posedge clk_sram);
    if (landed != 1) fail("the abandoned dump 1 landed");

    whole_dump(0, 10);

    earlier = landed;
    for (int index = 0; index < 32; index++) begin
      automatic logic [4:0] u = order_u(index);
      if (u != LOST_OPENING_U) begin
        put_integration(1, u, 1'b1, 1'b0, 11);
      end else begin
        put(header_of(1, u, 1'b1, 1'b0, 1'b0));
        fork
          sram_reset();
        join_none
        put_sums(11, u);
      end
    end
    for (int index = 0; index < 32; index++) put_integration(1, order_u(index), 1'b0, 1'b0, 12);
    for (int index = 0; index < 31; index++) put_integration(1, order_u(index), 1'b0, 1'b1, 13);
    no_landing_yet(earlier, "dump 1");
    put_integration(1, order_u(31), 1'b0, 1'b1, 13);
    wait_landed(earlier + 1, 200.0e6);
    if (landed != earlier + 1) fail("dump 1 did not land after its last channel");
    else check_every_sum(1, '{12, 13});
  endtask

  // A core reset abandons dump 2 with the channels of s = 0 to 7 ended, and
  // the dump 0 after it holds one short integration per channel, ending s = 8
  // to 15 first. The old marks alone would bring buffer 0 to 32 at its 16th end.
  task automatic run_short_zero();
    int earlier;

    start();
    whole_dump(0, 0);
    whole_dump(1, 1);

    for (int index = 0; index < 16; index++) put_integration(2, order_u(index), 1'b1, 1'b1, 2);
    repeat (6000) @(posedge clk_sram);
    if (landed != 2) fail("the abandoned dump 2 landed");
    core_reset();

    earlier = landed;
    for (int index = 0; index < 31; index++) put_integration(0, order_u((index + 16) % 32), 1'b1, 1'b1, 10);
    no_landing_yet(earlier, "dump 0");
    put_integration(0, order_u(15), 1'b1, 1'b1, 10);
    wait_landed(earlier + 1, 200.0e6);
    if (landed != earlier + 1) fail("dump 0 did not land after its last channel");
    else check_every_sum(0, '{10});
  endtask

  // A core reset falls in dump 0 of the epoch that configuration started,
  // with only headers of dump 0 before it, as after a boundary until the
  // first short integration of dump 1 drains. The channels of s = 0 to 7
  // have ended it, and the reset cuts u = 8 in its last short integration,
  // so buffer 0 keeps 17 marks. The dump 0 of the next epoch holds one short
  // integration per channel, the 15 channels without a mark ending first, so
  // the old marks alone would bring it to 32 at its 15th end.
  //   core_zero       nothing else
  //   core_zero_sram  an SRAM reset between the core reset and the first
  //                   header of the new dump 0
  //   core_zero_late  an SRAM reset after the new dump 0's fourth channel,
  //                   which empties the four, and whose walk must count the
  //                   new marks alone
  localparam logic [4:0] CUT_U = 5'd8;
  localparam int LATE_ENDS = 4;

  task automatic run_core_zero();
    bit kept [32];
    int earlier;

    start();
    for (int index = 0; index < 16; index++) put_integration(0, order_u(index), 1'b1, 1'b1, 5);
    put(header_of(0, CUT_U, 1'b1, 1'b1, 1'b0));
    for (int product = 0; product < PRODUCTS / 2; product++) put(sum_word(5, CUT_U, product));
    repeat (6000) @(posedge clk_sram);
    if (landed != 0) fail("the abandoned dump 0 landed");
    core_reset();
    if (test == "core_zero_sram") sram_reset();

    // the new dump 0 with the sums of its own number, every channel's last one u = 8
    earlier = landed;
    foreach (kept[u]) kept[u] = 1'b1;
    for (int index = 0; index < 31; index++) begin
      automatic logic [4:0] u = order_u((index + 17) % 32);
      put(header(0, u, 1'b0));
      put_sums(0, u);
      if (test == "core_zero_late" && index == LATE_ENDS - 1) begin
        repeat (6000) @(posedge clk_sram);
        sram_reset();
        for (int k = 0; k < LATE_ENDS; k++) kept[order_u(k + 17)] = 1'b0;
      end
    end
    no_landing_yet(earlier, "dump 0");
    put(header(0, CUT_U, 1'b0));
    put_sums(0, CUT_U);
    wait_landed(earlier + 1, 200.0e6);
    if (landed != earlier + 1) fail("dump 0 did not land after its last channel");
    else check_dump(0, kept);
  endtask

  // As _orphan, then a restart in dump 1 before channel 6 has a short
  // integration in it. The restart's opening walk gives every channel a lost
  // header without last, with first_of_dump where the channel has no short
  // integration in dump 1. Channel 6's must end dump 0 for it. The closing
  // headers then land dump 1 with the channels that had a short integration
  // in it.
  task automatic run_reopen();
    bit kept [32];
    bit headed [32];
    bit reset_seen;
    foreach (kept[u]) kept[u] = 1'b0;
    foreach (headed[u]) headed[u] = 1'b0;
    reset_seen = 1'b0;
    start();
    for (int index = 0; index < 32; index++) dump0_channel(order_u(index), reset_seen, kept);

    for (int index = 0; index < 20; index++) begin
      automatic logic [4:0] u = order_u(index);
      if (u != 5'(RESET_U)) begin
        put_integration(1, u, 1'b1, 1'b0, 1);
        headed[u] = 1'b1;
      end
    end
    repeat (6000) @(posedge clk_sram);
    if (landed != 0) fail("dump 0 landed before the opening walk");

    for (int index = 0; index < 32; index++) put(header_of(1, order_u(index), !headed[order_u(index)], 1'b0, 1'b1));
    wait_landed(1, 200.0e6);
    if (landed != 1) fail($sformatf("%0d landings after the opening walk, dump 0 expected", landed));
    else check_dump(0, kept);

    for (int index = 0; index < 32; index++) put(header_of(1, order_u(index), !headed[order_u(index)], 1'b1, 1'b1));
    wait_landed(2, 200.0e6);
    if (landed != 2) fail($sformatf("%0d landings after the closing walk, 2 expected", landed));
    else check_dump(1, headed);
  endtask

  // After configuration the channels of s = 0 to 7 end dump 0, and a
  // reacquisition early in dump 1 discards the last short integration of the
  // others, so dump 0 never lands and buffer 0 keeps 16 marks. The restart's
  // closing headers (first, last and lost) end dump 1 in every channel, and
  // dump 2 must take the marks back and wait for its 32nd channel.
  task automatic run_zero_unlanded();
    int earlier;

    start();
    for (int index = 0; index < 16; index++) put_integration(0, order_u(index), 1'b1, 1'b1, 0);
    repeat (6000) @(posedge clk_sram);
    if (landed != 0) fail("dump 0 landed without its last 16 channels");
    for (int index = 0; index < 32; index++) put(header_of(1, order_u(index), 1'b1, 1'b1, 1'b1));
    wait_landed(1, 200.0e6);
    if (landed != 1) fail("the closed dump 1 did not land");

    earlier = landed;
    for (int index = 0; index < 31; index++) put_integration(2, order_u(index), 1'b1, 1'b1, 2);
    no_landing_yet(earlier, "dump 2");
    put_integration(2, order_u(31), 1'b1, 1'b1, 2);
    wait_landed(earlier + 1, 200.0e6);
    if (landed != earlier + 1) fail("dump 2 did not land after its last channel");
    else check_every_sum(2, '{2});
  endtask

  // Dump 1 has ended in every channel but u = 31, whose last short
  // integration is in progress when a core reset empties the drain FIFO, as
  // between the two controllers' landings. The reset abandons dump 1, so
  // nothing may land before the new dump 0's 32nd channel.
  task automatic run_core_busy();
    int earlier;

    start();
    whole_dump(0, 0);
    for (int index = 0; index < 31; index++) put_integration(1, order_u(index), 1'b1, 1'b1, 1);
    put(header_of(1, order_u(31), 1'b1, 1'b1, 1'b0));
    for (int product = 0; product < PRODUCTS / 2; product++) put(sum_word(1, order_u(31), product));
    repeat (6000) @(posedge clk_sram);
    if (landed != 1) fail("dump 1 landed without its last channel");
    core_reset();

    earlier = landed;
    for (int index = 0; index < 31; index++) put_integration(0, order_u(index), 1'b1, 1'b1, 10);
    no_landing_yet(earlier, "dump 0 or the abandoned dump 1");
    put_integration(0, order_u(31), 1'b1, 1'b1, 10);
    wait_landed(earlier + 1, 200.0e6);
    if (landed != earlier + 1) fail($sformatf("%0d landings after the new dump 0, 1 expected", landed - earlier));
    else check_every_sum(0, '{10});
  endtask

  // A core reset falls in u = 8's short integration of dump 0, and the new
  // epoch's first header is a lost one of u = 8, which ends u = 8 in the new
  // dump 0. That dump must land with its 32nd channel, u = 8 read as zeros.
  task automatic run_core_lost_first();
    bit kept [32];
    int earlier;

    start();
    for (int index = 0; index < 16; index++) put_integration(0, order_u(index), 1'b1, 1'b1, 5);
    put(header_of(0, CUT_U, 1'b1, 1'b1, 1'b0));
    for (int product = 0; product < PRODUCTS / 2; product++) put(sum_word(5, CUT_U, product));
    repeat (6000) @(posedge clk_sram);
    if (landed != 0) fail("the abandoned dump 0 landed");
    core_reset();

    earlier = landed;
    foreach (kept[u]) kept[u] = u != int'(CUT_U);
    put(header(0, CUT_U, 1'b1));
    for (int index = 0; index < 31; index++) begin
      automatic logic [4:0] u = order_u(index);
      if (u != CUT_U) begin
        put(header(0, u, 1'b0));
        put_sums(0, u);
      end
    end
    no_landing_yet(earlier, "dump 0");
    put(header(0, order_u(31), 1'b0));
    put_sums(0, order_u(31));
    wait_landed(earlier + 1, 200.0e6);
    if (landed != earlier + 1) fail("dump 0 did not land after its last channel");
    else check_dump(0, kept);
  endtask

  // A reacquisition in block B(1) + 6 discards the last short integration of
  // dump 0 in every channel with s above 6, so dump 0 never lands, and the
  // restart closes dump 1 with a lost header alone in every channel. Dump 2
  // opens at once in buffer 0, here with two short integrations per channel
  // in place of at least 64, every opening header still ahead of the first
  // end. The 14 ends of dump 0 must not count for it, so it lands only with
  // its 32nd end, holding both short integrations in every channel.
  localparam int REACQUIRE_BLOCK = 6;

  task automatic run_reacquire_zero();
    bit none [32];
    int earlier, early_ends;

    foreach (none[u]) none[u] = 1'b0;
    start();
    for (int index = 0; index < 32; index++) put_integration(0, order_u(index), 1'b1, 1'b0, 20);
    for (int index = 0; index < 32; index++) begin
      automatic logic [4:0] u = order_u(index);
      if (u[3:0] <= 4'(REACQUIRE_BLOCK)) put_integration(0, u, 1'b0, 1'b1, 21);
    end
    repeat (6000) @(posedge clk_sram);
    if (landed != 0) fail("dump 0 landed without the ends of its late channels");

    for (int u = 0; u < 32; u++) put(header_of(1, 5'(u), 1'b1, 1'b1, 1'b1));
    wait_landed(1, 200.0e6);
    if (landed != 1) fail($sformatf("%0d landings after the closing headers of dump 1, 1 expected", landed));
    else check_dump(1, none);

    earlier = landed;
    early_ends = 0;
    for (int index = 0; index < 32; index++) put_integration(2, order_u(index), 1'b1, 1'b0, 22);
    for (int index = 0; index < 31; index++) begin
      put_integration(2, order_u(index), 1'b0, 1'b1, 23);
      if (landed != earlier && early_ends == 0) early_ends = index + 1;
    end
    no_landing_yet(earlier, "dump 2");
    if (early_ends != 0) fail($sformatf("dump 2 was reported landed by its end %0d of 32", early_ends));
    put_integration(2, order_u(31), 1'b0, 1'b1, 23);
    wait_landed(earlier + 1, 200.0e6);
    if (landed != earlier + 1)
      fail($sformatf("%0d landings after the last end of dump 2, 1 expected", landed - earlier));
    else check_every_sum(2, '{22, 23});
  endtask

  // A core reset cuts the short integration of u = 8 in dump 2, in buffer 0,
  // and the first header after it is the lost header of u = 8 in the new
  // dump 0, as with RUN cleared about the reset. That header ends u = 8 in
  // dump 0, which must land with the 32nd end, u = 8 reading as zeros.
  task automatic run_core_cut_lost();
    bit kept [32];
    int earlier;

    start();
    whole_dump(0, 0);
    whole_dump(1, 1);
    for (int index = 0; index < 16; index++) put_integration(2, order_u(index), 1'b1, 1'b1, 2);
    put(header(2, CUT_U, 1'b0));
    for (int product = 0; product < PRODUCTS / 2; product++) put(sum_word(2, CUT_U, product));
    repeat (6000) @(posedge clk_sram);
    if (landed != 2) fail("the abandoned dump 2 landed");
    core_reset();

    earlier = landed;
    foreach (kept[u]) kept[u] = 1'b1;
    kept[CUT_U] = 1'b0;
    put(header(0, CUT_U, 1'b1));
    for (int index = 17; index < 47; index++) begin
      automatic logic [4:0] u = order_u(index % 32);
      put(header(0, u, 1'b0));
      put_sums(0, u);
    end
    no_landing_yet(earlier, "dump 0");
    put(header(0, order_u(15), 1'b0));
    put_sums(0, order_u(15));
    wait_landed(earlier + 1, 200.0e6);
    if (landed != earlier + 1)
      fail($sformatf("%0d landings after the last end of dump 0, 1 expected", landed - earlier));
    else check_dump(0, kept);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "lost_header";
    if (test inside {"lost_header", "copy", "orphan", "orphan_lost"}) run_test();
    else if (test == "lost_opening") run_lost_opening();
    else if (test == "reopen") run_reopen();
    else if (test == "short_zero") run_short_zero();
    else if (test inside {"core_zero", "core_zero_sram", "core_zero_late"}) run_core_zero();
    else if (test == "zero_unlanded") run_zero_unlanded();
    else if (test == "core_busy") run_core_busy();
    else if (test == "core_lost_first") run_core_lost_first();
    else if (test == "reacquire_zero") run_reacquire_zero();
    else if (test == "core_cut_lost") run_core_cut_lost();
    else fail($sformatf("unknown test %s", test));
    if (errors == 0) $display("PASS sram_reset_landing_%s", test);
    $finish;
  end

endmodule
