// Held count store between the framer's readout level and the controller's sweep
module tb_held_review;

  timeunit 1ns;
  timeprecision 1ps;

  // The store takes the readout level through a register in the control
  // domain and the controller's two-flop synchronizer, as in the image. The
  // tests are:
  //   lag            over 240 rises of the readout level at drifting phases, the
  //                  last write of the store lands well before the framer's first
  //                  read that it uses, three control edges after the rise
  //   refresh_count  a one- or two-bit error that the framer read during a
  //                  readout, and that a refresh rewrites before the sweep
  //                  reaches it, is still counted once
  //   reset          an SRAM reset in mid-readout, with an error in the word the
  //                  framer reads, lets no write through until the readout
  //                  ends, and the word is repaired and counted once after it
  //   static         no simulation, a script's checks follow
  logic clk_sram = 1'b0, clk_ctrl = 1'b0;
  always #4.167 clk_sram = !clk_sram;
  always #10 clk_ctrl = !clk_ctrl;

  logic        rst_n = 1'b0;
  logic        sending = 1'b0, sending_registered = 1'b0;
  logic        readout;
  logic        snap = 1'b0, snap_refresh = 1'b0;
  logic [4:0]  snap_channel = '0;
  logic [12:0] snap_summed = '0, snap_dropped = '0;
  logic        corrected, uncorrectable;
  logic [4:0]  read_channel = '0;
  logic [33:0] read_word;

  always @(posedge clk_ctrl) sending_registered <= sending;

  sync_bits #(.W(1), .INIT(1'b1)) u_readout_sync (.clk(clk_sram), .rst_n, .d(sending_registered), .q(readout));

  held_counts u_dut (
    .clk_sram, .rst_n, .snap, .snap_refresh, .snap_channel, .snap_summed, .snap_dropped, .readout,
    .counting(1'b0), .corrected, .uncorrectable, .clk_ctrl, .read_channel, .read_word
  );

  logic [63:0] read_decoded;
  logic        read_corrected, read_bad;

  secded72_dec u_decode (
    .code({read_word[33:26], 19'h0, read_word[25:13], 19'h0, read_word[12:0]}),
    .data(read_decoded), .corrected(read_corrected), .uncorrectable(read_bad)
  );

  int errors = 0;
  int corrected_events = 0, uncorrectable_events = 0;
  logic [12:0] summed_of [32], dropped_of [32];

  always @(posedge clk_sram) begin
    if (corrected) corrected_events++;
    if (uncorrectable) uncorrectable_events++;
  end

  task automatic fail(string what);
    errors++;
    if (errors <= 20) $display("FAIL %0t: %s", $time, what);
  endtask

  // stored word of each channel's counts
  logic [71:0] code_of [32];

  for (genvar g = 0; g < 32; g++) begin : g_code
    secded72_enc u_encode (.data({19'h0, dropped_of[g], 19'h0, summed_of[g]}), .code(code_of[g]));
  end

  function automatic logic [33:0] word_of(int u);
    return {code_of[u][71:64], code_of[u][44:32], code_of[u][12:0]};
  endfunction

  task automatic fill();
    for (int u = 0; u < 32; u++) begin
      summed_of[u] = 13'((u * 977 + 31) % 7630);
      dropped_of[u] = 13'((u * 53 + 2) % 300);
    end
    #0.001;
    for (int u = 0; u < 32; u++) u_dut.store[u] = word_of(u);
  endtask

  // a snapshot in one SRAM cycle, from the negative edge before it
  task automatic snapshot(int u, logic refresh);
    @(negedge clk_sram);
    snap = 1'b1;
    snap_refresh = refresh;
    snap_channel = 5'(u);
    snap_summed = summed_of[u];
    snap_dropped = dropped_of[u];
    @(negedge clk_sram);
    snap = 1'b0;
  endtask

  // lag
  // The framer raises its readout level just after a control edge. The count
  // stage then registers the word read at the third control edge after the
  // rise into the flags that requests first use, so a write that lands before
  // that edge cannot meet a used read.
  realtime rise_time, last_write, worst_lag = 0.0;
  logic    watching = 1'b0;
  int      late_writes = 0, writes_seen = 0;

  always @(posedge clk_sram)
    if (watching && u_dut.write) begin
      writes_seen++;
      last_write = $realtime;
      if ($realtime - rise_time > worst_lag) worst_lag = $realtime - rise_time;
      if ($realtime >= rise_time + 59.0) late_writes++;
    end

  task automatic test_lag();
    fill();
    for (int trial = 0; trial < 240; trial++) begin
      // Odd trials keep a refresh in every SRAM cycle, even trials an error in
      // every word, so that the sweep writes back as often as it can.
      if (trial % 2 == 0)
        for (int u = 0; u < 32; u++) u_dut.store[u] = word_of(u) ^ (34'h1 << ((u + trial) % 34));
      fork
        begin
          if (trial % 2 == 1)
            while (!(watching && $realtime > rise_time + 100.0)) snapshot(trial % 32, 1'b1);
        end
        begin
          repeat (7 + trial % 5) @(posedge clk_ctrl);
          #1;
          sending = 1'b1;
          rise_time = $realtime;
          writes_seen = 0;
          watching = 1'b1;
          repeat (40) @(posedge clk_ctrl);
          watching = 1'b0;
        end
      join
      // Every refresh before the hold-off is seen must have been written.
      if (trial % 2 == 1 && writes_seen == 0) fail($sformatf("lag: trial %0d saw no write after the rise", trial));
      #1;
      sending = 1'b0;
      repeat (60) @(posedge clk_sram);
    end
    $display("lag: worst write %.2f ns after the rise, %0d writes at or after 59 ns", worst_lag, late_writes);
    if (late_writes != 0) fail($sformatf("lag: %0d writes met the framer's first used read", late_writes));
    if (worst_lag > 45.01)
      fail($sformatf("lag: a write %.2f ns after the rise, above a control cycle and three SRAM cycles", worst_lag));
  endtask

  // refresh_count
  // The framer reads a bad word during the readout and decodes it without a
  // count, which leaves the count to the sweep once the readout ends. A
  // refresh of the same word in the first cycles after the readout rewrites it
  // before the sweep comes round.
  task automatic test_refresh_count();
    for (int two = 0; two < 2; two++)
      for (int trial = 0; trial < 8; trial++) begin
        int u;
        logic [33:0] bad;
        fill();
        repeat (40) @(posedge clk_sram);
        @(negedge clk_ctrl);
        sending = 1'b1;
        repeat (6) @(posedge clk_sram);
        corrected_events = 0;
        uncorrectable_events = 0;

        u = (5 * trial + 16 * two + 3) % 32;
        bad = word_of(u) ^ (34'h1 << (3 * trial)) ^ (two != 0 ? 34'h1 << (3 * trial + 1) : 34'h0);
        u_dut.store[u] = bad;
        @(negedge clk_ctrl);
        read_channel = 5'(u);
        @(posedge clk_ctrl);
        #1;
        if (two == 0 && !(read_corrected && read_decoded[12:0] == summed_of[u]))
          fail($sformatf("refresh_count: channel %0d not read corrected", u));
        if (two != 0 && !read_bad) fail($sformatf("refresh_count: channel %0d not read uncorrectable", u));
        repeat (300) @(posedge clk_sram);
        if (corrected_events != 0 || uncorrectable_events != 0) fail("refresh_count: counted during the readout");

        // The readout ends just after the sweep has passed the word, and the
        // scrubber's walk reaches the count word at once.
        while (int'(u_dut.sweep_channel) != (u + 8) % 32) @(negedge clk_sram);
        sending = 1'b0;
        @(negedge readout);
        snapshot(u, 1'b1);
        repeat (300) @(posedge clk_sram);
        #0.001;
        // a refresh rewrites the counts, a repair the counts or an empty channel
        read_channel = 5'(u);
        @(posedge clk_ctrl);
        #1;
        if (read_bad || read_corrected || (two == 0 && u_dut.store[u] !== word_of(u)))
          fail($sformatf("refresh_count: channel %0d not rewritten", u));
        if (two == 0 && (corrected_events != 1 || uncorrectable_events != 0))
          fail($sformatf("refresh_count: one-bit error in channel %0d counted %0d corrected, %0d uncorrectable",
                         u, corrected_events, uncorrectable_events));
        if (two != 0 && (corrected_events != 0 || uncorrectable_events != 1))
          fail($sformatf("refresh_count: two-bit error in channel %0d counted %0d corrected, %0d uncorrectable",
                         u, corrected_events, uncorrectable_events));
      end
  endtask

  // reset
  int writes_in_readout = 0;
  logic counting_writes = 1'b0;

  always @(posedge clk_sram)
    if (counting_writes && u_dut.write) writes_in_readout++;

  task automatic test_reset();
    logic [33:0] bad;
    fill();
    repeat (40) @(posedge clk_sram);
    @(negedge clk_ctrl);
    sending = 1'b1;
    read_channel = 5'd21;
    repeat (8) @(posedge clk_sram);
    corrected_events = 0;
    uncorrectable_events = 0;
    bad = word_of(21) ^ 34'h20;
    u_dut.store[21] = bad;
    counting_writes = 1'b1;
    repeat (50) @(posedge clk_sram);

    // reset in the readout, then the first cycles after it
    @(negedge clk_sram);
    rst_n = 1'b0;
    repeat (77) @(posedge clk_sram);
    @(negedge clk_sram);
    rst_n = 1'b1;
    repeat (200) @(posedge clk_sram);
    @(posedge clk_ctrl);
    #1;
    if (!(read_corrected && read_decoded[12:0] == summed_of[21])) fail("reset: word 21 not read corrected in the readout");
    if (writes_in_readout != 0) fail($sformatf("reset: %0d writes in the readout", writes_in_readout));
    if (u_dut.store[21] !== bad) fail("reset: word 21 changed in the readout");

    @(negedge clk_ctrl);
    counting_writes = 1'b0;
    sending = 1'b0;
    repeat (200) @(posedge clk_sram);
    #0.001;
    if (u_dut.store[21] !== word_of(21) || corrected_events != 1 || uncorrectable_events != 0)
      fail($sformatf("reset: after the readout word 21 is %h, %0d corrected, %0d uncorrectable", u_dut.store[21],
                     corrected_events, uncorrectable_events));
  endtask

  string test;

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "lag";
    repeat (4) @(posedge clk_sram);
    @(negedge clk_sram);
    rst_n = 1'b1;
    case (test)
      "lag":           test_lag();
      "refresh_count": test_refresh_count();
      "reset":         test_reset();
      "static":        $display("held_review: static checks follow");
      default:         fail($sformatf("no test %s", test));
    endcase
    if (test != "static") begin
      if (errors == 0) $display("PASS held_review_%s", test);
      else $display("FAIL held_review_%s: %0d errors", test, errors);
    end else if (errors != 0) begin
      $display("FAIL held_review_static: %0d errors", errors);
    end
    $finish;
  end

endmodule
