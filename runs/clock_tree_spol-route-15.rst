Clock trees and cells by role, chan-route-13 and spol-route-15
==============================================================

Written by ``scripts/clock_tables.py`` with ``make clock-tables RUN=spol-route-15 CHAN_RUN=chan-route-13`` from the routed layouts of chan-route-13 and spol-route-15 and their sign-off reports. The timing session of each level loads its final database, reads its constraints in the functional mode with the clocks propagated and reads the slow SPEF of sign-off's extraction, so every delay below is at the slow corner with the routed parasitics and the 5% derate, and the registers' arrival agrees with sign-off's clock figures. A second session on the flow's own slow SPEF gives the mean and skew beside them. Wire lengths come from each level's DEF, whose signal wire on every layer agrees with sign-off's figures within 1 um. The DEFs are those that the sign-off reports name (SHA-256 ``chan`` 73eb161699c5, ``spol`` 2ce461a57f9f).

Summary
-------

======================================  ===================  ===================
figure                                  chan, chan-route-13  spol, spol-route-15
======================================  ===================  ===================
registers on ``clk``                    3,187                4,908
mean arrival at them, ns                1.467                1.865
skew between them, ns                   0.313                0.419
most stages from ``clk`` to a register  9                    10
clock tree buffers and inverters        899                  1,453
routed wire of ``clk``, um              67,371               112,363
hold buffers                            245                  214
setup, slew and fanout repair cells     2,690                5,870
cell area, um2                          384,814              653,271
======================================  ===================  ===================

Partition ``chan``, chan-route-13
---------------------------------

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

Arrival of the rising edge at slow in ns from the clock port, midway between the early and late arrival, on sign-off's extraction. Skew is the latest less the earliest arrival. The last two columns give the mean and skew on the flow's own extraction.

========  ===============  =====  =====  =====  =====  =====  =========  =========
clock     pins             count  min    mean   max    skew   flow mean  flow skew
========  ===============  =====  =====  =====  =====  =====  =========  =========
clk       registers        3187   1.354  1.467  1.668  0.313  1.477      0.306
clk       SRAM clock pins  7      0.630  0.670  0.698  0.069  0.670      0.068
ring_clk  registers        93     0.691  0.713  0.745  0.054  0.715      0.054
========  ===============  =====  =====  =====  =====  =====  =========  =========


Sign-off reads ``clock_latency_ns`` 1.467 and ``clock_skew_ns`` 0.314 for this level, the registers on ``clk`` above within 2 ps.

Stages from the port
~~~~~~~~~~~~~~~~~~~~

Sinks by the number of buffers, inverters and clock gates between them and the clock port.

========  ======  =======  =========  =====  =========  =========  ==============
clock     stages  buffers  inverters  gates  registers  SRAM pins  partition pins
========  ======  =======  =========  =====  =========  =========  ==============
clk       2       1        0          1                 7
clk       7       6        0          1      2571
clk       7       7        0          0      216
clk       8       7        0          1      116
clk       9       8        0          1      284
ring_clk  3       3        0          0      93
========  ======  =======  =========  =====  =========  =========  ==============

The clock nets also carry 2 antenna diodes.

Tree cells by master
~~~~~~~~~~~~~~~~~~~~

Every buffer, inverter and clock gate between a clock port and its sinks, the SRAM clock buffers included.

======  ==============  ===  ========
kind    master          clk  ring_clk
======  ==============  ===  ========
buffer  sg13g2_buf_1    727  33
buffer  sg13g2_buf_2    22
buffer  sg13g2_buf_4    67   5
buffer  sg13g2_buf_8    53
buffer  sg13g2_buf_16   6    1
gate    sg13g2_slgcp_1  5
all                     880  39
======  ==============  ===  ========

Clock wire by layer
~~~~~~~~~~~~~~~~~~~

Routed length in um of the nets from each clock port to its sinks, from the DEF.

========  ====  ======  ======  ======  ======  ======
clock     nets  Metal2  Metal3  Metal4  Metal5  all
========  ====  ======  ======  ======  ======  ======
clk       881   16,097  14,922  14,896  21,457  67,371
ring_clk  40    466     463     1,440   1,946   4,316
========  ====  ======  ======  ======  ======  ======

Sinks per leaf driver
~~~~~~~~~~~~~~~~~~~~~

Leaf drivers are the tree cells that drive at least one sink, counted by the loads on their output net.

