====
Runs
====

One row a run that decided something. Timing is at SS unless noted; WNS and
TNS in ps. Each run's record gives the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - First bank placement
     - hkc_bank
     - placement
     - +12.2
     - 0
     - +13.5 (ideal clocks)
     - 0 (trial route)
     - not run
     - 22,734 cells and macros
     - bank flow log, commit 79f9a9a
   * - Bank to GDS
     - hkc_bank
     - sign-off
     - +14.0
     - 0
     - +8.1 at FF
     - 0
     - 0
     - 35,475 die
     - `hkc_bank_route.rst`
   * - Bank whole sign-off
     - hkc_bank
     - SIGNOFF PASS
     - +5.1
     - 0
     - +10.1 at FF
     - 0
     - 0
     - 35,475 die
     - `hkc_bank_signoff.rst`
   * - First top placement
     - hkc_top
     - placement
     - -196.1
     - -27,550
     - not run
     - 0 over real tracks
     - not run
     - 467,191 die
     - `hkc_top_place.rst`
   * - Planned spine repeaters
     - hkc_top
     - placement
     - -14.2
     - -151
     - not run
     - 3 edges over real tracks
     - not run
     - 467,191 die
     - `hkc_top_spine.rst`
   * - First top clock tree
     - hkc_top
     - clock tree
     - -116.2
     - -7,289
     - -62 (SS), -74 (FF)
     - not run
     - not run
     - 467,191 die
     - `hkc_top_clock.rst`
   * - Top clock tree on the routed bank views (run 22)
     - hkc_top
     - clock tree
     - -21.1
     - -726
     - 0 (SS), -22.4 (FF)
     - not run
     - not run
     - 467,191 die
     - `hkc_top_clock.rst`
   * - First top detailed route (run 24)
     - hkc_top
     - detailed route
     - -515.9 (global route)
     - -364,316
     - -68.1 (SS), -120.7 (FF)
     - none over the tracks
     - 72,666
     - 467,191 die
     - `hkc_top_route.rst`
   * - Taller bands, fewer scan excursions (run 32)
     - hkc_top
     - ECO and GDS
     - -126.8
     - -33,552
     - -28.4 (SS), -39.7 (FF)
     - none over the tracks
     - 48
     - 542,469 die
     - `hkc_top_route.rst`
   * - Hand-off views against flat timing
     - hkc_top
     - hand-off views
     - -126.8 (flat)
     - -33,537
     - -34.7 (SS), -50.2 (FF)
     - not run
     - not run
     - 542,469 die
     - `hkc_top_views.rst`
   * - Banks joined straight, the top's flops on chains of their own
     - hkc_top
     - ECO and GDS
     - -114.1
     - -15,650
     - -34.5 (SS), -35.0 (FF)
     - none over the tracks
     - 48
     - 542,469 die
     - `hkc_top_scan.rst`
   * - Bank ECO with the delayed clock gate, whole sign-off
     - hkc_bank
     - SIGNOFF PASS
     - +17.2
     - 0
     - +1.9 at FF
     - 0
     - 0
     - 35,475 die
     - `hkc_bank_signoff.rst`
   * - Integrated RTL, chains and band grid (run 35)
     - hkc_top
     - ECO and GDS
     - -122.8
     - -21,510
     - +11.2 (SS), +0.9 (FF)
     - 0
     - 0
     - 542,469 die
     - `hkc_top_closure.rst`
   * - Spine repeaters every 100 um (run 36)
     - hkc_top
     - ECO and GDS
     - -5.8
     - -28
     - -31.0 (SS), -31.7 (FF)
     - 0
     - 0
     - 542,469 die
     - `hkc_top_closure.rst`
   * - Short-branch hold pads and repeater upsizing (run 39)
     - hkc_top
     - ECO and GDS, whole sign-off
     - -6.3 (router), -24.7 (sign-off)
     - -19
     - +22.7 (SS), -3.3 (FF); sign-off met
     - 0
     - 0
     - 542,469 die
     - `hkc_top_closure.rst`, `hkc_top_signoff.rst`
   * - New M9 grid, split bank pins, via resistance, spine gates (run 40)
     - hkc_top
     - ECO and GDS, own checks
     - -8.8
     - -258
     - +22.2 (SS), +4.0 (FF)
     - 0
     - 0
     - 542,469 die
     - `hkc_top_closure.rst`, `hkc_top_grid.rst`
   * - Crossing nets on M6 and M7 (run 41)
     - hkc_top
     - ECO and GDS, whole sign-off
     - -3.4 (router), -9.7 (sign-off)
     - -15
     - +19.6 (SS), +5.5 (FF); -3.4 at FF in sign-off
     - 0
     - 0
     - 542,469 die
     - `hkc_top_closure.rst`, `hkc_top_signoff.rst`
   * - ECO margins (run 42, not committed)
     - hkc_top
     - ECO and GDS, sign-off slack
     - -2.6 (router), -9.95 (sign-off)
     - -11
     - +28.9 (SS), +5.4 (FF); -3.4 at FF in sign-off
     - 0
     - not run
     - 542,469 die
     - `hkc_top_closure.rst`
   * - Skew floor for the spine registers (run 43, not committed)
     - hkc_top
     - ECO and GDS
     - -23.1
     - -148
     - +28.6 (SS), +6.7 (FF)
     - 0
     - not run
     - 542,469 die
     - `hkc_top_closure.rst`
   * - ECO on OpenROAD's extraction (run 44, not committed)
     - hkc_top
     - ECO and GDS, sign-off slack
     - -15.5 (router), -10.5 (sign-off)
     - -1,727
     - +7.8 (SS), -9.9 (FF); -11.2 at FF in sign-off
     - 0
     - not run
     - 542,469 die
     - `hkc_top_closure.rst`
   * - Trim: spine repeaters sized up (run 45)
     - hkc_top
     - trim and GDS
     - -32.7 (flow, OpenROAD's extraction)
     - -55
     - +24.1 (SS), -7.5 (FF) in a two-corner session
     - 0
     - not run
     - 542,469 die
     - `hkc_top_closure.rst`
   * - Trim: launch registers one level up the tree (run 46)
     - hkc_top
     - trim and GDS
     - -7.2 (flow)
     - -47
     - +6.8 (FF, flow)
     - 0
     - not run
     - 542,469 die
     - `hkc_top_closure.rst`
   * - Trim one corner a session, wires before constraints (run 47)
     - hkc_top
     - trim and GDS, sign-off slack
     - +2.8 (flow), +1.8 (sign-off)
     - 0
     - -2.0 (FF, flow), -1.3 (FF, sign-off)
     - 0
     - not run
     - 542,469 die
     - `hkc_top_closure.rst`
   * - Trim with the smallest delay cell (run 48)
     - hkc_top
     - trim and GDS, whole sign-off, own checks
     - +1.2 (flow), +0.18 (sign-off)
     - 0
     - +2.3 (FF, flow), +5.8 (FF, sign-off)
     - 0
     - 0 (DRC passed)
     - 542,469 die
     - `hkc_top_closure.rst`, `hkc_top_signoff.rst`
   * - Bank budgets by bus, spine 600 ps (run 50)
     - hkc_bank
     - final
     - -35.2 (flow)
     - not read
     - -21.8 (FF, flow)
     - not read
     - not run
     - 35,475 die
     - `hkc_bank_budgets.rst`
   * - Bank budgets by bus, no setup at SI in func (run 51)
     - hkc_bank
     - final
     - -30.4 (flow)
     - not read
     - -5.8 (FF, flow)
     - not read
     - not run
     - 35,475 die
     - `hkc_bank_budgets.rst`
   * - As run 51, lease data as in run 48 (run 52)
     - hkc_bank, hkc_top
     - bank final, sign-off slack; top ECO
     - bank -6.4 (sign-off), top -90.7 (flow)
     - bank -39.5 (sign-off)
     - bank +8.3 (FF, sign-off)
     - not read
     - not run
     - 35,475 and 542,469 die
     - `hkc_bank_budgets.rst`
   * - Spine inputs 585 ps, spine repeaters fixed (run 53)
     - hkc_bank, hkc_top
     - bank final, sign-off slack; top trim and GDS, flat timing
     - bank +3.1 (sign-off), top -9.5 (flow), -9.6 (flat)
     - not read
     - bank -2.8 (FF, sign-off, one endpoint), flat -9.5 (FF)
     - not read
     - not run
     - 35,475 and 542,469 die
     - `hkc_bank_budgets.rst`
   * - Release 1.0, ``make signoff`` from a clean checkout of ``2dccc1a``
     - hkc_bank, hkc_top
     - both levels to GDS, both whole sign-off runs, own scripts
     - bank +17.2, top +0.18 (sign-off), +1.2 (flat)
     - 0
     - bank +1.9, top +5.8 (FF, sign-off), +2.3 (FF, flat)
     - 0
     - 0 (DRC passed)
     - 35,475 and 542,469 die
     - `release_1_0.rst`
   * - Bank with ``BIST_FAIL`` (run 54)
     - hkc_bank, hkc_top
     - both levels to GDS, bank whole sign-off, top sign-off slack, flat timing
     - bank +2.4, top +3.7 (sign-off), +1.0 (flat)
     - 0
     - bank +12.0, top +3.2 (FF, sign-off), +3.6 (FF, flat)
     - 0
     - 0 (bank DRC passed)
     - bank die 35,496 (goal failed)
     - `release_1_1.rst`
   * - Bank at its frozen outline (run 55)
     - hkc_bank, hkc_top
     - bank sign-off slack; top to GDS
     - bank +18.4 (sign-off), top -4.2 (flow)
     - not read
     - bank +1.3 (FF, sign-off), top -3.9 (FF, flow)
     - 0
     - not run
     - 35,475 and 542,469 die
     - `release_1_1.rst`
   * - Scan pads behind moved registers, second trim round (run 56)
     - hkc_top
     - GDS, flat timing
     - +4.3 (flow), -123.8 (flat, mbist)
     - not read
     - +2.4 (FF, flow)
     - 0
     - not run
     - 35,475 and 542,469 die
     - `release_1_1.rst`
   * - ``mbist_mode`` free from placement on (run 57)
     - hkc_top
     - GDS
     - -43.1 (flow)
     - -2,631 (flow)
     - +2.8 (FF, flow)
     - 0
     - not run
     - 35,475 and 542,469 die
     - `release_1_1.rst`
   * - ``mbist_mode`` free in the ECO alone (run 58)
     - hkc_top
     - GDS
     - -1.5 (flow)
     - not read
     - +3.4 (FF, flow)
     - 0
     - not run
     - 35,475 and 542,469 die
     - `release_1_1.rst`
   * - Second trim round aims 1 ps at hold (run 59)
     - hkc_top
     - GDS, flat timing, own scripts
     - +5.8 (flow), +5.7 (flat)
     - 0
     - +2.6 (FF, flow), +2.4 (FF, flat)
     - 0
     - 0 (router)
     - 35,475 and 542,469 die
     - `release_1_1.rst`
   * - Release 1.1, ``make signoff`` from a clean checkout of ``edb21e1``
     - hkc_bank, hkc_top
     - both levels to GDS, both whole sign-off runs (bank open on port skew, top failed on clock slew and VDD drop), own scripts on the same layouts
     - bank +18.4, top +5.8 (sign-off), +5.7 (flat)
     - 0
     - bank +1.3, top +3.3 (FF, sign-off), +2.4 (FF, flat)
     - 0
     - 0 (DRC passed)
     - 35,475 and 542,469 die
     - `release_1_1.rst`
   * - Bank gate in low threshold, delay chains spread, trim slew guard (run 60)
     - hkc_bank, hkc_top
     - both levels to GDS, sign-off slack, clocks, ir and electrical, flat timing, own scripts
     - bank +18.8, top +4.6 (sign-off), +4.4 (flat)
     - 0
     - bank +1.1, top +5.8 (FF, sign-off), +5.8 (FF, flat)
     - 0
     - 0 (router)
     - 35,475 and 542,469 die
     - `release_1_2.rst`
   * - Release 1.2, ``make signoff`` from a clean checkout of ``02ec143``
     - hkc_bank, hkc_top
     - both levels to GDS, both whole sign-off runs, own scripts on the same layouts
     - bank +18.8, top +4.6 (sign-off), +4.4 (flat)
     - 0
     - bank +1.1, top +5.8 (FF, sign-off), +5.8 (FF, flat)
     - 0
     - 0 (DRC passed)
     - 35,475 and 542,469 die
     - `release_1_2.rst`
   * - Spine on M6 and M7 (run 61)
     - hkc_top
     - global route
     - -48.2
     - -613.7
     - not read
     - 2,362 gcell edges over the adjusted capacity, 0 over real tracks
     - not run
     - 542,469 die
     - `hkc_top_skew_floor.rst`
   * - Skew floor under the spine registers (run 62, branch ``attempt/skew-floor``)
     - hkc_top
     - final layout, flat timing, budget check
     - -28.6 (flow), -28.7 (flat)
     - -2,059.3 (flow)
     - +1.5 (FF, flow), +3.6 (FF, flat)
     - 0 over real tracks
     - not run
     - 542,469 die
     - `hkc_top_skew_floor.rst`
   * - Skew floor, port pad threshold, buffered trim moves (run 63, branch ``attempt/skew-floor``)
     - hkc_top
     - final layout, flat timing, budget check
     - -29.0 (flow), -25.4 (flat)
     - -2,162.8 (flow)
     - +2.4 (FF, flow), +3.0 (FF, flat)
     - 0 over real tracks
     - not run
     - 542,469 die
     - `hkc_top_skew_floor.rst`
   * - Port pads priced by their delay, trim guard 15 ps (runs 64 and 65)
     - hkc_top
     - final layout, flat timing, budget check
     - -17.9 and -16.7 (flow), -14.2 and -16.9 (flat)
     - -451.7 and -323.3 (flow)
     - +3.3 and +2.6 (FF, flow)
     - 0 over real tracks
     - not run
     - 542,469 die
     - `hkc_top_skew_floor.rst`
   * - Trim swaps and gives back on port paths (runs 66 and 67)
     - hkc_top
     - final layout
     - -0.7 and -3.4 (flow)
     - -0.7 and -6.0 (flow)
     - -3.8 and +3.3 (FF, flow)
     - 0 over real tracks
     - not run
     - 542,469 die
     - `hkc_top_skew_floor.rst`
   * - Run 68, the top flow of ``a083379`` (taken back by ``94d9ae1``)
     - hkc_top
     - final layout, flat timing, budget check, routed check, equivalence, whole sign-off (failed clocks: port-register skew 46.8 ps at TT; power and ir not run)
     - +0.2 (flow), +3.9 (flat)
     - 0
     - +2.3 (FF, flow), +3.0 (FF, flat)
     - 0 over real tracks
     - 0 (sign-off drc passed)
     - 542,469 die
     - `hkc_top_skew_floor.rst`
   * - Run 69, the mended RTL (the content of ``79139cf``) in the build folder, then ``make signoff`` of ``79139cf``
     - hkc_bank, hkc_top
     - both levels to GDS; top sign-off clocks, slack and electrical; the bank's sign-off failed crossings (chain 127 ends on a first stage)
     - bank +10.1, top +12.9 (flow), top +10.9 (sign-off)
     - 0
     - bank +11.2, top +4.5 (FF, flow), top +2.7 (FF, sign-off)
     - 0
     - not run
     - 35,475 and 542,469 die
     - `release_1_3.rst`
   * - Run 70, ``make signoff`` of ``70d7306`` (stitch mended)
     - hkc_bank, hkc_top
     - both levels to GDS; stopped
     - bank +1.9, top -95.9 (flow)
     - not read
     - bank +11.6, top -43.5 (FF, flow)
     - 0
     - not run
     - 35,475 and 542,469 die
     - `release_1_3.rst`
   * - Release 1.3 (run 71), ``make signoff`` from a clean checkout of ``6ea30fb``
     - hkc_bank, hkc_top
     - both levels to GDS, both whole sign-off runs, own scripts on the same layouts
     - bank +18.3, top +4.8 (sign-off), +9.2 (flat)
     - 0
     - bank +3.7, top +2.3 (FF, sign-off), +2.5 (FF, flat)
     - 0
     - 0 (sign-off drc passed)
     - 35,475 and 542,469 die
     - `release_1_3.rst`
   * - Run 72, the bank's ECO of ``41bacf9`` on run 71's routed bank, and the top rebuilt on its views, in the build folder
     - hkc_bank, hkc_top
     - both levels to GDS; bank sign-off clocks and slack; top sign-off slack (failed)
     - bank +18.4 (sign-off), top +2.2 (flow), -1.4 (sign-off), -1.0 (flat)
     - -2.1 (top, sign-off)
     - bank +2.8 (FF, sign-off), top +2.5 (FF, flow and flat)
     - 0
     - not run
     - 35,475 and 542,469 die
     - `release_1_4.rst`
   * - Run 73, the top's trim of ``1c07779`` on run 72's ECO layout
     - hkc_top
     - trim, final layout and GDS
     - +5.2 (flow), +4.8 (flat)
     - 0
     - +1.4 (FF, flow), +0.9 (FF, flat)
     - 0
     - not run
     - 542,469 die
     - `release_1_4.rst`
   * - Release 1.4 (run 74), ``make signoff`` from a clean checkout (the bank at ``41bacf9``, then ``1c07779``)
     - hkc_bank, hkc_top
     - both levels to GDS, both whole sign-off runs, own scripts and hand-off views on the same layouts
     - bank +18.4, top +5.9 (sign-off), +4.8 (flat)
     - 0
     - bank +2.8, top +1.0 (FF, sign-off), +0.9 (FF, flat)
     - 0
     - 0 (sign-off drc passed)
     - 35,475 and 542,469 die
     - `release_1_4.rst`
   * - Run 75, the top's balance stage of ``ac0df4e`` on a copy of run 74's build
     - hkc_top
     - trim, balance, second trim round, final layout and GDS; the top's sign-off slack and clocks checks
     - +5.3 (flat)
     - 0
     - +1.5 (FF, flat)
     - 0
     - not run
     - 542,469 die
     - `release_1_5.rst`
   * - Release 1.5 (run 76), ``make signoff`` from a clean checkout (both levels at ``08654a7``, then ``2123178``)
     - hkc_bank, hkc_top
     - both levels to GDS, both whole sign-off runs, own scripts and hand-off views on the same layouts
     - bank +18.4, top +4.8 (sign-off), +5.3 (flat)
     - 0
     - bank +2.8, top +0.9 (FF, sign-off), +1.5 (FF, flat)
     - 0
     - 0 (sign-off drc passed)
     - 35,475 and 542,469 die
     - `release_1_5.rst`

Simulation runs are recorded on their own: `hkc_top_bist.rst` gives MBIST over
the 96 macros, with good macros and with one stuck-at cell planted, and
`mutants.rst` gives the surviving mutants of both levels with the bench cases
that now kill them.
