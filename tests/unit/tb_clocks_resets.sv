// Core reset state in STATUS against the core domain's voted reset, and the
// SRAM domain's first release after the control domain's (+test=lock_order)
module tb_clocks_resets;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [3:0] CORE = 4'd1;
  localparam int SOFT_CYCLES = 32;
  localparam int CORE_CYCLES = 128;

  // The core reset state is a Level crossing into two control flops with at most
  // one control period of wire delay, so on the device STATUS follows the release
  // by the third control edge (60 ns). The simulation has no wire delay, so here
  // it must follow by the second edge, and a loss of lock likewise.
  localparam int RELEASE_EDGES = 2;
  localparam int LOCK_EDGES = 2;

  logic ref_clk = 1'b0;
  always #50 ref_clk = !ref_clk;

  logic [5:0] soft_reset = '0;
  logic clk_core, clk_ctrl;
  logic rst_core_voted_n;
  logic [3:0] reset_active;

  /* verilator lint_off UNUSEDSIGNAL */
  logic clk_eclk_l, clk_eclk_r, clk_lane_l, clk_lane_r, clk_sram, clk_cap0, clk_cap1, clk_fwd;
  logic rst_gear_l, rst_gear_r;
  logic [2:0] rst_lane_l_n, rst_lane_r_n, rst_core_n, rst_sram_n, rst_ctrl_n, rst_link_n;
  logic rst_lane_l_voted_n, rst_lane_r_voted_n, rst_sram_voted_n, rst_ctrl_voted_n, rst_link_voted_n;
  logic [2:0] pll_locked;
  /* verilator lint_on UNUSEDSIGNAL */

  clocks_resets u_dut (
    .ref_clk, .clk_eclk_l, .clk_eclk_r, .clk_lane_l, .clk_lane_r, .clk_core, .clk_sram, .clk_cap0, .clk_cap1,
    .clk_ctrl, .clk_fwd, .rst_gear_l, .rst_gear_r, .rst_lane_l_n, .rst_lane_r_n, .rst_core_n, .rst_sram_n,
    .rst_ctrl_n, .rst_link_n, .rst_lane_l_voted_n, .rst_lane_r_voted_n, .rst_core_voted_n, .rst_sram_voted_n,
    .rst_ctrl_voted_n, .rst_link_voted_n, .soft_reset, .pll_locked, .reset_active
  );

  int errors = 0;
  int checks = 0;

  task automatic fail(string what);
    errors++;
    if (errors <= 30) $display("FAIL %0t: %s", $time, what);
  endtask

  // last assertion and release of the voted core reset
  realtime fall_time = 0.0;
  realtime rise_time = -1.0;
  int edges_from_fall = 0;
  int edges_from_rise = 0;

  always @(negedge rst_core_voted_n) begin
    fall_time = $realtime;
    edges_from_fall = 0;
  end

  always @(posedge rst_core_voted_n) begin
    rise_time = $realtime;
    edges_from_rise = 0;
  end

  // control edges from the current cause to STATUS showing the core in reset
  int allowance = 1;

  // STATUS once every control cycle, judged against the voted core reset at the edge
  string test;
  bit watch_status = 1'b0;
  int held_cycles = 0;
  int latency_min = 1000;
  int latency_max = -1;
  bit was_shown = 1'b0;

  always @(posedge clk_ctrl) if (watch_status) begin
    realtime edge_time;
    bit shown, held;
    edge_time = $realtime;

    // reset_active only moves on control edges, so this is the whole cycle's value
    #0.1;
    shown = reset_active == CORE;
    if (fall_time <= edge_time) edges_from_fall++;
    if (rise_time < edge_time) edges_from_rise++;
    held = rise_time <= fall_time ? fall_time <= edge_time : rise_time > edge_time;
    checks++;

    if (held) held_cycles++;
    if (held && edges_from_fall >= allowance && !shown)
      fail($sformatf("STATUS reads %0d with the voted core reset asserted, %0d control edges after it", reset_active,
                     edges_from_fall));
    if (!held && edges_from_rise >= RELEASE_EDGES && shown)
      fail($sformatf("STATUS still shows the core in reset %0d control edges after its release", edges_from_rise));

    if (was_shown && !shown && !held) begin
      if (edges_from_rise < latency_min) latency_min = edges_from_rise;
      if (edges_from_rise > latency_max) latency_max = edges_from_rise;
    end
    was_shown = shown;
  end

  // core edges from the end of the cause to the release of the voted core reset
  task automatic check_release(realtime cause_end, string what);
    int cycles;
    realtime edge_time;
    cycles = 0;
    checks++;
    if (rst_core_voted_n !== 1'b0) fail($sformatf("%s: voted core reset not asserted when its cause ended", what));
    while (rst_core_voted_n !== 1'b1 && cycles <= 2 * CORE_CYCLES) begin
      @(posedge clk_core);
      edge_time = $realtime;
      #0.1;
      if (edge_time > cause_end) cycles++;
    end
    checks++;
    // the end of the cause is asynchronous to the core clock, so an edge that meets it may count
    if (cycles < CORE_CYCLES - 1 || cycles > CORE_CYCLES)
      fail($sformatf("%s: voted core reset released %0d core cycles after its cause, expected %0d", what, cycles,
                     CORE_CYCLES));
    $display("%s: released %0d core cycles after the cause", what, cycles);
  endtask

  // nothing in reset for a while after the release, which ends a case
  int case_errors = 0;

  task automatic settle(string what);
    repeat (RELEASE_EDGES) @(posedge clk_ctrl);
    repeat (8) begin
      @(posedge clk_ctrl);
      #0.2;
      checks++;
      if (reset_active !== 4'd0 || rst_core_voted_n !== 1'b1)
        fail($sformatf("%s: STATUS reads %0d and the voted core reset is %b after the release", what, reset_active,
                       rst_core_voted_n));
    end
    if (errors > case_errors) $display("FAIL %s: %0d failures", what, errors - case_errors);
    case_errors = errors;
  endtask

  // a soft core reset request for one control cycle, as the register file gives it,
  // held for 32 control cycles from the edge that takes it
  task automatic request(output realtime cause_end);
    @(negedge clk_ctrl);
    allowance = 1;
    soft_reset[0] = 1'b1;
    @(negedge clk_ctrl);
    soft_reset[0] = 1'b0;
    repeat (SOFT_CYCLES) @(posedge clk_ctrl);
    cause_end = $realtime;
  endtask

  task automatic soft_core(int phase);
    realtime cause_end;
    string what;
    what = $sformatf("soft reset at phase %0d", phase);
    @(posedge ref_clk);
    repeat (phase) @(posedge clk_ctrl);
    request(cause_end);
    check_release(cause_end, what);
    settle(what);
  endtask

  // a second request while the core is still held extends the reset from its own end
  task automatic soft_twice(int core_delay, string what);
    realtime cause_end;
    request(cause_end);
    repeat (core_delay) @(posedge clk_core);
    request(cause_end);
    check_release(cause_end, what);
    settle(what);
  endtask

  // the core PLL loses lock, its clock stops, and it locks again on a reference edge
  task automatic lock_loss(realtime duration, string what);
    realtime cause_end;
    @(negedge clk_ctrl);
    #3;
    allowance = LOCK_EDGES;
    force u_dut.u_pll_core.locked = 1'b0;
    #0.1;
    checks++;
    if (rst_core_voted_n !== 1'b0) fail($sformatf("%s: voted core reset not asserted by the loss of lock", what));
    /* verilator lint_off ZERODLY */
    #(duration);
    /* verilator lint_on ZERODLY */
    release u_dut.u_pll_core.locked;
    @(posedge u_dut.u_pll_core.LOCK);
    cause_end = $realtime;
    check_release(cause_end, what);
    settle(what);
  endtask

  // a loss of lock during the long release of a soft reset starts the release again
  task automatic lock_loss_in_release(string what);
    realtime cause_end;
    request(cause_end);
    repeat (50) @(posedge clk_core);
    @(negedge clk_ctrl);
    #7;
    allowance = LOCK_EDGES;
    force u_dut.u_pll_core.locked = 1'b0;
    #400;
    release u_dut.u_pll_core.locked;
    @(posedge u_dut.u_pll_core.LOCK);
    cause_end = $realtime;
    check_release(cause_end, what);
    settle(what);
  endtask

  // The control PLL locks 2 us after the SRAM PLL. The SRAM domain must leave
  // reset only after the control domain, so that the restore's reads reach a
  // running error log. Later, a control soft reset and a loss of the control
  // PLL's lock must leave the SRAM domain alone, and an SRAM soft reset must
  // still act.
  realtime ctrl_release = -1.0;
  realtime sram_release = -1.0;
  realtime sram_fall = -1.0;

  always @(posedge rst_ctrl_voted_n) ctrl_release = $realtime;
  always @(posedge rst_sram_voted_n) sram_release = $realtime;
  always @(negedge rst_sram_voted_n) sram_fall = $realtime;

  task automatic lock_order();
    realtime sram_locked;
    force u_dut.u_pll_link_l.locked = 1'b0;
    @(posedge u_dut.u_pll_sram.LOCK);
    sram_locked = $realtime;
    #2000;
    release u_dut.u_pll_link_l.locked;
    wait (rst_ctrl_voted_n === 1'b1 && rst_sram_voted_n === 1'b1);
    #1000;
    checks++;
    if (ctrl_release < 0.0 || sram_release < ctrl_release)
      fail($sformatf("the SRAM domain left reset at %0.1f ns, the control domain at %0.1f ns", sram_release,
                     ctrl_release));
    else if (sram_release > ctrl_release + 200.0)
      fail($sformatf("the SRAM domain left reset %0.1f ns after the control domain", sram_release - ctrl_release));
    $display("SRAM PLL locked at %0.1f ns, control domain released at %0.1f ns, SRAM domain at %0.1f ns",
             sram_locked, ctrl_release, sram_release);

    // a control soft reset alone
    @(negedge clk_ctrl);
    soft_reset[4] = 1'b1;
    @(negedge clk_ctrl);
    soft_reset[4] = 1'b0;
    repeat (3 * SOFT_CYCLES) @(posedge clk_ctrl);
    checks++;
    if (sram_fall > sram_release) fail("a control soft reset reset the SRAM domain");

    // the control PLL loses lock for 1 us
    force u_dut.u_pll_link_l.locked = 1'b0;
    #1000;
    release u_dut.u_pll_link_l.locked;
    @(posedge u_dut.u_pll_link_l.LOCK);
    repeat (10) @(posedge clk_ctrl);
    checks++;
    if (sram_fall > sram_release) fail("a loss of the control PLL's lock reset the SRAM domain");

    // an SRAM soft reset
    @(negedge clk_ctrl);
    soft_reset[1] = 1'b1;
    @(negedge clk_ctrl);
    soft_reset[1] = 1'b0;
    repeat (3 * SOFT_CYCLES) @(posedge clk_ctrl);
    checks++;
    if (sram_fall < ctrl_release || rst_sram_voted_n !== 1'b1) fail("an SRAM soft reset did not reset the SRAM domain");

    if (errors != 0) $fatal(1, "sram_reset_order: %0d failures in %0d checks", errors, checks);
    $display("PASS sram_reset_order: %0d checks", checks);
    $finish;
  endtask

  initial begin
    realtime configured;

    if (!$value$plusargs("test=%s", test)) test = "core";
    if (test == "lock_order") lock_order();
    watch_status = 1'b1;

    // configuration, with STATUS showing the core from the first control edge
    @(posedge u_dut.u_pll_core.LOCK);
    configured = $realtime;
    check_release(configured, "configuration");
    settle("configuration");

    // The PLLs lock on a reference edge, so the control and core clocks repeat
    // every 100 ns and each of the five control edges in it gets a request.
    for (int phase = 0; phase < 5; phase++) soft_core(phase);

    soft_twice(60, "second request in the release");
    soft_twice(3, "second request early in the release");
    lock_loss(1000.0, "core PLL lock lost for 1 us");
    lock_loss(5.0, "core PLL lock lost briefly");
    lock_loss_in_release("core PLL lock lost in a soft reset's release");

    checks++;
    if (held_cycles < 500) fail($sformatf("only %0d control cycles in reset were checked", held_cycles));
    checks++;
    if (latency_max < 0) fail("STATUS never showed a core reset ending");
    else $display("STATUS showed each release %0d to %0d control edges after it", latency_min, latency_max);

    if (errors != 0) $fatal(1, "core_status_reset: %0d failures in %0d checks", errors, checks);
    $display("PASS core_status_reset: %0d checks, %0d control cycles in reset", checks, held_cycles);
    $finish;
  end

endmodule
