The six-spectrum blanking floor as a metal-only change, eco-1
=============================================================

``BLANK`` gets a floor of 6 and resets to 6 (``eco/README.rst``). The change was made by ``make eco-change`` on the routed top of release 1.3's base, spol-route-23, in the record run of ``runs/signoff_9.rst`` (design inputs of commit 71b7584, ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a fresh clone with an empty build folder). The stage's result equals that of its first run on the spared base of ``runs/spares_1.rst``, spare for spare and net for net.

Change
------

Synthesis of the patched RTL, built like the base operator by operator, was compared with the base's routed netlist in one logic graph. Of 18,168 compare points, 15,413 are equal in structure, 227 of ``u_regs`` went to the solver and 2,528 are equal in simulation only. Only ``u_regs.blank[0]`` and ``u_regs.blank[1]`` change their next state, and ``blank[1]`` its reset value. The difference was synthesized onto the spare masters alone in two forms, and the direct form (11 gates, against 21 for the old next state with a correction) was taken. ``blank[1]``'s scan flip-flop now holds the complement behind the spare inverter ``spare_c099_inv_1_0``, and ``blank[0]``'s scan input moved to its raw output (``doc/plan.rst``, Metal-only change).

.. code-block:: text

   eco_change: 18168 points, 15413 equal in structure, 227 in u_regs\. sent to the solver (0 s), 2528 equal in simulation only, 0 not equal
   eco_change: every register, macro input and output of build/spol_eco/6_final.v matches build/spol_eco/1_synth.v, proved in u_regs\. and in structure, by simulation elsewhere
   eco_change: 62256 shapes of 4000 nets on Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2 are as in the base

Spares used, with the distance from the place that the patch asked for:

.. csv-table::
   :header: "instance", "master", "x, um", "y, um", "distance, um"

   "spare_c093_a21oi_1_0", "sg13g2_a21oi_1", "763.20", "1,069.74", "45.1"
   "spare_c093_o21ai_1_0", "sg13g2_o21ai_1", "763.20", "1,073.52", "45.7"
   "spare_c099_o21ai_1_0", "sg13g2_o21ai_1", "869.28", "1,122.66", "58.9"
   "spare_c097_o21ai_1_0", "sg13g2_o21ai_1", "727.68", "1,122.66", "68.7"
   "spare_c093_nor2_1_1", "sg13g2_nor2_1", "767.52", "1,073.52", "27.0"
   "spare_c093_nand2_1_1", "sg13g2_nand2_1", "765.60", "1,073.52", "19.1"
   "spare_c093_nand2_1_0", "sg13g2_nand2_1", "765.60", "1,069.74", "20.1"
   "spare_c099_nand2_1_0", "sg13g2_nand2_1", "871.68", "1,118.88", "30.9"
   "spare_c099_nand2_1_1", "sg13g2_nand2_1", "871.68", "1,122.66", "40.5"
   "spare_c094_inv_1_0", "sg13g2_inv_1", "849.12", "1,069.74", "26.1"
   "spare_c098_inv_1_0", "sg13g2_inv_1", "813.60", "1,118.88", "44.1"
   "spare_c099_inv_1_0", "sg13g2_inv_1", "879.36", "1,118.88", "44.1"

Nets rerouted
-------------

33 nets changed their pins (``build/spol_eco/change.rpt``): 12 new nets (``eco_net_0`` to ``eco_net_11``), 10 that lost a pin and were taken up and routed again (the seven tie nets ``spare_c093_low_279``, ``spare_c093_low_280``, ``spare_c094_low_283``, ``spare_c097_low_291``, ``spare_c098_low_295``, ``spare_c099_low_297``, ``spare_c099_low_298``, the old next-state nets ``_03283_`` and ``_03287_``, and ``u_regs.blank[1]``), and 11 that gained a pin and kept their wires with new branches (``u_ring.u_link.held_wdata[3]``, ``[7]``, ``u_regs.blank[0]``, ``_01342_``, ``_03240_``, ``_03277_``, ``_03286_``, ``net3502``, ``net3519``, ``net3522``, ``net3523``). The detailed router also moved one neighbour, ``u_regs.blank[5]``, below Via4, so sign-off counts 34 nets rerouted against the bound of 36. None of the ten nets that lost a pin, nor ``u_regs.blank[5]``, had a wire above Metal4 in the base.

The old next-state nets ``_03283_`` and ``_03287_`` keep their drivers and have no reader. Sign-off's structure check passes with them.

Masks
-----

