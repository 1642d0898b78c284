R13: the issue logic by the twiddle table, recorded sign-off
=============================================================

The RTL is that of commit 932de6e, as in R08, and the layout scripts those
of commit 912195f: R11's placement region for the sequencer's issue logic
(doc/floorplan.rst, Sequencer's issue logic) and the blockage strips along
the notch's edges that R12 showed to be needed. ``make handoff`` and
``make update-views`` rebuilt the views, and ``make signoff
SIGNOFF_FLAGS=--record THREADS=8`` rebuilt the layout from the synthesized
netlist, ran the sign-off command whole and then the project's own checks
on the same routed block, the proof of the hand-off netlist included.
The floorplan, the scan swap, the power grid, the placement and the clock
tree are byte for byte those of R11; the strips change the routes.

.. image:: images/r13_final.png
   :width: 600

.. image:: images/r13_issue.png
   :width: 600

The second picture is ``make issue-report`` on the routed DEF: the issue
registers in red by the twiddle table, and in orange every cell between
them and the banks' A pins. R08's is runs/images/r08_issue.png, with the
registers between lane 0's banks.

The global route met the timing with the strips in place, and the ECO stage
found nothing to fix:

.. code-block:: text

   before: setup WNS 1.015 ns, hold WNS 0.075 ns over both corners
   after:  setup WNS 1.015 ns, hold WNS 0.075 ns over both corners
   margins: setup 0.050 ns, hold 0.050 ns
   nothing to fix: both checks meet their margins at both corners, and the routed block is kept as it is

The sign-off command's verdict, from its report:

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        30 of 30 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 344 of 12523 compare points rest on 20000 random cycles
   PASS  lvs          13 of 13 items passed
   PASS  drc          3 of 3 items passed
         note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  faults       2 of 2 items passed
         note: 1 faults are planted only at a release
   SIGNOFF PASS blowhole_dem: 31 passed; not applicable: frozen, levels, record

=============================  ============  ============
Figure                         R08           R13
=============================  ============  ============
Synthesized cells              42,385        42,385
Placed cells                   49,025        48,545
Cell area                      653,023 um2   650,655 um2
Setup slack, func slow         +1.243 ns     +1.104 ns
Hold slack, func slow          +0.264 ns     +0.210 ns
Hold slack, fast               +0.089 ns     +0.070 ns
Clock skew                     0.140 ns      0.178 ns
Wire length                    2.61 m        2.62 m
Router violations, DRC         0, 0          0, 0
Power (workload)               12.10 mW      12.26 mW
Static drop                    0.022%        0.037%
Electrical check               pass          pass
=============================  ============  ============

The figures went into runs/signoff.csv with ``--record``. The worst setup
path is no longer an issue path; the setup slack fell by 0.14 ns and the
fast hold slack by 0.019 ns with the new routes, both within their bounds.

The project's own checks on this layout:

====================================  ==========================================
Check                                 Result
====================================  ==========================================
floorplan and scan                    13 of 13, the fixed outline included
stage balance                         20 of 20
fanout                                3 of 3, worst 23 loads (the pass flags)
lane latency                          fixed at 3 cycles on both lanes
clone record                          32 of 32, 63 registers in 29 groups
hand-off netlist against the RTL      EQUIVALENT (exit 0), scan enable held
                                      low, 8 SRAMs compared at their pins
reset simulation, RTL and netlist     15 of 15 in each run
scan shift simulation                 8 of 8 chains
====================================  ==========================================

The stage table after the ECO stage, at the slow corner on extracted wires,
with R08's for comparison:

====  =====  =====================================  =========================  =====  =====
Lane  Stage  Start                                  End                        R13    R08
====  =====  =====================================  =========================  =====  =====
0     I      ``u_sequencer.butterfly_previous[0]``  ``u_bank0`` ``A_ADDR[6]``  68.7%  57.1%
0     R      ``u_bank1`` ``A_DOUT[13]``             ``bank1_capture_q[13]``    80.4%  78.5%
0     B      ``bank1_capture_q[22]``                ``real_partial0_q[11]``    78.5%  75.1%
0     W      ``imag_partial0_q[3]``                 ``u_bank1`` ``B_DIN[20]``  87.1%  89.2%
1     I      ``u_sequencer.butterfly_previous[0]``  ``u_bank0`` ``A_ADDR[5]``  67.1%  73.8%
1     R      ``u_bank1`` ``A_DOUT[22]``             ``bank1_capture_q[22]``    82.1%  81.6%
1     B      ``bank1_capture_q[16]``                ``imag_partial0_q[11]``    80.4%  76.9%
1     W      ``imag_partial1_q[4]``                 ``u_bank1`` ``B_DIN[26]``  87.3%  87.5%
====  =====  =====================================  =========================  =====  =====

The combiner's seven stages lie between 74.4% and 81.5% (R08: 72.4% to
77.6%), and every stage has at least 1.02 ns of setup slack. The issue
stage by bank, with the same figures after placement and after the clock
tree (R13's placement and tree are R11's):

=================  ==============  ==============  ==============  ==============
Layout             Lane 0 bank 0   Lane 0 bank 1   Lane 1 bank 0   Lane 1 bank 1
=================  ==============  ==============  ==============  ==============
R08, placed        54.2%           48.2%           57.9%           67.3%
R13, placed        59.7%           53.5%           55.8%           60.1%
R08, clock tree    54.0%           48.3%           61.4%           71.7%
R13, clock tree    59.8%           53.7%           63.2%           61.1%
R08, extracted     57.1%           53.2%           65.5%           73.8%
R13, extracted     68.7%           63.4%           67.1%           63.9%
=================  ==============  ==============  ==============  ==============

The issue registers sit between (1,484.6, 510.3) and (1,547.5, 578.3) um,
centre (1,519.2, 542.7) um; in R08 between (704.6, 506.5) and
(865.9, 608.6) um, centre (765.0, 553.7) um. The issue nets:

=====================================  ============  ============
Wire of the issue nets, by bank        R08           R13
=====================================  ============  ============
to lane 0's bank 0                     6,768 um      14,758 um
to lane 0's bank 1                     5,352 um      6,682 um
to lane 1's bank 0                     14,194 um     16,737 um
to lane 1's bank 1                     21,923 um     14,546 um
to two banks, or all four              5,135 um      6,017 um
to no bank (side branches)             43 um         39 um
total, in 292 and 296 nets             53,417 um     58,779 um
=====================================  ============  ============

The worst issue path fell from 7.38 ns (lane 1, bank 1) to 6.87 ns (lane 0,
bank 0), and the lanes' issue stages are 1.6 points apart instead of 16.7.
The issue nets grew by 10% instead of staying level: lane 1's bank 0 is
nearer to the region than it was to the old place, but its wires leave the
region northward and go round the FIFO (runs/r11_issue_region.rst). Before
routing, both lanes' issue stages read below 65% (59.7% and 63.2% at the
most), because the placement estimate does not see that detour; the floor
holds on the routed, extracted block, which is what the check judges at
sign-off.

With every lane and combiner stage between 65% and 100% of the period and
SIGNOFF PASS, the block is signed off under the project's own rules as
well: signoff/pending is now empty, and the ``stage_pin_register`` fault is
judged on every staged unit of the routed block (signoff/blowhole_dem.toml).

Not run: the kit's extra DRC rules (``[decks] extra_rules = false``) and the
release-only fault, which the release run plants. The static drop is fed
over every TopMetal1 pin of the block, so it leaves out the chip's grid.
