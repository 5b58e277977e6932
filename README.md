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

The routed strip of run 76, 1,523.2 x 356.1 um, drawn by `make strip-picture`
from the layout of release 1.5 (built by commit `2123178`): the eight banks
with their twelve SRAMs each, the north band (lookup and response ports,
landings and merges) and the south band (lease ingress and acknowledgment
merge), the M8 and M9 power straps see-through in red (VDD) and blue (VSS),
and the signal routing drawn faint.

## Status

This is **release 1.5** of the strip: its layouts are built by commit
`2123178`, with the release note in `doc/release.rst` and the run record in
`runs/release_1_5.rst`. Since release 1.4 (the layouts of commit `1c07779`) a
balance stage between the top's two trim rounds swaps three clock buffers
from the super-low to the low threshold voltage, which moves no wire: the
lease spine's branch, the strip's earliest registers, comes about 6 ps later
at SS, and bank 7's clock pin about 11 ps later, which gives its spine inputs
that time. The later commits add the records, documents, pictures and
pending rows, and change no layout.

Run 76 is `make signoff SIGNOFF_ARGS="-j 12 --record"` in a clean checkout
whose build folder started empty: both levels were built to the top's
second trim round at `08654a7` (release 1.4's layouts, repeated bit for
bit), the checkout was brought to `2123178`, which adds the balance stage,
and `make signoff` ran there. It gave `SIGNOFF PASS hkc_bank: 27 passed`
and `SIGNOFF PASS hkc_top: 28 passed`. The project's own scripts then
passed on the same layouts (routed-layout checks, SLVT shares, equivalence
of both netlists with the RTL, the scan shift through all 160 chains at gate
level, the four-state reset check, the power-up test and flat timing across
both levels), and the budget check failed as listed in `signoff/pending`,
which ended the loop (`runs/release_1_5.rst`). The lock check is not
applicable in a checkout without the lock's source; `signoff run --only
lock` of both levels and `signoff lock` passed in the project's folder.

**The design is not signed off as a release.** Two targets of the
specification are still missed: the banks' port budgets in all eight
placements (`make budget-check`, 64 lines over budget) and the skew between
the centre and the banks' registers (184.5 ps against 120 ps). Both stand in
`signoff/pending` with their figures and causes, and both are within the
figures listed for release 1.2 (585.0 ps for the end banks' spine inputs,
now 583.2 ps; 187.0 ps for the skew). So `signoff run --release`, whose bars allow nothing
open, was not run.

**RTL freeze** was declared at commit `3a591c5`. The RTL changed since then
only for reasons named in each commit: the MBIST stages and the drain's flags,
the lease port registers, the top's reset copies, the top's own scan ports,
the bank's `BIST_FAIL` register and the crossings' hold after a core reset.
The outlines are frozen (`doc/plan.rst`, Floorplan, Outline at RTL freeze),
are locked as die-area goals, and the bank's floorplan takes them as fixed
numbers.

The figures below come from run 76 and the project's own scripts on the same
layouts, and where they do not give a figure, from the run named in the row.
Both levels' sign-off figures are recorded in `runs/signoff.csv`.

| target (specification) | measured | run |
|---|---|---|
| core clock 1.2 GHz at SS, 5% OCV, 25 ps setup uncertainty | bank: +18.4 ps; top: +4.8 ps, +5.3 ps in flat timing across both levels | both sign-off runs and the `flat-timing` step, run 76 |
| hold at every corner, 8 ps uncertainty | bank: +2.8 ps at FF; top: +0.9 ps at FF, +1.5 ps at FF in flat timing | same |
| skew between centre and bank registers at most 120 ps at SS | **184.5 ps** between the earliest and latest registers of both levels in flat timing (top from 673.7 ps, bank 1 up to 858.1 ps); 161.9 ps at the clock stage | `make flat-timing`, `make top-clock` (`skew.txt`), run 76 |
| port-register skew at most 5% of the period (sign-off clocks check) | bank 28.1 ps at SS (22.6 at TT, 18.7 at FF); top 34.5 ps; against 41.65 ps | both sign-off runs, run 76 |
| static IR drop at most 3% a rail (bank 1%, top 2%) | bank 0.41% (VDD) and 0.50% (VSS), 96.0 mW; top 1.82% (VDD) and 1.71% (VSS), 0.806 W (estimates) | both sign-off runs, run 76 |
| SLVT at most 35% of cells | bank 4.9% (2,238 of 45,315 cells); top 30.0% of its own 84,909 cells, 9.7% of the whole strip's 447,429 | `make bank-vt`, `make top-vt`, run 76 |
| bank port budgets hold in all eight placements | **64 lines over budget**: end banks' spine inputs up to 583.2 ps of 550 (`lop_data[315]` at bank 7), scan ports in the functional modes, early use down to -26.4 ps | `make budget-check`, run 76; splits in `runs/hkc_bank_budgets.rst` |
| utilization 63% in each partition | die areas 35,475 and 542,469 um2, the locked goals, at the frozen outlines | goals checks of both sign-off runs, run 76 |
| scan chains at most 800 flops | 132 chains through the banks and 28 of the top's own flops (33 to 713 flops), all 160 shifted through at gate level | `gate-scan-top`, run 76 |
| no control output unknown after reset | every control output 0 or 1 at both levels | `four-state-reset`, run 76 |
| both resets in any order at their minimum lengths from a random start state | 5,400 of 5,400 power-up runs pass (cases A, B and C, 8 and 4 banks): readies at edge *u* + 262, no MBIST run, every first READ a HIT | `make powerup`, run 76 |
| lookup rate 100% per port on evenly spread keys | 100.0% (`bench_lookup_rate_pct`) | `hkc_top_tb +test=workload`, top sign-off run |
| MBIST under 40,000 core cycles | 5,414 cycles over all 96 macros (estimate) | `hkc_top_tb +test=mbist`, top sign-off run |
| a planted fault fails MBIST and names bank and macro | fails, bank 6 in `MBIST_STATUS` and `u_slab_8` in that bank's `BIST_FAIL` | `hkc_top_tb +test=mbist_fault`, `runs/hkc_top_bist.rst` |
| lookup 14 cycles, revoke to acknowledgment 18 | 14 and 18 on every bank | `hkc_top_tb` latency checks |
| coverage at least 90% of lines and branches | bank 100% and 98.0%, top 99.8% and 98.9% | bench and coverage checks of both sign-off runs |
| cells: bank 36,000 planned (locked 72,000) | 28,584 synthesized, 45,315 in the final layout | bank sign-off run |
| cells: top 32,000 planned (locked 64,000) | 36,349 synthesized (the eight bank instances aside), 84,909 after the ECO and trim | top sign-off run, `make top-vt` |
| DRC and LVS | both levels: DRC and LVS clean, 0 router violations (the kit has no LVS deck, so LVS traces metal and vias to the cells' pins) | both sign-off runs, run 76 |
| slew at most 320 ps; clock slew at most 60 ps at TT | data: both levels clean (electrical check); clock: bank 35.6 ps, top 41.5 ps | sign-off electrical and clocks checks, run 76 |

Figures that rest on the abstract SRAM models (the macros' timing, power and
IR drop) are estimates.

Open at the time of these figures:

- the banks' port budgets: `make budget-check` fails with 64 lines over
  budget. The end banks' spine inputs use up to 583.2 ps of their 550
  (`lop_data[315]` at bank 7, behind the lease spine gate, which the clock
  stage already hangs early; release 1.2 read 585.0 ps), the ring chains'
  scan ports are budgeted as core ports, the core chains' scan hops between
  banks exceed the 333 ps that each side is given in the functional modes,
  and early use falls to -26.4 ps (`ack_data[92]` at bank 5 at FF). `make
  budget-windows` shows the buses where the bank's own slack and the top's
  use leave no room for one set, and four splits (runs 50 to 53,
  `runs/hkc_bank_budgets.rst`) found the causes: a scan chain hop between
  banks can take more than a core cycle, the lease data's early budget must
  serve SS and FF with one number, and the top's trim spends the early
  budget by clocking launch registers earlier. None is committed;
- the skew between the centre and the banks' registers, 184.5 ps against
  120 ps at SS in flat timing (161.9 ps at the clock stage; release 1.2 read
  187.0 ps; the balance stage's swaps take 5.6 ps off): the clock stage hangs the spine gates higher on the tree to
  clock the spine registers early for the spine's setup, the banks' clock
  pins come 47 ps apart from the tree (554.4 to 601.3 ps at the clock
  stage), and both cannot be met without a shared trunk or a faster spine.
  Runs 61 to 68 (`runs/hkc_top_skew_floor.rst`) tried a floor under the
  spine registers; the best, run 68, read 113.4 ps but its top failed the
  sign-off's port-register skew, and its flow was taken back;
- the top's placement was not reproducible bit for bit from run 69 to run 71
  (design review row 48); runs 74 and 76 repeated run 72's placement, tree
  and global route. Its margins are thin (+5.3 ps of setup at SS and +1.5 ps
  of hold at FF in flat timing; +4.8 ps and +0.9 ps in the top's sign-off,
  1.1 ps and 0.1 ps less than release 1.4's, since the balance moved the
  port budgets' reference register), so a change upstream can end on either
  side of zero. Each release run is judged on its own layout, whose DEFs' SHA-256
  are in `runs/release_1_5.rst`;
- patches of earlier attempts that the layout does not use are kept outside
  the build and CI: `runs/attempts/skew_floor_run62.patch` and
  `skew_floor_run63.patch` apply at `bbf1625`, and
  `runs/attempts/stitch_chain_end_run70.patch` at `79139cf`;
- a ring reset that comes second and falls more than 140 ns after
  `core_rst_n` rises can leave the ring nodes time to form a register write
  from their power-up state after the crossings' hold (design review row 43).
  The integration guide asks for a ring reset that falls within 140 ns of
  that rise; the case was not simulated;
- a shared clock trunk is not built, no tracks are reserved for the spine,
  the spine repeaters are not fixed on their plan (design review row 34),
  and the bank's own insertion delay was not lowered;
- the trim's clock-slew guard (design review row 40) did not act in run 76:
  each moved register joined its upper net directly, at up to 42.4 ps;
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
| `make top-place`, `make top-clock`, `make top-eco`, `make top-trim`, `make top-balance`, `make top-final` | the top through placement, clock tree, ECO, trim (the last ECO in two rounds, timed on OpenROAD's extraction, with the balance's clock-buffer swaps between them), and to GDS |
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
(the top's extraction for its trim, balance and final layout, pictures), KLayout and its Python module (GDS merge, the strip's picture),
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
