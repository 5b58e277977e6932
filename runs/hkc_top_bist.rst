MBIST of the top, good and faulty macros
========================================

The requirements ask for a simulated March run over all 96 macros that passes
in under 40,000 core cycles, and for a run with one planted fault that fails
and names the bank and macro. Both were run in Verilator through the sign-off
bench check (``signoff run signoff/hkc_top.toml --only lock,design,bench -j 3``)
on the benches of commit ``032932f``, with the RTL frozen at ``3a591c5``.
The build folder of the run was ``build/signoff/bench_top``, and the bank's
runs were in ``build/signoff/bench_bank``.

The MBIST start, done and fail were then staged along the strip (commit
``e6a9ece``), which adds three cycles. The same bench check on the merged RTL
(``build/signoff/top_bench_merged``) passed with 5,414 cycles for both the run
with good macros and the run with the fault (``bench_mbist_cycles=5414
bench_mbist_fault_cycles=5414``). The table below gives the figures of the
first run.

The fault is a stuck-at cell in the SRAM model. ``+fault_macro`` names one
macro instance by its path, and ``+fault_address``, ``+fault_bit`` and
``+fault_value`` give the cell and its value. Reads of that bit at that address
return the stuck value in that instance only.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Fault
     - Start
     - Cycles to ``mbist_done``
     - ``mbist_fail``
     - ``MBIST_STATUS``
   * - ``hkc_top_tb +test=mbist``
     - none
     - pin, idle block
     - 5,411
     - 0
     - 0x001
   * - ``hkc_top_tb +test=mbist``
     - none
     - ring, under load
     - 5,427
     - 0
     - not read
   * - ``hkc_top_tb +test=mbist_fault``
     - ``g_bank[6].u_bank.u_slab_8``, address 201, bit 77 stuck at 1
     - pin, idle block
     - 5,411
     - 1
     - 0x203 (bank 6)
   * - ``hkc_top_tb +test=mbist_fault``
     - as above
     - ring, idle block
     - not compared
     - 1
     - 0x203 (bank 6)
   * - ``hkc_bank_tb +test=mbist_fault``
     - ``u_tag_1``, address 3, bit 0 stuck at 0
     - bank start pulse
     - 5,386
     - 1
     - no ring status at the bank

Both runs with a fault end in ``BENCH PASS``, because the test expects the
failure: it fails unless ``mbist_fail`` is 1 and ``MBIST_STATUS`` equals
0x3 with exactly the planted bank's bit among bits 10:3. The failing run's
report lines were:

::

   FAULT hkc_top_tb.dut.g_bank[6].u_bank.u_slab_8.u_macro.plant: address 201 bit 77 stuck at 1
   FIGURE mbist_fault_cycles 5411
   [9856] run by pin: mbist_fail 1, MBIST_STATUS 00000203, failing banks 01000000
   [16637] run by ring: mbist_fail 1, MBIST_STATUS 00000203, failing banks 01000000

The design named the bank but not the macro in those runs. Each bank's BIST
kept a fail flag for each of its twelve macros, but only their OR left the
bank, so the macro in the report came from the planted fault and not from the
design.

Naming the macro
----------------

