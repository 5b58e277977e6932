Release 1.4: the bank's port-register skew, the end banks' spine inputs and the hand-off views
==============================================================================================

Release 1.3's bank missed the sign-off's port-register skew at SS, and its
layout fell behind two figures listed for release 1.2: the skew between the
centre and the banks' registers, and the end banks' spine inputs in the
budget check. The mends change the bank's ECO and the top's trim, so both
levels were built again. Runs 72 and 73 are development runs in the
project's build folder; run 74 is the layout of release 1.4.

The bank's port-register skew
-----------------------------

Release 1.3's bank (run 71) clocked ``u_bist.mismatch[8]`` 45.1 ps after the
mean of its 1,233 port registers at SS, against 41.65 ps. Timed with the
sign-off's SS extraction, that register hangs on ``clkbuf_leaf_36_core_clk``
behind ``clkbuf_6_2__f_core_clk``, a BUFx4 that drove 23.6 fF of leaf
buffers with an output slew of 82.7 ps and a delay of 58.7 ps. It was the
only clock buffer of the bank over 50 ps; the tree aims at 60 ps at SS. In
that session the bank's 26 latest registers (330.0 ps down to 324.7 ps,
against a median of 285.0 ps) hang below it, and the latest elsewhere is
clocked at 302.4 ps.

The bank's ECO now takes the next size of the tree's own buffers for every
clock buffer whose output is slower than the tree's aim, before its timing
repair (``41bacf9``). In run 72 it sized that one buffer to BUFx8. The
bank is the same as run 71's up to the ECO. On run 72's bank,
``signoff run --only clocks,slack``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 71
     - Run 72
   * - port-register skew, SS / TT / FF
     - 45.1 / 31.9 / 24.3 ps
     - 28.1 / 22.6 / 18.7 ps
   * - clock skew
     - 57.7 ps
     - 40.5 ps
   * - setup at SS, hold at FF
     - +18.3 ps, +3.7 ps
     - +18.4 ps, +2.8 ps

