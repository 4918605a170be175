// Behavioural model of the ECP5 block RAM, which Yosys gives only as a black box
//
// It covers the forms of the Yosys mapping without output registers or chip
// selects: both ports 9 or 18 bits wide, or a 36-bit write on port A with a
// 36-bit read on port B, and stops the simulation on any other. The array is
// 1,024 words of 18 bits, word 16n+k in bits 20k to 20k+17 of INITVAL_n. A
// 36-bit word is an even word (DIA, DOA) below an odd one, and the low address
// bits enable its 9-bit bytes as the Yosys mapping drives them.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
module DP16KD #(
  parameter DATA_WIDTH_A = 18,
  parameter DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter WID = 0,
  parameter GSR = "ENABLED",
  parameter INIT_DATA = "STATIC",
  parameter [319:0] INITVAL_00 = 320'h0,
  parameter [319:0] INITVAL_01 = 320'h0,
  parameter [319:0] INITVAL_02 = 320'h0,
  parameter [319:0] INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0,
  parameter [319:0] INITVAL_05 = 320'h0,
  parameter [319:0] INITVAL_06 = 320'h0,
  parameter [319:0] INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0,
  parameter [319:0] INITVAL_09 = 320'h0,
  parameter [319:0] INITVAL_0A = 320'h0,
  parameter [319:0] INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0,
  parameter [319:0] INITVAL_0D = 320'h0,
  parameter [319:0] INITVAL_0E = 320'h0,
  parameter [319:0] INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0,
  parameter [319:0] INITVAL_11 = 320'h0,
  parameter [319:0] INITVAL_12 = 320'h0,
  parameter [319:0] INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0,
  parameter [319:0] INITVAL_15 = 320'h0,
  parameter [319:0] INITVAL_16 = 320'h0,
  parameter [319:0] INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0,
  parameter [319:0] INITVAL_19 = 320'h0,
  parameter [319:0] INITVAL_1A = 320'h0,
  parameter [319:0] INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0,
  parameter [319:0] INITVAL_1D = 320'h0,
  parameter [319:0] INITVAL_1E = 320'h0,
  parameter [319:0] INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0,
  parameter [319:0] INITVAL_21 = 320'h0,
  parameter [319:0] INITVAL_22 = 320'h0,
  parameter [319:0] INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0,
  parameter [319:0] INITVAL_25 = 320'h0,
  parameter [319:0] INITVAL_26 = 320'h0,
  parameter [319:0] INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0,
  parameter [319:0] INITVAL_29 = 320'h0,
  parameter [319:0] INITVAL_2A = 320'h0,
  parameter [319:0] INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0,
  parameter [319:0] INITVAL_2D = 320'h0,
  parameter [319:0] INITVAL_2E = 320'h0,
  parameter [319:0] INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0,
  parameter [319:0] INITVAL_31 = 320'h0,
  parameter [319:0] INITVAL_32 = 320'h0,
  parameter [319:0] INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0,
  parameter [319:0] INITVAL_35 = 320'h0,
  parameter [319:0] INITVAL_36 = 320'h0,
  parameter [319:0] INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0,
  parameter [319:0] INITVAL_39 = 320'h0,
  parameter [319:0] INITVAL_3A = 320'h0,
  parameter [319:0] INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0,
  parameter [319:0] INITVAL_3D = 320'h0,
  parameter [319:0] INITVAL_3E = 320'h0,
  parameter [319:0] INITVAL_3F = 320'h0
) (
  input DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input CEA, OCEA, CLKA, WEA, RSTA,
  input CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input CEB, OCEB, CLKB, WEB, RSTB,
  input CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  timeunit 1ps;
  timeprecision 1ps;

  localparam bit WIDE = DATA_WIDTH_A == 36;
  localparam bit ASYNC = RESETMODE == "ASYNC";
  localparam logic [319:0] INITVAL [64] = '{
    INITVAL_00, INITVAL_01, INITVAL_02, INITVAL_03, INITVAL_04, INITVAL_05, INITVAL_06, INITVAL_07,
    INITVAL_08, INITVAL_09, INITVAL_0A, INITVAL_0B, INITVAL_0C, INITVAL_0D, INITVAL_0E, INITVAL_0F,
    INITVAL_10, INITVAL_11, INITVAL_12, INITVAL_13, INITVAL_14, INITVAL_15, INITVAL_16, INITVAL_17,
    INITVAL_18, INITVAL_19, INITVAL_1A, INITVAL_1B, INITVAL_1C, INITVAL_1D, INITVAL_1E, INITVAL_1F,
    INITVAL_20, INITVAL_21, INITVAL_22, INITVAL_23, INITVAL_24, INITVAL_25, INITVAL_26, INITVAL_27,
    INITVAL_28, INITVAL_29, INITVAL_2A, INITVAL_2B, INITVAL_2C, INITVAL_2D, INITVAL_2E, INITVAL_2F,
    INITVAL_30, INITVAL_31, INITVAL_32, INITVAL_33, INITVAL_34, INITVAL_35, INITVAL_36, INITVAL_37,
    INITVAL_38, INITVAL_39, INITVAL_3A, INITVAL_3B, INITVAL_3C, INITVAL_3D, INITVAL_3E, INITVAL_3F
  };

  initial begin
    if (!((DATA_WIDTH_A == 9 || DATA_WIDTH_A == 18) && DATA_WIDTH_B == DATA_WIDTH_A)
        && !(DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36))
      $fatal(1, "DP16KD model: widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG") $fatal(1, "DP16KD model: output registers are not modelled");
    if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000") $fatal(1, "DP16KD model: chip selects are not modelled");
    if (RESETMODE != "SYNC" && RESETMODE != "ASYNC") $fatal(1, "DP16KD model: RESETMODE %s", RESETMODE);
  end

  // array
  logic [17:0] memory [1024];

  initial
    for (int word = 0; word < 1024; word++) memory[word] = INITVAL[word / 16][20 * (word % 16) +: 18];

  logic [17:0] data_a;
  logic [17:0] data_b;
  logic [13:0] address_a;
  logic [13:0] address_b;
  logic        clock_a;
  logic        clock_b;
  logic        selected_a;
  logic        selected_b;

  assign data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  assign data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  assign address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  assign address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  assign clock_a = CLKAMUX == "INV" ? !CLKA : CLKA;
  assign clock_b = CLKBMUX == "INV" ? !CLKB : CLKB;
  assign selected_a = {CSA2, CSA1, CSA0} == 3'b000;
  assign selected_b = {CSB2, CSB1, CSB0} == 3'b000;

  // word of a port address, and the word as a write leaves it
  function automatic logic [9:0] word_of(input int width, input logic [13:0] address);
    return width == 9 ? address[13:4] : width == 18 ? address[13:4] : {address[13:5], 1'b0};
  endfunction

  function automatic logic [17:0] merged(input int width, input logic [13:0] address, input logic [17:0] old,
                                         input logic [17:0] data);
    logic [17:0] result;
    result = old;
    if (width == 9) begin
      if (address[3]) result[17:9] = data[8:0];
      else result[8:0] = data[8:0];
    end else begin
      if (address[0]) result[8:0] = data[8:0];
      if (address[1]) result[17:9] = data[17:9];
    end
    return result;
  endfunction

  function automatic logic [17:0] read_of(input int width, input logic [13:0] address, input logic [17:0] word);
    if (width == 9) return {9'd0, address[3] ? word[17:9] : word[8:0]};
    return word;
  endfunction

  // The write blocks with a synchronous reset, as the Yosys mapping assumes.
  logic write_a;
  logic write_b;

  assign write_a = CEA && selected_a && WEA && !(RSTA && !ASYNC);
  assign write_b = CEB && selected_b && WEB && !(RSTB && !ASYNC);

  // writes
  always @(posedge clock_a)
    if (write_a) begin
      memory[word_of(DATA_WIDTH_A, address_a)]
        <= merged(DATA_WIDTH_A, address_a, memory[word_of(DATA_WIDTH_A, address_a)], data_a);
      if (WIDE)
        memory[word_of(36, address_a) + 10'd1]
          <= merged(18, {12'd0, address_a[3:2]}, memory[word_of(36, address_a) + 10'd1], data_b);
    end

  always @(posedge clock_b)
    if (write_b) begin
      if (WIDE) $fatal(1, "DP16KD model: a write on port B of the 36-bit form");
      memory[word_of(DATA_WIDTH_B, address_b)]
        <= merged(DATA_WIDTH_B, address_b, memory[word_of(DATA_WIDTH_B, address_b)], data_b);
    end

  // Reads. A write leaves the port's output as WRITEMODE says, and the
  // reset clears it, at once or at the clock edge.
  logic [17:0] out_a;
  logic [17:0] out_b;
  logic [17:0] out_wide;

  initial begin
    out_a = '0;
    out_b = '0;
    out_wide = '0;
  end

  wire reset_a = ASYNC && RSTA;
  wire reset_b = ASYNC && RSTB;

  always @(posedge clock_a or posedge reset_a)
    if (reset_a || RSTA) out_a <= '0;
    else if (CEA && selected_a && !WIDE) begin
      if (!WEA) out_a <= read_of(DATA_WIDTH_A, address_a, memory[word_of(DATA_WIDTH_A, address_a)]);
      else if (WRITEMODE_A == "READBEFOREWRITE")
        out_a <= read_of(DATA_WIDTH_A, address_a, memory[word_of(DATA_WIDTH_A, address_a)]);
      else if (WRITEMODE_A == "WRITETHROUGH")
        out_a <= read_of(DATA_WIDTH_A, address_a,
                         merged(DATA_WIDTH_A, address_a, memory[word_of(DATA_WIDTH_A, address_a)], data_a));
    end

  always @(posedge clock_b or posedge reset_b)
    if (reset_b || RSTB) begin
      out_b <= '0;
      out_wide <= '0;
    end else if (CEB && selected_b) begin
      if (WIDE) begin
        out_b <= memory[word_of(36, address_b)];
        out_wide <= memory[word_of(36, address_b) + 10'd1];
      end else if (!WEB) out_b <= read_of(DATA_WIDTH_B, address_b, memory[word_of(DATA_WIDTH_B, address_b)]);
      else if (WRITEMODE_B == "READBEFOREWRITE")
        out_b <= read_of(DATA_WIDTH_B, address_b, memory[word_of(DATA_WIDTH_B, address_b)]);
      else if (WRITEMODE_B == "WRITETHROUGH")
        out_b <= read_of(DATA_WIDTH_B, address_b,
                         merged(DATA_WIDTH_B, address_b, memory[word_of(DATA_WIDTH_B, address_b)], data_b));
    end

  // the 36-bit read comes out on both ports
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = WIDE ? out_b : out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = WIDE ? out_wide : out_b;

endmodule
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
