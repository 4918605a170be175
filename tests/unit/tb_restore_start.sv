// Shadow restore after configuration, both SRAM controllers into the register file, from undeclared state at random
module tb_restore_start;
  timeunit 1ps; timeprecision 1ps;

  // Each group is a register file with both controllers and their SRAMs, every
  // SRAM holding a good shadow record of its own. The run starts every
  // flip-flop without a configuration value at random (+verilator+rand+reset+2),
  // so the groups start from different states. After configuration every group
  // must take SRAM 0's record.
  localparam int GROUPS = 8;

  logic clk_sram = 0, clk_cap = 0, clk_core = 0, clk_ctrl = 0;
  always #4167 clk_sram = !clk_sram;
  initial begin #6000; forever #4167 clk_cap = !clk_cap; end
  always #5556 clk_core = !clk_core;
  always #10000 clk_ctrl = !clk_ctrl;

  // configuration: the control domain leaves reset first, then the SRAM domain
  logic [2:0] rst_ctrl_n = 0, rst_sram_n = 0;

  // {LANE_ENABLE, DUMP_LENGTH, CONTROL} of each SRAM's record
  localparam logic [31:0] CONTROL [2] = '{32'h21, 32'h13};
  localparam logic [15:0] LENGTH [2] = '{16'd500, 16'd300};
  localparam logic [15:0] LANES [2] = '{16'hA5C3, 16'h5A3C};

  logic       restored [GROUPS], defaults_used [GROUPS], run [GROUPS], link_enable [GROUPS];
  logic       test_mode [GROUPS], scrub_off [GROUPS];
  logic [1:0] passes [GROUPS];
  logic [15:0] dump_length [GROUPS], lane_enable [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    restore_group #(
      .CONTROL0(CONTROL[0]), .LENGTH0(LENGTH[0]), .LANES0(LANES[0]),
      .CONTROL1(CONTROL[1]), .LENGTH1(LENGTH[1]), .LANES1(LANES[1])
    ) u_group (
      .clk_sram, .clk_cap, .clk_core, .clk_ctrl, .rst_ctrl_n, .rst_sram_n,
      .restored(restored[g]), .defaults_used(defaults_used[g]), .run(run[g]), .link_enable(link_enable[g]),
      .test_mode(test_mode[g]), .scrub_off(scrub_off[g]), .passes(passes[g]), .dump_length(dump_length[g]),
      .lane_enable(lane_enable[g])
    );
  end

  initial begin
    automatic int wrong = 0;
    #(2.0e6);
    rst_ctrl_n = '1;
    #(1.0e6);
    rst_sram_n = '1;
    // the restore takes about 2 us
    #(20.0e6);
    for (int g = 0; g < GROUPS; g++) begin
      logic [31:0] control;
      control = {23'h0, scrub_off[g], 2'b00, passes[g], 1'b0, test_mode[g], link_enable[g], run[g]};
      $display("group %0d: restored %b, defaults %b, CONTROL 0x%02x, DUMP_LENGTH %0d, LANE_ENABLE 0x%04x", g,
               restored[g], defaults_used[g], control, dump_length[g], lane_enable[g]);
      if (restored[g] !== 1'b1 || defaults_used[g] !== 1'b0 || control !== CONTROL[0]
          || dump_length[g] !== LENGTH[0] || lane_enable[g] !== LANES[0]) begin
        wrong++;
        $display("FAIL group %0d: the register file does not hold the record of SRAM 0", g);
      end
    end
    if (wrong == 0) $display("PASS restore_start_random");
    $finish;
  end

endmodule

// Register file, both controllers and their SRAMs with a good shadow each
module restore_group #(
  parameter logic [31:0] CONTROL0 = 32'h0,
  parameter logic [15:0] LENGTH0 = 16'h0,
  parameter logic [15:0] LANES0 = 16'h0,
  parameter logic [31:0] CONTROL1 = 32'h0,
  parameter logic [15:0] LENGTH1 = 16'h0,
  parameter logic [15:0] LANES1 = 16'h0
) (
  input  logic        clk_sram,
  input  logic        clk_cap,
  input  logic        clk_core,
  input  logic        clk_ctrl,
  input  logic [2:0]  rst_ctrl_n,
  input  logic [2:0]  rst_sram_n,
  output logic        restored,
  output logic        defaults_used,
  output logic        run,
  output logic        link_enable,
  output logic        test_mode,
  output logic        scrub_off,
  output logic [1:0]  passes,
  output logic [15:0] dump_length,
  output logic [15:0] lane_enable
);
  timeunit 1ps; timeprecision 1ps;

  localparam int SHADOW_ADDRESS = 2 * 2 * 32 * 544;

  logic [95:0] shadow_data;
  logic        shadow_write;
  logic [2:0]  restore_done [2], restore_ok [2];
  logic [95:0] restore_data [2];
  logic [39:0] lane_count_gray [16];
  /* verilator lint_off UNUSEDSIGNAL */
  logic        spi_miso, spi_miso_oe;
  logic [5:0]  soft_reset;
  /* verilator lint_on UNUSEDSIGNAL */

  initial foreach (lane_count_gray[l]) lane_count_gray[l] = '0;

  spi_regs u_regs (
    .clk_ctrl, .rst_n(rst_ctrl_n), .spi_sclk(1'b0), .spi_cs_n(1'b1), .spi_mosi(1'b0), .spi_miso, .spi_miso_oe,
    .run, .link_enable, .test_mode, .scrub_off, .passes, .dump_length, .lane_enable, .soft_reset,
    .shadow_data, .shadow_write, .restore_done, .restore_ok, .restore_data,
    .pll_locked(3'b111), .timebase_state(2'd0), .dump_sending(1'b0), .reset_active(4'h0), .lane_locked(16'h0),
    .lane_flagged(16'h0), .timebase_spectrum(48'h0), .dump_number(32'h0), .lane_count_gray,
    .event_drain_loss(1'b0), .event_uncorrectable(1'b0), .restored, .defaults_used
  );

  function automatic logic [31:0] crc32(logic [95:0] bits);
    logic [31:0] c;
    c = '1;
    for (int k = 0; k < 96; k++) c = {1'b0, c[31:1]} ^ ({32{c[0] ^ bits[k]}} & 32'hEDB88320);
    return ~c;
  endfunction

  for (genvar k = 0; k < 2; k++) begin : g_sram
    logic        sram_clk, ce_n, we_n, oe_n, adv_n, dq_oe;
    logic [16:0] sram_a;
    logic [35:0] dq_o, dq_i;
    /* verilator lint_off UNUSEDSIGNAL */
    logic        drain_ready, resp_valid, resp_corrected, resp_uncorrectable, resp_stale, dump_ready_toggle;
    logic [2:0]  req_ready;
    logic [63:0] resp_data;
    logic [33:0] held_word;
    logic        corrected, uncorrectable, compare_mismatch, retry_failed;
    logic [1:0]  fifo_corrected, fifo_uncorrectable;
    /* verilator lint_on UNUSEDSIGNAL */

    sram_ctrl #(.INDEX(k), .FORWARD_CLOCK(0)) u_ctrl (
      .clk_sram, .clk_cap, .rst_n(rst_sram_n), .rst_n_voted(rst_sram_n[0]), .clk_core, .rst_core_n(rst_ctrl_n),
      .drain_valid(1'b0), .drain_data(64'h0), .drain_ready, .clk_ctrl, .rst_ctrl_n, .rst_link_n(rst_ctrl_n),
      .req_valid(1'b0), .req_ready, .req_data(17'h0), .resp_valid, .resp_ready(1'b1), .resp_data,
      .resp_corrected, .resp_uncorrectable, .resp_stale, .dump_ready_toggle, .held_channel(6'h0), .held_word,
      .readout(1'b0), .scrub_off(1'b1), .run(1'b1), .shadow_data, .shadow_write, .restore_done(restore_done[k]),
      .restore_ok(restore_ok[k]), .restore_data(restore_data[k]), .sram_clk, .sram_a, .sram_ce_n(ce_n),
      .sram_we_n(we_n), .sram_oe_n(oe_n), .sram_adv_n(adv_n), .sram_dq_o(dq_o), .sram_dq_oe(dq_oe),
      .sram_dq_i(dq_i), .corrected, .uncorrectable, .compare_mismatch, .retry_failed, .fifo_corrected,
      .fifo_uncorrectable
    );

    // the shadow words only, everything else reads as all ones
    logic [35:0] shadow [4];
    logic [95:0] record;
    logic [71:0] low, high;
    logic [16:0] command_a [4];
    logic        command_read [4], command_write [4];

    secded72_enc u_low (.data(record[63:0]), .code(low));
    secded72_enc u_high (.data({crc32(record), record[95:64]}), .code(high));

    initial begin
      record = k == 0 ? {16'h0, LANES0, 16'h0, LENGTH0, CONTROL0} : {16'h0, LANES1, 16'h0, LENGTH1, CONTROL1};
      #1;
      {shadow[1], shadow[0]} = low;
      {shadow[3], shadow[2]} = high;
    end

    always @(negedge clk_sram) begin
      for (int i = 3; i > 0; i--) begin
        command_a[i] = command_a[i-1];
        command_read[i] = command_read[i-1];
        command_write[i] = command_write[i-1];
      end
      command_a[0] = sram_a;
      command_read[0] = !ce_n && we_n;
      command_write[0] = !ce_n && !we_n;
      if (command_write[2] && dq_oe && int'(command_a[2]) >= SHADOW_ADDRESS && int'(command_a[2]) < SHADOW_ADDRESS + 4)
        shadow[int'(command_a[2]) - SHADOW_ADDRESS] = dq_o;
      dq_i = !command_read[3] ? 36'hFFFFFFFFF
           : (int'(command_a[3]) >= SHADOW_ADDRESS && int'(command_a[3]) < SHADOW_ADDRESS + 4)
             ? shadow[int'(command_a[3]) - SHADOW_ADDRESS] : 36'hFFFFFFFFF;
    end
  end

endmodule
