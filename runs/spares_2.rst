Spare check on the changed top, spares-2
========================================

``make spares`` checked the two base levels alone, so the spares left on the changed top went unchecked. Run on the changed top as it stood, the check fails every spare that the ECO stage used, since their inputs have left the ties and their outputs drive loads. On the build below it gave 37 failures, 25 inputs on functional nets and one driving output for each of the 12 used spares:

.. code-block:: text

   FAIL input spare_c093_a21oi_1_0/A1 on functional net _01342_
   FAIL input spare_c093_a21oi_1_0/A2 on functional net eco_net_2
   FAIL input spare_c093_a21oi_1_0/B1 on functional net net3522
   FAIL output spare_c093_a21oi_1_0/Y drives spare_c093_nand2_1_1/B

The check now takes the ECO's list of used spares (``patch/spares.tsv``) and judges the changed top against the base top's plan, as :doc:`../doc/plan` (Spare cells) describes. ``make spares`` runs it on ``chan``, ``spol`` and ``spol_eco`` and fails when the changed top's layout is missing. Each report also gives the spares used and left by master, and the distance from the control units' registers to the nearest free spare of each logic master.

Runs
----

Both targets ran from commit 05090ed with this change, on an existing build of the two levels and of the changed top, with the reports written to a folder of their own. The build was not made again. ``make spares`` passed at all three designs and took 8 s. The changed top's report reads:

.. code-block:: text

   master              count   used   left   area um2
   sg13g2_a21oi_1         53      1     52      480.8
   sg13g2_inv_1          156      3    153      849.1
   sg13g2_nand2_1        106      4    102      769.3
   sg13g2_nor2_1         106      1    105      769.3
   sg13g2_o21ai_1         53      3     50      480.8
   all                  1036     12   1024    12871.4
   registers 5010, distance to the nearest cluster: median 44.7 um, worst 92.0 um (bound 110 um)
   control registers 556 (u_ring.* u_regs.* u_frame_ctrl.*), distance to the nearest free spare
   spol_eco: PASS

``make spares-bad`` passed the real partition and failed all three broken copies. The changed top with ``spare_c093_a21oi_1_0`` taken off its list failed on that spare alone:

.. code-block:: text

   spare_faults: spare_c093_a21oi_1_0 taken off the used list
   FAIL input spare_c093_a21oi_1_0/A1 on functional net _01342_ (not in the used list)
   FAIL output spare_c093_a21oi_1_0/Y drives spare_c093_nand2_1_1/B (not in the used list)

The partition's faults gave the messages of spares-1 (``missing spare_c001_a21oi_1_0`` and ``input spare_c003_dfrbp_1_0/CLK on functional net _00218_``).

The new rules were also run by hand on faulty inputs, and each failed. A used spare with B1 moved back onto its cluster's tie net gave ``input spare_c093_a21oi_1_0/B1 of a used spare still on tie net spare_c093_low_279``. A free ``spare_c000_inv_1_0`` added to the list gave a tied input and ``output of used spare_c000_inv_1_0 drives nothing``. A list line with three fields stopped the check with its line number, a control pattern that matched no register failed, and ``make spares`` on a build without the changed top stopped with ``missing .../spol_eco/6_final.def``.

Nearest free spare by master
----------------------------

Worst distance from a control register to the nearest free spare of each master, from the centre of the register to the centre of the spare:

.. csv-table::
   :header: "master", "chan, um", "spol, um", "spol_eco, um"

   "inv_1", "237.3", "86.1", "86.1"
   "buf_1", "203.0", "102.2", "102.2"
   "nand2_1", "233.2", "97.2", "125.1"
   "nor2_1", "236.4", "98.9", "98.9"
   "a21oi_1", "201.0", "96.8", "96.8"
   "o21ai_1", "199.6", "95.2", "124.9"
   "xor2_1", "205.5", "141.1", "141.1"
   "mux2_1", "205.4", "140.5", "140.5"

The partition's clusters hold two or three gates of one of four kinds, so a given master lies in one cluster of four, and its control registers are about 200 to 240 um from the nearest of some masters. On the changed top the ECO took both ``nand2_1`` and the ``o21ai_1`` of cluster 99, which were the nearest of their masters to ``u_frame_ctrl.half_frame[11]``, so the worst distance to those masters grew from about 97 um to 125 um. On both tops ``xor2_1`` and ``mux2_1`` stand farthest, at about 141 um from ``u_frame_ctrl.position[1]``.

Not checked
-----------

The distances are straight lines between cell centres and say nothing of the routing that a change would take. A used spare must have every input off the ties, so a future change that keeps an unused input of a spare tied will fail and needs the rule widened. The targets were not run in CI, and nothing else of the flow or of the sign-off command was run.
