Implementation plan
===================

Amorgos-SPOL is the digital back end of a dual-polarization L-band spectropolarimeter, built in IHP SG13G2 at 125 MHz. Four complex 8-bit streams (sub-bands 0 and 1, polarizations X and Y) enter on the west edge. Each is channelized by its own copy of the hardened partition ``chan``. The top ``spol`` correlates the X and Y bins of each sub-band, integrates XX, YY and XY in diode-on and diode-off halves, and at each dump solves gain and phase per bin, applies the loaded leakage terms and sends calibrated Stokes I, Q, U and V. The ports, registers and behaviour are specified in :doc:`interface`.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - SRAMs
   * - top
     - ``spol``
     - one
     - 8 x 2P 512x32 (accumulators), 1 x 1P 512x64 (leakage terms)
   * - partition
     - ``chan``
     - ``u_chan0`` to ``u_chan3``
     - 2 x 2P 256x32, 1 x 2P 256x16, 1 x 1P 256x48

.. list-table::
   :header-rows: 1

   * - instance
     - stream
     - sub-band
     - polarization
     - place
   * - ``u_chan0``
     - ADC 0
     - 0
     - X
     - north row, near column, R0
   * - ``u_chan1``
     - ADC 1
     - 0
     - Y
     - north row, far column, R0
   * - ``u_chan2``
     - ADC 2
     - 1
     - X
     - south row, near column, MX
   * - ``u_chan3``
     - ADC 3
     - 1
     - Y
     - south row, far column, MX

The partition contains the registered ``feedthrough`` of the far copy's legs, the polyphase filter ``pfb``, the ``fft``, the requantizer ``requant``, the run control ``chan_ctrl``, the registers ``chan_regs`` and a ``ring_node``. The top contains the ADC input registers ``adc_port``, the leg stations, ``frame_ctrl``, two correlators ``xcorr``, two accumulators ``accum``, the solve ``calib`` with the leakage memory, the output buffer ``stokes_port``, the registers ``spol_regs`` and its own ``ring_node``. SRAMs, clock gates and synchronizers sit behind the wrappers in ``rtl/common``.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - functional mode
     - shift mode
     - domain
   * - ``clk``
     - 8.0 ns
     - 40.0 ns
     - core: streams, datapath, integration, solve, output, core side of the ring nodes
   * - ``ring_clk``
     - 32.0 ns
     - 40.0 ns
     - register ring, asynchronous to ``clk``

Setup uncertainty is 0.25 ns and hold uncertainty 0.05 ns for both clocks in both modes, with 5% OCV derate early and late. The ring crosses into the core through a four-phase request and acknowledge with held data, and each reset is synchronized into the other domain.

Clock trees
~~~~~~~~~~~

Every figure in this section is at the slow corner with the 5% late derate, as sign-off reads the clock, unless a corner is named. One stage of the kit's clock buffers takes 0.12 to 0.22 ns there (``sg13g2_buf_16`` lightly loaded to 0.15 pF, ``sg13g2_buf_8`` and ``sg13g2_buf_4`` at their leaf loads), and the only clock gate, ``sg13g2_slgcp_1``, takes 0.21 ns into a single short net and 0.35 ns into 0.05 pF. Liberty's fanout limit of 8 holds on clock nets, so a branch of N registers needs at least the ceiling of log8(N) buffer levels.

.. list-table::
   :header-rows: 1

   * - item
     - partition ``chan``
     - top ``spol``
   * - root
     - ``clk`` pin at the middle of the south edge (486.72, 0.36 um); one ``sg13g2_buf_16``, which the tree builder places between the pin and the gates; beside the pin it clocked the datapath 0.09 ns earlier and the macros 0.14 ns later
     - ``clk`` pin at the west edge in the middle of the west pins (0.36, 1,151.64 um); one ``sg13g2_buf_16`` root, which ``flow/cts.tcl`` moves to the centre of its loads when the tree builder leaves it more than half a trunk span (200 um) away, fed from the pin by a trunk; the partition trunk, also driven from the pin; where the root's net has no room for every SRAM gate within the fanout limit, the gates share branch buffers of the root's net (9 gates on 2 branch buffers in release 1.2)
   * - sinks
     - 3,187 registers and 7 SRAM clock pins behind 5 gates of the RTL: ``u_dp_gate`` 2,571 registers, each SRAM wrapper's gate 68 to 118 registers and its macro, about 200 registers ungated; of these, 53 registers with an enable sit behind 12 gates that synthesis adds, 3 to 5 registers each (``runs/clock_gating_1.rst``)
     - 4,908 registers, 9 SRAMs and the 4 partition ``clk`` pins; 10 gates: ``u_calib.u_gate`` 1,780 registers, 8 accumulator gates 150 each, ``u_calib.u_leak`` 139
   * - trunk and layers
     - nets above the leaves on Metal4 and Metal5
     - nets above the leaves on Metal4 to TopMetal1; the partition pins on a trunk of their own (below)
   * - leaf clusters
     - at most 8 register pins, from the placed registers; the ``sg13g2_buf_1`` leaves take 4 to 5 registers each (752 leaves), and sign-off reads a clock slew of 116 ps (it allows 150 ps at typical)
     - the same
   * - buffer sizes
     - ``sg13g2_buf_1`` at the leaves, ``sg13g2_buf_2`` to ``sg13g2_buf_8`` above them and a ``sg13g2_buf_16`` root; the leaf draws a third of the internal power of ``sg13g2_buf_4``, and the partition's tree draws 2.1 mW against 2.7 mW with ``sg13g2_buf_4`` leaves (``runs/clock_trials_2.rst``)
     - the same
   * - clock gates
     - before the tree is built, each SRAM wrapper's gate is placed 10 um outside its macro's edge at the clock pins, so that they hang on a short net, and every other gate at the centre of its registers, so that it drives one short net
     - the same
   * - ``ring_clk``
     - pin beside ``clk`` (505.92, 0.36 um), 93 registers of the ring node, a tree of its own
     - pin on the north edge (281.28, 2,059.74 um), 102 registers under a ``sg13g2_buf_16`` root at their first branch, and the 4 partition ``ring_clk`` pins, which take a trunk like ``clk``'s; the ring hops between the levels are ``ring_clk`` paths at a 32 ns period
   * - insertion aim (mean at registers)
     - 1.2 ns at most
     - 2.5 ns at most
   * - skew aim (registers)
     - 0.30 ns at most
     - 0.40 ns at most

