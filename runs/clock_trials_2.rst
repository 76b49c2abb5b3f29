Clock tree trials 2, chan-cts-t2 and spol-cts-t2
================================================

Trials on the clock trees of release 1.1 (chan-route-12 and spol-route-13), made on the placed databases of a rebuild of commit 86ee9e9, whose layouts and sign-off figures equal those of the release record (``power_mw`` 16.964 mW, the same 349 hold buffers). Each trial changed ``flow/cts.tcl`` or its settings, was built from the clock tree stage on in a build folder of its own, and was judged at global route by the arrival of every register and SRAM clock pin of ``clk`` at the slow corner, and then, where it promised, routed and judged by sign-off (``signoff run --only clocks,slack,power``). The trial scripts that read the arrivals were kept outside the repository. The flow of this commit builds trial t7 at the partition and s5 at the top, which takes t7's settings with two changes, and synthesis now puts clock gates on the partition's register enables (``runs/clock_gating_1.rst``).

Cause of the skew
-----------------

Release 1.1 put the partition's skew of 0.654 ns down to the wrappers' registers coming out later on the routed wires than on the placement estimate. Reading the arrivals at each stage showed another cause. The tree builder gives each SRAM wrapper's gate net a tree of its own, three levels below the gate, and the padding loop read its arrival at that tree's input instead of at the registers, so every wrapper was padded by that tree's own insertion too. At the tree stage the loop reported ``u_pfb.u_history_near`` at 1.463 ns against the other registers' 1.449 ns, while its registers sat at 1.986 ns on the same estimate, and at 2.052 ns at global route.

A second fault stood behind the latest wrapper. Its gate was given the macro's clock pins as its place, a point inside the macro's halo, and was legalized 200 um away, so the macro pins saw 0.45 to 0.50 ns of slew and a clock at 1.04 to 1.11 ns, against 0.67 to 0.92 ns at the other macros (routed and global route figures).

Partition
---------

The wrappers' registers are now read at the registers, below their gate's tree, and padded to the later of the other registers' mean and the macro's clock pin plus the plan's lead of 0.9 ns (``SRAM_LEAD_AIM``). A wrapper's gate is placed 10 um outside the macro, across the edge that its clock pins are on (``SRAM_GATE_OFFSET``). Global route figures are from the flow's own estimate; the routed figures are sign-off's.

.. csv-table::
   :header: "trial", "change", "global route: skew, ns", "SRAM pins, ns", "latency, ns", "skew, ns", "``power_mw``", "clock, mW", "setup, ns", "hold buffers"

   "r", "release 1.1 as rebuilt", "0.733", "0.721 to 1.113", "1.388", "0.654", "16.964", "2.695", "0.610", "349"
   "t0", "registers read at the registers", "", "", "", "", "", "", "", ""
   "t1a", "t1 with the far gates fed by a ``sg13g2_buf_16`` beside the root", "0.492", "0.785 to 0.879", "", "", "", "", "", ""
   "t1", "t0 with the gates placed outside the macro", "0.292", "0.686 to 0.758", "1.421", "0.250", "16.891", "2.625", "0.472", "351"
   "t2", "t1 with the root buffer beside the ``clk`` pin", "0.634", "0.828 to 0.929", "", "", "", "", "", ""
   "t4", "t1 with power recovery after setup repair at global route", "", "", "1.420", "0.291", "16.874", "2.631", "0.384", "354"
   "t3", "t1 with ``sg13g2_buf_2`` leaves", "0.359", "0.726 to 0.791", "1.484", "0.311", "16.450", "2.183", "0.509", "288"
   "t5", "t3 with the tree builder's skew bound at 0.08 ns", "", "", "1.484", "0.311", "16.450", "2.183", "0.509", "288"
   "t6", "t1 with ``sg13g2_buf_1`` leaves", "", "", "1.436", "0.331", "16.346", "2.199", "0.439", "223"
   "t7", "t6 without ``sg13g2_buf_16`` below the root", "", "", "1.467", "0.314", "16.289", "2.123", "0.496", "245"
   "t8", "t6 with ``sg13g2_buf_4`` pads", "", "", "1.425", "0.424", "16.323", "2.171", "0.290", "163"

