Release run 1.1, second record, of both levels
==============================================

``make signoff SIGNOFF_FLAGS=--record`` and ``make handoff`` ran in a fresh clone of commit 6ddc6c5 with an empty build folder. The run rebuilt both levels from synthesis with the clock trees of ``runs/clock_trials_2.rst`` (trial t7 at the partition, s2 at the top), as runs chan-route-13 and spol-route-14, ran the sign-off command with ``--record`` on the partition and then on the top, and then ran the project's own checks. The layouts equal those of the trial builds of the same inputs in the working folder (the DEFs are identical). The partition signs off. The top ends SIGNOFF OPEN with its mutant check the only open item, as in the first record of release 1.1 (``runs/signoff_4.rst``). Two of the project's checks fail: ``make check-views`` on one partition port and 15 top ports, and ``make check-floorplan`` on the partition's utilization, 60.8% against 62% within 1 point.

Cause and fix
-------------

The first record put the partition's skew of 0.654 ns down to the routed wires. The cause was in ``flow/cts.tcl``: the padding of each SRAM wrapper's registers read the arrival at the input of the tree that the builder makes below the wrapper's gate, not at the registers, and so padded every wrapper by that tree's own insertion as well. The padding now reads the registers and aims at the later of the other registers' mean and the macro pin plus the planned lead of 0.9 ns, and each SRAM gate is placed outside its macro's edge, because a point inside the halo was legalized up to 200 um away. The trees take ``sg13g2_buf_1`` leaves and no ``sg13g2_buf_16`` below the root, for power.

Before and after
----------------

Sign-off's figures at the slow corner, from release 1.0 (``runs/signoff_3.rst``), the first record of release 1.1 (``runs/signoff_4.rst``) and this run. Hold buffers and clock tree buffers are counted in the routed layouts by ``make clock-tables`` (``runs/clock_tree_spol-route-14.rst``), the SRAM clock lead is ``make sram-clock-lead`` on this run's layouts.

.. csv-table::
   :header: "figure", "chan 1.0", "chan 1.1 first", "chan 1.1", "target", "spol 1.0", "spol 1.1 first", "spol 1.1", "target"

   "``clock_latency_ns``", "1.672", "1.388", "1.467", "1.2", "3.611", "1.672", "1.864", "2.5"
   "``clock_skew_ns``", "0.572", "0.654", "0.314", "0.30", "0.940", "0.482", "0.395", "0.40"
   "hold buffers", "702", "349", "245", "350", "3,247", "273", "248", "1,620"
   "SRAM clock lead, mean, ns", "0.284 to 0.710", "0.957 to 1.058", "0.957 to 1.040", "0.77 to 4.2", "0.324 to 1.307", "0.901 to 1.240", "0.924 to 1.004", "0.77 to 4.2"
   "least lead of a request register, ns", "", "", "0.773", "", "", "", "0.675", ""
   "``power_mw``", "16.87", "16.96", "16.29", "16.02", "86.20", "85.74", "82.30", "81.89"
   "``clock_power_mw``", "2.51", "2.69", "2.12", "", "5.27", "4.80", "3.67", ""
   "``cell_area_um2``", "396,849", "386,413", "384,814", "396,849", "703,033", "661,285", "653,427", "703,033"
   "clock tree buffers", "800", "561", "899", "", "1,060", "849", "1,453", ""
   "setup slack, ns", "0.750", "0.610", "0.496", "0.2", "0.459", "0.409", "0.426", "0.2"
   "hold slack, ns", "0.084", "0.070", "0.032", "0", "0.103", "0.018", "0.062", "0"
   "mutants caught", "26 of 30", "26 of 30", "26 of 30", "26", "23 of 30", "23 of 30", "23 of 30", "not lower"

Flat timing (``make flat-timing``): setup 0.269 ns at slow in ``func`` (0.235 ns in the first record), hold 0.053 ns at fast in both modes (0.016 ns). The partitions' registers sit at 2.06 to 2.56 ns at slow and the top's at 1.80 to 2.09 ns. The legs stay at 3 cycles on the RTL and on the final netlists (``make legs``, ``make legs-netlist``), and the die stays on its frozen outline (6,789,430 um2 and 1,011,156 um2).

Met: the top's latency and skew, both levels' hold buffer counts, the mean SRAM clock lead at both levels, cell area at both levels, every sign-off check that passed in release 1.0, setup of at least 0.2 ns at sign-off and flat, flat hold, the outline, the legs and the mutant figures. Not met: the partition's latency (1.467 ns against 1.2, and 1.388 ns in the first record), the partition's skew (0.314 ns against 0.30) and power at both levels (16.29 and 82.30 mW against 16.02 and 81.89). The partition's utilization fell from 61.0% to 60.8% with the cells that this release takes out, below the plan's 62% within 1 point, on the frozen outline. Of the partition's power, its 3,280 scan flip-flops draw 9.45 mW of their own and its SRAMs 1.87 mW; of the top's 82.30 mW, 65.16 mW are four times the partition's figure.

