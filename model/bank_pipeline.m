-- Bank pipeline, cycle by cycle

const
  KEYS: 2;
  WAYS: 2;
  PORTS: 2;
  VERSIONS: 1;
  REVOKED_KEYS: 1;
  TIME_MAX: 1;
  LEASE_TICKS: 1;

  LOP_QUEUE_DEPTH: 2;
  RELEASE_DEPTH: 2;
  RSP_QUEUE_DEPTH: 2;
  RSP_LANDING_DEPTH: 2;
  ACK_LANDING_DEPTH: 2;
  STAGES: 6;

  -- Edges from an engine or sweep read entering the issue register to the edge that issues its write.
  READ_TO_WRITE: 3;

  -- budgets of one run
  LOOKUPS: 2;
  STALLS: 2;
  SWEEPS: 1;

  -- design choices under test
  SWEEP_MAY_OVERLAP: false;
  BANK_HOLDS_ACK: true;
  TOP_HOLDS_ACK: true;

type
  key_t: 0..KEYS-1;
  way_index_t: 0..WAYS-1;
  port_t: scalarset(PORTS);
  version_t: 0..VERSIONS;
  time_t: 0..TIME_MAX;
  deadline_t: 0..TIME_MAX+LEASE_TICKS;
  stage_t: 1..STAGES;

  value_t: record
    key: key_t;
    version: version_t;
  end;

  tag_t: record
    valid: boolean;
    key: key_t;
    version: version_t;    -- not stored, names the grant that wrote the way
  end;

  tag_word_t: array [way_index_t] of tag_t;
  lease_word_t: array [way_index_t] of deadline_t;

  result_t: enum { HIT, MISS, EXPIRED };
  kind_t: enum { NONE, LOOKUP, ENGINE_READ, SWEEP_READ, WRITE };
  lop_kind_t: enum { LOP_GRANT, LOP_REVOKE };
  status_t: enum { GRANTED, REVOKED, NOT_PRESENT };
  phase_t: enum { IDLE, WAIT, WRITE_PENDING };

  op_t: record
    kind: kind_t;
    -- lookup
    port: port_t;
    key: key_t;
    result: result_t;
    way: way_index_t;
    tag_version: version_t;
    value: value_t;
    -- write
    tag_word: tag_word_t;
    write_lease: boolean;
    lease_word: lease_word_t;
    write_slab: boolean;
    slab_way: way_index_t;
    slab_value: value_t;
  end;

  response_t: record
    port: port_t;
    key: key_t;
    result: result_t;
    tag_version: version_t;
    value: value_t;
  end;

  landed_t: record
    response: response_t;
    mark: 0..ACK_LANDING_DEPTH;
  end;

  lop_t: record
    kind: lop_kind_t;
    key: key_t;
    version: version_t;
    deadline: deadline_t;
  end;

  ack_t: record
    key: key_t;
    status: status_t;
    version: version_t;    -- grant that a revoke ends, for the checks
  end;

  release_t: record
    ack: ack_t;
    waiting: 0..RSP_QUEUE_DEPTH;
  end;

  reader_t: record
    phase: phase_t;
    wait: 0..READ_TO_WRITE;
    op: lop_t;
    tag_word: tag_word_t;
    lease_word: lease_word_t;
    read_time: time_t;
    write: op_t;
  end;

  bank_t: record
    -- set 0 of the tag, lease and slab macros
    tag_word: tag_word_t;
    lease_word: lease_word_t;
    slab: array [way_index_t] of value_t;

    issue: op_t;
    stage: array [stage_t] of op_t;
    rsp_queue: array [0..RSP_QUEUE_DEPTH-1] of response_t;
    rsp_queue_count: 0..RSP_QUEUE_DEPTH;
    rsp_out_valid: boolean;
    rsp_out: response_t;
    rsp_credit: array [port_t] of 0..RSP_LANDING_DEPTH;

    lop_queue: array [0..LOP_QUEUE_DEPTH-1] of lop_t;
    lop_count: 0..LOP_QUEUE_DEPTH;
    engine: reader_t;
    sweep: reader_t;
    release: array [0..RELEASE_DEPTH-1] of release_t;
    release_count: 0..RELEASE_DEPTH;
    ack_out_valid: boolean;
    ack_out: ack_t;
    ack_credit: 0..ACK_LANDING_DEPTH;

    -- top, this bank's share
    landing: array [port_t] of array [0..RSP_LANDING_DEPTH-1] of landed_t;
    landing_count: array [port_t] of 0..RSP_LANDING_DEPTH;
    merge_valid: array [port_t] of boolean;
    merge: array [port_t] of landed_t;
    port_valid: array [port_t] of boolean;
    port_out: array [port_t] of landed_t;
    ack_landing_valid: boolean;
    ack_landing: ack_t;
    ack_buffer: array [0..ACK_LANDING_DEPTH-1] of ack_t;
    ack_count: 0..ACK_LANDING_DEPTH;
    lease_ack_valid: boolean;
    lease_ack: ack_t;

    time: time_t;

    -- transport engine and budgets
    granted: array [key_t] of version_t;
    holds: array [key_t] of boolean;
    told_revoked: array [key_t] of version_t;
    lookups_left: 0..LOOKUPS;
    stalls_left: 0..STALLS;
    sweeps_left: 0..SWEEPS;
  end;

  input_t: record
    lookup: boolean;
    lookup_port: port_t;
    lookup_key: key_t;
    lop: boolean;
    lop_kind: lop_kind_t;
    lop_key: key_t;
    advance_time: boolean;
    stall: array [port_t] of boolean;
    hold_ack: boolean;
    sweep: boolean;
  end;

