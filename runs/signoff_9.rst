Release run 1.3
===============

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran in a fresh clone of commit 71b7584 with an empty build folder, with the sign-off command's version 1.6d. It built both base levels from synthesis with their spare cells, as runs chan-route-22 and spol-route-23, made the metal-only change on the routed top (spol-eco-1, ``runs/eco_1.rst``), ran the sign-off command with ``--record`` on ``chan`` (signoff-chan-11), ``spol`` (signoff-spol-11) and ``spol_eco`` (signoff-spol_eco-1), and then ran the project's own checks, on the changed top wherever they judge the top that ships. It took 63 minutes and ended with every step run.

The partition signs off. The base top ends SIGNOFF OPEN on its mutant check alone. The changed top ends SIGNOFF OPEN on its mutant check and on its ``equiv`` check, both listed in ``signoff/pending``. Every project check that ``make signoff`` runs passed.

The partition's layout is byte-identical to that of ``runs/spares_1.rst``, and so is the base top's. ``.ci/run`` passed with an empty HOME in a fresh clone of the same commit (22 passed, 0 failed, 27 minutes).

Figures
-------

Sign-off at the slow corner unless a row says otherwise. Hold buffers as counted in ``runs/clock_tree_spol-route-23.rst``. Release 1.2's record (``runs/signoff_8.rst``) in brackets.

.. csv-table::
   :header: "figure", "chan", "spol base", "spol_eco", "target"

   "setup slack, ns", "0.548 (0.707)", "0.648 (0.471)", "0.648", "0.2"
   "hold slack, fast corner, ns", "0.061 (0.029)", "0.062 (0.065)", "0.062", "0"
   "``power_mw``", "15.985 (15.931)", "80.949 (80.625)", "80.773", "16.02, 81.89"
   "``cell_area_um2``, spares included", "387,630 (385,631)", "673,269 (658,533)", "673,269", "396,849, 703,033"
   "spare cells and ties, area um²", "131, 1,495", "1,036, 12,871", "12 used", ""
   "``clock_latency_ns``", "1.527 (1.472)", "2.057 (2.057)", "2.057", "1.2, 2.5"
   "``clock_skew_ns``", "0.521 (0.450)", "0.240 (0.316)", "0.240", "0.30, 0.40"
   "hold buffers", "111 (196)", "100 (98)", "100", "350, 1,620"
   "least lead of a request register, slow and fast, ns", "0.989, 0.412", "0.963, 0.401", "as the base", "0.92, 0.37"
   "IR drop, %", "0.061 (0.052)", "0.067 (0.060)", "0.067", "2.0, 1.0"
   "mutants caught, all modules", "26 of 30", "23 of 30", "23 of 30", "26 (bar), 26 and 23 (release floor)"
   "mutants caught, control logic", "18 of 20", "19 of 20", "19 of 20", "14"
   "utilization, plan's formula", "62.8% (62.5%)", "", "", "62% +/- 1"
   "``cells_added``, ``_removed``, ``_resized``, ``_moved``", "", "", "0, 0, 0, 0", "0"
   "``nets_rerouted``", "", "", "34", "36"

Sign-off counts 103,609 logic cells over all levels with the base top and 103,206 with the changed top (``all_levels_cells``). Flat timing of the changed top with the partition (``make flat-timing``) passed at slow and fast in both modes, with setup 0.463 ns at slow in ``func`` and hold 0.058 ns at fast. The project's equivalence proofs passed for ``chan``, ``spol`` and ``spol_eco`` (exit 0 after 5, 10 and 37 s), the last against the patched RTL. ``make check-views`` passed on all 280 port slacks of the partition and all 448 of the changed top at every corner in both modes. ``make check-floorplan`` passed at both levels (62.8%). The legs are 3 cycles on the patched RTL and on the final netlists. ``make scan-shift`` passed all 7 chains of the partition and all 35 of the changed top, ``make four-state`` judged 4,427 cycles of the patched top with no unknown control output, and the four reset tests passed on the patched sources. ``make spares`` passed at all three designs (worst register 109.4 um in the partition and 92.0 um at the top, 12 spares used and 1,024 left on the changed top).

