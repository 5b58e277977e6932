===================
Ports and registers
===================

This document describes what you see at the ports of ``hkc_top`` and
``hkc_bank`` and on the register ring, with enough detail to check either
level from its ports alone. The reasons behind the rules are in the
specification (the plan), which also holds the pipeline and the memories.

Conventions
===========

Edges are rising edges of ``core_clk`` unless a ring edge is named. A transfer
on a valid/ready port is *accepted* at the edge where valid and ready are both
high. The block takes a transfer only at such an edge and does not require a
sender to hold valid, but every valid output of the block is held, with its
data, until it is accepted. A data output carries meaning only while its
valid is high. A change placed at an edge, such as readies low from edge
*t* + 2 or ``mbist_done`` rising at edge *s* + 5,414, is driven at that edge,
so it is first sampled one edge later. Bit ranges are written high to low,
and byte *i* of a value is bits ``[8i+7:8i]``.

Outputs are undefined from power-up until both resets have been applied, so
you must pulse ``core_rst_n`` and ``ring_rst_n`` before first use.

The package ``hkc_pkg`` holds every size, field offset and code below. The
sizes used in this document are ``NUM_BANKS`` = 8 (the top parameter, 4 to 8
allowed), ``SCAN_CHAINS`` = 132 chains through the banks, made of 126 core
chains and 6 ring chains, and ``SCAN_TOP_CHAINS`` = 28 chains of the top's own
flops, made of 26 core chains and 2 ring chains. The chain counts are set from
synthesis and placement and can change.

Ports of hkc_top
================

"Flop" in the meaning column says that the output comes straight from a
register. Every output of the block is a flop output except ``scan_out`` and
``scan_out_top``.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 0.833 ns (1.2 GHz). Also the core shift clock.
   * - ``ring_clk``
     - in
     - 1
     -
     - Register ring clock, 4.0 ns, asynchronous to ``core_clk``. Also the
       ring shift clock.
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core domain reset, active low.
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring domain reset, active low.
   * - ``lkp0_valid``
     - in
     - 1
     - core
     - Lookup request on port 0.
   * - ``lkp0_ready``
     - out
     - 1
     - core
     - Port 0 takes a request (flop).
   * - ``lkp0_data``
     - in
     - 128
     - core
     - Lookup request word.
   * - ``lkp1_valid``, ``lkp1_ready``, ``lkp1_data``
     - as port 0
     - 1, 1, 128
     - core
     - Lookup port 1.
   * - ``rsp0_valid``
     - out
     - 1
     - core
     - One response on port 0 in this cycle (flop). There is no ready, so
       you must take every response.
   * - ``rsp0_data``
     - out
     - 288
     - core
     - Response word (flop).
   * - ``rsp1_valid``, ``rsp1_data``
     - out
     - 1, 288
     - core
     - Response port 1, answering lookups of port 1 only.
   * - ``lease_valid``
     - in
     - 1
     - core
     - Lease channel beat. It goes to one register beside the pin.
   * - ``lease_ready``
     - out
     - 1
     - core
     - The lease channel takes a beat (flop).
   * - ``lease_data``
     - in
     - 352
     - core
     - Lease channel beat word.
   * - ``lease_ack_valid``
     - out
     - 1
     - core
     - Acknowledgment waiting (flop).
   * - ``lease_ack_ready``
     - in
     - 1
     - core
     - The transport engine takes the acknowledgment. It goes only to the
       ``lease_ack`` output registers.
   * - ``lease_ack_data``
     - out
     - 96
     - core
     - Acknowledgment word (flop).
   * - ``time_base``
     - in
     - 32
     - core
     - Shared time base, sampled every cycle.
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ring
     - Flit from the upstream ring neighbour.
   * - ``ring_in_ready``
     - out
     - 1
     - ring
     - The top ring node takes a flit (flop).
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ring
     - Flit to the downstream ring neighbour (flops).
   * - ``ring_out_ready``
     - in
     - 1
     - ring
     - The downstream neighbour takes a flit.
   * - ``mbist_mode``
     - in
     - 1
     - static
     - 1 enables ``mbist_start``. Change it only while no MBIST run is going on.
   * - ``mbist_start``
     - in
     - 1
     - async
     - A rising edge starts MBIST while ``mbist_mode`` is 1. Hold each level
       for at least 2 core cycles.
   * - ``mbist_done``
     - out
     - 1
     - core
     - MBIST finished, held until the next start (flop).
   * - ``mbist_fail``
     - out
     - 1
     - core
     - Some macro failed in the last run, valid while ``mbist_done`` is 1
       (flop). ``MBIST_STATUS`` names the bank, and that bank's
       ``BIST_FAIL`` register names the macro.
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable. Tie it to 0 in the functional and MBIST modes.
   * - ``scan_in``
     - in
     - 132
     - shift
     - Inputs of the chains through the banks. Bit *c* enters bank 0's
       ``scan_in[c]``, and each bank's ``scan_out[c]`` feeds the next bank's
       ``scan_in[c]``. Bits 125:0 are core chains on ``core_clk``, bits
       131:126 ring chains on ``ring_clk``.
   * - ``scan_out``
     - out
     - 132
     - shift
     - Outputs of the same chains, from bank 7's ``scan_out``. Tied to 0 in
       the RTL, and joined after synthesis.
   * - ``scan_in_top``
     - in
     - 28
     - shift
     - Inputs of the chains of the top's own flops, on the west edge beside
       the band that each chain runs in. Bits 25:0 are core chains (5:0 in the
       south band, 25:6 in the north band), bits 27:26 ring chains (26 south,
       27 north).
   * - ``scan_out_top``
     - out
     - 28
     - shift
     - Outputs of the same chains, on the east edge beside their band. Tied
       to 0 in the RTL, and the chains are stitched after placement.

