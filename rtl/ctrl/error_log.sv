// Event counter in its source domain, read in Gray code by another domain.
// The count steps by at most one a cycle, so its Gray copy changes one bit at
// a time. Events of several inputs in one cycle wait in a small backlog, which
// saturates, so a burst beyond it is undercounted. Their number is registered
// before it joins the backlog, so the population count stays out of the
// backlog's adder. The count starts at zero with the configuration and no
// reset restarts it, so a reader takes every change as new events.
module event_counter #(
  parameter int W = 17,
  parameter int N = 1
) (
  input  logic         clk,
  input  logic [N-1:0] events,
  output logic [W-1:0] count_gray
);

  logic [W-1:0] count;
  logic         step;

  if (N == 1) begin : g_single
    assign step = events[0];
  end else begin : g_backlog
    localparam int BW = 8;

    logic [BW-1:0]          backlog;
    logic [BW:0]            waiting;
    logic [$clog2(N+1)-1:0] arrived;
    logic                   any;

    assign step = backlog != '0 || any;
    assign waiting = {1'b0, backlog} + (BW + 1)'(arrived) - (BW + 1)'(step);

    initial begin
      backlog = '0;
      arrived = '0;
      any = 1'b0;
    end

    always_ff @(posedge clk) begin
      arrived <= $countones(events);
      any <= events != '0;
      backlog <= waiting[BW] ? '1 : waiting[BW-1:0];
    end
  end

  initial begin
    count = '0;
    count_gray = '0;
  end

  always_ff @(posedge clk) begin
    count <= count + W'(step);
    count_gray <= (count >> 1) ^ count;
  end

endmodule

// Error log in the control domain. It synchronizes the Gray counts of every
// error source and lane. Memory counts are taken all at once at each clear
// from a base per memory and saturate at 65535 through a sticky flag. Lane
// counts are taken by a walk over the lanes that never stops and keeps each
// lane's base and saturating interval total in a block RAM under the (72,64)
// code; the recording walk after a clear writes the totals into a second
// block RAM, which the framer reads and a sweep scrubs. The log counts the
// corrected and uncorrectable words of both RAMs as memory 6.
module error_log
  import xcorr_pkg::*;
#(
  parameter int W = 17
) (
  input  logic         clk_ctrl,
  input  logic         rst_n,

  input  logic [W-1:0] corrected_gray [NUM_ERROR_SOURCE],
  input  logic [W-1:0] uncorrectable_gray [NUM_ERROR_SOURCE],
  input  logic [15:0]  lane_crc_gray [NUM_ANT],
  input  logic [7:0]   lane_number_gray [NUM_ANT],
  input  logic [7:0]   lane_reject_gray [NUM_ANT],
  input  logic [7:0]   lane_relock_gray [NUM_ANT],
  input  logic [7:0]   loss_gray,
  input  logic         clear,

  output logic [15:0]  mem_corrected [NUM_MEM],
  output logic [15:0]  mem_uncorrectable [NUM_MEM],
  input  logic         lane_read,
  input  logic [3:0]   lane_address,
  output logic [31:0]  lane_word,
  output logic [39:0]  lane_count_gray [NUM_ANT],
  output logic         event_uncorrectable,
  output logic         event_loss
);

  // step of a memory's total between two samples, far below 256
  localparam int STEP_W = 8;

  function automatic logic [W-1:0] from_gray(input logic [W-1:0] g);
    logic [W-1:0] b;
    b[W-1] = g[W-1];
    for (int k = W - 2; k >= 0; k--) b[k] = b[k + 1] ^ g[k];
    return b;
  endfunction

  // two-flop synchronizers of the Gray counts
  logic [W-1:0] corrected_meta [NUM_ERROR_SOURCE], corrected_sync [NUM_ERROR_SOURCE];
  logic [W-1:0] uncorrectable_meta [NUM_ERROR_SOURCE], uncorrectable_sync [NUM_ERROR_SOURCE];
  logic [15:0]  crc_meta [NUM_ANT], crc_sync [NUM_ANT];
  logic [7:0]   number_meta [NUM_ANT], number_sync [NUM_ANT];
  logic [7:0]   reject_meta [NUM_ANT], reject_sync [NUM_ANT];
  logic [7:0]   relock_meta [NUM_ANT], relock_sync [NUM_ANT];
  logic [7:0]   loss_meta, loss_sync;

  always_ff @(posedge clk_ctrl) begin
    for (int e = 0; e < NUM_ERROR_SOURCE; e++) begin
      corrected_meta[e] <= corrected_gray[e];
      corrected_sync[e] <= corrected_meta[e];
      uncorrectable_meta[e] <= uncorrectable_gray[e];
      uncorrectable_sync[e] <= uncorrectable_meta[e];
    end
    for (int a = 0; a < NUM_ANT; a++) begin
      crc_meta[a] <= lane_crc_gray[a];
      crc_sync[a] <= crc_meta[a];
      number_meta[a] <= lane_number_gray[a];
      number_sync[a] <= number_meta[a];
      reject_meta[a] <= lane_reject_gray[a];
      reject_sync[a] <= reject_meta[a];
      relock_meta[a] <= lane_relock_gray[a];
      relock_sync[a] <= relock_meta[a];
    end
    loss_meta <= loss_gray;
    loss_sync <= loss_meta;
  end

  // Words of the log's own RAMs, counted here like a source of memory 6.
  // Like the event counters they start with the configuration and no reset
  // restarts them.
  logic [W-1:0] log_corrected, log_uncorrectable;
  logic         log_corrected_step, log_uncorrectable_step;

  initial begin
    log_corrected = '0;
    log_uncorrectable = '0;
  end

  always_ff @(posedge clk_ctrl) begin
    log_corrected <= log_corrected + W'(log_corrected_step);
    log_uncorrectable <= log_uncorrectable + W'(log_uncorrectable_step);
  end

  // binary counts, summed per memory
  logic [W-1:0] corrected_count [NUM_ERROR_SOURCE], uncorrectable_count [NUM_ERROR_SOURCE];
  logic [W-1:0] corrected_total [NUM_MEM], uncorrectable_total [NUM_MEM];

  always_comb begin
    logic [2:0] memory;
    for (int m = 0; m < NUM_MEM; m++) begin
      corrected_total[m] = '0;
      uncorrectable_total[m] = '0;
    end
    corrected_total[MEM_FRAMER] = log_corrected;
    uncorrectable_total[MEM_FRAMER] = log_uncorrectable;
    for (int e = 0; e < NUM_ERROR_SOURCE; e++) begin
      corrected_count[e] = from_gray(corrected_sync[e]);
      uncorrectable_count[e] = from_gray(uncorrectable_sync[e]);
      memory = 3'(source_memory(e));
      corrected_total[memory] += corrected_count[e];
      uncorrectable_total[memory] += uncorrectable_count[e];
    end
  end

  // The register port takes the lane counts in Gray code and converts only
  // the lane it reads, as the walk does.
  always_comb
    for (int a = 0; a < NUM_ANT; a++)
      lane_count_gray[a] = {relock_sync[a], reject_sync[a], number_sync[a], crc_sync[a]};

  // Bases follow the counts while the log is in reset, so the first interval
  // after a reset counts from its release. The held counts have no reset and
  // keep the last interval, so pass 1 still repeats pass 0 across a reset.
  // The reset acts through a flag of its own, because the voted reset net
  // resets other flip-flops asynchronously.
  logic         running, interval_end;

  always_ff @(posedge clk_ctrl or negedge rst_n)
    if (!rst_n) running <= 1'b0;
    else running <= 1'b1;

  assign interval_end = clear && running;

  logic [W-1:0] corrected_base [NUM_MEM], uncorrectable_base [NUM_MEM];
  logic [W-1:0] corrected_delta [NUM_MEM], uncorrectable_delta [NUM_MEM];
  logic         corrected_full [NUM_MEM], uncorrectable_full [NUM_MEM];

  always_comb
    for (int m = 0; m < NUM_MEM; m++) begin
      corrected_delta[m] = corrected_total[m] - corrected_base[m];
      uncorrectable_delta[m] = uncorrectable_total[m] - uncorrectable_base[m];
    end

  always_ff @(posedge clk_ctrl) begin
    if (interval_end || !running)
      for (int m = 0; m < NUM_MEM; m++) begin
        corrected_base[m] <= corrected_total[m];
        uncorrectable_base[m] <= uncorrectable_total[m];
      end

    // An interval's change passes 65535 long before W bits wrap, so its top
    // bit marks saturation for the rest of the interval.
    for (int m = 0; m < NUM_MEM; m++) begin
      if (interval_end || !running) begin
        corrected_full[m] <= 1'b0;
        uncorrectable_full[m] <= 1'b0;
      end else begin
        if (corrected_delta[m][W-1]) corrected_full[m] <= 1'b1;
        if (uncorrectable_delta[m][W-1]) uncorrectable_full[m] <= 1'b1;
      end
    end
  end

  // interval counts held at each clear
  always_ff @(posedge clk_ctrl)
    if (interval_end) begin
      for (int m = 0; m < NUM_MEM; m++) begin
        mem_corrected[m] <= corrected_full[m] || corrected_delta[m][W-1] ? 16'hFFFF : corrected_delta[m][15:0];
        mem_uncorrectable[m] <= uncorrectable_full[m] || uncorrectable_delta[m][W-1]
                                ? 16'hFFFF : uncorrectable_delta[m][15:0];
      end
    end

  // Lane walk. While the log runs it visits the lanes one a cycle, lane 0 to
  // 15 and round again, so a lane's counts move by at most a few events
  // between two visits. Each visit reads the lane's base and interval total,
  // adds the step since the base to the total, which saturates at 65535, 255
  // and 255, and writes both back four cycles later, well before the next
  // visit. The first walk after a reset only takes the counts as bases. A
  // clear marks the next walk from lane 0 as a recording walk, which writes
  // each lane's total with its last step to the held RAM and starts the total
  // again at zero. An upset of the walk's lane number visits a lane out of
  // turn, which takes its step correctly, and can at worst leave a lane
  // unrecorded for one interval.
  // A reset ends the walk at once, except that a clear already taken still
  // gets its whole recording walk, in the reset if need be. A reset met on
  // the way makes the walk after it a walk of bases, as after any reset.
  logic [3:0]  walk_lane;
  logic        recording, rebased, clear_pending, walking, reset_met;
  logic [31:0] walk_count;

  assign walk_count = lane_count_value(lane_count_gray[walk_lane]);

  assign walking = running || clear_pending || recording;

  always_ff @(posedge clk_ctrl) begin
    if (!walking) begin
      walk_lane <= '0;
      recording <= 1'b0;
      rebased <= 1'b0;
      clear_pending <= 1'b0;
      reset_met <= 1'b0;
    end else begin
      walk_lane <= walk_lane + 4'd1;
      if (interval_end) clear_pending <= 1'b1;
      if (!running) reset_met <= 1'b1;
      if (walk_lane == 4'(NUM_ANT - 1)) begin
        rebased <= (running && !reset_met) || clear_pending || interval_end;
        recording <= clear_pending || interval_end;
        clear_pending <= 1'b0;
        if (!clear_pending && !interval_end) reset_met <= 1'b0;
      end
    end
  end

  // visit pipeline: read, register, decode, add, encode and write
  typedef struct packed {
    logic        valid;
    logic        rebased;
    logic        recording;
    logic [3:0]  lane;
    logic [31:0] count;
  } visit_t;

  visit_t     visit_read, visit_held, visit_decode;
  logic       write_valid;
  logic [3:0] write_lane;

  always_ff @(posedge clk_ctrl) begin
    visit_read.valid <= walking;
    visit_read.rebased <= rebased;
    visit_read.recording <= recording;
    visit_read.lane <= walk_lane;
    visit_read.count <= walk_count;
    visit_held <= visit_read;
    visit_decode <= visit_held;
    write_valid <= visit_decode.valid;
    write_lane <= visit_decode.lane;
  end

  // running counts, {base, total} of each lane
  // A lane's word is written four cycles after its read and read again
  // twelve cycles after that, so the port never reads a word being written.
  // The read word is registered once before its decode.
  (* ram_style = "block", no_rw_check *) logic [71:0] count_ram [NUM_ANT];
  logic [71:0] count_q, count_held, count_code;
  logic        count_write;
  logic [63:0] count_data, count_decoded;
  logic        count_corrected, count_uncorrectable;
  logic [3:0]  count_address;

  initial for (int a = 0; a < NUM_ANT; a++) count_ram[a] = '0;

  always_ff @(posedge clk_ctrl) begin
    count_q <= count_ram[walk_lane];
    count_held <= count_q;
    if (count_write) count_ram[count_address] <= count_code;
  end

  secded72_dec u_count_decode (
    .code(count_held), .data(count_decoded), .corrected(count_corrected), .uncorrectable(count_uncorrectable)
  );

  logic [31:0] lane_base, lane_total;
  logic        base_corrected, base_uncorrectable;

  always_ff @(posedge clk_ctrl) begin
    lane_base <= count_decoded[63:32];
    lane_total <= count_decoded[31:0];
    base_corrected <= visit_held.valid && count_corrected;
    base_uncorrectable <= visit_held.valid && count_uncorrectable;
  end

  // step since the base and the saturating sum, of a word found good or corrected
  // verilator lint_off UNUSEDSIGNAL
  // the carry bits only test for saturation
  logic [16:0] crc_sum;
  logic [8:0]  number_sum, relock_sum;
  // verilator lint_on UNUSEDSIGNAL
  logic [15:0] crc_step;
  logic [7:0]  number_step, relock_step;
  logic [31:0] walk_sum;

  always_comb begin
    crc_step = visit_decode.count[15:0] - lane_base[15:0];
    number_step = visit_decode.count[23:16] - lane_base[23:16];
    relock_step = visit_decode.count[31:24] - lane_base[31:24];
    crc_sum = {1'b0, lane_total[31:16]} + {1'b0, crc_step};
    number_sum = {1'b0, lane_total[15:8]} + {1'b0, number_step};
    relock_sum = {1'b0, lane_total[7:0]} + {1'b0, relock_step};
    walk_sum = {crc_sum[16] ? 16'hFFFF : crc_sum[15:0], number_sum[8] ? 8'hFF : number_sum[7:0],
                relock_sum[8] ? 8'hFF : relock_sum[7:0]};
  end

  // An uncorrectable word restarts its lane from the present count and
  // saturates the interval, so that the lost events show as a full count.
  logic [31:0] held_new;
  logic        held_write_due;

  always_ff @(posedge clk_ctrl) begin
    held_new <= base_uncorrectable ? 32'hFFFFFFFF : walk_sum;
    if (!visit_decode.rebased) count_data <= {visit_decode.count, 32'h0};
    else if (visit_decode.recording) count_data <= {visit_decode.count, 32'h0};
    else if (base_uncorrectable) count_data <= {visit_decode.count, 32'hFFFFFFFF};
    else count_data <= {visit_decode.count, walk_sum};
    held_write_due <= visit_decode.valid && visit_decode.rebased && visit_decode.recording;
  end

  secded72_enc u_count_encode (.data(count_data), .code(count_code));

  assign count_write = write_valid;
  assign count_address = write_lane;

  // Held lane counts. The framer's reads take the port when it asks, and a
  // sweep reads the other cycles. The decoded word is ready three cycles
  // after the address. A swept word found corrected is written back, and one
  // found uncorrectable is written back saturated. A write of the recording
  // walk cancels the sweep's reads in flight, so a write-back never replaces
  // a newer count.
  (* ram_style = "block", no_rw_check *) logic [71:0] held_ram [NUM_ANT];
  logic [71:0] held_q, held_word, held_code;
  // verilator lint_off UNUSEDSIGNAL
  // a held word fills the low half of its codeword
  logic [63:0] held_decoded;
  // verilator lint_on UNUSEDSIGNAL
  logic        held_corrected, held_uncorrectable;
  logic [3:0]  held_address, sweep_lane, held_write_address;
  logic        held_write;
  logic [63:0] held_write_data;

  initial for (int a = 0; a < NUM_ANT; a++) held_ram[a] = '0;

  assign held_address = lane_read ? lane_address : sweep_lane;

  always_ff @(posedge clk_ctrl) begin
    held_q <= held_ram[held_address];
    held_word <= held_q;
    if (held_write) held_ram[held_write_address] <= held_code;
  end

  secded72_dec u_held_decode (
    .code(held_word), .data(held_decoded), .corrected(held_corrected), .uncorrectable(held_uncorrectable)
  );

  always_ff @(posedge clk_ctrl) lane_word <= held_decoded[31:0];

  // sweep reads and their repair, each cancelled by a recording write
  logic       sweep_read, sweep_held, sweep_checked, repair, repair_uncorrectable;
  logic [3:0] sweep_read_lane, sweep_held_lane, repair_lane;
  logic [31:0] repair_word;

  always_ff @(posedge clk_ctrl) begin
    if (!running) begin
      sweep_lane <= '0;
      sweep_read <= 1'b0;
      sweep_held <= 1'b0;
      repair <= 1'b0;
    end else begin
      if (!lane_read) sweep_lane <= sweep_lane + 4'd1;
      sweep_read <= !lane_read && !held_write_due;
      sweep_held <= sweep_read && !held_write_due;
      repair <= sweep_checked && !held_write_due;
    end
    sweep_read_lane <= sweep_lane;
    sweep_held_lane <= sweep_read_lane;
    repair_lane <= sweep_held_lane;
    repair_uncorrectable <= held_uncorrectable;
    repair_word <= held_uncorrectable ? 32'hFFFFFFFF : held_decoded[31:0];
  end

  assign sweep_checked = sweep_held && (held_corrected || held_uncorrectable);

  logic repair_write;

  assign repair_write = repair && !held_write_due;
  assign held_write = held_write_due || repair_write;
  assign held_write_address = held_write_due ? write_lane : repair_lane;
  assign held_write_data = {32'h0, held_write_due ? held_new : repair_word};

  secded72_enc u_held_encode (.data(held_write_data), .code(held_code));

  // words of both RAMs found corrected or uncorrectable
  always_ff @(posedge clk_ctrl) begin
    log_corrected_step <= base_corrected || (repair_write && !repair_uncorrectable);
    log_uncorrectable_step <= base_uncorrectable || (repair_write && repair_uncorrectable);
  end

  // changes of the uncorrectable and loss counts for the sticky error bits
  logic [STEP_W-1:0] uncorrectable_last [NUM_MEM];
  logic [7:0]        loss_last;
  logic              uncorrectable_step;

  always_comb begin
    uncorrectable_step = 1'b0;
    for (int m = 0; m < NUM_MEM; m++)
      if (uncorrectable_total[m][STEP_W-1:0] != uncorrectable_last[m]) uncorrectable_step = 1'b1;
  end

  always_ff @(posedge clk_ctrl) begin
    for (int m = 0; m < NUM_MEM; m++) uncorrectable_last[m] <= uncorrectable_total[m][STEP_W-1:0];
    loss_last <= loss_sync;
    event_uncorrectable <= running && uncorrectable_step;
    event_loss <= running && loss_sync != loss_last;
  end

endmodule
