Verification plan
=================

The top level ``spol`` is verified by one self-checking testbench, ``tb/spol_tb.sv``, written from :doc:`interface` and the sections it refers to. The testbench plays the three outside parties of the block: the receiver's front end with its four ADC streams and noise diode, the readout that takes the Stokes words, and the ring master that configures the nodes. It compares every Stokes word of every dump with the word that the reference model gives. The expected words are computed beforehand by ``model/gen_cases.py`` from the frame-level model ``model/spol_model.py``, which takes the partitions from ``model/chan_model.py``, the correlators and accumulators from ``model/correlate.py`` and the solve from ``model/calib.py``. The testbench reads them from ``tests/cases/spol/`` with ``$readmemh``.

The testbench runs under Verilator (``--binary --timing``) with the kit's cell and SRAM models, as the sign-off command builds it. It has eight runs, each selected by ``+test=NAME``. It looks only at the ports of ``spol``, overrides no parameter and writes no file. Every check prints what was expected and what was seen and calls ``$error`` on a mismatch. A run ends with ``BENCH PASS`` only when no check failed, and a watchdog ends it with ``BENCH FAIL`` after 60 ms of simulated time.

Front end
---------

The testbench follows the frame timing of :doc:`interface` from its own count of ``clk`` edges: E0 is the 16th edge at which ``rst_n`` is high, and sample *n* of frame *j* is driven for edge E0 + *j*·*N* + *n*. It drives inputs and samples outputs at the falling edge before the rising edge that they belong to.

An integration is recognized at the first frame in which ``fe_diode_on`` is high after a frame in which it was low and ``fe_blank`` was high. The frames of the integration are then numbered *q* = 0, 1, 2 and so on. Every sample is a function of the scenario seed *s*, the stream *k*, *q* and *n* only, so the expected dump does not depend on the cycle at which the integration started. The function is built on a 32-bit integer hash, computed modulo 2\ :sup:`32`:

   h = s·9E3779B1\ :sub:`16` + *k*·85EBCA77\ :sub:`16` + *q*·C2B2AE3D\ :sub:`16` + *n*·27D4EB2F\ :sub:`16`, then h ^= h >> 15, h ·= 2C1B3C6D\ :sub:`16`, h ^= h >> 12, h ·= 297A2D39\ :sub:`16`, h ^= h >> 15

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - part
     - value
   * - sky, stream *k*
     - h = hash(*s*, *k*, *q*, *n*), I = h[4:0] - 16, Q = h[12:8] - 16
   * - diode noise, sub-band *b*
     - h = hash(*s*, 4 + *b*, *q*, *n*), d = (h[21:16] - 32) + j·(h[29:24] - 32)
   * - X stream
     - sky + d(*t*) while the diode is on
   * - Y stream
     - sky + ((3 + j)·d(*t*) + (1 - j)·d(*t* - 1)) >>> 2, I and Q separately, while the diode is on
   * - sample
     - each part saturated to -128 to 127, I in [15:8], Q in [7:0]

Here d(*t* - 1) is the diode noise of the previous sample, which for *n* = 0 is sample *N* - 1 of frame *q* - 1. The short filter on the Y side gives the diode a different gain and phase in every bin, which is what the calibration must find. The diode is on for a sample when ``fe_diode_on`` was high ``FE_DELAY`` edges earlier, with ``FE_DELAY`` below *N*. Outside integrations the samples use an unrelated seed, because no integrated spectrum can contain them.

Scenario flags change the front end for one integration:

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - flag
     - name
     - effect
   * - 1
     - full scale
     - sky I and Q are 127 or -128 from h[0] and h[1]
   * - 2
     - X diode off
     - no diode signal on the X streams
   * - 4
     - Y diode off
     - no diode signal on the Y streams
   * - 8
     - periodic sky
     - the sky uses *q* mod ``DIODE_HALF`` in place of *q*, so the on and off halves see the same sky

A scenario can also drop one sample by driving ``adcK_valid`` low at a given stream, *q* and *n*.

While an integration runs, the testbench checks at every edge that ``fe_diode_on`` and ``fe_blank`` hold the values that the schedule gives for frame *q* (diode on when *q* mod 2·``DIODE_HALF`` < ``DIODE_HALF``, blanked when *q* mod ``DIODE_HALF`` < max(``BLANK``, 4)), and outside integrations that the diode is off and the frame blanked. While ``rst_n`` is low it checks that ``fe_diode_on`` and ``stokes_valid`` are 0 and ``fe_blank`` is 1.

