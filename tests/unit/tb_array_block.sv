// Whole array against the model's block sums, with bits flipped in the shadow stores and a read chain
module tb_array_block;

  import xcorr_pkg::*;
  import array_pkg::*;

  localparam int RISE = 2;
  localparam int CHANNELS = 8;
  localparam int WORDS = 96;

  logic clk = 1'b0;
  always #5 clk = !clk;

  logic rst_n = 1'b0;
  logic vec_valid = 1'b0;
  logic [8*NUM_SIG-1:0] vec_data = '0;
  logic [5:0] vec_chan = '0;
  logic [3:0] vec_spec = '0;
  logic [3:0] vec_block = '0;
  logic acc_valid [NUM_ROW];
  logic [5:0] acc_chan [NUM_ROW];
  logic [3:0] acc_block [NUM_ROW];
  logic [6:0] acc_word [NUM_ROW];
  logic signed [CELL_W-1:0] acc_re0 [NUM_ROW];
  logic signed [CELL_W-1:0] acc_im0 [NUM_ROW];
  logic signed [CELL_W-1:0] acc_re1 [NUM_ROW];
  logic signed [CELL_W-1:0] acc_im1 [NUM_ROW];
  logic [2*NUM_ROW-1:0] corrected, uncorrectable;

  xcorr_array #(.RISE(RISE)) u_array (
    .clk_core(clk), .rst_n({3{rst_n}}), .rst_n_voted(rst_n), .vec_valid, .vec_data, .vec_chan, .vec_spec, .vec_block, .acc_valid, .acc_chan,
    .acc_block, .acc_word, .acc_re0, .acc_im0, .acc_re1, .acc_im1, .corrected, .uncorrectable
  );

  // Store upsets, each made in the cycle word 0 of its channel is due, after
  // the cell has written the channel's sums and before the row reads them: a
  // data bit and a check bit are corrected, and two data bits are flagged and
  // come out as stored.
  localparam int UPSETS = 3;
  localparam int UPSET_INDEX [UPSETS] = '{1, 4, 6};
  localparam int UPSET_ROW [UPSETS] = '{1, 2, 0};
  localparam int UPSET_CELL [UPSETS] = '{20, 9, 30};
  localparam int UPSET_SLOT [UPSETS] = '{3, 0, 5};
  localparam logic [29:0] UPSET_FLIP [UPSETS] = '{30'h20000, 30'h4000000, 30'h200010};

  function automatic logic [3:0] entry(logic bank, int slot);
    return {bank, 1'(slot % 2), 2'(slot / 2)};
  endfunction

  task automatic upset_store(int index);
    logic [3:0] address;
    if (index == UPSET_INDEX[0]) begin
      address = entry(u_array.g_row[1].u_row.g_cell[20].u_cell.write_bank, UPSET_SLOT[0]);
      u_array.g_row[1].u_row.g_cell[20].u_cell.store[address] =
        u_array.g_row[1].u_row.g_cell[20].u_cell.store[address] ^ UPSET_FLIP[0];
    end
    if (index == UPSET_INDEX[1]) begin
      address = entry(u_array.g_row[2].u_row.g_cell[9].u_cell.write_bank, UPSET_SLOT[1]);
      u_array.g_row[2].u_row.g_cell[9].u_cell.store[address] =
        u_array.g_row[2].u_row.g_cell[9].u_cell.store[address] ^ UPSET_FLIP[1];
    end
    if (index == UPSET_INDEX[2]) begin
      address = entry(u_array.g_row[0].u_row.g_cell[30].u_cell.write_bank, UPSET_SLOT[2]);
      u_array.g_row[0].u_row.g_cell[30].u_cell.store[address] =
        u_array.g_row[0].u_row.g_cell[30].u_cell.store[address] ^ UPSET_FLIP[2];
    end
  endtask

  // With +test=token, one flipped bit turns an idle stage of row 1's read
  // chain in cell 25 into a read token of pair 2 as channel 3's reads start.
  // The row must drop it, so that every word and flag stays as without it.
  localparam int TOKEN_INDEX = 3;
  string test;
  int tokens = 0;

  task automatic upset_token(int index);
    if (test == "token" && index == TOKEN_INDEX) begin
      if (u_array.g_row[1].u_row.g_cell[25].u_cell.read_q[0].pair != NO_PAIR)
        $fatal(1, "testbench: the read chain stage is not idle");
      u_array.g_row[1].u_row.g_cell[25].u_cell.read_q[0].pair[0] = 1'b0;
      tokens++;
    end
  endtask

  // the word a double error leaves as stored
  function automatic logic [47:0] as_stored(int index, int r, int w);
    logic [47:0] flip = '0;
    for (int u = 0; u < UPSETS; u++)
      if (UPSET_INDEX[u] == index && UPSET_ROW[u] == r && (6 * UPSET_CELL[u] + UPSET_SLOT[u]) / 2 == w
          && $countones(UPSET_FLIP[u]) == 2)
        flip = 48'(UPSET_FLIP[u][23:0]) << (UPSET_SLOT[u] % 2 == 0 ? 24 : 0);
    return flip;
  endfunction

  // Flags of row r due at word w: bit n for a cell of parity n, in the cycle of
  // the word for an odd slot and three cycles earlier for an even one.
  function automatic logic [3:0] flags_due(int index, int r, int w);
    logic [1:0] single = '0, double = '0;
    for (int u = 0; u < UPSETS; u++)
      if (UPSET_INDEX[u] == index && UPSET_ROW[u] == r
          && (6 * UPSET_CELL[u] + UPSET_SLOT[u]) / 2 - (UPSET_SLOT[u] % 2 == 0 ? 3 : 0) == w) begin
        if ($countones(UPSET_FLIP[u]) == 1) single[UPSET_CELL[u] % 2] = 1'b1;
        else double[UPSET_CELL[u] % 2] = 1'b1;
      end
    return {double, single};
  endfunction

  // flags counted per row
  int corrected_count [NUM_ROW];
  int uncorrectable_count [NUM_ROW];

  always @(negedge clk)
    for (int r = 0; r < NUM_ROW; r++) begin
      corrected_count[r] += int'(corrected[2*r]) + int'(corrected[2*r+1]);
      uncorrectable_count[r] += int'(uncorrectable[2*r]) + int'(uncorrectable[2*r+1]);
    end

  logic [8*NUM_SIG-1:0] vectors [CHANNELS * 16];
  logic [47:0] words [CHANNELS * NUM_ROW * WORDS];

  int errors = 0;
  int words_checked = 0;
  int cycle = 0;
  string vector_dir;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(string what);
    errors++;
    if (errors <= 20) $display("FAIL %s", what);
  endtask

  // channel index, number and block of each channel sent, with the cycle word 0 is due
  int due_cycle [$];
  int due_index [$];
  logic [5:0] due_chan [$];
  logic [3:0] due_block [$];

  function automatic string word_text(logic [47:0] word);
    return $sformatf("(%0d, %0d) (%0d, %0d)", $signed(word[47:36]), $signed(word[35:24]), $signed(word[23:12]),
                     $signed(word[11:0]));
  endfunction

  // outputs: idle outside the 96 words of each channel, all rows in step
  initial begin : monitor
    int index, start;
    logic [5:0] chan;
    logic [3:0] block;
    forever begin
      @(negedge clk);
      if (due_cycle.size() != 0 && cycle == due_cycle[0]) begin
        start = due_cycle.pop_front();
        index = due_index.pop_front();
        chan = due_chan.pop_front();
        block = due_block.pop_front();
        upset_store(index);
        upset_token(index);
        for (int w = 0; w < WORDS; w++) begin
          if (w != 0) @(negedge clk);
          for (int r = 0; r < NUM_ROW; r++) begin
            logic [47:0] got, want;
            logic [3:0] flags;
            got = {acc_re0[r], acc_im0[r], acc_re1[r], acc_im1[r]};
            want = words[(index * NUM_ROW + r) * WORDS + w] ^ as_stored(index, r, w);
            if (acc_valid[r] !== 1'b1 || acc_word[r] !== 7'(w) || acc_chan[r] !== chan || acc_block[r] !== block)
              fail($sformatf("channel %0d row %0d, cycle %0d after word 0 was due: valid %b word %0d chan %0d block %0d",
                             index, r, cycle - start, acc_valid[r], acc_word[r], acc_chan[r], acc_block[r]));
            else if (got !== want)
              fail($sformatf("channel %0d row %0d word %0d: %s, model %s", index, r, w, word_text(got),
                             word_text(want)));
            flags = flags_due(index, r, w);
            if ({uncorrectable[2*r +: 2], corrected[2*r +: 2]} !== flags)
              fail($sformatf("channel %0d row %0d word %0d: uncorrectable %b corrected %b, %b %b expected", index,
                             r, w, uncorrectable[2*r +: 2], corrected[2*r +: 2], flags[3:2], flags[1:0]));
            words_checked++;
          end
        end
      end else
        for (int r = 0; r < NUM_ROW; r++)
          if (acc_valid[r] !== 1'b0) fail($sformatf("row %0d valid at cycle %0d with no word due", r, cycle));
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir)) $fatal(1, "no +vectors= directory");
    if (!$value$plusargs("test=%s", test)) test = "stores";
    for (int i = 0; i < CHANNELS * NUM_ROW * WORDS; i++) words[i] = 'x;
    $readmemh({vector_dir, "/vectors.hex"}, vectors);
    $readmemh({vector_dir, "/words.hex"}, words);
    if ($isunknown(words[CHANNELS * NUM_ROW * WORDS - 1]) || $isunknown(vectors[CHANNELS * 16 - 1]))
      $fatal(1, "vector files in %s are short", vector_dir);

    // The reset lasts exactly FLUSH_CYCLES, the shortest that flushes the
    // cells and tree nodes, and the vectors offered in its last 32 cycles are
    // ignored.
    repeat (FLUSH_CYCLES - 32) @(negedge clk);
    for (int k = 0; k < 32; k++) begin
      vec_valid = k % 6 == 0;
      vec_data = {8{$urandom}};
      vec_spec = 4'(k / 6);
      @(negedge clk);
    end
    vec_valid = 1'b0;
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // channels back to back, vectors 6 to 8 cycles apart
    for (int index = 0; index < CHANNELS; index++) begin
      logic [5:0] chan;
      logic [3:0] block;
      chan = 6'($urandom);
      block = 4'($urandom);
      for (int k = 0; k < 16; k++) begin
        vec_valid = 1'b1;
        vec_data = vectors[index * 16 + k];
        vec_chan = chan;
        vec_spec = 4'(k);
        vec_block = block;
        if (k == 15) begin
          due_cycle.push_back(cycle + 17 + RISE);
          due_index.push_back(index);
          due_chan.push_back(chan);
          due_block.push_back(block);
        end
        @(negedge clk);
        vec_valid = 1'b0;
        vec_data = {8{$urandom}};
        repeat (index % 3 == 1 ? 6 + $urandom_range(2) : 5) @(negedge clk);
      end
    end

    repeat (WORDS + 40) @(negedge clk);
    if (due_cycle.size() != 0) fail($sformatf("%0d channels never came out", due_cycle.size()));
    if (words_checked != CHANNELS * NUM_ROW * WORDS) $fatal(1, "only %0d words checked", words_checked);
    for (int r = 0; r < NUM_ROW; r++) begin
      int want_corrected, want_uncorrectable;
      want_corrected = 0;
      want_uncorrectable = 0;
      for (int u = 0; u < UPSETS; u++)
        if (UPSET_ROW[u] == r) begin
          if ($countones(UPSET_FLIP[u]) == 1) want_corrected++;
          else want_uncorrectable++;
        end
      if (corrected_count[r] != want_corrected || uncorrectable_count[r] != want_uncorrectable)
        fail($sformatf("row %0d flags %0d corrected and %0d uncorrectable, %0d and %0d expected", r,
                       corrected_count[r], uncorrectable_count[r], want_corrected, want_uncorrectable));
    end
    if (test == "token" && tokens != 1) fail("the read token upset was not made");
    if (errors != 0) $fatal(1, "array_block: %0d failures in %0d words", errors, words_checked);
    if (test == "token")
      $display("PASS array_block_token: %0d channels, %0d words, the false read token dropped", CHANNELS, words_checked);
    else
      $display("PASS array_block: %0d channels, %0d words, %0d store upsets corrected or flagged", CHANNELS,
               words_checked, UPSETS);
    $finish;
  end

endmodule
