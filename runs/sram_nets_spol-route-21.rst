SRAM pin nets of spol-route-21
==============================

Written by ``make sram-nets RUN=spol-route-21`` (scripts/sram_nets.tcl) from the routed top of spol-route-21. A net reaches behind its macro when one of its other terminals stands in the macro's shadow past its middle, seen from the pin edge, so that the net must run round the macro. The ECO pin buffers are the ``sram_pin_*`` buffers that the ECO stage puts beside an SRAM input whose slew is too high.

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
     - 311.1
     - ``B_WEN``
     - 0
     - 0
   * - ``g_band[0].u_accum.u_xyi.u_mem``
     - R270
     - W
     - 376
     - 483.6
     - ``A_DIN[29]``
     - 0
     - 0
   * - ``g_band[0].u_accum.u_xyr.u_mem``
     - R90
     - E
     - 376
     - 529.4
     - ``B_DIN[0]``
     - 0
     - 0
   * - ``g_band[0].u_accum.u_yy.u_mem``
     - R270
     - W
     - 376
     - 624.5
     - ``B_DIN[0]``
     - 15
     - 0
   * - ``g_band[1].u_accum.u_xx.u_mem``
     - R90
     - E
     - 376
     - 347.7
     - ``B_DIN[14]``
     - 0
     - 0
   * - ``g_band[1].u_accum.u_xyi.u_mem``
     - R270
     - W
     - 376
     - 683.8
     - ``A_DIN[12]``
     - 0
     - 0
   * - ``g_band[1].u_accum.u_xyr.u_mem``
     - R90
     - E
     - 376
     - 378.9
     - ``B_DIN[31]``
     - 0
     - 0
   * - ``g_band[1].u_accum.u_yy.u_mem``
     - R270
     - W
     - 376
     - 1177.3
     - ``A_DIN[13]``
     - 3
     - 0
   * - ``u_calib.u_leak.u_mem``
     - MX
     - N
     - 348
     - 338.5
     - ``A_DIN[26]``
     - 0
     - 0
