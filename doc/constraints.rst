Constraints
===========

The timing constraints of Amorgos-SPOL are written once for each level, in ``constraints/spol.sdc`` for the top and ``constraints/chan.sdc`` for the partition. Each file holds both sign-off modes and selects one from the variable ``SIGNOFF_MODE``, which sign-off sets, or else from the environment variable ``MODE``, which the layout flow passes. Without either, the file reads as ``func``. Each file is arranged by clock and interface: clocks, on-chip variation, test controls, drivers and loads, port budgets, resets and clock crossings.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``ring_clk``
     - ``scan_en``, ``test_mode``
     - use
   * - ``func``
     - 8.0 ns
     - 32.0 ns
     - held at 0
     - sign-off, operation
   * - ``shift``
     - 40.0 ns
     - 40.0 ns
     - held at 1
     - sign-off, scan shift
   * - ``flow``
     - 8.0 ns
     - 32.0 ns
     - free, input delay 40% (top) or 50% (partition) of ``clk``, bounded to 40 ns at the top
     - layout only
   * - ``synth``
     - 8.0 ns
     - 32.0 ns
     - free, input delay 50% of ``clk``
     - the partition's synthesis only

Both clocks are created on their ports at both levels. Setup uncertainty is 0.25 ns and hold uncertainty 0.05 ns for both clocks in every mode. The derate is 0.95 early and 1.05 late on cell and net delays, for clock and data paths alike. Before the clock tree is built the clocks are ideal. After clock tree synthesis the flow must set ``clock_tree_built`` to 1 and read the file again ahead of timing repair. The clocks are then propagated, and every port budget is taken against a register near the mean clock arrival.

The ``flow`` mode exists so that placement and repair see the scan paths. With ``scan_en`` and ``test_mode`` held by case analysis, the shift paths would get no hold repair, while sign-off times them in ``shift``.

The ``synth`` mode is the partition's ``flow`` mode with both reset pins timed as inputs, each with an input delay of its clock's period less 4.0 ns, and with ``test_mode`` timed. Synthesis puts a register's enable on a clock gate only where the register's clear is timed to its clock, and the ``set_max_delay`` and ``set_false_path -hold`` on the reset pins of the other modes would leave every register of the partition ungated (``runs/clock_gating_1.rst``). The input delay gives the reset the same 4.0 ns inside the partition as the bound does.

Each reset pin also feeds the other domain's ``sync_2ff`` (``u_ring.u_sync_ring_reset`` on ``clk`` and ``u_ring.u_sync_core_reset`` on ``ring_clk``). On that path the 8.0 ns bound between the clocks counts from the same edge as the input delay, so ``ring_rst_n`` arrived at 28.0 ns against 7.79 ns required, and the synthesis log named that miss of about 20 ns as the partition's worst path. In ``synth`` each reset pin is therefore bounded into the other domain by its own clock's period, which is its input delay plus the same 4.0 ns (see `Exceptions`_).

Port budgets
------------

Every budget counts from the mean arrival of its clock at the registers of the level (the procedure ``at_mean_arrival`` that the sign-off command provides). Every minimum delay is 0.0 ns, so that each level meets hold on its own against a source that may change right at the clock edge. The one exception is the partition's stream and feedthrough inputs, whose minimum delay is -0.2 ns (see `Minimum budget between copies`_).

Top level
~~~~~~~~~

