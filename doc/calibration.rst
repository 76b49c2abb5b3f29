Correlation, accumulation and calibration
=========================================

Each sub-band of the top has a correlator ``xcorr`` and an accumulator unit ``accum``. The correlator multiplies the X and Y bins of one bin position, and the accumulator adds the products into four two-port 512x32 memories, one half for the diode-on spectra and one for the diode-off spectra. At the end of every integration the solve ``calib`` reads both sub-bands bin by bin, takes each bin's gain ratio and phase from the on-minus-off difference, applies the bin's leakage terms and gain and sends one Stokes word per bin to ``stokes_port``. This document gives the arithmetic of all three units bit for bit, as the reference model in ``model/correlate.py`` and ``model/calib.py`` computes it, and the cycle timing that the units show to their neighbours. What is seen at the top's ports is specified in :doc:`interface`.

*N* is ``FFT_LEN``. A bin position *a* is the output position of a partition (0 <= *a* < *N*), and frequency bin *f* = bitrev(*a*). In the formulas below all quantities are integers, ``>>`` is an arithmetic shift (a floor), and no intermediate value wraps.

Correlation
-----------

A bin word carries I in [15:8] and Q in [7:0], both two's complement. With X the bin of the sub-band's near partition (``u_chan0`` or ``u_chan2``) and Y that of the far partition, the correlator forms the products of X·conj(Y):

.. list-table::
   :header-rows: 1
   :widths: 16 40 20 24

   * - product
     - formula
     - range
     - format
   * - XX
     - XI·XI + XQ·XQ
     - 0 to 32,768
     - 16 bits unsigned
   * - YY
     - YI·YI + YQ·YQ
     - 0 to 32,768
     - 16 bits unsigned
   * - XYR
     - XI·YI + XQ·YQ
     - -32,512 to 32,768
     - 17 bits signed
   * - XYI
     - XQ·YI - XI·YQ
     - -32,640 to 32,640
     - 17 bits signed

The correlator takes its inputs from the correlator input registers in ``spol``. The bin position counts from 0 at the cycle in which the X input shows ``first`` and advances every cycle. The three spectrum tags of ``frame_ctrl`` (on half, integrated, last of the integration) are taken in that same cycle and hold for one spectrum period of *N* cycles. Bins that no ``first`` announced therefore carry no tags and are never integrated. A bin is valid when both inputs show ``valid``. The product registers load only for bins that are accumulated, so the products of other bins are undefined. The correlator pulses ``mismatch`` one cycle after every cycle in which the ``valid`` or the ``first`` of its two inputs differ.

Accumulation
------------

Address and halves
~~~~~~~~~~~~~~~~~~

The four memories of a sub-band hold XX, YY, XYR and XYI. A bin of the on half is stored at address 256 + *a*, a bin of the off half at address *a*, so addresses *N* to 255 and 256 + *N* to 511 are unused when *N* is below 256. XX and YY are held as 32-bit unsigned sums and XYR and XYI as 32-bit two's complement sums.

Read, add and write
~~~~~~~~~~~~~~~~~~~

A bin is accumulated when it is valid and its spectrum is integrated. In the cycle *t* in which the bin is at the correlator input, the accumulator requests a read of its address on port A. The sum arrives in cycle *t* + 3, together with the registered products of the correlator, and the new sum is requested as a write on port B in the same cycle, so the memory holds it from the end of cycle *t* + 4. The same address comes back *N* cycles later at the earliest, so a read never meets an outstanding write.

Each sum saturates: XX and YY at 2\ :sup:`32` - 1, XYR and XYI at -2\ :sup:`31` and 2\ :sup:`31` - 1. A write in which any of the four sums saturates gives one pulse on ``overflow`` in cycle *t* + 4. The sticky bit of ``STATUS`` is held in ``spol_regs``.

The first spectrum that a half receives after a core reset or a dump is written instead of added, so stale or power-up contents never enter a sum and no clearing pass is needed. The accumulator keeps one overwrite flag per half, set by reset and by ``dump_clear``, and clears it at the end of the first whole spectrum of that half. A bin of an overwritten spectrum skips its read.

Counts
~~~~~~

