// Dump sequencer: dump lengths across writes of M in every phase of a dump
module tb_sequencer_length;
  import xcorr_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BLOCK_CYCLES = 64;
  localparam real BLOCK_MS = 0.08192;
  localparam longint TWICE_MIN = 48;

  logic clk = 1'b0;
  always #5 clk = !clk;

  logic [2:0] rst_n = '0;
  logic blk_start = 1'b0;
  logic [BLOCK_W-1:0] blk_number = '0;
  logic [1:0] timebase_state = 2'd1;
  logic [11:0] flag_count [NUM_ANT];
  logic [15:0] set_m = 16'd24;
  logic [1:0] set_passes = 2'd1;
  logic set_test = 1'b1;
  logic loss_valid [2];
  logic [5:0] loss_chan [2];
  logic loss_parity [2], loss_high [2];
  logic loss_taken [2];

  logic [31:0] dump_now, record_dump;
  logic dump_open_now, dump_open_before, from_start_now, from_start_before;
  logic epoch_load, epoch_begin, dump_close, record_valid, record_test, record_from_start;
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
    .set_m, .set_passes, .set_test, .regs_default(1'b0),
    .dump_now, .dump_open_now, .dump_open_before, .dump_from_start_now(from_start_now),
    .dump_from_start_before(from_start_before), .epoch_load, .epoch_block, .epoch_begin, .dump_close,
    .dump_start_now(start_now), .dump_start_before(start_before), .dump_end_now(end_now),
    .dump_end_before(end_before),
    .loss_valid, .loss_chan, .loss_parity, .loss_high, .loss_taken,
    .record_dump, .record_spectrum, .record_length, .record_flags, .record_passes, .record_test,
    .record_from_start, .record_start_spectrum, .record_valid, .record_address(5'd0), .record_set(1'b0), .record_reading(1'b0), .record_data,
    .record_corrected, .record_uncorrectable, .counts_corrected, .counts_uncorrectable
  );

  // reference state: boundary and length of the dump integrating, in blocks and short integrations
  longint boundary, length, previous_passes, earlier_passes;
  logic [31:0] dump_seen;
  bit open_seen, last_from_start;
  longint start_block;
  int errors = 0, outside = 0, short_readout = 0, dumps_checked = 0, writes = 0, starts = 0, jumps = 0, openings = 0;
  real shortest_ms = 1.0e9, longest_ms = 0.0, first_shortest_ms = 1.0e9;
  string mode;

  // values in force during the cycle before the last rising edge
  logic [15:0] m_before;
  logic [1:0] passes_before;

  function automatic void fail(string text);
    errors++;
    if (errors <= 10) $display("block %0d: %s", blk_number, text);
  endfunction

  longint m_latched;

  function automatic bit flight(longint m);
    return m >= 77 && m <= 7629;
  endfunction

  // First boundary after a start. A start after a reset takes the grid boundary past the short
  // integration that holds it, and a start with a dump open takes the first one at least 64
  // whole short integrations later.
  function automatic longint first_end(longint start, longint m, bit open);
    longint step = 16 * m;
    longint least = open ? 16 * ((start + 15) / 16) + 1024 : 16 * (start / 16 + 1);
    return (least + step - 1) / step * step;
  endfunction

  // checks at each falling edge, after the edge that may have opened a dump
  task automatic observe();
    if (rst_n != 3'b111) return;
    if (dump_open_now && (!open_seen || dump_now != dump_seen)) begin
      longint at = longint'(blk_number);
      longint m = longint'(m_before[12:0]);
      if (from_start_now) begin
        // a start, the dump before it cut if one was open
        longint finish = first_end(at, m, open_seen);
        starts++;
        if (open_seen) jumps++;
        start_block = at;
        boundary = at / 16 / m * m * 16;
        length = (finish - boundary) / 16;
        last_from_start = 1'b1;
      end else begin
        // a boundary ends the dump before exactly where its length put it
        real ms = real'(at - (last_from_start ? start_block : boundary)) * BLOCK_MS;
        if (at != boundary + 16 * length)
          fail($sformatf("boundary at block %0d, expected %0d", at, boundary + 16 * length));
        if (record_length != 16'(length))
          fail($sformatf("record length %0d, expected %0d", record_length, length));
        if (!last_from_start) begin
          dumps_checked++;
          if (ms < shortest_ms) shortest_ms = ms;
          if (ms > longest_ms) longest_ms = ms;
          if (flight(m_latched) && (ms < 100.0 || ms > 10000.0)) begin
            outside++;
            fail($sformatf("dump of %0d short integrations lasts %0.2f ms", length, ms));
          end
          if (at - boundary < 16 * (earlier_passes == 2 ? 43 : 22)) begin
            short_readout++;
            fail($sformatf("dump of %0d blocks cannot hold the readout before it", at - boundary));
          end
        end else if (ms < first_shortest_ms)
          first_shortest_ms = ms;
        boundary = at;
        length = (previous_passes == 2 && m < TWICE_MIN) ? TWICE_MIN : m;
        last_from_start = 1'b0;
      end
      m_latched = m;
      earlier_passes = previous_passes;
      openings++;
      previous_passes = longint'(passes_before);
      dump_seen = dump_now;
      open_seen = 1'b1;
    end

    // the dump's ends on the short-integration grid, once the sequencer has them, while one
    // integrates
    if (open_seen && dump_open_now && blk_start) begin
      if (longint'(start_now) != boundary / 16)
        fail($sformatf("dump starts at grid %0d, expected %0d", start_now, boundary / 16));
      if (longint'(end_now) != boundary / 16 + length)
        fail($sformatf("dump ends at grid %0d, expected %0d", end_now, boundary / 16 + length));
    end
  endtask

  // one block: start pulse, then the rest of its cycles, with a write of M at cycle at
  task automatic block(int at = -1, logic [15:0] m = '0, logic [1:0] passes = '0, longint jump = 1);
    for (int cycle = 0; cycle < BLOCK_CYCLES; cycle++) begin
      m_before = set_m;
      passes_before = set_passes;
      @(negedge clk);
      observe();
      blk_start <= cycle == 0;
      if (cycle == 0) blk_number <= blk_number + BLOCK_W'(jump);
      if (cycle == at) begin
        set_m <= m;
        if (passes != 0) set_passes <= passes;
        writes++;
      end
    end
  endtask

  task automatic restart(longint first, logic [15:0] m, logic [1:0] passes);
    @(negedge clk);
    rst_n <= '0;
    set_m <= m;
    set_passes <= passes;
    blk_number <= BLOCK_W'(first - 1);
    open_seen = 1'b0;
    repeat (4) @(negedge clk);
    rst_n <= '1;
  endtask

  // Length the dump after the one integrating will take, from the settings now
  function automatic longint next_length();
    longint m = longint'(set_m[12:0]);
    return (previous_passes == 2 && m < TWICE_MIN) ? TWICE_MIN : m;
  endfunction

  // Write the other M in a block of the next dump, counted from its boundary, or from its end when
  // phase is negative, then leave the dump to run. A phase past the end of the next dump first
  // changes M in that dump, so that the one after it is the longer.
  task automatic trial(longint phase, int cycle, logic [15:0] low, logic [15:0] high, logic [1:0] passes = '0);
    longint next, target;
    while (!open_seen) block();
    if (phase >= 16 * next_length()) trial(8, cycle, low, high, passes);
    next = boundary + 16 * length;
    target = phase < 0 ? next + 16 * next_length() + phase : next + phase;
    while (longint'(blk_number) + 1 < target) block();
    block(cycle, set_m == low ? high : low, passes);
  endtask

  // to the second block after the next opening
  task automatic settle();
    int seen = openings;
    while (openings == seen) block();
    block();
  endtask

  initial begin
    for (int a = 0; a < NUM_ANT; a++) flag_count[a] = '0;
    loss_valid = '{default: 1'b0};
    loss_chan = '{default: '0};
    loss_parity = '{default: 1'b0};
    loss_high = '{default: 1'b0};
    if (!$value$plusargs("test=%s", mode)) mode = "test";

    if (mode == "test") begin
      // Test values, one pass: 24 and 30 written in every block of a dump of either, at a
      // cycle that walks the block, and in every cycle of its first and last blocks. The
      // two trials of a phase fall in dumps of both lengths, since each changes M.
      set_test = 1'b1;
      restart(60000, 16'd24, 2'd1);
      for (longint phase = 0; phase < 480; phase++) begin
        trial(phase, int'((phase * 13) % longint'(BLOCK_CYCLES)), 16'd24, 16'd30);
        trial(phase, int'((phase * 7) % longint'(BLOCK_CYCLES)), 16'd24, 16'd30);
      end
      for (int cycle = 0; cycle < BLOCK_CYCLES; cycle++) begin
        trial(0, cycle, 16'd24, 16'd30);
        trial(-1, cycle, 16'd24, 16'd30);
      end
      // two passes at 48, then one pass and 24, in every eighth block
      for (longint phase = 0; phase < 768; phase += 8) begin
        trial(phase, int'(phase % longint'(BLOCK_CYCLES)), 16'd24, 16'd48, set_m == 16'd24 ? 2'd2 : 2'd1);
      end
      settle();
      // starts after a reset, and jumps of the block number with a dump open
      for (int s = 0; s < 40; s++) begin
        restart(61000 + 37 * s, (s % 2) != 0 ? 16'd24 : 16'd30, 2'd1);
        settle();
        settle();
        block(-1, '0, '0, 1000 + 53 * s);
        settle();
        settle();
      end
    end else begin
      // flight values, two passes: 77 and 78 in the first, middle and last blocks,
      // then 7629 and 77 both ways
      set_test = 1'b0;
      restart(244300, 16'd77, 2'd2);
      for (longint phase = 0; phase < 1232; phase += (phase < 24 || phase > 1208) ? 1 : 37)
        trial(phase, int'((phase * 13) % longint'(BLOCK_CYCLES)), 16'd77, 16'd78);
      for (int cycle = 0; cycle < BLOCK_CYCLES; cycle += 3) begin
        trial(0, cycle, 16'd77, 16'd78);
        trial(-1, cycle, 16'd77, 16'd78);
      end
      trial(0, 0, 16'd77, 16'd7629);
      trial(1, 5, 16'd77, 16'd7629);
      trial(-1, 63, 16'd77, 16'd7629);
      trial(600, 30, 16'd77, 16'd7629);
      trial(0, 1, 16'd77, 16'd7629);
      trial(-1, 1, 16'd77, 16'd7629);
      settle();
      settle();
      restart(250001, 16'd7629, 2'd2);
      settle();
      settle();
    end

    $display("%s: %0d writes of M, %0d whole dumps checked, %0d starts of which %0d with a dump open",
             mode, writes, dumps_checked, starts, jumps);
    $display("%s: %0d dumps of M from 77 to 7629 outside 100 ms to 10 s, %0d too short for the readout before",
             mode, outside, short_readout);
    $display("%s: dumps opened at a boundary last %0.2f to %0.2f ms, a first dump from its start block at least %0.2f ms",
             mode, shortest_ms, longest_ms, first_shortest_ms);
    if (errors == 0 && dumps_checked > 0) $display("PASS sequencer_length_%s", mode);
    else $display("FAIL sequencer_length_%s: %0d errors", mode, errors);
    $finish;
  end

endmodule
