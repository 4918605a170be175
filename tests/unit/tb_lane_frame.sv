// Puts, verdict and their timing of the lane frame unit, from 8b/10b codes
module tb_lane_frame;

  import code8b10b_pkg::*;
  import xcorr_pkg::HEADER_TAG;

  localparam int LANE = 5;
  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K27_7 = 8'hFB;

  // frame kinds
  localparam int GOOD = 0, BAD_CRC = 1, BAD_NUMBER = 2, DISABLED = 3;

  logic clk = 1'b0;
  always #5 clk = !clk;

  logic       rst_n = 1'b0;
  logic       strobe = 1'b0;
  logic [9:0] code = '0;
  logic       enable = 1'b1;

  /* verilator lint_off UNUSEDSIGNAL */
  logic symbol_valid, symbol_error, symbol_comma, in_frame, gap_open;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        put_valid;
  logic [63:0] put_data;
  logic [4:0]  put_index;
  logic        put_commit;
  logic        crc_reject;
  logic        number_reject;

  lane_frame #(.LANE(LANE)) u_dut (
    .clk,
    .rst_n,
    .strobe,
    .code,
    .locked(1'b1),
    .settling(1'b0),
    .enable,
    .symbol_valid,
    .symbol_error,
    .symbol_comma,
    .in_frame,
    .gap_open,
    .put_valid,
    .put_data,
    .put_index,
    .put_commit,
    .crc_reject,
    .number_reject
  );

  int errors = 0;
  int checks = 0;

  task automatic fail(string what);
    errors++;
    if (errors <= 40) $display("FAIL %s", what);
  endtask

  // line side: one code every SPACING lane clocks, as the aligner gives them
  logic rd = 1'b0;
  int   spacing = 5;

  task automatic send(logic [7:0] value, logic k);
    logic [9:0] word;
    word = encode(value, k, rd);
    rd = disparity_after(word, rd);
    @(posedge clk);
    strobe <= 1'b1;
    code <= word;
    @(posedge clk);
    strobe <= 1'b0;
    repeat (spacing - 2) @(posedge clk);
  endtask

  function automatic logic [7:0] clamp(logic [7:0] value);
    return {value[7:4] == 4'b1000 ? 4'b1001 : value[7:4], value[3:0] == 4'b1000 ? 4'b1001 : value[3:0]};
  endfunction

  function automatic logic [31:0] crc_step(logic [31:0] value, logic [7:0] data);
    logic [31:0] result;
    result = value;
    for (int i = 0; i < 8; i++) result = (result >> 1) ^ ((result[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
    return result;
  endfunction

  // expected puts of the frame in flight
  logic [63:0] expected_word [17];
  bit          expect_commit;
  bit          expect_crc_reject;
  bit          expect_number_reject;

  // The previous frame is checked once the new one has started, which is
  // after its verdict.
  task automatic send_frame(int kind, int seed, string previous);
    logic [7:0]  bytes [140];
    logic [31:0] crc;
    logic [47:0] spectrum;
    logic [63:0] words [17];
    int          clamped;

    spectrum = 48'h0123_4567_89AB + 48'(seed);
    bytes[0] = kind == BAD_NUMBER ? 8'(LANE + 1) : 8'(LANE);
    for (int b = 1; b <= 6; b++) bytes[b] = spectrum[8 * (6 - b) +: 8];
    bytes[7] = 8'(seed & 1);
    for (int b = 8; b < 136; b++) bytes[b] = (b + seed) % 7 == 0 ? 8'h88 : 8'($urandom);
    crc = 32'hFFFFFFFF;
    for (int b = 0; b < 136; b++) crc = crc_step(crc, bytes[b]);
    crc = ~crc;
    for (int b = 0; b < 4; b++) bytes[136 + b] = crc[8 * b +: 8];
    if (kind == BAD_CRC) bytes[138] ^= 8'h10;

    clamped = 0;
    for (int k = 1; k <= 16; k++)
      for (int m = 0; m < 8; m++) begin
        words[k][8 * m +: 8] = clamp(bytes[8 * k + m]);
        clamped += int'(bytes[8 * k + m][7:4] == 4'b1000) + int'(bytes[8 * k + m][3:0] == 4'b1000);
      end
    if (clamped > 255) clamped = 255;
    words[0] = {HEADER_TAG, 8'(clamped), bytes[7][0], 4'(LANE), spectrum};

    send(K27_7, 1'b1);
    if (previous != "") check_frame(previous);
    expected_word = words;
    expect_commit = kind == GOOD;
    expect_crc_reject = kind == BAD_CRC;
    expect_number_reject = kind == BAD_NUMBER;
    enable = kind != DISABLED;
    for (int b = 0; b < 140; b++) send(bytes[b], 1'b0);
  endtask

  // Output monitor: the lane clock of each decoded byte, then every put and
  // verdict against it.
  int cycle = 0;
  int byte_cycle [140];
  bit committed;
  bit crc_rejected;
  bit number_rejected;
  int puts [17];

  always @(posedge clk) begin
    cycle++;
    if (symbol_valid && u_dut.data_symbol) byte_cycle[u_dut.index] = cycle;

    if (put_valid) begin
      checks++;
      if (put_index > 5'd16) fail($sformatf("put index %0d", put_index));
      else begin
        puts[put_index]++;
        if (put_data !== expected_word[put_index])
          fail($sformatf("word %0d: %h, expected %h", put_index, put_data, expected_word[put_index]));
        if (put_index == 5'd0) begin
          if (!put_commit) fail("header without put_commit");
          if (cycle - byte_cycle[139] != 3)
            fail($sformatf("header %0d lane clocks after byte 139, expected 3", cycle - byte_cycle[139]));
          committed = 1'b1;
        end else begin
          if (put_commit) fail($sformatf("put_commit with word %0d", put_index));
          if (cycle - byte_cycle[8 * put_index + 7] != 2)
            fail($sformatf("word %0d %0d lane clocks after byte %0d, expected 2", put_index,
                           cycle - byte_cycle[8 * put_index + 7], 8 * put_index + 7));
        end
      end
    end
    if (put_commit && !put_valid) fail("put_commit without put_valid");

    if (crc_reject || number_reject) begin
      checks++;
      if (cycle - byte_cycle[139] != 3)
        fail($sformatf("reject %0d lane clocks after byte 139, expected 3", cycle - byte_cycle[139]));
    end
    if (crc_reject) crc_rejected = 1'b1;
    if (number_reject) number_rejected = 1'b1;
  end

  task automatic check_frame(string what);
    checks++;
    if (committed != expect_commit) fail($sformatf("%s: committed %0d", what, committed));
    if (crc_rejected != expect_crc_reject) fail($sformatf("%s: crc_reject %0d", what, crc_rejected));
    if (number_rejected != expect_number_reject) fail($sformatf("%s: number_reject %0d", what, number_rejected));
    for (int k = 1; k <= 16; k++)
      if (puts[k] != 1) fail($sformatf("%s: word %0d put %0d times", what, k, puts[k]));
    committed = 1'b0;
    crc_rejected = 1'b0;
    number_rejected = 1'b0;
    puts = '{default: 0};
  endtask

  // A frame is followed by the shortest gap, one K28.5, so the next start
  // comes as early as the line allows.
  initial begin
    static int kinds [8] = '{GOOD, BAD_CRC, GOOD, BAD_NUMBER, GOOD, DISABLED, GOOD, GOOD};

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) send(K28_5, 1'b1);
    for (int f = 0; f < 8; f++) begin
      spacing = f == 7 ? 4 : 5;
      send_frame(kinds[f], f, f == 0 ? "" : $sformatf("frame %0d", f - 1));
      send(K28_5, 1'b1);
    end
    repeat (20) @(posedge clk);
    check_frame("frame 7");

    if (errors == 0 && checks > 0) $display("PASS lane_frame_timing, %0d checks", checks);
    else $display("FAIL lane_frame_timing, %0d errors in %0d checks", errors, checks);
    $finish;
  end

endmodule
