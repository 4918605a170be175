// Lane receiver behind its I/O primitives: sample selection, early-late phase
// tracking, the bit window and comma search, and the triplicated lane control.
// Each symbol's window goes to the group's shared frame path, which returns the
// symbol events, the frame state and the rejects of this lane.
//
// Each lane clock brings four samples, Q0 the oldest, alternating data and
// edge; the parity says which of them are data. An edge sample that equals the
// bit after it means the data arrive early at the sampler, so the delay goes
// up; one that equals the bit before it means they arrive late. The votes are
// summed and a step is asked for once the sum reaches eight either way.
module lane_core (
  input  logic        clk_lane,
  input  logic [2:0]  rst_lane_n,
  input  logic        rst_voted_n,
  input  logic [3:0]  samples,
  output logic        delay_loadn,
  output logic        delay_move,
  output logic        delay_direction,
  input  logic        enable,
  output logic        locked,
  output logic        settling,
  output logic [7:0]  relock_gray,

  output logic        strobe,
  output logic [10:0] window,
  output logic        odd,
  input  logic        symbol_valid,
  input  logic        symbol_error,
  input  logic        symbol_comma,
  input  logic        in_frame,
  input  logic        gap_open
);

  localparam int CENTRE = 64;

  // A delay change shows in the sample word three lane clocks after the state
  // changes (the DELAYF control flop, the gearbox, the sample register), so
  // the parity follows that late. It only has to be close: a bit that a
  // recentre adds or drops lands in the gap, and a comma realigns the words.
  localparam int PARITY_LAG = 3;

  // The side's one voted reset, so that the datapath flip-flops of all its
  // lanes share one set/reset net
  logic rst_n;

  assign rst_n = rst_voted_n;

  // lane control
  logic       comma_newest;
  logic       comma_older;
  logic       step_up;
  logic       step_down;
  logic [1:0] symbol_end;
  logic       parity;
  logic       loadn;
  logic       move;
  logic       direction;
  logic       lock_state;
  logic       settle_state;
  logic       relocked;

  // The frame path registers the symbol events and the gap, which comes a
  // cycle after the frame state. A frame that has just started closes the gap
  // at once.

  lane_control #(.CENTRE(CENTRE)) u_control (
    .clk(clk_lane),
    .rst_n(rst_lane_n),
    .comma_newest,
    .comma_older,
    .symbol_valid,
    .symbol_error,
    .symbol_comma,
    .step_up,
    .step_down,
    .in_frame,
    .gap_open(gap_open && !in_frame),
    .symbol_end,
    .parity,
    .loadn,
    .move,
    .direction,
    .locked(lock_state),
    .settling(settle_state),
    .relocked
  );

  // Control outputs go through one flop each: the DELAYF controls so that a
  // vote changing never glitches them, the rest to keep the votes out of the
  // datapath's timing.
  logic       locked_q;
  logic       settling_q;
  logic [1:0] symbol_end_q;

  always_ff @(posedge clk_lane or negedge rst_n)
    if (!rst_n) begin
      delay_loadn <= 1'b0;
      delay_move <= 1'b0;
      delay_direction <= 1'b0;
      locked_q <= 1'b0;
      settling_q <= 1'b0;
      symbol_end_q <= 2'd0;
    end else begin
      delay_loadn <= loadn;
      delay_move <= move;
      delay_direction <= direction;
      locked_q <= lock_state;
      settling_q <= settle_state;
      symbol_end_q <= symbol_end;
    end

  assign locked = locked_q;
  assign settling = settling_q;

  // sample selection
  logic [3:0]          sample;
  logic                last_sample;
  logic [PARITY_LAG:1] parity_line;
  logic                data_parity;

  always_ff @(posedge clk_lane or negedge rst_n)
    if (!rst_n) begin
      sample <= 4'd0;
      last_sample <= 1'b0;
      parity_line <= '0;
    end else begin
      sample <= samples;
      last_sample <= sample[3];
      parity_line <= {parity_line[PARITY_LAG-1:1], parity};
    end

  assign data_parity = parity_line[PARITY_LAG];

  logic bit_first;
  logic bit_second;
  logic edge_first;
  logic edge_second;
  logic last_bit;

  assign bit_first = data_parity ? sample[1] : sample[0];
  assign bit_second = data_parity ? sample[3] : sample[2];
  assign edge_first = data_parity ? sample[0] : last_sample;
  assign edge_second = data_parity ? sample[2] : sample[1];

  // early-late votes, registered once, then summed within +-VOTES
  logic              early_first;
  logic              late_first;
  logic              early_second;
  logic              late_second;
  logic [1:0]        late;
  logic [1:0]        early;
  logic signed [5:0] sum;
  logic signed [4:0] votes;

  assign late_first = last_bit != bit_first && edge_first == bit_first;
  assign early_first = last_bit != bit_first && edge_first == last_bit;
  assign late_second = bit_first != bit_second && edge_second == bit_second;
  assign early_second = bit_first != bit_second && edge_second == bit_first;

  // The sum restarts on the registered DELAYF controls, a lane clock after a
  // step or reload, so the control's voters stay off this path. A request is
  // held back in that cycle, when the sum still holds the step just taken.
  logic restart;

  assign restart = delay_move || !delay_loadn;
  assign sum = 6'(votes) + 6'(late) - 6'(early);
  assign step_up = votes >= 5'sd8 && !restart;
  assign step_down = votes <= -5'sd8 && !restart;

  always_ff @(posedge clk_lane or negedge rst_n)
    if (!rst_n) begin
      late <= 2'd0;
      early <= 2'd0;
      votes <= 5'sd0;
      last_bit <= 1'b0;
    end else begin
      late <= 2'(late_first) + 2'(late_second);
      early <= 2'(early_first) + 2'(early_second);
      last_bit <= bit_second;
      if (restart) votes <= 5'sd0;
      else if (sum > 6'sd8) votes <= 5'sd8;
      else if (sum < -6'sd8) votes <= -5'sd8;
      else votes <= 5'(sum);
    end

  // bit window, newest bit on top; a code has bit a in bit 0
  logic [10:0] bits;

  always_ff @(posedge clk_lane or negedge rst_n)
    if (!rst_n) bits <= 11'd0;
    else bits <= {bit_second, bit_first, bits[10:2]};

  // comma (abcdeif of K28.1, K28.5 and K28.7 at either disparity) in the window
  // ending at the newest bit or at the one before, told to the control a cycle
  // later
  function automatic logic is_comma(input logic [6:0] head);
    return head == 7'b1111100 || head == 7'b0000011;
  endfunction

  always_ff @(posedge clk_lane or negedge rst_n)
    if (!rst_n) begin
      comma_newest <= 1'b0;
      comma_older <= 1'b0;
    end else begin
      comma_newest <= is_comma(bits[7:1]);
      comma_older <= is_comma(bits[6:0]);
    end

  // A symbol ends in this window when the alignment says so, a cycle later
  // for both. The odd end leaves out the newest bit.
  logic [10:0] bits_q;

  always_ff @(posedge clk_lane) bits_q <= bits;

  assign strobe = |symbol_end_q;
  assign window = bits_q;
  assign odd = symbol_end_q[0];

  // Relock count, from the configuration on: no reset restarts it, so the
  // error log takes every change as new events. The relock pulse is
  // registered once and enables the count, so that the control's vote and
  // the pulse's wire stay off the count's carry chain.
  logic       relock_event;
  logic [7:0] relock_count;

  initial begin
    relock_event = 1'b0;
    relock_count = '0;
    relock_gray = '0;
  end

  always_ff @(posedge clk_lane) begin
    relock_event <= relocked && enable;
    if (relock_event) relock_count <= relock_count + 8'd1;
    relock_gray <= relock_count ^ (relock_count >> 1);
  end

endmodule
