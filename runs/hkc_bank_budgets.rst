Bank port budgets, split again
==============================

Every copy of the bank is signed off against one set of port budgets, and
``make budget-check`` compares that set with the time that the flat timing of
the strip uses at each copy's pins. On the layouts of run 48 the check fails
with 98 lines. Four new splits were built on 2026-12-25 (runs 50 to 53
below). None is committed, because none gave a bank and a top that close
together, and the budgets of ``constraints/hkc_bank`` are still those of run
48.

Windows of run 48
-----------------

``make budget-windows`` (added for this work) reads the final bank's own
slack at each port with its sign-off constraints, one mode and corner a
session, and turns it into the latest input (or output requirement) and the
earliest input that the bank can take. It sets these against the flat
timing's use at each copy's pins, by bus. One set of budgets can only hold
where the bank offers more than the strip uses. The table gives the buses
where it does not, from the flat timing and the bank of run 48.

.. list-table::
   :header-rows: 1

   * - Bus, mode
     - Late use, offer (ps)
     - Early at SS, use and offer (ps)
     - Early at FF, use and offer (ps)
     - Cause
   * - ``time_base`` in, func
     - 580.9, 571.9
     - fits
     - fits
     - bank 7 lies 700 um from the time base
   * - ``req1_data`` in, func
     - 577.0, 571.3
     - fits
     - fits
     - bank 0 lies 700 um from the lookup landing
   * - ``lop_data`` in, func and shift
     - fits
     - -7.9, -35.2
     - -0.4, -5.0
     - one number must serve both corners: the centre banks take the lease
       data early at SS, and the bank holds it least at FF
   * - ``ack_data`` out, func and shift
     - fits
     - fits
     - -26.3, -25.9
     - the centre banks need the data held 0.4 ps longer than the bank does
   * - ``scan_in[125:0]``, func
     - 568.2, 473.0
     - -37.5, -42.5
     - -21.1, -10.9
     - a chain hop runs from a flop deep in one bank to a flop deep in the next
   * - ``scan_out[125:0]``, func
     - 418.4, 417.2
     - fits
     - fits
     - as above
   * - ``scan_in[125:0]``, shift
     - fits
     - -37.5, -42.5
     - -21.1, -10.9
     - the strip's ``scan_in`` reaches bank 0 before its mean clock arrival

The scan buses are the hard part. The stitch runs each chain west to east
through a band of the bank, so its first and last flops can lie up to about
100 um from its pins. A hop between two banks then takes up to about 860 ps
at SS, more than a core cycle, and passes in flat timing only because no
single chain has both ends far inside. No split of 833 ps fits such a hop.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Budgets changed
     - Bank result
     - Top result
   * - 50
     - Spine inputs 600 ps late, 20 ps early. Spine outputs 580 and 40.
       Core chains' scan ports 600 and 450, inputs 50 early. Shift at 2.5 ns.
     - Flow timer at the final stage: setup -35.2 ps at SS (690 endpoints:
       343 ``lop_data``, 126 ``scan_in``, 176 ``req0_data`` and
       ``req1_data``), hold -21.8 ps at FF
     - not built
   * - 51
     - By bus: spine inputs 590 ps late and 0 early, ``lop_data`` 550 and
       10, spine outputs 570 and 30, scan inputs 600 and 45, scan outputs
       450. No setup check at any ``SI`` pin in func and mbist.
     - Setup -30.4 ps in the flow's timer. A one-corner session on the final
       layout found 38 endpoints (-37.4 ps worst), 34 of them ``lop_data``,
       whose hold repair chained eight buffers, 250 ps at SS
     - not built
   * - 52
     - As 51, with ``lop_data`` at 550 and 0 as in run 48
     - Flow timer -3.8 ps setup, +0.6 ps hold. Sign-off slack check: setup
       -6.4 ps at ``req1_data[88]`` (17 endpoints, -39.5 ps in all), hold
       +8.3 ps. The ``constrained``, ``exceptions`` and ``sdc`` checks
       passed with the ``SI`` exception.
     - Setup -91.8 ps at global routing and -90.7 ps after the ECO (run 48:
       -41.1 and -3.4), on ``lop_data`` from the lease register to bank 7.
       Stopped before the trim.
   * - 53
     - As 52, with spine inputs at 585 ps late. The top's spine repeaters
       are legalized once after planning and then fixed in place.
     - Flow timer -9.7 ps setup. Sign-off slack check: setup +3.1 ps, hold
       -2.8 ps at FF on one endpoint (``time_base[26]``)
     - Setup -61.1 ps at routing and -38.8 ps after the ECO: ``lop_data``
       and ``time_base`` to bank 7 (-38.8 and -30.5 ps) and
       ``lease_ack_ready`` into the acknowledgment merge (-25.5 ps). After
       the trim, -9.5 ps setup and -10.5 ps hold in the final report. Flat
       timing: setup -9.6 ps (16 endpoints), hold -9.5 ps at FF (29).

