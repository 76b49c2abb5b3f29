Design review
=============

The plan was reviewed against the requirements by working concrete cases through it. Each row below is a fault that a case showed, with the fix that the plan and this specification now carry and the test or run that covers it. A row stays open until its test has passed, and the README lists which tests have.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Clock gates stopped the memories in the only windows in which they may be accessed: a coefficient write to a stopped partition, a leakage write outside a dump and every dump read were lost, and stopping ``u_chan0`` froze ``u_chan1``'s legs through the feedthrough.
     - high
     - Every SRAM wrapper has its own gate, opened by any access that is due. The ring node's core side, run control, feedthrough and output valid registers are never gated.
     - Testbench runs ``r1`` (dump after a known integration, leakage load between dumps, coefficient load while stopped checked through the filter response, ``u_chan0`` stopped while ``u_chan1`` runs) and the leg-latency test.
   * - R2
     - The rotated accumulator SRAMs had their pin edges pointing away from their channels, leaving the read data a 685 um detour.
     - medium
     - West macro R90 (pins east), 60 um channel, east macro R270 (pins west). The floorplan script finds each pin edge by query.
     - Floorplan check script, which asserts that every macro's pin edge faces a channel of at least the planned width.
   * - R3
     - A stopped, restarted or reset partition sent wrong bins as valid, and the first dump after a reset used stale or unknown sums.
     - high
     - Spectrum validity is defined per frame window, ``b_valid`` is whole-spectrum, start and stop act at frame boundaries, the correlator accumulates only when both partitions are valid, and the first spectrum into a half overwrites.
     - Testbench run ``r3`` (core reset in mid-traffic, start in mid-frame, each followed by a dump against the model) and the four-state reset simulation.
   * - R4
     - The ring-to-core handshake lost or invented writes under a one-sided reset or back-to-back writes.
     - high
     - Each reset is synchronized into the other domain, both sides return to idle on either reset, the node answers busy or reset instead of dropping a request, and the minimum reset lengths cover the synchronizers and one round trip.
     - Ring unit testbench (every reset in every ring cycle of a transfer, from a random start) and testbench run ``r4``.
   * - R5
     - A dump under Stokes backpressure overflowed the skid buffer, and a fixed pause let the next integration add into unread bins.
     - medium
     - The solve issues a bin only when the output buffer has room for every bin in flight, and the next integration starts at the first frame boundary after the last bin is read.
     - Testbench run ``r5`` (random ``stokes_ready`` gaps, all 2·\ *N* words compared).
   * - R6
     - The solve had no defined result for zero or negative differences, unequal halves or overflow.
     - medium
     - Integrations are whole diode cycles with equal blanking, the solve works on means through the counts, sums saturate with a sticky bit, and a bin at or below the threshold is sent as the invalid word.
     - Solve unit testbench and testbench run ``r6``.
   * - R7
     - The partition's standard cells do not fit 62% utilization inside a 7.0 mm² die at the planned ``FFT_LEN``.
     - high
     - The first synthesis measures the area per counted cell, and ``FFT_LEN`` is set to the largest permitted length whose die fits 7.0 mm² at 62% (see C2).
     - First synthesis record in runs/ and the outline derivation in :doc:`plan`.
   * - R8
     - The plan's utilization was not defined against the sign-off figure, which counts macros over the whole core.
     - medium
     - Utilization is standard-cell area over the core less the SRAM outlines and halos, measured by the project's own script. The sign-off figure is reported beside it.
     - Floorplan check script, seen to fail once on a layout packed above 62%.
   * - C1
     - With one frame count per half, a sub-band whose partitions start one frame later than the other's solves with the wrong mean, and old sums survive if the missed frame was the overwriting one.
     - high
     - Counts and overwrite flags are kept per sub-band and half and advance only on whole accumulated spectra. A stopping partition finishes its output spectra, and a half without spectra is reported invalid.
     - Testbench run ``cases`` (sub-band 1 started one frame after sub-band 0).
   * - C2
     - Choosing ``FFT_LEN`` by cell count alone keeps it at 256 and freezes an outline above the 7.0 mm² die budget, although 64 or 128 would fit.
     - high
     - ``FFT_LEN`` is the largest of 64, 128 and 256 whose derived die fits 7.0 mm² at 62% utilization, decided from the first synthesis before the outline is frozen.
     - First synthesis record in runs/ and :doc:`plan`.
   * - C3
     - A reset of one domain while a transfer crosses clears the held address and data asynchronously, and the other side captures a mixed word.
     - high
     - The held command, address, write data and read data have no reset. Only the handshake state is reset, and new values are loaded only once the other side is idle.
     - Ring unit testbench (each reset in every cycle of a crossing write, checking that the word is written whole or not at all).
   * - C4
     - The effect of a missing ADC sample was undefined, so the partition, the top and the model could disagree, and damaged spectra were accumulated.
     - medium
     - Frames advance every cycle regardless of valid, and every spectrum whose four-frame window holds a missing sample is invalid whole.
     - Testbench run ``cases`` (one missing sample on one stream) and the partition testbench.
   * - C5
     - Blanking of one frame met the plan, yet two or three spectra with both diode states entered the off half.
     - medium
     - At least four spectra are blanked at the start of every half, a smaller ``BLANK`` is stored as 4, and the half and blank tags travel with each spectrum's first bin.
     - Testbench run ``cases`` (``BLANK`` written as 1) and the integration checks of every dump.
   * - C6
     - A core reset that falls while a ring request is still being loaded, and ends before the load does, is not seen by the ring side, which then hands the request to the core after the reset. The write is performed with cleared staging registers (``LEAK_HI`` or ``COEF_HI`` at 0) and answered done.
     - high
     - The ring side remembers a core reset seen during the load and answers reset without passing the request on, as :doc:`ring` (Resets) states.
     - Reset tests from a random start (``rst_n`` at its minimum length in every ``clk`` cycle of a write, at hop 0 and hop 2), which failed in cycles 0 to 13 and 13 to 28 before the change.
   * - C7
     - The links between a near and a far copy had no designed hold margin: the partition's inputs had a minimum budget of 0.0 ns, and the top's tree, misled by the placement estimate of the 1,580 um wire to a far copy's clock pin, reached the far copies two buffers higher. The top's hold repair put buffers on the stream links that could only stand outside the channel (7.5 mm and 5.3 mm of wire for 18 bits).
     - medium
     - The partition takes its stream and feedthrough inputs at a minimum delay of -0.2 ns, which covers the measured spread between the copies' clock pins. The four partition clock pins hang from one net of the top's tree, and the top repairs hold on global-route parasitics only.
     - ``make bus-layers`` (18 nets and 734 um on each link) and ``make flat-timing`` (link hold at fast), ``runs/spol_route_12.rst``.
   * - C8
     - A scan chain that starts or ends on an SRAM's request register, behind its clock gate, puts a port register 0.69 ns after the mean clock arrival, over the 0.5 ns that sign-off allows at port registers.
     - medium
     - Chains start and end on flops of an ungated branch where the chain has one.
     - Sign-off clocks check of the top.
   * - C9
     - The flow times both corners in one session and so counts the port budgets from one reference register for both, 0.105 ns later at the fast corner than the register that sign-off takes there. The partition's inputs read 0.070 ns of hold slack in the flow and -0.032 ns at sign-off.
     - medium
     - The ECO stage repairs hold once more in a session of the fast corner alone, with a margin of 0.03 ns.
     - Sign-off slack check of the partition.
   * - C10
     - The reset bypass of every ``reset_sync`` (``u_core_reset`` and ``u_ring_reset`` at both levels) chooses under ``test_mode`` between the reset pin and the synchronizer's ``stage2``, and drives the clear of every flip-flop of its domain. Synthesis was free to build the choice from any cells and warned that it could pulse when its select and an arm turn together. A pulse low while ``test_mode`` turns with both arms high would clear the whole domain, though the reset stays released before and after.
     - medium
     - The choice is the kit's ``sg13g2_mux2_1``, placed in ``reset_sync`` as ``u_bypass``. With both arms equal, the cell has no transistor path that could drive its output to the other value, so ``test_mode`` alone cannot make it pulse. Its arms do not turn with the select in a way that matters: ``stage2`` changes only at a clock edge, which the tester keeps one shift period away from a change of ``test_mode`` (:doc:`integration`, Scan), or when the reset pin asserts and clears it. A reset pin that turns with ``test_mode`` therefore leaves the output either asserted or released before any clock edge, and neither clears a register that the reset did not. Synthesis had already chosen the same cell at both levels, so the fix adds no cell.
     - Both equivalence proofs, ``make scan-shift``, the reset tests and the testbench, and synthesis of both levels, which no longer warns.

