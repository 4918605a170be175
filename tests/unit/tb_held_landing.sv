// Held count store of one SRAM controller at a landing: the writes against the landed-dump toggle
module tb_held_landing;
  timeunit 1ps; timeprecision 1ps;

  // Two short integrations of each of the controller's 32 channels land one
  // dump. Every word of the held store must hold the landed counts when
  // dump_ready_toggle changes, and a control-side reader that follows the
  // toggle through two flip-flops must read them. The scrubber runs.
  logic clk_sram = 0, clk_cap = 0, clk_core = 0, clk_ctrl = 0;
  always #4167 clk_sram = !clk_sram;
  initial begin #6000; forever #4167 clk_cap = !clk_cap; end
  always #5556 clk_core = !clk_core;
  always #10000 clk_ctrl = !clk_ctrl;

  logic [2:0] rst_n = 0, rst_core_n = 0, rst_ctrl_n = 0, rst_link_n = 0;
  logic       drain_valid = 0, drain_ready;
  logic [63:0] drain_data = 0;
  logic [5:0]  held_channel = 0;
  logic [33:0] held_word;
  logic        dump_ready_toggle;
  logic        sram_clk, ce_n, we_n, oe_n, adv_n, dq_oe;
  logic [16:0] sram_a;
  logic [35:0] dq_o, dq_i;

  sram_ctrl #(.INDEX(0), .FORWARD_CLOCK(0)) u_ctrl (
    .clk_sram, .clk_cap, .rst_n, .rst_n_voted(rst_n[0]), .clk_core, .rst_core_n, .drain_valid, .drain_data,
    .drain_ready, .clk_ctrl, .rst_ctrl_n, .rst_link_n, .req_valid(1'b0), .req_ready(), .req_data(17'h0),
    .resp_valid(), .resp_ready(1'b1), .resp_data(), .resp_corrected(), .resp_uncorrectable(), .resp_stale(),
    .dump_ready_toggle, .held_channel, .held_word, .readout(1'b0), .scrub_off(1'b0), .run(1'b1),
    .shadow_data(96'h0), .shadow_write(1'b0), .restore_done(), .restore_ok(), .restore_data(),
    .sram_clk, .sram_a, .sram_ce_n(ce_n), .sram_we_n(we_n), .sram_oe_n(oe_n), .sram_adv_n(adv_n),
    .sram_dq_o(dq_o), .sram_dq_oe(dq_oe), .sram_dq_i(dq_i), .corrected(), .uncorrectable(),
    .compare_mismatch(), .retry_failed(), .fifo_corrected(), .fifo_uncorrectable()
  );

  // pipelined SRAM, as in the controller's other testbenches
  logic [35:0] memory [1 << 17];
  logic [16:0] cmd_a [4];
  logic        cmd_read [4], cmd_write [4];
  initial for (int i = 0; i < (1 << 17); i++) memory[i] = 36'(i * 32'h9E3779B9);
  always @(negedge clk_sram) begin
    for (int k = 3; k > 0; k--) begin
      cmd_a[k] = cmd_a[k-1];
      cmd_read[k] = cmd_read[k-1];
      cmd_write[k] = cmd_write[k-1];
    end
    cmd_a[0] = sram_a;
    cmd_read[0] = !ce_n && we_n;
    cmd_write[0] = !ce_n && !we_n;
    if (cmd_write[2] && dq_oe) memory[cmd_a[2]] = dq_o;
    dq_i = cmd_read[3] ? memory[cmd_a[3]] : 36'hFFFFFFFFF;
  end

  // decode of a stored word
  function automatic logic [33:0] stored(int u);
    return u_ctrl.u_held.store[u];
  endfunction

  logic [63:0] check_decoded [32];
  logic        check_corrected [32], check_bad [32];

  for (genvar g = 0; g < 32; g++) begin : g_check
    logic [33:0] word;
    assign word = stored(g);
    secded72_dec u_decode (
      .code({word[33:26], 19'h0, word[25:13], 19'h0, word[12:0]}),
      .data(check_decoded[g]), .corrected(check_corrected[g]), .uncorrectable(check_bad[g])
    );
  end

  logic [63:0] read_decoded;
  logic        read_corrected, read_bad;

  secded72_dec u_read_decode (
    .code({held_word[33:26], 19'h0, held_word[25:13], 19'h0, held_word[12:0]}),
    .data(read_decoded), .corrected(read_corrected), .uncorrectable(read_bad)
  );

  int errors = 0;

  task automatic fail(string what);
    errors++;
    if (errors <= 20) $display("FAIL %0t: %s", $time, what);
  endtask

  // landing writes and the toggle
  // The change of the toggle is seen at the SRAM edge after the one that makes
  // it, so a write before that edge is more than a cycle before the change.
  int  snap_writes = 0, toggles = 0;
  longint last_snap = 0, toggle_time = 0, gap = 0;
  logic toggle_seen = 0;
  int  expect_summed = 2, expect_dropped = 0;

  always @(posedge clk_sram) begin
    if (&rst_n && u_ctrl.u_held.snap_write) begin
      snap_writes++;
      last_snap = $time;
    end
    if (&rst_n && dump_ready_toggle !== toggle_seen) begin
      toggle_seen = dump_ready_toggle;
      toggles++;
      toggle_time = $time;
      gap = toggle_time - last_snap;
      #1;
      $display("toggle seen at %0d ps, last snapshot write %0d ps before, %0d snapshot writes", toggle_time,
               gap, snap_writes);
      for (int u = 0; u < 32; u++)
        if (check_bad[u] || check_corrected[u] || check_decoded[u][12:0] != 13'(expect_summed)
            || check_decoded[u][44:32] != 13'(expect_dropped))
          fail($sformatf("at the toggle word %0d holds summed %0d dropped %0d%s", u, check_decoded[u][12:0],
                         check_decoded[u][44:32], check_bad[u] ? " uncorrectable" : ""));
    end
  end

  // control side: the toggle through two flip-flops, then every word read by channel
  logic [2:0] toggle_sync = 0;
  int         reads = 0;

  always @(posedge clk_ctrl) toggle_sync <= {toggle_sync[1:0], dump_ready_toggle};

  initial begin
    forever begin
      @(posedge clk_ctrl);
      if (toggle_sync[2] != toggle_sync[1]) begin
        for (int u = 0; u < 32; u++) begin
          @(negedge clk_ctrl);
          held_channel = 6'(u);
          @(posedge clk_ctrl);
          #1000;
          reads++;
          if (read_bad || read_decoded[12:0] != 13'(expect_summed) || read_decoded[44:32] != 13'(expect_dropped))
            fail($sformatf("control side read channel %0d as summed %0d dropped %0d", u, read_decoded[12:0],
                           read_decoded[44:32]));
        end
      end
    end
  end

  // drain traffic: two short integrations of each channel
  function automatic logic [63:0] header(logic [5:0] chan, logic first, logic last);
    logic [63:0] w;
    w = '0;
    w[63] = 1'b1;
    w[47:42] = chan;
    w[1] = first;
    w[19] = last;
    return w;
  endfunction

  task automatic put(logic [63:0] w);
    @(negedge clk_core);
    drain_data = w;
    drain_valid = 1'b1;
    @(posedge clk_core);
    while (!drain_ready) @(posedge clk_core);
    @(negedge clk_core);
    drain_valid = 1'b0;
    repeat (2) @(posedge clk_core);
  endtask

  initial begin
    void'($urandom(11));
    repeat (20) @(posedge clk_ctrl);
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
        for (int p = 0; p < 544; p++) begin
          logic [63:0] w;
          w = '0;
          w[47:42] = chan;
          w[41:32] = 10'(p);
          w[31:0] = $urandom;
          put(w);
        end
      end
    repeat (6000) @(posedge clk_sram);
    $display("toggles %0d, snapshot writes %0d, control-side reads %0d", toggles, snap_writes, reads);
    if (toggles != 1 || reads != 32) fail("the dump did not land once with one readout of its counts");
    if (toggles == 1 && gap <= 8334) fail("a snapshot write came at or after the toggle's change");
    if (errors == 0) $display("PASS held_landing_order");
    else $display("FAIL held_landing_order: %0d errors", errors);
    $finish;
  end

endmodule
