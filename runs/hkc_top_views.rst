Views of the strip
==================

``make handoff`` wrote the hand-off views from the final layouts of run 32
(top of commit 98c3f1f, database ``361e70e1fcfaab20``) and of the signed-off
bank (commit 837973f, database ``dd6fbf587b353bd0``), in 75 s on three
threads. The views check passed (1,631 signal pins, supply pins on M9 only,
obstructions on M1 to M7). ``make handoff-compare`` then timed the strip's own
Liberty and LEF in a harness of its own, in a fresh session a corner, against
flat timing of both levels on the same netlists and parasitics, in func mode
at SS and FF (71 s).

The strip's Liberty counts its arcs from the clock pin, and the SDC counts the
port budgets from the port registers' mean clock arrival. The comparison
therefore moves the view's slack by the strip's mean latency of each corner
(below, from the views sessions), so that both columns count from the same
registers.

.. list-table:: Worst port slack in ps, flat run / view at the mean latency / difference
   :header-rows: 1

   * - Ports
     - Setup at SS
     - Hold at SS
     - Hold at FF
   * - North inputs
     - 93.8 / 148.2 / +54.4
     - 69.9 / 118.8 / +48.9
     - 7.8 / 47.6 / +39.8
   * - North outputs
     - 69.4 / 80.8 / +11.4
     - 70.1 / 87.2 / +17.1
     - 34.3 / 23.8 / -10.5
   * - South inputs
     - -51.8 / 2.4 / +54.2
     - -34.7 / 14.3 / +49.0
     - -50.2 / -10.4 / +39.8
   * - South outputs
     - 118.3 / 129.7 / +11.4
     - 55.4 / 72.5 / +17.1
     - 44.7 / 28.6 / -16.1
   * - Ring inputs
     - 1,403.8 / 1,471.2 / +67.4
     - 86.2 / 99.0 / +12.8
     - 27.9 / 40.1 / +12.2
   * - Ring outputs
     - 1,678.7 / 1,655.5 / -23.2
     - 145.4 / 170.7 / +25.3
     - 50.3 / 72.7 / +22.4
   * - Core scan inputs
     - 27.1 / 79.6 / +52.5
     - 45.7 / 97.0 / +51.3
     - 8.6 / 48.6 / +40.0
   * - Core scan outputs
     - 126.8 / 123.8 / -3.0
     - 187.5 / 190.3 / +2.8
     - 75.6 / 74.7 / -0.9
   * - Ring scan inputs
     - 2,036.2 / 2,103.8 / +67.6
     - 99.3 / 110.7 / +11.4
     - 28.9 / 40.8 / +11.9
   * - Ring scan outputs
     - 1,693.0 / 1,670.2 / -22.8
     - 373.3 / 414.5 / +41.2
     - 210.1 / 212.0 / +1.9
   * - Resets and ``mbist_start``
     - 663.8 / 1,289.2 / +625.4
     - not checked
     - not checked
   * - ``mbist_done``, ``mbist_fail``
     - 187.4 / -600.6 / -788.0
     - not checked
     - not checked

.. list-table:: Mean clock arrival at the strip's own registers, from the clock pin (ps)
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 734.2
     - 594.5
     - 521.8
   * - ``ring_clk``
     - 567.6
     - 468.3
     - 417.1

What differs and why
--------------------

Most of the difference is the reference of the budgets, not the view. The
flat run counts each budget from one register near the mean, at its late
arrival where it launches and its early arrival where it captures, with the
5% derate on its whole tree. For ``core_clk`` at SS that register is clocked
at 685.1 ps early and 788.5 ps late, against the mean of 734.2 ps. This
accounts for +54.3 ps at the inputs' setup and +49.1 ps at their hold, and the
north and south inputs differ by exactly that, to within 0.3 ps. At FF the
same reckoning gives +26.7 and +39.9 ps, as measured. The view's arcs
therefore reproduce the flat paths through the strip's ports.

At the outputs the flat run also credits the clock path that the launching
register shares with the reference register (37.0 ps of reconvergence
pessimism at SS on ``rsp0_data[227]``), which a view cannot know. With 0.7 ps
more in the view's arc, the outputs differ by 49.1 - 37.0 - 0.7 = +11.4 ps at
setup. The ring ports differ more
because the flat run's ``ring_clk`` reference is a register of a bank node
(mean 598.9 ps at SS), where the strip's own ring registers average 567.6 ps.

