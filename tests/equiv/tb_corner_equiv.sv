// Lane groups and corner turn of a reference commit beside the current ones, fed by the same lanes and
// compared at the corner turn's outputs and the lane stores' error counts in every core cycle
module tb_corner_equiv;

  import tb_pkg::*;
  import tb_scenario::*;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int COUNT = 16;

  logic ref_clk = 1'b0;
  logic clk_eclk_l, clk_eclk_r, clk_lane_l, clk_lane_r, clk_core;
  logic rst_gear_l, rst_gear_r;
  logic [2:0] rst_lane_l_n, rst_lane_r_n, rst_core_n;
  logic rst_lane_l_voted_n, rst_lane_r_voted_n;
  logic [2:0] pll_locked;
  logic [COUNT-1:0] line;

  /* verilator lint_off UNUSEDSIGNAL */
  logic clk_sram, clk_cap0, clk_cap1, clk_ctrl, clk_fwd;
  logic [2:0] rst_sram_n, rst_ctrl_n, rst_link_n;
  logic rst_core_voted_n, rst_sram_voted_n, rst_ctrl_voted_n, rst_link_voted_n;
  logic [3:0] reset_active;
  /* verilator lint_on UNUSEDSIGNAL */

  always #50000 ref_clk = !ref_clk;

  clocks_resets u_clocks (
    .ref_clk, .clk_eclk_l, .clk_eclk_r, .clk_lane_l, .clk_lane_r, .clk_core, .clk_sram, .clk_cap0, .clk_cap1,
    .clk_ctrl, .clk_fwd, .rst_gear_l, .rst_gear_r, .rst_lane_l_n, .rst_lane_r_n, .rst_core_n, .rst_sram_n,
    .rst_ctrl_n, .rst_link_n, .rst_lane_l_voted_n, .rst_lane_r_voted_n, .rst_core_voted_n, .rst_sram_voted_n,
    .rst_ctrl_voted_n, .rst_link_voted_n, .soft_reset(6'b0), .pll_locked, .reset_active
  );

  for (genvar lane = 0; lane < COUNT; lane++) begin : g_tx
    lane_tx #(.LANE(lane)) u_tx (.line(line[lane]));
  end

  // outputs of one side
  typedef struct packed {
    logic         vec_valid;
    logic [255:0] vec_data;
    logic [5:0]   vec_chan;
    logic [3:0]   vec_spec;
    logic [3:0]   vec_block;
    logic         blk_start;
    logic [43:0]  blk_number;
    logic [1:0]   timebase_state;
    logic [2:0]   timebase_flags;
    logic [47:0]  timebase_spectrum;
    logic [15:0]  lane_flagged;
    logic [15:0]  frame_rejected;
    logic         flag_valid;
    logic [191:0] flag_count;
    logic [15:0]  ecc_corrected;
    logic [15:0]  ecc_uncorrectable;
    logic [15:0]  locked;
    logic [4:0]   store_corrected;
    logic [4:0]   store_uncorrectable;
  } outputs_t;

  outputs_t now_out, ref_out;

  // current side
  logic [63:0] now_word [4];
  logic [7:0]  now_check [4], now_syndrome [4];
  logic [3:0]  now_first, now_valid, now_corrected, now_uncorrectable;
  logic [11:0] now_flag_count [COUNT];

  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] now_crc_gray [COUNT], ref_crc_gray [COUNT];
  logic [7:0]  now_number_gray [COUNT], ref_number_gray [COUNT];
  logic [7:0]  now_relock_gray [COUNT], ref_relock_gray [COUNT];
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar g = 0; g < 4; g++) begin : g_now
    localparam bit LEFT = g < 2;

    lane_group #(.GROUP(g)) u_group (
      .pad(line[4 * g +: 4]),
      .clk_eclk(LEFT ? clk_eclk_l : clk_eclk_r),
      .clk_lane(LEFT ? clk_lane_l : clk_lane_r),
      .rst_gear(LEFT ? rst_gear_l : rst_gear_r),
      .rst_lane_n(LEFT ? rst_lane_l_n : rst_lane_r_n),
      .rst_lane_voted_n(LEFT ? rst_lane_l_voted_n : rst_lane_r_voted_n),
      .enable(4'hF),
      .locked(now_out.locked[4 * g +: 4]),
      .crc_gray(now_crc_gray[4 * g +: 4]),
      .number_gray(now_number_gray[4 * g +: 4]),
      .relock_gray(now_relock_gray[4 * g +: 4]),
      .clk_core,
      .rst_core_n,
      .word(now_word[g]),
      .word_check(now_check[g]),
      .word_syndrome(now_syndrome[g]),
      .word_first(now_first[g]),
      .word_valid(now_valid[g]),
      .word_corrected(now_corrected[g]),
      .word_uncorrectable(now_uncorrectable[g])
    );
  end

  corner_turn u_now (
    .clk(clk_core), .rst_n(rst_core_n),
    .word(now_word), .word_check(now_check), .word_syndrome(now_syndrome), .word_first(now_first),
    .word_valid(now_valid), .word_uncorrectable(now_uncorrectable),
    .lane_locked(now_out.locked), .lane_enable(16'hFFFF),
    .vec_valid(now_out.vec_valid), .vec_data(now_out.vec_data), .vec_chan(now_out.vec_chan),
    .vec_spec(now_out.vec_spec), .vec_block(now_out.vec_block), .blk_start(now_out.blk_start),
    .blk_number(now_out.blk_number), .timebase_state(now_out.timebase_state),
    .timebase_flags(now_out.timebase_flags), .timebase_spectrum(now_out.timebase_spectrum),
    .lane_flagged(now_out.lane_flagged), .frame_rejected(now_out.frame_rejected),
    .flag_valid(now_out.flag_valid), .flag_count(now_flag_count),
    .ecc_corrected(now_out.ecc_corrected), .ecc_uncorrectable(now_out.ecc_uncorrectable)
  );

  // reference side
  logic [63:0] ref_word [COUNT];
  logic [15:0] ref_first, ref_valid, ref_ready, ref_corrected, ref_uncorrectable;
  logic [11:0] ref_flag_count [COUNT];

  for (genvar g = 0; g < 4; g++) begin : g_ref
    localparam bit LEFT = g < 2;

    lane_group_ref #(.GROUP(g)) u_group (
      .pad(line[4 * g +: 4]),
      .clk_eclk(LEFT ? clk_eclk_l : clk_eclk_r),
      .clk_lane(LEFT ? clk_lane_l : clk_lane_r),
      .rst_gear(LEFT ? rst_gear_l : rst_gear_r),
      .rst_lane_n(LEFT ? rst_lane_l_n : rst_lane_r_n),
      .rst_lane_voted_n(LEFT ? rst_lane_l_voted_n : rst_lane_r_voted_n),
      .enable(4'hF),
      .locked(ref_out.locked[4 * g +: 4]),
      .crc_gray(ref_crc_gray[4 * g +: 4]),
      .number_gray(ref_number_gray[4 * g +: 4]),
      .relock_gray(ref_relock_gray[4 * g +: 4]),
      .clk_core,
      .rst_core_n,
      .word(ref_word[4 * g +: 4]),
      .word_first(ref_first[4 * g +: 4]),
      .word_valid(ref_valid[4 * g +: 4]),
      .word_ready(ref_ready[4 * g +: 4]),
      .word_corrected(ref_corrected[4 * g +: 4]),
      .word_uncorrectable(ref_uncorrectable[4 * g +: 4])
    );
  end

  corner_turn_ref u_ref (
    .clk(clk_core), .rst_n(rst_core_n),
    .word(ref_word), .word_first(ref_first), .word_valid(ref_valid), .word_ready(ref_ready),
    .word_uncorrectable(ref_uncorrectable),
    .lane_locked(ref_out.locked), .lane_enable(16'hFFFF),
    .vec_valid(ref_out.vec_valid), .vec_data(ref_out.vec_data), .vec_chan(ref_out.vec_chan),
    .vec_spec(ref_out.vec_spec), .vec_block(ref_out.vec_block), .blk_start(ref_out.blk_start),
    .blk_number(ref_out.blk_number), .timebase_state(ref_out.timebase_state),
    .timebase_flags(ref_out.timebase_flags), .timebase_spectrum(ref_out.timebase_spectrum),
    .lane_flagged(ref_out.lane_flagged), .frame_rejected(ref_out.frame_rejected),
    .flag_valid(ref_out.flag_valid), .flag_count(ref_flag_count),
    .ecc_corrected(ref_out.ecc_corrected), .ecc_uncorrectable(ref_out.ecc_uncorrectable)
  );

  for (genvar a = 0; a < COUNT; a++) begin : g_flags
    assign now_out.flag_count[12 * a +: 12] = now_flag_count[a];
    assign ref_out.flag_count[12 * a +: 12] = ref_flag_count[a];
  end

  // the error counts take the number of pulses of a cycle
  assign now_out.store_corrected = 5'($countones(now_corrected));
  assign now_out.store_uncorrectable = 5'($countones(now_uncorrectable));
  assign ref_out.store_corrected = 5'($countones(ref_corrected));
  assign ref_out.store_uncorrectable = 5'($countones(ref_uncorrectable));

  // stored-bit errors, planted in both stores at the same word and bits
  int planted = 0;

  task automatic flip_both(int group, int where, int first_bit, int second_bit);
    case (group)
      0: begin
        g_now[0].u_group.u_store.memory[where][first_bit] ^= 1'b1;
        g_ref[0].u_group.u_store.memory[where][first_bit] ^= 1'b1;
        if (second_bit >= 0) begin
          g_now[0].u_group.u_store.memory[where][second_bit] ^= 1'b1;
          g_ref[0].u_group.u_store.memory[where][second_bit] ^= 1'b1;
        end
      end
      1: begin
        g_now[1].u_group.u_store.memory[where][first_bit] ^= 1'b1;
        g_ref[1].u_group.u_store.memory[where][first_bit] ^= 1'b1;
        if (second_bit >= 0) begin
          g_now[1].u_group.u_store.memory[where][second_bit] ^= 1'b1;
          g_ref[1].u_group.u_store.memory[where][second_bit] ^= 1'b1;
        end
      end
      2: begin
        g_now[2].u_group.u_store.memory[where][first_bit] ^= 1'b1;
        g_ref[2].u_group.u_store.memory[where][first_bit] ^= 1'b1;
        if (second_bit >= 0) begin
          g_now[2].u_group.u_store.memory[where][second_bit] ^= 1'b1;
          g_ref[2].u_group.u_store.memory[where][second_bit] ^= 1'b1;
        end
      end
      default: begin
        g_now[3].u_group.u_store.memory[where][first_bit] ^= 1'b1;
        g_ref[3].u_group.u_store.memory[where][first_bit] ^= 1'b1;
        if (second_bit >= 0) begin
          g_now[3].u_group.u_store.memory[where][second_bit] ^= 1'b1;
          g_ref[3].u_group.u_store.memory[where][second_bit] ^= 1'b1;
        end
      end
    endcase
  endtask

  // A plant goes into a word of a lane's newest frame as soon as its commit is seen, before either side
  // reads the frame.
  initial begin
    int plant_every_us;
    if (!$value$plusargs("plant_every_us=%d", plant_every_us)) plant_every_us = 0;
    if (plant_every_us > 0) begin
      wait (now_out.timebase_state == 2'd1);
      forever begin
        int group, lane, slot, word_index, first_bit, second_bit;
        #(plant_every_us * 1.0e6);
        group = $urandom_range(3);
        lane = $urandom_range(3);
        wait_commit(group, lane, slot);
        word_index = $urandom_range(16);
        first_bit = $urandom_range(71);
        second_bit = $urandom_range(3) == 0 ? (first_bit + 1 + $urandom_range(70)) % 72 : -1;
        flip_both(group, lane * 128 + slot * 32 + word_index, first_bit, second_bit);
        planted++;
      end
    end
  end

  // Waits for a commit of the lane and gives its slot. Both sides' lane sides are the same logic and see the
  // same puts, so one side's copy 0 serves.
  task automatic wait_commit(int group, int lane, output int slot);
    logic [2:0] previous, latest;
    previous = commit_count(group, lane);
    do begin
      @(posedge clk_core);
      latest = commit_count(group, lane);
    end while (latest == previous);
    slot = int'(from_gray(latest) - 3'd1) % 4;
  endtask

  function automatic logic [2:0] from_gray(logic [2:0] gray);
    return {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  `define COMMIT(g, p) g_now[g].u_group.u_store.g_lane[p].u_commit.g_copy[0].u_cell.q
  function automatic logic [2:0] commit_count(int group, int lane);
    case (group * 4 + lane)
      0: return `COMMIT(0, 0);
      1: return `COMMIT(0, 1);
      2: return `COMMIT(0, 2);
      3: return `COMMIT(0, 3);
      4: return `COMMIT(1, 0);
      5: return `COMMIT(1, 1);
      6: return `COMMIT(1, 2);
      7: return `COMMIT(1, 3);
      8: return `COMMIT(2, 0);
      9: return `COMMIT(2, 1);
      10: return `COMMIT(2, 2);
      11: return `COMMIT(2, 3);
      12: return `COMMIT(3, 0);
      13: return `COMMIT(3, 1);
      14: return `COMMIT(3, 2);
      default: return `COMMIT(3, 3);
    endcase
  endfunction
  `undef COMMIT

  // comparison in every core cycle, with counts of what was compared
  longint cycles = 0;
  int differences = 0;
  int vectors = 0;
  int blocks = 0;
  int rejected = 0;
  int corrected = 0;
  int uncorrectable = 0;
  int bank_corrected = 0;
  int timebase_running = 0;

  always @(negedge clk_core) begin
    cycles++;
    if (now_out !== ref_out) begin
      differences++;
      if (differences <= 10) begin
        $display("%0.3f us: outputs differ", $realtime / 1.0e6);
        if (now_out.vec_valid !== ref_out.vec_valid || now_out.vec_data !== ref_out.vec_data)
          $display("  vector %b %h, reference %b %h", now_out.vec_valid, now_out.vec_data, ref_out.vec_valid,
                   ref_out.vec_data);
        if (now_out.frame_rejected !== ref_out.frame_rejected || now_out.lane_flagged !== ref_out.lane_flagged)
          $display("  rejected %h flagged %h, reference %h %h", now_out.frame_rejected, now_out.lane_flagged,
                   ref_out.frame_rejected, ref_out.lane_flagged);
        if (now_out.timebase_state !== ref_out.timebase_state || now_out.timebase_spectrum !== ref_out.timebase_spectrum)
          $display("  timebase %0d %h, reference %0d %h", now_out.timebase_state, now_out.timebase_spectrum,
                   ref_out.timebase_state, ref_out.timebase_spectrum);
        if (now_out.store_corrected !== ref_out.store_corrected ||
            now_out.store_uncorrectable !== ref_out.store_uncorrectable)
          $display("  store pulses %0d %0d, reference %0d %0d", now_out.store_corrected, now_out.store_uncorrectable,
                   ref_out.store_corrected, ref_out.store_uncorrectable);
        if (now_out.ecc_corrected !== ref_out.ecc_corrected || now_out.ecc_uncorrectable !== ref_out.ecc_uncorrectable)
          $display("  bank errors %h %h, reference %h %h", now_out.ecc_corrected, now_out.ecc_uncorrectable,
                   ref_out.ecc_corrected, ref_out.ecc_uncorrectable);
      end
    end
    vectors += int'(now_out.vec_valid === 1'b1);
    blocks += int'(now_out.blk_start === 1'b1);
    rejected += $countones(now_out.frame_rejected);
    corrected += int'(now_out.store_corrected);
    uncorrectable += int'(now_out.store_uncorrectable);
    bank_corrected += $countones(now_out.ecc_corrected);
    timebase_running += int'(now_out.timebase_state == 2'd1);
  end

  initial begin
    string path;
    longint spectra;
    real origin;
    int skew_min;
    realtime started;

    if (!$value$plusargs("scenario=%s", path)) $fatal(1, "give +scenario=<file>");
    if (!$value$plusargs("spectra=%d", spectra)) spectra = 400;
    lane_mask = 16'hFFFF;
    load(path);
    if ($value$plusargs("from=%d", start)) $display("lanes start at spectrum %0d", start);
    skew_min = 0;
    foreach (skew_ns[lane]) if (skew_ns[lane] < skew_min) skew_min = skew_ns[lane];
    origin = 100.0e6 - real'(skew_min) * 1000.0;
    origin_ps = origin;
    go = 1;
    started = $realtime;
    #(origin + real'(spectra) * 5.12e6);
    ending = 1;
    $display("simulated %0.3f ms, %0d core cycles compared, %0d differing", ($realtime - started) / 1.0e9, cycles,
             differences);
    $display("  %0d vectors, %0d block starts, %0d cycles with the timebase running, %0d frames rejected,",
             vectors, blocks, timebase_running, rejected);
    $display("  %0d store errors planted, %0d corrected and %0d uncorrectable store pulses, %0d bank corrections",
             planted, corrected, uncorrectable, bank_corrected);
    if (differences != 0) $fatal(1, "corner_equiv: FAIL, %0d cycles differ", differences);
    if (blocks < 2 || vectors < 1000) $fatal(1, "corner_equiv: FAIL, too few blocks read to compare");
    $display("corner_equiv: PASS");
    $finish;
  end

endmodule
