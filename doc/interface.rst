Interface specification
=======================

Amorgos-SPOL takes four complex sample streams from the receiver's ADCs, channelizes each into ``FFT_LEN`` frequency bins, correlates the two polarizations of each sub-band, integrates the products in diode-on and diode-off halves and, at the end of every integration, sends one calibrated Stokes word per bin to the readout. This document specifies everything that can be seen at the ports and registers of the top level ``spol`` and of the partition ``chan``. The arithmetic of the datapath is given in :doc:`partition_datapath`, :doc:`fft` and :doc:`calibration`.

``FFT_LEN`` (written *N* below) is a parameter of ``chan`` and takes the values 64, 128 or 256. It is the same for all four partitions and is fixed at synthesis. A frame is *N* consecutive samples of a stream, and a spectrum is *N* bins.

Top-level ports
---------------

All ports except the ring and scan ports are synchronous to ``clk``. Budgets are given for the functional mode and count from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 12 54

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 8.0 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``adc0_data`` .. ``adc3_data``
     - in
     - 16
     - ``clk``
     - I in [15:8], Q in [7:0], two's complement; input delay 2.8 ns
   * - ``adc0_valid`` .. ``adc3_valid``
     - in
     - 1
     - ``clk``
     - sample present; input delay 2.8 ns
   * - ``stokes_data``
     - out
     - 64
     - ``clk``
     - {I, Q, U, V}, 16 bits each, I in [63:48]; output delay 3.6 ns
   * - ``stokes_valid``
     - out
     - 1
     - ``clk``
     - a word is offered; output delay 3.6 ns
   * - ``stokes_ready``
     - in
     - 1
     - ``clk``
     - the readout accepts a word; input delay 3.6 ns
   * - ``fe_diode_on``
     - out
     - 1
     - ``clk``
     - noise diode drive; output delay 4.4 ns
   * - ``fe_blank``
     - out
     - 1
     - ``clk``
     - the current frame is not integrated; output delay 4.4 ns
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 32.0 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ring_rx_data``, ``ring_rx_frame``
     - in
     - 8, 1
     - ``ring_clk``
     - ring input; input delay 12.8 ns
   * - ``ring_tx_data``, ``ring_tx_frame``
     - out
     - 8, 1
     - ``ring_clk``
     - ring output; output delay 12.8 ns
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     -
     - scan test mode, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 35
     -
     - scan chains: [5:0] top ``clk`` chains, [6] top ``ring_clk`` chain, then seven chains of each partition: [13:7] ``u_chan0``, [20:14] ``u_chan1``, [27:21] ``u_chan2``, [34:28] ``u_chan3``

The stream and bin ports of the partition are described under `Partition ports`_.

Streams and frames
------------------

Frame timing
~~~~~~~~~~~~

Stream *K* enters on ``adcK_data`` and ``adcK_valid`` and is channelized by ``u_chanK``: streams 0 and 1 are the X and Y polarizations of sub-band 0, streams 2 and 3 those of sub-band 1. The top numbers the input frames 0, 1, 2 and so on from core reset. Sample *n* of frame *j* (0 <= *n* < *N*) of every stream is the value on ``adcK_data`` and ``adcK_valid`` at the rising edge E(*j*, *n*) = E0 + *j*·*N* + *n*, where E0 is the 16th rising edge of ``clk`` at which ``rst_n`` is seen high (the first such edge counts as 1). Frames follow each other without a gap, and the four streams share the same frame boundaries. There is no frame input: the design generates the frame timing itself, and the front end aligns to it through ``fe_diode_on`` and ``fe_blank``.

A sample with ``adcK_valid`` low is missing. Frames still advance on every clock edge, so a missing sample never shifts later samples to other filter branches. Every spectrum whose four-frame filter window contains a missing sample is discarded whole (see `Spectrum validity`_).

Spectra
~~~~~~~