Commit ``1a1cf0e`` brings the twelve flags to the bank's ring node, where the
read-only register ``BIST_FAIL`` (address 0x03) gives one bit a macro. The
flags ride with every counter copy across the existing core-to-ring crossing,
so no wire was added along the strip. The benches of commit ``65cddfb`` read
``BIST_FAIL`` of every bank node 1 µs after ``mbist_done`` rises and require
exactly the planted macro's bit in the planted bank and zero elsewhere, zero
after every passing run, and zero again after a core reset. The bit is taken
from the name in ``+fault_macro``. ``tb/run.sh top`` and ``tb/run.sh bank``
passed every test in Verilator (build folder of that branch's runs), with
5,414 cycles at the top::

   FIGURE mbist_fault_cycles 5414
   [9861] run by pin: mbist_fail 1, MBIST_STATUS 00000203, failing banks 01000000
   MBIST fault: bank 6 macro u_slab_8
   [17683] run by ring: mbist_fail 1, MBIST_STATUS 00000203, failing banks 01000000
   MBIST fault: bank 6 macro u_slab_8
   [21376] BIST_FAIL of 8 banks read after a core reset

and in the bank::

   [7340] BIST_FAIL after a fault in u_tag_1: 00000002 (u_tag_1)
   MBIST fault: bank 5 macro u_tag_1

Faults planted by hand in ``u_lease``, ``u_slab_8`` and ``u_tag_0`` of the
bank, and in ``g_bank[0].u_bank.u_tag_0`` and ``g_bank[7].u_bank.u_lease`` of
the top, were each named correctly. ``tb/run.sh`` keeps one planted macro a
level. The bank's ``mbist`` and ``mbist_fault`` tests also passed in the
four-state simulator.

Each new check was seen to fail on a broken copy of the RTL, made outside the
repository:

.. list-table::
   :header-rows: 1

   * - Break
     - Checks that failed
   * - bits 1 and 11 of ``BIST_FAIL`` swapped
     - unit test ``bank_regs``, bank and top ``mbist_fault``
       (``BIST_FAIL of bank 6 reads 00000002 (u_tag_1) after the run by
       pin, expected 00000800 (u_slab_8)``)
   * - bit 2 (``u_lease``) stuck at 1
     - unit test, bank and top ``mbist`` and ``mbist_fault``
   * - flags not cleared by a core reset
     - the after-reset checks of both benches (``BIST_FAIL reads 00000002
       (u_tag_1) after a core reset, expected 00000000 (none)``)
   * - address 0x04 answering as ``BIST_FAIL``
     - unit test (``missing register: read 04 gave kind 2``)

Not shown to fail: the unit test's refill of ``BIST_FAIL`` after a ring reset,
its read-only write check against an RTL that lets 0x03 be written, and the
1 µs bound (no break slowed the copy). The top bench reads ``BIST_FAIL`` more
than 1 µs after ``mbist_done``, so only the bank bench holds the bound closely.
No bench reads ``BIST_FAIL`` while a run is going on.

The cycle counts rest on the abstract SRAM model (one cycle of read latency
and no timing) and are estimates for the real macros.

Gate-level run of the bank
--------------------------

The sign-off command's gate-level simulation of the routed bank then failed
every seed with ``BIST took 5387 cycles, expected 5386``. The bank bench drove
``mbist_start`` with a non-blocking write from its initial process, which
Verilator runs as a blocking one (its INITIALDLY warning), so in the RTL build
the bank's start register caught the pulse on the edge that drove it, one edge
early, and the expected count had been taken from that run. The team's
four-state simulator (``tools/README.rst``), which schedules the write as the
standard asks, measured 5,387 on the RTL as well.
The bench now drives the start 0.1 ns after the edge, and both simulators
measure 5,386 edges from the start's sampling edge *B0* to the edge that
registers ``mbist_done``, which a receiver first samples high at *B0* + 5,387.
The interface description gives that edge.

Checks seen to fail
-------------------

The same test with the SRAM model of ``main``, which has no fault, failed as
it should::

   ERROR 7101.742 ns cycle 8525: mbist_fail reads 0 after a run with a fault in g_bank[6].u_bank.u_slab_8
   ERROR 8210.291 ns cycle 9856: MBIST_STATUS reads 00000001, expected 00000203 for bank 6
   ERROR 8210.291 ns cycle 9856: mbist_done and mbist_fail not held after the run
   ERROR 13858.291 ns cycle 16637: second run did not name the same bank
   BENCH FAIL 4 errors

The bank's run failed likewise (``mbist_fail 0 after BIST, fault planted 1``,
``BENCH FAIL 2 errors``). These two runs used a scratch copy of the benches
with the model of ``main``, built by hand in Verilator.

Not run
-------

The fault runs were not repeated at gate level, and at the top not in the
four-state simulator. Only ``NUM_BANKS`` = 8 was simulated, and six macros
were faulted, not all 96.
