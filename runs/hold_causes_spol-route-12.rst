Hold buffers by endpoint and cause, chan-route-11 and spol-route-12
===================================================================

Written by ``scripts/hold_causes.py`` with ``make -j2 hold-causes RUN=spol-route-12 CHAN_RUN=chan-route-11`` from the routed layouts of chan-route-11 and spol-route-12, their sign-off extraction and sign-off's timing reports. Each figure comes from a timing session of one level, corner and mode on the final database (``6_final.odb``) with the constraints in the sign-off modes (``func``, ``shift``), the clocks propagated, on-chip variation with the constraints' 5% derate, and removal and clock gating checks on, as sign-off times them. The top reads the partition through its Liberty view of the same corner.

Rules
-----

A hold buffer is an instance whose name starts with ``hold``, as hold repair names them. Each is followed forward through buffers (hold, repair and delay cells alike) to the pins that it serves: register and SRAM pins with a timing check, partition pins and output ports. Where a buffer also reaches logic, the endpoint of its own worst path is added. Each buffer is judged by the served endpoint with the least slack left without hold buffers, at the fast corner on sign-off's extraction, in ``shift`` mode for a scan input or output and in ``func`` mode for every other pin. A buffer whose pins have no hold check in either mode is named by its first load.

``s`` is sign-off's own hold slack at that endpoint, from its report, and ``d`` the delay of all hold buffers (each buffer's input to output) on the endpoint's worst hold path in the session on sign-off's extraction, so ``s - d`` is the slack that the path would have without them. The clock skew ``k`` is the capture clock's arrival at its register, less the pessimism removed for the common part of the tree, less the launch clock's arrival at its register, both as the hold check counts them. ``h`` is the capture pin's library hold time.

======================  =============================================================================
cause                   rule
======================  =============================================================================
margin                  ``s - d >= 0`` and ``s - d < 0.1`` ns, the repair margin (``HOLD_SLACK_MARGIN``)
estimate                ``s - d >= 0.1`` ns, so the path meets the margin at sign-off without them
skew                    ``s - d < 0``, neither end an SRAM, and ``k >= -(s - d)``
SRAM clock lead         ``s - d < 0`` at an SRAM input with ``-(s - d) <= h + k``, so a clock pin leading its launch register by the macro's hold time would have met it, or on a read path from an SRAM with ``k >= -(s - d)``
short path              ``s - d < 0`` in every other case
not timed               no hold check at the served pins in either sign-off mode
======================  =============================================================================

Endpoint classes are taken in this order: scan (a scan flop's ``SCD`` or ``SCE`` pin, or a ``scan_out`` port), SRAM address, data and mask, and control inputs, partition links (in the partition the ``s_*`` and ``ft_*_in`` inputs and the ``b_*`` and ``ft_*_out`` outputs, at the top the partitions' ``s_*`` and ``ft_*`` pins and the paths that start at their ``b_*`` and ``ft_*`` pins), ring (a path from or to ``ring_*`` or a ring node), accumulator registers (``g_band[*].u_accum``), solve registers (``u_calib``), other.

Summary
-------

=====  =============  ============  =========  ======  ========  ====  ===============  ==========  =========
level  run            hold buffers  delay, ns  margin  estimate  skew  SRAM clock lead  short path  not timed
=====  =============  ============  =========  ======  ========  ====  ===============  ==========  =========
chan   chan-route-11  702           95.511     128     141       6     308              117         2
spol   spol-route-12  3247          350.042    818     1010      438   980              0           1
=====  =============  ============  =========  ======  ========  ====  ===============  ==========  =========

Partition ``chan``, chan-route-11
---------------------------------

702 hold buffers (289 sg13g2_buf_1, 12 sg13g2_buf_2, 17 sg13g2_buf_4, 67 sg13g2_dlygate4sd1_1, 60 sg13g2_dlygate4sd2_1, 257 sg13g2_dlygate4sd3_1), 95.511 ns of cell delay in all at the fast corner.