Partition
---------

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    6 of 6 items passed, 18 s
    PASS  bench        12 of 12 items passed, 35 s
    PASS  placement    3 of 3 items passed, 38 s
    PASS  crossings    6 of 6 items passed, 51 s
    PASS  grid         7 of 7 items passed, 56 s
    PASS  antenna      1 of 1 items passed, 60 s
    PASS  equiv        6 of 6 items passed, 71 s
    PASS  coverage     3 of 3 items passed, 99 s
    PASS  parasitics   3 of 3 items passed, 121 s
    PASS  electrical   19 of 19 items passed, 122 s
    PASS  slack        39 of 39 items passed, 123 s
    PASS  corners      12 of 12 items passed, 123 s
    PASS  gatesim      16 of 16 items passed, 237 s
    PASS  constrained  19 of 19 items passed, 241 s
    PASS  exceptions   3 of 3 items passed, 241 s
    PASS  clocks       16 of 16 items passed, 241 s
    PASS  sdc          21 of 21 items passed, 242 s
    PASS  routing      6 of 6 items passed, 257 s
    PASS  macros       15 of 15 items passed, 257 s
    PASS  power        4 of 4 items passed, 277 s
    PASS  ir           2 of 2 items passed, 310 s
    PASS  mutants      2 of 2 items passed, 369 s
    PASS  lvs          12 of 12 items passed, 394 s
    PASS  rtl          7 of 7 items passed, 471 s
    PASS  drc          3 of 3 items passed, 988 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Top
---

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 2 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  structure    6 of 6 items passed, 42 s
    PASS  bench        12 of 12 items passed, 50 s
    PASS  placement    3 of 3 items passed, 94 s
    PASS  antenna      1 of 1 items passed, 111 s
    PASS  grid         7 of 7 items passed, 151 s
    PASS  crossings    7 of 7 items passed, 181 s
    PASS  equiv        6 of 6 items passed, 212 s
    PASS  parasitics   3 of 3 items passed, 220 s
    PASS  electrical   19 of 19 items passed, 221 s
    PASS  slack        45 of 45 items passed, 225 s
    PASS  corners      12 of 12 items passed, 226 s
    PASS  coverage     3 of 3 items passed, 230 s
    PASS  macros       15 of 15 items passed, 312 s
    PASS  exceptions   3 of 3 items passed, 355 s
    PASS  constrained  19 of 19 items passed, 356 s
    PASS  clocks       16 of 16 items passed, 356 s
    PASS  sdc          21 of 21 items passed, 357 s
    PASS  power        4 of 4 items passed, 507 s
    PASS  gatesim      16 of 16 items passed, 581 s
    PASS  routing      6 of 6 items passed, 842 s
    PASS  ir           2 of 2 items passed, 842 s
    PASS  rtl          7 of 7 items passed, 932 s
    PASS  lvs          12 of 12 items passed, 1141 s
    OPEN  mutants      1 of 2 items passed, 1359 s
    PASS  drc          3 of 3 items passed, 2214 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN spol (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

Links between copies
--------------------

``make bus-layers`` shows the stream links from ``u_chan0`` to ``u_chan1`` and from ``u_chan2`` to ``u_chan3`` with 36 nets for their 18 bits, 68,368 and 52,366 um of wire, against 18 nets and 734 um in the first record; the bin links keep 18 nets and 725 um. Every bit of the two stream links has a hold buffer, which can stand only outside the rowless channel. They were put there by the top's setup repair at the clock tree stage, which mends each hold miss that it sees on the placement estimate: with this record's partition views it found 114 hold misses there, the worst 0.32 ns at ``u_chan1/scan_in[6]``, among them 17 of the 18 bits of each stream link. On the flow's own extraction of the routed layout at the fast corner, the two bits read (``u_chan1/s_data[11]`` and ``s_data[3]``) meet hold with 1.372 and 1.280 ns, of which the buffer gives 0.55 and 0.53 ns; the other bits were not read. The 36 buffers and their wires draw 0.38 mW of the top's power. ``make bus-layers`` reports the lengths and does not judge them, so the miss is listed in ``signoff/pending``.

::

    stream1    u_chan0 to u_chan1            36         0      2585     15145     23184     24548      2907         0     68368
    stream3    u_chan2 to u_chan3            36         0       548     15314     11349     24019      1136         0     52366
    bin1       u_chan1 to u_chan0            18         0         0       725         0         0         0         0       725

Project checks
--------------

All passed except ``make check-views`` and ``make check-floorplan``. The partition's views read ``ring_tx_data[6]`` 0.010 ns beyond the lower limit of the tolerance at slow and 0.003 ns at typical, with less slack than sign-off. The top's views read 16 port slacks on 15 ports (``fe_blank``, ``scan_in[13]``, three ``scan_out`` and ten ``stokes_data`` bits) beyond the tolerance at slow, 9 at typical and 4 at fast. All but one read less slack than sign-off, by up to 0.021 ns beyond the lower limit (``scan_out[1]``). One reads more: the hold slack of ``scan_in[13]``, an input of a ``ring_clk`` chain, is 0.599 ns in the view against 0.551 ns in sign-off at slow, 0.010 ns beyond the upper limit, and 0.028 ns against a limit of 0.028 ns at typical. The tolerance was not widened.

::

    chan func slow: MISS ring_tx_data[6] max: view 1.241 against sign-off 1.354 ns, -0.113 outside [-0.103, +0.031]
    spol func slow: MISS scan_in[13] min: view 0.599 against sign-off 0.551 ns, +0.049 outside [-0.039, +0.039]
    spol func slow: MISS scan_out[1] max: view 0.938 against sign-off 1.219 ns, -0.282 outside [-0.261, +0.068]
    spol func slow: FAIL 432 of 448 port slacks within tolerance
    chan: utilization (plan formula)   60.8 %   62 % +/- 1   FAIL
    flat timing slow_func: PASS
    flat timing fast_func: PASS
    LEGS PASS: all eight legs are 3 cycles, also with u_chan0 stopped
    FOUR STATE PASS
    SCAN SHIFT PASS: 35 chains
    reset top4: RESET PASS (seed 4, hop 0)

Not run
-------

``make hold-causes`` was not run on this record, so the hold buffers are grouped by cause for release 1.0 alone (``runs/hold_causes_spol-route-12.rst``).
