Release run 1.1 of both levels
==============================

``make signoff SIGNOFF_FLAGS=--record`` and ``make handoff`` ran in a fresh clone of commit 826e28e with an empty build folder. The run rebuilt both levels from synthesis with the clock trees of ``doc/plan.rst`` (Clocking), as runs chan-route-12 and spol-route-13, ran the sign-off command with ``--record`` on the partition and then on the top, and then ran the project's own checks. The layouts equal those of the earlier build of the same inputs in the working folder (the partition's hold buffer count, cell area and sign-off figures agree exactly). The partition signs off. The top ends SIGNOFF OPEN with its mutant check the only open item, as in release 1.0, and the project's view check fails on 14 top ports by up to 0.020 ns, all on the safe side.

Before and after
----------------

Sign-off's figures at the slow corner, from release 1.0 (chan-route-11, spol-route-12, ``runs/signoff_3.rst``) and from this run. Hold buffers are the cells named ``hold<n>`` in the routed layouts (``runs/clock_tree_spol-route-12.rst`` and ``runs/clock_tree_spol-route-13.rst``).

.. csv-table::
   :header: "figure", "chan 1.0", "chan 1.1", "target", "spol 1.0", "spol 1.1", "target"

   "``clock_latency_ns``", "1.672", "1.388", "1.2", "3.611", "1.672", "2.5"
   "``clock_skew_ns``", "0.572", "0.654", "0.30", "0.940", "0.482", "0.40"
   "hold buffers", "702", "349", "350", "3,247", "273", "1,620"
   "SRAM clock lead, ns", "0.284 to 0.710", "0.957 to 1.058", "0.77 to 4.2", "0.324 to 1.307", "0.901 to 1.240", "0.77 to 4.2"
   "``power_mw``", "16.87", "16.96", "16.02", "86.20", "85.74", "81.89"
   "``clock_power_mw``", "2.51", "2.69", "", "5.27", "4.80", ""
   "``cell_area_um2``", "396,849", "386,413", "396,849", "703,033", "661,285", "703,033"
   "clock tree buffers", "800", "561", "", "1,060", "849", ""
   "setup slack, ns", "0.750", "0.610", "0.2", "0.459", "0.409", "0.2"
   "hold slack, ns", "0.084", "0.070", "0", "0.103", "0.018", "0"
   "mutants caught", "26 of 30", "26 of 30", "26", "23 of 30", "23 of 30", "not lower"

Flat timing (``make flat-timing``): setup 0.235 ns at slow in ``func`` (0.374 ns in release 1.0), hold 0.016 ns at fast in both modes (0.091 ns). The partitions' registers sit at 1.92 to 2.42 ns at slow and the top's at 1.52 to 1.79 ns, so the top leads the partitions by about 0.4 to 0.6 ns, as ``doc/plan.rst`` (The top meets the partitions) intends. The legs stay at 3 cycles on the RTL and on the final netlists (``make legs``, ``make legs-netlist``), the die stays on its frozen outline (6,789,430 um2 and 1,011,156 um2), and the partition's utilization by the plan's formula is 61.0%.

Met: the top's latency, both levels' hold buffer counts, the SRAM clock lead at both levels, cell area at both levels, every sign-off check that passed in release 1.0, setup of at least 0.2 ns at sign-off and flat, flat hold, the outline, the legs and the mutant figures. Not met: the partition's latency (1.388 ns against 1.2), the skew at both levels (0.654 and 0.482 ns against 0.30 and 0.40) and power at both levels (16.96 and 85.74 mW against 16.02 and 81.89). The partition's skew and clock power rose: the wrappers' registers come out 0.5 ns later on the routed wires than on the placement estimate by which their padding was chosen, and the larger buffers of the upper levels draw more than the release's small inverters. The top's ``power_mw`` counts four times the partition's own figure, which carries 67.9 of its 85.7 mW.

``make hold-causes`` on this run stopped on its own agreement check (the partition's worst hold in ``shift`` at slow, 0.329 ns in its session against 0.345 ns in sign-off's report), so no cause record was written for release 1.1.

