Clock trees and cells by role, chan-route-12 and spol-route-13
==============================================================

Written by ``scripts/clock_tables.py`` with ``make clock-tables RUN=spol-route-13 CHAN_RUN=chan-route-12`` from the routed layouts of chan-route-12 and spol-route-13 and their sign-off reports. The timing session of each level loads its final database, reads its constraints in the functional mode with the clocks propagated and reads the slow SPEF of sign-off's extraction, so every delay below is at the slow corner with the routed parasitics and the 5% derate, and the registers' arrival agrees with sign-off's clock figures. A second session on the flow's own slow SPEF gives the mean and skew beside them. Wire lengths come from each level's DEF, whose signal wire on every layer agrees with sign-off's figures within 1 um. The DEFs are those that the sign-off reports name (SHA-256 ``chan`` 71be0c946d25, ``spol`` db2ef0230999).

Summary
-------

======================================  ===================  ===================
figure                                  chan, chan-route-12  spol, spol-route-13
======================================  ===================  ===================
registers on ``clk``                    3,187                4,908
mean arrival at them, ns                1.388                1.673
skew between them, ns                   0.654                0.483
most stages from ``clk`` to a register  11                   12
clock tree buffers and inverters        561                  849
routed wire of ``clk``, um              65,016               109,498
hold buffers                            349                  273
setup, slew and fanout repair cells     2,566                6,310
cell area, um2                          386,413              661,285
======================================  ===================  ===================

Partition ``chan``, chan-route-12
---------------------------------

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

Arrival of the rising edge at slow in ns from the clock port, midway between the early and late arrival, on sign-off's extraction. Skew is the latest less the earliest arrival. The last two columns give the mean and skew on the flow's own extraction.

========  ===============  =====  =====  =====  =====  =====  =========  =========
clock     pins             count  min    mean   max    skew   flow mean  flow skew
========  ===============  =====  =====  =====  =====  =====  =========  =========
clk       registers        3187   1.282  1.388  1.936  0.654  1.394      0.661
clk       SRAM clock pins  7      0.639  0.777  0.988  0.349  0.778      0.352
ring_clk  registers        93     0.745  0.773  0.781  0.036  0.772      0.035
========  ===============  =====  =====  =====  =====  =====  =========  =========


Sign-off reads ``clock_latency_ns`` 1.388 and ``clock_skew_ns`` 0.654 for this level, the registers on ``clk`` above within 2 ps.

Stages from the port
~~~~~~~~~~~~~~~~~~~~

Sinks by the number of buffers, inverters and clock gates between them and the clock port.

========  ======  =======  =========  =====  =========  =========  ==============
clock     stages  buffers  inverters  gates  registers  SRAM pins  partition pins
========  ======  =======  =========  =====  =========  =========  ==============
clk       2       1        0          1                 4
clk       3       2        0          1                 3
clk       7       6        0          1      2571
clk       7       7        0          0      216
clk       9       8        0          1      184
clk       10      9        0          1      110
clk       11      10       0          1      106
ring_clk  4       4        0          0      81
ring_clk  5       5        0          0      12
========  ======  =======  =========  =====  =========  =========  ==============

The clock nets also carry 2 antenna diodes.

Tree cells by master
~~~~~~~~~~~~~~~~~~~~

Every buffer, inverter and clock gate between a clock port and its sinks, the SRAM clock buffers included.

======  ==============  ===  ========
kind    master          clk  ring_clk
======  ==============  ===  ========
buffer  sg13g2_buf_4    429
buffer  sg13g2_buf_8    103  16
buffer  sg13g2_buf_16   23   8
gate    sg13g2_slgcp_1  5
all                     560  24
======  ==============  ===  ========

Clock wire by layer
~~~~~~~~~~~~~~~~~~~

Routed length in um of the nets from each clock port to its sinks, from the DEF.

