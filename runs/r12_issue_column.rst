R12: the issue logic in the column of lane 1's near bank (discarded)
=====================================================================

R11 left the point on the line of equal distance in the middle of lane 0's
band, a choice that the pins do not make. R12 tried the point of that line
in the column of lane 1's near bank's A pins: from there the wire would run
straight north to that bank and straight west to lane 0's banks, so that
every bank would be reached by its shortest wire and the issue nets should
shrink. The scripts were those of commit 19c98b3 with the point computed
that way; the change was not committed. Its lines in ``hold_issue_logic``:

.. code-block:: tcl

   set x [lindex $column 0]
   set y [expr {($x0 + $y0 + $x1 + $y1) / 2.0 - $x}]
   if {!($y < $notch_floor)} {
       error "issue logic: the point ($x, $y) lies above lane 0's band, ..."
   }

with ``column`` the centre of ``u_lane1.u_bank0.u_macro``'s A pins. The
region report:

.. code-block:: text

   column of u_lane1.u_bank0.u_macro A pins at x = 1436.2 um
   point (1436.2, 630.7) um, 1271.3 um of Manhattan distance to each far bank
   region (1396.32, 589.68) to (1476.00, 672.84) um, 35 registers and 102 logic cells, 3155 um2 of cells, density 0.48

The detailed route failed its own check with six Outside Die markers, two
on Metal3, two on Metal4 and one each on Metal2 and Metal5, three of them:

.. code-block:: text

   violation type: Outside Die
           srcs: net:clknet_leaf_3_clk
           bbox = (836.0150, 665.2800) - (974.5000, 665.3800) on Layer Metal3
   violation type: Outside Die
           srcs: net:_22802_
           bbox = (973.2950, 665.2800) - (1048.7750, 665.3800) on Layer Metal5
   violation type: Outside Die
           srcs: net:clknet_leaf_32_clk
           bbox = (1059.7400, 675.8300) - (1059.8400, 705.3250) on Layer Metal4

A Metal3 track lies on the notch's floor (665.28 um is 1,584 times the
0.42 um pitch), and the router ran wires along it and along the notch's east
edge, half their width outside the die. That is a fault of the routing
set-up that any layout can meet, so commit 912195f puts strips of blockage
1 um wide just outside the die along both edges, with a window around each
sample pin on the pin's own layer, and the route was run again from the
global route:

.. code-block:: text

   Notch edges: 12 strips of blockage
   router drc violations 0
   antenna violations 0

Issue stage per bank, as in R11:

=================  ==============  ==============  ==============  ==============
Layout             Lane 0 bank 0   Lane 0 bank 1   Lane 1 bank 0   Lane 1 bank 1
=================  ==============  ==============  ==============  ==============
R12, placed        63.5%           53.1%           53.3%           66.1%
R12, clock tree    64.2%           58.7%           60.5%           66.0%
R12, extracted     70.1%           65.7%           61.4%           72.4%
R11, extracted     66.1%           62.0%           67.5%           66.5%
=================  ==============  ==============  ==============  ==============

Every other stage passed (lanes' R, B and W at 76.3% to 88.1%, combiner at
73.3% to 79.0%); setup +1.201 ns, hold +0.095 ns at the fast corner after one
ECO round, 49,264 standard cells.

=====================================  ============  ============  ============
Issue nets                             R08           R11           R12
=====================================  ============  ============  ============
nets                                   292           294           300
routed wire                            53,417 um     58,706 um     59,730 um
to lane 0's bank 1                     5,352 um      6,695 um      3,820 um
to lane 1's bank 0                     14,194 um     16,792 um     14,443 um
to bank 1 of both lanes                645 um        663 um        7,117 um
worst issue path                       7.38 ns       6.75 ns       7.24 ns
spread between the lanes               16.7 points   1.4 points    2.3 points
=====================================  ============  ============  ============

The issue nets grew more than in R11, not less. The word nets also feed
both lanes' own issue registers (``word?_issue_q``, ``valid_issue_q``). In
R11 the placer put those beside the region (x = 1,388 to 1,509 um); in R12
it left them in lane 0's band at x = 728 to 857 um, some 600 um from the
region, as in R08. The wires north to lane 1's bank 0 still go round the
FIFO.

Decided: discarded. R12 meets the floor with more room than R11, but it is
further from what the balanced point is for (doc/floorplan.rst,
Sequencer's issue logic): the lanes within
2.3 points instead of 1.4, the worst issue path 0.49 ns longer, 1.0 mm more
wire. The point stays in the middle of lane 0's band, and the notch-edge
strips that R12 showed to be needed are kept.
