R11: the issue logic held in the middle of lane 0's band, by the twiddle table
===============================================================================

The RTL is that of commit 932de6e, as in R08, and the layout scripts those
of commit 19c98b3, which adds one change to R08's: before global placement
the sequencer's issue registers (``butterfly_previous``, ``low_mask``,
``span``, ``pass_valid``, 35 flops) and the 102 cells that only they feed
on the way to the banks' A pins go into a placement region
(doc/floorplan.rst, Sequencer's issue logic). The flow ran from the
floorplan to the ECO stage with ``make eco`` in a build folder of its own,
and the stage check ran on the placed DEF, the DEF after the clock tree
and the routed block on its extracted wires. The sign-off command was not
run on this layout; run R13 is the same placement with one routing change.

The point is computed from the pins (``reports/4_global_issue_region.rpt``):

.. code-block:: text

   lane 0 far bank u_lane0.u_bank0.u_macro A pins at (376.4, 419.3) um
   lane 1 far bank u_lane1.u_bank1.u_macro A pins at (2162.4, 1175.7) um
   lane 0 band from 419.3 to 665.3 um (notch floor)
   point (1524.6, 542.3) um, 1271.3 um of Manhattan distance to each far bank
   region (1484.64, 498.96) to (1564.32, 582.12) um, 35 registers and 102 logic cells, 3155 um2 of cells, density 0.48

In R08 the same registers sat between (704.6, 506.5) and (865.9, 608.6) um,
their centre 523 um from lane 0's far bank's A pins and 2,019 um from lane
1's; here they sit between (1484.6, 510.3) and (1547.5, 578.3) um, their
centre 1,266 and 1,276 um from them (``make issue-report``).

Issue stage per bank, worst path from the launching clock edge as a share
of the 10 ns period (``make check-stages``, slow corner):

=================  ==============  ==============  ==============  ==============
Layout             Lane 0 bank 0   Lane 0 bank 1   Lane 1 bank 0   Lane 1 bank 1
=================  ==============  ==============  ==============  ==============
R08, placed        54.2%           48.2%           57.9%           67.3%
R11, placed        59.7%           53.5%           55.8%           60.1%
R08, clock tree    54.0%           48.3%           61.4%           71.7%
R11, clock tree    59.8%           53.7%           63.2%           61.1%
R08, extracted     57.1%           53.2%           65.5%           73.8%
R11, extracted     66.1%           62.0%           67.5%           66.5%
=================  ==============  ==============  ==============  ==============

A lane's issue stage is the worse of its two banks: 66.1% and 67.5% on the
extracted wires, against 57.1% and 73.8% in R08. The worst issue path fell
from 7.38 ns to 6.75 ns (lane 1's bank 0). Before routing, both lanes read 59.7% to 63.2%:
the estimate from placement takes the wires as straight as the pins allow,
and the routed wires north from the region go round the FIFO, which stands
between it and lane 1's near bank (its pins at x = 1,436 um, the FIFO from
1,090 to 1,874 um). Every other stage passes:

=======================  ====================  ====================
Stage                    R08                   R11
=======================  ====================  ====================
lane 0 R, B, W           78.5%, 75.1%, 89.2%   80.4%, 77.0%, 84.6%
lane 1 R, B, W           81.6%, 76.9%, 87.5%   82.0%, 76.1%, 87.0%
combiner, seven stages   72.4% to 77.6%        73.8% to 77.4%
=======================  ====================  ====================

Timing of the flow, at the corner named: setup +0.98 ns after the tree,
+1.144 ns extracted; hold +0.043 ns at the fast corner before the ECO stage
and +0.093 ns after its two rounds (94 hold cells, 7 resized). 49,063
standard cells, no router or antenna violation.

The issue nets (``make issue-report``: the output nets of the issue
registers and of every cell between them and the banks' A pins) grew from
53,417 um in 292 nets to 58,706 um in 294:

=====================================  ============  ============
Wire of the issue nets, by bank        R08           R11
=====================================  ============  ============
to lane 0's bank 0                     6,768 um      14,683 um
to lane 0's bank 1                     5,352 um      6,695 um
to lane 1's bank 0                     14,194 um     16,792 um
to lane 1's bank 1                     21,923 um     14,497 um
to two banks, or all four              5,135 um      6,003 um
to no bank (side branches)             43 um         37 um
=====================================  ============  ============

Lane 0's bank 0 took 7.9 mm more and lane 1's bank 1 7.4 mm less, as a move
of about 740 um for each of its ten or so address nets predicts. Lane 1's
bank 0 took 2.6 mm more although its pins are 570 um nearer than in R08:
its wires leave the region northward and go round the FIFO. So the issue
nets did not stay level; they grew by 10%.

Decided: the region holds the issue logic where it was put, both lanes'
issue stages pass the 65% floor on the extracted layout, and the block
still closes. Run R12 tried a second point on the same line.
