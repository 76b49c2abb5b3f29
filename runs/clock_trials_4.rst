Clock tree trials 4, the SRAM clocks taken earlier
==================================================

Trials on release 1.2's opening (commit d6954df, with the ECO stage's rule that no SRAM clock pin gets a pin buffer). The reference is a rebuild of that commit, whose partition equals chan-route-18 (sign-off setup 0.546 ns, hold 0.048 ns, 15.936 mW) and whose top is that commit's own layout. Every run was built at 4 threads in a build folder of its own. The trials were judged first at the clock tree stage on the placement estimate, then routed at both levels and judged by ``make sram-clock-lead`` on the flow's extraction and by sign-off (``signoff run --only timing,clocks,power``). The top was synthesized and placed again on each new partition view, as the flow does. The scripts that read the trees during the trials were kept outside the repository.

Where the macro clock comes from
--------------------------------

In the partition the ``clk`` pin drives the root buffer, whose net carries ``u_dp_gate``, the ungated tree and the four SRAM gates. On the reference's routed layout the root's output is at 0.248 ns, the gates' clock inputs at 0.32 to 0.34 ns with 0.18 to 0.20 ns of slew, and the gates' outputs at 0.65 to 0.72 ns. Each gate drove its macro's clock pins, the first padding buffer (``sg13g2_buf_8``) and their wires, 0.024 to 0.040 pF, because it stood 50 to 75 um from the pins. The tree builder had moved it there: it places each gate at the centre of the registers that it drives, which undoes the placement beside the macro that ``flow/cts.tcl`` makes before the tree is built.

At the top the builder moved two gates much further. ``g_band[1].u_accum.u_yy``'s gate ended 500 um from its macro and ``g_band[0].u_accum.u_xx``'s 250 um, so those clock pins read 0.930 and 0.498 ns of slew at slow on the reference's layout and the check failed on the slew as well as the lead. With the ECO stage no longer buffering the pin, sign-off's electrical check of the reference top fails on it:

.. code-block:: text

   slew/func/slow_1p08V_125C  2 pins over; worst g_band[1].u_accum.u_yy.u_mem/B_CLK 0.8539 ns (at most 0.5952)

The floor sets how far the request registers must trail the gate's output. With the lead counted from the gate, 0.92 ns of lead at slow needs 0.92 x 1.05 / 0.95 = 1.02 ns of late clock delay from the gate to the earliest request register, and the registers of a wrapper spread by 0.07 to 0.11 ns above it. The wrappers' registers therefore sit at about the gate's output plus 1.1 ns, and they stay within the others only where the gate's output is that far ahead of the other registers' insertion.

The change
----------

Four commits on ``flow/cts.tcl``:

- After the tree builder, each SRAM gate goes back to its place beside the macro's clock pins, and a ``sg13g2_buf_4`` beside it becomes its only load besides the macro pins, 0.018 pF in all. It feeds the padding buffers and the builder's tree below.
- Each wrapper is padded until its least lead on the placement estimate reaches the floor plus 0.02 ns at slow and 0.01 ns at fast, and its mean the other registers' mean (less half a step). The newest pad stands by the gate. Where one more ``sg13g2_buf_8`` would overshoot, the pad by the gate is tried as ``sg13g2_buf_4``, ``sg13g2_buf_2`` and ``sg13g2_buf_1`` first, which adds 0.01 to 0.08 ns by driving the wire to the registers more weakly. A weaker buffer beside the gate was tried first and added nothing, since it also unloads the gate.
- At the top the two SRAM branch buffers take a root buffer of their own beside the root, on its input, since the root's net is full (8 loads) and its output slow. The gates' outputs came 0.01 to 0.05 ns earlier on the estimate and 0.04 to 0.09 ns earlier on the routed layout.
- Where the floor puts the wrappers after the other registers, the other registers take ``sg13g2_buf_16`` stages between the root and its loads until their mean reaches the wrappers', as far as the level's insertion aim allows (1.2 ns in the partition, 2.5 ns at the top), and the wrappers are then padded again to the others' new mean. The partition is already past its aim and takes none. The top took three.

Taking the partition's four gates onto a root buffer of their own beside the root was tried (trial t6) and dropped. It put the gates' inputs at 0.38 to 0.41 ns on the routed layout, 0.03 ns later than on the shared root, because that buffer alone drives the wires to gates that stand 650 to 1,010 um from the pin. The other registers came 0.05 to 0.07 ns earlier, so the skew grew.

Earliest macro clock
--------------------

On the routed partition the gates' outputs now read 0.643 to 0.678 ns (0.652 to 0.720 ns on the reference). What remains is the root's output at 0.250 ns, the wire to the gates, whose inputs now read 0.355 to 0.375 ns with 0.23 to 0.26 ns of slew since they stand further from the root, and the gate itself, 0.27 to 0.30 ns at 0.012 to 0.018 pF. The kit's only clock gate, ``sg13g2_slgcp_1``, takes 0.18 ns at slow even unloaded. The gates stand beside macros 650 to 1,010 um from the ``clk`` pin, so no branch reaches them sooner, and about 0.6 ns is the earliest macro clock in the partition. The floor then puts the wrappers' registers at 1.72 to 1.91 ns on chan-lead-2, while the other registers sit at 1.45 to 1.64 ns (1.58 to 1.74 ns and 1.44 to 1.70 ns on the reference).