Spectrum *k* of a stream is formed from input frames *k*-3 to *k* (:doc:`partition_datapath`). Its bins leave the partition in bit-reversed order: the bin at output position *a* (0 <= *a* < *N*) is frequency bin *f* = bitrev(*a*), reversed over log2(*N*) bits. The accumulators are addressed by the output position *a*, and the Stokes words are read back in natural frequency order.

Spectrum validity
~~~~~~~~~~~~~~~~~

A frame is good for a partition when all its *N* samples are present and the partition was running from the frame's first sample. Spectrum *k* is valid when frames *k*-3, *k*-2, *k*-1 and *k* are all good. A partition presents each spectrum with ``b_valid`` either high on all *N* bins or low on all of them. ``b_first`` is high on output position 0 of every spectrum period, valid or not, so the output frame timing never stops.

After a core reset and after every start, a partition therefore holds ``b_valid`` low for its first three frames plus the pipeline latency. A missing sample in frame *k* makes spectra *k* to *k*+3 invalid.

Run and stop
~~~~~~~~~~~~

A partition runs when its ``CTRL.run`` bit is 1. A change of ``CTRL.run`` takes effect at the next frame boundary at the partition input, so the first frame that a start admits and the first frame that a stop excludes are whole frames. After a stop, the spectra already in the pipeline (those of frames before the stop) leave normally, with ``b_valid`` as their frames give it, and then ``b_valid`` stays low. The effective state is readable as ``STATUS.running``. A stopped partition gates the clock of its filter and FFT once its pipeline has drained, and its legs and feedthrough keep running.

Bus legs
~~~~~~~~

Every stream and bin leg takes exactly three clock cycles for every instance. A stream leg runs from the ``adc`` pins to the partition input register: the ``adc_port`` register, a middle station (a top ``leg_station`` for the near copy, the near copy's ``feedthrough`` register for the far copy) and the partition input register. A bin leg runs from the partition output register to the correlator input register: a first station (a top ``leg_station`` for the near copy, the near copy's ``feedthrough`` for the far copy), a second ``leg_station`` and the correlator input register. All four partitions therefore see the frame boundary on the same cycle, and the two partitions of a sub-band deliver bin *a* of spectrum *k* to the correlator on the same cycle.

Diode schedule and integration
------------------------------

An integration consists of ``CYCLES`` diode cycles. Each diode cycle is ``DIODE_HALF`` frames with the diode on followed by ``DIODE_HALF`` frames with the diode off, so an integration that starts at input frame *s* covers frames *s* to *s* + 2·``DIODE_HALF``·``CYCLES`` - 1. Frame *q* of an integration (*q* counted from 0 at *s*) belongs to the on half when (*q* mod 2·``DIODE_HALF``) < ``DIODE_HALF`` and to the off half otherwise.

The first *B* spectra of every half are blanked, where *B* is ``BLANK`` but at least 6. A half switch at frame *q* puts both diode states into the filter windows of spectra *q* to *q*+2, and the noise diode settles within three frames, so a front-end delay of up to three frames adds spectra *q*+3 to *q*+5. Six blanked spectra are therefore the least that keep every integrated spectrum clean. A spectrum that is not blanked is integrated into its half for a sub-band when both partitions of that sub-band present it as valid. Because blanking always covers the first six spectra of an integration, an integrated spectrum never contains samples from before the integration's first frame. With ``DIODE_HALF`` at 6 or less every spectrum of a half is blanked, so an integration then integrates nothing, its counts stay 0 and every bin of its dump is invalid.

``fe_diode_on`` is high for the frames of on halves and low otherwise, including between integrations. ``fe_blank`` is high for every frame whose spectrum is not integrated because it is blanked or because no integration is running. Both are registered outputs that load the values of frame *j* at the edge before E(*j*, 0), so that they are stable at all *N* edges E(*j*, *n*) of that frame.

Integrations are enabled by ``CTRL.enable``. While it is 1, an integration starts at the first frame boundary at which no integration or dump is in progress. Clearing it lets a running integration finish with its dump and starts no new one. Each integration ends with a dump.

Frame counts and accumulation
-----------------------------

