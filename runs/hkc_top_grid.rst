Power grid of the top
=====================

The top's power grid failed the whole sign-off run on the layout of commit
98c3f1f (run record Whole sign-off of the top), on static drop and on DRC. It
was replaced by the grid that the specification describes (Floorplan, Layers
and power), and the grid's own run took the new grid from the floorplan to GDS.

Cause
-----

The old grid had rails on M1 and M2 in the bands, each joined to every M9
strap that it crossed by a stack of two cuts a layer, every 20 um for each
net. The north and south ports are M5 pins 0.5 um deep, 0.24 um apart. pdngen
leaves out every stack whose M5 landing would touch a pin, so the two rails
nearest each edge had no stack under the ports. At the north edge the ``VDD``
rail at y = 356.13 um had none from x = 655 to 875 um, and the ``VSS`` rail at
y = 355.86 um none from 645 to 865 um. These rails were fed only from their
ends, through 220 um of 18 nm M1 and M2, to the input buffers that stand at
the ports. The drop map of the sign-off run shows it: the worst pins of both
rails lie on these two rails, while 99% of the pins in the north band dropped
less than 6 mV.

``VSS`` dropped nearly twice as far because of the rails' offsets. The rail at
the die edge (``VDD``) serves only the top row, while the next rail (``VSS``)
is shared by the two top rows and carries twice the current over the same
unfed length: 116 mV against 65 mV. At the south edge the shared rail is
``VDD`` (y = 0.27 um), and there ``VDD`` read 20.0 mV against 11.3 mV for
``VSS`` over an unfed length of 140 um.

The DRC faults came from the same grid:

.. list-table::
   :header-rows: 1

   * - Rule
     - Faults
     - Cause
   * - ``V6.S.1-2-3``
     - 20,212
     - the band stacks' V6 pairs at a 66 nm pitch, and the bar cuts of the
       bank stacks 34 nm apart, where V6 needs 45 nm
   * - ``M7.W.2``
     - 472
     - the bank stacks' M7 landings, as wide as the 1.6 um M9 strap
   * - ``M5.S.2``
     - 8
     - the stacks on the third rail from each edge, whose M5 landing ends
       13 nm from the port pins, under the 40 nm rule

Fix
---

The bands now have M3 straps 0.09 um wide, 5.4 um apart for each net, which
tie every rail of a net together, so the rails under the ports are fed from
the rails beside them. Each M3 strap climbs to every M8 strap of its net in
one stack of four rows of cuts at the 78 nm pitch. M8 straps (0.288 um, 5 um
apart for each net) and M9 straps (1.6 um, 10 um apart) cover the whole strip,
joined by V8 arrays at the 114 nm pitch. A blockage during pdngen keeps M3
out of the bank row, where a first try (below) put straps into the channels.
The banks' M6 pins join M9 through single cuts 128 nm apart, so no M7 piece
is wider than one cut, and the bar-cut via rules are left out. Each rail is
fed at 1.6 um M9 points on its own 50 um grid, and these points are now the
block's supply pins, as the specification asks. The old grid made its whole
M9 straps the pins, which the sign-off check feeds as ideal sources.