Partition
---------

::

    PASS  bench        12 of 12 items passed
    PASS  slack        39 of 39 items passed, 70 s
    PASS  power        4 of 4 items passed, 158 s
    PASS  lvs          12 of 12 items passed, 237 s
    PASS  mutants      2 of 2 items passed, 315 s
    PASS  drc          3 of 3 items passed, 512 s
    SIGNOFF PASS chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Base top
--------

::

    PASS  gatesim      16 of 16 items passed, 394 s
    PASS  power        4 of 4 items passed, 472 s
    PASS  lvs          12 of 12 items passed, 641 s
    PASS  rtl          7 of 7 items passed, 676 s
    OPEN  mutants      1 of 2 items passed, 932 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)
    PASS  drc          3 of 3 items passed, 1248 s
    SIGNOFF OPEN spol (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

Changed top
-----------

::

    PASS  bench        13 of 13 items passed, 28 s
    PASS  structure    6 of 6 items passed, 34 s
    PASS  antenna      1 of 1 items passed, 62 s
    PASS  slack        45 of 45 items passed, 113 s
    PASS  frozen       12 of 12 items passed, 266 s
    PASS  gatesim      18 of 18 items passed, 438 s
    PASS  power        4 of 4 items passed, 485 s
    PASS  rtl          7 of 7 items passed, 716 s
    PASS  lvs          12 of 12 items passed, 728 s
    OPEN  equiv        5 of 6 items passed, 757 s
            error registers: 21 of 5019 registers' next states are undecided: u_calib.product_leak[11], ...
    OPEN  mutants      1 of 2 items passed, 1060 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent, 1 set aside)
    PASS  drc          3 of 3 items passed, 1319 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF OPEN spol_eco (not signed off): 29 passed; open: mutants, equiv; not applicable: rebuilt, faults, record

The seven survivors of the changed top's mutants are the base top's seven (the clamp of 55 in ``calib_convert`` is set aside there by rule where the base's draw proves it equivalent). The ``equiv`` check's undecided points and its three attempts are in ``runs/eco_1.rst``.

Project checks
--------------

::

    chan sram clock lead: slow corner, 7 pins, mean from 1.110 to 1.302 ns, least of a request register 0.989 ns, floor 0.920 ns: PASS
    spol sram clock lead: slow corner, 17 pins, mean from 1.088 to 1.174 ns, least of a request register 0.963 ns, floor 0.920 ns: PASS
    flat timing slow_func: PASS
    flat timing fast_func: PASS
    spol_eco func fast: PASS 448 of 448 port slacks within tolerance
    four-state: 4427 cycles judged, 256 Stokes words seen, 0 unknown control outputs
    SCAN SHIFT PASS: 35 chains
    spol_eco: PASS
    signoff: every step ran; the verdicts are in build/signoff/*/report.json

What changed against release 1.2
--------------------------------

The spare clusters shifted the partition's placement. Its setup slack fell from 0.707 to 0.548 ns and its clock latency and skew rose to 1.527 and 0.521 ns, further from their pending targets (``signoff/pending``). Its hold buffers fell from 196 to 111, and its power rose by 0.054 mW to 15.985 mW, 0.035 mW under its limit. The top's setup slack rose from 0.471 to 0.648 ns and its skew fell from 0.316 to 0.240 ns. The changed top's workload integrates two spectra per half where the base's integrates four (``runs/eco_tests_1.rst``), which is the likely cause of its lower power (80.773 against 80.949 mW).

Not checked in this run
-----------------------

The strict antenna count of the merged GDS is not part of ``make signoff`` and was not run on these layouts. ``make eco-tests`` and ``make eco-tests-base`` are not part of ``make signoff`` either. They ran on the patched copy of commit 6fb4298's sources (``runs/eco_tests_1.rst``), and the patches have not changed since.
