// One copy of the SRAM controller's add stage, kept apart from its twin
(* keep_hierarchy *)
module sram_copy (
  input  logic        clk,
  input  logic        frame_start,
  input  logic [15:0] issue_word,
  input  logic        decode_load,
  input  logic [63:0] decoded,
  input  logic        decode_add,
  input  logic        add_load,
  input  logic        spoil,
  input  logic [15:0] addend_re,
  input  logic [15:0] addend_im,
  output logic [15:0] word_new,
  output logic [15:0] word_old,
  output logic [63:0] sum
);

  logic [63:0] base;

  // codeword index of the two operations in flight
  always_ff @(posedge clk)
    if (frame_start) begin
      word_old <= word_new;
      word_new <= issue_word;
    end

  // A write starts from zero, so the base is cleared as it loads and the
  // adders take it without a select. The clear uses the flip-flops' own reset.
  always_ff @(posedge clk)
    if (decode_load && !decode_add) base <= '0;
    else if (decode_load) base <= decoded;

  // A spoiled count moves the summed field into the dropped one and adds at
  // most one, which then goes in as the carry, so the dropped field takes a
  // single adder.
  logic [31:0] dropped_addend;

  assign dropped_addend = spoil ? {16'h0, base[15:0]} : {{16{addend_im[15]}}, addend_im};

  always_ff @(posedge clk)
    if (add_load && spoil) sum[31:0] <= '0;
    else if (add_load) sum[31:0] <= base[31:0] + {{16{addend_re[15]}}, addend_re};

  always_ff @(posedge clk)
    if (add_load) sum[63:32] <= base[63:32] + dropped_addend + 32'(spoil && addend_im[0]);

endmodule