Readout and dumps
-----------------

The readout drives ``stokes_ready`` in one of three patterns, chosen per dump: always high, random gaps (a seeded generator picks low and high runs, with a given share of low runs and a given longest run), or one stall of a given length from the first offered word of the dump. It checks that ``stokes_data`` and ``stokes_valid`` hold while a word waits for ``stokes_ready``, that no word arrives outside a dump and that no word is left over at the end of a run.

After the 2·*N* words of a dump have arrived, the testbench reads ``COUNT0``, ``COUNT1``, ``DUMPS`` and ``STATUS``. ``DUMPS`` must equal the number of dumps since the last core reset and the overflow bits of ``STATUS`` must be 0. For each sub-band the counts *n*\ :sub:`on` and *n*\ :sub:`off` select the expected words. Usually only one set of counts is admissible. Where a scenario starts partitions inside an integration by ring writes, the first spectrum that a sub-band can integrate is known to the testbench only within a window of frames: a start takes effect at the first frame boundary after the write reaches the core, which lies between the frame in which the request was sent and the frame in which the response arrived. The model then gives one outcome for each possible first spectrum, with its counts, and the testbench checks that the counts it reads belong to an outcome whose first spectrum lies in that window. Every word of the chosen outcome is compared.

Register ring
-------------

One process of the testbench is the ring master. It sends each request as eight bytes on consecutive ``ring_clk`` edges, keeps one request in flight, and waits up to 400 ``ring_clk`` cycles for the response. It checks every response: byte 0 is 8'h80 (or the hop count less 5 with status 0 for a request beyond the last node), the write bit, the address and, except for a completed read, the data are those of the request. A busy answer is retried up to three times and counted. ``ring_clk`` runs at 32.0 ns with a phase to ``clk`` that is drawn from the run's seed.

Coefficients and leakage terms
------------------------------

