Clock trees and cells by role, chan-route-20 and spol-route-21
==============================================================

Written by ``scripts/clock_tables.py`` with ``make clock-tables RUN=spol-route-21 CHAN_RUN=chan-route-20`` from the routed layouts of chan-route-20 and spol-route-21 and their sign-off reports. The timing session of each level loads its final database, reads its constraints in the functional mode with the clocks propagated and reads the slow SPEF of sign-off's extraction, so every delay below is at the slow corner with the routed parasitics and the 5% derate, and the registers' arrival agrees with sign-off's clock figures. A second session on the flow's own slow SPEF gives the mean and skew beside them. Wire lengths come from each level's DEF, whose signal wire on every layer agrees with sign-off's figures within 1 um. The DEFs are those that the sign-off reports name (SHA-256 ``chan`` 4a1b339073d2, ``spol`` e099cd76b1a6).

Summary
-------

======================================  ===================  ===================
figure                                  chan, chan-route-20  spol, spol-route-21
======================================  ===================  ===================
registers on ``clk``                    3,187                4,908
mean arrival at them, ns                1.472                2.058
skew between them, ns                   0.450                0.315
most stages from ``clk`` to a register  10                   11
clock tree buffers and inverters        820                  1,600
routed wire of ``clk``, um              63,342               121,454
hold buffers                            196                  98
setup, slew and fanout repair cells     1,921                4,750
cell area, um2                          385,631              658,533
======================================  ===================  ===================

Partition ``chan``, chan-route-20
---------------------------------

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

Arrival of the rising edge at slow in ns from the clock port, midway between the early and late arrival, on sign-off's extraction. Skew is the latest less the earliest arrival. The last two columns give the mean and skew on the flow's own extraction.

========  ===============  =====  =====  =====  =====  =====  =========  =========
clock     pins             count  min    mean   max    skew   flow mean  flow skew
========  ===============  =====  =====  =====  =====  =====  =========  =========
clk       registers        3187   1.369  1.472  1.819  0.450  1.483      0.440
clk       SRAM clock pins  7      0.615  0.628  0.649  0.033  0.627      0.034
ring_clk  registers        93     0.686  0.725  0.777  0.091  0.729      0.089
========  ===============  =====  =====  =====  =====  =====  =========  =========


Sign-off reads ``clock_latency_ns`` 1.472 and ``clock_skew_ns`` 0.450 for this level, the registers on ``clk`` above within 2 ps.

Stages from the port
~~~~~~~~~~~~~~~~~~~~

Sinks by the number of buffers, inverters and clock gates between them and the clock port.

========  ======  =======  =========  =====  =========  =========  ==============
clock     stages  buffers  inverters  gates  registers  SRAM pins  partition pins
========  ======  =======  =========  =====  =========  =========  ==============
clk       2       1        0          1                 7
clk       7       6        0          1      2622
clk       7       7        0          0      124
clk       8       7        0          1      2
clk       8       8        0          0      39
clk       10      9        0          1      400
ring_clk  4       4        0          0      93
========  ======  =======  =========  =====  =========  =========  ==============

The clock nets also carry 2 antenna diodes.

Tree cells by master
~~~~~~~~~~~~~~~~~~~~

Every buffer, inverter and clock gate between a clock port and its sinks, the SRAM clock buffers included.

======  ==============  ===  ========
kind    master          clk  ring_clk
======  ==============  ===  ========
buffer  sg13g2_buf_1    652  25
buffer  sg13g2_buf_2    18
buffer  sg13g2_buf_4    72   2
buffer  sg13g2_buf_8    56   7
buffer  sg13g2_buf_16   6    1
gate    sg13g2_slgcp_1  17
all                     821  35
======  ==============  ===  ========

Clock wire by layer
~~~~~~~~~~~~~~~~~~~

Routed length in um of the nets from each clock port to its sinks, from the DEF.

========  ====  ======  ======  ======  ======  ======
clock     nets  Metal2  Metal3  Metal4  Metal5  all
========  ====  ======  ======  ======  ======  ======
clk       822   16,161  14,532  13,102  19,548  63,342
ring_clk  36    404     377     1,783   1,928   4,492
========  ====  ======  ======  ======  ======  ======