========  ====  ======  ======  ======  ======  ======
clock     nets  Metal2  Metal3  Metal4  Metal5  all
========  ====  ======  ======  ======  ======  ======
clk       561   15,031  13,521  15,700  20,764  65,016
ring_clk  25    515     509     1,620   1,967   4,610
========  ====  ======  ======  ======  ======  ======

Sinks per leaf driver
~~~~~~~~~~~~~~~~~~~~~

Leaf drivers are the tree cells that drive at least one sink, counted by the loads on their output net.

========  ======  =======
clock     fanout  drivers
========  ======  =======
clk       1       7
clk       2       5
clk       3       10
clk       4       11
clk       5       12
clk       6       16
clk       7       57
clk       8       319
ring_clk  3       1
ring_clk  4       1
ring_clk  5       1
ring_clk  6       1
ring_clk  7       5
ring_clk  8       5
========  ======  =======

Sinks by clock gate
~~~~~~~~~~~~~~~~~~~

Sinks grouped by the clock gate nearest above them. For a gate, the stages down to and including it and the arrival at its output are given in ns. Latency is the mean and the latest arrival at the sinks.

========  =================================================================  =========  =====  ======  ====================  =====  ======
clock     gate                                                               sinks      count  stages  gate stage / arrival  mean   latest
========  =================================================================  =========  =====  ======  ====================  =====  ======
clk       none                                                               registers  216    7                             1.355  1.403
clk       ``u_dp_gate.u_cell``                                               registers  2571   7       2 / 0.496             1.334  1.408
clk       ``u_fft.g_stage[0].g_sram.u_delay.u_memory.u_gate.u_gate.u_cell``  SRAM pins  2      2       2 / 0.637             0.639  0.639
clk       ``u_fft.g_stage[0].g_sram.u_delay.u_memory.u_gate.u_gate.u_cell``  registers  110    10      2 / 0.637             1.640  1.650
clk       ``u_pfb.u_coefficients.u_gate.u_gate.u_cell``                      SRAM pins  1      3       3 / 0.821             0.822  0.822
clk       ``u_pfb.u_coefficients.u_gate.u_gate.u_cell``                      registers  106    11      3 / 0.821             1.807  1.869
clk       ``u_pfb.u_history_far.u_gate.u_gate.u_cell``                       SRAM pins  2      2       2 / 0.676             0.680  0.681
clk       ``u_pfb.u_history_far.u_gate.u_gate.u_cell``                       registers  68     9       2 / 0.676             1.585  1.599
clk       ``u_pfb.u_history_near.u_gate.u_gate.u_cell``                      SRAM pins  2      3       3 / 0.982             0.988  0.988
clk       ``u_pfb.u_history_near.u_gate.u_gate.u_cell``                      registers  116    9       3 / 0.982             1.907  1.936
ring_clk  none                                                               registers  93     4 to 5                        0.773  0.781
========  =================================================================  =========  =====  ======  ====================  =====  ======

Path to the latest register
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``u_pfb.u_history_near.u_port_a.dout[13]$_DFF_PP0_`` is the register on ``clk`` with the latest arrival, 1.936 ns, behind 8 buffers, 0 inverters and 1 clock gate. Of that, 1.699 ns is in the cells and 0.237 ns in the wires between them, and 3 stages of the 9 drive a single load. The clock gate ``u_pfb.u_history_near.u_gate.u_gate.u_cell`` is stage 3 and its output is reached at 0.982 ns. The subtree below it adds 6 stages and 0.954 ns. Slew is at the cell's input in ps, delays and arrival are in ns, and the wire is the routed length in um of the net that the cell drives.