Trial t0 was judged at the tree stage only: its padding aims ran from 1.614 to 2.012 ns, the latest set by ``u_pfb.u_history_near``, whose macro was clocked at 1.11 ns. Placing the gates outside the macros (t1) brought every macro pin to 0.69 to 0.76 ns at global route and the skew to 0.250 ns at sign-off, within the target. A buffer beside the root for the gates far from it (t1a) added a stage to every macro pin, and the root buffer beside the pin (t2) clocked the datapath 0.09 ns earlier but put the repair's own ``sg13g2_buf_8`` on the long wire to the gates and the macros 0.14 ns later; both were dropped.

Of the partition's 16.96 mW, the 3,280 scan flip-flops draw 9.4 mW of their own, almost all at the clock pin, and 1,914 of them are clocked in every cycle of the workload; the SRAMs draw 1.87 mW and the tree 2.7 mW, of which the ``sg13g2_buf_4`` leaves drew 1.34 mW. No layout change reaches the flip-flops' own power. Of them, 158 hold their value through more than 98% of the cycles while clocked in every one, 0.8 mW in all, which only an RTL clock gate would recover. Power recovery by sizing (t4) gave back 0.02 mW for 0.09 ns of setup slack and was dropped. Smaller leaves gave the most: ``sg13g2_buf_2`` (t3) took 0.44 mW off the tree, and ``sg13g2_buf_1`` (t6) as much with 752 leaves of 4.4 registers each against 513, because the weaker leaf takes smaller clusters. Leaving ``sg13g2_buf_16`` off the levels below the root (t7) took another 0.08 mW off the tree and brought the skew to 0.314 ns. Smaller pads (t8) saved 0.02 mW and lost 0.1 ns of skew to the coarser step. The tree builder's skew bound (t5) changed nothing.

The choice is t7. It misses the skew target by 0.014 ns where t1 met it, but t1 kept the release's power and, at 351, went one over the hold buffer target; t7 takes 0.68 mW off the partition, which the top counts four times. The skew of t7 comes from the ungated registers, whose tree the builder balances against the gated datapath up to 0.1 ns early on the routed wires (1.422 ns at the earliest, against a datapath from 1.484 ns), and from ``u_pfb.u_coefficients``' registers, which spread 0.1 ns about their mean (1.751 ns at the latest), in the flow's timing of sign-off's parasitics.

Top
---

.. csv-table::
   :header: "trial", "change", "latency, ns", "skew, ns", "own cells' power, mW", "setup, ns", "hold buffers"

   "r", "release 1.1", "1.672", "0.482", "17.82", "0.409", "273"
   "s0", "t6's settings", "1.626", "0.487", "16.80", "0.321", "343"
   "s1", "s0 with the SRAM gates grouped by place, one buffer a group on the root's net", "", "", "", "", ""
   "s2", "t7's settings at both levels", "1.864", "0.395", "17.15", "0.426", "248"
   "s3", "s2 with the top's clock wires timed as Metal4 before its setup repair at the tree stage", "", "", "", "", ""
   "s4", "s2 with the hold buffers between two partitions taken out after that repair", "", "", "", "", "214"
   "s5", "s4 with a buffer beside each SRAM pin whose slew stays above 0.5 ns at the ECO stage", "1.865", "0.419", "16.88", "0.293", "214"

