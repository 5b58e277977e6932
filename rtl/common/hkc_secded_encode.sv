// SEC-DED check bits
module hkc_secded_encode (
  input  logic [63:0] data,
  output logic [7:0]  check
);

  // Hsiao (72,64) rows: the 56 weight-3 columns in lexical order, then the
  // eight rotations of 8'b0001_1111, so every row holds 26 data bits
  localparam logic [63:0] ROW_MASK [8] = '{
    64'hf1000000001fffff,
    64'he300000fffe0003f,
    64'hc7003ff003e007c1,
    64'h8f0fc0f03c207842,
    64'h1f71c711c4438884,
    64'h3eb65926488c9108,
    64'h7cdaaa4a91152210,
    64'hf8ed348d221a4420
  };

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      check[row] = ^(data & ROW_MASK[row]);
    end
  end

endmodule
