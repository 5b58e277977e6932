==========================
rokycany-hkc specification
==========================

rokycany-hkc is the hot-key lease read cache of a 400G SmartNIC. It serves
reads of the hottest keys of a replicated key-value store from the NIC's own
memory, and it serves a key only while the lease that the primary granted for
it is valid, so that a write at the primary can go ahead once the lease has
run out or this block has acknowledged its revocation. The block is built in
ASAP7 for a 1.2 GHz core clock. It holds up to 8,192 values of up to 32 bytes
in eight identical bank partitions of twelve 256x128 SRAMs each, under a top
that steers requests to the banks and merges their answers.

The ports, words, codes, registers and the outcome of every race are defined
in the interface description (Ports and registers). This document gives the
design behind them: the pipeline, the memories, the rules that keep leases
safe, reset, test, clocks and the floorplan.

Function
========

Two lookup ports on the north edge take one 128-bit request each per cycle.
A request names an object ID and asks for a READ (return the value) or a
PROBE (return only the result). The top mixes the object ID into a 64-bit hash,
which picks the bank, the set and the stored tag, and sends the request to its
bank. The bank looks the key up in a 4-way set, checks the lease of the way
that matches, reads and corrects the value, and returns the response to the
top, which merges the eight banks' responses onto the response port of the
request's own lookup port. Each port takes one lookup per cycle when keys are
spread evenly over the banks (section Lookup rate).

The transport engine on the south edge grants, renews and revokes leases over
a 352-bit lease channel. A grant is a GRANT beat with the deadline and length
followed by a FILL beat with the value. The top pairs the beats in channel
order, steers each operation to the bank of its key, and merges the banks'
96-bit acknowledgments back onto one port. The shared 32-bit time base enters
on the south edge too and reaches every bank through the same number of
registers.

Configuration (the lease guard and the ECC injection) and status counters sit
in register-ring nodes on a separate 250 MHz clock, one node in each bank and
one at the top. A BIST sequencer at the top runs March tests on all 96 macros.

Structure
=========

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Level
     - Units
   * - ``hkc_top``
     - Two lookup ingresses with hash and steering. The request spine, which
       broadcasts both ports to all banks with a one-hot valid and gets
       credits back per bank and port. Landing buffers for each bank and port
       at the centre and two merge arbiters, each round-robin over the banks.
       The lease ingress with GRANT and FILL pairing, hash and steering. The
       acknowledgment landing buffers, hold logic and merge. The time-base
       pipeline. Reset synchronizers and reset pipelines. The top ring node
       and the ring endpoints. The MBIST sequencer. Scan chain heads and
       tails.
   * - ``hkc_bank``
     - Two request queues of 8 entries. The issue arbiter. Tag and lease read
       with the 4-way compare and the lease check. Slab read, SEC-DED
       syndrome and correction. The response queue and sender. The grant and
       revoke engine with SEC-DED encoding, the expiry sweep and the tag
       clear. The BIST controller (``hkc_bist``). The ring node with the
       configuration and counter registers and the crossings to the core
       (``hkc_bank_regs``).

The hardened bank is placed eight times, as ``u_bank_0`` to ``u_bank_7``. The
twelve SRAM instances are direct children of the bank (``u_tag_0``,
``u_tag_1``, ``u_lease``, ``u_slab_0`` to ``u_slab_8``), each an ``hkc_sram``
that holds the macro as ``u_macro``.

The sizing parameter is ``NUM_BANKS``, planned 8 and accepted from 4 to 8. The
bank is chosen by multiply-shift, so every value in the range spreads keys
evenly. The planned cell counts are 36,000 in a bank and 32,000 in the top's
own logic, about 320,000 in all. The figures locked for sign-off are twice
these, 72,000 for a bank and 64,000 for the top's own logic, and sign-off
allows 1.5 times a locked figure.

Bank pipeline
=============

Issue
-----

A bank issues one operation per cycle into its issue register. Every operation
uses the tag and lease macros at the edge after it issues and the slab macros
exactly two cycles later, so no two operations ever meet on a macro, and a
write is seen by every operation issued after it. Because the macros have no
bit mask, every write is a read-modify-write of whole words.

The issue slot goes to the first of:

#. BIST, which runs alone
#. the engine's urgent work: the tag clear, the read and the write of a lease
   operation, and the read or write of a sweep step that is due
#. a lookup, round-robin between the two request queues, when the response
   queue has a place for it
#. the read or write of a sweep step that is not yet due.

The BIST multiplexer sits ahead of the issue register, so it adds no gate
between the macros and the hit-vector register.

Lookup
------

The request is accepted at edge E0 and the receiver samples the response at
E14, for every bank, when nothing contends. The spine is one registered cycle
each way for all banks. Bank edge B0 is top edge E2.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Edge
     - Where
     - Register loaded
   * - E0
     - top
     - Port register.
   * - E1
     - top
     - Hash and bank select. This register drives the request spine.
   * - E2
     - bank
     - Request input register, after one cycle of spine wire.
   * - E3
     - bank
     - Issue register. An empty request queue is passed by, so E2 to E3 is
       one edge.
   * - E4
     - bank
     - Tag and lease macros take the set address. The bank's time-base copy
       of this cycle is the one the lease check uses.
   * - E5
     - bank
     - Hit vector: macro read, wire and 4-way compare.
   * - E6
     - bank
     - All nine slab macros take the set address (READ only). Lease check
       result.
   * - E7
     - bank
     - Slab data after the way select.
   * - E8
     - bank
     - SEC-DED syndrome of the four lanes.
   * - E9
     - bank
     - Corrected response word, masked to its length, into the response
       queue (passed by when empty).
   * - E10
     - bank
     - Response output register (``rsp_valid``, ``rsp_port``, ``rsp_data``).
   * - E11
     - top
     - Landing register, after one cycle of spine wire.
   * - E12
     - top
     - Merge register.
   * - E13
     - top
     - Port output register (``rspN_valid``, ``rspN_data``).
   * - E14
     - receiver
     - Samples the response.

