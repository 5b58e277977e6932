// Response merge of one port
module hkc_response_merge
  import hkc_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic [NUM_BANKS-1:0]             head_valid,
  input  logic [NUM_BANKS-1:0][RSP_BITS-1:0] head_data,
  output logic [NUM_BANKS-1:0]             take,

  output logic [NUM_BANKS-1:0]             merge_grant,

  output logic                             rsp_valid,
  output logic [RSP_BITS-1:0]              rsp_data,

  output logic                             empty
);

  logic [NUM_BANKS-1:0] grant;
  logic                 merge_valid;
  logic [RSP_BITS-1:0]  selected;
  logic [RSP_BITS-1:0]  merge_data;

  // pick one bank a cycle
  hkc_round_robin #(
    .WIDTH(NUM_BANKS)
  ) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(head_valid),
    .advance(1'b1),
    .grant(grant)
  );

  assign take = grant;

  always_comb begin
    selected = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      selected = selected | (head_data[b] & {RSP_BITS{grant[b]}});
    end
  end

  // Keep the winner one-hot in the merge register. Each bank's bit then goes straight from this flop to
  // the acknowledgment landings in the south band.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      merge_grant <= '0;
      rsp_valid <= 1'b0;
    end else begin
      merge_valid <= grant != '0;
      merge_grant <= grant;
      rsp_valid <= merge_valid;
    end
    merge_data <= selected;
    rsp_data <= merge_data;
  end

  assign empty = !merge_valid && !rsp_valid;

endmodule
