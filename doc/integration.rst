Chip integration
================

Amorgos-SPOL is delivered to the receiver chip as one hard block, ``spol``, which contains the four copies of the partition ``chan`` and all 25 SRAMs. The block is a rectangle of 3,295.68 um by 2,060.10 um (6.789 mm²), fixed at RTL freeze, and runs from one supply pair, ``VDD`` and ``VSS``, which enters on TopMetal2 straps across the whole block. The wide ports sit on the west edge, which faces the ADCs and the readout serializer. The register ring and the scan ports sit on the north edge, and the east and south edges carry no pins. The ports, registers and behaviour are specified in :doc:`interface`, and the floorplan and its sizes in :doc:`plan`.

Figures that depend on the routed layout come from the layouts of record, runs spol-route-21 (top) and chan-route-20 (partition) of release 1.2's first record (``runs/signoff_7.rst``), and are collected under `Layout figures`_, which names the run of each. Release 1.2's second record (``runs/signoff_8.rst``) rebuilt them from the same design inputs as spol-route-22 and chan-route-21, with the same sign-off figures. Release 1.3's layouts (chan-route-22, spol-route-23 and the changed top spol-eco-1, ``runs/signoff_9.rst``) add the spare clusters and the change, which move the placement but no pin, outline, supply strap or budget, and the README gives their sign-off figures. Figures set by the scripts or frozen with the outline are given where they are used.

Placement
---------

.. image:: images/spol_route.png
   :width: 480
   :alt: routed block, with the accumulator strip on the west and the four partitions in a 2 by 2 array

The die spans (0, 0) to (3,295.68, 2,060.10) um and the core (7.68, 7.56) to (3,288.00, 2,052.54) um, so the core keeps 16 sites from the west and east edges and two rows from the south and north edges (``flow/plan_spol.py``, and the die area of ``build/spol/6_final.def``). The GDS top cell ``spol`` has the same outline. The outline is also the sign-off limit on the die area in ``signoff/spol.limits.toml``.

The block must be placed in R0. The west pins run from north to south in the order that the ADC and readout teams use, and any rotation or mirror moves them off the west edge or reverses that order. Inside the block, a strip 1,215.36 um wide on the west holds the accumulator SRAMs in a north and a south block, with the west-edge pins, their registers, the control and the solve in the hub between them. The four partitions form a 2 by 2 array east of the strip (:doc:`plan`, Floorplan).

The chip routes nothing across the block. The top routes signals on Metal2 to TopMetal1, the partitions on Metal2 to Metal5, and TopMetal2 carries the block's supply straps. The block's parasitics were extracted with nothing above it, so a chip wire over the block would change timing that sign-off has closed.

Pins
----

Every signal pin sits on the die edge. The west pins are on Metal3 at a pitch of 2.52 um (six Metal3 tracks), in one column centred on the hub's rows above the leakage SRAM, which span 956.00 um to 1,344.58 um. The pin centres run from y = 1,323.00 um (``adc0_data[15]``) down to 977.76 um (``fe_blank``). The north pins are on Metal4, in two groups. The ring pins and the two scan controls are at a pitch of 1.92 um (four Metal4 tracks) above the mouth of the western pair channel of the north accumulator block, from x = 281.28 um to 321.60 um, and the chain pins at 0.96 um (two tracks) above the eastern one, from x = 895.68 um to 961.92 um. The order and pitches are set in ``flow/plan_spol.py``, and the order, pitches and positions given here were read back from the routed DEF of spol-route-21 of release 1.2.

West edge, from north to south, all on Metal3:

.. list-table::
   :header-rows: 1
   :widths: 18 46 8 10 18

   * - group
     - ports, in order
     - bits
     - direction
     - clock
   * - ADC stream 0
     - ``adc0_data[15]`` to ``adc0_data[0]``, ``adc0_valid``
     - 17
     - in
     - ``clk``
   * - ADC stream 1
     - ``adc1_data[15]`` to ``adc1_data[0]``, ``adc1_valid``
     - 17
     - in
     - ``clk``
   * - ADC stream 2
     - ``adc2_data[15]`` to ``adc2_data[0]``, ``adc2_valid``
     - 17
     - in
     - ``clk``
   * - ADC stream 3
     - ``adc3_data[15]`` to ``adc3_data[0]``, ``adc3_valid``
     - 17
     - in
     - ``clk``
   * - clock and reset
     - ``clk``, ``rst_n``
     - 2
     - in
     -
   * - Stokes output
     - ``stokes_data[63]`` to ``stokes_data[0]``, ``stokes_valid``
     - 65
     - out
     - ``clk``
   * -
     - ``stokes_ready``
     - 1
     - in
     - ``clk``
   * - front end
     - ``fe_diode_on``, ``fe_blank``
     - 2
     - out
     - ``clk``

