// Read side of the corner turn. For each vector the four group banks are read
// in four turns, one antenna of each group a cycle, into one decoder per group,
// which corrects only the 16 bits of the channel being read. Missing frames are
// zeroed here, and their flagged parts are counted during the first channel of
// each block. The slot records' errors are reported with the vectors of
// channel 1, in which the banks report none.
module corner_read (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         issue,
  input  logic [9:0]   vector,
  input  logic [43:0]  blk,
  input  logic [15:0]  slot_valid,
  input  logic [7:0]   slot_clamped [16],
  input  logic [15:0]  slot_corrected,
  input  logic [15:0]  slot_uncorrectable,

  output logic         bank_read,
  output logic [10:0]  bank_address,
  input  logic [71:0]  bank_data [4],

  output logic         vec_valid,
  output logic [255:0] vec_data,
  output logic [5:0]   vec_chan,
  output logic [3:0]   vec_spec,
  output logic [3:0]   vec_block,
  output logic         blk_start,
  output logic [43:0]  blk_number,

  output logic         flag_valid,
  output logic [11:0]  flag_count [16],
  output logic [15:0]  ecc_corrected,
  output logic [15:0]  ecc_uncorrectable
);

  // columns of the check matrix, as the unit document defines them
  function automatic logic [511:0] columns();
    logic [511:0] result;
    int n;
    result = '0;
    n = 0;
    for (int weight = 3; weight <= 5; weight += 2)
      for (int value = 1; value < 256; value++)
        if ($countones(value) == weight && n < 64) begin
          result[8 * n +: 8] = 8'(value);
          n++;
        end
    return result;
  endfunction

  // column j in bits 8j + 7 to 8j
  localparam logic [511:0] COLUMN = columns();

  // vector in flight: pipe[k] is set k + 1 cycles after the issue
  logic [7:0]  pipe;
  logic [9:0]  meta_vector;
  logic [43:0] meta_blk;
  logic [8:0]  slot_address;
  logic [15:0] late_valid;
  logic [15:0] late_corrected;
  logic [7:0]  late_flagged [16];
  logic [15:0] late_uncorrectable;
  logic [9:0]  late_vector;
  logic [43:0] late_blk;
  logic        late_count;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) pipe <= '0;
    else pipe <= {pipe[6:0], issue};

  always_ff @(posedge clk)
    if (issue) begin
      meta_vector <= vector;
      meta_blk <= blk;
      slot_address <= {blk[0], vector[3:0], vector[9:6]};
    end

  always_ff @(posedge clk)
    if (pipe[2]) begin
      late_valid <= slot_valid;
      for (int a = 0; a < 16; a++) late_flagged[a] <= slot_valid[a] ? slot_clamped[a] : 8'd128;
      late_corrected <= meta_vector[9:4] == 6'd1 ? slot_corrected : '0;
      late_uncorrectable <= meta_vector[9:4] == 6'd1 ? slot_uncorrectable : '0;
      late_vector <= meta_vector;
      late_blk <= meta_blk;
    end

  // corrected words are counted at the first of the four reads of a word
  assign late_count = late_vector[5:4] == 2'd0;

  // turn from the upper three of four stage flags
  function automatic logic [1:0] position(input logic [3:1] stage);
    return {stage[3] | stage[2], stage[3] | stage[1]};
  endfunction

  // antenna 4g + p is read from bank g in turn p
  logic [1:0] fix_bank;

  assign bank_read = |pipe[3:0];
  assign bank_address = {position(pipe[3:1]), slot_address};
  assign fix_bank = position(pipe[6:4]);

  // four decoders
  logic [255:0] slot;
  logic [15:0]  word_corrected;
  logic [15:0]  word_uncorrectable;

  for (genvar d = 0; d < 4; d++) begin : g_decoder
    logic [71:0] fetched;
    logic [71:0] recoded;
    logic [63:0] data;
    logic [7:0]  syndrome;
    logic [15:0] held;
    logic [15:0] flip;
    logic        is_column;
    logic        corrected;
    logic        uncorrectable;
    logic        present;
    logic [15:0] value;

    always_ff @(posedge clk)
      if (|pipe[4:1]) fetched <= bank_data[d];

    secded72_enc u_check (.data(fetched[63:0]), .code(recoded));

    assign data = recoded[63:0];

    always_ff @(posedge clk)
      if (|pipe[5:2]) begin
        syndrome <= recoded[71:64] ^ fetched[71:64];
        held <= data[{meta_vector[5:4], 4'd0} +: 16];
      end

    // flips of the 16 bits kept, from the two halves of the syndrome
    logic [15:0] low_hot;
    logic [15:0] high_hot;

    always_comb begin
      for (int n = 0; n < 16; n++) begin
        low_hot[n] = syndrome[3:0] == 4'(n);
        high_hot[n] = syndrome[7:4] == 4'(n);
      end
      flip = '0;
      for (int k = 0; k < 16; k++)
        for (int m = 0; m < 4; m++)
          if (late_vector[5:4] == 2'(m) && low_hot[COLUMN[8 * (16 * m + k) +: 4]]
              && high_hot[COLUMN[8 * (16 * m + k) + 4 +: 4]])
            flip[k] = 1'b1;
      is_column = 1'b0;
      for (int j = 0; j < 64; j++)
        if (syndrome == COLUMN[8 * j +: 8]) is_column = 1'b1;
    end

    assign corrected = is_column || $countones(syndrome) == 1;
    assign uncorrectable = syndrome != '0 && !corrected;
    assign present = late_valid[4 * d + int'(fix_bank)];
    assign value = (held ^ flip) & {16{present}};

    for (genvar p = 0; p < 4; p++) begin : g_bank
      localparam int A = 4 * d + p;

      always_ff @(posedge clk)
        if (|pipe[6:3] && fix_bank == 2'(p)) begin
          slot[16 * A +: 16] <= value;
          word_corrected[A] <= present && late_count && corrected;
          word_uncorrectable[A] <= present && late_count && uncorrectable;
        end
    end
  end

  // vector out
  logic [9:0] out_vector;
  logic [3:0] out_blk;

  always_ff @(posedge clk)
    if (pipe[6]) begin
      out_vector <= late_vector;
      out_blk <= late_blk[3:0];
    end

  always_ff @(posedge clk)
    if (pipe[6] && late_vector == '0) blk_number <= late_blk;

  assign vec_valid = pipe[7];
  assign vec_data = slot;
  assign vec_chan = out_vector[9:4];
  assign vec_spec = out_vector[3:0];
  assign vec_block = out_blk;
  assign blk_start = pipe[7] && out_vector == '0;
  assign ecc_corrected = pipe[7] ? word_corrected | late_corrected : '0;
  assign ecc_uncorrectable = pipe[7] ? word_uncorrectable | late_uncorrectable : '0;

  // Flagged parts: 128 for each missing frame, else the frame's clamped parts,
  // taken three cycles after each issue of channel 0, summed a cycle later and
  // held to channel 32.

  // The clear, held through a reset, drives the counts' synchronous reset, which
  // saves a LUT in front of every bit.
  logic counts_clear;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) counts_clear <= 1'b1;
    else counts_clear <= issue && vector == 10'd512;

  always_ff @(posedge clk)
    if (counts_clear)
      for (int a = 0; a < 16; a++) flag_count[a] <= '0;
    else if (pipe[3] && late_vector[9:4] == '0)
      for (int a = 0; a < 16; a++)
        flag_count[a] <= flag_count[a] + 12'(late_flagged[a]);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) flag_valid <= 1'b0;
    else flag_valid <= pipe[3] && late_vector == 10'd15;

endmodule
