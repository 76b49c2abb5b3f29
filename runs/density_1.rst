Layer density of the layouts of record
======================================

The sign-off DRC check leaves the density rules out (its note reads
``density was not checked``), and the flow inserts fill cells but no metal or
Activ fill. The kit's density deck was therefore run on the merged GDS of
both levels of record (chan-route-10 and spol-route-11), by ``make density``,
which runs the kit's ``run_drc.py --density_only`` and reads its report with
``scripts/density_report.py`` (13 minutes for both). The script fails when the report or its figures
are missing, as it did on an empty folder, and it fails on both levels now.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 24

   * - layer
     - ``chan``
     - ``spol``
     - kit's bounds
   * - Activ
     - 35.80%
     - 34.08%
     - 35 to 55%
   * - GatPoly
     - 20.25%
     - 18.15%
     - at least 15%
   * - Metal1
     - 30.87%
     - 30.27%
     - 35 to 60%
   * - Metal2
     - 17.94%
     - 20.52%
     - 35 to 60%
   * - Metal3
     - 21.09%
     - 24.22%
     - 35 to 60%
   * - Metal4
     - 18.18%
     - 22.87%
     - 35 to 60%
   * - Metal5
     - 15.74%
     - 14.11%
     - 35 to 60%
   * - TopMetal1
     - 5.58%
     - 11.84%
     - 25 to 70%
   * - TopMetal2
     - 0.00%
     - 19.71%
     - 25 to 70%

Both levels miss the global minimum on every metal, and the top also on
Activ. The local windows fail as well: the partition has 10 window markers
(M2Fil.h to M5Fil.h) and the top 125, with one AFil.g marker. Every layer is
under its minimum and none over its maximum, which is what a routed block
without fill gives. The figures of the top include the partition copies.

Cause and what follows: the flow has no fill step. Fill for Activ, GatPoly and
the metals, drawn clear of the cells, SRAMs and routing and checked again by
the sign-off DRC and LVS, is open. Its capacitance is not in the extraction
that timing was signed off with.
