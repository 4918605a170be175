// Readout crossing of an SRAM controller across link and SRAM resets
module tb_sram_readout;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CTRL_HALF = 10000;
  localparam int SRAM_HALF = 4167;
  // a soft reset holds its domain 32 control cycles
  localparam int SOFT_CYCLES = 32;

  logic clk_ctrl = 1'b0;
  logic clk_sram = 1'b0;
  initial forever #(CTRL_HALF) clk_ctrl = !clk_ctrl;
  initial begin
    #3011;
    forever #(SRAM_HALF) clk_sram = !clk_sram;
  end

  logic [2:0]  rst_sram_n = '0;
  logic [2:0]  rst_link_n = '0;
  logic        req_valid = 1'b0;
  logic [2:0]  req_ready;
  logic [16:0] req_data = '0;
  logic        resp_valid;
  logic        resp_ready = 1'b0;
  logic [63:0] resp_data;
  logic        shadow_write = 1'b0;
  logic        request_valid;
  logic [16:0] request;
  logic        request_take = 1'b0;
  logic        answer_free;
  logic        answer_valid = 1'b0;
  logic [63:0] answer_data = '0;
  logic [2:0]  shadow_pending;
  logic [2:0]  shadow_take = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic       resp_corrected, resp_uncorrectable, resp_stale;
  logic [2:0] request_valid_copy, answer_free_copy;
  /* verilator lint_on UNUSEDSIGNAL */

  sram_readout u_dut (
    .clk_sram, .rst_sram_n, .clk_ctrl, .rst_link_n,
    .req_valid, .req_ready, .req_data, .resp_valid, .resp_ready, .resp_data,
    .resp_corrected, .resp_uncorrectable, .resp_stale, .shadow_write,
    .request_valid, .request_valid_copy, .request, .request_take, .answer_free, .answer_free_copy,
    .answer_valid, .answer_data, .answer_corrected(1'b0), .answer_uncorrectable(1'b0), .answer_stale(1'b0),
    .shadow_pending, .shadow_take
  );

  int errors = 0;

  task automatic fail(string what);
    errors++;
    if (errors <= 30) $display("FAIL %0t ps: %s", $time, what);
  endtask

  function automatic logic [63:0] answer_of(logic [16:0] tag);
    return {15'h5A5A, tag, 15'h0F0F, ~tag};
  endfunction

  // Framer side: requests with running tags, responses checked against the
  // oldest tag outstanding. A link reset makes it forget what is outstanding,
  // and an SRAM reset abandons the dump, which does the same.
  logic [16:0] outstanding [$];
  bit          requesting = 1'b0;
  bit          framer_reset = 1'b1;
  int          requests = 0;
  int          responses = 0;
  int          first_cycle_requests = 0;
  realtime     link_release = -1.0;

  always @(posedge clk_ctrl) begin
    if (framer_reset) begin
      req_valid <= 1'b0;
      resp_ready <= 1'b0;
    end else begin
      if (resp_valid && resp_ready) begin
        if (outstanding.size() == 0) begin
          fail($sformatf("response 0x%016x with no request outstanding", resp_data));
        end else begin
          automatic logic [16:0] tag = outstanding.pop_front();
          if (resp_data !== answer_of(tag))
            fail($sformatf("response 0x%016x for tag 0x%05x, expected 0x%016x", resp_data, tag, answer_of(tag)));
          responses++;
        end
      end
      if (req_valid && req_ready[0]) begin
        outstanding.push_back(req_data);
        requests++;
        req_data <= req_data + 17'd1;
      end
      req_valid <= requesting && outstanding.size() < 4;
      resp_ready <= 1'b1;
    end
  end

  // No transfer is offered to either side while the crossing is held.
  always @(posedge clk_ctrl) begin
    if ((rst_link_n != 3'b111 || rst_sram_n != 3'b111) && (req_ready != 3'b000 || resp_valid))
      fail($sformatf("control side offers a transfer in reset: req_ready %b resp_valid %b", req_ready, resp_valid));
  end

  always @(posedge clk_sram) begin
    if ((rst_link_n != 3'b111 || rst_sram_n != 3'b111) && (request_valid || answer_free || shadow_pending != 3'b000))
      fail($sformatf("SRAM side offers a transfer in reset: request %b free %b shadow %b", request_valid,
                     answer_free, shadow_pending));
  end

  // SRAM controller: one read in flight, answered after a few cycles. Only
  // an SRAM reset stops it, so a read in flight at a link reset is answered
  // while the crossing is held.
  bit          busy = 1'b0;
  int          countdown = 0;
  logic [16:0] taken;
  int          shadow_takes = 0;

  always @(posedge clk_sram) begin
    request_take <= 1'b0;
    answer_valid <= 1'b0;
    shadow_take <= '0;
    if (rst_sram_n != 3'b111) begin
      busy = 1'b0;
    end else begin
      if (busy) begin
        countdown--;
        if (countdown == 0) begin
          answer_valid <= 1'b1;
          answer_data <= answer_of(taken);
          busy = 1'b0;
        end
      end else if (request_valid && answer_free && !request_take && !answer_valid) begin
        request_take <= 1'b1;
        taken = request;
        countdown = 5 + $urandom_range(0, 8);
        busy = 1'b1;
      end
      if (shadow_pending == 3'b111 && shadow_take == '0) begin
        shadow_take <= 3'b111;
        shadow_takes++;
      end
    end
  end

  // resets as the domain synchronizers give them: asserted at any time,
  // released on an edge of their own clock
  task automatic link_reset(int cycles);
    #($urandom_range(1, 2 * CTRL_HALF - 1));
    rst_link_n = '0;
    framer_reset = 1'b1;
    outstanding.delete();
    repeat (cycles) @(posedge clk_ctrl);
    #1;
    rst_link_n = '1;
    link_release = $realtime;
    framer_reset = 1'b0;
    req_valid <= requesting;
  endtask

  task automatic sram_reset(int cycles);
    #($urandom_range(1, 2 * SRAM_HALF - 1));
    rst_sram_n = '0;
    repeat (cycles) @(posedge clk_sram);
    #1;
    rst_sram_n = '1;
  endtask

  // the framer sees the SRAM reset and abandons its dump
  always @(negedge rst_sram_n[0]) begin
    framer_reset = 1'b1;
    outstanding.delete();
  end

  always @(posedge rst_sram_n[0]) begin
    repeat (3) @(posedge clk_ctrl);
    if (rst_link_n == 3'b111) framer_reset = 1'b0;
  end

  // a request offered in the first control cycle after the link reset ends
  always @(posedge clk_ctrl)
    if (link_release >= 0.0 && $realtime > link_release && $realtime - link_release < 2.0 * CTRL_HALF) begin
      if (req_valid) first_cycle_requests++;
    end

  // shadow writes, none within a few cycles of a reset
  int shadow_writes = 0;

  task automatic shadow_pulse();
    @(negedge clk_ctrl);
    shadow_write = 1'b1;
    @(negedge clk_ctrl);
    shadow_write = 1'b0;
    shadow_writes++;
  endtask

  // all responses in, and nothing left in the crossing
  task automatic drain(string what);
    int waited = 0;
    requesting = 1'b0;
    while (outstanding.size() != 0 && waited < 400) begin
      @(posedge clk_ctrl);
      waited++;
    end
    if (outstanding.size() != 0) fail($sformatf("%s: %0d requests never answered", what, outstanding.size()));
    repeat (20) @(posedge clk_ctrl);
    if (resp_valid) fail($sformatf("%s: a response is left in the crossing", what));
    requesting = 1'b1;
  endtask

  initial begin
    automatic int link_resets = 0;
    automatic int sram_resets = 0;
    int earlier;

    repeat (4) @(posedge clk_ctrl);
    rst_sram_n = '1;
    rst_link_n = '1;
    framer_reset = 1'b0;
    requesting = 1'b1;

    for (int round = 0; round < 200; round++) begin
      repeat ($urandom_range(20, 300)) @(posedge clk_ctrl);
      if (round % 4 == 1) begin
        repeat (10) @(posedge clk_ctrl);
        shadow_pulse();
        repeat (10) @(posedge clk_ctrl);
      end
      earlier = responses;
      case (round % 3)
        0: begin
          // mid-traffic, and a request ready for the first cycle after the release
          link_reset(SOFT_CYCLES + $urandom_range(0, 6));
          link_resets++;
        end
        1: begin
          sram_reset(77 + $urandom_range(0, 10));
          sram_resets++;
        end
        default: ;
      endcase
      // the traffic picks up again after every reset
      repeat (200) @(posedge clk_ctrl);
      if (responses == earlier) fail($sformatf("round %0d: no response after the reset", round));
    end
    drain("end");

    if (shadow_takes != shadow_writes)
      fail($sformatf("%0d shadow writes gave %0d shadow takes", shadow_writes, shadow_takes));
    if (first_cycle_requests == 0) fail("no request was offered in the first cycle after a link reset");
    if (errors != 0) $fatal(1, "sram_readout_resets: %0d failures", errors);
    $display("PASS sram_readout_resets: %0d requests, %0d responses, %0d link and %0d SRAM resets, %0d shadow writes",
             requests, responses, link_resets, sram_resets, shadow_writes);
    $finish;
  end

  initial begin
    #(2.0e9);
    $fatal(1, "time-out");
  end

endmodule