For each sub-band and half the top keeps a count of the spectra integrated, *n*\ :sub:`on` and *n*\ :sub:`off` (16 bits). A count advances only when a whole spectrum has been accumulated. The first spectrum that a half receives after a core reset or after a dump overwrites the stored sums instead of adding to them, so no clearing pass is needed. A half that received no spectrum keeps stale sums, which the solve never uses because its count is 0.

Each half holds, per bin, XX = \|X\|², YY = \|Y\|², Re XY and Im XY of X·conj(Y), summed over the integrated spectra, where X is the near copy's bin (polarization X) and Y the far copy's. XX and YY are unsigned 32-bit, Re XY and Im XY signed 32-bit. A sum that would pass its range is held at the limit and sets the sub-band's sticky overflow bit in ``STATUS``. A bin product is at most 32,768 in magnitude, so no sum can saturate while a half receives at most 65,535 spectra. A count stops at 65,535 without setting the overflow bit, and the solve then uses the stopped count with sums that may have saturated. The longest safe integration is therefore ``DIODE_HALF``·``CYCLES`` <= 65,535, which at 8 ns a cycle is 65,535·*N*·8 ns per half (34 ms at *N* = 64, 67 ms at 128 and 134 ms at 256).

The correlator of each sub-band counts every cycle in which the ``b_valid`` or ``b_first`` of its two partitions differ (``MISMATCH0``, ``MISMATCH1``). With both partitions of a sub-band running on complete streams the count stays at 0. It grows by *N* for every spectrum that only one of them presents as valid, for example while one is stopped or after a missing sample in one stream, and such spectra are not integrated.

Dump and solve
--------------

A dump begins once the last spectrum of an integration has been accumulated. The solve then reads every bin of both sub-bands in the order sub-band 0 bins *f* = 0 to *N*-1, then sub-band 1 bins *f* = 0 to *N*-1, at one bin every four cycles, and offers one Stokes word per bin on the output port in the same order. Each sub-band's bins are preceded by one slot of four cycles in which the threshold is scaled by the sub-band's counts, so with ``stokes_ready`` held high the words of a dump leave four cycles apart, except for eight cycles between the last word of sub-band 0 and the first of sub-band 1. The formulas, formats and the threshold test are in :doc:`calibration`. A bin that cannot be calibrated is sent as the invalid word, in which I, Q, U and V are all 16'h8000. Every bin of a sub-band whose *n*\ :sub:`on` or *n*\ :sub:`off` is 0 is invalid.

The output port is a valid and ready interface. A word is transferred at a rising edge at which ``stokes_valid`` and ``stokes_ready`` are both high. While ``stokes_valid`` is high, ``stokes_data`` holds its value until the transfer. The solve issues a bin only when the output buffer has room for every bin in flight, so ``stokes_ready`` can be held low for any time without loss, and the dump then lasts longer. Each dump sends exactly 2·*N* words.

Spectra that arrive during a dump are not integrated. The next integration starts at the first frame boundary after the solve has read the last bin, so an integration never adds into a bin that has not been read. With ``stokes_ready`` held high the pause between integrations is 8·*N* cycles for the reads, plus the pipeline latency from the input to the accumulators and the wait for the frame boundary. After the dump both halves of both sub-bands are marked for overwrite and all four counts restart at 0.

Register ring
-------------

Physical layer
~~~~~~~~~~~~~~

The ring carries bytes on ``ring_rx_data`` with ``ring_rx_frame``, one byte per rising edge of ``ring_clk``. ``ring_rx_frame`` is high for every byte of a packet, a packet is eight bytes sent on consecutive edges, and ``ring_rx_frame`` is low for at least one edge between packets. A node takes a packet only if ``ring_rx_frame`` was low at the edge before its first byte, so a packet that is already in progress when a node leaves reset is ignored whole.

The ring passes through five nodes in this order: the top (hop 0), ``u_chan0`` (hop 1), ``u_chan1`` (hop 2), ``u_chan3`` (hop 3) and ``u_chan2`` (hop 4), and then leaves the top on ``ring_tx_data`` and ``ring_tx_frame``. A node that forwards a packet delays it by two ``ring_clk`` cycles and keeps its bytes consecutive. Packets of other lengths and packets that reach a node while it sends its own response are outside the protocol, and :doc:`ring` gives what the node does with them.