=====  ====================================================  ================  ====  ==========  ==========  =======  ======  =====
stage  cell                                                  master            slew  wire delay  cell delay  arrival  fanout  wire
=====  ====================================================  ================  ====  ==========  ==========  =======  ======  =====
0      ``clk``                                               port                                            0.000    2       453
1      ``clkbuf_0_clk``                                      sg13g2_buf_16     129   0.091       0.165       0.256    5       960
2      ``wire5088``                                          sg13g2_buf_8      169   0.076       0.208       0.539    2       808
3      ``u_pfb.u_history_near.u_gate.u_gate.u_cell``         sg13g2_slgcp_1    143   0.043       0.400       0.982    3       239
4      ``sram_register_clock5087``                           sg13g2_buf_8      340   0.003       0.220       1.205    1       7
5      ``sram_register_clock5086``                           sg13g2_buf_8      45    0.000       0.105       1.310    1       19
6      ``sram_register_clock5085``                           sg13g2_buf_8      31    0.001       0.102       1.413    1       27
7      ``clkbuf_0__00214_``                                  sg13g2_buf_16     37    0.002       0.142       1.556    6       1,044
8      ``clkbuf_3_2__f__00214_``                             sg13g2_buf_4      106   0.017       0.183       1.756    2       53
9      ``clkbuf_leaf_7__00214_``                             sg13g2_buf_4      58    0.002       0.175       1.934    7       90
10     ``u_pfb.u_history_near.u_port_a.dout[13]$_DFF_PP0_``  sg13g2_sdfrbpq_1  80    0.002                   1.936
=====  ====================================================  ================  ====  ==========  ==========  =======  ======  =====


Cells by role
~~~~~~~~~~~~~

Each instance of the routed layout has exactly one role. Rules are tried in the order of the table, except that fill, decap, taps and macros are taken out first and ties and clock gates are found by master before the synthesis names are looked up in the synthesized netlist. Area is the LEF size in um2.

================================  ===================================================  ======  =========
role                              rule                                                 cells   area
================================  ===================================================  ======  =========
function logic from synthesis     synthesis name, master unchanged                     14,046  135,142.0
function logic resized by repair  synthesis name, other master of the same function    146     1,529.5
scan flip-flops                   synthesis name, plain flop swapped to its scan twin  3,280   208,412.9
clock gates                       Liberty clock gating cell                            5       154.2
clock tree buffers and inverters  name ``clkbuf_*``                                    561     10,015.5
SRAM clock buffers                name ``sram_clock_buf<n>``                           0       0.0
hold buffers                      name ``hold<n>``                                     349     3,768.5
setup repair buffers              name ``rebuffer<n>``                                 2,089   15,309.9
logic rebuilt by setup repair     name ``remap<n>``                                    98      956.2
slew repair buffers               name ``load_slew<n>``                                34      274.0
fanout repair buffers             name ``fanout<n>``                                   343     2,649.0
capacitance repair buffers        name ``max_cap<n>``                                  2       18.1
port buffers                      name ``input<n>``, ``output<n>`` or ``port_buf<n>``  144     2,090.2
antenna diodes at partition pins  antenna cell named ``block_antenna_<n>``             76      413.7
antenna diodes of antenna repair  antenna cell named ``ANTENNA_<n>``                   0       0.0
ties                              master ``sg13g2_tiehi`` or ``sg13g2_tielo``          724     5,254.5
unclassified                      none of the above                                    18      424.6
all counted cells                                                                      21,915  386,412.8
================================  ===================================================  ======  =========


Not counted in the cell area:

===========  ==================================  ======  =========
kind         rule                                cells   area
===========  ==================================  ======  =========
fill         LEF class CORE SPACER, not decap    26,249  240,431.6
decap        LEF class CORE SPACER, named decap  0       0.0
taps         LEF class CORE WELLTAP              0       0.0
SRAM macros  block with a memory Liberty         4       320,903.7
partitions   block without a memory Liberty      0       0.0
===========  ==================================  ======  =========


Sign-off's ``cell_area_um2`` is 386,412.7680 um2 and its ``placed_cells`` 21915. The counted cells above add up to 386,412.7680 um2 (-0.0000 um2) and 21915 cells, so sign-off counts every standard cell but fill, diodes and ties included, and leaves the macros out. The layout holds no decap or tap cell.

