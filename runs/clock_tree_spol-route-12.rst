Clock trees and cells by role, chan-route-11 and spol-route-12
==============================================================

Written by ``scripts/clock_tables.py`` with ``make clock-tables RUN=spol-route-12 CHAN_RUN=chan-route-11`` from the routed layouts of chan-route-11 and spol-route-12 and their sign-off reports. The timing session of each level loads its final database, reads its constraints in the functional mode with the clocks propagated and reads the slow SPEF of sign-off's extraction, so every delay below is at the slow corner with the routed parasitics and the 5% derate, and the registers' arrival agrees with sign-off's clock figures. A second session on the flow's own slow SPEF gives the mean and skew beside them. Wire lengths come from each level's DEF, whose signal wire on every layer agrees with sign-off's figures within 1 um. The DEFs are those that the sign-off reports name (SHA-256 ``chan`` 97d6e1b2265a, ``spol`` b680a6aa25ae).

Summary
-------

======================================  ===================  ===================
figure                                  chan, chan-route-11  spol, spol-route-12
======================================  ===================  ===================
registers on ``clk``                    3,187                4,908
mean arrival at them, ns                1.672                3.611
skew between them, ns                   0.571                0.941
most stages from ``clk`` to a register  22                   22
clock tree buffers and inverters        800                  1,060
routed wire of ``clk``, um              67,757               120,649
hold buffers                            702                  3,247
setup, slew and fanout repair cells     2,577                6,896
cell area, um2                          396,849              703,033
======================================  ===================  ===================

Partition ``chan``, chan-route-11
---------------------------------

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

Arrival of the rising edge at slow in ns from the clock port, midway between the early and late arrival, on sign-off's extraction. Skew is the latest less the earliest arrival. The last two columns give the mean and skew on the flow's own extraction.

========  ===============  =====  =====  =====  =====  =====  =========  =========
clock     pins             count  min    mean   max    skew   flow mean  flow skew
========  ===============  =====  =====  =====  =====  =====  =========  =========
clk       registers        3187   1.579  1.672  2.150  0.571  1.688      0.584
clk       SRAM clock pins  7      1.420  1.536  1.599  0.180  1.546      0.181
ring_clk  registers        93     0.938  0.953  0.964  0.026  0.958      0.026
========  ===============  =====  =====  =====  =====  =====  =========  =========


Sign-off reads ``clock_latency_ns`` 1.672 and ``clock_skew_ns`` 0.572 for this level, the registers on ``clk`` above within 2 ps.

Stages from the port
~~~~~~~~~~~~~~~~~~~~

Sinks by the number of buffers, inverters and clock gates between them and the clock port.

========  ======  =======  =========  =====  =========  =========  ==============
clock     stages  buffers  inverters  gates  registers  SRAM pins  partition pins
========  ======  =======  =========  =====  =========  =========  ==============
clk       13      4        8          1                 1
clk       14      5        8          1                 2
clk       15      6        8          1                 4
clk       16      8        8          0      45
clk       16      10       6          0      2
clk       17      9        8          0      169
clk       18      5        12         1      178
clk       19      4        14         1      135
clk       20      3        16         1      87
clk       21      0        20         1      77
clk       22      1        20         1      2494
ring_clk  9       5        4          0      93
========  ======  =======  =========  =====  =========  =========  ==============

The clock nets also carry 2 antenna diodes.

Tree cells by master
~~~~~~~~~~~~~~~~~~~~

Every buffer, inverter and clock gate between a clock port and its sinks, the SRAM clock buffers included.

========  ==============  ===  ========
kind      master          clk  ring_clk
========  ==============  ===  ========
buffer    sg13g2_buf_1    41   4
buffer    sg13g2_buf_2    31   1
buffer    sg13g2_buf_4    34   11
buffer    sg13g2_buf_8    18   1
buffer    sg13g2_buf_16   4    2
inverter  sg13g2_inv_1    37
inverter  sg13g2_inv_2    56   3
inverter  sg13g2_inv_4    432  21
inverter  sg13g2_inv_8    98   1
inverter  sg13g2_inv_16   8    1
gate      sg13g2_slgcp_1  5
all                       764  45
========  ==============  ===  ========

Clock wire by layer
~~~~~~~~~~~~~~~~~~~

Routed length in um of the nets from each clock port to its sinks, from the DEF.

