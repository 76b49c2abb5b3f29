Clock trees and cells by role, chan-route-14 and spol-route-16
==============================================================

Written by ``scripts/clock_tables.py`` with ``make clock-tables RUN=spol-route-16 CHAN_RUN=chan-route-14`` from the routed layouts of chan-route-14 and spol-route-16 and their sign-off reports. The timing session of each level loads its final database, reads its constraints in the functional mode with the clocks propagated and reads the slow SPEF of sign-off's extraction, so every delay below is at the slow corner with the routed parasitics and the 5% derate, and the registers' arrival agrees with sign-off's clock figures. A second session on the flow's own slow SPEF gives the mean and skew beside them. Wire lengths come from each level's DEF, whose signal wire on every layer agrees with sign-off's figures within 1 um. The DEFs are those that the sign-off reports name (SHA-256 ``chan`` 9fb47aa9f2e6, ``spol`` 95e98c12d7b3).

Summary
-------

======================================  ===================  ===================
figure                                  chan, chan-route-14  spol, spol-route-16
======================================  ===================  ===================
registers on ``clk``                    3,187                4,908
mean arrival at them, ns                1.514                1.925
skew between them, ns                   0.407                0.352
most stages from ``clk`` to a register  10                   10
clock tree buffers and inverters        767                  1,474
routed wire of ``clk``, um              65,179               112,456
hold buffers                            278                  381
setup, slew and fanout repair cells     2,534                6,093
cell area, um2                          385,671              657,243
======================================  ===================  ===================

Partition ``chan``, chan-route-14
---------------------------------

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

Arrival of the rising edge at slow in ns from the clock port, midway between the early and late arrival, on sign-off's extraction. Skew is the latest less the earliest arrival. The last two columns give the mean and skew on the flow's own extraction.

========  ===============  =====  =====  =====  =====  =====  =========  =========
clock     pins             count  min    mean   max    skew   flow mean  flow skew
========  ===============  =====  =====  =====  =====  =====  =========  =========
clk       registers        3187   1.365  1.514  1.772  0.407  1.530      0.412
clk       SRAM clock pins  7      0.712  0.762  0.786  0.074  0.765      0.075
ring_clk  registers        93     0.638  0.664  0.706  0.068  0.669      0.073
========  ===============  =====  =====  =====  =====  =====  =========  =========


Sign-off reads ``clock_latency_ns`` 1.514 and ``clock_skew_ns`` 0.407 for this level, the registers on ``clk`` above within 2 ps.

Stages from the port
~~~~~~~~~~~~~~~~~~~~

Sinks by the number of buffers, inverters and clock gates between them and the clock port.

========  ======  =======  =========  =====  =========  =========  ==============
clock     stages  buffers  inverters  gates  registers  SRAM pins  partition pins
========  ======  =======  =========  =====  =========  =========  ==============
clk       3       2        0          1                 7
clk       8       7        0          1      2624
clk       8       8        0          0      163
clk       9       8        0          1      184
clk       10      9        0          1      216
ring_clk  3       3        0          0      93
========  ======  =======  =========  =====  =========  =========  ==============

The clock nets also carry 2 antenna diodes.

Tree cells by master
~~~~~~~~~~~~~~~~~~~~

Every buffer, inverter and clock gate between a clock port and its sinks, the SRAM clock buffers included.

======  ==============  ===  ========
kind    master          clk  ring_clk
======  ==============  ===  ========
buffer  sg13g2_buf_1    619  25
buffer  sg13g2_buf_2    8
buffer  sg13g2_buf_4    10   3
buffer  sg13g2_buf_8    107  3
buffer  sg13g2_buf_16   6    1
gate    sg13g2_slgcp_1  17
all                     767  32
======  ==============  ===  ========

Clock wire by layer
~~~~~~~~~~~~~~~~~~~

Routed length in um of the nets from each clock port to its sinks, from the DEF.

