===========
Release 1.5
===========

Release 1.5 of rokycany-hkc is the strip ``hkc_top`` with its eight
``hkc_bank`` partitions as commit ``2123178`` builds them. The later commits
add records, documents, pictures and pending rows, and change no layout.
Run 76 built both levels from a clean checkout with an empty build folder
(both levels to the top's second trim round at ``08654a7``, whose layouts
are release 1.4's, then the checkout brought to ``2123178``, which adds the
top's balance stage) and ran ``make signoff`` at ``2123178``: the bank reads
``SIGNOFF PASS`` (27 checks passed) and the top ``SIGNOFF PASS`` (28
checks passed). The project's own scripts then passed on the same layouts
but the budget check (run record Release 1.5). Figures that rest on the
abstract SRAM models (the macros' timing, power and drop) are estimates.

Since release 1.4 (the layouts of commit ``1c07779``) a balance stage
between the top's two trim rounds swaps three clock buffers from the
super-low to the low threshold voltage, which moves no wire: the buffer that
the lease spine gate drives, so that the strip's earliest registers come
about 6 ps later at SS, and the two buffers that drive bank 7's clock pin
alone, so that bank 7 comes about 11 ps later and its spine inputs gain that
time. The skew between the centre and the banks' registers reads 184.5 ps
(release 1.4: 190.1) and the end banks' spine inputs use 583.2 ps of 550
(587.7), both within the figures listed for release 1.2 (187.0 and 585.0).
The top's sign-off reads 1.1 ps less setup at SS and 0.1 ps less hold at FF
than release 1.4's, on strip inputs, since the swaps moved the register that
its port budgets take as their reference; flat timing reads 0.5 ps more
setup and 0.6 ps more hold.
The hand-off views and their comparison were made again on this layout.

The design is not signed off as a release. Two targets of the specification
are still missed and stand in ``signoff/pending`` with their figures and
causes: the banks' port budgets in all eight placements and the skew between
the centre and the banks' registers. So ``signoff run --release``, whose bars
allow nothing open, was not run.

Closed
======

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - ``hkc_bank`` sign-off
     - ``SIGNOFF PASS``, 27 checks passed; setup +18.4 ps at SS, hold
       +2.8 ps at FF, port-register skew 28.1 ps at SS, static drop 0.41%
       (VDD) and 0.50% (VSS), 96.0 mW (estimate)
     - run 76
   * - ``hkc_top`` sign-off
     - ``SIGNOFF PASS``, 28 checks passed; setup +4.8 ps at SS, hold +0.9 ps
       at FF, clock slew 41.5 ps at TT, port-register skew 34.5 ps, static
       drop 1.82% (VDD) and 1.71% (VSS) against 2%, DRC and LVS clean,
       0.806 W (estimate)
     - run 76
   * - routed layout check, both levels
     - passed; the top's setup and hold met on OpenROAD's extraction
     - run 76
   * - flat timing across both levels, every mode at SS and FF
     - setup +5.3 ps at SS, hold +1.5 ps at FF
     - run 76
   * - equivalence of both final netlists with the RTL
     - equivalent with ``scan_en`` held at 0
     - run 76
   * - SLVT share of the final layouts
     - bank 4.9%, top 30.0% of its own cells, 9.7% of the whole strip
     - run 76
   * - scan shift at gate level
     - 160 of 160 chains (33 to 713 flops)
     - run 76
   * - no control output unknown after reset
     - both levels
     - run 76
   * - power-up from random start states, resets in three orders
     - 5,400 of 5,400 runs pass at 8 and 4 banks
     - ``make powerup``, run 76
   * - hand-off views and their comparison with flat timing
     - views check passed; the views' mean latency at SS is 774.6 ps
       (``core_clk``) and 591.5 ps (``ring_clk``)
     - ``make handoff``, ``make handoff-compare``, run 76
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
     - 64 lines over budget: the end banks' spine inputs use up to 583.2 ps
       of 550 (release 1.2: 585.0 ps, release 1.4: 587.7 ps), the ring
       chains' scan ports are budgeted as core ports, the core chains' scan
       hops exceed 333 ps in the functional modes, and the early use falls
       to -26.4 ps
     - the lease spine's launch registers already sit behind a gate hung
       early, a chain hop between banks can take more than a core cycle,
       the lease data's early budget must serve two corners with one number,
       and the top's trim spends the early budget; four splits were built
       and none closes both levels (``runs/hkc_bank_budgets.rst``)
   * - skew between the centre and the banks' registers, at most 120 ps
     - 184.5 ps at SS in flat timing of the final layouts (161.9 ps at the
       clock stage; release 1.2: 187.0 ps, release 1.4: 190.1 ps)
     - the clock stage hangs the spine gates higher on the tree to clock the
       spine registers early for the spine's setup, and the banks' clock
       pins come 47 ps apart from the tree; the balance stage gains 5.6 ps
       by clock-buffer swaps; no shared clock trunk is built
   * - the top's layout repeats
     - the placement stage gave two placements from the same inputs (runs
       69 and 71); runs 72, 74 and 76 gave the same one
     - its timing-driven global placement diverged at its first repair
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
- The lock check in run 76, which had no lock to compare in the clean
  checkout's folder. ``signoff run --only lock`` and ``signoff lock`` in the
  project's folder passed on the same configuration.
- ``make top-ir-maps`` as a target: the drop maps in ``doc/images`` were
  drawn from run 76's ir check by its script with the same arguments, into a
  folder outside the release checkout.
- The abstract was not read by another router, and no chip-level run used
  the views.
- The fault runs of MBIST were not repeated at gate level.
