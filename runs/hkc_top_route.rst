Routing the top
===============

Runs 23 to 26 took the top from the clock tree of run 22
(``runs/hkc_top_clock.rst``) through global and detailed routing. Timing is at
SS unless noted, on global-route estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS, TNS (ps)
     - Hold WNS at SS, FF (ps)
     - Cells
     - Global route
     - Detailed route
   * - 23
     - setup and hold repair at global route
     - -439.0, -353,491
     - -119.1, -132.9
     - 92,929
     - overflow of 25,454 after repair, 2 edges over their tracks at the end
     - stopped after its first round
   * - 24
     - hold repair left to the routed strip
     - -515.9, -364,316
     - -68.1, -120.7
     - 80,651
     - overflow of 41,581 after repair, 2 edges over their tracks at the end
     - 72,666 violations after 4 rounds; extraction refused (10,621 faults)
   * - 25
     - as 24, north band 110 um and south band 50 um
     - -362.2, -232,181
     - -78.6, -174.9
     - 76,306
     - no edge over its tracks
     - 149,332 violations after 5 rounds
   * - 26
     - as 24, from the committed flow of the time
     - as 24
     - as 24
     - as 24
     - as 24
     - 72,666 violations, the same layout as run 24
   * - 27
     - bands of 100 and 56 um, density 0.40, scan flops of a segment on as
       few chains as their lengths allow
     - -477.2, -203,677
     - -194.7, -248.4
     - 76,413
     - 8,114 edges over the adjusted capacity, none over the tracks
     - 125,811 violations after 7 rounds, stopped
   * - 28
     - as 27, density 0.30
     - -399.6, -208,659
     - -325.2, -338.1
     - 68,712
     - 501 edges over the adjusted capacity
     - 48 violations after 15 rounds; routed setup -612.7 ps
   * - 29
     - as 27, density 0.22
     - -565.6, -89,684
     - -119.2, -151.7
     - 78,871
     - 6,673 edges over the adjusted capacity
     - 139,304 violations after 2 rounds, stopped
   * - 30
     - as 28, no hold repair at the clock tree, late registers copied
     - -513.9, -182,894
     - -318.3, -329.1
     - 62,980
     - 7,550 edges over the adjusted capacity
     - 50 violations after 14 rounds; routed setup -416.7 ps, hold -87.5 ps
   * - 31
     - as 30, the request and lease broadcasts (5,054 repeater nets) with M6
       as their only horizontal layer
     - -527.4, -109,180
     - -187.0, -252.0
     - 63,441
     - 9,326 edges over the adjusted capacity
     - 122,697 violations after 2 rounds, the router rested; dropped
   * - 32
     - as 30, only the asynchronous pins' synchronizer stages kept off chain
       piece ends (commit 98c3f1f)
     - -317.8, -94,022
     - -186.0, not read
     - 63,344
     - 7,350 edges over the adjusted capacity
     - 48 violations after 14 rounds; routed setup -117.3 ps, hold -87.7 ps

Runs 27 to 29 ran side by side in copies of the work tree, each with four to
six threads. Runs 30 to 32 are the committed flow with eight threads. Run 32
went on through the scripted ECO (``flow/hkc_top/eco.tcl``), which repairs
setup, then hold, then setup again on the extracted wires, pads the hold
misses left at data pins with setup slack, and routes the changed nets again.

.. list-table::
   :header-rows: 1

   * - Run 32
     - Setup WNS, TNS at SS (ps)
     - Hold WNS at SS, FF (ps)
     - Cells
     - Router violations
   * - routed
     - -117.3, -30,514
     - -87.7, -72.9
     - 63,344
     - 48
   * - after the ECO
     - -126.2, -33,169
     - -28.4, -39.6
     - 79,555
     - 48

The 48 violations left are spacing and end-of-line rules on M4 and M5, which
the router could not clear in 7 rounds of the ECO.

Run 30 went through its own ECO (setup -233.8 ps, hold -1.0 ps) before run 32
replaced it. Its worst paths were the request broadcasts into the end banks:
the repeaters of ``flow/hkc_top/spine.tcl`` are 150 um apart, but their wires
were routed 205 to 220 um long, and each stage took 130 to 200 ps at SS, about
1.3 ps/um against the 0.5 ps/um of the plan. Run 31 tried to give those nets
M6 alone for their horizontal runs, which overloaded M6.

Cause of the setup misses at global route
-----------------------------------------

The first global route of run 23, before any repair, already read -849.7 ps,
against -21.1 ps on the placement's estimates. The placement's estimate does
not see that the banks close M1 to M6 over 93% of the strip's width, so wires
that the placer drew across a bank go round it in the bands and channels. The
worst path runs from the core reset register of the top logic through a
111.7 fF net of 736 ps to the acknowledgment landing buffers:

::

   u_reset.core_top_rst_n$_DFF_P_/QN        1261.5
   load_slew48051/Y (BUFx3_ASAP7_75t_SL)    2046.9   736.2 ps
   g_landing[2].u_ack.buffered_seen[0]/D    2716.4   slack -849.7

Hold repair on those estimates added 15,093 buffers (run 23), which took the
tracks that the router needed.

Cause of the detailed route violations
--------------------------------------

The router's report puts the violations of run 25 in the channels between the
banks and in the lowest 50 um of the north band, where the bank pins are.
Every one of the violations between y = 180 and 250 um lies in a channel, and
none over a bank. The nets most often named are the scan chain segments
between banks (``scan_u_bank_N_out_N``, 40,396 times) and the spine nets
(33,065). Each channel is 10.4 um wide and carries all 132 scan chains twice,
from a bank's east pins up to the top flops in the north band and back down
to the next bank's west pins, so 264 vertical wires with their vias meet the
M4 pin escapes of both banks. A taller band (run 25) spread the top's cells
and doubled the count.

.. list-table::
   :header-rows: 1

   * - Violation (run 25)
     - Count
   * - Short on M5
     - 57,802
   * - Cut spacing on V4
     - 18,397
   * - End-of-line keep-out on M5
     - 12,947
   * - Short on M4
     - 9,354
   * - Cut spacing on V5
     - 8,795

What is open
------------

The top reaches GDS with 48 router violations and setup and hold misses at
the ECO (``runs/index.rst``). The end-bank spine needs wires that follow the
repeaters' plan (a non-default rule or a track reservation on M4 and M6), and
the channels and the lowest rows of the north band still carry most of the
router's work.
