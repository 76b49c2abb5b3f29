Release run 1.2, second record
==============================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran in a fresh clone of commit 8a68be3 with an empty build folder, on a new machine with the sign-off command's version 1.6d. Commit 8a68be3 changes no design input since release 1.2's first record (``runs/signoff_7.rst``, design inputs e4cd5c6): the commits between them change documents, ``runs/``, ``signoff/pending``, the layout pictures and the build rules of the unit testbenches. The run rebuilt both levels from synthesis, as runs chan-route-21 and spol-route-22, ran the sign-off command with ``--record`` on the partition (signoff-chan-10) and then on the top (signoff-spol-10), and then ran the project's own checks. It took 52 minutes.

The partition signs off. The top ends SIGNOFF OPEN with its mutant check the only open item, which now catches 23 of 30 mutants over all modules, against 22 of 30 in the first record. Every project check that ``make signoff`` runs passed.

What differs from the first record
----------------------------------

- The mutant check proves the clamp of 55 in ``rtl/spol/calib_convert.sv:17`` (mutant 11) equivalent and redraws it, which the earlier version of the sign-off command did not settle in its proof's time once ``reset_sync`` placed the kit's multiplexer (``doc/verification.rst``, Mutants). The top's figure is 23 of 30 over all modules and 19 of 20 in control logic, as in release 1.1, which meets the release's floor of 23. The survivors are the seven of release 1.1 and its control survivor.
- Nothing else. ``runs/signoff.csv`` came out of ``--record`` unchanged, byte for byte, and every figure below equals the first record's. The routed DEFs of both levels are byte-identical to those of a build of commit 10da3a0 made on the same machine before the record.

Figures
-------

Sign-off at the slow corner unless a row says otherwise; hold buffers and clock tree buffers as counted on the first record's layouts (``runs/clock_tree_spol-route-21.rst``), whose sign-off figures these layouts repeat.

.. csv-table::
   :header: "figure", "chan", "target", "spol", "target"

   "``clock_latency_ns``", "1.472", "1.2", "2.057", "2.5"
   "``clock_skew_ns``", "0.450", "0.30", "0.316", "0.40"
   "hold buffers", "196", "350", "98", "1,620"
   "least lead of a request register, slow and fast, ns", "0.960, 0.403", "0.92, 0.37", "0.979, 0.396", "0.92, 0.37"
   "``power_mw``", "15.931", "16.02", "80.625", "81.89"
   "``cell_area_um2``", "385,631", "396,849", "658,533", "703,033"
   "setup slack, ns", "0.707", "0.2", "0.471", "0.2"
   "hold slack, fast corner, ns", "0.029", "0", "0.065", "0"
   "IR drop, %", "0.052", "2.0", "0.060", "1.0"
   "mutants caught, all modules", "26 of 30", "26", "23 of 30", "23 (release floor), 26 (bar)"
   "mutants caught, control logic", "18 of 20", "14", "19 of 20", "14"

The block counts 103,249 logic cells (``all_levels_cells``). Flat timing (``make flat-timing``) passed at slow and fast in both modes, with setup 0.304 ns at slow in ``func`` and hold 0.072 ns at fast, both equivalence proofs passed (exit 0 after 5 s and 9 s), ``make check-views`` passed on all 280 port slacks of the partition and all 448 of the top at every corner in both modes, ``make check-floorplan`` passed at both levels (62.5% by the plan's formula, channels 37.80 and 39.84 um), and the legs are 3 cycles on the RTL and on the final netlists.

Partition
---------

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        12 of 12 items passed, 45 s
    PASS  slack        39 of 39 items passed, 93 s
    PASS  clocks       16 of 16 items passed, 176 s
    PASS  power        4 of 4 items passed, 180 s
    PASS  ir           2 of 2 items passed, 336 s
    PASS  lvs          12 of 12 items passed, 340 s
    PASS  mutants      2 of 2 items passed, 420 s
    PASS  drc          3 of 3 items passed, 591 s
    SIGNOFF PASS chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Top
---

::

    PASS  electrical   19 of 19 items passed, 120 s
    PASS  slack        45 of 45 items passed, 122 s
    PASS  clocks       16 of 16 items passed, 210 s
    PASS  gatesim      16 of 16 items passed, 422 s
    PASS  power        4 of 4 items passed, 472 s
    PASS  lvs          12 of 12 items passed, 735 s
    OPEN  mutants      1 of 2 items passed, 1078 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)
    PASS  drc          3 of 3 items passed, 1450 s
    SIGNOFF OPEN spol (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

Project checks
--------------

::

    chan sram clock lead: slow corner, 7 pins, mean from 1.083 to 1.173 ns, least of a request register 0.960 ns, floor 0.920 ns: PASS
    chan sram clock lead: fast corner, 7 pins, mean from 0.453 to 0.489 ns, least of a request register 0.403 ns, floor 0.370 ns: PASS
    spol sram clock lead: slow corner, 17 pins, mean from 1.110 to 1.243 ns, least of a request register 0.979 ns, floor 0.920 ns: PASS
    spol sram clock lead: fast corner, 17 pins, mean from 0.450 to 0.491 ns, least of a request register 0.396 ns, floor 0.370 ns: PASS
    flat timing slow_func: PASS
    flat timing fast_func: PASS
    spol func fast: PASS 448 of 448 port slacks within tolerance
    utilization (plan formula)      62.5 %      62 % +/- 1      pass
    signoff: every step ran; the verdicts are in build/signoff/*/report.json

Not checked in this run
-----------------------

The strict antenna count of the top's merged GDS is not part of ``make signoff``. It ran on a GDS of the same layout (``runs/antenna_strict_1.rst``). The partition's skew and latency targets stay pending, and so does the top's mutant bar of 26.
