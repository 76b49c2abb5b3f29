Partition datapath
==================

The partition ``chan`` turns one stream of 8-bit complex samples into spectra of *N* = ``FFT_LEN`` complex 8-bit bins. Each sample passes the 4-tap polyphase filter ``pfb``, the FFT (:doc:`fft`) and the requantizer ``requant``. The run control ``chan_ctrl`` follows the frame timing, decides which frames run and which spectra are valid, and opens and closes the clock gate of the datapath. The registers of :doc:`interface` (Partition registers) are held in ``chan_regs`` on the core side of the partition's ring node.

Polyphase filter
----------------

Filter branch *p* is the sample position within the frame (0 <= *p* < *N*). For input frame *m* the branch output is

   y\ :sub:`m`\ [*p*] = round(S / 1024), with S = h\ :sub:`0`\ [*p*]·x\ :sub:`m`\ [*p*] + h\ :sub:`1`\ [*p*]·x\ :sub:`m-1`\ [*p*] + h\ :sub:`2`\ [*p*]·x\ :sub:`m-2`\ [*p*] + h\ :sub:`3`\ [*p*]·x\ :sub:`m-3`\ [*p*]

where x is the complex 8-bit sample (I and Q two's complement) and h\ :sub:`t`\ [*p*] is a real 12-bit two's complement coefficient in Q1.11. The filter is applied to I and Q separately with the same coefficients. The products are exact (20 bits) and S is kept at full precision (22 bits). The rounding is (S + 512) >>> 10, an arithmetic shift, so halves round towards plus infinity. The result is a 12-bit two's complement value, and y\ :sub:`m`\ [*p*] = {I, Q} is the FFT's input sample *p* of frame *m*.

S lies between -1,048,064 (four products of -128 and 2047) and 1,048,576 (four products of -128 and -2048), so the rounded result lies between -1,023 and 1,024 and always fits in 12 bits. No saturation is needed, and none is built.

Every sample is filtered as it arrives, also one whose ``s_valid`` was low. Such a sample only enters spectra that are invalid (:doc:`interface`, Spectrum validity), so its value is never seen as valid data.

Coefficients
~~~~~~~~~~~~

The coefficients of branch *p* are one 48-bit word at address *p* of the single-port 256x48 memory. Words *N* to 255 exist when *N* is below 256 but are never read by the filter.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - bits
     - coefficient
     - multiplies
   * - [11:0]
     - h\ :sub:`0`
     - x\ :sub:`m`, the newest frame
   * - [23:12]
     - h\ :sub:`1`
     - x\ :sub:`m-1`
   * - [35:24]
     - h\ :sub:`2`
     - x\ :sub:`m-2`
   * - [47:36]
     - h\ :sub:`3`
     - x\ :sub:`m-3`, the oldest frame

A ring write of ``COEF[p]`` stores {``COEF_HI``\ [15:0], data} as the word, so ``COEF_HI`` carries h\ :sub:`3` and bits [35:32] of h\ :sub:`2`.

History
~~~~~~~

The samples of the three earlier frames are held per branch in two two-port memories, at address *p*. Each sample is 16 bits, I in [15:8] and Q in [7:0].

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - memory
     - word read for frame *m*
     - word written for frame *m*
   * - 2P 256x32
     - {x\ :sub:`m-1`, x\ :sub:`m-2`}, x\ :sub:`m-1` in [31:16]
     - {x\ :sub:`m`, x\ :sub:`m-1`}
   * - 2P 256x16
     - x\ :sub:`m-3`
     - x\ :sub:`m-2`

While the partition runs, both history memories and the coefficient memory are read at branch *p* in the cycle in which sample *p* is in the input register. The read data arrive three cycles later, and in that cycle the history memories are written at the same address through their second port. A branch is read again *N* cycles after its write request, so a read and a write of one address never fall in the same cycle and every read sees the previous frame's write. A frame that does not run neither reads nor writes the memories, so the history skips it.

Requantizer
-----------

The requantizer reduces each 12-bit FFT output component *v* to 8 bits, separately for I and Q, with the shift *s* from ``CTRL.shift`` (0 to 7):

   q = saturate((*v* + *r*) >>> *s*), with *r* = 2\ :sup:`s-1` for *s* > 0 and *r* = 0 for *s* = 0

where >>> is an arithmetic shift and the saturation limits q to -128 to 127. The output word is ``b_data`` = {I\ :sub:`q`, Q\ :sub:`q`}, I in [15:8].

``CTRL.shift`` is sampled at every ``s_sync`` together with ``CTRL.run``, and the spectrum of the frame that starts there is requantized with the sampled value. A write therefore applies from the first frame that starts after it, and every spectrum uses one shift. ``chan_ctrl`` carries the sampled value to the requantizer with the spectrum's bin 0.

Pipeline and latency
--------------------

The table gives each stage's cycle relative to the cycle in which the input register holds sample 0 of a frame with ``s_sync``. *F* is the FFT latency of :doc:`fft`, from a frame's sample 0 at the FFT input to its bin 0 at the FFT output.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - cycle
     - content
   * - 0
     - input register (``s_data``, ``s_valid``, ``s_sync``), branch number, memory read requests
   * - 1
     - request registers of the memory wrappers
   * - 2
     - memory read
   * - 3
     - read capture (x\ :sub:`m-1`, x\ :sub:`m-2`, x\ :sub:`m-3`, coefficients), history write request
   * - 4
     - eight products
   * - 5
     - rounded filter output, FFT input
   * - 5 + *F*
     - FFT output
   * - 6 + *F*
     - requantizer output register, which drives ``b_data``, beside the ``b_valid`` and ``b_first`` registers

``s_sync`` is sampled one cycle before cycle 0, so ``b_first`` of spectrum *k* is high at the output port *F* + 7 cycles after the ``s_sync`` of frame *k* was high at the input port.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - *N*
     - *F*
     - ``s_sync`` in to ``b_first`` out
   * - 64
     - 73
     - 80 cycles
   * - 128
     - 140
     - 147 cycles
   * - 256
     - 269
     - 276 cycles

Frame control
-------------

``chan_ctrl`` runs on the ungated clock. It numbers the sample in the input register with a branch counter that is set to 0 by ``s_sync`` and otherwise counts modulo *N*. The partition relies on ``s_sync`` arriving every *N* cycles, as the top generates it.

After a core reset the partition's core logic leaves reset at the second rising ``clk`` edge after ``rst_n`` rises, where the edge at which ``rst_n`` is first seen high counts as the first. An ``s_sync`` sampled at the first or second edge is ignored, and the first frame starts at the first ``s_sync`` sampled at the third edge or later.

Run and stop
~~~~~~~~~~~~

``CTRL.run`` is sampled when the input register holds a sample with ``s_sync``, and the frame that starts there runs when the value is 1. ``STATUS.running`` follows one cycle later. A running frame reads and writes the filter memories on every sample. A frame is good when it runs and every one of its *N* samples has ``s_valid``. A frame that runs with a missing sample is counted once in ``STATUS`` [23:16] when it ends.

Spectrum *k* is valid when frames *k*-3 to *k* are all good. ``chan_ctrl`` keeps the good flags of the last frames and sets ``b_valid`` for the whole spectrum period from the flags when bin 0 of spectrum *k* is loaded into the output registers. The last of these flags, that of frame *k*, is known *N* cycles after its ``s_sync``, which is before its bin 0 leaves because *F* + 5 exceeds *N* for every ``FFT_LEN``.

``b_first`` is high on output position 0 of every spectrum period from the first spectrum after a core reset on, which is the spectrum of the first frame whose ``s_sync`` the partition sees. It keeps its timing while the partition is stopped, with ``b_valid`` low.

Datapath clock
~~~~~~~~~~~~~~

The filter's registers, the FFT and the requantizer run on a gated clock, while the input registers, the feedthrough, ``chan_ctrl``, ``chan_regs``, the ring node and the memory wrappers (which have their own gates) run on ``clk``. The gate is enabled in every cycle of a running frame, including the cycle in which a start takes effect. After a stop it stays enabled for *F* + 5 cycles, starting with the cycle in which the stop takes effect, which carries the last running frame's spectrum to the output register, and then closes. ``b_data`` then holds the last bin of that spectrum. The FFT's delay memory is accessed in exactly the cycles in which the gate is enabled. A start restarts the FFT at the ``s_sync`` of the first running frame, which realigns its stages.

The table shows a stop written during frame *j* and a start written during frame *j* + 2.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - input frame
     - frame runs
     - memories accessed
     - spectrum valid
   * - *j*
     - yes
     - yes
     - when frames *j*-3 to *j* are good
   * - *j* + 1, *j* + 2
     - no
     - no (history writes of the last three samples of *j* end in the first three cycles of *j* + 1)
     - no
   * - *j* + 3 to *j* + 5
     - yes
     - yes
     - no, the history holds frames from before the stop
   * - *j* + 6
     - yes
     - yes
     - when frames *j* + 3 to *j* + 6 are good

Coefficient access
------------------

The ring reaches the coefficient memory through the filter's coefficient port. ``chan_regs`` refuses a ``COEF`` access in every cycle in which ``STATUS.running`` is 1 and in the cycle in which a start takes effect, because in those cycles the filter reads the memory. An accepted access is issued to the memory in the cycle in which the core side of the ring node presents it. A write is answered four cycles later, after the memory has performed it. A read is answered four cycles later with bits [31:0] of the word, and bits [47:32] are loaded into ``COEF_HI`` in the same cycle. ``COEF_HI`` is one register that both a ``COEF_HI`` write and a ``COEF`` read load, so a read of ``COEF_HI`` returns whichever came last.

Every other partition register answers one cycle after the request. A refused access and an access to an unmapped address are also answered after one cycle.

Reference model
---------------

The Python model in ``model/`` is bit-accurate to this section and to :doc:`fft`. ``model/pfb.py`` holds the filter, ``model/requant.py`` the requantizer and ``model/chan_model.py`` the partition at frame level. ``ChanModel.frame()`` takes one frame of ``s_data`` words with their ``s_valid`` flags, whether the frame runs and the ``CTRL.shift`` value sampled at its ``s_sync``, and returns that spectrum in output order with its ``b_valid``. The model starts from zero history, whereas the memories start unknown, so only spectra that it marks valid are compared with the design.