var
  s: bank_t;

-- Helpers

procedure clear_op(var o: op_t);
begin
  undefine o;
  o.kind := NONE;
end;

function lease_passes(deadline: deadline_t; now: time_t): boolean;
begin
  return deadline > now;
end;

function lookups_in_bank(var b: bank_t): 0..RSP_QUEUE_DEPTH + STAGES + 1;
var
  n: 0..RSP_QUEUE_DEPTH + STAGES + 1;
begin
  n := b.rsp_queue_count;
  if b.issue.kind = LOOKUP then
    n := n + 1;
  endif;
  for i: stage_t do
    if b.stage[i].kind = LOOKUP then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function reader_idle(var r: reader_t): boolean;
begin
  return r.phase = IDLE;
end;

function drained(var b: bank_t): boolean;
begin
  if b.issue.kind != NONE | b.rsp_queue_count != 0 | b.rsp_out_valid | b.lop_count != 0
     | !reader_idle(b.engine) | !reader_idle(b.sweep) | b.release_count != 0 | b.ack_out_valid
     | b.ack_landing_valid | b.ack_count != 0 | b.lease_ack_valid then
    return false;
  endif;
  for i: stage_t do
    if b.stage[i].kind != NONE then
      return false;
    endif;
  endfor;
  for p: port_t do
    if b.landing_count[p] != 0 | b.merge_valid[p] | b.port_valid[p] then
      return false;
    endif;
  endfor;
  return true;
end;

-- Engine decisions

-- Own way, else the lowest invalid way, else the lowest lapsed way, else the earliest deadline.
function grant_way(var r: reader_t): way_index_t;
var
  best: way_index_t;
begin
  for w: way_index_t do
    if r.tag_word[w].valid & r.tag_word[w].key = r.op.key then
      return w;
    endif;
  endfor;
  for w: way_index_t do
    if !r.tag_word[w].valid then
      return w;
    endif;
  endfor;
  for w: way_index_t do
    if !lease_passes(r.lease_word[w], r.read_time) then
      return w;
    endif;
  endfor;
  best := 0;
  for w: way_index_t do
    if r.lease_word[w] < r.lease_word[best] then
      best := w;
    endif;
  endfor;
  return best;
end;

procedure decide_lease_op(var r: reader_t; var needs_write: boolean; var status: status_t);
var
  w: way_index_t;
  found: boolean;
