// Short sums of one array row in three block RAM groups, updated by a
// read-modify-write pipeline. Word w of a channel holds slots 2w and 2w + 1 and
// lives in group w mod 3 at address {channel, w / 3}, so consecutive words of
// the row stream rotate through the groups and the drain finds a free read port
// within two cycles. The memory is read at the end of stage 2 and written at the
// end of stage 9. A word comes back one block later, so nothing is forwarded.
module plane_row
  import xcorr_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // array row
  input  logic              acc_valid,
  input  logic [5:0]        acc_chan,
  input  logic [3:0]        acc_block,
  input  logic [6:0]        acc_word,
  input  logic signed [11:0] acc_re0,
  input  logic signed [11:0] acc_im0,
  input  logic signed [11:0] acc_re1,
  input  logic signed [11:0] acc_im1,

  // first block of an epoch, loaded by every channel
  input  logic              epoch_load,
  input  logic [3:0]        epoch_block,

  // drain read port, used only in cycles the update leaves free
  input  logic              drain_read,
  input  logic [1:0]        drain_group,
  input  logic [10:0]       drain_address,
  output logic [2:0]        busy_next,
  output logic [71:0]       drain_word [3],

  // events, one cycle each
  output logic              load_valid,
  output logic [5:0]        load_chan,
  // the last word of a channel is written in the next cycle
  output logic              ending,
  output logic [5:0]        ending_chan,
  output logic              bad_valid,
  output logic [5:0]        bad_chan,
  output logic              corrected,
  output logic              uncorrectable
);

  localparam int WORDS = SLOTS_PER_ROW / 2;
  localparam int DEPTH = NUM_CHAN * CELLS_PER_ROW;

  typedef struct packed {
    logic       load;
    logic       last;
    logic [5:0] chan;
    logic [4:0] cell_index;
    logic [1:0] group;
  } meta_t;

  typedef struct packed {
    logic signed [11:0] re0;
    logic signed [11:0] im0;
    logic signed [11:0] re1;
    logic signed [11:0] im1;
  } sums_t;

  // input stage
  logic  valid0;
  logic [5:0] chan0;
  logic [3:0] block0;
  logic [6:0] word0;
  logic       epoch_load0;
  logic [3:0] epoch_block0;
  sums_t sums0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) valid0 <= 1'b0;
    else valid0 <= acc_valid;

  always_ff @(posedge clk) begin
    chan0 <= acc_chan;
    block0 <= acc_block;
    word0 <= acc_word;
    epoch_load0 <= epoch_load;
    epoch_block0 <= epoch_block;
    sums0 <= '{acc_re0, acc_im0, acc_re1, acc_im1};
  end

  // word to cell and group, a table rather than a divider
  function automatic logic [6:0] split(input logic [6:0] word);
    logic [6:0] result = '0;
    for (int w = 0; w < WORDS; w++)
      if (word == 7'(w)) result = {5'(w / 3), 2'(w % 3)};
    return result;
  endfunction

  meta_t meta0;

  always_comb begin
    meta0.load = block0 == chan0[3:0] || (epoch_load0 && block0 == epoch_block0);
    meta0.last = (block0 == chan0[3:0] - 4'd1) && (word0 == 7'(WORDS - 1));
    meta0.chan = chan0;
    {meta0.cell_index, meta0.group} = split(word0);
  end

  // metadata and sums along the pipeline
  logic  valid [1:8];
  meta_t meta [1:8];
  sums_t sums [1:8];
  // Icarus reads no field of an array element, so each element read by field has a net
  /* verilator lint_off UNUSEDSIGNAL */
  meta_t meta_stage1;
  meta_t meta_stage2;
  meta_t meta_stage7;
  meta_t meta_stage8;
  sums_t sums_stage7;
  /* verilator lint_on UNUSEDSIGNAL */

  assign meta_stage1 = meta[1];
  assign meta_stage2 = meta[2];
  assign meta_stage7 = meta[7];
  assign meta_stage8 = meta[8];
  assign sums_stage7 = sums[7];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int s = 1; s <= 8; s++) valid[s] <= 1'b0;
    end else begin
      valid[1] <= valid0;
      for (int s = 2; s <= 8; s++) valid[s] <= valid[s - 1];
    end

  always_ff @(posedge clk) begin
    meta[1] <= meta0;
    for (int s = 2; s <= 8; s++) meta[s] <= meta[s - 1];
    sums[1] <= sums0;
    for (int s = 2; s <= 8; s++) sums[s] <= sums[s - 1];
  end

  // A load ignores the old word, so it leaves the read port to the drain. The
  // flags of stage 1 are registered from stage 0, because the drain's
  // arbitration that takes them sits far from the row.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) busy_next <= '0;
    else begin
      busy_next <= '0;
      if (valid0 && !meta0.load) busy_next[meta0.group] <= 1'b1;
    end

  // memory groups, read at the end of stage 2
  logic        write_enable;
  logic [1:0]  write_group;
  logic [10:0] write_address;
  logic [71:0] write_code;

  logic [71:0] update_word [3];

  for (genvar g = 0; g < 3; g++) begin : g_group
    // the drain never reads a word in the cycle it is written
    (* no_rw_check *)
    logic [71:0] memory [DEPTH];
    logic        update_read, drain_group_read;
    logic        update_read_q, drain_read_q;
    logic        read_enable;
    logic [10:0] read_address;
    logic [71:0] read_word;

    assign update_read = valid[2] && !meta_stage2.load && meta_stage2.group == 2'(g);
    assign drain_group_read = drain_read && drain_group == 2'(g);
    assign read_enable = update_read || drain_group_read;
    assign read_address = update_read ? {meta_stage2.chan, meta_stage2.cell_index} : drain_address;

    always_ff @(posedge clk) begin
      if (write_enable && write_group == 2'(g)) memory[write_address] <= write_code;
      if (read_enable) read_word <= memory[read_address];
    end

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        update_read_q <= 1'b0;
        drain_read_q <= 1'b0;
      end else begin
        update_read_q <= update_read;
        drain_read_q <= drain_group_read;
      end

    // Each side's word register holds the word only in the cycle after its
    // own read and is cleared otherwise, so the selects downstream are plain
    // ORs and the clear goes into the flip-flops' reset.
    always_ff @(posedge clk) begin
      update_word[g] <= update_read_q ? read_word : '0;
      drain_word[g] <= drain_read_q ? read_word : '0;
    end
  end

  // group select, stage 4. A load reads nothing and decodes a zero word.
  logic [71:0] raw;

  always_ff @(posedge clk) raw <= update_word[0] | update_word[1] | update_word[2];

  // decode, stages 5 and 6
  logic [63:0] old;
  logic        old_corrected;
  logic        old_uncorrectable;

  plane_decode u_decode (
    .clk,
    .code(raw),
    .data(old),
    .corrected(old_corrected),
    .uncorrectable(old_uncorrectable)
  );

  // add or load, stage 7
  function automatic logic [15:0] widen(input logic signed [11:0] value);
    return 16'(signed'(value));
  endfunction

  logic [63:0] updated;

  always_ff @(posedge clk)
    updated <= {old[63:48] + widen(sums_stage7.im1), old[47:32] + widen(sums_stage7.re1),
                old[31:16] + widen(sums_stage7.im0), old[15:0] + widen(sums_stage7.re0)};

  // encode, stage 8, and write at the end of stage 9
  logic [71:0] encoded;

  secded72_enc u_encode (.data(updated), .code(encoded));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) write_enable <= 1'b0;
    else write_enable <= valid[8];

  always_ff @(posedge clk) begin
    write_group <= meta_stage8.group;
    write_address <= {meta_stage8.chan, meta_stage8.cell_index};
    write_code <= encoded;
  end

  // events
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      load_valid <= 1'b0;
      ending <= 1'b0;
      bad_valid <= 1'b0;
      corrected <= 1'b0;
      uncorrectable <= 1'b0;
    end else begin
      load_valid <= valid[2] && meta_stage2.load;
      ending <= valid[8] && meta_stage8.last;
      bad_valid <= valid[7] && !meta_stage7.load && old_uncorrectable;
      corrected <= valid[7] && !meta_stage7.load && old_corrected;
      uncorrectable <= valid[7] && !meta_stage7.load && old_uncorrectable;
    end

  always_ff @(posedge clk) begin
    load_chan <= meta_stage2.chan;
    ending_chan <= meta_stage8.chan;
    bad_chan <= meta_stage7.chan;
  end

endmodule