North edge, from west to east, all on Metal4:

.. list-table::
   :header-rows: 1
   :widths: 18 46 8 10 18

   * - group
     - ports, in order
     - bits
     - direction
     - clock
   * - ring
     - ``ring_clk``, ``ring_rst_n``, ``ring_rx_frame``, ``ring_rx_data[7]`` to ``ring_rx_data[0]``
     - 11
     - in
     - ``ring_clk``
   * -
     - ``ring_tx_frame``, ``ring_tx_data[7]`` to ``ring_tx_data[0]``
     - 9
     - out
     - ``ring_clk``
   * - scan controls
     - ``scan_en``, ``test_mode``
     - 2
     - in
     - static
   * - scan chains
     - ``scan_in[34]`` to ``scan_in[0]``
     - 35
     - in
     - by chain
   * -
     - ``scan_out[34]`` to ``scan_out[0]``
     - 35
     - out
     - by chain

The west edge holds 138 pins and the north edge 92. ``VDD`` and ``VSS`` are the TopMetal2 straps described under `Power`_. Every input pin drives the input of a single buffer, and every output pin is driven by a ``sg13g2_buf_4`` (``flow/place.tcl``). Most of these buffers sit within about 20 um of their pins. The clock pins, ``stokes_ready``, one ADC bit and about half of the ``scan_in`` pins run a longer wire inside the block to their first buffer (`Layout figures`_).

Power
-----

The block has one supply. The SRAMs' ``VDD!`` and ``VDDARRAY!`` pins are joined to ``VDD`` and ``VSS!`` to ``VSS`` inside the block (``flow/pdn_spol.tcl``, ``flow/pdn_chan.tcl``), so the arrays have no supply of their own. The nominal supply is 1.20 V, the voltage of the typical corner and of the IR analysis. Timing was signed off at 1.08 V in the slow corner and 1.32 V in the fast corner.

The block's supply pins are its TopMetal2 straps. They are laid by ``flow/pdn_spol.tcl`` (width 6.0 um, pitch 60.0 um, offset 20.0 um from the core's south edge) and were measured in the routed DEF of spol-route-11, whose ``VDD`` and ``VSS`` pins are these straps.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - property
     - value
   * - layer and direction
     - TopMetal2, east to west
   * - width
     - 6.0 um
   * - pitch
     - 60.0 um for each net, with ``VSS`` and ``VDD`` alternating 30.0 um apart
   * - count
     - 34 ``VSS`` and 34 ``VDD`` straps
   * - extent
     - x = 7.68 um to 3,288.00 um, the width of the core
   * - centre lines
     - ``VSS`` at y = 27.56 + 60·*k* um and ``VDD`` at y = 57.56 + 60·*k* um, *k* = 0 to 33

The chip connects its supply to the straps on TopMetal2, at their west and east ends or along them. Below the straps the top's grid runs on TopMetal1, Metal5 and the Metal1 rails in the strip, and the partitions' own grids end in TopMetal1 pins that take vias from the straps.

.. list-table::
   :header-rows: 1
   :widths: 16 18 12 12 42

   * - layer
     - direction
     - width
     - pitch
     - where
   * - TopMetal1
     - north to south
     - 2.2 um
     - 37.8 um
     - the strip
   * - TopMetal1
     - north to south
     - 2.2 um
     - 20.52 um
     - over the accumulator SRAMs, down to their Metal4 supply bars
   * - Metal5
     - east to west
     - 1.8 um
     - 37.8 um
     - the strip
   * - Metal5
     - east to west
     - 1.8 um
     - 20.0 um
     - over the leakage SRAM, down to its Metal4 supply bars
   * - Metal1
     - east to west
     - 0.44 um
     - each row
     - the standard-cell rails

Static IR drop
~~~~~~~~~~~~~~

The requirements allow at most 3% static drop per rail across the block. The drops of the two levels add, so the 3% is split into 2.0% inside each partition and 1.0% in the top, and each level's sign-off checks its own share (``signoff/chan.limits.toml``, ``signoff/spol.limits.toml``). The whole 3% is spent inside the block and none of it is left to the chip. The drop from the chip's bumps through the package and the chip's own grid to the straps is the chip's share, which must be budgeted on top of the block's 3%. The slow corner was timed at 1.08 V, 10% below the nominal supply, with no drop applied to the cells, so the supply's tolerance, the chip's share and the block's 3% together must keep every cell at or above 1.08 V at that corner.

