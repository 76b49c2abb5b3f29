Hold buffers by endpoint and cause, chan-route-20 and spol-route-21
===================================================================

Written by ``scripts/hold_causes.py`` with ``make hold-causes RUN=spol-route-21 CHAN_RUN=chan-route-20`` from the routed layouts of chan-route-20 and spol-route-21, their sign-off extraction and sign-off's timing reports. Each figure comes from a timing session of one level, corner and mode on the final database (``6_final.odb``) with the constraints in the sign-off modes (``func``, ``shift``), the clocks propagated, on-chip variation with the constraints' 5% derate, and removal and clock gating checks on, as sign-off times them. The SRAMs are read as macros, so that the port budgets count from the register that sign-off's rule picks, and each output delay is restated against its clock with the reference register's late arrival for setup and early arrival for hold, as sign-off's timer takes them. The top reads the partition through its Liberty view of the same corner.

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
chan   chan-route-20  196           12.449     33      6         5     0                150         2
spol   spol-route-21  98            14.096     35      5         57    0                1           0
=====  =============  ============  =========  ======  ========  ====  ===============  ==========  =========

Partition ``chan``, chan-route-20
---------------------------------

196 hold buffers (125 sg13g2_buf_1, 11 sg13g2_buf_2, 49 sg13g2_dlygate4sd1_1, 10 sg13g2_dlygate4sd2_1, 1 sg13g2_dlygate4sd3_1), 12.449 ns of cell delay in all at the fast corner.

===============  ==========  =======  =========  =========
endpoint class   cause       buffers  endpoints  delay, ns
===============  ==========  =======  =========  =========
SRAM address     estimate    2        1          0.118
partition links  short path  150      54         9.816
ring             margin      8        8          0.301
scan             margin      3        3          0.162
scan             not timed   1        1          not timed
other            margin      22       15         1.328
other            estimate    4        3          0.338
other            skew        5        3          0.387
other            not timed   1        1          not timed
all                          196      89         12.449
===============  ==========  =======  =========  =========

The same buffers by cause, and by the stage that inserted them, found from the layouts that the stages wrote (``5_place.def``, ``6_1_cts.def``, ``6_2_grt.def``, the rest in the ECO stage).

==========  =======  =========  ============  =============  ===============  ======
cause       buffers  delay, ns  at placement  at clock tree  at global route  at ECO
==========  =======  =========  ============  =============  ===============  ======
margin      33       1.791      0             18             15               0
estimate    6        0.456      2             0              4                0
skew        5        0.387      0             3              2                0
short path  150      9.816      0             117            33               0
not timed   2        0.000      0             0              2                0
==========  =======  =========  ============  =============  ===============  ======

Slack without the buffers (``s - d``, ns) of the same buffers, by the stage that inserted them.

============  =======  =======  =========  ============  ===========  =============  =========
inserted at   buffers  below 0  0 to 0.02  0.02 to 0.05  0.05 to 0.1  0.1 and above  not timed
============  =======  =======  =========  ============  ===========  =============  =========
placement     2        0        0          0             0            2              0
clock tree    138      120      3          7             8            0              0
global route  56       35       4          3             8            4              2
============  =======  =======  =========  ============  ===========  =============  =========

Of the 150 buffers on short paths, 150 are on paths from input ports, whose minimum input delay the constraints set.

On the final netlist, the 6 buffers of cause estimate have ``s - d`` below the margin with the placement estimate for 0, with the global-route estimate for 3, with the flow's extraction for 0, and with none of them for 3.

With the router's own slack for ``s`` (the session on sign-off's extraction) in place of sign-off's, 1 buffers change cause: 1 from margin to estimate.

