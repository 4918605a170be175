// Two-flop level synchronizers, plain and triplicated

module sync_bits #(
  parameter int W = 1,
  parameter logic [W-1:0] INIT = '0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [W-1:0] d,
  output logic [W-1:0] q
);

  logic [W-1:0] meta;

  // configuration value, also the reset value
  initial begin
    meta = INIT;
    q = INIT;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      meta <= INIT;
      q <= INIT;
    end else begin
      meta <= d;
      q <= meta;
    end

endmodule

// Copy i of the first stage samples copy i of the source, so an upset in one
// source copy or one stage reaches one synchronizer copy only.
module sync_bits_tmr #(
  parameter int W = 1,
  parameter logic [W-1:0] INIT = '0
) (
  input  logic         clk,
  input  logic [2:0]   rst_n,
  input  logic [W-1:0] d [3],
  output logic [W-1:0] v [3]
);

  logic [W-1:0] meta [3];

  tmr_reg #(.W(W), .INIT(INIT)) u_meta (
    .clk,
    .rst_n,
    .d(d),
    .v(meta)
  );

  tmr_reg #(.W(W), .INIT(INIT)) u_sync (
    .clk,
    .rst_n,
    .d(meta),
    .v(v)
  );

endmodule
