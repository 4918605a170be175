// Operand broadcast and the 96 cross-multiply cells in three DSP rows
module xcorr_array
  import xcorr_pkg::*, array_pkg::*;
#(
  parameter int RISE = 2
) (
  input  logic                     clk_core,
  input  logic [2:0]               rst_n,
  input  logic                     rst_n_voted,
  input  logic                     vec_valid,
  input  logic [8*NUM_SIG-1:0]     vec_data,
  input  logic [5:0]               vec_chan,
  input  logic [3:0]               vec_spec,
  input  logic [3:0]               vec_block,
  output logic                     acc_valid [NUM_ROW],
  output logic [5:0]               acc_chan [NUM_ROW],
  output logic [3:0]               acc_block [NUM_ROW],
  output logic [6:0]               acc_word [NUM_ROW],
  output logic signed [CELL_W-1:0] acc_re0 [NUM_ROW],
  output logic signed [CELL_W-1:0] acc_im0 [NUM_ROW],
  output logic signed [CELL_W-1:0] acc_re1 [NUM_ROW],
  output logic signed [CELL_W-1:0] acc_im1 [NUM_ROW],
  output logic [2*NUM_ROW-1:0]     corrected,
  output logic [2*NUM_ROW-1:0]     uncorrectable
);

  logic [NUM_ROW-1:0] lead;
  logic first, last;
  logic [5:0] chan;
  logic [3:0] block;
  form_t form [NUM_FORM];

  array_broadcast u_broadcast (
    .clk(clk_core), .rst_n(rst_n_voted), .vec_valid, .vec_data, .vec_chan, .vec_spec, .vec_block,
    .lead, .first, .last, .chan, .block, .form
  );

  for (genvar r = 0; r < NUM_ROW; r++) begin : g_row
    array_row #(.ROW(r), .RISE(RISE)) u_row (
      .clk(clk_core),
      .rst_n,
      .rst_n_voted,
      .lead(lead[r]),
      .first,
      .last,
      .chan,
      .block,
      .form,
      .acc_valid(acc_valid[r]),
      .acc_chan(acc_chan[r]),
      .acc_block(acc_block[r]),
      .acc_word(acc_word[r]),
      .acc_re0(acc_re0[r]),
      .acc_im0(acc_im0[r]),
      .acc_re1(acc_re1[r]),
      .acc_im1(acc_im1[r]),
      .corrected(corrected[2*r +: 2]),
      .uncorrectable(uncorrectable[2*r +: 2])
    );
  end

endmodule
