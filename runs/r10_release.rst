R10: release 1.0
================

A clean clone of commit 3d452e5, with an empty build folder, ran
``make signoff SIGNOFF_FLAGS=--release`` in 35 minutes. The make target
built synthesis, the layout, the GDS and the views, ran the sign-off command
with its release bars and then the project's own checks on the same block.
The layout is R08's: the routed DEF, the netlists and the SPEF came out
byte for byte as in R08 and R09. The picture is R08's
(runs/images/r08_final.png).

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
   PASS  lvs          13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  faults       3 of 3 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS blowhole_dem: 32 passed; not applicable: frozen, levels

``rebuilt`` compared all nine committed views with the ones this build
made, the two shift-mode Liberty views and the abstract with TopMetal1
blocked between the straps included. ``faults`` planted the three faults of
the project, and ``record`` found every figure within 2% of
runs/signoff.csv (setup +1.243 ns, hold +0.089 ns, 12.10 mW).

The project's own checks on the same block:

====================================  ==========================================
Check                                 Result
====================================  ==========================================
floorplan and scan                    13 of 13
fanout                                3 of 3
lane latency                          2 of 2, fixed at 3 cycles
clone record                          32 of 32
reset simulation, RTL and netlist     15 of 15 in each of the four runs
scan shift simulation                 8 of 8 chains
stage balance                         19 of 20: lane 0's issue stage at 57.1%
====================================  ==========================================

``make signoff`` therefore ended with ``signoff: failed: check-stages``.
The sign-off command passes, but under the project's own rules the block
is released with that one check open (signoff/pending).

Not run: the kit's extra DRC rules, which the sign-off command leaves out
at a release of over 10,000 cells. The static drop was computed with every
TopMetal1 strap as an ideal source.

Review before the release
-------------------------

Two readings of the README, the integration notes, the committed views and
the constraints, as chip integration would do them, were made by a member
who had written none of them. The first listed 16 findings, the second 14.
Fixed before this run: the abstract now blocks Metal1 to Metal5 and their
vias over the whole L and TopMetal1 between the straps; the views include
the netlist with supply pins, the scan chain list and shift-mode timing
models; each view names its generator; the clone record's header no longer
breaks a CSV reader. The integration notes now give the placement grid and
R0 placement, the notch rows, the sample bit split and the unread inputs,
the strap pitch, the clock skew allowed between the pins, the hold at the
pins and the sign-off's port margins, the one-cycle reset (also corrected
in the interface specification), scan_en and the recovery after a scan
test, the current per rail, and what the clone record is for.

Left as they are:

* The block's static drop with the chip's real feed points (TopVia2 at a
  TopMetal2 pitch) was not computed, and no split of the 3% between the
  levels is set. The locked limits give the block the whole 3%.
* The SDC views name an internal register in ``-reference_pin``, so the
  chip level times the block through the Liberty views only.
* ``scan_en`` has no timing arc in any view, since each mode holds it
  constant, and the block defines no capture timing.
* The two SPEF files are one extraction with the capacitance scaled, and
  the Liberty views carry no on-chip variation of their own.
* The clone record does not tell intended copies from registers that
  coincide by construction.
* The GDS checksum differs from build to build, because the KLayout writer
  puts dates into its headers.
