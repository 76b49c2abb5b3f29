Partition outline at 62% utilization
====================================

The partition's first routed layout read 57.6% by the plan's formula against
the required 62%. The outline had been sized for the standard-cell area to grow
by 18% from the scan-swapped synthesis to the routed layout, while the layout
grew by 10.9%:

==========================================  ============
figure                                      um2
==========================================  ============
synthesis, flops swapped to scan cells      349,963
routed layout, standard cells               387,940
growth                                      10.85%
==========================================  ============

The growth setting is now per level. The partition takes the measured 0.109.
The top takes 0.165, which is what its trial layout grew by (688,677 um2 routed
against 591,025 um2 after scan). Every run used 8 threads, placement seed 1 and
router seed 1.

The partition's outline also follows the top's strip and channel widths, which
changed while the top was brought to a routed layout (see the top's record).
The partition was routed at each of them:

===============================  ===========  ============  =============  =============
figure                           18%, 1,030   10.9%, 1,030  10.9%, 1,230   10.9%, 1,200
===============================  ===========  ============  =============  =============
array channel (um)               20           20            20             40
partition (um)                   1,065 x 987  1,041 x 971   1,001 x 1,009  1,009 x 1,002
core area (um2)                  1,019,800    980,516       980,143        980,739
standard cells                   22,090       22,569        22,047         22,389
standard-cell area (um2)         387,940      394,262       388,706        389,856
utilization, plan formula        57.6%        62.3%         61.4%          61.6%
setup WNS, slow, extracted (ns)  0.604        0.306         0.721          0.502
hold WNS, both corners (ns)      0.065        0.032         0.067          0.067
global route overflow (tracks)   541          not kept      516            570
router violations                0            not kept      0              0
===============================  ===========  ============  =============  =============

The column heads give the growth setting and ``STRIP_WIDTH``. The utilization
figures are those of ``make check-floorplan LEVEL=chan``, which passes all 40
items on the last layout. It reads about half a point under the plan's estimate
of 62.0% because the estimate counts every SRAM halo in full (350,821 um2),
while the macros sit flush with the core's north and east edges and their
halos are clipped there (346,615 um2 on the layout).

Slew into the FFT delay memory
------------------------------

``signoff run signoff/chan.toml --only slack,electrical,routing`` passed on the
1,230 um outline. On the 1,200 um outline it failed on one SRAM data pin:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 136 s
         fail slew/func/slow_1p08V_125C: 1 pins over; worst u_fft.g_stage[0].g_sram.u_delay.u_memory.u_mem/A_DIN[19] 0.6808 ns (at most 0.5952)

The pin was driven by a ``sg13g2_buf_1`` that hold repair had put in front of
it during the global-route stage, after that stage's slew repair. The flow's
own report showed the same pin at 0.63 ns against 0.60 ns right after global
routing. The global-route stage now repairs slew once more after hold repair.
The last column of the table is the layout after that change, on which the
flow reports no slew, capacitance or fanout violation.

Sign-off
--------

The whole ``signoff run signoff/chan.toml`` on the last layout passed every
check, and was recorded with ``--record`` in ``runs/signoff.csv``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1201 s
   PASS  mutants      2 of 2 items passed, 1254 s
   SIGNOFF PASS chan: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

===============================  ============  ============
figure                           first         last
===============================  ============  ============
setup slack (ns)                 0.586         0.493
hold slack (ns)                  0.065         0.062
clock slew at typical (ps)       68            77
power, workload (mW)             16.6          16.7
IR drop, VDD (%)                 0.05          0.07
DRC and router violations        0             0
===============================  ============  ============

The first column is the sign-off of the layout at 57.6%. A whole run started
earlier on the same layout failed LVS because it read the partition's GDS from
before the global-route change, which had not yet been rewritten. That run was
stopped and is not recorded.
