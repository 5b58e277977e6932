===========
Release 1.1
===========

Release 1.1 of rokycany-hkc is commit ``6227b96``: the strip ``hkc_top``
with its eight ``hkc_bank`` partitions as the committed flow builds them at
commit ``edb21e1``, whose build inputs ``6227b96`` leaves unchanged. ``make
signoff`` from a clean checkout of ``edb21e1`` rebuilt both levels to GDS
and stopped at the bank's sign-off on its port-register skew. With that miss
listed as pending, ``make signoff`` at ``6227b96`` in the same clone gave
``SIGNOFF OPEN`` at ``hkc_bank`` and ``SIGNOFF FAIL`` at ``hkc_top`` on its clock slew and VDD drop.
The project's own scripts, run on the same layouts, passed but the budget
check (run record Release 1.1: the bank names its failing macro). Figures
that rest on the abstract SRAM models (the macros' timing, power and drop)
are estimates.

Since release 1.0 (commit ``2dccc1a``) the bank has the node register
``BIST_FAIL``, which names the macros that failed the last MBIST run, so a
planted fault is now reported by bank and macro. The bank's floorplan takes
the frozen outline as fixed numbers, the top's trim pads the scan hop behind
each register that it clocks earlier and runs a second round, and the ECO
repairs the MBIST mode's paths too.

The design is not signed off as a release. The top's sign-off fails on its
clock slew and its VDD drop, the bank's is open on its port-register skew, the banks' port
budgets do not hold in all eight placements, and the skew between the centre
and the banks exceeds the specification. All five stand in
``signoff/pending`` with their figures and causes, so the release bars
(``signoff run --release``) were not applied.

Closed
======

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - ``hkc_bank`` sign-off, every check but clocks
     - ``SIGNOFF OPEN``, 26 checks passed, clocks open (port-register skew 52.7 ps against 41.65); setup +18.4 ps at SS, hold +1.3 ps at FF, static drop 0.58% (VDD) and 0.55% (VSS), 95.9 mW (estimate)
     - ``make signoff`` at ``6227b96``
   * - ``hkc_top`` sign-off, every check but ir and clocks
     - 25 checks passed, levels open on the bank; setup +5.8 ps at SS, hold
       +3.3 ps at FF, DRC and LVS clean, 0.806 W (estimate)
     - ``make signoff`` at ``6227b96``
   * - routed layout check, both levels
     - every check passed; the top's setup and hold met on OpenROAD's
       extraction
     - ``make bank-routed-check``, ``make top-routed-check`` on run 59
   * - flat timing across both levels, every mode at SS and FF
     - setup +5.7 ps, hold +2.4 ps at FF
     - ``make flat-timing`` on run 59
   * - equivalence of both final netlists with the RTL
     - equivalent with ``scan_en`` held at 0
     - ``make bank-equiv``, ``make top-equiv`` on run 59
   * - scan shift at gate level
     - 160 of 160 chains
     - ``make gate-scan-top`` on run 59
   * - no control output unknown after reset
     - both levels
     - ``make four-state-reset`` on run 59
   * - hand-off views
     - GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and SDC of both
       levels; the strip's views against flat timing
     - ``make handoff``, ``make handoff-compare`` on run 59
       (``runs/hkc_top_views.rst``)
   * - MBIST over all 96 macros
     - 5,414 cycles of the 40,000 allowed (estimate)
     - ``hkc_top_tb +test=mbist`` (``runs/hkc_top_bist.rst``)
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
   * - the top's clock slew (sign-off clocks check)
     - 72.5 ps at TT against 60 ps, at 5 of 18,466 clock pins
     - the trim clocks a spine launch register one level up the tree, onto
       the net that drives its leaf buffer, and does not check that net's
       slew; its two rounds moved 15 registers. No fix was tried.
   * - the top's VDD drop (sign-off ir check)
     - 2.06% against the top's 2% share (14.4 mV at a core_clk trunk buffer
       in the north band at the strip's centre); VSS 1.76%
     - not analysed; release 1.0's layout read 1.71% on the same grid at
       the same power, so the new clock tree's placement at the centre is the
       likely cause
   * - the bank's port-register skew (sign-off clocks check)
     - 52.7 ps at SS against 41.65 ps, 61 of 1,234 port registers
     - the bank's ECO delays the lease queue's clock gate one buffer a round
       until the enable from the spine port meets setup; at the frozen
       outline it took two rounds, and the port registers behind the gate
       are clocked 53 ps after the mean. No fix was tried.
   * - the banks' port budgets (``make budget-check``)
     - 83 lines over budget: the end banks' spine inputs use up to 619 ps of
       550, the ring chains' scan ports are budgeted as core ports, the core
       chains' scan hops exceed 333 ps in the functional modes, and the
       early use falls to -41 ps
     - a chain hop between banks can take more than a core cycle, the lease
       data's early budget must serve two corners with one number, and the
       top's trim spends the early budget; four splits were built and none
       closes both levels (``runs/hkc_bank_budgets.rst``)
   * - skew between the centre and the banks' registers, at most 120 ps
     - 155.2 ps at SS in flat timing of the final layouts (112.5 ps at the
       clock stage)
     - the trim clocks spine launch registers one level up to meet the
       spine's setup; no shared clock trunk is built
   * - one of the top's surviving mutants has no test
     - a configuration word that reaches the core earlier than the interface
       bounds (survivor 15)
     - a test would hold the design to a delivery time that the
       specification does not give (``runs/mutants.rst``)
   * - lookups on uniformly random keys
     - 99.8% to 99.9% accepted over 100,000 cycles
     - a limit of the design described in the specification

What was not run
================

- ``signoff run --release``, since items are open.
- The abstract was not read by another router, and no chip-level run used
  the views.
- The fault runs of MBIST were not repeated at gate level.