The sign-off figures of both levels lie far below their shares (`Layout figures`_). They were computed on the block alone, without the chip's bumps, package or grid, with the workload's activity and with the partitions' power taken from their Liberty views, which is an estimate. They therefore do not replace the chip's analysis with its real bumps.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - clock
     - functional mode
     - shift mode
     - relation
   * - ``clk``
     - 8.0 ns (125 MHz)
     - 40.0 ns
     - core domain
   * - ``ring_clk``
     - 32.0 ns (31.25 MHz)
     - 40.0 ns
     - asynchronous to ``clk``

The two clocks are asynchronous in every mode. The chip may derive them from one source or from two, at any phase, because no path between them is timed. Each crossing is a synchronized handshake with held data, bounded inside the block to one ``clk`` period (:doc:`constraints`, Exceptions, and :doc:`ring`, Clock crossings). Both clocks were closed with 0.25 ns of setup and 0.05 ns of hold uncertainty and a 5% derate, and the jitter of the chip's clock sources at the block's pins must stay within that uncertainty.

Every port except the ring and scan ports is synchronous to ``clk``, so the ADCs' output registers and the readout serializer must run on ``clk``. The ring ports are synchronous to ``ring_clk``, so the chip's ring master must run on the ``ring_clk`` that it supplies to the block.

``rst_n`` resets the core domain of the top and of all four partitions, and ``ring_rst_n`` the ring domain of every node. Both are active low, assert asynchronously and release through a synchronizer in each level, so the chip drives them with no timing relation to either clock. The block bounds the path from each reset pin to its synchronizers to one ``clk`` period (:doc:`constraints`, Exceptions). Any low pulse asserts a reset, so both must be free of glitches.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - reset
     - minimum length
     - alone, it
   * - ``rst_n``
     - 128 ns (16 ``clk`` cycles, 4 ``ring_clk`` cycles)
     - resets the core, stops the partitions and abandons an integration or dump. The ring keeps forwarding and every node answers a request with status reset.
   * - ``ring_rst_n``
     - 256 ns (8 ``ring_clk`` cycles)
     - clears the ring and loses the packets in it. Streams, integration, dumps and registers keep running.

The full outcome of each reset, in mid-transfer included, is given in :doc:`interface`, Resets, and :doc:`ring`, Resets. The rules that the chip must keep are these:

- Both clocks run while either reset is asserted.
- At power-up both resets are asserted together, each for at least its minimum length.
- The ring master waits 4 ``ring_clk`` cycles after ``ring_rst_n`` rises before it starts a packet, and keeps one request in flight (:doc:`interface`, Resets and Register ring).
- The first frame after a core reset starts 16 ``clk`` edges after ``rst_n`` rises, and the ADC samples are ignored while ``rst_n`` is low (:doc:`interface`, Frame timing).

Scan
----

The block has 35 scan chains, each within one clock domain (:doc:`plan`, Test). The chains are stitched by location after global placement (``flow/stitch.tcl``), and no chain ends on the first stage of a synchronizer. The lengths below were read from the stitch logs of spol-route-12 and chan-route-11 (``build/spol/4_stitch.log``, ``build/chan/4_stitch.log``). Release 1.1 orders each chain by clock branch but keeps the same split into chains, so the lengths are unchanged. ``make scan-shift`` on release 1.2's layouts shifted every chain at these lengths.

.. list-table::
   :header-rows: 1
   :widths: 26 22 18 34

   * - ``scan_in``, ``scan_out`` bits
     - owner
     - clock
     - flip-flops a chain
   * - [5:0]
     - top
     - ``clk``
     - 818
   * - [6]
     - top
     - ``ring_clk``
     - 102
   * - [12:7], [19:14], [26:21], [33:28]
     - ``u_chan0``, ``u_chan1``, ``u_chan2``, ``u_chan3``
     - ``clk``
     - 527 to 532
   * - [13], [20], [27], [34]
     - ``u_chan0``, ``u_chan1``, ``u_chan2``, ``u_chan3``
     - ``ring_clk``
     - 93

Chain *i* of partition ``u_chanK`` is bit 7 + 7·*K* + *i* of ``scan_in`` and ``scan_out``.

