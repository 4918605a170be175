// Both SRAM controllers with their SRAMs: a core reset between their landings of one dump
module tb_sram_core_landing;
  timeunit 1ps; timeprecision 1ps;

  // Every dump holds one short integration per channel, each header with
  // first_of_dump and last_of_dump, drained in the order u = 16 half + s in
  // both controllers side by side. Dump 2 lands in SRAM 0, and the core reset
  // falls while SRAM 1 has taken the header and half the sums of its last
  // channel, u = 31:
  //   split        as above
  //   split_odd    the same in dump 1, whose buffer the new dump 0 does not share
  //   split_queued SRAM 1 is one channel behind, in u = 15, and the reset
  //                takes the rest of it and the header of u = 31 out of the FIFO
  // The new dump 0 then holds one short integration per channel in both. It
  // must land in each controller with its 32nd end and not before, with one
  // summed short integration and its sums in every channel, and the two
  // controllers must have reported the same number of landed dumps.

  logic clk_sram = 0, clk_cap = 0, clk_core = 0, clk_ctrl = 0;
  always #4167 clk_sram = !clk_sram;
  initial begin #6000; forever #4167 clk_cap = !clk_cap; end
  always #5556 clk_core = !clk_core;
  always #10000 clk_ctrl = !clk_ctrl;

  localparam int PRODUCTS = 544;
  localparam int SHADOW_ADDRESS = 2 * 2 * 32 * PRODUCTS;
  localparam logic [4:0] LAST_U = 5'd31;

  logic [2:0] rst_n = 0, rst_core_n = 0, rst_ctrl_n = 0, rst_link_n = 0;

  logic        drain_valid [2], drain_ready [2];
  logic [63:0] drain_data [2];
  logic        req_valid [2], resp_valid [2], resp_stale [2];
  logic [2:0]  req_ready [2];
  logic [16:0] req_data [2];
  logic [63:0] resp_data [2];
  logic        dump_ready_toggle [2];
  logic [4:0]  held_channel [2];
  logic [33:0] held_word [2];
  logic        readout = 0;
  logic [2:0]  restore_done [2], restore_ok [2];

  initial
    for (int k = 0; k < 2; k++) begin
      drain_valid[k] = 1'b0;
      drain_data[k] = '0;
      req_valid[k] = 1'b0;
      req_data[k] = '0;
      held_channel[k] = '0;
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

  // one controller and its pipelined SRAM, data two edges after the command
  for (genvar k = 0; k < 2; k++) begin : g_sram
    logic        sram_clk, ce_n, we_n, oe_n, adv_n, dq_oe;
    logic [16:0] sram_a;
    logic [35:0] dq_o, dq_i;
    logic [35:0] memory [1 << 17];
    logic [16:0] command_a [4];
    logic        command_read [4], command_write [4];
    /* verilator lint_off UNUSEDSIGNAL */
    logic [95:0] restore_data;
    logic        corrected, uncorrectable, compare_mismatch, retry_failed, resp_corrected, resp_uncorrectable;
    logic [1:0]  fifo_corrected, fifo_uncorrectable;
    logic [35:0] dq_release;
    /* verilator lint_on UNUSEDSIGNAL */

    sram_ctrl #(.INDEX(k), .FORWARD_CLOCK(0)) u_ctrl (
      .clk_sram, .clk_cap, .rst_n, .rst_n_voted(rst_n[0]), .clk_core, .rst_core_n, .drain_valid(drain_valid[k]),
      .drain_data(drain_data[k]), .drain_ready(drain_ready[k]), .clk_ctrl, .rst_ctrl_n, .rst_link_n,
      .req_valid(req_valid[k]), .req_ready(req_ready[k]), .req_data(req_data[k]), .resp_valid(resp_valid[k]),
      .resp_ready(1'b1), .resp_data(resp_data[k]), .resp_corrected, .resp_uncorrectable,
      .resp_stale(resp_stale[k]), .dump_ready_toggle(dump_ready_toggle[k]), .held_channel(held_channel[k]),
      .held_word(held_word[k]), .readout, .scrub_off(1'b0), .run(1'b1), .shadow_data(96'h0),
      .shadow_write(1'b0), .restore_done(restore_done[k]), .restore_ok(restore_ok[k]), .restore_data, .sram_clk,
      .sram_a, .sram_ce_n(ce_n), .sram_we_n(we_n), .sram_oe_n(oe_n), .sram_adv_n(adv_n), .sram_dq_o(dq_o),
      .sram_dq_release(dq_release), .sram_dq_oe(dq_oe), .sram_dq_i(dq_i), .corrected, .uncorrectable,
      .compare_mismatch, .retry_failed, .fifo_corrected, .fifo_uncorrectable
    );

    always @(negedge clk_sram) begin
      for (int j = 3; j > 0; j--) begin
        command_a[j] = command_a[j-1];
        command_read[j] = command_read[j-1];
        command_write[j] = command_write[j-1];
      end
      command_a[0] = sram_a;
      command_read[0] = !ce_n && we_n;
      command_write[0] = !ce_n && !we_n;
      if (command_write[2] && dq_oe) memory[command_a[2]] = dq_o;
      dq_i = command_read[3] ? memory[command_a[3]] : 36'hFFFFFFFFF;
    end

    task automatic fill();
      for (int i = 0; i < (1 << 17); i++) memory[i] = 36'(i * 32'h9E3779B9 + k);
      {memory[SHADOW_ADDRESS + 1], memory[SHADOW_ADDRESS]} = record_low;
      {memory[SHADOW_ADDRESS + 3], memory[SHADOW_ADDRESS + 2]} = record_high;
    endtask
  end

  string test;
  int errors = 0;

  task automatic fail(string what);
    errors++;
    if (errors <= 20) $display("FAIL at %0.3f us: %s", $realtime / 1.0e6, what);
  endtask

  // landed dumps of each controller, counted on the SRAM clock
  int landed [2] = '{0, 0};
  logic toggle_seen [2] = '{1'b0, 1'b0};
  bit counting = 0;

  always @(posedge clk_sram)
    if (counting)
      for (int k = 0; k < 2; k++)
        if (dump_ready_toggle[k] !== toggle_seen[k]) begin
          toggle_seen[k] = dump_ready_toggle[k];
          landed[k]++;
          $display("sram%0d dump_ready_toggle at %0.3f us, landing %0d", k, $realtime / 1.0e6, landed[k]);
        end

  // drain words of controller k
  function automatic logic [63:0] header(int k, int dump, logic [4:0] u);
    logic [63:0] w;
    w = '0;
    w[63] = 1'b1;
    w[47:42] = {u[4], 1'(k), u[3:0]};
    w[19] = 1'b1;
    w[18:3] = 16'(dump);
    w[2] = 1'(dump);
    w[1] = 1'b1;
    return w;
  endfunction

  function automatic logic [31:0] sum_of(int k, int tag, int u, int product);
    return 32'(tag * 32'h2545F491 + u * 32'h01000193 + product * 32'h9E3779B1 + k * 32'h7F4A7C15 + 32'h5bd1);
  endfunction

  function automatic logic [63:0] sum_word(int k, int tag, logic [4:0] u, int product);
    logic [63:0] w;
    w = '0;
    w[47:42] = {u[4], 1'(k), u[3:0]};
    w[41:32] = 10'(product);
    w[31:0] = sum_of(k, tag, int'(u), product);
    return w;
  endfunction

  // a word taken when drain_ready is seen with it
  task automatic put(int k, logic [63:0] w);
    @(negedge clk_core);
    drain_data[k] = w;
    drain_valid[k] = 1'b1;
    @(posedge clk_core);
    while (!drain_ready[k]) @(posedge clk_core);
    #1;
    drain_valid[k] = 1'b0;
  endtask

  function automatic logic [4:0] order_u(int index);
    return 5'(16 * (index % 2) + index / 2);
  endfunction

  // a whole short integration, or its header and the first sums only
  task automatic put_integration(int k, int dump, logic [4:0] u, int tag, int sums);
    put(k, header(k, dump, u));
    for (int product = 0; product < sums; product++) put(k, sum_word(k, tag, u, product));
  endtask

  task automatic put_channels(int k, int dump, int tag, int first_index, int last_index);
    for (int index = first_index; index <= last_index; index++) put_integration(k, dump, order_u(index), tag, PRODUCTS);
  endtask

  // both controllers, side by side
  task automatic put_both(int dump, int tag, int first_index, int last_index);
    fork
      put_channels(0, dump, tag, first_index, last_index);
      put_channels(1, dump, tag, first_index, last_index);
    join
  endtask

  task automatic wait_landed(int k, int count, realtime limit);
    realtime waited;
    waited = $realtime;
    while (landed[k] < count && $realtime - waited < limit) @(posedge clk_sram);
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

  task automatic read_held(int k, logic [4:0] u, output logic [33:0] word);
    @(negedge clk_ctrl);
    held_channel[k] = u;
    @(negedge clk_ctrl);
    @(negedge clk_ctrl);
    word = held_word[k];
  endtask

  task automatic read_sum(int k, int dump, logic [4:0] u, int product, output logic [63:0] data,
                          output logic stale);
    int wait_cycles = 0;
    @(negedge clk_ctrl);
    while (!(&req_ready[k])) @(negedge clk_ctrl);
    req_data[k] = {2'(dump), u, 10'(product)};
    req_valid[k] = 1'b1;
    @(negedge clk_ctrl);
    req_valid[k] = 1'b0;
    while (!resp_valid[k] && wait_cycles < 200) begin
      @(negedge clk_ctrl);
      wait_cycles++;
    end
    if (!resp_valid[k]) begin
      fail($sformatf("sram%0d: no answer to the read of dump %0d u %0d product %0d", k, dump, u, product));
      data = 'x;
      stale = 1'bx;
      return;
    end
    data = resp_data[k];
    stale = resp_stale[k];
    @(negedge clk_ctrl);
  endtask

  // The held counts and every sum of the dump that landed last in controller
  // k, one short integration of the tag in every channel
  task automatic check_dump(int k, int dump, int tag);
    logic [63:0] data, expected;
    logic [33:0] word;
    logic [31:0] sum;
    logic stale;
    int sum_wrong = 0, count_wrong = 0, stale_reads = 0;

    readout = 1'b1;
    for (int u = 0; u < 32; u++) begin
      read_held(k, 5'(u), word);
      if (word[25:0] != {13'd0, 13'd1}) begin
        count_wrong++;
        if (count_wrong <= 4)
          fail($sformatf("sram%0d dump %0d u %0d: summed count %0d and dropped count %0d, expected 1 and 0", k,
                         dump, u, word[12:0], word[25:13]));
      end
      for (int product = 0; product < PRODUCTS; product++) begin
        sum = sum_of(k, tag, u, product);
        expected = {{16{sum[15]}}, sum[15:0], {16{sum[31]}}, sum[31:16]};
        read_sum(k, dump, 5'(u), product, data, stale);
        if (stale) stale_reads++;
        if (data !== expected) begin
          sum_wrong++;
          if (sum_wrong <= 4)
            fail($sformatf("sram%0d dump %0d u %0d product %0d reads %h, expected %h", k, dump, u, product, data,
                           expected));
        end
      end
    end
    readout = 1'b0;
    $display("sram%0d dump %0d: %0d sums read, wrong sums %0d, wrong counts %0d, stale %0d", k, dump,
             32 * PRODUCTS, sum_wrong, count_wrong, stale_reads);
    if (stale_reads != 0) fail($sformatf("sram%0d: reads of dump %0d answered stale", k, dump));
  endtask

  task automatic start();
    record = {16'h0, 16'hA5C3, 16'h0, 16'd500, 32'h00000022};
    #1;
    g_sram[0].fill();
    g_sram[1].fill();
    repeat (20) @(posedge clk_ctrl);
    rst_ctrl_n = '1;
    rst_link_n = '1;
    rst_core_n = '1;
    repeat (4) @(posedge clk_ctrl);
    rst_n = '1;
    counting = 1;
    repeat (4000) @(posedge clk_sram);
    for (int k = 0; k < 2; k++)
      if (restore_done[k] != 3'b111 || restore_ok[k] != 3'b111)
        fail($sformatf("sram%0d: the shadow restore did not pass (done %b, ok %b)", k, restore_done[k],
                       restore_ok[k]));
  endtask

  task automatic whole_dump(int dump, int tag);
    int earlier [2];
    earlier = landed;
    put_both(dump, tag, 0, 31);
    for (int k = 0; k < 2; k++) begin
      wait_landed(k, earlier[k] + 1, 200.0e6);
      if (landed[k] != earlier[k] + 1) fail($sformatf("sram%0d: dump %0d did not land once", k, dump));
    end
  endtask

  task automatic run_split();
    int split_dump, earlier [2], ends_31 [2];

    split_dump = test == "split_odd" ? 1 : 2;
    start();
    for (int dump = 0; dump < split_dump; dump++) whole_dump(dump, dump);

    // SRAM 0 lands the dump while SRAM 1 is still in its last channel, or in the one before
    earlier = landed;
    fork
      put_channels(0, split_dump, split_dump, 0, 31);
      begin
        if (test == "split_queued") begin
          put_channels(1, split_dump, split_dump, 0, 29);
          put_integration(1, split_dump, order_u(30), split_dump, PRODUCTS / 2);
        end else begin
          put_channels(1, split_dump, split_dump, 0, 30);
          put_integration(1, split_dump, LAST_U, split_dump, PRODUCTS / 2);
        end
      end
    join
    wait_landed(0, earlier[0] + 1, 200.0e6);
    if (landed[0] != earlier[0] + 1) fail($sformatf("sram0 did not land dump %0d", split_dump));
    if (landed[1] != earlier[1]) fail($sformatf("sram1 landed dump %0d before its last channel", split_dump));
    core_reset();
    repeat (2000) @(posedge clk_sram);

    // the new dump 0, its first header after the reset cutting SRAM 1's short integration
    put_both(0, 10, 0, 30);
    repeat (6000) @(posedge clk_sram);
    ends_31 = landed;
    $display("after 31 ends of the new dump 0: sram0 %0d landings, sram1 %0d (%0d and %0d before dump %0d)",
             ends_31[0], ends_31[1], earlier[0], earlier[1], split_dump);
    put_both(0, 10, 31, 31);
    for (int k = 0; k < 2; k++) wait_landed(k, ends_31[k] + 1, 200.0e6);
    repeat (2000) @(posedge clk_sram);
    $display("after 32 ends of the new dump 0: sram0 %0d landings, sram1 %0d", landed[0], landed[1]);

    for (int k = 0; k < 2; k++)
      if (landed[k] != ends_31[k] + 1)
        fail($sformatf("sram%0d: %0d landings at the 32nd end of the new dump 0, expected one", k,
                       landed[k] - ends_31[k]));
      else
        check_dump(k, 0, 10);
    if (landed[0] != landed[1])
      fail($sformatf("the controllers report %0d and %0d landed dumps", landed[0], landed[1]));
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "split";
    if (test inside {"split", "split_odd", "split_queued"}) run_split();
    else fail($sformatf("unknown test %s", test));
    if (errors == 0) $display("PASS sram_core_landing_%s", test);
    $finish;
  end

endmodule