A spectrum is whole when all *N* bins from ``first`` onwards were accumulated. Only a whole spectrum advances the count of its half, *n*\ :sub:`on` or *n*\ :sub:`off`, and pulses ``spectrum_done`` one cycle after its last bin. The counts are 16 bits and stop at 65,535. A spectrum of which only some bins were valid, which happens only when the two partitions disagree and ``mismatch`` counts it, adds its valid bins but no count.

The spectrum tagged last of the integration pulses ``integration_done`` in cycle *t* + 4 of its last bin, one cycle after the last write request, whether or not the spectrum was accumulated. A read requested from then on sees every sum of the integration.

Dump read and clear
~~~~~~~~~~~~~~~~~~~

During a dump no bin is accumulated. A ``dump_rd`` pulse in cycle *r* with position ``dump_addr`` reads the on half through port A and the off half through port B, and ``dump_sums`` carries all eight sums from cycle *r* + 3 until the next read of the accumulator completes:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits of ``dump_sums``
     - sum
   * - [255:224], [223:192]
     - XX on, XX off
   * - [191:160], [159:128]
     - YY on, YY off
   * - [127:96], [95:64]
     - XYR on, XYR off
   * - [63:32], [31:0]
     - XYI on, XYI off

``dump_clear`` (the solve's ``dump_done``) sets both overwrite flags and clears both counts.

Solve
-----

Calibration model
~~~~~~~~~~~~~~~~~

The noise diode adds the same, fully correlated power to X and Y through each polarization's own gain. On the means of a bin, the on-minus-off difference therefore holds only the diode seen through the gains: dXX = \|g\ :sub:`X`\|²·P, dYY = \|g\ :sub:`Y`\|²·P and dXY = g\ :sub:`X`·conj(g\ :sub:`Y`)·P, where P is the diode's power. The off half holds the sky through the same gains. In units of the diode's power, and with the gains removed,

   x = XX\ :sub:`off` / dXX, y = YY\ :sub:`off` / dYY, c = XY\ :sub:`off` / dXY = XY\ :sub:`off`·conj(dXY) / (dXX·dYY)

where all terms are means per spectrum, and the last form uses \|dXY\|² = dXX·dYY, so neither a square root nor an arctangent is needed. The Stokes parameters follow as

   I = x + y, Q = x - y, U = 2·Re(c), V = 2·Im(c).

The sign convention is that of XY = X·conj(Y): U is positive for X and Y in phase, and V is positive when X leads Y by a quarter period. A receiver whose mixing inverts the sign of the phase reports V with the opposite sign, and the leakage term of V cannot correct that.

The bin's leakage word then removes the leakage of I into Q, U and V and scales all four by the diode's temperature:

   I' = G·I, Q' = G·(Q - L\ :sub:`Q`·I), U' = G·(U - L\ :sub:`U`·I), V' = G·(V - L\ :sub:`V`·I)

Leakage word
~~~~~~~~~~~~

Word 256·*sub-band* + *f* of the single-port 512x64 memory holds the terms of frequency bin *f*:

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - term
     - format
   * - [63:48]
     - L\ :sub:`Q`
     - signed Q1.15, leakage of I into Q
   * - [47:32]
     - L\ :sub:`U`
     - signed Q1.15, leakage of I into U
   * - [31:16]
     - L\ :sub:`V`
     - signed Q1.15, leakage of I into V
   * - [15:0]
     - G
     - unsigned Q4.12, the diode's temperature in the output unit

A ring write of ``LEAK[i]`` stores {``LEAK_HI``, data}, so ``LEAK_HI`` carries L\ :sub:`Q` and L\ :sub:`U` and the data L\ :sub:`V` and G.

Output word
~~~~~~~~~~~

The word is {I', Q', U', V'}, I' in [63:48], each a signed Q8.8 field (2\ :sup:`-8` steps) saturated to -32,767 to 32,767. The value 16'h8000 is never produced by a valid bin and marks a bin that cannot be calibrated: such a bin is sent as 64'h8000_8000_8000_8000.

Sums, differences and the test
------------------------------

With *a* = *n*\ :sub:`on` and *b* = *n*\ :sub:`off` of the bin's sub-band, the solve cross-multiplies the sums by the counts, so that it works on means without a division:

   P\ :sub:`XX` = XX\ :sub:`off`·*a*, dXX = XX\ :sub:`on`·*b* - XX\ :sub:`off`·*a*

and in the same way P\ :sub:`YY`, dYY, P\ :sub:`R` = XYR\ :sub:`off`·*a*, dR, P\ :sub:`I` = XYI\ :sub:`off`·*a* and dI. Each difference is *a*·*b* times the difference of the means, and each P is *a*·*b* times the off mean. All eight values are exact and lie between -2\ :sup:`48` and 2\ :sup:`48`.

A bin is invalid when *a* = 0, *b* = 0, dXX <= T·*a*·*b* or dYY <= T·*a*·*b*, with T = ``THRESHOLD``. The comparison is exact (T·*a*·*b* has up to 64 bits, and the solve holds it as min(T·*a*·*b*, 2\ :sup:`48` - 1), which gives the same result because dXX and dYY stay below 2\ :sup:`48` - 1). A valid bin therefore has dXX and dYY of at least 1.

Fixed-point arithmetic
----------------------

Every step below is exact except where a shift discards bits, and every such shift is a floor. The reference model follows these steps line by line.

Mantissas
~~~~~~~~~

A value *v* is represented by a mantissa *m* and an exponent *e* with *m* = *v* >> *e* (or *v* << -*e* when *e* is negative), where *e* = len(*v* XOR sign(*v*)) - 16 and len is the number of significant bits. A positive mantissa lies in [2\ :sup:`15`, 2\ :sup:`16`), a negative one in [-2\ :sup:`16`, -2\ :sup:`15`), and zero has *m* = 0 and *e* = -16. Mantissas are 17-bit signed values, and 16-bit unsigned where the value is positive.

A pair of values shares the exponent of the larger one: *e* = max(*e*\ :sub:`1`, *e*\ :sub:`2`) and each mantissa is its value >> *e*. The pairs are (P\ :sub:`R`, P\ :sub:`I`) with exponent *e*\ :sub:`P`, (dR, dI) with *e*\ :sub:`D` and the cross product below with *e*\ :sub:`C`.

Products of two unsigned mantissas are renormalized to 16 bits: a product *p* >= 2\ :sup:`31` gives (*p* >> 16, *s* = 16) and a smaller one (*p* >> 15, *s* = 15).

Reciprocals and gain
~~~~~~~~~~~~~~~~~~~~

With (*m*\ :sub:`XX`, *e*\ :sub:`XX`) the mantissa of dXX,

   R\ :sub:`X` = floor((2\ :sup:`31` - 1) / *m*\ :sub:`XX`), between 32,768 and 65,535

so 1/dXX is about R\ :sub:`X`·2\ :sup:`-31-eXX`, and R\ :sub:`Y` is formed from dYY in the same way. The gain G has the mantissa (*m*\ :sub:`G`, *e*\ :sub:`G`), *e*\ :sub:`G` between -16 and 0. Three renormalized products carry the gain over the differences:

   (*g*\ :sub:`X`, *s*\ :sub:`X`) from *m*\ :sub:`G`·R\ :sub:`X`, (*g*\ :sub:`Y`, *s*\ :sub:`Y`) from *m*\ :sub:`G`·R\ :sub:`Y`, (*g*\ :sub:`XY`, *s*\ :sub:`XY`) from *g*\ :sub:`X`·R\ :sub:`Y`

A gain of 0 gives zero mantissas and fields of 0.

x, y and the cross term
~~~~~~~~~~~~~~~~~~~~~~~

The scaled values are formed in wide units of 2\ :sup:`-12` by

   W(*p*, *k*) = clamp(*p* << *k* or *p* >> -*k*, -2\ :sup:`20`, 2\ :sup:`20` - 1)

   X = W(*m*\ :sub:`PXX`·*g*\ :sub:`X`, *e*\ :sub:`PXX` - *e*\ :sub:`XX` + *e*\ :sub:`G` + *s*\ :sub:`X` - 31)

   Y = W(*m*\ :sub:`PYY`·*g*\ :sub:`Y`, *e*\ :sub:`PYY` - *e*\ :sub:`YY` + *e*\ :sub:`G` + *s*\ :sub:`Y` - 31)

The cross product of the mantissa pairs is exact (35 bits each):

   C\ :sub:`R` = *m*\ :sub:`PR`·*m*\ :sub:`DR` + *m*\ :sub:`PI`·*m*\ :sub:`DI`, C\ :sub:`I` = *m*\ :sub:`PI`·*m*\ :sub:`DR` - *m*\ :sub:`PR`·*m*\ :sub:`DI`

and with the pair mantissas (*n*\ :sub:`R`, *n*\ :sub:`I`, *e*\ :sub:`C`) of (C\ :sub:`R`, C\ :sub:`I`) and *k*\ :sub:`C` = *e*\ :sub:`P` + *e*\ :sub:`D` + *e*\ :sub:`C` - *e*\ :sub:`XX` - *e*\ :sub:`YY` + *e*\ :sub:`G` + *s*\ :sub:`X` + *s*\ :sub:`XY` - 61,

   U\ :sub:`W` = W(*n*\ :sub:`R`·*g*\ :sub:`XY`, *k*\ :sub:`C`), V\ :sub:`W` = W(*n*\ :sub:`I`·*g*\ :sub:`XY`, *k*\ :sub:`C`)

which already include the factor 2 of U and V. X and Y are G·x and G·y, and U\ :sub:`W` and V\ :sub:`W` are G·U and G·V, all in units of 2\ :sup:`-12`. The wide range of ±256 is twice the output's, so a clamp acts only on a bin whose I' saturates or on a field that saturates anyway. Q', U' and V' of a bin whose I' saturates are formed from the clamped and saturated values and carry no meaning.

Fields
~~~~~~

The fields are rounded half up from wide units to Q8.8 and saturated by F(*w*) = clamp((*w* + 8) >> 4, -32,767, 32,767):

   I' = F(X + Y)

   Q' = F(X - Y - ((L\ :sub:`Q`·I') >> 11))

   U' = F(U\ :sub:`W` - ((L\ :sub:`U`·I') >> 11))

   V' = F(V\ :sub:`W` - ((L\ :sub:`V`·I') >> 11))

