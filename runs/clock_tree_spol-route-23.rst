Clock trees and cells by role, chan-route-22 and spol-route-23
==============================================================

Written by ``scripts/clock_tables.py`` with ``make clock-tables RUN=spol-route-23 CHAN_RUN=chan-route-22`` from the routed layouts of chan-route-22 and spol-route-23 and their sign-off reports. The timing session of each level loads its final database, reads its constraints in the functional mode with the clocks propagated and reads the slow SPEF of sign-off's extraction, so every delay below is at the slow corner with the routed parasitics and the 5% derate, and the registers' arrival agrees with sign-off's clock figures. A second session on the flow's own slow SPEF gives the mean and skew beside them. Wire lengths come from each level's DEF, whose signal wire on every layer agrees with sign-off's figures within 1 um. The DEFs are those that the sign-off reports name (SHA-256 ``chan`` b0f4b850ac79, ``spol`` 1180586518bb).

Summary
-------

======================================  ===================  ===================
figure                                  chan, chan-route-22  spol, spol-route-23
======================================  ===================  ===================
registers on ``clk``                    3,187                4,908
mean arrival at them, ns                1.527                2.057
skew between them, ns                   0.521                0.240
most stages from ``clk`` to a register  10                   11
clock tree buffers and inverters        857                  1,617
routed wire of ``clk``, um              64,710               119,881
hold buffers                            111                  100
setup, slew and fanout repair cells     1,856                5,091
cell area, um2                          387,630              673,269
======================================  ===================  ===================

Partition ``chan``, chan-route-22
---------------------------------

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

Arrival of the rising edge at slow in ns from the clock port, midway between the early and late arrival, on sign-off's extraction. Skew is the latest less the earliest arrival. The last two columns give the mean and skew on the flow's own extraction.

========  ===============  =====  =====  =====  =====  =====  =========  =========
clock     pins             count  min    mean   max    skew   flow mean  flow skew
========  ===============  =====  =====  =====  =====  =====  =========  =========
clk       registers        3187   1.427  1.527  1.948  0.521  1.539      0.532
clk       SRAM clock pins  7      0.645  0.660  0.683  0.038  0.662      0.038
ring_clk  registers        93     0.580  0.616  0.633  0.053  0.619      0.054
========  ===============  =====  =====  =====  =====  =====  =========  =========


Sign-off reads ``clock_latency_ns`` 1.527 and ``clock_skew_ns`` 0.521 for this level, the registers on ``clk`` above within 2 ps.

Stages from the port
~~~~~~~~~~~~~~~~~~~~

Sinks by the number of buffers, inverters and clock gates between them and the clock port.

========  ======  =======  =========  =====  =========  =========  ==============
clock     stages  buffers  inverters  gates  registers  SRAM pins  partition pins
========  ======  =======  =========  =====  =========  =========  ==============
clk       2       1        0          1                 7
clk       7       6        0          1      2594
clk       7       7        0          0      12
clk       8       7        0          1      30
clk       8       8        0          0      151
clk       9       8        0          1      116
clk       10      9        0          1      284
ring_clk  3       3        0          0      93
========  ======  =======  =========  =====  =========  =========  ==============

The clock nets also carry 2 antenna diodes.

Tree cells by master
~~~~~~~~~~~~~~~~~~~~

Every buffer, inverter and clock gate between a clock port and its sinks, the SRAM clock buffers included.

======  ==============  ===  ========
kind    master          clk  ring_clk
======  ==============  ===  ========
buffer  sg13g2_buf_1    694  31
buffer  sg13g2_buf_2    11
buffer  sg13g2_buf_4    67
buffer  sg13g2_buf_8    58   5
buffer  sg13g2_buf_16   9    1
gate    sg13g2_slgcp_1  17
all                     856  37
======  ==============  ===  ========

Clock wire by layer
~~~~~~~~~~~~~~~~~~~

Routed length in um of the nets from each clock port to its sinks, from the DEF.

