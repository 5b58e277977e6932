// Reset synchronizers and pipelines
module hkc_reset_ctrl #(
  parameter int NUM_BANKS = 8
) (
  input  logic                 core_clk,
  input  logic                 ring_clk,
  input  logic                 core_rst_n,
  input  logic                 ring_rst_n,
  output logic                 core_port_rst_n,
  output logic [1:0]           core_lookup_rst_n,
  output logic [NUM_BANKS-1:0] core_response_rst_n,
  output logic [NUM_BANKS-1:0] core_ack_rst_n,
  output logic                 core_merge_rst_n,
  output logic                 core_lease_rst_n,
  output logic                 core_control_rst_n,
  output logic                 core_regs_rst_n,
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
  // registers them again at its edge. The top logic gets two stages as well, so every copy leaves reset on
  // the same edge.
  logic core_top_stage_n;
  logic ring_top_stage_n;

  always_ff @(posedge core_clk) begin
    core_bank_rst_n <= {NUM_BANKS{core_port_rst_n}};
  end

  // Fan the top logic's second stage out into one copy per unit, each placed beside its own loads, so no
  // single reset net spans the bands.
  always_ff @(posedge core_clk) begin
    core_top_stage_n <= core_port_rst_n;
    core_lookup_rst_n <= {2{core_top_stage_n}};
    core_response_rst_n <= {NUM_BANKS{core_top_stage_n}};
    core_ack_rst_n <= {NUM_BANKS{core_top_stage_n}};
    core_merge_rst_n <= core_top_stage_n;
    core_lease_rst_n <= core_top_stage_n;
    core_control_rst_n <= core_top_stage_n;
    core_regs_rst_n <= core_top_stage_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_top_stage_n <= ring_port_rst_n;
    ring_top_rst_n <= ring_top_stage_n;
    ring_bank_rst_n <= {NUM_BANKS{ring_port_rst_n}};
  end

endmodule
