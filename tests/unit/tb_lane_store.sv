// Lane frame store against the unit document
module tb_lane_store;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int LANE_PERIOD = 6667;
  localparam int CORE_PERIOD = 11111;
  localparam int FRAME_WORDS = 17;
  localparam int NEVER = 32'h7fffffff;

  // clocks, edges counted before they rise so that a process woken by an edge sees its number
  logic clk_lane = 1'b0;
  logic clk_core = 1'b0;
  int lane_edges = 0;
  int core_edges = 0;
  realtime lane_edge_time = 0;
  realtime core_edge_time = 0;
  int core_phase = 0;

  initial forever begin
    #3333;
    lane_edges++;
    lane_edge_time = $realtime;
    clk_lane = 1'b1;
    #3334 clk_lane = 1'b0;
  end

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    core_phase = $urandom_range(CORE_PERIOD - 1, 1);
    #(core_phase);
    forever begin
      core_edges++;
      core_edge_time = $realtime;
      clk_core = 1'b1;
      #5555 clk_core = 1'b0;
      #5556;
    end
  end

  logic [2:0]  rst_lane_n = '0;
  logic [2:0]  rst_core_n = '0;
  logic [3:0]  put_valid;
  logic [63:0] put_data [4];
  logic [4:0]  put_index [4];
  logic [3:0]  put_commit;
  logic [63:0] word;
  logic [7:0]  word_check;
  logic [7:0]  word_syndrome;
  logic        word_first;
  logic        word_valid;
  logic        word_corrected;
  logic        word_uncorrectable;

  // each lane drives its own bits
  logic lane_put_valid [4] = '{default: 1'b0};
  logic lane_put_commit [4] = '{default: 1'b0};
  for (genvar p = 0; p < 4; p++) begin : g_put
    assign put_valid[p] = lane_put_valid[p];
    assign put_commit[p] = lane_put_commit[p];
  end

  lane_store u_store (
    .clk_lane, .rst_lane_n, .put_valid, .put_data, .put_index, .put_commit,
    .clk_core, .rst_core_n, .word, .word_check, .word_syndrome, .word_first, .word_valid, .word_corrected,
    .word_uncorrectable
  );

  // check bits of the (72,64) code
  localparam logic [63:0] CHECK_MASK [8] = '{
    64'hDF04225844B12CB7, 64'hEF0844A88952555B, 64'hF710893112649A6D, 64'h7B2111C22388E38E,
    64'hBD421E043C0F03F0, 64'h3E83E007C00FFC00, 64'hC0FC0007FFF00000, 64'h00FFFFF800000000
  };

  function automatic logic [71:0] encode(logic [63:0] data);
    logic [7:0] check;
    for (int i = 0; i < 8; i++) check[i] = ^(data & CHECK_MASK[i]);
    return {check, data};
  endfunction

  function automatic int address(int lane, int slot, int index);
    return lane * 128 + (slot % 4) * 32 + index;
  endfunction

  string name;
  int errors = 0;

  function automatic void fail(string what);
    errors++;
    if (errors <= 40) $display("FAIL %0t ps: %s", $time, what);
  endfunction

  class Frame;
    logic [63:0] data [FRAME_WORDS];
    int flips [FRAME_WORDS];  // stored bits flipped per word
    int lane;
    int serial;
    int epoch;
    int slot;
    bit optional;
    bit spoiled;
    bit header_seen;
    bit timed;
    bit carried;
    int write_edge;
  endclass

  // scoreboard
  Frame waiting [4][$];
  Frame current [4];
  int place [4] = '{default: 0};
  bit unknown_frame [4] = '{default: 1'b0};

  // slots and counts the store should hold
  int epoch = 0;
  int blind_until = 0;
  int lane_commits [4] = '{default: 0};

  // counts for the final report
  int serial = 0;
  int frames_started = 0;
  int frames_committed = 0;
  int frames_aborted = 0;
  int frames_delivered [4] = '{default: 0};
  int optional_skipped = 0;
  int words_taken = 0;
  int write_checks = 0;
  int latency_checks = 0;
  int corrected_pulses = 0;
  int uncorrectable_pulses = 0;
  int planted_single = 0;
  int planted_double = 0;
  int flips = 0;
  int full_resets = 0;
  int copy_resets = 0;
  int spoiled_frames = 0;
  int skipped_frames = 0;
  int lost_commits = 0;
  int lost_started = 0;
  int carried_frames = 0;
  int latency_min = NEVER;
  int latency_max = 0;

  // phase switches
  bit [3:0] run = '0;
  int quota [4] = '{default: -1};
  bit [3:0] busy = '0;
  bit lane_hold = 1'b0;
  logic [3:0] kick = '0;
  int start_at [4] = '{default: 0};
  int puts_done [4] = '{default: 0};
  int abort_percent = 20;
  int gap_extra = 7;
  int idle_min = 100;
  int idle_max = 300;
  bit lockstep = 1'b0;
  bit memory_errors = 1'b0;
  bit overrun_allowed = 1'b0;
  bit stalled = 1'b0;
  bit [3:0] stall_begun = '0;

  function automatic Frame new_frame(int lane);
    Frame frame;
    frame = new;
    serial++;
    frame.lane = lane;
    frame.serial = serial;
    frame.data[0] = {3'b101, 8'($urandom), 1'($urandom), 4'(lane), 48'(serial)};
    for (int k = 1; k < FRAME_WORDS; k++) frame.data[k] = {$urandom, $urandom};
    foreach (frame.flips[k]) frame.flips[k] = 0;
    return frame;
  endfunction

  // bits flipped in a stored word, one or two
  function automatic void flip_stored(int where, int count);
    int first_bit, second_bit;
    first_bit = $urandom_range(71);
    u_store.memory[where][first_bit] = !u_store.memory[where][first_bit];
    if (count == 2) begin
      second_bit = (first_bit + 1 + $urandom_range(70)) % 72;
      u_store.memory[where][second_bit] = !u_store.memory[where][second_bit];
    end
  endfunction

  // the word must reach {lane, slot, index} within four lane clocks of its put
  task automatic write_check(Frame frame, int index, int sample);
    fork
      begin
        automatic Frame checked = frame;
        automatic int lane = frame.lane;
        automatic int my_index = index;
        automatic int my_slot = frame.slot;
        automatic int my_epoch = epoch;
        automatic logic [71:0] code = encode(frame.data[index]);
        automatic int found = -1;
        for (int edge_number = sample; edge_number <= sample + 4 && found < 0; edge_number++) begin
          if (edge_number > sample) begin
            @(posedge clk_lane);
            #1;
          end
          if (epoch != my_epoch) break;
          if (u_store.memory[address(lane, my_slot, my_index)] === code) found = my_slot;
        end
        if (epoch == my_epoch) begin
          write_checks++;
          if (found < 0)
            fail($sformatf("lane %0d word %0d of frame %0d not at address %0d within four lane clocks", lane,
                           my_index, checked.serial, address(lane, my_slot, my_index)));
          else if (my_index == 0) begin
            checked.write_edge = core_edges;
            // the header is hit as soon as it lands, before the count can cross
            if (checked.flips[0] != 0) flip_stored(address(lane, found, 0), checked.flips[0]);
          end
        end
      end
    join_none
  endtask

  // Every word the lane side writes must be one that its lane put at that address within four lane clocks,
  // so a word sent into another lane's frame is caught even where that slot is never read.
  bit watch_writes = 1'b0;
  logic [71:0] shadow [512];
  logic [71:0] expected_code [int];
  int expected_until [int];
  int writes_seen = 0;

  function automatic void expect_write(Frame frame, int index, int sample);
    int where;
    where = address(frame.lane, frame.slot, index);
    expected_code[where] = encode(frame.data[index]);
    expected_until[where] = sample + 4;
  endfunction

  function automatic string place_name(int where);
    return $sformatf("lane %0d slot %0d word %0d", where / 128, where / 32 % 4, where % 32);
  endfunction

  initial forever begin
    int expired [$];
    @(posedge clk_lane);
    #2;
    if (watch_writes)
      for (int where = 0; where < 512; where++)
        if (u_store.memory[where] !== shadow[where]) begin
          writes_seen++;
          if (!expected_code.exists(where) || expected_code[where] !== u_store.memory[where]) begin
            int meant;
            meant = -1;
            foreach (expected_code[other]) if (expected_code[other] === u_store.memory[where]) meant = other;
            fail($sformatf("%s written with %018h, %s", place_name(where), u_store.memory[where],
                           meant < 0 ? "which no lane put" : {"the word put for ", place_name(meant)}));
          end
          shadow[where] = u_store.memory[where];
        end
    expired.delete();
    foreach (expected_until[where]) if (expected_until[where] <= lane_edges) expired.push_back(where);
    foreach (expired[i]) begin
      expected_code.delete(expired[i]);
      expected_until.delete(expired[i]);
    end
  end

  // the header must be handed over within 18 core cycles of its write
  task automatic latency_check(Frame frame);
    frame.timed = 1'b1;
    fork
      begin
        automatic Frame checked = frame;
        automatic int my_epoch = epoch;
        repeat (4) @(posedge clk_lane);
        repeat (18) @(posedge clk_core);
        #2;
        if (epoch == my_epoch) begin
          latency_checks++;
          if (!checked.header_seen)
            fail($sformatf("lane %0d header of frame %0d not handed over within 18 core cycles of its write",
                           checked.lane, checked.serial));
        end
      end
    join_none
  endtask

  function automatic int in_hand(int lane);
    return waiting[lane].size() + int'(current[lane] != null);
  endfunction

  // Bookkeeping of one put, at its sampling edge. A frame begun while the store's lane side is in reset, or
  // still going at a reset, is never committed.
  task automatic record(Frame frame, int index, bit commit, int sample);
    int lane;
    bit blind;
    lane = frame.lane;
    blind = sample < blind_until;
    if (index == 1) begin
      frame.epoch = blind ? -1 : epoch;
      frame.slot = lane_commits[lane];
      frames_started++;
    end
    if (frame.epoch != epoch || blind) begin
      lost_commits += int'(commit && frame.epoch >= 0);
      lost_started += int'(commit && frame.epoch < 0);
      return;
    end
    begin
      if (commit) begin
        // flips in the payload now, in the header when it lands
        if (memory_errors && $urandom_range(99) < 60) begin
          for (int n = $urandom_range(3, 1); n > 0; n--) begin
            int k;
            k = $urandom_range(16);
            frame.flips[k] = $urandom_range(3) == 0 ? 2 : 1;
          end
          for (int k = 1; k < FRAME_WORDS; k++)
            if (frame.flips[k] != 0) flip_stored(address(lane, frame.slot, k), frame.flips[k]);
          foreach (frame.flips[k]) begin
            planted_single += int'(frame.flips[k] == 1);
            planted_double += int'(frame.flips[k] == 2);
          end
        end
      end
      write_check(frame, index, sample);
      expect_write(frame, index, sample);
    end
    if (!commit) return;

    frames_committed++;
    if (!overrun_allowed && in_hand(lane) >= 3)
      fail($sformatf("lane %0d: testbench let %0d frames wait", lane, in_hand(lane) + 1));
    if (in_hand(lane) == 0 && !stalled) latency_check(frame);
    waiting[lane].push_back(frame);
    lane_commits[lane]++;

    // In a stall, a lane with no frame begun skips to its newest frame in its next turn.
    if (stalled && !stall_begun[lane] && waiting[lane].size() >= 4) begin
      skipped_frames += waiting[lane].size() - 1;
      waiting[lane].delete();
      waiting[lane].push_back(frame);
    end
    if (quota[lane] > 0) quota[lane]--;
  endtask

  // one put, set after an edge and sampled at the next
  task automatic put(Frame frame, int index, bit commit);
    int lane, sample;
    lane = frame.lane;
    lane_put_valid[lane] = 1'b1;
    lane_put_commit[lane] = commit;
    put_data[lane] = frame.data[index];
    put_index[lane] = 5'(index);
    @(posedge clk_lane);
    sample = lane_edges;
    #1;
    lane_put_valid[lane] = 1'b0;
    lane_put_commit[lane] = 1'b0;
    record(frame, index, commit, sample);
  endtask

  // lane receivers
  for (genvar p = 0; p < 4; p++) begin : g_lane
    initial begin
      put_data[p] = {$urandom, $urandom};
      put_index[p] = 5'($urandom);
      forever begin
        Frame frame;
        bit commit, interrupted;
        int length, last, gap;

        wait (run[p] && !lane_hold && quota[p] != 0);
        wait (lane_edges >= start_at[p]);
        #1;
        if (!run[p] || lane_hold || quota[p] == 0) continue;
        busy[p] = 1'b1;
        kick[p] = 1'b0;
        frame = new_frame(p);
        commit = $urandom_range(99) >= abort_percent;
        length = commit ? FRAME_WORDS : $urandom_range(FRAME_WORDS, 1);
        interrupted = 1'b0;
        last = 0;
        for (int n = 0; n < length && !interrupted; n++) begin
          if (n > 0) begin
            gap = lockstep || $urandom_range(1) == 0 ? 5 : $urandom_range(5 + gap_extra, 6);
            wait (lane_edges >= last + gap - 1 || kick[p] || lane_hold);
            #1;
          end
          if (kick[p] || lane_hold) interrupted = 1'b1;
          else begin
            put(frame, n == FRAME_WORDS - 1 ? 0 : n + 1, commit && n == FRAME_WORDS - 1);
            last = lane_edges;
            puts_done[p] = n + 1;
          end
        end
        if (interrupted || !commit) frames_aborted++;
        puts_done[p] = 0;

        // gap to the next frame, cut short by a kick
        gap = lockstep ? idle_min : $urandom_range(idle_max, idle_min);
        if (!kick[p] && !lane_hold) begin
          wait (lane_edges >= last + gap || kick[p] || lane_hold);
          #1;
        end
        busy[p] = 1'b0;
      end
    end
  end

  // Consumer in the corner turn's order. Its turn is 0 in the first cycle after the core reset, as the
  // majority of the copies has it, and lane n's word is handed over in the cycles whose turn is n.
  logic [1:0] turn = '0;
  logic       core_voted_n;
  int core_blind_until = 0;
  bit core_reset_active = 1'b0;
  bit reset_active = 1'b0;
  bit reset_hit = 1'b0;
  realtime reset_time = -1;
  realtime upset_time = -1;
  bit watch_changes = 1'b0;

  assign core_voted_n = (rst_core_n[0] & rst_core_n[1]) | (rst_core_n[0] & rst_core_n[2]) |
                        (rst_core_n[1] & rst_core_n[2]);

  always @(posedge clk_core or negedge core_voted_n)
    if (!core_voted_n) turn <= '0;
    else turn <= turn + 2'd1;

  logic        cycle_valid = 1'b0;
  logic        cycle_first = 1'b0;
  logic [1:0]  cycle_lane = '0;
  logic [63:0] cycle_word;
  logic [71:0] cycle_code;

  function automatic bit header_match(Frame frame, logic [63:0] data);
    return frame.data[0] == data || frame.flips[0] == 2;
  endfunction

  // the corrected codeword, as the corner turn forms it from the word, its check bits and its syndrome
  function automatic logic [71:0] corrected_code(logic [63:0] data, logic [7:0] check, logic [7:0] syndrome);
    logic [7:0] fix;
    for (int k = 0; k < 8; k++) fix[k] = syndrome == 8'(1 << k);
    return {check ^ fix, data};
  endfunction

  // one word taken; returns the flips planted in it, or -1 where it is not checked
  function automatic int take(int lane, logic [63:0] data, logic [71:0] code, logic first);
    Frame frame;
    int flipped;
    words_taken++;
    if (place[lane] != 0 && first) begin
      fail($sformatf("lane %0d: word_first on word %0d of frame %0d", lane, place[lane],
                     current[lane] == null ? -1 : current[lane].serial));
      place[lane] = 0;
      current[lane] = null;
      unknown_frame[lane] = 1'b0;
    end

    if (place[lane] == 0) begin
      if (!first) begin
        fail($sformatf("lane %0d: word %016h without word_first where a header was due", lane, data));
        return -1;
      end
      while (waiting[lane].size() != 0 && waiting[lane][0].optional && !header_match(waiting[lane][0], data))
      begin
        void'(waiting[lane].pop_front());
        optional_skipped++;
      end
      if (waiting[lane].size() == 0) begin
        fail($sformatf("lane %0d: header %016h with no frame expected", lane, data));
        unknown_frame[lane] = 1'b1;
        place[lane] = 1;
        return -1;
      end
      frame = waiting[lane][0];
      if (!header_match(frame, data)) begin
        int found;
        found = -1;
        foreach (waiting[lane][i]) if (found < 0 && waiting[lane][i].data[0] == data) found = i;
        fail($sformatf("lane %0d: header %016h, expected frame %0d (%016h)%s", lane, data, frame.serial,
                       frame.data[0], found < 0 ? ", matching no committed frame" :
                       $sformatf(", which is frame %0d, %0d later", waiting[lane][found].serial, found)));
        if (found < 0) begin
          unknown_frame[lane] = 1'b1;
          place[lane] = 1;
          return -1;
        end
        repeat (found) void'(waiting[lane].pop_front());
        frame = waiting[lane][0];
      end
      void'(waiting[lane].pop_front());
      current[lane] = frame;
      unknown_frame[lane] = 1'b0;
      place[lane] = 1;
      if (frame.flips[0] != 2 && code !== encode(frame.data[0]))
        fail($sformatf("lane %0d frame %0d header: codeword %018h, expected %018h", lane, frame.serial, code,
                       encode(frame.data[0])));
      return frame.flips[0];
    end

    // payload
    frame = current[lane];
    flipped = -1;
    if (!unknown_frame[lane] && !frame.spoiled) begin
      flipped = frame.flips[place[lane]];
      if (flipped != 2 && data !== frame.data[place[lane]])
        fail($sformatf("lane %0d frame %0d word %0d: %016h, expected %016h", lane, frame.serial, place[lane], data,
                       frame.data[place[lane]]));
      else if (flipped != 2 && code !== encode(frame.data[place[lane]]))
        fail($sformatf("lane %0d frame %0d word %0d: codeword %018h, expected %018h", lane, frame.serial,
                       place[lane], code, encode(frame.data[place[lane]])));
    end
    place[lane]++;
    if (place[lane] == FRAME_WORDS) begin
      if (!unknown_frame[lane]) frames_delivered[lane]++;
      if (!unknown_frame[lane] && frame.carried) carried_frames++;
      place[lane] = 0;
      current[lane] = null;
      unknown_frame[lane] = 1'b0;
    end
    return flipped;
  endfunction

  initial forever begin
    bit took;
    int took_flips;
    int lane;

    @(posedge clk_core);
    took = 1'b0;
    took_flips = 0;
    lane = int'(cycle_lane);
    if (!reset_hit && cycle_valid) begin
      took = 1'b1;
      took_flips = take(lane, cycle_word, cycle_code, cycle_first);
    end
    #1;

    // error pulses the cycle after a hand-over, for that word only
    if (word_corrected === 1'b1) corrected_pulses++;
    if (word_uncorrectable === 1'b1) uncorrectable_pulses++;
    if (!(took && took_flips < 0)) begin
      if (word_corrected !== (took && took_flips == 1))
        fail($sformatf("word_corrected %b after %s", word_corrected,
                       !took ? "no word" : $sformatf("a word of lane %0d with %0d flips", lane, took_flips)));
      if (word_uncorrectable !== (took && took_flips == 2))
        fail($sformatf("word_uncorrectable %b after %s", word_uncorrectable,
                       !took ? "no word" : $sformatf("a word of lane %0d with %0d flips", lane, took_flips)));
    end

    if ((core_reset_active || core_edges < core_blind_until) && word_valid !== 1'b0)
      fail("word_valid high while the core side is in reset");

    if (word_valid === 1'b1 && word_first === 1'b1)
      foreach (waiting[turn][i])
        if (!waiting[turn][i].header_seen &&
            (waiting[turn][i].data[0] == word || (i == 0 && waiting[turn][0].flips[0] == 2))) begin
          waiting[turn][i].header_seen = 1'b1;
          if (waiting[turn][i].timed) begin
            int latency;
            latency = core_edges - waiting[turn][i].write_edge;
            if (latency < latency_min) latency_min = latency;
            if (latency > latency_max) latency_max = latency;
            if (latency_max - latency_min > 8)
              fail($sformatf("lane %0d header of frame %0d handed over %0d core cycles after its write, %s %0d to %0d",
                             turn, waiting[turn][i].serial, latency, "others took", latency_min, latency_max));
          end
        end

    cycle_valid = word_valid;
    cycle_first = word_first;
    cycle_lane = turn;
    cycle_word = word;
    cycle_code = corrected_code(word, word_check, word_syndrome);
    reset_hit = 1'b0;
  end

  // outputs move only at clk_core edges, apart from a reset's assertion
  always @(word_valid or word_first)
    if (watch_changes && $realtime != core_edge_time && $realtime != reset_time && $realtime != upset_time)
      fail($sformatf("word_valid %b or word_first %b changed between clk_core edges", word_valid, word_first));
  always @(word or word_check or word_syndrome)
    if (watch_changes && word_valid === 1'b1 && $realtime != core_edge_time && $realtime != reset_time)
      fail($sformatf("word changed to %016h between clk_core edges", word));

  // a point at least 300 ps from every edge of either clock
  task automatic quiet_point();
    forever begin
      realtime now;
      now = $realtime;
      if (now - lane_edge_time > 300 && lane_edge_time + LANE_PERIOD - now > 300 &&
          now - core_edge_time > 300 && core_edge_time + CORE_PERIOD - now > 300) break;
      #97;
    end
  endtask

  // Reset of one domain, all copies. Both reset the lane side, and a core reset empties the core side. The
  // core side reads on through a lane reset, but only the frame it has begun, which may be the first waiting.
  task automatic full_reset(bit core_side, int cycles);
    bit [3:0] in_use;
    quiet_point();
    epoch++;
    full_resets++;
    reset_active = 1'b1;
    blind_until = NEVER;
    for (int p = 0; p < 4; p++) begin
      lane_commits[p] = 0;
      in_use[p] = in_hand(p) != 0;
      if (core_side) begin
        waiting[p].delete();
        current[p] = null;
        place[p] = 0;
        unknown_frame[p] = 1'b0;
      end else if (current[p] != null) current[p].carried = 1'b1;
      if (!core_side && waiting[p].size() != 0) begin
        Frame first;
        first = waiting[p][0];
        first.optional = !(current[p] == null && u_store.place[p] != 5'd0);
        first.carried = 1'b1;
        waiting[p].delete();
        waiting[p].push_back(first);
      end
    end
    if (core_side) begin
      reset_time = $realtime;
      reset_hit = 1'b1;
      core_reset_active = 1'b1;
      rst_core_n = '0;
    end else begin
      rst_lane_n = '0;
      lane_hold = 1'b1;
    end
    $display("%0t ps: %s reset for %0d cycles", $time, core_side ? "core" : "lane", cycles);
    #1;
    if (core_side && word_valid !== '0) fail($sformatf("word_valid %b in reset", word_valid));

    if (core_side) repeat (cycles) @(posedge clk_core);
    else repeat (cycles) @(posedge clk_lane);
    #100;
    if (core_side) while ($realtime - lane_edge_time < 300 || lane_edge_time + LANE_PERIOD - $realtime < 300) #100;

    // accesses from the first cycle on
    if (core_side) rst_core_n = '1;
    else rst_lane_n = '1;
    reset_active = 1'b0;
    core_reset_active = 1'b0;
    blind_until = lane_edges + 3;
    if (core_side) core_blind_until = core_edges + 2;

    // A lane whose old frame is still read starts with a frame in the first cycle, which is ignored, so that
    // its first accepted frame cannot overwrite slot 0 under the reader.
    for (int p = 0; p < 4; p++)
      start_at[p] = $urandom_range(1) == 0 || (!core_side && in_use[p]) ? 0 : lane_edges + $urandom_range(5, 2);
    if (core_side) kick = 4'(1) << $urandom_range(3);
    lane_hold = 1'b0;
  endtask

  // reset of one copy
  task automatic copy_reset(bit core_side, int copy, int cycles);
    quiet_point();
    copy_resets++;
    if (core_side) rst_core_n[copy] = 1'b0;
    else rst_lane_n[copy] = 1'b0;
    $display("%0t ps: %s reset of copy %0d for %0d cycles", $time, core_side ? "core" : "lane", copy, cycles);
    if (core_side) repeat (cycles) @(posedge clk_core);
    else repeat (cycles) @(posedge clk_lane);
    #100;
    if (core_side) rst_core_n[copy] = 1'b1;
    else rst_lane_n[copy] = 1'b1;
  endtask

  // upsets by hierarchical name
  localparam string REGISTER_NAME [4] = '{"u_commit", "u_commit_sync.u_meta", "u_commit_sync.u_sync", "u_read"};

  `define CELL(path, i) \
    begin \
      value = 8'(u_store.g_lane[p].path.g_copy[i].u_cell.q); \
      if (write) \
        u_store.g_lane[p].path.g_copy[i].u_cell.q[flip_bit] = !u_store.g_lane[p].path.g_copy[i].u_cell.q[flip_bit]; \
    end
  `define COPIES(path) \
    case (copy) \
      0: `CELL(path, 0) \
      1: `CELL(path, 1) \
      default: `CELL(path, 2) \
    endcase

  for (genvar p = 0; p < 4; p++) begin : g_access
    task automatic access(int register, int copy, int flip_bit, bit write, output logic [7:0] value);
      case (register)
        0: `COPIES(u_commit)
        1: `COPIES(u_commit_sync.u_meta)
        2: `COPIES(u_commit_sync.u_sync)
        3: `COPIES(u_read)
        default: `COPIES(u_rewind)
      endcase
    endtask
  end

  task automatic access(int lane, int register, int copy, int flip_bit, bit write, output logic [7:0] value);
    case (lane)
      0: g_access[0].access(register, copy, flip_bit, write, value);
      1: g_access[1].access(register, copy, flip_bit, write, value);
      2: g_access[2].access(register, copy, flip_bit, write, value);
      default: g_access[3].access(register, copy, flip_bit, write, value);
    endcase
  endtask

  task automatic flip_one();
    int lane, register, copy, flip_bit;
    logic [7:0] original, after, others [2];
    lane = $urandom_range(3);
    register = $urandom_range(3);
    copy = $urandom_range(2);
    flip_bit = $urandom_range(2);
    if (register == 0) @(posedge clk_lane);
    else @(posedge clk_core);
    #($urandom_range(register == 0 ? 3000 : 5000, 300));
    access(lane, register, copy, flip_bit, 1'b1, original);
    flips++;

    // repaired on the next edge of its clock
    if (register == 0) @(posedge clk_lane);
    else @(posedge clk_core);
    #1;
    access(lane, register, copy, flip_bit, 1'b0, after);
    access(lane, register, (copy + 1) % 3, flip_bit, 1'b0, others[0]);
    access(lane, register, (copy + 2) % 3, flip_bit, 1'b0, others[1]);
    if (after !== others[0] || after !== others[1])
      fail($sformatf("lane %0d %s copy %0d bit %0d not repaired: %h against %h %h", lane, REGISTER_NAME[register],
                     copy, flip_bit, after, others[0], others[1]));
  endtask

  // upsets of the lane of each store access
  localparam int ACCESSES = 4;
  localparam string ACCESS_NAME [ACCESSES] = '{"u_put_turn", "u_write_field", "u_read_turn", "u_rewind"};
  localparam int ACCESS_WIDTH [ACCESSES] = '{2, 4, 2, 1};
  int access_flips [ACCESSES] = '{default: 0};
  int access_flips_used [ACCESSES] = '{default: 0};

  `define STORE_CELL(path, i) \
    begin \
      value = 8'(u_store.path.g_copy[i].u_cell.q); \
      if (write) u_store.path.g_copy[i].u_cell.q[flip_bit] = !u_store.path.g_copy[i].u_cell.q[flip_bit]; \
    end
  `define STORE_COPIES(path) \
    case (copy) \
      0: `STORE_CELL(path, 0) \
      1: `STORE_CELL(path, 1) \
      default: `STORE_CELL(path, 2) \
    endcase

  task automatic store_access(int register, int lane, int copy, int flip_bit, bit write, output logic [7:0] value);
    case (register)
      0: `STORE_COPIES(u_put_turn)
      1: `STORE_COPIES(u_write_field)
      2: `STORE_COPIES(u_read_turn)
      default: access(lane, 4, copy, flip_bit, write, value);
    endcase
  endtask

  // whether the register steers the coming edge's write, issue or read
  function automatic bit in_use(int register);
    case (register)
      0: return u_store.wanting != '0;
      1: return u_store.staged;
      2: return u_store.issue || u_store.issued[2];
      default: return 1'b1;
    endcase
  endfunction

  // Half the upsets wait for a cycle in which the register is used, so that every register is hit while it
  // addresses the memory.
  task automatic flip_access();
    int register, lane, copy, flip_bit, tries;
    bit lane_clock, targeted, used;
    logic [7:0] original, after, others [2];
    register = $urandom_range(ACCESSES - 1);
    lane = $urandom_range(3);
    copy = $urandom_range(2);
    flip_bit = $urandom_range(ACCESS_WIDTH[register] - 1);
    lane_clock = register < 2;
    targeted = 1'($urandom_range(1));
    tries = 0;
    do begin
      if (lane_clock) @(posedge clk_lane);
      else @(posedge clk_core);
      #($urandom_range(lane_clock ? LANE_PERIOD - 400 : CORE_PERIOD - 400, 300));
      used = in_use(register);
      tries++;
    end while (targeted && !used && tries < 200);
    store_access(register, lane, copy, flip_bit, 1'b1, original);
    flips++;
    access_flips[register]++;
    access_flips_used[register] += int'(used);

    // repaired on the next edge of its clock
    if (lane_clock) @(posedge clk_lane);
    else @(posedge clk_core);
    #1;
    store_access(register, lane, copy, flip_bit, 1'b0, after);
    store_access(register, lane, (copy + 1) % 3, flip_bit, 1'b0, others[0]);
    store_access(register, lane, (copy + 2) % 3, flip_bit, 1'b0, others[1]);
    if (after !== others[0] || after !== others[1])
      fail($sformatf("%s%s copy %0d bit %0d not repaired: %h against %h %h",
                     register == ACCESSES - 1 ? $sformatf("lane %0d ", lane) : "", ACCESS_NAME[register], copy,
                     flip_bit, after, others[0], others[1]));
  endtask

  // Upset of the output's valid bit while it hands over word 16. The read count has moved at the read of
  // word 16, so the frame ends there and the lane's next word is the header of its next frame.
  int word_flips = 0;

  task automatic clear_last_word();
    int lane, limit;
    lane = $urandom_range(3);
    limit = core_edges + 20000;
    forever begin
      @(posedge clk_core);
      #2;
      if (word_valid === 1'b1 && turn == 2'(lane) && current[lane] != null && !unknown_frame[lane] &&
          place[lane] == FRAME_WORDS - 1)
        break;
      if (core_edges > limit) begin
        fail($sformatf("lane %0d: no word 16 handed over in %0d core cycles", lane, 20000));
        return;
      end
    end
    if (word !== current[lane].data[FRAME_WORDS - 1])
      fail($sformatf("lane %0d frame %0d: %016h in place of word 16", lane, current[lane].serial, word));
    #($urandom_range(CORE_PERIOD - 400, 300));
    upset_time = $realtime;
    u_store.word_valid = 1'b0;
    cycle_valid = 1'b0;
    word_flips++;
    $display("%0t ps: lane %0d: word 16 of frame %0d cleared", $time, lane, current[lane].serial);
    current[lane] = null;
    place[lane] = 0;
    #1;
    if (word_valid !== 1'b0) fail($sformatf("lane %0d: word_valid not cleared by the upset", lane));
  endtask

  // phases
  task automatic set_traffic(int aborts, int extra, int low, int high, bit together);
    abort_percent = aborts;
    gap_extra = extra;
    idle_min = low;
    idle_max = high;
    lockstep = together;
  endtask

  task automatic wait_frames(int count);
    int target [4];
    int limit;
    for (int p = 0; p < 4; p++) target[p] = frames_delivered[p] + count;
    limit = lane_edges + count * 2000 + 4000;
    while (lane_edges < limit && (frames_delivered[0] < target[0] || frames_delivered[1] < target[1] ||
           frames_delivered[2] < target[2] || frames_delivered[3] < target[3]))
      @(posedge clk_core);
    for (int p = 0; p < 4; p++)
      if (frames_delivered[p] < target[p])
        fail($sformatf("lane %0d: %0d of %0d frames delivered, traffic stopped", p,
                       frames_delivered[p] - target[p] + count, count));
  endtask

  // stop and drain
  task automatic drain();
    int limit;
    run = '0;
    wait (busy == '0);
    repeat (30) @(posedge clk_lane);
    limit = core_edges + 3000;
    while (core_edges < limit && (in_hand(0) + in_hand(1) + in_hand(2) + in_hand(3) != 0)) begin
      @(posedge clk_core);
      // optional frames left at the end were dropped
      for (int p = 0; p < 4; p++)
        if (current[p] == null && waiting[p].size() != 0 && waiting[p][0].optional && u_store.place[p] == 5'd0 &&
            core_edges > limit - 2900) begin
          void'(waiting[p].pop_front());
          optional_skipped++;
        end
    end
    repeat (40) @(posedge clk_core);
    for (int p = 0; p < 4; p++) begin
      if (in_hand(p) != 0)
        fail($sformatf("lane %0d: %0d committed frames never delivered, first %0d", p, in_hand(p),
                       current[p] != null ? current[p].serial : waiting[p][0].serial));
    end
    if (word_valid !== 1'b0) fail($sformatf("word %016h handed over after the drain", word));
  endtask

  task automatic traffic_for(int frames);
    run = '1;
    wait_frames(frames);
  endtask

  task automatic phase_traffic();
    // all four lanes in step at the highest rate
    set_traffic(0, 0, 200, 200, 1'b1);
    for (int p = 0; p < 4; p++) start_at[p] = lane_edges + 10;
    traffic_for(20);
    drain();

    set_traffic(20, 7, 100, 300, 1'b0);
    traffic_for(180);
    drain();
  endtask

  task automatic phase_memory();
    memory_errors = 1'b1;
    set_traffic(15, 7, 100, 300, 1'b0);
    traffic_for(120);
    drain();
    memory_errors = 1'b0;
  endtask

  task automatic phase_resets(int rounds);
    set_traffic(20, 7, 150, 300, 1'b0);
    run = '1;
    wait_frames(4);
    for (int round = 0; round < rounds; round++) begin
      int kind;
      kind = round % 4;

      // in mid-frame on the core side, and on two lanes for a core reset
      wait (current[0] != null || current[1] != null || current[2] != null || current[3] != null);
      if (kind == 1)
        wait (int'(puts_done[0] inside {[2:14]}) + int'(puts_done[1] inside {[2:14]}) +
              int'(puts_done[2] inside {[2:14]}) + int'(puts_done[3] inside {[2:14]}) >= 2);
      repeat ($urandom_range(20)) @(posedge clk_core);
      case (kind)
        0: full_reset(1'b0, $urandom_range(40, 1));
        1: full_reset(1'b1, $urandom_range(30, 1));
        2: copy_reset(1'b0, (round / 4) % 3, $urandom_range(150, 1));
        default: copy_reset(1'b1, (round / 4) % 3, $urandom_range(90, 1));
      endcase
      // traffic resumes on every lane
      wait_frames(3);
    end
    drain();
  endtask

  task automatic phase_upsets(int count);
    set_traffic(20, 7, 100, 300, 1'b0);
    run = '1;
    for (int i = 0; i < count; i++) begin
      repeat ($urandom_range(120, 10)) @(posedge clk_core);
      flip_one();
    end
    drain();
  endtask

  // A rewind flag is set only after a lane reset, while the frame begun before it is read to its end.
  int rewind_flips = 0;

  task automatic flip_set_rewind();
    logic [7:0] value, after, others [2];
    int lane, copy;
    lane = -1;
    quiet_point();
    for (int p = 0; p < 4; p++) begin
      access(p, 4, 0, 0, 1'b0, value);
      if (value[0] === 1'b1 && (lane < 0 || $urandom_range(1) == 0)) lane = p;
    end
    if (lane < 0) return;
    copy = $urandom_range(2);
    access(lane, 4, copy, 0, 1'b1, value);
    rewind_flips++;
    @(posedge clk_core);
    #1;
    access(lane, 4, copy, 0, 1'b0, after);
    access(lane, 4, (copy + 1) % 3, 0, 1'b0, others[0]);
    access(lane, 4, (copy + 2) % 3, 0, 1'b0, others[1]);
    if (after !== others[0] || after !== others[1])
      fail($sformatf("lane %0d u_rewind copy %0d not repaired while set: %h against %h %h", lane, copy, after,
                     others[0], others[1]));
  endtask

  task automatic phase_lane_upsets(int count, int rounds);
    set_traffic(20, 7, 100, 300, 1'b0);
    run = '1;
    for (int i = 0; i < count; i++) begin
      repeat ($urandom_range(60, 5)) @(posedge clk_core);
      flip_access();
    end

    // set rewind flags, after lane resets while frames are read
    watch_writes = 1'b0;
    set_traffic(20, 7, 150, 300, 1'b0);
    for (int round = 0; round < rounds && errors == 0; round++) begin
      wait (current[0] != null || current[1] != null || current[2] != null || current[3] != null);
      repeat ($urandom_range(20)) @(posedge clk_core);
      full_reset(1'b0, $urandom_range(40, 1));
      repeat ($urandom_range(3)) @(posedge clk_core);
      flip_set_rewind();
      wait_frames(3);
    end
    drain();
  endtask

  task automatic phase_word_upsets(int count);
    set_traffic(20, 7, 100, 300, 1'b0);
    run = '1;
    for (int i = 0; i < count && errors == 0; i++) begin
      repeat ($urandom_range(100, 10)) @(posedge clk_core);
      clear_last_word();
      wait_frames(2);
    end
    drain();
  endtask

  // Overrun. The corner turn takes every word, so the reads are stalled by forcing the store's free
  // condition low, which holds every lane's next read and its read count.

  task automatic overrun_round(bit mid_frame, int counts [4]);
    drain();
    overrun_allowed = 1'b1;
    if (mid_frame) begin
      // one frame on every lane in step, stalled while the four are read
      set_traffic(0, 0, 200, 200, 1'b1);
      for (int p = 0; p < 4; p++) begin
        quota[p] = 1;
        start_at[p] = lane_edges + 10;
      end
      run = '1;
      while (u_store.place[0] < 5'd2 || u_store.place[1] < 5'd2 || u_store.place[2] < 5'd2 ||
             u_store.place[3] < 5'd2)
        @(posedge clk_core);
      repeat ($urandom_range(60)) @(posedge clk_core);
    end
    #($urandom_range(CORE_PERIOD - 400, 300));
    force u_store.free = 1'b0;
    for (int p = 0; p < 4; p++) begin
      stall_begun[p] = u_store.place[p] != 5'd0;
      if (mid_frame && !stall_begun[p]) fail($sformatf("lane %0d: no frame in progress at the stall", p));
    end
    stalled = 1'b1;
    repeat (10) @(posedge clk_core);

    set_traffic(10, 3, 30, 60, 1'b0);
    for (int p = 0; p < 4; p++) begin
      quota[p] = counts[p];
      start_at[p] = 0;
    end
    run = '1;
    wait (quota[0] == 0 && quota[1] == 0 && quota[2] == 0 && quota[3] == 0);
    run = '0;
    wait (busy == '0);
    repeat (60) @(posedge clk_core);

    // A frame in progress goes on from a slot that may have been reused, so with four or more behind it
    // its payload is not checked, and only the newest frame follows it.
    for (int p = 0; p < 4; p++) begin
      Frame newest;
      int held;
      held = waiting[p].size();
      if (stall_begun[p] && held >= 4) begin
        current[p].spoiled = 1'b1;
        spoiled_frames++;
        skipped_frames += held - 1;
        newest = waiting[p][$];
        waiting[p].delete();
        waiting[p].push_back(newest);
      end
      $display("%0t ps: lane %0d: %0d frames committed in the stall, %0d waiting %s, %0d to read", $time, p,
               counts[p], held, stall_begun[p] ? "behind the frame in progress" : "and none begun", in_hand(p));
    end
    #($urandom_range(CORE_PERIOD - 400, 300));
    release u_store.free;
    stalled = 1'b0;
    drain();
    overrun_allowed = 1'b0;
    for (int p = 0; p < 4; p++) quota[p] = -1;
    set_traffic(20, 7, 100, 300, 1'b0);
    traffic_for(5);
    drain();
  endtask

  // Frames committed in a stall. The 3-bit counts allow up to seven waiting.
  localparam int STALL_COUNTS [2][4] = '{'{4, 5, 6, 7}, '{3, 4, 6, 7}};

  task automatic phase_overrun();
    int counts [4];
    for (int round = 0; round < 8; round++) begin
      bit mid_frame;
      string where;
      mid_frame = round % 2 == 1;
      where = mid_frame ? "in a frame" : "between frames";
      for (int p = 0; p < 4; p++) counts[(p + round / 2) % 4] = STALL_COUNTS[int'(mid_frame)][p];
      $display("%0t ps: overrun round %0d, stall %s, counts %0d %0d %0d %0d", $time, round, where, counts[0],
               counts[1], counts[2], counts[3]);
      overrun_round(mid_frame, counts);
    end
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) $fatal(1, "no +test=");
    name = {"lane_store_", test};

    // memory starts with words that do not decode
    for (int i = 0; i < 512; i++) u_store.memory[i] = {8'($urandom), $urandom, $urandom};

    repeat (3) @(posedge clk_lane);
    #1000;
    rst_lane_n = '1;
    rst_core_n = '1;
    repeat (6) @(posedge clk_core);
    watch_changes = 1'b1;
    if (test != "memory" && test != "resets") begin
      foreach (shadow[i]) shadow[i] = u_store.memory[i];
      watch_writes = 1'b1;
    end

    case (test)
      "traffic": phase_traffic();
      "memory": phase_memory();
      "resets": phase_resets(24);
      "upsets": phase_upsets(300);
      "overrun": phase_overrun();
      "lane_upsets": phase_lane_upsets(1400, 24);
      "word_upset": phase_word_upsets(100);
      default: $fatal(1, "unknown +test=%s", test);
    endcase

    // each test must have done its work
    for (int p = 0; p < 4; p++)
      if (frames_delivered[p] < 20) fail($sformatf("lane %0d: only %0d frames delivered", p, frames_delivered[p]));
    if (test == "traffic" && (frames_aborted < 50 || latency_checks < 100 || write_checks < 5000))
      fail($sformatf("%0d aborted frames, %0d latency checks, %0d write checks", frames_aborted, latency_checks,
                     write_checks));
    if (test == "memory" && (planted_single < 100 || planted_double < 30 || corrected_pulses != planted_single ||
                             uncorrectable_pulses != planted_double))
      fail($sformatf("%0d single and %0d double errors planted, %0d corrected and %0d uncorrectable pulses",
                     planted_single, planted_double, corrected_pulses, uncorrectable_pulses));
    if (test == "resets" && (full_resets < 12 || copy_resets < 12 || lost_commits < 3 || lost_started < 3 ||
                             carried_frames < 3))
      fail($sformatf("%0d full and %0d one-copy resets, %0d frames in progress and %0d begun in reset %s, %0d %s",
                     full_resets, copy_resets, lost_commits, lost_started, "committed", carried_frames,
                     "read on through a lane reset"));
    if (test == "upsets" && flips < 300) fail($sformatf("only %0d upsets", flips));
    if (test == "overrun" && (spoiled_frames < 12 || skipped_frames < 40))
      fail($sformatf("only %0d frames spoiled and %0d skipped by overruns", spoiled_frames, skipped_frames));
    if (test == "lane_upsets") begin
      if (flips < 1400 || rewind_flips < 12)
        fail($sformatf("only %0d upsets, %0d of a set rewind flag", flips, rewind_flips));
      for (int r = 0; r < ACCESSES; r++)
        if (access_flips_used[r] < 60)
          fail($sformatf("%s flipped %0d times, only %0d while in use", ACCESS_NAME[r], access_flips[r],
                         access_flips_used[r]));
    end
    if (test == "word_upset" && word_flips < 100) fail($sformatf("only %0d words 16 cleared", word_flips));
    if (test != "memory" && test != "resets" && writes_seen < 3000)
      fail($sformatf("only %0d memory writes watched", writes_seen));

    if (errors != 0) $fatal(1, "%s: %0d failures", name, errors);
    $display("PASS %s: %0d %0d %0d %0d frames delivered, %0d committed, %0d aborted, %0d optional skipped, %0d words,",
             name, frames_delivered[0], frames_delivered[1], frames_delivered[2], frames_delivered[3],
             frames_committed, frames_aborted, optional_skipped, words_taken);
    $display("  %0d write and %0d latency checks, %0d and %0d errors planted, %0d corrected and %0d uncorrectable,",
             write_checks, latency_checks, planted_single, planted_double, corrected_pulses, uncorrectable_pulses);
    $display("  header latency %0d to %0d core cycles, %0d full and %0d one-copy resets, %0d frames in progress and",
             latency_min, latency_max, full_resets, copy_resets, lost_commits);
    $display("  %0d begun in reset committed and dropped, %0d read on through a lane reset, %0d upsets,", lost_started,
             carried_frames, flips);
    $display("  %0d frames spoiled and %0d skipped by overruns, %0d memory writes watched, %0d words 16 cleared,",
             spoiled_frames, skipped_frames, writes_seen, word_flips);
    $display("  core clock phase %0d ps", core_phase);
    if (test == "lane_upsets") begin
      for (int r = 0; r < ACCESSES; r++)
        $display("  %s: %0d upsets, %0d while in use", ACCESS_NAME[r], access_flips[r], access_flips_used[r]);
      $display("  u_rewind while set: %0d upsets in %0d lane resets", rewind_flips, full_resets);
    end
    $finish;
  end

  initial begin
    #200ms;
    $fatal(1, "time-out");
  end

endmodule
