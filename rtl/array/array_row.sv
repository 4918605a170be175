// One DSP row of 32 cells with its branch of the broadcast tree. Riser stages
// bring the row's forms from the tree root to two halves, and each half feeds
// four quarter nodes, which pick every cycle the operands of the slot for
// their four cells. Each cell keeps its final sums in a LUT RAM, and a read
// passes from cell to cell three cycles apart, so that cell k gives its even
// slots while cell k - 1 gives its odd ones. An OR tree per cell parity brings
// both to the row head, which decodes each tree's slot and pairs it with the
// one read three cycles later. A triplicated counter numbers the words, and
// the channel and block are taken from the row input with the last spectrum
// and held until the words are out.
module array_row
  import xcorr_pkg::*, array_pkg::*;
#(
  parameter int ROW = 0,
  parameter int RISE = 2
) (
  input  logic                     clk,
  input  logic [2:0]               rst_n,
  input  logic                     rst_n_voted,
  input  logic                     lead,
  input  logic                     first,
  input  logic                     last,
  input  logic [5:0]               chan,
  input  logic [3:0]               block,
  input  form_t                    form [NUM_FORM],
  output logic                     acc_valid,
  output logic [5:0]               acc_chan,
  output logic [3:0]               acc_block,
  output logic [6:0]               acc_word,
  output logic signed [CELL_W-1:0] acc_re0,
  output logic signed [CELL_W-1:0] acc_im0,
  output logic signed [CELL_W-1:0] acc_re1,
  output logic signed [CELL_W-1:0] acc_im1,
  output logic [1:0]               corrected,
  output logic [1:0]               uncorrectable
);

  localparam int BASE = ROW * CELLS_PER_ROW;
  localparam logic [NUM_FORM-1:0] ROW_MASK = span_mask(BASE, CELLS_PER_ROW);
  localparam int ROW_FORMS = $countones(ROW_MASK);

  // Row 0 lies 36 tile rows from the corner turn and rows 1 and 2 lie 12, so
  // those two take one riser less. Their reads start at the same taps, so all
  // rows stay in step.
  localparam int STAGES = ROW == 0 ? RISE : RISE - 1;

  if (RISE < 2) begin : g_check
    $error("array_row: RISE must be at least 2");
  end

  // risers, the last one is the row node
  for (genvar i = 0; i < STAGES; i++) begin : g_rise
    logic [(i == STAGES - 1 ? 2 : 1)-1:0] rise_lead;
    logic rise_first, rise_last;
    form_t rise_form [ROW_FORMS];

    if (i == 0) begin : g_first
      array_node #(.IN_MASK('1), .OUT_MASK(ROW_MASK), .LEADS($bits(rise_lead))) u_node (
        .clk, .lead_in(lead), .first_in(first), .last_in(last), .form_in(form),
        .lead(rise_lead), .first(rise_first), .last(rise_last), .form(rise_form)
      );
    end else begin : g_next
      array_node #(.IN_MASK(ROW_MASK), .OUT_MASK(ROW_MASK), .LEADS($bits(rise_lead))) u_node (
        .clk, .lead_in(g_rise[i-1].rise_lead[0]), .first_in(g_rise[i-1].rise_first),
        .last_in(g_rise[i-1].rise_last), .form_in(g_rise[i-1].rise_form),
        .lead(rise_lead), .first(rise_first), .last(rise_last), .form(rise_form)
      );
    end
  end

  // halves and quarters
  form_t row_operand [CELLS_PER_ROW], col_operand [CELLS_PER_ROW];
  logic [CELLS_PER_ROW-1:0] clear, active, write;
  logic [2:0] slot [CELLS_PER_ROW];

  for (genvar h = 0; h < 2; h++) begin : g_half
    localparam logic [NUM_FORM-1:0] HALF_MASK = span_mask(BASE + h * HALF_CELLS, HALF_CELLS);

    logic [QUADS_PER_HALF-1:0] half_lead;
    logic half_first, half_last;
    form_t half_form [$countones(HALF_MASK)];

    array_node #(.IN_MASK(ROW_MASK), .OUT_MASK(HALF_MASK), .LEADS(QUADS_PER_HALF)) u_node (
      .clk, .lead_in(g_rise[STAGES-1].rise_lead[h]), .first_in(g_rise[STAGES-1].rise_first),
      .last_in(g_rise[STAGES-1].rise_last), .form_in(g_rise[STAGES-1].rise_form),
      .lead(half_lead), .first(half_first), .last(half_last), .form(half_form)
    );

    for (genvar q = 0; q < QUADS_PER_HALF; q++) begin : g_quad
      localparam int FIRST = h * HALF_CELLS + q * QUAD_CELLS;

      form_t      quad_row [QUAD_CELLS];
      form_t      quad_col [QUAD_CELLS];
      logic [2:0] quad_slot [QUAD_CELLS];

      for (genvar n = 0; n < QUAD_CELLS; n++) begin : g_cell
        assign row_operand[FIRST + n] = quad_row[n];
        assign col_operand[FIRST + n] = quad_col[n];
        assign slot[FIRST + n] = quad_slot[n];
      end

      array_quad #(.BASE(BASE + FIRST), .IN_MASK(HALF_MASK)) u_quad (
        .clk, .lead(half_lead[q]), .first(half_first), .last(half_last), .form_in(half_form),
        .row(quad_row), .col(quad_col),
        .clear(clear[FIRST +: QUAD_CELLS]), .active(active[FIRST +: QUAD_CELLS]),
        .write(write[FIRST +: QUAD_CELLS]), .slot(quad_slot)
      );
    end
  end

  // Write bank, toggled by every channel's last spectrum at the row input. The
  // three copies are registered per half and voted in each cell, so that an
  // upset in one register cannot steer a write into the bank being read.
  logic arrived_q;
  logic bank_d [3], bank_v [3];
  logic [2:0] half_bank_q [2];

  always_ff @(posedge clk or negedge rst_n_voted)
    if (!rst_n_voted) arrived_q <= 1'b0;
    else arrived_q <= lead;

  tmr_reg #(.W(1)) u_bank (
    .clk, .rst_n, .d(bank_d), .v(bank_v)
  );

  for (genvar i = 0; i < 3; i++) begin : g_bank
    assign bank_d[i] = bank_v[i] ^ (arrived_q & last);
  end

  (* keep *)
  always_ff @(posedge clk)
    for (int h = 0; h < 2; h++) half_bank_q[h] <= {bank_v[2], bank_v[1], bank_v[0]};

  // head timing from the last spectrum at the row input
  localparam int READ_TAP = RISE + 7;
  localparam int SWAP_TAP = RISE + 9;
  localparam int WORD_TAP = RISE + 13;

  logic [WORD_TAP:0] start_q;

  always_ff @(posedge clk or negedge rst_n_voted)
    if (!rst_n_voted) start_q <= '0;
    else start_q <= {start_q[WORD_TAP-1:0], arrived_q & last};

  // reads of cell 0, pairs 0 to 2 of the bank just written
  read_t read_q;

  read_t read_d;

  always_comb begin
    read_d = read_q;
    if (start_q[READ_TAP]) begin
      read_d.bank = bank_v[0];
      read_d.pair = 2'd0;
    end else if (read_q.pair < 2'(PAIRS_PER_CELL - 1)) begin
      read_d.pair = read_q.pair + 2'd1;
    end else begin
      read_d.pair = NO_PAIR;
    end
    read_d.check = read_d.bank ^ (^read_d.pair);
  end

  always_ff @(posedge clk or negedge rst_n_voted)
    if (!rst_n_voted) begin
      read_q.bank <= 1'b0;
      read_q.pair <= NO_PAIR;
      read_q.check <= 1'b0;
    end else begin
      read_q <= read_d;
    end

  // cells, each passing the reads on to the next
  read_t read [CELLS_PER_ROW + 1];
  sum_code_t sum [CELLS_PER_ROW];

  // the cell ports kept for the cell's own testbench
  // verilator lint_off UNUSEDSIGNAL
  logic [CELLS_PER_ROW-1:0] unload;
  read_t read_end;
  // verilator lint_on UNUSEDSIGNAL

  assign read[0] = read_q;
  assign read_end = read[CELLS_PER_ROW];

  for (genvar k = 0; k < CELLS_PER_ROW; k++) begin : g_cell
    array_cell #(.CELL(BASE + k)) u_cell (
      .clk,
      .row(row_operand[k]),
      .col(col_operand[k]),
      .clear(clear[k]),
      .active(active[k]),
      .write(write[k]),
      .slot(slot[k]),
      .bank(half_bank_q[k / HALF_CELLS]),
      .read_in(read[k]),
      .read_out(read[k+1]),
      .sum(sum[k]),
      .unload(unload[k])
    );
  end

  // Gather tree. The two cells read in any cycle are neighbours, so every half
  // and the head keep an OR of their even and one of their odd cells, and
  // unread cells give zero.
  for (genvar h = 0; h < 2; h++) begin : g_gather
    sum_code_t half_even, half_odd, half_even_q, half_odd_q;

    always_comb begin
      half_even = '0;
      half_odd = '0;
      for (int k = h * HALF_CELLS; k < (h + 1) * HALF_CELLS; k += 2) begin
        half_even |= sum[k];
        half_odd |= sum[k+1];
      end
    end

    always_ff @(posedge clk) begin
      half_even_q <= half_even;
      half_odd_q <= half_odd;
    end
  end

  sum_code_t head_even_q, head_odd_q;

  always_ff @(posedge clk) begin
    head_even_q <= g_gather[0].half_even_q | g_gather[1].half_even_q;
    head_odd_q <= g_gather[0].half_odd_q | g_gather[1].half_odd_q;
  end

  // One decoder per tree. A tree with no cell read carries zero, which is a
  // codeword, so the flags need no qualifier.
  sum_t head_even, head_odd;
  logic [1:0] corrected_d, uncorrectable_d;

  secded30_dec u_decode_even (
    .code(head_even_q), .data(head_even), .corrected(corrected_d[0]), .uncorrectable(uncorrectable_d[0])
  );

  secded30_dec u_decode_odd (
    .code(head_odd_q), .data(head_odd), .corrected(corrected_d[1]), .uncorrectable(uncorrectable_d[1])
  );

  always_ff @(posedge clk or negedge rst_n_voted)
    if (!rst_n_voted) begin
      corrected <= '0;
      uncorrectable <= '0;
    end else begin
      corrected <= corrected_d;
      uncorrectable <= uncorrectable_d;
    end

  // Swap phase of the reads now at the head, set while an odd cell gives its
  // even slots. It runs on after a channel, when the tree carries zero, and
  // needs no reset because every channel restarts it.
  logic [1:0] swap_count_q;
  logic swap_q;

  always_ff @(posedge clk)
    if (start_q[SWAP_TAP]) begin
      swap_count_q <= '0;
      swap_q <= 1'b0;
    end else if (swap_count_q == 2'(PAIRS_PER_CELL - 1)) begin
      swap_count_q <= '0;
      swap_q <= !swap_q;
    end else begin
      swap_count_q <= swap_count_q + 2'd1;
    end

  // even slot held until its odd partner arrives
  sum_t even_q, odd_q, even_out;
  sum_t even_delay_q [PAIRS_PER_CELL];

  always_ff @(posedge clk) begin
    even_q <= swap_q ? head_odd : head_even;
    odd_q <= swap_q ? head_even : head_odd;
    even_delay_q[0] <= even_q;
    for (int i = 1; i < PAIRS_PER_CELL; i++) even_delay_q[i] <= even_delay_q[i-1];
  end

  // channel and block of the channel being read, read only with a valid word
  logic [9:0] label_hold_q, label_q;

  always_ff @(posedge clk) begin
    if (arrived_q && last) label_hold_q <= {chan, block};
    if (start_q[WORD_TAP]) label_q <= label_hold_q;
  end

  // word counter, voted copies of {valid, word}
  logic [7:0] count_d [3], count_v [3], count;

  tmr_reg #(.W(8)) u_count (
    .clk, .rst_n, .d(count_d), .v(count_v)
  );

  for (genvar i = 0; i < 3; i++) begin : g_copy
    logic valid;
    logic [6:0] word;

    assign {valid, word} = count_v[i];

    always_comb
      if (start_q[WORD_TAP]) count_d[i] = {1'b1, 7'd0};
      else if (valid && word != 7'(WORDS_PER_ROW - 1)) count_d[i] = {1'b1, word + 7'd1};
      else count_d[i] = '0;
  end

  tmr_vote #(.W(8)) u_vote (.a(count_v[0]), .b(count_v[1]), .c(count_v[2]), .y(count));

  assign {acc_valid, acc_word} = count;
  assign {acc_chan, acc_block} = label_q;
  assign even_out = even_delay_q[PAIRS_PER_CELL-1];
  assign acc_re0 = even_out.re;
  assign acc_im0 = even_out.im;
  assign acc_re1 = odd_q.re;
  assign acc_im1 = odd_q.im;

endmodule
