Whole sign-off runs on the frozen RTL
=====================================

The figures of record come from ``make signoff SIGNOFF_FLAGS=--record`` at
commit c721fae, which found an empty build folder, rebuilt both levels from
synthesis, ran ``signoff run signoff/NAME.toml -j 8 --record`` on the partition
and then on the top, and then ran the project's own checks. The layouts are
those of chan-route-10 and spol-route-11: every figure that the two runs
recorded equals the one that the earlier runs of those layouts gave, to the
last digit (partition setup slack 0.258776 ns, top 0.196525 ns). A clean CI
run of commit 93aa2c7 (``.ci/run`` from a fresh clone, empty HOME, 16 of 16
steps passed in 27 minutes) had already rebuilt both layouts with identical
DEFs. The partition signs off. The top ends SIGNOFF OPEN, with its mutant
check the only item that is not met.

Partition
---------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  structure    6 of 6 items passed, 12 s
    PASS  bench        12 of 12 items passed, 24 s
    PASS  placement    3 of 3 items passed, 26 s
    PASS  crossings    6 of 6 items passed, 30 s
    PASS  grid         7 of 7 items passed, 32 s
    PASS  equiv        6 of 6 items passed, 33 s
    PASS  antenna      1 of 1 items passed, 37 s
    PASS  coverage     3 of 3 items passed, 54 s
    PASS  parasitics   3 of 3 items passed, 66 s
    PASS  corners      12 of 12 items passed, 66 s
    PASS  electrical   19 of 19 items passed, 67 s
    PASS  slack        39 of 39 items passed, 68 s
    PASS  constrained  19 of 19 items passed, 137 s
    PASS  clocks       16 of 16 items passed, 138 s
    PASS  gatesim      16 of 16 items passed, 139 s
    PASS  exceptions   3 of 3 items passed, 139 s
    PASS  sdc          21 of 21 items passed, 141 s
    PASS  routing      6 of 6 items passed, 148 s
    PASS  power        4 of 4 items passed, 156 s
    PASS  macros       15 of 15 items passed, 156 s
    PASS  ir           2 of 2 items passed, 189 s
    PASS  mutants      2 of 2 items passed, 214 s
    PASS  lvs          12 of 12 items passed, 227 s
    PASS  rtl          7 of 7 items passed, 349 s
    PASS  drc          3 of 3 items passed, 588 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS chan: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Figures: setup slack 0.259 ns, hold slack 0.072 ns, power 16.64 mW, IR drop
0.07%, lines 98.8% and branches 98.5% covered, 26 of 30 mutants caught over
all modules and 19 of 20 in control logic, clock skew 0.509 ns, worst clock
slew 79 ps at typical, no router or DRC violation. The DRC check notes that
density was not checked, and the macros' insides are left to the kit.

Top
---

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  placement    3 of 3 items passed, 20 s
    PASS  bench        12 of 12 items passed, 41 s
    PASS  antenna      1 of 1 items passed, 50 s
    PASS  grid         7 of 7 items passed, 70 s
    PASS  structure    6 of 6 items passed, 76 s
    PASS  crossings    7 of 7 items passed, 98 s
    PASS  equiv        6 of 6 items passed, 114 s
    PASS  parasitics   3 of 3 items passed, 114 s
    PASS  electrical   19 of 19 items passed, 115 s
    PASS  corners      12 of 12 items passed, 116 s
    PASS  slack        45 of 45 items passed, 117 s
    PASS  coverage     3 of 3 items passed, 166 s
    PASS  constrained  19 of 19 items passed, 208 s
    PASS  clocks       16 of 16 items passed, 208 s
    PASS  exceptions   3 of 3 items passed, 208 s
    PASS  sdc          21 of 21 items passed, 208 s
    PASS  macros       15 of 15 items passed, 209 s
    PASS  power        4 of 4 items passed, 289 s
    PASS  gatesim      16 of 16 items passed, 404 s
    PASS  routing      6 of 6 items passed, 448 s
    PASS  ir           2 of 2 items passed, 458 s
    PASS  lvs          12 of 12 items passed, 618 s
    PASS  rtl          7 of 7 items passed, 648 s
    OPEN  mutants      1 of 2 items passed, 1014 s
    PASS  drc          3 of 3 items passed, 1223 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN spol (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

The mutant check's lines:

::

    all      76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent, 1 set aside)
    control  95 % (at least 70), 19 of 20 caught (2 others proved equivalent, 1 set aside)

Its seven survivors over all modules and the one in control logic are those
of ``doc/verification.rst``, Mutants. The miss stays in ``signoff/pending``.

Figures of the top: setup slack 0.197 ns, hold slack 0.051 ns, power 85.85 mW
(the partitions by their Liberty views, so an estimate), IR drop 0.09%, lines
98.7% and branches 95.9% covered, clock skew 0.344 ns, worst clock slew 71 ps
at typical, no router or DRC violation.

Every project check that ``make signoff`` ran after the two sign-off runs
passed: equivalence of both routed netlists (exit 0, EQUIVALENT), floorplan
and scan (40 and 52 items), flat timing in all four sessions, bus layers, the
partition testbench, legs on RTL and on the final netlists, four-state and
scan shift through all 7 and all 35 chains.

Runs without recording
----------------------

Both levels were then run whole again without ``--record``, on the same build
and in turn, at commit 3b1b079, whose run table is the one recorded above.
The partition ended SIGNOFF PASS with 29 checks passed, ``record`` among them (16 of 16 items).
The top ended ``SIGNOFF OPEN spol (not signed off): 30 passed; open:
mutants``, with ``record`` passing 21 of 21 items and ``levels`` 1 of 1.

Deck markers outside the count
------------------------------

The top's deck run lists three Metal3 minimum-area markers (M3.d, 0.144 um2),
at x = 2327.4, 2329.3 and 2333.1 um along the south edge of the north-east
copy, y = 1047.4 to 1048.0 um. They are the top's via landings on three of
that copy's pins. The check's merged GDS holds the partition as a black box,
in which each landing measures 0.1439 um2. In the flow's merged GDS, with the
partition's own shapes, each measures 0.1619 um2, so the rule is met there,
and the check counts no violation.

The report of the earlier run beside the partition's (see below) listed
3,072 Metal1 pin shapes off the 5 nm grid, 768 in each copy, which this run's
report does not list. They come from
the kit's 256x48 single-port SRAM, whose GDS places 192 Metal1 pin shapes of
its cell RM_IHPSG13_1P_BLDRV 1 nm off the grid (read from the kit's GDS and
from the partition's merged GDS, which holds no other off-grid Metal1 shape).
Each copy holds one such SRAM, so the report's 768 items a copy stand for 192
shapes. The partition's check leaves the SRAM's inside to the kit.

Earlier runs
------------

The top's first whole run of spol-route-11, with ``--record``, ran beside the
partition's run of chan-route-10. Its LVS check read
``build/signoff/chan/report.json`` while the partition's run was rewriting it
and stopped with an error (``inside/chan: nothing shows that this macro is
clean``). ``signoff run signoff/spol.toml --only lvs`` alone afterwards passed
all 12 items. The two levels are therefore run in turn.

``make signoff`` in a fresh clone of commit 93aa2c7 then passed every check of
the top except ``mutants`` (open), ``levels`` and ``record``. The last two read
a run table that held no row for the top and the partition's figures of
chan-route-6, so the partition's run there failed ``record`` (setup 0.25878 ns
against 0.49306 ns) and the top's ``levels`` read the partition as failed.
The run of record above replaced that table.
