// Lane group of the synthesized netlists, one per group, in place of the RTL
// Yosys writes an unpacked array port as one vector, element 0 in its top bits.
module lane_group #(
  parameter int GROUP = 0
) (
  input  logic [3:0]  pad,
  input  logic        clk_eclk,
  input  logic        clk_lane,
  input  logic        rst_gear,
  input  logic [2:0]  rst_lane_n,
  input  logic        rst_lane_voted_n,
  input  logic [3:0]  enable,
  output logic [3:0]  locked,
  output logic [15:0] crc_gray [4],
  output logic [7:0]  number_gray [4],
  output logic [7:0]  relock_gray [4],

  input  logic        clk_core,
  input  logic [2:0]  rst_core_n,
  output logic [63:0] word,
  output logic [7:0]  word_check,
  output logic [7:0]  word_syndrome,
  output logic        word_first,
  output logic        word_valid,
  output logic        word_corrected,
  output logic        word_uncorrectable
);

  logic [63:0]  crc_flat;
  logic [31:0]  number_flat;
  logic [31:0]  relock_flat;

`define LANE_GROUP_NETLIST(name) \
    name u_netlist ( \
      .pad, .clk_eclk, .clk_lane, .rst_gear, .rst_lane_n, .rst_lane_voted_n, .enable, .locked, \
      .crc_gray(crc_flat), .number_gray(number_flat), .relock_gray(relock_flat), .clk_core, .rst_core_n, \
      .word, .word_check, .word_syndrome, .word_first, .word_valid, .word_corrected, .word_uncorrectable \
    );

  if (GROUP == 0) begin : g_group0
    `LANE_GROUP_NETLIST(group0_lane_group)
  end else if (GROUP == 1) begin : g_group1
    `LANE_GROUP_NETLIST(group1_lane_group)
  end else if (GROUP == 2) begin : g_group2
    `LANE_GROUP_NETLIST(group2_lane_group)
  end else begin : g_group3
    `LANE_GROUP_NETLIST(group3_lane_group)
  end

`undef LANE_GROUP_NETLIST

  for (genvar p = 0; p < 4; p++) begin : g_port
    assign crc_gray[p] = crc_flat[16 * (3 - p) +: 16];
    assign number_gray[p] = number_flat[8 * (3 - p) +: 8];
    assign relock_gray[p] = relock_flat[8 * (3 - p) +: 8];
  end

endmodule