==================  ===============  =======  =========  =========
endpoint class      cause            buffers  endpoints  delay, ns
==================  ===============  =======  =========  =========
SRAM address        margin           7        5          0.492
SRAM address        SRAM clock lead  56       50         12.245
SRAM data and mask  margin           10       8          0.718
SRAM data and mask  estimate         6        5          0.806
SRAM data and mask  SRAM clock lead  252      175        46.714
SRAM control        margin           6        6          0.425
SRAM control        estimate         2        2          0.093
partition links     estimate         95       42         8.724
partition links     short path       117      54         15.703
ring                margin           9        9          0.351
scan                margin           76       43         5.020
scan                estimate         21       14         1.286
scan                skew             6        2          0.472
scan                not timed        1        1          not timed
other               margin           20       12         1.402
other               estimate         17       13         1.061
other               not timed        1        1          not timed
all                                  702      442        95.511
==================  ===============  =======  =========  =========

The same buffers by cause, and by the stage that inserted them, found from the layouts that the stages wrote (``5_place.def``, ``6_1_cts.def``, ``6_2_grt.def``, the rest in the ECO stage).

===============  =======  =========  ============  =============  ===============  ======
cause            buffers  delay, ns  at placement  at clock tree  at global route  at ECO
===============  =======  =========  ============  =============  ===============  ======
margin           128      8.408      0             51             66               11
estimate         141      11.969     1             43             96               1
skew             6        0.472      0             2              4                0
SRAM clock lead  308      58.959     0             301            7                0
short path       117      15.703     0             49             17               51
not timed        2        0.000      0             0              0                2
===============  =======  =========  ============  =============  ===============  ======

Slack without the buffers (``s - d``, ns) of the same buffers, by the stage that inserted them.

============  =======  =======  =========  ============  ===========  =============  =========
inserted at   buffers  below 0  0 to 0.02  0.02 to 0.05  0.05 to 0.1  0.1 and above  not timed
============  =======  =======  =========  ============  ===========  =============  =========
placement     1        0        0          0             0            1              0
clock tree    446      352      13         14            24           43             0
global route  190      28       9          25            32           96             0
ECO           65       51       0          0             11           1              2
============  =======  =======  =========  ============  ===========  =============  =========

Of the 117 buffers on short paths, 117 are on paths from input ports, whose minimum input delay the constraints set.

On the final netlist, the 141 buffers of cause estimate have ``s - d`` below the margin with the placement estimate for 4, with the global-route estimate for 35, with the flow's extraction for 24, and with none of them for 87.

With the router's own slack for ``s`` (the session on sign-off's extraction) in place of sign-off's, 89 buffers change cause: 89 from estimate to margin.

The paths that need their hold buffers most, with ``s``, ``s - d`` and ``k`` in ns::

   u_fft.g_stage[0].g_sram.u_delay.u_memory.u_port_a.din_q[28]$_DFF_PP0_/Q -> u_fft.g_stage[0].g_sram.u_delay.u_memory.u_mem/A_DIN[28]
      s 0.108  s-d -0.208  k -0.093  SRAM data and mask, SRAM clock lead
   u_fft.g_stage[0].g_sram.u_delay.u_memory.u_port_b.din_q[5]$_DFF_PP0_/Q -> u_fft.g_stage[0].g_sram.u_delay.u_memory.u_mem/B_DIN[5]
      s 0.132  s-d -0.207  k -0.087  SRAM data and mask, SRAM clock lead
   u_fft.g_stage[0].g_sram.u_delay.u_memory.u_port_b.din_q[26]$_DFF_PP0_/Q -> u_fft.g_stage[0].g_sram.u_delay.u_memory.u_mem/B_DIN[26]
      s 0.098  s-d -0.207  k -0.094  SRAM data and mask, SRAM clock lead
   u_fft.g_stage[0].g_sram.u_delay.u_memory.u_port_b.din_q[30]$_DFF_PP0_/Q -> u_fft.g_stage[0].g_sram.u_delay.u_memory.u_mem/B_DIN[30]
      s 0.136  s-d -0.206  k -0.094  SRAM data and mask, SRAM clock lead
   u_fft.g_stage[0].g_sram.u_delay.u_memory.u_port_b.din_q[31]$_DFF_PP0_/Q -> u_fft.g_stage[0].g_sram.u_delay.u_memory.u_mem/B_DIN[31]
      s 0.132  s-d -0.206  k -0.094  SRAM data and mask, SRAM clock lead