No cell was added, removed, resized or moved, so the base layers (Activ, GatPoly, contacts and the cells' own Metal1) are unchanged. The change is drawn on Metal1 to Metal4 and Via1 to Via3. Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 are the base's, by the stage's own comparison and by sign-off's ``frozen`` check.

.. image:: ../doc/images/spol_eco_change.png
   :width: 640
   :alt: the changed region beside u_regs, with the used spares and the changed nets highlighted

The picture (``make doc-pictures``, from the record's ``build/spol_eco``) shows the region round the used spares. The nets whose pins changed are highlighted, and the used spares are the highlighted cells in clusters 93, 94, 97, 98 and 99.

Keeping Metal5 and above
------------------------

In the trial build with ``calib`` kept apart, the detailed router joined four new branches to their nets' Metal5 wires through new Via4 cuts (``net3416``, ``net3438``, ``net3442`` and ``net3444``), which sign-off's ``frozen`` check failed. The stage's own comparison had passed them, because it read the via definitions of the technology LEF only under the keyword ``VIA``, and the kit's LEF writes ``Via``. The comparison now reads LEF keywords in any case. It then fails that trial layout on the four nets and passes the record's layout, with 83,258 shapes on Via4 and above unchanged against the 62,256 that it counted before. The record's layout is the same either way, and sign-off's ``frozen`` check had passed it on its own. Limiting the detailed router to Metal4 (``-top_routing_layer``) was tried in the same trial and left 983 shorts against the nets' upper wires, so the stage still relies on the comparison to stop a change that touches a frozen layer.


The first form of the stage took up every changed net and routed it again below Via4. Four nets that only gained a pin (``_01428_``, ``_01613_``, ``net3509`` and ``net3524`` of that mapping) then lost their Metal5 wires, and the frozen-layer check stopped the stage. Nets that only gain a pin now keep their wires, and the router adds branches. An intermediate mapping also left a new Via4 and Metal5 shape on ``net3524`` at (632.16, 1,022.28) um, which sign-off's ``frozen`` check failed, and the stage's own comparison now merges shapes before it compares them.

Timing of the changed logic
---------------------------

The patch is a write of a configuration register from the ring side, which crosses into ``clk`` under the crossing's 8 ns bound. Worst slack through each used spare, from the stage's own timing session on the changed layout:

.. code-block:: text

   spare_c093_o21ai_1_0 slow max 3.014 u_regs.blank[0]$_DFFE_PN0P_/D
   spare_c099_o21ai_1_0 fast min 0.400 u_regs.blank[1]$_DFFE_PN0P_/D
   spare_c099_inv_1_0 slow max 4.673 u_frame_ctrl.fe_blank$_DFFE_PN1P_/D
   spare_c099_inv_1_0 fast min 0.379 u_frame_ctrl.blank_count[1]$_DFFE_PN0P_/D

Gates reached only from the ring side's held write data have no hold check, because the crossing has none (``doc/constraints.rst``).

Equivalence of the patched synthesis
------------------------------------

Sign-off's ``equiv`` check compares the changed layout's netlist with the synthesis of the patched RTL. It leaves 21 of 5,019 registers' next states undecided, all of ``u_calib.product_leak`` (``signoff/pending``). The changed layout keeps the base's synthesis of that multiplier, and the patched RTL's own synthesis builds it in another form. Three attempts were made:

.. csv-table::
   :header: "attempt", "operators as the base's", "cells in the cone of product_leak[11], base against patched", "equiv"

   "synthesis of the patched RTL as it stands", "", "352 against 319", "21 undecided (spol_eco on the first change)"
   "``synthesize -like`` with the base's choices", "98 of 99", "differs", "21 undecided (the same layout, patched synthesis replaced)"
   "``spol_regs`` kept apart, build cache, base's border times, ``-like``", "99 of 99", "357 against 347", "not run, because it changes the base's synthesis and needs a new base layout; the cone still differs"

A further trial built both the base and the patched RTL with ``synthesize -provable``, which leaves out the rewrites that are hardest to prove. Both cones then read the same 24 registers, but still came out with 400 against 382 cells (97 of 99 operators as the base's), and the trial was not carried through a layout. A last trial kept ``calib`` apart as well as ``spol_regs``, with the build cache and the base's border times. The patched build then came out with the same cone of ``product_leak[11]`` (347 cells in both), and it was carried through a whole trial build of the base and the change. There sign-off's ``equiv`` check passed, but the base top's setup slack fell to 0.276 ns at sign-off and flat timing read 0.179 ns at slow, below the floor of 0.2 ns, because synthesis no longer optimizes across the two modules (it estimated a miss of 0.41 ns at 8 ns, against 0.03 ns to spare flat). The trial was therefore not taken. Its change also broke the frozen masks, as below.

The second form is the stage's. Sign-off's ``rtl`` check of the changed layout against the patched RTL and the project's equivalence proof (``make equiv-spol_eco``, exit 0 after 37 s in the record run) pass.

Before and after
----------------

Sign-off of the base top (signoff-spol-11) and of the changed top (signoff-spol_eco-1) in the same record run, at the slow corner unless a row says otherwise.

.. csv-table::
   :header: "figure", "base", "changed", "limit"

   "verdict", "OPEN (mutants)", "OPEN (mutants, equiv)", ""
   "setup slack, ns", "0.648", "0.648", "0.2"
   "hold slack, fast corner, ns", "0.062", "0.062", "0"
   "flat timing, setup at slow and hold at fast, ns", "", "0.463, 0.058", "0.2, 0"
   "``power_mw``", "80.949", "80.773", "81.89"
   "``cell_area_um2``", "673,269", "673,269", "703,033"
   "``clock_latency_ns``, ``clock_skew_ns``", "2.057, 0.240", "2.057, 0.240", "2.5, 0.40"
   "IR drop, %", "0.067", "0.067", "1.0"
   "mutants caught", "23 of 30", "23 of 30", "26 (bar), 23 (release floor)"
   "coverage, lines and branches, %", "98.7, 96.1", "98.7, 96.1", "90"
   "bench runs", "12", "13 (adds ``blank``)", ""
   "``cells_added``, ``_removed``, ``_resized``, ``_moved``", "", "0, 0, 0, 0", "0"
   "``nets_rerouted``", "", "34", "36"
   "spares used", "0 of 1,036", "12 of 1,036", ""

The power differs because the patched workload integrates two spectra per half where the base's integrates four (``runs/eco_tests_1.rst``). The views of the changed top pass ``make check-views`` on all 448 port slacks at every corner in both modes, and its netlist passes the leg, scan shift and four-state checks (``runs/signoff_9.rst``).

Not checked
-----------

The changed layout's antennas were judged by sign-off's ``antenna`` check, which passed, and not by the strict count of ``make antenna-strict``. The rerouted nets were not compared for coupling with their neighbours beyond the extracted timing of the whole layout.
