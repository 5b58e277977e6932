// SEC-DED unit testbench
module secded_tb;

  logic [63:0] data;
  logic [7:0]  check;
  logic [71:0] codeword;
  logic [71:0] received;
  logic [7:0]  syndrome;
  logic [63:0] corrected;
  logic        single_error;
  logic        double_error;
  int          errors;
  int          singles;
  int          doubles;

  hkc_secded_encode u_encode (
    .data(data),
    .check(check)
  );

  hkc_secded_syndrome u_syndrome (
    .data(received[63:0]),
    .check(received[71:64]),
    .syndrome(syndrome)
  );

  hkc_secded_correct u_correct (
    .data(received[63:0]),
    .syndrome(syndrome),
    .corrected(corrected),
    .single_error(single_error),
    .double_error(double_error)
  );

  // apply one received word and let the logic settle
  task automatic apply(input logic [71:0] word);
    received = word;
    #1;
  endtask

  task automatic expect_clean();
    if (syndrome != 8'd0 || single_error || double_error || corrected != data) begin
      $display("FAIL clean word %h: syndrome %h single %0d double %0d", codeword, syndrome, single_error, double_error);
      errors++;
    end
  endtask

  task automatic expect_single(input int position);
    if (!single_error || double_error || corrected != data) begin
      $display("FAIL single error at bit %0d of %h: syndrome %h single %0d double %0d corrected %h",
               position, codeword, syndrome, single_error, double_error, corrected);
      errors++;
    end
    singles++;
  endtask

  task automatic expect_double(input int first, input int second);
    if (single_error || !double_error) begin
      $display("FAIL double error at bits %0d and %0d of %h: syndrome %h single %0d double %0d",
               first, second, codeword, syndrome, single_error, double_error);
      errors++;
    end
    doubles++;
  endtask

  initial begin
    logic [63:0] samples [8];

    errors = 0;
    singles = 0;
    doubles = 0;
    samples[0] = 64'd0;
    samples[1] = '1;
    samples[2] = 64'h5555_5555_5555_5555;
    samples[3] = 64'h0123_4567_89ab_cdef;
    for (int index = 4; index < 8; index++) begin
      samples[index] = {$urandom(), $urandom()};
    end

    for (int index = 0; index < 8; index++) begin
      data = samples[index];
      #1;
      codeword = {check, data};
      $display("word %0d: data %h check %h", index, data, check);

      // clean word
      apply(codeword);
      expect_clean();

      // every single-bit error
      for (int first = 0; first < 72; first++) begin
        apply(codeword ^ (72'd1 << first));
        expect_single(first);
      end

      // every double error on four of the words, a random sample on the rest
      if (index < 4) begin
        for (int first = 0; first < 72; first++) begin
          for (int second = first + 1; second < 72; second++) begin
            apply(codeword ^ (72'd1 << first) ^ (72'd1 << second));
            expect_double(first, second);
          end
        end
      end else begin
        for (int trial = 0; trial < 500; trial++) begin
          int first;
          int second;
          first = $urandom_range(71, 0);
          second = (first + $urandom_range(71, 1)) % 72;
          apply(codeword ^ (72'd1 << first) ^ (72'd1 << second));
          expect_double(first, second);
        end
      end
    end

    $display("checked %0d single and %0d double errors, %0d mismatches", singles, doubles, errors);
    if (errors == 0) begin
      $display("PASS secded");
    end else begin
      $display("FAIL secded");
      $fatal(1);
    end
    $finish;
  end

endmodule
