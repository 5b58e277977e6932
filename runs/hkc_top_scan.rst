Scan chains of the top
======================

Cause
-----

In run 32 ("Routing the top", layout of commit 98c3f1f) every chain
ran west to east through all eight banks and took the top's flops between
banks by their x position. Each chain that took flops in a segment left a
bank's east pins, climbed into the north band and came back down to the next
bank's west pins, so the 10.4 um channels carried the vertical runs of many
chains, and the router's worst shorts lay there. The same stitch wired 144
bank ``scan_in`` pins to top flops where the RTL joins bank *b* to bank
*b* + 1, so the sign-off rtl and equiv checks failed on them. It also ended a
chain piece on the core reset synchronizer's first stage, which then fed bank
0's ``scan_in[0]`` and failed the crossings check.

The stitch did look for synchronizer stages behind asynchronous pins, but it
read the pins from ``async_inputs``, which the constraints set again to port
objects when the stage reads them. Only the four first stages behind another
clock were found, and none of the three behind ``core_rst_n``, ``ring_rst_n``
and ``mbist_start``.

Fix
---

The banks are joined as the RTL joins them: ``scan_in[c]`` to bank 0, each
bank's ``scan_out[c]`` to the next bank's ``scan_in[c]``, and bank 7 to
``scan_out[c]``, with no top flop on these 132 chains. The top's 18,312 flops
are on 28 chains of their own (``scan_in_top``, ``scan_out_top``): 6 core
chains in the south band and 20 in the north band, one ring chain in each.
Each band's flops of one clock are cut by height into lanes of equal count,
and each lane is stitched in x order between pins on the west and east edges
beside its band. The stitch finds a synchronizer's first stage as a flop
whose data cone starts only at another clock or at an asynchronous pin, and
reads those pins from ``async_pins``.

Runs
----

Before is run 32 from the shared build of commit 1734b89, routed with 8
threads. After is the layout of this change (commits 0cfb564 and ea8656e),
built in ``/var/cache/rokycany-hkc/wt-scan`` from the same routed bank with
``make top-place``, ``make top-checks`` and ``make top-final`` at
``TOP_THREADS=4``, so the router's thread count differs between the two. The
channel figures come from ``scripts/channel_wires.py`` on each final DEF, the
chain wire from the table of ``scripts/check_top.py`` on each placed DEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (run 32)
     - After
   * - Chains
     - 132 of 704 to 728 flops
     - 132 through the banks of 576 to 680 flops, 28 of the top's flops of
       25 to 713
   * - Placed scan wire outside the banks
     - 131,870 um, longest chain 10,926 um
     - 105,585 um, longest chain 3,830 um
   * - Steps between a band and the bank row
     - 376
     - 0
   * - Routed nets in the seven channels
     - 1,922 nets, 88,974 um
     - 1,653 nets, 50,409 um
   * - Centre channel (between banks 3 and 4)
     - 428 nets, 49,814 um
     - 266 nets, 18,268 um
   * - Global route overflow before the congestion passes
     - 35,732
     - 14,478
   * - Gcell edges over the adjusted capacity after global route, none over
       the tracks
     - 5,965
     - 7,137
   * - Detailed route, after the first routing
     - 298,942 violations
     - 74,390 violations
   * - Router violations after the ECO
     - 48
     - 48, the same spacing, corner and end-of-line faults on M5 at the north
       and south edge pins
   * - Setup at SS after the ECO (WNS, TNS)
     - -126.2 ps, -33,169 ps
     - -114.1 ps, -15,650 ps
   * - Hold after the ECO (SS, FF)
     - -28.4 ps, -39.7 ps
     - -34.5 ps, -35.0 ps
   * - Sign-off rtl, equiv, crossings
     - 5 of 6, 5 of 6, 7 of 8 items
     - 6 of 6, 6 of 6, 8 of 8 items
   * - Gate-level scan shift
     - 132 of 132 chains
     - 160 of 160 chains

Report lines
------------

The stitch (``build/hkc_top/place/scan.txt``)::

   top chain 6: core_clk, north band, 712 flops, lane 164.75 to 265.35 um, wire 3461 um
   top chain 7: core_clk, north band, 713 flops, lane 265.35 to 268.69 um, wire 2300 um
   top chain 26: ring_clk, south band, 25 flops, lane 32.28 to 154.81 um, wire 2447 um
   synchronizer first stages kept off chain ends: 7

``make top-checks``::

   check_top: bank chains: 132 chains through the banks, 103 to 530 um of wire outside the banks, channel hops off level by up to 61.056 um
   check_top: top chains: 26 core and 2 ring chains of the top's flops, 25 to 713 flops, 1729 to 3830 um of wire, 0 steps out of their bands, 18312 of 18312 top scan flops, no step back west beyond 10 um
   check_top: pass

The router (``build/hkc_top/route/log``, ``eco/log``)::

   [INFO DRT-0199]   Number of violations = 74390.
   [INFO DRT-0199]   Number of violations = 7819.
   [INFO DRT-0199]   Number of violations = 785.
   Violations left: 16 Lef58SpacingEndOfLine on M5, 16 Metal Spacing on M5, 11 Corner Spacing on M5, 5 Lef58EolKeepOut on M5.

``signoff run signoff/hkc_top.toml --only rtl,crossings,equiv --out build/signoff/scan_check``::

   PASS  equiv        6 of 6 items passed, 94 s
   PASS  rtl          6 of 6 items passed, 105 s
   PASS  crossings    8 of 8 items passed, 178 s

``make gate-scan-top`` and ``make top-equiv``::

   gate_scan: PASS, hkc_top, 160 of 160 chains, report in build/gate_sim/scan_top/report.txt
   equiv: equal

The equivalence job no longer leaves the banks' ``scan_in`` out. With the two
first bits of ``u_bank_3``'s ``scan_in`` swapped by hand in a copy of the
final netlist it ended with exit 1 (not equal), and ``make equiv-fails``
still fails on a bank input tied low.

Left open
---------

The bank's own pins set the channel hops: 102 chains leave a bank within
12 um of the level where they enter the next, but 30 chains (0, 10, 11 and
100 to 126) enter it 55 to 61 um higher, so they still run up each channel.
The 48 router violations at the edge pins, setup, hold, slew, the grid's
DRC and IR drop are as open as before, and their sign-off rows still give the
whole run on run 32. No whole sign-off run was made on this layout, and the
lane count per band rests on the placement of run 32; the stitch stops if a
band's flops outgrow its chains.
