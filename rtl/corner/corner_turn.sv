// Corner turn: sixteen antenna banks written by spectrum number from the lane
// stores and read channel by channel for the array. Four write groups of four
// lanes store accepted frames, the triplicated timebase decides which frames a
// slot takes and when each block is read, and the read side decodes, zeroes
// missing frames and assembles one vector every 6 cycles. The valid bits and
// clamped counts of the slots are datapath, SEC-DED coded in block RAM.
module corner_turn
  import corner_pkg::*;
#(
  parameter int ACQUIRE = ACQUIRE_BLOCKS
) (
  input  logic         clk,
  input  logic [2:0]   rst_n,

  input  logic [63:0]  word [4],
  input  logic [7:0]   word_check [4],
  input  logic [7:0]   word_syndrome [4],
  input  logic [3:0]   word_first,
  input  logic [3:0]   word_valid,
  input  logic [3:0]   word_uncorrectable,
  input  logic [15:0]  lane_locked,
  input  logic [15:0]  lane_enable,

  output logic         vec_valid,
  output logic [255:0] vec_data,
  output logic [5:0]   vec_chan,
  output logic [3:0]   vec_spec,
  output logic [3:0]   vec_block,
  output logic         blk_start,
  output logic [43:0]  blk_number,

  output logic [1:0]   timebase_state,
  output logic [2:0]   timebase_flags,
  output logic [47:0]  timebase_spectrum,
  output logic [15:0]  lane_flagged,
  output logic [15:0]  frame_rejected,

  output logic         flag_valid,
  output logic [11:0]  flag_count [16],
  output logic [15:0]  ecc_corrected,
  output logic [15:0]  ecc_uncorrectable
);

  // datapath reset and lane turn
  logic       rst_data_n;
  logic [1:0] phase;

  tmr_vote #(.W(1)) u_reset_vote (.a(rst_n[0]), .b(rst_n[1]), .c(rst_n[2]), .y(rst_data_n));

  // The turn says which lane every word in the write groups belongs to, so an
  // upset in it would send a word into another antenna's slot. It is
  // triplicated, and the groups derive their lane tags from it. The lane
  // stores read in a turn of their own, which leaves reset two cycles later
  // and so hands lane n's word in the cycles whose turn is n.
  logic [1:0] phase_d [3], phase_v [3];

  tmr_reg #(.W(2)) u_phase (.clk, .rst_n, .d(phase_d), .v(phase_v));

  for (genvar i = 0; i < 3; i++) begin : g_phase
    assign phase_d[i] = phase_v[i] + 2'd1;
  end

  tmr_vote #(.W(2)) u_phase_vote (.a(phase_v[0]), .b(phase_v[1]), .c(phase_v[2]), .y(phase));

  // timebase
  logic [43:0]        blk;
  logic [15:0]        tick;
  logic [9:0]         vidx;
  logic               issuing;
  logic               wrap;
  logic               accepting;
  logic               start_open;
  logic               start_step;
  logic               release_all;
  logic               release_open;
  logic               release_step;
  logic [1:0]         lead_next;
  logic [15:0]        enable [3];
  logic [15:0]        lane_bad;
  logic [15:0]        lane_inside;
  logic [15:0]        inside_seen;
  logic [3:0]         sel_lane;
  logic               look_valid;
  logic [3:0]         look_lane;
  logic               look_member;
  logic signed [14:0] look_offset;
  logic [43:0]        load_block;
  logic [15:0]        load_tick;

  corner_timebase #(.ACQUIRE(ACQUIRE)) u_timebase (
    .clk,
    .rst_n,
    .lane_locked,
    .lane_enable,
    .look_valid,
    .look_lane,
    .look_member,
    .look_offset,
    .load_block,
    .load_tick,
    .lane_bad(frame_rejected),
    .lane_inside(inside_seen),
    .sel_lane,
    .blk,
    .tick,
    .vidx,
    .issuing,
    .wrap,
    .accepting,
    .start_open,
    .start_step,
    .release_all,
    .release_open,
    .release_step,
    .lead_next,
    .enable,
    .timebase_state,
    .timebase_flags,
    .lane_flagged
  );

  assign timebase_spectrum = {blk, 4'd0};

  // The sum lags a change of the block by a cycle. The borrow that uses it
  // needs low bits above zero, which a block step into new high bits never
  // leaves, and a load is followed by no accepted frame and no look for 8
  // cycles.
  logic [39:0] blk_high_next;

  always_ff @(posedge clk) blk_high_next <= blk[43:4] + 40'd1;

  // write groups
  logic               group_write [4];
  logic [10:0]        group_address [4];
  logic [71:0]        group_data [4];
  logic               group_deciding [4];
  logic               group_set [4];
  logic [1:0]         group_set_lane [4];
  logic [4:0]         group_set_slot [4];
  logic [7:0]         group_set_clamped [4];
  logic               group_event [4];
  logic [1:0]         group_event_lane [4];
  logic               group_event_near [4];
  logic signed [17:0] group_event_offset [4];
  logic [43:0]        group_event_block [4];
  logic [3:0]         group_event_spec [4];

  for (genvar g = 0; g < 4; g++) begin : g_group
    logic [3:0] group_enable [3];

    for (genvar d = 0; d < 3; d++) begin : g_enable
      assign group_enable[d] = enable[d][4 * g +: 4];
    end

    corner_write #(.GROUP(g)) u_write (
      .clk,
      .rst_n(rst_data_n),
      .phase,
      .word(word[g]),
      .word_check(word_check[g]),
      .word_syndrome(word_syndrome[g]),
      .word_first(word_first[g]),
      .word_valid(word_valid[g]),
      .word_uncorrectable(word_uncorrectable[g]),
      .lane_enable(group_enable),
      .blk,
      .blk_high_next,
      .tick,
      .wrap,
      .accepting,
      .spectrum(vidx[3:0]),
      .start_open,
      .start_step,
      .release_all,
      .release_open,
      .release_step,
      .lead_next,
      .bank_write(group_write[g]),
      .bank_address(group_address[g]),
      .bank_data(group_data[g]),
      .set_deciding(group_deciding[g]),
      .set_valid(group_set[g]),
      .set_lane(group_set_lane[g]),
      .set_slot(group_set_slot[g]),
      .set_clamped(group_set_clamped[g]),
      .lane_bad(lane_bad[4 * g +: 4]),
      .lane_inside(lane_inside[4 * g +: 4]),
      .sel_lane,
      .event_valid(group_event[g]),
      .event_lane(group_event_lane[g]),
      .event_near(group_event_near[g]),
      .event_offset(group_event_offset[g]),
      .event_block(group_event_block[g]),
      .event_spec(group_event_spec[g])
    );
  end

  // Valid bits and clamped counts by slot {half, spectrum} and antenna. A slot
  // is released a cycle after the issue of its last read, and a set in that
  // cycle wins, since it can only be for the block two ahead.
  logic        release_valid;
  logic [4:0]  release_slot;
  logic [15:0] slot_valid;
  logic [7:0]  slot_clamped [16];
  logic [15:0] slot_corrected;
  logic [15:0] slot_uncorrectable;

  always_ff @(posedge clk or negedge rst_data_n)
    if (!rst_data_n) release_valid <= 1'b0;
    else release_valid <= issuing && vidx[9:4] == 6'(LAST_CHANNEL);

  always_ff @(posedge clk) release_slot <= {blk[0], vidx[3:0]};

  for (genvar g = 0; g < 4; g++) begin : g_slots
    logic [7:0] group_clamped [4];

    for (genvar n = 0; n < 4; n++) begin : g_clamped
      assign slot_clamped[4 * g + n] = group_clamped[n];
    end

    corner_slots u_slots (
      .clk,
      .rst_n(rst_data_n),
      .accepting,
      .deciding(group_deciding[g]),
      .set(group_set[g]),
      .set_lane(group_set_lane[g]),
      .set_slot(group_set_slot[g]),
      .set_clamped(group_set_clamped[g]),
      .release_valid,
      .release_slot,
      .read(issuing),
      .read_slot({blk[0], vidx[3:0]}),
      .slot_valid(slot_valid[4 * g +: 4]),
      .slot_clamped(group_clamped),
      .slot_corrected(slot_corrected[4 * g +: 4]),
      .slot_uncorrectable(slot_uncorrectable[4 * g +: 4])
    );
  end

  // lane outcomes, a cycle late for the timebase
  always_ff @(posedge clk or negedge rst_data_n)
    if (!rst_data_n) begin
      frame_rejected <= '0;
      inside_seen <= '0;
    end else begin
      frame_rejected <= lane_bad;
      inside_seen <= lane_inside;
    end

  // header of the lane the acquisition looks at: only one group gives one
  logic               event_any;
  logic [3:0]         event_lane;
  logic               event_near;
  logic signed [17:0] event_offset;
  logic [43:0]        event_block;
  logic [3:0]         event_spec;

  always_comb begin
    event_any = 1'b0;
    event_lane = '0;
    event_near = 1'b0;
    event_offset = '0;
    event_block = '0;
    event_spec = '0;
    for (int g = 0; g < 4; g++) begin
      event_any |= group_event[g];
      event_lane |= group_event[g] ? {2'(g), group_event_lane[g]} : 4'd0;
      event_near |= group_event_near[g];
      event_offset |= group_event_offset[g];
      event_block |= group_event_block[g];
      event_spec |= group_event_spec[g];
    end
  end

  always_ff @(posedge clk or negedge rst_data_n)
    if (!rst_data_n) look_valid <= 1'b0;
    else look_valid <= event_any;

  // the timebase matches the lane a cycle before it takes the data, and loads
  // a cycle after that
  logic               event_member;
  logic signed [14:0] event_group_offset;
  logic [43:0]        event_load_block;
  logic [15:0]        event_load_tick;
  logic [43:0]        load_block_late;
  logic [15:0]        load_tick_late;

  always_ff @(posedge clk) begin
    look_lane <= event_lane;
    event_member <= event_near && event_offset >= -18'(JITTER_FIFTHS)
                 && event_offset < 18'(GROUP_FIFTHS - JITTER_FIFTHS);
    event_group_offset <= event_offset[14:0];
    event_load_block <= event_block - 44'(load_blocks(event_spec));
    event_load_tick <= load_fifths(event_spec);
    look_member <= event_member;
    look_offset <= event_group_offset;
    load_block_late <= event_load_block;
    load_tick_late <= event_load_tick;
    load_block <= load_block_late;
    load_tick <= load_tick_late;
  end

  // banks
  logic        bank_read;
  logic [10:0] bank_address;
  logic [71:0] bank_data [4];

  for (genvar g = 0; g < 4; g++) begin : g_bank
    corner_bank u_bank (
      .clk,
      .write(group_write[g]),
      .write_address(group_address[g]),
      .write_data(group_data[g]),
      .read(bank_read),
      .read_address(bank_address),
      .read_data(bank_data[g])
    );
  end

  // read
  corner_read u_read (
    .clk,
    .rst_n(rst_data_n),
    .issue(issuing),
    .vector(vidx),
    .blk,
    .slot_valid,
    .slot_clamped,
    .slot_corrected,
    .slot_uncorrectable,
    .bank_read,
    .bank_address,
    .bank_data,
    .vec_valid,
    .vec_data,
    .vec_chan,
    .vec_spec,
    .vec_block,
    .blk_start,
    .blk_number,
    .flag_valid,
    .flag_count,
    .ecc_corrected,
    .ecc_uncorrectable
  );

endmodule
