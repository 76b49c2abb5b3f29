FFT
===

The partition's FFT transforms frames of *N* = ``FFT_LEN`` complex samples at one sample per cycle, with no gap between frames. It is a radix-2\ :sup:`2` single-path delay feedback pipeline with decimation in frequency. Samples and bins are 12-bit two's complement complex values, and the bins of a frame leave in bit-reversed order. The longest delay, *N*/2 complex words, is held in a two-port 256x32 memory, and every shorter delay is a chain of flip-flops.

Structure
---------

A radix-2\ :sup:`2` stage of local length *L* contains two butterflies and a twiddle multiplier:

- ``fft_bf2i``, the first butterfly, with a feedback delay of *L*/2 words.
- ``fft_bf2ii``, the second butterfly, with a feedback delay of *L*/4 words. It multiplies the last quarter of each block by -j before the butterfly.
- ``fft_twiddle``, the complex multiplier between this stage and the next. A stage with *L* = 4 has none, because all its twiddle factors are 1.

The stages follow each other with *L* = *N*, *N*/4, *N*/16 and so on. When log2(*N*) is odd, a radix-2 stage with a delay of one word closes the pipeline. It is built from ``fft_bf2ii`` without the -j rotation. ``fft_delay`` is the flip-flop delay, and ``fft_sram_delay`` holds the first stage's *N*/2 words in ``sram_2p_256x32``.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - *N*
     - delays in pipeline order (words), twiddle multipliers marked W
   * - 64
     - 32 (memory), 16, W, 8, 4, W, 2, 1
   * - 128
     - 64 (memory), 32, W, 16, 8, W, 4, 2, W, 1
   * - 256
     - 128 (memory), 64, W, 32, 16, W, 8, 4, W, 2, 1

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - ungated core clock, for the memory wrapper
   * - ``dp_clk``
     - in
     - 1
     - gated datapath clock, in phase with ``clk``
   * - ``rst_n``
     - in
     - 1
     - asynchronous reset, active low
   * - ``test_mode``
     - in
     - 1
     - blocks every memory access
   * - ``scan_en``
     - in
     - 1
     - opens the memory wrapper's clock gate
   * - ``mem_run``
     - in
     - 1
     - the delay memory is read and written in this cycle
   * - ``in_first``
     - in
     - 1
     - ``in_data`` holds sample 0 of a frame
   * - ``in_data``
     - in
     - 24
     - sample, real part in [23:12], imaginary part in [11:0]
   * - ``out_data``
     - out
     - 24
     - bin, real part in [23:12], imaginary part in [11:0]

``in_first`` and ``in_data`` are expected straight from registers. ``out_data`` leaves a register.

Arithmetic
----------

Let a block of one stage be the samples x[0] to x[*L*-1]. Every operation acts on the real and imaginary parts separately, and s(v) = sat(floor((v + 1) / 2)) halves a value, rounding halves towards plus infinity, and saturates it to the 12-bit range -2048 to 2047.

1. First butterfly, at full width (13 bits), for 0 <= i < *L*/2:
   a[i] = x[i] + x[i + *L*/2] and a[i + *L*/2] = x[i] - x[i + *L*/2].
2. Rotation: a[i] is replaced by -j·a[i] (real and imaginary parts swapped, then the new imaginary part negated) for 3\ *L*/4 <= i < *L*. It is exact.
3. Second butterfly, for h = 0 and h = *L*/2 and 0 <= i < *L*/4:
   b[h + i] = s(a[h + i] + a[h + i + *L*/4]) and b[h + i + *L*/4] = s(a[h + i] - a[h + i + *L*/4]).
4. Twiddle, if *L* > 4: position m = (*L*/2)·k\ :sub:`1` + (*L*/4)·k\ :sub:`2` + n\ :sub:`3`, with 0 <= n\ :sub:`3` < *L*/4, is multiplied by W\ :sub:`N`\ :sup:`e` with e = n\ :sub:`3`·(k\ :sub:`1` + 2·k\ :sub:`2`)·*N*/*L*. Note that k\ :sub:`1`, the upper bit of the position, is the lower bit of the factor.

Each quarter of the block (*L*/4 samples) is then a block of the next stage. The closing radix-2 stage for *N* = 128 forms s(x[0] + x[1]) and s(x[0] - x[1]) on each pair.

The complex product of a sample z with W = (w\ :sub:`r`, w\ :sub:`i`) is formed exactly, P\ :sub:`r` = z\ :sub:`r`·w\ :sub:`r` - z\ :sub:`i`·w\ :sub:`i` and P\ :sub:`i` = z\ :sub:`r`·w\ :sub:`i` + z\ :sub:`i`·w\ :sub:`r` (24 bits), and each part becomes sat((P + 512) >>> 10), an arithmetic shift. A factor of W = (1024, 0) therefore passes the sample unchanged.

The result is the DFT of the frame multiplied by 2\ :sup:`-S`, up to the rounding of each stage, which offsets the bins next to DC by up to about 5 LSB at *N* = 256. S is the number of stages, radix-2 included, and the scaling keeps the level of noise-like signals at 64 and 256 points. A strong tone saturates.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - *N*
     - stages S
     - gain against the DFT
   * - 64
     - 3
     - 1/8 = 1/sqrt(64)
   * - 128
     - 4
     - 1/16
   * - 256
     - 4
     - 1/16 = 1/sqrt(256)

Widths in the pipeline
~~~~~~~~~~~~~~~~~~~~~~