The leakage terms multiply the rounded I' (Q1.15 times Q8.8, shifted to wide units). Applying G before the leakage subtraction is the same as the formula of the model, because both are linear.

Accuracy
~~~~~~~~

``tests/unit/topdp/check_accuracy.py`` compares the fields with the formulas of the model in double precision, over random bins with counts from 1 to 65,535, diode powers from 0.5% to 150% of the sky and gains from 2\ :sup:`-12` to 16, leaving out invalid bins and fields beyond ±125. Over 250,000 bins on each of eight seeds (2 to 9) the largest error is 3.42 steps of 2\ :sup:`-8`, in V', and the mean is 0.25 to 0.27 steps, of which rounding to Q8.8 alone gives 0.25. The regression runs the check on 20,000 bins of seed 1, whose largest error is 2.1 steps, and fails it above 2.5 steps. That limit holds for this draw only and is not a bound of the solve.

Dump sequence
-------------

A dump starts with ``dump_start``. The solve works in slots of four cycles, the first slot starting in the cycle after ``dump_start``. It reads sub-band 0 for *f* = 0 to *N* - 1 and then sub-band 1 in the same order, from accumulator position bitrev(*f*). The first slot of each sub-band computes T·*a*·*b* and the test *a*·*b* > 0 for that sub-band on the solve's multipliers and reads no bin. Every later slot issues one bin if ``credit`` is 1 in its first cycle, and stays empty otherwise, so backpressure on ``stokes_ready`` delays the dump and never drops a word. Issuing a bin pulses ``issue`` to ``stokes_port`` and ``dump_rd`` to the bin's accumulator in the same cycle.

