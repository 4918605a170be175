// Dump sequencer and SRAM controller 0 with the drain and the framer played by the testbench
module tb_sequencer_sram;
  import xcorr_pkg::*;

  timeunit 1ps; timeprecision 1ps;

  // The drain sends a channel's first and last short integration of each dump
  // and leaves out the ones between, which only add. Its closing walk follows
  // dump_close as the plane does. The framer starts a readout at each landing,
  // takes the sequencer's record and reads every held count and three sums of
  // each channel, paced so that the readout lasts the blocks the test gives it.
  // M = 24 with one pass, dump 0 four blocks long and dump 1 from B(1).
  //   hold          restart in B(1) + 20 during dump 0's readout, which ends
  //                 100 blocks later. Dump 1 must be read after dump 0.
  //   closing       readout of dump 0 until block B(2) + 11, restart in B(2) + 1.
  //                 No closing or opening walk may take dump 0's buffer during
  //                 its readout, which must end whole. Dump 1, whose last short
  //                 integration the restart cut in channels u above 0, must
  //                 land after that readout and be read out, then dump 2.
  //   reset_end     an SRAM reset in block B(2) + 15 takes the header of the last
  //                 short integration of dump 1 of u = 15 out of the drain FIFO,
  //                 restart in B(2) + 16. Dump 1 must land and be read out with
  //                 its own record, then dump 2.
  //   core_reset    as hold, with a core reset in B(1) + 60 during the hold. Dump 1,
  //                 which the restart ended and the drain had finished, must land
  //                 and be read out with its own record.
  //   hold_scrub    as hold. Every codeword of buffer 1 that dump 1 wrote must be
  //                 read again within 2.94 ms of its write and of its last read.

  logic clk_sram = 0, clk_cap = 0, clk_core = 0, clk_ctrl = 0;
  always #4167 clk_sram = !clk_sram;
  initial begin #6000; forever #4167 clk_cap = !clk_cap; end
  always #5556 clk_core = !clk_core;
  always #10000 clk_ctrl = !clk_ctrl;

  localparam int PRODUCTS = 544;
  localparam int SHADOW_ADDRESS = 2 * 2 * 32 * PRODUCTS;
  localparam int BLOCK_CYCLES = 7373;
  localparam realtime BLOCK_PS = 81.92e6;
  localparam int M = 24;
  localparam int LENGTH = 16 * M;
  localparam longint B1 = 100 * LENGTH;
  localparam longint FIRST = B1 - 4;
  localparam longint JUMP = 5000;
  // the scrubber's interval for a buffer after the last drain of its dump
  localparam realtime SCRUB_LIMIT_PS = 2.94e9;

  string test;
  int errors = 0;
  longint blocks_done = 0;
  longint restart_at = -1;
  bit timebase_running = 0;
  int reading_dump = -1;
  int core_resets = 0;

  // Scrub check: time of the last command to each codeword of buffer 1 that a
  // short integration wrote, from the write on
  realtime buffer1_touch [32 * PRODUCTS];
  bit buffer1_written [32 * PRODUCTS];
  bit scrub_watch = 0;

  function automatic void touched(int address);
    int codeword = address / 2 - 32 * PRODUCTS;
    if (codeword >= 0 && codeword < 32 * PRODUCTS) buffer1_touch[codeword] = $realtime;
  endfunction

  task automatic fail(string what);
    errors++;
    if (errors <= 20) $display("FAIL at %0.3f us, block %0d: %s", $realtime / 1.0e6, blocks_done, what);
  endtask

  // resets
  logic [2:0] rst_n = 0, rst_core_n = 0, rst_ctrl_n = 0, rst_link_n = 0, rst_seq_n = 0;
  logic rst_n_voted;
  assign rst_n_voted = rst_n[0];

  // timebase
  logic blk_start = 1'b0;
  logic [BLOCK_W-1:0] blk_number = '0;
  logic [1:0] timebase_state = 2'd0;
  logic [11:0] flag_count [NUM_ANT];
  logic loss_valid [2];
  logic [5:0] loss_chan [2];
  logic loss_parity [2];
  logic loss_high [2];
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

  dump_sequencer u_sequencer (
    .clk(clk_core), .rst_n(rst_seq_n), .blk_start, .blk_number, .timebase_state, .timebase_tie(1'b0),
    .flag_valid(1'b0), .flag_count, .set_m(16'(M)), .set_passes(2'd1), .set_test(1'b1), .regs_default(1'b0),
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

  // SRAM controller 0
  logic        drain_valid = 0, drain_ready;
  logic [63:0] drain_data = 0;
  logic        req_valid = 0, resp_valid, resp_corrected, resp_uncorrectable, resp_stale;
  logic [2:0]  req_ready;
  logic [16:0] req_data = 0;
  logic [63:0] resp_data;
  logic        dump_ready_toggle;
  logic [5:0]  held_channel = 0;
  logic [33:0] held_word;
  logic        readout = 0;
  logic [2:0]  restore_done, restore_ok;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [95:0] restore_data;
  logic [35:0] dq_release;
  logic        corrected, uncorrectable, compare_mismatch, retry_failed;
  logic [1:0]  fifo_corrected, fifo_uncorrectable;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        sram_clk, ce_n, we_n, oe_n, adv_n, dq_oe;
  logic [16:0] sram_a;
  logic [35:0] dq_o, dq_i;

  sram_ctrl #(.INDEX(0), .FORWARD_CLOCK(0)) u_ctrl (
    .clk_sram, .clk_cap, .rst_n, .rst_n_voted, .clk_core, .rst_core_n, .drain_valid, .drain_data, .drain_ready,
    .clk_ctrl, .rst_ctrl_n, .rst_link_n, .req_valid, .req_ready, .req_data, .resp_valid, .resp_ready(1'b1),
    .resp_data, .resp_corrected, .resp_uncorrectable, .resp_stale, .dump_ready_toggle, .held_channel, .held_word,
    .readout, .scrub_off(1'b0), .run(1'b1), .shadow_data(96'h0), .shadow_write(1'b0), .restore_done, .restore_ok,
    .restore_data, .sram_clk, .sram_a, .sram_ce_n(ce_n), .sram_we_n(we_n), .sram_oe_n(oe_n),
    .sram_adv_n(adv_n), .sram_dq_o(dq_o), .sram_dq_release(dq_release), .sram_dq_oe(dq_oe), .sram_dq_i(dq_i),
    .corrected, .uncorrectable, .compare_mismatch, .retry_failed, .fifo_corrected, .fifo_uncorrectable
  );

  // pipelined SRAM, data two edges after the command; every command's codeword is timed for the scrub check
  logic [35:0] memory [1 << 17];
  logic [16:0] command_a [4];
  logic        command_read [4], command_write [4];

  always @(negedge clk_sram) begin
    for (int k = 3; k > 0; k--) begin
      command_a[k] = command_a[k-1];
      command_read[k] = command_read[k-1];
      command_write[k] = command_write[k-1];
    end
    command_a[0] = sram_a;
    command_read[0] = !ce_n && we_n;
    command_write[0] = !ce_n && !we_n;
    if (!ce_n) touched(int'(sram_a));
    if (command_write[2] && dq_oe) memory[command_a[2]] = dq_o;
    dq_i = command_read[3] ? memory[command_a[3]] : 36'hFFFFFFFFF;
  end

  // register shadow: record, CRC-32 from bit 0 of byte 0, two codewords
  logic [95:0] shadow = {16'h0, 16'h0111, 16'h0, 16'd24, 32'h00000032};
  logic [71:0] shadow_low, shadow_high;

  function automatic logic [31:0] crc32(logic [95:0] bits);
    logic [31:0] c;
    c = '1;
    for (int k = 0; k < 96; k++) c = {1'b0, c[31:1]} ^ ({32{c[0] ^ bits[k]}} & 32'hEDB88320);
    return ~c;
  endfunction

  secded72_enc u_shadow_low (.data(shadow[63:0]), .code(shadow_low));
  secded72_enc u_shadow_high (.data({crc32(shadow), shadow[95:64]}), .code(shadow_high));

  // Blocks. blocks_done counts blocks in real time, the first epoch's numbering
  // goes on from FIRST, and the block number jumps at a restart.
  function automatic longint plan_block();
    return FIRST - 1 + blocks_done;
  endfunction

  task automatic one_block(longint jump);
    @(negedge clk_core);
    blk_number = blk_number + BLOCK_W'(jump);
    blk_start = 1'b1;
    @(negedge clk_core);
    blk_start = 1'b0;
    blocks_done++;
    repeat (BLOCK_CYCLES - 2) @(negedge clk_core);
  endtask

  // blocks without a read, while the timebase acquires
  task automatic idle_blocks(int count);
    repeat (count * BLOCK_CYCLES) @(negedge clk_core);
    blocks_done += count;
    blk_number = blk_number + BLOCK_W'(count);
  endtask

  // ---------------------------------------------------------------- drain
  // A channel u of SRAM 0 is channel {u[4], 0, u[3:0]}, whose phase is u mod 16.
  typedef struct {
    bit         header_only;
    logic [63:0] header;
    int         tag;
    int         dump;
    int         u;
  } item_t;

  item_t queue [$];
  longint si_first [32];
  bit si_epoch_first [32];
  bit si_running [32];
  int headed_dump [32];
  int tags = 0;

  // the epoch: whether a dump opened at its first block, and its number
  int epoch_index = -1;
  bit epoch_open = 0;
  int epoch_dump = 0;

  function automatic logic [63:0] header_of(int dump, int u, logic first, logic last, logic lost);
    logic [63:0] w;
    w = '0;
    w[63] = 1'b1;
    w[47:42] = {u[4], 1'b0, u[3:0]};
    w[19] = last;
    w[18:3] = 16'(dump);
    w[2] = 1'(dump);
    w[1] = first;
    w[0] = lost;
    return w;
  endfunction

  function automatic logic [31:0] sum_of(int tag, int u, int product);
    return 32'(tag * 32'h2545F491 + u * 32'h01000193 + product * 32'h9E3779B1 + 32'h5bd1);
  endfunction

  function automatic logic [63:0] sum_word(int tag, int u, int product);
    logic [63:0] w;
    w = '0;
    w[47:42] = {u[4], 1'b0, u[3:0]};
    w[41:32] = 10'(product);
    w[31:0] = sum_of(tag, u, product);
    return w;
  endfunction

  // dump of a short integration that is not the first of its epoch, first block f
  function automatic int dump_of(longint f, int s);
    if (epoch_index != 0) return epoch_dump;
    if (f - s < B1) return 0;
    return 1 + int'((f - longint'(s) - B1) / LENGTH);
  endfunction

  // a finished short integration of channel u, which ends where the next one starts
  function automatic void finish(int u, longint next_first);
    int s = u % 16;
    int dump;
    bit first, last;
    if (si_epoch_first[u]) begin
      if (!epoch_open) return;
      dump = epoch_dump;
      first = 1'b1;
    end else begin
      dump = dump_of(si_first[u], s);
      first = epoch_index == 0 && si_first[u] - s >= B1 && (si_first[u] - s - B1) % LENGTH == 0;
    end
    last = dump_of(next_first, s) != dump;
    if (!first && !last) return;
    headed_dump[u] = dump;
    tags++;
    queue.push_back('{1'b0, header_of(dump, u, first, last, 1'b0), 1000 * dump + tags, dump, u});
  endfunction

  // At each block start, as the plane sees it: the short integrations that end
  // there finish, and an epoch (a start, a restart, every block of a hold)
  // loads every channel.
  longint last_block = -1;

  always @(posedge clk_core) begin
    if (blk_start && timebase_running && rst_seq_n == 3'b111) begin
      automatic longint b = longint'(blk_number);
      automatic bit begin_epoch = epoch_begin;
      for (int u = 0; u < 32; u++)
        if (si_running[u] && last_block >= 0 && (last_block + 1) % 16 == u % 16) begin
          finish(u, last_block + 1);
          si_running[u] = 1'b0;
        end
      for (int u = 0; u < 32; u++)
        if (begin_epoch || b % 16 == u % 16) begin
          si_first[u] = b;
          si_epoch_first[u] = begin_epoch;
          si_running[u] = 1'b1;
        end
      if (begin_epoch) begin
        fork
          take_epoch(b);
        join_none
      end
      last_block = b;
    end
  end

  // whether the epoch's block opened a dump, seen when the sequencer has applied the block start
  task automatic take_epoch(longint b);
    repeat (3) @(posedge clk_core);
    epoch_open = dump_open_now;
    if (dump_open_now) begin
      epoch_index++;
      epoch_dump = int'(dump_now);
      $display("dump %0d opens in block %0d, block %0d of the first numbering", dump_now, b, plan_block());
    end
  endtask

  // The closing walk of the dump before dump_now, queued behind the finished
  // short integrations. The opening walk, without dump_close_last, sends the
  // same headers without last.
  always @(posedge clk_core)
    if (dump_close && rst_seq_n == 3'b111) begin
      automatic int closed = int'(dump_now) - 1;
      automatic logic last = dump_close_last;
      automatic string walk = last ? "closed" : "given its opening walk";
      $display("dump %0d %s in block %0d", closed, walk, blk_number);
      if (record_reading && record_set == closed[0])
        fail($sformatf("dump %0d is %s while the framer reads out dump %0d from its buffer", closed, walk,
                       reading_dump));
      for (int u = 0; u < 32; u++)
        queue.push_back('{1'b1, header_of(closed, u, headed_dump[u] != closed, last, 1'b1), 0, closed, u});
    end

  // ---------------------------------------------------------------- what each buffer holds
  int content_dump [2][32];
  int content_tags [2][32][$];
  int resets_seen = 0;

  // One word into the drain FIFO. A core reset resets the drain, which then
  // sends nothing more of what it held.
  task automatic put(logic [63:0] w, int epoch, output bit sent);
    sent = 1'b0;
    if (epoch != core_resets) return;
    @(negedge clk_core);
    drain_data = w;
    drain_valid = 1'b1;
    @(posedge clk_core);
    while (!drain_ready && epoch == core_resets) @(posedge clk_core);
    sent = epoch == core_resets;
    #1;
    drain_valid = 1'b0;
  endtask

  // An SRAM reset while a short integration is sent drops it whole.
  initial begin
    forever begin
      item_t item;
      int buffer, resets_before, epoch;
      bit sent;
      wait (queue.size() > 0);
      item = queue.pop_front();
      buffer = item.dump & 1;
      resets_before = resets_seen;
      epoch = core_resets;
      put(item.header, epoch, sent);
      if (!sent) continue;
      if (item.header[1]) begin
        content_dump[buffer][item.u] = item.dump;
        content_tags[buffer][item.u] = {};
      end
      if (test == "reset_end" && item.dump == 1 && item.u == 15 && item.header[19] && !item.header[0]) begin
        fork
          sram_reset();
        join_none
      end
      if (!item.header_only) begin
        for (int product = 0; product < PRODUCTS && sent; product++)
          put(sum_word(item.tag, item.u, product), epoch, sent);
        if (sent && resets_seen == resets_before) begin
          content_tags[buffer][item.u].push_back(item.tag);
          if (buffer == 1)
            for (int k = 0; k < PRODUCTS; k++) begin
              buffer1_written[PRODUCTS * item.u + k] = 1'b1;
              buffer1_touch[PRODUCTS * item.u + k] = $realtime;
            end
        end
      end
    end
  end

  // Asserted just after a clk_sram edge and held for 32 control cycles. The
  // reset clears every flag, so both buffers read as empty afterwards.
  task automatic sram_reset();
    @(posedge clk_sram);
    #1;
    rst_n = '0;
    resets_seen++;
    $display("SRAM reset in block %0d", blk_number);
    foreach (content_tags[b, u]) content_tags[b][u] = {};
    foreach (landing_state[b, u]) if (landing_state[b][u] == ENDING) landing_state[b][u] = ENDED;
    repeat (32) @(posedge clk_ctrl);
    rst_n = '1;
  endtask

  // ---------------------------------------------------------------- landings
  typedef enum {NONE, OPENED, ENDING, ENDED} landing_t;
  landing_t landing_state [2][32];
  int landing_dump [2];
  int landing_sums = 0, landing_u = 0, landing_buffer = 0;
  int landed [$];

  function automatic bit landing_open(int buffer);
    for (int u = 0; u < 32; u++) if (landing_state[buffer][u] != NONE) return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge clk_core)
    if (drain_valid && drain_ready) begin
      automatic logic [63:0] w = drain_data;
      automatic int u = {w[47], w[45:42]};
      if (w[63]) begin
        automatic int buffer = int'(w[2]);
        if (w[1]) begin
          landing_state[buffer][u] = OPENED;
          landing_dump[buffer] = int'(w[18:3]);
        end
        // A channel's opening header, other than a closing one or one of dump 0, ends the
        // dump before for that channel, as the controller does.
        if (w[1] && !(w[19] && w[0]) && w[18:3] != '0 && landing_open(!buffer)
            && landing_state[!buffer][u] != ENDED)
          landing_state[!buffer][u] = ENDED;
        if (w[19] && w[0]) landing_state[buffer][u] = ENDED;
        else if (w[0] && landing_state[buffer][u] == ENDING) landing_state[buffer][u] = ENDED;
        else if (w[19]) landing_state[buffer][u] = ENDING;
        landing_u = u;
        landing_buffer = buffer;
        landing_sums = 0;
      end else if (u == landing_u && landing_state[landing_buffer][u] == ENDING) begin
        landing_sums++;
        if (landing_sums == PRODUCTS) landing_state[landing_buffer][u] = ENDED;
      end
    end

  logic toggle_seen = 0;

  always @(posedge clk_sram)
    if (rst_ctrl_n == 3'b111 && dump_ready_toggle !== toggle_seen) begin
      automatic int buffer = -1;
      toggle_seen = dump_ready_toggle;
      for (int b = 1; b >= 0; b--) begin
        automatic bit all = 1'b1;
        for (int u = 0; u < 32; u++) all &= landing_state[b][u] == ENDED;
        if (all) buffer = b;
      end
      if (buffer < 0) begin
        fail("the controller reports a dump landed, but neither buffer has all 32 channels ended");
      end else begin
        $display("dump %0d landed from buffer %0d in block %0d", landing_dump[buffer], buffer, blk_number);
        landed.push_back(landing_dump[buffer]);
        for (int u = 0; u < 32; u++) landing_state[buffer][u] = NONE;
      end
    end

  // ---------------------------------------------------------------- framer
  int readout_blocks [int];
  int read_dumps [$];
  logic [7:0] read_flags [$];
  bit read_whole [$];
  int landings_taken = 0;
  bit stale_allowed = 0;

  // one readout read, retried once when answered stale
  task automatic read_sum(int dump, int u, int product, output logic [63:0] data, output bit stale);
    stale = 1'b1;
    for (int attempt = 0; attempt < 2 && stale; attempt++) begin
      int wait_cycles = 0;
      @(negedge clk_ctrl);
      while (!(&req_ready)) @(negedge clk_ctrl);
      req_data = {2'(dump), 5'(u), 10'(product)};
      req_valid = 1'b1;
      @(negedge clk_ctrl);
      req_valid = 1'b0;
      while (!resp_valid && wait_cycles < 200) begin
        @(negedge clk_ctrl);
        wait_cycles++;
      end
      if (!resp_valid) begin
        fail($sformatf("no answer to the read of dump %0d u %0d product %0d", dump, u, product));
        data = 'x;
        return;
      end
      data = resp_data;
      stale = resp_stale;
      @(negedge clk_ctrl);
    end
  endtask

  function automatic logic [63:0] expected_sum(int buffer, int u, int product);
    logic [31:0] re, im, sum;
    re = '0;
    im = '0;
    foreach (content_tags[buffer][u][k]) begin
      sum = sum_of(content_tags[buffer][u][k], u, product);
      re += {{16{sum[31]}}, sum[31:16]};
      im += {{16{sum[15]}}, sum[15:0]};
    end
    return {im, re};
  endfunction

  // One sum of the dump being read out, checked against what the buffer holds
  task automatic check_sum(int dump, int u, int product, inout int wrong, inout bit whole);
    logic [63:0] data, expected;
    bit stale;
    int buffer = dump & 1;
    read_sum(dump, u, product, data, stale);
    if (stale) begin
      if (!stale_allowed)
        fail($sformatf("readout of dump %0d answered stale twice at u %0d product %0d and abandoned", dump, u,
                       product));
      else $display("readout of dump %0d abandoned at u %0d, its buffer written again", dump, u);
      whole = 1'b0;
      return;
    end
    expected = content_dump[buffer][u] == dump ? expected_sum(buffer, u, product) : 64'h0;
    if (data !== expected) begin
      wrong++;
      if (wrong <= 4) fail($sformatf("dump %0d u %0d product %0d reads %h, expected %h", dump, u, product, data, expected));
    end
  endtask

  // Channels in packet order, 64 slots a pass. SRAM 0 serves those with bit 4
  // clear, and in the slots of the others its buffer is probed with a read of
  // the same dump, which the buffer must still answer.
  task automatic read_dump(int dump, realtime slot, output bit whole);
    int buffer = dump & 1;
    int wrong = 0;
    whole = 1'b1;
    for (int channel = 0; channel < 64 && whole; channel++) begin
      realtime slot_end = $realtime + slot;
      int u = {channel[5], channel[3:0]};
      if (channel[4] == 1'b0) begin
        logic [33:0] word;
        @(negedge clk_ctrl);
        held_channel = {1'(buffer), 5'(u)};
        @(negedge clk_ctrl);
        @(negedge clk_ctrl);
        word = held_word;
        if (content_dump[buffer][u] == dump && word[12:0] != 13'(content_tags[buffer][u].size())) begin
          wrong++;
          if (wrong <= 4)
            fail($sformatf("dump %0d u %0d: summed count %0d, expected %0d", dump, u, word[12:0],
                           content_tags[buffer][u].size()));
        end
        for (int product = 0; product < PRODUCTS && whole; product += 271) begin
          #((slot / 4.0) - 1.0e6);
          check_sum(dump, u, product, wrong, whole);
        end
      end else begin
        #(slot / 2.0);
        check_sum(dump, u, 0, wrong, whole);
      end
      if ($realtime < slot_end) #(slot_end - $realtime);
    end
  endtask

  initial begin
    logic ready_sync [3];
    automatic int landings = 0;
    ready_sync = '{default: 1'b0};
    forever begin
      @(negedge clk_ctrl);
      ready_sync[2] = ready_sync[1];
      ready_sync[1] = ready_sync[0];
      ready_sync[0] = dump_ready_toggle;
      if (ready_sync[2] !== ready_sync[1]) landings++;
      if (landings > landings_taken) begin
        bit whole;
        int dump;
        int length;
        landings_taken++;
        if (!record_valid) begin
          fail("a dump landed and the sequencer has no record for it");
          continue;
        end
        dump = int'(record_dump);
        read_dumps.push_back(dump);
        read_flags.push_back(record_flags);
        length = readout_blocks.exists(dump) ? readout_blocks[dump] : 20;
        $display("readout of dump %0d (flags %02x) starts in block %0d, %0d blocks long", dump, record_flags,
                 blk_number, length);
        record_set = 1'(dump);
        @(negedge clk_ctrl);
        record_reading = 1'b1;
        readout = 1'b1;
        reading_dump = dump;
        read_dump(dump, real'(length) * BLOCK_PS / 64.0, whole);
        read_whole.push_back(whole);
        if (whole) $display("readout of dump %0d ends in block %0d", dump, blk_number);
        else $display("readout of dump %0d abandoned in block %0d", dump, blk_number);
        record_reading = 1'b0;
        readout = 1'b0;
        reading_dump = -1;
        repeat (5) @(negedge clk_ctrl);
      end
    end
  end

  // ---------------------------------------------------------------- scrub check
  initial begin
    wait (scrub_watch);
    while (1) begin
      automatic int late = 0, first = -1;
      #(50.0e6);
      foreach (buffer1_written[k])
        if (buffer1_written[k] && $realtime - buffer1_touch[k] > SCRUB_LIMIT_PS) begin
          late++;
          if (first < 0) first = k;
        end
      if (late != 0) begin
        fail($sformatf("%0d codewords of buffer 1 written by dump 1 not scrubbed for %0.2f ms, the first u %0d product %0d",
                       late, SCRUB_LIMIT_PS / 1.0e9, first / PRODUCTS, first % PRODUCTS));
        scrub_watch = 0;
        break;
      end
    end
  end

  // ---------------------------------------------------------------- run
  task automatic core_reset();
    @(posedge clk_core);
    #1;
    rst_core_n = '0;
    rst_seq_n = '0;
    timebase_running = 1'b0;
    core_resets++;
    queue = {};
    foreach (si_running[u]) si_running[u] = 1'b0;
    last_block = -1;
    $display("core reset in block %0d", blk_number);
    repeat (32) @(posedge clk_ctrl);
    repeat (128) @(posedge clk_core);
    rst_core_n = '1;
    rst_seq_n = '1;
  endtask

  task automatic start();
    for (int i = 0; i < (1 << 17); i++) memory[i] = 36'(i * 32'h9E3779B9);
    #1;
    {memory[SHADOW_ADDRESS + 1], memory[SHADOW_ADDRESS]} = shadow_low;
    {memory[SHADOW_ADDRESS + 3], memory[SHADOW_ADDRESS + 2]} = shadow_high;
    foreach (headed_dump[u]) headed_dump[u] = -1;
    foreach (content_dump[b, u]) content_dump[b][u] = -1;
    foreach (landing_state[b, u]) landing_state[b][u] = NONE;
    repeat (20) @(posedge clk_ctrl);
    rst_ctrl_n = '1;
    rst_link_n = '1;
    rst_core_n = '1;
    rst_seq_n = '1;
    repeat (4) @(posedge clk_ctrl);
    rst_n = '1;
    repeat (4000) @(posedge clk_sram);
    if (restore_done != 3'b111 || restore_ok != 3'b111)
      fail($sformatf("the shadow restore did not pass (done %b, ok %b)", restore_done, restore_ok));
    blk_number = BLOCK_W'(FIRST - 1);
    timebase_state = 2'd1;
    timebase_running = 1'b1;
  endtask

  // blocks up to a block of the first epoch's numbering, jumping at restart_at
  task automatic run_to(longint target);
    while (plan_block() < target) one_block(plan_block() + 1 == restart_at ? JUMP + 1 : 1);
  endtask

  task automatic expect_readouts(int dumps [$], logic [7:0] flags [$]);
    if (read_dumps.size() != dumps.size())
      fail($sformatf("%0d readouts, of dumps %p, expected %0d of dumps %p", read_dumps.size(), read_dumps,
                     dumps.size(), dumps));
    for (int k = 0; k < dumps.size() && k < read_dumps.size(); k++) begin
      if (read_dumps[k] != dumps[k])
        fail($sformatf("readout %0d is of dump %0d, expected dump %0d", k, read_dumps[k], dumps[k]));
      else if (flags[k] != 8'hFF && read_flags[k] != flags[k])
        fail($sformatf("readout %0d of dump %0d has flags %02x, expected %02x", k, read_dumps[k], read_flags[k],
                       flags[k]));
    end
  endtask

  initial begin
    for (int a = 0; a < NUM_ANT; a++) flag_count[a] = '0;
    loss_valid = '{default: 1'b0};
    loss_chan = '{default: '0};
    loss_parity = '{default: 1'b0};
    loss_high = '{default: 1'b0};
    if (!$value$plusargs("test=%s", test)) test = "hold";
    start();

    case (test)
      "hold", "hold_scrub", "core_reset": begin
        readout_blocks[0] = test == "core_reset" ? 200 : 100;
        void'($value$plusargs("readout0_blocks=%d", readout_blocks[0]));
        readout_blocks[1] = 20;
        restart_at = B1 + 20;
        run_to(B1 + 20);
        if (test == "hold_scrub") scrub_watch = 1'b1;
        if (test == "core_reset") begin
          run_to(B1 + 60);
          stale_allowed = 1'b1;
          core_reset();
          timebase_state = 2'd0;
          idle_blocks(19);
          timebase_state = 2'd1;
          timebase_running = 1'b1;
          repeat (120) one_block(1);
          expect_readouts('{0, 1}, '{8'hFF, 8'h05});
        end else begin
          run_to(B1 + 170);
          expect_readouts('{0, 1}, '{8'h01, 8'h05});
        end
      end
      "closing": begin
        readout_blocks[0] = 380;
        readout_blocks[1] = 20;
        readout_blocks[2] = 20;
        restart_at = B1 + LENGTH + 1;
        run_to(B1 + LENGTH + 80);
        expect_readouts('{0, 1, 2}, '{8'h01, 8'h05, 8'h05});
      end
      "reset_end": begin
        readout_blocks[0] = 30;
        readout_blocks[1] = 20;
        readout_blocks[2] = 20;
        restart_at = B1 + LENGTH + 16;
        run_to(B1 + LENGTH + 80);
        expect_readouts('{0, 1, 2}, '{8'h01, 8'h00, 8'h05});
      end
      default: fail($sformatf("unknown test %s", test));
    endcase

    foreach (read_whole[k])
      if (!read_whole[k] && !(test == "core_reset" && read_dumps[k] == 0))
        fail($sformatf("readout %0d of dump %0d did not end whole", k, read_dumps[k]));
    $display("landed dumps %p, read out %p", landed, read_dumps);
    if (errors == 0) $display("PASS sequencer_sram_%s", test);
    else $display("FAIL sequencer_sram_%s: %0d errors", test, errors);
    $finish;
  end

endmodule