========  ======  =======
clock     fanout  drivers
========  ======  =======
clk       1       14
clk       2       28
clk       3       80
clk       4       156
clk       5       406
clk       6       39
ring_clk  1       6
ring_clk  2       6
ring_clk  3       9
ring_clk  4       12
========  ======  =======

Sinks by clock gate
~~~~~~~~~~~~~~~~~~~

Sinks grouped by the clock gate nearest above them. For a gate, the stages down to and including it and the arrival at its output are given in ns. Latency is the mean and the latest arrival at the sinks.

========  =================================================================  =========  =====  ======  ====================  =====  ======
clock     gate                                                               sinks      count  stages  gate stage / arrival  mean   latest
========  =================================================================  =========  =====  ======  ====================  =====  ======
clk       none                                                               registers  216    7                             1.446  1.508
clk       ``u_dp_gate.u_cell``                                               registers  2571   7       2 / 0.504             1.449  1.519
clk       ``u_fft.g_stage[0].g_sram.u_delay.u_memory.u_gate.u_gate.u_cell``  SRAM pins  2      2       2 / 0.657             0.660  0.660
clk       ``u_fft.g_stage[0].g_sram.u_delay.u_memory.u_gate.u_gate.u_cell``  registers  110    9       2 / 0.657             1.576  1.593
clk       ``u_pfb.u_coefficients.u_gate.u_gate.u_cell``                      SRAM pins  1      2       2 / 0.628             0.630  0.630
clk       ``u_pfb.u_coefficients.u_gate.u_gate.u_cell``                      registers  106    9       2 / 0.628             1.612  1.668
clk       ``u_pfb.u_history_far.u_gate.u_gate.u_cell``                       SRAM pins  2      2       2 / 0.667             0.671  0.671
clk       ``u_pfb.u_history_far.u_gate.u_gate.u_cell``                       registers  68     9       2 / 0.667             1.573  1.595
clk       ``u_pfb.u_history_near.u_gate.u_gate.u_cell``                      SRAM pins  2      2       2 / 0.694             0.698  0.698
clk       ``u_pfb.u_history_near.u_gate.u_gate.u_cell``                      registers  116    8       2 / 0.694             1.609  1.656
ring_clk  none                                                               registers  93     3                             0.713  0.745
========  =================================================================  =========  =====  ======  ====================  =====  ======

Path to the latest register
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``u_pfb.u_coefficients.u_port_a.dout[12]$_DFF_PP0_`` is the register on ``clk`` with the latest arrival, 1.668 ns, behind 8 buffers, 0 inverters and 1 clock gate. Of that, 1.449 ns is in the cells and 0.218 ns in the wires between them, and 4 stages of the 9 drive a single load. The clock gate ``u_pfb.u_coefficients.u_gate.u_gate.u_cell`` is stage 2 and its output is reached at 0.628 ns. The subtree below it adds 7 stages and 1.040 ns. Slew is at the cell's input in ps, delays and arrival are in ns, and the wire is the routed length in um of the net that the cell drives.

=====  ====================================================  ================  ====  ==========  ==========  =======  ======  =====
stage  cell                                                  master            slew  wire delay  cell delay  arrival  fanout  wire
=====  ====================================================  ================  ====  ==========  ==========  =======  ======  =====
0      ``clk``                                               port                                            0.000    2       376
1      ``clkbuf_0_clk``                                      sg13g2_buf_16     117   0.081       0.169       0.250    7       1,514
2      ``u_pfb.u_coefficients.u_gate.u_gate.u_cell``         sg13g2_slgcp_1    203   0.087       0.290       0.628    2       69
3      ``sram_register_clock5078``                           sg13g2_buf_8      158   0.002       0.159       0.789    1       10
4      ``sram_register_clock5077``                           sg13g2_buf_8      35    0.001       0.099       0.888    1       20
5      ``sram_register_clock5076``                           sg13g2_buf_8      31    0.002       0.095       0.985    1       9
6      ``sram_register_clock5075``                           sg13g2_buf_8      29    0.001       0.099       1.086    1       12
7      ``clkbuf_0__00211_``                                  sg13g2_buf_16     35    0.001       0.134       1.221    6       1,031
8      ``clkbuf_3_1__f__00211_``                             sg13g2_buf_8      121   0.032       0.199       1.451    6       505
9      ``clkbuf_leaf_11__00211_``                            sg13g2_buf_1      116   0.011       0.205       1.667    4       42
10     ``u_pfb.u_coefficients.u_port_a.dout[12]$_DFF_PP0_``  sg13g2_sdfrbpq_1  132   0.001                   1.668
=====  ====================================================  ================  ====  ==========  ==========  =======  ======  =====