The row ``hkc_bank:clocks:port_skew/*/SS/core_clk`` was taken out of
``signoff/pending``.

The top on the new bank views
-----------------------------

The bank's views changed, so run 72 rebuilt the top from synthesis (36,357
cells against run 71's 36,331). In the flow the final top read +2.2 ps of
setup at SS and +2.5 ps of hold at FF, with 84,901 cells and 30.0% SLVT. Its
clock stage read 161.9 ps of skew between the centre and the banks'
registers. Timed again:

- the top's ``signoff run --only slack`` failed setup at SS by 1.4 ps, on
  ``lease_data[247]`` into ``u_lease.g_queue[1].beat[247]`` (-1.0 ps in flat
  timing). The lease queue is clocked behind the lease spine gate, which
  the clock stage hangs high on the tree, so the south inputs' paths into
  it lose the time that the lease spine gains;
- flat timing read 190.1 ps between the top's earliest registers
  (``u_lease.lop_data``, 668.0 ps) and bank 1's latest (858.1 ps), against
  release 1.2's 187.0 ps and run 71's 194.7 ps;
- ``make budget-check`` read 64 lines over budget. The worst end-bank spine
  input was ``time_base[0]`` at bank 7, 606.3 ps of 550 (release 1.2:
  585.0 ps). Its launch register ``u_time_base.bank_time_base[0]`` was
  clocked at 815.6 ps at SS, on a late leaf of the top's tree, and seven
  BUFx12f repeaters carry it to bank 7.

Run 73 changed only the top's trim (``1c07779``), from run 72's ECO layout:

- in the first round, every spine path into bank 0 or bank 7 under 45 ps of
  setup slack at the bank's view moves its launch register one level up the
  tree, as a path under the 6 ps margin does. Eight time-base registers
  moved, directly on the upper net (33 to 42 ps of slew at SS);
- a setup end under the margin whose path starts at a strip input takes the
  low-Vt flop of the same footprint (the two lease-queue registers behind
  ``lease_data[247]`` in the first round, eight more in the second).

A first version also made the end-bank moves in the second round, which no
hold session follows. It moved three time-base registers a second level up,
and flat timing read hold at FF 1.9 ps under zero on ``lease_valid`` into
``u_lease.valid_seen`` and on ``time_base[29]``. With the moves kept to the
first round, run 73 read in flat timing +4.8 ps of setup at SS and +0.9 ps of
hold at FF, the worst end-bank spine input 587.7 ps (``lop_data[315]`` at
bank 7; the time base's worst 586.9 ps) and the same 190.1 ps of skew. The
lease spine's registers sit behind the lease spine gate, hung early
already, and the skew does not move with the trim.

Release run
-----------

Run 74 is ``make signoff SIGNOFF_ARGS="-j 12 --record"`` in a clean
checkout whose build folder started empty: ``make bank-final bank-views``
and the bank's sign-off ran at ``41bacf9`` (``SIGNOFF PASS hkc_bank``, 28
passed), the checkout was then brought to ``1c07779``, which changes only
the top's trim, and ``make signoff`` ran there, rebuilding what the change
reached. The top's placement, clock tree and global route came out with the
same DEF SHA-256 as run 72's (``9ee313fe29f3e40e``, ``3383cfd513802d14``,
``fe81beb1b7178e48``).

Its final DEFs have the SHA-256 ``9e25ffdabab37c8c...`` (bank) and
``6de78e1d3e2e4d1f...`` (strip), the same as run 73's strip. Each step of
the loop, in order:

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
       setup +5.9 ps at SS, hold +1.0 ps at FF, port-register skew 34.6 ps
       at SS, clock slew 41.5 ps at TT, drop 1.82% (VDD) and 1.71% (VSS),
       0.806 W, DRC and LVS clean; its routing check, the last, ended
       10,008 s into the run
   * - ``bank-routed-check``, ``top-routed-check``
     - passed (21 and 23 checks)
   * - ``bank-vt``, ``top-vt``
     - bank 4.9% (2,238 of 45,315 cells); top 30.0% of its own 84,907
       cells, 9.7% of the strip's 447,427
   * - ``bank-equiv``, ``top-equiv``
     - equivalent, ``scan_en`` held at 0
   * - ``gate-scan-top``
     - 160 of 160 chains, 33 to 713 flops
   * - ``four-state-reset``
     - passed
   * - ``powerup``
     - 5,400 of 5,400 runs pass
   * - ``flat-timing``
     - setup +4.8 ps at SS (``lease_data[247]`` to
       ``u_lease.g_queue[1].beat[247]``), hold +0.9 ps at FF
       (``lease_valid`` to ``u_lease.valid_seen``); 190.1 ps between the
       earliest and latest registers of both levels at SS
   * - ``budget-check``
     - failed, 64 lines over budget, as listed in ``signoff/pending``; the
       loop ended here, as the last step

The whole loop took 241 minutes, with CI's dry run beside it for the first
hour. ``make handoff`` and ``make handoff-compare`` ran on the same build
after the top's final stage (run record Views of the strip, Run 74), and the
strip's picture and drop maps were drawn from it.

What is still open
------------------

The two figures that the release 1.2 record lists stay above it: the end
banks' spine inputs at 587.7 ps against 585.0, and the skew between the
centre and the banks' registers at 190.1 ps against 187.0. The early budget
use reads -27.0 ps (``scan_in[10]`` at bank 0 at SS), against -25.6 ps in
release 1.3. The skew comes from two places that the trim does not reach:
the lease spine's registers, hung early behind their gate (668.0 ps), and
the banks' clock pins, which the tree builder brings 554.4 to 601.3 ps from
the root, so that the latest registers of banks 0, 1 and 6 come 36 to 47 ps after
those of banks 2 to 4.
Balancing the banks' pins, or a shared trunk, was not tried in this session.
