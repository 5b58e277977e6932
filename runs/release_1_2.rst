Release 1.2: the misses of release 1.1 at their causes
=====================================================

Release 1.1 (run 59, run record Release 1.1: the bank names its failing
macro) left three sign-off items that release 1.0 had met: the bank's
port-register skew, the top's clock slew and the top's VDD drop. Run 60
mends each at its cause and is the layout of release 1.2. It ran the
committed flow with eight threads from the bank's ECO on, in the project's
build folder, and its DEFs have the same SHA-256 as those of the release run
below (``aa106e512ec1384b...`` for the bank, ``c390dfdb6c8c2656...`` for the
strip). "Flow" is the router's timer on OpenROAD's extraction of the final
layout, one corner a session.

Bank: the lease queue's clock gate
----------------------------------

The bank's ECO moves a clock gate whose enable misses setup toward the
registers' mean clock arrival, one buffer ahead of its clock pin a round.
The lease queue's input gate takes its enable straight from the ``lop_valid``
pin, whose budget starts the enable 550 ps after the mean, and the gate sits
at the leaf level, about 160 ps ahead of the registers behind it. Read on the
routed bank at SS alone, before the ECO::

   550.0  833.5 ^ input external delay
    17.4  855.5 ^ input3869/Y (BUFx12f_ASAP7_75t_SL)
     3.2  858.7 ^ u_lease_queue.u_input_gate.u_cell/ENA (ICGx1_ASAP7_75t_R)
          936.9 ^ u_lease_queue.u_input_gate.u_cell/CLK (ICGx1_ASAP7_75t_R)
   -25.0  911.9   clock uncertainty
   -65.0  846.9   library setup time
          -11.8   slack (VIOLATED)

The whole miss is the gate's own enable setup. The RTL instantiates the
regular-threshold gate, whose setup at SS is 55 to 65 ps over the slews met
here; the low-threshold gate of the same footprint needs 34 to 41 ps (the
cell library's setup tables of ``ICGx1`` at SS). At release 1.1 the ECO took
two gate-skew rounds, which put the 61 port registers behind the gate 52.7 ps
after the mean of the bank's port registers, against the 41.65 ps (5% of the
period) that sign-off allows.

The ECO now swaps a late-enabled gate to the low-threshold flavour before any
gate-skew round (``flow/hkc_bank/eco.tcl``). In run 60 it swapped that one
gate and then added one gate-skew buffer, where release 1.1's bank took two.
``signoff run --only slack,clocks`` on the new bank read the port-register
skew at 21.4 ps (``u_lease_queue.input_data[43]`` at 281.5 ps against the
mean of 260.1 ps), clock slew 35.6 ps at TT, setup +18.8 ps at SS and hold
+1.1 ps at FF; the equivalence check (``make bank-equiv``) and the
routed-layout check passed.

Top: the clock stage and the trim
---------------------------------

Release 1.1's VDD drop (14.4 mV, 2.06% against the top's 2%) lay on a stack
of the clock builder's delay chain: 16 buffers that each drive the next one
alone, ``clkbuf_8_0_0_core_clk`` to ``clkbuf_23_0_0_core_clk``, all within 3
by 1.4 um at (778, 262) in the north band, at the strip's centre. The drop
map of that run read 12.3 mV at the worst point more than 5 um away from it
on VDD, so the stack added about 2 mV of its own. The clock stage now lays
each chain of four or more such buffers along its row, in chain order, at a
pitch of 2.7 um and centred where the builder put it (``flow/hkc_top/clock.tcl``);
the legalizer then gives each its site.

Release 1.1's clock slew (72.5 ps at TT against 60, at five lease-spine
registers) came from the trim. The trim clocks a spine launch register one
level up the tree, onto the net that drives its leaf buffer, and that net's
slew was not checked: the five registers joined ``clknet_0__22819_``, which
reads 71 to 73 ps at the leaf buffers' inputs at TT and 73 to 75 ps at SS.
The trim now reads the upper net's worst slew at SS and, above 52 ps, hangs
the register on a clock buffer of its own (``BUFx4f``) on that net
(``flow/hkc_top/trim.tcl``).