The gated datapath sets the partition's depth. Its 2,571 registers need 322 leaf clusters and three levels above them, so its registers sit behind the root buffer, the gate and four buffer levels: 0.08 ns of pin wire, 0.17 ns at the root, 0.21 ns in the gate and 4 x 0.17 ns, 1.14 ns in all. The insertion aim of 1.2 ns leaves about 0.06 ns for the upper levels' wires, which run up to 500 um across the L-shaped logic area, so the aim is tight and holds only if the gates sit at the top of the tree. The ungated registers and the SRAM wrappers' registers are balanced to the datapath by the tree builder, within its skew bound of 0.15 ns.

The top's ring node is placed where placement finds room between the pin and the partitions, and its 102 registers need three levels. Where they lie far from the pin, the tree builder keeps its root beside the pin and reaches them through a chain of buffers that drive one load each. On spol-route-16 the registers lay 1.6 mm from the pin and that chain ran through a ``sg13g2_buf_4`` at the west edge (82, 1240 um), 1 mm out of the way, so the registers sat five stages deep at 1.385 ns against four stages and 0.785 ns on spol-route-15. ``flow/cts.tcl`` takes such a chain out, gives the first branch a ``sg13g2_buf_16`` and feeds it from the pin by a trunk of its own, one ``sg13g2_buf_16`` every 400 um as for the partitions. On spol-route-16's placement that put the registers at 1.091 ns (``runs/clock_trials_3.rst``).

SRAM clock lead
~~~~~~~~~~~~~~~

Each SRAM wrapper registers the request, clocks the macro one edge later and captures the read data at the macro pins on the following edge. The address, data and write enable registers have no reset. The enable register and the gate's request registers are cleared by the core reset taken at the falling edge of ``clk`` (``request_rst_n``, one flip-flop in each wrapper's ``sram_gate``), so every macro pin and the gate's enable change only after a clock edge, where timing covers them. A request is dropped before its macro edge when the core reset asserts before the falling edge ahead of that edge, and is performed whole otherwise. The read capture register keeps the core reset. The lead of a request register is its early clock arrival less the late arrival at the macro's clock pin, both counted from the wrapper's gate, because the timer takes the derate off the path that they share. The mean lead is taken over the request and capture registers with late arrivals. ``make sram-clock-lead`` reports both on each routed level at slow and at fast.

The window follows from the macros' Liberty tables at the clock slew that the macro pins see. Each pin hangs on its gate's output with the first padding buffer, and on release 1.1's third record the pins saw 0.20 to 0.35 ns of clock slew at slow and 0.08 to 0.14 ns at fast in the partition, and 0.22 to 0.40 ns and 0.09 to 0.15 ns at the top, with sign-off's extraction. The flow's own extraction reads up to 0.44 ns and 0.16 ns. The tables are therefore read at 0.45 ns at slow and 0.17 ns at fast, with a data slew of 0.11 ns and 0.05 ns, the request registers' clock-to-output (``sg13g2_sdfrbpq_1``, 0.30 ns at slow and 0.13 ns at fast into a short net), the hold uncertainty of 0.05 ns and the setup uncertainty of 0.25 ns. ``scripts/sram_window.py`` reads the hold tables and prints the figures below.

