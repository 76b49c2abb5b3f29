Clock trees and cells by role, chan-route-23 and spol-route-24
==============================================================

Written by ``scripts/clock_tables.py`` with ``make clock-tables RUN=spol-route-24 CHAN_RUN=chan-route-23`` from the routed layouts of chan-route-23 and spol-route-24 and their sign-off reports. The timing session of each level loads its final database, reads its constraints in the functional mode with the clocks propagated and reads the slow SPEF of sign-off's extraction, so every delay below is at the slow corner with the routed parasitics and the 5% derate, and the registers' arrival agrees with sign-off's clock figures. A second session on the flow's own slow SPEF gives the mean and skew beside them. Wire lengths come from each level's DEF, whose signal wire on every layer agrees with sign-off's figures within 1 um. The DEFs are those that the sign-off reports name (SHA-256 ``chan`` 94e73ad8776e, ``spol`` c3b3d063c5c3).

Summary
-------

======================================  ===================  ===================
figure                                  chan, chan-route-23  spol, spol-route-24
======================================  ===================  ===================
registers on ``clk``                    3,191                4,949
mean arrival at them, ns                1.483                2.087
skew between them, ns                   0.429                0.323
most stages from ``clk`` to a register  10                   11
clock tree buffers and inverters        878                  1,447
routed wire of ``clk``, um              67,330               123,424
hold buffers                            232                  110
setup, slew and fanout repair cells     1,775                5,248
cell area, um2                          388,409              674,752
======================================  ===================  ===================

Partition ``chan``, chan-route-23
---------------------------------

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

Arrival of the rising edge at slow in ns from the clock port, midway between the early and late arrival, on sign-off's extraction. Skew is the latest less the earliest arrival. The last two columns give the mean and skew on the flow's own extraction.

========  ===============  =====  =====  =====  =====  =====  =========  =========
clock     pins             count  min    mean   max    skew   flow mean  flow skew
========  ===============  =====  =====  =====  =====  =====  =========  =========
clk       registers        3191   1.398  1.483  1.826  0.429  1.496      0.431
clk       SRAM clock pins  7      0.617  0.632  0.657  0.040  0.633      0.041
ring_clk  registers        93     0.776  0.791  0.826  0.050  0.795      0.050
========  ===============  =====  =====  =====  =====  =====  =========  =========


Sign-off reads ``clock_latency_ns`` 1.483 and ``clock_skew_ns`` 0.429 for this level, the registers on ``clk`` above within 2 ps.

Stages from the port
~~~~~~~~~~~~~~~~~~~~

Sinks by the number of buffers, inverters and clock gates between them and the clock port.

========  ======  =======  =========  =====  =========  =========  ==============
clock     stages  buffers  inverters  gates  registers  SRAM pins  partition pins
========  ======  =======  =========  =====  =========  =========  ==============
clk       2       1        0          1                 7
clk       6       6        0          0      216
clk       7       6        0          1      2571
clk       7       6        1          0      4
clk       9       8        0          1      226
clk       10      9        0          1      174
ring_clk  4       4        0          0      93
========  ======  =======  =========  =====  =========  =========  ==============

The clock nets also carry 2 antenna diodes.

Tree cells by master
~~~~~~~~~~~~~~~~~~~~

Every buffer, inverter and clock gate between a clock port and its sinks, the SRAM clock buffers included.

========  ==============  ===  ========
kind      master          clk  ring_clk
========  ==============  ===  ========
buffer    sg13g2_buf_1    712  31
buffer    sg13g2_buf_2    35
buffer    sg13g2_buf_4    60   2
buffer    sg13g2_buf_8    43   6
buffer    sg13g2_buf_16   6    1
inverter  sg13g2_inv_1    1
gate      sg13g2_slgcp_1  5
all                       862  40
========  ==============  ===  ========

Clock wire by layer
~~~~~~~~~~~~~~~~~~~

