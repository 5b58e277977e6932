// Acknowledgment merge and output register
module hkc_ack_merge
  import hkc_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic [NUM_BANKS-1:0]               head_valid,
  input  logic [NUM_BANKS-1:0][ACK_BITS-1:0] head_data,
  output logic [NUM_BANKS-1:0]               take,

  output logic                               lease_ack_valid,
  input  logic                               lease_ack_ready,
  output logic [ACK_BITS-1:0]                lease_ack_data,

  output logic                               empty
);

  logic                 output_free;
  logic [NUM_BANKS-1:0] grant;
  logic [ACK_BITS-1:0]  selected;

  assign output_free = !lease_ack_valid || lease_ack_ready;

  hkc_round_robin #(
    .WIDTH(NUM_BANKS)
  ) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(head_valid),
    .advance(output_free),
    .grant(grant)
  );

  assign take = grant & {NUM_BANKS{output_free}};

  always_comb begin
    selected = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      selected = selected | (head_data[b] & {ACK_BITS{grant[b]}});
    end
  end

  // load the output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lease_ack_valid <= 1'b0;
    end else if (output_free) begin
      lease_ack_valid <= grant != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      lease_ack_data <= selected;
    end
  end

  assign empty = !lease_ack_valid;

endmodule
