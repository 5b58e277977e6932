Whole sign-off of the top
=========================

The top of run 32 (``runs/hkc_top_route.rst``, commit 98c3f1f, RTL of 3a591c5)
went through ``signoff run signoff/hkc_top.toml -j 10`` on 2026-12-24, with the
banks as their routed views and their GDS, and the bank's own whole run
(``runs/hkc_bank_signoff.rst``) as its report. The layout is the ECO's, with
48 router violations and the slack of that stage.

Lines of the report::

   PASS  bench        14 of 14 items passed, 178 s
   PASS  coverage     3 of 3 items passed, 276 s
   PASS  mutants      2 of 2 items passed, 989 s
   PASS  gatesim      20 of 20 items passed, 697 s
   FAIL  equiv        5 of 6 items passed, 358 s
   FAIL  rtl          5 of 6 items passed, 598 s
   FAIL  crossings    7 of 8 items passed, 2242 s
   FAIL  electrical   10 of 19 items passed, 2441 s
   FAIL  slack        43 of 54 items passed, 2453 s
   FAIL  drc          3 of 6 items passed, 5317 s
   PASS  clocks       24 of 24 items passed, 5563 s
   FAIL  ir           0 of 2 items passed, 5569 s
   PASS  lvs          7 of 7 items passed, 5846 s
   PASS  routing      6 of 6 items passed, 7376 s
   FAIL  levels       0 of 1 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL hkc_top (not signed off): 21 passed; failed: equiv, rtl, crossings, ir, drc, slack, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Miss
     - Cause
   * - slack
     - setup -134 ps at SS in func (1,015 ends) and -202 ps in mbist, hold
       -29 ps at SS and -42 ps at FF
     - acknowledgment landing to merge, the request spine into the end banks,
       and in mbist the start synchronizer to the per-bank fail flags; hold at
       ``lease_valid`` and ``lease_ack_ready``
   * - electrical
     - 382 pins over the 320 ps slew limit at SS, worst 1.32 ns
     - repair buffers whose nets the router took round the congestion
   * - drc
     - V6 spacing 20,212, M7 width 472, M5 spacing 8
     - the top grid's via arrays between M6 and M7 have no cut pitch, and its
       M7 straps are wider than the rule allows
   * - ir
     - VDD 9.3% (65.4 mV), VSS 16.5% (116 mV), against 2%
     - input buffers at the north edge, far from the M9 pins
   * - crossings
     - ``core_rst_n`` synchronizer's first stage feeds ``u_bank_0/scan_in[0]``
     - the stitch sees a synchronizer stage only behind buffers
   * - equiv, rtl
     - 144 of 6,120 bank inputs differ from the synthesized netlist, all
       ``scan_in``
     - the stitch through the top's flops; ``[[inserted]]`` names ports only

   * - levels
     - no run of the bank judged its GDS
     - the top's GDS target streamed the bank's GDS again after the bank's
       run, because the merge script had changed; both come from the same DEF
   * - record
     - no row for the top in ``runs/signoff.csv``
     - recorded once the top passes everything else

Every miss is listed in ``signoff/pending``. The equivalence of the routed top
with its RTL, with the banks as boxes and their scan inputs left off, passes in
``make top-equiv``, which stands in for the two ``tool:`` rows.

Flat timing across both levels on the same layout (``make flat-timing``, each
bank copy with its own parasitics) reads -126.8 ps setup at SS in func,
-195.8 ps in mbist, and hold -34.7 ps at SS and -50.2 ps at FF. The bank port
budgets against it (``make budget-check``) overrun at the end banks' spine
inputs (720.6 ps of 550 at bank 0, 709.5 ps at bank 7), at the scan ports of
every bank, and at the centre banks' outputs, whose early arrival falls up to
22.4 ps under the budget of 0 at FF. The scan shift simulation passed on all
132 chains of the final netlists (``make gate-scan-top``), and no control
output was unknown after reset (``make four-state-reset``).

Not run: DRC and LVS of the banks inside the top (the top reads them as their
own GDS, which their own run checked), and a second whole run after fixes.

Whole run on the layout of run 39
---------------------------------

The routed strip of run 39 (commit ``fce480e``, record "Closing the top") was
put through ``signoff run signoff/hkc_top.toml -j 4`` on the bank signed off
at commit ``2f63dfe``. The session ended before the run did. The groups that
had reported by then::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 49 s
   PASS  structure    6 of 6 items passed, 53 s
   PASS  design       14 of 14 items passed, 81 s
   PASS  equiv        6 of 6 items passed, 214 s
   PASS  crossings    8 of 8 items passed, 335 s
   PASS  placement    4 of 4 items passed, 563 s
   PASS  rtl          6 of 6 items passed, 726 s
   PASS  bench        15 of 15 items passed, 774 s
   PASS  grid         7 of 7 items passed, 1411 s
   PASS  coverage     3 of 3 items passed, 1458 s
   PASS  macros       7 of 7 items passed, 1613 s
   PASS  power        4 of 4 items passed, 1811 s
   PASS  parasitics   3 of 3 items passed, 2172 s
   FAIL  slack        52 of 55 items passed, 2175 s
   PASS  corners      14 of 14 items passed, 2175 s
   FAIL  gatesim      21 of 22 items passed, 2327 s
   PASS  exceptions   3 of 3 items passed, 5095 s
   PASS  clocks       24 of 24 items passed, 5096 s
   PASS  constrained  26 of 26 items passed, 5096 s
   PASS  sdc          30 of 30 items passed, 5098 s
   PASS  lvs          7 of 7 items passed, 5337 s
   PASS  routing      6 of 6 items passed, 6437 s

