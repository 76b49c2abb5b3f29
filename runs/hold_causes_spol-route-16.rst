Hold buffers by endpoint and cause, chan-route-14 and spol-route-16
===================================================================

Written by ``scripts/hold_causes.py`` with ``make hold-causes RUN=spol-route-16 CHAN_RUN=chan-route-14`` from the routed layouts of chan-route-14 and spol-route-16, their sign-off extraction and sign-off's timing reports. Each figure comes from a timing session of one level, corner and mode on the final database (``6_final.odb``) with the constraints in the sign-off modes (``func``, ``shift``), the clocks propagated, on-chip variation with the constraints' 5% derate, and removal and clock gating checks on, as sign-off times them. The SRAMs are read as macros, so that the port budgets count from the register that sign-off's rule picks, and each output delay is restated against its clock with the reference register's late arrival for setup and early arrival for hold, as sign-off's timer takes them. The top reads the partition through its Liberty view of the same corner. The top's sessions read the partition views that sign-off read for these layouts (block_libs_spol_CORNER given to make), written on the router's extraction before the views took sign-off's, because the partition's views of this commit differ from them.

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
chan   chan-route-14  278           23.847     173     6         0     0                99          0
spol   spol-route-16  381           34.300     350     31        0     0                0           0
=====  =============  ============  =========  ======  ========  ====  ===============  ==========  =========

Partition ``chan``, chan-route-14
---------------------------------

278 hold buffers (168 sg13g2_buf_1, 4 sg13g2_buf_2, 18 sg13g2_buf_4, 50 sg13g2_dlygate4sd1_1, 38 sg13g2_dlygate4sd3_1), 23.847 ns of cell delay in all at the fast corner.

==================  ==========  =======  =========  =========
endpoint class      cause       buffers  endpoints  delay, ns
==================  ==========  =======  =========  =========
SRAM address        margin      51       36         3.688
SRAM data and mask  margin      110      80         5.620
SRAM data and mask  estimate    4        2          0.309
partition links     short path  99       54         13.380
ring                margin      9        9          0.649
scan                margin      1        1          0.037
scan                estimate    2        2          0.080
other               margin      2        2          0.084
all                             278      186        23.847
==================  ==========  =======  =========  =========

The same buffers by cause, and by the stage that inserted them, found from the layouts that the stages wrote (``5_place.def``, ``6_1_cts.def``, ``6_2_grt.def``, the rest in the ECO stage).

==========  =======  =========  ============  =============  ===============  ======
cause       buffers  delay, ns  at placement  at clock tree  at global route  at ECO
==========  =======  =========  ============  =============  ===============  ======
margin      173      10.078     0             172            1                0
estimate    6        0.389      4             2              0                0
short path  99       13.380     0             72             27               0
==========  =======  =========  ============  =============  ===============  ======

Slack without the buffers (``s - d``, ns) of the same buffers, by the stage that inserted them.

============  =======  =======  =========  ============  ===========  =============  =========
inserted at   buffers  below 0  0 to 0.02  0.02 to 0.05  0.05 to 0.1  0.1 and above  not timed
============  =======  =======  =========  ============  ===========  =============  =========
placement     4        0        0          0             0            4              0
clock tree    246      72       0          46            126          2              0
global route  28       27       0          0             1            0              0
============  =======  =======  =========  ============  ===========  =============  =========

Of the 99 buffers on short paths, 99 are on paths from input ports, whose minimum input delay the constraints set.

On the final netlist, the 6 buffers of cause estimate have ``s - d`` below the margin with the placement estimate for 2, with the global-route estimate for 2, with the flow's extraction for 2, and with none of them for 4.

With the router's own slack for ``s`` (the session on sign-off's extraction) in place of sign-off's, 0 buffers change cause.

