// Triplication construct: one kept copy of a voted register. Its reset is
// active high, so the inversion of a copy's reset net sits outside the kept
// module, once for every register on that net. An inverter inside each copy
// would give every register its own set/reset net, and an ECP5 logic tile
// holds flip-flops of only one clock and one set/reset net.
(* keep_hierarchy *)
module tmr_cell #(
  parameter int W = 1,
  parameter logic [W-1:0] INIT = '0
) (
  input  logic         clk,
  // a domain reset is also sampled as a level by the status synchronizers
  /* verilator lint_off SYNCASYNCNET */
  input  logic         rst,
  /* verilator lint_on SYNCASYNCNET */
  input  logic [W-1:0] d,
  input  logic [W-1:0] q_other_a,
  input  logic [W-1:0] q_other_b,
  output logic [W-1:0] q,
  output logic [W-1:0] v
);

  // configuration value, also the reset value
  initial q = INIT;

  always_ff @(posedge clk or posedge rst)
    if (rst) q <= INIT;
    else q <= d;

  assign v = (q & q_other_a) | (q & q_other_b) | (q_other_a & q_other_b);

endmodule

// Three copies of a register, each with its own voter and reset
module tmr_reg #(
  parameter int W = 1,
  parameter logic [W-1:0] INIT = '0
) (
  input  logic         clk,
  input  logic [2:0]   rst_n,
  input  logic [W-1:0] d [3],
  output logic [W-1:0] v [3]
);

  logic [W-1:0] q [3];

  for (genvar i = 0; i < 3; i++) begin : g_copy
    tmr_cell #(.W(W), .INIT(INIT)) u_cell (
      .clk,
      .rst(!rst_n[i]),
      .d(d[i]),
      .q_other_a(q[(i + 1) % 3]),
      .q_other_b(q[(i + 2) % 3]),
      .q(q[i]),
      .v(v[i])
    );
  end

endmodule

// Majority of three, kept so that the vote of an output stays separate
(* keep_hierarchy *)
module tmr_vote #(
  parameter int W = 1
) (
  input  logic [W-1:0] a,
  input  logic [W-1:0] b,
  input  logic [W-1:0] c,
  output logic [W-1:0] y
);

  assign y = (a & b) | (a & c) | (b & c);

endmodule
