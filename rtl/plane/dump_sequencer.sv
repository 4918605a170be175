// Dump sequencer. At every block start it checks the timebase, and at a dump
// boundary it latches M, PASSES and TEST and opens the next dump, which lasts
// M short integrations. After a start it divides to find the grid boundary
// that ends the first dump. Flagged counts and drain losses are summed per
// dump into a small memory with the (72,64) code, kept in two copies, one read
// by the engine that updates and scrubs it and one by the framer. Each dump
// has its own set of counts by parity, so the framer reads the dump that ended
// while the next one fills the other set. All state is triplicated.
module dump_sequencer
  import xcorr_pkg::*;
(
  input  logic               clk,
  input  logic [2:0]         rst_n,

  // timebase, from the corner turn
  input  logic               blk_start,
  input  logic [BLOCK_W-1:0] blk_number,
  input  logic [1:0]         timebase_state,
  input  logic               timebase_tie,
  input  logic               flag_valid,
  input  logic [11:0]        flag_count [NUM_ANT],

  // settings, already in the core domain
  // M fits 13 bits in the register's range
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]        set_m,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]         set_passes,
  input  logic               set_test,
  input  logic               regs_default,

  // dumps in flight, to the plane
  output logic [31:0]        dump_now,
  output logic               dump_open_now,
  output logic               dump_open_before,
  output logic               dump_from_start_now,
  output logic               dump_from_start_before,
  output logic               epoch_load,
  output logic [3:0]         epoch_block,
  output logic               epoch_begin,
  output logic               dump_close,
  output logic               dump_close_last,
  output logic [BLOCK_W-5:0] dump_start_now,
  output logic [BLOCK_W-5:0] dump_start_before,
  output logic [BLOCK_W-5:0] dump_end_now,
  output logic [BLOCK_W-5:0] dump_end_before,

  // drain losses
  input  logic               loss_valid [2],
  input  logic [5:0]         loss_chan [2],
  input  logic               loss_parity [2],
  input  logic               loss_high [2],
  output logic               loss_taken [2],

  // record of the dump that ended, quasi-static until the next boundary
  output logic [31:0]        record_dump,
  output logic [47:0]        record_spectrum,
  output logic [15:0]        record_length,
  output logic [7:0]         record_flags,
  output logic [1:0]         record_passes,
  output logic               record_test,
  output logic               record_from_start,
  output logic [47:0]        record_start_spectrum,
  output logic               record_valid,
  input  logic [4:0]         record_address,
  input  logic               record_set,
  input  logic               record_reading,
  input  logic               record_quiet,
  output logic [63:0]        record_data,
  output logic               record_corrected,
  output logic               record_uncorrectable,

  // count memory decoder events
  output logic               counts_corrected,
  output logic               counts_uncorrectable
);

  localparam int GRID_W = BLOCK_W - 4;
  // M is at most 7629, and the dump after a reacquisition at most 2 M + 64 long from its boundary
  localparam int M_W = 13;
  localparam int LENGTH_W = 14;
  // readout of a dump sent twice, in short integrations of the next dump
  localparam int TWICE_MIN = 48;
  localparam int AGE_W = LENGTH_W + 4;
  localparam int WORDS = 24;
  localparam int LOST_BASE = 8;
  // words 24 to 26 of a set hold the record of its dump for the framer
  localparam int STORE_WORDS = WORDS + 3;

  typedef enum logic [1:0] {
    K_SCRUB,
    K_CLEAR,
    K_ADD,
    K_LOSS
  } kind_t;

  // state seen outside, voted once
  typedef struct packed {
    // timebase
    logic               open;
    logic               lost_timebase;
    logic [15:0]        expected;
    logic [3:0]         epoch_block;
    logic [2:0]         epoch_age;
    // dump integrating, start as opened, boundary at start - offset / 16
    logic [31:0]        dump;
    logic [GRID_W-1:0]  start;
    logic [16:0]        offset;
    logic [LENGTH_W-1:0] length;
    logic               from_start;
    // dump that ended, described by the record
    logic               before_valid;
    logic               before_assign;
    // the next dump held back since a restart, no dump integrating, and the
    // ended dump closed
    logic               held;
    logic               closed;
    logic               close;
    logic               close_last;
    // count engine
    logic               clear_todo;
    logic               add_todo;
    logic [2:0]         stage;
    logic               busy;
    kind_t              kind;
    logic [5:0]         address;
    logic [2:0]         argument;
    logic               reading_changed;
  } view_t;

  // The clear of the record words alone and the pending walk come first, so
  // that the other fields keep their bit positions.
  typedef struct packed {
    logic               walk_pending;
    logic               clear_only;
    view_t              view;
    logic               hold;
    logic               late;
    logic               close_ok;
    logic               close_due;
    logic               close_last_due;
    // dump integrating: blocks since its boundary, length known
    logic [AGE_W-1:0]   age;
    logic               length_valid;
    logic [M_W-1:0]     m;
    logic [1:0]         passes;
    logic               test;
    logic [4:0]         flags;
    // block start seen a cycle before, with its decision
    logic               block;
    logic               restart_due;
    logic               boundary_due;
    logic               block_free;
    logic               block_tie;
    logic               last_block;
    // division of the opening grid number by M, then steps of M
    logic               dividing;
    logic               preparing;
    logic               stepping;
    logic               long_dump;
    logic [5:0]         bit_index;
    logic               next_bit;
    logic [M_W-1:0]     remainder;
    logic [LENGTH_W-1:0] multiple;
    logic [LENGTH_W-1:0] spare;
    logic               judged;
    logic               reached;
    // length of a dump opened at a boundary, taken a cycle later
    logic               sizing;
    // count engine
    logic [4:0]         clear_word;
    logic               clear_parity;
    logic [2:0]         add_word;
    logic               add_parity;
    logic [5:0]         scrub;
  } state_t;

  function automatic state_t state_init();
    state_t state;
    state = '0;
    state.view.kind = K_SCRUB;
    return state;
  endfunction

  localparam state_t STATE_INIT = state_init();

  // The record of the dump that ended is reset only by configuration, so
  // that a dump that lands after a core reset is still sent with its own.
  typedef struct packed {
    logic               valid;
    logic [31:0]        dump;
    logic [GRID_W-1:0]  start;
    logic [LENGTH_W-1:0] length;
    logic [1:0]         passes;
    logic               test;
    logic [4:0]         flags;
    logic               from_start;
    logic [16:0]        offset;
  } record_t;

  typedef struct packed {
    state_t             state;
    record_t            record;
  } next_t;

  state_t d [3], v [3];

  tmr_reg #(.W($bits(state_t)), .INIT(STATE_INIT)) u_state (
    .clk, .rst_n, .d, .v
  );

  view_t s;
  // Icarus reads no field of an array element, so each element read by field has a net
  /* verilator lint_off UNUSEDSIGNAL */
  state_t copy0, copy1, copy2;
  /* verilator lint_on UNUSEDSIGNAL */

  assign copy0 = v[0];
  assign copy1 = v[1];
  assign copy2 = v[2];

  tmr_vote #(.W($bits(view_t))) u_vote (.a(copy0.view), .b(copy1.view), .c(copy2.view), .y(s));

  record_t rd [3], rv [3];
  record_t r;

  tmr_reg #(.W($bits(record_t))) u_record (.clk, .rst_n(3'b111), .d(rd), .v(rv));
  tmr_vote #(.W($bits(record_t))) u_record_vote (.a(rv[0]), .b(rv[1]), .c(rv[2]), .y(r));

  // The framer's copy keeps the set being read out until the readout ends, so
  // that the dump 0 opened after a reset cannot clear the counts of a dump
  // still being sent. While the framer is quiet, scrubs rewrite that set from
  // the engine's copy as long as nothing else has written the engine's copy of
  // it since the readout began.
  logic reading_source [3], reading_set_source [3], quiet_source [3];
  logic reading_sync [3], reading_set_sync [3], quiet_sync [3];
  logic reading, reading_set, quiet;

  assign reading_source = '{record_reading, record_reading, record_reading};
  assign reading_set_source = '{record_set, record_set, record_set};
  assign quiet_source = '{record_quiet, record_quiet, record_quiet};

  sync_bits_tmr #(.W(1)) u_reading (.clk, .rst_n, .d(reading_source), .v(reading_sync));
  sync_bits_tmr #(.W(1)) u_reading_set (.clk, .rst_n, .d(reading_set_source), .v(reading_set_sync));
  sync_bits_tmr #(.W(1)) u_reading_quiet (.clk, .rst_n, .d(quiet_source), .v(quiet_sync));
  tmr_vote #(.W(1)) u_reading_vote (.a(reading_sync[0]), .b(reading_sync[1]), .c(reading_sync[2]), .y(reading));
  tmr_vote #(.W(1)) u_reading_set_vote (
    .a(reading_set_sync[0]), .b(reading_set_sync[1]), .c(reading_set_sync[2]), .y(reading_set)
  );
  tmr_vote #(.W(1)) u_reading_quiet_vote (.a(quiet_sync[0]), .b(quiet_sync[1]), .c(quiet_sync[2]), .y(quiet));

  // the functions below take whole states and numbers and use parts of them
  /* verilator lint_off UNUSEDSIGNAL */

  function automatic logic running(input logic [1:0] state);
    return state == 2'd1 || state == 2'd2;
  endfunction

  function automatic logic restarting(input view_t x);
    return blk_start && running(timebase_state)
           && (!x.open || x.lost_timebase || blk_number[15:0] != x.expected);
  endfunction

  // A restart in blocks B + 1 to B + 18 of a dump opened at boundary B
  // finds the dump before it not yet landed or taken by the framer. The age
  // is then 0 to 17, and the hold lasts until block B + 18 has passed. Up to
  // block B + 14 some channels still integrate their last short integration
  // of the dump before, which the restart cuts, and the restart's opening
  // walk ends that dump for them. Until block B + 31 an SRAM reset may have
  // taken a channel's end of that dump, which the walk gives back too, so a
  // restart there waits at least one block for the framer to take it.
  function automatic logic window(input state_t x);
    logic young, landing;
    young = !x.view.from_start && x.age[AGE_W-1:5] == '0;
    landing = x.age[4:0] <= 5'd17 || x.walk_pending;
    return young && (x.view.open ? x.age[4:0] != 5'd31 : x.late && landing);
  endfunction

  // engine choice in an idle cycle: 0 none, 1 clear, 2 loss lane 0, 3 loss lane 1, 4 add, 5 scrub
  function automatic logic [2:0] choose(input view_t x);
    if (x.busy) return 3'd0;
    if (x.clear_todo) return 3'd1;
    if (loss_valid[0]) return 3'd2;
    if (loss_valid[1]) return 3'd3;
    if (x.add_todo) return 3'd4;
    return 3'd5;
  endfunction

  function automatic next_t step(input state_t x, input record_t y);
    state_t n;
    record_t m;
    logic   restart, boundary, opening, ending, continuing, pending, closing, reopening, ended_set, cutting;
    logic [LENGTH_W-1:0] ended_length;
    logic [4:0]     ended_flags;
    logic [M_W-1:0] m_new;
    logic [M_W:0]   shifted;
    logic [M_W+1:0] difference;
    logic [3:0]     block_part;
    logic           after_twice;
    logic [GRID_W-1:0] start_bits;
    n = x;
    m = y;
    start_bits = x.view.start;

    // Block start: restart after a reset, a timebase loss or a jump, or a
    // boundary. It is decided in the cycle of blk_start and applied in the
    // next, while blk_number still shows the same block. The last block of
    // the dump is known a cycle ahead, because the age and the length never
    // change in the cycle before a block start.
    n.block = blk_start && running(timebase_state);
    n.restart_due = restarting(x.view);
    n.boundary_due = n.block && !n.restart_due && x.last_block;
    n.block_free = timebase_state == 2'd2;
    n.block_tie = timebase_tie;
    n.last_block = x.length_valid && x.age[3:0] == 4'hF
                   && x.age[AGE_W-1:4] + LENGTH_W'(1) == x.view.length;
    restart = x.restart_due;
    boundary = x.boundary_due;
    m_new = set_m[M_W-1:0];

    // A restart ends the dump integrating, and the next dump opens with it
    // unless the framer reads out the dump before the one that ends, or may
    // still take it, or reads the dump before that while the ended dump is
    // not closed. The next dump would write the first one's buffer, and the
    // closing the second one's. It takes its number but is held back, and
    // opens as after a start at the first block start after that readout.
    // The ended dump waits in the fields of the dump integrating.
    //
    // The drain closes the ended dump, and the record moves to it, as soon
    // as the framer has taken the dump before, or that dump can no longer
    // land, but never while the framer reads a dump of the ended dump's
    // buffer, whose state the closing headers would take. Once closed, the
    // ended dump lands, and its own readout holds nothing. Both are decided
    // a cycle ahead of the block start that applies them.
    ended_set = reading_set == (x.view.dump[0] ^ x.view.held);
    n.hold = (x.view.open || x.view.held) && x.view.before_valid
             && (reading && (!ended_set || !x.view.closed) || window(x));
    n.close_ok = (reading ? !ended_set : !window(x)) && !x.walk_pending;
    ending = restart && x.view.open;
    opening = boundary || (restart && !x.hold);
    continuing = x.view.open || x.view.held;
    pending = x.view.held && !x.view.closed;
    closing = restart && (x.view.open || pending) && (x.close_ok || !x.hold);
    ended_length = ending ? LENGTH_W'((x.age + AGE_W'(16)) >> 4) : x.view.length;
    ended_flags = x.flags | (ending ? 5'b00101 : 5'b00000);

    // A restart whose dump before has not landed and is not closed at once
    // sends the opening walk, a header alone with first_of_dump and lost for
    // each channel without a header in the ended dump. Such a header ends the
    // dump before for a channel whose last short integration the restart cut,
    // or whose end an SRAM reset took, as the channel's own next header would
    // have. Like the closing, it never comes while the framer reads the ended
    // dump's buffer, and then goes at the first block start after that
    // readout, from which the hold lasts two more block starts.
    reopening = restart && (ending ? window(x) : x.walk_pending) && !closing && !(reading && ended_set);
    if (restart) n.walk_pending = (ending ? window(x) : x.walk_pending) && !closing && !reopening && !opening;

    // A restart up to block B + 14 cuts the last short integration of the
    // dump before in some channels, so that dump becomes partial too.
    cutting = ending && window(x) && x.view.before_valid && x.age[AGE_W-1:4] == '0 && x.age[3:0] < 4'd14;

    // The drain walks the channels once dump_now and its registered copy in
    // the plane show the next dump, two cycles after the restart.
    n.close_due = closing || reopening;
    n.close_last_due = closing;
    n.view.close = x.close_due;
    n.view.close_last = x.close_last_due;

    // A dump opened at a boundary lasts M, or TWICE_MIN after a dump sent
    // twice, so that both passes end before the dump after it writes their
    // buffer. That floor only acts on test values of M.
    after_twice = x.view.before_valid && y.passes == 2'd2;
    if (x.sizing) begin
      n.sizing = 1'b0;
      n.length_valid = 1'b1;
      n.view.length = (after_twice && x.m < M_W'(TWICE_MIN)) ? LENGTH_W'(TWICE_MIN) : LENGTH_W'(x.m);
    end

    // After a start, the remainder of the opening grid number by M, then
    // whole steps of M until the dump reaches past the opening block by the
    // minimum. The opening block lies block_part blocks into its short
    // integration. The multiple has reached far enough when it exceeds the
    // remainder by at least 1, or by 64 and one more for a start within a
    // short integration. The spare is never negative, since the multiple
    // starts at M. The next dividend bit, the spare and the verdict on it are
    // registers, each taken a cycle ahead of its use, so a step takes two
    // cycles after one of preparing. The steps end long before the next block
    // start, so an opening below only has to override them.
    block_part = x.view.from_start ? x.view.epoch_block : 4'h0;
    if (x.long_dump)
      n.reached = x.spare[LENGTH_W-1:7] != '0
                  || (x.spare[6] && (x.spare[5:0] != '0 || block_part == 4'h0));
    else
      n.reached = x.spare != '0;
    if (x.dividing) begin
      shifted = {x.remainder, x.next_bit};
      difference = {1'b0, shifted} - {2'b00, x.m};
      n.remainder = difference[M_W+1] ? shifted[M_W-1:0] : difference[M_W-1:0];
      n.bit_index = x.bit_index - 6'd1;
      if (x.bit_index == 6'd0) begin
        n.dividing = 1'b0;
        n.preparing = 1'b1;
        n.multiple = LENGTH_W'(x.m);
      end else
        n.next_bit = start_bits[x.bit_index - 6'd1];
    end else if (x.preparing) begin
      n.preparing = 1'b0;
      n.stepping = 1'b1;
      n.judged = 1'b0;
      n.spare = x.multiple - LENGTH_W'(x.remainder);
    end else if (x.stepping) begin
      n.judged = !x.judged;
      if (x.judged && x.reached) begin
        n.stepping = 1'b0;
        n.length_valid = 1'b1;
        if (x.view.from_start) begin
          n.view.length = x.multiple;
          n.age = x.age + AGE_W'({x.remainder, block_part});
          n.view.offset = {x.remainder, block_part};
        end else
          n.view.length = x.spare;
      end else if (x.judged) begin
        n.multiple = x.multiple + LENGTH_W'(x.m);
        n.spare = x.spare + LENGTH_W'(x.m);
      end
    end

    if (x.block) begin
      n.view.expected = blk_number[15:0] + 16'd1;
      n.view.lost_timebase = 1'b0;
      n.age = x.age + AGE_W'(1);
      if (x.view.open) begin
        n.flags[3] = x.flags[3] || x.block_free;
        n.flags[4] = x.flags[4] || x.block_tie;
      end
      if (x.view.epoch_age != 3'd7) n.view.epoch_age = x.view.epoch_age + 3'd1;
    end
    if (reopening && !ending) n.age = AGE_W'(16);

    // the ended dump becomes the record
    if (opening) n.view.before_valid = continuing;
    if (cutting) m.flags = y.flags | 5'b00101;
    if (boundary || closing) begin
      m.valid = 1'b1;
      m.dump = x.view.dump - {31'h0, x.view.held};
      m.start = x.view.start;
      m.length = ended_length;
      m.passes = x.passes;
      m.test = x.test;
      m.flags = ended_flags;
      m.from_start = x.view.from_start;
      m.offset = x.view.offset;
    end

    if (ending) begin
      n.view.open = 1'b0;
      n.view.held = 1'b1;
      n.view.length = ended_length;
      n.flags = ended_flags;
    end
    if (ending || closing) n.view.closed = closing;
    if (ending) n.late = window(x);
    if (ending || boundary) n.view.dump = x.view.dump + 32'd1;
    if (opening || ending) n.view.before_assign = boundary;

    if (opening) begin
      n.view.held = 1'b0;
      n.view.closed = 1'b0;
      n.view.open = 1'b1;
      if (!continuing) n.view.dump = '0;
      n.view.start = blk_number[BLOCK_W-1:4];
      n.view.from_start = restart;
      n.age = '0;
      n.length_valid = 1'b0;
      n.view.offset = '0;
      n.m = m_new;
      n.passes = set_passes;
      n.test = set_test;
      n.flags = {x.block_tie, x.block_free, 1'b0,
                 !continuing && regs_default, restart};

      // A start after a reset opens the dump of the grid that holds the start
      // block, and a start after a timebase loss runs it at least 64 short
      // integrations.
      n.sizing = boundary;
      n.dividing = restart;
      n.preparing = 1'b0;
      n.stepping = 1'b0;
      n.long_dump = continuing;
      n.bit_index = 6'(GRID_W - 1);
      n.next_bit = blk_number[BLOCK_W-1];
      n.remainder = '0;

      if (restart) begin
        n.view.epoch_block = blk_number[3:0];
        n.view.epoch_age = '0;
      end

      // the new dump's set of counts starts from zero
      n.view.clear_todo = 1'b1;
      n.clear_word = 5'(WORDS);
      n.clear_parity = n.view.dump[0];
      n.clear_only = 1'b0;
    end

    if (!running(timebase_state)) n.view.lost_timebase = n.view.open;

    // flagged counts of the block being read go to the dump that holds it
    if (flag_valid && ((x.view.open && !restart) || opening) && running(timebase_state)) begin
      n.view.add_todo = 1'b1;
      n.add_word = '0;
      n.add_parity = opening ? n.view.dump[0] : x.view.dump[0];
    end

    // count engine
    case (choose(x.view))
      3'd1: begin
        n.view.kind = K_CLEAR;
        n.view.address = {x.clear_word, x.clear_parity ^ (x.clear_word >= 5'(WORDS))};
        n.clear_word = (x.clear_word == 5'(STORE_WORDS - 1)) ? 5'd0 : x.clear_word + 5'd1;
        if (x.clear_word == 5'(WORDS - 1) || (x.clear_only && x.clear_word == 5'(STORE_WORDS - 1)))
          n.view.clear_todo = 1'b0;
      end
      // A loss of the dump two before the one integrating belongs to a dump
      // that a restart abandoned, and is taken without a count, because the
      // set of its parity is already the new dump's.
      3'd2, 3'd3: begin
        logic lane;
        lane = choose(x.view) == 3'd3;
        if (x.view.open && {loss_high[lane], loss_parity[lane]} == x.view.dump[1:0] - 2'd2) begin
          n.view.kind = K_SCRUB;
          n.view.address = x.scrub;
        end else begin
          n.view.kind = K_LOSS;
          n.view.address = {5'(LOST_BASE) + 5'(loss_chan[lane][5:2]), loss_parity[lane]};
        end
        n.view.argument = {1'b0, loss_chan[lane][1:0]};
      end
      3'd4: begin
        n.view.kind = K_ADD;
        n.view.address = {2'b00, x.add_word, x.add_parity};
        n.view.argument = x.add_word;
        n.add_word = x.add_word + 3'd1;
        if (x.add_word == 3'd7) n.view.add_todo = 1'b0;
      end
      3'd5: begin
        n.view.kind = K_SCRUB;
        n.view.address = x.scrub;
        n.scrub = (x.scrub == 6'(2 * STORE_WORDS - 1)) ? 6'd0 : x.scrub + 6'd1;
      end
      default: ;
    endcase
    n.view.stage = (x.view.stage == 3'd6) ? 3'd0 : x.view.stage + 3'd1;
    n.view.busy = x.view.stage != 3'd6;

    // a clear, loss or add into the set being read parts the two copies of it
    if (!reading)
      n.view.reading_changed = 1'b0;
    else if (x.view.stage == 3'd6 && x.view.kind != K_SCRUB && x.view.address[0] == reading_set)
      n.view.reading_changed = 1'b1;

    // A boundary restarts a clear that is still running. A close without an
    // opening writes the ended dump's record words alone, because that dump
    // can land and be read out before the held dump opens, while the held
    // dump's set may still be read.
    if (opening) begin
      n.view.clear_todo = 1'b1;
      n.clear_word = 5'(WORDS);
      n.clear_only = 1'b0;
    end else if (closing) begin
      n.view.clear_todo = 1'b1;
      n.clear_word = 5'(WORDS);
      n.clear_parity = n.view.dump[0];
      n.clear_only = 1'b1;
    end else if (cutting) begin
      n.view.clear_todo = 1'b1;
      n.clear_word = 5'(WORDS);
      n.clear_parity = x.view.dump[0];
      n.clear_only = 1'b1;
    end
    return {n, m};
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

  // each copy from its own votes
  for (genvar c = 0; c < 3; c++) begin : g_next
    next_t next;
    assign next = step(v[c], rv[c]);
    assign d[c] = next.state;
    assign rd[c] = next.record;
  end

  // to the plane
  assign dump_now = s.dump;
  assign dump_open_now = s.open;
  assign dump_open_before = s.before_valid && s.before_assign;
  assign dump_from_start_now = s.from_start;
  assign dump_from_start_before = r.from_start;
  assign dump_start_now = s.start - GRID_W'(s.offset[16:4]);
  assign dump_start_before = r.start - GRID_W'(r.offset[16:4]);

  // end of each dump on the short-integration grid, for the drain's last mark
  assign dump_end_now = dump_start_now + GRID_W'(s.length);
  assign dump_end_before = dump_start_before + GRID_W'(r.length);

  // every channel loads in the first block of an epoch
  assign epoch_load = s.open && s.epoch_age != 3'd7;
  assign epoch_block = s.epoch_block;
  assign epoch_begin = restarting(s);
  assign dump_close = s.close;
  assign dump_close_last = s.close_last;

  // A lane's report is taken in a cycle where this is high and its loss_valid
  // is set. The lane's copies combine it with their own loss_valid, so it
  // must not depend on that lane's voted report.
  always_comb begin
    loss_taken[0] = !s.busy && !s.clear_todo;
    loss_taken[1] = !s.busy && !s.clear_todo && !loss_valid[0];
  end

  // record
  assign record_dump = r.dump;
  assign record_spectrum = {dump_start_before, 8'h00};
  assign record_length = 16'(r.length);
  assign record_flags = {3'b000, r.flags};
  assign record_passes = r.passes;
  assign record_test = r.test;
  assign record_from_start = r.from_start;
  assign record_start_spectrum = {r.start, r.offset[3:0], 4'h0};
  assign record_valid = r.valid;

  // Count memory in two copies, stages 1 to 6 of one operation. The engine's
  // copy is block RAM. It is read in stage 1 and written in stage 6 of
  // different operations, so a read never meets a write. The syndrome is
  // registered in stage 3, the correction applied in stage 4, the add taken
  // in stage 5 and encoded on its way into both memories.
  (* ram_style = "block", no_rw_check *)
  logic [71:0] counts_engine [2 * STORE_WORDS];
  (* ram_style = "distributed" *)
  logic [71:0] counts_record [2 * STORE_WORDS];
  // Synthesis may turn the first read register into an address register, so a
  // second one keeps the RAM and the decoder in separate cycles.
  logic [71:0] fetched_raw;
  logic [71:0] fetched;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [71:0] recomputed;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]  syndrome;
  logic [63:0] flip;
  logic        decoded_corrected, decoded_uncorrectable;
  logic [63:0] modified;
  logic [63:0] word_next;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [71:0] encoded;
  /* verilator lint_on UNUSEDSIGNAL */

  secded72_enc u_engine_check (.data(fetched[63:0]), .code(recomputed));

  // the decoder of a word of zeros with this syndrome gives the bits to flip
  secded72_dec u_engine_decode (
    .code({syndrome, 64'h0}),
    .data(flip),
    .corrected(decoded_corrected),
    .uncorrectable(decoded_uncorrectable)
  );

  secded72_enc u_engine_encode (.data(modified), .code(encoded));

  // A clear walk writes the record of the dump that ended into its own set
  // first, then clears the new dump's counts. The dump number is kept
  // inverted, so that a record word of zeros reads as the record after
  // configuration, dump 0xFFFFFFFF with every other field zero. Word 25
  // holds the start and the offset, and the framer subtracts them, so that
  // no carry chain lies in front of the encoder. The word is chosen by the
  // low address bits alone, which keeps the address decode off that path.
  logic [63:0] record_word;

  always_comb
    case (s.address[2:1])
      2'd0:    record_word = {11'h0, record_flags[4:0], record_length, ~record_dump};
      2'd1:    record_word = {11'h0, r.offset[16:4], r.start};
      default: record_word = {16'h0, record_start_spectrum};
    endcase

  // Every clear of a record word, and every scrub of one in the record's own
  // set once its clear walk has passed, writes it from the voted record. The
  // word and its check bits are taken from the vote into separate registers,
  // so that one upset of either is one bit of the codeword, which the read
  // corrects. The check bits are registered as the sums of the word's two
  // halves in stage 5, which keeps the encoder off the vote's path, and
  // joined in stage 6.
  //
  // A scrub in flight when the record moves keeps the stored word, because
  // the framer may still read that set. The choice is made again in stage 6,
  // and a move in between starts a clear walk, so it can only turn the
  // choice off. The word written then gets check bits encoded from its
  // register.
  logic rewrite;
  assign rewrite = s.address[5:4] == 2'b11
                   && (s.kind == K_CLEAR
                       || (s.kind == K_SCRUB && s.address[0] == r.dump[0] && r.valid && !s.clear_todo));

  /* verilator lint_off UNUSEDSIGNAL */
  logic [71:0] record_low, record_high;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]  check_low, check_high;
  logic [7:0]  check;

  secded72_enc u_record_low (.data({32'h0, record_word[31:0]}), .code(record_low));
  secded72_enc u_record_high (.data({record_word[63:32], 32'h0}), .code(record_high));

  assign check = rewrite ? check_low ^ check_high : encoded[71:64];

  // One adder per 32-bit half serves flagged counts and losses. A lost count
  // stays far below 2^16, so no carry crosses its 16-bit field.
  logic [63:0] decoded_q;
  logic [63:0] operand, operand_q;

  always_comb begin
    operand = '0;
    if (s.kind == K_ADD)
      operand = {20'h0, flag_count[{s.argument, 1'b1}], 20'h0, flag_count[{s.argument, 1'b0}]};
    else if (s.kind == K_LOSS)
      operand = 64'(1) << {s.argument[1:0], 4'h0};
  end

  assign word_next = rewrite ? record_word
                   : s.kind == K_CLEAR ? '0
                   : {decoded_q[63:32] + operand_q[63:32], decoded_q[31:0] + operand_q[31:0]};

  always_ff @(posedge clk) begin
    if (s.stage == 3'd1) fetched_raw <= counts_engine[s.address];
    if (s.stage == 3'd2) fetched <= fetched_raw;
    if (s.stage == 3'd3) syndrome <= recomputed[71:64] ^ fetched[71:64];
    if (s.stage == 3'd4) begin
      decoded_q <= fetched[63:0] ^ flip;
      operand_q <= operand;
    end
    if (s.stage == 3'd5) begin
      modified <= word_next;
      check_low <= record_low[71:64];
      check_high <= record_high[71:64];
    end
    if (s.stage == 3'd6) begin
      counts_engine[s.address] <= {check, modified};
      if (!(reading && reading_set == s.address[0]) || (s.kind == K_SCRUB && quiet && !s.reading_changed))
        counts_record[s.address] <= {check, modified};
    end
  end

  always_ff @(posedge clk or negedge rst_n[0])
    if (!rst_n[0]) begin
      counts_corrected <= 1'b0;
      counts_uncorrectable <= 1'b0;
    end else begin
      counts_corrected <= s.stage == 3'd4 && decoded_corrected;
      counts_uncorrectable <= s.stage == 3'd4 && decoded_uncorrectable;
    end

  // Framer's read port, asynchronous and timed in the reader's clock. The
  // framer names the set as well as the word, so that no core-domain state
  // reaches the read.
  secded72_dec u_record_decode (
    .code(counts_record[{record_address, record_set}]),
    .data(record_data),
    .corrected(record_corrected),
    .uncorrectable(record_uncorrectable)
  );

endmodule