========  ====  ======  ======  ======  ======  ======
clock     nets  Metal2  Metal3  Metal4  Metal5  all
========  ====  ======  ======  ======  ======  ======
clk       768   16,105  14,425  14,605  20,044  65,179
ring_clk  33    493     471     1,443   1,563   3,970
========  ====  ======  ======  ======  ======  ======

Sinks per leaf driver
~~~~~~~~~~~~~~~~~~~~~

Leaf drivers are the tree cells that drive at least one sink, counted by the loads on their output net.

========  ======  =======
clock     fanout  drivers
========  ======  =======
clk       1       13
clk       2       59
clk       3       81
clk       4       20
clk       5       72
clk       6       326
clk       7       60
clk       8       1
ring_clk  1       3
ring_clk  2       3
ring_clk  4       6
ring_clk  5       12
========  ======  =======

Sinks by clock gate
~~~~~~~~~~~~~~~~~~~

Sinks grouped by the clock gate nearest above them. For a gate, the stages down to and including it and the arrival at its output are given in ns. Latency is the mean and the latest arrival at the sinks.

========  =================================================================  =========  =====  ======  ====================  =====  ======
clock     gate                                                               sinks      count  stages  gate stage / arrival  mean   latest
========  =================================================================  =========  =====  ======  ====================  =====  ======
clk       none                                                               registers  163    8                             1.420  1.472
clk       ``clockgate$_1``                                                   registers  5      8       8 / 1.435             1.436  1.436
clk       ``clockgate$_10``                                                  registers  3      8       8 / 1.441             1.441  1.441
clk       ``clockgate$_11``                                                  registers  5      8       8 / 1.436             1.437  1.437
clk       ``clockgate$_12``                                                  registers  4      8       8 / 1.411             1.412  1.413
clk       ``clockgate$_2``                                                   registers  5      8       8 / 1.451             1.453  1.453
clk       ``clockgate$_3``                                                   registers  5      8       8 / 1.436             1.437  1.437
clk       ``clockgate$_4``                                                   registers  5      8       8 / 1.443             1.444  1.444
clk       ``clockgate$_5``                                                   registers  5      8       8 / 1.429             1.430  1.430
clk       ``clockgate$_6``                                                   registers  4      8       8 / 1.402             1.403  1.403
clk       ``clockgate$_7``                                                   registers  4      8       8 / 1.419             1.420  1.420
clk       ``clockgate$_8``                                                   registers  4      8       8 / 1.417             1.418  1.418
clk       ``clockgate$_9``                                                   registers  4      8       8 / 1.422             1.423  1.423
clk       ``u_dp_gate.u_cell``                                               registers  2571   8       3 / 0.606             1.495  1.659
clk       ``u_fft.g_stage[0].g_sram.u_delay.u_memory.u_gate.u_gate.u_cell``  SRAM pins  2      3       3 / 0.743             0.746  0.746
clk       ``u_fft.g_stage[0].g_sram.u_delay.u_memory.u_gate.u_gate.u_cell``  registers  110    10      3 / 0.743             1.648  1.669
clk       ``u_pfb.u_coefficients.u_gate.u_gate.u_cell``                      SRAM pins  1      3       3 / 0.710             0.712  0.712
clk       ``u_pfb.u_coefficients.u_gate.u_gate.u_cell``                      registers  106    10      3 / 0.710             1.681  1.741
clk       ``u_pfb.u_history_far.u_gate.u_gate.u_cell``                       SRAM pins  2      3       3 / 0.776             0.780  0.780
clk       ``u_pfb.u_history_far.u_gate.u_gate.u_cell``                       registers  68     9       3 / 0.776             1.658  1.680
clk       ``u_pfb.u_history_near.u_gate.u_gate.u_cell``                      SRAM pins  2      3       3 / 0.782             0.786  0.786
clk       ``u_pfb.u_history_near.u_gate.u_gate.u_cell``                      registers  116    9       3 / 0.782             1.745  1.772
ring_clk  none                                                               registers  93     3                             0.664  0.706
========  =================================================================  =========  =====  ======  ====================  =====  ======

