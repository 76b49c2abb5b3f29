Top-level control
=================

The top ``spol`` generates the frame timing of all four streams, carries the streams and bins over their bus legs, runs the diode schedule and the integrations, starts each dump and buffers the Stokes words for the readout. These jobs are done by ``adc_port``, ``leg_station``, ``frame_ctrl``, ``stokes_port`` and ``spol_regs``, which ``spol`` connects to the partitions, the correlators, the accumulators, the solve and the top's ``ring_node``. The behaviour at the ports is specified in :doc:`interface`. This document gives the cycle timing behind it.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - function
   * - ``adc_port``
     - input registers of the four streams, ``{valid, data}``
   * - ``leg_station``
     - one register stage of a leg, 18 bits wide
   * - ``frame_ctrl``
     - sample position, ``s_sync``, ``fe_diode_on`` and ``fe_blank``, the spectrum tags, integration and dump sequencing
   * - ``stokes_port``
     - output buffer of eight words with credits for the solve
   * - ``spol_regs``
     - the top registers on the core side of the ring node, and the ``LEAK`` window into ``calib``

Streams and legs
----------------

ADC stream *K* feeds ``u_chanK``. Sub-band 0 is ``u_chan0`` (X, near copy) with ``u_chan1`` (Y, far copy), and sub-band 1 is ``u_chan2`` (X, near) with ``u_chan3`` (Y, far). Every leg has exactly three registers.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - leg
     - first register
     - second register
     - third register
   * - stream, near copy
     - ``u_adc_port``
     - ``u_stream0_station``, ``u_stream2_station``
     - partition input register
   * - stream, far copy
     - ``u_adc_port``
     - near copy's ``feedthrough`` (``ft_s_in`` to ``ft_s_out``)
     - partition input register
   * - bin, near copy
     - ``u_bin0_station1``, ``u_bin2_station1``
     - ``u_bin0_station2``, ``u_bin2_station2``
     - ``u_correlator_input0``, ``u_correlator_input2``
   * - bin, far copy
     - near copy's ``feedthrough`` (``ft_b_in`` to ``ft_b_out``)
     - ``u_bin1_station2``, ``u_bin3_station2``
     - ``u_correlator_input1``, ``u_correlator_input3``

The bin leg starts at the partition's output register. The correlator input registers are ``leg_station`` instances in ``spol``, and ``xcorr`` takes their outputs without a further register, because it selects the spectrum tags in the cycle in which its X input shows ``first``. The ``sync`` bit of every stream leg comes from one register in ``frame_ctrl`` that loads at the same edge as ``adc_port``, so it travels with sample 0 of each frame. The far copies' own feedthrough inputs are tied to 0.

Frame timing
------------

``frame_ctrl`` counts the sample position of the frame in the ``adc_port`` registers. The core reset synchronizer releases after the second edge at which ``rst_n`` is seen high, so the counter first advances at edge 3. It resets to *N* - 14, which makes it wrap to 0 at edge 16, the edge E0 of :doc:`interface`. From then on the position is *n* after edge E(*j*, *n*). The ``sync`` register loads 1 at every E(*j*, 0).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - event, edge at which the register loads
     - *N* = 64
     - *N* = 128
     - *N* = 256
   * - sample 0 and ``sync`` in ``adc_port``
     - E(*j*, 0)
     - E(*j*, 0)
     - E(*j*, 0)
   * - ``s_sync`` in the partition input register
     - E(*j*, 0) + 2
     - E(*j*, 0) + 2
     - E(*j*, 0) + 2
   * - ``b_first`` of spectrum *j* in the partition output register, E(*j*, 0) + *F* + 8
     - E(*j*, 0) + 81
     - E(*j*, 0) + 148
     - E(*j*, 0) + 277
   * - bin 0 of spectrum *j* in the correlator input registers, E(*j*, 0) + *F* + 11
     - E(*j*, 0) + 84
     - E(*j*, 0) + 151
     - E(*j*, 0) + 280

