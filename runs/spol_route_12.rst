Links between copies, station places and the partition clock pins
==================================================================

Runs chan-route-11 and spol-route-12, with the trial layouts that led to them. Every layout here was built from the floorplan on with ``make chan spol`` and judged with ``make flat-timing``, ``make bus-layers`` and the sign-off command's slack, electrical, clocks, sdc, constrained, exceptions and placement checks of both levels.

Cause
-----

On spol-route-11 the stream links from ``u_chan0`` to ``u_chan1`` and from ``u_chan2`` to ``u_chan3`` carried 7,490 um and 5,258 um of wire for 18 bits, because the top's hold repair had put buffers on them (``hold13894`` on bit 13 of stream 1, for example), and a buffer cannot stand in the rowless 40 um channel. At the clock tree stage, before those buffers, bit 13 of stream 1 read 0.078 ns of hold slack at fast against the 0.1 ns margin::

   0.061    0.752 ^ u_chan0/clk (chan)
   0.994    1.746 v u_chan0/ft_s_out[13] (chan)
   0.065    0.624 ^ clkbuf_leaf_0_clk/X (sg13g2_buf_16)
   0.419    1.044 ^ u_chan1/clk (chan)
   0.628    1.669   library hold time
            0.078   slack (MET)

The 0.419 ns is the wire from the strip to the far copy's clock pin, 1,580 um across the near copy, which the placement estimate takes at the signal RC (0.274 pF, 0.80 ns slew). Routed on Metal5 and TopMetal1, the same wire takes 0.076 ns. The estimate ignores a clock RC set by ``set_wire_rc -clock``, and so does the tree builder, which had hung the far copies' pins two buffers higher than the near ones to make up for the phantom delay. Routed, the far copies then led the near ones by 0.27 ns at slow. The partition's minimum input budget of 0.0 ns left any skew between copies to the top.

Fixes
-----

* The partition takes its stream and feedthrough inputs with a minimum delay of -0.2 ns, so that the hold delay between copies is built beside its input registers in every copy (:doc:`../doc/constraints`, Minimum budget between copies).
* After the tree is built, the four partition ``clk`` pins, and the four ``ring_clk`` pins, hang from the parent net of the deepest of them, each through its own buffer (``flow/cts.tcl``).
* The top repairs hold on global-route parasitics only, not on the placement estimate (``spol_CTS_HOLD_REPAIR = 0``).
* The leg registers of the top are placed and fixed by the floorplan script (``doc/bus_plan.rst``, Stations).
* The partition outline is a setting, frozen at 1,009.44 by 1,001.70 um. The plan script had derived it from each synthesis, and the RTL change of review case C6 grew it by one site.
* A scan chain starts and ends on a flop of an ungated branch where it has one (``flow/stitch.tcl``).
* The ECO stage runs a second pass on the wires that its first pass routed, and a third pass that repairs hold alone in a session of the fast corner (``flow/eco.tcl``).

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - trial
     - change
     - result
   * - 1
     - budget -0.15 ns, pins from one net, leg registers fixed
     - links 734 um each, flat timing met. Sign-off slack of the top 0.032 ns at slow.
   * - 2
     - the RTL change of review case C6; outline frozen
     - the tree builder now hung the far copies deeper, the placement estimate read them 0.3 ns late, and the clock tree stage's hold repair put 59,635 um and 29,863 um of wire back on the stream links
   * - 3
     - the top's hold repaired on global-route parasitics only
     - links 734 um. Sign-off clocks check failed: port skew 0.688 ns at slow (at most 0.5), three chain ends on the gated request registers of an accumulator SRAM, 0.69 ns after the mean
   * - 4
     - chains end on ungated flops, budget -0.2 ns (trial 3 read a spread of 0.159 ns between the copies' pins at fast)
     - top passed. Partition hold -0.032 ns at fast, ``ft_s_in[2]`` into the feedthrough register, 14 endpoints
   * - 5
     - fast-corner hold pass in the ECO stage, margin 0.1 ns
     - the pass mended every endpoint under 0.1 ns without seeing slow setup: partition setup -0.331 ns in the flow
   * - 6
     - the same pass with a margin of 0.03 ns
     - partition passed. Top electrical check failed: slew 3.95 ns at ``u_calib.leak_left[4]`` against 2.507 ns, on a net that the ECO's reroute had lengthened
   * - 7
     - a second ECO pass on the rerouted wires
     - both levels pass the checks named above. This is chan-route-11 and spol-route-12

The partition's fast-corner miss of trial 4 came from the reference register of the port budgets. Sign-off times one corner a session and counts the budgets from the register nearest that corner's mean clock arrival. The flow loads both corners in one session and takes one register for both, which at fast was clocked 0.105 ns later than sign-off's (``u_pfb.u_history_near.u_port_a.addr_q[0]`` at 0.790 ns against ``u_regs.resp_rdata[6]`` at 0.685 ns), so the flow read 0.070 ns where sign-off read -0.032 ns.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - spol-route-11, chan-route-10
     - spol-route-12, chan-route-11
   * - link wire ``u_chan0`` to ``u_chan1``, 18 bits
     - 7,490 um, 21 nets
     - 734 um, 18 nets
   * - link wire ``u_chan2`` to ``u_chan3``, 18 bits
     - 5,258 um, 20 nets
     - 734 um, 18 nets
   * - link hold slack, flat timing at fast
     - 0.454 and 0.424 ns
     - 0.665 and 0.669 ns
   * - hold buffers of the top
     - 2,056
     - 3,247
   * - hold buffers of the partition
     - 486
     - 702
   * - flat timing, setup at slow and hold at fast
     - 0.061 and 0.054 ns
     - 0.374 and 0.091 ns
   * - sign-off setup and hold, partition
     - 0.259 and 0.072 ns
     - 0.750 and 0.084 ns
   * - sign-off setup and hold, top
     - 0.197 and 0.051 ns
     - 0.459 and 0.103 ns
   * - partition utilization, plan's formula
     - 61.3%
     - 62.6%

The top's hold buffer count rose by 1,191. None of them sits on a link between copies. The endpoints that they serve are the accumulators' and the solve's registers and the SRAM data and address inputs, as before, and more of them are served. The likely cause is that the global-route stage now mends at once every path under its 0.1 ns margin, which the clock tree stage had partly mended before, but this was not traced further. The partition's 216 more hold buffers were not traced by endpoint either. They include the delay that the minimum budget asks for on the stream and feedthrough inputs and the repairs of the ECO stage's fast-corner pass.

Not checked here: the sign-off command's other checks on these layouts (DRC, LVS, IR, antenna, bench and the rest), which the whole run of ``make signoff`` makes.
