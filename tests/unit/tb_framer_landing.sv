// Framer landings around dump link resets, and the idle symbols between packets
module tb_framer_landing;

  import xcorr_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SOFT_CYCLES = 32;
  localparam int SRAM_GAP_CYCLES = 850;
  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K27_7 = 8'hFB;
  localparam logic [7:0] K29_7 = 8'hFD;

  logic clk_ctrl = 1'b0;
  always #10 clk_ctrl = !clk_ctrl;

  logic [2:0]  rst_n = '0;
  logic [1:0]  dump_ready_toggle = '0;
  logic [1:0]  passes = 2'd1;
  logic        from_start = 1'b0;
  logic        sending, status_done;
  logic [7:0]  symbol;
  logic        symbol_k, symbol_strobe;

  // Every channel summed nothing, so the framer sends zeros and never reads.
  logic [33:0] zero_counts [2];
  logic [15:0] zero_memory [NUM_MEM];
  logic        resp_none [2];
  logic [63:0] resp_zero [2];
  logic [2:0]  req_none [2];

  initial begin
    zero_counts = '{34'h0, 34'h0};
    foreach (zero_memory[m]) zero_memory[m] = '0;
    resp_none = '{1'b0, 1'b0};
    resp_zero = '{64'h0, 64'h0};
    req_none = '{3'b000, 3'b000};
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0]  record_address;
  logic        req_valid [2], resp_ready [2];
  logic [16:0] req_data;
  logic        interval_clear, compare_mismatch;
  /* verilator lint_on UNUSEDSIGNAL */

  framer u_dut (
    .clk_ctrl, .rst_n, .link_enable(1'b1),
    .record_dump(2'd3), .record_passes(passes), .record_from_start(from_start), .record_valid(1'b1),
    .record_address, .record_data(record_address == 5'd24 ? {27'h0, 16'd24, ~32'd7} : 64'h0),
    .dump_ready_toggle, .sram_abort(1'b0), .count_address(), .count_word(zero_counts),
    .req_valid, .req_ready(req_none), .req_data, .resp_valid(resp_none), .resp_ready, .resp_data(resp_zero),
    .resp_corrected(resp_none), .resp_uncorrectable(resp_none), .resp_stale(resp_none),
    .mem_corrected(zero_memory), .mem_uncorrectable(zero_memory), .lane_read(), .lane_address(), .lane_word(32'h0),
    .interval_clear, .compare_mismatch,
    .symbol, .symbol_k, .symbol_strobe, .sending, .status_done
  );

  int errors = 0;

  task automatic fail(string what);
    errors++;
    if (errors <= 30) $display("FAIL %0t: %s", $time, what);
  endtask

  // packets on the link, and K28.5 between them
  int  packets = 0;
  int  gaps = 0;
  int  bare_gaps = 0;
  bit  ended = 0;
  int  idles = 0;
  bit  check_idle = 0;

  always @(posedge clk_ctrl)
    if (symbol_strobe && symbol_k) begin
      if (symbol == K27_7) begin
        packets++;
        if (ended) begin
          gaps++;
          if (idles == 0) begin
            bare_gaps++;
            if (check_idle && bare_gaps <= 5)
              fail($sformatf("packet %0d starts right after the end of packet %0d, no K28.5 between them",
                             packets, packets - 1));
          end
        end
        ended = 0;
      end else if (symbol == K29_7) begin
        ended = 1;
        idles = 0;
      end else if (symbol == K28_5 && ended) begin
        idles++;
      end
    end

  task automatic land(int controller);
    @(negedge clk_ctrl);
    dump_ready_toggle[controller] = !dump_ready_toggle[controller];
  endtask

  // a soft link reset, asserted between edges and released on one
  task automatic reset_begin();
    #3;
    rst_n = '0;
  endtask

  task automatic expect_idle(int cycles, string what);
    automatic int counted = packets;
    repeat (cycles) begin
      @(posedge clk_ctrl);
      #1;
      if (sending) begin
        fail($sformatf("%s: the framer sends with only one controller landed", what));
        break;
      end
    end
    if (packets != counted) fail($sformatf("%s: %0d packets sent", what, packets - counted));
  endtask

  // the dump starts within a few symbols and is sent whole, one pass
  task automatic expect_dump(string what);
    automatic int counted = packets;
    automatic int waited = 0;
    while (!sending && waited < 40) begin
      @(posedge clk_ctrl);
      #1;
      waited++;
    end
    if (!sending) begin
      fail($sformatf("%s: no readout within %0d cycles of the landing of both controllers", what, waited));
      return;
    end
    waited = 0;
    while (sending && waited < 3_000_000) begin
      @(posedge clk_ctrl);
      waited++;
    end
    if (sending) fail($sformatf("%s: the dump does not end", what));
    if (packets - counted != int'(passes) * (NUM_CHAN + 1))
      fail($sformatf("%s: %0d packets, expected %0d", what, packets - counted, int'(passes) * (NUM_CHAN + 1)));
  endtask

  // after any landing order the two controllers' counts stay in step
  task automatic expect_in_step(string what);
    land(0);
    expect_idle(2000, $sformatf("%s, then SRAM 0 alone", what));
    land(1);
    expect_dump($sformatf("%s, then the next dump", what));
    land(1);
    expect_idle(2000, $sformatf("%s, then SRAM 1 alone", what));
    land(0);
    expect_dump($sformatf("%s, then the one after", what));
  endtask

  // One controller lands dump d before the reset and the other after it, or
  // during it. The dump has then landed after the reset and is sent whole.
  task automatic split_landing(int first, int before_cycles, int after_cycles, bit during, string what);
    land(first);
    repeat (before_cycles) @(posedge clk_ctrl);
    reset_begin();
    if (during) begin
      repeat (SOFT_CYCLES / 2) @(posedge clk_ctrl);
      land(1 - first);
      repeat (SOFT_CYCLES / 2) @(posedge clk_ctrl);
      #1;
      rst_n = '1;
    end else begin
      repeat (SOFT_CYCLES) @(posedge clk_ctrl);
      #1;
      rst_n = '1;
      if (after_cycles == 0) begin
        dump_ready_toggle[1 - first] = !dump_ready_toggle[1 - first];
      end else begin
        repeat (after_cycles) @(posedge clk_ctrl);
        land(1 - first);
      end
    end
    expect_dump(what);
    expect_in_step(what);
  endtask

  task automatic split_tests();
    split_landing(0, 400, SRAM_GAP_CYCLES - 400 - SOFT_CYCLES, 0, "SRAM 0 lands, reset, SRAM 1 lands 17 us after SRAM 0");
    split_landing(0, 2, 10, 0, "SRAM 0 lands, reset, SRAM 1 lands 10 cycles after the release");
    split_landing(0, 2, 0, 0, "SRAM 0 lands, reset, SRAM 1 lands in the first cycle after the release");
    split_landing(0, 5, 0, 1, "SRAM 0 lands, SRAM 1 lands in the reset");
    split_landing(1, 400, SRAM_GAP_CYCLES - 400 - SOFT_CYCLES, 0, "SRAM 1 lands, reset, SRAM 0 lands 17 us after SRAM 1");
    split_landing(1, 5, 0, 1, "SRAM 1 lands, SRAM 0 lands in the reset");
    $display("split landings: %0d packets", packets);
  endtask

  // A core reset falls between the two controllers' landings of a dump, so
  // SRAM 0's landing is never matched. The readout of the first dump after
  // the start must take it, so that a later dump that SRAM 0 lands last is
  // sent only once both controllers have landed it.
  task automatic unpaired_tests();
    land(0);
    expect_idle(2000, "SRAM 0 alone before the core reset");
    from_start = 1'b1;
    land(0);
    land(1);
    expect_dump("the first dump after the start");
    from_start = 1'b0;
    expect_in_step("after the first dump");
    $display("unpaired landing: %0d packets", packets);
  endtask

  // Two passes of two dumps, the second landing while the first is sent, so
  // the packets run back to back within a pass, between passes and between dumps.
  task automatic idle_tests();
    passes = 2'd2;
    check_idle = 1;
    land(0);
    land(1);
    fork
      begin
        repeat (1000) @(posedge clk_ctrl);
        land(0);
        land(1);
      end
    join_none
    expect_dump("first of two dumps");
    expect_dump("second of two dumps");
    if (gaps != 4 * (NUM_CHAN + 1) - 1) fail($sformatf("%0d gaps between packets seen, expected %0d",
                                                       gaps, 4 * (NUM_CHAN + 1) - 1));
    $display("idle between packets: %0d gaps, %0d without K28.5", gaps, bare_gaps);
  endtask

  initial begin
    string test;
    string name;
    if (!$value$plusargs("test=%s", test)) test = "split";
    name = test == "idle" ? "framer_packet_idle" : test == "unpaired" ? "framer_landing_unpaired"
         : "framer_landing_split";
    repeat (3) @(posedge clk_ctrl);
    #1;
    rst_n = '1;
    expect_idle(50, "configuration");

    case (test)
      "split": split_tests();
      "idle": idle_tests();
      "unpaired": unpaired_tests();
      default: $fatal(1, "unknown test %s", test);
    endcase

    if (errors != 0) $fatal(1, "%s: %0d failures", name, errors);
    $display("PASS %s: %0d packets", name, packets);
    $finish;
  end

endmodule