Packets
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - byte
     - content
   * - 0
     - [7] response (0 in a request), [6:0] hop count
   * - 1
     - [7] write (1) or read (0), [6:3] 0, [2:0] status (0 in a request)
   * - 2, 3
     - register address [15:8], [7:0]
   * - 4 to 7
     - data [31:24], [23:16], [15:8], [7:0]

A node that receives a request with a hop count above 0 forwards it with the hop count reduced by 1. A node that receives a request with a hop count of 0 consumes it, performs it and sends a response of eight bytes in its place. Responses are forwarded unchanged. A request whose hop count exceeds the last node returns with the hop count reduced by 5 and status 0.

The response has byte 0 equal to 8'h80, byte 1 with the request's write bit and the status, bytes 2 and 3 with the request's address, and bytes 4 to 7 with the read data for a completed read and with the request's data bytes otherwise.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - status
     - name
     - meaning
   * - 0
     - none
     - no node consumed the request
   * - 1
     - done
     - the read or write was performed
   * - 2
     - busy
     - the node was still completing its previous transfer, and nothing was done
   * - 3
     - reset
     - the core side of the node was in reset, and nothing was done, or the write was performed whole before the reset reached it
   * - 4
     - refused
     - the register refused the access at this time (see `Contention rules`_), and nothing was done

A node sends its response only after the core side has completed or refused the access, so the response to a write means that the write has taken effect. The ring master keeps one request in flight: it sends the next request only after the response to the previous one has left ``ring_tx``. Unmapped addresses read as 0 and ignore writes, with status done.

Crossing into the core
~~~~~~~~~~~~~~~~~~~~~~

The node's ring side holds the command, address and write data stable in registers that no reset clears, and raises a request that the core side takes through a two-stage synchronizer. The core side performs the access, holds the read data in registers that no reset clears, and raises an acknowledge that returns through a two-stage synchronizer. The ring side then sends its response, lowers the request and waits until the acknowledge has fallen before it takes another request. A request consumed while the previous handshake has not returned to idle is answered busy.

Register maps
-------------

All registers are 32 bits wide. Bits not listed read as 0 and ignore writes. A write to a read-only register is ignored and answered done. Reset values apply after a core reset. A ring reset changes no register.

Top registers (hop 0)
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 16 12 58

   * - address
     - name
     - reset
     - fields
   * - 16'h0000
     - ``ID``
     - 
     - read only: [31:16] 16'h5350, [15:0] *N*
   * - 16'h0001
     - ``CTRL``
     - 0
     - [0] ``enable``: run integrations back to back
   * - 16'h0002
     - ``DIODE_HALF``
     - 16
     - [15:0] frames per diode half; 0 acts as 1
   * - 16'h0003
     - ``BLANK``
     - 6
     - [7:0] spectra blanked at the start of each half; values below 6 are stored as 6
   * - 16'h0004
     - ``CYCLES``
     - 1
     - [15:0] diode cycles per integration; 0 acts as 1
   * - 16'h0005
     - ``THRESHOLD``
     - 0
     - [31:0] unsigned threshold on the mean on-minus-off XX and YY (:doc:`calibration`)
   * - 16'h0006
     - ``STATUS``
     - 0
     - read: [0] integration running (from the first frame of an integration until its dump begins), [1] dump in progress, [2] overflow sub-band 0, [3] overflow sub-band 1, [15:8] refused accesses (saturating). A write of any value clears [3:2] and [15:8]
   * - 16'h0007
     - ``MISMATCH0``
     - 0
     - [31:0] cycles in which the valid or first of ``u_chan0`` and ``u_chan1`` differed (saturating); a write clears it
   * - 16'h0008
     - ``MISMATCH1``
     - 0
     - the same for ``u_chan2`` and ``u_chan3``
   * - 16'h0009
     - ``COUNT0``
     - 0
     - read only: [31:16] *n*\ :sub:`on`, [15:0] *n*\ :sub:`off` of sub-band 0 in the last dump
   * - 16'h000A
     - ``COUNT1``
     - 0
     - the same for sub-band 1
   * - 16'h000B
     - ``DUMPS``
     - 0
     - read only: [15:0] dumps completed since reset, wrapping
   * - 16'h000C
     - ``LEAK_HI``
     - 0
     - [31:0] staging for the upper half of a leakage word; reads the upper half latched by the last ``LEAK`` read
   * - 16'h1000 + *i*
     - ``LEAK[i]``
     - memory
     - *i* = 0 to 511, *i* = 256·sub-band + *f*. A write stores {``LEAK_HI``, data} as word *i*; a read returns bits [31:0] of word *i* and latches bits [63:32] into ``LEAK_HI``. Refused during a dump