The coefficient and leakage memories keep their contents through every reset and start unknown, so every run that compares a dump first writes all *N* coefficient words into each partition and all 2·*N* leakage words through the ring. The words are written in order of their upper halves, so that ``COEF_HI`` and ``LEAK_HI`` are written only when they change.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - table
     - content
   * - set A coefficients
     - a Hann-windowed sinc of 4·*N* taps, tap *t* of branch *p* from point *t*·*N* + *p*, scaled by 2047, with h\ :sub:`3` rounded down to a multiple of 32 so that few ``COEF_HI`` values occur
   * - set B coefficients
     - set A with the branches *p* mod 4 = 2 taken from a Hamming-windowed sinc
   * - set A leakage
     - per sub-band and bin, lq from four values across the band, lu from two, lv a sine over the band and the gain 1.0 plus a cosine ripple
   * - set B leakage
     - set A with every word *i* mod 4 = 1 replaced by another pattern

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 64 24

   * - run
     - sequence and checks
     - covers
   * - ``workload``
     - All partitions run, two integrations back to back (``DIODE_HALF`` 8, ``CYCLES`` 1) with ``stokes_ready`` high, both dumps compared. ``MISMATCH0`` and ``MISMATCH1`` must stay 0. The words of a dump must come one every four cycles, and ten frames must separate the last frame of one integration from the first of the next (:doc:`top_control`). Prints the figures below.
     - throughput, activity for power, R5
   * - ``ring``
     - Reset value of every top and partition register, ``ID`` of all five nodes, write and read back of every writable register (``BLANK`` below 4 reads 4, widths masked), writes to ``ID`` and to unmapped addresses ignored, requests to hops 5, 6 and 7 returned with status 0, back-to-back writes to one node. A ``COEF`` write and read while ``u_chan0`` runs are refused and counted in its ``STATUS``, the word is unchanged and a ``STATUS`` write clears the count. A dump, a load of leakage set B between dumps, then a dump with set B, during which a ``LEAK`` write is refused and counted and leaves the word unchanged.
     - R1, contention rules
   * - ``r1``
     - A dump after a known integration. Sub-band 0's partitions stopped, coefficient set B loaded and read back, restarted, and a dump compared through the filter response. ``u_chan0`` stopped while ``u_chan1`` runs: a dump in which sub-band 0 is invalid (counts 0) and sub-band 1 is exact, ``MISMATCH1`` 0, ``MISMATCH0`` counting every cycle between its clearing and its read, ``u_chan1`` running without damaged frames. ``u_chan0`` restarted: a dump with both sub-bands exact and ``MISMATCH0`` 0.
     - R1
   * - ``r3``
     - ``rst_n`` pulled low for 16 cycles at a random sample of frame 5 to 7 of a running integration. A read of the top ``ID`` in the first ring cycle after the release is answered reset or done. No dump follows the abandoned integration, the registers read their reset values and the memories keep their words. The next dump is exact. Then all partitions stopped, an integration started, and the partitions started at a random sample of its second frame: the counts must fit the frames of the start writes and the words the model.
     - R3
   * - ``r4``
     - With ``u_chan2`` running: ``ring_rst_n`` alone for 8 ring cycles at every ring cycle from the first byte of a ``THRESHOLD`` write to 8 cycles past its round trip, then a request in the first ring cycle after the release that must be ignored whole. ``rst_n`` alone for 16 cycles at every such point of a ``LEAK`` write, answered done or reset. Both resets together at every such point of a ``COEF`` write to a stopped partition. After each case the written word must be the old or the new one whole (with ``LEAK_HI`` at its reset value for a write performed after a core reset), the new one if it was answered done, and the registers that the ring reset must not touch keep their values. Requests to every node while ``rst_n`` is held low are answered reset, and reads in the first ring cycle after three core resets of random length are answered reset or done. Back-to-back writes to one node.
     - R4
   * - ``r5``
     - Two dumps, one with random ``stokes_ready`` gaps (half of the runs low, runs up to 60 cycles), one with ``stokes_ready`` held low for 6·*N* cycles from the first offered word. All 2·*N* words of each compared.
     - R5
   * - ``r6``
     - Five dumps: the Y diode off with a periodic sky, so that the YY difference is exactly 0 and every bin is invalid; the Y diode off with a random sky, so that differences of both signs occur; ``THRESHOLD`` at the median mean difference, so that about half the bins fail it; full-scale input with requantizer shift 0, which saturates the filter bank's output bins, with ``STATUS`` overflow bits still 0; ``CYCLES`` 2 with ``BLANK`` 5 and ``FE_DELAY`` = *N* - 1, so that blanked transitions lie inside the integration.
     - R6, C5
   * - ``cases``
     - All partitions stopped and an integration started, sub-band 0 started in the first frames and sub-band 1 at least one frame later: each sub-band's counts fit its own start and its words the model. One missing sample on stream 2 at *q* = 5: spectra 5 to 8 are excluded whole from sub-band 1, ``u_chan2`` counts one damaged frame, the other partitions none, ``MISMATCH1`` is 4·*N* and ``MISMATCH0`` 0. ``BLANK`` written as 1 reads 4 and blanks four spectra per half (``CYCLES`` 2, ``FE_DELAY`` = *N* - 1). A ring reset at every second ring cycle of a ``COEF`` write to a stopped ``u_chan3``: the word is old or new whole.
     - C1, C3, C4, C5

The runs take 1.3 to 3.6 s of processor time each and 15 to 23 s together at ``FFT_LEN`` = 256.

Figures
-------

The workload run prints ``FIGURE bins_per_cycle``, the bins received by the correlators per stream per cycle. The correlator inputs cannot be seen from the ports, so the figure is derived from what can. A spectrum is counted in *n*\ :sub:`on` or *n*\ :sub:`off` only when all *N* of its bins have been accumulated, and the dump comparison shows that exactly the expected spectra were accumulated. Each sub-band's count therefore gives *N*·(*n*\ :sub:`on` + *n*\ :sub:`off`) bins received on each of its two streams. The testbench counts the edges of the frames that are integrated (``fe_blank`` low inside an integration), which is the time over which those bins must arrive when every stream delivers one bin per cycle. The figure is

   bins_per_cycle = *N*·(C\ :sub:`0` + C\ :sub:`1`) / (2·E)

