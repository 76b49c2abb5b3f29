Reset trees built to the plan, chan-route-16 and spol-route-17
==============================================================

Release 1.1's worst asynchronous path at sign-off ran from ``u_core_reset.stage2`` to ``u_calib.valid_pipe[0]`` at the top, with 1.03 ns of recovery slack at slow. It passed the bypass multiplexer and 20 buffers and inverters, most of them ``sg13g2_buf_1`` and ``sg13g2_inv_1``, with slews up to 0.85 ns on the path:

.. code-block:: text

     6  134.8883    0.8543    0.7934    5.3149 ^ rebuffer9443/X (sg13g2_buf_1)
     4   67.5621    0.4304    0.4418    8.1766 ^ rebuffer9437/X (sg13g2_buf_1)
                                        1.0338   slack (MET)

The reset nets had no plan of their own. Timing-driven placement and every later repair buffered them like any high-fanout net, so clear pins sat 3 to 23 cells below the synchronizer at the top and 5 to 14 in the partition. The shallow pins near the synchronizer set the removal margin at fast (0.26 ns at the top) and the deep ones the recovery margin at slow.

Fix
---

``flow/reset_tree.tcl`` builds each synchronized reset as the plan's tree (``doc/plan.rst``, Reset distribution). It is sourced at the start of the placement stage, where the first placement has placed the clear pins and no buffer is on the nets yet. The pins are clustered by recursive bisection into leaves of at most 8 (``sg13g2_buf_4``), then 8 leaves a ``sg13g2_buf_8``, then 4 a ``sg13g2_buf_16`` up to a ``sg13g2_buf_16`` root beside the bypass. The tree's cells and nets are marked to be left alone, and the last global placement places them with their loads.

A first build sourced the script after the last global placement, on the placed and repaired nets (chan-route-15). It took out the 788 repair cells on the partition's core reset and gave the same tree. The partition's clock tree builder then made 720 leaves where release 1.1 had 624, and sign-off's power read 16.076 mW against the limit of 16.02 mW, so the tree was moved ahead of the last global placement (chan-route-16).

Results
-------

Written by ``make reset-tree`` on sign-off's parasitics, for release 1.1 from the layouts of chan-route-14 and spol-route-16 and after from chan-route-16 and spol-route-17 (``signoff run --only timing,placement`` for the partition and ``--only timing,power,placement`` for the top, with ``-j 3``). Depth counts cells from the synchronizer's output to a clear pin, the bypass included. Slack is in ns. Removal has no check in ``shift``, whose hold is cut from the reset pins.

=======  ============  =====  =====  ==========  ==========  ========  ========  =========  =========  =======  =======
level    reset         pins   depth  slew slow   slew fast   recovery  recovery  recovery   recovery   removal  removal
                                                             func      func      shift      shift      func     func
                                                             slow      fast      slow       fast       slow     fast
=======  ============  =====  =====  ==========  ==========  ========  ========  =========  =========  =======  =======
chan     core, before  3152   5-14   1.190       0.415       3.800     6.241     0.738      2.764      1.437    0.503
chan     core, after   3152   8      0.499       0.250       4.290     6.385     1.938      3.091      2.204    0.800
chan     ring, before  42     3-4    0.305       0.130       29.358    30.858    2.585      3.443      1.604    0.560
chan     ring, after   42     4      0.471       0.200       29.012    30.734    2.573      3.443      2.019    0.695
spol     core, before  4873   3-23   1.420       0.584       1.035     5.187     1.396      5.393      0.808    0.257
spol     core, after   4873   7      0.911       0.567       4.505     6.227     4.626      6.451      1.440    0.538
spol     ring, before  51     3-4    0.316       0.130       30.153    31.120    6.251      7.302      0.883    0.321
spol     ring, after   51     5      0.376       0.263       28.786    30.607    6.444      7.327      2.102    0.741
=======  ============  =====  =====  ==========  ==========  ========  ========  =========  =========  =======  =======

Cells by master, after: partition core 394 ``sg13g2_buf_4``, 50 ``sg13g2_buf_8``, 18 ``sg13g2_buf_16``, the bypass and 2 ``sg13g2_inv_1``; top core 610, 77 and 28 of the same and the bypass. Release 1.1's top core tree had 602 ``sg13g2_buf_1``, 262 ``sg13g2_inv_1`` and 101 other buffers and inverters.

==========================  ===========  ===========  ===========  ===========  =======
figure                      chan before  chan after   spol before  spol after   limit
==========================  ===========  ===========  ===========  ===========  =======
setup slack, ns             0.658        0.644        0.400        0.348        0.2
hold slack, ns              0.057        0.041        0.044        0.044        0
hold buffers                278          325          381          294          350, 1,620
cell area, um2              385,671      391,344      657,243      662,029      396,849, 703,033
power, mW                   15.968       16.022       80.519       16.969       16.02, 81.89
clock latency, ns           1.514        1.486        1.926        1.737        2.5 (top)
clock skew, ns              0.407        0.231        0.352        0.505        0.40 (top)
==========================  ===========  ===========  ===========  ===========  =======

Open
----

- The partition's power reads 16.022 mW, 0.002 mW over its limit. The reset trees draw 0.0004 mW of it. The rest is the clock tree, which the builder made differently on the new placement (leaves of 5 registers where release 1.1 had 6).
- The top's clock skew reads 0.505 ns against 0.40 ns on spol-route-17. Its cause was not looked into.
- The top's power of 16.969 mW comes from a run of ``--only timing,power,placement``, which counts the partitions only by their Liberty views, and is not comparable with release 1.1's whole run.
- The slew aim of 0.30 ns is missed at the SRAM read capture registers (0.50 ns in the partition at ``u_pfb.u_history_near``, 0.91 ns at the top at ``g_band[1].u_accum.u_xx``). The clock tree stage moves these registers to the macro pins after their leaves were built. The partition's ring tree reads 0.47 ns at ``u_ring.u_link.frame_prev``.
- Repair still buffers the synchronizer's own output ahead of the bypass, which also feeds a scan link: 2 ``sg13g2_inv_1`` in the partition's core reset and a buffer or an inverter pair on both ring resets, so the measured depth is above the plan's by 1 or 2.
- The reset nets run on the signal layers, not on the upper metals.
- ``make scan-shift`` passed on these layouts (7 chains of the partition, 35 of the top), and ``make reset-tests`` passed its four runs, which simulate the RTL. Sign-off's power of the partition was read in a separate ``--only power`` run on the same layout. Flat timing, equivalence, DRC, LVS and the views check were not run on these layouts.
- The layouts were built with ``flow/reset_tree.tcl`` before its comments and messages were last edited. Its commands are unchanged.
