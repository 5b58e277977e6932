=================
Integration guide
=================

``hkc_top`` is the hot-key lease read cache, delivered as one hard block with
its eight ``hkc_bank`` partitions inside (``u_bank_0`` to ``u_bank_7``, west to
east). It sits in a strip between the packet pipeline on its north side and
the transport engine on its south side, with the register ring entering on the
west edge and leaving on the east edge. This guide tells you how to place,
power, clock and connect it, how to bring it up, and how to build its views.
The behaviour at the ports is defined in the interface description (Ports and
registers), and the design behind it in the specification.

The figures below come from the final layouts of run 76, the layout of
release 1.5 (built by commit ``2123178``), where no other run is named.
Timing and power figures rest on the abstract SRAM models and are
estimates.

Outline and pins
================

The block is 1,523.232 x 356.13 um, with its origin at the south-west corner
(specification, section Outline at RTL freeze). Its pins are 24 nm wide and
0.5 um deep, on M5 along the north and south edges and on M4 along the west
and east edges. The table gives their places along each edge, from the
abstract that ``make handoff`` wrote (run record Views of the strip).

.. list-table::
   :header-rows: 1
   :widths: 10 34 8 8 20 20

   * - Edge
     - Pins
     - Dir
     - Layer
     - From (um)
     - To (um)
   * - North
     - ``rsp0_data``, ``rsp0_valid``
     - out
     - M5
     - x = 661.164
     - x = 730.284
   * - North
     - ``lkp0_ready``, ``lkp0_valid``, ``lkp0_data``
     - both
     - M5
     - x = 730.524
     - x = 761.484
   * - North
     - ``lkp1_ready``, ``lkp1_valid``, ``lkp1_data``
     - both
     - M5
     - x = 761.724
     - x = 792.684
   * - North
     - ``rsp1_valid``, ``rsp1_data``
     - out
     - M5
     - x = 792.924
     - x = 862.044
   * - South
     - ``time_base``
     - in
     - M5
     - x = 703.644
     - x = 711.084
   * - South
     - ``lease_ready``, ``lease_valid``, ``lease_data``
     - both
     - M5
     - x = 711.324
     - x = 796.044
   * - South
     - ``lease_ack_ready``, ``lease_ack_valid``, ``lease_ack_data``
     - both
     - M5
     - x = 796.284
     - x = 819.564
   * - West
     - ``ring_in_data``, ``ring_in_ready``, ``ring_in_valid``
     - both
     - M4
     - y = 189.804
     - y = 191.532
   * - West
     - ``scan_in``, ``scan_en``
     - in
     - M4
     - y = 191.628
     - y = 252.204
   * - West
     - ``mbist_start``, ``mbist_mode``, ``ring_rst_n``, ``core_rst_n``,
       ``ring_clk``, ``core_clk``
     - in
     - M4
     - y = 301.308
     - y = 306.108
   * - East
     - ``ring_out_data``, ``ring_out_ready``, ``ring_out_valid``
     - both
     - M4
     - y = 189.420
     - y = 191.052
   * - East
     - ``scan_out``
     - out
     - M4
     - y = 191.148
     - y = 203.724
   * - East
     - ``mbist_fail``, ``mbist_done``
     - out
     - M4
     - y = 301.308
     - y = 302.268

Each pin's exact place is in ``build/handoff/pins.tsv``. Place the packet
pipeline's ports opposite the centre of the north edge and the transport
engine's opposite the centre of the south edge, because the block's port
registers sit there and its budgets leave the rest of the cycle to your wires.

Layers and keep-outs
====================

The block routes signals on M1 to M7. The banks use M1 to M6, and the top
uses up to M7 for signals and via landings. Its power grid is on M8 and M9.
The abstract obstructs M1 to M7 over the whole block and has no obstruction on
M8 or M9, where only the supply pins are drawn. Route nothing of your own over
the block. The grid also has M8 straps that the abstract does not show, and
it is being redesigned with M8 and M9 over the whole strip.

The outermost standard-cell rails lie on the north edge (``VDD``) and the south
edge (``VSS``), and their via stacks up to M9 reach 0.04 um past the edge. The
abstract's obstructions and supply pins therefore span y = -0.04 to 356.17 um.
Keep at least 0.04 um plus the layer's spacing between those edges and any
shape of yours on M1 to M9. The west and east edges have no overhang.

Supply pins and feed points
===========================

