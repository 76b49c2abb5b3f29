Release run 1.4
===============

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran in a fresh clone of commit 9dec509 with an empty build folder, with the sign-off command's version 1.6d. It built both levels from synthesis, as runs chan-route-23 and spol-route-24, ran the sign-off command with ``--record`` on ``chan`` (signoff-chan-12) and ``spol`` (signoff-spol-12), and then ran the project's own checks. It took 35 minutes and ended with every step run.

The partition signs off. The top ends SIGNOFF OPEN on its mutant check alone, which ``signoff/pending`` lists. Every project check that ``make signoff`` runs passed.

The layouts carry the mends of the leakage read after ``dump_done`` and of the resets near memory writes (``runs/mends_1.rst``), the ECO stage's hold guard at its margin, each constant pin's own tie cell, and the partition's spare pitch of 180 um. The partition's routed DEF is byte-identical to a build of the same inputs in the developers' build folder. ``.ci/run`` passed with an empty HOME in a fresh clone of the same commit (18 passed, 0 failed, 21 minutes, run beside the record at ``CI_THREADS=6``).

Figures
-------

Sign-off at the slow corner unless a row says otherwise. Hold buffers as counted in ``runs/clock_tree_spol-route-24.rst``. Release 1.3's record (``runs/signoff_9.rst``, the base top) in brackets.

.. csv-table::
   :header: "figure", "chan", "spol", "target"

   "setup slack, ns", "0.521 (0.548)", "0.618 (0.648)", "0.2"
   "hold slack, fast corner, ns", "0.083 (0.061)", "0.066 (0.062)", "0"
   "``power_mw``", "15.966 (15.985)", "80.623 (80.949)", "16.02, 81.89"
   "``cell_area_um2``, spares included", "388,409 (387,630)", "674,752 (673,269)", "396,849, 703,033"
   "spare cells and ties, area um²", "159, 1,829 (131, 1,495)", "1,016, 12,619 (1,036, 12,871)", ""
   "``clock_latency_ns``", "1.483 (1.527)", "2.086 (2.057)", "1.2, 2.5"
   "``clock_skew_ns``", "0.429 (0.521)", "0.323 (0.240)", "0.30, 0.40"
   "hold buffers", "232 (111)", "110 (100)", "350, 1,620"
   "least lead of a request register, slow and fast, ns", "0.995, 0.403", "0.954, 0.387", "0.92, 0.37"
   "IR drop, %", "0.050 (0.061)", "0.126 (0.067)", "2.0, 1.0"
   "mutants caught, all modules", "26 of 30", "23 of 30", "26 (bar), 26 and 23 (release floor)"
   "mutants caught, control logic", "16 of 20 (18)", "19 of 20 (19)", "14"
   "coverage, lines and branches, %", "98.8, 99.0", "98.7, 96.1", "90"
   "utilization, plan's formula", "63.0% (62.8%)", "", "62% +/- 1"

Sign-off counts 104,333 logic cells over all levels (``all_levels_cells``). Flat timing of the top with the partition (``make flat-timing``) passed at slow and fast in both modes, with setup 0.423 ns at slow in ``func`` (0.463 ns) and hold 0.068 ns at fast (0.058 ns). The project's equivalence proofs passed for ``chan`` and ``spol`` (exit 0 after 4 and 29 s). ``make check-views`` passed on all 280 port slacks of the partition and all 448 of the top at every corner in both modes. ``make check-floorplan`` passed at both levels, with channels of 37.80 and 39.84 um. The legs are 3 cycles on the RTL and on the final netlists. ``make scan-shift`` passed all 7 chains of the partition and all 35 of the top, ``make four-state`` judged 4,427 cycles with no unknown control output, and the seven reset runs passed, the three window runs among them. ``make spares`` passed at both levels (worst register 102.8 um in the partition and 93.4 um at the top, bound 110 um).

The ECO stage
-------------

Its slack before and after its own repair, from the stage's log lines of the record, in ns. The hold repair now runs whenever the worst hold slack is below the level's margin (0.02 ns in the partition, 0.05 ns at the top).

.. csv-table::
   :header: "level", "pass", "setup before, after", "hold before, after", "nets rerouted"

   "chan", "first (slow)", "0.003, 0.288", "0.077, 0.077", "10"
   "chan", "again (slow)", "0.289, 0.289", "0.077, 0.077", "0"
   "chan", "hold (fast)", "2.071, 2.071", "0.075, 0.075", "0"
   "spol", "first (slow)", "0.346, 0.474", "0.070, 0.070", "18"
   "spol", "again (slow)", "0.475, 0.475", "0.070, 0.070", "2"
   "spol", "hold (fast)", "2.663, 2.663", "0.038, 0.051", "6"

The top's fast-corner pass read 0.038 ns, below its margin and above 0, and repaired it to 0.051 ns. Before the mend that pass would have left it. Sign-off reads the top's hold at 0.066 ns.

Neither level's incremental detailed route stopped with faults on this run, so the stage's second route of the faulty nets did not act. On the layout of the top that the developers built first with the mends, it cleared 717 faults in one round of 138 nets.

Partition
---------

::

    PASS  mutants      2 of 2 items passed, 323 s
    PASS  drc          3 of 3 items passed, 474 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Top
---

::

    PASS  crossings    7 of 7 items passed, 79 s
    PASS  equiv        6 of 6 items passed, 98 s
    PASS  gatesim      18 of 18 items passed, 348 s
    OPEN  mutants      1 of 2 items passed, 867 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent, 1 set aside)
    PASS  drc          3 of 3 items passed, 1134 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN spol (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

The top's seven survivors and its control survivor are in ``doc/verification.rst`` (Mutants), with the partition's four control survivors.

Against release 1.3
-------------------

Every target of the README's table is met as in release 1.3. Several figures moved with the new layouts, within their targets: the top's setup slack is 0.618 ns (0.648), flat setup 0.423 ns (0.463), the partition's setup 0.521 ns (0.548), the top's clock latency and skew 2.086 and 0.323 ns (2.057 and 0.240), the top's IR drop 0.126% (0.067%), the partition's hold buffers 232 (111) and its utilization 63.0% (62.8%), at the top of its band. The partition's control mutants fell from 18 to 16 of 20 on a new draw, above the bar of 14. The partition's own clock targets stay pending as before, at 1.483 and 0.429 ns.

Strict antenna count
--------------------

``make antenna-strict``, which is not part of ``make signoff``, ran afterwards on the record's build folder (KLayout on three threads, 15 minutes) and found no item on the top's merged GDS::

    antenna-strict: 0 items in build/antenna/spol.lyrdb: PASS

``make antenna-strict-bad`` was not run on these layouts (``runs/antenna_strict_1.rst`` shows it failing on release 1.2's top without its diodes).
