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
     - the parasitics on which the timing views are written, at the three RC scales

Views
-----

``make views`` writes the abstract and the three timing views of each level from its routed database (``flow/views.tcl``), in one session for each corner, so that no corner takes another's clock delays. The timing views are written in the mode ``flow``, in which ``scan_en`` and ``test_mode`` are free, so they hold the arcs of both operating modes. They are written without the ports' driving cells, which would otherwise be counted into every arc. The partition's SDC leaves them out when ``SDC_VIEWS`` is set, and the top's is read from a copy without its ``set_driving_cell`` lines. A view whose content has not changed keeps its file time, so that rewriting the partition's views does not lay out the top again.

The views are timed on parasitics that ``flow/views_parasitics.tcl`` extracts from the final DEF with the kit's rules and the technology LEF's cut resistances, as sign-off extracts them, and writes as ``views_CORNER.spef`` with the capacitance scaled by 1.12 at slow and 0.88 at fast. They equal sign-off's parasitics line for line. The router's own extraction of the same layout, which the layout stages time on, reads 7 to 10% more wire capacitance, and on spol-route-16 it put the top's mean ``clk`` arrival 3.3% later than sign-off and moved port slacks by up to 0.1 ns at slow. The kit's SRAM views lack ``is_macro_cell``, so the views' sessions read copies with it set (``flow/macro_liberty.py``, into ``build/macro_libs``). Without it the SRAM clock pins count among the registers whose mean arrival the port budgets count from, which sign-off leaves out. On the top that put the mean 3.7 ps early at slow.

The abstract is the outline with every pin as drawn, and obstructions over the whole outline on every layer that the level routes, Metal1 to Metal5 in the partition and Metal1 to TopMetal1 in the top. The layer above keeps the merged shapes of its supply straps, TopMetal1 in the partition and TopMetal2 in the top, where the supply pins lie.

A timing view has no register from which the SDC's port budgets can count (:doc:`constraints`, Port budgets), so each corner's ``reference.rpt`` gives, for each clock, the register nearest the mean arrival and its early and late arrival, taken with the SDC's drivers in place. To time a view against the budgets, an input delay is increased by the late arrival for setup and by the early arrival for hold, and an output delay is reduced by the late arrival for setup and by the early arrival for hold. This is how sign-off's timer counts a delay with a reference pin. It takes the reference register's arrival on the side of the check at outputs as at inputs, and credits no clock path that an output's register shares with the reference register. The router's timer instead takes an output's reference on the capture side, early for setup and late for hold, with that credit, which reads an output lower by up to the reference register's spread of arrival (0.19 ns at slow on the top).

Each corner's ``ends.rpt`` gives the endpoint of every input's worst setup and hold path in the layout, for the check below.

Checks
------

``make check-views`` holds the views of the partition and of the top that ships to their layouts and to sign-off, as follows. It needs the sign-off command's timing facts in ``build/signoff``, from the runs of ``chan`` and ``spol``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - file
     - check
   * - ``LEVEL.lef``
     - ``scripts/check_lef_pins.py`` against ``build/LEVEL/6_final.def``: the size and origin against the die area, and every pin's name, direction, use, layers and rectangles. Every signal pin must lie on exactly one die edge, and every layer that the DEF's wires use must carry an obstruction.
   * - ``LEVEL_CORNER.lib``, ``LEVEL_CORNER.reference.rpt``, ``LEVEL_CORNER.ends.rpt``
     - ``scripts/views_timing.tcl`` times the view alone, under a shell with the same ports, with ``constraints/LEVEL.sdc`` in each mode and the reference arrivals added to the port delays. ``scripts/check_views_timing.py`` holds the worst setup and hold slack of every port with a budget to the slack that sign-off's timing facts (``timing/MODE/CORNER/sta.tsv``) record for it, in both modes at all three corners. The reset pins have a bound instead of a budget and are not compared.
   * - ``LEVEL.gds``, ``LEVEL.sdc``
     - the files that the sign-off command reads for its layout and timing checks
   * - ``LEVEL.v``, ``LEVEL_CORNER.spef``
     - the netlists are read by ``make flat-timing`` and ``make legs-netlist``. Flat timing still reads the router's extraction (``build/LEVEL/6_final_CORNER.spef``), not these parasitics.

Tolerance
---------

The view's slack may differ from sign-off's for four reasons, and the tolerance allows for each. It was derived on chan-route-10 and spol-route-11 and is kept as derived.

- Sign-off extracts the layout again. When the tolerance was derived, the views were timed on the router's own extraction, and on those layouts it put the mean ``clk`` arrival of the top up to 2.0% later than sign-off (4.548 against 4.457 ns at slow, 1.768 against 1.741 ns at fast) and that of the partition up to 1.0% later. A port slack compares two clock arrivals and a short data path, so the allowance is 3% of the reference register's mean arrival L for the port's clock.
- Flat timing of the top on the same SPEF as its views, with clock reconvergence pessimism removal switched off and run by hand, gave the view's slack within 10 ps on every port but the long input wires below. The 10 ps are allowed on every port.
- A view holds the wire behind an input pin as a lumped load on the pin. Where that wire is long and has no buffer, the SDC's driver sees a different load than in the layout. The top's ``scan_in`` pins carry up to 0.34 pF, and their slack in the view differed from flat timing by up to 0.10 ns at slow, where the driver takes 0.41 ns into the pin. Half the driver's delay in the view's session is allowed on every input.
- When the tolerance was derived, the views counted an output's budget from the capture side of the reference register, as the router's timer does, and could not credit the clock path that the output's register shares with it. An output could therefore read lower in the view, by up to the spread S between the reference register's late and early arrival. Sign-off's timer takes neither, so the views now count outputs as it does, and the allowance is kept.