The view is wrong at the ports bounded by a maximum delay that ignores clock
latency. The view folds the clock latency of the synchronizers into the arcs
of the resets and ``mbist_start``, which look 625 ps better at SS than they
are, and the writer leaves the bound on ``mbist_done`` and ``mbist_fail`` out
of the model, whose arcs then carry the full latency and fail by 600 ps. These
pins must be timed against the bounds of the strip's SDC, not the view.

The south inputs miss hold in flat timing (-34.7 ps at SS and -50.2 ps at FF,
``lease_valid`` and ``lease_ack_ready``), which the view at the mean latency
shows as +14.3 and -10.4 ps. The sign-off frame takes no part of the chip's
clock path as shared with the strip's, so the chip must meet it unless its own
timing credits the shared part.

Other findings
--------------

- The outermost rails of the top's grid lie on the north (``VDD``) and south
  (``VSS``) edges, and their stacks up to M9 reach 0.04 um past the die. The
  abstract's obstructions and the M9 supply pins therefore span -0.04 to
  356.17 um in y, against a size of 356.13 um.
- The strip's Liberty gives an area of 201,514 um2, not the die's 542,469 um2.
- ASAP7 has one set of extraction rules, so the SPEF of every corner is the
  same final extraction.

Not run
-------

TT was not compared, because flat timing runs at SS and FF only, and the
mbist and shift modes were not compared, because the views are written in
func mode. The abstract was not read by another router, nor checked against
the GDS, and no sign-off check was run on the views. The port slack rests on
the bank's views and the abstract SRAM models and is an estimate.

Run 41
------

``make handoff`` and ``make handoff-compare`` were run again on the final
layouts of run 41 (top database ``4f998ac0f62ffcf7``, bank database
``61236c2053361cb9``). The views check passed (1,687 signal pins, supply pins on
M9 only, obstructions on M1 to M7). The comparison, in func mode, in ps:

::

   group           corner  check      flat     model   at mean  difference
   --------------  ------  -----  --------  --------  --------  ----------
   north_in        SS      setup      40.7     834.2     101.0        60.3
   north_in        SS      hold       77.0    -611.9     121.3        44.3
   north_out       SS      setup      38.0    -684.7      48.5        10.5
   north_out       SS      hold       52.6     812.5      79.3        26.7
   south_in        SS      setup      -5.8     787.0      53.8        59.6
   south_in        SS      hold       41.6    -647.3      85.9        44.3
   south_out       SS      setup      88.4    -641.3      91.9         3.5
   south_out       SS      hold       93.2     845.8     112.6        19.4
   ring_in         SS      setup    1371.8    2063.3    1430.6        58.8
   ring_in         SS      hold      113.5    -497.7     135.0        21.5
   ring_out        SS      setup    1682.9    1003.9    1636.6       -46.3
   ring_out        SS      hold      137.3     810.2     177.5        40.2
   core_scan_in    SS      setup       3.5     796.1      62.9        59.4
   core_scan_in    SS      hold       60.4    -626.4     106.8        46.4
   core_scan_out   SS      setup      66.7    -656.3      76.9        10.2
   core_scan_out   SS      hold      194.4     954.4     221.2        26.8
   ring_scan_in    SS      setup    1945.2    2641.8    2009.1        63.9
   ring_scan_in    SS      hold       71.8    -540.8      91.9        20.1
   ring_scan_out   SS      setup     160.6    -478.2     154.5        -6.1
   ring_scan_out   SS      hold      391.7    1026.4     393.7         2.0
   async_in        SS      setup     435.6    1118.6    1118.6       683.0
   async_in        SS      hold          -         -         -           -
   bist_out        SS      setup      89.7    -695.1    -695.1      -784.8
   bist_out        SS      hold          -         -         -           -
   north_in        FF      setup     261.2     817.7     290.3        29.1
   north_in        FF      hold        6.5    -481.1      46.3        39.8
   north_out       FF      setup     236.1    -276.4     251.0        14.9
   north_out       FF      hold       17.9     549.6      22.2         4.3
   south_in        FF      setup     175.5     732.0     204.6        29.1
   south_in        FF      hold       -1.4    -489.0      38.4        39.8
   south_out       FF      setup     231.0    -287.1     240.3         9.3
   south_out       FF      hold       44.3     569.9      42.5        -1.8
   ring_in         FF      setup    1865.2    2349.3    1904.2        39.0
   ring_in         FF      hold       35.1    -390.2      54.9        19.8
   ring_out        FF      setup    2018.9    1564.6    2009.7        -9.2
   ring_out        FF      hold       48.8     519.4      74.3        25.5
   core_scan_in    FF      setup     206.3     761.6     234.2        27.9
   core_scan_in    FF      hold       12.7    -473.3      54.1        41.4
   core_scan_out   FF      setup     277.1    -241.1     286.3         9.2
   core_scan_out   FF      hold       93.7     626.1      98.7         5.0
   ring_scan_in    FF      setup    2147.8    2635.5    2190.4        42.6
   ring_scan_in    FF      hold       28.6    -397.6      47.5        18.9
   ring_scan_out   FF      setup    1322.4     876.7    1321.8        -0.6
   ring_scan_out   FF      hold      178.4     642.0     196.9        18.5
   async_in        FF      setup     634.4    1134.3    1134.3       499.9
   async_in        FF      hold          -         -         -           -
   bist_out        FF      setup     342.4    -234.2    -234.2      -576.6
   bist_out        FF      hold          -         -         -           -

