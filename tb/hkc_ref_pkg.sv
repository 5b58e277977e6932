// Reference model of the hot-key cache
package hkc_ref_pkg;
  import hkc_pkg::*;

  // The bank sees a lapse two cycles after the pin, so the limit allows for that.
  localparam longint SWEEP_LIMIT_CYCLES = 65536 + 4;
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  typedef logic signed [63:0] stamp_t;

  // ---------------------------------------------------------------------------
  // Keys

  function automatic logic [63:0] hash_of(input logic [63:0] id);
    return key_hash(id);
  endfunction

  // undo the three xor-shift steps of key_hash
  function automatic logic [63:0] id_of_hash(input logic [63:0] h);
    logic [63:0] a;
    logic [63:0] b;
    b = h ^ (h << 37);
    a = b ^ (b >> 27) ^ (b >> 54);
    return a ^ (a << 25) ^ (a << 50);
  endfunction

  function automatic logic [7:0] set_of(input logic [63:0] id);
    logic [63:0] h;
    h = key_hash(id);
    return h[7:0];
  endfunction

  function automatic int bank_of_id(input logic [63:0] id, input int banks);
    return int'(bank_of(key_hash(id), banks));
  endfunction

  // build an object ID for a chosen bank and set
  function automatic logic [63:0] make_id(input int bank, input int set, input int banks,
                                          input logic [63:0] random);
    logic [63:0] h;
    int unsigned low;
    int unsigned high;
    low = (bank * 65536 + banks - 1) / banks;
    high = ((bank + 1) * 65536 + banks - 1) / banks;
    h = random;
    h[63:48] = 16'(low + (random[47:32] % (high - low)));
    h[7:0] = 8'(set);
    return id_of_hash(h);
  endfunction

  // ---------------------------------------------------------------------------
  // SEC-DED (72,64) Hsiao code, rows as in hkc_secded_encode

  localparam logic [63:0] SECDED_ROWS [8] = '{
    64'hf1000000001fffff,
    64'he300000fffe0003f,
    64'hc7003ff003e007c1,
    64'h8f0fc0f03c207842,
    64'h1f71c711c4438884,
    64'h3eb65926488c9108,
    64'h7cdaaa4a91152210,
    64'hf8ed348d221a4420
  };

  function automatic logic [7:0] secded_check(input logic [63:0] data);
    logic [7:0] check;
    for (int row = 0; row < 8; row++) begin
      check[row] = ^(data & SECDED_ROWS[row]);
    end
    return check;
  endfunction

  function automatic logic [7:0] secded_column(input int bit_index);
    logic [7:0] column;
    if (bit_index >= 64) begin
      return 8'(1 << (bit_index - 64));
    end
    for (int row = 0; row < 8; row++) begin
      column[row] = SECDED_ROWS[row][bit_index];
    end
    return column;
  endfunction

  // decode a codeword, check byte in bits 71:64
  function automatic void secded_decode(input logic [71:0] codeword, output logic [63:0] data,
                                        output bit single_error, output bit double_error);
    logic [7:0] syndrome;
    syndrome = secded_check(codeword[63:0]) ^ codeword[71:64];
    data = codeword[63:0];
    single_error = 0;
    double_error = 0;
    if (syndrome == 0) begin
      return;
    end
    if ($countones(syndrome) % 2 == 0) begin
      double_error = 1;
      return;
    end
    for (int i = 0; i < 72; i++) begin
      if (secded_column(i) == syndrome) begin
        single_error = 1;
        if (i < 64) begin
          data[i] = ~data[i];
        end
        return;
      end
    end
    double_error = 1;
  endfunction

  // check for distinct odd-weight columns
  function automatic bit secded_matrix_ok();
    for (int i = 0; i < 64; i++) begin
      if ($countones(secded_column(i)) % 2 == 0) begin
        return 0;
      end
      for (int j = i + 1; j < 72; j++) begin
        if (secded_column(i) == secded_column(j)) begin
          return 0;
        end
      end
    end
    return 1;
  endfunction

  // map an ECC_INJECT value to lane 0 flips
  function automatic logic [71:0] inject_flips(input logic [15:0] inject);
    logic [71:0] flips;
    flips = '0;
    if (inject[7] && inject[6:0] < 72) begin
      flips[inject[6:0]] = ~flips[inject[6:0]];
    end
    if (inject[15] && inject[14:8] < 72) begin
      flips[inject[14:8]] = ~flips[inject[14:8]];
    end
    return flips;
  endfunction

  // ---------------------------------------------------------------------------
  // Words at the ports

  typedef struct packed {
    logic [1:0]   result;
    logic         corrected;
    logic [4:0]   length_m1;
    logic [23:0]  tag;
    logic [255:0] value;
  } response_t;

  typedef struct packed {
    logic [35:0] reserved;
    logic [3:0]  opcode;
    logic [23:0] tag;
    logic [63:0] id;
  } lookup_t;

  typedef struct packed {
    logic [3:0]   opcode;
    logic [27:0]  seq;
    logic [63:0]  id;
    logic [255:0] payload;
  } beat_t;

  typedef struct packed {
    logic [3:0]  status;
    logic [27:0] seq;
    logic [63:0] id;
  } ack_t;

  typedef struct packed {
    logic [255:0] value;
    logic [5:0]   length;
    logic [31:0]  deadline;
    logic [27:0]  seq;
    logic [63:0]  id;
    logic [1:0]   kind;
  } lop_word_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [23:0] tag;
    logic [63:0] hash;
  } req_word_t;

  function automatic logic [1:0] lookup_kind(input lookup_t lookup);
    if (lookup.reserved != 0 || lookup.opcode > 1) begin
      return OP_ERROR;
    end
    return (lookup.opcode == LKP_PROBE) ? OP_PROBE : OP_READ;
  endfunction

  function automatic logic [255:0] value_mask(input int length);
    logic [255:0] mask;
    mask = '0;
    for (int i = 0; i < length * 8; i++) begin
      mask[i] = 1'b1;
    end
    return mask;
  endfunction

  function automatic string result_name(input logic [1:0] result);
    case (result)
      RES_HIT: return "HIT";
      RES_MISS: return "MISS";
      RES_EXPIRED: return "EXPIRED";
      default: return "ERROR";
    endcase
  endfunction

  function automatic string status_name(input logic [3:0] status);
    case (status)
      ACK_GRANTED: return "GRANTED";
      ACK_REVOKED: return "REVOKED";
      ACK_RENEWED: return "RENEWED";
      ACK_NOT_PRESENT: return "NOT_PRESENT";
      ACK_PROTOCOL_ERROR: return "PROTOCOL_ERROR";
      default: return $sformatf("status%0d", status);
    endcase
  endfunction

  function automatic string response_text(input response_t r);
    return $sformatf("%s len-1=%0d corr=%0d value=%h", result_name(r.result), r.length_m1,
                     r.corrected, r.value);
  endfunction

  // make the bank's lease check in 32 bits
  function automatic bit lease_passes(input logic [31:0] deadline, input logic [31:0] now,
                                      input logic [29:0] guard);
    return $signed(deadline - now) > $signed({2'b0, guard});
  endfunction

  // ---------------------------------------------------------------------------
  // Lease operations and the ingress pairing

  typedef struct packed {
    logic [1:0]   kind;
    logic [63:0]  id;
    logic [27:0]  seq;
    logic [31:0]  deadline;
    logic [5:0]   length;
    logic [255:0] value;
  } lease_op_t;

  typedef lease_op_t lease_op_q[$];

  function automatic lease_op_t error_op(input beat_t beat);
    lease_op_t op;
    op = '0;
    op.kind = LOP_ERROR;
    op.id = beat.id;
    op.seq = beat.seq;
    return op;
  endfunction

  function automatic lop_word_t lop_word(input lease_op_t op);
    lop_word_t word;
    word.kind = op.kind;
    word.id = op.id;
    word.seq = op.seq;
    word.deadline = (op.kind == LOP_GRANT || op.kind == LOP_RENEW) ? op.deadline : '0;
    word.length = (op.kind == LOP_GRANT) ? op.length : '0;
    word.value = (op.kind == LOP_GRANT) ? op.value : '0;
    return word;
  endfunction

  class lease_pairing;
    bit holding;
    beat_t held;

    function new();
      holding = 0;
    endfunction

    function void reset();
      holding = 0;
    endfunction

    // turn one beat into zero, one or two operations
    function lease_op_q push(input beat_t beat);
      lease_op_q ops;
      lease_op_t op;
      int length;
      if (holding) begin
        holding = 0;
        if (beat.opcode == LEASE_FILL && beat.id == held.id && beat.seq == held.seq) begin
          length = int'(held.payload[39:32]);
          if (length == 0 || length > 32) begin
            ops.push_back(error_op(held));
          end else begin
            op = '0;
            op.kind = LOP_GRANT;
            op.id = held.id;
            op.seq = held.seq;
            op.deadline = held.payload[31:0];
            op.length = 6'(length);
            op.value = beat.payload;
            ops.push_back(op);
          end
          return ops;
        end
        ops.push_back(error_op(held));
      end
      case (beat.opcode)
        LEASE_GRANT: begin
          holding = 1;
          held = beat;
        end
        LEASE_REVOKE: begin
          op = '0;
          op.kind = LOP_REVOKE;
          op.id = beat.id;
          op.seq = beat.seq;
          ops.push_back(op);
        end
        LEASE_RENEW: begin
          op = '0;
          op.kind = LOP_RENEW;
          op.id = beat.id;
          op.seq = beat.seq;
          op.deadline = beat.payload[31:0];
          ops.push_back(op);
        end
        default: begin
          ops.push_back(error_op(beat));
        end
      endcase
      return ops;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Time base as driven, one entry per core cycle, unwrapped

  class time_trace;
    stamp_t stamps[$];

    function void record(input longint cycle, input stamp_t stamp);
      while (stamps.size() <= cycle) begin
        stamps.push_back(stamp);
      end
      stamps[cycle] = stamp;
    endfunction

    function stamp_t at(input longint cycle);
      if (stamps.size() == 0) begin
        return 0;
      end
      if (cycle < 0) begin
        return stamps[0];
      end
      if (cycle >= stamps.size()) begin
        return stamps[stamps.size() - 1];
      end
      return stamps[cycle];
    endfunction

    // find the first cycle in [from, to] that reaches the threshold
    function longint first_reaching(input stamp_t threshold, input longint from, input longint to);
      longint low;
      longint high;
      longint middle;
      if (from < 0) begin
        from = 0;
      end
      if (to >= stamps.size()) begin
        to = stamps.size() - 1;
      end
      if (from > to || at(to) < threshold) begin
        return NEVER;
      end
      low = from;
      high = to;
      while (low < high) begin
        middle = (low + high) / 2;
        if (at(middle) >= threshold) begin
          high = middle;
        end else begin
          low = middle + 1;
        end
      end
      return low;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Cache state

  typedef struct packed {
    logic         valid;
    logic [63:0]  id;
    logic [5:0]   length;
    logic [31:0]  deadline;
    stamp_t       deadline_stamp;
    stamp_t       written;
    logic [71:0]  flips;
    logic [255:0] value;
  } way_t;

  typedef way_t [WAYS-1:0] set_t;

  class world_set;
    set_t worlds[$];
    logic [3:0] status[$];

    function void add(input set_t world, input logic [3:0] code);
      foreach (worlds[i]) begin
        if (worlds[i] == world && status[i] == code) begin
          return;
        end
      end
      worlds.push_back(world);
      status.push_back(code);
    endfunction

    function bit allows(input logic [3:0] code);
      foreach (status[i]) begin
        if (status[i] == code) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function world_set keep(input logic [3:0] code);
      world_set kept;
      kept = new();
      foreach (worlds[i]) begin
        if (status[i] == code) begin
          kept.add(worlds[i], code);
        end
      end
      return kept;
    endfunction

    function string statuses();
      string text;
      text = "";
      foreach (status[i]) begin
        text = {text, " ", status_name(status[i])};
      end
      return text;
    endfunction
  endclass

  class op_record;
    lease_op_t op;
    bit clear;
    int bank;
    int set;
    longint accepted;
    longint acked;
    logic [71:0] flips;
    logic [3:0] status;
    world_set after;

    function new(input lease_op_t lease_op, input int bank_index, input longint cycle, input bit is_clear);
      op = lease_op;
      clear = is_clear;
      bank = bank_index;
      set = is_clear ? -1 : int'(set_of(lease_op.id));
      accepted = cycle;
      acked = -1;
      flips = '0;
      after = null;
    endfunction
  endclass

  typedef struct {
    longint start;
    logic [29:0] low;
    logic [29:0] high;
  } guard_span_t;

  typedef struct {
    longint lookups;
    longint hits;
    longint misses;
    longint expired;
    longint corrected;
    longint uncorrectable;
    longint grants;
    longint revokes;
  } counts_t;

  // expected lookup outcome, tag aside
  typedef struct packed {
    logic [1:0]   result;
    logic         corrected;
    logic [4:0]   length_m1;
    logic [255:0] value;
  } outcome_t;

  typedef outcome_t outcome_q[$];

  class bank_model;
    op_record ops[$];
    int next_ack;
    int set_ops[SETS][$];
    guard_span_t guards[$];
    bit inject_armed;
    logic [71:0] inject_value;
    counts_t counts;

    int settled;

    // stuck value bits of one way's slab cells, kept through resets
    int cell_set = -1;
    int cell_way;
    logic [255:0] cell_mask = '0;
    logic [255:0] cell_value = '0;

    function new(input longint cycle);
      restart(cycle, GUARD_RESET, GUARD_RESET);
    endfunction

    function void restart(input longint cycle, input logic [29:0] low, input logic [29:0] high);
      guard_span_t span;
      ops.delete();
      next_ack = 0;
      settled = 0;
      for (int s = 0; s < SETS; s++) begin
        set_ops[s].delete();
      end
      guards.delete();
      span.start = cycle;
      span.low = low;
      span.high = high;
      guards.push_back(span);
      inject_armed = 0;
      inject_value = '0;
      counts = '{default: 0};
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Scoreboard of one level (the whole top, or one bank)

  class hkc_model;
    int banks;
    time_trace trace;
    bank_model bank[];
    lease_pairing pairing;

    // edges from acceptance to the time base used at issue, and back from the answer
    int lookup_time_early;
    int lookup_time_late;
    // 1 when a response sampled at the acknowledgment's edge may still be old
    bit ack_edge_shared;

    function new(input int bank_count, input int time_early, input int time_late,
                 input bit edge_shared);
      banks = bank_count;
      trace = new();
      bank = new[bank_count];
      foreach (bank[b]) begin
        bank[b] = new(0);
      end
      pairing = new();
      lookup_time_early = time_early;
      lookup_time_late = time_late;
      ack_edge_shared = edge_shared;
    endfunction

    function int bank_index(input logic [63:0] id);
      return bank_of_id(id, banks);
    endfunction

    // ---- guard and injection

    function void set_guard(input int b, input logic [29:0] low, input logic [29:0] high,
                            input longint cycle);
      guard_span_t span;
      span.start = cycle;
      span.low = low;
      span.high = high;
      bank[b].guards.push_back(span);
    endfunction

    function void guard_range(input int b, input longint from, input longint to,
                              output logic [29:0] low, output logic [29:0] high);
      guard_span_t spans[$];
      spans = bank[b].guards;
      low = '1;
      high = '0;
      for (int i = 0; i < spans.size(); i++) begin
        longint stop;
        stop = (i + 1 < spans.size()) ? spans[i + 1].start : NEVER;
        if (stop > from && spans[i].start <= to) begin
          if (spans[i].low < low) low = spans[i].low;
          if (spans[i].high > high) high = spans[i].high;
        end
      end
      if (high < low) begin
        low = spans[spans.size() - 1].low;
        high = spans[spans.size() - 1].high;
      end
    endfunction

    function void plant_cell(input int b, input int set, input int way, input int bit_index, input bit value);
      bank[b].cell_set = set;
      bank[b].cell_way = way;
      bank[b].cell_mask[bit_index] = 1'b1;
      bank[b].cell_value[bit_index] = value;
    endfunction

    function void arm_injection(input int b, input logic [15:0] inject);
      bank[b].inject_armed = 1;
      bank[b].inject_value = inject_flips(inject);
    endfunction

    // ---- resets and clears

    // A core reset drops every operation in flight and empties the cache. The
    // guard comes back from the ring node unless that was reset too.
    function void core_reset(input longint cycle, input bit guard_lost);
      foreach (bank[b]) begin
        guard_span_t last;
        last = bank[b].guards[bank[b].guards.size() - 1];
        if (guard_lost) begin
          bank[b].restart(cycle, GUARD_RESET, GUARD_RESET);
        end else begin
          bank[b].restart(cycle, last.low, last.high);
        end
      end
      pairing.reset();
    endfunction

    // Every operation before an MBIST clear is acknowledged before it.
    function void clear_all(input longint cycle);
      lease_op_t op;
      op_record record;
      op = '0;
      foreach (bank[b]) begin
        record = new(op, b, cycle, 1);
        record.acked = cycle;
        record.after = new();
        record.after.add(empty_set(), 0);
        bank[b].ops.push_back(record);
        for (int s = 0; s < SETS; s++) begin
          bank[b].set_ops[s].push_back(bank[b].ops.size() - 1);
        end
      end
    endfunction

    function set_t empty_set();
      set_t world;
      world = '0;
      return world;
    endfunction

    // ---- lease operations

    // pair and steer a beat accepted at the top
    function void lease_beat(input beat_t beat, input longint cycle);
      lease_op_q ops;
      ops = pairing.push(beat);
      foreach (ops[i]) begin
        add_op(ops[i], cycle);
      end
    endfunction

    // queue an operation for its bank
    function void add_op(input lease_op_t op, input longint cycle);
      op_record record;
      int b;
      b = bank_index(op.id);
      record = new(op, b, cycle, 0);
      if (op.kind == LOP_GRANT && bank[b].inject_armed) begin
        record.flips = bank[b].inject_value;
        bank[b].inject_armed = 0;
      end
      bank[b].ops.push_back(record);
      if (op.kind != LOP_ERROR) begin
        bank[b].set_ops[record.set].push_back(bank[b].ops.size() - 1);
      end
    endfunction

    function int pending_acks();
      int count;
      count = 0;
      foreach (bank[b]) begin
        for (int i = bank[b].next_ack; i < bank[b].ops.size(); i++) begin
          if (bank[b].ops[i].acked < 0) count++;
        end
      end
      return count;
    endfunction

    // ---- sweep limits

    // find the cycle from which the lease surely fails
    function longint lapse_cycle(input int b, input way_t way, input longint upto);
      guard_span_t spans[$];
      longint first;
      spans = bank[b].guards;
      first = NEVER;
      for (int i = 0; i < spans.size(); i++) begin
        longint start;
        longint stop;
        longint hit;
        start = (spans[i].start > way.written) ? spans[i].start : way.written;
        stop = (i + 1 < spans.size()) ? spans[i + 1].start - 1 : upto;
        if (stop > upto) stop = upto;
        if (start <= stop) begin
          hit = trace.first_reaching(way.deadline_stamp - stamp_t'(spans[i].low), start, stop);
          if (hit < first) first = hit;
        end
      end
      return first;
    endfunction

    // tell whether the sweep may have removed the way by then
    function bit sweepable(input int b, input way_t way, input longint upto);
      guard_span_t spans[$];
      spans = bank[b].guards;
      for (int i = 0; i < spans.size(); i++) begin
        longint start;
        longint stop;
        start = (spans[i].start > way.written) ? spans[i].start : way.written;
        stop = (i + 1 < spans.size()) ? spans[i + 1].start - 1 : upto;
        if (stop > upto) stop = upto;
        if (start <= stop && trace.at(stop) >= way.deadline_stamp - stamp_t'(spans[i].high)) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function bit must_be_swept(input int b, input way_t way, input longint prior);
      longint lapse;
      lapse = lapse_cycle(b, way, prior);
      return lapse != NEVER && lapse + SWEEP_LIMIT_CYCLES < prior;
    endfunction

    // ---- engine

    function int find_way(input set_t world, input logic [63:0] id);
      for (int w = 0; w < WAYS; w++) begin
        if (world[w].valid && world[w].id == id) begin
          return w;
        end
      end
      return -1;
    endfunction

    function way_t written_way(input op_record record, input longint cycle);
      way_t way;
      stamp_t base;
      base = trace.at(record.accepted);
      way.valid = 1;
      way.id = record.op.id;
      way.length = record.op.length;
      way.deadline = record.op.deadline;
      way.deadline_stamp = base + stamp_t'($signed(record.op.deadline - base[31:0]));
      way.written = cycle;
      way.flips = record.flips;
      way.value = record.op.value;
      return way;
    endfunction

    // Apply one operation to a set, with every decision that the rules allow
    // between cycles from and to.
    function void apply_op(input op_record record, input set_t prior, input longint from,
                           input longint to, input world_set result);
      logic [29:0] guard_low;
      logic [29:0] guard_high;
      longint cycles[$];
      int hit;

      if (record.clear) begin
        result.add(empty_set(), 0);
        return;
      end
      if (record.op.kind == LOP_ERROR) begin
        result.add(prior, ACK_PROTOCOL_ERROR);
        return;
      end

      hit = find_way(prior, record.op.id);

      // revoke or renew the key's own way
      if (record.op.kind == LOP_REVOKE || record.op.kind == LOP_RENEW) begin
        set_t after;
        if (hit < 0 || must_be_swept(record.bank, prior[hit], from)) begin
          after = prior;
          if (hit >= 0) after[hit].valid = 0;
          result.add(after, ACK_NOT_PRESENT);
          return;
        end
        if (sweepable(record.bank, prior[hit], to)) begin
          after = prior;
          after[hit].valid = 0;
          result.add(after, ACK_NOT_PRESENT);
        end
        after = prior;
        if (record.op.kind == LOP_REVOKE) begin
          after[hit].valid = 0;
          result.add(after, ACK_REVOKED);
        end else begin
          way_t renewed;
          renewed = written_way(record, from);
          after[hit].deadline = renewed.deadline;
          after[hit].deadline_stamp = renewed.deadline_stamp;
          after[hit].written = from;
          result.add(after, ACK_RENEWED);
        end
        return;
      end

      // pick a grant's victim for each time, guard and sweep
      guard_range(record.bank, from, to, guard_low, guard_high);
      cycles.push_back(from);
      cycles.push_back(to);
      for (int w = 0; w < WAYS; w++) begin
        if (prior[w].valid) begin
          longint crossing;
          crossing = trace.first_reaching(prior[w].deadline_stamp - stamp_t'(guard_low), from, to);
          if (crossing != NEVER) begin
            cycles.push_back(crossing);
            if (crossing > from) cycles.push_back(crossing - 1);
          end
          crossing = trace.first_reaching(prior[w].deadline_stamp - stamp_t'(guard_high), from, to);
          if (crossing != NEVER) begin
            cycles.push_back(crossing);
            if (crossing > from) cycles.push_back(crossing - 1);
          end
        end
      end

      foreach (cycles[c]) begin
        bit [WAYS-1:0] forced;
        bit [WAYS-1:0] optional;
        for (int w = 0; w < WAYS; w++) begin
          forced[w] = prior[w].valid && must_be_swept(record.bank, prior[w], from);
          optional[w] = prior[w].valid && !forced[w] && sweepable(record.bank, prior[w], cycles[c]);
        end
        for (int g = 0; g < 2; g++) begin
          logic [29:0] guard;
          guard = (g == 0) ? guard_low : guard_high;
          for (int subset = 0; subset < (1 << WAYS); subset++) begin
            set_t seen;
            int victim;
            logic [31:0] now;
            if ((4'(subset) & ~optional) != 0) continue;
            seen = prior;
            for (int w = 0; w < WAYS; w++) begin
              if (forced[w] || subset[w]) seen[w].valid = 0;
            end
            now = trace.at(cycles[c]);
            victim = find_way(seen, record.op.id);
            if (victim < 0) begin
              for (int w = 0; w < WAYS && victim < 0; w++) begin
                if (!seen[w].valid) victim = w;
              end
            end
            if (victim < 0) begin
              for (int w = 0; w < WAYS && victim < 0; w++) begin
                if (!lease_passes(seen[w].deadline, now, guard)) victim = w;
              end
            end
            if (victim < 0) begin
              victim = 0;
              for (int w = 1; w < WAYS; w++) begin
                if ($signed(seen[w].deadline - now) < $signed(seen[victim].deadline - now)) begin
                  victim = w;
                end
              end
            end
            // Leave swept ways that were not chosen valid, because the lazy
            // sweep rule still lets them go later.
            begin
              set_t after;
              after = prior;
              for (int w = 0; w < WAYS; w++) begin
                if (forced[w]) after[w].valid = 0;
              end
              for (int w = 0; w < WAYS; w++) begin
                if (w != victim && after[w].valid && after[w].id == record.op.id) after[w].valid = 0;
              end
              after[victim] = written_way(record, from);
              result.add(after, ACK_GRANTED);
            end
          end
          if (guard_low == guard_high) break;
        end
      end
    endfunction

    // get the states of a set after the first count operations
    function world_set state_before(input int b, input int s, input int count, input longint now);
      int index;
      index = -1;
      for (int i = 0; i < bank[b].set_ops[s].size(); i++) begin
        if (bank[b].set_ops[s][i] < count) index = bank[b].set_ops[s][i];
      end
      if (index < 0) begin
        world_set initial_state;
        initial_state = new();
        initial_state.add(empty_set(), 0);
        return initial_state;
      end
      return state_after(b, index, now);
    endfunction

    function world_set state_after(input int b, input int index, input longint now);
      op_record record;
      world_set prior;
      world_set result;
      longint to;
      record = bank[b].ops[index];
      if (record.after != null) begin
        return record.after;
      end
      prior = state_before(b, record.set, index, now);
      to = (record.acked >= 0) ? record.acked : now;
      result = new();
      foreach (prior.worlds[i]) begin
        apply_op(record, prior.worlds[i], record.accepted, to, result);
      end
      return result;
    endfunction

    // Check an acknowledgment at the first edge it is valid; "" when allowed
    function string check_ack(input ack_t ack, input longint cycle);
      int b;
      op_record record;
      world_set result;
      b = bank_index(ack.id);
      while (bank[b].next_ack < bank[b].ops.size() &&
             bank[b].ops[bank[b].next_ack].clear) begin
        bank[b].next_ack++;
      end
      if (bank[b].next_ack >= bank[b].ops.size()) begin
        return $sformatf("unexpected acknowledgment id=%h seq=%0d %s (bank %0d has none pending)",
                         ack.id, ack.seq, status_name(ack.status), b);
      end
      record = bank[b].ops[bank[b].next_ack];
      if (record.op.id != ack.id || record.op.seq != ack.seq) begin
        return $sformatf("acknowledgment id=%h seq=%0d out of order in bank %0d, expected id=%h seq=%0d",
                         ack.id, ack.seq, b, record.op.id, record.op.seq);
      end
      bank[b].next_ack++;
      record.acked = cycle;
      record.status = ack.status;
      result = state_after(b, bank[b].next_ack - 1, cycle);
      if (record.op.kind == LOP_GRANT && ack.status == ACK_GRANTED) bank[b].counts.grants++;
      if (record.op.kind == LOP_REVOKE && (ack.status == ACK_REVOKED || ack.status == ACK_NOT_PRESENT)) begin
        bank[b].counts.revokes++;
      end
      if (record.op.kind == LOP_ERROR) begin
        record.after = result;
        return (ack.status == ACK_PROTOCOL_ERROR) ? "" :
            $sformatf("id=%h seq=%0d acknowledged %s, expected PROTOCOL_ERROR", ack.id, ack.seq,
                      status_name(ack.status));
      end
      if (!result.allows(ack.status)) begin
        record.after = result;
        return $sformatf("id=%h seq=%0d acknowledged %s, allowed:%s", ack.id, ack.seq,
                         status_name(ack.status), result.statuses());
      end
      record.after = result.keep(ack.status);
      return "";
    endfunction

    // ---- lookups

    function void add_outcome(ref outcome_q outcomes, input outcome_t outcome);
      foreach (outcomes[i]) begin
        if (outcomes[i] == outcome) return;
      end
      outcomes.push_back(outcome);
    endfunction

    // list the outcomes allowed in one state of the set
    function void lookup_in_world(input int b, input set_t world, input logic [63:0] id,
                                  input logic [1:0] kind, input longint accepted,
                                  input longint answered, ref outcome_q outcomes);
      outcome_t outcome;
      int hit;
      way_t way;
      longint early;
      longint late;
      logic [29:0] guard_low;
      logic [29:0] guard_high;
      stamp_t time_early;
      stamp_t time_late;
      bit may_serve;
      bit may_fail;

      outcome = '0;
      hit = find_way(world, id);
      if (hit < 0) begin
        outcome.result = RES_MISS;
        add_outcome(outcomes, outcome);
        return;
      end
      way = world[hit];
      early = accepted + lookup_time_early;
      late = answered - lookup_time_late;
      if (late < early) late = early;
      if (must_be_swept(b, way, early)) begin
        outcome.result = RES_MISS;
        add_outcome(outcomes, outcome);
        return;
      end
      if (sweepable(b, way, late)) begin
        outcome.result = RES_MISS;
        add_outcome(outcomes, outcome);
      end
      guard_range(b, early, late, guard_low, guard_high);
      time_early = trace.at(early);
      time_late = trace.at(late);
      may_serve = lease_passes(way.deadline, time_early[31:0], guard_low) ||
                  lease_passes(way.deadline, time_late[31:0], guard_low);
      may_fail = !lease_passes(way.deadline, time_early[31:0], guard_high) ||
                 !lease_passes(way.deadline, time_late[31:0], guard_high);
      outcome.length_m1 = 5'(way.length - 1);
      if (may_fail) begin
        outcome.result = RES_EXPIRED;
        add_outcome(outcomes, outcome);
      end
      if (may_serve) begin
        if (kind == OP_PROBE) begin
          outcome.result = RES_HIT;
          add_outcome(outcomes, outcome);
        end else begin
          logic [71:0] codeword;
          logic [63:0] lane;
          logic [255:0] stored;
          bit single;
          bit double;
          bit lane_single;
          bit lane_double;
          stored = way.value;
          if (bank[b].cell_set == int'(set_of(id)) && bank[b].cell_way == hit) begin
            stored = (stored & ~bank[b].cell_mask) | (bank[b].cell_value & bank[b].cell_mask);
          end
          codeword = {secded_check(way.value[63:0]), stored[63:0]} ^ way.flips;
          secded_decode(codeword, lane, single, double);
          for (int index = 1; index < 4; index++) begin
            codeword = {secded_check(way.value[64*index +: 64]), stored[64*index +: 64]};
            secded_decode(codeword, lane, lane_single, lane_double);
            single = single | lane_single;
            double = double | lane_double;
          end
          if (double) begin
            outcome.result = RES_ERROR;
          end else begin
            outcome.result = RES_HIT;
            outcome.corrected = single;
            outcome.value = way.value & value_mask(way.length);
          end
          add_outcome(outcomes, outcome);
        end
      end
    endfunction

    // list the outcomes allowed for a lookup
    function outcome_q lookup_outcomes(input logic [63:0] id, input logic [1:0] kind,
                                       input longint accepted, input longint answered);
      outcome_q outcomes;
      outcome_t outcome;
      int b;
      int s;
      int first;
      int last;
      b = bank_index(id);
      s = int'(set_of(id));
      if (kind == OP_ERROR) begin
        outcome = '0;
        outcome.result = RES_ERROR;
        outcomes.push_back(outcome);
        return outcomes;
      end

      // Find the operations that the lookup must see and those it may see.
      // Responses come in time order, so the first bound only moves forward.
      first = bank[b].settled;
      while (first < bank[b].ops.size() && bank[b].ops[first].acked >= 0 &&
             (bank[b].ops[first].acked < answered ||
              (!ack_edge_shared && bank[b].ops[first].acked == answered))) begin
        first++;
      end
      bank[b].settled = first;
      last = first;
      while (last < bank[b].ops.size() && bank[b].ops[last].accepted < answered) begin
        last++;
      end

      begin
        world_set states;
        states = state_before(b, s, first, answered);
        foreach (states.worlds[i]) begin
          lookup_in_world(b, states.worlds[i], id, kind, accepted, answered, outcomes);
        end
      end
      for (int k = 0; k < bank[b].set_ops[s].size(); k++) begin
        int index;
        index = bank[b].set_ops[s][k];
        if (index >= first && index < last) begin
          world_set states;
          states = state_after(b, index, answered);
          foreach (states.worlds[i]) begin
            lookup_in_world(b, states.worlds[i], id, kind, accepted, answered, outcomes);
          end
        end
      end
      return outcomes;
    endfunction

    // check one response; "" when allowed
    function string check_response(input lookup_t lookup, input response_t response,
                                   input longint accepted, input longint answered);
      outcome_q outcomes;
      outcome_t seen;
      logic [1:0] kind;
      int b;
      string text;
      kind = lookup_kind(lookup);
      b = bank_index(lookup.id);
      bank[b].counts.lookups++;
      if (kind != OP_ERROR) begin
        case (response.result)
          RES_HIT: bank[b].counts.hits++;
          RES_MISS: bank[b].counts.misses++;
          RES_EXPIRED: bank[b].counts.expired++;
          default: begin
            bank[b].counts.hits++;
            bank[b].counts.uncorrectable++;
          end
        endcase
        if (response.result == RES_HIT && response.corrected && kind == OP_READ) begin
          bank[b].counts.corrected++;
        end
      end
      if (response.tag != lookup.tag) begin
        return $sformatf("response tag %h for lookup tag %h", response.tag, lookup.tag);
      end
      seen.result = response.result;
      seen.corrected = response.corrected;
      seen.length_m1 = response.length_m1;
      seen.value = response.value;
      outcomes = lookup_outcomes(lookup.id, kind, accepted, answered);
      foreach (outcomes[i]) begin
        if (outcomes[i] == seen) return "";
      end
      text = $sformatf("lookup id=%h tag=%h kind=%0d bank %0d set %0d accepted %0d answered %0d: got %s; allowed:",
                       lookup.id, lookup.tag, kind, b, set_of(lookup.id), accepted, answered,
                       response_text(response));
      foreach (outcomes[i]) begin
        response_t allowed;
        allowed = '0;
        allowed.result = outcomes[i].result;
        allowed.corrected = outcomes[i].corrected;
        allowed.length_m1 = outcomes[i].length_m1;
        allowed.value = outcomes[i].value;
        text = {text, " [", response_text(allowed), "]"};
      end
      return text;
    endfunction
  endclass

endpackage
