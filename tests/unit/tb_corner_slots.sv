// Slot records of one write group: sets, releases, the sweep, and bit errors
// planted in the block RAM rows
module tb_corner_slots;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       accepting = 1'b0;
  logic       deciding = 1'b0;
  logic       set = 1'b0;
  logic [1:0] set_lane = '0;
  logic [4:0] set_slot = '0;
  logic [7:0] set_clamped = '0;
  logic       release_valid = 1'b0;
  logic [4:0] release_slot = '0;
  logic       read = 1'b0;
  logic [4:0] read_slot = '0;
  logic [3:0] slot_valid;
  logic [7:0] slot_clamped [4];
  logic [3:0] slot_corrected;
  logic [3:0] slot_uncorrectable;

  corner_slots dut (.*);

  always #5 clk = ~clk;

  int errors = 0;
  int checks = 0;

  // records as the testbench expects them, by slot and lane
  logic       expect_valid [32][4];
  logic [7:0] expect_clamped [32][4];

  task automatic fail(string what);
    errors++;
    if (errors <= 20) $display("FAIL %s", what);
  endtask

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic put(int slot, int lane, int clamped);
    deciding = 1'b1;
    set = 1'b1;
    set_slot = 5'(slot);
    set_lane = 2'(lane);
    set_clamped = 8'(clamped);
    step();
    deciding = 1'b0;
    set = 1'b0;
    expect_valid[slot][lane] = 1'b1;
    expect_clamped[slot][lane] = 8'(clamped);
  endtask

  task automatic free(int slot);
    release_valid = 1'b1;
    release_slot = 5'(slot);
    step();
    release_valid = 1'b0;
    for (int lane = 0; lane < 4; lane++) expect_valid[slot][lane] = 1'b0;
  endtask

  // The outputs hold the decoded row from the third edge after the read.
  task automatic fetch(int slot);
    read = 1'b1;
    read_slot = 5'(slot);
    step();
    read = 1'b0;
    repeat (2) step();
  endtask

  task automatic expect_row(int slot, logic [3:0] corrected, logic [3:0] uncorrectable, string what);
    fetch(slot);
    checks++;
    for (int lane = 0; lane < 4; lane++) begin
      logic want_valid;
      want_valid = expect_valid[slot][lane] && !uncorrectable[lane];
      if (slot_valid[lane] !== want_valid)
        fail($sformatf("%s: slot %0d lane %0d valid %b, expected %b", what, slot, lane, slot_valid[lane],
                       want_valid));
      if (want_valid && slot_clamped[lane] !== expect_clamped[slot][lane])
        fail($sformatf("%s: slot %0d lane %0d clamped %0d, expected %0d", what, slot, lane, slot_clamped[lane],
                       expect_clamped[slot][lane]));
    end
    if (slot_corrected !== corrected || slot_uncorrectable !== uncorrectable)
      fail($sformatf("%s: slot %0d corrected %b uncorrectable %b, expected %b %b", what, slot, slot_corrected,
                     slot_uncorrectable, corrected, uncorrectable));
  endtask

  // bit of a record in its half's block RAM row
  task automatic flip(int slot, int lane, int bit_index);
    int row;
    row = slot % 16;
    if (slot < 16) dut.g_half[0].memory[row][18 * lane + bit_index] ^= 1'b1;
    else dut.g_half[1].memory[row][18 * lane + bit_index] ^= 1'b1;
  endtask

  initial begin
    foreach (expect_valid[s, l]) begin
      expect_valid[s][l] = 1'b0;
      expect_clamped[s][l] = '0;
    end

    // the sweep clears both halves while the timebase does not run
    repeat (3) step();
    rst_n = 1'b1;
    repeat (20) step();
    accepting = 1'b1;
    step();
    for (int slot = 0; slot < 32; slot++) expect_row(slot, 4'd0, 4'd0, "after the sweep");

    // one record of every lane in a few slots of both halves
    put(3, 0, 17);
    put(3, 2, 128);
    put(19, 1, 5);
    put(19, 3, 255);
    put(7, 3, 0);
    put(30, 0, 99);
    repeat (2) step();
    foreach (expect_valid[s]) expect_row(s, 4'd0, 4'd0, "after the sets");

    // a release keeps a set of its own row in the same cycle
    release_valid = 1'b1;
    release_slot = 5'd3;
    deciding = 1'b1;
    set = 1'b1;
    set_slot = 5'd3;
    set_lane = 2'd1;
    set_clamped = 8'd42;
    step();
    release_valid = 1'b0;
    deciding = 1'b0;
    set = 1'b0;
    for (int lane = 0; lane < 4; lane++) expect_valid[3][lane] = 1'b0;
    expect_valid[3][1] = 1'b1;
    expect_clamped[3][1] = 8'd42;
    repeat (2) step();
    expect_row(3, 4'd0, 4'd0, "release with a set");

    // a release waits while a set of another row takes the port
    release_valid = 1'b1;
    release_slot = 5'd19;
    deciding = 1'b1;
    set = 1'b1;
    set_slot = 5'd20;
    set_lane = 2'd2;
    set_clamped = 8'd7;
    step();
    release_valid = 1'b0;
    set_slot = 5'd21;
    step();
    deciding = 1'b0;
    set = 1'b0;
    for (int lane = 0; lane < 4; lane++) expect_valid[19][lane] = 1'b0;
    expect_valid[20][2] = 1'b1;
    expect_clamped[20][2] = 8'd7;
    expect_valid[21][2] = 1'b1;
    expect_clamped[21][2] = 8'd7;
    repeat (3) step();
    for (int slot = 19; slot <= 21; slot++) expect_row(slot, 4'd0, 4'd0, "release after two sets");

    // every single error of every record is corrected, in both halves, and
    // every double error is flagged and reads as a missing frame
    put(9, 0, 200);
    put(9, 1, 1);
    put(9, 2, 77);
    put(9, 3, 128);
    put(25, 0, 3);
    put(25, 2, 64);
    repeat (2) step();
    foreach (expect_valid[s]) expect_row(s, 4'd0, 4'd0, "before the planted errors");
    for (int slot = 9; slot <= 25; slot += 16)
      for (int lane = 0; lane < 4; lane++)
        for (int i = 0; i < 14; i++) begin
          flip(slot, lane, i);
          expect_row(slot, 4'd1 << lane, 4'd0, $sformatf("lane %0d bit %0d", lane, i));
          for (int j = i + 1; j < 14; j++) begin
            flip(slot, lane, j);
            expect_row(slot, 4'd0, 4'd1 << lane, $sformatf("lane %0d bits %0d and %0d", lane, i, j));
            flip(slot, lane, j);
          end
          flip(slot, lane, i);
        end

    // a release rewrites the row with a good code
    flip(9, 1, 4);
    flip(9, 1, 11);
    free(9);
    repeat (2) step();
    expect_row(9, 4'd0, 4'd0, "released after a double error");

    // errors in two records of one row are told apart
    flip(25, 0, 8);
    flip(25, 2, 0);
    flip(25, 2, 13);
    expect_row(25, 4'b0001, 4'b0100, "errors in two records");

    // the sweep rewrites every row when the timebase stops
    accepting = 1'b0;
    repeat (17) step();
    accepting = 1'b1;
    foreach (expect_valid[s, l]) expect_valid[s][l] = 1'b0;
    repeat (2) step();
    for (int slot = 0; slot < 32; slot++) expect_row(slot, 4'd0, 4'd0, "after a stop");

    if (errors != 0) $fatal(1, "corner_slots_records: %0d failures in %0d checks", errors, checks);
    $display("PASS corner_slots_records: %0d checks", checks);
    $finish;
  end

endmodule
