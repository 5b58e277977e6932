Closing the top
===============

Runs 33 to 37 took the top from the layout of run 32 (``hkc_top_route.rst``)
towards sign-off. Each ran the committed flow with eight threads from
synthesis, or from the stage that changed, on the bank of commit ``bfc283a``
(the bank ECO with its clock gate delayed and one hold pad). Timing is at SS
unless noted, from the router's own extraction.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage reached
     - Setup WNS, TNS (ps)
     - Hold WNS SS, FF (ps)
     - Router violations
     - Cells
   * - 32
     - layout of commit ``98c3f1f``
     - ECO and GDS
     - -126.8, -33,552
     - -28.4, -39.7
     - 48
     - 79,555
   * - 33
     - a fence over the whole south band for the acknowledgment landings
     - clock tree, stopped
     - -792.1 at the tree
     - -488.0 at the tree
     - not routed
     - 67,487
   * - 33a
     - the acknowledgment landings' 64 copies of the response state in a
       40 um region under the centre; port hold pads and slew margin in the ECO
     - detailed route, stopped
     - -516.4 routed, before the ECO
     - -90.9, -70.1 routed
     - 48
     - 67,672
   * - 34
     - the RTL of the MBIST stages, port registers and reset copies, the
       straight bank chains and the top's own chains, the first band grid
     - detailed route, stopped
     - -439.1 at global route
     - -277.0 at global route
     - the first routing found no way past the M3 straps in the channels
     - 62,010
   * - 35
     - as 34, the band grid's M3 straps kept out of the bank row
     - ECO and GDS
     - -122.8, -21,510
     - +11.2, +0.9
     - 0
     - 80,995
   * - 36
     - as 35, spine repeaters every 100 um, the drain's empty and idle
       flags registered
     - ECO and GDS
     - -5.8, -28
     - -31.0, -31.7
     - 0
     - 84,379
   * - 37
     - as 36, ports padded again and slew repaired again after the ECO's
       setup repair
     - ECO and GDS
     - -5.6, -21
     - +9.0, -5.9 (``lease_ack_data``)
     - 0
     - 85,189
   * - 38
     - as 37, hold misses padded on their short branch
     - ECO and GDS
     - -5.6, -18
     - 0, -5.9
     - 0
     - 85,189
   * - 39
     - as 38, the short-branch pads aimed at the hold margin, and the
       repeaters of spine paths short of setup upsized (21)
     - ECO and GDS
     - -6.3, -19
     - +22.7, -3.3
     - 0
     - 85,123
   * - 40
     - as 39, the new M9 straps and split bank pins, via resistance in the
       extraction, the spine gates hung higher on the tree
     - ECO and GDS
     - -8.8, -258
     - +22.2, +4.0
     - 0
     - 84,721
   * - 41
     - as 40, the nets that cross the bank row on M6 and M7 at twice the
       width and spacing
     - ECO and GDS, whole sign-off
     - -3.4, -15
     - +19.6, +5.5
     - 0
     - 84,072
   * - 42
     - as 41, 20 ps of port hold margin and 25 ps of spine setup margin in
       the ECO (not committed)
     - ECO and GDS, sign-off slack only
     - -2.6, -11
     - +28.9, +5.4
     - 0
     - 84,370
   * - 43
     - as 41, the spine registers kept within the skew limit (not committed)
     - ECO and GDS
     - -23.1, -148
     - +28.6, +6.7
     - 0
     - 84,352
   * - 44
     - as 41, the ECO timed on OpenROAD's extraction of the routed strip
       (not committed)
     - ECO and GDS, sign-off slack only
     - -15.5, -1,727 in the router's timer
     - +7.8, -9.9
     - 0
     - 85,794