The tag path from E4 to E5 (macro read, about 470 ps with wire and compare)
and the slab read with the way select (about 400 ps) are the tightest stages.
The syndrome and the correction each take 300 to 350 ps. These figures rest on
the abstract SRAM model and are estimates.

Lookup rate
-----------

Keys are spread evenly when, on each lookup port, every run of ``NUM_BANKS``
consecutive lookups goes to ``NUM_BANKS`` different banks, the keys being
otherwise random. On such a stream each port accepts one lookup in every cycle.

With uniformly random keys the rate falls short of that. With both ports valid
in every cycle and keys uniform over the banks, counted over 100,000 cycles
after a 500-cycle start, a port takes 0.996 to 0.999 lookups per cycle
(0.998 on average) on 97 random streams with 8 banks, and about 0.955 on 24
streams with 4. The two merges run at exactly their capacity, so a backlog
that forms in one bank's response path drains only slowly. While it lasts,
that bank's request credits run out, and the port's single ingress head waits
for them and blocks the requests behind it to other banks. This is a limit of
the design.

Lease operations
----------------

A REVOKE or RENEW beat accepted at E0, or the FILL beat of a grant, gives an
acknowledgment that the receiver samples at E18, for every bank, when nothing
contends. The acknowledgment path is padded to make the total exactly 18.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Edge
     - Where
     - Register loaded
   * - E0
     - top
     - Lease port register.
   * - E1
     - top
     - Operation register: the FILL joins the waiting GRANT, or a beat
       becomes a protocol error. Hash and bank select. This register drives
       the lease spine.
   * - E2
     - bank
     - Lease input register. An empty lease queue is passed by.
   * - E3
     - bank
     - Issue register with the engine's read of the set. The bank hashes the
       object ID on the way.
   * - E4
     - bank
     - Tag and lease macros take the set address.
   * - E5
     - bank
     - Hit vector.
   * - E6
     - bank
     - Lease check of all four ways. For a grant, slab macro 8 takes the
       address so that its check-bit word can be merged.
   * - E7
     - bank
     - Decision: the way to write.
   * - E8
     - bank
     - Issue register with the write. The count of lookups issued so far is
       snapshotted.
   * - E9
     - bank
     - Tag and lease macros take the write.
   * - E11
     - bank
     - Slab macros take the write (grant only).
   * - E15
     - bank
     - Acknowledgment output register (``ack_valid``), at least seven
       cycles after the write issued and the cycle after the last counted
       response reached E10.
   * - E16
     - top
     - Acknowledgment landing register.
   * - E17
     - top
     - ``lease_ack`` output register, after the hold check and the merge. A
       word that meets a held output waits in the spare register beside it.
   * - E18
     - receiver
     - Samples the acknowledgment.

The handshake inputs of the lease channel reach only short paths, so that
hold buffers at their pins cost no setup. ``lease_valid`` is registered
beside its pin and goes nowhere else. The beat itself loads into the free slot
of the lease queue on every edge at which ``lease_ready`` is high, and the
queue counts it from the registered copy of ``lease_valid`` one cycle later,
taking the landed beat as held in the meantime. ``lease_ack_ready`` only
decides whether the output register keeps its word. The merge takes a word
whenever the spare register is empty, so its arbiter and the landing buffers
never see the pin, and the spare keeps the full rate of one acknowledgment a
cycle while the receiver is ready.

The last lookup counted by the snapshot is one issued at E7, whose response
reaches E10 at E14, so the fixed wait to E15 costs nothing. A protocol error
and a revoke or renew of an absent key pass the same stages without a write.

The engine runs one lease operation at a time in the order they reach the
bank, and it starts an operation only after the acknowledgment of the one
before has left the bank, so at most one acknowledgment waits in the bank.
The write issues five edges after the read (E3 and E8). The lease queue holds
two operations, which is the top's credit count.

Memories
========

Every memory is a ``fakeram_256x128`` behind ``hkc_sram``: one port, 256 words
of 128 bits, read data one cycle after the address, whole-word writes. A set is
one word in each macro.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Instance
     - Role
     - Word (one set)
   * - ``u_tag_0``
     - tag
     - Way 0 in bits 63:0, way 1 in bits 127:64.
   * - ``u_tag_1``
     - tag
     - Way 2 in bits 63:0, way 3 in bits 127:64.
   * - ``u_lease``
     - lease
     - Deadline of way *w* in bits ``[32w+31:32w]``.
   * - ``u_slab_0`` to ``u_slab_7``
     - value
     - Way *w* value bits 127:0 in ``u_slab_<2w>``, bits 255:128 in
       ``u_slab_<2w+1>``.
   * - ``u_slab_8``
     - check bits
     - Way *w* in bits ``[32w+31:32w]``. The check byte of lane *l* (value
       bits ``[64l+63:64l]``) is at ``[32w+8l+7:32w+8l]``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Tag word bits
     - Field
   * - 55:0
     - Stored tag, hash bits 63:8.
   * - 56
     - Valid.
   * - 61:57
     - Value length in bytes minus one.
   * - 63:62
     - Zero.

