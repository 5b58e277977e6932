=================
Integration notes
=================

rokycany-hkc is delivered as one hard block, ``hkc_top``, with the eight bank
partitions inside it. It sits in a strip of about 1,540 x 308 um between the
packet pipeline on the north side and the transport engine on the south side.
These notes tell you how to connect it, bring it up and keep its lease
guarantees. The ports and the behaviour seen at them are defined in the
interface description (Ports and registers), and the design in the
specification.

Instantiation
=============

Instantiate ``hkc_top`` with its default ``NUM_BANKS`` of 8. The hand-off
views are the GDS, LEF, Liberty (one file per corner), the netlist, SPEF and
SDC. Inside the block the banks are named ``u_bank_0`` to ``u_bank_7``.

Tie ``scan_en`` to 0 and ``mbist_mode`` to a static level outside test. The
response ports have no ready, so the packet pipeline must take a response in
every cycle in which ``rsp0_valid`` or ``rsp1_valid`` is high, and it must
keep the request tags of its outstanding lookups on one port distinct if it
needs to tell the responses apart.

Each lookup port takes one request per cycle when every run of eight
consecutive lookups on that port goes to eight different banks. With
uniformly random keys expect slightly less, about 0.998 per cycle, because a
backlog in one bank's response path stalls the port for a while.

Every input is characterized as driven by a ``BUFx4_ASAP7_75t_L`` and every
output as loading 5 fF.

Port budgets
============

.. list-table::
   :header-rows: 1
   :widths: 12 48 14 26

   * - Edge
     - Ports
     - Clock
     - Input and output delay
   * - North
     - ``lkp0_*``, ``lkp1_*``, ``rsp0_*``, ``rsp1_*``
     - core
     - 333 ps
   * - South
     - ``lease_*``, ``lease_ack_*``, ``time_base``
     - core
     - 417 ps
   * - West, east
     - ``ring_in_*``, ``ring_out_*``
     - ring
     - 1.6 ns
   * - West, east
     - ``scan_in``, ``scan_out``
     - shift
     - 2.0 ns (40% of the 5 ns shift period)
   * - West
     - ``mbist_mode``
     - static
     - case analysis
   * - West, east
     - ``mbist_start``, ``mbist_done``, ``mbist_fail``
     - none
     - maximum delay only

The delays count from the mean arrival of the clock at the block's port
registers, not from the clock pin on the west edge. The reference clock for
the budgets therefore carries the insertion delay of the port registers at
each corner. The block publishes that latency per corner and caps it, so that
you can balance your own clock tree to it. The figures below are the mean
arrival at the port registers in the top's whole sign-off run on the layout
of commit 98c3f1f, which is not signed off yet, so they can still move.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Clock latency to the port registers
     - SS
     - TT
     - FF
   * - ``core_clk``, north and south ports
     - 769 ps
     - 625 ps
     - 550 ps
   * - ``ring_clk``, ring ports
     - 598 ps
     - 495 ps
     - 441 ps

Clocks
======

``core_clk`` runs at 0.833 ns and ``ring_clk`` at 4.0 ns, asynchronous to each
other. In the shift mode both run at 5.0 ns. Both clocks must run while their
resets are held, because every flop in the block is reset synchronously.

Reset
=====

Hold ``core_rst_n`` low for at least 8 ``core_clk`` cycles and ``ring_rst_n``
for at least 8 ``ring_clk`` cycles, with both clocks running. The two may be
asserted and released in any order. At power-up, assert both, then release
them and wait for the lookup and lease readies to rise, about 265 core cycles
after the core reset is released.

Each reset alone leaves the other domain running. After a core reset alone
the block restores its guard from the ring nodes by itself, within the
post-reset clear. After a ring reset alone the block goes on serving with the
guard it had, but the ring registers read their reset values, so write
``GUARD`` again. After both resets, or at power-up, nothing is served until
you write ``GUARD``.

You must stop the lookups and the lease channel for neither reset, but every
operation accepted before a reset may go unanswered, and every lease held in
the cache is lost without an acknowledgment when the core is reset. This is
safe for the store, because a lost lease is no longer served.

MBIST
=====

To run MBIST from the pins:

