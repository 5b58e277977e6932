Release 1.1: the bank names its failing macro
=============================================

Release 1.0 named the failing bank of an MBIST run but not the macro. Commit
``1a1cf0e`` adds the bank node register ``BIST_FAIL`` (run record MBIST of
the top, good and faulty macros), which changes the bank's netlist and
therefore both layouts. Runs 54 to 57 took the new bank and the strip back to
the state of release 1.0. Each ran the committed flow with eight threads from
the stage that changed, in the project's build folder. "Flow" is the router's
timer on OpenROAD's extraction of the final layout, one corner a session.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Bank
     - Strip
   * - 54
     - ``BIST_FAIL`` in the bank, flow of release 1.0
     - whole sign-off: 27 checks passed, ``goals`` failed at a die of
       35,496 um2 against 35,475 (177.66 um wide, two sites more), setup
       +2.4 ps, hold +12.0 ps
     - sign-off slack +3.7 ps setup, +3.2 ps hold at FF; flat timing +1.0
       and +3.6 ps; 87 lines over budget
   * - 55
     - the bank's die fixed at the frozen outline
     - sign-off slack +18.4 ps setup, +1.3 ps hold at FF, 63.1% at the
       floorplan
     - flow -4.2 ps setup at SS (``lop_data[51]`` into bank 0), -3.9 ps
       hold at FF (three scan hops)
   * - 56
     - the trim pads the scan input behind each moved register, and a
       second trim round times the first one's routed layout
     - as 55
     - flow +4.3 and +2.4 ps; flat timing func +4.2 and +2.1 ps, mbist
       -123.8 ps setup at SS (17 ends)
   * - 57
     - every stage of the flow from placement on leaves ``mbist_mode`` free
     - as 55
     - flow -43.1 ps setup at SS (``lease_ack_ready`` into
       ``lease_ack_data``, 187 ends after both trim rounds), +2.8 ps hold
   * - 58
     - only the ECO leaves ``mbist_mode`` free
     - as 55
     - ECO -9.5 ps as in run 56; flow -1.5 ps setup at SS at the
       ``time_base[7]`` port register, +3.4 ps hold
   * - 59
     - the second trim round aims 1 ps past zero at hold, not 3
     - as 55
     - flow +5.8 ps setup, +2.6 ps hold; flat timing +5.7 ps setup and
       +2.4 ps hold at FF in every mode; 83 lines over budget

Run 54 found that the bank's floorplan sized the die from the cell area, so
the register's 338 cells grew it by two sites, and the strip, whose width
follows the bank's, by 0.108 um. The sign-off command's ``goals`` check
failed on the bank's locked die area, while the project's own checks passed:
the top's outline check derives the outline from the bank's size, and the
bank's floorplan check holds only the utilization. The bank's floorplan now
takes the frozen outline as fixed numbers (``flow/hkc_bank/setup.tcl``).

With that bank, the top's hold repair at global routing put 667 hold buffers
where run 48 had 215, several on the shared trunk of the lease spine ahead
of its fanout, and the route stage read -116.1 ps at SS (run 48: -41.1). The
ECO brought it to -9.5 ps, and the trim left run 55 at -4.2 ps. The trim
clocks a launch register one level up the tree and guarded the move by the
register's own input hold. An earlier launch takes hold from the paths out
of the register, and the shortest is the scan hop to the next flop of its
chain, so the three hops behind moved lease registers missed hold at FF::

   QHOLD u_lease.lop_data[76]$_DFF_P_ -3.9
      -3.9 u_lease.lop_data[87]$_DFF_P_/SI
      52.2 u_bank_4/lop_data[76]

Run 56 pads that scan input with one hold buffer, which costs nothing since
the hop has most of a cycle of setup in every mode, and adds a second trim
round (``trim2``) that extracts and times the first round's routed layout.
The second round moved five more lease registers, padded 12 hold ends and
rerouted 34 nets.

Flat timing of run 56 then failed in the MBIST mode: the path from the
sequencer's start level to its fail flags took 813 ps of logic and missed by
123.8 ps at SS. The functional constraints hold ``mbist_mode`` at 0, which
blocks that path, and every stage of the flow read only them, so no repair
ever saw it. It had met by chance in runs 48 and 54. Run 57 left
``mbist_mode`` switching in the flow's own reading of the constraints from
placement on, as it already did for ``scan_en``. That moved the placement
and the tree: the lease acknowledgment data registers were clocked 108 ps
ahead of the strip's mean at SS, and the path from the ``lease_ack_ready``
port into them, which carries the port's hold pads, missed setup by 43.1 ps
after both trim rounds. Run 58 keeps placement, tree and routing as in run 56
and leaves ``mbist_mode`` free in the ECO alone, whose repair then also sees
the MBIST start paths.

Run 58's ECO left -9.5 ps, as run 56's did, and the MBIST start paths were no
longer among the worst. Its second trim round then padded the ``time_base[7]``
port register, which kept 2.98 ps of hold at FF against the round's aim of
3 ps, and the pad took 17 ps of its setup, leaving -1.5 ps. The second round
routes only a few dozen nets again, so run 59 aims it 1 ps past zero. It
moved four lease registers and padded nothing, and the flow read +5.8 ps of
setup at SS and +2.6 ps of hold at FF on OpenROAD's extraction.

