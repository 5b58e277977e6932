Surviving mutants of both levels
================================

The mutants check of the sign-off passed at both levels but named survivors:
nine in the bank's whole run of 2026-12-25 (four of all modules, five of
control logic) and five in the top's whole run on run 39 (three and two). The
numbers below are those of the runs' ``mutants.csv``. Each survivor was read
against the RTL and the interface specification. Where it changes what the
ports do, a case was added to a bench, and the case was seen to fail on the
mutant and pass on the real RTL. Where it changes nothing at the ports, the
argument is given below the table. No RTL was changed.

How a mutant was tried
----------------------

Each mutant was applied by hand to a copy of ``rtl/`` in the build folder
(``build/mut/NAME/rtl``, never committed) and the bank's bench was built from
that copy with Verilator as ``tb/run.sh`` builds it. A real build from the
unchanged ``rtl/`` ran the same test. The test was run as::

   build/mut/NAME/obj/bench +test=TEST +period_ns=0.833

The mutants of survivors 13, 96 and 108 were run on the bench as it stood
when each case was added, and those of 1 and 106 on the final bench. The
later edits only added cases and changed a printed note. All five copies were
then run again on the final bench in the four-state simulator, with the same
files and plusargs (``--top hkc_bank_tb --seed 1 --timescale 1ns/1ps``), and
each ended in ``BENCH FAIL``. The last sign-off run below also caught all five.

The mutant of the SEC-DED decoder touches one compare of one instance, so its
copy gave ``hkc_secded_correct`` a parameter that only lane 3 sets, and the
parameter masks syndrome bit 2 in the compare of bit 19 alone. A mutant that
inverts a clock pin was applied as ``.clk(~clk)`` on that clock gate, and a
lost reset by loading the register's normal next value in the reset branch.

