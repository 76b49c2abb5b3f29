Top power grid
==============

The first two floorplans of the top stopped while building the power grid.

The first run stopped with PDN-0179 on Metal1 rails that no strap reached:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (1046.8800, 7.3400) - (1056.4800, 695.7400) on Metal1 for nets: VDD, VSS
   [WARNING PDN-0178] Remaining channel (2264.1600, 7.3400) - (2273.7600, 1088.8600) on Metal1 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

Rows were left in the 20 um channels beside the partitions, where the
partitions' own grids cut the core's TopMetal1 straps. Those channels carry
only wires, so the floorplan now cuts rows 10 um from each partition, which
leaves none in them.

The second run stopped on the same error in the 34 um gap between the two
accumulator pairs of each block, and on rails in the pair channels, which the
TopMetal1 straps at a 75.6 um pitch can miss. It also showed the partitions'
supply pins unconnected (PSM-0039 on ``u_chan0/VDD`` to ``u_chan3/VSS``): the
partition's abstract blocked TopMetal1 over its whole outline, so no via could
land on its TopMetal1 pins.

The fixes were:

- the pairs stand back to back, 20 um apart with no rows between them, and the
  strip's spare width goes into the pair channels (67.3 um instead of 60 um);
- the top's TopMetal1 straps have a 37.8 um pitch, so that both nets cross
  every pair channel;
- the partition's abstract blocks Metal1 to Metal5 over its outline and keeps
  only the shapes of its grid on TopMetal1 (``flow/abstract.py``);
- every macro grid has a halo of 0, so that the core's straps reach the rows
  beside each macro (PDN-0257 had shown single rails without vias there).

==============================  ========  ========
figure                          before    after
==============================  ========  ========
unconnected rail channels       many      0
partition supply pins joined    0 of 8    8 of 8
pair channel width (um)         60.0      67.3
==============================  ========  ========

The third run built the grid. It still reports 74 places where a TopMetal1
strap overlaps a Metal5 or TopMetal2 strap by too little for a via
(PDN-0110). IR drop was not analyzed.
