// Write side of four antennas, which share one bank. The group's lane store
// hands it a word of each lane in turn, one lane a cycle, and the group
// measures each frame header's arrival against the timebase. A frame inside
// the acceptance window is written by spectrum number. Its slot is checked
// with the first payload word, in the cycle that sets its valid bit, against a
// writability worked out a cycle ahead for the lane of the next stage, so a
// slot never turns valid once the read of its spectrum has started. The words
// reach the bank a cycle later, which is still before the first read, since a
// bank is read at least a cycle after the read's issue.
module corner_write
  import corner_pkg::*;
#(
  parameter int GROUP = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  phase,

  input  logic [63:0] word,
  input  logic [7:0]  word_check,
  input  logic [7:0]  word_syndrome,
  input  logic        word_first,
  input  logic        word_valid,
  input  logic        word_uncorrectable,
  input  logic [3:0]  lane_enable [3],

  input  logic [43:0] blk,
  input  logic [39:0] blk_high_next,
  input  logic [15:0] tick,
  input  logic        wrap,
  input  logic        accepting,
  input  logic [3:0]  spectrum,
  input  logic        start_open,
  input  logic        start_step,
  input  logic        release_all,
  input  logic        release_open,
  input  logic        release_step,
  input  logic [1:0]  lead_next,

  output logic        bank_write,
  output logic [10:0] bank_address,
  output logic [71:0] bank_data,

  output logic        set_deciding,
  output logic        set_valid,
  output logic [1:0]  set_lane,
  output logic [4:0]  set_slot,
  output logic [7:0]  set_clamped,
  output logic [3:0]  lane_bad,
  output logic [3:0]  lane_inside,

  input  logic [3:0]         sel_lane,
  output logic               event_valid,
  output logic [1:0]         event_lane,
  output logic               event_near,
  output logic signed [17:0] event_offset,
  output logic [43:0]        event_block,
  output logic [3:0]         event_spec
);

  // frame state per lane, read with the lane's next word
  logic [3:0]        in_frame;
  logic [3:0]        frame_inside;
  logic [3:0]        frame_eligible;
  logic [3:0]        frame_invalid;
  logic [3:0]        frame_written;
  logic signed [2:0] frame_delta [4];
  logic [4:0]        frame_slot [4];
  logic [3:0]        frame_slot_parity;
  logic [7:0]        frame_clamped [4];
  logic [3:0]        frame_count [4];

  // lane in turn
  logic        b_valid;
  logic        b_first;
  logic [1:0]  b_lane;
  logic [63:0] b_word;
  logic [7:0]  b_check;
  logic [7:0]  b_syndrome;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) b_valid <= 1'b0;
    else b_valid <= word_valid;

  // The turn steps every cycle, so each stage's lane follows from it.
  assign b_lane = phase - 2'd1;

  always_ff @(posedge clk) begin
    b_first <= word_first;
    b_word <= word;
    b_check <= word_check;
    b_syndrome <= word_syndrome;
  end

  // header check, block distance, arrival against the count, and codeword
  logic        b_header;
  logic [4:0]  b_low_delta;
  logic        b_near;
  logic [16:0] b_base;
  logic [7:0]  b_fix;
  logic [71:0] b_code;

  // the store flags an uncorrectable word one cycle after handing it over
  assign b_header = b_first && !word_uncorrectable
                 && b_word[63:61] == xcorr_pkg::HEADER_TAG
                 && b_word[51:48] == {2'(GROUP), b_lane};

  // The header's block is at most two past the timebase's when the low four
  // bits say so and the high bits match, or match the timebase's high bits
  // plus one where the low bits borrow. The groups share that sum, so no
  // carry chain lies in the path.
  assign b_low_delta = {1'b0, b_word[7:4]} - {1'b0, blk[3:0]};
  assign b_near = b_low_delta[3:0] < 4'd3
               && (b_low_delta[4] ? b_word[47:8] == blk_high_next : b_word[47:8] == blk[43:4]);
  assign b_base = {1'b0, tick} + {1'b0, taken_fifths(b_word[3:0])};

  // The data bits come corrected. A check bit is flipped where the syndrome
  // has that bit alone, so the bank gets the corrected codeword, and one upset
  // between the store's decoder and the bank leaves one wrong bit in it.
  for (genvar k = 0; k < 8; k++) begin : g_fix
    assign b_fix[k] = b_syndrome == 8'(1 << k);
  end

  assign b_code = {b_check ^ b_fix, b_word};

  // The enables come a block apart, for the timebase's block and the two
  // after it, and move with the block number, so they are taken in the same
  // cycle as the block distance.
  logic [2:0] b_enables;

  for (genvar d = 0; d < 3; d++) begin : g_enables
    assign b_enables[d] = lane_enable[d][b_lane];
  end

  logic        c_valid;
  logic        c_first;
  logic        c_header;
  logic [1:0]  c_lane;
  logic [71:0] c_code;
  logic        c_near;
  logic [1:0]  c_delta;
  logic [16:0] c_base;
  logic        c_wrap;
  logic        c_accepting;
  logic [2:0]  c_enables;
  logic        c_enabled;
  logic        c_in_frame;
  logic [3:0]  c_count;
  logic [4:0]  c_slot;
  logic        c_slot_parity;
  logic        c_written;
  logic        c_eligible;
  logic        c_inside;
  logic        c_invalid;
  logic [7:0]  c_clamped;
  logic        c_writable;
  logic        c_early;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) c_valid <= 1'b0;
    else c_valid <= b_valid;

  // a word the store could not correct is stored as zeros
  always_ff @(posedge clk)
    if (word_uncorrectable) c_code <= '0;
    else c_code <= b_code;

  always_ff @(posedge clk) begin
    c_first <= b_first;
    c_header <= b_header;
    c_near <= b_near;
    c_delta <= b_low_delta[1:0];
    c_base <= b_base;
    c_wrap <= wrap;
    c_accepting <= accepting;
    c_enables <= b_enables;

    // the lane's previous word left stage C at least three cycles ago
    c_in_frame <= in_frame[b_lane];
    c_count <= frame_count[b_lane];
    c_slot <= frame_slot[b_lane];
    c_slot_parity <= frame_slot_parity[b_lane];
    c_written <= frame_written[b_lane];
    c_eligible <= frame_eligible[b_lane];
    c_inside <= frame_inside[b_lane];
    c_invalid <= frame_invalid[b_lane];
    c_clamped <= frame_clamped[b_lane];
  end

  // The slot check for the lane of stage C, worked out a cycle ahead from the
  // lane's block distance and spectrum, which are taken with its word a cycle
  // before that. A header stored in those two cycles is always of another lane,
  // since stage C holds the lane two turns back, so the distance only follows
  // the wrap.
  logic signed [2:0] a_delta_held;
  logic signed [2:0] b_delta_held;
  logic [3:0]        b_spec_held;
  logic signed [2:0] b_delta_next;

  assign a_delta_held = frame_delta[phase];

  always_ff @(posedge clk) begin
    b_delta_held <= wrap && a_delta_held != -3'sd1 ? a_delta_held - 3'sd1 : a_delta_held;
    b_spec_held <= frame_slot[phase][3:0];
  end

  assign b_delta_next = wrap && b_delta_held != -3'sd1 ? b_delta_held - 3'sd1 : b_delta_held;

  // read of the block not yet started, and read of the block two back ended
  logic b_unstarted;
  logic b_released;

  // In the wrap cycle start_open still tells of the old block's read, which
  // has ended, and the new block's read issues spectrum 0 in the next cycle.
  assign b_unstarted = wrap ? accepting && b_spec_held != '0
                     : start_open && (start_step ? b_spec_held > spectrum : b_spec_held >= spectrum);
  assign b_released = release_all || (release_open && (release_step ? b_spec_held <= spectrum
                                                                     : b_spec_held < spectrum));

  always_ff @(posedge clk) begin
    c_writable <= (b_delta_next == 3'sd0 && b_unstarted) || b_delta_next == 3'sd1
               || (b_delta_next == 3'sd2 && b_released);
    c_early <= lead_next != '0 && b_delta_next < $signed({1'b0, lead_next});
  end

  // arrival offset, then the window a cycle later
  logic signed [17:0] delta_fifths;
  logic               d_header;
  logic               d_near;
  logic [1:0]         d_lane;

  assign c_lane = phase - 2'd2;
  assign d_lane = phase - 2'd3;
  logic signed [17:0] d_offset;
  logic [43:0]        d_block;
  logic [3:0]         d_spec;
  logic               in_window;

  // a header of no near block takes the enable of the next block, for which
  // most frames arrive
  always_comb
    if (!c_near) c_enabled = c_enables[1];
    else
      case (c_delta)
        2'd0: c_enabled = c_enables[0];
        2'd1: c_enabled = c_enables[1];
        default: c_enabled = c_enables[2];
      endcase

  always_comb
    case (c_delta)
      2'd1: delta_fifths = 18'(BLOCK_FIFTHS);
      2'd2: delta_fifths = 18'(2 * BLOCK_FIFTHS);
      default: delta_fifths = '0;
    endcase

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) d_header <= 1'b0;
    else d_header <= c_valid && c_header;

  always_ff @(posedge clk) begin
    d_near <= c_near;
    d_offset <= $signed({1'b0, c_base}) - delta_fifths;
    d_block <= c_code[47:4];
    d_spec <= c_code[3:0];
  end

  assign in_window = d_near && d_offset >= -18'(WINDOW_FIFTHS) && d_offset <= 18'(WINDOW_FIFTHS);

  // the first payload word decides
  logic              header_store;
  logic              payload;
  logic              decide;
  logic              eligible;
  logic              good;
  logic              accept;
  logic              write;
  logic              slot_intact;

  // An upset slot number would send the frame's words into the slot of
  // another block. With its parity wrong the frame stops writing and takes no
  // valid bit, so only the frame itself is lost.
  assign slot_intact = ^{c_slot, c_slot_parity} == 1'b0;

  assign header_store = c_valid && c_first;
  assign payload = c_valid && !c_first && c_in_frame;
  assign decide = payload && c_count == 4'd0;

  // frames of blocks before the first read are dropped, not refused
  assign eligible = accepting && c_eligible && !c_early;
  assign good = c_inside && c_writable;
  assign accept = decide && eligible && good && !c_invalid && slot_intact;
  assign write = payload && (decide ? accept : c_written) && slot_intact;

  for (genvar p = 0; p < 4; p++) begin : g_lane
    logic signed [2:0] delta_next;

    assign lane_bad[p] = decide && eligible && !good && c_lane == 2'(p);
    assign lane_inside[p] = decide && eligible && c_inside && c_lane == 2'(p);

    // blocks from the timebase to the frame
    always_comb begin
      delta_next = frame_delta[p];
      if (header_store && c_lane == 2'(p))
        delta_next = $signed({1'b0, c_delta}) - $signed({2'b00, c_wrap}) - $signed({2'b00, wrap});
      else if (wrap && delta_next != -3'sd1) delta_next = delta_next - 3'sd1;
    end

    always_ff @(posedge clk) frame_delta[p] <= delta_next;
  end

  // The slot memory ignores sets while the timebase does not run, so its set
  // leaves out the timebase state, which arrives late.
  assign set_deciding = decide;
  assign set_valid = decide && c_eligible && !c_early && good && !c_invalid && slot_intact;
  assign set_lane = c_lane;
  assign set_slot = c_slot;
  assign set_clamped = c_clamped;

  // Bank write a cycle after the decision. The address keeps the slot's
  // parity, and a write whose address fails it is dropped.
  logic bank_write_due;
  logic bank_parity;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) bank_write_due <= 1'b0;
    else bank_write_due <= write;

  always_ff @(posedge clk) begin
    bank_address <= {c_lane, c_slot, c_count};
    bank_parity <= c_slot_parity ^ (^c_lane) ^ (^c_count);
    bank_data <= c_code;
  end

  assign bank_write = bank_write_due && ^{bank_address, bank_parity} == 1'b0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) in_frame <= '0;
    else if (header_store) in_frame[c_lane] <= c_header;
    else if (payload && c_count == 4'd15) in_frame[c_lane] <= 1'b0;

  always_ff @(posedge clk) begin
    if (header_store) begin
      frame_count[c_lane] <= '0;
      frame_eligible[c_lane] <= c_accepting && c_enabled;
      frame_invalid[c_lane] <= c_code[52];
      frame_slot[c_lane] <= c_code[4:0];
      frame_slot_parity[c_lane] <= ^c_code[4:0];
      frame_clamped[c_lane] <= c_code[60:53];
    end else if (payload) begin
      frame_count[c_lane] <= c_count + 4'd1;
      if (decide) frame_written[c_lane] <= accept;
    end

    // the decision comes at least four cycles after its header
    if (d_header) frame_inside[d_lane] <= in_window;
  end

  // Header of the lane the acquisition looks at, zero from other lanes so that
  // the groups' events can be ORed. The lane is matched a stage early, so the
  // events see a change of the lane looked at a cycle late. The timebase
  // matches every header against its own lane, so a late one is ignored.
  logic selected;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) selected <= 1'b0;
    else selected <= c_valid && c_header && {2'(GROUP), c_lane} == sel_lane;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) event_valid <= 1'b0;
    else event_valid <= selected;

  // cleared by the flip-flops' own synchronous reset, which a reset reaches
  // through selected within a cycle
  always_ff @(posedge clk)
    if (!selected) begin
      event_lane <= '0;
      event_near <= 1'b0;
      event_offset <= '0;
      event_block <= '0;
      event_spec <= '0;
    end else begin
      event_lane <= d_lane;
      event_near <= d_near;
      event_offset <= d_offset;
      event_block <= d_block;
      event_spec <= d_spec;
    end

endmodule