A port passes when its slack in the view, less sign-off's, lies within plus or minus 0.03 L + 0.01 ns, widened by half the driver's delay for an input and lowered by S more for an output. L and S come from the views' own reference arrivals, and no figure of sign-off enters the tolerance. Sign-off's timing facts keep the worst path of each endpoint, so an input's figure is the worst of the endpoints at which a path from that input is the worst one. Where an input's worst path ends at an endpoint whose worst path in sign-off starts elsewhere, the facts hold no figure for that path. Sign-off's figure for the input is then an upper bound, and the endpoint's own worst slack a lower one. The check takes the endpoint of each input's worst path from ``ends.rpt``, and holds such an input between the two bounds, widened by the same limits, and reports it as ``BOUND``. An input whose endpoint is missing from ``ends.rpt`` or from the facts, and a budgeted port without any figure in the facts, fail the check.

Results
-------

Results of ``make check-views`` on the layouts of chan-route-14 and spol-route-16 (release 1.1, third record), with the views written again from the unchanged layouts, in mode ``func``. The mode ``shift`` gave the same differences. Each difference is the view's slack less sign-off's, and the margin is the smallest distance of any port from its limits. Every port passes at every corner. The top's ``stokes_ready`` hold is bounded at every corner: its worst path ends at ``u_stokes_port.read_pointer[1]$_DFFE_PP0P_/D``, whose worst path in sign-off starts at ``read_pointer[0]``, and the view reads 0.729 ns at slow between that endpoint's 0.684 ns and the input's 0.840 ns. It is left out of the inputs' range. For this comparison the top's views were written with the partition views that sign-off read for these layouts (``block_libs_spol_CORNER`` given to make), because the partition's views written on the new parasitics differ from those. With the new partition views, the top's views against a sign-off timing run on the same layouts that read them (``--only slack``) passed in the same way, with the same bound at ``stokes_ready``. The cause and the figures before the change are in ``runs/check_views_spol-route-16.rst``.

On release 1.2's layouts, chan-route-20 and spol-route-21, the record run's ``make check-views`` passed on all 280 port slacks of the partition and all 448 of the top at every corner in both modes (``runs/signoff_7.rst``), and so did the second record's on chan-route-21 and spol-route-22 (``runs/signoff_8.rst``). The ranges and margins of the table below were not tabulated again for them, and are those of release 1.1.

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
     - 1.51 ns
     - -0.007 to +0.006
     - -0.009 to +0.007
     - 0.023 ns
   * - ``chan``
     - typical
     - 280
     - 0.96 ns
     - -0.006 to +0.006
     - -0.008 to +0.006
     - 0.017 ns
   * - ``chan``
     - fast
     - 280
     - 0.64 ns
     - -0.006 to +0.006
     - -0.007 to +0.006
     - 0.013 ns
   * - ``spol``
     - slow
     - 448
     - 1.93 ns
     - -0.075 to +0.060
     - -0.026 to +0.020
     - 0.045 ns
   * - ``spol``
     - typical
     - 448
     - 1.20 ns
     - -0.056 to +0.043
     - -0.023 to +0.017
     - 0.029 ns
   * - ``spol``
     - fast
     - 448
     - 0.78 ns
     - -0.037 to +0.026
     - -0.020 to +0.016
     - 0.017 ns

On the layouts on which the tolerance was derived, chan-route-10 and spol-route-11, the views were timed on the router's extraction and counted outputs from the capture side of the reference register, with these results in mode ``func``.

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

On those terms the top's views failed on release 1.1's three records, on 14, 15 and 8 ports of the top, by up to 0.059 ns beyond the lower limit on the third (``runs/signoff_6.rst``), and the partition's views on ``ring_tx_data[6]`` on the second. The tolerance was not widened.

Both abstracts matched their DEF without a difference: 148 pins of the partition (72 on the west and 36 on the east edge on Metal3, 38 on the south edge on Metal4, supply on TopMetal1) and 232 of the top (138 on the west edge on Metal3, 92 on the north edge on Metal4, supply on TopMetal2).

``make check-views-bad`` shows that each check fails on a wrong view. It moves ``adc0_data[0]`` in the top's abstract by 1.68 um along its edge, two thirds of the west pin pitch of 2.52 um, and adds 0.5 ns to every value of that pin's setup arc in the top's slow view (``tests/checks/wrong_views.py``). It passes only if both checks pass the real views, the abstract check names the moved pin and the timing check names the pin's setup slack, in the mode ``func`` at the slow corner. On the layouts of chan-route-14 and spol-route-16 the first reported the pin's rectangle 1.68 um from the DEF's, and the second a difference of -0.481 ns against a limit of -0.071 ns.