Run 59 is the layout of release 1.1. The clock stage reads 112.5 ps of skew
between the centre registers and the banks' registers (``make top-clock``,
limit 120), but the trim clocks 15 launch registers one level up the tree
afterwards, and flat timing of the final layouts puts the registers of both
levels at 710.7 to 865.9 ps at SS, 155.2 ps apart (run 48: 176.8 ps).

The project's own scripts on run 59, in the project's build folder:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make flat-timing``
     - passes in every mode at SS and FF: setup +5.7 ps
       (``lop_data[67]`` into bank 0), hold +2.4 ps at FF
       (``scan_in[102]`` into bank 0)
   * - ``make budget-check``
     - fails: 83 lines over budget, the end banks' spine inputs up to
       619.1 ps of 550 (``time_base[21]`` at bank 7), the ring chains'
       scan ports, and early use down to -40.6 ps (``bank_idle`` at bank 2)
   * - ``make handoff``, ``make handoff-compare``
     - views check passes; the comparison is in the run record Views of
       the strip, Run 59

Release run
-----------

A fresh clone of commit ``edb21e1``, with an empty build folder, ran ``make
signoff SIGNOFF_ARGS="-j 8 --record"`` from 22:18 to 23:33 UTC on
2026-12-25. It rebuilt both levels to GDS and stopped at the bank's
sign-off::

   FAIL  clocks       22 of 24 items passed, 659 s
           fail port_skew/func/SS/core_clk: 0.052734 ns (at most 0.04165), u_lease_queue.input_data[43]$_DFF_P_/CLK at 0.3146, mean 0.2618; 61 of 1234 port registers over
   SIGNOFF FAIL hkc_bank (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The bank's ECO delays the lease queue's clock gate by one buffer a round
until the enable from the spine port meets setup there. The bank of release
1.0 took one round; at the frozen outline the bank took two, and the 61 port
registers behind the gate are clocked 52.7 ps after the mean of the bank's
port registers, against the 5% of the period that sign-off allows. The
bank's setup and hold checks did not see it, because its port budgets count
from that mean. No fix was tried in this session, since any change to the
bank moves the strip's closure by tens of ps (runs 54 to 59).

Commit ``6227b96`` lists the miss in ``signoff/pending`` and changes no input
of the build. ``make signoff SIGNOFF_ARGS="-j 12 --record"`` at that commit, in
the same clone with the build of the first run, found every stage up to date
and went on from the bank's sign-off::

   OPEN  clocks       22 of 24 items passed, 660 s
   figures: ... power_mw=95.871 period_ns=0.833 setup_slack_ns=0.018424 hold_slack_ns=0.001292 ...
   SIGNOFF OPEN hkc_bank (not signed off): 26 passed; open: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The top's sign-off followed::

   PASS  slack        54 of 54 items passed, 1737 s
   PASS  drc          3 of 3 items passed, 3094 s
   FAIL  ir           1 of 2 items passed, 4026 s
           fail drop/VDD: 2.0639 % (at most 2), 14.4 mV at clkbuf_10_0_0_core_clk (778.41, 262.17)
   FAIL  clocks       21 of 24 items passed, 4274 s
           fail slew/func/TT: 72.452 ps (at most 60), u_lease.lop_data[76]$_DFF_P_/CLK; 5 of 18466 pins over
   PASS  lvs          7 of 7 items passed, 4726 s
   PASS  routing      6 of 6 items passed, 6643 s
   OPEN  levels       0 of 1 items passed, 0 s
   figures: ... synth_cells=36444 ... power_mw=805.61 period_ns=0.833 setup_slack_ns=0.005841 hold_slack_ns=0.003272 ...
   SIGNOFF FAIL hkc_top (not signed off): 25 passed; failed: ir, clocks; open: levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

The VDD drop of 2.06% lies at a ``core_clk`` trunk buffer in the north band
at the strip's centre (VSS 1.76%). Release 1.0's layout read 1.71% on both
rails with the same grid and the same power, 0.806 W, so the new clock
tree's placement there is the likely cause; it was not analysed. The drop
maps in ``doc/images`` are drawn from this run (``make top-ir-maps``). The
check also fails on the clock slew of five spine launch registers that the trim had
clocked one level up the tree: each now hangs on the net that drives its old
leaf buffer, whose slew the trim does not check, and the two rounds moved 15
registers where release 1.0's trim moved 3. A move that checks the upper
net's slew, or a clock buffer ahead of each moved register, was not tried.
Since ``make signoff`` stops at the first failing step, the project's own
scripts were run on the layouts of the project's build folder, whose DEFs of
both levels have the same SHA-256 as the clone's (``e30330b10c17c2c0...`` for
the bank, ``885c70f3406b9d3f...`` for the strip):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``bank-routed-check``, ``top-routed-check``
     - 21 and 23 passed, 0 failed
   * - ``bank-equiv``, ``top-equiv``
     - both netlists equivalent to the RTL with ``scan_en`` held at 0
   * - ``gate-scan-top``
     - 160 of 160 chains shifted through at gate level (32 to 713 flops)
   * - ``four-state-reset``
     - every control output 0 or 1 after reset at both levels
   * - ``flat-timing``
     - setup +5.7 ps at SS, hold +2.4 ps at FF, every mode
   * - ``budget-check``
     - failed with 83 lines over budget

The mutants checks of both sign-off runs named the same survivors as before
(bank 9, 12, 91 and 105, top 14, 15, 27 and 91; ``runs/mutants.rst``).
``signoff/pending`` now lists the top's clock slew and VDD drop as well. The design is not
signed off, and ``signoff run --release`` was not run.
