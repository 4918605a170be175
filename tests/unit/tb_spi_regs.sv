// SPI register port against the register map and the shadow restore
module tb_spi_regs;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PORTS = 7;
  localparam int TIMEOUT_CYCLES = 3000;

  // registers
  localparam logic [6:0] ID = 7'h00, VERSION = 7'h01, CONTROL = 7'h02, DUMP_LENGTH = 7'h03, LANE_ENABLE = 7'h04,
    SOFT_RESET = 7'h05, STATUS = 7'h08, LANE_LOCKED = 7'h09, LANE_FLAGGED = 7'h0A, TIMEBASE_LO = 7'h0B,
    TIMEBASE_HI = 7'h0C, DUMP_NUMBER = 7'h0D, ERROR = 7'h0E, LANE_COUNT = 7'h10;

  // shadow records {16'h0, LANE_ENABLE, 16'h0, DUMP_LENGTH, CONTROL}, and as restored with a parity
  // bit 95 that makes the ones even
  function automatic logic [95:0] shadow(logic [31:0] control, logic [15:0] m, logic [15:0] lanes);
    return {16'h0, lanes, 16'h0, m, control};
  endfunction

  function automatic logic [95:0] record(logic [31:0] control, logic [15:0] m, logic [15:0] lanes);
    return {^{lanes, m, control}, 15'h0, lanes, 16'h0, m, control};
  endfunction

  localparam logic [95:0] DEFAULTS = {16'h0, 16'hFFFF, 16'h0, 16'd77, 32'h23};

  logic clk = 1'b0;
  always #10 clk = !clk;

  logic [2:0] rst_n [PORTS];
  logic spi_sclk = 1'b0;
  logic spi_mosi = 1'b0;
  logic spi_cs_n [PORTS];
  logic spi_miso [PORTS];
  logic spi_miso_oe [PORTS];
  logic run [PORTS], link_enable [PORTS], test_mode [PORTS], scrub_off [PORTS];
  logic [1:0] passes [PORTS];
  logic [15:0] dump_length [PORTS], lane_enable [PORTS];
  logic [5:0] soft_reset [PORTS];
  logic [95:0] shadow_data [PORTS];
  logic shadow_write [PORTS];
  logic [1:0] restore_done [PORTS], restore_ok [PORTS];
  logic [95:0] restore_data [PORTS][2];
  logic restored [PORTS], defaults_used [PORTS];

  logic [2:0] pll_locked = '0;
  logic [1:0] timebase_state = '0;
  logic dump_sending = 1'b0;
  logic [3:0] reset_active = '0;
  logic [15:0] lane_locked = '0, lane_flagged = '0;
  logic [47:0] timebase_spectrum = '0;
  logic [31:0] dump_number = '0;
  logic [39:0] lane_count_gray [16];
  logic [31:0] lane_count [16];
  logic event_drain_loss [PORTS], event_uncorrectable [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    // every register-file copy sees the same level of each controller
    logic [2:0] done_copies [2], ok_copies [2];

    for (genvar k = 0; k < 2; k++) begin : g_controller
      assign done_copies[k] = {3{restore_done[p][k]}};
      assign ok_copies[k] = {3{restore_ok[p][k]}};
    end

    spi_regs #(.RESTORE_TIMEOUT(p == 4 ? TIMEOUT_CYCLES : 500_000)) u_regs (
      .clk_ctrl(clk), .rst_n(rst_n[p]),
      .spi_sclk, .spi_cs_n(spi_cs_n[p]), .spi_mosi, .spi_miso(spi_miso[p]), .spi_miso_oe(spi_miso_oe[p]),
      .run(run[p]), .link_enable(link_enable[p]), .test_mode(test_mode[p]), .scrub_off(scrub_off[p]),
      .passes(passes[p]), .dump_length(dump_length[p]), .lane_enable(lane_enable[p]),
      .soft_reset(soft_reset[p]),
      .shadow_data(shadow_data[p]), .shadow_write(shadow_write[p]), .restore_done(done_copies),
      .restore_ok(ok_copies), .restore_data(restore_data[p]),
      .pll_locked, .timebase_state, .dump_sending, .reset_active, .lane_locked, .lane_flagged,
      .timebase_spectrum, .dump_number, .lane_count_gray,
      .event_drain_loss(event_drain_loss[p]), .event_uncorrectable(event_uncorrectable[p]),
      .restored(restored[p]), .defaults_used(defaults_used[p])
    );
  end

  string test, name;
  int errors = 0;
  int checks = 0;

  task automatic fail(string what);
    errors++;
    if (errors <= 40) $display("FAIL %0t: %s", $time, what);
  endtask

  // A lane's counts arrive in Gray code, and LANE_COUNT adds the two number rejects.
  task automatic set_lane_count(int lane, logic [15:0] crc, logic [7:0] number, logic [7:0] reject,
                                logic [7:0] relock);
    lane_count_gray[lane] = {relock ^ (relock >> 1), reject ^ (reject >> 1), number ^ (number >> 1),
                             crc ^ (crc >> 1)};
    lane_count[lane] = {relock, number + reject, crc};
  endtask

  task automatic expect_value(string what, logic [31:0] got, logic [31:0] want);
    checks++;
    if (got !== want) fail($sformatf("%s: %h, expected %h", what, got, want));
  endtask

  // SPI master, mode 0, 5 MHz unless slowed, MSB first
  real half_period = 100.0;
  int transfers [PORTS];
  bit miso_checked = 1'b1;

  task automatic transfer(int port, int bits, logic [63:0] out, output logic [63:0] in,
                          input real lead = 150.0);
    in = '0;
    spi_cs_n[port] = 1'b0;
    #(lead);
    for (int i = 0; i < bits; i++) begin
      spi_mosi = out[bits - 1 - i];
      #(half_period);
      spi_sclk = 1'b1;
      in = {in[62:0], spi_miso[port]};
      if (i >= 8 && miso_checked && (spi_miso_oe[port] !== 1'b1 || $isunknown(spi_miso[port])))
        fail($sformatf("port %0d: miso not driven at data bit %0d", port, i));
      #(half_period);
      spi_sclk = 1'b0;
    end
    #(half_period + 50.0);
    spi_cs_n[port] = 1'b1;
    transfers[port]++;
    #250;
  endtask

  task automatic write_reg(int port, logic [6:0] address, logic [31:0] value);
    logic [63:0] ignored;
    transfer(port, 40, {24'h0, 1'b1, address, value}, ignored);
  endtask

  task automatic read_reg(int port, logic [6:0] address, output logic [31:0] value);
    logic [63:0] in;
    transfer(port, 40, {24'h0, 1'b0, address, 32'h0}, in);
    value = in[31:0];
  endtask

  task automatic check_reg(int port, logic [6:0] address, logic [31:0] want, string what);
    logic [31:0] value;
    read_reg(port, address, value);
    expect_value($sformatf("port %0d %s (0x%02h)", port, what, address), value, want);
  endtask

  // miso is driven only while cs_n is low, allowing the port's 60 ns of oversampling and one cycle
  realtime cs_rise [PORTS];
  for (genvar p = 0; p < PORTS; p++) begin : g_miso
    always @(posedge spi_cs_n[p]) cs_rise[p] = $realtime;
    always @(posedge clk)
      if (spi_cs_n[p] === 1'b1 && $realtime - cs_rise[p] > 80.0 && spi_miso_oe[p] !== 1'b0)
        fail($sformatf("port %0d: miso driven %0.0f ns after cs_n rose", p, $realtime - cs_rise[p]));
  end

  // shadow writes and soft reset pulses, counted per port
  int shadow_writes [PORTS];
  logic [95:0] last_shadow [PORTS];
  int soft_pulses [PORTS];
  logic [5:0] last_soft [PORTS];
  int soft_long [PORTS];
  for (genvar p = 0; p < PORTS; p++) begin : g_count
    logic [5:0] soft_before = '0;
    always @(posedge clk) begin
      if (shadow_write[p] === 1'b1) begin
        shadow_writes[p]++;
        last_shadow[p] = shadow_data[p];
      end
      if (soft_reset[p] !== 6'b0) begin
        if (soft_before !== 6'b0) soft_long[p]++;
        else soft_pulses[p]++;
        last_soft[p] = soft_reset[p];
      end
      soft_before = soft_reset[p];
    end
  end

  task automatic check_settings(int port, logic [95:0] want, string what);
    logic [31:0] control;
    control = want[31:0];
    checks++;
    if (run[port] !== control[0] || link_enable[port] !== control[1] || test_mode[port] !== control[2]
        || passes[port] !== control[5:4] || scrub_off[port] !== control[8] || dump_length[port] !== want[47:32]
        || lane_enable[port] !== want[79:64])
      fail($sformatf("port %0d %s: settings run %b link %b test %b passes %0d scrub_off %b M %0d lanes %h, expected %h",
                     port, what, run[port], link_enable[port], test_mode[port], passes[port], scrub_off[port],
                     dump_length[port], lane_enable[port], want));
    check_reg(port, CONTROL, control & 32'h137, {what, " CONTROL"});
    check_reg(port, DUMP_LENGTH, {16'h0, want[47:32]}, {what, " DUMP_LENGTH"});
    check_reg(port, LANE_ENABLE, {16'h0, want[79:64]}, {what, " LANE_ENABLE"});
  endtask

  // restore cases: SRAM 0's record when it passes, SRAM 1's when only it passes or SRAM 0's M is
  // illegal, defaults when none passes or nothing comes before the time-out, a write that
  // comes before the restore ends wins, and SRAM 0's record with one bit flipped after its
  // controller checked it (odd parity) gives way to SRAM 1's
  logic [95:0] record0 [PORTS];
  logic [95:0] record1 [PORTS];
  logic [95:0] restore_want [PORTS];
  localparam string RESTORE_CASE [PORTS] = '{
    "both pass, SRAM 1 first", "SRAM 0 fails", "both fail", "SRAM 0 has an illegal M", "time-out",
    "write before the restore", "SRAM 0's record upset after its check"
  };

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      rst_n[p] = '0;
      spi_cs_n[p] = 1'b1;
      restore_done[p] = '0;
      restore_ok[p] = '0;
      event_drain_loss[p] = 1'b0;
      event_uncorrectable[p] = 1'b0;
      transfers[p] = 0;
      shadow_writes[p] = 0;
      soft_pulses[p] = 0;
      soft_long[p] = 0;
      cs_rise[p] = 0;
    end
    foreach (lane_count[n]) begin
      lane_count_gray[n] = '0;
      lane_count[n] = '0;
    end
    record0[0] = record(32'h0000_0013, 16'd300, 16'h00FF);
    record1[0] = record(32'h0000_0021, 16'd500, 16'hF0F0);
    record0[1] = record(32'h0000_0011, 16'd1000, 16'h1234);
    record1[1] = record(32'h0000_0122, 16'd7629, 16'h8001);
    record0[2] = record(32'h0000_0023, 16'd100, 16'h0001);
    record1[2] = record(32'h0000_0023, 16'd200, 16'h0002);
    record0[3] = record(32'h0000_0021, 16'd30, 16'hAAAA);
    record1[3] = record(32'h0000_0015, 16'd30, 16'h5555);
    record0[4] = record(32'h0000_0021, 16'd400, 16'h0F0F);
    record1[4] = record(32'h0000_0021, 16'd400, 16'h0F0F);
    record0[5] = record(32'h0000_0021, 16'd600, 16'h00F0);
    record1[5] = record(32'h0000_0021, 16'd600, 16'h00F0);
    record0[6] = record(32'h0000_0021, 16'd800, 16'h3C3C) ^ (96'h1 << 40);
    record1[6] = record(32'h0000_0021, 16'd900, 16'hC3C3);
    restore_want[0] = record0[0];
    restore_want[1] = record1[1];
    restore_want[2] = DEFAULTS;
    restore_want[3] = record1[3];
    restore_want[4] = DEFAULTS;
    restore_want[5] = record(32'h0000_0021, 16'd2000, 16'h00F0);
    restore_want[6] = record1[6];
    for (int p = 0; p < PORTS; p++) begin
      restore_data[p][0] = record0[p];
      restore_data[p][1] = record1[p];
    end
  end

  // restore inputs: levels, as the controllers give them after configuration
  task automatic drive_restores();
    repeat (20) @(posedge clk);
    foreach (rst_n[p]) rst_n[p] = '1;
    repeat (30) @(posedge clk);
    #3;
    restore_done[0][1] = 1'b1;
    restore_ok[0][1] = 1'b1;
    restore_done[1][1] = 1'b1;
    restore_ok[1][1] = 1'b1;
    restore_done[2][0] = 1'b1;
    restore_done[3][1] = 1'b1;
    restore_ok[3][1] = 1'b1;
    repeat (100) @(posedge clk);
    #3;
    restore_done[0][0] = 1'b1;
    restore_ok[0][0] = 1'b1;
    restore_done[1][0] = 1'b1;
    restore_done[2][1] = 1'b1;
    restore_done[3][0] = 1'b1;
    restore_ok[3][0] = 1'b1;
    restore_done[6] = 2'b11;
    restore_ok[6] = 2'b11;
  endtask

  task automatic run_restore();
    logic [31:0] status, error;
    fork
      drive_restores();
      begin
        // port 5 takes a write of M before its controllers answer
        repeat (60) @(posedge clk);
        write_reg(5, DUMP_LENGTH, 2000);
        repeat (200) @(posedge clk);
        #3;
        restore_done[5] = 2'b11;
        restore_ok[5] = 2'b11;
      end
    join
    repeat (TIMEOUT_CYCLES + 200) @(posedge clk);
    for (int p = 0; p < PORTS; p++) begin
      string what;
      what = RESTORE_CASE[p];
      if (p != 5) check_settings(p, restore_want[p], what);
      else check_reg(p, DUMP_LENGTH, 2000, {what, " DUMP_LENGTH"});
      read_reg(p, STATUS, status);
      read_reg(p, ERROR, error);
      checks++;
      if (p != 5) begin
        if (status[7:6] !== (restore_want[p] === DEFAULTS ? 2'b10 : 2'b01))
          fail($sformatf("port %0d %s: STATUS bits 7:6 %b", p, what, status[7:6]));
        if (error[4] !== (restore_want[p] === DEFAULTS))
          fail($sformatf("port %0d %s: ERROR bit 4 %b", p, what, error[4]));
        if ({defaults_used[p], restored[p]} !== status[7:6])
          fail($sformatf("port %0d %s: restored %b defaults_used %b against STATUS", p, what, restored[p],
                         defaults_used[p]));
      end
    end
  endtask

  // spi_regs_range: M against the limits, with TEST and PASSES as written in CONTROL
  task automatic try_m(int port, int control, int m, bit accepted);
    logic [31:0] before_m, error;
    read_reg(port, DUMP_LENGTH, before_m);
    write_reg(port, ERROR, 32'h1);
    write_reg(port, DUMP_LENGTH, 32'(m));
    check_reg(port, DUMP_LENGTH, accepted ? 32'(m) : before_m,
              $sformatf("M %0d with CONTROL %h", m, control));
    read_reg(port, ERROR, error);
    checks++;
    if (error[0] !== !accepted) fail($sformatf("M %0d with CONTROL %h: ERROR bit 0 is %b", m, control, error[0]));
  endtask

  task automatic run_range();
    int port;
    port = 0;
    write_reg(port, CONTROL, 32'h23);
    check_reg(port, CONTROL, 32'h23, "CONTROL");
    try_m(port, 32'h23, 77, 1);
    try_m(port, 32'h23, 76, 0);
    try_m(port, 32'h23, 7629, 1);
    try_m(port, 32'h23, 7630, 0);
    try_m(port, 32'h23, 0, 0);
    try_m(port, 32'h23, 48, 0);
    try_m(port, 32'h23, 24, 0);
    try_m(port, 32'h23, 65535, 0);
    try_m(port, 32'h23, 1000, 1);
    // TEST with two passes from 48
    write_reg(port, CONTROL, 32'h27);
    check_reg(port, CONTROL, 32'h27, "CONTROL with TEST");
    try_m(port, 32'h27, 47, 0);
    try_m(port, 32'h27, 48, 1);
    try_m(port, 32'h27, 24, 0);
    try_m(port, 32'h27, 7629, 1);
    try_m(port, 32'h27, 7630, 0);
    // TEST with one pass from 24
    write_reg(port, CONTROL, 32'h17);
    check_reg(port, CONTROL, 32'h17, "CONTROL with TEST and one pass");
    try_m(port, 32'h17, 23, 0);
    try_m(port, 32'h17, 24, 1);
    try_m(port, 32'h17, 7630, 0);
    // one pass without TEST is still from 77; M is made legal for both first
    try_m(port, 32'h17, 1000, 1);
    write_reg(port, CONTROL, 32'h13);
    check_reg(port, CONTROL, 32'h13, "CONTROL with one pass");
    try_m(port, 32'h13, 76, 0);
    try_m(port, 32'h13, 24, 0);
    try_m(port, 32'h13, 77, 1);
  endtask

  // spi_regs_length: transfers of the wrong length are ignored and flagged in ERROR bit 1
  task automatic run_length();
    logic [31:0] value, error;
    logic [63:0] in;
    int port;
    port = 0;
    write_reg(port, ERROR, 32'h1F);
    check_reg(port, ERROR, 32'h0, "ERROR cleared");
    read_reg(port, LANE_ENABLE, value);
    for (int i = 0; i < 6; i++) begin
      int bits;
      bits = i == 0 ? 39 : i == 1 ? 41 : i == 2 ? 8 : i == 3 ? 1 : i == 4 ? 47 : 0;
      // the write command and data of LANE_ENABLE, cut or stretched
      transfer(port, bits, bits >= 40 ? {24'h0, 1'b1, LANE_ENABLE, 32'h0000_1111} << (bits - 40)
                                      : {24'h0, 1'b1, LANE_ENABLE, 32'h0000_1111} >> (40 - bits), in);
      check_reg(port, LANE_ENABLE, value, $sformatf("LANE_ENABLE after a %0d-bit write", bits));
      read_reg(port, ERROR, error);
      expect_value($sformatf("ERROR after a %0d-bit transfer", bits), error, 32'h2);
      write_reg(port, ERROR, 32'h2);
      check_reg(port, ERROR, 32'h0, "ERROR bit 1 cleared by writing 1");
    end

  endtask

  // spi_regs_access
  task automatic run_access();
    logic [31:0] value, error;
    logic [63:0] in;
    int port = 0;
    int writes_before;

    // identity, and the restored settings
    check_reg(port, ID, 32'h58434F52, "ID");
    check_reg(port, VERSION, 32'h00010000, "VERSION");
    check_settings(port, restore_want[port], "restored");

    // status inputs
    for (int round = 0; round < 4; round++) begin
      pll_locked = 3'($urandom);
      timebase_state = 2'($urandom_range(2));
      dump_sending = 1'($urandom);
      reset_active = 4'($urandom_range(6));
      lane_locked = 16'($urandom);
      lane_flagged = 16'($urandom);
      dump_number = $urandom;
      foreach (lane_count[n]) set_lane_count(n, 16'($urandom), 8'($urandom), 8'($urandom), 8'($urandom));
      repeat (5) @(posedge clk);
      check_reg(port, STATUS, {16'h0, reset_active, 3'b000, dump_sending, 2'b01, timebase_state, 1'b0, pll_locked},
                "STATUS");
      check_reg(port, LANE_LOCKED, {16'h0, lane_locked}, "LANE_LOCKED");
      check_reg(port, LANE_FLAGGED, {16'h0, lane_flagged}, "LANE_FLAGGED");
      check_reg(port, DUMP_NUMBER, dump_number, "DUMP_NUMBER");
      for (int n = round; n < 16; n += 4) check_reg(port, LANE_COUNT + 7'(n), lane_count[n], $sformatf("LANE_COUNT[%0d]", n));
    end

    // TIMEBASE_LO latches both halves
    timebase_spectrum = 48'h1234_89AB_CDEF;
    repeat (5) @(posedge clk);
    check_reg(port, TIMEBASE_LO, 32'h89AB_CDEF, "TIMEBASE_LO");
    timebase_spectrum = 48'h5678_0000_0001;
    repeat (5) @(posedge clk);
    check_reg(port, TIMEBASE_HI, 32'h0000_1234, "TIMEBASE_HI as latched");
    check_reg(port, TIMEBASE_LO, 32'h0000_0001, "TIMEBASE_LO again");
    check_reg(port, TIMEBASE_HI, 32'h0000_5678, "TIMEBASE_HI latched again");

    // a read gives the value at the eighth rising edge of sclk
    for (int late = 0; late < 2; late++) begin
      logic [31:0] old_value, new_value;
      old_value = $urandom;
      new_value = $urandom;
      dump_number = old_value;
      repeat (5) @(posedge clk);
      fork
        transfer(port, 40, {24'h0, 1'b0, DUMP_NUMBER, 32'h0}, in);
        begin
          // eighth rising edge after the lead and seven and a half periods
          #(150.0 + 15 * half_period + (late ? 150.0 : -150.0));
          dump_number = new_value;
        end
      join
      expect_value(late ? "DUMP_NUMBER changed after the eighth edge" : "DUMP_NUMBER changed before the eighth edge",
                   in[31:0], late ? old_value : new_value);
    end

    // writes, the settings they drive and one shadow write each
    for (int round = 0; round < 6; round++) begin
      logic [31:0] control;
      logic [15:0] lanes;
      control = {23'h0, 1'($urandom), 2'b00, 2'($urandom_range(2, 1)), 1'b0, 1'b0, 2'($urandom)};
      lanes = 16'($urandom);
      writes_before = shadow_writes[port];
      write_reg(port, CONTROL, control);
      write_reg(port, LANE_ENABLE, {16'h0, lanes});
      write_reg(port, DUMP_LENGTH, 32'($urandom_range(7629, 77)));
      repeat (10) @(posedge clk);
      read_reg(port, DUMP_LENGTH, value);
      check_settings(port, record(control, value[15:0], lanes), $sformatf("write round %0d", round));
      checks++;
      if (shadow_writes[port] - writes_before != 3)
        fail($sformatf("%0d shadow writes for three accepted writes", shadow_writes[port] - writes_before));
      if (last_shadow[port] !== shadow(control, value[15:0], lanes))
        fail($sformatf("shadow record %h, expected %h", last_shadow[port], shadow(control, value[15:0], lanes)));
    end

    // unlisted addresses read zero and ignore writes
    writes_before = shadow_writes[port];
    for (int i = 0; i < 6; i++) begin
      logic [6:0] address;
      address = i == 0 ? 7'h06 : i == 1 ? 7'h07 : i == 2 ? 7'h0F : i == 3 ? 7'h20 : i == 4 ? 7'h55 : 7'h7F;
      write_reg(port, address, $urandom);
      check_reg(port, address, 32'h0, "unlisted address");
    end
    read_reg(port, CONTROL, value);
    checks++;
    if (shadow_writes[port] != writes_before) fail("a write to an unlisted address reached the shadow");

    // events set their sticky bits, and writing 1 clears only that bit
    @(negedge clk);
    event_drain_loss[port] = 1'b1;
    @(negedge clk);
    event_drain_loss[port] = 1'b0;
    repeat (3) @(negedge clk);
    event_uncorrectable[port] = 1'b1;
    @(negedge clk);
    event_uncorrectable[port] = 1'b0;
    repeat (5) @(posedge clk);
    check_reg(port, ERROR, 32'hC, "ERROR after drain loss and uncorrectable events");
    write_reg(port, ERROR, 32'h4);
    check_reg(port, ERROR, 32'h8, "ERROR after clearing bit 2");
    write_reg(port, ERROR, 32'h0);
    check_reg(port, ERROR, 32'h8, "ERROR after writing 0");
    write_reg(port, ERROR, 32'h8);
    check_reg(port, ERROR, 32'h0, "ERROR after clearing bit 3");

    // SOFT_RESET gives one pulse of its bits
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      logic [5:0] bits;
      int pulses_before;
      bits = bit_index < 6 ? 6'b1 << bit_index : 6'b101010;
      pulses_before = soft_pulses[port];
      write_reg(port, SOFT_RESET, {26'h0, bits});
      repeat (10) @(posedge clk);
      checks++;
      if (soft_pulses[port] != pulses_before + 1 || last_soft[port] !== bits)
        fail($sformatf("SOFT_RESET %b: %0d pulses, last %b", bits, soft_pulses[port] - pulses_before,
                       last_soft[port]));
    end
    checks++;
    if (soft_long[port] != 0) fail("a soft reset pulse lasted more than one cycle");

    // control reset: transfers ignored and miso undriven, registers kept
    read_reg(port, CONTROL, value);
    #37;
    rst_n[port] = '0;
    miso_checked = 1'b0;
    fork
      write_reg(port, CONTROL, value ^ 32'h1);
      begin
        #60;
        for (int i = 0; i < 600; i++) begin
          #13;
          if (spi_miso_oe[port] !== 1'b0) begin
            fail("miso driven while the control domain is in reset");
            break;
          end
        end
      end
    join
    miso_checked = 1'b1;
    repeat (5) @(posedge clk);
    #3;
    rst_n[port] = '1;
    // cs_n falls in the first cycle after the reset ends, and the write takes effect
    @(posedge clk);
    #2;
    write_reg(port, LANE_ENABLE, 32'h0000_A5A5);
    check_reg(port, CONTROL, value, "CONTROL after a control reset, the write in reset ignored");
    check_reg(port, LANE_ENABLE, 32'h0000_A5A5, "LANE_ENABLE written in the first cycle after reset");

    // slower clock and longest lead
    half_period = 731.0;
    write_reg(port, LANE_ENABLE, 32'h0000_3C3C);
    check_reg(port, LANE_ENABLE, 32'h0000_3C3C, "LANE_ENABLE at 684 kHz");
    half_period = 100.0;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) $fatal(1, "no +test=");
    $timeformat(-9, 0, " ns", 0);
    if (test == "access") name = "spi_regs_access";
    else if (test == "range") name = "spi_regs_range";
    else if (test == "restore") name = "spi_regs_restore";
    else if (test == "length") name = "spi_regs_length";
    else $fatal(1, "unknown +test=%s", test);

    if (test == "restore") run_restore();
    else begin
      fork
        drive_restores();
        begin
          repeat (60) @(posedge clk);
          #3;
          restore_done[5] = 2'b11;
          restore_ok[5] = 2'b11;
        end
      join
      repeat (TIMEOUT_CYCLES + 200) @(posedge clk);
      if (test == "access") run_access();
      else if (test == "length") run_length();
      else run_range();
    end

    if (checks < 10) $fatal(1, "only %0d checks ran", checks);
    if (errors != 0) $fatal(1, "%s: %0d failures in %0d checks", name, errors, checks);
    $display("PASS %s: %0d checks", name, checks);
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "time-out");
  end

endmodule