========  ====  ======  ======  ======  ======  ======
clock     nets  Metal2  Metal3  Metal4  Metal5  all
========  ====  ======  ======  ======  ======  ======
clk       765   16,126  15,766  15,114  20,751  67,757
ring_clk  46    586     621     1,569   1,755   4,532
========  ====  ======  ======  ======  ======  ======

Sinks per leaf driver
~~~~~~~~~~~~~~~~~~~~~

Leaf drivers are the tree cells that drive at least one sink, counted by the loads on their output net.

========  ======  =======
clock     fanout  drivers
========  ======  =======
clk       1       9
clk       2       7
clk       3       5
clk       4       12
clk       5       5
clk       6       14
clk       7       41
clk       8       339
ring_clk  2       1
ring_clk  3       1
ring_clk  4       2
ring_clk  5       2
ring_clk  6       7
ring_clk  7       4
========  ======  =======

Sinks by clock gate
~~~~~~~~~~~~~~~~~~~

Sinks grouped by the clock gate nearest above them. For a gate, the stages down to and including it and the arrival at its output are given in ns. Latency is the mean and the latest arrival at the sinks.

========  =================================================================  =========  =====  ========  ====================  =====  ======
clock     gate                                                               sinks      count  stages    gate stage / arrival  mean   latest
========  =================================================================  =========  =====  ========  ====================  =====  ======
clk       none                                                               registers  216    16 to 17                        1.676  1.704
clk       ``u_dp_gate.u_cell``                                               registers  2571   21 to 22  9 / 0.617             1.627  1.849
clk       ``u_fft.g_stage[0].g_sram.u_delay.u_memory.u_gate.u_gate.u_cell``  SRAM pins  2      15        14 / 1.389            1.551  1.552
clk       ``u_fft.g_stage[0].g_sram.u_delay.u_memory.u_gate.u_gate.u_cell``  registers  110    18        14 / 1.389            1.815  1.831
clk       ``u_pfb.u_coefficients.u_gate.u_gate.u_cell``                      SRAM pins  1      13        12 / 1.205            1.420  1.420
clk       ``u_pfb.u_coefficients.u_gate.u_gate.u_cell``                      registers  106    19 to 20  12 / 1.205            2.079  2.150
clk       ``u_pfb.u_history_far.u_gate.u_gate.u_cell``                       SRAM pins  2      15        14 / 1.425            1.599  1.599
clk       ``u_pfb.u_history_far.u_gate.u_gate.u_cell``                       registers  68     18        14 / 1.425            1.915  1.925
clk       ``u_pfb.u_history_near.u_gate.u_gate.u_cell``                      SRAM pins  2      14        13 / 1.319            1.515  1.515
clk       ``u_pfb.u_history_near.u_gate.u_gate.u_cell``                      registers  116    19        13 / 1.319            2.002  2.051
ring_clk  none                                                               registers  93     9                               0.953  0.964
========  =================================================================  =========  =====  ========  ====================  =====  ======

Path to the latest register
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``u_pfb.u_coefficients.u_port_a.dout[6]$_DFF_PP0_`` is the register on ``clk`` with the latest arrival, 2.150 ns, behind 3 buffers, 16 inverters and 1 clock gate. Of that, 1.943 ns is in the cells and 0.207 ns in the wires between them, and 10 stages of the 20 drive a single load. The clock gate ``u_pfb.u_coefficients.u_gate.u_gate.u_cell`` is stage 12 and its output is reached at 1.205 ns. The subtree below it adds 8 stages and 0.946 ns. Slew is at the cell's input in ps, delays and arrival are in ns, and the wire is the routed length in um of the net that the cell drives.

