Synthesis of release 1.2: reset bounds and the reset bypass, synth-2
====================================================================

The partition's synthesis in the ``synth`` mode reported its 8.0 ns clock missed by 19.64 ns, on the path from ``ring_rst_n`` to ``u_ring.u_sync_ring_reset.stage1``. That flop is the first stage of the ``sync_2ff`` that takes the ring reset into the ``clk`` domain. In this mode the pin carries an input delay of 28.0 ns from its ``ring_clk`` edge, and the 8.0 ns bound between the clocks counted from the same edge, so the path read 28.0 ns against 7.79 ns required.

``rst_n`` into ``u_ring.u_sync_core_reset`` met only because its input delay of 4.0 ns and the bound of 8.0 ns both follow from the ``clk`` period. The ``synth`` mode now bounds each reset pin into the other domain by its own clock's period, which is its input delay plus 4.0 ns (:doc:`../doc/constraints`, Exceptions). With only that change the synthesis log named the ring reset's bypass into the ``ring_clk`` clears as the worst path, 0.31 ns short by the layout estimate and 1.30 ns to spare by the plain timing.

Synthesis also warned at both levels that a choice in front of a clear was built of cells that could pulse. It was the reset bypass of ``reset_sync``, and the RTL now places it as the kit's ``sg13g2_mux2_1`` (:doc:`../doc/design_review`, C10). The solve's ``cross_real_held`` and ``cross_imag_held`` are declared ahead of their first use. ``tools/README.rst`` holds the log lines.

Results
-------

Both levels were synthesized with ``make synth`` at 3 threads from commit 989db6a, and the flow was run on to the routed layouts and views in the same build folder as a control. Release 1.1's figures are those of its third record (``runs/signoff_6.rst``). Synthesis slack is by its own layout estimate, and the worst plain slack is by ideal clocks and wires before any repair.

.. csv-table::
   :header: "figure", "chan, 1.1", "chan, synth-2", "spol, 1.1", "spol, synth-2"

   "synthesis slack, ns", "-19.64", "0.01", "0.008", "0.03"
   "worst plain slack, ns", "-20.248", "-1.371", "-2.535", "-2.203"
   "cells", "18,570", "18,112", "33,624", "34,091"
   "buffers", "711", "423", "1,327", "1,531"
   "standard-cell area, um2", "307,292", "302,246", "514,773", "517,524"
   "clock gates (bits)", "12 (53)", "12 (53)", "", ""
   "routed setup slack, ns", "0.546", "0.624", "0.391", "0.253"
   "routed hold slack, ns", "0.043", "0.052", "0.013", "0.033"
   "routed cells", "22,247", "22,165", "41,837", "42,003"
   "routed cell area, um2", "385,671", "383,922", "657,243", "652,308"
   "utilization, %", "60.8", "60.5", "55.7", "55.2"

The partition's worst path by the estimate is now a twiddle product of FFT stage 0 (``u_fft.g_stage[0].g_twiddle.u_twiddle.product_ri[22]``), met by 0.01 ns, and synthesis reports that the clock is loose there. It lost 458 cells and 5,046 um2, 288 of the cells buffers. The top's worst path by the estimate runs from the ``yy`` accumulator's read register to its write data (``g_band[0].u_accum.u_yy``), met by 0.03 ns. The top gained 467 cells and 2,752 um2 with the same RTL but for the two moved declarations and the bypass cell, which it had before. Its synthesis also read the new partition's timing view, and the two causes were not separated.

Both routed layouts prove equal to the RTL (``make equiv``), and so do release 1.1's routed layouts of both levels against the changed RTL, which shows that the RTL changes alter no function. ``make scan-shift`` passes on 7 and 35 chains, the reset tests pass at all four seeds, and ``make four-state`` and ``make legs`` pass. The sign-off command passed ``lock``, ``design`` and ``bench`` at both levels, and its mutant check caught 26 of 30 in the partition, as in release 1.1.

At the top the mutant check caught 22 of 30 against 23 in release 1.1. It drew the same mutants and gave each the same verdict but one. Mutant 11 (``rtl/spol/calib_convert.sv``, line 17, bit 3 of the clamp constant 55 inverted in ``u_calib.u_convert_b.distance``) was set aside in release 1.1, where its spread proof succeeded in 15.7 s, and a further mutant drawn in its place (31, the leakage memory's read enable inverted) was caught. Here the same spread proof ran into its CPU limit, so mutant 11 counts as a survivor and no further mutant is drawn. The testbench catches no fewer mutants, but the figure is one below the release's floor. A control run with ``reset_sync`` as in release 1.1 and the other changes kept proved the spread of mutant 11 in 13.6 s and gave 23 of 30, so the bypass cell, which every clear of the proof's model now passes through, is what slows that proof.

Not checked
-----------

The sign-off command's timing, physical and crossing checks were not run on these layouts, so the top's routed setup slack of 0.253 ns, 0.138 ns below release 1.1, is the flow's figure alone. The partition's utilization falls further below the plan's 62%. The equivalence proofs run with ``control_rule`` off and so do not look for glitches on resets. The bypass cell's behaviour rests on its transistor netlist in the kit and on the order of events that :doc:`../doc/integration` (Scan) asks of the tester. It was not simulated at transistor level.
