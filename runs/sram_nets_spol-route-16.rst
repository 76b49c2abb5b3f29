SRAM pin nets of spol-route-16
==============================

Written by ``make sram-nets RUN=spol-route-16`` (scripts/sram_nets.tcl) from the routed top of spol-route-16. A net reaches behind its macro when one of its other terminals stands in the macro's shadow past its middle, seen from the pin edge, so that the net must run round the macro. The ECO pin buffers are the ``sram_pin_*`` buffers that the ECO stage puts beside an SRAM input whose slew is too high.

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - pin edge
     - nets
     - longest net, um
     - at pin
     - nets reaching behind the macro
     - ECO pin buffers
   * - ``g_band[0].u_accum.u_xx.u_mem``
     - R90
     - E
     - 376
     - 227.8
     - ``B_DIN[4]``
     - 0
     - 0
   * - ``g_band[0].u_accum.u_xyi.u_mem``
     - R270
     - W
     - 376
     - 580.3
     - ``A_DIN[27]``
     - 0
     - 0
   * - ``g_band[0].u_accum.u_xyr.u_mem``
     - R90
     - E
     - 376
     - 206.3
     - ``B_DIN[2]``
     - 0
     - 0
   * - ``g_band[0].u_accum.u_yy.u_mem``
     - R270
     - W
     - 376
     - 604.0
     - ``B_DIN[1]``
     - 4
     - 0
   * - ``g_band[1].u_accum.u_xx.u_mem``
     - R90
     - E
     - 376
     - 217.6
     - ``B_DIN[31]``
     - 0
     - 0
   * - ``g_band[1].u_accum.u_xyi.u_mem``
     - R270
     - W
     - 376
     - 170.6
     - ``B_DIN[16]``
     - 0
     - 0
   * - ``g_band[1].u_accum.u_xyr.u_mem``
     - R90
     - E
     - 376
     - 446.2
     - ``B_DIN[29]``
     - 0
     - 0
   * - ``g_band[1].u_accum.u_yy.u_mem``
     - R270
     - W
     - 376
     - 634.9
     - ``B_DIN[3]``
     - 20
     - 0
   * - ``u_calib.u_leak.u_mem``
     - R0
     - S
     - 348
     - 1220.7
     - ``A_ADDR[3]``
     - 4
     - 0