.. list-table::
   :header-rows: 1

   * - bound
     - path
     - figures
     - lead
   * - lowest
     - request register to macro ``A_ADDR``, hold at slow
     - hold 1.154 ns at every macro (0.798 ns at 0.06 ns of clock slew); 1.154 + 0.05 - 0.95 x 0.30
     - at least 0.92 ns at slow
   * - lowest
     - request register to macro ``A_DIN`` and ``A_BM``, hold at slow
     - hold 1.112 ns (256x48), 1.061 to 1.075 ns (256x32, 512x32, 512x64), 0.849 ns (256x16)
     - at least 0.88 ns at slow
   * - lowest
     - request register to macro ``A_ADDR``, hold at fast
     - hold 0.438 ns; 0.438 + 0.05 - 0.95 x 0.13
     - at least 0.37 ns at fast
   * - highest
     - macro ``A_DOUT`` to capture register, hold at fast
     - access 1.886 ns at fast, less 0.05 ns, 1.84 ns at fast, where the clock runs at 0.43 times its slow delay
     - at most 4.2 ns
   * - not binding
     - macro ``A_DOUT`` to capture register, setup at slow
     - 1.05 x 5.568 + 0.39 + 0.25 - 8.0 = -1.51 ns
     - at least -1.5 ns

The floor binds each request register at each corner: 0.92 ns at slow and 0.37 ns at fast (``SRAM_LEAD_FLOOR_slow`` and ``SRAM_LEAD_FLOOR_fast`` in ``flow/settings.mk``). ``make sram-clock-lead`` fails where a request register falls below the floor or a macro clock pin's slew exceeds the slew at which the floor was read. At high clock slew the address hold binds at every macro. At 0.06 ns of clock slew the data hold of the 256x48 macro bound instead and gave 0.77 ns, which the plan took for the mean lead until release 1.1.

The lead is built after the tree, in four steps of ``flow/cts.tcl``:

1. The tree builder moves the SRAM gates while it legalizes its own buffers, in release 1.2's first layouts by 50 to 130 um in the partition and by up to 530 um at the top (``g_band[1].u_accum.u_yy``), whose clock pins then read 0.85 ns of slew at slow. Each gate goes back beside its macro's clock pins after the builder, and a ``sg13g2_buf_4`` beside it becomes its one other load, so that the gate drives about 0.02 pF.
2. Each wrapper's gate is taken up towards the root. At the top, where the root's net has no room, the gates share two branch buffers, which hang on a root buffer of their own beside the root and on its input.
3. The wrapper's registers get ``sg13g2_buf_8`` buffers ahead of the builder's tree below the gate until the least lead of every request register on the placement estimate reaches the floor plus 0.02 ns at slow and 0.01 ns at fast (``SRAM_LEAD_MARGIN_slow`` and ``SRAM_LEAD_MARGIN_fast``), and the mean of the wrapper's registers reaches the other registers' mean. Where one more buffer would overshoot, the buffer beside the gate is tried as ``sg13g2_buf_4``, ``sg13g2_buf_2`` and ``sg13g2_buf_1`` first.
4. Where the floor puts the wrappers after the other registers, the other registers take ``sg13g2_buf_16`` stages between the root and its loads until their mean reaches the wrappers', as far as the level's insertion aim allows (``chan_CLOCK_LATENCY_AIM`` and ``spol_CLOCK_LATENCY_AIM``, 1.2 ns and 2.5 ns).

With the lead counted from the gate, 0.92 ns at slow needs 0.92 x 1.05 / 0.95 = 1.02 ns of late delay from the gate's output to the earliest request register, so the wrappers' registers sit about 1.1 ns after the gate's output. The gate's output cannot come much earlier: the root, the wire to gates that stand 500 to 850 um from the partition's ``clk`` pin and the kit's one clock gate (``sg13g2_slgcp_1``, 0.18 ns unloaded) put it at about 0.65 ns in the partition and 1.0 to 1.15 ns at the top. In the partition, which is past its insertion aim and takes no balancing stage, the wrappers therefore sit 0.2 to 0.3 ns after the other registers, and that is the partition's skew, 0.450 ns on chan-route-20 against its aim of 0.30 ns. At the top three balancing stages bring the other registers to the wrappers, and the skew is 0.316 ns on spol-route-21. The trials are in ``runs/clock_trials_4.rst``, the padding to the floor that missed the top's skew aim in ``runs/clock_trials_3.rst``.

The top meets the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A partition's timing view gives the insertion from its ``clk`` pin to its registers (the view's clock tree path, 1.35 to 2.10 ns on release 1.0, and about 1.2 ns for a tree built to this plan). The four ``clk`` pins face the row channel between the copies, at x = 1,749.60 um (near copies) and 2,782.08 um (far copies), 1,750 to 2,900 um from the top's ``clk`` pin. The channel has no rows, so no buffer can stand between the copies: the partition pins are taken off the top's tree and fed by a trunk of their own, ``sg13g2_buf_16`` every 400 um from the root to the strip's east edge at the channel's height, which ends in two buffers, one for each pair of copies. On the release 1.2 layout the trunk has three ``sg13g2_buf_16`` from the pin to the strip's east edge, the near pair's wires run 557 um and the far pair's 1,612 um, each about 0.3 pF. The router lays the far pair's wire on the horizontal layers (:doc:`design_review`, F1), and the delay and slew at each pin are taken from extraction at both corners.