where C\ :sub:`b` is the sum of *n*\ :sub:`on` + *n*\ :sub:`off` of sub-band *b* over both dumps and E the number of edges of integrated frames. It reads 1.000 when every stream delivers one bin per cycle and falls with every spectrum that a stream fails to deliver whole.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - figure
     - meaning
   * - ``bins_per_cycle``
     - as above
   * - ``dump_cycles_per_word``
     - cycles between Stokes words of a dump with ``stokes_ready`` high, 4.000 at one bin every four cycles
   * - ``dump_pause_cycles``
     - edges from the end of the last frame of an integration to the first frame of the next, with ``stokes_ready`` high
   * - ``workload_start_ns``, ``workload_end_ns``
     - the first integration's start and the last Stokes word, the window for power
   * - ``cycles``
     - ``clk`` cycles of the workload run

Test cases
----------

``tests/cases/spol/`` is generated by ``model/gen_cases.py`` for the ``FFT_LEN`` of ``rtl/common/spol_pkg.sv`` and is regenerated with ``make cases``. The testbench stops with an error when the files were made for another length. Each run has a folder with two files, and four tables serve every run.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - file
     - content
   * - ``params.hex``
     - 32-bit words. Word 0 is 5350_4F4C\ :sub:`16`, word 1 *N*, word 2 the number of integrations, words 3 to 6 the entries in the four tables. From word 16 on, 32 words per integration: seed, ``DIODE_HALF``, ``BLANK``, ``CYCLES`` and ``THRESHOLD`` as written, ``FE_DELAY``, flags, missing sample ({1, stream[2:0], *q*\ [11:0], *n*\ [15:0]}), requantizer shifts (4 bits a stream), ``stokes_ready`` pattern ([3:0] kind, [15:8] low share in percent, [31:16] run or stall length), leakage set, coefficient sets and stopped partitions (a bit a stream), outcome kind, the effective ``DIODE_HALF``, ``BLANK`` and ``CYCLES``, and 1 for an integration that a reset abandons
   * - ``expect.hex``
     - 64-bit words. A header {5350\ :sub:`16`, *N*, integrations, 0}, then per integration {00D0\ :sub:`16`, index, outcomes of sub-band 0, outcomes of sub-band 1}, then per outcome {*n*\ :sub:`on`, *n*\ :sub:`off`, first and last admissible first spectrum} and its *N* Stokes words in frequency order
   * - ``coef_a.hex``, ``coef_b.hex``
     - {branch, 48-bit word} in write order, set B holding only the changed branches
   * - ``leak_a.hex``, ``leak_b.hex``
     - {word index, 64-bit word} in write order, set B holding only the changed words

Results
-------

All eight runs were run at ``FFT_LEN`` = 256 on the RTL of the top, the partitions and the ring node, with the sign-off command and on their own. Seven pass. The ``workload`` run fails: its dumps are exact and ``bins_per_cycle`` reads 1.000, but the Stokes words of a dump come less often than one every four cycles with ``stokes_ready`` high (``dump_cycles_per_word`` 4.67 to 5.33 in the runs so far), so more than ten frames separate two integrations. This stays listed until the solve meets its rate.

To see the comparison fail, one expected word of the workload run (sub-band 0, bin 0) was changed by hand. The run then failed with that bin's expected and seen words, and the file was regenerated.

What is not checked
-------------------

- The sticky overflow bits cannot be set from the ports within a run, because a sum saturates only after 65,536 spectra into one half. The accumulators' saturation is covered by the unit testbench of the correlators and accumulators, and the testbench only checks that the bits stay 0, also after full-scale input.
- The absolute latency of each bus leg is not visible at the ports. The testbench shows only that the legs of a sub-band are equal, because a skew would mispair bins and break every dump and the mismatch counters. The leg latencies are measured by the project's leg latency script.
- No busy answer occurred in any run, because a single ring master cannot reach a node inside its handshake. Busy answers are covered by the ring unit testbench.
- The reset cases move the reset point in whole ring cycles with a random fraction of a cycle. Every ``clk`` cycle of a crossing is covered by the ring unit testbench.
- Scan shift and the shift mode are not exercised. ``scan_en`` and ``test_mode`` are held at 0.
- The ``r4`` run starts from the zero state that the simulator gives. It is also passed with ``+verilator+rand+reset+2``, which starts every register and memory from random values.
