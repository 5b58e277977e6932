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

The routed strip of run 59, 1,523.2 x 356.1 um, drawn by `make strip-picture`
from the layout of release 1.1 (commit `edb21e1`): the eight banks with
their twelve SRAMs each, the north band (lookup and response ports, landings
and merges) and the south band (lease ingress and acknowledgment merge), the
M8 and M9 power straps see-through in red (VDD) and blue (VSS), and the
signal routing drawn faint.

## Status

This is **release 1.1** of the strip: commit `6227b96`, whose flow, RTL,
constraints and scripts are those of commit `edb21e1` (the later commit adds
only pending rows and documents), with the release note in
`doc/release.rst`. Release 1.1 adds the bank register `BIST_FAIL`, which
names the failing macro of an MBIST run. Release 1.0 was commit `2dccc1a`
(`runs/release_1_0.rst`): its layout gave `SIGNOFF PASS` at both levels but
named only the bank of a failing macro, and it failed the budget check too.
The BIST register moved both layouts, and the new layout misses three
sign-off items that release 1.0 met (below).

`make signoff` from a clean checkout of `edb21e1` rebuilt both levels to GDS
and stopped at the bank's sign-off, whose clocks check found the bank's
port registers 52.7 ps apart against 41.65 ps. With that miss listed in
`signoff/pending`, `make signoff` at `6227b96` in the same clone went on from
the bank's sign-off (`runs/release_1_1.rst`): `SIGNOFF OPEN hkc_bank: 26
passed; open: clocks` and `SIGNOFF FAIL hkc_top: 25 passed; failed: ir, clocks; open: levels`. The top's clocks check found
5 of 18,466 clock pins at 72.5 ps of slew at TT against 60 ps, at spine
launch registers that the trim had clocked one level up the tree, and its
ir check a static drop of 2.06% on VDD against its 2% share. The
project's own scripts were then run on the same layouts (the DEFs of both
levels have the same SHA-256 in the project's build folder) and all passed
but the budget check.

**The design is not signed off.** The top's clock slew and VDD drop, the
bank's port-register skew, the banks' port budgets (`make budget-check` fails with 83 lines over budget) and the
skew between the centre and the banks' registers (155.2 ps against the
120 ps of the specification) stand in `signoff/pending` with their figures
and causes, and `signoff run --release` was not run.

**RTL freeze** was declared at commit `3a591c5`. The RTL changed since then
only for reasons named in each commit: the MBIST stages and the drain's flags,
the lease port registers, the top's reset copies, the top's own scan ports
and the bank's `BIST_FAIL` register. The outlines are frozen (`doc/plan.rst`,
Floorplan, Outline at RTL freeze), are locked as die-area goals, and the
bank's floorplan takes them as fixed numbers.

The figures below come from that run, from the project's own scripts in it
and, where they do not give a figure, from the run named in the row. Both
levels' sign-off figures are recorded in `runs/signoff.csv`.

| target (specification) | measured | run |
|---|---|---|
| core clock 1.2 GHz at SS, 5% OCV, 25 ps setup uncertainty | bank: +18.4 ps; top: +5.8 ps, +5.7 ps in flat timing across both levels | both sign-off runs of `make signoff` at `6227b96`; `make flat-timing` on the same layouts (run 59) |
| hold at every corner, 8 ps uncertainty | bank: +1.3 ps at FF; top: +3.3 ps at FF, +2.4 ps at FF in flat timing | same |
| skew between centre and bank registers at most 120 ps at SS | **155.2 ps** between the earliest and latest registers of both levels in flat timing; 112.5 ps at the clock stage, before the trim clocks 15 spine launch registers one level up | `make flat-timing`, `make top-clock` (`skew.txt`), run 59 |
| port-register skew at most 5% of the period (sign-off clocks check) | **bank: 52.7 ps** against 41.65 ps at SS, 61 of 1,234 port registers (behind the lease queue's clock gate); top: within the limit | both sign-off runs in `make signoff` |
| static IR drop at most 3% a rail (bank 1%, top 2%) | bank 0.58% (VDD) and 0.55% (VSS); top **2.06%** (VDD) against 2% and 1.76% (VSS), 0.806 W (estimate); release 1.0 read 1.71% on both | both sign-off runs of `make signoff` at `6227b96` |
| bank port budgets hold in all eight placements | **83 lines over budget**: end banks' spine inputs up to 619 ps of 550, scan ports in the functional modes, early use down to -41 ps | `make budget-check` on run 59; splits in `runs/hkc_bank_budgets.rst` |
| utilization 63% in each partition | bank 63.1% at the floorplan of the frozen outline | bank flow, run 59 |
| scan chains at most 800 flops | 132 chains through the banks and 28 of the top's own flops (32 to 713 flops), all 160 shifted through at gate level | `make gate-scan-top` on run 59 |
| no control output unknown after reset | every control output 0 or 1 at both levels | `make four-state-reset` on run 59 |
| lookup rate 100% per port on evenly spread keys | 100.0% (`bench_lookup_rate_pct`) | `hkc_top_tb +test=workload` |
| MBIST under 40,000 core cycles | 5,414 cycles over all 96 macros (estimate) | `hkc_top_tb +test=mbist` |
| a planted fault fails MBIST and names bank and macro | fails, bank 6 in `MBIST_STATUS` and `u_slab_8` in that bank's `BIST_FAIL` | `hkc_top_tb +test=mbist_fault`, `runs/hkc_top_bist.rst` |
| lookup 14 cycles, revoke to acknowledgment 18 | 14 and 18 on every bank | `hkc_top_tb` latency checks |
| coverage at least 90% of lines and branches | bank 100% and 98.0%, top 99.8% and 98.9% | bench and coverage checks of both sign-off runs |
| cells: bank 36,000 planned (locked 72,000) | 28,939 synthesized | bank sign-off run |
| cells: top 32,000 planned (locked 64,000) | 36,452 synthesized (the eight bank instances aside), 85,536 after the ECO and trim (14,046 spine repeaters, 18,408 hold buffers, 1,289 port hold pads, 171 trim pads) | top synthesis, `scripts/count_cells.py` on run 59 |
| DRC and LVS | bank: DRC and LVS clean; top: 0 router violations, DRC and LVS clean (the kit has no LVS deck, so LVS traces metal and vias to the cells' pins) | both sign-off runs of `make signoff` at `6227b96` |
| slew at most 320 ps; clock slew at most 60 ps at TT | data: bank and top clean (electrical check passes); clock: bank clean, **top 72.5 ps** at 5 of 18,466 clock pins | sign-off electrical and clocks checks |

Figures that rest on the abstract SRAM models (the macros' timing, power and
IR drop) are estimates.

Open at the time of these figures:

- the top's clock slew: the trim clocks a spine launch register one level
  up the tree, onto the net that drives its leaf buffer, and does not check
  that net's slew. Its two rounds moved 15 registers, and 5 clock pins reach
  72.5 ps at TT against 60 ps. No fix was tried;
- the top's VDD drop, 2.06% against its 2% share, worst at a core_clk
  trunk buffer in the north band at the strip's centre, where release 1.0's
  layout read 1.71% on the same grid and power. Its cause was not analysed;
- the bank's port-register skew: the bank's ECO delays the lease queue's
  clock gate one buffer a round until the enable from the spine port meets
  setup. At the frozen outline it took two rounds, where release 1.0's bank
  took one, and the 61 port registers behind the gate are clocked 52.7 ps
  after the mean against the 41.65 ps that sign-off allows. No fix was
  tried;
- the banks' port budgets: `make budget-check` fails. `make budget-windows`
  shows the buses where the bank's own slack and the top's use leave no
  room for one set, and four splits (runs 50 to 53,
  `runs/hkc_bank_budgets.rst`) found the causes: a scan chain hop between
  banks can take more than a core cycle, the lease data's early budget must
  serve SS and FF with one number, and the top's trim spends the early
  budget by clocking launch registers earlier. The best of them met the
  bank's setup at sign-off but missed one hold end by 2.8 ps, and its top
  was 9.6 ps short in flat timing. None is committed;
- the skew between the centre and the banks' registers, 155.2 ps against
  120 ps at SS in the final layout: the trim clocks spine launch registers
  early to meet the spine's setup, and both cannot be met without a shared
  trunk or a faster spine;
- a shared clock trunk is not built, no tracks are reserved for the spine,
  the spine repeaters are not fixed on their plan (later legalizations can
  move them, design review row 34), and the bank's own insertion delay was
  not lowered;
- the top's margins are thin: +5.8 ps in the flow's timer of setup at SS and +2.6 ps in the flow's timer of
  hold at FF in sign-off, and the result of the layout flow moves by tens of
  ps with any change upstream of the ECO (`runs/release_1_1.rst`, runs 55 to
  59);
- the ECO stage still reads the constraints before its own extraction, so its
  port budgets take a reference register from the placed wires; the trim
  corrects what that leaves (`runs/hkc_top_closure.rst`, Runs 45 to 49);
- one of the top's surviving mutants has no test (`runs/mutants.rst`): a
  configuration word that reaches the core earlier than the interface
  bounds;
- lookups on uniformly random keys are accepted at 99.8% to 99.9% over
  100,000 cycles, a limit of the design described in the specification.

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
