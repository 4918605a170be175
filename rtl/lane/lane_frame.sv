// Symbols to frames for one lane: 8b/10b decoding, frame parsing, CRC check,
// antenna number check, sample clamping and the puts into the frame store.
//
// The payload words go to the store as they come in, each with its place in
// the frame. The header carries the count of clamped parts, known only at the
// end, so it is put last, with the commit, when the CRC and the antenna number
// pass. A frame that ends any other way is never committed.
module lane_frame #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        strobe,
  input  logic [9:0]  code,
  input  logic        locked,
  input  logic        settling,
  input  logic        enable,

  output logic        symbol_valid,
  output logic        symbol_error,
  output logic        symbol_comma,
  output logic        in_frame,
  output logic        gap_open,

  output logic        put_valid,
  output logic [63:0] put_data,
  output logic [4:0]  put_index,
  output logic        put_commit,

  output logic        crc_reject,
  output logic        number_reject
);

  import xcorr_pkg::HEADER_TAG;

  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K27_7 = 8'hFB;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;
  localparam int FRAME_BYTES = 140;
  localparam int GAP_OPEN_SYMBOLS = 3;

  // decode
  logic [9:0] code_q;
  logic       strobe_q;
  logic [7:0] symbol;
  logic       symbol_k;
  logic       code_error;
  logic       disparity_error;
  logic       disparity;

  always_ff @(posedge clk) if (strobe) code_q <= code;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) strobe_q <= 1'b0;
    else strobe_q <= strobe;

  dec8b10b u_decode (
    .clk,
    .rst_n,
    .valid(strobe_q),
    .code(code_q),
    .valid_out(symbol_valid),
    .data(symbol),
    .k(symbol_k),
    .code_error,
    .disparity_error,
    .rd(disparity)
  );

  assign symbol_error = code_error || disparity_error;
  assign symbol_comma = symbol_k && symbol == K28_5 && !symbol_error;

  // frame parsing
  logic       idle_before;
  logic       start;
  logic       data_symbol;
  logic [7:0] index;
  logic [7:0] gap_symbols;
  logic       last_byte;
  logic       broken;

  assign start = symbol_valid && !in_frame && locked && !settling && idle_before
              && symbol_k && symbol == K27_7 && !symbol_error;
  assign data_symbol = symbol_valid && in_frame && !symbol_k && !symbol_error;
  assign last_byte = data_symbol && index == 8'(FRAME_BYTES - 1);
  assign broken = in_frame && (!locked || (symbol_valid && (symbol_k || symbol_error)));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      idle_before <= 1'b0;
      in_frame <= 1'b0;
      index <= 8'd0;
      gap_symbols <= 8'hFF;
    end else begin
      if (symbol_valid) idle_before <= symbol_comma;

      if (start) begin
        in_frame <= 1'b1;
        index <= 8'd0;
      end else if (broken || last_byte) begin
        in_frame <= 1'b0;
      end else if (data_symbol) begin
        index <= index + 8'd1;
      end

      // An aborted frame goes on on the line, so its end opens no gap.
      if (last_byte && !broken) gap_symbols <= 8'd0;
      else if (start || broken) gap_symbols <= 8'(GAP_OPEN_SYMBOLS);
      else if (symbol_valid && !in_frame && gap_symbols != 8'hFF) gap_symbols <= gap_symbols + 8'd1;
    end

  // a recentre right after a whole frame, or at any time while no frame starts
  assign gap_open = !in_frame && (gap_symbols < 8'(GAP_OPEN_SYMBOLS) || gap_symbols == 8'hFF);

  // header, CRC and clamped payload; the clamp count saturates at 255, since
  // a frame can hold 256 parts of -8
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic [47:0] spectrum;
  logic        antenna_ok;
  logic        invalid;
  logic [7:0]  clamped;
  logic [7:0]  sample;
  logic [1:0]  clamps;
  logic [63:0] assembly;
  logic        payload_write;

  crc32_d8 u_crc (.crc, .data(symbol), .next(crc_next));

  logic high_clamped;
  logic low_clamped;

  assign high_clamped = symbol[7:4] == 4'b1000;
  assign low_clamped = symbol[3:0] == 4'b1000;
  assign sample = {high_clamped ? 4'b1001 : symbol[7:4], low_clamped ? 4'b1001 : symbol[3:0]};
  assign clamps = 2'(high_clamped) + 2'(low_clamped);

  logic [8:0] clamped_sum;

  assign clamped_sum = {1'b0, clamped} + {7'd0, clamps};

  assign payload_write = data_symbol && index >= 8'd8 && index < 8'd136 && index[2:0] == 3'd7;

  always_ff @(posedge clk)
    if (start) begin
      crc <= 32'hFFFFFFFF;
      clamped <= 8'd0;
    end else if (data_symbol) begin
      crc <= crc_next;
      if (index == 8'd0) antenna_ok <= symbol == 8'(LANE);
      if (index >= 8'd1 && index <= 8'd6) spectrum <= {spectrum[39:0], symbol};
      if (index == 8'd7) invalid <= symbol[0];
      if (index >= 8'd8 && index < 8'd136) begin
        assembly[8 * index[2:0] +: 8] <= sample;
        clamped <= clamped_sum[8] ? 8'd255 : clamped_sum[7:0];
      end
    end

  // The residue compare gets a lane clock of its own, so the verdict comes two
  // cycles after the last byte. A new frame needs a K28.5 before its K27.7,
  // so it starts in the verdict's cycle at the earliest, and the header
  // fields it clears are still whole when the header is taken.
  logic checking;
  logic judging;
  logic crc_ok;
  logic pass;

  always_ff @(posedge clk) crc_ok <= crc == CRC_RESIDUE;

  assign pass = judging && crc_ok && antenna_ok && enable;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      checking <= 1'b0;
      judging <= 1'b0;
      crc_reject <= 1'b0;
      number_reject <= 1'b0;
    end else begin
      checking <= last_byte && locked;
      judging <= checking;
      crc_reject <= enable && (broken || (judging && !crc_ok));
      number_reject <= enable && judging && crc_ok && !antenna_ok;
    end

  // Puts, each from a flop: payload word k with index k, the header with
  // index 0 and the commit. A payload word waits a lane clock in the assembly
  // after its last byte, so the put's enable comes from flip-flops only and
  // the decoder's error flags stay off the 64 data flip-flops.
  logic       word_done;
  logic [4:0] word_number;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      word_done <= 1'b0;
      put_valid <= 1'b0;
      put_commit <= 1'b0;
    end else begin
      word_done <= payload_write;
      put_valid <= word_done || pass;
      put_commit <= pass;
    end

  always_ff @(posedge clk) if (payload_write) word_number <= index[7:3];

  always_ff @(posedge clk)
    if (pass) begin
      put_data <= {HEADER_TAG, clamped, invalid, 4'(LANE), spectrum};
      put_index <= 5'd0;
    end else if (word_done) begin
      put_data <= assembly;
      put_index <= word_number;
    end

  // the frame check needs no disparity of its own
  logic unused;
  assign unused = disparity;

endmodule
