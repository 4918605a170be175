// Fault harness: the top-level testbench with the lanes fed behind their capture
module tb_fault;

  timeunit 1ps;
  timeprecision 1ps;

  tb_top u_tb ();

  // The transmitters stay silent, since the lane samplers read the scenario
  // themselves. The mask is cleared before the transmitters wait for the start.
  initial tb_scenario::lane_mask = 16'h0;

  final begin
    int sent = 0;
    sent += u_tb.g_lane[0].u_tx.frames_sent;
    sent += u_tb.g_lane[15].u_tx.frames_sent;
    if (sent != 0) $display("testbench at end: FAULT the port transmitters sent %0d frames", sent);
  end

endmodule