With the new bank's views the clock builder made a different tree, about
80 ps shorter at the spine registers than run 59's, and the stage laid out
four chains of five to eight buffers (``core_clk`` at x = 83 and 271 um and
``ring_clk`` at x = 100 um in the north band, ``ring_clk`` at x = 99 um in the
south band); no chain stood at the strip's centre this time. The stages read, at SS and FF on the flow's timer:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 59
     - Run 60
   * - clock (placement parasitics)
     - -46.3 ps setup, -110.9 ps hold at SS
     - -0.1 ps setup, -109.1 ps hold at SS
   * - global route
     - -210.0 ps setup at SS
     - -69.5 ps setup at SS
   * - route
     - -116.1 ps setup at SS, -73.9 ps hold at FF
     - -9.3 ps setup at SS, -78.6 ps hold at FF
   * - ECO
     - -9.5 ps setup at SS
     - +2.6 ps setup at SS, +4.8 ps hold at FF
   * - final, after both trim rounds
     - +5.8 ps setup, +2.6 ps hold
     - +4.4 ps setup at SS, +5.7 ps hold at FF

Neither trim round of run 60 found a spine launch register under its margin,
so no register moved and the new slew guard did not act on the layout. A
probe after the release run exercised it on run 60's ECO database with a
copy of the trim script that stops before legalization and writes nothing
back: with the setup margin raised from 6 to 40 ps, the trim moved two time
base registers (``u_time_base.bank_time_base[23]`` and ``[31]``) from
``clknet_leaf_232_core_clk`` to ``clknet_21_1__f_core_clk``, whose slew at SS
is 29 to 31 ps, so they joined it directly; with the guard's limit lowered to
20 ps in the copy, each got a ``BUFx4f`` of its own instead. On placement
parasitics at SS the registers' clock arrived at 842 ps on the leaf, 809 ps
joined directly (slew 37 ps) and 826 ps through their own buffers (slew
9 ps). Where the guard acts, the trim therefore gains about half of what a
direct move gains, 16 ps against 33 here, and a path that needs more stays
short for the second round. The final strip has 84,245
cells (run 59: 85,536): 1,454 in the clock tree, 13,665 spine repeaters,
17,203 hold buffers, 1,397 port hold pads, no trim pads, 9,174 for slew,
load and length, 3,621 from setup repair and 36,053 synthesized cells
(``scripts/count_cells.py``).

``signoff run --only slack,clocks,ir,electrical`` on run 60 passed slack
(+4.6 ps setup at SS, +5.8 ps hold at FF), electrical, the clock slew (34.7
ps at TT) and the port skew (35.6 ps); its clocks and ir checks failed only
because ``signoff/pending`` still listed the two rows under which nothing
failed any more. The ir check of that partial run read 1.01% on both rails,
but it ran without the power check of a whole run, so only the whole run
below counts for the drop.

The project's own scripts on run 60, in the project's build folder:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make flat-timing``
     - passes in every mode at SS and FF: setup +4.4 ps at SS
       (``scan_in_top[5]`` into ``g_landing[0].u_ack.landing_data[59]``),
       hold +5.8 ps at FF (``lease_data[315]`` into
       ``u_lease.g_queue[0].beat[315]``)
   * - ``make budget-check``
     - fails: 83 lines over budget, the end banks' spine inputs up to
       585.0 ps of 550 (``time_base[9]`` at bank 7; run 59: 619.1), the
       ring chains' scan ports, the core chains' scan hops in the
       functional modes, and early use down to -34.4 ps on a spine input
       (``lop_data[79]`` at bank 4) and -43.3 ps on a scan input
   * - ``make top-routed-check``, ``make bank-routed-check``
     - 23 and 21 passed, 0 failed
   * - ``make top-equiv``, ``make bank-equiv``
     - both netlists equivalent to the RTL with ``scan_en`` held at 0
   * - ``make gate-scan-top``
     - 160 of 160 chains shifted through at gate level (longest 713 flops)
   * - ``make four-state-reset``
     - every control output 0 or 1 after reset
   * - ``make handoff``, ``make handoff-compare``
     - views check passes; the comparison is in the run record Views of
       the strip, Run 60