The top does not pad its own registers to the partitions. Its registers sit at their own tree's insertion, about 1.6 ns for 4,908 registers behind a gate and four levels, and the partitions' registers at the trunk's arrival plus their own insertion, about 0.8 + 1.2 = 2.0 ns. The difference of about 0.4 ns is skew on the links between the levels. A leg from the top into a partition gains it for setup and loses it for hold (0.17 ns at fast), and a leg out of a partition loses it for setup, against more than 2 ns of setup slack on every leg register (:doc:`bus_plan`). The hold that it costs falls on the top's launch registers of the stream legs, about 36 bits a copy.

``flow/cts.tcl`` builds the trees: it finds the clock gates, SRAM clock pins and partition clock pins by query, moves the gates, takes the macro and partition pins off their nets, has the tree builder build the register trees with ``sg13g2_buf_1`` leaves and ``sg13g2_buf_2`` to ``sg13g2_buf_8`` above them under a ``sg13g2_buf_16`` root, and then hangs the macros and partitions back as above. Release 1.0's trees, with 16 to 22 stages at both levels, are tabulated in ``runs/clock_tree_spol-route-12.rst`` and release 1.1's in ``runs/clock_tree_spol-route-14.rst`` (second record) and ``runs/clock_tree_spol-route-16.rst`` (third record), and the trials toward this plan in ``runs/clock_trials_1.rst`` and ``runs/clock_trials_2.rst``. The review of this plan is in :doc:`design_review` (Clock plan review).

Reset distribution
~~~~~~~~~~~~~~~~~~

Each level has two reset synchronizers, ``u_core_reset`` on ``clk`` and ``u_ring_reset`` on ``ring_clk``. Each passes its reset through two flip-flops and a multiplexer, the test bypass, which forwards the reset pin itself while ``test_mode`` is high. The bypass output reaches the asynchronous clear pin of every register of its domain that has a reset, and the data pin of each memory wrapper's falling-edge copy, which clears the wrapper's request enable and gate requests. The core reset has as many sinks as a clock, and its tree is planned the same way. ``flow/reset_tree.tcl`` builds it at the start of the placement stage from the first placement, before the last global placement, which then places each buffer with its loads. The tree's cells and nets are marked to be left alone, so no repair changes them.

