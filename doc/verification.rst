Verification plan
=================

The top level ``spol`` is verified by one self-checking testbench, ``tb/spol_tb.sv``, written from :doc:`interface` and the sections it refers to. The testbench plays the three outside parties of the block: the receiver's front end with its four ADC streams and noise diode, the readout that takes the Stokes words, and the ring master that configures the nodes. It compares every Stokes word of every dump with the word that the reference model gives. The expected words are computed beforehand by ``model/gen_cases.py`` from the frame-level model ``model/spol_model.py``, which takes the partitions from ``model/chan_model.py``, the correlators and accumulators from ``model/correlate.py`` and the solve from ``model/calib.py``. The testbench reads them from ``tests/cases/spol/`` with ``$readmemh``.

The testbench runs under Verilator (``--binary --timing``) with the kit's cell and SRAM models, as the sign-off command builds it. It has nine runs, each selected by ``+test=NAME``. Every run starts from zeros in the RTL. Random starts come from the sign-off command's gate-level runs, which start each run three times from random values and once from all ones, from its mutant runs, which start from all ones, and from runs of the RTL from all ones and three random seeds that were made by hand (see What is not checked, below). It looks only at the ports of ``spol``, overrides no parameter and writes no file. Every check prints what was expected and what was seen and calls ``$error`` on a mismatch. A run ends with ``BENCH PASS`` only when no check failed, and a watchdog ends it with ``BENCH FAIL`` after 60 ms of simulated time.

Front end
---------

The testbench follows the frame timing of :doc:`interface` from its own count of ``clk`` edges: E0 is the 16th edge at which ``rst_n`` is high, and sample *n* of frame *j* is driven for edge E0 + *j*·*N* + *n*. It drives inputs and samples outputs at the falling edge before the rising edge that they belong to.

An integration is recognized at the first frame in which ``fe_diode_on`` is high after a frame in which it was low and ``fe_blank`` was high, unless the running integration still has frames to come. When every spectrum of a half is blanked, each later diode cycle of the integration also rises from a blanked off frame, and the exception keeps it from counting as a start. The frames of the integration are then numbered *q* = 0, 1, 2 and so on. Every sample is a function of the scenario seed *s*, the stream *k*, *q* and *n* only, so the expected dump does not depend on the cycle at which the integration started. The function is built on a 32-bit integer hash, computed modulo 2\ :sup:`32`:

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

Here d(*t* - 1) is the diode noise of the previous sample, which for *n* = 0 is sample *N* - 1 of frame *q* - 1. The short filter on the Y side gives the diode a different gain and phase in every bin, which is what the calibration must find. The diode is on for a sample when ``fe_diode_on`` was high ``FE_DELAY`` edges earlier, with ``FE_DELAY`` below 1,024, the depth of the testbench's record of ``fe_diode_on``. Outside integrations the samples use an unrelated seed, because no integrated spectrum can contain them.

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

While an integration runs, the testbench checks at every edge that ``fe_diode_on`` and ``fe_blank`` hold the values that the schedule gives for frame *q* (diode on when *q* mod 2·``DIODE_HALF`` < ``DIODE_HALF``, blanked when *q* mod ``DIODE_HALF`` < max(``BLANK``, 6)), and outside integrations that the diode is off and the frame blanked. While ``rst_n`` is low, and at every edge from the release to E0, it checks that ``fe_diode_on`` is 0 and ``fe_blank`` is 1. While ``rst_n`` is low it also checks that ``stokes_valid`` is 0.

Readout and dumps
-----------------

The readout drives ``stokes_ready`` in one of three patterns, chosen per dump: always high, random gaps (a seeded generator picks low and high runs, with a given share of low runs and a given longest run), or one stall of a given length from the first offered word of the dump. It checks that ``stokes_data`` and ``stokes_valid`` hold while a word waits for ``stokes_ready``, that no word arrives outside a dump and that no word is left over at the end of a run. At every edge at which ``stokes_valid`` is low it checks ``stokes_data`` against its idle value in :doc:`interface` (Outputs between transfers), which is 0 in and after a core reset and the last word transferred after that.

After the 2·*N* words of a dump have arrived, the testbench reads ``COUNT0``, ``COUNT1``, ``DUMPS`` and ``STATUS``. ``DUMPS`` must equal the number of dumps since the last core reset and the overflow bits of ``STATUS`` must be 0. For each sub-band the counts *n*\ :sub:`on` and *n*\ :sub:`off` select the expected words. Usually only one set of counts is admissible. Where a scenario starts partitions inside an integration by ring writes, the first spectrum that a sub-band can integrate is known to the testbench only within a window of frames: a start takes effect at the first frame boundary after the write reaches the core, which lies between the frame in which the request was sent and the frame in which the response arrived. The model then gives one outcome for each possible first spectrum, with its counts, and the testbench checks that the counts it reads belong to an outcome whose first spectrum lies in that window. Every word of the chosen outcome is compared.

Register ring
-------------

