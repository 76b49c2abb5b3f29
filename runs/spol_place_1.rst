Top placement
=============

The top ``spol`` ran from synthesis to placement with ``make spol``, reading
the four partitions as hardened blocks from the partition's placed abstract and
slow timing view. The settings are those of the partition run, with
``constraints/spol.sdc`` in the flow mode.

==========================  ==============
figure                      value
==========================  ==============
die (um)                    3,483.8 x 2,177.3 (7.585 mm2, 1.600 to 1)
strip width (um)            1,033.0
worst setup slack (ns)      0.081
total negative slack (ns)   0.000
worst hold slack (ns)       -0.690, ideal clocks, not repaired here
standard cells              41,166
standard-cell area (um2)    641,505
utilization at placement    71.7% of the strip's free area
slew, load and fanout       no violations
==========================  ==============

The die exceeds the 7.0 mm2 budget by 0.585 mm2, because the partition
outline follows from its measured area (``synth_fft_len.rst``).

The worst path of ``clk`` is an accumulator read: the SRAM's data leaves 6.91
ns after its clock, and the capture flip-flop's enable adds a multiplexer in
front of its data pin.

.. code-block:: text

   clk 0.081 g_band[1].u_accum.u_xyi.u_mem -> g_band[1].u_accum.u_xyi.u_port_b.dout[26]

Two earlier placements of intermediate RTL came first. The first had no margin
on slew limits, and the partitions' ``scan_out[6]`` pins broke the slew limit
(see ``chan_place_1.rst``). The second read -0.034 ns on the path from
``scan_en`` into ``u_chan2``: the flow mode times ``scan_en`` against the 8 ns
clock, and the partition's timing view gives ``scan_en`` a setup of 2.25 ns
behind its own buffer tree. That path is not timed at 8 ns in either sign-off
mode.

==============================  =========  ==========  =========
figure                          first      second      this run
==============================  =========  ==========  =========
worst setup slack (ns)          0.062      -0.034      0.081
total negative slack (ns)       0.000      -0.036      0.000
slew violations                 8          0           0
==============================  =========  ==========  =========

Every accumulator faces a clear channel of 67.3 um with its pins, and the
leakage memory faces a clear band of 66.9 um to the south. The top's own 4,900
flip-flops form six ``clk`` chains of at most 800 and one ``ring_clk`` chain
of 101. The partitions' chains reach ``scan_in[34:7]`` and ``scan_out[34:7]``
through the RTL's own wiring.

The placer's routing estimate rated the top 1% of the strip at 1.49 times its
target and the top 5% at 1.1 to 1.2. Global routing, the clock tree, hold and
IR drop were not run.