Run 33 fenced every cell of the acknowledgment landings and merge into the
south band. The detailed placer then kept every other cell out of the band,
clock buffers included, and 2,115 gated registers of the landings ended with
clock slews of 660 ps. Run 33a held only the 64 registers that take the
response landing state from the north band. Its routed setup of -516.4 ps
came from the top's reset register through a 98.8 fF net of 507 ps, which the
RTL's reset copies then removed.

Run 34 carried the first grid of the bands, whose M3 straps also crossed the
bank row and its halos. The router spent 19 minutes on its first pass and
reported that long searches found no way past fixed metal, so the run was
stopped and the straps kept to the bands (commit ``3bec86e``).

Run 35 routed with no violation: the 48 that runs 24 to 32 left on M5 at the
edge pins were against the old grid. Hold closed at both corners, where run 32
missed by 42 ps, because the ECO now pads each input bit once on the port's
net (1,362 pads in place of about 10,000 at the loads), and no pin was over
the slew limit in the router's timer. Setup missed by 122.8 ps on the spine
into the end banks, where each 150 um stage took 120 to 142 ps:

::

   u_lease.lop_data[173]$_DFF_P_/QN      870.2
   spine_rep38575/Y (BUFx12f)            908.1    90.4 fF
   spine_rep38574/Y (BUFx12f)           1043.3   135.2 ps
   spine_rep38573/Y (BUFx12f)           1163.4   120.1 ps
   spine_rep38572/Y (BUFx12f)           1286.1   122.7 ps
   spine_rep38571/Y (BUFx12f)           1428.1   142.0 ps
   u_bank_7/lop_data[173]               1455.1   slack -122.8

A wire's own delay grows with the square of its length, so run 36 put the
repeaters 100 um apart. The same paths then took 55 to 72 ps a stage, and the
routed top read -35.9 ps before the ECO and -5.8 ps after it, on four ends into
bank 7's lease pins. Run 36 also registered the top's empty flag and staged the
banks' idle flags ahead of the MBIST drain, whose paths read -162.2 ps in run
35.

Run 36 left ``lease_ack_ready`` 31.7 ps short of hold at FF into the 96
``lease_ack_data`` registers. The port had met hold when the ECO padded the
ports, and its setup repair then upsized the OR and inverter that the port
shares with the merge's long path. Per-load hold repair then padded some of
the data pins and took the port's setup slack down to 4.5 ps, so the port
itself could not take a pad. Runs 37 to 39 pad each miss on the first pin
back along its hold path that has setup slack to give, which brought the
port to -3.3 ps in the router's timer and -19.3 ps in flat timing
(``make flat-timing``). The four spine ends into bank 7's lease pins stayed
4 to 6 ps short after the repeaters on them were upsized. Eleven pins stay
over the slew limit in the router's timer, where run 32 had 382.

Runs 40 and 41
--------------

The sign-off run of run 39 read -24.7 ps into bank 0 where the router's timer
read +4.2 ps on the same path. Timed with each extraction in one session at
SS, the layout gave -24.8 ps with the sign-off run's SPEF and +4.2 ps with the
flow's, so the difference lay in the extraction alone. The technology LEF
gives the cuts no resistance, and the sign-off extraction takes the
platform's via resistances (17.2 ohm a cut on V1 to V3 down to 6.3 ohm on V8).
The top's stages now set those resistances before each extraction, so the
ECO repairs the paths that sign-off sees.

The spine registers sit behind three clock gates (``u_lookup0``, ``u_lookup1``
and ``u_lease``), whose own branches added 108 to 126 ps after the gate's
clock pin, and the paths into those registers had 157 ps to spare. The clock
stage now moves each gate up the tree by its branch delay, which clocked the
spine registers at 770 to 777 ps after the tree, from 851 to 860 ps. No spine
path is short in run 40 or 41.

Run 40 first tried a second round of slew repair on the ECO's own routed
wires. It fixed none of the 13 pins over the limit and took one MBIST path to
-101.2 ps, so it was dropped. Each of those pins ends a net that runs 210 um
from band to band, and the spine layers sent them through the channels on M5
(about 19 ohm/um), where no repeater can stand:

