// SRAM pins against the SRAM clock: the outputs keep the margin of the SRAM budget, and every write gets its data
//
// Address, control and write data leave on clk_sram, half a cycle from the SRAM's
// clock edge, and the budget leaves the SRAM at least 3.17 ns on either side of
// that edge. The pads have no delay in the simulation, so every change of an
// output must lie that far from each rising edge of the SRAM clock. A driven word
// of all ones looks like the pulled-up bus, so the FPGA's drive is taken from the
// controller's sram_dq_oe port (fpga_drive), and dq counts only while it is set.
// The data of a write are taken two edges after its command, and the FPGA must
// drive dq then.
module sram_pins #(
  parameter string NAME = "sram0"
) (
  input  logic        clk,
  input  logic [16:0] a,
  input  wire  [35:0] dq,
  input  logic        ce_n,
  input  logic        we_n,
  input  logic        oe_n,
  input  logic        adv_n,
  input  logic        fpga_drive
);

  timeunit 1ps;
  timeprecision 1ps;

  localparam realtime MARGIN = 3170.0;

  realtime last_edge = -1.0e9;
  realtime last_change = -1.0e9;
  string   last_pins = "";
  bit      write_slot [3] = '{0, 0, 0};
  logic [16:0] write_address [3];

  int changes = 0;
  int timing_faults = 0;
  int undriven_writes = 0;

  // the first ten of each kind are shown
  function automatic void problem(ref int counter, input string message);
    counter++;
    tb_scenario::faults++;
    if (counter <= 10) $display("%s pins at %0.3f us: %s", NAME, $realtime / 1.0e6, message);
  endfunction

  task automatic output_changed(string pins, realtime changed);
    changes++;
    last_change = changed;
    last_pins = pins;
    if (changed - last_edge < MARGIN)
      problem(timing_faults, $sformatf("%s changed %0.0f ps after the SRAM clock edge", pins, changed - last_edge));
  endtask

  always @(a or ce_n or we_n or oe_n or adv_n) output_changed("address or control", $realtime);

  always @(fpga_drive) output_changed("dq drive", $realtime);

  always @(dq) if (fpga_drive) output_changed("dq", $realtime);

  always @(posedge clk) begin
    if ($realtime - last_change < MARGIN)
      problem(timing_faults, $sformatf("%s changed %0.0f ps before the SRAM clock edge", last_pins,
                                       $realtime - last_change));
    last_edge = $realtime;

    if (write_slot[1] && !fpga_drive)
      problem(undriven_writes, $sformatf("the write of address %0d takes the undriven bus", write_address[1]));
    write_slot[2] = write_slot[1];
    write_address[2] = write_address[1];
    write_slot[1] = write_slot[0];
    write_address[1] = write_address[0];
    write_slot[0] = !ce_n && !we_n && !adv_n;
    write_address[0] = a;
  end

  function automatic int report();
    $display("%s pins: %0d output changes, %0d within %0.2f ns of the SRAM clock edge, %0d writes without data",
             NAME, changes, timing_faults, MARGIN / 1000.0, undriven_writes);
    return timing_faults + undriven_writes;
  endfunction

endmodule