Path to the latest register
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``u_pfb.u_history_near.u_port_a.dout[7]$_DFF_PP0_`` is the register on ``clk`` with the latest arrival, 1.772 ns, behind 8 buffers, 0 inverters and 1 clock gate. Of that, 1.642 ns is in the cells and 0.131 ns in the wires between them, and 3 stages of the 9 drive a single load. The clock gate ``u_pfb.u_history_near.u_gate.u_gate.u_cell`` is stage 3 and its output is reached at 0.782 ns. The subtree below it adds 6 stages and 0.990 ns. Slew is at the cell's input in ps, delays and arrival are in ns, and the wire is the routed length in um of the net that the cell drives.

=====  ===================================================  ================  ====  ==========  ==========  =======  ======  =====
stage  cell                                                 master            slew  wire delay  cell delay  arrival  fanout  wire
=====  ===================================================  ================  ====  ==========  ==========  =======  ======  =====
0      ``clk``                                              port                                            0.000    2       60
1      ``clkbuf_0_clk``                                     sg13g2_buf_16     60    0.031       0.126       0.157    2       714
2      ``wire4435``                                         sg13g2_buf_8      80    0.028       0.201       0.387    4       1,078
3      ``u_pfb.u_history_near.u_gate.u_gate.u_cell``        sg13g2_slgcp_1    183   0.043       0.352       0.782    3       136
4      ``sram_register_clock4449``                          sg13g2_buf_8      252   0.003       0.193       0.978    1       14
5      ``sram_register_clock4448``                          sg13g2_buf_8      41    0.001       0.102       1.081    1       19
6      ``sram_register_clock4447``                          sg13g2_buf_8      31    0.001       0.101       1.183    1       10
7      ``clkbuf_0__00214_``                                 sg13g2_buf_16     35    0.001       0.142       1.326    7       1,124
8      ``clkbuf_3_2__f__00214_``                            sg13g2_buf_2      112   0.020       0.232       1.578    7       122
9      ``clkbuf_leaf_17__00214_``                           sg13g2_buf_1      145   0.001       0.193       1.772    3       34
10     ``u_pfb.u_history_near.u_port_a.dout[7]$_DFF_PP0_``  sg13g2_sdfrbpq_1  102   0.001                   1.772
=====  ===================================================  ================  ====  ==========  ==========  =======  ======  =====


Cells by role
~~~~~~~~~~~~~

Each instance of the routed layout has exactly one role. Rules are tried in the order of the table, except that fill, decap, taps and macros are taken out first and ties and clock gates are found by master before the synthesis names are looked up in the synthesized netlist. Area is the LEF size in um2.

================================  ===================================================  ======  =========
role                              rule                                                 cells   area
================================  ===================================================  ======  =========
function logic from synthesis     synthesis name, master unchanged                     14,378  138,578.4
function logic resized by repair  synthesis name, other master of the same function    34      359.3
scan flip-flops                   synthesis name, plain flop swapped to its scan twin  3,280   208,363.9
clock gates                       Liberty clock gating cell                            17      524.4
clock tree buffers and inverters  name ``clkbuf_*``                                    767     7,493.5
SRAM clock buffers                name ``sram_clock_buf<n>``                           0       0.0
hold buffers                      name ``hold<n>``                                     278     2,863.1
setup repair buffers              name ``rebuffer<n>``                                 2,186   16,405.8
logic rebuilt by setup repair     name ``remap<n>``                                    34      341.1
slew repair buffers               name ``load_slew<n>``                                32      246.8
fanout repair buffers             name ``fanout<n>``                                   256     2,193.6
capacitance repair buffers        name ``max_cap<n>``                                  26      188.7
port buffers                      name ``input<n>``, ``output<n>`` or ``port_buf<n>``  144     2,090.2
antenna diodes at partition pins  antenna cell named ``block_antenna_<n>``             76      413.7
antenna diodes of antenna repair  antenna cell named ``ANTENNA_<n>``                   0       0.0
ties                              master ``sg13g2_tiehi`` or ``sg13g2_tielo``          724     5,254.5
unclassified                      none of the above                                    15      353.8
all counted cells                                                                      22,247  385,670.7
================================  ===================================================  ======  =========