The walk of the clock trees and the name rules disagree on 18 cells, such as ``sram_register_clock5071``, ``sram_register_clock5072``, ``sram_register_clock5073``, ``sram_register_clock5074``, ``sram_register_clock5075``.

Changes to the synthesized cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scan area is that of each scan flop less its plain twin at the same drive. Resized logic is counted against its master in the synthesized netlist.

=============================================  =====  =========
change                                         cells  area
=============================================  =====  =========
flops swapped to scan flops                    3,280  +47,609.9
scan flops at another drive than in synthesis  67
logic sized up by repair                       139    +426.4
logic sized down by repair                     7      -20.0
synthesis buffers taken out                    402
other synthesis cells replaced by repair       336
=============================================  =====  =========

Top ``spol``, spol-route-13
---------------------------

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

Arrival of the rising edge at slow in ns from the clock port, midway between the early and late arrival, on sign-off's extraction. Skew is the latest less the earliest arrival. The last two columns give the mean and skew on the flow's own extraction.

========  ====================  =====  =====  =====  =====  =====  =========  =========
clock     pins                  count  min    mean   max    skew   flow mean  flow skew
========  ====================  =====  =====  =====  =====  =====  =========  =========
clk       registers             4908   1.512  1.673  1.994  0.483  1.725      0.465
clk       SRAM clock pins       17     0.769  0.893  1.086  0.318  0.930      0.353
clk       partition clock pins  4      0.798  0.852  0.905  0.107  0.856      0.102
ring_clk  registers             102    0.859  0.866  0.884  0.025  0.906      0.037
ring_clk  partition clock pins  4      0.986  1.040  1.094  0.109  1.076      0.104
========  ====================  =====  =====  =====  =====  =====  =========  =========


Sign-off reads ``clock_latency_ns`` 1.672 and ``clock_skew_ns`` 0.482 for this level, the registers on ``clk`` above within 2 ps.

Stages from the port
~~~~~~~~~~~~~~~~~~~~

Sinks by the number of buffers, inverters and clock gates between them and the clock port.

========  ======  =======  =========  =====  =========  =========  ==============
clock     stages  buffers  inverters  gates  registers  SRAM pins  partition pins
========  ======  =======  =========  =====  =========  =========  ==============
clk       2       1        0          1                 10
clk       3       2        0          1                 7
clk       4       4        0          0                            4
clk       7       6        0          1      1780
clk       7       7        0          0      1789
clk       9       8        0          1      150
clk       10      9        0          1      600
clk       11      10       0          1      439
clk       12      11       0          1      150
ring_clk  5       5        0          0      102
ring_clk  6       6        0          0                            4
========  ======  =======  =========  =====  =========  =========  ==============

The clock nets also carry no antenna diode.

Tree cells by master
~~~~~~~~~~~~~~~~~~~~

Every buffer, inverter and clock gate between a clock port and its sinks, the SRAM clock buffers included.

======  ==============  ===  ========
kind    master          clk  ring_clk
======  ==============  ===  ========
buffer  sg13g2_buf_4    505
buffer  sg13g2_buf_8    313  17
buffer  sg13g2_buf_16   59   12
gate    sg13g2_slgcp_1  10
all                     887  29
======  ==============  ===  ========

Clock wire by layer
~~~~~~~~~~~~~~~~~~~

Routed length in um of the nets from each clock port to its sinks, from the DEF.

========  ====  ======  ======  ======  ======  =========  =======
clock     nets  Metal2  Metal3  Metal4  Metal5  TopMetal1  all
========  ====  ======  ======  ======  ======  =========  =======
clk       888   22,938  20,360  13,916  29,943  22,340     109,498
ring_clk  30    428     575     588     4,656   2,680      8,927
========  ====  ======  ======  ======  ======  =========  =======