Scan shift paths
~~~~~~~~~~~~~~~~

Every link of the chains, from the flop or port that drives a scan flop's ``SCD`` pin through buffers and inverters, grouped by where the two flops hang in the clock tree. 3,280 links, 100 hold buffers on them. Skew ``k`` and the causes are those of the buffers judged at that link's ``SCD`` pin, distance is the Manhattan distance between the two flops.

==================================  =====  =================  =======  =========  ==========  ============  ====  ==========  ======  ========
link                                links  with hold buffers  buffers  delay, ns  mean k, ns  distance, um  skew  short path  margin  estimate
==================================  =====  =================  =======  =========  ==========  ============  ====  ==========  ======  ========
same leaf buffer                    1338   0                  0        0.000                  15.9          0     0           0       0
same clock gate, other leaf buffer  1701   0                  0        0.000                  50.5          0     0           0       0
other clock gate                    234    53                 93       6.329      0.164       114.8         6     0           69      17
from a port or a partition          7      4                  7        0.289      0.039                     0     0           7       0
==================================  =====  =================  =======  =========  ==========  ============  ====  ==========  ======  ========

0 of the 1,338 links between flops on one leaf buffer carry a hold buffer, and 53 of the 234 links between flops under different clock gates, with 93 of the 100 buffers.

Stage hold slack against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold slack of each endpoint on the final netlist with each stage's parasitics, less sign-off's own slack at that endpoint, over the endpoints whose sign-off hold slack is below 0.3 ns. A positive difference is a stage that reads hold better than sign-off, which is what that stage's margin must cover. The column of pins leaves out output ports. The last column is the 99th percentile against the session on sign-off's extraction, which differs from the stage's row by the parasitics alone. The row of sign-off's extraction is that session against sign-off's own report, so it holds what the router's timer and constraints alone give.

======  =====  =====================  =========  ======  =====  =====  =====  =========  ===============
corner  mode   parasitics             endpoints  mean    95%    99%    max    max, pins  99%, same timer
======  =====  =====================  =========  ======  =====  =====  =====  =========  ===============
slow    func   clock tree stage       27         -0.006  0.110  0.141  0.143  0.143      0.141
slow    func   global route stage     27         0.027   0.219  0.300  0.303  0.303      0.300
slow    func   ECO stage              27         0.036   0.233  0.323  0.324  0.324      0.323
slow    func   sign-off's extraction  27         0.000   0.000  0.000  0.000  0.000
slow    shift  clock tree stage       8          0.049   0.141  0.143  0.143  0.143      0.143
slow    shift  global route stage     8          0.094   0.340  0.345  0.347  0.347      0.345
slow    shift  ECO stage              8          0.086   0.323  0.324  0.324  0.324      0.324
slow    shift  sign-off's extraction  8          0.000   0.000  0.000  0.000  0.000
typ     func   clock tree stage       1896       0.006   0.021  0.127  0.201  0.201      0.127
typ     func   global route stage     1896       0.004   0.020  0.045  0.074  0.074      0.045
typ     func   ECO stage              1896       0.001   0.005  0.012  0.021  0.021      0.012
typ     func   sign-off's extraction  1896       0.000   0.000  0.000  0.002  0.002
typ     shift  clock tree stage       1807       0.008   0.022  0.129  0.201  0.201      0.129
typ     shift  global route stage     1807       0.003   0.014  0.033  0.055  0.055      0.033
typ     shift  ECO stage              1807       0.001   0.003  0.004  0.008  0.008      0.004
typ     shift  sign-off's extraction  1807       0.000   0.000  0.000  0.001  0.001
fast    func   clock tree stage       5350       0.007   0.025  0.091  0.194  0.194      0.093
fast    func   global route stage     5350       0.003   0.020  0.047  0.099  0.099      0.047
fast    func   ECO stage              5350       0.001   0.004  0.007  0.017  0.017      0.007
fast    func   sign-off's extraction  5350       0.000   0.000  0.000  0.002  0.002
fast    shift  clock tree stage       5073       0.008   0.024  0.090  0.194  0.194      0.095
fast    shift  global route stage     5073       0.002   0.013  0.039  0.117  0.117      0.040
fast    shift  ECO stage              5073       0.000   0.002  0.003  0.015  0.012      0.003
fast    shift  sign-off's extraction  5073       0.000   0.000  0.000  0.001  0.001
======  =====  =====================  =========  ======  =====  =====  =====  =========  ===============

