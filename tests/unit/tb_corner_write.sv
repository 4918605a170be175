// Write group of the corner turn: frames of lane 1 written into their slots,
// and upsets of the held slot number that must never reach another slot
module tb_corner_write;
  import corner_pkg::*;

  localparam logic [43:0] BLOCK = 44'd1000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [1:0]  phase = '0;
  logic        ready_enable = 1'b0;
  logic [63:0] word [4];
  logic [3:0]  word_first;
  logic [3:0]  word_valid;
  logic [3:0]  word_ready;
  logic [3:0]  word_uncorrectable = '0;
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
  logic [1:0]         event_wait;

  corner_write #(.GROUP(0)) dut (.*);

  always #5 clk = ~clk;

  // lane 1 offers its queue of words, the other lanes nothing
  localparam int LANE = 1;

  logic [63:0] queue [$];
  logic        queue_first [$];

  always_comb begin
    word = '{default: '0};
    word_first = '0;
    word_valid = '0;
    if (queue.size() != 0) begin
      word[LANE] = queue[0];
      word_first[LANE] = queue_first[0];
      word_valid[LANE] = 1'b1;
    end
  end

  always @(posedge clk) begin
    phase <= rst_n ? phase + 2'd1 : '0;
    if (word_valid[LANE] && word_ready[LANE]) begin
      void'(queue.pop_front());
      void'(queue_first.pop_front());
    end
  end

  int errors = 0;
  int writes = 0;
  int sets = 0;
  int words_taken = 0;
  logic [4:0] expected_slot;

  task automatic fail(string what);
    errors++;
    if (errors <= 20) $display("FAIL %s", what);
  endtask

  // every bank write and every set must be for the frame's own slot
  always @(posedge clk) begin
    if (rst_n && bank_write) begin
      writes++;
      if (bank_address[10:9] != 2'(LANE) || bank_address[8:4] != expected_slot)
        fail($sformatf("bank write at %03h, outside lane %0d slot %0d", bank_address, LANE, expected_slot));
    end
    if (rst_n && set_valid) begin
      sets++;
      if (set_lane != 2'(LANE) || set_slot != expected_slot)
        fail($sformatf("set of lane %0d slot %0d, expected lane %0d slot %0d", set_lane, set_slot, LANE,
                       expected_slot));
    end
    if (word_valid[LANE] && word_ready[LANE]) words_taken++;
  end

  task automatic offer(int spec, int clamped);
    queue.push_back({xcorr_pkg::HEADER_TAG, 8'(clamped), 1'b0, 4'(LANE), BLOCK + 44'd1, 4'(spec)});
    queue_first.push_back(1'b1);
    for (int k = 0; k < 16; k++) begin
      queue.push_back({16'(spec), 16'(k), 32'hC0DE0000 + 32'(k)});
      queue_first.push_back(1'b0);
    end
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
    tick = 16'(BLOCK_FIFTHS) - arrival_fifths(4'(spec)) + 16'd5;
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
    @(posedge clk);
    ready_enable = 1'b1;
    repeat (4) @(posedge clk);

    frame(15, 0, 0, 16, 1, "clean frame");
    frame(14, 0, 0, 16, 1, "second clean frame");

    // upsets before the decision, in the first payload words, and late
    for (int upset_bit = 0; upset_bit < 5; upset_bit++) begin
      frame(13, 1, upset_bit, 0, 0, $sformatf("slot bit %0d before the decision", upset_bit));
      frame(12, 2, upset_bit, 1, 1, $sformatf("slot bit %0d after the first word", upset_bit));
      frame(11, 9, upset_bit, 8, 1, $sformatf("slot bit %0d after the eighth word", upset_bit));
    end
    frame(10, 0, 0, 16, 1, "clean frame after the upsets");

    if (errors != 0) $fatal(1, "corner_write_slot_upset: %0d failures", errors);
    $display("PASS corner_write_slot_upset: %0d bank writes, %0d sets", writes, sets);
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "corner_write_slot_upset: timed out");
  end

endmodule
