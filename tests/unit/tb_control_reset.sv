// SPI writes around a soft reset of the control domain, through the real reset path
module tb_control_reset;

  import xcorr_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  // 5 MHz, the port's limit, and the spacing of the top-level testbench
  localparam real HALF_PS = 100000.0;
  localparam real SELECT_PS = 200000.0;
  localparam real DESELECT_PS = 300000.0;
  localparam logic [6:0] DUMP_LENGTH = 7'h03, SOFT_RESET = 7'h05;

  logic ref_clk = 1'b0;
  always #50000 ref_clk = !ref_clk;

  logic       spi_sclk = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  logic       spi_miso, spi_miso_oe;
  logic [5:0] soft_reset;
  logic       clk_ctrl;
  logic [2:0] rst_ctrl_n;
  logic       rst_ctrl_voted_n;
  logic [2:0] pll_locked;
  logic [3:0] reset_active;
  logic [15:0] dump_length;

  /* verilator lint_off UNUSEDSIGNAL */
  logic clk_eclk_l, clk_eclk_r, clk_lane_l, clk_lane_r, clk_core, clk_sram, clk_cap0, clk_cap1, clk_fwd;
  logic rst_gear_l, rst_gear_r;
  logic [2:0] rst_lane_l_n, rst_lane_r_n, rst_core_n, rst_sram_n, rst_link_n;
  logic rst_lane_l_voted_n, rst_lane_r_voted_n, rst_core_voted_n, rst_sram_voted_n, rst_link_voted_n;
  logic run, link_enable, test_mode, scrub_off;
  logic [1:0] passes;
  logic [15:0] lane_enable;
  logic [95:0] shadow_data;
  logic shadow_write, restored, defaults_used;
  /* verilator lint_on UNUSEDSIGNAL */

  clocks_resets u_clocks (
    .ref_clk, .clk_eclk_l, .clk_eclk_r, .clk_lane_l, .clk_lane_r, .clk_core, .clk_sram, .clk_cap0, .clk_cap1,
    .clk_ctrl, .clk_fwd, .rst_gear_l, .rst_gear_r, .rst_lane_l_n, .rst_lane_r_n, .rst_core_n, .rst_sram_n,
    .rst_ctrl_n, .rst_link_n, .rst_lane_l_voted_n, .rst_lane_r_voted_n, .rst_core_voted_n, .rst_sram_voted_n,
    .rst_ctrl_voted_n, .rst_link_voted_n, .soft_reset, .pll_locked, .reset_active
  );

  logic [95:0] restore_none [2];
  logic [2:0]  restore_all [2], restore_failed [2];
  logic [39:0] lane_count_gray [16];

  initial begin
    restore_none = '{96'h0, 96'h0};
    restore_all = '{3'b111, 3'b111};
    restore_failed = '{3'b000, 3'b000};
    foreach (lane_count_gray[l]) lane_count_gray[l] = '0;
  end

  spi_regs u_regs (
    .clk_ctrl, .rst_n(rst_ctrl_n),
    .spi_sclk, .spi_cs_n, .spi_mosi, .spi_miso, .spi_miso_oe,
    .run, .link_enable, .test_mode, .scrub_off, .passes, .dump_length, .lane_enable, .soft_reset,
    .shadow_data, .shadow_write, .restore_done(restore_all), .restore_ok(restore_failed), .restore_data(restore_none),
    .pll_locked, .timebase_state(2'd1), .dump_sending(1'b0), .reset_active, .lane_locked(16'h0),
    .lane_flagged(16'h0), .timebase_spectrum(48'h0), .dump_number(32'h0), .lane_count_gray,
    .event_drain_loss(1'b0), .event_uncorrectable(1'b0), .restored, .defaults_used
  );

  int errors = 0;

  task automatic fail(string what);
    errors++;
    if (errors <= 30) $display("FAIL %0t ps: %s", $time, what);
  endtask

  // a transfer of 40 bits in mode 0, spi_cs_n falling now
  realtime selected = 0.0;
  realtime deselected = 0.0;
  realtime last_rise = 0.0;

  task automatic transfer(logic [39:0] out);
    spi_cs_n = 1'b0;
    selected = $realtime;
    spi_mosi = out[39];
    #(SELECT_PS);
    for (int i = 39; i >= 0; i--) begin
      spi_sclk = 1'b1;
      last_rise = $realtime;
      #(HALF_PS);
      spi_sclk = 1'b0;
      #(HALF_PS / 4.0);
      if (i > 0) spi_mosi = out[i - 1];
      #(HALF_PS - HALF_PS / 4.0);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    deselected = $realtime;
    #(DESELECT_PS);
  endtask

  task automatic write_reg(logic [6:0] address, logic [31:0] value);
    transfer({1'b1, address, value});
  endtask

  // the control domain's voted reset: last assertion and release
  realtime reset_fall = -1.0;
  realtime reset_rise = -1.0;

  int resets = 0;

  always @(negedge rst_ctrl_voted_n) begin
    reset_fall = $realtime;
    resets++;
  end
  always @(posedge rst_ctrl_voted_n) reset_rise = $realtime;

  // spi_miso's enable in the transfer being made, and ERROR bit 1 (a transfer of a wrong length)
  bit driven = 1'b0;

  always @(posedge clk_ctrl)
    if (!spi_cs_n && spi_miso_oe) driven = 1'b1;

  initial begin
    automatic int accepted_first = -1;
    automatic int steps = 0;
    automatic int first_cycle = 0;
    automatic realtime release_after = 0.0;

    wait (rst_ctrl_voted_n === 1'b1);
    repeat (20) @(posedge clk_ctrl);

    // A SOFT_RESET write right after another meets the first reset and is
    // ignored, so it starts no reset of its own.
    resets = 0;
    write_reg(SOFT_RESET, 32'h10);
    write_reg(SOFT_RESET, 32'h10);
    #(2.0e6);
    if (resets != 1) fail($sformatf("two SOFT_RESET writes 300 ns apart gave %0d resets, expected one", resets));

    // A write in every control cycle around the end of the reset. One whose
    // spi_cs_n falls in the reset is ignored whole, with spi_miso released
    // and no error, and every later one takes effect. The port's synchronizer
    // may count a fall in the last two control cycles of the reset as after it.
    for (realtime offset = 300000.0; offset <= 1300000.0; offset += 20000.0) begin
      automatic logic [15:0] before_probe = dump_length;
      automatic bit taken;
      automatic realtime released;
      write_reg(SOFT_RESET, 32'h10);
      if (deselected + offset > $realtime) #(deselected + offset - $realtime);
      driven = 1'b0;
      write_reg(DUMP_LENGTH, {16'h0, before_probe + 16'd1});
      taken = dump_length == before_probe + 16'd1;
      released = reset_rise;
      release_after = released - reset_fall;
      if (reset_fall < 0.0 || released < reset_fall) fail("the SOFT_RESET write gave no control reset");

      // the fall of spi_cs_n against the release
      if (taken && selected + 40000.0 <= released)
        fail($sformatf("a write whose spi_cs_n fell %0.0f ns before the release took effect",
                       (released - selected) / 1000.0));
      if (!taken && selected >= released)
        fail($sformatf("a write whose spi_cs_n fell %0.0f ns after the release was ignored",
                       (selected - released) / 1000.0));
      if (!taken && driven) fail("spi_miso was driven in an ignored write");
      if (u_regs.file_voted.error[1])
        fail($sformatf("ERROR bit 1 set by a write whose spi_cs_n fell %0.0f ns before the release",
                       (released - selected) / 1000.0));
      if (released <= selected && selected < released + 20000.0) begin
        first_cycle++;
        if (!taken) fail("a write whose spi_cs_n fell in the first control cycle after the release was ignored");
      end
      if (taken && accepted_first < 0) accepted_first = steps;
      if (!taken && accepted_first >= 0) fail($sformatf("offset %0.0f ns ignored after an earlier one took effect",
                                                        offset / 1000.0));
      if (taken) write_reg(DUMP_LENGTH, {16'h0, before_probe});
      steps++;
    end

    if (accepted_first <= 0) fail("the first write, in the reset, took effect, or none did");
    if (first_cycle == 0) fail("no write fell in the first control cycle after a release");
    if (errors != 0) $fatal(1, "control_reset_writes: %0d failures", errors);
    $display("PASS control_reset_writes: %0d writes, those from %0.0f ns after the SOFT_RESET write take effect, the reset lasts %0.0f ns",
             steps, 300.0 + 20.0 * accepted_first, release_after / 1000.0);
    $finish;
  end

  initial begin
    #(5.0e9);
    $fatal(1, "time-out");
  end

endmodule