begin
  undefine r.write;
  r.write.kind := WRITE;
  r.write.tag_word := r.tag_word;
  r.write.write_lease := false;
  r.write.write_slab := false;
  switch r.op.kind
    case LOP_GRANT:
      w := grant_way(r);
      r.write.tag_word[w].valid := true;
      r.write.tag_word[w].key := r.op.key;
      r.write.tag_word[w].version := r.op.version;
      r.write.write_lease := true;
      r.write.lease_word := r.lease_word;
      r.write.lease_word[w] := r.op.deadline;
      r.write.write_slab := true;
      r.write.slab_way := w;
      r.write.slab_value.key := r.op.key;
      r.write.slab_value.version := r.op.version;
      needs_write := true;
      status := GRANTED;
    case LOP_REVOKE:
      found := false;
      for v: way_index_t do
        if r.tag_word[v].valid & r.tag_word[v].key = r.op.key then
          found := true;
          r.write.tag_word[v].valid := false;
          undefine r.write.tag_word[v].key;
          undefine r.write.tag_word[v].version;
        endif;
      endfor;
      needs_write := found;
      if found then
        status := REVOKED;
      else
        status := NOT_PRESENT;
      endif;
  endswitch;
end;

procedure decide_sweep(var r: reader_t; var needs_write: boolean);
begin
  undefine r.write;
  r.write.kind := WRITE;
  r.write.tag_word := r.tag_word;
  r.write.write_lease := false;
  r.write.write_slab := false;
  needs_write := false;
  for w: way_index_t do
    if r.tag_word[w].valid & !lease_passes(r.lease_word[w], r.read_time) then
      r.write.tag_word[w].valid := false;
      undefine r.write.tag_word[w].key;
      undefine r.write.tag_word[w].version;
      needs_write := true;
    endif;
  endfor;
end;

procedure push_release(var b: bank_t; a: ack_t; waiting: 0..RSP_QUEUE_DEPTH);
begin
  assert b.release_count < RELEASE_DEPTH "release queue overflow";
  b.release[b.release_count].ack := a;
  b.release[b.release_count].waiting := waiting;
  b.release_count := b.release_count + 1;
end;

-- One core clock edge

procedure step(var b: bank_t; in: input_t);
var
  old: bank_t;
  issue: op_t;
  response: response_t;
  loaded: boolean;
  load_port: port_t;
  needs_write: boolean;
  status: status_t;
  ack: ack_t;
  hold: boolean;
  arriving_at: 0..ACK_LANDING_DEPTH;
  head_leaves: boolean;
  slot_taken: boolean;
