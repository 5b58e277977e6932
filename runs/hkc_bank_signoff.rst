Whole sign-off of the bank
==========================

The routed bank of commit 837973f (RTL of 3a591c5) was run through the whole
sign-off with ``signoff run signoff/hkc_bank.toml -j 8 --record`` on
2026-12-24. It reported ``SIGNOFF PASS`` with 27 checks passed and wrote the
bank's rows of ``runs/signoff.csv``. The two items that the earlier run had left
open were settled without a layout change: the unread ``lop_data[131]`` is
listed under ``[[allow]]``, and the mutants check passes with the tests added
since. The scan output drivers, listed as open after an earlier run, pass in
this one, so the row was dropped.

Lines of the report::

   PASS  slack        54 of 54 items passed, 293 s
   PASS  clocks       24 of 24 items passed, 855 s
   PASS  ir           2 of 2 items passed, 803 s
   PASS  drc          3 of 3 items passed, 830 s
   PASS  lvs          7 of 7 items passed, 124 s
   PASS  mutants      2 of 2 items passed, 914 s
   SIGNOFF PASS hkc_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst (func and mbist, SS)
     - +5.1 ps
   * - Hold slack, worst (FF)
     - +10.1 ps
   * - Clock latency at SS, skew, slew at TT
     - 268 ps, 31.8 ps, 34.8 ps
   * - Port register skew
     - 17.7 ps
   * - Power (estimate, abstract SRAM model)
     - 95.9 mW
   * - Static IR drop
     - 0.47%
   * - Utilization
     - 67.5%
   * - Lines and branches covered
     - 100%, 98.0%
   * - Mutants caught, control mutants caught
     - 86.7%, 70.0%
   * - DRC, router violations
     - 0, 0

Setup slack at SS came out 8.9 ps lower than in the run of 10:38 on the same
layout, which used an earlier release of the sign-off command. The checks
not applicable are the kit's antenna rules (ASAP7 has none) and the
project-level items that a bank without hardened blocks does not have.

The top's GDS target streamed the bank's GDS again from the same DEF once the
merge script had changed, so the whole run was repeated on the new file the
same day (``signoff run signoff/hkc_bank.toml -j 6``). It reported
``SIGNOFF PASS hkc_bank: 28 passed``, the record check included, within 2% of
the figures above.

ECO with a delayed clock gate
-----------------------------

The router's own timer read -2.3 ps at SS on the final bank, at the enable of
the lease queue's input clock gate (``u_lease_queue.u_input_gate``), which
``lop_valid`` drives straight from the south edge, while sign-off read +5.1 ps
there. A clock gate sits high in the tree, 170 ps ahead of the registers'
mean arrival from which the port budget counts, so no wire change helps. The
ECO now puts one clock buffer ahead of a gate whose enable misses setup
(commit ``4c9bcd5``). That delayed the queue's registers and took
``lop_data[294]`` 1.4 ps under hold at FF in sign-off (run of 23:03, failed),
so the ECO also pads the data pins left inside the hold margin (commit
``bfc283a``).

The whole run on that layout (``signoff run signoff/hkc_bank.toml -j 4
--record``, commit ``2f63dfe``) gave ``SIGNOFF PASS hkc_bank: 28 passed`` and
wrote the bank's rows of ``runs/signoff.csv``. Its gate-level simulation had
failed once before, on the bench's own race at ``mbist_start`` (run record
"MBIST of the top, good and faulty macros"). Lines of the report::

   PASS  lvs          7 of 7 items passed, 124 s
   PASS  slack        54 of 54 items passed, 636 s
   PASS  ir           2 of 2 items passed, 830 s
   PASS  gatesim      18 of 18 items passed, 1034 s
   PASS  clocks       24 of 24 items passed, 1425 s
   PASS  drc          3 of 3 items passed, 1513 s
   PASS  mutants      2 of 2 items passed, 1615 s
   SIGNOFF PASS hkc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst (SS)
     - +17.2 ps
   * - Hold slack, worst (FF)
     - +1.9 ps
   * - Router's own timer, setup at SS
     - +12.4 ps
   * - Static IR drop, VDD and VSS
     - 0.47%, 0.45%
   * - Lines and branches covered
     - 100%, 98.0%
   * - Mutants caught, control mutants caught
     - 86.7%, 75.0%
   * - Power (estimate, abstract SRAM model)
     - 95.9 mW

Hold at FF keeps 1.9 ps inside the bank. Flat timing across both levels read
hold inside a bank 4 to 6 ps worse than the bank alone on earlier layouts, so
the bank's own margin is thin there.

Runs of 2026-12-25
------------------

The bank's whole run was made again twice on the same layout. At commit
``97e6548``, after the SRAM model's fault-name fix, it gave ``SIGNOFF PASS``
with 28 checks and was recorded (``--record``). At commit ``04ab58f``, with
the bench cases of the mutants record (run record Surviving mutants), it gave
``SIGNOFF PASS`` with 28 checks again (out folder
``build/signoff/hkc_bank_final``), the same recorded figures, and:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the new cases
     - With them
   * - Lines and branches covered
     - 100%, 98.0%
     - 100%, 98.0%
   * - Mutants caught, control mutants caught
     - 86.7%, 75.0%
     - 93.3%, 90.0%
   * - Survivors
     - 1, 9, 12, 13, 91, 96, 105, 106, 108
     - 9, 12, 91, 105, each argued in the mutants record