.. list-table::
   :header-rows: 1

   * - item
     - partition ``chan``
     - top ``spol``
   * - clear pins
     - core 3,152, ring 42
     - core 4,873, ring 51
   * - synchronizer
     - both flip-flops and the bypass start at the centre of the clear pins, with the root beside them
     - the same
   * - leaves
     - at most 8 clear pins, ``sg13g2_buf_4``, clustered by recursive bisection of the placed pins: 394 (core), 6 (ring)
     - 610 (core), 7 (ring)
   * - second level
     - at most 8 leaves, ``sg13g2_buf_8``: 50
     - 77
   * - upper levels
     - at most 4 loads, ``sg13g2_buf_16``: 13 and 4
     - 20, 5 and 2
   * - root
     - one ``sg13g2_buf_16`` driven by the bypass
     - the same
   * - depth aim (cells from the synchronizer's output to a clear pin, bypass included)
     - core 6, ring 3, the same at every clear pin
     - core 7, ring 3
   * - slew aim
     - 0.30 ns at slow on every pin of the tree
     - the same
   * - recovery and removal aim
     - recovery at least 2.0 ns at slow and removal at least 0.3 ns at fast, in ``func``; recovery in ``shift`` within the bound on the reset pin
     - the same

The leaves take Liberty's fanout limit of 8. A leaf drives eight clear pins of 4.8 fF and about 50 um of wire (0.17 fF/um), about 0.05 pF, which ``sg13g2_buf_4`` drives within the slew aim at slow. The second level's nets span clusters of 64 clear pins, up to about 200 um, so they take ``sg13g2_buf_8``. The upper levels span several hundred um (the top's strip is 1,182 um by 2,060 um), so their fanout is halved to 4 and they take ``sg13g2_buf_16``, which keeps each net's wire near 0.2 pF.

Every clear pin sits at the same depth, so the reset arrives at all of them within the wire spread of one level. The removal margin then follows from the clock spread and the tree's delay, not from where repair happened to put buffers. Release 1.1's trees, built by repair, reached clear pins through 3 to 23 cells at the top and 5 to 14 in the partition. At fast, the shallowest pins had 0.26 ns of removal slack at the top, and at slow the deepest had 1.03 ns of recovery slack, with slews up to 1.42 ns. The tree's delay at slow is about 0.2 ns a level, about 1.4 ns for the top's core tree against the 8.0 ns period. In ``shift`` the reset pin reaches every clear pin through the bypass and the same tree, within the bound of 4.0 ns in the partition and 8.0 ns at the top (:doc:`constraints`, Exceptions).

The router takes the reset nets on the signal layers, because the flow gives a layer range of its own only to clock nets. The upper levels' wires are kept short by their fanout instead. ``make reset-tree`` reports every tree's clear pins, depth, cells, worst slew and worst recovery and removal slack at slow and fast in both modes, on sign-off's parasitics. Release 1.1 and the first trees built to this plan are compared in ``runs/reset_tree_1.rst``.

Bus legs
--------

Every stream leg and every bin leg takes exactly three cycles for all four instances (:doc:`interface`, Bus legs). The far copies' legs pass through the near copy's ``feedthrough`` registers, which every copy carries because the four partitions are one master. About 36 input bits and 36 return bits reach each far copy this way, so no top-level wire crosses a partition.

Floorplan
---------

The outline is a 1.6:1 rectangle, long east to west, of at most 7.0 mm² (3,346 um by 2,091 um). The top region is a full-height strip on the west edge. Its north block holds sub-band 0's four accumulator SRAMs and its south block sub-band 1's, each as two facing pairs of rotated macros: the west macro R90 with its pins east, a 60 um channel, and the east macro R270 with its pins west. Rotation is needed because nine SRAMs 220 um high and pinned on one long side cannot be stacked with pin channels in the strip's height. The hub between the two blocks holds the west-edge pins and their registers, ``frame_ctrl``, both correlators, ``calib`` with the unrotated leakage SRAM, ``stokes_port``, the top's ring node and the leg stations beside the partitions. The block outline is frozen at 3,295.68 um by 2,060.10 um (6.79 mm²). The partitions stand flush with its east core edge, and the strip takes what is west of them, 1,215.36 um with release 1.2's partition outline.

Only ``calib`` reaches the leakage SRAM, so the macro stands on the hub's south edge with its pins facing north, and the solve has every row of the hub above its pin edge. It stands 51.6 um above the south accumulator block, which leaves three rows between the two row halos for the nets of the pair channel that it covers. At 10 um above the block, on the first integrated run, those nets crossed the macro on Metal5 and TopMetal1, and the ECO stage's second reroute stopped with 439 violations, most of them over the macro. In release 1.1 the macro lay across the middle of the hub with its pins down, the placer put solve registers on both sides, and their nets to its pins ran round the macro for up to 1,221 um (``runs/sram_nets_spol-route-16.rst``). The south edge is taken rather than the north one because fewer nets cross between the hub and the south block (378 against 516 on spol-route-16), and the macro is flush west because the hub's east end holds the leg stations. It covers the mouth of the south block's western pair channel, whose nets to the hub then run over the macro on Metal5 and TopMetal1 or round its east end. The west pins, on six Metal3 tracks (2.52 um), are centred on the hub's rows above the macro (956.00 um to 1,344.58 um).

The area that the smaller partitions give back goes to the strip, 33.6 um wider than in release 1.1 (1,215.36 um against 1,181.76 um). In the hub, the densest region of the top (78% to 87% of the area under the leakage SRAM's former place held cells on spol-route-16), it adds 22,600 um² of rows for the solve. In the accumulator blocks it widens both pair channels from 131 um to 148.4 um, since the back-to-back macros leave no other place for it there. Over the rows alone, which leave out the halos and the plain channels, the top's cells fill 73.4% of the hub and 72.7% to 75.5% of the four pair channels on spol-route-21, against 78.5% and 82% to 86% on spol-route-16. The strip's width follows the partition's, which follows each synthesis of the partition: release 1.2's synthesis (with the reset bounds of :doc:`constraints`) gave a scan-swapped area 2,505 um² smaller than release 1.1's, which took 4.80 um off each partition and gave 9.60 um to the strip after the first runs of this floorplan (chan-route-17 and spol-route-18, at 997.44 um and 1,205.76 um).

The four partitions form a 2 by 2 array east of the strip, sub-band 0 in the north row and sub-band 1 in the south row, X in the near column and Y in the far column. The south row is mirrored so that every partition's port end faces the channel between the rows and the hub. The channels between partitions are 40 um wide, the most allowed, because the top's global routing failed at 20 um. They hold no rows. No SRAM faces a channel. Inside a partition the four SRAMs form two facing pairs stacked at the face away from the centre channel, so the feedthrough runs through logic rows at the port end.

Partition utilization is the area of placed standard cells (fill and decap aside) over the core area less the SRAM outlines and their halos, and must read 62% on the final routed database.

Partition outline
~~~~~~~~~~~~~~~~~

The partition keeps the height of 1,001.70 um that the block outline gives two rows of partitions and the channel between them. Its width of 992.64 um followed from its area by the rule below and is now frozen with the block outline (``chan_DIE_WIDTH`` in ``flow/settings.mk``), so ``flow/plan_chan.py`` applies the rule to each synthesized netlist only to report the utilization that the frozen core gives it:

1. The scan-swapped area is the area of the logic cells and flip-flops after synthesis, with each flip-flop taken at the area of the scan flip-flop (63.504 um²). Synthesis's buffers are left out, because the floorplan stage removes them and placement builds its own.
2. The routed area is the scan-swapped area times the growth measured on the last routed partition.
3. The core is the routed area at 62%, plus the SRAM outlines with their 5 um halos, counted inside the core only, since the macros stand flush with its north and east edges.
4. The core's width is that area over the core's height, rounded up to the site grid.

Each constant pin gets a tie cell of its own at the floorplan, and repair shares the nearby ones, so that no buffers are built on tie nets (``flow/floorplan.tcl``).

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - scan-swapped area
     - 298,501 − 160,691 + 3,280 × 63.504 = 346,103 um²
     - synthesis of release 1.2 (release 1.1's synthesis gave 348,608 um², and 348,711 um² on the scan netlist of chan-route-14)
   * - growth to the routed layout
     - 385,671 / 348,711 = 1.106
     - chan-route-14
   * - routed area
     - 382,790 um²
     - rule 2
   * - free area at 62%
     - 617,404 um²
     - rule 3
   * - SRAM outlines and halos in the core
     - 346,612 um²
     - rule 3
   * - core
     - 977.28 x 986.58 um (964,165 um²)
     - rule 4
   * - outline
     - 992.64 x 1,001.70 um
     - core and margins

On chan-route-17, the first layout from this rule, the plan's formula reads 62.1% (386,161 um² of cells over 621,494 um²), against 60.9% on release 1.1's outline of 1,009.44 um by 1,001.70 um. On the release layout chan-route-20 it reads 62.5%. On release 1.4's record layout chan-route-23, whose outline is the frozen one, it reads 63.0% (388,409 um² of cells over 616,772 um²).

Sizes
-----

The first synthesis set ``FFT_LEN``. At 256 points a partition counted 20,430 cells (logic cells and flip-flops, without buffers and ties) at 19.16 um² each, and the outline derived from it at 62% utilization gave a die of 7.59 mm², over the 7.0 mm² budget. The recovery steps available (removing registers that timing does not need, narrowing the strip) could not take back 8% of the die, because the FFT's delay flip-flops dominate the partition. ``FFT_LEN`` is therefore 128, the largest permitted length whose die fits (runs/synth_fft_len.rst).

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - counted cells after synthesis
     - 17,834
     - 32,645
   * - standard-cell area after synthesis
     - 302,377 um²
     - 517,217 um²
   * - growth from scan swap to the routed layout
     - 10.9%
     - 16.5%
   * - standard-cell area, routed
     - 388,097 um²
     - 684,842 um²
   * - SRAM outlines with 5 um halos
     - 346,615 um²
     - in the strip
   * - outline
     - 1,009 x 1,002 um
     - 3,296 x 2,060 um

The table gives runs chan-route-10 and spol-route-11, in which the block counts 103,981 cells (four partitions and the top). The partition's core is its routed standard-cell area at 62% plus the SRAM outlines and halos, 388,097 / 0.62 + 346,615 = 972,578 um², which the outline rounds to the row and site grid (980,739 um², read as 61.3% because the halos at the core edge are clipped). Two partition heights, the 40 um channel and the core margins set the die height, 2,060 um, the 1.6:1 aspect sets its width, 3,296 um, and the strip takes what is left west of the array, 1,182 um, in which the top's cells fill 60% of the area free of SRAMs. The die is 6.79 mm² against the 7.0 mm² budget.

RTL freeze
----------

The RTL is frozen. Its last change packed the solve's one-bit stage pipes, so that the sign-off command's comparison of the final netlist with the RTL pairs their registers (``runs/spol_route_2.rst``). From freeze on, an RTL change needs a reason from a report, a review finding or a failing test, and its commit names that reason.

.. list-table::
   :header-rows: 1

   * - change after freeze
     - reason
   * - ``ring_link`` answers reset to a request whose load a short core reset interrupted
     - The reset tests from a random start failed, review case C6 of :doc:`design_review`.
   * - ``reset_sync`` places the kit's ``sg13g2_mux2_1`` as its reset bypass instead of a ``?:``
     - Synthesis warned at both levels that the choice in front of every clear was built of cells that could pulse, review case C10 of :doc:`design_review`.
   * - ``calib`` declares ``cross_real_held`` and ``cross_imag_held`` ahead of their first use
     - Synthesis of the top warned that both were used ahead of their declaration. The equivalence proofs show that the move changes nothing.

The outline at freeze is derived from the measured partition, as under `Sizes`_, and checked on the routed layouts by ``make check-floorplan`` (runs chan-route-10 and spol-route-11).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - partition, standard cells routed
     - 388,097 um²
   * - partition core at 62% (cells / 0.62 + SRAM outlines and halos)
     - 625,963 + 346,615 = 972,578 um²
   * - partition outline, on the row and site grid
     - 1,009.44 x 1,001.70 um (core 980,739 um², 61.3% by the plan's formula)
   * - top strip
     - 1,181.76 um wide, the top's routed cells at 59.8% of its area free of SRAMs
   * - channels between partitions
     - 37.80 um between the rows, 39.84 um between the columns
   * - die
     - 3,295.68 x 2,060.10 um, 1.600:1
   * - die area
     - 6.789 mm², against 7.0 mm²

The block outline has not changed since. Release 1.2 derives the partition's width again inside it (`Partition outline`_), which reads 62% where the frozen partition read 60.9% to 61.3%, and the strip widens by the difference.

Spare cells
-----------

Both levels carry spare cells, so that a late change of function can be made on the routed database by metal alone. A late change is most often a few gates of control logic: a changed compare, reset value or condition, or one more state bit. That asks for inverters, two-input NAND and NOR gates, AOI21 and OAI21 for and-or terms, XOR2 for compares, MUX2 for selects, a buffer for a longer net, and flip-flops. The flip-flop is ``sg13g2_dfrbp_1``, the smallest reset flip-flop with both outputs. The kit's only flip-flop with a set pin is a scan cell that the flow keeps from use, so a register that must read 1 after reset is built from ``sg13g2_dfrbp_1`` with a spare inverter on D and its output taken from Q_N.

The spares stand in clusters. ``flow/spares.tcl`` places them after scan stitching and ahead of global placement (``flow/place.tcl``). It lays a staggered grid over the core from edge to edge, with alternate rows offset by half a column and rows at most sqrt(3)/2 of the pitch apart, so that no point of the core is farther than pitch / sqrt(3) from a grid point. A second grid of a finer pitch covers the middle 80% of the spread of the control units' registers, as the first placement left them, and drops every point within half its pitch of a point of the first grid. Each point takes the nearest spot, at most half a pitch away, where the cluster fits in two rows outside the macro halos, the placement blockages and the fixed cells. A point with no such spot, which happens over the SRAMs and over the top's partitions, takes no cluster. The kinds of cluster are dealt in turn along the grid.

.. list-table::
   :header-rows: 1

   * - setting
     - partition ``chan``
     - top ``spol``
   * - kinds of cluster
     - ``inv_1 nand2_1 nor2_1``, ``a21oi_1 o21ai_1 buf_1``, ``xor2_1 mux2_1``, ``dfrbp_1``
     - ``inv_1`` x2, ``nand2_1`` x2, ``nor2_1`` x2, ``a21oi_1 o21ai_1 buf_1``, and ``dfrbp_1`` x2, ``xor2_1 mux2_1 inv_1``
   * - grid pitch
     - 180 um
     - 150 um
   * - control units
     - ``u_ring``, ``u_regs``, ``u_ctrl``, ``u_requant``
     - ``u_ring``, ``u_regs``, ``u_frame_ctrl``
   * - control grid pitch
     - 120 um
     - 70 um

Every input of a spare is tied: D, CLK and the logic inputs to ``sg13g2_tielo`` and RESET_B to ``sg13g2_tiehi``. Each cluster has its own tie cells, one for every eight inputs, which is Liberty's fanout limit. Outputs are left open. Every spare, tie cell and tie net is named ``spare_cNNN_...`` after its cluster, stands FIRM and is kept from repair (``set_dont_touch``), so global and detailed placement work around it and no repair, hold, ECO or filler step moves, sizes or removes it. The partition's spares are part of its master, so each of the four copies carries them.

The spare flip-flops are clocked by the tie cell. CLK is held low, D low and RESET_B inactive, so they sit on no clock net. The clock trees, their sinks and skew and the clock power are those of a design without spares. They are placed after stitching, so they are in no scan chain. A flip-flop that a change takes into use needs its CLK moved onto a leaf net of the tree, which adds a sink, and it stays out of scan. A metal-only change whose sign-off keeps the clock tree frozen, as release 1.3's does, can therefore add no state, and builds what it needs from the existing registers (`Metal-only change`_).

Size and spacing
~~~~~~~~~~~~~~~~

Spares are sized at about 1% to 2% of a level's cell area, and the partition's utilization sets its share. The partition has 616,772 um² of core less SRAMs and halos, so the plan's band of 62% +/- 1 ends at 388,566 um² of cells. Release 1.2's layout held 385,631 um² (62.5%), which leaves 2,935 um². A share of 1% (3,856 um²) would cross the band. The first layout with spares also showed that the repair stages vary by more than expected: with 2,431 um² of spares its other cells grew by 1,283 um² (``buf_2`` and delay cells from timing and hold repair), and it read 63.1%. The partition therefore takes about 1,500 um² of spares in small clusters of two or three gates, or one flip-flop. The top has room (703,033 um² allowed against 658,533 um² in release 1.2) and takes about 1.9% in two kinds of large cluster.

The bound on the distance from a register to the centre of its nearest cluster is 110 um. The grid's pitch / sqrt(3) is 104 um at the partition's 180 um and 87 um at the top's 150 um. The spot search, the cluster's own size and the points that the SRAMs leave without a cluster move the nearest centre further, by up to about 6 um in the partition, so its pitch keeps that much below the bound. A spare 110 um away adds at most 155 um of Manhattan wire. The figures below are those of release 1.4's record layouts, chan-route-23 and spol-route-24 (``runs/signoff_10.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - partition ``chan``
     - top ``spol``
   * - clusters
     - 45
     - 101
   * - spare cells with ties
     - 159
     - 1,016
   * - spare area
     - 1,829 um²
     - 12,619 um²
   * - share of the level's cell area
     - 0.47%
     - 1.87%
   * - flip-flops
     - 10
     - 98
   * - worst register distance
     - 102.8 um
     - 93.4 um

The spares count as cells in the utilization and in the cell area, and the figures state them apart. ``make spares`` checks each routed level against the plan that ``flow/spares.tcl`` writes (``5_place.spares.tsv``): every spare present with its master and place, every input on a tie of its own cluster, every output open, and every register within the bound. A change that takes spares into use gives the check its list of them (``--used``), and a listed spare must then keep its master and place, have every input on a functional net and drive at least one load. The report in ``build/spares/DESIGN.txt`` gives the count, the spares used and those left by master, the share and the farthest registers. The nearest cluster may lack the master that a change needs, so the report also gives the median and worst distance from the control units' registers to the nearest free spare of each logic master, for information and with no bound. ``make spares-bad`` shows the check failing on two broken copies of the partition, one with a cluster deleted and one with a spare flip-flop on a register's clock net.

Metal-only change
-----------------

Release 1.3 changed the top's function after layout, raising the floor of ``BLANK`` from 4 to 6 and its reset value to 6 (:doc:`interface`, Diode schedule and integration). The change was made on the routed top by 12 spare cells beside ``u_regs`` and 33 changed nets on Metal1 to Metal4, with every cell in its place and the masks from Via4 up unchanged (spol-eco-1, ``runs/eco_1.rst``). The sources now hold the floor of 6, and both levels are laid out from them, so the top that ships is ``spol`` and no change follows the layout.

A change of this kind is made by the metal-only ECO stage (``make eco-change``, ``flow/eco_change.mk``, ``flow/eco_change.py`` and ``flow/eco_change.tcl``). It synthesizes the patched RTL like the routed top, finds the register next states that differ, maps the difference onto the spare masters, takes the nearest free spares and moves only the pins that the change needs, routes the changed nets again below Via4, and fails when a shape on Via4 and above differs from the routed top. The stage, release 1.3's patches in ``eco/`` (``eco/README.rst``) and the changed top's sign-off (``signoff/spol_eco.toml``) stay in the tree outside the build and CI, and run at commit 80fbace.

Layers and power
----------------

.. list-table::
   :header-rows: 1

   * - level
     - signal layers
     - supply
   * - partition
     - Metal1 to Metal5
     - Metal5 horizontal and TopMetal1 vertical straps, supply pins on TopMetal1, Metal5 stripes across the SRAMs' Metal4 supply pins
   * - top
     - Metal1 to TopMetal1
     - TopMetal2 straps over the whole block as its supply pins, TopMetal1 and Metal5 in the strip

The static IR drop limit of 3% per rail is split into 2.0% inside a partition and 1.0% at the top, since the drops of the two levels add.

Each level's antenna check sees only its own wires, and a net that crosses a partition's edge is judged whole only in the merged GDS, so each partition places an antenna diode beside every input pin in its own rows. The top adds a diode only beside its own gates that a partition output drives. The channels have no rows, and a top diode for a partition input would be legalized into the strip and pull its net there.

Timing closure
--------------

The kit's extraction rules have one RC corner. As in sign-off, the slow corner is timed with 1.12 times the extracted capacitance and the fast corner with 0.88 times, in the flow's last stages, in the partition's timing views and in flat timing. Detailed routing lengthens a few nets beyond the global route, mostly around the SRAMs, so an ECO stage (``flow/eco.tcl``) repairs the routed database on extracted wires and reroutes only the nets it changed. The top repairs to a setup margin of 0.3 ns before detailed routing and the partition to 0.0 ns. Each repair stage keeps the hold margin that :doc:`constraints` (Hold margins) derives for it.

Test
----

Full scan with separate chains for each clock domain, at most about 800 flip-flops a chain, and no chain ending on a synchronizer's first stage. Each partition has six ``clk`` chains and one ``ring_clk`` chain, and so has the top, which brings all 35 chains to its north-edge scan ports. Flip-flops are swapped to scan cells after the floorplan and stitched by location after global placement. The memory wrappers' falling-edge reset copies, four in each partition and five at the top, are left out of scan, because a falling-edge flip-flop in a chain of rising-edge ones would shorten the chain by one. Clock gates are ``sg13g2_slgcp_1`` behind ``clock_gate``, opened in shift by ``scan_en``.