The FFT latency *F* is 73, 140 and 269 cycles (:doc:`partition_datapath`). All four partitions and both correlators see these events at the same edge.

Diode schedule and blanking
---------------------------

``frame_ctrl`` decides the state of frame *j* in the cycle before edge E(*j*, 0) - 1, when the position is *N* - 2, and loads it at that edge into ``fe_diode_on``, ``fe_blank`` and its own frame registers. The front-end outputs therefore hold frame *j*'s state at all *N* edges of the frame.

Frame *j* starts an integration when no integration is running, no dump is pending or running, and ``CTRL.enable`` is 1 in that cycle. The start latches ``DIODE_HALF``, ``BLANK``, ``CYCLES`` and ``THRESHOLD``, so later writes take effect at the next start. A ``DIODE_HALF`` or ``CYCLES`` of 0 is latched as 1, and ``spol_regs`` already stores a ``BLANK`` below 6 as 6.

Inside an integration the frame registers hold the frame's index within its half and the number of the diode cycle. A frame is on when its half is the first of its diode cycle, blanked when its index within the half is below ``BLANK``, and last when it is the final frame of the off half of the final cycle. ``fe_diode_on`` is high for on frames and ``fe_blank`` for blanked frames and for every frame outside an integration. After the last frame the next frames are off and blanked until the next start.

Spectrum tags
-------------

Each spectrum reaches the correlators with three tags: on half, integrated (in an integration and not blanked) and last of the integration. ``frame_ctrl`` pushes frame *j*'s tags into a FIFO at E(*j*, 0), when it loads ``sync``, and pops them when ``u_correlator_input0`` shows ``first``. The FIFO head drives the tag inputs of both ``xcorr`` instances, which latch them with bin 0. The time from push to pop, *F* + 12 cycles, is below 2·*N* for every ``FFT_LEN``, so at most two frames are in flight and the FIFO has two places. The pairing needs no latency constant, and a core reset clears the FIFO together with the partitions.

Integration end and dump
------------------------

Each ``accum`` pulses ``integration_done`` 4 cycles after the last bin of the spectrum tagged last has been in its correlator input register, once that bin's write has reached the accumulator SRAM. ``frame_ctrl`` holds each pulse, and ``dump_start`` loads for one cycle two edges after the later of the two. ``dump_start`` latches ``COUNT0`` and ``COUNT1`` and starts ``calib``, whose ``dump_active`` drives ``STATUS`` [1]. ``calib`` pulses ``dump_done`` when it has read the last bin, 8·*N* + 24 cycles after ``dump_start`` with ``stokes_ready`` held high. The same pulse clears the accumulators' counts and sets their overwrite flags (``dump_clear``), advances ``DUMPS`` and ends the integration in ``frame_ctrl``. ``STATUS`` [0] is high from the start of an integration until ``dump_start``.

``frame_ctrl`` takes ``dump_done`` one edge after it loads and decides frame *j* at E(*j*, 0) - 1, so the next integration starts with the first frame *j* for which ``dump_done`` loaded at E(*j*, 0) - 3 or earlier. With the last frame *L* of the integration, ``dump_done`` loads at E(*L*, 0) + 9·*N* + *F* + 36, and the next integration starts at frame *L* + ceil((9·*N* + *F* + 39) / *N*), which is *L* + 11 for every ``FFT_LEN``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - with ``stokes_ready`` high, from E(*L*, 0)
     - *N* = 64
     - *N* = 128
     - *N* = 256
   * - last bin of spectrum *L* at the correlator input
     - 147
     - 278
     - 535
   * - ``integration_done`` of both accumulators
     - 151
     - 282
     - 539
   * - ``dump_start``
     - 153
     - 284
     - 541
   * - first Stokes word in the output register
     - 186
     - 317
     - 574
   * - ``dump_done``
     - 689
     - 1,332
     - 2,613
   * - first frame of the next integration
     - 704 (*L* + 11)
     - 1,408 (*L* + 11)
     - 2,816 (*L* + 11)
   * - pause between integrations
     - 10 frames, 640 cycles
     - 10 frames, 1,280 cycles
     - 10 frames, 2,560 cycles
   * - margin of ``dump_done`` before the frame boundary
     - 12 cycles
     - 73 cycles
     - 200 cycles

