// Dump sequencer: a restart while the framer reads out, or may still take, the dump before the one it ends
module tb_sequencer_restart;
  import xcorr_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BLOCK_CYCLES = 64;
  localparam longint M = 77;
  localparam longint FIRST = 16 * M * 40 + 8;

  logic clk = 1'b0;
  always #5 clk = !clk;

  logic [2:0] rst_n = '0;
  logic blk_start = 1'b0;
  logic [BLOCK_W-1:0] blk_number = '0;
  logic [1:0] timebase_state = 2'd1;
  logic [11:0] flag_count [NUM_ANT];
  logic loss_valid [2];
  logic [5:0] loss_chan [2];
  logic loss_parity [2], loss_high [2];
  logic loss_taken [2];
  logic record_set = 1'b0, record_reading = 1'b0;

  logic [31:0] dump_now, record_dump;
  logic dump_open_now, dump_open_before, from_start_now, from_start_before;
  logic epoch_load, epoch_begin, dump_close, dump_close_last, record_valid, record_test, record_from_start;
  logic [3:0] epoch_block;
  logic [BLOCK_W-5:0] start_now, start_before, end_now, end_before;
  logic [47:0] record_spectrum, record_start_spectrum;
  logic [15:0] record_length;
  logic [7:0] record_flags;
  logic [1:0] record_passes;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] record_data;
  logic record_corrected, record_uncorrectable, counts_corrected, counts_uncorrectable;
  /* verilator lint_on UNUSEDSIGNAL */

  dump_sequencer u_dut (
    .clk, .rst_n, .blk_start, .blk_number, .timebase_state, .timebase_tie(1'b0), .flag_valid(1'b0), .flag_count,
    .set_m(16'(M)), .set_passes(2'd2), .set_test(1'b0), .regs_default(1'b0),
    .dump_now, .dump_open_now, .dump_open_before, .dump_from_start_now(from_start_now),
    .dump_from_start_before(from_start_before), .epoch_load, .epoch_block, .epoch_begin, .dump_close, .dump_close_last,
    .dump_start_now(start_now), .dump_start_before(start_before), .dump_end_now(end_now),
    .dump_end_before(end_before),
    .loss_valid, .loss_chan, .loss_parity, .loss_high, .loss_taken,
    .record_dump, .record_spectrum, .record_length, .record_flags, .record_passes, .record_test,
    .record_from_start, .record_start_spectrum, .record_valid, .record_address(5'd0), .record_set,
    .record_reading, .record_quiet(1'b0), .record_data,
    .record_corrected, .record_uncorrectable, .counts_corrected, .counts_uncorrectable
  );

  int errors = 0, cases = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("block %0d: %s", blk_number, text);
  endfunction

  // Every opening after a restart is checked against the readout: no dump opens while the framer
  // reads a dump of its parity, whose buffer it takes. The drain closes the ended dump once, at
  // or before the opening of the next dump, never while the framer reads a dump of the ended
  // dump's parity, and the record then describes the ended dump.
  logic [31:0] seen_dump, taken_dump;
  bit seen_open;
  longint opened_at, closed_at, walked_at;
  int closes, walks;

  always @(negedge clk) begin
    if (rst_n == 3'b111) begin
      if (dump_close && dump_close_last) begin
        closes++;
        closed_at = longint'(blk_number);
        if (record_dump != dump_now - 32'd1)
          fail($sformatf("dump %0d closed with the record of dump %0d", dump_now - 32'd1, record_dump));
        if (record_reading && record_set == !dump_now[0])
          fail($sformatf("dump %0d closed while the framer reads a dump of its parity", dump_now - 32'd1));
      end else if (dump_close) begin
        walks++;
        walked_at = longint'(blk_number);
      end
      if (dump_open_now && (!seen_open || dump_now != seen_dump)) begin
        if (record_reading && record_set == dump_now[0] && from_start_now && dump_now != 32'd0)
          fail($sformatf("dump %0d opens while the framer reads dump %0d, of its parity", dump_now, taken_dump));
        opened_at = longint'(blk_number);
      end
      if (!dump_open_now && dump_open_before) fail("a dump before takes short integrations while none integrates");
      seen_open = dump_open_now;
      seen_dump = dump_now;
    end
  end

  // one block, the block number moving by jump
  task automatic block(longint jump = 1);
    for (int cycle = 0; cycle < BLOCK_CYCLES; cycle++) begin
      @(negedge clk);
      blk_start <= cycle == 0;
      if (cycle == 0) blk_number <= blk_number + BLOCK_W'(jump);
    end
  endtask

  task automatic blocks(longint count);
    for (longint b = 0; b < count; b++) block();
  endtask

  // the framer: it takes the record at the start of a readout and keeps it

  task automatic read_start();
    @(negedge clk);
    taken_dump = record_dump;
    record_set <= record_dump[0];
    @(negedge clk);
    record_reading <= 1'b1;
  endtask

  // a readout ends, and the next one starts after the framer's idle position
  task automatic read_end();
    @(negedge clk);
    record_reading <= 1'b0;
    repeat (5) @(negedge clk);
  endtask

  task automatic start();
    @(negedge clk);
    rst_n <= '0;
    record_reading <= 1'b0;
    blk_number <= BLOCK_W'(FIRST - 1);
    seen_open = 1'b0;
    closes = 0;
    walks = 0;
    repeat (4) @(negedge clk);
    rst_n <= '1;
  endtask

  // blocks read since the boundary B that opened dump d + 1
  longint since;

  task automatic to_block(longint target);
    while (since < target) begin
      block();
      since++;
    end
  endtask

  // The restart ends dump d + 1 in block B + k. The readout of dump d starts at the end of block
  // B + from and lasts length blocks from the restart, or never comes when length is zero. Checks
  // the record the framer takes, the close of dump d + 1 and the block where dump d + 2 opens.
  task automatic trial(longint k, longint from, longint length);
    longint boundary, d, restart_at, read_end_at, read_start_at, open_expected;
    bit held, early;
    cases++;
    start();
    boundary = (FIRST / (16 * M) + 1) * 16 * M;
    while (longint'(blk_number) < boundary) block();
    since = 0;
    d = longint'(dump_now) - 1;
    read_start_at = -1;
    if (length != 0 && from < k) begin
      to_block(from);
      read_start();
      read_start_at = longint'(blk_number);
      if (taken_dump != 32'(d)) fail($sformatf("k %0d: the framer takes dump %0d, expected %0d", k, taken_dump, d));
    end

    // restart: the block number jumps
    to_block(k - 1);
    block(5000);
    since++;
    restart_at = longint'(blk_number);
    held = length != 0 || k <= 31;
    early = from + 1 < k && length != 0;
    repeat (4) @(negedge clk);
    if (held && dump_open_now)
      fail($sformatf("k %0d: dump %0d opens at the restart, during or before the readout of dump %0d", k, dump_now, d));
    if (held && (record_dump != 32'(early ? d + 1 : d) || closes != (early ? 1 : 0)))
      fail($sformatf("k %0d: during the hold the record gives dump %0d, and %0d closings", k, record_dump, closes));
    if (walks != (!early && k <= 31 ? 1 : 0))
      fail($sformatf("k %0d: %0d opening walks at the restart", k, walks));
    if (k <= 14 && !early && (record_dump != 32'(d) || record_flags[2:0] != 3'b101))
      fail($sformatf("k %0d: the restart leaves the record of dump %0d with flags %02x, expected dump %0d with flags 0 and 2",
                     k, record_dump, record_flags, d));

    if (length != 0) begin
      if (from >= k) begin
        to_block(from);
        if (held && dump_open_now)
          fail($sformatf("k %0d: dump %0d opened before the readout of dump %0d started", k, dump_now, d));
        read_start();
        read_start_at = longint'(blk_number);
        if (taken_dump != 32'(d))
          fail($sformatf("k %0d: the framer takes dump %0d, expected %0d", k, taken_dump, d));
      end
      to_block(since + length);
      read_end_at = longint'(blk_number);
      if (held && dump_open_now) fail($sformatf("k %0d: dump %0d opened during the readout of dump %0d", k, dump_now, d));
      read_end();

      // The framer goes on at once to dump d + 1, which has landed since the drain closed it, and
      // the sequencer sees that readout before the next block start, which must open dump d + 2.
      read_start();
      repeat (8) @(negedge clk);
      if (taken_dump != 32'(d + 1))
        fail($sformatf("k %0d: the framer takes dump %0d after dump %0d, expected %0d", k, taken_dump, d, d + 1));
      open_expected = held ? read_end_at + 1 : restart_at;
    end else
      open_expected = k <= 18 ? restart_at + 19 - k : k <= 31 ? restart_at + 1 : restart_at;
    to_block(since + 24);
    if (record_reading) read_end();

    if (!dump_open_now || dump_now != 32'(d + 2))
      fail($sformatf("k %0d: dump %0d is not open, dump %0d instead", k, d + 2, dump_now));
    else if (opened_at != open_expected)
      fail($sformatf("k %0d: dump %0d opened at block %0d, expected %0d", k, d + 2, opened_at, open_expected));
    if (closes != 1 || closed_at > opened_at || read_start_at >= 0 && closed_at < read_start_at)
      fail($sformatf("k %0d: dump %0d closed %0d times, last at block %0d, opened at %0d, read from %0d", k, d + 1,
                     closes, closed_at, opened_at, read_start_at));

    // the dump after the hold runs from its start block and protects the readout of dump d + 1
    if (!from_start_now) fail($sformatf("k %0d: dump %0d does not run from its start block", k, d + 2));
    if (16 * longint'(end_now) < 16 * ((opened_at + 15) / 16) + 1024)
      fail($sformatf("k %0d: dump %0d ends at grid %0d, under 64 short integrations after block %0d", k, d + 2,
                     end_now, opened_at));
    if (record_dump != 32'(d + 1) || record_flags[2:0] != 3'b101)
      fail($sformatf("k %0d: record of dump %0d with flags %02x, expected dump %0d with flags 0 and 2", k,
                     record_dump, record_flags, d + 1));
  endtask

  // The restart ends dump d + 1 in block B + k, k at most 14, while the framer still reads dump
  // d - 1 from the buffer of d + 1. The opening walk, which ends dump d in the channels whose
  // last short integration the restart cut, waits for that readout, which ends late blocks after
  // the restart, and goes at the next block start. The framer then takes dump d, the drain
  // closes d + 1 at the next block start, and d + 2 opens after the readout of d.
  task automatic trial_before(longint k, longint late);
    longint boundary, d, read_end_at;
    cases++;
    start();
    boundary = (FIRST / (16 * M) + 1) * 16 * M;
    while (longint'(blk_number) < boundary + 17) block();
    read_start();
    while (longint'(blk_number) < boundary + 16 * M) block();
    since = 0;
    d = longint'(dump_now) - 1;
    if (taken_dump != 32'(d - 1)) fail($sformatf("before k %0d: the framer reads dump %0d, not %0d", k, taken_dump, d - 1));
    to_block(k - 1);
    block(5000);
    since++;
    repeat (4) @(negedge clk);
    if (dump_open_now || closes != 0 || walks != 0 || record_dump != 32'(d))
      fail($sformatf("before k %0d: at the restart dump %0d open %0d, %0d closings, %0d walks, record of dump %0d",
                     k, dump_now, dump_open_now, closes, walks, record_dump));
    to_block(since + late);
    read_end_at = longint'(blk_number);
    read_end();
    to_block(since + 1);
    repeat (4) @(negedge clk);
    if (dump_open_now || closes != 0 || walks != 1 || walked_at != read_end_at + 1)
      fail($sformatf("before k %0d: after the readout dump %0d open %0d, %0d closings, %0d walks, the last at block %0d",
                     k, dump_now, dump_open_now, closes, walks, walked_at));
    read_start();
    repeat (8) @(negedge clk);
    if (taken_dump != 32'(d)) fail($sformatf("before k %0d: the framer takes dump %0d, expected %0d", k, taken_dump, d));
    to_block(since + 1);
    repeat (4) @(negedge clk);
    if (dump_open_now || closes != 1 || closed_at != read_end_at + 2 || record_dump != 32'(d + 1))
      fail($sformatf("before k %0d: dump %0d open %0d, %0d closings, the last at block %0d, record of dump %0d", k,
                     dump_now, dump_open_now, closes, closed_at, record_dump));
    to_block(since + 30);
    read_end_at = longint'(blk_number);
    read_end();
    to_block(since + 3);
    if (!dump_open_now || dump_now != 32'(d + 2) || opened_at != read_end_at + 1)
      fail($sformatf("before k %0d: dump %0d open %0d from block %0d, expected dump %0d from %0d", k, dump_now,
                     dump_open_now, opened_at, d + 2, read_end_at + 1));
  endtask

  // The restart ends dump d + 1 in block B + k, k at most 14, while the channels with s above k
  // are still in their last short integration of dump d. Dump d still lands with the ones
  // completed before the restart, and the framer takes it after blocks later and reads it for
  // length blocks. Dump d + 2 is held as after a restart in blocks B + 15 to B + 18 and opens at
  // the first block start after that readout, and the framer then takes dump d + 1.
  task automatic trial_landing(longint k, longint after, longint length);
    longint boundary, d, read_start_at, read_end_at;
    cases++;
    start();
    boundary = (FIRST / (16 * M) + 1) * 16 * M;
    while (longint'(blk_number) < boundary) block();
    since = 0;
    d = longint'(dump_now) - 1;
    to_block(k - 1);
    block(5000);
    since++;
    repeat (4) @(negedge clk);
    if (dump_open_now)
      fail($sformatf("landing k %0d: dump %0d opens at the restart, before dump %0d has landed", k, dump_now, d));
    if (record_dump != 32'(d) || closes != 0)
      fail($sformatf("landing k %0d: at the restart the record gives dump %0d, and %0d closings", k, record_dump,
                     closes));

    to_block(since + after);
    if (dump_open_now)
      fail($sformatf("landing k %0d: dump %0d opened before the readout of dump %0d started", k, dump_now, d));
    read_start();
    read_start_at = longint'(blk_number);
    if (taken_dump != 32'(d))
      fail($sformatf("landing k %0d: the framer takes dump %0d, expected %0d", k, taken_dump, d));
    to_block(since + length);
    read_end_at = longint'(blk_number);
    if (dump_open_now)
      fail($sformatf("landing k %0d: dump %0d opened during the readout of dump %0d", k, dump_now, d));
    read_end();

    read_start();
    repeat (8) @(negedge clk);
    if (taken_dump != 32'(d + 1))
      fail($sformatf("landing k %0d: the framer takes dump %0d after dump %0d, expected %0d", k, taken_dump, d,
                     d + 1));
    to_block(since + 24);
    if (record_reading) read_end();

    if (!dump_open_now || dump_now != 32'(d + 2))
      fail($sformatf("landing k %0d: dump %0d is not open, dump %0d instead", k, d + 2, dump_now));
    else if (opened_at != read_end_at + 1)
      fail($sformatf("landing k %0d: dump %0d opened at block %0d, expected %0d", k, d + 2, opened_at,
                     read_end_at + 1));
    if (closes != 1 || closed_at > opened_at || closed_at < read_start_at)
      fail($sformatf("landing k %0d: dump %0d closed %0d times, last at block %0d, opened at %0d, read from %0d", k,
                     d + 1, closes, closed_at, opened_at, read_start_at));
    if (!from_start_now) fail($sformatf("landing k %0d: dump %0d does not run from its start block", k, d + 2));
    if (16 * longint'(end_now) < 16 * ((opened_at + 15) / 16) + 1024)
      fail($sformatf("landing k %0d: dump %0d ends at grid %0d, under 64 short integrations after block %0d", k,
                     d + 2, end_now, opened_at));
    if (record_dump != 32'(d + 1) || record_flags[2:0] != 3'b101)
      fail($sformatf("landing k %0d: record of dump %0d with flags %02x, expected dump %0d with flags 0 and 2", k,
                     record_dump, record_flags, d + 1));
  endtask

  // A core reset during the hold, after the close of dump d + 1, keeps its record for the framer,
  // and the first dump of the new epoch leaves it.
  task automatic trial_reset(longint k);
    longint boundary, d;
    cases++;
    start();
    boundary = (FIRST / (16 * M) + 1) * 16 * M;
    while (longint'(blk_number) < boundary + 14) block();
    since = 14;
    d = longint'(dump_now) - 1;
    read_start();
    to_block(k - 1);
    block(5000);
    since++;
    to_block(since + 10);
    if (dump_open_now || closes != 1 || record_dump != 32'(d + 1))
      fail($sformatf("reset k %0d: before the reset dump %0d open %0d, %0d closings, record of dump %0d", k, dump_now,
                     dump_open_now, closes, record_dump));
    @(negedge clk);
    rst_n <= '0;
    repeat (4) @(negedge clk);
    rst_n <= '1;
    blk_number <= blk_number + BLOCK_W'(7000);
    seen_open = 1'b0;
    repeat (40) block();
    if (!dump_open_now || dump_now != 32'd0)
      fail($sformatf("reset k %0d: dump %0d open %0d after the reset, expected dump 0", k, dump_now, dump_open_now));
    if (record_dump != 32'(d + 1) || record_flags[2:0] != 3'b101 || record_length != 16'd2)
      fail($sformatf("reset k %0d: after the reset the record gives dump %0d, flags %02x, length %0d", k,
                     record_dump, record_flags, record_length));
    read_end();
    read_start();
    if (taken_dump != 32'(d + 1))
      fail($sformatf("reset k %0d: the framer takes dump %0d after the reset, expected %0d", k, taken_dump, d + 1));
    read_end();
  endtask

  // one loss report of lane 0, held until taken
  task automatic report_loss(logic [5:0] chan, logic [1:0] dump_low);
    @(negedge clk);
    loss_chan[0] = chan;
    {loss_high[0], loss_parity[0]} = dump_low;
    loss_valid[0] = 1'b1;
    do @(posedge clk); while (!loss_taken[0]);
    @(negedge clk);
    loss_valid[0] = 1'b0;
  endtask

  function automatic logic [15:0] lost_count(logic [5:0] chan, logic parity);
    logic [71:0] word;
    word = u_dut.counts_engine[{5'(8 + chan[5:2]), parity}];
    return word[16 * chan[1:0] +: 16];
  endfunction

  // An unheld restart in block B + k, k above 31, opens d + 2 at once. A late loss of dump d
  // reported after that opening is not counted in d + 2, whose set has the same parity, and a
  // loss of d + 2 is.
  task automatic trial_loss(longint k);
    longint boundary, d;
    cases++;
    start();
    boundary = (FIRST / (16 * M) + 1) * 16 * M;
    while (longint'(blk_number) < boundary) block();
    since = 0;
    d = longint'(dump_now) - 1;
    to_block(k - 1);
    block(5000);
    since++;
    repeat (400) @(negedge clk);
    if (!dump_open_now || dump_now != 32'(d + 2))
      fail($sformatf("loss k %0d: dump %0d is not open after the restart", k, d + 2));
    report_loss(6'd37, 2'(d));
    report_loss(6'd37, 2'(d));
    report_loss(6'd38, 2'(d + 2));
    repeat (100) @(negedge clk);
    if (lost_count(6'd37, d[0]) != 16'd0 || lost_count(6'd38, d[0]) != 16'd1)
      fail($sformatf("loss k %0d: dump %0d counts %0d losses of dump %0d and %0d of its own", k, d + 2,
                     lost_count(6'd37, d[0]), d, lost_count(6'd38, d[0])));
  endtask

  initial begin
    string test;
    for (int a = 0; a < NUM_ANT; a++) flag_count[a] = '0;
    loss_valid = '{default: 1'b0};
    loss_chan = '{default: '0};
    loss_parity = '{default: 1'b0};
    loss_high = '{default: 1'b0};

    // a restart before the dump before has landed, which then lands and is read out first
    if ($value$plusargs("test=%s", test) && test == "landing") begin
      for (longint k = 1; k <= 14; k++) trial_landing(k, 1, 60);
      trial_landing(3, 3, 686);
      trial_landing(11, 3, 686);
      // the same rule in the landing blocks
      trial_landing(15, 1, 60);
      trial_landing(16, 1, 60);
      $display("%0d restarts", cases);
      if (errors == 0) $display("PASS sequencer_restart_landing");
      else $display("FAIL sequencer_restart_landing: %0d errors", errors);
      $finish;
    end

    // readout running at the restart
    trial(20, 14, 40);
    trial(300, 14, 500);
    trial(18, 15, 60);
    // restart while the dump before still lands, its readout starting later
    for (longint k = 15; k <= 18; k++) trial(k, 16, 60);
    trial(15, 15, 30);
    // restart in the landing blocks, the dump before never read out (LINK clear)
    for (longint k = 15; k <= 18; k++) trial(k, 0, 0);
    // restart before the dump before has ended in every channel, which cuts it
    for (longint k = 1; k <= 14; k++) trial(k, 0, 0);
    // readout over or never started
    trial(19, 0, 0);
    trial(31, 0, 0);
    trial(32, 0, 0);
    trial(40, 0, 0);
    // the framer still reads the dump before the dump before
    trial_before(1, 5);
    trial_before(14, 2);
    // a core reset during the hold
    trial_reset(24);
    // a late loss of the dump before
    trial_loss(40);

    $display("%0d restarts", cases);
    if (errors == 0) $display("PASS sequencer_restart_hold");
    else $display("FAIL sequencer_restart_hold: %0d errors", errors);
    $finish;
  end

endmodule