The paths that need their hold buffers most, with ``s``, ``s - d`` and ``k`` in ns::

   s_data[12] -> s_data_q[12]$_DFF_PN0_/D
      s 0.129  s-d -0.106  k -0.005  partition links, short path
   ft_b_in[6] -> u_feedthrough.ft_b_out[6]$_DFF_PN0_/D
      s 0.029  s-d -0.104  k 0.010  partition links, short path
   ft_b_in[8] -> u_feedthrough.ft_b_out[8]$_DFF_PN0_/D
      s 0.073  s-d -0.103  k 0.010  partition links, short path
   ft_b_in[2] -> u_feedthrough.ft_b_out[2]$_DFF_PN0_/D
      s 0.069  s-d -0.102  k 0.010  partition links, short path
   ft_b_in[11] -> u_feedthrough.ft_b_out[11]$_DFF_PN0_/D
      s 0.084  s-d -0.101  k 0.010  partition links, short path

Scan shift paths
~~~~~~~~~~~~~~~~

Every link of the chains, from the flop or port that drives a scan flop's ``SCD`` pin through buffers and inverters, grouped by where the two flops hang in the clock tree. 3,280 links, 3 hold buffers on them. Skew ``k`` and the causes are those of the buffers judged at that link's ``SCD`` pin, distance is the Manhattan distance between the two flops.

==================================  =====  =================  =======  =========  ==========  ============  ====  ==========  ======  ========
link                                links  with hold buffers  buffers  delay, ns  mean k, ns  distance, um  skew  short path  margin  estimate
==================================  =====  =================  =======  =========  ==========  ============  ====  ==========  ======  ========
same leaf buffer                    1147   0                  0        0.000                  14.7          0     0           0       0
same clock gate, other leaf buffer  2083   0                  0        0.000                  52.1          0     0           0       0
other clock gate                    43     1                  1        0.074      0.219       372.0         0     0           1       0
from a port or a partition          7      2                  2        0.088      0.033                     0     0           2       0
==================================  =====  =================  =======  =========  ==========  ============  ====  ==========  ======  ========

0 of the 1,147 links between flops on one leaf buffer carry a hold buffer, and 1 of the 43 links between flops under different clock gates, with 1 of the 3 buffers.

Stage hold slack against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold slack of each endpoint on the final netlist with each stage's parasitics, less sign-off's own slack at that endpoint, over the endpoints whose sign-off hold slack is below 0.3 ns. A positive difference is a stage that reads hold better than sign-off, which is what that stage's margin must cover. The column of pins leaves out output ports. The last column is the 99th percentile against the session on sign-off's extraction, which differs from the stage's row by the parasitics alone. The row of sign-off's extraction is that session against sign-off's own report, so it holds what the router's timer and constraints alone give. A corner and mode without any endpoint below the limit has empty rows.

======  =====  =====================  =========  ======  ======  ======  ======  =========  ===============
corner  mode   parasitics             endpoints  mean    95%     99%     max     max, pins  99%, same timer
======  =====  =====================  =========  ======  ======  ======  ======  =========  ===============
slow    func   clock tree stage       11         0.032   0.055   0.056   0.056   0.056      0.055
slow    func   global route stage     11         0.006   0.018   0.021   0.022   0.022      0.021
slow    func   ECO stage              11         -0.025  -0.006  0.009   0.012   0.012      0.009
slow    func   sign-off's extraction  11         0.000   0.000   0.000   0.000   0.000
slow    shift  clock tree stage       10         0.042   0.055   0.056   0.056   0.056      0.055
slow    shift  global route stage     10         0.000   0.018   0.023   0.025   0.025      0.023
slow    shift  ECO stage              10         -0.029  -0.025  -0.025  -0.025  -0.025     -0.025
slow    shift  sign-off's extraction  10         0.000   0.000   0.000   0.000   0.000
typ     func   clock tree stage       961        0.013   0.056   0.279   0.290   0.157      0.279
typ     func   global route stage     961        0.008   0.025   0.307   0.313   0.091      0.307
typ     func   ECO stage              961        0.006   0.007   0.279   0.280   0.011      0.279
typ     func   sign-off's extraction  961        0.000   0.000   0.000   0.000   0.000
typ     shift  clock tree stage       921        0.016   0.058   0.280   0.290   0.157      0.280
typ     shift  global route stage     921        0.007   0.023   0.283   0.290   0.049      0.283
typ     shift  ECO stage              921        0.006   0.006   0.279   0.280   0.009      0.279
typ     shift  sign-off's extraction  921        0.000   0.000   0.000   0.000   0.000
fast    func   clock tree stage       5330       0.010   0.032   0.191   0.305   0.252      0.191
fast    func   global route stage     5330       0.006   0.017   0.150   0.284   0.206      0.150
fast    func   ECO stage              5330       0.003   0.004   0.172   0.177   0.019      0.172
fast    func   sign-off's extraction  5330       0.000   0.000   0.000   0.001   0.001
fast    shift  clock tree stage       5092       0.011   0.033   0.193   0.305   0.252      0.192
fast    shift  global route stage     5092       0.006   0.016   0.156   0.275   0.275      0.156
fast    shift  ECO stage              5092       0.003   0.003   0.173   0.177   0.019      0.172
fast    shift  sign-off's extraction  5092       0.000   0.000   0.000   0.001   0.001
======  =====  =====================  =========  ======  ======  ======  ======  =========  ===============

