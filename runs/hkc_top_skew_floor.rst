Skew floor for the spine registers, runs 61 to 68
=================================================

Release 1.2 (run 60) leaves the registers of both levels 187.0 ps apart at SS
in flat timing, against the 120 ps that the specification allows between the
centre and the banks (Architecture, clocks). The clock stage hangs the three
spine gates higher on the tree, so that the lease and lookup spine registers
launch early for the spine's setup to the end banks, and those registers are
the earliest on the strip. Runs 61 to 68 tried, on 2026-12-26, to keep the
spine's setup without that much skew. Run 68 met setup and hold in the flow
and in flat timing with the registers of both levels 113.4 ps apart, but its
top failed the sign-off's port-register skew; its flow was committed as
``a083379`` and taken back by ``94d9ae1``, so ``main``'s top flow is release
1.2's. Runs 62
and 63 are the two commits of the branch ``attempt/skew-floor``
(``2b256fe`` and ``bb8f283``, on top of ``bbf1625``), which change only
``flow/hkc_top``. Their changes are also kept as
``runs/attempts/skew_floor_run62.patch`` and ``skew_floor_run63.patch``,
written by ``git diff bbf1625 2b256fe`` and ``git diff bbf1625 bb8f283``;
``git apply`` of either on ``bbf1625`` gives that run's flow scripts. Runs 64
to 67 were steps toward run 68 and are described below.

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

Runs 64 to 67: the port pads and the trim
-----------------------------------------

Runs 64 to 67 kept the floor and worked on the two misses of run 63 in turn.
Runs 64 and 65 rebuilt the top from its floorplan; runs 66 and 67 changed
only the trim and restarted from run 64's ECO layout.

- Run 64: a port pad must leave 60 ps of setup slack after its own delay at
  SS, so a port takes the delay cell (about 36 ps of hold at FF for 110 ps
  at SS) while it has the slack, then hold buffers (about 12 ps for 27), and
  then nothing. The trim's guard went from 5 to 15 ps, since flat timing had
  read run 63's registers 120.3 ps apart where the trim's timing put them
  112.1 ps apart.
- Run 65: as run 64, with 90 ps left after the pad.
- Run 66: as run 64, and the trim acts on two more kinds of end. A spine
  launch register that the floor keeps on its leaf takes the low-threshold
  flavour of its footprint, and a port path short of setup gives back a
  hold buffer where every register behind it keeps 15 ps more hold at FF
  than the trim's target.
- Run 67: the give-back counts 20 ps a buffer and takes one buffer a port
  and round, since run 66 took two buffers from ``lease_data[135]`` and
  missed hold there by 3.8 ps at FF.

.. list-table::
   :header-rows: 1

   * - Run
     - Port hold pads
     - Final (flow): setup at SS, hold at FF
     - Lease spine, lookups, time base (flow)
     - Flat: setup, hold, skew
   * - 64
     - 1,530
     - -17.9 (TNS -451.7), +3.3
     - -6.5, +48.8, +10.8
     - -14.2 at 46 ends, +4.3, 113.4 ps
   * - 65
     - 1,270
     - -16.7 (TNS -323.3), +2.6
     - -6.8, +48.1, +10.1
     - -16.9 at 77 ends, +3.6, 112.5 ps
   * - 66
     - 1,530
     - -0.7, -3.8 (``lease_data[135]``)
     - not read
     - not run
   * - 67
     - 1,530
     - -3.4 (TNS -6.0, ``lease_ack_ready`` into the acknowledgment merge), +3.3
     - not read
     - not run

The 15 ps guard put the skew within the limit in runs 64 and 65, and kept
the lease registers on their leaves, so the lease spine missed by about
6.5 ps there. The lease ports missed by 12 to 18 ps under their pads and
the hold buffers that the ECO's repair added behind them. In run 67 the last
miss was ``lease_ack_ready``, whose path to the acknowledgment merge runs
through seven hold buffers of about 15 ps each at SS.

Run 68
------

Run 68 is run 67 with one more trim action: the register that ends a port
path short of setup takes the low-threshold flavour of its footprint, whose
setup time at SS is about 10 ps shorter and whose hold time at FF is within
0.5 ps of regular threshold's (the cell library's tables). Its flow is
commit ``a083379``.