=====  ===================================================  ================  ====  ==========  ==========  =======  ======  ====
stage  cell                                                 master            slew  wire delay  cell delay  arrival  fanout  wire
=====  ===================================================  ================  ====  ==========  ==========  =======  ======  ====
0      ``clk``                                              port                                            0.000    2       100
1      ``clkbuf_0_clk``                                     sg13g2_inv_8      75    0.044       0.064       0.108    1       125
2      ``clkbuf_1_0_0_clk``                                 sg13g2_inv_16     56    0.010       0.050       0.168    1       151
3      ``clkbuf_2_0_0_clk``                                 sg13g2_inv_16     44    0.009       0.050       0.227    3       549
4      ``clkbuf_3_2_0_clk``                                 sg13g2_inv_8      73    0.028       0.056       0.311    1       77
5      ``clkbuf_4_2_0_clk``                                 sg13g2_inv_8      45    0.004       0.044       0.359    2       23
6      ``clkbuf_5_4_0_clk``                                 sg13g2_inv_8      31    0.001       0.052       0.412    1       99
7      ``clkbuf_6_4_0_clk``                                 sg13g2_inv_16     57    0.009       0.053       0.474    2       422
8      ``clkbuf_7_3_0_clk``                                 sg13g2_inv_4      46    0.012       0.037       0.523    1       29
9      ``clkbuf_8_3_0_clk``                                 sg13g2_buf_2      26    0.000       0.124       0.648    2       78
10     ``clkbuf_9_3__f_clk``                                sg13g2_buf_1      68    0.002       0.115       0.766    1       12
11     ``clkbuf_leaf_1_clk``                                sg13g2_buf_2      43    0.000       0.112       0.878    1       15
12     ``u_pfb.u_coefficients.u_gate.u_gate.u_cell``        sg13g2_slgcp_1    40    0.000       0.326       1.205    2       191
13     ``clkbuf_0__00211_``                                 sg13g2_inv_2      299   0.004       0.130       1.339    1       24
14     ``clkbuf_2_0_0__00211_``                             sg13g2_inv_4      92    0.002       0.087       1.428    2       68
15     ``clkbuf_3_1_0__00211_``                             sg13g2_inv_8      77    0.005       0.077       1.510    3       602
16     ``clkbuf_4_1_0__00211_``                             sg13g2_inv_1      130   0.045       0.140       1.696    1       79
17     ``clkbuf_5_1_0__00211_``                             sg13g2_inv_2      119   0.002       0.089       1.786    1       39
18     ``clkbuf_6_1_0__00211_``                             sg13g2_inv_4      64    0.002       0.147       1.936    2       449
19     ``clkbuf_7_1__f__00211_``                            sg13g2_inv_4      170   0.021       0.085       2.042    2       54
20     ``clkbuf_leaf_5__00211_``                            sg13g2_inv_2      58    0.002       0.105       2.149    6       78
21     ``u_pfb.u_coefficients.u_port_a.dout[6]$_DFF_PP0_``  sg13g2_sdfrbpq_2  105   0.001                   2.150
=====  ===================================================  ================  ====  ==========  ==========  =======  ======  ====


Cells by role
~~~~~~~~~~~~~

Each instance of the routed layout has exactly one role. Rules are tried in the order of the table, except that fill, decap, taps and macros are taken out first and ties and clock gates are found by master before the synthesis names are looked up in the synthesized netlist. Area is the LEF size in um2.

================================  ===================================================  ======  =========
role                              rule                                                 cells   area
================================  ===================================================  ======  =========
function logic from synthesis     synthesis name, master unchanged                     13,867  133,993.4
function logic resized by repair  synthesis name, other master of the same function    377     3,759.4
scan flip-flops                   synthesis name, plain flop swapped to its scan twin  3,280   208,565.3
clock gates                       Liberty clock gating cell                            5       154.2
clock tree buffers and inverters  name ``clkbuf_*``                                    800     9,563.7
SRAM clock buffers                name ``sram_clock_buf<n>``                           4       94.3
hold buffers                      name ``hold<n>``                                     702     8,493.2
setup repair buffers              name ``rebuffer<n>``                                 2,044   19,227.2
logic rebuilt by setup repair     name ``remap<n>``                                    170     1,585.8
slew repair buffers               name ``load_slew<n>``                                76      890.9
fanout repair buffers             name ``fanout<n>``                                   284     2,741.6
capacitance repair buffers        name ``max_cap<n>``                                  3       21.8
port buffers                      name ``input<n>``, ``output<n>`` or ``port_buf<n>``  144     2,090.2
antenna diodes at partition pins  antenna cell named ``block_antenna_<n>``             76      413.7
antenna diodes of antenna repair  antenna cell named ``ANTENNA_<n>``                   0       0.0
ties                              master ``sg13g2_tiehi`` or ``sg13g2_tielo``          724     5,254.5
all counted cells                                                                      22,556  396,849.2
================================  ===================================================  ======  =========


Not counted in the cell area:

===========  ==================================  ======  =========
kind         rule                                cells   area
===========  ==================================  ======  =========
fill         LEF class CORE SPACER, not decap    25,126  229,995.2
decap        LEF class CORE SPACER, named decap  0       0.0
taps         LEF class CORE WELLTAP              0       0.0
SRAM macros  block with a memory Liberty         4       320,903.7
partitions   block without a memory Liberty      0       0.0
===========  ==================================  ======  =========


