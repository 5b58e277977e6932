// SEC-DED syndrome
module hkc_secded_syndrome (
  input  logic [63:0] data,
  input  logic [7:0]  check,
  output logic [7:0]  syndrome
);

  logic [7:0] expected;

  hkc_secded_encode u_encode (
    .data(data),
    .check(expected)
  );

  assign syndrome = expected ^ check;

endmodule
