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

The routed strip of run 39, 1,523.2 x 356.1 um, drawn by `make strip-picture`
from the layout of commit `fce480e`: the eight banks with their twelve SRAMs
each, the north band (lookup and response ports, landings and merges) and the
south band (lease ingress and acknowledgment merge), the power straps on M8
and M9 in red (VDD) and blue (VSS), and the signal routing drawn faint.

## Status

**RTL freeze** was declared at commit `3a591c5`. The RTL changed since then
only for reasons named in each commit: the MBIST stages and the drain's flags,
the lease port registers, the top's reset copies and the top's own scan
ports. The outlines are frozen (`doc/plan.rst`, Floorplan, Outline at RTL
freeze) and are locked as die-area goals.

The **bank is signed off**: its whole sign-off run on the layout of commit
`2f63dfe` gave `SIGNOFF PASS` with 28 checks (`runs/hkc_bank_signoff.rst`).

The **top is not signed off**. Its whole sign-off run on the routed strip of
run 39 (commit `fce480e`, `runs/hkc_top_signoff.rst`) passes lock, size, structure, design, equivalence, RTL comparison, crossings, placement, benches, grid, coverage, macros, power, parasitics, corners, exceptions, clocks, constraints, SDC, LVS, routing and mutants, and fails
on setup (-24.7 ps at SS) and on the gate-level fault run (a name that the SRAM model did not match, fixed since). The run had not finished its IR, electrical and DRC checks when the session ended; their tools' outputs read 10.0% (VDD) and 10.4% (VSS) of static drop and 29 pins over the slew limit. Every miss is listed in `signoff/pending` with its figure and cause.

Bank figures come from the bank's whole sign-off run on the layout of commit
`2f63dfe`. Top figures come from the layout of run 39: the flow's own report
after the ECO, the project's flat timing and scan checks, and the top's whole
sign-off run on that layout.

| target (specification) | measured | run |
|---|---|---|
| core clock 1.2 GHz at SS, 5% OCV, 25 ps setup uncertainty | bank: +17.2 ps; top: -24.7 ps in func and mbist (24 ends, the spine into bank 0), -6.3 ps in flat timing across both levels | bank and top sign-off runs, `make flat-timing` |
| hold at every corner, 8 ps uncertainty | bank: +1.9 ps at FF; top: met in the sign-off run; -19.3 ps at FF in flat timing (`lease_ack_ready` into `lease_ack_data`) | same |
| skew between centre and bank registers at most 120 ps at SS | 45.8 ps at the clock tree; registers at 696 to 782 ps at SS in flat timing | `make top-clock`, `make flat-timing` |
| static IR drop at most 3% a rail (bank 1%, top 2%) | bank 0.47% and 0.45%; top 10.0% (VDD) and 10.4% (VSS) in the run's ir output, not yet judged | bank and top sign-off runs |
| utilization 63% in each partition | bank 63.0% at the floorplan, 67.5% routed | bank sign-off run |
| scan chains at most 800 flops | 132 chains through the banks (576 to 680 flops) and 28 of the top's own flops (27 to 713), all 160 shifted through at gate level | `make gate-scan-top` |
| no control output unknown after reset | every control output 0 or 1 at both levels | `make four-state-reset` |
| lookup rate 100% per port on evenly spread keys | 100.0% (`bench_lookup_rate_pct`) | `hkc_top_tb +test=workload` |
| MBIST under 40,000 core cycles | 5,414 cycles over all 96 macros (estimate) | `hkc_top_tb +test=mbist` |
| a planted fault fails MBIST and names bank and macro | fails and names bank 6 in `MBIST_STATUS`; the macro is not reported | `hkc_top_tb +test=mbist_fault`, `runs/hkc_top_bist.rst` |
| lookup 14 cycles, revoke to acknowledgment 18 | 14 and 18 on every bank | `hkc_top_tb` latency checks |
| coverage at least 90% of lines and branches | bank 100% and 98.0%, top 99.7% and 98.4% | bench and coverage checks |
| cells: bank 36,000 planned (locked 72,000) | 28,613 synthesized | bank sign-off run |
| cells: top 32,000 planned (locked 64,000) | 36,491 synthesized, 85,123 after the ECO (13,628 spine repeaters, 17,171 hold buffers, 1,309 port hold pads) | top synthesis, `runs/hkc_top_closure.rst` |
| DRC and LVS | bank: 0 router violations, DRC and LVS clean; top: 0 router violations, LVS clean, the deck's DRC on run 39 not finished (the grid's own routed run had no fault in the rules that the old grid broke) | bank and top sign-off runs |
| slew at most 320 ps | bank clean; top 29 pins over at SS in the run's timing reports | sign-off electrical check |

Figures that rest on the abstract SRAM models (the macros' timing, power and
IR drop) are estimates.

Open at the time of these figures:

- setup at the top: 24 spine ends into bank 0 miss by up to 24.7 ps at SS in
  sign-off (the router's own timer reads -6.3 ps, into bank 7); the spine
  follows its repeaters' plan only in spacing, and no tracks are reserved;
- hold at `lease_ack_ready` into `lease_ack_data`: met in the sign-off run,
  -19.3 ps at FF in flat timing with each bank's parasitics;
- the banks' port budgets: `make budget-check` fails at the end banks' spine
  inputs and at the scan ports, whose budgets were not split again;
- static drop at the top of about 10% on both rails, with hot spots in the
  north band above each bank, and 29 pins over the slew limit; the top's DRC,
  electrical and IR checks on run 39 had not reported when the session
  ended;
- the gate-level fault run of the top failed in the whole run because the SRAM
  model did not match the routed top's bank names; the fixed model passes
  the gate-level check run alone (`build/signoff/top_gatesim`, 22 of 22);
- a shared clock trunk is not built, and the bank's own insertion delay
  (about 315 ps at SS) was not lowered;
- the top's record row waits on a whole run that passes;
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
