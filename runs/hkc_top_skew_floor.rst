Skew floor for the spine registers, runs 61 to 63
=================================================

Release 1.2 (run 60) leaves the registers of both levels 187.0 ps apart at SS
in flat timing, against the 120 ps that the specification allows between the
centre and the banks (Architecture, clocks). The clock stage hangs the three
spine gates higher on the tree, so that the lease and lookup spine registers
launch early for the spine's setup to the end banks, and those registers are
the earliest on the strip. Runs 61 to 63 tried, on 2026-12-26, to keep the
spine's setup without that much skew. None is on ``main``: the top's flow
there is still that of release 1.2. Runs 62 and 63 are the two commits of the
branch ``attempt/skew-floor`` (``2b256fe`` and ``bb8f283``, on top of
``bbf1625``), which change only ``flow/hkc_top``. Their changes are also kept
as ``runs/attempts/skew_floor_run62.patch`` and ``skew_floor_run63.patch``,
written by ``git diff bbf1625 2b256fe`` and ``git diff bbf1625 bb8f283``;
``git apply`` of either on ``main`` gives that run's flow scripts.

Each run used the committed flow with eight threads in a clone with its own
build folder, from the bank of release 1.2 (unchanged) and the top's
synthesis of run 60. "Flow" is the router's timer on OpenROAD's extraction of
the final layout, one corner a session; "flat" is ``make flat-timing`` and
``make budget-check`` on the same layouts; "groute" is the flow's report of
the global-route stage.

Where run 60 stands
-------------------

Read on run 60's final layout at SS (``report_checks`` in one session, the
top's final SPEF and the bank's slow view):

.. list-table::
   :header-rows: 1

   * - Spine registers
     - Clock arrival (ps)
     - Worst setup slack (ps)
   * - ``u_lease.lop_data`` (388)
     - 664.7 to 676.7
     - +75.2, to ``u_bank_0/lop_data[85]``
   * - ``u_lookup0.req_data``, ``u_lookup1.req_data`` (90 each)
     - 721.1 to 724.7
     - +68.5, to bank 7
   * - ``u_time_base.bank_time_base`` (32, not behind a spine gate)
     - 762.0 to 778.0
     - +36.9, to bank 7

The rest of the top's core registers lie at 760 to 837 ps and the banks'
registers reach about 847 ps (pin arrival and the bank's tree from its slow
view), so the lease registers alone account for about 60 ps of the skew, and
they have about 75 ps of setup to give back. On the path to bank 0 the lease
spine's stages, with repeaters 100 um apart, read 14 to 50 ps of wire and 23
to 42 ps of repeater each.

Run 61: the spine on M6 and M7
------------------------------

M6 has 58% of M4's resistance per micron in the platform's wire model
(11.9 against 20.3 ohm/um). Run 61 gave the long nets M6 and M7 in place of
M4 to M6 (``spine_layers`` in ``flow/hkc_top/setup.tcl``) and was judged at
global route:

.. list-table::
   :header-rows: 1

   * - Global route
     - Run 60
     - Run 61
   * - WNS, TNS (ps)
     - -69.5, -5,593.5
     - -48.2, -613.7
   * - Gcell edges over the adjusted capacity, after repair
     - 414
     - 2,362
   * - ``u_lease.lop_data[252]`` to bank 7
     - +104.7 ps, stages of 57 to 98 ps
     - -49.7 ps, stages of 55 to 124 ps

The spine stages got slower, not faster: with M6 alone for the east-west
runs, the bands' M6 tracks crowd and the router's detours outweigh the lower
resistance. The lower TNS came from other paths; in a session of its own on
that database the worst ends were the core reset synchronizer's fanout and
the lease spine. Run 61 was stopped at global route and the spine stays on
M4 to M6.

Run 62: a floor under the spine registers
-----------------------------------------

Run 62 keeps the hang but bounds it. The clock stage reads the banks' latest
register at SS (each bank pin's arrival and the bank's own tree, from the
``max_clock_tree_path`` table of the bank's slow view at the pin's slew) and
hangs no gate so high that its registers come earlier than that less 120 ps
and a 40 ps guard. The guard allows for the routed strip, which clocked the
lease registers 85 ps earlier than the clock stage did in run 60, where the
banks' registers moved 45 ps. The trim, which moves a spine launch register
one level up the tree where its setup is short, keeps the same floor with a
5 ps guard.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 60
     - Run 62
   * - clock: spine registers (lease, lookups)
     - 749.8, 772.0, 772.7 ps
     - 828.7, 833.4, 833.9 ps (floor 812.3)
   * - clock: skew (``flow/hkc_top/clock_skew.py``)
     - 179.4 ps
     - 100.9 ps
   * - groute: WNS, TNS
     - -69.5, -5,593.5
     - -153.1, -20,394.1
   * - route: WNS, TNS
     - -9.3, -9.3
     - -53.0, -2,776.6
   * - ECO: WNS, TNS
     - 0, 0
     - -23.2, -322.8
   * - trim
     - no register moved
     - one time-base register moved, twelve lease registers held on their
       leaves by the floor
   * - final (flow): setup, hold at FF
     - +4.4, +5.7
     - -28.6 (TNS -2,059.3), +1.5
   * - flat: setup at SS, hold at FF
     - +4.4, +5.8
     - -28.7 at 282 ends, +3.6
   * - flat: registers of both levels at SS
     - 621.8 to 808.8 ps, 187.0 ps
     - 699.0 to 819.3 ps, 120.3 ps
   * - ``make budget-check``
     - 83 lines
     - 80 lines