In run 52 no scan port is among the bank's failing endpoints, and the top's
worst paths at routing no longer run from ``scan_in`` into bank 0, as they
did in run 48. The exception drops the setup check at ``SI`` in the
functional modes because scan_en is held low there, so no flop captures
``SI``, and every hop is timed in the shift mode. It still needs its proof, a
bench assertion that ``scan_en`` stays low outside scan shift, which the
sign-off's exceptions check asks for. The lease data to bank 7 then became
the top's worst path. Its repeater stages took up to 130 ps for 100 um,
against 55 to 72 ps a stage when the spine's repeaters were set 100 um apart
(run 36, Closing the top). Its repeaters stood up to 49 um off their plan,
moved by the legalizations after the spine was planned, which run 53 then
prevents. The flat timing and the budget check were not run on run 52,
because its top was stopped.

Run 53 went on through the trim and the final layout, and its flat timing
and budget check were run. The budget check could not finish, because with
the ``SI`` exception the scan outputs of the functional modes have no timed
late path, which the check reads as a missing figure. Its largest
over-budget lines were on the lease spine and the time base (the others were
``req1_data[1]`` at bank 0, 2.8 ps late, and ``ring_out_ready`` at bank 7,
0.7 ps early)::

   func SS max: u_bank_7 south inputs over budget by 31.4 ps at time_base[28] (used 616.4 of 585)
   func SS max: u_bank_0 south inputs over budget by 15.6 ps at lop_data[73] (used 565.6 of 550)
   func SS min: u_bank_4 south inputs over budget by 37.6 ps at lop_data[70] (used -37.6 of 0)
   func FF min: u_bank_4 south inputs over budget by 17.8 ps at lop_data[70] (used -17.8 of 0)

The trim closes the top's setup by clocking spine launch registers one level
earlier, 20 of them lease data registers in run 53. That moves the lease
data earlier at the banks beside the centre too, where it already used the
early budget, so the trim and the budgets pull against each other. The trim
must take the early budget at the banks as a limit.

Run 53 fixed the spine repeaters on their plan. The lease data to bank 7
then took 73 to 82 ps a stage and 53 ps on its last wire, which reaches the
pin at 161 ps of slew (18 ps in run 48), and the top still missed by 38.8 ps
after the ECO. Its bank passed setup at sign-off for the first time with the
new budgets and missed hold on one endpoint by 2.8 ps. The flow's own timer
read that bank 12.8 ps worse in setup than the sign-off did, so the bank's
last repairs, like the top's, need a stage timed on OpenROAD's extraction.

The sign-off slack lines of run 52's bank were::

   FAIL  slack        52 of 54 items passed, 250 s
           fail setup/func/SS: -0.006415 ns (at least 0), req1_data[88] to u_request1.input_data[88]$_DFF_P_/D; 17 of 11394 endpoints miss, by 0.03953 ns in all
   PASS  constrained  26 of 26 items passed, 1000 s
   PASS  exceptions   3 of 3 items passed, 1000 s
           note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/hkc_bank/func.sdc:128

What is left
------------

One set of budgets needs four changes together, each with its own bank build
and top build:

- the ``SI`` setup exception at both levels, with a bench assertion that
  holds ``scan_en`` low in the functional and MBIST modes,
- late spine input budgets between the top's use and the bank's offer
  (``req0_data``, ``req1_data`` and ``time_base`` took 590 ps in run 52,
  where the bank missed by 6.4 ps, and 585 ps in run 53, where it met them),
- an early budget for ``lop_data`` and ``ack_data`` that serves both
  corners, which runs 52 and 53 leave at 0 ps and -30 ps, and
- a top that closes the spine to bank 7 against the new bank views, whose
  arcs moved the worst paths from the scan ports to the lease spine, with a
  trim that keeps each launch register's move within the early budget at
  every bank it feeds, and a budget check that takes an untimed scan output
  under the ``SI`` exception as met.

A check of the bank against its budgets at SS and at FF alone, one number
for each corner, would remove the lease data's conflict. The sign-off
command reads one SDC for both corners, so that needs budgets that the SDC
takes from the corner it is read for.

The runs were made in a clone of commit ``2dccc1a`` with its own build
folder. Their constraints and the fixed repeaters are not committed. The
figures above are from the flow's timer, ``signoff run --only
slack,sdc,constrained,exceptions`` on run 52's bank, ``signoff run --only
slack`` on run 53's bank, and ``make flat-timing`` and ``make budget-check``
on run 53's layouts.