The paths that need their hold buffers most, with ``s``, ``s - d`` and ``k`` in ns::

   ft_b_in[15] -> u_feedthrough.ft_b_out[15]$_DFF_PP0_/D
      s 0.182  s-d -0.150  k 0.031  partition links, short path
   ft_b_in[13] -> u_feedthrough.ft_b_out[13]$_DFF_PP0_/D
      s 0.177  s-d -0.149  k 0.031  partition links, short path
   ft_b_in[16] -> u_feedthrough.ft_b_out[16]$_DFF_PP0_/D
      s 0.183  s-d -0.149  k 0.031  partition links, short path
   ft_b_in[14] -> u_feedthrough.ft_b_out[14]$_DFF_PP0_/D
      s 0.178  s-d -0.148  k 0.031  partition links, short path
   ft_b_in[9] -> u_feedthrough.ft_b_out[9]$_DFF_PP0_/D
      s 0.177  s-d -0.148  k 0.031  partition links, short path

Scan shift paths
~~~~~~~~~~~~~~~~

Every link of the chains, from the flop or port that drives a scan flop's ``SCD`` pin through buffers and inverters, grouped by where the two flops hang in the clock tree. 3,280 links, 3 hold buffers on them. Skew ``k`` and the causes are those of the buffers judged at that link's ``SCD`` pin, distance is the Manhattan distance between the two flops.

==================================  =====  =================  =======  =========  ==========  ============  ====  ==========  ======  ========
link                                links  with hold buffers  buffers  delay, ns  mean k, ns  distance, um  skew  short path  margin  estimate
==================================  =====  =================  =======  =========  ==========  ============  ====  ==========  ======  ========
same leaf buffer                    1225   0                  0        0.000                  14.2          0     0           0       0
same clock gate, other leaf buffer  2005   0                  0        0.000                  52.7          0     0           0       0
other clock gate                    43     0                  0        0.000                  350.2         0     0           0       0
from a port or a partition          7      3                  3        0.118      0.002                     0     0           1       2
==================================  =====  =================  =======  =========  ==========  ============  ====  ==========  ======  ========

0 of the 1,225 links between flops on one leaf buffer carry a hold buffer, and 0 of the 43 links between flops under different clock gates, with 0 of the 3 buffers.

Stage hold slack against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold slack of each endpoint on the final netlist with each stage's parasitics, less sign-off's own slack at that endpoint, over the endpoints whose sign-off hold slack is below 0.3 ns. A positive difference is a stage that reads hold better than sign-off, which is what that stage's margin must cover. The column of pins leaves out output ports. The last column is the 99th percentile against the session on sign-off's extraction, which differs from the stage's row by the parasitics alone. The row of sign-off's extraction is that session against sign-off's own report, so it holds what the router's timer and constraints alone give. A corner and mode without any endpoint below the limit has empty rows.

