-- Lease message protocol

const
  KEYS: 2;
  BANKS: 1;
  PORTS: 2;
  VERSIONS: 2;
  OUTSTANDING: 2;
  SEQS: 2;
  CHANNEL_DEPTH: 1;
  LOP_QUEUE_DEPTH: 2;
  RELEASE_DEPTH: 2;
  ACK_LANDING_DEPTH: 2;
  RSP_LANDING_DEPTH: 1;
  IN_FLIGHT_DEPTH: 2;

  -- Every run ends, so a stuck state is a deadlock.
  BEATS: 7;
  LOOKUPS: 3;

  -- design choices under test
  BANK_HOLDS_ACK: true;
  TOP_HOLDS_ACK: true;

type
  key_t: 0..KEYS-1;
  bank_t: 0..BANKS-1;
  port_t: scalarset(PORTS);
  version_t: 0..VERSIONS;
  seq_t: 0..SEQS-1;

  opcode_t: enum { GRANT, FILL, REVOKE, RENEW, UNKNOWN };
  lop_kind_t: enum { LOP_GRANT, LOP_REVOKE, LOP_RENEW, LOP_ERROR };
  status_t: enum { GRANTED, REVOKED, RENEWED, NOT_PRESENT, PROTOCOL_ERROR };
  expect_t: enum { EXPECT_OPEN, EXPECT_GRANTED, EXPECT_REVOKE, EXPECT_RENEW, EXPECT_ERROR };

  beat_t: record
    opcode: opcode_t;
    key: key_t;
    seq: seq_t;
    length_ok: boolean;
    version: version_t;
  end;

  lop_t: record
    kind: lop_kind_t;
    key: key_t;
    seq: seq_t;
    version: version_t;
  end;

  ack_t: record
    key: key_t;
    seq: seq_t;
    status: status_t;
  end;

  release_t: record
    ack: ack_t;
    waiting: 0..IN_FLIGHT_DEPTH;
  end;

  held_ack_t: record
    ack: ack_t;
    ahead: array [port_t] of 0..RSP_LANDING_DEPTH;
  end;

  expected_t: record
    key: key_t;
    seq: seq_t;
    expect: expect_t;
    version: version_t;
  end;

  response_t: record
    key: key_t;
    hit: boolean;
    version: version_t;
  end;

  lookup_t: record
    port: port_t;
    response: response_t;
  end;

  way_t: record
    valid: boolean;
    key: key_t;
    version: version_t;
  end;

var
  -- transport engine
  primary_version: array [key_t] of version_t;
  primary_holds: array [key_t] of boolean;
  told_revoked: array [key_t] of version_t;
  next_seq: seq_t;
  beats_left: 0..BEATS;
  lookups_left: 0..LOOKUPS;
  open_grant: boolean;
  open_key: key_t;
  open_seq: seq_t;
  open_length_ok: boolean;
  expected: array [0..OUTSTANDING-1] of expected_t;
  expected_count: 0..OUTSTANDING;

  channel: array [0..CHANNEL_DEPTH-1] of beat_t;
  channel_count: 0..CHANNEL_DEPTH;

  -- lease ingress
  ingress_holds: boolean;
  ingress_grant: beat_t;

  -- bank
  lop_queue: array [bank_t] of array [0..LOP_QUEUE_DEPTH-1] of lop_t;
  lop_count: array [bank_t] of 0..LOP_QUEUE_DEPTH;
  way: array [bank_t] of way_t;
  request: array [bank_t] of array [port_t] of boolean;
  request_key: array [bank_t] of array [port_t] of key_t;
  in_flight: array [bank_t] of array [0..IN_FLIGHT_DEPTH-1] of lookup_t;
  in_flight_count: array [bank_t] of 0..IN_FLIGHT_DEPTH;
  release: array [bank_t] of array [0..RELEASE_DEPTH-1] of release_t;
  release_count: array [bank_t] of 0..RELEASE_DEPTH;

  -- top landing buffers and acknowledgment buffer
  landing: array [bank_t] of array [port_t] of array [0..RSP_LANDING_DEPTH-1] of response_t;
  landing_count: array [bank_t] of array [port_t] of 0..RSP_LANDING_DEPTH;
  ack_buffer: array [bank_t] of array [0..ACK_LANDING_DEPTH-1] of held_ack_t;
  ack_count: array [bank_t] of 0..ACK_LANDING_DEPTH;

