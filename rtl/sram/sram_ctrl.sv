// SRAM accumulator controller. Every six cycles it issues one operation into a
// fixed pipeline: read both halves of a codeword, decode, add in two kept
// copies, compare, encode and write the result back in the next frame. The
// operations are drained sums, summed-count updates, readout reads, scrubs and
// the register shadow, chosen in the priority order of the protocol rules.
// Write or add follows the per-channel flags in a triplicated table, and the
// summed and dropped counts live as codewords in a block RAM that the same
// pipeline updates. Each landed dump's counts are copied into a second block
// RAM, which the framer reads by channel.
module sram_ctrl
  import xcorr_pkg::*;
#(
  parameter int INDEX = 0,
  // zero only for timing out of context, where no I/O site takes the ODDRX1F
  parameter bit FORWARD_CLOCK = 1'b1
) (
  input  logic        clk_sram,
  input  logic        clk_cap,
  input  logic [2:0]  rst_n,
  input  logic        rst_n_voted,

  input  logic        clk_core,
  input  logic [2:0]  rst_core_n,
  input  logic        drain_valid,
  input  logic [63:0] drain_data,
  output logic        drain_ready,

  input  logic        clk_ctrl,
  input  logic [2:0]  rst_ctrl_n,
  input  logic [2:0]  rst_link_n,
  input  logic        req_valid,
  output logic [2:0]  req_ready,
  input  logic [16:0] req_data,
  output logic        resp_valid,
  input  logic        resp_ready,
  output logic [63:0] resp_data,
  output logic        resp_corrected,
  output logic        resp_uncorrectable,
  output logic        resp_stale,

  output logic        dump_ready_toggle,
  input  logic [5:0]  held_channel,
  output logic [33:0] held_word,
  input  logic        readout,
  input  logic        scrub_off,
  input  logic        run,

  input  logic [95:0] shadow_data,
  input  logic        shadow_write,
  output logic [2:0]  restore_done,
  output logic [2:0]  restore_ok,
  output logic [95:0] restore_data,

  output logic        sram_clk,
  output logic [16:0] sram_a,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_oe_n,
  output logic        sram_adv_n,
  output logic [35:0] sram_dq_o,
  output logic [35:0] sram_dq_release,
  output logic        sram_dq_oe,
  input  logic [35:0] sram_dq_i,

  output logic        corrected,
  output logic        uncorrectable,
  output logic        compare_mismatch,
  output logic        retry_failed,
  output logic [1:0]  fifo_corrected,
  output logic [1:0]  fifo_uncorrectable
);

  localparam int FRAME = 6;
  localparam int BUFFER_WORDS = 32 * NUM_PROD;
  localparam logic [15:0] SHADOW_WORD = 16'(2 * BUFFER_WORDS);
  localparam logic [9:0] LAST_SUM = 10'(NUM_PROD);
  localparam logic [6:0] SHADOW_DELAY = 7'(64 * INDEX);

  typedef enum logic [2:0] {
    K_NONE,
    K_RMW,
    K_READ,
    K_SCRUB,
    K_SHADOW_WRITE,
    K_SHADOW_READ,
    K_COUNT
  } kind_t;

  typedef enum logic [3:0] {
    SH_IDLE,
    SH_DELAY,
    SH_CRC_WRITE,
    SH_WRITE0,
    SH_WRITE1,
    SH_READ0,
    SH_READ1,
    SH_WAIT,
    SH_CRC_READ,
    SH_CHECK,
    SH_DONE
  } shadow_t;

  typedef enum logic [3:0] {
    D_NONE,
    D_RETRY,
    D_SHADOW_READ,
    D_CLEAR,
    D_COMPLETE,
    D_SHADOW_WRITE,
    D_SNAP,
    D_READ,
    D_CUT,
    D_ABORT,
    D_HEADER,
    D_SUM,
    D_DROP,
    D_BAD,
    D_SCRUB
  } decision_t;

  typedef struct packed {
    logic [2:0]  phase;
    logic        init;
    logic [3:0]  walk;
    // short integration in progress
    logic        busy;
    logic [4:0]  si_u;
    logic        si_buffer;
    logic        si_add;
    logic        si_last;
    logic        si_spoiled;
    logic        si_failed;
    logic [9:0]  si_taken;
    // si_taken has reached LAST_SUM, kept beside it for the decision
    logic        si_all;
    logic        discarding;
    // operations in flight
    kind_t       kind_new;
    kind_t       kind_old;
    logic        retry;
    logic        retry_count;
    // landed dumps
    logic [1:0]  ready;
    logic [1:0]  dump_high;
    logic        clearing;
    logic [5:0]  clear_index;
    logic [5:0]  ended0;
    logic [5:0]  ended1;
    logic        marks_due;
    logic        marks_buffer;
    logic        walk_end;
    logic [1:0]  open;
    logic [1:0]  used;
    logic        other_due;
    logic        other_buffer;
    logic        end_pending;
    logic        leave_pending;
    logic        end_buffer;
    logic        snap_buffer;
    logic        snap_copy;
    logic [4:0]  snap_u;
    logic [1:0]  toggle_wait;
    // readout and shadow
    logic [2:0]  read_wait;
    shadow_t     shadow;
    logic [6:0]  count;
    logic        shadow_valid;
    logic        restore_ok;
    logic        restore_done;
    logic        restore_again;
  } state_t;

  function automatic state_t state_init();
    state_t state;
    state = '0;
    state.init = 1'b1;
    state.clearing = 1'b1;
    state.discarding = 1'b1;
    state.kind_new = K_NONE;
    state.kind_old = K_NONE;
    state.shadow = SH_READ0;
    return state;
  endfunction

  localparam state_t STATE_INIT = state_init();

  // Sequencer facts that an SRAM reset must not lose, kept by configuration only
  typedef struct packed {
    logic        landing;
    logic        landing_buffer;
    logic [1:0]  open;
    logic [1:0]  used;
    logic [1:0]  dump_high;
    logic        cut_last;
    logic        cut_buffer;
    logic [4:0]  cut_u;
  } kept_t;

  typedef struct packed {
    logic        init;
    logic        flip;
    kept_t       kept;
  } sample_t;

  // The toggle is taken three cycles early, since the stages delay it, so it
  // still flips with the last cycle of the frame. The landing ends with it.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic sample_t sample_of(input state_t x);
    sample_t m;
    m.init = x.init;
    m.flip = x.phase == 3'(FRAME - 4) && x.toggle_wait == 2'd2;
    m.kept.landing = x.snap_copy || x.toggle_wait == 2'd1 || (x.toggle_wait == 2'd2 && x.phase < 3'(FRAME - 4));
    m.kept.landing_buffer = x.snap_buffer;
    m.kept.open = x.open;
    m.kept.used = x.used;
    m.kept.dump_high = x.dump_high;
    m.kept.cut_last = x.busy && x.si_last;
    m.kept.cut_buffer = x.si_buffer;
    m.kept.cut_u = x.si_u;
    return m;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // inputs of the sequencer, the same for all three copies
  typedef struct packed {
    logic        head_header;
    logic [5:0]  head_chan;
    logic        head_buffer;
    logic        head_first;
    logic        head_high;
    logic        head_last;
    logic        head_lost;
    logic        head_dump_zero;
    logic        fifo_uncorrectable;
    logic        request_ok;
    logic        shadow_pending;
    logic        table_flag;
    logic        table_ended;
    logic [3:0]  table_marks;
    logic        kept_landing;
    logic        kept_buffer;
    logic [1:0]  kept_open;
    logic [1:0]  kept_used;
    logic [1:0]  kept_high;
    logic        compared;
    logic        match;
    logic        retried;
    logic        crc_good;
    logic        restore_lost;
  } inputs_t;

  // datapath facts the phase 3 preparation reads
  typedef struct packed {
    logic        head_present;
    logic [9:0]  head_product;
    logic        request_present;
    logic [1:0]  request_dump;
    logic        scrub_idle;
    logic        run;
    logic        scrub_count;
    logic [1:0]  scrub_area;
    logic        retry_reads;
    logic        retry_due;
  } look_t;

  // operation record, datapath
  typedef struct packed {
    logic        ebr;
    logic        access;
    logic        add;
    logic [15:0] addend_re;
    logic [15:0] addend_im;
    logic [15:0] word;
    logic        zero;
    logic        stale;
    logic        snap;
    logic        refresh;
    logic        spoil;
    logic        retried;
    logic        quiet;
  } op_t;

  function automatic logic writer(input kind_t k);
    return k == K_RMW || k == K_SCRUB || k == K_SHADOW_WRITE || k == K_COUNT;
  endfunction

  function automatic logic exact_writer(input kind_t k);
    return k == K_RMW || k == K_SHADOW_WRITE || k == K_COUNT;
  endfunction

  // the functions read only some fields of the state and inputs
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [4:0] chan_u(input logic [5:0] chan);
    return {chan[5], chan[3:0]};
  endfunction

  // Table word and bit of the decision, prepared in phase 3. A landing that
  // a lost header ends can start its copy while a short integration runs,
  // whose end then comes first.
  function automatic logic [5:0] place_of(input state_t x, input inputs_t in);
    if (x.snap_copy && !(x.busy && x.si_all)) return {x.snap_buffer, x.snap_u};
    if (x.busy) return {x.si_buffer, x.si_u};
    return {in.head_buffer, in.head_chan[5], in.head_chan[3:0]};
  endfunction

  // The first six rules read only the state, which settles in phase 2 but
  // for the CRC count, so their decision is taken in phase 2.
  typedef struct packed {
    logic        valid;
    logic [3:0]  decision;
    logic        reads;
  } fixed_t;

  function automatic fixed_t fixed_of(input state_t x, input look_t look);
    fixed_t f;
    logic retry, exact, complete;
    decision_t decision;
    // a failed compare sets the retry at the end of phase 2
    retry = x.retry || (look.retry_due && (x.kind_old == K_RMW || x.kind_old == K_COUNT));
    exact = exact_writer(x.kind_new) || exact_writer(x.kind_old) || retry;
    complete = x.busy && x.si_all && x.kind_new != K_RMW && x.kind_old != K_RMW;

    // The shadow write may become due as late as phase 3, as the CRC count ends.
    f.valid = 1'b1;
    if (retry) decision = D_RETRY;
    else if (x.shadow == SH_READ0 || x.shadow == SH_READ1) decision = D_SHADOW_READ;
    else if (x.clearing) decision = D_CLEAR;
    else if (complete) decision = D_COMPLETE;
    else if (x.shadow == SH_WRITE0 || x.shadow == SH_WRITE1
             || (x.shadow == SH_CRC_WRITE && (x.count == 7'd94 || x.count == 7'd95)))
      decision = D_SHADOW_WRITE;
    else if (x.snap_copy && !exact) decision = D_SNAP;
    else begin
      decision = D_NONE;
      f.valid = 1'b0;
    end
    f.decision = 4'(decision);
    f.reads = (retry && look.retry_reads) || (!retry && (x.shadow == SH_READ0 || x.shadow == SH_READ1));
    return f;
  endfunction

  // The rest of the decision is prepared in phase 3, a cycle ahead, as far
  // as the state and the inputs then allow. Only the readout's request and
  // answer register and the drain head are looked at again in phase 4.
  typedef struct packed {
    logic        writes;
    logic [1:0]  last_end;
    logic        head_start;
    logic        head_leave;
    logic        request_seen;
    logic        read_first;
    logic        head_cand;
    logic [3:0]  head_decision;
    logic        head_reads;
    logic        read_later;
    logic        read_ok;
    logic        scrub;
    logic        scrub_reads;
  } prepared_t;

  function automatic prepared_t prepare(input state_t x, input inputs_t in, input look_t look, input logic fixed,
                                        input logic start_due);
    prepared_t p;
    logic exact, read_free, skip, expected, current;
    decision_t head_decision;
    p.writes = writer(x.kind_new) || writer(x.kind_old) || x.retry;
    exact = exact_writer(x.kind_new) || exact_writer(x.kind_old) || x.retry;
    read_free = x.kind_new != K_READ;
    p.last_end = {x.ended1 == 6'd31, x.ended0 == 6'd31};

    // a header's start and whether it takes back an old mark (see step)
    p.head_start = in.head_chan[4] == 1'(INDEX) && start_due;
    p.head_leave = in.head_chan[4] == 1'(INDEX) && (in.head_first || !(in.head_lost && in.head_last));
    p.request_seen = look.request_present;

    p.read_first = !fixed && look.request_present && read_free && x.read_wait[2];
    p.read_later = !fixed && look.request_present && read_free;
    if (look.request_dump[0]) p.read_ok = x.ready[1] && x.dump_high[1] == look.request_dump[1];
    else p.read_ok = x.ready[0] && x.dump_high[0] == look.request_dump[1];

    expected = in.head_chan == {x.si_u[4], 1'(INDEX), x.si_u[3:0]} && look.head_product == x.si_taken;
    current = in.head_chan == {x.si_u[4], 1'(INDEX), x.si_u[3:0]} && in.head_buffer == x.si_buffer;
    if (in.head_header && !x.busy) head_decision = D_HEADER;
    else if (in.head_header && in.head_lost && current) head_decision = D_ABORT;
    else if (in.head_header) head_decision = D_CUT;
    else if (x.discarding || !x.busy) head_decision = D_DROP;
    else if (!expected) head_decision = D_BAD;
    else head_decision = D_SUM;
    p.head_cand = !fixed && look.head_present && !(in.head_header && p.writes);
    p.head_decision = 4'(head_decision);
    p.head_reads = head_decision == D_SUM && x.si_add && !x.si_spoiled;

    // while stopped the walk takes both buffers
    skip = 1'b0;
    if (!look.scrub_count) begin
      if (look.scrub_area == 2'd0) skip = !x.ready[0] && look.run;
      else if (look.scrub_area == 2'd1) skip = !x.ready[1] && look.run;
      else skip = !x.shadow_valid;
    end
    p.scrub = !fixed && look.scrub_idle && !skip && !x.busy && !exact;
    p.scrub_reads = !look.scrub_count;
    return p;
  endfunction

  // priority of the protocol rules, taken in phase 4 from the prepared conditions
  function automatic decision_t choose(input fixed_t f, input prepared_t p, input logic read_go,
                                      input logic head_present);
    if (f.valid) return decision_t'(f.decision);
    if (p.read_first && read_go) return D_READ;
    if (p.head_cand && head_present) return decision_t'(p.head_decision);
    if (p.read_later && read_go) return D_READ;
    if (p.scrub) return D_SCRUB;
    return D_NONE;
  endfunction

  // whether the chosen operation reads the SRAM
  function automatic logic reads_of(input fixed_t f, input prepared_t p, input logic read_go,
                                    input logic head_present, input logic request_flag);
    if (f.valid) return f.reads;
    if (p.read_first && read_go) return p.read_ok && request_flag;
    if (p.head_cand && head_present) return p.head_reads;
    if (p.read_later && read_go) return p.read_ok && request_flag;
    if (p.scrub) return p.scrub_reads;
    return 1'b0;
  endfunction

  function automatic logic takes_head(input decision_t dec);
    return dec == D_HEADER || dec == D_SUM || dec == D_DROP || dec == D_BAD || dec == D_ABORT;
  endfunction

  // kind of the operation a decision issues
  function automatic kind_t issued(input decision_t dec, input state_t x, input logic first);
    case (dec)
      D_RETRY:
        if (x.retry_count) return K_COUNT;
        else return K_RMW;
      D_SHADOW_READ: return K_SHADOW_READ;
      D_CLEAR, D_COMPLETE, D_CUT, D_ABORT: return K_COUNT;
      D_HEADER:
        if (first) return K_COUNT;
        else return K_NONE;
      D_SHADOW_WRITE: return K_SHADOW_WRITE;
      D_SNAP, D_SCRUB: return K_SCRUB;
      D_READ: return K_READ;
      D_SUM:
        if (x.si_spoiled) return K_NONE;
        else return K_RMW;
      default: return K_NONE;
    endcase
  endfunction

  // counts of the next state, stepped by each copy from its own vote
  typedef struct packed {
    logic [3:0] walk;
    logic       walk_last;
    logic [5:0] clear_index;
    logic       clear_last;
    logic [4:0] snap_u;
    logic       snap_last;
    logic [9:0] si_taken;
    logic       si_all;
    logic [6:0] count;
    logic       count_delay;
    logic       count_95;
    logic       count_15;
    logic       count_96;
    logic [5:0] ended;
  } counts_t;

  function automatic counts_t count_up(input state_t x);
    counts_t c;
    c.walk = x.walk + 4'd1;
    c.walk_last = x.walk == 4'd15;
    c.clear_index = x.clear_index + 6'd1;
    c.clear_last = x.clear_index == 6'd63;
    c.snap_u = x.snap_u + 5'd1;
    c.snap_last = x.snap_u == 5'd31;
    c.si_taken = x.si_taken + 10'd1;
    c.si_all = x.si_taken == LAST_SUM - 10'd1;
    c.count = x.count + 7'd1;
    c.count_delay = x.count == SHADOW_DELAY;
    c.count_95 = x.count == 7'd95;
    c.count_15 = x.count == 7'd15;
    c.count_96 = x.count == 7'd96;
    c.ended = (x.end_buffer ? x.ended1 : x.ended0)
              + {{5{x.leave_pending && !x.end_pending}}, x.end_pending != x.leave_pending};
    return c;
  endfunction

  function automatic state_t step(input state_t x, input inputs_t in, input decision_t dec, input kind_t kind,
                                  input logic [1:0] last_end, input logic start_due, input logic head_leave,
                                  input counts_t up);
    state_t n;
    logic own;
    logic end_event, end_buffer, leave_event, other_end;
    logic [5:0] ended;
    logic land, land_buffer;
    n = x;
    own = in.head_chan[4] == 1'(INDEX);

    n.phase = (x.phase == 3'(FRAME - 1)) ? 3'd0 : x.phase + 3'd1;

    // After a reset the walk clears the flags and keeps the ended marks, so
    // a dump that was still landing its last channels can still become
    // ready. Each word's marks are counted a cycle after its read, from the
    // copy's registered word (word_q), which makes the counts agree with the
    // marks however the reset fell. The open dumps and the dump numbers come
    // back from the kept register.
    if (x.init) begin
      n.walk = up.walk;
      if (up.walk_last) n.init = 1'b0;
      n.open = in.kept_open;
      n.used = in.kept_used;
      n.dump_high = in.kept_high;
    end
    n.marks_due = x.init;
    n.walk_end = x.marks_due && !x.init;
    n.marks_buffer = x.walk[3];
    if (x.marks_due) begin
      if (x.marks_buffer) n.ended1 = x.ended1 + 6'($countones(in.table_marks));
      else n.ended0 = x.ended0 + 6'($countones(in.table_marks));
    end

    // compare of the operation issued last frame
    if (in.compared && !in.match && (x.kind_old == K_RMW || x.kind_old == K_COUNT)) begin
      if (!in.retried) begin
        n.retry = 1'b1;
        n.retry_count = x.kind_old == K_COUNT;
      end else if (x.kind_old == K_RMW) begin
        n.si_spoiled = 1'b1;
        n.si_failed = 1'b1;
      end
    end

    // a drain word that could not be corrected spoils what it belonged to
    if (in.fifo_uncorrectable) begin
      n.discarding = 1'b1;
      if (x.busy) begin
        n.si_spoiled = 1'b1;
        n.si_failed = 1'b1;
      end
    end

    if (x.phase == 3'(FRAME - 1)) begin
      n.kind_old = x.kind_new;
      n.kind_new = kind;

      // a readout read waits at most four frames behind the drain
      if (in.request_ok && dec != D_READ && x.read_wait != 3'd7) n.read_wait = x.read_wait + 3'd1;

      // the last count of a landed dump is in the snapshot two frames after its issue
      if (x.toggle_wait == 2'd2) begin
        n.toggle_wait = 2'd0;
      end else if (x.toggle_wait != 2'd0) begin
        n.toggle_wait = x.toggle_wait + 2'd1;
      end
    end

    // A core reset empties the drain FIFO, so the short integration in
    // progress gets no more sums. It is dropped without ending its channel,
    // because the reset abandoned its dump, and no header of the new epoch
    // can cut it or take it as aborted.
    if (start_due) n.busy = 1'b0;

    case (dec)
      D_RETRY: n.retry = 1'b0;

      D_SHADOW_READ: begin
        if (x.shadow == SH_READ0) n.shadow = SH_READ1;
        else n.shadow = SH_WAIT;
        n.count = '0;
      end

      D_CLEAR: begin
        n.clear_index = up.clear_index;
        if (up.clear_last) n.clearing = 1'b0;
      end

      D_COMPLETE: n.busy = 1'b0;

      D_SHADOW_WRITE:
        if (x.shadow == SH_WRITE0) n.shadow = SH_WRITE1;
        else n.shadow = SH_IDLE;

      D_SNAP: begin
        n.snap_u = up.snap_u;
        if (up.snap_last) begin
          n.snap_copy = 1'b0;
          n.toggle_wait = 2'd1;
        end
      end

      D_READ: n.read_wait = '0;

      // the short integration in progress ends unfinished, and an abort takes its lost header
      D_CUT, D_ABORT: n.busy = 1'b0;

      D_HEADER: begin
        n.discarding = 1'b0;
        if (own) begin
          if (in.head_buffer) begin
            n.dump_high[1] = in.head_high;
            if (in.head_first) begin
              n.ready[1] = 1'b0;
              n.open[1] = 1'b1;
            end
          end else begin
            n.dump_high[0] = in.head_high;
            if (in.head_first) begin
              n.ready[0] = 1'b0;
              n.open[0] = 1'b1;
            end
          end
          if (!in.head_lost) begin
            if (in.head_buffer) n.used[1] = 1'b1;
            else n.used[0] = 1'b1;
            n.busy = 1'b1;
            n.si_u = chan_u(in.head_chan);
            n.si_buffer = in.head_buffer;
            n.si_add = in.table_flag && !in.head_first;
            n.si_last = in.head_last;
            n.si_spoiled = 1'b0;
            n.si_failed = 1'b0;
            n.si_taken = '0;
            n.si_all = 1'b0;
          end
        end
      end

      D_SUM: begin
        n.si_taken = up.si_taken;
        n.si_all = up.si_all;
      end

      D_BAD: begin
        n.discarding = 1'b1;
        n.si_spoiled = 1'b1;
        n.si_failed = 1'b1;
      end

      default: ;
    endcase

    // A channel ends its dump once (R8). At 32 the buffer is ready, its count
    // starts again, and the copy of its counts clears the ended marks. A mark
    // still set when the next dump opens belongs to a dump that never became
    // ready, and the opening header takes it back. A later header of the
    // channel in that buffer takes it back too, unless it ends the channel as
    // lost, because the opening header can be lost to a full drain queue or an
    // SRAM reset. The decision notes the event, and the count follows in the
    // next cycle.
    end_buffer = (dec == D_HEADER) ? in.head_buffer : x.si_buffer;
    end_event = ((dec == D_COMPLETE || dec == D_CUT || dec == D_ABORT) && x.si_last && !in.table_ended)
                || (dec == D_HEADER && own && in.head_lost && in.head_last && (in.head_first || !in.table_ended));

    // whether the header takes back a mark is prepared in phase 3 (head_leave)
    leave_event = dec == D_HEADER && in.table_ended && head_leave;

    // A channel's header that opens a dump comes after its end of the dump
    // before, so if that dump is still open and the channel's mark there is
    // clear, an SRAM reset took the end out of the FIFO. The header ends it
    // for the channel in the next cycle, which reads and marks the other
    // buffer's word. Closing headers (last and lost set) and dump 0, which
    // follows a start, are left out, because the dump before them is
    // abandoned.
    if (dec == D_HEADER) begin
      n.other_due = own && in.head_first && !(in.head_last && in.head_lost) && !in.head_dump_zero
                    && (in.head_buffer ? x.open[0] : x.open[1]);
      n.other_buffer = !in.head_buffer;
    end else begin
      n.other_due = 1'b0;
    end
    other_end = x.other_due && !in.table_ended;

    n.end_pending = end_event || other_end;
    n.leave_pending = leave_event;
    n.end_buffer = other_end ? x.other_buffer : end_buffer;

    land = 1'b0;
    land_buffer = x.end_buffer;
    ended = up.ended;
    if (x.end_pending || x.leave_pending) begin
      if (x.end_buffer) n.ended1 = ended;
      else n.ended0 = ended;
      land = x.end_pending && !x.leave_pending && last_end[x.end_buffer];
    end

    // The first header after a core reset starts dump 0 of a new epoch, and
    // the reset abandoned every dump that had not landed. Until that header
    // buffer 0 counts nothing and the table's write-backs clear its ended
    // marks, so a dump 0 shorter than one short integration, which some
    // channels end before others open it, counts only its own ends. The walk
    // after an SRAM reset then counts them alone too.
    if (start_due) n.ended0 = '0;

    // After a reset a buffer whose marks count 32 lands, and a landing whose
    // copy or toggle the reset cut short starts its copy again, with its
    // marks cleared by the walk.
    if (x.walk_end && (x.ended0[5] || x.ended1[5])) begin
      land = 1'b1;
      land_buffer = !x.ended0[5];
    end
    if (x.init && in.kept_landing) begin
      land = 1'b1;
      land_buffer = in.kept_buffer;
    end

    if (land) begin
      if (land_buffer) begin
        n.ended1 = '0;
        n.ready[1] = 1'b1;
        n.open[1] = 1'b0;
      end else begin
        n.ended0 = '0;
        n.ready[0] = 1'b1;
        n.open[0] = 1'b0;
      end
      n.snap_copy = 1'b1;
      n.snap_u = '0;
      n.snap_buffer = land_buffer;
    end

    // register shadow: restore once after a reset, then write on request
    case (x.shadow)
      SH_IDLE:
        if (in.shadow_pending && x.restore_done) begin
          n.shadow = SH_DELAY;
          n.count = '0;
        end
      SH_DELAY: begin
        n.count = up.count;
        if (up.count_delay) begin
          n.shadow = SH_CRC_WRITE;
          n.count = '0;
        end
      end
      SH_CRC_WRITE: begin
        n.count = up.count;
        if (up.count_95) n.shadow = SH_WRITE0;
      end
      SH_WAIT: begin
        n.count = up.count;
        if (up.count_15) begin
          n.shadow = SH_CRC_READ;
          n.count = '0;
        end
      end
      // one cycle more than the write, since each bit is taken a cycle after its selection
      SH_CRC_READ: begin
        n.count = up.count;
        if (up.count_96) n.shadow = SH_CHECK;
      end
      // A failed check reads the shadow once more, unless a word was
      // uncorrectable, so an upset in the single record and CRC registers
      // cannot fail the restore in every copy.
      SH_CHECK:
        if (!in.crc_good && !in.restore_lost && !x.restore_again) begin
          n.restore_again = 1'b1;
          n.shadow = SH_READ0;
        end else begin
          n.restore_ok = in.crc_good;
          n.shadow_valid = in.crc_good;
          n.shadow = SH_DONE;
        end
      SH_DONE: begin
        n.restore_done = 1'b1;
        n.shadow = SH_IDLE;
      end
      default: ;
    endcase
    if (dec == D_SHADOW_WRITE && x.shadow == SH_WRITE1) n.shadow_valid = 1'b1;

    return n;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // ---------------------------------------------------------------------------
  // drain crossing

  // (72,64) code, check bit i over the data bits of check_mask(i)
  function automatic logic [63:0] check_mask(int i);
    case (i)
      0: return 64'hDF04225844B12CB7;
      1: return 64'hEF0844A88952555B;
      2: return 64'hF710893112649A6D;
      3: return 64'h7B2111C22388E38E;
      4: return 64'hBD421E043C0F03F0;
      5: return 64'h3E83E007C00FFC00;
      6: return 64'hC0FC0007FFF00000;
      default: return 64'h00FFFFF800000000;
    endcase
  endfunction

  function automatic logic [7:0] syndrome_of(input logic [63:0] data);
    logic [7:0] c;
    for (int i = 0; i < 8; i++) c[i] = ^(data & check_mask(i));
    return c;
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [7:0] column_of(input int j);
    logic [63:0] mask;
    logic [7:0] column;
    for (int i = 0; i < 8; i++) begin
      mask = check_mask(i);
      column[i] = mask[j];
    end
    return column;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Every weight-3 syndrome is a data column, and so are the weight-5 ones of
  // data bits 56 to 63, so a word is correctable by its syndrome's weight.
  function automatic logic correctable_of(input logic [7:0] syndrome);
    logic fifth;
    fifth = 1'b0;
    for (int j = 56; j < 64; j++)
      if (syndrome == column_of(j)) fifth = 1'b1;
    return $countones(syndrome) == 1 || $countones(syndrome) == 3 || fifth;
  endfunction

  logic        head_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] head;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        head_take;
  logic        drain_corrected;
  logic [1:0]  drain_uncorrectable;
  logic        fetched_valid, fetched_ready;
  logic [63:0] fetched;
  logic [7:0]  fetched_check;
  // the FIFO's flags are zero without its decoder
  /* verilator lint_off UNUSEDSIGNAL */
  logic        fifo_flag_corrected, fifo_flag_uncorrectable;
  /* verilator lint_on UNUSEDSIGNAL */

  async_fifo #(.DEPTH(16), .FRAMED(1'b0), .DECODE(1'b0)) u_drain (
    .wr_clk(clk_core),
    .wr_rst_n(rst_core_n),
    .wr_valid(drain_valid),
    .wr_ready(drain_ready),
    .wr_data(drain_data),
    .wr_first(1'b0),
    .wr_commit(1'b0),
    .wr_abort(1'b0),
    .rd_clk(clk_sram),
    .rd_rst_n(rst_n),
    .rd_valid(fetched_valid),
    .rd_ready(fetched_ready),
    .rd_data(fetched),
    .rd_check(fetched_check),
    .rd_corrected(fifo_flag_corrected),
    .rd_uncorrectable(fifo_flag_uncorrectable)
  );

  // The FIFO's word is decoded here into the head register, as the FIFO's own
  // decoder would, with the same cycles and the same reset. The flags come
  // from the syndrome's weight, which is shorter than the FIFO's decoder.
  // The syndrome is held beside the head and its flags are taken as the head
  // leaves, so that the weight is not in the cycle of the syndrome. It is
  // held twice and the uncorrectable flag counts only when both copies set
  // it, because one false flag would spoil the short integration in progress
  // and with it the channel's earlier ones in the dump.
  logic [2:0]  head_side_n;
  logic        head_run;
  logic [7:0]  fetched_syndrome;
  logic [63:0] fetched_flip;
  logic        head_advance, head_corrected;
  logic [1:0]  head_uncorrectable;

  for (genvar i = 0; i < 3; i++) begin : g_head_reset
    reset_sync_chain u_chain (.clk(clk_sram), .arst(!(rst_n[i] & rst_core_n[i])), .rst_n(head_side_n[i]));
  end

  tmr_vote #(.W(1)) u_head_run (.a(head_side_n[0]), .b(head_side_n[1]), .c(head_side_n[2]), .y(head_run));

  assign fetched_syndrome = syndrome_of(fetched) ^ fetched_check;

  always_comb
    for (int j = 0; j < 64; j++) fetched_flip[j] = fetched_syndrome == column_of(j);

  assign head_advance = fetched_valid && (!head_valid || head_take);
  assign fetched_ready = !head_valid || head_take;

  always_ff @(posedge clk_sram)
    if (head_advance) head <= fetched ^ fetched_flip;

  always_ff @(posedge clk_sram or negedge head_run)
    if (!head_run) begin
      head_valid <= 1'b0;
      drain_corrected <= 1'b0;
    end else begin
      if (head_advance) head_valid <= 1'b1;
      else if (head_take) head_valid <= 1'b0;
      drain_corrected <= head_valid && head_take && head_corrected;
    end

  // Each copy is a register of its own, because synthesis merges equal bits
  // of one register.
  for (genvar i = 0; i < 2; i++) begin : g_flag
    logic [7:0] head_syndrome;

    always_ff @(posedge clk_sram)
      if (head_advance) head_syndrome <= fetched_syndrome;

    assign head_uncorrectable[i] = head_syndrome != 8'h00 && !correctable_of(head_syndrome);

    if (i == 0) begin : g_corrected
      assign head_corrected = head_syndrome != 8'h00 && correctable_of(head_syndrome);
    end

    always_ff @(posedge clk_sram or negedge head_run)
      if (!head_run) drain_uncorrectable[i] <= 1'b0;
      else drain_uncorrectable[i] <= head_valid && head_take && head_uncorrectable[i];
  end

  // readout and shadow crossings
  logic        request_valid, request_take, answer_free, answer_valid;
  logic [2:0]  request_valid_copy, answer_free_copy;
  logic [16:0] request;
  logic [63:0] answer_data;
  logic        answer_corrected, answer_uncorrectable, answer_stale;
  logic [2:0]  shadow_pending, shadow_take;

  sram_readout u_readout (
    .clk_sram,
    .rst_sram_n(rst_n),
    .clk_ctrl,
    .rst_link_n,
    .req_valid,
    .req_ready,
    .req_data,
    .resp_valid,
    .resp_ready,
    .resp_data,
    .resp_corrected,
    .resp_uncorrectable,
    .resp_stale,
    .shadow_write,
    .request_valid,
    .request_valid_copy,
    .request,
    .request_take,
    .answer_free,
    .answer_free_copy,
    .answer_valid,
    .answer_data,
    .answer_corrected,
    .answer_uncorrectable,
    .answer_stale,
    .shadow_pending,
    .shadow_take
  );

  // ---------------------------------------------------------------------------
  // sequencer state

  state_t  d [3], v [3];
  // voted state for the datapath, which reads some fields only
  /* verilator lint_off UNUSEDSIGNAL */
  state_t  s;
  /* verilator lint_on UNUSEDSIGNAL */
  inputs_t in;

  tmr_reg #(.W($bits(state_t)), .INIT(STATE_INIT)) u_state (.clk(clk_sram), .rst_n(rst_n), .d(d), .v(v));
  tmr_vote #(.W($bits(state_t))) u_vote (.a(v[0]), .b(v[1]), .c(v[2]), .y(s));

  // Each copy prepares the frame's decision from its own vote in phase 3,
  // takes it in phase 4 and applies it in phase 5, so no logic of the
  // sequencer serves two copies. An upset copy is outvoted and repaired.
  logic [3:0] decision_d [3], decision_v [3];
  logic [6:0] place_d [3], place_v [3];
  logic [2:0] place;
  logic       placed;
  logic [1:0] bits_d [3], bits_v [3];
  logic [3:0] act_bits;
  decision_t act;
  logic      last_phase;
  logic      own_first;
  logic      read_go;
  look_t     look;
  logic      compare_match [3];
  logic      crc_match [3], restore_bad [3];
  logic      compare_voted;
  logic [7:0] table_read [3];
  logic [3:0] table_marks [3], kept_marks [3];
  logic [7:0] word_q [3];
  kept_t     kept_d [3], kept_v [3];
  logic      toggle_d [3], toggle_v [3];
  op_t       op_new, op_old, op_issue;

  tmr_reg #(.W(4)) u_decision (.clk(clk_sram), .rst_n(rst_n), .d(decision_d), .v(decision_v));

  // whether the decision takes the drain head or the readout request, held beside it
  logic [1:0] take_d [3], take_v [3], take;

  tmr_reg #(.W(2)) u_take (.clk(clk_sram), .rst_n(rst_n), .d(take_d), .v(take_v));
  tmr_vote #(.W(2)) u_take_vote (.a(take_v[0]), .b(take_v[1]), .c(take_v[2]), .y(take));

  fixed_t fixed_d [3], fixed_v [3];
  fixed_t fixed;

  tmr_reg #(.W($bits(fixed_t))) u_fixed (.clk(clk_sram), .rst_n(rst_n), .d(fixed_d), .v(fixed_v));
  tmr_vote #(.W($bits(fixed_t))) u_fixed_vote (.a(fixed_v[0]), .b(fixed_v[1]), .c(fixed_v[2]), .y(fixed));

  prepared_t prepared_d [3], prepared_v [3];

  tmr_reg #(.W($bits(prepared_t))) u_prepared (.clk(clk_sram), .rst_n(rst_n), .d(prepared_d), .v(prepared_v));

  // A core reset sets start_due, and the first header taken after it starts
  // dump 0. Only the core reset sets it, so it outlives an SRAM reset.
  logic [2:0] core_side_n;
  logic       start_due_d [3], start_due_v [3];

  for (genvar i = 0; i < 3; i++) begin : g_reset
    reset_sync_chain u_core_chain (.clk(clk_sram), .arst(!rst_core_n[i]), .rst_n(core_side_n[i]));
  end

  tmr_reg #(.W(1), .INIT(1'b1)) u_start (.clk(clk_sram), .rst_n(core_side_n), .d(start_due_d), .v(start_due_v));

  tmr_reg #(.W(2)) u_bits (.clk(clk_sram), .rst_n(rst_n), .d(bits_d), .v(bits_v));
  tmr_vote #(.W(4)) u_act (.a(decision_v[0]), .b(decision_v[1]), .c(decision_v[2]), .y(act_bits));

  assign act = decision_t'(act_bits);

  assign own_first = in.head_first && in.head_chan[4] == 1'(INDEX);

  // a readout read needs the request and a free answer register in phase 4 too
  assign read_go = request_valid && answer_free;

  for (genvar i = 0; i < 3; i++) begin : g_next
    inputs_t in_copy;
    look_t look_copy;
    logic [1:0] table_bits;
    logic read_go_copy;
    // Icarus reads no field of an array element, so each element read by field has a net
    /* verilator lint_off UNUSEDSIGNAL */
    state_t own;
    fixed_t fixed_own;
    prepared_t prepared_own;
    kept_t kept_own;
    /* verilator lint_on UNUSEDSIGNAL */

    assign own = v[i];
    assign kept_own = kept_v[i];
    assign fixed_own = fixed_v[i];
    assign prepared_own = prepared_v[i];

    always_comb begin
      in_copy = in;
      in_copy.table_flag = bits_v[i][1];
      in_copy.table_ended = bits_v[i][0];
      in_copy.table_marks = word_q[i][7:4];
      in_copy.kept_landing = kept_own.landing;
      in_copy.kept_buffer = kept_own.landing_buffer;
      in_copy.kept_open = kept_own.open;
      in_copy.kept_used = kept_own.used;
      in_copy.kept_high = kept_own.dump_high;
      in_copy.request_ok = prepared_own.request_seen && request_valid_copy[i];
      in_copy.shadow_pending = shadow_pending[i];
      in_copy.compared = own.phase == 3'd2 && own.kind_old != K_NONE;
      in_copy.match = compare_match[i];
      in_copy.crc_good = crc_match[i] && !restore_bad[i];
      look_copy = look;
      look_copy.request_present = request_valid_copy[i];
      look_copy.retry_due = !compare_match[i] && !op_old.retried;
    end

    sram_table_pick u_table_pick (
      .read_a(table_read[0]),
      .read_b(table_read[1]),
      .read_c(table_read[2]),
      .place(place_v[i][1:0]),
      .bits(table_bits),
      .marks(table_marks[i])
    );

    assign fixed_d[i] = (own.phase == 3'd2) ? fixed_of(v[i], look_copy) : fixed_v[i];
    assign prepared_d[i] = (own.phase == 3'd3) ? prepare(v[i], in, look_copy, fixed_own.valid, start_due_v[i])
                                               : prepared_v[i];
    assign start_due_d[i] = start_due_v[i]
                            && !(decision_t'(decision_v[i]) == D_HEADER && prepared_own.head_start);
    // the readout's handshake comes last, so both outcomes are ready before it
    assign read_go_copy = request_valid_copy[i] && answer_free_copy[i];
    assign decision_d[i] = (own.phase != 3'(FRAME - 2) || own.init) ? 4'(D_NONE)
                         : read_go_copy ? 4'(choose(fixed_v[i], prepared_v[i], 1'b1, head_valid))
                         : 4'(choose(fixed_v[i], prepared_v[i], 1'b0, head_valid));
    assign take_d[i] = {takes_head(decision_t'(decision_d[i])), decision_t'(decision_d[i]) == D_READ};
    assign shadow_take[i] = own.shadow == SH_IDLE && shadow_pending[i] && own.restore_done;
    assign bits_d[i] = place_v[i][6] ? table_bits : bits_v[i];
    assign d[i] = step(v[i], in_copy, decision_t'(decision_v[i]), issued(decision_t'(decision_v[i]), v[i], own_first),
                       prepared_own.last_end, start_due_v[i], prepared_own.head_leave, count_up(v[i]));
  end
  // A datapath copy of the phase, one flip-flop per cycle of the frame, taken
  // from the voted state, so the datapath's many selects by phase need no vote.
  logic [FRAME-1:0] phase_at;

  always_ff @(posedge clk_sram or negedge rst_n_voted)
    if (!rst_n_voted) phase_at <= FRAME'(1);
    else for (int k = 0; k < FRAME; k++) phase_at[k] <= s.phase == 3'((k + FRAME - 1) % FRAME);

  assign last_phase = phase_at[FRAME - 1];

  assign head_take = take[1];
  assign request_take = take[0];

  // ---------------------------------------------------------------------------
  // channel table: three copies in LUT RAM, and every access writes back the vote

  logic [3:0] table_address;
  logic [7:0] table_word;
  logic [3:0] repair;

  // The decision's word is addressed from phase 4 by a register per copy, so
  // an upset address only touches its own copy, which the vote outweighs and
  // the walk repairs. A word is written a cycle after it is read: back as
  // voted, or changed by the decision in phase 5. The cycle after phase 5
  // writes nothing, since its read came before that change.
  // Everything between the vote and a copy's write is that copy's own, down
  // to its write enable, because one register shared by the copies would put
  // an upset into all three tables.
  logic [7:0] table_new [3];
  logic [3:0] written [3];
  logic       table_write [3];
  logic       other_write [3];
  logic [3:0] write_address [3];

  for (genvar i = 0; i < 3; i++) begin : g_place
    /* verilator lint_off UNUSEDSIGNAL */
    state_t own;
    /* verilator lint_on UNUSEDSIGNAL */

    assign own = v[i];

    always_comb begin
      place_d[i] = place_v[i];
      if (own.init) place_d[i] = {own.walk != 4'd15, own.walk + 4'd1, 2'b00};
      else if (own.phase == 3'd3) place_d[i] = {1'b1, place_of(v[i], in)};
      else if (own.phase == 3'd4) place_d[i][5] = !place_v[i][5];
      else if (own.phase == 3'(FRAME - 1)) place_d[i][6] = 1'b0;
    end
  end

  // The walk after a reset reads its words by the place, one step ahead of
  // the walk, so a reset leaves the place at word 0.
  tmr_reg #(.W(7), .INIT(7'b1000000)) u_place (.clk(clk_sram), .rst_n(rst_n), .d(place_d), .v(place_v));
  tmr_vote #(.W(3)) u_place_vote (.a({place_v[0][6], place_v[0][1:0]}), .b({place_v[1][6], place_v[1][1:0]}),
                                  .c({place_v[2][6], place_v[2][1:0]}), .y(place));

  assign placed = place[2];

  for (genvar i = 0; i < 3; i++) begin : g_table
    logic [3:0] read_address;
    /* verilator lint_off UNUSEDSIGNAL */
    state_t own;
    /* verilator lint_on UNUSEDSIGNAL */

    assign own = v[i];

    // The walk after a reset reads and writes the same word in one cycle. The
    // last cycle of a frame reads the decision's word in the other buffer,
    // which the next cycle marks for an end that a header found missing
    // (other_write). The repair read of that cycle is then not written back,
    // because it came before the mark.
    assign read_address = place_v[i][6] ? place_v[i][5:2] : table_address;
    assign write_address[i] = own.init ? own.walk : written[i];
    assign other_write[i] = own.phase == 3'd0 && own.other_due && !bits_v[i][0];
    assign table_write[i] = own.init || other_write[i] || (own.phase != 3'd0 && !(own.phase == 3'd1 && own.end_pending));

    // The last word of the walk is written once more in the cycle after it,
    // from word_q, so word_q holds the kept marks too.
    always_ff @(posedge clk_sram) begin
      written[i] <= read_address;
      word_q[i] <= own.init ? {kept_marks[i], 4'h0} : table_word;
    end

    sram_table u_table (
      .clk(clk_sram),
      .read_address,
      .read_data(table_read[i]),
      .write(table_write[i]),
      .write_address(write_address[i]),
      .write_data(table_new[i])
    );
  end

  tmr_vote #(.W(8)) u_table_vote (.a(table_read[0]), .b(table_read[1]), .c(table_read[2]), .y(table_word));

  // The kept register holds what the walk after a reset needs: the last short
  // integration in progress, which the walk marks as cut, the open dumps, the
  // dump numbers and a landing whose copy had not finished. Only configuration
  // resets it. The state it follows is cleared asynchronously, so each copy
  // takes it through three plain stages and stops taking it once its own
  // reset, sampled by two flip-flops, is seen low. The last stage then still
  // holds a state from before the reset. It also holds during the walk. The
  // toggle flips from the same stages, so it always agrees with the kept
  // landing.
  for (genvar i = 0; i < 3; i++) begin : g_kept
    /* verilator lint_off UNUSEDSIGNAL */
    state_t own;
    kept_t kept;
    /* verilator lint_on UNUSEDSIGNAL */
    sample_t stage [3];
    sample_t last;
    logic [1:0] running;

    assign own = v[i];
    assign kept = kept_v[i];
    assign last = stage[2];

    initial begin
      running = '0;
      for (int k = 0; k < 3; k++) stage[k] = '0;
    end

    always_ff @(posedge clk_sram) begin
      running <= {running[0], rst_n[i]};
      stage[0] <= sample_of(own);
      stage[1] <= stage[0];
      stage[2] <= stage[1];
    end

    assign kept_d[i] = (running[1] && !last.init) ? last.kept : kept_v[i];
    assign toggle_d[i] = toggle_v[i] ^ (running[1] && last.flip);

    always_comb begin
      kept_marks[i] = table_marks[i];
      if (kept.cut_last && own.walk == {kept.cut_buffer, kept.cut_u[4:2]}) kept_marks[i][kept.cut_u[1:0]] = 1'b1;
      if (kept.landing && own.walk[3] == kept.landing_buffer) kept_marks[i] = '0;
    end
  end

  tmr_reg #(.W($bits(kept_t))) u_kept (.clk(clk_sram), .rst_n(3'b111), .d(kept_d), .v(kept_v));

  // readout reads look up their flag in phase 4
  logic [15:0] scrub_word;
  logic        scrub_count;
  logic        scrub_skip;
  logic [5:0]  scrub_channel;
  logic [9:0]  scrub_product;
  logic        scrub_flag;

  // phase 3 looks up a readout request and prepares the decision's word
  logic [3:0] request_address;
  logic [1:0] request_bit, word_bit;

  assign request_address = {request[15], request[14:12]};
  assign request_bit = request[11:10];


  // the request lookup in phase 3 is selected a cycle ahead
  logic lookup;

  always_ff @(posedge clk_sram) lookup <= phase_at[2];

  assign table_address = lookup ? request_address : repair;

  assign word_bit = placed ? place[1:0] : request_bit;
  assign in.table_flag = table_word[{1'b0, word_bit}];
  assign in.table_ended = table_word[{1'b1, word_bit}];

  // What each decision writes into its word is taken in phase 4, since the
  // fields it reads and the place hold through phase 5. Phase 5 then only
  // selects by the decision.
  logic       landed_flag [3], ended_mark [3], header_own [3], header_clear [3], header_mark [3];
  logic [3:0] table_place [3];

  for (genvar i = 0; i < 3; i++) begin : g_change
    /* verilator lint_off UNUSEDSIGNAL */
    state_t own;
    /* verilator lint_on UNUSEDSIGNAL */

    assign own = v[i];

    always_ff @(posedge clk_sram)
      if (own.phase == 3'd4) begin
        landed_flag[i] <= !own.si_spoiled;
        ended_mark[i] <= own.si_last;
        header_own[i] <= in.head_chan[4] == 1'(INDEX);
        header_clear[i] <= in.head_chan[4] == 1'(INDEX) && in.head_first;
        header_mark[i] <= in.head_chan[4] == 1'(INDEX) && in.head_lost && in.head_last;
        for (int k = 0; k < 4; k++) table_place[i][k] <= place_v[i][1:0] == 2'(k);
      end

    always_comb begin
      decision_t copy_act;
      logic change, flag_write, flag_value, ended_write, ended_value;
      copy_act = decision_t'(decision_v[i]);
      change = own.phase == 3'(FRAME - 1);
      flag_write = 1'b0;
      flag_value = 1'b0;
      ended_write = 1'b0;
      ended_value = 1'b0;
      case (copy_act)
        D_COMPLETE, D_CUT, D_ABORT: begin
          flag_write = 1'b1;
          flag_value = copy_act == D_COMPLETE && landed_flag[i];
          ended_write = ended_mark[i];
          ended_value = 1'b1;
        end
        D_SNAP: ended_write = 1'b1;
        D_HEADER: begin
          flag_write = header_clear[i];
          ended_write = header_own[i];
          ended_value = header_mark[i];
        end
        default: ;
      endcase

      // buffer 0's marks are abandoned until the new epoch starts (see step)
      table_new[i] = word_q[i];
      if (start_due_v[i] && !written[i][3]) table_new[i][7:4] = 4'h0;
      for (int k = 0; k < 4; k++) begin
        if (change && table_place[i][k] && flag_write) table_new[i][k] = flag_value;
        if (change && table_place[i][k] && ended_write) table_new[i][4 + k] = ended_value;
        if (other_write[i] && table_place[i][k]) table_new[i][4 + k] = 1'b1;
      end
      if (own.init) table_new[i] = {kept_marks[i], 4'h0};
    end
  end

  logic request_flag;

  always_ff @(posedge clk_sram or negedge rst_n_voted)
    if (!rst_n_voted) repair <= '0;
    else if (!s.init && (phase_at[0] || phase_at[1] || phase_at[2])) repair <= repair + 4'd1;

  always_ff @(posedge clk_sram)
    if (phase_at[3]) request_flag <= in.table_flag;

  // ---------------------------------------------------------------------------
  // sequencer inputs

  assign in.head_header = head[63];
  assign in.head_chan = head[47:42];
  assign in.head_buffer = head[2];
  assign in.head_first = head[1];
  assign in.head_high = head[4];
  assign in.head_last = head[19];
  assign in.head_lost = head[0];
  assign in.head_dump_zero = head[18:3] == 16'h0;
  assign in.fifo_uncorrectable = &drain_uncorrectable;
  assign in.request_ok = 1'b0;
  assign in.shadow_pending = 1'b0;
  assign in.table_marks = 4'h0;
  assign in.kept_landing = 1'b0;
  assign in.kept_buffer = 1'b0;
  assign in.kept_open = 2'b00;
  assign in.kept_used = 2'b00;
  assign in.kept_high = 2'b00;

  // scrub region, registered since the walk moves only at the end of phase 0
  logic [1:0] scrub_area;

  always_ff @(posedge clk_sram)
    scrub_area <= (scrub_word < 16'(BUFFER_WORDS)) ? 2'd0 : (scrub_word < SHADOW_WORD) ? 2'd1 : 2'd2;

  assign look.head_present = head_valid;
  assign look.head_product = head[41:32];
  assign look.request_present = request_valid;
  assign look.request_dump = request[16:15];
  assign look.scrub_idle = !scrub_off && !head_valid;
  assign look.run = run;
  assign look.scrub_count = scrub_count;
  assign look.scrub_area = scrub_area;
  assign look.retry_reads = op_old.access && !op_old.ebr;
  assign look.retry_due = !compare_voted && !op_old.retried;

  // ---------------------------------------------------------------------------
  // addresses prepared in phase 3

  function automatic logic [15:0] codeword(input logic buffer, input logic [4:0] u, input logic [9:0] product);
    logic [5:0] n;
    n = {buffer, u};
    return ({n, 10'h0} >> 1) + {5'h0, n, 5'h0} + {6'h0, product};
  endfunction

  logic [15:0] rmw_word, read_word;

  always_ff @(posedge clk_sram)
    if (phase_at[3]) begin
      rmw_word <= codeword(s.si_buffer, s.si_u, head[41:32]);
      read_word <= codeword(request[15], request[14:10], request[9:0]);
    end

  // Scrub walk over the ready buffers, or both buffers while stopped, the
  // shadow and the count RAM. An upset here only moves the walk, so it is
  // datapath.

  always_comb begin
    scrub_skip = 1'b0;
    if (!scrub_count) begin
      if (scrub_word < 16'(BUFFER_WORDS)) scrub_skip = !s.ready[0] && run;
      else if (scrub_word < SHADOW_WORD) scrub_skip = !s.ready[1] && run;
      else scrub_skip = !s.shadow_valid;
    end
  end


  // The walk steps at the end of phase 0 from an enable and a skip taken in
  // the last phase, so the voted decision drives one flip-flop and not the
  // walk's 33. Its position is read from phase 2 on, so the later step
  // changes no operation.
  logic scrub_step, scrub_jump;

  always_ff @(posedge clk_sram or negedge rst_n_voted)
    if (!rst_n_voted) begin
      scrub_step <= 1'b0;
      scrub_jump <= 1'b0;
    end else begin
      scrub_step <= last_phase && (act == D_SCRUB || (act == D_NONE && scrub_skip && !s.init));
      scrub_jump <= scrub_skip;
    end

  always_ff @(posedge clk_sram or negedge rst_n_voted)
    if (!rst_n_voted) begin
      scrub_word <= '0;
      scrub_count <= 1'b0;
      scrub_channel <= '0;
      scrub_product <= '0;
    end else if (scrub_step) begin
      if (scrub_count) begin
        scrub_word <= (scrub_word[5:0] == 6'd63) ? 16'h0 : scrub_word + 16'd1;
        if (scrub_word[5:0] == 6'd63) scrub_count <= 1'b0;
      end else if (scrub_jump) begin
        if (scrub_word < 16'(BUFFER_WORDS)) begin
          scrub_word <= 16'(BUFFER_WORDS);
          scrub_channel <= 6'd32;
          scrub_product <= '0;
        end else if (scrub_word < SHADOW_WORD) scrub_word <= SHADOW_WORD;
        else begin
          scrub_word <= '0;
          scrub_count <= 1'b1;
          scrub_channel <= '0;
          scrub_product <= '0;
        end
      end else if (scrub_word >= SHADOW_WORD + 16'd1) begin
        scrub_word <= '0;
        scrub_count <= 1'b1;
        scrub_channel <= '0;
        scrub_product <= '0;
      end else begin
        scrub_word <= scrub_word + 16'd1;
        scrub_product <= (scrub_product == LAST_SUM - 10'd1) ? 10'h0 : scrub_product + 10'd1;
        if (scrub_product == LAST_SUM - 10'd1) scrub_channel <= scrub_channel + 6'd1;
      end
    end

  // The scrubber counts an error only in a word whose channel holds sums of
  // its buffer's dump, so the never-written words of a partly written dump
  // count nowhere. The flags come from a fourth copy of the channel table
  // that follows the writes of copy 0, the table's walk included, and only
  // decides whether an error counts.
  (* ram_style = "distributed" *)
  logic [3:0] scrub_flags [16];
  logic [3:0] scrub_flag_word;

  initial for (int k = 0; k < 16; k++) scrub_flags[k] = '0;

  always_ff @(posedge clk_sram)
    if (table_write[0]) scrub_flags[write_address[0]] <= table_new[0][3:0];

  assign scrub_flag_word = scrub_flags[scrub_channel[5:2]];

  always_ff @(posedge clk_sram) scrub_flag <= scrub_flag_word[scrub_channel[1:0]];

  // ---------------------------------------------------------------------------
  // operation issue


  // The word of the operation and whether it reads the SRAM are chosen in
  // phase 4, as each copy chooses its decision, and go to the pins in phase 5
  // without passing the decision's vote. The datapath prepares its own copy
  // of the plan in phase 3 from the voted state, so phase 4 reads registers
  // without a vote.
  logic [15:0] issue_word;

  function automatic logic [15:0] word_of(input decision_t dec);
    case (dec)
      D_RETRY: return op_old.word;
      D_SHADOW_READ: return SHADOW_WORD + {15'h0, s.shadow == SH_READ1};
      D_CLEAR: return {10'h0, s.clear_index};
      D_COMPLETE, D_CUT, D_ABORT: return {10'h0, s.si_buffer, s.si_u};
      D_HEADER: return {10'h0, head[2], head[47], head[45:42]};
      D_SHADOW_WRITE: return SHADOW_WORD + {15'h0, s.shadow == SH_WRITE1};
      D_SNAP: return {10'h0, s.snap_buffer, s.snap_u};
      D_READ: return read_word;
      D_SUM: return rmw_word;
      D_SCRUB: return scrub_count ? {10'h0, scrub_word[5:0]} : scrub_word;
      default: return '0;
    endcase
  endfunction

  typedef enum logic [2:0] {
    W_NONE,
    W_FIXED,
    W_READ,
    W_HEAD,
    W_SUM,
    W_SCRUB
  } source_t;

  /* verilator lint_off UNUSEDSIGNAL */
  prepared_t   voted_plan;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] fixed_word, head_word, scrub_issue_word;
  fixed_t      plan_fixed;
  prepared_t   plan;
  logic [15:0] word_go, word_stay;

  // the datapath uses neither head_start nor head_leave
  assign voted_plan = prepare(s, in, look, fixed.valid, 1'b0);

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic source_t source_of(input fixed_t f, input prepared_t p, input logic go,
                                        input logic head_present);
    if (f.valid) return W_FIXED;
    if (p.read_first && go) return W_READ;
    if (p.head_cand && head_present && p.head_decision == 4'(D_SUM)) return W_SUM;
    if (p.head_cand && head_present) return W_HEAD;
    if (p.read_later && go) return W_READ;
    if (p.scrub) return W_SCRUB;
    return W_NONE;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // The fixed decision's word is taken in phase 3 from the voted decision,
  // which the copies hold from phase 2, and the shadow's word from the state
  // in phase 2, as the decision saw it.
  logic shadow_second;

  always_ff @(posedge clk_sram)
    if (phase_at[2]) shadow_second <= s.shadow == SH_READ1 || s.shadow == SH_WRITE1;

  // A readout read reads the SRAM only if its channel's flag is set, which
  // the table gives in phase 3 and request_flag holds in phase 4.
  always_ff @(posedge clk_sram)
    if (phase_at[3]) begin
      case (decision_t'(fixed.decision))
        D_RETRY: fixed_word <= op_old.word;
        D_SHADOW_READ, D_SHADOW_WRITE: fixed_word <= SHADOW_WORD + {15'h0, shadow_second};
        D_CLEAR: fixed_word <= {10'h0, s.clear_index};
        D_COMPLETE: fixed_word <= {10'h0, s.si_buffer, s.si_u};
        D_SNAP: fixed_word <= {10'h0, s.snap_buffer, s.snap_u};
        default: fixed_word <= '0;
      endcase
      // a header's word is its own when no short integration runs, else that one's (cut or abort)
      head_word <= !in.head_header ? 16'h0 : !s.busy ? word_of(D_HEADER) : word_of(D_CUT);
      scrub_issue_word <= word_of(D_SCRUB);
      plan_fixed <= fixed;
      plan <= voted_plan;
    end

  function automatic logic [15:0] word_from(input source_t source);
    case (source)
      W_FIXED: return fixed_word;
      W_READ: return read_word;
      W_HEAD: return head_word;
      W_SUM: return rmw_word;
      W_SCRUB: return scrub_issue_word;
      default: return '0;
    endcase
  endfunction

  // the readout's handshake comes last, so both outcomes are ready before it
  assign word_go = word_from(source_of(plan_fixed, plan, 1'b1, head_valid));
  assign word_stay = word_from(source_of(plan_fixed, plan, 1'b0, head_valid));

  always_ff @(posedge clk_sram)
    if (phase_at[4]) issue_word <= s.init ? '0 : read_go ? word_go : word_stay;

  always_comb begin
    op_issue = '0;
    case (act)
      // a retry is taken in the frame of its compare, while op_old still holds it
      D_RETRY: begin
        op_issue = op_old;
        op_issue.retried = 1'b1;
      end
      D_SHADOW_READ: begin
        op_issue.access = 1'b1;
        op_issue.add = 1'b1;
      end
      D_CLEAR: begin
        op_issue.ebr = 1'b1;
      end
      // a spoiled short integration moves the summed count to the dropped one
      D_COMPLETE, D_CUT, D_ABORT: begin
        op_issue.ebr = 1'b1;
        op_issue.access = 1'b1;
        op_issue.add = 1'b1;
        op_issue.spoil = act != D_COMPLETE || s.si_spoiled;
        op_issue.addend_re = {15'h0, !op_issue.spoil};
        op_issue.addend_im = {15'h0, op_issue.spoil && s.si_failed};
      end
      D_HEADER: begin
        op_issue.ebr = 1'b1;
      end
      D_SNAP: begin
        op_issue.ebr = 1'b1;
        op_issue.access = 1'b1;
        op_issue.add = 1'b1;
        op_issue.snap = 1'b1;
      end
      D_READ: begin
        if (request[15]) op_issue.stale = !s.ready[1] || s.dump_high[1] != request[16];
        else op_issue.stale = !s.ready[0] || s.dump_high[0] != request[16];
        op_issue.zero = !request_flag;
        op_issue.access = !op_issue.stale && !op_issue.zero;
        op_issue.add = 1'b1;
      end
      D_SUM: begin
        op_issue.access = s.si_add;
        op_issue.add = s.si_add;
        op_issue.addend_re = head[31:16];
        op_issue.addend_im = head[15:0];
      end
      D_SCRUB: begin
        op_issue.ebr = scrub_count;
        op_issue.access = 1'b1;
        op_issue.add = 1'b1;
        op_issue.snap = scrub_count && !s.snap_copy && (scrub_word[5] ? s.ready[1] : s.ready[0])
                        && scrub_word[5] == s.snap_buffer;
        op_issue.refresh = op_issue.snap;
        op_issue.quiet = !scrub_count && scrub_area != 2'd2 && !scrub_flag;
      end
      default: ;
    endcase
    op_issue.word = issue_word;
  end

  always_ff @(posedge clk_sram)
    if (last_phase) begin
      op_old <= op_new;
      op_new <= op_issue;
    end

  // ---------------------------------------------------------------------------
  // two copies of the add stage; the bus takes the majority of three word indices

  logic [63:0] decoded, sum_a, sum_b;
  logic [15:0] word_new_a, word_new_b, word_old_a, word_old_b;
  logic        add_load;

  assign add_load = phase_at[0];

  sram_copy u_copy_a (
    .clk(clk_sram), .frame_start(last_phase), .issue_word(op_issue.word), .decode_load(last_phase),
    .decoded, .decode_add(op_new.add), .add_load, .spoil(op_old.spoil), .addend_re(op_old.addend_re),
    .addend_im(op_old.addend_im), .word_new(word_new_a), .word_old(word_old_a), .sum(sum_a)
  );

  sram_copy u_copy_b (
    .clk(clk_sram), .frame_start(last_phase), .issue_word(op_issue.word), .decode_load(last_phase),
    .decoded, .decode_add(op_new.add), .add_load, .spoil(op_old.spoil), .addend_re(op_old.addend_re),
    .addend_im(op_old.addend_im), .word_new(word_new_b), .word_old(word_old_b), .sum(sum_b)
  );

  logic [15:0] word_new, word_old;

  tmr_vote #(.W(16)) u_word_new (.a(op_new.word), .b(word_new_a), .c(word_new_b), .y(word_new));
  tmr_vote #(.W(16)) u_word_old (.a(op_old.word), .b(word_old_a), .c(word_old_b), .y(word_old));

  // ---------------------------------------------------------------------------
  // SRAM pins

  logic reads_sram_issue;
  logic write_go, write_sram, write_ebr;
  logic [71:0] hold;

  // whether the operation about to issue reads the SRAM, decided with it
  logic issue_reads;

  always_ff @(posedge clk_sram)
    issue_reads <= !s.init && (read_go ? reads_of(plan_fixed, plan, 1'b1, head_valid, request_flag)
                                       : reads_of(plan_fixed, plan, 1'b0, head_valid, request_flag));

  assign reads_sram_issue = issue_reads;
  assign write_sram = write_go && !op_old.ebr;
  assign write_ebr = write_go && op_old.ebr;

  // Reads go out in the first two cycles of a frame and writes in the fourth
  // and fifth, so the data pins turn round with a free cycle each way. The
  // odd half of a command follows its even half from the pins' own record,
  // and the data follow each write command two edges later, when the SRAM
  // takes them. A reset holds the frame in phase 0 and clears write_go, so
  // it stops new commands on the next edge and still finishes the command in
  // flight.
  logic        command, command_write, command_odd;
  logic [16:0] command_address;
  logic        read_odd_due;
  logic [1:0]  write_due, write_odd;

  always_comb begin
    command = 1'b0;
    command_write = 1'b0;
    command_odd = 1'b0;
    command_address = '0;
    if (read_odd_due) begin
      command = 1'b1;
      command_odd = 1'b1;
      command_address = {word_new, 1'b1};
    end else if (write_due[0] && !write_odd[0]) begin
      command = 1'b1;
      command_write = 1'b1;
      command_odd = 1'b1;
      command_address = {word_old, 1'b1};
    end else if (phase_at[5] && reads_sram_issue) begin
      command = 1'b1;
      command_address = {issue_word, 1'b0};
    end else if (phase_at[2] && write_sram) begin
      command = 1'b1;
      command_write = 1'b1;
      command_address = {word_old, 1'b0};
    end
  end

  always_ff @(posedge clk_sram) begin
    read_odd_due <= command && !command_write && !command_odd;
    write_due <= {write_due[0], command_write};
    write_odd <= {write_odd[0], command_odd};
  end

  initial begin
    read_odd_due = 1'b0;
    write_due = '0;
    write_odd = '0;
  end

  // The pin registers go into the I/O cells (syn_useioff), so they take no
  // reset and no enable, and every enable flip-flop drives the T input of its
  // own pad. The pins thus change only on clk_sram edges, as the clock that
  // the SRAM sees does.
  //
  // oe_n follows two registers of their own, which take the voted reset as
  // data, so oe_n rises on the third edge after the reset starts and falls on
  // the third after it ends. The voted reset comes from one voter for both
  // controllers and the framer, and its route to the pads took more than a
  // cycle, as data and as the reset of a flip-flop alike. The first register
  // resolves the reset's asynchronous start.
  logic [1:0] pin_run;

  initial pin_run = '0;

  always_ff @(posedge clk_sram) pin_run <= {pin_run[0], rst_n_voted};

  (* syn_useioff *) logic [16:0] pin_address;
  (* syn_useioff *) logic        pin_select_n, pin_write_n, pin_output_n;
  (* syn_useioff *) logic [35:0] pin_data;
  logic [35:0] pin_release;

  initial begin
    pin_address = '0;
    pin_select_n = 1'b1;
    pin_write_n = 1'b1;
    pin_output_n = 1'b1;
    pin_data = '0;
  end

  always_ff @(posedge clk_sram) begin
    pin_address <= command_address;
    pin_select_n <= !command;
    pin_write_n <= !command_write;
    pin_output_n <= !pin_run[1];
    pin_data <= write_odd[1] ? hold[71:36] : hold[35:0];
  end

  for (genvar i = 0; i < 36; i++) begin : g_release
    (* syn_useioff *) logic released;

    initial released = 1'b1;

    always_ff @(posedge clk_sram) released <= !write_due[1];

    assign pin_release[i] = released;
  end

  assign sram_a = pin_address;
  assign sram_ce_n = pin_select_n;
  assign sram_we_n = pin_write_n;
  assign sram_oe_n = pin_output_n;
  assign sram_dq_o = pin_data;
  assign sram_dq_release = pin_release;
  assign sram_dq_oe = !pin_release[0];
  assign sram_adv_n = 1'b0;

  if (FORWARD_CLOCK) begin : g_clock
    ODDRX1F u_clock (.SCLK(clk_sram), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sram_clk));
  end else begin : g_no_clock
    assign sram_clk = 1'b0;
  end

  // Read capture at the SRAM's phase, then into clk_sram. An I/O cell has one
  // clock for its input and output registers, and the data pins' output
  // registers take clk_sram, so the capture flip-flops stay in the logic
  // tiles and their pad delay is held to the budget by the flow.
  logic [35:0] captured;

  always_ff @(posedge clk_cap)
    captured <= sram_dq_i;

  // ---------------------------------------------------------------------------
  // summed counts in block RAM, one codeword in two words

  (* ram_style = "block" *)
  logic [35:0] count_ram [128];
  logic [6:0]  count_address;
  logic        count_write;
  logic [35:0] count_data, count_q, count_word;

  // hold is steady from phase 2 to the next phase 1, so the writes take it directly
  assign count_data = phase_at[5] ? hold[71:36] : hold[35:0];

  initial for (int i = 0; i < 128; i++) count_ram[i] = '0;

  // Reads in phases 1 and 2 and writes in phases 4 and 5, all set up a cycle
  // ahead. The block RAM can be placed far from the decoder, so each half
  // waits a cycle in count_word before the decoder takes it in phase 3 or 4.
  always_ff @(posedge clk_sram) begin
    count_write <= 1'b0;
    case (1'b1)
      phase_at[0]: count_address <= {word_new[5:0], 1'b0};
      phase_at[1]: count_address <= {word_new[5:0], 1'b1};
      phase_at[3]: begin
        count_address <= {word_old[5:0], 1'b0};
        count_write <= write_ebr;
      end
      phase_at[4]: begin
        count_address <= {word_old[5:0], 1'b1};
        count_write <= write_ebr;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk_sram) begin
    if (count_write) count_ram[count_address] <= count_data;
    count_q <= count_ram[count_address];
  end

  always_ff @(posedge clk_sram) count_word <= count_q;

  // ---------------------------------------------------------------------------
  // decode, add, compare, encode

  // The decode of the (72,64) code is split: the even half's share of the
  // syndrome is taken in phase 4 as it arrives, the rest and the correction in
  // phase 5. The syndrome used is registered and taken again from the held
  // halves in phase 0, and a difference counts as a compare mismatch, so an
  // upset of the shared syndrome or halves leads to a retry.
  logic [35:0] read_half, even_half;
  logic [7:0]  syndrome_even, syndrome, syndrome_used;
  logic [63:0] flip;
  logic        decoded_corrected, decoded_uncorrectable;
  logic        flag_corrected, flag_uncorrectable;
  logic        syndrome_ok;

  always_ff @(posedge clk_sram) begin
    if (phase_at[3] || phase_at[4]) read_half <= op_new.ebr ? count_word : captured;
    if (phase_at[4]) begin
      even_half <= read_half;
      syndrome_even <= syndrome_of({28'h0, read_half});
    end
    if (last_phase) syndrome_used <= syndrome;
    if (phase_at[0]) begin
      syndrome_ok <= (syndrome_of({read_half[27:0], even_half}) ^ read_half[35:28]) == syndrome_used;
      flag_corrected <= decoded_corrected;
      flag_uncorrectable <= decoded_uncorrectable;
    end
  end

  assign syndrome = syndrome_even ^ syndrome_of({read_half[27:0], 36'h0}) ^ read_half[35:28];

  always_comb
    for (int j = 0; j < 64; j++)
      flip[j] = syndrome == column_of(j);

  assign decoded = {read_half[27:0], even_half} ^ flip;

  assign decoded_corrected = syndrome_used != 8'h00 && correctable_of(syndrome_used);
  assign decoded_uncorrectable = syndrome_used != 8'h00 && !correctable_of(syndrome_used);

  // shadow record and its CRC
  logic [31:0] crc;
  logic [63:0] encode_in;
  logic [71:0] encoded;

  // Encoder input chosen in phase 0 for the encode in phase 1. The record's
  // half is registered then too, so that its crossing from the register file
  // ends at a flip-flop and not behind the encoder. A register write that
  // meets the sample has a strobe of its own, which writes the record again.
  logic        encode_shadow, encode_high;
  logic [63:0] shadow_half;

  always_ff @(posedge clk_sram)
    if (phase_at[0]) begin
      encode_shadow <= s.kind_old == K_SHADOW_WRITE;
      encode_high <= op_old.word[0];
      shadow_half <= {shadow_data[63:32], op_old.word[0] ? shadow_data[95:64] : shadow_data[31:0]};
    end

  always_comb begin
    encode_in = sum_a;
    if (encode_shadow) encode_in = encode_high ? {~crc, shadow_half[31:0]} : shadow_half;
  end

  secded72_enc u_encode (.data(encode_in), .code(encoded));

  logic match, compared, accessed;

  assign match = sum_a == sum_b && syndrome_ok;
  assign compared = phase_at[1] && s.kind_old != K_NONE;
  assign accessed = s.kind_old != K_NONE && op_old.access;

  // write decision of the operation issued last frame
  logic go;

  always_comb begin
    go = 1'b0;
    case (s.kind_old)
      K_RMW, K_COUNT: go = match && !(op_old.add && flag_uncorrectable);
      K_SCRUB: go = match && flag_corrected && !flag_uncorrectable;
      K_SHADOW_WRITE: go = 1'b1;
      default: ;
    endcase
  end

  always_ff @(posedge clk_sram or negedge rst_n_voted)
    if (!rst_n_voted) write_go <= 1'b0;
    else if (phase_at[1]) write_go <= go;
    else if (phase_at[0]) write_go <= 1'b0;

  always_ff @(posedge clk_sram)
    if (phase_at[1]) hold <= encoded;

  // The sequencer takes the compare a cycle later from a register, which
  // keeps the 64-bit compare out of its next state. Each copy holds its own,
  // and the datapath's choice of the retry word takes their vote.
  for (genvar i = 0; i < 3; i++) begin : g_match
    /* verilator lint_off UNUSEDSIGNAL */
    state_t own;
    /* verilator lint_on UNUSEDSIGNAL */

    assign own = v[i];

    always_ff @(posedge clk_sram)
      if (own.phase == 3'd1) compare_match[i] <= match;
  end

  tmr_vote #(.W(1)) u_match_vote (.a(compare_match[0]), .b(compare_match[1]), .c(compare_match[2]),
                                  .y(compare_voted));

  assign in.compared = compared;
  assign in.match = compare_voted;
  assign in.retried = op_old.retried;

  // readout answers
  assign answer_valid = phase_at[1] && s.kind_old == K_READ;
  assign answer_data = (op_old.zero || op_old.stale) ? 64'h0 : sum_a;
  assign answer_corrected = accessed && flag_corrected;
  assign answer_uncorrectable = accessed && (flag_uncorrectable || !match);
  assign answer_stale = op_old.stale;

  // Counts of the landed dump. No dump is longer than 7692 short integrations,
  // so 13 bits hold both counts. The snapshot's channel is registered in
  // phase 0 and its counts are taken from the sum in phase 1.
  logic       snap_now, snap_refresh;
  logic [5:0] snap_channel;
  logic       readout_sync;
  logic       held_corrected, held_uncorrectable;

  always_ff @(posedge clk_sram) begin
    snap_now <= phase_at[0] && s.kind_old == K_SCRUB && op_old.snap;
    snap_refresh <= op_old.refresh;
    snap_channel <= op_old.word[5:0];
  end

  sync_bits #(.W(1), .INIT(1'b1)) u_readout_sync (
    .clk(clk_sram), .rst_n(rst_n_voted), .d(readout), .q(readout_sync)
  );

  held_counts u_held (
    .clk_sram,
    .rst_n(rst_n_voted),
    .snap(snap_now),
    .snap_refresh,
    .snap_channel,
    .snap_summed(sum_a[12:0]),
    .snap_dropped(sum_a[44:32]),
    .readout(readout_sync),
    .counting(compared),
    .corrected(held_corrected),
    .uncorrectable(held_uncorrectable),
    .clk_ctrl,
    .read_channel(held_channel),
    .read_word(held_word)
  );

  // restore record
  logic [47:0] restore_low;
  logic [15:0] restore_lanes;
  logic [31:0] restore_crc;
  logic        restore_lost, restore_parity;

  always_ff @(posedge clk_sram)
    if (phase_at[1] && s.kind_old == K_SHADOW_READ) begin
      if (!op_old.word[0]) begin
        restore_low <= sum_a[47:0];
        restore_parity <= ^sum_a[47:0];
        restore_lost <= flag_uncorrectable;
      end else begin
        restore_lanes <= sum_a[15:0];
        restore_crc <= sum_a[63:32];
        restore_parity <= restore_parity ^ (^sum_a[15:0]);
        restore_lost <= restore_lost || flag_uncorrectable;
      end
    end

  assign in.restore_lost = restore_lost;

  // Bit 95 makes the record's ones even, so that the register file can refuse
  // a record upset after the CRC has taken its bits.
  assign restore_data = {restore_parity, 15'h0, restore_lanes, 16'h0, restore_low};

  // serial CRC-32 of the record, bit 0 of byte 0 first, each bit selected a cycle ahead
  logic crc_bit, crc_go, crc_first;

  // The record goes through a 16-bit window that shifts a bit a cycle and
  // takes the next 16 bits of the record every 16 cycles, by a count of its
  // own, so no select by the sequencer's count is needed. The window takes the
  // first 16 bits in every cycle before the CRC starts. Both records are held
  // while their CRC runs.
  // The record of a later group is chosen by a register of its own, since
  // the first reload comes 16 cycles after the start.
  logic [15:0] crc_window;
  logic [3:0]  crc_index;
  logic [2:0]  crc_group;
  logic        crc_running, crc_writing;
  logic [15:0] crc_first_bits, crc_group_bits;

  assign crc_running = s.shadow == SH_CRC_WRITE || s.shadow == SH_CRC_READ;
  assign crc_first_bits = (s.shadow == SH_DELAY) ? shadow_data[15:0] : restore_data[15:0];

  always_comb begin
    logic [95:0] record;
    record = crc_writing ? shadow_data : {16'h0, restore_data[79:0]};
    crc_group_bits = '0;
    for (int g = 1; g < 6; g++)
      if (crc_group == 3'(g)) crc_group_bits = record[16 * g +: 16];
  end

  always_ff @(posedge clk_sram) begin
    if (!crc_running) crc_window <= crc_first_bits;
    else if (crc_index == 4'd15) crc_window <= crc_group_bits;
    else crc_window <= {1'b0, crc_window[15:1]};
    crc_writing <= s.shadow == SH_CRC_WRITE;
    crc_index <= crc_running ? crc_index + 4'd1 : 4'd0;
    if (!crc_running) crc_group <= 3'd1;
    else if (crc_index == 4'd15) crc_group <= crc_group + 3'd1;
  end

  always_ff @(posedge clk_sram) begin
    crc_bit <= crc_window[0];
    crc_go <= s.shadow == SH_CRC_WRITE || (s.shadow == SH_CRC_READ && s.count <= 7'd95);
    crc_first <= s.count == '0;
  end

  logic [31:0] crc_next;

  always_comb begin
    logic [31:0] c;
    c = crc_first ? 32'hFFFFFFFF : crc;
    crc_next = crc_go ? {1'b0, c[31:1]} ^ ({32{c[0] ^ crc_bit}} & 32'hEDB88320) : crc;
  end

  always_ff @(posedge clk_sram) crc <= crc_next;

  // The compare with the record's CRC is taken from the next value, so the
  // check cycle reads a register. Each sequencer copy holds its own compare
  // and its own bad-word flag, enabled by its own state.
  for (genvar i = 0; i < 3; i++) begin : g_restore
    /* verilator lint_off UNUSEDSIGNAL */
    state_t own;
    /* verilator lint_on UNUSEDSIGNAL */

    assign own = v[i];

    always_ff @(posedge clk_sram) begin
      if (own.phase == 3'd1 && own.kind_old == K_SHADOW_READ)
        restore_bad[i] <= (op_old.word[0] && restore_bad[i]) || flag_uncorrectable || !match;
      if (own.shadow == SH_CRC_READ) crc_match[i] <= ~crc_next == restore_crc;
    end
  end

  assign in.crc_good = 1'b0;

  // Restore levels into the control domain, done a cycle after ok. Copy i
  // of the synchronizer takes copy i of the state and feeds copy i of the
  // register file, and its flip-flops start at zero from configuration,
  // because the register file samples them before the control reset ends.
  logic [1:0] restore_level [3], restore_sync [3];

  for (genvar i = 0; i < 3; i++) begin : g_restore_level
    /* verilator lint_off UNUSEDSIGNAL */
    state_t own;
    /* verilator lint_on UNUSEDSIGNAL */

    assign own = v[i];
    assign restore_level[i] = {own.restore_done, own.restore_ok};
    assign restore_done[i] = restore_sync[i][1];
    assign restore_ok[i] = restore_sync[i][0];
  end

  sync_bits_tmr #(.W(2)) u_restore (
    .clk(clk_ctrl), .rst_n(rst_ctrl_n), .d(restore_level), .v(restore_sync)
  );

  // The toggle is reset only by configuration, because a level change at an
  // SRAM reset would read as a landed dump on the far side. It flips from the
  // kept register's stages (g_kept).
  tmr_reg #(.W(1)) u_toggle (.clk(clk_sram), .rst_n(3'b111), .d(toggle_d), .v(toggle_v));
  tmr_vote #(.W(1)) u_toggle_vote (.a(toggle_v[0]), .b(toggle_v[1]), .c(toggle_v[2]), .y(dump_ready_toggle));

  // ---------------------------------------------------------------------------
  // error pulses

  always_ff @(posedge clk_sram or negedge rst_n_voted)
    if (!rst_n_voted) begin
      corrected <= 1'b0;
      uncorrectable <= 1'b0;
      compare_mismatch <= 1'b0;
      retry_failed <= 1'b0;
    end else begin
      corrected <= (compared && accessed && flag_corrected && !op_old.quiet) || held_corrected;
      uncorrectable <= (compared && accessed && flag_uncorrectable && !op_old.quiet) || held_uncorrectable;
      compare_mismatch <= compared && !match;
      retry_failed <= compared && !match && op_old.retried;
    end

  assign fifo_corrected = {1'b0, drain_corrected};
  assign fifo_uncorrectable = {1'b0, &drain_uncorrectable};

endmodule

// A sequencer copy picks its flag and ended bits from each of the three table
// reads by its own place and votes them, and votes the word's ended marks.
// The module is kept because synthesis would otherwise vote the reads once
// for all three copies.
(* keep_hierarchy *)
module sram_table_pick (
  input  logic [7:0] read_a,
  input  logic [7:0] read_b,
  input  logic [7:0] read_c,
  input  logic [1:0] place,
  output logic [1:0] bits,
  output logic [3:0] marks
);

  logic [1:0] a, b, c;

  assign a = {read_a[{1'b0, place}], read_a[{1'b1, place}]};
  assign b = {read_b[{1'b0, place}], read_b[{1'b1, place}]};
  assign c = {read_c[{1'b0, place}], read_c[{1'b1, place}]};
  assign bits = (a & b) | (a & c) | (b & c);

  // ended marks of the whole word, for the walk after a reset
  assign marks = (read_a[7:4] & read_b[7:4]) | (read_a[7:4] & read_c[7:4]) | (read_b[7:4] & read_c[7:4]);

endmodule

// Held counts of the landed dumps, one word per channel of this controller and
// buffer. A word keeps the 26 count bits under the (72,64) code, shortened by the data
// bits that are always zero. The controller writes a channel's word at its
// snapshot and the framer reads it by channel in the control domain, a cycle
// after the address. A sweep reads the words in the other SRAM cycles and
// writes back a word found corrected, or one found uncorrectable as an empty
// channel with every integration dropped, so each bad word is counted once.
module held_counts (
  input  logic        clk_sram,
  input  logic        rst_n,
  input  logic        snap,
  input  logic        snap_refresh,
  input  logic [5:0]  snap_channel,
  input  logic [12:0] snap_summed,
  input  logic [12:0] snap_dropped,
  input  logic        readout,
  input  logic        counting,
  output logic        corrected,
  output logic        uncorrectable,

  input  logic        clk_ctrl,
  input  logic [5:0]  read_channel,
  output logic [33:0] read_word
);

  // Snapshot, written the cycle after it is taken. The scrubber's refresh of
  // a landed dump's counts waits while the framer reads out, like the
  // sweep's repairs, because a read beside a write of the same word on the
  // other port returns no defined data. A landing's snapshot always writes.
  logic        snap_write;
  logic [5:0]  snap_address;
  logic [25:0] snap_counts;
  // verilator lint_off UNUSEDSIGNAL
  // the zero data bits are not stored
  logic [71:0] snap_code, repair_code, sweep_check;
  logic [63:0] sweep_flip;
  // verilator lint_on UNUSEDSIGNAL

  always_ff @(posedge clk_sram) begin
    snap_write <= snap && !(snap_refresh && readout);
    if (snap) begin
      snap_address <= snap_channel;
      snap_counts <= {snap_dropped, snap_summed};
    end
  end

  secded72_enc u_snap_encode (
    .data({19'h0, snap_counts[25:13], 19'h0, snap_counts[12:0]}), .code(snap_code)
  );

  (* ram_style = "block", no_rw_check *) logic [33:0] store [64];
  logic [5:0]  address, sweep_channel, repair_channel;
  logic        write, repair_write;
  logic [33:0] write_word, repair_word, sweep_q, sweep_word;

  initial for (int u = 0; u < 64; u++) store[u] = '0;

  always_ff @(posedge clk_ctrl)
    read_word <= store[read_channel];

  assign write = snap_write || repair_write;
  assign write_word = snap_write ? {snap_code[71:64], snap_code[44:32], snap_code[12:0]} : repair_word;
  assign address = snap_write ? snap_address : repair_write ? repair_channel : sweep_channel;

  always_ff @(posedge clk_sram) begin
    if (write) store[address] <= write_word;
    sweep_q <= store[address];
  end

  // Sweep. A word read is registered, its syndrome taken in the next cycle
  // and its correction in the one after, and it is written back four cycles
  // after its read. A snapshot write cancels the reads in flight, so a
  // write-back never replaces a newer count.
  logic        sweep_read, sweep_held, sweep_checked, repair, repair_uncorrectable;
  logic [5:0]  sweep_read_channel, sweep_held_channel, checked_channel;
  logic [7:0]  checked_syndrome;
  logic [25:0] checked_counts, repair_counts;
  logic        sweep_corrected, sweep_uncorrectable;

  always_ff @(posedge clk_sram or negedge rst_n)
    if (!rst_n) begin
      sweep_channel <= '0;
      sweep_read <= 1'b0;
      sweep_held <= 1'b0;
      sweep_checked <= 1'b0;
      repair <= 1'b0;
    end else begin
      if (!write) sweep_channel <= sweep_channel + 6'd1;
      sweep_read <= !write;
      sweep_held <= sweep_read && !snap_write;
      sweep_checked <= sweep_held && !snap_write;
      repair <= sweep_checked && !snap_write && (sweep_corrected || sweep_uncorrectable);
    end

  secded72_enc u_sweep_check (
    .data({19'h0, sweep_word[25:13], 19'h0, sweep_word[12:0]}), .code(sweep_check)
  );

  // The syndrome alone through the decoder gives the bits to flip.
  secded72_dec u_sweep_decode (
    .code({checked_syndrome, 64'h0}), .data(sweep_flip), .corrected(sweep_corrected),
    .uncorrectable(sweep_uncorrectable)
  );

  always_ff @(posedge clk_sram) begin
    sweep_read_channel <= sweep_channel;
    sweep_held_channel <= sweep_read_channel;
    checked_channel <= sweep_held_channel;
    repair_channel <= checked_channel;
    sweep_word <= sweep_q;
    checked_syndrome <= sweep_check[71:64] ^ sweep_word[33:26];
    checked_counts <= sweep_word[25:0];
    repair_uncorrectable <= sweep_uncorrectable;
    repair_counts <= checked_counts ^ {sweep_flip[44:32], sweep_flip[12:0]};
  end

  // An uncorrectable word is written back with its dropped count full. The
  // choice follows the register, because the flag comes out of the decoder
  // later than the flipped bits.
  logic [25:0] repair_value;

  assign repair_value = repair_uncorrectable ? {13'h1FFF, 13'h0} : repair_counts;

  secded72_enc u_repair_encode (
    .data({19'h0, repair_value[25:13], 19'h0, repair_value[12:0]}), .code(repair_code)
  );

  assign repair_word = {repair_code[71:64], repair_code[44:32], repair_code[12:0]};
  // A repair also waits out a cycle in which the controller counts an event
  // of its own, so the two never meet in one pulse.
  assign repair_write = repair && !snap_write && !readout && !counting;
  assign corrected = repair_write && !repair_uncorrectable;
  assign uncorrectable = repair_write && repair_uncorrectable;

endmodule
