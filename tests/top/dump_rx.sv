// Dump-link receiver: both clock edges, comma alignment, 8b/10b, packets with their CRC, one hex line each
module dump_rx (
  input logic data,
  input logic clock
);

  import tb_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int LONGEST = 20 + 544 * 8 + 4 + 4;

  int file = 0;

  // upset of one received bit, for the link upset test
  int upset_packet = -1;
  int upset_byte = -1;

  // what arrived
  int packets = 0;
  int good = 0;
  int crc_errors = 0;
  int code_errors = 0;
  int disparity_errors = 0;
  int cut_packets = 0;
  int stray_symbols = 0;
  int fill_symbols = 0;
  int realignments = 0;
  int bare_starts = 0;
  int dumps = 0;
  int last_dump = -1;
  int last_type = 0;
  int last_pass = 0;
  realtime last_packet_time = 0;
  realtime status_end_time = 0;
  int status_packets = 0;
  bit receiving = 0;

  logic [9:0] shift = 10'h0;
  int         phase = 0;
  bit         aligned = 0;
  bit         disparity = 0;
  bit         in_packet = 0;
  bit         damaged = 0;
  bit         ended = 0;
  int         idles = 0;
  logic [7:0] bytes [LONGEST];
  int         length = 0;

  function automatic bit comma(input logic [9:0] code);
    return code == 10'b001111_1010 || code == 10'b110000_0101;
  endfunction

  function automatic void cut(string why);
    cut_packets++;
    if (cut_packets <= 10) $display("dump link at %0.3f us: packet of %0d bytes cut short, %s",
                                    $realtime / 1.0e6, length, why);
    in_packet = 0;
  endfunction

  function automatic void finish_packet();
    logic [31:0] crc = 32'hFFFFFFFF;
    logic [31:0] received;
    in_packet = 0;
    if (length < 24) begin
      cut("too short for a header and CRC");
      return;
    end
    for (int i = 0; i < length - 4; i++) crc = crc_step(crc, bytes[i]);
    crc = ~crc;
    received = {bytes[length - 1], bytes[length - 2], bytes[length - 3], bytes[length - 4]};
    packets++;
    last_packet_time = $realtime;
    if (file != 0) begin
      for (int i = 0; i < length; i++) $fwrite(file, "%02x", bytes[i]);
      $fwrite(file, "\n");
      $fflush(file);
    end
    if (crc != received || damaged) begin
      crc_errors++;
      if (crc_errors <= 10) $display("dump link at %0.3f us: packet %0d fails its CRC", $realtime / 1.0e6, packets);
      return;
    end
    good++;
    if (bytes[0] == 8'h02) begin
      status_packets++;
      status_end_time = $realtime;
    end
    // a dump starts with channel 0 of pass 0, or shows a new number
    if ((bytes[0] == 8'h01 && bytes[1] == 8'h00 && bytes[6] == 8'h00) ||
        int'({bytes[2], bytes[3], bytes[4], bytes[5]}) != last_dump) dumps++;
    last_dump = int'({bytes[2], bytes[3], bytes[4], bytes[5]});
    last_type = int'(bytes[0]);
    last_pass = int'(bytes[1]);
  endfunction

  function automatic void symbol(input logic [9:0] code);
    logic [10:0] decoded = decode(code, disparity);
    bit code_error = decoded[10];
    bit control = decoded[8];
    logic [7:0] value = decoded[7:0];

    if (decoded[9]) begin
      disparity_errors++;
      if (in_packet) damaged = 1;
    end
    if (code_error) begin
      code_errors++;
      if (in_packet) begin
        damaged = 1;
        if (length < LONGEST) bytes[length++] = 8'h00;
      end
      return;
    end
    if (control && value == K28_5) begin
      if (in_packet) fill_symbols++;
      else idles++;
    end else if (control && value == K27_7) begin
      if (in_packet) cut("a new packet starts");
      // the link sends K28.5 between packets
      if (!in_packet && ended && idles == 0) begin
        bare_starts++;
        if (bare_starts <= 5)
          $display("dump link at %0.3f us: packet %0d starts with no K28.5 after the one before", $realtime / 1.0e6,
                   packets + 1);
      end
      ended = 0;
      in_packet = 1;
      receiving = 1;
      damaged = 0;
      length = 0;
    end else if (control && value == K29_7) begin
      if (in_packet) begin
        finish_packet();
        ended = 1;
        idles = 0;
      end else stray_symbols++;
    end else if (control) begin
      stray_symbols++;
      if (in_packet) damaged = 1;
    end else if (in_packet) begin
      if (length == LONGEST) cut("longer than a channel packet");
      else bytes[length++] = value;
    end else begin
      stray_symbols++;
    end
  endfunction

  always @(posedge clock or negedge clock) begin
    automatic logic sample = data;
    if (in_packet && packets == upset_packet && length == upset_byte && phase == 4) begin
      sample = !sample;
      upset_packet = -1;
      $display("dump link at %0.3f us: bit flipped in byte %0d of packet %0d", $realtime / 1.0e6, length,
               packets + 1);
    end
    shift = {shift[8:0], sample};
    phase++;
    if (comma(shift) && (!aligned || phase != 10)) begin
      if (aligned) begin
        realignments++;
        if (in_packet) cut("the comma moved");
      end
      aligned = 1;
      disparity = shift == 10'b001111_1010;
      phase = 0;
    end else if (aligned && phase == 10) begin
      symbol(shift);
      phase = 0;
    end
  end

  function automatic int report();
    $display("dump link: %0d packets (%0d good, %0d failing their CRC), %0d dumps, %0d cut short, %0d code and %0d disparity errors, %0d stray symbols, %0d fill symbols, %0d realignments",
             packets, good, crc_errors, dumps, cut_packets, code_errors, disparity_errors, stray_symbols,
             fill_symbols, realignments);
    return crc_errors + cut_packets + code_errors + disparity_errors + stray_symbols + realignments;
  endfunction

endmodule
