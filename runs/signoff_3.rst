Release run of both levels
==========================

``make signoff SIGNOFF_FLAGS=--record`` and ``make handoff`` ran in a fresh clone of commit f24786b with an empty build folder. The run rebuilt both levels from synthesis (runs chan-route-11 and spol-route-12), ran the sign-off command with ``-j 8 --record`` on the partition and then on the top, and then ran the project's own checks. It took 30 minutes. Its routed DEF of the top equals that of the earlier build of the same commit inputs in ``runs/spol_route_12.rst``, and every recorded figure equals the earlier run's, so the layouts of record are reproduced from committed files. The partition signs off. The top ends SIGNOFF OPEN, with its mutant check the only item that is not met.

Partition
---------

::

    SIGNOFF PASS chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 3 s
    PASS  structure    6 of 6 items passed, 8 s
    PASS  bench        12 of 12 items passed, 16 s
    PASS  crossings    6 of 6 items passed, 24 s
    PASS  antenna      1 of 1 items passed, 26 s
    PASS  equiv        6 of 6 items passed, 40 s
    PASS  placement    3 of 3 items passed, 40 s
    PASS  grid         7 of 7 items passed, 41 s
    PASS  coverage     3 of 3 items passed, 41 s
    PASS  parasitics   3 of 3 items passed, 54 s
    PASS  corners      12 of 12 items passed, 54 s
    PASS  electrical   19 of 19 items passed, 55 s
    PASS  slack        39 of 39 items passed, 55 s
    PASS  clocks       16 of 16 items passed, 80 s
    PASS  constrained  19 of 19 items passed, 82 s
    PASS  exceptions   3 of 3 items passed, 82 s
    PASS  sdc          21 of 21 items passed, 83 s
    PASS  gatesim      16 of 16 items passed, 99 s
    PASS  macros       15 of 15 items passed, 107 s
    PASS  routing      6 of 6 items passed, 112 s
    PASS  power        4 of 4 items passed, 122 s
    PASS  ir           2 of 2 items passed, 142 s
    PASS  mutants      2 of 2 items passed, 178 s
    PASS  lvs          12 of 12 items passed, 178 s
    PASS  rtl          7 of 7 items passed, 286 s
    PASS  drc          3 of 3 items passed, 469 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared

Top
---

::

    SIGNOFF OPEN spol (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  bench        12 of 12 items passed, 40 s
    PASS  structure    6 of 6 items passed, 46 s
    PASS  placement    3 of 3 items passed, 46 s
    PASS  crossings    7 of 7 items passed, 61 s
    PASS  antenna      1 of 1 items passed, 62 s
    PASS  grid         7 of 7 items passed, 75 s
    PASS  equiv        6 of 6 items passed, 78 s
    PASS  parasitics   3 of 3 items passed, 85 s
    PASS  corners      12 of 12 items passed, 92 s
    PASS  electrical   19 of 19 items passed, 95 s
    PASS  slack        45 of 45 items passed, 96 s
    PASS  coverage     3 of 3 items passed, 118 s
    PASS  clocks       16 of 16 items passed, 174 s
    PASS  constrained  19 of 19 items passed, 175 s
    PASS  exceptions   3 of 3 items passed, 177 s
    PASS  sdc          21 of 21 items passed, 177 s
    PASS  gatesim      16 of 16 items passed, 299 s
    PASS  power        4 of 4 items passed, 314 s
    PASS  routing      6 of 6 items passed, 357 s
    PASS  ir           2 of 2 items passed, 370 s
    PASS  macros       15 of 15 items passed, 396 s
    PASS  lvs          12 of 12 items passed, 521 s
    PASS  rtl          7 of 7 items passed, 574 s
    OPEN  mutants      1 of 2 items passed, 862 s
    PASS  drc          3 of 3 items passed, 1010 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared

The mutant check reads::

    fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent, 1 set aside)

With ``--record`` the ``record`` check writes the figures to ``runs/signoff.csv`` and compares nothing. The partition's setup slack is 0.750 ns and hold 0.084 ns, and the top's 0.459 ns and 0.103 ns. The top's ``levels`` check read the partition's report of this run as passed.

Project checks
--------------

Every project check of ``make signoff`` passed except ``check-views``: equivalence of both routed netlists, the floorplan and scan check, flat timing in both modes at both corners (setup 0.374 ns at slow, hold 0.091 ns at fast), bus layers, the partition testbench in the project's simulator, leg latency on the RTL and on the final netlists, the four-state reset simulation, scan shift through all 7 and all 35 chains, and the reset tests of four seeds. ``check-views`` passed both abstracts against their DEF and every view of the partition, and failed four output paths of the top's slow and typical views::

    spol func slow: MISS scan_out[1] max: view 1.881 against sign-off 2.408 ns, -0.526 outside [-0.492, +0.121]
    spol func slow: FAIL 444 of 448 port slacks within tolerance
    spol func typ: FAIL 447 of 448 port slacks within tolerance

The views err on the safe side, and the miss stands in ``signoff/pending``. ``make handoff`` collected 26 files under ``build/handoff`` with their MANIFEST.

Not run here: CI's ``--early`` checks, which CI runs on its own placed layouts, and the unit testbenches.
