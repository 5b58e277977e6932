// Bank partition
module hkc_bank
  import hkc_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     ring_clk,
  input  logic                     core_rst_n,
  input  logic                     ring_rst_n,
  input  logic [2:0]               bank_id,

  // request spine
  input  logic                     req0_valid,
  input  logic [REQ_WORD_BITS-1:0] req0_data,
  output logic                     req0_credit,
  input  logic                     req1_valid,
  input  logic [REQ_WORD_BITS-1:0] req1_data,
  output logic                     req1_credit,

  // response bus
  output logic                     rsp_valid,
  output logic                     rsp_port,
  output logic [RSP_BITS-1:0]      rsp_data,
  input  logic                     rsp0_credit,
  input  logic                     rsp1_credit,

  // lease spine
  input  logic                     lop_valid,
  input  logic [LOP_WORD_BITS-1:0] lop_data,
  output logic                     lop_credit,

  // acknowledgments
  output logic                     ack_valid,
  output logic [ACK_BITS-1:0]      ack_data,
  input  logic                     ack_credit,

  input  logic [31:0]              time_base,

  // BIST and state
  input  logic                     mbist_start,
  output logic                     mbist_done,
  output logic                     mbist_fail,
  output logic                     bank_ready,
  output logic                     bank_idle,

  // register ring
  input  logic                     ring_in_valid,
  output logic                     ring_in_ready,
  input  logic [FLIT_BITS-1:0]     ring_in_data,
  output logic                     ring_out_valid,
  input  logic                     ring_out_ready,
  output logic [FLIT_BITS-1:0]     ring_out_data,

  // scan
  input  logic                     scan_en,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out
);

endmodule