Not counted in the cell area:

===========  ==================================  ======  =========
kind         rule                                cells   area
===========  ==================================  ======  =========
fill         LEF class CORE SPACER, not decap    26,708  241,173.7
decap        LEF class CORE SPACER, named decap  0       0.0
taps         LEF class CORE WELLTAP              0       0.0
SRAM macros  block with a memory Liberty         4       320,903.7
partitions   block without a memory Liberty      0       0.0
===========  ==================================  ======  =========


Sign-off's ``cell_area_um2`` is 385,670.6784 um2 and its ``placed_cells`` 22247. The counted cells above add up to 385,670.6784 um2 (-0.0000 um2) and 22247 cells, so sign-off counts every standard cell but fill, diodes and ties included, and leaves the macros out. The layout holds no decap or tap cell.

The walk of the clock trees and the name rules disagree on 15 cells, such as ``sram_register_clock4436``, ``sram_register_clock4437``, ``sram_register_clock4438``, ``sram_register_clock4439``, ``sram_register_clock4440``.

Changes to the synthesized cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scan area is that of each scan flop less its plain twin at the same drive. Resized logic is counted against its master in the synthesized netlist.

=============================================  =====  =========
change                                         cells  area
=============================================  =====  =========
flops swapped to scan flops                    3,280  +47,609.9
scan flops at another drive than in synthesis  44
logic sized up by repair                       21     +41.7
logic sized down by repair                     13     -45.4
synthesis buffers taken out                    711
other synthesis cells replaced by repair       144
=============================================  =====  =========

Top ``spol``, spol-route-16
---------------------------

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

Arrival of the rising edge at slow in ns from the clock port, midway between the early and late arrival, on sign-off's extraction. Skew is the latest less the earliest arrival. The last two columns give the mean and skew on the flow's own extraction.

========  ====================  =====  =====  =====  =====  =====  =========  =========
clock     pins                  count  min    mean   max    skew   flow mean  flow skew
========  ====================  =====  =====  =====  =====  =====  =========  =========
clk       registers             4908   1.786  1.925  2.138  0.352  1.993      0.351
clk       SRAM clock pins       17     0.953  1.088  1.222  0.269  1.129      0.280
clk       partition clock pins  4      0.804  0.927  1.049  0.245  0.926      0.237
ring_clk  registers             102    1.367  1.385  1.398  0.030  1.421      0.037
ring_clk  partition clock pins  4      0.956  1.002  1.047  0.091  1.036      0.087
========  ====================  =====  =====  =====  =====  =====  =========  =========


Sign-off reads ``clock_latency_ns`` 1.926 and ``clock_skew_ns`` 0.352 for this level, the registers on ``clk`` above within 2 ps.

Stages from the port
~~~~~~~~~~~~~~~~~~~~

Sinks by the number of buffers, inverters and clock gates between them and the clock port.

========  ======  =======  =========  =====  =========  =========  ==============
clock     stages  buffers  inverters  gates  registers  SRAM pins  partition pins
========  ======  =======  =========  =====  =========  =========  ==============
clk       2       1        0          1                 6
clk       3       2        0          1                 11
clk       4       4        0          0                            2
clk       5       5        0          0                            2
clk       7       6        0          1      1780
clk       7       7        0          0      1789
clk       8       7        0          1      150
clk       9       8        0          1      889
clk       10      9        0          1      300
ring_clk  5       5        0          0      102
ring_clk  6       6        0          0                            4
========  ======  =======  =========  =====  =========  =========  ==============

The clock nets also carry no antenna diode.

Tree cells by master
~~~~~~~~~~~~~~~~~~~~

Every buffer, inverter and clock gate between a clock port and its sinks, the SRAM clock buffers included.

======  ==============  ====  ========
kind    master          clk   ring_clk
======  ==============  ====  ========
buffer  sg13g2_buf_1    1198  24
buffer  sg13g2_buf_2    87
buffer  sg13g2_buf_4    55    2
buffer  sg13g2_buf_8    119   7
buffer  sg13g2_buf_16   16    8
gate    sg13g2_slgcp_1  10
all                     1485  41
======  ==============  ====  ========

