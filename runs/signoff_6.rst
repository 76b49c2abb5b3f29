Release run 1.1, third record, of both levels
=============================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 580e7f3 with an empty build folder, after ``make handoff``, which it calls first. The run rebuilt both levels from synthesis, as runs chan-route-14 and spol-route-16, ran the sign-off command with ``--record`` on the partition (signoff-chan-8) and then on the top (signoff-spol-8), and then ran the project's own checks. The layouts equal those of the trial builds of the same inputs in the working folder (the DEFs are identical). The partition signs off. The top ends SIGNOFF OPEN with its mutant check the only open item, as in both earlier records of release 1.1. Two of the project's checks fail: ``make check-views`` on 8 top ports, all with less slack in the views than in sign-off, and ``make check-floorplan`` on the partition's utilization, 60.9% against 62% within 1 point.

Cause and fix
-------------

Two changes separate this record from the second (``runs/signoff_5.rst``).

The top's setup repair at the clock tree stage mends the hold misses that it sees on the placement estimate, which reads the far copies' ``clk`` pins 0.6 ns late, and in the second record it put a hold buffer on every bit of the stream links from ``u_chan0`` to ``u_chan1`` and from ``u_chan2`` to ``u_chan3``, outside the rowless channel. The tree stage now takes each hold buffer between two partition pins out after that repair. The ECO stage gives an SRAM input whose slew stays above 0.5 ns a buffer beside the pin, since the first trial of the link fix left an address pin of the leak SRAM, reached round the macro, at 0.621 ns against 0.595 ns (``runs/clock_trials_2.rst``, s4 and s5). A whole run of these two changes alone (signoff-spol-7, layouts chan-route-13 and spol-route-15) restored the links and left the top at 82.04 mW and a skew of 0.419 ns.

Synthesis now turns the partition's register enables into clock gates (``runs/clock_gating_1.rst``). It adds 12 gates for 53 registers that were clocked in every cycle while they held their value, and takes the partition's power below its target. With the new partition views the top's skew came back within its target.

Before and after
----------------

Sign-off's figures at the slow corner, from release 1.0 (``runs/signoff_3.rst``), the second record of release 1.1 (``runs/signoff_5.rst``) and this run. Hold buffers and clock tree buffers are counted in the routed layouts by ``make clock-tables`` (``runs/clock_tree_spol-route-16.rst``), and the SRAM clock lead is ``make sram-clock-lead`` on this run's layouts.

.. csv-table::
   :header: "figure", "chan 1.0", "chan 1.1 second", "chan 1.1", "target", "spol 1.0", "spol 1.1 second", "spol 1.1", "target"

   "``clock_latency_ns``", "1.672", "1.467", "1.514", "1.2", "3.611", "1.864", "1.926", "2.5"
   "``clock_skew_ns``", "0.572", "0.314", "0.407", "0.30", "0.940", "0.395", "0.352", "0.40"
   "hold buffers", "702", "245", "278", "350", "3,247", "248", "381", "1,620"
   "SRAM clock lead, mean, ns", "0.284 to 0.710", "0.957 to 1.040", "0.930 to 1.028", "0.77 to 4.2", "0.324 to 1.307", "0.924 to 1.004", "0.913 to 1.000", "0.77 to 4.2"
   "least lead of a request register, ns", "", "0.773", "0.738", "", "", "0.675", "0.690", ""
   "``power_mw``", "16.87", "16.29", "15.97", "16.02", "86.20", "82.30", "80.52", "81.89"
   "``clock_power_mw``", "2.51", "2.12", "2.10", "", "5.27", "3.67", "3.62", ""
   "``sequential_power_mw``", "9.55", "9.45", "9.15", "", "", "10.95", "10.91", ""
   "``cell_area_um2``", "396,849", "384,814", "385,671", "396,849", "703,033", "653,427", "657,243", "703,033"
   "clock tree buffers", "800", "899", "767", "", "1,060", "1,453", "1,474", ""
   "setup slack, ns", "0.750", "0.496", "0.658", "0.2", "0.459", "0.426", "0.400", "0.2"
   "hold slack, ns", "0.084", "0.032", "0.057", "0", "0.103", "0.062", "0.044", "0"
   "mutants caught", "26 of 30", "26 of 30", "26 of 30", "26", "23 of 30", "23 of 30", "23 of 30", "not lower"