Routed length in um of the nets from each clock port to its sinks, from the DEF.

========  ====  ======  ======  ======  ======  ======
clock     nets  Metal2  Metal3  Metal4  Metal5  all
========  ====  ======  ======  ======  ======  ======
clk       863   16,309  14,889  14,941  21,191  67,330
ring_clk  41    442     491     2,078   2,260   5,271
========  ====  ======  ======  ======  ======  ======

Sinks per leaf driver
~~~~~~~~~~~~~~~~~~~~~

Leaf drivers are the tree cells that drive at least one sink, counted by the loads on their output net.

========  ======  =======
clock     fanout  drivers
========  ======  =======
clk       1       16
clk       2       32
clk       3       54
clk       4       130
clk       5       428
clk       6       50
ring_clk  1       7
ring_clk  2       4
ring_clk  3       2
ring_clk  4       3
ring_clk  5       12
========  ======  =======

Sinks by clock gate
~~~~~~~~~~~~~~~~~~~

Sinks grouped by the clock gate nearest above them. For a gate, the stages down to and including it and the arrival at its output are given in ns. Latency is the mean and the latest arrival at the sinks.

========  =================================================================  =========  =====  ======  ====================  =====  ======
clock     gate                                                               sinks      count  stages  gate stage / arrival  mean   latest
========  =================================================================  =========  =====  ======  ====================  =====  ======
clk       none                                                               registers  220    6 to 7                        1.538  1.580
clk       ``u_dp_gate.u_cell``                                               registers  2571   7       2 / 0.507             1.440  1.485
clk       ``u_fft.g_stage[0].g_sram.u_delay.u_memory.u_gate.u_gate.u_cell``  SRAM pins  2      2       2 / 0.617             0.618  0.618
clk       ``u_fft.g_stage[0].g_sram.u_delay.u_memory.u_gate.u_gate.u_cell``  registers  110    9       2 / 0.617             1.684  1.732
clk       ``u_pfb.u_coefficients.u_gate.u_gate.u_cell``                      SRAM pins  1      2       2 / 0.623             0.623  0.623
clk       ``u_pfb.u_coefficients.u_gate.u_gate.u_cell``                      registers  106    10      2 / 0.623             1.736  1.768
clk       ``u_pfb.u_history_far.u_gate.u_gate.u_cell``                       SRAM pins  2      2       2 / 0.625             0.625  0.625
clk       ``u_pfb.u_history_far.u_gate.u_gate.u_cell``                       registers  68     10      2 / 0.625             1.698  1.724
clk       ``u_pfb.u_history_near.u_gate.u_gate.u_cell``                      SRAM pins  2      2       2 / 0.656             0.657  0.657
clk       ``u_pfb.u_history_near.u_gate.u_gate.u_cell``                      registers  116    9       2 / 0.656             1.796  1.826
ring_clk  none                                                               registers  93     4                             0.791  0.826
========  =================================================================  =========  =====  ======  ====================  =====  ======

Path to the latest register
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``u_pfb.u_history_near.u_port_a.din_q[11]$_DFF_P_`` is the register on ``clk`` with the latest arrival, 1.826 ns, behind 8 buffers, 0 inverters and 1 clock gate. Of that, 1.600 ns is in the cells and 0.227 ns in the wires between them, and 4 stages of the 9 drive a single load. The clock gate ``u_pfb.u_history_near.u_gate.u_gate.u_cell`` is stage 2 and its output is reached at 0.656 ns. The subtree below it adds 7 stages and 1.170 ns. Slew is at the cell's input in ps, delays and arrival are in ns, and the wire is the routed length in um of the net that the cell drives.

