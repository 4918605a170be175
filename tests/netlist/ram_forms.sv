// The block RAM forms of the design, synthesized alone to check the DP16KD model
module ram_forms (
  input  logic        clk_a,
  input  logic        clk_b,

  // corner bank: one clock, 9-bit ports
  input  logic        bank_write,
  input  logic [10:0] bank_write_address,
  input  logic [71:0] bank_write_data,
  input  logic        bank_read,
  input  logic [10:0] bank_read_address,
  output logic [71:0] bank_read_data,

  // lane store and plane FIFO: write on clk_a, read on clk_b, 36-bit ports
  input  logic        store_write,
  input  logic [8:0]  store_write_address,
  input  logic [71:0] store_write_data,
  input  logic        store_read,
  input  logic [8:0]  store_read_address,
  output logic [71:0] store_read_data,

  // slot table: 18-bit lanes written alone, a read cleared by a synchronous reset
  input  logic [3:0]  table_write_enable,
  input  logic [3:0]  table_write_address,
  input  logic [71:0] table_write_data,
  input  logic        table_read,
  input  logic        table_clear,
  input  logic [3:0]  table_read_address,
  output logic [71:0] table_read_data
);

  corner_bank u_bank (
    .clk(clk_a),
    .write(bank_write),
    .write_address(bank_write_address),
    .write_data(bank_write_data),
    .read(bank_read),
    .read_address(bank_read_address),
    .read_data(bank_read_data)
  );

  logic [71:0] store [512];

  always_ff @(posedge clk_a)
    if (store_write) store[store_write_address] <= store_write_data;

  always_ff @(posedge clk_b)
    if (store_read) store_read_data <= store[store_read_address];

  (* ram_style = "block" *) logic [71:0] table_memory [16];

  always_ff @(posedge clk_a)
    for (int p = 0; p < 4; p++)
      if (table_write_enable[p]) table_memory[table_write_address][18 * p +: 18] <= table_write_data[18 * p +: 18];

  always_ff @(posedge clk_a)
    if (table_read && table_clear) table_read_data <= '0;
    else if (table_read) table_read_data <= table_memory[table_read_address];

endmodule