``VDD`` and ``VSS`` are on M9 as 251 vertical straps each, 1.8 um wide and
running the full height of the block. ``VDD`` straps are centred at
x = 5.388 + 6.062k um and ``VSS`` straps at x = 2.357 + 6.062k um, for k = 0 to
250, so the two nets alternate every 3.031 um and each bank has the same
straps over it. The block's supply pins are 1.8 um squares on these straps,
one for each point of a 50 um feed grid a rail: ``VDD`` at y = 25 + 50j um and
``VSS`` at y = 50 + 50j um, for j = 0 to 6, each on the strap nearest
x = 7.5 + 50i um, for i = 0 to 30 (217 pins a rail). Feed each rail at its pins
(specification, section Layers and power). M8 carries 0.288 um straps every
5 um a net, under the M9 straps, and no signal.

Static IR drop is limited to 3% a rail, 1% in each bank and 2% in the top's
grid, with every macro taken as drawing 4 mW. On the layout of release 1.5 (run 76) the bank reads 0.41% (VDD) and 0.50% (VSS)
and the top 1.82% (VDD) and 1.71% (VSS), within their shares (run record Release 1.5). These figures rest on the abstract SRAM
models and are estimates.

The bank's LEF gives each M6 supply strap as pieces centred on the bank's own
M5 straps, 5.4 um apart. Static drop tools attach a block's current at the
centre of each pin shape, so the pieces spread it along the straps as the bank
draws it. Keep the pieces if you rewrite the LEF.

Clocks and latency
==================

``core_clk`` runs at 0.833 ns and ``ring_clk`` at 4.0 ns, asynchronous to each
other. In the shift mode both run at 5.0 ns. Both clocks enter on the west
edge and must run while their resets are held, because every flop in the
block is reset synchronously.

The port budgets count from the mean clock arrival at the block's own
registers, not from the clock pin. Balance your clock tree so that the
registers that drive and take the block's ports are clocked this much after
the clock reaches the block's pin:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Mean latency from the clock pin
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 774.6 ps
     - 634.4 ps
     - 561.1 ps
   * - ``ring_clk``
     - 591.5 ps
     - 479.2 ps
     - 420.9 ps

These come from ``make handoff`` on the layout of run 76, the layout of
release 1.5 (run record Views of the strip), with the pin driven by an ideal
edge and the wires of OpenROAD's extraction, which sign-off runs. Flat timing
of the same layout across both levels puts the top's registers at 673.7 to
818.3 ps at SS (mean 781.8 ps) and 493.7 to 593.2 ps at FF, and the banks'
registers at 740.7 to 858.1 ps at SS. Run 48, the layout of release 1.0, gave
751.4 ps at SS for ``core_clk``.

The block's sign-off counts each budget from one register near the mean, with
the 5% derate on that register's whole tree. Timed at the mean latency above,
the Liberty view therefore gives up to 58 ps more setup slack and 44 ps more
hold slack at SS at the inputs than the block's own sign-off (run record Views
of the strip). The sign-off frame is the one to meet unless your timing
credits the clock path that your registers share with the block's.

Port budgets
============

The block is signed off with every input driven by a ``BUFx4_ASAP7_75t_L``
and every output loading 5 fF. The delays below are what your side may use, counted
from the mean latency above. The last two columns give the worst slack that the
block leaves at its side in flat timing of both levels on run 76, the layout
of release 1.5 (run record Views of the strip).

.. list-table::
   :header-rows: 1
   :widths: 28 12 20 20 20

   * - Ports
     - Clock
     - Input and output delay
     - Setup slack at SS
     - Hold slack at FF
   * - ``lkp0_*``, ``lkp1_*`` (north inputs)
     - core
     - 333 ps
     - 65.2 ps
     - 13.7 ps
   * - ``rsp0_*``, ``rsp1_*``, ``lkpN_ready`` (north outputs)
     - core
     - 333 ps
     - 89.7 ps
     - 29.3 ps
   * - ``lease_*``, ``lease_ack_ready``, ``time_base`` (south inputs)
     - core
     - 417 ps
     - 5.3 ps
     - 1.5 ps
   * - ``lease_ready``, ``lease_ack_*`` (south outputs)
     - core
     - 417 ps
     - 74.6 ps
     - 36.3 ps
   * - ``ring_in_*``, ``ring_out_*``
     - ring
     - 1.6 ns
     - 1,571.9 ps
     - 32.5 ps
   * - ``scan_in[125:0]`` in func and mbist
     - core
     - 333 ps
     - 14.7 ps
     - 6.3 ps
   * - ``scan_out[125:0]`` in func and mbist
     - core
     - 200 ps
     - 74.4 ps
     - 74.7 ps
   * - ``scan_in[131:126]``, ``scan_out[131:126]`` in func and mbist
     - ring
     - 1.6 ns
     - 1,334.9 ps
     - 26.5 ps
   * - every data and scan port in shift
     - shift
     - 2.0 ns, 40% of the 5 ns period
     - not compared
     - not compared
   * - ``core_rst_n``, ``ring_rst_n``, ``mbist_start``
     - none
     - at most 833 ps from the pin to the synchronizer, no hold check
     - 452.4 ps
     - none
   * - ``mbist_done``, ``mbist_fail``
     - none
     - at most 833 ps from the register to the pin, no hold check
     - 241.2 ps
     - none
   * - ``mbist_mode``, ``scan_en``
     - static
     - held by case analysis
     - none
     - none