Top survivor 98 was tried the same way on a copy of ``rtl/``
(``build/mut/top98/rtl``) with the top's bench. All nine ring nodes share
``hkc_ring_node``, so the copy guarded the load with ``state == SAMPLE ||
node_id == 4'd2``, which changes bank 2's node alone.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 6 6 22 30 36

   * - Level
     - Number
     - Site
     - What the mutant changes
     - Test that kills it, or why none can
   * - bank
     - 1
     - ``hkc_secded_correct.sv:28``, syndrome bit 2 stuck at 0 in lane 3's
       compare with the column of data bit 19 (0xA1)
     - A double error in lane 3 whose syndrome is 0xA5 (data bits 0 and 34,
       or 15 other pairs) is taken for a single error in bit 19, so the read
       returns HIT with the corrected flag and a wrong value instead of
       ERROR. ``ECC_INJECT`` reaches lane 0 only, so no earlier test put an
       error into lane 3.
     - New run ``ecc_cell`` with two stuck cells planted in the slab model
       (``+fault_macro=u_slab_1 +fault_address=37 +fault_bit=64
       +fault_bit2=98 +fault_value=0``, lane 3 data bits 0 and 34 of way 0).
       One flipped cell must read corrected, both must read ERROR. Result in
       the table of runs below.
   * - bank
     - 9
     - ``hkc_bank_inbox.sv:53``, ``!queue_empty`` stuck at 1 in the lease
       queue's pop
     - Nothing at the ports. See argument A.
     - None possible.
   * - bank
     - 12
     - ``hkc_cdc_reg.sv:51``, ``settle[3]`` inverted in the configuration
       crossing
     - Nothing at the ports. See argument B.
     - None possible.
   * - bank
     - 13
     - ``hkc_icg.sv:9``, clock pin of ``u_lease_check.u_time_gate`` inverted
     - The time sample of the lease check loads on the falling edge, so a
       lookup followed by another in the next cycle is checked against the
       later lookup's time. A lease that lapses between the two cycles reads
       EXPIRED one lookup early.
     - ``wrap``: at its end one key is read on both ports in every cycle while
       its lease runs out. Mutant: ``BENCH FAIL 1 errors`` (EXPIRED where the
       model allows only HIT, 130 HIT against 131). Real: ``BENCH PASS``.
   * - bank
     - 91
     - ``hkc_bank_slab_stage.sv:124``, ``slab_write`` stuck at 0 in the read
       flag of E6
     - Nothing the interface allows. See argument C.
     - None possible.
   * - bank
     - 96
     - ``hkc_bank_engine.sv:296``, the sweep mask loaded in every cycle
     - A sweep write that waits behind lookups takes its mask from whatever
       lookup passes E6, so it can clear a live way of its own set.
     - ``sweep_overlap``: sixteen sets with one live key beside three lapsed
       ones are swept while lapsed sets are read. Mutant: ``BENCH FAIL``
       (live keys read MISS). Real: ``BENCH PASS``.
   * - bank
     - 105
     - ``hkc_bank_control.sv:32``, no reset of ``clear_start``
     - Nothing under the interface's reset. See argument D.
     - None possible.
   * - bank
     - 106
     - ``hkc_bank_issue.sv:148``, no reset of ``last_port``
     - The round-robin pointer keeps its value through a core reset, so the
       first tie after the reset can go to port 0 instead of port 1. The
       lookup of each port is answered one cycle later or earlier.
     - ``resets``: port 1 takes the last lookup before a core reset, then
       both ports offer a lookup in the same cycle and port 1 must answer in
       9 cycles, port 0 in 10. Mutant: ``BENCH FAIL 1 errors`` (port 0 after
       9 cycles, port 1 after 10). Real: ``BENCH PASS``.
   * - bank
     - 108
     - ``hkc_bank_engine.sv:307``, ``sweep_idle[3]`` stuck at 1
     - The counter skips every value with bit 3 clear, so a sweep step is due
       after 118 cycles instead of 224 and takes the issue slot ahead of
       lookups twice as often.
     - ``wrap``: while both request queues stay full, due sweep steps must be
       at least 224 cycles apart. Mutant: ``BENCH FAIL`` (``due sweep steps
       118 cycles apart``). Real: ``BENCH PASS``.
   * - top
     - 14
     - ``hkc_ack_landing.sv:126``, reset value of ``hold`` stuck at 1
     - Nothing at the ports. See argument E.
     - None possible.
   * - top
     - 15
     - ``hkc_cdc_reg.sv:59``, ``settle[3]`` stuck at 1 in the compare
     - After a ring reset, bank 4's configuration crossing takes a word at
       ring edge 23 instead of 31. See argument F.
     - None without a rule the interface does not give.
   * - top
     - 27
     - ``hkc_icg.sv:9``, enable of bank 4's ``u_engine.u_check_gate``
       inverted
     - Nothing at the ports. See argument G.
     - None possible.
   * - top
     - 91
     - ``hkc_bank_engine.sv:264``, enable of bank 7's ``u_check_gate`` stuck
       at 1
     - Nothing at the ports. See argument G.
     - None possible.
   * - top
     - 98
     - ``hkc_ring_node.sv:162``, ``state == SAMPLE`` stuck at 1 in bank 2's
       ``response_data``
     - The read value is loaded again in ``SEND_LOW``, so the upper 15 bits of
       a ring read come from a later cycle than the lower 15. A counter that
       carries into bit 15 between the two returns a torn value.
     - ``ring_stall``: one READ of node 15 for each node after the bank fills
       the ring behind a stalled ``ring_out``, and one flit let out leaves
       a ``LOOKUPS`` read of bank 2 (then bank 7) with bits 14:0 sent and
       the node in ``SEND_HIGH``. The count then goes from 31,856 to 33,877,
       and the read must return the count it had when read. Mutant:
       ``BENCH FAIL 1 errors`` (``held LOOKUPS read 64624 (bits 29:15 1,
       14:0 31856), torn``). Real: ``BENCH PASS``.

