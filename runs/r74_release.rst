R74: release 1.11
=================

Release 1.11 is commit 5115ab2. A clean clone of it, with an empty build
folder, ran ``make signoff SIGNOFF_FLAGS=--release THREADS=8 CORES=4-11``
from synthesis to the hand-off views, the sign-off command with its release
bars and the project's own checks, in 20 min 37 s, and the target exited
0:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  bench        16 of 16 items passed, 18 s
   PASS  gatesim      24 of 24 items passed, 340 s
   PASS  mutants      2 of 2 items passed, 569 s
   PASS  slack        30 of 30 items passed, 97 s
   PASS  clocks       16 of 16 items passed, 156 s
   PASS  ir           2 of 2 items passed, 596 s
   PASS  lvs          13 of 13 items passed, 670 s
   PASS  drc          3 of 3 items passed, 704 s
   PASS  faults       6 of 6 items passed, 212 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=57.34 setup_slack_ns=0.95544 hold_slack_ns=0.11897 ...
   SIGNOFF PASS blowhole_dem: 32 passed; not applicable: frozen, levels

``lock`` compared the locked limits, testbench, carrier map model, reset
testbench and memory test case, unchanged. ``bench`` and ``gatesim`` ran
the new ``tags`` and ``cut_window`` cases (10 of 10 and 6 of 6 symbols, 0
errors). ``faults`` planted all six faults and saw each caught; the
release-only ``stage_pin_register`` built its own layout and its stage
check failed as it must (``u_lane0 write`` 19.2% and ``u_lane1 write``
20.1%, as in R71). ``record`` held every main figure within its tolerance
of runs/signoff.csv, and each equals R70's. Every own check of the target
passed on the same layout: the floorplan and scan targets, stage balance
(issue stages 67.5% and 68.2%), fanout, lane latency, the clone record,
both supply configurations, the fill timing, the equivalence proof of the
hand-off netlist, the crossing report, the views' clock tree paths
against the integration notes, the reset simulations on the RTL and the
routed netlist and the scan shift simulation of all eight chains.

The build products equal R70's, R71's and R73's byte for byte, and so does
the layout picture (runs/images/r70_final.png):

==========================  ====================
File                        SHA-256 (first 16)
==========================  ====================
``blowhole_dem.gds``        ``2e9510a2ace92260``
``blowhole_dem.v``          ``7403d0f78b7f55f8``
``blowhole_dem_power.v``    ``56d14fe390e4ae70``
``blowhole_dem_slow.spef``  ``46f469ad294c7b3c``
``blowhole_dem_fast.spef``  ``8539b0a9729ae784``
``final.png``               ``cc6b5ff29f94f450``
==========================  ====================

Beside it, CI (``.ci/run`` with an empty HOME) passed on another clean
clone of 5115ab2 in 8 min 55 s: the loader sweep 476 of 476 images, the
status clear mutants 20 of 20 caught.

Not run here: the kit's extra DRC rules and the density deck, which ran on
the same GDS in R72.