The top-level budgets of the functional mode are the requirements'. The scan budgets and the shift budgets are this design's.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func``
     - ``shift``
   * - ``adc*``
     - ``clk``
     - input 2.8 ns
     - input 16.0 ns
   * - ``stokes_ready``
     - ``clk``
     - input 3.6 ns
     - input 16.0 ns
   * - ``stokes_data``, ``stokes_valid``
     - ``clk``
     - output 3.6 ns
     - output 16.0 ns
   * - ``fe_diode_on``, ``fe_blank``
     - ``clk``
     - output 4.4 ns
     - output 16.0 ns
   * - ``ring_rx_data``, ``ring_rx_frame``
     - ``ring_clk``
     - input 12.8 ns
     - input 16.0 ns
   * - ``ring_tx_data``, ``ring_tx_frame``
     - ``ring_clk``
     - output 12.8 ns
     - output 16.0 ns
   * - ``scan_in``, ``scan_out``, every bit but 6, 13, 20, 27 and 34
     - ``clk``
     - 3.2 ns
     - 16.0 ns
   * - ``scan_in``, ``scan_out``, bits 6, 13, 20, 27 and 34
     - ``ring_clk``
     - 12.8 ns
     - 16.0 ns

The scan ports and all ports in ``shift`` take 40% of their clock's period, which leaves 60% of a 40 ns shift cycle to the tester's own skew and to the chain's first and last wires. The scan budgets also apply in ``func``, where ``scan_en`` is 0, so that the scan inputs and outputs are never unconstrained endpoints.

Partition
~~~~~~~~~

Every partition input other than clocks, resets and test controls goes straight into a register, and every output leaves a register. The partition's share of a top-level net is therefore one flip-flop and a short wire to the pin, and the rest of the cycle belongs to the top. Of the 8.0 ns ``clk`` period, 0.25 ns is uncertainty and 7.75 ns is left for the path from one register to the next. Each partition keeps 2.75 ns of it for its own side, which is several times a clock-to-output delay and the setup of a flip-flop at the slow corner, so the budget seen from inside is 5.0 ns.

For a net between the top and a partition the two sides add up to the period less uncertainty: the top has 5.0 ns from its register to the partition pin, and the partition 2.75 ns from the pin to its register. Between two partitions (the feedthrough legs and the ring), each side keeps 2.75 ns and 2.25 ns remains for the wire across the 40 um channel. The ring ports follow the same rule on 32.0 ns: 32.0 ns less 0.25 ns uncertainty less 2.75 ns inside gives 29.0 ns outside.

The scan ports of the partitions connect to the top's scan pins with no register between, so a partition's scan budget is the top's 40% plus 10% of the period for the top's wire from the north edge to the partition pin. In ``shift`` the top's 16.0 ns and 4.0 ns of wire make the partition's 20.0 ns, which leaves 19.75 ns inside the partition.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func``
     - ``shift``
   * - ``s_data``, ``s_valid``, ``s_sync``, ``ft_s_in``, ``ft_b_in``
     - ``clk``
     - input 5.0 ns
     - input 20.0 ns
   * - ``b_data``, ``b_valid``, ``b_first``, ``ft_s_out``, ``ft_b_out``
     - ``clk``
     - output 5.0 ns
     - output 20.0 ns
   * - ``ring_rx_data``, ``ring_rx_frame``
     - ``ring_clk``
     - input 29.0 ns
     - input 20.0 ns
   * - ``ring_tx_data``, ``ring_tx_frame``
     - ``ring_clk``
     - output 29.0 ns
     - output 20.0 ns
   * - ``scan_in[5:0]``, ``scan_out[5:0]``
     - ``clk``
     - 4.0 ns
     - 20.0 ns
   * - ``scan_in[6]``, ``scan_out[6]``
     - ``ring_clk``
     - 16.0 ns
     - 20.0 ns

Minimum budget between copies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stream and feedthrough inputs (``s_*``, ``ft_s_in``, ``ft_b_in``) of a far copy are driven by the feedthrough registers of the near copy, and those of a near copy read the far copy's bins. Launch and capture then sit in two copies, whose ``clk`` pins hang from different columns of the top's partition trunk. Hold on such a link is met only if the capturing copy's own input path covers the lead of the launching copy's clock pin.

