Spine repeaters of the top
==========================

Runs 7 to 15 took the top through placement again, from the top RTL with the
acknowledgment and MBIST changes that were in the work tree on top of
``b8c4e5c`` (36,079 cells, 18,312 registers). Runs 7 to 14 used the bank's
placed abstract, and run 15 the bank views written from the bank's clock tree
stage (netlist ``7014fcba5c2f``, 36,091 cells). Clocks are ideal and timing is
at SS.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ps)
     - Edges over 75%
     - Edges over 100%
   * - 6
     - last record, old RTL
     - -196.1
     - -27,550
     - 1,826
     - 0
   * - 7
     - new RTL, repair settings
     - -51.2
     - -5,988
     - 1,994
     - 2
   * - 9
     - planned repeaters, free to be resized
     - +19.2
     - 0
     - 1,835
     - 2
   * - 12
     - planned repeaters and their nets kept
     - -28.8
     - -55
     - 2,172
     - 3
   * - 13, 14
     - acknowledgment logic held in a centre region
     - -520.9, -1,343
     - -41,537, -459,212
     - not read
     - not read
   * - 15
     - as 12, bank views from its clock tree stage
     - -66.2
     - -310
     - 1,791
     - 0

An edge is counted over 75% where the trial global route uses more than its
capacity after the 0.25 layer adjustment, and over 100% where it uses more than
all its tracks. The congestion sits at the north centre, along the top edge of
the bank row, where the return buses converge.

Cause
-----

The spine was short of repeater quality. Each broadcast bit is one net from a
centre register to all eight banks, and repair cut it into a chain of BUFx2 and
BUFx3 about 60 um apart, with taps to the banks along the way. At SS a BUFx2
costs about 40 ps of its own before any load, so such a chain runs at 0.9 to
1.06 ps/um whatever the layer (run 7, ``u_bank_7/lop_data``)::

   spine_u_bank_7   rebuffer18323/Y (BUFx2_ASAP7_75t_SL)   13.5 fF   66.8 ps
   late_paths       u_bank_7/lop_data  slack -42.7  buffer 528.9  distance 723 um  919.6 ps/mm

Repair kept choosing the small cells because the top's worst ends (the
acknowledgment landings, then MBIST) were out of reach, so it stopped early
(RSZ-9960), and at the default price of area it never paid for a large buffer.
Where the spine met, as in run 9, repair sized planned BUFx12f down to BUFx2 and
added more small buffers between them, which leaves no room for the clock
skew between the centre and the banks.

Fix
---

The placement stage now plans the spine itself (``flow/hkc_top/spine.tcl``).
After global placement and scan stitching it removes the placer's buffers and
lists every net with a bank pin and a span of 300 um or more (1,938 nets). Each
gets a BUFx12f at its driver and one every 150 um out to each side, each
repeater driving the bank pins of its own stretch and the next repeater. The
repeaters and the nets that they drive are set dont_touch, so repair cannot
shrink or cut them. 150 um is close to the best spacing on M4 for a buffer with
40 ps of intrinsic delay (the square root of 2 x 40 ps over r x c of M4). All
long nets then go to M4 to M6 through the layer hook, as before, and repair
runs at 20% of area for each 1% of period, since the bands are under a tenth
full.

In run 15 the worst spine path reads::

   u_lease.lop_data[360] -> u_bank_7/lop_data[360]   5 x BUFx12f   arrival at the pin 510 ps   slack +126 ps

That is 0.52 ps/um from the first repeater to the pin, against 0.92 before. The
arrival of 510 ps keeps within the bank's 550 ps budget for spine ports, so
the bank's own input paths are not the problem. No spine path is now within 50
ps of failing. The worst ends of run 15 are the MBIST sequencer's cross-strip
state (``u_mbist.state`` -66.2 ps, ``u_mbist.wait_count`` -42.8 ps), which is
RTL work in hand.

Runs 13 and 14 tried to hold the acknowledgment landings, their merge and the
lease ingress in a region at the south centre. The repair buffers of the
grouped cells stayed outside the region, and paths of 1,300 to 2,600 um
followed, so the region was dropped. The centre registers already stand at
the centre in the picture (``make top-picture``).

Not checked
-----------

Runs 8, 10 and 11 were steps of the same fix and are left out of the table. The
bank views of run 15 come from estimated wires of the bank's clock tree stage,
not from its routed layout.