Flat timing (``make flat-timing``): setup 0.369 ns at slow in ``func`` (0.269 ns in the second record), hold 0.058 ns at fast in both modes (0.053 ns). The partitions' registers sit at 2.06 to 2.77 ns at slow and the top's at 1.84 to 2.22 ns. The legs stay at 3 cycles on the RTL and on the final netlists (``make legs``, ``make legs-netlist``), and the die stays on its frozen outline (6,789,430 um2 and 1,011,156 um2). The four links between near and far copies carry 18 nets and 734 um each (``make bus-layers``).

Met: power at both levels, the top's latency and skew, both levels' hold buffer counts, the mean SRAM clock lead at both levels, cell area at both levels, every sign-off check that passed in release 1.0, setup of at least 0.2 ns at sign-off and flat, flat hold, the outline, the legs, the links and the mutant figures. Not met: the partition's latency (1.514 ns against 1.2, best 1.388 ns in the first record) and skew (0.407 ns against 0.30, best 0.314 ns in the second record). The partition's utilization is 60.9%, below the plan's 62% within 1 point, on the frozen outline.

The partition's skew comes from the ends of its tree, not from the gated registers (1.40 to 1.45 ns). The earliest registers are ungated port registers at 1.365 ns, and the latest are ``u_pfb.u_history_near``'s wrapper registers at 1.772 ns, whose tree below the wrapper's gate came out 0.17 ns after the other registers' mean at the tree stage, before any padding. The top's own cells draw 16.65 mW, against 17.15 mW in the second record, and the partitions 63.87 mW.

The top's ``ring_clk`` tree came out with 34 buffers in 5 levels and a mean arrival of 1.385 ns at slow, against 62 buffers in 4 levels and 0.785 ns in spol-route-15. The tree builder chose it; the ring hops are ``ring_clk`` paths at 32 ns and flat timing passes them with 16.9 ns of setup at slow and 0.15 ns of hold at fast. The cause was not traced.

Partition
---------

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    6 of 6 items passed, 22 s
    PASS  bench        12 of 12 items passed, 48 s
    PASS  crossings    6 of 6 items passed, 74 s
    PASS  placement    3 of 3 items passed, 85 s
    PASS  equiv        6 of 6 items passed, 101 s
    PASS  parasitics   3 of 3 items passed, 112 s
    PASS  electrical   19 of 19 items passed, 115 s
    PASS  corners      12 of 12 items passed, 118 s
    PASS  slack        39 of 39 items passed, 119 s
    PASS  grid         7 of 7 items passed, 120 s
    PASS  antenna      1 of 1 items passed, 129 s
    PASS  coverage     3 of 3 items passed, 161 s
    PASS  exceptions   3 of 3 items passed, 195 s
    PASS  constrained  19 of 19 items passed, 195 s
    PASS  clocks       16 of 16 items passed, 195 s
    PASS  sdc          21 of 21 items passed, 196 s
    PASS  gatesim      16 of 16 items passed, 292 s
    PASS  routing      6 of 6 items passed, 322 s
    PASS  macros       15 of 15 items passed, 327 s
    PASS  power        4 of 4 items passed, 333 s
    PASS  ir           2 of 2 items passed, 390 s
    PASS  mutants      2 of 2 items passed, 511 s
    PASS  lvs          12 of 12 items passed, 539 s
    PASS  rtl          7 of 7 items passed, 563 s
    PASS  drc          3 of 3 items passed, 1365 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Top
