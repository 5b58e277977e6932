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

The design is **not signed off**. The bank is routed to GDS and its whole
sign-off run passes timing, power, IR drop, DRC and LVS; it still fails on
mutants, structure and crossing entries (listed in `signoff/pending`). The top
is placed at full size; its clock tree, routing and whole sign-off run are
open. RTL freeze has not been declared.

| target (specification) | measured | run |
|---|---|---|
| core clock 1.2 GHz at SS, 5% OCV, 25 ps setup uncertainty | bank routed: setup slack +14.0 ps at SS, all modes | bank sign-off run, commit `837973f` (RTL of `3a591c5`) |
| hold at every corner, 8 ps uncertainty | bank routed: hold slack +8.1 ps at FF | same |
| top placed timing (trial target: WNS no worse than -42 ps) | WNS -14.2 ps at SS, ideal clocks; -116 ps after the first clock tree | `runs/hkc_top_spine.rst`, `runs/hkc_top_clock.rst` |
| static IR drop at most 3% a rail (bank share 1%) | bank 0.53% (3.7 mV), with 4 mW a macro; top not run | bank sign-off run |
| SLVT at most 35% of cells | bank 3.9% placed; top 21.2% placed | `make bank-checks`, `runs/hkc_top_spine.rst` |
| utilization 63% in each partition | bank 63.0% at the floorplan, 67.4% routed | bank sign-off run |
| scan chains at most 800 flops | 132 chains of 701 to 732 flops through all eight banks | `make top-checks` |
| lookup rate 100% per port on evenly spread keys | 100.0% (`bench_lookup_rate_pct`) | `hkc_top_tb +test=workload` |
| MBIST under 40,000 core cycles | 5,411 cycles over all 96 macros | `hkc_top_tb +test=mbist` |
| lookup 14 cycles, revoke to acknowledgment 18, farthest bank | 14 and 18 on every bank | `hkc_top_tb` latency checks |
| cells: bank 36,000 planned (locked 72,000) | 28,613 synthesized, 45,024 routed with fill and taps | bank sign-off run |
| cells: top 32,000 planned (locked 64,000) | 35,974 synthesized, 57,310 placed | top synthesis and placement |
| DRC and LVS | bank: 0 router violations, 0 DRC beyond stock, LVS clean; top not run | bank sign-off run |

Figures that rest on the abstract SRAM models (the macros' timing, power and
IR drop) are estimates.

Open at the time of these figures:

- the top's clock trunk, hold at its ports, routing, GDS and whole sign-off run;
- flat timing with extracted parasitics across both levels, and the partition
  budgets checked against it;
- mutants at both levels (bank 80% and 65%, top 77% and 65%, against 85% and
  70%) while better tests are written;
- the bank's crossing entries and scan-output drivers for the structure check;
- lookups on uniformly random keys are accepted at 99.8% to 99.9% over 100,000
  cycles, a limit of the design described in the specification.

## Use

The test command, which CI runs, is

    make ci

It runs the locked-limit check, the unit tests, the function checks of both
levels (design, benches, mutants), the flow of both levels at full size
through placement, the early constraint and tap checks on the placed DEFs and
the project's floorplan and scan checks (`scripts/ci.sh`). Other targets:

| target | what it does |
|---|---|
| `make bank-final`, `make bank-views` | the bank to GDS, and its LEF and Liberty views by corner |
| `make top-place`, `make top-clock` | the top through placement and its clock tree |
| `make checks`, `make check-fails` | own checks, and their failure on known bad cases |
| `make model` | Murphi models of the lease protocol and the bank pipeline (outside CI) |
| `make bench-four-state` | both benches in the four-state simulator |
| `signoff run signoff/hkc_bank.toml` | the whole sign-off of the bank |

Copy the locked limits in with `rsync -rl --exclude pending ../shared/lock/ .`
and compare them with `signoff lock`.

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
| `tb/` | the self-checking benches of both levels and the reference model |
| `tests/` | unit tests of the shared modules, and bad cases for the own checks |
| `model/` | Murphi models |
| `constraints/` | SDC by level and mode (func, mbist, shift) |
| `flow/` | the Tcl flow by stage (`lib/`) and the setup, floorplan, clock and ECO files of each level |
| `signoff/` | sign-off configurations, locked limits and pending misses |
| `designs/` | the sources and benches of each level for sign-off |
| `doc/` | specification (`plan.rst`), interface, integration notes, design review table |
| `runs/` | run table and run records |
| `scripts/` | own checks and the landing script |
| `tools/` | everything specific to the team's tools |