begin
  old := b;

  -- sample the ports
  for p: port_t do
    if old.port_valid[p] then
      response := old.port_out[p].response;
      if response.result = HIT then
        assert response.value.key = response.key "hit returned another key's value";
        assert response.value.version = response.tag_version "hit returned a value the tag does not name";
        assert response.tag_version >= 1 & response.tag_version <= old.granted[response.key]
          "hit on a value that was never granted";
        assert response.tag_version > old.told_revoked[response.key]
          "read that saw the lease left after the revoke was acknowledged";
      endif;
    endif;
  endfor;
  if old.lease_ack_valid & !in.hold_ack then
    if old.lease_ack.status != GRANTED then
      b.told_revoked[old.lease_ack.key] := old.lease_ack.version;
    endif;
    b.lease_ack_valid := false;
    undefine b.lease_ack;
  endif;

  -- move the top's port registers
  for p: port_t do
    b.port_valid[p] := old.merge_valid[p];
    b.port_out[p] := old.merge[p];
    b.merge_valid[p] := false;
    undefine b.merge[p];
    if old.landing_count[p] > 0 & !in.stall[p] then
      b.merge_valid[p] := true;
      b.merge[p] := old.landing[p][0];
      for i := 0 to RSP_LANDING_DEPTH - 1 do
        if i + 1 < RSP_LANDING_DEPTH then
          b.landing[p][i] := b.landing[p][i + 1];
        endif;
      endfor;
      undefine b.landing[p][RSP_LANDING_DEPTH - 1];
      b.landing_count[p] := b.landing_count[p] - 1;
      b.rsp_credit[p] := b.rsp_credit[p] + 1;
    endif;
  endfor;

  -- Hold the head acknowledgment while a response that was in a landing buffer at its arrival is still
  -- ahead of the port register. One in the port register leaves at this edge, ahead of the acknowledgment.
  hold := false;
  if TOP_HOLDS_ACK then
    for p: port_t do
      for i := 0 to RSP_LANDING_DEPTH - 1 do
        if i < old.landing_count[p] & old.landing[p][i].mark = 1 then
          hold := true;
        endif;
      endfor;
      if old.merge_valid[p] & old.merge[p].mark = 1 then
        hold := true;
      endif;
    endfor;
  endif;
  head_leaves := old.ack_count > 0 & !hold & (!old.lease_ack_valid | !in.hold_ack);
  if head_leaves then
    b.lease_ack_valid := true;
    b.lease_ack := old.ack_buffer[0];
    for i := 0 to ACK_LANDING_DEPTH - 1 do
      if i + 1 < ACK_LANDING_DEPTH then
        b.ack_buffer[i] := b.ack_buffer[i + 1];
      endif;
    endfor;
    undefine b.ack_buffer[ACK_LANDING_DEPTH - 1];
    b.ack_count := b.ack_count - 1;
    b.ack_credit := b.ack_credit + 1;
    for p: port_t do
      for i := 0 to RSP_LANDING_DEPTH - 1 do
        if i < b.landing_count[p] & b.landing[p][i].mark > 0 then
          b.landing[p][i].mark := b.landing[p][i].mark - 1;
        endif;
      endfor;
      if b.merge_valid[p] & b.merge[p].mark > 0 then
        b.merge[p].mark := b.merge[p].mark - 1;
      endif;
      if b.port_valid[p] & b.port_out[p].mark > 0 then
        b.port_out[p].mark := b.port_out[p].mark - 1;
      endif;
    endfor;
  endif;

  -- take the arriving acknowledgment and mark what it must wait for
  if old.ack_landing_valid then
    assert b.ack_count < ACK_LANDING_DEPTH "acknowledgment credit overrun";
    b.ack_buffer[b.ack_count] := old.ack_landing;
    b.ack_count := b.ack_count + 1;
    arriving_at := b.ack_count;
    -- mark entries that were in a landing buffer before this edge, including one just moved to merge
    for p: port_t do
      for i := 0 to RSP_LANDING_DEPTH - 1 do
        if i < b.landing_count[p] & b.landing[p][i].mark = 0 then
          b.landing[p][i].mark := arriving_at;
        endif;
      endfor;
      if b.merge_valid[p] & old.landing_count[p] > 0 & !in.stall[p] & b.merge[p].mark = 0 then
        b.merge[p].mark := arriving_at;
      endif;
    endfor;
  endif;
  b.ack_landing_valid := old.ack_out_valid;
  b.ack_landing := old.ack_out;

  -- land the bank's response
  if old.rsp_out_valid then
    assert b.landing_count[old.rsp_out.port] < RSP_LANDING_DEPTH "response credit overrun";
    b.landing[old.rsp_out.port][b.landing_count[old.rsp_out.port]].response := old.rsp_out;
    b.landing[old.rsp_out.port][b.landing_count[old.rsp_out.port]].mark := 0;
    b.landing_count[old.rsp_out.port] := b.landing_count[old.rsp_out.port] + 1;
  endif;

  -- queue the corrected word and load the output register
  if old.stage[STAGES].kind = LOOKUP then
    assert b.rsp_queue_count < RSP_QUEUE_DEPTH "response queue overflow";
    b.rsp_queue[b.rsp_queue_count].port := old.stage[STAGES].port;
    b.rsp_queue[b.rsp_queue_count].key := old.stage[STAGES].key;
    b.rsp_queue[b.rsp_queue_count].result := old.stage[STAGES].result;
    if old.stage[STAGES].result = HIT then
      b.rsp_queue[b.rsp_queue_count].tag_version := old.stage[STAGES].tag_version;
      b.rsp_queue[b.rsp_queue_count].value := old.stage[STAGES].value;
    endif;
    b.rsp_queue_count := b.rsp_queue_count + 1;
  endif;
  loaded := false;
  b.rsp_out_valid := false;
  undefine b.rsp_out;
  if b.rsp_queue_count > 0 then
    load_port := b.rsp_queue[0].port;
    if old.rsp_credit[load_port] > 0 then
      loaded := true;
      b.rsp_out_valid := true;
      b.rsp_out := b.rsp_queue[0];
      b.rsp_credit[load_port] := b.rsp_credit[load_port] - 1;
      for i := 0 to RSP_QUEUE_DEPTH - 1 do
        if i + 1 < RSP_QUEUE_DEPTH then
          b.rsp_queue[i] := b.rsp_queue[i + 1];
        endif;
      endfor;
      undefine b.rsp_queue[RSP_QUEUE_DEPTH - 1];
      b.rsp_queue_count := b.rsp_queue_count - 1;
    endif;
  endif;

  -- release an acknowledgment whose lookups were all loaded before this edge
  b.ack_out_valid := false;
  undefine b.ack_out;
  if old.release_count > 0 & old.release[0].waiting = 0 & old.ack_credit > 0 then
    b.ack_out_valid := true;
    b.ack_out := old.release[0].ack;
    b.ack_credit := b.ack_credit - 1;
    for i := 0 to RELEASE_DEPTH - 1 do
      if i + 1 < RELEASE_DEPTH then
        b.release[i] := b.release[i + 1];
      endif;
    endfor;
    undefine b.release[RELEASE_DEPTH - 1];
    b.release_count := b.release_count - 1;
  endif;
  if loaded then
    for i := 0 to RELEASE_DEPTH - 1 do
      if i < b.release_count & b.release[i].waiting > 0 then
        b.release[i].waiting := b.release[i].waiting - 1;
      endif;
    endfor;
  endif;

  -- slab access two cycles after the tag access
  for i := STAGES to 2 by -1 do
    b.stage[i] := old.stage[i - 1];
  endfor;
  if b.stage[3].kind = LOOKUP & b.stage[3].result = HIT then
    b.stage[3].value := old.slab[b.stage[3].way];
  elsif b.stage[3].kind = WRITE then
    if b.stage[3].write_slab then
      b.slab[b.stage[3].slab_way] := b.stage[3].slab_value;
    endif;
    clear_op(b.stage[3]);
  endif;

  -- tag and lease access of the issued operation
  issue := old.issue;
  switch issue.kind
    case LOOKUP:
      issue.result := MISS;
      for w: way_index_t do
        if old.tag_word[w].valid & old.tag_word[w].key = issue.key then
          issue.way := w;
          issue.tag_version := old.tag_word[w].version;
          if lease_passes(old.lease_word[w], old.time) then
            issue.result := HIT;
          else
            issue.result := EXPIRED;
          endif;
        endif;
      endfor;
      if issue.result != HIT then
        undefine issue.way;
        undefine issue.tag_version;
      endif;
    case ENGINE_READ:
      b.engine.tag_word := old.tag_word;
      b.engine.lease_word := old.lease_word;
      b.engine.read_time := old.time;
      clear_op(issue);
    case SWEEP_READ:
      b.sweep.tag_word := old.tag_word;
      b.sweep.lease_word := old.lease_word;
      b.sweep.read_time := old.time;
      clear_op(issue);
    case WRITE:
      b.tag_word := issue.tag_word;
      if issue.write_lease then
        b.lease_word := issue.lease_word;
      endif;
      if !issue.write_slab then
        clear_op(issue);
      endif;
  endswitch;
  b.stage[1] := issue;
  clear_op(b.issue);

  -- engine decides, and its write takes the issue register ahead of everything else
  slot_taken := false;
  if b.engine.phase = WAIT then
    b.engine.wait := b.engine.wait - 1;
    if b.engine.wait = 0 then
      decide_lease_op(b.engine, needs_write, status);
      if needs_write then
        b.issue := b.engine.write;
        slot_taken := true;
      endif;

      -- snapshot the lookups issued so far
      ack.key := b.engine.op.key;
      ack.status := status;
      if status = GRANTED then
        undefine ack.version;
      else
        ack.version := b.engine.op.version;
      endif;
      if BANK_HOLDS_ACK then
        push_release(b, ack, lookups_in_bank(b));
      else
        push_release(b, ack, 0);
      endif;
      undefine b.engine;
      b.engine.phase := IDLE;
    endif;
  endif;

  -- sweep decides
  if b.sweep.phase = WAIT then
    b.sweep.wait := b.sweep.wait - 1;
    if b.sweep.wait = 0 then
      decide_sweep(b.sweep, needs_write);
      if needs_write then
        b.sweep.phase := WRITE_PENDING;
      else
        undefine b.sweep;
        b.sweep.phase := IDLE;
      endif;
    endif;
  endif;

  -- fill the issue register: sweep write, engine read, sweep read, lookup
  if !slot_taken & b.sweep.phase = WRITE_PENDING then
    b.issue := b.sweep.write;
    slot_taken := true;
    undefine b.sweep;
    b.sweep.phase := IDLE;
  endif;
  if !slot_taken & b.engine.phase = IDLE & b.lop_count > 0 & b.release_count < RELEASE_DEPTH
     & (SWEEP_MAY_OVERLAP | b.sweep.phase = IDLE) then
    clear_op(b.issue);
    b.issue.kind := ENGINE_READ;
    slot_taken := true;
    b.engine.phase := WAIT;
    b.engine.wait := READ_TO_WRITE;
    b.engine.op := b.lop_queue[0];
    for i := 0 to LOP_QUEUE_DEPTH - 1 do
      if i + 1 < LOP_QUEUE_DEPTH then
        b.lop_queue[i] := b.lop_queue[i + 1];
      endif;
    endfor;
    undefine b.lop_queue[LOP_QUEUE_DEPTH - 1];
    b.lop_count := b.lop_count - 1;
  endif;
  if !slot_taken & in.sweep & b.sweep.phase = IDLE & (SWEEP_MAY_OVERLAP | b.engine.phase = IDLE) then
    clear_op(b.issue);
    b.issue.kind := SWEEP_READ;
    slot_taken := true;
    b.sweep.phase := WAIT;
    b.sweep.wait := READ_TO_WRITE;
    b.sweeps_left := b.sweeps_left - 1;
  endif;
  if !slot_taken & in.lookup & lookups_in_bank(b) < RSP_QUEUE_DEPTH then
    clear_op(b.issue);
    b.issue.kind := LOOKUP;
    b.issue.port := in.lookup_port;
    b.issue.key := in.lookup_key;
    b.lookups_left := b.lookups_left - 1;
  endif;

  -- lease spine
  if in.lop then
    assert b.lop_count < LOP_QUEUE_DEPTH "lease spine credit overrun";
    b.lop_queue[b.lop_count].kind := in.lop_kind;
    b.lop_queue[b.lop_count].key := in.lop_key;
    if in.lop_kind = LOP_GRANT then
      b.granted[in.lop_key] := b.granted[in.lop_key] + 1;
      b.holds[in.lop_key] := true;
      b.lop_queue[b.lop_count].version := b.granted[in.lop_key];
      b.lop_queue[b.lop_count].deadline := old.time + LEASE_TICKS;
    else
      b.holds[in.lop_key] := false;
      b.lop_queue[b.lop_count].version := b.granted[in.lop_key];
      undefine b.lop_queue[b.lop_count].deadline;
    endif;
    b.lop_count := b.lop_count + 1;
  endif;

  if in.advance_time then
    b.time := old.time + 1;
  endif;
  for p: port_t do
    if in.stall[p] then
      b.stalls_left := b.stalls_left - 1;
    endif;
  endfor;
  if in.hold_ack then
    b.stalls_left := b.stalls_left - 1;
  endif;
