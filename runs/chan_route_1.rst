Partition clock tree, routing and first sign-off
================================================

The partition ``chan`` at ``FFT_LEN`` 128 ran from synthesis to GDS with
``make chan``, through the stages that follow placement: clock tree and repair
at the slow and fast corners (``6_1_cts``), global route with antenna repair
(``6_2_grt``), fill and detailed route (``6_3_route``), then the final database,
extraction and the GDS merge (``6_final``). The timing views were written from
the routed database, one corner a session. Both runs used 8 threads, placement
seed 1 and router seed 1. The whole flow takes about three minutes.

First routed layout
-------------------

The first layout routed with no router violation and met timing at both
corners, but the full sign-off run failed on function:

.. code-block:: text

   FAIL  structure    fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0]
   FAIL  equiv        fail registers: 129 of 3283 registers' next states differ from the synthesised netlist
   FAIL  gatesim      fail final/test=workload: ... record 5: b_data 0705 at output position 28, expected 0706
   FAIL  electrical   fail port_buffers: 48 ports meet logic with no buffer or pad between: b_data[0], ...
   ERROR power        error run: the workload test=workload fails on the final netlist

Synthesis drives ``scan_out[0]`` from a tie cell whose net also feeds constant
inputs of the filter and the FFT. Stitching moved the port to the last flop of
chain 0 but left the tie net with the port's name, so a netlist written from the
layout joined the constant to the chain's last flop. Every wrong bin differs in
its last bit. The placement stage has had the same fault since scan stitching
was added. Stitching now renames such a net (``scan_out_0_tie``).

Sign-off wants a buffer between every port and its logic. Placement now runs
``buffer_ports`` and keeps every port buffer with ``dont_touch``, because later
repair removed the buffers of ``rst_n`` and ``ring_rst_n``, which carry no
input delay. Those two get their buffer by ``insert_buffer``.

The second run also showed a load of 68.8 fF against the macro's limit of 64 fF
on ``u_pfb.u_coefficients.u_mem/A_DOUT[14]``. Placement had pulled that read
capture flop, behind a buffer, 200 um towards the filter. The clock tree stage
now moves every read capture flop, with any buffer ahead of it, onto its macro
pin before the tree is built (122 flops), so the capture sits at the pin as the
plan requires.

==================================  ==============  ==============
figure                              first layout    second layout
==================================  ==============  ==============
setup WNS, slow, extracted (ns)     0.735           0.604
TNS (ns)                            0.000           0.000
hold WNS, both corners (ns)         0.053           0.065
global route overflow (tracks)      299             541
router violations                   0               0
standard cells                      22,345          22,090
standard-cell area (um2)            389,114         387,940
utilization                         57.8%           57.6%
sign-off checks failed              10              1 (mutants)
==================================  ==============  ==============

Overflow counts tracks over the reduced capacity of the global route (0.65 on
Metal2, 0.5 on Metal3, 0.15 above). Every such edge still has free tracks, and
the tightest area, at the coefficient memory's pins, reads 117% of what
detailed routing can fill on 0.4% of the die. Detailed routing closed in seven
iterations.

Utilization is standard cells over the core less the SRAMs and their 5 um halos
and reads 57.6%, below the 62% that the partition outline was sized for.

Clocks
------

The tree is built with clusters of at most 8 sinks and buffers at most 160 um
apart. The SRAM clock pins leave their gate's net during the build and hang
from the gate's output through a buffer of their own, so each macro is clocked
ahead of the registers of its wrapper. Figures are mean arrivals on the routed
and extracted database.

=============================================  ================  ================
figure                                         slow              fast
=============================================  ================  ================
``clk`` insertion delay, mean of 3,194 flops   1.615 ns          0.709 ns
``clk`` spread of flop arrivals                0.459 ns          0.187 ns
``ring_clk`` insertion delay, 92 flops         0.678 ns          0.295 ns
SRAM clock ahead of its wrapper's registers    0.24 to 0.41 ns   0.10 to 0.17 ns
worst read path slack                          2.067 ns
worst hold slack into an SRAM                  0.169 ns          0.078 ns
=============================================  ================  ================

The macros lead their own registers by less than the planned 0.5 ns, and by
least at the FFT delay memory (0.24 ns). The tree builder brings each SRAM
gate's clock pin in at the same time as the ungated flops, so the wrapper's
registers arrive about 0.3 ns after the mean and the macros near it. The read
margin and the hold into the macros are met regardless, the hold by repair
with a margin of 0.1 ns.

Sign-off
--------

The second layout passed every check of ``signoff run signoff/chan.toml`` but
the mutants (25 of 30 caught against 26), which stand in ``signoff/pending``
for the testbench. Its last line and figures:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1127 s
   SIGNOFF OPEN chan (not signed off): 27 passed; open: mutants; not applicable: frozen, rebuilt, levels, goals, faults, record

===============================  ==========
figure                           sign-off
===============================  ==========
setup slack (ns)                 0.586
hold slack (ns)                  0.065
clock latency (ns)               1.691
clock skew (ns)                  0.440
port skew (ns)                   0.073
clock slew at typical (ps)       68
power, workload (mW)             16.6
IR drop (%)                      0.05
DRC and router violations        0
===============================  ==========

The run was recorded with ``--record`` in ``runs/signoff.csv``. The drop is
that of the partition fed over all its TopMetal1 pins, so it leaves out the
top's share. DRC ran without the density rules.

Not checked here: the flat timing of partition and top, scan shift through the
chains, and the top, whose floorplan does not build at ``FFT_LEN`` 128.