Sinks per leaf driver
~~~~~~~~~~~~~~~~~~~~~

Leaf drivers are the tree cells that drive at least one sink, counted by the loads on their output net.

========  ======  =======
clock     fanout  drivers
========  ======  =======
clk       1       20
clk       2       78
clk       3       74
clk       4       34
clk       5       81
clk       6       324
clk       7       45
ring_clk  1       4
ring_clk  2       1
ring_clk  3       4
ring_clk  4       6
ring_clk  5       9
ring_clk  6       1
========  ======  =======

Sinks by clock gate
~~~~~~~~~~~~~~~~~~~

Sinks grouped by the clock gate nearest above them. For a gate, the stages down to and including it and the arrival at its output are given in ns. Latency is the mean and the latest arrival at the sinks.

========  =================================================================  =========  =====  ======  ====================  =====  ======
clock     gate                                                               sinks      count  stages  gate stage / arrival  mean   latest
========  =================================================================  =========  =====  ======  ====================  =====  ======
clk       none                                                               registers  163    7 to 8                        1.421  1.449
clk       ``clockgate$_1``                                                   registers  5      7       7 / 1.410             1.410  1.411
clk       ``clockgate$_10``                                                  registers  3      7 to 8  6 / 1.220             1.442  1.455
clk       ``clockgate$_11``                                                  registers  5      7       7 / 1.483             1.484  1.484
clk       ``clockgate$_12``                                                  registers  4      7       7 / 1.460             1.460  1.460
clk       ``clockgate$_2``                                                   registers  5      7       7 / 1.418             1.419  1.419
clk       ``clockgate$_3``                                                   registers  5      7       7 / 1.462             1.463  1.463
clk       ``clockgate$_4``                                                   registers  5      7       7 / 1.470             1.471  1.471
clk       ``clockgate$_5``                                                   registers  5      7       7 / 1.455             1.456  1.456
clk       ``clockgate$_6``                                                   registers  4      7       7 / 1.438             1.439  1.439
clk       ``clockgate$_7``                                                   registers  4      7       7 / 1.440             1.440  1.440
clk       ``clockgate$_8``                                                   registers  4      7       7 / 1.411             1.411  1.411
clk       ``clockgate$_9``                                                   registers  4      7       7 / 1.423             1.424  1.424
clk       ``u_dp_gate.u_cell``                                               registers  2571   7       2 / 0.523             1.440  1.556
clk       ``u_fft.g_stage[0].g_sram.u_delay.u_memory.u_gate.u_gate.u_cell``  SRAM pins  2      2       2 / 0.619             0.620  0.620
clk       ``u_fft.g_stage[0].g_sram.u_delay.u_memory.u_gate.u_gate.u_cell``  registers  110    10      2 / 0.619             1.677  1.721
clk       ``u_pfb.u_coefficients.u_gate.u_gate.u_cell``                      SRAM pins  1      2       2 / 0.614             0.615  0.615
clk       ``u_pfb.u_coefficients.u_gate.u_gate.u_cell``                      registers  106    10      2 / 0.614             1.707  1.819
clk       ``u_pfb.u_history_far.u_gate.u_gate.u_cell``                       SRAM pins  2      2       2 / 0.623             0.623  0.623
clk       ``u_pfb.u_history_far.u_gate.u_gate.u_cell``                       registers  68     10      2 / 0.623             1.648  1.688
clk       ``u_pfb.u_history_near.u_gate.u_gate.u_cell``                      SRAM pins  2      2       2 / 0.647             0.648  0.649
clk       ``u_pfb.u_history_near.u_gate.u_gate.u_cell``                      registers  116    10      2 / 0.647             1.757  1.794
ring_clk  none                                                               registers  93     4                             0.725  0.777
========  =================================================================  =========  =====  ======  ====================  =====  ======