function bank_of(k: key_t): bank_t;
begin
  return k % BANKS;
end;

function quiescent(): boolean;
begin
  if expected_count != 0 | channel_count != 0 | open_grant | ingress_holds then
    return false;
  endif;
  for b: bank_t do
    if lop_count[b] != 0 | in_flight_count[b] != 0 | release_count[b] != 0 | ack_count[b] != 0 then
      return false;
    endif;
    for p: port_t do
      if request[b][p] | landing_count[b][p] != 0 then
        return false;
      endif;
    endfor;
  endfor;
  return true;
end;

-- Primary side

procedure expect(k: key_t; s: seq_t; e: expect_t; v: version_t);
begin
  assert expected_count < OUTSTANDING "expected list overflow";
  expected[expected_count].key := k;
  expected[expected_count].seq := s;
  expected[expected_count].expect := e;
  expected[expected_count].version := v;
  expected_count := expected_count + 1;
end;

procedure send(o: opcode_t; k: key_t; s: seq_t; length_ok: boolean; v: version_t);
begin
  assert channel_count < CHANNEL_DEPTH "lease channel overflow";
  channel[channel_count].opcode := o;
  channel[channel_count].key := k;
  channel[channel_count].seq := s;
  if o = GRANT then
    channel[channel_count].length_ok := length_ok;
  else
    undefine channel[channel_count].length_ok;
  endif;
  if o = FILL then
    channel[channel_count].version := v;
  else
    undefine channel[channel_count].version;
  endif;
  channel_count := channel_count + 1;
  beats_left := beats_left - 1;
end;

-- Settle the open GRANT once the next beat shows whether it pairs.
procedure close_open_grant(paired: boolean);
begin
  for i := 0 to OUTSTANDING - 1 do
    if i < expected_count then
      if expected[i].expect = EXPECT_OPEN then
        if paired & open_length_ok then
          expected[i].expect := EXPECT_GRANTED;
        else
          expected[i].expect := EXPECT_ERROR;
        endif;
      endif;
    endif;
  endfor;
  open_grant := false;
  undefine open_key;
  undefine open_seq;
  undefine open_length_ok;
end;

function new_op_allowed(): boolean;
begin
  return channel_count < CHANNEL_DEPTH & expected_count < OUTSTANDING & beats_left > 0;
end;

procedure take_seq();
begin
  next_seq := (next_seq + 1) % SEQS;
end;

-- start a grant
ruleset k: key_t; length_ok: boolean do
  rule "primary sends GRANT"
    new_op_allowed() & beats_left >= 2
    & (!length_ok | (!primary_holds[k] & primary_version[k] < VERSIONS))
  ==>
  begin
    if open_grant then
      close_open_grant(false);
    endif;
    send(GRANT, k, next_seq, length_ok, 0);
    expect(k, next_seq, EXPECT_OPEN, 0);
    open_grant := true;
    open_key := k;
    open_seq := next_seq;
    open_length_ok := length_ok;
    take_seq();
  end;
end;

-- complete the open grant
rule "primary sends the matching FILL"
  open_grant & channel_count < CHANNEL_DEPTH & beats_left > 0
  & (!open_length_ok | (!primary_holds[open_key] & primary_version[open_key] < VERSIONS))
==>
var
  k: key_t;
begin
  k := open_key;
  if open_length_ok then
    primary_version[k] := primary_version[k] + 1;
    primary_holds[k] := true;
  endif;
  send(FILL, k, open_seq, false, primary_version[k]);
  close_open_grant(true);
end;

-- FILL that pairs with nothing
ruleset k: key_t; same_seq: boolean do
  rule "primary sends a stray FILL"
    new_op_allowed() & (same_seq -> (open_grant & open_key != k))
  ==>
  var
    s: seq_t;
  begin
    if same_seq then
      s := open_seq;
    else
      s := next_seq;
      take_seq();
    endif;
    if open_grant then
      close_open_grant(false);
    endif;
    send(FILL, k, s, false, 0);
    expect(k, s, EXPECT_ERROR, 0);
  end;
end;

