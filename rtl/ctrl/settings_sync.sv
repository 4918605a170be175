// Register settings into another domain. Two flops sample the voted source,
// and each copy of the triplicated held value takes a new value only when the
// two samples agree, so a value torn by the crossing is never used. The source
// must hold a new value for at least three destination cycles.
module settings_sync #(
  parameter int W = 1,
  parameter logic [W-1:0] INIT = '0
) (
  input  logic         clk,
  input  logic [2:0]   rst_n,
  input  logic [W-1:0] source,
  output logic [W-1:0] value
);

  // The samples are not triplicated: one upset makes them disagree for two
  // cycles, during which the held value stays, so only two upsets could ever
  // agree on a wrong value.
  (* keep *) logic [W-1:0] meta;
  (* keep *) logic [W-1:0] sample;
  logic agree;

  // configuration values
  initial begin
    meta = INIT;
    sample = INIT;
  end

  always_ff @(posedge clk) begin
    meta <= source;
    sample <= meta;
  end

  assign agree = meta == sample;

  logic [W-1:0] d [3], v [3];

  tmr_reg #(.W(W), .INIT(INIT)) u_held (.clk, .rst_n, .d, .v);

  for (genvar i = 0; i < 3; i++) begin : g_copy
    assign d[i] = agree ? sample : v[i];
  end

  tmr_vote #(.W(W)) u_vote (.a(v[0]), .b(v[1]), .c(v[2]), .y(value));

endmodule
