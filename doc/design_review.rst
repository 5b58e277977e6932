=============
Design review
=============

Each row below is a fault of the design shown by a failing case, the change
made for it and the runs that cover it. Rows 1 to 10 come from the first
review of the architecture, rows 11 to 15 from the second review of the
specification, rows 16 to 19 were found later on the RTL, and rows 20 to 30
come from the review of the revised clock, scan chain, MBIST, reset and budget
structure that followed the first routed top. Rows 31 to 34 were found
while closing the top and splitting the bank's budgets, rows 35 to 38
while building release 1.1 (run record Release 1.1), rows 39 to 41 from
the sign-off misses of release 1.1 (run record Release 1.2), rows 42 to
48 from a power-up probe, a reading of the project's own checks after
release 1.2 and the builds of release 1.3, rows 49 and 50 from the
builds of release 1.4, and row 51 from the builds of release 1.5. Bench tests are
named by the bench and the ``+test`` argument that selects them, and unit
tests by their name in ``tests/units``. A test that is needed but not yet
written is marked *planned*.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 10 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Status
     - Covered by
   * - 1
     - A lease lapses and is never revoked. Once the time base has moved
       2^31 ticks past the deadline, ``deadline - T`` turns positive and
       the stale value is served as a hit. The replacement rule also stops
       seeing the way as lapsed.
     - high
     - The engine sweeps one set at a time in spare slots, ahead of lookups
       once 224 cycles have passed since the last step, and makes lapsed
       ways invalid. A pass takes at most 65,536 cycles. The time base must
       advance by less than 2^14 a cycle and deadlines must lie within the
       window given in the interface description, so every lapsed lease is
       gone long before the difference wraps. The guard is 30 bits.
     - fixed
     - ``hkc_top_tb +test=wrap``, ``hkc_bank_tb +test=wrap``,
       ``make model``
   * - 2
     - A revoke is acknowledged while a read that saw the lease is still in
       the block: a read issued just before the invalidating write, or a
       response held in the top's landing buffer behind the other banks.
     - high
     - Lookups are counted at issue. The engine snapshots the count at its
       write and releases the acknowledgment only when that many responses
       have left the bank. The top then holds it for the responses of that
       bank that landed before it and have not reached their port. The rule
       applies to every operation, found or not.
     - fixed
     - ``hkc_top_tb +test=lease_races``, ``hkc_bank_tb +test=lease_races``,
       ``make model``, planned: ``hkc_bank_tb +test=revoke_inflight_reads``
   * - 3
     - A core reset alone loses the core's copy of the guard. Reset to zero it
       serves reads too close to the deadline, reset high it never serves
       again, and left without reset it is unknown.
     - high
     - The copy resets to the maximum, so nothing is served, and a flag makes
       the ring node send its configuration again. The guard is back before
       the post-reset clear ends.
     - fixed
     - ``hkc_top_tb +test=resets``, ``hkc_top_tb +test=reset_random``,
       unit tests ``bank_regs`` and ``cdc_reg``
   * - 4
     - GRANT and FILL were paired in the bank after steering. GRANT(A) then
       REVOKE(B) in another bank leaves grant A without an acknowledgment,
       and GRANT(A), REVOKE(B), FILL(A) is taken as a pair.
     - high
     - The top's lease ingress pairs beats in channel order before steering
       and turns unpaired beats, bad lengths and unknown opcodes into
       protocol errors that the bank acknowledges without touching the cache.
       An unpaired GRANT's error goes to its bank ahead of the beat after it.
     - fixed
     - ``hkc_top_tb +test=malformed``, ``make model``
   * - 5
     - The lookup and lease readies stay high for two to four edges after the
       reset pin falls, and ``ring_in`` had no ready, so transfers are taken
       and lost during reset and just after it.
     - high
     - Every port has a ready, the ring included. The readies are low while
       the logic behind them is in reset (see row 13), and the ring nodes of
       the top and the banks leave reset on the same edge.
     - fixed
     - ``hkc_top_tb +test=resets``, ``hkc_top_tb +test=reset_random``,
       ``hkc_bank_tb +test=resets``, unit test ``ring_node``
   * - 6
     - Tested only where it stands, the bank would be simulated eight times
       in its own gate-level and power runs, about three times what one level
       fits on the sign-off machine.
     - high
     - The bank has a self-checking testbench of its own that drives one
       bank at its ports with the top workload's load per bank.
     - fixed
     - ``hkc_bank_tb +test=workload``
   * - 7
     - The end banks' spine wire of about 700 um, routed on M2, misses the
       0.833 ns cycle at SS. Unshared clock tree adds about 50 ps of OCV.
     - medium
     - Long spine nets and both broadcasts are routed on M4 and M6 only. The
       clock reaches the centre and the bank pins over a shared trunk with
       at most 120 ps of skew between them at SS.
     - open
     - ``runs/hkc_top_spine.rst``, ``runs/hkc_top_clock.rst`` (44 ps
       between centre and bank registers after the tree of run 32). The
       spine to the end banks still misses setup at SS after routing
       (``runs/hkc_top_route.rst``), and how much tree the centre and the
       banks share was not measured. Runs 61 to 68
       (``runs/hkc_top_skew_floor.rst``): the spine on M6 alone slowed its
       stages; a floor under the spine registers, with the trim's port-path
       swaps and give-backs, put the registers of both levels 113.4 ps apart
       at SS in flat timing of run 68 (``a083379``), which meets setup and
       hold there, without a shared trunk; its top failed the sign-off's
       port-register skew (46.8 ps at TT against 41.65), and the flow was
       taken back.
   * - 8
     - The locked ``cells`` figure was called a ceiling without saying that
       sign-off allows 1.5 times it.
     - low
     - The specification gives the locked figures as twice the estimates
       and says that sign-off allows 1.5 times them.
     - fixed
     - No run needed, a change of wording.
   * - 9
     - An 8-bit status cannot carry a 2-bit result, a corrected flag and a
       length of 0 to 32 bytes.
     - low
     - The status carries the length minus one in 5 bits, and a grant of
       length 0 is a protocol error.
     - fixed
     - ``hkc_top_tb +test=malformed`` (lengths 0 and 33),
       ``hkc_top_tb +test=workload`` (lengths 1 to 32)
   * - 10
     - With the tag and lease macros in three north columns, no way can keep
       its two slab macros in one column.
     - low
     - The centre pair of columns holds the tag, lease and check-bit macros,
       and each way's two slab macros face one outer channel.
     - fixed
     - No bench test. The bank's floorplan places the macros this way.
   * - 11
     - A sweep step reads a set, a revoke invalidates a key of that set, and
       the sweep writes the set back with the key valid again. A grant
       written inside a sweep step is undone the same way.
     - high
     - The engine runs either one lease operation or one sweep step at a
       time, never both, so their read-to-write intervals never overlap. A
       lease operation takes the engine from a sweep step that has not yet
       written, and the step is repeated.
     - fixed
     - ``make model`` (``bank_pipeline_sweep_overlap`` finds the case),
       ``hkc_bank_tb +test=sweep_overlap``, planned:
       ``hkc_top_tb +test=sweep_revoke_race``
   * - 12
     - MBIST started while lookups and lease operations are in flight
       overwrites the macros under them. Reads return test patterns and
       acknowledgments are lost.
     - high
     - On either start the top lowers the lookup and lease readies, finishes
       all accepted work (every response and every acknowledgment sent), then
       runs MBIST and the clear, then raises the readies.
     - fixed
     - ``hkc_top_tb +test=mbist`` (start under full load),
       ``hkc_bank_tb +test=mbist``, unit test ``bist``
   * - 13
     - Readies gated combinationally by the raw reset pin rise as soon as the
       pin is released, while the logic behind them stays in reset for two
       or three more edges, so the first transfers are lost. The path from
       an asynchronous pin to an output is also untimed.
     - high
     - Every ready is a flop, cleared by the synchronized reset. The logic
       behind the port enters reset two edges later and leaves it before the
       ready can rise. No ready depends on a reset pin through logic alone.
     - fixed
     - ``hkc_top_tb +test=resets``, ``hkc_top_tb +test=reset_random``
   * - 14
     - The 333 ps and 417 ps port delays were counted from the clock at the
       west edge. The clock reaches the north and south port registers after
       the tree's insertion delay, which differs by corner, so a neighbour
       cannot meet the budget.
     - medium
     - Port delays count from the mean clock arrival at the port registers.
       The block publishes that latency for each corner and caps it, so
       neighbours can balance their clocks to it. The cap is set from the
       layout. The 333 ps and 417 ps budgets stay.
     - fixed
     - ``runs/hkc_top_clock.rst``
   * - 15
     - A ring reset in the middle of a message leaves the nodes to read the
       remaining data flits as a new message, which can write a register.
     - medium
     - Bit 15 of every flit marks the first flit of a message. After reset a
       node drops flits until a marked one arrives, and a new mark abandons
       any partial message.
     - fixed
     - ``hkc_top_tb +test=reset_random`` (ring reset in each flit of a
       message), ``hkc_top_tb +test=resets``, unit test ``ring_node``
   * - 16
     - With uniformly random keys a port takes 0.996 to 0.999 lookups per
       cycle over 100,000 cycles (0.998 on average) with 8 banks and about
       0.955 with 4, not one. The merges run at exactly their
       capacity, so a backlog forms in one bank's response path, and the
       port's single ingress head blocks behind it.
     - medium
     - None. The full rate is defined for evenly spread keys (every run of
       eight lookups on a port goes to eight banks), and the shortfall on
       random keys is listed as a limit of the design.
     - open: listed
     - ``hkc_top_tb +test=workload`` (evenly spread) and 100,000-cycle
       uniform runs made outside the bench
   * - 17
     - A ring write of 1 to ``MBIST_CONTROL`` while the core is in reset is
       acknowledged by the crossing without a capture, so the run never
       starts.
     - low
     - Software writes ``MBIST_CONTROL`` only once the readies have risen
       after a core reset. A write during the reset or its hold (row 42) is
       lost, and no run starts when it ends.
     - fixed in the specification
     - unit test ``cdc_reg`` (capture refused in reset),
       ``hkc_top_tb +test=resets`` (a write in a core reset is answered 0
       and starts no run, a write after the reset starts one)
   * - 18
     - ``rspN_valid`` is still high after edge *t* + 3 of a core reset and
       ``ring_out_valid`` after ring edge *t* + 3 of a ring reset, later than
       the quiet edge given.
     - low
     - The outputs are quiet from edge *t* + 4, which follows from the bank's
       own reset register.
     - fixed in the specification
     - ``hkc_top_tb +test=resets`` and ``hkc_top_tb +test=reset_random``
       check every reset from edge *t* + 4 (``resets`` sees the valids high
       after edge *t* + 3 in both domains, a flit held on ``ring_out``)
   * - 19
     - The engine's way-indexed part-select stores were read by another front
       end as no store, so a grant into way 1 left the set unchanged.
     - high
     - The way is written through a loop of constant part-selects.
     - fixed
     - ``hkc_bank_tb +test=workload`` under the sign-off command's mutants
       check
   * - 20
     - The end banks' spine inputs keep a budget of 550 ps, but flat timing
       of run 32 reads 720.6 ps at bank 0 and 709.5 ps at bank 7. A port
       path gets no reconvergence credit and loses about a tenth of the
       clock latency to the derates, about 80 ps at 800 ps, and the routed
       repeater stages take 130 to 200 ps for each 150 um.
     - high
     - Spine wires held to their repeaters' plan on reserved M4 and M6
       tracks, or a budget of its own for the spine data inputs that land in
       a register at the bank pin. A pipeline stage is ruled out by the 14
       and 18 cycles.
     - open: four new splits built (runs 50 to 53), none closes both levels
     - ``make budget-check``, ``make budget-windows``, ``make flat-timing``
   * - 21
     - In shift, every bank-to-bank hop of the 132 straight chains runs from
       a bank's last chain flop to the next bank's first one with a hold
       budget of 0 at both ports. Pin skew between neighbouring banks, the
       derates on about 800 ps of latency and the uncertainty ask about
       89 ps, and the channels have no rows for a hold cell.
     - high
     - A lockup latch behind the last flop of each bank chain segment,
       which gives half of the shift period as hold margin, if flat timing
       of the shift mode shows the miss.
     - no change: hold passes in the shift mode of the top's whole run on run 39
     - ``make flat-timing`` in shift mode at SS and FF,
       ``make gate-scan-top``
   * - 22
     - A ``lease_ack_ready`` taken into a register beside its pin cannot
       change the output on the edge that accepts it, so with two
       acknowledgments waiting and the ready high on two edges, the first
       is accepted twice.
     - high
     - The pin reaches only the output register and a spare register
       beside it. The merge takes a word whenever the spare is empty, so
       the arbiter and the landing buffers never see the pin, and one
       acknowledgment a cycle is kept.
     - fixed
     - ``hkc_top_tb`` acknowledgment and workload runs; hold at FF on
       ``lease_ack_ready`` in the top's slack check
   * - 23
     - A ``lease_valid`` taken into a register beside its pin lets
       ``lease_ready`` fall one edge late, so a beat can be taken with no
       free place while the next operation's bank has no credit.
     - medium
     - The beat lands in the free queue slot on every edge at which
       ``lease_ready`` is high, and the counts take the registered copy of
       the valid one cycle later, with the beat counted as held meanwhile.
     - fixed
     - ``hkc_top_tb`` lease runs under a full channel; hold at FF on
       ``lease_valid`` in the top's slack check
   * - 24
     - With the MBIST start, done and fail staged along the strip, the
       sequencer reads each bank's done and fail of the last run for the
       stages' round trip after a new start, so a second run without a
       reset can end at once with the first run's result.
     - high
     - None needed in the RTL. The sequencer waits eight cycles after its
       start before it reads done, and the staged round trip of start and
       done takes five, so every done it reads belongs to the new run.
     - no change
     - ``hkc_top_tb +test=mbist`` and ``+test=mbist_fault``
   * - 25
     - The MBIST path from the start synchronizer to the per-bank fail flags
       (-202 ps at SS) is not among the paths that the stages cut.
     - high
     - The synchronized start is registered once more at the centre before
       its edge is detected, which moves the first edge of a pin start from
       *s* + 3 to *s* + 4.
     - fixed
     - the top's slack check in the mbist mode, ``make flat-timing``
   * - 26
     - A reset tree split only by region leaves most of the top's reset
       loads, which sit at the centre, on one net, and a tree deeper than
       the banks' pipeline would keep the top in reset one edge after the
       banks, against the quiet edge of the outputs.
     - medium
     - The readies stay on the synchronizer output. The first reset stage at
       the centre drives one second-stage register for each unit (22 in all:
       each lookup ingress, each response and acknowledgment landing, the
       merges, the lease ingress, the sequencer and the ring node), so the
       depth and every reset edge are unchanged.
     - fixed
     - ``hkc_top_tb +test=resets`` and ``+test=reset_random``,
       ``make four-state-reset``
   * - 27
     - The centre banks' outputs reach the landing registers up to 22.4 ps
       inside their hold budget of 0 at FF in flat timing of run 32.
     - medium
     - The bank's output hold budget set to what it delivers, and the
       centre banks' landing inputs padded at the top, where the paths
       have setup slack.
     - open: runs 50 to 53 hold the bank's outputs 30 to 40 ps
     - ``make budget-check``, ``make budget-windows``, ``make flat-timing``
       hold at FF
   * - 28
     - The top's grid drops 9.3% on VDD and 16.5% on VSS against its 2%
       share, and its V6 arrays and M7 straps break the deck (20,212 and
       472 faults).
     - high
     - The bands get M1 and M2 rails tied by M3 straps and carried to M8
       over the whole strip, V6 and V8 arrays at the deck's cut pitch, and
       M9 feed points on a 50 um grid for each rail.
     - fixed: the whole runs on runs 41 and 48 read 1.71% on both rails,
       and DRC passes (run 39 had read 10.0% and 10.4%)
     - the ir and drc checks of the top's sign-off run on run 48
   * - 29
     - The interface description fixes the scan ports at 132 and the MBIST
       edges at today's depth, and states 18 cycles only for the farthest
       bank.
     - medium
     - The top's own chains get ports of their own in the package and the
       ports table, the MBIST edges are restated, and both latencies are
       given for every bank.
     - fixed
     - ``make gate-scan-top`` through all 160 chains, the bench's MBIST
       and latency runs
   * - 30
     - The plan quotes no measured skew between the centre registers and the
       banks' registers, and still credits a shared trunk that was dropped.
     - low
     - The plan quotes the skew of the routed tree and the credit that the
       tree gives, and drops the trunk.
     - fixed in the specification
     - ``flow/hkc_top/clock_skew.py``, the clocks check of the top sign-off
   * - 31
     - The flow timed the routed strip on the router's own extraction, which
       reads the top's clock trunks about 29 ps faster at SS than OpenROAD's,
       the one sign-off runs, so run 41 met setup and hold in the flow and
       missed them in sign-off by 9.7 and 3.4 ps.
     - high
     - A trim stage after the ECO times the strip on OpenROAD's extraction,
       one corner a session, with the wires read before the constraints, and
       the final layout is extracted in OpenROAD too.
     - fixed
     - the slack check of the top's whole run on run 48 (+0.18 ps setup,
       +5.8 ps hold), ``make top-routed-check``
   * - 32
     - Flat timing took the top's port budgets from the mean over both
       levels' registers, where the top's sign-off counts them from the
       top's own, and read the top's port paths up to 6 ps from sign-off.
     - medium
     - Flat timing cuts the budgets' sinks to the top's registers.
     - fixed
     - ``make flat-timing`` on run 48 against the top's slack check
   * - 33
     - A scan chain hop between two banks runs from a flop up to about
       100 um inside one bank to a flop as far inside the next, and takes
       up to about 860 ps at SS in the functional modes, so no split of the
       core cycle between the two banks' scan ports holds.
     - medium
     - No setup check at ``SI`` in the functional and MBIST modes, where
       scan_en is held low and no flop captures ``SI``, with a bench
       assertion that ``scan_en`` stays low there. Every hop keeps its
       setup check in the shift mode and its hold check in every mode.
     - open: built in runs 51 to 53, not committed
     - ``make budget-windows``, the exceptions check of the bank's sign-off
       on run 52
   * - 34
     - Legalizations after the spine plan moved some spine repeaters up to
       49 um along their line, which stretched stages to 150 um and cost
       the lease spine to bank 7 about 50 ps at SS (run 52).
     - medium
     - Legalize the repeaters once after planning and fix them in place.
     - open: built in run 53, not committed
     - the top's route and ECO timing of runs 52 and 53
   * - 35
     - A failing MBIST run names the bank but not the macro, because each
       bank sends only the OR of its twelve macro flags to the top.
     - medium
     - The bank node register ``BIST_FAIL`` gives the twelve flags, copied
       to the ring side with the counters, so no wire is added along the
       strip.
     - fixed
     - ``hkc_top_tb +test=mbist_fault``, ``hkc_bank_tb +test=mbist_fault``
       and ``+test=mbist``, unit test ``bank_regs``
   * - 36
     - The bank's floorplan sized the die from the cell area, so the 338
       cells of ``BIST_FAIL`` grew the frozen outline by two sites and the
       strip by 0.108 um, and the die-area goal failed at 35,496 um2.
     - high
     - The floorplan takes the frozen outline as fixed numbers.
     - fixed
     - the ``goals`` check of both sign-off runs
   * - 37
     - The trim clocks a launch register one level up the tree and guarded
       the move by the register's own input hold, but an earlier launch
       takes hold from the paths out of it. Three scan hops behind moved
       lease registers missed hold at FF by up to 3.9 ps (run 55).
     - medium
     - Pad the scan input behind each moved register, and time the first
       round's routed layout in a second round.
     - fixed
     - the top's final report and slack check of run 57
   * - 38
     - Every stage of the top's flow read the functional constraints, which
       hold ``mbist_mode`` at 0 and so block the MBIST start paths. No
       repair saw them, and flat timing of run 56 missed setup in the MBIST
       mode by 123.8 ps at SS.
     - high
     - The ECO leaves ``mbist_mode`` free, so that its repair sees both
       modes, and the sign-off modes hold it by case analysis. Left free
       from placement on, it moved the tree and cost the lease
       acknowledgment ports 43 ps (run 57).
     - fixed
     - ``make flat-timing`` in every mode, the slack check of the top's
       sign-off in the MBIST mode
   * - 39
     - The bank's ECO met the lease queue's gate enable by delaying the
       gate, two buffers at the frozen outline, and clocked the 61 port
       registers behind it 52.7 ps after the mean of the bank's port
       registers, against 41.65 ps (release 1.1).
     - high
     - The regular-threshold gate's own enable setup was the whole miss.
       The ECO swaps a late-enabled gate to the low-threshold flavour of
       the same footprint before any gate-skew buffer (run 60: one buffer,
       21.4 ps of port skew).
     - fixed
     - the clocks check of the bank's sign-off, ``make signoff`` of release
       1.2
   * - 40
     - The trim hung moved registers on the upper clock net without
       reading its slew; five lease-spine registers saw 72.5 ps at TT
       against 60 ps (release 1.1).
     - medium
     - Above 52 ps of slew at SS on the upper net, the moved register gets
       a clock buffer of its own on it. Run 60 moved no register; a probe
       on its ECO database showed the buffered move gains 16 ps where a
       direct one gains 33.
     - fixed, not yet exercised
     - the clocks check of the top's sign-off; the trim's log lists each
       move and how it was made
   * - 41
     - The clock builder stacked a chain of 16 single-load buffers in a few
       square microns at the strip's centre, and the top's VDD drop there
       reached 2.06% against its 2% share (release 1.1).
     - medium
     - The clock stage lays each chain of four or more single-load clock
       buffers along its row at a 2.7 um pitch. In run 60 it spread four
       chains of five to eight buffers; the builder put none at the
       centre, and the top read 1.80%, so the spread's share of the gain
       is not measured apart from the new tree's.
     - fixed
     - the ir check of the top's sign-off, ``make signoff`` of release 1.2
   * - 42
     - At power-up the core can leave its reset before the ring side enters
       its own (the resets in any order at their minimum lengths). A crossing
       then carries a request, held word or pending flag from the ring side's
       power-up state to a running core: an MBIST run that nobody started,
       an armed ECC injection or a guard that nobody wrote (about 3 in 1,000
       random start states with overlapping resets, 1 in 100 with the ring
       reset after the core's).
     - high
     - Each node's registers hold both sides of their crossings for 32 core
       cycles after a core reset. The hold resets the ring side of every
       crossing through an ``hkc_sync``, drops a pending start and arming,
       queues the configuration again and clears the ring-side copies, and
       the ring side's first transfer waits its 32 ring cycles after the
       hold. The resend flag from the core is gone, since the hold does its
       work.
     - fixed
     - ``make powerup`` (``hkc_top_tb +test=powerup``, cases A, B and C, from
       random start states at 8 and 4 banks), ``hkc_top_tb +test=resets``,
       unit test ``bank_regs``
   * - 43
     - A ring reset that falls more than 140 ns after a core reset ends,
       with the ring still holding its power-up state, can leave the ring
       nodes time to form a register write from that state and send it to
       the core after the hold, while the ring's output lets it drain.
     - low
     - None in the design. The integration guide asks for a ring reset that
       falls within 140 ns of the rise of ``core_rst_n``: the ring side's
       first transfer rises 165.2 ns after the core synchronizer's release
       at the earliest, and a ring reset reaches the ring logic up to 24 ns
       after its pin falls.
     - open: listed
     - reasoning on the hold's length; not simulated
   * - 44
     - The SLVT share was checked only on the placed bank, never on either
       level's final layout, where the clock tree, repair, ECO and trim add
       cells.
     - medium
     - ``make bank-vt`` and ``make top-vt`` judge both final layouts at 35%
       in ``make signoff`` and CI, the top by its own cells and as the whole
       strip.
     - fixed
     - ``make bank-vt``, ``make top-vt``, their fail cases in
       ``make check-fails``
   * - 45
     - The clock stage's skew check and the hand-off view comparison ended
       with the status of ``tee``, so neither could fail.
     - medium
     - Each writes its report and fails on a miss. The skew miss stands in
       ``signoff/pending`` as row ``top-clock-skew``, which the check reads.
     - fixed
     - ``make check-fails`` (skew without and with its row, a row over a
       pass), ``make handoff-compare-fails``
   * - 46
     - The bank's stitch swaps a chain's last two flops when the last is a
       synchronizer's first stage, which leaves a first stage at the end when
       two sit side by side. With the hold synchronizer of row 42, ring chain
       127 ended on ``u_regs.u_core_hold_sync.meta``, which then also drove
       ``scan_out[127]`` (run 69).
     - medium
     - The bank's ECO moves the chain's last flop that is no first stage
       behind them, rewiring scan inputs and the port's path only. Mending
       the stitch itself changed the whole bank, and that run's top ended
       95.9 ps short of setup (run 70).
     - fixed
     - ``check_scan`` on the final bank (``make bank-checks``), the crossings
       check of the bank's sign-off
   * - 47
     - In release 1.3's bank, ``u_bist.mismatch[8]`` is clocked 45.1 ps after
       the mean of the bank's 1,233 port registers at SS, against 41.65 ps
       (release 1.2: 21.4 ps). TT and FF pass. Its branch hangs on one
       BUFx4 that drives 23.6 fF of leaf buffers at 82.5 ps, where the tree
       aims at 60 ps.
     - medium
     - The bank's ECO takes the next size of the tree's own buffers for
       every clock buffer whose output is slower than the tree's aim (one
       buffer, to BUFx8). The bank's port-register skew reads 28.1 ps at
       SS, 22.6 at TT and 18.7 at FF.
     - fixed
     - the clocks check of the bank's sign-off (run 72, release 1.4)
   * - 48
     - The top's placement stage gave two different placements from the same
       inputs (the same netlist, floorplan and bank views): run 69's, which
       closed the top at +12.9 ps, and run 71's, which three runs repeated
       and which closed at +5.8 ps. Its timing-driven global placement
       diverged at its first repair, so a layout of the top cannot be
       counted on to repeat bit for bit.
     - medium
     - None yet. Each release run is judged on its own layout, and the
       final DEF's SHA-256 is recorded. Release 1.4's run repeated the
       placement, tree and global route of the development run 72 bit for
       bit, and release 1.5's run (76) repeated release 1.4's layout up to
       the second trim round.
     - open: listed
     - the place logs of runs 69 and 71; the stage DEFs of runs 72, 74 and
       76
   * - 49
     - The time base's registers that launch the spine into the end banks
       hang on a late leaf of the top's tree (815.6 ps at SS against the
       strip's mean of 781.7), and the spine into bank 7 used 606.3 ps of
       its 550 ps budget (run 72; listed at 585.0 ps for release 1.2).
     - medium
     - In its first round, the trim moves the launch register of every
       spine path into an end bank under 45 ps of setup slack at the
       bank's view one level up the tree, as it does for paths under its
       setup margin. The time base's worst input into bank 7 read
       584.9 ps and the lease spine's ``lop_data[315]`` 587.7 ps (run 74).
       The balance stage (row 51) clocks bank 7 about 11 ps later, and
       the worst end-bank spine input reads 583.2 ps (run 76), within the
       listed 585.0; the 550 ps budget is still missed.
     - open: listed
     - ``make budget-check`` (runs 73, 74 and 76); the trim's and the
       balance's logs list each move and swap
   * - 50
     - The lease spine gate, hung high on the top's tree, clocks the lease
       queue early, and the strip input ``lease_data[247]`` missed setup
       into it by 1.4 ps in the top's sign-off slack check (run 72; -1.0 ps
       in flat timing).
     - medium
     - The trim gives each setup end under its margin whose path starts
       at a strip input the low-Vt flop of the same footprint, whose setup
       time at SS is about 10 ps shorter.
     - fixed
     - the slack check of the top's sign-off and ``make flat-timing``
       (runs 73 and 74)
   * - 51
     - The earliest registers of both levels are the lease spine's, behind
       the lease spine gate that the clock stage hangs high on the tree
       (668.0 ps at SS in flat timing, the next from 698.4 ps), and the
       latest are bank 1's (858.1 ps), so the skew between them read
       190.1 ps (run 74; listed at 187.0 ps for release 1.2). Bank 7's
       pin came 25 ps before bank 1's, and bank 7's latest register at
       844.2 ps.
     - medium
     - The balance stage, between the trim's two rounds, swaps the buffer
       that the lease spine gate drives and the two buffers that drive
       bank 7's pin alone from SL to L, which moves no wire: the lease
       spine comes about 6 ps and bank 7 about 11 ps later at SS. The
       skew reads 184.5 ps (run 76), within the listed 187.0; the 120 ps
       target is still missed.
     - open: listed
     - ``make flat-timing`` and ``make budget-check`` (runs 75 and 76);
       the balance stops with an error if bank 7's pin comes within 5 ps
       of the latest other bank's
