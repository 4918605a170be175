// Readout and shadow crossings of an SRAM controller. Each direction holds one
// word in a register and passes a toggle through a triplicated synchronizer,
// and the far side answers with a toggle of its own. The control side serves
// the framer, so it follows the dump link's reset, and both sides are reset
// together when the link or the SRAM domain is. The handshake flags that
// triplicated logic reads are also given per copy, each from its own copy of
// the toggles and of the synchronizer.
module sram_readout (
  input  logic        clk_sram,
  input  logic [2:0]  rst_sram_n,
  input  logic        clk_ctrl,
  input  logic [2:0]  rst_link_n,

  // control side
  input  logic        req_valid,
  output logic [2:0]  req_ready,
  input  logic [16:0] req_data,
  output logic        resp_valid,
  input  logic        resp_ready,
  output logic [63:0] resp_data,
  output logic        resp_corrected,
  output logic        resp_uncorrectable,
  output logic        resp_stale,
  input  logic        shadow_write,

  // SRAM side
  output logic        request_valid,
  output logic [2:0]  request_valid_copy,
  output logic [16:0] request,
  input  logic        request_take,
  output logic        answer_free,
  output logic [2:0]  answer_free_copy,
  input  logic        answer_valid,
  input  logic [63:0] answer_data,
  input  logic        answer_corrected,
  input  logic        answer_uncorrectable,
  input  logic        answer_stale,
  output logic [2:0]  shadow_pending,
  input  logic [2:0]  shadow_take
);

  // both sides held while the link or the SRAM domain is in reset
  logic [2:0] ctrl_n, sram_n;
  logic       ctrl_run, sram_run;

  for (genvar i = 0; i < 3; i++) begin : g_reset
    reset_sync_chain u_ctrl_chain (.clk(clk_ctrl), .arst(!(rst_link_n[i] & rst_sram_n[i])), .rst_n(ctrl_n[i]));
    reset_sync_chain u_sram_chain (.clk(clk_sram), .arst(!(rst_sram_n[i] & rst_link_n[i])), .rst_n(sram_n[i]));
  end

  tmr_vote #(.W(1)) u_ctrl_run (.a(ctrl_n[0]), .b(ctrl_n[1]), .c(ctrl_n[2]), .y(ctrl_run));
  tmr_vote #(.W(1)) u_sram_run (.a(sram_n[0]), .b(sram_n[1]), .c(sram_n[2]), .y(sram_run));

  // control side: request toggle, response taken toggle, shadow toggle
  logic [2:0] ctrl_d [3], ctrl_v [3];
  logic [2:0] ctrl_seen [3];
  logic [1:0] ctrl_s;

  tmr_reg #(.W(3)) u_ctrl (.clk(clk_ctrl), .rst_n(ctrl_n), .d(ctrl_d), .v(ctrl_v));
  tmr_vote #(.W(2)) u_ctrl_vote (.a(ctrl_v[0][1:0]), .b(ctrl_v[1][1:0]), .c(ctrl_v[2][1:0]), .y(ctrl_s));

  // SRAM side: request answered toggle, local request held, response toggle, shadow seen
  logic [3:0] sram_d [3], sram_v [3];
  logic [1:0] sram_seen [3];
  logic [2:0] sram_s;

  tmr_reg #(.W(4)) u_sram (.clk(clk_sram), .rst_n(sram_n), .d(sram_d), .v(sram_v));
  tmr_vote #(.W(3)) u_sram_vote (.a(sram_v[0][2:0]), .b(sram_v[1][2:0]), .c(sram_v[2][2:0]), .y(sram_s));

  // toggles across, copy by copy
  logic [1:0] to_ctrl [3];

  for (genvar i = 0; i < 3; i++) begin : g_cross
    assign to_ctrl[i] = {sram_v[i][2], sram_v[i][0]};
  end

  sync_bits_tmr #(.W(3)) u_to_sram (.clk(clk_sram), .rst_n(sram_n), .d(ctrl_v), .v(ctrl_seen));
  sync_bits_tmr #(.W(2)) u_to_ctrl (.clk(clk_ctrl), .rst_n(ctrl_n), .d(to_ctrl), .v(sram_seen));

  // control side next state
  logic [16:0] request_hold;
  logic        accept;

  // The framer's state copies take the response from this flag, so the
  // synchronizer copies are voted in a kept voter, which the copies read like
  // any other input, rather than each reading all three copies.
  logic response_seen;

  tmr_vote #(.W(1)) u_response_vote (
    .a(sram_seen[0][1]), .b(sram_seen[1][1]), .c(sram_seen[2][1]), .y(response_seen)
  );

  assign resp_valid = ctrl_run && ctrl_s[1] != response_seen;
  assign accept = req_valid && ctrl_run && ctrl_s[0] == sram_seen_voted(1'b0);

  function automatic logic sram_seen_voted(input logic b);
    return (sram_seen[0][b] & sram_seen[1][b]) | (sram_seen[0][b] & sram_seen[2][b])
         | (sram_seen[1][b] & sram_seen[2][b]);
  endfunction

  for (genvar i = 0; i < 3; i++) begin : g_ctrl
    assign req_ready[i] = ctrl_n[i] && ctrl_v[i][0] == sram_seen[i][0];

    always_comb begin
      ctrl_d[i] = ctrl_v[i];
      if (req_valid && req_ready[i]) ctrl_d[i][0] = !ctrl_v[i][0];
      if (ctrl_n[i] && resp_ready && ctrl_v[i][1] != sram_seen[i][1]) ctrl_d[i][1] = !ctrl_v[i][1];
      if (shadow_write) ctrl_d[i][2] = !ctrl_v[i][2];
    end
  end

  always_ff @(posedge clk_ctrl)
    if (accept) request_hold <= req_data;

  // SRAM side next state: bit 0 answered toggle, 1 local request held, 2 response toggle, 3 shadow seen
  logic load_request;

  assign load_request = sram_run && !sram_s[1] && sram_s[0] != ctrl_s_seen_voted(2'd0);
  assign request_valid = sram_run && sram_s[1];
  assign answer_free = sram_run && sram_s[2] == ctrl_s_seen_voted(2'd1);

  function automatic logic ctrl_s_seen_voted(input logic [1:0] b);
    return (ctrl_seen[0][b] & ctrl_seen[1][b]) | (ctrl_seen[0][b] & ctrl_seen[2][b])
         | (ctrl_seen[1][b] & ctrl_seen[2][b]);
  endfunction

  for (genvar i = 0; i < 3; i++) begin : g_sram
    assign request_valid_copy[i] = sram_n[i] && sram_v[i][1];
    assign answer_free_copy[i] = sram_n[i] && sram_v[i][2] == ctrl_seen[i][1];
    assign shadow_pending[i] = sram_n[i] && sram_v[i][3] != ctrl_seen[i][2];

    always_comb begin
      sram_d[i] = sram_v[i];
      if (!sram_v[i][1] && sram_v[i][0] != ctrl_seen[i][0]) begin
        sram_d[i][0] = !sram_v[i][0];
        sram_d[i][1] = 1'b1;
      end
      if (request_take) sram_d[i][1] = 1'b0;
      if (answer_valid && sram_v[i][2] == ctrl_seen[i][1]) sram_d[i][2] = !sram_v[i][2];
      if (shadow_take[i]) sram_d[i][3] = ctrl_seen[i][2];
    end
  end

  always_ff @(posedge clk_sram)
    if (load_request) request <= request_hold;

  always_ff @(posedge clk_sram)
    if (answer_valid && answer_free) begin
      resp_data <= answer_data;
      resp_corrected <= answer_corrected;
      resp_uncorrectable <= answer_uncorrectable;
      resp_stale <= answer_stale;
    end

endmodule
