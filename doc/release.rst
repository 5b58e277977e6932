===========
Release 1.0
===========

Release 1.0 of rokycany-hkc is the strip ``hkc_top`` with its eight
``hkc_bank`` partitions as the committed flow builds them at commit
``2dccc1a``. ``make signoff`` from a clean checkout of that commit rebuilt
both levels to GDS, passed both whole sign-off runs and every project script
but the budget check (run record Release 1.0 from a clean checkout). Later
commits add a bench case, a budget report and records, and change no layout.
This note lists what is closed, what is open with its figure and cause, and
what was not run. Figures that rest on the abstract SRAM models (the macros'
timing, power and drop) are estimates.

The design is not signed off as a release. Both levels pass the sign-off
command, but the banks' port budgets do not hold in all eight placements and
the skew between the centre and the banks exceeds the specification, so the
release bars (``signoff run --release``) were not applied.

Closed
======

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - ``hkc_bank`` sign-off
     - ``SIGNOFF PASS``, 28 checks; setup +17.2 ps at SS, hold +1.9 ps at FF,
       static drop 0.47% (VDD) and 0.45% (VSS)
     - ``make signoff`` at commit ``2dccc1a`` (``runs/release_1_0.rst``),
       and the whole runs at commits ``97e6548`` (recorded) and ``04ab58f``
       (``runs/hkc_bank_signoff.rst``)
   * - ``hkc_top`` sign-off
     - ``SIGNOFF PASS``, 29 checks; setup +0.18 ps at SS, hold +5.8 ps at
       FF, static drop 1.71% on both rails, 0.806 W (estimate), DRC and LVS
       clean
     - ``make signoff`` at commit ``2dccc1a`` (``runs/release_1_0.rst``),
       and the whole run on the layout of run 48, run at commit ``b22df65``
       and recorded (``runs/hkc_top_signoff.rst``)
   * - routed layout check, both levels
     - every check passed; the top's setup and hold met on OpenROAD's
       extraction
     - ``make bank-routed-check``, ``make top-routed-check`` in ``make
       signoff`` at ``2dccc1a``
   * - flat timing across both levels, every mode at SS and FF
     - setup +1.2 ps, hold +2.3 ps at FF
     - ``make flat-timing`` in ``make signoff`` at ``2dccc1a``
       (``runs/release_1_0.rst``, ``runs/hkc_top_closure.rst``)
   * - equivalence of both final netlists with the RTL
     - equivalent with ``scan_en`` held at 0
     - ``make bank-equiv``, ``make top-equiv`` in ``make signoff`` at
       ``2dccc1a``
   * - scan shift at gate level
     - 160 of 160 chains
     - ``make gate-scan-top`` in ``make signoff`` at ``2dccc1a``
   * - no control output unknown after reset
     - both levels
     - ``make four-state-reset`` in ``make signoff`` at ``2dccc1a``
   * - hand-off views
     - GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and SDC of both
       levels; the strip's views against flat timing
     - ``make handoff``, ``make handoff-compare`` on run 48
       (``runs/hkc_top_views.rst``)
   * - MBIST over all 96 macros
     - 5,414 cycles of the 40,000 allowed (estimate)
     - ``hkc_top_tb +test=mbist`` (``runs/hkc_top_bist.rst``)

Open
====

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - the banks' port budgets (``make budget-check``)
     - 98 lines over budget: the end banks' spine inputs use up to 581 ps of
       550, the core chains' scan hops 380 to 680 ps of 333 in the functional
       modes, the ring chains' scan ports are budgeted as core ports, and the
       early use falls to -38 ps
     - a chain hop between banks can take more than a core cycle, the lease
       data's early budget must serve two corners with one number, and the
       top's trim spends the early budget; four new splits were built and
       none closes both levels yet (``runs/hkc_bank_budgets.rst``)
   * - skew between the centre and the banks' registers, at most 120 ps
     - 142.6 ps at SS
     - the spine registers are clocked early to meet the spine's setup; no
       shared clock trunk is built and the bank's own insertion (about
       315 ps) was not lowered
   * - setup margin at the ``time_base`` ports
     - +0.18 ps in sign-off at ``time_base[21]``
     - met, but the port window is narrow: the port registers are clocked
       about 45 ps after the strip's mean, and their hold pads take setup
   * - a failing MBIST run names the macro
     - names the bank only
     - each bank sends the OR of its twelve macro flags
   * - one of the top's surviving mutants has no test
     - a configuration word that reaches the core earlier than the interface
       bounds (survivor 15); the torn ring read of survivor 98 is now caught
       by ``hkc_top_tb +test=ring_stall``
     - a test would hold the design to a delivery time that the
       specification does not give (``runs/mutants.rst``)
   * - lookups on uniformly random keys
     - 99.8% to 99.9% accepted over 100,000 cycles
     - a limit of the design described in the specification

What was not run
================

- ``signoff run --release``, since items are open.
- The whole sign-off runs with the ``ring_stall`` bench case, which came
  after the release commit. The top's bench, coverage and mutants checks were
  run with it on their own (``runs/mutants.rst``).
- The abstract was not read by another router, and no chip-level run used
  the views.
