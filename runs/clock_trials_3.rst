Clock tree trials 3, the top's ring_clk tree and the SRAM lead floor
====================================================================

Trials on release 1.1's third record (commit 580e7f3, chan-route-14 and spol-route-16). Each trial was built from the clock tree stage on in a build folder of its own at 3 threads. The SRAM leads were read with ``make sram-clock-lead`` on the flow's own extraction of each routed level, and the clock pins' slew with sign-off's extraction of release 1.1. The scripts that read the trees and arrivals during the trials were kept outside the repository.

The top's ring_clk tree
-----------------------

On spol-route-15 the top's 102 ring registers stood in two groups, beside the north pin and at 300 to 540 um east, 1,200 to 1,300 um north, and the tree builder gave them a ``sg13g2_buf_16`` root at (316, 1569 um) with five branches, four levels and 62 buffers. With chan-route-14's views the top was placed again, and global placement put all 102 registers at 900 to 1,100 um east and 1,000 to 1,300 um north, beside the partitions and 1.6 mm from the pin. The builder kept its root beside the pin at (327, 1924 um), with a single load, and reached the registers through two ``sg13g2_buf_4`` cells of one load each, the first at the west edge (82, 1240 um). That chain ran about 1 mm out of the way and took the first branch to 0.687 ns on the placement estimate. Below it the registers took three levels, so they sat five stages deep at 1.385 ns at sign-off.

The tree stage now takes out a chain of single loads between the ``ring_clk`` pin and the tree's first branch, gives that branch a ``sg13g2_buf_16`` and feeds it by a trunk of ``sg13g2_buf_16`` every 400 um from the pin, as the partition pins are fed. On spol-route-16's placement (trial ``spol-ring-1``) the tree stage reported:

.. code-block:: text

   ring clock: 2 chained buffers taken out, clkbuf_2_0_0_ring_clk fed by 4 trunk cells

The trunk runs down the column between the first sub-band's SRAMs and across to the registers, and the root's input is reached at 0.707 ns on the placement estimate. A top placed again with other partition views need not show the chain: trial ``spol-lead-1`` below placed the ring registers beside the pin once more, and the builder's tree there had no chain (four levels, 0.92 ns on the flow's extraction), so the stage left it alone.

.. csv-table::
   :header: "run", "ring registers, ns", "stages", "ring_clk tree buffers", "clk skew, ns", "setup, ns", "hold, ns"

   "spol-route-15", "0.785", "4", "62", "0.419", "0.293", "0.049"
   "spol-route-16", "1.385", "5", "34", "0.352", "0.400", "0.044"
   "spol-ring-1", "1.091", "7", "36", "0.406", "0.231", "0.043"

The ring figures are sign-off's mean arrival at slow, and the stages count the four trunk cells; setup and hold are sign-off's worst slack over both modes and all corners (``signoff run --only timing,clocks`` on spol-ring-1). The 36 tree buffers are the trunk, the root and the builder's 31 cells below it. The run's 381 hold buffers equal spol-route-16's, and its tree stage padded every SRAM wrapper as spol-route-16's did, within 1 ps.

The run did not keep every target. Sign-off read the top's ``clk`` skew at 0.406 ns against 0.40 ns (0.352 ns on spol-route-16) and setup at 0.231 ns against 0.400 ns. The earliest ``clk`` register is now the port register ``u_stokes_port.read_pointer[2]`` at 1.740 ns (1.787 ns was the earliest port register on spol-route-16), and the latest moved from 2.202 to 2.241 ns on the flow's extraction. The ring tree and the ``clk`` tree share no cell; the change reached ``clk`` through the placement and routing that the trunk's cells disturbed. Where it did so was not traced.

The SRAM window at the pins' clock slew
---------------------------------------