Path to the latest register
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``u_pfb.u_coefficients.u_port_a.dout[10]$_DFF_PN0_`` is the register on ``clk`` with the latest arrival, 1.819 ns, behind 9 buffers, 0 inverters and 1 clock gate. Of that, 1.561 ns is in the cells and 0.258 ns in the wires between them, and 6 stages of the 10 drive a single load. The clock gate ``u_pfb.u_coefficients.u_gate.u_gate.u_cell`` is stage 2 and its output is reached at 0.614 ns. The subtree below it adds 8 stages and 1.205 ns. Slew is at the cell's input in ps, delays and arrival are in ns, and the wire is the routed length in um of the net that the cell drives.

=====  ====================================================  ================  ====  ==========  ==========  =======  ======  =====
stage  cell                                                  master            slew  wire delay  cell delay  arrival  fanout  wire
=====  ====================================================  ================  ====  ==========  ==========  =======  ======  =====
0      ``clk``                                               port                                            0.000    2       344
1      ``clkbuf_0_clk``                                      sg13g2_buf_16     111   0.076       0.163       0.239    6       1,766
2      ``u_pfb.u_coefficients.u_gate.u_gate.u_cell``         sg13g2_slgcp_1    262   0.120       0.255       0.614    2       26
3      ``sram_register_head3673``                            sg13g2_buf_4      94    0.001       0.155       0.770    1       2
4      ``sram_register_clock3682``                           sg13g2_buf_1      34    0.000       0.153       0.923    1       53
5      ``sram_register_clock3681``                           sg13g2_buf_8      117   0.002       0.142       1.067    1       8
6      ``sram_register_clock3680``                           sg13g2_buf_8      32    0.001       0.101       1.169    1       6
7      ``clkbuf_0__00211_``                                  sg13g2_buf_16     34    0.001       0.121       1.291    7       494
8      ``clkbuf_3_0_0__00211_``                              sg13g2_buf_8      70    0.014       0.157       1.461    1       400
9      ``clkbuf_4_0__f__00211_``                             sg13g2_buf_8      96    0.019       0.176       1.655    4       504
10     ``clkbuf_leaf_3__00211_``                             sg13g2_buf_1      109   0.024       0.139       1.819    1       14
11     ``u_pfb.u_coefficients.u_port_a.dout[10]$_DFF_PN0_``  sg13g2_sdfrbpq_2  50    0.000                   1.819
=====  ====================================================  ================  ====  ==========  ==========  =======  ======  =====


Cells by role
~~~~~~~~~~~~~

Each instance of the routed layout has exactly one role. Rules are tried in the order of the table, except that fill, decap, taps and macros are taken out first and ties and clock gates are found by master before the synthesis names are looked up in the synthesized netlist. Area is the LEF size in um2.

================================  ===================================================  ======  =========
role                              rule                                                 cells   area
================================  ===================================================  ======  =========
function logic from synthesis     synthesis name, master unchanged                     14,000  134,550.5
function logic resized by repair  synthesis name, other master of the same function    171     1,789.0
scan flip-flops                   synthesis name, plain flop swapped to its scan twin  3,280   208,467.3
clock gates                       Liberty clock gating cell                            17      524.4
clock tree buffers and inverters  name ``clkbuf_*``                                    820     7,586.0
SRAM clock buffers                name ``sram_clock_buf<n>``                           0       0.0
hold buffers                      name ``hold<n>``                                     196     1,879.7
setup repair buffers              name ``rebuffer<n>``                                 1,579   12,049.4
logic rebuilt by setup repair     name ``remap<n>``                                    71      624.2
slew repair buffers               name ``load_slew<n>``                                25      196.0
fanout repair buffers             name ``fanout<n>``                                   227     1,841.6
capacitance repair buffers        name ``max_cap<n>``                                  19      143.3
port buffers                      name ``input<n>``, ``output<n>`` or ``port_buf<n>``  144     2,090.2
antenna diodes at partition pins  antenna cell named ``block_antenna_<n>``             76      413.7
antenna diodes of antenna repair  antenna cell named ``ANTENNA_<n>``                   1       5.4
ties                              master ``sg13g2_tiehi`` or ``sg13g2_tielo``          724     5,254.5
unclassified                      none of the above                                    488     8,215.6
all counted cells                                                                      21,838  385,630.8
================================  ===================================================  ======  =========


