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

  // Register both resets at the bank's edge, so that the spine wire and the reset tree get a cycle each.
  logic core_reset_n;
  logic ring_reset_n;

  always_ff @(posedge core_clk) begin
    core_reset_n <= core_rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_n <= ring_rst_n;
  end

  localparam int RSP_QUEUE_DEPTH = 8;

  // lookup inputs
  logic                     lookup0_valid;
  logic [REQ_WORD_BITS-1:0] lookup0_data;
  logic                     lookup0_take;
  logic                     lookup0_idle;
  logic                     lookup1_valid;
  logic [REQ_WORD_BITS-1:0] lookup1_data;
  logic                     lookup1_take;
  logic                     lookup1_idle;

  // lease input
  logic                     lease_valid;
  logic [LOP_WORD_BITS-1:0] lease_data;
  logic                     lease_take;
  logic                     lease_idle;

  // issue register
  logic [1:0]               tag_enable;
  logic [1:0]               tag_write;
  logic                     lease_enable;
  logic                     lease_write;
  logic [7:0]               macro_address;
  logic [255:0]             tag_write_data;
  logic [127:0]             lease_write_data;
  logic                     issue_lookup;
  logic                     issue_engine_read;
  logic                     issue_sweep_read;
  logic [TAG_BITS-1:0]      issue_tag;
  logic [26:0]              issue_meta;
  logic [8:0]               issue_slab_enable;
  logic                     issue_slab_write;

  // engine command
  logic                     engine_valid;
  logic                     engine_urgent;
  logic [1:0]               engine_tag_enable;
  logic [1:0]               engine_tag_write;
  logic                     engine_lease_enable;
  logic                     engine_lease_write;
  logic [7:0]               engine_address;
  logic [255:0]             engine_tag_data;
  logic [127:0]             engine_lease_data;
  logic [TAG_BITS-1:0]      engine_compare_tag;
  logic                     engine_lease_read;
  logic                     engine_sweep_read;
  logic [8:0]               engine_slab_enable;
  logic                     engine_slab_write;
  logic                     engine_grant;
  logic [383:0]             engine_slab_data;
  logic                     engine_busy;
  logic [1:0]               engine_count;

  // macro data
  logic [127:0]             tag0_read_data;
  logic [127:0]             tag1_read_data;
  logic [127:0]             lease_read_data;
  logic [1151:0]            slab_read_data;
  logic [8:0]               slab_enable;
  logic                     slab_write;
  logic [7:0]               slab_address;
  logic [383:0]             slab_write_data;

  // pipeline
  logic [7:0]               e4_address;
  logic [8:0]               e4_slab_enable;
  logic                     e4_slab_write;
  logic                     e5_lookup;
  logic                     e5_engine_read;
  logic                     e5_sweep_read;
  logic [26:0]              e5_meta;
  logic [3:0]               e5_hit;
  logic [19:0]              e5_length;
  logic [127:0]             e5_deadline;
  logic                     e4_compare;
  logic [31:0]              e4_time;
  logic [255:0]             engine_words;
  logic [127:0]             engine_deadlines;
  logic [3:0]               e6_pass;
  logic [127:0]             e6_difference;
  logic                     e6_engine_read;
  logic [3:0]               e6_hit;
  logic                     e7_lookup;
  logic                     e7_port;
  logic [REQ_TAG_BITS-1:0]  e7_tag;
  logic [1:0]               e7_result;
  logic [4:0]               e7_length;
  logic                     e7_value_read;
  logic [255:0]             e7_data;
  logic [31:0]              e7_check;
  logic [127:0]             engine_check_word;
  logic [2:0]               e7_count;
  logic                     e9_valid;
  logic                     e9_port;
  logic [RSP_BITS-1:0]      e9_word;
  logic [1:0]               e9_count;

  // response and ack
  logic                     room;
  logic [3:0]               outstanding;
  logic                     response_load;
  logic                     response_idle;
  logic                     ack_push;
  logic [ACK_BITS-1:0]      ack_push_data;
  logic                     ack_pending;

  // control, BIST and registers
  logic                     clear_active;
  logic                     clear_start;
  logic                     bist_start;
  logic                     bist_running;
  logic                     bist_active;
  logic                     bist_fail;
  logic [11:0]              bist_fail_by_macro;
  logic                     bist_enable;
  logic                     bist_write;
  logic [7:0]               bist_address;
  logic [127:0]             bist_write_data;
  logic [GUARD_BITS-1:0]    guard;
  logic [15:0]              ecc_inject;
  logic                     ecc_inject_armed;
  logic                     ecc_inject_taken;
  logic [7:0]               count_event;

  // request queues
  hkc_bank_inbox #(
    .WIDTH(REQ_WORD_BITS),
    .DEPTH(REQ_QUEUE_DEPTH)
  ) u_request0 (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .in_valid(req0_valid),
    .in_data(req0_data),
    .take(lookup0_take),
    .credit(req0_credit),
    .head_valid(lookup0_valid),
    .head_data(lookup0_data),
    .idle(lookup0_idle)
  );

  hkc_bank_inbox #(
    .WIDTH(REQ_WORD_BITS),
    .DEPTH(REQ_QUEUE_DEPTH)
  ) u_request1 (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .in_valid(req1_valid),
    .in_data(req1_data),
    .take(lookup1_take),
    .credit(req1_credit),
    .head_valid(lookup1_valid),
    .head_data(lookup1_data),
    .idle(lookup1_idle)
  );

  // lease queue
  hkc_bank_inbox #(
    .WIDTH(LOP_WORD_BITS),
    .DEPTH(LOP_QUEUE_DEPTH)
  ) u_lease_queue (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .in_valid(lop_valid),
    .in_data(lop_data),
    .take(lease_take),
    .credit(lop_credit),
    .head_valid(lease_valid),
    .head_data(lease_data),
    .idle(lease_idle)
  );

  // issue slot
  hkc_bank_issue u_issue (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .bist_select(bist_running),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_write_data(bist_write_data),
    .engine_valid(engine_valid),
    .engine_urgent(engine_urgent),
    .engine_tag_enable(engine_tag_enable),
    .engine_tag_write(engine_tag_write),
    .engine_lease_enable(engine_lease_enable),
    .engine_lease_write(engine_lease_write),
    .engine_address(engine_address),
    .engine_tag_data(engine_tag_data),
    .engine_lease_data(engine_lease_data),
    .engine_compare_tag(engine_compare_tag),
    .engine_lease_read(engine_lease_read),
    .engine_sweep_read(engine_sweep_read),
    .engine_slab_enable(engine_slab_enable),
    .engine_slab_write(engine_slab_write),
    .engine_grant(engine_grant),
    .lookup0_valid(lookup0_valid),
    .lookup0_data(lookup0_data),
    .lookup1_valid(lookup1_valid),
    .lookup1_data(lookup1_data),
    .room(room),
    .lookup0_take(lookup0_take),
    .lookup1_take(lookup1_take),
    .tag_enable(tag_enable),
    .tag_write(tag_write),
    .lease_enable(lease_enable),
    .lease_write(lease_write),
    .address(macro_address),
    .tag_write_data(tag_write_data),
    .lease_write_data(lease_write_data),
    .issue_lookup(issue_lookup),
    .issue_engine_read(issue_engine_read),
    .issue_sweep_read(issue_sweep_read),
    .issue_tag(issue_tag),
    .issue_meta(issue_meta),
    .issue_slab_enable(issue_slab_enable),
    .issue_slab_write(issue_slab_write)
  );

  // tag, lease and slab macros
  hkc_sram u_tag_0 (
    .clk(core_clk),
    .enable(tag_enable[0]),
    .write(tag_write[0]),
    .address(macro_address),
    .write_data(tag_write_data[127:0]),
    .read_data(tag0_read_data)
  );

  hkc_sram u_tag_1 (
    .clk(core_clk),
    .enable(tag_enable[1]),
    .write(tag_write[1]),
    .address(macro_address),
    .write_data(tag_write_data[255:128]),
    .read_data(tag1_read_data)
  );

  hkc_sram u_lease (
    .clk(core_clk),
    .enable(lease_enable),
    .write(lease_write),
    .address(macro_address),
    .write_data(lease_write_data),
    .read_data(lease_read_data)
  );

  hkc_sram u_slab_0 (
    .clk(core_clk),
    .enable(slab_enable[0]),
    .write(slab_write),
    .address(slab_address),
    .write_data(slab_write_data[127:0]),
    .read_data(slab_read_data[127:0])
  );

  hkc_sram u_slab_1 (
    .clk(core_clk),
    .enable(slab_enable[1]),
    .write(slab_write),
    .address(slab_address),
    .write_data(slab_write_data[255:128]),
    .read_data(slab_read_data[255:128])
  );

  hkc_sram u_slab_2 (
    .clk(core_clk),
    .enable(slab_enable[2]),
    .write(slab_write),
    .address(slab_address),
    .write_data(slab_write_data[127:0]),
    .read_data(slab_read_data[383:256])
  );

  hkc_sram u_slab_3 (
    .clk(core_clk),
    .enable(slab_enable[3]),
    .write(slab_write),
    .address(slab_address),
    .write_data(slab_write_data[255:128]),
    .read_data(slab_read_data[511:384])
  );

  hkc_sram u_slab_4 (
    .clk(core_clk),
    .enable(slab_enable[4]),
    .write(slab_write),
    .address(slab_address),
    .write_data(slab_write_data[127:0]),
    .read_data(slab_read_data[639:512])
  );

  hkc_sram u_slab_5 (
    .clk(core_clk),
    .enable(slab_enable[5]),
    .write(slab_write),
    .address(slab_address),
    .write_data(slab_write_data[255:128]),
    .read_data(slab_read_data[767:640])
  );

  hkc_sram u_slab_6 (
    .clk(core_clk),
    .enable(slab_enable[6]),
    .write(slab_write),
    .address(slab_address),
    .write_data(slab_write_data[127:0]),
    .read_data(slab_read_data[895:768])
  );

  hkc_sram u_slab_7 (
    .clk(core_clk),
    .enable(slab_enable[7]),
    .write(slab_write),
    .address(slab_address),
    .write_data(slab_write_data[255:128]),
    .read_data(slab_read_data[1023:896])
  );

  hkc_sram u_slab_8 (
    .clk(core_clk),
    .enable(slab_enable[8]),
    .write(slab_write),
    .address(slab_address),
    .write_data(slab_write_data[383:256]),
    .read_data(slab_read_data[1151:1024])
  );

  // E4 and E5
  hkc_bank_tag_stage u_tag_stage (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .issue_lookup(issue_lookup),
    .issue_engine_read(issue_engine_read),
    .issue_sweep_read(issue_sweep_read),
    .issue_tag_read(tag_enable[0] && !tag_write[0]),
    .issue_tag(issue_tag),
    .issue_meta(issue_meta),
    .issue_address(macro_address),
    .issue_slab_enable(issue_slab_enable),
    .issue_slab_write(issue_slab_write),
    .tag0_read_data(tag0_read_data),
    .tag1_read_data(tag1_read_data),
    .lease_read_data(lease_read_data),
    .time_base(time_base),
    .e4_compare(e4_compare),
    .e4_time(e4_time),
    .e4_address(e4_address),
    .e4_slab_enable(e4_slab_enable),
    .e4_slab_write(e4_slab_write),
    .e5_lookup(e5_lookup),
    .e5_engine_read(e5_engine_read),
    .e5_sweep_read(e5_sweep_read),
    .e5_meta(e5_meta),
    .e5_hit(e5_hit),
    .e5_length(e5_length),
    .e5_deadline(e5_deadline),
    .engine_words(engine_words),
    .engine_deadlines(engine_deadlines)
  );

  // E6 lease check
  hkc_bank_lease_check u_lease_check (
    .clk(core_clk),
    .scan_en(scan_en),
    .e4_compare(e4_compare),
    .e4_time(e4_time),
    .e5_engine_read(e5_engine_read),
    .e5_deadline(e5_deadline),
    .guard(guard),
    .e6_pass(e6_pass),
    .e6_difference(e6_difference)
  );

  // E5 slab command through E7 way select
  hkc_bank_slab_stage u_slab_stage (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .bist_select(bist_running),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_write_data(bist_write_data),
    .e4_address(e4_address),
    .e4_slab_enable(e4_slab_enable),
    .e4_slab_write(e4_slab_write),
    .engine_slab_data(engine_slab_data),
    .e5_lookup(e5_lookup),
    .e5_engine_read(e5_engine_read),
    .e5_meta(e5_meta),
    .e5_hit(e5_hit),
    .e5_length(e5_length),
    .e6_pass(e6_pass),
    .slab_enable(slab_enable),
    .slab_write(slab_write),
    .slab_address(slab_address),
    .slab_write_data(slab_write_data),
    .slab_read_data(slab_read_data),
    .e6_engine_read(e6_engine_read),
    .e6_hit(e6_hit),
    .e7_lookup(e7_lookup),
    .e7_port(e7_port),
    .e7_tag(e7_tag),
    .e7_result(e7_result),
    .e7_length(e7_length),
    .e7_value_read(e7_value_read),
    .e7_data(e7_data),
    .e7_check(e7_check),
    .engine_check_word(engine_check_word),
    .e7_count(e7_count)
  );

  // E8 and E9
  hkc_bank_ecc_stage u_ecc_stage (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .e7_lookup(e7_lookup),
    .e7_port(e7_port),
    .e7_tag(e7_tag),
    .e7_result(e7_result),
    .e7_length(e7_length),
    .e7_value_read(e7_value_read),
    .e7_data(e7_data),
    .e7_check(e7_check),
    .e9_valid(e9_valid),
    .e9_port(e9_port),
    .e9_word(e9_word),
    .e9_count(e9_count)
  );

  // E10 and the response queue
  hkc_bank_response #(
    .DEPTH(RSP_QUEUE_DEPTH)
  ) u_response (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .e9_valid(e9_valid),
    .e9_port(e9_port),
    .e9_word(e9_word),
    .rsp_valid(rsp_valid),
    .rsp_port(rsp_port),
    .rsp_data(rsp_data),
    .rsp0_credit(rsp0_credit),
    .rsp1_credit(rsp1_credit),
    .lookup_issue(lookup0_take || lookup1_take),
    .room(room),
    .outstanding(outstanding),
    .response_load(response_load),
    .idle(response_idle)
  );

  // grant and revoke engine
  hkc_bank_engine u_engine (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .head_valid(lease_valid),
    .head_data(lease_data),
    .take(lease_take),
    .clear_start(clear_start),
    .hold(bist_running),
    .clear_active(clear_active),
    .busy(engine_busy),
    .engine_valid(engine_valid),
    .engine_urgent(engine_urgent),
    .engine_tag_enable(engine_tag_enable),
    .engine_tag_write(engine_tag_write),
    .engine_lease_enable(engine_lease_enable),
    .engine_lease_write(engine_lease_write),
    .engine_address(engine_address),
    .engine_tag_data(engine_tag_data),
    .engine_lease_data(engine_lease_data),
    .engine_compare_tag(engine_compare_tag),
    .engine_lease_read(engine_lease_read),
    .engine_sweep_read(engine_sweep_read),
    .engine_slab_enable(engine_slab_enable),
    .engine_slab_write(engine_slab_write),
    .engine_grant(engine_grant),
    .engine_slab_data(engine_slab_data),
    .engine_words(engine_words),
    .engine_deadlines(engine_deadlines),
    .e5_sweep_read(e5_sweep_read),
    .e6_engine_read(e6_engine_read),
    .e6_hit(e6_hit),
    .e6_pass(e6_pass),
    .e6_difference(e6_difference),
    .engine_check_word(engine_check_word),
    .ecc_inject(ecc_inject),
    .ecc_inject_armed(ecc_inject_armed),
    .ecc_inject_taken(ecc_inject_taken),
    .ack_pending(ack_pending),
    .ack_push(ack_push),
    .ack_push_data(ack_push_data),
    .count_event(engine_count)
  );

  // acknowledgments
  hkc_bank_ack u_ack (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .push(ack_push),
    .push_data(ack_push_data),
    .outstanding(outstanding),
    .response_load(response_load),
    .ack_valid(ack_valid),
    .ack_data(ack_data),
    .ack_credit(ack_credit),
    .pending(ack_pending)
  );

  // readiness and BIST
  hkc_bank_control u_control (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .mbist_start(mbist_start),
    .bist_active(bist_active),
    .bist_fail(bist_fail),
    .bist_start(bist_start),
    .bist_running(bist_running),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .clear_active(clear_active),
    .clear_start(clear_start),
    .bank_ready(bank_ready)
  );

  // The compare taps the macro outputs, so it adds no gate to the tag path.
  hkc_bist #(
    .READ_LATENCY(2)
  ) u_bist (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .start(bist_start),
    .active(bist_active),
    .done(),
    .fail(bist_fail),
    .fail_by_macro(bist_fail_by_macro),
    .mem_enable(bist_enable),
    .mem_write(bist_write),
    .mem_address(bist_address),
    .mem_write_data(bist_write_data),
    .mem_read_data({slab_read_data, lease_read_data, tag1_read_data, tag0_read_data})
  );

  // count events in register order 0x08 to 0x0f
  assign count_event = {engine_count, e9_count, e7_count, issue_lookup};

  hkc_bank_regs u_regs (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .bank_id(bank_id),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data),
    .guard(guard),
    .ecc_inject(ecc_inject),
    .ecc_inject_armed(ecc_inject_armed),
    .ecc_inject_taken(ecc_inject_taken),
    .count_event(count_event),
    .bist_fail_by_macro(bist_fail_by_macro)
  );

  // idle when nothing is queued, in flight or owed
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      bank_idle <= 1'b0;
    end else begin
      bank_idle <= lookup0_idle && lookup1_idle && response_idle && lease_idle && !engine_busy && !ack_pending && !ack_valid;
    end
  end

  // chains are stitched after synthesis
  assign scan_out = '0;

endmodule
