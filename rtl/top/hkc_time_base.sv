// Time-base pipeline
module hkc_time_base (
  input  logic        clk,
  input  logic [31:0] time_base,
  output logic [31:0] bank_time_base
);

  logic [31:0] port_time_base;

  // register at the port, then drive the spine to every bank
  always_ff @(posedge clk) begin
    port_time_base <= time_base;
    bank_time_base <= port_time_base;
  end

endmodule