=====  ===================================================  ================  ====  ==========  ==========  =======  ======  =====
stage  cell                                                 master            slew  wire delay  cell delay  arrival  fanout  wire
=====  ===================================================  ================  ====  ==========  ==========  =======  ======  =====
0      ``clk``                                              port                                            0.000    2       330
1      ``clkbuf_0_clk``                                     sg13g2_buf_16     109   0.074       0.168       0.242    6       1,943
2      ``u_pfb.u_history_near.u_gate.u_gate.u_cell``        sg13g2_slgcp_1    269   0.122       0.292       0.656    3       49
3      ``sram_register_head3873``                           sg13g2_buf_4      135   0.001       0.176       0.833    1       2
4      ``sram_register_clock3887``                          sg13g2_buf_1      37    0.000       0.208       1.041    1       133
5      ``sram_register_clock3886``                          sg13g2_buf_8      192   0.004       0.172       1.218    1       10
6      ``sram_register_clock3885``                          sg13g2_buf_8      37    0.001       0.104       1.323    1       5
7      ``clkbuf_0__00214_``                                 sg13g2_buf_16     35    0.001       0.129       1.453    5       654
8      ``clkbuf_2_2__f__00214_``                            sg13g2_buf_8      82    0.013       0.166       1.632    4       479
9      ``clkbuf_leaf_14__00214_``                           sg13g2_buf_1      96    0.009       0.185       1.826    4       28
10     ``u_pfb.u_history_near.u_port_a.din_q[11]$_DFF_P_``  sg13g2_sdfrbpq_1  116   0.001                   1.826
=====  ===================================================  ================  ====  ==========  ==========  =======  ======  =====


Cells by role
~~~~~~~~~~~~~

Each instance of the routed layout has exactly one role. Rules are tried in the order of the table, except that fill, decap, taps and macros are taken out first and ties and clock gates are found by master before the synthesis names are looked up in the synthesized netlist. Area is the LEF size in um2.

================================  ===================================================  ======  =========
role                              rule                                                 cells   area
================================  ===================================================  ======  =========
function logic from synthesis     synthesis name, master unchanged                     14,204  136,417.5
function logic resized by repair  synthesis name, other master of the same function    185     2,004.9
scan flip-flops                   synthesis name, plain flop swapped to its scan twin  3,280   208,527.2
flip-flops without scan           synthesis name, sequential, master unchanged         4       196.0
clock gates                       Liberty clock gating cell                            5       154.2
clock tree buffers and inverters  name ``clkbuf_*``                                    878     7,745.7
SRAM clock buffers                name ``sram_clock_buf<n>``                           0       0.0
hold buffers                      name ``hold<n>``                                     232     2,716.2
setup repair buffers              name ``rebuffer<n>``                                 1,528   10,968.0
logic rebuilt by setup repair     name ``remap<n>``                                    19      170.6
slew repair buffers               name ``load_slew<n>``                                35      297.6
fanout repair buffers             name ``fanout<n>``                                   191     1,471.5
capacitance repair buffers        name ``max_cap<n>``                                  2       16.3
port buffers                      name ``input<n>``, ``output<n>`` or ``port_buf<n>``  144     2,090.2
antenna diodes at partition pins  antenna cell named ``block_antenna_<n>``             76      413.7
antenna diodes of antenna repair  antenna cell named ``ANTENNA_<n>``                   0       0.0
ties                              master ``sg13g2_tiehi`` or ``sg13g2_tielo``          871     6,321.4
unclassified                      none of the above                                    549     8,897.8
all counted cells                                                                      22,203  388,408.6
================================  ===================================================  ======  =========


Not counted in the cell area:

===========  ==================================  ======  =========
kind         rule                                cells   area
===========  ==================================  ======  =========
fill         LEF class CORE SPACER, not decap    25,541  221,861.2
decap        LEF class CORE SPACER, named decap  0       0.0
taps         LEF class CORE WELLTAP              0       0.0
SRAM macros  block with a memory Liberty         4       320,903.7
partitions   block without a memory Liberty      0       0.0
===========  ==================================  ======  =========


