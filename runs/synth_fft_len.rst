Trial synthesis at each FFT length
==================================

The partition ``chan`` was synthesized alone at ``FFT_LEN`` 64, 128 and 256
with ``make synth`` and ``FFT_LEN=N``, at the slow corner against
``constraints/chan.sdc`` in the flow mode, with registers kept by name. The top
``spol`` was synthesized at 256 with the partition read as a library cell from
the partition's own slow timing view. Counted cells are logic cells and
flip-flops, without buffers and tie cells. Area is standard-cell area, macros
aside, before scan insertion.

=========  =============  =====  =================  ===================  ===========
level      ``FFT_LEN``    flops  counted cells      area per cell (um2)  area (um2)
=========  =============  =====  =================  ===================  ===========
chan       64             2,273  14,090             15.91                227,967
chan       128            3,283  18,099             16.68                305,485
chan       256            4,990  20,430             19.16                395,980
spol       256            4,900  33,519             15.11                519,601
=========  =============  =====  =================  ===================  ===========

Synthesis met the 8.0 ns clock by its own layout estimate at every length
(FLOW-040, 0.007 to 0.030 ns to spare). The whole block counts 115,239 cells at
256, 105,915 at 128 and 89,879 at 64, so 256 lies nearest the 136,000 of the
requirements.

The floorplan script sizes the partition for 62% from these figures: scan
flip-flops at 63.5 um2 against 49.0, then 18% for the clock tree and repair.
With the top built around four copies at 1.6 to 1, the die comes to:

=============  ==================  ===================  ==========
``FFT_LEN``    partition (um)      die (um)             die (mm2)
=============  ==================  ===================  ==========
64             956.6 x 918.5       2,995 x 1,872        5.61
128            1,069.0 x 986.6     3,213 x 2,008        6.45
256            1,197.6 x 1,069.7   3,484 x 2,177        7.59
=============  ==================  ===================  ==========

At 256 the die exceeds the 7.0 mm2 budget by 8%. The partition's area per
counted cell after scan and growth is 27.0 um2, against the 16.9 um2 that the
planned outline allows. The top strip also holds more logic than planned: its
standard cells reach 82% of the strip's free area by the same estimate.

The 64 and 128 figures came from the RTL as it stood when they were run; the
256 figures are from the latest synthesis. The die figures at 64 and 128 are
estimates from the partition outline alone, with the strip kept at the same
width, and no layout was built at those lengths.

Decision
--------

``FFT_LEN`` is set to 128, the largest permitted length whose die fits the
7.0 mm2 budget at 62% partition utilization (design review C2 and R7). 256
keeps the cell count nearest the requirements' 136,000 but needs 7.59 mm2, and
the recovery steps that the plan names (removing registers that timing does not
need, narrowing the strip and channels) cannot take back 8% of the die: the
partition is dominated by the FFT's delay flip-flops, which the function needs.
At 128 the whole block counts about 105,000 cells, and each partition keeps its
full-size SRAMs. The rerun at 128 (``make chan spol``, record chan_place_128)
gives the partition 17,834 counted cells at 16.77 um2 each and an outline of
1,065.1 x 986.6 um.