Ports of hkc_bank
=================

The bank is driven only by the top. Inputs named like a top port have the same
meaning, but the resets and ``mbist_start`` are synchronous here. Every valid
and credit between the top and a bank is a flop output on the sending side and
is registered once on the receiving side.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``, ``ring_clk``
     - in
     - 1, 1
     -
     - As at the top.
   * - ``core_rst_n``
     - in
     - 1
     - core
     - Core reset, active low, synchronous, from the top's reset pipeline.
       The bank registers it once more before use (see Bank reset and BIST
       timing).
   * - ``ring_rst_n``
     - in
     - 1
     - ring
     - Ring reset, active low, synchronous, from the top's reset pipeline.
       The bank registers it once more before use.
   * - ``bank_id``
     - in
     - 3
     - static
     - Bank number, tied at the top. It sets the ring node number and the
       ``ID`` register.
   * - ``req0_valid``
     - in
     - 1
     - core
     - Lookup of port 0 for this bank.
   * - ``req0_data``
     - in
     - 90
     - core
     - Request spine word.
   * - ``req0_credit``
     - out
     - 1
     - core
     - One-cycle pulse for each entry that leaves the port 0 request queue
       (flop).
   * - ``req1_valid``, ``req1_data``, ``req1_credit``
     - as port 0
     - 1, 90, 1
     - core
     - Port 1.
   * - ``rsp_valid``
     - out
     - 1
     - core
     - One response in this cycle (flop).
   * - ``rsp_port``
     - out
     - 1
     - core
     - Lookup port that the response belongs to (flop).
   * - ``rsp_data``
     - out
     - 288
     - core
     - Response word, same layout as ``rsp0_data`` (flop).
   * - ``rsp0_credit``, ``rsp1_credit``
     - in
     - 1, 1
     - core
     - One-cycle pulse for each entry of this bank that leaves the top's
       landing buffer of port 0 or 1.
   * - ``lop_valid``
     - in
     - 1
     - core
     - Lease operation for this bank.
   * - ``lop_data``
     - in
     - 388
     - core
     - Lease spine word.
   * - ``lop_credit``
     - out
     - 1
     - core
     - One-cycle pulse for each lease operation that the engine takes (flop).
   * - ``ack_valid``
     - out
     - 1
     - core
     - One acknowledgment in this cycle (flop).
   * - ``ack_data``
     - out
     - 96
     - core
     - Acknowledgment word, same layout as ``lease_ack_data`` (flop).
   * - ``ack_credit``
     - in
     - 1
     - core
     - One-cycle pulse for each acknowledgment of this bank that leaves the
       top's acknowledgment buffer.
   * - ``time_base``
     - in
     - 32
     - core
     - Time base from the top's time-base pipeline.
   * - ``mbist_start``
     - in
     - 1
     - core
     - One-cycle pulse that starts BIST. The top sends it only while the bank
       is idle and ready.
   * - ``mbist_done``
     - out
     - 1
     - core
     - BIST and the clear after it have finished, held until the next start
       (flop).
   * - ``mbist_fail``
     - out
     - 1
     - core
     - A macro of this bank failed in the last run, valid while
       ``mbist_done`` is 1 (flop). The node register ``BIST_FAIL`` says
       which of the twelve.
   * - ``bank_ready``
     - out
     - 1
     - core
     - Out of reset, the clear after reset or MBIST is done and no BIST runs
       (flop).
   * - ``bank_idle``
     - out
     - 1
     - core
     - No lookup queued or in flight, no response waiting, no lease operation
       queued or running, and no acknowledgment waiting or in the output
       register (flop). Low in reset. The tag clear and BIST do not lower
       it.
   * - ``ring_in_valid``, ``ring_in_ready``, ``ring_in_data``
     - in, out, in
     - 1, 1, 16
     - ring
     - Ring input from the upstream node. ``ring_in_ready`` is a flop.
   * - ``ring_out_valid``, ``ring_out_ready``, ``ring_out_data``
     - out, in, out
     - 1, 1, 16
     - ring
     - Ring output to the downstream node.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 132, 132
     - shift
     - As at the top. Each of the bank's chains is one segment of the top's
       chain of the same bit through all eight banks.

Credits
-------

The sender of each spine transfer holds a credit count and sends only while
the count is above zero. All counts restart at their initial values on a core
reset.