Agreement with sign-off
~~~~~~~~~~~~~~~~~~~~~~~

The sessions on sign-off's extraction against ``report.json`` and each ``sta.tsv`` of sign-off. Both hold the same endpoints in every mode and corner. Differences above 2 ps are counted.

=====  ======  =========  ==============  =============  =====  =============  ============  ===========
mode   corner  endpoints  sign-off worst  session worst  apart  of them ports  max at ports  max at pins
=====  ======  =========  ==============  =============  =====  =============  ============  ===========
func   slow    9968       0.223           0.223          297    70             0.145         0.144
func   typ     9968       0.165           0.165          278    70             0.091         0.091
func   fast    9968       0.084           0.084          267    70             0.062         0.060
shift  slow    6489       0.265           0.265          275    70             0.145         0.050
shift  typ     6489       0.165           0.165          258    70             0.091         0.033
shift  fast    6489       0.098           0.098          247    70             0.062         0.023
=====  ======  =========  ==============  =============  =====  =============  ============  ===========

The placement estimate leaves 1,447 drivers with loads without wire parasitics in ``func`` mode, and their wires count as zero in that stage's figures.

Top ``spol``, spol-route-12
---------------------------

3,247 hold buffers (1928 sg13g2_buf_1, 111 sg13g2_buf_2, 9 sg13g2_buf_4, 182 sg13g2_dlygate4sd1_1, 305 sg13g2_dlygate4sd2_1, 712 sg13g2_dlygate4sd3_1), 350.042 ns of cell delay in all at the fast corner.

=====================  ===============  =======  =========  =========
endpoint class         cause            buffers  endpoints  delay, ns
=====================  ===============  =======  =========  =========
accumulator registers  margin           35       14         2.581
accumulator registers  estimate         121      81         7.918
accumulator registers  skew             71       22         7.937
solve registers        margin           49       23         3.186
solve registers        estimate         25       12         1.204
SRAM address           margin           5        4          0.480
SRAM address           estimate         1        1          0.122
SRAM address           SRAM clock lead  157      128        32.769
SRAM data and mask     margin           42       26         4.017
SRAM data and mask     estimate         4        4          0.274
SRAM data and mask     SRAM clock lead  823      479        138.484
SRAM control           margin           16       10         0.855
SRAM control           estimate         11       11         0.583
partition links        estimate         144      70         9.879
ring                   margin           20       15         1.989
ring                   estimate         22       12         3.298
scan                   margin           582      271        44.122
scan                   estimate         591      386        34.212
scan                   skew             367      114        41.066
other                  margin           69       69         9.300
other                  estimate         91       40         5.767
other                  not timed        1        1          not timed
all                                     3247     1793       350.042
=====================  ===============  =======  =========  =========

The same buffers by cause, and by the stage that inserted them, found from the layouts that the stages wrote (``5_place.def``, ``6_1_cts.def``, ``6_2_grt.def``, the rest in the ECO stage).

===============  =======  =========  ============  =============  ===============  ======
cause            buffers  delay, ns  at placement  at clock tree  at global route  at ECO
===============  =======  =========  ============  =============  ===============  ======
margin           818      66.530     0             5              374              439
estimate         1010     63.256     1             0              253              756
skew             438      49.003     0             2              318              118
SRAM clock lead  980      171.253    0             14             744              222
not timed        1        0.000      0             0              1                0
===============  =======  =========  ============  =============  ===============  ======

Slack without the buffers (``s - d``, ns) of the same buffers, by the stage that inserted them.

