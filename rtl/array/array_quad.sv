// Operand node of a quarter row, four neighbouring cells. It keeps the slot
// phase of its cells and picks, a cycle ahead of each multiply, the row and
// column operand forms of the slot from the half row's held forms, so that a
// register carries one form per cycle instead of every form of the vector.
// Cells that take the same row signals share one row register, and each pair
// of cells shares the slot's control for the accumulators and the store.
module array_quad
  import xcorr_pkg::*, array_pkg::*;
#(
  parameter int BASE = 0,
  parameter logic [NUM_FORM-1:0] IN_MASK = '1,
  localparam int IN_COUNT = $countones(IN_MASK)
) (
  input  logic                  clk,
  input  logic                  lead,
  input  logic                  first,
  input  logic                  last,
  // the half carries the forms of four quarters
  // verilator lint_off UNUSEDSIGNAL
  input  form_t                 form_in [IN_COUNT],
  // verilator lint_on UNUSEDSIGNAL
  output form_t                 row [QUAD_CELLS],
  output form_t                 col [QUAD_CELLS],
  output logic [QUAD_CELLS-1:0] clear,
  output logic [QUAD_CELLS-1:0] active,
  output logic [QUAD_CELLS-1:0] write,
  output logic [2:0]            slot [QUAD_CELLS]
);

  localparam int PAIRS = QUAD_CELLS / 2;

  form_t form [NUM_FORM];

  for (genvar f = 0; f < NUM_FORM; f++) begin : g_form
    if (IN_MASK[f]) begin : g_carried
      assign form[f] = form_in[rank(IN_MASK, f)];
    end else begin : g_absent
      assign form[f] = '0;
    end
  end

  // Slot phase, one-hot, bit m high in the cycle the operands of slot m are
  // picked. A lead restarts it, so that an upset phase bit cannot run on into
  // the next vector. No reset, as in the cells.
  logic [SLOTS_PER_CELL-1:0] phase_next, phase_q;

  assign phase_next = {phase_q[SLOTS_PER_CELL-2:0] & ~{(SLOTS_PER_CELL-1){lead}}, lead};

  (* keep *)
  always_ff @(posedge clk) phase_q <= phase_next;

  // operand selects, decoded a cycle early from the tile table
  localparam logic [QUAD_CELLS*SLOTS_PER_CELL*SLOT_W-1:0] SLOTS = quad_slots(BASE);
  localparam logic [2*QUAD_CELLS-1:0] GROUPS = row_groups(BASE);

  logic [NUM_SIG-1:0] row_select_next [QUAD_CELLS], row_select_q [QUAD_CELLS];
  logic [NUM_SIG-1:0] col_select_next [QUAD_CELLS], col_select_q [QUAD_CELLS];

  always_comb begin
    for (int c = 0; c < QUAD_CELLS; c++) begin
      row_select_next[c] = '0;
      col_select_next[c] = '0;
    end
    for (int c = 0; c < QUAD_CELLS; c++)
      for (int m = 0; m < SLOTS_PER_CELL; m++) begin
        logic [SLOT_W-1:0] entry;
        entry = SLOTS[(c*SLOTS_PER_CELL + m)*SLOT_W +: SLOT_W];
        if (entry[10]) begin
          row_select_next[int'(GROUPS[2*c +: 2])][int'(entry[9:5])] |= phase_next[m];
          col_select_next[c][int'(entry[4:0])] |= phase_next[m];
        end
      end
  end

  always_ff @(posedge clk)
    for (int c = 0; c < QUAD_CELLS; c++) begin
      row_select_q[c] <= row_select_next[c];
      col_select_q[c] <= col_select_next[c];
    end

  // Operand registers. An unused slot selects no column, so its product is
  // zero whatever its row operand.
  form_t row_pick [QUAD_CELLS], col_pick [QUAD_CELLS];
  form_t row_q [QUAD_CELLS], col_q [QUAD_CELLS];

  always_comb
    for (int c = 0; c < QUAD_CELLS; c++) begin
      row_pick[c] = '0;
      col_pick[c] = '0;
      for (int s = 0; s < NUM_SIG; s++) begin
        row_pick[c] |= {FORM_W{row_select_q[c][s]}} & form[s];
        col_pick[c] |= {FORM_W{col_select_q[c][s]}} & form[NUM_SIG + s];
      end
    end

  always_ff @(posedge clk)
    for (int c = 0; c < QUAD_CELLS; c++) begin
      row_q[c] <= row_pick[c];
      col_q[c] <= col_pick[c];
    end

  for (genvar c = 0; c < QUAD_CELLS; c++) begin : g_operand
    assign row[c] = row_q[int'(GROUPS[2*c +: 2])];
    assign col[c] = col_q[c];
  end

  // control travelling with the slot, a cycle ahead of the cells' products
  typedef struct packed {
    logic active;
    logic first;
    logic last;
    logic [2:0] slot;
  } tag_t;

  tag_t tag_q [3];
  logic [2:0] phase_slot;

  // Written as ORs of the phase bits, with no mux a synthesis tool could turn
  // into a one-flop synchronous set (an ECP5 logic tile takes flip-flops of one
  // set/reset net only).
  always_comb begin
    phase_slot = '0;
    for (int m = 0; m < SLOTS_PER_CELL; m++) phase_slot = phase_slot | ({3{phase_q[m]}} & 3'(m));
  end

  (* keep *)
  always_ff @(posedge clk) begin
    tag_q[0] <= {|phase_q, first, last, phase_slot};
    tag_q[1] <= tag_q[0];
    tag_q[2] <= tag_q[1];
  end

  // The accumulators' enable reaches 144 flip-flops a cell, so each pair of
  // cells has its own copy of the last stage.
  logic [PAIRS-1:0] clear_q, active_q, write_q;
  logic [2:0] slot_q [PAIRS];
  // Icarus reads no field of an array element, so each element read by field has a net
  /* verilator lint_off UNUSEDSIGNAL */
  tag_t       tag_middle;
  tag_t       tag_last;
  /* verilator lint_on UNUSEDSIGNAL */

  assign tag_middle = tag_q[1];
  assign tag_last = tag_q[2];

  (* keep *)
  always_ff @(posedge clk)
    for (int p = 0; p < PAIRS; p++) begin
      clear_q[p] <= tag_middle.active & tag_middle.first;
      active_q[p] <= tag_last.active;
      write_q[p] <= tag_last.active & tag_last.last;
      slot_q[p] <= tag_last.slot;
    end

  for (genvar c = 0; c < QUAD_CELLS; c++) begin : g_control
    assign clear[c] = clear_q[c / 2];
    assign active[c] = active_q[c / 2];
    assign write[c] = write_q[c / 2];
    assign slot[c] = slot_q[c / 2];
  end

endmodule
