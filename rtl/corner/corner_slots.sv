// Slot records of one write group: the valid bit and clamped-part count of each
// antenna and slot, each as a (14,9) codeword in 18 bits of a block RAM row, one
// row of four records per spectrum and one block RAM pair for each half of the
// slots. A set writes its own record. A release writes its row with the valid
// bits cleared, keeping a set of that row in the same cycle, and waits while a
// set of another row of its half takes the write port. While the timebase does
// not run, a sweep clears every row. Writes go through a register and reads
// start a cycle after the issue, so both keep their order against the slot
// check. The syndrome of the row read is registered, and the corrected records
// hold from the third cycle after the issue to the next read's.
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
  output logic [7:0] slot_clamped [4],
  output logic [3:0] slot_corrected,
  output logic [3:0] slot_uncorrectable
);

  // The timebase stops for at least 17 cycles, and the sweep clears the 16
  // rows of both halves in 16.
  logic [3:0] sweep;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) sweep <= '0;
    else if (!accepting) sweep <= sweep + 4'd1;

  logic [3:0] set_records;

  assign set_records = set ? 4'd1 << set_lane : 4'd0;

  // A count is only used with its valid bit, so the clamped field is written
  // with every write, and a cleared record is a codeword too. The records are
  // encoded behind the write register, which both halves share for the count.
  logic [7:0]  write_clamped;
  logic [13:0] code_clear;
  logic [13:0] code_set;

  always_ff @(posedge clk) write_clamped <= set_clamped;

  secded14_enc u_encode_clear (.data({1'b0, write_clamped}), .code(code_clear));
  secded14_enc u_encode_set (.data({1'b1, write_clamped}), .code(code_set));

  // read a cycle after the issue
  logic       read_late;
  logic [4:0] read_slot_late;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) read_late <= 1'b0;
    else read_late <= read;

  always_ff @(posedge clk) read_slot_late <= read_slot;

  logic [71:0] read_data [2];

  for (genvar h = 0; h < 2; h++) begin : g_half
    // A row is never written in the cycle of its read.
    (* ram_style = "block", no_rw_check *) logic [71:0] memory [16];

    logic        deciding_here;
    logic        set_here;
    logic        release_here;
    logic        pending;
    logic [3:0]  pending_slot;
    logic        clear_due;
    logic [3:0]  clear_slot;
    logic        clear_now;
    logic [3:0]  address;
    logic [3:0]  enable;
    logic [3:0]  valid;
    logic [3:0]  write_address;
    logic [3:0]  write_enable;
    logic [3:0]  write_valid;
    logic [71:0] write_data;
    logic [71:0] row;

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
        valid = set_here ? set_records : 4'd0;
      end else begin
        address = set_slot[3:0];
        enable = set_here ? set_records : 4'd0;
        valid = 4'b1111;
      end

    // Decisions come from one lane a cycle and never from one lane in two
    // turns running, so a release waits at most four cycles, well before the
    // next.
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) pending <= 1'b0;
      else pending <= accepting && clear_due && !clear_now;

    always_ff @(posedge clk) pending_slot <= clear_slot;

    // write register
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) write_enable <= '0;
      else write_enable <= enable;

    always_ff @(posedge clk) begin
      write_address <= address;
      write_valid <= valid;
    end

    for (genvar p = 0; p < 4; p++) begin : g_record
      assign write_data[18 * p +: 18] = {4'd0, write_valid[p] ? code_set : code_clear};
    end

    always_ff @(posedge clk)
      for (int p = 0; p < 4; p++)
        if (write_enable[p]) memory[write_address][18 * p +: 18] <= write_data[18 * p +: 18];

    // The other half's row reads as zeros, a codeword, through the output reset.
    always_ff @(posedge clk)
      if (read_late && read_slot_late[4] != 1'(h)) row <= '0;
      else if (read_late) row <= memory[read_slot_late[3:0]];

    assign read_data[h] = row;
  end

  // columns of the check matrix, as the unit document defines them
  function automatic logic [44:0] columns();
    logic [44:0] result;
    int n;
    result = '0;
    n = 0;
    for (int value = 1; value < 32; value++)
      if ($countones(value) == 3 && n < 9) begin
        result[5 * n +: 5] = 5'(value);
        n++;
      end
    return result;
  endfunction

  // column j in bits 5j + 4 to 5j
  localparam logic [44:0] COLUMN = columns();

  // Syndrome of the rows held between reads, then the correction. The block
  // RAM's output comes late, so each half's syndrome is registered on its own
  // and the two are added behind the register. The other half's row is zero,
  // whose syndrome is zero.
  for (genvar p = 0; p < 4; p++) begin : g_lane
    logic [8:0]  fetched;
    logic [8:0]  held;
    logic [4:0]  syndrome;
    logic [8:0]  flip;
    logic [8:0]  record;
    logic        corrected;
    logic        uncorrectable;

    assign fetched = read_data[0][18 * p +: 9] | read_data[1][18 * p +: 9];

    for (genvar h = 0; h < 2; h++) begin : g_half
      // verilator lint_off UNUSEDSIGNAL
      // only the check bits of the encoder are used
      logic [13:0] recoded;
      // verilator lint_on UNUSEDSIGNAL
      logic [4:0]  part;

      secded14_enc u_check (.data(read_data[h][18 * p +: 9]), .code(recoded));

      always_ff @(posedge clk) part <= recoded[13:9] ^ read_data[h][18 * p + 9 +: 5];
    end

    always_ff @(posedge clk) held <= fetched;

    assign syndrome = g_half[0].part ^ g_half[1].part;

    always_comb
      for (int j = 0; j < 9; j++) flip[j] = syndrome == COLUMN[5 * j +: 5];

    assign record = held ^ flip;
    assign corrected = |flip || $countones(syndrome) == 1;
    assign uncorrectable = syndrome != '0 && !corrected;

    // a record beyond correction reads as a missing frame
    assign slot_valid[p] = record[8] && !uncorrectable;
    assign slot_clamped[p] = record[7:0];
    assign slot_corrected[p] = corrected;
    assign slot_uncorrectable[p] = uncorrectable;
  end

endmodule
