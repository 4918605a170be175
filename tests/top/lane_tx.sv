// One antenna transmitter: scenario frames in 8b/10b at 300 Mb/s with skew and drifting phase
module lane_tx #(
  parameter int LANE = 0
) (
  output logic line
);

  import tb_pkg::*;
  import tb_scenario::*;

  timeunit 1ps;
  timeprecision 1ps;

  localparam real BIT_PS = 10000.0 / 3.0;
  localparam real SYMBOL_PS = 10.0 * BIT_PS;
  localparam real SPECTRUM_PS = 5120000.0;

  int frames_sent = 0;

  // Triangular phase wander: 0, up to the peak, down to minus the peak and back
  function automatic real drift(real time_ps);
    real phase;
    if (drift_ps[LANE] == 0 || drift_us[LANE] == 0) return 0.0;
    phase = time_ps / (real'(drift_us[LANE]) * 1.0e6);
    phase = phase - $floor(phase);
    if (phase < 0.25) return real'(drift_ps[LANE]) * 4.0 * phase;
    if (phase < 0.75) return real'(drift_ps[LANE]) * (2.0 - 4.0 * phase);
    return real'(drift_ps[LANE]) * (4.0 * phase - 4.0);
  endfunction

  // First symbol of the period of spectrum n: five spectra are 768 symbols
  function automatic longint period_start(longint spectrum);
    longint quotient = spectrum / 5;
    longint remainder = spectrum % 5;
    return quotient * 768 + (remainder * 768) / 5;
  endfunction

  initial begin
    logic [7:0] bytes [140];
    logic [9:0] code;
    bit disparity;
    longint first_symbol;
    longint symbol;
    longint spectrum;
    longint symbols;
    real lead_ps;
    real skew_ps;
    real when;
    int state;

    line = 1'b0;
    wait (go);
    if (!lane_mask[LANE]) wait (0);
    disparity = 0;
    skew_ps = real'(skew_ns[LANE]) * 1000.0;
    // the first period starting after time zero, which is later than the first frame after a reload
    lead_ps = origin_ps + skew_ps;
    spectrum = start - longint'($floor(lead_ps / SPECTRUM_PS));
    first_symbol = period_start(start);

    forever begin
      symbols = period_start(spectrum + 1) - period_start(spectrum);
      state = line_state(LANE, spectrum);
      if (state == 3) frame_bytes(LANE, spectrum, bytes);
      if (state == 0) begin
        void'(frame(LANE, spectrum, bytes));
        frames_sent++;
        if (hold_last[LANE] > 0 && period_start(spectrum) >= hold_last[LANE] - 768
            && period_start(spectrum) < hold_last[LANE] + 8000) begin
          when = origin_ps + skew_ps + real'(period_start(spectrum) - first_symbol) * SYMBOL_PS;
          frame_sent_ps[LANE][spectrum] = when + drift(when);
        end
      end
      for (int index = 0; index < int'(symbols); index++) begin
        symbol = period_start(spectrum) + index - first_symbol;
        if (state == 2) begin
          code = 10'b0;
        end else if ((state == 0 || state == 3) && index == 0) begin
          code = encode(K27_7, 1'b1, disparity);
        end else if ((state == 0 || state == 3) && index <= 140) begin
          code = encode(bytes[index - 1], 1'b0, disparity);
        end else begin
          code = encode(K28_5, 1'b1, disparity);
        end
        // the coder runs on while the line is held
        if (held(LANE, period_start(spectrum) + index)) code = 10'h3FF;
        for (int b = 0; b < 10; b++) begin
          if (code[9 - b] == line) continue;
          when = origin_ps + skew_ps + (real'(symbol) * 10.0 + real'(b)) * BIT_PS;
          when = when + drift(when);
          if (when < $realtime) continue;
          #(when - $realtime);
          line = code[9 - b];
        end
      end
      spectrum++;
    end
  end

endmodule