Not counted in the cell area:

===========  ==================================  ======  =========
kind         rule                                cells   area
===========  ==================================  ======  =========
fill         LEF class CORE SPACER, not decap    25,273  224,639.0
decap        LEF class CORE SPACER, named decap  0       0.0
taps         LEF class CORE WELLTAP              0       0.0
SRAM macros  block with a memory Liberty         4       320,903.7
partitions   block without a memory Liberty      0       0.0
===========  ==================================  ======  =========


Sign-off's ``cell_area_um2`` is 385,630.7616 um2 and its ``placed_cells`` 21838. The counted cells above add up to 385,630.7616 um2 (-0.0000 um2) and 21838 cells, so sign-off counts every standard cell but fill, diodes and ties included, and leaves the macros out. The layout holds no decap or tap cell.

The walk of the clock trees and the name rules disagree on 19 cells, such as ``sram_register_clock3676``, ``sram_register_clock3677``, ``sram_register_clock3678``, ``sram_register_clock3679``, ``sram_register_clock3680``.

Changes to the synthesized cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scan area is that of each scan flop less its plain twin at the same drive. Resized logic is counted against its master in the synthesized netlist.

=============================================  =====  =========
change                                         cells  area
=============================================  =====  =========
flops swapped to scan flops                    3,280  +47,609.9
scan flops at another drive than in synthesis  100
logic sized up by repair                       167    +495.3
logic sized down by repair                     4      -9.1
synthesis buffers taken out                    423
other synthesis cells replaced by repair       215
=============================================  =====  =========

Top ``spol``, spol-route-21
---------------------------

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

Arrival of the rising edge at slow in ns from the clock port, midway between the early and late arrival, on sign-off's extraction. Skew is the latest less the earliest arrival. The last two columns give the mean and skew on the flow's own extraction.

========  ====================  =====  =====  =====  =====  =====  =========  =========
clock     pins                  count  min    mean   max    skew   flow mean  flow skew
========  ====================  =====  =====  =====  =====  =====  =========  =========
clk       registers             4908   1.883  2.058  2.198  0.315  2.136      0.322
clk       SRAM clock pins       17     0.880  0.920  0.949  0.069  0.976      0.104
clk       partition clock pins  4      0.924  0.974  1.026  0.102  0.986      0.097
ring_clk  registers             102    1.084  1.116  1.139  0.055  1.165      0.063
ring_clk  partition clock pins  4      0.965  1.005  1.045  0.079  1.031      0.075
========  ====================  =====  =====  =====  =====  =====  =========  =========


Sign-off reads ``clock_latency_ns`` 2.057 and ``clock_skew_ns`` 0.316 for this level, the registers on ``clk`` above within 2 ps.

Stages from the port
~~~~~~~~~~~~~~~~~~~~

Sinks by the number of buffers, inverters and clock gates between them and the clock port.

========  ======  =======  =========  =====  =========  =========  ==============
clock     stages  buffers  inverters  gates  registers  SRAM pins  partition pins
========  ======  =======  =========  =====  =========  =========  ==============
clk       3       2        0          1                 17
clk       5       5        0          0                            4
clk       9       8        0          1      300
clk       9       9        0          0      1244
clk       10      9        0          1      2519
clk       10      10       0          0      545
clk       11      10       0          1      300
ring_clk  6       6        0          0      102                   4
========  ======  =======  =========  =====  =========  =========  ==============

The clock nets also carry no antenna diode.

Tree cells by master
~~~~~~~~~~~~~~~~~~~~

Every buffer, inverter and clock gate between a clock port and its sinks, the SRAM clock buffers included.

======  ==============  ====  ========
kind    master          clk   ring_clk
======  ==============  ====  ========
buffer  sg13g2_buf_1    1318  29
buffer  sg13g2_buf_2    137
buffer  sg13g2_buf_4    55
buffer  sg13g2_buf_8    75    7
buffer  sg13g2_buf_16   23    11
gate    sg13g2_slgcp_1  10
all                     1618  47
======  ==============  ====  ========

