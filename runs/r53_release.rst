R53: release 1.6
================

Release 1.6 is commit eb2868e. A clean clone of it, with an empty build
folder, ran ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` from
synthesis to the hand-off views, the sign-off command with its release bars
and the project's own checks, in 35 minutes, and the target exited 0:

.. code-block:: text

   PASS  lock         3 of 3 items passed
         files: 0 of 15 locked files are missing or changed
   PASS  rebuilt      9 of 9 items passed
   PASS  bench        14 of 14 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        30 of 30 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          13 of 13 items passed
   PASS  drc          3 of 3 items passed
         deck: ran 590 KLayout rules
   PASS  faults       6 of 6 items passed
         stage_pin_register: the command exited with 2 and printed 'u_lane1 write'
   PASS  record       16 of 16 items passed
   figures: ... power_mw=56.878 setup_slack_ns=1.0698 hold_slack_ns=0.12113 ...
   SIGNOFF PASS blowhole_dem: 32 passed; not applicable: frozen, levels

``lock`` compared the locked limits, the locked testbench, the carrier
map's model, the memory test's case, the reset testbench, the cases and
the locked pending list, unchanged. ``faults`` planted all six faults; the
release-only ``stage_pin_register``, whose build failed in R50, was caught
with the patch of commit 2c762cf. ``record`` held every main figure within
its tolerance of runs/signoff.csv, which R49 recorded. Every own check of
the target passed on the same layout: the floorplan and scan targets (13
passed, starting utilization 0.527 with no waiver), stage balance (21 of
21), fanout (3 of 3), lane latency (2 of 2), the clone record (66 of 66),
both supply configurations, the fill timing, the equivalence proof of the
hand-off netlist (EQUIVALENT), the reset simulations on the RTL and the
routed netlist (15 of 15 each, both modes) and the scan shift simulation
(8 of 8 chains).

The build's products are those of R49's working build and of R50, byte
for byte:

=================================  ================================================================
File in build/views/               SHA-256
=================================  ================================================================
``blowhole_dem.gds``               ``9336e58ace4dea3f5de972a9a09184d8bcb3d745019e9d0e6d352fff7b01a653``
``blowhole_dem.v``                 ``c190999c2b1cfd3c2a72b11fa0d9e446bb0817cfc13b02ce3774a7736a652604``
``blowhole_dem_power.v``           ``2844627d13da77356f9abdf40895be6539f5e7a301e283f97d17ed0ff2586074``
``blowhole_dem_slow.spef``         ``8066c290bd09028a723f81f400315e497a7f4f7a860476a6a5f16f8b21b2b6ec``
``blowhole_dem_fast.spef``         ``a0a0ec7fd4da693bc31ed06e108a349b448860a5e71330160fdb55bd772cb7de``
=================================  ================================================================

so its layout is R49's:

.. image:: images/r49_final.png
   :width: 400

Not run in this release run: the kit's extra DRC rules, which a release of
over 10,000 cells leaves out, and the density rules, which the sign-off
configuration does not turn on. Both ran on this GDS in configurations of
their own, R52 and R51 (runs/r50_release_attempt.rst).
