Tests of the six-spectrum blanking floor, eco-tests-1
=====================================================

The change of ``BLANK``'s floor from 4 to 6 (``eco/README.rst``) was tested on the patched copy of the sources before any layout work. The runs were made from the working tree at 6fb4298 with the patches of ``eco/``, in one build folder, with the simulator at one thread a run and four runs side by side.

Cases and benches
-----------------

With the floor at 6, every case that kept the old default half of 6 frames blanked all its spectra, so those dumps would have shown only invalid words. The cases now default to halves of 8 frames, which integrate two spectra per half as the halves of 6 did with the old floor. The first run of the patched top-level testbench on the patched RTL then failed in ``cases``:

.. code-block:: text

   992736.0 ns: frame 969: an integration started that the testbench did not enable
   992736.0 ns: frame 969 (frame 0 of the integration): fe_diode_on 1 fe_blank 1, expected 0 1

Its third integration has ``DIODE_HALF`` 6 and ``CYCLES`` 2, so each off half is blanked whole, and the second diode cycle rose from a blanked off frame, which the testbench took for the start of an integration. The design was right. The testbench now takes a start only once the running integration has ended, and that integration is kept as the case in which a half of 6 blanks everything.

Two cases kept passing but had lost what they were for. The restart of a partition in ``r1`` fell entirely on blanked spectra, and the missing sample of ``cases`` removed the whole on half of sub-band 1. The stop in ``r1`` now comes two frames later and the missing sample lies in frame 7, so that both again reach integrated spectra, as the counts below show.

.. csv-table:: Counts on/off of each sub-band, base bench on the base RTL and patched bench on the patched RTL
   :header: "run, integration", "base", "patched"

   "workload, both", "4/4, 4/4", "2/2, 2/2"
   "r1, 4 (u_chan1 restarted)", "1/2, 2/2", "1/2, 2/2"
   "r1, 5 (u_chan3 restarted)", "2/2, 1/2", "2/2, 1/2"
   "r3, 2 (start in mid-frame)", "1/4, 0/4", "1/2, 0/2"
   "cases, 1 (missing sample)", "4/4, 1/4", "2/2, 1/2"
   "cases, 2 (BLANK written as 1)", "4/4, 4/4", "0/0, 0/0"
   "blank, 0 (DIODE_HALF 9, CYCLES 2)", "", "6/6, 6/6"
   "blank, 1 (DIODE_HALF 5)", "", "0/0, 0/0"

The workload run gives the same figures as before (``bins_per_cycle`` 1.000, 4.016 cycles a word, a pause of 1,280 cycles, 120,712 cycles), with half as many spectra integrated.

Results
-------

``make eco-tests`` passed in 1 min 39 s. The nine runs of the bench took 1 to 2.5 s each and the reset run ``top1`` about 100 s.

.. code-block:: text

   eco-cases: eco/cases.patch is the patched model's output, and the patched copy holds it
   eco bench blank: 152612 checks, 0 failed, BENCH PASS
   eco bench cases: 169954 checks, 0 failed, BENCH PASS
   four-state: 4427 cycles judged, 256 Stokes words seen, 0 unknown control outputs
   eco reset top1: 374 integrations, 41 whole dumps, 4 dumps cut by a core reset, 10702 Stokes words, RESET PASS

``make eco-tests-base`` ran the same ``blank`` run and reset run on the frozen RTL in 1 min 41 s. Both failed, as they must, and the target passed on seeing these lines:

.. code-block:: text

   top BLANK after reset: expected 0000000000000006, seen 0000000000000004
   step 0: frames with fe_blank high at the start of half 0: expected 6, seen 4
   step 0: COUNT0 with 6 of 9 spectra blanked per half: expected 0000000000060006, seen 00000000000a000a
   eco-tests-base: the blank run fails on the frozen RTL: 152100 checks, 33 failed
   after power-up: register 0003 at hop 0 reads 00000004, expected 00000006
   eco-tests-base: the reset run fails on the frozen RTL: reset: 809 errors

The blank run also read 4 for every write of 0 to 4 and 5 for a write of 5, four blanked frames in every half, counts of 10/10 where 6/6 are due, and 1/1 with 87 of 256 words invalid where a half of 5 must integrate nothing.

.. csv-table::
   :header: "run", "frozen RTL", "patched RTL"

   "bench blank", "33 of 152,100 checks failed", "0 of 152,612 failed"
   "reset top1", "809 errors", "0 errors"

The sign-off command's ``design`` and ``bench`` checks were also run on a description of the patched design whose runs each carry ``+cases``. Both passed, the nine runs taking 16 s in Verilator with the build.

Each project check was seen to fail once on a bad input: ``eco-sources`` on ``rtl.patch`` with its hunk moved by two lines (offset) and with a changed context line (rejected), ``eco-cases`` on ``cases.patch`` with one word changed, a pass of ``eco-tests`` with the frozen RTL, and ``eco-tests-base`` with the patched RTL.

Not checked
-----------

The gate-level runs of the changed netlist, coverage and mutants were not run. Only one of the four reset runs (``top1``) was run on each RTL.
