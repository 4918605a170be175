// Register map of the top level through the SPI port, and the places where accesses meet
//
// Where the documents leave an outcome open, the testbench prints a NOTE with
// what the design did and judges nothing.
module tb_regs;

  import tb_pkg::*;
  import tb_scenario::*;

  timeunit 1ps;
  timeprecision 1ps;

  localparam real SPECTRUM_PS = 5120000.0;
  localparam real BLOCK_PS = 16.0 * SPECTRUM_PS;

  // register map
  localparam int ID = 8'h00;
  localparam int VERSION = 8'h01;
  localparam int CONTROL = 8'h02;
  localparam int DUMP_LENGTH = 8'h03;
  localparam int LANE_ENABLE = 8'h04;
  localparam int SOFT_RESET = 8'h05;
  localparam int STATUS = 8'h08;
  localparam int LANE_LOCKED = 8'h09;
  localparam int LANE_FLAGGED = 8'h0A;
  localparam int TIMEBASE_LO = 8'h0B;
  localparam int TIMEBASE_HI = 8'h0C;
  localparam int DUMP_NUMBER = 8'h0D;
  localparam int ERROR = 8'h0E;
  localparam int LANE_COUNT = 8'h10;

  localparam logic [31:0] ID_VALUE = 32'h58434F52;
  localparam logic [31:0] VERSION_VALUE = 32'h00010000;
  localparam logic [31:0] STATUS_FIELDS = 32'h0000F1F7;
  localparam logic [31:0] CONTROL_FIELDS = 32'h00000137;

  // lane events of the scenario
  localparam longint CARRY = 64'd1 << 32;
  localparam int CRC_EVENTS = 24;
  localparam longint CRC_FIRST = CARRY + 170;
  localparam longint ANTENNA_LAST = CARRY + 201;
  localparam logic [15:0] OUTLIER = 16'h0040;

  // SPI timing within the port's limits
  localparam real HALF_PS = 100.0e3;
  localparam real SELECT_PS = 120.0e3;
  localparam real DESELECT_PS = 220.0e3;
  localparam real RELEASE_PS = 80.0e3;
  localparam int SHADOW_ADDRESS = 69632;

  // board
  logic        ref_clk = 1'b0;
  logic [15:0] lane;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire         spi_miso;
  logic        dump_data, dump_clk;
  logic [3:0]  status;
  logic        sram0_clk, sram0_ce_n, sram0_we_n, sram0_oe_n, sram0_adv_n;
  logic        sram1_clk, sram1_ce_n, sram1_we_n, sram1_oe_n, sram1_adv_n;
  logic [16:0] sram0_a, sram1_a;
  wire  [35:0] sram0_dq, sram1_dq;

  always #50000 ref_clk = !ref_clk;

  pullup u_miso_pull (spi_miso);

  for (genvar l = 0; l < 16; l++) begin : g_lane
    lane_tx #(.LANE(l)) u_tx (.line(lane[l]));
  end

  dump_rx u_dump (.data(dump_data), .clock(dump_clk));

  xcorr_top u_dut (
    .ref_clk, .lane_rx(lane), .spi_sclk, .spi_cs_n, .spi_mosi, .spi_miso, .dump_data, .dump_clk,
    .sram0_clk, .sram0_a, .sram0_dq, .sram0_ce_n, .sram0_we_n, .sram0_oe_n, .sram0_adv_n,
    .sram1_clk, .sram1_a, .sram1_dq, .sram1_ce_n, .sram1_we_n, .sram1_oe_n, .sram1_adv_n,
    .status
  );

  sram_zbt #(.NAME("sram0")) u_sram0 (
    .clk(sram0_clk), .a(sram0_a), .dq(sram0_dq), .ce_n(sram0_ce_n), .we_n(sram0_we_n), .oe_n(sram0_oe_n),
    .adv_n(sram0_adv_n)
  );

  sram_zbt #(.NAME("sram1")) u_sram1 (
    .clk(sram1_clk), .a(sram1_a), .dq(sram1_dq), .ce_n(sram1_ce_n), .we_n(sram1_we_n), .oe_n(sram1_oe_n),
    .adv_n(sram1_adv_n)
  );

  // results
  int checks = 0;
  int failures = 0;
  int notes = 0;

  function automatic void check(bit good, string register, string what, string detail = "");
    checks++;
    if (!good) failures++;
    $display("CHECK %-14s %-4s %s%s at %0.3f ms", register, good ? "PASS" : "FAIL", what,
             detail == "" ? "" : {": ", detail}, $realtime / 1.0e9);
    $fflush();
  endfunction

  function automatic void note(string register, string what);
    notes++;
    $display("NOTE  %-14s %s at %0.3f ms", register, what, $realtime / 1.0e9);
    $fflush();
  endfunction

  function automatic longint spectrum_now();
    return start + longint'($floor(($realtime - origin_ps) / SPECTRUM_PS));
  endfunction

  // SPI master in mode 0
  realtime selected_at = 0;
  realtime deselected_at = 0;
  int      transfers = 0;
  int      miso_faults = 0;
  bit      watch_undriven = 0;
  int      undriven_faults = 0;

  task automatic shift(input logic [63:0] out, input int bits, output logic [63:0] in);
    in = 64'h0;
    if (spi_cs_n && $realtime - deselected_at < DESELECT_PS) #(DESELECT_PS - ($realtime - deselected_at));
    spi_cs_n = 1'b0;
    selected_at = $realtime;
    spi_mosi = bits > 0 ? out[bits - 1] : 1'b0;
    #(SELECT_PS);
    for (int i = bits - 1; i >= 0; i--) begin
      spi_sclk = 1'b1;
      in = {in[62:0], spi_miso};
      if (watch_undriven && spi_miso !== 1'b1) undriven_faults++;
      #(HALF_PS);
      spi_sclk = 1'b0;
      #(HALF_PS / 4.0);
      if (i > 0) spi_mosi = out[i - 1];
      #(HALF_PS - HALF_PS / 4.0);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    deselected_at = $realtime;
    transfers++;
  endtask

  task automatic write(input int address, input logic [31:0] value);
    logic [63:0] ignored;
    shift({24'h0, 1'b1, 7'(address), value}, 40, ignored);
  endtask

  task automatic read(input int address, output logic [31:0] value);
    logic [63:0] in;
    shift({24'h0, 1'b0, 7'(address), 32'h0}, 40, in);
    value = in[31:0];
  endtask

  // transfer whose spi_cs_n falls a given time after the last one ended
  task automatic write_after(input real delay_ps, input int address, input logic [31:0] value);
    logic [63:0] ignored;
    realtime when = deselected_at + delay_ps;
    if (when > $realtime) #(when - $realtime);
    shift({24'h0, 1'b1, 7'(address), value}, 40, ignored);
  endtask

  task automatic expect_read(int address, logic [31:0] value, logic [31:0] mask, string register, string what);
    logic [31:0] got;
    read(address, got);
    check((got & mask) == (value & mask), register, what,
          $sformatf("read 0x%08x, expected 0x%08x under 0x%08x", got, value, mask));
  endtask

  // spi_miso released after spi_cs_n rises, which the port sees one to three control cycles late
  always @(spi_miso or spi_cs_n) begin
    if (spi_cs_n && spi_miso !== 1'b1 && $realtime - deselected_at > RELEASE_PS) begin
      miso_faults++;
      if (miso_faults <= 5) $display("spi at %0.3f us: miso driven while spi_cs_n is high", $realtime / 1.0e6);
    end
  end

  always @(spi_miso)
    if (watch_undriven && spi_miso !== 1'b1) undriven_faults++;

  always @(posedge spi_cs_n) begin
    #(RELEASE_PS + 1.0);
    if (spi_cs_n && spi_miso !== 1'b1) begin
      miso_faults++;
      if (miso_faults <= 5)
        $display("spi at %0.3f us: miso still driven 80 ns after spi_cs_n rose", $realtime / 1.0e6);
    end
  end

  // shadow accesses of each SRAM
  int shadow_reads [2] = '{0, 0};
  int shadow_writes [2] = '{0, 0};
  realtime first_shadow_read [2] = '{0, 0};
  realtime locked_at = 0;
  realtime write_end = 0;
  int skipped = 0;

  always @(posedge sram0_clk)
    if (!sram0_adv_n && !sram0_ce_n && sram0_a >= 17'(SHADOW_ADDRESS) && sram0_a <= 17'(SHADOW_ADDRESS + 3)) begin
      if (sram0_we_n) begin
        if (shadow_reads[0] == 0) first_shadow_read[0] = $realtime;
        shadow_reads[0]++;
      end else begin
        shadow_writes[0]++;
      end
    end

  always @(posedge sram1_clk)
    if (!sram1_adv_n && !sram1_ce_n && sram1_a >= 17'(SHADOW_ADDRESS) && sram1_a <= 17'(SHADOW_ADDRESS + 3)) begin
      if (sram1_we_n) begin
        if (shadow_reads[1] == 0) first_shadow_read[1] = $realtime;
        shadow_reads[1]++;
      end else begin
        shadow_writes[1]++;
      end
    end

  // longest time dump_data stays low from a mark on
  realtime link_mark = 0;
  realtime link_low_since = 0;
  realtime link_low_longest = 0;

  always @(dump_data) begin
    if (dump_data) begin
      if ($realtime - link_low_since > link_low_longest && link_low_since >= link_mark)
        link_low_longest = $realtime - link_low_since;
    end else begin
      link_low_since = $realtime;
    end
  end

  // header of the first packet on the link
  logic [7:0] first_header [20];
  bit         header_seen = 0;

  always @(u_dump.packets)
    if (!header_seen && u_dump.packets > 0) begin
      for (int i = 0; i < 20; i++) first_header[i] = u_dump.bytes[i];
      header_seen = 1;
    end

  // shadow codewords as the specification lays them out
  function automatic void shadow_words(input logic [31:0] control, input logic [15:0] dump_length,
                                       input logic [15:0] lane_enable, output logic [35:0] words [4]);
    logic [95:0] record = {16'h0, lane_enable, 16'h0, dump_length, control};
    logic [31:0] crc = 32'hFFFFFFFF;
    logic [63:0] data [2];
    logic [71:0] codeword;
    for (int i = 0; i < 12; i++) crc = crc_step(crc, record[8 * i +: 8]);
    crc = ~crc;
    data[0] = {16'h0, dump_length, control};
    data[1] = {crc, 16'h0, lane_enable};
    for (int word = 0; word < 2; word++) begin
      codeword = {secded_check(data[word]), data[word]};
      words[2 * word] = codeword[35:0];
      words[2 * word + 1] = codeword[71:36];
    end
  endfunction

  task automatic check_shadow(string what);
    logic [31:0] control, dump_length, lane_enable;
    logic [35:0] words [4];
    read(CONTROL, control);
    read(DUMP_LENGTH, dump_length);
    read(LANE_ENABLE, lane_enable);
    #(20.0e6);
    shadow_words(control, dump_length[15:0], lane_enable[15:0], words);
    for (int s = 0; s < 2; s++) begin
      bit same = 1;
      for (int w = 0; w < 4; w++)
        if ((s == 0 ? u_sram0.memory[SHADOW_ADDRESS + w] : u_sram1.memory[SHADOW_ADDRESS + w]) !== words[w])
          same = 0;
      check(same, "shadow", $sformatf("SRAM %0d holds CONTROL, DUMP_LENGTH and LANE_ENABLE %s", s, what),
            $sformatf("0x%08x, %0d, 0x%04x", control, dump_length[15:0], lane_enable[15:0]));
    end
  endtask

  // every register read back against what the map and earlier writes give
  task automatic settings(logic [31:0] control, logic [15:0] dump_length, logic [15:0] lane_enable, string what);
    expect_read(CONTROL, control, '1, "CONTROL", what);
    expect_read(DUMP_LENGTH, {16'h0, dump_length}, '1, "DUMP_LENGTH", what);
    expect_read(LANE_ENABLE, {16'h0, lane_enable}, '1, "LANE_ENABLE", what);
  endtask

  task automatic wait_restored(output logic [31:0] value);
    repeat (1000) begin
      read(STATUS, value);
      if (value[7:6] != 2'b00) return;
      #(10.0e6);
    end
  endtask

  task automatic clear_errors();
    write(ERROR, 32'h1F);
  endtask

  task automatic wait_alive();
    logic [31:0] value;
    wait (status[0]);
    repeat (200) begin
      read(ID, value);
      if (value == ID_VALUE) return;
    end
    check(0, "ID", "the port answers after the PLLs lock", $sformatf("ID reads 0x%08x", value));
  endtask

  // restore of the shadow at configuration
  task automatic restore_test(string mode);
    logic [31:0] value;
    logic [31:0] control;
    logic [15:0] dump_length, lane_enable;
    string what;
    bit raced;
    #1;
    case (mode)
      "restore0": begin
        u_sram0.shadow(32'h117, 16'd100, 16'h7FFE, 0);
        u_sram1.shadow(32'h023, 16'd200, 16'h00FF, 0);
        {control, dump_length, lane_enable} = {32'h117, 16'd100, 16'h7FFE};
        what = "restored from SRAM 0, both copies good";
      end
      "restore1": begin
        u_sram0.shadow(32'h117, 16'd100, 16'h7FFE, 1);
        u_sram1.shadow(32'h116, 16'd300, 16'h0F0F, 0);
        {control, dump_length, lane_enable} = {32'h116, 16'd300, 16'h0F0F};
        what = "restored from SRAM 1, SRAM 0's CRC bad";
      end
      "illegal": begin
        u_sram0.shadow(32'h023, 16'd5, 16'h1234, 0);
        u_sram1.shadow(32'h013, 16'd400, 16'hF0F0, 0);
        {control, dump_length, lane_enable} = {32'h013, 16'd400, 16'hF0F0};
        what = "restored from SRAM 1, SRAM 0's M out of range";
      end
      default: begin
        u_sram0.shadow(32'h023, 16'd500, 16'h3C3C, 0);
        u_sram1.shadow(32'h023, 16'd500, 16'h3C3C, 0);
        {control, dump_length, lane_enable} = {32'h023, 16'd500, 16'h3C3C};
        what = "restored with a write racing the restore";
      end
    endcase
    go = 1;

    if (mode == "early") begin
      // the write starts 1 us after the PLLs lock
      wait (status[0]);
      locked_at = $realtime;
      #(1.0e6);
      write(LANE_ENABLE, 32'h0000C3C3);
      write_end = deselected_at;
      read(STATUS, value);
      $display("early: PLLs locked at %0.3f us, the write ended at %0.3f us, the shadow reads began at %0.3f and %0.3f us",
               locked_at / 1.0e6, write_end / 1.0e6, first_shadow_read[0] / 1.0e6, first_shadow_read[1] / 1.0e6);
      raced = value[7:6] == 2'b00 || shadow_reads[0] == 0 || shadow_reads[1] == 0 ||
              write_end < first_shadow_read[0] || write_end < first_shadow_read[1];
      if (!raced) begin
        $display("SKIP  LANE_ENABLE    %s %0.3f us %s", "a write before the restore ends: the restore reads the shadow",
                 (first_shadow_read[0] - locked_at) / 1.0e6,
                 "after the PLLs lock, and a transfer at 5 MHz takes 8 us, so the port cannot reach it");
        skipped++;
      end
      wait_restored(value);
      read(LANE_ENABLE, value);
      check(value == 32'h0000C3C3, "LANE_ENABLE",
            raced ? "a write before the restore ends wins over it" : "a write just after the restore keeps its value",
            $sformatf("read 0x%08x", value));
      read(CONTROL, value);
      note("CONTROL", $sformatf("reads 0x%08x after the early LANE_ENABLE write, 0x23 in the shadow", value));
      read(DUMP_LENGTH, value);
      note("DUMP_LENGTH", $sformatf("reads %0d after the early LANE_ENABLE write, 500 in the shadow", value));
      check_shadow("after the early write");
      return;
    end

    wait_alive();
    wait_restored(value);
    check((value & STATUS_FIELDS) == 32'h00000047, "STATUS", {what, ", bit 6 and the PLLs"},
          $sformatf("read 0x%08x", value));
    settings(control, dump_length, lane_enable, what);
    expect_read(ERROR, 32'h0, '1, "ERROR", {what, ", nothing sticky"});
  endtask

  // SOFT_RESET of the control domain, with a write whose spi_cs_n falls at each step around its end
  // A write starting 400 ns after the reset write clocks its first bit 520 ns
  // after it, inside the 640 ns of the reset, and must be ignored. Past 800 ns,
  // which allows 60 ns to see spi_cs_n rise and two cycles of release, it must
  // take effect.
  localparam real PROBE_FIRST_PS = 300.0e3;
  localparam real PROBE_LAST_PS = 900.0e3;
  localparam real IGNORED_UNTIL_PS = 400.0e3;
  localparam real ACCEPTED_FROM_PS = 800.0e3;

  task automatic control_reset_probes();
    logic [31:0] value;
    real first_accepted = -1.0;
    real ignored_after = -1.0;
    for (real offset = PROBE_FIRST_PS; offset <= PROBE_LAST_PS; offset += offset < 500.0e3 ? 100.0e3 : 20.0e3) begin
      write(SOFT_RESET, 32'h10);
      write_after(offset, DUMP_LENGTH, 32'd33);
      read(DUMP_LENGTH, value);
      if (value == 32'd33) begin
        if (first_accepted < 0.0) first_accepted = offset;
        write(DUMP_LENGTH, 32'd32);
      end else begin
        if (first_accepted >= 0.0 && ignored_after < 0.0) ignored_after = offset;
        if (value != 32'd32) check(0, "DUMP_LENGTH", "a probe leaves 32 or 33", $sformatf("read %0d", value));
      end
    end
    $display("control reset: writes whose spi_cs_n falls %0.0f ns or more after the SOFT_RESET write take effect",
             first_accepted / 1.0e3);
    check(first_accepted > IGNORED_UNTIL_PS && first_accepted <= ACCEPTED_FROM_PS, "SOFT_RESET",
          "bit 4: writes starting in the control reset are ignored, from its first cycle after they take effect",
          $sformatf("first accepted at %0.0f ns, expected in (%0.0f, %0.0f]", first_accepted / 1.0e3,
                    IGNORED_UNTIL_PS / 1.0e3, ACCEPTED_FROM_PS / 1.0e3));
    check(ignored_after < 0.0, "SOFT_RESET", "bit 4: no write after the first accepted one is ignored",
          $sformatf("ignored at %0.0f ns", ignored_after / 1.0e3));

    // read starting in the reset
    write(SOFT_RESET, 32'h10);
    undriven_faults = 0;
    begin
      logic [63:0] in;
      realtime reset_write = deselected_at;
      watch_undriven = 1;
      fork
        begin
          #(reset_write + 600.0e3 - $realtime);
          watch_undriven = 0;
        end
      join_none
      #(reset_write + 300.0e3 - $realtime);
      shift({24'h0, 1'b0, 7'(ID), 32'h0}, 40, in);
      check(undriven_faults == 0, "SOFT_RESET", "bit 4: spi_miso undriven in the control reset with spi_cs_n low",
            $sformatf("%0d times seen low", undriven_faults));
      note("SOFT_RESET", $sformatf("a read of ID starting 300 ns after the control reset write returns 0x%08x",
                                   in[31:0]));
    end
  endtask

  // relocks of each lane
  task automatic expect_relocks(logic [15:0] once, string what);
    logic [31:0] value;
    bit good = 1;
    string detail = "";
    for (int l = 0; l < 16; l++) begin
      read(LANE_COUNT + l, value);
      if (value[31:24] != (once[l] ? 8'd1 : 8'd0)) begin
        good = 0;
        detail = {detail, $sformatf(" lane %0d 0x%08x", l, value)};
      end
    end
    check(good, "LANE_COUNT", what, detail);
  endtask

  task automatic wait_locked(logic [15:0] dropped, string what);
    logic [31:0] value;
    read(LANE_LOCKED, value);
    check((value[15:0] | dropped) == 16'hFFFF, "LANE_LOCKED", {what, ": the other side stays locked"},
          $sformatf("read 0x%08x", value));
    note("LANE_LOCKED", $sformatf("reads 0x%04x in the read that follows %s", value[15:0], what));
    repeat (60) begin
      #(5.0e6);
      read(LANE_LOCKED, value);
      if (value[15:0] == 16'hFFFF) break;
    end
    check(value[15:0] == 16'hFFFF, "LANE_LOCKED", {what, ": every lane locked again within 0.25 ms"},
          $sformatf("read 0x%08x", value));
  endtask

  task automatic main_test();
    logic [31:0] value;
    logic [31:0] low, high, number;
    logic [63:0] in;
    longint timebase, previous;
    longint timebase_start;
    int pairs;
    int dump_number;
    bit latched_checked;
    bit torn;
    int unlisted [10] = '{8'h06, 8'h07, 8'h0F, 8'h20, 8'h21, 8'h3F, 8'h40, 8'h55, 8'h7E, 8'h7F};
    logic [31:0] enables [5] = '{32'h0000, 32'hA5A5, 32'h5A5A, 32'h0001, 32'h8000};
    logic [31:0] controls [8] = '{32'h010, 32'h011, 32'h012, 32'h014, 32'h110, 32'h020, 32'h127, 32'h023};
    int accepted [3] = '{77, 7629, 1000};
    int rejected [6] = '{76, 7630, 0, 24, 48, 65535};
    int lengths [5] = '{41, 8, 1, 0, 47};
    int read_only [4] = '{LANE_LOCKED, LANE_FLAGGED, DUMP_NUMBER, LANE_COUNT};

    #1;
    u_sram0.shadow(32'h23, 16'd77, 16'hFFFF, 2);
    u_sram1.shadow(32'h23, 16'd77, 16'hFFFF, 2);
    go = 1;

    // a write whose spi_cs_n falls while every domain is held in reset for the PLL lock
    check(!status[0], "LANE_ENABLE", "status[0] low when the first transfer starts");
    undriven_faults = 0;
    watch_undriven = 1;
    fork
      begin
        wait (status[0]);
        watch_undriven = 0;
      end
    join_none
    shift({24'h0, 1'b1, 7'(LANE_ENABLE), 32'h00001234}, 40, in);
    wait (status[0]);
    locked_at = $realtime;
    check(undriven_faults == 0, "LANE_ENABLE", "spi_miso undriven while the control domain is in reset",
          $sformatf("%0d times seen low", undriven_faults));
    wait_alive();

    // reset values with both shadow copies uncorrectable
    wait_restored(value);
    check((value & STATUS_FIELDS) == 32'h00000087, "STATUS", "defaults: bit 7, acquiring, PLLs locked",
          $sformatf("read 0x%08x", value));
    expect_read(ID, ID_VALUE, '1, "ID", "reset value");
    expect_read(VERSION, VERSION_VALUE, '1, "VERSION", "reset value");
    settings(32'h23, 16'd77, 16'hFFFF, "reset value, the write in reset ignored");
    expect_read(ERROR, 32'h18, 32'hFFFFFFFD, "ERROR", "bits 3 and 4 after both shadow copies were uncorrectable");
    read(ERROR, value);
    note("ERROR", $sformatf("bit 1 reads %0d after a write that started in the reset of configuration", value[1]));
    read(DUMP_NUMBER, value);
    note("DUMP_NUMBER", $sformatf("reads %0d before the timebase starts", value));

    // LANE_ENABLE bits, back to all well before the acquisition time ends
    foreach (enables[i]) begin
      write(LANE_ENABLE, enables[i]);
      expect_read(LANE_ENABLE, enables[i], '1, "LANE_ENABLE", $sformatf("write of 0x%04x", enables[i][15:0]));
    end
    write(LANE_ENABLE, 32'hFFFFFFFF);
    read(LANE_ENABLE, value);
    check(value[15:0] == 16'hFFFF, "LANE_ENABLE", "write of ones sets bits 15:0", $sformatf("read 0x%08x", value));
    note("LANE_ENABLE", $sformatf("bits 31:16 read 0x%04x after a write of ones", value[31:16]));
    write(LANE_ENABLE, 32'h0000FFFF);

    // CONTROL fields one at a time, PASSES kept at 1 or 2
    foreach (controls[i]) begin
      write(CONTROL, controls[i]);
      expect_read(CONTROL, controls[i], '1, "CONTROL", $sformatf("write of 0x%03x", controls[i]));
    end
    write(CONTROL, 32'hFFFFFEDB);
    read(CONTROL, value);
    note("CONTROL", $sformatf("reads 0x%08x after a write of ones to the undocumented bits with PASSES 1", value));
    read(ERROR, value);
    note("ERROR", $sformatf("reads 0x%08x after that write", value));
    for (int passes = 0; passes < 4; passes += 3) begin
      write(CONTROL, 32'h023);
      write(CONTROL, 32'h003 | 32'(passes) << 4);
      read(CONTROL, value);
      note("CONTROL", $sformatf("reads 0x%08x after a write of PASSES %0d", value, passes));
    end
    write(CONTROL, 32'h023);
    clear_errors();
    expect_read(CONTROL, 32'h023, '1, "CONTROL", "back to its reset value");

    // DUMP_LENGTH range with TEST clear
    foreach (accepted[i]) begin
      write(DUMP_LENGTH, accepted[i]);
      expect_read(DUMP_LENGTH, accepted[i], '1, "DUMP_LENGTH", $sformatf("%0d accepted with TEST clear", accepted[i]));
    end
    expect_read(ERROR, 32'h0, 32'h1, "ERROR", "bit 0 clear after accepted writes");
    foreach (rejected[i]) begin
      write(DUMP_LENGTH, rejected[i]);
      expect_read(DUMP_LENGTH, 1000, '1, "DUMP_LENGTH", $sformatf("%0d rejected with TEST clear, value kept", rejected[i]));
      expect_read(ERROR, 32'h1, 32'h1, "ERROR", $sformatf("bit 0 set by the rejected %0d", rejected[i]));
      write(ERROR, 32'h1);
    end

    // TEST with two passes, then one
    write(CONTROL, 32'h027);
    write(DUMP_LENGTH, 48);
    expect_read(DUMP_LENGTH, 48, '1, "DUMP_LENGTH", "48 accepted with TEST and two passes");
    for (int i = 0; i < 2; i++) begin
      automatic int length = i == 0 ? 47 : 24;
      write(DUMP_LENGTH, length);
      expect_read(DUMP_LENGTH, 48, '1, "DUMP_LENGTH", $sformatf("%0d rejected with TEST and two passes", length));
      expect_read(ERROR, 32'h1, 32'h1, "ERROR", $sformatf("bit 0 set by the rejected %0d", length));
      write(ERROR, 32'h1);
    end
    write(CONTROL, 32'h017);
    write(DUMP_LENGTH, 24);
    expect_read(DUMP_LENGTH, 24, '1, "DUMP_LENGTH", "24 accepted with TEST and one pass");
    write(DUMP_LENGTH, 23);
    expect_read(DUMP_LENGTH, 24, '1, "DUMP_LENGTH", "23 rejected with TEST and one pass");
    expect_read(ERROR, 32'h1, 32'h1, "ERROR", "bit 0 set by the rejected 23");
    write(DUMP_LENGTH, 7630);
    expect_read(DUMP_LENGTH, 24, '1, "DUMP_LENGTH", "7630 rejected with TEST and one pass");
    write(DUMP_LENGTH, 32'h00010064);
    read(DUMP_LENGTH, value);
    note("DUMP_LENGTH", $sformatf("reads 0x%08x after a write of 100 with bit 16 set", value));

    // consecutive writes to one address, and the shadow after them
    write(DUMP_LENGTH, 40);
    write(DUMP_LENGTH, 32);
    expect_read(DUMP_LENGTH, 32, '1, "DUMP_LENGTH", "two writes in consecutive accesses, the second kept");
    write(CONTROL, 32'h117);
    write(CONTROL, 32'h017);
    expect_read(CONTROL, 32'h017, '1, "CONTROL", "two writes in consecutive accesses, the second kept");
    check_shadow("after consecutive writes");
    settings(32'h017, 16'd32, 16'hFFFF, "settings for dump 0");
    read(STATUS, value);
    check(value[5:4] == 2'd0, "STATUS", "the settings were written before the timebase started",
          $sformatf("read 0x%08x", value));

    // ERROR is write-one-to-clear, bit by bit
    write(ERROR, 32'h1F);
    write(DUMP_LENGTH, 7630);
    shift({24'h0, 1'b1, 7'(CONTROL), 32'h00000117}, 39, in);
    expect_read(CONTROL, 32'h017, '1, "CONTROL", "a 39-bit write is ignored");
    expect_read(ERROR, 32'h3, 32'h1F, "ERROR", "bits 0 and 1 set by a rejected M and a 39-bit transfer");
    write(ERROR, 32'h0);
    expect_read(ERROR, 32'h3, 32'h1F, "ERROR", "a write of zero clears nothing");
    write(ERROR, 32'h1);
    expect_read(ERROR, 32'h2, 32'h1F, "ERROR", "a one in bit 0 clears bit 0 only");
    write(ERROR, 32'h2);
    expect_read(ERROR, 32'h0, 32'h1F, "ERROR", "a one in bit 1 clears bit 1");
    write(ERROR, 32'hFFFFFFFF);
    read(ERROR, value);
    check(value[4:0] == 5'h0, "ERROR", "a write of ones sets no bit", $sformatf("read 0x%08x", value));
    note("ERROR", $sformatf("bits 31:5 read 0x%07x", value[31:5]));

    // transfers of other lengths, each alone
    foreach (lengths[i]) begin
      automatic int bits = lengths[i];
      automatic logic [63:0] command = {24'h0, 1'b1, 7'(CONTROL), 32'h00000117};
      if (bits > 40) command = command << (bits - 40);
      else command = command >> (40 - bits);
      shift(command, bits, in);
      expect_read(CONTROL, 32'h017, '1, "CONTROL", $sformatf("a %0d-bit transfer is ignored", bits));
      expect_read(ERROR, 32'h2, 32'h1F, "ERROR", $sformatf("bit 1 set by a %0d-bit transfer", bits));
      write(ERROR, 32'h2);
    end

    // read-only and unlisted addresses
    read(SOFT_RESET, value);
    note("SOFT_RESET", $sformatf("write-only register reads 0x%08x", value));
    write(ID, 32'h0);
    expect_read(ID, ID_VALUE, '1, "ID", "a write of zero leaves it");
    write(VERSION, 32'hFFFFFFFF);
    expect_read(VERSION, VERSION_VALUE, '1, "VERSION", "a write of ones leaves it");
    read(ERROR, value);
    note("ERROR", $sformatf("reads 0x%08x after writes to ID and VERSION (bit 0 is the rejected write)", value));
    clear_errors();
    foreach (unlisted[i]) begin
      write(unlisted[i], 32'hFFFFFFFF);
      expect_read(unlisted[i], 32'h0, '1, "unlisted", $sformatf("0x%02x reads zero after a write of ones", unlisted[i]));
    end
    settings(32'h017, 16'd32, 16'hFFFF, "unchanged by writes to unlisted addresses");
    read(ERROR, value);
    note("ERROR", $sformatf("reads 0x%08x after writes to unlisted addresses", value));
    clear_errors();

    // control resets keep ERROR and the settings
    write(DUMP_LENGTH, 7630);
    control_reset_probes();
    expect_read(ERROR, 32'h1, 32'h1, "ERROR", "bit 0 kept through control resets");
    read(ERROR, value);
    note("ERROR", $sformatf("reads 0x%08x after the control reset probes", value));
    settings(32'h017, 16'd32, 16'hFFFF, "kept through control resets");
    clear_errors();
    read(STATUS, value);
    check(value[5:4] == 2'd0, "STATUS", "the control reset probes ended before the timebase started",
          $sformatf("read 0x%08x", value));

    // timebase start
    repeat (200) begin
      read(STATUS, value);
      if (value[5:4] != 2'd0) break;
      #(10.0e6);
    end
    note("STATUS", $sformatf("shows the timebase running %0.3f ms after the PLLs locked", ($realtime - locked_at) / 1.0e9));
    check((value & STATUS_FIELDS) == 32'h00000097, "STATUS", "timebase running on lanes, defaults, no reset",
          $sformatf("read 0x%08x", value));
    timebase_start = spectrum_now();
    #(2.0 * BLOCK_PS);
    expect_read(LANE_LOCKED, 32'hFFFF, '1, "LANE_LOCKED", "every lane locked");
    expect_read(LANE_FLAGGED, {16'h0, OUTLIER}, '1, "LANE_FLAGGED", "lane 6 outside the window");
    expect_read(DUMP_NUMBER, 32'h0, '1, "DUMP_NUMBER", "dump 0 after configuration");
    for (int l = 0; l < 16; l++) begin
      read(LANE_COUNT + l, value);
      if (l == 6) check(value[15:0] == 16'h0 && value[23:16] != 8'h0 && value[31:24] == 8'h0, "LANE_COUNT",
                        "lane 6 counts number rejects only", $sformatf("read 0x%08x", value));
      else check(value == 32'h0, "LANE_COUNT", $sformatf("lane %0d zero before any event", l),
                 $sformatf("read 0x%08x", value));
    end

    // read-only registers written
    foreach (read_only[i]) begin
      logic [31:0] earlier, later;
      read(read_only[i], earlier);
      write(read_only[i], ~earlier);
      read(read_only[i], later);
      check(later == earlier, "read-only", $sformatf("0x%02x keeps 0x%08x when written", read_only[i], earlier),
            $sformatf("read 0x%08x", later));
    end
    read(STATUS, number);
    write(STATUS, 32'h0000F000);
    expect_read(STATUS, number, STATUS_FIELDS, "STATUS", "a write leaves it");

    // The timebase crosses 2^32 spectra at the boundary of dump 1. Pairs of reads
    // must never tear, and _HI keeps what the last _LO read latched.
    previous = 0;
    dump_number = 0;
    latched_checked = 0;
    torn = 0;
    pairs = 0;
    repeat (400) begin
      read(TIMEBASE_LO, low);
      if (!latched_checked && low == 32'hFFFFFFF0) begin
        // last block of dump 0
        write(DUMP_LENGTH, 40);
        read(TIMEBASE_HI, high);
        #(3.0 * BLOCK_PS);
        read(TIMEBASE_HI, number);
        check(high == 32'h0 && number == 32'h0, "TIMEBASE_HI",
              "keeps the value latched by the last _LO read, three blocks after the carry",
              $sformatf("_LO 0x%08x, then _HI 0x%08x and 0x%08x", low, high, number));
        latched_checked = 1;
        previous = 0;
        continue;
      end
      read(TIMEBASE_HI, high);
      read(DUMP_NUMBER, number);
      pairs++;
      timebase = {high[15:0], low};
      if (previous != 0 && (timebase < previous || timebase > previous + 64)) torn = 1;
      if (timebase > spectrum_now() || timebase + 96 < spectrum_now())
        check(0, "TIMEBASE_LO", "the spectrum of the block being read lags the lanes by at most 6 blocks",
              $sformatf("read %0d at lane spectrum %0d", timebase, spectrum_now()));
      if (number != dump_number && !(dump_number == 0 && number == 1))
        check(0, "DUMP_NUMBER", "reads 0 then 1 across the boundary", $sformatf("read %0d after %0d", number, dump_number));
      dump_number = number;
      previous = timebase;
      if (high == 32'h1 && low >= 32'h40) break;
    end
    check(latched_checked, "TIMEBASE_HI", "the test reached the last block before the carry");
    check(!torn, "TIMEBASE_LO", "pairs of _LO and _HI reads rise steadily across the 2^32 carry",
          $sformatf("%0d pairs", pairs));
    check(high == 32'h1, "TIMEBASE_HI", "bit 32 after the carry", $sformatf("read 0x%08x", high));
    check(dump_number == 1, "DUMP_NUMBER", "dump 1 after the boundary", $sformatf("read %0d", dump_number));
    expect_read(DUMP_LENGTH, 40, '1, "DUMP_LENGTH", "the write in the last block of dump 0 reads back");

    // lane resets alone and with the link
    write(SOFT_RESET, 32'h0);
    expect_read(LANE_LOCKED, 32'hFFFF, '1, "SOFT_RESET", "a write of zero resets no lane");
    write(SOFT_RESET, 32'h04);
    wait_locked(16'h00FF, "SOFT_RESET bit 2");
    expect_relocks(16'h00FF, "bit 2: one relock on each left lane");
    write(SOFT_RESET, 32'h28);
    link_mark = $realtime;
    link_low_longest = 0;
    if (!dump_data) link_low_since = $realtime;
    wait_locked(16'hFF00, "SOFT_RESET bits 3 and 5");
    check(link_low_longest >= 400.0e3, "SOFT_RESET", "bit 5 with bit 3: dump_data held low",
          $sformatf("longest low %0.0f ns", link_low_longest / 1.0e3));
    expect_relocks(16'hFFFF, "bits 3 and 5: one relock on each right lane, the left ones kept");
    read(LANE_COUNT + 6, value);
    note("LANE_COUNT", $sformatf("lane 6 reads 0x%08x, %0d spectra after the timebase started", value,
                                 spectrum_now() - timebase_start));

    // lane counts while they rise
    begin
      int counts [$];
      bit rising = 1;
      while (spectrum_now() < CRC_FIRST + CRC_EVENTS + 24) begin
        read(LANE_COUNT + 2, value);
        counts.push_back(value);
        if (counts.size() > 1 && (value[15:0] < counts[counts.size() - 2][15:0] || value[23:16] != 8'h0))
          rising = 0;
      end
      check(rising && counts.size() > 10, "LANE_COUNT", "lane 2 rises steadily while it counts bad CRCs",
            $sformatf("%0d reads, the last 0x%08x", counts.size(), value));
      $display("lane 2 counts read while rising: %p", counts);
    end
    expect_read(LANE_COUNT + 2, 32'h01000000 | CRC_EVENTS, '1, "LANE_COUNT", "lane 2 counts every bad CRC");
    while (spectrum_now() < ANTENNA_LAST + 16) #(SPECTRUM_PS);
    expect_read(LANE_COUNT + 3, 32'h01020000, '1, "LANE_COUNT", "lane 3 counts two number rejects");

    // the readout of dump 0
    repeat (400) begin
      read(STATUS, value);
      if (value[8]) break;
      #(10.0e6);
    end
    check(value[8] && status[2], "STATUS", "bit 8 and status[2] while the readout of dump 0 runs",
          $sformatf("read 0x%08x", value));
    wait (header_seen);
    check(first_header[0] == 8'h01 && {first_header[2], first_header[3], first_header[4], first_header[5]} == 0 &&
          first_header[1][0] == 1'b0, "DUMP_LENGTH", "the first packet is channel data of dump 0, pass 0");
    check({first_header[14], first_header[15]} == 16'd32, "DUMP_LENGTH",
          "dump 0 reports the M of its own boundary, not the one written in its last block",
          $sformatf("length field %0d", {first_header[14], first_header[15]}));

    // SRAM reset
    shadow_reads = '{0, 0};
    write(SOFT_RESET, 32'h02);
    #(100.0e6);
    check(shadow_reads[0] > 0 && shadow_reads[1] > 0, "SOFT_RESET", "bit 1: both SRAMs read the shadow again",
          $sformatf("%0d and %0d shadow reads", shadow_reads[0], shadow_reads[1]));
    settings(32'h017, 16'd40, 16'hFFFF, "kept through an SRAM reset");

    // core reset
    write(SOFT_RESET, 32'h01);
    read(STATUS, value);
    check(value[15:12] != 4'h0, "STATUS", "bits 15:12 show the core reset on the eighth edge of the next read",
          $sformatf("read 0x%08x", value));
    note("STATUS", $sformatf("bits 15:12 read %0d for the core reset", value[15:12]));
    read(STATUS, value);
    check(value[15:12] == 4'h0 && value[5:4] == 2'd0, "STATUS", "no reset and the timebase acquiring after it",
          $sformatf("read 0x%08x", value));
    read(DUMP_NUMBER, value);
    note("DUMP_NUMBER", $sformatf("reads %0d while the timebase acquires after a core reset", value));
    settings(32'h017, 16'd40, 16'hFFFF, "kept through a core reset");
  endtask

  initial begin
    string path;
    string mode;
    real timeout_ms;

    if (!$value$plusargs("scenario=%s", path)) $fatal(1, "give +scenario=<file>");
    // main starts from two uncorrectable shadow copies and goes through every register, the
    // others from a shadow copy that passes, early with a write racing the restore
    if (!$value$plusargs("mode=%s", mode)) mode = "main";
    if (!$value$plusargs("timeout_ms=%f", timeout_ms)) timeout_ms = 8.0;
    load(path);
    u_dump.file = $fopen("/dev/null", "w");
    origin_ps = 100.0e6;

    fork
      begin
        #(timeout_ms * 1.0e9);
        $display("TIMEOUT after %0.1f ms", timeout_ms);
        $fatal(1, "TIMEOUT");
      end
    join_none

    if (mode == "main") main_test();
    else if (mode inside {"restore0", "restore1", "illegal", "early"}) restore_test(mode);
    else $fatal(1, "unknown mode %s", mode);

    // a planted wrong expectation shows that the checks can fail
    if ($test$plusargs("plant_register")) expect_read(VERSION, VERSION_VALUE ^ 32'h1, '1, "VERSION", "planted");

    check(miso_faults == 0, "spi_miso", "released within 80 ns of spi_cs_n rising, every transfer",
          $sformatf("%0d faults", miso_faults));
    check(u_sram0.report() == 0 && u_sram1.report() == 0, "SRAM", "no bus contention or timing fault");
    $display("simulated %0.3f ms, %0d transfers", $realtime / 1.0e9, transfers);
    $display("RESULT mode %s checks %0d failed %0d notes %0d not reached %0d", mode, checks, failures, notes, skipped);
    if (failures != 0 || checks == 0) $fatal(1, "FAIL");
    $finish;
  end

endmodule