The bank's ten runs take about 1.6 s together in Verilator, as the nine did
before (``wrap`` 0.53 s, ``sweep_overlap`` 0.43 s, ``ecc_cell`` 0.02 s). The
top's twelve runs take about 15 s, ``ring_stall`` 1.9 s of it, because each
bank it reads must count about 33,000 lookups. Twelve runs are the most that
the sign-off's bench check takes, so a further top case must join a run.

Arguments for the survivors that change nothing
-----------------------------------------------

A. Bank 9, the lease queue's pop. The engine asserts ``take`` only at
``STEP_DONE`` of an operation that it started at least six edges earlier. In
the cycle of ``lease_start`` the engine is not busy and ``take`` is low, so
the operation's word is pushed into the queue at that edge if it was still in
the input register. From then on only this operation's ``take`` pops it, so
the queue holds the word in every cycle up to and including the one in which
``take`` is high. ``!queue_empty`` is therefore 1 whenever ``take`` is 1, and
``pop`` equals ``take`` in every reachable state. The engine and the queue
share ``core_reset_n``, so a reset clears both together.

B. Bank 12, ``settle[3]`` inverted. The reset stores 0, which reads as 8, and
each edge stores the read value plus one. The read value runs through all 32
codes and first equals 31 on the 31st edge after the reset, as the real
counter does (the recurrence was stepped in Python). From then on
``settled`` holds the count in both. ``settled`` is the only reader of
``settle``, so it, and everything after it, is the same in every cycle.

C. Bank 91, ``slab_write`` in ``e6_slab_read``. At E5 the slab command
belongs to the access in E5, except while ``bist_select`` is high, when it is
BIST's. A lookup never carries a slab write, and an engine access is never a
lookup, so ``e5_lookup`` and ``slab_write`` are high together only when BIST
writes the slabs while a lookup is at E5. The interface lets the top pulse
``mbist_start`` only while the bank is idle and ready (no lookup queued or in
flight) and sends no lookup from the start until ``mbist_done``, so that
cycle never comes.

D. Bank 105, ``clear_start`` without reset. In reset, ``clear_start`` loads
``finish``, which is 0 from the second reset edge on because ``bist_running``
is reset at the first. The value loaded at the first reset edge is read only
at the next edge, when every register it feeds (the engine's clear and sweep
state, the control flops and the issue register) is still in reset, and
``clear_active``, set at the first reset edge, already blocks a lease start and
a sweep start. ``core_rst_n`` must stay low for 8 core cycles, so
``clear_start`` is 0 at the release in both designs.

E. Top 14, the reset value of an acknowledgment's ``hold``. ``hold[i]`` is
read only as ``hold[read_pointer]`` and only while ``count`` is not 0. Every
entry that ``count`` covers was written at its arrival edge, and that edge
loads ``hold[i]`` with the responses then owed, whether or not the
acknowledgment bypasses the buffer. A reset clears ``count`` and both
pointers, so the reset value of ``hold`` is overwritten before it is read.

