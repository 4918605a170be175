// Symbols to frames for the four lanes of a group: 8b/10b decoding, frame
// parsing, CRC check, antenna number check, sample clamping and the puts into
// the frame store, one path that takes the lanes in turn, a lane a lane clock.
//
// A lane ends a symbol at most every fourth lane clock, so its window waits in
// a register of its own until its turn, at most four lane clocks. What the
// path keeps of a lane between its symbols sits in rings of four registers that
// turn every clock, so the lane being served always finds its own context at
// the end of the ring and no multiplexer picks it. The turn is triplicated, and
// the lane of each stage is registered from its vote every clock. The path also
// keeps each lane's CRC and antenna-number reject counts.
module lane_frame #(
  parameter int GROUP = 0
) (
  input  logic        clk,
  input  logic        rst_voted_n,

  input  logic [3:0]  strobe,
  input  logic [10:0] window [4],
  input  logic [3:0]  odd,
  input  logic [3:0]  locked,
  input  logic [3:0]  settling,
  input  logic [3:0]  enable,

  output logic [3:0]  symbol_valid,
  output logic [3:0]  symbol_error,
  output logic [3:0]  symbol_comma,
  output logic [3:0]  in_frame,
  output logic [3:0]  gap_open,

  output logic [3:0]  put_valid,
  output logic [63:0] put_data [4],
  output logic [4:0]  put_index [4],
  output logic [3:0]  put_commit,

  output logic [15:0] crc_gray [4],
  output logic [7:0]  number_gray [4]
);

  import xcorr_pkg::HEADER_TAG;

  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K27_7 = 8'hFB;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;
  localparam int FRAME_BYTES = 140;
  localparam int GAP_OPEN_SYMBOLS = 3;
  localparam logic [3:0] FIRST_LANE = 4'(4 * GROUP);

  // the datapath flip-flops share the side's voted reset
  logic reset_n;

  assign reset_n = rst_voted_n;

  // Turn. The window taken in a clock whose vote is n belongs to lane n, and
  // the symbol's frame stage, its check and its verdict follow three, four and
  // five clocks later, in the turns n + 3, n and n + 1.
  logic [1:0] turn_d [3];
  logic [1:0] turn_v [3];
  logic [1:0] turn;

  tmr_reg #(.W(2)) u_turn (.clk, .rst_n(3'b111), .d(turn_d), .v(turn_v));
  tmr_vote #(.W(2)) u_turn_vote (.a(turn_v[0]), .b(turn_v[1]), .c(turn_v[2]), .y(turn));

  for (genvar i = 0; i < 3; i++) begin : g_turn_copy
    assign turn_d[i] = turn_v[i] + 2'd1;
  end

  logic [3:0] select_lane;
  logic [3:0] decode_lane;
  logic [3:0] frame_lane;
  logic [1:0] frame_number;
  logic [3:0] verdict_lane;
  logic [1:0] verdict_number;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      select_lane <= 4'd0;
      decode_lane <= 4'd0;
      frame_lane <= 4'd0;
      frame_number <= 2'd0;
      verdict_lane <= 4'd0;
      verdict_number <= 2'd0;
    end else begin
      select_lane <= 4'b0001 << (turn + 2'd1);
      decode_lane <= 4'b0001 << (turn + 2'd3);
      frame_lane <= 4'b0001 << (turn + 2'd2);
      frame_number <= turn + 2'd2;
      verdict_lane <= 4'b0001 << turn;
      verdict_number <= turn;
    end

  // windows waiting for their turn
  logic [10:0] window_q [4];
  logic [3:0]  odd_q;
  logic [3:0]  pending;

  for (genvar p = 0; p < 4; p++) begin : g_wait
    always_ff @(posedge clk)
      if (strobe[p]) begin
        window_q[p] <= window[p];
        odd_q[p] <= odd[p];
      end
  end

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) pending <= 4'd0;
    else pending <= strobe | (pending & ~select_lane);

  // the selected window, aligned to its symbol end
  logic [10:0] chosen_window;
  logic        chosen_odd;
  logic [9:0]  code;
  logic        code_valid;

  always_comb begin
    chosen_window = '0;
    chosen_odd = 1'b0;
    for (int p = 0; p < 4; p++) begin
      chosen_window = chosen_window | (select_lane[p] ? window_q[p] : 11'd0);
      chosen_odd = chosen_odd | (select_lane[p] && odd_q[p]);
    end
  end

  always_ff @(posedge clk) code <= chosen_odd ? chosen_window[10:1] : chosen_window[9:0];

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) code_valid <= 1'b0;
    else code_valid <= |(select_lane & pending);

  // decode
  logic       decoded;
  logic [7:0] symbol;
  logic       symbol_k;
  logic       code_error;
  logic       disparity_error;
  logic       error;
  logic       disparity;

  dec8b10b #(.STREAMS(4)) u_decode (
    .clk,
    .rst_n(reset_n),
    .valid(code_valid),
    .code,
    .valid_out(decoded),
    .data(symbol),
    .k(symbol_k),
    .code_error,
    .disparity_error,
    .error,
    .rd(disparity)
  );

  // lane context
  typedef struct packed {
    logic       idle_before;
    logic       in_frame;
    logic [7:0] index;
    logic [7:0] gap_symbols;
  } place_t;

  typedef struct packed {
    logic [31:0] crc;
    logic [7:0]  clamped;
    logic        antenna_ok;
    logic        invalid;
    logic [47:0] spectrum;
    logic [63:0] assembly;
  } fields_t;

  function automatic place_t place_reset();
    place_t place;
    place = '0;
    place.gap_symbols = 8'(GAP_OPEN_SYMBOLS);
    return place;
  endfunction

  localparam place_t PLACE_RESET = place_reset();

  place_t  place_ring [4];
  fields_t field_ring [4];
  place_t  place;
  place_t  place_next;
  fields_t fields;
  fields_t fields_next;
  // Icarus reads no field of an array element, so each element read by field has a net
  /* verilator lint_off UNUSEDSIGNAL */
  place_t  place_judged;
  fields_t fields_judged;
  place_t  place_ahead;
  fields_t fields_ahead;
  /* verilator lint_on UNUSEDSIGNAL */

  assign place = place_ring[3];
  assign fields = field_ring[3];
  assign place_ahead = place_ring[2];
  assign fields_ahead = field_ring[2];
  assign place_judged = place_ring[0];
  assign fields_judged = field_ring[0];

  // frame parsing
  logic comma;
  logic lane_locked;
  logic start;
  logic data_symbol;
  logic last_byte;
  logic broken;
  logic payload_write;

  assign comma = symbol_k && symbol == K28_5 && !error;

  // The lane's lock flag, the index classes, both steps and the start
  // condition of its context are taken a clock ahead of its frame stage,
  // from the ring's element before the last, so that the frame logic starts
  // from flip-flops and waits neither for the lane choice nor for a compare.
  logic       start_ready;
  logic       at_first;
  logic       at_spectrum;
  logic       at_flags;
  logic       at_payload;
  logic       at_word_end;
  logic       at_last;
  logic [7:0] index_step;
  logic [7:0] gap_step;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      lane_locked <= 1'b0;
      start_ready <= 1'b0;
      at_first <= 1'b1;
      at_spectrum <= 1'b0;
      at_flags <= 1'b0;
      at_payload <= 1'b0;
      at_word_end <= 1'b0;
      at_last <= 1'b0;
      index_step <= 8'd1;
      gap_step <= 8'(GAP_OPEN_SYMBOLS + 1);
    end else begin
      lane_locked <= |(locked & decode_lane);
      start_ready <= !place_ahead.in_frame && place_ahead.idle_before
                  && |(locked & decode_lane) && !(|(settling & decode_lane));
      at_first <= place_ahead.index == 8'd0;
      at_spectrum <= place_ahead.index >= 8'd1 && place_ahead.index <= 8'd6;
      at_flags <= place_ahead.index == 8'd7;
      at_payload <= place_ahead.index >= 8'd8 && place_ahead.index < 8'd136;
      at_word_end <= place_ahead.index >= 8'd8 && place_ahead.index < 8'd136 && place_ahead.index[2:0] == 3'd7;
      at_last <= place_ahead.index == 8'(FRAME_BYTES - 1);
      index_step <= place_ahead.index + 8'd1;
      gap_step <= place_ahead.gap_symbols == 8'hFF ? 8'hFF : place_ahead.gap_symbols + 8'd1;
    end

  assign start = decoded && start_ready && symbol_k && symbol == K27_7 && !error;
  assign data_symbol = decoded && place.in_frame && !symbol_k && !error;
  assign last_byte = data_symbol && at_last;
  assign broken = place.in_frame && (!lane_locked || (decoded && (symbol_k || error)));
  assign payload_write = data_symbol && at_word_end;

  always_comb begin
    place_next = place;
    if (decoded) place_next.idle_before = comma;

    if (start) begin
      place_next.in_frame = 1'b1;
      place_next.index = 8'd0;
    end else if (broken || last_byte) begin
      place_next.in_frame = 1'b0;
    end else if (data_symbol) begin
      place_next.index = index_step;
    end

    // Gap count, the K28.5 since the last data symbol. An abort opens no gap,
    // since the frame goes on on the line, and the data of a frame not taken
    // restart the count as a last byte does. Any other symbol outside a frame
    // shuts the gap, so a lane back from an outage never finds it open in the
    // last symbols before a start.
    if (last_byte && !broken) place_next.gap_symbols = 8'd0;
    else if (start || broken) place_next.gap_symbols = 8'(GAP_OPEN_SYMBOLS);
    else if (decoded && !place.in_frame) begin
      if (!symbol_k && !error) place_next.gap_symbols = 8'd0;
      else if (!comma) place_next.gap_symbols = 8'(GAP_OPEN_SYMBOLS);
      else place_next.gap_symbols = gap_step;
    end
  end

  // Header, CRC and clamped payload. The clamp count saturates at 255, since
  // a frame can hold 256 parts of -8. Its sums with one and two are taken a
  // clock ahead like the index steps, to keep a carry chain off the symbol.
  logic [31:0] crc_next;
  logic        high_clamped;
  logic        low_clamped;
  logic [7:0]  sample;
  logic [7:0]  clamped_one;
  logic [7:0]  clamped_two;

  crc32_d8 u_crc (.crc(fields.crc), .data(symbol), .next(crc_next));

  always_ff @(posedge clk) begin
    clamped_one <= fields_ahead.clamped == 8'd255 ? 8'd255 : fields_ahead.clamped + 8'd1;
    clamped_two <= fields_ahead.clamped >= 8'd254 ? 8'd255 : fields_ahead.clamped + 8'd2;
  end

  assign high_clamped = symbol[7:4] == 4'b1000;
  assign low_clamped = symbol[3:0] == 4'b1000;
  assign sample = {high_clamped ? 4'b1001 : symbol[7:4], low_clamped ? 4'b1001 : symbol[3:0]};

  // Payload bytes shift in from the top, so byte 0 of a word ends in bits 7:0.
  always_comb begin
    fields_next = fields;
    if (start) begin
      fields_next.crc = 32'hFFFFFFFF;
      fields_next.clamped = 8'd0;
    end else if (data_symbol) begin
      fields_next.crc = crc_next;
      if (at_first) fields_next.antenna_ok = symbol == 8'(FIRST_LANE) + 8'(frame_number);
      if (at_spectrum) fields_next.spectrum = {fields.spectrum[39:0], symbol};
      if (at_flags) fields_next.invalid = symbol[0];
      if (at_payload) begin
        fields_next.assembly = {sample, fields.assembly[63:8]};
        if (high_clamped && low_clamped) fields_next.clamped = clamped_two;
        else if (high_clamped || low_clamped) fields_next.clamped = clamped_one;
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n)
      for (int k = 0; k < 4; k++) place_ring[k] <= PLACE_RESET;
    else begin
      place_ring[0] <= place_next;
      for (int k = 1; k < 4; k++) place_ring[k] <= place_ring[k - 1];
    end

  always_ff @(posedge clk) begin
    field_ring[0] <= fields_next;
    for (int k = 1; k < 4; k++) field_ring[k] <= field_ring[k - 1];
  end

  // The residue compare and the verdict take the check stage, a clock after
  // the frame stage of the last byte, and the puts and counts follow a clock
  // later, when the lane's fields are one step further round the ring. The
  // verdict, the counts' events and each lane's put enable are registered, so
  // that the put registers' enables and multiplexers and the counts' carry
  // chains start from flip-flops. The put enable takes the check stage's lane
  // from the select stage's register, which holds the same lane, to keep the
  // turn's vote off the residue compare. A new frame needs a K28.5 before its
  // K27.7, so its start comes a turn later at the earliest.
  logic       checking;
  logic       broken_counted;
  logic       payload_done;
  logic [4:0] word_number;
  logic       gap_now;
  logic [7:0] gap_symbols;
  logic       residue_ok;
  logic       judged_pass;
  logic       judged_enable;

  // a recentre at the first two K28.5 after a frame, or at any time on a line
  // of K28.5 only
  assign gap_symbols = place_judged.gap_symbols;
  assign gap_now = !place_judged.in_frame
                && ((gap_symbols != 8'd0 && gap_symbols < 8'(GAP_OPEN_SYMBOLS)) || gap_symbols == 8'hFF);

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      checking <= 1'b0;
      broken_counted <= 1'b0;
      payload_done <= 1'b0;
    end else begin
      checking <= last_byte && lane_locked;
      broken_counted <= broken && |(enable & frame_lane);
      payload_done <= payload_write;
    end

  always_ff @(posedge clk) word_number <= place.index[7:3];

  assign residue_ok = fields_judged.crc == CRC_RESIDUE;
  assign judged_pass = checking && residue_ok && fields_judged.antenna_ok;
  assign judged_enable = checking && |(enable & select_lane);

  logic        pass;
  logic        crc_event;
  logic        number_event;
  logic [3:0]  put_load;
  logic [4:0]  put_number;
  fields_t     held;
  logic [63:0] put_word;
  logic [4:0]  put_place;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      pass <= 1'b0;
      crc_event <= 1'b0;
      number_event <= 1'b0;
      put_load <= 4'd0;
    end else begin
      pass <= judged_pass;
      crc_event <= broken_counted || (judged_enable && !residue_ok);
      number_event <= judged_enable && residue_ok && !fields_judged.antenna_ok;
      put_load <= select_lane & {4{judged_pass || payload_done}};
    end

  always_ff @(posedge clk) put_number <= word_number;

  assign held = field_ring[1];
  assign put_word = pass ? {HEADER_TAG, held.clamped, held.invalid, FIRST_LANE | 4'(verdict_number), held.spectrum}
                         : held.assembly;
  assign put_place = pass ? 5'd0 : put_number;

  // Event counts, in a ring of their own that is counted at the verdict
  // stage. They start at zero with the configuration and no reset restarts
  // them, so the error log takes every change as new events. That is also why
  // the turn has no reset: a turn restarted while the ring goes on would hand
  // each lane another lane's counts.
  logic [15:0] crc_ring [4];
  logic [7:0]  number_ring [4];
  logic [15:0] crc_count;
  logic [7:0]  number_count;

  initial begin
    for (int k = 0; k < 4; k++) begin
      crc_ring[k] = '0;
      number_ring[k] = '0;
      crc_gray[k] = '0;
      number_gray[k] = '0;
    end
  end

  assign crc_count = crc_ring[3] + 16'(crc_event);
  assign number_count = number_ring[3] + 8'(number_event);

  always_ff @(posedge clk) begin
    crc_ring[0] <= crc_count;
    number_ring[0] <= number_count;
    for (int k = 1; k < 4; k++) begin
      crc_ring[k] <= crc_ring[k - 1];
      number_ring[k] <= number_ring[k - 1];
    end
  end

  // Lane outputs. The symbol events and the frame state come from the frame
  // stage, the gap a clock later from the check stage, the puts from the
  // verdict stage and the counts a clock after it, each into the registers of
  // its own lane. The gap thus reaches the control a clock after the symbol
  // events, as it did when each lane registered it.
  for (genvar p = 0; p < 4; p++) begin : g_lane
    always_ff @(posedge clk or negedge reset_n)
      if (!reset_n) begin
        symbol_valid[p] <= 1'b0;
        symbol_error[p] <= 1'b0;
        symbol_comma[p] <= 1'b0;
        in_frame[p] <= 1'b0;
        gap_open[p] <= 1'b0;
        put_valid[p] <= 1'b0;
        put_commit[p] <= 1'b0;
      end else begin
        symbol_valid[p] <= frame_lane[p] && decoded;
        symbol_error[p] <= frame_lane[p] && decoded && error;
        symbol_comma[p] <= frame_lane[p] && decoded && comma;
        if (frame_lane[p]) in_frame[p] <= place_next.in_frame;
        if (select_lane[p]) gap_open[p] <= gap_now;
        put_valid[p] <= put_load[p];
        put_commit[p] <= verdict_lane[p] && pass;
      end

    always_ff @(posedge clk)
      if (put_load[p]) begin
        put_data[p] <= put_word;
        put_index[p] <= put_place;
      end

    // The Gray codes are taken from the ring's first element a clock after
    // the count, in the lane clock whose decode lane is the verdict lane of
    // the clock before, so that the counts' carry chains end in the ring and
    // only the Gray code's XOR lies on the wire to the count registers.
    always_ff @(posedge clk)
      if (decode_lane[p]) begin
        crc_gray[p] <= crc_ring[0] ^ (crc_ring[0] >> 1);
        number_gray[p] <= number_ring[0] ^ (number_ring[0] >> 1);
      end
  end

  // the frame check needs no disparity of its own, and the verdict has the
  // CRC compared a clock earlier
  logic unused;
  assign unused = disparity || code_error || disparity_error || |held.crc || held.antenna_ok;

endmodule
