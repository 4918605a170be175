// Multi-bit value into another domain: the source holds a copy and toggles a
// flag on each update, and the reader takes the copy once the flag has crossed.
// Updates must be further apart than four reader cycles.
module snapshot_sync #(
  parameter int W = 1
) (
  input  logic         clk_source,
  input  logic         update,
  input  logic [W-1:0] source,

  input  logic         clk,
  input  logic         rst_n,
  output logic [W-1:0] value
);

  // The flag, the copy and the flag's synchronizer are reset only by
  // configuration, so a reset of either side never makes a toggle of its own.
  // The reader then keeps its value through a source reset, in which update is
  // low, and reads zero after its own reset until the next update.
  logic [W-1:0] held;
  logic         flag;
  logic [2:0]   flag_sync;

  // configuration values
  initial begin
    held = '0;
    flag = 1'b0;
    flag_sync = '0;
  end

  always_ff @(posedge clk_source)
    if (update) begin
      held <= source;
      flag <= !flag;
    end

  always_ff @(posedge clk)
    flag_sync <= {flag_sync[1:0], flag};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) value <= '0;
    else if (flag_sync[2] != flag_sync[1]) value <= held;

endmodule