Sign-off's ``cell_area_um2`` is 396,849.1968 um2 and its ``placed_cells`` 22556. The counted cells above add up to 396,849.1968 um2 (-0.0000 um2) and 22556 cells, so sign-off counts every standard cell but fill, diodes and ties included, and leaves the macros out. The layout holds no decap or tap cell.

The walk of the clock trees finds 804 buffers and inverters, which are exactly the clock tree and SRAM clock buffers above, and 5 clock gates, which are all the clock gates of the layout.

Changes to the synthesized cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scan area is that of each scan flop less its plain twin at the same drive. Resized logic is counted against its master in the synthesized netlist.

=============================================  =====  =========
change                                         cells  area
=============================================  =====  =========
flops swapped to scan flops                    3,280  +47,609.9
scan flops at another drive than in synthesis  149
logic sized up by repair                       372    +1,135.8
logic sized down by repair                     5      -16.3
synthesis buffers taken out                    402
other synthesis cells replaced by repair       284
=============================================  =====  =========

Top ``spol``, spol-route-12
---------------------------

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

Arrival of the rising edge at slow in ns from the clock port, midway between the early and late arrival, on sign-off's extraction. Skew is the latest less the earliest arrival. The last two columns give the mean and skew on the flow's own extraction.

========  ====================  =====  =====  =====  =====  =====  =========  =========
clock     pins                  count  min    mean   max    skew   flow mean  flow skew
========  ====================  =====  =====  =====  =====  =====  =========  =========
clk       registers             4908   3.463  3.611  4.403  0.941  3.711      0.918
clk       SRAM clock pins       17     3.150  3.354  3.529  0.379  3.459      0.487
clk       partition clock pins  4      1.274  1.318  1.359  0.086  1.339      0.082
ring_clk  registers             102    2.379  2.535  2.563  0.184  2.667      0.160
ring_clk  partition clock pins  4      1.689  1.746  1.809  0.120  1.786      0.116
========  ====================  =====  =====  =====  =====  =====  =========  =========


Sign-off reads ``clock_latency_ns`` 3.611 and ``clock_skew_ns`` 0.940 for this level, the registers on ``clk`` above within 2 ps.

Stages from the port
~~~~~~~~~~~~~~~~~~~~

Sinks by the number of buffers, inverters and clock gates between them and the clock port.

========  ======  =======  =========  =====  =========  =========  ==============
clock     stages  buffers  inverters  gates  registers  SRAM pins  partition pins
========  ======  =======  =========  =====  =========  =========  ==============
clk       7       5        2          0                            4
clk       12      9        2          1                 2
clk       16      13       2          1                 4
clk       17      14       2          1                 11
clk       17      15       2          0      452
clk       18      16       2          0      1337
clk       19      14       4          1      150
clk       20      13       6          1      150
clk       20      15       4          1      439
clk       21      14       6          1      450
clk       21      16       4          1      150
clk       22      17       4          1      1780
ring_clk  9       7        2          0                            4
ring_clk  14      12       2          0      11
ring_clk  15      13       2          0      91
========  ======  =======  =========  =====  =========  =========  ==============

The clock nets also carry no antenna diode.

Tree cells by master
~~~~~~~~~~~~~~~~~~~~

Every buffer, inverter and clock gate between a clock port and its sinks, the SRAM clock buffers included.

========  ==============  ====  ========
kind      master          clk   ring_clk
========  ==============  ====  ========
buffer    sg13g2_buf_1    26    9
buffer    sg13g2_buf_2    29    9
buffer    sg13g2_buf_4    308   5
buffer    sg13g2_buf_8    126   11
buffer    sg13g2_buf_16   86    28
inverter  sg13g2_inv_2    1
inverter  sg13g2_inv_4    341   1
inverter  sg13g2_inv_8    71
inverter  sg13g2_inv_16   17    1
gate      sg13g2_slgcp_1  10
all                       1015  64
========  ==============  ====  ========

Clock wire by layer
~~~~~~~~~~~~~~~~~~~

Routed length in um of the nets from each clock port to its sinks, from the DEF.