ruleset k: key_t do
  rule "primary sends REVOKE"
    new_op_allowed()
  ==>
  begin
    if open_grant then
      close_open_grant(false);
    endif;
    send(REVOKE, k, next_seq, false, 0);
    expect(k, next_seq, EXPECT_REVOKE, primary_version[k]);
    primary_holds[k] := false;
    take_seq();
  end;

  rule "primary sends RENEW"
    new_op_allowed()
  ==>
  begin
    if open_grant then
      close_open_grant(false);
    endif;
    send(RENEW, k, next_seq, false, 0);
    expect(k, next_seq, EXPECT_RENEW, 0);
    take_seq();
  end;

  rule "primary sends an unknown opcode"
    new_op_allowed()
  ==>
  begin
    if open_grant then
      close_open_grant(false);
    endif;
    send(UNKNOWN, k, next_seq, false, 0);
    expect(k, next_seq, EXPECT_ERROR, 0);
    take_seq();
  end;
end;

-- Lease ingress

procedure pop_channel();
begin
  for i := 0 to CHANNEL_DEPTH - 1 do
    if i + 1 < CHANNEL_DEPTH then
      channel[i] := channel[i + 1];
    endif;
  endfor;
  undefine channel[CHANNEL_DEPTH - 1];
  channel_count := channel_count - 1;
end;

procedure steer(kind: lop_kind_t; k: key_t; s: seq_t; v: version_t);
var
  b: bank_t;
begin
  b := bank_of(k);
  assert lop_count[b] < LOP_QUEUE_DEPTH "lease spine credit overrun";
  lop_queue[b][lop_count[b]].kind := kind;
  lop_queue[b][lop_count[b]].key := k;
  lop_queue[b][lop_count[b]].seq := s;
  if kind = LOP_GRANT then
    lop_queue[b][lop_count[b]].version := v;
  else
    undefine lop_queue[b][lop_count[b]].version;
  endif;
  lop_count[b] := lop_count[b] + 1;
end;

function has_credit(k: key_t): boolean;
begin
  return lop_count[bank_of(k)] < LOP_QUEUE_DEPTH;
end;

rule "ingress takes a GRANT"
  channel_count > 0 & !ingress_holds & channel[0].opcode = GRANT
==>
begin
  ingress_grant := channel[0];
  ingress_holds := true;
  pop_channel();
end;

rule "ingress pairs GRANT and FILL"
  channel_count > 0 & ingress_holds
  & channel[0].opcode = FILL & channel[0].key = ingress_grant.key & channel[0].seq = ingress_grant.seq
  & has_credit(ingress_grant.key)
==>
begin
  if ingress_grant.length_ok then
    steer(LOP_GRANT, ingress_grant.key, ingress_grant.seq, channel[0].version);
  else
    steer(LOP_ERROR, ingress_grant.key, ingress_grant.seq, 0);
  endif;
  pop_channel();
  ingress_holds := false;
  undefine ingress_grant;
end;

-- Leave the breaking beat in the channel so that it is handled on its own next.
rule "ingress marks an unpaired GRANT"
  channel_count > 0 & ingress_holds
  & !(channel[0].opcode = FILL & channel[0].key = ingress_grant.key & channel[0].seq = ingress_grant.seq)
  & has_credit(ingress_grant.key)
==>
begin
  steer(LOP_ERROR, ingress_grant.key, ingress_grant.seq, 0);
  ingress_holds := false;
  undefine ingress_grant;
end;

rule "ingress steers a single beat"
  channel_count > 0 & !ingress_holds & channel[0].opcode != GRANT & has_credit(channel[0].key)
==>
var
  beat: beat_t;
begin
  beat := channel[0];
  switch beat.opcode
    case REVOKE:
      steer(LOP_REVOKE, beat.key, beat.seq, 0);
    case RENEW:
      steer(LOP_RENEW, beat.key, beat.seq, 0);
  else
    steer(LOP_ERROR, beat.key, beat.seq, 0);
  endswitch;
  pop_channel();
end;

-- Bank engine

