// Reset synchronizers and pipelines
module hkc_reset_ctrl #(
  parameter int NUM_BANKS = 8
) (
  input  logic                 core_clk,
  input  logic                 ring_clk,
  input  logic                 core_rst_n,
  input  logic                 ring_rst_n,
  output logic                 core_port_rst_n,
  output logic                 core_top_rst_n,
  output logic [NUM_BANKS-1:0] core_bank_rst_n,
  output logic                 ring_port_rst_n,
  output logic                 ring_top_rst_n,
  output logic [NUM_BANKS-1:0] ring_bank_rst_n
);

  // synchronize the pins
  hkc_sync u_core_sync (
    .clk(core_clk),
    .async_in(core_rst_n),
    .sync_out(core_port_rst_n)
  );

  hkc_sync u_ring_sync (
    .clk(ring_clk),
    .async_in(ring_rst_n),
    .sync_out(ring_port_rst_n)
  );

  // The bank copies sit at the centre and reach the banks over one cycle of spine wire, and every bank
  // registers them again at its edge. The top logic gets two stages, so every copy leaves reset on the same edge.
  logic core_top_stage_n;
  logic ring_top_stage_n;

  always_ff @(posedge core_clk) begin
    core_top_stage_n <= core_port_rst_n;
    core_top_rst_n <= core_top_stage_n;
    core_bank_rst_n <= {NUM_BANKS{core_port_rst_n}};
  end

  always_ff @(posedge ring_clk) begin
    ring_top_stage_n <= ring_port_rst_n;
    ring_top_rst_n <= ring_top_stage_n;
    ring_bank_rst_n <= {NUM_BANKS{ring_port_rst_n}};
  end

endmodule