The strip's mean register latency from the views, against the flat run's:

::

   corner  clock       views     flat    early     late
   SS      core_clk    733.2    741.1    688.8    793.3
   SS      ring_clk    632.7    655.3    614.4    696.9
   FF      core_clk    527.4    522.0    487.5    556.5
   FF      ring_clk    445.1    458.5    427.7    487.9

The view at the mean latency again reads 44 to 60 ps better than flat timing
at the inputs at SS, because the flat run counts each budget from one
reference register with the 5% derate on its whole tree. The outputs agree
within 27 ps. The south inputs' setup miss of 5.8 ps in flat timing (the
``lease_data`` ports) shows as +53.8 ps in the view. The view's ``async_in``
and ``bist_out`` rows are not comparable, as the integration guide says.

Run 48
------

``make handoff`` and ``make handoff-compare`` were run on the final layouts
of run 48, the layout that the top's whole sign-off run judged (top database
``846b8c465f9ffcb6``, bank database ``61236c2053361cb9``). The final layout is now extracted in OpenROAD,
as sign-off does, and flat timing counts the top's port budgets from the
top's own registers. The views check passed (1,687 signal pins, supply pins on
M9 only, obstructions on M1 to M7). The comparison, in func mode, in ps:

::

   group           corner  check      flat     model   at mean  difference
   --------------  ------  -----  --------  --------  --------  ----------
   north_in        SS      setup      43.6     853.3     101.9        58.3
   north_in        SS      hold       76.2    -631.5     119.9        43.7
   north_out       SS      setup      43.1    -698.7      52.7         9.6
   north_out       SS      hold       51.6     827.5      76.1        24.5
   south_in        SS      setup       1.2     810.9      59.5        58.3
   south_in        SS      hold       36.5    -671.3      80.1        43.6
   south_out       SS      setup     116.9    -661.0      90.4       -26.5
   south_out       SS      hold      126.6     866.1     114.7       -11.9
   ring_in         SS      setup    1384.4    2078.1    1426.0        41.6
   ring_in         SS      hold       95.2    -520.7     131.4        36.2
   ring_out        SS      setup    1619.5     974.3    1626.4         6.9
   ring_out        SS      hold      197.1     822.0     169.9       -27.2
   core_scan_in    SS      setup       7.5     815.9      64.5        57.0
   core_scan_in    SS      hold       50.5    -654.8      96.6        46.1
   core_scan_out   SS      setup      52.7    -690.3      61.1         8.4
   core_scan_out   SS      hold      204.5     981.0     229.6        25.1
   ring_scan_in    SS      setup    1961.6    2664.8    2012.7        51.1
   ring_scan_in    SS      hold       52.6    -563.3      88.8        36.2
   ring_scan_out   SS      setup     105.4    -557.4      94.7       -10.7
   ring_scan_out   SS      hold      373.8    1054.2     402.1        28.3
   async_in        SS      setup     465.0    1173.2    1173.2       708.2
   async_in        SS      hold          -         -         -           -
   bist_out        SS      setup      89.6    -724.2    -724.2      -813.8
   bist_out        SS      hold          -         -         -           -
   north_in        FF      setup     249.4     834.7     288.9        39.5
   north_in        FF      hold       13.2    -500.3      45.5        32.3
   north_out       FF      setup     269.7    -295.8     250.0       -19.7
   north_out       FF      hold       30.0     565.4      19.6       -10.4
   south_in        FF      setup     166.6     752.0     206.2        39.6
   south_in        FF      hold        2.3    -511.2      34.6        32.3
   south_out       FF      setup     230.2    -308.4     237.4         7.2
   south_out       FF      hold       29.7     589.8      44.0        14.3
   ring_in         FF      setup    1870.8    2361.6    1898.3        27.5
   ring_in         FF      hold       24.7    -411.3      52.0        27.3
   ring_out        FF      setup    1988.7    1532.8    1996.1         7.4
   ring_out        FF      hold       93.7     535.6      72.3       -21.4
   core_scan_in    FF      setup     192.1     776.5     230.7        38.6
   core_scan_in    FF      hold       13.6    -499.6      46.2        32.6
   core_scan_out   FF      setup     255.8    -282.8     263.0         7.2
   core_scan_out   FF      hold      100.9     653.5     107.7         6.8
   ring_scan_in    FF      setup    2159.3    2652.9    2189.6        30.3
   ring_scan_in    FF      hold       18.6    -417.3      46.0        27.4
   ring_scan_out   FF      setup    1281.2     810.8    1274.1        -7.1
   ring_scan_out   FF      hold      189.7     668.7     205.4        15.7
   async_in        FF      setup     646.6    1170.0    1170.0       523.4
   async_in        FF      hold          -         -         -           -
   bist_out        FF      setup     336.8    -266.7    -266.7      -603.5
   bist_out        FF      hold          -         -         -           -