In flat timing of run 76 the inputs keep little margin: 5.3 ps of setup at
the south inputs (``lease_data[247]``) and 14.7 ps at the core scan inputs at
SS, and 1.5 ps of hold at the south inputs (``time_base[31]``) and 6.3 ps at
the core scan inputs at FF, so give them the most margin you can. A ``core_clk`` scan output leaves 200 ps outside in
the functional modes, for a register of the chip's test logic beside the pin,
because the core chains end in the east bank late in the cycle.

The Liberty view is wrong for the resets, ``mbist_start``, ``mbist_done`` and
``mbist_fail``. Their bounds ignore clock latency, which the view folds into
their arcs, so it shows the inputs 735 ps better and the outputs 837 ps worse
than they are at SS. Time those pins against the bounds above, from the
block's SDC.

Bank port budgets
-----------------

Every bank copy is signed off with one set of port budgets
(``signoff/hkc_bank.toml``), counted from the mean clock arrival at the copy's
own registers. A set holds when the top's flat timing uses no more than the
late budget and no less than the early one at every copy. The worst use over
the eight copies in flat timing of run 76 (``make budget-check``, mode func,
in ps):

.. list-table::
   :header-rows: 1

   * - Ports
     - Late budget
     - Late use at SS
     - Early budget
     - Early use at SS
     - Early use at FF
   * - north inputs (``req*``, ``core_rst_n``)
     - 550
     - 564.8 (bank 7)
     - 0
     - 39.9
     - 25.1
   * - north outputs (``rsp*``, ``mbist_*``, ``bank_ready``, ``bank_idle``)
     - 550
     - 539.3
     - 0
     - -9.6 (bank 4)
     - -15.7 (bank 4)
   * - south inputs (``lop_*``, ``time_base``)
     - 550
     - 583.2 (bank 7)
     - 0
     - -3.2 (bank 3)
     - -0.6 (bank 3)
   * - south outputs (``ack_*``)
     - 550
     - 478.3 (bank 7)
     - 0
     - 5.2
     - -26.4 (bank 5)
   * - ring inputs
     - 2,000
     - 1,692.2
     - 0
     - 3.1
     - -12.5 (bank 7)
   * - ring outputs
     - 2,000
     - 1,800.6
     - 0
     - 57.4
     - 14.8
   * - scan inputs
     - 333
     - 1,817.3 (bank 0, a ring chain)
     - 0
     - -26.2 (bank 0)
     - -15.1 (bank 0)
   * - scan outputs
     - 333
     - 1,786.0 (bank 7, a ring chain)
     - 0
     - 49.0
     - 20.7

The set does not hold (64 lines over budget in all modes). The end banks'
spine inputs take up to 583.2 ps of their 550 (``lop_data[315]`` at bank 7),
the scan ports of the six ring chains (``scan_in[131:126]``,
``scan_out[131:126]``) are budgeted as core ports although the top gives them
the ring budget, the core chains' hops between banks take more than the
333 ps that each side is given in the functional modes, and the early use
falls up to 26.4 ps below zero at bank 5's south outputs at FF
(``ack_data[92]``) and 26.2 ps at bank 0's scan inputs (``scan_in[10]`` at
SS).

``make budget-windows`` sets the final bank's own slack at each port against
that use, bus by bus. Four new splits were built from it and are recorded in
the run record Bank port budgets, split again. A chain hop between two banks
can take more than a core cycle, because a chain's first and last flops can
lie far inside the banks, so the scan ports need their setup check dropped in
the functional modes, where scan_en is low. The lease data's early budget must
serve SS, where the centre banks take it early, and FF, where the bank holds it
least, with one number. None of the splits gave a bank and a top that close
together yet, so the budgets above are still the signed-off ones.

Connecting the ports
====================

Instantiate ``hkc_top`` with its default ``NUM_BANKS`` of 8. Tie ``scan_en``
to 0 and ``mbist_mode`` to a static level outside test.