One process of the testbench is the ring master. It sends each request as eight bytes on consecutive ``ring_clk`` edges, keeps one request in flight, and waits up to 400 ``ring_clk`` cycles for the response. It checks every response: byte 0 is 8'h80 (or the hop count less 5 with status 0 for a request beyond the last node), the write bit, the address and, except for a completed read, the data are those of the request. A busy answer is retried up to three times and counted. ``ring_clk`` runs at 32.0 ns with a phase to ``clk`` that is drawn from the run's seed. At every ``ring_clk`` edge at which ``ring_tx_frame`` is low the monitor checks that ``ring_tx_data`` holds the last byte of the last packet, or 0 after a ring reset, and during a ring reset that both are 0.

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
     - Reset value of every top and partition register, ``ID`` of all five nodes, write and read back of every writable register (``BLANK`` written as 2 reads 6, widths masked), writes to ``ID`` and to unmapped addresses ignored, requests to hops 5, 6 and 7 returned with status 0, back-to-back writes to one node. A read of ``ID`` from each node, followed 9 to 26 ring cycles after its first byte by a request to hop 7: the second packet must leave ``ring_tx`` whole at its forwarding time, except where it would overlap the node's own response or follow its last byte with no gap, in which case it must be dropped whole (:doc:`ring`, Packets outside the protocol). Where it would follow after a gap of one cycle, either outcome is accepted. The sweep must reach the case with no gap at every node. A ``COEF`` write and read while each partition runs are refused and counted in its ``STATUS``, the word is unchanged and a ``STATUS`` write clears the count. A dump, a load of leakage set B between dumps, then a dump with set B, during which a ``LEAK`` write is refused and counted and leaves the word unchanged.
     - R1, contention rules, packets outside the protocol
   * - ``r1``
     - A dump after a known integration. Sub-band 0's partitions stopped, coefficient set B loaded and read back, restarted, and a dump compared through the filter response. ``u_chan0`` stopped while ``u_chan1`` runs: a dump in which sub-band 0 is invalid (counts 0) and sub-band 1 is exact, ``MISMATCH1`` 0, ``MISMATCH0`` counting every cycle between its clearing and its read, ``u_chan1`` running without damaged frames. ``u_chan0`` restarted: a dump with both sub-bands exact and ``MISMATCH0`` 0. Then ``u_chan1``, and in the next integration ``u_chan3``, stopped from the third frame of an integration, while its spectra are still blanked, and restarted on the next frame, so that the restart reaches the integrated spectra of the first half: the disturbed sub-band's counts must fit the frames of the restart write and its words the model, and the other sub-band must be whole.
     - R1
   * - ``r3``
     - ``rst_n`` pulled low for 16 cycles at a random sample of frame 5 to 7 of a running integration. A read of the top ``ID`` in the first ring cycle after the release is answered reset or done. No dump follows the abandoned integration, the registers read their reset values and the memories keep their words. The next dump is exact. Then all partitions stopped, an integration started, and the partitions started at a random sample of its second frame: the counts must fit the frames of the start writes and the words the model. Then five dumps are each cut by ``rst_n`` for 16 cycles, at 0, 1, 2 and 3 cycles after the ninth word is transferred, which meets every cycle of the solve's four-cycle slot, and 3 cycles after the last word of sub-band 0, inside the threshold slot of sub-band 1. The words before the reset must be those of the model and no word may follow it. After each reset the four partitions are started by writes sent 4 ring cycles after the release, the earliest that a node answers done, each partition first in turn. A sixth dump is compared whole.
     - R3
   * - ``r4``
     - With ``u_chan2`` running: ``ring_rst_n`` alone for 8 ring cycles at every ring cycle from the first byte of a ``THRESHOLD`` write to 8 cycles past its round trip, then a request in the first ring cycle after the release that must be ignored whole. ``rst_n`` alone for 16 cycles at every such point of a ``LEAK`` write, answered done or reset. Both resets together at every such point of a ``COEF`` write to a stopped partition. After each case the written word must be the old or the new one whole (with ``LEAK_HI`` at its reset value for a write performed after a core reset), the new one if it was answered done, and the registers that the ring reset must not touch keep their values. Requests to every node while ``rst_n`` is held low are answered reset, and reads in the first ring cycle after three core resets of random length are answered reset or done. Back-to-back writes to one node.
     - R4
   * - ``r5``
     - Two dumps, one with random ``stokes_ready`` gaps (half of the runs low, runs up to 60 cycles), one with ``stokes_ready`` held low for 6·*N* cycles from the first offered word. All 2·*N* words of each compared.
     - R5
   * - ``r6``
     - Five dumps: the Y diode off with a periodic sky, so that the YY difference is exactly 0 and every bin is invalid; the Y diode off with a random sky, so that differences of both signs occur; ``THRESHOLD`` at the median mean difference, so that about half the bins fail it; full-scale input with requantizer shift 0, which saturates the filter bank's output bins, with ``STATUS`` overflow bits still 0; ``DIODE_HALF`` 9 and ``CYCLES`` 2 with ``BLANK`` 7 and ``FE_DELAY`` = 3·*N* - 1, so that blanked transitions lie inside the integration.
     - R6, C5
   * - ``cases``
     - All partitions stopped and an integration started, sub-band 0 started in the first frames and sub-band 1 at least one frame later: each sub-band's counts fit its own start and its words the model. One missing sample on stream 2 at *q* = 7: spectra 7 to 10 are excluded whole from sub-band 1, ``u_chan2`` counts one damaged frame, the other partitions none, ``MISMATCH1`` is 4·*N* and ``MISMATCH0`` 0. ``BLANK`` written as 1 reads 6, which with ``DIODE_HALF`` 6 blanks every spectrum of the integration (``CYCLES`` 2, ``FE_DELAY`` = *N* - 1), so both counts are 0 and every word is invalid. A ring reset at every second ring cycle of a ``COEF`` write to a stopped ``u_chan3``: the word is old or new whole.
     - C1, C3, C4, C5
   * - ``blank``
     - ``BLANK`` reads 6 after power-up and after a core reset that follows a write of 255. Every write of 0 to 7 and of 255, with random upper bits, reads back as max(value, 6). Two integrations follow, ``DIODE_HALF`` 9 with ``BLANK`` written as 0 and ``CYCLES`` 2, then ``DIODE_HALF`` 5 with ``BLANK`` 3. In every half ``fe_blank`` must be high for the first min(max(``BLANK``, 6), ``DIODE_HALF``) frames and must not rise again, and ``COUNT0`` and ``COUNT1`` must give the remaining frames times ``CYCLES`` as the count of each half (6, then 0). Both dumps are compared, and every word of the second must be invalid.
     - C5, S3

At ``FFT_LEN`` = 128 each run covers 0.99 to 1.52 ms of simulated time, and the sign-off command's bench check takes 12 to 23 s with the build, depending on the load of the machine. In the project's simulator, in four states, the nine runs take 13 s together on two runs at a time.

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

