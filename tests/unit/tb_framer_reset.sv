// Framer across dump link resets: only a dump that lands after the reset starts a readout
module tb_framer_reset;

  import xcorr_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SOFT_CYCLES = 32;

  logic clk_ctrl = 1'b0;
  always #10 clk_ctrl = !clk_ctrl;

  logic [2:0]  rst_n = '0;
  logic [1:0]  dump_ready_toggle = '0;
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
    .record_dump(2'd3), .record_passes(2'd1), .record_from_start(1'b0), .record_valid(1'b1),
    .record_address, .record_set(), .record_data(record_address == 5'd24 ? {27'h0, 16'd24, ~32'd7} : 64'h0),
    .record_corrected(1'b0), .record_uncorrectable(1'b0),
    .record_use_corrected(), .record_use_uncorrectable(),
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

  // start symbols of packets on the link
  int packets = 0;
  always @(posedge clk_ctrl)
    if (symbol_strobe && symbol_k && symbol == 8'hFB) packets++;

  // both controllers report a landed dump, one cycle apart
  task automatic land();
    @(negedge clk_ctrl);
    dump_ready_toggle[0] = !dump_ready_toggle[0];
    @(negedge clk_ctrl);
    dump_ready_toggle[1] = !dump_ready_toggle[1];
  endtask

  // a soft link reset, asserted between edges and released on one
  task automatic link_reset();
    #3;
    rst_n = '0;
    repeat (SOFT_CYCLES) @(posedge clk_ctrl);
    #1;
    rst_n = '1;
  endtask

  task automatic expect_idle(int cycles, string what);
    automatic int counted = packets;
    repeat (cycles) begin
      @(posedge clk_ctrl);
      #1;
      if (sending) begin
        fail($sformatf("%s: the framer sends with no dump landed since the reset", what));
        break;
      end
    end
    if (packets != counted) fail($sformatf("%s: %0d packets sent", what, packets - counted));
  endtask

  task automatic expect_start(int cycles, string what);
    int waited = 0;
    while (!sending && waited < cycles) begin
      @(posedge clk_ctrl);
      #1;
      waited++;
    end
    if (!sending) fail($sformatf("%s: no readout within %0d cycles of the landed dump", what, cycles));
  endtask

  // one whole dump of one pass: 64 channel packets and the status packet
  task automatic expect_dump(string what);
    int waited = 0;
    while (sending && waited < 3_000_000) begin
      @(posedge clk_ctrl);
      waited++;
    end
    if (sending) fail($sformatf("%s: the dump does not end", what));
  endtask

  initial begin
    automatic int counted;

    repeat (3) @(posedge clk_ctrl);
    #1;
    rst_n = '1;
    expect_idle(50, "configuration");

    // A reset in the middle of a dump leaves both toggles high. Nothing is
    // sent until the next dump lands, which is then sent whole.
    land();
    expect_start(20, "first dump");
    repeat (5000) @(posedge clk_ctrl);
    link_reset();
    expect_idle(20000, "reset after one landed dump");
    counted = packets;
    land();
    expect_start(20, "dump after the reset");
    expect_dump("dump after the reset");
    if (packets - counted != NUM_CHAN + 1)
      fail($sformatf("dump after the reset: %0d packets, expected %0d", packets - counted, NUM_CHAN + 1));

    // a reset while idle, with the toggles back low after two dumps
    link_reset();
    expect_idle(2000, "reset while idle");

    // a dump that lands while the link is held is sent once it leaves reset
    #3;
    rst_n = '0;
    repeat (10) @(posedge clk_ctrl);
    land();
    repeat (SOFT_CYCLES - 12) @(posedge clk_ctrl);
    #1;
    rst_n = '1;
    counted = packets;
    expect_start(20, "dump landed in the reset");
    expect_dump("dump landed in the reset");
    if (packets - counted != NUM_CHAN + 1)
      fail($sformatf("dump landed in the reset: %0d packets, expected %0d", packets - counted, NUM_CHAN + 1));

    // and one that lands in the first cycle after the release
    link_reset();
    dump_ready_toggle = ~dump_ready_toggle;
    counted = packets;
    expect_start(20, "dump landed in the first cycle after the reset");
    expect_dump("dump landed in the first cycle after the reset");
    if (packets - counted != NUM_CHAN + 1)
      fail($sformatf("dump landed after the reset: %0d packets, expected %0d", packets - counted, NUM_CHAN + 1));
    expect_idle(2000, "after the last dump");

    if (errors != 0) $fatal(1, "framer_link_reset: %0d failures", errors);
    $display("PASS framer_link_reset: %0d packets", packets);
    $finish;
  end

endmodule
