Release 1.3: the power-up crossing fault, and the SLVT and skew checks
=====================================================================

A power-up probe found that a core which leaves its reset before the ring
logic enters its own takes words from the ring side's power-up state
(design review row 42). The mend changes the RTL of both levels, so both
were built again, in three runs. Run 71 is the layout of release 1.3:
``make signoff`` from a clean checkout of ``6ea30fb``, with eight threads for
the flows and ``-j 12`` for the sign-off runs. Its final DEFs have the
SHA-256 ``1567d8c040f243a3...`` (bank) and ``1df5622196b49223...`` (strip).

The power-up fault
------------------

``hkc_cdc_reg`` captures whenever its destination is out of reset, and the
ring side of each ring-to-core crossing (its request and held word, and the
flags ``start_pending``, ``send_guard``, ``send_inject`` and ``send_arm``) was
cleared only by the ring reset. That reset reaches the ring logic four ring
edges after its pin falls, while the core leaves its reset four core edges
after its pin rises, so at power-up a request from the ring side's power-up
state could reach a running core. ``make powerup`` (``hkc_top_tb
+test=powerup`` over random start states, cases A, B and C of design review
row 42) showed it on the RTL before the mend:

.. list-table::
   :header-rows: 1

   * - Case
     - Failing seeds, 8 banks
     - Failing seeds, 4 banks
     - Symptom
   * - A
     - 839, 1127 of 1,200
     - 839 of 900
     - MBIST run, ``mbist_done`` at edge 5,438, readies at 5,439, not 277
   * - B
     - 35, 177, 386 of 400
     - 35, 177, 386 of 400
     - READ is a HIT with corrected = 1 (35, 177); MBIST run (386)
   * - C
     - 839, 1597 of 1,600
     - 839 of 900
     - MBIST run

Each node's registers now keep ``core_hold_n`` low during a core reset and
for 32 core cycles after it. The core side of the ring-to-core crossings
stays in reset for that time, and the hold resets the ring side of every
crossing through an ``hkc_sync``: it drops a pending start and an
injection's arming, queues ``GUARD`` and ``ECC_INJECT`` again and clears the
ring-side copies of the counters and status. After the hold the ring side's
first transfer waits its 32 ring cycles. On the mended RTL all 5,400 runs of
``make powerup`` pass (12,000 in a wider sweep). The guard now comes back
about 166 ns after a core reset (unit test ``bank_regs``), against 100 ns
before, and the readies still rise at edge *u* + 262.

A ring reset that comes second and starts more than about 150 ns after the
core's release leaves the ring nodes time to form a register write from
their power-up state after the hold. That window is listed (design review
row 43) and was not simulated.

Layout
------

