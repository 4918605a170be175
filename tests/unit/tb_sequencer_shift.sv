// The sequencer against the one of 4382619, which applied a block start a cycle
// earlier: every output must match that one a cycle later, and every count word
// before each block start. With +plant the outputs are compared unshifted and
// must differ.
module tb_sequencer_shift;
  import xcorr_pkg::*;
  logic clk = 0;
  always #5 clk = !clk;
  logic [2:0] rst_n = '0;
  logic blk_start = 0;
  logic [BLOCK_W-1:0] blk_number = 44'd60000;
  logic [1:0] timebase_state = 2'd1;
  logic timebase_tie = 0;
  logic flag_valid = 0;
  logic [11:0] flag_count [NUM_ANT];
  logic [15:0] set_m = 16'd24;
  logic [1:0] set_passes = 2'd1;
  logic set_test = 1;
  logic regs_default = 1;
  logic [4:0] record_address = '0;

  // per-DUT loss sources, 0 old, 1 new
  logic loss_valid [2][2];
  logic [5:0] loss_chan [2];
  logic loss_parity [2];
  logic loss_taken [2][2];

  typedef struct packed {
    logic [31:0] dump_now; logic dump_open_now, dump_open_before, fs_now, fs_before, epoch_load;
    logic [3:0] epoch_block; logic [BLOCK_W-5:0] ss_now, ss_before, se_now, se_before;
    logic [31:0] rdump; logic [47:0] rspec; logic [15:0] rlen; logic [7:0] rflags; logic [1:0] rpass;
    logic rtest, rfs; logic [47:0] rss; logic rvalid;
  } out_t;
  out_t o [2];
  logic epoch_begin [2];
  logic [63:0] rdata [2];
  logic rcorr [2], runc [2], ccorr [2], cunc [2];

  dump_sequencer_old u_old (.clk, .rst_n, .blk_start, .blk_number, .timebase_state, .timebase_tie, .flag_valid, .flag_count,
    .set_m, .set_passes, .set_test, .regs_default,
    .dump_now(o[0].dump_now), .dump_open_now(o[0].dump_open_now), .dump_open_before(o[0].dump_open_before),
    .dump_from_start_now(o[0].fs_now), .dump_from_start_before(o[0].fs_before), .epoch_load(o[0].epoch_load),
    .epoch_block(o[0].epoch_block), .epoch_begin(epoch_begin[0]), .dump_start_now(o[0].ss_now), .dump_start_before(o[0].ss_before),
    .dump_end_now(o[0].se_now), .dump_end_before(o[0].se_before),
    .loss_valid(loss_valid[0]), .loss_chan, .loss_parity, .loss_taken(loss_taken[0]),
    .record_dump(o[0].rdump), .record_spectrum(o[0].rspec), .record_length(o[0].rlen), .record_flags(o[0].rflags),
    .record_passes(o[0].rpass), .record_test(o[0].rtest), .record_from_start(o[0].rfs), .record_start_spectrum(o[0].rss),
    .record_valid(o[0].rvalid), .record_address, .record_data(rdata[0]), .record_corrected(rcorr[0]),
    .record_uncorrectable(runc[0]), .counts_corrected(ccorr[0]), .counts_uncorrectable(cunc[0]));

  dump_sequencer u_new (.clk, .rst_n, .blk_start, .blk_number, .timebase_state, .timebase_tie, .flag_valid, .flag_count,
    .set_m, .set_passes, .set_test, .regs_default,
    .dump_now(o[1].dump_now), .dump_open_now(o[1].dump_open_now), .dump_open_before(o[1].dump_open_before),
    .dump_from_start_now(o[1].fs_now), .dump_from_start_before(o[1].fs_before), .epoch_load(o[1].epoch_load),
    .epoch_block(o[1].epoch_block), .epoch_begin(epoch_begin[1]), .dump_start_now(o[1].ss_now), .dump_start_before(o[1].ss_before),
    .dump_end_now(o[1].se_now), .dump_end_before(o[1].se_before),
    .loss_valid(loss_valid[1]), .loss_chan, .loss_parity, .loss_taken(loss_taken[1]),
    .record_dump(o[1].rdump), .record_spectrum(o[1].rspec), .record_length(o[1].rlen), .record_flags(o[1].rflags),
    .record_passes(o[1].rpass), .record_test(o[1].rtest), .record_from_start(o[1].rfs), .record_start_spectrum(o[1].rss),
    .record_valid(o[1].rvalid), .record_address, .record_set(!o[1].dump_now[0]), .record_reading(1'b0), .record_data(rdata[1]), .record_corrected(rcorr[1]),
    .record_uncorrectable(runc[1]), .counts_corrected(ccorr[1]), .counts_uncorrectable(cunc[1]));

  out_t old_q;
  int epochs = 0;
  int lengths [$];
  int errors = 0, compared = 0, blocks = 0, boundaries = 0, restarts = 0, words = 0, losses = 0;
  longint cycle = 0;
  int until_block = 50, since_block = 1000;
  int seed;
  bit plant, quiet;

  // all stimulus and checks at the falling edge, the old outputs kept a cycle
  task automatic compare();
    if (rst_n == 3'b111 && cycle > 4) begin
      out_t want, have;
      want = plant ? o[0] : old_q;
      have = o[1];
      // the length and the offset appear a few cycles later in the new one
      if (since_block < 64) begin
        want.ss_now = '0; want.se_now = '0; have.ss_now = '0; have.se_now = '0;
      end
      compared++;
      if (have !== want) begin
        errors++;
        if (errors < 10) $display("cycle %0d: outputs differ old %h new %h", cycle, want, have);
      end
      if (epoch_begin[0] !== epoch_begin[1]) begin
        errors++;
        if (errors < 10) $display("cycle %0d: epoch_begin differs", cycle);
      end
      if (until_block < 25 && until_block > 0 && o[0].rvalid) begin
        words++;
        if (rdata[0] !== rdata[1]) begin
          errors++;
          if (errors < 10) $display("cycle %0d: record word %0d differs %h %h", cycle, record_address, rdata[0], rdata[1]);
        end
      end
    end
    if (o[0].dump_now != old_q.dump_now) boundaries++;
    if (epoch_begin[0]) epochs++;
    if (o[0].rlen != old_q.rlen && o[0].rvalid) lengths.push_back(o[0].rlen);
    old_q = o[0];
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    plant = $test$plusargs("plant");
    quiet = $test$plusargs("quiet");
    void'($urandom(seed));
    for (int a = 0; a < NUM_ANT; a++) flag_count[a] = 12'($urandom);
    for (int d = 0; d < 2; d++) for (int l = 0; l < 2; l++) loss_valid[d][l] = 0;
    loss_chan = '{default: '0}; loss_parity = '{default: '0};
    repeat (5) @(negedge clk);
    rst_n <= '1;
    while (cycle < 6000000) begin
      @(negedge clk);
      cycle++;
      since_block++;
      // losses, given to both when both took the last
      for (int l = 0; l < 2; l++) begin
        if (loss_taken[0][l]) loss_valid[0][l] <= 0;
        if (loss_taken[1][l]) loss_valid[1][l] <= 0;
      end
      if (!loss_valid[0][0] && !loss_valid[0][1] && !loss_valid[1][0] && !loss_valid[1][1]
          && until_block > 40 && $urandom_range(0, 999) == 0) begin
        int l = $urandom_range(0, 1);
        loss_chan[l] <= 6'($urandom);
        loss_parity[l] <= 1'($urandom);
        loss_valid[0][l] <= 1;
        loss_valid[1][l] <= 1;
        losses++;
      end
      // blocks
      blk_start <= 0;
      flag_valid <= 0;
      if (since_block == 83) begin
        flag_valid <= 1;
        for (int a = 0; a < NUM_ANT; a++) flag_count[a] <= 12'($urandom);
      end
      if (--until_block == 0) begin
        blk_start <= 1;
        blocks++;
        since_block = 0;
        until_block = $urandom_range(400, 600);
        if ($urandom_range(0, quiet ? 19999 : 499) == 0) begin
          blk_number <= blk_number + 44'($urandom_range(2, 40000));
          restarts++;
        end else
          blk_number <= blk_number + 44'd1;
      end
      // timebase and settings away from the two cycles after a block start
      if (since_block > 2 && until_block > 2) begin
        if ($urandom_range(0, quiet ? 19999999 : 199999) == 0) timebase_state <= 2'd0;
        else if (timebase_state == 2'd0 && $urandom_range(0, 999) == 0) timebase_state <= 2'd1;
        else if (timebase_state != 2'd0 && $urandom_range(0, 99999) == 0) timebase_state <= 2'($urandom_range(1, 2));
        if ($urandom_range(0, 49999) == 0) timebase_tie <= !timebase_tie;
        if ($urandom_range(0, 299999) == 0) set_m <= 16'($urandom_range(24, 40));
        if ($urandom_range(0, 299999) == 0) set_passes <= 2'($urandom_range(1, 2));
        if ($urandom_range(0, 299999) == 0) regs_default <= !regs_default;
      end
      // count words of the ended dump, compared just before each block start
      record_address <= until_block <= 24 ? 5'(24 - until_block) : 5'd0;
      #1 compare();
    end
    $display("shift: %0d dumps opened, %0d epochs, dump lengths seen %p", boundaries, epochs, lengths[0:9]);
    $display("shift: %0d cycles, %0d blocks, %0d jumps, %0d losses, %0d compares, %0d words, %0d errors",
             cycle, blocks, restarts, losses, compared, words, errors);
    if (errors != 0) $display("FAIL"); else $display("PASS");
    $finish;
  end

endmodule