In shift, ``scan_en`` and ``test_mode`` are 1, both clocks run at 40.0 ns (25 MHz) and both resets are held inactive. Each chain shifts on its own clock. Every SRAM is then disabled, every clock gate is open and the reset synchronizers pass their pins straight through (:doc:`interface`, Modes), so the resets reach every flip-flop directly, apart from the memory wrappers' request enables and gate requests, which take the core reset through a falling-edge flip-flop that is in no chain. In operation both ``scan_en`` and ``test_mode`` must be held at 0, because the functional timing was signed off with both at 0 by case analysis. The tester changes ``scan_en`` only between shift and capture and ``test_mode`` never within a test. Both reach the far partitions through long wires that the layout bounded to the 40 ns shift period (:doc:`constraints`, Exceptions), so the tester must allow one shift period after either changes before the next active clock edge. Every ``scan_in`` pin must be driven in operation too.

Shifting through all 35 chains was simulated on the routed layouts of record (:doc:`verification`, Scan shift simulation). Capture, with ``scan_en`` at 0 and ``test_mode`` at 1, is neither a sign-off mode nor simulated, so its timing and its patterns are left to the chip. The SRAM arrays cannot be reached from scan, since ``test_mode`` keeps every macro disabled, and their BIST ports are tied off inside the block (`SRAM test pins`_). The block therefore offers the chip no memory test.

Port budgets
------------

The chip's timing must meet these budgets at the block's pins. The functional budgets of the ADC, Stokes, front-end and ring ports are the requirements', and sign-off holds the block to them (``signoff/spol.limits.toml``). The scan and shift budgets are the design's (:doc:`constraints`, Top level). Every minimum delay is 0.0 ns, and in shift every port has 16.0 ns, 40% of the 40 ns period.

.. list-table::
   :header-rows: 1
   :widths: 50 16 34

   * - ports
     - clock
     - functional mode
   * - ``adc0_data`` to ``adc3_data``, ``adc0_valid`` to ``adc3_valid``
     - ``clk``
     - input 2.8 ns
   * - ``stokes_ready``
     - ``clk``
     - input 3.6 ns
   * - ``stokes_data``, ``stokes_valid``
     - ``clk``
     - output 3.6 ns
   * - ``fe_diode_on``, ``fe_blank``
     - ``clk``
     - output 4.4 ns
   * - ``ring_rx_data``, ``ring_rx_frame``
     - ``ring_clk``
     - input 12.8 ns
   * - ``ring_tx_data``, ``ring_tx_frame``
     - ``ring_clk``
     - output 12.8 ns
   * - ``scan_in``, ``scan_out``, every bit but 6, 13, 20, 27 and 34
     - ``clk``
     - 3.2 ns
   * - ``scan_in``, ``scan_out``, bits 6, 13, 20, 27 and 34
     - ``ring_clk``
     - 12.8 ns
   * - ``rst_n``, ``ring_rst_n``
     - none
     - asynchronous, see `Clocks and resets`_
   * - ``scan_en``, ``test_mode``
     - none
     - constant in each mode, see `Scan`_

Every budget counts from the mean arrival of its clock at the block's own registers, not from the clock pin. An input must reach its pin no later than the budget after that arrival and must not change before it. For an output, the budget is the time that the chip's path from the pin to its capturing register may take, setup included, and the output does not change before the block's clock edge at its registers. The chip's registers on these paths should therefore be clocked close to the block's mean arrival (`Layout figures`_), or the chip's timing must account for the difference. The chip needs the scan ports only in shift, so their functional budgets serve only to keep the block's scan paths constrained.

The block was closed with every input driven by a ``sg13g2_buf_4`` and every output loaded with 20 fF, which stands for a wire of about 100 um to the next register (:doc:`constraints`, Drivers and loads). Where the chip's drivers or loads differ, the chip's timing with the block's Liberty views decides.

The hand-off constraints ``spol.sdc`` are ``constraints/spol.sdc``. The file holds both modes and selects one from the environment variable ``SIGNOFF_MODE`` or else ``MODE``, and reads as ``func`` without either. Its third mode, ``flow``, serves the layout alone. The Tcl variable ``clock_tree_built`` must be set to 1 before the file is read, or the clocks stay ideal. The file sources the sign-off command's procedure file ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, which finds the reference register, so it reads only where that command is installed. Elsewhere the chip team must provide a procedure of the same name that returns the clock and a reference pin, or constrain the block's ports from its own chip-level constraints.

SRAM test pins
--------------

