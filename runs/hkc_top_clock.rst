Clock tree of the top
=====================

Runs 15 to 18 built the top's trees for ``core_clk`` and ``ring_clk`` on the
placement of run 15 (``runs/hkc_top_spine.rst``), then repaired setup at SS and
hold at SS and FF in one session with both corners loaded. The bank was a sink
with the insertion delay of its own tree, from views written off the bank's
clock tree stage (``make top-bank-views``). The placed abstract could not serve
here: its ``core_clk`` pin carries the whole unbuffered clock net (850 fF), a
minimum pulse width of 2.3 ns and no insertion delay.

Skew and insertion are measured by ``flow/hkc_top/clock_skew.py`` from the
arrival and slew of every clock sink at SS (``build/top_flow/clock/sinks.tsv``).
A bank's registers are taken at its pin arrival plus the ``max_clock_tree_path``
of its view at that slew. The centre registers are the top's registers within
200 um of the middle of the strip.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS, TNS at SS (ps)
     - Hold WNS at SS, FF (ps)
     - Skew centre to banks (ps)
   * - 15
     - tree of BUFx4 to BUFx12f, LVT
     - -146.1, -23,395
     - 0, 0
     - 119.7
   * - 16
     - SLVT BUFx8 to BUFx16f, root BUFx24
     - -142.1, -2,991
     - -109.1, -82.9
     - 30.8
   * - 17
     - as 16, ``-max_skew 90``, hold buffers up to 40% of the cells
     - stopped (RSZ-0060)
     - -62.2 after 28,232 buffers
     - not measured
   * - 18
     - as 16, from the shared stage script
     - -142.1, -2,991
     - -109.1, -82.9
     - 30.8
   * - 19
     - as 18, top RTL of 08:31 (netlist ``2dc2b26b0caf``, placed -14.2 ps, TNS -151 ps)
     - -116.2, -7,289
     - -62.0, -73.6
     - 69.2

Run 18 in figures (SS):

=====================================  =================  ============
Sinks                                  Arrival (ps)       Note
=====================================  =================  ============
core_clk, 18,125 top registers         933.0 to 979.0     mean 943.8
core_clk, bank pins                    609.2 to 627.3
core_clk, banks' registers             945.1 to 963.8     view adds 336
ring_clk, 187 top registers            710.0 to 717.4
ring_clk, banks' registers             within 19.2 ps
=====================================  =================  ============

The worst setup ends are the MBIST sequencer's state (-142.1 ps), which the RTL
change in hand moves, ``scan_out[56]`` (-75.9 ps) and the acknowledgment hold
counts behind ``lease_ack_ready`` (-68.7 ps).

Cause of the latency and the port hold misses
---------------------------------------------

The banks need their pins clocked about 340 ps ahead of their registers, and
the pin of the far bank is 1,430 um from the clock pin at the west edge. The
builder reaches the bank pins at about 600 ps and then pads every top register
up to them with chains of BUFx8 at 20 ps a stage (levels 8 to 27 of the tree),
so the top's registers sit at 944 ps. It splits the tree at its root, and the
padding is not shared.

Port budgets count from a reference register's clock pin, and the timer gives
such paths no reconvergence credit. With 5% derates each port path therefore
loses about 10% of the latency, 95 ps, at setup and at hold. Every load of an
input port with a ``-min`` of 0 then misses hold by about 110 ps at SS::

   lease_data[299] -> u_lease.g_queue[0].beat[299]   launch 828.5 (reference, early)   capture 949.6 (late)   slack -109.1

About 10,000 ends miss so. Repair stops at its cap of 14,180 buffers, and with
the cap at 40% it stops with an error after 28,232 and -62 ps still missed.
Register to register paths do get credit (33.9 ps on the shared part), so the
misses are at the ports only.

What is left
------------

A trunk of our own would lower the latency. A chain of BUFx24 on M6 from the
west pin to the centre, the bank branches taken off it, and one padding chain
shared by all top registers, would bring the top registers to about 700 ps
(470 ps of trunk to the far bank at 0.33 ps/um, plus 340 ps in the bank, less
the 120 ps allowed). That gains about 25 ps on every port path. The rest of the
port hold, about 85 ps on each input load, needs delay cells (the HB cells are
barred by ``*xp*`` today) or a decision on the port budgets' clock with the
lead. A ``-max_skew`` of 90 in place of 30 left the tree's latencies unchanged in run 17.

Global route
------------

Run 19 went on to ``make top-groute``, which lists the long nets again and
applies the layer hook before routing. Setup repair on the routes and another
16,335 hold buffers took the top to 93,843 cells. The incremental route first
left an overflow of 30,162 (GRT-0752) and then ended with 5,152 gcell edges over
their adjusted capacity (75% of the tracks) and none over their real tracks
(GRT-9010). Setup read -518.9 ps at SS (TNS -205,166 ps), on scan shift paths
into the landing buffers and on the acknowledgment counts, which the hold
buffers lengthened. That stage is not usable until the port hold above is
settled.

Not checked
-----------

The views come from the bank's estimated wires, which the notes put about 40 ps
over a routed bank's latency. Clock slew limits, the tree's wire on real routes
and the tree of the MBIST mode were not checked.

Trunk to the centre and the routed bank views
---------------------------------------------

Runs 20 to 22 started from the bank's routed views (``build/hkc_bank/views``,
each corner written in a session of its own), in place of the views written
off the bank's clock tree stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS, TNS at SS (ps)
     - Hold WNS at SS, FF (ps)
     - Skew centre to banks (ps)
   * - 20
     - routed bank views, the builder's own tree from the west pin
     - -55.4, -419
     - -61.4, -52.4
     - 55.4
   * - 21
     - as 20, with a trunk of seven BUFx24 from the west pin to the centre of
       the strip, and the builder's trees below its last buffer and each
       clock gate
     - -345.2, -529,535
     - -350.9, -247.3
     - 400.4
   * - 22
     - as 20, top netlist synthesized with the 200 ps scan output budget
     - -21.1, -726
     - 0, -22.4
     - 50.6

In run 20 the bank pins were reached at 586 to 621 ps and the banks' registers
at 901 to 937 ps, against 881 to 933 ps for the top's registers. The bank's
tree now adds 315 ps, 21 ps less than the view of the clock tree stage.

The own trunk of run 21 moved 5,172 loads below its last buffer, but the
63 clock gates of the top hold most registers behind them, and the builder
balances a net that it is given only within that net. The gated branches were
built apart and came out up to 400 ps off the bank registers, so the trunk was
dropped. The builder's own tree keeps the skew between the centre registers and
the banks' registers to 50.6 ps in run 22, under the 120 ps limit. How much of
the tree the two share was not measured, so the shared trunk of the
architecture is not shown.

The port hold misses of runs 15 to 19 did not come back. The port registers'
reference now sits in a tree whose top registers are within 35 ps of each
other, and the repair chains five or six BUFx4 on each lease input
(``lease_data[35]`` met hold by 7.9 ps at FF in run 20). What was left in run
20 were ``lease_ack_ready`` (-63.3 ps at SS), which also carries a setup path
of -5.2 ps into the acknowledgment counts, and ``lease_valid`` (-17.7 ps at FF).
