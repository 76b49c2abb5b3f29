Clock gates from synthesis, chan-gate-p1
========================================

The partition's power stayed above its target after the three layout attempts of ``runs/clock_trials_2.rst`` (16.289 mW against 16.02 mW on chan-route-13). Its 3,280 scan flip-flops draw 9.447 mW at their clock pins, and 158 of them hold their value through more than 98% of the workload's cycles while clocked in every one. A register with an enable holds its value through a multiplexer in front of its D pin and is still clocked, so the fix is a clock gate on the enable. The RTL stays frozen, and synthesis is told to put such enables on ``sg13g2_slgcp_1`` gates (``chan_SYNTH_CLOCK_GATING`` in ``tools/tools.mk``). The top is not gated.

Cause of the first empty result
-------------------------------

With the layout's constraints synthesis made no gate at all, because it gates an enable only where the registers' clears are timed to their clock, and the reset pins are bounded by ``set_max_delay`` and ``set_false_path -hold``. The partition is now synthesized in a mode ``synth`` of ``constraints/chan.sdc``, the flow mode with both reset pins timed as inputs with the same 4.0 ns and ``test_mode`` timed. The other modes are unchanged.

Synthesis ties the test enable of the gates that it adds low. The scan swap step (``flow/scan_swap.tcl``) connects it to ``scan_en``, so that every flop is clocked in shift.

Result
------

The gates cover 53 bits in 12 gates of 3 to 5 flops each: ``u_ring.u_core.held_rdata`` and ``held_refused``, and ``u_ctrl.frame_shift``, ``good_q``, ``running`` and ``drain_q``. Synthesis left 7 bits in small sets and 5 with a late or untimed enable. Sign-off at slow on the routed partition (``signoff run --only``), with release 1.1's second record and a control build in the mode ``synth`` without gates (p0):

.. csv-table::
   :header: "figure", "chan-route-13", "p0, no gates", "p1, gates", "target"

   "``power_mw``", "16.289", "16.260", "15.968", "16.02"
   "``sequential_power_mw``", "9.447", "9.535", "9.146", ""
   "``clock_power_mw``", "2.123", "2.148", "2.100", ""
   "``clock_latency_ns``", "1.467", "1.630", "1.514", "1.2"
   "``clock_skew_ns``", "0.314", "0.295", "0.407", "0.30"
   "hold buffers", "245", "219", "278", "350"
   "``cell_area_um2``", "384,814", "386,344", "385,671", "396,849"
   "setup slack, ns", "0.496", "0.455", "0.658", "0.2"
   "hold slack, ns", "0.032", "0.030", "0.057", "0"

The 53 gated flops drew 0.270 mW before and 0.002 mW with the gates, and the 12 gates draw 0.024 mW, so the gates save about 0.25 mW. The rest of the difference is the new layout's clock buffers. Of the 158 holding flops, 105 stay ungated: ``u_regs.resp_rdata`` (32 bits) is loaded with 0 in every idle cycle and has no enable, about 40 bits of ``u_regs`` take their enable from the ring request, which arrives from ``ring_clk`` under ``set_max_delay`` and so keeps its multiplexer, and the rest are synchronizers, the SRAM gates' request stages and single control bits. A minimum of one or two bits added one gate of 3 bits (about 13 uW) and was not taken.

The routed netlist proves equal to the RTL (``make equiv-chan``), the wrong-netlist job fails as it should, and ``make scan-shift-chan`` passes on 7 chains. With two gates' test enable tied low in a copy of the layout, the scan shift test failed on a chain of 532 flops. The build repeats exactly: a rebuild at 8 threads gave the same sign-off figures as the trial build at 6.

On the new partition views the top's own cells draw 16.649 mW (from its power check alone), so the top would read about 16.649 + 4 x 15.968 = 80.52 mW against its target of 81.89 mW. The release run of these inputs gives the whole-run figures (``runs/signoff_6.rst``).

What it costs
-------------

The partition's skew rose from 0.314 to 0.407 ns and its latency from 1.467 to 1.514 ns. The gated registers are not at either end: the earliest registers are ungated port registers at 1.365 ns and the latest are ``u_pfb.u_history_near``'s wrapper registers at 1.772 ns, whose own tree below the wrapper's gate came out 0.17 ns after the other registers' mean at the tree stage, before any padding. The control build p0 moved the latency by 0.16 ns with no gate at all, so the tree's figures move that much with any change of the netlist, and the rise can't be put down to the gates. The synthesis mode changes synthesis beyond the gates, since it times the reset and ``test_mode`` paths: p0 counts 17,909 cells against 17,813.

The synthesized netlist, which sign-off's equivalence check reads, has the inferred gates' test enable tied low, while the routed netlist has it on ``scan_en``. Sign-off compares the netlists with ``scan_en`` at 0 only, and shift is covered by the project's scan shift test.

The trial and control builds were made in a build folder outside the repository, from the inputs of commit 580e7f3 and of a copy of it with gating off. The activity per flop was read from sign-off's power check by a script that was not kept.
