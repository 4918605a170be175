// Clocks and domain resets of the image.
//
// Four PLLs run from the 10 MHz reference: one link PLL per side for its 300 MHz
// edge clock (a PLL output reaches the edge clocks of one side only), the core
// PLL and the SRAM PLL. Each side starts its edge clock with the gearing
// sequence (stop the edge clock, release the dividers, restart it) before its
// lane reset is released. Every domain reset is asserted while its PLL is
// unlocked or a soft reset from the register file is pending, and is released
// synchronously by a triplicated reset synchronizer.
module clocks_resets #(
  // SRAM read capture phases after clk_sram, in eighths of a VCO cycle (208 ps)
  parameter int CAPTURE_PHASE0 = 20,
  parameter int CAPTURE_PHASE1 = 20,
  // control cycles per step of the edge clock start and per soft reset
  parameter int STEP_CYCLES = 16,
  parameter int SOFT_CYCLES = 32
) (
  input  logic       ref_clk,

  output logic       clk_eclk_l,
  output logic       clk_eclk_r,
  output logic       clk_lane_l,
  output logic       clk_lane_r,
  output logic       clk_core,
  output logic       clk_sram,
  output logic       clk_cap0,
  output logic       clk_cap1,
  output logic       clk_ctrl,
  output logic       clk_fwd,

  output logic       rst_gear_l,
  output logic       rst_gear_r,
  output logic [2:0] rst_lane_l_n,
  output logic [2:0] rst_lane_r_n,
  output logic [2:0] rst_core_n,
  output logic [2:0] rst_sram_n,
  output logic [2:0] rst_ctrl_n,
  output logic [2:0] rst_link_n,
  output logic       rst_lane_l_voted_n,
  output logic       rst_lane_r_voted_n,
  output logic       rst_core_voted_n,
  output logic       rst_sram_voted_n,
  output logic       rst_ctrl_voted_n,
  output logic       rst_link_voted_n,

  input  logic [5:0] soft_reset,
  output logic [2:0] pll_locked,
  output logic [3:0] reset_active
);

  localparam int SOFT_CORE = 0;
  localparam int SOFT_SRAM = 1;
  localparam int SOFT_LANE_L = 2;
  localparam int SOFT_LANE_R = 3;
  localparam int SOFT_CTRL = 4;
  localparam int SOFT_LINK = 5;

  // SRAM PLL: VCO 600 MHz, 120 MHz outputs with CLKOP divider 5
  localparam int SRAM_DIV = 5;
  localparam int CAP0_CPHASE = SRAM_DIV - 1 + CAPTURE_PHASE0 / 8;
  localparam int CAP0_FPHASE = CAPTURE_PHASE0 % 8;
  localparam int CAP1_CPHASE = SRAM_DIV - 1 + CAPTURE_PHASE1 / 8;
  localparam int CAP1_FPHASE = CAPTURE_PHASE1 % 8;

  if (CAPTURE_PHASE0 < 0 || CAPTURE_PHASE0 >= 8 * SRAM_DIV ||
      CAPTURE_PHASE1 < 0 || CAPTURE_PHASE1 >= 8 * SRAM_DIV) begin : g_phase_check
    $error("clocks_resets capture phases must lie in 0 to %0d", 8 * SRAM_DIV - 1);
  end

  // link PLLs: VCO 600 MHz, 300 MHz edge clock, left also 50 MHz and 50 MHz at 90 degrees
  logic       link_l_300;
  logic       link_r_300;
  logic       lock_link_l;
  logic       lock_link_r;
  logic [3:0] unused_link_l;
  logic [5:0] unused_link_r;

  EHXPLLL #(
    .CLKI_DIV(1),
    .CLKFB_DIV(30),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(2),
    .CLKOP_CPHASE(1),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(12),
    .CLKOS_CPHASE(11),
    .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"),
    .CLKOS2_DIV(12),
    .CLKOS2_CPHASE(14),
    .CLKOS2_FPHASE(0)
  ) u_pll_link_l (
    .CLKI(ref_clk),
    .CLKFB(link_l_300),
    .PHASESEL1(1'b0),
    .PHASESEL0(1'b0),
    .PHASEDIR(1'b0),
    .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0),
    .STDBY(1'b0),
    .PLLWAKESYNC(1'b0),
    .RST(1'b0),
    .ENCLKOP(1'b0),
    .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b0),
    .CLKOP(link_l_300),
    .CLKOS(clk_ctrl),
    .CLKOS2(clk_fwd),
    .CLKOS3(unused_link_l[0]),
    .LOCK(lock_link_l),
    .INTLOCK(unused_link_l[1]),
    .REFCLK(unused_link_l[2]),
    .CLKINTFB(unused_link_l[3])
  );

  EHXPLLL #(
    .CLKI_DIV(1),
    .CLKFB_DIV(30),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(2),
    .CLKOP_CPHASE(1),
    .CLKOP_FPHASE(0)
  ) u_pll_link_r (
    .CLKI(ref_clk),
    .CLKFB(link_r_300),
    .PHASESEL1(1'b0),
    .PHASESEL0(1'b0),
    .PHASEDIR(1'b0),
    .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0),
    .STDBY(1'b0),
    .PLLWAKESYNC(1'b0),
    .RST(1'b0),
    .ENCLKOP(1'b0),
    .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b0),
    .CLKOP(link_r_300),
    .CLKOS(unused_link_r[0]),
    .CLKOS2(unused_link_r[1]),
    .CLKOS3(unused_link_r[2]),
    .LOCK(lock_link_r),
    .INTLOCK(unused_link_r[3]),
    .REFCLK(unused_link_r[4]),
    .CLKINTFB(unused_link_r[5])
  );

  // core PLL: VCO 720 MHz, 90 MHz
  logic       lock_core;
  logic [5:0] unused_core;

  EHXPLLL #(
    .CLKI_DIV(1),
    .CLKFB_DIV(9),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(8),
    .CLKOP_CPHASE(7),
    .CLKOP_FPHASE(0)
  ) u_pll_core (
    .CLKI(ref_clk),
    .CLKFB(clk_core),
    .PHASESEL1(1'b0),
    .PHASESEL0(1'b0),
    .PHASEDIR(1'b0),
    .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0),
    .STDBY(1'b0),
    .PLLWAKESYNC(1'b0),
    .RST(1'b0),
    .ENCLKOP(1'b0),
    .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b0),
    .CLKOP(clk_core),
    .CLKOS(unused_core[0]),
    .CLKOS2(unused_core[1]),
    .CLKOS3(unused_core[2]),
    .LOCK(lock_core),
    .INTLOCK(unused_core[3]),
    .REFCLK(unused_core[4]),
    .CLKINTFB(unused_core[5])
  );

  // SRAM PLL: VCO 600 MHz, 120 MHz and the two capture phases
  logic       lock_sram;
  logic [3:0] unused_sram;

  EHXPLLL #(
    .CLKI_DIV(1),
    .CLKFB_DIV(12),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(SRAM_DIV),
    .CLKOP_CPHASE(SRAM_DIV - 1),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(SRAM_DIV),
    .CLKOS_CPHASE(CAP0_CPHASE),
    .CLKOS_FPHASE(CAP0_FPHASE),
    .CLKOS2_ENABLE("ENABLED"),
    .CLKOS2_DIV(SRAM_DIV),
    .CLKOS2_CPHASE(CAP1_CPHASE),
    .CLKOS2_FPHASE(CAP1_FPHASE)
  ) u_pll_sram (
    .CLKI(ref_clk),
    .CLKFB(clk_sram),
    .PHASESEL1(1'b0),
    .PHASESEL0(1'b0),
    .PHASEDIR(1'b0),
    .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0),
    .STDBY(1'b0),
    .PLLWAKESYNC(1'b0),
    .RST(1'b0),
    .ENCLKOP(1'b0),
    .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b0),
    .CLKOP(clk_sram),
    .CLKOS(clk_cap0),
    .CLKOS2(clk_cap1),
    .CLKOS3(unused_sram[0]),
    .LOCK(lock_sram),
    .INTLOCK(unused_sram[1]),
    .REFCLK(unused_sram[2]),
    .CLKINTFB(unused_sram[3])
  );

  // control-domain platform reset, from the PLL that makes the control clock
  logic [2:0] rst_platform_n;
  logic       unused_platform_voted;

  reset_sync_tmr u_rst_platform (
    .clk(clk_ctrl),
    .arst_n(lock_link_l),
    .rst_n(rst_platform_n),
    .rst_n_voted(unused_platform_voted)
  );

  // lock flags in the control domain
  logic [3:0] lock_raw [3];
  logic [3:0] lock_seen [3];
  logic [3:0] lock_voted;

  for (genvar i = 0; i < 3; i++) begin : g_lock_raw
    assign lock_raw[i] = {lock_sram, lock_core, lock_link_r, lock_link_l};
  end

  sync_bits_tmr #(.W(4)) u_lock_sync (
    .clk(clk_ctrl),
    .rst_n(rst_platform_n),
    .d(lock_raw),
    .v(lock_seen)
  );

  tmr_vote #(.W(4)) u_lock_vote (.a(lock_seen[0]), .b(lock_seen[1]), .c(lock_seen[2]), .y(lock_voted));

  assign pll_locked = {lock_voted[3], lock_voted[2], lock_voted[1] & lock_voted[0]};

  // soft reset stretchers
  localparam int SW = $clog2(SOFT_CYCLES + 1);

  logic [5:0] soft_pending;

  for (genvar k = 0; k < 6; k++) begin : g_soft
    logic [SW-1:0] count_d [3];
    logic [SW-1:0] count_v [3];
    logic [2:0]    busy;

    tmr_reg #(.W(SW)) u_count (.clk(clk_ctrl), .rst_n(rst_platform_n), .d(count_d), .v(count_v));

    for (genvar i = 0; i < 3; i++) begin : g_copy
      assign count_d[i] = soft_reset[k] ? SW'(SOFT_CYCLES) : count_v[i] - SW'(count_v[i] != '0);
      assign busy[i] = count_v[i] != '0;
    end

    tmr_vote #(.W(1)) u_busy (.a(busy[0]), .b(busy[1]), .c(busy[2]), .y(soft_pending[k]));
  end

  // edge clock start of each side
  logic [1:0] side_lock;
  logic [1:0] side_soft;
  logic [1:0] side_stop;
  logic [1:0] side_gear_reset;
  logic [1:0] side_ready;

  assign side_lock = {lock_voted[1], lock_voted[0]};
  assign side_soft = {soft_reset[SOFT_LANE_R] | soft_pending[SOFT_LANE_R],
                      soft_reset[SOFT_LANE_L] | soft_pending[SOFT_LANE_L]};

  for (genvar s = 0; s < 2; s++) begin : g_side
    edge_start #(.STEP_CYCLES(STEP_CYCLES)) u_start (
      .clk(clk_ctrl),
      .rst_n(rst_platform_n),
      .locked(side_lock[s]),
      .restart(side_soft[s]),
      .stop(side_stop[s]),
      .gear_reset(side_gear_reset[s]),
      .ready(side_ready[s])
    );
  end

  ECLKSYNCB u_eclk_l (.ECLKI(link_l_300), .STOP(side_stop[0]), .ECLKO(clk_eclk_l));
  ECLKSYNCB u_eclk_r (.ECLKI(link_r_300), .STOP(side_stop[1]), .ECLKO(clk_eclk_r));

  CLKDIVF #(.DIV("2.0")) u_div_l (.CLKI(clk_eclk_l), .RST(side_gear_reset[0]), .ALIGNWD(1'b0), .CDIVX(clk_lane_l));
  CLKDIVF #(.DIV("2.0")) u_div_r (.CLKI(clk_eclk_r), .RST(side_gear_reset[1]), .ALIGNWD(1'b0), .CDIVX(clk_lane_r));

  assign rst_gear_l = side_gear_reset[0];
  assign rst_gear_r = side_gear_reset[1];

  // domain resets
  reset_sync_tmr u_rst_lane_l (
    .clk(clk_lane_l),
    .arst_n(lock_link_l & side_ready[0]),
    .rst_n(rst_lane_l_n),
    .rst_n_voted(rst_lane_l_voted_n)
  );

  reset_sync_tmr u_rst_lane_r (
    .clk(clk_lane_r),
    .arst_n(lock_link_r & side_ready[1]),
    .rst_n(rst_lane_r_n),
    .rst_n_voted(rst_lane_r_voted_n)
  );

  // The core reset is released 128 cycles after its cause ends, so that the
  // array's unreset control registers are flushed while the clock runs.
  localparam int CORE_RESET_CYCLES = 128;

  if (CORE_RESET_CYCLES < array_pkg::FLUSH_CYCLES) begin : g_check_flush
    $error("clocks_resets: the core reset is shorter than the array's flush");
  end

  reset_sync_tmr #(.STAGES(CORE_RESET_CYCLES)) u_rst_core (
    .clk(clk_core),
    .arst_n(lock_core & !soft_pending[SOFT_CORE]),
    .rst_n(rst_core_n),
    .rst_n_voted(rst_core_voted_n)
  );

  // After configuration the SRAM domain leaves reset only once the control
  // domain has, because the restore's reads of the shadow would otherwise meet
  // an error log still in reset when the control PLL locks late. The flag is
  // set only by configuration, so later resets of either domain act alone.
  logic       ctrl_started_d [3], ctrl_started_v [3];
  logic       ctrl_started;

  for (genvar i = 0; i < 3; i++) begin : g_ctrl_started
    assign ctrl_started_d[i] = ctrl_started_v[i] | rst_ctrl_n[i];
  end

  tmr_reg #(.W(1)) u_ctrl_started (.clk(clk_ctrl), .rst_n(3'b111), .d(ctrl_started_d), .v(ctrl_started_v));
  tmr_vote #(.W(1)) u_ctrl_started_vote (.a(ctrl_started_v[0]), .b(ctrl_started_v[1]), .c(ctrl_started_v[2]),
                                         .y(ctrl_started));

  // The SRAM pins may move only on clk_sram edges, so the soft reset and the
  // wait for the control domain reach the SRAM chains through a synchronizer
  // on clk_sram and assert them just after an edge. Only an unlock of the SRAM
  // PLL still clears them at once.
  logic sram_hold_raw [3], sram_hold_seen [3];
  logic sram_hold;

  for (genvar i = 0; i < 3; i++) begin : g_sram_hold
    assign sram_hold_raw[i] = soft_pending[SOFT_SRAM] | !ctrl_started;
  end

  sync_bits_tmr #(.W(1), .INIT(1'b1)) u_sram_hold (
    .clk(clk_sram),
    .rst_n(3'b111),
    .d(sram_hold_raw),
    .v(sram_hold_seen)
  );

  tmr_vote #(.W(1)) u_sram_hold_vote (.a(sram_hold_seen[0]), .b(sram_hold_seen[1]), .c(sram_hold_seen[2]),
                                      .y(sram_hold));

  reset_sync_tmr u_rst_sram (
    .clk(clk_sram),
    .arst_n(lock_sram & !sram_hold),
    .rst_n(rst_sram_n),
    .rst_n_voted(rst_sram_voted_n)
  );

  reset_sync_tmr u_rst_ctrl (
    .clk(clk_ctrl),
    .arst_n(lock_link_l & !soft_pending[SOFT_CTRL]),
    .rst_n(rst_ctrl_n),
    .rst_n_voted(rst_ctrl_voted_n)
  );

  reset_sync_tmr u_rst_link (
    .clk(clk_ctrl),
    .arst_n(lock_link_l & !soft_pending[SOFT_LINK]),
    .rst_n(rst_link_n),
    .rst_n_voted(rst_link_voted_n)
  );

  // The core leaves reset 128 cycles after its cause, so its own voted reset is
  // brought into the control domain for the status.
  logic core_held_raw [3];
  logic core_held_seen [3];
  logic core_held;

  for (genvar i = 0; i < 3; i++) begin : g_core_held
    assign core_held_raw[i] = !rst_core_voted_n;
  end

  sync_bits_tmr #(.W(1), .INIT(1'b1)) u_core_held (
    .clk(clk_ctrl),
    .rst_n(rst_platform_n),
    .d(core_held_raw),
    .v(core_held_seen)
  );

  tmr_vote #(.W(1)) u_core_held_vote (.a(core_held_seen[0]), .b(core_held_seen[1]), .c(core_held_seen[2]), .y(core_held));

  // domain reset in progress, numbered as SOFT_RESET bit plus one
  logic [5:0] in_reset;

  assign in_reset[SOFT_CORE] = !lock_voted[2] | soft_pending[SOFT_CORE] | core_held;
  assign in_reset[SOFT_SRAM] = !lock_voted[3] | soft_pending[SOFT_SRAM];
  assign in_reset[SOFT_LANE_L] = !side_ready[0];
  assign in_reset[SOFT_LANE_R] = !side_ready[1];
  assign in_reset[SOFT_CTRL] = soft_pending[SOFT_CTRL];
  assign in_reset[SOFT_LINK] = soft_pending[SOFT_LINK];

  always_comb begin
    reset_active = '0;
    for (int k = 5; k >= 0; k--)
      if (in_reset[k]) reset_active = 4'(k + 1);
  end

endmodule

// Start of one side's edge clock: stop it, release the divider and gearboxes,
// restart it, then release the lane domain. The states form a Gray sequence,
// so every decoded output changes with a single state bit.
module edge_start #(
  parameter int STEP_CYCLES = 16
) (
  input  logic       clk,
  input  logic [2:0] rst_n,
  input  logic       locked,
  input  logic       restart,
  output logic       stop,
  output logic       gear_reset,
  output logic       ready
);

  localparam logic [1:0] HOLD = 2'b00;
  localparam logic [1:0] RELEASE = 2'b01;
  localparam logic [1:0] START = 2'b11;
  localparam logic [1:0] RUN = 2'b10;
  localparam int CW = $clog2(STEP_CYCLES + 1);

  logic [1:0]    state_d [3];
  logic [1:0]    state_v [3];
  logic [CW-1:0] count_d [3];
  logic [CW-1:0] count_v [3];
  logic [1:0]    state;

  tmr_reg #(.W(2), .INIT(HOLD)) u_state (.clk, .rst_n, .d(state_d), .v(state_v));
  tmr_reg #(.W(CW)) u_count (.clk, .rst_n, .d(count_d), .v(count_v));

  for (genvar i = 0; i < 3; i++) begin : g_copy
    logic step;

    assign step = count_v[i] == CW'(STEP_CYCLES);

    always_comb begin
      state_d[i] = state_v[i];
      count_d[i] = step ? '0 : count_v[i] + 1'b1;
      if (!locked || restart) begin
        state_d[i] = HOLD;
        count_d[i] = '0;
      end else if (step) begin
        case (state_v[i])
          HOLD: state_d[i] = RELEASE;
          RELEASE: state_d[i] = START;
          START: state_d[i] = RUN;
          default: state_d[i] = RUN;
        endcase
      end
    end
  end

  tmr_vote #(.W(2)) u_vote (.a(state_v[0]), .b(state_v[1]), .c(state_v[2]), .y(state));

  assign stop = !state[1];
  assign gear_reset = state == HOLD;
  assign ready = state == RUN;

endmodule