With sign-off's extraction of release 1.1 the macro clock pins saw 0.203 to 0.353 ns of slew at slow and 0.083 to 0.135 ns at fast in the partition, and 0.220 to 0.402 ns and 0.091 to 0.151 ns at the top. The flow's own extraction read the top's ``g_band[0].u_accum.u_xx.u_mem`` pins at 0.437 ns. ``scripts/sram_window.py`` read the macros' hold tables at 0.45 ns and 0.17 ns and gave a floor of 0.919 ns at slow and 0.364 ns at fast, set by the address pins of every macro; at 0.06 ns it gives the plan's former 0.767 ns, from the 256x48 data pins.

The check counts each request register's lead from its wrapper's gate, as the timer does once it takes the derate off the shared path, which is worth 0.07 to 0.10 ns against the former figure. On release 1.1's layouts it failed at both levels:

.. code-block:: text

   chan sram clock lead: slow corner, 7 pins, mean from 0.930 to 1.028 ns, least of a request register 0.815 ns, floor 0.920 ns: FAIL, 5 misses
   chan sram clock lead: fast corner, 7 pins, mean from 0.382 to 0.423 ns, least of a request register 0.336 ns, floor 0.360 ns: FAIL, 7 misses
   spol sram clock lead: slow corner, 17 pins, mean from 0.913 to 1.000 ns, least of a request register 0.795 ns, floor 0.890 ns: FAIL, 17 misses
   spol sram clock lead: fast corner, 17 pins, mean from 0.376 to 0.415 ns, least of a request register 0.329 ns, floor 0.360 ns: FAIL, 15 misses

These lines were read with the first draft of the floors (0.89 and 0.36 ns, at 0.42 and 0.16 ns of slew). With the floors of 0.92 and 0.37 ns every wrapper of both levels misses at both corners. ``make sram-clock-lead-bad`` raises the floor by 1 ns and passes only when the check fails and names a register below the floor.

Padding to the floor
--------------------

Trial ``lead-1`` padded each wrapper's registers until the least lead of a request register on the placement estimate reached the floor plus 0.02 ns at slow and 0.01 ns at fast, or the other registers' mean if that was later (the former mean aim of 0.9 ns stayed in the loop and bound no wrapper). It was built at both levels, and the top was synthesized and placed again on the new partition views. The figures are the flow's extraction, since sign-off was not run on it.

.. csv-table::
   :header: "figure", "chan-route-14", "chan-lead-1", "spol-route-16", "spol-lead-1"

   "least lead at slow, ns (floor 0.92)", "0.815", "0.976", "0.795", "0.970"
   "least lead at fast, ns (floor 0.37)", "0.336", "0.407", "0.329", "0.408"
   "mean lead at slow, ns", "0.930 to 1.028", "1.105 to 1.209", "0.913 to 1.000", "1.093 to 1.209"
   "SRAM padding buffers", "28", "44", "58", "92"
   "hold buffers", "278", "126", "381", "224"
   "latest register, ns", "1.787", "1.949", "2.202", "2.609"
   "mean of the registers, ns", "1.529", "1.545", "1.990", "2.044"
   "setup at the ECO stage, ns", "", "", "0.391", "0.229"

The latest register is a wrapper's request register at both levels. At the top it moved 0.41 ns later, which puts the top's skew about 0.75 ns against the target of 0.40 ns, so the trial was not taken into the flow; it is kept on a branch of its own. The partition's skew would rise by about 0.16 ns from 0.407 ns, and its hold buffers fall by 152.

Two ways of clocking the macros earlier were tried at the partition's tree stage alone and dropped. A ``sg13g2_buf_8`` on the macro pins beside each gate sharpened their edge, which lowers the floor by about 0.12 ns, but clocked them 0.12 ns later, and left the wrappers' registers at 1.83 to 1.91 ns against 1.87 to 1.96 ns. Taking the four SRAM gates off the builder's tree onto a branch of their own from the ``clk`` pin needed three trunk cells and put the registers at 2.01 to 2.08 ns. Neither was routed. The floor holds within the skew targets only if the macros are clocked about 0.3 ns earlier at the top, which the root's full net does not allow (review row K3).
