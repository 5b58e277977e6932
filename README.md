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

The routed strip of run 41, 1,523.2 x 356.1 um, drawn by `make strip-picture`
from the layout made by the flow of commit `92d147f`: the eight banks with
their twelve SRAMs each, the north band (lookup and response ports, landings
and merges) and the south band (lease ingress and acknowledgment merge), the
M8 and M9 power straps see-through in red (VDD) and blue (VSS), and the
signal routing drawn faint.

## Status

**RTL freeze** was declared at commit `3a591c5`. The RTL changed since then
only for reasons named in each commit: the MBIST stages and the drain's flags,
the lease port registers, the top's reset copies and the top's own scan
ports. The outlines are frozen (`doc/plan.rst`, Floorplan, Outline at RTL
freeze) and are locked as die-area goals.

The **bank is signed off**: its whole sign-off run at commit `97e6548` gave
`SIGNOFF PASS` with 28 checks and is recorded in `runs/signoff.csv`, and the
run at commit `04ab58f`, with the bench cases of `runs/mutants.rst`, gave
`SIGNOFF PASS` again with the same figures (`runs/hkc_bank_signoff.rst`).

The **top is not signed off**. Its whole sign-off run on the routed strip of
run 41 (run at commit `8434eec`, `runs/hkc_top_signoff.rst`) ends in
`SIGNOFF FAIL` with 28 checks passed, slack failed and the record open. It
passes lock, size, structure, design, crossings, equivalence, RTL
comparison, benches, placement, coverage, grid, gate-level simulation,
macros, power, parasitics, electrical, corners, IR drop, mutants,
exceptions, clocks, constraints, SDC, LVS, routing, DRC, levels and goals.
Slack misses setup by 9.7 ps at SS on one spine end into bank 7
(`time_base[4]`), and hold by 3.4 ps at FF at 19 of the top's `time_base`
port registers. The router's own timer reads +2.1 ps and +5.5 ps there,
because OpenROAD's extraction, which sign-off runs, reads the top's clock
trunks about 29 ps slower at SS than the router's own extraction of the same
DEF (`tools/README.rst`, Extraction); the ECO does not yet time on the
former. Every miss is in `signoff/pending` with its figure and cause.

Bank figures come from the bank's whole sign-off runs at commits `97e6548` and `04ab58f`. Top
figures come from the layout of run 41: its whole sign-off run, the flow's own
report after the ECO, and the project's flat timing, budget, scan and reset
checks on that layout (`runs/hkc_top_closure.rst`).

| target (specification) | measured | run |
|---|---|---|
| core clock 1.2 GHz at SS, 5% OCV, 25 ps setup uncertainty | bank: +17.2 ps; top: -9.7 ps in func and mbist (one end, `time_base[4]` into bank 7), -5.8 ps in flat timing across both levels (`lease_data` ports) | bank and top sign-off runs, `make flat-timing` |
| hold at every corner, 8 ps uncertainty | bank: +1.9 ps at FF; top: -3.4 ps at FF at 19 `time_base` port registers; -1.4 ps at FF in flat timing | same |
| skew between centre and bank registers at most 120 ps at SS | 142.6 ps at the clock tree of run 41, from the spine registers clocked early (108.2 ps in run 43, which kept them within the limit but missed setup on the lease spine by 23.1 ps) | `make top-clock` (`skew.txt`) |
| static IR drop at most 3% a rail (bank 1%, top 2%) | bank 0.47% and 0.45%; top 1.71% (VDD) and 1.71% (VSS), 0.806 W | bank and top sign-off runs |
| utilization 63% in each partition | bank 63.0% at the floorplan, 67.5% routed | bank sign-off run |
| scan chains at most 800 flops | 132 chains through the banks (576 to 680 flops) and 28 of the top's own flops (27 to 713), all 160 shifted through at gate level | `make gate-scan-top` |
| no control output unknown after reset | every control output 0 or 1 at both levels | `make four-state-reset` |
| lookup rate 100% per port on evenly spread keys | 100.0% (`bench_lookup_rate_pct`) | `hkc_top_tb +test=workload` |
| MBIST under 40,000 core cycles | 5,414 cycles over all 96 macros (estimate) | `hkc_top_tb +test=mbist` |
| a planted fault fails MBIST and names bank and macro | fails and names bank 6 in `MBIST_STATUS`; the macro is not reported | `hkc_top_tb +test=mbist_fault`, `runs/hkc_top_bist.rst` |
| lookup 14 cycles, revoke to acknowledgment 18 | 14 and 18 on every bank | `hkc_top_tb` latency checks |
| coverage at least 90% of lines and branches | bank 100% and 98.0%, top 99.7% and 98.4% | bench and coverage checks |
| cells: bank 36,000 planned (locked 72,000) | 28,613 synthesized | bank sign-off run |
| cells: top 32,000 planned (locked 64,000) | 36,491 synthesized, 84,072 after the ECO (13,635 spine repeaters, 17,398 hold buffers, 1,202 port hold pads) | top synthesis, `runs/hkc_top_closure.rst` |
| DRC and LVS | bank: 0 router violations, DRC and LVS clean; top: 0 router violations, DRC and LVS clean (DRC on 1,102 of 5,508 windows, as the check draws them) | bank and top sign-off runs |
| slew at most 320 ps | bank clean; top clean (electrical check passes) | sign-off electrical check |

