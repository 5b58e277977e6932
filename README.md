# rokycany-hkc

rokycany-hkc is the hot-key lease read cache of a 400G SmartNIC. It serves
reads of the hottest keys of a replicated key-value store only while the lease
that the primary granted for each key is valid, and acknowledges a revoke only
once no read that saw the lease can still leave the block. It is built in ASAP7
for a 1.2 GHz core clock as eight identical bank partitions (`hkc_bank`, twelve
256x128 SRAMs each, hardened once and placed eight times) under a top
(`hkc_top`) that steers two lookup ports and the lease channel to the banks and
merges their answers.

![Routed strip](doc/images/hkc_top_routed.png)

The routed strip of run 71, 1,523.2 x 356.1 um, drawn by `make strip-picture`
from the layout of release 1.3 (built from commit `6ea30fb`): the eight banks
with their twelve SRAMs each, the north band (lookup and response ports,
landings and merges) and the south band (lease ingress and acknowledgment
merge), the M8 and M9 power straps see-through in red (VDD) and blue (VSS),
and the signal routing drawn faint.

## Status

This is **release 1.3** of the strip: its layouts are built by commit
`6ea30fb`, with the release note in `doc/release.rst` and the run record in
`runs/release_1_3.rst`. Release 1.3 mends a power-up fault of release 1.2
(commit `02ec143`): at power-up the core could leave its reset before the ring
logic entered its own and take an MBIST start, an injection's arming or a
guard from the ring side's power-up state. Each node's registers now hold
both sides of their crossings for 32 core cycles after a core reset, which
resets the ring side of every crossing, and `make powerup` runs the top bench
from random start states with the resets in three orders. The SLVT share is
now judged on both final layouts (`make bank-vt`, `make top-vt`), and the
clock stage's skew check and the hand-off comparison fail on a miss. The
later commits read the final bank in both levels' own checks, add the pending
rows and the records, and change no layout.

`make signoff SIGNOFF_ARGS="-j 12 --record"` from a clean checkout of
`6ea30fb` (run 71) rebuilt both levels to GDS. The bank's sign-off failed
only its clocks check, on port-register skew at SS (45.1 ps against 41.65 at
2 of 1,233 port registers), which now stands in `signoff/pending`, and the
loop stopped there. On the same build, with that row added (commit
`9b25ff8`, no layout input changed), the top's sign-off
gave `SIGNOFF OPEN hkc_top: 27 passed`, open only on its levels check, which
carries the bank's open row, and the bank's sign-off, run again, gave
`SIGNOFF OPEN hkc_bank: 26 passed`, open on that row. The project's own
scripts then passed on the same layouts (routed-layout checks, SLVT shares,
equivalence of both netlists with the RTL, the scan shift through all 160
chains at gate level, the four-state reset check, the power-up test and flat
timing across both levels), and the budget check failed as listed in
`signoff/pending` (`runs/release_1_3.rst`).

**The design is not signed off as a release.** Neither level gives `SIGNOFF PASS`, and three
targets of the specification are still missed: the bank's port-register skew
at SS (45.1 ps against 41.65), the banks' port budgets in all eight
placements (`make budget-check`, 82 lines over budget), and the skew between
the centre and the banks' registers (194.7 ps against 120 ps). All three
stand in `signoff/pending` with their figures and causes, so `signoff run
--release`, whose bars allow nothing open, was not run.

**RTL freeze** was declared at commit `3a591c5`. The RTL changed since then
only for reasons named in each commit: the MBIST stages and the drain's flags,
the lease port registers, the top's reset copies, the top's own scan ports,
the bank's `BIST_FAIL` register and the crossings' hold after a core reset.
The outlines are frozen (`doc/plan.rst`, Floorplan, Outline at RTL freeze),
are locked as die-area goals, and the bank's floorplan takes them as fixed
numbers.

The figures below come from run 71, the project's own scripts on the same
layouts and, where they do not give a figure, the run named in the row. Both
levels' sign-off figures are recorded in `runs/signoff.csv`.

