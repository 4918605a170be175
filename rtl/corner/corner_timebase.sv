// Triplicated control of the corner turn: the timebase, its acquisition from
// the lanes and the read sequencer. After a reset the enabled lanes get 16
// blocks to lock. Each locked lane then serves in turn as a trial timebase,
// and its group is the locked lanes whose next headers arrive within one
// window width after it. The largest group wins, a
// tie going to the group with the lowest antenna. The winner is loaded again
// and the timebase shifted to the middle of its group's arrivals, after which
// it free-runs and reads from the first block none of whose frames came before.
// Each copy steps its own next state from its own vote. The acquisition looks
// at one lane a cycle, and the check of the running timebase walks the lanes
// one a cycle in the last 20 cycles of each block.
// The module is kept through synthesis, so that the mapper maps it for its own
// depth and not for that of the whole image, which left the acquisition's next
// state 12 levels deep.
(* keep_hierarchy *)
module corner_timebase
  import corner_pkg::*;
#(
  parameter int ACQUIRE = ACQUIRE_BLOCKS,
  parameter int TIMEOUT_CYCLES = 1024
) (
  input  logic               clk,
  input  logic [2:0]         rst_n,
  input  logic [15:0]        lane_locked,
  input  logic [15:0]        lane_enable,

  input  logic               look_valid,
  input  logic [3:0]         look_lane,
  input  logic               look_member,
  input  logic signed [14:0] look_offset,
  input  logic [43:0]        load_block,
  input  logic [15:0]        load_tick,
  input  logic [15:0]        lane_bad,
  input  logic [15:0]        lane_inside,

  output logic [3:0]         sel_lane,
  output logic [43:0]        blk,
  output logic [15:0]        tick,
  output logic [9:0]         vidx,
  output logic               issuing,
  output logic               wrap,
  output logic               accepting,
  output logic               start_open,
  output logic               start_step,
  output logic               release_all,
  output logic               release_open,
  output logic               release_step,
  output logic [1:0]         lead_next,
  output logic [15:0]        enable [3],
  output logic [1:0]         timebase_state,
  output logic [2:0]         timebase_flags,
  output logic [15:0]        lane_flagged
);

  if (ACQUIRE < 1 || ACQUIRE > 255) begin : g_acquire_check
    $error("corner_timebase ACQUIRE must lie in 1 to 255 blocks");
  end

  if (TIMEOUT_CYCLES < 2 || TIMEOUT_CYCLES > 16383) begin : g_timeout_check
    $error("corner_timebase TIMEOUT_CYCLES must lie in 2 to 16383 cycles");
  end

  typedef enum logic [3:0] {
    WAIT    = 4'd0,
    LOAD    = 4'd1,
    SCAN    = 4'd2,
    DECIDE  = 4'd3,
    FINAL   = 4'd4,
    MEASURE = 4'd5,
    SETTLE  = 4'd6,
    CENTRE  = 4'd7,
    RUN     = 4'd8,
    FREE    = 4'd9,
    ZERO    = 4'd10
  } state_t;

  typedef struct packed {
    state_t             state;
    logic [14:0]        count;
    logic               moved;
    logic               aged;
    logic               expired;
    logic [3:0]         cand;
    logic [3:0]         scan;
    logic [15:0]        voters;
    logic               scan_voter;
    logic               cand_voter;
    logic [4:0]         cur_count;
    logic [15:0]        cur_mask;
    logic [3:0]         cur_low;
    logic               cur_differs;
    logic [4:0]         best_count;
    logic [3:0]         best_lane;
    logic [3:0]         best_low;
    logic [15:0]        best_mask;
    logic signed [14:0] low;
    logic signed [14:0] high;
    logic               hit;
    logic               loading;
    logic               tie;
    logic               reacquired;
    logic               slewed_up;
    logic               slewed_down;
    logic [3:0]         bad_blocks;
    logic               walked;
    logic [4:0]         live_count;
    logic [4:0]         outside_count;
    logic [1:0]         lead;
  } acquire_t;

  typedef struct packed {
    logic        wrap;
    logic        wrap_step;
    logic [15:0] tick;
    logic [43:0] blk;
    logic [2:0]  sub;
    logic [10:0] vidx;
  } timebase_t;

  typedef struct packed {
    logic [15:0] in_window;
  } lanes_t;

  localparam int AW = $bits(acquire_t);
  localparam int TW = $bits(timebase_t);
  localparam int LW = $bits(lanes_t);

  // The first block read is the first whose spectrum 0, which may arrive up to
  // 8697 cycles ahead of the block's read, cannot arrive before the timebase
  // runs. A centring that ends by tick OPEN_FIFTHS reads two blocks on, a
  // later one three.
  localparam int EARLIEST_FIFTHS = LEAD_FIFTHS + 15 * SPECTRUM_FIFTHS + WINDOW_FIFTHS;
  localparam int OPEN_FIFTHS = 2 * BLOCK_FIFTHS - EARLIEST_FIFTHS - 5;

  // the walk of the lanes starts 19 or 20 cycles before a wrap
  localparam int WALK_FIFTHS = BLOCK_FIFTHS - 100;

  function automatic timebase_t timebase_idle();
    timebase_t idle;
    idle = '0;
    idle.vidx = 11'(VECTORS);
    return idle;
  endfunction

  localparam timebase_t TIMEBASE_IDLE = timebase_idle();

  // A block is 36,864 fifths (0x9000). A count that adds step to tick wraps
  // when tick lies in the last step fifths, so no carry chain is needed.
  function automatic logic wraps(input logic [15:0] count, input logic [2:0] step);
    return count[15:3] == 13'h11FF && {1'b0, count[2:0]} + {1'b0, step} >= 4'd8;
  endfunction

  // a count that adds step now and step_next in the next cycle wraps then
  function automatic logic wraps_next(input logic [15:0] count, input logic [2:0] step,
                                      input logic [2:0] step_next);
    logic [4:0] first;
    first = {1'b0, count[3:0]} + {2'b00, step};
    return count[15:4] == 12'h8FF && !first[4] && first + {2'b00, step_next} >= 5'd16;
  endfunction

  // lane status into the core domain
  logic [31:0] lane_raw [3];
  logic [31:0] lane_sync [3];

  assign lane_raw = '{{lane_enable, lane_locked}, {lane_enable, lane_locked}, {lane_enable, lane_locked}};

  sync_bits_tmr #(.W(32)) u_lane_sync (
    .clk,
    .rst_n,
    .d(lane_raw),
    .v(lane_sync)
  );

  // state copies
  logic [AW-1:0]  acquire_d [3];
  logic [AW-1:0]  acquire_v [3];
  logic [TW-1:0]  timebase_d [3];
  logic [TW-1:0]  timebase_v [3];
  logic [LW-1:0]  lanes_d [3];
  logic [LW-1:0]  lanes_v [3];
  logic [3:0]     sel_copy [3];
  logic           accepting_next [3];
  logic [1:0]     lead_copy [3];
  logic [4:0]     report_d [3];
  logic [4:0]     report_v [3];
  logic [47:0]    enables_d [3];
  logic [47:0]    enables_v [3];

  tmr_reg #(.W(AW)) u_acquire (.clk, .rst_n, .d(acquire_d), .v(acquire_v));
  tmr_reg #(.W(TW), .INIT(TIMEBASE_IDLE)) u_timebase (.clk, .rst_n, .d(timebase_d), .v(timebase_v));
  tmr_reg #(.W(LW)) u_lanes (.clk, .rst_n, .d(lanes_d), .v(lanes_v));
  tmr_reg #(.W(5)) u_report (.clk, .rst_n, .d(report_d), .v(report_v));
  tmr_reg #(.W(48)) u_enables (.clk, .rst_n, .d(enables_d), .v(enables_v));

  for (genvar i = 0; i < 3; i++) begin : g_copy
    acquire_t           acq;
    acquire_t           acq_next;
    // verilator lint_off UNUSEDSIGNAL
    // a copy steps on its own wrap, the datapath on the voted wrap of step 5
    timebase_t          now;
    // verilator lint_on UNUSEDSIGNAL
    timebase_t          now_next;
    lanes_t             lanes;
    lanes_t             lanes_next;
    logic [15:0]        live;
    logic               running;
    logic               wrap_copy;
    logic               issuing_copy;
    logic               timeout;
    logic               next_lane;
    logic               next_candidate;
    logic               start_vote;
    logic               start_free;
    logic               look;
    logic [43:0]        blk_next;
    logic               walk;
    logic               member;
    logic               most_outside;
    logic signed [15:0] centre_sum;

    assign centre_sum = 16'(acq.low) + 16'(acq.high);
    logic               slew_up;
    logic               slew_down;
    logic [2:0]         step;
    logic [2:0]         step_next;
    logic [15:0]        tick_sum;
    logic [14:0]        count_up;
    logic [14:0]        count_down;
    logic [14:0]        count_step;
    logic               aged_step;
    logic               expired_step;
    logic [3:0]         acq_cand;
    logic [3:0]         acq_scan;
    logic [15:0]        acq_voters;
    logic [15:0]        lanes_in_window;

    assign acq = acquire_v[i];
    assign now = timebase_v[i];
    assign lanes = lanes_v[i];

    // Icarus indexes no array by a field of a struct
    assign acq_cand = acq.cand;
    assign acq_scan = acq.scan;
    assign acq_voters = acq.voters;
    assign lanes_in_window = lanes.in_window;
    assign lead_copy[i] = acq.lead;
    assign live = lane_sync[i][15:0] & lane_sync[i][31:16];

    // Enables for the frames of the timebase's block and the two after it.
    // Each block's are latched at the start of the read two blocks before.
    // While the timebase does not run they shift every cycle, so that they
    // hold the synchronizer's when it starts.
    assign enables_d[i] = wrap_copy || !running ? {lane_sync[i][31:16], enables_v[i][47:16]} : enables_v[i];

    // registered state for the sequencer
    assign report_d[i] = {acq.tie && acq.state == RUN, acq.state == FREE, acq.reacquired,
                          acq.state == FREE, acq.state == RUN};

    assign running = acq.state == RUN || acq.state == FREE;
    // The centring slews the timebase one fifth a cycle, the count giving the
    // rest. A slew decided in one cycle steps the tick in the next, which
    // keeps the count's compares out of the wrap.
    assign slew_up = acq.state == CENTRE && !acq.count[14] && acq.count != '0;
    assign slew_down = acq.state == CENTRE && acq.count[14];
    assign step = acq.slewed_up ? 3'd4 : acq.slewed_down ? 3'd6 : 3'd5;
    assign step_next = slew_up ? 3'd4 : slew_down ? 3'd6 : 3'd5;
    assign tick_sum = now.tick + 16'(step);
    assign wrap_copy = now.wrap_step;
    // The count holds only while it waits between wraps, so the hold is the
    // up adder's carry, and a bit of the next count chooses from three sums
    // and zero.
    assign count_up = acq.count + 15'(acq.state != WAIT || wrap_copy);
    assign count_down = acq.count - 15'd1;
    assign count_step = slew_up ? count_down : count_up;
    assign issuing_copy = running && now.sub == 3'd0 && !now.vidx[10];

    // The count's tests for a load, a look and a timeout are registered beside
    // it. They are read only in the states that load, scan and measure, which
    // start with the count at zero and step it by one, so a step and a clear
    // are all they follow.
    assign aged_step = acq.aged || acq.count[2:0] == 3'b111;
    assign expired_step = acq.count == 15'(TIMEOUT_CYCLES - 2);
    assign timeout = acq.expired;

    always_comb
      case (acq.state)
        SCAN, MEASURE: sel_copy[i] = acq.scan;
        FINAL: sel_copy[i] = acq.best_lane;
        default: sel_copy[i] = acq.cand;
      endcase

    // A header of the lane looked at is seen a cycle later, with its data. The
    // count keeps out a hit from before a change of lane and, while looking at
    // lanes, headers measured before the last load.
    // A lane's look starts with the count at zero, and a non-voter is left in
    // that first cycle, so a look never falls on a non-voter. Its member test
    // therefore leaves out the voter select, which is slow.
    assign look = acq.hit && acq.aged;
    assign blk_next = now.blk + 44'(wrap_copy);
    assign member = look && look_member;

    // one lane a cycle of the block's check, the last 20 cycles before a wrap
    assign walk = now.tick >= 16'(WALK_FIFTHS) && !acq.walked;
    assign most_outside = acq.walked && {acq.outside_count, 1'b0} > {1'b0, acq.live_count};

    // Running in the next cycle, from the few ways into and out of states 1
    // and 2: a centring that ends, a start with no lane, and a reacquisition.
    assign accepting_next[i] = (running && !(wrap_copy && most_outside && acq.bad_blocks == 4'd15))
                             || acq.state == ZERO
                             || (acq.state == CENTRE && acq.count == '0 && !acq.slewed_up && !acq.slewed_down);

    always_comb begin
      acq_next = acq;
      lanes_next = lanes;
      acq_next.reacquired = 1'b0;
      acq_next.slewed_up = slew_up;
      acq_next.slewed_down = slew_down;
      acq_next.hit = look_valid && look_lane == sel_copy[i];
      acq_next.count = count_step;
      acq_next.moved = 1'b1;
      acq_next.aged = aged_step;
      acq_next.expired = expired_step;
      next_lane = 1'b0;
      next_candidate = 1'b0;
      start_vote = 1'b0;
      start_free = 1'b0;
      acq_next.loading = 1'b0;

      // free-running time and read sequence
      now_next.tick = wrap_copy ? {tick_sum[15:12] - 4'd9, tick_sum[11:0]} : tick_sum;
      now_next.sub = (now.sub == 3'd5 || wrap_copy || !running) ? 3'd0 : now.sub + 3'd1;
      now_next.vidx = !running || (wrap_copy && acq.lead > 2'd1) ? 11'(VECTORS)
                    : wrap_copy ? 11'd0 : now.vidx + 11'(issuing_copy);
      now_next.wrap = wraps_next(now.tick, step, 3'd5);
      now_next.wrap_step = wraps_next(now.tick, step, step_next);

      case (acq.state)
        WAIT: begin
          if (wrap_copy && acq.count == 15'(ACQUIRE - 1)) begin
            acq_next.voters = live;
            if (live == '0) start_free = 1'b1;
            else start_vote = 1'b1;
          end
        end

        // load a trial timebase from the candidate's next header
        // A candidate's count starts at zero too, so a load never falls on a
        // non-voter either.
        LOAD:
          if (acq.hit && acq.moved) begin
            acq_next.loading = 1'b1;
            acq_next.state = SCAN;
            acq_next.scan = '0;
            acq_next.scan_voter = acq.voters[0];
            acq_next.count = '0;
            acq_next.moved = 1'b0;
            acq_next.aged = 1'b0;
            acq_next.expired = 1'b0;
            acq_next.cur_count = '0;
            acq_next.cur_mask = '0;
            acq_next.cur_differs = 1'b0;
          end else if (!acq.cand_voter || timeout) next_candidate = 1'b1;

        // headers older than the load were measured against the old timebase
        // The group's members shift into cur_mask in lane order, and best_mask
        // turns with them, so its bit 0 is the lane looked at.
        SCAN, MEASURE: begin
          if (look) begin
            if (look_member) begin
              acq_next.cur_count = acq.cur_count + 5'd1;
              if (acq.cur_count == '0) acq_next.cur_low = acq.scan;
              if (look_offset < acq.low) acq_next.low = look_offset;
              if (look_offset > acq.high) acq_next.high = look_offset;
            end
            next_lane = 1'b1;
          end else if (!acq.scan_voter || timeout) next_lane = 1'b1;
          if (next_lane) begin
            acq_next.cur_mask = {member, acq.cur_mask[15:1]};
            acq_next.best_mask = {acq.best_mask[0], acq.best_mask[15:1]};
            if (member != acq.best_mask[0]) acq_next.cur_differs = 1'b1;
          end
        end

        // the candidate's group against the best so far
        // an equal group with a lowest lane as low or lower takes over
        DECIDE: begin
          if (acq.cur_count > acq.best_count) begin
            acq_next.best_count = acq.cur_count;
            acq_next.best_lane = acq.cand;
            acq_next.best_low = acq.cur_low;
            acq_next.best_mask = acq.cur_mask;
            acq_next.tie = 1'b0;
          end else if (acq.cur_count == acq.best_count && acq.best_count != '0 && acq.cur_differs) begin
            acq_next.tie = 1'b1;
            if (acq.cur_low <= acq.best_low) begin
              acq_next.best_lane = acq.cand;
              acq_next.best_low = acq.cur_low;
              acq_next.best_mask = acq.cur_mask;
            end
          end
          next_candidate = 1'b1;
        end

        FINAL:
          if (acq.hit && acq.moved) begin
            acq_next.loading = 1'b1;
            acq_next.state = MEASURE;
            acq_next.scan = '0;
            acq_next.scan_voter = acq.voters[0];
            acq_next.count = '0;
            acq_next.moved = 1'b0;
            acq_next.aged = 1'b0;
            acq_next.expired = 1'b0;
            acq_next.low = 15'sd16383;
            acq_next.high = -15'sd16383;
          end else if (timeout) begin
            acq_next.voters = live;
            if (live == '0) start_free = 1'b1;
            else start_vote = 1'b1;
          end

        ZERO: begin
          acq_next.state = FREE;
          acq_next.scan = '0;
        end

        SETTLE: begin
          acq_next.state = CENTRE;
          acq_next.count = 15'(centre_sum >>> 1);
        end

        // middle of the group's arrivals to offset zero
        CENTRE:
          if (slew_up || slew_down) acq_next.count = count_step;
          // with neither slew the count is zero
          else if (acq.slewed_up || acq.slewed_down) acq_next.count = '0;
          else begin
            acq_next.state = RUN;
            acq_next.lead = (now.tick <= 16'(OPEN_FIFTHS) ? 2'd2 : 2'd3) - 2'(wrap_copy);
            acq_next.scan = '0;
          end

        // Most live lanes with no frame inside the window for 16 blocks. A
        // lane counts the frames from the block's start to its turn in the
        // walk, and a block not walked in full counts as good.
        RUN, FREE: begin
          acq_next.count = '0;
          acq_next.moved = 1'b0;
          acq_next.aged = 1'b0;
          acq_next.expired = 1'b0;
          lanes_next.in_window = lanes.in_window | lane_inside;
          if (walk) begin
            acq_next.scan = acq.scan + 4'd1;
            acq_next.walked = acq.scan == 4'd15;
            acq_next.live_count = acq.live_count + 5'(live[acq_scan]);
            acq_next.outside_count = acq.outside_count
                                   + 5'(live[acq_scan] && !lanes_in_window[acq_scan] && !lane_inside[acq_scan]);
          end
          if (wrap_copy) begin
            if (acq.lead != '0) acq_next.lead = acq.lead - 2'd1;
            lanes_next.in_window = '0;
            acq_next.scan = '0;
            acq_next.walked = 1'b0;
            acq_next.live_count = '0;
            acq_next.outside_count = '0;
            if (most_outside) begin
              acq_next.bad_blocks = acq.bad_blocks + 4'd1;
              if (acq.bad_blocks == 4'd15) begin
                acq_next.voters = live;
                acq_next.reacquired = 1'b1;
                start_vote = 1'b1;
              end
            end else acq_next.bad_blocks = '0;
          end
        end

        default: start_vote = 1'b1;
      endcase

      // end of one lane's look, then of one candidate or of the measure
      // The voter bits of the lane looked at and of the candidate are kept
      // beside them, so the lane selects run a lane ahead and not in front of
      // the step.
      if (next_lane) begin
        acq_next.count = '0;
        acq_next.moved = 1'b0;
        acq_next.aged = 1'b0;
        acq_next.expired = 1'b0;
        acq_next.scan = acq.scan + 4'd1;
        acq_next.scan_voter = acq_voters[acq_scan + 4'd1];
        if (acq.scan == 4'd15 && acq.state == MEASURE) acq_next.state = SETTLE;
        else if (acq.scan == 4'd15) acq_next.state = DECIDE;
      end

      if (next_candidate) begin
        acq_next.count = '0;
        acq_next.moved = 1'b0;
        acq_next.aged = 1'b0;
        acq_next.expired = 1'b0;
        acq_next.cand = acq.cand + 4'd1;
        acq_next.cand_voter = acq_voters[acq_cand + 4'd1];
        acq_next.state = LOAD;
        if (acq.cand == 4'd15) begin
          if (acq.best_count == '0 && (acq.state != DECIDE || acq.cur_count == '0)) start_free = 1'b1;
          else acq_next.state = FINAL;
        end
      end

      if (start_vote) begin
        acq_next.state = LOAD;
        acq_next.lead = 2'd3;
        acq_next.count = '0;
        acq_next.moved = 1'b0;
        acq_next.aged = 1'b0;
        acq_next.expired = 1'b0;
        acq_next.cand = '0;
        acq_next.cand_voter = acq_next.voters[0];
        acq_next.scan = '0;
        acq_next.best_count = '0;
        acq_next.best_mask = '0;
        acq_next.tie = 1'b0;
      end

      // No lane to follow: count from spectrum 0, and read at once a cycle later.
      // The acquisition count is unused until the next vote. Clearing it here as
      // a vote does keeps the test for live lanes out of its logic.
      if (start_free) begin
        acq_next.state = ZERO;
        acq_next.lead = '0;
        acq_next.count = '0;
        acq_next.moved = 1'b0;
        acq_next.aged = 1'b0;
        acq_next.expired = 1'b0;
        acq_next.tie = 1'b0;
      end

      // The lane checks start from zero in states 1 and 2. Clearing them in
      // every other state keeps the deep start conditions out of their logic.
      if (!running) begin
        acq_next.bad_blocks = '0;
        acq_next.walked = 1'b0;
        acq_next.live_count = '0;
        acq_next.outside_count = '0;
        lanes_next.in_window = '0;
      end

      // the load decided in the cycle before, with the data a cycle behind the hit
      now_next.blk = acq.loading ? load_block : acq.state == ZERO ? 44'd0 : blk_next;
      if (acq.loading) begin
        now_next.tick = load_tick;
        now_next.wrap = wraps(load_tick, 3'd5);
        now_next.wrap_step = wraps(load_tick, step_next);
      end
      if (acq.state == ZERO) begin
        now_next.tick = '0;
        now_next.wrap = 1'b0;
        now_next.wrap_step = 1'b0;
        now_next.sub = '0;
        now_next.vidx = '0;
      end
    end

    assign acquire_d[i] = acq_next;
    assign timebase_d[i] = now_next;
    assign lanes_d[i] = lanes_next;
  end

  // Outputs. The votes of the copies' next time, of whether they run and of
  // the latched enables are registered, so the write groups' compares start
  // at a flip-flop and not behind two voters. An upset in these registers
  // lasts one cycle, since they load every cycle. The lane looked at and the
  // lead stay votes of the state, since their next values come late.
  logic          rst_data_n;
  logic [TW-1:0] timebase_next_voted;
  logic          accepting_next_voted;
  logic [47:0]   enables_next_voted;
  logic [47:0]   enables_now;
  logic [4:0]    report;
  logic [1:0]    lead;
  // verilator lint_off UNUSEDSIGNAL
  timebase_t     time_now;
  // verilator lint_on UNUSEDSIGNAL

  tmr_vote #(.W(1)) u_reset_vote (.a(rst_n[0]), .b(rst_n[1]), .c(rst_n[2]), .y(rst_data_n));
  tmr_vote #(.W(TW)) u_timebase_vote (.a(timebase_d[0]), .b(timebase_d[1]), .c(timebase_d[2]),
                                      .y(timebase_next_voted));
  tmr_vote #(.W(1)) u_accepting_vote (.a(accepting_next[0]), .b(accepting_next[1]), .c(accepting_next[2]),
                                      .y(accepting_next_voted));
  tmr_vote #(.W(2)) u_lead_vote (.a(lead_copy[0]), .b(lead_copy[1]), .c(lead_copy[2]), .y(lead));
  tmr_vote #(.W(4)) u_sel_vote (.a(sel_copy[0]), .b(sel_copy[1]), .c(sel_copy[2]), .y(sel_lane));
  tmr_vote #(.W(5)) u_report_vote (.a(report_v[0]), .b(report_v[1]), .c(report_v[2]), .y(report));
  tmr_vote #(.W(48)) u_enables_vote (.a(enables_d[0]), .b(enables_d[1]), .c(enables_d[2]), .y(enables_next_voted));

  always_ff @(posedge clk or negedge rst_data_n)
    if (!rst_data_n) begin
      time_now <= TIMEBASE_IDLE;
      accepting <= 1'b0;
      enables_now <= '0;
    end else begin
      time_now <= timebase_next_voted;
      accepting <= accepting_next_voted;
      enables_now <= enables_next_voted;
    end

  assign blk = time_now.blk;
  assign tick = time_now.tick;
  assign vidx = time_now.vidx[9:0];
  assign issuing = accepting && time_now.sub == 3'd0 && !time_now.vidx[10];
  assign wrap = time_now.wrap;
  assign enable[0] = enables_now[15:0];
  assign enable[1] = enables_now[31:16];
  assign enable[2] = enables_now[47:32];

  // Lane flags. They only collect the write groups' refusals and are
  // rewritten every block, so they are datapath like their source, and an
  // upset spoils the flags of one block. In states 1 and 2 the voted wrap of
  // the copies' own step is the wrap of step 5.
  logic [15:0] refused;

  always_ff @(posedge clk or negedge rst_data_n)
    if (!rst_data_n) begin
      refused <= '0;
      lane_flagged <= '0;
    end else if (!accepting) refused <= '0;
    else if (time_now.wrap_step) begin
      refused <= '0;
      lane_flagged <= refused | lane_bad;
    end else refused <= refused | lane_bad;

  // Where the read stands, for the write groups' slot checks. While the first
  // channel is read, the spectra up to the one read (and the next one, when
  // the next issue comes in the next cycle) have started. While the last
  // channel is read, the spectra below the one read (and that one, when it is
  // issued now) are released. The groups compare their spectrum with vidx
  // themselves, so no bound is summed in front of their compares.
  assign start_open = accepting && time_now.vidx[10:4] == '0;
  assign start_step = time_now.sub == 3'd0 || time_now.sub == 3'd5;
  assign release_all = !accepting || time_now.vidx[10];
  assign release_open = accepting && !time_now.vidx[10] && !wrap && time_now.vidx[9:4] == 6'(LAST_CHANNEL);
  assign release_step = time_now.sub == 3'd0;

  // blocks to the first read, for the next cycle
  assign lead_next = wrap && lead != '0 ? lead - 2'd1 : lead;

  // a cycle behind the state, and so behind accepting
  assign timebase_state = report[1:0];
  assign timebase_flags = report[4:2];

endmodule
