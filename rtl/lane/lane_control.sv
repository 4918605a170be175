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

  localparam logic [1:0] HUNT = 2'd0;
  localparam logic [1:0] CHECK = 2'd1;
  localparam logic [1:0] LOCKED = 2'd2;

  // Counts are kept as thermometer codes and the error window as a 4-bit LFSR
  // of 15 steps, so that no adder lies in the lock logic. Lock takes three
  // decoded commas after the one that set the alignment; four errors within
  // one window lose it. The settle count masks the errors of the symbols that a
  // realignment (two) or a recentre (four) may spoil.
  localparam logic [3:0] SETTLE_ALIGN = 4'b0011;
  localparam logic [3:0] SETTLE_RECENTRE = 4'b1111;
  localparam logic [3:0] WINDOW_START = 4'b0001;
  localparam logic [3:0] WINDOW_END = 4'b1000;

  typedef struct packed {
    logic [1:0] lock;
    logic [1:0] commas;
    logic [2:0] errors;
    logic [3:0] window;
    logic [3:0] settle;
    logic       was_locked;
    logic       relock;
    logic [6:0] tap;
    logic       wanted;
    logic       parity;
    logic [9:0] slot;
    logic       move;
    logic       direction;
    logic       loadn;
  } state_t;

  localparam int SW = $bits(state_t);

  // lock, commas, errors, window, settle, was_locked, relock, tap, wanted,
  // parity, slot, move, direction, loadn: hunting, at the centre tap, DELAYF
  // held at it
  localparam state_t RESET_STATE = {HUNT, 2'd0, 3'd0, WINDOW_START, 4'd0, 1'b0, 1'b0, 7'(CENTRE),
                                    1'b0, 1'b0, 10'd1, 1'b0, 1'b0, 1'b0};

  function automatic state_t next_state(
    input state_t s,
    input logic   comma_new,
    input logic   comma_old,
    input logic   sym_valid,
    input logic   sym_error,
    input logic   sym_comma,
    input logic   up,
    input logic   down,
    input logic   framed,
    input logic   gap
  );
    state_t     n;
    logic       seen;
    logic [9:0] found;
    logic       adopt;
    logic [9:0] aligned;
    logic       counted;
    logic       recentre;

    n = s;
    n.relock = 1'b0;
    n.move = 1'b0;
    n.loadn = 1'b1;

    // Word alignment: the slot is one-hot in the bit count since the last
    // symbol end (0 to 9) and turns by two bits a cycle. A comma seen last
    // cycle ended two or three bits ago.
    seen = comma_new || comma_old;
    found = comma_new ? 10'b0000000100 : 10'b0000001000;
    adopt = seen && (s.lock == HUNT || (!(comma_new ? s.slot[2] : s.slot[3]) && !framed));
    aligned = adopt ? found : s.slot;
    n.slot = {aligned[7:0], aligned[9:8]};

    if (sym_valid) n.settle = s.settle >> 1;
    counted = sym_valid && !s.settle[0];

    // lock status
    case (s.lock)
      HUNT: begin
        if (adopt) begin
          n.lock = CHECK;
          n.commas = 2'b00;
          n.settle = SETTLE_ALIGN;
        end
      end
      CHECK: begin
        if (adopt) begin
          n.commas = 2'b00;
          n.settle = SETTLE_ALIGN;
        end else if (counted && sym_error) begin
          n.lock = HUNT;
        end else if (counted && sym_comma) begin
          n.commas = {s.commas[0], 1'b1};
          if (s.commas[1]) begin
            n.lock = LOCKED;
            n.errors = 3'b000;
            n.window = WINDOW_START;
            n.relock = s.was_locked;
            n.was_locked = 1'b1;
          end
        end
      end
      default: begin
        if (adopt) n.settle = SETTLE_ALIGN;
        if (sym_valid) n.window = {s.window[2:0], s.window[3] ^ s.window[2]};
        if (counted && sym_error) begin
          n.errors = {s.errors[1:0], 1'b1};
          if (s.errors[2]) n.lock = HUNT;
        end else if (sym_valid && s.window == WINDOW_END) begin
          n.errors = 3'b000;
        end
      end
    endcase

    // Delay tap: a recentre waits for a gap while the lane is locked. The wish
    // to recentre lags the tap by a cycle, and the cycle after a reload (LOADN
    // low) takes none, so one reload is never followed by another.
    n.wanted = s.tap >= 7'(WRAP_HIGH) || s.tap <= 7'(WRAP_LOW);
    recentre = s.wanted && !s.move && s.loadn && (s.lock != LOCKED || gap);
    if (s.move) begin
      n.tap = s.direction ? s.tap - 7'd1 : s.tap + 7'd1;
    end else if (recentre) begin
      n.loadn = 1'b0;
      n.tap = 7'(CENTRE);
      n.parity = !s.parity;
      if (s.lock != HUNT) n.settle = SETTLE_RECENTRE;
    end else if (up && s.tap != 7'd127) begin
      n.move = 1'b1;
      n.direction = 1'b0;
    end else if (down && s.tap != 7'd0) begin
      n.move = 1'b1;
      n.direction = 1'b1;
    end

    return n;
  endfunction

  logic [SW-1:0] state_d [3];
  logic [SW-1:0] state_v [3];

  tmr_reg #(.W(SW), .INIT(RESET_STATE)) u_state (
    .clk,
    .rst_n,
    .d(state_d),
    .v(state_v)
  );

  // The next state is computed once, from the vote of copy 0, and taken by
  // all three copies. An upset in any copy is still outvoted and repaired at
  // the next edge; sixteen lanes with three copies of this logic each did not
  // fit the device.
  logic [SW-1:0] next;

  assign next = next_state(state_v[0], comma_newest, comma_older, symbol_valid, symbol_error,
                           symbol_comma, step_up, step_down, in_frame, gap_open);

  for (genvar i = 0; i < 3; i++) begin : g_copy
    assign state_d[i] = next;
  end

  // One vote for the datapath, of the fields it uses only, since the kept
  // voter would keep every bit it is given.
  localparam int OW = 9;

  logic [OW-1:0] used [3];
  logic [OW-1:0] voted;
  state_t        state [3];

  for (genvar i = 0; i < 3; i++) begin : g_used
    assign state[i] = state_v[i];
    assign used[i] = {state[i].slot[1:0], state[i].parity, state[i].loadn, state[i].move, state[i].direction,
                      state[i].lock == LOCKED, state[i].settle[0], state[i].relock};
  end

  tmr_vote #(.W(OW)) u_vote (.a(used[0]), .b(used[1]), .c(used[2]), .y(voted));

  assign {symbol_end, parity, loadn, move, direction, locked, settling, relocked} = voted;

endmodule