Agreement with sign-off
~~~~~~~~~~~~~~~~~~~~~~~

The sessions on sign-off's extraction against ``report.json`` and each ``sta.tsv`` of sign-off. Both hold the same endpoints in every mode and corner. Differences above 2 ps are counted.

=====  ======  =========  ==============  =============  =====  =============  ============  ===========
mode   corner  endpoints  sign-off worst  session worst  apart  of them ports  max at ports  max at pins
=====  ======  =========  ==============  =============  =====  =============  ============  ===========
func   slow    9980       0.214           0.215          3390   0              0.000         0.156
func   typ     9980       0.118           0.118          386    0              0.000         0.099
func   fast    9980       0.029           0.029          224    0              0.000         0.066
shift  slow    6501       0.214           0.215          231    0              0.000         0.076
shift  typ     6501       0.118           0.118          231    0              0.000         0.049
shift  fast    6501       0.029           0.029          206    0              0.000         0.034
=====  ======  =========  ==============  =============  =====  =============  ============  ===========

The placement estimate leaves 1,472 drivers with loads without wire parasitics in ``func`` mode, and their wires count as zero in that stage's figures.

Top ``spol``, spol-route-21
---------------------------

98 hold buffers (16 sg13g2_buf_1, 1 sg13g2_buf_2, 10 sg13g2_dlygate4sd1_1, 70 sg13g2_dlygate4sd2_1, 1 sg13g2_dlygate4sd3_1), 14.096 ns of cell delay in all at the fast corner.

==================  ==========  =======  =========  =========
endpoint class      cause       buffers  endpoints  delay, ns
==================  ==========  =======  =========  =========
SRAM data and mask  estimate    1        1          0.309
ring                margin      9        9          1.636
scan                margin      2        2          0.093
other               margin      24       22         3.662
other               estimate    4        4          0.800
other               skew        57       56         7.425
other               short path  1        1          0.171
all                             98       95         14.096
==================  ==========  =======  =========  =========

The same buffers by cause, and by the stage that inserted them, found from the layouts that the stages wrote (``5_place.def``, ``6_1_cts.def``, ``6_2_grt.def``, the rest in the ECO stage).

==========  =======  =========  ============  =============  ===============  ======
cause       buffers  delay, ns  at placement  at clock tree  at global route  at ECO
==========  =======  =========  ============  =============  ===============  ======
margin      35       5.391      0             9              26               0
estimate    5        1.109      1             4              0                0
skew        57       7.425      0             1              56               0
short path  1        0.171      0             0              1                0
==========  =======  =========  ============  =============  ===============  ======

Slack without the buffers (``s - d``, ns) of the same buffers, by the stage that inserted them.