Sign-off's ``cell_area_um2`` is 388,408.6080 um2 and its ``placed_cells`` 22203. The counted cells above add up to 388,408.6080 um2 (-0.0000 um2) and 22203 cells, so sign-off counts every standard cell but fill, diodes and ties included, and leaves the macros out. The layout holds no decap or tap cell.

The walk of the clock trees and the name rules disagree on 19 cells, such as ``_30120_``, ``sram_register_clock3874``, ``sram_register_clock3875``, ``sram_register_clock3876``, ``sram_register_clock3877``.

Changes to the synthesized cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scan area is that of each scan flop less its plain twin at the same drive. Resized logic is counted against its master in the synthesized netlist.

=============================================  =====  =========
change                                         cells  area
=============================================  =====  =========
flops swapped to scan flops                    3,280  +47,609.9
scan flops at another drive than in synthesis  126
logic sized up by repair                       171    +602.4
logic sized down by repair                     14     -32.7
synthesis buffers taken out                    397
other synthesis cells replaced by repair       189
=============================================  =====  =========

Top ``spol``, spol-route-24
---------------------------

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

Arrival of the rising edge at slow in ns from the clock port, midway between the early and late arrival, on sign-off's extraction. Skew is the latest less the earliest arrival. The last two columns give the mean and skew on the flow's own extraction.

========  ====================  =====  =====  =====  =====  =====  =========  =========
clock     pins                  count  min    mean   max    skew   flow mean  flow skew
========  ====================  =====  =====  =====  =====  =====  =========  =========
clk       registers             4949   1.944  2.087  2.267  0.323  2.133      0.296
clk       SRAM clock pins       17     0.977  1.018  1.061  0.084  1.021      0.094
clk       partition clock pins  4      0.968  1.020  1.071  0.103  1.016      0.100
ring_clk  registers             102    0.964  0.981  0.993  0.030  1.033      0.029
ring_clk  partition clock pins  4      1.005  1.071  1.136  0.131  1.109      0.129
========  ====================  =====  =====  =====  =====  =====  =========  =========


Sign-off reads ``clock_latency_ns`` 2.086 and ``clock_skew_ns`` 0.323 for this level, the registers on ``clk`` above within 2 ps.

Stages from the port
~~~~~~~~~~~~~~~~~~~~

Sinks by the number of buffers, inverters and clock gates between them and the clock port.

========  ======  =======  =========  =====  =========  =========  ==============
clock     stages  buffers  inverters  gates  registers  SRAM pins  partition pins
========  ======  =======  =========  =====  =========  =========  ==============
clk       3       2        0          1                 17
clk       5       5        0          0                            4
clk       8       7        0          1      300
clk       9       8        0          1      300
clk       9       9        0          0      1437
clk       10      9        0          1      2551
clk       10      9        1          0      5
clk       10      10       0          0      352
clk       11      10       1          0      4
ring_clk  6       6        0          0      102                   4
========  ======  =======  =========  =====  =========  =========  ==============

The clock nets also carry no antenna diode.

Tree cells by master
~~~~~~~~~~~~~~~~~~~~

Every buffer, inverter and clock gate between a clock port and its sinks, the SRAM clock buffers included.

========  ==============  ====  ========
kind      master          clk   ring_clk
========  ==============  ====  ========
buffer    sg13g2_buf_1    1179  40
buffer    sg13g2_buf_2    81
buffer    sg13g2_buf_4    98
buffer    sg13g2_buf_8    61    6
buffer    sg13g2_buf_16   22    11
inverter  sg13g2_inv_1    4
inverter  sg13g2_inv_8    1
gate      sg13g2_slgcp_1  10
all                       1456  57
========  ==============  ====  ========

Clock wire by layer
~~~~~~~~~~~~~~~~~~~

Routed length in um of the nets from each clock port to its sinks, from the DEF.

