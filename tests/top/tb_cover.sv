// Coverage runs of the top-level testbench: a wall-clock stop and a coverage file on every exit
module tb_cover;

  timeunit 1ps;
  timeprecision 1ps;

  import "DPI-C" function void cover_on_exit();
  import "DPI-C" function real wall_seconds();

  localparam real POLL_PS = 100.0e6;

  tb_top u_tb ();

  // The simulator writes coverage only after a $finish, so a failing
  // check's $fatal or a killed run would lose the whole run. We register a
  // write on exit and end the run ourselves at the wall-clock limit.
  initial begin
    real limit_s;
    cover_on_exit();
    if ($value$plusargs("wall_limit_s=%f", limit_s)) forever begin
      #(POLL_PS);
      if (wall_seconds() >= limit_s) begin
        $display("WALL LIMIT of %0.0f s at %0.3f ms", limit_s, $realtime / 1.0e9);
        $display("simulated %0.3f ms", $realtime / 1.0e9);
        $fflush();
        $finish;
      end
    end
  end

endmodule
