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

  logic                 merge_free;
  logic                 taken;
  logic                 keep;
  logic                 spare_valid;
  logic [ACK_BITS-1:0]  spare_data;
  logic [NUM_BANKS-1:0] grant;
  logic [ACK_BITS-1:0]  selected;

  // The merge takes a word whenever the spare register is empty, and a word that meets a held output
  // waits there. lease_ack_ready then reaches only the valid flops and the hold of the output word, and
  // neither the arbiter nor the landing buffers.
  assign merge_free = !spare_valid;

  hkc_round_robin #(
    .WIDTH(NUM_BANKS)
  ) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(head_valid),
    .advance(merge_free),
    .grant(grant)
  );

  assign take = grant & {NUM_BANKS{merge_free}};
  assign taken = merge_free && grant != '0;

  always_comb begin
    selected = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      selected = selected | (head_data[b] & {ACK_BITS{grant[b]}});
    end
  end

  // hold the output until it is accepted
  assign keep = lease_ack_valid && !lease_ack_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lease_ack_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      lease_ack_valid <= keep || spare_valid || taken;
      spare_valid <= keep && (spare_valid || taken);
    end
  end

  // load the output word from the spare first, else from the merge
  always_ff @(posedge clk) begin
    if (!keep) begin
      lease_ack_data <= spare_valid ? spare_data : selected;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_free) begin
      spare_data <= selected;
    end
  end

  assign empty = !lease_ack_valid && !spare_valid;

endmodule