Clock wire by layer
~~~~~~~~~~~~~~~~~~~

Routed length in um of the nets from each clock port to its sinks, from the DEF.

========  ====  ======  ======  ======  ======  =========  =======
clock     nets  Metal2  Metal3  Metal4  Metal5  TopMetal1  all
========  ====  ======  ======  ======  ======  =========  =======
clk       1486  24,214  21,336  16,807  31,026  19,073     112,456
ring_clk  42    511     523     570     4,642   1,769      8,015
========  ====  ======  ======  ======  ======  =========  =======

Sinks per leaf driver
~~~~~~~~~~~~~~~~~~~~~

Leaf drivers are the tree cells that drive at least one sink, counted by the loads on their output net.

========  ======  =======
clock     fanout  drivers
========  ======  =======
clk       1       13
clk       2       56
clk       3       232
clk       4       394
clk       5       460
clk       6       39
clk       7       1
ring_clk  2       2
ring_clk  3       2
ring_clk  4       14
ring_clk  5       8
========  ======  =======

Sinks by clock gate
~~~~~~~~~~~~~~~~~~~

Sinks grouped by the clock gate nearest above them. For a gate, the stages down to and including it and the arrival at its output are given in ns. Latency is the mean and the latest arrival at the sinks.

========  ================================================  =========  =====  ======  ====================  =====  ======
clock     gate                                              sinks      count  stages  gate stage / arrival  mean   latest
========  ================================================  =========  =====  ======  ====================  =====  ======
clk       none                                              registers  1789   7                             1.916  2.044
clk       ``g_band[0].u_accum.u_xx.u_gate.u_gate.u_cell``   SRAM pins  2      2       2 / 0.994             1.000  1.000
clk       ``g_band[0].u_accum.u_xx.u_gate.u_gate.u_cell``   registers  150    8       2 / 0.994             1.867  1.893
clk       ``g_band[0].u_accum.u_xyi.u_gate.u_gate.u_cell``  SRAM pins  2      2       2 / 0.950             0.953  0.953
clk       ``g_band[0].u_accum.u_xyi.u_gate.u_gate.u_cell``  registers  150    9       2 / 0.950             1.877  1.895
clk       ``g_band[0].u_accum.u_xyr.u_gate.u_gate.u_cell``  SRAM pins  2      2       2 / 0.953             0.957  0.957
clk       ``g_band[0].u_accum.u_xyr.u_gate.u_gate.u_cell``  registers  150    9       2 / 0.953             1.884  1.898
clk       ``g_band[0].u_accum.u_yy.u_gate.u_gate.u_cell``   SRAM pins  2      3       3 / 1.034             1.036  1.036
clk       ``g_band[0].u_accum.u_yy.u_gate.u_gate.u_cell``   registers  150    9       3 / 1.034             1.893  1.914
clk       ``g_band[1].u_accum.u_xx.u_gate.u_gate.u_cell``   SRAM pins  2      3       3 / 1.217             1.222  1.222
clk       ``g_band[1].u_accum.u_xx.u_gate.u_gate.u_cell``   registers  150    9       3 / 1.217             2.120  2.138
clk       ``g_band[1].u_accum.u_xyi.u_gate.u_gate.u_cell``  SRAM pins  2      3       3 / 1.138             1.140  1.140
clk       ``g_band[1].u_accum.u_xyi.u_gate.u_gate.u_cell``  registers  150    10      3 / 1.138             2.053  2.098
clk       ``g_band[1].u_accum.u_xyr.u_gate.u_gate.u_cell``  SRAM pins  2      3       3 / 1.164             1.167  1.167
clk       ``g_band[1].u_accum.u_xyr.u_gate.u_gate.u_cell``  registers  150    10      3 / 1.164             2.076  2.095
clk       ``g_band[1].u_accum.u_yy.u_gate.u_gate.u_cell``   SRAM pins  2      3       3 / 1.189             1.192  1.192
clk       ``g_band[1].u_accum.u_yy.u_gate.u_gate.u_cell``   registers  150    9       3 / 1.189             2.077  2.114
clk       ``u_calib.u_gate.u_cell``                         registers  1780   7       2 / 0.793             1.890  1.957
clk       ``u_calib.u_leak.u_gate.u_gate.u_cell``           SRAM pins  1      3       3 / 1.151             1.157  1.157
clk       ``u_calib.u_leak.u_gate.u_gate.u_cell``           registers  139    9       3 / 1.151             2.013  2.056
ring_clk  none                                              registers  102    5                             1.385  1.398
========  ================================================  =========  =====  ======  ====================  =====  ======