At the final layout the lease spine misses by 6.7 ps (to
``u_bank_7/lop_data[224]``), the lookups keep +50.5 ps and the time base
+7.4 ps. The worst ends are not on the spine: they are the lease ports into
the lease queue, 282 ends of which the worst reads::

   lease_data[32] -> u_lease.g_queue[0].beat[32]   -28.6 ps (flow), -28.7 ps (flat)

The budget check lost its early-use lines on the lease spine (the centre
banks took ``lop_data`` 34.4 ps early in run 60), but the late use at the end
banks grew to 606.5 ps of 550 (``lop_data[224]`` at bank 7) and the centre
banks' outputs are still taken up to 21.6 ps early at FF.

Run 63: port pads and buffered moves
------------------------------------

Run 63 added two changes to run 62:

- a port gets a hold pad only with 90 ps of setup slack in the ECO's timer,
  where it needed 60: the ECO's timer reads the clock trunks about 30 ps
  faster than the extraction that the trim and sign-off time
  (``tools/README.rst``, Extraction);
- where a direct move would bring a spine register under the floor, the trim
  hangs it on a clock buffer of its own on the upper net, which lands it
  about 17 ps later than a direct move (probe of run 60, Release 1.2 record).

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 62
     - Run 63
   * - ECO: port hold pads
     - 1,545
     - 1,430 (run 60: 1,397)
   * - ECO: WNS, TNS; hold at FF
     - -23.2, -322.8; 0
     - -23.9, -295.7; -28.0 (``scan_in_top`` into the landings)
   * - trim
     - one register moved
     - one time-base register moved, nine lease registers on clock buffers
       of their own, nine more lease registers in the second trim
   * - final (flow): setup, hold at FF
     - -28.6, +1.5
     - -29.0 (TNS -2,162.8), +2.4
   * - final (flow): lease spine, lookups, time base
     - -6.7, +50.5, +7.4
     - +0.4, +50.3, +9.3
   * - flat: setup at SS, hold at FF
     - -28.7 at 282 ends, +3.6
     - -25.4 at 194 ends, +3.0
   * - flat: registers of both levels at SS
     - 120.3 ps
     - 120.3 ps (698.6 to 818.9)
   * - ``make budget-check``
     - 80 lines
     - 83 lines

The buffered moves closed the lease spine, but the lease ports into the lease
queue still miss, and the skew stays 0.3 ps over the limit.

Causes
------

The lease ports. The lease queue's registers capture the ``lease_data``
ports. Their clocks lie close to the port registers' mean, which the port
budgets count from, but a port path gets no reconvergence credit, so the 5%
derates cost it about a tenth of the latency at setup and again at hold. On
run 63's final layout at SS the queue's register captures at 694.7 ps
against the port's reference of 809.9 ps, and at FF at 569.5 ps against
511.5 ps::

   SS setup  lease_data[32]: 2 x HB4xp67 port pads 219.7 ps, input buffer 27.9, hold buffer 34.0   slack -25.4 ps
   FF hold   lease_data[32]: the same pads 72.1 ps                                                 slack +26.1 ps

On run 60's ECO layout the same pin carried one HB4xp67, one BUFx2 pad and a BUFx4 hold
buffer, 182.7 ps at SS, and met setup by 23.4 ps. The ECO's port-hold loop
adds an HB4xp67, about 110 ps at SS, whenever the port's setup slack is at
least the threshold, so a threshold below the pad's own delay lets a pad
take the path below zero; the higher threshold of run 63 padded fewer bits
but not this one. The lease ports' pads are the binding item of both runs,
not the spine, and they are where the next attempt must start: a pad sized to
the hold need at FF, or a threshold that covers the pad's delay at SS.

The skew. The earliest register in both runs is the time-base register that
the trim moved directly (``u_time_base.bank_time_base[23]``, 743.1 ps in the
flow's final timing against the trim's floor of 740.2 ps). The trim times the
strip at SS on late delays, flat timing reports arrivals midway between
early and late, and the 5 ps guard did not cover the difference: flat timing
put that register 120.3 ps ahead of bank 2's latest register.

What was not run
----------------

Neither run was taken to ``signoff run``; both stopped at the flow's final
layout, flat timing and the budget check, since the flow already missed
setup. Runs 62 and 63 differ from ``main`` only in ``flow/hkc_top``, and
their commits are on the branch ``attempt/skew-floor``. The skew row and the
budget row in ``signoff/pending`` keep the figures of release 1.2.
