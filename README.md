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

The routed strip of run 60, 1,523.2 x 356.1 um, drawn by `make strip-picture`
from the layout of release 1.2 (built from commit `02ec143`): the eight banks
with their twelve SRAMs each, the north band (lookup and response ports,
landings and merges) and the south band (lease ingress and acknowledgment
merge), the M8 and M9 power straps see-through in red (VDD) and blue (VSS),
and the signal routing drawn faint.

## Status

This is **release 1.2** of the strip: commit `02ec143`, with the release note
in `doc/release.rst`. The later commits add records, documents, pictures and
the figures of pending rows; `a083379` changed the top's flow (run 68) and
`94d9ae1` took that change back, so `main` builds release 1.2's layouts. Release 1.2 mends the three sign-off misses of
release 1.1 (commit `6227b96`) at their causes: the bank's ECO gives the
lease queue's late-enabled clock gate the low-threshold flavour before it
delays it, the top's clock stage spreads the clock builder's delay chains
along the band, and the top's trim gives a moved register its own clock
buffer where the upper clock net's slew is high (`runs/release_1_2.rst`).
Release 1.0 was commit `2dccc1a` (`runs/release_1_0.rst`).

`make signoff SIGNOFF_ARGS="-j 12 --record"` from a clean checkout of
`02ec143` rebuilt both levels to GDS and gave `SIGNOFF PASS hkc_bank: 27
passed` and `SIGNOFF PASS hkc_top: 28 passed` (`runs/release_1_2.rst`). It
then ran the project's own scripts on the same layouts: the routed-layout
checks, equivalence of both netlists with the RTL, the scan shift through
all 160 chains at gate level, the four-state reset check and flat timing
across both levels passed, and the budget check, the last step, failed as
listed in `signoff/pending`.

