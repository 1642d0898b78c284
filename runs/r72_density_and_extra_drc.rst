R72: the density deck and the kit's extra DRC rules on release 1.10's GDS
=========================================================================

Both ran once on the GDS of R70's working build (``2e9510a2...``, commit
16388d1's layout), which the release run R71 rebuilt byte for byte. They
ran at the same time, beside the release run, on cores of their own.

Density deck
------------

``make density SIGNOFF_JOBS=8`` on three cores (the kit's density deck on
the filled block, ``signoff/blowhole_dem_density.toml``), 997 s, failed as
on every release, since the deck judges the bounding box: 41 markers, 3 of
18 items passed.

* the nine chip-wide minima: AFil.g, GFil.g, M1.j to M5.j, TM1.c and TM2.c,
  each taken over the box's 4,037,414 um2, the notch included;
* 32 markers in the six 800 um windows that overlap the notch (AFil.g2 5,
  M1Fil.h 5, M2Fil.h 6, M3Fil.h 6, M4Fil.h 5, M5Fil.h 5), as on release
  1.9's GDS (R69).

``make check-density-windows`` read the deck's markers:

.. code-block:: text

   PASS  build/drc-density/drc/back.lyrdb: 0 markers
   PASS  build/drc-density/drc/front.lyrdb: 0 markers
   PASS  build/drc-density/drc/wells.lyrdb: 0 markers
   chip-wide minima: 9 markers (AFil.g, GFil.g, M1.j, M2.j, M3.j, M4.j, M5.j, TM1.c, TM2.c)
   windows over the notch: 32 markers in 6 windows
   PASS  windows wholly inside the L: 0 markers
   4 passed, 0 failed

The chip must meet these rules with its own shapes and fill
(doc/integration.rst, Metal fill and density).

Extra DRC rules
---------------

``make drc-extra-rules SIGNOFF_JOBS=3`` on three cores
(``signoff/blowhole_dem_extra_rules.toml``, the rules that a release run of
over 10,000 cells leaves out), 1,505 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1505 s
         gds/wires: 0 shapes of the database are missing from the GDS
         gds/cells: 0 cells differ between the GDS and the database
         deck: ran 862 KLayout rules

No marker, as on the GDS of releases 1.6 to 1.9 (R52, R58, R64, R69).
