Least blanking of six spectra
=============================

The sources hold this change from commit c36841c on, and both levels are laid out from them, so the patches below no longer apply to them and nothing in the build or CI uses this folder. The patches, the metal-only ECO stage that makes the change on the routed top (``make eco-change``) and the changed top's sign-off (``signoff/spol_eco.toml``) run at commit 80fbace, and the rest of this file describes the change as it stands there.

The front end's noise diode settles within three frames, so the least blanking at the start of each diode half rises from four spectra to six (:doc:`../doc/interface`, Diode schedule and integration). A write of ``BLANK`` below 6 is stored as 6, and ``BLANK`` resets to 6. Nothing else changes. The RTL, testbenches and tests of the base are frozen, so the change stands here as patches, which make applies to a copy in the build folder. The layout of the change is made on the routed base by spare cells and metal alone (:doc:`../doc/plan`, Metal-only change).

Patches
-------

Every patch is a unified diff without timestamps, taken with ``-p1`` from the repository root.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - patch
     - files
     - change
   * - ``rtl.patch``
     - ``rtl/spol/spol_regs.sv``
     - ``BLANK`` resets to 6, and writes below 6 are stored as 6. ``frame_ctrl`` keeps the reset value of 4 in ``blank_count``, which is loaded from ``BLANK`` at the start of every integration before it is used.
   * - ``model.patch``
     - ``model/spol_model.py``, ``model/gen_cases.py``
     - The model's floor is 6. The cases' diode halves are 8 frames unless a case sets them, so that two spectra per half are still integrated. The blanked transitions of ``r6`` take ``BLANK`` 7, ``DIODE_HALF`` 9 and a front-end delay of 3·*N* - 1 samples, the longest that the new floor covers. The missing sample of ``cases`` moves to frame 7, so that spectrum 6 of the on half is still integrated. The new run ``blank`` is added.
   * - ``cases.patch``
     - ``tests/cases/spol``
     - The case files that the patched generator writes. It is generated and must not be edited.
   * - ``tb.patch``
     - ``tb/spol_tb.sv``, ``tests/reset/reset_tb.sv``, ``tests/four_state/four_state_tb.sv``, ``tests/unit/topctl/spol_regs_tb.sv``, ``tests/unit/topctl/spol_smoke_tb.sv``
     - The benches expect the reset value and floor of 6, and keep integrating spectra (see below).

``make eco-cases-patch`` writes ``cases.patch`` from the patched model. ``make eco-cases`` generates the cases again into a scratch folder, fails unless the difference from the committed cases is ``cases.patch`` byte for byte, and compares the patched copy with the generated files.

``tests/legs`` writes no top register and is not patched. ``tests/unit/topctl/frame_ctrl_tb.sv`` is not patched either, because it drives the unchanged ``frame_ctrl`` directly and already covers a blanking longer than a half.

Patched copy
------------

``make eco-sources`` copies ``rtl``, ``tb``, ``tests`` and ``model`` to ``$(BUILD)/eco/src`` and applies the four patches there with ``patch --fuzz=0``. A hunk that is rejected, or that applies only with fuzz or an offset, stops the build, and the patch must then be made again against the frozen sources. The copy is made again whenever the content of a patch or of a copied file changes. The checkout is never written. ``eco/eco.mk`` gives the copy to other makefiles through these variables.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - variable
     - value
   * - ``ECO_SRC``
     - ``$(BUILD)/eco/src``
   * - ``eco_spol_SOURCES``
     - ``spol_SOURCES`` of ``rtl/sources.mk`` in the copy
   * - ``ECO_TB``
     - the patched top-level testbench
   * - ``ECO_CASES``
     - the patched ``tests/cases``
   * - ``ECO_BENCH_PLUSARGS``
     - ``+cases=$(ECO_CASES)/spol``, which every run of the patched bench needs
   * - ``ECO_BENCH_RUNS``
     - the run that the change adds, ``+test=blank``

The bench runs from the repository root, where ``tests/cases`` holds the base's cases. The patched bench therefore takes the folder of its cases from ``+cases``, and reads ``tests/cases/spol`` without it. It refers to nothing inside ``dut``, so it runs unchanged on a netlist.

Testbench changes
-----------------

The run ``+test=blank`` of the top-level testbench checks ``BLANK`` from :doc:`../doc/interface` as changed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - expected
   * - reset value
     - 6 after power-up and after a core reset that follows a write of 255
   * - stored value
     - a write of 0 to 7 and of 255, with random bits in [31:8], reads back as the larger of [7:0] and 6
   * - ``fe_blank``
     - high for exactly the first 6 frames of every half, and for every frame of a half of 5
   * - counts
     - ``COUNT0`` and ``COUNT1`` of (``DIODE_HALF`` - 6)·``CYCLES`` in each half, 6 with ``DIODE_HALF`` 9 and ``CYCLES`` 2, and 0 with ``DIODE_HALF`` 5
   * - words
     - the model's words in both dumps, and all 2·*N* words invalid when nothing is integrated

The other runs keep their checks with the new floor. A half switch that rises from a blanked off frame is taken as the start of an integration only once the running one has ended, because with every spectrum of a half blanked each diode cycle looks like a start. In ``r1`` the partitions are stopped two frames later, so that their restart still reaches the integrated spectra. The reset test writes ``DIODE_HALF`` 7, which leaves one spectrum per half integrated behind the reset value of 6. The four-state test integrates with ``DIODE_HALF`` 8, so that the unknown datapath still reaches the accumulators. The smoke test of the top writes ``BLANK`` 6.

Tests
-----

``make eco-tests`` checks the cases as above, then runs the tests that the change touches on the patched RTL, four at a time: every run of the patched top-level testbench, the reset test ``top1``, the four-state test and the unit benches ``spol_regs`` and ``spol_smoke``. All must pass. ``make eco-tests-base`` runs the ``blank`` run and the reset test ``top1`` on the frozen RTL, and passes only when each fails on the checks that it names: the reset value of ``BLANK``, the frames blanked in the first half and the counts of the first integration. The four-state test is left out there, because it judges no value. ``runs/eco_tests_1.rst`` records both.