========  ====  ======  ======  ======  ======  ======
clock     nets  Metal2  Metal3  Metal4  Metal5  all
========  ====  ======  ======  ======  ======  ======
clk       857   15,772  14,752  14,665  19,521  64,710
ring_clk  38    473     313     1,529   1,957   4,272
========  ====  ======  ======  ======  ======  ======

Sinks per leaf driver
~~~~~~~~~~~~~~~~~~~~~

Leaf drivers are the tree cells that drive at least one sink, counted by the loads on their output net.

========  ======  =======
clock     fanout  drivers
========  ======  =======
clk       1       10
clk       2       52
clk       3       98
clk       4       76
clk       5       256
clk       6       201
ring_clk  1       4
ring_clk  2       6
ring_clk  3       7
ring_clk  4       14
========  ======  =======

Sinks by clock gate
~~~~~~~~~~~~~~~~~~~

Sinks grouped by the clock gate nearest above them. For a gate, the stages down to and including it and the arrival at its output are given in ns. Latency is the mean and the latest arrival at the sinks.

========  =================================================================  =========  =====  ======  ====================  =====  ======
clock     gate                                                               sinks      count  stages  gate stage / arrival  mean   latest
========  =================================================================  =========  =====  ======  ====================  =====  ======
clk       none                                                               registers  163    7 to 8                        1.482  1.509
clk       ``clockgate$_1``                                                   registers  5      7       6 / 1.372             1.522  1.522
clk       ``clockgate$_10``                                                  registers  3      8       7 / 1.337             1.511  1.518
clk       ``clockgate$_11``                                                  registers  5      7       7 / 1.527             1.528  1.528
clk       ``clockgate$_12``                                                  registers  4      8       8 / 1.517             1.518  1.518
clk       ``clockgate$_2``                                                   registers  5      7       6 / 1.370             1.520  1.520
clk       ``clockgate$_3``                                                   registers  5      8       8 / 1.534             1.535  1.535
clk       ``clockgate$_4``                                                   registers  5      8       7 / 1.305             1.456  1.456
clk       ``clockgate$_5``                                                   registers  5      8       8 / 1.531             1.532  1.532
clk       ``clockgate$_6``                                                   registers  4      7       7 / 1.507             1.508  1.508
clk       ``clockgate$_7``                                                   registers  4      7       7 / 1.504             1.505  1.506
clk       ``clockgate$_8``                                                   registers  4      8       8 / 1.529             1.530  1.530
clk       ``clockgate$_9``                                                   registers  4      8       8 / 1.528             1.529  1.529
clk       ``u_dp_gate.u_cell``                                               registers  2571   7       2 / 0.531             1.489  1.564
clk       ``u_fft.g_stage[0].g_sram.u_delay.u_memory.u_gate.u_gate.u_cell``  SRAM pins  2      2       2 / 0.644             0.645  0.645
clk       ``u_fft.g_stage[0].g_sram.u_delay.u_memory.u_gate.u_gate.u_cell``  registers  110    10      2 / 0.644             1.693  1.707
clk       ``u_pfb.u_coefficients.u_gate.u_gate.u_cell``                      SRAM pins  1      2       2 / 0.663             0.665  0.665
clk       ``u_pfb.u_coefficients.u_gate.u_gate.u_cell``                      registers  106    10      2 / 0.663             1.804  1.851
clk       ``u_pfb.u_history_far.u_gate.u_gate.u_cell``                       SRAM pins  2      2       2 / 0.650             0.650  0.650
clk       ``u_pfb.u_history_far.u_gate.u_gate.u_cell``                       registers  68     10      2 / 0.650             1.751  1.779
clk       ``u_pfb.u_history_near.u_gate.u_gate.u_cell``                      SRAM pins  2      2       2 / 0.682             0.683  0.683
clk       ``u_pfb.u_history_near.u_gate.u_gate.u_cell``                      registers  116    9       2 / 0.682             1.911  1.948
ring_clk  none                                                               registers  93     3                             0.616  0.633
========  =================================================================  =========  =====  ======  ====================  =====  ======