::

   net51039   load_slew51199/Y (BUFx16f) -> load_slew51132/A    57.1 fF   487.6 ps

Of the 120 nets that cross the bank row, 35 cross near bank 0 and 85 near
the centre. Run 41 keeps them on M6 and M7, which run over the banks, with a
rule of twice the width and spacing. Its router timer then shows no pin over
the slew limit after the ECO, and global route read a TNS of -3,422 ps where
run 40 had -11,103 ps.

Run 41 leaves setup 3.4 ps short at the ``lease_data`` ports into the lease
queue, behind their hold pads, and flat timing across both levels reads
-5.8 ps there and -1.4 ps of hold at FF from ``time_base`` into the top's port
registers (``make flat-timing``). Both are port paths whose window the top's
clock latency (741 ps mean at SS) narrows, as item 1 of the closure list
says. The project's own checks on run 41:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on run 41
   * - ``make top-routed-check``
     - 21 passed, setup open at -3.4 ps (pending)
   * - ``make flat-timing``
     - fails: setup -5.8 ps (15 ends), hold -1.4 ps at FF (12 ends)
   * - ``make budget-check``
     - fails: 88 lines over budget, the scan ports' budgets and the hold
       side of the spine ports, as in run 39
   * - ``make gate-scan-top``
     - 160 of 160 chains shift
   * - ``make four-state-reset``
     - no control output unknown at either level

Runs 42 to 44
-------------

The sign-off run of run 41 missed setup by 9.7 ps into bank 7 and hold by
3.4 ps at FF at the ``time_base`` port registers (run record Whole sign-off of
the top), where the router's timer read +2.1 and +5.5 ps. Run 42 kept 20 ps of
hold margin at the ports and 25 ps of setup margin for the spine repeaters in
the ECO. ``signoff run --only slack,electrical`` on it gave the same two misses
(-9.95 ps and -3.4 ps), so it was not committed.

Moving the spine gates up the tree took the earliest spine registers to
754.6 ps at SS while the banks' latest registers sit at 897.2 ps, so the skew
between the centre and the banks' registers reads 142.6 ps at the clock tree
of runs 40 and 41, over the 120 ps of the specification (``skew.txt`` of the
clock stage, ``flow/hkc_top/clock_skew.py``). Run 43 kept every spine register
no earlier than 110 ps before the banks' latest register. The skew then read
108.2 ps, but the lease spine registers sat at 811 to 830 ps and the lease
spine into the end banks missed setup by 23.1 ps after the ECO, against
-3.4 ps in run 41. It was not committed. With the bank's own insertion of
about 315 ps and no shared trunk, the skew limit and the spine's setup cannot
both be met by moving the spine gates alone; a shared trunk (item 1 of the
closure list) or a faster spine (item 3) is needed.

Run 44 fed the ECO with OpenROAD's extraction of the routed strip, the one
that sign-off runs (tools README, section Extraction), in place of the
router's own. The ECO then upsized 196 spine repeaters and rerouted 32,967
nets, and ``signoff run --only slack,electrical`` read setup -10.5 ps at SS
(35 ends, ``time_base[4]`` into bank 7 the worst) and hold -11.2 ps at FF
(34 ends, ``lease_ack_ready`` into ``lease_ack_data``), worse than run 41, so
it was not committed. The repairs are judged on the new nets' estimated
wires, and the reroute of a third of the nets moved many paths at once.

Runs 45 to 49: the trim stage
-----------------------------

