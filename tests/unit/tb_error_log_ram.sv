// Error log RAMs: every source stepping at once, planted bit errors in the count and held words
module tb_error_log_ram;
  import xcorr_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CORRECTED = 0, UNCORRECTABLE = 1;

  logic clk_ctrl = 1'b0, clk_source = 1'b0, clk_lane = 1'b0;
  always #10 clk_ctrl = !clk_ctrl;
  always #5.556 clk_source = !clk_source;
  always #3.333 clk_lane = !clk_lane;

  logic        rst_n = 1'b0;
  logic        clear = 1'b0;
  logic [16:0] corrected_gray [NUM_ERROR_SOURCE], uncorrectable_gray [NUM_ERROR_SOURCE];
  logic [15:0] lane_crc_gray [NUM_ANT];
  logic [7:0]  lane_number_gray [NUM_ANT], lane_reject_gray [NUM_ANT], lane_relock_gray [NUM_ANT];
  logic [7:0]  loss_gray = '0;
  logic [15:0] mem_corrected [NUM_MEM], mem_uncorrectable [NUM_MEM];
  logic        lane_read = 1'b0;
  logic [3:0]  lane_address = '0;
  logic [31:0] lane_word;
  logic [39:0] lane_count_gray [NUM_ANT];
  logic        event_uncorrectable, event_loss;

  error_log dut (.*);

  // Sources. While a burst runs, every memory source and every lane counter
  // steps in every cycle of its clock, all together.
  int          source_burst = 0, lane_burst = 0;
  logic [16:0] source_count [2][NUM_ERROR_SOURCE];
  int          lane_value [NUM_ANT][4];
  longint      memory_issued [2][NUM_MEM];
  longint      lane_issued [NUM_ANT][3];

  always @(posedge clk_source) begin
    if (source_burst > 0) begin
      for (int k = 0; k < 2; k++)
        for (int e = 0; e < NUM_ERROR_SOURCE; e++) begin
          source_count[k][e] = source_count[k][e] + 17'd1;
          memory_issued[k][source_memory(e)]++;
        end
      source_burst--;
    end
    for (int e = 0; e < NUM_ERROR_SOURCE; e++) begin
      corrected_gray[e] <= source_count[CORRECTED][e] ^ (source_count[CORRECTED][e] >> 1);
      uncorrectable_gray[e] <= source_count[UNCORRECTABLE][e] ^ (source_count[UNCORRECTABLE][e] >> 1);
    end
  end

  always @(posedge clk_lane) begin
    if (lane_burst > 0) begin
      for (int a = 0; a < NUM_ANT; a++) begin
        lane_value[a][0] = (lane_value[a][0] + 1) % 65536;
        for (int f = 1; f < 4; f++) lane_value[a][f] = (lane_value[a][f] + 1) % 256;
        lane_issued[a][0]++;
        lane_issued[a][1] += 2;
        lane_issued[a][2]++;
      end
      lane_burst--;
    end
    for (int a = 0; a < NUM_ANT; a++) begin
      lane_crc_gray[a] <= 16'(lane_value[a][0]) ^ (16'(lane_value[a][0]) >> 1);
      lane_number_gray[a] <= 8'(lane_value[a][1]) ^ (8'(lane_value[a][1]) >> 1);
      lane_reject_gray[a] <= 8'(lane_value[a][2]) ^ (8'(lane_value[a][2]) >> 1);
      lane_relock_gray[a] <= 8'(lane_value[a][3]) ^ (8'(lane_value[a][3]) >> 1);
    end
  end

  // reporting
  int errors = 0, checks = 0;

  function automatic void fail(string what);
    errors++;
    if (errors <= 60) $display("FAIL %0t: %s", $time, what);
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge clk_ctrl);
    #1;
  endtask

  // expected counts of the interval
  longint memory_mark [2][NUM_MEM];
  longint lane_mark [NUM_ANT][3];
  longint want_memory [2][NUM_MEM];
  logic [31:0] want_lane [NUM_ANT];

  function automatic logic [31:0] lane_change(int a);
    longint crc, number, relock;
    crc = lane_issued[a][0] - lane_mark[a][0];
    number = lane_issued[a][1] - lane_mark[a][1];
    relock = lane_issued[a][2] - lane_mark[a][2];
    return {crc > 65535 ? 16'hFFFF : 16'(crc), number > 255 ? 8'hFF : 8'(number), relock > 255 ? 8'hFF : 8'(relock)};
  endfunction

  // Each interval ends with every source quiet, so the counts at the clear
  // are those of the interval. The log's own RAM words are added to memory 6.
  task automatic end_interval(int log_corrected, int log_uncorrectable);
    wait (source_burst == 0 && lane_burst == 0);
    cycles(12);
    for (int k = 0; k < 2; k++)
      for (int m = 0; m < NUM_MEM; m++) want_memory[k][m] = memory_issued[k][m] - memory_mark[k][m];
    want_memory[CORRECTED][MEM_FRAMER] += log_corrected;
    want_memory[UNCORRECTABLE][MEM_FRAMER] += log_uncorrectable;
    for (int a = 0; a < NUM_ANT; a++) want_lane[a] = lane_change(a);
    memory_mark = memory_issued;
    lane_mark = lane_issued;
    clear = 1'b1;
    cycles(1);
    clear = 1'b0;
    cycles(48);
  endtask

  task automatic read_lane(int a, output logic [31:0] word);
    lane_read = 1'b1;
    lane_address = 4'(a);
    cycles(3);
    word = lane_word;
    lane_read = 1'b0;
  endtask

  task automatic check_interval(string name);
    logic [31:0] word;
    checks++;
    for (int m = 0; m < NUM_MEM; m++) begin
      if (mem_corrected[m] !== 16'(want_memory[CORRECTED][m]))
        fail($sformatf("%s: memory %0d corrected %0d, expected %0d", name, m, mem_corrected[m],
                       want_memory[CORRECTED][m]));
      if (mem_uncorrectable[m] !== 16'(want_memory[UNCORRECTABLE][m]))
        fail($sformatf("%s: memory %0d uncorrectable %0d, expected %0d", name, m, mem_uncorrectable[m],
                       want_memory[UNCORRECTABLE][m]));
    end
    for (int a = 0; a < NUM_ANT; a++) begin
      read_lane(a, word);
      if (word !== want_lane[a])
        fail($sformatf("%s: lane %0d held %h, expected %h", name, a, word, want_lane[a]));
    end
  endtask

  // codewords of the RAMs, changed and checked through the hierarchy
  function automatic logic [71:0] encode(logic [63:0] data);
    logic [7:0] check;
    check[0] = ^(data & 64'hDF04225844B12CB7);
    check[1] = ^(data & 64'hEF0844A88952555B);
    check[2] = ^(data & 64'hF710893112649A6D);
    check[3] = ^(data & 64'h7B2111C22388E38E);
    check[4] = ^(data & 64'hBD421E043C0F03F0);
    check[5] = ^(data & 64'h3E83E007C00FFC00);
    check[6] = ^(data & 64'hC0FC0007FFF00000);
    check[7] = ^(data & 64'h00FFFFF800000000);
    return {check, data};
  endfunction

  task automatic all_sources(int source_cycles, int lane_cycles);
    source_burst = source_cycles;
    lane_burst = lane_cycles;
  endtask

  initial begin
    logic [31:0] word;
    logic [71:0] code;
    int lane, bit_one, bit_two;

    $timeformat(-9, 0, " ns", 0);
    foreach (source_count[k, e]) source_count[k][e] = 17'($urandom);
    foreach (lane_value[a, f]) lane_value[a][f] = $urandom_range(f == 0 ? 65535 : 255);
    foreach (memory_issued[k, m]) memory_issued[k][m] = 0;
    foreach (lane_issued[a, i]) lane_issued[a][i] = 0;

    cycles(8);
    rst_n = 1'b1;
    cycles(40);
    memory_mark = memory_issued;
    lane_mark = lane_issued;

    // every source at once, then a clear
    all_sources(2000, 3000);
    end_interval(0, 0);
    check_interval("every source at once");

    all_sources(700, 40);
    end_interval(0, 0);
    check_interval("every source at once, short lane burst");

    // A bit of lane 5's count word flips in mid traffic. The walk corrects
    // it, writes it back and counts it as memory 6.
    lane = 5;
    all_sources(600, 900);
    cycles(100);
    bit_one = $urandom_range(63);
    dut.count_ram[lane][bit_one] = !dut.count_ram[lane][bit_one];
    $display("count word of lane %0d: bit %0d flipped", lane, bit_one);
    end_interval(1, 0);
    check_interval("a bit of a count word");
    checks++;
    code = dut.count_ram[lane];
    if (code !== encode(code[63:0]))
      fail($sformatf("count word of lane %0d not rewritten as a codeword: %h", lane, code));

    // A bit of lane 11's held word flips while nothing reads. The sweep
    // corrects it and counts it, and the framer's read gives the right word.
    lane = 11;
    all_sources(300, 300);
    end_interval(0, 0);
    bit_one = $urandom_range(31);
    dut.held_ram[lane][bit_one] = !dut.held_ram[lane][bit_one];
    $display("held word of lane %0d: bit %0d flipped", lane, bit_one);
    cycles(40);
    checks++;
    code = dut.held_ram[lane];
    if (code !== encode({32'h0, want_lane[lane]}))
      fail($sformatf("held word of lane %0d not repaired by the sweep: %h", lane, code));
    check_interval("held word repaired");
    all_sources(200, 200);
    end_interval(1, 0);
    check_interval("interval after the held word's repair");

    // A flipped held bit read by the framer before the sweep reaches it
    lane = 2;
    all_sources(100, 100);
    end_interval(0, 0);
    lane_read = 1'b1;
    lane_address = 4'(lane);
    cycles(2);
    bit_one = $urandom_range(71);
    dut.held_ram[lane][bit_one] = !dut.held_ram[lane][bit_one];
    cycles(4);
    checks++;
    if (lane_word !== want_lane[lane])
      fail($sformatf("framer's read of lane %0d with bit %0d flipped: %h, expected %h", lane, bit_one, lane_word,
                     want_lane[lane]));
    lane_read = 1'b0;
    cycles(40);
    all_sources(100, 100);
    end_interval(1, 0);
    check_interval("interval after a corrected read");

    // Two bits of lane 9's count word flip. The walk counts an uncorrectable
    // word, saturates the lane's interval and counts on from the present count.
    lane = 9;
    all_sources(400, 400);
    cycles(60);
    bit_one = $urandom_range(35);
    bit_two = $urandom_range(71, 36);
    dut.count_ram[lane][bit_one] = !dut.count_ram[lane][bit_one];
    dut.count_ram[lane][bit_two] = !dut.count_ram[lane][bit_two];
    $display("count word of lane %0d: bits %0d and %0d flipped", lane, bit_one, bit_two);
    end_interval(0, 1);
    want_lane[lane] = 32'hFFFFFFFF;
    check_interval("two bits of a count word");
    all_sources(300, 300);
    end_interval(0, 0);
    check_interval("interval after an uncorrectable count word");

    // two bits of a held word: counted once and written back saturated
    lane = 14;
    bit_one = $urandom_range(20);
    bit_two = $urandom_range(63, 40);
    dut.held_ram[lane][bit_one] = !dut.held_ram[lane][bit_one];
    dut.held_ram[lane][bit_two] = !dut.held_ram[lane][bit_two];
    cycles(40);
    read_lane(lane, word);
    checks++;
    if (word !== 32'hFFFFFFFF) fail($sformatf("held word of lane %0d with two bits flipped reads %h", lane, word));
    all_sources(100, 100);
    end_interval(0, 1);
    check_interval("interval after an uncorrectable held word");

    $display("%0d checks, %0d failures, %0t simulated", checks, errors, $realtime);
    if (checks < 13) $fatal(1, "only %0d checks ran", checks);
    if (errors != 0) $fatal(1, "error_log_ram_errors: %0d failures in %0d checks", errors, checks);
    $display("PASS error_log_ram_errors: %0d checks", checks);
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "time-out");
  end

endmodule
