Bank from placement to sign-off
===============================

These runs took ``hkc_bank`` from the placement of the RTL with 126 core and 6
ring scan chains to a routed, filled block with GDS and views. Each stage saves
a database under ``build/hkc_bank/STAGE`` (``make bank-clock``, ``bank-groute``,
``bank-route``, ``bank-eco``, ``bank-final``, ``bank-views``, ``bank-equiv``).
Setup and hold are repaired from the clock tree on with the SS and FF libraries
loaded as two corners. The placement keeps its own ideal-clock repair at SS.

Results
-------

Figures of the last run (RTL at ``3a591c5``), as each stage reports them. The
stages from the clock tree on time both corners in one session, and the routed
stages use the router's extraction with the platform's rules.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - SLVT
     - Setup WNS at SS (ps)
     - Hold WNS at SS, FF (ps)
     - Area, utilization
     - Wall time
   * - place
     - 32,309
     - 3.2%
     - met
     - met
     - 22,700 um2, 64%
     - 25 s from synthesis
   * - clock
     - 40,649
     - 5.4%
     - -1.7
     - +13.3, +6.3
     - 23,549 um2, 67%
     - 20 s
   * - groute
     - 43,655
     - 6.3%
     - -15.4
     - +23.8, +10.4
     - 23,751 um2, 67%
     - 13 s
   * - route
     - 43,655
     - 6.3%
     - -1.8
     - +16.4, +8.3
     - 23,751 um2, 67%
     - 8 s
   * - eco
     - 45,239
     - 5.4%
     - -2.3
     - +34.2, +11.9
     - 23,890 um2, 68%
     - 11 s
   * - final
     - 45,239
     - 5.4%
     - -2.3
     - +34.2, +11.9
     - 23,890 um2, 68%
     - 38 s, then 40 s for the GDS

Global routing ends with 4 gcell edges one track over the adjusted capacity,
all with free tracks, and detailed routing ends with no violation. The tree of
``core_clk`` has 731 buffers and reaches the registers at 271 to 294 ps at SS
(23 ps of skew), with 46 ps of slew. ``ring_clk`` has 18 buffers, 121 ps and
1.5 ps of skew.

Sign-off reads better than the flow's report at SS, because it times one corner
a session and picks the port budgets' reference register for that corner
alone. The flow's worst end, the clock gate of the lease input
(``u_lease_queue.u_input_gate.u_cell/ENA``, from ``lop_valid``), has +3.1 ps
with the SS corner alone.

=========================  ===========  ========
Sign-off figure            Value        Limit
=========================  ===========  ========
setup slack, SS            +5.1 ps      0
hold slack, FF             +10.1 ps     0
clock latency              268 ps
clock skew                 32 ps
port register skew         17.7 ps      41.6 ps
clock slew, TT             34.8 ps      60 ps
router violations          0            0
IR drop                    0.47%        1.0%
=========================  ===========  ========

Fixes
-----

The SRAMs were first hung on the nearest leaf buffer of any clock, and six of
them landed on the ``ring_clk`` tree. Slab writes then crossed clocks, and
setup missed by 479 ps. The leaf buffers are now sorted by the clock port
behind them.

With ``-max_skew 30`` the tree builder and the later repairs moved 16 registers
43 ps late to help reads out of the tag macros. One of them
(``u_slab_stage.slab_enable[5]``) is a port register, and sign-off failed port
skew at 42.0 ps against 41.6 ps. With no skew on purpose the port registers are
within 17.7 ps.

The ECO first locked every routed cell before repair, and the router's repair
then could not resize them. It stopped 0.8 ps short on ``lop_data[164]``. The
ECO now locks only unchanged cells around legalization, and setup is repaired
again after hold, because the hold buffers on the input ports take the slack of
the same paths. A hold margin of 15 ps had put four hold buffers on each of
those inputs, and 10 ps now leaves 10.1 ps at sign-off.

The scan stitch left the buffer that synthesis put between the tie and each
``scan_out``. Its net kept the port's name, and sign-off's structure check read
132 ports with two drivers. The stitch now removes that buffer.

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - Before
     - After
   * - ``slack`` setup/func/SS
     - -0.8 ps on ``lop_data[164]``
     - +5.1 ps
   * - ``clocks`` port_skew/func/SS/core_clk
     - 42.0 ps (limit 41.6)
     - 17.7 ps
   * - ``structure`` drivers
     - 132 nets
     - none
   * - ``crossings`` unlisted/func
     - 78 crossings
     - none, with two ``[[crossing]]`` entries

Not closed
----------

The whole sign-off run ends FAIL on three items that the layout does not own.
``structure`` finds ``lop_data[131]`` unread, because the bank takes the
grant's length minus one in five bits and never reads the length's top bit.
``mutants`` catches 80% of all mutants and 65% of control ones, against 85%
and 70%. ``record`` has no row in ``runs/signoff.csv``. Paths through the SRAMs
rest on the macro's typical view with a 10% derate, so their slack is an
estimate.
