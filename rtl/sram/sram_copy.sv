// One copy of the SRAM controller's add stage, kept apart from its twin
(* keep_hierarchy *)
module sram_copy (
  input  logic        clk,
  input  logic        frame_start,
  input  logic [15:0] issue_word,
  input  logic        decode_load,
  input  logic [63:0] decoded,
  input  logic        add_load,
  input  logic        add_mode,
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

  always_ff @(posedge clk)
    if (decode_load) base <= decoded;

  // A write starts from zero and an add from the decoded sum. A spoiled count
  // moves the summed field into the dropped one and adds at most one, which
  // then goes in as the carry, so the dropped field takes a single adder.
  logic [31:0] dropped_addend;

  assign dropped_addend = spoil ? {16'h0, base[15:0]} : {{16{addend_im[15]}}, addend_im};

  always_ff @(posedge clk)
    if (add_load) begin
      sum[31:0] <= spoil ? 32'h0 : (add_mode ? base[31:0] : 32'h0) + {{16{addend_re[15]}}, addend_re};
      sum[63:32] <= (add_mode ? base[63:32] : 32'h0) + dropped_addend + 32'(spoil && addend_im[0]);
    end

endmodule