The first trim round moved one time-base register onto a clock buffer of its
own, swapped eleven lease spine registers and 137 port path ends to low
threshold and gave back 73 hold buffers on port paths; the second swapped two
more ends and gave back two more buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 60 (release 1.2)
     - Run 68
   * - final (flow): setup at SS, hold at FF
     - +4.4, +5.7 ps
     - +0.2, +2.3 ps
   * - flat: setup at SS, hold at FF, every mode
     - +4.4, +5.8 ps
     - +3.9, +3.0 ps
   * - flat: registers of both levels at SS
     - 621.8 to 808.8 ps, 187.0 ps
     - 705.5 to 818.9 ps, 113.4 ps
   * - lease spine, lookups, time base (flow)
     - +75.2, +68.5, +36.9 ps
     - +7.4, +48.9, +10.9 ps
   * - ``make budget-check``
     - 83 lines
     - 83 lines
   * - ``make top-routed-check``
     - 23 passed
     - 23 passed
   * - ``make top-equiv``
     - equivalent
     - equivalent
   * - cells (``scripts/count_cells.py``)
     - 84,245
     - 84,889: 1,455 clock tree, 13,665 spine repeaters, 1,491 port hold
       pads, 17,674 hold buffers, 12 trim hold pads, 8,876 for slew, load
       and length, 4,026 from setup repair, 1,683 port buffers, 36,007
       synthesized

Its budget check still fails with 83 lines. The early use of the lease data
at the centre banks is gone, but the end banks' spine inputs use up to
604.5 ps of 550 (``time_base[7]`` at bank 7; release 1.2: 585.0 at
``time_base[9]``), the centre banks' outputs are taken up to 22.2 ps early
at FF (``rsp_data[4]`` at bank 4), and the scan port lines are as before.

Run 68's sign-off
-----------------

Both whole sign-off runs were made on run 68 in the project's build folder,
the bank's (``signoff run signoff/hkc_bank.toml -j 3``) beside the top's
(``signoff run signoff/hkc_top.toml -j 12``, with an out folder of its own),
from 11:30 UTC. The bank's gave ``SIGNOFF PASS hkc_bank: 29 passed`` with
release 1.2's figures (setup +18.8 ps, hold +1.1 ps). The top's failed the
clocks check::

   FAIL  clocks       20 of 24 items passed, 5368 s
           fail port_skew/func/TT/core_clk: 0.046761 ns (at most 0.04165), g_landing[3].u_response.landing_data[64]$_DFF_P_/CLK at 0.6676, mean 0.6209; 7 of 1720 port registers over
           fail port_skew/func/FF/core_clk: 0.050688 ns (at most 0.04165), g_landing[3].u_response.landing_data[64]$_DFF_P_/CLK at 0.5998, mean 0.5491; 7 of 1720 port registers over

and the same two items in the MBIST mode. The worst register is the first
flop of the top's scan chain 16, which ``scan_in_top[16]`` feeds, so it is a
port register; release 1.2's worst port register read 35.6 ps, also at a
response landing register. Why run 68 clocks it 46.8 ps after the port
registers' mean was not analysed in this session. The top's power and ir
checks did not run (``ERROR ... there is no file
build/signoff/hkc_bank/report.json``): the bank's run beside it had emptied
its folder when the top's run reached them. Its lock, size, structure,
design, equiv, bench, rtl, placement, coverage, gatesim, mutants, crossings,
grid, macros, electrical, parasitics, corners, slack (54 of 54), drc,
exceptions, constrained, sdc and lvs checks passed; its routing, levels and
goals checks had not ended when this record was written.

Because its layout fails the port-register skew, ``main``'s top flow was
taken back to release 1.2's by commit ``94d9ae1``, so that ``make signoff``
on ``main`` rebuilds release 1.2's layouts again. Run 68's flow stays in the
history as commit ``a083379``. The project's own scripts on run 68 (in the
clone's build folder, on the same layout): ``make gate-scan-top`` shifted
all 160 chains, ``make four-state-reset`` passed at both levels, ``make
top-checks`` passed on its placement, and the routed check, equivalence,
flat timing and budget check gave the figures above.

What was not run
----------------

Runs 61 to 67 were not taken to ``signoff run``; they stopped at global
route (run 61) or at the flow's final layout, flat timing and the budget
check. Run 68 was not rebuilt from a clean checkout: its bank is release
1.2's, and its top was built in a clone with its own build folder from the
top's synthesis of run 60 and copied into the project's build folder. The
top's power and ir checks on run 68 did not run, and ``make signoff`` from a
clean checkout of ``a083379`` was not run.
