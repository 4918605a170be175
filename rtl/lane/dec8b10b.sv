// 8b/10b decoder with code and disparity checks, two register stages
//
// The first stage looks each sub-block up on its own: the 6-bit block gives x
// and whether it is the RD- or the RD+ form, the 4-bit block gives y and its
// forms. The second stage checks them against the running disparity: a code is
// valid when both blocks are in the form that disparity asks for (the 4-bit
// block at the disparity after the 6-bit one) and the alternate D.x.7 and the
// control characters are where they belong. A code valid only at the other
// disparity is a disparity error, any other invalid code a code error. The
// running disparity follows each code's own balance, and a balanced code that
// is valid only at the other disparity leaves that one, as it would have done
// there. So one error does not leave the decoder out of step. Outputs come two
// clocks after valid.
//
// With STREAMS above 1 the decoder serves that many streams in turn, one a
// clock, and keeps the running disparity of each in a ring of registers that
// turns every clock, so the disparity of the stream being checked is always at
// the ring's end.
module dec8b10b #(
  parameter int STREAMS = 1
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       valid,
  input  logic [9:0] code,
  output logic       valid_out,
  output logic [7:0] data,
  output logic       k,
  output logic       code_error,
  output logic       disparity_error,
  output logic       error,
  output logic       rd
);

  import code8b10b_pkg::*;

  // 6-bit block: forms, x and the x classes that the checks need, each bit an
  // OR of matches so that no priority chain forms; K.28 is x = 28
  function automatic logic [9:0] six_lookup(input logic [5:0] block);
    logic [4:0] value;
    logic       minus_form;
    logic       plus_form;
    logic       control_x;
    logic       alternate_minus;
    logic       alternate_plus;
    logic       hit;
    logic       k28_block;
    value = 5'd0;
    minus_form = 1'b0;
    plus_form = 1'b0;
    control_x = 1'b0;
    alternate_minus = 1'b0;
    alternate_plus = 1'b0;
    for (int i = 0; i < 32; i++) begin
      minus_form = minus_form | (block == six_minus(5'(i)));
      plus_form = plus_form | (block == six_plus(5'(i)));
      hit = block == six_minus(5'(i)) || block == six_plus(5'(i));
      value = value | (hit ? 5'(i) : 5'd0);
      if (i == 23 || i == 27 || i == 29 || i == 30) control_x = control_x | hit;
      if (i == 17 || i == 18 || i == 20) alternate_minus = alternate_minus | hit;
      if (i == 11 || i == 13 || i == 14) alternate_plus = alternate_plus | hit;
    end
    k28_block = block == 6'b001111 || block == 6'b110000;
    minus_form = minus_form | (block == 6'b001111);
    plus_form = plus_form | (block == 6'b110000);
    value = value | (k28_block ? 5'd28 : 5'd0);
    return {minus_form, plus_form, control_x, alternate_minus, alternate_plus, value};
  endfunction

  // 4-bit block: forms and y, the alternate D.x.7 counted as y = 7
  function automatic logic [4:0] four_lookup(input logic [3:0] block);
    logic [2:0] value;
    logic [3:0] minus;
    logic [3:0] plus;
    logic       minus_form;
    logic       plus_form;
    value = 3'd0;
    minus_form = 1'b0;
    plus_form = 1'b0;
    for (int i = 0; i < 8; i++) begin
      minus = four_minus(3'(i));
      plus = ($countones(minus) != 2 || minus == 4'b1100) ? ~minus : minus;
      if (block == minus) begin
        value = 3'(i);
        minus_form = 1'b1;
      end
      if (block == plus) begin
        value = 3'(i);
        plus_form = 1'b1;
      end
    end
    if (block == 4'b0111 || block == 4'b1000) begin
      value = 3'd7;
      minus_form = block == 4'b0111;
      plus_form = block == 4'b1000;
    end
    return {minus_form, plus_form, value};
  endfunction

  // First stage: abcdei and fghj, a and f on the left as in the tables. The
  // block after K.28 is complemented after 110000, so that it reads as after
  // 001111; both readings are looked up and the 6-bit block picks one.
  logic [5:0] six;
  logic [3:0] four;
  logic [4:0] four_plain;
  logic [4:0] four_inverted;

  assign six = {code[0], code[1], code[2], code[3], code[4], code[5]};
  assign four = {code[6], code[7], code[8], code[9]};
  assign four_plain = four_lookup(four);
  assign four_inverted = four_lookup(~four);

  // the 6-bit lookup as a table of 64 entries, so that it maps as a ROM
  function automatic logic [639:0] six_table();
    logic [639:0] entries;
    for (int i = 0; i < 64; i++) entries[10 * i +: 10] = six_lookup(6'(i));
    return entries;
  endfunction

  localparam logic [639:0] SIX_TABLE = six_table();

  logic [4:0] x;
  logic [2:0] y;
  logic       six_minus_form;
  logic       six_plus_form;
  logic       control_x;
  logic       alternate_minus_x;
  logic       alternate_plus_x;
  logic       four_minus_form;
  logic       four_plus_form;
  logic       k28;
  logic       alternate;
  logic       six_unbalanced;
  logic [2:0] six_weight;
  logic [2:0] four_weight;
  logic       looked_up;

  always_ff @(posedge clk)
    if (valid) begin
      {six_minus_form, six_plus_form, control_x, alternate_minus_x, alternate_plus_x, x} <= SIX_TABLE[10 * six +: 10];
      {four_minus_form, four_plus_form, y} <= (six == 6'b110000) ? four_inverted : four_plain;
      k28 <= six == 6'b001111 || six == 6'b110000;
      alternate <= four == 4'b0111 || four == 4'b1000;
      six_unbalanced <= $countones(six) != 3;
      six_weight <= 3'($countones(six));
      four_weight <= 3'($countones(four));
    end

  // second stage: validity at each entry disparity, and the weight of the
  // code for the disparity after it
  logic [1:0] valid_at;
  logic       k_other;
  logic       rd_now;
  logic [3:0] weight;
  logic       heavy;
  logic       light;

  assign weight = 4'(six_weight) + 4'(four_weight);
  assign heavy = weight > 4'd5;
  assign light = weight < 4'd5;

  assign k_other = !k28 && alternate && control_x;

  for (genvar r = 0; r < 2; r++) begin : g_entry
    logic rd_six;
    logic six_ok;
    logic four_ok;
    logic alternate_wanted;
    logic y7_ok;

    assign rd_six = (r == 1) ^ six_unbalanced;
    assign six_ok = (r == 1) ? six_plus_form : six_minus_form;
    assign four_ok = (k28 || rd_six) ? four_plus_form : four_minus_form;
    assign alternate_wanted = rd_six ? alternate_plus_x : alternate_minus_x;
    assign y7_ok = y != 3'd7 || (k28 ? alternate : alternate ? k_other || alternate_wanted : !alternate_wanted);
    assign valid_at[r] = six_ok && four_ok && y7_ok;
  end

  // running disparity of each stream
  logic rd_ring [STREAMS];

  assign rd_now = rd_ring[STREAMS-1];
  assign rd = rd_ring[0];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      looked_up <= 1'b0;
      valid_out <= 1'b0;
      for (int stream = 0; stream < STREAMS; stream++) rd_ring[stream] <= 1'b0;
    end else begin
      looked_up <= valid;
      valid_out <= looked_up;
      if (looked_up)
        rd_ring[0] <= heavy ? 1'b1 : light ? 1'b0 : (valid_at[rd_now] || !valid_at[!rd_now]) ? rd_now : !rd_now;
      else
        rd_ring[0] <= rd_now;
      for (int i = 1; i < STREAMS; i++) rd_ring[i] <= rd_ring[i-1];
    end

  always_ff @(posedge clk)
    if (looked_up) begin
      data <= {y, x};
      k <= k28 || k_other;
      code_error <= !valid_at[0] && !valid_at[1];
      disparity_error <= !valid_at[rd_now] && valid_at[!rd_now];
      error <= !valid_at[rd_now];
    end

endmodule