The top takes the four partition ``clk`` pins off its register tree and feeds them by a trunk of their own (:doc:`plan`, The top meets the partitions). The trunk is a chain of ``sg13g2_buf_16`` from the ``clk`` pin to the strip's east edge, and it ends in one buffer for each column of copies, which drives the ``clk`` pins of its two copies. Both column buffers hang from the same trunk buffer, so the copies differ only in the wire to the pin, which on spol-route-21 runs 557 um for the near column and 1,612 um for the far column, past the near copies. On the layouts of runs chan-route-20 and spol-route-21 the pins' arrivals of the rising edge in the functional mode, with the 5% derate and no credit for the common path, are:

.. list-table::
   :header-rows: 1

   * - corner
     - ``u_chan0``
     - ``u_chan1``
     - ``u_chan2``
     - ``u_chan3``
     - widest spread
   * - slow
     - 0.895 to 0.990 ns
     - 0.987 to 1.091 ns
     - 0.895 to 0.990 ns
     - 0.987 to 1.091 ns
     - 0.196 ns
   * - fast
     - 0.398 to 0.439 ns
     - 0.466 to 0.515 ns
     - 0.398 to 0.439 ns
     - 0.466 to 0.515 ns
     - 0.118 ns

The arrivals were read at the partition pins in a flat session of both levels, loaded as ``make flat-timing`` loads them, with the constraints that it resolves. No make target writes this table.

The spread is the latest arrival at one pin less the earliest at another. Hold binds at the fast corner, so the partition takes its stream and feedthrough inputs with a minimum delay of -0.2 ns: data may change 0.2 ns ahead of the mean clock arrival, and the partition's own hold repair builds the delay that this needs beside its input registers, in every copy alike. The budget covers the fast spread of spol-route-21 with 0.082 ns to spare. The margin is kept because the far copies' wire is laid by the router, and on earlier layouts its delay moved by up to 0.045 ns from one layout to the next (a spread of 0.159 ns was seen on one trial layout). On chan-route-11 and spol-route-12, where each pin had a buffer of its own at the strip's east edge, the widest spread was 0.216 ns at slow and 0.114 ns at fast. At the slow corner the spread of 0.196 ns is covered by the launching register's clock-to-output delay, about 0.5 ns there. Flat timing confirms every link at both corners (:doc:`bus_plan`, Flat timing). The sign-off command accepts a minimum below the configured 0.0 ns, since a lower minimum only tightens hold.

Before this budget the partition's inputs had a minimum delay of 0.0 ns, and the top's tree reached the far copies two buffers higher than the near ones, so that they led the near copies by 0.27 ns at slow. The top's hold repair then put buffers on the stream links from ``u_chan0`` to ``u_chan1`` and from ``u_chan2`` to ``u_chan3``, which could stand only outside the rowless channel (``runs/spol_route_12.rst``).

Drivers and loads
~~~~~~~~~~~~~~~~~

Every input, the clocks included, is driven by ``sg13g2_buf_4``, and every output carries 20 fF. Both levels sit inside the die, so a pin is driven by a buffer of the next block and loads a wire of about 100 um to the next register. When the partition's timing views are written, the environment variable ``SDC_VIEWS=1`` leaves the drivers out, because a driving cell would otherwise be counted into every arc of the view.

Hold margins
------------

Hold is repaired at three stages of the flow, each on the parasitics that it has at that point. The clock tree stage (``flow/cts.tcl``) times on the placement estimate and repairs hold in the partition only. At the top its setup repair still mends the hold misses that it sees, and the buffers that it puts between two partition pins are taken out again, because that estimate reads the far copies' clock pins 0.6 ns late and the buffers could stand only outside the rowless channel (``runs/clock_trials_2.rst``, s4). The global route stage (``flow/groute.tcl``) times on the global-route estimate. The ECO stage (``flow/eco.tcl``) times on the flow's own extraction of the routed wires. Sign-off times hold on its own extraction. A stage's hold margin is the slack that it keeps at every endpoint above the hold uncertainty of 0.05 ns, so that an endpoint that the stage passes still passes at sign-off, which may read it lower.

