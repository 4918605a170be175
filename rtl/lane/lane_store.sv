// Frame store shared by the four lanes of a group. The lanes put their words
// into one memory of (72,64) codewords, a lane a lane clock through one
// encoder, each frame into the slot after the lane's last commit. A commit
// advances the lane's triplicated Gray count, which crosses into the core
// clock. The core side reads the waiting frames a lane a cycle through one
// decoder, and each word leaves the decoder in the cycle whose corner turn takes
// its lane, so one output register serves the four lanes.
module lane_store (
  input  logic        clk_lane,
  input  logic [2:0]  rst_lane_n,
  input  logic [3:0]  put_valid,
  input  logic [63:0] put_data [4],
  input  logic [4:0]  put_index [4],
  input  logic [3:0]  put_commit,

  input  logic        clk_core,
  input  logic [2:0]  rst_core_n,
  output logic [63:0] word,
  output logic [7:0]  word_check,
  output logic [7:0]  word_syndrome,
  output logic        word_first,
  output logic        word_valid,
  output logic        word_corrected,
  output logic        word_uncorrectable
);

  localparam int LAST_WORD = xcorr_pkg::FRAME_WORDS - 1;

  function automatic logic [2:0] to_gray(input logic [2:0] count);
    return count ^ (count >> 1);
  endfunction

  function automatic logic [2:0] from_gray(input logic [2:0] gray);
    return {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  // Resets. The commit counts and their synchronizers leave reset after both
  // domains, the read side after the core domain only.
  logic [2:0] lane_side_n;
  logic [2:0] lane_reset;
  logic [2:0] lane_hold_n;
  logic [2:0] sync_side_n;
  logic [2:0] core_side_n;
  logic       lane_run;
  logic       sync_run;
  logic       core_run;

  for (genvar i = 0; i < 3; i++) begin : g_reset
    logic lane_arst;

    assign lane_arst = !(rst_lane_n[i] & rst_core_n[i]);

    reset_sync_chain u_lane_chain (
      .clk(clk_lane),
      .arst(lane_arst),
      .rst_n(lane_side_n[i])
    );

    // The copy's registers take their reset from a second chain that holds
    // it high, because the first one's output needs an inverter LUT before
    // their set/reset pins, and in the image that LUT sat halfway along a
    // wire across the die. Both chains take the same request, so they leave
    // reset at the same edge, or a clock apart when the request ends close
    // to one, as any two chains may.
    lane_reset_hold u_hold_chain (
      .clk(clk_lane),
      .arst(lane_arst),
      .rst(lane_reset[i])
    );

    assign lane_hold_n[i] = !lane_reset[i];

    reset_sync_chain u_sync_chain (
      .clk(clk_core),
      .arst(!(rst_core_n[i] & rst_lane_n[i])),
      .rst_n(sync_side_n[i])
    );
    reset_sync_chain u_core_chain (
      .clk(clk_core),
      .arst(!rst_core_n[i]),
      .rst_n(core_side_n[i])
    );
  end

  tmr_vote #(.W(1)) u_lane_run (.a(lane_side_n[0]), .b(lane_side_n[1]), .c(lane_side_n[2]), .y(lane_run));
  tmr_vote #(.W(1)) u_sync_run (.a(sync_side_n[0]), .b(sync_side_n[1]), .c(sync_side_n[2]), .y(sync_run));
  tmr_vote #(.W(1)) u_core_run (.a(core_side_n[0]), .b(core_side_n[1]), .c(core_side_n[2]), .y(core_run));

  // address {lane, slot, word}
  logic [71:0] memory [512];

  // Lane side. In its turn a lane's word is taken into the write stage and
  // written on the next lane clock, so a word is in the memory at most four
  // lane clocks after the edge that sees its put_valid. The turn and the
  // stage's lane and slot are triplicated, so one upset cannot move a word
  // into another lane's slots.
  logic [1:0]  put_turn_d [3];
  logic [1:0]  put_turn_v [3];
  logic [1:0]  put_select;
  logic [1:0]  data_select;
  logic [3:0]  field_d [3];
  logic [3:0]  field_v [3];
  logic [3:0]  field;
  logic [3:0]  wanting;
  logic [3:0]  sealing;
  logic        staged;
  logic        staged_commit;
  logic [4:0]  staged_index;
  logic [63:0] staged_data;
  logic [71:0] staged_code;

  tmr_reg #(.W(2)) u_put_turn (.clk(clk_lane), .rst_n(lane_hold_n), .d(put_turn_d), .v(put_turn_v));
  tmr_reg #(.W(4)) u_write_field (.clk(clk_lane), .rst_n(lane_hold_n), .d(field_d), .v(field_v));

  tmr_vote #(.W(2)) u_put_select_vote (.a(put_turn_v[0]), .b(put_turn_v[1]), .c(put_turn_v[2]), .y(put_select));
  tmr_vote #(.W(4)) u_write_field_vote (.a(field_v[0]), .b(field_v[1]), .c(field_v[2]), .y(field));

  // each copy picks the slot from its own view of the turn and the counts
  logic [1:0] slot_seen [3][4];

  for (genvar i = 0; i < 3; i++) begin : g_put_copy
    assign put_turn_d[i] = put_turn_v[i] + 2'd1;
    assign field_d[i] = {put_turn_v[i], slot_seen[i][put_turn_v[i]]};
  end

  // The lane in turn is a lane number registered from the vote a clock
  // ahead, because the copies sit apart and their voter would drive the 69
  // multiplexers of the word and the stage and wait decisions over long
  // wires. It takes the word and its index, stages the lane's put or its
  // waiting one, and releases the lane's wait. An upset there stages another
  // lane's word into the slot of the lane in turn, and spoils a frame of
  // each. The slot and the lane of the commit stay on the voted field.
  always_ff @(posedge clk_lane or negedge lane_run)
    if (!lane_run) data_select <= 2'd0;
    else data_select <= put_select + 2'd1;

  always_ff @(posedge clk_lane or negedge lane_run)
    if (!lane_run) begin
      staged <= 1'b0;
      staged_commit <= 1'b0;
    end else begin
      staged <= wanting[data_select];
      staged_commit <= wanting[data_select] && sealing[data_select];
    end

  always_ff @(posedge clk_lane) begin
    staged_index <= put_index[data_select];
    staged_data <= put_data[data_select];
  end

  secded72_enc u_encode (.data(staged_data), .code(staged_code));

  always_ff @(posedge clk_lane)
    if (staged) memory[{field, staged_index}] <= staged_code;

  // Core side, a lane a core cycle. The read turn steps every cycle from the
  // core reset, two cycles behind the corner turn's, because this side leaves
  // the reset through a two-stage chain and the corner turn through none. A
  // change of either reset path hands every lane's words over in another lane's
  // turn, where the headers' antenna check refuses them. A lane is read in its
  // turn when the issue four cycles earlier was not its own, which keeps a
  // lane's reads eight cycles apart, and the place and the read count move with
  // the read. The memory is read three cycles later, so that the decoded word
  // is handed over six cycles after the issue, in the corner turn's cycle for
  // the lane.
  logic [1:0]  read_turn_d [3];
  logic [1:0]  read_turn_v [3];
  logic [1:0]  read_turn;
  logic [1:0]  read_select;
  logic [3:0]  present;
  logic [3:0]  behind;
  logic [3:0]  rewinding;
  logic [1:0]  read_slot [4];
  logic [4:0]  place [4];
  logic [4:0]  read_place;
  logic [4:0]  next_place;
  logic        starting;
  logic        last;
  logic        free;
  logic        issue;
  logic [2:0]  issued;
  logic [1:0]  issued_slot [3];
  logic [4:0]  issued_place [3];
  logic [71:0] stored;
  logic        stored_valid;
  logic        stored_first;
  logic [71:0] fetched;
  logic        fetched_valid;
  logic        fetched_first;
  logic [63:0] decoder_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [71:0] recomputed;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        syndrome_corrected;
  logic        syndrome_uncorrectable;

  tmr_reg #(.W(2)) u_read_turn (.clk(clk_core), .rst_n(core_side_n), .d(read_turn_d), .v(read_turn_v));

  tmr_vote #(.W(2)) u_read_turn_vote (.a(read_turn_v[0]), .b(read_turn_v[1]), .c(read_turn_v[2]), .y(read_turn));
  tmr_vote #(.W(2)) u_read_select_vote (.a(read_turn_v[0]), .b(read_turn_v[1]), .c(read_turn_v[2]), .y(read_select));

  for (genvar i = 0; i < 3; i++) begin : g_read_turn_copy
    assign read_turn_d[i] = read_turn_v[i] + 2'd1;
  end

  // A frame once begun is read to its end, even through a lane reset or when
  // eight commits behind it bring the counts level again. A new frame waits
  // while the lane's read count is being moved. The counts are compared a
  // cycle ahead of the lane's turn, to keep them off the read's timing.
  logic [1:0] next_turn;
  logic       prepared;
  logic       skip_prepared;

  assign next_turn = read_turn + 2'd1;

  always_ff @(posedge clk_core or negedge core_run)
    if (!core_run) begin
      prepared <= 1'b0;
      skip_prepared <= 1'b0;
    end else begin
      prepared <= place[next_turn] != 5'd0
               || (present[next_turn] && !behind[next_turn] && !rewinding[next_turn]);
      skip_prepared <= place[next_turn] == 5'd0 && behind[next_turn] && !rewinding[next_turn];
    end

  assign read_place = place[read_select];
  assign starting = read_place == 5'd0;
  assign last = read_place >= 5'(LAST_WORD);
  assign next_place = last ? 5'd0 : read_place + 5'd1;
  assign free = !stored_valid;
  assign issue = core_run && free && prepared && (!starting || sync_run);

  // slot and place of the last three issues, the lane follows from the turn
  always_ff @(posedge clk_core) begin
    issued_slot[0] <= read_slot[read_select];
    issued_place[0] <= read_place;
    for (int k = 1; k < 3; k++) begin
      issued_slot[k] <= issued_slot[k - 1];
      issued_place[k] <= issued_place[k - 1];
    end
  end

  // The memory is read every cycle, so the issue decision stays off its enable.
  always_ff @(posedge clk_core)
    stored <= memory[{read_select + 2'd1, issued_slot[2], issued_place[2]}];

  // The decoder's flags are left unused. They are a function of the syndrome
  // alone, which is registered with the word anyway, so we classify the
  // registered syndrome in the next cycle instead and keep the flags off the
  // decoder's depth.
  /* verilator lint_off PINCONNECTEMPTY */
  secded72_dec u_decode (
    .code(fetched),
    .data(decoder_data),
    .corrected(),
    .uncorrectable()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // The syndrome goes with the word, so that the corner turn can correct the
  // check bits as well. Synthesis shares this encoder's sums with the decoder's.
  secded72_enc u_check (.data(fetched[63:0]), .code(recomputed));

  // syndrome classes, from a decoder given the syndrome as check bits of zeros
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] syndrome_flip;
  /* verilator lint_on UNUSEDSIGNAL */

  secded72_dec u_classify (
    .code({word_syndrome, 64'd0}),
    .data(syndrome_flip),
    .corrected(syndrome_corrected),
    .uncorrectable(syndrome_uncorrectable)
  );

  always_ff @(posedge clk_core or negedge core_run)
    if (!core_run) begin
      issued <= '0;
      stored_valid <= 1'b0;
      fetched_valid <= 1'b0;
      word_valid <= 1'b0;
      word_corrected <= 1'b0;
      word_uncorrectable <= 1'b0;
    end else begin
      issued <= {issued[1:0], issue};
      stored_valid <= issued[2];
      fetched_valid <= stored_valid;
      word_valid <= fetched_valid;
      word_corrected <= word_valid && syndrome_corrected;
      word_uncorrectable <= word_valid && syndrome_uncorrectable;
    end

  always_ff @(posedge clk_core) begin
    stored_first <= issued_place[2] == 5'd0;
    fetched <= stored;
    fetched_first <= stored_first;
    word <= decoder_data;
    word_check <= fetched[71:64];
    word_syndrome <= recomputed[71:64] ^ fetched[71:64];
    word_first <= fetched_first;
  end

  for (genvar p = 0; p < 4; p++) begin : g_lane

    // Puts. After a reset the lane's puts count only from its next payload
    // word 1, so a frame cut by the reset is never committed.
    logic arriving;
    logic pending;
    logic pending_commit;
    logic whole;

    assign arriving = put_valid[p] && (whole || put_index[p] == 5'd1);
    assign wanting[p] = arriving || pending;
    assign sealing[p] = arriving ? put_commit[p] : pending_commit;

    always_ff @(posedge clk_lane or negedge lane_run)
      if (!lane_run) begin
        pending <= 1'b0;
        pending_commit <= 1'b0;
        whole <= 1'b0;
      end else begin
        pending <= wanting[p] && data_select != 2'(p);
        pending_commit <= sealing[p];
        if (arriving) whole <= 1'b1;
      end

    // Commit count, advanced by the edge that writes the header. Each copy
    // takes the lane from its own vote of the stage's field.
    logic [2:0] commit_d [3];
    logic [2:0] commit_v [3];

    tmr_reg #(.W(3)) u_commit (.clk(clk_lane), .rst_n(lane_hold_n), .d(commit_d), .v(commit_v));

    for (genvar i = 0; i < 3; i++) begin : g_commit_copy
      logic committing;

      assign committing = staged_commit && field_v[i][3:2] == 2'(p);
      assign commit_d[i] = committing ? to_gray(from_gray(commit_v[i]) + 3'd1) : commit_v[i];
      assign slot_seen[i][p] = 2'(from_gray(commit_v[i]));
    end

    // commit count seen by the core, and read count
    logic [2:0] seen_v [3];
    logic [2:0] read_d [3];
    logic [2:0] read_v [3];
    logic       rewind_d [3];
    logic       rewind_v [3];
    logic [2:0] seen_voted;
    logic [2:0] seen_count;
    logic [2:0] read_count;
    logic       rewind_voted;
    logic       turn;
    logic       idle;

    sync_bits_tmr #(.W(3)) u_commit_sync (.clk(clk_core), .rst_n(sync_side_n), .d(commit_v), .v(seen_v));

    tmr_reg #(.W(3)) u_read (.clk(clk_core), .rst_n(core_side_n), .d(read_d), .v(read_v));
    tmr_reg #(.W(1)) u_rewind (.clk(clk_core), .rst_n(core_side_n), .d(rewind_d), .v(rewind_v));

    tmr_vote #(.W(3)) u_seen_vote (.a(seen_v[0]), .b(seen_v[1]), .c(seen_v[2]), .y(seen_voted));
    tmr_vote #(.W(3)) u_read_vote (.a(read_v[0]), .b(read_v[1]), .c(read_v[2]), .y(read_count));
    tmr_vote #(.W(1)) u_rewind_vote (.a(rewind_v[0]), .b(rewind_v[1]), .c(rewind_v[2]), .y(rewind_voted));

    // With four or more frames waiting at the start of a frame, the oldest
    // slots may already hold newer words, so the read count moves to the
    // newest frame in the lane's turn. A lane reset returns the read count to
    // 0 with the commit count, once no frame of the lane is being read.
    assign seen_count = from_gray(seen_voted);
    assign present[p] = seen_count != read_count;
    assign behind[p] = seen_count - read_count >= 3'd4;
    assign rewinding[p] = rewind_voted || !sync_run;
    assign read_slot[p] = read_count[1:0];

    assign turn = read_turn == 2'(p);
    assign idle = place[p] == 5'd0;

    // Each copy of the read count moves on its own votes of the turn and the
    // commit count and on its own resets.
    for (genvar i = 0; i < 3; i++) begin : g_read_copy
      logic own_turn;
      logic own_skipping;
      logic own_ending;
      logic rewind_now;

      assign own_turn = read_turn_v[i] == 2'(p);
      assign own_skipping = core_side_n[i] && own_turn && skip_prepared && sync_side_n[i];
      assign own_ending = core_side_n[i] && own_turn && place[p] >= 5'(LAST_WORD) && free;
      assign rewind_now = (rewind_v[i] || !sync_side_n[i]) && idle;
      assign rewind_d[i] = (rewind_v[i] || !sync_side_n[i]) && !idle;
      assign read_d[i] = rewind_now ? 3'd0
                       : own_skipping ? from_gray(seen_v[i]) - 3'd1
                       : own_ending ? read_v[i] + 3'd1 : read_v[i];
    end

    always_ff @(posedge clk_core or negedge core_run)
      if (!core_run) place[p] <= 5'd0;
      else if (issue && turn) place[p] <= next_place;
  end

endmodule

// A reset_sync_chain whose output is high in reset
module lane_reset_hold #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic arst,
  output logic rst
);

  logic [STAGES-1:0] stage;

  // configuration leaves every stage set, so the copy starts in reset
  initial stage = '1;

  // The stages are kept, because the groups of a side share their requests
  // and synthesis would otherwise drive two groups' copies from one chain.
  (* keep *)
  always_ff @(posedge clk or posedge arst)
    if (arst) stage <= '1;
    else stage <= {stage[STAGES-2:0], 1'b0};

  assign rst = stage[STAGES-1];

endmodule