The strip's mean register latency from the views, against the flat run's:

::

   corner  clock       views     flat    early     late
   SS      core_clk    751.4    758.6    707.7    809.6
   SS      ring_clk    652.1    660.1    618.2    703.6
   FF      core_clk    545.8    549.4    513.5    585.3
   FF      ring_clk    463.3    467.2    437.8    496.7

The view at the mean latency reads 41 to 58 ps better than flat timing at
the inputs at SS, for the reason given under run 41. The south inputs keep
1.2 ps of setup in flat timing (``time_base[21]``), where the view reads
59.5 ps. The outputs agree within 27 ps at SS. The port slack rests on the
bank's views and the abstract SRAM models and is an estimate.

Run 59
------

``make handoff`` and ``make handoff-compare`` were run on the final layouts
of run 59, the layout of release 1.1, with the bank that holds the
``BIST_FAIL`` register (top database ``42ed2b1c0801a0df``, bank database
``311046bda6bf4ce3``). The views check passed (1,687 signal pins, 180 on the
east edge, 838 north, 484 south and 185 west, supply pins on M9 only,
obstructions on M1 to M7). The comparison, in func mode, in ps:

::

   group           corner  check      flat     model   at mean  difference
   --------------  ------  -----  --------  --------  --------  ----------
   north_in        SS      setup      53.6     927.9     116.0        62.4
   north_in        SS      hold       61.0    -703.2     108.7        47.7
   north_out       SS      setup      14.8    -784.1      27.8        13.0
   north_out       SS      hold       50.3     890.2      78.3        28.0
   south_in        SS      setup       8.6     882.9      71.0        62.4
   south_in        SS      hold       21.4    -742.5      69.4        48.0
   south_out       SS      setup      97.5    -756.0      55.9       -41.6
   south_out       SS      hold      151.2     935.5     123.6       -27.6
   ring_in         SS      setup    1548.7    2232.5    1606.9        58.2
   ring_in         SS      hold       84.7    -516.1     109.5        24.8
   ring_out        SS      setup    1673.9    1030.8    1656.4       -17.5
   ring_out        SS      hold      192.3     809.6     184.0        -8.3
   core_scan_in    SS      setup      22.1     892.0      80.1        58.0
   core_scan_in    SS      hold       30.4    -732.9      79.0        48.6
   core_scan_out   SS      setup      63.0    -736.7      75.2        12.2
   core_scan_out   SS      hold      154.7     994.2     182.3        27.6
   ring_scan_in    SS      setup    1944.1    2631.3    2005.7        61.6
   ring_scan_in    SS      hold       45.3    -559.4      66.2        20.9
   ring_scan_out   SS      setup     489.2    -123.9     501.7        12.5
   ring_scan_out   SS      hold      344.9     999.0     373.4        28.5
   async_in        SS      setup     410.7    1178.2    1178.2       767.5
   async_in        SS      hold          -         -         -           -
   bist_out        SS      setup     166.9    -703.1    -703.1      -870.0
   bist_out        SS      hold          -         -         -           -
   north_in        FF      setup     243.1     865.1     285.5        42.4
   north_in        FF      hold        2.9    -541.6      38.0        35.1
   north_out       FF      setup     265.4    -337.6     242.0       -23.4
   north_out       FF      hold       39.9     603.3      23.7       -16.2
   south_in        FF      setup     159.0     781.0     201.4        42.4
   south_in        FF      hold        2.8    -541.6      38.0        35.2
   south_out       FF      setup     217.0    -352.8     226.8         9.8
   south_out       FF      hold       25.4     621.5      41.9        16.5
   ring_in         FF      setup    1945.6    2439.2    1987.0        41.4
   ring_in         FF      hold       17.7    -419.2      33.0        15.3
   ring_out        FF      setup    2030.4    1566.4    2018.6       -11.8
   ring_out        FF      hold       91.5     537.1      84.9        -6.6
   core_scan_in    FF      setup     182.0     799.5     219.9        37.9
   core_scan_in    FF      hold        2.4    -541.9      37.7        35.3
   core_scan_out   FF      setup     256.4    -313.4     266.2         9.8
   core_scan_out   FF      hold       57.5     653.0      73.4        15.9
   ring_scan_in    FF      setup    2154.3    2650.7    2198.5        44.2
   ring_scan_in    FF      hold       11.9    -425.7      26.5        14.6
   ring_scan_out   FF      setup    1488.1    1045.2    1497.4         9.3
   ring_scan_out   FF      hold      171.0     643.6     191.4        20.4
   async_in        FF      setup     613.7    1165.1    1165.1       551.4
   async_in        FF      hold          -         -         -           -
   bist_out        FF      setup     388.2    -241.0    -241.0      -629.2
   bist_out        FF      hold          -         -         -           -

