// One copy of the channel table: write/add flags and ended marks in LUT RAM
(* keep_hierarchy *)
module sram_table (
  input  logic       clk,
  input  logic [3:0] read_address,
  output logic [7:0] read_data,
  input  logic       write,
  input  logic [3:0] write_address,
  input  logic [7:0] write_data
);

  (* ram_style = "distributed" *)
  logic [7:0] memory [16];

  // configuration clears the flags and the ended marks, which a reset keeps
  initial for (int k = 0; k < 16; k++) memory[k] = '0;

  always_ff @(posedge clk)
    if (write) memory[write_address] <= write_data;

  assign read_data = memory[read_address];

endmodule
