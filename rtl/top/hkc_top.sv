// Hot-key lease read cache
module hkc_top
  import hkc_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                   core_clk,
  input  logic                   ring_clk,
  input  logic                   core_rst_n,
  input  logic                   ring_rst_n,

  // lookup ports
  input  logic                   lkp0_valid,
  output logic                   lkp0_ready,
  input  logic [LKP_BITS-1:0]    lkp0_data,
  input  logic                   lkp1_valid,
  output logic                   lkp1_ready,
  input  logic [LKP_BITS-1:0]    lkp1_data,

  // response ports
  output logic                   rsp0_valid,
  output logic [RSP_BITS-1:0]    rsp0_data,
  output logic                   rsp1_valid,
  output logic [RSP_BITS-1:0]    rsp1_data,

  // lease channel
  input  logic                   lease_valid,
  output logic                   lease_ready,
  input  logic [LEASE_BITS-1:0]  lease_data,
  output logic                   lease_ack_valid,
  input  logic                   lease_ack_ready,
  output logic [ACK_BITS-1:0]    lease_ack_data,

  input  logic [31:0]            time_base,

  // register ring
  input  logic                   ring_in_valid,
  output logic                   ring_in_ready,
  input  logic [FLIT_BITS-1:0]   ring_in_data,
  output logic                   ring_out_valid,
  input  logic                   ring_out_ready,
  output logic [FLIT_BITS-1:0]   ring_out_data,

  // MBIST
  input  logic                   mbist_mode,
  input  logic                   mbist_start,
  output logic                   mbist_done,
  output logic                   mbist_fail,

  // scan
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
