First placement of the top
==========================

The top was taken through floorplan, scan swap, power grid, global placement,
scan stitching through the banks, repair and detailed placement at full size,
with the bank's placed abstract (177.552 x 199.8 um) and ideal clocks. Timing
is at SS. The netlist came from the top RTL with the bank as a black box of its
slow view, and the package set 126 core and 6 ring chains.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Strip
     - 1,523.2 x 306.7 um, channels 10.37 um, ends 15.12 um
   * - Synthesized top cells
     - 35,883 (18,214 registers), 8 banks
   * - Placed top cells
     - 66,903 without taps, 24.8% SLVT
   * - Scan
     - 132 chains through all 8 banks, at most 148 top flops a chain
   * - WNS, TNS
     - -196.1 ps, -27,550 ps
   * - Trial global route
     - 4,690 gcell edges over 75% of their tracks, none over 100%

Causes
------

Most of the failing endpoints are in the acknowledgment landing and merge.
The hold counts of each bank's acknowledgment landing (south centre) take the
response landing state (north centre) in the same cycle, and the merge grant
goes back, so one path crosses the bank row four times (run 5)::

   g_landing[5].u_ack.hold[0][0]   slack -255.7  logic 206.9  buffer 334.8  wire 415.9  length 1,002 um

In run 6 the acknowledgment landings of banks 4 and 5 still lead, at -196.1 and
-195.6 ps.

The MBIST sequencer has single-cycle paths across the whole strip
(``u_mbist.fail_seen`` -176.8 ps over 1,204 um, ``u_bank_7/mbist_start``
-124.2 ps over 913 um, ``mbist_done`` -68.9 ps to the east pin). These need a
register near each end, which is a change of the RTL.

The spine itself is short of repeater quality rather than of distance. The
placed repeater chains run at 0.8 to 1.06 ps/um, where the best wires would
give 0.33 ps/um (run 6)::

   u_bank_0/req1_data                     slack -160.4  buffer 595.5  wire 174.4  distance 726 um
   u_bank_7/lop_data                      slack  -85.3  buffer 541.7  wire 143.7  distance 698 um
   g_landing[7].u_response.landing_data   slack   +8.8  buffer 350.4  wire 209.5  distance 659 um

Trials
------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ps)
     - Edges over 75%
   * - 1
     - 101 chains, nets over 150 um on M4 to M6
     - -272.3
     - -55,598
     - 3,365
   * - 2
     - as 1, buffers of every net planned anew
     - -262.0
     - -55,396
     - 3,230
   * - 3
     - as 1, no layer limit
     - -280.5
     - -44,152
     - 1,578
   * - 4
     - 132 chains, new bank view, limit on nets over 400 um (2 nets)
     - -344.5
     - -28,795
     - 2,401
   * - 5
     - as 4, limit on nets over 150 um (3,157 nets)
     - -255.7
     - -25,091
     - 4,413
   * - 6
     - as 5, scan ports timed in the functional modes
     - -196.1
     - -27,550
     - 4,690

Runs 4 to 6 share a netlist, and 5 and 6 differ only in the constraints on the
scan ports, so their gap shows how far one placement draw moves the result. The layer limit gained 89 ps of WNS there and
cost congestion that stays inside the real track count, so it stays at 150 um.
Runs 1 to 3 used an older package and bank view and compare only among
themselves.

Not checked
-----------

Clocks were ideal, and the clock stage was not run on this netlist, so the
shared trunk and its skew are unmeasured. Hold, routing, DRC and IR drop were
not run. The early sign-off run passed the exceptions and the constrained
endpoints in all three modes, and failed the bank derate because the bank view
has no typical corner.
