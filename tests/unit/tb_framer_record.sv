// Framer with the dump sequencer's record port and store: one record word upset in the set being read out, a core
// reset during the readout, a readout of a record that is not valid or of a dump opened at a boundary, or an upset of
// the framer's registered record word in a header or status byte or of the sequencer's word or check bits on their
// way into the store
module tb_framer_record;

  import xcorr_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BLOCK_CYCLES = 64;
  // lost counts of channels 8 to 11, used by their four channel packets and the status packet
  localparam logic [4:0] UPSET_WORD = 5'd10;
  localparam int UPSET_BIT = 21;

  logic clk = 1'b0, clk_ctrl = 1'b0;
  always #5.556 clk = !clk;
  always #10 clk_ctrl = !clk_ctrl;

  logic [2:0] rst_core_n = '0, rst_link_n = '0;

  // sequencer
  logic blk_start = 1'b0;
  logic [BLOCK_W-1:0] blk_number = BLOCK_W'(1000);
  logic [11:0] flag_count [NUM_ANT];
  logic loss_valid [2];
  logic [5:0] loss_chan [2];
  logic loss_parity [2], loss_high [2];
  /* verilator lint_off UNUSEDSIGNAL */
  logic loss_taken [2];
  logic [31:0] dump_now;
  logic dump_open_now, dump_open_before, from_start_now, from_start_before;
  logic epoch_load, epoch_begin, dump_close, record_test, counts_corrected, counts_uncorrectable;
  logic [3:0] epoch_block;
  logic [BLOCK_W-5:0] start_now, start_before, end_now, end_before;
  /* verilator lint_on UNUSEDSIGNAL */

  // record port
  logic [31:0] record_dump;
  logic [47:0] record_spectrum, record_start_spectrum;
  logic [15:0] record_length;
  logic [7:0]  record_flags;
  logic [1:0]  record_passes;
  logic        record_from_start, record_valid;
  logic [4:0]  record_address;
  logic        record_set, record_reading = 1'b0, record_quiet;
  logic [63:0] record_data;
  logic        record_corrected, record_uncorrectable;
  logic        record_use_corrected, record_use_uncorrectable;

  dump_sequencer u_sequencer (
    .clk, .rst_n(rst_core_n), .blk_start, .blk_number, .timebase_state(2'd1), .timebase_tie(1'b0),
    .flag_valid(1'b0), .flag_count, .set_m(16'd24), .set_passes(2'd2), .set_test(1'b1), .regs_default(1'b0),
    .dump_now, .dump_open_now, .dump_open_before, .dump_from_start_now(from_start_now),
    .dump_from_start_before(from_start_before), .epoch_load, .epoch_block, .epoch_begin, .dump_close,
    .dump_start_now(start_now), .dump_start_before(start_before), .dump_end_now(end_now),
    .dump_end_before(end_before), .loss_valid, .loss_chan, .loss_parity, .loss_high, .loss_taken,
    .record_dump, .record_spectrum, .record_length, .record_flags, .record_passes, .record_test,
    .record_from_start, .record_start_spectrum, .record_valid, .record_address, .record_set, .record_reading,
    .record_quiet, .record_data, .record_corrected, .record_uncorrectable, .counts_corrected, .counts_uncorrectable
  );

  // Every channel summed nothing, so the framer sends zeros and never reads a sum.
  logic [1:0]  dump_ready_toggle = '0;
  logic [2:0]  sram_abort = '0;
  logic [33:0] zero_counts [2];
  logic [15:0] zero_memory [NUM_MEM];
  logic        resp_none [2];
  logic [63:0] resp_zero [2];
  logic [2:0]  req_none [2];
  logic        sending, status_done;
  logic [7:0]  symbol;
  logic        symbol_k, symbol_strobe;

  initial begin
    zero_counts = '{34'h0, 34'h0};
    foreach (zero_memory[m]) zero_memory[m] = '0;
    resp_none = '{1'b0, 1'b0};
    resp_zero = '{64'h0, 64'h0};
    req_none = '{3'b000, 3'b000};
    foreach (flag_count[a]) flag_count[a] = '0;
    loss_valid = '{1'b0, 1'b0};
    loss_chan = '{6'd0, 6'd0};
    loss_parity = '{1'b0, 1'b0};
    loss_high = '{1'b0, 1'b0};
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic        req_valid [2], resp_ready [2];
  logic [16:0] req_data;
  logic        interval_clear, compare_mismatch;
  /* verilator lint_on UNUSEDSIGNAL */

  // every abort bit low, whether the port takes one bit or one per copy
  /* verilator lint_off WIDTHTRUNC */
  framer u_framer (
    .clk_ctrl, .rst_n(rst_link_n), .link_enable(1'b1),
    .record_dump(record_dump[1:0]), .record_passes, .record_from_start, .record_valid,
    .record_address, .record_set, .record_data, .record_corrected, .record_uncorrectable,
    .record_use_corrected, .record_use_uncorrectable, .record_quiet,
    .dump_ready_toggle, .sram_abort, .count_address(), .count_word(zero_counts),
    .req_valid, .req_ready(req_none), .req_data, .resp_valid(resp_none), .resp_ready, .resp_data(resp_zero),
    .resp_corrected(resp_none), .resp_uncorrectable(resp_none), .resp_stale(resp_none),
    .mem_corrected(zero_memory), .mem_uncorrectable(zero_memory), .lane_read(), .lane_address(), .lane_word(32'h0),
    .interval_clear, .compare_mismatch,
    .symbol, .symbol_k, .symbol_strobe, .sending, .status_done
  );
  /* verilator lint_on WIDTHTRUNC */

  // the readout level reaches the sequencer from a register, as in the top level
  always_ff @(posedge clk_ctrl) record_reading <= sending;

  int errors = 0;

  task automatic fail(string what);
    errors++;
    if (errors <= 20) $display("FAIL at %0.3f us: %s", $realtime / 1000.0, what);
  endtask

  // memory 2 events and packets, per pass
  int pass = 0;
  int corrected_uses [2] = '{0, 0};
  int uncorrectable_uses [2] = '{0, 0};
  int packets [2] = '{0, 0};
  bit counting = 0;

  always @(posedge clk_ctrl)
    if (counting) begin
      if (record_use_corrected) corrected_uses[pass]++;
      if (record_use_uncorrectable) uncorrectable_uses[pass]++;
      if (symbol_strobe && symbol_k && symbol == 8'hFB) packets[pass]++;
      if (status_done && pass == 0) pass = 1;
    end

  // blocks until dump 0 (or last) has ended, then none, so that the set being read is
  // never the one the next boundary clears
  task automatic first_dump(logic [31:0] last = 32'd0);
    int blocks = 0;
    while (!(record_valid && record_dump == last) && blocks < 2000) begin
      for (int cycle = 0; cycle < BLOCK_CYCLES; cycle++) begin
        @(negedge clk);
        blk_start = cycle == 0;
        if (cycle == 0) blk_number = blk_number + 1'b1;
      end
      blocks++;
    end
    @(negedge clk);
    blk_start = 1'b0;
    if (!(record_valid && record_dump == last)) fail($sformatf("dump %0d did not end within 2000 blocks", last));
    $display("dump %0d ended after %0d blocks, length %0d, passes %0d", last, blocks, record_length, record_passes);
  endtask

  // Every header must carry the record that the sequencer gave when the
  // readout started: number, start spectrum, length and flag bits 1 to 4 (bits
  // 0 and 5 add the partial and lost flags).
  logic [31:0] want_dump;
  logic [47:0] want_spectrum, want_start;
  logic [15:0] want_length;
  logic [7:0]  want_flags;
  logic        want_from_start;
  logic [7:0]  header [20];
  bit          in_packet = 1'b0;
  int          packet_bytes = 0, headers_checked = 0;

  bit stage_upset = 1'b0, flagged_upset = 1'b0;
  bit header_wrong = 1'b0;
  int wrong_good_crc = 0, wrong_bad_crc = 0, bad_crc = 0, bad_status = 0;

  task automatic check_header();
    logic [31:0] dump;
    logic [47:0] start, expected;
    logic [15:0] length;
    logic        status;
    status = header[0] == 8'h02;
    dump = {header[2], header[3], header[4], header[5]};
    start = {header[8], header[9], header[10], header[11], header[12], header[13]};
    length = {header[14], header[15]};
    if (status) expected = want_spectrum;
    else if (want_from_start) expected = want_start;
    else expected = want_spectrum + 48'({header[6][3:0], 4'h0});
    header_wrong = dump != want_dump || start != expected || length != want_length
                   || (header[7] & 8'h1E) != (want_flags & 8'h1E);
    if (header_wrong && stage_upset)
      $display("header of %s %0d: dump %h start %h length %0d flags %h, expected %h %h %0d %h",
               status ? "status packet" : "channel", header[6], dump, start, length, header[7], want_dump,
               expected, want_length, want_flags);
    else if (header_wrong)
      fail($sformatf("header of %s %0d: dump %h start %h length %0d flags %h, expected %h %h %0d %h",
                     status ? "status packet" : "channel", header[6], dump, start, length, header[7], want_dump,
                     expected, want_length, want_flags));
    headers_checked++;
  endtask

  // The CRC is checked as the receiver checks it: over every data byte before
  // the last four, which carry its complement, low byte first. A wrong header
  // is harmless only in a packet that the receiver discards.
  function automatic logic [31:0] crc_step(input logic [31:0] value, input logic [7:0] data);
    logic [31:0] c;
    c = value ^ {24'h0, data};
    for (int k = 0; k < 8; k++)
      c = c[0] ? (c >> 1) ^ 32'hEDB88320 : (c >> 1);
    return c;
  endfunction

  logic [31:0] packet_crc;
  logic [7:0]  last_bytes [4];

  task automatic check_crc();
    logic [31:0] sent;
    sent = {last_bytes[(packet_bytes - 1) % 4], last_bytes[(packet_bytes - 2) % 4],
            last_bytes[(packet_bytes - 3) % 4], last_bytes[(packet_bytes - 4) % 4]};
    if (sent != ~packet_crc) begin
      bad_crc++;
      if (header[0] == 8'h02) bad_status++;
      if (header_wrong) wrong_bad_crc++;
    end else if (header_wrong) begin
      wrong_good_crc++;
      fail($sformatf("channel %0d's packet carries a header other than the record, and its CRC checks",
                     header[6]));
    end
  endtask

  always @(posedge clk_ctrl)
    if (counting && symbol_strobe) begin
      if (symbol_k && symbol == 8'hFB) begin
        in_packet = 1'b1;
        packet_bytes = 0;
        packet_crc = 32'hFFFFFFFF;
        header_wrong = 1'b0;
      end else if (symbol_k && symbol == 8'hFD) begin
        in_packet = 1'b0;
        if (stage_upset) check_crc();
      end else if (!symbol_k && in_packet) begin
        if (packet_bytes < 20) header[packet_bytes] = symbol;
        // the CRC lags four bytes, so that the CRC bytes themselves stay out
        if (packet_bytes >= 4) packet_crc = crc_step(packet_crc, last_bytes[packet_bytes % 4]);
        last_bytes[packet_bytes % 4] = symbol;
        packet_bytes++;
        if (packet_bytes == 20) check_header();
      end
    end

  // +core_reset: a core reset in the readout's tenth packet, then blocks
  // until the new dump 0 has ended, whose record goes to the set being read
  task automatic core_reset_in_readout();
    int blocks = 0;
    while (packets[0] < 10) @(negedge clk);
    rst_core_n = '0;
    repeat (200) @(negedge clk);
    rst_core_n = '1;
    $display("core reset during the readout at %0.3f us", $realtime / 1000.0);
    while (!(record_valid && record_dump == 32'd0) && blocks < 2000) begin
      for (int cycle = 0; cycle < BLOCK_CYCLES; cycle++) begin
        @(negedge clk);
        blk_start = cycle == 0;
        if (cycle == 0) blk_number = blk_number + 1'b1;
      end
      blocks++;
    end
    @(negedge clk);
    blk_start = 1'b0;
    if (!(record_valid && record_dump == 32'd0)) fail("the new dump 0 did not end within 2000 blocks");
    $display("the new dump 0 ended after %0d blocks, during the readout: %0d", blocks, sending);
  endtask

  // the framer's copy of the word, decoded here
  logic [71:0] stored;
  logic [63:0] stored_data;
  logic        stored_corrected, stored_uncorrectable;

  assign stored = u_sequencer.counts_record[{UPSET_WORD, 1'b0}];
  secded72_dec u_stored (.code(stored), .data(stored_data), .corrected(stored_corrected),
                         .uncorrectable(stored_uncorrectable));

  // +clear_upset: bit 0 of the engine's word on its way into both copies, in the cycle that writes word 24 of set 0
  // in the clear walk, so dump 0's record is stored with dump number 1 unless the check bits come from elsewhere.
  // +check_upset: check bit 0 of the same write instead. +scrub_upset: bit 0 of the corrected word in a later scrub
  // of the same word, once dump 0's record is in place.
  bit clear_upset = 1'b0, check_upset = 1'b0, scrub_upset = 1'b0, scrub_armed = 1'b0, engine_upset_done = 1'b0;

  always @(negedge clk)
    if (clear_upset && !engine_upset_done && u_sequencer.s.stage == 3'd6 && u_sequencer.s.kind == 2'd1
        && u_sequencer.s.address == {5'd24, 1'b0}) begin
      u_sequencer.modified[0] = !u_sequencer.modified[0];
      engine_upset_done = 1'b1;
      $display("bit 0 of the sequencer's word for word 24 of set 0 flipped at %0.3f us", $realtime / 1000.0);
    end else if (check_upset && !engine_upset_done && u_sequencer.s.stage == 3'd6 && u_sequencer.s.kind == 2'd1
                 && u_sequencer.s.address == {5'd24, 1'b0}) begin
      u_sequencer.check_low[0] = !u_sequencer.check_low[0];
      engine_upset_done = 1'b1;
      $display("check bit 0 of the sequencer's word for word 24 of set 0 flipped at %0.3f us", $realtime / 1000.0);
    end else if (scrub_armed && !engine_upset_done && u_sequencer.s.stage == 3'd5 && u_sequencer.s.kind == 2'd0
                 && u_sequencer.s.address == {5'd24, 1'b0}) begin
      u_sequencer.decoded_q[0] = !u_sequencer.decoded_q[0];
      engine_upset_done = 1'b1;
      $display("bit 0 of the sequencer's corrected word in a scrub of word 24 of set 0 flipped at %0.3f us",
               $realtime / 1000.0);
    end

  initial begin
    bit upset, core_reset, invalid, boundary;
    int waited, passes_wanted;
    string name;
    core_reset = $test$plusargs("core_reset");
    invalid = $test$plusargs("invalid");
    boundary = $test$plusargs("boundary");
    flagged_upset = $test$plusargs("flagged_upset");
    stage_upset = $test$plusargs("stage_upset") || $test$plusargs("path_upset") || flagged_upset;
    clear_upset = $test$plusargs("clear_upset");
    check_upset = $test$plusargs("check_upset");
    scrub_upset = $test$plusargs("scrub_upset");
    upset = !$test$plusargs("no_upset") && !core_reset && !invalid && !boundary && !stage_upset && !clear_upset
            && !check_upset && !scrub_upset;
    name = core_reset ? "framer_record_core_reset" : invalid ? "framer_record_invalid"
         : boundary ? "framer_record_boundary"
         : clear_upset ? "framer_record_clear_upset" : check_upset ? "framer_record_check_upset"
         : scrub_upset ? "framer_record_scrub_upset"
         : $test$plusargs("path_upset") ? "framer_record_path_upset"
         : flagged_upset ? "framer_record_flagged_upset" : stage_upset ? "framer_record_stage_upset"
         : $test$plusargs("upset_at_use") ? "framer_record_upset_use" : "framer_record_upset";

    repeat (4) @(negedge clk);
    rst_core_n = '1;
    rst_link_n = '1;
    first_dump();
    // with +invalid dump 1 ends as well, so that both sets hold a dump's
    // record, whichever the record that is not valid names, and with
    // +boundary dump 1, opened at a boundary, is the one read out
    if (invalid || boundary) first_dump(32'd1);
    scrub_armed = scrub_upset;

    // the engine scrubs the whole memory before the readout
    repeat (5000) @(negedge clk);
    if (stored_corrected || stored_uncorrectable) fail("the record word is in error before the upset");

    // +invalid: the record as configuration leaves it, not valid, when a dump
    // lands. A core reset keeps the record, so its three copies are written
    // with the configuration value.
    if (invalid) begin
      u_sequencer.u_record.g_copy[0].u_cell.q = '0;
      u_sequencer.u_record.g_copy[1].u_cell.q = '0;
      u_sequencer.u_record.g_copy[2].u_cell.q = '0;
      repeat (20) @(negedge clk);
      if (record_valid) fail("the record is valid after its copies were written with the configuration value");
    end

    @(negedge clk_ctrl);
    // a record that is not valid goes out as dump 0xFFFFFFFF with every other field zero
    want_dump = invalid ? 32'hFFFFFFFF : record_dump;
    want_spectrum = record_spectrum;
    want_start = record_start_spectrum;
    want_length = record_length;
    want_flags = record_flags;
    want_from_start = record_from_start;
    if (boundary && record_from_start) fail("dump 1 is marked as opened by the start");
    passes_wanted = int'(record_passes == 2'd2) + 1;
    counting = 1;
    dump_ready_toggle = 2'b11;
    waited = 0;
    while (!sending && waited < 100) begin
      @(negedge clk_ctrl);
      waited++;
    end
    if (!sending) fail("no readout after both controllers landed");

    // in channel 0's packet of pass 0, four packets before the first use of the word, or with +upset_at_use in
    // the first cycle the framer addresses the word outside its quiet parts, before it takes the word
    if ($test$plusargs("upset_at_use")) begin
      waited = 0;
      while (!(record_address == UPSET_WORD && !record_quiet && sending) && waited < 4_000_000) begin
        @(negedge clk_ctrl);
        waited++;
      end
      if (waited == 4_000_000) fail("the framer never addressed the word");
    end else if (core_reset) begin
      core_reset_in_readout();
    end else if (stage_upset) begin
      // +stage_upset: bit 0 of the registered record word flipped in the fourth cycle of byte 5 of channel 3's
      // header in pass 0, the cycle in which both byte paths take the byte, which is bit 0 of the dump number.
      // +flagged_upset: the same bit in the fourth cycle of byte 3 of the status packet's flagged field in pass
      // 0, which is bit 0 of antenna 0's flagged parts.
      waited = 0;
      while (!((flagged_upset ? u_framer.s.phase == 3'd3 && u_framer.s.status && u_framer.s.field == 3'd0
                                && u_framer.s.channel == 6'd0 && u_framer.s.index == 13'd3 && !u_framer.s.pass
                              : u_framer.s.phase == 3'd2 && !u_framer.s.status && u_framer.s.channel == 6'd3
                                && u_framer.s.index == 13'd5)
               && u_framer.s.tick == 3'd4) && waited < 4_000_000) begin
        @(negedge clk_ctrl);
        waited++;
      end
      if (waited == 4_000_000) fail("the framer never reached the byte to upset");
      // +path_upset: the same byte's bit 0 in the first byte path's own register a cycle later, which the
      // paths' compare must catch
      if ($test$plusargs("path_upset")) begin
        @(negedge clk_ctrl);
        u_framer.g_path[0].u_path.shared_held[0] = !u_framer.g_path[0].u_path.shared_held[0];
        $display("bit 0 of byte path 0's header byte flipped at %0.3f us", $realtime / 1000.0);
      end else begin
        u_framer.record_word[0] = !u_framer.record_word[0];
        $display("bit 0 of the framer's registered record word flipped at %0.3f us", $realtime / 1000.0);
      end
    end else
      repeat (2000) @(negedge clk_ctrl);
    if (upset) begin
      u_sequencer.counts_record[{UPSET_WORD, 1'b0}][UPSET_BIT] = !u_sequencer.counts_record[{UPSET_WORD, 1'b0}][UPSET_BIT];
      $display("record word %0d of set 0, bit %0d flipped at %0.3f us", UPSET_WORD, UPSET_BIT, $realtime / 1000.0);
    end

    waited = 0;
    while (sending && waited < 4_000_000) begin
      @(negedge clk_ctrl);
      waited++;
    end
    if (sending) fail("the readout does not end");
    repeat (2000) @(negedge clk);
    counting = 0;

    $display("memory 2 events: corrected %0d in pass 0 and %0d in pass 1, uncorrectable %0d and %0d; packets %0d and %0d",
             corrected_uses[0], corrected_uses[1], uncorrectable_uses[0], uncorrectable_uses[1], packets[0],
             packets[1]);
    $display("%0d headers checked against the record of dump %h", headers_checked, want_dump);
    if (packets[0] + packets[1] != passes_wanted * (NUM_CHAN + 1) || headers_checked != packets[0] + packets[1])
      fail($sformatf("%0d and %0d packets in the passes, %0d headers, expected %0d packets a pass in %0d passes",
                     packets[0], packets[1], headers_checked, NUM_CHAN + 1, passes_wanted));
    if (stage_upset)
      $display("%0d packets with a CRC that fails, %0d with a wrong header and a failing CRC, %0d with a wrong header and a CRC that checks",
               bad_crc, wrong_bad_crc, wrong_good_crc);
    if (flagged_upset && (bad_crc != 1 || bad_status != 1))
      fail($sformatf("%0d packets with a CRC that fails, %0d of them status packets, expected the one status packet hit",
                     bad_crc, bad_status));
    else if (stage_upset && !flagged_upset && bad_crc != wrong_bad_crc)
      fail("a packet with the record's header has a CRC that fails");
    if (!invalid) begin
      if (corrected_uses[0] + corrected_uses[1] != int'(upset))
        fail($sformatf("%0d corrected record words counted for %0d upset", corrected_uses[0] + corrected_uses[1],
                       int'(upset)));
      if (corrected_uses[1] != 0) fail("the upset word is counted again in pass 1, so it was not written back");
      if (uncorrectable_uses[0] + uncorrectable_uses[1] != 0) fail("uncorrectable record words counted");
      if (stored_corrected || stored_uncorrectable) fail("the record word is still in error after the readout");
    end

    if (errors == 0) $display("PASS %s", name);
    else $display("%0d failures", errors);
    $finish;
  end

endmodule
