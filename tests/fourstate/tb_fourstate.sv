// Four-state run of the top level: no unknown control output after reset
//
// We start the image from its configuration state, with the reference clock
// running, the lanes idle, the SPI port idle and the SRAM data pins held at
// zero. Once every domain reset has ended we watch each output for RUN_NS and
// count every X, and every Z where the pin is always driven. One SPI read of ID
// in the window checks spi_miso while it is selected.
module tb_fourstate;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int OUTPUTS = 21;
  localparam logic [31:0] ID_VALUE = 32'h58434F52;
  localparam real HALF_PS = 100.0e3;
  localparam real SELECT_PS = 120.0e3;
  localparam real DESELECT_PS = 220.0e3;
  localparam real RESET_LIMIT_PS = 500.0e6;

  // board
  logic        ref_clk = 1'b0;
  logic [15:0] lane = '0;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire         spi_miso;
  wire         dump_data, dump_clk;
  wire  [3:0]  status;
  wire         sram0_clk, sram0_ce_n, sram0_we_n, sram0_oe_n, sram0_adv_n;
  wire         sram1_clk, sram1_ce_n, sram1_we_n, sram1_oe_n, sram1_adv_n;
  wire  [16:0] sram0_a, sram1_a;
  wire  [35:0] sram0_dq, sram1_dq;

  always #50000 ref_clk = !ref_clk;

  // The SRAMs are not modelled. A weak driver holds their data pins at zero,
  // a valid codeword, whenever the image leaves them undriven.
  assign (weak0, weak1) sram0_dq = '0;
  assign (weak0, weak1) sram1_dq = '0;

  xcorr_top u_dut (
    .ref_clk, .lane_rx(lane), .spi_sclk, .spi_cs_n, .spi_mosi, .spi_miso, .dump_data, .dump_clk,
    .sram0_clk, .sram0_a, .sram0_dq, .sram0_ce_n, .sram0_we_n, .sram0_oe_n, .sram0_adv_n,
    .sram1_clk, .sram1_a, .sram1_dq, .sram1_ce_n, .sram1_we_n, .sram1_oe_n, .sram1_adv_n,
    .status
  );

  // every domain reset released and every PLL locked
  wire resets_done = u_dut.rst_lane_l_voted_n && u_dut.rst_lane_r_voted_n && u_dut.rst_core_voted_n
                     && u_dut.rst_sram_voted_n && u_dut.rst_ctrl_voted_n && u_dut.rst_link_voted_n
                     && !u_dut.rst_gear_l && !u_dut.rst_gear_r && u_dut.pll_locked == 3'b111
                     && u_dut.reset_active == 4'd0;

  // watched outputs
  logic checking = 1'b0;
  logic miso_window = 1'b0;
  int   bad_count [OUTPUTS];
  real  bad_first [OUTPUTS];
  int   changes = 0;

  function automatic string name_of(input int k);
    case (k)
      0: return "dump_data";
      1: return "dump_clk";
      2: return "status[0]";
      3: return "status[1]";
      4: return "status[2]";
      5: return "status[3]";
      6: return "spi_miso (selected)";
      7: return "sram0_clk";
      8: return "sram0_a";
      9: return "sram0_ce_n";
      10: return "sram0_we_n";
      11: return "sram0_oe_n";
      12: return "sram0_adv_n";
      13: return "sram1_clk";
      14: return "sram1_a";
      15: return "sram1_ce_n";
      16: return "sram1_we_n";
      17: return "sram1_oe_n";
      18: return "sram1_adv_n";
      19: return "sram0_dq (X only)";
      default: return "sram1_dq (X only)";
    endcase
  endfunction

  function automatic logic unknown(input int k);
    case (k)
      0: return $isunknown(dump_data);
      1: return $isunknown(dump_clk);
      2: return $isunknown(status[0]);
      3: return $isunknown(status[1]);
      4: return $isunknown(status[2]);
      5: return $isunknown(status[3]);
      6: return miso_window && $isunknown(spi_miso);
      7: return $isunknown(sram0_clk);
      8: return $isunknown(sram0_a);
      9: return $isunknown(sram0_ce_n);
      10: return $isunknown(sram0_we_n);
      11: return $isunknown(sram0_oe_n);
      12: return $isunknown(sram0_adv_n);
      13: return $isunknown(sram1_clk);
      14: return $isunknown(sram1_a);
      15: return $isunknown(sram1_ce_n);
      16: return $isunknown(sram1_we_n);
      17: return $isunknown(sram1_oe_n);
      18: return $isunknown(sram1_adv_n);
      // Icarus misjudges $isunknown of a concatenation this wide
      19: return $isunknown(sram0_dq);
      default: return $isunknown(sram1_dq);
    endcase
  endfunction

  task automatic inspect;
    for (int k = 0; k < OUTPUTS; k++)
      if (unknown(k)) begin
        if (bad_count[k] == 0) bad_first[k] = $realtime;
        bad_count[k]++;
      end
  endtask

  // An X that comes and goes is a change, so looking at every change and at
  // the edges of the window misses none.
  always @(dump_data, dump_clk, status, spi_miso, miso_window, sram0_clk, sram0_a, sram0_ce_n, sram0_we_n,
           sram0_oe_n, sram0_adv_n, sram1_clk, sram1_a, sram1_ce_n, sram1_we_n, sram1_oe_n, sram1_adv_n,
           sram0_dq, sram1_dq)
    if (checking) begin
      changes++;
      #0 inspect();
    end

  // SPI read in mode 0
  logic [39:0] miso_bits;

  task automatic spi_read(input logic [6:0] address, output logic [31:0] value);
    logic [39:0] command;
    command = {1'b0, address, 32'h0};
    spi_cs_n = 1'b0;
    #(SELECT_PS / 2.0);
    miso_window = 1'b1;
    #(SELECT_PS / 2.0);
    for (int b = 39; b >= 0; b--) begin
      spi_mosi = command[b];
      #HALF_PS;
      spi_sclk = 1'b1;
      miso_bits[b] = spi_miso;
      #HALF_PS;
      spi_sclk = 1'b0;
    end
    #HALF_PS;
    miso_window = 1'b0;
    #1;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #DESELECT_PS;
    value = miso_bits[31:0];
  endtask

  // progress lines for long runs
  int unsigned progress_ns;

  initial
    if ($value$plusargs("progress_ns=%d", progress_ns))
      forever begin
        #(1000.0 * progress_ns);
        $display("at %0.3f us", $realtime / 1.0e6);
        $fflush();
      end

  // run
  int unsigned run_ns;
  real         reset_end;
  logic [31:0] id_read;
  int          failures;

  initial begin
    if (!$value$plusargs("run_ns=%d", run_ns)) run_ns = 20000;
    for (int k = 0; k < OUTPUTS; k++) begin
      bad_count[k] = 0;
      bad_first[k] = 0.0;
    end
    failures = 0;

    fork
      wait (resets_done === 1'b1);
      #RESET_LIMIT_PS;
    join_any
    if (resets_done !== 1'b1) begin
      $display("FOURSTATE FAIL: the resets had not ended after %0.1f us", RESET_LIMIT_PS / 1.0e6);
      $finish;
    end

    reset_end = $realtime;
    $display("resets ended at %0.3f us, watching for %0d ns", reset_end / 1.0e6, run_ns);
    checking = 1'b1;
    inspect();

    #2000000;
    spi_read(7'h00, id_read);
    $display("ID read as %h at %0.3f us", id_read, $realtime / 1.0e6);
    if (id_read !== ID_VALUE) begin
      $display("ID read differs from %h", ID_VALUE);
      failures++;
    end

    // the window is at least as long as the read
    if ($realtime < reset_end + 1000.0 * run_ns) #(reset_end + 1000.0 * run_ns - $realtime);
    inspect();
    checking = 1'b0;

    $display("%-28s %10s %14s", "output", "unknowns", "first (us)");
    for (int k = 0; k < OUTPUTS; k++) begin
      if (bad_count[k] != 0) begin
        failures++;
        $display("%-28s %10d %14.3f", name_of(k), bad_count[k], bad_first[k] / 1.0e6);
      end else
        $display("%-28s %10d %14s", name_of(k), 0, "-");
    end
    $display("%0d output changes looked at from %0.3f to %0.3f us", changes, reset_end / 1.0e6,
             $realtime / 1.0e6);
    if (failures == 0) $display("FOURSTATE PASS");
    else $display("FOURSTATE FAIL: %0d problems", failures);
    $finish;
  end

endmodule