ruleset b: bank_t do
  rule "engine runs one lease operation"
    lop_count[b] > 0 & release_count[b] < RELEASE_DEPTH
  ==>
  var
    op: lop_t;
    status: status_t;
    present: boolean;
  begin
    op := lop_queue[b][0];
    for i := 0 to LOP_QUEUE_DEPTH - 1 do
      if i + 1 < LOP_QUEUE_DEPTH then
        lop_queue[b][i] := lop_queue[b][i + 1];
      endif;
    endfor;
    undefine lop_queue[b][LOP_QUEUE_DEPTH - 1];
    lop_count[b] := lop_count[b] - 1;

    present := way[b].valid & way[b].key = op.key;
    switch op.kind
      case LOP_GRANT:
        way[b].valid := true;
        way[b].key := op.key;
        way[b].version := op.version;
        status := GRANTED;
      case LOP_REVOKE:
        if present then
          way[b].valid := false;
          undefine way[b].key;
          undefine way[b].version;
          status := REVOKED;
        else
          status := NOT_PRESENT;
        endif;
      case LOP_RENEW:
        if present then
          status := RENEWED;
        else
          status := NOT_PRESENT;
        endif;
      case LOP_ERROR:
        status := PROTOCOL_ERROR;
    endswitch;

    -- snapshot the lookups issued and not yet sent
    release[b][release_count[b]].ack.key := op.key;
    release[b][release_count[b]].ack.seq := op.seq;
    release[b][release_count[b]].ack.status := status;
    if BANK_HOLDS_ACK then
      release[b][release_count[b]].waiting := in_flight_count[b];
    else
      release[b][release_count[b]].waiting := 0;
    endif;
    release_count[b] := release_count[b] + 1;
  end;

  rule "bank releases an acknowledgment"
    release_count[b] > 0 & release[b][0].waiting = 0 & ack_count[b] < ACK_LANDING_DEPTH
  ==>
  begin
    ack_buffer[b][ack_count[b]].ack := release[b][0].ack;
    for p: port_t do
      if TOP_HOLDS_ACK then
        ack_buffer[b][ack_count[b]].ahead[p] := landing_count[b][p];
      else
        ack_buffer[b][ack_count[b]].ahead[p] := 0;
      endif;
    endfor;
    ack_count[b] := ack_count[b] + 1;
    for i := 0 to RELEASE_DEPTH - 1 do
      if i + 1 < RELEASE_DEPTH then
        release[b][i] := release[b][i + 1];
      endif;
    endfor;
    undefine release[b][RELEASE_DEPTH - 1];
    release_count[b] := release_count[b] - 1;
  end;
end;

-- Lookups

ruleset p: port_t; k: key_t do
  rule "lookup port accepts a read"
    !request[bank_of(k)][p] & lookups_left > 0
  ==>
  begin
    lookups_left := lookups_left - 1;
    request[bank_of(k)][p] := true;
    request_key[bank_of(k)][p] := k;
  end;
end;

ruleset b: bank_t; p: port_t do
  rule "bank issues a lookup"
    request[b][p] & in_flight_count[b] < IN_FLIGHT_DEPTH
  ==>
  var
    k: key_t;
    n: 0..IN_FLIGHT_DEPTH;
  begin
    k := request_key[b][p];
    n := in_flight_count[b];
    in_flight[b][n].port := p;
    in_flight[b][n].response.key := k;
    if way[b].valid & way[b].key = k then
      in_flight[b][n].response.hit := true;
      in_flight[b][n].response.version := way[b].version;
    else
      in_flight[b][n].response.hit := false;
      undefine in_flight[b][n].response.version;
    endif;
    in_flight_count[b] := n + 1;
    request[b][p] := false;
    undefine request_key[b][p];
  end;

  -- Send straight to the landing buffer. The output register always moves there at the next edge.
  rule "bank sends a response"
    in_flight_count[b] > 0 & in_flight[b][0].port = p & landing_count[b][p] < RSP_LANDING_DEPTH
  ==>
  begin
    landing[b][p][landing_count[b][p]] := in_flight[b][0].response;
    landing_count[b][p] := landing_count[b][p] + 1;
    for i := 0 to IN_FLIGHT_DEPTH - 1 do
      if i + 1 < IN_FLIGHT_DEPTH then
        in_flight[b][i] := in_flight[b][i + 1];
      endif;
    endfor;
    undefine in_flight[b][IN_FLIGHT_DEPTH - 1];
    in_flight_count[b] := in_flight_count[b] - 1;
    for i := 0 to RELEASE_DEPTH - 1 do
      if i < release_count[b] & release[b][i].waiting > 0 then
        release[b][i].waiting := release[b][i].waiting - 1;
      endif;
    endfor;
  end;

  rule "port delivers a response"
    landing_count[b][p] > 0
  ==>
  var
    r: response_t;
  begin
    r := landing[b][p][0];
    if r.hit then
      assert r.version >= 1 & r.version <= primary_version[r.key] "served value was never granted";
      assert r.version > told_revoked[r.key] "read served after its revoke was acknowledged";
    endif;
    for i := 0 to RSP_LANDING_DEPTH - 1 do
      if i + 1 < RSP_LANDING_DEPTH then
        landing[b][p][i] := landing[b][p][i + 1];
      endif;
    endfor;
    undefine landing[b][p][RSP_LANDING_DEPTH - 1];
    landing_count[b][p] := landing_count[b][p] - 1;
    for i := 0 to ACK_LANDING_DEPTH - 1 do
      if i < ack_count[b] & ack_buffer[b][i].ahead[p] > 0 then
        ack_buffer[b][i].ahead[p] := ack_buffer[b][i].ahead[p] - 1;
      endif;
    endfor;
  end;