---

::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 13 s
    PASS  placement    3 of 3 items passed, 36 s
    PASS  bench        12 of 12 items passed, 46 s
    PASS  structure    6 of 6 items passed, 50 s
    PASS  antenna      1 of 1 items passed, 95 s
    PASS  grid         7 of 7 items passed, 178 s
    PASS  crossings    7 of 7 items passed, 205 s
    PASS  equiv        6 of 6 items passed, 233 s
    PASS  parasitics   3 of 3 items passed, 262 s
    PASS  electrical   19 of 19 items passed, 266 s
    PASS  slack        45 of 45 items passed, 291 s
    PASS  corners      12 of 12 items passed, 293 s
    PASS  coverage     3 of 3 items passed, 295 s
    PASS  macros       15 of 15 items passed, 337 s
    PASS  exceptions   3 of 3 items passed, 472 s
    PASS  constrained  19 of 19 items passed, 472 s
    PASS  clocks       16 of 16 items passed, 472 s
    PASS  sdc          21 of 21 items passed, 473 s
    PASS  gatesim      16 of 16 items passed, 595 s
    PASS  power        4 of 4 items passed, 841 s
    PASS  routing      6 of 6 items passed, 956 s
    PASS  ir           2 of 2 items passed, 1004 s
    PASS  rtl          7 of 7 items passed, 1241 s
    PASS  lvs          12 of 12 items passed, 1248 s
    OPEN  mutants      1 of 2 items passed, 1498 s
    PASS  drc          3 of 3 items passed, 2337 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN spol (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

The lines ``N/A frozen`` and ``N/A rebuilt`` (nothing frozen, no rebuilt view listed) stand at the head of both runs, and the partition's run also has ``N/A levels`` and ``N/A faults``, the top's ``N/A faults``.

Links between copies
--------------------

::

    stream1    u_chan0 to u_chan1            18         0         0       734         0         0         0         0       734
    stream3    u_chan2 to u_chan3            18         0         0       734         0         0         0         0       734
    bin1       u_chan1 to u_chan0            18         0         0       734         0         0         0         0       734
    bin3       u_chan3 to u_chan2            18         0         0       734         0         0         0         0       734

Project checks
--------------

All passed except ``make check-views`` and ``make check-floorplan``. The partition's views now pass at every corner. The top's views read 8 ports beyond the tolerance at slow (``fe_diode_on``, ``scan_in[23]``, ``scan_out[3]``, ``scan_out[33]``, ``stokes_ready`` and three ``stokes_data`` bits), 4 at typical and 4 at fast, every one with less slack in the view than in sign-off, by up to 0.059 ns beyond the lower limit (the hold slack of ``stokes_ready`` at slow). None reads more slack than sign-off. The four output paths that failed on release 1.0 (``scan_out[1]``, ``stokes_data[40]``, ``[45]`` and ``[57]``) are within the tolerance at every corner. The tolerance was not widened.

::

    spol func slow: MISS stokes_ready min: view 0.709 against sign-off 0.840 ns, -0.131 outside [-0.072, +0.072]
    spol func slow: MISS stokes_data[33] max: view 2.541 against sign-off 2.836 ns, -0.294 outside [-0.269, +0.070]
    spol func slow: FAIL 440 of 448 port slacks within tolerance
    chan func slow: PASS 280 of 280 port slacks within tolerance
    utilization (plan formula)   60.9 %   62 % +/- 1   FAIL
    flat timing slow_func: PASS
    flat timing fast_func: PASS
    LEGS PASS: all eight legs are 3 cycles, also with u_chan0 stopped
    FOUR STATE PASS
    SCAN SHIFT PASS: 7 chains
    SCAN SHIFT PASS: 35 chains
    reset top4: RESET PASS (seed 4, hop 0)

The equivalence proofs of both routed netlists (``make equiv``) ended EQUIVALENT (exit 0).