Cells by role
~~~~~~~~~~~~~

Each instance of the routed layout has exactly one role. Rules are tried in the order of the table, except that fill, decap, taps and macros are taken out first and ties and clock gates are found by master before the synthesis names are looked up in the synthesized netlist. Area is the LEF size in um2.

================================  ===================================================  ======  =========
role                              rule                                                 cells   area
================================  ===================================================  ======  =========
function logic from synthesis     synthesis name, master unchanged                     14,080  135,412.3
function logic resized by repair  synthesis name, other master of the same function    191     1,932.3
scan flip-flops                   synthesis name, plain flop swapped to its scan twin  3,280   208,447.3
clock gates                       Liberty clock gating cell                            5       154.2
clock tree buffers and inverters  name ``clkbuf_*``                                    899     7,974.3
SRAM clock buffers                name ``sram_clock_buf<n>``                           0       0.0
hold buffers                      name ``hold<n>``                                     245     2,349.6
setup repair buffers              name ``rebuffer<n>``                                 2,189   16,111.9
logic rebuilt by setup repair     name ``remap<n>``                                    71      704.0
slew repair buffers               name ``load_slew<n>``                                34      263.1
fanout repair buffers             name ``fanout<n>``                                   377     3,207.9
capacitance repair buffers        name ``max_cap<n>``                                  19      139.7
port buffers                      name ``input<n>``, ``output<n>`` or ``port_buf<n>``  144     2,090.2
antenna diodes at partition pins  antenna cell named ``block_antenna_<n>``             76      413.7
antenna diodes of antenna repair  antenna cell named ``ANTENNA_<n>``                   1       5.4
ties                              master ``sg13g2_tiehi`` or ``sg13g2_tielo``          724     5,254.5
unclassified                      none of the above                                    15      353.8
all counted cells                                                                      22,350  384,814.3
================================  ===================================================  ======  =========


Not counted in the cell area:

===========  ==================================  ======  =========
kind         rule                                cells   area
===========  ==================================  ======  =========
fill         LEF class CORE SPACER, not decap    26,958  242,030.1
decap        LEF class CORE SPACER, named decap  0       0.0
taps         LEF class CORE WELLTAP              0       0.0
SRAM macros  block with a memory Liberty         4       320,903.7
partitions   block without a memory Liberty      0       0.0
===========  ==================================  ======  =========


Sign-off's ``cell_area_um2`` is 384,814.2816 um2 and its ``placed_cells`` 22350. The counted cells above add up to 384,814.2816 um2 (-0.0000 um2) and 22350 cells, so sign-off counts every standard cell but fill, diodes and ties included, and leaves the macros out. The layout holds no decap or tap cell.

The walk of the clock trees and the name rules disagree on 15 cells, such as ``sram_register_clock5071``, ``sram_register_clock5072``, ``sram_register_clock5073``, ``sram_register_clock5074``, ``sram_register_clock5075``.

Changes to the synthesized cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scan area is that of each scan flop less its plain twin at the same drive. Resized logic is counted against its master in the synthesized netlist.

=============================================  =====  =========
change                                         cells  area
=============================================  =====  =========
flops swapped to scan flops                    3,280  +47,609.9
scan flops at another drive than in synthesis  88
logic sized up by repair                       185    +533.4
logic sized down by repair                     6      -18.1
synthesis buffers taken out                    402
other synthesis cells replaced by repair       257
=============================================  =====  =========

Top ``spol``, spol-route-15
---------------------------

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

Arrival of the rising edge at slow in ns from the clock port, midway between the early and late arrival, on sign-off's extraction. Skew is the latest less the earliest arrival. The last two columns give the mean and skew on the flow's own extraction.

========  ====================  =====  =====  =====  =====  =====  =========  =========
clock     pins                  count  min    mean   max    skew   flow mean  flow skew
========  ====================  =====  =====  =====  =====  =====  =========  =========
clk       registers             4908   1.705  1.865  2.125  0.419  1.978      0.467
clk       SRAM clock pins       17     0.779  0.972  1.174  0.395  1.055      0.428
clk       partition clock pins  4      0.784  0.842  0.899  0.115  0.875      0.113
ring_clk  registers             102    0.771  0.785  0.800  0.029  0.833      0.030
ring_clk  partition clock pins  4      1.046  1.092  1.138  0.092  1.140      0.089
========  ====================  =====  =====  =====  =====  =====  =========  =========


