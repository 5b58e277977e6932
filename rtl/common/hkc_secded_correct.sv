// SEC-DED correction
module hkc_secded_correct (
  input  logic [63:0] data,
  input  logic [7:0]  syndrome,
  output logic [63:0] corrected,
  output logic        single_error,
  output logic        double_error
);

  // data columns of the parity-check matrix, data bit 0 first
  localparam logic [7:0] COLUMN [64] = '{
    8'h07, 8'h0b, 8'h13, 8'h23, 8'h43, 8'h83, 8'h0d, 8'h15,
    8'h25, 8'h45, 8'h85, 8'h19, 8'h29, 8'h49, 8'h89, 8'h31,
    8'h51, 8'h91, 8'h61, 8'ha1, 8'hc1, 8'h0e, 8'h16, 8'h26,
    8'h46, 8'h86, 8'h1a, 8'h2a, 8'h4a, 8'h8a, 8'h32, 8'h52,
    8'h92, 8'h62, 8'ha2, 8'hc2, 8'h1c, 8'h2c, 8'h4c, 8'h8c,
    8'h34, 8'h54, 8'h94, 8'h64, 8'ha4, 8'hc4, 8'h38, 8'h58,
    8'h98, 8'h68, 8'ha8, 8'hc8, 8'h70, 8'hb0, 8'hd0, 8'he0,
    8'h1f, 8'h3e, 8'h7c, 8'hf8, 8'hf1, 8'he3, 8'hc7, 8'h8f
  };

  logic [63:0] flip;
  logic        check_hit;

  // decode the syndrome to a data bit
  always_comb begin
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      flip[bit_index] = syndrome == COLUMN[bit_index];
    end
  end

  // flag a check-bit error, whose syndrome has weight one
  always_comb begin
    check_hit = 1'b0;
    for (int row = 0; row < 8; row++) begin
      check_hit = check_hit | (syndrome == 8'(1 << row));
    end
  end

  assign corrected = data ^ flip;

  // Any other nonzero syndrome is uncorrectable. Weight-5 and weight-7
  // patterns outside the matrix come from three or more errors.
  assign single_error = (|flip) | check_hit;
  assign double_error = (|syndrome) & ~single_error;

endmodule