Each margin is derived from the difference between the stage's hold slack and sign-off's at the same endpoints. The parasitics of each stage were applied to the final netlists of release 1.0 (runs chan-route-11 and spol-route-12), one corner and mode a session, and the slack of every endpoint was compared with sign-off's own slack there. Only the endpoints whose sign-off hold slack is below 0.3 ns are counted, since an endpoint further from failing does not decide a margin. A positive difference is a stage that reads hold better than sign-off, and that side is what the margin must cover (``runs/hold_causes_spol-route-12.rst``, which ``make hold-causes`` writes).

Hold binds at the fast corner, and the repair acts there. Sign-off's worst hold slack at the slow and typical corners is 0.107 ns or more at both levels, and the few endpoints that the stages read much better at slow keep more than the margin at sign-off. The table therefore gives the fast corner, as the larger of the ``func`` and ``shift`` figures.

.. list-table:: Stage hold slack less sign-off's at the fast corner, in ns
   :header-rows: 1

   * - level
     - stage
     - parasitics
     - endpoints (``func``, ``shift``)
     - mean
     - 99th percentile
     - largest
     - margin
   * - ``chan``
     - clock tree
     - placement estimate
     - 5,350, 5,073
     - 0.008
     - 0.091
     - 0.194
     - 0.10
   * - ``chan``
     - global route
     - global-route estimate
     - 5,350, 5,073
     - 0.003
     - 0.047
     - 0.117
     - 0.05
   * - ``chan``
     - ECO
     - flow's extraction
     - 5,350, 5,073
     - 0.001
     - 0.007
     - 0.017
     - 0.02
   * - ``spol``
     - clock tree
     - placement estimate
     - 7,641, 6,885
     - 0.006
     - 0.102
     - 0.297
     - no repair
   * - ``spol``
     - global route
     - global-route estimate
     - 7,641, 6,885
     - 0.007
     - 0.088
     - 0.414
     - 0.09
   * - ``spol``
     - ECO
     - flow's extraction
     - 7,641, 6,885
     - 0.001
     - 0.025
     - 0.049
     - 0.05

The mean difference is below 10 ps at every stage, so each estimate is right on the whole, and the margin is set by the tail. The clock tree and global route stages take the 99th percentile, rounded up to 10 ps. They leave about one endpoint in a hundred below the margin at sign-off, and the ECO stage repairs these on extracted wires. The ECO stage takes the largest difference, rounded up to 10 ps, because an endpoint that it passes is not repaired again before sign-off. The top does not repair hold at the clock tree stage, where the placement estimate takes the 1,580 um of wire to a far partition's clock pin at the signal RC (see `Minimum budget between copies`_).

The figures hold for sessions of the fast corner alone, in which the port budgets count from the register nearest that corner's mean clock arrival, as in sign-off. The placement estimate leaves some nets without wire (1,447 drivers in the partition and 3,241 at the top, among them the partition's tie cells and SRAM outputs), and these are part of its figures. The router's timer reads some endpoints lower than sign-off on the same parasitics, at the fast corner by up to 0.06 ns on the partition's twiddle multipliers and its output ports and by 0.12 ns at the top's output ports. At the ports the constraints pick another reference register in the router's timer. That side needs no margin, but it adds hold buffers that sign-off does not need.

A margin covers the stage's reading and nothing else. Of release 1.0's hold buffers, those on paths that would have met sign-off without them by less than the old margin of 0.1 ns (128 of 702 in the partition, 818 of 3,247 at the top) are the margin's share. Most of the rest stand in front of SRAM inputs whose clock pin leads its registers by less than the macro's hold time, on scan links between flops under different clock gates, or on paths that met 0.1 ns at sign-off without them. These are removed at their cause, not by the margin.

