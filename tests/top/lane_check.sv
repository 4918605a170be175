// Checks one lane receiver's frame words against the frames its transmitter sent
module lane_check #(
  parameter int LANE = 0
) (
  input logic        clk,
  input logic        locked,
  input logic [63:0] word,
  input logic        word_first,
  input logic        word_valid,
  input logic        word_corrected,
  input logic        word_uncorrectable,
  input logic [15:0] crc_gray,
  input logic [7:0]  number_gray,
  input logic [7:0]  relock_gray
);

  import tb_pkg::*;
  import tb_scenario::*;

  timeunit 1ps;
  timeprecision 1ps;

  localparam real LOCK_LIMIT_PS = 250.0e6;

  logic [7:0] expected [140];
  longint current = -1;
  longint last = -1;
  longint first = -1;
  int words = 0;
  int received = 0;
  int lost = 0;
  int wrong = 0;
  int lock_losses = 0;
  int relocks = 0;
  bit was_locked = 0;
  realtime lock_time = 0;
  realtime relock_time = 0;

  function automatic logic [15:0] binary(input logic [15:0] gray);
    logic [15:0] value = gray;
    for (int shift = 1; shift < 16; shift = shift * 2) value ^= value >> shift;
    return value;
  endfunction

  function automatic bit crc_good(ref logic [7:0] bytes [140]);
    logic [31:0] crc = 32'hFFFFFFFF;
    for (int i = 0; i < 136; i++) crc = crc_step(crc, bytes[i]);
    crc = ~crc;
    return bytes[136] == crc[7:0] && bytes[137] == crc[15:8] && bytes[138] == crc[23:16] && bytes[139] == crc[31:24];
  endfunction

  // 0 delivered, 1 not sent, 2 CRC reject, 3 antenna reject
  function automatic int fate(longint spectrum);
    logic [7:0] bytes [140];
    if (!frame(LANE, spectrum, bytes)) return 1;
    if (!crc_good(bytes)) return 2;
    if (bytes[0] != 8'(LANE)) return 3;
    return 0;
  endfunction

  function automatic logic [7:0] clamp(input logic [7:0] sample);
    return {sample[7:4] == 4'h8 ? 4'h9 : sample[7:4], sample[3:0] == 4'h8 ? 4'h9 : sample[3:0]};
  endfunction

  // true spectrum of a received number, searched forward from the last frame
  function automatic longint true_spectrum(longint number);
    longint from = last < 0 ? start : last + 1;
    for (longint spectrum = from; spectrum < from + 4096; spectrum++)
      if (number_sent(LANE, spectrum) == number) return spectrum;
    return -1;
  endfunction

  // A frame sent after a hold of the line but before the lane relocked may be lost.
  function automatic bit before_relock(longint spectrum);
    return frame_sent_ps[LANE].exists(spectrum) && (relock_time == 0 || frame_sent_ps[LANE][spectrum] < relock_time);
  endfunction

  function automatic void fault(string message);
    wrong++;
    faults++;
    if (wrong <= 10) $display("lane %0d at %0.3f us: %s", LANE, $realtime / 1.0e6, message);
  endfunction

  always @(posedge clk) begin
    if (locked && !was_locked && lock_time == 0) lock_time = $realtime;
    if (!locked && was_locked) lock_losses++;
    if (locked && !was_locked && lock_time != 0 && lock_losses > 0) begin
      relocks++;
      if (relock_time == 0) relock_time = $realtime;
    end
    was_locked = locked;
    if (word_corrected || word_uncorrectable) fault("FIFO word reported corrected or uncorrectable");

    if (word_valid && word_first) begin
      automatic longint number = longint'(word[47:0]);
      automatic int clamped = 0;
      if (words != 0 && words != 17) fault($sformatf("frame of %0d words", words));
      current = true_spectrum(number);
      words = 1;
      if (word[63:61] != 3'b101) fault("header tag is not 101");
      if (word[51:48] != 4'(LANE)) fault($sformatf("antenna %0d in the header", word[51:48]));
      if (current < 0) begin
        fault($sformatf("number %0d was never sent", number));
      end else begin
        void'(frame(LANE, current, expected));
        for (int i = 8; i < 136; i++) clamped += int'(expected[i][7:4] == 4'h8) + int'(expected[i][3:0] == 4'h8);
        if (clamped > 255) clamped = 255;
        if (fate(current) != 0) fault($sformatf("spectrum %0d should have been dropped", current));
        if (word[52] != expected[7][0]) fault("status bit differs");
        if (int'(word[60:53]) != clamped) fault($sformatf("clamped count %0d, sent %0d", word[60:53], clamped));
        if (first < 0) first = current;
        if (last >= 0)
          for (longint spectrum = last + 1; spectrum < current; spectrum++)
            if (fate(spectrum) == 0 && !before_relock(spectrum)) begin
              lost++;
              fault($sformatf("frame of spectrum %0d lost", spectrum));
            end
        last = current;
        received++;
      end
    end else if (word_valid) begin
      if (words == 0 || words >= 17) begin
        fault("payload word outside a frame");
      end else if (current >= 0) begin
        for (int m = 0; m < 4; m++) begin
          automatic int channel = 4 * (words - 1) + m;
          if (word[16 * m +: 8] != clamp(expected[8 + 2 * channel]) ||
              word[16 * m + 8 +: 8] != clamp(expected[9 + 2 * channel]))
            fault($sformatf("spectrum %0d channel %0d differs", current, channel));
        end
      end
      words++;
    end
  end

  initial begin
    int crc_expected = 0;
    int number_expected = 0;
    int downs = 0;
    wait (ending);
    if (!lane_mask[LANE]) begin
      // lane not driven
    end else if (first < 0) begin
      fault("no frame received");
    end else begin
      for (longint spectrum = first; spectrum <= last; spectrum++) begin
        automatic int what = fate(spectrum);
        if (what == 2) crc_expected++;
        if (what == 3) number_expected++;
      end
      foreach (events[LANE][i])
        if (events[LANE][i].kind == DOWN && events[LANE][i].first <= last) downs++;
      if (hold_first[LANE] < hold_last[LANE] && hold_last[LANE] < symbol_start(last)) downs++;
      if (int'(binary(crc_gray)) != crc_expected)
        fault($sformatf("CRC reject count %0d, expected %0d", binary(crc_gray), crc_expected));
      if (int'(binary({8'h0, number_gray})) != number_expected)
        fault($sformatf("number reject count %0d, expected %0d", binary({8'h0, number_gray}), number_expected));
      if (int'(binary({8'h0, relock_gray})) != downs || relocks != downs || lock_losses != downs)
        fault($sformatf("relock count %0d, %0d relocks and %0d losses seen, %0d outages",
                        binary({8'h0, relock_gray}), relocks, lock_losses, downs));
      if (lock_time > LOCK_LIMIT_PS) fault($sformatf("locked at %0.1f us", lock_time / 1.0e6));
    end
    if (lane_mask[LANE]) $display("lane %0d: locked at %0.1f us, frames %0d to %0d, %0d received, %0d lost, %0d faults", LANE,
             lock_time / 1.0e6, first, last, received, lost, wrong);
  end

endmodule