Figures that rest on the abstract SRAM models (the macros' timing, power and
IR drop) are estimates.

The flow at the head of `main` is the flow of run 41. Runs 42 to 44 tried
ECO margins, a skew floor for the spine registers and an ECO timed on
OpenROAD's extraction. Each left the sign-off slack as it was or worse, and
none was committed (`runs/hkc_top_closure.rst`).

Open at the time of these figures:

- setup and hold at the top in sign-off, above, where OpenROAD's extraction
  and the router's disagree on the clock trunks;
- the skew between the centre and the banks' registers, 142.6 ps against
  120 ps at SS: the spine registers are clocked early to meet the spine's
  setup, and both cannot be met without a shared trunk or a faster spine;
- flat timing across both levels: setup -5.8 ps at the `lease_data` ports
  and hold -1.4 ps at FF at the `time_base` ports, both port paths that the
  top's clock latency (741 ps mean at SS) narrows;
- the banks' port budgets: `make budget-check` fails at the end banks' spine
  inputs, at the ring chains' scan ports and on the early side of the centre
  banks' spine ports (table and needed split in `doc/integration.rst`);
- a shared clock trunk is not built, no tracks are reserved for the spine,
  and the bank's own insertion delay (about 315 ps at SS) was not lowered;
- the top's record row waits on a whole run that passes;
- two of the top's surviving mutants have no test (`runs/mutants.rst`): a
  torn ring read when a counter carries into bit 15, and a configuration
  word that reaches the core earlier than the interface bounds;
- lookups on uniformly random keys are accepted at 99.8% to 99.9% over
  100,000 cycles, a limit of the design described in the specification;
- a failing MBIST run names the bank but not the macro, because each bank
  sends only the OR of its twelve macro flags to the top.

## Use

The test command, which CI runs, is

    make ci

It runs the unit tests, the function checks of both levels (locked limits,
design, benches, coverage, mutants), both levels through detailed
routing, the ECO and GDS, the early constraint and tap checks, the project's
floorplan, scan and routed-layout checks, equivalence of both final netlists
with the RTL, and the failure of each own check on a bad case
(`scripts/ci.sh`). Other targets:

| target | what it does |
|---|---|
| `make bank-final`, `make bank-views` | the bank to GDS, and its LEF and Liberty views by corner |
| `make top-place`, `make top-clock`, `make top-final` | the top through placement, clock tree, and to GDS |
| `make checks`, `make check-fails` | own checks, and their failure on known bad cases |
| `make gate-scan-top`, `make four-state-reset` | scan shift through every chain at gate level, unknowns after reset |
| `make flat-timing`, `make budget-check` | flat timing across both levels, and the banks' port budgets against it |
| `make strip-picture`, `make top-ir-maps` | the routed strip's picture, and the drop maps of the top's grid from a sign-off run |
| `make handoff`, `make handoff-compare` | the strip's hand-off views from the final layouts, and their port slack against flat timing |
| `make signoff` | every level from the sources to GDS, both whole sign-off runs and the own scripts (outside CI) |
| `make model` | Murphi models of the lease protocol and the bank pipeline (outside CI) |

## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD
(pictures), KLayout and its Python module (GDS merge, the strip's picture),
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
| `doc/` | specification (`plan.rst`), interface, integration notes, design review table |
| `runs/` | run table, run records and `signoff.csv` |
| `scripts/` | own checks and the landing script |
| `tools/` | everything specific to the team's tools |