The equiv, rtl and crossings checks, which failed on run 32, now pass: the
banks' chains are joined as the RTL joins them. Hold passes in every mode and
corner, where run 32 missed by 42 ps at FF, and the hold row of the pending
list was found to cover nothing. Setup misses by 24.7 ps at SS in func and
mbist, on 24 ends::

   setup/func/SS: -0.024741 ns, u_lookup1.req_data[67]$_DFF_P_/QN to u_bank_0/req1_data[67];
   24 of 43059 endpoints miss, by 0.1622 ns in all

The path launches from a spine register behind the lookup port's clock gate,
about 60 ps later than the ungated registers, and crosses seven upsized
repeaters of about 62 ps each to bank 0's west end.

The gate-level fault run failed because the SRAM model looked for
``g_bank[6].u_bank.u_slab_8`` while the routed top names that bank
``u_bank_6``, so no macro took the fault and ``mbist_fail`` stayed 0. The
model now tries both names. The gatesim check run alone on the same layout
(``signoff run signoff/hkc_top.toml --only gatesim -j 4``, out folder
``build/signoff/top_gatesim``) passed 22 of 22 items.

The mutants check passed after these lines. The groups ir, electrical and
drc had not reported. Their own tools'
outputs in the run folder read:

.. list-table::
   :header-rows: 1

   * - Check
     - What its files showed
   * - ir
     - static drop of 70.2 mV on VDD (10.03%) and 72.8 mV on VSS (10.40%),
       0.805 W in all, worst at the banks' supply terminals, with the band
       cells just north of each bank over 2%
   * - electrical
     - 29 pins over the 320 ps slew limit at SS in func, worst 529 ps at
       ``load_slew68031/A``; no capacitance or fanout violator
   * - drc
     - 187 of the deck's 1,102 windows judged

The drop maps (``make top-ir-maps``, ``doc/images/hkc_top_ir_vdd.png`` and
``_vss.png``) put the hot spots in the north band just above each bank. That
is where the banks would be fed if their M6 supply pins reached M9 only
through the bands. Whether the stacks from the banks' M6 pins to M8 and M9
were built over the bank row was not checked, and is the first thing to read.

Whole run on the layout of run 41
---------------------------------

