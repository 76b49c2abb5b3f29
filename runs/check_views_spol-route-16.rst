Views against sign-off, chan-route-14 and spol-route-16
=======================================================

``make check-views`` failed on release 1.1's third record on 8 ports of the top at slow and on 4 each at typical and fast. Each failing port was timed again by hand at slow, flat on the top's routed database with the constraints in mode ``func``, once on the router's extraction and once on sign-off's parasitics, with the reference register of sign-off and of the views set by hand. OpenROAD's timer, which sign-off runs, timed the same paths on sign-off's database and parasitics and gave sign-off's figures to 0.1 ps. The views were then written again from the unchanged layouts and checked.

Causes
------

Three causes add up, and one port is not a fault of the views.

The views counted an output's budget from the wrong side of the reference register. For a delay with a reference pin, sign-off's timer takes the register's late arrival for setup and its early arrival for hold, at outputs as at inputs, and credits no clock path that the output's register shares with it. The router's timer takes the early arrival for setup and the late one for hold, with that credit, and ``scripts/views_timing.tcl`` followed it. At ``fe_diode_on`` setup on sign-off's parasitics and reference register, the router's timer read 1.212 ns and OpenROAD's 1.361 ns, sign-off's figure:

.. code-block:: text

   router's timer  9.8289 ^ g_band[1].u_xcorr.prod_xx[4]$_DFFE_PP0P_/CLK
                   0.0439    clock reconvergence pessimism
                   1.2122    slack (MET)
   OpenROAD       10.0225 ^ g_band[1].u_xcorr.prod_xx[4]$_DFFE_PP0P_/CLK
                   0.0000    clock reconvergence pessimism
                   1.3608    slack (MET)

This put every output of the top 0.13 to 0.29 ns below sign-off at slow (``fe_diode_on``, ``scan_out[3]``, ``scan_out[33]``, ``stokes_data[10]``, ``[29]`` and ``[33]``), against a lower limit that allows 0.20 ns for the credit. The partition's outputs stayed within that allowance.

The views were timed on the router's extraction, which reads 7 to 10% more wire capacitance than sign-off's extraction of the same layout with the same rules (median 7.3% over all nets, 10.3% over the top's clock nets). The top's mean ``clk`` arrival came out 1.990 ns at slow against sign-off's 1.926 ns. ``scan_in[23]`` setup, a long wire into ``u_chan2``, read 2.872 ns flat on the router's extraction and 2.980 ns on sign-off's, with the same reference register, and the view 2.903 ns against a limit of 0.073 ns. The outputs, once counted from the right side, still read up to 0.076 ns above sign-off at slow on the router's extraction (``scan_out[7]``, ``scan_out[33]`` setup, ``stokes_data[33]`` hold).

The kit's SRAM views lack ``is_macro_cell``, so the router's timer counts the 17 SRAM clock pins of the top among the registers whose mean arrival the port budgets count from, where sign-off leaves macros out. On sign-off's parasitics that put the top's mean 3.7 ps early at slow (1.9225 against 1.9262 ns), and the views chose another reference register than sign-off. The registers' own arrivals agreed with sign-off's within 1.4 ps.

``stokes_ready`` hold is no fault of the views. Its worst path ends at ``u_stokes_port.read_pointer[1]$_DFFE_PP0P_/D``, whose worst path starts at ``read_pointer[0]`` (0.684 ns at slow), so sign-off's facts, which keep one path for each endpoint, hold no figure for it and give the input 0.840 ns from another endpoint. OpenROAD reads the input's own worst path at 0.749 ns, and the view 0.709 ns.

Fix
---

``scripts/views_timing.tcl`` reduces an output delay by the reference register's late arrival for setup and by its early arrival for hold. ``flow/views_parasitics.tcl`` extracts the views' parasitics from the final DEF in OpenROAD as sign-off does, and its SPEF equals sign-off's beyond the header. The views' sessions read SRAM views with ``is_macro_cell`` set (``flow/macro_liberty.py``). ``flow/views.tcl`` writes the endpoint of each input's worst path, and the check holds an input whose path is hidden in sign-off's facts between the endpoint's worst slack and the input's figure, with the same limits. The tolerance is unchanged.

Results
-------

Ports beyond the tolerance, modes ``func`` and ``shift`` alike.

=====  =======  ======  =====  ======================================================
level  corner   before  after  note
=====  =======  ======  =====  ======================================================
chan   slow     0       0      outputs within -0.009 to +0.007 ns after
chan   typical  0       0
chan   fast     0       0
spol   slow     8       0      outputs within -0.026 to +0.020 ns after, 0.277 before
spol   typical  4       0      ``stokes_ready`` hold bounded, 0.452 ns in 0.412 to 0.520
spol   fast     4       0      ``stokes_ready`` hold bounded, 0.288 ns in 0.248 to 0.339
=====  =======  ======  =====  ======================================================

The steps one at a time on the top at slow: counting outputs from the right side alone left 5 misses (``scan_in[23]``, ``stokes_ready`` and three outputs up to 0.076 ns above sign-off). Sign-off's parasitics as well left only ``stokes_ready``, and the endpoint bound cleared it.

The partition's views written on the new parasitics differ from those that the top was laid out with and that sign-off read. For the comparison above, the top's views were written with the partition's views of record. A sign-off timing run of the top with the new partition views (``signoff run --only slack`` into a separate folder) gave setup 0.400 ns and hold 0.049 ns (0.044 ns with the views of record), and the top's views written with them passed in the same way.

Not checked
-----------

The layout stages still time on the router's extraction and with its output convention and SRAM views, and so do ``make flat-timing`` and the flow's hold repair. The top was not laid out again against the new partition views, and no whole sign-off run was made.