Partition registers (hops 1 to 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 16 12 58

   * - address
     - name
     - reset
     - fields
   * - 16'h0000
     - ``ID``
     - 
     - read only: [31:16] 16'h4348, [15:0] *N*
   * - 16'h0001
     - ``CTRL``
     - 0
     - [0] ``run``, [6:4] ``shift``: requantizer shift (:doc:`partition_datapath`)
   * - 16'h0002
     - ``STATUS``
     - 0
     - read: [0] ``running`` (effective state), [15:8] refused accesses (saturating), [23:16] damaged frames, frames with a missing sample while running (saturating). A write of any value clears [23:8]
   * - 16'h0003
     - ``COEF_HI``
     - 0
     - [15:0] staging for bits [47:32] of a coefficient word; reads the bits latched by the last ``COEF`` read
   * - 16'h0100 + *p*
     - ``COEF[p]``
     - memory
     - *p* = 0 to 255, filter branch *p*. A write stores {``COEF_HI``\ [15:0], data} as word *p*; a read returns bits [31:0] of word *p* and latches bits [47:32] into ``COEF_HI``. Refused while ``running`` is 1

The coefficient and leakage memories are not cleared by any reset.

Contention rules
----------------

- The filter reads the single-port coefficient memory on every cycle while the partition runs, so a ``COEF`` access while ``STATUS.running`` is 1 is refused with status 4 and counted. It is accepted from the cycle after the frame boundary at which a stop takes effect.
- The solve reads the single-port leakage memory during a dump, so a ``LEAK`` access while ``STATUS`` [1] is 1 is refused and counted. An access accepted just before a dump begins completes before the solve's first read.
- A write to ``CTRL``, ``DIODE_HALF``, ``BLANK``, ``CYCLES`` or ``THRESHOLD`` of the top during an integration or dump takes effect at the start of the next integration, which latches them. A ``CTRL.shift`` write to a partition takes effect at its next frame boundary.
- A write to ``STATUS`` or a ``MISMATCH`` register in the same cycle as an event that would update it is applied after the update, so the event is lost from the count.
- A dump and the next integration never overlap, and backpressure on ``stokes_ready`` only delays them.

Resets
------

``rst_n`` resets the core domain of the top and of all four partitions, whose ``rst_n`` pins the top drives from its own. ``ring_rst_n`` resets the ring domain of every node. Both assert asynchronously and release through a reset synchronizer in each level, and each is also synchronized into the other domain. Both clocks must run while either reset is asserted, and ``ring_clk`` may stop between packets while neither reset is asserted. At power-up both resets must be asserted together, since a ring side that was never reset could present an arbitrary request to the core.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - reset
     - minimum length
     - effect
   * - ``rst_n``
     - 128 ns (16 ``clk`` cycles, 4 ``ring_clk`` cycles)
     - All core registers take their reset values, the partitions stop, the integration and any dump are abandoned, ``stokes_valid``, ``fe_diode_on`` are 0 and ``fe_blank`` is 1. The memories keep their contents. The ring keeps forwarding packets, and every node answers a request with status reset while its core side is in reset and for up to 4 ``ring_clk`` cycles after ``rst_n`` rises, counted to the edge after the request's first byte.
   * - ``ring_rst_n``
     - 256 ns (8 ``ring_clk`` cycles)
     - All ring registers clear, packets in the ring are lost, and ``ring_tx_frame`` is 0. The core keeps running: streams, integration, dumps and registers are unaffected. A write that had reached the core side before the reset is performed whole, and one that had not is not performed. The ring master must wait 4 ``ring_clk`` cycles after ``ring_rst_n`` rises before it starts a packet. A packet whose first byte is registered on one of the first three ``ring_clk`` edges after the rise is ignored whole, and one registered on the fourth is either ignored whole or taken.

No port accepts a transfer while the logic behind it is in reset. While ``rst_n`` is low, the ``adc`` samples are ignored, ``stokes_ready`` is ignored and no word is offered. The first frame after a core reset starts at E0, 16 edges after the release, and the first ``stokes_ready`` that matters is that of the first word of the first dump.

Outputs between transfers
-------------------------

In the functional mode every output except ``scan_out`` has a defined value in every cycle, also while it carries nothing.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - port
     - value while it carries nothing
   * - ``stokes_data``
     - 0 in a core reset. While ``stokes_valid`` is low it holds the word of the last transfer since the last core reset, or 0 if there was none.
   * - ``stokes_valid``
     - 0 in a core reset and while the output buffer holds no word of a dump. The last words of a dump can still be offered after ``STATUS`` [1] has fallen.
   * - ``fe_diode_on``, ``fe_blank``
     - 0 and 1 in a core reset, from its release to the edge before E(0, 0), and in every frame outside an integration
   * - ``ring_tx_data``
     - 0 in a ring reset and until the first byte after it. While ``ring_tx_frame`` is low it holds the last byte sent with ``ring_tx_frame`` high.
   * - ``ring_tx_frame``
     - 0 in a ring reset and between packets
   * - ``scan_out``
     - free. Each chain output carries its last flip-flop, whose value the function does not fix.

Modes
-----

In the functional mode ``scan_en`` and ``test_mode`` are 0. In the shift mode both are 1, both clocks run at 40 ns, every SRAM is disabled, every clock gate is open and the reset synchronizers pass their reset pins straight through. The chains are listed in `Top-level ports`_. Each chain holds flip-flops of one clock domain only.

Partition ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 12 56

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1
     -
     - core clock and reset, from the top's pins
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     -
     - ring clock and reset, from the top's pins
   * - ``s_data``, ``s_valid``, ``s_sync``
     - in
     - 16, 1, 1
     - ``clk``
     - stream: sample, present, sample 0 of a frame
   * - ``b_data``, ``b_valid``, ``b_first``
     - out
     - 16, 1, 1
     - ``clk``
     - bins: I in [15:8], Q in [7:0], valid, output position 0
   * - ``ft_s_in``, ``ft_s_out``
     - in, out
     - 18
     - ``clk``
     - far copy's stream {sync, valid, data}, one register from west to east
   * - ``ft_b_in``, ``ft_b_out``
     - in, out
     - 18
     - ``clk``
     - far copy's bins {first, valid, data}, one register from east to west
   * - ``ring_rx_data``, ``ring_rx_frame``
     - in
     - 8, 1
     - ``ring_clk``
     - ring from the previous node
   * - ``ring_tx_data``, ``ring_tx_frame``
     - out
     - 8, 1
     - ``ring_clk``
     - ring to the next node
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 7
     -
     - [5:0] ``clk`` chains, [6] the ``ring_clk`` chain

Every partition input other than clocks, resets, ``scan_en``, ``test_mode`` and ``scan_in`` goes straight into a register, and every output leaves a register. ``b_data``, ``b_valid``, ``b_first``, ``ft_s_out`` and ``ft_b_out`` are 0 in a core reset and until the second ``clk`` edge after ``rst_n`` rises. Bin 0 of spectrum *k* leaves the partition a fixed number of cycles after the ``s_sync`` of frame *k* entered it, given in :doc:`partition_datapath`. The partition's port budgets are in :doc:`constraints`.