======  =====  =====================  =========  ======  =====  =====  =====  =========  ===============
corner  mode   parasitics             endpoints  mean    95%    99%    max    max, pins  99%, same timer
======  =====  =====================  =========  ======  =====  =====  =====  =========  ===============
slow    func   clock tree stage       52         -0.030  0.077  0.158  0.168  0.168      0.158
slow    func   global route stage     52         -0.015  0.048  0.093  0.105  0.105      0.093
slow    func   ECO stage              52         0.011   0.016  0.020  0.020  0.020      0.019
slow    func   sign-off's extraction  52         0.000   0.000  0.000  0.000  0.000
slow    shift  clock tree stage       5          0.100   0.164  0.167  0.168  0.168      0.167
slow    shift  global route stage     5          0.038   0.078  0.078  0.078  0.078      0.078
slow    shift  ECO stage              5          -0.001  0.007  0.008  0.008  0.008      0.008
slow    shift  sign-off's extraction  5          0.000   0.000  0.000  0.000  0.000
typ     func   clock tree stage       1002       0.010   0.063  0.280  0.327  0.155      0.280
typ     func   global route stage     1002       0.008   0.026  0.263  0.300  0.056      0.263
typ     func   ECO stage              1002       0.007   0.008  0.256  0.259  0.013      0.255
typ     func   sign-off's extraction  1002       0.000   0.000  0.000  0.001  0.001
typ     shift  clock tree stage       890        0.016   0.093  0.282  0.327  0.155      0.282
typ     shift  global route stage     890        0.011   0.029  0.264  0.300  0.058      0.264
typ     shift  ECO stage              890        0.007   0.004  0.256  0.259  0.007      0.256
typ     shift  sign-off's extraction  890        0.000   0.000  0.000  0.000  0.000
fast    func   clock tree stage       5293       0.009   0.023  0.160  0.353  0.207      0.160
fast    func   global route stage     5293       0.006   0.016  0.115  0.229  0.124      0.114
fast    func   ECO stage              5293       0.003   0.004  0.118  0.163  0.013      0.117
fast    func   sign-off's extraction  5293       0.000   0.000  0.000  0.001  0.001
fast    shift  clock tree stage       5052       0.010   0.024  0.168  0.353  0.207      0.168
fast    shift  global route stage     5052       0.006   0.015  0.163  0.251  0.187      0.163
fast    shift  ECO stage              5052       0.003   0.002  0.138  0.163  0.013      0.137
fast    shift  sign-off's extraction  5052       0.000   0.000  0.000  0.001  0.001
======  =====  =====================  =========  ======  =====  =====  =====  =========  ===============

Agreement with sign-off
~~~~~~~~~~~~~~~~~~~~~~~

The sessions on sign-off's extraction against ``report.json`` and each ``sta.tsv`` of sign-off. Both hold the same endpoints in every mode and corner. Differences above 2 ps are counted.

=====  ======  =========  ==============  =============  =====  =============  ============  ===========
mode   corner  endpoints  sign-off worst  session worst  apart  of them ports  max at ports  max at pins
=====  ======  =========  ==============  =============  =====  =============  ============  ===========
func   slow    9980       0.212           0.212          410    0              0.000         0.187
func   typ     9980       0.160           0.159          328    0              0.000         0.114
func   fast    9980       0.057           0.057          447    0              0.000         0.075
shift  slow    6501       0.284           0.284          272    0              0.000         0.050
shift  typ     6501       0.160           0.159          265    0              0.000         0.032
shift  fast    6501       0.057           0.057          224    0              0.000         0.028
=====  ======  =========  ==============  =============  =====  =============  ============  ===========

The placement estimate leaves 1,464 drivers with loads without wire parasitics in ``func`` mode, and their wires count as zero in that stage's figures.

Top ``spol``, spol-route-16
---------------------------

381 hold buffers (287 sg13g2_buf_1, 3 sg13g2_buf_2, 11 sg13g2_buf_4, 11 sg13g2_dlygate4sd1_1, 1 sg13g2_dlygate4sd2_1, 68 sg13g2_dlygate4sd3_1), 34.300 ns of cell delay in all at the fast corner.

==================  ========  =======  =========  =========
endpoint class      cause     buffers  endpoints  delay, ns
==================  ========  =======  =========  =========
solve registers     margin    2        2          0.105
solve registers     estimate  2        2          0.128
SRAM address        margin    46       32         2.606
SRAM data and mask  margin    213      141        10.580
SRAM data and mask  estimate  4        4          0.472
ring                estimate  2        2          0.229
scan                margin    7        7          0.446
scan                estimate  21       21         1.055
other               margin    82       82         18.377
other               estimate  2        2          0.301
all                           381      295        34.300
==================  ========  =======  =========  =========

The same buffers by cause, and by the stage that inserted them, found from the layouts that the stages wrote (``5_place.def``, ``6_1_cts.def``, ``6_2_grt.def``, the rest in the ECO stage).

========  =======  =========  ============  =============  ===============  ======
cause     buffers  delay, ns  at placement  at clock tree  at global route  at ECO
========  =======  =========  ============  =============  ===============  ======
margin    350      32.115     0             3              347              0
estimate  31       2.185      4             1              26               0
========  =======  =========  ============  =============  ===============  ======