Every macro sits behind its wrapper in ``rtl/common`` (``sram_2p_256x32``, ``sram_2p_256x16``, ``sram_1p_256x48``, ``sram_2p_512x32``, ``sram_1p_512x64``), which ties the macro's test and trim inputs as follows. The two-port macros tie the pins of both ports (``A_`` and ``B_``), and the single-port macros those of port A.

.. list-table::
   :header-rows: 1
   :widths: 44 14 42

   * - pins
     - tied to
     - effect
   * - ``A_BIST_EN``, ``B_BIST_EN``
     - 0
     - the functional port drives the array
   * - ``*_BIST_CLK``, ``*_BIST_MEN``, ``*_BIST_WEN``, ``*_BIST_REN``
     - 0
     - the BIST port is idle
   * - ``*_BIST_ADDR``, ``*_BIST_DIN``, ``*_BIST_BM``
     - all 0
     - the BIST port is idle
   * - ``A_BM``, ``B_BM``
     - all 1
     - every bit of a word is written
   * - ``A_DLY``, ``B_DLY``
     - 1
     - as the kit's datasheets require for the two-port macros and recommend for the single-port ones

The memory enable (``A_MEN``, ``B_MEN``) is the registered request gated by ``test_mode``, so every macro is disabled in test. The ties are tie cells inside the block, and none of these pins reaches the block's boundary.

Antenna diodes at the ports
---------------------------

Each level's antenna check sees only the wires of that level, so the flow places diodes where a net crosses a boundary (``flow/block_antennas.tcl``, run from ``flow/groute.tcl``):

- Each partition has a diode (``sg13g2_antennanp``) at every one of its 76 input pins, clocks, resets and scan included, placed in its own rows.
- The top has a diode beside every top gate that a partition output drives. It places none for a partition input, which the partition protects itself.
- After global routing the router's antenna repair adds diodes wherever its own check of the top finds a violation, with a 10% margin on the ratio.

No step places a diode at the block's own pins. The chip's wire to an input pin ends at the gate of the pin's buffer inside the block, and the block's checks saw only the part of that net inside the block. The router's repair placed diodes on three ``scan_in`` nets (`Layout figures`_), and every other input has none. The chip must check the antenna ratio of every net that enters an input pin of the block with its own wire included, on the merged GDS, and add a diode on its side where the rule fails.

Spare cells
-----------

Both levels carry spare cells for later changes by metal alone (:doc:`plan`, Spare cells). They are named ``spare_cNNN_...`` after their cluster, their inputs are tied to ``sg13g2_tielo`` or ``sg13g2_tiehi`` cells of their own cluster and their outputs are open, and the spare flip-flops are clocked by a tie cell. They are part of the netlists ``spol.v`` and ``chan.v`` and of the GDS, so a chip flow must keep them and must not take their open outputs or constant inputs for faults.

Fill and density
----------------

The block carries no metal, Activ or GatPoly fill and no decoupling cells. Its rows are filled with plain ``sg13g2_fill`` cells only (``flow/droute.tcl``), and its GDS holds no fill shapes. The layer density rules are therefore met by fill at chip level, over the block as elsewhere on the die. The sign-off command's DRC check left the density rules out.

