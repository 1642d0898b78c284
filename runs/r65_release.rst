R65: release 1.8
================

Release 1.8 is commit 516c0e5. A clean clone of it, with an empty build
folder, ran ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` from
synthesis to the hand-off views, the sign-off command with its release bars
and the project's own checks, in 21 min 41 s, and the target exited 0:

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
   PASS  faults       6 of 6 items passed
         stage_pin_register: the command exited with 2 and printed 'u_lane1 write'
   PASS  record       16 of 16 items passed
   figures: ... power_mw=56.969 setup_slack_ns=1.0705 hold_slack_ns=0.12097 ...
   SIGNOFF PASS blowhole_dem: 32 passed; not applicable: frozen, levels

``lock`` compared the locked limits, the locked testbench, the carrier
map's model, the memory test's case, the reset testbench, the cases and
the locked pending list, unchanged. ``faults`` planted all six faults and
saw each caught; the release-only ``stage_pin_register`` built its layout
with its widened stops and no slew share for the fill (commit ff18cbc,
after R62). ``record`` held every main figure within its tolerance of
runs/signoff.csv, which R61 recorded. Every own check of the target passed
on the same layout: the floorplan and scan targets (starting utilization
0.527 with no waiver), stage balance, fanout, lane latency, the clone
record, both supply configurations, the fill timing, the equivalence proof
of the hand-off netlist (EQUIVALENT), the crossing report (PASS), the
views' clock tree paths against the integration notes (8 of 8), the reset
simulations on the RTL and the routed netlist and the scan shift
simulation (8 of 8 chains).

The build's products are those of R61's working build, byte for byte:

=================================  ================================================================
File in build/views/               SHA-256
=================================  ================================================================
``blowhole_dem.gds``               ``5f09d3044ab8cfeb408c46372264d76c251fbc30814011f55ed7349a4eea24a9``
``blowhole_dem.v``                 ``88fd3196b7d5259c75713c95e5c9efd920a55c8b8a005944c8caa81e0adff6a2``
``blowhole_dem_power.v``           ``78b0d3812bfcb939a0263c8e41bc2de036b67a8404012cf5aaee2dd88b416516``
``blowhole_dem_slow.spef``         ``02f440009c544349ee589f3d61333c93d3f931aea14705a84a5870f57eb168ad``
``blowhole_dem_fast.spef``         ``d9201ddb0ac9dfee0d86e0472cfe3fbab72ab38f23ff4cc35ff650307a55323f``
=================================  ================================================================

so its layout is R61's:

.. image:: images/r61_final.png
   :width: 400

Commit 516c0e5 differs from R63's release commit only in where the
router's hold repair option is set (the router hooks, which every stage
now reads, instead of the layout scripts), with the records and documents
committed after R63; the layout is the same.

Not run in this release run: the density deck and the kit's extra DRC
rules, which a release run of over 10,000 cells leaves out; both ran once
on the same GDS in R64. Releases 1.6 and 1.7 were not rebuilt from their
commits in this session; R59 reran the tree stage of both from their
commits and reproduced their clock trees exactly.