**The design is not signed off as a release.** Both levels pass the
sign-off command, but two targets of the specification are still missed:
the banks' port budgets do not hold in all eight placements (`make
budget-check`, 83 lines over budget), and the skew between the centre and
the banks' registers is 187.0 ps against 120 ps. Both stand in
`signoff/pending` with their figures, causes and the attempts made (four
budget splits, runs 50 to 53; the clock structures of runs 43, 48, 59 and
60, and the skew floor of runs 62 to 68), so `signoff run --release`, whose bars allow nothing open, was not run.

**RTL freeze** was declared at commit `3a591c5`. The RTL changed since then
only for reasons named in each commit: the MBIST stages and the drain's flags,
the lease port registers, the top's reset copies, the top's own scan ports
and the bank's `BIST_FAIL` register. The outlines are frozen (`doc/plan.rst`,
Floorplan, Outline at RTL freeze), are locked as die-area goals, and the
bank's floorplan takes them as fixed numbers.

The figures below come from that run, from the project's own scripts on the
same layouts and, where they do not give a figure, from the run named in the
row. Both levels' sign-off figures are recorded in `runs/signoff.csv`.

| target (specification) | measured | run |
|---|---|---|
| core clock 1.2 GHz at SS, 5% OCV, 25 ps setup uncertainty | bank: +18.8 ps; top: +4.6 ps, +4.4 ps in flat timing across both levels | both sign-off runs of `make signoff` of `02ec143`; its `flat-timing` step on the same layouts (run 60) |
| hold at every corner, 8 ps uncertainty | bank: +1.1 ps at FF; top: +5.8 ps at FF, +5.8 ps at FF in flat timing | same |
| skew between centre and bank registers at most 120 ps at SS | **187.0 ps** between the earliest and latest registers of both levels in flat timing; 179.4 ps at the clock stage, which hangs the spine gates higher on the tree. Run 68 (the flow of `a083379`, taken back) read 113.4 ps with setup +3.9 ps and hold +3.0 ps in flat timing, but its top failed the sign-off's port-register skew (46.8 ps at TT against 41.65) | `make flat-timing`, `make top-clock` (`skew.txt`), run 60; `runs/hkc_top_skew_floor.rst` |
| port-register skew at most 5% of the period (sign-off clocks check) | bank 21.4 ps, top 35.6 ps, against 41.65 ps at SS | both sign-off runs of `make signoff` of `02ec143` |
| static IR drop at most 3% a rail (bank 1%, top 2%) | bank 0.47% (VDD) and 0.55% (VSS), 95.9 mW; top 1.80% (VDD) and 1.62% (VSS), 0.805 W; 2.27% along the worst path from a feed point to a bank cell (estimates) | both sign-off runs of `make signoff` of `02ec143` |
| bank port budgets hold in all eight placements | **83 lines over budget**: end banks' spine inputs up to 585 ps of 550, scan ports in the functional modes, early use down to -34 ps at a centre bank's lease inputs | `make budget-check` in `make signoff` of `02ec143`; splits in `runs/hkc_bank_budgets.rst` |
| utilization 63% in each partition | bank 63.1% at the floorplan of the frozen outline; die areas 35,475 and 542,469 um2, the locked goals | bank flow, run 60; goals checks of both sign-off runs |
| scan chains at most 800 flops | 132 chains through the banks and 28 of the top's own flops (37 to 713 flops), all 160 shifted through at gate level | `gate-scan-top` in `make signoff` of `02ec143` |
| no control output unknown after reset | every control output 0 or 1 at both levels | `four-state-reset` in `make signoff` of `02ec143` |
| lookup rate 100% per port on evenly spread keys | 100.0% (`bench_lookup_rate_pct`) | `hkc_top_tb +test=workload`, top sign-off run |
| MBIST under 40,000 core cycles | 5,414 cycles over all 96 macros (estimate) | `hkc_top_tb +test=mbist`, top sign-off run |
| a planted fault fails MBIST and names bank and macro | fails, bank 6 in `MBIST_STATUS` and `u_slab_8` in that bank's `BIST_FAIL` | `hkc_top_tb +test=mbist_fault`, `runs/hkc_top_bist.rst` |
| lookup 14 cycles, revoke to acknowledgment 18 | 14 and 18 on every bank | `hkc_top_tb` latency checks |
| coverage at least 90% of lines and branches | bank 100% and 98.0%, top 99.8% and 98.9% | bench and coverage checks of both sign-off runs |
| cells: bank 36,000 planned (locked 72,000) | 28,939 synthesized | bank sign-off run |
| cells: top 32,000 planned (locked 64,000) | 36,305 synthesized (the eight bank instances aside), 84,245 after the ECO and trim (13,665 spine repeaters, 17,203 hold buffers, 1,397 port hold pads, no trim pads) | top sign-off run; `scripts/count_cells.py` on run 60 |
| DRC and LVS | both levels: DRC and LVS clean, 0 router violations (the kit has no LVS deck, so LVS traces metal and vias to the cells' pins) | both sign-off runs of `make signoff` of `02ec143` |
| slew at most 320 ps; clock slew at most 60 ps at TT | data: both levels clean (electrical check); clock: bank 35.6 ps, top 34.7 ps | sign-off electrical and clocks checks |

Figures that rest on the abstract SRAM models (the macros' timing, power and
IR drop) are estimates.

Open at the time of these figures:

- the banks' port budgets: `make budget-check` fails with 83 lines over
  budget. The end banks' spine inputs use up to 585 ps of their 550, the
  ring chains' scan ports are budgeted as core ports, the core chains' scan
  hops between banks exceed the 333 ps that each side is given in the
  functional modes, and early use falls to -34 ps on a centre bank's lease
  inputs. `make budget-windows` shows the buses where the bank's own slack
  and the top's use leave no room for one set, and four splits (runs 50 to
  53, `runs/hkc_bank_budgets.rst`) found the causes: a scan chain hop between
  banks can take more than a core cycle, the lease data's early budget must
  serve SS and FF with one number, and the top's trim spends the early
  budget by clocking launch registers earlier. The best of them met the
  bank's setup at sign-off but missed one hold end by 2.8 ps, and its top
  was 9.6 ps short in flat timing. None is committed;
- the skew between the centre and the banks' registers, 187.0 ps against
  120 ps at SS in flat timing of the final layouts (179.4 ps at the clock
  stage): the clock stage hangs the spine gates higher on the tree to clock
  the spine registers early for the spine's setup, and both cannot be met
  without a shared trunk or a faster spine. Runs 61 to 68
  (`runs/hkc_top_skew_floor.rst`) tried again: the spine on M6 alone slowed
  its stages at global route; a floor under the spine registers at the clock
  stage and in the trim, port pads priced by their delay, and a trim that
  swaps short port paths' ends and blocked spine registers to low threshold
  and gives back hold buffers, brought run 68 to 113.4 ps with setup +3.9 ps
  and hold +3.0 ps in flat timing. Its top then failed the sign-off's
  port-register skew (46.8 ps at TT and 50.7 ps at FF against 41.65, at the
  first flop of the top's scan chain 16), whose cause was not analysed, and
  its power and ir checks did not run, so the flow change (`a083379`) was
  taken back (`94d9ae1`);
- a shared clock trunk is not built, no tracks are reserved for the spine,
  the spine repeaters are not fixed on their plan (later legalizations can
  move them, design review row 34), and the bank's own insertion delay was
  not lowered;
- the top's margins are thin: +4.4 ps of setup at SS and +5.7 ps of hold at
  FF in the flow's timer, and the layout flow's result moves by tens of ps
  with any change upstream of the ECO (`runs/release_1_1.rst`, runs 55 to
  59; `runs/release_1_2.rst`, run 60);
- the trim's new clock-slew guard did not act in run 60, which moved no
  register. A probe on run 60's ECO database showed it hangs a moved
  register on a buffer of its own, which gains about half of a direct move
  (16 ps against 33 at SS), so a spine path that needs more would stay short
  (design review row 40, `runs/release_1_2.rst`);
- the ECO stage still reads the constraints before its own extraction, so its
  port budgets take a reference register from the placed wires; the trim
  corrects what that leaves (`runs/hkc_top_closure.rst`, Runs 45 to 49);
- the bank's rtl check in sign-off passes with 12 of its 31,279 compare
  points resting on 20,000 random cycles rather than a proof (bits of
  `u_ecc_stage.e8_syndrome`); the project's own equivalence check
  (`make bank-equiv`) proves the final netlist equal to the RTL with
  `scan_en` held at 0;
- one of the top's surviving mutants has no test (`runs/mutants.rst`): a
  configuration word that reaches the core earlier than the interface
  bounds;
- lookups on uniformly random keys are accepted at 0.996 to 0.999 per cycle
  and port over 100,000 cycles (0.998 on average) with 8 banks and about
  0.955 with 4, a limit of the design described in the specification.

## Use

The test command, which CI runs, is

    make ci

It runs the unit tests, the function checks of both levels (locked limits,
design, benches, coverage, mutants), both levels through detailed
routing, the ECO, the top's trim and GDS, the early constraint and tap checks, the project's
floorplan, scan and routed-layout checks, equivalence of both final netlists
with the RTL, and the failure of each own check on a bad case
(`scripts/ci.sh`). Other targets:

| target | what it does |
|---|---|
| `make bank-final`, `make bank-views` | the bank to GDS, and its LEF and Liberty views by corner |
| `make top-place`, `make top-clock`, `make top-eco`, `make top-trim`, `make top-final` | the top through placement, clock tree, ECO, trim (the last ECO in two rounds, timed on OpenROAD's extraction), and to GDS |
| `make checks`, `make check-fails` | own checks, and their failure on known bad cases |
| `make gate-scan-top`, `make four-state-reset` | scan shift through every chain at gate level, unknowns after reset |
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