The routed strip of run 41 (flow of commit ``92d147f``, record "Closing the
top") went through ``signoff run signoff/hkc_top.toml -j 4`` at commit
``8434eec``, on the bank signed off earlier the same day with the SRAM model's
fault-name fix. The run took 10,746 s. Lines of the report::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  structure    6 of 6 items passed, 52 s
   PASS  design       14 of 14 items passed, 69 s
   PASS  crossings    8 of 8 items passed, 242 s
   PASS  equiv        6 of 6 items passed, 274 s
   PASS  rtl          6 of 6 items passed, 274 s
   PASS  bench        15 of 15 items passed, 426 s
   PASS  placement    4 of 4 items passed, 456 s
   PASS  coverage     3 of 3 items passed, 570 s
   PASS  grid         7 of 7 items passed, 1371 s
   PASS  gatesim      22 of 22 items passed, 1642 s
   PASS  macros       7 of 7 items passed, 1899 s
   PASS  power        4 of 4 items passed, 2117 s
   PASS  parasitics   3 of 3 items passed, 2364 s
   PASS  electrical   19 of 19 items passed, 2365 s
   FAIL  slack        49 of 54 items passed, 2368 s
   PASS  corners      14 of 14 items passed, 2368 s
   PASS  ir           2 of 2 items passed, 4156 s
   PASS  mutants      2 of 2 items passed, 5170 s
   PASS  exceptions   3 of 3 items passed, 5302 s
   PASS  clocks       24 of 24 items passed, 5302 s
   PASS  constrained  26 of 26 items passed, 5306 s
   PASS  sdc          30 of 30 items passed, 5310 s
   PASS  lvs          7 of 7 items passed, 5850 s
   PASS  routing      6 of 6 items passed, 8005 s
   PASS  drc          3 of 3 items passed, 10746 s
           note: the deck ran on 1102 of the die's 5508 windows; --seed draws others
           note: 519285 markers lie in 19 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL hkc_top (not signed off): 28 passed; failed: slack; open: record; not applicable: frozen, antenna, rebuilt, faults

This is the first whole run of the top that reached its verdict. Against run 39, the static drop (1.71% on both rails, record "Power grid of
the top"), the slew limit (no pin over, where run 39 had 29) and the
gate-level fault run now pass. The slack check fails on two small misses::

   setup/func/SS: -0.009671 ns, u_time_base.bank_time_base[4]$_DFF_P_/QN to u_bank_7/time_base[4];
   1 of 43059 endpoints miss
   hold/func/FF: -0.00326 ns, time_base[22] to u_time_base.port_time_base[22]$_DFF_P_/D;
   19 of 43052 endpoints miss, by 0.02481 ns in all

Setup misses in mbist too, and hold in mbist and shift, on the same paths.
The router's timer read +2.1 ps and +5.5 ps on these paths. Timed in one
session at SS with each extraction, the same layout gives the spine register
``u_time_base.bank_time_base[4]`` a clock arrival of 804.0 ps with the
sign-off run's SPEF and 774.6 ps with the flow's, and the setup slack into
bank 7 is -9.8 ps against +2.1 ps. The clock trunk nets carry the tree's
non-default rule (double spacing), and their extracted capacitance differs
between the two (10.9 fF against 12.1 fF on ``clknet_0_core_clk``). The final
DEF, extracted again in a fresh session with the same rules and cut
resistances, gives 12.1 fF in the router and 10.9 fF in OpenROAD, the tool
that the sign-off command runs, so the difference lies in the two extractors
(tools README, section Extraction). The ECO can close these paths once it
times them on OpenROAD's extraction. An ECO
with 20 ps of hold margin at the ports and 25 ps of setup margin for the
spine repeaters (run 42, not committed) left both misses as they were in a
``--only slack,electrical`` run.

The pending list named only the setup miss, so the run fails on the hold
items; they are now listed. DRC ran on a fifth of the die's 10 um windows, as
the check does on a die of this size. Not run on this layout: a second whole
run after fixes. The own
scripts' results on this layout are in the record "Closing the top".


Whole run on the layout of run 48
---------------------------------

The routed strip of run 48 (flow of commit ``2ea0b96``, record "Closing the
top", Runs 45 to 49) went through ``signoff run signoff/hkc_top.toml --record
-j 8`` at commit ``b22df65``, with the pending list empty of the top's items.
The run took 8,507 s. Lines of the report::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 51 s
   PASS  structure    6 of 6 items passed, 56 s
   PASS  design       14 of 14 items passed, 96 s
   PASS  bench        15 of 15 items passed, 236 s
   PASS  equiv        6 of 6 items passed, 236 s
   PASS  coverage     3 of 3 items passed, 266 s
   PASS  rtl          6 of 6 items passed, 287 s
   PASS  placement    4 of 4 items passed, 330 s
   PASS  gatesim      22 of 22 items passed, 694 s
   PASS  crossings    8 of 8 items passed, 1010 s
   PASS  mutants      2 of 2 items passed, 1202 s
   PASS  grid         7 of 7 items passed, 1715 s
   PASS  macros       7 of 7 items passed, 2134 s
   PASS  power        4 of 4 items passed, 2418 s
   PASS  parasitics   3 of 3 items passed, 2662 s
   PASS  electrical   19 of 19 items passed, 2662 s
   PASS  slack        54 of 54 items passed, 2667 s
           note: timed by the project's Liberty views as given, not flat: hkc_bank
   PASS  corners      14 of 14 items passed, 2667 s
   PASS  ir           2 of 2 items passed, 4777 s
   PASS  drc          3 of 3 items passed, 5603 s
           note: the deck ran on 1102 of the die's 5508 windows; --seed draws others
   PASS  exceptions   3 of 3 items passed, 5851 s
   PASS  constrained  26 of 26 items passed, 5852 s
   PASS  clocks       24 of 24 items passed, 5852 s
   PASS  sdc          30 of 30 items passed, 5854 s
   PASS  lvs          7 of 7 items passed, 6529 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  routing      6 of 6 items passed, 8507 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hkc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The recorded figures (``runs/signoff.csv``): setup slack +0.18 ps at SS
(``time_base[21]`` into its port register), hold slack +5.8 ps at FF
(``time_base[22]``), 131,751 timed endpoints, 0.806 W with each bank at the
95.88 mW of its own run, 3.00 m of wire, and 5,414 MBIST cycles. The slack
check times the banks by their Liberty views; flat timing across both levels
on the same layout (``make flat-timing``) reads +1.2 ps and +2.3 ps. The
setup margin is thin: the ``time_base`` port registers are clocked about
45 ps after the strip's mean, so their input window is narrow, and their
trim pads took setup for hold.

The survivors 14, 15, 27, 91 and 98 noted by the mutants check are argued or
listed in ``runs/mutants.rst``. DRC ran on a fifth of the die's 10 um windows,
as the check does on a die of this size; other draws (``--seed``) were not
run. CI's clean clone of commit ``d4c0a17`` rebuilt both final DEFs byte for
byte (top ``26cf014aaedbc86c``, bank ``82e62ebf99930b31``, sha256 prefixes).
Not run: ``signoff run --release``, since items outside the sign-off command
are open (README, Status).
