// Top ring node and registers
module hkc_top_regs
  import hkc_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                 ring_clk,
  input  logic                 ring_port_rst_n,
  input  logic                 ring_rst_n,
  input  logic                 core_clk,
  input  logic                 core_rst_n,

  input  logic                 ring_in_valid,
  output logic                 ring_in_ready,
  input  logic [FLIT_BITS-1:0] ring_in_data,
  output logic                 ring_out_valid,
  input  logic                 ring_out_ready,
  output logic [FLIT_BITS-1:0] ring_out_data,

  input  logic                 mbist_done,
  input  logic                 mbist_fail,
  input  logic                 mbist_running,
  input  logic [NUM_BANKS-1:0] fail_by_bank,
  output logic                 register_start
);

  localparam int STATUS_BITS = 11;

  logic                   node_in_valid;
  logic                   node_in_ready;
  logic [FLIT_BITS-1:0]   node_in_data;

  logic                   reg_write;
  logic                   reg_read;
  logic [7:0]             reg_address;
  logic [GUARD_BITS-1:0]  reg_write_data;
  logic [GUARD_BITS-1:0]  reg_read_data;
  logic                   reg_exists;

  logic                   start_pending;
  logic                   start_ready;
  logic                   start_valid;
  logic                   start_crossed;
  logic [4:0]             hold_count;
  logic                   core_hold_n;
  logic                   core_hold_ring_n;
  logic                   link_rst_n;

  logic [7:0]             fail_by_bank_wide;
  logic [STATUS_BITS-1:0] core_status;
  logic [STATUS_BITS-1:0] status_seen;
  logic                   status_ready;
  logic                   status_valid;
  logic [STATUS_BITS-1:0] status_crossed;
  logic [STATUS_BITS-1:0] ring_status;
  logic                   unused;

  // buffer the ring input ahead of the node
  hkc_ring_ingress u_ingress (
    .clk(ring_clk),
    .port_rst_n(ring_port_rst_n),
    .rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .out_valid(node_in_valid),
    .out_ready(node_in_ready),
    .out_data(node_in_data)
  );

  hkc_ring_node u_node (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .node_id(RING_TOP_NODE),
    .in_valid(node_in_valid),
    .in_ready(node_in_ready),
    .in_data(node_in_data),
    .out_valid(ring_out_valid),
    .out_ready(ring_out_ready),
    .out_data(ring_out_data),
    .reg_write(reg_write),
    .reg_read(reg_read),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data(reg_read_data),
    .reg_exists(reg_exists)
  );

  // decode ID, MBIST_CONTROL and MBIST_STATUS
  always_comb begin
    reg_read_data = '0;
    reg_exists = 1'b1;
    case (reg_address)
      REG_ID: begin
        reg_read_data[3:0] = 4'(NUM_BANKS);
        reg_read_data[11:4] = 8'hC7;
      end
      REG_MBIST_CONTROL: begin
        reg_read_data = '0;
      end
      REG_MBIST_STATUS: begin
        reg_read_data[STATUS_BITS-1:0] = ring_status;
      end
      default: begin
        reg_exists = 1'b0;
      end
    endcase
  end

  // Hold both sides of the crossings for 32 cycles after a core reset. The
  // ring side then drops a start that it was sending, so no start from a ring
  // side that has not been reset yet, or from before the core reset, reaches
  // the sequencer.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      hold_count <= 5'd0;
      core_hold_n <= 1'b0;
    end else if (!core_hold_n) begin
      hold_count <= hold_count + 5'd1;
      core_hold_n <= hold_count == 5'd31;
    end
  end

  hkc_sync u_core_hold_sync (
    .clk(ring_clk),
    .async_in(core_hold_n),
    .sync_out(core_hold_ring_n)
  );

  assign link_rst_n = ring_rst_n & core_hold_ring_n;

  // Hold a start until the crossing takes it. A second write while one is crossing adds nothing, since the
  // sequencer ignores a start during a run.
  always_ff @(posedge ring_clk) begin
    if (!link_rst_n) begin
      start_pending <= 1'b0;
    end else if (reg_write && reg_address == REG_MBIST_CONTROL && reg_write_data[0]) begin
      start_pending <= 1'b1;
    end else if (start_ready) begin
      start_pending <= 1'b0;
    end
  end

  hkc_cdc_reg #(
    .WIDTH(1)
  ) u_start_cdc (
    .src_clk(ring_clk),
    .src_rst_n(link_rst_n),
    .src_valid(start_pending),
    .src_ready(start_ready),
    .src_data(1'b1),
    .dst_clk(core_clk),
    .dst_rst_n(core_hold_n),
    .dst_valid(start_valid),
    .dst_data(start_crossed)
  );

  // Register the start here and again in the sequencer, because the sequencer is a cycle of wire away
  // at the centre.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      register_start <= 1'b0;
    end else begin
      register_start <= start_valid & start_crossed;
    end
  end

  // send the status across continuously
  always_comb begin
    fail_by_bank_wide = '0;
    fail_by_bank_wide[NUM_BANKS-1:0] = fail_by_bank;
  end

  assign core_status = {fail_by_bank_wide, mbist_running, mbist_fail, mbist_done};

  // take the status from the centre into a plain register before the crossing
  always_ff @(posedge core_clk) begin
    status_seen <= core_status;
  end

  hkc_cdc_reg #(
    .WIDTH(STATUS_BITS)
  ) u_status_cdc (
    .src_clk(core_clk),
    .src_rst_n(core_rst_n),
    .src_valid(1'b1),
    .src_ready(status_ready),
    .src_data(status_seen),
    .dst_clk(ring_clk),
    .dst_rst_n(link_rst_n),
    .dst_valid(status_valid),
    .dst_data(status_crossed)
  );

  always_ff @(posedge ring_clk) begin
    if (!link_rst_n) begin
      ring_status <= '0;
    end else if (status_valid) begin
      ring_status <= status_crossed;
    end
  end

  // Reads have no side effect, and the status crossing never waits.
  assign unused = ^{reg_read, reg_write_data[GUARD_BITS-1:1], status_ready};

endmodule