============  =======  =======  =========  ============  ===========  =============  =========
inserted at   buffers  below 0  0 to 0.02  0.02 to 0.05  0.05 to 0.1  0.1 and above  not timed
============  =======  =======  =========  ============  ===========  =============  =========
placement     1        0        0          0             0            1              0
clock tree    14       1        0          1             8            4              0
global route  83       57       14         0             12           0              0
============  =======  =======  =========  ============  ===========  =============  =========

Of the 1 buffers on short paths, 1 are on paths from input ports, whose minimum input delay the constraints set.

On the final netlist, the 5 buffers of cause estimate have ``s - d`` below the margin with the placement estimate for 4, with the global-route estimate for 1, with the flow's extraction for 0, and with none of them for 1.

With the router's own slack for ``s`` (the session on sign-off's extraction) in place of sign-off's, 2 buffers change cause: 2 from skew to margin.

The paths that need their hold buffers most, with ``s``, ``s - d`` and ``k`` in ns::

   adc3_data[4] -> u_adc_port.stream3[4]$_DFF_PN0_/D
      s 0.115  s-d -0.015  k 0.100  other, skew
   adc3_data[0] -> u_adc_port.stream3[0]$_DFF_PN0_/D
      s 0.115  s-d -0.015  k 0.099  other, skew
   adc3_data[11] -> u_adc_port.stream3[11]$_DFF_PN0_/D
      s 0.111  s-d -0.015  k 0.098  other, skew
   adc3_data[13] -> u_adc_port.stream3[13]$_DFF_PN0_/D
      s 0.114  s-d -0.015  k 0.096  other, skew
   adc3_data[10] -> u_adc_port.stream3[10]$_DFF_PN0_/D
      s 0.116  s-d -0.014  k 0.099  other, skew

Scan shift paths
~~~~~~~~~~~~~~~~

Every link of the chains, from the flop or port that drives a scan flop's ``SCD`` pin through buffers and inverters, grouped by where the two flops hang in the clock tree. 5,010 links, 2 hold buffers on them. Skew ``k`` and the causes are those of the buffers judged at that link's ``SCD`` pin, distance is the Manhattan distance between the two flops.

==================================  =====  =================  =======  =========  ==========  ============  ====  ==========  ======  ========
link                                links  with hold buffers  buffers  delay, ns  mean k, ns  distance, um  skew  short path  margin  estimate
==================================  =====  =================  =======  =========  ==========  ============  ====  ==========  ======  ========
same leaf buffer                    1245   0                  0        0.000                  14.5          0     0           0       0
same clock gate, other leaf buffer  3717   1                  1        0.045      0.120       63.7          0     0           1       0
other clock gate                    41     1                  1        0.047      0.093       757.8         0     0           1       0
from a port or a partition          7      0                  0        0.000                                0     0           0       0
==================================  =====  =================  =======  =========  ==========  ============  ====  ==========  ======  ========

0 of the 1,245 links between flops on one leaf buffer carry a hold buffer, and 1 of the 41 links between flops under different clock gates, with 1 of the 2 buffers.

Stage hold slack against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold slack of each endpoint on the final netlist with each stage's parasitics, less sign-off's own slack at that endpoint, over the endpoints whose sign-off hold slack is below 0.3 ns. A positive difference is a stage that reads hold better than sign-off, which is what that stage's margin must cover. The column of pins leaves out output ports. The last column is the 99th percentile against the session on sign-off's extraction, which differs from the stage's row by the parasitics alone. The row of sign-off's extraction is that session against sign-off's own report, so it holds what the router's timer and constraints alone give. A corner and mode without any endpoint below the limit has empty rows.