The strip's mean register latency from the views, against the flat run's:

::

   corner  clock       views     flat    early     late
   SS      core_clk    811.9    819.1    764.1    874.2
   SS      ring_clk    625.6    644.7    605.8    687.0
   FF      core_clk    579.6    583.2    544.4    622.0
   FF      ring_clk    452.2    460.1    437.7    495.7

The view at the mean latency reads 58 to 62 ps better than flat timing at
the inputs at SS, for the reason given under run 41. The south inputs keep
8.6 ps of setup in flat timing (``lease_data[320]``), where the view reads
71.0 ps. The outputs agree within 42 ps at SS (the south outputs read 41.6 ps
worse in the view). The port slack rests on the bank's views and the abstract
SRAM models and is an estimate.

Run 60
------

``make handoff`` and ``make handoff-compare`` were run on the final layouts
of run 60, the layout of release 1.2, with the bank whose ECO swaps the lease
queue's clock gate to the low threshold (top database ``db15c3d6e6d1ea2a``,
bank database ``4bdae2b0e6f12d2a``). The views check passed (1,687 signal
pins, 180 on the east edge, 838 north, 484 south and 185 west, supply pins
on M9 only, obstructions on M1 to M7). The comparison, in func mode, in ps:

::

   group           corner  check      flat     model   at mean  difference
   --------------  ------  -----  --------  --------  --------  ----------
   north_in        SS      setup      18.1     816.5      78.2        60.1
   north_in        SS      hold       98.9    -593.8     144.5        45.6
   north_out       SS      setup      82.6    -679.0      59.3       -23.3
   north_out       SS      hold       95.3     825.2      86.9        -8.4
   south_in        SS      setup       4.6     802.8      64.5        59.9
   south_in        SS      hold       54.1    -638.7      99.6        45.5
   south_out       SS      setup      50.4    -689.7      48.6        -1.8
   south_out       SS      hold       89.8     840.8     102.5        12.7
   ring_in         SS      setup    1559.8    2240.7    1607.1        47.3
   ring_in         SS      hold       84.3    -515.1     118.5        34.2
   ring_out        SS      setup    1616.2     986.9    1620.5         4.3
   ring_out        SS      hold      276.1     921.6     288.0        11.9
   core_scan_in    SS      setup       4.4     801.3      63.0        58.6
   core_scan_in    SS      hold       17.8    -672.9      65.4        47.6
   core_scan_out   SS      setup      81.9    -648.3      90.0         8.1
   core_scan_out   SS      hold      187.4     949.3     211.0        23.6
   ring_scan_in    SS      setup    1936.6    2622.7    1989.1        52.5
   ring_scan_in    SS      hold       56.9    -544.3      89.3        32.4
   ring_scan_out   SS      setup     850.4     205.3     838.9       -11.5
   ring_scan_out   SS      hold      364.3    1028.3     394.7        30.4
   async_in        SS      setup     667.2    1352.4    1352.4       685.2
   async_in        SS      hold          -         -         -           -
   bist_out        SS      setup     120.0    -681.9    -681.9      -801.9
   bist_out        SS      hold          -         -         -           -
   north_in        FF      setup     241.1     813.8     281.2        40.1
   north_in        FF      hold       16.8    -482.9      49.7        32.9
   north_out       FF      setup     268.1    -282.9     249.7       -18.4
   north_out       FF      hold       41.8     562.4      29.8       -12.0
   south_in        FF      setup     161.0     733.7     201.1        40.1
   south_in        FF      hold        5.8    -493.9      38.7        32.9
   south_out       FF      setup     227.6    -307.6     225.0        -2.6
   south_out       FF      hold       27.1     564.4      31.8         4.7
   ring_in         FF      setup    1953.3    2432.9    1983.1        29.8
   ring_in         FF      hold       23.8    -399.8      50.0        26.2
   ring_out        FF      setup    1984.8    1543.5    1993.3         8.5
   ring_out        FF      hold      156.5     610.2     160.4         3.9
   core_scan_in    FF      setup     168.3     738.7     206.1        37.8
   core_scan_in    FF      hold       14.9    -484.6      48.0        33.1
   core_scan_out   FF      setup     294.8    -258.8     273.8       -21.0
   core_scan_out   FF      hold       75.5     621.2      88.6        13.1
   ring_scan_in    FF      setup    2150.7    2633.6    2183.8        33.1
   ring_scan_in    FF      hold       20.3    -405.6      44.2        23.9
   ring_scan_out   FF      setup    1433.7     977.8    1427.6        -6.1
   ring_scan_out   FF      hold      182.3     649.4     199.6        17.3
   async_in        FF      setup     751.5    1217.3    1217.3       465.8
   async_in        FF      hold          -         -         -           -
   bist_out        FF      setup     349.3    -241.4    -241.4      -590.7
   bist_out        FF      hold          -         -         -           -

