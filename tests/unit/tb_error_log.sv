// Error log: interval counts, saturation, fallen counts, source and control resets, event pulses
module tb_error_log;
  import xcorr_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CORRECTED = 0, UNCORRECTABLE = 1;
  localparam int CRC = 0, NUMBER = 1, REJECT = 2, RELOCK = 3;
  localparam int FIELD [4] = '{0, 1, 1, 2};
  localparam int FIELD_RANGE [4] = '{65536, 256, 256, 256};
  localparam int QUIET = 8;
  localparam int WALK_SETTLE = 72;
  localparam int FREE = 1 << 30;
  localparam int SPACINGS [16] = '{1, 2, 5, 9, 15, 16, 17, 18, 21, 24, 27, 30, 31, 32, 33, 47};

  // control 50 MHz, error sources 90 MHz, lane sides near 150 MHz and drifting apart
  logic clk_ctrl = 1'b0, clk_source = 1'b0, clk_left = 1'b0, clk_right = 1'b0;
  always #10 clk_ctrl = !clk_ctrl;
  always #5.556 clk_source = !clk_source;
  always #3.333 clk_left = !clk_left;
  always #3.334 clk_right = !clk_right;

  logic        rst_n = 1'b0;
  logic        clear = 1'b0;
  logic [16:0] corrected_gray [NUM_ERROR_SOURCE], uncorrectable_gray [NUM_ERROR_SOURCE];
  logic [15:0] lane_crc_gray [NUM_ANT];
  logic [7:0]  lane_number_gray [NUM_ANT], lane_reject_gray [NUM_ANT], lane_relock_gray [NUM_ANT];
  logic [7:0]  loss_gray;
  logic [15:0] mem_corrected [NUM_MEM], mem_uncorrectable [NUM_MEM];
  logic [31:0] lane_events [NUM_ANT];
  logic [39:0] lane_count_gray [NUM_ANT];
  logic        event_uncorrectable, event_loss;
  logic        lane_read = 1'b1;
  logic [3:0]  lane_address = '0;
  logic [31:0] lane_word;

  error_log dut (.*);

  // The held lane counts are read from the log's RAM one lane a cycle, so
  // each lane's copy here is at most 19 cycles old.
  logic [3:0] lane_asked [3];

  always @(posedge clk_ctrl) begin
    lane_events[lane_asked[2]] <= lane_word;
    lane_asked[2] <= lane_asked[1];
    lane_asked[1] <= lane_asked[0];
    lane_asked[0] <= lane_address;
    lane_address <= lane_address + 4'd1;
  end

  function automatic bit fires(int rate);
    return rate >= 100 || (rate > 0 && $urandom_range(99) < rate);
  endfunction

  // Source domain resets. A domain in reset issues no events and its counts
  // hold. The side resets hold the CRC, number and relock counts of lanes 0
  // to 7 and 8 to 15, and the core reset holds the 90 MHz sources, the losses
  // and every lane's reject count.
  bit side_reset [2];
  bit core_reset;

  // Error sources. Each count issues its quota of events at its rate, one a
  // cycle at most, and issued keeps the memory's total without wrapping.
  logic [16:0] source_count [2][NUM_ERROR_SOURCE];
  longint      memory_issued [2][NUM_MEM];
  int          source_quota [2][NUM_ERROR_SOURCE];
  int          source_rate [2][NUM_ERROR_SOURCE];
  logic [7:0]  loss_count;
  int          loss_quota;

  always @(posedge clk_source) begin
    for (int k = 0; k < 2; k++)
      for (int e = 0; e < NUM_ERROR_SOURCE; e++)
        if (!core_reset && source_quota[k][e] > 0 && fires(source_rate[k][e])) begin
          source_count[k][e] = source_count[k][e] + 17'd1;
          memory_issued[k][source_memory(e)]++;
          source_quota[k][e]--;
        end
    if (!core_reset && loss_quota > 0) begin
      loss_count = loss_count + 8'd1;
      loss_quota--;
    end

    for (int e = 0; e < NUM_ERROR_SOURCE; e++) begin
      corrected_gray[e] <= source_count[CORRECTED][e] ^ (source_count[CORRECTED][e] >> 1);
      uncorrectable_gray[e] <= source_count[UNCORRECTABLE][e] ^ (source_count[UNCORRECTABLE][e] >> 1);
    end
    loss_gray <= loss_count ^ (loss_count >> 1);
  end

  // Lane counters, lanes 0 to 7 on the left clock and 8 to 15 on the right.
  // Issued keeps the totals of the three fields of the lane's events (CRC,
  // number and reject, relock).
  int     lane_value [NUM_ANT][4];
  longint lane_issued [NUM_ANT][3];
  int     lane_quota [NUM_ANT][4];
  int     lane_rate [NUM_ANT][4];

  function automatic bit lane_held(int a, int f);
    return f == REJECT ? core_reset : side_reset[a / (NUM_ANT / 2)];
  endfunction

  function automatic void lane_cycle(int a);
    for (int f = 0; f < 4; f++)
      if (!lane_held(a, f) && lane_quota[a][f] > 0 && fires(lane_rate[a][f])) begin
        lane_value[a][f] = (lane_value[a][f] + 1) % FIELD_RANGE[f];
        lane_issued[a][FIELD[f]]++;
        lane_quota[a][f]--;
      end
  endfunction

  function automatic logic [15:0] gray16(int value);
    return 16'(value) ^ (16'(value) >> 1);
  endfunction

  function automatic logic [7:0] gray8(int value);
    return 8'(value) ^ (8'(value) >> 1);
  endfunction

  for (genvar a = 0; a < NUM_ANT; a++) begin : g_lane
    logic        lane_clock;
    logic [15:0] crc_gray;
    logic [7:0]  number_gray, reject_gray, relock_gray;

    assign lane_clock = a < NUM_ANT / 2 ? clk_left : clk_right;

    always @(posedge lane_clock) begin
      lane_cycle(a);
      crc_gray <= gray16(lane_value[a][CRC]);
      number_gray <= gray8(lane_value[a][NUMBER]);
      reject_gray <= gray8(lane_value[a][REJECT]);
      relock_gray <= gray8(lane_value[a][RELOCK]);
    end

    assign lane_crc_gray[a] = crc_gray;
    assign lane_number_gray[a] = number_gray;
    assign lane_reject_gray[a] = reject_gray;
    assign lane_relock_gray[a] = relock_gray;
  end

  // reporting
  int errors = 0, checks = 0;
  string failed_checks [$];

  function automatic void fail(string check_name, string what);
    errors++;
    if (errors <= 120) $display("FAIL %0t: %s: %s", $time, check_name, what);
    foreach (failed_checks[i])
      if (failed_checks[i] == check_name) return;
    failed_checks.push_back(check_name);
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge clk_ctrl);
    #1;
  endtask

  task automatic pulse_clear();
    clear = 1'b1;
    cycles(1);
    clear = 1'b0;
  endtask

  // expected counts of the interval being counted, from the issued totals at its start
  longint memory_mark [2][NUM_MEM];
  longint lane_mark [NUM_ANT][3];
  logic [15:0] want_corrected [NUM_MEM], want_uncorrectable [NUM_MEM];
  logic [31:0] want_events [NUM_ANT];

  function automatic logic [15:0] saturate16(longint count);
    return count > 65535 ? 16'hFFFF : 16'(count);
  endfunction

  function automatic logic [7:0] saturate8(longint count);
    return count > 255 ? 8'hFF : 8'(count);
  endfunction

  function automatic void mark_start();
    memory_mark = memory_issued;
    lane_mark = lane_issued;
  endfunction

  function automatic void close_interval_now();
    for (int m = 0; m < NUM_MEM; m++) begin
      want_corrected[m] = saturate16(memory_issued[CORRECTED][m] - memory_mark[CORRECTED][m]);
      want_uncorrectable[m] = saturate16(memory_issued[UNCORRECTABLE][m] - memory_mark[UNCORRECTABLE][m]);
    end
    for (int a = 0; a < NUM_ANT; a++)
      want_events[a] = {saturate16(lane_issued[a][0] - lane_mark[a][0]), saturate8(lane_issued[a][1] - lane_mark[a][1]),
                        saturate8(lane_issued[a][2] - lane_mark[a][2])};
    mark_start();
  endfunction

  function automatic string lane_text(logic [31:0] word);
    return $sformatf("%0d/%0d/%0d", word[31:16], word[15:8], word[7:0]);
  endfunction

  function automatic void check_memories_now(string check_name);
    checks++;
    for (int m = 0; m < NUM_MEM; m++) begin
      if (mem_corrected[m] !== want_corrected[m])
        fail(check_name, $sformatf("memory %0d corrected %0d, expected %0d", m, mem_corrected[m], want_corrected[m]));
      if (mem_uncorrectable[m] !== want_uncorrectable[m])
        fail(check_name, $sformatf("memory %0d uncorrectable %0d, expected %0d", m, mem_uncorrectable[m],
                                   want_uncorrectable[m]));
    end
  endfunction

  function automatic void check_lanes_now(string check_name);
    checks++;
    for (int a = 0; a < NUM_ANT; a++)
      if (lane_events[a] !== want_events[a])
        fail(check_name, $sformatf("lane %0d events (CRC/number/relock) %s, expected %s", a, lane_text(lane_events[a]),
                                   lane_text(want_events[a])));
  endfunction

  // the synchronized Gray counts, and LANE_COUNT as the register port converts them
  function automatic void check_lane_count_now(string check_name);
    logic [39:0] want_gray;
    logic [31:0] want, count;
    checks++;
    for (int a = 0; a < NUM_ANT; a++) begin
      want_gray = {gray8(lane_value[a][RELOCK]), gray8(lane_value[a][REJECT]), gray8(lane_value[a][NUMBER]),
                   gray16(lane_value[a][CRC])};
      want = {8'(lane_value[a][RELOCK]), 8'(lane_value[a][NUMBER] + lane_value[a][REJECT]), 16'(lane_value[a][CRC])};
      count = lane_count_value(lane_count_gray[a]);
      if (lane_count_gray[a] !== want_gray)
        fail(check_name, $sformatf("lane %0d lane_count_gray %h, expected %h", a, lane_count_gray[a], want_gray));
      if (count !== want)
        fail(check_name, $sformatf("lane %0d LANE_COUNT %h, expected %h", a, count, want));
    end
  endfunction

  function automatic void show_held(string check_name);
    string line = "";
    for (int m = 0; m < NUM_MEM; m++) line = {line, $sformatf(" %0d/%0d", mem_corrected[m], mem_uncorrectable[m])};
    $display("%s: memories (corrected/uncorrectable)%s", check_name, line);
    line = "";
    for (int a = 0; a < NUM_ANT; a++) line = {line, " ", lane_text(lane_events[a])};
    $display("%s: lanes (CRC/number/relock)%s", check_name, line);
  endfunction

  // The checks run in a process of their own, in zero time, so that their
  // code is not copied into every place that asks for them.
  localparam int CLOSE = 0, MEMORIES = 1, LANES = 2, LANE_COUNT = 3, RANDOM = 4, SHOW = 5;

  event  service_start, service_end;
  int    service_request;
  string service_name;
  int    service_limits [4];

  initial forever begin
    @(service_start);
    case (service_request)
      CLOSE: close_interval_now();
      MEMORIES: check_memories_now(service_name);
      LANES: check_lanes_now(service_name);
      LANE_COUNT: check_lane_count_now(service_name);
      SHOW: show_held(service_name);
      RANDOM: random_quotas_now(service_limits[0], service_limits[1], service_limits[2], service_limits[3]);
      default: $fatal(1, "testbench: service %0d", service_request);
    endcase
    -> service_end;
  end

  task automatic service(int request, string check_name);
    service_request = request;
    service_name = check_name;
    -> service_start;
    @(service_end);
  endtask

  task automatic close_interval();
    service(CLOSE, "");
  endtask

  task automatic check_memories(string check_name);
    service(MEMORIES, check_name);
  endtask

  task automatic check_lanes(string check_name);
    service(LANES, check_name);
  endtask

  task automatic check_lane_count(string check_name);
    service(LANE_COUNT, check_name);
  endtask

  task automatic random_quotas(int memory_most, int crc_most, int field_most, int rate);
    service_limits = '{memory_most, crc_most, field_most, rate};
    service(RANDOM, "");
  endtask

  // traffic
  function automatic bit busy();
    if (loss_quota > 0) return 1'b1;
    for (int k = 0; k < 2; k++)
      for (int e = 0; e < NUM_ERROR_SOURCE; e++)
        if (source_quota[k][e] > 0) return 1'b1;
    for (int a = 0; a < NUM_ANT; a++)
      for (int f = 0; f < 4; f++)
        if (lane_quota[a][f] > 0) return 1'b1;
    return 1'b0;
  endfunction

  bit idle = 1'b1;

  always @(posedge clk_ctrl) idle = !busy();

  task automatic wait_idle();
    int waited = 0;
    do begin
      cycles(1);
      waited++;
      if (waited > 200_000) $fatal(1, "testbench: traffic never ended");
    end while (!idle);
  endtask

  function automatic void stop_traffic();
    loss_quota = 0;
    foreach (source_quota[k, e]) source_quota[k][e] = 0;
    foreach (lane_quota[a, f]) lane_quota[a][f] = 0;
  endfunction

  function automatic void random_quotas_now(int memory_most, int crc_most, int field_most, int rate);
    foreach (source_quota[k, e]) begin
      source_quota[k][e] = $urandom_range(memory_most);
      source_rate[k][e] = rate;
    end
    foreach (lane_quota[a, f]) begin
      lane_quota[a][f] = f == CRC ? $urandom_range(crc_most, 1) : $urandom_range(field_most);
      lane_rate[a][f] = rate;
    end
  endfunction

  function automatic void free_traffic(int memory_rate, int crc_rate, int field_rate);
    foreach (source_quota[k, e]) begin
      source_quota[k][e] = FREE;
      source_rate[k][e] = memory_rate;
    end
    foreach (lane_quota[a, f]) begin
      lane_quota[a][f] = FREE;
      lane_rate[a][f] = f == CRC ? crc_rate : field_rate;
    end
  endfunction

  // Events stop QUIET cycles before the clear and stay off until every
  // recording walk that can start within 16 cycles of it has ended.
  task automatic end_interval(string check_name);
    wait_idle();
    cycles(QUIET);
    close_interval();
    pulse_clear();
    cycles(WALK_SETTLE);
    check_memories(check_name);
    check_lanes(check_name);
    check_lane_count({check_name, ", lane_count"});
    service(SHOW, check_name);
  endtask

  // held counts must not move while watched
  bit          watch_held = 1'b0;
  int          held_moves = 0;
  logic [15:0] watched_corrected [NUM_MEM], watched_uncorrectable [NUM_MEM];
  logic [31:0] watched_events [NUM_ANT];

  always @(posedge clk_ctrl)
    if (watch_held)
      if (mem_corrected != watched_corrected || mem_uncorrectable != watched_uncorrectable
          || lane_events != watched_events)
        held_moves++;

  task automatic start_watch();
    watched_corrected = mem_corrected;
    watched_uncorrectable = mem_uncorrectable;
    watched_events = lane_events;
    held_moves = 0;
    watch_held = 1'b1;
  endtask

  // lanes whose events took a given value since the watch began
  bit          watch_value = 1'b0;
  logic [31:0] watched_value [NUM_ANT];
  bit          value_seen [NUM_ANT];

  always @(posedge clk_ctrl)
    if (watch_value)
      for (int a = 0; a < NUM_ANT; a++)
        if (lane_events[a] === watched_value[a]) value_seen[a] = 1'b1;

  // event pulses
  int uncorrectable_pulses = 0, loss_pulses = 0;

  always @(posedge clk_ctrl) begin
    if (event_uncorrectable === 1'b1) uncorrectable_pulses++;
    if (event_loss === 1'b1) loss_pulses++;
  end

  task automatic saturation_interval();
    // memory 0 corrected wraps its 17 bits after passing 65535
    source_quota[CORRECTED][0] = 70000;
    source_quota[UNCORRECTABLE][0] = 65535;
    source_quota[CORRECTED][1] = 65534;
    source_quota[UNCORRECTABLE][1] = 65536;
    // memory 2: two sources, the change passes 2^17 and wraps
    source_quota[CORRECTED][2] = 70000;
    source_quota[CORRECTED][9] = 70000;
    source_quota[UNCORRECTABLE][2] = 30000;
    source_quota[UNCORRECTABLE][9] = 30000;
    // memory 5: two sources
    source_quota[CORRECTED][5] = 40000;
    source_quota[CORRECTED][6] = 40000;
    source_quota[UNCORRECTABLE][5] = 32768;
    source_quota[UNCORRECTABLE][6] = 32767;
    source_quota[CORRECTED][3] = 65536;
    source_quota[UNCORRECTABLE][4] = 131072 + 777;
    // memories 3 and 7: twice round 17 bits, ending where they began or just past
    source_quota[UNCORRECTABLE][3] = 262144;
    source_quota[CORRECTED][8] = 262144 + 12;
    foreach (source_rate[k, e]) source_rate[k][e] = 100;

    // lanes: CRC, number, reject, relock
    lane_quota[0] = '{70000, 3000, 2000, 3000};
    lane_quota[1] = '{65535, 200, 55, 255};
    lane_quota[2] = '{65534, 127, 127, 254};
    lane_quota[3] = '{140000, 0, 256, 256};
    lane_quota[4] = '{1000, 256, 0, 0};
    lane_quota[5] = '{0, 0, 0, 256};
    lane_quota[7] = '{20000, 4000, 0, 100};
    lane_quota[8] = '{70000, 1500, 1500, 1200};
    lane_quota[9] = '{65536, 128, 128, 128};
    lane_quota[10] = '{3, 300, 0, 5000};
    lane_quota[11] = '{32768, 0, 600, 1};
    lane_quota[12] = '{500, 100, 100, 100};
    lane_quota[14] = '{100000, 5000, 5000, 5000};
    lane_quota[15] = '{65535, 255, 0, 255};
    // lanes 6 and 13 wrap every field several times, most ending where they began
    lane_quota[6] = '{196608, 300, 212, 768};
    lane_quota[13] = '{131072 + 100, 1024, 0, 2560};
    foreach (lane_rate[a, f]) lane_rate[a][f] = 100;
    end_interval("saturation, many times over");
  endtask

  // source domains: left 0, right 1, core 2
  function automatic int held_quota(int domain);
    int pending = 0;
    if (domain == 2) begin
      pending = loss_quota;
      foreach (source_quota[k, e]) pending += source_quota[k][e];
    end
    foreach (lane_quota[a, f])
      if (f == REJECT ? domain == 2 : domain == a / (NUM_ANT / 2)) pending += lane_quota[a][f];
    return pending;
  endfunction

  function automatic void hold_domain(int domain, string when);
    if (held_quota(domain) == 0) $fatal(1, "testbench: no traffic at %s", when);
    if (domain == 2) core_reset = 1'b1;
    else side_reset[domain] = 1'b1;
  endfunction

  function automatic void release_domain(int domain, string when);
    if (held_quota(domain) == 0) $fatal(1, "testbench: no traffic waiting at %s", when);
    if (domain == 2) begin
      core_reset = 1'b0;
      foreach (source_rate[k, e]) source_rate[k][e] = 100;
    end else
      side_reset[domain] = 1'b0;
    foreach (lane_rate[a, f])
      if (f == REJECT ? domain == 2 : domain == a / (NUM_ANT / 2)) lane_rate[a][f] = 100;
  endfunction

  function automatic void drop_held_quotas();
    if (core_reset) begin
      foreach (source_quota[k, e]) source_quota[k][e] = 0;
      loss_quota = 0;
    end
    foreach (lane_quota[a, f])
      if (lane_held(a, f)) lane_quota[a][f] = 0;
  endfunction

  // Resets of the source domains in mid traffic, one side with the core and
  // then the other side with the core over a clear. The counts hold through
  // them, so each interval still counts every event exactly once. Held
  // traffic goes on from the first cycle after the release.
  task automatic source_resets();
    random_quotas(300, 400, 40, 60);
    // a whole turn of losses leaves their count for the event pulses
    loss_quota = 256;
    cycles(20);
    hold_domain(0, "the left reset");
    cycles(15);
    hold_domain(2, "the core reset");
    cycles(30);
    release_domain(0, "the left release");
    cycles(10);
    release_domain(2, "the core release");
    end_interval("left and core resets in mid interval");

    random_quotas(300, 400, 40, 60);
    cycles(20);
    hold_domain(1, "the right reset");
    cycles(9);
    hold_domain(2, "the core reset");
    drop_held_quotas();
    end_interval("clear in a right and core reset");

    random_quotas(300, 400, 40, 60);
    cycles(25);
    release_domain(1, "the right release");
    cycles(6);
    release_domain(2, "the core release");
    end_interval("interval across the release of a right and core reset");
  endtask

  // An upset that lowers a count is read as a burst of events. A lane field
  // that falls by d steps by its range less d at the next visit. A memory
  // that falls by up to 65536 before any event of its interval saturates.
  // The falls are made with traffic stopped and a settled walk around them,
  // because a step that mixes a fall with events is smaller.
  localparam int FALL_LANE [6] = '{2, 5, 9, 12, 15, 0};
  localparam int FALL_FIELD [6] = '{CRC, NUMBER, REJECT, RELOCK, CRC, RELOCK};
  localparam int FALL_SIZE [6] = '{40, 3, 100, 127, 1, 200};
  localparam int FALL_SOURCE [4] = '{1, 9, 6, 7};
  localparam int FALL_KIND [4] = '{CORRECTED, UNCORRECTABLE, CORRECTED, UNCORRECTABLE};
  localparam int FALL_SOURCE_SIZE [4] = '{1, 65536, 5, 200};

  function automatic void fall_now();
    int a, f, k, e, m;
    for (int i = 0; i < 6; i++) begin
      a = FALL_LANE[i];
      f = FALL_FIELD[i];
      lane_value[a][f] = (lane_value[a][f] + FIELD_RANGE[f] - FALL_SIZE[i]) % FIELD_RANGE[f];
      lane_issued[a][FIELD[f]] += longint'(FIELD_RANGE[f]) - longint'(FALL_SIZE[i]);
    end
    for (int i = 0; i < 4; i++) begin
      k = FALL_KIND[i];
      e = FALL_SOURCE[i];
      m = source_memory(e);
      if (memory_issued[k][m] != memory_mark[k][m]) $fatal(1, "testbench: memory %0d has events before its fall", m);
      source_count[k][e] = source_count[k][e] - 17'(FALL_SOURCE_SIZE[i]);
      memory_issued[k][m] += 64'd131072 - longint'(FALL_SOURCE_SIZE[i]);
    end
  endfunction

  task automatic count_falls();
    wait_idle();
    cycles(QUIET);
    fall_now();
    cycles(WALK_SETTLE);
    check_lane_count("lane_count after counts fell");

    random_quotas(400, 30, 20, 50);
    source_quota[CORRECTED][1] = 300;
    source_quota[UNCORRECTABLE][9] = 300;
    source_quota[CORRECTED][6] = 50;
    source_quota[UNCORRECTABLE][7] = 250;
    end_interval("counts that fell, read as bursts");
  endtask

  // Clears d cycles apart. Beyond 16 cycles the second clear has its own
  // recording walk, which finds no events, and closer clears may share one.
  task automatic back_to_back(int spacing);
    logic [31:0] first_events [NUM_ANT];
    string check_name = $sformatf("second clear %0d after the first", spacing);
    int zero_lanes = 0, first_lanes = 0;

    random_quotas(100, 100, 20, 60);
    wait_idle();
    cycles(QUIET);
    close_interval();
    first_events = want_events;
    watched_value = want_events;
    foreach (value_seen[a]) value_seen[a] = 1'b0;
    watch_value = 1'b1;

    clear = 1'b1;
    cycles(1);
    check_memories({check_name, ", first"});
    clear = 1'b0;
    if (spacing > 1) cycles(spacing - 1);
    close_interval();
    pulse_clear();
    cycles(WALK_SETTLE + 12);
    watch_value = 1'b0;

    check_memories({check_name, ", second"});
    checks++;
    for (int a = 0; a < NUM_ANT; a++) begin
      if (!value_seen[a])
        fail(check_name, $sformatf("lane %0d never held %s after the first clear", a, lane_text(first_events[a])));
      if (lane_events[a] === 32'h0) zero_lanes++;
      if (lane_events[a] === first_events[a]) first_lanes++;
    end
    $display("%s: second clear %s", check_name, zero_lanes == NUM_ANT ? "recorded by a walk of its own"
             : first_lanes == NUM_ANT ? "shared the first clear's walk" : "left lanes mixed");
    if (spacing > 16 ? zero_lanes != NUM_ANT : zero_lanes != NUM_ANT && first_lanes != NUM_ANT)
      for (int a = 0; a < NUM_ANT; a++)
        fail(check_name, $sformatf("lane %0d events %s after the second clear, first interval %s", a,
                                   lane_text(lane_events[a]), lane_text(first_events[a])));
  endtask

  // Traffic runs through the clears. Each interval must lie between the
  // counts of the narrowest and widest windows the contract allows, and the
  // intervals must add up to every event once.
  task automatic continuous_traffic(int clears);
    longint memory_low [2][NUM_MEM], memory_high [2][NUM_MEM], lane_low [NUM_ANT][3], lane_high [NUM_ANT][3];
    longint previous_memory_low [2][NUM_MEM], previous_memory_high [2][NUM_MEM];
    longint previous_lane_low [NUM_ANT][3], previous_lane_high [NUM_ANT][3];
    longint memory_start [2][NUM_MEM], lane_start [NUM_ANT][3];
    longint memory_held [2][NUM_MEM], lane_held [NUM_ANT][3];
    longint low, high, held;
    string check_name;

    wait_idle();
    cycles(QUIET);
    close_interval();
    pulse_clear();
    cycles(WALK_SETTLE);
    memory_start = memory_mark;
    lane_start = lane_mark;
    previous_memory_low = memory_mark;
    previous_memory_high = memory_mark;
    previous_lane_low = lane_mark;
    previous_lane_high = lane_mark;
    foreach (memory_held[kind, m]) memory_held[kind][m] = 0;
    foreach (lane_held[a, i]) lane_held[a][i] = 0;
    free_traffic(25, 30, 4);

    for (int k = 0; k <= clears; k++) begin
      check_name = $sformatf("traffic through clear %0d", k);
      if (k == clears) begin
        stop_traffic();
        wait_idle();
      end
      cycles($urandom_range(280, 120));
      memory_low = memory_issued;
      lane_low = lane_issued;
      cycles(6);
      pulse_clear();
      memory_high = memory_issued;

      checks++;
      for (int kind = 0; kind < 2; kind++)
        for (int m = 0; m < NUM_MEM; m++) begin
          held = kind == CORRECTED ? mem_corrected[m] : mem_uncorrectable[m];
          memory_held[kind][m] += held;
          low = memory_low[kind][m] - previous_memory_high[kind][m];
          high = memory_high[kind][m] - previous_memory_low[kind][m];
          if (held < low || held > high)
            fail(check_name, $sformatf("memory %0d %s %0d, outside %0d to %0d", m,
                                       kind == CORRECTED ? "corrected" : "uncorrectable", held, low, high));
        end

      cycles(39);
      lane_high = lane_issued;
      cycles(24);
      checks++;
      for (int a = 0; a < NUM_ANT; a++)
        for (int i = 0; i < 3; i++) begin
          held = i == 0 ? lane_events[a][31:16] : i == 1 ? lane_events[a][15:8] : lane_events[a][7:0];
          lane_held[a][i] += held;
          low = lane_low[a][i] - previous_lane_high[a][i];
          high = lane_high[a][i] - previous_lane_low[a][i];
          if (held < low || held > high)
            fail(check_name, $sformatf("lane %0d field %0d holds %0d, outside %0d to %0d", a, i, held, low, high));
        end
      previous_memory_low = memory_low;
      previous_memory_high = memory_high;
      previous_lane_low = lane_low;
      previous_lane_high = lane_high;
    end
    mark_start();

    check_name = "traffic through clears, every event once";
    checks++;
    for (int kind = 0; kind < 2; kind++)
      for (int m = 0; m < NUM_MEM; m++)
        if (memory_held[kind][m] != memory_issued[kind][m] - memory_start[kind][m])
          fail(check_name, $sformatf("memory %0d kind %0d: intervals add to %0d of %0d events", m, kind,
                                     memory_held[kind][m], memory_issued[kind][m] - memory_start[kind][m]));
    for (int a = 0; a < NUM_ANT; a++)
      for (int i = 0; i < 3; i++)
        if (lane_held[a][i] != lane_issued[a][i] - lane_start[a][i])
          fail(check_name, $sformatf("lane %0d field %0d: intervals add to %0d of %0d events", a, i, lane_held[a][i],
                                     lane_issued[a][i] - lane_start[a][i]));
  endtask

  task automatic event_pulses();
    int uncorrectable_before, loss_before;
    string check_name = "event pulses";

    wait_idle();
    cycles(QUIET);
    foreach (source_rate[k, e]) source_rate[k][e] = 100;

    for (int e = 0; e < NUM_ERROR_SOURCE; e++)
      for (int repeat_count = 0; repeat_count < 2; repeat_count++) begin
        uncorrectable_before = uncorrectable_pulses;
        loss_before = loss_pulses;
        source_quota[UNCORRECTABLE][e] = 1;
        cycles(12);
        checks++;
        if (uncorrectable_pulses - uncorrectable_before != 1 || loss_pulses != loss_before)
          fail(check_name, $sformatf("one uncorrectable event of source %0d: %0d uncorrectable and %0d loss pulse cycles",
                                     e, uncorrectable_pulses - uncorrectable_before, loss_pulses - loss_before));
      end

    for (int e = 0; e < NUM_ERROR_SOURCE; e++) begin
      uncorrectable_before = uncorrectable_pulses;
      source_quota[CORRECTED][e] = 1;
      cycles(12);
      checks++;
      if (uncorrectable_pulses != uncorrectable_before)
        fail(check_name, $sformatf("a corrected event of source %0d gave %0d uncorrectable pulse cycles", e,
                                   uncorrectable_pulses - uncorrectable_before));
    end

    // loss count from 250 round through zero
    for (int i = 0; i < 12; i++) begin
      uncorrectable_before = uncorrectable_pulses;
      loss_before = loss_pulses;
      loss_quota = 1;
      cycles(12);
      checks++;
      if (loss_pulses - loss_before != 1 || uncorrectable_pulses != uncorrectable_before)
        fail(check_name, $sformatf("loss event %0d: %0d loss and %0d uncorrectable pulse cycles", i,
                                   loss_pulses - loss_before, uncorrectable_pulses - uncorrectable_before));
    end

    uncorrectable_before = uncorrectable_pulses;
    loss_before = loss_pulses;
    foreach (lane_quota[a, f]) begin
      lane_quota[a][f] = 3;
      lane_rate[a][f] = 100;
    end
    cycles(20);
    checks++;
    if (uncorrectable_pulses != uncorrectable_before || loss_pulses != loss_before)
      fail(check_name, "lane events gave event pulses");

    end_interval("event pulses, interval counts");
  endtask

  // A control reset in mid traffic. The held counts stay, a clear in reset is
  // ignored, and counting starts again at the release.
  task automatic control_reset();
    string check_name = "control reset";

    random_quotas(400, 300, 40, 50);
    end_interval("before a control reset");
    start_watch();
    random_quotas(400, 300, 40, 50);
    cycles(5);
    rst_n = 1'b0;
    cycles(10);
    pulse_clear();
    cycles(10);
    wait_idle();
    cycles(QUIET);
    rst_n = 1'b1;
    mark_start();
    cycles(WALK_SETTLE);
    watch_held = 1'b0;
    checks++;
    if (held_moves != 0)
      fail(check_name, $sformatf("held counts moved in %0d cycles of a reset and the time after it", held_moves));
    check_memories("held through a control reset");
    check_lanes("held through a control reset");

    random_quotas(400, 300, 40, 50);
    end_interval("first interval after a control reset");
  endtask

  task automatic clear_after_reset();
    random_quotas(300, 300, 40, 50);
    end_interval("before a reset and clear");
    random_quotas(300, 300, 40, 50);
    cycles(5);
    rst_n = 1'b0;
    cycles(12);
    stop_traffic();
    cycles(QUIET);

    // The first edge after the release leaves reset, and the clear is
    // sampled at the next.
    rst_n = 1'b1;
    mark_start();
    cycles(1);
    close_interval();
    pulse_clear();
    cycles(WALK_SETTLE);
    check_memories("clear in the first cycle after a control reset");
    check_lanes("clear in the first cycle after a control reset");

    random_quotas(300, 300, 40, 50);
    end_interval("after a clear in the first cycle after a reset");
  endtask

  // A control reset of 34 cycles, as a soft reset lasts, at each cycle up to
  // 40 after a clear. The interval the clear ended is held for every lane,
  // and the next one counts from the release.
  task automatic reset_after_clear();
    for (int offset = 0; offset <= 40; offset++) begin
      string check_name = $sformatf("control reset %0d cycles after a clear", offset);
      random_quotas(300, 300, 40, 50);
      wait_idle();
      cycles(QUIET);
      close_interval();
      pulse_clear();
      cycles(offset);
      rst_n = 1'b0;
      cycles(34);
      rst_n = 1'b1;
      mark_start();
      cycles(WALK_SETTLE);
      check_memories(check_name);
      check_lanes(check_name);
      random_quotas(300, 300, 40, 50);
      end_interval({check_name, ", the interval after it"});
    end
  endtask

  initial begin
    $timeformat(-9, 0, " ns", 0);

    // counts start anywhere, some near their wrap
    foreach (source_count[k, e]) source_count[k][e] = 17'($urandom);
    source_count[CORRECTED][0] = 17'(131072 - 69500);
    source_count[CORRECTED][7] = 17'(131072 - 50);
    foreach (lane_value[a, f]) lane_value[a][f] = $urandom_range(FIELD_RANGE[f] - 1);
    lane_value[3][CRC] = 65536 - 40;
    loss_count = 8'd250;
    foreach (memory_issued[k, m]) memory_issued[k][m] = 0;
    foreach (lane_issued[a, i]) lane_issued[a][i] = 0;
    stop_traffic();

    // events during the first reset are not counted
    cycles(2);
    random_quotas(200, 200, 30, 50);
    cycles(20);
    wait_idle();
    cycles(QUIET);
    rst_n = 1'b1;
    mark_start();
    cycles(WALK_SETTLE);

    random_quotas(300, 300, 40, 50);
    source_quota[CORRECTED][7] = 120;
    lane_quota[3][CRC] = 100;
    end_interval("first interval after the release");
    random_quotas(3000, 2000, 200, 70);
    end_interval("random interval");
    saturation_interval();
    random_quotas(200, 300, 60, 60);
    end_interval("interval after saturation");
    source_resets();
    count_falls();
    foreach (SPACINGS[i]) back_to_back(SPACINGS[i]);
    continuous_traffic(8);
    event_pulses();
    control_reset();
    clear_after_reset();
    reset_after_clear();

    $display("%0d checks, %0d failures, %0t simulated", checks, errors, $realtime);
    if (checks < 50) $fatal(1, "only %0d checks ran", checks);
    if (errors != 0) begin
      foreach (failed_checks[i]) $display("failed check: %s", failed_checks[i]);
      $fatal(1, "error_log_counts: %0d failures in %0d checks", errors, checks);
    end
    $display("PASS error_log_counts: %0d checks", checks);
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "time-out");
  end

endmodule
