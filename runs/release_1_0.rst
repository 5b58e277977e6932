Release 1.0 from a clean checkout
=================================

Release 1.0 is commit ``2dccc1a``. A fresh clone of that commit, with an
empty build folder, ran ``make signoff SIGNOFF_ARGS="-j 8 --record"`` on
2026-12-25 from 15:28 to 18:04 UTC (155 min 53 s). The target runs its
steps in order and stops at the first that fails:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``bank-final``, ``bank-views``
     - the bank from its RTL to GDS, and its views by corner
   * - ``top-final``
     - the strip from its RTL through the ECO and trim to GDS
   * - ``signoff-bank``
     - ``SIGNOFF PASS hkc_bank: 27 passed``
   * - ``signoff-top``
     - ``SIGNOFF PASS hkc_top: 28 passed``
   * - ``bank-routed-check``, ``top-routed-check``
     - 21 and 22 passed, 0 failed
   * - ``bank-equiv``, ``top-equiv``
     - both netlists equivalent to the RTL with ``scan_en`` held at 0
   * - ``gate-scan-top``
     - 160 of 160 chains shifted through at gate level
   * - ``four-state-reset``
     - every control output 0 or 1 after reset at both levels
   * - ``flat-timing``
     - setup +1.2 ps at SS, hold +2.3 ps at FF, every mode
   * - ``budget-check``
     - failed with the 98 lines of run 48, so the target stopped there

Both final DEFs came out byte for byte the same as those of run 48 (SHA-256
``26cf014aaedbc86c...`` for the strip and ``82e62ebf99930b31...`` for the
bank), so every figure of run 48's whole sign-off runs and own checks belongs
to this commit too. The sign-off runs' figures equal those already in
``runs/signoff.csv``, which ``--record`` wrote again unchanged.

In the clone the sign-off command found no lock beside the project to
compare, so its ``lock`` check was not applicable there (27 and 28 checks
passed, against 28 and 29 in the runs at commits ``04ab58f`` and
``b22df65``, where it passed). The other results were the same.

Lines of the two sign-off reports::

   PASS  slack        54 of 54 items passed, 387 s
   PASS  ir           2 of 2 items passed, 481 s
   PASS  drc          3 of 3 items passed, 654 s
   figures: ... power_mw=95.878 period_ns=0.833 setup_slack_ns=0.017169 hold_slack_ns=0.001863 ...
   SIGNOFF PASS hkc_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   PASS  slack        54 of 54 items passed, 2099 s
   PASS  ir           2 of 2 items passed, 4594 s
   PASS  drc          3 of 3 items passed, 5092 s
   PASS  lvs          7 of 7 items passed, 5192 s
   PASS  routing      6 of 6 items passed, 7098 s
   figures: ... power_mw=805.94 period_ns=0.833 setup_slack_ns=0.00018 hold_slack_ns=0.005773 ...
   SIGNOFF PASS hkc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

and of the flat timing and the budget check::

   flat func SS,  13.3 s: setup WNS 1.2 ps, hold WNS 24.1 ps
   flat func FF,  12.5 s: setup WNS 166.6 ps, hold WNS 2.3 ps
   flat timing passed
     func SS max: u_bank_7 south inputs over budget by 30.9 ps at time_base[17] (used 580.9 of 550)
     func FF min: u_bank_4 north outputs over budget by 26.4 ps at mbist_done (used -26.4 of 0)
   budget check failed
   signoff: stopped, budget-check failed

The release is therefore not signed off. ``signoff run --release`` was not
run, because the budget split, the centre-to-bank skew and the items in the
release note are open. Later commits add the ``ring_stall`` bench case, the
``make budget-windows`` report and records, and change no layout.
