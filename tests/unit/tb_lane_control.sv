// Lock, loss of lock, relock count and triplication of the lane control, in one lane group
module tb_lane_control;

  timeunit 1ps;
  timeprecision 1ps;

  // The bit period equals the edge clock's period, so the lines are
  // mesochronous without drift. A second group takes the same waveforms, and
  // its lane 0 is the reference for the upsets in lane 0, cycle by cycle. Lane
  // 2 carries lane 0's waveform at the same phase but meets the shared frame
  // path in another turn, so it may lag by up to three lane clocks.
  localparam int HALF_ECLK = 1667;
  localparam int BIT = 2 * HALF_ECLK;
  localparam int CORE_HALF = 5556;
  localparam int PHASE [4] = '{500, 1200, 500, 100};
  localparam realtime LOCK_LIMIT = 250us;

  // K28.5 as sent, bit a first
  localparam logic [9:0] K28_5_MINUS = 10'b0011111010;
  localparam logic [9:0] K28_5_PLUS = 10'b1100000101;

  logic clk_eclk = 1'b0;
  logic clk_lane = 1'b0;
  logic clk_core = 1'b0;
  logic rst_gear = 1'b1;
  logic [2:0] rst_lane_n = 3'b000;
  logic rst_lane_voted_n;
  logic [2:0] rst_core_n = 3'b000;
  logic [3:0] pad = 4'b0;
  logic [3:0] locked;
  logic [15:0] crc_gray [4];
  logic [7:0] number_gray [4];
  logic [7:0] relock_gray [4];

  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] word;
  logic [7:0] word_check, word_syndrome;
  logic word_first, word_valid, word_corrected, word_uncorrectable;
  /* verilator lint_on UNUSEDSIGNAL */

  always #(HALF_ECLK) clk_eclk = !clk_eclk;
  always @(posedge clk_eclk) clk_lane <= !clk_lane;
  always #(CORE_HALF) clk_core = !clk_core;

  assign rst_lane_voted_n = (rst_lane_n[0] & rst_lane_n[1]) | (rst_lane_n[0] & rst_lane_n[2])
                          | (rst_lane_n[1] & rst_lane_n[2]);

  lane_group #(.GROUP(0)) u_group (
    .pad,
    .clk_eclk,
    .clk_lane,
    .rst_gear,
    .rst_lane_n,
    .rst_lane_voted_n,
    .enable(4'hF),
    .locked,
    .crc_gray,
    .number_gray,
    .relock_gray,
    .clk_core,
    .rst_core_n,
    .word,
    .word_check,
    .word_syndrome,
    .word_first,
    .word_valid,
    .word_corrected,
    .word_uncorrectable
  );

  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] twin_locked;
  logic [15:0] twin_crc_gray [4];
  logic [7:0] twin_number_gray [4];
  logic [7:0] twin_relock_gray [4];
  logic [63:0] twin_word;
  logic [7:0] twin_check, twin_syndrome;
  logic twin_first, twin_valid, twin_corrected, twin_uncorrectable;
  /* verilator lint_on UNUSEDSIGNAL */

  lane_group #(.GROUP(0)) u_twin (
    .pad,
    .clk_eclk,
    .clk_lane,
    .rst_gear,
    .rst_lane_n,
    .rst_lane_voted_n,
    .enable(4'hF),
    .locked(twin_locked),
    .crc_gray(twin_crc_gray),
    .number_gray(twin_number_gray),
    .relock_gray(twin_relock_gray),
    .clk_core,
    .rst_core_n,
    .word(twin_word),
    .word_check(twin_check),
    .word_syndrome(twin_syndrome),
    .word_first(twin_first),
    .word_valid(twin_valid),
    .word_corrected(twin_corrected),
    .word_uncorrectable(twin_uncorrectable)
  );

  int errors = 0;
  string test;

  task automatic fail(string message);
    errors++;
    $display("FAIL at %0.3f us: %s", $realtime / 1.0e6, message);
  endtask

  function automatic int from_gray(logic [7:0] gray);
    logic [7:0] value;
    value[7] = gray[7];
    for (int b = 6; b >= 0; b--) value[b] = value[b + 1] ^ gray[b];
    return int'(value);
  endfunction

  // transmitters
  typedef enum int {SILENT, IDLE, WRONG} line_t;
  line_t line_mode [4] = '{IDLE, IDLE, IDLE, SILENT};
  int wrong_left [4] = '{0, 0, 0, 0};

  // A wrong symbol is the K28.5 of the other disparity: one disparity error,
  // a comma at the same alignment, and the running disparity unchanged.
  for (genvar p = 0; p < 4; p++) begin : g_tx
    initial begin
      automatic bit minus = 1'b1;
      logic [9:0] code;

      #(PHASE[p]);
      forever begin
        if (line_mode[p] == SILENT) begin
          code = 10'b0;
        end else if (wrong_left[p] > 0) begin
          code = minus ? K28_5_PLUS : K28_5_MINUS;
          wrong_left[p]--;
        end else begin
          code = minus ? K28_5_MINUS : K28_5_PLUS;
          minus = !minus;
        end
        for (int b = 9; b >= 0; b--) begin
          pad[p] = code[b];
          #(BIT);
        end
      end
    end
  end

  // expectations watched every lane clock
  bit hold_locked [4] = '{0, 0, 0, 0};
  bit hold_unlocked [4] = '{0, 0, 0, 0};
  int relocks [4] = '{0, 0, 0, 0};
  bit watch_relocks = 1'b0;
  bit twins = 1'b1;
  bit near = 1'b1;
  logic [6:0] history_zero = '0;
  logic [6:0] history_two = '0;

  always @(posedge clk_lane) begin
    #1;
    for (int p = 0; p < 4; p++) begin
      if (hold_locked[p] && locked[p] !== 1'b1) begin
        fail($sformatf("lane %0d lost lock while it should hold it", p));
        hold_locked[p] = 0;
      end
      if (hold_unlocked[p] && locked[p] !== 1'b0) begin
        fail($sformatf("lane %0d locked while it should not", p));
        hold_unlocked[p] = 0;
      end
      if (watch_relocks && from_gray(relock_gray[p]) > relocks[p]) begin
        fail($sformatf("lane %0d counts %0d relocks, at most %0d expected", p, from_gray(relock_gray[p]),
                       relocks[p]));
        relocks[p] = from_gray(relock_gray[p]);
      end
    end
    if (twins && (locked[0] !== twin_locked[0] || relock_gray[0] !== twin_relock_gray[0]
        || u_group.g_lane[0].delay_loadn !== u_twin.g_lane[0].delay_loadn
        || u_group.g_lane[0].delay_move !== u_twin.g_lane[0].delay_move
        || u_group.g_lane[0].delay_direction !== u_twin.g_lane[0].delay_direction)) begin
      fail($sformatf("lane 0 (locked %b, relocks %0d) differs from its twin (locked %b, relocks %0d)",
                     locked[0], from_gray(relock_gray[0]), twin_locked[0], from_gray(twin_relock_gray[0])));
      twins = 0;
    end

    // lane 2 against lane 0, three lane clocks either way
    history_zero = {history_zero[5:0], locked[0]};
    history_two = {history_two[5:0], locked[2]};
    if (near && history_zero == {7{!history_two[3]}}) begin
      fail($sformatf("lane 2 (locked %b) differs from lane 0 for more than three lane clocks", history_two[3]));
      near = 0;
    end
  end

  // lock and loss within their limits
  realtime lock_worst = 0;

  task automatic wait_locked(int p, string phase);
    realtime start = $realtime;
    while (locked[p] !== 1'b1 && $realtime - start < LOCK_LIMIT) @(posedge clk_lane);
    if (locked[p] !== 1'b1) fail($sformatf("%s: lane %0d not locked within 0.25 ms", phase, p));
    else if ($realtime - start > lock_worst) lock_worst = $realtime - start;
  endtask

  task automatic wait_lost(int p, realtime limit, string phase);
    realtime start = $realtime;
    while (locked[p] !== 1'b0 && $realtime - start < limit) @(posedge clk_lane);
    if (locked[p] !== 1'b0) fail($sformatf("%s: lane %0d still locked after %0.1f us", phase, p, limit / 1.0e6));
  endtask

  task automatic check_relocks(string phase);
    for (int p = 0; p < 4; p++)
      if (from_gray(relock_gray[p]) != relocks[p]) begin
        fail($sformatf("%s: lane %0d counts %0d relocks, %0d expected", phase, p, from_gray(relock_gray[p]),
                       relocks[p]));
        relocks[p] = from_gray(relock_gray[p]);
      end
  endtask

  task automatic settle(realtime span);
    #(span);
    @(posedge clk_lane);
    #2;
  endtask

  task automatic lane_reset(bit [2:0] copies, realtime span);
    @(negedge clk_lane);
    rst_lane_n = ~copies;
    #(span);
    @(negedge clk_lane);
    rst_lane_n = 3'b111;
  endtask

  task automatic all_hold(bit value);
    for (int p = 0; p < 4; p++) hold_locked[p] = value && line_mode[p] != SILENT;
  endtask

  // Upsets in lane 0: one bit of one copy of the control state every few
  // lane clocks, flipped between edges. The copy must be repaired at the next
  // edge, and lane 0 must go on as its twin.
  `define COPY(c) u_group.g_lane[0].u_core.u_control.u_state.g_copy[c].u_cell.q

  bit upsets = 1'b0;
  int flips = 0;
  int flips_unlocked = 0;

  // A copy whose reset chain has just released it is repaired by the others
  // at its own pace, so the flips keep clear of the lane resets.
  int reset_quiet = 0;

  always @(posedge clk_lane) reset_quiet <= rst_lane_n == 3'b111 ? reset_quiet + 1 : 0;

  initial begin
    int width;
    int copy_index;
    int flip_bit;

    width = $bits(`COPY(0));
    wait (upsets);
    forever begin
      repeat (5 + $urandom_range(0, 20)) @(negedge clk_lane);
      if (reset_quiet < 8 || !upsets) continue;
      copy_index = $urandom_range(0, 2);
      flip_bit = $urandom_range(0, width - 1);
      case (copy_index)
        0: `COPY(0)[flip_bit] = !`COPY(0)[flip_bit];
        1: `COPY(1)[flip_bit] = !`COPY(1)[flip_bit];
        default: `COPY(2)[flip_bit] = !`COPY(2)[flip_bit];
      endcase
      flips++;
      if (locked[0] !== 1'b1) flips_unlocked++;
      @(posedge clk_lane);
      #1;
      if (rst_lane_n === 3'b111 && (`COPY(0) !== `COPY(1) || `COPY(1) !== `COPY(2)))
        fail($sformatf("copy %0d of lane 0 not repaired one edge after bit %0d was flipped", copy_index, flip_bit));
    end
  end

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "lock";
    upsets = test == "upsets";

    // configuration: every domain starts in reset
    #1us;
    rst_gear = 1'b0;
    #1us;
    @(negedge clk_lane);
    rst_lane_n = 3'b111;
    rst_core_n = 3'b111;

    // first lock after configuration, no relock
    hold_unlocked[3] = 1;
    watch_relocks = 1;
    for (int p = 0; p < 3; p++) wait_locked(p, "first lock");
    settle(5us);
    all_hold(1);
    settle(20us);
    check_relocks("first lock");

    // three errors in a row keep the lock, four lose it
    wrong_left[1] = 3;
    settle(10us);
    check_relocks("three errors");
    hold_locked[1] = 0;
    wrong_left[1] = 4;
    wait_lost(1, 2us, "four errors");
    relocks[1]++;
    wait_locked(1, "relock after errors");
    settle(5us);
    check_relocks("four errors");
    hold_locked[1] = 1;

    // line down and back
    hold_locked[1] = 0;
    line_mode[1] = SILENT;
    wait_lost(1, 2us, "line down");
    settle(20us);
    line_mode[1] = IDLE;
    relocks[1]++;
    wait_locked(1, "relock after line down");
    settle(5us);
    check_relocks("line down");
    hold_locked[1] = 1;

    // lane reset in mid-traffic: every lane that had locked counts a relock
    all_hold(0);
    lane_reset(3'b111, 1us);
    for (int p = 0; p < 3; p++) relocks[p]++;
    for (int p = 0; p < 3; p++) wait_locked(p, "lock after lane reset");
    settle(5us);
    check_relocks("lane reset");
    all_hold(1);

    // the silent lane's first lock, after a reset but never locked before
    hold_unlocked[3] = 0;
    line_mode[3] = IDLE;
    wait_locked(3, "first lock of lane 3");
    settle(5us);
    check_relocks("first lock of lane 3");
    all_hold(1);
    settle(10us);

    // lanes 0 and 2 down, a lane reset while they are down, one relock each
    all_hold(0);
    line_mode[0] = SILENT;
    line_mode[2] = SILENT;
    wait_lost(0, 2us, "down before reset");
    wait_lost(2, 2us, "down before reset");
    settle(5us);
    relocks[1]++;
    relocks[3]++;
    lane_reset(3'b111, 1us);
    settle(10us);
    relocks[0]++;
    relocks[2]++;
    line_mode[0] = IDLE;
    line_mode[2] = IDLE;
    for (int p = 0; p < 4; p++) wait_locked(p, "lock after down and reset");
    settle(5us);
    check_relocks("down and reset");
    all_hold(1);
    settle(10us);

    // a reset of one copy only disturbs nothing
    for (int c = 0; c < 3; c++) begin
      lane_reset(3'(1 << c), 1us);
      settle(5us);
    end
    settle(10us);
    check_relocks("reset of one copy");

    upsets = 0;
    all_hold(0);
    watch_relocks = 0;
    settle(1us);
    for (int p = 0; p < 4; p++)
      $display("lane %0d: %0d relocks", p, from_gray(relock_gray[p]));
    $display("slowest lock %0.2f us, %0d upsets in lane 0 (%0d while unlocked)", lock_worst / 1.0e6, flips,
             flips_unlocked);
    if (test == "upsets" && (flips < 1000 || flips_unlocked < 20))
      fail($sformatf("only %0d upsets, %0d while unlocked", flips, flips_unlocked));
    if (errors != 0) $display("FAIL lane_control_%s: %0d failures", test, errors);
    else $display("PASS lane_control_%s", test);
    $finish;
  end

endmodule