Path to the latest register
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``u_pfb.u_history_near.u_port_b.din_q[12]$_DFF_PN0_`` is the register on ``clk`` with the latest arrival, 1.948 ns, behind 8 buffers, 0 inverters and 1 clock gate. Of that, 1.671 ns is in the cells and 0.277 ns in the wires between them, and 4 stages of the 9 drive a single load. The clock gate ``u_pfb.u_history_near.u_gate.u_gate.u_cell`` is stage 2 and its output is reached at 0.682 ns. The subtree below it adds 7 stages and 1.266 ns. Slew is at the cell's input in ps, delays and arrival are in ns, and the wire is the routed length in um of the net that the cell drives.

=====  =====================================================  ================  ====  ==========  ==========  =======  ======  =====
stage  cell                                                   master            slew  wire delay  cell delay  arrival  fanout  wire
=====  =====================================================  ================  ====  ==========  ==========  =======  ======  =====
0      ``clk``                                                port                                            0.000    2       477
1      ``clkbuf_0_clk``                                       sg13g2_buf_16     143   0.103       0.179       0.281    6       1,672
2      ``u_pfb.u_history_near.u_gate.u_gate.u_cell``          sg13g2_slgcp_1    248   0.112       0.288       0.682    3       49
3      ``sram_register_head3628``                             sg13g2_buf_4      139   0.001       0.178       0.861    1       2
4      ``sram_register_clock3643``                            sg13g2_buf_1      37    0.000       0.237       1.098    1       119
5      ``sram_register_clock3642``                            sg13g2_buf_8      234   0.005       0.188       1.291    1       24
6      ``sram_register_clock3641``                            sg13g2_buf_8      41    0.001       0.107       1.399    1       13
7      ``clkbuf_0__00214_``                                   sg13g2_buf_16     36    0.002       0.137       1.538    5       966
8      ``clkbuf_2_2__f__00214_``                              sg13g2_buf_8      123   0.035       0.190       1.763    4       446
9      ``clkbuf_leaf_15__00214_``                             sg13g2_buf_1      102   0.017       0.167       1.947    3       19
10     ``u_pfb.u_history_near.u_port_b.din_q[12]$_DFF_PN0_``  sg13g2_sdfrbpq_1  89    0.001                   1.948
=====  =====================================================  ================  ====  ==========  ==========  =======  ======  =====


Cells by role
~~~~~~~~~~~~~

Each instance of the routed layout has exactly one role. Rules are tried in the order of the table, except that fill, decap, taps and macros are taken out first and ties and clock gates are found by master before the synthesis names are looked up in the synthesized netlist. Area is the LEF size in um2.

================================  ===================================================  ======  =========
role                              rule                                                 cells   area
================================  ===================================================  ======  =========
function logic from synthesis     synthesis name, master unchanged                     14,077  135,292.6
function logic resized by repair  synthesis name, other master of the same function    178     1,883.3
scan flip-flops                   synthesis name, plain flop swapped to its scan twin  3,280   208,480.0
clock gates                       Liberty clock gating cell                            17      524.4
clock tree buffers and inverters  name ``clkbuf_*``                                    857     7,919.9
SRAM clock buffers                name ``sram_clock_buf<n>``                           0       0.0
hold buffers                      name ``hold<n>``                                     111     1,431.6
setup repair buffers              name ``rebuffer<n>``                                 1,562   12,089.3
logic rebuilt by setup repair     name ``remap<n>``                                    0       0.0
slew repair buffers               name ``load_slew<n>``                                24      183.3
fanout repair buffers             name ``fanout<n>``                                   249     2,211.8
capacitance repair buffers        name ``max_cap<n>``                                  21      159.7
port buffers                      name ``input<n>``, ``output<n>`` or ``port_buf<n>``  144     2,090.2
antenna diodes at partition pins  antenna cell named ``block_antenna_<n>``             76      413.7
antenna diodes of antenna repair  antenna cell named ``ANTENNA_<n>``                   0       0.0
ties                              master ``sg13g2_tiehi`` or ``sg13g2_tielo``          769     5,581.1
unclassified                      none of the above                                    574     9,369.6
all counted cells                                                                      21,939  387,630.2
================================  ===================================================  ======  =========