Sinks per leaf driver
~~~~~~~~~~~~~~~~~~~~~

Leaf drivers are the tree cells that drive at least one sink, counted by the loads on their output net.

========  ======  =======
clock     fanout  drivers
========  ======  =======
clk       1       2
clk       2       4
clk       3       11
clk       4       5
clk       5       26
clk       6       55
clk       7       265
clk       8       320
ring_clk  2       2
ring_clk  4       1
ring_clk  5       2
ring_clk  6       2
ring_clk  7       4
ring_clk  8       6
========  ======  =======

Sinks by clock gate
~~~~~~~~~~~~~~~~~~~

Sinks grouped by the clock gate nearest above them. For a gate, the stages down to and including it and the arrival at its output are given in ns. Latency is the mean and the latest arrival at the sinks.

========  ================================================  =========  =====  ======  ====================  =====  ======
clock     gate                                              sinks      count  stages  gate stage / arrival  mean   latest
========  ================================================  =========  =====  ======  ====================  =====  ======
clk       none                                              registers  1789   7                             1.573  1.647
clk       ``g_band[0].u_accum.u_xx.u_gate.u_gate.u_cell``   SRAM pins  2      2       2 / 0.791             0.795  0.795
clk       ``g_band[0].u_accum.u_xx.u_gate.u_gate.u_cell``   registers  150    10      2 / 0.791             1.782  1.794
clk       ``g_band[0].u_accum.u_xyi.u_gate.u_gate.u_cell``  SRAM pins  2      2       2 / 0.777             0.780  0.780
clk       ``g_band[0].u_accum.u_xyi.u_gate.u_gate.u_cell``  registers  150    11      2 / 0.777             1.882  1.894
clk       ``g_band[0].u_accum.u_xyr.u_gate.u_gate.u_cell``  SRAM pins  2      2       2 / 0.778             0.782  0.782
clk       ``g_band[0].u_accum.u_xyr.u_gate.u_gate.u_cell``  registers  150    10      2 / 0.778             1.791  1.803
clk       ``g_band[0].u_accum.u_yy.u_gate.u_gate.u_cell``   SRAM pins  2      2       2 / 0.766             0.769  0.769
clk       ``g_band[0].u_accum.u_yy.u_gate.u_gate.u_cell``   registers  150    11      2 / 0.766             1.851  1.873
clk       ``g_band[1].u_accum.u_xx.u_gate.u_gate.u_cell``   SRAM pins  2      2       2 / 0.775             0.778  0.778
clk       ``g_band[1].u_accum.u_xx.u_gate.u_gate.u_cell``   registers  150    12      2 / 0.775             1.939  1.947
clk       ``g_band[1].u_accum.u_xyi.u_gate.u_gate.u_cell``  SRAM pins  2      3       3 / 1.032             1.035  1.035
clk       ``g_band[1].u_accum.u_xyi.u_gate.u_gate.u_cell``  registers  150    10      3 / 1.032             1.915  1.923
clk       ``g_band[1].u_accum.u_xyr.u_gate.u_gate.u_cell``  SRAM pins  2      3       3 / 1.069             1.073  1.073
clk       ``g_band[1].u_accum.u_xyr.u_gate.u_gate.u_cell``  registers  150    10      3 / 1.069             1.986  1.994
clk       ``g_band[1].u_accum.u_yy.u_gate.u_gate.u_cell``   SRAM pins  2      3       3 / 1.082             1.086  1.086
clk       ``g_band[1].u_accum.u_yy.u_gate.u_gate.u_cell``   registers  150    9       3 / 1.082             1.918  1.922
clk       ``u_calib.u_gate.u_cell``                         registers  1780   7       2 / 0.682             1.608  1.645
clk       ``u_calib.u_leak.u_gate.u_gate.u_cell``           SRAM pins  1      3       3 / 0.986             0.989  0.989
clk       ``u_calib.u_leak.u_gate.u_gate.u_cell``           registers  139    11      3 / 0.986             1.954  1.976
ring_clk  none                                              registers  102    5                             0.866  0.884
========  ================================================  =========  =====  ======  ====================  =====  ======

