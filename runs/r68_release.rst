R68: release 1.9
================

Release 1.9 is commit 840b8ab. A clean clone of it, with an empty build
folder, ran ``make signoff SIGNOFF_FLAGS=--release THREADS=8 CORES=4-11``
from synthesis to the hand-off views, the sign-off command with its release
bars and the project's own checks, in about 31 minutes, and the target
exited 0:

.. code-block:: text

   PASS  lock         3 of 3 items passed
         files: 0 of 5 locked files are missing or changed
   PASS  rebuilt      9 of 9 items passed
   PASS  size         2 of 2 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        30 of 30 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  faults       6 of 6 items passed
         stage_pin_register: the command exited with 2 and printed 'u_lane1 write'
   PASS  record       16 of 16 items passed
   figures: ... power_mw=57.759 setup_slack_ns=1.4383 hold_slack_ns=0.11955 ...
   SIGNOFF PASS blowhole_dem: 32 passed; not applicable: frozen, levels

``lock`` compared the locked limits (with the specification's 34,000 cells
planned), the locked testbench, the carrier map's model, the reset
testbench and the memory test's case, unchanged; the case images under
tests/cases are no longer in the locked set and were generated again from
the model for this release. ``faults`` planted all six faults and saw each
caught; the release-only ``stage_pin_register`` built its layout with its
widened stops, the SRAM ports' late tolerance among them (commit f274cba,
after R67). ``record`` held every main figure within its tolerance of
runs/signoff.csv, which R66 recorded, and each equals R66's. Every own
check of the target passed on the same layout: the floorplan and scan
targets (starting utilization 0.527 with no waiver), stage balance, fanout,
lane latency, the clone record, both supply configurations, the fill
timing, the equivalence proof of the hand-off netlist, the crossing report,
the views' clock tree paths against the integration notes (8 of 8), the
reset simulations on the RTL and the routed netlist and the scan shift
simulation of all eight chains.

The build products equal R66's working build byte for byte:

==========================  ====================
File in build/views/        SHA-256 (first 16)
==========================  ====================
``blowhole_dem.gds``        ``e0554a1243af5694``
``blowhole_dem.v``          ``ae6f79931b0f67d8``
``blowhole_dem_power.v``    ``33abdc89d3b857d2``
``blowhole_dem_slow.spef``  ``4784dfea529514c3``
``blowhole_dem_fast.spef``  ``74a675324a0c0efb``
==========================  ====================

A clone of the same commit placed where the locked set is not found ran
the same target before this one: SIGNOFF PASS with the release bars and
``lock`` not applicable (31 passed), faults 6 of 6, every own check
passing, the same GDS. It is not counted as the release run, because it
compared no locked file.

Not run here: the kit's extra DRC rules and the density deck, which ran
once on the same GDS (R69).
