// Asynchronous FIFO of (72,64) codewords in LUT RAM.
//
// The writer encodes each word into LUT RAM and the reader decodes it through a
// two-stage output pipeline. The pointers, their Gray copies and both
// synchronizer chains are triplicated, so an upset in any of them is voted away.
// With FRAMED set the pointer seen by the reader walks one step per write clock
// towards the last commit, which keeps it a one-bit-per-step Gray code however
// long the frame, and the writer may fill the frame's first slot last. Without
// DECODE the reader gets the codeword as stored and decodes it elsewhere. A
// reset of either side empties the FIFO and holds both sides.
module async_fifo #(
  parameter int DEPTH = 32,
  parameter bit FRAMED = 1'b0,
  parameter bit DECODE = 1'b1
) (
  input  logic        wr_clk,
  input  logic [2:0]  wr_rst_n,
  input  logic        wr_valid,
  output logic        wr_ready,
  input  logic [63:0] wr_data,
  input  logic        wr_first,
  input  logic        wr_commit,
  input  logic        wr_abort,

  input  logic        rd_clk,
  input  logic [2:0]  rd_rst_n,
  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [63:0] rd_data,
  output logic [7:0]  rd_check,
  output logic        rd_corrected,
  output logic        rd_uncorrectable
);

  localparam int AW = $clog2(DEPTH);
  localparam int PW = AW + 1;

  if (DEPTH != 16 && DEPTH != 32 && DEPTH != 64) begin : g_depth_check
    $error("async_fifo DEPTH must be 16, 32 or 64");
  end

  function automatic logic [PW-1:0] to_gray(input logic [PW-1:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [PW-1:0] from_gray(input logic [PW-1:0] g);
    logic [PW-1:0] b;
    b[PW-1] = g[PW-1];
    for (int k = PW - 2; k >= 0; k--)
      b[k] = b[k+1] ^ g[k];
    return b;
  endfunction

  // side resets, each held by the other side too
  logic [2:0] wr_side_n;
  logic [2:0] rd_side_n;
  logic       wr_run;
  logic       rd_run;

  for (genvar i = 0; i < 3; i++) begin : g_reset
    reset_sync_chain u_wr_chain (
      .clk(wr_clk),
      .arst(!(wr_rst_n[i] & rd_rst_n[i])),
      .rst_n(wr_side_n[i])
    );
    reset_sync_chain u_rd_chain (
      .clk(rd_clk),
      .arst(!(rd_rst_n[i] & wr_rst_n[i])),
      .rst_n(rd_side_n[i])
    );
  end

  tmr_vote #(.W(1)) u_wr_run (.a(wr_side_n[0]), .b(wr_side_n[1]), .c(wr_side_n[2]), .y(wr_run));
  tmr_vote #(.W(1)) u_rd_run (.a(rd_side_n[0]), .b(rd_side_n[1]), .c(rd_side_n[2]), .y(rd_run));

  // Storage. The write is registered once on its way to the LUT RAM, so its
  // enable has a whole cycle to fan out, and the pointer seen by the reader
  // moves on the edge that writes the RAM, never before.
  logic [71:0]   ram [DEPTH];
  logic [71:0]   wr_code;
  logic [71:0]   stage_code;
  logic [AW-1:0] stage_addr;
  logic          stage_write;
  logic [71:0]   ram_word;
  logic [AW-1:0] wr_addr;
  logic [AW-1:0] first_addr;
  logic [AW-1:0] rd_addr;
  logic          wr_push;
  logic          wr_fill;

  secded72_enc u_enc (.data(wr_data), .code(wr_code));

  always_ff @(posedge wr_clk) begin
    stage_code <= wr_code;
    stage_addr <= wr_fill ? first_addr : wr_addr;
  end

  always_ff @(posedge wr_clk or negedge wr_run)
    if (!wr_run) stage_write <= 1'b0;
    else stage_write <= wr_push || wr_fill;

  always_ff @(posedge wr_clk)
    if (stage_write) ram[stage_addr] <= stage_code;

  assign ram_word = ram[rd_addr];

  // write pointer
  logic [PW-1:0] wr_bin_d [3];
  logic [PW-1:0] wr_bin_v [3];
  logic [PW-1:0] pub_gray_d [3];
  logic [PW-1:0] pub_gray_v [3];
  logic [PW-1:0] rd_seen_d [3];
  logic [PW-1:0] rd_seen_v [3];
  logic [PW-1:0] rd_gray_wr [3];
  logic          full_d [3];
  logic          full_v [3];
  logic          over_d [3];
  logic          over_v [3];
  logic          full;
  logic [2:0]    push;

  tmr_reg #(.W(PW)) u_wr_bin (.clk(wr_clk), .rst_n(wr_side_n), .d(wr_bin_d), .v(wr_bin_v));
  tmr_reg #(.W(PW)) u_pub_gray (.clk(wr_clk), .rst_n(wr_side_n), .d(pub_gray_d), .v(pub_gray_v));
  tmr_reg #(.W(1)) u_full (.clk(wr_clk), .rst_n(wr_side_n), .d(full_d), .v(full_v));
  tmr_reg #(.W(1)) u_over (.clk(wr_clk), .rst_n(wr_side_n), .d(over_d), .v(over_v));

  tmr_vote #(.W(AW)) u_wr_addr (
    .a(wr_bin_v[0][AW-1:0]),
    .b(wr_bin_v[1][AW-1:0]),
    .c(wr_bin_v[2][AW-1:0]),
    .y(wr_addr)
  );
  tmr_vote #(.W(1)) u_full_vote (.a(full_v[0]), .b(full_v[1]), .c(full_v[2]), .y(full));

  // a fill writes the frame's first slot and is no push
  logic appending;

  assign appending = wr_valid && !(FRAMED && wr_first);
  assign wr_ready = wr_run && !full;
  assign wr_push = appending && wr_ready;

  // read pointer into the write domain, then to binary
  logic [PW-1:0] rd_gray_v [3];

  sync_bits_tmr #(.W(PW)) u_rd_sync (
    .clk(wr_clk),
    .rst_n(wr_side_n),
    .d(rd_gray_v),
    .v(rd_gray_wr)
  );

  tmr_reg #(.W(PW)) u_rd_seen (.clk(wr_clk), .rst_n(wr_side_n), .d(rd_seen_d), .v(rd_seen_v));

  // Full compares the words after this edge with DEPTH against the read pointer
  // just synchronized, in Gray code, where a pointer DEPTH ahead differs in its
  // two top bits. It is never late and frees space the edge after the
  // synchronizer. More than DEPTH words counted against the read pointer seen
  // an edge earlier, itself registered (u_over), keep the flag set. That stops
  // a writer whose pointer ran past DEPTH and never holds in normal traffic.
  for (genvar i = 0; i < 3; i++) begin : g_full
    logic [PW-1:0] limit;
    logic [PW-1:0] after;
    logic [PW-1:0] used;

    assign rd_seen_d[i] = from_gray(rd_gray_wr[i]);
    assign push[i] = appending && wr_side_n[i] && !full_v[i];
    assign limit = {~rd_gray_wr[i][PW-1:PW-2], rd_gray_wr[i][PW-3:0]};
    assign after = push[i] ? to_gray(wr_bin_v[i] + 1'b1) : to_gray(wr_bin_v[i]);
    assign used = wr_bin_v[i] - rd_seen_v[i];
    assign over_d[i] = used[AW] && used[AW-1:0] != '0;
    assign full_d[i] = after == limit || over_v[i];
  end

  if (FRAMED) begin : g_framed
    logic [PW-1:0] commit_d [3];
    logic [PW-1:0] commit_v [3];
    logic [PW-1:0] pub_bin_d [3];
    logic [PW-1:0] pub_bin_v [3];
    logic          drop;
    logic          keep;

    tmr_reg #(.W(PW)) u_commit (.clk(wr_clk), .rst_n(wr_side_n), .d(commit_d), .v(commit_v));
    tmr_reg #(.W(PW)) u_pub_bin (.clk(wr_clk), .rst_n(wr_side_n), .d(pub_bin_d), .v(pub_bin_v));

    // abort wins over commit
    assign drop = wr_abort;
    assign keep = wr_commit && !wr_abort;

    // The first slot of the open frame is the one after the last commit. A
    // fill needs no room, since the frame's first word took the slot.
    assign wr_fill = wr_valid && wr_first && wr_run;

    tmr_vote #(.W(AW)) u_first_addr (
      .a(commit_v[0][AW-1:0]),
      .b(commit_v[1][AW-1:0]),
      .c(commit_v[2][AW-1:0]),
      .y(first_addr)
    );

    for (genvar i = 0; i < 3; i++) begin : g_copy
      logic [PW-1:0] written;
      logic [PW-1:0] pub_next;
      logic          step;

      assign written = push[i] ? wr_bin_v[i] + 1'b1 : wr_bin_v[i];
      assign wr_bin_d[i] = drop ? commit_v[i] : written;
      assign commit_d[i] = keep ? written : commit_v[i];

      // increments prepared from the registers, chosen late
      assign pub_next = pub_bin_v[i] + 1'b1;
      assign step = pub_bin_v[i] != commit_v[i];
      assign pub_bin_d[i] = step ? pub_next : pub_bin_v[i];
      assign pub_gray_d[i] = step ? to_gray(pub_next) : pub_gray_v[i];
    end
  end else begin : g_plain
    logic unused_frame;

    assign unused_frame = wr_commit | wr_abort | wr_first;
    assign wr_fill = 1'b0;
    assign first_addr = '0;

    for (genvar i = 0; i < 3; i++) begin : g_copy
      assign wr_bin_d[i] = push[i] ? wr_bin_v[i] + 1'b1 : wr_bin_v[i];
      assign pub_gray_d[i] = to_gray(wr_bin_v[i]);
    end
  end

  // write pointer into the read domain
  logic [PW-1:0] wr_gray_rd [3];

  sync_bits_tmr #(.W(PW)) u_wr_sync (
    .clk(rd_clk),
    .rst_n(rd_side_n),
    .d(pub_gray_v),
    .v(wr_gray_rd)
  );

  // Read pointer. The word-present flag is a register that compares the next
  // pointer with the write pointer as seen now, so it may lag a new word by a
  // cycle but never reports a word that is not there. The pointer sent to the
  // writer (u_rd_gray) stays behind the words in the output pipeline, so they
  // keep their slots until they are taken and the FIFO holds DEPTH words in all.
  logic [PW-1:0] rd_bin_d [3];
  logic [PW-1:0] rd_bin_v [3];
  logic [PW-1:0] rd_gray_d [3];
  logic          present_d [3];
  logic          present_v [3];
  logic          present;
  logic          fetch;
  logic          fetch_slot;
  logic [1:0]    held;
  logic          leave;

  tmr_reg #(.W(PW)) u_rd_bin (.clk(rd_clk), .rst_n(rd_side_n), .d(rd_bin_d), .v(rd_bin_v));
  tmr_reg #(.W(PW)) u_rd_gray (.clk(rd_clk), .rst_n(rd_side_n), .d(rd_gray_d), .v(rd_gray_v));
  tmr_reg #(.W(1)) u_present (.clk(rd_clk), .rst_n(rd_side_n), .d(present_d), .v(present_v));

  tmr_vote #(.W(AW)) u_rd_addr (
    .a(rd_bin_v[0][AW-1:0]),
    .b(rd_bin_v[1][AW-1:0]),
    .c(rd_bin_v[2][AW-1:0]),
    .y(rd_addr)
  );
  tmr_vote #(.W(1)) u_present_vote (.a(present_v[0]), .b(present_v[1]), .c(present_v[2]), .y(present));

  for (genvar i = 0; i < 3; i++) begin : g_rd_copy
    logic [PW-1:0] rd_next;
    logic [PW-1:0] released;
    logic          take;

    assign rd_next = rd_bin_v[i] + 1'b1;
    assign take = rd_side_n[i] && present_v[i] && fetch_slot;
    assign rd_bin_d[i] = take ? rd_next : rd_bin_v[i];
    assign present_d[i] = take ? to_gray(rd_next) != wr_gray_rd[i] : to_gray(rd_bin_v[i]) != wr_gray_rd[i];

    // released slots, one more for the word taken at this edge
    assign released = rd_bin_v[i] - PW'(held);
    assign rd_gray_d[i] = leave ? to_gray(released + 1'b1) : to_gray(released);
  end

  // output pipeline: fetched codeword, then decoded word
  logic [71:0] fetched;
  logic        fetched_valid;
  logic        advance;

  assign fetch_slot = !fetched_valid || advance;
  assign fetch = rd_run && present && fetch_slot;

  always_ff @(posedge rd_clk)
    if (fetch) fetched <= ram_word;

  always_ff @(posedge rd_clk or negedge rd_run)
    if (!rd_run) fetched_valid <= 1'b0;
    else if (fetch) fetched_valid <= 1'b1;
    else if (advance) fetched_valid <= 1'b0;

  if (DECODE) begin : g_decode
    logic [63:0] decoded;
    logic        decoded_corrected;
    logic        decoded_uncorrectable;
    logic        out_corrected;
    logic        out_uncorrectable;
    logic        out_valid;

    assign advance = fetched_valid && (!out_valid || rd_ready);

    secded72_dec u_dec (
      .code(fetched),
      .data(decoded),
      .corrected(decoded_corrected),
      .uncorrectable(decoded_uncorrectable)
    );

    always_ff @(posedge rd_clk)
      if (advance) begin
        rd_data <= decoded;
        out_corrected <= decoded_corrected;
        out_uncorrectable <= decoded_uncorrectable;
      end

    always_ff @(posedge rd_clk or negedge rd_run)
      if (!rd_run) begin
        out_valid <= 1'b0;
        rd_corrected <= 1'b0;
        rd_uncorrectable <= 1'b0;
      end else begin
        if (advance) out_valid <= 1'b1;
        else if (rd_ready) out_valid <= 1'b0;

        rd_corrected <= out_valid && rd_ready && out_corrected;
        rd_uncorrectable <= out_valid && rd_ready && out_uncorrectable;
      end

    assign held = 2'(fetched_valid) + 2'(out_valid);
    assign leave = out_valid && rd_ready;
    assign rd_valid = out_valid;
    assign rd_check = 8'd0;
  end else begin : g_raw
    assign advance = fetched_valid && rd_ready;
    assign held = 2'(fetched_valid);
    assign leave = advance;
    assign rd_valid = fetched_valid;
    assign rd_data = fetched[63:0];
    assign rd_check = fetched[71:64];
    assign rd_corrected = 1'b0;
    assign rd_uncorrectable = 1'b0;
  end

endmodule
