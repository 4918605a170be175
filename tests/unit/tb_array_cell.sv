// Cross-multiply cells with their quarter nodes against the model's packed products
module tb_array_cell;

  import xcorr_pkg::*;
  import array_pkg::*;

  // cell 12 uses all six slots (rows 2 and 3, columns 2 to 4), cell 11 only slots 0 and 3
  localparam int FULL = 12;
  localparam int PART = 11;
  localparam int FULL_ROW [2] = '{2, 3};
  localparam int FULL_COL [3] = '{2, 3, 4};
  localparam int PART_ROW [2] = '{30, 31};
  localparam int PART_COL = 31;

  logic clk = 1'b0;
  always #5 clk = !clk;

  logic lead = 1'b0;
  logic first = 1'b0;
  logic last = 1'b0;
  form_t form [NUM_FORM];
  pair_t chain_in;
  pair_t chain_out_full, chain_out_part;
  logic unload_full, unload_part;

  // The row head in small: the reads of pairs 0 to 2 start 8 cycles after the
  // last lead, a cell gives its even slots while read_in names a pair and its
  // odd slots while read_out does, and each even slot is held until its odd
  // partner is read 3 cycles later. After the pairs the cells give zero, the
  // chain_in below.
  logic lead_q = 1'b0;
  logic bank = 1'b0;
  logic [5:0] start_q = '0;
  // a read with its check bit
  function automatic read_t read_of(logic bank, logic [1:0] pair);
    return '{bank: bank, pair: pair, check: bank ^ (^pair)};
  endfunction

  read_t read_in = read_of(1'b0, NO_PAIR);
  read_t read_out_full, read_out_part;
  sum_code_t code_full, code_part;
  sum_t sum_full, sum_part;
  sum_t held_full [3], held_part [3];

  // the sums as read, and every codeword read checked against the encoder
  logic [29:0] encoded_full, encoded_part;

  assign sum_full = code_full.sum;
  assign sum_part = code_part.sum;

  secded30_enc u_encode_full (.data(code_full.sum), .code(encoded_full));
  secded30_enc u_encode_part (.data(code_part.sum), .code(encoded_part));

  always @(posedge clk) begin
    lead_q <= lead;
    start_q <= {start_q[4:0], lead_q && last};
    if (start_q[0]) bank <= !bank;
    if (start_q[5]) read_in <= read_of(bank, 2'd0);
    else if (read_in.pair < 2'd2) read_in <= read_of(read_in.bank, read_in.pair + 2'd1);
    else read_in <= read_of(read_in.bank, NO_PAIR);
    held_full[0] <= read_in.pair != NO_PAIR ? sum_full : '0;
    held_part[0] <= read_in.pair != NO_PAIR ? sum_part : '0;
    for (int i = 1; i < 3; i++) begin
      held_full[i] <= held_full[i-1];
      held_part[i] <= held_part[i-1];
    end
  end

  always_comb begin
    chain_out_full = {held_full[2], read_out_full.pair != NO_PAIR ? sum_full : sum_t'('0)};
    chain_out_part = {held_part[2], read_out_part.pair != NO_PAIR ? sum_part : sum_t'('0)};
  end

  // cell 12 is the first of its quarter and cell 11 the last of its own
  form_t row_full [QUAD_CELLS], col_full [QUAD_CELLS], row_part [QUAD_CELLS], col_part [QUAD_CELLS];
  logic [QUAD_CELLS-1:0] clear_full, active_full, write_full, clear_part, active_part, write_part;
  logic [2:0] slot_full [QUAD_CELLS], slot_part [QUAD_CELLS];

  array_quad #(.BASE(FULL)) u_quad_full (
    .clk, .lead, .first, .last, .form_in(form), .row(row_full), .col(col_full), .clear(clear_full),
    .active(active_full), .write(write_full), .slot(slot_full)
  );

  array_quad #(.BASE(PART - 3)) u_quad_part (
    .clk, .lead, .first, .last, .form_in(form), .row(row_part), .col(col_part), .clear(clear_part),
    .active(active_part), .write(write_part), .slot(slot_part)
  );

  array_cell #(.CELL(FULL)) u_full (
    .clk, .row(row_full[0]), .col(col_full[0]), .clear(clear_full[0]), .active(active_full[0]),
    .write(write_full[0]), .slot(slot_full[0]), .bank({3{bank}}), .read_in, .read_out(read_out_full),
    .sum(code_full), .unload(unload_full)
  );

  array_cell #(.CELL(PART)) u_part (
    .clk, .row(row_part[3]), .col(col_part[3]), .clear(clear_part[3]), .active(active_part[3]),
    .write(write_part[3]), .slot(slot_part[3]), .bank({3{bank}}), .read_in, .read_out(read_out_part),
    .sum(code_part), .unload(unload_part)
  );

  logic [23:0] products [65536];

  // forms as the unit document defines them
  function automatic form_t row_form(logic [7:0] sample);
    logic signed [4:0] high;
    high = 5'(signed'(sample[3:0])) - 5'(sample[7]);
    return {high, sample[7:4]};
  endfunction

  function automatic form_t col_form(logic [7:0] sample);
    logic signed [4:0] high;
    high = 5'(signed'(sample[7:4])) - 5'(sample[3]);
    return {high, sample[3:0]};
  endfunction

  // per spectrum x of rows p = 0 and 1, then y of columns n = 0 to 2
  typedef logic [15:0][4:0][7:0] block_t;
  typedef logic [5:0][1:0][11:0] sums_t;      // per slot {re, im}

  int errors = 0;
  int blocks_checked = 0;
  int cycle = 0;
  string vectors;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(string what);
    errors++;
    if (errors <= 20) $display("FAIL %s", what);
  endtask

  // the loop bounds are arguments so that Verilator keeps the loops rolled
  function automatic sums_t block_sums(block_t block, bit part, int slots = 6, int spectra = 16);
    sums_t sums;
    logic [23:0] product;
    for (int m = 0; m < slots; m++) begin
      sums[m][0] = '0;
      sums[m][1] = '0;
      if (!part || m == 0 || m == 3)
        for (int k = 0; k < spectra; k++) begin
          product = products[{block[k][m / 3], block[k][2 + (part ? 0 : m % 3)]}];
          sums[m][0] += product[23:12];
          sums[m][1] += product[11:0];
        end
    end
    return sums;
  endfunction

  // expected sums of each block, in the order the blocks unload
  sums_t expect_full [$];
  sums_t expect_part [$];
  int expect_cycle [$];
  string expect_name [$];

  // Idle cycles between the vectors of a block, at random in the products
  // test. The corner turn sends them back to back, but the cells must also
  // keep their sums across a longer gap. The expected sums are queued after
  // the last vector, so no gap follows it.
  bit gaps = 1'b0;

  task automatic send_block(block_t block, string name);
    for (int k = 0; k < 16; k++) begin
      @(negedge clk);
      lead = 1'b1;
      if (k == 15) expect_cycle.push_back(cycle + 10);
      @(negedge clk);
      lead = 1'b0;
      first = k == 0;
      last = k == 15;
      if (k == 0) foreach (form[f]) form[f] = form_t'($urandom);
      for (int p = 0; p < 2; p++) begin
        form[FULL_ROW[p]] = row_form(block[k][p]);
        form[PART_ROW[p]] = row_form(block[k][p]);
      end
      for (int n = 0; n < 3; n++) form[NUM_SIG + FULL_COL[n]] = col_form(block[k][2 + n]);
      form[NUM_SIG + PART_COL] = col_form(block[k][2]);
      repeat (4) @(negedge clk);
      if (gaps && k != 15 && $urandom_range(3) == 0) repeat ($urandom_range(1, 7)) @(negedge clk);
    end
    expect_full.push_back(block_sums(block, 1'b0));
    expect_part.push_back(block_sums(block, 1'b1));
    expect_name.push_back(name);
  endtask

  function automatic string sums_text(pair_t pair);
    return $sformatf("(%0d, %0d) (%0d, %0d)", pair.re0, pair.im0, pair.re1, pair.im1);
  endfunction

  function automatic pair_t stage(sums_t sums, int w);
    return '{re0: sums[2 * w][0], im0: sums[2 * w][1], re1: sums[2 * w + 1][0], im1: sums[2 * w + 1][1]};
  endfunction

  // unload: stages 0 to 2 on the three cycles after it, then chain_in
  task automatic check_unload(sums_t full, sums_t part, string name);
    for (int w = 0; w < 4; w++) begin
      pair_t want_full, want_part;
      @(negedge clk);
      want_full = w < 3 ? stage(full, w) : chain_in;
      want_part = w < 3 ? stage(part, w) : chain_in;
      if (chain_out_full !== want_full)
        fail($sformatf("%s, cell 12 stage %0d: %s, model %s", name, w, sums_text(chain_out_full),
                       sums_text(want_full)));
      if (chain_out_part !== want_part)
        fail($sformatf("%s, cell 11 stage %0d: %s, model %s", name, w, sums_text(chain_out_part),
                       sums_text(want_part)));
    end
  endtask

  // The outputs are undefined until the cells are flushed.
  logic started = 1'b0;

  initial begin : monitor
    wait (started);
    forever begin
      @(negedge clk);
      if (code_full !== encoded_full) fail($sformatf("cell 12 reads codeword %h, encoder %h", code_full, encoded_full));
      if (code_part !== encoded_part) fail($sformatf("cell 11 reads codeword %h, encoder %h", code_part, encoded_part));
      if (unload_full !== unload_part) fail("the two cells unload in different cycles");
      if (unload_full === 1'b1) begin
        sums_t full, part;
        int due;
        string name;
        if (expect_full.size() == 0) begin
          fail("unload without a last spectrum");
          continue;
        end
        full = expect_full.pop_front();
        part = expect_part.pop_front();
        due = expect_cycle.pop_front();
        name = expect_name.pop_front();
        if (cycle != due) fail($sformatf("%s: unload %0d cycles after the last lead, not 10", name, cycle - due + 10));
        check_unload(full, part, name);
        blocks_checked++;
      end
    end
  end

  localparam int PAIR_BLOCKS = 65536;
  localparam int RANDOM_BLOCKS = 400;
  localparam int BLOCKS = PAIR_BLOCKS + RANDOM_BLOCKS + 5;
  localparam logic [7:0] BOUND [5][3] = '{
    '{8'h99, 8'h99, 8'h99}, '{8'h77, 8'h77, 8'h99}, '{8'h97, 8'h97, 8'h77}, '{8'h79, 8'h79, 8'h77},
    '{8'h88, 8'h88, 8'h88}
  };
  localparam string BOUND_NAME [5] = '{
    "bound re +1568", "bound re -1568", "bound im +1568", "bound im -1568", "wrap of -8"
  };

  // Blocks in turn: every byte pair through every slot with one nonzero spectrum a block,
  // sixteen random spectra loading over the block before, the 12-bit bound at +/-7, and
  // the wrap that only -8 reaches.
  function automatic block_t make_block(int index, output string name);
    block_t block;
    block = '0;
    if (index < PAIR_BLOCKS) begin
      block[index % 16] = {8'(index + 74), 8'(index + 37), 8'(index), 8'((index >> 8) + 85), 8'(index >> 8)};
      name = $sformatf("pair block %0d", index);
    end else if (index < PAIR_BLOCKS + RANDOM_BLOCKS) begin
      for (int k = 0; k < 16; k++) block[k] = {$urandom, 8'($urandom)};
      name = $sformatf("random block %0d", index - PAIR_BLOCKS);
    end else begin
      int bound;
      bound = index - PAIR_BLOCKS - RANDOM_BLOCKS;
      for (int k = 0; k < 16; k++)
        block[k] = {BOUND[bound][2], BOUND[bound][2], BOUND[bound][2], BOUND[bound][1], BOUND[bound][0]};
      name = BOUND_NAME[bound];
    end
    return block;
  endfunction

  // Flush from the power-up state. Only lead and read_in make the input idle,
  // so first, last and the forms change at random meanwhile.
  localparam int QUIET_CYCLES = 1024;

  // the last cycle with busy outputs, 0 for the power-up state itself
  int busy_until = -1;

  function automatic bit quiet();
    return unload_full === 1'b0 && unload_part === 1'b0 && read_out_full.pair === NO_PAIR
           && read_out_part.pair === NO_PAIR && code_full === '0 && code_part === '0;
  endfunction

  task automatic flush();
    #1;
    if (!quiet()) busy_until = 0;
    for (int edges = 1; edges <= FLUSH_CYCLES + QUIET_CYCLES; edges++) begin
      @(negedge clk);
      if (!quiet()) begin
        if (edges < FLUSH_CYCLES) busy_until = edges;
        else
          fail($sformatf("%0d idle cycles from power-up: unload %b %b, read_out pair %0d %0d, sum %h %h", edges,
                         unload_full, unload_part, read_out_full.pair, read_out_part.pair, code_full, code_part));
      end
      first = 1'($urandom);
      last = 1'($urandom);
      foreach (form[f]) form[f] = form_t'($urandom);
    end
    first = 1'b0;
    last = 1'b0;
    foreach (form[f]) form[f] = '0;
  endtask

  // Phase upsets. Each trial sends blocks A and B, of the two channels, back to
  // back and then a clean block C, and flips one phase bit of cell 12's
  // quarter node for one cycle near the first lead of B. Cell 12's own unload is not checked here,
  // because the row never reads it and an upset phase can move it.
  localparam int BLOCK_CYCLES = 16 * 6;
  localparam int UPSET_FIRST = -12;
  localparam int UPSET_OFFSETS = 24;
  localparam int UPSET_TRIALS = SLOTS_PER_CELL * UPSET_OFFSETS;
  localparam int TRIAL_BLOCKS = 3;

  logic upset_started = 1'b0;
  bit full_differs [$], part_differs [$];

  // unloads found by the row head's timing
  initial begin : upset_monitor
    wait (upset_started);
    forever begin
      @(negedge clk);
      if (expect_cycle.size() != 0 && cycle == expect_cycle[0]) begin
        sums_t full, part;
        bit full_wrong, part_wrong;
        void'(expect_cycle.pop_front());
        void'(expect_name.pop_front());
        full = expect_full.pop_front();
        part = expect_part.pop_front();
        full_wrong = 1'b0;
        part_wrong = 1'b0;
        for (int w = 0; w < 4; w++) begin
          @(negedge clk);
          if (chain_out_full !== (w < 3 ? stage(full, w) : chain_in)) full_wrong = 1'b1;
          if (chain_out_part !== (w < 3 ? stage(part, w) : chain_in)) part_wrong = 1'b1;
        end
        full_differs.push_back(full_wrong);
        part_differs.push_back(part_wrong);
      end
    end
  end

  // offset 0 is the cycle of slot 0 in the first vector of B
  task automatic upset_trial(int position, int offset);
    block_t blocks [TRIAL_BLOCKS];
    string name;
    for (int b = 0; b < TRIAL_BLOCKS; b++) blocks[b] = make_block(PAIR_BLOCKS, name);
    fork
      for (int b = 0; b < TRIAL_BLOCKS; b++) send_block(blocks[b], "");
      begin
        repeat (BLOCK_CYCLES + 2 + offset) @(negedge clk);
        if ($countones(u_quad_full.phase_q) != 1)
          fail($sformatf("phase %b before the upset at bit %0d, cycle %0d", u_quad_full.phase_q, position, offset));
        u_quad_full.phase_q[position] = !u_quad_full.phase_q[position];
      end
    join
  endtask

  task automatic phase_upset();
    int spoiled [TRIAL_BLOCKS] = '{0, 0, 0};
    upset_started = 1'b1;
    for (int trial = 0; trial < UPSET_TRIALS; trial++)
      upset_trial(trial / UPSET_OFFSETS, UPSET_FIRST + trial % UPSET_OFFSETS);
    repeat (20) @(negedge clk);
    if (full_differs.size() != UPSET_TRIALS * TRIAL_BLOCKS)
      $fatal(1, "array_cell_phase_upset: only %0d blocks checked", full_differs.size());

    for (int trial = 0; trial < UPSET_TRIALS; trial++) begin
      int position, offset;
      bit wrong [TRIAL_BLOCKS];
      position = trial / UPSET_OFFSETS;
      offset = UPSET_FIRST + trial % UPSET_OFFSETS;
      for (int b = 0; b < TRIAL_BLOCKS; b++) begin
        wrong[b] = full_differs[TRIAL_BLOCKS * trial + b];
        spoiled[b] += int'(wrong[b]);
        if (part_differs[TRIAL_BLOCKS * trial + b])
          fail($sformatf("phase bit %0d of cell 12 flipped at cycle %0d: cell 11 differs from the model in block %0d",
                         position, offset, b));
      end
      if (wrong[0] && wrong[1])
        fail($sformatf("phase bit %0d flipped at cycle %0d of block B: blocks A and B both differ from the model",
                       position, offset));
      if (wrong[2])
        fail($sformatf("phase bit %0d flipped at cycle %0d of block B: the clean block C differs from the model",
                       position, offset));
    end

    // A flip that spoils nothing in any trial has not reached the cell.
    if (spoiled[0] + spoiled[1] == 0) fail("no upset spoiled a block");
    if (errors != 0) $fatal(1, "array_cell_phase_upset: %0d failures in %0d trials", errors, UPSET_TRIALS);
    $display("PASS array_cell_phase_upset: %0d trials, bits 0 to %0d at cycles %0d to %0d of block B, %s", UPSET_TRIALS,
             SLOTS_PER_CELL - 1, UPSET_FIRST, UPSET_FIRST + UPSET_OFFSETS - 1,
             $sformatf("%0d spoiled block A and %0d block B, none both or block C", spoiled[0], spoiled[1]));
  endtask

  // unreset, so zero unless the simulator randomizes the power-up state
  logic [63:0] power_up;

  string test;

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "products";
    if (test != "products" && test != "flush" && test != "phase_upset") $fatal(1, "unknown +test=%s", test);
    if (test == "flush" && power_up == '0)
      $fatal(1, "array_cell_flush: the power-up state is zero, run with +verilator+rand+reset+2");

    chain_in = '0;
    flush();
    if (test == "flush") begin
      // A quiet power-up state shows nothing, and another seed is needed.
      if (busy_until < 0) fail("the outputs are quiet from power-up");
      if (errors != 0) $fatal(1, "array_cell_flush: %0d failures", errors);
      $display("PASS array_cell_flush: cells 12 and 11 busy until idle cycle %0d, then quiet to cycle %0d",
               busy_until, FLUSH_CYCLES + QUIET_CYCLES);
      $finish;
    end

    if (!$value$plusargs("vectors=%s", vectors)) $fatal(1, "no +vectors= directory");
    for (int i = 0; i < 65536; i++) products[i] = 'x;
    $readmemh({vectors, "/products.hex"}, products);
    if ($isunknown(products[65535])) $fatal(1, "products.hex is short");

    if (test == "phase_upset") begin
      phase_upset();
      $finish;
    end
    started = 1'b1;
    gaps = 1'b1;

    for (int index = 0; index < BLOCKS; index++) begin
      string name;
      block_t block;
      block = make_block(index, name);
      send_block(block, name);
    end

    repeat (20) @(negedge clk);
    if (expect_full.size() != 0) fail($sformatf("%0d blocks never unloaded", expect_full.size()));
    if (blocks_checked != BLOCKS) $fatal(1, "only %0d blocks checked", blocks_checked);
    if (errors != 0) $fatal(1, "array_cell_products: %0d failures in %0d blocks", errors, blocks_checked);
    $display("PASS array_cell_products: %0d blocks through cells 12 and 11", blocks_checked);
    $finish;
  end

endmodule
