# rokycany-hkc

rokycany-hkc is the hot-key lease read cache of a 400G SmartNIC. It serves
reads of the hottest keys of a replicated key-value store only while the lease
that the primary granted for each key is valid, and acknowledges a revoke only
once no read that saw the lease can still leave the block. It is built in ASAP7
for a 1.2 GHz core clock as eight identical bank partitions (`hkc_bank`, twelve
256x128 SRAMs each, hardened once and placed eight times) under a top
(`hkc_top`) that steers two lookup ports and the lease channel to the banks and
merges their answers.

![Routed bank partition](doc/images/hkc_bank_routed.png)

The routed bank, 177.6 x 199.8 um, drawn by `make readme-picture` from the
layout of commit `837973f` (RTL of `3a591c5`): the tag pair in the centre north, the lease
and check-bit macros in the centre south, each way's two slab macros facing an
outer channel.

## Status

**RTL freeze** was declared at commit `3a591c5`, the RTL of every layout
below. The outlines derived from it are in `doc/plan.rst` (Floorplan, Outline
at RTL freeze). An RTL change from here on needs a reason from a report, a
review or a failing test, named in its commit.

The **bank is signed off**: its whole sign-off run gave `SIGNOFF PASS` (27
checks, `runs/hkc_bank_signoff.rst`). The **top is not signed off**. It is
routed to GDS at full size, and its whole sign-off run (`runs/hkc_top_signoff.rst`)
passes LVS, routing, clocks, constraints, power, grid, placement, macros,
benches, coverage, mutants and gate-level simulation, and fails on slack,
slew, DRC in the top's grid, IR drop, one reset crossing, the comparison of
the banks' scan inputs, and the level and record checks. The reset crossing
and the scan inputs pass on a later layout whose banks' chains are joined as
the RTL joins them (the run record "Scan chains of the top", where the rtl,
equiv and crossings checks were run alone). Every miss is listed in `signoff/pending`.

Bank figures come from the bank's whole sign-off run on the layout of commit
`837973f`. Top figures come from the layout of commit `98c3f1f` (run 32): the
flow's own report after the ECO, the flat timing and budget scripts, and the
top's whole sign-off run on that layout.

| target (specification) | measured | run |
|---|---|---|
| core clock 1.2 GHz at SS, 5% OCV, 25 ps setup uncertainty | bank: +5.1 ps; top: -134 ps (func) and -202 ps (mbist, from the MBIST start synchronizer to the per-bank fail flags) in the sign-off run, -126.8 ps flat across both levels | bank and top sign-off runs, `make flat-timing` |
| hold at every corner, 8 ps uncertainty | bank: +10.1 ps at FF; top: -29 ps at SS and -42 ps at FF (`lease_valid`, `lease_ack_ready`) | same |
| skew between centre and bank registers at most 120 ps at SS | 44 ps after the top's clock tree | `runs/hkc_top_clock.rst` |
| static IR drop at most 3% a rail (bank share 1%) | bank 0.47% | bank sign-off run |
| utilization 63% in each partition | bank 63.0% at the floorplan, 67.5% routed | bank sign-off run |
| scan chains at most 800 flops | 132 chains through the banks of 576 to 680 flops and 28 of the top's own flops of 25 to 713, all 160 shifted through in simulation (layout of "Scan chains of the top") | `make top-checks`, `make gate-scan-top` |
| no control output unknown after reset | every control output 0 or 1 at both levels, and on the routed bank | `make four-state-reset` |
| lookup rate 100% per port on evenly spread keys | 100.0% (`bench_lookup_rate_pct`) | `hkc_top_tb +test=workload` |
| MBIST under 40,000 core cycles | 5,411 cycles over all 96 macros | `hkc_top_tb +test=mbist` |
| a planted fault fails MBIST and names bank and macro | fails and names bank 6 in `MBIST_STATUS`; the macro is not reported | `hkc_top_tb +test=mbist_fault`, `runs/hkc_top_bist.rst` |
| lookup 14 cycles, revoke to acknowledgment 18, farthest bank | 14 and 18 on every bank | `hkc_top_tb` latency checks |
| coverage at least 90% of lines and branches | bank 100% and 98.0%, top 99.7% and 98.4% | bench and coverage checks |
| cells: bank 36,000 planned (locked 72,000) | 28,613 synthesized | bank sign-off run |
| cells: top 32,000 planned (locked 64,000) | 36,040 synthesized, 79,555 after the ECO | top synthesis, `runs/hkc_top_route.rst` |
| DRC and LVS | bank: 0 router violations, DRC and LVS clean; top: LVS clean, 48 router violations, 20,692 grid DRC faults | bank and top sign-off runs |
| static IR drop at the top at most 2% | VDD 9.3%, VSS 16.5% | top sign-off run |

Figures that rest on the abstract SRAM models (the macros' timing, power and
IR drop) are estimates.

Open at the time of these figures:

- setup at the top: the request broadcasts into the end banks and the
  acknowledgment merge miss by up to 134 ps at SS, and the end banks' spine
  inputs use 710 to 720 ps of their 550 ps budget in flat timing;
- hold at the top's `lease_valid` and `lease_ack_ready` inputs, up to 42 ps at
  FF, where the same inputs carry setup-critical paths;
- 48 router violations on M4 and M5 and 382 pins over the slew limit at the top;
- the top's grid: V6 spacing in its M6 to M7 via arrays, M7 straps over the
  width limit, and static drop of 9.3% (VDD) and 16.5% (VSS) against 2%;
- the centre banks' outputs fall up to 22 ps under their hold budget of 0 in
  flat timing;
- a shared clock trunk is not built (the builder's own tree meets the skew);
- the top's level check (its run saw the bank's GDS streamed again after the
  bank's own run) and its record row, both waiting on a second whole run;
- lookups on uniformly random keys are accepted at 99.8% to 99.9% over 100,000
  cycles, a limit of the design described in the specification.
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
| `make handoff`, `make handoff-compare` | the strip's hand-off views from the final layouts, and their port slack against flat timing |
| `make signoff` | every level from the sources to GDS, both whole sign-off runs and the own scripts (outside CI) |
| `make model` | Murphi models of the lease protocol and the bank pipeline (outside CI) |

## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD
(pictures), KLayout (GDS merge), Verilator, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts. Synthesis, layout, four-state simulation and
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
