// Lane state and the decisions made from it, shared by the drain lane and the
// next-state logic of its copies
package drain_lane_pkg;

  localparam int WAITING = 4;

  typedef enum logic [2:0] {
    P_IDLE,
    P_SUMS,
    P_FINISH,
    P_TRUNCATE,
    P_ABORT
  } phase_t;

  typedef struct packed {
    logic [5:0] chan;
    logic [1:0] dump;
    logic       first;
    logic       last;
    logic       lost;
  } entry_t;

  typedef struct packed {
    entry_t [WAITING-1:0] waiting;
    logic [2:0]  count;
    phase_t      phase;
    logic [9:0]  product;
    logic [3:0]  inflight;
    logic        none_inflight;
    logic        arrived;
    logic [4:0]  write_pointer;
    logic [4:0]  read_pointer;
    logic [4:0]  written;
    logic        fetch_full;
    logic        hold_full;
    logic        out_full;
    logic        room;
    logic [1:0]  header_settled;
    logic [5:0]  done_chan;
    logic [2:0]  done_rows;
    logic        done_next;
    logic        loss_valid;
    logic [5:0]  loss_chan;
    logic        loss_parity;
    logic        loss_high;
    logic        reading;
    logic        closing;
    logic [4:0]  close_index;
    logic [1:0]  close_dump;
    logic        close_last;
  } state_t;

  // decisions of one copy
  typedef struct packed {
    logic       header_due;
    logic       header;
    logic       header_lost;
    logic       pop;
    logic       sum_write;
    logic       fetch_load;
    logic       hold_load;
    logic       out_load;
  } action_t;

  // the functions below take whole states and use parts of them
  /* verilator lint_off UNUSEDSIGNAL */

  // the last read in flight arrives now, from a flag taken a cycle ahead
  function automatic logic all_arrived(input state_t x);
    return x.arrived;
  endfunction

  function automatic action_t decide(input state_t x, input logic arrive, input logic arrive_uncorrectable,
                                      input logic out_turn, input logic out_ready);
    action_t a;
    entry_t  head;
    head = x.waiting[0];
    a = '0;
    a.sum_write = arrive && !arrive_uncorrectable && x.phase != P_ABORT;
    a.out_load = out_turn && x.hold_full && (!x.out_full || out_ready);
    a.hold_load = x.fetch_full && (!x.hold_full || a.out_load);
    a.fetch_load = x.written != x.read_pointer && (!x.fetch_full || a.hold_load);
    // the header goes out once it has stood still through its two register stages
    a.header_due = x.phase == P_IDLE && x.count != 0 && x.none_inflight && x.room;
    if (a.header_due && x.header_settled == 2'd2) begin
      a.header = 1'b1;
      a.header_lost = head.lost;
      a.pop = head.lost;
    end
    if (x.phase == P_FINISH && all_arrived(x) && !(arrive && arrive_uncorrectable))
      a.pop = 1'b1;
    return a;
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

endpackage

// Drain sequencing for the channels of one SRAM. Finished short integrations
// wait in a queue of four that shifts towards its head, which is sent as a
// header and its 544 sums read in product order into a FIFO of sixteen
// codewords. A short integration not fully read by the first update of the
// channel's next one is lost, counted once and closed by a header with lost
// set. The walk from product count to plane location is datapath, restarted
// at every header, and the rest of the lane state is triplicated.
module drain_lane
  import xcorr_pkg::*, drain_lane_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic [2:0]  rst_n,

  // finished short integration, once per row that wrote its last word
  input  logic        finish_valid,
  input  logic [2:0]  finish_rows,
  input  logic [5:0]  finish_chan,
  input  logic        finish_in_dump,
  input  logic        finish_first,
  input  logic        finish_last,
  input  logic [1:0]  finish_dump,
  input  logic        finish_bad,
  input  logic        finish_started,
  // channel of the finish in the next cycle, whether valid or not
  input  logic [5:0]  finish_next_chan,

  // first update of a channel's next short integration
  input  logic        deadline_valid,
  input  logic [5:0]  deadline_chan,

  // a restart ends the dump integrating, and channel k of the lane has no header in it yet
  input  logic        close_start,
  input  logic        close_last,
  input  logic [31:0] close_first,

  // dump integrating, high bits also less one
  input  logic [1:0]  dump_low,
  input  logic [13:0] dump_high,
  input  logic [13:0] dump_high_before,

  // read path
  output logic        request_valid,
  output logic [1:0]  request_row,
  output logic [1:0]  request_group,
  output logic [10:0] request_address,
  output logic        request_half,
  output logic [9:0]  request_product,
  output logic        request_count,
  input  logic        grant,
  input  logic        grant_open,
  input  logic        arrive,
  input  logic        arrive_next,
  input  logic        out_turn,
  input  logic        arrive_uncorrectable,

  // FIFO
  output logic        header_write,
  output logic [63:0] header_data,
  output logic        sum_write,
  output logic [3:0]  write_pointer,
  output logic [3:0]  read_pointer,
  output logic        fetch_load,
  output logic        hold_load,
  output logic        out_load,
  output logic        out_valid,
  input  logic        out_ready,

  // loss report to the dump counts
  output logic        loss_valid,
  output logic [5:0]  loss_chan,
  output logic        loss_parity,
  output logic        loss_high,
  input  logic        loss_taken
);

  // a channel of the other lane, so that the first finish is a new channel
  function automatic state_t state_init();
    state_t state;
    state = '0;
    state.phase = P_IDLE;
    state.done_chan = LANE != 0 ? 6'd0 : 6'd16;
    state.none_inflight = 1'b1;
    state.arrived = 1'b1;
    return state;
  endfunction

  localparam state_t STATE_INIT = state_init();

  state_t d [3], v [3];

  tmr_reg #(.W($bits(state_t)), .INIT(STATE_INIT)) u_state (
    .clk, .rst_n, .d, .v
  );

  // The queue behind its head is read only by the copies, so it stays out of
  // the vote.
  localparam int TAIL_W = (WAITING - 1) * $bits(entry_t);
  localparam int VOTED_W = $bits(state_t) - TAIL_W;

  state_t s;
  logic [VOTED_W-1:0] voted;

  tmr_vote #(.W(VOTED_W)) u_vote (.a(v[0][VOTED_W-1:0]), .b(v[1][VOTED_W-1:0]), .c(v[2][VOTED_W-1:0]), .y(voted));

  assign s = state_t'({TAIL_W'(0), voted});

  // the functions below take whole channels and states and use parts of them
  /* verilator lint_off UNUSEDSIGNAL */

  // Cell and column of the first position of antenna row i (j = i, q = 0).
  // Fold f holds row f from position 0 and row 15 - f from position 2 (16 - f).
  function automatic logic [8:0] row_start(input logic [3:0] i);
    logic [8:0] result = '0;
    for (int k = 0; k < 16; k++)
      if (i == 4'(k)) begin
        int fold, position;
        fold = k < 8 ? k : 15 - k;
        position = k < 8 ? 0 : 2 * (k + 1);
        result = {7'(12 * fold + position / 3), 2'(position % 3)};
      end
    return result;
  endfunction

  // product to plane location: row, cell within the row, group, half, and
  // whether the word's errors count here (its first product read)
  function automatic logic [10:0] locate(input logic [6:0] cell0, input logic [1:0] column0,
                                         input logic i_high, input logic j_last,
                                         input logic p, input logic q);
    logic [6:0] cell_index;
    logic [1:0] column;
    logic [2:0] slot;
    cell_index = cell0 + 7'(q && column0 == 2'd2);
    column = !q ? column0 : column0 == 2'd2 ? 2'd0 : column0 + 2'd1;
    slot = {1'b0, p, p} + 3'(column);
    // the last position of a fold shares its word (2, 3) with an unused slot
    return {cell_index[6:5], cell_index[4:0], slot[2:1], slot[0],
            !slot[0] || (i_high && j_last && q && p)};
  endfunction

  // The walk above must visit the tile table's slots in product order
  function automatic bit walk_matches_table();
    logic [3:0] i, j;
    logic [6:0] cell0;
    logic [1:0] column0;
    logic [10:0] where;
    int product;
    product = 0;
    for (int ii = 0; ii < 16; ii++) begin
      i = 4'(ii);
      {cell0, column0} = row_start(i);
      for (int jj = ii; jj < 16; jj++) begin
        j = 4'(jj);
        for (int pq = 0; pq < 4; pq++) begin
          where = locate(cell0, column0, i[3], j == 4'd15, pq[1], pq[0]);
          if (tile_pkg::product(32 * int'(where[10:9]) + int'(where[8:4]), 2 * int'(where[3:2]) + int'(where[1]))
              != product) return 0;
          product++;
        end
        cell0 = cell0 + 7'(column0 != 2'd0);
        column0 = column0 == 2'd0 ? 2'd2 : column0 - 2'd1;
      end
    end
    return product == NUM_PROD;
  endfunction

  if (!walk_matches_table()) begin : g_table_check
    $error("drain product walk does not follow tile_pkg");
  end

  action_t act;

  /* verilator lint_on UNUSEDSIGNAL */

  // each copy from its own vote
  logic request_fresh;
  logic request_rows_ok;

  drain_lane_next #(.LANE(LANE)) u_next (
    .own(v), .grant_open, .request_fresh, .request_rows_ok,
    .finish_valid, .finish_rows, .finish_chan, .finish_in_dump, .finish_first, .finish_last, .finish_dump,
    .finish_bad, .finish_started, .finish_next_chan, .deadline_valid, .deadline_chan,
    .close_start, .close_last, .close_first, .dump_low,
    .arrive, .arrive_next, .out_turn, .arrive_uncorrectable, .out_ready, .loss_taken,
    .next(d)
  );

  // decisions from the voted state
  /* verilator lint_off UNUSEDSIGNAL */
  entry_t  head;
  /* verilator lint_on UNUSEDSIGNAL */

  assign act = decide(s, arrive, arrive_uncorrectable, out_turn, out_ready);
  assign head = s.waiting[0];

  // Product walk: antenna pair (i, j) and the cell and column of position (j, q
  // = 0), with p and q the low bits of the product count. It is datapath, so an
  // upset misplaces the reads of one short integration only, and a row or group
  // out of range is never read and ends at the deadline.
  logic [3:0] walk_i, walk_j;
  logic [6:0] walk_cell0;
  logic [1:0] walk_column0;

  always_ff @(posedge clk)
    if (act.header && !act.header_lost) begin
      walk_i <= '0;
      walk_j <= '0;
      {walk_cell0, walk_column0} <= row_start(4'd0);
    end else if (s.phase == P_SUMS && grant && s.product[1:0] == 2'b11) begin
      if (walk_j == 4'd15) begin
        walk_i <= walk_i + 4'd1;
        walk_j <= walk_i + 4'd1;
        {walk_cell0, walk_column0} <= row_start(walk_i + 4'd1);
      end else begin
        // two positions on
        walk_j <= walk_j + 4'd1;
        walk_cell0 <= walk_cell0 + 7'(walk_column0 != 2'd0);
        walk_column0 <= walk_column0 == 2'd0 ? 2'd2 : walk_column0 - 2'd1;
      end
    end

  // The request is fresh when the product did not move at the edge that loaded
  // it. These registers are datapath: an upset can repeat or skip one product.
  logic [10:0] located;
  logic [2:0]  done_rows;

  assign done_rows = s.done_rows;
  assign located = locate(walk_cell0, walk_column0, walk_i[3], walk_j == 4'd15, s.product[1], s.product[0]);

  always_ff @(posedge clk) begin
    request_row <= located[10:9];
    request_address <= {head.chan, located[8:4]};
    request_group <= located[3:2];
    request_half <= located[1];
    request_count <= located[0];
    request_product <= s.product;
    request_fresh <= s.phase == P_SUMS && !grant;
    request_rows_ok <= located[10:9] != 2'd3
                       && (head.chan != s.done_chan || done_rows[located[10:9]]);
  end

  // outputs from the voted state
  assign request_valid = s.reading && request_fresh && request_rows_ok;
  assign header_write = act.header;
  assign header_data = {1'b1, 15'h0, head.chan, 22'h0, head.last,
                        head.dump > dump_low ? dump_high_before : dump_high, head.dump,
                        head.dump[0], head.first, head.lost};
  assign sum_write = act.sum_write;
  assign write_pointer = s.write_pointer[3:0];
  assign read_pointer = s.read_pointer[3:0];
  assign fetch_load = act.fetch_load;
  assign hold_load = act.hold_load;
  assign out_load = act.out_load;
  assign out_valid = s.out_full;
  assign loss_valid = s.loss_valid;
  assign loss_chan = s.loss_chan;
  assign loss_parity = s.loss_parity;
  assign loss_high = s.loss_high;

endmodule

// Next state of the three copies of a drain lane, each from its own vote. The
// module is kept through synthesis, so that it is mapped for its own depth.
// Flattened into the whole image, the mapper relaxed it to the depth of the
// image's slowest logic of any clock and gave the queue and the loss report 12
// levels. It is one instance for all three copies, so that it is placed as the
// flattened logic was and the copies' regions need no new form.
(* keep_hierarchy *)
module drain_lane_next
  import xcorr_pkg::*, drain_lane_pkg::*;
#(
  parameter int LANE = 0
) (
  input  state_t      own [3],
  input  logic        grant_open,
  input  logic        request_fresh,
  input  logic        request_rows_ok,

  input  logic        finish_valid,
  input  logic [2:0]  finish_rows,
  input  logic [5:0]  finish_chan,
  input  logic        finish_in_dump,
  input  logic        finish_first,
  input  logic        finish_last,
  input  logic [1:0]  finish_dump,
  input  logic        finish_bad,
  input  logic        finish_started,
  input  logic [5:0]  finish_next_chan,
  input  logic        deadline_valid,
  input  logic [5:0]  deadline_chan,
  input  logic        close_start,
  input  logic        close_last,
  input  logic [31:0] close_first,
  input  logic [1:0]  dump_low,

  input  logic        arrive,
  input  logic        arrive_next,
  input  logic        out_turn,
  input  logic        arrive_uncorrectable,
  input  logic        out_ready,
  input  logic        loss_taken,

  output state_t      next [3]
);

  localparam int FIFO_DEPTH = 16;
  localparam int LAST_PRODUCT = NUM_PROD - 1;

  // the functions below take whole channels and states and use parts of them
  /* verilator lint_off UNUSEDSIGNAL */

  function automatic logic mine(input logic [5:0] chan);
    return chan[4] == 1'(LANE);
  endfunction

  // Icarus indexes a packed array of structs by constants only, so a loop
  // over the waiting list works on its bits.
  localparam int ENTRY_W = $bits(entry_t);

  function automatic entry_t entry_at(input logic [WAITING*ENTRY_W-1:0] queue, input int index);
    return queue[ENTRY_W * index +: ENTRY_W];
  endfunction

  function automatic logic [WAITING*ENTRY_W-1:0] mark_lost(input logic [WAITING*ENTRY_W-1:0] queue,
                                                            input int index);
    logic [WAITING*ENTRY_W-1:0] marked;
    entry_t entry;
    marked = queue;
    entry = queue[ENTRY_W * index +: ENTRY_W];
    entry.lost = 1'b1;
    marked[ENTRY_W * index +: ENTRY_W] = entry;
    return marked;
  endfunction

  function automatic state_t step(input state_t x, input logic granted);
    state_t  n;
    action_t a;
    entry_t  head;
    entry_t  entry;
    logic    deadline_lose;
    logic [1:0] deadline_dump;
    logic    abort_lose;
    logic    finish_lose;
    logic    head_marked;
    logic [(WAITING+1)*ENTRY_W-1:0] line;
    logic    full;
    logic    push;
    entry_t  pushed;
    a = decide(x, arrive, arrive_uncorrectable, out_turn, out_ready);
    head_marked = 1'b0;
    n = x;
    head = x.waiting[0];
    deadline_lose = 1'b0;
    deadline_dump = 2'b00;
    abort_lose = 1'b0;
    finish_lose = 1'b0;

    // deadline of a waiting or active short integration
    if (deadline_valid && mine(deadline_chan))
      for (int e = 0; e < WAITING; e++) begin
        entry = entry_at(x.waiting, e);
        if (3'(e) < x.count && entry.chan == deadline_chan && !entry.lost) begin
          if (e == 0) head_marked = 1'b1;
          if (e == 0 && x.phase == P_SUMS) begin
            n.waiting = mark_lost(n.waiting, e);
            n.phase = P_TRUNCATE;
            deadline_lose = 1'b1;
          end else if (e != 0 || x.phase == P_IDLE) begin
            n.waiting = mark_lost(n.waiting, e);
            deadline_lose = 1'b1;
          end
          deadline_dump = entry.dump;
        end
      end

    // Sender. The product count steps by the phase test through its adder's
    // carry, so the late grant is the last select of each bit.
    if (x.phase == P_IDLE && a.header && !a.header_lost) n.product = '0;
    else if (granted) n.product = x.product + 10'(x.phase == P_SUMS);

    case (x.phase)
      P_IDLE:
        if (a.header && !a.header_lost) n.phase = P_SUMS;
      P_SUMS:
        if (granted && x.product == 10'(LAST_PRODUCT) && n.phase == P_SUMS) n.phase = P_FINISH;
      P_FINISH:
        if (a.pop) n.phase = P_IDLE;
      default:
        if (all_arrived(x)) n.phase = P_IDLE;
    endcase

    // a word decoded uncorrectable ends the short integration
    if (arrive && arrive_uncorrectable && x.phase != P_ABORT && x.phase != P_IDLE) begin
      n.phase = P_ABORT;
      if (!head.lost) begin
        n.waiting[0].lost = 1'b1;
        abort_lose = 1'b1;
      end
    end

    // Finished short integrations, pushed when the first row reports. The
    // push goes behind the queue as it stands and the pop shifts last, so
    // the pop only selects.
    line = {ENTRY_W'(0), n.waiting};
    full = x.count == 3'(WAITING) && !a.pop;
    push = 1'b0;
    pushed = '0;
    if (finish_valid && mine(finish_chan)) begin
      if (x.done_next) n.done_rows = x.done_rows | finish_rows;
      else begin
        n.done_chan = finish_chan;
        n.done_rows = finish_rows;
        // One that never started (RUN clear) is not a loss, but its header
        // still goes out alone when it opens or closes the dump. Opening, it
        // makes the controller write rather than add the channel's next one.
        // Closing, it ends the channel, without which the dump never lands.
        if (finish_in_dump && (finish_started || finish_first || finish_last)) begin
          pushed.chan = finish_chan;
          pushed.dump = finish_dump;
          pushed.first = finish_first;
          pushed.last = finish_last;
          pushed.lost = finish_bad || !finish_started;
          if (finish_started && (full || finish_bad)) finish_lose = 1'b1;
          push = !full;
        end
      end
    end

    // The finish's compare with the channel done, taken a cycle ahead
    n.done_next = finish_next_chan == n.done_chan;

    // A dump that a restart ended has no short integration marked last, so
    // each channel of the lane gets a header alone with last and lost set.
    // One is pushed only in a cycle without a finish and while two places
    // stay free, so a finish never meets a full queue because of them. The
    // walk starts when the next dump is already numbered. The opening walk
    // sends the same headers without last. A channel that has a header in the
    // ended dump takes its one as a lost header that changes nothing.
    if (close_start) begin
      n.closing = 1'b1;
      n.close_index = '0;
      n.close_dump = dump_low - 2'd1;
      n.close_last = close_last;
    end else if (x.closing && !(finish_valid && mine(finish_chan)) && x.count < 3'd2) begin
      pushed.chan = {x.close_index[4], 1'(LANE), x.close_index[3:0]};
      pushed.dump = x.close_dump;
      pushed.first = close_first[x.close_index];
      pushed.last = x.close_last;
      pushed.lost = 1'b1;
      push = 1'b1;
      n.close_index = x.close_index + 5'd1;
      if (x.close_index == 5'd31) n.closing = 1'b0;
    end

    if (push) begin
      line[ENTRY_W * x.count +: ENTRY_W] = pushed;
      n.count = x.count + 3'd1;
    end

    if (a.pop) begin
      n.waiting = line[(WAITING+1)*ENTRY_W-1:ENTRY_W];
      n.count = n.count - 3'd1;
    end else
      n.waiting = line[WAITING*ENTRY_W-1:0];

    n.inflight = x.inflight + 4'(granted && x.phase == P_SUMS) - 4'(arrive);
    n.none_inflight = n.inflight == 4'd0;
    n.arrived = arrive_next ? n.inflight == 4'd1 : n.none_inflight;
    // room for one more read, two short since a read and a write can come first
    n.room = 5'(x.write_pointer - x.read_pointer) + 5'(x.inflight) <= 5'(FIFO_DEPTH - 3);
    n.write_pointer = x.write_pointer + 5'(a.header) + 5'(a.sum_write);
    n.written = x.write_pointer;
    if (!a.header_due || a.header || head_marked) n.header_settled = '0;
    else if (x.header_settled != 2'd2) n.header_settled = x.header_settled + 2'd1;
    n.read_pointer = x.read_pointer + 5'(a.fetch_load);
    n.fetch_full = a.fetch_load || (x.fetch_full && !a.hold_load);
    n.hold_full = a.hold_load || (x.hold_full && !a.out_load);
    n.out_full = a.out_load || (x.out_full && !out_ready);
    // The request's test, kept as a flag so that it leaves the vote ready. A
    // deadline ends SUMS at the next edge. A read granted in its own cycle
    // still reads the word at least four cycles before the first write.
    n.reading = n.phase == P_SUMS && n.room;

    // One loss report at a time; reports are a block apart in normal running.
    // A finish that finds the queue full is known last, since the pop decides
    // it, so its loss selects last.
    if (loss_taken) n.loss_valid = 1'b0;
    if (finish_lose) begin
      n.loss_valid = 1'b1;
      n.loss_chan = finish_chan;
      {n.loss_high, n.loss_parity} = finish_dump;
    end else if (abort_lose) begin
      n.loss_valid = 1'b1;
      n.loss_chan = head.chan;
      {n.loss_high, n.loss_parity} = head.dump;
    end else if (deadline_lose) begin
      n.loss_valid = 1'b1;
      n.loss_chan = deadline_chan;
      {n.loss_high, n.loss_parity} = deadline_dump;
    end
    return n;
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

  // The grant itself is made from the voted request, so a copy rebuilds it
  // from its own decision and the part of the arbitration that is not this
  // lane's (grant_open). The open part comes late, so both outcomes are
  // prepared and it only selects.
  for (genvar c = 0; c < 3; c++) begin : g_copy
    /* verilator lint_off UNUSEDSIGNAL */
    state_t  state;
    /* verilator lint_on UNUSEDSIGNAL */
    logic    granted;

    assign state = own[c];
    assign granted = grant_open && request_fresh && request_rows_ok && state.reading;
    assign next[c] = granted ? step(state, 1'b1) : step(state, 1'b0);
  end

endmodule
