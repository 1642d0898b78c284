R62: release 1.8, first attempt, lost on the planted fault's build
==================================================================

A clean clone of commit a4ed890, with an empty build folder, ran ``make
signoff SIGNOFF_FLAGS=--release THREADS=8`` in 30 min 1 s and exited 2:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      9 of 9 items passed
   ...
   ERROR faults       5 of 6 items passed
         error stage_pin_register: the fault's build failed, which is no catch
   PASS  record       16 of 16 items passed
   figures: ... power_mw=56.969 setup_slack_ns=1.0705 hold_slack_ns=0.12097 ...
   SIGNOFF FAIL blowhole_dem (not signed off): 31 passed; failed: faults

Every other check of the sign-off passed, every own check of the target
passed, and the build's GDS, netlists and SPEF were R61's byte for byte
(GDS ``5f09d304...``).

The release-only fault ``stage_pin_register`` puts registers in front of
bank 0's write pins and must build to the ECO stage, where the stage check
has to catch it. Its build failed in the ECO stage itself:

.. code-block:: text

   ECO check 0: setup 0.858 ns (margin 0.900), hold 0.093 ns (margin -10.000), 1 slew or capacitance misses with the fill's share
   ECO check 2: setup 0.916 ns (margin 0.900), hold 0.093 ns (margin -10.000), 1 slew or capacitance misses with the fill's share
   ECO: round 2 gained nothing on the missed margins; the repair ends
   Error: eco.tcl, 330 the ECO stage ends with 1 slew or capacitance misses with the fill's share in hand

Rebuilt by hand from the same commit with the patch applied, the miss is
the twiddle table's ``A_ADDR[7]``: 0.578 ns of slew against its 0.595 ns
limit at the slow corner, 2.8% in hand against the fill's share of 5%,
behind an ``o21ai_1`` that has no larger size and sits 33 um from the pin.
The faulted netlist places otherwise than the release design, whose same
pin keeps 7.4% in hand at sign-off (0.551 ns in R61, 0.523 ns in R56). The fault
tests the stage check, so its patch now also keeps no slew share for the
fill in its copy, as it already widens the clock stops and the ECO's hold
stop (commit ff18cbc). Rebuilt with the new patch, the faulted block
reached the stage check, which failed as it must:

.. code-block:: text

   FAIL  u_lane0 write: 44 endpoints, worst path 1.70 ns (17.0%), slack 7.46 ns, below 65%
   FAIL  u_lane1 write: 44 endpoints, worst path 2.01 ns (20.1%), slack 7.17 ns, below 65%

The release design is unchanged. The release run was repeated from the
next commit (R63). This shows again that the release design's
``A_ADDR[7]`` sits near its slew limit with a driver that cannot grow,
which the ECO stage can only report (README, Open).
