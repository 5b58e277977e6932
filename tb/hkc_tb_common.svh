// Clocks, ring agent and reporting shared by both benches

  // ---------------------------------------------------------------------------
  // Run control and reporting

  string test_name = "";
  int unsigned seed = 1;
  longint cycle = 0;
  longint ring_cycle = 0;
  int error_count = 0;
  bit finishing = 0;
  real core_period_ns = 0.833;
  real ring_period_ns = 4.0;
  real watchdog_ns = 200000.0;
  bit core_reset_seen = 0;
  bit ring_reset_seen = 0;

  task automatic fail(input string text);
    error_count++;
    if (error_count <= 40) begin
      $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, text);
    end
    if (error_count == 41) begin
      $display("ERROR further errors not shown");
    end
  endtask

  task automatic note(input string text);
    if (!finishing) begin
      $display("[%0d] %s", cycle, text);
    end
  endtask

  task automatic finish_run();
    finishing = 1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish(0);
  endtask

  // stop a hung run
  initial begin
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns)) begin
      watchdog_ns = 200000.0;
    end
    #(watchdog_ns);
    fail($sformatf("watchdog expired after %0.0f ns in test %s", watchdog_ns, test_name));
    finish_run();
  end

  // ---------------------------------------------------------------------------
  // Random numbers

  // Use xorshift, so both simulators draw the same sequence.

  logic [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic logic [63:0] random64();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return random_state * 64'h2545f4914f6cdd1d;
  endfunction

  function automatic int random_below(input int limit);
    logic [63:0] r;
    r = random64();
    return int'(r[62:32] % limit);
  endfunction

  function automatic logic [255:0] random_value();
    return {random64(), random64(), random64(), random64()};
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks

  realtime core_edge_time = 0;
  realtime ring_edge_time = 0;

  initial begin
    real high;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.833;
    end
    high = $floor(core_period_ns * 500.0) / 1000.0;
    core_clk = 0;
    forever begin
      #(core_period_ns - high);
      core_clk = 1;
      #(high);
      core_clk = 0;
    end
  end

  // start the ring clock out of phase
  initial begin
    if (!$value$plusargs("ring_period_ns=%f", ring_period_ns)) begin
      ring_period_ns = 4.0;
    end
    ring_clk = 0;
    #(0.291);
    forever begin
      #(ring_period_ns / 2.0);
      ring_clk = 1;
      #(ring_period_ns / 2.0);
      ring_clk = 0;
    end
  end

  always @(posedge core_clk) begin
    core_edge_time = $realtime;
    cycle <= cycle + 1;
  end

  always @(posedge ring_clk) begin
    ring_edge_time = $realtime;
    ring_cycle <= ring_cycle + 1;
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Time base

  // Record the unwrapped value that the pin holds at each edge.

  stamp_t time_now = 64'hffff_f000;
  longint time_step = 4;

  always @(posedge core_clk) begin
    model.trace.record(cycle, time_now);
    time_now <= time_now + stamp_t'(time_step);
    time_base <= 32'(time_now + stamp_t'(time_step));
  end

  // ---------------------------------------------------------------------------
  // Ring agent

  typedef struct {
    logic [1:0] kind;
    logic [3:0] node;
    logic [7:0] address;
    logic [29:0] data;
    logic spare;
    longint ring_edge;
  } ring_message_t;

  logic [15:0] ring_flits[$];
  bit ring_hold = 0;
  int ring_stall_pct = 0;
  ring_message_t ring_received[$];
  logic [15:0] ring_partial[$];
  int ring_timeout = 400;
  localparam int RING_IDLE_LIMIT = 60;
  bit ring_out_waiting = 0;
  bit ring_out_undefined = 0;
  logic [15:0] ring_out_held = '0;
  int ring_out_pass = 0;

  function automatic logic [15:0] ring_head(input logic [1:0] kind, input int node,
                                            input logic [7:0] address);
    return {1'b1, kind, 4'(node), 1'b0, address};
  endfunction

  function automatic void ring_push(input logic [1:0] kind, input int node, input logic [7:0] address,
                                    input logic [29:0] data);
    ring_flits.push_back(ring_head(kind, node, address));
    ring_flits.push_back({1'b0, data[14:0]});
    ring_flits.push_back({1'b0, data[29:15]});
  endfunction

  task automatic ring_collect(input logic [15:0] flit);
    ring_message_t message;
    if (flit[15]) begin
      ring_partial.delete();
      ring_partial.push_back(flit);
      return;
    end
    if (ring_partial.size() == 0) begin
      fail($sformatf("ring_out sent data flit %h outside a message", flit));
      return;
    end
    ring_partial.push_back(flit);
    if (ring_partial.size() == 3) begin
      message.kind = ring_partial[0][14:13];
      message.node = ring_partial[0][12:9];
      message.address = ring_partial[0][7:0];
      message.data = {ring_partial[2][14:0], ring_partial[1][14:0]};
      message.spare = ring_partial[0][8];
      message.ring_edge = ring_cycle;
      ring_received.push_back(message);
      ring_partial.delete();
    end
  endtask

  always @(posedge ring_clk) begin
    if (ring_in_valid && ring_in_ready === 1'b1 && ring_flits.size() != 0) begin
      void'(ring_flits.pop_front());
    end
    if (ring_flits.size() != 0 && !ring_hold) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= ring_flits[0];
    end else begin
      ring_in_valid <= 1'b0;
    end

    // check that an offered flit stays until taken
    if (ring_out_waiting && ring_rst_n === 1'b1 && ring_reset_seen &&
        (ring_out_valid !== 1'b1 || ring_out_data !== ring_out_held)) begin
      fail("ring_out_valid or ring_out_data changed before the flit was taken");
    end
    ring_out_waiting = ring_out_valid === 1'b1 && !ring_out_ready;
    ring_out_held = ring_out_data;
    // skip flits while ring_out is undefined, before the ring reset of a power-up test has acted
    if (ring_out_valid === 1'b1 && ring_out_ready && ring_rst_n === 1'b1 && !ring_out_undefined) begin
      ring_collect(ring_out_data);
      if (ring_out_pass > 0) ring_out_pass--;
    end

    // let ring_out_pass flits through a full stall
    ring_out_ready <= (random_below(100) >= ring_stall_pct) || ring_out_pass > 0;
  end

  // wait for an answer, skipping passing messages
  task automatic ring_reply(input int node, input logic [7:0] address, output ring_message_t reply,
                            output bit found);
    longint limit;
    found = 0;
    limit = ring_cycle + ring_timeout;
    while (!found && ring_cycle < limit) begin
      while (ring_received.size() != 0 && !found) begin
        ring_message_t message;
        message = ring_received.pop_front();
        if ((message.kind == RING_RESPONSE || message.kind == RING_NO_REGISTER) &&
            message.node == 4'(node) && message.address == address) begin
          reply = message;
          found = 1;
        end
      end
      if (!found) @(posedge ring_clk);
    end
  endtask

  // wait for a message of any kind, skipping others
  task automatic ring_reply_any(input logic [1:0] kind, input int node, input logic [7:0] address,
                                output ring_message_t reply, output bit found);
    longint limit;
    found = 0;
    limit = ring_cycle + ring_timeout;
    while (!found && ring_cycle < limit) begin
      while (ring_received.size() != 0 && !found) begin
        ring_message_t message;
        message = ring_received.pop_front();
        if (message.kind == kind && message.node == 4'(node) && message.address == address) begin
          reply = message;
          found = 1;
        end
      end
      if (!found) @(posedge ring_clk);
    end
  endtask

  task automatic ring_access(input logic [1:0] kind, input int node, input logic [7:0] address,
                             input logic [29:0] data, output logic [29:0] value);
    ring_message_t reply;
    bit found;
    ring_push(kind, node, address, data);
    ring_reply(node, address, reply, found);
    value = reply.data;
    if (!found) begin
      fail($sformatf("ring: no answer from node %0d address %h", node, address));
      value = 'x;
    end else if (reply.kind != RING_RESPONSE) begin
      fail($sformatf("ring: node %0d address %h answered NO_REGISTER", node, address));
    end
  endtask

  task automatic ring_read(input int node, input logic [7:0] address, output logic [29:0] value);
    ring_access(RING_READ, node, address, '0, value);
  endtask

  // time a read on an idle ring, in ring cycles from its first flit to its answer
  task automatic ring_read_timed(input int node, input logic [7:0] address, output logic [29:0] value,
                                 output longint taken);
    longint start;
    start = ring_cycle;
    ring_read(node, address, value);
    taken = ring_cycle - start;
    if (taken > RING_IDLE_LIMIT) begin
      fail($sformatf("ring: read of node %0d address %h on an idle ring took %0d ring cycles, limit %0d", node,
                     address, taken, RING_IDLE_LIMIT));
    end
  endtask

  task automatic ring_write(input int node, input logic [7:0] address, input logic [29:0] data);
    logic [29:0] value;
    ring_access(RING_WRITE, node, address, data, value);
  endtask

  // Write one register on several nodes, then wait until the core copies
  // have surely taken the value (32 ring cycles after the answer).
  task automatic ring_write_nodes(input int nodes[$], input logic [7:0] address, input logic [29:0] data);
    ring_message_t reply;
    bit found;
    foreach (nodes[i]) begin
      ring_push(RING_WRITE, nodes[i], address, data);
    end
    foreach (nodes[i]) begin
      ring_reply(nodes[i], address, reply, found);
      if (!found || reply.kind != RING_RESPONSE) begin
        fail($sformatf("ring: write of node %0d address %h not answered", nodes[i], address));
      end else if (address == REG_GUARD && reply.data != data) begin
        fail($sformatf("ring: GUARD of node %0d answered %h after writing %h", nodes[i], reply.data, data));
      end
    end
    ring_cycles(34);
  endtask

  task automatic ring_read_counts(input int node, output counts_t counts);
    ring_message_t reply;
    bit found;
    logic [29:0] values[8];
    for (int r = 0; r < 8; r++) begin
      ring_push(RING_READ, node, 8'(REG_LOOKUPS + r), '0);
    end
    for (int r = 0; r < 8; r++) begin
      ring_reply(node, 8'(REG_LOOKUPS + r), reply, found);
      values[r] = found ? reply.data : 'x;
      if (!found) fail($sformatf("ring: counter %0d of node %0d not answered", r, node));
    end
    counts.lookups = values[0];
    counts.hits = values[1];
    counts.misses = values[2];
    counts.expired = values[3];
    counts.corrected = values[4];
    counts.uncorrectable = values[5];
    counts.grants = values[6];
    counts.revokes = values[7];
  endtask

  function automatic string counts_text(input counts_t c);
    return $sformatf("lookups %0d hits %0d misses %0d expired %0d corrected %0d uncorrectable %0d grants %0d revokes %0d",
                     c.lookups, c.hits, c.misses, c.expired, c.corrected, c.uncorrectable, c.grants,
                     c.revokes);
  endfunction

  // Counters read exact once the block has been idle for 1 us.
  task automatic check_counts(input int node, input int model_bank);
    counts_t seen;
    counts_t expected;
    core_cycles(int'(1000.0 / core_period_ns) + 20);
    ring_read_counts(node, seen);
    expected = model.bank[model_bank].counts;
    if (seen != expected) begin
      fail($sformatf("counters of node %0d: read %s", node, counts_text(seen)));
      fail($sformatf("counters of node %0d: model %s", node, counts_text(expected)));
    end else begin
      note($sformatf("counters of node %0d: %s", node, counts_text(seen)));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Macros of BIST_FAIL

  function automatic string bist_macro_name(input int index);
    if (index == 0) return "u_tag_0";
    if (index == 1) return "u_tag_1";
    if (index == 2) return "u_lease";
    return $sformatf("u_slab_%0d", index - 3);
  endfunction

  // map the last name of a path, such as g_bank[6].u_bank.u_slab_8, to its bit
  function automatic int bist_macro_bit(input string path);
    string name;
    int from;
    from = 0;
    for (int i = 0; i < path.len(); i++) if (path[i] == ".") from = i + 1;
    name = path.substr(from, path.len() - 1);
    for (int index = 0; index < 12; index++) if (name == bist_macro_name(index)) return index;
    return -1;
  endfunction

  function automatic string bist_fail_text(input logic [29:0] value);
    string text;
    text = "";
    if ($isunknown(value)) return "unknown";
    for (int index = 0; index < 12; index++) begin
      if (value[index]) text = (text == "") ? bist_macro_name(index) : {text, " ", bist_macro_name(index)};
    end
    if (value[29:12] != 0) text = {text, (text == "") ? "" : " ", $sformatf("bits 29:12 %h", value[29:12])};
    return (text == "") ? "none" : text;
  endfunction

  // ---------------------------------------------------------------------------
  // Flop outputs

  // check that an output moves only at clock edges

  task automatic check_core_edge(input string name);
    if (core_reset_seen && $realtime != core_edge_time && !finishing) begin
      fail($sformatf("%s changed at %0.3f ns, between core clock edges", name, $realtime));
    end
  endtask

  task automatic check_ring_edge(input string name);
    if (ring_reset_seen && $realtime != ring_edge_time && !finishing) begin
      fail($sformatf("%s changed at %0.3f ns, between ring clock edges", name, $realtime));
    end
  endtask

  always @(ring_in_ready) check_ring_edge("ring_in_ready");
  always @(ring_out_valid) check_ring_edge("ring_out_valid");