The pause counts the frames between the last frame of one integration and the first frame of the next, during which ``fe_diode_on`` is low and ``fe_blank`` high. The margin is the slack at the boundary, so a longer solve or accumulator pipeline adds a frame to the pause first at *N* = 64. Backpressure on ``stokes_ready`` delays ``dump_done`` and with it the next start by whole frames. A core reset abandons the integration and any dump.

Output buffer
-------------

``stokes_port`` holds up to eight words: the output register, which drives ``stokes_valid`` and ``stokes_data``, and seven stored words behind it. A word moves into the output register when it is empty or transferred in the same cycle, from the store if the store holds words and otherwise straight from ``calib``. A word that arrives while the output register stays full is stored, so no word is lost or repeated under any pattern of ``stokes_ready``, and the words leave in the order of the bins.

``calib`` issues a bin only in a cycle in which ``credit`` is 1, and at most one bin every four cycles. ``stokes_port`` counts a reservation for every issued bin until its word arrives, and ``credit`` is 1 while the stored words, the output register and the reservations add up to fewer than eight. The count is taken from registers, so an issue in cycle *t* is counted from cycle *t* + 1.

The depth follows from the solve's latency. ``word_valid`` comes 27 cycles after ``issue``, so a bin holds a place from the cycle after its issue until its word leaves the output register, 28 cycles with ``stokes_ready`` high. Six earlier bins, issued 4 to 24 cycles before, still hold places at every issue cycle, and the last two places let the solve issue at every slot. A dump then offers one word every four cycles (two slots more between the sub-bands), and a smaller buffer would stretch it.

Registers
---------

``spol_regs`` answers a register access one cycle after ``req_valid`` with a registered ``resp_valid``. A ``LEAK`` access goes to ``calib`` in the cycle of ``req_valid``, with the address and data that the ring node holds stable, and its answer is registered on its way to the ring node. A refused ``LEAK`` access advances ``STATUS`` [15:8], and a ``LEAK`` read loads ``LEAK_HI`` with bits [63:32] of the word. The overflow bits of ``STATUS`` are set by the accumulators' overflow pulses and held in ``spol_regs``, so a write clears them although the sums stay saturated. The ``MISMATCH`` counters count the correlators' mismatch pulses. A clearing write in the cycle of an event wins, as :doc:`interface` states.

The ring passes the top's node, ``u_chan0``, ``u_chan1``, ``u_chan3`` and ``u_chan2`` and then one more ``ring_clk`` register in ``spol``, which drives ``ring_tx_data`` and ``ring_tx_frame`` and clears on the ring reset. It adds one ``ring_clk`` cycle to every packet's way round the ring.

Verification
------------

The unit benches in ``tests/unit/topctl`` check ``frame_ctrl`` at every edge against a frame-by-frame reference (``sync``, front-end outputs, tags, ``dump_start``, the start rule, latched settings, enable cleared in an integration and a core reset in an integration) at tag latencies from 40 cycles to 2·*N* - 2, ``stokes_port`` with random, bursty and long gaps in ``stokes_ready`` and its throughput at the depth above, and ``spol_regs`` against the register map. The smoke run of ``spol`` at each ``FFT_LEN`` loads the coefficients and leakage terms through the ring, starts the partitions, runs one integration of ``DIODE_HALF`` 8 and ``CYCLES`` 1 with its dump, and reports the leg latencies and the figures in the tables above.