end;

-- Environment

function quiet_input(): input_t;
var
  in: input_t;
begin
  undefine in;
  in.lookup := false;
  in.lop := false;
  in.advance_time := false;
  for p: port_t do
    in.stall[p] := false;
  endfor;
  in.hold_ack := false;
  in.sweep := false;
  return in;
end;

-- lookup: 0 none, else key + 1; lop: 0 none, 1..KEYS grant, then revoke; stall: 0 none, 1 lose the merge
-- on stall_port, 2 lease_ack_ready low
function make_input(lookup: 0..KEYS; lookup_port: port_t; lop: 0..2*KEYS; advance_time: boolean;
                    stall: 0..2; stall_port: port_t; sweep: boolean): input_t;
var
  in: input_t;
begin
  in := quiet_input();
  if lookup > 0 then
    in.lookup := true;
    in.lookup_port := lookup_port;
    in.lookup_key := lookup - 1;
  endif;
  if lop > 0 then
    in.lop := true;
    if lop <= KEYS then
      in.lop_kind := LOP_GRANT;
      in.lop_key := lop - 1;
    else
      in.lop_kind := LOP_REVOKE;
      in.lop_key := lop - 1 - KEYS;
    endif;
  endif;
  in.advance_time := advance_time;
  if stall = 1 then
    in.stall[stall_port] := true;
  endif;
  in.hold_ack := stall = 2;
  in.sweep := sweep;
  return in;
