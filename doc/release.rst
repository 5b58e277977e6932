===========
Release 1.2
===========

Release 1.2 of rokycany-hkc is commit ``02ec143``: the strip ``hkc_top``
with its eight ``hkc_bank`` partitions as the committed flow builds them. The
later commits add only records, documents, the drop maps and picture of this
layout, and the figures of the two pending rows.
``make signoff`` from a clean checkout of ``02ec143`` rebuilt both levels to
GDS and gave ``SIGNOFF PASS`` at ``hkc_bank`` (27 checks passed) and at
``hkc_top`` (28 checks passed). The project's own scripts in the same run
passed on the same layouts but the budget check, the last step, which fails
as listed in ``signoff/pending`` (run record Release 1.2: the misses of
release 1.1 at their causes). Figures that rest on the abstract SRAM models
(the macros' timing, power and drop) are estimates.

Since release 1.1 (commit ``6227b96``) the bank's ECO gives a late-enabled
clock gate the low-threshold flavour before it delays the gate, the top's
clock stage lays the clock builder's delay chains along the band, and the
top's trim gives a moved register its own clock buffer where the upper clock
net's slew is high. These mend the three sign-off misses of release 1.1: the
bank's port-register skew, the top's VDD drop and the top's clock slew. The
RTL, the constraints and the outlines are those of release 1.1.

The design is not signed off as a release. Two targets of the specification
are still missed and stand in ``signoff/pending`` with their figures and
causes: the banks' port budgets do not hold in all eight placements, and the
skew between the centre and the banks' registers exceeds 120 ps. So
``signoff run --release``, whose bars allow nothing open, was not run.

Closed
======

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - ``hkc_bank`` sign-off
     - ``SIGNOFF PASS``, 27 checks passed; setup +18.8 ps at SS, hold
       +1.1 ps at FF, port-register skew 21.4 ps against 41.65, static drop
       0.47% (VDD) and 0.55% (VSS), 95.9 mW (estimate)
     - ``make signoff`` of ``02ec143``
   * - ``hkc_top`` sign-off
     - ``SIGNOFF PASS``, 28 checks passed; setup +4.6 ps at SS, hold
       +5.8 ps at FF, clock slew 34.7 ps at TT, port-register skew 35.6 ps,
       static drop 1.80% (VDD) and 1.62% (VSS) against 2%, DRC and LVS
       clean, 0.805 W (estimate)
     - ``make signoff`` of ``02ec143``
   * - routed layout check, both levels
     - 21 and 23 checks passed; the top's setup and hold met on OpenROAD's
       extraction
     - ``make signoff`` of ``02ec143``
   * - flat timing across both levels, every mode at SS and FF
     - setup +4.4 ps at SS, hold +5.8 ps at FF
     - ``make signoff`` of ``02ec143``
   * - equivalence of both final netlists with the RTL
     - equivalent with ``scan_en`` held at 0
     - ``make signoff`` of ``02ec143``
   * - scan shift at gate level
     - 160 of 160 chains (37 to 713 flops)
     - ``make signoff`` of ``02ec143``
   * - no control output unknown after reset
     - both levels
     - ``make signoff`` of ``02ec143``
   * - hand-off views
     - GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and SDC of both
       levels; the strip's views against flat timing
     - ``make handoff``, ``make handoff-compare`` on run 60
       (``runs/hkc_top_views.rst``)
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
   * - the banks' port budgets (``make budget-check``)
     - 83 lines over budget: the end banks' spine inputs use up to 585 ps of
       550, the ring chains' scan ports are budgeted as core ports, the core
       chains' scan hops exceed 333 ps in the functional modes, and the
       early use falls to -34 ps on a centre bank's lease inputs
     - a chain hop between banks can take more than a core cycle, the lease
       data's early budget must serve two corners with one number, and the
       top's trim spends the early budget; four splits were built and none
       closes both levels (``runs/hkc_bank_budgets.rst``)
   * - skew between the centre and the banks' registers, at most 120 ps
     - 187.0 ps at SS in flat timing of the final layouts (179.4 ps at the
       clock stage)
     - the clock stage hangs the spine gates higher on the tree to clock the
       spine registers early for the spine's setup; no shared clock trunk is
       built
   * - the trim's clock-slew guard
     - not exercised on the layout: run 60's trim moved no register; on a
       probe, a move through the register's own buffer gained 16 ps at SS
       where a direct move gained 33
     - it acts only where a spine launch register is moved, and gives up
       half the gain for the slew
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

- ``signoff run --release``, since two targets are open.
- The abstract was not read by another router, and no chip-level run used
  the views.
- The fault runs of MBIST were not repeated at gate level.