The response ports have no ready, so the packet pipeline must take a response
in every cycle in which ``rsp0_valid`` or ``rsp1_valid`` is high. A lookup is
answered only on the response port of its own lookup port. Keep the request
tags of your outstanding lookups on one port distinct if you need to tell
their responses apart. Each lookup port takes one request per cycle when every
run of ``NUM_BANKS`` consecutive lookups on that port goes to ``NUM_BANKS``
different banks.
With uniformly random keys expect about 0.998 per cycle (specification,
section Lookup rate).

The transport engine must keep to the lease rules of the interface description
(section Lease operations). The ones that most often trip an integration are
these:

- Send a grant as a GRANT beat directly followed by its FILL beat, with the
  same object ID and sequence. A GRANT waits for its FILL without a time limit.
- Give every GRANT and RENEW a deadline between 2^29 ticks behind and
  2^31 - 1 ticks ahead of ``time_base``.
- Match acknowledgments to operations by sequence number. One bank answers in
  channel order, but the acknowledgments of different banks can overtake each
  other.
- Let the primary write a key only after its REVOKED or NOT_PRESENT
  acknowledgment, or once ``time_base`` has reached the deadline.
- Take acknowledgments promptly. While ``lease_ack_ready`` is low the banks'
  acknowledgment buffers fill and ``lease_ready`` falls.

Drive ``time_base`` from the chip's time base in the ``core_clk`` domain. It
must never step back and must advance by less than 2^14 ticks per core cycle,
because the expiry sweep relies on that limit to remove every lapsed lease
before the deadline comparison wraps.

Register ring
=============

Connect ``ring_in`` to the upstream node of the chip's register ring and
``ring_out`` to the downstream one. Flits are 16 bits with valid and ready on
every hop, and a message is three flits. The message passes the top node
(node 8) and then bank 0 to bank 7. A node answers a WRITE or READ to its own
number with a RESPONSE that goes on to ``ring_out``, and passes every other
message unchanged. The flit format is in the interface description (section
Register ring).

.. list-table::
   :header-rows: 1
   :widths: 16 10 20 10 44

   * - Node
     - Address
     - Register
     - Access
     - Use
   * - 0 to 7
     - 0x01
     - ``GUARD``
     - RW
     - Lease guard in time-base ticks. Resets to 0x3FFFFFFF, which serves
       nothing.
   * - 0 to 7
     - 0x02
     - ``ECC_INJECT``
     - RW
     - Test injection of codeword bits into the next grant.
   * - 0 to 7
     - 0x03
     - ``BIST_FAIL``
     - RO
     - The macros of this bank that failed the last MBIST run.
   * - 0 to 7
     - 0x08 to 0x0f
     - counters
     - RO
     - Lookups, hits, misses, expiries, ECC results, grants and revokes.
   * - 8
     - 0x01
     - ``MBIST_CONTROL``
     - WO
     - Writing 1 to bit 0 starts MBIST.
   * - 8
     - 0x02
     - ``MBIST_STATUS``
     - RO
     - Done, fail, running, and the fail of each bank.

Program ``GUARD`` in every bank node before the transport engine grants any
lease. A write reaches the core within 64 ring cycles after the first flit of
its RESPONSE leaves ``ring_out``, so wait that long before you rely on it. The
guard must exceed the time-base advance over 100 core cycles (specification,
section Guard). For a time base that advances at most one tick per core cycle,
write at least 101.

For example, writing 128 to ``GUARD`` of bank 3 is the flits 0x8601, 0x0080
and 0x0000, and the node answers with 0xC601, 0x0080 and 0x0000.

Reset
=====

Both reset pins are asynchronous and active low, and each is synchronized in
its own clock. Hold ``core_rst_n`` low for at least 8 ``core_clk`` cycles and
``ring_rst_n`` for at least 8 ``ring_clk`` cycles, with both clocks running.
The two can be asserted and released in any order.

At power-up:

#. Start both clocks.
#. Assert both resets for at least 8 cycles of their clocks, in any order.
   If ``ring_rst_n`` falls after ``core_rst_n`` has risen, let it fall within
   140 ns of that rise.
#. Release them. ``ring_in_ready`` rises 4 ring edges after the ring
   synchronizer sees the release.
#. Wait for ``lkp0_ready``, ``lkp1_ready`` and ``lease_ready``. They rise 262
   core edges after the core synchronizer sees the release, once every tag is
   cleared.
#. Write ``GUARD`` in every bank node and wait for it to reach the core, as in
   Register ring. Until then nothing is served.