Run 41's ECO stays as it is, and a new stage after it, the trim
(``flow/hkc_top/trim.tcl``, ``flow/hkc_top/trim_hold.tcl``), changes only
the few ends that OpenROAD's extraction of the ECO's layout shows within a
margin of sign-off's bars. The final layout is extracted in OpenROAD as well
(``flow/hkc_top/extract.tcl``), so the flow's own final report, the flat
timing and the hand-off views read the parasitics that sign-off reads. Each
run below rebuilt the trim and the final layout from the ECO of run 41 with
eight threads; "flow" is the router's timer on OpenROAD's SPEF of the final
layout, one corner a session, and "sign-off" is ``signoff run --only
slack,electrical`` on the same layout.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - 45
     - 40 spine repeaters one or two sizes up on the paths within 6 ps,
       cells resized in place, one hold buffer on each end within 3 ps
     - -32.7 (flow, into bank 7)
     - not read
   * - 46
     - the launch registers of the three spine paths within 6 ps clocked
       one level up the tree in place of the repeaters, 81 hold buffers
     - -7.2 (flow, at the padded ``time_base`` port registers)
     - +6.8 (flow)
   * - 47
     - one corner a session, the SPEF read before the constraints; 25 hold
       buffers, 2 cells to regular Vt
     - +2.8 flow, +1.8 sign-off
     - -2.0 flow, -1.3 sign-off (11 ends, ``time_base`` and ``lease_valid``)
   * - 48
     - the smallest delay cell where an end needs at most 7 ps, its
       register to low Vt where no pin has the setup for a pad; 43 pads
     - +1.2 flow, +0.18 sign-off (``time_base[21]``)
     - +2.3 flow, +5.8 sign-off
   * - 49
     - as 48, a pad only where 8 ps of setup remain after it (4 in run 48)
     - the same layout as run 48: every pin had the room
     - the same

Run 45 sized the spine repeaters up, as the ECO does. The path into bank 7
then took 21 ps longer: its stages are wire delay, and the larger repeater
adds input load and intrinsic delay (a 98 ps stage stayed 98 ps at BUFx24).
Run 46 left the repeaters and moved the launch registers instead:
``u_time_base.bank_time_base[4]``, ``[6]`` and ``[23]`` were clocked at
804 ps at SS, 63 ps after the strip's mean, on leaves of the branch that
also clocks the time base's port registers. Each now hangs on the net that
drives its leaf buffer, about 40 ps earlier, where its own input keeps
35 ps or more of hold at FF. The path into bank 7 met setup from then on.

The port budgets of the constraints (``at_mean_arrival``) take the
register nearest the mean clock arrival as the timer finds it when the SDC
is read. The stages read the SDC before the SPEF, so the budgets kept a
register that the placed wires had put near the mean, clocked at 807 ps at
SS on the routed strip, and the router's timer read the ``time_base``
ports' setup and hold some ps away from sign-off, which picks its register
on the extracted wires. Run 47 reads the SPEF first, one corner a session
as sign-off does, and its flow figures came within 1 ps of sign-off's. The
ECO of run 41 still reads the constraints before its own extraction; that
was not changed, since it would change the whole layout.

Run 47 left 11 port registers 0.1 to 1.3 ps short of hold at FF with 12 to
28 ps of setup, too little for the hold buffer, which costs about 27 ps at
SS for 12 at FF. Run 48 pads those with HB1xp67 at super-low Vt, about 8 ps
at FF for 15 at SS, and swaps a port register to low Vt where even that does
not fit: the low-Vt scan flop's setup time at SS is about 10 ps shorter and
its hold time at FF within 0.5 ps of the regular one's (the cell library's
tables).

The project's own checks on the layout of run 48 (commits ``2ea0b96`` for the
layout and ``14440e2`` for flat timing):

