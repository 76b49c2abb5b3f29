Top routed at FFT_LEN 128
=========================

The top ``spol`` ran from synthesis to a routed database and GDS with
``make spol`` at ``FFT_LEN`` 128, reading the partition of the same run as a
hardened block. Every run used 8 threads, placement seed 1 and router seed 1.
Five runs decided the floorplan and the settings. The first two failed in
global routing, the third routed, the fourth failed again after the channels
were brought within their limit, and the fifth is the flow as it stands.

Strip and die
-------------

At the planned strip width the top's standard cells needed 104% of the strip's
free area. The strip was widened until the top's estimate, with the growth the
top's trial layout showed (16.5%), came near the partition's 62%. The partition
is reshaped at every strip width so that the die stays at 1.6:1. The growth
setting of the partition also fell to what it measured (see the partition's
record of this change), which shrinks the die.

==============================  =============  =============  =============
figure                          trial          run 1          run 5
==============================  =============  =============  =============
``STRIP_WIDTH`` (um)            1,250          1,230          1,200
array channels (um)             20             20             40
strip (um)                      1,251          1,232          1,182
partition (um)                  1,022 x 1,028  1,001 x 1,009  1,009 x 1,002
die (um)                        3,351 x 2,094  3,290 x 2,056  3,296 x 2,060
die (mm2)                       7.017          6.766          6.789
top cells, final estimate       57.6%          61.5%          60.1%
==============================  =============  =============  =============

``make check-floorplan LEVEL=spol`` passes all 52 items on the routed layout of
run 5 (die 6.789 mm2 at 1.600 to 1, channels 37.80 um between the rows and
39.84 um between the columns).

Power grid
----------

The partition grid of ``flow/pdn_spol.tcl`` now has only the TopMetal1 to
TopMetal2 connection and lays no straps, so the core's TopMetal2 straps run over
the partitions and drop onto their TopMetal1 pins. Every run's floorplan stage
reported both nets connected:

.. code-block:: text

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

Channels
--------

Run 1 failed in global routing with 1,596 tracks of overflow, 1,223 of them on
Metal3, and the tightest area at the west mouth of the channel between the
partition rows:

.. code-block:: text

   [INFO GRT-9011] Tightest area (1296.0, 1036.8) (1324.8, 1065.6) um: 409% of what detailed routing can fill; 0.2% of the die is above 100%.
   [WARNING GRT-1285] 152 nets must cross the edge of the area from (1267.2, 259.2) to (2253.6, 1288.8) um, but at these settings the router counts 108 tracks across it, so the route can't finish.
   [ERROR GRT-0116] Global routing finished with congestion.

The 152 nets are the 38 south-face pins (ring, clocks, resets, scan) of each of
the four partitions, which all enter that channel from the strip. The channel
also held two rows with 93 of the top's cells, because the rows were cut only
5 um above and below a macro. Run 2 cut the rows in the channels (a row halo of
half the channel in both directions) and overflowed by 11,784 tracks, along the
whole channel and around the partitions' outer edges.

Run 3 widened both channels to 40 um, the limit of the requirements. Global
routing finished with 5,965 tracks of overflow, and the router closed with no
violation, but the positions of the partitions were snapped up to the site and
row grid, which left the channels 41.58 um and 40.32 um wide and failed the
floorplan check. The partitions are now snapped down (37.80 um and 39.84 um).
Run 4, with the narrower channels and the larger setup margin below, failed
again (6,740 tracks, 5,505 on Metal3, tightest 213%). Run 5 cuts the top's
Metal3 capacity by 0.3 instead of the partition's 0.5:

==============================  =========  =========  ===========  ===========  ===========
figure                          run 1      run 2      run 3        run 4        run 5
==============================  =========  =========  ===========  ===========  ===========
channels (um)                   22.7 / 20  22.7 / 20  41.6 / 40.3  37.8 / 39.8  37.8 / 39.8
rows in the channels            yes        no         no           no           no
setup margin (ns)               0.2        0.2        0.2          0.3          0.3
Metal3 adjustment               0.5        0.5        0.5          0.5          0.3
global route overflow (tracks)  1,596      11,784     5,965        6,740        4,144
tightest area                   409%       444%       146%         213%         175%
global route                    failed     failed     passed       failed       passed
router violations               not run    not run    0            not run      0
==============================  =========  =========  ===========  ===========  ===========

The detailed router of run 5 went from 3,025 violations after its first
iteration to none after its eighth.

Timing and clocks
-----------------

The trial's sign-off found the top 0.15 ns worse than the flow's extracted
slack, with a u_calib path at -0.135 ns, and two register clock pins at 180 ps
of slew at the typical corner. The top's repair now aims at a setup margin of
0.3 ns and its tree is built with ``-max_sink_slew 0.2`` (ns, at the slow
corner). On run 3, with a margin of 0.2 ns,
``signoff run signoff/spol.toml --only slack,electrical,clocks`` gave:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 97 s
   FAIL  slack        44 of 45 items passed, 98 s
         fail setup/func/slow_1p08V_125C: -0.00238 ns (at least 0), g_band[0].u_xcorr.y_delay[1][0]$_DFFE_PP0P_/Q to g_band[0].u_xcorr.prod_yy[15]$_DFFE_PP0P_/D; 1 of 10758 endpoints miss, by 0.00238 ns in all
   PASS  clocks       16 of 16 items passed, 233 s

The u_calib path from ``difference`` to ``diff_triple`` had 0.570 ns to spare
there, and the worst clock slew at the typical corner was 55 ps. The one miss
is a correlator product, which the larger margin of run 5 covers. The same
command on run 5:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 108 s
   PASS  slack        45 of 45 items passed, 108 s
   PASS  clocks       16 of 16 items passed, 235 s
   figures: period_ns=8 setup_slack_ns=0.25086 hold_slack_ns=0.049051

=============================================  ===========  ===========
figure, sign-off                               run 3        run 5
=============================================  ===========  ===========
setup slack, func, slow (ns)                   -0.002       0.251
``u_calib.diff_triple`` setup slack (ns)       0.570        1.166
``prod_yy[15]`` setup slack (ns)               -0.002       1.060
hold slack, func, fast (ns)                    0.030        0.049
clock slew at typical (ps)                     55           73
=============================================  ===========  ===========

The worst setup path of run 5 runs from ``scan_in[19]`` to ``u_chan1/scan_in[5]``,
and the worst hold path into the data pins of an accumulator SRAM. The
partition is timed by its Liberty views here, not flat.

The flow's own figures on run 5 are dominated by paths that only its ``flow``
mode times, from ``test_mode`` and ``scan_en`` into the partitions' pins (worst
-1.898 ns, all 40 reported paths), and by a hold of -0.047 ns on ``scan_out[8]``
against its shift-mode output delay. Sign-off holds both ports constant in
``func`` and ``shift``.

==================================  ==============
figure, run 5                       value
==================================  ==============
standard cells                      43,420
standard-cell area (um2)            688,180
share of the strip's free area      60.1%
antenna diodes                      463
router violations                   0
==================================  ==============

The steps that CI runs on the top's layout passed on run 5 (routing and slack
on ``6_final``, placement, macros and grid on ``5_place``), as did
``make check-floorplan LEVEL=spol``. Pictures of both routed levels are written
by the flow to ``build/chan/6_final.png`` and ``build/spol/6_final.png``.

Not checked on the top: DRC, LVS, antennas in the GDS, IR drop, power, flat
timing of top and partitions together, scan shift through the chains, and the
full sign-off run.