======  =====  =====================  =========  =====  =====  =====  =====  =========  ===============
corner  mode   parasitics             endpoints  mean   95%    99%    max    max, pins  99%, same timer
======  =====  =====================  =========  =====  =====  =====  =====  =========  ===============
slow    func   clock tree stage       3          0.109  0.128  0.128  0.128  0.128      0.128
slow    func   global route stage     3          0.111  0.169  0.177  0.179  0.179      0.177
slow    func   ECO stage              3          0.015  0.031  0.033  0.033  0.033      0.033
slow    func   sign-off's extraction  3          0.000  0.000  0.000  0.000  0.000
slow    shift  clock tree stage       3          0.109  0.128  0.128  0.128  0.128      0.128
slow    shift  global route stage     3          0.116  0.143  0.143  0.143  0.143      0.143
slow    shift  ECO stage              3          0.015  0.031  0.033  0.033  0.033      0.033
slow    shift  sign-off's extraction  3          0.000  0.000  0.000  0.000  0.000
typ     func   clock tree stage       626        0.023  0.085  0.222  0.411  0.362      0.222
typ     func   global route stage     626        0.015  0.074  0.122  0.370  0.198      0.122
typ     func   ECO stage              626        0.011  0.032  0.064  0.501  0.091      0.064
typ     func   sign-off's extraction  626        0.000  0.001  0.001  0.001  0.001
typ     shift  clock tree stage       395        0.031  0.123  0.256  0.411  0.362      0.256
typ     shift  global route stage     395        0.017  0.059  0.107  0.374  0.177      0.107
typ     shift  ECO stage              395        0.008  0.033  0.071  0.501  0.091      0.071
typ     shift  sign-off's extraction  395        0.000  0.001  0.001  0.001  0.001
fast    func   clock tree stage       7861       0.008  0.031  0.202  0.401  0.401      0.202
fast    func   global route stage     7861       0.009  0.031  0.122  0.283  0.283      0.122
fast    func   ECO stage              7861       0.004  0.011  0.030  0.307  0.049      0.030
fast    func   sign-off's extraction  7861       0.000  0.000  0.000  0.001  0.001
fast    shift  clock tree stage       7207       0.007  0.028  0.254  0.401  0.401      0.254
fast    shift  global route stage     7207       0.009  0.028  0.116  0.420  0.420      0.116
fast    shift  ECO stage              7207       0.003  0.005  0.036  0.307  0.049      0.035
fast    shift  sign-off's extraction  7207       0.000  0.000  0.000  0.001  0.001
======  =====  =====================  =========  =====  =====  =====  =====  =========  ===============

Agreement with sign-off
~~~~~~~~~~~~~~~~~~~~~~~

The sessions on sign-off's extraction against ``report.json`` and each ``sta.tsv`` of sign-off. Both hold the same endpoints in every mode and corner. Differences above 2 ps are counted.

=====  ======  =========  ==============  =============  =====  =============  ============  ===========
mode   corner  endpoints  sign-off worst  session worst  apart  of them ports  max at ports  max at pins
=====  ======  =========  ==============  =============  =====  =============  ============  ===========
func   slow    15741      0.260           0.261          656    0              0.000         0.081
func   typ     15741      0.152           0.152          315    0              0.000         0.045
func   fast    15741      0.065           0.065          166    0              0.000         0.034
shift  slow    10037      0.260           0.261          595    0              0.000         0.081
shift  typ     10037      0.152           0.152          308    0              0.000         0.045
shift  fast    10037      0.065           0.065          166    0              0.000         0.034
=====  ======  =========  ==============  =============  =====  =============  ============  ===========

The placement estimate leaves 3,096 drivers with loads without wire parasitics in ``func`` mode, and their wires count as zero in that stage's figures.

Not covered
-----------

The stage comparison runs every stage's parasitics on the final netlist, with its final clock tree and repair, and not on the netlist that the stage itself timed. The flow's stages time a mode of their own (``flow``) with both corners loaded, and these sessions the sign-off modes one corner at a time. Each buffer's delay is its delay on the path that it is judged by, and a buffer on an untimed pin has none. The partition's internal hold buffers are counted once, in its own section.