Sign-off reads ``clock_latency_ns`` 1.865 and ``clock_skew_ns`` 0.419 for this level, the registers on ``clk`` above within 2 ps.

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
clk       9       8        0          1      1189
clk       10      9        0          1      150
ring_clk  4       4        0          0      102
ring_clk  6       6        0          0                            4
========  ======  =======  =========  =====  =========  =========  ==============

The clock nets also carry 1 antenna diode.

Tree cells by master
~~~~~~~~~~~~~~~~~~~~

Every buffer, inverter and clock gate between a clock port and its sinks, the SRAM clock buffers included.

======  ==============  ====  ========
kind    master          clk   ring_clk
======  ==============  ====  ========
buffer  sg13g2_buf_1    1178  48
buffer  sg13g2_buf_2    47    1
buffer  sg13g2_buf_4    53
buffer  sg13g2_buf_8    134   12
buffer  sg13g2_buf_16   16    8
gate    sg13g2_slgcp_1  10
all                     1438  69
======  ==============  ====  ========

Clock wire by layer
~~~~~~~~~~~~~~~~~~~

Routed length in um of the nets from each clock port to its sinks, from the DEF.

========  ====  ======  ======  ======  ======  =========  =======
clock     nets  Metal2  Metal3  Metal4  Metal5  TopMetal1  all
========  ====  ======  ======  ======  ======  =========  =======
clk       1439  24,105  18,059  16,261  31,753  22,185     112,363
ring_clk  70    611     727     404     3,632   2,337      7,712
========  ====  ======  ======  ======  ======  =========  =======

Sinks per leaf driver
~~~~~~~~~~~~~~~~~~~~~

Leaf drivers are the tree cells that drive at least one sink, counted by the loads on their output net.

========  ======  =======
clock     fanout  drivers
========  ======  =======
clk       1       19
clk       2       43
clk       3       193
clk       4       398
clk       5       482
clk       6       42
ring_clk  1       4
ring_clk  2       36
ring_clk  3       10
========  ======  =======

Sinks by clock gate
~~~~~~~~~~~~~~~~~~~

Sinks grouped by the clock gate nearest above them. For a gate, the stages down to and including it and the arrival at its output are given in ns. Latency is the mean and the latest arrival at the sinks.

========  ================================================  =========  =====  ======  ====================  =====  ======
clock     gate                                              sinks      count  stages  gate stage / arrival  mean   latest
========  ================================================  =========  =====  ======  ====================  =====  ======
clk       none                                              registers  1789   7                             1.883  2.015
clk       ``g_band[0].u_accum.u_xx.u_gate.u_gate.u_cell``   SRAM pins  2      2       2 / 0.872             0.875  0.875
clk       ``g_band[0].u_accum.u_xx.u_gate.u_gate.u_cell``   registers  150    9       2 / 0.872             1.783  1.798
clk       ``g_band[0].u_accum.u_xyi.u_gate.u_gate.u_cell``  SRAM pins  2      2       2 / 0.876             0.879  0.879
clk       ``g_band[0].u_accum.u_xyi.u_gate.u_gate.u_cell``  registers  150    9       2 / 0.876             1.806  1.822
clk       ``g_band[0].u_accum.u_xyr.u_gate.u_gate.u_cell``  SRAM pins  2      2       2 / 0.894             0.897  0.897
clk       ``g_band[0].u_accum.u_xyr.u_gate.u_gate.u_cell``  registers  150    9       2 / 0.894             1.844  1.884
clk       ``g_band[0].u_accum.u_yy.u_gate.u_gate.u_cell``   SRAM pins  2      2       2 / 0.870             0.872  0.873
clk       ``g_band[0].u_accum.u_yy.u_gate.u_gate.u_cell``   registers  150    9       2 / 0.870             1.784  1.813
clk       ``g_band[1].u_accum.u_xx.u_gate.u_gate.u_cell``   SRAM pins  2      2       2 / 0.775             0.779  0.779
clk       ``g_band[1].u_accum.u_xx.u_gate.u_gate.u_cell``   registers  150    9       2 / 0.775             1.716  1.734
clk       ``g_band[1].u_accum.u_xyi.u_gate.u_gate.u_cell``  SRAM pins  2      3       3 / 1.170             1.174  1.174
clk       ``g_band[1].u_accum.u_xyi.u_gate.u_gate.u_cell``  registers  150    9       3 / 1.170             2.096  2.125
clk       ``g_band[1].u_accum.u_xyr.u_gate.u_gate.u_cell``  SRAM pins  2      3       3 / 1.138             1.143  1.143
clk       ``g_band[1].u_accum.u_xyr.u_gate.u_gate.u_cell``  registers  150    9       3 / 1.138             2.043  2.070
clk       ``g_band[1].u_accum.u_yy.u_gate.u_gate.u_cell``   SRAM pins  2      3       3 / 1.108             1.112  1.112
clk       ``g_band[1].u_accum.u_yy.u_gate.u_gate.u_cell``   registers  150    10      3 / 1.108             2.032  2.048
clk       ``u_calib.u_gate.u_cell``                         registers  1780   7       2 / 0.689             1.827  1.899
clk       ``u_calib.u_leak.u_gate.u_gate.u_cell``           SRAM pins  1      3       3 / 1.060             1.062  1.062
clk       ``u_calib.u_leak.u_gate.u_gate.u_cell``           registers  139    9       3 / 1.060             1.924  1.961
ring_clk  none                                              registers  102    4                             0.785  0.800
========  ================================================  =========  =====  ======  ====================  =====  ======

