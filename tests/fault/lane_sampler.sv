// Scenario lane seen through the capture primitives: the four samples of each
// lane clock that DELAYF and IDDRX2F would give, worked out from the line's bit
// times. The lane core's tap steps move the sampling instants as the DELAYF
// model's taps do, so its phase tracking and alignment run as on the real port.
module lane_sampler #(
  parameter int LANE = 0,
  parameter int CENTRE = 64
) (
  input  logic       clk_lane,
  input  logic       rst_gear,
  input  logic       loadn,
  input  logic       move,
  input  logic       direction,
  output logic [3:0] samples,
  output logic       limit
);

  import tb_pkg::*;
  import tb_scenario::*;

  timeunit 1ps;
  timeprecision 1ps;

  localparam real BIT_PS = 10000.0 / 3.0;
  localparam real SPECTRUM_PS = 5120000.0;
  localparam real SAMPLE_PS = BIT_PS / 2.0;
  localparam int TAPS = 128;

  int step_ps = 25;
  int tap = CENTRE;

  initial void'($value$plusargs("DELAYF_STEP_PS=%d", step_ps));

  // tap control as the DELAYF model takes it
  always @(negedge loadn or negedge move)
    if (loadn !== 1'b1) tap <= CENTRE;
    else if (direction === 1'b1) tap <= (tap > 0) ? tap - 1 : 0;
    else tap <= (tap < TAPS - 1) ? tap + 1 : TAPS - 1;

  assign limit = (tap == TAPS - 1 && direction === 1'b0) || (tap == 0 && direction === 1'b1);

  // Triangular phase wander, as the transmitter applies it
  function automatic real drift(real time_ps);
    real phase;
    if (drift_ps[LANE] == 0 || drift_us[LANE] == 0) return 0.0;
    phase = time_ps / (real'(drift_us[LANE]) * 1.0e6);
    phase = phase - $floor(phase);
    if (phase < 0.25) return real'(drift_ps[LANE]) * 4.0 * phase;
    if (phase < 0.75) return real'(drift_ps[LANE]) * (2.0 - 4.0 * phase);
    return real'(drift_ps[LANE]) * (4.0 * phase - 4.0);
  endfunction

  function automatic longint period_start(longint spectrum);
    return (spectrum / 5) * 768 + ((spectrum % 5) * 768) / 5;
  endfunction

  // transmitter state, one symbol ahead of the samples
  bit         started = 0;
  logic [7:0] bytes [140];
  bit         disparity;
  longint     first_symbol;
  longint     first_sent;
  longint     spectrum;
  longint     symbols;
  longint     index;
  int         state;
  longint     current;
  logic [9:0] code_now;
  logic [9:0] code_before;
  real        skew_ps;

  function automatic void begin_line();
    real lead_ps;
    disparity = 0;
    skew_ps = real'(skew_ns[LANE]) * 1000.0;
    lead_ps = origin_ps + skew_ps;
    spectrum = start - longint'($floor(lead_ps / SPECTRUM_PS));
    first_symbol = period_start(start);
    index = 0;
    current = period_start(spectrum) - first_symbol - 1;
    first_sent = current + 1;
    code_now = 10'b0;
    code_before = 10'b0;
    started = 1;
  endfunction

  function automatic void next_symbol();
    logic [9:0] code;
    if (index == 0) begin
      symbols = period_start(spectrum + 1) - period_start(spectrum);
      state = line_state(LANE, spectrum);
      if (state == 0) void'(frame(LANE, spectrum, bytes));
    end
    if (state == 2) code = 10'b0;
    else if (state == 0 && index == 0) code = encode(K27_7, 1'b1, disparity);
    else if (state == 0 && index <= 140) code = encode(bytes[index - 1], 1'b0, disparity);
    else code = encode(K28_5, 1'b1, disparity);
    code_before = code_now;
    code_now = code;
    current++;
    index++;
    if (index == symbols) begin
      spectrum++;
      index = 0;
    end
  endfunction

  // line level at a time; the first bit of a symbol is its bit 9
  function automatic logic line_at(real time_ps);
    real position = (time_ps - origin_ps - skew_ps - drift(time_ps)) / BIT_PS;
    longint bit_index = longint'($floor(position));
    longint symbol = longint'($floor(real'(bit_index) / 10.0));
    int position_in_symbol = int'(bit_index - symbol * 10);
    if (symbol < first_sent) return 1'b0;
    while (current < symbol) next_symbol();
    if (symbol == current) return code_now[9 - position_in_symbol];
    if (symbol == current - 1) return code_before[9 - position_in_symbol];
    $fatal(1, "lane %0d sampler: symbol %0d asked after %0d", LANE, symbol, current);
    return 1'b0;
  endfunction

  // Q0 the oldest: the four ECLK edges up to the last falling one before this edge
  always @(posedge clk_lane or posedge rst_gear)
    if (rst_gear || !go) begin
      samples <= 4'b0;
    end else begin
      automatic real now = $realtime - real'(tap * step_ps);
      automatic logic [3:0] word;
      if (!started) begin_line();
      for (int k = 0; k < 4; k++) word[k] = line_at(now - real'(4 - k) * SAMPLE_PS);
      samples <= word;
    end

endmodule
