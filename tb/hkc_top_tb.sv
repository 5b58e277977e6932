// Top-level testbench
module hkc_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import hkc_pkg::*;
  import hkc_ref_pkg::*;

  parameter int BANKS = 8;
  int core_reset_cycles = 20;
  localparam int RING_RESET_CYCLES = 8;
  localparam logic [29:0] GUARD = 30'd4096;
  localparam int LOOKUP_LATENCY = 14;
  localparam int ACK_LATENCY = 18;
  localparam int CLEAR_CYCLES = 256;

  // ---------------------------------------------------------------------------
  // Block under test

  logic core_clk;
  logic ring_clk;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [1:0] lkp_valid = '0;
  logic [1:0] lkp_ready;
  lookup_t lkp_word [2] = '{'0, '0};
  logic [1:0] rsp_valid;
  logic [RSP_BITS-1:0] rsp_data [2];
  logic lease_valid = 1'b0;
  logic lease_ready;
  beat_t lease_word = '0;
  logic lease_ack_valid;
  logic lease_ack_ready = 1'b1;
  logic [ACK_BITS-1:0] lease_ack_data;
  logic [31:0] time_base = '0;
  logic ring_in_valid = 1'b0;
  logic ring_in_ready;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_ready = 1'b1;
  logic [15:0] ring_out_data;
  logic mbist_mode = 1'b0;
  logic mbist_start = 1'b0;
  logic mbist_done;
  logic mbist_fail;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  hkc_model model;

  hkc_top dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .lkp0_valid(lkp_valid[0]),
    .lkp0_ready(lkp_ready[0]),
    .lkp0_data(lkp_word[0]),
    .lkp1_valid(lkp_valid[1]),
    .lkp1_ready(lkp_ready[1]),
    .lkp1_data(lkp_word[1]),
    .rsp0_valid(rsp_valid[0]),
    .rsp0_data(rsp_data[0]),
    .rsp1_valid(rsp_valid[1]),
    .rsp1_data(rsp_data[1]),
    .lease_valid(lease_valid),
    .lease_ready(lease_ready),
    .lease_data(lease_word),
    .lease_ack_valid(lease_ack_valid),
    .lease_ack_ready(lease_ack_ready),
    .lease_ack_data(lease_ack_data),
    .time_base(time_base),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data),
    .mbist_mode(mbist_mode),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_in_top('0),
    .scan_out_top()
  );

  `include "hkc_tb_common.svh"

  // ---------------------------------------------------------------------------
  // Lookup ports

  typedef struct {
    lookup_t lookup;
    int port;
    int bank;
    longint accepted;
  } pending_t;

  pending_t outstanding[int];
  int bank_order[2][BANKS][$];
  lookup_t lookup_queue[2][$];
  bit offer_valid[2] = '{0, 0};
  lookup_t offer_word[2] = '{'0, '0};
  int next_tag[2] = '{0, 0};
  longint accepted_lookups[2] = '{0, 0};
  bit keep_answer[int];
  response_t answers[int];
  longint answer_latency[int];
  longint latency_low = 1000;
  longint latency_high = 0;

  // lookup mix
  bit generate_lookups = 0;
  logic [63:0] pool[$];
  logic [63:0] pool_by_bank[BANKS][$];
  logic [63:0] hot_keys[$];
  int hot_pct = 0;
  int miss_pct = 10;
  int probe_pct = 10;
  int error_permille = 5;
  bit spread = 0;
  int spread_order[2][BANKS];
  int spread_next[2] = '{0, 0};
  int lookup_banks[$];

  // last revoke acknowledgment and last fill of each key
  longint revoked_at[logic [63:0]];
  longint filled_at[logic [63:0]];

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
    if (lookup_banks.size() != 0) begin
      id = make_id(lookup_banks[next_tag[port] % lookup_banks.size()], random_below(SETS), BANKS, random64());
    end else if (spread) begin
      int b;
      b = spread_order[port][spread_next[port]];
      spread_next[port] = (spread_next[port] + 1) % BANKS;
      if (pool_by_bank[b].size() == 0 || draw < miss_pct) begin
        id = make_id(b, random_below(SETS), BANKS, random64());
      end else begin
        id = pool_by_bank[b][random_below(pool_by_bank[b].size())];
      end
    end else if (hot_keys.size() != 0 && draw < hot_pct) begin
      id = hot_keys[random_below(hot_keys.size())];
    end else if (pool.size() == 0 || draw < hot_pct + miss_pct) begin
      id = random64();
    end else begin
      id = pool[random_below(pool.size())];
    end
    opcode = (random_below(100) < probe_pct) ? LKP_PROBE : LKP_READ;
    reserved = '0;
    if (random_below(1000) < error_permille) begin
      if (random_below(2) == 0) begin
        opcode = 4'(2 + random_below(14));
      end else begin
        reserved[random_below(36)] = 1'b1;
      end
    end
    return new_lookup(port, id, opcode, reserved);
  endfunction

  task automatic post_lookup(input int port, input logic [63:0] id, input logic [3:0] opcode,
                             input logic [35:0] reserved, output int key);
    lookup_t lookup;
    lookup = new_lookup(port, id, opcode, reserved);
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
    post_lookup(port, id, opcode, '0, key);
    wait_answer(key, response, latency);
  endtask

  // ---------------------------------------------------------------------------
  // Lease channel

  beat_t lease_queue[$];
  bit offer_beat_valid = 0;
  beat_t offer_beat = '0;
  int next_seq = 1;
  longint beat_accepted[int];
  int ack_count[int];
  logic [3:0] ack_status[int];
  longint ack_cycle[int];
  bit revoke_seq[int];
  bit ack_showing = 0;
  ack_t ack_shown = '0;
  int ack_stall_pct = 0;

  function automatic beat_t make_beat(input logic [3:0] opcode, input logic [63:0] id, input int seq,
                                      input logic [255:0] payload);
    beat_t beat;
    beat.opcode = opcode;
    beat.id = id;
    beat.seq = 28'(seq);
    beat.payload = payload;
    return beat;
  endfunction

  function automatic logic [255:0] grant_payload(input logic [31:0] deadline, input int length);
    logic [255:0] payload;
    payload = random_value();
    payload[31:0] = deadline;
    payload[39:32] = 8'(length);
    return payload;
  endfunction

  function automatic int new_seq();
    next_seq++;
    return next_seq - 1;
  endfunction

  function automatic void grant(input logic [63:0] id, input int length, input logic [31:0] deadline,
                                output int seq);
    seq = new_seq();
    lease_queue.push_back(make_beat(LEASE_GRANT, id, seq, grant_payload(deadline, length)));
    lease_queue.push_back(make_beat(LEASE_FILL, id, seq, random_value()));
  endfunction

  function automatic void revoke(input logic [63:0] id, output int seq);
    seq = new_seq();
    revoke_seq[seq] = 1;
    lease_queue.push_back(make_beat(LEASE_REVOKE, id, seq, random_value()));
  endfunction

  function automatic void renew(input logic [63:0] id, input logic [31:0] deadline, output int seq);
    logic [255:0] payload;
    seq = new_seq();
    payload = random_value();
    payload[31:0] = deadline;
    lease_queue.push_back(make_beat(LEASE_RENEW, id, seq, payload));
  endfunction

  function automatic logic [31:0] far_deadline();
    return 32'(time_now + (64'd1 << 24) + stamp_t'(random_below(1 << 20)));
  endfunction

  task automatic wait_ack(input int seq, input int count, output logic [3:0] status);
    longint limit;
    limit = cycle + 4000;
    while ((!ack_count.exists(seq) || ack_count[seq] < count) && cycle < limit) begin
      @(posedge core_clk);
    end
    if (!ack_count.exists(seq) || ack_count[seq] < count) begin
      fail($sformatf("no acknowledgment for sequence %0d", seq));
      status = 'x;
      return;
    end
    status = ack_status[seq];
  endtask

  task automatic expect_ack(input int seq, input logic [3:0] expected, input string what);
    logic [3:0] status;
    wait_ack(seq, 1, status);
    if (status !== expected) begin
      fail($sformatf("%s: acknowledged %s, expected %s", what, status_name(status), status_name(expected)));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Reset and MBIST state

  int core_low_edges = 0;
  longint core_release = -1;
  bit core_guard_lost = 1;
  bit core_ready_seen = 0;
  int ring_low_edges = 0;
  longint ring_release = -1;
  bit ring_ready_seen = 0;
  bit mbist_busy = 0;
  bit mbist_done_last = 0;
  bit fault_planted = 0;
  longint mbist_done_edge = 0;

  // drop everything in flight once the core reset acts
  task automatic core_flush();
    outstanding.delete();
    for (int p = 0; p < 2; p++) begin
      for (int b = 0; b < BANKS; b++) begin
        bank_order[p][b].delete();
      end
    end
    revoked_at.delete();
    ack_showing = 0;
    mbist_busy = 0;
    core_reset_seen = 1;
    model.core_reset(cycle, core_guard_lost);
  endtask

  // ---------------------------------------------------------------------------
  // Core monitor and drivers

  // Keep them in one block, so their order within an edge is fixed.

  task automatic take_response(input int port, input response_t response);
    int key;
    pending_t record;
    string text;
    key = lookup_key(port, response.tag);
    if (!outstanding.exists(key)) begin
      fail($sformatf("response on port %0d with tag %h matches no accepted lookup: %s", port,
                     response.tag, response_text(response)));
      return;
    end
    record = outstanding[key];
    outstanding.delete(key);
    if (bank_order[port][record.bank].size() == 0 || bank_order[port][record.bank][0] != response.tag) begin
      fail($sformatf("port %0d bank %0d: response tag %h left ahead of earlier lookups", port, record.bank,
                     response.tag));
      for (int i = 0; i < bank_order[port][record.bank].size(); i++) begin
        if (bank_order[port][record.bank][i] == response.tag) begin
          bank_order[port][record.bank].delete(i);
          break;
        end
      end
    end else begin
      void'(bank_order[port][record.bank].pop_front());
    end
    text = model.check_response(record.lookup, response, record.accepted, cycle);
    if (text != "") begin
      fail(text);
    end
    if (response.result == RES_HIT && revoked_at.exists(record.lookup.id) &&
        revoked_at[record.lookup.id] < cycle &&
        (!filled_at.exists(record.lookup.id) || filled_at[record.lookup.id] < revoked_at[record.lookup.id])) begin
      fail($sformatf("read of %h left at %0d after its revoke was acknowledged at %0d", record.lookup.id,
                     cycle, revoked_at[record.lookup.id]));
    end
    if (cycle - record.accepted < latency_low) latency_low = cycle - record.accepted;
    if (cycle - record.accepted > latency_high) latency_high = cycle - record.accepted;
    if (keep_answer.exists(key)) begin
      answers[key] = response;
      answer_latency[key] = cycle - record.accepted;
    end
  endtask

  task automatic watch_ack();
    ack_t ack;
    string text;
    if (lease_ack_valid !== 1'b1) begin
      if (ack_showing) begin
        fail("lease_ack_valid fell before the acknowledgment was taken");
        ack_showing = 0;
      end
      return;
    end
    ack = lease_ack_data;
    if (!ack_showing) begin
      ack_showing = 1;
      ack_shown = ack;
      text = model.check_ack(ack, cycle);
      if (text != "") begin
        fail(text);
      end
      ack_count[int'(ack.seq)] = ack_count.exists(int'(ack.seq)) ? ack_count[int'(ack.seq)] + 1 : 1;
      ack_status[int'(ack.seq)] = ack.status;
      ack_cycle[int'(ack.seq)] = cycle;
      if (revoke_seq.exists(int'(ack.seq)) && ack.status != ACK_PROTOCOL_ERROR) begin
        revoked_at[ack.id] = cycle;
      end
    end else if (ack != ack_shown) begin
      fail("lease_ack_data changed while waiting for lease_ack_ready");
    end
    if (lease_ack_ready) begin
      ack_showing = 0;
    end
  endtask

  task automatic watch_core_reset();
    if (core_rst_n === 1'b0) begin
      core_low_edges++;
      core_release = -1;
    end else begin
      if (core_low_edges != 0) begin
        core_release = cycle;
        core_ready_seen = 0;
      end
      core_low_edges = 0;
    end

    if (core_low_edges == 7) begin
      core_flush();
    end
    if (core_low_edges >= 4 && (lkp_ready != 0 || lease_ready !== 1'b0)) begin
      fail($sformatf("ready high %0d edges into core reset (lkp %b lease %b)", core_low_edges, lkp_ready,
                     lease_ready));
    end
    if (core_release >= 0) begin
      if (cycle - core_release < CLEAR_CYCLES && (lkp_ready != 0 || lease_ready !== 1'b0)) begin
        fail($sformatf("ready high %0d edges after core reset, before the tag clear can end",
                       cycle - core_release));
      end
      if (lkp_ready == 2'b11) begin
        core_ready_seen = 1;
      end
      if (cycle - core_release == 400 && !core_ready_seen) begin
        fail("lookup readies still low 400 cycles after core reset");
      end
    end
  endtask

  task automatic watch_mbist();
    if (mbist_done === 1'b1 && !mbist_done_last) begin
      mbist_done_edge = cycle;
      if (mbist_busy) begin
        model.clear_all(cycle);
        mbist_busy = 0;
      end
    end
    if (mbist_done === 1'b0 && mbist_done_last && core_low_edges == 0) begin
      mbist_busy = 1;
    end
    mbist_done_last = (mbist_done === 1'b1);
    if (mbist_fail !== 1'b0 && !fault_planted) begin
      fail("mbist_fail high with good macros");
    end
    if (mbist_busy && (lkp_ready != 0 || lease_ready !== 1'b0)) begin
      fail($sformatf("ready high during MBIST (lkp %b lease %b)", lkp_ready, lease_ready));
    end
  endtask

  always @(posedge core_clk) begin
    bit taken[2];
    if (!finishing) begin
      watch_core_reset();

      // ignore outputs until the first reset has acted
      if (core_reset_seen) begin
        watch_mbist();
        for (int p = 0; p < 2; p++) begin
          if (rsp_valid[p] === 1'b1) begin
            take_response(p, response_t'(rsp_data[p]));
          end
        end
        watch_ack();
      end

      // take lookups, then offer the next
      for (int p = 0; p < 2; p++) begin
        taken[p] = offer_valid[p] && lkp_ready[p] === 1'b1;
        if (taken[p]) begin
          pending_t record;
          record.lookup = offer_word[p];
          record.port = p;
          record.bank = model.bank_index(offer_word[p].id);
          record.accepted = cycle;
          outstanding[lookup_key(p, offer_word[p].tag)] = record;
          bank_order[p][record.bank].push_back(int'(offer_word[p].tag));
          accepted_lookups[p]++;
          offer_valid[p] = 0;
        end
        if (!offer_valid[p]) begin
          if (lookup_queue[p].size() != 0) begin
            offer_word[p] = lookup_queue[p].pop_front();
            offer_valid[p] = 1;
          end else if (generate_lookups) begin
            offer_word[p] = generated_lookup(p);
            offer_valid[p] = 1;
          end
        end
      end
      lkp_valid <= {offer_valid[1], offer_valid[0]};
      lkp_word[0] <= offer_word[0];
      lkp_word[1] <= offer_word[1];

      // take and offer lease beats
      if (offer_beat_valid && lease_ready === 1'b1) begin
        model.lease_beat(offer_beat, cycle);
        beat_accepted[int'(offer_beat.seq)] = cycle;
        if (offer_beat.opcode == LEASE_FILL) begin
          filled_at[offer_beat.id] = cycle;
        end
        offer_beat_valid = 0;
      end
      if (!offer_beat_valid && lease_queue.size() != 0) begin
        offer_beat = lease_queue.pop_front();
        offer_beat_valid = 1;
      end
      lease_valid <= offer_beat_valid;
      lease_word <= offer_beat;
      lease_ack_ready <= random_below(100) >= ack_stall_pct;
    end
  end

  // ---------------------------------------------------------------------------
  // Ring reset monitor

  always @(posedge ring_clk) begin
    if (!finishing) begin
      if (ring_rst_n === 1'b0) begin
        ring_low_edges++;
        ring_release = -1;
      end else begin
        if (ring_low_edges != 0) begin
          ring_release = ring_cycle;
          ring_ready_seen = 0;
        end
        ring_low_edges = 0;
      end
      if (ring_low_edges >= 4 && ring_in_ready !== 1'b0) begin
        fail($sformatf("ring_in_ready high %0d ring edges into ring reset", ring_low_edges));
      end
      if (ring_low_edges == 6) begin
        ring_partial.delete();
        ring_received.delete();
        ring_reset_seen = 1;
      end
      if (ring_release >= 0) begin
        if (ring_in_ready === 1'b1) ring_ready_seen = 1;
        if (ring_cycle - ring_release == 9 && !ring_ready_seen) begin
          fail("ring_in_ready still low 9 ring cycles after ring reset");
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Quiet outputs in reset

  // Sample between edges, so each value read is the one set by the edge just before. The counts give n
  // after edge t + n, where t is the edge at which the pin synchronizer first captures the low level.
  int core_since_capture = -1;
  int core_last_valid = -1;
  int ring_since_capture = -1;
  int ring_last_valid = -1;

  function automatic string last_valid_text(input int last);
    return last < 0 ? "none high after edge t" : $sformatf("last high after edge t + %0d", last);
  endfunction

  // check responses and acknowledgments from edge t + 4 until the readies rise
  always @(negedge core_clk) begin
    if (!finishing) begin
      if (core_low_edges == 1) begin
        core_since_capture = 0;
        core_last_valid = -1;
      end else if (core_since_capture >= 0) begin
        core_since_capture++;
      end

      if (core_since_capture >= 4 && (rsp_valid !== 2'b00 || lease_ack_valid !== 1'b0)) begin
        fail($sformatf("core reset: rsp_valid %b lease_ack_valid %b after edge t + %0d", rsp_valid,
                       lease_ack_valid, core_since_capture));
      end else if (core_since_capture >= 4 && (mbist_done !== 1'b0 || mbist_fail !== 1'b0)) begin
        fail($sformatf("core reset: mbist_done %b mbist_fail %b after edge t + %0d", mbist_done, mbist_fail,
                       core_since_capture));
      end else if (core_since_capture >= 0 && (rsp_valid[0] === 1'b1 || rsp_valid[1] === 1'b1 ||
                                               lease_ack_valid === 1'b1)) begin
        core_last_valid = core_since_capture;
      end

      if (core_since_capture >= 0 && core_low_edges == 0 && (lkp_ready != 2'b00 || lease_ready === 1'b1)) begin
        note($sformatf("core reset: rsp, lease_ack and MBIST pins quiet from edge t + 4 to t + %0d, %s", core_since_capture,
                       last_valid_text(core_last_valid)));
        core_since_capture = -1;
      end
    end
  end

  // check ring_out_valid from ring edge t + 4 to the edge that sees the pin high
  always @(negedge ring_clk) begin
    if (!finishing) begin
      if (ring_low_edges == 1) begin
        ring_since_capture = 0;
        ring_last_valid = -1;
      end else if (ring_since_capture >= 0) begin
        ring_since_capture++;
      end

      if (ring_since_capture >= 4 && ring_out_valid !== 1'b0) begin
        fail($sformatf("ring reset: ring_out_valid %b after ring edge t + %0d", ring_out_valid,
                       ring_since_capture));
      end else if (ring_since_capture >= 0 && ring_out_valid === 1'b1) begin
        ring_last_valid = ring_since_capture;
      end

      if (ring_since_capture >= 0 && ring_low_edges == 0) begin
        note($sformatf("ring reset: ring_out quiet from ring edge t + 4 to t + %0d, %s", ring_since_capture,
                       last_valid_text(ring_last_valid)));
        ring_since_capture = -1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Flop outputs

  always @(lkp_ready[0]) check_core_edge("lkp0_ready");
  always @(lkp_ready[1]) check_core_edge("lkp1_ready");
  always @(lease_ready) check_core_edge("lease_ready");
  always @(rsp_valid[0]) check_core_edge("rsp0_valid");
  always @(rsp_valid[1]) check_core_edge("rsp1_valid");
  always @(lease_ack_valid) check_core_edge("lease_ack_valid");
  always @(mbist_done) check_core_edge("mbist_done");

  // ---------------------------------------------------------------------------
  // Common steps

  // pulse the reset pins between clock edges
  task automatic reset_pins(input bit core, input bit ring, input int core_cycles_low, input int ring_cycles_low,
                            input real offset_ns);
    core_guard_lost = ring;
    fork
      if (core) begin
        @(posedge core_clk);
        #(offset_ns);
        core_rst_n = 1'b0;
        repeat (core_cycles_low) @(posedge core_clk);
        #(offset_ns);
        core_rst_n = 1'b1;
      end
      if (ring) begin
        @(posedge ring_clk);
        #(offset_ns);
        ring_rst_n = 1'b0;
        repeat (ring_cycles_low) @(posedge ring_clk);
        #(offset_ns);
        ring_rst_n = 1'b1;
      end
    join
  endtask

  task automatic wait_ports_ready(input int limit);
    longint stop_cycle;
    stop_cycle = cycle + limit;
    while (!(lkp_ready == 2'b11 && lease_ready === 1'b1 && ring_in_ready === 1'b1) && cycle < stop_cycle) begin
      @(posedge core_clk);
    end
    if (!(lkp_ready == 2'b11 && lease_ready === 1'b1 && ring_in_ready === 1'b1)) begin
      fail($sformatf("ports not ready after %0d cycles (lkp %b lease %b ring %b)", limit, lkp_ready, lease_ready,
                     ring_in_ready));
    end
  endtask

  task automatic wait_quiet(input int limit);
    longint stop_cycle;
    generate_lookups = 0;
    stop_cycle = cycle + limit;
    while (cycle < stop_cycle && (lookup_queue[0].size() != 0 || lookup_queue[1].size() != 0 || offer_valid[0] ||
           offer_valid[1] || lease_queue.size() != 0 || offer_beat_valid || outstanding.size() != 0 ||
           model.pending_acks() != 0)) begin
      @(posedge core_clk);
    end
    if (cycle >= stop_cycle) begin
      fail($sformatf("not quiet after %0d cycles: %0d lookups and %0d lease operations unanswered", limit,
                     outstanding.size(), model.pending_acks()));
    end
  endtask

  function automatic void all_banks(output int nodes[$]);
    nodes.delete();
    for (int b = 0; b < BANKS; b++) begin
      nodes.push_back(b);
    end
  endfunction

  task automatic configure_guard(input logic [29:0] guard);
    int nodes[$];
    all_banks(nodes);
    ring_write_nodes(nodes, REG_GUARD, guard);
    for (int b = 0; b < BANKS; b++) begin
      model.set_guard(b, guard, guard, cycle);
    end
  endtask

  task automatic check_ids();
    logic [29:0] value;
    longint taken;
    longint slowest;
    ring_read_timed(RING_TOP_NODE, REG_ID, value, slowest);
    if (value !== 30'h0c78) fail($sformatf("top node ID reads %h", value));
    for (int b = 0; b < BANKS; b++) begin
      ring_read_timed(b, REG_ID, value, taken);
      if (taken > slowest) slowest = taken;
      if (value !== 30'(12'h2d0 + b)) fail($sformatf("bank %0d ID reads %h", b, value));
      ring_read(b, REG_GUARD, value);
      if (value !== 30'h3fff_ffff) fail($sformatf("bank %0d GUARD reads %h after reset", b, value));
    end
    note($sformatf("register reads on an idle ring took up to %0d ring cycles", slowest));
  endtask

  task automatic bring_up();
    core_guard_lost = 1;
    core_cycles(core_reset_cycles + 4);
    #(0.2);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_ports_ready(600);
    note("out of reset");
    check_ids();
    configure_guard(GUARD);
    note("guards written");
  endtask

  // grant keys spread over every bank and set
  task automatic fill_pool(input int per_bank);
    int seq;
    for (int i = 0; i < per_bank; i++) begin
      for (int b = 0; b < BANKS; b++) begin
        logic [63:0] id;
        id = make_id(b, random_below(SETS), BANKS, random64());
        grant(id, 1 + (i * BANKS + b) % 32, far_deadline(), seq);
        pool.push_back(id);
        pool_by_bank[b].push_back(id);
      end
      while (lease_queue.size() > 16) @(posedge core_clk);
    end
  endtask

  // check uncontended latencies of every bank
  task automatic check_latencies();
    response_t response;
    longint latency;
    int seq;
    logic [3:0] status;
    for (int b = 0; b < BANKS; b++) begin
      logic [63:0] id;
      id = pool_by_bank[b][0];
      for (int p = 0; p < 2; p++) begin
        wait_quiet(2000);
        core_cycles(8);
        lookup_once(p, id, LKP_READ, response, latency);
        if (latency != LOOKUP_LATENCY) begin
          fail($sformatf("bank %0d port %0d: lookup answered after %0d cycles, expected %0d", b, p, latency,
                         LOOKUP_LATENCY));
        end
      end
      for (int k = 0; k < 3; k++) begin
        wait_quiet(2000);
        core_cycles(8);
        case (k)
          0: revoke(make_id(b, random_below(SETS), BANKS, random64()), seq);
          1: renew(id, far_deadline(), seq);
          default: grant(id, 32, far_deadline(), seq);
        endcase
        wait_ack(seq, 1, status);
        if (ack_cycle[seq] - beat_accepted[seq] != ACK_LATENCY) begin
          fail($sformatf("bank %0d: %s acknowledged after %0d cycles, expected %0d", b,
                         k == 0 ? "revoke" : k == 1 ? "renew" : "grant", ack_cycle[seq] - beat_accepted[seq],
                         ACK_LATENCY));
        end
      end
    end
    note("latencies checked in every bank");
  endtask

  // find a set of a bank that the pool leaves empty
  function automatic int free_set(input int bank);
    int s;
    bit used;
    do begin
      s = random_below(SETS);
      used = 0;
      foreach (pool[i]) begin
        if (model.bank_index(pool[i]) == bank && set_of(pool[i]) == 8'(s)) used = 1;
      end
    end while (used);
    return s;
  endfunction

  // send renews, new grants and revokes in the background
  bit trickle_on = 0;
  int trickle_gap = 24;

  task automatic lease_trickle();
    int seq;
    while (trickle_on) begin
      int draw;
      core_cycles(trickle_gap / 2 + random_below(trickle_gap));
      if (!trickle_on) break;
      draw = random_below(10);
      if (draw < 4 && pool.size() != 0) begin
        renew(pool[random_below(pool.size())], far_deadline(), seq);
      end else if (draw < 7 || pool.size() == 0) begin
        logic [63:0] id;
        int b;
        b = random_below(BANKS);
        id = make_id(b, random_below(SETS), BANKS, random64());
        grant(id, 1 + random_below(32), far_deadline(), seq);
        pool.push_back(id);
      end else begin
        revoke(pool[random_below(pool.size())], seq);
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

  task automatic check_all_counts();
    for (int b = 0; b < BANKS; b++) begin
      if (b == 0) begin
        check_counts(b, b);
      end else begin
        counts_t seen;
        ring_read_counts(b, seen);
        if (seen != model.bank[b].counts) begin
          fail($sformatf("counters of bank %0d: read %s", b, counts_text(seen)));
          fail($sformatf("counters of bank %0d: model %s", b, counts_text(model.bank[b].counts)));
        end
      end
    end
  endtask

  // BIST_FAIL reads exact 1 us after mbist_done rises
  task automatic wait_after_done();
    while (real'(cycle - mbist_done_edge) * core_period_ns < 1000.0) @(posedge core_clk);
  endtask

  // Read BIST_FAIL of every bank. A fault_bank of -1 expects every macro good.
  task automatic check_bist_fail_all(input int fault_bank, input int fault_bit, input string what);
    logic [29:0] value;
    logic [29:0] expected;
    for (int b = 0; b < BANKS; b++) begin
      ring_read(b, REG_BIST_FAIL, value);
      expected = (b == fault_bank) ? 30'h1 << fault_bit : 30'h0;
      if (value !== 30'h0) $display("MBIST fault: bank %0d macro %s", b, bist_fail_text(value));
      if (value !== expected) begin
        fail($sformatf("BIST_FAIL of bank %0d reads %h (%s) %s, expected %h (%s)", b, value, bist_fail_text(value),
                       what, expected, bist_fail_text(expected)));
      end
    end
    note($sformatf("BIST_FAIL of %0d banks read %s", BANKS, what));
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
  // workload: both ports offer a lookup every cycle

  // Repeat one order of the eight banks on each port, so every eight
  // lookups in a row go to eight banks.
  function automatic void shuffle_banks();
    for (int p = 0; p < 2; p++) begin
      for (int b = 0; b < BANKS; b++) spread_order[p][b] = b;
      for (int b = BANKS - 1; b > 0; b--) begin
        int other;
        int kept;
        other = random_below(b + 1);
        kept = spread_order[p][b];
        spread_order[p][b] = spread_order[p][other];
        spread_order[p][other] = kept;
      end
      spread_next[p] = 0;
    end
  endfunction

  task automatic test_workload();
    longint start_count[2];
    longint start_cycle;
    real start_ns;
    real rate[2];
    int window;
    if (!$value$plusargs("window=%d", window)) window = 20000;

    bring_up();
    fill_pool(64);
    wait_quiet(6000);
    note($sformatf("%0d keys granted", pool.size()));
    check_latencies();

    // take the window with evenly spread keys
    shuffle_banks();
    spread = 1;
    note($sformatf("bank order port 0 %p, port 1 %p", spread_order[0], spread_order[1]));
    start_traffic(24);
    core_cycles(300);
    start_count = accepted_lookups;
    start_cycle = cycle;
    start_ns = $realtime;
    core_cycles(window);
    for (int p = 0; p < 2; p++) begin
      rate[p] = 100.0 * real'(accepted_lookups[p] - start_count[p]) / real'(cycle - start_cycle);
    end
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    stop_traffic();
    spread = 0;
    wait_quiet(4000);
    note($sformatf("lookup rate port 0 %0.2f%%, port 1 %0.2f%%, latency %0d to %0d cycles", rate[0], rate[1],
                   latency_low, latency_high));
    $display("FIGURE lookup_rate_pct %0.1f", rate[0] < rate[1] ? rate[0] : rate[1]);

    // fill and drain the request queues of one bank at a time
    miss_pct = 0;
    hot_pct = 100;
    for (int b = 0; b < BANKS; b++) begin
      hot_keys = pool_by_bank[b];
      start_traffic(0);
      core_cycles(120);
      stop_traffic();
      wait_quiet(4000);
    end
    hot_keys.delete();
    hot_pct = 0;
    miss_pct = 10;
    note("request queues of every bank filled and drained");
    check_all_counts();
    $display("FIGURE cycles %0d", cycle);
  endtask

  // ---------------------------------------------------------------------------
  // mbist: idle run by pin, then a run started from the ring under full load

  task automatic test_mbist();
    longint start_edge;
    longint cycles;
    logic [29:0] status;
    response_t response;
    longint latency;
    int seq;

    bring_up();
    fill_pool(8);
    wait_quiet(4000);

    // pulse mbist_start without mbist_mode
    mbist_mode = 1'b0;
    @(posedge core_clk);
    #(0.3);
    mbist_start = 1'b1;
    core_cycles(4);
    mbist_start = 1'b0;
    core_cycles(100);
    if (mbist_done !== 1'b0 || lkp_ready != 2'b11) begin
      fail("mbist_start acted while mbist_mode was 0");
    end

    // arm an injection that the run must keep
    begin
      int nodes[$];
      nodes.push_back(5);
      ring_write_nodes(nodes, REG_ECC_INJECT, 30'h0085);
      model.arm_injection(5, 16'h0085);
    end

    // start an idle run by the pin
    mbist_mode = 1'b1;
    core_cycles(4);
    @(posedge core_clk);
    #(0.3);
    mbist_start = 1'b1;
    start_edge = cycle + 1;
    core_cycles(6);
    mbist_busy = 1;
    mbist_start = 1'b0;

    // reset the ring during the run
    core_cycles(1000);
    reset_pins(0, 1, 0, RING_RESET_CYCLES, 0.45);
    while (mbist_done !== 1'b1 && cycle - start_edge < 45000) begin
      @(posedge core_clk);
    end
    @(posedge core_clk);
    cycles = mbist_done_edge - start_edge;
    if (mbist_done !== 1'b1) begin
      fail("MBIST did not finish within 45,000 cycles");
    end else begin
      $display("FIGURE mbist_cycles %0d", cycles);
      if (cycles >= 40000) fail($sformatf("MBIST took %0d cycles", cycles));
      if (mbist_fail !== 1'b0) fail("mbist_fail set after a run on good macros");
    end
    core_cycles(2);
    if (lkp_ready != 2'b11 || lease_ready !== 1'b1) fail("readies low after MBIST");
    foreach (pool_by_bank[b]) begin
      expect_result(b % 2, pool_by_bank[b][0], LKP_READ, RES_MISS, "after MBIST");
    end
    core_cycles(int'(1000.0 / core_period_ns));
    ring_read(RING_TOP_NODE, REG_MBIST_STATUS, status);
    if (status !== 30'h1) fail($sformatf("MBIST_STATUS reads %h after a good run, expected 1", status));
    wait_after_done();
    check_bist_fail_all(-1, 0, "after a passing run with a ring reset");
    configure_guard(GUARD);
    begin
      logic [63:0] id;
      id = make_id(5, random_below(SETS), BANKS, random64());
      grant(id, 32, far_deadline(), seq);
      expect_ack(seq, ACK_GRANTED, "grant after MBIST with an injection armed");
      lookup_once(1, id, LKP_READ, response, latency);
      if (response.result != RES_HIT || response.corrected != 1) fail("injection armed before MBIST lost by the run");
    end

    // start from the ring under full load
    pool.delete();
    foreach (pool_by_bank[b]) pool_by_bank[b].delete();
    fill_pool(8);
    ack_stall_pct = 20;
    start_traffic(12);
    core_cycles(400);
    ring_push(RING_WRITE, RING_TOP_NODE, REG_MBIST_CONTROL, 30'h1);
    while (!mbist_busy && cycle < start_edge + 60000) @(posedge core_clk);
    start_edge = cycle - 1;
    note("MBIST started from the ring under load");

    // start again while running
    core_cycles(1200);
    ring_read(RING_TOP_NODE, REG_MBIST_STATUS, status);
    if (status[2] !== 1'b1 || status[0] !== 1'b0) begin
      fail($sformatf("MBIST_STATUS reads %h during a run", status));
    end
    ring_access(RING_WRITE, RING_TOP_NODE, REG_MBIST_CONTROL, 30'h1, status);
    if (status !== 30'h0) fail($sformatf("write to MBIST_CONTROL answered %h", status));
    @(posedge core_clk);
    #(0.3);
    mbist_start = 1'b1;
    core_cycles(4);
    mbist_start = 1'b0;
    while (mbist_done !== 1'b1 && cycle - start_edge < 45000) begin
      @(posedge core_clk);
    end
    @(posedge core_clk);
    if (mbist_done !== 1'b1) begin
      fail("MBIST under load did not finish within 45,000 cycles");
    end else begin
      cycles = mbist_done_edge - start_edge;
      note($sformatf("MBIST under load took %0d cycles", cycles));
      if (cycles >= 40000) fail($sformatf("MBIST under load took %0d cycles", cycles));
    end
    core_cycles(3000);
    if (mbist_done !== 1'b1 || mbist_busy) fail("a start during the run started a second run");
    stop_traffic();
    ack_stall_pct = 0;
    wait_quiet(4000);
    check_bist_fail_all(-1, 0, "after a passing run under load");

    // check that service resumes
    grant(pool_by_bank[3][0], 17, far_deadline(), seq);
    expect_ack(seq, ACK_GRANTED, "grant after MBIST");
    lookup_once(0, pool_by_bank[3][0], LKP_READ, response, latency);
    if (response.result != RES_HIT) fail("no hit after MBIST and a new grant");
    check_all_counts();
  endtask

  // ---------------------------------------------------------------------------
  // mbist_fault: a stuck-at cell that +fault_macro plants in one macro model

  // wait for mbist_done after a start, and return the cycles from start_edge
  task automatic finish_mbist(input longint start_edge, output longint cycles);
    while (mbist_done !== 1'b1 && cycle - start_edge < 45000) @(posedge core_clk);
    @(posedge core_clk);
    cycles = mbist_done_edge - start_edge;
    if (mbist_done !== 1'b1) begin
      fail("MBIST did not finish within 45,000 cycles");
      cycles = -1;
    end else if (cycles >= 40000) begin
      fail($sformatf("MBIST took %0d cycles", cycles));
    end
  endtask

  task automatic test_mbist_fault();
    string macro;
    int bank;
    int fault_bit;
    int open_at;
    longint start_edge;
    longint cycles;
    logic [29:0] status;
    logic [29:0] expected;

    // take the bank number from the path, g_bank[N].u_bank.NAME
    if (!$value$plusargs("fault_macro=%s", macro)) begin
      fail("mbist_fault needs +fault_macro");
      return;
    end
    open_at = -1;
    for (int i = 0; i < macro.len(); i++) if (macro[i] == "[" && open_at < 0) open_at = i;
    bank = (open_at >= 0) ? macro.substr(open_at + 1, open_at + 1).atoi() : -1;
    if (bank < 0 || bank >= BANKS) begin
      fail($sformatf("no bank number in +fault_macro=%s", macro));
      return;
    end
    fault_bit = bist_macro_bit(macro);
    if (fault_bit < 0) begin
      fail($sformatf("no macro of BIST_FAIL in +fault_macro=%s", macro));
      return;
    end
    fault_planted = 1;
    expected = 30'h3 | (30'h1 << (3 + bank));
    note($sformatf("stuck-at cell planted in %s, bank %0d", macro, bank));

    bring_up();
    fill_pool(4);
    wait_quiet(4000);

    // run from the pin
    mbist_mode = 1'b1;
    core_cycles(4);
    @(posedge core_clk);
    #(0.3);
    mbist_start = 1'b1;
    start_edge = cycle + 1;
    core_cycles(6);
    mbist_busy = 1;
    mbist_start = 1'b0;
    finish_mbist(start_edge, cycles);
    $display("FIGURE mbist_fault_cycles %0d", cycles);
    if (mbist_fail !== 1'b1) fail($sformatf("mbist_fail reads %b after a run with a fault in %s", mbist_fail, macro));
    core_cycles(int'(1000.0 / core_period_ns));
    ring_read(RING_TOP_NODE, REG_MBIST_STATUS, status);
    note($sformatf("run by pin: mbist_fail %b, MBIST_STATUS %h, failing banks %b", mbist_fail, status, status[10:3]));
    if (status !== expected) fail($sformatf("MBIST_STATUS reads %h, expected %h for bank %0d", status, expected, bank));
    if (mbist_done !== 1'b1 || mbist_fail !== 1'b1) fail("mbist_done and mbist_fail not held after the run");
    wait_after_done();
    check_bist_fail_all(bank, fault_bit, "after the run by pin");

    // run again from the ring
    ring_write(RING_TOP_NODE, REG_MBIST_CONTROL, 30'h1);
    while (lkp_ready != 2'b00 && cycle < start_edge + 60000) @(posedge core_clk);
    mbist_busy = 1;
    start_edge = cycle - 1;
    finish_mbist(start_edge, cycles);
    core_cycles(int'(1000.0 / core_period_ns));
    ring_read(RING_TOP_NODE, REG_MBIST_STATUS, status);
    note($sformatf("run by ring: mbist_fail %b, MBIST_STATUS %h, failing banks %b", mbist_fail, status, status[10:3]));
    if (mbist_fail !== 1'b1 || status !== expected) fail("second run did not name the same bank");
    wait_after_done();
    check_bist_fail_all(bank, fault_bit, "after the run by ring");

    // clear the result with a core reset
    reset_pins(1, 0, core_reset_cycles, 0, 0.37);
    wait_ports_ready(600);
    core_cycles(int'(1000.0 / core_period_ns));
    ring_read(RING_TOP_NODE, REG_MBIST_STATUS, status);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0 || status !== 30'h0) begin
      fail($sformatf("after a core reset: mbist_done %b mbist_fail %b MBIST_STATUS %h", mbist_done, mbist_fail,
                     status));
    end
    check_bist_fail_all(-1, 0, "after a core reset");
  endtask

  // ---------------------------------------------------------------------------
  // lease_races: revoke, evict and renew a hot key under full load

  typedef struct {
    int bank;
    int kind;
    int way;
    logic [63:0] keys[4];
    logic [63:0] added[2];
  } case_t;

  // Fill sets of every bank in way order, change one way per case, then
  // grant a new key and check which key it replaced.
  task automatic check_replacement();
    case_t cases[$];
    bit used[BANKS][SETS];
    logic [31:0] base;
    int seq;

    foreach (pool[i]) used[model.bank_index(pool[i])][set_of(pool[i])] = 1;
    base = far_deadline();
    base = {base[31:21], 1'b1, 20'h00100};

    // fill one set per case, ways 0 to 3 in grant order
    for (int kind = 0; kind < 6; kind++) begin
      for (int way = 0; way < 4; way++) begin
        for (int b = 0; b < BANKS; b++) begin
          case_t c;
          int s;
          do s = random_below(SETS); while (used[b][s]);
          used[b][s] = 1;
          c.bank = b;
          c.kind = kind;
          c.way = way;
          for (int w = 0; w < 4; w++) begin
            logic [31:0] deadline;
            c.keys[w] = make_id(b, s, BANKS, random64());
            deadline = base + 32'(1000 * (w + 1));
            if ((kind == 2 || kind == 5) && w == way) deadline = 32'(time_now) - 32'(GUARD * 4);
            if (kind == 5 && w == (way + 2) % 4) deadline = 32'(time_now) - 32'(GUARD * 4);
            if (kind == 3) deadline = base + 32'(1000 * (1 + (w - way + 4) % 4));
            grant(c.keys[w], 1 + 7 * w, deadline, seq);
          end
          c.added[0] = make_id(b, s, BANKS, random64());
          c.added[1] = make_id(b, s, BANKS, random64());

          // Grant into lapsed ways straight after the fill, because the sweep
          // would soon turn them into invalid ways.
          if (kind == 2 || kind == 5) grant(c.added[0], 9, base + 32'(20000), seq);
          if (kind == 5) grant(c.added[1], 10, base + 32'(30000), seq);
          cases.push_back(c);
        end
      end
    end
    wait_quiet(20000);

    // kinds: 0 own way, 1 one invalid way, 2 one lapsed way, 3 earliest deadline, 4 two invalid ways,
    // 5 two lapsed ways
    foreach (cases[i]) begin
      case (cases[i].kind)
        0: grant(cases[i].keys[cases[i].way], 32, base + 32'(50000), seq);
        1: revoke(cases[i].keys[cases[i].way], seq);
        4: begin
          revoke(cases[i].keys[cases[i].way], seq);
          revoke(cases[i].keys[(cases[i].way + 2) % 4], seq);
        end
        default: ;
      endcase
    end
    foreach (cases[i]) begin
      if (cases[i].kind inside {2, 5}) continue;
      grant(cases[i].added[0], 9, base + 32'(20000), seq);
      if (cases[i].kind == 4) grant(cases[i].added[1], 10, base + 32'(30000), seq);
    end
    wait_quiet(20000);

    // look up every key
    foreach (cases[i]) begin
      int gone[$];
      case (cases[i].kind)
        0: gone.push_back(cases[i].way == 0 ? 1 : 0);
        4, 5: ;
        default: gone.push_back(cases[i].way);
      endcase
      if (cases[i].kind inside {4, 5}) begin
        gone.push_back(cases[i].way);
        gone.push_back((cases[i].way + 2) % 4);
      end
      for (int w = 0; w < 4; w++) begin
        logic [1:0] result;
        result = (w inside {gone}) ? RES_MISS : RES_HIT;
        expect_result(w % 2, cases[i].keys[w], LKP_READ, result,
                      $sformatf("replacement kind %0d way %0d bank %0d, key of way %0d", cases[i].kind, cases[i].way,
                                cases[i].bank, w));
      end
      expect_result(i % 2, cases[i].added[0], LKP_READ, RES_HIT, "granted key");
      if (cases[i].kind inside {4, 5}) expect_result(i % 2, cases[i].added[1], LKP_READ, RES_HIT, "second granted key");
    end
    note($sformatf("replacement checked in %0d sets", cases.size()));
  endtask

  // hold lease_ack_ready low and check that each bank's acknowledgment is still presented
  task automatic check_ack_without_ready();
    int seq;
    logic [3:0] status;
    wait_quiet(2000);
    ack_stall_pct = 100;
    core_cycles(4);
    for (int b = 0; b < BANKS; b++) begin
      revoke(make_id(b, random_below(SETS), BANKS, random64()), seq);
      wait_ack(seq, 1, status);
      if (ack_cycle[seq] - beat_accepted[seq] != ACK_LATENCY) begin
        fail($sformatf("bank %0d: acknowledgment presented %0d cycles after its beat with lease_ack_ready low", b,
                       ack_cycle[seq] - beat_accepted[seq]));
      end
      core_cycles(20 + random_below(20));
      if (lease_ack_valid !== 1'b1) fail("lease_ack_valid fell while lease_ack_ready was low");
      ack_stall_pct = 0;
      core_cycles(3);
      ack_stall_pct = 100;
      core_cycles(2);
    end
    ack_stall_pct = 0;
    wait_quiet(2000);
    note("acknowledgments presented with lease_ack_ready low");
  endtask

  task automatic test_lease_races();
    int hot_banks[3] = '{0, 5, 7};
    bring_up();
    fill_pool(16);
    wait_quiet(4000);
    check_ack_without_ready();
    check_replacement();

    foreach (hot_banks[h]) begin
      int b;
      int s;
      logic [63:0] a;
      logic [63:0] others[3];
      logic [63:0] evictor;
      logic [63:0] absent;
      logic [31:0] base;
      int seq;
      logic [3:0] status;

      b = hot_banks[h];
      s = free_set(b);
      a = make_id(b, s, BANKS, random64());
      foreach (others[i]) others[i] = make_id(b, s, BANKS, random64());
      evictor = make_id(b, s, BANKS, random64());
      absent = make_id(b, s, BANKS, random64());

      // fill a set, A with the earliest deadline
      base = far_deadline();
      grant(a, 32, base, seq);
      foreach (others[i]) grant(others[i], 8 + i, base + 32'(1000 * (i + 1)), seq);
      wait_quiet(2000);

      // revoke an absent key without contention
      core_cycles(8);
      revoke(absent, seq);
      expect_ack(seq, ACK_NOT_PRESENT, "revoke of an absent key");
      if (ack_cycle[seq] - beat_accepted[seq] != ACK_LATENCY) begin
        fail($sformatf("bank %0d: revoke acknowledged after %0d cycles", b, ack_cycle[seq] - beat_accepted[seq]));
      end

      hot_keys.delete();
      repeat (4) hot_keys.push_back(a);
      foreach (others[i]) hot_keys.push_back(others[i]);
      hot_keys.push_back(evictor);
      hot_pct = 60;
      ack_stall_pct = (h == 1) ? 30 : 0;
      start_traffic(0);
      core_cycles(200);

      for (int round = 0; round < 4; round++) begin
        // revoke under load
        revoke(a, seq);
        expect_ack(seq, ACK_REVOKED, "revoke of the hot key");
        core_cycles(40 + random_below(40));

        // grant A again, then evict it
        grant(a, 1 + round, base + 32'(round), seq);
        expect_ack(seq, ACK_GRANTED, "grant of the hot key");
        core_cycles(40 + random_below(40));
        grant(evictor, 32, base + 32'(100000), seq);
        expect_ack(seq, ACK_GRANTED, "grant that evicts the hot key");
        core_cycles(20 + random_below(40));

        // revoke the evicted key and an absent one
        revoke(a, seq);
        expect_ack(seq, ACK_NOT_PRESENT, "revoke of the evicted key");
        revoke(absent, seq);
        expect_ack(seq, ACK_NOT_PRESENT, "revoke of an absent key");

        // renew to a lapsed deadline, then extend
        renew(others[0], 32'(time_now) + 32'(GUARD / 2), seq);
        expect_ack(seq, ACK_RENEWED, "renew to a lapsed deadline");
        core_cycles(40 + random_below(40));
        renew(others[0], base + 32'(1000), seq);
        wait_ack(seq, 1, status);
        core_cycles(30);
        if (status == ACK_NOT_PRESENT) begin
          grant(others[0], 8, base + 32'(1000), seq);
          expect_ack(seq, ACK_GRANTED, "grant after the sweep took a lapsed key");
        end

        // make room for the next round
        revoke(evictor, seq);
        expect_ack(seq, ACK_REVOKED, "revoke of the evicting key");
        grant(a, 32, base, seq);
        expect_ack(seq, ACK_GRANTED, "grant of the hot key");
        core_cycles(20 + random_below(40));
      end

      stop_traffic();
      hot_pct = 0;
      ack_stall_pct = 0;
      wait_quiet(4000);
      note($sformatf("bank %0d races done", b));
    end
    check_all_counts();
  endtask

  // ---------------------------------------------------------------------------
  // malformed: lease sequences, bad lookups and ring messages

  task automatic send_beat(input logic [3:0] opcode, input logic [63:0] id, input int seq,
                           input logic [255:0] payload);
    lease_queue.push_back(make_beat(opcode, id, seq, payload));
  endtask

  task automatic expect_acks(input int seqs[$], input logic [3:0] statuses[$], input string what);
    foreach (seqs[i]) begin
      int count;
      logic [3:0] status;
      count = 1;
      for (int j = 0; j < i; j++) begin
        if (seqs[j] == seqs[i]) count++;
      end
      wait_ack(seqs[i], count, status);
      if (status !== statuses[i]) begin
        fail($sformatf("%s: acknowledgment %0d of sequence %0d is %s, expected %s", what, count, seqs[i],
                       status_name(status), status_name(statuses[i])));
      end
    end
  endtask

  task automatic test_malformed();
    logic [63:0] a;
    logic [63:0] b;
    logic [63:0] c;
    int s1;
    int s2;
    int seq;
    response_t response;
    longint latency;
    logic [29:0] value;
    ring_message_t message;
    bit found;
    int unknown_codes[4] = '{0, 5, 9, 15};
    int bad_lengths[3] = '{0, 33, 255};
    int bad_codes[3] = '{2, 7, 15};
    int reserved_bits[3] = '{0, 17, 35};

    bring_up();
    fill_pool(2);
    wait_quiet(2000);
    a = make_id(1, 10, BANKS, random64());
    b = make_id(6, 20, BANKS, random64());
    c = make_id(3, 30, BANKS, random64());

    // send GRANT, then REVOKE of another key
    s1 = new_seq();
    s2 = new_seq();
    send_beat(LEASE_GRANT, a, s1, grant_payload(far_deadline(), 8));
    send_beat(LEASE_REVOKE, b, s2, '0);
    expect_acks('{s1, s2}, '{ACK_PROTOCOL_ERROR, ACK_NOT_PRESENT}, "GRANT, REVOKE");

    // send GRANT, REVOKE, FILL
    s1 = new_seq();
    s2 = new_seq();
    send_beat(LEASE_GRANT, a, s1, grant_payload(far_deadline(), 8));
    send_beat(LEASE_REVOKE, b, s2, '0);
    send_beat(LEASE_FILL, a, s1, random_value());
    expect_acks('{s1, s2, s1}, '{ACK_PROTOCOL_ERROR, ACK_NOT_PRESENT, ACK_PROTOCOL_ERROR}, "GRANT, REVOKE, FILL");
    expect_result(0, a, LKP_READ, RES_MISS, "after GRANT, REVOKE, FILL");

    // send a lone FILL
    s1 = new_seq();
    send_beat(LEASE_FILL, c, s1, random_value());
    expect_acks('{s1}, '{ACK_PROTOCOL_ERROR}, "lone FILL");

    // send FILLs with another sequence and another ID
    s1 = new_seq();
    s2 = new_seq();
    send_beat(LEASE_GRANT, a, s1, grant_payload(far_deadline(), 8));
    send_beat(LEASE_FILL, a, s2, random_value());
    expect_acks('{s1, s2}, '{ACK_PROTOCOL_ERROR, ACK_PROTOCOL_ERROR}, "FILL with another sequence");
    s1 = new_seq();
    send_beat(LEASE_GRANT, a, s1, grant_payload(far_deadline(), 8));
    send_beat(LEASE_FILL, c, s1, random_value());
    expect_acks('{s1, s1}, '{ACK_PROTOCOL_ERROR, ACK_PROTOCOL_ERROR}, "FILL with another ID");
    expect_result(1, a, LKP_READ, RES_MISS, "after unpaired grants");
    expect_result(1, c, LKP_READ, RES_MISS, "after unpaired grants");

    // send unknown opcodes
    foreach (unknown_codes[i]) begin
      s1 = new_seq();
      send_beat(4'(unknown_codes[i]), b, s1, random_value());
      expect_acks('{s1}, '{ACK_PROTOCOL_ERROR}, $sformatf("opcode %0d", unknown_codes[i]));
    end

    // grant bad and edge lengths
    foreach (bad_lengths[i]) begin
      s1 = new_seq();
      send_beat(LEASE_GRANT, a, s1, grant_payload(far_deadline(), bad_lengths[i]));
      send_beat(LEASE_FILL, a, s1, random_value());
      expect_acks('{s1}, '{ACK_PROTOCOL_ERROR}, $sformatf("grant of length %0d", bad_lengths[i]));
    end
    expect_result(0, a, LKP_READ, RES_MISS, "after bad lengths");
    grant(a, 1, far_deadline(), seq);
    expect_ack(seq, ACK_GRANTED, "grant of length 1");
    grant(c, 32, far_deadline(), seq);
    expect_ack(seq, ACK_GRANTED, "grant of length 32");
    expect_result(0, a, LKP_READ, RES_HIT, "length 1");
    expect_result(1, c, LKP_READ, RES_HIT, "length 32");

    // send GRANT, GRANT, FILL
    s1 = new_seq();
    s2 = new_seq();
    send_beat(LEASE_GRANT, a, s1, grant_payload(far_deadline(), 4));
    send_beat(LEASE_GRANT, b, s2, grant_payload(far_deadline(), 5));
    send_beat(LEASE_FILL, b, s2, random_value());
    expect_acks('{s1, s2}, '{ACK_PROTOCOL_ERROR, ACK_GRANTED}, "GRANT, GRANT, FILL");
    expect_result(0, b, LKP_READ, RES_HIT, "second grant");

    // hold a FILL back for 400 cycles
    s1 = new_seq();
    send_beat(LEASE_GRANT, c, s1, grant_payload(far_deadline(), 9));
    core_cycles(400);
    if (ack_count.exists(s1)) fail("GRANT acknowledged before its FILL");
    send_beat(LEASE_FILL, c, s1, random_value());
    expect_acks('{s1}, '{ACK_GRANTED}, "late FILL");

    // renew an absent key
    renew(make_id(2, 0, BANKS, random64()), far_deadline(), seq);
    expect_ack(seq, ACK_NOT_PRESENT, "renew of an absent key");

    // send bad opcodes and reserved bits
    wait_quiet(2000);
    foreach (bad_codes[i]) begin
      int key;
      post_lookup(i % 2, b, 4'(bad_codes[i]), '0, key);
      wait_answer(key, response, latency);
      if (response.result != RES_ERROR || response.length_m1 != 0 || response.value != 0) begin
        fail($sformatf("lookup opcode %0d: %s", bad_codes[i], response_text(response)));
      end
      if (latency != LOOKUP_LATENCY) fail($sformatf("error lookup answered after %0d cycles", latency));
    end
    foreach (reserved_bits[i]) begin
      int key;
      post_lookup(i % 2, b, LKP_READ, 36'(1) << reserved_bits[i], key);
      wait_answer(key, response, latency);
      if (response.result != RES_ERROR || response.length_m1 != 0 || response.value != 0) begin
        fail($sformatf("lookup with reserved bit %0d: %s", 92 + reserved_bits[i], response_text(response)));
      end
    end
    expect_result(1, b, LKP_PROBE, RES_HIT, "probe");

    // send bad ring messages
    ring_push(RING_READ, 2, 8'h05, '0);
    ring_reply(2, 8'h05, message, found);
    if (!found || message.kind != RING_NO_REGISTER || message.data != 0) fail("bank register 0x05 not NO_REGISTER");
    ring_push(RING_READ, RING_TOP_NODE, 8'h07, '0);
    ring_reply(RING_TOP_NODE, 8'h07, message, found);
    if (!found || message.kind != RING_NO_REGISTER) fail("top register 0x07 not NO_REGISTER");
    ring_access(RING_WRITE, 4, REG_ID, 30'h3ffff, value);
    if (value !== 30'h2d4) fail($sformatf("write to the read-only ID of bank 4 answered %h", value));
    ring_access(RING_WRITE, 1, REG_LOOKUPS, 30'h2aaa_aaaa, value);
    begin
      logic [29:0] again;
      ring_read(1, REG_LOOKUPS, again);
      if (value === 30'h2aaa_aaaa || value !== again) fail($sformatf("write to LOOKUPS answered %h", value));
    end
    ring_access(RING_WRITE, RING_TOP_NODE, REG_ID, 30'h0, value);
    if (value !== 30'h0c78) fail($sformatf("write to the top ID answered %h", value));
    ring_access(RING_WRITE, RING_TOP_NODE, REG_MBIST_CONTROL, 30'h3fff_fffe, value);
    if (value !== 30'h0) fail($sformatf("write to MBIST_CONTROL answered %h", value));
    ring_read(RING_TOP_NODE, REG_MBIST_CONTROL, value);
    if (value !== 30'h0) fail($sformatf("MBIST_CONTROL reads %h", value));
    core_cycles(200);
    if (mbist_done !== 1'b0 || lkp_ready != 2'b11) fail("writing 0 to MBIST_CONTROL bit 0 started MBIST");
    ring_push(RING_WRITE, 12, 8'h33, 30'h2aaa_5555);
    ring_push(RING_RESPONSE, 3, REG_GUARD, 30'h1234);
    ring_cycles(200);
    begin
      int passed;
      passed = 0;
      while (ring_received.size() != 0) begin
        message = ring_received.pop_front();
        if (message.kind == RING_WRITE && message.node == 12 && message.address == 8'h33 &&
            message.data == 30'h2aaa_5555) passed++;
        if (message.kind == RING_RESPONSE && message.node == 3 && message.address == REG_GUARD &&
            message.data == 30'h1234) passed++;
      end
      if (passed != 2) fail($sformatf("%0d of 2 passing messages left ring_out unchanged", passed));
    end
    ring_flits.push_back(ring_head(RING_READ, 12, 8'h44) | 16'h0100);
    ring_flits.push_back(16'h0000);
    ring_flits.push_back(16'h0000);
    ring_reply_any(RING_READ, 12, 8'h44, message, found);
    if (!found || !message.spare) fail("a passing message lost bit 8 of its first flit");
    ring_flits.push_back(ring_head(RING_READ, 5, REG_GUARD) | 16'h0100);
    ring_flits.push_back(16'h1234);
    ring_flits.push_back(16'h0042);
    ring_reply(5, REG_GUARD, message, found);
    if (!found || message.kind != RING_RESPONSE || message.data != GUARD || message.spare) begin
      fail($sformatf("READ with bit 8 set and data: kind %0d data %h bit 8 %b", message.kind, message.data,
                     message.spare));
    end
    ring_flits.push_back(16'h1234);
    ring_flits.push_back(ring_head(RING_WRITE, 5, REG_GUARD));
    ring_flits.push_back(16'h0001);
    ring_push(RING_READ, 5, REG_GUARD, '0);
    ring_reply(5, REG_GUARD, message, found);
    if (!found || message.data != GUARD) fail("cut message changed GUARD of bank 5");

    wait_quiet(2000);
    check_all_counts();
  endtask

  // ---------------------------------------------------------------------------
  // ecc: single and double errors through ECC_INJECT

  task automatic ecc_case(input int bank, input logic [15:0] inject, input int length, input logic [1:0] result,
                          input bit corrected, input string what, output logic [63:0] id);
    response_t response;
    longint latency;
    int seq;
    logic [29:0] value;
    ring_access(RING_WRITE, bank, REG_ECC_INJECT, {14'h3fff, inject}, value);
    if (value !== 30'(inject)) fail($sformatf("ECC_INJECT answered %h after writing %h", value, {14'h3fff, inject}));
    ring_cycles(34);
    model.arm_injection(bank, inject);
    id = make_id(bank, random_below(SETS), BANKS, random64());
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

  // write two values back to back on one node, and check that the core keeps the last of each register
  task automatic check_back_to_back();
    int nodes[$];
    logic [63:0] id;
    response_t response;
    longint latency;
    int seq;

    // write GUARD twice, the last one in force
    id = make_id(1, random_below(SETS), BANKS, random64());
    grant(id, 16, 32'(time_now) + 32'(GUARD * 64), seq);
    expect_ack(seq, ACK_GRANTED, "grant for back-to-back guards");
    ring_push(RING_WRITE, 1, REG_GUARD, 30'h3fff_fff0);
    ring_push(RING_WRITE, 1, REG_GUARD, GUARD);
    model.set_guard(1, GUARD, 30'h3fff_fff0, cycle);
    ring_cycles(80);
    model.set_guard(1, GUARD, GUARD, cycle);
    ring_cycles(80);
    expect_result(0, id, LKP_READ, RES_HIT, "GUARD written high, then back");
    ring_push(RING_WRITE, 1, REG_GUARD, GUARD);
    ring_push(RING_WRITE, 1, REG_GUARD, 30'h3fff_fff0);
    model.set_guard(1, GUARD, 30'h3fff_fff0, cycle);
    ring_cycles(80);
    model.set_guard(1, 30'h3fff_fff0, 30'h3fff_fff0, cycle);
    ring_cycles(80);
    lookup_once(1, id, LKP_READ, response, latency);
    if (response.result == RES_HIT) fail("GUARD written back, then high: the first value stayed in force");

    // write GUARD and ECC_INJECT back to back, both in force
    ring_push(RING_WRITE, 1, REG_GUARD, GUARD);
    ring_push(RING_WRITE, 1, REG_ECC_INJECT, 30'h0091);
    model.set_guard(1, 30'h3fff_fff0, GUARD, cycle);
    ring_cycles(80);
    model.set_guard(1, GUARD, GUARD, cycle);
    model.arm_injection(1, 16'h0091);
    ring_cycles(80);
    ring_received.delete();
    id = make_id(1, random_below(SETS), BANKS, random64());
    grant(id, 32, far_deadline(), seq);
    expect_ack(seq, ACK_GRANTED, "grant after GUARD and ECC_INJECT back to back");
    lookup_once(1, id, LKP_READ, response, latency);
    if (response.result != RES_HIT || response.corrected != 1) begin
      fail($sformatf("GUARD and ECC_INJECT back to back: read gave %s, corrected %0d", result_name(response.result),
                     response.corrected));
    end
    note("back-to-back ring writes checked");
  endtask

  task automatic test_ecc();
    logic [63:0] id;
    logic [63:0] double_id;
    logic [63:0] clean_id;
    int seq;
    int nodes[$];
    response_t response;
    longint latency;

    bring_up();
    fill_pool(2);
    wait_quiet(2000);

    ecc_case(2, 16'h0085, 32, RES_HIT, 1, "data bit 5", id);
    ecc_case(2, 16'h00c2, 32, RES_HIT, 1, "check bit 66", id);
    ecc_case(2, 16'ha883, 32, RES_ERROR, 0, "data bits 3 and 40", double_id);
    ecc_case(2, 16'hc68a, 12, RES_ERROR, 0, "data bit 10 and check bit 70", id);
    ecc_case(2, 16'h9494, 32, RES_HIT, 0, "bit 20 twice", id);
    ecc_case(2, 16'h00e4, 32, RES_HIT, 0, "bit 100", id);
    ecc_case(2, 16'h7f7f, 32, RES_HIT, 0, "no enable", id);
    ecc_case(7, 16'h00bc, 1, RES_HIT, 1, "bit 60 of a one-byte value", id);

    // flip each check bit, and write ECC_INJECT on every bank with a far grant after it
    for (int r = 0; r < 8; r++) begin
      ecc_case(3, 16'h00c0 + 16'(r), 32, RES_HIT, 1, $sformatf("check bit %0d", 64 + r), id);
    end
    for (int b = 0; b < BANKS; b++) begin
      ecc_case(b, 16'h00c0 + 16'((b + 5) % 8), 32, RES_HIT, 1, $sformatf("check bit %0d of bank %0d", 64 + (b + 5) % 8, b), id);
      ecc_case(b, 16'h0000, 32, RES_HIT, 0, $sformatf("nothing armed in bank %0d", b), id);
      id = make_id(b, random_below(SETS), BANKS, random64());
      grant(id, 8, 32'(time_now) + 32'(GUARD / 2), seq);
      expect_ack(seq, ACK_GRANTED, "grant inside the guard");
      lookup_once(b % 2, id, LKP_READ, response, latency);
      if (response.result == RES_HIT) fail($sformatf("bank %0d served a lease inside the guard after ECC_INJECT was written", b));
    end

    // renew, then grant again, a damaged key
    renew(double_id, far_deadline(), seq);
    expect_ack(seq, ACK_RENEWED, "renew of a damaged key");
    expect_result(0, double_id, LKP_READ, RES_ERROR, "after renew");
    grant(double_id, 32, far_deadline(), seq);
    expect_ack(seq, ACK_GRANTED, "grant over a damaged key");
    lookup_once(1, double_id, LKP_READ, response, latency);
    if (response.result != RES_HIT || response.corrected != 0) fail("new grant did not clear the injected error");

    // check that only the bank's next grant takes an injection
    nodes.push_back(2);
    ring_write_nodes(nodes, REG_ECC_INJECT, 30'h0081);
    ring_write_nodes(nodes, REG_ECC_INJECT, 30'h8483);
    model.arm_injection(2, 16'h8483);
    revoke(make_id(2, 1, BANKS, random64()), seq);
    renew(double_id, far_deadline(), seq);
    send_beat(LEASE_FILL, make_id(2, 2, BANKS, random64()), new_seq(), '0);
    grant(make_id(4, 3, BANKS, random64()), 32, far_deadline(), seq);
    wait_quiet(2000);
    expect_result(0, double_id, LKP_READ, RES_HIT, "renewed key after arming");
    id = make_id(2, 4, BANKS, random64());
    grant(id, 32, far_deadline(), seq);
    expect_ack(seq, ACK_GRANTED, "grant taking the replaced injection");
    expect_result(1, id, LKP_READ, RES_ERROR, "replaced injection");
    begin
      logic [29:0] value;
      ring_read(2, REG_ECC_INJECT, value);
      if (value !== 30'h8483) fail($sformatf("ECC_INJECT reads %h after a grant took it, expected 8483", value));
    end
    clean_id = make_id(2, 5, BANKS, random64());
    grant(clean_id, 32, far_deadline(), seq);
    expect_ack(seq, ACK_GRANTED, "grant after the injection was taken");
    lookup_once(0, clean_id, LKP_READ, response, latency);
    if (response.result != RES_HIT || response.corrected != 0) fail("injection taken twice");

    ring_write_nodes(nodes, REG_ECC_INJECT, 30'h0);
    check_back_to_back();
    wait_quiet(2000);
    check_counts(2, 2);
    check_counts(7, 7);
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
    int nodes[$];
    response_t response;
    longint latency;
    int bank;

    bring_up();
    bank = 4;
    nodes.push_back(bank);
    ring_write_nodes(nodes, REG_GUARD, WRAP_GUARD);
    model.set_guard(bank, WRAP_GUARD, WRAP_GUARD, cycle);
    time_step = 16383;
    core_cycles(2);

    // grant lengths 1 and 32 in one set
    short_id = make_id(bank, 77, BANKS, random64());
    long_id = make_id(bank, 77, BANKS, random64());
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

    // run the time base 2^31 past the deadlines
    while (time_now < lapse + stamp_t'(WRAP_GUARD) + (stamp_t'(1) << 31) + stamp_t'(1 << 24)) begin
      core_cycles(2000);
      lookup_once(0, short_id, LKP_READ, response, latency);
      lookup_once(1, long_id, LKP_PROBE, response, latency);
    end
    note("time base is 2^31 past the deadlines");
    expect_result(0, short_id, LKP_READ, RES_MISS, "2^31 past the deadline");
    expect_result(1, long_id, LKP_READ, RES_MISS, "2^31 past the deadline");

    // fill the set with four new keys
    foreach (fresh[i]) begin
      fresh[i] = make_id(bank, 77, BANKS, random64());
      grant(fresh[i], 1 + 31 * (i % 2), 32'(time_now) + 32'(1 << 26) + 32'(i), seq);
    end
    wait_quiet(1000);
    foreach (fresh[i]) expect_result(i % 2, fresh[i], LKP_READ, RES_HIT, "new key in a swept set");
    time_step = 4;
    wait_quiet(1000);
    check_counts(bank, bank);
  endtask

  // ---------------------------------------------------------------------------
  // resets: each reset alone and together, at the minimum length, and MBIST_CONTROL written in a core reset

  task automatic regrant_pool(input int count);
    int seq;
    for (int i = 0; i < count && i < pool.size(); i++) begin
      grant(pool[i], 1 + i % 32, far_deadline(), seq);
    end
  endtask

  task automatic check_served(input string what);
    int seq;
    logic [63:0] id;
    for (int b = 0; b < BANKS; b += 3) begin
      id = make_id(b, random_below(SETS), BANKS, random64());
      grant(id, 5, far_deadline(), seq);
      expect_ack(seq, ACK_GRANTED, what);
      expect_result(b % 2, id, LKP_READ, RES_HIT, what);
    end
  endtask

  task automatic expect_clean_grant(input int bank, input string what);
    logic [63:0] id;
    response_t response;
    longint latency;
    int seq;
    id = make_id(bank, random_below(SETS), BANKS, random64());
    grant(id, 32, far_deadline(), seq);
    expect_ack(seq, ACK_GRANTED, what);
    lookup_once(1, id, LKP_READ, response, latency);
    if (response.result != RES_HIT || response.corrected != 0) fail(what);
  endtask

  // reset the ring in the middle of a GUARD write
  task automatic ring_reset_in_message(input int flits_in, input int bank);
    logic [29:0] value;
    logic [15:0] rest[$];
    while (ring_flits.size() != 0) @(posedge ring_clk);
    ring_hold = 0;
    ring_push(RING_WRITE, bank, REG_GUARD, 30'h3fff_fff0);
    rest.push_back(ring_flits[1]);
    rest.push_back(ring_flits[2]);
    while (ring_flits.size() > 3 - flits_in) @(posedge ring_clk);
    ring_hold = 1;
    ring_flits.delete();
    reset_pins(0, 1, 0, RING_RESET_CYCLES, 1.3);
    // offer the leftover flits in the first ring cycle after reset
    for (int i = 3 - flits_in; i < 2; i++) ring_flits.push_back(rest[i]);
    ring_hold = 0;
    ring_read(bank, REG_GUARD, value);
    if (value !== 30'h3fff_ffff) fail($sformatf("GUARD of bank %0d reads %h after a ring reset", bank, value));
  endtask

  // write MBIST_CONTROL while the core is in reset, then after it
  task automatic check_mbist_write_in_reset();
    logic [29:0] value;
    longint limit;
    longint start_edge;

    // Hold the core reset for 480 cycles (400 ns), so the write's answer and the 64 ring cycles that the
    // start may take to cross both fall inside it.
    fork
      reset_pins(1, 0, 480, 0, 0.37);
      begin
        wait (core_low_edges >= 5);
        ring_access(RING_WRITE, RING_TOP_NODE, REG_MBIST_CONTROL, 30'h1, value);
        if (value !== 30'h0) fail($sformatf("write to MBIST_CONTROL in a core reset answered %h", value));
        ring_cycles(64);
        if (core_low_edges == 0) fail("core reset ended before the MBIST_CONTROL write could reach the core");
      end
    join
    note("MBIST_CONTROL written during a core reset");

    // check that no run starts after the release
    wait_ports_ready(600);
    for (int i = 0; i < 6000; i++) begin
      @(posedge core_clk);
      if (mbist_done !== 1'b0 || mbist_fail !== 1'b0 || lkp_ready != 2'b11 || lease_ready !== 1'b1) begin
        fail($sformatf("MBIST run after a write in a core reset (done %b fail %b lkp %b lease %b)", mbist_done,
                       mbist_fail, lkp_ready, lease_ready));
        break;
      end
    end
    ring_read(RING_TOP_NODE, REG_MBIST_STATUS, value);
    if (value !== 30'h0) fail($sformatf("MBIST_STATUS reads %h after a write in a core reset, expected 0", value));
    note("no MBIST run in 6000 cycles after the core reset");

    // start a run from the ring with the core out of reset
    ring_access(RING_WRITE, RING_TOP_NODE, REG_MBIST_CONTROL, 30'h1, value);
    if (value !== 30'h0) fail($sformatf("write to MBIST_CONTROL answered %h", value));
    limit = ring_cycle + 64;
    while (lkp_ready != 2'b00 && ring_cycle < limit) @(posedge core_clk);
    if (lkp_ready != 2'b00) begin
      fail("no MBIST run within 64 ring cycles of a write after the core reset");
      return;
    end
    mbist_busy = 1;
    start_edge = cycle;
    note("MBIST started from the ring after the core reset");

    // wait for the run to end
    while (mbist_done !== 1'b1 && cycle - start_edge < 45000) @(posedge core_clk);
    @(posedge core_clk);
    if (mbist_done !== 1'b1) begin
      fail("MBIST after the core reset did not finish within 45,000 cycles");
    end else begin
      note($sformatf("MBIST after the core reset took %0d cycles from the readies' fall",
                     mbist_done_edge - start_edge));
      if (mbist_fail !== 1'b0) fail("mbist_fail set after a run on good macros");
    end
    core_cycles(2);
    if (lkp_ready != 2'b11 || lease_ready !== 1'b1) fail("readies low after MBIST");
    core_cycles(int'(1000.0 / core_period_ns));
    ring_read(RING_TOP_NODE, REG_MBIST_STATUS, value);
    if (value !== 30'h1) fail($sformatf("MBIST_STATUS reads %h after a good run, expected 1", value));
  endtask

  task automatic test_resets();
    int seq;
    logic [63:0] held_id;
    int held_seq;
    logic [29:0] value;
    int nodes[$];
    logic [29:0] other_guard;
    response_t response;
    longint latency;
    longint limit;

    bring_up();
    fill_pool(8);
    wait_quiet(4000);
    nodes.push_back(6);
    ring_write_nodes(nodes, REG_ECC_INJECT, 30'h0085);
    model.arm_injection(6, 16'h0085);

    // reset the core in mid-traffic, a GRANT waiting for its FILL
    start_traffic(16);
    core_cycles(300);
    trickle_on = 0;
    while (lease_queue.size() != 0 || offer_beat_valid) @(posedge core_clk);
    held_id = make_id(2, 9, BANKS, random64());
    held_seq = new_seq();
    send_beat(LEASE_GRANT, held_id, held_seq, grant_payload(far_deadline(), 4));
    while (lease_queue.size() != 0 || offer_beat_valid) @(posedge core_clk);
    fork
      reset_pins(1, 0, core_reset_cycles, 0, 0.37);
      begin
        wait (core_low_edges >= 4);
        send_beat(LEASE_FILL, held_id, held_seq, random_value());
      end
    join
    note("core reset alone");
    wait_ports_ready(600);
    expect_acks('{held_seq}, '{ACK_PROTOCOL_ERROR}, "FILL after a core reset");
    stop_traffic();
    wait_quiet(2000);
    check_served("guard after a core reset");
    expect_clean_grant(6, "the resend after a core reset armed an injection");
    check_counts(0, 0);

    // reset the ring in mid-traffic and in each flit of a message
    start_traffic(16);
    core_cycles(200);
    for (int flits = 1; flits <= 2; flits++) begin
      ring_reset_in_message(flits, 3);
      core_cycles(100);
    end
    note("ring reset alone, in a message");
    ring_stall_pct = 60;
    ring_push(RING_READ, 6, REG_GUARD, '0);
    ring_push(RING_READ, 7, REG_GUARD, '0);
    ring_cycles(6);
    reset_pins(0, 1, 0, RING_RESET_CYCLES, 0.9);
    ring_stall_pct = 0;
    ring_received.delete();
    note("ring reset alone, messages on the ring");

    // reset the ring with a flit held on ring_out
    ring_stall_pct = 100;
    ring_push(RING_READ, 4, REG_GUARD, '0);
    limit = ring_cycle + ring_timeout;
    while ((ring_flits.size() != 0 || ring_out_valid !== 1'b1) && ring_cycle < limit) @(posedge ring_clk);
    if (ring_out_valid !== 1'b1) fail("no flit reached ring_out with ring_out_ready held low");
    ring_cycles(3);
    reset_pins(0, 1, 0, RING_RESET_CYCLES, 0.7);
    ring_stall_pct = 0;
    ring_received.delete();
    note("ring reset alone, a flit held on ring_out");
    stop_traffic();
    wait_quiet(2000);
    check_served("core guard after a ring reset");
    ring_write_nodes(nodes, REG_ECC_INJECT, 30'h0085);
    model.arm_injection(6, 16'h0085);
    reset_pins(0, 1, 0, RING_RESET_CYCLES, 0.8);
    begin
      logic [63:0] id;
      response_t response;
      longint latency;
      id = make_id(6, random_below(SETS), BANKS, random64());
      grant(id, 32, far_deadline(), seq);
      expect_ack(seq, ACK_GRANTED, "grant after a ring reset");
      lookup_once(0, id, LKP_READ, response, latency);
      if (response.result != RES_HIT || response.corrected != 1) fail("armed injection lost by a ring reset");
    end
    configure_guard(GUARD);

    // reset the ring while a new guard crosses to the core
    other_guard = GUARD * 2;
    nodes.delete();
    nodes.push_back(5);
    for (int delay = 0; delay < 6; delay++) begin
      ring_push(RING_WRITE, 5, REG_GUARD, other_guard);
      model.set_guard(5, GUARD, other_guard, cycle);
      while (ring_received.size() == 0) @(posedge ring_clk);
      ring_cycles(delay);
      reset_pins(0, 1, 0, RING_RESET_CYCLES, 0.5);
      ring_received.delete();
      ring_write_nodes(nodes, REG_GUARD, GUARD);
      model.set_guard(5, GUARD, GUARD, cycle);
    end
    configure_guard(GUARD);
    check_served("guard after resets during a crossing");

    // reset both domains together
    start_traffic(16);
    core_cycles(200);
    reset_pins(1, 1, core_reset_cycles, RING_RESET_CYCLES, 0.61);
    note("both resets");
    wait_ports_ready(600);
    stop_traffic();
    wait_quiet(2000);
    grant(pool[0], 8, far_deadline(), seq);
    expect_ack(seq, ACK_GRANTED, "grant before the guard is written");
    lookup_once(0, pool[0], LKP_READ, response, latency);
    if (response.result == RES_HIT) fail("read served before the guard was written again");

    // The reset guard still passes a deadline more than 2^30 - 1 ticks ahead.
    held_id = make_id(4, random_below(SETS), BANKS, random64());
    grant(held_id, 8, 32'(time_now) + 32'h5000_0000, seq);
    expect_ack(seq, ACK_GRANTED, "grant 0x50000000 ticks ahead under the reset guard");
    expect_result(1, held_id, LKP_READ, RES_HIT, "deadline 0x50000000 ticks ahead under the reset guard");
    grant(held_id, 8, 32'(time_now) + 32'h3fff_0000, seq);
    expect_ack(seq, ACK_GRANTED, "renewing grant 0x3fff0000 ticks ahead under the reset guard");
    lookup_once(0, held_id, LKP_READ, response, latency);
    if (response.result == RES_HIT) fail("deadline 0x3fff0000 ticks ahead served under the reset guard");
    configure_guard(GUARD);
    check_served("guard written after both resets");

    // reset the core during MBIST
    mbist_mode = 1'b1;
    @(posedge core_clk);
    #(0.3);
    mbist_start = 1'b1;
    core_cycles(1500);
    reset_pins(1, 0, core_reset_cycles, 0, 0.2);
    mbist_start = 1'b0;
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) fail("MBIST outputs set after a core reset during the run");
    wait_ports_ready(600);
    core_cycles(200);
    if (mbist_done !== 1'b0) fail("MBIST ran on after a core reset, or a held start level started it");
    check_served("after a core reset during MBIST");
    wait_quiet(2000);

    // write MBIST_CONTROL during a core reset and after it
    check_mbist_write_in_reset();
    check_served("after a ring start following a core reset");
    wait_quiet(2000);
    check_counts(0, 0);
  endtask

  // ---------------------------------------------------------------------------
  // reset_random: resets at the minimum length at random points

  task automatic test_reset_random();
    int rounds;
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 6;
    bring_up();
    fill_pool(4);
    wait_quiet(4000);
    for (int round = 0; round < rounds; round++) begin
      int kind;
      real offset;
      kind = random_below(3);
      offset = real'(random_below(800)) / 1000.0;
      start_traffic(10 + random_below(20));
      core_cycles(50 + random_below(300));
      if (kind != 1 && random_below(2) == 0) begin
        ring_push(RING_WRITE, random_below(BANKS), REG_GUARD, GUARD);
        ring_cycles(random_below(6));
      end
      trickle_on = 0;
      note($sformatf("round %0d: %s reset, offset %0.3f ns", round, kind == 0 ? "core" : kind == 1 ? "ring" : "both",
                     offset));
      case (kind)
        0: reset_pins(1, 0, core_reset_cycles, 0, offset);
        1: reset_pins(0, 1, 0, RING_RESET_CYCLES, offset);
        default: reset_pins(1, 1, core_reset_cycles, RING_RESET_CYCLES, offset);
      endcase
      wait_ports_ready(600);
      core_cycles(random_below(40));
      stop_traffic();
      wait_quiet(3000);
      ring_received.delete();
      configure_guard(GUARD);
      regrant_pool(8);
      wait_quiet(2000);
      check_served($sformatf("round %0d", round));
    end
    check_counts(0, 0);
  endtask

  // ---------------------------------------------------------------------------
  // sweep_revoke_race: revokes while the sweep takes every spare slot

  task automatic test_sweep_revoke_race();
    logic [63:0] live[$];
    logic [63:0] lapsed[$];
    int seqs[$];
    int seq;
    longint lapse_cycle;

    bring_up();

    // give sets of every bank a lapsed key in way 0 and a live one in way 1
    for (int i = 0; i < 32; i++) begin
      for (int b = 0; b < BANKS; b++) begin
        int s;
        logic [63:0] id;
        s = 8 * i + (b + i) % 8;
        id = make_id(b, s, BANKS, random64());
        grant(id, 8, 32'(time_now) - 32'(GUARD * 4), seq);
        lapsed.push_back(id);
        id = make_id(b, s, BANKS, random64());
        grant(id, 16, far_deadline(), seq);
        live.push_back(id);
      end
      while (lease_queue.size() > 16) @(posedge core_clk);
    end
    wait_quiet(20000);
    lapse_cycle = cycle;
    note($sformatf("%0d sets hold a live and a lapsed key", live.size()));

    // revoke every live key with the lookup ports idle
    foreach (live[i]) begin
      revoke(live[i], seq);
      seqs.push_back(seq);
    end
    foreach (seqs[i]) expect_ack(seqs[i], ACK_REVOKED, "revoke beside a lapsed key");
    foreach (live[i]) expect_result(i % 2, live[i], LKP_READ, RES_MISS, "revoked key beside a lapsed key");
    note("revoked keys miss");

    // wait out the sweep bound
    while (cycle < lapse_cycle + 74000) core_cycles(1000);
    foreach (lapsed[i]) expect_result(i % 2, lapsed[i], LKP_READ, RES_MISS, "lapsed key after a sweep pass");
    note("lapsed keys swept");
    wait_quiet(2000);
    check_all_counts();
  endtask

  // ---------------------------------------------------------------------------
  // ring_stall: a counter read held in its node while the count carries into bit 15

  localparam int CARRY_MARGIN = 1000;

  // send lookups to the banks in turn on both ports until each has counted the target
  task automatic count_lookups(input int banks[$], input longint target);
    bit short;
    lookup_banks = banks;
    start_traffic(0);
    do begin
      core_cycles(100);
      short = 0;
      foreach (banks[i]) if (model.bank[banks[i]].counts.lookups < target) short = 1;
    end while (short);
    stop_traffic();
    wait_quiet(2000);
    lookup_banks.delete();
  endtask

  // Each node holds three flits, so one READ of node 15 for each node after
  // the bank fills the ring behind a stalled ring_out. One flit let out then
  // leaves the bank's answer with its header in the next node and bits 14:0
  // in its own output register, and the count carries into bit 15 before
  // bits 29:15 leave.
  task automatic stalled_count_read(input int bank);
    logic [29:0] sampled;
    logic [29:0] reached;
    longint target;
    longint limit;
    ring_message_t reply;
    bit found;

    // let the ring copy settle with the block idle
    core_cycles(int'(1000.0 / core_period_ns) + 20);
    sampled = 30'(model.bank[bank].counts.lookups);

    // queue the fill and the read behind a stalled ring_out
    ring_stall_pct = 100;
    for (int node = bank + 1; node < BANKS; node++) begin
      ring_push(RING_READ, 15, REG_LOOKUPS, '0);
    end
    ring_push(RING_READ, bank, REG_LOOKUPS, '0);
    limit = ring_cycle + ring_timeout;
    while (ring_flits.size() != 0 && ring_cycle < limit) @(posedge ring_clk);
    if (ring_flits.size() != 0) begin
      fail($sformatf("ring: read of bank %0d not taken at ring_in behind a stalled ring_out", bank));
    end
    ring_cycles(40);

    // move the header on by one place
    ring_out_pass = 1;
    limit = ring_cycle + 40;
    while (ring_out_pass != 0 && ring_cycle < limit) @(posedge ring_clk);
    if (ring_out_pass != 0) fail("ring: no flit at ring_out after the read was queued");
    ring_cycles(40);
    note($sformatf("bank %0d: LOOKUPS read held on the ring at %0d", bank, sampled));

    // carry into bit 15, then let the ring copy settle again
    target = ((longint'(sampled) >> 15) + 1) * 32768 + CARRY_MARGIN;
    count_lookups('{bank}, target);
    core_cycles(int'(1000.0 / core_period_ns) + 20);
    reached = 30'(model.bank[bank].counts.lookups);
    if (reached[29:15] == sampled[29:15]) begin
      fail($sformatf("bank %0d: LOOKUPS reached %0d without a carry into bit 15", bank, reached));
    end

    // release the ring and take the answer
    ring_stall_pct = 0;
    ring_reply(bank, REG_LOOKUPS, reply, found);
    if (!found || reply.kind != RING_RESPONSE) begin
      fail($sformatf("ring: held read of bank %0d LOOKUPS not answered", bank));
    end else if (reply.data !== sampled) begin
      fail($sformatf("bank %0d: held LOOKUPS read %0d (bits 29:15 %0d, 14:0 %0d), torn: count %0d when read, %0d at release",
                     bank, reply.data, reply.data[29:15], reply.data[14:0], sampled, reached));
    end else begin
      note($sformatf("bank %0d: held read returned %0d, the count reached %0d while it was held", bank,
                     reply.data, reached));
    end
  endtask

  task automatic test_ring_stall();
    int banks[$] = '{2, 7};

    bring_up();
    count_lookups(banks, 32768 - CARRY_MARGIN);
    note($sformatf("LOOKUPS of banks %0d and %0d at %0d and %0d", banks[0], banks[1],
                   model.bank[banks[0]].counts.lookups, model.bank[banks[1]].counts.lookups));
    foreach (banks[i]) stalled_count_read(banks[i]);
    check_all_counts();
  endtask

  // ---------------------------------------------------------------------------
  // powerup: both resets applied to a random start state, then a first grant and read in every bank

  localparam logic [29:0] POWERUP_GUARD = 30'd1000;
  localparam int READY_EDGE = 262;
  localparam int POWERUP_READY_LIMIT = 8000;

  bit powerup_watch = 0;
  longint ready_rise = -1;
  bit ready_fell = 0;
  longint done_rise = -1;

  function automatic string edge_text(input longint edge_number);
    if (core_release < 0) return $sformatf("edge %0d", edge_number);
    return $sformatf("edge %0d (u + %0d)", edge_number, edge_number - core_release);
  endfunction

  // Read the outputs between edges, so that each value is the one set by the edge before. The interface's
  // edges (readies at u + 262) are the edges that set an output, with u as watch_core_reset finds it. The
  // outputs are undefined until the core reset has acted.
  always @(negedge core_clk) begin
    longint edge_number;
    edge_number = cycle - 1;
    if (powerup_watch && core_reset_seen && !finishing) begin
      if (mbist_done !== 1'b0 && done_rise < 0) begin
        done_rise = edge_number;
        fail($sformatf("mbist_done %b from %s with mbist_mode 0 and no MBIST_CONTROL write", mbist_done,
                       edge_text(edge_number)));
      end
      if (core_release >= 0 && ready_rise < 0) begin
        if (lkp_ready == 2'b11 && lease_ready === 1'b1) begin
          ready_rise = edge_number;
        end else if (edge_number - core_release == READY_EDGE) begin
          fail($sformatf("readies still low after %s (lkp %b lease %b mbist_done %b)", edge_text(edge_number),
                         lkp_ready, lease_ready, mbist_done));
        end
      end else if (ready_rise >= 0 && !ready_fell && (lkp_ready != 2'b11 || lease_ready !== 1'b1)) begin
        ready_fell = 1;
        fail($sformatf("readies fell at %s after rising at %s (lkp %b lease %b mbist_done %b)",
                       edge_text(edge_number), edge_text(ready_rise), lkp_ready, lease_ready, mbist_done));
      end
    end
  end

  task automatic test_powerup();
    string which;
    real core_fall;
    real core_rise;
    real ring_fall;
    real ring_rise;
    longint limit;
    int nodes[$];
    ring_message_t reply;
    bit found;
    logic [63:0] ids[BANKS];
    logic [255:0] values[BANKS];
    int seqs[BANKS];
    int keys[BANKS];
    response_t response;
    longint latency;

    if (!$value$plusargs("powerup_case=%s", which)) which = "A";
    case (which)
      "A": begin
        core_fall = 4.0;
        core_rise = 12.3;
        ring_fall = 9.0;
        ring_rise = 49.0;
      end
      "B": begin
        core_fall = 4.0;
        core_rise = 12.3;
        ring_fall = 30.0;
        ring_rise = 70.0;
      end
      "C": begin
        core_fall = 4.0;
        core_rise = 4.0 + 8.0 * core_period_ns;
        ring_fall = 4.0;
        ring_rise = 4.0 + 8.0 * ring_period_ns;
      end
      default: begin
        fail($sformatf("unknown powerup_case %s, expected A, B or C", which));
        return;
      end
    endcase

    // Hold both pins released from power-up, as a chip does before its reset is applied. The other inputs
    // keep the bench's idle values: valids low, lease_ack_ready and ring_out_ready high, mbist_mode,
    // mbist_start, scan_en and scan_in low. The time base counts from power-up at one tick a cycle, so the
    // 1,500 ticks of the grants leave 500 cycles over the guard for the reads.
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    time_step = 1;
    powerup_watch = 1;
    ring_out_undefined = 1;
    fork
      begin
        wait (ring_reset_seen);
        ring_out_undefined = 0;
      end
    join_none

    // show the start state that the simulator drew, from outputs that come straight from flops
    #(0.2);
    note($sformatf("start state: rsp0_data %h, lease_ack_data %h, ring_out_data %h, readies %b%b%b",
                   rsp_data[0][31:0], lease_ack_data[31:0], ring_out_data, lkp_ready, lease_ready,
                   ring_in_ready));

    // pulse both resets at the case's times
    note($sformatf("case %s: core_rst_n low %0.3f to %0.3f ns, ring_rst_n low %0.3f to %0.3f ns", which,
                   core_fall, core_rise, ring_fall, ring_rise));
    fork
      begin
        #(core_fall - $realtime);
        core_rst_n = 1'b0;
        #(core_rise - core_fall);
        core_rst_n = 1'b1;
      end
      begin
        #(ring_fall - $realtime);
        ring_rst_n = 1'b0;
        #(ring_rise - ring_fall);
        ring_rst_n = 1'b1;
      end
    join
    note($sformatf("resets released, core release seen at edge %0d (u)", core_release));

    // wait for the readies, which must rise at u + 262
    limit = core_release + POWERUP_READY_LIMIT;
    while (ready_rise < 0 && cycle < limit) @(posedge core_clk);
    if (ready_rise < 0) begin
      fail($sformatf("readies still low at %s (lkp %b lease %b mbist_done %b)", edge_text(cycle), lkp_ready,
                     lease_ready, mbist_done));
      return;
    end
    if (ready_rise - core_release < READY_EDGE) begin
      fail($sformatf("readies rose at %s, expected u + %0d", edge_text(ready_rise), READY_EDGE));
    end
    note($sformatf("readies rose at %s, mbist_done %b", edge_text(ready_rise), mbist_done));
    limit = ring_cycle + 20;
    while (ring_in_ready !== 1'b1 && ring_cycle < limit) @(posedge ring_clk);
    if (ring_in_ready !== 1'b1) fail("ring_in_ready still low after the core readies rose");

    // write GUARD in every bank node and let it reach the cores
    all_banks(nodes);
    foreach (nodes[i]) ring_push(RING_WRITE, nodes[i], REG_GUARD, POWERUP_GUARD);
    foreach (nodes[i]) begin
      ring_reply(nodes[i], REG_GUARD, reply, found);
      if (!found || reply.kind != RING_RESPONSE) begin
        fail($sformatf("ring: GUARD write of node %0d not answered", nodes[i]));
      end else if (reply.data != POWERUP_GUARD) begin
        fail($sformatf("ring: GUARD of node %0d answered %h after writing %h", nodes[i], reply.data,
                       POWERUP_GUARD));
      end
    end
    ring_cycles(64);
    for (int b = 0; b < BANKS; b++) model.set_guard(b, POWERUP_GUARD, POWERUP_GUARD, cycle);
    note($sformatf("GUARD %0d written in %0d bank nodes", POWERUP_GUARD, BANKS));

    // grant one key of length 5 in each bank
    for (int b = 0; b < BANKS; b++) begin
      ids[b] = make_id(b, random_below(SETS), BANKS, random64());
      seqs[b] = new_seq();
      values[b] = random_value();
      send_beat(LEASE_GRANT, ids[b], seqs[b], grant_payload(32'(time_now) + 32'd1500, 5));
      send_beat(LEASE_FILL, ids[b], seqs[b], values[b]);
    end
    for (int b = 0; b < BANKS; b++) expect_ack(seqs[b], ACK_GRANTED, $sformatf("first grant in bank %0d", b));
    note($sformatf("%0d grants acknowledged", BANKS));

    // read each key once, on both ports in turn
    for (int b = 0; b < BANKS; b++) post_lookup(b % 2, ids[b], LKP_READ, '0, keys[b]);
    for (int b = 0; b < BANKS; b++) begin
      wait_answer(keys[b], response, latency);
      if (latency < 0) continue;
      if (response.result !== RES_HIT || response.corrected !== 1'b0 || response.length_m1 !== 5'd4 ||
          response.value !== {216'b0, values[b][39:0]}) begin
        fail($sformatf("bank %0d: READ of the first grant gave %s corrected %b length %0d value %h, expected HIT corrected 0 length 5 value %h",
                       b, result_name(response.result), response.corrected, response.length_m1 + 1,
                       response.value[39:0], values[b][39:0]));
      end
    end
    note($sformatf("%0d reads answered", BANKS));

    // leave time for a late MBIST start to show
    core_cycles(200);
    if (done_rise < 0 && !ready_fell) note("no MBIST run, readies held");
  endtask

  // ---------------------------------------------------------------------------
  // Run selection

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ 64'(seed) * 64'h1000_0000_01b3;
    model = new(BANKS, 2, 12, 1);
    time_now = 64'hffff_f000;
    time_step = 4;
    time_base = 32'(time_now);
    lkp_word[0] = '0;
    lkp_word[1] = '0;
    if (!secded_matrix_ok()) fail("SEC-DED matrix of the model is not a Hsiao code");
    note($sformatf("test %s seed %0d, core clock %0.3f ns, ring clock %0.3f ns", test_name, seed, core_period_ns,
                   ring_period_ns));
    case (test_name)
      "workload": test_workload();
      "mbist": test_mbist();
      "mbist_fault": test_mbist_fault();
      "lease_races": test_lease_races();
      "malformed": test_malformed();
      "ecc": test_ecc();
      "wrap": test_wrap();
      "resets": test_resets();
      "reset_random": test_reset_random();
      "sweep_revoke_race": test_sweep_revoke_race();
      "ring_stall": test_ring_stall();
      "powerup": test_powerup();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    core_cycles(4);
    finish_run();
  end

endmodule
