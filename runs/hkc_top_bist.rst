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

The design names the bank but not the macro. Each bank's BIST keeps a fail
flag for each of its twelve macros, but only their OR leaves the bank, so the
macro in the report comes from the planted fault and not from the design.
Meeting the requirement's "names that bank and macro" would need the per-macro
flags brought out, which is an RTL change after freeze and was not made.

The cycle counts rest on the abstract SRAM model (one cycle of read latency
and no timing) and are estimates for the real macros.

Gate-level run of the bank
--------------------------

The sign-off command's gate-level simulation of the routed bank then failed
every seed with ``BIST took 5387 cycles, expected 5386``. The bank bench drove
``mbist_start`` with a non-blocking write from its initial process, which
Verilator runs as a blocking one (its INITIALDLY warning), so in the RTL build
the bank's start register caught the pulse on the edge that drove it, one edge
early, and the expected count had been taken from that run. Poppy, which
schedules the write as the standard asks, measured 5,387 on the RTL as well.
The bench now drives the start 0.1 ns after the edge, and Verilator and Poppy
both measure 5,386 edges from the start's sampling edge *B0* to the edge that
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

The fault runs were not repeated at gate level or in the four-state
simulator. Only ``NUM_BANKS`` = 8 was simulated, and one macro of each level
was faulted, not all 96.