========  ====  ======  ======  ======  ======  =========  =======
clock     nets  Metal2  Metal3  Metal4  Metal5  TopMetal1  all
========  ====  ======  ======  ======  ======  =========  =======
clk       1016  23,069  21,948  21,748  33,037  20,848     120,649
ring_clk  65    468     857     1,299   6,741   2,429      11,793
========  ====  ======  ======  ======  ======  =========  =======

Sinks per leaf driver
~~~~~~~~~~~~~~~~~~~~~

Leaf drivers are the tree cells that drive at least one sink, counted by the loads on their output net.

========  ======  =======
clock     fanout  drivers
========  ======  =======
clk       1       5
clk       2       11
clk       3       5
clk       4       11
clk       5       34
clk       6       130
clk       7       155
clk       8       351
ring_clk  1       5
ring_clk  3       1
ring_clk  6       1
ring_clk  7       4
ring_clk  8       8
========  ======  =======

Sinks by clock gate
~~~~~~~~~~~~~~~~~~~

Sinks grouped by the clock gate nearest above them. For a gate, the stages down to and including it and the arrival at its output are given in ns. Latency is the mean and the latest arrival at the sinks.

========  ================================================  =========  =====  ========  ====================  =====  ======
clock     gate                                              sinks      count  stages    gate stage / arrival  mean   latest
========  ================================================  =========  =====  ========  ====================  =====  ======
clk       none                                              registers  1789   17 to 18                        3.549  3.619
clk       ``g_band[0].u_accum.u_xx.u_gate.u_gate.u_cell``   SRAM pins  2      17        16 / 3.145            3.370  3.370
clk       ``g_band[0].u_accum.u_xx.u_gate.u_gate.u_cell``   registers  150    20        16 / 3.145            3.669  3.684
clk       ``g_band[0].u_accum.u_xyi.u_gate.u_gate.u_cell``  SRAM pins  2      16        15 / 3.164            3.320  3.320
clk       ``g_band[0].u_accum.u_xyi.u_gate.u_gate.u_cell``  registers  150    19        15 / 3.164            3.686  3.692
clk       ``g_band[0].u_accum.u_xyr.u_gate.u_gate.u_cell``  SRAM pins  2      16        15 / 3.288            3.529  3.529
clk       ``g_band[0].u_accum.u_xyr.u_gate.u_gate.u_cell``  registers  150    20        15 / 3.288            3.947  3.957
clk       ``g_band[0].u_accum.u_yy.u_gate.u_gate.u_cell``   SRAM pins  2      17        16 / 3.065            3.232  3.232
clk       ``g_band[0].u_accum.u_yy.u_gate.u_gate.u_cell``   registers  150    21        16 / 3.065            3.610  3.619
clk       ``g_band[1].u_accum.u_xx.u_gate.u_gate.u_cell``   SRAM pins  2      12        11 / 2.790            3.150  3.150
clk       ``g_band[1].u_accum.u_xx.u_gate.u_gate.u_cell``   registers  150    21        11 / 2.790            4.372  4.403
clk       ``g_band[1].u_accum.u_xyi.u_gate.u_gate.u_cell``  SRAM pins  2      17        16 / 3.058            3.237  3.237
clk       ``g_band[1].u_accum.u_xyi.u_gate.u_gate.u_cell``  registers  150    20        16 / 3.058            3.546  3.562
clk       ``g_band[1].u_accum.u_xyr.u_gate.u_gate.u_cell``  SRAM pins  2      17        16 / 3.222            3.481  3.481
clk       ``g_band[1].u_accum.u_xyr.u_gate.u_gate.u_cell``  registers  150    21        16 / 3.222            3.893  3.923
clk       ``g_band[1].u_accum.u_yy.u_gate.u_gate.u_cell``   SRAM pins  2      17        16 / 3.224            3.488  3.488
clk       ``g_band[1].u_accum.u_yy.u_gate.u_gate.u_cell``   registers  150    21        16 / 3.224            3.999  4.007
clk       ``u_calib.u_gate.u_cell``                         registers  1780   22        12 / 2.268            3.511  3.551
clk       ``u_calib.u_leak.u_gate.u_gate.u_cell``           SRAM pins  1      17        16 / 3.209            3.398  3.398
clk       ``u_calib.u_leak.u_gate.u_gate.u_cell``           registers  139    20        16 / 3.209            3.716  3.727
ring_clk  none                                              registers  102    14 to 15                        2.535  2.563
========  ================================================  =========  =====  ========  ====================  =====  ======

