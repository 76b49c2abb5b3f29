Hand-off views
==============

The block ``spol`` and its partition ``chan`` are each handed off as a layout, an abstract, a netlist, constraints, and a timing view, parasitics and reference arrivals for each of the three corners. ``make handoff`` collects them under ``build/handoff/LEVEL`` with a ``MANIFEST`` of their SHA-256 sums.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - content
   * - ``LEVEL.gds``
     - the merged layout
   * - ``LEVEL.lef``
     - the abstract
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - the timing view at each corner
   * - ``LEVEL_slow.reference.rpt``, ``LEVEL_typ.reference.rpt``, ``LEVEL_fast.reference.rpt``
     - the early and late arrival of each clock at the register from which the port budgets count
   * - ``LEVEL.v``
     - the routed netlist without fill cells
   * - ``LEVEL.sdc``
     - the constraints, both modes
   * - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - the parasitics at the three RC scales

Views
-----

``make views`` writes the abstract and the three timing views of each level from its routed database (``flow/views.tcl``), in one session for each corner, so that no corner takes another's clock delays. The timing views are written on the flow's SPEF of their corner in the mode ``flow``, in which ``scan_en`` and ``test_mode`` are free, so they hold the arcs of both operating modes. They are written without the ports' driving cells, which would otherwise be counted into every arc. The partition's SDC leaves them out when ``SDC_VIEWS`` is set, and the top's is read from a copy without its ``set_driving_cell`` lines. A view whose content has not changed keeps its file time, so that rewriting the partition's views does not lay out the top again.

The abstract is the outline with every pin as drawn, and obstructions over the whole outline on every layer that the level routes, Metal1 to Metal5 in the partition and Metal1 to TopMetal1 in the top. The layer above keeps the merged shapes of its supply straps, TopMetal1 in the partition and TopMetal2 in the top, where the supply pins lie.

A timing view has no register from which the SDC's port budgets can count (:doc:`constraints`, Port budgets), so each corner's ``reference.rpt`` gives, for each clock, the register nearest the mean arrival and its early and late arrival, taken with the SDC's drivers in place. To time a view against the budgets, an input delay is increased by the late arrival for setup and by the early arrival for hold, and an output delay is reduced by the early arrival for setup and by the late arrival for hold.

Checks
------

``make check-views`` holds every view to the layout and to sign-off, as follows. It needs the sign-off command's timing facts in ``build/signoff``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - file
     - check
   * - ``LEVEL.lef``
     - ``scripts/check_lef_pins.py`` against ``build/LEVEL/6_final.def``: the size and origin against the die area, and every pin's name, direction, use, layers and rectangles. Every signal pin must lie on exactly one die edge, and every layer that the DEF's wires use must carry an obstruction.
   * - ``LEVEL_CORNER.lib``, ``LEVEL_CORNER.reference.rpt``
     - ``scripts/views_timing.tcl`` times the view alone, under a shell with the same ports, with ``constraints/LEVEL.sdc`` in each mode and the reference arrivals added to the port delays. ``scripts/check_views_timing.py`` holds the worst setup and hold slack of every port with a budget to the slack that sign-off's timing facts (``timing/MODE/CORNER/sta.tsv``) record for it, in both modes at all three corners. The reset pins have a bound instead of a budget and are not compared.
   * - ``LEVEL.gds``, ``LEVEL.sdc``
     - the files that the sign-off command reads for its layout and timing checks
   * - ``LEVEL.v``, ``LEVEL_CORNER.spef``
     - read by ``make flat-timing``, and the netlists by ``make legs-netlist``

Tolerance
---------

The view's slack may differ from sign-off's for four reasons, and the tolerance allows for each.

- Sign-off extracts the layout again with its own tools, while the views are timed on the flow's SPEF. On the layouts of record the flow puts the mean ``clk`` arrival of the top up to 2.0% later than sign-off (4.548 against 4.457 ns at slow, 1.768 against 1.741 ns at fast) and that of the partition up to 1.0% later. A port slack compares two clock arrivals and a short data path, so the allowance is 3% of the reference register's mean arrival L for the port's clock.
- Flat timing of the top on the same SPEF as its views, with clock reconvergence pessimism removal switched off and run by hand, gave the view's slack within 10 ps on every port but the long input wires below. The 10 ps are allowed on every port.
- A view holds the wire behind an input pin as a lumped load on the pin. Where that wire is long and has no buffer, the SDC's driver sees a different load than in the layout. The top's ``scan_in`` pins carry up to 0.34 pF, and their slack in the view differed from flat timing by up to 0.10 ns at slow, where the driver takes 0.41 ns into the pin. Half the driver's delay in the view's session is allowed on every input.
- Flat timing credits an output path with the clock path that its register shares with the reference register, and a view cannot. An output may therefore read lower in the view, by up to the spread S between the reference register's late and early arrival.