Path to the latest register
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``g_band[1].u_accum.u_xx.u_port_b.din_q[9]$_DFF_PP0_`` is the register on ``clk`` with the latest arrival, 2.138 ns, behind 8 buffers, 0 inverters and 1 clock gate. Of that, 1.787 ns is in the cells and 0.351 ns in the wires between them, and 3 stages of the 9 drive a single load. The clock gate ``g_band[1].u_accum.u_xx.u_gate.u_gate.u_cell`` is stage 3 and its output is reached at 1.217 ns. The subtree below it adds 6 stages and 0.922 ns. Slew is at the cell's input in ps, delays and arrival are in ns, and the wire is the routed length in um of the net that the cell drives.

=====  ======================================================  ================  ====  ==========  ==========  =======  ======  =====
stage  cell                                                    master            slew  wire delay  cell delay  arrival  fanout  wire
=====  ======================================================  ================  ====  ==========  ==========  =======  ======  =====
0      ``clk``                                                 port                                            0.000    2       628
1      ``clkbuf_0_clk``                                        sg13g2_buf_16     221   0.168       0.271       0.439    8       3,518
2      ``clkbuf_2_3__f_clk``                                   sg13g2_buf_8      326   0.110       0.295       0.844    6       979
3      ``g_band[1].u_accum.u_xx.u_gate.u_gate.u_cell``         sg13g2_slgcp_1    154   0.025       0.347       1.217    3       159
4      ``sram_register_clock13243``                            sg13g2_buf_8      260   0.004       0.195       1.416    1       15
5      ``sram_register_clock13242``                            sg13g2_buf_8      41    0.001       0.102       1.518    1       12
6      ``sram_register_clock13241``                            sg13g2_buf_8      30    0.001       0.099       1.618    1       7
7      ``clkbuf_0__00850_``                                    sg13g2_buf_16     34    0.001       0.145       1.765    7       1,324
8      ``clkbuf_3_6__f__00850_``                               sg13g2_buf_8      135   0.036       0.162       1.963    5       153
9      ``clkbuf_leaf_31__00850_``                              sg13g2_buf_1      48    0.003       0.172       2.137    4       55
10     ``g_band[1].u_accum.u_xx.u_port_b.din_q[9]$_DFF_PP0_``  sg13g2_sdfrbpq_1  131   0.001                   2.138
=====  ======================================================  ================  ====  ==========  ==========  =======  ======  =====


Cells by role
~~~~~~~~~~~~~

Each instance of the routed layout has exactly one role. Rules are tried in the order of the table, except that fill, decap, taps and macros are taken out first and ties and clock gates are found by master before the synthesis names are looked up in the synthesized netlist. Area is the LEF size in um2.