F. Top 15, ``settled`` at 23. Bank 4's configuration crossing runs from
``ring_clk`` to ``core_clk``. ``settle`` keeps the holding register still for
32 source edges after a ring reset, which covers a destination ten times
slower than the source. Here the destination is about five times faster, so a
request cut by the reset has left the core's synchronizer within one ring
cycle, and taking a new word at edge 23 cannot corrupt it. The only change is
that a ``GUARD`` or ``ECC_INJECT`` write that waits at the ring node in ring
edges 23 to 30 after the release reaches the core up to 8 ring cycles (32 ns)
sooner. The interface bounds that delivery only from above (64 ring cycles
after the first flit of the write's RESPONSE), and the bench's model accepts
either guard in that window. A test that told the two apart would hold the
design to a time the specification does not give.

G. Top 27 and 91, the clock gate of ``fill_check``. The engine writes
``fill_check`` into the slab macros only at ``STEP_WRITE`` of a GRANT. Let an
operation start at edge *c* (``lease_start`` high in the cycle before it). It
is in ``STEP_ENCODE`` in the cycle after edge *c* + 1 and in ``STEP_WRITE``
from the cycle after edge *c* + 4. The head of the lease queue holds the
operation's word from the cycle before *c* until ``take``, so
``fill_check_next`` does not change in that time. The real gate loads
``fill_check`` at edge *c* + 2. With the enable inverted (top 27) it loads at
edges *c* + 1, *c* + 3 and *c* + 4, and with the enable stuck at 1 (top 91) at
every edge. In all three the register holds the encoding of the operation's
own word in the write cycle and in every cycle that the write waits for
BIST's hold. Nothing else reads it.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``tb/run.sh bank --no-build`` on a Verilator build of this branch
     - 10 passed, 0 failed
   * - ``tb/run.sh top --no-build`` on a Verilator build of this branch (the
       reference model is shared)
     - 11 passed, 0 failed, and 12 with ``ring_stall``, with the same figures
       for the other runs
   * - ``tb/run.sh top -s four-state`` (the top's half of ``make
       bench-four-state``) with ``ring_stall``
     - 12 passed, 0 failed
   * - ``tb/run.sh bank -s four-state`` (the four-state simulator)
     - 10 passed, 0 failed
   * - Copies of survivors 1, 13, 96, 106 and 108 in the four-state simulator
     - ``BENCH FAIL`` with 2, 1, 16, 2 and 2 errors. The copy of 106 also
       fails early there, because ``last_port`` stays unknown from power-up
       until the first grant and a tie then gives a response with unknown
       fields.
   * - Copy of top survivor 98, ``ring_stall`` in Verilator and in the
       four-state simulator
     - ``BENCH FAIL 1 errors`` in both, with the same torn value.
   * - Survivor 1, ``ecc_cell`` with two cells
     - Mutant: ``BENCH FAIL 2 errors`` (HIT with the corrected flag where
       ERROR is due). Real: ``BENCH PASS``, one corrected and one
       uncorrectable read counted.

The first version of ``ecc_cell`` planted one cell (lane 3 data bit 6). It
failed on a copy that masked syndrome bit 2 in all 64 compares of lane 3, but
the sign-off's mutant 1 survived it in the first run below. That mutant sits
in the compare of bit 19 alone, whose column has bit 2 clear, so only a double
error shows it. The run now plants two cells.

Sign-off runs
-------------

``signoff run signoff/hkc_bank.toml --only bench,mutants --out
build/signoff/NAME -j 2`` was run twice on this branch. The mutants were drawn
as in the bank's whole run of the same day, so the numbers match the table
above and no new survivor appeared.

.. list-table::
   :header-rows: 1

   * - Run
     - Bench
     - Mutants caught, all (of 30)
     - Control mutants caught (of 20)
     - Survivors
   * - Whole run of the bank, before these cases
     - 13 of 13
     - 26 (86.7%)
     - 15 (75%)
     - 1, 9, 12, 13 and 91, 96, 105, 106, 108
   * - ``bank_mutants_first``, one stuck cell in ``ecc_cell``
     - 14 of 14, 52 s
     - 27 (90%)
     - 18 (90%)
     - 1, 9, 12 and 91, 105
   * - ``bank_mutants``, two stuck cells
     - 14 of 14, 70 s
     - 28 (93.3%)
     - 18 (90%)
     - 9, 12 and 91, 105

Lines of the last run::

   PASS  bench        14 of 14 items passed, 70 s
   PASS  mutants      2 of 2 items passed, 279 s
           note: survivor 9 (all): rtl/bank/hkc_bank_inbox.sv:53: '!queue_empty' stuck at 1, in the logic of u_lease_queue.u_queue.pop
           note: survivor 12 (all): rtl/common/hkc_cdc_reg.sv:51: u_regs.u_config_cdc.settle[3] inverted (Yosys's $dff, pin Q, bit 3 of 5)
           note: survivor 91 (control): rtl/bank/hkc_bank_slab_stage.sv:124: u_slab_stage.slab_write stuck at 0 in '!slab_write', in the logic of u_slab_stage.e6_slab_read
           note: survivor 105 (control): rtl/bank/hkc_bank_control.sv:32: u_lease_queue.u_queue.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_control.clear_start
   SIGNOFF PARTIAL hkc_bank (not signed off): 2 passed; not run: lock, design, coverage, gatesim, ...

In that run survivors 1, 13, 96, 106 and 108 were caught by ``ecc_cell``,
``wrap``, ``sweep_overlap``, ``resets`` and ``wrap``. The four survivors left
are those of arguments A to D.

After ``ring_stall`` was added, ``signoff run signoff/hkc_top.toml --only
mutants -j 3 --out build/signoff/top_mutants`` drew the top's mutants as in
its whole run on run 39 and caught 98 with ``ring_stall``. A run with
``--only lock,design,bench,coverage`` (``top_bench``) passed the bench, 16 of
16 items, with 99.8% of lines and 98.9% of branches covered.

.. list-table::
   :header-rows: 1

   * - Run
     - Mutants caught, all (of 30)
     - Control mutants caught (of 20)
     - Survivors
   * - Whole run of the top on run 39, counted from its five survivors
     - 27 (90%)
     - 18 (90%)
     - 14, 15, 27 and 91, 98
   * - ``top_mutants``, with ``ring_stall``
     - 27 (90%)
     - 19 (95%)
     - 14, 15, 27 and 91

Lines of the last run::

   PASS  mutants      2 of 2 items passed, 897 s
           note: survivor 14 (all): rtl/top/hkc_ack_landing.sv:126: the value after 'hold[i][p] <= '0;' stuck at 1, in the logic of g_landing[7].u_ack.hold
           note: survivor 15 (all): rtl/common/hkc_cdc_reg.sv:59: g_bank[4].u_bank.u_regs.u_config_cdc.settle[3] stuck at 1 in 'settle == 5'd31', in the logic of g_bank[4].u_bank.u_regs.u_config_cdc.settled (Yosys's $eq, pin A, bit 3 of 5)
           note: survivor 27 (all): rtl/common/hkc_icg.sv:9: g_bank[4].u_bank.u_engine.u_check_gate.enable inverted at pin ENA of g_bank[4].u_bank.u_engine.u_check_gate.u_cell
           note: survivor 91 (control): rtl/bank/hkc_bank_engine.sv:264: g_bank[7].u_bank.u_engine.u_check_gate.enable stuck at 1
   SIGNOFF PARTIAL hkc_top (not signed off): 1 passed; not run: lock, design, bench, coverage, gatesim, ...

Its ``mutants.csv`` gives mutant 98 as ``caught`` by ``test=ring_stall``, and
the run's log ends in the same torn value as the copy made by hand.

What was not run
----------------

The top's survivors other than 98 were not applied by hand. Survivors 14,
27 and 91 change nothing (arguments E and G), and 15 changes only a delivery
time that the specification leaves open (argument F), so the four remain.
``ring_stall`` reads banks 2 and 7 only, since every bank read this way
costs about 33,000 lookups, and the other nodes run the same module. The
top's whole sign-off and its gate-level runs (``gatesim``) were not run with
``ring_stall``.

``ring_stall`` sets up the held read by filling the ring behind a low
``ring_out_ready``, and it relies on each node holding exactly three flits.
If the nodes' buffering changed, the read would no longer wait in
``SEND_HIGH`` while the count passes 32,768, and the case would pass on a
torn-read design without an error. The bench cannot see the node's state, so
only the mutants check would show it. The top's bench now has twelve cases,
the most that the sign-off bench check accepts, so a further top test must
go inside an existing case. The four-state simulator exits 0 after ``BENCH
FAIL``, so ``tb/run.sh`` judges its runs by the log text.