============  =======  =======  =========  ============  ===========  =============  =========
inserted at   buffers  below 0  0 to 0.02  0.02 to 0.05  0.05 to 0.1  0.1 and above  not timed
============  =======  =======  =========  ============  ===========  =============  =========
placement     1        0        0          0             0            1              0
clock tree    21       16       3          2             0            0              0
global route  1690     1062     70         127           177          253            1
ECO           1535     340      45         56            338          756            0
============  =======  =======  =========  ============  ===========  =============  =========

On the final netlist, the 1,010 buffers of cause estimate have ``s - d`` below the margin with the placement estimate for 81, with the global-route estimate for 122, with the flow's extraction for 137, and with none of them for 799.

With the router's own slack for ``s`` (the session on sign-off's extraction) in place of sign-off's, 82 buffers change cause: 80 from estimate to margin, 2 from margin to estimate.

The paths that need their hold buffers most, with ``s``, ``s - d`` and ``k`` in ns::

   g_band[1].u_accum.address_pipe[0][7]$_DFF_PP0_/Q -> g_band[1].u_accum.u_xx.u_port_b.din_q[1]$_DFF_PP0_/SCD
      s 0.351  s-d -0.246  k 0.430  scan, skew
   g_band[1].u_xcorr.prod_xx[4]$_DFFE_PP0P_/Q -> g_band[1].u_accum.u_xx.u_port_b.din_q[4]$_DFF_PP0_/SCD
      s 0.306  s-d -0.213  k 0.433  scan, skew
   g_band[1].u_xcorr.prod_xx[5]$_DFFE_PP0P_/Q -> g_band[1].u_accum.u_xx.u_port_b.din_q[5]$_DFF_PP0_/SCD
      s 0.336  s-d -0.205  k 0.433  scan, skew
   g_band[1].u_accum.u_xyi.u_port_b.din_q[28]$_DFF_PP0_/Q -> g_band[1].u_accum.u_xx.u_port_b.din_q[3]$_DFF_PP0_/SCD
      s 0.318  s-d -0.195  k 0.376  scan, skew
   u_calib.u_leak.u_port_a.din_q[40]$_DFF_PP0_/Q -> u_calib.u_leak.u_mem/A_DIN[40]
      s 0.157  s-d -0.184  k -0.123  SRAM data and mask, SRAM clock lead

Scan shift paths
~~~~~~~~~~~~~~~~

Every link of the chains, from the flop or port that drives a scan flop's ``SCD`` pin through buffers and inverters, grouped by where the two flops hang in the clock tree. 5,010 links, 1,529 hold buffers on them. Skew ``k`` and the causes are those of the buffers judged at that link's ``SCD`` pin, distance is the Manhattan distance between the two flops.

==================================  =====  =================  =======  =========  ==========  ============  ====  ==========  ======  ========
link                                links  with hold buffers  buffers  delay, ns  mean k, ns  distance, um  skew  short path  margin  estimate
==================================  =====  =================  =======  =========  ==========  ============  ====  ==========  ======  ========
same leaf buffer                    1509   0                  0        0.000                  16.7          0     0           0       0
same clock gate, other leaf buffer  2149   29                 37       1.780      0.074       56.6          0     0           6       31
other clock gate                    1345   738                1492     116.400    0.167       143.4         367   0           576     542
from a port or a partition          7      0                  0        0.000                                0     0           0       0
==================================  =====  =================  =======  =========  ==========  ============  ====  ==========  ======  ========

0 of the 1,509 links between flops on one leaf buffer carry a hold buffer, and 738 of the 1,345 links between flops under different clock gates, with 1,492 of the 1,529 buffers.

Stage hold slack against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold slack of each endpoint on the final netlist with each stage's parasitics, less sign-off's own slack at that endpoint, over the endpoints whose sign-off hold slack is below 0.3 ns. A positive difference is a stage that reads hold better than sign-off, which is what that stage's margin must cover. The column of pins leaves out output ports. The last column is the 99th percentile against the session on sign-off's extraction, which differs from the stage's row by the parasitics alone. The row of sign-off's extraction is that session against sign-off's own report, so it holds what the router's timer and constraints alone give.