In s0 the top's registers outside the wrappers spread from 1.528 to 1.815 ns, the ungated tree alone over 0.29 ns, and the wrappers' registers from 1.782 to 2.039 ns, since the second sub-band's gates hang one level below the root's net, which is full, behind buffers that the tree builder placed 400 um from them (macro pins at 1.03 to 1.06 ns against 0.90 to 0.93 ns in the first sub-band). Trial s1 gave each sub-band's four gates one buffer at their centre on the root's net; its padding aims rose from 1.80 to 1.99 ns to 1.94 to 2.10 ns at the tree stage, and it was dropped. The top's own cells drew 1.0 mW less with the small leaves (s0). With t7's settings at both levels (s2) the top's skew came within its target, at 0.395 ns, and its own cells drew 0.34 mW more than in s0: the partition's views of t7 clock the far copy's stream input registers (``s_data_q``, 1.495 ns) 0.056 ns after the near copy's feedthrough output registers (1.439 ns), so the top's hold repair put about 40 buffers on the legs between the copies, which toggle with the stream and drove their long wires for 0.38 mW.

The release run of s2 (``runs/signoff_5.rst``) showed where those buffers came from. The top repairs no hold at the tree stage, but its setup repair there mends each hold miss that it sees, and on the placement estimate the far copies' ``clk`` pins arrive 0.605 ns after their column buffer against 0.124 ns on the routed wires, so the repair found 114 hold misses, 17 of the 18 bits of each stream link among them. Timing the top's clock wires as Metal4 for that repair (s3) left the same 116 hold buffers at the tree stage; why the setting did not reach those nets was not traced. Taking the buffers between two partitions out again right after the repair (s4) brought all four links back to 18 nets and 734 um at global route and after routing, and the top's hold buffers to 214, and sign-off's slack check passed; but its electrical check failed at ``u_calib.u_leak.u_mem/A_ADDR[6]``, 0.621 ns of slew against 0.595 ns at slow, on a net whose ``sg13g2_buf_8`` the repair had placed about 220 um from the pin.

That SRAM lies across the middle of the solve's logic, 785 um wide and 191 um high, with its pins on its lower edge, and the register ``u_calib.u_leak.u_port_a.addr_q[6]`` is placed above it, so the address wire runs round the macro. The same register and wire stand in s2, where the pin read just under the limit. In s5 the ECO stage gives each SRAM input whose slew stays above 0.5 ns after ``repair_design`` a ``sg13g2_buf_4`` of its own, 10 um outside the macro edge in front of the pin. It put one buffer on ``A_ADDR[6]``, and sign-off's slack, electrical, clocks and routing checks passed at the top (setup 0.293 ns, hold 0.049 ns). The links kept 18 nets and 734 um each, flat timing gave 0.280 ns of setup at slow and 0.042 ns of hold at fast, and the top's own cells drew 16.88 mW against 17.15 mW in s2. A whole release run of s5 from an empty build folder in a fresh clone of commit 9c0c208 (chan unchanged from chan-route-13, top run spol-route-15, sign-off runs signoff-chan-7 and signoff-spol-7) ended SIGNOFF PASS at the partition and SIGNOFF OPEN at the top on its mutant check alone, with ``power_mw`` 82.039 mW, and the top's skew at 0.419 ns, above its target of 0.40 ns (``runs/clock_tree_spol-route-15.rst``). The latest registers are the second sub-band's accumulator wrappers, padded to their macro pins plus the lead: those gates hang one level below the root's net, which is full, and their macro pins are clocked at 1.11 to 1.17 ns against 0.78 to 0.90 ns in the first sub-band.

Other wires of the solve cross the same macro. In s4 and s5 the routed layout read ``u_calib.on_word`` 1.0 ns late before the ECO stage, on nets of 740 and 1,030 um that a cell above the macro drives to one below it, and the ECO stage's setup repair brought the slack to 0.244 ns in its own timing. The solve's placement about that macro was not changed.

Not done
--------

No trial was run through every sign-off check; the chosen settings are judged by the release run (``runs/signoff_5.rst``). The top's power in s0 and s2 is its own cells' figure from a run of its power check alone, which did not count the partitions. The partition's port registers were not balanced against each other, which could take the leg buffers of s2 away; it was not tried. The lead window was not derived again at the macro pins' clock slew (review finding K9): at t7's macro pins the slew is 0.21 to 0.33 ns, and at 0.35 ns the 256x48 macro's address hold reads 0.26 ns longer than at the 0.06 ns on which the window rests.
