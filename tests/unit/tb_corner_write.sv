// Write group of the corner turn: frames of lane 1 written into their slots as
// corrected codewords, an uncorrectable word written as zeros, and upsets of
// the held slot number that must never reach another slot
module tb_corner_write;
  import corner_pkg::*;

  localparam logic [43:0] BLOCK = 44'd1000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [1:0]  phase = '0;
  logic [63:0] word;
  logic [7:0]  word_check;
  logic [7:0]  word_syndrome;
  logic        word_first;
  logic        word_valid;
  logic        word_uncorrectable = 1'b0;
  logic [3:0]  lane_enable [3] = '{default: 4'b1111};
  logic [43:0] blk = BLOCK;
  logic [39:0] blk_high_next = BLOCK[43:4] + 40'd1;
  logic [15:0] tick = '0;
  logic        wrap = 1'b0;
  logic        accepting = 1'b1;
  logic [3:0]  spectrum = '0;
  logic        start_open = 1'b0;
  logic        start_step = 1'b0;
  logic        release_all = 1'b1;
  logic        release_open = 1'b0;
  logic        release_step = 1'b0;
  logic [1:0]  lead_next = '0;

  logic        bank_write;
  logic [10:0] bank_address;
  logic [71:0] bank_data;
  logic        set_deciding;
  logic        set_valid;
  logic [1:0]  set_lane;
  logic [4:0]  set_slot;
  logic [7:0]  set_clamped;
  logic [3:0]  lane_bad;
  logic [3:0]  lane_inside;
  logic [3:0]  sel_lane = '0;
  logic               event_valid;
  logic [1:0]         event_lane;
  logic               event_near;
  logic signed [17:0] event_offset;
  logic [43:0]        event_block;
  logic [3:0]         event_spec;

  corner_write #(.GROUP(0)) dut (.*);

  always #5 clk = ~clk;

  // The store hands over lane 1's queue of words in the lane's turn, and the
  // other lanes nothing. A word comes as the decoder gives it, corrected data
  // with the check bits as stored and the syndrome.
  localparam int LANE = 1;

  logic [63:0] queue [$];
  logic [7:0]  queue_check [$];
  logic [7:0]  queue_syndrome [$];
  logic        queue_first [$];
  logic        queue_bad [$];

  // check bits of the (72,64) code, and the syndrome of each data bit
  localparam logic [63:0] CHECK_MASK [8] = '{
    64'hDF04225844B12CB7, 64'hEF0844A88952555B, 64'hF710893112649A6D, 64'h7B2111C22388E38E,
    64'hBD421E043C0F03F0, 64'h3E83E007C00FFC00, 64'hC0FC0007FFF00000, 64'h00FFFFF800000000
  };

  function automatic logic [71:0] encode(logic [63:0] data);
    logic [7:0] check;
    for (int i = 0; i < 8; i++) check[i] = ^(data & CHECK_MASK[i]);
    return {check, data};
  endfunction

  function automatic logic [7:0] column(int j);
    logic [7:0] value;
    for (int i = 0; i < 8; i++) value[i] = CHECK_MASK[i][j];
    return value;
  endfunction

  function automatic logic [63:0] payload_word(int spec, int k);
    return {16'(spec), 16'(k), 32'hC0DE0000 + 32'(k)};
  endfunction

  always_comb begin
    word = '0;
    word_check = '0;
    word_syndrome = '0;
    word_first = 1'b0;
    word_valid = 1'b0;
    if (queue.size() != 0 && rst_n && phase == 2'(LANE)) begin
      word = queue[0];
      word_check = queue_check[0];
      word_syndrome = queue_syndrome[0];
      word_first = queue_first[0];
      word_valid = 1'b1;
    end
  end

  // the store's pulse for an uncorrectable word comes the cycle after its hand-over
  always @(posedge clk) begin
    phase <= rst_n ? phase + 2'd1 : '0;
    word_uncorrectable <= 1'b0;
    if (word_valid) begin
      word_uncorrectable <= queue_bad[0];
      void'(queue.pop_front());
      void'(queue_check.pop_front());
      void'(queue_syndrome.pop_front());
      void'(queue_first.pop_front());
      void'(queue_bad.pop_front());
    end
  end

  int errors = 0;
  int writes = 0;
  int sets = 0;
  int words_taken = 0;
  int fixed_checks = 0;
  logic [4:0] expected_slot;
  int         bad_word = -1;

  task automatic fail(string what);
    errors++;
    if (errors <= 20) $display("FAIL %s", what);
  endtask

  // Every bank write and every set must be for the frame's own slot, and a
  // write carries the corrected codeword, or zeros for an uncorrectable word.
  always @(posedge clk) begin
    if (rst_n && bank_write) begin
      automatic logic [71:0] expected;
      expected = encode(payload_word(bank_address[7:4], bank_address[3:0]));
      if (bad_word >= 0 && bank_address[3:0] == 4'(bad_word)) expected = '0;
      writes++;
      if (bank_address[10:9] != 2'(LANE) || bank_address[8:4] != expected_slot)
        fail($sformatf("bank write at %03h, outside lane %0d slot %0d", bank_address, LANE, expected_slot));
      else if (bank_data !== expected)
        fail($sformatf("bank write at %03h of %018h, expected %018h", bank_address, bank_data, expected));
    end
    if (rst_n && set_valid) begin
      sets++;
      if (set_lane != 2'(LANE) || set_slot != expected_slot)
        fail($sformatf("set of lane %0d slot %0d, expected lane %0d slot %0d", set_lane, set_slot, LANE,
                       expected_slot));
    end
    if (word_valid) words_taken++;
  end

  // A word as the store hands it, with no error, a corrected data bit or a
  // check bit in error, which only the syndrome corrects.
  task automatic hand(logic [63:0] data, logic first, logic bad);
    logic [7:0] check, syndrome;
    int kind;
    check = encode(data)[71:64];
    syndrome = '0;
    kind = $urandom_range(2);
    if (kind == 1) begin
      syndrome = column($urandom_range(63));
    end else if (kind == 2) begin
      syndrome = 8'(1) << $urandom_range(7);
      check ^= syndrome;
      fixed_checks++;
    end
    queue.push_back(data);
    queue_check.push_back(check);
    queue_syndrome.push_back(syndrome);
    queue_first.push_back(first);
    queue_bad.push_back(bad);
  endtask

  task automatic offer(int spec, int clamped);
    hand({xcorr_pkg::HEADER_TAG, 8'(clamped), 1'b0, 4'(LANE), BLOCK + 44'd1, 4'(spec)}, 1'b1, 1'b0);
    for (int k = 0; k < 16; k++) hand(payload_word(spec, k), 1'b0, k == bad_word);
  endtask

  // one frame, with an upset of the held slot number once the lane has taken
  // `after` of its words, zero for none
  task automatic frame(int spec, int after, int upset_bit, int want_writes, int want_sets, string what);
    int start_writes;
    int start_sets;
    int start_taken;
    start_writes = writes;
    start_sets = sets;
    start_taken = words_taken;
    expected_slot = {BLOCK[0] ^ 1'b1, 4'(spec)};

    // the frame's header arrives at the centre of its window
    tick = 16'(BLOCK_FIFTHS) - taken_fifths(4'(spec));
    offer(spec, 3);

    // The header reaches the held slot number two cycles after it is taken,
    // and each word takes the slot number a cycle after it is taken.
    if (after != 0) begin
      wait (words_taken - start_taken == after);
      repeat (3) @(posedge clk);
      @(negedge clk);
      dut.frame_slot[LANE][upset_bit] ^= 1'b1;
    end
    wait (queue.size() == 0);
    repeat (12) @(posedge clk);
    if (writes - start_writes != want_writes || sets - start_sets != want_sets)
      fail($sformatf("%s: %0d writes and %0d sets, expected %0d and %0d", what, writes - start_writes,
                     sets - start_sets, want_writes, want_sets));
  endtask

  initial begin
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);

    frame(15, 0, 0, 16, 1, "clean frame");
    frame(14, 0, 0, 16, 1, "second clean frame");

    // upsets before the decision, in the first payload words, and late
    for (int upset_bit = 0; upset_bit < 5; upset_bit++) begin
      frame(13, 1, upset_bit, 0, 0, $sformatf("slot bit %0d before the decision", upset_bit));
      frame(12, 2, upset_bit, 1, 1, $sformatf("slot bit %0d after the first word", upset_bit));
      frame(11, 9, upset_bit, 8, 1, $sformatf("slot bit %0d after the eighth word", upset_bit));
    end
    frame(10, 0, 0, 16, 1, "clean frame after the upsets");

    // payload word 5 uncorrectable in the store
    bad_word = 5;
    frame(9, 0, 0, 16, 1, "frame with an uncorrectable word");
    bad_word = -1;
    if (fixed_checks < 30) fail($sformatf("only %0d check bits corrected", fixed_checks));

    if (errors != 0) $fatal(1, "corner_write_slot_upset: %0d failures", errors);
    $display("PASS corner_write_slot_upset: %0d bank writes, %0d sets, %0d check bits corrected", writes, sets,
             fixed_checks);
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "corner_write_slot_upset: timed out");
  end

endmodule
