// Lines held high for a while and then clean again, frames included: one relock each and no frame lost after it
module tb_lane_outage;

  import tb_pkg::*;
  import tb_scenario::*;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int COUNT = 16;

  logic ref_clk = 1'b0;
  logic clk_eclk_l, clk_eclk_r, clk_lane_l, clk_lane_r, clk_core;
  logic rst_gear_l, rst_gear_r;
  logic [2:0] rst_lane_l_n, rst_lane_r_n, rst_core_n;
  logic [2:0] pll_locked;
  logic [COUNT-1:0] line;
  logic [COUNT-1:0] locked;
  logic [15:0] crc_gray [COUNT];
  logic [7:0] number_gray [COUNT];
  logic [7:0] relock_gray [COUNT];
  logic [63:0] word [COUNT];
  logic [COUNT-1:0] word_first, word_valid, word_corrected, word_uncorrectable;

  /* verilator lint_off UNUSEDSIGNAL */
  logic clk_sram, clk_cap0, clk_cap1, clk_ctrl, clk_fwd;
  logic [2:0] rst_sram_n, rst_ctrl_n, rst_link_n;
  logic rst_lane_l_voted_n, rst_lane_r_voted_n, rst_core_voted_n, rst_sram_voted_n, rst_ctrl_voted_n;
  logic rst_link_voted_n;
  logic [3:0] reset_active;
  /* verilator lint_on UNUSEDSIGNAL */

  always #50000 ref_clk = !ref_clk;

  clocks_resets u_clocks (
    .ref_clk, .clk_eclk_l, .clk_eclk_r, .clk_lane_l, .clk_lane_r, .clk_core, .clk_sram, .clk_cap0, .clk_cap1,
    .clk_ctrl, .clk_fwd, .rst_gear_l, .rst_gear_r, .rst_lane_l_n, .rst_lane_r_n, .rst_core_n, .rst_sram_n,
    .rst_ctrl_n, .rst_link_n, .rst_lane_l_voted_n, .rst_lane_r_voted_n, .rst_core_voted_n, .rst_sram_voted_n,
    .rst_ctrl_voted_n, .rst_link_voted_n, .soft_reset(6'b0), .pll_locked, .reset_active
  );

  for (genvar lane = 0; lane < COUNT; lane++) begin : g_lane
    lane_tx #(.LANE(lane)) u_tx (.line(line[lane]));

    lane_check #(.LANE(lane)) u_check (
      .clk(clk_core), .locked(locked[lane]), .word(word[lane]), .word_first(word_first[lane]),
      .word_valid(word_valid[lane]), .word_corrected(word_corrected[lane]),
      .word_uncorrectable(word_uncorrectable[lane]), .crc_gray(crc_gray[lane]),
      .number_gray(number_gray[lane]), .relock_gray(relock_gray[lane])
    );
  end

  // groups 0 and 1 on the left side, 2 and 3 on the right
  for (genvar g = 0; g < COUNT / 4; g++) begin : g_group
    localparam bit LEFT = g < 2;

    logic [15:0] group_crc_gray [4];
    logic [7:0] group_number_gray [4], group_relock_gray [4];
    logic [63:0] group_word;
    logic group_first, group_valid, group_corrected, group_uncorrectable;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [7:0] group_check, group_syndrome;
    /* verilator lint_on UNUSEDSIGNAL */

    // The corner turn's turn is 0 in the first cycle after the core reset, and the store hands over lane p's
    // word in the cycles whose turn is p.
    logic [1:0] turn;

    always_ff @(posedge clk_core or negedge rst_core_voted_n)
      if (!rst_core_voted_n) turn <= '0;
      else turn <= turn + 2'd1;

    lane_group #(.GROUP(g)) u_group (
      .pad(line[4 * g +: 4]),
      .clk_eclk(LEFT ? clk_eclk_l : clk_eclk_r),
      .clk_lane(LEFT ? clk_lane_l : clk_lane_r),
      .rst_gear(LEFT ? rst_gear_l : rst_gear_r),
      .rst_lane_n(LEFT ? rst_lane_l_n : rst_lane_r_n),
      .rst_lane_voted_n(LEFT ? rst_lane_l_voted_n : rst_lane_r_voted_n),
      .enable(4'hF),
      .locked(locked[4 * g +: 4]),
      .crc_gray(group_crc_gray),
      .number_gray(group_number_gray),
      .relock_gray(group_relock_gray),
      .clk_core,
      .rst_core_n,
      .word(group_word),
      .word_check(group_check),
      .word_syndrome(group_syndrome),
      .word_first(group_first),
      .word_valid(group_valid),
      .word_corrected(group_corrected),
      .word_uncorrectable(group_uncorrectable)
    );

    for (genvar p = 0; p < 4; p++) begin : g_port
      assign word[4 * g + p] = group_word;
      assign word_first[4 * g + p] = group_first;
      assign word_valid[4 * g + p] = group_valid && turn == 2'(p);
      assign word_corrected[4 * g + p] = group_corrected && turn == 2'(p + 1);
      assign word_uncorrectable[4 * g + p] = group_uncorrectable && turn == 2'(p + 1);
      assign crc_gray[4 * g + p] = group_crc_gray[p];
      assign number_gray[4 * g + p] = group_number_gray[p];
      assign relock_gray[4 * g + p] = group_relock_gray[p];
    end
  end

  // Lane l holds its line high from the end of the frame of spectrum hold_spectrum + l, for
  // hold_symbols + l * hold_spread symbols, so that the lines come back at every point of a period.
  initial begin
    string path;
    string name;
    longint spectra;
    longint hold_spectrum;
    longint hold_symbols;
    longint hold_spread;
    real origin;
    int skew_min;
    realtime started;

    if (!$value$plusargs("scenario=%s", path)) $fatal(1, "give +scenario=<file>");
    if (!$value$plusargs("name=%s", name)) name = "lane_outage";
    if (!$value$plusargs("spectra=%d", spectra)) spectra = 80;
    if (!$value$plusargs("hold_spectrum=%d", hold_spectrum)) hold_spectrum = 20;
    if (!$value$plusargs("hold_symbols=%d", hold_symbols)) hold_symbols = 4814;
    if (!$value$plusargs("hold_spread=%d", hold_spread)) hold_spread = 10;
    load(path);
    for (int lane = 0; lane < COUNT; lane++) begin
      hold_first[lane] = symbol_start(start + hold_spectrum + lane) + 142;
      hold_last[lane] = hold_first[lane] + hold_symbols + lane * hold_spread;
    end
    skew_min = 0;
    foreach (skew_ns[lane]) if (skew_ns[lane] < skew_min) skew_min = skew_ns[lane];
    origin = 100.0e6 - real'(skew_min) * 1000.0;
    origin_ps = origin;
    go = 1;
    started = $realtime;
    #(origin + real'(spectra) * 5.12e6);
    $display("simulated %0.3f ms", ($realtime - started) / 1.0e9);
    ending = 1;
    #1;
    if (faults != 0) $fatal(1, "FAIL %s, %0d faults", name, faults);
    $display("PASS %s", name);
    $finish;
  end

endmodule
