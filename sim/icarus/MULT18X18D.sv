// Behavioural model of the ECP5 18 x 18 multiplier
//
// Each of the input A, input B, input C, pipeline and output registers is used
// when its REG_*_CLK names a clock, and is transparent for "NONE". A register
// takes its input on the rising edge of its clock while its clock enable is
// high, and its reset clears it, synchronously for RESETMODE "SYNC" and at
// once for "ASYNC". SIGNEDA and SIGNEDB travel with their operands. SOURCEA and
// SOURCEB select the shift inputs SRIA and SRIB. The bypass mode is not
// modelled, and GSR and the clock dividers have no effect here.
module MULT18X18D #(
  parameter REG_INPUTA_CLK = "NONE",
  parameter REG_INPUTA_CE = "CE0",
  parameter REG_INPUTA_RST = "RST0",
  parameter REG_INPUTB_CLK = "NONE",
  parameter REG_INPUTB_CE = "CE0",
  parameter REG_INPUTB_RST = "RST0",
  parameter REG_INPUTC_CLK = "NONE",
  parameter REG_INPUTC_CE = "CE0",
  parameter REG_INPUTC_RST = "RST0",
  parameter REG_PIPELINE_CLK = "NONE",
  parameter REG_PIPELINE_CE = "CE0",
  parameter REG_PIPELINE_RST = "RST0",
  parameter REG_OUTPUT_CLK = "NONE",
  parameter REG_OUTPUT_CE = "CE0",
  parameter REG_OUTPUT_RST = "RST0",
  // kept for the parameter list of the primitive
  /* verilator lint_off UNUSEDPARAM */
  parameter CLK0_DIV = "ENABLED",
  parameter CLK1_DIV = "ENABLED",
  parameter CLK2_DIV = "ENABLED",
  parameter CLK3_DIV = "ENABLED",
  parameter HIGHSPEED_CLK = "NONE",
  parameter GSR = "ENABLED",
  parameter CAS_MATCH_REG = "FALSE",
  parameter SOURCEB_MODE = "B_SHIFT",
  /* verilator lint_on UNUSEDPARAM */
  parameter MULT_BYPASS = "DISABLED",
  parameter RESETMODE = "SYNC"
) (
  input  A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2,
         A1, A0,
  input  B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2,
         B1, B0,
  input  C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2,
         C1, C0,
  input  SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  input  CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0,
  input  SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9,
         SRIA8, SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0,
  input  SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9,
         SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0,
  output SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9,
         SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0,
  output SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9,
         SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0,
  output ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8,
         ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0,
  output ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8,
         ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0,
  output ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8,
         ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0,
  output P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22,
         P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7,
         P6, P5, P4, P3, P2, P1, P0,
  output SIGNEDP
);

  timeunit 1ps;
  timeprecision 1ps;

  function automatic int select(input logic [63:0] name);
    if (name == "NONE") return -1;
    if (name == "CLK0" || name == "CE0" || name == "RST0") return 0;
    if (name == "CLK1" || name == "CE1" || name == "RST1") return 1;
    if (name == "CLK2" || name == "CE2" || name == "RST2") return 2;
    if (name == "CLK3" || name == "CE3" || name == "RST3") return 3;
    return -2;
  endfunction

  logic [3:0] clk, ce, rst;
  logic [17:0] a_in, b_in, c_in;

  assign clk = {CLK3, CLK2, CLK1, CLK0};
  assign ce = {CE3, CE2, CE1, CE0};
  assign rst = {RST3, RST2, RST1, RST0};

  assign a_in = SOURCEA ? {SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9, SRIA8, SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0}
                      : {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  assign b_in = SOURCEB ? {SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9, SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0}
                      : {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
  assign c_in = {C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0};

  initial begin
    if (MULT_BYPASS != "DISABLED") $fatal(1, "MULT18X18D model: the bypass mode is not modelled");
    if (RESETMODE != "SYNC" && RESETMODE != "ASYNC") $fatal(1, "MULT18X18D model: bad RESETMODE");
    if (select(REG_INPUTA_CLK) < -1 || select(REG_INPUTB_CLK) < -1 || select(REG_INPUTC_CLK) < -1 ||
        select(REG_PIPELINE_CLK) < -1 || select(REG_OUTPUT_CLK) < -1)
      $fatal(1, "MULT18X18D model: bad clock name");
  end

  // register stages, {signed, value}
  logic [18:0] a_out, b_out;
  logic [17:0] c_out;
  logic [36:0] product, pipe_out, out_out;

  mult18x18d_stage #(.W(19), .CLK(select(REG_INPUTA_CLK)), .CE(select(REG_INPUTA_CE)),
    .RST(select(REG_INPUTA_RST)), .ASYNC(RESETMODE == "ASYNC")) u_a (
    .clk, .ce, .rst, .d({SIGNEDA, a_in}), .q(a_out));
  mult18x18d_stage #(.W(19), .CLK(select(REG_INPUTB_CLK)), .CE(select(REG_INPUTB_CE)),
    .RST(select(REG_INPUTB_RST)), .ASYNC(RESETMODE == "ASYNC")) u_b (
    .clk, .ce, .rst, .d({SIGNEDB, b_in}), .q(b_out));
  mult18x18d_stage #(.W(18), .CLK(select(REG_INPUTC_CLK)), .CE(select(REG_INPUTC_CE)),
    .RST(select(REG_INPUTC_RST)), .ASYNC(RESETMODE == "ASYNC")) u_c (
    .clk, .ce, .rst, .d(c_in), .q(c_out));

  always_comb begin
    logic signed [36:0] wide_a, wide_b;
    wide_a = a_out[18] ? 37'(signed'(a_out[17:0])) : 37'(a_out[17:0]);
    wide_b = b_out[18] ? 37'(signed'(b_out[17:0])) : 37'(b_out[17:0]);
    product = {a_out[18] | b_out[18], 36'(wide_a * wide_b)};
  end

  mult18x18d_stage #(.W(37), .CLK(select(REG_PIPELINE_CLK)), .CE(select(REG_PIPELINE_CE)),
    .RST(select(REG_PIPELINE_RST)), .ASYNC(RESETMODE == "ASYNC")) u_pipe (
    .clk, .ce, .rst, .d(product), .q(pipe_out));
  mult18x18d_stage #(.W(37), .CLK(select(REG_OUTPUT_CLK)), .CE(select(REG_OUTPUT_CE)),
    .RST(select(REG_OUTPUT_RST)), .ASYNC(RESETMODE == "ASYNC")) u_out (
    .clk, .ce, .rst, .d(pipe_out), .q(out_out));

  assign {SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0} = a_out[17:0];
  assign {SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0} = b_out[17:0];
  assign {ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0} = a_out[17:0];
  assign {ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0} = b_out[17:0];
  assign {ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0} = c_out;
  assign {SIGNEDP, P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = out_out;

endmodule

// One register stage of the model, transparent when CLK is -1
module mult18x18d_stage #(
  parameter int W = 1,
  parameter int CLK = -1,
  parameter int CE = 0,
  parameter int RST = 0,
  parameter bit ASYNC = 1'b0
) (
  // a stage reads only its own clock, enable and reset
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   clk,
  input  logic [3:0]   ce,
  input  logic [3:0]   rst,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [W-1:0] d,
  output logic [W-1:0] q
);

  timeunit 1ps;
  timeprecision 1ps;

  if (CLK < 0) begin : g_through
    assign q = d;
  end else if (ASYNC) begin : g_async
    always @(posedge clk[CLK] or posedge rst[RST])
      if (rst[RST]) q <= '0;
      else if (ce[CE]) q <= d;
  end else begin : g_sync
    always @(posedge clk[CLK])
      if (rst[RST]) q <= '0;
      else if (ce[CE]) q <= d;
  end

endmodule
