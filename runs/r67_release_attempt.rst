R67: release 1.9's first release run, lost on the planted fault's build
=======================================================================

A clean clone of commit 04d39ad with an empty build folder ran ``make
signoff SIGNOFF_FLAGS=--release THREADS=8 CORES=4-11``. It rebuilt R66's
layout byte for byte (GDS ``e0554a12...``, the routed netlist and both
SPEF files equal to the working build's), and every own check of ``make
signoff`` passed on it. The sign-off failed on one item:

::

    ERROR faults       5 of 6 items passed, 208 s
            error stage_pin_register: the fault's build failed, which is no catch
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL blowhole_dem (not signed off): 30 passed; failed: faults;
                 not applicable: lock, frozen, levels

The release-only fault ``stage_pin_register`` puts registers in front of
bank 0's write pins in each lane and must make ``make check-stages`` fail
on the lanes' new ``write`` stages. Its build (``make eco THREADS=4`` on
the patched copy) stopped at the ECO stage's clock branch check, before
the stage check could run:

::

    Error: eco.tcl, 340 the ECO stage ends with clock branches after 8_eco:
    u_lane1.u_bank0.u_macro/A_CLK at 0.455 ns is +0.065 ns from its planned
    arrival 0.390 ns at fast (tolerance +0.060/-0.741 ns)

The fault's 86 registers sit beside the lane banks, so its placement and
trees differ from the release layout's, and lane 1 bank 0's port A came
5 ps past its late tolerance at the fast corner. The patch already widens
the flow's other clock stops, the ECO's hold stop and its slew share in its
copy (R62); commit f274cba widens the SRAM ports' late tolerance by
0.20 ns there as well. The design and the release layout are unchanged.

With that patch, ``make eco THREADS=4`` on a copy of the tree reached the
ECO stage's end, and ``make check-stages`` on its routed block failed as
it must:

::

    FAIL  u_lane0 write: 44 endpoints, worst path 1.80 ns (18.0%), slack 7.17 ns, below 65%
    FAIL  u_lane1 write: 44 endpoints, worst path 1.47 ns (14.7%), slack 7.28 ns, below 65%

The release run was repeated from commit 840b8ab (R68).