Path to the latest register
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``g_band[1].u_accum.u_xyi.u_port_b.addr_q[5]$_DFF_PP0_`` is the register on ``clk`` with the latest arrival, 2.125 ns, behind 8 buffers, 0 inverters and 1 clock gate. Of that, 1.880 ns is in the cells and 0.245 ns in the wires between them, and 2 stages of the 9 drive a single load. The clock gate ``g_band[1].u_accum.u_xyi.u_gate.u_gate.u_cell`` is stage 3 and its output is reached at 1.170 ns. The subtree below it adds 6 stages and 0.955 ns. Slew is at the cell's input in ps, delays and arrival are in ns, and the wire is the routed length in um of the net that the cell drives.

=====  ========================================================  ================  ====  ==========  ==========  =======  ======  =====
stage  cell                                                      master            slew  wire delay  cell delay  arrival  fanout  wire
=====  ========================================================  ================  ====  ==========  ==========  =======  ======  =====
0      ``clk``                                                   port                                            0.000    2       609
1      ``clkbuf_0_clk``                                          sg13g2_buf_16     186   0.142       0.240       0.382    8       3,002
2      ``clkbuf_1_0__f_clk``                                     sg13g2_buf_8      198   0.041       0.306       0.730    6       1,587
3      ``g_band[1].u_accum.u_xyi.u_gate.u_gate.u_cell``          sg13g2_slgcp_1    234   0.039       0.401       1.170    3       201
4      ``sram_register_clock13142``                              sg13g2_buf_8      299   0.005       0.208       1.382    1       8
5      ``sram_register_clock13141``                              sg13g2_buf_8      43    0.000       0.107       1.490    1       12
6      ``clkbuf_0__00847_``                                      sg13g2_buf_16     36    0.001       0.124       1.615    7       662
7      ``clkbuf_3_0_0__00847_``                                  sg13g2_buf_2      71    0.011       0.142       1.768    2       49
8      ``clkbuf_4_1__f__00847_``                                 sg13g2_buf_2      58    0.001       0.179       1.947    5       120
9      ``clkbuf_leaf_9__00847_``                                 sg13g2_buf_1      116   0.003       0.174       2.124    3       24
10     ``g_band[1].u_accum.u_xyi.u_port_b.addr_q[5]$_DFF_PP0_``  sg13g2_sdfrbpq_1  92    0.001                   2.125
=====  ========================================================  ================  ====  ==========  ==========  =======  ======  =====


Cells by role
~~~~~~~~~~~~~

Each instance of the routed layout has exactly one role. Rules are tried in the order of the table, except that fill, decap, taps and macros are taken out first and ties and clock gates are found by master before the synthesis names are looked up in the synthesized netlist. Area is the LEF size in um2.

