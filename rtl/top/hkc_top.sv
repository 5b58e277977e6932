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
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic [SCAN_TOP_CHAINS-1:0] scan_in_top,
  output logic [SCAN_TOP_CHAINS-1:0] scan_out_top
);

  // resets
  logic                                       core_port_rst_n;
  logic [1:0]                                 core_lookup_rst_n;
  logic [NUM_BANKS-1:0]                       core_response_rst_n;
  logic [NUM_BANKS-1:0]                       core_ack_rst_n;
  logic                                       core_merge_rst_n;
  logic                                       core_lease_rst_n;
  logic                                       core_control_rst_n;
  logic                                       core_regs_rst_n;
  logic [NUM_BANKS-1:0]                       core_bank_rst_n;
  logic                                       ring_port_rst_n;
  logic                                       ring_top_rst_n;
  logic [NUM_BANKS-1:0]                       ring_bank_rst_n;

  // request spine
  logic [NUM_BANKS-1:0]                       req0_valid;
  logic [REQ_WORD_BITS-1:0]                   req0_data;
  logic [NUM_BANKS-1:0]                       req0_credit;
  logic [NUM_BANKS-1:0]                       req1_valid;
  logic [REQ_WORD_BITS-1:0]                   req1_data;
  logic [NUM_BANKS-1:0]                       req1_credit;

  // response buses and landing
  logic [NUM_BANKS-1:0]                       bank_rsp_valid;
  logic [NUM_BANKS-1:0]                       bank_rsp_port;
  logic [NUM_BANKS-1:0][RSP_BITS-1:0]         bank_rsp_data;
  logic [NUM_BANKS-1:0][1:0]                  rsp_credit;
  logic [1:0][NUM_BANKS-1:0]                  response_head_valid;
  logic [1:0][NUM_BANKS-1:0][RSP_BITS-1:0]    response_head_data;
  logic [1:0][NUM_BANKS-1:0]                  response_take;
  logic [NUM_BANKS-1:0]                       response_landing_valid;
  logic [NUM_BANKS-1:0]                       response_landing_port;
  logic [NUM_BANKS-1:0][1:0][1:0]             response_buffered;
  logic [NUM_BANKS-1:0]                       response_landing_empty;
  logic [1:0][NUM_BANKS-1:0]                  merge_grant;
  logic [1:0]                                 merge_empty;

  // lease spine and acknowledgments
  logic [NUM_BANKS-1:0]                       lop_valid;
  logic [LOP_WORD_BITS-1:0]                   lop_data;
  logic [NUM_BANKS-1:0]                       lop_credit;
  logic [NUM_BANKS-1:0]                       bank_ack_valid;
  logic [NUM_BANKS-1:0][ACK_BITS-1:0]         bank_ack_data;
  logic [NUM_BANKS-1:0]                       ack_credit;
  logic [NUM_BANKS-1:0]                       ack_head_valid;
  logic [NUM_BANKS-1:0][ACK_BITS-1:0]         ack_head_data;
  logic [NUM_BANKS-1:0]                       ack_take;
  logic [NUM_BANKS-1:0]                       ack_landing_empty;
  logic                                       ack_merge_empty;

  logic [31:0]                                bank_time_base;

  // bank state and MBIST
  logic [NUM_BANKS-1:0]                       bank_ready;
  logic [NUM_BANKS-1:0]                       bank_idle;
  logic [NUM_BANKS-1:0]                       bank_mbist_done;
  logic [NUM_BANKS-1:0]                       bank_mbist_fail;
  logic [NUM_BANKS-1:0]                       bank_mbist_start;
  logic                                       sequencer_done;
  logic                                       sequencer_fail;
  logic                                       banks_ready;
  logic                                       mbist_running;
  logic                                       hold_ports;
  logic [NUM_BANKS-1:0]                       fail_by_bank;
  logic                                       register_start;
  logic                                       accept_enable;
  logic                                       top_empty;
  logic [1:0]                                 ingress_empty;
  logic                                       lease_empty;

  // ring and scan chains through the banks
  logic [NUM_BANKS:0]                         ring_valid;
  logic [NUM_BANKS:0]                         ring_ready;
  logic [NUM_BANKS:0][FLIT_BITS-1:0]          ring_data;
  logic [NUM_BANKS:0][SCAN_CHAINS-1:0]        scan_chain;
  logic                                       scan_unused;

  // synchronize and pipeline the resets
  hkc_reset_ctrl #(
    .NUM_BANKS(NUM_BANKS)
  ) u_reset (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .core_port_rst_n(core_port_rst_n),
    .core_lookup_rst_n(core_lookup_rst_n),
    .core_response_rst_n(core_response_rst_n),
    .core_ack_rst_n(core_ack_rst_n),
    .core_merge_rst_n(core_merge_rst_n),
    .core_lease_rst_n(core_lease_rst_n),
    .core_control_rst_n(core_control_rst_n),
    .core_regs_rst_n(core_regs_rst_n),
    .core_bank_rst_n(core_bank_rst_n),
    .ring_port_rst_n(ring_port_rst_n),
    .ring_top_rst_n(ring_top_rst_n),
    .ring_bank_rst_n(ring_bank_rst_n)
  );

  // Ports take new work only with every bank ready and no MBIST run.
  assign accept_enable = banks_ready & ~hold_ports;

  // take lookups on both ports
  hkc_lookup_ingress #(
    .NUM_BANKS(NUM_BANKS)
  ) u_lookup0 (
    .clk(core_clk),
    .port_rst_n(core_port_rst_n),
    .rst_n(core_lookup_rst_n[0]),
    .scan_en(scan_en),
    .accept_enable(accept_enable),
    .lkp_valid(lkp0_valid),
    .lkp_ready(lkp0_ready),
    .lkp_data(lkp0_data),
    .req_valid(req0_valid),
    .req_data(req0_data),
    .req_credit(req0_credit),
    .empty(ingress_empty[0])
  );

  hkc_lookup_ingress #(
    .NUM_BANKS(NUM_BANKS)
  ) u_lookup1 (
    .clk(core_clk),
    .port_rst_n(core_port_rst_n),
    .rst_n(core_lookup_rst_n[1]),
    .scan_en(scan_en),
    .accept_enable(accept_enable),
    .lkp_valid(lkp1_valid),
    .lkp_ready(lkp1_ready),
    .lkp_data(lkp1_data),
    .req_valid(req1_valid),
    .req_data(req1_data),
    .req_credit(req1_credit),
    .empty(ingress_empty[1])
  );

  // land responses and acknowledgments per bank
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_landing
    hkc_response_landing u_response (
      .clk(core_clk),
      .rst_n(core_response_rst_n[b]),
      .scan_en(scan_en),
      .rsp_valid(bank_rsp_valid[b]),
      .rsp_port(bank_rsp_port[b]),
      .rsp_data(bank_rsp_data[b]),
      .rsp_credit(rsp_credit[b]),
      .head_valid({response_head_valid[1][b], response_head_valid[0][b]}),
      .head_data({response_head_data[1][b], response_head_data[0][b]}),
      .take({response_take[1][b], response_take[0][b]}),
      .landing_valid(response_landing_valid[b]),
      .landing_port(response_landing_port[b]),
      .buffered(response_buffered[b]),
      .empty(response_landing_empty[b])
    );

    hkc_ack_landing u_ack (
      .clk(core_clk),
      .rst_n(core_ack_rst_n[b]),
      .scan_en(scan_en),
      .ack_valid(bank_ack_valid[b]),
      .ack_data(bank_ack_data[b]),
      .ack_credit(ack_credit[b]),
      .response_landing_valid(response_landing_valid[b]),
      .response_landing_port(response_landing_port[b]),
      .response_buffered(response_buffered[b]),
      .response_leaving({merge_grant[1][b], merge_grant[0][b]}),
      .head_valid(ack_head_valid[b]),
      .head_data(ack_head_data[b]),
      .take(ack_take[b]),
      .empty(ack_landing_empty[b])
    );
  end

  // merge responses per port
  hkc_response_merge #(
    .NUM_BANKS(NUM_BANKS)
  ) u_merge0 (
    .clk(core_clk),
    .rst_n(core_merge_rst_n),
    .head_valid(response_head_valid[0]),
    .head_data(response_head_data[0]),
    .take(response_take[0]),
    .merge_grant(merge_grant[0]),
    .rsp_valid(rsp0_valid),
    .rsp_data(rsp0_data),
    .empty(merge_empty[0])
  );

  hkc_response_merge #(
    .NUM_BANKS(NUM_BANKS)
  ) u_merge1 (
    .clk(core_clk),
    .rst_n(core_merge_rst_n),
    .head_valid(response_head_valid[1]),
    .head_data(response_head_data[1]),
    .take(response_take[1]),
    .merge_grant(merge_grant[1]),
    .rsp_valid(rsp1_valid),
    .rsp_data(rsp1_data),
    .empty(merge_empty[1])
  );

  // pair and steer lease beats, then merge acknowledgments
  hkc_lease_ingress #(
    .NUM_BANKS(NUM_BANKS)
  ) u_lease (
    .clk(core_clk),
    .port_rst_n(core_port_rst_n),
    .rst_n(core_lease_rst_n),
    .scan_en(scan_en),
    .accept_enable(accept_enable),
    .lease_valid(lease_valid),
    .lease_ready(lease_ready),
    .lease_data(lease_data),
    .lop_valid(lop_valid),
    .lop_data(lop_data),
    .lop_credit(lop_credit),
    .empty(lease_empty)
  );

  hkc_ack_merge #(
    .NUM_BANKS(NUM_BANKS)
  ) u_ack_merge (
    .clk(core_clk),
    .rst_n(core_lease_rst_n),
    .head_valid(ack_head_valid),
    .head_data(ack_head_data),
    .take(ack_take),
    .lease_ack_valid(lease_ack_valid),
    .lease_ack_ready(lease_ack_ready),
    .lease_ack_data(lease_ack_data),
    .empty(ack_merge_empty)
  );

  // pipeline the time base
  hkc_time_base u_time_base (
    .clk(core_clk),
    .time_base(time_base),
    .bank_time_base(bank_time_base)
  );

  // sequence MBIST
  assign top_empty = ingress_empty == '1 && response_landing_empty == '1 && merge_empty == '1 && lease_empty
                     && ack_landing_empty == '1 && ack_merge_empty;

  hkc_mbist_seq #(
    .NUM_BANKS(NUM_BANKS)
  ) u_mbist (
    .clk(core_clk),
    .rst_n(core_control_rst_n),
    .mbist_mode(mbist_mode),
    .mbist_start(mbist_start),
    .register_start(register_start),
    .mbist_done(sequencer_done),
    .mbist_fail(sequencer_fail),
    .running(mbist_running),
    .hold_ports(hold_ports),
    .fail_by_bank(fail_by_bank),
    .top_empty(top_empty),
    .bank_ready(bank_ready),
    .bank_idle(bank_idle),
    .bank_mbist_done(bank_mbist_done),
    .bank_mbist_fail(bank_mbist_fail),
    .bank_mbist_start(bank_mbist_start),
    .banks_ready(banks_ready)
  );

  // Register the MBIST results once more for the east pins. The sequencer sits at the centre, and this
  // stage lets the pin flops be placed at the east edge.
  always_ff @(posedge core_clk) begin
    if (!core_control_rst_n) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      mbist_done <= sequencer_done;
      mbist_fail <= sequencer_fail;
    end
  end

  // place the top ring node ahead of bank 0
  hkc_top_regs #(
    .NUM_BANKS(NUM_BANKS)
  ) u_regs (
    .ring_clk(ring_clk),
    .ring_port_rst_n(ring_port_rst_n),
    .ring_rst_n(ring_top_rst_n),
    .core_clk(core_clk),
    .core_rst_n(core_regs_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_valid[0]),
    .ring_out_ready(ring_ready[0]),
    .ring_out_data(ring_data[0]),
    .mbist_done(sequencer_done),
    .mbist_fail(sequencer_fail),
    .mbist_running(mbist_running),
    .fail_by_bank(fail_by_bank),
    .register_start(register_start)
  );

  assign ring_out_valid = ring_valid[NUM_BANKS];
  assign ring_out_data = ring_data[NUM_BANKS];
  assign ring_ready[NUM_BANKS] = ring_out_ready;

  // Scan chains are stitched after synthesis. In RTL the banks pass scan_in along and the top's outputs are zero.
  assign scan_chain[0] = scan_in;
  assign scan_out = '0;
  assign scan_out_top = '0;
  assign scan_unused = ^{scan_chain[NUM_BANKS], scan_in_top};

  // instantiate the banks
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    hkc_bank u_bank (
      .core_clk(core_clk),
      .ring_clk(ring_clk),
      .core_rst_n(core_bank_rst_n[b]),
      .ring_rst_n(ring_bank_rst_n[b]),
      .bank_id(3'(b)),
      .req0_valid(req0_valid[b]),
      .req0_data(req0_data),
      .req0_credit(req0_credit[b]),
      .req1_valid(req1_valid[b]),
      .req1_data(req1_data),
      .req1_credit(req1_credit[b]),
      .rsp_valid(bank_rsp_valid[b]),
      .rsp_port(bank_rsp_port[b]),
      .rsp_data(bank_rsp_data[b]),
      .rsp0_credit(rsp_credit[b][0]),
      .rsp1_credit(rsp_credit[b][1]),
      .lop_valid(lop_valid[b]),
      .lop_data(lop_data),
      .lop_credit(lop_credit[b]),
      .ack_valid(bank_ack_valid[b]),
      .ack_data(bank_ack_data[b]),
      .ack_credit(ack_credit[b]),
      .time_base(bank_time_base),
      .mbist_start(bank_mbist_start[b]),
      .mbist_done(bank_mbist_done[b]),
      .mbist_fail(bank_mbist_fail[b]),
      .bank_ready(bank_ready[b]),
      .bank_idle(bank_idle[b]),
      .ring_in_valid(ring_valid[b]),
      .ring_in_ready(ring_ready[b]),
      .ring_in_data(ring_data[b]),
      .ring_out_valid(ring_valid[b + 1]),
      .ring_out_ready(ring_ready[b + 1]),
      .ring_out_data(ring_data[b + 1]),
      .scan_en(scan_en),
      .scan_in(scan_chain[b]),
      .scan_out(scan_chain[b + 1])
    );
  end

endmodule
