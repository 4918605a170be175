// (72,64) decoder in two register stages: syndrome, then correction
module plane_decode (
  input  logic        clk,
  input  logic [71:0] code,
  output logic [63:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  // check matrix columns, taken from the shared encoder so the two cannot differ
  logic [7:0] column [64];

  for (genvar j = 0; j < 64; j++) begin : g_column
    // only the check bits of a unit vector are wanted
    /* verilator lint_off UNUSEDSIGNAL */
    logic [71:0] unit_code;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [63:0] unit;

    assign unit = 64'(1) << j;
    secded72_enc u_column (.data(unit), .code(unit_code));
    assign column[j] = unit_code[71:64];
  end

  // syndrome stage, with each half of the syndrome decoded to one of 16
  // the encoder passes the data through, only its check bits are wanted
  /* verilator lint_off UNUSEDSIGNAL */
  logic [71:0] recomputed;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]  syndrome;
  logic [7:0]  syndrome_q;
  logic [15:0] low_q, high_q;
  logic [63:0] data_q;

  secded72_enc u_check (.data(code[63:0]), .code(recomputed));

  assign syndrome = recomputed[71:64] ^ code[71:64];

  always_ff @(posedge clk) begin
    syndrome_q <= syndrome;
    for (int k = 0; k < 16; k++) begin
      low_q[k] <= syndrome[3:0] == 4'(k);
      high_q[k] <= syndrome[7:4] == 4'(k);
    end
    data_q <= code[63:0];
  end

  // Correction stage. A syndrome is correctable when it is a column of the
  // check matrix, data or check bit, which is a function of its eight bits
  // alone and far smaller than an OR of the flips.
  logic [63:0] flip;
  logic        column_hit;

  always_comb begin
    column_hit = 1'b0;
    for (int j = 0; j < 64; j++) begin
      flip[j] = low_q[column[j][3:0]] && high_q[column[j][7:4]];
      if (syndrome_q == column[j]) column_hit = 1'b1;
    end
    for (int k = 0; k < 8; k++)
      if (syndrome_q == 8'(1) << k) column_hit = 1'b1;
  end

  always_ff @(posedge clk) begin
    data <= data_q ^ flip;
    corrected <= column_hit;
    uncorrectable <= (syndrome_q != 8'h00) && !column_hit;
  end

endmodule