The Stokes word of a bin arrives on ``word`` with ``word_valid`` 27 cycles after its ``issue``, and the words leave in issue order. ``dump_done`` pulses 19 cycles after the last issue, when the last leakage read has been made and the accumulators' sums and counts are no longer needed. The solve holds the leakage terms of that read, so a ring access to the leakage memory accepted from the next cycle on leaves the dump's words unchanged. The pulse clears the accumulators (``dump_clear``) and lets ``frame_ctrl`` start the next integration.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - event, with ``credit`` always 1
     - cycle, ``dump_start`` at 0
   * - sub-band 0 threshold slot
     - 1
   * - issue of bin *f* of sub-band 0
     - 5 + 4·*f*
   * - sub-band 1 threshold slot
     - 4·*N* + 5
   * - issue of bin *f* of sub-band 1
     - 4·*N* + 9 + 4·*f*
   * - last issue
     - 8·*N* + 5
   * - ``dump_done``
     - 8·*N* + 24
   * - last ``word_valid``
     - 8·*N* + 32

At every issue six earlier bins still wait for their words (issued 4 to 24 cycles before), so the output buffer needs eight places (six reservations, the word that has just arrived and the output register) for the solve to issue in every slot with ``stokes_ready`` held high.

``dump_active`` is high from the cycle after ``dump_start`` to the ``dump_done`` cycle, both included, and drives ``STATUS`` [1].

