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

The routed strip of run 48, 1,523.2 x 356.1 um, drawn by `make strip-picture`
from the layout made by the flow of commit `2ea0b96`: the eight banks with
their twelve SRAMs each, the north band (lookup and response ports, landings
and merges) and the south band (lease ingress and acknowledgment merge), the
M8 and M9 power straps see-through in red (VDD) and blue (VSS), and the
signal routing drawn faint.

## Status

This is **release 1.0** of the strip: commit `2dccc1a` for the flow, RTL,
constraints and scripts, with the release note in `doc/release.rst`. `make
signoff` from a clean checkout of that commit rebuilt both levels to GDS in
2 h 36 min, gave `SIGNOFF PASS` at `hkc_bank` and `hkc_top`, and passed every
project script but the budget check (`runs/release_1_0.rst`). Both final
DEFs came out byte for byte the same as those of run 48. Later commits add
the `ring_stall` bench case, the `make budget-windows` report and records,
and change no layout. **The design is not signed off as a release**: the
banks' port budgets do not hold in all eight placements (`make budget-check`
fails, and four new splits are recorded in `runs/hkc_bank_budgets.rst`) and
the skew between the centre and the banks' registers is 142.6 ps against the
120 ps of the specification, so `signoff run --release` was not run.

**RTL freeze** was declared at commit `3a591c5`. The RTL changed since then
only for reasons named in each commit: the MBIST stages and the drain's flags,
the lease port registers, the top's reset copies and the top's own scan
ports. The outlines are frozen (`doc/plan.rst`, Floorplan, Outline at RTL
freeze) and are locked as die-area goals.

The **bank is signed off**: its whole sign-off run at commit `97e6548` gave
`SIGNOFF PASS` with 28 checks and is recorded in `runs/signoff.csv`, and the
run at commit `04ab58f`, with the bench cases of `runs/mutants.rst`, gave
`SIGNOFF PASS` again with the same figures (`runs/hkc_bank_signoff.rst`).

The **top is signed off**: its whole sign-off run on the routed strip of run
48 (layout of the flow at commit `2ea0b96`, run at commit `b22df65`,
`runs/hkc_top_signoff.rst`) gave `SIGNOFF PASS` with 29 checks and is
recorded in `runs/signoff.csv`. Run 48 adds a trim stage after the ECO
(`flow/hkc_top/trim.tcl`) that times the routed strip on OpenROAD's
extraction, the one sign-off runs, one corner a session: it clocks three
spine launch registers one level up the tree and pads 43 hold ends. Its setup
margin is thin: +0.18 ps at SS at the `time_base[21]` port register.

The figures below come from that run and, where it does not give them,
from the whole sign-off runs and the project's scripts on the same layouts
(run 48), each named in its row.

