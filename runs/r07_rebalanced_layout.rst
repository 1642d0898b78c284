R07: the rebalanced lane in the fixed outline, and a slew miss on the scan enable tree
======================================================================================

The RTL is that of commit 932de6e, where the lanes lost the registers at
their bank pins, and the layout scripts those of commit 190a670: the outline
fixed at the R06 dimensions, hold repair kept off the nets into the SRAM
pins, and the new ECO stage. ``make signoff SIGNOFF_FLAGS=--record`` laid the
netlist out, ran the sign-off command whole and then the project's own
checks on the same block.

.. image:: images/r07_final.png
   :width: 600

Synthesis gave 42,385 cells (42,019 at the freeze) with 3,445 registers
(3,823), since the lanes lost their address, read-stage and write registers
and the twiddle table its address register. In the fixed L the scan netlist
starts at 50.1% of the free area (51.7% at the freeze), inside the 2% that
the floorplan check allows around 52%.

Stage table
-----------

The stage check now times a routed block on its slow-corner extraction with
the clock trees propagated, each path counted from the clock's arrival at
its launching register. Before the change it estimated wires from placement
even on a routed DEF. After the ECO stage, at the slow corner:

========  =====  ================================================  ===============================  ======  ======
Lane      Stage  Start                                             End                              Path    Result
========  =====  ================================================  ===============================  ======  ======
0         I      ``u_sequencer.butterfly_previous[0]``             ``u_bank1`` ``A_ADDR[4]``        57.2%   fail
0         R      ``u_bank1`` ``A_DOUT[0]``                         ``bank1_capture_q[0]``           78.5%   pass
0         B      ``bank1_capture_q[28]``                           ``imag_partial0_q[7]``           79.6%   pass
0         W      ``imag_partial0_q[4]``                            ``u_bank1`` ``B_DIN[18]``        88.7%   pass
1         I      ``u_sequencer.butterfly_previous[0]``             ``u_bank1`` ``A_ADDR[4]``        73.9%   pass
1         R      ``u_bank1`` ``A_DOUT[26]``                        ``bank1_capture_q[26]``          81.7%   pass
1         B      ``bank0_capture_q[1]``                            ``imag_partial0_q[8]``           79.1%   pass
1         W      ``imag_partial1_q[3]``                            ``u_bank1`` ``B_DIN[26]``        86.9%   pass
========  =====  ================================================  ===============================  ======  ======

The seven combiner stages lie between 73.1% and 79.4%. Against R06, the
lanes' issue stage moved from 42-44% to 57% and 74%, and the stages that
only carried a register to the pins (37% and 22-27%) are gone.

Lane 0's issue stage stays below the floor. Its worst path is the
butterfly count's increment, the bank parity over the index bits and the
word select, about 3.6 ns of logic, and then the wire to the bank. Lane 1's
banks lie across the east arm from the sequencer and take 1.7 ns more of
wire. Nothing of the sequencer's address computation is left in the cycle
before but the pass restart select (about 0.2 ns), so the only ways to 65%
would be added delay or moving the shared issue registers away from lane
0. It stays in signoff/pending.

ECO
---

The routed block met setup by 1.21 ns, but hold at the fast corner by only
0.030 ns, on the write data of lane 1's banks from the FIFO's read register.
The first ECO, one round at a 0.03 ns margin, left that alone. At a
0.05 ns margin one round ended at 0.092 ns in the repair's own estimate but
at 0.013 ns once the new wires were extracted:

.. code-block:: text

   before: setup WNS 1.208 ns, hold WNS 0.030 ns over both corners
   after:  setup WNS 1.209 ns, hold WNS 0.013 ns over both corners

The repair had also sized down buffers in front of the pilot store, which
sped up a short path that it did not see. The ECO now keeps existing cells
from being sized down and runs up to three rounds, each on a fresh
extraction:

.. code-block:: text

   ECO round 1: setup 1.208 ns (margin 0.050), hold 0.030 ns (margin 0.050)
   ECO round 2: setup 1.209 ns (margin 0.050), hold 0.013 ns (margin 0.050)
   ECO round 3: setup 1.209 ns (margin 0.050), hold 0.024 ns (margin 0.050)
   after:  setup WNS 1.209 ns, hold WNS 0.094 ns over both corners
   cells added 96, resized 14, removed 0

The sign-off measured 0.092 ns of hold at the fast corner.

Sign-off
--------

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 5 pins over; worst scan_enable_buffer_2_2/A 2.919 ns (at most 2.507)
         fail slew/shift/slow_1p08V_125C: 5 pins over; worst scan_enable_buffer_2_2/A 2.919 ns (at most 2.507)
   PASS  slack        30 of 30 items passed
   PASS  lvs          13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  faults       2 of 2 items passed
   SIGNOFF FAIL blowhole_dem (not signed off): 30 passed; failed: electrical

The scan enable port drove the six buffers of the tree's top level
directly, across the die. In R06 the same structure passed narrowly. The
next run puts an ``sg13g2_buf_16`` at the pin in front of them.

Everything else passed: setup +1.222 ns and hold +0.092 ns at sign-off,
12.10 mW on the workload (13.76 mW in R06), a static drop of 0.021%, no
DRC or router violation and a clean LVS. The figures went into
runs/signoff.csv with ``--record`` and were replaced by R08's.

The project's own checks on this block: floorplan and scan 13 of 13, fanout
3 of 3, lane latency fixed at 3 cycles on both lanes, clone record 32 of 32,
the reset simulations and the scan shift simulation of all eight chains
passed. Stage balance failed on lane 0's issue stage, as above.
