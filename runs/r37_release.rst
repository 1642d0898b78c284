R37: release 1.4
================

Release 1.4 is commit 3b1c899. A clean clone of it, with an empty build
folder, ran ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` from
synthesis to the hand-off views, the sign-off command with its release bars
and the project's own checks, in 28 minutes 46 seconds, and the target exited 0:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      9 of 9 items passed
   PASS  bench        14 of 14 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        30 of 30 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          13 of 13 items passed
   PASS  drc          3 of 3 items passed
         note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
         note: density was not checked
   PASS  faults       6 of 6 items passed
   PASS  record       16 of 16 items passed
   figures: ... power_mw=57.469 setup_slack_ns=1.0286 hold_slack_ns=0.10208 ...
   SIGNOFF PASS blowhole_dem: 32 passed; not applicable: frozen, levels

``lock`` compared the locked limits, the locked reset testbench, the cases
and the locked pending list (0 of 12 files changed). ``faults`` planted all
six faults, the release-only ``stage_pin_register`` among them and the new
``mbist_compare_masked``. ``record`` held every main figure within 2% of
runs/signoff.csv, which R36 recorded. Every own check of the target passed
on the same layout: the floorplan and scan targets (12 passed, the starting
utilization of 0.551 waived with its reason), stage balance (21 of 21),
fanout, lane latency, the clone record (117 of 117), both supply
configurations, the fill timing, the equivalence proof of the hand-off
netlist, the reset simulations on the RTL and the routed netlist (15 of 15
each) and the scan shift simulation (8 of 8 chains).

The build's products are those of R36's working build, byte for byte:

=================================  ================================================================
File in build/views/               SHA-256
=================================  ================================================================
``blowhole_dem.gds``               ``31c2e9debf1ecf598bf3a9526b247a1dc80207ab545e03b4e096819d4a28f062``
``blowhole_dem.v``                 ``644b01fae80e3fedcbc6e25c9b932321834d8da415057177d9c0abf943ecae54``
``blowhole_dem_power.v``           ``71192f3a35450d1ca1e993df339d75eabd7dad6b7bbc66ba47775061121f9840``
``blowhole_dem_slow.spef``         ``bc09367829792ea9b9747cc1a5d0ad2a75998d8041641902a1b4056d35601332``
``blowhole_dem_fast.spef``         ``ca7d10d478e92e320e1703dbfa0983078b94e4ad038fd05d7641caeb337b1919``
=================================  ================================================================

Not run in this release run: the kit's extra DRC rules, which a release of
over 10,000 cells leaves out, and the density rules, which the sign-off
configuration does not turn on. Both ran on this GDS in configurations of
their own.

R38: density
------------

``signoff run signoff/blowhole_dem_density.toml --only drc -j 2 --out
build/drc-density`` on the same GDS: the GDS matched the
database, the main rules gave no marker, and the window rules failed only
in windows that overlap the notch and in the chip-wide minima, as in R27
and R34:

.. code-block:: text

   rule/M2Fil.h, M3Fil.h  6 windows: (400,400)-(1200,1200), (800,400)-(1600,1200), (0,795.16)-(800,1595.16),
                          (400,795.16)-(1200,1595.16), (0,400)-(800,1200), (800,795.16)-(1600,1595.16)
   rule/M1Fil.h, M4Fil.h, M5Fil.h, AFil.g2: five of the same windows
   rule/M1.j to M5.j, AFil.g, GFil.g, TM1.c, TM2.c: the whole die (global minima)

A scratch script read every marker box from the deck's report and found
none outside those two kinds, so every window whose lower left corner lies
at x = 1,200, 1,600 or 1,731.04 um, the nine that lie wholly inside the L,
passes every window rule. Not measured here: the block windows' own
densities, which R27 measured on release 1.3's layout.

R39: the kit's extra DRC rules
------------------------------

``signoff run signoff/blowhole_dem_extra_rules.toml --only drc -j 6 --out
build/drc-extra-rules`` on the same GDS: the deck ran 862 KLayout rules in 29 minutes, each of the
six parts of the maximal rule set reported ``Number of DRC errors for
maximum rule set: 0``, and the main decks found no marker:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1769 s
         note: black boxes, not checked inside: RM_IHPSG13_1P_512x16_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist,
         RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_1024x32_c2_bm_bist (the kit's)
         note: density was not checked

Not checked: the inside of the kit's SRAMs, which the deck takes as black
boxes.

Release 1.3 stays in the runs table and builds from its commit: a clean
clone of 3f108fd with an empty build folder ran ``make gds handoff
THREADS=8`` on the same day and gave its GDS (``8144c7f8...``) and routed
netlist (``1818d447...``) byte for byte.