Not counted in the cell area:

===========  ==================================  ======  =========
kind         rule                                cells   area
===========  ==================================  ======  =========
fill         LEF class CORE SPACER, not decap    25,311  222,639.6
decap        LEF class CORE SPACER, named decap  0       0.0
taps         LEF class CORE WELLTAP              0       0.0
SRAM macros  block with a memory Liberty         4       320,903.7
partitions   block without a memory Liberty      0       0.0
===========  ==================================  ======  =========


Sign-off's ``cell_area_um2`` is 387,630.2304 um2 and its ``placed_cells`` 21939. The counted cells above add up to 387,630.2304 um2 (-0.0000 um2) and 21939 cells, so sign-off counts every standard cell but fill, diodes and ties included, and leaves the macros out. The layout holds no decap or tap cell.

The walk of the clock trees and the name rules disagree on 19 cells, such as ``sram_register_clock3629``, ``sram_register_clock3630``, ``sram_register_clock3631``, ``sram_register_clock3632``, ``sram_register_clock3633``.

Changes to the synthesized cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scan area is that of each scan flop less its plain twin at the same drive. Resized logic is counted against its master in the synthesized netlist.

=============================================  =====  =========
change                                         cells  area
=============================================  =====  =========
flops swapped to scan flops                    3,280  +47,609.9
scan flops at another drive than in synthesis  103
logic sized up by repair                       174    +538.9
logic sized down by repair                     4      -9.1
synthesis buffers taken out                    423
other synthesis cells replaced by repair       131
=============================================  =====  =========

Top ``spol``, spol-route-23
---------------------------

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

Arrival of the rising edge at slow in ns from the clock port, midway between the early and late arrival, on sign-off's extraction. Skew is the latest less the earliest arrival. The last two columns give the mean and skew on the flow's own extraction.

========  ====================  =====  =====  =====  =====  =====  =========  =========
clock     pins                  count  min    mean   max    skew   flow mean  flow skew
========  ====================  =====  =====  =====  =====  =====  =========  =========
clk       registers             4908   1.931  2.057  2.171  0.240  2.115      0.235
clk       SRAM clock pins       17     0.965  1.025  1.082  0.117  1.065      0.138
clk       partition clock pins  4      0.957  1.010  1.063  0.107  1.026      0.104
ring_clk  registers             102    1.066  1.113  1.142  0.076  1.147      0.079
ring_clk  partition clock pins  4      0.975  1.039  1.103  0.128  1.073      0.125
========  ====================  =====  =====  =====  =====  =====  =========  =========


Sign-off reads ``clock_latency_ns`` 2.057 and ``clock_skew_ns`` 0.240 for this level, the registers on ``clk`` above within 2 ps.

Stages from the port
~~~~~~~~~~~~~~~~~~~~

Sinks by the number of buffers, inverters and clock gates between them and the clock port.

========  ======  =======  =========  =====  =========  =========  ==============
clock     stages  buffers  inverters  gates  registers  SRAM pins  partition pins
========  ======  =======  =========  =====  =========  =========  ==============
clk       3       2        0          1                 17
clk       5       5        0          0                            4
clk       8       7        0          1      150
clk       9       8        0          1      150
clk       10      9        0          1      1930
clk       10      10       0          0      1787
clk       11      10       0          1      889
clk       11      11       0          0      2
ring_clk  6       6        0          0      102                   4
========  ======  =======  =========  =====  =========  =========  ==============

The clock nets also carry no antenna diode.

Tree cells by master
~~~~~~~~~~~~~~~~~~~~

Every buffer, inverter and clock gate between a clock port and its sinks, the SRAM clock buffers included.

======  ==============  ====  ========
kind    master          clk   ring_clk
======  ==============  ====  ========
buffer  sg13g2_buf_1    1327  24
buffer  sg13g2_buf_2    78
buffer  sg13g2_buf_4    94    2
buffer  sg13g2_buf_8    112   4
buffer  sg13g2_buf_16   23    11
gate    sg13g2_slgcp_1  10
all                     1644  41
======  ==============  ====  ========

