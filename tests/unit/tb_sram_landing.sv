// SRAM controller 0 alone with its SRAM: dump landing across an SRAM reset, and the scrub walk while stopped
module tb_sram_landing;
  timeunit 1ps; timeprecision 1ps;

  // Tests:
  //   reset_pause  dump 0 of every channel is one short integration, drained in the order of
  //                s = u mod 16 after the boundary; an SRAM reset falls between the landing
  //                of u = 21 and the header of u = 6
  //   reset_cut    the same, with the reset in the middle of the sums of u = 24, which the
  //                drain then sends on
  //   scrub        no drain traffic with RUN clear, and every word of both buffers and the
  //                shadow must be read within the walk time of the specification
  logic clk_sram = 0, clk_cap = 0, clk_core = 0, clk_ctrl = 0;
  always #4167 clk_sram = !clk_sram;
  initial begin #6000; forever #4167 clk_cap = !clk_cap; end
  always #5556 clk_core = !clk_core;
  always #10000 clk_ctrl = !clk_ctrl;

  localparam int PRODUCTS = 544;
  localparam int BUFFER_WORDS = 2 * 32 * PRODUCTS;
  localparam int SHADOW_ADDRESS = 2 * BUFFER_WORDS;
  localparam int LAST_ADDRESS = SHADOW_ADDRESS + 3;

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

  // RUN set for the landings, clear for the scrub walk
  logic        run;

  sram_ctrl #(.INDEX(0), .FORWARD_CLOCK(0)) u_ctrl (
    .clk_sram, .clk_cap, .rst_n, .rst_n_voted, .clk_core, .rst_core_n, .drain_valid, .drain_data, .drain_ready,
    .clk_ctrl, .rst_ctrl_n, .rst_link_n, .req_valid, .req_ready, .req_data, .resp_valid, .resp_ready(1'b1),
    .resp_data, .resp_corrected, .resp_uncorrectable, .resp_stale, .dump_ready_toggle, .held_channel, .held_word,
    .readout, .scrub_off(1'b0), .run, .shadow_data(96'h0), .shadow_write(1'b0), .restore_done, .restore_ok,
    .restore_data, .sram_clk, .sram_a, .sram_ce_n(ce_n), .sram_we_n(we_n), .sram_oe_n(oe_n),
    .sram_adv_n(adv_n), .sram_dq_o(dq_o), .sram_dq_oe(dq_oe), .sram_dq_i(dq_i), .corrected, .uncorrectable,
    .compare_mismatch, .retry_failed, .fifo_corrected, .fifo_uncorrectable
  );

  // pipelined SRAM, data two edges after the command, and the words each read touched
  logic [35:0] memory [1 << 17];
  logic [16:0] command_a [4];
  logic        command_read [4], command_write [4];
  bit          read_seen [LAST_ADDRESS + 1];
  int          reads = 0, writes = 0, stray = 0;

  always @(negedge clk_sram) begin
    for (int k = 3; k > 0; k--) begin
      command_a[k] = command_a[k-1];
      command_read[k] = command_read[k-1];
      command_write[k] = command_write[k-1];
    end
    command_a[0] = sram_a;
    command_read[0] = !ce_n && we_n;
    command_write[0] = !ce_n && !we_n;
    if (command_read[0] || command_write[0]) begin
      if (int'(sram_a) > LAST_ADDRESS) stray++;
      else if (command_read[0]) read_seen[sram_a] = 1'b1;
      if (command_read[0]) reads++;
      else writes++;
    end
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
  realtime landed_at = 0;
  logic toggle_seen = 0;
  bit counting = 0;

  always @(posedge clk_sram)
    if (counting && dump_ready_toggle !== toggle_seen) begin
      toggle_seen = dump_ready_toggle;
      landed++;
      landed_at = $realtime;
    end

  // drain words
  function automatic logic [63:0] header(logic [4:0] u, logic first, logic last);
    logic [63:0] w;
    w = '0;
    w[63] = 1'b1;
    w[47:42] = {u[4], 1'b0, u[3:0]};
    w[19] = last;
    w[1] = first;
    return w;
  endfunction

  function automatic logic [31:0] sum_of(int u, int product);
    return 32'(u * 32'h01000193 + product * 32'h9E3779B1 + 32'h5bd1);
  endfunction

  function automatic logic [63:0] sum_word(logic [4:0] u, int product);
    logic [63:0] w;
    w = '0;
    w[47:42] = {u[4], 1'b0, u[3:0]};
    w[41:32] = 10'(product);
    w[31:0] = sum_of(int'(u), product);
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

  // +no_reset runs the traffic alone, to see the bench pass
  task automatic sram_reset();
    if ($test$plusargs("no_reset")) return;
    @(posedge clk_ctrl);
    rst_n = '0;
    // 32 control cycles, as a SOFT_RESET write holds it
    repeat (32) @(posedge clk_ctrl);
    rst_n = '1;
    $display("SRAM reset from %0.3f us", $realtime / 1.0e6 - 0.64);
  endtask

  // one readout read of dump 0, taken at a control edge with every ready flag up
  task automatic read_sum(logic [4:0] u, int product, output logic [63:0] data, output logic stale);
    int wait_cycles = 0;
    @(negedge clk_ctrl);
    while (!(&req_ready)) @(negedge clk_ctrl);
    req_data = {2'd0, u, 10'(product)};
    req_valid = 1'b1;
    @(negedge clk_ctrl);
    req_valid = 1'b0;
    while (!resp_valid && wait_cycles < 200) begin
      @(negedge clk_ctrl);
      wait_cycles++;
    end
    if (!resp_valid) begin
      fail($sformatf("no answer to the read of u %0d product %0d", u, product));
      data = 'x;
      stale = 1'bx;
      return;
    end
    data = resp_data;
    stale = resp_stale;
    @(negedge clk_ctrl);
  endtask

  task automatic read_held(logic [4:0] u, output logic [33:0] word);
    @(negedge clk_ctrl);
    held_channel = {1'b0, u};
    @(negedge clk_ctrl);
    @(negedge clk_ctrl);
    word = held_word;
  endtask

  task automatic start(bit zero);
    // zero is a codeword
    for (int i = 0; i < (1 << 17); i++) memory[i] = zero ? 36'h0 : 36'(i * 32'h9E3779B9);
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

  // Dump 0 lands after the boundary with one short integration per channel, the
  // two channels of each s in turn. Those that land before the reset lose their
  // sums and read zero, the one the reset cuts reads zero, and those after it are
  // written fresh. The dump must land all the same and be read out so.
  task automatic landing(bit cut);
    localparam int RESET_S = 5;
    localparam int CUT_U = 24;
    localparam int CUT_AFTER = 300;
    bit kept [32];
    logic [63:0] data;
    logic [33:0] word;
    logic stale;
    realtime last_sum = 0;
    int zero_wrong = 0, sum_wrong = 0, count_wrong = 0, stale_reads = 0;

    start(1'b0);
    for (int s = 0; s < 16; s++)
      for (int half = 0; half < 2; half++) begin
        automatic logic [4:0] u = 5'(16 * half + s);
        if (!cut && s == RESET_S + 1 && half == 0) begin
          repeat (400) @(posedge clk_sram);
          sram_reset();
        end
        kept[u] = s > (cut ? CUT_U - 16 : RESET_S) || $test$plusargs("no_reset");
        put(header(u, 1'b1, 1'b1));
        for (int product = 0; product < PRODUCTS; product++) begin
          put(sum_word(u, product));
          if (cut && u == 5'(CUT_U) && product == CUT_AFTER) begin
            fork
              sram_reset();
            join_none
          end
        end
        last_sum = $realtime;
      end

    // the last landing, the copy of the counts and the toggle take a few microseconds
    while (landed == 0 && $realtime - last_sum < 200.0e6) @(posedge clk_sram);
    if (landed != 1) begin
      fail($sformatf("dump 0 did not land in the 200 us after the last sum (%0d landings)", landed));
    end else begin
      $display("dump 0 landed %0.3f us after the last sum", (landed_at - last_sum) / 1.0e6);
      readout = 1'b1;
      for (int u = 0; u < 32; u++) begin
        read_held(5'(u), word);
        if (word[12:0] != (kept[u] ? 13'd1 : 13'd0)) begin
          count_wrong++;
          if (count_wrong <= 4) fail($sformatf("u %0d: summed count %0d, expected %0d", u, word[12:0], kept[u]));
        end
        for (int product = 0; product < PRODUCTS; product += 181) begin
          logic [31:0] sum;
          logic [63:0] expected;
          read_sum(5'(u), product, data, stale);
          sum = sum_of(u, product);
          expected = kept[u] ? {{16{sum[15]}}, sum[15:0], {16{sum[31]}}, sum[31:16]} : 64'h0;
          if (stale) stale_reads++;
          if (data !== expected) begin
            if (kept[u]) sum_wrong++;
            else zero_wrong++;
            if (sum_wrong + zero_wrong <= 4)
              fail($sformatf("u %0d product %0d reads %h, expected %h", u, product, data, expected));
          end
        end
      end
      readout = 1'b0;
      $display("channels written after the reset %0d, wrong sums %0d, wrong zeros %0d, wrong counts %0d, stale %0d",
               kept.sum() with (int'(item)), sum_wrong, zero_wrong, count_wrong, stale_reads);
      if (stale_reads != 0) fail("reads of the landed dump answered stale");
    end
    if (stray != 0) fail($sformatf("%0d accesses beyond the shadow", stray));
  endtask

  // With RUN clear and nothing to drain the walk covers both buffers and the
  // shadow within the worst interval of the specification's scrubbing table.
  task automatic scrub();
    localparam real WALK_PS = 1.80e9;
    localparam real EARLY_PS = 100.0e6;
    int buffer_words [2];
    int shadow_words, missing;
    realtime started;

    start(1'b1);
    foreach (read_seen[i]) read_seen[i] = 1'b0;
    started = $realtime;
    #(EARLY_PS);
    buffer_words = '{0, 0};
    for (int i = 0; i < SHADOW_ADDRESS; i++) if (read_seen[i]) buffer_words[i / BUFFER_WORDS]++;
    $display("first 100 us: %0d reads, buffer 0 words %0d, buffer 1 words %0d", reads, buffer_words[0],
             buffer_words[1]);
    while ($realtime - started < WALK_PS) begin
      #(1.0e9);
      missing = 0;
      foreach (read_seen[i]) if (!read_seen[i]) missing++;
      if (missing == 0) break;
    end
    buffer_words = '{0, 0};
    shadow_words = 0;
    missing = 0;
    foreach (read_seen[i]) begin
      if (!read_seen[i]) missing++;
      else if (i < SHADOW_ADDRESS) buffer_words[i / BUFFER_WORDS]++;
      else shadow_words++;
    end
    $display("after %0.2f ms: %0d reads, %0d writes; words read: buffer 0 %0d of %0d, buffer 1 %0d of %0d, shadow %0d of 4",
             ($realtime - started) / 1.0e9, reads, writes, buffer_words[0], BUFFER_WORDS, buffer_words[1],
             BUFFER_WORDS, shadow_words);
    if (missing != 0) fail($sformatf("%0d words of the buffers and the shadow not read within %0.2f ms", missing,
                                     WALK_PS / 1.0e9));
    if (stray != 0) fail($sformatf("%0d accesses beyond the shadow", stray));
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "reset_pause";
    run = test != "scrub";
    case (test)
      "reset_pause": landing(1'b0);
      "reset_cut": landing(1'b1);
      "scrub": scrub();
      default: fail($sformatf("unknown test %s", test));
    endcase
    if (errors == 0) $display("PASS sram_landing_%s", test);
    $finish;
  end

endmodule