========  ====  ======  ======  ======  ======  =========  =======
clock     nets  Metal2  Metal3  Metal4  Metal5  TopMetal1  all
========  ====  ======  ======  ======  ======  =========  =======
clk       1457  25,175  21,518  17,297  36,840  22,593     123,424
ring_clk  58    519     677     478     4,196   2,198      8,068
========  ====  ======  ======  ======  ======  =========  =======

Sinks per leaf driver
~~~~~~~~~~~~~~~~~~~~~

Leaf drivers are the tree cells that drive at least one sink, counted by the loads on their output net.

========  ======  =======
clock     fanout  drivers
========  ======  =======
clk       1       27
clk       2       57
clk       3       138
clk       4       405
clk       5       490
clk       6       59
ring_clk  1       2
ring_clk  2       16
ring_clk  3       24
========  ======  =======

Sinks by clock gate
~~~~~~~~~~~~~~~~~~~

Sinks grouped by the clock gate nearest above them. For a gate, the stages down to and including it and the arrival at its output are given in ns. Latency is the mean and the latest arrival at the sinks.

========  ================================================  =========  =====  =======  ====================  =====  ======
clock     gate                                              sinks      count  stages   gate stage / arrival  mean   latest
========  ================================================  =========  =====  =======  ====================  =====  ======
clk       none                                              registers  1798   9 to 11                        2.030  2.122
clk       ``g_band[0].u_accum.u_xx.u_gate.u_gate.u_cell``   SRAM pins  2      3        3 / 0.993             0.995  0.995
clk       ``g_band[0].u_accum.u_xx.u_gate.u_gate.u_cell``   registers  150    9        3 / 0.993             2.074  2.108
clk       ``g_band[0].u_accum.u_xyi.u_gate.u_gate.u_cell``  SRAM pins  2      3        3 / 0.974             0.977  0.977
clk       ``g_band[0].u_accum.u_xyi.u_gate.u_gate.u_cell``  registers  150    10       3 / 0.974             2.026  2.058
clk       ``g_band[0].u_accum.u_xyr.u_gate.u_gate.u_cell``  SRAM pins  2      3        3 / 0.984             0.986  0.986
clk       ``g_band[0].u_accum.u_xyr.u_gate.u_gate.u_cell``  registers  150    10       3 / 0.984             2.059  2.101
clk       ``g_band[0].u_accum.u_yy.u_gate.u_gate.u_cell``   SRAM pins  2      3        3 / 0.990             0.992  0.992
clk       ``g_band[0].u_accum.u_yy.u_gate.u_gate.u_cell``   registers  150    8        3 / 0.990             2.067  2.084
clk       ``g_band[1].u_accum.u_xx.u_gate.u_gate.u_cell``   SRAM pins  2      3        3 / 1.045             1.047  1.047
clk       ``g_band[1].u_accum.u_xx.u_gate.u_gate.u_cell``   registers  150    9        3 / 1.045             2.161  2.188
clk       ``g_band[1].u_accum.u_xyi.u_gate.u_gate.u_cell``  SRAM pins  2      3        3 / 1.044             1.046  1.046
clk       ``g_band[1].u_accum.u_xyi.u_gate.u_gate.u_cell``  registers  150    10       3 / 1.044             2.046  2.058
clk       ``g_band[1].u_accum.u_xyr.u_gate.u_gate.u_cell``  SRAM pins  2      3        3 / 1.059             1.061  1.061
clk       ``g_band[1].u_accum.u_xyr.u_gate.u_gate.u_cell``  registers  150    10       3 / 1.059             2.136  2.166
clk       ``g_band[1].u_accum.u_yy.u_gate.u_gate.u_cell``   SRAM pins  2      3        3 / 1.031             1.033  1.033
clk       ``g_band[1].u_accum.u_yy.u_gate.u_gate.u_cell``   registers  150    8        3 / 1.031             2.221  2.267
clk       ``u_calib.u_gate.u_cell``                         registers  1812   10       5 / 1.082             2.125  2.178
clk       ``u_calib.u_leak.u_gate.u_gate.u_cell``           SRAM pins  1      3        3 / 1.032             1.033  1.033
clk       ``u_calib.u_leak.u_gate.u_gate.u_cell``           registers  139    10       3 / 1.032             2.213  2.232
ring_clk  none                                              registers  102    6                              0.981  0.993
========  ================================================  =========  =====  =======  ====================  =====  ======

