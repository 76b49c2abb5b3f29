Flat timing of both levels
==========================

The first flat timing run read the trial layouts of spol-strip-1250-grid (the
top with the 1,250 um strip) and its partition at ``FFT_LEN`` 128. Each corner
and mode ran in a session of its own, with both routed netlists linked flat,
the top's SPEF and the partition's SPEF at each of the four copies, and
``constraints/spol.sdc`` read directly in the flat design. Every driver with a
load was annotated. Setup met at both corners, but hold failed at the slow
corner on the ADC inputs:

.. code-block:: text

   Startpoint: adc0_data[5] (input port clocked by clk)
   Endpoint: u_adc_port.stream0[5]$_DFF_PP0_
     2.482 ^ u_chan0/u_pfb.branch_d[0][7]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
     0.000    2.482 v input external delay
     3.222 ^ u_adc_port.stream0[5]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
    -0.034   slack (VIOLATED)

The port budgets count from a reference register near the mean clock arrival
at the registers of the level. Read in the flat design, that mean takes in the
four partitions, whose registers are the majority and see ``clk`` about 0.5 ns
before the top's, so the reference moved into ``u_chan0``. The ADC data were
then launched 0.7 ns before the clock reached ``u_adc_port``, which the budget
of the top level does not say.

The constraints are now resolved first in a session of the top alone, with the
partition's timing view of the same corner, and written out with
``write_sdc``. The flat session reads that file, so the reference is the
register that the top's own sign-off takes
(``g_band[1].u_accum.u_xyi.u_port_b.dout[7]``). Only the port paths changed:

=======================================  ===========  ===========
slow corner, functional mode (ns)        before       after
=======================================  ===========  ===========
setup WNS, whole design                  0.015        0.015
hold WNS, whole design                   -0.040       0.159
stream 0 pins to ``u_adc_port``, setup   3.379        2.844
stream 0 pins to ``u_adc_port``, hold    -0.034       0.450
stream 2 pins to ``u_adc_port``, hold    -0.040       0.444
=======================================  ===========  ===========

All four sessions then passed. Leaving out the SPEF of ``u_chan2`` made the
check fail with 22,113 drivers without parasitics and 36 with parasitics in
part, as it must. The kit's extraction rules have one RC corner, so both
timing corners read the same parasitics, and a maximum-RC and minimum-RC
extraction is unchecked.

The same check passed in all four sessions on the routed layouts of
spol-route-5 and chan-route-6:

=======================================  ===========  ===========
functional mode (ns)                     slow         fast
=======================================  ===========  ===========
setup WNS, whole design                  0.601        2.615
hold WNS, whole design                   0.101        0.056
worst stream leg, setup                  3.385        4.296
worst bin leg, setup                     3.984        5.887
=======================================  ===========  ===========

On those layouts the links between the near and the far copies, 40 um in the
floorplan, carry 30 to 85 mm of wire. The antenna diodes beside the far
copies' inputs were legalized out of the rowless channel into the hub, so each
bit crosses the near partition and back. The antenna step of the flow still
places them so. The figures of every bus are in the bus plan (Flat timing).