Path to the latest register
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``g_band[1].u_accum.u_xx.u_port_b.din_q[5]$_DFF_PP0_`` is the register on ``clk`` with the latest arrival, 4.403 ns, behind 16 buffers, 4 inverters and 1 clock gate. Of that, 4.161 ns is in the cells and 0.242 ns in the wires between them, and 12 stages of the 21 drive a single load. The clock gate ``g_band[1].u_accum.u_xx.u_gate.u_gate.u_cell`` is stage 11 and its output is reached at 2.790 ns. The subtree below it adds 10 stages and 1.614 ns. Slew is at the cell's input in ps, delays and arrival are in ns, and the wire is the routed length in um of the net that the cell drives.

=====  ======================================================  ================  ====  ==========  ==========  =======  ======  ====
stage  cell                                                    master            slew  wire delay  cell delay  arrival  fanout  wire
=====  ======================================================  ================  ====  ==========  ==========  =======  ======  ====
0      ``clk``                                                 port                                            0.000    1       303
1      ``clkbuf_0_clk``                                        sg13g2_inv_4      107   0.073       0.145       0.217    1       422
2      ``clkbuf_1_0_0_clk``                                    sg13g2_inv_16     153   0.032       0.075       0.325    1       390
3      ``clkbuf_2_0_0_clk``                                    sg13g2_buf_8      64    0.014       0.149       0.488    2       477
4      ``clkbuf_3_1_0_clk``                                    sg13g2_buf_2      84    0.013       0.240       0.741    1       257
5      ``clkbuf_4_1_0_clk``                                    sg13g2_buf_16     180   0.009       0.189       0.940    2       632
6      ``clkbuf_5_1_0_clk``                                    sg13g2_buf_1      69    0.014       0.201       1.155    2       107
7      ``clkbuf_6_1_0_clk``                                    sg13g2_buf_4      157   0.002       0.206       1.363    1       111
8      ``clkbuf_7_2_0_clk``                                    sg13g2_buf_2      59    0.002       0.112       1.477    1       6
9      ``clkbuf_8_2__f_clk``                                   sg13g2_buf_1      31    0.000       0.205       1.682    2       124
10     ``clkbuf_leaf_4_clk``                                   sg13g2_buf_4      191   0.003       0.299       1.984    3       433
11     ``g_band[1].u_accum.u_xx.u_gate.u_gate.u_cell``         sg13g2_slgcp_1    153   0.009       0.797       2.790    2       785
12     ``clkbuf_0__00850_``                                    sg13g2_inv_4      915   0.006       0.335       3.131    1       362
13     ``clkbuf_2_0_0__00850_``                                sg13g2_buf_16     296   0.014       0.233       3.379    2       762
14     ``clkbuf_3_1_0__00850_``                                sg13g2_buf_4      75    0.019       0.146       3.545    1       126
15     ``clkbuf_4_2_0__00850_``                                sg13g2_buf_8      52    0.003       0.143       3.691    1       422
16     ``clkbuf_5_2_0__00850_``                                sg13g2_buf_8      65    0.009       0.153       3.853    1       412
17     ``clkbuf_6_4_0__00850_``                                sg13g2_buf_1      68    0.009       0.110       3.971    1       4
18     ``clkbuf_7_4_0__00850_``                                sg13g2_buf_1      31    0.000       0.095       4.066    1       9
19     ``clkbuf_8_5_0__00850_``                                sg13g2_buf_2      35    0.000       0.116       4.183    1       9
20     ``clkbuf_9_6__f__00850_``                               sg13g2_buf_8      43    0.001       0.137       4.320    3       217
21     ``clkbuf_leaf_18__00850_``                              sg13g2_inv_4      63    0.008       0.073       4.400    6       105
22     ``g_band[1].u_accum.u_xx.u_port_b.din_q[5]$_DFF_PP0_``  sg13g2_sdfrbpq_1  65    0.003                   4.403
=====  ======================================================  ================  ====  ==========  ==========  =======  ======  ====


Cells by role
~~~~~~~~~~~~~

Each instance of the routed layout has exactly one role. Rules are tried in the order of the table, except that fill, decap, taps and macros are taken out first and ties and clock gates are found by master before the synthesis names are looked up in the synthesized netlist. Area is the LEF size in um2.

