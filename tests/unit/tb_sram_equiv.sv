// A reference SRAM controller and the current one side by side, every output compared each cycle
module tb_sram_equiv;
  timeunit 1ps; timeprecision 1ps;
  logic clk_sram = 0, clk_cap = 0, clk_core = 0, clk_ctrl = 0;
  always #4167 clk_sram = !clk_sram;
  initial begin #6000; forever #4167 clk_cap = !clk_cap; end
  always #5556 clk_core = !clk_core;
  always #10000 clk_ctrl = !clk_ctrl;

  logic [2:0] rst_n = 0, rst_core_n = 0, rst_ctrl_n = 0, rst_link_n = 0;
  logic rst_n_voted;
  assign rst_n_voted = rst_n[0];

  logic drain_valid = 0; logic [63:0] drain_data = 0;
  logic req_valid = 0; logic [16:0] req_data = 0; logic resp_ready = 0;
  logic scrub_off = 0; logic [95:0] shadow_data = 0; logic shadow_write = 0;
  logic [4:0] held_channel = 0; logic readout = 0;
  logic [35:0] dq_i = '1;

`define OUTS(p) \
  logic p``drain_ready, p``req_ready, p``resp_valid, p``resp_corrected, p``resp_uncorrectable, p``resp_stale; \
  logic [63:0] p``resp_data; logic p``dump_ready_toggle; logic [33:0] p``held_word; \
  logic p``restore_done, p``restore_ok; logic [95:0] p``restore_data; logic p``sram_clk; logic [16:0] p``sram_a; \
  logic p``ce_n, p``we_n, p``oe_n, p``adv_n; logic [35:0] p``dq_o; logic p``dq_oe; \
  logic p``corrected, p``uncorrectable, p``compare_mismatch, p``retry_failed; logic [1:0] p``fifo_corrected, p``fifo_uncorrectable;

  `OUTS(r_)
  `OUTS(n_)

`define DUT(M, p) \
  M #(.INDEX(0), .FORWARD_CLOCK(0)) u_``p ( \
    .clk_sram, .clk_cap, .rst_n, .rst_n_voted, .clk_core, .rst_core_n, .drain_valid, .drain_data, \
    .drain_ready(p``drain_ready), .clk_ctrl, .rst_ctrl_n, .rst_link_n, .req_valid, .req_ready(p``req_ready), .req_data, \
    .resp_valid(p``resp_valid), .resp_ready, .resp_data(p``resp_data), .resp_corrected(p``resp_corrected), \
    .resp_uncorrectable(p``resp_uncorrectable), .resp_stale(p``resp_stale), .dump_ready_toggle(p``dump_ready_toggle), \
    .held_channel, .held_word(p``held_word), .readout, .scrub_off, .shadow_data, .shadow_write, .restore_done(p``restore_done), \
    .restore_ok(p``restore_ok), .restore_data(p``restore_data), .sram_clk(p``sram_clk), .sram_a(p``sram_a), \
    .sram_ce_n(p``ce_n), .sram_we_n(p``we_n), .sram_oe_n(p``oe_n), .sram_adv_n(p``adv_n), .sram_dq_o(p``dq_o), \
    .sram_dq_oe(p``dq_oe), .sram_dq_i(dq_i), .corrected(p``corrected), .uncorrectable(p``uncorrectable), \
    .compare_mismatch(p``compare_mismatch), .retry_failed(p``retry_failed), .fifo_corrected(p``fifo_corrected), \
    .fifo_uncorrectable(p``fifo_uncorrectable));

  `DUT(sram_ctrl_ref, r_)
  `DUT(sram_ctrl, n_)

  // functional SRAM driven by the reference's pins
  logic [35:0] memory [1 << 17];
  logic [16:0] cmd_a [8]; logic cmd_read [8]; logic cmd_write [8];
  int cycle = 0;
  initial for (int i = 0; i < (1 << 17); i++) memory[i] = 36'(i * 32'h9E3779B9);
  always @(negedge clk_sram) begin
    for (int k = 7; k > 0; k--) begin cmd_a[k] = cmd_a[k-1]; cmd_read[k] = cmd_read[k-1]; cmd_write[k] = cmd_write[k-1]; end
    cmd_a[0] = r_sram_a; cmd_read[0] = !r_ce_n && r_we_n; cmd_write[0] = !r_ce_n && !r_we_n;
    if (cmd_write[2] && r_dq_oe) memory[cmd_a[2]] = r_dq_o;
    dq_i = cmd_read[3] ? memory[cmd_a[3]] : 36'hFFFFFFFFF;
    cycle++;
  end

  // compare
  int mismatches = 0;

  // With +oe_lag=N the design's oe_n may follow the reference's by up to N
  // SRAM clocks, for a comparison across a change of its reset stages.
  int oe_lag = 0;
  logic [3:0] r_oe_history = '1;

  initial void'($value$plusargs("oe_lag=%d", oe_lag));

  always @(posedge clk_sram) r_oe_history <= {r_oe_history[2:0], r_oe_n};

  function automatic logic oe_follows();
    if (r_oe_n === n_oe_n) return 1'b1;
    for (int k = 0; k < oe_lag && k < 4; k++)
      if (r_oe_history[k] === n_oe_n) return 1'b1;
    return 1'b0;
  endfunction

  task automatic compare(string where);
    logic same;
    same = 1;
    if (!(r_drain_ready === n_drain_ready)) begin same = 0; if (mismatches < 3) $display("  term 0: r_drain_ready === n_drain_ready"); end
    if (!(r_req_ready === n_req_ready)) begin same = 0; if (mismatches < 3) $display("  term 1: r_req_ready === n_req_ready"); end
    if (!(r_resp_valid === n_resp_valid)) begin same = 0; if (mismatches < 3) $display("  term 2: r_resp_valid === n_resp_valid"); end
    if (!(r_resp_data === n_resp_data)) begin same = 0; if (mismatches < 3) $display("  term 3: r_resp_data === n_resp_data"); end
    if (!(r_resp_corrected === n_resp_corrected)) begin same = 0; if (mismatches < 3) $display("  term 4: r_resp_corrected === n_resp_corrected"); end
    if (!(r_resp_uncorrectable === n_resp_uncorrectable)) begin same = 0; if (mismatches < 3) $display("  term 5: r_resp_uncorrectable === n_resp_uncorrectable"); end
    if (!(r_resp_stale === n_resp_stale)) begin same = 0; if (mismatches < 3) $display("  term 6: r_resp_stale === n_resp_stale"); end
    if (!(r_dump_ready_toggle === n_dump_ready_toggle)) begin same = 0; if (mismatches < 3) $display("  term 7: r_dump_ready_toggle === n_dump_ready_toggle"); end
    if (!(r_restore_done === n_restore_done)) begin same = 0; if (mismatches < 3) $display("  term 8: r_restore_done === n_restore_done"); end
    if (!(r_restore_ok === n_restore_ok)) begin same = 0; if (mismatches < 3) $display("  term 9: r_restore_ok === n_restore_ok"); end
    if (!(r_restore_data === n_restore_data)) begin same = 0; if (mismatches < 3) $display("  term 10: r_restore_data === n_restore_data"); end
    if (!(r_sram_a === n_sram_a)) begin same = 0; if (mismatches < 3) $display("  term 11: r_sram_a === n_sram_a"); end
    if (!(r_ce_n === n_ce_n)) begin same = 0; if (mismatches < 3) $display("  term 12: r_ce_n === n_ce_n"); end
    if (!(r_we_n === n_we_n)) begin same = 0; if (mismatches < 3) $display("  term 13: r_we_n === n_we_n"); end
    if (!oe_follows()) begin same = 0; if (mismatches < 3) $display("  term 14: r_oe_n === n_oe_n"); end
    if (!(r_adv_n === n_adv_n)) begin same = 0; if (mismatches < 3) $display("  term 15: r_adv_n === n_adv_n"); end
    if (!(r_dq_o === n_dq_o)) begin same = 0; if (mismatches < 3) $display("  term 16: r_dq_o === n_dq_o"); end
    if (!(r_dq_oe === n_dq_oe)) begin same = 0; if (mismatches < 3) $display("  term 17: r_dq_oe === n_dq_oe"); end
    if (!(r_corrected === n_corrected)) begin same = 0; if (mismatches < 3) $display("  term 18: r_corrected === n_corrected"); end
    if (!(r_uncorrectable === n_uncorrectable)) begin same = 0; if (mismatches < 3) $display("  term 19: r_uncorrectable === n_uncorrectable"); end
    if (!(r_compare_mismatch === n_compare_mismatch)) begin same = 0; if (mismatches < 3) $display("  term 20: r_compare_mismatch === n_compare_mismatch"); end
    if (!(r_retry_failed === n_retry_failed)) begin same = 0; if (mismatches < 3) $display("  term 21: r_retry_failed === n_retry_failed"); end
    if (!(r_fifo_corrected === n_fifo_corrected)) begin same = 0; if (mismatches < 3) $display("  term 22: r_fifo_corrected === n_fifo_corrected"); end
    if (!(r_fifo_uncorrectable === n_fifo_uncorrectable)) begin same = 0; if (mismatches < 3) $display("  term 23: r_fifo_uncorrectable === n_fifo_uncorrectable"); end
    if (!(r_held_word === n_held_word)) begin same = 0; if (mismatches < 3) $display("  term 24: r_held_word === n_held_word"); end
    if (!same) begin
      mismatches++;
      if (mismatches < 3) $display("  restore %b%b/%b%b data %h/%h toggle %b/%b req %b/%b resp %b/%b %h/%h drain %b/%b", r_restore_done, r_restore_ok,
        n_restore_done, n_restore_ok, r_restore_data, n_restore_data, r_dump_ready_toggle, n_dump_ready_toggle,
        r_req_ready, n_req_ready, r_resp_valid, n_resp_valid, r_resp_data, n_resp_data, r_drain_ready, n_drain_ready);
      if (mismatches < 3) begin
        $display("  rc %b%b%b/%b%b%b adv %b/%b", r_resp_corrected, r_resp_uncorrectable, r_resp_stale, n_resp_corrected, n_resp_uncorrectable, n_resp_stale, r_adv_n, n_adv_n);
        $display("  oe %b/%b dqoe %b/%b corr %b/%b unc %b/%b mis %b/%b rf %b/%b ff %b%b/%b%b", r_oe_n, n_oe_n, r_dq_oe, n_dq_oe,
          r_corrected, n_corrected, r_uncorrectable, n_uncorrectable, r_compare_mismatch, n_compare_mismatch, r_retry_failed, n_retry_failed,
          r_fifo_corrected, r_fifo_uncorrectable, n_fifo_corrected, n_fifo_uncorrectable);
        $display("  held counts %0d: %h / %h", held_channel, r_held_word, n_held_word);
      end
      if (mismatches < 10) $display("MISMATCH %s at %0t cycle %0d: a %h/%h ce %b/%b we %b/%b dq %h/%h", where, $time, cycle,
        r_sram_a, n_sram_a, r_ce_n, n_ce_n, r_we_n, n_we_n, r_dq_o, n_dq_o);
    end
  endtask
  always @(negedge clk_sram) if (&rst_n) compare("sram");
  always @(negedge clk_ctrl) if (&rst_n) compare("ctrl");

  // event counts
  int n_sum = 0, n_read = 0, n_corr = 0, n_unc = 0, n_mis = 0, n_toggle = 0, n_resp = 0, n_stale = 0;
  logic last_toggle = 0;
  always @(posedge clk_sram) begin
    n_corr += r_corrected; n_unc += r_uncorrectable; n_mis += r_compare_mismatch;
    if (r_dump_ready_toggle !== last_toggle) n_toggle++;
    last_toggle = r_dump_ready_toggle;
  end

  int acts [16];
  always @(posedge clk_sram) if (u_r_.last_phase) acts[u_r_.act]++;

  // drain traffic: short integrations of the own channels
  int seed;
  int unsigned spectra;
  task automatic put(logic [63:0] w);
    drain_data <= w; drain_valid <= 1;
    do @(posedge clk_core); while (!(r_drain_ready && drain_valid));
    drain_valid <= 0;
    if ($urandom_range(0, 7) == 0) repeat ($urandom_range(1, 40)) @(posedge clk_core);
  endtask

  function automatic logic [63:0] header(logic [5:0] chan, logic buffer, logic first, logic last, logic lost, logic high);
    logic [63:0] w;
    w = '0;
    w[63] = 1; w[47:42] = chan; w[2] = buffer; w[1] = first; w[19] = last; w[0] = lost; w[4] = high;
    return w;
  endfunction

  initial begin
    int dumps, kind;
    logic buffer, high;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("dumps=%d", dumps)) dumps = 3;
    void'($urandom(seed));
    repeat (20) @(posedge clk_ctrl);
    rst_n = '1; rst_core_n = '1; rst_ctrl_n = '1; rst_link_n = '1;
    repeat (400) @(posedge clk_sram);
    buffer = 0; high = 0;
    for (int d = 0; d < dumps; d++) begin
      for (int round = 0; round < 2; round++)
        for (int u = 0; u < 32; u++) begin
          logic [5:0] chan;
          logic lost;
          chan = {u[4], 1'b0, u[3:0]};
          lost = $urandom_range(0, 30) == 0;
          put(header(chan, buffer, round == 0, round == 1, lost, high));
          if ($urandom_range(0, 5) == 0) put(header({u[4], 1'b1, u[3:0]}, buffer, 0, 0, 0, high));
          if (!lost)
            for (int p = 0; p < 544; p++) begin
              logic [63:0] w;
              w = '0;
              kind = $urandom_range(0, 2000);
              if (kind == 0 && round == 0) break;
              w[47:42] = chan; w[41:32] = (kind == 1) ? 10'(p + 1) : 10'(p); w[31:0] = $urandom;
              put(w);
            end
        end
      buffer = !buffer;
      if (!buffer) high = !high;
    end
    repeat (4000) @(posedge clk_sram);
    $display("restore ok %0d", count_restore_ok);
    $display("flips %0d fifo corrected %0d uncorrectable %0d upsets %0d", n_flips, n_fifo_corr, n_fifo_unc, n_upsets);
    $display("ended %0d %0d ready %b", u_r_.s.ended0, u_r_.s.ended1, u_r_.s.ready);
    $display("cycles %0d dump toggles %0d corrected %0d uncorrectable %0d mismatch %0d responses %0d stale %0d",
             cycle, n_toggle, n_corr, n_unc, n_mis, n_resp, n_stale);
    $display("decisions none %0d retry %0d shread %0d clear %0d complete %0d shwrite %0d snap %0d read %0d cut %0d abort %0d header %0d sum %0d drop %0d bad %0d scrub %0d",
      acts[0], acts[1], acts[2], acts[3], acts[4], acts[5], acts[6], acts[7], acts[8], acts[9], acts[10], acts[11], acts[12], acts[13], acts[14]);
    if (mismatches == 0) $display("PASS equiv"); else $display("FAIL equiv %0d mismatches", mismatches);
    $finish;
  end

  int shadow_quiet = 0;
  int shadow_rate = 20000;
  initial void'($value$plusargs("shadow_rate=%d", shadow_rate));
  // readout requests, responses taken at random, shadow writes and scrub switch
  always @(posedge clk_ctrl) begin
    if (!req_valid || r_req_ready) begin
      req_valid <= $urandom_range(0, 3) == 0;
      req_data <= $urandom;
    end
    resp_ready <= $urandom_range(0, 2) != 0;
    if (r_resp_valid && resp_ready) begin n_resp++; n_stale += r_resp_stale; end
    // the register file holds the record at least one SPI transfer after its write
    shadow_write <= 0;
    if ($urandom_range(0, shadow_rate) == 0 && shadow_quiet == 0) begin
      shadow_write <= 1;
      shadow_data <= {$urandom, $urandom, $urandom} & 96'h0000FFFF0000FFFFFFFFFFFF;
      shadow_quiet <= 400;
    end else if (shadow_quiet != 0) shadow_quiet <= shadow_quiet - 1;
    if ($urandom_range(0, 50000) == 0) scrub_off <= !scrub_off;
    held_channel <= $urandom_range(0, 3) == 0 ? 5'($urandom) : held_channel + 5'd1;
    if ($urandom_range(0, 20000) == 0) readout <= !readout;
  end

  // upsets of drain FIFO words, the same in both controllers
  int n_flips = 0;
  always @(negedge clk_core)
    if ($test$plusargs("flips") && $urandom_range(0, 3000) == 0) begin
      int k, b, c;
      k = $urandom_range(0, 15); b = $urandom_range(0, 71); c = $urandom_range(0, 71);
      u_r_.u_drain.ram[k][b] = !u_r_.u_drain.ram[k][b];
      u_n_.u_drain.ram[k][b] = !u_n_.u_drain.ram[k][b];
      if ($urandom_range(0, 3) == 0 && c != b) begin
        u_r_.u_drain.ram[k][c] = !u_r_.u_drain.ram[k][c];
        u_n_.u_drain.ram[k][c] = !u_n_.u_drain.ram[k][c];
      end
      n_flips++;
    end
  // upsets of add copy B, the same in both controllers, which the compare turns into retries
  int n_upsets = 0;
  always @(negedge clk_sram)
    if ($test$plusargs("upsets") && $urandom_range(0, 4000) == 0) begin
      int b;
      b = $urandom_range(0, 63);
      u_r_.u_copy_b.sum[b] = !u_r_.u_copy_b.sum[b];
      u_n_.u_copy_b.sum[b] = !u_n_.u_copy_b.sum[b];
      n_upsets++;
    end

  int n_fifo_corr = 0, n_fifo_unc = 0;
  always @(posedge clk_sram) begin n_fifo_corr += r_fifo_corrected[0]; n_fifo_unc += r_fifo_uncorrectable[0]; end

  // resets of the SRAM domain in mid traffic, after which the shadow is read back
  int count_restore_ok = 0;
  always @(posedge r_restore_ok) count_restore_ok++;
  initial begin
    int gap;
    if ($value$plusargs("sram_resets=%d", gap))
      forever begin
        repeat ($urandom_range(gap / 2, gap)) @(posedge clk_sram);
        rst_n <= '0;
        repeat ($urandom_range(1, 5)) @(posedge clk_sram);
        rst_n <= '1;
      end
  end

  // resets of the control domain and the dump link in mid traffic
  initial begin
    int gap;
    if ($value$plusargs("ctrl_resets=%d", gap))
      forever begin
        repeat ($urandom_range(gap / 2, gap)) @(posedge clk_ctrl);
        rst_ctrl_n <= '0;
        rst_link_n <= '0;
        repeat ($urandom_range(1, 5)) @(posedge clk_ctrl);
        rst_ctrl_n <= '1;
        rst_link_n <= '1;
      end
  end
endmodule
