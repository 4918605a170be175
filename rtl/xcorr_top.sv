// Correlator image top level: clocks, sixteen lanes, corner turn, array, plane
// and drain, two SRAM controllers, register port and dump link
module xcorr_top
  import xcorr_pkg::*;
(
  input  logic        ref_clk,
  input  logic [15:0] lane_rx,

  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic        dump_data,
  output logic        dump_clk,

  output logic        sram0_clk,
  output logic [16:0] sram0_a,
  inout  wire  [35:0] sram0_dq,
  output logic        sram0_ce_n,
  output logic        sram0_we_n,
  output logic        sram0_oe_n,
  output logic        sram0_adv_n,

  output logic        sram1_clk,
  output logic [16:0] sram1_a,
  inout  wire  [35:0] sram1_dq,
  output logic        sram1_ce_n,
  output logic        sram1_we_n,
  output logic        sram1_oe_n,
  output logic        sram1_adv_n,

  output logic [3:0]  status
);

  localparam int IRQ_CYCLES = 50_000;

  // clocks and resets
  logic       clk_eclk_l, clk_eclk_r, clk_lane_l, clk_lane_r;
  logic       clk_core, clk_sram, clk_cap0, clk_cap1, clk_ctrl, clk_fwd;
  logic       rst_gear_l, rst_gear_r;
  logic [2:0] rst_lane_l_n, rst_lane_r_n, rst_core_n, rst_sram_n, rst_ctrl_n, rst_link_n;
  logic       rst_lane_l_voted_n, rst_lane_r_voted_n, rst_core_voted_n;
  logic       rst_ctrl_voted_n, rst_link_voted_n;
  // the SRAM controllers also take the voted reset as data, into oe_n's stages
  /* verilator lint_off SYNCASYNCNET */
  logic       rst_sram_voted_n;
  /* verilator lint_on SYNCASYNCNET */
  logic [5:0] soft_reset;
  logic [2:0] pll_locked;
  logic [3:0] reset_active;

  // capture phases from the SRAM timing budget of the specification
  clocks_resets #(
    .CAPTURE_PHASE0(1),
    .CAPTURE_PHASE1(1)
  ) u_clocks (
    .ref_clk,
    .clk_eclk_l, .clk_eclk_r, .clk_lane_l, .clk_lane_r,
    .clk_core, .clk_sram, .clk_cap0, .clk_cap1, .clk_ctrl, .clk_fwd,
    .rst_gear_l, .rst_gear_r,
    .rst_lane_l_n, .rst_lane_r_n, .rst_core_n, .rst_sram_n, .rst_ctrl_n, .rst_link_n,
    .rst_lane_l_voted_n, .rst_lane_r_voted_n, .rst_core_voted_n,
    .rst_sram_voted_n, .rst_ctrl_voted_n, .rst_link_voted_n,
    .soft_reset,
    .pll_locked,
    .reset_active
  );

  // register file
  logic        set_run, set_link, set_test, set_scrub_off;
  logic [1:0]  set_passes;
  logic [15:0] set_m, set_lane_enable;
  logic [95:0] shadow_data;
  logic        shadow_write;
  logic [2:0]  restore_done [2], restore_ok [2];
  logic [95:0] restore_data [2];
  logic        regs_restored, regs_default;
  logic [1:0]  ctrl_timebase_state;
  logic        dump_sending;
  logic [15:0] ctrl_lane_locked, ctrl_lane_flagged;
  logic [47:0] ctrl_timebase_spectrum;
  logic [31:0] ctrl_dump_number;
  logic [39:0] lane_count_gray [NUM_ANT];
  logic        event_drain_loss, event_uncorrectable;
  logic        spi_miso_value, spi_miso_oe;

  spi_regs u_regs (
    .clk_ctrl,
    .rst_n(rst_ctrl_n),
    .spi_sclk, .spi_cs_n, .spi_mosi,
    .spi_miso(spi_miso_value),
    .spi_miso_oe,
    .run(set_run),
    .link_enable(set_link),
    .test_mode(set_test),
    .scrub_off(set_scrub_off),
    .passes(set_passes),
    .dump_length(set_m),
    .lane_enable(set_lane_enable),
    .soft_reset,
    .shadow_data, .shadow_write,
    .restore_done, .restore_ok, .restore_data,
    .pll_locked,
    .timebase_state(ctrl_timebase_state),
    .dump_sending,
    .reset_active,
    .lane_locked(ctrl_lane_locked),
    .lane_flagged(ctrl_lane_flagged),
    .timebase_spectrum(ctrl_timebase_spectrum),
    .dump_number(ctrl_dump_number),
    .lane_count_gray,
    .event_drain_loss,
    .event_uncorrectable,
    .restored(regs_restored),
    .defaults_used(regs_default)
  );

  assign spi_miso = spi_miso_oe ? spi_miso_value : 1'bz;

  // settings into the lane and core domains
  logic [15:0] lane_enable_l, lane_enable_r, core_lane_enable;
  logic [15:0] core_m;
  logic [1:0]  core_passes;
  logic        core_test, core_run, core_default, sram0_scrub_off, sram1_scrub_off, sram0_run, sram1_run;

  settings_sync #(.W(16), .INIT(16'hFFFF)) u_enable_l (
    .clk(clk_lane_l), .rst_n(3'b111), .source(set_lane_enable), .value(lane_enable_l)
  );

  settings_sync #(.W(16), .INIT(16'hFFFF)) u_enable_r (
    .clk(clk_lane_r), .rst_n(3'b111), .source(set_lane_enable), .value(lane_enable_r)
  );

  settings_sync #(.W(37), .INIT({16'hFFFF, 16'(M_RESET), 2'd2, 1'b0, 1'b1, 1'b0})) u_core_settings (
    .clk(clk_core), .rst_n(3'b111),
    .source({set_lane_enable, set_m, set_passes, set_test, set_run, regs_default}),
    .value({core_lane_enable, core_m, core_passes, core_test, core_run, core_default})
  );

  settings_sync #(.W(2), .INIT(2'b10)) u_scrub0 (
    .clk(clk_sram), .rst_n(3'b111), .source({set_run, set_scrub_off}), .value({sram0_run, sram0_scrub_off})
  );

  assign sram1_scrub_off = sram0_scrub_off;
  assign sram1_run = sram0_run;

  // lane receivers, four per group, and one word a group a cycle
  logic [63:0] lane_word [4];
  logic [7:0]  lane_check [4], lane_syndrome [4];
  logic [3:0]  lane_first, lane_valid, lane_corrected, lane_uncorrectable;
  logic [15:0] lane_locked;
  logic [15:0] lane_crc_gray [NUM_ANT];
  logic [7:0]  lane_number_gray [NUM_ANT], lane_relock_gray [NUM_ANT];

  for (genvar g = 0; g < 4; g++) begin : g_lane
    localparam bit LEFT = g < 2;
    logic [15:0] group_crc_gray [4];
    logic [7:0]  group_number_gray [4], group_relock_gray [4];

    lane_group #(.GROUP(g)) u_group (
      .pad(lane_rx[4 * g +: 4]),
      .clk_eclk(LEFT ? clk_eclk_l : clk_eclk_r),
      .clk_lane(LEFT ? clk_lane_l : clk_lane_r),
      .rst_gear(LEFT ? rst_gear_l : rst_gear_r),
      .rst_lane_n(LEFT ? rst_lane_l_n : rst_lane_r_n),
      .rst_lane_voted_n(LEFT ? rst_lane_l_voted_n : rst_lane_r_voted_n),
      .enable(LEFT ? lane_enable_l[4 * g +: 4] : lane_enable_r[4 * g +: 4]),
      .locked(lane_locked[4 * g +: 4]),
      .crc_gray(group_crc_gray),
      .number_gray(group_number_gray),
      .relock_gray(group_relock_gray),
      .clk_core,
      .rst_core_n,
      .word(lane_word[g]),
      .word_check(lane_check[g]),
      .word_syndrome(lane_syndrome[g]),
      .word_first(lane_first[g]),
      .word_valid(lane_valid[g]),
      .word_corrected(lane_corrected[g]),
      .word_uncorrectable(lane_uncorrectable[g])
    );

    for (genvar p = 0; p < 4; p++) begin : g_port
      assign lane_crc_gray[4 * g + p] = group_crc_gray[p];
      assign lane_number_gray[4 * g + p] = group_number_gray[p];
      assign lane_relock_gray[4 * g + p] = group_relock_gray[p];
    end
  end

  // Lane lock into the control domain. The corner turn's timebase takes it
  // through a synchronizer per copy, so the core gets it unsynchronized.
  sync_bits #(.W(16)) u_locked_ctrl (
    .clk(clk_ctrl), .rst_n(rst_ctrl_voted_n), .d(lane_locked), .q(ctrl_lane_locked)
  );

  // corner turn and timebase
  logic         vec_valid;
  logic [255:0] vec_data;
  logic [5:0]   vec_chan;
  logic [3:0]   vec_spec, vec_block;
  logic         blk_start;
  logic [43:0]  blk_number;
  logic [1:0]   timebase_state;
  logic [2:0]   timebase_flags;
  logic [47:0]  timebase_spectrum;
  logic [15:0]  lane_flagged, frame_rejected;
  logic         flag_valid;
  logic [11:0]  flag_count [NUM_ANT];
  logic [15:0]  corner_corrected, corner_uncorrectable;

  corner_turn u_corner (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .word(lane_word),
    .word_check(lane_check),
    .word_syndrome(lane_syndrome),
    .word_first(lane_first),
    .word_valid(lane_valid),
    .word_uncorrectable(lane_uncorrectable),
    .lane_locked,
    .lane_enable(core_lane_enable),
    .vec_valid, .vec_data, .vec_chan, .vec_spec, .vec_block,
    .blk_start, .blk_number,
    .timebase_state, .timebase_flags, .timebase_spectrum,
    .lane_flagged, .frame_rejected,
    .flag_valid, .flag_count,
    .ecc_corrected(corner_corrected),
    .ecc_uncorrectable(corner_uncorrectable)
  );

  // broadcast and cells
  logic                     acc_valid [NUM_ROW];
  logic [5:0]               acc_chan [NUM_ROW];
  logic [3:0]               acc_block [NUM_ROW];
  logic [6:0]               acc_word [NUM_ROW];
  logic signed [CELL_W-1:0] acc_re0 [NUM_ROW], acc_im0 [NUM_ROW];
  logic signed [CELL_W-1:0] acc_re1 [NUM_ROW], acc_im1 [NUM_ROW];

  logic [5:0] array_corrected, array_uncorrectable;

  xcorr_array u_array (
    .clk_core,
    .rst_n(rst_core_n),
    .rst_n_voted(rst_core_voted_n),
    .vec_valid, .vec_data, .vec_chan, .vec_spec, .vec_block,
    .acc_valid, .acc_chan, .acc_block, .acc_word,
    .acc_re0, .acc_im0, .acc_re1, .acc_im1,
    .corrected(array_corrected),
    .uncorrectable(array_uncorrectable)
  );

  // dump sequencer
  logic [31:0]        dump_now;
  logic               dump_open_now, dump_open_before;
  logic               dump_from_start_now, dump_from_start_before;
  logic               epoch_load, epoch_begin, dump_close, dump_close_last;
  logic [3:0]         epoch_block;
  logic [BLOCK_W-5:0] dump_start_now, dump_start_before, dump_end_now, dump_end_before;
  logic               loss_valid [2], loss_parity [2], loss_high [2], loss_taken [2];
  logic [5:0]         loss_chan [2];
  logic [31:0]        record_dump;
  logic [47:0]        record_spectrum, record_start_spectrum;
  logic [15:0]        record_length;
  logic [7:0]         record_flags;
  logic [1:0]         record_passes;
  logic               record_test, record_from_start, record_valid;
  logic [4:0]         record_address;
  logic               record_set, record_reading, record_quiet;
  logic [63:0]        record_data;
  logic               record_corrected, record_uncorrectable;
  logic               record_use_corrected, record_use_uncorrectable;
  logic               counts_corrected, counts_uncorrectable;

  dump_sequencer u_sequencer (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .blk_start, .blk_number, .timebase_state,
    .timebase_tie(timebase_flags[2]),
    .flag_valid, .flag_count,
    .set_m(core_m),
    .set_passes(core_passes),
    .set_test(core_test),
    .regs_default(core_default),
    .dump_now, .dump_open_now, .dump_open_before,
    .dump_from_start_now, .dump_from_start_before,
    .epoch_load, .epoch_block, .epoch_begin, .dump_close, .dump_close_last,
    .dump_start_now, .dump_start_before, .dump_end_now, .dump_end_before,
    .loss_valid, .loss_chan, .loss_parity, .loss_high, .loss_taken,
    .record_dump, .record_spectrum, .record_length, .record_flags, .record_passes,
    .record_test, .record_from_start, .record_start_spectrum, .record_valid,
    .record_address, .record_set, .record_reading, .record_quiet, .record_data,
    .record_corrected, .record_uncorrectable,
    .counts_corrected, .counts_uncorrectable
  );

  // plane and drain
  logic        drain_valid [2], drain_ready [2];
  logic [63:0] drain_data [2];
  logic [5:0]  plane_corrected, plane_uncorrectable;

  plane u_plane (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .rst_n_voted(rst_core_voted_n),
    .acc_valid, .acc_chan, .acc_block, .acc_word,
    .acc_re0, .acc_im0, .acc_re1, .acc_im1,
    .blk_number,
    .dump_now(dump_now[15:0]),
    .dump_open_now, .dump_open_before,
    .dump_start_now, .dump_start_before, .dump_end_now, .dump_end_before,
    .dump_from_start_now, .dump_from_start_before,
    .epoch_load, .epoch_block, .epoch_begin, .dump_close, .dump_close_last,
    .blk_start,
    .run(core_run),
    .drain_valid, .drain_data, .drain_ready,
    .loss_valid, .loss_chan, .loss_parity, .loss_high, .loss_taken,
    .corrected(plane_corrected),
    .uncorrectable(plane_uncorrectable)
  );

  // SRAM controllers
  logic        req_valid [2], resp_valid [2], resp_ready [2];
  logic [2:0]  req_ready [2];
  logic [16:0] req_data;
  logic [63:0] resp_data [2];
  logic        resp_corrected [2], resp_uncorrectable [2], resp_stale [2];
  logic [1:0]  dump_ready_toggle;
  logic [5:0]  count_address;
  logic [33:0] count_word [2];
  logic [1:0]  sram_corrected, sram_uncorrectable, sram_mismatch, sram_retry_failed;
  logic [1:0]  fifo_corrected [2], fifo_uncorrectable [2];

  logic        sram_clk [2], sram_ce_n [2], sram_we_n [2], sram_oe_n [2], sram_adv_n [2];
  logic [16:0] sram_a [2];
  logic [35:0] sram_dq_o [2], sram_dq_i [2];
  logic [35:0] sram_dq_release [2];

  // Icarus takes neither a port expression of the genvar nor an array slice
  // on an output, so both go through nets of their own.
  logic clk_cap [2], sram_scrub_off [2], sram_run [2];

  assign clk_cap[0] = clk_cap0;
  assign clk_cap[1] = clk_cap1;
  assign sram_scrub_off[0] = sram0_scrub_off;
  assign sram_scrub_off[1] = sram1_scrub_off;
  assign sram_run[0] = sram0_run;
  assign sram_run[1] = sram1_run;

  for (genvar k = 0; k < 2; k++) begin : g_sram
    sram_ctrl #(.INDEX(k)) u_sram (
      .clk_sram,
      .clk_cap(clk_cap[k]),
      .rst_n(rst_sram_n),
      .rst_n_voted(rst_sram_voted_n),
      .clk_core,
      .rst_core_n,
      .drain_valid(drain_valid[k]),
      .drain_data(drain_data[k]),
      .drain_ready(drain_ready[k]),
      .clk_ctrl,
      .rst_ctrl_n,
      .rst_link_n,
      .req_valid(req_valid[k]),
      .req_ready(req_ready[k]),
      .req_data,
      .resp_valid(resp_valid[k]),
      .resp_ready(resp_ready[k]),
      .resp_data(resp_data[k]),
      .resp_corrected(resp_corrected[k]),
      .resp_uncorrectable(resp_uncorrectable[k]),
      .resp_stale(resp_stale[k]),
      .dump_ready_toggle(dump_ready_toggle[k]),
      .held_channel(count_address),
      .held_word(count_word[k]),
      .readout(record_reading),
      .scrub_off(sram_scrub_off[k]),
      .run(sram_run[k]),
      .shadow_data,
      .shadow_write,
      .restore_done(restore_done[k]),
      .restore_ok(restore_ok[k]),
      .restore_data(restore_data[k]),
      .sram_clk(sram_clk[k]),
      .sram_a(sram_a[k]),
      .sram_ce_n(sram_ce_n[k]),
      .sram_we_n(sram_we_n[k]),
      .sram_oe_n(sram_oe_n[k]),
      .sram_adv_n(sram_adv_n[k]),
      .sram_dq_o(sram_dq_o[k]),
      .sram_dq_release(sram_dq_release[k]),
      /* verilator lint_off PINCONNECTEMPTY */
      .sram_dq_oe(),
      /* verilator lint_on PINCONNECTEMPTY */
      .sram_dq_i(sram_dq_i[k]),
      .corrected(sram_corrected[k]),
      .uncorrectable(sram_uncorrectable[k]),
      .compare_mismatch(sram_mismatch[k]),
      .retry_failed(sram_retry_failed[k]),
      .fifo_corrected(fifo_corrected[k]),
      .fifo_uncorrectable(fifo_uncorrectable[k])
    );
  end

  assign sram0_clk = sram_clk[0];
  assign sram0_a = sram_a[0];
  assign sram0_ce_n = sram_ce_n[0];
  assign sram0_we_n = sram_we_n[0];
  assign sram0_oe_n = sram_oe_n[0];
  assign sram0_adv_n = sram_adv_n[0];

  assign sram1_clk = sram_clk[1];
  assign sram1_a = sram_a[1];
  assign sram1_ce_n = sram_ce_n[1];
  assign sram1_we_n = sram_we_n[1];
  assign sram1_oe_n = sram_oe_n[1];
  assign sram1_adv_n = sram_adv_n[1];

  // Each enable register drives the T input of its pad directly, which an
  // inferred tristate would not allow, so the data pads are instantiated.
  for (genvar i = 0; i < 36; i++) begin : g_dq
    BB u_pad0 (.I(sram_dq_o[0][i]), .T(sram_dq_release[0][i]), .O(sram_dq_i[0][i]), .B(sram0_dq[i]));
    BB u_pad1 (.I(sram_dq_o[1][i]), .T(sram_dq_release[1][i]), .O(sram_dq_i[1][i]), .B(sram1_dq[i]));
  end

  // framer and dump link
  logic       sram_reset_source [3], sram_reset_seen [3];
  logic [2:0] sram_abort;

  // The readout level reaches the sequencer and the SRAM controllers from a
  // register, because the framer's phase compare behind it can glitch.
  always_ff @(posedge clk_ctrl) record_reading <= dump_sending;

  // SRAM reset into each framer copy
  assign sram_reset_source = '{!rst_sram_voted_n, !rst_sram_voted_n, !rst_sram_voted_n};

  sync_bits_tmr #(.W(1), .INIT(1'b1)) u_sram_abort (
    .clk(clk_ctrl), .rst_n(rst_link_n), .d(sram_reset_source), .v(sram_reset_seen)
  );

  assign sram_abort = {sram_reset_seen[2], sram_reset_seen[1], sram_reset_seen[0]};

  logic [15:0] mem_corrected [NUM_MEM], mem_uncorrectable [NUM_MEM];
  logic        held_read;
  logic [3:0]  held_lane;
  logic [31:0] held_word;
  logic        interval_clear, framer_mismatch;
  logic [7:0]  symbol;
  logic        symbol_k, symbol_strobe, status_done;

  framer u_framer (
    .clk_ctrl,
    .rst_n(rst_link_n),
    .link_enable(set_link),
    .record_dump(record_dump[1:0]), .record_passes, .record_from_start, .record_valid,
    .record_address, .record_set, .record_data, .record_corrected, .record_uncorrectable,
    .record_use_corrected, .record_use_uncorrectable, .record_quiet,
    .dump_ready_toggle,
    .sram_abort,
    .count_address,
    .count_word,
    .req_valid, .req_ready, .req_data,
    .resp_valid, .resp_ready, .resp_data,
    .resp_corrected, .resp_uncorrectable, .resp_stale,
    .mem_corrected, .mem_uncorrectable, .lane_read(held_read), .lane_address(held_lane), .lane_word(held_word),
    .interval_clear,
    .compare_mismatch(framer_mismatch),
    .symbol, .symbol_k, .symbol_strobe,
    .sending(dump_sending),
    .status_done
  );

  dump_link u_link (
    .clk_ctrl,
    .clk_fwd,
    .rst_n(rst_link_voted_n),
    .symbol, .symbol_k, .symbol_strobe,
    .dump_data,
    .dump_clk
  );

  // error counts per source domain
  logic [16:0] source_corrected_gray [NUM_ERROR_SOURCE];
  logic [16:0] source_uncorrectable_gray [NUM_ERROR_SOURCE];
  logic [7:0]  reject_gray [NUM_ANT];
  logic [7:0]  loss_gray;

  event_counter #(.N(4)) u_lane_corrected (
    .clk(clk_core), .events(lane_corrected), .count_gray(source_corrected_gray[0])
  );
  event_counter #(.N(4)) u_lane_uncorrectable (
    .clk(clk_core), .events(lane_uncorrectable), .count_gray(source_uncorrectable_gray[0])
  );

  // The decoder flags of the corner turn, array, plane and sequencer come
  // from all over the die, so we register them twice on the way to their
  // counters, which with the counters' registered event numbers lag by three
  // cycles. The stages are single, like the counters.
  logic [1:0][15:0] corner_corrected_stage, corner_uncorrectable_stage;
  logic [1:0][12:0] plane_corrected_stage, plane_uncorrectable_stage;

  initial begin
    corner_corrected_stage = '0;
    corner_uncorrectable_stage = '0;
    plane_corrected_stage = '0;
    plane_uncorrectable_stage = '0;
  end

  always_ff @(posedge clk_core) begin
    corner_corrected_stage <= {corner_corrected_stage[0], corner_corrected};
    corner_uncorrectable_stage <= {corner_uncorrectable_stage[0], corner_uncorrectable};
    plane_corrected_stage <= {plane_corrected_stage[0], array_corrected, counts_corrected, plane_corrected};
    plane_uncorrectable_stage <= {plane_uncorrectable_stage[0], array_uncorrectable, counts_uncorrectable,
                                  plane_uncorrectable};
  end

  // The corner's and the plane's counts take one more register on their way
  // to the log, which is placed across the die with the control domain, so
  // that each counter stays by its flags and the long wire runs from register
  // to register.
  logic [16:0] corner_corrected_gray, corner_corrected_late;
  logic [16:0] corner_uncorrectable_gray, corner_uncorrectable_late;
  logic [16:0] plane_corrected_gray, plane_corrected_late;
  logic [16:0] plane_uncorrectable_gray, plane_uncorrectable_late;

  initial begin
    corner_corrected_late = '0;
    corner_uncorrectable_late = '0;
    plane_corrected_late = '0;
    plane_uncorrectable_late = '0;
  end

  event_counter #(.N(16)) u_corner_corrected (
    .clk(clk_core), .events(corner_corrected_stage[1]), .count_gray(corner_corrected_gray)
  );
  event_counter #(.N(16)) u_corner_uncorrectable (
    .clk(clk_core), .events(corner_uncorrectable_stage[1]), .count_gray(corner_uncorrectable_gray)
  );

  always_ff @(posedge clk_core) begin
    corner_corrected_late <= corner_corrected_gray;
    corner_uncorrectable_late <= corner_uncorrectable_gray;
  end

  assign source_corrected_gray[1] = corner_corrected_late;
  assign source_uncorrectable_gray[1] = corner_uncorrectable_late;

  event_counter #(.N(13)) u_plane_corrected (
    .clk(clk_core), .events(plane_corrected_stage[1]), .count_gray(plane_corrected_gray)
  );
  event_counter #(.N(13)) u_plane_uncorrectable (
    .clk(clk_core), .events(plane_uncorrectable_stage[1]), .count_gray(plane_uncorrectable_gray)
  );

  always_ff @(posedge clk_core) begin
    plane_corrected_late <= plane_corrected_gray;
    plane_uncorrectable_late <= plane_uncorrectable_gray;
  end

  assign source_corrected_gray[2] = plane_corrected_late;
  assign source_uncorrectable_gray[2] = plane_uncorrectable_late;
  for (genvar k = 0; k < 2; k++) begin : g_sram_count
    event_counter u_corrected (
      .clk(clk_sram), .events(sram_corrected[k]),
      .count_gray(source_corrected_gray[3 + k])
    );
    event_counter u_uncorrectable (
      .clk(clk_sram), .events(sram_uncorrectable[k]),
      .count_gray(source_uncorrectable_gray[3 + k])
    );
  end
  event_counter #(.N(2)) u_drain_fifo_corrected (
    .clk(clk_sram), .events({fifo_corrected[1][0], fifo_corrected[0][0]}),
    .count_gray(source_corrected_gray[5])
  );
  // The two controllers' flags are registered beside the counter, since its
  // backlog adder would otherwise wait for a wire from each.
  logic [1:0] drain_fifo_uncorrectable;

  initial drain_fifo_uncorrectable = '0;

  always_ff @(posedge clk_sram) drain_fifo_uncorrectable <= {fifo_uncorrectable[1][0], fifo_uncorrectable[0][0]};

  event_counter #(.N(2)) u_drain_fifo_uncorrectable (
    .clk(clk_sram), .events(drain_fifo_uncorrectable),
    .count_gray(source_uncorrectable_gray[5])
  );
  event_counter #(.N(2)) u_response_fifo_corrected (
    .clk(clk_ctrl), .events({fifo_corrected[1][1], fifo_corrected[0][1]}),
    .count_gray(source_corrected_gray[6])
  );
  event_counter #(.N(2)) u_response_fifo_uncorrectable (
    .clk(clk_ctrl), .events({fifo_uncorrectable[1][1], fifo_uncorrectable[0][1]}),
    .count_gray(source_uncorrectable_gray[6])
  );
  assign source_corrected_gray[7] = '0;
  event_counter u_framer_mismatch (
    .clk(clk_ctrl), .events(framer_mismatch),
    .count_gray(source_uncorrectable_gray[7])
  );
  event_counter #(.N(2)) u_add_mismatch (
    .clk(clk_sram), .events(sram_mismatch),
    .count_gray(source_corrected_gray[8])
  );
  event_counter #(.N(2)) u_add_failed (
    .clk(clk_sram), .events(sram_retry_failed),
    .count_gray(source_uncorrectable_gray[8])
  );
  event_counter u_record_corrected (
    .clk(clk_ctrl), .events(record_use_corrected),
    .count_gray(source_corrected_gray[9])
  );
  event_counter u_record_uncorrectable (
    .clk(clk_ctrl), .events(record_use_uncorrectable),
    .count_gray(source_uncorrectable_gray[9])
  );

  for (genvar n = 0; n < NUM_ANT; n++) begin : g_reject_count
    event_counter #(.W(8)) u_reject (
      .clk(clk_core), .events(frame_rejected[n]), .count_gray(reject_gray[n])
    );
  end

  // the losses are registered for the same reason as the decoder flags
  logic [1:0] loss_stage;

  initial loss_stage = '0;

  always_ff @(posedge clk_core)
    loss_stage <= {loss_valid[1] && loss_taken[1], loss_valid[0] && loss_taken[0]};

  event_counter #(.W(8), .N(2)) u_loss_count (
    .clk(clk_core), .events(loss_stage), .count_gray(loss_gray)
  );

  error_log u_error_log (
    .clk_ctrl,
    .rst_n(rst_ctrl_voted_n),
    .corrected_gray(source_corrected_gray),
    .uncorrectable_gray(source_uncorrectable_gray),
    .lane_crc_gray,
    .lane_number_gray,
    .lane_reject_gray(reject_gray),
    .lane_relock_gray,
    .loss_gray,
    .clear(interval_clear),
    .mem_corrected, .mem_uncorrectable, .lane_read(held_read), .lane_address(held_lane), .lane_word(held_word),
    .lane_count_gray,
    .event_uncorrectable,
    .event_loss(event_drain_loss)
  );

  // status of the core domain for the register port
  sync_bits #(.W(2)) u_timebase_state (
    .clk(clk_ctrl), .rst_n(rst_ctrl_voted_n), .d(timebase_state), .q(ctrl_timebase_state)
  );

  sync_bits #(.W(16)) u_lane_flagged (
    .clk(clk_ctrl), .rst_n(rst_ctrl_voted_n), .d(lane_flagged), .q(ctrl_lane_flagged)
  );

  snapshot_sync #(.W(80)) u_timebase_snapshot (
    .clk_source(clk_core),
    .update(blk_start),
    .source({dump_now, timebase_spectrum}),
    .clk(clk_ctrl),
    .rst_n(rst_ctrl_voted_n),
    .value({ctrl_dump_number, ctrl_timebase_spectrum})
  );

  // status pins
  logic [15:0] irq_count;
  always_ff @(posedge clk_ctrl or negedge rst_ctrl_voted_n)
    if (!rst_ctrl_voted_n) irq_count <= '0;
    else if (status_done) irq_count <= 16'(IRQ_CYCLES);
    else if (irq_count != 16'h0) irq_count <= irq_count - 16'd1;

  always_ff @(posedge clk_ctrl) begin
    status[0] <= &pll_locked;
    status[1] <= ctrl_timebase_state != 2'd0;
    status[2] <= dump_sending;
    status[3] <= irq_count != 16'h0;
  end

  // configuration results not reported elsewhere
  logic unused;
  // the framer reads the rest of the record from the sequencer's record store
  assign unused = ^{regs_restored, record_test, record_dump[31:2], record_spectrum, record_length,
                    record_flags, record_start_spectrum, timebase_flags[1:0]};

endmodule
