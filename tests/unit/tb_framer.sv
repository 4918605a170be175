// Framer packets for synthetic dumps, written for check_framer.py
module tb_framer;

  import xcorr_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int DUMPS = 3;
  localparam int DUMP_WORDS = 128;
  localparam int SRAM_WORDS = 2 * 2 * 32 * 544;
  localparam int MISMATCH_PACKET = 5;
  localparam logic [7:0] K28_5 = 8'hBC, K27_7 = 8'hFB, K29_7 = 8'hFD;

  logic clk = 1'b0;
  always #10 clk = !clk;

  logic [2:0] rst_n = '0;
  logic link_enable = 1'b0;
  logic [31:0] record_dump = '0;
  logic [47:0] record_spectrum = '0;
  logic [15:0] record_length = '0;
  logic [7:0] record_flags = '0;
  logic [1:0] record_passes = '0;
  logic record_from_start = 1'b0;
  logic [47:0] record_start_spectrum = '0;
  logic [4:0] record_address;
  logic [63:0] record_data;
  logic [1:0] dump_ready_toggle = '0;
  logic [15:0] summed [NUM_CHAN];
  logic req_valid [2];
  logic [2:0] req_ready [2];
  logic [16:0] req_data;
  logic resp_valid [2];
  logic resp_ready [2];
  logic [63:0] resp_data [2];
  logic resp_corrected [2];
  logic resp_uncorrectable [2];
  logic resp_stale [2] = '{1'b0, 1'b0};
  logic [15:0] dropped [NUM_CHAN] = '{default: 16'h0};
  logic [5:0] count_address;
  logic [33:0] count_word [2];
  logic [15:0] mem_corrected [NUM_MEM];
  logic [15:0] mem_uncorrectable [NUM_MEM];
  logic [31:0] lane_events [NUM_ANT];
  logic lane_read;
  logic [3:0] lane_address;
  logic [31:0] lane_held, lane_word;
  logic interval_clear, compare_mismatch;
  logic [7:0] symbol;
  logic symbol_k, symbol_strobe, sending, status_done;

  framer u_framer (
    .clk_ctrl(clk), .rst_n, .link_enable, .record_dump(record_dump[1:0]), .record_passes, .record_from_start,
    .record_valid(1'b1), .record_address, .record_set(), .record_data,
    .record_corrected(1'b0), .record_uncorrectable(1'b0), .record_use_corrected(), .record_use_uncorrectable(),
    .dump_ready_toggle, .count_address, .count_word, .req_valid, .req_ready, .req_data, .resp_valid, .resp_ready, .resp_data,
    .resp_corrected, .resp_uncorrectable, .resp_stale, .mem_corrected, .mem_uncorrectable, .lane_read, .lane_address,
    .lane_word, .interval_clear,
    .compare_mismatch, .symbol, .symbol_k, .symbol_strobe, .sending, .status_done
  );

  logic [63:0] dump_words [DUMPS * DUMP_WORDS];
  logic [65:0] sram [SRAM_WORDS];
  logic [63:0] counts [27];

  // the sequencer's record store: counts, then the record in words 24 to 26
  assign record_data = record_address < 5'd27 ? counts[record_address] : 'x;

  // Held counts of both controllers, read a cycle after the address. With
  // +count_flips every word is read with one bit wrong, a different bit for
  // each channel, which the framer must correct. With +count_double the word
  // of channel 3 has two bits wrong, and the framer must take it as an empty
  // channel with 8191 dropped integrations.
  logic [71:0] count_code [NUM_CHAN];
  logic        count_flips = 1'b0, count_double = 1'b0;

  initial begin
    count_flips = $test$plusargs("count_flips");
    count_double = $test$plusargs("count_double");
  end

  for (genvar c = 0; c < NUM_CHAN; c++) begin : g_code
    secded72_enc u_encode (.data({19'h0, dropped[c][12:0], 19'h0, summed[c][12:0]}), .code(count_code[c]));
  end

  always @(posedge clk)
    for (int k = 0; k < 2; k++) begin
      logic [71:0] code;
      code = count_code[{count_address[4], 1'(k), count_address[3:0]}];
      count_word[k] <= {code[71:64], code[44:32], code[12:0]}
                       ^ (count_flips ? 34'h1 << ((32'(count_address[4:0]) * 7 + k * 3) % 34) : 34'h0)
                       ^ (count_double && k == 0 && count_address[4:0] == 5'd3 ? 34'h0_0401 : 34'h0);
    end

  // the error log's held lane counts, read like its RAM three cycles after the address
  logic [31:0] lane_decoded;

  always @(posedge clk) begin
    lane_held <= lane_events[lane_address];
    lane_decoded <= lane_held;
    lane_word <= lane_decoded;
  end

  int errors = 0;
  string vectors;

  // The channel's counts are registered two cycles after its address, so
  // they are checked from the third cycle on channel 3.
  int double_checks = 0;
  int on_three = 0;

  always @(posedge clk) begin
    on_three = (u_framer.count_address[4:0] == 5'd3 && !u_framer.sram) ? on_three + 1 : 0;
    if (count_double && on_three >= 3) begin
      double_checks++;
      if (u_framer.summed_count !== 13'h0 || u_framer.dropped_count !== 13'h1FFF)
        fail($sformatf("channel 3 read as summed %0d dropped %0d", u_framer.summed_count, u_framer.dropped_count));
    end
  end

  task automatic fail(string what);
    errors++;
    if (errors <= 30) $display("FAIL %0t: %s", $time, what);
  endtask

  // SRAM controllers: requests taken with random stalls, answered in order after a random delay
  typedef struct {
    longint due;
    logic [16:0] request;
  } pending_t;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  for (genvar s = 0; s < 2; s++) begin : g_sram
    pending_t queue [$];
    int stall = 0;
    initial begin
      req_ready[s] = 3'b000;
      resp_valid[s] = 1'b0;
      resp_data[s] = '0;
      resp_corrected[s] = 1'b0;
      resp_uncorrectable[s] = 1'b0;
      forever begin
        @(posedge clk);
        if (resp_valid[s] && resp_ready[s]) void'(queue.pop_front());
        if (req_valid[s] && req_ready[s][0]) begin
          pending_t entry;
          entry.due = cycle + $urandom_range(30, 4);
          entry.request = req_data;
          queue.push_back(entry);
        end
        #1;
        if (stall > 0) stall--;
        else if ($urandom_range(2999) == 0) stall = $urandom_range(400, 100);
        // every copy sees the same flag
        req_ready[s] = (stall == 0 && $urandom_range(99) < 70 && queue.size() < 16) ? 3'b111 : 3'b000;
        resp_valid[s] = queue.size() != 0 && queue[0].due <= cycle;
        // fields carry nothing while not valid
        resp_data[s] = {$urandom, $urandom};
        resp_corrected[s] = 1'($urandom);
        resp_uncorrectable[s] = 1'($urandom);
        if (resp_valid[s]) begin
          logic [65:0] word;
          logic [1:0] dump;
          logic buffer;
          logic [4:0] u;
          logic [9:0] product;
          {dump, u, product} = queue[0].request;
          buffer = dump[0];
          word = sram[((s * 2 + int'(buffer)) * 32 + int'(u)) * 544 + int'(product)];
          resp_data[s] = word[63:0];
          resp_corrected[s] = word[64];
          resp_uncorrectable[s] = word[65];
        end
      end
    end
  end

  // link receiver: packets between K27.7 and K29.7, K28.5 dropped inside them
  int packets_received = 0;
  int dump_packets = 0;
  int mismatch_pulses = 0;
  int clear_pulses = 0;
  int file;
  bit in_packet = 1'b0;
  int packet_bytes = 0;
  string line;
  longint last_strobe = -1;
  bit forced = 1'b0;
  bit out_of_reset = 1'b0;
  always @(posedge clk) out_of_reset <= rst_n == 3'b111;

  always @(posedge clk) begin
    if (compare_mismatch === 1'b1) mismatch_pulses++;
    if (interval_clear === 1'b1) clear_pulses++;
    if (in_packet && sending !== 1'b1 && !(symbol_strobe === 1'b1 && symbol_k && symbol == K29_7))
      fail("sending low inside a packet");
    // a symbol counts from the first edge after a whole cycle out of reset
    if (symbol_strobe === 1'b1 && rst_n == 3'b111 && out_of_reset) begin
      if (last_strobe >= 0 && cycle - last_strobe != 5) fail($sformatf("symbols %0d cycles apart", cycle - last_strobe));
      last_strobe = cycle;
      if (symbol_k) begin
        if (symbol == K27_7) begin
          if (in_packet) fail("K27.7 inside a packet");
          in_packet = 1'b1;
          packet_bytes = 0;
          line = "";
        end else if (symbol == K29_7) begin
          if (!in_packet) fail("K29.7 outside a packet");
          else begin
            $fdisplay(file, "%s", line);
            packets_received++;
            dump_packets++;
          end
          in_packet = 1'b0;
        end else if (symbol != K28_5) fail($sformatf("control symbol %02h", symbol));
      end else if (!in_packet) fail($sformatf("data %02h outside a packet", symbol));
      else begin
        line = {line, $sformatf("%02h", symbol)};
        packet_bytes++;
      end
    end
  end

  // the sent copy of the byte path forced to another value for one byte slot, so the copy
  // feeding the CRC still holds the packet as built
  initial begin
    logic [7:0] value;
    wait (packets_received == MISMATCH_PACKET && in_packet && packet_bytes == 100);
    @(negedge clk);
    value = u_framer.byte_a ^ 8'h5A;
    force u_framer.byte_a = value;
    repeat (5) @(negedge clk);
    release u_framer.byte_a;
    forced = 1'b1;
  end

  task automatic load_dump(int index);
    int base;
    base = index * DUMP_WORDS;
    record_dump = dump_words[base][31:0];
    record_spectrum = dump_words[base + 1][47:0];
    record_length = dump_words[base + 2][15:0];
    record_flags = dump_words[base + 3][7:0];
    record_passes = dump_words[base + 4][1:0];
    record_from_start = dump_words[base + 5][0];
    record_start_spectrum = dump_words[base + 6][47:0];
    for (int w = 0; w < 24; w++) counts[w] = dump_words[base + 7 + w];
    counts[24] = {11'h0, record_flags[4:0], record_length, ~record_dump};
    // word 25 holds the start block and the offset in blocks, which the framer subtracts
    counts[25] = {11'h0, 13'(record_dump) ^ 13'h0A5, record_spectrum[47:8] + 40'(13'(record_dump) ^ 13'h0A5)};
    counts[26] = {16'h0, record_start_spectrum[47:4], 4'h0};
    for (int c = 0; c < NUM_CHAN; c++) summed[c] = dump_words[base + 31 + c][15:0];
    for (int m = 0; m < NUM_MEM; m++) begin
      mem_corrected[m] = dump_words[base + 95 + m][15:0];
      mem_uncorrectable[m] = dump_words[base + 103 + m][15:0];
    end
    for (int a = 0; a < NUM_ANT; a++) lane_events[a] = dump_words[base + 111 + a][31:0];
    link_enable = dump_words[base + 127][0];
  endtask

  initial begin
    int wanted, clears_before;
    if (!$value$plusargs("vectors=%s", vectors)) $fatal(1, "no +vectors= directory");
    $timeformat(-9, 0, " ns", 0);
    for (int i = 0; i < SRAM_WORDS; i++) sram[i] = 'x;
    for (int i = 0; i < DUMPS * DUMP_WORDS; i++) dump_words[i] = 'x;
    $readmemh({vectors, "/sram.hex"}, sram);
    $readmemh({vectors, "/dumps.hex"}, dump_words);
    if ($isunknown(sram[SRAM_WORDS - 1]) || $isunknown(dump_words[DUMPS * DUMP_WORDS - 1]))
      $fatal(1, "vector files in %s are short", vectors);
    file = $fopen("received.txt", "w");
    if (file == 0) $fatal(1, "cannot write received.txt");

    load_dump(0);
    repeat (10) @(posedge clk);
    #3;
    rst_n = '1;
    repeat (50) @(posedge clk);

    for (int index = 0; index < DUMPS; index++) begin
      load_dump(index);
      wanted = link_enable ? 65 * int'(record_passes) : 0;
      dump_packets = 0;
      clears_before = clear_pulses;
      repeat (20) @(posedge clk);
      // both controllers report the dump landed, at unrelated times
      #3;
      dump_ready_toggle[1] = !dump_ready_toggle[1];
      repeat ($urandom_range(40, 3)) @(posedge clk);
      #7;
      dump_ready_toggle[0] = !dump_ready_toggle[0];
      fork
        wait (dump_packets == wanted && (wanted != 0 || sending === 1'b1));
        begin
          repeat (wanted == 0 ? 60_000 : 4_000_000) @(posedge clk);
          if (wanted != 0)
            fail($sformatf("dump %0d: %0d of %0d packets before the time-out", index, dump_packets, wanted));
        end
      join_any
      disable fork;
      repeat (200) @(posedge clk);
      if (sending !== 1'b0) fail("sending high after the last packet");
      if (dump_packets != wanted) fail($sformatf("dump %0d: %0d packets, expected %0d", index, dump_packets, wanted));
      if (clear_pulses - clears_before != int'(wanted != 0))
        fail($sformatf("dump %0d: %0d interval clears", index, clear_pulses - clears_before));
      if (in_packet || (wanted == 0 && (dump_packets != 0 || sending !== 1'b0)))
        fail($sformatf("dump %0d sent with LINK clear", index));
    end

    $fclose(file);
    if (count_double) begin
      if (double_checks < 100) fail($sformatf("only %0d cycles checked on channel 3", double_checks));
      if (errors == 0) $display("PASS framer_count_double: %0d cycles of channel 3 read as empty", double_checks);
      else $display("FAIL framer_count_double: %0d errors", errors);
      $finish;
    end
    if (!forced) fail("the byte path copies were never forced apart");
    if (mismatch_pulses != 1) fail($sformatf("%0d compare_mismatch pulses for one damaged packet", mismatch_pulses));
    if (errors != 0) $fatal(1, "framer_packets: %0d failures in the link checks", errors);
    $display("SIM framer_packets: %0d packets received", packets_received);
    $finish;
  end

endmodule