Leakage memory access
~~~~~~~~~~~~~~~~~~~~~

The solve reads the leakage word of each bin twice, 10 and 19 cycles after the bin's issue, once for G and once for the three leakage terms. The ring reaches the memory through the ``leak_*`` port of ``calib``. A request (``leak_req`` for one cycle, with ``leak_we``, ``leak_addr`` and ``leak_wdata``) is answered exactly three cycles later by a one-cycle ``leak_resp_valid``. A request in a cycle in which ``dump_active`` is 1 is refused: nothing is done and ``leak_refused`` is 1 with the answer. Otherwise the access is made at once, and a read returns the word on ``leak_rdata`` in the answer's cycle. A request in the ``dump_start`` cycle is accepted and completes before the solve's first read.

Pipeline
~~~~~~~~

Cycles count from the bin's ``issue`` at 0. Every unit is used once per slot in a fixed phase of the slot, so the table repeats every four cycles for the following bins.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - cycle
     - step
   * - 0
     - read request to the accumulator
   * - 3 to 6
     - one pair of sums a cycle (XX, YY, XYR, XYI) into the operand registers with its counts
   * - 4 to 7
     - low and high 16-bit parts of the sum·count products (two 33 by 17 multiplies a cycle)
   * - 5 to 8
     - dXX, dYY, dR, dI and P\ :sub:`XX`, P\ :sub:`YY`, P\ :sub:`R`, P\ :sub:`I`
   * - 6 to 9
     - mantissas, threshold tests on dXX and dYY (6, 7)
   * - 7, 8
     - start of the reciprocals of dXX and dYY (radix 4, one digit a cycle, two dividers of each alternate)
   * - 10
     - mantissa pairs aligned, first leakage read
   * - 11 to 14
     - cross product (11 to 13) and its mantissa pair (14)
   * - 13
     - mantissa of G
   * - 15 to 18
     - gain over dXX (15), over dYY (16), over dXX·dYY (17), renormalized a cycle later
   * - 17 to 19
     - x and y products (17, 18), X and Y in wide units (18, 19), second leakage read (19)
   * - 20
     - I', and X - Y
   * - 21 to 23
     - cross-term products, U\ :sub:`W` (22) and V\ :sub:`W` (23)
   * - 23 to 25
     - leakage products L·I', with L\ :sub:`U` and L\ :sub:`V` held from the cycle that takes L\ :sub:`Q` (22)
   * - 23 to 26
     - fields I', Q', U', V' into the output word
   * - 27
     - ``word_valid``

The solve's registers run on their own clock gate, which is open from ``dump_start`` until the last word has left the pipeline. The steps after the sum·count products share two 17 by 17 and two 16 by 16 multipliers, and every multiplier takes its operands straight from registers.

Ports
-----

``xcorr``
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 56

   * - port
     - dir
     - width
     - function
   * - ``x_data``, ``x_valid``, ``x_first``
     - in
     - 16, 1, 1
     - X bin from the correlator input register
   * - ``y_data``, ``y_valid``, ``y_first``
     - in
     - 16, 1, 1
     - Y bin from the correlator input register
   * - ``tag_half``, ``tag_integrate``, ``tag_last``
     - in
     - 1 each
     - spectrum tags, taken in the cycle of ``x_first``
   * - ``bin_valid``, ``bin_integrate``, ``bin_first``, ``bin_last``, ``bin_half``, ``bin_last_spectrum``, ``bin_addr``
     - out
     - 1 each, 8
     - the bin at the correlator input, decoded in the same cycle
   * - ``prod_xx``, ``prod_yy``
     - out
     - 16 each
     - products of that bin, three cycles later
   * - ``prod_xyr``, ``prod_xyi``
     - out
     - 17 each
     - products of that bin, three cycles later
   * - ``mismatch``
     - out
     - 1
     - the two inputs' ``valid`` or ``first`` differed in the cycle before