The first build of the mended RTL (run 69, the content of ``79139cf``, in
the project's build folder) closed both levels in the flow: the bank at
+10.1 ps of setup at SS and +11.2 ps of hold at FF, the top at +12.9 ps and
+4.5 ps, and ``signoff run --only clocks,slack,electrical`` passed on its top
(+10.9 ps and +2.7 ps). ``make signoff`` of ``79139cf`` then stopped at the
bank's sign-off, whose crossings check failed::

   fail synchroniser/u_regs.core_hold_n: u_regs.core_hold_n to
   u_regs.u_core_hold_sync.meta: stage 1 of 2 (u_regs.u_core_hold_sync.meta)
   must feed one flip-flop of its own clock and nothing else, and feeds
   scan_out[127], u_regs.u_core_hold_sync.sync_out

and CI's ``bank-checks`` failed in ``check_scan`` on the same chain. The
bank's stitch swaps a chain's last two flops when the last is a first stage,
and here two first stages sat side by side at the east end of ring chain 127
(design review row 46).

Run 70 (``70d7306``) mended the stitch itself. That changed the whole bank
from the stitch on (final setup +1.9 ps), and the top's flow ended 95.9 ps
short of setup at SS and 43.5 ps short of hold at FF, on the lease spine into
bank 7 and the lease queue's port registers, with a clock tree of 35 levels
(25 in run 69). The run was stopped. Its stitch change is kept as
``runs/attempts/stitch_chain_end_run70.patch``, which applies at
``79139cf``.

Run 71 keeps the stitch of run 69 and moves the chain end in the bank's ECO,
after its repairs, rewiring only scan inputs and the port's path. Its bank
is the same as run 69's through the repairs, and its slow Liberty view and
abstract have the same SHA-256 as those that run 69's top was built from. The top's placement stage, given the same inputs as in
run 69 (the same synthesized netlist, floorplan and bank views), placed the
cells differently: its timing-driven global placement diverged at its first
repair (2,210.532 against 2,210.576 um2 of added area), and three later runs
of the stage on the same inputs all gave run 71's placement. So the top's
result is not reproducible from run 69 to run 71, and run 69's closure of the
top was not the flow's usual result. Run 71's top read, in the flow:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Cells
     - SLVT
   * - global route
     - -128.2
     - -101.2
     - 65,866
     - 33.6%
   * - ECO
     - -3.8
     - +0.4
     - 84,059
     - 26.4%
   * - final, after the trim
     - +5.8
     - +2.5
     - 84,180
     - 26.5%

The clock stage read 152.2 ps of skew between the centre and the banks'
registers (``core_clk``), which the pending row ``top-clock-skew`` carries.

Checks that could not fail
--------------------------

``check_vt.py`` ran only on the placed bank. ``make bank-vt`` and ``make
top-vt`` now judge both final layouts at 35%. The clock stage's skew check
and the hand-off comparison ended with the status of ``tee``; both now fail
on a miss, and the skew miss is carried by the pending row
``top-clock-skew``. Each was seen to fail on its bad cases in ``make
check-fails``.

Sign-off and own scripts
------------------------

The bank's sign-off of run 71 failed its clocks check at SS alone::

   fail port_skew/func/SS/core_clk: 0.045144 ns (at most 0.04165),
   u_bist.mismatch[8]$_DFF_P_/CLK at 0.3088, mean 0.2637;
   2 of 1233 port registers over

and ``make signoff`` stopped there. The row
``hkc_bank:clocks:port_skew/*/SS/core_clk`` was added to
``signoff/pending`` (``9b25ff8``, which changes no layout input), and the
remaining steps ran on the same build: the top's sign-off, the bank's
sign-off again (its folder had been emptied by a run that was stopped at its
start), and the project's own scripts one by one, each run even where one
before it failed.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff-bank``
     - ``SIGNOFF OPEN hkc_bank``, 26 passed, clocks open; setup +18.3 ps
       at SS, hold +3.7 ps at FF, drop 0.41% (VDD) and 0.50% (VSS),
       96.0 mW
   * - ``signoff-top``
     - ``SIGNOFF OPEN hkc_top``, 27 passed, levels open on the bank's
       row; setup +4.8 ps at SS, hold +2.3 ps at FF, port-register skew
       41.0 ps, clock slew 38.3 ps at TT, drop 1.88% (VDD) and 1.69%
       (VSS), 0.806 W, DRC and LVS clean
   * - ``bank-routed-check``, ``top-routed-check``
     - passed
   * - ``bank-vt``, ``top-vt``
     - bank 4.9%; top 26.5% of its own 84,180 cells, 9.0% of the strip's
       447,252
   * - ``bank-equiv``, ``top-equiv``
     - equivalent, ``scan_en`` held at 0
   * - ``gate-scan-top``
     - 160 of 160 chains, 36 to 713 flops
   * - ``four-state-reset``
     - passed
   * - ``powerup``
     - 5,400 of 5,400 runs pass
   * - ``flat-timing``
     - setup +9.2 ps at SS (``scan_in_top[5]`` to
       ``g_landing[0].u_ack.ack_credit``), hold +2.5 ps at FF
       (``lease_data[132]`` to ``u_lease.g_queue[0].beat[132]``); 194.7 ps
       between the earliest and latest registers of both levels at SS
   * - ``budget-check``
     - failed, 82 lines over budget, as listed in ``signoff/pending``

Not run on this layout: ``make handoff``, ``make handoff-compare`` and the
top's drop maps.

