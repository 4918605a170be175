// Slot state of one write group: the valid bit and clamped-part count of each
// antenna and slot, as four 9-bit bytes of a block RAM row, one block RAM for
// each half of the slots. A set writes its own byte. A release writes the valid
// bits of its row to zero, keeping a set of that row in the same cycle, and
// waits while a set of another row of its half takes the write port. While the
// timebase does not run, a sweep clears every row.
module corner_slots (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       accepting,

  input  logic       deciding,
  input  logic       set,
  input  logic [1:0] set_lane,
  input  logic [4:0] set_slot,
  input  logic [7:0] set_clamped,
  input  logic       release_valid,
  input  logic [4:0] release_slot,

  input  logic       read,
  input  logic [4:0] read_slot,
  output logic [3:0] slot_valid,
  output logic [7:0] slot_clamped [4]
);

  // The timebase stops for at least 17 cycles, and the sweep clears the 16
  // rows of both halves in 16.
  logic [3:0] sweep;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) sweep <= '0;
    else if (!accepting) sweep <= sweep + 4'd1;

  logic [3:0] set_bytes;

  assign set_bytes = set ? 4'd1 << set_lane : 4'd0;

  // A count is only used with its valid bit, so the clamped field is written
  // with every write.
  logic [35:0] read_data [2];

  for (genvar h = 0; h < 2; h++) begin : g_half
    // A row is never written in the cycle of its read.
    (* ram_style = "block", no_rw_check *) logic [35:0] memory [16];

    logic       deciding_here;
    logic       set_here;
    logic       release_here;
    logic       pending;
    logic [3:0] pending_slot;
    logic       clear_due;
    logic [3:0] clear_slot;
    logic       clear_now;
    logic [3:0] address;
    logic [3:0] enable;
    logic [3:0] valid;
    logic [35:0] data;
    logic [35:0] row;

    // A decision that may set takes the port from a release even when it
    // refuses, so the port's address never waits for the decision itself.
    assign deciding_here = deciding && set_slot[4] == 1'(h);
    assign set_here = set && set_slot[4] == 1'(h);
    assign release_here = release_valid && release_slot[4] == 1'(h);
    assign clear_due = release_here || pending;
    assign clear_slot = release_here ? release_slot[3:0] : pending_slot;
    assign clear_now = clear_due && (!deciding_here || set_slot[3:0] == clear_slot);

    always_comb
      if (!accepting) begin
        address = sweep;
        enable = 4'b1111;
        valid = 4'd0;
      end else if (clear_now) begin
        address = clear_slot;
        enable = 4'b1111;
        valid = set_here ? set_bytes : 4'd0;
      end else begin
        address = set_slot[3:0];
        enable = set_here ? set_bytes : 4'd0;
        valid = 4'b1111;
      end

    for (genvar p = 0; p < 4; p++) begin : g_byte
      assign data[9 * p +: 9] = {valid[p], set_clamped};
    end

    // Decisions come from one lane a cycle and never from one lane in two
    // turns running, so a release waits at most four cycles, well before the
    // next.
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) pending <= 1'b0;
      else pending <= accepting && clear_due && !clear_now;

    always_ff @(posedge clk) pending_slot <= clear_slot;

    always_ff @(posedge clk)
      for (int p = 0; p < 4; p++)
        if (enable[p]) memory[address][9 * p +: 9] <= data[9 * p +: 9];

    // The other half's row reads as zeros, through the output reset.
    always_ff @(posedge clk)
      if (read && read_slot[4] != 1'(h)) row <= '0;
      else if (read) row <= memory[read_slot[3:0]];

    assign read_data[h] = row;
  end

  // rows held between reads
  for (genvar p = 0; p < 4; p++) begin : g_lane
    assign slot_valid[p] = read_data[0][9 * p + 8] | read_data[1][9 * p + 8];
    assign slot_clamped[p] = read_data[0][9 * p +: 8] | read_data[1][9 * p +: 8];
  end

endmodule
