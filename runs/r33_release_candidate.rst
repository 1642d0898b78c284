R33: first release run of release 1.4, not kept
================================================

This run released commit e5c079a and passed, but the trace of the
workload's power that followed it (below) found four leaf buffers of the
free clock tree that drove nothing: the leaves that had driven the FIFO's,
lane 1 bank 0's and the pilot store's clock pins before those moved to
other nets. Each toggled in every cycle, and a block that the specification
has every cell serve the function must not carry them. The flow now takes
such buffers out (commit 1055974), the layout was built again from the
tree stage (R36, runs/r36_signoff.rst), and release 1.4 is R37's
(runs/r37_release.rst). This record stays for the first release run, the
density run R34 on its GDS and the power trace.

A clean clone of commit e5c079a, with an empty build folder, ran ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` from
synthesis to the hand-off views, the sign-off command with its release bars
and the project's own checks, in 31 minutes 57 seconds, and the target
exited 0:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      9 of 9 items passed
   PASS  bench        14 of 14 items passed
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
   figures: ... power_mw=57.533 setup_slack_ns=0.9331 hold_slack_ns=0.10407 ...
   SIGNOFF PASS blowhole_dem: 32 passed; not applicable: frozen, levels

``lock`` compared the locked limits, the locked reset testbench, the cases
and the locked pending list (0 of 12 files changed). ``faults`` planted all
six faults, the release-only ``stage_pin_register`` among them (``u_lane1
write``) and the new ``mbist_compare_masked``, which the testbench's
``mbist`` run caught. ``record`` held every main figure within 2% of
runs/signoff.csv, which R32 recorded. Every own check of the target passed
on the same layout: the floorplan and scan targets (12 passed, the starting
utilization of 0.551 waived with its reason), stage balance (21 of 21, the
memory test's paths as a group with no floor), fanout, lane latency, the
clone record (117 of 117), both supply configurations, the fill timing, the
equivalence proof of the hand-off netlist, the reset simulations on the RTL
and the routed netlist (15 of 15 each) and the scan shift simulation (8 of 8
chains).

The build's products are those of R32's working build, byte for byte:

=================================  ================================================================
File in build/views/               SHA-256
=================================  ================================================================
``blowhole_dem.gds``               ``8125608c0c7064220eef0230ccb73b848a2247d48e633c186fb60da6f03b7ee9``
``blowhole_dem.v``                 ``6cefee08fc15e4ed251749851dc328e90d8e0c2df3ae19da4c943f180772870d``
``blowhole_dem_power.v``           ``ffa8f54886895c71f860967886908610d5bdef4787f3551d48393a63382c2bc7``
``blowhole_dem_slow.spef``         ``83efdf645c92692ea18de7c58f48660845001195a33e22803ce7f3507be5d7f7``
``blowhole_dem_fast.spef``         ``bb7233e9b5db89a5b489dda60a2040a25687fd732b7eebe354a78cda3a6684b6``
=================================  ================================================================

Not run in this release run: the kit's extra DRC rules, which a release of
over 10,000 cells leaves out, and the density rules, which the sign-off
configuration does not turn on. Both ran on this GDS in configurations of
their own (R34, R35, below).

R34: density
------------

``signoff run signoff/blowhole_dem_density.toml --only drc -j 2 --out
build/drc-density`` on the same GDS: the GDS matched the database, the main
rules gave no marker, and the window rules failed only in windows that
overlap the notch and in the chip-wide minima, as in R27:

.. code-block:: text

   rule/M2Fil.h  6 windows: (400,400)-(1200,1200), (800,400)-(1600,1200), (0,795.16)-(800,1595.16),
                 (400,795.16)-(1200,1595.16), (0,400)-(800,1200), (800,795.16)-(1600,1595.16)
   rule/M1Fil.h, M3Fil.h, M4Fil.h, M5Fil.h, AFil.g2: five or six of the same windows
   rule/M1.j to M5.j, AFil.g, GFil.g, TM1.c, TM2.c: the whole die (global minima)

Every window whose lower left corner lies at x = 1,200, 1,600 or
1,731.04 um, the nine that lie wholly inside the L, passes every window
rule. Not measured here: the block windows' own densities, which R27
measured with a scratch script on release 1.3's layout; the memory test's
cells changed the placement but not the fill rules.

The kit's extra DRC rules were started on this GDS and stopped when the
layout was to be built again; they ran on the kept layout (R39,
runs/r37_release.rst).

Workload power
--------------

``make power-report`` on R32's layout, which this release rebuilt byte for
byte, gave 5.796 mW over the whole workload (setup 2.935, load 3.095 and
busy 57.533 mW), against R26's 5.594 mW: 0.202 mW or 3.6% more, past the 1%
that the plan allowed for the memory test. The same check on R26's layout,
run again on the release 1.3 build, gave 5.594 mW, and the two instance
tables, summed by kind:

=================================  ========  ========  ========
Kind                               R26 (mW)  R32 (mW)  Change
=================================  ========  ========  ========
ungated core clock tree buffers    1.264     1.444     +0.180
memory test's registers            0         0.035     +0.035
combinational logic                0.748     0.765     +0.017
AXI4-Lite balance chain            0.023     0.033     +0.010
hold and delay cells               0.043     0.050     +0.007
SRAMs                              1.460     1.464     +0.004
clock gates                        0.038     0.040     +0.002
SRAM clock buffers                 0.085     0.045     -0.040
gated clock tree buffers           0.267     0.261     -0.006
registers of the other units       1.666     1.660     -0.006
=================================  ========  ========  ========

The ungated tree's leaves draw 0.88 mW against 0.64 mW; the tree has 129
ungated buffers against 116. The memory test's own gated branch passes no
edge through the workload (``make gate-activity``), and its collars'
registers draw power only through their read data inputs, which follow the
functional reads. A layout with the release 1.3 skew bound of 0.15 ns
(commit e5c079a's scripts otherwise) passed its ECO stage with a spread of
0.142 ns and drew 5.787 mW, so the bound is not the cause. Why the free
tree grew was not traced further; the README lists the miss.

The memory test itself draws 38.478 mW over its own window (``make
test-power``), and the static drop at that power fed at the chip's
crossings is 0.034% on VDD and 0.035% on VSS (``make test-supply``).

Release 1.3 stays in the runs table and builds from its commit: a clean
clone of 3f108fd with an empty build folder ran ``make gds handoff
THREADS=8`` on the same day and gave its GDS (``8144c7f8...``) and routed
netlist (``1818d447...``) byte for byte.
