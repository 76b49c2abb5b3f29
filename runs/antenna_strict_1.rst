Strict antenna count of the top's merged GDS
============================================

``make antenna-strict`` and ``make antenna-strict-bad`` (``scripts/antenna.mk``, ``scripts/antenna_strict.py``) ran on the top's merged GDS of a build of commit 10da3a0 made on this machine. Its routed DEFs are byte-identical to those of release 1.2's second record (spol-route-22 and chan-route-21, ``runs/signoff_8.rst``), and its GDS differs from the record's only in the structures' time stamps. KLayout ran the deck on three threads.

Why
---

The partitions' abstracts carry no antenna values, so the router's antenna check does not see a net that crosses a partition's edge, and the kit's antenna deck credits a net with a diode wherever it sits on the net, also where only a higher metal joins it. The sign-off command's antenna check passed on both levels (``runs/signoff_8.rst``). The script writes a run-time copy of the kit's deck in which a diode counts only at the layers that already join it, and fails on any item that the deck reports. The flow puts a diode at each partition input inside the partition and beside each top gate that a partition output drives (``flow/block_antennas.tcl``), and the router's antenna repair adds its own.

Results
-------

::

    antenna-strict: 0 items in build/antenna/spol.lyrdb: PASS

    antenna-strict: removed 111 sg13g2_antennanp from spol, wrote build/antenna/spol_no_diodes.gds
    antenna-strict: Ant.b_TopMetal1: 5 items, largest cumulative ratio 3676.2
    antenna-strict: Ant.b_TopMetal2: 5 items, largest cumulative ratio 3676.2
    antenna-strict: 10 items in build/antenna/bad.lyrdb: PASS (the bad input fails)

- The release layout has no antenna item under the strict count, on any layer. A run of the same deck by hand on a copy of the same GDS took 19 minutes and 3.2 GB, and found none either.
- With the top's 111 diodes taken out of a copy of the GDS, the deck reports five gates on two nets, at (922.4, 1289.6) um and (1120.5, 1287.3) um, where the router's antenna repair had put ``ANTENNA_2`` and ``ANTENNA_1``. Their cumulative ratios reach 3,676 and 2,003 at TopMetal1, against the kit's limit of 200. So the count sees a missing diode, and the release passes it with the diodes in place.
- A first try of the make rules gave the deck relative paths, which it reads from the GDS's folder. It could not write its report, and the script failed on the missing report, as it must. The rules give absolute paths since.

Not covered
-----------

- The partition's GDS was not counted alone. The strict count of the top's GDS includes the four partitions' shapes, since the top's GDS holds them.
- Neither target is part of ``make signoff`` or ``make ci``, for their time.
