// Drain lane against an earlier version (drain_lane_old) on random traffic, every output in every cycle
module tb_drain_compare;
  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  always #5 clk = !clk;

  logic [2:0] rst_n = '0;
  logic       finish_valid = 1'b0;
  logic [2:0] finish_rows = '0;
  logic [5:0] finish_chan = '0, finish_next_chan = '0;
  logic       finish_in_dump = 1'b0, finish_first = 1'b0, finish_last = 1'b0;
  logic [1:0] finish_dump = '0;
  logic       finish_bad = 1'b0, finish_started = 1'b0;
  logic       deadline_valid = 1'b0;
  logic [5:0] deadline_chan = '0;
  logic       grant_open = 1'b0, out_turn = 1'b0, out_ready = 1'b0, loss_taken = 1'b0;
  logic       arrive_uncorrectable = 1'b0;
  logic       close_start = 1'b0, close_last = 1'b0;
  logic [31:0] close_first = '0;
  logic [6:0] in_flight = '0;

  typedef struct packed {
    logic        request_valid;
    logic [1:0]  request_row;
    logic [1:0]  request_group;
    logic [10:0] request_address;
    logic        request_half;
    logic [9:0]  request_product;
    logic        request_count;
    logic        header_write;
    logic [63:0] header_data;
    logic        sum_write;
    logic [3:0]  write_pointer;
    logic [3:0]  read_pointer;
    logic        fetch_load;
    logic        hold_load;
    logic        out_load;
    logic        out_valid;
    logic        loss_valid;
    logic [5:0]  loss_chan;
    logic        loss_parity;
    logic        loss_high;
  } outputs_t;

  outputs_t out_a, out_b;
  logic grant_a, grant_b;

  // a read arrives seven cycles after its grant, as in the plane
  assign grant_a = out_a.request_valid && grant_open;
  assign grant_b = out_b.request_valid && grant_open;

  drain_lane_old #(.LANE(0)) u_old (
    .clk, .rst_n, .finish_valid, .finish_rows, .finish_chan, .finish_in_dump, .finish_first, .finish_last,
    .finish_dump, .finish_bad, .finish_started, .finish_next_chan, .deadline_valid, .deadline_chan,
    .close_start, .close_last, .close_first,
    .dump_low(2'd1), .dump_high(14'd5), .dump_high_before(14'd4),
    .request_valid(out_a.request_valid), .request_row(out_a.request_row), .request_group(out_a.request_group),
    .request_address(out_a.request_address), .request_half(out_a.request_half),
    .request_product(out_a.request_product), .request_count(out_a.request_count),
    .grant(grant_a), .grant_open, .arrive(in_flight[6]), .arrive_next(in_flight[5]), .out_turn,
    .arrive_uncorrectable,
    .header_write(out_a.header_write), .header_data(out_a.header_data), .sum_write(out_a.sum_write),
    .write_pointer(out_a.write_pointer), .read_pointer(out_a.read_pointer), .fetch_load(out_a.fetch_load),
    .hold_load(out_a.hold_load), .out_load(out_a.out_load), .out_valid(out_a.out_valid), .out_ready,
    .loss_valid(out_a.loss_valid), .loss_chan(out_a.loss_chan), .loss_parity(out_a.loss_parity),
    .loss_high(out_a.loss_high), .loss_taken
  );

  drain_lane #(.LANE(0)) u_new (
    .clk, .rst_n, .finish_valid, .finish_rows, .finish_chan, .finish_in_dump, .finish_first, .finish_last,
    .finish_dump, .finish_bad, .finish_started, .finish_next_chan, .deadline_valid, .deadline_chan,
    .close_start, .close_last, .close_first,
    .dump_low(2'd1), .dump_high(14'd5), .dump_high_before(14'd4),
    .request_valid(out_b.request_valid), .request_row(out_b.request_row), .request_group(out_b.request_group),
    .request_address(out_b.request_address), .request_half(out_b.request_half),
    .request_product(out_b.request_product), .request_count(out_b.request_count),
    .grant(grant_b), .grant_open, .arrive(in_flight[6]), .arrive_next(in_flight[5]), .out_turn,
    .arrive_uncorrectable,
    .header_write(out_b.header_write), .header_data(out_b.header_data), .sum_write(out_b.sum_write),
    .write_pointer(out_b.write_pointer), .read_pointer(out_b.read_pointer), .fetch_load(out_b.fetch_load),
    .hold_load(out_b.hold_load), .out_load(out_b.out_load), .out_valid(out_b.out_valid), .out_ready,
    .loss_valid(out_b.loss_valid), .loss_chan(out_b.loss_chan), .loss_parity(out_b.loss_parity),
    .loss_high(out_b.loss_high), .loss_taken
  );

  // the controller takes words at one of three rates, so the FIFO also fills
  int ready_percent = 90;
  int errors = 0, headers = 0, sums = 0, losses = 0, grants = 0, upsets = 0, resets = 0, closes = 0;
  longint cycles = 0;

  always @(posedge clk) begin
    if (rst_n == '1) begin
      cycles++;
      if (out_a !== out_b) begin
        errors++;
        if (errors < 20) $display("DIFF cycle %0d: %h %h", cycles, out_a, out_b);
      end
      if (out_a.header_write) headers++;
      if (out_a.sum_write) sums++;
      if (out_a.loss_valid && loss_taken) losses++;
      if (grant_a) grants++;
    end

    // stimulus for the next cycle
    in_flight <= {in_flight[5:0], grant_a};
    finish_valid <= $urandom_range(999) < 4;
    finish_rows <= 3'($urandom_range(1, 7));
    finish_next_chan <= {1'b0, 1'b0, 4'($urandom)} | ($urandom_range(9) == 0 ? 6'd16 : 6'd0);
    finish_chan <= finish_next_chan;
    finish_in_dump <= $urandom_range(9) != 0;
    finish_first <= $urandom_range(3) == 0;
    finish_last <= $urandom_range(3) == 0;
    finish_dump <= 2'($urandom);
    finish_bad <= $urandom_range(49) == 0;
    finish_started <= $urandom_range(9) != 0;
    deadline_valid <= $urandom_range(1999) == 0;
    deadline_chan <= 6'($urandom_range(15));
    grant_open <= $urandom_range(9) < 7;
    out_turn <= !out_turn;
    out_ready <= $urandom_range(99) < ready_percent;
    if (cycles % 50000 == 0) ready_percent <= $urandom_range(2) == 0 ? 10 : $urandom_range(2) == 0 ? 50 : 90;
    loss_taken <= $urandom_range(9) < 5;
    arrive_uncorrectable <= $urandom_range(9999) == 0;
    // a restart's closing walk now and then
    close_start <= $urandom_range(29999) == 0;
    if (close_start) closes++;
    close_last <= $urandom_range(1) == 0;
    close_first <= $urandom;
  end

  // one copy of the new lane upset now and then, which must change nothing
  initial begin
    wait (rst_n == '1);
    forever begin
      repeat ($urandom_range(20000, 5000)) @(posedge clk);
      #2;
      case ($urandom_range(2))
        0: u_new.u_state.g_copy[0].u_cell.q[$urandom_range($bits(u_new.u_state.g_copy[0].u_cell.q) - 1)] ^= 1'b1;
        1: u_new.u_state.g_copy[1].u_cell.q[$urandom_range($bits(u_new.u_state.g_copy[0].u_cell.q) - 1)] ^= 1'b1;
        default: u_new.u_state.g_copy[2].u_cell.q[$urandom_range($bits(u_new.u_state.g_copy[0].u_cell.q) - 1)] ^= 1'b1;
      endcase
      upsets++;
    end
  end

  initial begin
    longint total;
    if (!$value$plusargs("cycles=%d", total)) total = 2000000;
    repeat (5) @(posedge clk);
    #1 rst_n = '1;
    while (cycles < total) begin
      repeat ($urandom_range(400000, 100000)) @(posedge clk);
      // a reset of both in mid-traffic
      #1 rst_n = '0;
      repeat (3) @(posedge clk);
      #1 rst_n = '1;
      resets++;
    end
    // too few events is no pass
    if (headers < 100 || sums < 10000 || losses < 10 || upsets < 10 || closes < 10) errors++;
    $display("%s: %0d cycles, %0d differences, %0d headers, %0d sums, %0d grants, %0d losses, %0d upsets, %0d resets, %0d closing walks",
             errors == 0 ? "PASS" : "FAIL", cycles, errors, headers, sums, grants, losses, upsets, resets, closes);
    if (errors != 0) $fatal(1, "drain lane compare failed");
    $finish;
  end
endmodule
