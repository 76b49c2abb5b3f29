Top floorplan with a wider strip
================================

At ``FFT_LEN`` 128 the top's floorplan reports its standard cells at 104% of
the strip's free area, and the floorplan stage stops while it builds the power
grid. A trial run in a scratch build folder set ``STRIP_WIDTH`` to 1250, which
reshapes the partition so that the die keeps its 1.6 to 1 outline:

==============================  =============  ==============
figure                          1030 um        1250 um
==============================  =============  ==============
die (um)                        3,217 x 2,011  3,351 x 2,094
die (mm2)                       6.470          7.017
partition (um)                  1,065 x 987    1,022 x 1,028
strip's free area (um2)         666,684        1,210,971
top cells, final estimate       104.2%         57.6%
==============================  =============  ==============

The wider strip brings the top near the planned utilization, and the die
0.017 mm2 over its budget of 7.0 mm2. The floorplan stage still stopped in the
power grid, now on the far partitions:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance u_chan1/VDD at location (2833.960um, 1572.480um).
   [WARNING PSM-0039] Unconnected instance u_chan3/VDD at location (2833.960um, 521.640um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

The TopMetal2 straps over ``u_chan1`` and ``u_chan3`` (x from 2,379 to 3,289 um)
are not joined to the rest of the grid. The partition grid lays straps of its
own, with the same pitch and offset as the core's but counted from each
partition's origin, so they line up with the core's straps only where the
partition happens to sit on the core's pitch.

A second trial ran the floorplan from a scratch copy of ``flow/pdn_spol.tcl``
whose partition grid has only the TopMetal1 to TopMetal2 connection and no
straps, so that the core's TopMetal2 straps run over the partitions. Both
nets then connected (PSM-0040), and the top ran through the new stages to a
routed database and a GDS with the partitions' GDS inside:

==================================  ==============
figure                              value
==================================  ==============
setup WNS at global route (ns)      -1.313 before repair, -3.657 after
setup WNS, extracted (ns)           0.015
TNS, extracted (ns)                 0.000
hold WNS, extracted (ns)            0.020
global route overflow (tracks)      862, each edge with free tracks
router violations                   0
standard cells                      44,579
standard-cell area (um2)            688,677
diodes beside partition pins        458
==================================  ==============

The worst paths at global route run from ``test_mode`` into reset pins, which
only the layout's ``flow`` mode times. One ``sg13g2_buf_1`` drove 0.36 pF with
a slew of 2.3 ns there. The clock tree spans 0.89 to 3.05 ns at the top's
registers, with the accumulators' wrapper registers latest.

``signoff run signoff/spol.toml --only slack,electrical,clocks`` on this layout
failed on slack and clock slew, with the partition timed by its views:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 114 s
   FAIL  slack        fail setup/func/slow_1p08V_125C: -0.13474 ns (at least 0), u_calib.difference[48]$_DFF_PP0_/Q to u_calib.diff_triple[13]$_DFF_PP0_/D; 4 of 10758 endpoints miss, by 0.3054 ns in all
   FAIL  clocks       fail slew/func/typ_1p20V_25C: 179.69 ps (at most 150), u_regs.count0[14]$_DFFE_PP0P_/CLK; 2 of 5009 pins over

The flow's own extracted worst slack was 0.015 ns, so the
top needs setup margin against sign-off's maximum RC. Neither the strip width
nor the grid script of these trials is part of the flow.