Clock wire by layer
~~~~~~~~~~~~~~~~~~~

Routed length in um of the nets from each clock port to its sinks, from the DEF.

========  ====  ======  ======  ======  ======  =========  =======
clock     nets  Metal2  Metal3  Metal4  Metal5  TopMetal1  all
========  ====  ======  ======  ======  ======  =========  =======
clk       1645  25,189  21,762  17,154  33,461  22,315     119,881
ring_clk  42    472     547     956     4,728   2,311      9,014
========  ====  ======  ======  ======  ======  =========  =======

Sinks per leaf driver
~~~~~~~~~~~~~~~~~~~~~

Leaf drivers are the tree cells that drive at least one sink, counted by the loads on their output net.

========  ======  =======
clock     fanout  drivers
========  ======  =======
clk       1       27
clk       2       152
clk       3       288
clk       4       549
clk       5       283
clk       6       22
ring_clk  1       2
ring_clk  2       2
ring_clk  3       3
ring_clk  4       5
ring_clk  5       13
ring_clk  6       1
========  ======  =======

Sinks by clock gate
~~~~~~~~~~~~~~~~~~~

Sinks grouped by the clock gate nearest above them. For a gate, the stages down to and including it and the arrival at its output are given in ns. Latency is the mean and the latest arrival at the sinks.

========  ================================================  =========  =====  ========  ====================  =====  ======
clock     gate                                              sinks      count  stages    gate stage / arrival  mean   latest
========  ================================================  =========  =====  ========  ====================  =====  ======
clk       none                                              registers  1789   10 to 11                        2.016  2.074
clk       ``g_band[0].u_accum.u_xx.u_gate.u_gate.u_cell``   SRAM pins  2      3         3 / 0.988             0.990  0.990
clk       ``g_band[0].u_accum.u_xx.u_gate.u_gate.u_cell``   registers  150    8         3 / 0.988             2.048  2.100
clk       ``g_band[0].u_accum.u_xyi.u_gate.u_gate.u_cell``  SRAM pins  2      3         3 / 0.963             0.965  0.965
clk       ``g_band[0].u_accum.u_xyi.u_gate.u_gate.u_cell``  registers  150    11        3 / 0.963             1.998  2.014
clk       ``g_band[0].u_accum.u_xyr.u_gate.u_gate.u_cell``  SRAM pins  2      3         3 / 0.976             0.979  0.979
clk       ``g_band[0].u_accum.u_xyr.u_gate.u_gate.u_cell``  registers  150    11        3 / 0.976             2.034  2.063
clk       ``g_band[0].u_accum.u_yy.u_gate.u_gate.u_cell``   SRAM pins  2      3         3 / 0.990             0.992  0.992
clk       ``g_band[0].u_accum.u_yy.u_gate.u_gate.u_cell``   registers  150    11        3 / 0.990             2.041  2.078
clk       ``g_band[1].u_accum.u_xx.u_gate.u_gate.u_cell``   SRAM pins  2      3         3 / 1.060             1.062  1.062
clk       ``g_band[1].u_accum.u_xx.u_gate.u_gate.u_cell``   registers  150    10        3 / 1.060             2.145  2.171
clk       ``g_band[1].u_accum.u_xyi.u_gate.u_gate.u_cell``  SRAM pins  2      3         3 / 1.075             1.077  1.077
clk       ``g_band[1].u_accum.u_xyi.u_gate.u_gate.u_cell``  registers  150    11        3 / 1.075             2.098  2.110
clk       ``g_band[1].u_accum.u_xyr.u_gate.u_gate.u_cell``  SRAM pins  2      3         3 / 1.079             1.082  1.082
clk       ``g_band[1].u_accum.u_xyr.u_gate.u_gate.u_cell``  registers  150    11        3 / 1.079             2.119  2.136
clk       ``g_band[1].u_accum.u_yy.u_gate.u_gate.u_cell``   SRAM pins  2      3         3 / 1.056             1.058  1.058
clk       ``g_band[1].u_accum.u_yy.u_gate.u_gate.u_cell``   registers  150    9         3 / 1.056             2.120  2.150
clk       ``u_calib.u_gate.u_cell``                         registers  1780   10        5 / 1.021             2.083  2.129
clk       ``u_calib.u_leak.u_gate.u_gate.u_cell``           SRAM pins  1      3         3 / 1.021             1.022  1.022
clk       ``u_calib.u_leak.u_gate.u_gate.u_cell``           registers  139    11        3 / 1.021             2.085  2.112
ring_clk  none                                              registers  102    6                               1.113  1.142
========  ================================================  =========  =====  ========  ====================  =====  ======

