// Drain lane headers of short integrations that never started (RUN clear)
module tb_drain_lane;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  always #5.555 clk = !clk;

  logic [2:0] rst_n = '0;

  logic       finish_valid = 1'b0;
  logic [5:0] finish_chan = '0;
  logic       finish_in_dump = 1'b0;
  logic       finish_first = 1'b0;
  logic       finish_last = 1'b0;
  logic [1:0] finish_dump = '0;
  logic       finish_started = 1'b0;
  logic [5:0] finish_next_chan = '0;

  logic        header_write;
  logic [63:0] header_data;

  /* verilator lint_off UNUSEDSIGNAL */
  logic        request_valid, request_half, request_count;
  logic [1:0]  request_row, request_group;
  logic [10:0] request_address;
  logic [9:0]  request_product;
  logic        sum_write, fetch_load, hold_load, out_load, out_valid;
  logic [3:0]  write_pointer, read_pointer;
  logic        loss_valid, loss_parity;
  logic [5:0]  loss_chan;
  /* verilator lint_on UNUSEDSIGNAL */

  drain_lane #(.LANE(0)) u_dut (
    .clk, .rst_n,
    .finish_valid, .finish_rows(3'b111), .finish_chan, .finish_in_dump, .finish_first, .finish_last,
    .finish_dump, .finish_bad(1'b0), .finish_started, .finish_next_chan,
    .deadline_valid(1'b0), .deadline_chan(6'd0), .close_start(1'b0), .close_last(1'b1), .close_first(32'h0),
    .dump_low(2'd1), .dump_high(14'd0), .dump_high_before(14'd0),
    .request_valid, .request_row, .request_group, .request_address, .request_half, .request_product,
    .request_count, .grant(1'b0), .grant_open(1'b0), .arrive(1'b0), .arrive_next(1'b0), .out_turn(1'b0), .arrive_uncorrectable(1'b0),
    .header_write, .header_data, .sum_write, .write_pointer, .read_pointer, .fetch_load, .hold_load, .out_load,
    .out_valid, .out_ready(1'b1),
    .loss_valid, .loss_chan, .loss_parity, .loss_taken(1'b1)
  );

  int errors = 0;

  task automatic fail(string what);
    errors++;
    if (errors <= 30) $display("FAIL %0t: %s", $time, what);
  endtask

  // headers as the controller would take them: channel, first, last, lost
  typedef struct packed {
    logic [5:0] chan;
    logic       first;
    logic       last;
    logic       lost;
  } header_t;

  header_t headers [$];

  always @(posedge clk)
    if (header_write) headers.push_back('{chan: header_data[47:42], first: header_data[1], last: header_data[19],
                                          lost: header_data[0]});

  // one finished short integration of a channel of lane 0, never started
  task automatic finish(logic [5:0] chan, logic first, logic last);
    @(negedge clk);
    finish_next_chan = chan;
    @(negedge clk);
    finish_valid = 1'b1;
    finish_chan = chan;
    finish_in_dump = 1'b1;
    finish_first = first;
    finish_last = last;
    finish_dump = 2'd1;
    finish_started = 1'b0;
    @(negedge clk);
    finish_valid = 1'b0;
    repeat (20) @(negedge clk);
  endtask

  task automatic expect_header(string what, logic [5:0] chan, logic first, logic last);
    header_t got;
    if (headers.size() != 1) begin
      fail($sformatf("%s: %0d headers, expected one", what, headers.size()));
    end else begin
      got = headers.pop_front();
      if (got.chan != chan || got.first != first || got.last != last || !got.lost)
        fail($sformatf("%s: header of channel %0d first %b last %b lost %b", what, got.chan, got.first, got.last,
                       got.lost));
    end
    headers.delete();
  endtask

  initial begin
    repeat (3) @(posedge clk);
    #1;
    rst_n = '1;

    // the first one of a dump goes out alone, so the next one is written
    finish(6'd3, 1'b1, 1'b0);
    expect_header("first of the dump", 6'd3, 1'b1, 1'b0);

    // one in the middle is dropped without a header
    finish(6'd4, 1'b0, 1'b0);
    if (headers.size() != 0) fail($sformatf("middle of the dump: %0d headers, expected none", headers.size()));
    headers.delete();

    // the last one ends the channel's dump, so its header goes out too
    finish(6'd5, 1'b0, 1'b1);
    expect_header("last of the dump", 6'd5, 1'b0, 1'b1);

    // channels of the other SRAM are not this lane's
    finish(6'd21, 1'b0, 1'b1);
    if (headers.size() != 0) fail("a channel of the other lane gave a header");

    if (errors != 0) $fatal(1, "drain_lane_idle_headers: %0d failures", errors);
    $display("PASS drain_lane_idle_headers: first, middle and last short integrations with RUN clear");
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "time-out");
  end

endmodule