Slack without the buffers (``s - d``, ns) of the same buffers, by the stage that inserted them.

============  =======  =======  =========  ============  ===========  =============  =========
inserted at   buffers  below 0  0 to 0.02  0.02 to 0.05  0.05 to 0.1  0.1 and above  not timed
============  =======  =======  =========  ============  ===========  =============  =========
placement     4        0        0          0             0            4              0
clock tree    4        0        0          2             1            1              0
global route  373      0        46         269           32           26             0
============  =======  =======  =========  ============  ===========  =============  =========

On the final netlist, the 31 buffers of cause estimate have ``s - d`` below the margin with the placement estimate for 3, with the global-route estimate for 26, with the flow's extraction for 11, and with none of them for 5.

With the router's own slack for ``s`` (the session on sign-off's extraction) in place of sign-off's, 0 buffers change cause.

The paths that need their hold buffers most, with ``s``, ``s - d`` and ``k`` in ns::

   g_band[0].u_accum.u_xx.u_port_a.addr_q[4]$_DFF_PP0_/Q -> g_band[0].u_accum.u_xx.u_mem/A_ADDR[4]
      s 0.104  s-d 0.007  k -0.341  SRAM address, margin
   g_band[0].u_accum.u_xx.u_port_a.addr_q[3]$_DFF_PP0_/Q -> g_band[0].u_accum.u_xx.u_mem/A_ADDR[3]
      s 0.129  s-d 0.011  k -0.332  SRAM address, margin
   adc1_data[7] -> u_adc_port.stream1[7]$_DFF_PP0_/D
      s 0.246  s-d 0.012  k 0.070  other, margin
   adc1_data[5] -> u_adc_port.stream1[5]$_DFF_PP0_/D
      s 0.247  s-d 0.012  k 0.070  other, margin
   adc1_data[0] -> u_adc_port.stream1[0]$_DFF_PP0_/D
      s 0.256  s-d 0.013  k 0.075  other, margin

Scan shift paths
~~~~~~~~~~~~~~~~

Every link of the chains, from the flop or port that drives a scan flop's ``SCD`` pin through buffers and inverters, grouped by where the two flops hang in the clock tree. 5,010 links, 28 hold buffers on them. Skew ``k`` and the causes are those of the buffers judged at that link's ``SCD`` pin, distance is the Manhattan distance between the two flops.

==================================  =====  =================  =======  =========  ==========  ============  ====  ==========  ======  ========
link                                links  with hold buffers  buffers  delay, ns  mean k, ns  distance, um  skew  short path  margin  estimate
==================================  =====  =================  =======  =========  ==========  ============  ====  ==========  ======  ========
same leaf buffer                    1437   0                  0        0.000                  13.8          0     0           0       0
same clock gate, other leaf buffer  3524   27                 27       1.430      0.096       49.5          0     0           6       21
other clock gate                    42     0                  0        0.000                  707.0         0     0           0       0
from a port or a partition          7      1                  1        0.071      0.082                     0     0           1       0
==================================  =====  =================  =======  =========  ==========  ============  ====  ==========  ======  ========

0 of the 1,437 links between flops on one leaf buffer carry a hold buffer, and 0 of the 42 links between flops under different clock gates, with 0 of the 28 buffers.

Stage hold slack against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold slack of each endpoint on the final netlist with each stage's parasitics, less sign-off's own slack at that endpoint, over the endpoints whose sign-off hold slack is below 0.3 ns. A positive difference is a stage that reads hold better than sign-off, which is what that stage's margin must cover. The column of pins leaves out output ports. The last column is the 99th percentile against the session on sign-off's extraction, which differs from the stage's row by the parasitics alone. The row of sign-off's extraction is that session against sign-off's own report, so it holds what the router's timer and constraints alone give. A corner and mode without any endpoint below the limit has empty rows.