Path to the latest register
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``g_band[1].u_accum.u_xyr.u_port_a.dout[17]$_DFF_PP0_`` is the register on ``clk`` with the latest arrival, 1.994 ns, behind 9 buffers, 0 inverters and 1 clock gate. Of that, 1.705 ns is in the cells and 0.289 ns in the wires between them, and 4 stages of the 10 drive a single load. The clock gate ``g_band[1].u_accum.u_xyr.u_gate.u_gate.u_cell`` is stage 3 and its output is reached at 1.069 ns. The subtree below it adds 7 stages and 0.925 ns. Slew is at the cell's input in ps, delays and arrival are in ns, and the wire is the routed length in um of the net that the cell drives.

=====  =======================================================  ================  ====  ==========  ==========  =======  ======  =====
stage  cell                                                     master            slew  wire delay  cell delay  arrival  fanout  wire
=====  =======================================================  ================  ====  ==========  ==========  =======  ======  =====
0      ``clk``                                                  port                                            0.000    2       544
1      ``clkbuf_0_clk``                                         sg13g2_buf_16     189   0.146       0.244       0.390    8       2,552
2      ``clkbuf_1_1__f_clk``                                    sg13g2_buf_16     212   0.060       0.230       0.679    6       1,748
3      ``g_band[1].u_accum.u_xyr.u_gate.u_gate.u_cell``         sg13g2_slgcp_1    167   0.053       0.337       1.069    3       106
4      ``sram_register_clock12815``                             sg13g2_buf_8      239   0.004       0.189       1.262    1       24
5      ``sram_register_clock12814``                             sg13g2_buf_8      41    0.002       0.101       1.365    1       9
6      ``sram_register_clock12813``                             sg13g2_buf_8      30    0.001       0.094       1.460    1       3
7      ``sram_register_clock12812``                             sg13g2_buf_8      28    0.001       0.099       1.560    1       13
8      ``clkbuf_0__00848_``                                     sg13g2_buf_16     35    0.001       0.124       1.686    4       582
9      ``clkbuf_2_1__f__00848_``                                sg13g2_buf_8      73    0.012       0.149       1.846    4       199
10     ``clkbuf_leaf_6__00848_``                                sg13g2_buf_8      70    0.007       0.138       1.991    8       111
11     ``g_band[1].u_accum.u_xyr.u_port_a.dout[17]$_DFF_PP0_``  sg13g2_sdfrbpq_1  55    0.004                   1.994
=====  =======================================================  ================  ====  ==========  ==========  =======  ======  =====


Cells by role
~~~~~~~~~~~~~

Each instance of the routed layout has exactly one role. Rules are tried in the order of the table, except that fill, decap, taps and macros are taken out first and ties and clock gates are found by master before the synthesis names are looked up in the synthesized netlist. Area is the LEF size in um2.

================================  ===================================================  ======  =========
role                              rule                                                 cells   area
================================  ===================================================  ======  =========
function logic from synthesis     synthesis name, master unchanged                     26,128  246,870.9
function logic resized by repair  synthesis name, other master of the same function    802     8,373.5
scan flip-flops                   synthesis name, plain flop swapped to its scan twin  5,010   318,902.6
clock gates                       Liberty clock gating cell                            10      308.4
clock tree buffers and inverters  name ``clkbuf_*``                                    849     16,728.8
SRAM clock buffers                name ``sram_clock_buf<n>``                           0       0.0
hold buffers                      name ``hold<n>``                                     273     2,554.7
setup repair buffers              name ``rebuffer<n>``                                 5,364   39,517.6
logic rebuilt by setup repair     name ``remap<n>``                                    383     3,835.6
slew repair buffers               name ``load_slew<n>``                                34      384.7
fanout repair buffers             name ``fanout<n>``                                   512     3,980.8
capacitance repair buffers        name ``max_cap<n>``                                  17      137.9
port buffers                      name ``input<n>``, ``output<n>`` or ``port_buf<n>``  211     3,062.7
antenna diodes at partition pins  antenna cell named ``block_antenna_<n>``             109     593.3
antenna diodes of antenna repair  antenna cell named ``ANTENNA_<n>``                   4       21.8
ties                              master ``sg13g2_tiehi`` or ``sg13g2_tielo``          1,985   14,406.3
unclassified                      none of the above                                    57      1,605.7
all counted cells                                                                      41,748  661,285.3
================================  ===================================================  ======  =========