The stored value is the full FILL payload. The response masks the bytes at and
above the length after correction.

SEC-DED
-------

Each 64-bit lane of a value is protected by a (72,64) Hsiao code: codeword bits
0 to 63 are the data and bits 64 to 71 the check byte. Every column of the
parity-check matrix has odd weight, so a single-bit error gives an odd syndrome
equal to its column and is corrected, and any double error gives a non-zero
even syndrome. A non-zero syndrome that matches no column is reported as
uncorrectable. The exact matrix is defined by the RTL module
``hkc_secded_encode``, and the syndrome and correction modules and the
reference model use the same one. The engine encodes the four lanes between
E2 and E9 of a grant. A lookup computes the four syndromes at E8 and corrects
at E9.

Leases
======

Lease check
-----------

A way passes when ``$signed(deadline - T) > $signed({2'b0, guard})``, where
*T* is the bank's copy of the time base in the cycle its tag and lease macros
are read. The guard is a 30-bit unsigned value, so it is always positive in
the 32-bit comparison. The same check serves lookups, the replacement rule and
the sweep.

Replacement
-----------

A grant rewrites the key's own way if the key is present. Otherwise it takes
the lowest invalid way, then the lowest way whose lease fails, then the way
whose lease runs out first (smallest signed ``deadline - T``, lowest way on a
tie). The key that a grant evicts gets no acknowledgment. Its reads that were
issued before the write are covered by the grant's own acknowledgment, which
is released by the same rule as a revoke's.

Acknowledgment release
----------------------

Each bank counts the lookups it issues, served or not. When the engine issues
an operation's write, it stores the count beside the operation's
acknowledgment. An operation that writes nothing takes its snapshot at the
same edge, where its write would have issued. The bank also counts the
responses loaded into its output register. An acknowledgment leaves the bank
when that count has reached its snapshot, and no earlier than the cycle after
the last of those responses was loaded.

A response that has left the bank can still wait in the top's landing buffer
while the merge serves seven other banks. When an acknowledgment lands at the
top, it waits for every response of its bank, on either port, that landed at
least one cycle earlier and has not yet been loaded into its port output
register. A response that lands on the same edge as the acknowledgment is not
waited for. It cannot be one that the snapshot counted, because the bank
releases an acknowledgment only in the cycle after its last counted response.
No read that saw the lease therefore leaves the block after the
acknowledgment. A response and its acknowledgment can be sampled at the same
edge, which counts as in order. Every kind of operation waits, found or not,
because a key evicted by a grant can still have reads in flight.

Expiry sweep and the time base
------------------------------

A lease that runs out without a revoke leaves its way valid, and after 2^31
ticks the signed difference would turn positive and serve the old value again.
The engine therefore sweeps the sets: it reads set *p* (a pointer that runs
from 0 to 255 and wraps) and writes back the tag words with every valid way
whose lease fails made invalid. It writes nothing when no way has lapsed.

Sweep steps use issue slots that lookups leave free, one step after another.
Once 224 cycles have passed since the last completed step, the step is due
and its read and write go ahead of lookups. The engine runs either one lease
operation or one sweep step, never both, so their read-to-write intervals
never overlap and a sweep write can never put back a way that a revoke
removed or undo a grant. A lease operation takes the engine from a sweep step
that has not yet written, and the step is repeated at the same set. Sweep
steps run while an acknowledgment waits for release. That wait is at least
seven cycles and a due step needs six, so even a bank that receives lease
operations back to back completes a due step within 32 cycles. Completed
steps are therefore at most 256 cycles apart, and a full pass takes at most
256 x 256 = 65,536 cycles.

The time base must advance by less than 2^14 ticks per core cycle. A full
pass then covers less than 65,536 x 2^14 = 2^30 ticks, about 1.07 x 10^9. A
deadline is at most 2^29 ticks behind the time base when its beat is sent, so
at the moment a lease first fails, ``deadline - T`` is above -2^29, and by the
time the sweep has removed it the difference is still above -1.61 x 10^9,
clear of the wrap at -2^31 (-2.15 x 10^9).

Guard
-----

A served read must reach its receiver before its deadline. The time base that
the check uses is old by the time-base delay, and the read spends its
residency in the block after the check, so the guard must exceed both together.

The time-base delay is 2 cycles. The pin is registered at the top's south
port, again at the top's spine register, and a third time in the bank, so the
bank's copy in the cycle after edge *I* holds the value sampled at the pin at
*I* - 2.

The residency is counted from edge *I*, at which the read's tag and lease
macros take the address, to the edge at which its receiver samples it. The
fixed stages take 10 cycles (E4 to E14). A read can also wait, and every wait
after the check is behind the response queue, the landing buffers and the
merge:

- the bank's response queue holds at most 8 responses, counting reserved
  places for lookups between E4 and E9, so at most 7 are ahead of the read
- one response can be in the bank's output register and two in the top's
  landing buffer of the read's port
- a landing buffer entry at the head is granted by its port's round-robin
  merge within ``NUM_BANKS`` = 8 cycles, and a freed landing place is filled
  again within 4 cycles, which the 8-cycle wait hides.

At most 10 responses are ahead of the read, and each of them and the read
itself waits at most 8 cycles for the merge, so the residency is at most
10 + 11 x 8 = 98 cycles. Response ports have no ready, so nothing after the
merge can stall. The guard must therefore exceed 2 + 98 = 100 core cycles of
time-base advance, that is ``GUARD`` > 100 x (largest advance per core cycle).
With a time base that advances at most one tick per core cycle, ``GUARD``
must be at least 101. With a nanosecond time base it must be at least 84.
The bound grows with the response queue depth and with ``NUM_BANKS``.

Reset
=====

Domains
-------

``core_rst_n`` and ``ring_rst_n`` are asynchronous at the top's pins. Each
goes through an ``hkc_sync`` two-flop synchronizer in its own clock, and its
output, the synchronized reset, clears the port ready registers of that domain
(``lkp0_ready``, ``lkp1_ready`` and ``lease_ready`` for the core,
``ring_in_ready`` for the ring). No ready depends on a reset pin through logic
alone.

In each domain the synchronized reset feeds two pipelines of two registers.
Each bank copy is registered once at the centre, reaches its bank over one
cycle of spine wire and is registered again at the bank's own edge. The top's
own core logic is reached the same way. One register at the centre feeds a
second register for each unit of the top, which is placed beside that unit's
loads, so that no reset net spans the strip or joins the two bands. The top
ring node takes two register stages after the ring synchronizer. Every bank
and the top's logic behind the ports therefore enter and leave reset on the
same edge, two edges after the readies fall, and both ends of every credit
loop restart together. A ring node leaves reset dropping flits until it sees
the start mark of a message, so a message cut by the reset is never taken as
a new one.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Second-stage copy
     - Loads
   * - ``core_lookup_rst_n[p]``
     - Lookup ingress of port *p*.
   * - ``core_response_rst_n[b]``
     - Response landing buffers of bank *b*, in the north band.
   * - ``core_ack_rst_n[b]``
     - Acknowledgment landing buffer and hold counts of bank *b*, in the
       south band.
   * - ``core_merge_rst_n``
     - Both response merges and their port output registers.
   * - ``core_lease_rst_n``
     - Lease ingress and acknowledgment merge.
   * - ``core_control_rst_n``
     - MBIST sequencer and the ``mbist_done`` and ``mbist_fail`` registers.
   * - ``core_regs_rst_n``
     - Core side of the top ring node's crossings, at the west end.

Every flop is reset synchronously, because no ASAP7 scan flop has an
asynchronous reset. Data registers that are always written before they are
read get no reset. Nor do the MBIST stages along the strip, because each
follows a register that is reset with it, so they are flushed in the first
cycle of the reset.

Minimum lengths
---------------

A reset pulse keeps its length through the register stages behind the
synchronizer, so the length at the pin has to cover only the synchronizer and
the handshakes between the clocks. The synchronizer needs the low level at two
rising edges, because the first sample can go metastable and resolve high.

The handshakes clear themselves. After a reset of its side, every
``hkc_cdc_reg`` source keeps its request low and its word unchanged for 32 of
its own cycles, and it starts a new transfer only once it has seen the
acknowledge fall. The 32 cycles cover the other side's synchronizer even for a
clock ten times slower, so a transfer cut by the reset can deliver only the
word that was accepted, and its destination drops its acknowledge as soon as
the request is seen low. A request that reaches a destination in reset is
acknowledged without a capture. The word is lost, which is harmless for the
guard (it is sent again after a core reset) and for the counters and the
status (they are copied again), but it loses an MBIST start (section MBIST)
and the arming of an ECC injection. No reset length is therefore needed for
the handshakes, and two cycles suffice in either domain. The minimum at the
pins is set to **8 core cycles** for ``core_rst_n`` and **8 ring cycles** for
``ring_rst_n``, four times that.

After a ring reset the configuration crossings wait their 32 ring cycles
(128 ns) before they carry a new write to the core.

The two resets can come in any order, so at power-up the core can leave its
reset while the ring side still holds its power-up state, whose requests,
held words and pending flags can be anything. The core therefore holds both
sides of every crossing for 32 core cycles after its reset (``core_hold_n``
in each node's registers). The hold enters the ring clock through an
``hkc_sync`` and resets the ring side of every crossing and the flags that
feed it, so the ring side drops what it was sending, a pending MBIST start
and the arming of an injection included, and queues ``GUARD`` and
``ECC_INJECT`` again. The core captures nothing while it holds, and the ring
side's first transfer after the hold waits its 32 ring cycles, about 170 ns
after the core's release. A ring reset that starts by then clears whatever
the ring side queued in the meantime. The copies of the counters, ``BIST_FAIL``
and the MBIST status on the ring side are cleared by the hold as well.

After a core reset
------------------

The banks write all 256 tag words invalid, one per cycle and tag macros only,
before ``bank_ready`` rises. The top raises its readies once every bank is
ready. The core's copy of the guard resets to 2^30 - 1, so only a lease whose
deadline is more than 2^30 - 1 ticks ahead can pass. The hold after the core
reset makes every ring node send ``GUARD`` and ``ECC_INJECT`` to the core
again. The hold lasts 32 core cycles (27 ns) and reaches the ring side in
about 12 ns, the crossing then waits its 32 ring cycles (128 ns), and each
register takes one handshake of at most 35 ns, so the guard is back within
180 ns, before the clear ends (213 ns). The resend does not arm an ECC
injection. The counters restart at zero, and their ring-side copies read 0
until they are copied again.

A ring reset alone leaves the core running on its last copy. The ring nodes'
registers go to their reset values and are not sent to the core. The counters
keep counting in the core and are copied to the ring side again.

When the ring reset ends after the ring side has seen the hold, the ring
nodes send nothing and the core keeps the maximum guard. When it ends before,
the resend finds the ring nodes at their reset values and sends the maximum
guard. Either way only such far deadlines are served until the guard is
written again. The interface description (Ports and
registers, section Resets) gives the observable timing.

Clock-domain crossings
======================

Each crossing between the ring and the core is an ``hkc_cdc_reg``: one
register value with its address moves per four-phase handshake, with two-flop
synchronizers on the request and the acknowledge. A reset of either side in
mid-transfer leaves the other side with either the old or the new value. The
configuration crosses from ring to core when written or resent. The eight
counters and the MBIST status cross from core to ring in turn, about 35 ns
each, so a ring read of a counter is at most a few hundred nanoseconds old.
The MBIST start crosses like a configuration write. ``mbist_start`` enters
through its own ``hkc_sync``.

MBIST
=====

The sequencer at the top starts on a rising edge of the synchronized
``mbist_start`` while ``mbist_mode`` is 1, or on a ring write of 1 to bit 0 of
``MBIST_CONTROL``, and ignores a start while a run is going on. A ring write
that reaches the ring side during a core reset or its hold is lost and does
not start a run when the reset ends, so software must write
``MBIST_CONTROL`` once the readies have risen after a core reset. The sequencer runs four phases:

#. Drain. The top lowers the lookup and lease readies and waits until every
   accepted lookup has been answered and every lease operation acknowledged:
   all banks idle, the top's pipelines and buffers empty and the last
   acknowledgment accepted.
#. Run. All banks start ``hkc_bist`` together. Each drives one command a
   cycle to its twelve macros in parallel: March C- (10N) with a solid and
   then a checkerboard background, 5,120 commands, and compares the read
   data two cycles after each read command.
#. Clear. Each bank writes all its tag words invalid, as after a reset.
#. Done. ``mbist_done`` rises with ``mbist_fail``, the OR of the banks'
   fails, both held until the next start. The readies rise again.

The sequencer sits at the centre, and no path between it and the ends of the
strip is left to a single cycle. The synchronized ``mbist_start`` is
registered once more at the centre before its edge is detected, because its
synchronizer sits at the west pin. Each bank's start, done and fail pass one
register stage between the sequencer and the bank, one flop per bank and
signal, so every bank starts on the same edge and reports with the same delay.
The banks' idle flags take the same stage, and the top's empty flag, which
gathers the queues of both bands, is registered at the centre, so the drain
judges both a cycle or two late, which its eight settled cycles cover.
``mbist_done`` and ``mbist_fail`` take one more register on the way to their
pins at the east edge. At a start the pins fall on the same edge as the
readies. At the end the pins rise one edge before the readies, because the
sequencer keeps the ports closed for one more cycle. A run of an idle block
takes 5,414 core cycles from the start to ``mbist_done`` at the pin: the
drain, 5,120 commands and the read pipeline, 256 cycles of clear, and three
cycles for the start and result stages. The requirement is under 40,000.
The BIST compare taps the macro outputs with one small load per bit and adds
no gate to the tag compare path.

Each ``hkc_bist`` keeps a fail flag for each of its twelve macros. The bank
sends their OR to the top as its ``mbist_fail``, and the top shows the eight
flags in ``MBIST_STATUS`` and their OR at the pin. The twelve flags reach the
bank's ring node with every counter copy, where ``BIST_FAIL`` names the
failing macros, so a failing run names both the bank and the macro without
twelve more wires a bank along the strip.
A run with all 96 macros accessed every cycle is also the worst case for IR
drop.

Register ring
=============

The ring carries 16-bit flits on ``ring_clk`` from ``ring_in`` on the west
edge through the top node (node 8), bank 0 to bank 7, and out at
``ring_out`` on the east edge, with valid and ready on every hop. Each bank
learns its node number from its tied ``bank_id``. A node handles one message
at a time, so messages keep their order. Bit 15 of every flit marks the first
flit of a message, which lets every node find the start of a message after a
reset and abandon a message cut short. The flit format and the registers are
given in the interface description (Ports and registers, section Register
ring).

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - Clock
     - Port
     - Period
     - Modes
   * - core clock
     - ``core_clk``
     - 0.833 ns
     - func, mbist
   * - ring clock
     - ``ring_clk``
     - 4.0 ns, asynchronous to the core
     - func, mbist
   * - shift clock
     - ``core_clk`` and ``ring_clk``
     - 5.0 ns each
     - shift

The modes are ``func``, ``mbist`` (``mbist_mode`` at 1, same clocks) and
``shift`` (``scan_en`` at 1). Setup uncertainty is 25 ps and hold uncertainty
8 ps, with 5% early and late derates, in every mode. Setup is signed off at SS
(0.63 V, 100 C) and hold at every corner, FF included. The core and ring
clocks are asynchronous in every mode, and every path between them goes
through a synchronizer. ``mbist_mode`` is static (case analysis), and
``mbist_start``, ``mbist_done`` and ``mbist_fail`` get a maximum delay.

The clock enters at the west edge. The tree builder takes each bank's
``core_clk`` pin as a sink with the insertion delay of the bank's own tree
from its timing view (about 315 ps at SS), so it clocks the bank pins that
much ahead of the top's registers: the bank pins at 553 to 580 ps and the
top's registers at 854 to 900 ps at SS in the clock tree stage of run 36, whose
tree the final layout of run 39 keeps. The skew between the centre registers
and the banks' registers must stay within 120 ps at SS (45.8 ps at the clock
tree of run 39, ``flow/hkc_top/clock_skew.py``). From run 40 the clock stage
hangs the three spine gates higher on the tree, so that the spine registers
are clocked about 80 ps earlier. That read 142.6 ps of skew in run 41, which is
open. Flat timing of run 41 across both levels puts the top's registers at
637.6 to 777.0 ps and the banks' at 703.1 to 810.1 ps at SS. No shared trunk is built. Every sink shares the first nine levels of the
tree from the west pin, about 440 ps, and the 5% derates act on the rest, so
a path between the centre and a bank loses about a tenth of its unshared
latency at setup and at hold. Hold at FF into the
macro inputs is about 30 ps short on each of about 1,650 pins per bank, and
each takes one or two hold buffers (estimate, from the abstract SRAM model).

Floorplan
=========

The figures here are the first cut from the architecture. The outline is set
at RTL freeze from the measured cell area, and it never grows after that.

Bank
----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Size
   * - Macro
     - 16.72 x 84.0 um, pins on one long edge on M4, obstruction M1 to M4
   * - Bank
     - about 180 x 202 um
   * - Macro area
     - 12 x 1,404.5 = 16,854 um2
   * - Cell area
     - about 6,000 um2 for 36,000 cells

The macros stand in two rows of six columns, as three facing pairs: a mirrored
column with its pins east, a logic channel of about 24 um, and a column with
its pins west, so every macro's pins face a channel. The centre pair holds the
two tag macros in the north row, next to the request pins, and the lease and
check-bit macros in the south row, with the compare, the hit-vector register
and the lease check in the channel between them. Each way's two slab macros
face one outer channel.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Row
     - West pair
     - Centre pair
     - East pair
   * - North
     - ``u_slab_0``, ``u_slab_1`` (way 0)
     - ``u_tag_0``, ``u_tag_1``
     - ``u_slab_4``, ``u_slab_5`` (way 2)
   * - South
     - ``u_slab_2``, ``u_slab_3`` (way 1)
     - ``u_lease``, ``u_slab_8``
     - ``u_slab_6``, ``u_slab_7`` (way 3)

Across the bank the three pairs take 3 x (2 x 16.72 + 24) = 172 um of the
180 um width. Down the bank the two rows take 168 um of 202 um. The first cut
leaves 10 um at the north and south edges for pin access and a 14 um channel
between the rows.

The request, response and BIST pins, ``bank_ready``, ``bank_idle`` and
``core_clk`` are on the bank's north edge, above the centre channel. The lease,
acknowledgment and time-base pins are on the south edge. The ring and scan
inputs, ``ring_clk`` and ``ring_rst_n`` are on the west edge and the ring and
scan outputs on the east edge, all in the northern third.

Strip
-----

The top's outline is a strip of 8 banks, 7 channels of 10 um between them and
15 um at each end: 8 x 180 + 7 x 10 + 2 x 15 = 1,540 um wide. The first cut
had 70 um of north band, 202 um of banks and 36 um of south band. The routed
strip needed taller bands (see the outline at RTL freeze below).

The north band carries the request broadcast and eight 289-bit return buses
converging on the centre, where the lookup and response ports sit. The
busiest cut crosses about 1,400 wires. The south band carries the lease
broadcast, the acknowledgment merge and the time base from the centre of the
south edge. The channels between banks are plain, at most 12 um wide, and
carry only ring and scan wires. The top's own cells, its scan flops included,
sit in the bands.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Ports
   * - North
     - ``lkp0_*``, ``lkp1_*``, ``rsp0_*``, ``rsp1_*``, at the centre
   * - South
     - ``lease_*``, ``lease_ack_*``, ``time_base``, at the centre
   * - West
     - ``core_clk``, ``ring_clk``, ``core_rst_n``, ``ring_rst_n``,
       ``ring_in_*``, ``scan_en``, ``scan_in``, ``mbist_mode``,
       ``mbist_start``, and ``scan_in_top`` beside the bands
   * - East
     - ``ring_out_*``, ``scan_out``, ``mbist_done``, ``mbist_fail``, and
       ``scan_out_top`` beside the bands

Outline at RTL freeze
---------------------

The RTL was frozen at commit 3a591c5. The outlines below come from the
synthesized netlists of that RTL (``make bank-floorplan``, ``make
top-floorplan``), with every flop counted at the area of its scan twin, and
they are the outlines of the signed-off layouts.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Bank
     - Strip
   * - Synthesized cells
     - 28,613
     - 36,040 of the top's own
   * - Cell area, scan flops counted
     - 5,431 um2
     - 12,578 um2 after placement, in the bands
   * - Macro area
     - 12 x 1,404.5 = 16,854 um2
     - 8 banks of 35,475 um2
   * - Core area at 63% utilization
     - (16,854 + 5,431) / 0.63 = 35,379 um2
     - not sized by utilization
   * - Outline
     - 177.552 x 199.8 um (core 199.26 um high)
     - 1,523.232 x 356.13 um, a ratio of 4.28 to 1
   * - Derivation
     - height from the two macro rows and bands, width on the site grid
     - 8 x 177.552 + 7 x 10.368 + 2 x 15.12 wide, 56.16 + 199.8 + 100.17 high

The channels between banks come out at 10.368 um, under the 12 um limit,
because the bank pitch is snapped to 0.432 um so that the bank's M4 and M5
pin tracks line up with the top's. The bands are 100.17 um (north) and
56.16 um (south). At the centre of the strip 1,990 nets cross the north band
and 959 the south band, against 43.8 horizontal tracks per um on M2, M4 and
M6 together, so the bands use about 45% and 39% of their tracks. The first
cut of 70 and 36 um used 65% and 60%, and its detailed route did not close
(``runs/hkc_top_route.rst``). After the clock tree and repair, the routed bank is 67.5% full.

The bank's floorplan takes the frozen outline as fixed numbers
(``flow/hkc_bank/setup.tcl``) rather than sizing it from the cell area, so an
RTL change after freeze raises the utilization and never the outline. The
``BIST_FAIL`` register raised it to 63.1% at the floorplan.

Layers and power
----------------

Banks route M1 to M6, with rails on M1 and M2 and straps on M5 and M6. Their
supply pins are on M6. The top routes signals up to M7 and builds its grid on
M8 and M9, with M7 used only for via landings, fed at M9 points on a 50 um
grid for each rail. Long spine nets (the end banks' buses and both broadcasts)
are routed on M4 and M6 only.

The top's grid is built as follows (``flow/hkc_top/pdn.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 14 26 20 20 20

   * - Layer
     - Shapes
     - Where
     - Width (um)
     - Pitch a net (um)
   * - M1, M2
     - rails along the rows
     - bands
     - 0.018
     - 0.54
   * - M3
     - straps, north to south
     - bands only
     - 0.09
     - 5.4
   * - M8
     - straps, east to west
     - whole strip
     - 0.288
     - 5.0
   * - M9
     - straps, north to south, VDD and VSS 3.031 um apart
     - whole strip
     - 1.8
     - 6.062
   * - M9 pins
     - feed points of 1.8 x 1.8 um
     - whole strip
     - 1.8
     - 50 x 50

The rails join the M3 straps at every crossing, and each M3 strap climbs to
every M8 strap of its net in one stack of four rows of cuts. The M8 straps
join the M9 straps in arrays at the 114 nm cut pitch. The banks' M6 pins join
each M9 strap that crosses them through single cuts 128 nm apart on V6, V7
and V8, across the whole strap width, so that every M7 and M8 piece is one cut
wide, and the bar-cut via rules are not used, because their cuts stand 34 nm
apart where V6 needs 45 nm. The M9 pitch is a 31st of the bank pitch, so every
bank has the same straps over it, with its VDD and VSS straps either side of
its centre line, and M9 is as wide as its 1 um spacing rule leaves room for.

The M3 straps are there because the north and south ports are M5 pins 0.5 um
deep, which cover the two rails nearest each edge, so no stack can reach those
rails where the ports stand. Through M3 they are fed from the rails beside
them. The M3 straps also take the place of a stack on every rail, so the M4
and M6 tracks above the rails stay free for the spine. Each stack blocks
about seven M4 tracks and six M6 tracks over 0.09 um. The bank row and its
halos are kept free of M3, where the straps would feed nothing and block the
channel wires.

The feed points of each rail stand on the strap of the net nearest
x = 7.5 + 50i um, every 50 um along it: ``VDD`` at y = 25 + 50j um and ``VSS``
at y = 50 + 50j um. These points are the block's supply pins. The bank's LEF
gives each M6 supply strap as pieces centred on the bank's own M5 straps,
because static drop analysis attaches a block's current at the centre of each
pin shape, and the bank draws it along the whole strap.

Static IR drop is limited to 3% per rail, shared as 1% in the bank and 2% at
the top, because the drops of the two levels add. Each macro is taken as
drawing 4 mW, as if accessed every cycle, which is 48 mW per bank and 384 mW
for the block on top of the logic.

Scan
====

Every flop is a scan flop, and every clock gate (``hkc_icg``) takes
``scan_en`` on its SE pin. Core and ring flops are on separate chains, and a
chain holds at most 800 flops.

The chains through the banks are K core chains on ``core_clk`` and R ring
chains on ``ring_clk``, on ``scan_in`` and ``scan_out``. They are joined as the
RTL joins the banks: ``scan_in[c]`` feeds bank 0's ``scan_in[c]``, each bank's
``scan_out[c]`` feeds the next bank's ``scan_in[c]``, and bank 7's
``scan_out[c]`` drives ``scan_out[c]``. They take no top flop, so each crosses
every channel on one short wire between facing pins. The bank has K + R scan
inputs on its west edge and outputs on its east edge, and it carries one
segment of every chain. K = 126 and R = 6 were set from the first synthesis,
with 10% headroom over all core and ring flops, as
K = ceil(1.1 x core flops / 800) and R = ceil(1.1 x ring flops / 800). The
bank is frozen with these counts, and through eight banks the chains hold 576
to 584 core flops and 672 to 680 ring flops.

The top's own flops are on chains of their own, Kt core chains and Rt ring
chains on ``scan_in_top`` and ``scan_out_top``. Each of these chains stays in
one band, with its input on the west edge and its output on the east edge
beside that band. The stitch cuts the flops of one clock in one band into as
many lanes of equal count by height as that band has chains, and takes each
lane west to east, so no chain doubles back along the strip or leaves its band.
Lanes suit the placement, because the top's flops fill each band evenly from
its bottom rows to its top rows, while along the strip they gather within about
250 um of the centre. Lanes of equal count are therefore also of nearly equal
height (3 to 6 um in the north band, apart from its lowest and highest lanes,
where the rows thin out), and a chain steps up and down only within its lane.
The counts are set per band with 10% headroom from the placed top of run 32
(14,242 core flops in the north band and 3,883 in the south band):
Kt = ceil(1.1 x 14,242 / 800) + ceil(1.1 x 3,883 / 800) = 20 + 6 = 26.
The 187 ring flops need one chain in each band, so Rt = 2. The south band's
chains come first in each clock's range of ``scan_in_top``.

No chain ends on the first stage of a synchronizer (a flop whose data comes
only from another clock or an asynchronous pin), because its last flop drives
a port, which the crossings check counts as a second load of that stage.

Sizes and margins
=================

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Figure
     - Derivation
     - Margin
   * - Bank utilization
     - (16,854 + 6,000) / (180 x 202) = 22,854 / 36,360
     - 62.9% against 63%
   * - Strip
     - 1,523.232 x 356.13 um = 0.542 mm2
     - ratio 4.28 to 1
   * - Channels between banks
     - 10 um
     - 2 um under the 12 um limit
   * - North band tracks
     - 100 um / 48 nm on M4 plus 100 um / 64 nm on M6 = about 3,650 tracks
     - 1,990 wires at the centre use about 55%
   * - Spine wire, end bank
     - 700 um on M4 and M6 at about 0.5 ps/um = 350 ps, plus clock to
       output, setup, 120 ps skew, 25 ps uncertainty and 5% derate, about
       575 ps
     - about 250 ps under 833 ps (on M2 at 0.88 ps/um it fails)
   * - Lookup latency
     - 14 edges for every bank
     - none, fixed by the requirements
   * - Revoke to acknowledgment
     - 18 edges, the bank's acknowledgment held at least seven cycles after
       its write
     - none, fixed by the requirements
   * - MBIST
     - 5,120 commands + 256 clear + drain and stages = 5,414 cycles
     - 7 times under 40,000
   * - Scan chains through the banks
     - 8 x 73 = 584 core flops and 8 x 85 = 680 ring flops a chain
     - 27% and 15% under 800 flops per chain
   * - Scan chains of the top's flops
     - Kt = ceil(1.1 x 14,242 / 800) + ceil(1.1 x 3,883 / 800) = 26, about
       713 and 647 flops a chain
     - 11% and 19% under 800 flops per chain
   * - Guard
     - 2 + 98 = 100 core cycles of time-base advance
     - set by the user above this
   * - Sweep pass
     - 256 x 256 = 65,536 cycles, under 2^30 ticks
     - 0.54 x 10^9 ticks to the wrap

Figures that rest on the abstract SRAM model (its size, pin positions, read
time and power) are estimates: the macro and bank sizes, the utilization, the
tag and slab stage times, the hold shortfall at the macro pins, the macro
power and the IR drop. The spine wire delay per micrometre is also an estimate
until the routed top gives the real figure.

Protocol models
===============

The lease protocol and the bank pipeline are checked by two Murphi models at
the smallest size at which requests collide, run by ``make model``. The
message model covers the lease channel, the acknowledgment release and the
reads of one key. The pipeline model follows the bank cycle by cycle with the
issue arbiter, the engine, the sweep and the response path, using only the
stalls and bypasses given here. They check ownership, data, order and
deadlock.

Both models take these rules from the design:

- The engine's read and write take the issue slot ahead of lookups.
- An operation that writes nothing takes its snapshot where its write would
  have issued.
- When a GRANT is followed by a beat that does not pair with it, the GRANT's
  protocol error goes to its bank first, and the other beat follows as an
  operation of its own.
- A response and its acknowledgment sampled at the same edge are in order.

The models differ from the RTL in two places. The pipeline model issues the
engine's write three edges after its read, where the RTL takes five. The
message model lets the engine start the next operation while up to two
acknowledgments wait in order, each with its own snapshot, which includes the
RTL's rule of one.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - Result
     - States, or the failing case
   * - ``lease_messages``
     - pass
     - 13.1 million
   * - ``bank_pipeline``
     - pass
     - 4.3 million
   * - ``bank_pipeline_sweep_overlap``
     - counterexample, as expected
     - the revoked key is restored by the sweep write-back
   * - ``*_no_bank_hold``, ``*_no_top_hold``
     - counterexample, as expected
     - the acknowledgment leaves ahead of a read that saw the lease