| target (specification) | measured | run |
|---|---|---|
| core clock 1.2 GHz at SS, 5% OCV, 25 ps setup uncertainty | bank: +18.3 ps; top: +4.8 ps, +9.2 ps in flat timing across both levels | both sign-off runs and the `flat-timing` step, run 71 |
| hold at every corner, 8 ps uncertainty | bank: +3.7 ps at FF; top: +2.3 ps at FF, +2.5 ps at FF in flat timing | same |
| skew between centre and bank registers at most 120 ps at SS | **194.7 ps** between the earliest and latest registers of both levels in flat timing (top from 689.6 ps, bank 7 up to 884.3 ps); 152.2 ps at the clock stage | `make flat-timing`, `make top-clock` (`skew.txt`), run 71 |
| port-register skew at most 5% of the period (sign-off clocks check) | bank **45.1 ps** at SS (31.9 at TT, 24.3 at FF); top 41.0 ps; against 41.65 ps | both sign-off runs, run 71 |
| static IR drop at most 3% a rail (bank 1%, top 2%) | bank 0.41% (VDD) and 0.50% (VSS), 96.0 mW; top 1.88% (VDD) and 1.69% (VSS), 0.806 W (estimates) | both sign-off runs, run 71 |
| SLVT at most 35% of cells | bank 4.9% (2,235 of 45,384 cells); top 26.5% of its own 84,180 cells, 9.0% of the whole strip's 447,252 | `make bank-vt`, `make top-vt`, run 71 |
| bank port budgets hold in all eight placements | **82 lines over budget**: end banks' spine inputs up to 602.8 ps of 550 (`req0_data[26]` at bank 7), scan ports in the functional modes, early use down to -25.6 ps | `make budget-check`, run 71; splits in `runs/hkc_bank_budgets.rst` |
| utilization 63% in each partition | die areas 35,475 and 542,469 um2, the locked goals, at the frozen outlines | goals checks of both sign-off runs, run 71 |
| scan chains at most 800 flops | 132 chains through the banks and 28 of the top's own flops (36 to 713 flops), all 160 shifted through at gate level | `gate-scan-top`, run 71 |
| no control output unknown after reset | every control output 0 or 1 at both levels | `four-state-reset`, run 71 |
| both resets in any order at their minimum lengths from a random start state | 5,400 of 5,400 power-up runs pass (cases A, B and C, 8 and 4 banks): readies at edge *u* + 262, no MBIST run, every first READ a HIT | `make powerup`, run 71 |
| lookup rate 100% per port on evenly spread keys | 100.0% (`bench_lookup_rate_pct`) | `hkc_top_tb +test=workload`, top sign-off run |
| MBIST under 40,000 core cycles | 5,414 cycles over all 96 macros (estimate) | `hkc_top_tb +test=mbist`, top sign-off run |
| a planted fault fails MBIST and names bank and macro | fails, bank 6 in `MBIST_STATUS` and `u_slab_8` in that bank's `BIST_FAIL` | `hkc_top_tb +test=mbist_fault`, `runs/hkc_top_bist.rst` |
| lookup 14 cycles, revoke to acknowledgment 18 | 14 and 18 on every bank | `hkc_top_tb` latency checks |
| coverage at least 90% of lines and branches | bank 100% and 98.0%, top 99.8% and 98.9% | bench and coverage checks of both sign-off runs |
| cells: bank 36,000 planned (locked 72,000) | 28,584 synthesized, 45,384 in the final layout | bank sign-off run |
| cells: top 32,000 planned (locked 64,000) | 36,331 synthesized (the eight bank instances aside), 84,180 after the ECO and trim | top sign-off run, `make top-vt` |
| DRC and LVS | both levels: DRC and LVS clean, 0 router violations (the kit has no LVS deck, so LVS traces metal and vias to the cells' pins) | both sign-off runs, run 71 |
| slew at most 320 ps; clock slew at most 60 ps at TT | data: both levels clean (electrical check); clock: bank 35.6 ps, top 38.3 ps | sign-off electrical and clocks checks |

Figures that rest on the abstract SRAM models (the macros' timing, power and
IR drop) are estimates.

Open at the time of these figures:

- the bank's port-register skew at SS, 45.1 ps against 41.65 at
  `u_bist.mismatch[8]` and one more of its 1,233 port registers (TT and FF
  pass; release 1.2's bank read 21.4 ps). The bank's flow bounds that skew
  only through the clock-gate swap in its ECO; moving the late registers up
  the tree would change the bank's views and so the top, and was not done
  (design review row 47, `signoff/pending`);
- the banks' port budgets: `make budget-check` fails with 82 lines over
  budget. The end banks' spine inputs use up to 602.8 ps of their 550, the
  ring chains' scan ports are budgeted as core ports, the core chains' scan
  hops between banks exceed the 333 ps that each side is given in the
  functional modes, and early use falls to -25.6 ps. `make budget-windows`
  shows the buses where the bank's own slack and the top's use leave no room
  for one set, and four splits (runs 50 to 53, `runs/hkc_bank_budgets.rst`)
  found the causes: a scan chain hop between banks can take more than a core
  cycle, the lease data's early budget must serve SS and FF with one number,
  and the top's trim spends the early budget by clocking launch registers
  earlier. None is committed;
- the skew between the centre and the banks' registers, 194.7 ps against
  120 ps at SS in flat timing (152.2 ps at the clock stage): the clock stage
  hangs the spine gates higher on the tree to clock the spine registers
  early for the spine's setup, and both cannot be met without a shared trunk
  or a faster spine. Runs 61 to 68 (`runs/hkc_top_skew_floor.rst`) tried a
  floor under the spine registers; the best, run 68, read 113.4 ps but its
  top failed the sign-off's port-register skew, and its flow was taken back;
- the top's layout is not reproducible bit for bit: its placement stage gave
  run 69 and run 71 different placements from the same inputs (design review
  row 48), and its margins are thin (+5.8 ps of setup at SS and +2.5 ps of
  hold at FF in the flow's timer), so a rebuild can end on either side of
  zero. Each release run is judged on its own layout, whose DEF's SHA-256 is
  in `runs/release_1_3.rst`. The stitch change of run 70, which the bank's
  ECO replaced, is kept as `runs/attempts/stitch_chain_end_run70.patch` and
  applies at `79139cf`;
- a ring reset that comes second and falls more than 140 ns after
  `core_rst_n` rises can leave the ring nodes time to form a register write
  from their power-up state after the crossings' hold (design review row 43).
  The integration guide asks for a ring reset that falls within 140 ns of
  that rise; the case was not simulated;
- a shared clock trunk is not built, no tracks are reserved for the spine,
  the spine repeaters are not fixed on their plan (design review row 34),
  and the bank's own insertion delay was not lowered;
- the trim's clock-slew guard (design review row 40) did not act in run 71;
- the ECO stage still reads the constraints before its own extraction, so its
  port budgets take a reference register from the placed wires; the trim
  corrects what that leaves (`runs/hkc_top_closure.rst`, Runs 45 to 49);
- the bank's rtl check in sign-off passes with 16 of its 31,261 compare
  points resting on 20,000 random cycles rather than a proof (bits of
  `u_ecc_stage.e8_syndrome`); the project's own equivalence check
  (`make bank-equiv`) proves the final netlist equal to the RTL with
  `scan_en` held at 0;
- one of the top's surviving mutants has no test (`runs/mutants.rst`): a
  configuration word that reaches the core earlier than the interface
  bounds;
- the hand-off views (`make handoff`, `make handoff-compare`) and the top's
  drop maps were not made again for release 1.3's layout; those in
  `runs/hkc_top_views.rst` and `doc/images` are of release 1.2;
- lookups on uniformly random keys are accepted at 0.996 to 0.999 per cycle
  and port over 100,000 cycles (0.998 on average) with 8 banks and about
  0.955 with 4, a limit of the design described in the specification.

## Use

The test command, which CI runs, is

    make ci

It runs the unit tests, the power-up test from random start states, the
function checks of both levels (locked limits, design, benches, coverage,
mutants), both levels through detailed
routing, the ECO, the top's trim and GDS, the early constraint and tap checks, the project's
floorplan, scan, SLVT and routed-layout checks, equivalence of both final netlists
with the RTL, and the failure of each own check on a bad case
(`scripts/ci.sh`). Other targets:

| target | what it does |
|---|---|
| `make bank-final`, `make bank-views` | the bank to GDS, and its LEF and Liberty views by corner |
| `make top-place`, `make top-clock`, `make top-eco`, `make top-trim`, `make top-final` | the top through placement, clock tree, ECO, trim (the last ECO in two rounds, timed on OpenROAD's extraction), and to GDS |
| `make checks`, `make check-fails` | own checks, and their failure on known bad cases |
| `make gate-scan-top`, `make four-state-reset` | scan shift through every chain at gate level, unknowns after reset |
| `make powerup` | the top bench from random start states of every flop, with the two resets in three orders at their minimum lengths, at 8 and 4 banks (5,400 runs) |
| `make bank-vt`, `make top-vt` | the SLVT share of each final layout against 35%, the top by its own cells and as the whole strip |
| `make flat-timing`, `make budget-check` | flat timing across both levels, and the banks' port budgets against it |
| `make budget-windows` | for each bank bus, the final bank's own slack at its ports against the flat timing's use, and whether one set of budgets can fit (a report, not a check) |
| `make strip-picture`, `make top-ir-maps` | the routed strip's picture, and the drop maps of the top's grid from a sign-off run |
| `make handoff`, `make handoff-compare` | the hand-off views of both levels from the final layouts into `build/handoff` (GDS of the strip with its banks and of the bank, LEF abstracts, Liberty at SS, TT and FF, final netlists, SPEF at each corner, the strip's SDC of every mode), and the strip's port slack from its views against flat timing |
| `make signoff` | every level from the sources to GDS, both whole sign-off runs and the own scripts (outside CI) |
| `make model` | Murphi models of the lease protocol and the bank pipeline (outside CI) |

## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD
(the top's extraction for its trim and final layout, pictures), KLayout and its Python module (GDS merge, the strip's picture),
NumPy, Verilator, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts. Synthesis, layout, four-state simulation and
equivalence run on the team's tools, named with their versions and steps in
`tools/README.rst`.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `hkc_pkg.sv`, `common/`, `bank/`, `top/` |
| `tb/` | the self-checking benches of both levels, the reference model, the gate-level scan and reset benches |
| `tests/` | unit tests of the shared modules, and bad cases for the own checks |
| `model/` | Murphi models |
| `constraints/` | SDC by level and mode (func, mbist, shift) |
| `flow/` | the Tcl flow by stage (`lib/`), the setup, floorplan, clock and ECO files of each level, and flat timing (`flat/`) |
| `signoff/` | sign-off configurations, locked limits and pending misses |
| `designs/` | the sources and benches of each level for sign-off |
| `doc/` | specification (`plan.rst`), interface, integration notes, design review table, release note |
| `runs/` | run table, run records and `signoff.csv` |
| `scripts/` | own checks and the landing script |
| `tools/` | everything specific to the team's tools |
