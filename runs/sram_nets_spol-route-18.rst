SRAM pin nets of spol-route-18
==============================

Written by ``make sram-nets RUN=spol-route-18`` (scripts/sram_nets.tcl) from the routed top of spol-route-18. A net reaches behind its macro when one of its other terminals stands in the macro's shadow past its middle, seen from the pin edge, so that the net must run round the macro. The ECO pin buffers are the ``sram_pin_*`` buffers that the ECO stage puts beside an SRAM input whose slew is too high.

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
     - 250.9
     - ``B_MEN``
     - 0
     - 0
   * - ``g_band[0].u_accum.u_xyi.u_mem``
     - R270
     - W
     - 376
     - 311.8
     - ``B_DIN[17]``
     - 0
     - 0
   * - ``g_band[0].u_accum.u_xyr.u_mem``
     - R90
     - E
     - 376
     - 369.3
     - ``B_DIN[11]``
     - 0
     - 0
   * - ``g_band[0].u_accum.u_yy.u_mem``
     - R270
     - W
     - 376
     - 257.6
     - ``A_DIN[18]``
     - 0
     - 0
   * - ``g_band[1].u_accum.u_xx.u_mem``
     - R90
     - E
     - 376
     - 803.1
     - ``A_DIN[30]``
     - 0
     - 0
   * - ``g_band[1].u_accum.u_xyi.u_mem``
     - R270
     - W
     - 376
     - 269.1
     - ``A_DIN[5]``
     - 0
     - 0
   * - ``g_band[1].u_accum.u_xyr.u_mem``
     - R90
     - E
     - 376
     - 384.6
     - ``B_DIN[30]``
     - 0
     - 0
   * - ``g_band[1].u_accum.u_yy.u_mem``
     - R270
     - W
     - 376
     - 659.2
     - ``B_DIN[1]``
     - 31
     - 0
   * - ``u_calib.u_leak.u_mem``
     - MX
     - N
     - 348
     - 312.4
     - ``A_DIN[28]``
     - 0
     - 0
