R09: first release run, from a clean clone
===========================================

A clean clone of commit 94b032f, with an empty build folder, ran
``make signoff SIGNOFF_FLAGS=--release``. The make target built synthesis,
the layout, the GDS and the views, ran the sign-off command with its
release bars and then the project's own checks. The build took about
4 minutes and the sign-off 24.

The routed DEF came out byte for byte as R08's, and so did every committed
view, so the ``rebuilt`` check passed and the figures matched
runs/signoff.csv:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  faults       3 of 3 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS blowhole_dem: 32 passed; not applicable: frozen, levels

The faults check planted all three faults of the project this time, the
release-only stage fault among them, and each turned its check from pass to
fail. The own checks gave R08's results: all pass but the stage check,
which fails on lane 0's issue stage (57.1%).

This run did not become release 1.0. A second reading of the hand-off, as
chip integration would do it, found that a top-level router ran an 815 um
signal on TopMetal1 across the block, since the abstract left TopMetal1
open between the straps, and that no view gave the scan ports' timing in
shift mode. The abstract now blocks TopMetal1 between the straps, and two
shift-mode Liberty views joined the committed ones (commits 309d7a1 and
e8e23b9). The layout did not change. Release 1.0 comes from run R10.