Clock wire by layer
~~~~~~~~~~~~~~~~~~~

Routed length in um of the nets from each clock port to its sinks, from the DEF.

========  ====  ======  ======  ======  ======  =========  =======
clock     nets  Metal2  Metal3  Metal4  Metal5  TopMetal1  all
========  ====  ======  ======  ======  ======  =========  =======
clk       1619  25,249  20,893  16,028  35,989  23,296     121,454
ring_clk  48    518     462     500     4,780   2,718      8,978
========  ====  ======  ======  ======  ======  =========  =======

Sinks per leaf driver
~~~~~~~~~~~~~~~~~~~~~

Leaf drivers are the tree cells that drive at least one sink, counted by the loads on their output net.

========  ======  =======
clock     fanout  drivers
========  ======  =======
clk       1       25
clk       2       84
clk       3       323
clk       4       629
clk       5       246
clk       6       5
ring_clk  1       1
ring_clk  2       4
ring_clk  3       9
ring_clk  4       15
ring_clk  5       2
========  ======  =======

Sinks by clock gate
~~~~~~~~~~~~~~~~~~~

Sinks grouped by the clock gate nearest above them. For a gate, the stages down to and including it and the arrival at its output are given in ns. Latency is the mean and the latest arrival at the sinks.

========  ================================================  =========  =====  =======  ====================  =====  ======
clock     gate                                              sinks      count  stages   gate stage / arrival  mean   latest
========  ================================================  =========  =====  =======  ====================  =====  ======
clk       none                                              registers  1789   9 to 10                        2.044  2.130
clk       ``g_band[0].u_accum.u_xx.u_gate.u_gate.u_cell``   SRAM pins  2      3        3 / 0.908             0.910  0.910
clk       ``g_band[0].u_accum.u_xx.u_gate.u_gate.u_cell``   registers  150    9        3 / 0.908             1.971  1.993
clk       ``g_band[0].u_accum.u_xyi.u_gate.u_gate.u_cell``  SRAM pins  2      3        3 / 0.878             0.880  0.880
clk       ``g_band[0].u_accum.u_xyi.u_gate.u_gate.u_cell``  registers  150    11       3 / 0.878             1.971  2.000
clk       ``g_band[0].u_accum.u_xyr.u_gate.u_gate.u_cell``  SRAM pins  2      3        3 / 0.899             0.901  0.901
clk       ``g_band[0].u_accum.u_xyr.u_gate.u_gate.u_cell``  registers  150    11       3 / 0.899             1.942  1.961
clk       ``g_band[0].u_accum.u_yy.u_gate.u_gate.u_cell``   SRAM pins  2      3        3 / 0.901             0.903  0.903
clk       ``g_band[0].u_accum.u_yy.u_gate.u_gate.u_cell``   registers  150    10       3 / 0.901             1.969  2.005
clk       ``g_band[1].u_accum.u_xx.u_gate.u_gate.u_cell``   SRAM pins  2      3        3 / 0.936             0.938  0.938
clk       ``g_band[1].u_accum.u_xx.u_gate.u_gate.u_cell``   registers  150    10       3 / 0.936             2.009  2.032
clk       ``g_band[1].u_accum.u_xyi.u_gate.u_gate.u_cell``  SRAM pins  2      3        3 / 0.946             0.949  0.949
clk       ``g_band[1].u_accum.u_xyi.u_gate.u_gate.u_cell``  registers  150    10       3 / 0.946             1.977  2.000
clk       ``g_band[1].u_accum.u_xyr.u_gate.u_gate.u_cell``  SRAM pins  2      3        3 / 0.941             0.943  0.943
clk       ``g_band[1].u_accum.u_xyr.u_gate.u_gate.u_cell``  registers  150    10       3 / 0.941             2.010  2.057
clk       ``g_band[1].u_accum.u_yy.u_gate.u_gate.u_cell``   SRAM pins  2      3        3 / 0.939             0.941  0.941
clk       ``g_band[1].u_accum.u_yy.u_gate.u_gate.u_cell``   registers  150    9        3 / 0.939             2.077  2.098
clk       ``u_calib.u_gate.u_cell``                         registers  1780   10       5 / 1.057             2.123  2.198
clk       ``u_calib.u_leak.u_gate.u_gate.u_cell``           SRAM pins  1      3        3 / 0.916             0.917  0.917
clk       ``u_calib.u_leak.u_gate.u_gate.u_cell``           registers  139    10       3 / 0.916             1.982  2.008
ring_clk  none                                              registers  102    6                              1.116  1.139
========  ================================================  =========  =====  =======  ====================  =====  ======