At the top the gates' outputs read 1.01 to 1.14 ns on spol-lead-2 and 0.96 to 1.07 ns on spol-lead-3, with the macros' clock pins 490 to 1,700 um from the ``clk`` pin. On the reference's placement the top's other registers sat at 2.18 ns on the estimate, behind a root that the stage had moved 979 um and fed by two trunk cells, and every wrapper fitted within them. Placed again on the new partition views, the builder kept its root at the hub with 8 loads and the other registers came to 1.72 ns, 0.3 to 0.45 ns before the wrappers' registers, so the top's balancing stages were needed.

Results
-------

.. csv-table::
   :header: "figure", "reference chan", "chan-lead-2", "reference spol", "spol-lead-2", "spol-lead-3"

   "least lead at slow, ns (floor 0.92)", "0.801", "0.960", "0.844", "0.981", "0.979"
   "least lead at fast, ns (floor 0.37)", "0.329", "0.403", "0.316", "0.397", "0.396"
   "highest SRAM clock pin slew at slow, ns (0.45)", "0.345", "0.180", "0.930", "0.209", "0.242"
   "sign-off setup, ns (0.2)", "0.546", "0.707", "0.397", "0.470", "0.471"
   "sign-off hold, ns (0)", "0.048", "0.029", "0.053", "0.006", "0.065"
   "sign-off latency, ns", "1.437", "1.472", "2.102", "1.849", "2.057"
   "sign-off skew, ns", "0.276", "0.450", "0.338", "0.592", "0.316"
   "sign-off power, mW", "15.936", "15.931", "16.875", "16.728", "16.901"
   "hold buffers", "372", "196", "229", "192", "98"
   "SRAM clock buffers", "14", "19", "32", "33", "37"
   "sign-off electrical check", "pass", "pass", "fail", "pass", "pass"

spol-lead-2 is the top with the first two commits alone, on chan-lead-2's views; spol-lead-3 adds the branches' own root and the balancing stages on the same placement. The power at the top is the top's own, so the block draws 16.901 + 4 x 15.931 = 80.63 mW on spol-lead-3. Hold buffers are the ``hold<n>`` cells of the final layout, and the SRAM clock buffers count the padding buffers, the gates' loads, the branches' own root and the balancing stages.

``make sram-clock-lead`` on chan-lead-2 and spol-lead-3:

.. code-block:: text

   chan sram clock lead: slow corner, 7 pins, mean from 1.083 to 1.173 ns, least of a request register 0.960 ns, floor 0.920 ns: PASS
   chan sram clock lead: fast corner, 7 pins, mean from 0.453 to 0.489 ns, least of a request register 0.403 ns, floor 0.370 ns: PASS
   spol sram clock lead: slow corner, 17 pins, mean from 1.110 to 1.243 ns, least of a request register 0.979 ns, floor 0.920 ns: PASS
   spol sram clock lead: fast corner, 17 pins, mean from 0.450 to 0.491 ns, least of a request register 0.396 ns, floor 0.370 ns: PASS

Balancing the partition
-----------------------

Trial chan-lead-3 built the partition with the balancing stages allowed up to 1.8 ns, given on the command line and not taken into the flow, since the partition's aim is 1.2 ns. The other registers took two stages and came to 1.690 ns on the estimate, against the wrappers' 1.804 ns. The gates' inputs came 0.03 to 0.05 ns later, because the root's net then carries the gates and one stage buffer.

.. csv-table::
   :header: "figure", "reference chan", "chan-lead-2", "chan-lead-3"

   "least lead at slow and fast, ns", "0.801, 0.329", "0.960, 0.403", "0.964, 0.404"
   "sign-off setup and hold, ns", "0.546, 0.048", "0.707, 0.029", "0.521, 0.050"
   "sign-off latency, ns (aim 1.2)", "1.437", "1.472", "1.617"
   "sign-off skew, ns (aim 0.30)", "0.276", "0.450", "0.239"
   "sign-off power, mW", "15.936", "15.931", "15.965"
   "hold buffers", "372", "196", "193"

The partition can hold the floor within its skew aim only by moving its latency 0.18 ns further from its aim, or within its latency only by missing its skew aim by 0.15 ns.

The top was built once more on chan-lead-3's views (spol-lead-4). Placed again, its builder left the root with a single load, which the stage moved 649 um and fed by one trunk cell, and the other registers took one balancing stage. The check passed (0.976 ns at slow, 0.390 ns at fast), and sign-off read setup 0.227 ns, hold 0.069 ns, latency 1.992 ns, skew 0.376 ns and 16.749 mW of the top's own power, so the block draws 16.749 + 4 x 15.965 = 80.61 mW. It has 158 hold buffers and 40 SRAM clock buffers.

What failed or was not checked
------------------------------

On chan-lead-2 the partition's skew rose from 0.276 to 0.450 ns, against its target of 0.30 ns, and its latency from 1.437 to 1.472 ns. The latest registers are the request and capture registers of ``u_pfb.u_history_near`` and ``u_pfb.u_coefficients`` at 1.89 to 1.91 ns on the flow's extraction. The floor holds within the other registers there only if the macros are clocked about 0.2 ns earlier, which the partition's floorplan and clock gate do not allow (above), or if the other registers take the balancing stages of chan-lead-3. The top was built on chan-lead-2's views and meets every target checked here, as it does on chan-lead-3's. Its setup on spol-lead-4 is 0.227 ns, near the specification's 0.2 ns.

Only sign-off's timing, clocks and power checks were run, on the reference and on these layouts. Flat timing, ``make check-views``, the equivalence proof, routing and DRC checks and a whole sign-off run were not. The routed leads exceeded the estimate by 0.02 to 0.04 ns at slow, so the registers trail the floor by more than the margin.
