R06: scan chain ends, notch corner and the recorded sign-off
============================================================

The RTL is that of the freeze (e1a449e) and the layout scripts those of
commit f5575bb. ``make signoff SIGNOFF_FLAGS=--record`` rebuilt the layout
from the synthesized netlist, ran the sign-off command whole and then the
project's own checks on the same routed block.

.. image:: images/r06_final.png
   :width: 600

Two faults of R05's layout were mended first. The four-state reset
simulation of the routed netlist found ``scan_out`` unknown after reset
(``xx0000xx``), because four chains ended on data flops without a reset.
The stitching now moves the nearest flop with a synchronous reset to the
end of each chain, and the simulation passes (15 passed, 0 failed). The new
stitching moved the routes, and a clock wire then ran 0.1 um into the notch
at its inner corner:

.. code-block:: text

   FAIL  routing      5 of 8 items passed
         fail rules/Short/Metal4: 1 ... clknet_3_2__f__00436_ and obstruction ... at 1059.790 667.452 um
   violation type: Outside Die
         srcs: net:clknet_3_2__f__00436_
         bbox = (1059.7400, 665.2800) - (1059.8400, 669.6250) on Layer Metal4

A 10 um routing blockage over the notch's inner corner, clear of the
nearest sample pins 20 um away, keeps the router off that track. The route
stage now stops on any router or antenna violation.

The sign-off command's verdict, from its report:

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 482 of 13657 compare points rest on 20000 random cycles
   PASS  lvs          13 of 13 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS blowhole_dem: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=============================  ============  ============
Figure                         R05           R06
=============================  ============  ============
Setup slack, func slow         +1.245 ns     +1.274 ns
Hold slack, func slow          n/a           +0.254 ns
Hold slack, fast               +0.070 ns     +0.072 ns
Clock skew                     0.136 ns      0.132 ns
Clock slew (typical)           52 ps         61 ps
Placed cells                   48,654        48,737
Cell area                      675,066 um2   678,266 um2
Wire length                    2.63 m        2.64 m
Router violations, DRC         0, 0          0, 0
Power (workload)               13.46 mW      13.76 mW
Static drop                    0.037%        0.025%
=============================  ============  ============

The project's own checks on this layout: floorplan and scan 12 of 12,
fanout 3 of 3 (worst flop 22 loads), lane latency fixed at 4 cycles, clone
record, reset simulation on the RTL and the routed netlist, and the scan
shift simulation of all eight chains passed. The stage-balance check failed
on the lanes' issue, read and write stages (42% to 44%, 37% and 22% to 27% of
the period), which stay in signoff/pending.

Not run: the kit's extra DRC rules (``[decks] extra_rules = false``, as the
sign-off command leaves them out at a release of over 10,000 cells). The
static drop is fed over every TopMetal1 pin of the block, so it leaves out
the chip's grid above it.

A clean clone of commit fedd05c, whose build folder held only what CI had
built through placement, then ran ``make signoff``. It built the clock tree,
routing, GDS and views, produced the routed DEF byte for byte and gave SIGNOFF PASS again, this time
with the ``record`` check comparing its figures with runs/signoff.csv (16 of
16 within 2%). Its own checks gave the same result, stage balance aside.
