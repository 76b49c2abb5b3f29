Clock tree trials 1, chan-cts-t1 and spol-cts-t1
================================================

Trials towards the clock plan of doc/plan.rst (Clocking), run on the placed databases of release 1.0 (``5_place.odb`` of chan-route-11 and spol-route-12, the same netlists) and judged at the clock tree stage on the placement estimate, some of them carried on to global and detailed routing. None of them is in the flow of this commit: the flow still builds the trees of release 1.0, and the trial scripts were kept outside the repository. The top's trials read the partition views of release 1.0.

Mean and spread below are the arrival of the rising edge at every register and macro clock pin of ``clk`` at the slow corner with the 5% late derate, on the placement estimate, as one timing session after the stage reads them. On the release's own clock tree stage this session reads a mean of 1.742 ns for the partition, where sign-off reads 1.672 ns on the routed layout, so the trials' figures run about 0.07 ns above sign-off's.

Partition, tree builder settings
--------------------------------

The release builds the partition's tree with the tree builder at 8 sinks a cluster, a buffer at least every 160 um and a skew bound of 0.15 ns. Its deepest path has 22 stages, many of them single-load inverter pairs, and the datapath gate ``u_dp_gate`` hangs behind 8 of them. The first trials changed one setting at a time, each for a cause read in the release's paths.

.. csv-table::
   :header: "trial", "change from the release", "tree cells", "path depth", "tree builder's latency, ns"

   "c0", "none (release settings)", "755", "16 to 22", "1.623 to 1.681"
   "c1", "no least distance between buffers", "572", "8 to 10", "1.497 to 1.593"
   "c2", "c1, with ``sg13g2_buf_4/8/16`` only and a ``buf_16`` root", "546", "7", "1.357 to 1.462"
   "c3", "c1, with inverters ``inv_4/8/16`` only", "578", "11 to 18", "1.322 to 1.382"
   "c4", "c2, with a slew aim of 0.15 ns at the registers", "514", "6 to 7", "1.344 to 1.454"
   "c5", "c3, with a slew aim of 0.15 ns at the registers", "545", "9 to 12", "1.365 to 1.455"


The least distance between buffers was the main cause of the depth: without it the path depth fell from 22 to 10. The larger buffers took one to three levels off. A looser slew aim gave nothing, because the fanout limit of 8, not the slew, sets the leaves.

Partition, own tree builder
---------------------------

A script of about 250 lines grew the tree from the sinks: the loads of the lowest level split into groups of at most 8 by recursive bisection across the longer side, a buffer at each group's centre, and each load carrying the delay still ahead of it, so that gates, SRAM pins and partition pins join the tree at their own level. Four runs (o1 to o4) read a mean of 2.04 to 2.91 ns, and one a chain of single buffers. The bisection keeps the counts even, so where the registers lie in separate clumps a group spans the gap between them: one leaf of four registers spanned 310 um. The upper levels, with up to 8 loads 300 to 500 um apart, took 0.3 to 0.4 ns a stage on the estimate. The builder was set aside in favour of the tree builder's clustering, with the gates and macros arranged around it.

Partition, gates and macros arranged
------------------------------------

The remaining trials move each clock gate to the centre of its registers before the tree is built, so that it drives one short net, and then take each SRAM wrapper's gate one or two stages nearer the root after the tree is built, giving its registers as many stages more and putting the macro's clock pin straight on the gate's output.

.. csv-table::
   :header: "trial", "settings", "mean", "min", "p95", "max", "SRAM lead, ns"

   "h1", "c2, gates moved", "1.420", "1.138", "1.522", "1.600", "0.317 to 0.371"
   "h4", "c3, gates moved", "1.344", "1.260", "1.448", "1.465", ""
   "h5", "``inv_8/16`` and ``buf_8/16``, gates moved", "1.330", "1.157", "1.441", "1.511", ""
   "h6", "``buf_8/16``, clusters at most 60 um across, gates moved", "1.488", "1.237", "1.596", "1.613", ""
   "g1", "h1, SRAM gates one stage nearer the root", "1.429", "0.869", "1.545", "1.694", "0.630 to 0.696"
   "g2", "h1, SRAM gates two stages nearer the root", "1.455", "0.615", "1.678", "1.869", "0.724 to 0.793"


Moving the gates took about 0.08 ns off the tree builder's latency (c2 against h1). With the datapath gate at the top, the partition's mean stands at 1.33 to 1.43 ns on the estimate, about 1.26 to 1.36 ns at sign-off, against the aim of 1.2 ns. The SRAM lead rose to 0.63 to 0.70 ns with one stage, still below the window's floor of 0.77 ns, and reached 0.72 to 0.79 ns with two, at 0.17 to 0.27 ns more on the wrappers' latest registers.

Partition, routed
-----------------

.. csv-table::
   :header: "trial", "settings", "global route WNS", "routed, flow's last stage", "hold buffers"

   "f1", "h5", "0.377 ns", "-0.278 ns", "612"
   "f2", "h1", "0.319 ns", "0.227 ns", "620"
   "f3", "h5 without the gate moves", "0.382 ns", "0.014 ns", "616"
   "G", "g1", "0.211 ns", "-2.850 ns", "599"
   "G2", "g1, flow mode false path from ``test_mode``", "0.250 ns", "-3.280 ns", "589"


The release has 702 hold buffers. In f2, 317 of its 620 hold buffers stand in front of SRAM data and address pins (leads of 0.32 to 0.37 ns), 124 in front of the feedthrough registers, which take input ports, and the rest on scan and datapath paths, which runs/hold_causes_spol-route-12.rst breaks down by cause for the release.

Sign-off's slack and clock checks on f1 (``--only slack,clocks``): clocks passed, 16 of 16 items; slack failed on one shift-mode item, ``rst_n`` to ``u_pfb.u_history_near.u_port_a.dout[30]`` reset pin, -0.068 ns against the 4.0 ns bound of the reset bypass. Its path runs through 20 buffers that repair put on the reset net, half of them ``sg13g2_buf_1``.

In G and G2 the ECO stage's repair strung 30 slew buffers on the reset net into the SRAM wrappers' registers and missed recovery by up to 3.28 ns. In G the chase started from ``test_mode``, a port that both sign-off modes hold constant; G2 took ``test_mode``'s paths out of the layout's own mode and the chase then started from ``rst_n``. The cause was not traced in this session.

Top
---

.. csv-table::
   :header: "trial", "settings", "mean", "note"

   "s0", "release settings", "4.342", "tree builder's latency 1.468 to 4.171 ns"
   "s3", "``buf_4/8/16``, gates moved", "2.857", "balanced to the partitions' view insertion"
   "s4", "s3, the partitions' insertion ignored by the tree builder", "2.126", "5th percentile 1.425, max 2.737 ns"
   "s5", "s3, partition pins off the tree on a trunk of their own", "1.794", "partition ``clk`` pins at 1.351 ns"


With the partition pins off the tree (s5) the top's own registers came to 1.55 to 1.61 ns in the tree builder's figures, against 3.45 to 3.92 ns in the release. The trunk's cells could not stand in the row channel between the copies, which has no rows, and were legalized into the strip, so the pins were reached at 1.35 ns on the estimate. With a partition insertion of about 1.3 ns its registers would sit about 1.0 ns after the top's, which moves the legs' hold onto the top's launch registers. The plan's trunk to the strip's east edge (doc/plan.rst, The top meets the partitions) follows from this trial.

Not done
--------

No trial reached sign-off as a whole, and no top trial was routed. Power was not measured on any trial.
