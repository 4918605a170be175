// Frame store shared by the four lanes of a group. The lanes put their words
// into one memory of (72,64) codewords, a lane a lane clock through one
// encoder, each frame into the slot after the lane's last commit. A commit
// advances the lane's triplicated Gray count, which crosses into the core
// clock, and the core side reads the waiting frames a lane a cycle through one
// decoder into a word register per lane.
module lane_store (
  input  logic        clk_lane,
  input  logic [2:0]  rst_lane_n,
  input  logic [3:0]  put_valid,
  input  logic [63:0] put_data [4],
  input  logic [4:0]  put_index [4],
  input  logic [3:0]  put_commit,

  input  logic        clk_core,
  input  logic [2:0]  rst_core_n,
  output logic [63:0] word [4],
  output logic [3:0]  word_first,
  output logic [3:0]  word_valid,
  input  logic [3:0]  word_ready,
  output logic [3:0]  word_corrected,
  output logic [3:0]  word_uncorrectable
);

  localparam int LAST_WORD = xcorr_pkg::FRAME_WORDS - 1;

  function automatic logic [2:0] to_gray(input logic [2:0] count);
    return count ^ (count >> 1);
  endfunction

  function automatic logic [2:0] from_gray(input logic [2:0] gray);
    return {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  // side resets, each held by the other side too
  logic [2:0] lane_side_n;
  logic [2:0] core_side_n;
  logic       lane_run;
  logic       core_run;

  for (genvar i = 0; i < 3; i++) begin : g_reset
    reset_sync_chain u_lane_chain (
      .clk(clk_lane),
      .arst_n(rst_lane_n[i] & rst_core_n[i]),
      .rst_n(lane_side_n[i])
    );
    reset_sync_chain u_core_chain (
      .clk(clk_core),
      .arst_n(rst_core_n[i] & rst_lane_n[i]),
      .rst_n(core_side_n[i])
    );
  end

  tmr_vote #(.W(1)) u_lane_run (.a(lane_side_n[0]), .b(lane_side_n[1]), .c(lane_side_n[2]), .y(lane_run));
  tmr_vote #(.W(1)) u_core_run (.a(core_side_n[0]), .b(core_side_n[1]), .c(core_side_n[2]), .y(core_run));

  // address {lane, slot, word}
  logic [71:0] memory [512];

  // Lane side. In its turn a lane's word is taken into the write stage and
  // written on the next lane clock, so a word is in the memory at most four
  // lane clocks after the edge that sees its put_valid.
  logic [1:0]  put_turn;
  logic [3:0]  taking;
  logic [3:0]  closing;
  logic [1:0]  write_slot [4];
  logic        staged;
  logic        staged_commit;
  logic [1:0]  staged_lane;
  logic [8:0]  staged_address;
  logic [63:0] staged_data;
  logic [71:0] staged_code;

  always_ff @(posedge clk_lane or negedge lane_run)
    if (!lane_run) begin
      put_turn <= 2'd0;
      staged <= 1'b0;
      staged_commit <= 1'b0;
    end else begin
      put_turn <= put_turn + 2'd1;
      staged <= |taking;
      staged_commit <= |closing;
    end

  always_ff @(posedge clk_lane) begin
    staged_lane <= put_turn;
    staged_address <= {put_turn, write_slot[put_turn], put_index[put_turn]};
    staged_data <= put_data[put_turn];
  end

  secded72_enc u_encode (.data(staged_data), .code(staged_code));

  always_ff @(posedge clk_lane)
    if (staged) memory[staged_address] <= staged_code;

  // Core side, a lane a core cycle: the read, the fetch register, the decoder
  // and its register, then the lane's word register. A word that finds the
  // word register still full is read again in the lane's next turn, which
  // comes just after the place of the word is updated.
  logic [1:0]  read_turn;
  logic [3:0]  present;
  logic [3:0]  behind;
  logic [1:0]  read_slot [4];
  logic [4:0]  place [4];
  logic [4:0]  read_place;
  logic        starting;
  logic        issue;
  logic [71:0] stored;
  logic        issued;
  logic [1:0]  issued_lane;
  logic        issued_first;
  logic        issued_last;
  logic [4:0]  issued_next;
  logic [71:0] fetched;
  logic        fetched_valid;
  logic [1:0]  fetched_lane;
  logic        fetched_first;
  logic        fetched_last;
  logic [4:0]  fetched_next;
  logic [63:0] decoder_data;
  logic        decoder_corrected;
  logic        decoder_uncorrectable;
  logic [63:0] decoded_data;
  logic        decoded_corrected;
  logic        decoded_uncorrectable;
  logic        decoded_valid;
  logic [1:0]  decoded_lane;
  logic        decoded_first;
  logic        decoded_last;
  logic [4:0]  decoded_next;

  always_ff @(posedge clk_core or negedge core_run)
    if (!core_run) read_turn <= 2'd0;
    else read_turn <= read_turn + 2'd1;

  // A frame once begun is read to its end, even when eight commits behind it
  // bring the counts level again. A lane too far behind reads nothing in the
  // turn that moves its read count.
  assign read_place = place[read_turn];
  assign starting = read_place == 5'd0;
  assign issue = core_run && (present[read_turn] || !starting) && !(starting && behind[read_turn]);

  always_ff @(posedge clk_core)
    if (issue) stored <= memory[{read_turn, read_slot[read_turn], read_place}];

  secded72_dec u_decode (
    .code(fetched),
    .data(decoder_data),
    .corrected(decoder_corrected),
    .uncorrectable(decoder_uncorrectable)
  );

  always_ff @(posedge clk_core or negedge core_run)
    if (!core_run) begin
      issued <= 1'b0;
      fetched_valid <= 1'b0;
      decoded_valid <= 1'b0;
    end else begin
      issued <= issue;
      fetched_valid <= issued;
      decoded_valid <= fetched_valid;
    end

  // the place after the word travels with it
  always_ff @(posedge clk_core) begin
    issued_lane <= read_turn;
    issued_first <= starting;
    issued_last <= read_place >= 5'(LAST_WORD);
    issued_next <= read_place >= 5'(LAST_WORD) ? 5'd0 : read_place + 5'd1;

    fetched <= stored;
    fetched_lane <= issued_lane;
    fetched_first <= issued_first;
    fetched_last <= issued_last;
    fetched_next <= issued_next;

    decoded_data <= decoder_data;
    decoded_corrected <= decoder_corrected;
    decoded_uncorrectable <= decoder_uncorrectable;
    decoded_lane <= fetched_lane;
    decoded_first <= fetched_first;
    decoded_last <= fetched_last;
    decoded_next <= fetched_next;
  end

  for (genvar p = 0; p < 4; p++) begin : g_lane

    // puts
    logic arriving;
    logic commit_now;
    logic pending;
    logic pending_commit;
    logic whole;

    assign arriving = put_valid[p];
    assign commit_now = put_commit[p] && put_index[p] == 5'd0 && whole;
    assign taking[p] = put_turn == 2'(p) && (arriving || pending);
    assign closing[p] = taking[p] && (arriving ? commit_now : pending_commit);

    // A commit counts only for a frame whose payload word 1 came after the
    // reset, so a frame cut by a reset of either side is never shown.
    always_ff @(posedge clk_lane or negedge lane_run)
      if (!lane_run) begin
        pending <= 1'b0;
        pending_commit <= 1'b0;
        whole <= 1'b0;
      end else begin
        pending <= (arriving || pending) && !taking[p];
        if (arriving) pending_commit <= commit_now;
        if (arriving && put_index[p] == 5'd1) whole <= 1'b1;
      end

    // commit count, advanced by the edge that writes the header
    logic       committing;
    logic [2:0] commit_d [3];
    logic [2:0] commit_v [3];
    logic [2:0] commit_voted;

    assign committing = staged_commit && staged_lane == 2'(p);

    tmr_reg #(.W(3)) u_commit (.clk(clk_lane), .rst_n(lane_side_n), .d(commit_d), .v(commit_v));

    for (genvar i = 0; i < 3; i++) begin : g_commit_copy
      assign commit_d[i] = committing ? to_gray(from_gray(commit_v[i]) + 3'd1) : commit_v[i];
    end

    tmr_vote #(.W(3)) u_commit_vote (.a(commit_v[0]), .b(commit_v[1]), .c(commit_v[2]), .y(commit_voted));

    assign write_slot[p] = 2'(from_gray(commit_voted));

    // commit count seen by the core, and read count
    logic [2:0] seen_v [3];
    logic [2:0] read_d [3];
    logic [2:0] read_v [3];
    logic [2:0] seen_voted;
    logic [2:0] seen_count;
    logic [2:0] read_count;
    logic       ending;

    sync_bits_tmr #(.W(3)) u_commit_sync (.clk(clk_core), .rst_n(core_side_n), .d(commit_v), .v(seen_v));

    tmr_reg #(.W(3)) u_read (.clk(clk_core), .rst_n(core_side_n), .d(read_d), .v(read_v));

    tmr_vote #(.W(3)) u_seen_vote (.a(seen_v[0]), .b(seen_v[1]), .c(seen_v[2]), .y(seen_voted));
    tmr_vote #(.W(3)) u_read_vote (.a(read_v[0]), .b(read_v[1]), .c(read_v[2]), .y(read_count));

    // With four or more frames waiting at the start of a frame, the oldest
    // slots may already hold newer words, so the read count moves to the
    // newest frame in the lane's turn.
    logic skipping;

    assign seen_count = from_gray(seen_voted);
    assign present[p] = seen_count != read_count;
    assign behind[p] = seen_count - read_count >= 3'd4;
    assign skipping = core_run && read_turn == 2'(p) && starting && behind[p];
    assign read_slot[p] = read_count[1:0];

    for (genvar i = 0; i < 3; i++) begin : g_read_copy
      assign read_d[i] = skipping ? seen_count - 3'd1 : ending ? read_v[i] + 3'd1 : read_v[i];
    end

    // word register
    logic load;
    logic held_corrected;
    logic held_uncorrectable;

    assign load = decoded_valid && decoded_lane == 2'(p) && (!word_valid[p] || word_ready[p]);
    assign ending = load && decoded_last;

    always_ff @(posedge clk_core)
      if (load) begin
        word[p] <= decoded_data;
        held_corrected <= decoded_corrected;
        held_uncorrectable <= decoded_uncorrectable;
      end

    always_ff @(posedge clk_core or negedge core_run)
      if (!core_run) begin
        word_valid[p] <= 1'b0;
        word_first[p] <= 1'b0;
        word_corrected[p] <= 1'b0;
        word_uncorrectable[p] <= 1'b0;
        place[p] <= 5'd0;
      end else begin
        if (load) word_valid[p] <= 1'b1;
        else if (word_ready[p]) word_valid[p] <= 1'b0;

        if (load) begin
          word_first[p] <= decoded_first;
          place[p] <= decoded_next;
        end

        word_corrected[p] <= word_valid[p] && word_ready[p] && held_corrected;
        word_uncorrectable[p] <= word_valid[p] && word_ready[p] && held_uncorrectable;
      end
  end

endmodule