end;

-- Acknowledgment port

function nothing_ahead(b: bank_t): boolean;
begin
  for p: port_t do
    if ack_buffer[b][0].ahead[p] != 0 then
      return false;
    endif;
  endfor;
  return true;
end;

ruleset b: bank_t do
  rule "top sends an acknowledgment"
    ack_count[b] > 0 & nothing_ahead(b)
  ==>
  var
    a: ack_t;
    found: boolean;
    e: expected_t;
  begin
    a := ack_buffer[b][0].ack;
    for i := 0 to ACK_LANDING_DEPTH - 1 do
      if i + 1 < ACK_LANDING_DEPTH then
        ack_buffer[b][i] := ack_buffer[b][i + 1];
      endif;
    endfor;
    undefine ack_buffer[b][ACK_LANDING_DEPTH - 1];
    ack_count[b] := ack_count[b] - 1;

    -- match the oldest operation of this bank
    found := false;
    for i := 0 to OUTSTANDING - 1 do
      if !found & i < expected_count then
        if bank_of(expected[i].key) = b then
          found := true;
          e := expected[i];
          for j := i to OUTSTANDING - 1 do
            if j + 1 < OUTSTANDING then
              expected[j] := expected[j + 1];
            endif;
          endfor;
          undefine expected[OUTSTANDING - 1];
          expected_count := expected_count - 1;
        endif;
      endif;
    endfor;
    if !found then
      error "acknowledgment with no operation outstanding";
    endif;
    if e.key != a.key | e.seq != a.seq then
      error "acknowledgment out of channel order";
    endif;

    switch e.expect
      case EXPECT_OPEN:
        error "acknowledgment of a GRANT before its next beat";
      case EXPECT_GRANTED:
        assert a.status = GRANTED "grant not acknowledged as GRANTED";
      case EXPECT_REVOKE:
        assert a.status = REVOKED | a.status = NOT_PRESENT "unexpected status for a REVOKE";
        assert e.version >= told_revoked[a.key] "revoke acknowledgments out of order";
        told_revoked[a.key] := e.version;
      case EXPECT_RENEW:
        assert a.status = RENEWED | a.status = NOT_PRESENT "unexpected status for a RENEW";
      case EXPECT_ERROR:
        assert a.status = PROTOCOL_ERROR "malformed beat not acknowledged as PROTOCOL_ERROR";
    endswitch;
  end;
end;

startstate "after reset"
begin
  for k: key_t do
    primary_version[k] := 0;
    primary_holds[k] := false;
    told_revoked[k] := 0;
  endfor;
  next_seq := 0;
  beats_left := BEATS;
  lookups_left := LOOKUPS;
  open_grant := false;
  undefine open_key;
  undefine open_seq;
  undefine open_length_ok;
  undefine expected;
  expected_count := 0;
  undefine channel;
  channel_count := 0;
  ingress_holds := false;
  undefine ingress_grant;
  undefine lop_queue;
  undefine in_flight;
  undefine release;
  undefine landing;
  undefine ack_buffer;
  undefine request_key;
  for b: bank_t do
    lop_count[b] := 0;
    way[b].valid := false;
    undefine way[b].key;
    undefine way[b].version;
    in_flight_count[b] := 0;
    release_count[b] := 0;
    ack_count[b] := 0;
    for p: port_t do
      request[b][p] := false;
      landing_count[b][p] := 0;
    endfor;
  endfor;
end;

-- Keep the drained end state from reading as a deadlock.
rule "drained"
  quiescent()
==>
begin
end;