| target (specification) | measured | run |
|---|---|---|
| core clock 1.2 GHz at SS, 5% OCV, 25 ps setup uncertainty | bank: +17.2 ps; top: +0.18 ps (`time_base[21]` port register), +1.2 ps in flat timing across both levels | `make signoff` at `2dccc1a` (both sign-off runs, `make flat-timing`) |
| hold at every corner, 8 ps uncertainty | bank: +1.9 ps at FF; top: +5.8 ps at FF, +2.3 ps at FF in flat timing | same |
| skew between centre and bank registers at most 120 ps at SS | **142.6 ps**, from the spine registers clocked early (108.2 ps in run 43, which kept them within the limit but missed setup on the lease spine by 23.1 ps) | `make top-clock` (`skew.txt`), tree of runs 41 and 48 |
| static IR drop at most 3% a rail (bank 1%, top 2%) | bank 0.47% and 0.45%; top 1.71% (VDD) and 1.71% (VSS), 0.806 W (estimate) | `make signoff` at `2dccc1a`, drop per rail from the whole runs on run 48 |
| bank port budgets hold in all eight placements | **98 lines over budget**: end banks' spine inputs up to 581 ps of 550, scan ports in the functional modes, early use down to -38 ps | `make budget-check` in `make signoff` at `2dccc1a`; new splits in `runs/hkc_bank_budgets.rst` |
| utilization 63% in each partition | bank 63.0% at the floorplan, 67.5% routed | bank sign-off run |
| scan chains at most 800 flops | 132 chains through the banks (576 to 680 flops) and 28 of the top's own flops (27 to 713), all 160 shifted through at gate level | `make gate-scan-top` in `make signoff` at `2dccc1a` |
| no control output unknown after reset | every control output 0 or 1 at both levels | `make four-state-reset` in `make signoff` at `2dccc1a` |
| lookup rate 100% per port on evenly spread keys | 100.0% (`bench_lookup_rate_pct`) | `hkc_top_tb +test=workload` |
| MBIST under 40,000 core cycles | 5,414 cycles over all 96 macros (estimate) | `hkc_top_tb +test=mbist` |
| a planted fault fails MBIST and names bank and macro | fails and names bank 6 in `MBIST_STATUS`; **the macro is not reported** | `hkc_top_tb +test=mbist_fault`, `runs/hkc_top_bist.rst` |
| lookup 14 cycles, revoke to acknowledgment 18 | 14 and 18 on every bank | `hkc_top_tb` latency checks |
| coverage at least 90% of lines and branches | bank 100% and 98.0%, top 99.7% and 98.4% | bench and coverage checks |
| cells: bank 36,000 planned (locked 72,000) | 28,613 synthesized | bank sign-off run |
| cells: top 32,000 planned (locked 64,000) | 36,483 synthesized (the eight bank instances aside), 84,115 after the ECO and trim (13,635 spine repeaters, 17,398 hold buffers, 1,202 port hold pads, 43 trim hold pads) | top synthesis, `runs/hkc_top_closure.rst` |
| DRC and LVS | bank: DRC and LVS clean; top: 0 router violations, DRC and LVS clean (DRC on 1,102 of 5,508 windows, as the check draws them; the kit has no LVS deck, so LVS traces metal and vias to the cells' pins) | bank and top sign-off runs |
| slew at most 320 ps | bank clean; top clean (electrical check passes) | sign-off electrical check |

Figures that rest on the abstract SRAM models (the macros' timing, power and
IR drop) are estimates.

Open at the time of these figures:

- the banks' port budgets: `make budget-check` fails. `make budget-windows`
  shows the buses where the bank's own slack and the top's use leave no
  room for one set, and four new splits (runs 50 to 53,
  `runs/hkc_bank_budgets.rst`) found the causes: a scan chain hop between
  banks can take more than a core cycle, the lease data's early budget must
  serve SS and FF with one number, and the top's trim spends the early
  budget by clocking launch registers earlier. The best of them met the
  bank's setup at sign-off but missed one hold end by 2.8 ps, and its top
  was 9.6 ps short in flat timing. None is committed;
- the skew between the centre and the banks' registers, 142.6 ps against
  120 ps at SS: the spine registers are clocked early to meet the spine's
  setup, and both cannot be met without a shared trunk or a faster spine;
- a shared clock trunk is not built, no tracks are reserved for the spine,
  the spine repeaters are not fixed on their plan (later legalizations can
  move them, design review row 34), and the bank's own insertion delay
  (about 315 ps at SS) was not lowered;
- the top's setup margin of +0.18 ps at the `time_base` port registers,
  whose window the port registers' late clock (about 45 ps after the strip's
  mean) narrows;
- the ECO stage still reads the constraints before its own extraction, so its
  port budgets take a reference register from the placed wires; the trim
  corrects what that leaves (`runs/hkc_top_closure.rst`, Runs 45 to 49);
- one of the top's surviving mutants has no test (`runs/mutants.rst`): a
  configuration word that reaches the core earlier than the interface
  bounds. The torn ring read of survivor 98 is caught by
  `hkc_top_tb +test=ring_stall` in the top's mutants check;
- lookups on uniformly random keys are accepted at 99.8% to 99.9% over
  100,000 cycles, a limit of the design described in the specification;
- a failing MBIST run names the bank but not the macro, because each bank
  sends only the OR of its twelve macro flags to the top.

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
| `make top-place`, `make top-clock`, `make top-eco`, `make top-trim`, `make top-final` | the top through placement, clock tree, ECO, trim (the last ECO, timed on OpenROAD's extraction), and to GDS |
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
