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

The top was run whole with ``signoff run signoff/spol.toml --record`` on the
routed top of spol-route-5, rebuilt from a clean synthesis with identical
figures, after the GDS merge was corrected to place the mirrored partitions
from the DEF (a first whole run had failed LVS on u_chan2 and u_chan3,
which the merge had left one partition height below their sites). The
verdict lines seen before this record was committed; DRC was still running:

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  placement    3 of 3 items passed, 22 s
    PASS  bench        12 of 12 items passed, 28 s
    PASS  antenna      1 of 1 items passed, 77 s
    PASS  structure    6 of 6 items passed, 98 s
    PASS  grid         7 of 7 items passed, 101 s
    PASS  parasitics   3 of 3 items passed, 106 s
    PASS  electrical   19 of 19 items passed, 109 s
    PASS  corners      12 of 12 items passed, 110 s
    PASS  slack        45 of 45 items passed, 113 s
    PASS  crossings    7 of 7 items passed, 129 s
    PASS  equiv        6 of 6 items passed, 154 s
    PASS  coverage     3 of 3 items passed, 215 s
    PASS  macros       15 of 15 items passed, 224 s
    PASS  exceptions   3 of 3 items passed, 225 s
    PASS  constrained  19 of 19 items passed, 225 s
    PASS  clocks       16 of 16 items passed, 225 s
    PASS  sdc          21 of 21 items passed, 227 s
    PASS  gatesim      16 of 16 items passed, 353 s
    PASS  power        4 of 4 items passed, 437 s
    PASS  routing      6 of 6 items passed, 783 s
    PASS  ir           2 of 2 items passed, 827 s
    OPEN  mutants      1 of 2 items passed, 895 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent, 1 set aside); see /var/cache/spol-build/signoff/spol/mutants/mutants.csv 
    FAIL  rtl          5 of 6 items passed, 1058 s
            fail registers: 1406 of 4645 registers' next states differ from the RTL: u_calib.above_held, u_calib.bin_pipe[10], u_calib.bin_pipe[11], u_calib.bin_pip
    PASS  lvs          12 of 12 items passed, 1093 s

The rtl check's failure is not diagnosed yet. Its point list starts with
registers of the SRAM wrappers that it could not match, while equiv, which
compares the final netlist with the synthesized one, passes, and every
bench run passes on the final netlist in gatesim.
