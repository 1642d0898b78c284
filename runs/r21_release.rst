R21: release 1.2 from a clean clone
===================================

A clean clone of commit e99026e, with an empty build folder, ran
``make signoff SIGNOFF_FLAGS=--release THREADS=8`` in 19 minutes 22
seconds, and the target ended with exit 0. Synthesis, the layout, the GDS
and the views came out byte for byte as in R19: the GDS (sha256
``87fb0b27...``), both netlists and both SPEF files equal R19's, and the
sign-off's ``rebuilt`` check found all nine committed views equal to the
built ones.

.. code-block:: text

   PASS  lock         3 of 3 items passed
         files: 0 of 13 locked files are missing or changed
   PASS  rebuilt      9 of 9 items passed
   PASS  bench        13 of 13 items passed
   PASS  coverage     3 of 3 items passed     (99.48% of lines, 97.63% of branches)
   PASS  mutants      2 of 2 items passed     (30 of 30, 18 of 20)
   PASS  gatesim      18 of 18 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        30 of 30 items passed   (setup +0.560 ns, hold +0.0996 ns)
   PASS  power        4 of 4 items passed     power_mw=5.5894
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
         note: the kit's extra rules were not run: this is a release of
         over 10,000 cells
   PASS  lvs          13 of 13 items passed
   PASS  faults       4 of 4 items passed
         gate_enable_high: printed 'FAIL u_reindex.u_gate_sweep'
         fanout_raised: printed 'FAIL  u_sequencer'
         lane_extra_register: printed 'stages on the paths [3, 4]'
         stage_pin_register: printed 'u_lane1 write'
   PASS  record       16 of 16 items passed
   SIGNOFF PASS blowhole_dem: 32 passed; not applicable: frozen, levels

The locked files, which now hold the testbench and its cases as well as the
limits, were compared and are unchanged. Every own check passed on the same
routed block after the sign-off command: floorplan 13 of 13, stage balance
20 of 20 (both issue stages at 79.5% and 74.4%), fanout 3 of 3, lane latency
2 of 2, clone record 34 of 34, the hand-off netlist proved equal to the RTL
(``Verdict: EQUIVALENT (exit 0)``, scan enable held low), the four-state
reset simulation on the RTL and the routed netlist (15 of 15 in each of the
two reset modes) and the scan shift simulation (8 of 8 chains).

The kit's extra DRC rules, which a release of this size leaves out, ran on
the same GDS in run R20 (runs/r20_extra_drc.rst).

Release 1.1 still builds from its commit: a clean clone of 64cf15e, built
with ``make handoff THREADS=6`` on the same day, gave its GDS
(``660bb7d8...``) and all nine of its committed views byte for byte.

CI (``.ci/run`` with an empty HOME, on a clean clone of commit e99026e)
passed in 3 minutes 19 seconds, the gate activity bench included.