end;

function lop_allowed(lop: 0..2*KEYS): boolean;
begin
  if lop = 0 then
    return true;
  endif;
  if s.lop_count = LOP_QUEUE_DEPTH then
    return false;
  endif;
  if lop <= KEYS then
    return !s.holds[lop - 1] & s.granted[lop - 1] < VERSIONS;
  endif;
  return s.holds[lop - 1 - KEYS] & lop - 1 - KEYS < REVOKED_KEYS;
end;

function stall_allowed(stall: 0..2; stall_port: port_t): boolean;
begin
  switch stall
    case 0:
      return true;
    case 1:
      return s.stalls_left > 0 & s.landing_count[stall_port] > 0;
  else
    return s.stalls_left > 0 & s.lease_ack_valid;
  endswitch;
end;

ruleset lookup: 0..KEYS; lookup_port: port_t; lop: 0..2*KEYS; advance_time: boolean; stall: 0..2;
        stall_port: port_t; sweep: boolean do
  rule "core clock edge"
    (lookup = 0 | s.lookups_left > 0)
    & (!advance_time | s.time < TIME_MAX)
    & (!sweep | (s.sweeps_left > 0 & s.sweep.phase = IDLE))
    & lop_allowed(lop)
    & stall_allowed(stall, stall_port)
  ==>
  begin
    step(s, make_input(lookup, lookup_port, lop, advance_time, stall, stall_port, sweep));
  end;