A port passes when its slack in the view, less sign-off's, lies within plus or minus 0.03 L + 0.01 ns, widened by half the driver's delay for an input and lowered by S more for an output. L and S come from the views' own reference arrivals, and no figure of sign-off enters the tolerance. Sign-off's timing facts keep the worst path of each endpoint, so an input's figure is the worst of the endpoints at which a path from that input is the worst one. Where an input's worst path ends at an endpoint that a register path dominates, sign-off's figure is too high and the view reads lower. A budgeted port without any figure in the facts fails the check.

Results
-------

Results of ``make check-views`` on the layouts of record, chan-route-10 and spol-route-11, in mode ``func``. The mode ``shift`` gave the same differences. Each difference is the view's slack less sign-off's, and the margin is the smallest distance of any port from its limits.

.. list-table::
   :header-rows: 1
   :widths: 14 12 16 12 16 14 16

   * - level
     - corner
     - ports compared
     - L (``clk``)
     - inputs
     - outputs
     - margin
   * - ``chan``
     - slow
     - 280
     - 1.79 ns
     - -0.013 to +0.008
     - -0.192 to -0.086
     - 0.022 ns
   * - ``chan``
     - typical
     - 280
     - 1.13 ns
     - -0.011 to +0.009
     - -0.124 to -0.056
     - 0.019 ns
   * - ``chan``
     - fast
     - 280
     - 0.76 ns
     - -0.006 to +0.005
     - -0.082 to -0.038
     - 0.017 ns
   * - ``spol``
     - slow
     - 448
     - 4.55 ns
     - -0.185 to +0.166
     - -0.580 to -0.232
     - 0.022 ns
   * - ``spol``
     - typical
     - 448
     - 2.78 ns
     - -0.118 to +0.099
     - -0.348 to -0.138
     - 0.020 ns
   * - ``spol``
     - fast
     - 448
     - 1.77 ns
     - -0.069 to +0.059
     - -0.219 to -0.084
     - 0.012 ns

On the layouts of chan-route-14 and spol-route-16 (release 1.1, third record) the partition's views pass at every corner, and the top's views read 8 ports beyond the tolerance at slow (``fe_diode_on``, ``scan_in[23]``, ``scan_out[3]``, ``scan_out[33]``, ``stokes_ready`` and three ``stokes_data`` bits), 4 at typical and 4 at fast, every one with less slack in the view than in sign-off, by up to 0.059 ns beyond the lower limit (``runs/signoff_6.rst``). The four paths that failed on release 1.0 (``scan_out[1]``, ``stokes_data[40]``, ``[45]`` and ``[57]``) are within the tolerance at every corner. On the layouts of chan-route-13 and spol-route-14 (second record) the partition's views read ``ring_tx_data[6]`` 0.010 ns beyond the lower limit of the tolerance at slow, and the top's views read 16 port slacks on 15 ports beyond it at slow (``runs/signoff_5.rst``). All but one err on the safe side, by up to 0.021 ns (``scan_out[1]``); the hold slack of ``scan_in[13]``, in a ``ring_clk`` chain, reads 0.599 ns in the view against 0.551 ns in sign-off, 0.010 ns beyond the upper limit. On the layouts of chan-route-12 and spol-route-13 (first record) the partition's views passed at every corner, and the top's views fail on 14 ports (``fe_blank``, ``ring_tx_data[4]``, ``ring_tx_frame``, ``scan_in[22]`` and ten ``scan_out`` bits), which read up to 0.020 ns beyond the lower limit of the tolerance, all with less slack than sign-off. Of the four paths that failed on release 1.0 (``scan_out[1]``, ``stokes_data[40]``, ``[45]`` and ``[57]``, up to 0.526 ns against a lower limit of -0.492 ns at slow), the three ``stokes_data`` paths are now within the tolerance and ``scan_out[1]`` is 0.001 ns outside it at typical. The tolerance was derived on the earlier layouts and was not widened. The miss stands in ``signoff/pending``.

Both abstracts matched their DEF without a difference: 148 pins of the partition (72 on the west and 36 on the east edge on Metal3, 38 on the south edge on Metal4, supply on TopMetal1) and 232 of the top (138 on the west edge on Metal3, 92 on the north edge on Metal4, supply on TopMetal2).

``make check-views-bad`` shows that each check fails on a wrong view. It moves ``adc0_data[0]`` in the top's abstract by 1.68 um, half the west pin pitch, along its edge, and adds 0.5 ns to every value of that pin's setup arc in the top's slow view (``tests/checks/wrong_views.py``). It passes only if both checks pass the real views, the abstract check names the moved pin and the timing check names the pin's setup slack, in the mode ``func`` at the slow corner. On the layouts of record the first reported the pin's rectangle 1.68 um from the DEF's, and the second a difference of -0.546 ns against a limit of 0.150 ns.