At ``FFT_LEN`` = 128 all nine runs pass on the RTL, under Verilator from zeros and in the project's simulator in four states with the kit's models, both run by hand with the sources of ``designs/spol.json``. The workload run reads ``bins_per_cycle`` 1.000, ``dump_cycles_per_word`` 4.016 (one word every four cycles and the second sub-band's threshold slot) and ``dump_pause_cycles`` 1,280, which is ten frames. In the ``ring`` run 50 of the 90 packets sent behind a read pass and 40 are dropped, eight at every node.

To see the comparison fail, one expected word of the workload run (sub-band 0, bin 0) was changed by hand. The run then failed with that bin's expected and seen words, and the file was regenerated. Each idle-value check was seen to fail on a copy of the RTL changed for it: ``stokes_data`` cleared when the output register empties fails the ``stokes_data`` check at the first idle edge after a transfer, ``ring_tx_data`` cleared between packets fails the ring check after the first response, and ``fe_blank`` cleared at the first edge after the release of a core reset fails the check before E0.

The sign-off command's figures come from release 1.4's record (``runs/signoff_10.rst``). Its bench check passed all nine runs, its coverage check read 98.7% of lines and 96.1% of branches, and its gate-level check passed all nine runs on the synthesized and the final netlist, each from three random starts and from all ones.

Mutants
-------

The sign-off command's mutant check (``signoff run signoff/spol.toml --only mutants``) draws 30 mutants over all modules, of which 26 must be caught, and 20 in control logic, of which 14 must be caught. It runs every mutant from all ones. Three attempts were made on release 1.1, each on its own footing, and each gives 23 of 30 over all modules, three short of the bar, and 19 of 20 in control logic, which meets its bar. Release 1.2's first record read 22 of 30, for the reason given at the end of this section, and its second record reads 23 of 30 again.

.. list-table::
   :header-rows: 1
   :widths: 8 22 50 20

   * - attempt
     - footing
     - what was added
     - result
   * - 1
     - every Stokes word of every dump against the model, every ring response, reset sweeps through ring transfers
     - the eight runs as first written
     - 23 of 30, 19 of 20
   * - 2
     - every output in every cycle
     - the idle values of :doc:`interface` (Outputs between transfers), checked at every edge: ``stokes_data`` while ``stokes_valid`` is low and in a core reset, ``ring_tx_data`` between packets and in a ring reset, ``fe_diode_on`` and ``fe_blank`` from the release of a core reset to E0
     - 23 of 30, 19 of 20, the same survivors (run folder ``/var/cache/spol-probe/mut/a2``)
   * - 3
     - sequences at the limits of the specification, aimed at the survivors' mechanisms
     - in ``r1`` a stop and a restart on consecutive frames of ``u_chan1`` and of ``u_chan3`` at the start of an integration, so that their first valid spectra are integrated, in ``r3`` core resets of minimum length in each cycle of the solve's slot and in the threshold slot, each followed by starts at the earliest write that the ring allows, and both resets falling after time 0
     - 23 of 30, 19 of 20, the same survivors (run folder ``/var/cache/spol-probe/mut/a3-final``)

The attempt 2 run was made on the RTL before the ring node's change for a load interrupted by a short core reset, and the attempt 3 run after it. The change moved one mutant of the draw in ``ring_link``, which the check then proved equivalent, and left the survivors as they were.

The collision sweep of the ``ring`` run catches ``tx_free`` without its ``tx_own`` term in ``u_chan0``'s ring node, whose glued packet leaves ``ring_tx`` as one frame of 16 bytes, and the refused accesses to every partition catch ``coef_refused`` held at 0 in ``u_chan2``. The eight survivors change no port value in any sequence that the specification allows:

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - place
     - change
     - why no port shows it
   * - ``rtl/chan/fft_bf2ii.sv:47``, closing radix-2 stage of ``u_chan1``
     - the negative limit of the halved sum becomes 0
     - both operands of the closing stage are 12-bit values (:doc:`fft`, Widths in the pipeline), so the halved sum is never below -2048 and the limit is never selected
   * - ``rtl/spol/calib_round.sv:12``, ``u_round_v``
     - bit 5 of the value compared with 32,767 is inverted
     - the comparison holds exactly when the value is at least 32,768, a multiple of 64, which bit 5 cannot change
   * - ``rtl/spol/calib.sv:588``
     - ``gain_xy_shift`` without reset
     - after every dump start the solve's phase loads it (phase 2) before any bin uses it (phase 3). The one earlier use, at the edge that starts the dump, falls in a slot that carries no bin, so no word sees the value that a reset gives
   * - ``rtl/spol/leg_station.sv:10``, ``u_bin3_station2``
     - ``q`` without reset
     - both clocks must run while a reset is asserted (:doc:`interface`, Resets), and its input, ``u_chan2``'s feedthrough register, is 0 during a core reset, so the first edge of every reset clears it. The correlator input register behind it is held in reset until both load the same value
   * - ``rtl/chan/fft_delay.sv:13``, first stage of ``u_chan1``
     - the delay flip-flops without reset
     - their contents leave the FFT before bin 0 of the first frame after a reset or a start (:doc:`fft`, Frame alignment), and the partition holds ``b_valid`` low for three frames plus its latency after both
   * - ``rtl/common/sram_gate.sv:25``, FFT delay memory of ``u_chan3``
     - the gate opens only on the third edge of a request
     - the delay memory is accessed in every cycle while the datapath clock runs, so only the first two accesses after a start are lost, and they change only the spectrum of the frame before the start, which is invalid. A stop of one frame does not even do that, because the drain keeps the datapath clock running into the restart
   * - ``rtl/common/sram_2p_256x16.sv:35``, tap 3 history of ``u_chan3``
     - the gate request ignores the write port
     - the gate then closes before the last history writes of a stop reach the memory, so tap 3 of the last branches keeps older samples, which only the first spectrum after the next start reads, and it is invalid. With coefficient set A the tap 3 coefficients of those branches are 0, so not even that spectrum changes
   * - ``rtl/common/sram_gate.sv:25``, Re XY accumulator of sub-band 0 (control)
     - the gate is always open
     - at the extra edges the request registers load idle requests and the capture register reloads the output that the macro holds, so only the power changes

The first two mutants are equivalent to the design, and so is the clamp of 55 in ``rtl/spol/calib_convert.sv:17`` raised to 63, which the check set aside by its own rule and redrew. The shifted value there is 55 bits wide, so a shift by 55 and a shift by 63 both leave only copies of the sign bit. Each of the three changed modules was proved equal to the original for every input with the SAT solver of Yosys (the closing radix-2 stage by induction from a zero start), and each proof was seen to fail on a change that is not equivalent. The check's own proof settled none of them in its time.

The other six were each applied by hand to a copy of the RTL, confined to the instance that the check names, and all eight runs of attempt 3 were simulated with every top-level output recorded at every ``clk`` and ``ring_clk`` edge, from all ones as the check starts them and from two random starts (Verilator). No output differed from the unchanged design in any cycle of any run, and no run failed. The partitions' ``b_data`` was recorded as well: the lost delay-flop reset and the late FFT memory gate changed it only in spectra presented with ``b_valid`` low, and the tap 3 gate changed no bin. No limit sequence of attempt 3 let a stale word, a lost memory access or an unreset register reach a valid spectrum, so no design fault was found.

The bar cannot be reached with tests on this draw. Two survivors are equivalent to the design, ``gain_xy_shift`` and ``u_bin3_station2`` are equivalent in every sequence that the specification allows, the three partition mutants change only spectra that the specification keeps out of every integration (:doc:`interface`, Spectrum validity), which no port shows, and the eighth is a control mutant beyond the 19 that meet the control bar. The shortfall stays listed in ``signoff/pending`` with the figure 23 of 30.

Release 1.2's first record (``runs/signoff_7.rst``) caught 22 of 30. The check drew the same mutants and gave every one the same verdict but the clamp of 55 in ``rtl/spol/calib_convert.sv:17`` (mutant 11). Its proof that the mutant changes nothing, which set it aside in 15.7 s before, ran into the proof's CPU limit, so the mutant counted as a survivor and the caught replacement (31, the leakage memory's read enable inverted) was not drawn. The cause was the kit's ``sg13g2_mux2_1`` that ``reset_sync`` places as its reset bypass (:doc:`design_review`, C10): the check cut cell instances out of its proof model, so every clear of the design became a free input there. With ``reset_sync`` as before and the other changes kept, the proof ended in 13.6 s and the check gave 23 of 30 (``runs/synth_resets_1.rst``). The check's ``patience`` setting did not lengthen that proof (``patience = 3`` at the top left the limit at 33 s of CPU and the result at 22 of 30). The bypass cell stayed, since a design change to move a mutant's verdict is not made.

The sign-off command's version 1.6d, on which release 1.2's second record ran (``runs/signoff_8.rst``), proves mutant 11 equivalent on the same RTL and redraws it, and the check catches 23 of 30 over all modules and 19 of 20 in control logic, as in release 1.1. Its seven survivors over all modules and its control survivor are the eight of the table above. The shortfall against the bar of 26 stays in ``signoff/pending`` with the figure 23 of 30.

Release 1.4 changed the RTL of the solve, the memory wrappers and the ring node, so the check draws another set. It catches 23 of 30 over all modules and 19 of 20 in control logic (``runs/signoff_10.rst``), and its survivors are of the same kinds as the table's:

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - place
     - change
     - why no port shows it
   * - ``rtl/chan/fft_bf2ii.sv:47``, closing radix-2 stage of ``u_chan1``
     - bit 1 of the negative limit -2048 inverted
     - the halved sum is never below -2048, so the limit is never selected, as above
   * - ``rtl/spol/calib_round.sv:12``, ``u_round_v``
     - bit 5 of the value compared with 32,767 inverted
     - as above
   * - ``rtl/spol/calib.sv:589``
     - ``gain_xy_shift`` without reset
     - loaded before each use, as above
   * - ``rtl/spol/leg_station.sv:10``, ``u_bin3_station2``
     - ``q`` without reset
     - cleared by the first edge of every reset, as above
   * - ``rtl/chan/fft_delay.sv:13``, first stage of ``u_chan1``
     - the delay flip-flops without reset
     - their contents reach only spectra with ``b_valid`` low, as above
   * - ``rtl/common/sram_gate.sv:21``, tap 3 history of ``u_chan1``
     - the gate's first request register stuck at 0
     - the gate then opens only while a request is present or two cycles after it, which the continuous reads and writes of a running filter keep open. At a stop the last history write loses its macro edge, and only the invalid first spectrum after the next start reads that branch
   * - ``rtl/common/sram_2p_256x16.sv:36``, tap 3 history of ``u_chan3``
     - the gate request ignores the write port
     - as the table's mutant of the same line
   * - ``rtl/common/sram_gate.sv:33``, Re XY accumulator of sub-band 0 (control)
     - the gate request stuck at 1
     - the gate is always open, so only the power changes, as above

The two constants are those that the table shows equivalent, and the other five were not simulated apart on this draw. The shortfall stays in ``signoff/pending``.

What is not checked
-------------------

- The sticky overflow bits cannot be set from the ports within a run, because a sum saturates only after 65,536 spectra into one half. The accumulators' saturation is covered by the unit testbench of the correlators and accumulators, and the testbench only checks that the bits stay 0, also after full-scale input.
- The absolute latency of each bus leg is not visible at the ports. The testbench shows only that the legs of a sub-band are equal, because a skew would mispair bins and break every dump and the mismatch counters. The leg latencies are measured by the project's leg latency script.
- No busy answer occurred in any run, because a single ring master cannot reach a node inside its handshake. Busy answers are covered by the ring unit testbench.
- The reset cases move the reset point in whole ring cycles with a random fraction of a cycle. Every ``clk`` cycle of a crossing is covered by the ring unit testbench.
- Scan shift and the shift mode are not exercised. ``scan_en`` and ``test_mode`` are held at 0.
- No ``LEAK`` access is aimed at the first cycles after ``dump_done``. The unit testbench ``calib_tb`` makes one in each of the first three (:doc:`calibration`, Verification).
- The RTL runs start from zeros. Random starts of ``spol`` through its resets are run by the reset tests (`Reset tests from a random start`_). All nine also pass from all ones and from three random starts (Verilator, ``+verilator+rand+reset``, run by hand), which is not part of the committed runs, since the plusarg in ``designs/spol.json`` would take the place of the gate-level runs' all-ones start. Both resets fall 1 ns after time 0, so that their asynchronous reset acts before the first clock edge. Before that, a start other than zeros stopped at the first edge on the unique-case assertion of the solve's phase, because the reset synchronizers' outputs start high and a reset that is low from time 0 acts only at a clock edge.

Blanking floor
--------------

``BLANK`` is stored as at least 6 and resets to 6 (:doc:`interface`, Diode schedule and integration), so a half integrates ``DIODE_HALF`` - max(``BLANK``, 6) spectra, or none where that difference is not positive. The cases use diode halves of 8 frames unless a run names another value, which leaves two integrated spectra in every half. The run ``blank`` checks the floor and the integrations that it shortens. The ``cases`` integration with ``DIODE_HALF`` 6 and ``BLANK`` written as 1 blanks every spectrum of two diode cycles. On RTL with a floor of 4 the ``blank`` run was seen to fail on the reset value, on the frames blanked in the first half and on the counts of the first integration (``runs/eco_tests_1.rst``).

Partition testbench and project checks
--------------------------------------

The partition ``chan`` has its own testbench, ``tb/chan_tb.sv``, which the sign-off command runs at the level ``chan`` for its bench, coverage, mutant and gate-level checks. It is written from :doc:`interface` and :doc:`partition_datapath` and looks only at the ports of ``chan``. It drives the stream and feedthrough inputs, acts as the ring master with ``ring_clk`` at 32.0 ns, and compares every bin whose value the specification defines with the frame-level model ``model/chan_model.py``. The expected values are written beforehand into ``tests/cases/chan/`` by ``model/gen_chan_cases.py`` (``make chan-cases``). The same eight runs also pass in the project's simulator, which runs them in four states (``make chan-bench``). That target first regenerates the cases into the build folder and fails when they differ from the committed ones.

Schedules
~~~~~~~~~

A run is a list of records. A frame record is one input frame, with its *N* samples and ``s_valid`` flags and the spectrum that the partition must return for it. A hold record stands for filler frames with random samples, all present, which the testbench sends while it does a longer piece of ring work such as a coefficient load or a reset sweep. A hold sends at least three fillers and ends at the second frame boundary after the work is done, so that the next record's start is known a frame ahead. A damaged hold leaves one sample of every filler out and lasts at least 260 fillers. After every core reset the stream starts again with a frame boundary 16 edges after the release, as the top does at E0. The exception is the mid-frame core reset of the ``core_reset`` run, after which ``s_sync`` is sent at the second edge after the release, which the partition must ignore (:doc:`partition_datapath`, Frame control), and the first frame starts *N* edges later.

The generator follows the records as the specification defines the partition. ``CTRL.run`` and ``CTRL.shift`` written during frame *j* apply from frame *j* + 1, and a spectrum is valid when its frame and the three before it are good. The bins of a spectrum are compared whenever its frame runs, the coefficients have been loaded and the three running frames before it carry samples that the model knows, valid or not, because the filter and the FFT process every sample. The first three spectra after a core reset or after a running hold are therefore not compared, because the history memories hold samples that the model does not have. A core reset in mid-frame cuts that frame and the two spectra that are still leaving the partition.

An access inside a frame record is placed so that its effect is known. Its last byte is sampled at least four edges after the input register took the frame's ``s_sync``, and its response must begin at least two edges before the next ``s_sync`` is taken. The core side performs the access between these two times, so neither the sampling of ``CTRL`` at the frame boundary nor the change of ``STATUS.running`` one cycle later can fall inside the access. A run in which an access crosses a boundary fails. At ``FFT_LEN`` = 64 the window leaves 57 edges, and every access of the bench is answered inside it.

Checks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - port
     - check at every falling ``clk`` edge outside a core reset
   * - ``b_first``
     - high exactly *F* + 6 edges after the input register took ``s_sync``, for every frame since the last core reset (*F* from the latency table of :doc:`partition_datapath`), and low at every other edge
   * - ``b_valid``
     - the spectrum's validity at all *N* output positions, and low outside spectrum periods
   * - ``b_data``
     - the model's bin at every output position of a compared spectrum, and unchanged from the last bin of a running spectrum to the first edge of the next running frame while the partition is stopped
   * - ``ft_s_out``, ``ft_b_out``
     - ``ft_s_in`` and ``ft_b_in`` of the edge before, with random inputs in every cycle, from the third edge after a core reset
   * - ``b_valid``, ``b_first``
     - 0 from the second edge of a core reset
   * - ``ring_tx_data``, ``ring_tx_frame``
     - eight consecutive bytes a packet, no packet that no request asked for, and ``ring_tx_frame`` low from the second ``ring_clk`` edge of a ring reset
   * - responses
     - byte 0 is 8'h80, with the request's write bit, address and data (the read data for a completed read), and status reset only for a request whose first byte came at most 4 ``ring_clk`` cycles after ``rst_n`` rose

Busy answers are repeated. After every reset of a sweep the written word is read back, and the outcome must match the answer:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - answer
     - word read back
   * - done
     - the new word, or the new data below a cleared ``COEF_HI`` when the write was performed after the core reset
   * - reset, or none after a ring reset
     - the old word, or the new word whole when the request reached the core side before the reset
   * - busy
     - the old word

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - run
     - sequence
   * - ``workload``
     - Coefficient set A loaded while stopped, then 42 running frames of random, low-level, tone and full-scale samples, with the requantizer shift written while running (3, then 1, 6, 0 and 7) and a ``STATUS`` read. Every spectrum after the first three is compared. Prints ``FIGURE cycles``.
   * - ``runstop``
     - Starts, stops and restarts written in mid-frame, stops of two frames, ``STATUS.running`` read while running and while stopped, and coefficient set B loaded while stopped and checked through the spectra after the restart. The three spectra after each restart are compared although they are invalid.
   * - ``missing``
     - Frames with one and with two missing samples (positions 0, 5, *N*/2 and *N* - 1), each of which invalidates its spectrum and the next three. Missing samples in stopped frames and in the first frame of a start. The damaged count in ``STATUS`` is read, cleared, and saturated at 255 by a damaged hold.
   * - ``registers``
     - A register battery while stopped after reset, while running and while stopped again: ``ID``, ``CTRL`` with every bit written, ``STATUS`` and its clear, ``COEF_HI``, writes to ``ID`` and to seven unmapped addresses ignored and read as 0, and two ``COEF_HI`` writes back to back. Requests with hop counts 1 and 127 come back with the count reduced by 1, responses come back unchanged, all four with one forwarding delay, and the ``CTRL`` write addressed to the next node is not performed.
   * - ``refused``
     - A ``COEF`` write and a ``COEF`` read while running are refused and counted, 256 more refusals saturate the count at 255, a ``STATUS`` write clears it, and after a stop every coefficient reads back unchanged. The spectra before and after are compared.
   * - ``core_reset``
     - ``rst_n`` for 16 cycles in a running frame with a ``STATUS`` read in flight, which must be answered done or reset. ``s_sync`` comes at the second edge after the release and every *N* edges from then on, and ``b_first`` must not answer the first of these. The registers then read their reset values, and after a restart without a new load the spectra match the model, so the coefficient memory kept its words. Then, stopped, ``rst_n`` for 16 cycles at each of 117 cycles of a write to the last ``COEF`` word, from 20 cycles before its first byte, so that the request also starts in the first ring cycle after the release, to past its response. The word is restored afterwards.
   * - ``ring_reset``
     - ``ring_rst_n`` for 8 ring cycles while running, with a ``STATUS`` read in flight that gets no response. Every spectrum is still compared. A packet started at the release is ignored whole, and an access 3 ring cycles after the release is done. Then ``ring_rst_n`` at each of 97 cycles of a ``COEF_HI`` write while running.
   * - ``both_resets``
     - Both resets together for 8 ring cycles in a running frame, followed by the reset values, a restart without a new load and compared spectra. Then, stopped, both resets at each of 145 cycles of a write to the last ``COEF`` word, from 48 cycles before its first byte.

Every case of a sweep starts at a falling ``ring_clk`` edge, so the offsets step through the request, the crossing and the response one ``clk`` cycle at a time. The runs take 0.04 to 0.3 s each under Verilator and 11 s together in four states at ``FFT_LEN`` = 128.

Case files
~~~~~~~~~~

``tests/cases/chan/`` holds one folder per run and two coefficient tables, generated for the ``FFT_LEN`` of ``rtl/common/spol_pkg.sv``. The testbench stops with an error when they were made for another length.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - file
     - content
   * - ``records.hex``
     - 128-bit words. Word 0 is {4348_414E\ :sub:`16`, *N*, records, seed}. Then one word per record: [127:96] the expected ``STATUS`` of a read or battery, [95:64] the argument, [63:56] the action, [55:40] the spectrum's place in ``expect.hex``, [39:24] the frame's place in ``stream.hex``, and the flags [0] hold, [1] running, [2] valid, [3] compared, [4] damaged fillers, [5] cut by a reset
   * - ``stream.hex``
     - {``s_valid``, ``s_data``} of each sample, *N* per frame record
   * - ``expect.hex``
     - ``b_data`` of each output position, *N* per compared spectrum
   * - ``coef_a.hex``, ``coef_b.hex``
     - the count, then {branch, 48-bit word} grouped by the upper 16 bits. Set A has random taps whose upper 16 bits take four values, set B replaces the branches *p* mod 4 = 2

.. list-table::
   :header-rows: 1
   :widths: 10 26 64

   * - action
     - name
     - argument
   * - 01
     - ``CTRL`` write
     - the value
   * - 02, 03
     - ``STATUS`` read, ``STATUS`` write
     -
   * - 04, 05
     - refused ``COEF`` write, read
     - the branch
   * - 06, 07, 08
     - ``rst_n``, ``ring_rst_n``, both in mid-frame
     - edges from the last byte of the read in flight to the reset
   * - 10
     - hold: coefficient load
     - 0 for set A, 1 for set B
   * - 11
     - hold: register battery
     - the expected ``CTRL``, with [31] set when ``COEF_HI`` must read 0
   * - 12, 13
     - hold: 256 refusals, damaged fillers
     -
   * - 14, 15, 16
     - hold: ring, core and both-reset sweep
     - the branch that a core sweep writes
   * - 17
     - hold: every coefficient read back
     -

Leg latency test
~~~~~~~~~~~~~~~~

``tests/legs/leg_tb.sv`` (``make legs``) simulates the whole ``spol`` and measures all eight legs from inside. It loads random coefficients into every partition, starts all four, and records at every edge the ADC pins, each partition's input register, each partition's output registers and each correlator input register (``u_correlator_input0`` to ``u_correlator_input3``). The latency of a leg is the one delay at which its far end repeats its near end over 3·*N* edges, counted in registers, so a stream leg counts the pins as the start of its first register. The legs are measured once with all partitions running and once with ``u_chan0`` stopped, whose feedthrough carries ``u_chan1``'s legs. The test also checks that every partition input register holds ``s_sync`` with sample 0 of each frame, on the same edge in all four, and that ``b_valid`` is high on running partitions and low on the stopped one. It passes when all sixteen measurements read 3 cycles. The probes are named once at the top of the file after ``rtl/spol/spol.sv`` and ``rtl/chan/chan.sv``. The same testbench runs on the final netlists of both levels by ``make legs-netlist``. There ``scripts/leg_probes`` finds every probed bit as the flip-flop whose instance name is the register bit followed by the cell's kind, writes the flip-flops' Q pins as the probes into a header that is read ahead of the testbench, and stops when a bit has no such flip-flop.

Four-state reset simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/four_state_sim`` (``make four-state``) runs ``tests/four_state/four_state_tb.sv``, a short simulation of ``spol`` in four states, in which every register and memory starts unknown. Both resets are asserted at their minimum lengths. Then all four partitions are started and one integration (``DIODE_HALF`` 8, ``CYCLES`` 1) runs to its dump. The coefficient and leakage memories are never written, so the datapath carries unknown values throughout. From the first edge of the reset on, ``stokes_valid``, ``fe_diode_on``, ``fe_blank``, ``ring_tx_frame`` and each partition's ``b_valid`` and ``b_first`` must be 0 or 1 at every edge, and the dump must send its 2·*N* words.

Scan shift simulation
~~~~~~~~~~~~~~~~~~~~~

``scripts/scan_shift`` (``make scan-shift-chan`` and ``make scan-shift-spol``) reads the chain list from the stitch stage's log, one line ``scan chain P: clock ROOT, L flops`` a chain, and writes the latest stitched layout of the level as Verilog with OpenROAD. It simulates that netlist in four states with the kit's cell and SRAM models in shift mode, with ``scan_en`` and ``test_mode`` at 1, both resets inactive and both clocks at 40 ns. Every chain is fed its own random pattern on its own clock, and it passes when its ``scan_out`` repeats the pattern after exactly the number of flops that the log gives, over 256 bits. At the top, the partition's netlist and chain list are read as well, and the seven chains of each copy take the scan ports from 7 on in the order of :doc:`interface`. A chain that is cut, shorter, longer or unknown therefore fails.

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - testbench, sign-off command
     - ``signoff run signoff/chan.toml --only design,bench,coverage,mutants`` at ``FFT_LEN`` = 128: all eight runs pass and coverage passes. The mutants check catches 19 of 20 mutants in control logic and 26 of 30 over all modules, which meets both bars (see below)
   * - testbench, four states
     - ``make chan-bench``: all eight runs pass
   * - testbench on netlists
     - the whole sign-off run on chan-route-10 (``runs/signoff_2.rst``): gatesim passes all eight runs on the synthesized and the final netlist, from three random starts and from all ones
   * - testbench, other lengths
     - all eight runs pass at ``FFT_LEN`` = 64 and 256, with cases generated for each length and ``spol_pkg`` changed in a copy, and at 128 from random register and memory contents (Verilator, two seeds)
   * - leg latency
     - ``make legs`` and ``make legs-netlist`` (final netlists of chan-route-10 and spol-route-11): all sixteen measurements read 3 cycles
   * - four-state
     - ``make four-state``: 4,427 edges judged, no unknown control output, 256 words in the dump
   * - scan shift, ``chan``
     - ``make scan-shift-chan`` on the routed layout of chan-route-10: all seven chains pass (six of 527 to 532 flops on ``clk``, one of 92 on ``ring_clk``)
   * - scan shift, ``spol``
     - ``make scan-shift-spol`` on the routed layouts of spol-route-11 and chan-route-10: all 35 chains pass (the top's six ``clk`` chains of 818 flops and its ``ring_clk`` chain of 101, and the seven chains of each copy)

The lost reset of ``u_core_reset.stage1`` lets the core leave reset one edge early, so the partition takes an ``s_sync`` at the second edge after the release. The ``core_reset`` run catches it with the ``s_sync`` that it sends at that edge. The four mutants that still survive over all modules change no port value in any sequence that the specification allows. Two are lost resets of registers whose inputs are 0 while the core is in reset, so the first edge of the reset clears them (``u_ring.u_core.req_valid``, whose request synchronizer is held in reset, and the coefficient memory's gate request ``request_d1``). One is the tap 3 history memory's clock-gate enable stuck at 1, at whose extra edges the request registers load idle requests and the capture register reloads the word that the macro holds, so only the power changes. The last is the lost reset of the filter's product registers (``product_q``), which are clocked only while the datapath clock runs. Their first value after a start enters the FFT before sample 0 of the first running frame, so it reaches only the spectrum of the frame before the start, which leaves with ``b_valid`` low. Copies of the design with each of the four changes pass all eight runs from zeros and from random register and memory contents (Verilator, three seeds).

Release 1.4 changed the memory wrappers and the ring node, and the partition's check now catches 26 of 30 over all modules and 16 of 20 in control logic (``runs/signoff_10.rst``), against bars of 26 and 14. Its survivors over all modules are of the kinds above: the lost resets of ``u_ring.u_core.req_valid``, of the FFT delay memory's gate request ``request_d1`` and of ``product_q``, and the tap 3 history memory's clock-gate enable stuck at 1. The control survivors change only the clocking of idle memories or guard against races that zero-delay simulation cannot make. The coefficient memory's falling-edge reset copy stuck at 1 lets a request that a core reset catches before the falling edge reach its macro edge, which the specification allows, since the ring then answers reset. The ring reset's first synchronizer stage stuck at 1 leaves ``ring_active`` high, which matters only where a ring reset and the request that it clears are resolved on different edges. The coefficient memory's second gate request stuck at 1 keeps that gate open, and the tap 3 history memory's first gate request inverted changes only edges at which the filter's continuous requests already keep the gate open, or idle edges.

An earlier layout failed chain 0 and the final-netlist runs, because the tie-low net that synthesis gave ``scan_out[0]`` kept the port's name after stitching, so that the tie cell and the chain both drove the port. The stitch stage now renames such a net (``flow/stitch.tcl``).

Each check was seen to fail once on a deliberately altered copy in the build folder:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - change
     - failure
   * - requantizer rounding removed
     - ``workload`` fails from record 5, output position 0, expected e7ec, seen e7eb
   * - one more ``leg_station`` in ``u_chan1``'s bin leg
     - the bin leg of ``u_chan1`` reads 4 cycles in both measurements
   * - reset of ``stokes_valid`` removed
     - ``stokes_valid`` is unknown from the first edge on
   * - chain 3 cut after 200 flops
     - chain 3 returns the pattern after 332 flops, not 532
   * - ``ring_core_side`` without the reset of ``req_valid``, so that it holds through the reset
     - the core and both-reset sweeps see the write performed after the release with ``COEF_HI`` cleared, although it was answered reset or lost
   * - ``reset_sync`` without the reset of ``stage1``
     - ``core_reset`` fails with ``b_first`` high 146 edges after the ``s_sync`` at the second edge after the release

What is not checked
~~~~~~~~~~~~~~~~~~~

- The partition testbench holds ``scan_en`` and ``test_mode`` at 0. Shift mode is covered by the scan shift simulation, which checks shifting and not capture.
- A packet shorter than eight bytes is never sent, because the specification gives no outcome for one. This is the one line of ``ring_link`` that coverage reports.
- ``ring_clk`` is exactly four ``clk`` periods at one phase in every run, so the node's synchronizers always sample the other clock at the same point. No busy answer occurred, because a single ring master cannot reach the node inside its handshake. Both are covered by the ring unit testbench.
- A ``COEF`` access in the one cycle in which a start takes effect is not made.
- The four-state simulation covers one reset from power-up and judges only the control outputs.

Reset tests from a random start
-------------------------------

``tests/reset/reset_tb.sv`` applies the resets to the whole ``spol`` at their minimum lengths from a random start state. The project's simulator runs ``spol`` in two states with every value drawn from the run's seed, and the testbench judges only the ports, with each partition's ``b_valid`` and ``b_first`` probed inside. ``clk`` runs at 8.0 ns and ``ring_clk`` at 32.0 ns, at a phase drawn from the seed and kept clear of the ``clk`` edges. The resets of every case fall and rise 1 ns after a falling ``clk`` edge.

A run starts with both resets together, checks the reset value of every top and partition register, and writes one target word. It then measures the round trip of that write (34 ring cycles) and sweeps 168 ``clk`` cycles, the round trip and 8 ring cycles more, from the first byte of a write. Each reset kind is started once in each cycle of the sweep. Between cases the partitions run, integrations are enabled (``DIODE_HALF`` 7, ``BLANK`` 6, ``CYCLES`` 1), the ADC samples are random and ``stokes_ready`` is low in one cycle of eight. A run also holds ``rst_n`` low while every node is read and written, and applies each reset kind twice at a random word of a dump.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - case
     - expected at the ports
   * - ``rst_n`` alone
     - 0.5 ns into the reset and at every edge of it ``stokes_valid`` and ``fe_diode_on`` are 0 and ``fe_blank`` is 1, and ``b_valid`` and ``b_first`` are 0 from its second edge. The write is never lost. A write answered done reads the written word, and one answered busy or refused the old word. A write whose first byte reaches its node after ``rst_n`` fell finds the staging register (``LEAK_HI`` or ``COEF_HI``) at 0, so it can only write 0 there, it must be answered reset while ``rst_n`` is low, and it reads the old word unless it was answered done. The first write after the release, sent in the first ring cycle in about a third of the cases, is answered done or reset and reads accordingly
   * - ``ring_rst_n`` alone
     - ``ring_tx_frame`` is 0 from 0.5 ns into the reset. The write is answered done or lost, and a write answered done is performed. A write sent in the first ring cycle after the release is ignored whole and no packet leaves ``ring_tx``. ``CTRL``, ``DIODE_HALF`` and each partition's ``CTRL`` keep their values
   * - both together
     - as each reset alone, with the write lost or answered done
   * - ``rst_n`` held
     - every node answers a read and a write with status reset, and nothing is written
   * - in a dump
     - a whole dump of 2·*N* words follows the reset

Every run also checks these at all times. No control output is unknown. ``fe_diode_on`` and ``fe_blank`` change only at frame boundaries and follow the integration schedule from E0, 16 edges after a core reset. ``b_first`` marks output position 0 of every spectrum, and ``b_valid`` rises at a spectrum start three frames after the partition was started. ``stokes_valid`` is high only in a dump, and a word waiting for ``stokes_ready`` does not change. Every response has the header, address and status of :doc:`ring`, a write echoes its data, a reset answer comes at most 4 ``ring_clk`` cycles after ``rst_n`` rises, and no packet leaves ``ring_tx`` without a request. All registers read their reset values after power-up, after the first and last case of the ``rst_n`` and both sweeps, after the held reset and after each core reset in a dump.

``make reset-tests`` runs the four runs below and the three runs of the window bench (below), at most three at a time with one simulator thread each, and fails when a simulation fails or its log does not end with ``RESET PASS`` (``WINDOW PASS`` for the window bench). The run folder is ``$(BUILD)/reset``.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 66

   * - run
     - seed
     - hop
     - target word
   * - ``top1``
     - 1
     - 0
     - ``LEAK`` word 178 of the top, ``THRESHOLD`` in the ring reset sweep
   * - ``chan1``
     - 2
     - 2
     - ``COEF`` word 26 of ``u_chan1``
   * - ``chan2``
     - 3
     - 4
     - ``COEF`` word 83 of ``u_chan2``, the last node of the ring
   * - ``top4``
     - 4
     - 0
     - ``LEAK`` word 91 of the top, ``THRESHOLD`` in the ring reset sweep

All four pass. Each run has 170 cases of each reset kind and takes 61 to 70 s, and the four take 2 min 11 s together on three cores. In ``top1``, ``rst_n`` alone gave 118 writes answered done and 50 answered reset, and the sweeps of the ring reset and of both resets lost 124 and 128 writes. The testbench also builds under Verilator (``--binary --timing``, 37 s) and all four runs pass there from random starts (``--x-initial unique``, ``+verilator+rand+reset+2`` with the run's seed), in 5.3 to 5.7 s each. These Verilator runs were made by hand and are not a make target.

The runs found review case C6 of :doc:`design_review`. A core reset that fell while a request was loading into its node and ended before the load was not seen by the ring side, and the write was performed after the reset with the staging register cleared and answered done. ``top1`` failed in ``clk`` cycles 0 to 13 of the ``rst_n`` sweep before the change to ``ring_link``.

The window bench ``tests/reset/window_tb.sv`` starts from random register contents in the same way and aims single core resets at the edges of one ``COEF`` or ``LEAK`` write, where the wrapper's registers must not move the macro's pins inside its timing windows. The kit's SRAM models declare these setup, hold and width checks, but their notifier drives nothing, so ``tests/reset/window_watch.sv`` binds a monitor to every coefficient and leakage macro and to the core side of every ring node. The macro monitor writes ``DEAD`` into the addressed word when, at a rising ``A_CLK`` edge with ``A_MEN`` high, one of ``A_MEN``, ``A_WEN``, ``A_REN``, ``A_ADDR`` and ``A_DIN`` changed inside its setup or hold window, when the clock gate's enable changed inside the gate's setup or hold window, which could pass a runt pulse to ``A_CLK``, or when ``A_CLK`` stayed high for less than its minimum width. Where the address moved inside the window, the word at the old address is damaged as well. The node monitor damages the held response (``held_rdata`` set to ``DEADDEAD``, and ``held_refused`` inverted if the refusal changed) when the register block's response changes inside the setup or hold window of the edge at which the held response loads. The windows are the largest values of the slow corner's Liberty tables of each macro, of the clock gate ``sg13g2_slgcp_1`` and, for the held response, of ``sg13g2_sdfrbpq_1``, and they are set as parameters in ``window_watch.sv``.

.. list-table::
   :header-rows: 1
   :widths: 16 8 76

   * - run
     - seed
     - sequence and checks
   * - ``window_coef``
     - 11
     - The coefficient memory of ``u_chan1``. One undisturbed write gives the times from its first byte to the edge at which the wrapper's request registers load and to the macro's write edge one ``clk`` cycle later. Words 37, 38 and 39 are then written with ``rst_n`` falling 0.25 ns before the write edge, 0.25 ns after it, and 0.25 ns before the load edge. Each reset must meet the edge that it aims at. After each one every word of the memory is read back over the ring: the target word must be old or new whole, new if the write was answered done, and every other word unchanged.
   * - ``window_leak``
     - 12
     - As ``window_coef``, on the leakage memory of the top.
   * - ``window_held``
     - 13
     - A read of the top's ``ID``, with ``ring_clk`` rising 0.03 ns and ``rst_n`` falling 0.06 ns after the edge at which the held response loads. The read must be answered reset, or done with the right ``ID``, and ``ID`` must read right after the reset.

All three pass. In ``window_coef`` and ``window_leak`` the monitor records no violation, every write crossed by a reset is answered reset, words 37 and 38 hold the new value and word 39 the old one. In ``window_held`` the monitor damages the held response, because the register block's response clears with the core reset, but the acknowledge does not rise and the read is answered reset. The failures of the window bench on the sources before the mends of the memory wrappers and ``ring_core_side`` are recorded in ``runs/mends_1.rst``.

``make reset-tests-bad`` runs ``top1`` on two changed copies of the RTL in the run folder, and ``window_coef`` and ``window_held`` aimed 8 ns late (``+aim_error=8.0``). It passes only when each fails with its expected message:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - change
     - failure
   * - ``ring_link`` decides without the core reset seen during the load, as before C6
     - 14 errors in ``clk`` cycles 0 to 13 of the ``rst_n`` sweep, for example a write answered done that reads 000000001d5ce973 after 25812b651d5ce973 was written
   * - ``diode_half`` without its reset
     - 10 errors. ``DIODE_HALF`` reads 000064d9 after power-up and 00000007 after every core reset, where 00000010 is expected
   * - window bench aimed one ``clk`` cycle late
     - every reset reports its window missed, 3 in ``window_coef`` and 1 in ``window_held``, for example ``COEF, write edge setup: the reset missed its window, the request registers loaded word 37 at 6268.000 ns, not at 6276.000 ns``

The reset tests do not cover the following:

- They run on the RTL only, at ``FFT_LEN`` = 128, and not on the netlists.
- The Stokes words and bins are counted and timed but not compared with the model.
- In ``reset_tb`` only writes are crossed by a reset. One target word is swept in each run, and hops 1 and 3 are not targets.
- The ``ring_clk`` phase of ``reset_tb`` is fixed within a run and kept out of the synchronizers' setup windows, so the cases of :doc:`ring` that depend on a reset edge within a setup window are not reached.
- After a ring reset, requests are sent only in the first ring cycle after the release or from the fourth on.
- No busy answer occurs, and ``scan_en`` and ``test_mode`` are held at 0.
- The window monitors model the macro pins and the gate enables only. A runt that clocks the wrapper's own request registers, and metastability in the falling-edge reset copy and in the synchronizers, are not modelled.
- Each window case uses one offset, one target word, one seed and one ring phase, on ``u_chan1``'s coefficient memory and the top's leakage memory. The reset before the load edge finds the macro idle, so it shows only that such a request is dropped whole. No dump runs near the ``LEAK`` writes.
- The window bench names internal signals: the clock gates' enables, the kit model's memory array and the held response.
