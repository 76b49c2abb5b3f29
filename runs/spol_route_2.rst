Top closed against sign-off
===========================

These runs took the top from a failing RTL comparison to a layout whose
sign-off slack and electrical checks pass. Every run used 8 threads,
placement seed 1 and router seed 1, and rebuilt from synthesis.

RTL comparison
--------------

The whole sign-off run of spol-route-5 failed ``rtl`` on 1,406 of 4,645
registers. The point list began with 1,049 unmatched registers (the
accumulators' SRAM ports and gates, ``u_stokes_port`` and parts of
``u_calib``), 357 that differ (``u_calib.above_held``, ``bin_pipe``,
``valid_pipe`` and the leakage memory's port) and 528 found only in the final
netlist. Reading the RTL as the check reads it showed the cause. An unpacked
array of single bits becomes a plain vector numbered from 0, while synthesis
keeps the declared index:

=========================  ====================  ========================
register                   synthesis names       RTL reader names
=========================  ====================  ========================
``bin_pipe [1:27]``        ``bin_pipe[1..27]``   ``bin_pipe[0..26]``
``setup_pipe [1:8]``       ``setup_pipe[1..8]``  ``setup_pipe[0..7]``
``valid_pipe [0:18]``      element *i* is [*i*]  element *i* is [18-*i*]
=========================  ====================  ========================

Each stage was therefore paired with its neighbour, or reversed, and every
register behind these pipes differed or went unmatched. The three pipes are now
packed vectors with the same ranges. ``signoff run signoff/spol.toml --only
rtl`` on spol-route-7 passes all items:

::

    note: not a full proof: 332 of 17404 compare points rest on 20000 random cycles

Diodes at partition inputs
--------------------------

The same netlist change moved the placement a little, and spol-route-6 failed
global routing:

::

    [WARNING GRT-9012] 1% of the die asks for more than detailed routing can fill, up to 217% near (1252.8, 979.2) um.
    [WARNING GRT-1285] 187 nets must cross the edge of the area from (0.0, 0.0) to (1231.2, 2060.1) um, but at these settings the router counts 181 tracks across it, so the route can't finish.
    [ERROR GRT-0116] Global routing finished with congestion.

The overflow (4,319 tracks, 3,270 on Metal3 and 948 on Metal5) lay along the
channel between the partition rows, 36 nets wanting 24 tracks in each gcell
from x = 1,200 to 2,240 um. The top put an antenna diode beside every partition
input. The channels have no rows, so the diodes of the south-face pins and of
the far copies' west-face pins were legalized into the strip, and each such net
ran from its partition back to the strip. The partition now places a diode at
each of its own input pins (76), and the top only beside its own gates that a
partition output drives (111). spol-route-7 routed with 43 tracks of global
overflow and no router violation, and the bin links between far and near
copies fell from 30 to 85 mm of wire to 734 um each.

Flow mode
---------

The whole top then missed setup at sign-off:

::

    fail setup/func/slow_1p08V_125C: -0.30607 ns (at least 0), g_band[0].u_xcorr.y_delay[1][14]$_DFFE_PP0P_/Q to g_band[0].u_xcorr.prod_yy[14]$_DFFE_PP0P_/D; 2 of 10750 endpoints miss

The layout's flow mode times ``scan_en`` and ``test_mode`` at 8 ns, and their
paths into the far partitions missed by 1.2 ns. The repair set those paths apart
and stopped with the functional paths 0.27 ns from its margin. Both ports are
constant in each sign-off mode and change at the 40 ns shift period at most, so
the flow mode now bounds them with ``set_max_delay 40``. In spol-route-8 the
flow's worst slack after global routing rose from -1.211 ns to +0.364 ns, and
sign-off's slack passed (0.283 ns, hold 0.049 ns). Its electrical check failed:

::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_calib.leak_left[1]$_DFF_PP0_/D 2.797 ns (at most 2.507)

The net runs 300 um from its driver below the leakage SRAM to the register
above it, and the router took it round the SRAM's east side, about 1,400 um.

ECO stage and RC corners
------------------------

The new stage ``flow/eco.tcl`` repairs the routed layout on extracted wires
and reroutes only the nets whose pins changed or moved. With it, spol-route-9
passed electrical but missed setup again, on another path:

::

    fail setup/func/slow_1p08V_125C: -0.30212 ns (at least 0), u_calib.phase[3]$_DFF_PP0_/Q to u_calib.on_word[11]$_DFFE_PP0P_/D

The flow timed the same path at +0.338 ns. Its loads were about 11% lower than
sign-off's on every net (134 against 149 fF on ``_33674_/Y``), and sign-off's
SPEFs showed why: the slow corner is written with ``*C_UNIT 1.12 PF`` and the
fast corner with ``*C_UNIT 0.88 PF``. The flow now writes its SPEF at the same
three scales (``flow/rc_corners.tcl``) and reads them by corner in the ECO and
final stages, in the partition's views and in flat timing.

spol-route-10 passed slack (0.087 ns) and electrical, but the whole sign-off
run then failed its clock check:

::

    fail slew/func/typ_1p20V_25C: 205.56 ps (at most 150), u_calib.u_leak.u_port_a.din_q[4]$_DFF_PP0_/CLK; 3 of 5009 pins over

The leaf net ``clknet_leaf_16__00845_`` feeds five capture and request
registers of the leakage SRAM's port, two below the SRAM and three above it,
and is routed round it (1.4 mm). The flow read 0.180 ns of slew there at the
slow corner and sign-off 0.251 ns. Both SPEFs held the same capacitance
(0.205 and 0.203 pF), but the flow's resistances summed 704 ohm against
sign-off's 1,424. The platform's RC script sets the cuts in the database to a
tenth of the technology LEF's values (Via1 2 ohm in place of 20), and
extraction takes the cuts from the database, while sign-off puts the LEF's
values back first. The final and ECO stages now do the same. chan-route-10 and
spol-route-11 are the result.

==============================  =======  =======  =======  =======  =======
figure, spol-route-             7        8        9        10       11
==============================  =======  =======  =======  =======  =======
flow WNS, final (ns)            -1.422   0.392    0.338    0.121    0.061
flow hold, final (ns)           0.038    0.024    0.046    0.040    0.035
sign-off setup, slow (ns)       -0.306   0.283    -0.302   0.087    0.197
sign-off hold (ns)              not run  0.049    0.070    0.049    0.051
sign-off electrical             not run  fails    passes   passes   passes
sign-off clocks                 not run  not run  not run  fails    passes
standard cells (um²)            691,341  679,126  686,645  678,165  684,842
==============================  =======  =======  =======  =======  =======

The flow's final figures are in its flow mode, which also times the shift
paths, and sign-off's in its functional and shift modes, so the flow's figure
may read lower. The partition passed whole on chan-route-7 (setup 0.259 ns,
hold 0.072 ns) and on chan-route-9 (setup 0.252 ns, hold 0.072 ns), and both
levels were run whole on chan-route-10 and spol-route-11
(``runs/signoff_2.rst``).
