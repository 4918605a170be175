// Operand forms and broadcast pruning of the cross-multiply array
package array_pkg;

  import xcorr_pkg::*;

  localparam int FORM_W = 9;
  localparam int NUM_FORM = 2 * NUM_SIG;
  localparam int QUAD_CELLS = 4;
  localparam int HALF_CELLS = CELLS_PER_ROW / 2;
  localparam int QUADS_PER_HALF = HALF_CELLS / QUAD_CELLS;
  localparam int PAIRS_PER_CELL = SLOTS_PER_CELL / 2;
  localparam int WORDS_PER_ROW = SLOTS_PER_ROW / 2;
  // Core cycles of idle input after which every unreset control register of
  // the array is idle: the reads pass three stages a cell along a row, and the
  // lead, its tags and the row's gather take fewer than 16 more.
  localparam int FLUSH_CYCLES = CELLS_PER_ROW * PAIRS_PER_CELL + 16;

  typedef logic [FORM_W-1:0] form_t;

  typedef struct packed {
    logic signed [CELL_W-1:0] re0;
    logic signed [CELL_W-1:0] im0;
    logic signed [CELL_W-1:0] re1;
    logic signed [CELL_W-1:0] im1;
  } pair_t;

  typedef struct packed {
    logic signed [CELL_W-1:0] re;
    logic signed [CELL_W-1:0] im;
  } sum_t;

  // a slot sum as stored, with the check bits of the (30,24) code
  typedef struct packed {
    logic [5:0] check;
    sum_t       sum;
  } sum_code_t;

  // One read of a cell's shadow store, the even slot of pair 0 to 2. The
  // check bit makes the ones of a read even, so a single upset that turns an
  // idle stage into a read, or changes a read, leaves it odd and unread.
  localparam logic [1:0] NO_PAIR = 2'd3;

  typedef struct packed {
    logic       bank;
    logic [1:0] pair;
    logic       check;
  } read_t;

  function automatic logic read_due(read_t r);
    return r.pair != NO_PAIR && !(^r);
  endfunction

  // Row form of sample x, {xi - [xr < 0], xr}, so that operand() gives
  // A = xi * 2^9 + xr with the borrow of the negative low field already taken.
  function automatic form_t row_form(logic [7:0] sample);
    logic signed [4:0] high;
    high = $signed({sample[3], sample[3:0]}) - $signed({4'b0, sample[7]});
    return {high, sample[7:4]};
  endfunction

  // Column form of sample y, {yr - [yi < 0], yi}, for B = yr * 2^9 + yi
  function automatic form_t col_form(logic [7:0] sample);
    logic signed [4:0] high;
    high = $signed({sample[7], sample[7:4]}) - $signed({4'b0, sample[3]});
    return {high, sample[3:0]};
  endfunction

  function automatic logic signed [17:0] operand(form_t form);
    return {{4{form[8]}}, form[8:4], {5{form[3]}}, form[3:0]};
  endfunction

  // The tile table reaches constant expressions only through functions in
  // some tools, so each entry is read by one.
  // verilator lint_off UNUSEDSIGNAL
  function automatic int tile_row(int index, int m);
    return tile_pkg::row_signal(index, m);
  endfunction

  function automatic int tile_col(int index, int m);
    return tile_pkg::column_signal(index, m);
  endfunction

  function automatic int tile_product(int index, int m);
    return tile_pkg::product(index, m);
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  // A cell's tile packed per slot as {used, row signal, column signal}
  localparam int SLOT_W = 11;

  function automatic logic [SLOTS_PER_CELL*SLOT_W-1:0] cell_slots(int index);
    logic [SLOTS_PER_CELL*SLOT_W-1:0] slots = '0;
    for (int m = 0; m < SLOTS_PER_CELL; m++)
      if (tile_product(index, m) >= 0)
        slots[m*SLOT_W +: SLOT_W] = {1'b1, 5'(tile_row(index, m)), 5'(tile_col(index, m))};
    return slots;
  endfunction

  // Cells of a quarter whose used slots take the same row signals share one
  // row operand register, that of the group's first cell. Each cell joins the
  // first earlier group all of whose cells agree with it.
  function automatic bit rows_agree(int a, int b);
    for (int m = 0; m < SLOTS_PER_CELL; m++)
      if (tile_product(a, m) >= 0 && tile_product(b, m) >= 0 && tile_row(a, m) != tile_row(b, m)) return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic [2*QUAD_CELLS-1:0] row_groups(int base);
    logic [2*QUAD_CELLS-1:0] group = '0;
    bit agree;
    for (int i = 0; i < QUAD_CELLS; i++) begin
      group[2*i +: 2] = 2'(i);
      for (int j = 0; j < i; j++)
        if (group[2*i +: 2] == 2'(i) && group[2*j +: 2] == 2'(j)) begin
          agree = 1'b1;
          for (int e = 0; e < i; e++)
            if (group[2*e +: 2] == 2'(j) && !rows_agree(base + e, base + i)) agree = 1'b0;
          if (agree) group[2*i +: 2] = 2'(j);
        end
    end
    return group;
  endfunction

  function automatic logic [QUAD_CELLS*SLOTS_PER_CELL*SLOT_W-1:0] quad_slots(int base);
    logic [QUAD_CELLS*SLOTS_PER_CELL*SLOT_W-1:0] slots;
    for (int c = 0; c < QUAD_CELLS; c++) slots[c*SLOTS_PER_CELL*SLOT_W +: SLOTS_PER_CELL*SLOT_W] = cell_slots(base + c);
    return slots;
  endfunction

  // forms read by cells first .. first + count - 1: the row form of signal s
  // is form s, its column form is form NUM_SIG + s
  function automatic logic [NUM_FORM-1:0] span_mask(int first, int count);
    logic [NUM_FORM-1:0] mask = '0;
    for (int index = first; index < first + count; index++)
      for (int m = 0; m < SLOTS_PER_CELL; m++)
        if (tile_product(index, m) >= 0) begin
          mask[tile_row(index, m)] = 1'b1;
          mask[NUM_SIG + tile_col(index, m)] = 1'b1;
        end
    return mask;
  endfunction

  // place of form f in a node that carries only the forms of its mask
  function automatic int rank(logic [NUM_FORM-1:0] mask, int f);
    int n = 0;
    for (int g = 0; g < f; g++) n += int'(mask[g]);
    return n;
  endfunction

endpackage