.. list-table::
   :header-rows: 1

   * - Check
     - Result on run 48
   * - ``make top-routed-check``
     - 22 passed: setup and hold at SS and FF met on OpenROAD's extraction,
       no router violation in the route, ECO or trim reports
   * - ``make flat-timing``
     - passes in every mode at SS and FF: setup +1.2 ps (``time_base[21]``),
       hold +2.3 ps at FF (``lease_ack_ready`` into ``lease_ack_data``), no
       net of either level without parasitics
   * - ``make budget-check``
     - fails: 98 lines over budget at the end banks' spine inputs (up to
       581 ps of 550), the scan ports in the functional modes and the early
       side of the centre banks' spine ports (down to -38 ps); the split that
       would hold is in the integration guide, Bank port budgets
   * - ``make top-equiv``
     - equivalent with ``scan_en`` held at 0, the eight banks compared at
       their pins
   * - ``make gate-scan-top``
     - 160 of 160 chains shift (28 to 713 flops)
   * - ``make four-state-reset``
     - no control output unknown at either level
   * - ``make handoff``, ``make handoff-compare``
     - views check passes; the comparison is in the run record Views of
       the strip, Run 48

Before commit ``14440e2``, flat timing took its port budgets' reference
register from the mean over both levels' registers, and read the top's port
paths at -6.0 ps of setup and -4.0 ps of hold at FF on this layout, where
sign-off reads +0.18 and about +2 ps.

Flat timing of run 48
---------------------

``make flat-timing`` times the top's final netlist with each bank copy's own
netlist and SPEF (``read_spef -path`` for each of the eight copies), one mode
and corner a session, with the top's port budgets counted from the top's own
registers. Slack in ps, setup at SS and hold at SS and FF; every net of both
levels has parasitics:

::

   mode   corner  setup WNS  setup TNS  failing  hold WNS  hold TNS  failing  unannotated  run (s)
   -----  ------  ---------  ---------  -------  --------  --------  -------  -----------  -------
   func   SS            1.2        0.0        0      24.1       0.0        0            0       23
   func   FF              -          -        -       2.3       0.0        0            0       23
   mbist  SS            1.2        0.0        0      24.1       0.0        0            0       22
   mbist  FF              -          -        -       2.3       0.0        0            0       20
   shift  SS          705.4        0.0        0      24.1       0.0        0            0       22
   shift  FF              -          -        -       2.3       0.0        0            0       22

The three worst paths of each check in func (mbist reads the same paths; in
shift the worst setup is 705.4 ps, at ``scan_out_top[26]``, and the hold
paths are those of func):

::

   mode   corner  check  slack   startpoint                                  endpoint
   -----  ------  -----  ------  ------------------------------------------  -----------------------------------------------------
   func   SS      setup     1.2  time_base[21]                               u_time_base.port_time_base[21]$_DFF_P_/D
   func   SS      setup     2.9  time_base[24]                               u_time_base.port_time_base[24]$_DFF_P_/D
   func   SS      setup     3.1  time_base[14]                               u_time_base.port_time_base[14]$_DFF_P_/D
   func   SS      hold     24.1  g_landing[4].u_ack.read_pointer$_DFF_P_/QN  g_landing[0].u_ack.g_entry[0].word[46]$_DFF_P_/SI
   func   SS      hold     29.9  g_landing[6].u_ack.read_pointer$_DFF_P_/QN  g_landing[6].u_ack.g_entry[0].word[63]$_DFF_P_/SI
   func   SS      hold     30.5  u_lease.read_pointer$_DFF_P_/QN             u_lease.g_queue[0].beat[181]$_DFF_P_/SI
   func   FF      hold      2.3  lease_ack_ready                             u_ack_merge.lease_ack_data[43]$_DFFE_PP_/D
   func   FF      hold      2.5  lease_ack_ready                             u_ack_merge.lease_ack_data[82]$_DFFE_PP_/D
   func   FF      hold      2.5  lease_ack_ready                             u_ack_merge.lease_ack_data[62]$_DFFE_PP_/D

The worst slack on each bank copy's paths through its pins (``in``: paths
into the copy, ``out``: paths out of it):

