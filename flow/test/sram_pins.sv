// SRAM controller 0 with its pads, for place and route out of context on the
// pins of the pin plan
module sram_pins
  import xcorr_pkg::*;
(
  input  logic        clk_sram,
  input  logic        clk_cap,
  input  logic [2:0]  rst_n,
  input  logic        rst_n_voted,

  input  logic        clk_core,
  input  logic [2:0]  rst_core_n,
  input  logic        drain_valid,
  input  logic [63:0] drain_data,
  output logic        drain_ready,

  input  logic        clk_ctrl,
  input  logic [2:0]  rst_ctrl_n,
  input  logic [2:0]  rst_link_n,
  input  logic        req_valid,
  output logic [2:0]  req_ready,
  input  logic [16:0] req_data,
  output logic        resp_valid,
  input  logic        resp_ready,
  output logic [63:0] resp_data,
  output logic        resp_corrected,
  output logic        resp_uncorrectable,
  output logic        resp_stale,

  output logic        dump_ready_toggle,
  input  logic [5:0]  held_channel,
  output logic [33:0] held_word,
  input  logic        readout,
  input  logic        scrub_off,
  input  logic        run,

  input  logic [95:0] shadow_data,
  input  logic        shadow_write,
  output logic [2:0]  restore_done,
  output logic [2:0]  restore_ok,
  output logic [95:0] restore_data,

  output logic        sram0_clk,
  output logic [16:0] sram0_a,
  inout  wire  [35:0] sram0_dq,
  output logic        sram0_ce_n,
  output logic        sram0_we_n,
  output logic        sram0_oe_n,
  output logic        sram0_adv_n,

  output logic        corrected,
  output logic        uncorrectable,
  output logic        compare_mismatch,
  output logic        retry_failed,
  output logic [1:0]  fifo_corrected,
  output logic [1:0]  fifo_uncorrectable
);

  logic        sram_clk, sram_ce_n, sram_we_n, sram_oe_n, sram_adv_n;
  logic [16:0] sram_a;
  logic [35:0] sram_dq_o, sram_dq_release, sram_dq_i;

  sram_ctrl #(.INDEX(0)) u_sram (
    .*,
    .sram_dq_oe()
  );

  // out of context no port gets a pad of its own
  OB u_clk (.I(sram_clk), .O(sram0_clk));
  OB u_ce_n (.I(sram_ce_n), .O(sram0_ce_n));
  OB u_we_n (.I(sram_we_n), .O(sram0_we_n));
  OB u_oe_n (.I(sram_oe_n), .O(sram0_oe_n));
  OB u_adv_n (.I(sram_adv_n), .O(sram0_adv_n));

  for (genvar i = 0; i < 17; i++) begin : g_a
    OB u_pad (.I(sram_a[i]), .O(sram0_a[i]));
  end

  for (genvar i = 0; i < 36; i++) begin : g_dq
    BB u_pad (.I(sram_dq_o[i]), .T(sram_dq_release[i]), .O(sram_dq_i[i]), .B(sram0_dq[i]));
  end

endmodule