======  =====  =====================  =========  ======  =====  =====  =====  =========  ===============
corner  mode   parasitics             endpoints  mean    95%    99%    max    max, pins  99%, same timer
======  =====  =====================  =========  ======  =====  =====  =====  =========  ===============
slow    func   clock tree stage       23         0.045   0.221  0.249  0.257  0.257      0.250
slow    func   global route stage     23         0.091   0.439  0.449  0.451  0.451      0.450
slow    func   ECO stage              23         0.007   0.022  0.042  0.048  0.048      0.042
slow    func   sign-off's extraction  23         0.000   0.000  0.000  0.000  0.000
slow    shift  clock tree stage       7          0.147   0.246  0.255  0.257  0.257      0.255
slow    shift  global route stage     7          0.232   0.333  0.337  0.338  0.338      0.338
slow    shift  ECO stage              7          -0.018  0.012  0.013  0.013  0.013      0.014
slow    shift  sign-off's extraction  7          0.000   0.000  0.000  0.000  0.000
typ     func   clock tree stage       905        0.005   0.045  0.120  0.313  0.313      0.120
typ     func   global route stage     905        0.006   0.084  0.151  0.290  0.290      0.151
typ     func   ECO stage              905        0.009   0.025  0.032  0.062  0.062      0.031
typ     func   sign-off's extraction  905        0.000   0.000  0.000  0.001  0.001
typ     shift  clock tree stage       445        0.017   0.060  0.152  0.313  0.313      0.152
typ     shift  global route stage     445        0.015   0.062  0.173  0.422  0.422      0.173
typ     shift  ECO stage              445        0.005   0.024  0.040  0.062  0.062      0.041
typ     shift  sign-off's extraction  445        0.000   0.000  0.000  0.001  0.001
fast    func   clock tree stage       7641       0.006   0.025  0.097  0.297  0.297      0.100
fast    func   global route stage     7641       0.007   0.040  0.088  0.354  0.354      0.089
fast    func   ECO stage              7641       0.001   0.011  0.024  0.049  0.049      0.025
fast    func   sign-off's extraction  7641       0.000   0.000  0.000  0.003  0.003
fast    shift  clock tree stage       6885       0.006   0.025  0.102  0.297  0.297      0.109
fast    shift  global route stage     6885       0.006   0.030  0.079  0.414  0.414      0.081
fast    shift  ECO stage              6885       0.000   0.006  0.025  0.049  0.049      0.025
fast    shift  sign-off's extraction  6885       0.000   0.000  0.000  0.001  0.001
======  =====  =====================  =========  ======  =====  =====  =====  =========  ===============

Agreement with sign-off
~~~~~~~~~~~~~~~~~~~~~~~

The sessions on sign-off's extraction against ``report.json`` and each ``sta.tsv`` of sign-off. Both hold the same endpoints in every mode and corner. Differences above 2 ps are counted.

=====  ======  =========  ==============  =============  =====  =============  ============  ===========
mode   corner  endpoints  sign-off worst  session worst  apart  of them ports  max at ports  max at pins
=====  ======  =========  ==============  =============  =====  =============  ============  ===========
func   slow    15741      0.107           0.106          2623   111            0.312         0.077
func   typ     15741      0.118           0.118          550    111            0.191         0.049
func   fast    15741      0.103           0.103          281    111            0.123         0.030
shift  slow    10037      0.107           0.106          840    111            0.312         0.077
shift  typ     10037      0.118           0.118          548    111            0.191         0.049
shift  fast    10037      0.116           0.116          281    111            0.123         0.030
=====  ======  =========  ==============  =============  =====  =============  ============  ===========

The placement estimate leaves 3,241 drivers with loads without wire parasitics in ``func`` mode, and their wires count as zero in that stage's figures.

Not covered
-----------

The stage comparison runs every stage's parasitics on the final netlist, with its final clock tree and repair, and not on the netlist that the stage itself timed. The flow's stages time a mode of their own (``flow``) with both corners loaded, and these sessions the sign-off modes one corner at a time. Each buffer's delay is its delay on the path that it is judged by, and a buffer on an untimed pin has none. The partition's internal hold buffers are counted once, in its own section.
