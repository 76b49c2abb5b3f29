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

Each SRAM wrapper registers the request, clocks the macro one edge later and captures the read data at the macro pins on the following edge. At the slow corner the read data leaves 6.56 ns after the macro clock, so with the 5% derate, the capture flop's setup and the clock uncertainty only about 0.3 ns of the cycle remain. The macro clock pins are therefore placed on an early branch of the tree, about 0.5 ns ahead of the surrounding registers, which also covers the macros' hold requirement of about 1.0 ns on address and data at the slow corner. Every macro gets its own clock gate, shared by its request and capture registers.

Bus legs
--------

Every stream leg and every bin leg takes exactly three cycles for all four instances (:doc:`interface`, Bus legs). The far copies' legs pass through the near copy's ``feedthrough`` registers, which every copy carries because the four partitions are one master. About 36 input bits and 36 return bits reach each far copy this way, so no top-level wire crosses a partition.

Floorplan
---------

The outline is a 1.6:1 rectangle, long east to west, of at most 7.0 mm² (3,346 um by 2,091 um). The top region is a full-height strip on the west edge. Its north block holds sub-band 0's four accumulator SRAMs and its south block sub-band 1's, each as two facing pairs of rotated macros: the west macro R90 with its pins east, a 60 um channel, and the east macro R270 with its pins west. Rotation is needed because nine SRAMs 220 um high and pinned on one long side cannot be stacked with pin channels in the strip's height. The hub between the two blocks holds the west-edge pins and their registers, ``frame_ctrl``, both correlators, ``calib`` with the unrotated leakage SRAM, ``stokes_port``, the top's ring node and the leg stations beside the partitions. At ``FFT_LEN`` 128 the strip is 1,182 um wide, which makes the partitions 1,009 um by 1,002 um and the die 3,296 um by 2,060 um (6.79 mm²).

The four partitions form a 2 by 2 array east of the strip, sub-band 0 in the north row and sub-band 1 in the south row, X in the near column and Y in the far column. The south row is mirrored so that every partition's port end faces the channel between the rows and the hub. The channels between partitions are 40 um wide, the most allowed, because the top's global routing failed at 20 um. They hold no rows. No SRAM faces a channel. Inside a partition the four SRAMs form two facing pairs stacked at the face away from the centre channel, so the feedthrough runs through logic rows at the port end.

Partition utilization is the area of placed standard cells (fill and decap aside) over the core area less the SRAM outlines and their halos, and must read 62% on the final routed database.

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

The kit's extraction rules have one RC corner. As in sign-off, the slow corner is timed with 1.12 times the extracted capacitance and the fast corner with 0.88 times, in the flow's last stages, in the partition's timing views and in flat timing. Detailed routing lengthens a few nets beyond the global route, mostly around the SRAMs, so an ECO stage (``flow/eco.tcl``) repairs the routed database on extracted wires and reroutes only the nets it changed. The top repairs to a setup margin of 0.3 ns before detailed routing and the partition to 0.0 ns, and both to a hold margin of 0.1 ns.

Test
----

Full scan with separate chains for each clock domain, at most about 800 flip-flops a chain, and no chain ending on a synchronizer's first stage. Each partition has six ``clk`` chains and one ``ring_clk`` chain, and so has the top, which brings all 35 chains to its north-edge scan ports. Flip-flops are swapped to scan cells after the floorplan and stitched by location after global placement. Clock gates are ``sg13g2_slgcp_1`` behind ``clock_gate``, opened in shift by ``scan_en``.
