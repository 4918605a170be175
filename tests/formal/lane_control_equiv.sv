// The lane control against its reference form, every output compared each cycle
module lane_control_equiv (
  input logic       clk,
  input logic [2:0] rst_n,
  input logic       comma_newest,
  input logic       comma_older,
  input logic       symbol_valid,
  input logic       symbol_error,
  input logic       symbol_comma,
  input logic       step_up,
  input logic       step_down,
  input logic       in_frame,
  input logic       gap_open
);

  logic [1:0] ref_symbol_end, new_symbol_end;
  logic [6:0] ref_flags, new_flags;

  lane_control_ref u_ref (
    .clk,
    .rst_n,
    .comma_newest,
    .comma_older,
    .symbol_valid,
    .symbol_error,
    .symbol_comma,
    .step_up,
    .step_down,
    .in_frame,
    .gap_open,
    .symbol_end(ref_symbol_end),
    .parity(ref_flags[6]),
    .loadn(ref_flags[5]),
    .move(ref_flags[4]),
    .direction(ref_flags[3]),
    .locked(ref_flags[2]),
    .settling(ref_flags[1]),
    .relocked(ref_flags[0])
  );

  lane_control u_new (
    .clk,
    .rst_n,
    .comma_newest,
    .comma_older,
    .symbol_valid,
    .symbol_error,
    .symbol_comma,
    .step_up,
    .step_down,
    .in_frame,
    .gap_open,
    .symbol_end(new_symbol_end),
    .parity(new_flags[6]),
    .loadn(new_flags[5]),
    .move(new_flags[4]),
    .direction(new_flags[3]),
    .locked(new_flags[2]),
    .settling(new_flags[1]),
    .relocked(new_flags[0])
  );

  always_comb begin
    assert (new_symbol_end == ref_symbol_end);
    assert (new_flags == ref_flags);
  end

  // Copies, so that the proof closes by induction. Every copy of the
  // reference holds the map of the same copy of the new form, and the copies
  // of one form hold at most two values, one of them the reset state, because
  // every copy out of reset takes the same next state.
  typedef struct packed {
    logic       checking;
    logic       locked;
    logic [1:0] commas;
    logic [2:0] errors;
    logic [3:0] window;
    logic [3:0] settle;
    logic       relock;
    logic [6:0] tap;
    logic       wanted;
    logic       parity;
    logic [9:0] slot;
    logic       move;
    logic       direction;
    logic       loadn;
  } ref_state_t;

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
  } new_state_t;

  function automatic ref_state_t map(new_state_t state);
    ref_state_t mapped;
    int count;

    mapped.checking = state.checking;
    mapped.locked = state.locked;
    mapped.commas = state.commas;
    mapped.errors = {state.errors == 2'd3, state.errors >= 2'd2, state.errors != 2'd0};
    mapped.window = state.window;
    count = state.settling ? int'(state.settle) + 1 : 0;
    for (int k = 0; k < 4; k++) mapped.settle[k] = count > k;
    mapped.relock = state.relock;
    mapped.tap = state.tap;
    mapped.wanted = state.wanted;
    mapped.parity = state.parity;
    for (int k = 0; k < 10; k++) mapped.slot[k] = state.phase[k / 2] && state.odd == k[0];
    mapped.move = state.move;
    mapped.direction = state.direction;
    mapped.loadn = state.loadn;
    return mapped;
  endfunction

  new_state_t new_copy [3];
  ref_state_t ref_copy [3];
  logic       new_once [3];
  logic       ref_once [3];

  assign new_copy[0] = u_new.u_state.g_copy[0].u_cell.q;
  assign new_copy[1] = u_new.u_state.g_copy[1].u_cell.q;
  assign new_copy[2] = u_new.u_state.g_copy[2].u_cell.q;
  assign ref_copy[0] = u_ref.u_state.g_copy[0].u_cell.q;
  assign ref_copy[1] = u_ref.u_state.g_copy[1].u_cell.q;
  assign ref_copy[2] = u_ref.u_state.g_copy[2].u_cell.q;
  assign new_once[0] = u_new.u_locked_once.g_copy[0].u_cell.q;
  assign new_once[1] = u_new.u_locked_once.g_copy[1].u_cell.q;
  assign new_once[2] = u_new.u_locked_once.g_copy[2].u_cell.q;
  assign ref_once[0] = u_ref.u_locked_once.g_copy[0].u_cell.q;
  assign ref_once[1] = u_ref.u_locked_once.g_copy[1].u_cell.q;
  assign ref_once[2] = u_ref.u_locked_once.g_copy[2].u_cell.q;

  function automatic new_state_t new_reset();
    new_state_t state;
    state = '0;
    state.window = 4'b0001;
    state.tap = 7'd64;
    state.phase = 5'b00001;
    return state;
  endfunction

  localparam new_state_t NEW_RESET = new_reset();

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      assert (ref_copy[i] == map(new_copy[i]));
      assert (ref_once[i] == new_once[i]);
      for (int j = 0; j < 3; j++)
        assert (new_copy[i] == new_copy[j] || new_copy[i] == NEW_RESET || new_copy[j] == NEW_RESET);
    end
  end

endmodule