::

   bank      path  func_ss setup  func_ss hold  func_ff hold  mbist_ss setup  mbist_ss hold  mbist_ff hold  shift_ss setup  shift_ss hold  shift_ff hold
   --------  ----  -------------  ------------  ------------  --------------  -------------  -------------  --------------  -------------  -------------
   u_bank_0  in              7.5          50.5          13.6             7.5           50.5           13.6          2507.6           50.5           13.6
   u_bank_0  out           100.3         188.6          92.4           100.3          188.6           92.4          3905.2          188.6           92.4
   u_bank_1  in             83.2         195.0         107.2            83.2          195.0          107.2          3817.3          195.0          107.2
   u_bank_1  out            79.0         143.9          37.2            79.0          143.9           37.2          3836.0          143.9           37.2
   u_bank_2  in             69.4         153.4          54.8            69.4          153.4           54.8          3840.7          153.4           54.8
   u_bank_2  out            94.9          92.1          30.6            94.9           92.1           30.6          3817.3           92.1           30.6
   u_bank_3  in             94.9          81.7          37.8            94.9           81.7           37.8          3856.7           81.7           37.8
   u_bank_3  out           118.5         108.8          27.7           118.5          108.8           27.7          3840.7          108.8           27.7
   u_bank_4  in            118.5          98.2          36.9           118.5           98.2           36.9          3819.6           98.2           36.9
   u_bank_4  out            88.5          93.1          23.1            88.5           93.1           23.1          3856.7           93.1           23.1
   u_bank_5  in             60.3         193.2          86.1            60.3          193.2           86.1          3871.8          193.2           86.1
   u_bank_5  out            85.6          89.3          20.9            85.6           89.3           20.9          3819.6           89.3           20.9
   u_bank_6  in             45.2         154.5          43.0            45.2          154.5           43.0          3838.2          154.5           43.0
   u_bank_6  out            27.0         183.8          61.2            27.0          183.8           61.2          3871.8          183.8           61.2
   u_bank_7  in              9.0         183.8          61.2             9.0          183.8           61.2          1984.4          183.8           61.2
   u_bank_7  out            52.7         204.6         100.9            52.7          204.6          100.9          2219.5          204.6          100.9

The worst setup and hold are the top's own port paths, as in sign-off. Of the
paths that cross a bank's pins, the inputs of bank 0 (7.5 ps) and bank 7
(9.0 ps) are the closest at SS, the spine's two ends. These figures rest on
the abstract SRAM models and are estimates.

Cells by purpose
----------------

``scripts/count_cells.py`` on each final netlist:

.. list-table::
   :header-rows: 1

   * - Purpose
     - Run 32
     - Run 36
     - Run 41
     - Run 48
   * - synthesized logic and registers
     - 34,504
     - 36,236
     - 36,215
     - 36,215
   * - spine repeaters
     - 9,585
     - 13,628
     - 13,635
     - 13,635
   * - hold buffers (repair)
     - 16,451
     - 17,171
     - 17,398
     - 17,398
   * - port hold pads
     - 0
     - 1,309
     - 1,202
     - 1,202
   * - hold pads of the trim
     - 0
     - 0
     - 0
     - 43
   * - slew, load and length
     - 10,233
     - 10,725
     - 9,156
     - 9,156
   * - setup repair
     - 5,737
     - 2,178
     - 3,188
     - 3,188
   * - clock tree
     - 1,417
     - 1,448
     - 1,594
     - 1,594
   * - port buffers
     - 1,628
     - 1,684
     - 1,684
     - 1,684
   * - total
     - 79,555
     - 84,379
     - 84,072
     - 84,115

Most hold buffers sit on scan shift paths. The flow times ``scan_en`` free,
so each hop of the top's own chains is held to the core clock's hold check,
and consecutive flops of a chain lane hang on different leaves of the tree.
Ordering each lane by clock leaf would take most of them out, and was not
tried.

What was not run
----------------

Runs 33 to 36 were judged by the router's own timer. The sign-off command's
slack, electrical, DRC and IR checks were run only on the final layout (the
run record of the top's whole sign-off).
