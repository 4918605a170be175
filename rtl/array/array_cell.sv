// Cross-multiply cell: a 2 x 3 tile of the signal matrix with six slots. Its
// quarter's operand node gives it the row and column operand forms of one slot
// a cycle, and the multiplier forms the packed product of the two. Re and Im are
// split out of the product and added into a ring of six accumulators, and the
// first spectrum of a block loads instead of adding. During the last spectrum
// each final sum is also encoded and written from the adder into a small LUT
// RAM, one bank per channel parity, which the row reads one slot per cycle while
// the next channel accumulates.
module array_cell
  import xcorr_pkg::*, array_pkg::*;
#(
  parameter int CELL = 0
) (
  input  logic  clk,
  input  form_t row,
  input  form_t col,
  input  logic  clear,
  input  logic  active,
  input  logic  write,
  input  logic  [2:0] slot,
  input  logic  [2:0] bank,
  input  read_t read_in,
  output read_t read_out,
  output sum_code_t sum,
  output logic  unload
);

  localparam logic [SLOTS_PER_CELL*SLOT_W-1:0] SLOTS = cell_slots(CELL);

  // multiplier, operands and product registered in the DSP block
  // verilator lint_off UNUSEDSIGNAL
  // H - L needs only the low eight bits of H
  logic signed [26:0] product_q;
  // verilator lint_on UNUSEDSIGNAL

  array_mult u_mult (.clk, .a(operand(row)), .b(operand(col)), .product(product_q));

  // The product holds the fields H, M and L at bits 18, 9 and 0. Each lower
  // field is signed, so the raw field above it is one short when it is
  // negative: Re = M + P[8] and Im = H + P[17] - L. H - L lies within -121 and
  // 120, so its low eight bits are enough.
  logic signed [8:0] middle_q;
  logic signed [7:0] cross_q;
  logic middle_borrow_q, cross_borrow_q;

  always_ff @(posedge clk) begin
    middle_q <= product_q[17:9];
    middle_borrow_q <= product_q[8];
    cross_q <= product_q[25:18] - product_q[7:0];
    cross_borrow_q <= product_q[17];
  end

  // Accumulator ring. Re and Im share one carry chain, {Re, guard, Im, spare}.
  // Each borrow enters below its field: Im's through the spare bit and Re's
  // through the guard bit, which holds the borrow on both inputs so that its
  // carry out is that borrow whatever Im carries into it. The sum a first
  // spectrum reads is cleared a cycle ahead, by the synchronous reset of the
  // last ring stage rather than by a mask in front of the adder.
  logic signed [CELL_W-1:0] ring_re [SLOTS_PER_CELL], ring_im [SLOTS_PER_CELL];
  // verilator lint_off UNUSEDSIGNAL
  // the guard and spare bits only carry the borrows
  logic [2*CELL_W+1:0] wide;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [CELL_W-1:0] sum_re, sum_im;

  assign wide = {ring_re[SLOTS_PER_CELL-1], middle_borrow_q, ring_im[SLOTS_PER_CELL-1], 1'b1}
              + {(CELL_W)'(middle_q), middle_borrow_q, (CELL_W)'(cross_q), cross_borrow_q};
  assign sum_re = wide[2*CELL_W+1:CELL_W+2];
  assign sum_im = wide[CELL_W:1];

  always_ff @(posedge clk) begin
    if (active) begin
      ring_re[0] <= sum_re;
      ring_im[0] <= sum_im;
      for (int k = 1; k < SLOTS_PER_CELL - 1; k++) begin
        ring_re[k] <= ring_re[k-1];
        ring_im[k] <= ring_im[k-1];
      end
    end
    if (clear) begin
      ring_re[SLOTS_PER_CELL-1] <= '0;
      ring_im[SLOTS_PER_CELL-1] <= '0;
    end else if (active) begin
      ring_re[SLOTS_PER_CELL-1] <= ring_re[SLOTS_PER_CELL-2];
      ring_im[SLOTS_PER_CELL-1] <= ring_im[SLOTS_PER_CELL-2];
    end
  end

  assign unload = write & (slot == 3'(SLOTS_PER_CELL - 1));

  // shadow store, entry {bank, odd, pair} for slot 2 * pair + odd
  sum_code_t store [16];
  sum_code_t write_code;
  logic write_bank;
  logic [3:0] write_address;

  secded30_enc u_encode (.data({sum_re, sum_im}), .code(write_code));

  assign write_bank = (bank[0] & bank[1]) | (bank[0] & bank[2]) | (bank[1] & bank[2]);
  assign write_address = {write_bank, slot[0], slot[2:1]};

  always_ff @(posedge clk)
    if (write) store[write_address] <= write_code;

  // Reads pass along the row three cycles a cell. The cell reads its even slots
  // with read_in and its odd slots three cycles later with read_out, when the
  // next cell takes its even ones.
  read_t read_q [PAIRS_PER_CELL];

  always_ff @(posedge clk) begin
    read_q[0] <= read_in;
    for (int i = 1; i < PAIRS_PER_CELL; i++) read_q[i] <= read_q[i-1];
  end

  assign read_out = read_q[PAIRS_PER_CELL-1];

  // Unused slots are never picked, so they read as zero, and so does a read
  // whose check fails.
  logic even, odd, picked;
  logic [3:0] read_address;

  assign even = read_due(read_in);
  assign odd = read_due(read_out);
  assign read_address = even ? {read_in.bank, 1'b0, read_in.pair} : {read_out.bank, 1'b1, read_out.pair};

  always_comb begin
    picked = 1'b0;
    for (int p = 0; p < PAIRS_PER_CELL; p++) begin
      if (even && read_in.pair == 2'(p) && SLOTS[2*p*SLOT_W + 10]) picked = 1'b1;
      if (odd && read_out.pair == 2'(p) && SLOTS[(2*p+1)*SLOT_W + 10]) picked = 1'b1;
    end
  end

  assign sum = picked ? store[read_address] : '0;

endmodule