Every timing figure of the block was signed off without fill, and the SPEF files hold no fill capacitance. The coupling that chip fill adds over the block was not seen by the block's timing, and the block's smallest setup slack is small (the README's table of results), so the chip's timing must be run on parasitics extracted with the fill in place.

What the chip must do and check
-------------------------------

The block was signed off alone. The following is left to the chip:

- Place the block in R0 with its west edge toward the ADCs and the readout, and route nothing across it.
- Supply ``VDD`` and ``VSS`` on the TopMetal2 straps, and analyse static IR drop with the real bumps, package and grid within the chip's own share (`Static IR drop`_). The block has no decoupling cells and was analysed for static drop only, so decoupling and dynamic drop are the chip's.
- Fill every layer to its density rules, and run the kit's DRC on the merged chip GDS with the density rules included. The kit's 256x48 single-port SRAM places 192 Metal1 pin shapes of its cell ``RM_IHPSG13_1P_BLDRV`` 1 nm off the 5 nm grid, once in each partition, and sign-off left the SRAMs' insides to the kit (``runs/signoff_2.rst``).
- Run LVS of the chip with the block's netlists ``spol.v`` and ``chan.v``, which carry no supply connections. The block's own LVS passed at sign-off.
- Provide the seal ring, pads, ESD protection and the wires from the ADCs and to the readout, none of which the block contains.
- Check antennas on every net into an input pin of the block (`Antenna diodes at the ports`_).
- Time the chip in both modes at the slow and fast corners, with the block's Liberty views or flat with both levels' netlists and SPEF, on parasitics extracted with the chip's fill. The port budgets above are what the block was closed against.
- Supply both clocks with jitter within the block's uncertainty, and generate both resets to the rules under `Clocks and resets`_.
- Connect the 35 scan chains and the scan controls, hold ``scan_en`` and ``test_mode`` at 0 in operation, and write, time and check the capture patterns and any memory test.

Hand-off files
--------------

``make handoff`` builds both levels to GDS and collects the hand-off views under ``build/handoff``, with a ``MANIFEST`` that lists the SHA-256 of every file. The block's files stand under ``spol/``. The partition's files, under ``chan/``, are included for flat timing and for a hierarchical check of the layout, and the block's GDS already contains the four partitions. Each level also has a reference file for each corner (``LEVEL_CORNER.reference.rpt``), which gives the register that its port budgets count from and that register's clock arrival. :doc:`handoff` describes how the abstracts and timing views are written and checked against the layout.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - file
     - content
   * - ``spol/spol.gds``
     - the block's merged layout, top cell ``spol``, with the partitions, SRAMs and standard cells
   * - ``spol/spol.lef``
     - the block's abstract
   * - ``spol/spol_slow.lib``, ``spol_typ.lib``, ``spol_fast.lib``
     - the block's timing view at each corner
   * - ``spol/spol.v``
     - the top's routed netlist, with the partitions as instances of ``chan`` and without fill cells
   * - ``spol/spol.sdc``
     - the top's constraints, both modes
   * - ``spol/spol_slow.spef``, ``spol_typ.spef``, ``spol_fast.spef``
     - the top's parasitics at the three RC scales
   * - ``chan/chan.gds``, ``chan.lef``, ``chan_slow.lib``, ``chan_typ.lib``, ``chan_fast.lib``
     - the partition's layout, abstract and timing views
   * - ``chan/chan.v``, ``chan.sdc``, ``chan_slow.spef``, ``chan_typ.spef``, ``chan_fast.spef``
     - the partition's netlist, constraints and parasitics

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C`` for the standard cells. The fast corner takes the SRAMs at ``fast_1p32V_m55C``, the kit's only fast view of them. The kit's extraction rules have one RC corner, so each level is extracted once and the three SPEF files differ only in their ``*C_UNIT`` line, which scales every capacitance by 1.12 at slow, 1.0 at typical and 0.88 at fast and leaves the resistance as extracted. These scales are those of sign-off and are an estimate of the RC corners, not an extraction at them.

For flat timing the two netlists are read together and linked at ``spol``, the top's SPEF is read at the top and the partition's SPEF once under each of ``u_chan0`` to ``u_chan3``, as ``make flat-timing`` does.

Layout figures
--------------

These figures change when the block is laid out again, and are given here for the layouts of record.

.. list-table::
   :header-rows: 1
   :widths: 42 28 30

   * - figure
     - value
     - source
   * - mean ``clk`` arrival at the top's registers, from the pin
     - 2.06 ns slow, 0.83 ns fast
     - sign-off of spol-route-21
   * - mean ``ring_clk`` arrival at the top's registers, from the pin
     - 1.12 ns slow, 0.50 ns fast
     - sign-off of spol-route-21
   * - static IR drop at 1.20 V, top
     - 0.72 mV (0.06%) of 1.0%
     - sign-off of spol-route-21
   * - static IR drop at 1.20 V, partition
     - 0.63 mV (0.05%) of 2.0%
     - sign-off of chan-route-20
   * - power drawn in the top's IR analysis, partitions included
     - 80.6 mW
     - sign-off of spol-route-21, workload activity
   * - top diodes beside gates driven by a partition
     - 109
     - ``build/spol/6_final.def`` of spol-route-21
   * - diodes of the router's repair at the top
     - 2
     - ``build/spol/6_final.def`` of spol-route-21
   * - input pins more than 100 um from their first buffer (distance along x plus y)
     - 19 ``scan_in`` pins (860 to 1,340 um), ``stokes_ready`` (375 um), ``clk`` (199 um), ``ring_clk`` (140 um), ``adc1_data[7]`` (134 um)
     - ``build/spol/6_final.def`` of spol-route-11, not measured again

The signed-off slacks, flat timing included, stand in the README's table of results.
