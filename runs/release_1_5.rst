Release 1.5: the centre-to-bank skew and the end banks' spine inputs
======================================================================

Release 1.4's layout (run 74) mended the bank's port-register skew, but two
figures that the release 1.2 record lists were still behind: the skew between
the earliest and latest registers of both levels at SS in flat timing (190.1
ps against 187.0) and the end banks' spine inputs in ``make budget-check``
(587.7 ps of 550, against 585.0). The mend is a new stage of the top's flow,
the balance, between the trim's two rounds (``ac0df4e``). Run 75 is a
development run in a worktree with a copy of run 74's build; run 76 is the
layout of release 1.5.

Where run 74 stands
-------------------

Read in a flat session of run 74's final layouts at SS (the flat timing's own
set-up, with the netlists of both levels and their SPEF; clock arrivals are
midway between early and late, as ``make flat-timing`` counts them):

- the earliest registers of both levels are the lease spine's 388 registers,
  all behind ``u_lease.u_spine_gate.u_cell``, which the clock stage hangs high
  on the tree: 668.0 to 680.9 ps. Nothing else of the top comes before the
  lookups' spine registers at 698.4 ps;
- the latest are bank 1's, at 858.1 ps; banks 0 and 6 follow at 851.5 and
  851.7 ps, and bank 7's latest is at 844.2 ps;
- the banks' clock pins (late arrival) are at 555.2, 570.7, 516.2, 514.9,
  520.9, 554.9, 554.8 and 545.5 ps for banks 0 to 7. Bank 7's pin is driven
  by ``clkbuf_leaf_4_core_clk`` behind ``clkbuf_10_7__f_core_clk``, two
  BUFx12f that drive nothing else;
- the worst end-bank spine input, ``lop_data[315]`` at bank 7 (587.7 ps), is
  launched by a lease spine register. The lease gate's output drives one
  BUFx24 (``clkbuf_0__22827_``), which drives the branch's eight leaf
  buffers.

So the lease spine and bank 7 sit at the two ends of both figures: clocking
the lease spine later shrinks the skew and costs the spine into bank 7 the
same time, and clocking bank 7 later gives its spine inputs time, up to the
point where its latest register passes bank 1's (about 14 ps).

A threshold-voltage swap keeps a cell's footprint and pins, so it changes a
clock buffer's delay without moving a wire. In a copy of
``flow/flat/flat_timing.tcl`` that swaps named cells by ``replace_cell``
after reading the parasitics (a scratch session, not committed), the late
arrival moved by:

.. list-table::
   :header-rows: 1

   * - Swap
     - At SS
     - At FF
   * - lease gate's BUFx24, SL to L
     - +6.4 ps at the lease registers
     - +1.4 ps
   * - lease gate's BUFx24, SL to R
     - +17.9 ps
     - +5.0 ps
   * - bank 7's leaf BUFx12f, SL to L
     - +4.1 ps at bank 7's pin (slew 17.2 to 19.5 ps)
     - +1.5 ps
   * - bank 7's leaf BUFx12f, SL to R
     - +11.1 ps (slew 23.4 ps)
     - +4.4 ps
   * - bank 7's upper BUFx12f, SL to L
     - +7.0 ps (slew unchanged)
     - +2.3 ps
   * - bank 7's upper BUFx12f, SL to R
     - +19.9 ps
     - +8.0 ps

Two full what-if runs of all six flat sessions and the budget check, on run
74's layout:

.. list-table::
   :header-rows: 1

   * - What-if
     - Skew at SS
     - Spine input at bank 7
     - Lines over
     - Setup at SS, hold at FF
   * - A: lease BUFx24 to L, both of bank 7's buffers to L
     - 184.5 ps (top from 673.7, bank 7 up to 855.1)
     - 583.2 ps
     - 64, the same lines
     - +5.3 ps, -0.0 ps
   * - B: lease BUFx24 to L, bank 7's leaf buffer to R
     - 184.5 ps (bank 7 up to 855.8)
     - 582.6 ps
     - 64, the same lines
     - +5.3 ps, -0.0 ps