The strip's mean register latency from the views, against the flat run's:

::

   corner  clock       views     flat    early     late
   SS      core_clk    738.3    745.5    692.7    798.3
   SS      ring_clk    633.6    643.2    603.4    686.5
   FF      core_clk    532.6    536.2    499.7    572.7
   FF      ring_clk    449.8    454.4    425.7    483.1

The view at the mean latency again reads better than flat timing at the
inputs, by 58 to 60 ps at SS and about 40 ps at FF, for the reason given
under run 41. The south inputs keep 4.6 ps of setup in flat timing
(``lease_data[294]``), where the view reads 64.5 ps. The outputs agree within
24 ps at SS (the north outputs read 23.3 ps worse in the view). The port
slack rests on the bank's views and the abstract SRAM models and is an
estimate.

Run 74
------

``make handoff`` and ``make handoff-compare`` were run on the final layouts
of run 74, the layout of release 1.4 (top database ``d382d765d628b014``, bank
database ``d1f8bff7cf524e44``), in the release run's build folder. The views
check passed (1,687 signal pins, 180 on the east edge, 838 north, 484 south
and 185 west, obstructions on M1 to M7), and the comparison passed. The
comparison, in func mode, in ps:

::

   group           corner  check      flat     model   at mean  difference
   --------------  ------  -----  --------  --------  --------  ----------
   north_in        SS      setup      64.7     897.0     122.5        57.8
   north_in        SS      hold       70.3    -661.0     113.5        43.2
   north_out       SS      setup     104.0    -712.5      62.0       -42.0
   north_out       SS      hold      105.2     852.6      78.1       -27.1
   south_in        SS      setup       4.8     836.6      62.1        57.3
   south_in        SS      hold       43.7    -687.7      86.8        43.1
   south_out       SS      setup      73.9    -691.2      83.3         9.4
   south_out       SS      hold       78.3     876.7     102.2        23.9
   ring_in         SS      setup    1571.9    2206.3    1614.8        42.9
   ring_in         SS      hold       98.1    -457.7     133.8        35.7
   ring_out        SS      setup    1600.1    1014.3    1605.8         5.7
   ring_out        SS      hold      200.4     763.9     172.4       -28.0
   core_scan_in    SS      setup      14.3     846.1      71.6        57.3
   core_scan_in    SS      hold       27.5    -703.6      70.9        43.4
   core_scan_out   SS      setup      85.2    -694.6      79.9        -5.3
   core_scan_out   SS      hold      163.5     961.2     186.7        23.2
   ring_scan_in    SS      setup    2003.2    2641.0    2049.5        46.3
   ring_scan_in    SS      hold       62.6    -492.9      98.6        36.0
   ring_scan_out   SS      setup    1334.9     750.4    1341.9         7.0
   ring_scan_out   SS      hold      376.1     989.5     398.0        21.9
   async_in        SS      setup     452.4    1187.1    1187.1       734.7
   async_in        SS      hold          -         -         -           -
   bist_out        SS      setup     241.2    -596.0    -596.0      -837.2
   bist_out        SS      hold          -         -         -           -
   north_in        FF      setup     243.3     844.0     283.0        39.7
   north_in        FF      hold       14.2    -514.5      46.5        32.3
   north_out       FF      setup     284.4    -301.9     259.1       -25.3
   north_out       FF      hold       34.2     578.2      17.2       -17.0
   south_in        FF      setup     169.1     769.8     208.8        39.7
   south_in        FF      hold        0.9    -527.7      33.3        32.4
   south_out       FF      setup     222.6    -331.4     229.6         7.0
   south_out       FF      hold       27.8     602.8      41.8        14.0
   ring_in         FF      setup    1973.1    2421.8    2000.9        27.8
   ring_in         FF      hold       32.5    -362.5      58.4        25.9
   ring_out        FF      setup    1964.7    1548.4    1969.3         4.6
   ring_out        FF      hold       94.3     499.6      78.7       -15.6
   core_scan_in    FF      setup     168.6     768.9     207.9        39.3
   core_scan_in    FF      hold        6.8    -521.6      39.4        32.6
   core_scan_out   FF      setup     320.8    -235.0     326.0         5.2
   core_scan_out   FF      hold       71.9     636.3      75.3         3.4
   ring_scan_in    FF      setup    2173.9    2620.8    2199.9        26.0
   ring_scan_in    FF      hold       26.5    -368.0      52.9        26.4
   ring_scan_out   FF      setup    1678.9    1247.4    1668.3       -10.6
   ring_scan_out   FF      hold      193.2     627.1     206.2        13.0
   async_in        FF      setup     616.8    1149.6    1149.6       532.8
   async_in        FF      hold          -         -         -           -
   bist_out        FF      setup     414.8    -191.3    -191.3      -606.1
   bist_out        FF      hold          -         -         -           -

