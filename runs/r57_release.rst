R57: release 1.7
================

Release 1.7 is commit 6b872e9. A clean clone of it, with an empty build
folder, ran ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` from
synthesis to the hand-off views, the sign-off command with its release bars
and the project's own checks, in 40 min 44 s, and the target exited 0:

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
   figures: ... power_mw=56.924 setup_slack_ns=0.96489 hold_slack_ns=0.147 ...
   SIGNOFF PASS blowhole_dem: 32 passed; not applicable: frozen, levels

``lock`` compared the locked limits, the locked testbench, the carrier
map's model, the memory test's case, the reset testbench, the cases and
the locked pending list, unchanged. ``faults`` planted all six faults and
saw each caught; the release-only ``stage_pin_register`` built its layout
with its widened hold stop (tests/faults/stage_pin_register.patch,
unchanged). ``record`` held every main figure within its tolerance of
runs/signoff.csv, which R56 recorded. Every own check of the target passed
on the same layout: the floorplan and scan targets (13 passed, starting
utilization 0.527 with no waiver), stage balance (21 of 21), fanout (3 of
3), lane latency (2 of 2), the clone record (66 of 66), both supply
configurations, the fill timing, the equivalence proof of the hand-off
netlist (EQUIVALENT), the crossing report (PASS, 454 delay cells), the
views' clock tree paths against the integration notes (8 of 8), the reset
simulations on the RTL and the routed netlist (15 of 15 each, both modes)
and the scan shift simulation (8 of 8 chains).

The build's products are those of R56's working build, byte for byte:

=================================  ================================================================
File in build/views/               SHA-256
=================================  ================================================================
``blowhole_dem.gds``               ``c94e05031bd621ea1398f143e96ce8a4fcfb09255911e566d98b0436e608bf7a``
``blowhole_dem.v``                 ``beb63afc772bdd6d19c0691087ed60fe58af6461fe7061c4dfcc319aa9334acf``
``blowhole_dem_power.v``           ``4a137be466aae2aaaa5805f728a9fd3e35d7a68b24e8fcd17270fc4bbe938752``
``blowhole_dem_slow.spef``         ``f1fcc2b16890671d5a9f6748ca2d98902fa13d5e038977ef565015dfd5ca7daf``
``blowhole_dem_fast.spef``         ``23505f74abd36d59bdbfeb4142d22aef428fe13b83f33ec0c620ff9dd8cf0ce1``
=================================  ================================================================

so its layout is R56's:

.. image:: images/r56_final.png
   :width: 400

Release 1.6's layout stays buildable: a clean clone of b896327 (release
1.6's commit eb2868e with later records and documents) rebuilt its GDS for
R56's power comparison, ``9336e58a...``, R49's, byte for byte.