end;

startstate "tags cleared after reset"
begin
  undefine s;
  for w: way_index_t do
    s.tag_word[w].valid := false;
  endfor;
  clear_op(s.issue);
  for i: stage_t do
    clear_op(s.stage[i]);
  endfor;
  s.rsp_queue_count := 0;
  s.rsp_out_valid := false;
  s.lop_count := 0;
  s.engine.phase := IDLE;
  s.sweep.phase := IDLE;
  s.release_count := 0;
  s.ack_out_valid := false;
  s.ack_credit := ACK_LANDING_DEPTH;
  for p: port_t do
    s.rsp_credit[p] := RSP_LANDING_DEPTH;
    s.landing_count[p] := 0;
    s.merge_valid[p] := false;
    s.port_valid[p] := false;
  endfor;
  s.ack_landing_valid := false;
  s.ack_count := 0;
  s.lease_ack_valid := false;
  s.time := 0;
  for k: key_t do
    s.granted[k] := 0;
    s.holds[k] := false;
    s.told_revoked[k] := 0;
  endfor;
  s.lookups_left := LOOKUPS;
  s.stalls_left := STALLS;
  s.sweeps_left := SWEEPS;
end;

-- A busy bank must change state on a cycle with no input. Every such change moves work towards the
-- ports, so this rules out a bank that stops short of draining.
function moves_when_idle(): boolean;
var
  next: bank_t;
begin
  if drained(s) then
    return true;
  endif;
  next := s;
  step(next, quiet_input());
  return next != s;
end;

invariant "a busy bank moves on an idle cycle"
  moves_when_idle();
