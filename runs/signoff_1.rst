Whole sign-off runs
===================

The partition was run whole with ``signoff run signoff/chan.toml --record``
on the layout of chan-route-6 (commit 64bcb4e's flow, rebuilt from a clean
synthesis with identical figures), after the partition testbench gained the
reset-release check that takes its mutant count to 26 of 30. The verdict
lines:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    6 of 6 items passed, 22 s
    PASS  placement    3 of 3 items passed, 26 s
    PASS  grid         7 of 7 items passed, 34 s
    PASS  antenna      1 of 1 items passed, 37 s
    PASS  bench        12 of 12 items passed, 39 s
    PASS  equiv        6 of 6 items passed, 65 s
    PASS  crossings    6 of 6 items passed, 68 s
    PASS  parasitics   3 of 3 items passed, 74 s
    PASS  corners      12 of 12 items passed, 75 s
    PASS  electrical   19 of 19 items passed, 76 s
    PASS  slack        39 of 39 items passed, 77 s
    PASS  coverage     3 of 3 items passed, 86 s
    PASS  macros       15 of 15 items passed, 110 s
    PASS  mutants      2 of 2 items passed, 146 s
    PASS  gatesim      16 of 16 items passed, 147 s
    PASS  constrained  19 of 19 items passed, 148 s
    PASS  clocks       16 of 16 items passed, 148 s
    PASS  exceptions   3 of 3 items passed, 150 s
    PASS  sdc          21 of 21 items passed, 151 s
    PASS  power        4 of 4 items passed, 187 s
    PASS  ir           2 of 2 items passed, 257 s
    PASS  routing      6 of 6 items passed, 280 s
    PASS  lvs          12 of 12 items passed, 428 s
    PASS  rtl          7 of 7 items passed, 504 s
    PASS  drc          3 of 3 items passed, 1038 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS chan: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Figures: setup slack 0.493 ns, hold slack 0.062 ns, power 16.66 mW on the
workload, die 1.011 mm2 with 389,860 um2 of cells. An earlier whole run
had failed LVS only because it read a GDS streamed before the global-route
stage changed; it was stopped and is not recorded.
