Spare cells in both levels, spares-1
====================================

Both levels were laid out again from the placement stage on, with the spare clusters of :doc:`../doc/plan` (Spare cells), in a build folder seeded with release 1.2's layouts. The flow ran at 8 threads from commit 6fb4298 with this change (``make chan spol views``). The partition's synthesis and floorplan were unchanged, and the top was synthesized again because the partition's timing views changed.

First layout
------------

The first layout gave the partition 46 clusters and 2,431 um² of spares, which the plan's budget then allowed. The floorplan check failed it on utilization:

.. code-block:: text

   utilization (plan formula)     63.1 %     62 % +/- 1     FAIL
   standard cell area             389345 um2

Its other cells had grown by 1,283 um² against release 1.2, mostly 130 more ``sg13g2_buf_2`` and 25 more delay cells from timing and hold repair on a placement that the clusters had shifted. The partition's clusters were cut to two or three gates or one flip-flop, the grid pitch went from 180 to 190 um and the control grid from 100 to 120 um, which brought the spares to 1,495 um². That layout reads 62.8%.

The first layout also stopped in the ECO stage. Its setup repair sized up one buffer on the scan enable net (``rebuffer2158``), and the stage found no changed net, because it compared only instance names, pins and places. Global routing then dropped the detailed wires of the buffer's two nets and nothing routed them again, so the second pass's extraction failed with ``RCX-0577`` (``net2159`` and ``net2302`` open). ``flow/eco.tcl`` now counts a net as changed when a master on it changes, and the stage reroutes such nets.

Results
-------

.. code-block:: text

   chan: spare cells
   sg13g2_dfrbp_1          8      420.9
   sg13g2_tielo           37      268.5
   all                   131     1495.1
   clusters 37, level cell area 387630 um2 with the spares, spare share 0.39 %
   registers 3280, distance to the nearest cluster: median 64.3 um, worst 109.4 um (bound 110 um)
   chan: PASS

   spol: spare cells
   sg13g2_dfrbp_1        100     5261.8
   sg13g2_tielo          259     1879.7
   all                  1036    12871.4
   clusters 103, level cell area 673269 um2 with the spares, spare share 1.91 %
   registers 5010, distance to the nearest cluster: median 44.7 um, worst 92.0 um (bound 110 um)
   spol: PASS

Release 1.2's figures are those of its routed layouts and of its record (``runs/signoff_8.rst``). Setup and hold are the flow's own at the last stage, and the sign-off rows come from ``signoff run --only timing,power``.

.. csv-table::
   :header: "figure", "chan, 1.2", "chan, spares-1", "spol, 1.2", "spol, spares-1"

   "spare cells", "0", "131", "0", "1,036"
   "spare area, um2", "0", "1,495", "0", "12,871"
   "cells", "21,838", "21,939", "41,438", "42,986"
   "cell area, um2", "385,631", "387,630", "658,533", "673,269"
   "utilization (plan formula), %", "62.5", "62.8", "", ""
   "worst register distance, um", "", "109.4", "", "92.0"
   "flow setup slack, ns", "0.602", "0.456", "0.304", "0.526"
   "flow hold slack, ns", "0.013", "0.036", "0.064", "0.058"
   "sign-off setup slack, ns", "0.707", "0.548", "0.471", "0.648"
   "sign-off hold slack at fast, ns", "0.029", "0.061", "0.065", "0.062"
   "sign-off power, mW", "15.931", "15.985", "80.625", "17.011 (top alone)"

The sign-off command's ``structure`` and ``equiv`` checks pass at both levels with the spares in place and no entry added to the allowed lists. Its ``timing`` and ``power`` checks pass at both levels. The top's figure of 17.011 mW appears to count its own cells alone, since the check noted that the power of ``chan`` was only what its Liberty view states. Four partitions at 15.985 mW would bring it to about 80.95 mW against 81.89 mW, which stays an estimate until a whole sign-off run gives the figure. ``make equiv-chan`` and ``make equiv-spol`` prove both routed layouts equal to the RTL, with the spares among the candidate's dropped instances. ``make check-floorplan`` passes at both levels (40 and 52 items), the scan chains among them. ``make spares`` passes, and ``make spares-bad`` shows the check failing on a partition with ``spare_c001`` deleted (``missing spare_c001_a21oi_1_0``) and on one with ``spare_c003_dfrbp_1_0/CLK`` moved onto the gated clock net ``_00218_`` (``input spare_c003_dfrbp_1_0/CLK on functional net _00218_``).

Not checked
-----------

The partition's power of 15.985 mW is 0.035 mW under its limit of 16.02 mW. Its utilization stands 0.2% under the top of its band, and the first layout showed that the repair stages alone can move the cell area by 1,300 um², which is 0.2%. The hold buffer counts were not taken. Nothing else of the sign-off command was run, nor the testbench at gate level, the flat timing, the leg, scan shift and four-state checks, or DRC and LVS.
