// Held count store of an SRAM controller: readout, errors in a word, the sweep's repair
module tb_held_counts;

  timeunit 1ns;
  timeprecision 1ps;

  // The tests are:
  //   readout  every channel's counts read back a control cycle after the address
  //   single   a one-bit error in any bit of a word is read corrected, repaired and counted once
  //   double   a two-bit error reads as an empty channel, is written back so and counted once
  //   held     no repair while the framer reads out or the controller counts, then one repair
  //   refresh  a refresh waits while the framer reads out, a landing's snapshot does not
  //   race     a snapshot at every distance behind an error is never replaced by the repair
  //   reset    no repair while the controller is in reset
  logic clk_sram = 1'b0, clk_ctrl = 1'b0;
  always #4.167 clk_sram = !clk_sram;
  always #10 clk_ctrl = !clk_ctrl;

  logic        rst_n = 1'b0;
  logic        snap = 1'b0, snap_refresh = 1'b0, counting = 1'b0;
  logic [5:0]  snap_channel = '0;
  logic [12:0] snap_summed = '0, snap_dropped = '0;
  logic        readout = 1'b0;
  logic        corrected, uncorrectable;
  logic [5:0]  read_channel = '0;
  logic [33:0] read_word;

  held_counts u_dut (
    .clk_sram, .rst_n, .snap, .snap_refresh, .snap_channel, .snap_summed, .snap_dropped, .readout, .counting,
    .corrected, .uncorrectable, .clk_ctrl, .read_channel, .read_word
  );

  // decode of a read word, as the framer does it
  logic [63:0] read_decoded;
  logic        read_corrected, read_bad;

  secded72_dec u_decode (
    .code({read_word[33:26], 19'h0, read_word[25:13], 19'h0, read_word[12:0]}),
    .data(read_decoded), .corrected(read_corrected), .uncorrectable(read_bad)
  );

  // stored word of a pair of counts
  logic [25:0] encode_counts;
  logic [71:0] encode_code;

  secded72_enc u_encode (.data({19'h0, encode_counts[25:13], 19'h0, encode_counts[12:0]}), .code(encode_code));

  function automatic logic [33:0] stored(input logic [71:0] code);
    return {code[71:64], code[44:32], code[12:0]};
  endfunction

  int errors = 0;
  int corrected_events = 0, uncorrectable_events = 0;
  logic [12:0] expect_summed [32], expect_dropped [32];

  always @(posedge clk_sram) begin
    if (corrected) corrected_events++;
    if (uncorrectable) uncorrectable_events++;
  end

  task automatic fail(string what);
    errors++;
    if (errors <= 20) $display("FAIL %0t: %s", $time, what);
  endtask

  task automatic write_counts(int u, logic [12:0] summed, logic [12:0] dropped, logic refresh = 1'b0);
    @(negedge clk_sram);
    snap = 1'b1;
    snap_refresh = refresh;
    snap_channel = 6'(u);
    snap_summed = summed;
    snap_dropped = dropped;
    @(negedge clk_sram);
    snap = 1'b0;
    snap_refresh = !refresh;
    snap_summed = 13'h1ABC;
    snap_dropped = 13'h0555;
    expect_summed[u] = summed;
    expect_dropped[u] = dropped;
  endtask

  task automatic code_of(int u, output logic [33:0] word);
    encode_counts = {expect_dropped[u], expect_summed[u]};
    #0.001;
    word = stored(encode_code);
  endtask

  task automatic fill();
    for (int u = 0; u < 32; u++)
      write_counts(u, 13'((u * 1237 + 91) % 7693), 13'((u * 389 + 5) % 811));
    repeat (4) @(posedge clk_sram);
  endtask

  task automatic clear_events();
    @(negedge clk_sram);
    corrected_events = 0;
    uncorrectable_events = 0;
  endtask

  // read one channel at the control clock and check the latency of one cycle
  task automatic read_check(int u, logic [12:0] summed, logic [12:0] dropped, logic may_correct, string what);
    @(negedge clk_ctrl);
    read_channel = 6'(u);
    @(posedge clk_ctrl);
    #1;
    if (read_bad || read_decoded[12:0] !== summed || read_decoded[44:32] !== dropped
        || (read_corrected && !may_correct))
      fail($sformatf("%s: channel %0d read %h %h%s%s, expected %h %h", what, u, read_decoded[12:0],
                     read_decoded[44:32], read_corrected ? " corrected" : "", read_bad ? " uncorrectable" : "",
                     summed, dropped));
  endtask

  task automatic test_readout();
    logic [33:0] previous;
    fill();
    for (int u = 0; u < 32; u++) read_check(u, expect_summed[u], expect_dropped[u], 1'b0, "readout");
    for (int u = 31; u >= 0; u -= 3) read_check(u, expect_summed[u], expect_dropped[u], 1'b0, "readout down");

    // the word follows the address at the next edge and not before
    read_check(4, expect_summed[4], expect_dropped[4], 1'b0, "latency");
    previous = read_word;
    @(negedge clk_ctrl);
    read_channel = 6'd9;
    #9;
    if (read_word !== previous) fail("latency: the word changed before the edge after the address");
    @(posedge clk_ctrl);
    #1;
    if (read_decoded[12:0] !== expect_summed[9]) fail("latency: channel 9 not read at the next edge");

    // a new snapshot replaces the word
    write_counts(9, 13'h0FED, 13'h0012);
    read_check(9, 13'h0FED, 13'h0012, 1'b0, "rewrite");
    if (corrected_events != 0 || uncorrectable_events != 0) fail("readout: events counted without errors");
  endtask

  task automatic test_single();
    logic [33:0] good;
    fill();
    for (int u = 0; u < 32; u += 5)
      for (int b = 0; b < 34; b++) begin
        clear_events();
        code_of(u, good);
        readout = 1'b1;
        u_dut.store[u] = good ^ (34'h1 << b);
        read_check(u, expect_summed[u], expect_dropped[u], 1'b1, $sformatf("single bit %0d", b));
        if (!read_corrected) fail($sformatf("single: channel %0d bit %0d not read as corrected", u, b));
        @(negedge clk_sram);
        readout = 1'b0;
        repeat (100) @(posedge clk_sram);
        #0.001;
        if (u_dut.store[u] !== good) fail($sformatf("single: channel %0d bit %0d not repaired", u, b));
        if (corrected_events != 1 || uncorrectable_events != 0)
          fail($sformatf("single: channel %0d bit %0d counted %0d corrected, %0d uncorrectable", u, b,
                         corrected_events, uncorrectable_events));
        read_check(u, expect_summed[u], expect_dropped[u], 1'b0, "single after repair");
      end
  endtask

  task automatic test_double();
    logic [33:0] good, empty;
    fill();
    for (int u = 1; u < 32; u += 6)
      for (int b = 0; b < 34; b += 3) begin
        int c;
        c = (b + 1 + u) % 34;
        if (c == b) c = (c + 1) % 34;
        fill();
        clear_events();
        code_of(u, good);
        readout = 1'b1;
        u_dut.store[u] = good ^ (34'h1 << b) ^ (34'h1 << c);
        @(negedge clk_ctrl);
        read_channel = 6'(u);
        @(posedge clk_ctrl);
        #1;
        if (!read_bad) fail($sformatf("double: channel %0d bits %0d %0d not read uncorrectable", u, b, c));
        @(negedge clk_sram);
        readout = 1'b0;
        repeat (300) @(posedge clk_sram);
        #0.001;
        expect_summed[u] = '0;
        expect_dropped[u] = '1;
        code_of(u, empty);
        if (u_dut.store[u] !== empty) fail($sformatf("double: channel %0d bits %0d %0d written back as %h", u, b, c,
                                                    u_dut.store[u]));
        if (corrected_events != 0 || uncorrectable_events != 1)
          fail($sformatf("double: channel %0d bits %0d %0d counted %0d corrected, %0d uncorrectable", u, b, c,
                         corrected_events, uncorrectable_events));
        read_check(u, 13'h0, 13'h1FFF, 1'b0, "double after write-back");
      end
  endtask

  task automatic test_held();
    logic [33:0] good;
    fill();
    clear_events();
    code_of(17, good);
    readout = 1'b1;
    u_dut.store[17] = good ^ 34'h200;
    repeat (500) @(posedge clk_sram);
    #0.001;
    if (u_dut.store[17] === good) fail("held: repaired while repairs were held off");
    if (corrected_events != 0) fail("held: counted while repairs were held off");
    read_check(17, expect_summed[17], expect_dropped[17], 1'b1, "held");
    @(negedge clk_sram);
    readout = 1'b0;
    repeat (100) @(posedge clk_sram);
    #0.001;
    if (u_dut.store[17] !== good) fail("held: not repaired after the hold");
    if (corrected_events != 1) fail($sformatf("held: %0d corrected events after the hold", corrected_events));

    // the controller's own events hold the repairs off the same way
    clear_events();
    counting = 1'b1;
    u_dut.store[17] = good ^ 34'h400;
    repeat (500) @(posedge clk_sram);
    #0.001;
    if (u_dut.store[17] === good || corrected_events != 0) fail("held: repaired while the controller counted");
    @(negedge clk_sram);
    counting = 1'b0;
    repeat (100) @(posedge clk_sram);
    #0.001;
    if (u_dut.store[17] !== good || corrected_events != 1) fail("held: not repaired once after the count");
  endtask

  task automatic test_refresh();
    logic [12:0] summed, dropped;
    fill();
    summed = expect_summed[12];
    dropped = expect_dropped[12];
    @(negedge clk_sram);
    readout = 1'b1;
    write_counts(12, 13'h0123, 13'h0004, 1'b1);
    repeat (10) @(posedge clk_sram);
    read_check(12, summed, dropped, 1'b0, "refresh during readout");
    write_counts(12, 13'h0456, 13'h0007, 1'b0);
    repeat (10) @(posedge clk_sram);
    read_check(12, 13'h0456, 13'h0007, 1'b0, "landing during readout");
    @(negedge clk_sram);
    readout = 1'b0;
    write_counts(12, 13'h0789, 13'h0001, 1'b1);
    repeat (10) @(posedge clk_sram);
    read_check(12, 13'h0789, 13'h0001, 1'b0, "refresh after readout");
  endtask

  task automatic test_race();
    logic [33:0] good, fresh;
    for (int two = 0; two < 2; two++)
      for (int distance = 0; distance < 70; distance++) begin
        fill();
        code_of(5, good);
        @(negedge clk_sram);
        u_dut.store[5] = good ^ 34'h4 ^ (two != 0 ? 34'h100 : 34'h0);
        repeat (distance) @(negedge clk_sram);
        write_counts(5, 13'(1000 + distance), 13'(two));
        code_of(5, fresh);
        repeat (100) @(posedge clk_sram);
        #0.001;
        if (u_dut.store[5] !== fresh)
          fail($sformatf("race: %0d-bit error, snapshot %0d cycles behind was replaced by %h", two + 1, distance,
                         u_dut.store[5]));
      end
  endtask

  task automatic test_reset();
    logic [33:0] good;
    fill();
    clear_events();
    code_of(30, good);
    rst_n = 1'b0;
    u_dut.store[30] = good ^ 34'h1;
    repeat (200) @(posedge clk_sram);
    #0.001;
    if (u_dut.store[30] === good || corrected_events != 0) fail("reset: repaired while in reset");
    read_check(30, expect_summed[30], expect_dropped[30], 1'b1, "reset read");
    @(negedge clk_sram);
    rst_n = 1'b1;
    repeat (100) @(posedge clk_sram);
    #0.001;
    if (u_dut.store[30] !== good || corrected_events != 1) fail("reset: not repaired once after the reset");
  endtask

  string test;

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "readout";
    repeat (4) @(posedge clk_sram);
    @(negedge clk_sram);
    rst_n = 1'b1;
    case (test)
      "readout": test_readout();
      "single":  test_single();
      "double":  test_double();
      "held":    test_held();
      "race":    test_race();
      "refresh": test_refresh();
      "reset":   test_reset();
      default:   fail($sformatf("no test %s", test));
    endcase
    if (errors == 0) $display("PASS held_counts_%s", test);
    else $display("FAIL held_counts_%s: %0d errors", test, errors);
    $finish;
  end

endmodule