The strip's mean register latency from the views, against the flat run's:

::

   corner  clock       views     flat    early     late
   SS      core_clk    774.5    781.7    731.2    832.2
   SS      ring_clk    591.5    598.7    559.7    637.8
   FF      core_clk    561.0    564.6    528.6    600.7
   FF      ring_clk    420.9    424.5    397.7    451.4

At TT the views give 634.3 ps (``core_clk``) and 479.2 ps (``ring_clk``).
The view at the mean latency reads 26 to 58 ps better than flat timing at the
inputs, for the reason given under run 41. The south inputs keep 4.8 ps of
setup at SS and 0.9 ps of hold at FF in flat timing, where the view reads
62.1 and 33.3 ps. The port slack rests on the bank's views and the abstract
SRAM models and is an estimate.

Run 76
------

``make handoff`` and ``make handoff-compare`` were run on the final layouts
of run 76, the layout of release 1.5 (top database ``b7e3fbbef18f4fd0``, bank
database ``d1f8bff7cf524e44``), in the release run's build folder, after the
top's final stage. The views check passed (1,687 signal pins, 180 on the east
edge, 838 north, 484 south and 185 west, obstructions on M1 to M7), and the
comparison passed. Run 75's layout, the same DEFs, gave the same tables. The
comparison, in func mode, in ps:

