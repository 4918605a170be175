// (14,9) encoder and decoder against the code as the unit document defines it
module tb_secded14;

  logic [8:0]  data_in;
  logic [13:0] code;
  logic [13:0] received;
  logic [8:0]  data_out;
  logic corrected, uncorrectable;

  int errors = 0;
  int checks = 0;

  secded14_enc u_enc (.data(data_in), .code);
  secded14_dec u_dec (.code(received), .data(data_out), .corrected, .uncorrectable);

  task automatic fail(string what);
    errors++;
    if (errors <= 20) $display("FAIL %s", what);
  endtask

  // weight-3 values in increasing order
  logic [4:0] column [9];

  function automatic logic [4:0] check_bits(logic [8:0] data);
    logic [4:0] check = '0;
    for (int j = 0; j < 9; j++)
      if (data[j]) check ^= column[j];
    return check;
  endfunction

  task automatic expect_decode(logic [13:0] word, logic [8:0] data, logic want_corrected,
                               logic want_uncorrectable, string what);
    received = word;
    #1;
    checks++;
    if (corrected !== want_corrected || uncorrectable !== want_uncorrectable || data_out !== data)
      fail($sformatf("%s: code %04h gives data %03h corrected %b uncorrectable %b, expected %03h %b %b",
                     what, word, data_out, corrected, uncorrectable, data, want_corrected, want_uncorrectable));
  endtask

  initial begin
    int n;

    n = 0;
    for (int value = 0; value < 32; value++)
      if ($countones(5'(value)) == 3 && n < 9) begin
        column[n] = 5'(value);
        n++;
      end

    // every data word, clean, with every single and every double error
    for (int w = 0; w < 512; w++) begin
      logic [13:0] good;
      data_in = 9'(w);
      good = {check_bits(data_in), data_in};
      #1;
      checks++;
      if (code !== good)
        fail($sformatf("encode %03h gives %04h, expected %04h", data_in, code, good));
      expect_decode(good, data_in, 1'b0, 1'b0, "clean");
      for (int i = 0; i < 14; i++) begin
        expect_decode(good ^ 14'(1) << i, data_in, 1'b1, 1'b0, $sformatf("bit %0d", i));
        for (int j = i + 1; j < 14; j++)
          expect_decode(good ^ 14'(1) << i ^ 14'(1) << j, 9'(good ^ 14'(1) << i ^ 14'(1) << j),
                        1'b0, 1'b1, $sformatf("bits %0d and %0d", i, j));
      end
    end

    if (errors != 0) $fatal(1, "secded14_exhaustive: %0d failures in %0d checks", errors, checks);
    $display("PASS secded14_exhaustive: %0d checks", checks);
    $finish;
  end

endmodule
