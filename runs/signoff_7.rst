Release run 1.2 of both levels
==============================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran in a fresh clone of commit e4cd5c6 with an empty build folder, after ``make handoff``, which it calls first. It rebuilt both levels from synthesis, as runs chan-route-20 and spol-route-21, ran the sign-off command with ``--record`` on the partition (signoff-chan-9) and then on the top (signoff-spol-9), and then ran the project's own checks. The partition signs off. The top ends SIGNOFF OPEN with its mutant check the only open item. Every project check that ``make signoff`` runs passed, ``make sram-clock-lead`` among them for the first time. The run took 73 minutes.

A first record attempt from commit d6954df (spol-route-20, its partition identical to chan-route-18) was stopped: the top's electrical check failed on the clock pins of ``g_band[1].u_accum.u_yy.u_mem``, 0.854 ns of slew at slow against 0.595 ns, because the tree builder had moved that macro's gate 530 um away and the ECO stage no longer buffered SRAM clock pins. The fix is case F4 of ``doc/design_review.rst`` and the SRAM lead of ``runs/clock_trials_4.rst``.

What changed since release 1.1
-------------------------------

- The partition outline follows its measured area (992.64 x 1,001.70 um, 62.5% by the plan's formula), and the top's strip widens to 1,215.36 um (``doc/plan.rst``, Floorplan).
- The leakage SRAM stands on the hub's south edge with its pins toward the solve, 51.6 um above the south accumulator block.
- The partition's timing views are timed on sign-off's extraction, and the project's view and hold-cause sessions count as sign-off does.
- The reset trees of both levels are planned and built before global placement (``doc/plan.rst``, Reset distribution).
- The top's ``ring_clk`` takes a trunk to its registers, the top's root buffer moves to the centre of its loads, and the SRAM gates go back beside their macros after the tree builder, with each wrapper padded to the SRAM lead floor at both corners and the other registers balanced to the wrappers within the insertion aim.
- Synthesis bounds the reset pins in the partition's ``synth`` mode, ``reset_sync`` places the kit's multiplexer as its bypass, and ``calib`` declares two signals ahead of their use.

Before and after
----------------

Sign-off's figures at the slow corner from release 1.1 (``runs/signoff_6.rst``) and this run. Hold buffers and clock tree buffers are counted in the routed layouts by ``make clock-tables`` (``runs/clock_tree_spol-route-21.rst``). The SRAM lead is ``make sram-clock-lead``, whose least lead per request register was read on release 1.1's layouts after that release.

.. csv-table::
   :header: "figure", "chan 1.1", "chan 1.2", "target", "spol 1.1", "spol 1.2", "target"

   "``clock_latency_ns``", "1.514", "1.472", "1.2", "1.926", "2.057", "2.5"
   "``clock_skew_ns``", "0.407", "0.450", "0.30", "0.352", "0.316", "0.40"
   "hold buffers", "278", "196", "350", "381", "98", "1,620"
   "least lead of a request register, slow, ns", "0.815", "0.960", "0.92", "0.795", "0.979", "0.92"
   "least lead of a request register, fast, ns", "0.336", "0.403", "0.37", "0.329", "0.396", "0.37"
   "SRAM clock lead, mean, slow, ns", "0.930 to 1.028", "1.083 to 1.173", "", "0.913 to 1.000", "1.110 to 1.243", ""
   "``power_mw``", "15.97", "15.93", "16.02", "80.52", "80.62", "81.89"
   "``clock_power_mw``", "2.10", "2.01", "", "3.62", "3.91", ""
   "``cell_area_um2``", "385,671", "385,631", "396,849", "657,243", "658,533", "703,033"
   "``die_area_um2``", "1,011,156", "994,327", "", "6,789,430", "6,789,430", "6,789,440"
   "clock tree buffers", "767", "820", "", "1,474", "1,600", ""
   "setup slack, ns", "0.658", "0.707", "0.2", "0.400", "0.471", "0.2"
   "hold slack, ns", "0.057", "0.029", "0", "0.044", "0.065", "0"
   "IR drop, %", "", "0.05", "2.0", "", "0.06", "1.0"
   "mutants caught", "26 of 30", "26 of 30", "26", "23 of 30", "22 of 30", "23"

The block counts 103,249 logic cells (``all_levels_cells``). Flat timing (``make flat-timing``): setup 0.304 ns at slow in ``func`` (0.369 ns in release 1.1) and hold 0.072 ns at fast in both modes (0.058 ns). The partitions' registers sit at 2.149 to 2.631 ns at slow and the top's at 1.883 to 2.254 ns. The legs stay at 3 cycles on the RTL and on the final netlists (``make legs``, ``make legs-netlist``), both equivalence proofs pass, ``make check-views`` passes on all 448 port slacks of the top and all 280 of the partition at every corner in both modes, and ``make check-floorplan`` passes at both levels. The four links between near and far copies carry 18 nets and 734 um each (``make bus-layers``).

Synthesis of both levels meets the 8.0 ns clock by its own layout estimate with 0.01 ns to spare. The partition's latest path by that estimate is a twiddle product of FFT stage 0, and the top's runs from ``u_calib.on_word[0]`` to ``u_calib.on_low[31]``. Neither log names a reset pin as its worst path.

Met: every bar that release 1.1's record met, the top's latency and skew, both levels' hold buffers, power, cell area, setup at sign-off and flat, hold at every corner and flat, the outline, the legs, the links, the partition's utilization and the SRAM lead floor at both levels and corners. Not met: the top's mutant figure, 22 of 30 against release 1.1's 23 (``doc/verification.rst``, Mutants), the partition's latency (1.472 ns against 1.2 ns) and the partition's skew (0.450 ns against 0.30 ns). The partition's skew met its target at 0.276 ns on chan-route-18, before the lead floor was held. The floor puts the wrappers' registers about 1.1 ns after their gates' outputs, which come no earlier than about 0.65 ns, so the wrappers sit 0.2 to 0.3 ns after the other registers. Balancing the other registers met the skew at 0.239 ns and put the latency at 1.617 ns (trial chan-lead-3), which was not taken.

The leakage SRAM's longest pin net is 338.5 um, no net reaches behind the macro, and the ECO stage added no pin buffer there (``runs/sram_nets_spol-route-21.rst``). In the accumulator blocks, 15 nets of ``g_band[0].u_accum.u_yy.u_mem`` and 3 of ``g_band[1].u_accum.u_yy.u_mem`` reach behind their macros, the longest 1,177 um, and none took an ECO buffer.

The reset trees (``make reset-tree``) reach 3,152 clear pins in the partition and 4,873 at the top at an equal depth of 6 and 7, with recovery slack at slow of 5.327 ns and 4.634 ns in ``func`` (1.035 ns at the top in release 1.1) and removal slack at fast of 0.400 ns and 0.508 ns. The worst slews, 0.476 ns in the partition and 0.993 ns at the top at slow, miss the plan's aim of 0.30 ns at the SRAM read capture registers, which the clock tree stage moves to the macro pins after the tree's leaves were built, as in ``runs/reset_tree_1.rst``.

Hold causes are in ``runs/hold_causes_spol-route-21.rst``.

Global routing of the top left 1,024 tracks over the adjusted capacity on 750 gcell edges after repair, all with free tracks, against 207 on 136 edges on spol-route-18, and its tightest area lies over the leakage SRAM at (28.8, 820.8) um. Detailed routing and the ECO stage ended with no violation.

Partition
---------

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    6 of 6 items passed, 24 s
    PASS  bench        12 of 12 items passed, 58 s
    PASS  equiv        6 of 6 items passed, 75 s
    PASS  slack        39 of 39 items passed, 172 s
    PASS  clocks       16 of 16 items passed, 230 s
    PASS  power        4 of 4 items passed, 521 s
    PASS  routing      6 of 6 items passed, 575 s
    PASS  ir           2 of 2 items passed, 658 s
    PASS  lvs          12 of 12 items passed, 675 s
    PASS  mutants      2 of 2 items passed, 701 s
    PASS  drc          3 of 3 items passed, 992 s
    SIGNOFF PASS chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Top
---

::

    PASS  electrical   19 of 19 items passed, 266 s
    PASS  slack        45 of 45 items passed, 290 s
    PASS  clocks       16 of 16 items passed, 469 s
    PASS  power        4 of 4 items passed, 960 s
    PASS  lvs          12 of 12 items passed, 1320 s
    OPEN  mutants      1 of 2 items passed, 1485 s
            fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)
    SIGNOFF OPEN spol (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

Project checks
--------------

::

    chan sram clock lead: slow corner, 7 pins, mean from 1.083 to 1.173 ns, least of a request register 0.960 ns, floor 0.920 ns: PASS
    chan sram clock lead: fast corner, 7 pins, mean from 0.453 to 0.489 ns, least of a request register 0.403 ns, floor 0.370 ns: PASS
    spol sram clock lead: slow corner, 17 pins, mean from 1.110 to 1.243 ns, least of a request register 0.979 ns, floor 0.920 ns: PASS
    spol sram clock lead: fast corner, 17 pins, mean from 0.450 to 0.491 ns, least of a request register 0.396 ns, floor 0.370 ns: PASS
    spol func slow: PASS 448 of 448 port slacks within tolerance
    utilization (plan formula)      62.5 %      62 % +/- 1      pass
    signoff: every step ran; the verdicts are in build/signoff/*/report.json

Not checked
-----------

The strict antenna deck of the sign-off command's notes on the kit was not run on the top's GDS. The partition's skew and latency targets stay pending, and so does the top's mutant figure.