================================  ===================================================  ======  =========
role                              rule                                                 cells   area
================================  ===================================================  ======  =========
function logic from synthesis     synthesis name, master unchanged                     26,395  250,354.5
function logic resized by repair  synthesis name, other master of the same function    596     5,916.8
scan flip-flops                   synthesis name, plain flop swapped to its scan twin  5,010   318,828.2
clock gates                       Liberty clock gating cell                            10      308.4
clock tree buffers and inverters  name ``clkbuf_*``                                    1,453   13,335.8
SRAM clock buffers                name ``sram_clock_buf<n>``                           0       0.0
hold buffers                      name ``hold<n>``                                     214     2,228.1
setup repair buffers              name ``rebuffer<n>``                                 5,046   35,941.4
logic rebuilt by setup repair     name ``remap<n>``                                    245     2,382.3
slew repair buffers               name ``load_slew<n>``                                78      769.3
fanout repair buffers             name ``fanout<n>``                                   463     3,472.8
capacitance repair buffers        name ``max_cap<n>``                                  38      321.1
port buffers                      name ``input<n>``, ``output<n>`` or ``port_buf<n>``  212     3,077.2
antenna diodes at partition pins  antenna cell named ``block_antenna_<n>``             109     593.3
antenna diodes of antenna repair  antenna cell named ``ANTENNA_<n>``                   4       21.8
ties                              master ``sg13g2_tiehi`` or ``sg13g2_tielo``          1,985   14,406.3
unclassified                      none of the above                                    45      1,313.6
all counted cells                                                                      41,903  653,271.1
================================  ===================================================  ======  =========


Not counted in the cell area:

===========  ==================================  ======  ===========
kind         rule                                cells   area
===========  ==================================  ======  ===========
fill         LEF class CORE SPACER, not decap    25,241  165,897.8
decap        LEF class CORE SPACER, named decap  0       0.0
taps         LEF class CORE WELLTAP              0       0.0
SRAM macros  block with a memory Liberty         9       1,355,303.5
partitions   block without a memory Liberty      4       4,044,624.2
===========  ==================================  ======  ===========


Sign-off's ``cell_area_um2`` is 653,271.0912 um2 and its ``placed_cells`` 41903. The counted cells above add up to 653,271.0912 um2 (-0.0000 um2) and 41903 cells, so sign-off counts every standard cell but fill, diodes and ties included, and leaves the macros out. The layout holds no decap or tap cell.

The walk of the clock trees and the name rules disagree on 44 cells, such as ``clk_column_1713116``, ``clk_column_2813117``, ``clk_columns13118``, ``clk_trunk_113120``, ``clk_trunk_213119``.

Changes to the synthesized cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scan area is that of each scan flop less its plain twin at the same drive. Resized logic is counted against its master in the synthesized netlist.

=============================================  =====  =========
change                                         cells  area
=============================================  =====  =========
flops swapped to scan flops                    5,010  +72,721.2
scan flops at another drive than in synthesis  373
logic sized up by repair                       503    +1,509.6
logic sized down by repair                     93     -237.7
synthesis buffers taken out                    1,309
other synthesis cells replaced by repair       576
=============================================  =====  =========

Power
-----

Sign-off gives the top ``power_mw`` 82.04 mW (82.04 mW on the run test=workload, mode func, corner typ_1p20V_25C). It is the sum of the top's own standard cells, 16.82 mW, its 9 SRAMs, 0.066 mW, and 4 times the partition's ``power_mw`` of 16.29 mW from the partition's own sign-off run. The partitions carry no power in the top's instance table, and are counted instead as that figure, which comes from the partition's own testbench workload of 155 us and not from the top's of 970 us. ``macro_power_mw`` (65.22 mW) is the SRAMs and the 4 partition runs together, 65.16 mW of it being the partitions, so the top's ``clock_power_mw`` (3.68 mW), ``sequential_power_mw`` (10.96 mW) and ``combinational_power_mw`` (2.18 mW) are the top's own cells alone. Each partition run includes its four SRAMs, 1.87 mW of the 16.29 mW, and its clock power of 2.12 mW.

The top's SRAM clock pins toggle at 2.3% of the rate of ``clk`` on the top's workload, against 28.7% for the partition's on its own, which is why the top's SRAMs weigh so little.

Sign-off's notes on the top's power check: "activity comes from a run without cell delays, so glitch power is left out"; "each chan counts with the 16.29 mW of its own run".

Not covered
-----------

The tables are at the slow corner alone. The top reads each partition through its Liberty view, so the
top's register figures leave out the partitions' own trees, which the partition's section gives once for
all four copies. Clock power is sign-off's figure for each level as a whole and is not split by tree,
gate or master.
