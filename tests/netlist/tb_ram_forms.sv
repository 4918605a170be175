// The block RAM forms as RTL and as a netlist on the DP16KD model, driven alike and compared every cycle
module tb_ram_forms;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CYCLES = 200_000;

  logic clk_a = 1'b0;
  logic clk_b = 1'b0;

  // The rising edges never meet, so a write and a read on the two clocks come in a fixed order.
  always #5000 clk_a = !clk_a;
  always #3700 clk_b = !clk_b;

  logic        bank_write, bank_read;
  logic [10:0] bank_write_address, bank_read_address;
  logic [71:0] bank_write_data;
  logic        store_write, store_read;
  logic [8:0]  store_write_address, store_read_address;
  logic [71:0] store_write_data;
  logic [3:0]  table_write_enable;
  logic [3:0]  table_write_address, table_read_address;
  logic [71:0] table_write_data;
  logic        table_read, table_clear;

  logic [71:0] bank_rtl, bank_netlist, store_rtl, store_netlist, table_rtl, table_netlist;

  ram_forms u_rtl (
    .clk_a, .clk_b,
    .bank_write, .bank_write_address, .bank_write_data, .bank_read, .bank_read_address, .bank_read_data(bank_rtl),
    .store_write, .store_write_address, .store_write_data, .store_read, .store_read_address, .store_read_data(store_rtl),
    .table_write_enable, .table_write_address, .table_write_data, .table_read, .table_clear, .table_read_address,
    .table_read_data(table_rtl)
  );

  netlist_ram_forms u_netlist (
    .clk_a, .clk_b,
    .bank_write, .bank_write_address, .bank_write_data, .bank_read, .bank_read_address,
    .bank_read_data(bank_netlist),
    .store_write, .store_write_address, .store_write_data, .store_read, .store_read_address,
    .store_read_data(store_netlist),
    .table_write_enable, .table_write_address, .table_write_data, .table_read, .table_clear, .table_read_address,
    .table_read_data(table_netlist)
  );

  function automatic logic [71:0] random72();
    return {8'($urandom), $urandom, $urandom};
  endfunction

  // The bank takes 256 of its addresses, spread over the whole range, so that
  // words are read back often.
  function automatic logic [10:0] bank_address();
    return {3'($urandom), 3'd0, 5'($urandom)};
  endfunction

  always @(posedge clk_a) begin
    bank_write <= 1'($urandom);
    bank_write_address <= bank_address();
    bank_write_data <= random72();
    bank_read <= 1'($urandom);
    bank_read_address <= bank_address();
    store_write <= 1'($urandom);
    store_write_address <= 9'($urandom);
    store_write_data <= random72();
    table_write_enable <= 4'($urandom);
    table_write_address <= 4'($urandom);
    table_write_data <= random72();
    table_read <= 1'($urandom);
    table_clear <= $urandom_range(0, 7) == 0;
    table_read_address <= 4'($urandom);
  end

  always @(posedge clk_b) begin
    store_read <= $urandom_range(0, 3) != 0;
    store_read_address <= 9'($urandom);
  end

  // The words are compared half a cycle after each edge. A bank read of the
  // word being written may return either value, until the next read.
  int   compared [3];
  int   differences [3];
  logic bank_collided;

  always @(posedge clk_a)
    if (bank_read) bank_collided <= bank_write && bank_read_address == bank_write_address;

  function automatic void compare(int form, string name, logic [71:0] rtl, logic [71:0] netlist);
    compared[form]++;
    if (rtl !== netlist) begin
      differences[form]++;
      if (differences[form] <= 5)
        $display("%s at %0.1f ns: RTL %018x, netlist %018x", name, $realtime / 1.0e3, rtl, netlist);
    end
  endfunction

  always @(negedge clk_a) begin
    if (!bank_collided) compare(0, "bank", bank_rtl, bank_netlist);
    compare(2, "table", table_rtl, table_netlist);
  end

  always @(negedge clk_b) compare(1, "store", store_rtl, store_netlist);

  initial begin
    repeat (CYCLES) @(posedge clk_a);
    $display("bank: %0d words compared, %0d differ", compared[0], differences[0]);
    $display("store: %0d words compared, %0d differ", compared[1], differences[1]);
    $display("table: %0d words compared, %0d differ", compared[2], differences[2]);
    if (differences[0] + differences[1] + differences[2] != 0) $fatal(1, "FAIL");
    if (compared[0] == 0 || compared[1] == 0 || compared[2] == 0) $fatal(1, "FAIL, a form never compared");
    $display("PASS");
    $finish;
  end

endmodule