::

   group           corner  check      flat     model   at mean  difference
   --------------  ------  -----  --------  --------  --------  ----------
   north_in        SS      setup      65.2     897.0     122.4        57.2
   north_in        SS      hold       71.0    -661.0     113.6        42.6
   north_out       SS      setup      89.7    -712.5      62.1       -27.6
   north_out       SS      hold       90.6     852.6      78.0       -12.6
   south_in        SS      setup       5.3     836.6      62.0        56.7
   south_in        SS      hold       44.4    -687.7      86.9        42.5
   south_out       SS      setup      74.6    -691.2      83.4         8.8
   south_out       SS      hold       78.8     876.7     102.1        23.3
   ring_in         SS      setup    1571.9    2206.3    1614.8        42.9
   ring_in         SS      hold       98.1    -457.7     133.8        35.7
   ring_out        SS      setup    1600.1    1014.3    1605.8         5.7
   ring_out        SS      hold      200.4     763.9     172.4       -28.0
   core_scan_in    SS      setup      14.7     846.1      71.5        56.8
   core_scan_in    SS      hold       28.2    -703.6      71.0        42.8
   core_scan_out   SS      setup      74.4    -706.1      68.5        -5.9
   core_scan_out   SS      hold      164.0     961.3     186.7        22.7
   ring_scan_in    SS      setup    2003.2    2641.0    2049.5        46.3
   ring_scan_in    SS      hold       62.6    -492.9      98.6        36.0
   ring_scan_out   SS      setup    1334.9     750.4    1341.9         7.0
   ring_scan_out   SS      hold      376.1     989.5     398.0        21.9
   async_in        SS      setup     452.4    1187.1    1187.1       734.7
   async_in        SS      hold          -         -         -           -
   bist_out        SS      setup     241.2    -596.0    -596.0      -837.2
   bist_out        SS      hold          -         -         -           -
   north_in        FF      setup     242.8     844.0     282.9        40.1
   north_in        FF      hold       13.7    -514.5      46.6        32.9
   north_out       FF      setup     278.6    -301.9     259.2       -19.4
   north_out       FF      hold       29.3     578.2      17.1       -12.2
   south_in        FF      setup     168.6     769.8     208.7        40.1
   south_in        FF      hold        1.5    -526.7      34.4        32.9
   south_out       FF      setup     222.1    -331.4     229.7         7.6
   south_out       FF      hold       36.3     611.8      50.7        14.4
   ring_in         FF      setup    1973.1    2421.8    2000.9        27.8
   ring_in         FF      hold       32.5    -362.5      58.4        25.9
   ring_out        FF      setup    1964.7    1548.4    1969.3         4.6
   ring_out        FF      hold       94.3     499.6      78.7       -15.6
   core_scan_in    FF      setup     168.1     768.9     207.8        39.7
   core_scan_in    FF      hold        6.3    -521.6      39.5        33.2
   core_scan_out   FF      setup     320.4    -235.4     325.7         5.3
   core_scan_out   FF      hold       74.7     639.5      78.4         3.7
   ring_scan_in    FF      setup    2173.9    2620.8    2199.9        26.0
   ring_scan_in    FF      hold       26.5    -368.0      52.9        26.4
   ring_scan_out   FF      setup    1678.9    1247.4    1668.3       -10.6
   ring_scan_out   FF      hold      193.2     627.1     206.2        13.0
   async_in        FF      setup     616.8    1149.6    1149.6       532.8
   async_in        FF      hold          -         -         -           -
   bist_out        FF      setup     414.8    -191.3    -191.3      -606.1
   bist_out        FF      hold          -         -         -           -

The strip's mean register latency from the views, against the flat run's:

::

   corner  clock       views     flat    early     late
   SS      core_clk    774.6    781.8    731.9    831.7
   SS      ring_clk    591.5    598.7    559.7    637.8
   FF      core_clk    561.1    564.7    528.2    601.2
   FF      ring_clk    420.9    424.5    397.7    451.4

At TT the views give 634.4 ps (``core_clk``) and 479.2 ps (``ring_clk``).
Against run 74, the north outputs read 14.3 ps and the core scan outputs
10.8 ps less setup at SS in flat timing (the core chains end in bank 7, which
the balance stage clocks about 11 ps later; the north outputs' worst path was
not traced), and the south inputs gain 0.5 ps of setup at SS and 0.6 ps of
hold at FF. The view at the mean latency reads 26 to 57 ps better than flat timing at
the inputs, for the reason given under run 41. The port slack rests on the
bank's views and the abstract SRAM models and is an estimate.
