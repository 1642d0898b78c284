R08: root buffer on the scan enable tree, and the recorded sign-off
====================================================================

The RTL is that of commit 932de6e and the layout scripts those of commit
46c6dd7, which adds one change to R07: an ``sg13g2_buf_16`` at the
``scan_en`` pin drives the six buffers of the tree's top level, which the
port had driven across the die. ``make signoff SIGNOFF_FLAGS=--record``
rebuilt the layout from the synthesized netlist, ran the sign-off command
whole and then the project's own checks on the same routed block. A rebuild
of the same commit in a second build folder gave a byte-identical DEF.

.. image:: images/r08_final.png
   :width: 600

The slew on the tree's top level fell from 2.92 ns to about 1.1 ns at the
slow corner. The new buffer moved the placement a little, and the ECO stage
needed two rounds this time:

.. code-block:: text

   ECO round 1: setup 1.226 ns (margin 0.050), hold 0.031 ns (margin 0.050)
   ECO round 2: setup 1.225 ns (margin 0.050), hold 0.019 ns (margin 0.050)
   ECO round 3: setup 1.225 ns (margin 0.050), hold 0.093 ns (margin 0.050)
   cells added 109, resized 20, removed 0

The sign-off command's verdict, from its report:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        30 of 30 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  power        4 of 4 items passed
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 344 of 12523 compare points rest on 20000 random cycles
   PASS  ir           2 of 2 items passed
   PASS  lvs          13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  faults       2 of 2 items passed
         note: 1 faults are planted only at a release
   PASS  rebuilt      7 of 7 items passed
   SIGNOFF PASS blowhole_dem: 31 passed; not applicable: frozen, levels, record

=============================  ============  ============  ============
Figure                         R06           R07           R08
=============================  ============  ============  ============
Synthesized cells              42,019        42,385        42,385
Placed cells                   48,737        48,819        49,025
Cell area                      678,266 um2   651,727 um2   653,023 um2
Setup slack, func slow         +1.274 ns     +1.222 ns     +1.243 ns
Hold slack, func slow          +0.254 ns     +0.259 ns     +0.264 ns
Hold slack, fast               +0.072 ns     +0.092 ns     +0.089 ns
Clock skew                     0.132 ns      0.174 ns      0.140 ns
Wire length                    2.64 m        2.60 m        2.61 m
Router violations, DRC         0, 0          0, 0          0, 0
Power (workload)               13.76 mW      12.10 mW      12.10 mW
Static drop                    0.025%        0.021%        0.022%
Electrical check               pass          fail (slew)   pass
=============================  ============  ============  ============

The figures went into runs/signoff.csv with ``--record``. Power fell by
1.7 mW from R06, with 378 flops fewer in the lanes and the twiddle path.

The project's own checks on this layout:

====================================  ==========================================
Check                                 Result
====================================  ==========================================
floorplan and scan                    13 of 13, the fixed outline included
fanout                                3 of 3, worst 23 loads (the pass flags)
lane latency                          fixed at 3 cycles on both lanes
clone record                          32 of 32, 63 registers in 29 groups
reset simulation, RTL and netlist     15 of 15 in each run
scan shift simulation                 8 of 8 chains
stage balance                         19 of 20: lane 0's issue stage at 57.1%
====================================  ==========================================

The stage table after the ECO stage, at the slow corner on extracted wires:

========  =====  =============================================  ==================================  ======
Lane      Stage  Start                                          End                                 Path
========  =====  =============================================  ==================================  ======
0         I      ``u_sequencer.butterfly_previous[0]``          ``u_bank0`` ``A_ADDR[9]``           57.1%
0         R      ``u_bank1`` ``A_DOUT[0]``                      ``bank1_capture_q[0]``              78.5%
0         B      ``bank1_capture_q[23]``                        ``real_partial0_q[15]``             75.1%
0         W      ``imag_partial0_q[4]``                         ``u_bank1`` ``B_DIN[29]``           89.2%
1         I      ``u_sequencer.butterfly_previous[0]``          ``u_bank1`` ``A_ADDR[4]``           73.8%
1         R      ``u_bank1`` ``A_DOUT[26]``                     ``bank1_capture_q[26]``             81.6%
1         B      ``bank1_capture_q[16]``                        ``imag_partial0_q[11]``             76.9%
1         W      ``imag_partial1_q[3]``                         ``u_bank1`` ``B_DIN[25]``           87.5%
========  =====  =============================================  ==================================  ======

Every stage's setup slack is at least 1.24 ns. The combiner's seven stages lie between 72.4% and 77.6%. Lane 0's issue
stage stays in signoff/pending, for the reason given in R07
(runs/r07_rebalanced_layout.rst). So the sign-off command passes, but the
block is not signed off under the project's own rules.

Not run: the kit's extra DRC rules (``[decks] extra_rules = false``) and the
release-only fault, which the release run plants. The static drop is fed
over every TopMetal1 pin of the block, so it leaves out the chip's grid.
