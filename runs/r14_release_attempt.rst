R14: first release run of 1.1, stopped by a planted fault's build
==================================================================

A clean clone of commit 60c6eb8, with an empty build folder, ran
``make signoff SIGNOFF_FLAGS=--release THREADS=8`` in 36 minutes. Synthesis,
the layout, the GDS and the views came out byte for byte as in R13 (the
routed DEF, both netlists, both SPEF files, the GDS and every view). A
second clean clone of the same commit, built with ``make handoff
THREADS=4`` on other cores, gave the same files again, the GDS included
(sha256 ``660bb7d8...``), so the GDS written without dates repeats.

The sign-off command failed on one check:

.. code-block:: text

   ERROR faults       2 of 3 items passed
         error stage_pin_register: the fault's build failed, which is no catch
   PASS  record       16 of 16 items passed
   SIGNOFF FAIL blowhole_dem (not signed off): 30 passed; failed: faults; not applicable: lock, frozen, levels

Every other check passed, and so did every own check on the same block
(floorplan 13 of 13, stage balance 20 of 20, fanout, latency, clone record,
the hand-off netlist proved equal to the RTL, reset and scan simulations).
``lock`` was not applicable because the clone stood where the locked
limits could not be found; the next release run is made from a clone that
can see them.

The planted fault (tests/faults/stage_pin_register.patch: registers in
front of bank 0's write pins in each lane, 86 flops) is now judged on the
routed block, so its build runs the whole layout. It stopped twice on a
scratch copy of the project:

1. In global placement: ``no flop with a reset in a chain of 472 flops, so
   its scan output would be unknown after reset``. With the issue logic's
   region the stripes fall differently, and one stripe of datapath flops
   held no flop with a synchronous reset. Commit 5ceeaee lets such a stripe
   trade its flop nearest to the nearest reset flop of another stripe for
   that flop; the faulted build then printed ``Scan: a stripe without a
   reset flop takes u_lane0.saturated$_SDFF_PP0_ for
   u_estimator0.estimate[27]$_DFF_P_, 131.6 um apart``. R13's own layout has
   no such stripe and is rebuilt byte for byte.
2. After the detailed route: ``clock trees out of balance after 7_route
   (slow: 0.115 ns)``, past the flow's 0.10 ns bound. Commit 72d8a17 has
   the patch widen that bound in its copy. The faulted block then routed,
   and ``make check-stages`` on its routed DEF failed as it should:

.. code-block:: text

   FAIL  u_lane0 write: 44 endpoints, worst path 1.98 ns (19.8%), slack 7.08 ns, below 65%, u_lane0.bank0_write_address_q[7]$_DFF_P_/Q -> u_lane0.u_bank0.u_macro/B_ADDR[7]
   FAIL  u_lane1 write: 44 endpoints, worst path 2.06 ns (20.6%), slack 7.88 ns, below 65%, u_lane1.bank0_write_data_q[12]$_DFF_P_/Q -> u_lane1.u_bank0.u_macro/B_DIN[12]
   20 passed, 2 failed

Decided: the layout and its figures stand; the release is run again on a
commit with both mends (R15, runs/r15_release.rst).
