// Lane loopback with a soft reset of each side at a given spectrum
module tb_lane_reset;

  import tb_scenario::*;

  timeunit 1ps;
  timeprecision 1ps;

  localparam real SPECTRUM_PS = 5120000.0;

  tb_lane u_lane ();

  // The reset request is one control clock long, as the register port gives
  // it. The port stays forced afterwards, since a release would not bring back
  // the constant that drives it.
  logic [5:0] request = '0;

  task automatic pulse(int bit_number, longint spectrum, string side);
    #(origin_ps + real'(spectrum - start) * SPECTRUM_PS - $realtime);
    @(posedge u_lane.clk_ctrl);
    request[bit_number] = 1'b1;
    force u_lane.u_clocks.soft_reset = request;
    @(posedge u_lane.clk_ctrl);
    request[bit_number] = 1'b0;
    force u_lane.u_clocks.soft_reset = request;
    $display("%s lanes reset at %0.3f us", side, $realtime / 1.0e6);
  endtask

  initial begin
    longint left;
    longint right;
    bit has_left;
    bit has_right;
    has_left = $value$plusargs("reset_left=%d", left);
    has_right = $value$plusargs("reset_right=%d", right);
    wait (go);
    fork
      if (has_left) pulse(2, left, "left");
      if (has_right) pulse(3, right, "right");
    join
  end

endmodule