Path to the latest register
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``g_band[1].u_accum.u_xx.u_port_a.din_q[28]$_DFF_PN0_`` is the register on ``clk`` with the latest arrival, 2.171 ns, behind 9 buffers, 0 inverters and 1 clock gate. Of that, 1.820 ns is in the cells and 0.350 ns in the wires between them, and 4 stages of the 10 drive a single load. The clock gate ``g_band[1].u_accum.u_xx.u_gate.u_gate.u_cell`` is stage 3 and its output is reached at 1.060 ns. The subtree below it adds 7 stages and 1.111 ns. Slew is at the cell's input in ps, delays and arrival are in ns, and the wire is the routed length in um of the net that the cell drives.

=====  =======================================================  ================  ====  ==========  ==========  =======  ======  =====
stage  cell                                                     master            slew  wire delay  cell delay  arrival  fanout  wire
=====  =======================================================  ================  ====  ==========  ==========  =======  ======  =====
0      ``clk``                                                  port                                            0.000    3       726
1      ``sram_gate_root12323``                                  sg13g2_buf_16     255   0.192       0.244       0.436    2       2,202
2      ``sram_gate_branch_012321``                              sg13g2_buf_16     265   0.105       0.240       0.781    5       1,421
3      ``g_band[1].u_accum.u_xx.u_gate.u_gate.u_cell``          sg13g2_slgcp_1    124   0.028       0.252       1.060    3       64
4      ``sram_register_head12328``                              sg13g2_buf_4      144   0.001       0.180       1.241    1       2
5      ``sram_register_clock12362``                             sg13g2_buf_1      37    0.000       0.179       1.420    1       108
6      ``sram_register_clock12361``                             sg13g2_buf_8      150   0.003       0.156       1.579    1       9
7      ``sram_register_clock12360``                             sg13g2_buf_8      35    0.001       0.102       1.682    1       3
8      ``clkbuf_0__00850_``                                     sg13g2_buf_16     34    0.001       0.128       1.810    7       656
9      ``clkbuf_3_1__f__00850_``                                sg13g2_buf_2      87    0.018       0.186       2.015    7       95
10     ``clkbuf_leaf_7__00850_``                                sg13g2_buf_1      103   0.001       0.154       2.170    2       20
11     ``g_band[1].u_accum.u_xx.u_port_a.din_q[28]$_DFF_PN0_``  sg13g2_sdfrbpq_1  71    0.001                   2.171
=====  =======================================================  ================  ====  ==========  ==========  =======  ======  =====


Cells by role
~~~~~~~~~~~~~

Each instance of the routed layout has exactly one role. Rules are tried in the order of the table, except that fill, decap, taps and macros are taken out first and ties and clock gates are found by master before the synthesis names are looked up in the synthesized netlist. Area is the LEF size in um2.

