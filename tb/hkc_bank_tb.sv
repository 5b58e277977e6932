// Bank partition testbench
module hkc_bank_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import hkc_pkg::*;
  import hkc_ref_pkg::*;

  localparam int BANK_ID = 5;
  localparam logic [29:0] GUARD = 30'd4096;
  localparam int LOOKUP_LATENCY = 9;
  localparam int ACK_LATENCY = 14;
  localparam int CLEAR_CYCLES = 256;
  localparam int RESET_CYCLES = 20;
  localparam int READY_EDGES = 258;
  localparam int BIST_CYCLES = 5386;
  // Drive the start from the tasks just after the edge. A non-blocking write in an initial process runs as a
  // blocking one in Verilator, where the bank then caught the pulse on the edge that drove it.
  localparam realtime DRIVE_DELAY = 0.1ns;

  // ---------------------------------------------------------------------------
  // Block under test

  logic core_clk;
  logic ring_clk;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [1:0] req_valid = '0;
  req_word_t req_word [2] = '{'0, '0};
  logic [1:0] req_credit;
  logic rsp_valid;
  logic rsp_port;
  logic [RSP_BITS-1:0] rsp_data;
  logic [1:0] rsp_credit = '0;
  logic lop_valid = 1'b0;
  lop_word_t lop_bits = '0;
  logic lop_credit;
  logic ack_valid;
  logic [ACK_BITS-1:0] ack_data;
  logic ack_credit = 1'b0;
  logic [31:0] time_base = '0;
  logic mbist_start = 1'b0;
  logic mbist_done;
  logic mbist_fail;
  logic bank_ready;
  logic bank_idle;
  logic ring_in_valid = 1'b0;
  logic ring_in_ready;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_ready = 1'b1;
  logic [15:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  hkc_model model;

  hkc_bank dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .bank_id(3'(BANK_ID)),
    .req0_valid(req_valid[0]),
    .req0_data(req_word[0]),
    .req0_credit(req_credit[0]),
    .req1_valid(req_valid[1]),
    .req1_data(req_word[1]),
    .req1_credit(req_credit[1]),
    .rsp_valid(rsp_valid),
    .rsp_port(rsp_port),
    .rsp_data(rsp_data),
    .rsp0_credit(rsp_credit[0]),
    .rsp1_credit(rsp_credit[1]),
    .lop_valid(lop_valid),
    .lop_data(lop_bits),
    .lop_credit(lop_credit),
    .ack_valid(ack_valid),
    .ack_data(ack_data),
    .ack_credit(ack_credit),
    .time_base(time_base),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .bank_ready(bank_ready),
    .bank_idle(bank_idle),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  `include "hkc_tb_common.svh"

  // ---------------------------------------------------------------------------
  // Request spine

  typedef struct {
    lookup_t lookup;
    int port;
    longint accepted;
  } pending_t;

  pending_t outstanding[int];
  int port_order[2][$];
  lookup_t lookup_queue[2][$];
  int next_tag[2] = '{0, 0};
  int req_credits[2] = '{REQ_QUEUE_DEPTH, REQ_QUEUE_DEPTH};
  bit [1:0] req_credit_seen = '0;
  bit keep_answer[int];
  response_t answers[int];
  longint answer_latency[int];
  longint sent_lookups = 0;

  // lookup mix
  int send_permille = 125;
  logic [63:0] pool[$];
  logic [63:0] hot_keys[$];
  int hot_pct = 0;
  int miss_pct = 10;
  int probe_pct = 10;
  int error_permille = 5;
  bit generate_lookups = 0;

  function automatic int lookup_key(input int port, input logic [23:0] tag);
    return (port << 24) | int'(tag);
  endfunction

  function automatic lookup_t new_lookup(input int port, input logic [63:0] id, input logic [3:0] opcode,
                                         input logic [35:0] reserved);
    lookup_t lookup;
    lookup.id = id;
    lookup.opcode = opcode;
    lookup.reserved = reserved;
    lookup.tag = 24'(next_tag[port]);
    next_tag[port]++;
    return lookup;
  endfunction

  function automatic lookup_t generated_lookup(input int port);
    int draw;
    logic [63:0] id;
    logic [3:0] opcode;
    logic [35:0] reserved;
    draw = random_below(100);
    if (hot_keys.size() != 0 && draw < hot_pct) begin
      id = hot_keys[random_below(hot_keys.size())];
    end else if (pool.size() == 0 || draw < hot_pct + miss_pct) begin
      id = random64();
    end else begin
      id = pool[random_below(pool.size())];
    end
    opcode = (random_below(100) < probe_pct) ? LKP_PROBE : LKP_READ;
    reserved = '0;
    if (random_below(1000) < error_permille) begin
      opcode = 4'(2 + random_below(14));
    end
    return new_lookup(port, id, opcode, reserved);
  endfunction

  bit spine_kind3 = 0;

  // mark a bad lookup as ERROR, as the top does, or with the unused kind 3
  function automatic req_word_t spine_word(input lookup_t lookup);
    req_word_t word;
    word.kind = lookup_kind(lookup);
    if (spine_kind3 && word.kind == OP_ERROR) word.kind = 2'd3;
    word.tag = lookup.tag;
    word.hash = key_hash(lookup.id);
    return word;
  endfunction

  task automatic post_lookup(input int port, input logic [63:0] id, input logic [3:0] opcode, output int key);
    lookup_t lookup;
    lookup = new_lookup(port, id, opcode, '0);
    key = lookup_key(port, lookup.tag);
    keep_answer[key] = 1;
    lookup_queue[port].push_back(lookup);
  endtask

  task automatic wait_answer(input int key, output response_t response, output longint latency);
    longint limit;
    limit = cycle + 3000;
    while (!answers.exists(key) && cycle < limit) begin
      @(posedge core_clk);
    end
    if (!answers.exists(key)) begin
      fail($sformatf("no response to lookup port %0d tag %h", key >> 24, key & 24'hffffff));
      response = '0;
      latency = -1;
      return;
    end
    response = answers[key];
    latency = answer_latency[key];
  endtask

  task automatic lookup_once(input int port, input logic [63:0] id, input logic [3:0] opcode,
                             output response_t response, output longint latency);
    int key;
    post_lookup(port, id, opcode, key);
    wait_answer(key, response, latency);
  endtask

  task automatic expect_result(input int port, input logic [63:0] id, input logic [3:0] opcode,
                               input logic [1:0] result, input string what);
    response_t response;
    longint latency;
    lookup_once(port, id, opcode, response, latency);
    if (response.result !== result) begin
      fail($sformatf("%s: lookup of %h gave %s, expected %s", what, id, result_name(response.result),
                     result_name(result)));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Response landing buffers

  int landing[2] = '{0, 0};
  int landing_drain_pct = 100;

  // ---------------------------------------------------------------------------
  // Lease spine and acknowledgments

  lease_op_t op_queue[$];
  int lop_credits = LOP_QUEUE_DEPTH;
  bit lop_credit_seen = 0;
  int next_seq = 1;
  longint op_accepted[int];
  int ack_count[int];
  logic [3:0] ack_status[int];
  longint ack_cycle[int];
  int ack_landing = 0;
  int ack_drain_pct = 100;
  longint revoked_at[logic [63:0]];
  longint granted_at[logic [63:0]];
  bit revoke_seq[int];

  function automatic int new_seq();
    next_seq++;
    return next_seq - 1;
  endfunction

  function automatic lease_op_t make_op(input logic [1:0] kind, input logic [63:0] id, input int seq,
                                        input logic [31:0] deadline, input int length);
    lease_op_t op;
    op = '0;
    op.kind = kind;
    op.id = id;
    op.seq = 28'(seq);
    op.deadline = deadline;
    op.length = 6'(length);
    op.value = (kind == LOP_GRANT) ? random_value() : '0;
    return op;
  endfunction

  function automatic void grant(input logic [63:0] id, input int length, input logic [31:0] deadline,
                                output int seq);
    seq = new_seq();
    op_queue.push_back(make_op(LOP_GRANT, id, seq, deadline, length));
  endfunction

  function automatic void revoke(input logic [63:0] id, output int seq);
    seq = new_seq();
    revoke_seq[seq] = 1;
    op_queue.push_back(make_op(LOP_REVOKE, id, seq, '0, 0));
  endfunction

  function automatic void renew(input logic [63:0] id, input logic [31:0] deadline, output int seq);
    seq = new_seq();
    op_queue.push_back(make_op(LOP_RENEW, id, seq, deadline, 0));
  endfunction

  function automatic void protocol_error(input logic [63:0] id, output int seq);
    seq = new_seq();
    op_queue.push_back(make_op(LOP_ERROR, id, seq, '0, 0));
  endfunction

  function automatic logic [31:0] far_deadline();
    return 32'(time_now + (64'd1 << 24) + stamp_t'(random_below(1 << 20)));
  endfunction

  task automatic wait_ack(input int seq, output logic [3:0] status);
    longint limit;
    limit = cycle + 4000;
    while (!ack_count.exists(seq) && cycle < limit) begin
      @(posedge core_clk);
    end
    if (!ack_count.exists(seq)) begin
      fail($sformatf("no acknowledgment for sequence %0d", seq));
      status = 'x;
      return;
    end
    status = ack_status[seq];
  endtask

  task automatic expect_ack(input int seq, input logic [3:0] expected, input string what);
    logic [3:0] status;
    wait_ack(seq, status);
    if (status !== expected) begin
      fail($sformatf("%s: acknowledged %s, expected %s", what, status_name(status), status_name(expected)));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Reset, idle and BIST state

  int core_low_edges = 0;
  longint core_release = -1;
  bit core_guard_lost = 0;
  bit mbist_busy = 0;
  bit mbist_done_last = 0;
  longint mbist_done_edge = 0;
  longint last_idle = -1000;
  longint idle_edges[$];
  bit fault_planted = 0;
  bit ready_rise_seen = 0;

  function automatic void core_flush();
    outstanding.delete();
    port_order[0].delete();
    port_order[1].delete();
    revoked_at.delete();
    req_credits = '{REQ_QUEUE_DEPTH, REQ_QUEUE_DEPTH};
    req_credit_seen = '0;
    lop_credits = LOP_QUEUE_DEPTH;
    lop_credit_seen = 0;
    landing = '{0, 0};
    ack_landing = 0;
    mbist_busy = 0;
    idle_edges.delete();
    core_reset_seen = 1;
    model.core_reset(cycle, core_guard_lost);
  endfunction

  // Work that was inside the bank through two edges must show as busy at
  // the second, because bank_idle is a flop.
  task automatic check_busy(input longint from, input longint to, input string what);
    foreach (idle_edges[i]) begin
      if (idle_edges[i] >= from && idle_edges[i] <= to) begin
        fail($sformatf("bank_idle high at %0d while %s was inside the bank (%0d to %0d)", idle_edges[i], what,
                       from, to));
        return;
      end
    end
  endtask

  task automatic take_response(input response_t response, input int port);
    int key;
    pending_t record;
    string text;
    key = lookup_key(port, response.tag);
    if (!outstanding.exists(key)) begin
      fail($sformatf("response for port %0d with tag %h matches no lookup: %s", port, response.tag,
                     response_text(response)));
      return;
    end
    record = outstanding[key];
    outstanding.delete(key);
    if (port_order[port].size() == 0 || port_order[port][0] != response.tag) begin
      fail($sformatf("port %0d: response tag %h left ahead of earlier lookups", port, response.tag));
      for (int i = 0; i < port_order[port].size(); i++) begin
        if (port_order[port][i] == response.tag) begin
          port_order[port].delete(i);
          break;
        end
      end
    end else begin
      void'(port_order[port].pop_front());
    end
    text = model.check_response(record.lookup, response, record.accepted, cycle);
    if (text != "") fail(text);
    if (response.result == RES_HIT && revoked_at.exists(record.lookup.id) && revoked_at[record.lookup.id] <= cycle &&
        (!granted_at.exists(record.lookup.id) || granted_at[record.lookup.id] < revoked_at[record.lookup.id])) begin
      fail($sformatf("read of %h left at %0d, not before its revoke was acknowledged at %0d", record.lookup.id, cycle,
                     revoked_at[record.lookup.id]));
    end
    check_busy(record.accepted + 4, cycle - 2, "a lookup");
    if (keep_answer.exists(key)) begin
      answers[key] = response;
      answer_latency[key] = cycle - record.accepted;
    end
  endtask

  task automatic take_ack(input ack_t ack);
    string text;
    int seq;
    seq = int'(ack.seq);
    text = model.check_ack(ack, cycle);
    if (text != "") fail(text);
    ack_count[seq] = ack_count.exists(seq) ? ack_count[seq] + 1 : 1;
    ack_status[seq] = ack.status;
    ack_cycle[seq] = cycle;
    if (revoke_seq.exists(seq)) revoked_at[ack.id] = cycle;
    if (op_accepted.exists(seq)) check_busy(op_accepted[seq] + 4, cycle - 2, "a lease operation");
  endtask

  always @(posedge core_clk) begin
    bit [1:0] credit_now;
    if (!finishing) begin
      // The bank may register its reset input once, so outputs up to the
      // second low edge can still belong to the old state.
      if (core_rst_n === 1'b0) begin
        core_low_edges++;
        core_release = -1;
        if (core_low_edges >= 3 && (rsp_valid !== 1'b0 || ack_valid !== 1'b0 || req_credit != 0 ||
                                    lop_credit !== 1'b0 || bank_ready !== 1'b0)) begin
          fail($sformatf("bank outputs active %0d edges into core reset: rsp %b ack %b req_credit %b lop_credit %b bank_ready %b", core_low_edges, rsp_valid, ack_valid, req_credit, lop_credit, bank_ready));
        end
        if (core_low_edges >= 3 && (bank_idle !== 1'b0 || mbist_done !== 1'b0 || mbist_fail !== 1'b0)) begin
          fail($sformatf("bank_idle %b mbist_done %b mbist_fail %b %0d edges into core reset", bank_idle, mbist_done,
                         mbist_fail, core_low_edges));
        end
      end else begin
        if (core_low_edges != 0) begin
          core_release = cycle;
          ready_rise_seen = 0;
        end
        core_low_edges = 0;
      end
      if (core_release >= 0 && cycle - core_release < CLEAR_CYCLES && bank_ready === 1'b1) begin
        fail($sformatf("bank_ready high %0d edges after reset, before the tag clear can end", cycle - core_release));
      end
      if (core_release >= 0 && !ready_rise_seen && bank_ready === 1'b1) begin
        ready_rise_seen = 1;
        note($sformatf("bank_ready rose %0d edges after the first edge with core_rst_n high", cycle - core_release));
        if (cycle - core_release != READY_EDGES) begin
          fail($sformatf("bank_ready rose %0d edges after the reset ended, expected %0d", cycle - core_release,
                         READY_EDGES));
        end
      end
      if (core_release >= 0 && cycle - core_release == 100 && bank_idle !== 1'b1 && outstanding.size() == 0 &&
          model.pending_acks() == 0) begin
        fail("bank_idle low during the tag clear with no work inside");
      end

      if (core_low_edges < 3 && core_reset_seen) begin
        // track BIST
        if (mbist_done === 1'b1 && !mbist_done_last) begin
          mbist_done_edge = cycle;
          if (mbist_busy) begin
            model.clear_all(cycle);
            mbist_busy = 0;
          end
        end
        mbist_done_last = (mbist_done === 1'b1);
        if (mbist_fail !== 1'b0 && !fault_planted) fail("mbist_fail high with good macros");
        if (bank_idle === 1'b1) idle_edges.push_back(cycle);
        while (idle_edges.size() > 0 && idle_edges[0] < cycle - 200) void'(idle_edges.pop_front());

        // land responses and acknowledgments
        if (rsp_valid === 1'b1) begin
          landing[rsp_port]++;
          if (landing[rsp_port] > RSP_LANDING_DEPTH) fail($sformatf("response sent to port %0d without credit", rsp_port));
          take_response(response_t'(rsp_data), int'(rsp_port));
        end
        if (ack_valid === 1'b1) begin
          ack_landing++;
          if (ack_landing > ACK_LANDING_DEPTH) fail("acknowledgment sent without credit");
          take_ack(ack_t'(ack_data));
        end

        // drain the buffers and return credits
        for (int p = 0; p < 2; p++) begin
          credit_now[p] = landing[p] > 0 && random_below(100) < landing_drain_pct;
          if (credit_now[p]) landing[p]--;
        end
        rsp_credit <= credit_now;
        if (ack_landing > 0 && random_below(100) < ack_drain_pct) begin
          ack_landing--;
          ack_credit <= 1'b1;
        end else begin
          ack_credit <= 1'b0;
        end

        // register credits from the bank once
        for (int p = 0; p < 2; p++) begin
          if (req_credit_seen[p]) req_credits[p]++;
          if (req_credits[p] > REQ_QUEUE_DEPTH) fail($sformatf("port %0d: more request credits than queue entries", p));
        end
        req_credit_seen = {req_credit[1] === 1'b1, req_credit[0] === 1'b1};
        if (lop_credit_seen) lop_credits++;
        if (lop_credits > LOP_QUEUE_DEPTH) fail("more lease credits than queue entries");
        lop_credit_seen = (lop_credit === 1'b1);
      end
      if (core_low_edges == 2) begin
        core_flush();
      end

      // send lookups and operations for the next edge
      for (int p = 0; p < 2; p++) begin
        bit send;
        lookup_t lookup;
        send = 0;
        if (core_rst_n === 1'b1 && core_low_edges == 0 && bank_ready === 1'b1 && !mbist_busy && req_credits[p] > 0) begin
          if (lookup_queue[p].size() != 0) begin
            lookup = lookup_queue[p].pop_front();
            send = 1;
          end else if (generate_lookups && random_below(1000) < send_permille) begin
            lookup = generated_lookup(p);
            send = 1;
          end
        end
        if (send) begin
          pending_t record;
          record.lookup = lookup;
          record.port = p;
          record.accepted = cycle + 1;
          outstanding[lookup_key(p, lookup.tag)] = record;
          port_order[p].push_back(int'(lookup.tag));
          req_credits[p]--;
          sent_lookups++;
          req_word[p] <= spine_word(lookup);
        end
        req_valid[p] <= send;
      end
      if (core_rst_n === 1'b1 && core_low_edges == 0 && bank_ready === 1'b1 && !mbist_busy && lop_credits > 0 &&
          op_queue.size() != 0) begin
        lease_op_t op;
        op = op_queue.pop_front();
        model.add_op(op, cycle + 1);
        op_accepted[int'(op.seq)] = cycle + 1;
        if (op.kind == LOP_GRANT) granted_at[op.id] = cycle + 1;
        lop_credits--;
        lop_valid <= 1'b1;
        lop_bits <= lop_word(op);
      end else begin
        lop_valid <= 1'b0;
      end
    end
  end

  always @(rsp_valid) check_core_edge("rsp_valid");
  always @(ack_valid) check_core_edge("ack_valid");
  always @(bank_ready) check_core_edge("bank_ready");
  always @(bank_idle) check_core_edge("bank_idle");
  always @(mbist_done) check_core_edge("mbist_done");

  // ---------------------------------------------------------------------------
  // Ring reset

  int ring_low_edges = 0;

  always @(posedge ring_clk) begin
    if (!finishing) begin
      if (ring_rst_n === 1'b0) begin
        ring_low_edges++;
        if (ring_low_edges >= 3 && (ring_in_ready !== 1'b0 || ring_out_valid !== 1'b0)) begin
          fail($sformatf("ring ports active %0d ring edges into ring reset: in_ready %b out_valid %b", ring_low_edges, ring_in_ready, ring_out_valid));
        end
        ring_partial.delete();
        if (ring_low_edges == 2) begin
          ring_received.delete();
          ring_reset_seen = 1;
        end
      end else begin
        ring_low_edges = 0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Common steps

  task automatic core_reset(input int length);
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    repeat (length) @(posedge core_clk);
    core_rst_n <= 1'b1;
    @(posedge core_clk);
  endtask

  task automatic ring_reset(input int length);
    @(posedge ring_clk);
    ring_rst_n <= 1'b0;
    repeat (length) @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    @(posedge ring_clk);
  endtask

  task automatic wait_ready(input int limit);
    longint stop_cycle;
    stop_cycle = cycle + limit;
    while (!(bank_ready === 1'b1 && ring_in_ready === 1'b1) && cycle < stop_cycle) @(posedge core_clk);
    if (!(bank_ready === 1'b1 && ring_in_ready === 1'b1)) begin
      fail($sformatf("bank not ready after %0d cycles (bank_ready %b ring_in_ready %b)", limit, bank_ready,
                     ring_in_ready));
    end
  endtask

  task automatic wait_quiet(input int limit);
    longint stop_cycle;
    generate_lookups = 0;
    stop_cycle = cycle + limit;
    while (cycle < stop_cycle && (lookup_queue[0].size() != 0 || lookup_queue[1].size() != 0 ||
           op_queue.size() != 0 || outstanding.size() != 0 || model.pending_acks() != 0 || bank_idle !== 1'b1)) begin
      @(posedge core_clk);
    end
    if (cycle >= stop_cycle) begin
      fail($sformatf("not quiet after %0d cycles: %0d lookups and %0d operations unanswered, bank_idle %b", limit,
                     outstanding.size(), model.pending_acks(), bank_idle));
    end
  endtask

  task automatic configure_guard(input logic [29:0] guard);
    int nodes[$];
    nodes.push_back(BANK_ID);
    ring_write_nodes(nodes, REG_GUARD, guard);
    model.set_guard(0, guard, guard, cycle);
  endtask

  task automatic bring_up();
    logic [29:0] value;
    core_cycles(RESET_CYCLES);
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    ring_rst_n <= 1'b1;
    wait_ready(600);
    note("out of reset");
    ring_read(BANK_ID, REG_ID, value);
    if (value !== 30'(12'h2d0 + BANK_ID)) fail($sformatf("ID reads %h", value));
    ring_read(BANK_ID, REG_GUARD, value);
    if (value !== 30'h3fff_ffff) fail($sformatf("GUARD reads %h after reset", value));
    configure_guard(GUARD);
  endtask

  task automatic fill_pool(input int count);
    int seq;
    for (int i = 0; i < count; i++) begin
      logic [63:0] id;
      id = make_id(0, random_below(SETS), 1, random64());
      grant(id, 1 + i % 32, far_deadline(), seq);
      pool.push_back(id);
      while (op_queue.size() > 8) @(posedge core_clk);
    end
  endtask

  // find a set that the pool leaves empty
  function automatic int free_set();
    int s;
    bit used;
    do begin
      s = random_below(SETS);
      used = 0;
      foreach (pool[i]) begin
        if (set_of(pool[i]) == 8'(s)) used = 1;
      end
    end while (used);
    return s;
  endfunction

  bit trickle_on = 0;
  int trickle_gap = 40;

  task automatic lease_trickle();
    int seq;
    while (trickle_on) begin
      int draw;
      core_cycles(trickle_gap / 2 + random_below(trickle_gap));
      if (!trickle_on) break;
      draw = random_below(20);
      if (draw < 8 && pool.size() != 0) begin
        renew(pool[random_below(pool.size())], far_deadline(), seq);
      end else if (draw < 14 || pool.size() == 0) begin
        logic [63:0] id;
        id = make_id(0, random_below(SETS), 1, random64());
        grant(id, 1 + random_below(32), far_deadline(), seq);
        pool.push_back(id);
      end else if (draw < 19) begin
        revoke(pool[random_below(pool.size())], seq);
      end else begin
        protocol_error(pool[random_below(pool.size())], seq);
      end
    end
  endtask

  task automatic start_traffic(input int trickle);
    generate_lookups = 1;
    if (trickle > 0) begin
      trickle_gap = trickle;
      trickle_on = 1;
      fork
        lease_trickle();
      join_none
    end
  endtask

  task automatic stop_traffic();
    trickle_on = 0;
    generate_lookups = 0;
    core_cycles(2);
  endtask

  // check messages for other nodes and missing registers
  task automatic check_ring();
    ring_message_t message;
    bit found;
    logic [29:0] value;
    int passed;
    ring_push(RING_READ, BANK_ID, 8'h07, '0);
    ring_reply(BANK_ID, 8'h07, message, found);
    if (!found || message.kind != RING_NO_REGISTER || message.data != 0) fail("register 0x07 not NO_REGISTER");
    ring_access(RING_WRITE, BANK_ID, REG_HITS, 30'h1555_5555, value);
    if (value === 30'h1555_5555) fail("write to HITS changed it");
    ring_push(RING_WRITE, RING_TOP_NODE, REG_MBIST_CONTROL, 30'h1);
    ring_push(RING_READ, 2, REG_GUARD, '0);
    ring_push(RING_RESPONSE, BANK_ID, REG_GUARD, 30'h2345);
    ring_cycles(60);
    passed = 0;
    while (ring_received.size() != 0) begin
      message = ring_received.pop_front();
      if (message.kind == RING_WRITE && message.node == RING_TOP_NODE && message.data == 30'h1) passed++;
      if (message.kind == RING_READ && message.node == 2 && message.address == REG_GUARD) passed++;
      if (message.kind == RING_RESPONSE && message.node == BANK_ID && message.data == 30'h2345) passed++;
    end
    if (passed != 3) fail($sformatf("%0d of 3 passing messages left ring_out unchanged", passed));
    if (mbist_done !== 1'b0 || bank_ready !== 1'b1) fail("a message for the top node acted on the bank");
  endtask

  task automatic check_latencies();
    response_t response;
    longint latency;
    int seq;
    logic [1:0] kind;
    for (int p = 0; p < 2; p++) begin
      wait_quiet(2000);
      core_cycles(8);
      lookup_once(p, pool[p], LKP_READ, response, latency);
      if (latency != LOOKUP_LATENCY) begin
        fail($sformatf("port %0d: lookup answered after %0d cycles, expected %0d", p, latency, LOOKUP_LATENCY));
      end
    end
    for (int k = 0; k < 4; k++) begin
      logic [3:0] status;
      wait_quiet(2000);
      core_cycles(8);
      case (k)
        0: revoke(make_id(0, random_below(SETS), 1, random64()), seq);
        1: renew(pool[0], far_deadline(), seq);
        2: grant(pool[0], 32, far_deadline(), seq);
        default: protocol_error(pool[1], seq);
      endcase
      wait_ack(seq, status);
      if (ack_cycle[seq] - op_accepted[seq] != ACK_LATENCY) begin
        fail($sformatf("operation kind %0d acknowledged after %0d cycles, expected %0d", k,
                       ack_cycle[seq] - op_accepted[seq], ACK_LATENCY));
      end
    end
    note("latencies checked");
  endtask

  // ---------------------------------------------------------------------------
  // workload: the load of one bank under the top's workload

  task automatic test_workload();
    longint start_cycle;
    longint start_sent;
    int window;
    if (!$value$plusargs("window=%d", window)) window = 8000;
    bring_up();
    fill_pool(96);
    wait_quiet(4000);
    check_ring();
    check_latencies();
    landing_drain_pct = 70;
    ack_drain_pct = 70;
    start_traffic(40);
    start_cycle = cycle;
    start_sent = sent_lookups;
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    core_cycles(window);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    stop_traffic();
    wait_quiet(4000);
    note($sformatf("%0d lookups in %0d cycles", sent_lookups - start_sent, cycle - start_cycle));
    $display("FIGURE bank_lookups_per_100_cycles %0.1f", 100.0 * real'(sent_lookups - start_sent) /
             real'(cycle - start_cycle));
    landing_drain_pct = 100;
    ack_drain_pct = 100;

    // fill both request queues and drain them
    for (int burst = 0; burst < 4; burst++) begin
      send_permille = 1000;
      landing_drain_pct = (burst % 2 == 0) ? 100 : 50;
      start_traffic(0);
      core_cycles(200);
      stop_traffic();
      wait_quiet(4000);
    end
    note("request queues filled and drained");
    send_permille = 125;
    landing_drain_pct = 100;
    check_counts(BANK_ID, 0);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // ---------------------------------------------------------------------------
  // mbist: the top starts BIST only on an idle, ready bank

  task automatic run_bist(output longint cycles);
    longint start_edge;
    wait_quiet(4000);
    @(posedge core_clk);
    #(DRIVE_DELAY) mbist_start = 1'b1;
    mbist_busy = 1;
    start_edge = cycle + 1;
    @(posedge core_clk);
    #(DRIVE_DELAY) mbist_start = 1'b0;
    core_cycles(2);
    if (mbist_done !== 1'b0 || bank_ready !== 1'b0) fail("mbist_done or bank_ready high after a BIST start");
    while (mbist_done !== 1'b1 && cycle - start_edge < 45000) begin
      if (bank_ready === 1'b1) begin
        fail("bank_ready high during BIST");
        break;
      end
      if (bank_idle !== 1'b1) begin
        fail("bank_idle low during BIST of an idle bank");
        break;
      end
      @(posedge core_clk);
    end
    @(posedge core_clk);
    cycles = mbist_done_edge - start_edge;
    if (mbist_done !== 1'b1) fail("BIST did not finish within 45,000 cycles");
    if (cycles != BIST_CYCLES) fail($sformatf("BIST took %0d cycles, expected %0d", cycles, BIST_CYCLES));
    if (mbist_fail !== fault_planted) fail($sformatf("mbist_fail %b after BIST, fault planted %b", mbist_fail, fault_planted));
    if (bank_ready !== 1'b1) fail("bank_ready low after BIST");
  endtask

  // BIST_FAIL reads exact 1 us after mbist_done rises
  task automatic wait_after_done();
    while (real'(cycle - mbist_done_edge) * core_period_ns < 1000.0) @(posedge core_clk);
  endtask

  task automatic check_bist_fail(input logic [29:0] expected, input string what, output logic [29:0] value);
    ring_read(BANK_ID, REG_BIST_FAIL, value);
    note($sformatf("BIST_FAIL %s: %h (%s)", what, value, bist_fail_text(value)));
    if (value !== expected) begin
      fail($sformatf("BIST_FAIL reads %h (%s) %s, expected %h (%s)", value, bist_fail_text(value), what, expected,
                     bist_fail_text(expected)));
    end
  endtask

  task automatic test_mbist();
    longint cycles;
    int seq;
    logic [29:0] value;
    bring_up();
    fill_pool(32);
    start_traffic(30);
    core_cycles(500);
    stop_traffic();
    run_bist(cycles);
    $display("FIGURE mbist_cycles %0d", cycles);
    if (cycles >= 40000) fail($sformatf("BIST took %0d cycles", cycles));
    wait_after_done();
    check_bist_fail(30'd0, "after a passing run", value);
    foreach (pool[i]) begin
      if (i < 8) expect_result(i % 2, pool[i], LKP_READ, RES_MISS, "after BIST");
    end
    core_cycles(300);
    if (mbist_done !== 1'b1) fail("mbist_done not held after the run");

    // check service and a second run
    grant(pool[0], 32, far_deadline(), seq);
    expect_ack(seq, ACK_GRANTED, "grant after BIST");
    expect_result(0, pool[0], LKP_READ, RES_HIT, "after BIST and a new grant");
    start_traffic(30);
    core_cycles(500);
    stop_traffic();
    run_bist(cycles);
    note($sformatf("second BIST took %0d cycles", cycles));

    // hold the start high through a run and after it
    wait_quiet(4000);
    @(posedge core_clk);
    #(DRIVE_DELAY) mbist_start = 1'b1;
    mbist_busy = 1;
    core_cycles(3);
    while (mbist_done !== 1'b1 && mbist_busy) @(posedge core_clk);
    core_cycles(2000);
    if (mbist_done !== 1'b1 || bank_ready !== 1'b1) fail("a start held high ran BIST again");
    @(posedge core_clk);
    #(DRIVE_DELAY) mbist_start = 1'b0;
    core_cycles(4);
    note("start held through a run");
    check_bist_fail(30'd0, "after three passing runs", value);
    check_served("after a run with the start held");
    check_counts(BANK_ID, 0);
  endtask

  // ---------------------------------------------------------------------------
  // mbist_fault: a stuck-at cell that +fault_macro plants in one macro model

  task automatic test_mbist_fault();
    string macro;
    longint cycles;
    int fault_bit;
    logic [29:0] value;
    if (!$value$plusargs("fault_macro=%s", macro)) begin
      fail("mbist_fault needs +fault_macro");
      return;
    end
    fault_bit = bist_macro_bit(macro);
    if (fault_bit < 0) begin
      fail($sformatf("no macro of BIST_FAIL in +fault_macro=%s", macro));
      return;
    end
    fault_planted = 1;
    note($sformatf("stuck-at cell planted in %s", macro));
    bring_up();
    fill_pool(8);
    run_bist(cycles);
    note($sformatf("BIST took %0d cycles, mbist_fail %b", cycles, mbist_fail));

    // name the macro from BIST_FAIL
    wait_after_done();
    check_bist_fail(30'h1 << fault_bit, $sformatf("after a fault in %s", macro), value);
    $display("MBIST fault: bank %0d macro %s", BANK_ID, bist_fail_text(value));
    if (mbist_done !== 1'b1 || mbist_fail !== 1'b1) fail("mbist_done and mbist_fail not held after the run");

    core_reset(RESET_CYCLES);
    core_cycles(2);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) fail("BIST result kept through a core reset");
    wait_ready(600);
    core_cycles(int'(1000.0 / core_period_ns) + 1);
    check_bist_fail(30'd0, "after a core reset", value);
  endtask

  // ---------------------------------------------------------------------------
  // lease_races: revoke, evict and renew a hot key under load

  task automatic test_lease_races();
    bring_up();
    fill_pool(48);
    wait_quiet(4000);
    for (int set_round = 0; set_round < 3; set_round++) begin
      int s;
      logic [63:0] a;
      logic [63:0] others[3];
      logic [63:0] evictor;
      logic [63:0] absent;
      logic [31:0] base;
      int seq;
      logic [3:0] status;

      s = free_set();
      a = make_id(0, s, 1, random64());
      foreach (others[i]) others[i] = make_id(0, s, 1, random64());
      evictor = make_id(0, s, 1, random64());
      absent = make_id(0, s, 1, random64());
      base = far_deadline();
      grant(a, 32, base, seq);
      foreach (others[i]) grant(others[i], 8 + i, base + 32'(1000 * (i + 1)), seq);
      wait_quiet(2000);

      hot_keys.delete();
      repeat (4) hot_keys.push_back(a);
      foreach (others[i]) hot_keys.push_back(others[i]);
      hot_keys.push_back(evictor);
      hot_pct = 70;
      send_permille = 450;
      landing_drain_pct = (set_round == 1) ? 30 : 60;
      ack_drain_pct = (set_round == 2) ? 20 : 100;
      start_traffic(0);
      core_cycles(100);

      for (int round = 0; round < 5; round++) begin
        revoke(a, seq);
        expect_ack(seq, ACK_REVOKED, "revoke of the hot key");
        core_cycles(20 + random_below(40));
        grant(a, 1 + round, base + 32'(round), seq);
        expect_ack(seq, ACK_GRANTED, "grant of the hot key");
        core_cycles(20 + random_below(40));
        grant(evictor, 32, base + 32'(100000), seq);
        expect_ack(seq, ACK_GRANTED, "grant that evicts the hot key");
        core_cycles(10 + random_below(30));
        revoke(a, seq);
        expect_ack(seq, ACK_NOT_PRESENT, "revoke of the evicted key");
        revoke(absent, seq);
        expect_ack(seq, ACK_NOT_PRESENT, "revoke of an absent key");
        renew(others[0], 32'(time_now) + 32'(GUARD / 2), seq);
        expect_ack(seq, ACK_RENEWED, "renew to a lapsed deadline");
        core_cycles(20 + random_below(40));
        renew(others[0], base + 32'(1000), seq);
        wait_ack(seq, status);
        if (status == ACK_NOT_PRESENT) begin
          grant(others[0], 8, base + 32'(1000), seq);
          expect_ack(seq, ACK_GRANTED, "grant after the sweep took a lapsed key");
        end
        revoke(evictor, seq);
        expect_ack(seq, ACK_REVOKED, "revoke of the evicting key");
        grant(a, 32, base, seq);
        expect_ack(seq, ACK_GRANTED, "grant of the hot key");
        core_cycles(10 + random_below(30));
      end
      stop_traffic();
      hot_pct = 0;
      send_permille = 125;
      landing_drain_pct = 100;
      ack_drain_pct = 100;
      wait_quiet(4000);
    end
    check_counts(BANK_ID, 0);
  endtask

  // ---------------------------------------------------------------------------
  // ecc: single and double errors through ECC_INJECT

  task automatic ecc_case(input logic [15:0] inject, input int length, input logic [1:0] result, input bit corrected,
                          input string what, output logic [63:0] id);
    response_t response;
    longint latency;
    int seq;
    int nodes[$];
    nodes.push_back(BANK_ID);
    ring_write_nodes(nodes, REG_ECC_INJECT, 30'(inject));
    model.arm_injection(0, inject);
    id = make_id(0, random_below(SETS), 1, random64());
    grant(id, length, far_deadline(), seq);
    expect_ack(seq, ACK_GRANTED, what);
    lookup_once(random_below(2), id, LKP_READ, response, latency);
    if (response.result != result || response.corrected != corrected) begin
      fail($sformatf("%s: read gave %s, corrected %0d", what, result_name(response.result), response.corrected));
    end
    lookup_once(random_below(2), id, LKP_PROBE, response, latency);
    if (response.result != RES_HIT || response.corrected != 0) begin
      fail($sformatf("%s: probe gave %s, corrected %0d", what, result_name(response.result), response.corrected));
    end
  endtask

  task automatic test_ecc();
    logic [63:0] id;
    logic [63:0] double_id;
    int seq;
    int nodes[$];
    bring_up();
    ecc_case(16'h00bf, 32, RES_HIT, 1, "data bit 63", id);
    ecc_case(16'h00c7, 32, RES_HIT, 1, "check bit 71", id);
    ecc_case(16'h8180, 32, RES_ERROR, 0, "data bits 0 and 1", double_id);
    ecc_case(16'hc1c0, 4, RES_ERROR, 0, "check bits 64 and 65", id);
    ecc_case(16'h0000, 32, RES_HIT, 0, "nothing armed", id);
    ecc_case(16'h00a0, 2, RES_HIT, 1, "bit 32 of a two-byte value", id);

    // give bit numbers with their enables low
    for (int index = 0; index < 72; index += 7) begin
      ecc_case(16'(index), 32, RES_HIT, 0, $sformatf("bit A %0d without its enable", index), id);
      ecc_case(16'((71 - index) << 8), 32, RES_HIT, 0, $sformatf("bit B %0d without its enable", 71 - index), id);
    end
    renew(double_id, far_deadline(), seq);
    expect_ack(seq, ACK_RENEWED, "renew of a damaged key");
    expect_result(0, double_id, LKP_READ, RES_ERROR, "after renew");
    nodes.push_back(BANK_ID);
    ring_write_nodes(nodes, REG_ECC_INJECT, 30'h0081);
    model.arm_injection(0, 16'h0081);
    revoke(make_id(0, 1, 1, random64()), seq);
    renew(double_id, far_deadline(), seq);
    protocol_error(double_id, seq);
    wait_quiet(2000);
    id = make_id(0, 9, 1, random64());
    grant(id, 32, far_deadline(), seq);
    expect_ack(seq, ACK_GRANTED, "grant after other operations");
    expect_result(1, id, LKP_READ, RES_HIT, "injection kept for the next grant");
    ring_write_nodes(nodes, REG_ECC_INJECT, 30'h0);

    // send the unused spine kind 3, answered as ERROR
    wait_quiet(2000);
    spine_kind3 = 1;
    for (int p = 0; p < 2; p++) begin
      response_t response;
      longint latency;
      lookup_once(p, id, 4'(9 + p), response, latency);
      if (response.result != RES_ERROR || response.length_m1 != 0 || response.value != 0 || response.corrected != 0) begin
        fail($sformatf("spine kind 3 on port %0d: %s", p, response_text(response)));
      end
    end
    spine_kind3 = 0;
    wait_quiet(2000);
    check_counts(BANK_ID, 0);
  endtask

  // ---------------------------------------------------------------------------
  // ecc_cell: one or two stuck slab cells under a key, planted by +fault_macro

  task automatic test_ecc_cell();
    string macro;
    int slab;
    int set_index;
    int macro_bits[$];
    int bit_number;
    int stuck;
    int way;
    int value_bits[$];
    logic [63:0] id;
    lease_op_t op;
    int seq;
    response_t response;
    longint latency;
    if (!$value$plusargs("fault_macro=%s", macro) || $sscanf(macro, "u_slab_%d", slab) != 1 || slab > 7 ||
        !$value$plusargs("fault_address=%d", set_index) || !$value$plusargs("fault_bit=%d", bit_number) ||
        !$value$plusargs("fault_value=%d", stuck)) begin
      fail("ecc_cell needs +fault_macro=u_slab_0 to u_slab_7, +fault_address, +fault_bit and +fault_value");
      return;
    end
    macro_bits.push_back(bit_number);
    if ($value$plusargs("fault_bit2=%d", bit_number)) macro_bits.push_back(bit_number);
    way = slab / 2;
    foreach (macro_bits[i]) begin
      value_bits.push_back(128 * (slab % 2) + macro_bits[i]);
      model.plant_cell(0, set_index, way, value_bits[i], stuck[0]);
      note($sformatf("value bit %0d of way %0d in set %0d stuck at %0d (lane %0d)", value_bits[i], way, set_index,
                     stuck, value_bits[i] / 64));
    end
    bring_up();

    // fill the ways below the stuck one
    for (int other = 0; other < way; other++) begin
      grant(make_id(0, set_index, 1, random64()), 32, far_deadline(), seq);
    end

    // Write the opposite of the stuck value into the first cell, then into
    // every cell, then into none. One error is corrected, two give ERROR.
    id = make_id(0, set_index, 1, random64());
    for (int round = 0; round < 3; round++) begin
      int flipped;
      logic [1:0] result;
      seq = new_seq();
      op = make_op(LOP_GRANT, id, seq, far_deadline(), 32);
      flipped = (round == 0) ? 1 : (round == 1) ? value_bits.size() : 0;
      foreach (value_bits[i]) op.value[value_bits[i]] = (i < flipped) ? ~stuck[0] : stuck[0];
      op_queue.push_back(op);
      expect_ack(seq, ACK_GRANTED, "grant over the stuck cells");
      lookup_once(round % 2, id, LKP_READ, response, latency);
      result = (flipped > 1) ? RES_ERROR : RES_HIT;
      if (response.result != result || response.corrected != (flipped == 1)) begin
        fail($sformatf("read over the stuck cells with %0d of %0d written opposite: %s", flipped, value_bits.size(),
                       response_text(response)));
      end
      lookup_once(1 - round % 2, id, LKP_PROBE, response, latency);
      if (response.result != RES_HIT || response.corrected != 0) fail("probe over the stuck cells");
    end
    wait_quiet(2000);
    check_counts(BANK_ID, 0);
  endtask

  // ---------------------------------------------------------------------------
  // wrap: leases lapse without a revoke and the time base runs past 2^31

  task automatic test_wrap();
    localparam logic [29:0] WRAP_GUARD = 30'd1 << 23;
    logic [63:0] short_id;
    logic [63:0] long_id;
    logic [63:0] fresh[4];
    logic [31:0] deadline;
    stamp_t lapse;
    int seq;
    response_t response;
    longint latency;

    bring_up();
    configure_guard(WRAP_GUARD);
    time_step = 16383;
    fill_pool(16);
    short_id = make_id(0, 200, 1, random64());
    long_id = make_id(0, 200, 1, random64());
    deadline = 32'(time_now) + 32'(1 << 25);
    lapse = time_now + stamp_t'(1 << 25) - stamp_t'(WRAP_GUARD);
    grant(short_id, 1, deadline, seq);
    grant(long_id, 32, deadline + 32'd4096, seq);
    wait_quiet(1000);
    lookup_once(0, short_id, LKP_READ, response, latency);
    if (response.result != RES_HIT || response.length_m1 != 0 || response.value[255:8] != 0) begin
      fail($sformatf("length 1: %s", response_text(response)));
    end
    lookup_once(1, long_id, LKP_READ, response, latency);
    if (response.result != RES_HIT || response.length_m1 != 31) fail($sformatf("length 32: %s", response_text(response)));

    // keep light traffic on while the sweep runs
    send_permille = 60;
    start_traffic(0);
    while (time_now < lapse + stamp_t'(WRAP_GUARD) + (stamp_t'(1) << 31) + stamp_t'(1 << 24)) begin
      core_cycles(1000);
      lookup_once(0, short_id, LKP_READ, response, latency);
      lookup_once(1, long_id, LKP_PROBE, response, latency);
    end
    stop_traffic();
    wait_quiet(1000);
    note("time base is 2^31 past the deadlines");
    expect_result(0, short_id, LKP_READ, RES_MISS, "2^31 past the deadline");
    expect_result(1, long_id, LKP_READ, RES_MISS, "2^31 past the deadline");
    foreach (fresh[i]) begin
      fresh[i] = make_id(0, 200, 1, random64());
      grant(fresh[i], 1 + 31 * (i % 2), 32'(time_now) + 32'(1 << 26) + 32'(i), seq);
    end
    wait_quiet(1000);
    foreach (fresh[i]) expect_result(i % 2, fresh[i], LKP_READ, RES_HIT, "new key in a swept set");
    time_step = 4;
    send_permille = 125;
    wait_quiet(1000);

    // Read one key on both ports in every cycle while its lease runs out, so
    // the lookups take the issue slot back to back. Each must be checked
    // against its own time sample, never that of the lookup behind it.
    begin
      logic [63:0] edge_id;
      int keys[$];
      int hits;
      int expired;
      edge_id = make_id(0, 201, 1, random64());
      grant(edge_id, 4, 32'(time_now) + 32'(WRAP_GUARD) + 32'(4 * 150), seq);
      expect_ack(seq, ACK_GRANTED, "grant that lapses under reads");

      // Watch for empty response slots while the request queues stay full.
      // Only a due sweep step takes them, once 224 cycles have passed since
      // the last step completed.
      fork
        begin
          longint last_gap;
          longint last_step;
          last_gap = -1000;
          last_step = -1000;
          core_cycles(24);
          while (lookup_queue[0].size() + lookup_queue[1].size() > 8) begin
            @(posedge core_clk);
            if (rsp_valid !== 1'b1) begin
              if (cycle - last_gap > 8) begin
                if (cycle - last_step < 224) begin
                  fail($sformatf("due sweep steps %0d cycles apart under saturating lookups", cycle - last_step));
                end
                note($sformatf("sweep step took the issue slot at %0d", cycle));
                last_step = cycle;
              end
              last_gap = cycle;
            end
          end
        end
      join_none
      for (int i = 0; i < 240; i++) begin
        int key;
        for (int p = 0; p < 2; p++) begin
          post_lookup(p, edge_id, LKP_READ, key);
          keys.push_back(key);
        end
        @(posedge core_clk);
      end
      wait_quiet(1000);
      hits = 0;
      expired = 0;
      foreach (keys[i]) begin
        if (answers.exists(keys[i]) && answers[keys[i]].result == RES_HIT) hits++;
        if (answers.exists(keys[i]) && answers[keys[i]].result == RES_EXPIRED) expired++;
      end
      note($sformatf("lapse under back-to-back reads: %0d HIT, %0d EXPIRED", hits, expired));
      if (hits == 0 || expired == 0) fail("back-to-back reads did not cross the lapse");
    end
    check_counts(BANK_ID, 0);
  endtask

  // ---------------------------------------------------------------------------
  // resets: core and ring resets of the bank, alone and together

  task automatic check_served(input string what);
    int seq;
    logic [63:0] id;
    for (int i = 0; i < 3; i++) begin
      id = make_id(0, random_below(SETS), 1, random64());
      grant(id, 5, far_deadline(), seq);
      expect_ack(seq, ACK_GRANTED, what);
      expect_result(i % 2, id, LKP_READ, RES_HIT, what);
    end
  endtask

  task automatic check_grant_ecc(input bit corrected, input string what);
    logic [63:0] id;
    response_t response;
    longint latency;
    int seq;
    id = make_id(0, random_below(SETS), 1, random64());
    grant(id, 32, far_deadline(), seq);
    expect_ack(seq, ACK_GRANTED, what);
    lookup_once(1, id, LKP_READ, response, latency);
    if (response.result != RES_HIT || response.corrected != corrected) fail(what);
  endtask

  task automatic test_resets();
    logic [29:0] value;
    int nodes[$];
    longint cycles;
    response_t response;
    longint latency;
    int seq;

    bring_up();
    fill_pool(32);
    wait_quiet(4000);
    nodes.push_back(BANK_ID);
    ring_write_nodes(nodes, REG_ECC_INJECT, 30'h0085);
    model.arm_injection(0, 16'h0085);

    // reset the core in mid-traffic
    landing_drain_pct = 50;
    start_traffic(12);
    core_cycles(300);
    core_reset(RESET_CYCLES);
    note("core reset alone");
    wait_ready(600);
    core_cycles(100);
    stop_traffic();
    landing_drain_pct = 100;
    wait_quiet(3000);
    check_served("guard after a core reset");
    check_grant_ecc(0, "the resend after a core reset armed an injection");
    check_counts(BANK_ID, 0);

    // reset the ring in mid-traffic and in a message
    start_traffic(12);
    for (int flits = 1; flits <= 2; flits++) begin
      ring_push(RING_WRITE, BANK_ID, REG_GUARD, 30'h3fff_fff0);
      while (ring_flits.size() > 3 - flits) @(posedge ring_clk);
      ring_hold = 1;
      ring_flits.delete();
      ring_reset(8);
      ring_hold = 0;
      ring_flits.push_back(16'h7fff);
      ring_read(BANK_ID, REG_GUARD, value);
      if (value !== 30'h3fff_ffff) fail($sformatf("GUARD reads %h after a ring reset in a message", value));
    end
    core_cycles(200);
    stop_traffic();
    wait_quiet(3000);
    check_served("core guard after a ring reset");
    ring_write_nodes(nodes, REG_ECC_INJECT, 30'h0085);
    model.arm_injection(0, 16'h0085);
    ring_reset(8);
    check_grant_ecc(1, "armed injection lost by a ring reset");
    configure_guard(GUARD);

    // reset both together
    start_traffic(12);
    core_cycles(300);
    core_guard_lost = 1;
    fork
      core_reset(RESET_CYCLES);
      ring_reset(8);
    join
    core_guard_lost = 0;
    note("both resets");
    wait_ready(600);
    stop_traffic();
    wait_quiet(3000);
    grant(pool[0], 8, far_deadline(), seq);
    expect_ack(seq, ACK_GRANTED, "grant before the guard is written");
    lookup_once(0, pool[0], LKP_READ, response, latency);
    if (response.result == RES_HIT) fail("read served before the guard was written again");
    configure_guard(GUARD);
    check_served("guard written after both resets");

    // Let port 1 take the last lookup before a core reset, then offer one
    // lookup on each port in the same cycle. The arbiter starts again from
    // its reset state, so port 1 goes first and port 0 one cycle later.
    begin
      int keys[2];
      longint latencies[2];
      wait_quiet(2000);
      lookup_once(1, make_id(0, random_below(SETS), 1, random64()), LKP_READ, response, latency);
      core_reset(RESET_CYCLES);
      wait_ready(600);
      core_cycles(40);
      for (int p = 0; p < 2; p++) post_lookup(p, make_id(0, random_below(SETS), 1, random64()), LKP_READ, keys[p]);
      for (int p = 0; p < 2; p++) wait_answer(keys[p], response, latencies[p]);
      note($sformatf("first tie after a core reset: port 0 after %0d cycles, port 1 after %0d", latencies[0],
                     latencies[1]));
      if (latencies[1] != LOOKUP_LATENCY || latencies[0] != LOOKUP_LATENCY + 1) begin
        fail("the first tie after a core reset did not go to port 1");
      end
    end

    // reset the core during BIST
    wait_quiet(2000);
    @(posedge core_clk);
    #(DRIVE_DELAY) mbist_start = 1'b1;
    @(posedge core_clk);
    #(DRIVE_DELAY) mbist_start = 1'b0;
    core_cycles(2000);
    core_reset(RESET_CYCLES);
    core_cycles(2);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) fail("BIST outputs set after a core reset during the run");
    wait_ready(600);
    check_served("after a core reset during BIST");
    run_bist(cycles);
    check_counts(BANK_ID, 0);
  endtask

  // ---------------------------------------------------------------------------
  // sweep_overlap: a revoke or grant must never be undone by a sweep step

  task automatic test_sweep_overlap();
    int rounds;
    logic [63:0] a;
    logic [63:0] lapsed;
    logic [63:0] late;
    int seq;
    int s;
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 160;
    bring_up();
    fill_pool(32);
    wait_quiet(4000);
    s = free_set();
    send_permille = 40;
    miss_pct = 30;
    start_traffic(0);
    for (int round = 0; round < rounds; round++) begin
      a = make_id(0, s, 1, random64());
      lapsed = make_id(0, s, 1, random64());
      late = make_id(0, s, 1, random64());
      grant(a, 16, far_deadline(), seq);
      expect_ack(seq, ACK_GRANTED, "grant of A into way 0");
      grant(lapsed, 8, 32'(time_now) - 32'(GUARD * 4), seq);
      expect_ack(seq, ACK_GRANTED, "grant of a lapsed key into way 1");
      core_cycles(random_below(320));
      revoke(a, seq);
      expect_ack(seq, ACK_REVOKED, "revoke of A beside a lapsed key");
      expect_result(round % 2, a, LKP_READ, RES_MISS, "A after its revoke");
      grant(late, 4, far_deadline(), seq);
      core_cycles(random_below(8));
      expect_ack(seq, ACK_GRANTED, "grant beside a lapsed key");
      expect_result(round % 2, late, LKP_READ, RES_HIT, "grant beside a lapsed key");
      core_cycles(random_below(320));
      expect_result(1 - round % 2, a, LKP_READ, RES_MISS, "A later");
      expect_result(1 - round % 2, late, LKP_READ, RES_HIT, "granted key later");
      revoke(late, seq);
      expect_ack(seq, ACK_REVOKED, "revoke of the granted key");
      revoke(lapsed, seq);
      wait_quiet(2000);
      start_traffic(0);
    end
    stop_traffic();
    wait_quiet(2000);

    // Read lapsed sets while the sweep passes live ones. A sweep step must
    // write back the ways of its own set, never those of a later read.
    begin
      logic [63:0] lapsed_keys[$];

      // Put a live key beside three lapsed ones in some sets. Their sweep
      // write waits behind the lookups, and it must keep the mask of its own
      // read while lookups of lapsed sets pass E6.
      for (int group = 0; group < 16; group++) begin
        logic [63:0] live;
        s = free_set();
        live = make_id(0, s, 1, random64());
        grant(live, 8, far_deadline(), seq);
        pool.push_back(live);
        for (int way = 1; way < WAYS; way++) begin
          grant(make_id(0, s, 1, random64()), 4, 32'(time_now) - 32'(GUARD * 4), seq);
        end
      end
      for (int group = 0; group < 8; group++) begin
        s = free_set();
        for (int way = 0; way < WAYS; way++) begin
          lapsed = make_id(0, s, 1, random64());
          grant(lapsed, 4, 32'(time_now) - 32'(GUARD * 4), seq);
          lapsed_keys.push_back(lapsed);
        end
      end
      wait_quiet(2000);
      hot_keys = lapsed_keys;
      hot_pct = 100;
      send_permille = 300;
      start_traffic(0);
      core_cycles(3000);
      stop_traffic();
      hot_pct = 0;
      hot_keys.delete();
      wait_quiet(2000);
      note("lapsed sets read during a sweep pass");
      foreach (pool[i]) expect_result(i % 2, pool[i], LKP_READ, RES_HIT, "live key after lapsed reads");
    end
    check_counts(BANK_ID, 0);
  endtask

  // ---------------------------------------------------------------------------
  // revoke_inflight_reads: reads of a key on both ports every cycle while it
  // is revoked, then while it is evicted and revoked

  task automatic test_revoke_inflight_reads();
    int rounds;
    logic [63:0] a;
    logic [63:0] others[3];
    logic [63:0] evictor;
    logic [31:0] base;
    int s;
    int seq;
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 24;
    bring_up();
    fill_pool(16);
    wait_quiet(4000);
    s = free_set();
    send_permille = 1000;
    miss_pct = 0;
    probe_pct = 0;
    error_permille = 0;
    hot_pct = 100;

    // revoke a key under reads from both ports
    for (int round = 0; round < rounds; round++) begin
      a = make_id(0, s, 1, random64());
      grant(a, 32, far_deadline(), seq);
      expect_ack(seq, ACK_GRANTED, "grant of the read key");
      hot_keys.delete();
      hot_keys.push_back(a);
      landing_drain_pct = (round % 3 == 2) ? 40 : 100;
      start_traffic(0);
      core_cycles(random_below(24));
      revoke(a, seq);
      expect_ack(seq, ACK_REVOKED, "revoke under reads");
      core_cycles(20 + random_below(8));
      stop_traffic();
      wait_quiet(2000);
      expect_result(round % 2, a, LKP_READ, RES_MISS, "read after the revoke");
    end
    note("revokes under reads done");

    // evict the key with a grant, then revoke it, under reads
    for (int round = 0; round < rounds; round++) begin
      a = make_id(0, s, 1, random64());
      foreach (others[i]) others[i] = make_id(0, s, 1, random64());
      evictor = make_id(0, s, 1, random64());
      base = far_deadline();
      grant(a, 32, base, seq);
      foreach (others[i]) grant(others[i], 8, base + 32'(1000 * (i + 1)), seq);
      wait_quiet(2000);
      hot_keys.delete();
      hot_keys.push_back(a);
      landing_drain_pct = (round % 3 == 2) ? 40 : 100;
      ack_drain_pct = (round % 4 == 3) ? 30 : 100;
      start_traffic(0);
      core_cycles(random_below(24));
      grant(evictor, 16, base + 32'(100000), seq);
      revoke(a, seq);
      expect_ack(seq, ACK_NOT_PRESENT, "revoke of the evicted key under reads");
      core_cycles(20 + random_below(8));
      stop_traffic();
      wait_quiet(2000);
      expect_result(round % 2, a, LKP_READ, RES_MISS, "read after the eviction");
      expect_result(round % 2, evictor, LKP_READ, RES_HIT, "read of the evicting key");
      revoke(evictor, seq);
      foreach (others[i]) revoke(others[i], seq);
      wait_quiet(2000);
    end
    note("evictions under reads done");
    hot_pct = 0;
    hot_keys.delete();
    send_permille = 125;
    miss_pct = 10;
    probe_pct = 10;
    error_permille = 5;
    landing_drain_pct = 100;
    ack_drain_pct = 100;
    wait_quiet(2000);
    check_counts(BANK_ID, 0);
  endtask

  // ---------------------------------------------------------------------------
  // Run selection

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ 64'(seed) * 64'h1000_0000_01b3;
    model = new(1, 2, 7, 0);
    time_now = 64'hffff_f000;
    time_step = 4;
    time_base = 32'(time_now);
    req_word[0] = '0;
    req_word[1] = '0;
    req_credits = '{REQ_QUEUE_DEPTH, REQ_QUEUE_DEPTH};
    lop_credits = LOP_QUEUE_DEPTH;
    note($sformatf("test %s seed %0d, core clock %0.3f ns, ring clock %0.3f ns", test_name, seed, core_period_ns,
                   ring_period_ns));
    case (test_name)
      "workload": test_workload();
      "mbist": test_mbist();
      "mbist_fault": test_mbist_fault();
      "lease_races": test_lease_races();
      "ecc": test_ecc();
      "ecc_cell": test_ecc_cell();
      "wrap": test_wrap();
      "resets": test_resets();
      "sweep_overlap": test_sweep_overlap();
      "revoke_inflight_reads": test_revoke_inflight_reads();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    core_cycles(4);
    finish_run();
  end

endmodule