======  =====  =====================  =========  ======  =====  =====  =====  =========  ===============
corner  mode   parasitics             endpoints  mean    95%    99%    max    max, pins  99%, same timer
======  =====  =====================  =========  ======  =====  =====  =====  =========  ===============
slow    func   clock tree stage       299        -0.018  0.026  0.047  0.051  0.051      0.047
slow    func   global route stage     299        -0.012  0.029  0.050  0.063  0.063      0.050
slow    func   ECO stage              299        0.016   0.026  0.030  0.033  0.033      0.030
slow    func   sign-off's extraction  299        0.000   0.000  0.001  0.001  0.001
slow    shift  clock tree stage       0
slow    shift  global route stage     0
slow    shift  ECO stage              0
slow    shift  sign-off's extraction  0
typ     func   clock tree stage       979        0.002   0.042  0.119  0.341  0.341      0.119
typ     func   global route stage     979        0.002   0.037  0.080  0.366  0.366      0.080
typ     func   ECO stage              979        0.005   0.016  0.022  0.034  0.034      0.022
typ     func   sign-off's extraction  979        0.000   0.001  0.001  0.001  0.001
typ     shift  clock tree stage       319        0.012   0.052  0.304  0.341  0.341      0.304
typ     shift  global route stage     319        0.002   0.075  0.159  0.348  0.348      0.159
typ     shift  ECO stage              319        0.000   0.014  0.026  0.034  0.034      0.026
typ     shift  sign-off's extraction  319        0.000   0.000  0.001  0.001  0.001
fast    func   clock tree stage       7699       0.006   0.024  0.087  0.464  0.324      0.087
fast    func   global route stage     7699       0.006   0.024  0.059  0.382  0.347      0.059
fast    func   ECO stage              7699       0.002   0.007  0.014  0.355  0.033      0.014
fast    func   sign-off's extraction  7699       0.000   0.000  0.000  0.001  0.001
fast    shift  clock tree stage       6941       0.005   0.021  0.068  0.464  0.324      0.068
fast    shift  global route stage     6941       0.006   0.024  0.076  0.501  0.361      0.076
fast    shift  ECO stage              6941       0.001   0.005  0.014  0.355  0.033      0.014
fast    shift  sign-off's extraction  6941       0.000   0.000  0.000  0.001  0.001
======  =====  =====================  =========  ======  =====  =====  =====  =========  ===============

Agreement with sign-off
~~~~~~~~~~~~~~~~~~~~~~~

The sessions on sign-off's extraction against ``report.json`` and each ``sta.tsv`` of sign-off. Both hold the same endpoints in every mode and corner. Differences above 2 ps are counted.

=====  ======  =========  ==============  =============  =====  =============  ============  ===========
mode   corner  endpoints  sign-off worst  session worst  apart  of them ports  max at ports  max at pins
=====  ======  =========  ==============  =============  =====  =============  ============  ===========
func   slow    15741      0.187           0.187          540    1              0.002         0.075
func   typ     15741      0.118           0.118          308    0              0.000         0.049
func   fast    15741      0.044           0.044          172    0              0.000         0.033
shift  slow    10037      0.383           0.384          534    1              0.002         0.075
shift  typ     10037      0.178           0.178          308    0              0.000         0.049
shift  fast    10037      0.044           0.044          173    0              0.000         0.033
=====  ======  =========  ==============  =============  =====  =============  ============  ===========

The placement estimate leaves 3,289 drivers with loads without wire parasitics in ``func`` mode, and their wires count as zero in that stage's figures.

Not covered
-----------

The stage comparison runs every stage's parasitics on the final netlist, with its final clock tree and repair, and not on the netlist that the stage itself timed. The flow's stages time a mode of their own (``flow``) with both corners loaded, and these sessions the sign-off modes one corner at a time. Each buffer's delay is its delay on the path that it is judged by, and a buffer on an untimed pin has none. The partition's internal hold buffers are counted once, in its own section.