Path to the latest register
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``g_band[1].u_accum.u_yy.u_port_a.dout[13]$_DFF_PN0_`` is the register on ``clk`` with the latest arrival, 2.267 ns, behind 7 buffers, 0 inverters and 1 clock gate. Of that, 1.933 ns is in the cells and 0.334 ns in the wires between them, and 2 stages of the 8 drive a single load. The clock gate ``g_band[1].u_accum.u_yy.u_gate.u_gate.u_cell`` is stage 3 and its output is reached at 1.031 ns. The subtree below it adds 5 stages and 1.236 ns. Slew is at the cell's input in ps, delays and arrival are in ns, and the wire is the routed length in um of the net that the cell drives.

=====  ======================================================  ================  ====  ==========  ==========  =======  ======  =====
stage  cell                                                    master            slew  wire delay  cell delay  arrival  fanout  wire
=====  ======================================================  ================  ====  ==========  ==========  =======  ======  =====
0      ``clk``                                                 port                                            0.000    3       807
1      ``sram_gate_root10755``                                 sg13g2_buf_16     281   0.213       0.266       0.479    2       1,780
2      ``sram_gate_branch_010753``                             sg13g2_buf_16     181   0.040       0.227       0.747    5       1,813
3      ``g_band[1].u_accum.u_yy.u_gate.u_gate.u_cell``         sg13g2_slgcp_1    153   0.026       0.258       1.031    3       59
4      ``sram_register_head10763``                             sg13g2_buf_4      139   0.002       0.178       1.210    1       1
5      ``sram_register_clock10797``                            sg13g2_buf_2      37    0.000       0.272       1.483    1       553
6      ``clkbuf_0__00850_``                                    sg13g2_buf_16     271   0.020       0.262       1.764    7       1,761
7      ``clkbuf_3_6__f__00850_``                               sg13g2_buf_4      164   0.027       0.250       2.041    6       221
8      ``clkbuf_leaf_35__00850_``                              sg13g2_buf_1      106   0.005       0.220       2.266    5       63
9      ``g_band[1].u_accum.u_yy.u_port_a.dout[13]$_DFF_PN0_``  sg13g2_sdfrbpq_1  156   0.001                   2.267
=====  ======================================================  ================  ====  ==========  ==========  =======  ======  =====


Cells by role
~~~~~~~~~~~~~

Each instance of the routed layout has exactly one role. Rules are tried in the order of the table, except that fill, decap, taps and macros are taken out first and ties and clock gates are found by master before the synthesis names are looked up in the synthesized netlist. Area is the LEF size in um2.

================================  ===================================================  ======  =========
role                              rule                                                 cells   area
================================  ===================================================  ======  =========
function logic from synthesis     synthesis name, master unchanged                     26,258  248,483.9
function logic resized by repair  synthesis name, other master of the same function    749     7,613.2
scan flip-flops                   synthesis name, plain flop swapped to its scan twin  5,042   320,929.3
flip-flops without scan           synthesis name, sequential, master unchanged         9       440.9
clock gates                       Liberty clock gating cell                            10      308.4
clock tree buffers and inverters  name ``clkbuf_*``                                    1,447   12,604.6
SRAM clock buffers                name ``sram_clock_buf<n>``                           0       0.0
hold buffers                      name ``hold<n>``                                     110     1,429.7
setup repair buffers              name ``rebuffer<n>``                                 4,439   31,712.1
logic rebuilt by setup repair     name ``remap<n>``                                    325     3,066.3
slew repair buffers               name ``load_slew<n>``                                11      96.2
fanout repair buffers             name ``fanout<n>``                                   444     3,287.7
capacitance repair buffers        name ``max_cap<n>``                                  29      239.5
port buffers                      name ``input<n>``, ``output<n>`` or ``port_buf<n>``  211     3,062.7
antenna diodes at partition pins  antenna cell named ``block_antenna_<n>``             109     593.3
antenna diodes of antenna repair  antenna cell named ``ANTENNA_<n>``                   2       10.9
ties                              master ``sg13g2_tiehi`` or ``sg13g2_tielo``          2,566   18,623.0
unclassified                      none of the above                                    1,383   22,250.0
all counted cells                                                                      43,144  674,751.8
================================  ===================================================  ======  =========