A core reset alone clears the cache, and every lease that it held is lost
without an acknowledgment. The block then restores its guard from the ring
nodes by itself, within 180 ns of the release and before the clear ends. A
ring reset alone leaves the core serving with the guard it had, but the ring
registers read their reset values, so write ``GUARD`` again to make them agree.
You need not stop the lookups or the lease channel for either reset, but every
operation accepted before a reset may go unanswered. The timing of every edge
is in the interface description (section Resets).

MBIST
=====

To run MBIST from the pins:

#. Set ``mbist_mode`` to 1.
#. Raise ``mbist_start`` and hold it for at least 2 core cycles. The block
   lowers its lookup and lease readies.
#. Keep taking acknowledgments on ``lease_ack``, because the block finishes
   every accepted operation before it tests the memories.
#. Wait for ``mbist_done`` and read ``mbist_fail``. On an idle block
   ``mbist_done`` rises 5,414 core cycles after the synchronizer sees the
   start (``hkc_top_tb +test=mbist``), and a run always takes fewer than
   40,000.
   The readies rise one cycle after ``mbist_done``.
#. Lower ``mbist_start`` and set ``mbist_mode`` back to 0.

Writing 1 to bit 0 of ``MBIST_CONTROL`` in the top node starts the same run,
and ``MBIST_STATUS`` then also gives the failing banks. To find a failing
macro, wait 1 µs after ``mbist_done`` rises and read ``BIST_FAIL`` in the node
of each failing bank: bit 0 is ``u_tag_0``, bit 1 ``u_tag_1``, bit 2
``u_lease`` and bits 3 to 11 ``u_slab_0`` to ``u_slab_8``. Write it only once
the readies have risen after a core reset, because a write that the node takes
during the reset or just after it is lost and no run starts afterwards. After a run the cache is empty and
every lease it held is gone, so the transport engine must grant again the keys
it wants served.

Scan
====

Every flop is a scan flop, and every clock gate takes ``scan_en``. Core and
ring flops are on separate chains. The K core chains shift on ``core_clk`` on
``scan_in[K-1:0]`` and ``scan_out[K-1:0]``, and the R ring chains shift on
``ring_clk`` on the next R bits. Each chain runs west to east through all eight banks, picking up the
top's flops between banks by their place along the strip, and holds at most
800 flops.

K and R are the package parameters ``SCAN_CORE_CHAINS`` and
``SCAN_RING_CHAINS``, set as K = ceil(1.1 x core flops / 800) and
R = ceil(1.1 x ring flops / 800) (specification, section Scan). They are 126
and 6 today, and the chains are being restructured, so take the count from the
package and the port widths from the hand-off netlist. In the layout of run 76
the 160 chains (132 through the banks and 28 of the top's own flops) hold 33
to 713 flops each, and all of them shift through in gate-level simulation
(``make gate-scan-top``).

To shift, hold ``scan_en`` at 1 and run both clocks at 5.0 ns. Change
``scan_en`` only while both clocks are stopped, and wait one shift period
before the next edge, because its tree across the strip is bounded to one
shift period and has no hold check.

Views
=====

``make handoff`` builds every view from the final layouts into
``build/handoff``. It needs the final bank, the bank's views and the final top
(``make bank-final bank-views top-final``), reads them without changing them,
and stops with an error when one is missing, or when a GDS or the bank's views
no longer match the database they were made from. ``make handoff-compare`` then times the strip's Liberty and LEF in a
fresh session against flat timing of both levels.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Folder
     - Contents
   * - ``gds``
     - ``hkc_top.gds`` with the banks' layout merged in, and ``hkc_bank.gds``,
       as the final stages streamed them.
   * - ``lef``
     - ``hkc_top.lef``, the strip's abstract, and ``hkc_bank.lef``, the bank's
       abstract as the top reads it.
   * - ``lib``
     - ``hkc_top_slow.lib``, ``_typical`` and ``_fast`` at SS (0.63 V,
       100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), each written in a
       session of its own, and the bank's views at the same corners.
   * - ``verilog``
     - The final netlists of the strip and the bank, fill and tap cells left
       out.
   * - ``spef``
     - The parasitics of both levels at each corner. ASAP7 has one set of
       extraction rules, so the three files of a level are the same
       extraction.
   * - ``sdc``
     - ``hkc_top_func.sdc``, ``_mbist`` and ``_shift``, written from the
       layout in ps and fF, with each budget's reference register named.
   * - top files
     - ``latency.tsv`` (the mean latency above), ``pins.tsv`` (every pin
       with its edge, layer and place), ``manifest.sha256`` and
       ``source.txt`` (the databases the views come from).

The strip's Liberty is written without the drivers that the SDC sets on the
inputs, so apply your own drivers to it. Its area (201,514 um2) is not the
die's (542,469 um2); take the size from the LEF. The chain table is not among
the views yet.