The hold at FF fell from +0.9 to -0.0 ps on ``lease_valid`` into
``u_lease.valid_seen``, whose clock does not pass the lease gate: the port
budgets take the register nearest the mean clock arrival as their reference,
and the swap moved that choice to a register whose early latency at FF is
0.9 ps less, so every strip input lost 0.9 ps of hold. A swap after the
trim's second round would leave that to no hold repair, so the swaps go
between the rounds, whose second hold session sees the new reference. A was
taken, since it keeps bank 7's pin slew near the other banks' (about 19.5 ps
at SS, against 13.0 to 17.4 ps), where B takes it to 23.4 ps.

The balance stage
-----------------

``flow/hkc_top/balance.tcl`` (``ac0df4e``) reads the first trim round's
layout with OpenROAD's extraction of it at SS and swaps, from SL to L, the one
buffer that the lease spine gate drives and every buffer that drives bank 7's
clock pin alone (found by following single-load nets up from the pin). It
stops with an error if bank 7's pin would come within 5 ps of the latest
other bank's pin, or if the spine registers did not move. The second trim
round times the balanced layout (``TRIM_FROM=balance``). Bank 0 is left as it
is: its scan inputs' early use (-27.0 ps at SS in run 74) would fall with a
later clock.

Run 75
------

In a worktree of ``ac0df4e`` with a copy of run 74's build, ``make top-final``
ran the trim again (the comment of ``trim_hold.tcl`` changed; its DEF came
out with run 74's SHA-256, ``1e5bcf74872d7dab``), then the balance, the
second round and the final stage (23 minutes). The balance's log:

::

   balance: clkbuf_0__22827_ from BUFx24_ASAP7_75t_SL to BUFx24_ASAP7_75t_L
   balance: clkbuf_leaf_4_core_clk from BUFx12f_ASAP7_75t_SL to BUFx12f_ASAP7_75t_L
   balance: clkbuf_10_7__f_core_clk from BUFx12f_ASAP7_75t_SL to BUFx12f_ASAP7_75t_L
   balance: lease spine registers (388): late arrival 713.2 to 726.3 ps at SS, now 719.6 to 732.7 ps
   balance: lease spine registers: worst setup slack 51.0 ps at SS, now 54.8 ps (bank views)
   balance: u_bank_7/core_clk: 552.6 ps at SS, now 563.8 ps, by 2 buffers; latest other bank pin 571.4 ps

The second round's hold session found 8 ends under its 1 ps target (run 74:
6), the same ``lease_ack_data`` and ``port_time_base`` ends 0.8 ps lower, and
``lease_valid`` and ``time_base[29]``; it padded 8, moved no register and
rerouted 15 nets. On run 75's final layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 74
     - Run 75
   * - skew between the earliest and latest registers of both levels at SS,
       ``make flat-timing``
     - 190.1 ps (top from 668.0, bank 1 to 858.1)
     - 184.5 ps (top from 673.7, bank 1 to 858.1; bank 7 to 855.1)
   * - worst end-bank spine input, ``make budget-check``
     - 587.7 ps (``lop_data[315]`` at bank 7)
     - 583.2 ps (``lop_data[315]`` at bank 7)
   * - budget lines over
     - 64
     - 64, the same lines
   * - worst early use
     - -27.0 ps (``scan_in[10]`` at bank 0, SS)
     - -26.4 ps (``ack_data[92]`` at bank 5, FF; ``scan_in[10]`` at bank 0
       reads -26.2 ps at SS)
   * - flat timing: setup at SS, hold at FF
     - +4.8 ps, +0.9 ps
     - +5.3 ps (``lease_data[247]``), +1.5 ps (``time_base[31]``)
   * - the top's sign-off slack check: setup at SS, hold at FF
     - +5.9 ps, +1.0 ps
     - +4.8 ps (``lease_data[247]`` into ``u_lease.g_queue[1].beat[247]``),
       +0.9 ps (``time_base[31]``)
   * - the top's sign-off clocks check: port-register skew, clock slew at TT
     - 34.6 ps, 41.5 ps
     - 34.5 ps, 41.5 ps

The top's sign-off checks were ``signoff run signoff/hkc_top.toml --only
slack,clocks`` with their own output folder (``SIGNOFF PARTIAL``, both
passed). Its setup at SS fell by 1.1 ps on the same path as run 74's: the
port budgets' reference register, the register nearest the mean clock
arrival, is now ``u_merge1.rsp_data[269]``, clocked 1.1 ps later at SS than
run 74's ``g_landing[2].u_response.landing_data[140]`` (832.3 against
831.2 ps), so every strip input's budget starts 1.1 ps later. Flat
timing, whose budgets count from the top's registers of the same session,
read the inputs 0.5 ps better than run 74. ``make handoff`` and ``make
handoff-compare`` passed on run 75's layout.