================================  ===================================================  ======  =========
role                              rule                                                 cells   area
================================  ===================================================  ======  =========
function logic from synthesis     synthesis name, master unchanged                     25,567  244,064.0
function logic resized by repair  synthesis name, other master of the same function    954     10,039.1
scan flip-flops                   synthesis name, plain flop swapped to its scan twin  5,010   318,879.0
clock gates                       Liberty clock gating cell                            10      308.4
clock tree buffers and inverters  name ``clkbuf_*``                                    1,474   13,294.1
SRAM clock buffers                name ``sram_clock_buf<n>``                           0       0.0
hold buffers                      name ``hold<n>``                                     381     3,554.4
setup repair buffers              name ``rebuffer<n>``                                 5,082   38,737.4
logic rebuilt by setup repair     name ``remap<n>``                                    470     4,646.7
slew repair buffers               name ``load_slew<n>``                                15      165.1
fanout repair buffers             name ``fanout<n>``                                   505     4,044.3
capacitance repair buffers        name ``max_cap<n>``                                  21      181.4
port buffers                      name ``input<n>``, ``output<n>`` or ``port_buf<n>``  212     3,077.2
antenna diodes at partition pins  antenna cell named ``block_antenna_<n>``             109     593.3
antenna diodes of antenna repair  antenna cell named ``ANTENNA_<n>``                   0       0.0
ties                              master ``sg13g2_tiehi`` or ``sg13g2_tielo``          1,985   14,406.3
unclassified                      none of the above                                    42      1,251.9
all counted cells                                                                      41,837  657,242.8
================================  ===================================================  ======  =========


Not counted in the cell area:

===========  ==================================  ======  ===========
kind         rule                                cells   area
===========  ==================================  ======  ===========
fill         LEF class CORE SPACER, not decap    24,577  161,926.1
decap        LEF class CORE SPACER, named decap  0       0.0
taps         LEF class CORE WELLTAP              0       0.0
SRAM macros  block with a memory Liberty         9       1,355,303.5
partitions   block without a memory Liberty      4       4,044,624.2
===========  ==================================  ======  ===========


Sign-off's ``cell_area_um2`` is 657,242.8128 um2 and its ``placed_cells`` 41837. The counted cells above add up to 657,242.8128 um2 (-0.0000 um2) and 41837 cells, so sign-off counts every standard cell but fill, diodes and ties included, and leaves the macros out. The layout holds no decap or tap cell.

The walk of the clock trees and the name rules disagree on 42 cells, such as ``clk_column_1713222``, ``clk_column_2813223``, ``clk_columns13224``, ``clk_trunk_113226``, ``clk_trunk_213225``.

Changes to the synthesized cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scan area is that of each scan flop less its plain twin at the same drive. Resized logic is counted against its master in the synthesized netlist.

=============================================  =====  =========
change                                         cells  area
=============================================  =====  =========
flops swapped to scan flops                    5,010  +72,721.2
scan flops at another drive than in synthesis  387
logic sized up by repair                       910    +2,913.9
logic sized down by repair                     44     -107.0
synthesis buffers taken out                    1,327
other synthesis cells replaced by repair       741
=============================================  =====  =========

Power
-----

Sign-off gives the top ``power_mw`` 80.52 mW (80.52 mW on the run test=workload, mode func, corner typ_1p20V_25C). It is the sum of the top's own standard cells, 16.58 mW, its 9 SRAMs, 0.067 mW, and 4 times the partition's ``power_mw`` of 15.97 mW from the partition's own sign-off run. The partitions carry no power in the top's instance table, and are counted instead as that figure, which comes from the partition's own testbench workload of 155 us and not from the top's of 970 us. ``macro_power_mw`` (63.94 mW) is the SRAMs and the 4 partition runs together, 63.87 mW of it being the partitions, so the top's ``clock_power_mw`` (3.62 mW), ``sequential_power_mw`` (10.91 mW) and ``combinational_power_mw`` (2.05 mW) are the top's own cells alone. Each partition run includes its four SRAMs, 1.87 mW of the 15.97 mW, and its clock power of 2.10 mW.

The top's SRAM clock pins toggle at 2.3% of the rate of ``clk`` on the top's workload, against 28.7% for the partition's on its own, which is why the top's SRAMs weigh so little.

Sign-off's notes on the top's power check: "activity comes from a run without cell delays, so glitch power is left out"; "each chan counts with the 15.97 mW of its own run".

Not covered
-----------

The tables are at the slow corner alone. The top reads each partition through its Liberty view, so the
top's register figures leave out the partitions' own trees, which the partition's section gives once for
all four copies. Clock power is sign-off's figure for each level as a whole and is not split by tree,
gate or master.
