R71: release 1.10
=================

Release 1.10 is commit a5148d6. A clean clone of it, with an empty build
folder, ran ``make signoff SIGNOFF_FLAGS=--release THREADS=8 CORES=4-11``
from synthesis to the hand-off views, the sign-off command with its release
bars and the project's own checks, in 23 min 39 s, and the target exited
0:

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
   figures: ... power_mw=57.34 setup_slack_ns=0.95544 hold_slack_ns=0.11897 ...
   SIGNOFF PASS blowhole_dem: 32 passed; not applicable: frozen, levels

``lock`` compared the locked limits, testbench, carrier map model, reset
testbench and memory test case, unchanged. ``faults`` planted all six
faults and saw each caught. The release-only ``stage_pin_register`` built
its own layout with release 1.10's SRAM clock trunk and balance chain and
reached the stage check. The same fault had been built once before this
run in a scratch copy of commit 723fe84, which has release 1.10's RTL and
flow, with the same result (``u_lane0 write`` 19.2% and ``u_lane1 write``
20.1%). ``record`` held every main
figure within its tolerance of runs/signoff.csv, which R70 recorded, and
each equals R70's. Every own check of the target passed on the same
layout: the floorplan and scan targets (starting utilization 0.526 with no
waiver), stage balance, fanout, lane latency, the clone record, both
supply configurations, the fill timing, the equivalence proof of the
hand-off netlist, the crossing report, the views' clock tree paths against
the integration notes (8 of 8), the reset simulations on the RTL and the
routed netlist and the scan shift simulation of all eight chains.

The build products equal R70's working build byte for byte:

==========================  ====================
File in build/views/        SHA-256 (first 16)
==========================  ====================
``blowhole_dem.gds``        ``2e9510a2ace92260``
``blowhole_dem.v``          ``7403d0f78b7f55f8``
``blowhole_dem_power.v``    ``56d14fe390e4ae70``
``blowhole_dem_slow.spef``  ``46f469ad294c7b3c``
``blowhole_dem_fast.spef``  ``8539b0a9729ae784``
==========================  ====================

Not run here: the kit's extra DRC rules and the density deck, which ran
once on the same GDS (R72).
