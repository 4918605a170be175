// Lock and realignment state of one lane, triplicated in the lane clock.
//
// The state holds the delay tap as the DELAYF should have it, the sample
// parity, the word alignment (the bit count since the last symbol end) and the
// lock status. Each cycle it takes the tracker's step requests, the commas seen
// in the bit window the cycle before and the decoded symbols. When the tap nears either end of its range and a gap between frames
// is open, it reloads the DELAYF to its centre and swaps data and edge samples
// in the same cycle. The bit that this may add or drop lands in the gap, and
// the next comma there realigns the words.
module lane_control #(
  parameter int CENTRE = 64,
  parameter int WRAP_LOW = 12,
  parameter int WRAP_HIGH = 116
) (
  input  logic       clk,
  input  logic [2:0] rst_n,

  input  logic       comma_newest,
  input  logic       comma_older,
  input  logic       symbol_valid,
  input  logic       symbol_error,
  input  logic       symbol_comma,
  input  logic       step_up,
  input  logic       step_down,
  input  logic       in_frame,
  input  logic       gap_open,

  output logic [1:0] symbol_end,
  output logic       parity,
  output logic       loadn,
  output logic       move,
  output logic       direction,
  output logic       locked,
  output logic       settling,
  output logic       relocked
);

  // hunting while neither checking nor locked
  typedef struct packed {
    logic       checking;
    logic       locked;
    logic [1:0] commas;
    logic [1:0] errors;
    logic [3:0] window;
    logic       settling;
    logic [1:0] settle;
    logic       relock;
    logic [6:0] tap;
    logic       wanted;
    logic       parity;
    logic [4:0] phase;
    logic       odd;
    logic       move;
    logic       direction;
    logic       loadn;
  } state_t;

  localparam int SW = $bits(state_t);

  // hunting, at the centre tap, DELAYF held at it
  function automatic state_t reset_state();
    state_t state;
    state = '0;
    state.window = 4'b0001;
    state.tap = 7'(CENTRE);
    state.phase = 5'd1;
    return state;
  endfunction

  localparam state_t RESET_STATE = reset_state();

  logic [SW-1:0] state_d [3];
  logic [SW-1:0] state_v [3];

  tmr_reg #(.W(SW), .INIT(RESET_STATE)) u_state (
    .clk,
    .rst_n,
    .d(state_d),
    .v(state_v)
  );

  // Whether the lane has locked since the configuration. No reset clears it,
  // so the first lock after a reset of the lane domain counts as a relock.
  logic locked_once_d [3];
  logic locked_once_v [3];

  tmr_reg #(.W(1), .INIT(1'b0)) u_locked_once (
    .clk,
    .rst_n(3'b111),
    .d(locked_once_d),
    .v(locked_once_v)
  );

  // next state of each copy from its own vote
  for (genvar i = 0; i < 3; i++) begin : g_copy
    lane_control_next #(
      .state_type(state_t),
      .CENTRE(CENTRE),
      .WRAP_LOW(WRAP_LOW),
      .WRAP_HIGH(WRAP_HIGH)
    ) u_next (
      .state(state_v[i]),
      .locked_once(locked_once_v[i]),
      .comma_newest,
      .comma_older,
      .symbol_valid,
      .symbol_error,
      .symbol_comma,
      .step_up,
      .step_down,
      .in_frame,
      .gap_open,
      .next(state_d[i]),
      .locked_once_next(locked_once_d[i])
    );
  end

  // One vote for the datapath, of the fields it uses only, since the kept
  // voter would keep every bit it is given.
  localparam int OW = 9;
  logic          phase_end;
  logic          odd_end;

  logic [OW-1:0] used [3];
  logic [OW-1:0] voted;

  for (genvar i = 0; i < 3; i++) begin : g_used
    // verilator lint_off UNUSEDSIGNAL
    state_t state;
    // verilator lint_on UNUSEDSIGNAL

    assign state = state_v[i];
    assign used[i] = {state.phase[0], state.odd, state.parity, state.loadn, state.move, state.direction,
                      state.locked, state.settling, state.relock};
  end

  tmr_vote #(.W(OW)) u_vote (.a(used[0]), .b(used[1]), .c(used[2]), .y(voted));

  assign {phase_end, odd_end, parity, loadn, move, direction, locked, settling, relocked} = voted;
  assign symbol_end = phase_end ? {odd_end, !odd_end} : 2'b00;

endmodule

