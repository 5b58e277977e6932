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

  output logic                             merge_valid,
  output logic [2:0]                       merge_bank,

  output logic                             rsp_valid,
  output logic [RSP_BITS-1:0]              rsp_data,

  output logic                             empty
);

  logic [NUM_BANKS-1:0] grant;
  logic [RSP_BITS-1:0]  selected;
  logic [2:0]           selected_bank;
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
    selected_bank = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      selected = selected | (head_data[b] & {RSP_BITS{grant[b]}});
      selected_bank = selected_bank | (3'(b) & {3{grant[b]}});
    end
  end

  // load the merge register, then the port output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      merge_valid <= grant != '0;
      rsp_valid <= merge_valid;
    end
    merge_bank <= selected_bank;
    merge_data <= selected;
    rsp_data <= merge_data;
  end

  assign empty = !merge_valid && !rsp_valid;

endmodule
