// Short-integration plane and drain. Three rows hold the short sums and update
// them from the array. Two drain lanes, one per SRAM, read finished short
// integrations in product order through one shared read path, which takes a
// row group's read port only in cycles its update leaves free, so the array
// never waits. Each word is decoded, and crosses the lane's FIFO as a codeword.
module plane
  import xcorr_pkg::*;
(
  input  logic              clk,
  input  logic [2:0]        rst_n,
  input  logic              rst_n_voted,

  // array rows
  input  logic              acc_valid [NUM_ROW],
  input  logic [5:0]        acc_chan [NUM_ROW],
  input  logic [3:0]        acc_block [NUM_ROW],
  input  logic [6:0]        acc_word [NUM_ROW],
  input  logic signed [11:0] acc_re0 [NUM_ROW],
  input  logic signed [11:0] acc_im0 [NUM_ROW],
  input  logic signed [11:0] acc_re1 [NUM_ROW],
  input  logic signed [11:0] acc_im1 [NUM_ROW],

  // timebase, RUN and dumps
  input  logic              blk_start,
  input  logic              run,
  // grid numbers are compared in their low bits only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [BLOCK_W-1:0] blk_number,
  input  logic [15:0]       dump_now,
  input  logic              dump_open_now,
  input  logic              dump_open_before,
  input  logic              dump_from_start_now,
  input  logic              dump_from_start_before,
  input  logic              epoch_load,
  input  logic [3:0]        epoch_block,
  input  logic              epoch_begin,
  input  logic              dump_close,
  input  logic              dump_close_last,
  input  logic [BLOCK_W-5:0] dump_start_now,
  input  logic [BLOCK_W-5:0] dump_start_before,
  input  logic [BLOCK_W-5:0] dump_end_now,
  input  logic [BLOCK_W-5:0] dump_end_before,
  /* verilator lint_on UNUSEDSIGNAL */

  // SRAM controllers
  output logic              drain_valid [2],
  output logic [63:0]       drain_data [2],
  input  logic              drain_ready [2],

  // drain losses to the dump counts
  output logic              loss_valid [2],
  output logic [5:0]        loss_chan [2],
  output logic              loss_parity [2],
  output logic              loss_high [2],
  input  logic              loss_taken [2],

  // decoder events: rows 0 to 2, drain reads, lane 0 and lane 1 outputs
  output logic [5:0]        corrected,
  output logic [5:0]        uncorrectable
);

  // Grid numbers are compared modulo 2^NEAR_W. A finishing short integration
  // lies within the two dumps in flight, and a dump is at most 15,322 short
  // integrations long, so every difference fits in NEAR_W - 1 bits.
  localparam int NEAR_W = 16;

  // rows
  logic        drain_read [NUM_ROW];
  logic [1:0]  drain_group;
  logic [10:0] drain_address;
  logic [2:0]  busy_next [NUM_ROW];
  logic [71:0] drain_word [NUM_ROW][3];
  logic        load_valid [NUM_ROW];
  logic [5:0]  load_chan [NUM_ROW];
  logic        ending [NUM_ROW];
  logic [5:0]  ending_chan [NUM_ROW];
  logic        end_valid [NUM_ROW];
  logic [5:0]  end_chan [NUM_ROW];
  logic        bad_valid [NUM_ROW];
  logic [5:0]  bad_chan [NUM_ROW];

  for (genvar r = 0; r < NUM_ROW; r++) begin : g_row
    logic [71:0] row_word [3];

    for (genvar g = 0; g < 3; g++) begin : g_word
      assign drain_word[r][g] = row_word[g];
    end

    plane_row u_row (
      .clk,
      .rst_n(rst_n_voted),
      .acc_valid(acc_valid[r]),
      .acc_chan(acc_chan[r]),
      .acc_block(acc_block[r]),
      .acc_word(acc_word[r]),
      .acc_re0(acc_re0[r]),
      .acc_im0(acc_im0[r]),
      .acc_re1(acc_re1[r]),
      .acc_im1(acc_im1[r]),
      .epoch_load,
      .epoch_block,
      .drain_read(drain_read[r]),
      .drain_group,
      .drain_address,
      .busy_next(busy_next[r]),
      .drain_word(row_word),
      .load_valid(load_valid[r]),
      .load_chan(load_chan[r]),
      .ending(ending[r]),
      .ending_chan(ending_chan[r]),
      .bad_valid(bad_valid[r]),
      .bad_chan(bad_chan[r]),
      .corrected(corrected[r]),
      .uncorrectable(uncorrectable[r])
    );
  end

  // Sequencer outputs, registered where they arrive. They change only in
  // the first 60 or so cycles after a block start, and the first short
  // integration of a block finishes about 215 cycles after it, so the lag of
  // a cycle never meets a finish. These registers are datapath like the
  // finish stages they feed, except the epoch start, which clears every
  // mark and is triplicated.
  logic              epoch_begin_copy [3], epoch_begun_copy [3];
  logic              epoch_begun;

  assign epoch_begin_copy = '{epoch_begin, epoch_begin, epoch_begin};

  tmr_reg #(.W(1)) u_epoch_begun (.clk, .rst_n, .d(epoch_begin_copy), .v(epoch_begun_copy));
  tmr_vote #(.W(1)) u_epoch_begun_vote (
    .a(epoch_begun_copy[0]), .b(epoch_begun_copy[1]), .c(epoch_begun_copy[2]), .y(epoch_begun)
  );

  logic              open_now, open_before, from_start_now, from_start_before;
  logic [NEAR_W-1:0] start_now, start_before, end_now, end_before;

  always_ff @(posedge clk) begin
    open_now <= dump_open_now;
    open_before <= dump_open_before;
    from_start_now <= dump_from_start_now;
    from_start_before <= dump_from_start_before;
    start_now <= dump_start_now[NEAR_W-1:0];
    start_before <= dump_start_before[NEAR_W-1:0];
    end_now <= dump_end_now[NEAR_W-1:0];
    end_before <= dump_end_before[NEAR_W-1:0];
  end

  // Queued short integrations keep the low two bits of their dump, which is
  // the one integrating or one of the three before it. A header takes the
  // high bits of the dump integrating, less one when its low bits are above
  // those of the dump integrating. These registers are datapath: an upset
  // spoils the dump field of a header, whose buffer bit comes from the lane's
  // own state.
  logic [1:0]  dump_low, dump_low_previous;
  logic [13:0] dump_high, dump_high_before;

  always_ff @(posedge clk) begin
    dump_low <= dump_now[1:0];
    dump_low_previous <= dump_low;
    dump_high <= dump_now[15:2];
    dump_high_before <= dump_now[15:2] - 14'd1;
  end

  // The rows' end events leave a cycle early and are registered again here,
  // because rows 0 and 2 sit far apart and far from the finish stages.
  always_ff @(posedge clk or negedge rst_n_voted)
    if (!rst_n_voted) begin
      for (int r = 0; r < NUM_ROW; r++) end_valid[r] <= 1'b0;
    end else begin
      for (int r = 0; r < NUM_ROW; r++) end_valid[r] <= ending[r];
    end

  always_ff @(posedge clk)
    for (int r = 0; r < NUM_ROW; r++) end_chan[r] <= ending_chan[r];

  // finished short integrations: grid number of the first block, then its dump
  logic             finish1_valid;
  logic [2:0]       finish1_rows;
  logic [5:0]       finish1_chan;
  logic [NEAR_W-1:0] finish1_grid;
  logic             finish2_valid;
  logic             finish2_fresh;
  logic [2:0]       finish2_rows;
  logic [5:0]       finish2_chan;
  logic [NEAR_W-1:0] finish2_grid;
  logic             finish3_valid;
  logic [2:0]       finish3_rows;
  logic [5:0]       finish3_chan;
  logic             finish3_in_dump;
  logic             finish3_first;
  logic             finish3_last;
  logic [1:0]       finish3_dump;
  logic             finish3_bad;
  logic             finish3_started;
  logic             finish3_now;

  logic [5:0] finish_pick;
  logic [2:0] finish_rows;
  logic [3:0] block_back;
  logic [4:0] first_back;

  always_comb begin
    finish_pick = end_valid[0] ? end_chan[0] : end_valid[1] ? end_chan[1] : end_chan[2];
    for (int r = 0; r < NUM_ROW; r++) finish_rows[r] = end_valid[r] && end_chan[r] == finish_pick;
    block_back = blk_number[3:0] - (finish_pick[3:0] - 4'd1);
    first_back = 5'(block_back) + 5'(SI_BLOCKS - 1);
  end

  always_ff @(posedge clk or negedge rst_n_voted)
    if (!rst_n_voted) begin
      finish1_valid <= 1'b0;
      finish2_valid <= 1'b0;
      finish3_valid <= 1'b0;
    end else begin
      finish1_valid <= |finish_rows;
      finish2_valid <= finish1_valid;
      finish3_valid <= finish2_valid;
    end

  // The first short integration of each channel after an epoch starts runs
  // from the start block and belongs to the dump opened there. Like the marks
  // below, these bits are datapath.
  logic [NUM_CHAN-1:0] fresh;

  always_ff @(posedge clk or negedge rst_n_voted)
    if (!rst_n_voted) fresh <= '1;
    else if (epoch_begun) fresh <= '1;
    else if (finish1_valid) fresh[finish1_chan] <= 1'b0;

  // The rows run in step, so one write port per mark serves all three, taking
  // the channel of the first row that reports.
  logic                load_any, bad_any;
  logic [5:0]          load_pick, bad_pick;

  always_comb begin
    load_any = load_valid[0] || load_valid[1] || load_valid[2];
    load_pick = load_valid[0] ? load_chan[0] : load_valid[1] ? load_chan[1] : load_chan[2];
    bad_any = bad_valid[0] || bad_valid[1] || bad_valid[2];
    bad_pick = bad_valid[0] ? bad_chan[0] : bad_valid[1] ? bad_chan[1] : bad_chan[2];
  end

  // A short integration starts only if RUN was set when its first block
  // began, and one that started always completes. The plane integrates every
  // channel regardless and drops those that did not start.
  logic                run_latched;
  logic [NUM_CHAN-1:0] started;

  always_ff @(posedge clk or negedge rst_n_voted)
    if (!rst_n_voted) begin
      run_latched <= 1'b0;
      started <= '0;
    end else begin
      if (blk_start) run_latched <= run;
      if (load_any) started[load_pick] <= run_latched;
    end

  function automatic logic at_or_after(input logic [NEAR_W-1:0] grid, input logic [NEAR_W-1:0] mark);
    logic [NEAR_W-1:0] difference;
    difference = grid - mark;
    return !difference[NEAR_W-1];
  endfunction

  logic in_now, in_before, fresh_now, fresh_before;
  logic last_now, last_before;
  logic [NEAR_W-1:0] finish2_next;

  assign in_now = open_now && at_or_after(finish2_grid, start_now);
  assign in_before = open_before && at_or_after(finish2_grid, start_before);
  assign last_now = at_or_after(finish2_next, end_now);
  assign last_before = at_or_after(finish2_next, end_before);
  assign fresh_now = open_now && from_start_now;
  assign fresh_before = open_before && from_start_before;

  always_ff @(posedge clk) begin
    finish1_rows <= finish_rows;
    finish1_chan <= finish_pick;
    finish1_grid <= NEAR_W'((blk_number[NEAR_W+3:0] - (NEAR_W+4)'(first_back)) >> 4);
    finish2_rows <= finish1_rows;
    finish2_chan <= finish1_chan;
    finish2_fresh <= fresh[finish1_chan];
    finish2_grid <= finish1_grid;
    finish2_next <= finish1_grid + NEAR_W'(1);
    finish3_rows <= finish2_rows;
    finish3_chan <= finish2_chan;
    finish3_now <= finish2_fresh ? fresh_now : in_now;
    if (finish2_fresh) begin
      finish3_in_dump <= fresh_now || fresh_before;
      finish3_first <= 1'b1;
      finish3_last <= fresh_now ? last_now : last_before;
      finish3_dump <= fresh_now ? dump_low : dump_low - 2'd1;
    end else begin
      finish3_in_dump <= in_now || in_before;
      finish3_first <= in_now ? finish2_grid == start_now && !from_start_now
                              : finish2_grid == start_before && !from_start_before;
      finish3_last <= in_now ? last_now : last_before;
      finish3_dump <= in_now ? dump_low : dump_low - 2'd1;
    end
  end

  // Uncorrectable updates mark the channel until its short integration is
  // queued, which then goes out as lost. The marks are datapath: an upset in
  // one can cost one short integration.
  logic [NUM_CHAN-1:0] bad_marks;

  always_ff @(posedge clk or negedge rst_n_voted)
    if (!rst_n_voted) bad_marks <= '0;
    else begin
      if (bad_any) bad_marks[bad_pick] <= 1'b1;
      if (finish2_valid) bad_marks[finish2_chan] <= 1'b0;
    end

  always_ff @(posedge clk) begin
    finish3_bad <= bad_marks[finish2_chan];
    finish3_started <= started[finish2_chan];
  end

  // deadlines
  logic       deadline_valid;
  logic [5:0] deadline_chan;

  always_ff @(posedge clk or negedge rst_n_voted)
    if (!rst_n_voted) deadline_valid <= 1'b0;
    else deadline_valid <= load_any;

  always_ff @(posedge clk)
    deadline_chan <= load_pick;

  // Channels with a header in the dump integrating, cleared a cycle after the
  // registered dump number moves on. A restart keeps them for the dump it
  // ends, whose lanes then close every channel when the sequencer opens the
  // next dump, and a channel without one closes with first_of_dump. Like the
  // other marks these bits are datapath. Only a restart that ends a dump
  // takes the marks, because every block start of a held next dump is an
  // epoch start too.
  logic [NUM_CHAN-1:0] headed, headed_closing;
  logic                close_start;
  logic [31:0]         close_first [2];

  assign close_start = dump_close;

  always_ff @(posedge clk or negedge rst_n_voted)
    if (!rst_n_voted) begin
      headed <= '0;
      headed_closing <= '0;
    end else if (epoch_begun) begin
      headed <= '0;
      if (open_now) headed_closing <= headed;
    end else begin
      if (dump_low != dump_low_previous) headed <= '0;
      if (finish3_valid && finish3_now) headed[finish3_chan] <= 1'b1;
    end

  always_comb
    for (int l = 0; l < 2; l++)
      for (int k = 0; k < 32; k++) close_first[l][k] = !headed_closing[{k[4], 1'(l), k[3:0]}];

  // lanes
  logic        request_valid [2];
  logic [1:0]  request_row [2];
  logic [1:0]  request_group [2];
  logic [10:0] request_address [2];
  logic        request_half [2];
  logic [9:0]  request_product [2];
  logic        request_count [2];
  logic        grant [2];
  logic        grant_open [2];
  logic        arrive [2];
  logic        arrive_next [2];
  logic        arrive_uncorrectable;
  logic        header_write [2];
  logic [63:0] header_data [2];
  logic        sum_write [2];
  logic [3:0]  write_pointer [2];
  logic [3:0]  read_pointer [2];
  logic        fetch_load [2];
  logic        hold_load [2];
  logic        out_load [2];
  logic [71:0] sum_code;

  // Read arbitration and the output decoder take the lanes in turn. A lane
  // loads its output register only on its own turn, one word in two cycles,
  // which is well above the rate a controller takes.
  logic favour;

  always_ff @(posedge clk or negedge rst_n_voted)
    if (!rst_n_voted) favour <= 1'b0;
    else favour <= !favour;

  // The held register keeps the syndrome of its word in two parts, so the
  // shared decoder only adds them and turns the syndrome into the bits to
  // flip. It decodes a word of zeros with that syndrome.
  logic [63:0] held [2];
  logic [7:0]  held_inner [2];
  logic [7:0]  held_outer [2];
  logic [7:0]  head_syndrome;
  logic [63:0] head_flip;
  logic [63:0] head_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        head_corrected;
  logic        head_uncorrectable;
  /* verilator lint_on UNUSEDSIGNAL */

  assign head_syndrome = held_inner[favour] ^ held_outer[favour];

  secded72_dec u_head (
    .code({head_syndrome, 64'h0}),
    .data(head_flip),
    .corrected(head_corrected),
    .uncorrectable(head_uncorrectable)
  );

  assign head_data = held[favour] ^ head_flip;

  // The output word's flags go to the counts a cycle later, decoded again
  // from the registered syndrome, so that the decoder's depth stays out of
  // the path to the counters.
  logic [7:0] head_count_syndrome;
  logic [1:0] head_count_load;
  logic       head_count_corrected, head_count_uncorrectable;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] head_count_flip;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) head_count_syndrome <= head_syndrome;

  secded72_dec u_head_count (
    .code({head_count_syndrome, 64'h0}),
    .data(head_count_flip),
    .corrected(head_count_corrected),
    .uncorrectable(head_count_uncorrectable)
  );

  for (genvar l = 0; l < 2; l++) begin : g_lane
    drain_lane #(.LANE(l)) u_lane (
      .clk,
      .rst_n,
      .finish_valid(finish3_valid),
      .finish_rows(finish3_rows),
      .finish_chan(finish3_chan),
      .finish_in_dump(finish3_in_dump),
      .finish_first(finish3_first),
      .finish_last(finish3_last),
      .finish_dump(finish3_dump),
      .finish_bad(finish3_bad),
      .finish_started(finish3_started),
      .finish_next_chan(finish2_chan),
      .deadline_valid,
      .deadline_chan,
      .close_start,
      .close_last(dump_close_last),
      .close_first(close_first[l]),
      .dump_low,
      .dump_high,
      .dump_high_before,
      .request_valid(request_valid[l]),
      .request_row(request_row[l]),
      .request_group(request_group[l]),
      .request_address(request_address[l]),
      .request_half(request_half[l]),
      .request_product(request_product[l]),
      .request_count(request_count[l]),
      .grant(grant[l]),
      .grant_open(grant_open[l]),
      .arrive(arrive[l]),
      .arrive_next(arrive_next[l]),
      .out_turn(favour == 1'(l)),
      .arrive_uncorrectable,
      .header_write(header_write[l]),
      .header_data(header_data[l]),
      .sum_write(sum_write[l]),
      .write_pointer(write_pointer[l]),
      .read_pointer(read_pointer[l]),
      .fetch_load(fetch_load[l]),
      .hold_load(hold_load[l]),
      .out_load(out_load[l]),
      .out_valid(drain_valid[l]),
      .out_ready(drain_ready[l]),
      .loss_valid(loss_valid[l]),
      .loss_chan(loss_chan[l]),
      .loss_parity(loss_parity[l]),
      .loss_high(loss_high[l]),
      .loss_taken(loss_taken[l])
    );

    // FIFO of codewords in block RAM, written a cycle after the lane counts
    // the word, so the lane fetches only up to its previous write pointer and
    // a fetch never meets the write of its own word
    (* ram_style = "block", no_rw_check *)
    logic [71:0] fifo [16];
    logic [63:0] header_data_q;
    logic [71:0] header_code, header_code_q;
    logic        fifo_write;
    logic [3:0]  fifo_address;
    logic [71:0] fifo_code;

    secded72_enc u_header (.data(header_data_q), .code(header_code));

    always_ff @(posedge clk or negedge rst_n_voted)
      if (!rst_n_voted) fifo_write <= 1'b0;
      else fifo_write <= header_write[l] || sum_write[l];

    // the lane writes a header only after it has stood still for two cycles
    always_ff @(posedge clk) begin
      header_data_q <= header_data[l];
      header_code_q <= header_code;
      fifo_address <= write_pointer[l];
      fifo_code <= header_write[l] ? header_code_q : sum_code;
      if (fifo_write) fifo[fifo_address] <= fifo_code;
    end

    // Output registers: fetched codeword (the RAM's read register), held
    // codeword, then the decoded word. The RAM's output arrives late, so the
    // syndrome is held as two parts of at most 16 bits a row, which the
    // decoder adds. Data bits 4 to 39 with the stored check bits, and the other
    // data bits, split every row of the code that way.
    localparam logic [63:0] INNER = 64'h0000_00FF_FFFF_FFF0;

    logic [71:0] fetched;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [71:0] inner_check, outer_check;
    /* verilator lint_on UNUSEDSIGNAL */

    secded72_enc u_inner (.data(fetched[63:0] & INNER), .code(inner_check));
    secded72_enc u_outer (.data(fetched[63:0] & ~INNER), .code(outer_check));

    always_ff @(posedge clk) begin
      if (fetch_load[l]) fetched <= fifo[read_pointer[l]];
      if (hold_load[l]) begin
        held[l] <= fetched[63:0];
        held_inner[l] <= inner_check[71:64] ^ fetched[71:64];
        held_outer[l] <= outer_check[71:64];
      end
    end

    always_ff @(posedge clk)
      if (out_load[l]) drain_data[l] <= head_data;

    always_ff @(posedge clk or negedge rst_n_voted)
      if (!rst_n_voted) begin
        head_count_load[l] <= 1'b0;
        corrected[4 + l] <= 1'b0;
        uncorrectable[4 + l] <= 1'b0;
      end else begin
        head_count_load[l] <= out_load[l];
        corrected[4 + l] <= head_count_load[l] && head_count_corrected;
        uncorrectable[4 + l] <= head_count_load[l] && head_count_uncorrectable;
      end
  end

  // Read arbitration, lanes alternate when both can go. A lane's copies see
  // the grant without its own voted request (grant_open).
  logic ready [2];

  always_comb
    for (int l = 0; l < 2; l++)
      ready[l] = request_valid[l] && !busy_next[request_row[l]][request_group[l]];

  assign grant_open[0] = !busy_next[request_row[0]][request_group[0]] && (!ready[1] || !favour);
  assign grant_open[1] = !busy_next[request_row[1]][request_group[1]] && (!ready[0] || favour);
  assign grant[0] = request_valid[0] && grant_open[0];
  assign grant[1] = request_valid[1] && grant_open[1];

  // read path: issue, memory, group register, select, decode (2), format, arrive
  typedef struct packed {
    logic       lane;
    logic [1:0] row;
    logic [1:0] group;
    logic [5:0] chan;
    logic [9:0] product;
    logic       half;
    logic       count;
  } tag_t;

  logic valid_path [1:7];
  tag_t tag [1:7];
  // Icarus reads no field of an array element, so each element read by field has a net
  /* verilator lint_off UNUSEDSIGNAL */
  tag_t tag_stage1;
  tag_t tag_stage6;
  tag_t tag_stage7;
  /* verilator lint_on UNUSEDSIGNAL */

  assign tag_stage1 = tag[1];
  assign tag_stage6 = tag[6];
  assign tag_stage7 = tag[7];
  tag_t issue;

  always_comb begin
    issue.lane = grant[1];
    issue.row = request_row[grant[1]];
    issue.group = request_group[grant[1]];
    issue.chan = request_address[grant[1]][10:5];
    issue.product = request_product[grant[1]];
    issue.half = request_half[grant[1]];
    issue.count = request_count[grant[1]];
  end

  always_ff @(posedge clk or negedge rst_n_voted)
    if (!rst_n_voted) begin
      for (int s = 1; s <= 7; s++) valid_path[s] <= 1'b0;
    end else begin
      valid_path[1] <= grant[0] || grant[1];
      for (int s = 2; s <= 7; s++) valid_path[s] <= valid_path[s - 1];
    end

  always_ff @(posedge clk) begin
    tag[1] <= issue;
    for (int s = 2; s <= 7; s++) tag[s] <= tag[s - 1];
    drain_address <= request_address[grant[1]];
  end

  always_comb begin
    drain_group = tag_stage1.group;
    for (int r = 0; r < NUM_ROW; r++) drain_read[r] = valid_path[1] && tag_stage1.row == 2'(r);
  end

  // select the group, stage 3. Only the group read holds a word.
  logic [71:0] raw, drain_any;

  always_comb begin
    drain_any = '0;
    for (int r = 0; r < NUM_ROW; r++)
      for (int g = 0; g < 3; g++) drain_any = drain_any | drain_word[r][g];
  end

  always_ff @(posedge clk) raw <= drain_any;

  // decode, stages 4 and 5
  logic [63:0] data;
  logic        data_corrected;
  logic        data_uncorrectable;

  plane_decode u_decode (
    .clk,
    .code(raw),
    .data,
    .corrected(data_corrected),
    .uncorrectable(data_uncorrectable)
  );

  // sum word, stage 6
  logic [63:0] sum_data;
  logic [71:0] sum_encoded;
  logic        sum_uncorrectable;

  assign sum_data = {16'h0, tag_stage6.chan, tag_stage6.product,
                     tag_stage6.half ? {data[47:32], data[63:48]} : {data[15:0], data[31:16]}};

  secded72_enc u_sum (.data(sum_data), .code(sum_encoded));

  always_ff @(posedge clk) begin
    sum_code <= sum_encoded;
    sum_uncorrectable <= data_uncorrectable;
  end

  // arrive, stage 7, registered from stage 6 for the lanes' state
  always_comb
    for (int l = 0; l < 2; l++) arrive_next[l] = valid_path[6] && tag_stage6.lane == 1'(l);

  always_ff @(posedge clk or negedge rst_n_voted)
    if (!rst_n_voted) begin
      for (int l = 0; l < 2; l++) arrive[l] <= 1'b0;
    end else begin
      for (int l = 0; l < 2; l++) arrive[l] <= arrive_next[l];
    end

  assign arrive_uncorrectable = sum_uncorrectable;

  logic count_corrected, count_uncorrectable;

  always_ff @(posedge clk) begin
    count_corrected <= data_corrected;
  end

  always_comb begin
    corrected[3] = valid_path[7] && tag_stage7.count && count_corrected;
    count_uncorrectable = valid_path[7] && tag_stage7.count && sum_uncorrectable;
    uncorrectable[3] = count_uncorrectable;
  end

endmodule