.. list-table::
   :header-rows: 1
   :widths: 30 18 20 32

   * - Transfer
     - Counted by
     - Initial value
     - Returned by
   * - Lookup, per bank and port
     - top
     - 8 (``REQ_QUEUE_DEPTH``)
     - ``req0_credit``, ``req1_credit``
   * - Lease operation, per bank
     - top
     - 2 (``LOP_QUEUE_DEPTH``)
     - ``lop_credit``
   * - Response, per port
     - bank
     - 2 (``RSP_LANDING_DEPTH``)
     - ``rsp0_credit``, ``rsp1_credit``
   * - Acknowledgment
     - bank
     - 2 (``ACK_LANDING_DEPTH``)
     - ``ack_credit``

Bank reset and BIST timing
--------------------------

Times here are edges at which a receiver samples the outputs. Let *X* be the
first edge at which the bank samples ``core_rst_n`` low. From edge *X* + 2
until the reset ends, ``rsp_valid``, ``ack_valid``, every credit output,
``bank_ready``, ``bank_idle``, ``mbist_done`` and ``mbist_fail`` are sampled
low. Let *Y* be the first edge at which the bank samples ``core_rst_n`` high
again. The bank clears its tags, and ``bank_ready`` is first sampled high at
edge *Y* + 258.

A ``mbist_start`` pulse sampled at edge *B0* makes ``mbist_done``,
``mbist_fail`` and ``bank_ready`` sample low from edge *B0* + 2. After BIST
and the clear, ``mbist_done`` is first sampled high, together with
``mbist_fail``, at edge *B0* + 5,387, and ``bank_ready`` one edge later.

Words and codes
===============

Lookup request
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits of ``lkpN_data``
     - Field
     - Meaning
   * - 63:0
     - object ID
     - Key of the object.
   * - 87:64
     - request tag
     - Returned in the response.
   * - 91:88
     - opcode
     - 0 READ, 1 PROBE. Any other value is an error.
   * - 127:92
     - reserved
     - Must be zero. A non-zero value is an error.

Response
--------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits of ``rspN_data``
     - Field
     - Meaning
   * - 255:0
     - value
     - Value bytes, zero where the result table says so.
   * - 279:256
     - request tag
     - Copied from the request.
   * - 287:286
     - result
     - 0 HIT, 1 MISS, 2 EXPIRED, 3 ERROR.
   * - 285
     - corrected
     - 1 when SEC-DED corrected a single-bit error in any lane of this value.
   * - 284:280
     - length
     - Value length in bytes minus one.

Lease channel beat
------------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits of ``lease_data``
     - Field
     - Meaning
   * - 255:0
     - payload
     - Depends on the opcode, see below.
   * - 319:256
     - object ID
     - Key of the object.
   * - 347:320
     - sequence
     - Chosen by the transport engine, returned in the acknowledgment.
   * - 351:348
     - opcode
     - 1 GRANT, 2 FILL, 3 REVOKE, 4 RENEW. Any other value is unknown.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Opcode
     - Payload
   * - GRANT
     - ``[31:0]`` deadline, ``[39:32]`` value length in bytes (1 to 32).
       Bits 255:40 are ignored.
   * - FILL
     - ``[255:0]`` value, byte 0 first.
   * - REVOKE
     - Ignored.
   * - RENEW
     - ``[31:0]`` new deadline. Bits 255:32 are ignored.

Acknowledgment
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits of ``lease_ack_data``
     - Field
     - Meaning
   * - 63:0
     - object ID
     - From the operation.
   * - 91:64
     - sequence
     - From the operation.
   * - 95:92
     - status
     - 0 GRANTED, 1 REVOKED, 2 RENEWED, 3 NOT_PRESENT, 4 PROTOCOL_ERROR.

Spine words
-----------

These stand only between the top and a bank.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Bits of ``reqN_data``
     - Field
     - Meaning
   * - 63:0
     - hash
     - ``key_hash`` of the object ID.
   * - 87:64
     - request tag
     - From the lookup.
   * - 89:88
     - kind
     - 0 READ, 1 PROBE, 2 ERROR (reserved bits or opcode bad). The top never
       sends 3, which the bank answers like 2.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Bits of ``lop_data``
     - Field
     - Meaning
   * - 1:0
     - kind
     - 0 GRANT, 1 REVOKE, 2 RENEW, 3 ERROR.
   * - 65:2
     - object ID
     - Not hashed. The bank hashes it itself.
   * - 93:66
     - sequence
     -
   * - 125:94
     - deadline
     - GRANT and RENEW. Ignored for other kinds.
   * - 131:126
     - length
     - GRANT, 1 to 32. Ignored for other kinds.
   * - 387:132
     - value
     - GRANT. Ignored for other kinds.

Hash and bank
-------------

Every key is mixed by ``key_hash`` in ``hkc_pkg``, three invertible XOR-shift
steps: ``a = id ^ (id << 25)``, ``b = a ^ (a >> 27)``, ``h = b ^ (b << 37)``,
all 64 bits wide. The set is ``h[7:0]``, the stored tag is ``h[63:8]``, and the
bank is ``(h[63:48] * NUM_BANKS) >> 16``. Because the mix is invertible, two
object IDs never share a set and a tag.