``accum``
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 56

   * - port
     - dir
     - width
     - function
   * - ``bin_*``, ``prod_*``
     - in
     - as ``xcorr``
     - from the sub-band's correlator
   * - ``dump_rd``, ``dump_addr``
     - in
     - 1, 8
     - dump read of one bin position
   * - ``dump_sums``
     - out
     - 256
     - the eight sums, three cycles after ``dump_rd``
   * - ``dump_clear``
     - in
     - 1
     - end of a dump: counts to 0, both halves overwritten next
   * - ``n_on``, ``n_off``
     - out
     - 16 each
     - whole spectra accumulated into each half
   * - ``overflow``
     - out
     - 1
     - a sum saturated
   * - ``spectrum_done``
     - out
     - 1
     - a whole spectrum was counted
   * - ``integration_done``
     - out
     - 1
     - the last spectrum of the integration has been written

``calib``
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 56

   * - port
     - dir
     - width
     - function
   * - ``dump_start``
     - in
     - 1
     - start of a dump
   * - ``threshold``
     - in
     - 32
     - ``THRESHOLD`` as latched for the integration
   * - ``dump_active``, ``dump_done``
     - out
     - 1 each
     - dump in progress, end of the dump
   * - ``dump_rd``, ``dump_addr``
     - out
     - 2, 8
     - dump read of sub-band 0 ([0]) or 1 ([1]) at position ``dump_addr``
   * - ``dump_sums0``, ``dump_sums1``
     - in
     - 256 each
     - sums of each sub-band's accumulators
   * - ``n_on0``, ``n_off0``, ``n_on1``, ``n_off1``
     - in
     - 16 each
     - counts of each sub-band
   * - ``leak_req``, ``leak_we``, ``leak_addr``, ``leak_wdata``
     - in
     - 1, 1, 9, 64
     - ring access to the leakage memory
   * - ``leak_resp_valid``, ``leak_refused``, ``leak_rdata``
     - out
     - 1, 1, 64
     - its answer, three cycles later
   * - ``credit``
     - in
     - 1
     - the output buffer has room for one more bin
   * - ``issue``
     - out
     - 1
     - a bin was issued and reserves a place
   * - ``word_valid``, ``word``
     - out
     - 1, 64
     - the Stokes word of an issued bin

Verification
------------

The unit benches in ``tests/unit/topdp`` run against vectors that ``gen_vectors.py`` writes from the model, at *N* = 64 and 256 (``make unit-topdp``):

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - bench
     - checks
   * - ``recip_tb``
     - the reciprocal of every mantissa from 32,768 to 65,535, started as in the solve
   * - ``accum_tb``
     - correlator and accumulator at every cycle against the model: overwrite after reset and after a clear, added spectra, a blanked spectrum, partial spectra of one partition (counted as mismatch, not as a spectrum), a missing ``first``, full-scale products, sums loaded near every limit and driven into saturation, the ``overflow``, ``spectrum_done``, ``integration_done`` and ``mismatch`` pulses at their cycles, the counts, and every sum of both halves read by the dump port
   * - ``calib_tb``
     - ten dumps of both sub-bands against the model. Cases 0 to 6, a dump each, hold realistic sums with equal counts, negative and zero differences, unequal counts, dXX and dYY exactly at, one below and one above the threshold, a sub-band with *n*\ :sub:`on` = 0, full-scale sums with counts of 65,535, saturating fields, gains of 0 and 65,535, extreme leakage terms, random 32-bit sums and a threshold product beyond 2\ :sup:`48`. Each of them runs with a model of the output buffer's credit, with ``stokes_ready`` always high, high 35% of the time or high 2% of the time, and checks the number of accumulator reads, the words, ``dump_done``, a refused leakage access during the dump and accepted ones around it, including a write in the ``dump_start`` cycle. Case 7 runs three more dumps with ``stokes_ready`` always high, in which the leakage word of the last bin of sub-band 1 holds no leakage and every other word L\ :sub:`U` = 0.25 and L\ :sub:`V` = 0.5, all with G = 1.0. A ring read of ``LEAK[5]`` is accepted at ``dump_done`` + 1, + 2 or + 3, and the words, the last bin's included, the accumulator reads and ``dump_done`` are checked
   * - ``check_accuracy.py``
     - the error of the fields against double precision (Accuracy)

``make unit-topdp-selftest`` runs each bench with one expected value changed and passes only if the bench then fails.