Flat timing puts the registers of both levels at SS between 621.8 ps (the
top's spine registers, which the clock stage hangs higher on the tree) and
808.8 ps (banks 0 and 5), 187.0 ps apart against the specification's 120 ps;
the clock stage read 179.4 ps (``make top-clock``, ``skew.txt``). Run 59 read
155.2 ps. The row stays in ``signoff/pending``.

Release run
-----------

A fresh clone of commit ``02ec143``, with an empty build folder, ran ``make
signoff SIGNOFF_ARGS="-j 12 --record"`` from 03:27 to 06:20 UTC on
2026-12-26, beside other runs on the same machine. It rebuilt both levels to
GDS, whose DEFs have the same SHA-256 as run 60's in the project's build
folder, and ran both whole sign-off runs::

   PASS  clocks       24 of 24 items passed, 644 s
   PASS  ir           2 of 2 items passed, 509 s
   figures: ... synth_cells=28939 die_area_um2=35475 ... power_mw=95.851 period_ns=0.833 setup_slack_ns=0.018826 hold_slack_ns=0.001125 ...
   SIGNOFF PASS hkc_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   PASS  slack        54 of 54 items passed, 2032 s
   PASS  drc          3 of 3 items passed, 3366 s
   PASS  ir           2 of 2 items passed, 4190 s
   PASS  clocks       24 of 24 items passed, 4742 s
   PASS  lvs          7 of 7 items passed, 4977 s
   PASS  routing      6 of 6 items passed, 7228 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... synth_cells=36305 ... power_mw=805.28 period_ns=0.833 setup_slack_ns=0.004629 hold_slack_ns=0.00582 ...
   SIGNOFF PASS hkc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The items that release 1.1 missed, from the two reports::

   hkc_bank port_skew/func/SS/core_clk: 0.021439 ns (at most 0.04165), u_lease_queue.input_data[43]$_DFF_P_/CLK at 0.2815, mean 0.2601; 0 of 1234 port registers over
   hkc_top  slew/func/TT: 34.711 ps (at most 60), g_landing[2].u_ack.g_entry[1].word[56]$_DFF_P_/CLK; 0 of 18466 pins over
   hkc_top  drop/VDD: 1.8044 % (at most 2), 12.6 mV at clkbuf_13_3_0_core_clk (837.162, 261.63)
   hkc_top  drop/VSS: 1.62 % (at most 2), 11.3 mV at spine_rep36580 (738.234, 267.3)

The top's port-register skew read 35.6 ps against 41.65 ps, at a response
landing register. Both runs wrote their figures to ``runs/signoff.csv``
(``--record``), which is committed from the clone. The bank's rtl check
passed with the note that 12 of its 31,279 compare points rest on 20,000
random cycles rather than a proof (``u_ecc_stage.e8_syndrome`` bits); the
project's equivalence check (``make bank-equiv``) proves the bank's final
netlist equal to the RTL
with ``scan_en`` held at 0.

``make signoff`` then ran the project's own scripts on the same layouts:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``bank-routed-check``, ``top-routed-check``
     - 21 and 23 passed, 0 failed
   * - ``bank-equiv``, ``top-equiv``
     - both netlists equivalent to the RTL with ``scan_en`` held at 0
   * - ``gate-scan-top``
     - 160 of 160 chains shifted through at gate level (37 to 713 flops)
   * - ``four-state-reset``
     - every control output 0 or 1 after reset at both levels
   * - ``flat-timing``
     - passes in every mode: setup +4.4 ps at SS, hold +5.8 ps at FF, the
       same paths as in run 60
   * - ``budget-check``
     - failed with 83 lines over budget, as in run 60; ``make signoff``
       stops there, as the last of its steps

The mutants checks of both sign-off runs named the same survivors as before
(bank 9, 12, 91 and 105, top 14, 15, 27 and 91; ``runs/mutants.rst``). Both
levels give ``SIGNOFF PASS``, but the banks' port budgets and the skew
between the centre and the banks' registers still miss the specification
and stay in ``signoff/pending``, so the design is not signed off as a
release and ``signoff run --release`` was not run. The drop maps in
``doc/images`` are drawn from this run's top report (``make top-ir-maps``).