================================  ===================================================  ======  =========
role                              rule                                                 cells   area
================================  ===================================================  ======  =========
function logic from synthesis     synthesis name, master unchanged                     26,192  247,711.0
function logic resized by repair  synthesis name, other master of the same function    854     8,631.1
scan flip-flops                   synthesis name, plain flop swapped to its scan twin  5,010   318,826.4
clock gates                       Liberty clock gating cell                            10      308.4
clock tree buffers and inverters  name ``clkbuf_*``                                    1,060   18,971.4
SRAM clock buffers                name ``sram_clock_buf<n>``                           9       212.3
hold buffers                      name ``hold<n>``                                     3,247   33,825.9
setup repair buffers              name ``rebuffer<n>``                                 4,996   37,436.5
logic rebuilt by setup repair     name ``remap<n>``                                    777     7,662.2
slew repair buffers               name ``load_slew<n>``                                532     6,798.6
fanout repair buffers             name ``fanout<n>``                                   584     4,556.0
capacitance repair buffers        name ``max_cap<n>``                                  7       56.2
port buffers                      name ``input<n>``, ``output<n>`` or ``port_buf<n>``  207     3,004.6
antenna diodes at partition pins  antenna cell named ``block_antenna_<n>``             109     593.3
antenna diodes of antenna repair  antenna cell named ``ANTENNA_<n>``                   6       32.7
ties                              master ``sg13g2_tiehi`` or ``sg13g2_tielo``          1,985   14,406.3
all counted cells                                                                      45,585  703,032.8
================================  ===================================================  ======  =========


Not counted in the cell area:

===========  ==================================  ======  ===========
kind         rule                                cells   area
===========  ==================================  ======  ===========
fill         LEF class CORE SPACER, not decap    20,100  116,136.1
decap        LEF class CORE SPACER, named decap  0       0.0
taps         LEF class CORE WELLTAP              0       0.0
SRAM macros  block with a memory Liberty         9       1,355,303.5
partitions   block without a memory Liberty      4       4,044,624.2
===========  ==================================  ======  ===========


Sign-off's ``cell_area_um2`` is 703,032.8256 um2 and its ``placed_cells`` 45585. The counted cells above add up to 703,032.8256 um2 (-0.0000 um2) and 45585 cells, so sign-off counts every standard cell but fill, diodes and ties included, and leaves the macros out. The layout holds no decap or tap cell.

The walk of the clock trees finds 1069 buffers and inverters, which are exactly the clock tree and SRAM clock buffers above, and 10 clock gates, which are all the clock gates of the layout.

Changes to the synthesized cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scan area is that of each scan flop less its plain twin at the same drive. Resized logic is counted against its master in the synthesized netlist.

=============================================  =====  =========
change                                         cells  area
=============================================  =====  =========
flops swapped to scan flops                    5,010  +72,721.2
scan flops at another drive than in synthesis  368
logic sized up by repair                       778    +2,382.3
logic sized down by repair                     76     -179.6
synthesis buffers taken out                    1,589
other synthesis cells replaced by repair       833
=============================================  =====  =========

Power
-----

Sign-off gives the top ``power_mw`` 86.20 mW (86.2 mW on the run test=workload, mode func, corner typ_1p20V_25C). It is the sum of the top's own standard cells, 18.66 mW, its 9 SRAMs, 0.066 mW, and 4 times the partition's ``power_mw`` of 16.87 mW from the partition's own sign-off run. The partitions carry no power in the top's instance table, and are counted instead as that figure, which comes from the partition's own testbench workload of 155 us and not from the top's of 970 us. ``macro_power_mw`` (67.54 mW) is the SRAMs and the 4 partition runs together, 67.47 mW of it being the partitions, so the top's ``clock_power_mw`` (5.27 mW), ``sequential_power_mw`` (11.11 mW) and ``combinational_power_mw`` (2.28 mW) are the top's own cells alone. Each partition run includes its four SRAMs, 1.87 mW of the 16.87 mW, and its clock power of 2.51 mW.

The top's SRAM clock pins toggle at 2.3% of the rate of ``clk`` on the top's workload, against 28.7% for the partition's on its own, which is why the top's SRAMs weigh so little.

Sign-off's notes on the top's power check: "activity comes from a run without cell delays, so glitch power is left out"; "each chan counts with the 16.87 mW of its own run".

Not covered
-----------

The tables are at the slow corner alone. The top reads each partition through its Liberty view, so the
top's register figures leave out the partitions' own trees, which the partition's section gives once for
all four copies. Clock power is sign-off's figure for each level as a whole and is not split by tree,
gate or master.