Lookups
=======

Results
-------

A lookup is answered on the response port of its own lookup port. A READ is
served (result HIT) when the key's tag is valid in its set and its lease
passes the check below.

.. list-table::
   :header-rows: 1
   :widths: 30 10 24 12 24

   * - Case
     - Result
     - Value
     - Corrected
     - Length field
   * - READ, tag valid, lease passes, no uncorrectable lane
     - HIT
     - bytes 0 to len-1 from the cache, higher bytes zero
     - as decoded
     - len-1
   * - READ, tag valid, lease passes, a lane uncorrectable
     - ERROR
     - zero
     - 0
     - len-1
   * - Tag valid, lease fails (READ or PROBE)
     - EXPIRED
     - zero
     - 0
     - len-1
   * - No valid tag match (READ or PROBE)
     - MISS
     - zero
     - 0
     - 0
   * - PROBE, tag valid, lease passes
     - HIT
     - zero
     - 0
     - len-1
   * - Opcode other than 0 or 1, or reserved bits not zero
     - ERROR
     - zero
     - 0
     - 0

*len* is the length stored by the last grant of the key. The corrected flag
is 1 when any of the four 72-bit lanes of the value had a single-bit error,
whether in a data or a check bit, and no lane had an uncorrectable one. A
PROBE never looks at the value, so it never reports an ECC event.

