R19: the gated block signed off, 5.589 mW on the workload
==========================================================

R19 lays out the gated RTL of commit 668e436 with the flow of commit
6751ceb. Three flow changes since R17 brought it through the electrical
check: a 10% capacitance margin in the design repairs, the clock gates
placed at their registers before the scan enable tree is built, and the
balance chain of the AXI4-Lite tree set once more on the extracted wires in
the ECO stage, which also mends slew and capacitance misses (runs/
r17_gated_layout.rst says why). Two builds of commit 6751ceb, on six and on
eight threads, gave the same GDS (sha256 ``87fb0b27...``). ``make signoff
SIGNOFF_FLAGS=--record`` ran on it with the views of commit a4825cd.

.. image:: images/r19_final.png
   :width: 600

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        30 of 30 items passed
         setup/func/slow_1p08V_125C 0.56019 ns, u_estimator1.estimate[17]$_DFF_P_/Q
         to u_combiner.dot_real1[31]$_DFF_P_/D
         hold/func/fast_1p32V_m40C 0.099641 ns, s_axil_awaddr[13] to
         u_axil.address_q[13]$_DFFE_PP_/D
   PASS  gatesim      18 of 18 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed      0.024167 % (VDD), 0.02125 % (VSS)
   PASS  drc          3 of 3 items passed
   PASS  lvs          13 of 13 items passed
   PASS  faults       3 of 3 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=6.6325e+05 wire_length_um=2.8803e+06 power_mw=5.5894
            setup_slack_ns=0.56019 hold_slack_ns=0.099641
   SIGNOFF PASS blowhole_dem: 31 passed; not applicable: frozen, levels, record

Every own check passed on the same block after the sign-off command:
floorplan 13 of 13, stage balance 20 of 20, fanout 3 of 3, lane latency 2 of
2, clone record 34 of 34, the hand-off netlist proved equal to the RTL
(``Verdict: EQUIVALENT``, scan enable held low), the four-state reset
simulation on the RTL and the routed netlist (15 of 15 in each of the two
reset modes), and the scan shift simulation through all eight chains (8 of
8). The third fault, ``gate_enable_high``, is the gate activity bench
failing on the re-indexer's sweep gate tied open.

Power
-----

``make power-report`` measured the routed block as in R16. The aim was at
least 15% below R13's 12.265 mW on the same workload, 10.4 mW or less. The
whole run draws 5.589 mW, 54.4% below R13. The load, where the block spends
84.5% of the time, fell from 10.16 mW to 2.89 mW.

=======================  =========  =========  ===========  ===========  ===========  ===========
Group (mW)               R13 whole  R19 whole  R13 load     R19 load     R13 busy     R19 busy
=======================  =========  =========  ===========  ===========  ===========  ===========
Clock network                3.527      1.657        3.371        1.381        4.727        3.774
Registers                    6.495      1.651        6.230        0.940       11.052        7.015
Combinational logic          0.773      0.811        0.072        0.084        6.246        6.488
SRAMs                        1.458      1.458        0.476        0.476       39.980       39.984
Leakage                      0.012      0.012        0.012        0.012        0.012        0.012
Total                       12.265      5.589       10.162        2.894       62.017       57.273
=======================  =========  =========  ===========  ===========  ===========  ===========

==============================  =========  =========  ===========  ===========
Unit, whole run (mW)            R13        R19        R13 load     R19 load
==============================  =========  =========  ===========  ===========
``u_input``                         1.436      0.348        1.449        0.352
``u_fifo``                          0.905      0.366        0.946        0.412
``u_sequencer``                     1.325      0.248        1.364        0.215
``u_twiddle``                       0.523      0.443        0.158        0.055
``u_lane0``                         0.884      0.610        0.446        0.041
``u_lane1``                         0.889      0.598        0.446        0.041
``u_reindex``                       0.995      0.123        1.052        0.100
``u_pilot_store``                   0.375      0.120        0.359        0.085
``u_estimator0`` and ``1``          0.059      0.057        0.002        0.004
``u_combiner``                      0.085      0.089        0.002        0.003
``u_axil``                          0.479      0.135        0.480        0.134
top level                           0.009      0.009        0.009        0.009
clock tree                          3.518      1.619        3.363        1.347
logic not attributed to a unit      0.773      0.811        0.072        0.084
leakage                             0.012      0.012        0.012        0.012
Total                              12.265      5.589       10.162        2.894
==============================  =========  =========  ===========  ===========

=============  ==========  ================  ================  ==============  ==============
Phase          Time share  R13 power (mW)    R19 power (mW)    R13 energy      R19 energy
=============  ==========  ================  ================  ==============  ==============
setup               4.0 %            10.024             2.734       1,763 nJ          481 nJ
load               84.5 %            10.162             2.894      37,906 nJ       10,796 nJ
busy               11.5 %            62.017            57.273      31,488 nJ       29,079 nJ
=============  ==========  ================  ================  ==============  ==============

The 1,339 newly gated registers went from 5.17 mW to 0.30 mW, and the clock
tree from 3.52 mW to 1.62 mW. What is left while loading is the trunk of
the core tree and the branches to the 245 registers that stay on the free
clock (the input unit's port registers and the small banks, 0.35 mW in the
input unit alone), the FIFO, and the SRAMs' clock pins. The busy phase
changed little, as expected: every gated bank is open while the block
computes.

The SRAM figures carry the bias found in R16. The analysis charges a bank
SRAM's port for p squared of its accesses, so the whole-run SRAM figure is
1.46 mW where the access counts give about 5.0 mW, the same in both runs
since no access changed. With that correction both figures rise by about
3.6 mW, to about 15.8 mW and 9.1 mW, and the reduction is 42%, still past
the aim. The phase sums, whose busy windows are charged almost fully, give
16.1 mW and 9.1 mW.

Timing and stages
-----------------

The issue stages, which passed R13 by 0.21 and 0.37 ns over the 65% floor,
now sit at 79.5% and 74.4%. Every stage is between 65% and 100% of the
period on the routed, extracted block:

==========  ==============  ==============  ==========================================
Stage       R13             R19             R19 worst path
==========  ==============  ==============  ==========================================
lane 0 I    68.7%           79.5%           7.95 ns, butterfly_previous to bank A pins
lane 0 R    80.4%           81.8%           8.18 ns
lane 0 B    78.5%           79.1%           7.91 ns
lane 0 W    87.1%           91.5%           9.15 ns
lane 1 I    67.1%           74.4%           7.44 ns
lane 1 R    82.1%           81.3%           8.13 ns
lane 1 B    80.4%           75.2%           7.52 ns
lane 1 W    87.3%           85.6%           8.56 ns
combiner    74.4 to 81.5%   75.3 to 87.0%   8.70 ns, products stage
==========  ==============  ==============  ==========================================

The issue registers sit behind the pass gate, whose leaves are on average
0.21 ns later than the banks' clock pins at the slow corner (2.134 against
1.920 ns), which takes that much from the stage's cycle. The issue region
was not moved. Setup at sign-off fell from +1.104 to +0.560 ns, on the
combiner's products stage (87.0%), and the fast corner's hold is +0.100 ns
against R13's +0.070 ns. The core tree grew from 84 to about 110 mm of wire
and its registers spread over 0.44 ns at the slow corner, against 0.18 ns,
because the gated branches differ in depth (doc/floorplan.rst, Clock
gates).

What was not run
----------------

The power at the slow and fast corners (the sign-off uses the typical one)
and glitch power were not measured. The kit's extra DRC rules ran on this
layout's GDS in a run of their own (runs/r20_extra_drc.rst).
