// Event counter in its source domain, read in Gray code by another domain.
// The count steps by at most one a cycle, so its Gray copy changes one bit at
// a time. Events of several inputs in one cycle wait in a small backlog, which
// saturates, so a burst beyond it is undercounted. The count starts at zero
// with the configuration and no reset restarts it, so a reader takes every
// change as new events.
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

    logic [BW-1:0] backlog;
    logic [BW:0]   waiting;

    assign step = backlog != '0 || events != '0;
    assign waiting = {1'b0, backlog} + (BW + 1)'($countones(events)) - (BW + 1)'(step);

    initial backlog = '0;

    always_ff @(posedge clk)
      backlog <= waiting[BW] ? '1 : waiting[BW-1:0];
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
// error source and lane and keeps, per memory and per lane, the count at the
// last clear as a base. At each clear the change since that base is held for
// the status packets of both passes and the base moves on. Memory counts
// saturate at 65535 through a sticky flag and are taken all at once. Lane
// counts are taken by a walk over the lanes that never stops and adds each
// lane's steps into saturating interval totals.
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
  output logic [31:0]  lane_events [NUM_ANT],
  output logic [31:0]  lane_count [NUM_ANT],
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

  function automatic logic [15:0] from_gray16(input logic [15:0] g);
    logic [15:0] b;
    b[15] = g[15];
    for (int k = 14; k >= 0; k--) b[k] = b[k + 1] ^ g[k];
    return b;
  endfunction

  function automatic logic [7:0] from_gray8(input logic [7:0] g);
    logic [7:0] b;
    b[7] = g[7];
    for (int k = 6; k >= 0; k--) b[k] = b[k + 1] ^ g[k];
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
    corrected_meta <= corrected_gray;
    corrected_sync <= corrected_meta;
    uncorrectable_meta <= uncorrectable_gray;
    uncorrectable_sync <= uncorrectable_meta;
    crc_meta <= lane_crc_gray;
    crc_sync <= crc_meta;
    number_meta <= lane_number_gray;
    number_sync <= number_meta;
    reject_meta <= lane_reject_gray;
    reject_sync <= reject_meta;
    relock_meta <= lane_relock_gray;
    relock_sync <= relock_meta;
    loss_meta <= loss_gray;
    loss_sync <= loss_meta;
  end

  // binary counts, summed per memory
  logic [W-1:0] corrected_count [NUM_ERROR_SOURCE], uncorrectable_count [NUM_ERROR_SOURCE];
  logic [W-1:0] corrected_total [NUM_MEM], uncorrectable_total [NUM_MEM];

  always_comb begin
    for (int m = 0; m < NUM_MEM; m++) begin
      corrected_total[m] = '0;
      uncorrectable_total[m] = '0;
    end
    for (int e = 0; e < NUM_ERROR_SOURCE; e++) begin
      corrected_count[e] = from_gray(corrected_sync[e]);
      uncorrectable_count[e] = from_gray(uncorrectable_sync[e]);
      corrected_total[SOURCE_MEMORY[e]] += corrected_count[e];
      uncorrectable_total[SOURCE_MEMORY[e]] += uncorrectable_count[e];
    end
  end

  always_comb
    for (int a = 0; a < NUM_ANT; a++)
      lane_count[a] = {from_gray8(relock_sync[a]), from_gray8(number_sync[a]) + from_gray8(reject_sync[a]),
                       from_gray16(crc_sync[a])};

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
    if (interval_end || !running) begin
      corrected_base <= corrected_total;
      uncorrectable_base <= uncorrectable_total;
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
  // between two visits. Each visit adds the step since the lane's last visit to
  // the lane's interval total, which saturates at 65535, 255 and 255. The
  // first walk after a reset only takes the counts as bases. A clear marks
  // the next walk from lane 0 as a recording walk, which holds each lane's
  // total with its last step and starts the total again at zero. Bases and
  // totals are addressed by lane number, so an upset of the walk's lane
  // number visits a lane out of turn, which takes its step correctly, and can
  // at worst leave a lane unrecorded for one interval.
  logic [3:0]         walk_lane;
  logic [NUM_ANT-1:0] walk_hot;
  logic               recording, rebased, clear_pending;
  logic [31:0]        walk_count, walk_base, walk_total, walk_sum;
  logic [31:0]        lane_base [NUM_ANT], lane_total [NUM_ANT];

  // verilator lint_off UNUSEDSIGNAL
  // the carry bits only test for saturation
  logic [16:0] crc_sum;
  logic [8:0]  number_sum, relock_sum;
  // verilator lint_on UNUSEDSIGNAL
  logic [15:0] crc_step;
  logic [7:0]  number_step, relock_step;

  assign walk_hot = NUM_ANT'(1) << walk_lane;

  always_comb begin
    walk_count = '0;
    walk_base = '0;
    walk_total = '0;
    for (int a = 0; a < NUM_ANT; a++) begin
      walk_count |= lane_count[a] & {32{walk_hot[a]}};
      walk_base |= lane_base[a] & {32{walk_hot[a]}};
      walk_total |= lane_total[a] & {32{walk_hot[a]}};
    end
    crc_step = walk_count[15:0] - walk_base[15:0];
    number_step = walk_count[23:16] - walk_base[23:16];
    relock_step = walk_count[31:24] - walk_base[31:24];
    crc_sum = {1'b0, walk_total[31:16]} + {1'b0, crc_step};
    number_sum = {1'b0, walk_total[15:8]} + {1'b0, number_step};
    relock_sum = {1'b0, walk_total[7:0]} + {1'b0, relock_step};
    walk_sum = {crc_sum[16] ? 16'hFFFF : crc_sum[15:0], number_sum[8] ? 8'hFF : number_sum[7:0],
                relock_sum[8] ? 8'hFF : relock_sum[7:0]};
  end

  always_ff @(posedge clk_ctrl) begin
    if (!running) begin
      walk_lane <= '0;
      recording <= 1'b0;
      rebased <= 1'b0;
      clear_pending <= 1'b0;
    end else begin
      walk_lane <= walk_lane + 4'd1;
      if (clear) clear_pending <= 1'b1;
      if (walk_lane == 4'(NUM_ANT - 1)) begin
        rebased <= 1'b1;
        recording <= clear_pending || clear;
        clear_pending <= 1'b0;
      end
    end

    if (running)
      for (int a = 0; a < NUM_ANT; a++)
        if (walk_hot[a]) begin
          lane_base[a] <= walk_count;
          lane_total[a] <= !rebased || recording ? '0 : walk_sum;
        end
  end

  // held lane counts
  always_ff @(posedge clk_ctrl)
    for (int a = 0; a < NUM_ANT; a++)
      if (running && rebased && recording && walk_hot[a]) lane_events[a] <= walk_sum;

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
