Leakage read after a dump and resets near memory writes
=======================================================

Three tests were written for two faults of release 1.3 and run on the sources before and after the mends. The sources before the mends are commit c36841c, which holds release 1.3's RTL with the six-spectrum ``BLANK`` floor. The mends are commit eb2ad93, and the tests commits 381434c, 3c31562 and 788b4eb. Every simulator run was single-threaded.

::

    make -k -j3 unit-topdp SIM_THREADS=1
    make reset-tests
    make reset-tests-bad

At c36841c the default top that the checks judged was still the ECO's changed top, whose patches no longer applied, so the reset runs there were made with ``SHIP_TOP=spol``.

Leakage read after ``dump_done``
--------------------------------

``calib`` took L\ :sub:`U` and L\ :sub:`V` of a bin from the leakage memory's output register one and two cycles after L\ :sub:`Q`, and a ring read accepted in the first two cycles after ``dump_done`` replaced that register first. Case 7 of ``calib_tb`` runs three more dumps with the leakage words of the fault (the last bin's word all zero leakage, every other word L\ :sub:`U` = 0.25 and L\ :sub:`V` = 0.5) and reads ``LEAK[5]`` once at ``dump_done`` + 1, + 2 or + 3. The mend holds L\ :sub:`U` and L\ :sub:`V` from the cycle that takes L\ :sub:`Q`.

::

    calib_64.log:  case 7 (LEAK read at dump_done + 1) cycle 15491: word 127 expected 0425007dff3a0005, seen 0425007dfe31fdf3
    calib_64.log:  case 7 (LEAK read at dump_done + 2) cycle 16579: word 127 expected 0425007dff3a0005, seen 0425007dff3afdf3
    calib_256.log: case 7 (LEAK read at dump_done + 1) cycle 57666: word 511 expected 02c400f9003a0067, seen 02c400f9ff89ff05

The read at + 1 spoils U' and V', the read at + 2 V' alone and the read at + 3 nothing. ``make unit-topdp-selftest`` also failed before the mend, because its calib run saw three failures where it expects the one that it plants.

Resets near memory writes
-------------------------

The core reset cleared the memory wrappers' request registers and the clock gate's request registers asynchronously, so a reset near a write edge changed the macro's pins inside its setup or hold window. ``tests/reset/window_tb.sv`` binds a monitor to every coefficient and leakage macro. A pin change inside the macro's setup or hold window of a rising ``A_CLK`` edge with ``A_MEN`` high, a gate-enable change inside the clock gate's setup window, or an ``A_CLK`` pulse below its width writes ``DEAD`` into the addressed word at the old and the new address. The windows are the largest of the slow corner's Liberty tables (``A_MEN`` 0.974 and 0.907 ns, ``A_ADDR`` hold 1.380 ns, gate setup 0.688 ns). Each run finds the edges of an undisturbed write first, then asserts ``rst_n`` 0.25 ns before the write edge, 0.25 ns after it and 0.25 ns before the edge at which the request registers load, checks that each edge was hit, and reads back every word over the ring.

The same monitor watches the top node's held response. In ``window_held`` ``ring_clk`` rises 0.03 ns and ``rst_n`` falls 0.06 ns after the edge that loads the held response of a read of ``ID``.

.. list-table::
   :header-rows: 1

   * - run
     - before the mends (c36841c)
     - after the mends
   * - ``calib_64``
     - 3,989 passed, 2 failed
     - 3,991 passed, 0 failed
   * - ``calib_256``
     - 15,509 passed, 2 failed
     - 15,511 passed, 0 failed
   * - ``window_coef`` (``u_chan1``)
     - 4 errors: words 37, 38 and 0 read ``DEAD``, writes answered reset
     - pass: words 37 and 38 new, word 39 old, no other word changed
   * - ``window_leak`` (top)
     - 4 errors: words 37, 38 and 0 damaged
     - pass, as ``window_coef``
   * - ``window_held``
     - ``ID`` answered done with ``deaddead``
     - answered reset
   * - ``top1``, ``chan1``, ``chan2``, ``top4``
     - pass
     - pass

::

    window_coef: COEF, write edge setup: the write answered 3, word 37 reads 0000deaddeaddead, neither the old 00005a253d281003 nor the new 00005ed0025a5a5a
    window_coef: COEF, write edge hold: word 0 reads 0000deaddeaddead, was 00005a003c000f00 and was not written
    window_leak: LEAK, write edge hold: the write answered 3, word 38 reads deaddeaddeaddead, neither the old e6f85a263d30100a nor the new b1e55ed0026a5a5a
    ERROR: 2644.030 ns: held response: a read of ID answered done with deaddead, not 53500080

After the mends the monitor still damages the held response in ``window_held``, since the register block's response clears with the core reset, but the acknowledge no longer rises and the read is answered reset. The reset before the load edge finds the macro idle and passes on both versions, so it shows only that such a request is dropped whole. ``make reset-tests-bad`` runs the window bench aimed 8 ns late and sees it report the missed windows (3 in ``window_coef``, 1 in ``window_held``).

Not covered
-----------

The monitor models the macro pins and the gate's enable only. A runt clocking the wrapper's own request registers and metastability in the falling-edge reset copy and the synchronizers are not modelled. Each case uses one offset, one target word, one seed and one ring phase, on ``u_chan1``'s coefficient memory and the top's leakage memory. No dump runs near the ``LEAK`` writes. Fault 1 is tested in the unit bench at ``FFT_LEN`` 64 and 256, not at the top at 128. The tests name internal signals: the gates' enables, the kit model's array and the held response.
