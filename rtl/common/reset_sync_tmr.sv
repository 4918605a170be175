// Domain reset: asynchronous assertion, synchronous release, three kept chains

// The asynchronous reset is active high, so its inversion sits outside the
// kept chain and the three chains of a domain share one set/reset net.
(* keep_hierarchy *)
module reset_sync_chain #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic arst,
  output logic rst_n
);

  logic [STAGES-1:0] stage;

  // configuration leaves every stage at zero, so a domain starts in reset
  initial stage = '0;

  always_ff @(posedge clk or posedge arst)
    if (arst) stage <= '0;
    else stage <= {stage[STAGES-2:0], 1'b1};

  assign rst_n = stage[STAGES-1];

endmodule

module reset_sync_tmr #(
  parameter int STAGES = 2
) (
  input  logic       clk,
  input  logic       arst_n,
  output logic [2:0] rst_n,
  output logic       rst_n_voted
);

  for (genvar i = 0; i < 3; i++) begin : g_copy
    reset_sync_chain #(.STAGES(STAGES)) u_chain (
      .clk,
      .arst(!arst_n),
      .rst_n(rst_n[i])
    );
  end

  tmr_vote #(.W(1)) u_vote (
    .a(rst_n[0]),
    .b(rst_n[1]),
    .c(rst_n[2]),
    .y(rst_n_voted)
  );

endmodule
