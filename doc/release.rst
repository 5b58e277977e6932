===========
Release 1.3
===========

Release 1.3 of rokycany-hkc is the strip ``hkc_top`` with its eight
``hkc_bank`` partitions as commit ``6ea30fb`` builds them. The later commits
read the final bank in the top's own checks, add pending rows, records and
documents, and change no layout. ``make signoff`` from a clean checkout of
``6ea30fb`` (run 71) rebuilt both levels to GDS. The bank's sign-off failed
only its clocks check, on port-register skew at SS, which now stands in
``signoff/pending``; with that row the bank reads ``SIGNOFF OPEN`` (26 checks
passed) and the top ``SIGNOFF OPEN`` (27 checks passed), open only on its levels check, which carries the bank's row. The project's own scripts then passed on the
same layouts but the budget check (run record Release 1.3). Figures that rest
on the abstract SRAM models (the macros' timing, power and drop) are
estimates.

Since release 1.2 (commit ``02ec143``) each node's registers hold both sides
of their crossings for 32 core cycles after a core reset, so that no word
from a ring side that has not yet been reset reaches the core at power-up,
whichever reset comes first (``make powerup``). The bank's ECO moves scan
chain ends off synchronizer first stages. Both final layouts are judged for
their SLVT share, and the clock stage's skew check and the hand-off
comparison fail on a miss.

The design is not signed off as a release. Three targets of the
specification are still missed and stand in ``signoff/pending`` with their
figures and causes: the bank's port-register skew at SS, the banks' port
budgets in all eight placements, and the skew between the centre and the
banks' registers. So ``signoff run --release``, whose bars allow nothing
open, was not run.

Closed
======

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - ``hkc_bank`` sign-off
     - ``SIGNOFF OPEN``, 26 checks passed, clocks open; setup +18.3 ps at
       SS, hold +3.7 ps at FF, static drop 0.41% (VDD) and 0.50% (VSS),
       96.0 mW (estimate)
     - run 71
   * - ``hkc_top`` sign-off
     - ``SIGNOFF OPEN``, 27 checks passed, levels open on the bank's row;
       setup +4.8 ps at SS, hold +2.3 ps at FF, clock slew 38.3 ps at TT,
       port-register skew 41.0 ps, static drop 1.88% (VDD) and 1.69% (VSS)
       against 2%, DRC and LVS clean, 0.806 W (estimate)
     - run 71
   * - routed layout check, both levels
     - passed; the top's setup and hold met on OpenROAD's extraction
     - run 71
   * - flat timing across both levels, every mode at SS and FF
     - setup +9.2 ps at SS, hold +2.5 ps at FF
     - run 71
   * - equivalence of both final netlists with the RTL
     - equivalent with ``scan_en`` held at 0
     - run 71
   * - SLVT share of the final layouts
     - bank 4.9%, top 26.5% of its own cells, 9.0% of the whole strip
     - run 71
   * - scan shift at gate level
     - 160 of 160 chains (36 to 713 flops)
     - run 71
   * - no control output unknown after reset
     - both levels
     - run 71
   * - power-up from random start states, resets in three orders
     - 5,400 of 5,400 runs pass at 8 and 4 banks
     - ``make powerup``, run 71
   * - MBIST over all 96 macros
     - 5,414 cycles of the 40,000 allowed (estimate)
     - ``hkc_top_tb +test=mbist`` in the top's sign-off
       (``runs/hkc_top_bist.rst``)
   * - a planted fault names its bank and macro
     - bank 6 in ``MBIST_STATUS`` and ``u_slab_8`` in that bank's
       ``BIST_FAIL``
     - ``hkc_top_tb +test=mbist_fault`` (``runs/hkc_top_bist.rst``)

Open
====

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - the bank's port-register skew at SS (sign-off clocks check)
     - 45.1 ps against 41.65 at ``u_bist.mismatch[8]`` and one more of
       1,233 port registers; TT and FF pass
     - the bank's flow bounds that skew only through the clock-gate swap in
       its ECO; moving the late registers would change the bank's views and
       so the top
   * - the banks' port budgets (``make budget-check``)
     - 82 lines over budget: the end banks' spine inputs use up to 602.8 ps
       of 550, the ring chains' scan ports are budgeted as core ports, the
       core chains' scan hops exceed 333 ps in the functional modes, and the
       early use falls to -25.6 ps
     - a chain hop between banks can take more than a core cycle, the lease
       data's early budget must serve two corners with one number, and the
       top's trim spends the early budget; four splits were built and none
       closes both levels (``runs/hkc_bank_budgets.rst``)
   * - skew between the centre and the banks' registers, at most 120 ps
     - 194.7 ps at SS in flat timing of the final layouts (152.2 ps at the
       clock stage)
     - the clock stage hangs the spine gates higher on the tree to clock the
       spine registers early for the spine's setup; no shared clock trunk is
       built
   * - the top's layout repeats
     - the placement stage gave two placements from the same inputs (runs
       69 and 71)
     - its timing-driven global placement diverges at its first repair
   * - a ring reset that falls more than 140 ns after ``core_rst_n`` rises
       at power-up
     - not simulated
     - the ring nodes' power-up state can form a register write after the
       crossings' hold (design review row 43)
   * - one of the top's surviving mutants has no test
     - a configuration word that reaches the core earlier than the interface
       bounds (survivor 15)
     - a test would hold the design to a delivery time that the
       specification does not give (``runs/mutants.rst``)
   * - lookups on uniformly random keys
     - 0.996 to 0.999 lookups per cycle and port over 100,000 cycles
       (0.998 on average) with 8 banks, about 0.955 with 4
     - a limit of the design described in the specification

What was not run
================

- ``signoff run --release``, since targets are open.
- ``make handoff`` and ``make handoff-compare`` on release 1.3's layout; the
  hand-off views and their comparison in ``runs/hkc_top_views.rst`` are of
  release 1.2's.
- The lock check in run 71, which had no lock to compare in the clean
  checkout's folder. ``signoff run --only lock`` in the project's folder
  passed at both levels on the same configuration.
- The abstract was not read by another router, and no chip-level run used
  the views.
- The fault runs of MBIST were not repeated at gate level.
