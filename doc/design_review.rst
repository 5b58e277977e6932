=============
Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each row below is a fault that was shown with a failing case, the
change made to the plan, and the test or run that covers it. Rows 1 to 10 come
from the first review of the architecture, and rows 11 to 15 from the second
review of the specification. Bench tests are named by the bench and the
``+test`` argument that selects them. A check that is marked *not yet built*
has no test behind it yet, and the row stays open until it has one.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A lease lapses and is never revoked. Once the time base has moved
       2^31 ticks past the deadline, ``deadline - time`` turns positive and
       the stale value is served as a hit. The replacement rule also stops
       seeing the way as lapsed.
     - high
     - The engine sweeps one set at a time in spare slots, ahead of lookups
       once 256 cycles have passed without a step, and makes lapsed ways
       invalid. The time base must
       advance by less than 2^14 a cycle, and deadlines must lie within the
       window given in the interface description, so every lapsed lease is
       gone long before the difference wraps. The guard is 30 bits.
     - ``hkc_top_tb +test=wrap``, ``hkc_bank_tb +test=wrap``,
       ``make model`` (pipeline model with the sweep)
   * - 2
     - A revoke is acknowledged while a read that saw the lease is still in
       the block: a read issued just before the invalidating write, or a
       response held in the top's landing buffer behind the other banks.
     - high
     - Lookups are counted at issue. The engine snapshots the count at its
       write and releases the acknowledgment only when that many responses
       have left the bank. The top then holds it until the responses of that
       bank that were in its landing buffers have left the port. The rule
       applies to every operation, found or not.
     - ``hkc_top_tb +test=lease_races``, ``hkc_bank_tb +test=lease_races``,
       ``make model`` (message and pipeline models)
   * - 3
     - A core reset alone loses the core's copy of the guard. Reset to zero it
       serves reads too close to the deadline, reset high it never serves
       again, and left without reset it is unknown.
     - high
     - The copy resets to the maximum, so nothing is served, and a flag makes
       the ring node send its configuration again. The guard is back before
       the post-reset clear ends.
     - ``hkc_top_tb +test=resets``, ``hkc_top_tb +test=reset_random``,
       the four-state reset simulation (not yet built)
   * - 4
     - GRANT and FILL were paired in the bank after steering. GRANT(A) then
       REVOKE(B) in another bank leaves grant A without an acknowledgment,
       and GRANT(A), REVOKE(B), FILL(A) is taken as a pair.
     - high
     - The top's lease ingress pairs beats in channel order before steering
       and turns unpaired beats, bad lengths and unknown opcodes into
       protocol errors that the bank acknowledges without touching the cache.
     - ``hkc_top_tb +test=malformed``
   * - 5
     - The lookup and lease readies stay high for two to four edges after the
       reset pin falls, and ``ring_in`` had no ready, so transfers are taken
       and lost during reset and just after it.
     - high
     - Every port has a ready, the ring included. The readies are low while
       the logic behind them is in reset (see row 13 for how), and the ring
       nodes of the top and the banks leave reset together.
     - ``hkc_top_tb +test=resets``, ``hkc_top_tb +test=reset_random``
   * - 6
     - Tested only where it stands, the bank would be simulated eight times
       in its own gate-level and power runs, about three times what one level
       fits on the sign-off machine.
     - high
     - The bank has a self-checking testbench of its own that drives one
       bank at its ports with the top workload's load per bank.
     - ``hkc_bank_tb +test=workload``, and the bank's sign-off run
       completing gate-level simulation and power (runs/ record, not yet
       run)
   * - 7
     - The end banks' spine wire of about 700 um, routed on M2, misses the
       0.833 ns cycle at SS. Unshared clock tree adds about 50 ps of OCV.
     - medium
     - Long spine nets and both broadcasts are routed on M4 and M6 only. The
       clock reaches the centre and the bank pins over a shared trunk with
       at most 120 ps of skew between them at SS.
     - runs/ record of the routed top's spine paths at SS (not yet run)
   * - 8
     - The locked ``cells`` figure was called a ceiling without saying that
       sign-off allows 1.5 times it.
     - low
     - The plan says that the locked figure is twice the estimate and that
       sign-off allows 1.5 times it.
     - The size check of each level's sign-off run (runs/ table)
   * - 9
     - An 8-bit status cannot carry a 2-bit result, a corrected flag and a
       length of 0 to 32 bytes.
     - low
     - The status carries the length minus one in 5 bits, and a grant of
       length 0 is a protocol error.
     - ``hkc_top_tb +test=malformed`` (lengths 0 and 33),
       ``hkc_top_tb +test=workload`` (lengths 1 to 32)
   * - 10
     - With the tag and lease macros in three north columns, no way can keep
       its two slab macros in one column.
     - low
     - The centre pair of columns holds the tag, lease and check-bit macros,
       and each way's two slab macros face one outer channel.
     - The floorplan script and the CI floorplan check (runs/ record of the
       first floorplan, not yet run)
   * - 11
     - A sweep step reads a set, a revoke invalidates a key of that set, and
       the sweep writes the set back with the key valid again. A grant
       written inside a sweep step is undone the same way.
     - high
     - The engine runs either one lease operation or one sweep step at a
       time, never both, so their read-to-write intervals never overlap. A
       lease operation takes the engine from a sweep step that has not yet
       written, and the step is repeated. A sweep step may run while an
       acknowledgment waits for release.
     - ``make model`` (pipeline model), ``hkc_bank_tb +test=lease_races``,
       ``hkc_top_tb +test=wrap``
   * - 12
     - MBIST started while lookups and lease operations are in flight
       overwrites the macros under them. Reads return test patterns and
       acknowledgments are lost.
     - high
     - On either start the top lowers the lookup and lease readies, finishes
       all accepted work (every response and every acknowledgment sent), then
       runs MBIST and the clear, then raises the readies.
     - ``hkc_top_tb +test=mbist`` (start under full load)
   * - 13
     - Readies gated combinationally by the raw reset pin rise as soon as the
       pin is released, while the logic behind them stays in reset for two
       or three more edges, so the first transfers are lost. The path from
       an asynchronous pin to an output is also untimed.
     - high
     - Every ready is a flop, cleared by the synchronized reset. The logic
       behind the port is reset one cycle later and leaves reset before the
       ready can rise. No ready depends on a reset pin through logic alone.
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
     - Sign-off port budget and skew checks, and a runs/ record of the
       measured latency per corner (not yet run)
   * - 15
     - A ring reset in the middle of a message leaves the nodes to read the
       remaining data flits as a new message, which can write a register.
     - medium
     - Bit 15 of every flit marks the first flit of a message. After reset a
       node drops flits until a marked one arrives, and a new mark abandons
       any partial message.
     - ``hkc_top_tb +test=reset_random`` (ring reset in each flit of a
       message), ``hkc_top_tb +test=resets``

None of the bench tests above has been built yet. The bench writer uses these
names, and a row is closed when its test passes on the RTL.