The first butterfly's delay holds input samples during the first half of a block and the 13-bit differences during the second half, so its words are 26 bits. The second butterfly halves and saturates its difference before it enters the delay. The result is the same as halving at the output, and the delay then holds either the 13-bit input or a 12-bit halved difference, so its words are also 26 bits. The closing radix-2 stage has a 12-bit input, so its one word is 24 bits. The memory stores the 26-bit word in bits [25:0] and writes bits [31:26] as zero, at addresses 0 to *N*/2 - 1.

Twiddle factors
~~~~~~~~~~~~~~~

W\ :sub:`N`\ :sup:`k` = (round(1024·cos θ), round(-1024·sin θ)) with θ = 2πk/*N*, each rounded to the nearest integer with halves away from zero (Python's own ``round`` rounds halves to even, so the model does not use it). No factor of these lengths lies within 0.015 of a half, so the rule only fixes the definition. The values lie between -1024 and 1024 and take 12 bits.

The hardware holds one quarter-wave table, C[i] = round(1024·cos(2πi/256)) for 0 <= i <= 64, in ``fft_pkg::cosine``. An exponent is first scaled to 256 steps per turn, q = e·256/*L*, then split into the quadrant q[7:6] and the offset r = q[5:0]:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - quadrant
     - real part
     - imaginary part
   * - 0
     - C[r]
     - -C[64 - r]
   * - 1
     - -C[64 - r]
     - -C[r]
   * - 2
     - -C[r]
     - C[64 - r]

Quadrant 3 never occurs, because e < 3\ *L*/4. The table gives exactly the factors of the formula for every *N*.

Output order
------------

The bin at output position a (0 <= a < *N*) is frequency bin bitrev(a), with the bits of a reversed over log2(*N*) bits. Position 0 is bin 0 and position 1 is bin *N*/2.

Timing
------

A frame's bin 0 leaves ``LATENCY`` = ``fft_pkg::latency(FFT_LEN)`` cycles of ``dp_clk`` after its sample 0 was at the input with ``in_first``, and the other bins follow in the next *N* - 1 cycles. The latency is the *N* - 1 cycles of the delays, one register at every butterfly output, and two at every twiddle multiplier (the registered factor and products, then the rounded sum).

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - *N*
     - delay cycles
     - butterfly registers
     - twiddle registers
     - latency
   * - 64
     - 63
     - 6
     - 4
     - 73
   * - 128
     - 127
     - 7
     - 6
     - 140
   * - 256
     - 255
     - 8
     - 6
     - 269

Frame alignment
~~~~~~~~~~~~~~~

Every element keeps its own position counter. ``in_first`` sets the first butterfly's counter to 0, and each element passes a first flag to the next when the frame's position 0 leaves it, so a frame realigns each element just as it reaches it. A frame is transformed exactly when its *N* samples enter in *N* consecutive cycles of ``dp_clk`` with ``in_first`` on the first. Frames may follow each other with no gap or with any number of cycles between them. A frame cut short by the next ``in_first`` gives undefined bins, and the frames before and after it are still exact. The delay memory's address runs freely and is never realigned, so its order holds across a realignment.

After a reset every counter is 0 and the memory holds unknown words. The first frame after reset is exact, and the output positions before its bin 0 carry undefined values.

Clock stop
~~~~~~~~~~

``mem_run`` must be 1 in exactly the cycles in which ``dp_clk`` runs. The memory wrapper completes the reads that are in flight when ``dp_clk`` stops, so after a restart the first two words out of the memory delay are wrong. A frame whose sample 0 enters after the restart is exact, and so is every frame whose last bin left before the stop. The partition stops the clock only after its pipeline has drained and restarts it at a frame boundary (:doc:`partition_datapath`, Datapath clock), so no spectrum that it marks valid is affected.

While ``test_mode`` is 1 the memory is not accessed and the memory delay returns stale words.

Registers and reset
-------------------

Every register has an asynchronous active-low reset, the delay flip-flops included. The memory contents are not reset.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - *N*
     - delay words in flip-flops
     - delay flip-flops
     - registers of the unit in synthesis
   * - 64
     - 31
     - 806
     - 1,395
   * - 128
     - 63
     - 1,636
     - 2,404
   * - 256
     - 127
     - 3,302
     - 4,110

The last column comes from a trial synthesis of the unit alone at the slow corner, with the memory wrapper's registers, and closed 8.0 ns by the synthesis estimate. Its critical path runs from the factor register through a 12x12 multiplier into the product register.

Reference model
---------------

``model/fft.py`` is bit-accurate to this section. ``fft_frame(samples, n)`` takes *n* (re, im) pairs and returns the bins in output order, ``natural_order()`` sorts them by frequency, ``latency(n)`` gives the latency above and ``twiddle(k, n)`` a factor. ``pack()`` and ``unpack()`` convert between pairs and the 24-bit port word.

Unit testbench
--------------

``tests/unit/fft`` holds a testbench of the unit with the memory wrapper and the kit's memory and clock-gate models. ``gen_vectors.py`` writes, for each *N*, one stimulus and one expected word per ``clk`` cycle from the model, and the testbench compares every bin of every exact frame. The schedule contains, in this order:

- corner frames back to back (impulses at both ends, constants at full scale, the alternating pattern at the Nyquist frequency, tones below and at saturation, random frames at full scale and at low level)
- a gap that is no multiple of *N*, then realigned frames
- a gap of seven cycles
- a frame cut short by the next ``in_first``
- a clock stop after the pipeline drained, with a restart on a frame
- a clock stop in the middle of a frame, with a restart and a realignment

The testbench also checks ``fft_pkg::latency`` against the model, and the generator checks ``fft_pkg::cosine`` against the model's table.