The balance's guard was seen to stop the stage: the same script with the
guard set to 20 ps, run on run 75's first-round layout, stopped with
``u_bank_7/core_clk at 563.8 ps comes within 20.0 ps of the latest other
bank pin (571.4 ps)`` and saved nothing.

Release run
-----------

Run 76 began in a clean checkout of ``08654a7`` whose build folder started
empty: ``make bank-final bank-views top-final`` built both levels as release
1.4's flow builds them (45 minutes). The top's second trim round came out
with run 74's DEF (SHA-256 ``3d39ae98ae09718e``), and the bank's final DEF
with run 74's. The checkout was then brought to ``2123178``, which adds the
balance stage, and ``make signoff SIGNOFF_ARGS="-j 12 --record"`` ran there
(151 minutes): it ran the top's trim (the same DEF again), the balance, the
second round and the final stage, then the loop. The balance's DEF and the
final DEFs have the same SHA-256 as run 75's: top ``5bcc09ec021687fd...``,
bank ``9e25ffdabab37c8c...``. Each step of the loop, in order:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff-bank``
     - ``SIGNOFF PASS hkc_bank``, 27 passed; setup +18.4 ps at SS, hold
       +2.8 ps at FF, port-register skew 28.1 ps at SS, clock slew 35.6 ps
       at TT, drop 0.41% (VDD) and 0.50% (VSS), 96.0 mW
   * - ``signoff-top``
     - ``SIGNOFF PASS hkc_top``, 28 passed (levels on the bank's pass);
       setup +4.8 ps at SS (``lease_data[247]``), hold +0.9 ps at FF
       (``time_base[31]``), port-register skew 34.5 ps at SS, clock slew
       41.5 ps at TT, drop 1.82% (VDD) and 1.71% (VSS), 0.806 W, DRC and
       LVS clean; its routing check, the last, ended 6,718 s into the run
   * - ``bank-routed-check``, ``top-routed-check``
     - passed (21 and 23 checks)
   * - ``bank-vt``, ``top-vt``
     - bank 4.9% (2,238 of 45,315 cells); top 30.0% of its own 84,909
       cells (25,492), 9.7% of the strip's 447,429
   * - ``bank-equiv``, ``top-equiv``
     - equivalent, ``scan_en`` held at 0
   * - ``gate-scan-top``
     - 160 of 160 chains, 33 to 713 flops
   * - ``four-state-reset``
     - passed
   * - ``powerup``
     - 5,400 of 5,400 runs pass
   * - ``flat-timing``
     - setup +5.3 ps at SS (``lease_data[247]`` to
       ``u_lease.g_queue[1].beat[247]``), hold +1.5 ps at FF
       (``time_base[31]`` to ``u_time_base.port_time_base[31]``); 184.5 ps
       between the earliest and latest registers of both levels at SS
       (top from 673.7 ps, bank 1 up to 858.1 ps, bank 7 up to 855.1 ps)
   * - ``budget-check``
     - failed, 64 lines over budget, the same lines and figures as run 75:
       the worst end-bank spine input 583.2 ps (``lop_data[315]`` at bank
       7), the worst early use -26.4 ps (``ack_data[92]`` at bank 5 at FF);
       the loop ended here, as the last step

Against release 1.4, the top's sign-off reads 1.1 ps less setup at SS and
0.1 ps less hold at FF, on strip inputs, for the reason given under run 75
(the port budgets' reference register); both still pass. CI's dry run
(``.ci/run`` with an empty ``HOME`` in a clone of ``2123178``) passed 19 of
19 checks in 52 minutes, beside the release run. ``make handoff`` and ``make
handoff-compare`` ran on the same build after the top's final stage (run
record Views of the strip, Run 76), and the strip's picture and drop maps
were drawn from it.

What is still open
------------------

Both figures are now within the ones listed for release 1.2, and the
targets are still missed: the skew reads 184.5 ps against 120 ps, and the
end banks' spine inputs use 583.2 ps of their 550, among the 64 budget lines
over. The causes are as before: the clock stage hangs the spine gates high
to clock the spine registers early for the spine's setup, the banks' clock
pins come 47 ps apart at the clock stage (554.4 to 601.3 ps), and no shared
trunk is built.