The grid stage was judged at placement first. Static drop was computed with
``analyze_power_grid`` in a script outside the repository, with the sign-off
deck's layer resistances and the cell powers of the sign-off run of 98c3f1f,
matched by instance name (cells that the run lacks take their master's mean).
That power totals 29 mW against the 38.2 mW of the sign-off run, so these
figures only rank the grids.

.. list-table::
   :header-rows: 1

   * - Grid at placement
     - Fed at
     - ``VDD`` (mV)
     - ``VSS`` (mV)
   * - old grid, placement of 98c3f1f
     - whole M9 straps
     - 170.6
     - 240.7
   * - M3 at 5.4 um, M8 at 10 um, M9 at 25 um
     - 50 um points
     - 10.1
     - 9.2
   * - same, fed along the whole M9 straps
     - whole M9 straps
     - 7.2
     - 6.7
   * - M9 at 10 um
     - 50 um points
     - 9.0
     - not run
   * - M9 at 10 um, M8 at 5 um (kept)
     - 50 um points
     - 6.2
     - 6.9
   * - M9 at 10 um, M3 at 2.7 um
     - 50 um points
     - 6.7
     - not run
   * - M9 at 10 um, M8 0.544 um wide
     - 50 um points
     - 11.3
     - not run

In the kept grid the worst cells at placement are the spine repeaters
(``BUFx12f``) in the lowest row of the north band, at x = 928 and 1184 um.

The grid's own run
------------------

The grid's own run took the grid of commit 3bec86e from the floorplan to GDS
(``make top-final TOP_THREADS=4``, build folder
``/var/cache/rokycany-hkc/wt-grid``), on the design of commit 1734b89, and
``signoff run signoff/hkc_top.toml --only ir,drc,grid --out
build/signoff/grid_route -j 4`` judged its final layout. A first try of the
grid (commit 9b21ea9) also had M3 straps in the channels between banks and in
the banks' halos, where they fed no rail. Its global route had 3,215 gcell
edges over the adjusted capacity after repair, 115 of them vertical in the
channels, and it was stopped during detailed routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Old grid
     - New grid
   * - static drop ``VDD``, routed
     - 9.34%, 65.4 mV (whole sign-off run, layout of 98c3f1f)
     - 1.45%, 10.2 mV (the grid's own run, ``grid_route``)
   * - static drop ``VSS``, routed
     - 16.5%, 116 mV (same)
     - 1.24%, 8.7 mV (same)
   * - feed
     - every M9 strap along its length
     - 217 M9 points a rail, 50 um apart
   * - ``V6.S.1-2-3``
     - 20,212 (same)
     - 0 (the grid's own run)
   * - ``M7.W.2``
     - 472 (same)
     - 0 (the grid's own run)
   * - ``M5.S.2``
     - 8 (same)
     - 0 (the grid's own run)
   * - other judged DRC rules
     - none (same)
     - none (the grid's own run)
   * - global route, gcell edges over the adjusted capacity
     - 7,350 (run 32, run record Routing the top)
     - 710 before repair, 1,468 after (the grid's own run)
   * - router violations, routed and after the ECO
     - 48 and 48 (run 32)
     - 0 and 0 (the grid's own run)
   * - setup WNS, TNS at SS after the ECO (ps)
     - -126.2, -33,169 (run 32)
     - -177.5, -66,180 (the grid's own run)
   * - hold WNS at SS, FF after the ECO (ps)
     - -28.4, -39.6 (run 32)
     - 0, -7.1 (the grid's own run)
   * - cells after the ECO
     - 79,555 (run 32)
     - 82,329 (the grid's own run)

Lines of the reports::

   grid_route/ir/VDD.log  Total power      : 3.90e-02 W
   grid_route/ir/VDD.log  Worstcase IR drop: 1.02e-02 V
   grid_route/ir/VDD.log  Percentage drop  : 1.45 %
   grid_route/ir/VSS.log  Worstcase IR drop: 8.70e-03 V
   grid_route/ir/VSS.log  Percentage drop  : 1.24 %
   groute/log   [INFO GRT-9010] 1468 gcell edges exceed the adjusted capacity by 1469 tracks; all have free tracks.
   route/log    [INFO DRT-0199]   Number of violations = 0.
   eco/log      [INFO DRT-0199]   Number of violations = 0.

The ``--only ir,drc,grid`` run on that layout reported::

   PASS  grid         7 of 7 items passed, 654 s
   FAIL  ir           2 of 3 items passed, 1758 s
           fail pending/drop/*: nothing fails under the pending row hkc_top:ir:drop/*: remove the row
   FAIL  drc          3 of 6 items passed, 8078 s
           fail pending/rule/V6.S.1-2-3: nothing fails under the pending row hkc_top:drc:rule/V6.S.1-2-3: remove the row
           fail pending/rule/M7.W.2: nothing fails under the pending row hkc_top:drc:rule/M7.W.2: remove the row
           fail pending/rule/M5.S.2: nothing fails under the pending row hkc_top:drc:rule/M5.S.2: remove the row
           note: the deck ran on 1102 of the die's 5508 windows; --seed draws others
   SIGNOFF FAIL hkc_top (not signed off): 1 passed; failed: ir, drc; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structur

Its ir and drc checks failed only on the pending rows of the old grid, which
covered nothing there.

The worst ``VDD`` pin is spine repeater ``spine_rep34427`` at (584.4, 261.6),
and the worst ``VSS`` pin spine repeater ``spine_rep35304`` at (772.0, 268.9),
both among the clusters of ``BUFx12f`` repeaters in the lowest rows of the
north band. In the two rows at the north edge, where the old grid dropped 65
and 116 mV, the new grid drops at most 8.5 mV (``VDD``) and 7.5 mV (``VSS``). The maps (``make top-ir-maps
TOP_IR_RUN=build/signoff/grid_route``) are drawn from blue (no drop) to red
(14 mV, the top's share), grey where no cell stands, with the worst pin
crossed.

The top's whole run on run 39 (record "Closing the top"), in which each bank
draws the 95.9 mW of its own run, read 70.2 mV on ``VDD`` (10.0%) and 72.8 mV
on ``VSS`` (10.4%), at the banks' terminals and in the north band just above
each bank, against 1.45% and 1.24% here with banks that draw no power. The
section Bank current at its pin centres below gives the cause. The maps now
in ``doc/images`` are those of run 48 (section on run 48 below).

The grid's own run differs from run 32 in the grid and also in its thread count (four
against eight), which changes the router's results, so the worse setup slack
after the ECO cannot be put down to the grid from these runs alone. The
figures rest on the abstract SRAM models and on a bank that draws no power in
the top's analysis, and are estimates.

The old grid crossed every M4 and M6 track that lies over a rail: each rail
stack had an M4 landing 0.09 um long and an M6 landing 1.6 um long every
10 um, which takes about a third of the M4 tracks and half the M6 tracks in
the bands. In the new grid the M3 to M8 stacks, one every 5.4 um along each
M8 strap, cross about seven M4 tracks and six M6 tracks each, so about 13% of
the M4 tracks and 15% of the M6 tracks in the bands meet the grid, and the
rest are free of it. These shares are counted from the vias' shapes, not from
a run.

Bank current
------------

In the grid's own run the banks drew nothing: the sign-off command gave each
bank 0 W (``u_bank_0`` ... ``"0.0"`` in ``grid_route/ir/VDD.tcl``). In the whole
run of run 39 each bank draws 95.9 mW, 0.805 W in all, which the grid must
carry from the feed points down to the banks' M6 pins. Why the two runs gave
the banks different power was not looked into. The script outside the repository, given 95.6 mW a bank,
reproduces that run's figure on the placement of the grid's own run: 10.0% on
``VDD`` (0.794 W in all).

With the solver's wire currents written out (``-enable_em``), the bank's
current enters over its whole pins: the node at which the bank's drop is
reported passes only 3.3 mA of the bank's 137 mA, the 6,660 V6 cuts over
bank 2 carry at most 0.3 mA each, and the bank's M6 pins, which the solver
takes as wires of M6, carry up to 4.6 mA between the stacks. The largest
currents, 12 to 16 mA, run along the M9 straps that hold the feed points (at
x = 857.5 um, y = 176 um, for one). The same script, 95.6 mW a bank, ``VDD``,
on the same placement with each grid put in its place, ranks changes of the
feed and the top layers:

.. list-table::
   :header-rows: 1

   * - Grid
     - Drop
   * - as built (M9 1.6 um at 10 um, M8 0.288 um at 5 um, points of 1.6 um)
     - 10.0%
   * - pins on the M9 straps under a 16 um pad at each point
     - 9.0%
   * - M9 at 5 um, points of 1.6 um
     - 9.4%
   * - M9 at 5 um, 16 um pads
     - 7.0%
   * - M9 1.5 um at 5 um (1 um apart), 16 um pads
     - 7.0%
   * - as built, M8 1.4 um wide
     - 9.7%
   * - M9 1.5 um at 5 um, M8 1.4 um wide, 16 um pads
     - 6.7%
   * - as built, fed along every M9 strap instead of at the points
     - 2.2%

Fed along every M9 strap, as the old grid's pins were, the built grid reads
2.2%: the banks' terminals drop 6.6 to 15.5 mV and no cell more than 8.7 mV.
So about 2.2 points lie below M9, in the stacks and the banks' M6 pins, and
the other 7.8 in the spread from the 50 um points through M9 and M8. Pads and
denser M9 straps take the whole from 10.0% to 7.0%, and wide M8 adds little,
so neither part is met by these changes alone. M8 straps 1.4 um wide
would in any case give the band stacks landings 1.4 um tall, which block most
of the M4 and M6 tracks under every M8 strap, and two tries to add wide M8
over the bank row alone, as straps of the banks' macro grid, failed pdngen's
connectivity check (PSM-0069). None of these changes was committed.

Not run
-------

- a whole sign-off run on the new grid: only ir, drc and grid were judged;
  timing, LVS with the new supply pins and the other checks were not run;
- DRC of the whole die: the check runs the deck on a fifth of the die's 10 um
  windows;
- ``signoff --only ir`` at placement: the placement figures above come from
  the script outside the repository, on the placement of the first try with
  each grid put in its place, and the kept grid there lacks the M3 blockage
  over the bank row, which only removes straps outside the bands;
- a check of the current density: ASAP7 gives no limits;
- a grid that carries the banks' current within 2%: the changes above were
  judged at placement with the script outside the repository only.

Bank current at its pin centres
-------------------------------

The drop check attaches a partition's current at the centre of each of its
supply pin shapes. The bank's LEF gave each net 37 M6 pins, each a strap
across the whole bank, so the bank's 137 mA entered the top's grid along one
line at the bank's centre and flowed along the 0.288 um M6 pins to the nearest
stacks. The bank terminals then read 32 to 70 mV on ``VDD``, lowest at banks 0
and 4, where a column of feed points lies within 4 um of the centre line.

The same script as above, now given the sign-off run's powers of run 39
(0.805 W, each bank 95.9 mW), reproduces that run's figures exactly on the
placement of run 39 and ranks the changes. Worst drop in mV:

.. list-table::
   :header-rows: 1

   * - Grid and bank LEF
     - ``VDD``
     - ``VSS``
   * - as built in run 39, whole pins
     - 70.2
     - 72.8
   * - M9 straps 2.0 um, 3.031 um apart, full-width bank stacks, 16 um pads,
       whole pins
     - 38.1
     - 47.3
   * - same, the straps straddling each bank's centre line
     - 43.6
     - 41.4
   * - as built in run 39, pins cut into 10 um pieces
     - 13.8
     - 14.4
   * - M9 straps 2.0 um, 16 um pads, pins cut into 10 um pieces
     - 3.5
     - not run
   * - M9 straps 2.0 um straddling the centre lines, 1.6 um points, pins
       cut at the bank's M5 straps
     - 6.5
     - 9.9

The bank draws its current from the M6 straps through its own M5 straps,
5.4 um apart, so ``make bank-views`` now writes each M6 pin as pieces centred
on those straps (``scripts/split_supply_pins.py``, 1,221 pieces a net). The
pieces cover exactly the old pins, and no metal changed. The top's M9 straps
are now 1.8 um wide, 1.231 um apart, with a pitch of 6.062 um a net (a 31st of
the bank pitch), and the bank stacks span the whole strap width with single
cuts 128 nm apart. The feed points stay on a 50 um grid a rail, now as 1.8 um squares on the
straps.

The whole sign-off run on run 41 (commit ``8434eec``, run record Whole
sign-off of the top) judged the routed strip with each bank drawing its own
run's power, 0.806 W in all:

::

   ir/VDD.log  Total power      : 8.06e-01 W
   ir/VDD.log  Worstcase IR drop: 1.20e-02 V
   ir/VDD.log  Percentage drop  : 1.71 %
   ir/VSS.log  Worstcase IR drop: 1.20e-02 V
   ir/VSS.log  Percentage drop  : 1.71 %
   PASS  ir           2 of 2 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 39
     - Run 41
   * - static drop ``VDD``
     - 10.03%, 70.2 mV at ``u_bank_6``
     - 1.71%, 12.0 mV at ``spine_rep36074`` (827.8, 261.6)
   * - static drop ``VSS``
     - 10.40%, 72.8 mV at ``u_bank_2``
     - 1.71%, 12.0 mV at ``clkbuf_6_0_0_core_clk`` (690.8, 261.9)
   * - drop at the banks' terminals, ``VDD``
     - 31.9 to 70.2 mV
     - 6.4 to 7.8 mV
   * - drop at the banks' terminals, ``VSS``
     - 32.8 to 72.8 mV
     - 4.8 to 9.2 mV

The worst cells are now the spine repeaters and clock buffers in the lowest
rows of the north band near the centre, where the cells draw most. The drop
maps in ``doc/images`` (``make top-ir-maps TOP_IR_RUN=build/signoff/hkc_top``)
are drawn from this run, blue (no drop) to red (14 mV, the top's share). With
the bank's own 0.47% the worst path from a feed point to a bank cell stays
under the 3% of the specification. These figures rest on the abstract SRAM
models and are estimates.


The whole sign-off run on run 48 (layout of commit ``2ea0b96``, run at commit
``b22df65``, run record Whole sign-off of the top), whose trim added 43 hold
pads and changed no strap, read the same drop:

::

   ir/VDD.log  Total power      : 8.06e-01 W
   ir/VDD.log  Worstcase IR drop: 1.20e-02 V
   ir/VDD.log  Percentage drop  : 1.71 %
   ir/VSS.log  Worstcase IR drop: 1.20e-02 V
   ir/VSS.log  Percentage drop  : 1.71 %
   PASS  ir           2 of 2 items passed, 4777 s

The maps in ``doc/images`` are now drawn from this run (``make top-ir-maps``):
the worst ``VDD`` drop is 12.0 mV at (827.8, 261.6) and the worst ``VSS``
drop 12.0 mV at (690.8, 261.9), as in run 41. The share of the specification's
3% at each level: the bank's 0.47% on ``VDD`` (0.45% on ``VSS``) within its
1%, the top's 1.71% within its 2%, 2.18% along the worst path from a feed
point to a bank cell. These figures rest on the abstract SRAM models and are
estimates.

The whole sign-off run of release 1.1 (layout of run 59, ``make signoff`` at
commit ``6227b96``, run record Release 1.1) read a larger drop on the same
grid at the same power::

   fail drop/VDD: 2.0639 % (at most 2), 14.4 mV at clkbuf_10_0_0_core_clk (778.41, 262.17)
   pass drop/VSS: 1.7609 %, 12.3 mV at clkbuf_14_0_0_core_clk (777.546, 261.9)
   figures: ... power_mw=805.61 ...

The maps in ``doc/images`` are now drawn from this run (``make top-ir-maps``).
The worst point on both rails lies at a ``core_clk`` trunk buffer in the north
band at the strip's centre, near where run 48's worst points were. The VDD
drop is over the top's 2% share and stands in ``signoff/pending``; its cause
was not analysed. With the bank's 0.58% the worst path from a feed point to a
bank cell reads 2.64%, within the 3% of the specification. These figures
rest on the abstract SRAM models and are estimates.

Release 1.2
-----------

The drop of release 1.1 was read again from that run's voltage files. Both
rails' worst points lay in one stack of the clock builder's delay chain:
16 buffers (``clkbuf_8_0_0_core_clk`` to ``clkbuf_23_0_0_core_clk``, each
driving only the next) within 3 by 1.4 um at (778, 262). Away from that spot
the worst ``VDD`` drop was 12.3 mV (``spine_rep36369`` at (838.0, 261.6)) and
the worst ``VSS`` drop 11.5 mV, so the stack added about 2 mV of its own. The
clock stage now lays each such chain along its row at a 2.7 um pitch (run
record Release 1.2).

The whole sign-off run of release 1.2 (layout of run 60, ``make signoff`` of
commit ``02ec143``) read, on the same grid::

   pass drop/VDD: 1.8044 % (at most 2), 12.6 mV at clkbuf_13_3_0_core_clk (837.162, 261.63)
   pass drop/VSS: 1.62 % (at most 2), 11.3 mV at spine_rep36580 (738.234, 267.3)
   figures: ... power_mw=805.28 ...

The maps in ``doc/images`` are now drawn from this run (``make top-ir-maps``).
The worst ``VDD`` point, 12.6 mV, lies at a ``core_clk`` tree buffer in the
north band at x = 837 um, near run 59's worst point away from the stack; no
chain stood at the strip's centre in this layout. The share of the
specification's 3% at each level: the bank's 0.47% on ``VDD`` (0.55% on ``VSS``) within its 1%, the
top's 1.80% within its 2%, 2.27% on ``VDD`` (2.17% on ``VSS``) along the worst path from a feed point to a
bank cell. These figures rest on the abstract SRAM models and are estimates.
