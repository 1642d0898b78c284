R15: release 1.1
================

A clean clone of commit 64cf15e, with an empty build folder, ran
``make signoff SIGNOFF_FLAGS=--release THREADS=8 CORES=0-7 LAYOUT_CORES=0-7``
in 21 minutes. The make target built synthesis, the layout, the GDS and the
views, ran the sign-off command with its release bars and then the
project's own checks on the same routed block, the equivalence proof of
the hand-off netlist included; it ended with exit status 0. The clone sat
where the locked limits are found, so ``lock`` was judged this time.

The layout is R13's: the routed DEF after the ECO stage, both netlists,
both SPEF files, the GDS and all nine committed views came out byte for
byte as in R13 and R14. The scripts changed since R13 (commits 5ceeaee,
72d8a17 and 0110916) act only on a faulted build or on a bad input. The
pictures are R13's (runs/images/r13_final.png, runs/images/r13_issue.png).

The sign-off command's verdict:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      9 of 9 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        30 of 30 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  power        4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 344 of 12523 compare points rest on 20000 random cycles
   PASS  lvs          13 of 13 items passed
   PASS  drc          3 of 3 items passed
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  faults       3 of 3 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS blowhole_dem: 32 passed; not applicable: frozen, levels

``faults`` planted the project's three faults and saw each caught:
``fanout_raised`` (``FAIL  u_sequencer``), ``lane_extra_register``
(``stages on the paths [3, 4]``) and ``stage_pin_register`` (``u_lane1
write``), the last on the routed block with every staged unit in scope.
``record`` found every figure equal to runs/signoff.csv as R13 recorded it
(setup +1.104 ns, hold +0.070 ns, 12.265 mW, 650,655 um2 of cells, 2.62 m
of wire).

The project's own checks on the same block:

====================================  ==========================================
Check                                 Result
====================================  ==========================================
floorplan and scan                    13 of 13
stage balance                         20 of 20; issue 68.7% (lane 0) and
                                      67.1% (lane 1)
fanout                                3 of 3
lane latency                          2 of 2, fixed at 3 cycles
clone record                          32 of 32
hand-off netlist against the RTL      EQUIVALENT (exit 0), scan enable held
                                      low
reset simulation, RTL and netlist     15 of 15 in each of the four runs
scan shift simulation                 8 of 8 chains
====================================  ==========================================

The build products' checksums:

.. code-block:: text

   660bb7d817e30cbcf9a11259cbfccb93681fef8e97c14342dc632468fa3bb8cc  blowhole_dem.gds
   a70eaaa481fe09ae75cb2fe5489aa5b09d4532a32b9fa2fbc6cd67e19d1832fc  blowhole_dem.v
   519f4d6c57fd0422bb40f5fdb3b2b10d5a85b32bb23a15bb7dda3b9005942bce  blowhole_dem_power.v
   b05623ad2f4f43afe203ff7f1ac5e825850c24507e572eec8de464f1ff68bbde  blowhole_dem_slow.spef
   4291817278ea3472b651f31aca3b89c6aeec9dc1923b41b8476dc006dbbf5d47  blowhole_dem_fast.spef

A second clean clone of the same commit, built at the same time with
``make handoff THREADS=4 CORES=8-14 LAYOUT_CORES=8-14`` (the layout at its
pinned eight threads), gave the same five checksums and the same nine
views. CI (``.ci/run`` with an empty HOME) passed on a third clean clone
of the commit in 4 minutes 41 seconds.

Not run: the kit's extra DRC rules, which the sign-off command leaves out
at a release of over 10,000 cells, and density. The static drop was
computed with every TopMetal1 strap as an ideal source.

Decided: release 1.1 is this build of commit 64cf15e.