Not counted in the cell area:

===========  ==================================  ======  ===========
kind         rule                                cells   area
===========  ==================================  ======  ===========
fill         LEF class CORE SPACER, not decap    31,330  217,853.2
decap        LEF class CORE SPACER, named decap  0       0.0
taps         LEF class CORE WELLTAP              0       0.0
SRAM macros  block with a memory Liberty         9       1,355,303.5
partitions   block without a memory Liberty      4       3,977,310.0
===========  ==================================  ======  ===========


Sign-off's ``cell_area_um2`` is 674,751.7728 um2 and its ``placed_cells`` 43144. The counted cells above add up to 674,751.7728 um2 (-0.0000 um2) and 43144 cells, so sign-off counts every standard cell but fill, diodes and ties included, and leaves the macros out. The layout holds no decap or tap cell.

The walk of the clock trees and the name rules disagree on 56 cells, such as ``_58971_``, ``clk_column_1710775``, ``clk_column_2810776``, ``clk_columns10777``, ``clk_trunk_110780``.

Changes to the synthesized cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scan area is that of each scan flop less its plain twin at the same drive. Resized logic is counted against its master in the synthesized netlist.

=============================================  =====  =========
change                                         cells  area
=============================================  =====  =========
flops swapped to scan flops                    5,042  +73,185.6
scan flops at another drive than in synthesis  405
logic sized up by repair                       691    +2,057.5
logic sized down by repair                     58     -134.3
synthesis buffers taken out                    1,272
other synthesis cells replaced by repair       807
=============================================  =====  =========

Power
-----

Sign-off gives the top ``power_mw`` 80.62 mW (80.62 mW on the run test=workload, mode func, corner typ_1p20V_25C). It is the sum of the top's own standard cells, 16.73 mW, its 9 SRAMs, 0.034 mW, and 4 times the partition's ``power_mw`` of 15.97 mW from the partition's own sign-off run. The partitions carry no power in the top's instance table, and are counted instead as that figure, which comes from the partition's own testbench workload of 160 us and not from the top's of 994 us. ``macro_power_mw`` (63.90 mW) is the SRAMs and the 4 partition runs together, 63.86 mW of it being the partitions, so the top's ``clock_power_mw`` (3.89 mW), ``sequential_power_mw`` (10.98 mW) and ``combinational_power_mw`` (1.85 mW) are the top's own cells alone. Each partition run includes its four SRAMs, 1.78 mW of the 15.97 mW, and its clock power of 2.08 mW.

The top's SRAM clock pins toggle at 1.5% of the rate of ``clk`` on the top's workload, against 28.0% for the partition's on its own, which is why the top's SRAMs weigh so little.

Sign-off's notes on the top's power check: "activity comes from a run without cell delays, so glitch power is left out"; "each chan counts with the 15.97 mW of its own run".

Not covered
-----------

The tables are at the slow corner alone. The top reads each partition through its Liberty view, so the
top's register figures leave out the partitions' own trees, which the partition's section gives once for
all four copies. Clock power is sign-off's figure for each level as a whole and is not split by tree,
gate or master.