The repair is also told to keep nothing in hand at ends that already meet its margin (``tools/README.rst``). Without that, it padded such ends towards twice the margin, and on the top's ECO stage of release 1.0 that was most of its buffers.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - exception
     - level, mode
     - reason
   * - ``set_case_analysis 0`` on ``scan_en`` and ``test_mode``
     - both, ``func``
     - Both are tied low in operation, which closes the scan muxes and the reset bypass.
   * - ``set_case_analysis 1`` on ``scan_en`` and ``test_mode``
     - both, ``shift``
     - The tester holds both high for the whole shift.
   * - ``set_max_delay -ignore_clock_latency`` from ``rst_n`` and ``ring_rst_n``, with ``set_false_path -hold``
     - partition 4.0 ns, top 8.0 ns, every mode
     - Both resets assert asynchronously and release through ``reset_sync``, and each also enters the other domain through a ``sync_2ff``. The pins are bounded rather than timed to a clock. One ``clk`` period from the top pin to every synchronizer is split into 4.0 ns for the top's wire and 4.0 ns inside the partition. In ``shift``, where ``test_mode`` bypasses the synchronizers, the same bound covers the path to every flip-flop's reset.
   * - ``set_max_delay -ignore_clock_latency`` 8.0 ns between ``clk`` and ``ring_clk`` both ways, with ``set_false_path -hold``
     - both, every mode
     - The clocks are asynchronous. The ring node passes its request and acknowledge through two-flop synchronizers and holds the command, address and data stable while they cross. One ``clk`` period is less than the shortest latency of either synchronizer, so the held data settles before the request or acknowledge that qualifies it is seen.

The layout's ``flow`` mode adds two exceptions that no sign-off mode reads:

.. list-table::
   :header-rows: 1

   * - exception
     - level, mode
     - reason
   * - ``set_max_delay 40.0`` from ``scan_en`` and ``test_mode``
     - top, ``flow``
     - Both are constant in each sign-off mode. The tester changes ``scan_en`` only between shift and capture and ``test_mode`` never within a test, at the 40 ns shift period at most. Timed at 8 ns, their paths into the far partitions missed by 1.2 ns, and the repair stopped short on the functional paths behind them (``runs/spol_route_2.rst``).
   * - ``set_false_path -from test_mode``
     - both, ``flow``
     - ``test_mode`` is held constant in both sign-off modes, so its paths exist only in this mode. Through the reset bypass they reached every reset pin, and the ECO stage's repair chased them with chains of buffers on the reset nets (``runs/clock_trials_1.rst``).

The partition's ``synth`` mode, which only synthesis reads, times ``test_mode`` and the reset pins (see `Clocks and modes`_) and has two exceptions of its own:

.. list-table::
   :header-rows: 1

   * - exception
     - level, mode
     - reason
   * - ``set_max_delay -ignore_clock_latency`` from ``rst_n`` to ``ring_clk`` (8.0 ns) and from ``ring_rst_n`` to ``clk`` (32.0 ns)
     - partition, ``synth``
     - The reset pins carry an input delay of their own clock's period less 4.0 ns in this mode, and the bound between the clocks counts from the same edge. Each pin's path into the other domain's ``sync_2ff`` is bounded to its input delay plus 4.0 ns, the share that every other mode gives the partition.
   * - ``set_false_path`` from ``rst_n`` and ``test_mode`` to the falling edge of ``clk``
     - partition, ``synth``
     - The memory wrappers take the core reset at the falling edge (``request_rst_n`` in ``sram_gate``). Through the test bypass the pins reach those flip-flops too, with the input delay leaving no time before the falling edge, and the miss made synthesis relax the whole clock. In operation the flip-flops' half cycle starts at the synchronizer's clock edge, and that path stays timed in every mode.

No other path is cut. Sign-off's crossing check holds the netlist to the schemes listed in ``signoff/chan.toml`` and ``signoff/spol.toml``: a synchronizer for the request and acknowledge, qualified data for the held words, and the reset scheme for both reset pins in ``func``. In ``shift`` the reset pins reach every flip-flop through the bypass, which is listed on its reason alone.