Not counted in the cell area:

===========  ==================================  ======  ===========
kind         rule                                cells   area
===========  ==================================  ======  ===========
fill         LEF class CORE SPACER, not decap    24,276  157,883.6
decap        LEF class CORE SPACER, named decap  0       0.0
taps         LEF class CORE WELLTAP              0       0.0
SRAM macros  block with a memory Liberty         9       1,355,303.5
partitions   block without a memory Liberty      4       4,044,624.2
===========  ==================================  ======  ===========


Sign-off's ``cell_area_um2`` is 661,285.2960 um2 and its ``placed_cells`` 41748. The counted cells above add up to 661,285.2960 um2 (-0.0000 um2) and 41748 cells, so sign-off counts every standard cell but fill, diodes and ties included, and leaves the macros out. The layout holds no decap or tap cell.

The walk of the clock trees and the name rules disagree on 57 cells, such as ``clk_column_1712831``, ``clk_column_2812832``, ``clk_columns12833``, ``clk_trunk_112835``, ``clk_trunk_212834``.

Changes to the synthesized cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scan area is that of each scan flop less its plain twin at the same drive. Resized logic is counted against its master in the synthesized netlist.

=============================================  =====  =========
change                                         cells  area
=============================================  =====  =========
flops swapped to scan flops                    5,010  +72,721.2
scan flops at another drive than in synthesis  407
logic sized up by repair                       734    +2,344.2
logic sized down by repair                     68     -152.4
synthesis buffers taken out                    1,345
other synthesis cells replaced by repair       784
=============================================  =====  =========

Power
-----

Sign-off gives the top ``power_mw`` 85.74 mW (85.74 mW on the run test=workload, mode func, corner typ_1p20V_25C). It is the sum of the top's own standard cells, 17.82 mW, its 9 SRAMs, 0.066 mW, and 4 times the partition's ``power_mw`` of 16.96 mW from the partition's own sign-off run. The partitions carry no power in the top's instance table, and are counted instead as that figure, which comes from the partition's own testbench workload of 155 us and not from the top's of 970 us. ``macro_power_mw`` (67.92 mW) is the SRAMs and the 4 partition runs together, 67.86 mW of it being the partitions, so the top's ``clock_power_mw`` (4.80 mW), ``sequential_power_mw`` (11.05 mW) and ``combinational_power_mw`` (1.97 mW) are the top's own cells alone. Each partition run includes its four SRAMs, 1.87 mW of the 16.96 mW, and its clock power of 2.69 mW.

The top's SRAM clock pins toggle at 2.3% of the rate of ``clk`` on the top's workload, against 28.7% for the partition's on its own, which is why the top's SRAMs weigh so little.

Sign-off's notes on the top's power check: "activity comes from a run without cell delays, so glitch power is left out"; "each chan counts with the 16.96 mW of its own run".

Not covered
-----------

The tables are at the slow corner alone. The top reads each partition through its Liberty view, so the
top's register figures leave out the partitions' own trees, which the partition's section gives once for
all four copies. Clock power is sign-off's figure for each level as a whole and is not split by tree,
gate or master.
