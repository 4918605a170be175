// Event counter with sixteen inputs: every event counted once and the Gray count changing one bit at a time
module tb_event_counter;
  logic clk = 0;
  logic [15:0] events = 0;
  logic [16:0] g;
  event_counter #(.N(16)) dut (.clk, .events, .count_gray(g));
  always #5 clk = !clk;
  int total = 0, bad = 0;
  logic [16:0] last;
  function automatic logic [16:0] bin(input logic [16:0] x);
    logic [16:0] b; b[16] = x[16]; for (int k = 15; k >= 0; k--) b[k] = b[k+1] ^ x[k]; return b;
  endfunction
  initial begin
    repeat (3) @(posedge clk);
    last = 0;
    for (int i = 0; i < 20000; i++) begin
      @(negedge clk);
      events = ($urandom % 8 == 0) ? 16'($urandom) & 16'($urandom) : 16'h0;
      total += $countones(events);
      @(posedge clk); #1;
      if ($countones(g ^ last) > 1) bad++;
      last = g;
    end
    events = 0;
    repeat (600) begin @(posedge clk); #1; if ($countones(g ^ last) > 1) bad++; last = g; end
    $display("total %0d counted %0d multi-bit steps %0d", total, bin(g), bad);
    if (bin(g) != 17'(total) || bad != 0) $fatal(1, "FAIL");
    $display("PASS event_counter_gray");
    $finish;
  end
endmodule