Path to the latest register
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``u_calib.diff_mantissa[12]$_DFF_PN0_`` is the register on ``clk`` with the latest arrival, 2.198 ns, behind 9 buffers, 0 inverters and 1 clock gate. Of that, 1.921 ns is in the cells and 0.277 ns in the wires between them, and 4 stages of the 10 drive a single load. The clock gate ``u_calib.u_gate.u_cell`` is stage 5 and its output is reached at 1.057 ns. The subtree below it adds 5 stages and 1.141 ns. Slew is at the cell's input in ps, delays and arrival are in ns, and the wire is the routed length in um of the net that the cell drives.

=====  =======================================  ================  ====  ==========  ==========  =======  ======  =====
stage  cell                                     master            slew  wire delay  cell delay  arrival  fanout  wire
=====  =======================================  ================  ====  ==========  ==========  =======  ======  =====
0      ``clk``                                  port                                            0.000    3       661
1      ``clkbuf_0_clk``                         sg13g2_buf_16     234   0.178       0.186       0.363    1       21
2      ``clock_balance12060``                   sg13g2_buf_16     40    0.002       0.100       0.466    1       21
3      ``clock_balance12059``                   sg13g2_buf_16     30    0.002       0.094       0.561    1       3
4      ``clock_balance12058``                   sg13g2_buf_16     28    0.001       0.185       0.747    5       2,799
5      ``u_calib.u_gate.u_cell``                sg13g2_slgcp_1    202   0.034       0.275       1.057    1       22
6      ``clkbuf_0__00846_``                     sg13g2_buf_16     140   0.002       0.188       1.246    3       1,031
7      ``clkbuf_2_2_0__00846_``                 sg13g2_buf_8      98    0.021       0.203       1.470    4       715
8      ``clkbuf_3_6_0__00846_``                 sg13g2_buf_8      134   0.014       0.209       1.693    7       747
9      ``clkbuf_6_36__f__00846_``               sg13g2_buf_4      121   0.016       0.269       1.977    5       473
10     ``clkbuf_leaf_237__00846_``              sg13g2_buf_1      158   0.007       0.213       2.197    3       48
11     ``u_calib.diff_mantissa[12]$_DFF_PN0_``  sg13g2_sdfrbpq_1  123   0.001                   2.198
=====  =======================================  ================  ====  ==========  ==========  =======  ======  =====


Cells by role
~~~~~~~~~~~~~

Each instance of the routed layout has exactly one role. Rules are tried in the order of the table, except that fill, decap, taps and macros are taken out first and ties and clock gates are found by master before the synthesis names are looked up in the synthesized netlist. Area is the LEF size in um2.

