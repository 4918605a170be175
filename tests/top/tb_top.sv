// Top-level testbench: scenario lanes, SPI, two SRAMs and the dump link around xcorr_top
//
// A configuration reload ends the run: the SRAM contents are saved and the run
// script starts a fresh one from them, with the lanes carrying on from the time
// of the reload. That keeps one copy of the design in the simulation.
module tb_top;

  import tb_pkg::*;
  import tb_scenario::*;

  timeunit 1ps;
  timeprecision 1ps;

  localparam real SPECTRUM_PS = 5120000.0;
  localparam real BLOCK_PS = 16.0 * SPECTRUM_PS;
  localparam real RELOAD_GAP_PS = 20.0e6;

  localparam logic [31:0] ID = 32'h58434F52;
  localparam logic [31:0] VERSION = 32'h00010000;

  // board
  logic        ref_clk = 1'b0;
  logic [15:0] lane;
  logic        spi_sclk, spi_cs_n, spi_mosi;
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

  spi_master u_spi (.sclk(spi_sclk), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(spi_miso));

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

  // the FPGA's drive of dq from the port of SRAM controller k, u_dut.g_sram[k].u_sram.sram_dq_oe
  sram_pins #(.NAME("sram0")) u_pins0 (
    .clk(sram0_clk), .a(sram0_a), .dq(sram0_dq), .ce_n(sram0_ce_n), .we_n(sram0_we_n), .oe_n(sram0_oe_n),
    .adv_n(sram0_adv_n), .fpga_drive(u_dut.g_sram[0].u_sram.sram_dq_oe)
  );

  sram_pins #(.NAME("sram1")) u_pins1 (
    .clk(sram1_clk), .a(sram1_a), .dq(sram1_dq), .ce_n(sram1_ce_n), .we_n(sram1_we_n), .oe_n(sram1_oe_n),
    .adv_n(sram1_adv_n), .fpga_drive(u_dut.g_sram[1].u_sram.sram_dq_oe)
  );

  // status pins: the interrupt request for 1 ms after each status packet, and sending while packets flow
  localparam real IRQ_PS = 1.0e9;
  localparam real IRQ_SLACK_PS = 10.0e6;
  int status_faults = 0;

  function automatic void status_problem(string message);
    status_faults++;
    if (status_faults <= 5) problem(message);
    else faults++;
  endfunction

  always @(u_dump.status_packets) begin
    automatic realtime ended = u_dump.status_end_time;
    #(IRQ_SLACK_PS);
    if (!status[3]) status_problem("status[3] is low after a status packet");
    #(IRQ_PS - 2.0 * IRQ_SLACK_PS);
    if (!status[3] && u_dump.status_end_time == ended)
      status_problem("status[3] fell before 1 ms after a status packet");
    #(2.0 * IRQ_SLACK_PS);
    if (status[3] && u_dump.status_end_time == ended)
      status_problem("status[3] is high more than 1 ms after a status packet");
  end

  always @(posedge u_dump.receiving) begin
    #(1.0e6);
    if (!status[2]) status_problem("status[2] is low while packets arrive");
    u_dump.receiving = 0;
  end

  // registers as the testbench commanded them
  logic [31:0] control;
  logic [15:0] dump_length;
  logic [15:0] lane_enable;

  int check_faults = 0;

  function automatic void problem(string message);
    check_faults++;
    faults++;
    $display("testbench at %0.3f us: %s", $realtime / 1.0e6, message);
    $fflush();
  endfunction

  // The plane takes the sequencer's outputs a cycle late, which holds only
  // while they are steady at every finish. +plant_plane_lag flips one output
  // across the first finish to see the check fail.
  always @(posedge u_dut.u_plane.clk)
    if (u_dut.u_plane.rst_n_voted && u_dut.u_plane.finish2_valid
        && {u_dut.u_plane.open_now, u_dut.u_plane.open_before,
            u_dut.u_plane.from_start_now, u_dut.u_plane.from_start_before,
            u_dut.u_plane.start_now, u_dut.u_plane.start_before,
            u_dut.u_plane.end_now, u_dut.u_plane.end_before, u_dut.u_plane.dump_low}
        != {u_dut.u_plane.dump_open_now, u_dut.u_plane.dump_open_before,
            u_dut.u_plane.dump_from_start_now, u_dut.u_plane.dump_from_start_before,
            u_dut.u_plane.dump_start_now[15:0], u_dut.u_plane.dump_start_before[15:0],
            u_dut.u_plane.dump_end_now[15:0], u_dut.u_plane.dump_end_before[15:0],
            u_dut.u_plane.dump_now[1:0]})
      problem("the sequencer's outputs changed within a cycle of a finish in the plane");

  initial
    if ($test$plusargs("plant_plane_lag")) begin
      do begin
        @(posedge u_dut.u_plane.clk);
        #1;
      end while (!u_dut.u_plane.finish2_valid);
      force u_dut.u_plane.dump_open_now = !u_dut.u_plane.dump_open_now;
      @(posedge u_dut.u_plane.clk);
      #1;
      release u_dut.u_plane.dump_open_now;
    end

  task automatic expect_register(int address, logic [31:0] value, logic [31:0] mask, string name);
    logic [31:0] read;
    u_spi.read(address, read);
    if ((read & mask) != (value & mask))
      problem($sformatf("%s reads 0x%08x, expected 0x%08x under mask 0x%08x", name, read, value, mask));
  endtask

  // Register write as the register file takes it
  function automatic void commanded(int address, logic [31:0] value);
    int least;
    case (address)
      2: control = value;
      3: begin
        least = !control[2] ? 77 : (control[5:4] == 2'd1 ? 24 : 48);
        if (value[31:16] == 0 && int'(value[15:0]) >= least && value[15:0] <= 16'd7629) dump_length = value[15:0];
      end
      4: lane_enable = value[15:0];
      default: ;
    endcase
  endfunction

  function automatic longint spectrum_now(int lane_number);
    return start + longint'($floor(($realtime - origin_ps - real'(skew_ns[lane_number]) * 1000.0) / SPECTRUM_PS));
  endfunction

  // lanes expected locked now, and those too near a change to judge
  function automatic void lane_expectation(output logic [15:0] up, output logic [15:0] unsure);
    up = 16'h0;
    unsure = 16'h0;
    for (int l = 0; l < 16; l++) begin
      longint now = spectrum_now(l);
      bit is_up = 1;
      foreach (events[l][i]) begin
        lane_event_t item = events[l][i];
        if (item.kind != DOWN) continue;
        if (now >= item.spectrum - 2 && now < item.first + 2 * RELOCK_IDLE_SPECTRA) is_up = 0;
        if ((now >= item.spectrum - 4 && now <= item.spectrum + 16) ||
            (now >= item.first - RELOCK_IDLE_SPECTRA - 4 && now <= item.first + 2 * RELOCK_IDLE_SPECTRA + 4))
          unsure[l] = 1;
      end
      up[l] = is_up && lane_enable[l];
      if (!lane_enable[l]) unsure[l] = 1;
    end
  endfunction

  task automatic check_locked(string when);
    logic [31:0] read;
    logic [15:0] up, unsure;
    lane_expectation(up, unsure);
    u_spi.read(9, read);
    if ((read[15:0] & ~unsure) != (up & ~unsure))
      problem($sformatf("LANE_LOCKED %04x %s, expected %04x outside %04x", read[15:0], when, up, unsure));
  endtask

  // wait until the timebase reads the block of a spectrum
  logic [31:0] block_read;
  realtime     block_read_at;

  task automatic wait_block(longint spectrum, int line);
    logic [31:0] read;
    longint target = spectrum / 16;
    longint block;
    forever begin
      u_spi.read(11, read);
      block = longint'(read) / 16;
      block_read = read;
      block_read_at = $realtime;
      if (block == target) return;
      if (block > target) begin
        problem($sformatf("scenario line %0d: the timebase is at block %0d, past block %0d", line, block, target));
        return;
      end
      // The register reads zero until the first block after the timebase
      // starts, so a block before the scenario's start is read again a block
      // later.
      if (block < start / 16) #(BLOCK_PS);
      else if (target - block > 1) #(real'(target - block - 1) * BLOCK_PS - 20.0e6);
    end
  endtask

  // Control reset with a write starting in each control cycle around its end: writes
  // that start in reset are ignored, and from the first cycle after it they take effect.
  localparam real PROBE_FIRST_PS = 300.0e3;
  localparam real PROBE_LAST_PS = 1300.0e3;
  localparam real PROBE_STEP_PS = 20.0e3;
  localparam real RESET_END_PS = 2.0e6;

  task automatic control_reset_probes(logic [31:0] reset_value);
    logic [31:0] read;
    logic [15:0] probe = dump_length == 16'd7629 ? 16'd7628 : dump_length + 16'd1;
    int accepted_first = -1;
    int ignored_after = -1;
    int step = 0;
    // The scenario's own SOFT_RESET write has just started a reset. A write
    // 300 ns after it would meet that reset and be ignored, so the first probe
    // would find no reset at all, and we wait for it to end first.
    #(RESET_END_PS);
    for (real offset = PROBE_FIRST_PS; offset <= PROBE_LAST_PS; offset += PROBE_STEP_PS) begin
      u_spi.write(5, reset_value);
      u_spi.write_at(u_spi.deselected + offset, 3, {16'h0, probe});
      u_spi.read(3, read);
      if (read[15:0] == probe) begin
        if (accepted_first < 0) accepted_first = step;
        u_spi.write(3, {16'h0, dump_length});
      end else begin
        if (accepted_first >= 0) ignored_after = step;
        if (read[15:0] != dump_length) problem($sformatf("DUMP_LENGTH reads %0d after a probe", read[15:0]));
      end
      step++;
    end
    $display("control reset: writes starting %0.0f ns or more after the SOFT_RESET write take effect",
             (PROBE_FIRST_PS + real'(accepted_first) * PROBE_STEP_PS) / 1.0e3);
    if (accepted_first <= 0) problem("a write starting in the control reset took effect, or none did");
    if (ignored_after >= 0)
      problem($sformatf("a write %0.0f ns after the reset write was ignored after an earlier one took effect",
                        (PROBE_FIRST_PS + real'(ignored_after) * PROBE_STEP_PS) / 1.0e3));
  endtask

  // The snapshot registers read zero after a control reset until the next block,
  // which then brings its own number. A triple of reads that spans the block
  // start can show TIMEBASE_LO zero with the dump number of the next block, once.
  localparam real SNAPSHOT_READ_PS = 0.8e6;
  localparam real SNAPSHOT_LIMIT_PS = 3.0 * BLOCK_PS;

  task automatic snapshot_after_control_reset();
    logic [31:0] low, high, number;
    logic [31:0] reset_block = block_read;
    realtime started;
    int zeros = 0;
    int mixed = 0;
    wait_port();
    #(SNAPSHOT_READ_PS);
    started = $realtime;
    forever begin
      u_spi.read(11, low);
      u_spi.read(12, high);
      u_spi.read(13, number);
      if (low != 0 || $realtime - started > SNAPSHOT_LIMIT_PS) break;
      if (high != 0 || number != 0) mixed++;
      else zeros++;
    end
    $display("control reset: %0d reads of zeros, then TIMEBASE_LO 0x%08x and DUMP_NUMBER %0d", zeros, low, number);
    if (low == reset_block)
      problem($sformatf("after a control reset in the block of spectrum %0d, TIMEBASE_LO 0x%08x, _HI 0x%08x and DUMP_NUMBER %0d in the same block, expected zeros",
                        reset_block, low, high, number));
    else if (low != reset_block + 32'd16)
      problem($sformatf("the first reads after a control reset in the block of spectrum %0d that are not zero show TIMEBASE_LO 0x%08x, expected the next block",
                        reset_block, low));
    if (mixed > 1)
      problem($sformatf("after a control reset _HI or DUMP_NUMBER read nonzero with TIMEBASE_LO zero %0d times", mixed));
  endtask

  // While the timebase acquires again after a core reset, the snapshot registers
  // keep the values of the block of the reset until a new block comes. The
  // values read just before the write may be those of the block before it, so
  // the first read after the reset may show the next block instead.
  localparam real ACQUIRE_LIMIT_PS = 6.0e9;

  task automatic snapshot_core_values(output logic [31:0] low, output logic [31:0] high, output logic [31:0] number);
    u_spi.read(11, low);
    u_spi.read(12, high);
    u_spi.read(13, number);
  endtask

  // DUMP_NUMBER is not latched with TIMEBASE_LO, so the first block after the
  // acquisition can fall between their reads. DUMP_NUMBER is read before them as
  // well, and a view in which it changed is read again.
  task automatic snapshot_after_core_reset(logic [31:0] low, logic [31:0] high, logic [31:0] number);
    logic [31:0] now_low, now_high, now_number, number_before;
    realtime started = $realtime;
    int reads = 0;
    int wrong = 0;
    int mixed = 0;
    forever begin
      u_spi.read(13, number_before);
      snapshot_core_values(now_low, now_high, now_number);
      if (now_number != number_before && $realtime - started <= ACQUIRE_LIMIT_PS) begin
        mixed++;
        continue;
      end
      reads++;
      if (reads == 1 && now_low == low + 32'd16 && now_high == high && (now_number == number || now_number == number + 1))
        begin
        low = now_low;
        number = now_number;
      end
      if (now_low != low && now_low != 0 && now_number == 0) break;
      if (now_low != low || now_high != high || now_number != number) begin
        if (wrong == 0)
          problem($sformatf("%0.1f us after a core reset TIMEBASE_LO 0x%08x, _HI 0x%08x and DUMP_NUMBER %0d, expected the block of the reset, 0x%08x, 0x%08x and %0d",
                            ($realtime - started) / 1.0e6, now_low, now_high, now_number, low, high, number));
        wrong++;
      end
      if ($realtime - started > ACQUIRE_LIMIT_PS) begin
        problem("the timebase did not start again within 6 ms of a core reset");
        break;
      end
    end
    $display("core reset: %0d reads of the snapshot registers during the acquisition, %0d wrong, %0d read again, next block 0x%08x dump %0d",
             reads, wrong, mixed, now_low, now_number);
  endtask

  // Configuration reload: save what outlives it and end the run
  task automatic reload(action_t action, string directory, real offset_ps);
    $writememh({directory, "/sram0.hex"}, u_sram0.memory);
    $writememh({directory, "/sram1.hex"}, u_sram1.memory);
    $display("RELOAD at %0.0f ps line %0d shadow %0d control %0d dump_length %0d lane_enable %0d",
             $realtime + offset_ps, action.line, action.value, control, dump_length, lane_enable);
  endtask

  // lock status in the middle of each down interval and after the relock
  task automatic watch_down(int lane_number, lane_event_t item);
    longint quiet = (item.spectrum + item.first - RELOCK_IDLE_SPECTRA) / 2;
    longint back = item.first + 2 * RELOCK_IDLE_SPECTRA + 8;
    if (spectrum_now(lane_number) < quiet) #(real'(quiet - spectrum_now(lane_number)) * SPECTRUM_PS);
    check_locked($sformatf("while lane %0d is down", lane_number));
    if (spectrum_now(lane_number) < back) #(real'(back - spectrum_now(lane_number)) * SPECTRUM_PS);
    check_locked($sformatf("after lane %0d relocked", lane_number));
  endtask

  // the SPI port answers once the control domain has left reset
  task automatic wait_port();
    logic [31:0] read;
    repeat (100) begin
      u_spi.read(0, read);
      if (read == ID) return;
      #(10.0e6);
    end
    problem($sformatf("ID reads 0x%08x", read));
  endtask

  task automatic expect_started(bit defaults);
    logic [31:0] read;
    wait_port();
    forever begin
      u_spi.read(8, read);
      if (read != '1 && read[5:4] != 2'd0) break;
      #(20.0e6);
    end
    $display("timebase started at %0.3f ms, STATUS 0x%08x", $realtime / 1.0e9, read);
    $fflush();
    if (read[2:0] != 3'b111) problem($sformatf("STATUS 0x%08x shows a PLL unlocked", read));
    if (read[7:6] != (defaults ? 2'b10 : 2'b01))
      problem($sformatf("STATUS 0x%08x does not show the %s", read, defaults ? "defaults" : "restored shadow"));
    if (read[15:12] != 4'h0) problem($sformatf("STATUS 0x%08x shows a reset in progress", read));
    u_spi.read(12, read);
    if (read != 32'h0) problem($sformatf("TIMEBASE_HI reads 0x%08x", read));
    if (defaults) expect_register(14, 32'h10, 32'h10, "ERROR");
    check_locked("at the timebase start");
  endtask

  // A core reset while dump 0 is read out: for the window that the new epoch
  // needs before it can write the buffer again, every packet must arrive whole
  // and the link must keep sending.
  bit carrying = 0;

  task automatic carried_readout(real window_us);
    automatic realtime reset_time = $realtime;
    automatic int good_before = u_dump.good;
    automatic int crc_before = u_dump.crc_errors;
    automatic int cut_before = u_dump.cut_packets;
    automatic bit fell = 0;
    automatic int faults_before = check_faults;
    carrying = 1;
    while ($realtime < reset_time + window_us * 1.0e6) begin
      #(10.0e6);
      if (!status[2] && !fell) begin
        fell = 1;
        problem($sformatf("status[2] fell %0.1f us after the core reset, while the readout must go on",
                          ($realtime - reset_time) / 1.0e6));
      end
    end
    $display("core reset: %0d packets whole, %0d failing their CRC and %0d cut in the %0.0f us after it",
             u_dump.good - good_before, u_dump.crc_errors - crc_before, u_dump.cut_packets - cut_before, window_us);
    if (u_dump.crc_errors != crc_before || u_dump.cut_packets != cut_before)
      problem($sformatf("%0d packets fail their CRC and %0d are cut within %0.0f us of the core reset",
                        u_dump.crc_errors - crc_before, u_dump.cut_packets - cut_before, window_us));
    if (u_dump.good - good_before < 2)
      problem($sformatf("%0d packets whole within %0.0f us of the core reset, expected at least 2",
                        u_dump.good - good_before, window_us));
    carrying = 0;
    if (check_faults != faults_before) finish(1, 1);
  endtask

  // One bit of a word of the dump record, under the address the framer
  // drives, in the half given. It reaches into u_sequencer, which a netlist
  // does not keep.
`ifndef XCORR_NETLIST
  task automatic record_upsets();
    real at_us [2];
    int half [2];
    realtime done = 0;
    for (int i = 0; i < 2; i++) begin
      at_us[i] = -1.0;
      void'($value$plusargs($sformatf("record_upset%0d_us=%%f", i), at_us[i]));
      if (!$value$plusargs($sformatf("record_upset%0d_half=%%d", i), half[i])) half[i] = 0;
    end
    for (int i = 0; i < 2; i++) begin
      int index;
      if (at_us[i] < 0.0) continue;
      #(at_us[i] * 1.0e6 - done);
      done = at_us[i] * 1.0e6;
      index = {u_dut.u_sequencer.record_address, half[i][0]};
      u_dut.u_sequencer.counts_record[index][0] = !u_dut.u_sequencer.counts_record[index][0];
      $display("record word %0d bit 0 flipped at %0.3f us", index, $realtime / 1.0e6);
      $fflush();
    end
  endtask

  initial record_upsets();

  // Landing order. A controller may report a dump landed only when every one of
  // its 32 channels has ended the dump in that buffer. We follow the words
  // entering each controller's drain FIFO: a header with first_of_dump opens
  // the channel's dump, and it ends with the last sum of the short integration
  // with last_of_dump, or with such a header when it is lost. Each toggle of
  // dump_ready_toggle must then find a buffer with every channel ended. The
  // FIFO lies before the controller, so a correct landing always comes later.
  typedef enum int {NONE, OPENED, ENDING, ENDED} channel_state_t;
  localparam int PRODUCTS = 544;

  channel_state_t landing_state [2][2][32];
  logic [15:0]    landing_number [2][2][32];
  realtime        landing_end [2][2][32];
  int             landing_sums [2];
  int             landing_unit [2];
  int             landing_buffer [2];

  // Buffer overwrite. With +check_overwrite a header with first_of_dump of a
  // later dump must find its channel's dump in that buffer landed, and a
  // landed dump read out to the status packet of its last pass. Both hold
  // until a reset, so the scenario must have none. The run ends 2 ms after
  // the first fault, once the packets under way have come in.
  localparam real OVERWRITE_GRACE_PS = 2.0e9;

  bit      overwrite_check = 0;
  bit      unread [2][2];
  realtime unread_since [2][2];
  int      overwrite_faults = 0;

  function automatic void overwrite_header(int sram, int buffer, int unit, logic [15:0] number);
    int channel = 32 * (unit >> 4) + 16 * sram + unit % 16;
    string what;
    if (landing_state[sram][buffer][unit] != NONE && landing_number[sram][buffer][unit] != number)
      what = $sformatf("over dump %0d, which has not landed (%s)", landing_number[sram][buffer][unit],
                       open_channels(sram, buffer));
    else if (unread[sram][buffer])
      what = $sformatf("over the dump that landed at %0.3f us and whose readout has not ended",
                       unread_since[sram][buffer] / 1.0e6);
    else return;
    overwrite_faults++;
    if (overwrite_faults <= 4)
      problem($sformatf("sram%0d channel %0d opens dump %0d in buffer %0d %s", sram, channel, number, buffer,
                        what));
    else faults++;
  endfunction

  initial
    if ($test$plusargs("check_overwrite")) begin
      overwrite_check = 1;
      wait (overwrite_faults > 0);
      #(OVERWRITE_GRACE_PS);
      $display("overwrite check: %0d headers opened a dump over one not landed or not read out", overwrite_faults);
      finish(1, 1);
    end

  // A dump's readout ends with the status packet of its last pass.
  // +plant_unread keeps the buffer guarded, so that the next dump's first
  // header there must be reported.
  always @(u_dump.status_packets)
    if (overwrite_check && u_dump.last_type == 2 && u_dump.last_pass == int'(control[5:4]) - 1) begin
      if (!$test$plusargs("plant_unread"))
        for (int k = 0; k < 2; k++) unread[k][u_dump.last_dump & 1] = 0;
      $display("overwrite check: dump %0d read out at %0.3f us", u_dump.last_dump, $realtime / 1.0e6);
      $fflush();
    end

  function automatic string open_channels(int sram, int buffer);
    string text = "";
    bit empty = 1;
    for (int u = 0; u < 32; u++) begin
      empty &= landing_state[sram][buffer][u] == NONE;
      if (landing_state[sram][buffer][u] != ENDED)
        text = {text, text.len() > 0 ? ", " : "", $sformatf("%0d", 32 * (u >> 4) + 16 * sram + u % 16)};
    end
    if (empty) return $sformatf("buffer %0d holds no dump", buffer);
    return $sformatf("channels %s have not ended the dump in buffer %0d", text, buffer);
  endfunction

  task automatic landing_word(int sram, logic [63:0] word);
    int unit = {word[47], word[45:42]};
    int buffer = int'(word[2]);
    if (word[63]) begin
      // An opening header ends the other buffer's dump for a channel whose end
      // never came, as the controller takes it, unless it closes a dump ended
      // by a restart or belongs to dump 0.
      if (word[1] && !(word[19] && word[0]) && word[18:3] != 16'd0
          && landing_state[sram][!buffer][unit] inside {OPENED, ENDING}) begin
        landing_state[sram][!buffer][unit] = ENDED;
        landing_end[sram][!buffer][unit] = $realtime;
      end
      if (word[1] && overwrite_check) overwrite_header(sram, buffer, unit, word[18:3]);
      if (word[1]) begin
        landing_state[sram][buffer][unit] = OPENED;
        landing_number[sram][buffer][unit] = word[18:3];
      end
      if (word[19] && word[0]) begin
        landing_state[sram][buffer][unit] = ENDED;
        landing_end[sram][buffer][unit] = $realtime;
      end else if (word[0] && landing_state[sram][buffer][unit] == ENDING) begin
        landing_state[sram][buffer][unit] = ENDED;
        landing_end[sram][buffer][unit] = $realtime;
      end else if (word[19]) begin
        landing_state[sram][buffer][unit] = ENDING;
      end
      landing_unit[sram] = unit;
      landing_buffer[sram] = buffer;
      landing_sums[sram] = 0;
    end else if (unit == landing_unit[sram] && landing_state[sram][landing_buffer[sram]][unit] == ENDING) begin
      landing_sums[sram]++;
      if (landing_sums[sram] == PRODUCTS) begin
        landing_state[sram][landing_buffer[sram]][unit] = ENDED;
        landing_end[sram][landing_buffer[sram]][unit] = $realtime;
      end
    end
  endtask

  function automatic void landing_toggle(int sram);
    int landed = -1;
    for (int b = 1; b >= 0; b--) begin
      bit all = 1;
      for (int u = 0; u < 32; u++) all &= landing_state[sram][b][u] == ENDED;
      if (all) landed = b;
    end
    if (landed < 0) begin
      problem($sformatf("sram%0d reports a dump landed, but %s and %s", sram, open_channels(sram, 0),
                        open_channels(sram, 1)));
      return;
    end
    begin
      realtime last = 0;
      int last_unit = 0;
      for (int u = 0; u < 32; u++)
        if (landing_end[sram][landed][u] > last) begin
          last = landing_end[sram][landed][u];
          last_unit = u;
        end
      $display("landing check: sram%0d buffer %0d landed at %0.3f us, %0.3f us after channel %0d ended it",
               sram, landed, $realtime / 1.0e6, ($realtime - last) / 1.0e6,
               32 * (last_unit >> 4) + 16 * sram + last_unit % 16);
      $fflush();
    end
    for (int u = 0; u < 32; u++) landing_state[sram][landed][u] = NONE;
    unread[sram][landed] = 1;
    unread_since[sram][landed] = $realtime;
  endfunction

  // Timebase starts and stops, with the last block read before each stop, so
  // that a run shows in which block a reacquisition came
  initial begin
    logic [1:0] state_before = 2'd0;
    logic [43:0] block_before = '0;
    forever begin
      @(posedge u_dut.clk_core);
      if (u_dut.timebase_state != state_before)
        $display("timebase state %0d at %0.3f us, the last block read %0d", u_dut.timebase_state, $realtime / 1.0e6,
                 block_before);
      if (u_dut.blk_start && u_dut.timebase_state != 2'd0) block_before = u_dut.blk_number;
      state_before = u_dut.timebase_state;
    end
  end

  initial begin
    logic [1:0] toggle_before;
    if ($test$plusargs("check_landing") || $test$plusargs("check_overwrite")) begin
      foreach (landing_state[k, b, u]) landing_state[k][b][u] = NONE;
      foreach (unread[k, b]) unread[k][b] = 0;
      toggle_before = u_dut.dump_ready_toggle;
      forever begin
        @(posedge u_dut.clk_core);
        for (int k = 0; k < 2; k++) begin
          if (u_dut.drain_valid[k] && u_dut.drain_ready[k]) landing_word(k, u_dut.drain_data[k]);
          if (u_dut.dump_ready_toggle[k] != toggle_before[k]) landing_toggle(k);
        end
        toggle_before = u_dut.dump_ready_toggle;
      end
    end
  end
`endif

  // The first packet of the dump must have come by a given time. A millisecond
  // before, the timebase must show the reacquisition: the next dump
  // integrating and the lanes it left flagged.
  initial begin
    real first_ms;
    int flagged;
    int reacquired_dump;
    logic [31:0] lanes_flagged, spectrum, dump_number;
    if ($value$plusargs("first_packet_ms=%f", first_ms)) begin
      #(first_ms * 1.0e9 - 1.0e9);
      u_spi.read(10, lanes_flagged);
      u_spi.read(11, spectrum);
      u_spi.read(13, dump_number);
      $display("LANE_FLAGGED %04x TIMEBASE_LO %0d DUMP_NUMBER %0d at %0.3f ms", lanes_flagged[15:0], spectrum,
               dump_number, $realtime / 1.0e9);
      if ($value$plusargs("reacquired_flagged=%d", flagged)) begin
        if (lanes_flagged[15:0] != 16'(flagged))
          problem($sformatf("LANE_FLAGGED reads %04x, expected %04x after the reacquisition", lanes_flagged[15:0],
                            flagged));
        if (!$value$plusargs("reacquired_dump=%d", reacquired_dump)) begin
          if (dump_number == 0) problem("DUMP_NUMBER reads 0, so no reacquisition ended dump 0");
        end else if (dump_number != 32'(reacquired_dump)) begin
          problem($sformatf("DUMP_NUMBER reads %0d, expected %0d after the reacquisition", dump_number,
                            reacquired_dump));
        end
      end
      #(1.0e9 - ($realtime - (first_ms * 1.0e9 - 1.0e9)));
      if (u_dump.packets == 0) begin
        problem($sformatf("no packet by %0.3f ms", first_ms));
        finish(1, 1);
      end
    end
  end

  initial begin
    string path;
    string received;
    string directory;
    real timeout_ms;
    real resume_ps;
    int passes_last;
    int allow_link_errors;
    int stop_packets;
    int dumps_before;
    int after_line;
    int good;
    int skew_min;
    int actions_only_us;
    bit resumed;
    logic [31:0] read, low, high, number;
    real carry_window_us;

    if (!$value$plusargs("scenario=%s", path)) $fatal(1, "give +scenario=<file>");
    if (!$value$plusargs("received=%s", received)) received = "received.txt";
    if (!$value$plusargs("timeout_ms=%f", timeout_ms)) timeout_ms = 200.0;
    if (!$value$plusargs("passes_last=%d", passes_last)) passes_last = 2;
    if (!$value$plusargs("allow_link_errors=%d", allow_link_errors)) allow_link_errors = 0;
    if (!$value$plusargs("stop_packets=%d", stop_packets)) stop_packets = 0;
    if (!$value$plusargs("upset_packet=%d", u_dump.upset_packet)) u_dump.upset_packet = -1;
    if (!$value$plusargs("upset_byte=%d", u_dump.upset_byte)) u_dump.upset_byte = 100;
    if (!$value$plusargs("segment=%s", directory)) directory = ".";
    if (!$value$plusargs("actions_only_us=%d", actions_only_us)) actions_only_us = 0;
    // a run after a reload: where the previous one stopped and what it left
    resumed = $value$plusargs("resume_ps=%f", resume_ps);
    if (!$value$plusargs("after_line=%d", after_line)) after_line = 0;
    if (!$value$plusargs("dumps_before=%d", dumps_before)) dumps_before = 0;
    if (!$value$plusargs("good=%d", good)) good = 1;
    load(path);
    u_dump.file = $fopen(received, resumed ? "a" : "w");
    if (u_dump.file == 0) $fatal(1, "cannot write %s", received);

    fork
      begin
        #(timeout_ms * 1.0e9);
        $display("TIMEOUT after %0.1f ms with %0d of %0d dumps", timeout_ms, dumps_before + u_dump.dumps, dumps);
        void'(u_dump.report());
        $fclose(u_dump.file);
        $fatal(1, "TIMEOUT");
      end
    join_none

    // lanes, and the registers the design restores at start-up
    skew_min = 0;
    foreach (skew_ns[l]) if (skew_ns[l] < skew_min) skew_min = skew_ns[l];
    origin_ps = 100.0e6 - real'(skew_min) * 1000.0;
    initial_registers(control, dump_length, lane_enable);
    if (resumed) begin
      origin_ps -= resume_ps + RELOAD_GAP_PS;
      $readmemh({directory, "/sram0.hex"}, u_sram0.memory);
      $readmemh({directory, "/sram1.hex"}, u_sram1.memory);
      void'($value$plusargs("control=%d", control));
      void'($value$plusargs("dump_length=%d", dump_length));
      void'($value$plusargs("lane_enable=%d", lane_enable));
      if (good == 0) begin
        u_sram0.shadow(control, dump_length, lane_enable, 1);
        u_sram1.shadow(control, dump_length, lane_enable, 2);
        control = 32'h23;
        dump_length = 16'd77;
        lane_enable = 16'hFFFF;
      end
    end else begin
      u_sram0.shadow(control, dump_length, lane_enable, 0);
      u_sram1.shadow(control, dump_length, lane_enable, 0);
    end
    go = 1;

    // port alive
    wait (status[0]);
    wait_port();
    // a planted wrong expectation shows that the register checks can fail
    expect_register(1, $test$plusargs("plant_register") ? VERSION ^ 32'h1 : VERSION, '1, "VERSION");

    if (!resumed) begin
      foreach (registers[i]) u_spi.write(registers[i].address, registers[i].value[31:0]);
      expect_register(2, control, 32'h137, "CONTROL");
      expect_register(3, {16'h0, dump_length}, 32'hFFFF, "DUMP_LENGTH");
      expect_register(4, {16'h0, lane_enable}, 32'hFFFF, "LANE_ENABLE");
    end

    expect_started(good == 0);
    foreach (events[l]) foreach (events[l][i])
      if (events[l][i].kind == DOWN && events[l][i].first > spectrum_now(l)) begin
        automatic int lane_number = l;
        automatic lane_event_t item = events[l][i];
        fork
          watch_down(lane_number, item);
        join_none
      end

    foreach (actions[i]) begin
      automatic action_t action = actions[i];
      if (action.line <= after_line) continue;
      wait_block(action.spectrum, action.line);
      if (action.reload) begin
        reload(action, directory, resumed ? resume_ps + RELOAD_GAP_PS : 0.0);
        finish(1, 0);
      end
      if (action.address == 5 && action.value[0]) snapshot_core_values(low, high, number);
      u_spi.write(action.address, action.value[31:0]);
      commanded(action.address, action.value[31:0]);
      $display("write of 0x%08x to %0d at %0.3f ms", action.value, action.address, $realtime / 1.0e9);
      $fflush();
      if (action.address == 5 && action.value[0] && $value$plusargs("carry_window_us=%f", carry_window_us)) begin
        fork
          carried_readout(carry_window_us);
        join_none
      end
      if (action.address == 5 && action.value[0]) snapshot_after_core_reset(low, high, number);
      if (action.address == 5 && action.value[4]) begin
        snapshot_after_control_reset();
        control_reset_probes(action.value[31:0]);
      end
    end

    // a test judged by the testbench alone ends a while after its last action
    if (actions_only_us > 0) begin
      #(real'(actions_only_us) * 1.0e6);
      expect_register(2, control, 32'h137, "CONTROL");
      expect_register(3, {16'h0, dump_length}, 32'hFFFF, "DUMP_LENGTH");
      finish(1, 1);
    end

    // every dump in, the last one with all its passes, or the packets asked for
    wait ((stop_packets > 0 && u_dump.packets >= stop_packets) ||
          (stop_packets == 0 && dumps_before + u_dump.dumps >= dumps && u_dump.last_type == 2 &&
           u_dump.last_pass == passes_last - 1));
    #(2.0e6);
    wait (!carrying);
    check_locked("at the end");
    u_spi.read(10, read);
    $display("LANE_FLAGGED %04x at spectrum %0d", read[15:0], spectrum_now(0));
    expect_register(2, control, 32'h137, "CONTROL");
    expect_register(3, {16'h0, dump_length}, 32'hFFFF, "DUMP_LENGTH");

    finish(allow_link_errors != 0, 1);
  end

  task automatic finish(bit link_errors_allowed, bit last);
    int link_faults = u_dump.report();
    void'(u_sram0.report());
    void'(u_sram1.report());
    void'(u_pins0.report());
    void'(u_pins1.report());
    $fclose(u_dump.file);
    $display("simulated %0.3f ms", $realtime / 1.0e9);
    $display("spi: %0d transfers, %0d with miso driven while deselected", u_spi.transfers, u_spi.released_faults);
    if (link_faults != 0 && !link_errors_allowed) problem("errors on the dump link");
    if ($test$plusargs("check_idle") && u_dump.bare_starts != 0)
      problem($sformatf("%0d of %0d packets start with no K28.5 after the packet before", u_dump.bare_starts,
                        u_dump.packets));
    $display("RESULT dumps %0d packets %0d faults %0d%s", u_dump.dumps, u_dump.packets, faults,
             last ? "" : " segment");
    if (faults != 0) $fatal(1, "FAIL");
    $finish;
  endtask

endmodule
