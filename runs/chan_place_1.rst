Partition placement
===================

The partition ``chan`` at ``FFT_LEN`` 256 ran from synthesis to placement with
``make chan``: floorplan and grid, scan swap, first placement and stitching,
then timing-driven placement and repair at the slow corner (1.08 V, 125 C)
against ``constraints/chan.sdc`` in the flow mode, with ideal clocks, 5% derate
and 0.25 ns of setup uncertainty.

==========================  ==============
figure                      value
==========================  ==============
die (um)                    1,197.6 x 1,069.7
worst setup slack (ns)      0.895
total negative slack (ns)   0.000
worst hold slack (ns)       -0.741, ideal clocks, not repaired here
standard cells              24,219
standard-cell area (um2)    496,335
utilization at placement    55.1%
slew, load and fanout       no violations
==========================  ==============

The worst path of ``clk`` is inside the FFT's twiddle multiplier:

.. code-block:: text

   clk 0.895 u_fft.g_stage[0].g_twiddle.u_twiddle.weight_re[3] -> u_fft.g_stage[0].g_twiddle.u_twiddle.product_rr[22]

Utilization is standard cells over the core less the SRAM outlines and their
5 um halos. It reads 55.1% at placement against a planned 61.7% once the
clock tree and repair have grown the cells by the assumed 18%.

All 4,990 flip-flops became scan flip-flops. The six ``clk`` chains hold 817
flip-flops each (the last holds 813), 2% over the plan's 800, because seven
chain ports with one reserved for ``ring_clk`` cannot hold 4,898 ``clk``
flip-flops in chains of 800. The ``ring_clk`` chain holds 92. No chain ends on
a synchronizer's first stage. Each chain was traced from ``scan_out`` back to
its ``scan_in`` through the database, and no shift simulation was run.

The macro check found every SRAM's pin edge facing its pair channel, 43.8 um
for the history and coefficient pair and 40.7 um for the history and FFT delay
pair. It was seen to fail on two altered plans, one with the coefficient memory
turned R0 and one with it moved into its channel.

A first top placement showed a slew of 2.55 ns against a limit of 2.51 ns on
``scan_out[6]`` of every copy, driven from a flip-flop far inside the
partition. Repair in the partition now keeps a margin of 20% on slew and load
limits, after which neither level has a limit violation.

Hold, the clock tree, routing, IR drop and the partition's views at the fast
corner were not checked in this run. The views were written from the placed
database.