================================  ===================================================  ======  =========
role                              rule                                                 cells   area
================================  ===================================================  ======  =========
function logic from synthesis     synthesis name, master unchanged                     26,060  248,373.2
function logic resized by repair  synthesis name, other master of the same function    824     8,237.4
scan flip-flops                   synthesis name, plain flop swapped to its scan twin  5,010   319,138.4
clock gates                       Liberty clock gating cell                            10      308.4
clock tree buffers and inverters  name ``clkbuf_*``                                    1,600   13,704.2
SRAM clock buffers                name ``sram_clock_buf<n>``                           0       0.0
hold buffers                      name ``hold<n>``                                     98      1,302.7
setup repair buffers              name ``rebuffer<n>``                                 4,001   29,269.9
logic rebuilt by setup repair     name ``remap<n>``                                    322     3,182.5
slew repair buffers               name ``load_slew<n>``                                12      94.3
fanout repair buffers             name ``fanout<n>``                                   398     3,015.5
capacitance repair buffers        name ``max_cap<n>``                                  17      141.5
port buffers                      name ``input<n>``, ``output<n>`` or ``port_buf<n>``  212     3,077.2
antenna diodes at partition pins  antenna cell named ``block_antenna_<n>``             109     593.3
antenna diodes of antenna repair  antenna cell named ``ANTENNA_<n>``                   2       10.9
ties                              master ``sg13g2_tiehi`` or ``sg13g2_tielo``          1,985   14,406.3
unclassified                      none of the above                                    778     13,676.9
all counted cells                                                                      41,438  658,532.9
================================  ===================================================  ======  =========


Not counted in the cell area:

===========  ==================================  ======  ===========
kind         rule                                cells   area
===========  ==================================  ======  ===========
fill         LEF class CORE SPACER, not decap    33,130  234,072.1
decap        LEF class CORE SPACER, named decap  0       0.0
taps         LEF class CORE WELLTAP              0       0.0
SRAM macros  block with a memory Liberty         9       1,355,303.5
partitions   block without a memory Liberty      4       3,977,310.0
===========  ==================================  ======  ===========


Sign-off's ``cell_area_um2`` is 658,532.8512 um2 and its ``placed_cells`` 41438. The counted cells above add up to 658,532.8512 um2 (-0.0000 um2) and 41438 cells, so sign-off counts every standard cell but fill, diodes and ties included, and leaves the macros out. The layout holds no decap or tap cell.

The walk of the clock trees and the name rules disagree on 55 cells, such as ``clk_column_1712028``, ``clk_column_2812029``, ``clk_columns12030``, ``clk_trunk_112033``, ``clk_trunk_212032``.

Changes to the synthesized cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scan area is that of each scan flop less its plain twin at the same drive. Resized logic is counted against its master in the synthesized netlist.

=============================================  =====  =========
change                                         cells  area
=============================================  =====  =========
flops swapped to scan flops                    5,010  +72,721.2
scan flops at another drive than in synthesis  542
logic sized up by repair                       737    +2,186.4
logic sized down by repair                     87     -226.8
synthesis buffers taken out                    1,354
other synthesis cells replaced by repair       613
=============================================  =====  =========

Power
-----

Sign-off gives the top ``power_mw`` 80.62 mW (80.62 mW on the run test=workload, mode func, corner typ_1p20V_25C). It is the sum of the top's own standard cells, 16.83 mW, its 9 SRAMs, 0.066 mW, and 4 times the partition's ``power_mw`` of 15.93 mW from the partition's own sign-off run. The partitions carry no power in the top's instance table, and are counted instead as that figure, which comes from the partition's own testbench workload of 155 us and not from the top's of 970 us. ``macro_power_mw`` (63.79 mW) is the SRAMs and the 4 partition runs together, 63.72 mW of it being the partitions, so the top's ``clock_power_mw`` (3.91 mW), ``sequential_power_mw`` (11.03 mW) and ``combinational_power_mw`` (1.89 mW) are the top's own cells alone. Each partition run includes its four SRAMs, 1.87 mW of the 15.93 mW, and its clock power of 2.01 mW.

The top's SRAM clock pins toggle at 2.3% of the rate of ``clk`` on the top's workload, against 28.7% for the partition's on its own, which is why the top's SRAMs weigh so little.

Sign-off's notes on the top's power check: "activity comes from a run without cell delays, so glitch power is left out"; "each chan counts with the 15.93 mW of its own run".

Not covered
-----------

The tables are at the slow corner alone. The top reads each partition through its Liberty view, so the
top's register figures leave out the partitions' own trees, which the partition's section gives once for
all four copies. Clock power is sign-off's figure for each level as a whole and is not split by tree,
gate or master.
