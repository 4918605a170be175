// One register stage of the operand broadcast tree, pruned to the forms below it
module array_node
  import array_pkg::*;
#(
  parameter logic [NUM_FORM-1:0] IN_MASK = '1,
  parameter logic [NUM_FORM-1:0] OUT_MASK = '1,
  parameter int LEADS = 1,
  localparam int IN_COUNT = $countones(IN_MASK),
  localparam int OUT_COUNT = $countones(OUT_MASK)
) (
  input  logic             clk,
  input  logic             lead_in,
  input  logic             first_in,
  input  logic             last_in,
  // a node takes from its parent only the forms of its own subtree
  // verilator lint_off UNUSEDSIGNAL
  input  form_t            form_in [IN_COUNT],
  // verilator lint_on UNUSEDSIGNAL
  output logic [LEADS-1:0] lead,
  output logic             first,
  output logic             last,
  output form_t            form [OUT_COUNT]
);

  if ((OUT_MASK & ~IN_MASK) != '0) begin : g_check
    $error("array_node: a child needs a form its parent does not carry");
  end

  form_t form_d [OUT_COUNT];

  for (genvar f = 0; f < NUM_FORM; f++) begin : g_form
    if (OUT_MASK[f]) begin : g_used
      assign form_d[rank(OUT_MASK, f)] = form_in[rank(IN_MASK, f)];
    end
  end

  // Every node keeps its own registers. Merged, the stages of one level would
  // drive all their children from one register and undo the tree.
  (* keep *)
  always_ff @(posedge clk) begin
    for (int i = 0; i < OUT_COUNT; i++) form[i] <= form_d[i];
    first <= first_in;
    last <= last_in;
  end

  // no reset, as in the cells: the root's lead is held low in reset
  (* keep *)
  always_ff @(posedge clk) lead <= {LEADS{lead_in}};

endmodule