#. Set ``mbist_mode`` to 1.
#. Raise ``mbist_start`` and hold it for at least 2 core cycles. The block
   lowers its lookup and lease readies.
#. Keep taking acknowledgments on ``lease_ack``, because the block finishes
   every accepted operation before it tests the memories.
#. Wait for ``mbist_done``, 5,411 core cycles on an idle block, then read
   ``mbist_fail``. ``MBIST_STATUS`` on the ring also gives the failing banks.
   The readies rise one cycle after ``mbist_done``.
#. Lower ``mbist_start`` and set ``mbist_mode`` back to 0.

Writing 1 to bit 0 of the top node's ``MBIST_CONTROL`` register starts the
same run. Write it only after the core reset has ended, because a write that
reaches the core during the reset is lost and no run starts afterwards. After a run the cache is empty and every lease it held is gone, so
the transport engine must grant again the keys it wants served.

Register ring
=============

The ring enters on the west edge and leaves on the east edge. Connect
``ring_in`` to the upstream node of the chip's register ring and ``ring_out``
to the downstream one. Each message is three 16-bit flits, and every write or
read is answered by a RESPONSE message that travels on to ``ring_out``. Bank
nodes are numbers 0 to 7, and the top node is number 8.

Program ``GUARD`` in every bank node before the transport engine grants any
lease, and wait until the RESPONSE of each write has left ``ring_out`` and 64
more ring cycles have passed. Until then the guard is at its maximum and no
read is served. The guard must exceed the time-base advance over 100 core
cycles, as derived in the specification (section Guard). For a time base
that advances at most one tick per core cycle, write at least 101.

For example, writing 128 to ``GUARD`` of bank 3 is the flits 0x8601, 0x0080,
0x0000, and the node answers with 0xC601, 0x0080, 0x0000.

Time base
=========

Drive ``time_base`` from the chip's time base in the core clock domain. It must
never step back, and it must advance by less than 2^14 ticks per core cycle.
The block compares deadlines against it modulo 2^32, and its expiry sweep
relies on that limit to remove every lapsed lease before the comparison
wraps.

Lease protocol
==============

The transport engine must keep to these rules:

- Send a grant as a GRANT beat directly followed by its FILL beat, with the
  same object ID and sequence and a length of 1 to 32 bytes. Any other
  sequence is acknowledged as PROTOCOL_ERROR, and a GRANT waits for the next
  beat without a time limit.
- Give every GRANT and RENEW a deadline between 2^29 ticks behind and
  2^31 - 1 ahead of ``time_base``.
- Use sequence numbers that let you match each acknowledgment to its
  operation. The acknowledgments of one bank come back in channel order, but
  those of different banks can overtake each other.
- Let the primary write a key only after its REVOKED or NOT_PRESENT
  acknowledgment, or once ``time_base`` has reached the deadline. An
  acknowledgment leaves only after every read that saw the lease has left the
  block.
- After a RENEW that shortens a lease, treat the old deadline as valid until
  RENEWED has arrived.
- Take acknowledgments promptly. While ``lease_ack_ready`` is low the banks'
  acknowledgment buffers fill and ``lease_ready`` falls.

A grant can evict another key of the same set without telling you. The
evicted key is no longer served, and a later REVOKE of it is answered
NOT_PRESENT.

Layers and power
================

The block uses M1 to M7 for signals. Banks route M1 to M6 and the top up to
M7. The top's power grid is on M8 and M9, and its supply pins, ``VDD`` and
``VSS``, are on M9, to be fed at points on a 50 um grid for each rail. Keep
your own M7 routing off the block's area and connect the chip's grid to the
M9 pins.

The block's static IR drop is held to 2% in the top's grid and 1% in each
bank, measured from its M9 pins, with every macro taken as drawing 4 mW. The
chip grid above the pins must fit the rest of the chip's budget. The power
figures rest on the abstract SRAM model and are estimates.

Scan
====

The block has 132 scan chains. ``scan_in[125:0]`` and ``scan_out[125:0]``
are core chains shifted on ``core_clk``, and bits 131:126 are ring chains
shifted on ``ring_clk``. Each chain holds at most 800 flops. The number of chains is
set from synthesis and will be confirmed with the netlist.