Clock plan review
-----------------

The clock plan of :doc:`plan` (Clocking) was reviewed before any tree was built to it, by working concrete cases through it with the requirements and the plan alone. The trees were then built to the plan as it stands after these fixes, in runs chan-route-12 and spol-route-13 (``runs/signoff_4.rst``) and again, after the trials of ``runs/clock_trials_2.rst``, in chan-route-13 and spol-route-14 (``runs/signoff_5.rst``); ``runs/clock_trials_1.rst`` holds the trials before them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - An SRAM wrapper's gate directly on the partition's root puts the macro pin at 0.46 to 0.60 ns, and its registers balanced to the datapath sit at 1.14 to 1.29 ns, so the lead is 0.54 to 0.83 ns, below the window's floor.
     - high
     - The gate goes up towards the root, and the wrapper's registers are padded with buffers until their mean arrival reaches the later of the other registers' mean and the macro pin plus 0.9 ns. Release 1.1's first record read that arrival at the input of the tree below the gate, not at the registers, and so padded every wrapper by that tree's insertion as well (``runs/clock_trials_2.rst``); the arrival is now read at the registers.
     - ``make sram-clock-lead`` on the layouts of the release run (``runs/signoff_6.rst``).
   * - K2
     - The floor of 0.77 ns was applied to the mean lead without the early derate on the register branch or the registers' spread; per register it is 0.81 ns at slow and 0.74 ns at fast, and the aim's lower end of 0.8 ns fails the 256x48 data hold by 0.05 to 0.1 ns.
     - medium
     - The floor is read again at the macro pins' clock slew (K9) and binds each request register, 0.92 ns at slow and 0.37 ns at fast, with the lead counted from the wrapper's gate. ``make sram-clock-lead`` checks it at both corners and fails below it (``make sram-clock-lead-bad`` shows the failure).
     - ``make sram-clock-lead`` on the release layouts chan-route-20 and spol-route-21 (``runs/signoff_7.rst``): least leads of 0.960 and 0.979 ns at slow and 0.403 and 0.396 ns at fast. On release 1.1's layouts the check failed at both levels (0.815 and 0.795 ns at slow). The floor is built by the tree stage since release 1.2 (:doc:`plan`, SRAM clock lead), and it costs the partition's skew, 0.450 ns against its target of 0.30 ns (``runs/clock_trials_4.rst``).
   * - K3
     - The top's root buffer drives 10 gates, the ungated tree and the partition trunk, at least 12 loads against the fanout limit of 8.
     - medium
     - A gate moves up only onto a net with fewer than 8 loads. A trial that moved all nine of the top's SRAM gates onto the root's net failed sign-off's fanout check with 12 loads there.
     - Sign-off electrical check of the top.
   * - K4
     - One buffer at the strip's edge would drive about 4.3 mm of wire to the four partition pins, 0.64 to 0.86 pF, four to six times the load for which the plan's stage delay holds.
     - high
     - Two buffers at the strip's east edge, one for each column of copies. The far column's wire is laid by the router on Metal4 and above; no rule holds it to TopMetal1.
     - Sign-off clocks and electrical checks of the top, and ``make flat-timing`` (the partitions' clock arrivals).
   * - K5
     - Hold on a leg from the top into a partition counts only the difference of the mean insertions; with the uncommon parts' 5% derate and the uncertainty it is 0.29 ns (near copy) and 0.33 ns (far copy) at fast, against 0.12 ns of clock-to-output.
     - medium
     - The legs' hold is repaired at the top against the partition's view, which carries its insertion, and confirmed flat.
     - ``make flat-timing`` at fast (the legs' hold rows).
   * - K6
     - ``ring_clk`` had no distribution in the plan, although the ring hops cross between the levels.
     - high
     - ``ring_clk`` rows in the plan, and at the top a trunk to the partition pins like ``clk``'s.
     - ``make flat-timing`` (the ring rows at both corners).
   * - K7
     - Scan shift between levels and clock domains was not planned: a top register into a partition's scan input meets the same skew as K5, and hold does not scale with the 40 ns shift period.
     - medium
     - Each chain stays in one clock domain, keeps each clock gate's branch together and starts and ends outside the SRAM wrappers; the shift paths between the levels are repaired at the top.
     - ``make flat-timing`` in ``shift`` (the scan rows) and ``make scan-shift``.
   * - K8
     - The plan did not say how the ``clk`` and ``ring_clk`` crossings are timed.
     - low
     - They are bounded by ``set_max_delay -ignore_clock_latency`` of one ``clk`` period each way, with hold false paths, as :doc:`constraints` gives.
     - Sign-off constraints, exceptions and crossings checks.
   * - K9
     - The SRAM window was read from Liberty at a clock slew of 0.06 ns, while the macro pin hangs on the gate's output with no slew target.
     - low
     - Each SRAM gate is placed 10 um outside its macro's edge at the clock pins. The window is read again at 0.45 ns of clock slew at slow and 0.17 ns at fast, above the 0.40 and 0.15 ns that the pins see at sign-off (:doc:`plan`, SRAM clock lead), and the floor rises from 0.77 to 0.92 ns.
     - ``make sram-clock-lead``, which fails where a macro clock pin's slew exceeds the slew that the floor was read at; on the layouts of ``runs/clock_trials_3.rst`` the pins read at most 0.44 ns at slow and 0.16 ns at fast with the flow's extraction.
   * - K10
     - Port registers have only block-wide latency and skew aims, while sign-off checks skew at port registers.
     - low
     - Port budgets and the port register skew limit stay as :doc:`constraints` derives them; the plan's aims are for all registers.
     - Sign-off clocks check (port skew).

Floorplan review of release 1.2
-------------------------------

The floorplan of release 1.2 (:doc:`plan`, Floorplan and Partition outline) was reviewed with the requirements and the plan alone, on the plans that the floorplan scripts wrote for chan-route-17 and spol-route-18. The review recomputed the partition outline from the rule and found it exact (997.44 x 1,001.70 um, 62% within 1 point for any growth from 1.089 to 1.125), the die within 7.0 mm² at 1.600:1, every plain channel at 40 um or less (37.80, 39.84, 39.91 and 39.43 um) with no SRAM pin facing one, every macro's pins on the planned edge, and every leg at three register stages for all four copies. It found the faults below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The plan said that the far pair's clock trunk runs on TopMetal1, where the pairs differ by under 0.01 ns. TopMetal1 is vertical in the kit, and the trunk runs 1,546 um east along the row channel, so it lands on Metal5 or Metal3, about 0.1 ns later than a TopMetal1 wire would be.
     - medium
     - The plan now says that the router lays the trunk on the horizontal layers, and gives the pins' arrivals from extraction. The top's tree allows for whatever the pins read, since it is built after them.
     - ``make flat-timing`` (the partitions' clock arrivals) and sign-off's clocks check of the top on the release layouts.
   * - F2
     - The leakage SRAM, 10 um above the south accumulator block, closes the mouth of that block's western pair channel (70,000 um² of rows). Its nets to the hub must run over the macro on TopMetal1, the only vertical layer there, or along the 10 um gap and round the macro's east end.
     - medium
     - Measured on the first global route: the overflow after repair was 207 tracks on 136 gcell edges, against 107 on 100 in release 1.1, mostly in the gap, and detailed routing ended with no violation. The longest net into that block's ``u_xx`` macro went from 218 to 803 um. If a later netlist overflows there, the macro moves up by rows, and the west pins shorten their pitch to fit. The first integrated run then stopped with 439 ECO violations over the macro, so the macro stands 51.6 um above the block and the west pins went to 2.52 um. On the release layout the overflow after repair is 1,024 tracks on 750 edges, all with free tracks, the tightest area over the macro, detailed routing and the ECO stage end clean, and the leakage SRAM's longest pin net is 338.5 um.
     - spol-route-18 and spol-route-21 (global and detailed route logs), ``runs/sram_nets_spol-route-18.rst``, ``runs/sram_nets_spol-route-21.rst``, sign-off's routing check.
   * - F3
     - The plan gave the top's density over the area free of SRAMs (about 60%), which counts the halos and plain channels. Over the rows alone the top's cells fill about 76%, and more in the hub.
     - medium
     - The plan gives the density over each region's rows, measured on the routed layouts. On spol-route-16 the hub's rows held 78.5% and the pair channels 82% to 86%; on spol-route-18, with the wider strip and the leakage SRAM at the hub's edge, 72.4% and 75%; on the release layout spol-route-21, 73.4% and 72.7% to 75.5%.
     - spol-route-18 and spol-route-21.
   * - F4
     - At the top an SRAM gate is placed 10 um outside its macro, inside the top's 20 um row halo, so the legalizer moves each gate to the first row, 20 um out.
     - low
     - The case understated the move. On the release's first layouts the tree builder, legalizing its own buffers over the gates, had carried them 50 to 130 um from their macros in the partition and up to 530 um at the top (``g_band[1].u_accum.u_yy``), whose clock pins then read 0.85 ns of slew at slow and failed sign-off's electrical check once the ECO stage no longer buffered them. Holding the gates in place while the builder ran kept them beside the macros but changed the top's tree, whose skew rose to 0.479 ns (branch ``sram-gate-hold``). ``flow/cts.tcl`` now puts each gate back beside its macro after the builder, with one ``sg13g2_buf_4`` as its other load (:doc:`plan`, SRAM clock lead).
     - ``make sram-clock-lead`` and sign-off's electrical check on the release layouts.
   * - F5
     - The far copies' 36 unused feedthrough inputs each have no stated driver, and the nearest top rows are 1 to 2 mm away across channels without rows.
     - low
     - The RTL ties them low (``rtl/spol/spol.sv``), and synthesis joins them to the top's constant-zero net, which the flow drives from tie cells in the strip. The nets are long but carry no transition, and they pass sign-off's routing and electrical checks.
     - Sign-off structure, routing and electrical checks of the top.
   * - F6
     - With ``ring_rx`` at the partition's west end and ``ring_tx`` at its east end, the ring's hops between the copies run up to 1,964 um in channels without rows.
     - low
     - No change in this release. The hops are ``ring_clk`` paths at 32 ns, the partition's ring drivers are buffered at the port, and the hops pass flat timing and the top's electrical check.
     - ``make flat-timing`` (the ring rows) and sign-off's electrical check.
   * - F7
     - The partition's Metal3 pins stand at a pitch of 1.92 um, which is four sites but 4.57 Metal3 tracks, so they do not sit on the track grid at a constant offset.
     - low
     - Open. The pins are legal and reached by the router (sign-off's routing check and the LEF pin check pass), and moving them would move every station slot at the top; the next change of the partition's pins takes four tracks (1.68 um).
     - Sign-off's routing check of both levels and ``make check-views`` (the abstract's pins).
   * - F8
     - Several figures of the plan were stale against the new floorplan: the partition and top clock pin places, the trunk lengths, the pair channels' width and the outline in the freeze tables.
     - low
     - The plan gives the clock pin places, the trunk lengths, the pair channels and the partition outline of the release layouts (chan-route-20 and spol-route-21). The tables of the RTL freeze keep the figures at freeze, and the text below them gives release 1.2's.
     - The release run (``runs/signoff_7.rst``).

Spare cell and change review of release 1.3
-------------------------------------------

The spare cells and the metal-only change of release 1.3 (:doc:`plan`, Spare cells and Metal-only change) were reviewed with the requirements and those two sections alone, on the figures of the first spared layouts and of the first routed change. The review recomputed the spare counts and areas of both levels (131 cells and 1,495 um² in the partition, 1,036 cells and 12,871 um² at the top), the grid's covering radius (110 um and 87 um), the partition's room in its utilization band (2,935 um²) and the change's 33 nets, and found them exact. It worked the reset value and scan of bit 1 through the chain and found no inverter added and no hold hazard on the moved scan connection, and it found the antenna ratio of a spare input on a new branch well inside the kit's limit. It found the faults below.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - item
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - The plan said a change takes a spare flip-flop into use by moving its clock pin onto a leaf net. That adds a sink to the clock tree, which the changed top's sign-off keeps frozen, and the spare report counts a spare on a clock net as a fault. Under this release's rules no metal-only change can add state.
     - medium
     - The plan now says so. The spare flip-flops serve a later change whose sign-off accepts one more sink on a leaf net, with its reason, and this change builds bit 1's reset value from the existing register and a spare inverter. The flip-flops stay in the mix, which the specification of the change asks for.
     - Sign-off's ``frozen`` check of ``spol_eco`` (clock tree unchanged).
   * - S2
     - A net that loses a pin is taken up and routed again below Via4. If its base route used Metal5 or above, the change would alter a frozen mask, and the stage has no second way to make the connection.
     - high
     - The stage compares every shape on Via4 and above with the base and stops when one differs, which was seen on a base DEF with one Metal5 segment removed and on a trial layout whose router had added four Via4 cuts (after the comparison was made to read the kit's ``Via`` definitions, ``runs/eco_1.rst``), and sign-off's ``frozen`` check judges the layers again. None of the ten nets that lost a pin, nor the one neighbour that the router moved, has a wire above Metal4 in the base. Trimming such a net instead of routing it again is not built and stays open.
     - The ECO stage's frozen-layer check, sign-off's ``frozen`` and ``antenna`` checks of ``spol_eco``.
   * - S3
     - With the floor at 6, a ``DIODE_HALF`` of 6 or less blanks every spectrum of each half, so both counts are 0 and the solve would divide by a zero difference.
     - low
     - No design change. The specification already makes every bin of a sub-band with a count of 0 invalid, and the patched bench sees every word of such a dump invalid. :doc:`interface` now states the case for the new floor. The patched bench runs it with ``DIODE_HALF`` 5 and 6.
     - The patched bench's runs ``blank`` (``DIODE_HALF`` 5, counts 0, every word invalid) and ``cases`` (``DIODE_HALF`` 6 with ``BLANK`` written as 1).
   * - S4
     - The partition's 37 clusters hold about ten of each logic master, dealt in turn, so the nearest spare of a needed master can be 250 um or more from a control register. A change of this size inside the partition would need long routes below Via4 around the SRAM strips.
     - medium
     - Open. The partition's utilization band leaves 2,935 um² for spares, and the first spared layout showed that more crosses it. The spare report gives the worst distance from the control registers to the nearest spare of each master, so that a change inside the partition can be judged before it is made.
     - ``make spares`` (distances by master).
   * - S5
     - ``make spares`` checked only the base levels. On the changed top every used spare would fail the check, and without it the spares that remain after the change go unchecked.
     - medium
     - The report takes the ECO's list of used spares. A listed spare must keep its master and place and be connected, every other spare is checked as before, a used spare that is not listed fails, and the report lists the spares that remain.
     - ``make spares`` and ``make spares-bad`` on ``spol_eco``.