// Next state of one copy of the lane control from that copy's vote. The module
// is kept through synthesis, so the copies share no logic.
(* keep_hierarchy *)
module lane_control_next #(
  parameter type state_type = logic,
  parameter int CENTRE = 64,
  parameter int WRAP_LOW = 12,
  parameter int WRAP_HIGH = 116
) (
  input  state_type state,
  input  logic   locked_once,
  input  logic   comma_newest,
  input  logic   comma_older,
  input  logic   symbol_valid,
  input  logic   symbol_error,
  input  logic   symbol_comma,
  input  logic   step_up,
  input  logic   step_down,
  input  logic   in_frame,
  input  logic   gap_open,
  output state_type next,
  output logic   locked_once_next
);

  // The comma count is a thermometer code and the error window a 4-bit LFSR
  // of 15 steps. Lock takes three decoded commas after the one that set the
  // alignment; four errors within one window lose it. The settle count masks
  // the errors of the symbols that a realignment (two) or a recentre (four)
  // may spoil. It is kept as a flag and the symbols left after the next one,
  // so that the flag goes to the datapath as it is.
  localparam logic [1:0] SETTLE_ALIGN = 2'd1;
  localparam logic [1:0] SETTLE_RECENTRE = 2'd3;
  localparam logic [3:0] WINDOW_START = 4'b0001;
  localparam logic [3:0] WINDOW_END = 4'b1000;

  state_type  s;
  state_type  n;
  logic       hunting;
  logic       seen;
  logic       adopt;
  logic [4:0] aligned;
  logic       aligned_odd;
  logic       counted;
  logic       lock_now;
  logic       recentre;

  assign s = state;
  assign hunting = !s.checking && !s.locked;

  always_comb begin
    n = s;
    n.relock = 1'b0;
    n.move = 1'b0;
    n.loadn = 1'b1;

    // Word alignment: the bit count since the last symbol end (0 to 9) grows
    // by two a cycle, so its parity (odd) stays and its half turns through
    // five steps, one-hot in the phase. A comma seen last cycle ended two
    // (newest) or three bits ago, both in phase 1.
    seen = comma_newest || comma_older;
    adopt = seen && (hunting || (!(s.phase[1] && s.odd != comma_newest) && !in_frame));
    aligned = adopt ? 5'b00010 : s.phase;
    aligned_odd = adopt ? !comma_newest : s.odd;
    n.phase = {aligned[3:0], aligned[4]};
    n.odd = aligned_odd;

    if (symbol_valid && s.settling) begin
      n.settling = s.settle != 2'd0;
      if (s.settle != 2'd0) n.settle = s.settle - 2'd1;
    end
    counted = symbol_valid && !s.settling;

    // lock status
    lock_now = 1'b0;
    if (s.locked) begin
      if (adopt) begin
        n.settling = 1'b1;
        n.settle = SETTLE_ALIGN;
      end
      if (symbol_valid) n.window = {s.window[2:0], s.window[3] ^ s.window[2]};
      if (counted && symbol_error) begin
        if (s.errors == 2'd3) n.locked = 1'b0;
        else n.errors = s.errors + 2'd1;
      end else if (symbol_valid && s.window == WINDOW_END) begin
        n.errors = 2'd0;
      end
    end else if (s.checking) begin
      if (adopt) begin
        n.commas = 2'b00;
        n.settling = 1'b1;
        n.settle = SETTLE_ALIGN;
      end else if (counted && symbol_error) begin
        n.checking = 1'b0;
      end else if (counted && symbol_comma) begin
        n.commas = {s.commas[0], 1'b1};
        if (s.commas[1]) begin
          n.checking = 1'b0;
          n.locked = 1'b1;
          n.errors = 2'd0;
          n.window = WINDOW_START;
          lock_now = 1'b1;
        end
      end
    end else if (adopt) begin
      n.checking = 1'b1;
      n.commas = 2'b00;
      n.settling = 1'b1;
      n.settle = SETTLE_ALIGN;
    end

    // every lock after the first since the configuration is a relock
    n.relock = lock_now && locked_once;
    locked_once_next = locked_once || lock_now;

    // Delay tap: a recentre waits for a gap while the lane is locked. The wish
    // to recentre lags the tap by a cycle, and the cycle after a reload (LOADN
    // low) takes none, so one reload is never followed by another.
    n.wanted = s.tap >= 7'(WRAP_HIGH) || s.tap <= 7'(WRAP_LOW);
    recentre = s.wanted && !s.move && s.loadn && (!s.locked || gap_open);
    if (s.move) begin
      n.tap = s.direction ? s.tap - 7'd1 : s.tap + 7'd1;
    end else if (recentre) begin
      n.loadn = 1'b0;
      n.tap = 7'(CENTRE);
      n.parity = !s.parity;
      if (!hunting) begin
        n.settling = 1'b1;
        n.settle = SETTLE_RECENTRE;
      end
    end else if (step_up && s.tap != 7'd127) begin
      n.move = 1'b1;
      n.direction = 1'b0;
    end else if (step_down && s.tap != 7'd0) begin
      n.move = 1'b1;
      n.direction = 1'b1;
    end
  end

  assign next = n;

endmodule
