// Puts, verdicts and their timing of the shared frame path, four lanes at once
module tb_lane_frame;

  import code8b10b_pkg::*;
  import xcorr_pkg::HEADER_TAG;

  localparam int GROUP = 1;
  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K27_7 = 8'hFB;

  // frame kinds, three of them on a disabled lane, and one cut by a K28.5
  // in place of byte 70
  localparam int GOOD = 0, BAD_CRC = 1, BAD_NUMBER = 2, DISABLED = 3, DISABLED_CRC = 4, DISABLED_NUMBER = 5,
    BROKEN = 6;
  localparam int BREAK_BYTE = 70;

  logic clk = 1'b0;
  always #5 clk = !clk;

  logic        rst_voted_n = 1'b0;
  logic [3:0]  strobe = '0;
  logic [10:0] window [4] = '{default: '0};
  logic [3:0]  odd = '0;
  logic [3:0]  enable = 4'hF;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] symbol_valid, symbol_error, symbol_comma, in_frame, gap_open;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]  put_valid;
  logic [63:0] put_data [4];
  logic [4:0]  put_index [4];
  logic [3:0]  put_commit;
  logic [15:0] crc_gray [4];
  logic [7:0]  number_gray [4];

  lane_frame #(.GROUP(GROUP)) u_dut (
    .clk,
    .rst_voted_n,
    .strobe,
    .window,
    .odd,
    .locked(4'hF),
    .settling(4'h0),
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
    .crc_gray,
    .number_gray
  );

  int errors = 0;
  int checks = 0;

  task automatic fail(string what);
    errors++;
    if (errors <= 40) $display("FAIL %s", what);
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

  int cycle = 0;

  function automatic int from_gray(logic [15:0] gray);
    logic [15:0] value;
    value[15] = gray[15];
    for (int b = 14; b >= 0; b--) value[b] = value[b + 1] ^ gray[b];
    return int'(value);
  endfunction

  // counts as last seen, and the rejects they add up to
  int crc_seen [4] = '{default: 0};
  int number_seen [4] = '{default: 0};
  int crc_expected [4] = '{default: 0};
  int number_expected [4] = '{default: 0};

  // Expected puts of each lane's frame in flight, the lane clock of each of
  // its windows and of each byte in the frame stage, and what came out.
  logic [63:0] expected_word [4][17];
  bit          expect_commit [4];
  bit          expect_crc_reject [4];
  bit          expect_number_reject [4];
  int          expect_words [4];
  int          break_cycle [4];
  int          offered [4][$];
  int          byte_cycle [4][140];
  bit          committed [4];
  bit          crc_rejected [4];
  bit          number_rejected [4];
  int          puts [4][17];
  int          latency_seen [4][8];

  task automatic check_frame(int p, string what);
    checks++;
    if (committed[p] != expect_commit[p]) fail($sformatf("lane %0d %s: committed %0d", p, what, committed[p]));
    if (crc_rejected[p] != expect_crc_reject[p]) fail($sformatf("lane %0d %s: crc_reject %0d", p, what, crc_rejected[p]));
    if (number_rejected[p] != expect_number_reject[p])
      fail($sformatf("lane %0d %s: number_reject %0d", p, what, number_rejected[p]));
    for (int k = 1; k <= 16; k++)
      if (puts[p][k] != int'(k <= expect_words[p]))
        fail($sformatf("lane %0d %s: word %0d put %0d times", p, what, k, puts[p][k]));
    committed[p] = 1'b0;
    crc_rejected[p] = 1'b0;
    number_rejected[p] = 1'b0;
    puts[p] = '{default: 0};
  endtask

  // Line side of one lane: one window every spacing lane clocks, the symbol at
  // either end of it, as the aligner gives them.
  for (genvar p = 0; p < 4; p++) begin : g_line
    logic rd = 1'b0;
    int   spacing = 5;
    bit   ending_odd = 1'b0;

    task automatic send(logic [7:0] value, logic k);
      logic [9:0] word;
      word = encode(value, k, rd);
      rd = disparity_after(word, rd);
      @(posedge clk);
      strobe[p] <= 1'b1;
      odd[p] <= ending_odd;
      window[p] <= ending_odd ? {word, 1'($urandom)} : {1'($urandom), word};
      ending_odd = !ending_odd;
      @(posedge clk);
      strobe[p] <= 1'b0;
      window[p] <= 11'($urandom);
      repeat (spacing - 2) @(posedge clk);
    endtask

    // The lane's previous frame is checked once the new one has started,
    // which is after its verdict.
    task automatic send_frame(int kind, int seed, string previous);
      logic [7:0]  bytes [140];
      logic [31:0] crc;
      logic [47:0] spectrum;
      logic [63:0] words [17];
      int          clamped;

      spectrum = 48'h0123_4567_89AB + 48'(seed) + 48'(p << 20);
      bytes[0] = kind inside {BAD_NUMBER, DISABLED_NUMBER} ? 8'(4 * GROUP + p + 1) : 8'(4 * GROUP + p);
      for (int b = 1; b <= 6; b++) bytes[b] = spectrum[8 * (6 - b) +: 8];
      bytes[7] = 8'((seed + p) & 1);
      for (int b = 8; b < 136; b++) bytes[b] = (b + seed + p) % 7 == 0 ? 8'h88 : 8'($urandom);
      crc = 32'hFFFFFFFF;
      for (int b = 0; b < 136; b++) crc = crc_step(crc, bytes[b]);
      crc = ~crc;
      for (int b = 0; b < 4; b++) bytes[136 + b] = crc[8 * b +: 8];
      if (kind inside {BAD_CRC, DISABLED_CRC}) bytes[138] ^= 8'h10;

      clamped = 0;
      for (int k = 1; k <= 16; k++)
        for (int m = 0; m < 8; m++) begin
          words[k][8 * m +: 8] = clamp(bytes[8 * k + m]);
          clamped += int'(bytes[8 * k + m][7:4] == 4'b1000) + int'(bytes[8 * k + m][3:0] == 4'b1000);
        end
      if (clamped > 255) clamped = 255;
      words[0] = {HEADER_TAG, 8'(clamped), bytes[7][0], 4'(4 * GROUP + p), spectrum};

      send(K27_7, 1'b1);
      if (previous != "") check_frame(p, previous);
      expected_word[p] = words;
      expect_commit[p] = kind inside {GOOD, DISABLED};
      expect_crc_reject[p] = kind inside {BAD_CRC, BROKEN};
      expect_number_reject[p] = kind == BAD_NUMBER;
      expect_words[p] = kind == BROKEN ? BREAK_BYTE / 8 - 1 : 16;
      enable[p] = !(kind inside {DISABLED, DISABLED_CRC, DISABLED_NUMBER});
      for (int b = 0; b < 140; b++)
        if (kind == BROKEN && b == BREAK_BYTE) send(K28_5, 1'b1);
        else send(bytes[b], 1'b0);
    endtask
  end

  // Output monitor: each symbol's lane clock in the frame stage against the
  // window it came from, then every put and verdict against its byte.
  always @(posedge clk) begin
    cycle++;
    for (int p = 0; p < 4; p++) begin
      if (strobe[p]) offered[p].push_back(cycle);
      if (u_dut.decoded && u_dut.frame_lane[p]) begin
        int latency;
        checks++;
        if (offered[p].size() == 0) fail($sformatf("lane %0d: a symbol that was never offered", p));
        else begin
          latency = cycle - offered[p].pop_front();
          if (latency < 4 || latency > 7) fail($sformatf("lane %0d: symbol %0d lane clocks after its window", p, latency));
          else latency_seen[p][latency]++;
        end
        if (u_dut.data_symbol) byte_cycle[p][u_dut.place.index] = cycle;
        if (u_dut.broken) break_cycle[p] = cycle;
      end

      if (put_valid[p]) begin
        checks++;
        if (put_index[p] > 5'd16) fail($sformatf("lane %0d: put index %0d", p, put_index[p]));
        else begin
          puts[p][put_index[p]]++;
          if (put_data[p] !== expected_word[p][put_index[p]])
            fail($sformatf("lane %0d word %0d: %h, expected %h", p, put_index[p], put_data[p],
                           expected_word[p][put_index[p]]));
          if (put_index[p] == 5'd0) begin
            if (!put_commit[p]) fail($sformatf("lane %0d: header without put_commit", p));
            if (cycle - byte_cycle[p][139] != 3)
              fail($sformatf("lane %0d: header %0d lane clocks after byte 139, expected 3", p,
                             cycle - byte_cycle[p][139]));
            committed[p] = 1'b1;
          end else begin
            if (put_commit[p]) fail($sformatf("lane %0d: put_commit with word %0d", p, put_index[p]));
            if (cycle - byte_cycle[p][8 * put_index[p] + 7] != 3)
              fail($sformatf("lane %0d: word %0d %0d lane clocks after byte %0d, expected 3", p, put_index[p],
                             cycle - byte_cycle[p][8 * put_index[p] + 7], 8 * put_index[p] + 7));
          end
        end
      end
      if (put_commit[p] && !put_valid[p]) fail($sformatf("lane %0d: put_commit without put_valid", p));

      // a reject shows in the lane's count a lane clock after the put of the header
      if (from_gray(crc_gray[p]) != crc_seen[p] || from_gray({8'd0, number_gray[p]}) != number_seen[p]) begin
        int last;
        checks++;
        last = expect_words[p] == 16 ? byte_cycle[p][139] : break_cycle[p];
        if (cycle - last != 4)
          fail($sformatf("lane %0d: count moved %0d lane clocks after the frame's last symbol, expected 4", p,
                         cycle - last));
        if (from_gray(crc_gray[p]) == crc_seen[p] + 1) crc_rejected[p] = 1'b1;
        else if (from_gray(crc_gray[p]) != crc_seen[p]) fail($sformatf("lane %0d: CRC count jumps", p));
        if (from_gray({8'd0, number_gray[p]}) == number_seen[p] + 1) number_rejected[p] = 1'b1;
        else if (from_gray({8'd0, number_gray[p]}) != number_seen[p]) fail($sformatf("lane %0d: number count jumps", p));
        crc_seen[p] = from_gray(crc_gray[p]);
        number_seen[p] = from_gray({8'd0, number_gray[p]});
      end
    end
  end

  // Every lane sends at once, so all four windows come in the same lane clock
  // and each lane meets every wait for its turn. A frame is followed by the
  // shortest gap, one K28.5, so the next start comes as early as the line
  // allows. The last frame comes at four lane clocks a symbol.
  int kinds [4][8] = '{
    '{GOOD, BAD_CRC, GOOD, BAD_NUMBER, GOOD, DISABLED_NUMBER, GOOD, GOOD},
    '{BAD_NUMBER, GOOD, DISABLED_CRC, GOOD, BAD_CRC, BROKEN, GOOD, GOOD},
    '{GOOD, GOOD, BAD_CRC, BROKEN, DISABLED, BAD_NUMBER, GOOD, GOOD},
    '{DISABLED, BAD_NUMBER, GOOD, BAD_CRC, GOOD, GOOD, DISABLED_CRC, GOOD}
  };

  for (genvar p = 0; p < 4; p++) begin : g_sender
    initial begin
      wait (rst_voted_n);
      repeat (4) g_line[p].send(K28_5, 1'b1);
      for (int f = 0; f < 8; f++) begin
        g_line[p].spacing = f == 7 ? 4 : 5;
        g_line[p].send_frame(kinds[p][f], f, f == 0 ? "" : $sformatf("frame %0d", f - 1));
        g_line[p].send(K28_5, 1'b1);
      end
    end
  end

  initial begin
    repeat (4) @(posedge clk);
    rst_voted_n <= 1'b1;
    wait (g_line[0].spacing == 4);
    repeat (140 * 4 + 40) @(posedge clk);
    for (int p = 0; p < 4; p++) begin
      check_frame(p, "frame 7");
      for (int latency = 4; latency <= 7; latency++)
        if (latency_seen[p][latency] == 0) fail($sformatf("lane %0d never waited %0d lane clocks", p, latency));
      if (offered[p].size() != 0) fail($sformatf("lane %0d: %0d symbols never decoded", p, offered[p].size()));
      for (int f = 0; f < 8; f++) begin
        crc_expected[p] += int'(kinds[p][f] inside {BAD_CRC, BROKEN});
        number_expected[p] += int'(kinds[p][f] == BAD_NUMBER);
      end
      if (crc_seen[p] != crc_expected[p] || number_seen[p] != number_expected[p])
        fail($sformatf("lane %0d: counts %0d and %0d, expected %0d and %0d", p, crc_seen[p], number_seen[p],
                       crc_expected[p], number_expected[p]));
    end

    if (errors == 0 && checks > 0) $display("PASS lane_frame_timing, %0d checks", checks);
    else $display("FAIL lane_frame_timing, %0d errors in %0d checks", errors, checks);
    $finish;
  end

endmodule
