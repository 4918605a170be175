// SPI register port and register file, triplicated in the control domain.
// The SPI lines are oversampled by the 50 MHz clock. The register file is set
// only by configuration, SPI writes and the shadow restore, never by a domain
// reset, so a reset of the control datapath keeps the commanded settings.
// The chip select is sampled through resets too, and a transfer whose chip
// select fell before the port left its reset is ignored to its end.
module spi_regs
  import xcorr_pkg::*;
#(
  parameter int RESTORE_TIMEOUT = 500_000
) (
  input  logic        clk_ctrl,
  input  logic [2:0]  rst_n,

  // SPI pins
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_oe,

  // settings, voted
  output logic        run,
  output logic        link_enable,
  output logic        test_mode,
  output logic        scrub_off,
  output logic [1:0]  passes,
  output logic [15:0] dump_length,
  output logic [15:0] lane_enable,
  output logic [5:0]  soft_reset,

  // register shadow in the SRAMs
  output logic [95:0] shadow_data,
  output logic        shadow_write,
  // index the controller, bit the register-file copy
  input  logic [2:0]  restore_done [2],
  input  logic [2:0]  restore_ok [2],
  input  logic [95:0] restore_data [2],

  // status, already in the control domain
  input  logic [2:0]  pll_locked,
  input  logic [1:0]  timebase_state,
  input  logic        dump_sending,
  input  logic [3:0]  reset_active,
  input  logic [15:0] lane_locked,
  input  logic [15:0] lane_flagged,
  input  logic [47:0] timebase_spectrum,
  input  logic [31:0] dump_number,
  input  logic [39:0] lane_count_gray [16],
  input  logic        event_drain_loss,
  input  logic        event_uncorrectable,
  output logic        restored,
  output logic        defaults_used
);

  localparam logic [31:0] ID_VALUE = 32'h58434F52;
  localparam logic [31:0] VERSION_VALUE = 32'h00010000;

  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_VERSION = 7'h01;
  localparam logic [6:0] ADDR_CONTROL = 7'h02;
  localparam logic [6:0] ADDR_DUMP_LENGTH = 7'h03;
  localparam logic [6:0] ADDR_LANE_ENABLE = 7'h04;
  localparam logic [6:0] ADDR_SOFT_RESET = 7'h05;
  localparam logic [6:0] ADDR_STATUS = 7'h08;
  localparam logic [6:0] ADDR_LANE_LOCKED = 7'h09;
  localparam logic [6:0] ADDR_LANE_FLAGGED = 7'h0A;
  localparam logic [6:0] ADDR_TIMEBASE_LO = 7'h0B;
  localparam logic [6:0] ADDR_TIMEBASE_HI = 7'h0C;
  localparam logic [6:0] ADDR_DUMP_NUMBER = 7'h0D;
  localparam logic [6:0] ADDR_ERROR = 7'h0E;

  localparam logic [31:0] CONTROL_RESET = 32'h00000023;
  localparam logic [31:0] CONTROL_MASK = 32'h00000137;

  typedef struct packed {
    logic [2:0]  sclk;
    logic        ignoring;
    logic [1:0]  mosi;
    logic [5:0]  bits;
    logic [39:0] shift_in;
    logic [31:0] shift_out;
    logic        miso;
    logic        active;
    logic [15:0] timebase_hi;
  } port_t;

  typedef struct packed {
    logic [31:0] control;
    logic [15:0] dump_length;
    logic [15:0] lane_enable;
    logic [4:0]  error;
    logic        written;
    logic        restoring;
    logic        restored;
    logic        defaults_used;
    logic [19:0] restore_timer;
    logic [5:0]  soft_reset;
    logic        shadow_write;
  } file_t;

  function automatic file_t file_init();
    file_t init;
    init = '0;
    init.control = CONTROL_RESET;
    init.dump_length = 16'(M_RESET);
    init.lane_enable = 16'hFFFF;
    init.restoring = 1'b1;
    return init;
  endfunction

  function automatic port_t port_init();
    port_t init;
    init = '0;
    init.ignoring = 1'b1;
    return init;
  endfunction

  localparam file_t FILE_INIT = file_init();
  localparam port_t PORT_INIT = port_init();

  // dump length range for a pair of control and length values
  // verilator lint_off UNUSEDSIGNAL
  function automatic logic length_ok(input logic [31:0] control, input logic [15:0] m);
    logic [1:0] pass_count;
    int unsigned minimum;
    pass_count = control[5:4];
    if (pass_count == 2'd0 || pass_count == 2'd3) return 1'b0;
    if (!control[2]) minimum = M_MIN;
    else if (pass_count == 2'd1) minimum = M_MIN_TEST_ONE_PASS;
    else minimum = M_MIN_TEST_TWO_PASS;
    return (32'(m) >= minimum) && (32'(m) <= M_MAX);
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  // status word
  logic [31:0] status_word;
  always_comb begin
    status_word = '0;
    status_word[2:0] = pll_locked;
    status_word[5:4] = timebase_state;
    status_word[8] = dump_sending;
    status_word[15:12] = reset_active;
  end

  // register read, as seen at the eighth rising SCLK edge
  // verilator lint_off UNUSEDSIGNAL
  function automatic logic [31:0] read_value(input logic [6:0] address, input file_t f);
    logic [31:0] value;
    value = '0;
    case (address)
      ADDR_ID: value = ID_VALUE;
      ADDR_VERSION: value = VERSION_VALUE;
      ADDR_CONTROL: value = f.control;
      ADDR_DUMP_LENGTH: value = {16'h0, f.dump_length};
      ADDR_LANE_ENABLE: value = {16'h0, f.lane_enable};
      ADDR_STATUS: value = status_word | {24'h0, f.defaults_used, f.restored, 6'h0};
      ADDR_LANE_LOCKED: value = {16'h0, lane_locked};
      ADDR_LANE_FLAGGED: value = {16'h0, lane_flagged};
      ADDR_TIMEBASE_LO: value = timebase_spectrum[31:0];
      ADDR_TIMEBASE_HI: value = '0;
      ADDR_DUMP_NUMBER: value = dump_number;
      ADDR_ERROR: value = {27'h0, f.error};
      default:
        if (address[6:4] == 3'b001) value = lane_count_value(lane_count_gray[address[3:0]]);
    endcase
    return value;
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  port_t port_d [3], port_v [3];
  file_t file_d [3], file_v [3];

  // voted state
  // verilator lint_off UNUSEDSIGNAL
  file_t file_voted;
  port_t port_voted;
  // verilator lint_on UNUSEDSIGNAL

  // read word, a cycle ahead
  // The copies load the read word at the eighth rising SCLK edge from this
  // register, which takes it from the voted state in the cycle before. There
  // mosi[0] holds the bit that mosi[1] holds at the edge, so the address is the
  // same, and the timebase's upper half is taken in the same cycle as its lower
  // half. The word is datapath, so an upset in it spoils one read.
  logic [6:0]  ahead_address;
  logic [31:0] read_word;
  logic [15:0] read_high;

  assign ahead_address = {port_voted.shift_in[5:0], port_voted.mosi[0]};

  always_ff @(posedge clk_ctrl) begin
    read_word <= read_value(ahead_address, file_voted);
    if (ahead_address == ADDR_TIMEBASE_HI) read_word <= {16'h0, port_voted.timebase_hi};
    read_high <= timebase_spectrum[47:32];
  end

  tmr_reg #(.W($bits(port_t)), .INIT(PORT_INIT)) u_port (
    .clk(clk_ctrl), .rst_n(rst_n), .d(port_d), .v(port_v)
  );

  // chip select samples, kept through resets
  logic [2:0] select_d [3], select_v [3];

  tmr_reg #(.W(3), .INIT(3'b111)) u_select (
    .clk(clk_ctrl), .rst_n(3'b111), .d(select_d), .v(select_v)
  );

  // configuration sets the file, no domain reset reaches it
  tmr_reg #(.W($bits(file_t)), .INIT(FILE_INIT)) u_file (
    .clk(clk_ctrl), .rst_n(3'b111), .d(file_d), .v(file_v)
  );

  // next state of each copy, from its own vote
  for (genvar i = 0; i < 3; i++) begin : g_copy
    // Icarus reads no field of an array element, so each element read by field has a net
    /* verilator lint_off UNUSEDSIGNAL */
    port_t port_own;
    file_t file_own;
    /* verilator lint_on UNUSEDSIGNAL */

    assign port_own = port_v[i];
    assign file_own = file_v[i];
    assign select_d[i] = {select_v[i][1:0], spi_cs_n};

    always_comb begin
      port_t p;
      file_t f;
      logic rise, fall, cs_rise;
      logic [6:0] address;
      logic [31:0] value;
      logic [31:0] control_new;
      logic in_reset;
      logic [1:0] done, ok;

      p = port_v[i];
      f = file_v[i];
      address = '0;
      value = '0;
      control_new = '0;
      in_reset = !rst_n[i];
      done = {restore_done[1][i], restore_done[0][i]};
      ok = {restore_ok[1][i], restore_ok[0][i]};

      // sampling
      p.sclk = {port_own.sclk[1:0], spi_sclk};
      p.mosi = {port_own.mosi[0], spi_mosi};
      rise = port_own.sclk[1] && !port_own.sclk[2];
      fall = !port_own.sclk[1] && port_own.sclk[2];
      cs_rise = select_v[i][1] && !select_v[i][2] && !port_own.ignoring;

      f.soft_reset = '0;
      f.shadow_write = 1'b0;

      // transfer start and shifting
      if (select_v[i][1]) p.ignoring = 1'b0;
      if (select_v[i][1] || port_own.ignoring) begin
        p.bits = '0;
        p.active = 1'b0;
      end else begin
        p.active = 1'b1;
        if (rise && port_own.bits != 6'd63) begin
          p.shift_in = {port_own.shift_in[38:0], port_own.mosi[1]};
          p.bits = port_own.bits + 6'd1;
          if (port_own.bits == 6'd7) begin
            address = {port_own.shift_in[5:0], port_own.mosi[1]};
            if (address == ADDR_TIMEBASE_LO) p.timebase_hi = read_high;
            p.shift_out = read_word;
          end
        end
        if (fall && port_own.bits >= 6'd8) begin
          p.miso = port_own.shift_out[31];
          p.shift_out = {port_own.shift_out[30:0], 1'b0};
        end
      end

      // end of transfer
      if (cs_rise) begin
        if (port_own.bits != 6'd40) begin
          f.error[1] = 1'b1;
        end else if (port_own.shift_in[39]) begin
          address = port_own.shift_in[38:32];
          value = port_own.shift_in[31:0];
          case (address)
            ADDR_CONTROL: begin
              control_new = value & CONTROL_MASK;
              if (length_ok(control_new, file_own.dump_length)) begin
                f.control = control_new;
                f.written = 1'b1;
                f.shadow_write = 1'b1;
              end else begin
                f.error[0] = 1'b1;
              end
            end
            ADDR_DUMP_LENGTH:
              if (value[31:16] == 16'h0 && length_ok(file_own.control, value[15:0])) begin
                f.dump_length = value[15:0];
                f.written = 1'b1;
                f.shadow_write = 1'b1;
              end else begin
                f.error[0] = 1'b1;
              end
            ADDR_LANE_ENABLE: begin
              f.lane_enable = value[15:0];
              f.written = 1'b1;
              f.shadow_write = 1'b1;
            end
            ADDR_SOFT_RESET: f.soft_reset = value[5:0];
            ADDR_ERROR: f.error = file_own.error & ~value[4:0];
            default: ;
          endcase
        end
      end

      // sticky events
      if (event_drain_loss) f.error[2] = 1'b1;
      if (event_uncorrectable) f.error[3] = 1'b1;

      // shadow restore, once after configuration
      if (file_own.restoring) begin
        f.restore_timer = file_own.restore_timer + 20'd1;
        if (file_own.written) begin
          f.restoring = 1'b0;
        end else if (done == 2'b11 || file_own.restore_timer == 20'(RESTORE_TIMEOUT)) begin
          f.restoring = 1'b0;
          // a record with odd parity was upset after its controller checked it
          if (done[0] && ok[0] && !(^restore_data[0])
              && length_ok(restore_data[0][31:0], restore_data[0][47:32])) begin
            f.control = restore_data[0][31:0] & CONTROL_MASK;
            f.dump_length = restore_data[0][47:32];
            f.lane_enable = restore_data[0][79:64];
            f.restored = 1'b1;
          end else if (done[1] && ok[1] && !(^restore_data[1])
                       && length_ok(restore_data[1][31:0], restore_data[1][47:32])) begin
            f.control = restore_data[1][31:0] & CONTROL_MASK;
            f.dump_length = restore_data[1][47:32];
            f.lane_enable = restore_data[1][79:64];
            f.restored = 1'b1;
          end else begin
            f.defaults_used = 1'b1;
            f.error[4] = 1'b1;
          end
        end
      end

      if (in_reset) f.soft_reset = '0;

      port_d[i] = p;
      file_d[i] = f;
    end
  end

  // voted outputs

  tmr_vote #(.W($bits(file_t))) u_file_vote (
    .a(file_v[0]), .b(file_v[1]), .c(file_v[2]), .y(file_voted)
  );

  tmr_vote #(.W($bits(port_t))) u_port_vote (
    .a(port_v[0]), .b(port_v[1]), .c(port_v[2]), .y(port_voted)
  );

  assign run = file_voted.control[0];
  assign link_enable = file_voted.control[1];
  assign test_mode = file_voted.control[2];
  assign passes = file_voted.control[5:4];
  assign scrub_off = file_voted.control[8];
  assign dump_length = file_voted.dump_length;
  assign lane_enable = file_voted.lane_enable;
  assign soft_reset = file_voted.soft_reset;
  assign shadow_write = file_voted.shadow_write;
  assign shadow_data = {16'h0, file_voted.lane_enable, 16'h0, file_voted.dump_length, file_voted.control};
  assign restored = file_voted.restored;
  assign defaults_used = file_voted.defaults_used;

  assign spi_miso = port_voted.miso;
  // by the vote of the reset copies, so one copy's reset upset cannot cut a read
  assign spi_miso_oe = port_voted.active && ((rst_n[0] && rst_n[1]) || (rst_n[1] && rst_n[2]) || (rst_n[0] && rst_n[2]));

endmodule
