// Dump framer. Once both SRAM controllers report a dump landed, it takes the
// sequencer's record of the dump, reads its 64 channels back and sends each
// pass as 64 channel packets and a status packet, one byte every five control
// cycles and one idle symbol between packets. Header and status bytes are
// selected once from the voted position, the counts held in the
// controllers' stores and the record in the sequencer's. Two kept copies of
// the byte path register them, the second mostly a cycle earlier, and carry
// the sums and the trailer counts, the second feeding the CRC. A mismatch
// between the copies complements the packet's CRC so that the receiver
// discards it and keeps the copy of the other pass.
module framer
  import xcorr_pkg::*;
#(
  // One read in flight beside the held sum keeps up with the link, and a
  // stale answer then has at most one other read behind it to drop.
  parameter int PREFETCH = 2
) (
  input  logic        clk_ctrl,
  input  logic [2:0]  rst_n,
  input  logic        link_enable,

  // Dump record, part taken from the sequencer at the start of a readout and
  // part read from its record store with the counts. The dump number's low
  // bits name the buffer and the set.
  input  logic [1:0]  record_dump,
  input  logic [1:0]  record_passes,
  input  logic        record_from_start,
  input  logic        record_valid,
  output logic [4:0]  record_address,
  output logic        record_set,
  input  logic [63:0] record_data,
  input  logic        record_corrected,
  input  logic        record_uncorrectable,
  output logic        record_use_corrected,
  output logic        record_use_uncorrectable,
  output logic        record_quiet,

  // one toggle per landed dump from each SRAM controller, and an SRAM reset
  // synchronized once per state copy
  input  logic [1:0]  dump_ready_toggle,
  input  logic [2:0]  sram_abort,

  // held counts of the landed dump, one word a channel in each SRAM controller
  output logic [5:0]  count_address,
  input  logic [33:0] count_word [2],

  // readout ports of the two SRAM controllers
  output logic        req_valid [2],
  input  logic [2:0]  req_ready [2],
  output logic [16:0] req_data,
  input  logic        resp_valid [2],
  output logic        resp_ready [2],
  input  logic [63:0] resp_data [2],
  input  logic        resp_corrected [2],
  input  logic        resp_uncorrectable [2],
  input  logic        resp_stale [2],

  // interval counts for the status packet
  input  logic [15:0] mem_corrected [NUM_MEM],
  input  logic [15:0] mem_uncorrectable [NUM_MEM],
  output logic        lane_read,
  output logic [3:0]  lane_address,
  input  logic [31:0] lane_word,
  output logic        interval_clear,
  output logic        compare_mismatch,

  // symbols to the link, one every five cycles
  output logic [7:0]  symbol,
  output logic        symbol_k,
  output logic        symbol_strobe,
  output logic        sending,
  output logic        status_done
);

  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K27_7 = 8'hFB;
  localparam logic [7:0] K29_7 = 8'hFD;

  localparam int HEADER_BYTES = 20;
  localparam int BODY_BYTES = NUM_PROD * 8;
  localparam int TRAILER_BYTES = 4;
  localparam int COUNT_W = 13;
  localparam int OUTSTANDING_W = $clog2(PREFETCH + 1);

  typedef enum logic [2:0] {
    S_IDLE,
    S_SOP,
    S_HEADER,
    S_BODY,
    S_TRAILER,
    S_CRC,
    S_EOP,
    S_GAP
  } phase_t;

  // fields of the status body, each a run of items of 2 or 4 bytes
  typedef enum logic [2:0] {
    F_FLAGGED,
    F_SUMMED,
    F_LOST,
    F_MEMORY,
    F_LANE
  } field_t;

  // Part of the record of the dump read out, held from the start of its
  // readout. Its number, spectra, length and flags are read from words 24 to
  // 26 of its set in the record store at each header. A record that is not
  // valid (after a core reset, before a dump has ended) reads as zeros there.
  typedef struct packed {
    logic [1:0]  dump;
    logic [1:0]  passes;
    logic        from_start;
    logic        valid;
  } record_t;

  localparam logic [4:0] WORD_DUMP = 5'd24;
  localparam logic [4:0] WORD_SPECTRUM = 5'd25;
  localparam logic [4:0] WORD_START = 5'd26;

  // In the status body the channel counts the items of the field and the index
  // the bytes of the item. The flags of the current channel come from the
  // count stage below. The empty and lost flags are taken once a packet in the
  // last cycle of the start symbol, the empty one because it decides whether
  // the packet's sums are read, so an upset of the count stage can change it
  // only for the whole packet, and the lost one because the header reads other
  // record words. The partial flag follows the stage three or four cycles
  // later, from the record's length, which the header reads at its bytes 0 to
  // 7 and 14 to 19. The next sum's valid flag is here too, because a sum lost
  // or gained by an upset would shift every later sum or stall the readout.
  typedef struct packed {
    record_t     record;
    logic [2:0]  tick;
    phase_t      phase;
    logic        pass;
    logic        status;
    field_t      field;
    logic [5:0]  channel;
    logic [12:0] index;
    logic [9:0]  requested;
    logic [OUTSTANDING_W-1:0] outstanding;
    logic [OUTSTANDING_W-1:0] drop;
    logic        retry;
    logic        poison;
    logic        status_done;
    logic        empty;
    logic        lost;
    logic        partial;
    logic        any_lost;
    logic        any_partial;
    logic        aborting;
    logic        next_valid;
  } state_t;

  localparam state_t STATE_INIT = '0;

  state_t d [3], v [3];

  tmr_reg #(.W($bits(state_t)), .INIT(STATE_INIT)) u_state (
    .clk(clk_ctrl), .rst_n(rst_n), .d(d), .v(v)
  );

  // The landed-dump toggles are reset only by configuration, so their
  // synchronizers and the counts of landed dumps are too. The level seen holds
  // while the link is in reset, and the reset drops only the dumps that both
  // controllers have landed, so a landing of one controller alone is kept for
  // the other's.
  typedef struct packed {
    logic [1:0] pending1;
    logic [1:0] pending0;
    logic [1:0] seen;
    logic [1:0] sync;
    logic [1:0] meta;
  } ready_t;

  ready_t ready_d [3], ready_v [3];

  tmr_reg #(.W($bits(ready_t))) u_ready (.clk(clk_ctrl), .rst_n(3'b111), .d(ready_d), .v(ready_v));

  // the voted copy is read for its sequencing fields only
  // verilator lint_off UNUSEDSIGNAL
  state_t s;
  // verilator lint_on UNUSEDSIGNAL
  tmr_vote #(.W($bits(state_t))) u_vote (.a(v[0]), .b(v[1]), .c(v[2]), .y(s));

  logic        next_valid;
  logic        next_stale [2];
  logic        mismatch_seen;
  logic [31:0] crc;

  assign next_valid = s.next_valid;

  logic        sram;
  assign sram = s.channel[4];

  // Held counts. Channel bit 4 names the controller and the other bits the
  // word in its store, which answers a cycle after the address. The word is
  // decoded here without a count of its errors, since the controller's sweep
  // counts and repairs them. An uncorrectable word reads as an empty channel
  // with every integration dropped, the value the sweep writes back.
  logic [NUM_CHAN-1:0] channel_hot;
  logic [33:0]         count_read;
  logic                count_bad;
  // verilator lint_off UNUSEDSIGNAL
  // the counts fill 26 bits of the codeword
  logic [63:0]         count_decoded;
  logic                count_corrected;
  // verilator lint_on UNUSEDSIGNAL
  logic [COUNT_W-1:0]  summed_read, dropped_read;

  framer_decode u_decode (.channel(s.channel), .hot(channel_hot));

  assign count_address = {s.record.dump[0], s.channel[5], s.channel[3:0]};
  assign count_read = sram ? count_word[1] : count_word[0];

  secded72_dec u_count_decode (
    .code({count_read[33:26], 19'h0, count_read[25:13], 19'h0, count_read[12:0]}),
    .data(count_decoded), .corrected(count_corrected), .uncorrectable(count_bad)
  );

  assign summed_read = count_bad ? '0 : count_decoded[COUNT_W-1:0];
  assign dropped_read = count_bad ? '1 : count_decoded[32 +: COUNT_W];

  // Word of the dump record: in a header the number, length and flags, or at
  // bytes 8 to 13 the spectrum of its start, and otherwise the flagged parts
  // in the status packet's first field and the lost counts of the channel.
  logic header_start;
  assign header_start = s.index[4:3] == 2'b01 && s.index[2:1] != 2'b11;

  always_comb
    if (s.phase == S_HEADER && header_start)
      record_address = (s.record.from_start && !s.status) ? WORD_START : WORD_SPECTRUM;
    else if (s.phase == S_HEADER) record_address = WORD_DUMP;
    else if (s.status && s.field == F_FLAGGED) record_address = {2'b00, s.channel[3:1]};
    else record_address = 5'd8 + {1'b0, s.channel[5:2]};

  assign record_set = s.record.dump[0];

  logic [31:0] memory_word;

  always_comb begin
    memory_word = '0;
    for (int m = 0; m < NUM_MEM; m++)
      memory_word |= {mem_corrected[m], mem_uncorrectable[m]} & {32{channel_hot[m]}};
  end

  // The held lane counts are read from the error log's RAM in lane order.
  // Its registered word arrives three cycles after the address, in the
  // fourth cycle of the position, and the status byte takes it from there.
  assign lane_read = s.phase == S_BODY && s.status && s.field == F_LANE;
  assign lane_address = s.channel[3:0];

  // count stage
  // A position lasts five cycles and its header or status byte is registered
  // in the fourth. The store takes the address in the first, the decoded
  // counts are registered in the second, and the lost count and the partial
  // flag in the third. The byte then reads registers only, and so do the
  // channel flags of the next state. The stage is reloaded every cycle.
  logic [COUNT_W-1:0] summed_count, dropped_count;
  logic [63:0]        record_word;
  logic [31:0]        record_number;
  logic [15:0]        record_length;
  logic [4:0]         record_flags;
  logic               record_word_corrected, record_word_uncorrectable;
  logic [31:0]        memory_held;
  logic [15:0]        lost_count;
  logic               partial_count;

  always_ff @(posedge clk_ctrl) begin
    summed_count <= summed_read;
    dropped_count <= dropped_read;
    if (s.phase == S_HEADER && !s.record.valid) begin
      record_word <= '0;
      record_word_corrected <= 1'b0;
      record_word_uncorrectable <= 1'b0;
    end else begin
      record_word <= record_data;
      record_word_corrected <= record_corrected;
      record_word_uncorrectable <= record_uncorrectable;
    end
    memory_held <= memory_word;
    lost_count <= record_word[16 * s.channel[1:0] +: 16] + 16'(dropped_count);
    partial_count <= 16'(summed_count) != record_length;
  end

  // fields of the record's first word, the number kept inverted
  assign record_number = ~record_word[31:0];
  assign record_length = record_word[47:32];
  assign record_flags = record_word[52:48];

  // a channel that summed nothing, or a readout cut by an SRAM reset, sends zeros
  logic        zero_body;
  assign zero_body = s.empty || s.aborting;

  // flags of the current packet
  logic [7:0] packet_flags;
  logic       channel_empty, channel_lost, channel_partial;
  assign channel_empty = summed_count == '0;
  assign channel_lost = lost_count != 16'h0;
  assign channel_partial = partial_count;

  always_comb begin
    packet_flags = {3'b000, record_flags};
    if (s.status) begin
      packet_flags[5] = s.any_lost;
      if (s.any_partial) packet_flags[0] = 1'b1;
    end else begin
      if (s.partial) packet_flags[0] = 1'b1;
      if (s.lost) packet_flags[5] = 1'b1;
    end
  end

  logic tick;
  assign tick = (s.tick == 3'd0);

  logic       sel_header, sel_status, sel_body, sel_trailer;
  logic       byte_is_data;
  logic       body_wait;
  logic       sel_answer;

  assign sel_header = s.phase == S_HEADER;
  assign sel_status = s.phase == S_BODY && s.status;
  assign sel_body = s.phase == S_BODY && !s.status;
  assign sel_trailer = s.phase == S_TRAILER;
  assign byte_is_data = sel_header || sel_status || sel_body || sel_trailer;
  assign sel_answer = (sel_header || sel_body) && !s.status;

  // The held sum is dropped on the vote when it is stale and not yet asked
  // for again, or when it was in flight behind such a sum.
  logic held_stale, discard;
  assign held_stale = next_stale[0] && next_stale[1];
  assign discard = sel_answer && next_valid && (s.drop != '0 || held_stale && !s.retry && !zero_body);

  assign body_wait = sel_body && (s.index[2:0] == 3'd0) && !(next_valid && !discard) && !zero_body;

  // A record word is counted at each packet that takes it, because it is read
  // in every cycle: the lost counts in a channel packet's start symbol, the
  // record words at their last header byte, and each word of the status
  // packet's flagged and lost fields at its first item. The sequencer rewrites
  // the set being read while we are quiet, which is between any two uses of a
  // word, so a word in error is counted once.
  logic record_use;
  assign record_use = s.tick == 3'd2
                      && (s.phase == S_SOP && !s.status
                          || sel_header && (s.index == 13'd13 || s.index == 13'd19)
                          || sel_status && s.index == '0 && s.field == F_FLAGGED && !s.channel[0]
                          || sel_status && s.index == '0 && s.field == F_LOST && s.channel[1:0] == 2'b00);

  always_ff @(posedge clk_ctrl) begin
    record_use_corrected <= record_use && record_word_corrected;
    record_use_uncorrectable <= record_use && record_word_uncorrectable;
  end

  // No record word is used in a channel packet's body or in the status
  // packet's memory and lane fields.
  always_ff @(posedge clk_ctrl)
    record_quiet <= s.phase == S_BODY && (!s.status || s.field == F_MEMORY || s.field == F_LANE);

  // Word 25 holds the dump's start block and its offset in blocks, and the
  // boundary is the start less the offset. The boundary lies on the grid of
  // 256 spectra, so a channel's part of the spectrum needs no carry.
  localparam int GRID_W = BLOCK_W - 4;
  logic [GRID_W-1:0] boundary;
  assign boundary = record_word[GRID_W-1:0] - GRID_W'(record_word[GRID_W+12:GRID_W]);

  // header, status and trailer words, sent most significant byte first
  logic [47:0] start;
  logic [31:0] header_word, status_word;

  always_comb begin
    if (s.record.from_start && !s.status) start = record_word[47:0];
    else start = {boundary, s.status ? 4'h0 : s.channel[3:0], 4'h0};
    case (s.index[4:2])
      3'd0:    header_word = {s.status ? 8'h02 : 8'h01, {7'h0, s.pass}, record_number[31:16]};
      3'd1:    header_word = {record_number[15:0], s.status ? 8'hFF : {2'b00, s.channel}, packet_flags};
      3'd2:    header_word = start[47:16];
      3'd3:    header_word = {start[15:0], record_length};
      default: header_word = {s.status ? 16'h0 : 16'(summed_count), 16'h0};
    endcase
  end

  always_comb
    case (s.field)
      F_FLAGGED: status_word = s.channel[0] ? record_word[63:32] : record_word[31:0];
      F_SUMMED:  status_word = {16'(summed_count), 16'h0};
      F_LOST:    status_word = {lost_count, 16'h0};
      F_MEMORY:  status_word = memory_held;
      default:   status_word = lane_word;
    endcase

  // byte of the header and status body, shared by both copies
  logic [31:0] shared_word;
  logic [7:0]  shared_byte;

  always_comb begin
    shared_word = '0;
    if (sel_header) shared_word = header_word;
    if (sel_status) shared_word = status_word;
    shared_byte = shared_word[8 * (3 - int'(s.index[1:0])) +: 8];
  end

  // response taken at the first byte of each sum
  logic take;
  assign take = tick && sel_body && !zero_body && s.index[2:0] == 3'd0 && next_valid && !discard;

  // byte of the current position, from two kept copies of the byte path:
  // copy A sends, copy B feeds the CRC
  //
  // Copy B keeps the header byte, and the status byte of the flagged and
  // summed fields, that it took in the third cycle of the position, and copy
  // A takes the byte in the fourth. The count-stage registers are reloaded in
  // every cycle and reach a byte directly or, through the partial flag, two
  // cycles later, so one upset of them reaches at most one copy and the
  // compare complements the CRC. The lost and lane fields are ready only in
  // the fourth cycle, and memory events may be counted between the two, so
  // both copies take those bytes there.
  logic [1:0] early;
  assign early = {s.tick == 3'd4 && (sel_header || sel_status && (s.field == F_FLAGGED || s.field == F_SUMMED)),
                  1'b0};

  logic [7:0] byte_a, byte_b;
  logic [7:0] copy_byte [2];
  logic       load;
  // The byte paths' load follows the vote of the reset copies, so that an upset
  // in one copy's reset chain does not drop a taken response.
  logic rst_voted;
  assign rst_voted = (!rst_n[0] && !rst_n[1]) || (!rst_n[1] && !rst_n[2]) || (!rst_n[0] && !rst_n[2]);

  assign load = resp_valid[sram] && resp_ready[sram] && !(rst_voted || s.aborting);

  for (genvar c = 0; c < 2; c++) begin : g_path
    framer_byte u_path (
      .clk(clk_ctrl),
      .load,
      .take,
      .clear(tick && s.phase == S_SOP),
      .response(resp_data[sram]),
      .response_corrected(resp_corrected[sram]),
      .response_uncorrectable(resp_uncorrectable[sram]),
      .response_stale(resp_stale[sram]),
      .sum_byte(sel_body && !zero_body),
      .trailer_byte(sel_trailer),
      .offset(s.index[2:0]),
      .shared(shared_byte),
      .shared_hold(early[c]),
      .data(copy_byte[c]),
      .next_stale(next_stale[c])
    );
  end

  assign byte_a = copy_byte[0];
  assign byte_b = copy_byte[1];

  // next state of each copy, from its own vote
  for (genvar i = 0; i < 3; i++) begin : g_copy
    always_comb begin
      state_t present, n;
      ready_t landed, landed_next;
      logic [1:0] ready_edge;
      logic ready_both, ready_drop;
      logic issue;
      logic item_end;
      logic field_end;
      logic zero, body, wait_sum, taken;
      logic answer, dropped, ask_again, answered;
      logic index_step, index_clear, requested_clear;
      logic [9:0] requested_step;
      present = v[i];
      n = present;

      // the datapath's drop, take and wait, from this copy
      zero = present.empty || present.aborting;
      body = present.phase == S_BODY && !present.status;
      answer = (body || present.phase == S_HEADER && !present.status) && present.next_valid;
      dropped = answer && (present.drop != '0 || held_stale && !present.retry && !zero);
      ask_again = answer && present.drop == '0 && held_stale && !present.retry && !zero;
      wait_sum = body && present.index[2:0] == 3'd0 && !(present.next_valid && !dropped) && !zero;
      taken = present.tick == 3'd0 && body && !zero && present.index[2:0] == 3'd0 && present.next_valid && !dropped;
      answered = (body || present.phase == S_HEADER && !present.status) && resp_valid[present.channel[4]]
                 && (!present.next_valid || taken || dropped);

      n.tick = (present.tick == 3'd4) ? 3'd0 : present.tick + 3'd1;
      index_step = 1'b0;
      index_clear = 1'b0;
      requested_clear = 1'b0;
      n.status_done = 1'b0;
      n.partial = channel_partial;
      if (present.phase == S_SOP && present.tick == 3'd0) begin
        n.empty = channel_empty;
        n.lost = channel_lost;
      end

      // landed dumps, one taken by each readout start or dropped in a reset
      landed = ready_v[i];
      ready_edge = rst_n[i] ? landed.sync ^ landed.seen : 2'b00;
      ready_both = landed.pending0 != 2'd0 && landed.pending1 != 2'd0;
      ready_drop = ready_both && (!rst_n[i] || (present.phase == S_IDLE && present.tick == 3'd0));
      landed_next.meta = dump_ready_toggle;
      landed_next.sync = landed.meta;
      landed_next.seen = rst_n[i] ? landed.sync : landed.seen;
      landed_next.pending0 = landed.pending0 + {1'b0, ready_edge[0]} - {1'b0, ready_drop};
      landed_next.pending1 = landed.pending1 + {1'b0, ready_edge[1]} - {1'b0, ready_drop};

      // A core reset between the controllers' landings of a dump leaves one
      // landing that the other controller never matches. The first dump after
      // a start therefore takes every landing counted before it.
      if (ready_drop && record_from_start) begin
        landed_next.pending0 = {1'b0, ready_edge[0]};
        landed_next.pending1 = {1'b0, ready_edge[1]};
      end
      ready_d[i] = landed_next;

      // read requests run ahead of the bytes
      issue = present.phase != S_IDLE && present.phase != S_SOP && present.phase != S_GAP
              && !present.status && !zero && present.requested != 10'(NUM_PROD)
              && present.outstanding < OUTSTANDING_W'(PREFETCH) && !dropped && req_ready[present.channel[4]][i];

      // An SRAM reset, or a second stale answer for the same sum, abandons the
      // dump after the packet in progress. Both byte paths must hold that
      // answer as stale, so that an upset of one path's flag cannot abandon it.
      if ((sram_abort[i] || (taken && next_stale[0] && next_stale[1])) && present.phase != S_IDLE
          && !present.status) begin
        n.aborting = 1'b1;
        n.poison = 1'b1;
      end
      requested_step = 10'(issue);
      n.outstanding = present.outstanding + OUTSTANDING_W'(issue) - OUTSTANDING_W'(taken);

      // A held sum that both paths hold as stale is dropped and asked for once
      // more, and any answer in flight behind it is dropped too. Only the
      // answer to that second request may abandon the dump, so that one upset
      // of the controller's stale flag costs a read and no data. No request is
      // issued while a sum is dropped, so that in steady state the retry is
      // the next read.
      if (ask_again) begin
        requested_step = -10'(present.outstanding);
        n.outstanding = '0;
        n.drop = present.outstanding - OUTSTANDING_W'(1);
        n.retry = 1'b1;
      end else if (dropped) begin
        n.drop = present.drop - OUTSTANDING_W'(1);
      end
      if (taken) n.retry = 1'b0;

      // the next sum's valid flag, the datapath's load and take of it
      if (answered) n.next_valid = 1'b1;
      else if (taken || dropped) n.next_valid = 1'b0;
      if (present.aborting) n.next_valid = 1'b0;

      // last byte of a status item, and last item of its field
      item_end = (present.field == F_SUMMED || present.field == F_LOST) ? present.index[0] : &present.index[1:0];
      case (present.field)
        F_FLAGGED, F_LANE: field_end = present.channel == 6'(NUM_ANT - 1);
        F_MEMORY:          field_end = present.channel == 6'(NUM_MEM - 1);
        default:           field_end = present.channel == 6'(NUM_CHAN - 1);
      endcase

      // a byte whose copies differed, registered at the byte after it
      if (mismatch_seen) n.poison = 1'b1;

      if (present.tick == 3'd0) begin
        if (present.aborting) n.poison = 1'b1;
        case (present.phase)
          S_IDLE:
            if (ready_both) begin
              n.record.dump = record_dump;
              n.record.passes = record_passes;
              n.record.from_start = record_from_start;
              n.record.valid = record_valid;
              if (link_enable) n.phase = S_SOP;
              else n.phase = S_IDLE;
              n.any_lost = 1'b0;
              n.any_partial = 1'b0;
              n.pass = 1'b0;
              n.status = 1'b0;
              n.channel = '0;
              requested_clear = 1'b1;
              n.outstanding = '0;
              n.drop = '0;
              n.retry = 1'b0;
            end
          S_SOP: begin
            n.phase = S_HEADER;
            index_clear = 1'b1;
            n.field = F_FLAGGED;
            n.poison = present.aborting;
          end
          S_HEADER:
            if (present.index == 13'(HEADER_BYTES - 1)) begin
              if (!present.status && present.lost) n.any_lost = 1'b1;
              if (!present.status && present.partial) n.any_partial = 1'b1;
              n.phase = S_BODY;
              index_clear = 1'b1;
            end else begin
              index_step = 1'b1;
            end
          S_BODY:
            if (present.status) begin
              index_step = 1'b1;
              if (item_end) begin
                index_clear = 1'b1;
                n.channel = present.channel + 6'd1;
                if (field_end) begin
                  n.channel = '0;
                  if (present.field == F_LANE) n.phase = S_CRC;
                  else n.field = field_t'(present.field + 3'd1);
                end
              end
            end else if (!wait_sum) begin
              if (present.index == 13'(BODY_BYTES - 1)) begin
                n.phase = S_TRAILER;
                index_clear = 1'b1;
              end else begin
                index_step = 1'b1;
              end
            end
          S_TRAILER:
            if (present.index == 13'(TRAILER_BYTES - 1)) begin
              n.phase = S_CRC;
              index_clear = 1'b1;
            end else begin
              index_step = 1'b1;
            end
          S_CRC:
            if (present.index == 13'd3) n.phase = S_EOP;
            else index_step = 1'b1;
          S_EOP: begin
            n.phase = S_GAP;
            requested_clear = 1'b1;
            n.outstanding = '0;
            n.drop = '0;
            n.retry = 1'b0;
            if (present.aborting) begin
              n.phase = S_IDLE;
              n.aborting = 1'b0;
              n.status = 1'b0;
            end else if (present.status) begin
              n.status = 1'b0;
              n.status_done = 1'b1;
              n.channel = '0;
              n.any_lost = 1'b0;
              n.any_partial = 1'b0;
              if (present.pass == 1'b0 && present.record.passes == 2'd2) n.pass = 1'b1;
              else n.phase = S_IDLE;
            end else if (present.channel == 6'(NUM_CHAN - 1)) begin
              n.status = 1'b1;
              n.channel = '0;
            end else begin
              n.channel = present.channel + 6'd1;
            end
          end
          S_GAP:
            if (present.aborting) begin
              n.phase = S_IDLE;
              n.aborting = 1'b0;
              n.status = 1'b0;
            end else begin
              n.phase = S_SOP;
            end
          default: n.phase = S_IDLE;
        endcase
      end

      // The byte index and the request count add their step, so the clear is
      // the only select of each bit.
      n.index = index_clear ? '0 : present.index + 13'(index_step);
      n.requested = requested_clear ? '0 : present.requested + requested_step;

      d[i] = n;
    end
  end

  // requests in product order, for the current channel's SRAM and buffer
  always_comb begin
    logic issue;
    issue = s.phase != S_IDLE && s.phase != S_SOP && s.phase != S_GAP && !s.status && !zero_body
            && s.requested != 10'(NUM_PROD) && s.outstanding < OUTSTANDING_W'(PREFETCH) && !discard;
    req_valid[0] = issue && !sram;
    req_valid[1] = issue && sram;
    req_data = {s.record.dump[1:0], s.channel[5], s.channel[3:0], s.requested};
  end

  // Answers are taken from the header on, so that a stale first sum is asked
  // for again before the body starts.
  assign resp_ready[0] = !sram && sel_answer && (!next_valid || take || discard);
  assign resp_ready[1] = sram && sel_answer && (!next_valid || take || discard);

  // A mismatch reaches the next state a cycle late, at the first cycle of the
  // next byte, which is never a start symbol.
  always_ff @(posedge clk_ctrl) mismatch_seen <= compare_mismatch;

  // CRC from copy B
  function automatic logic [31:0] crc_next(input logic [31:0] value, input logic [7:0] data);
    logic [31:0] c;
    c = value ^ {24'h0, data};
    for (int k = 0; k < 8; k++)
      c = c[0] ? (c >> 1) ^ 32'hEDB88320 : (c >> 1);
    return c;
  endfunction

  always_ff @(posedge clk_ctrl) begin
    if (tick) begin
      if (s.phase == S_SOP) crc <= 32'hFFFFFFFF;
      else if (byte_is_data && !body_wait) crc <= crc_next(crc, byte_b);
    end
  end

  // symbol out
  logic [31:0] crc_final;
  assign crc_final = ~crc ^ {32{s.poison}};

  always_ff @(posedge clk_ctrl) begin
    symbol_strobe <= tick;
    if (tick) begin
      symbol_k <= 1'b1;
      symbol <= K28_5;
      if (link_enable) begin
        case (s.phase)
          S_SOP: symbol <= K27_7;
          S_EOP: symbol <= K29_7;
          S_CRC: begin
            symbol_k <= 1'b0;
            symbol <= crc_final[8 * s.index[1:0] +: 8];
          end
          default:
            if (byte_is_data && !body_wait) begin
              symbol_k <= 1'b0;
              symbol <= byte_a;
            end
        endcase
      end
    end
  end

  assign sending = s.phase != S_IDLE;
  assign status_done = s.status_done;
  assign interval_clear = tick && s.phase == S_SOP && s.status && !s.pass;
  assign compare_mismatch = tick && byte_is_data && byte_a != byte_b;

endmodule

// Channel decoder of the framer's status select. It is a module of
// its own so that synthesis keeps the decoded lines and maps the select as an
// AND-OR tree, which takes about a fifth fewer LUTs than the binary mux tree
// it builds otherwise.
(* keep_hierarchy *)
module framer_decode
  import xcorr_pkg::*;
(
  input  logic [5:0]          channel,
  output logic [NUM_CHAN-1:0] hot
);

  assign hot = NUM_CHAN'(1) << channel;

endmodule

// One copy of the framer's byte path, from the SRAM response to the byte sent.
// Two are kept apart through synthesis so that their comparison checks the
// path. Each copy counts the trailer's corrected and uncorrectable words from
// its own flags and registers the shared header and status byte, so an upset
// in any of these registers shows as a mismatch too. The next sum's stale flag
// is held in each copy, and a dump is abandoned only when both hold it.
(* keep_hierarchy *)
module framer_byte
  import xcorr_pkg::*;
(
  input  logic        clk,
  input  logic        load,
  input  logic        take,
  input  logic        clear,
  input  logic [63:0] response,
  input  logic        response_corrected,
  input  logic        response_uncorrectable,
  input  logic        response_stale,
  input  logic        sum_byte,
  input  logic        trailer_byte,
  input  logic [2:0]  offset,
  input  logic [7:0]  shared,
  input  logic        shared_hold,
  output logic [7:0]  data,
  output logic        next_stale
);

  localparam int TRAILER_W = $clog2(NUM_PROD + 1);

  // the next sum waits beside the current one
  logic [63:0] current, next;
  logic        next_corrected, next_uncorrectable;
  logic [TRAILER_W-1:0] corrected, uncorrectable;
  logic [7:0]  shared_held;

  always_ff @(posedge clk) begin
    if (take) current <= next;
    if (load) begin
      next <= response;
      next_corrected <= response_corrected;
      next_uncorrectable <= response_uncorrectable;
      next_stale <= response_stale;
    end
    if (clear) begin
      corrected <= '0;
      uncorrectable <= '0;
    end else if (take) begin
      corrected <= corrected + TRAILER_W'(next_corrected);
      uncorrectable <= uncorrectable + TRAILER_W'(next_uncorrectable);
    end
    if (!shared_hold) shared_held <= shared;
  end

  // real part first, then imaginary, most significant byte first
  logic [63:0] sum;
  logic [7:0]  sum_part;
  logic [31:0] trailer;

  always_comb begin
    sum = offset == 3'd0 ? next : current;
    if (!offset[2]) sum_part = sum[8 * (3 - int'(offset[1:0])) +: 8];
    else sum_part = sum[32 + 8 * (3 - int'(offset[1:0])) +: 8];
    trailer = {16'(corrected), 16'(uncorrectable)};
    if (sum_byte) data = sum_part;
    else if (trailer_byte) data = trailer[8 * (3 - int'(offset[1:0])) +: 8];
    else data = shared_held;
  end

endmodule