Partition
---------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  structure    6 of 6 items passed, 11 s
    PASS  bench        12 of 12 items passed, 22 s
    PASS  crossings    6 of 6 items passed, 33 s
    PASS  antenna      1 of 1 items passed, 39 s
    PASS  grid         7 of 7 items passed, 43 s
    PASS  placement    3 of 3 items passed, 45 s
    PASS  equiv        6 of 6 items passed, 47 s
    PASS  coverage     3 of 3 items passed, 60 s
    PASS  parasitics   3 of 3 items passed, 84 s
    PASS  corners      12 of 12 items passed, 84 s
    PASS  electrical   19 of 19 items passed, 84 s
    PASS  slack        39 of 39 items passed, 84 s
    PASS  gatesim      16 of 16 items passed, 156 s
    PASS  power        4 of 4 items passed, 156 s
    PASS  macros       15 of 15 items passed, 156 s
    PASS  routing      6 of 6 items passed, 162 s
    PASS  clocks       16 of 16 items passed, 165 s
    PASS  constrained  19 of 19 items passed, 165 s
    PASS  exceptions   3 of 3 items passed, 165 s
    PASS  sdc          21 of 21 items passed, 165 s
    PASS  ir           2 of 2 items passed, 185 s
    PASS  mutants      2 of 2 items passed, 251 s
    PASS  lvs          12 of 12 items passed, 263 s
    PASS  rtl          7 of 7 items passed, 364 s
    PASS  drc          3 of 3 items passed, 622 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Top
---

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  placement    3 of 3 items passed, 22 s
    PASS  structure    6 of 6 items passed, 32 s
    PASS  bench        12 of 12 items passed, 55 s
    PASS  antenna      1 of 1 items passed, 56 s
    PASS  grid         7 of 7 items passed, 72 s
    PASS  crossings    7 of 7 items passed, 94 s
    PASS  equiv        6 of 6 items passed, 117 s
    PASS  parasitics   3 of 3 items passed, 126 s
    PASS  electrical   19 of 19 items passed, 126 s
    PASS  corners      12 of 12 items passed, 128 s
    PASS  slack        45 of 45 items passed, 129 s
    PASS  clocks       16 of 16 items passed, 187 s
    PASS  constrained  19 of 19 items passed, 187 s
    PASS  exceptions   3 of 3 items passed, 187 s
    PASS  sdc          21 of 21 items passed, 187 s
    PASS  coverage     3 of 3 items passed, 221 s
    PASS  macros       15 of 15 items passed, 262 s
    PASS  power        4 of 4 items passed, 303 s
    PASS  gatesim      16 of 16 items passed, 360 s
    PASS  ir           2 of 2 items passed, 435 s
    PASS  routing      6 of 6 items passed, 441 s
    PASS  lvs          12 of 12 items passed, 629 s
    PASS  rtl          7 of 7 items passed, 636 s
    OPEN  mutants      1 of 2 items passed, 982 s
    PASS  drc          3 of 3 items passed, 1169 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN spol (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

Project checks
--------------

All passed except ``make check-views``. The partition's views pass at every corner and mode. The top's views read 14 ports (``fe_blank``, ``ring_tx_data[4]``, ``ring_tx_frame``, ``scan_in[22]`` and ten ``scan_out`` bits) up to 0.020 ns beyond the lower limit of their tolerance, all with less slack than sign-off. Of release 1.0's four such paths, ``stokes_data[40]``, ``[45]`` and ``[57]`` are now within it, and ``scan_out[1]`` is 0.001 ns outside at typical. The tolerance was not widened.

::

    spol func slow: FAIL 436 of 448 port slacks within tolerance
    spol func typ: FAIL 442 of 448 port slacks within tolerance
    spol func fast: FAIL 446 of 448 port slacks within tolerance
    spol func slow: MISS ring_tx_frame max: view 17.351 against sign-off 17.499 ns, -0.148 outside [-0.128, +0.037]
    flat timing slow_func: PASS
    flat timing fast_func: PASS
    LEGS PASS: all eight legs are 3 cycles, also with u_chan0 stopped
    SCAN SHIFT PASS: 35 chains
    reset top4: RESET PASS (seed 4, hop 0)