The lease check passes when ``$signed(deadline - T) > $signed({2'b0, guard})``
in 32 bits, where *deadline* is the stored deadline, *guard* is the bank's
``GUARD`` register as used by the core, and *T* is the time base as the bank
sees it. The bank's view of the time base lags the pin by two registers: the
check of a lookup uses the value that ``time_base`` had at edge *I* - 2 at
the top, where *I* is the edge at which the lookup's tag and lease macros take
the address (E4 without contention, so *T* is the pin value at E2). At the
bank's own ``time_base`` input, *T* is the value at edge *I*.

Lookup latency and order
------------------------

A lookup accepted at edge E0 is presented on ``rspN_valid`` after edge E13 and
sampled by you at E14, for every bank, when it meets no contention. No
contention means that its bank's request queue is empty, that no lookup of the
other port and no engine, sweep or clear access takes the bank's issue slot in
the cycle it needs, and that its response finds landing space and a free
merge slot at once.

``lkpN_ready`` is low while the core is in reset, while any bank clears its
tags, from an MBIST start until its end, and while the port's ingress buffer
is full. ``lease_ready`` is low in the same cases and while its two-beat
buffer is full, which happens when the bank of the next lease operation has no
credit.

Responses of one lookup port leave in any order across banks and in the order
of acceptance within one bank. Use the request tag to match them. Every
accepted lookup is answered exactly once unless a core reset intervenes. No
latency bound is given under contention.

Both ports take a lookup in every cycle, whatever the lease channel carries,
when keys are evenly spread, that is when on each port every run of
``NUM_BANKS`` consecutive lookups goes to ``NUM_BANKS`` different banks, the
keys being otherwise random. With uniformly random keys the rate is lower,
0.996 to 0.999 lookups per cycle and port over 100,000 cycles (0.998 on
average) with 8 banks and about 0.955 with 4, because a backlog in one bank's
response path blocks the port's ingress for a while.

At the bank, a request sampled at edge B0 (``reqN_valid``) is presented on
``rsp_valid`` after edge B8 and sampled by the top at B9 without contention.
Top edge E2 is bank edge B0.

Lease operations
================

Pairing
-------

The top reads the lease channel in order and turns beats into operations
before it steers them to a bank.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Beats
     - Operation
   * - GRANT, then FILL with the same object ID and sequence, GRANT length 1
       to 32
     - One grant with the GRANT's deadline and length and the FILL's value.
   * - GRANT, then FILL with the same object ID and sequence, GRANT length 0
       or above 32
     - One protocol error with that ID and sequence.
   * - GRANT, then any other beat
     - A protocol error with the GRANT's ID and sequence, steered to its bank
       first. The next beat is then handled on its own.
   * - FILL that does not follow an unpaired GRANT
     - A protocol error with the FILL's ID and sequence.
   * - REVOKE, RENEW
     - One operation each.
   * - Unknown opcode
     - A protocol error with that beat's ID and sequence.

A GRANT waits for the next beat without a time limit, so no acknowledgment is
produced for it until that beat arrives.

Engine actions
--------------

Each operation goes to the bank of its object ID's hash. A bank runs one
operation at a time, in the order they reach it, and every operation is
acknowledged exactly once.

.. list-table::
   :header-rows: 1
   :widths: 14 60 26

   * - Operation
     - Action
     - Status
   * - GRANT
     - Picks a way by the replacement rule and writes the tag (valid), the
       length, the deadline and the value with its check bits. An armed ECC
       injection is applied to this write and disarmed.
     - GRANTED
   * - REVOKE
     - If the key is present, its way is made invalid.
     - REVOKED if present, else NOT_PRESENT
   * - RENEW
     - If the key is present, only its deadline is rewritten.
     - RENEWED if present, else NOT_PRESENT
   * - protocol error
     - No access to the cache.
     - PROTOCOL_ERROR

"Present" means that the key's tag is valid in its set, whether or not its
lease still passes. The replacement rule for a grant takes the first of:

#. the way that holds the key, if it is present
#. the lowest-numbered invalid way
#. the lowest-numbered way whose lease fails the check
#. the way with the smallest signed ``deadline - T``, the lowest-numbered on
   a tie.

*T* and the guard are taken as for a lookup, at the edge where the engine's
read of the set takes the tag and lease macros. A key evicted by a grant is
dropped without an acknowledgment of its own.

Acknowledgment release
----------------------

A lookup sees the state of its set at the edge its tag and lease macros take
the address, and an operation's write is seen by every access after it. The
acknowledgment of every operation, of every kind and status, is held back so
that it is presented on ``lease_ack_valid`` no earlier than the last response
of any lookup of that bank that was issued before the operation's write (or,
for an operation without a write, before the edge at which its write would
have issued). For a test this gives
two rules, for lookups of the operation's own key and of any key that a grant
evicts:

- A response that saw the state before the operation is sampled no later than
  the edge at which ``lease_ack_valid`` is first sampled high with this
  acknowledgment. Both at the same edge counts as in order.
- A lookup accepted at or after that edge sees the state after the operation.

A lookup whose acceptance and response both fall between the operation's
first beat and its acknowledgment can see either state. Within one port and
one bank, once a lookup has seen the new state, every later lookup does too.

Acknowledgment latency and order
--------------------------------

A REVOKE or RENEW beat accepted at edge E0 gives an acknowledgment that you
sample at E18, for every bank, without contention. For a grant E0 is the edge
of the FILL beat. For a protocol error E0 is the edge of the beat that settles
it (the following beat for an unpaired GRANT). When that following beat is
itself an operation for another bank, you sample the GRANT's protocol error
at E18 and the beat's own acknowledgment at E19. No contention here means an
empty lease queue in the bank, the acknowledgment of the bank's previous
operation already out of the bank, no lookup of that bank waiting in a queue
or held back by credits, and ``lease_ack_ready`` high.

Acknowledgments of one bank leave in the channel order of their operations.
Acknowledgments of different banks leave in any order. A bank starts an
operation only after the acknowledgment of the one before it has left the
bank. At the bank, an operation sampled at edge B0 (``lop_valid``) gives
``ack_valid`` after edge B13, sampled by the top at B14. The bank presents
an acknowledgment no earlier than the cycle after the last ``rsp_valid`` of
the lookups that issued before the operation's write, however long the
response credits hold those responses back.

The lease channel takes a beat in every cycle while ``lease_ready`` is high.

Deadlines and the time base
===========================

``time_base`` must never step back, and it must advance by less than 2^14 per
core cycle (modulo 2^32). Every GRANT and RENEW deadline must lie between
2^29 behind and 2^31 - 1 ahead of ``time_base`` when its beat is sent. Within
these limits the expiry sweep removes every lapsed lease before the signed
difference can wrap.

The sweep reads one set at a time in spare issue slots, set 0 to 255 and
around again, and makes every valid way whose lease fails the check invalid.
Every set is swept at least once in every 65,536 core cycles. A key whose
lease fails the check therefore gives EXPIRED or MISS, the order being free,
and gives MISS to every lookup accepted 66,000 core cycles or more after the
first cycle in which its lease failed.
A sweep step changes nothing else. It does not count in any register and it
never sends an acknowledgment.

Register ring
=============

Flits and messages
------------------

The ring carries 16-bit flits on ``ring_clk`` with valid/ready on every hop,
from ``ring_in`` through the top node (node 8), then bank 0 to bank 7, to
``ring_out``. A message is exactly three flits.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Flit
     - Bits
     - Field
   * - 0
     - 15
     - 1, first flit of a message
   * -
     - 14:13
     - kind: 0 WRITE, 1 READ, 2 RESPONSE, 3 NO_REGISTER
   * -
     - 12:9
     - node: 0 to 7 bank, 8 top node
   * -
     - 8
     - 0 (ignored on input)
   * -
     - 7:0
     - register address
   * - 1
     - 15
     - 0
   * -
     - 14:0
     - data bits 14:0
   * - 2
     - 15
     - 0
   * -
     - 14:0
     - data bits 29:15

A READ carries zero data, and a node ignores the data flits of a READ. A node
takes a WRITE or READ with its own number
and sends a message in its place, downstream: a RESPONSE with the same node
and address and the register's value after the write (or the value read), or
NO_REGISTER with zero data for an address it does not have. A write to a
read-only register changes nothing and is answered with the current value.
Every other message passes unchanged, bit 8 included, so a WRITE or READ for
node 9 to 15 leaves at ``ring_out`` as it came in. An answer carries 0 in
bit 8. Messages leave ``ring_out`` in the order they entered ``ring_in``.

On an idle ring with ``ring_out_ready`` high, the answer to a register access
has left ``ring_out`` within 60 ring cycles after its first flit is offered at
``ring_in``. ``hkc_top_tb`` measures at most 27 for every node.

A node that receives a first flit in the middle of a message abandons the
partial message. It does not act on a partial message for itself, and a
partial message that it was passing on stays cut short downstream. A flit with
bit 15 at 0 that does not belong to a message in progress is dropped. After
its reset a node drops flits until a first flit arrives.

Bank node registers
-------------------

All registers are 30 bits. Bits not listed read as zero and are ignored on a
write.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 14 46

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``ID``
     - RO
     - 0x2D0 + bank
     - ``[2:0]`` bank number, ``[10:3]`` 0x5A.
   * - 0x01
     - ``GUARD``
     - RW
     - 0x3FFFFFFF
     - Lease guard in time-base ticks, unsigned.
   * - 0x02
     - ``ECC_INJECT``
     - RW
     - 0
     - ``[6:0]`` codeword bit A, ``[7]`` enable A, ``[14:8]`` codeword bit B,
       ``[15]`` enable B. A ring WRITE arms it for the next grant. It reads
       the last value written, also after a grant has taken it.
   * - 0x03
     - ``BIST_FAIL``
     - RO
     - 0
     - Macros that failed the last MBIST run, one bit each: ``[0]``
       ``u_tag_0``, ``[1]`` ``u_tag_1``, ``[2]`` ``u_lease``, ``[11:3]``
       ``u_slab_0`` to ``u_slab_8``. In the core the flags clear at a start
       and at a core reset, and each is set when its macro first fails.
       Copied to the ring side like the counters, so a read can show the
       previous value for up to 400 ns.
   * - 0x08
     - ``LOOKUPS``
     - RO
     - 0
     - Lookups issued, errors included.
   * - 0x09
     - ``HITS``
     - RO
     - 0
     - READ and PROBE lookups whose tag matched and whose lease passed,
       ERROR results of uncorrectable reads included.
   * - 0x0a
     - ``MISSES``
     - RO
     - 0
     - READ and PROBE results MISS.
   * - 0x0b
     - ``EXPIRED``
     - RO
     - 0
     - READ and PROBE results EXPIRED.
   * - 0x0c
     - ``ECC_CORRECTED``
     - RO
     - 0
     - Served READs with the corrected flag set.
   * - 0x0d
     - ``ECC_UNCORRECTABLE``
     - RO
     - 0
     - Served READs answered ERROR for an uncorrectable lane.
   * - 0x0e
     - ``GRANTS``
     - RO
     - 0
     - Grant operations (GRANTED acknowledgments), a grant of a present key
       included. Protocol errors never count.
   * - 0x0f
     - ``REVOKES``
     - RO
     - 0
     - Revoke operations, found or not.

The counters wrap at 2^30. They count in the core, restart at zero on a core
reset and are copied to the ring side continuously, so a read can be up to
400 ns old. Once the block has been idle for 1 µs every counter reads exact,
and so does ``BIST_FAIL`` 1 µs after ``mbist_done`` rises. After a ring reset
the counters and ``BIST_FAIL`` can read 0 for up to 400 ns after
``ring_in_ready`` rises.

Top node registers
------------------

As in a bank node, registers are 30 bits, and bits not listed read as zero.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 14 46

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``ID``
     - RO
     - 0xC78
     - ``[3:0]`` ``NUM_BANKS``, ``[11:4]`` 0xC7.
   * - 0x01
     - ``MBIST_CONTROL``
     - WO
     - 0
     - Writing 1 to bit 0 starts MBIST. Reads 0, and a RESPONSE to a write
       carries 0.
   * - 0x02
     - ``MBIST_STATUS``
     - RO
     - 0
     - ``[0]`` done, ``[1]`` fail, ``[2]`` running (from start to done),
       ``[10:3]`` fail of bank 0 to 7, zero for a bank number at or above
       ``NUM_BANKS``. Copied from the core like the counters, and exact once
       the status has held for 1 µs.

Configuration in the core
-------------------------

The core works on its own copy of ``GUARD`` and ``ECC_INJECT``. A ring WRITE
reaches that copy within 64 ring cycles after the first flit of its RESPONSE
leaves ``ring_out``. Wait that long before you rely on a new guard or send the
grant that should take an injection.

A node sends one value to the core at a time, ``GUARD`` ahead of
``ECC_INJECT``. A second write to a register whose value has not yet left
replaces it, so the core can skip a value written in quick succession, but it
always ends with the last value written to each register, within the same 64
ring cycles after the last RESPONSE.

ECC injection
-------------

When a grant takes an armed injection, the enabled bits A and B of lane 0 of
its codeword (value bits 63:0 as bits 0 to 63, their check byte as bits 64 to
71) are inverted as written. A bit number above 71 inverts nothing, and A equal
to B with both enabled inverts nothing. One flipped bit makes every later READ
of the key a HIT with the corrected flag set and the right value. Two flipped
bits make it an ERROR. The injection stays in the stored word until the key is
granted again, and a RENEW does not clear it. A write with both enables at 0
arms a grant that flips nothing. Writing again before the next grant replaces
the armed value. The resend after a core reset does not arm. A write that
the node takes during a core reset or within about 45 ns after it never arms,
although the register reads the value written, so write ``ECC_INJECT`` again
once the readies have risen, as for ``MBIST_CONTROL``.

MBIST
=====

MBIST starts on a rising edge of ``mbist_start`` (after its synchronizer)
while ``mbist_mode`` is 1, or on a ring write of 1 to bit 0 of
``MBIST_CONTROL``. A start while a run is going on is ignored, and two starts
that reach the sequencer in one cycle start one run. A pin level
that is high when a core reset ends counts as a rising edge. A ring write that
the top node takes during a core reset or within about 45 ns after it is
lost, and no run starts when the reset ends, so write ``MBIST_CONTROL`` only
once the readies have risen after a core reset.

Let *s* be the first core edge at which the synchronizer captures the rising
``mbist_start``. From edge *s* + 4, ``mbist_done`` and ``mbist_fail`` are low
and so are the readies of the lookup and lease ports. Every request accepted
until then is answered and every operation acknowledged, which needs
``lease_ack_ready``. A GRANT still waiting for its FILL stays waiting through
the run. The BIST then runs on all banks at once, followed by the clear of
every tag. ``mbist_done`` then rises together with ``mbist_fail``, and the
readies rise one edge later. On an idle block ``mbist_done`` rises at edge
*s* + 5,414. Idle means that at edge *s* - 2 every accepted lookup has been
answered and every operation acknowledged, and that nothing is accepted after
that edge. A GRANT waiting for its FILL does not count. A run takes fewer
than 40,000 cycles as long as ``lease_ack_ready`` does not hold an
acknowledgment back, because the drain waits for every acknowledgment to be
taken. The cache is empty after a run, the counters do not change, and the
configuration is kept, an armed injection included.

For a ring start, *s* is the edge at which the start reaches the sequencer.
The readies fall within 64 ring cycles after the first flit of the write's
RESPONSE leaves ``ring_out``.

Every stuck-at cell of the 96 macros fails the run, because March C- reads
every bit of every word both as 0 and as 1. A failing macro sets the fail
flag of its own bank and of no other: bit 3 + *bank* of ``MBIST_STATUS``,
the bank's ``mbist_fail`` and ``mbist_fail`` at the top. Its bit in the
bank's ``BIST_FAIL`` register names the macro, and no other bit of any bank's
``BIST_FAIL`` is set.

Resets
======

Both reset pins are asynchronous and active low, and each is synchronized in
its own clock. Let *t* be the first edge of that clock at which the
synchronizer captures the low level (the first or second edge after the pin
falls), and *u* the same for the rising pin.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * -
     - ``core_rst_n``
     - ``ring_rst_n``
   * - Minimum low time
     - 8 core cycles
     - 8 ring cycles
   * - Readies low
     - ``lkp0_ready``, ``lkp1_ready``, ``lease_ready`` from edge *t* + 2
     - ``ring_in_ready`` from ring edge *t* + 2
   * - Transfers that can be lost
     - those accepted at edges up to *t* + 2
     - flits accepted at ring edges up to *t* + 2
   * - Outputs quiet
     - ``rsp0_valid``, ``rsp1_valid`` and ``lease_ack_valid`` low from edge
       *t* + 4 until the readies rise again, ``mbist_done`` and ``mbist_fail``
       low from edge *t* + 4 until a new run ends
     - ``ring_out_valid`` low from ring edge *t* + 4 until after the release
   * - Logic in reset
     - the top and every bank, at edges *t* + 4 to *u* + 3
     - every ring node, at ring edges *t* + 4 to *u* + 3
   * - State lost
     - queues, pipelines, operations and acknowledgments not yet sent, the
       cache contents, the counters, an armed injection, an MBIST run
     - ring nodes, partial messages, register values on the ring side
   * - State kept
     - ring-side registers
     - the core's copy of the configuration, the counters, the cache
   * - After the release
     - every tag is cleared (256 cycles), then the readies rise at edge
       *u* + 262
     - ``ring_in_ready`` rises at ring edge *u* + 4

A lookup or operation accepted before its reset may be answered correctly or
not at all. No port takes a transfer while the logic behind it is in reset or
clearing.

After a core reset alone, the core's guard is 0x3FFFFFFF, so only a lease
whose deadline is more than 2^30 - 1 ticks ahead can be served, and the ring
nodes send ``GUARD`` and then ``ECC_INJECT`` to the core again. The guard
arrives within 180 ns of the release, before the clear ends, so the first
lookup accepted when the readies rise already uses it. Until the core's
counters, ``BIST_FAIL`` and status are copied again, the ring nodes read 0
for them. After a
ring reset alone the core keeps its last guard and injection and goes on
serving, but the ring registers read their reset values. Write ``GUARD`` again
to make both agree. When both resets overlap, the core's guard is its reset value or comes back
from the ring node at its reset value, and until you write ``GUARD`` only
leases more than 2^30 - 1 ticks ahead are served.

The resets can be applied in any order. Until the ring side has been reset,
its state is undefined, and the core takes nothing from it from edge *t* + 4
of a core reset until about 170 ns after *u*. So at power-up, once both
resets have been applied at their minimum lengths, the readies rise at edge
*u* + 262, no MBIST run starts and no injection is armed, whichever reset
comes first, as long as a ring reset that comes second falls within 140 ns
of the rise of ``core_rst_n``. The ring side's first transfer after the hold
rises 165.2 ns after *u* at the earliest, and a ring reset reaches the ring
logic up to 24 ns after its pin falls. A ring reset that falls later leaves
the ring nodes time to form a register write from their power-up state and
send it to the core.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Both lookup ports send to one bank in one cycle
     - Both are taken. They issue one after the other, in an order that is
       free, so one of them is one cycle late. Each is answered on its own
       port.
   * - One key on both lookup ports in one cycle
     - As above. Both see the same state unless an operation's write issues
       between them, and then each follows the release rules on its own.
   * - Two banks answer one port in one cycle
     - The port sends one response per cycle. The others wait in their
       landing buffers, and the round-robin merge serves every waiting bank
       within ``NUM_BANKS`` cycles. No response is lost, and the order across
       banks is free. Acknowledgments of several banks are merged the same
       way.
   * - A lookup and a grant on one set
     - The lookup sees the set before or after the grant's write, as the
       release rules above allow. It never sees a mixture: tag, length,
       deadline and value come from one side of the write.
   * - A lookup and a revoke of one key
     - HIT only before the revoke's write, under the release rules. A lookup
       accepted at or after the REVOKED acknowledgment gives MISS until the
       key is granted again.
   * - A grant evicting a key being read
     - The evicted key's lookups issued before the write are answered from the
       old entry. The grant's GRANTED acknowledgment is released after them,
       and a lookup of the evicted key accepted after it gives MISS.
   * - A revoke of an absent or recently evicted key
     - NOT_PRESENT, held back by the same release rule. ``REVOKES`` counts it.
   * - A renew against reads
     - Lookups see the old deadline before the write and the new one after.
       The old deadline must be treated as valid until RENEWED is sampled. A
       renew of a key that the sweep has already removed gives NOT_PRESENT.
   * - Two operations on one key
     - Done in channel order. The second sees the first's write.
   * - Two operations on one set of one bank
     - Done in channel order. The second sees the first's write, so a second
       grant into the set finds the first one's way valid and chooses by the
       replacement rule. Keys with the same set number in different banks
       do not interact.
   * - The sweep against lookups
     - A sweep write, and a sweep read forced 224 cycles after the last
       completed step, each take one issue slot, so a lookup can be one cycle
       late.
       A lookup of a lapsed key gives EXPIRED before the sweep removes it
       and MISS after.
   * - The sweep against lease operations
     - A lease operation and a sweep step never run in one engine together,
       and the sweep never delays a lease operation. An operation takes the
       engine from a sweep step that has not yet written, and the step is
       repeated later at the same set. Sweep steps run while
       acknowledgments wait for release.
   * - MBIST against traffic
     - Accepted work finishes first, as in the MBIST section. Nothing is
       taken while MBIST runs. Leases held before the run are lost without
       acknowledgments. A GRANT accepted before the run pairs with the first
       beat after it.
   * - ECC injection against grants
     - Only the next grant of that bank after the value has reached the core
       takes it. A grant in flight while the value crosses may or may not.
       Protocol errors, revokes and renews never take it.
   * - ECC injection against MBIST
     - An injection armed before or during a run stays armed for the first
       grant after it.
   * - Two ring writes to one node in quick succession
     - Each register ends with the last value written, in the ring node and
       in the core. The core may skip an earlier value of the same register.
   * - Two MBIST starts at once
     - One run. A pin edge and a ring write that reach the sequencer in one
       cycle, or any start during a run, start nothing more.
   * - Configuration write against lookups
     - A new guard applies to lookups checked after it reaches the core.
       Which of the lookups in flight at that time see it is free.
   * - A core reset against a ring write in flight
     - The core gets either the old or the new value, and the resend that
       follows brings the ring node's value.
   * - A ring reset against a ring write in flight
     - The core keeps either the old or the new value.
   * - MBIST start during a core reset
     - A pin that is high, with ``mbist_mode`` at 1, when the reset ends
       starts a run. A ring write to ``MBIST_CONTROL`` that the top node
       takes during the reset or within about 45 ns after it is lost and
       starts no run.
   * - A core reset during MBIST
     - The run stops, ``mbist_done`` and ``mbist_fail`` read 0, and the clear
       after the reset empties the cache.
   * - A ring reset during MBIST
     - The run goes on. ``MBIST_STATUS`` can read 0 for up to 400 ns after
       ``ring_in_ready`` rises.