================================  ===================================================  ======  =========
role                              rule                                                 cells   area
================================  ===================================================  ======  =========
function logic from synthesis     synthesis name, master unchanged                     26,079  245,987.3
function logic resized by repair  synthesis name, other master of the same function    956     9,745.1
scan flip-flops                   synthesis name, plain flop swapped to its scan twin  5,010   318,986.0
clock gates                       Liberty clock gating cell                            10      308.4
clock tree buffers and inverters  name ``clkbuf_*``                                    1,617   14,484.4
SRAM clock buffers                name ``sram_clock_buf<n>``                           0       0.0
hold buffers                      name ``hold<n>``                                     100     1,349.9
setup repair buffers              name ``rebuffer<n>``                                 4,152   29,304.4
logic rebuilt by setup repair     name ``remap<n>``                                    489     4,989.6
slew repair buffers               name ``load_slew<n>``                                14      107.0
fanout repair buffers             name ``fanout<n>``                                   393     2,917.6
capacitance repair buffers        name ``max_cap<n>``                                  43      362.9
port buffers                      name ``input<n>``, ``output<n>`` or ``port_buf<n>``  211     3,062.7
antenna diodes at partition pins  antenna cell named ``block_antenna_<n>``             109     593.3
antenna diodes of antenna repair  antenna cell named ``ANTENNA_<n>``                   1       5.4
ties                              master ``sg13g2_tiehi`` or ``sg13g2_tielo``          2,294   16,648.9
unclassified                      none of the above                                    1,508   24,416.4
all counted cells                                                                      42,986  673,269.4
================================  ===================================================  ======  =========


Not counted in the cell area:

===========  ==================================  ======  ===========
kind         rule                                cells   area
===========  ==================================  ======  ===========
fill         LEF class CORE SPACER, not decap    31,522  219,335.6
decap        LEF class CORE SPACER, named decap  0       0.0
taps         LEF class CORE WELLTAP              0       0.0
SRAM macros  block with a memory Liberty         9       1,355,303.5
partitions   block without a memory Liberty      4       3,977,310.0
===========  ==================================  ======  ===========


Sign-off's ``cell_area_um2`` is 673,269.4080 um2 and its ``placed_cells`` 42986. The counted cells above add up to 673,269.4080 um2 (-0.0000 um2) and 42986 cells, so sign-off counts every standard cell but fill, diodes and ties included, and leaves the macros out. The layout holds no decap or tap cell.

The walk of the clock trees and the name rules disagree on 58 cells, such as ``clk_column_1712343``, ``clk_column_2812344``, ``clk_columns12345``, ``clk_trunk_112348``, ``clk_trunk_212347``.

Changes to the synthesized cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scan area is that of each scan flop less its plain twin at the same drive. Resized logic is counted against its master in the synthesized netlist.

=============================================  =====  =========
change                                         cells  area
=============================================  =====  =========
flops swapped to scan flops                    5,010  +72,721.2
scan flops at another drive than in synthesis  462
logic sized up by repair                       857    +2,748.8
logic sized down by repair                     99     -228.6
synthesis buffers taken out                    1,458
other synthesis cells replaced by repair       822
=============================================  =====  =========

Power
-----

Sign-off gives the top ``power_mw`` 80.95 mW (80.95 mW on the run test=workload, mode func, corner typ_1p20V_25C). It is the sum of the top's own standard cells, 16.94 mW, its 9 SRAMs, 0.067 mW, and 4 times the partition's ``power_mw`` of 15.98 mW from the partition's own sign-off run. The partitions carry no power in the top's instance table, and are counted instead as that figure, which comes from the partition's own testbench workload of 155 us and not from the top's of 970 us. ``macro_power_mw`` (64.00 mW) is the SRAMs and the 4 partition runs together, 63.94 mW of it being the partitions, so the top's ``clock_power_mw`` (4.00 mW), ``sequential_power_mw`` (11.02 mW) and ``combinational_power_mw`` (1.92 mW) are the top's own cells alone. Each partition run includes its four SRAMs, 1.87 mW of the 15.98 mW, and its clock power of 2.09 mW.

The top's SRAM clock pins toggle at 2.3% of the rate of ``clk`` on the top's workload, against 28.7% for the partition's on its own, which is why the top's SRAMs weigh so little.

Sign-off's notes on the top's power check: "activity comes from a run without cell delays, so glitch power is left out"; "each chan counts with the 15.98 mW of its own run".

Not covered
-----------

The tables are at the slow corner alone. The top reads each partition through its Liberty view, so the
top's register figures leave out the partitions' own trees, which the partition's section gives once for
all four copies. Clock power is sign-off's figure for each level as a whole and is not split by tree,
gate or master.
