Floorplan
=========

Blowhole-DEM is laid out as an L. The front end of the receiver takes the
notch at the northwest corner, so the block wraps around it: lane 0 and its
banks run along the whole south side, lane 1 and its banks fill the east arm,
and the shared units sit where the two arms meet. The outline was derived
from the netlist of the RTL freeze (42,019 cells after synthesis) and is fixed
since then, because chip integration plans around it. Later netlists are laid
out in the same L. The figures below come from the rebalanced netlist
(42,385 cells after synthesis) laid out in run R13
(runs/r13_signoff_pass.rst), unless a paragraph names another run.

All sizes are set in ``flow/settings.tcl`` and everything else is computed by
the scripts from the netlist they read. The SRAMs are found by their master
and instance name, never by position in a list.

Outline
-------

The specification sizes the L from a starting utilization of 52%: the cell
area of the scan netlist over the area of the L less every SRAM with a 20 um
halo. The outline was computed this way once, from the netlist of the RTL
freeze in run R06, and its dimensions now stand in ``flow/settings.tcl``. The
floorplan draws that L for every netlist and reports the utilization against
it, and the floorplan check fails if the die differs from the settings or the
starting utilization strays more than 2% from 52%. The scan netlist does not
exist yet when the outline is drawn, so the floorplan counts every flop at the
area of the scan flop that will replace it (``sg13g2_dfrbpq_1`` at 49.0 um2
becomes ``sg13g2_sdfrbpq_1`` at 63.5 um2).

At the freeze the cell area with scan flops was 609,210 um2, so the free
area at 52% was 1,171,558 um2 and the L, with the SRAMs' 1,785,551 um2 of
halo boxes, 2,957,109 um2. The bounding box was the L plus a notch of a
quarter of the box, 3,942,812 um2, which at an aspect ratio of 1.6 gave a
core box of 2,511.84 by 1,572.48 um in whole sites (0.48 um) and rows
(3.78 um). The east arm must hold lane 1's two 1024x32 banks side by side
with their halos: 20 + 685.49 + 40 + 685.49 + 20 um, or 1,452.00 um on the
site grid. The notch took the rest of the width, 1,059.84 um, and its height
followed from its quarter of the box, 929.88 um in whole rows.

==========================  ======================  =========================
Item                        Core                    Die
==========================  ======================  =========================
Bounding box                2,511.84 x 1,572.48 um  2,531.04 x 1,595.16 um
Notch (northwest)           1,059.84 x 929.88 um    1,059.84 x 929.88 um
East arm width              1,452.00 um             1,471.20 um
South band height           642.60 um               665.28 um
Area of the L               2,964,294 um2           3,051,890 um2
Free area after halos       1,178,743 um2
==========================  ======================  =========================

The die's box is 4,037,414 um2, which the specification's limits now hold
as a ceiling. The rebalanced netlist has 539,982 um2 of cells, 589,987 um2
with scan flops, so its starting utilization is 50.1% (51.7% at the freeze).
Release 1.4's memory test raised it to 55.1% in the same L, outside the
floorplan check's band. Release 1.5's memory test, which compares the
function's own read registers, has 27,542 um2 of scan cells and leaves
the starting utilization at 52.5% (618,819 um2, R43), inside the band.

The die and the core are both drawn as the L polygon. The core lies 20 sites
(9.60 um) inside the die on the vertical edges and three rows (11.34 um) on
the horizontal ones. Rows exist only inside the core L. The core area that
the database reports is still the bounding box, and the grid's straps follow
that box, so the notch is filled with routing blockages on Metal1 to
TopMetal1. The straps then end at the die's notch edges, a margin beyond the
core, which lets the rails along those edges reach them.

Tracks on Metal1 to Metal5 follow the cell grid, 0.48 um across and 0.42 um
along the rows, so every cell pin lies on a track.

SRAMs
-----

Every SRAM has all its signal pins on its bottom edge. R0 leaves them facing
south and MX turns them to face north. Each macro is turned to face the
logic that it serves, across a band of placement rows.

=============  =======  =====  ========================  ========================
SRAM           Size     Turn   Lower left (um)           Upper right (um)
=============  =======  =====  ========================  ========================
lane 0 bank 0  1024x32  MX     29.76, 34.02              715.25, 419.39
lane 0 bank 1  1024x32  MX     755.52, 34.02             1,441.01, 419.39
twiddle table  512x32   MX     1,481.28, 34.02           1,897.92, 225.36
carrier map    512x16   MX     1,938.24, 34.02           2,175.04, 225.36
lane 1 bank 0  1024x32  R0     1,110.72, 1,186.92        1,796.21, 1,572.29
lane 1 bank 1  1024x32  R0     1,836.48, 1,186.92        2,521.97, 1,572.29
pilot store    512x64   R0     1,737.60, 457.38          2,522.08, 648.72
sample FIFO    512x64   R0     1,110.72, 771.12          1,895.20, 962.46
=============  =======  =====  ========================  ========================

Lane 0's banks, the twiddle table and the carrier map stand in a row along
the south edge with their pins facing north, into lane 0's band and the
sequencer. Lane 1's banks fill the north edge of the east arm with their pins
facing south, into lane 1's band. The pilot store, which both estimators
share, sits at the top of the southeast quarter with its pins facing south
toward the sequencer and the re-indexer. The FIFO sits at the inner corner of
the notch with its pins facing south, toward the sample pins and the loader.

The logic falls into three regions. Lane 0's capture registers, butterfly
and estimator 0 fill the band between lane 0's banks and the notch (230 um
tall, 1,700 um long). Lane 1's logic and estimator 1 fill the band under lane
1's banks, which is 184 um tall above the FIFO and 498 um tall east of it.
The sequencer, the twiddle distribution, the re-indexer, the combiner and the
AXI4-Lite port take the southeast quarter, between the twiddle table, the
pilot store and the east edge, all but the sequencer's issue logic, which
the next section places.

The pilot store and the FIFO overlap in x, because together they are wider
than the east arm. An 80 um channel (82.4 um on the row grid) is left
between the pilot store's halo and the FIFO's, so that the wires that cross
the corner (the twiddle to lane 1, the bank addresses for lane 1 and the
loader's data) need not go around both macros. The FIFO faces this channel
and the inner corner of the notch, where the samples arrive.

Each SRAM has a 20 um halo. The rows under each macro and its halo are cut,
and a hard placement blockage covers the same box, so no cell is placed
closer than 20 um to a macro. Macros are placed on the site and row grid and
marked firm.

Sequencer's issue logic
~~~~~~~~~~~~~~~~~~~~~~~

The sequencer's issue registers (the butterfly count ``butterfly_previous``,
the pass masks ``low_mask`` and ``span``, and the four pass flags
``pass_valid``, 35 flops) and the logic that only they feed on its way to
the banks' A pins (the count's increment, the index, the parity and the
word select, 102 cells) drive the A pins of all four banks in the same
cycle, and the two lanes run in lockstep on opposite arms. Left to the
placer, as in R08, these registers sat between lane 0's banks at about
x = 765 um. Lane 0's issue stage then read 57.1% of the period and lane 1's
73.8%, the same logic with about 1.7 ns more wire, so lane 0 missed the 65%
floor.

The logic therefore goes into a placement region near the middle of the
four banks, and ``hold_issue_logic`` in ``flow/place.tcl`` computes its
point before global placement from the centres of the banks' A pins. Until
release 1.2 the point lay where the wire to lane 0's far bank (bank 0, at
the west end of the south edge) equals the wire to lane 1's far bank
(bank 1, at the east end of the north edge), in the middle of lane 0's
band. Points of equal Manhattan distance to the two far banks lie on one
line, x + y = 2,066.9 um. The region held only the issue registers and
their logic; the lanes' registers that take the butterfly's words and swap
flag (``word0_issue_q``, ``word1_issue_q``, ``swap_issue_q``, 42 flops),
which load in the same cycle as the banks take the addresses, were left to
the placer. On the gated netlist of release 1.2, timing-driven placement
pulled them, the lanes' selects and the sequencer's control 200 to 450 um
east in three of six seeds, and the issue nets grew from 58.8 to 69.4 mm
(runs/r23_drift_trace.rst).

Those 42 registers now join the region. With them the issue wire came back
to R13's level, but both lanes' issue stages fell below the 65% floor
(61.9% and 64.7%), since no long path was left to them: lane 0's worst path
runs to its near bank, lane 1's to its far bank, and a move along the line
changes only the distance to lane 1's near bank. The point is therefore
taken where the pin column of lane 1's near bank (bank 0, behind the FIFO)
meets the line, and midway in x between the two near banks' pin columns
(runs/r24_issue_point.rst). The registers and their logic go into a region
around that point, sized for the cells at a density of 0.5; other cells may
still use it, and nothing is added to the issue paths. The settings
(``issue_*``) are in the Placement section of ``flow/settings.tcl``, and
the stage writes ``reports/4_global_issue_region.rpt``:

.. code-block:: text

   lane 0 far bank u_lane0.u_bank0.u_macro A pins at (376.4, 419.3) um
   lane 1 far bank u_lane1.u_bank1.u_macro A pins at (2162.4, 1175.7) um
   lane 0 band from 419.3 to 665.3 um (notch floor)
   near banks' pin columns at x = 1102.1 and 1436.2 um
   point (1269.2, 630.7) um, 1104.2 and 1438.3 um of Manhattan distance to lane 0's and lane 1's far bank
   region (1214.88, 574.56) to (1322.88, 684.18) um, 77 registers and 99 logic cells, 5799 um2 of cells, density 0.49

The stage stops if the point falls outside the box between the two far
banks' pins or above lane 0's band, or if the region leaves the core,
reaches into the notch or meets an SRAM's halo. ``make issue-report`` gives
the registers' positions, the issue nets and a picture of them.

==============================  ==========  ==========  ==========  ==========
Issue stage, share of 10 ns     R08         R13         R19         R26
==============================  ==========  ==========  ==========  ==========
lane 0, routed and extracted    57.1%       68.7%       79.5%       70.8%
lane 1, routed and extracted    73.8%       67.1%       74.4%       71.9%
issue nets, routed              53.4 mm     58.8 mm     69.4 mm     53.4 mm
==============================  ==========  ==========  ==========  ==========

The stage figures move with repair's and hold repair's buffering as much as
with the wire: in R24 a move of 100 to 170 um changed them by 4 to 7
points. The stage check judges them again on every layout. Runs R11 and
R12 (runs/r11_issue_region.rst and runs/r12_issue_column.rst) tried the
earlier points.

Memory test
~~~~~~~~~~~

The memory test's collars sit at their SRAMs' BIST pins and the march
sequencer beside the AXI4-Lite port (doc/plan.rst, Memory test).
``hold_test_logic`` in ``flow/place.tcl`` finds each macro's BIST input pins
by query before global placement and holds the collar's registers in a
region in front of them, just outside the halo: a strip as wide as the BIST
pins' columns and as deep as the registers need at a density of 0.5. The
BIST and read data pins are spread along the whole bottom edge of a macro,
and since release 1.5 a collar holds only its pin registers, two control
flops and, for the FIFO and the twiddle table, the read data bits that the
function does not register, so each strip is one or three rows deep. The
sequencer's 103 registers go into a square above the AXI4-Lite pins,
resting on the core's bottom edge. The settings (``test_*``) are in the
Placement section of ``flow/settings.tcl``, and the stage writes
``reports/4_global_test_regions.rpt`` (R43):

.. code-block:: text

   u_collar_fifo    (1093.92,  721.98) to (1869.60,  733.32) um,   25 registers,   1588 um2, density 0.18
   u_collar_fifo    64 read data registers fixed at their pins, 57 of them the function's
   u_collar_twiddle (1485.60,  245.70) to (1893.60,  257.04) um,   26 registers,   1651 um2, density 0.36
   u_collar_twiddle 8 read data registers fixed at their pins, 0 of them the function's
   u_collar_map     (1942.56,  245.70) to (2170.56,  257.04) um,   18 registers,   1143 um2, density 0.44
   u_collar_pilot   (1721.28,  415.80) to (2496.96,  419.58) um,   18 registers,   1143 um2, density 0.39
   u_collar_l0b0    (  34.56,  442.26) to ( 710.40,  446.04) um,   28 registers,   1778 um2, density 0.70
   u_collar_l0b1    ( 760.32,  442.26) to (1436.16,  446.04) um,   28 registers,   1778 um2, density 0.70
   u_collar_l1b0    (1094.40, 1149.12) to (1770.24, 1152.90) um,   28 registers,   1778 um2, density 0.70
   u_collar_l1b1    (1820.64, 1149.12) to (2496.48, 1152.90) um,   28 registers,   1778 um2, density 0.70
   u_mbist          (2282.88,   11.34) to (2397.60,  128.52) um,  103 registers,   6541 um2, density 0.49

The read data registers in the FIFO's and the twiddle table's strips are
set at their own read data pins, in the rows nearest the macro, and fixed
there before global placement. In release 1.4, left to the placer within
the strip, such registers gathered towards the compare logic, up to 380 um
from their pins, and lane 0 bank 1's read into the collar came to +0.63 ns
of setup (runs/r31_memory_test_layouts.rst). The FIFO's own 57 read
registers are set at the same pins beside the collar's seven, as the
plan's capture rule has it. The lanes' loader registers had pulled them
apart over 1,000 um of both arms, and their gated clock branch came
0.23 ns late, past the 0.20 ns bound on the core tree's spread.

The 289 AND gates in front of the compare (``dem_compare_gate``) must sit
at the read registers whose outputs they gate, so that in the function the
register's net gains one short input and the long wires to the collar stay
still. ``place_compare_gates`` finds each gate's register through the net
on its input, across any buffer that timing-driven placement left there,
and after global placement sets the gate beside the register. The detailed
placer then moves it to the nearest free site, and the detailed stage
reports the gap between each gate and its register and stops if one is
over 20 um (``compare_gate_distance``). In R43 the gap is 1.5 um on
average and 0 for most gates, and 12.4 um at most, for FIFO gates whose
registers are packed at the read data pins:

.. code-block:: text

   Compare gates: 289, gap to their read registers 1.5 um mean, 0.0 um median, 12.4 um largest (bound 20.0 um)

``make test-logic-report`` draws where the test's cells sit on the routed
block. In R43 the collars' registers (green) lie in their strips at the
SRAMs' BIST pins, the function's read registers (orange) along the same
edges at the read data pins, each compare gate (red) beside its register,
and the sequencer's registers (purple) above the AXI4-Lite pins:

.. image:: ../runs/images/r43_test_logic.png
   :width: 600

Pins
----

Pins are placed by script in the longest stretch of their edge that no SRAM
stands in front of, at a pitch of four tracks and centred in that stretch.
Pins on the horizontal edges are on Metal4, those on the vertical edges on
Metal3. Metal5 is left to the grid's straps at the edges.

===============  =====  =========================================  ==============
Group            Pins   Place                                      Layer
===============  =====  =========================================  ==============
Sample input     66     notch, inner edges, packed at the corner   Metal4, Metal3
Carrier output   67     east edge, y 862 to 973 um                 Metal3
South group      135    south edge, x 2,240 to 2,497 um            Metal4
===============  =====  =========================================  ==============

The sample input is split over the notch's two inner edges. The first half
in name order (``s_axis_tdata[0]`` to ``[32]``, which hold branch 0) sits
on the notch's south edge, facing lane 0's band, and the rest on its east
edge, facing the corner channel. The carrier output sits midway in the free
stretch of the east edge between the pilot store and lane 1's banks, next to
the combiner. The south group holds AXI4-Lite, ``clk``, ``rst_n``,
``scan_en``, ``scan_in`` and ``scan_out``, east of the carrier map.

Power grid
----------

The grid has three layers. Metal1 rails (0.44 um) run along every row.
Metal5 straps (2.0 um) run east to west every 14 rows (52.92 um), with the
VSS strap half a pitch above each VDD strap. TopMetal1 straps (2.2 um) run
north to south, a VDD and a VSS strap every 25.2 um, and are the block's
supply pins. TopMetal2 is not used, and there is no core ring, since the top
level joins the TopMetal1 straps from above.

The rails reach TopMetal1 through via stacks at every crossing. Metal5 runs
in the same direction as the rails, so a stack that landed under a Metal5
strap of the other net would short it. Each Metal5 strap is therefore
centred between two rails, where no stack lands. (With the straps over the
rails the grid generator could not connect the rails near them, and joining
them to the straps along their length put Metal2 to Metal4 bars across the
whole block, which blocked vertical routing.)

The TopMetal1 pitch is set by the via stacks rather than by the straps. The
kit gives each cut of Via1 to Via4 20 ohm, so a stack of five cuts a level
is about 18 ohm, and a rail near a dense group of flops draws its current
through the few stacks within reach. A first static estimate on the placed
layout (typical corner, an input activity of 0.1 and every flop clocked at
100 MHz) gave these worst drops:

=====================================================================  =====  =====
Grid                                                                   VDD    VSS
=====================================================================  =====  =====
TopMetal1 every 75.6 um, notch margin blocked on Metal5 and TopMetal1  15.1%  8.9%
TopMetal1 every 37.8 um, same blockage                                 2.0%   10.7%
TopMetal1 every 37.8 um                                                5.7%   3.2%
TopMetal1 every 25.2 um                                                2.7%   1.0%
=====================================================================  =====  =====

The worst nodes were rail ends beside the FIFO's east halo and, while the
margin along the notch was blocked, the top rail of lane 0's band, which
then had no stack along its whole length. The grid uses 25.2 um. The stacks
under every TopMetal1 strap cost Metal2 and Metal4 some vertical tracks, but
the trial global route still shows no full edge. The average drop is
0.14 mV.

The chip feeds the straps only where its own TopMetal2 stripes cross them.
The sign-off therefore judges the static drop with ideal sources at those
crossings alone, taking the flow platform's chip grid as the chip's: its
TopMetal2 stripes run east to west, 2.2 um wide, every 75.6 um for each
net, VSS first at 13.6 um and VDD half a pitch above, here counted from the
block's lower edge. ``scripts/write_supply_config.py`` finds the straps in
the power grid stage's DEF and the stripes in the platform's grid script,
and puts a source at the centre of each crossing of two shapes of one net:
1,596 on VDD and 1,587 on VSS. It also takes the window over which the
sign-off's power analysis averages, the busy phase of symbol 3 of the
sustained workload, from the phase monitor's log. Its output is
``signoff/blowhole_dem_supply.toml``, and ``make check-supply-config``
fails when the committed copy differs from what the build generates. With
the workload's activity over that window (57.1 mW) the worst drop is
0.044% in run R26 (runs/r26_signoff.rst), against 0.024% in R19 at the
whole run's power with every strap fed along its length. Earlier runs:
0.037% in R13 and 0.022% in R08, with every strap fed.

The SRAMs' supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``) run north to
south on Metal4 over the macro. The Metal5 straps pass over every SRAM and
are joined to those pins by vias wherever they cross. ``VDD!`` and
``VDDARRAY!`` both go to VDD. The flow stops if any supply pin of any
instance is left without a net, and ``check_power_grid`` must pass on both
nets after the grid and again after placement.

Scan
----

Scan goes in by database edits, because the router has no scan insertion of
its own and the usual scan replacement is known to crash on this kit once
the grid is built. After the floorplan, and before the grid, every flop is
replaced by its scan twin with the same name and nets (``sg13g2_dfrbpq_1``
by ``sg13g2_sdfrbpq_1`` and so on). SCE goes to ``scan_en``. Until the chains
are stitched, each SCD takes its own flop's Q, so that no input floats and
every endpoint stays constrained. The clock gates keep their own test enable
on ``scan_en``, as the RTL wires it.

After global placement the flops are split by clock domain, traced from
each flop's clock pin back to its port. Each domain gets one chain, and each
further chain goes to the domain whose chains are longest. A domain's flops
are cut into stripes of equal count along x, and each stripe is walked up
its left half and down its right half, so that every chain starts and ends
near the scan pins on the south edge. Chain ``i`` runs from ``scan_in[i]``
to ``scan_out[i]``, and the tie that the RTL puts on ``scan_out[i]`` is
removed. The chain list goes to ``build/layout/scan_chains.txt`` for the
scan shift simulation and to the hand-off views. Which index the AXI4-Lite
chain takes follows from where its flops lie, so integration reads it from
that list (chain 5 in R13, as in R08).

==========  =====  ======  ==========
Domain      Flops  Chains  Length
==========  =====  ======  ==========
core        3,222  7       460 to 461
AXI4-Lite   223    1       223
==========  =====  ======  ==========

The chains of each domain are balanced to one flop. The AXI4-Lite chain is
shorter, because that domain holds only 223 flops and no chain may cross a
domain. The 10% balance is therefore held to the chains of each domain. The
shift time is set by the longest chain in any case.

``scan_en`` is held by case analysis in both modes, so timing repair does
not judge its net, and may leave it unbuffered or buffer it with no regard
to the layout. It gets a tree of the flow's own after placement: its loads are
cut by location into groups of at most eight (the library's fanout limit),
level by level, with a buffer at the centre of each group, and an
``sg13g2_buf_16`` at the pin drives the top level. On the R08 and R13
netlists that is 494 buffers. Without the root buffer the port drove the six top-level
buffers across the die, and their inputs saw 2.92 ns of slew at the slow
corner in run R07, against a limit of 2.507 ns.

Placement
---------

Global placement is timing-driven and routability-driven, at a target
density of 0.60. The scan chains and the ``scan_en`` tree follow. Every
port then gets a buffer of its own at its pin, so that the sign-off finds a
buffer between each port and the logic and the ports' slew does not depend
on the cells behind them. ``repair_design``, detailed placement and
``check_placement`` close the stage. Timing is taken with the function-mode
constraints (5% OCV, 0.3 ns setup uncertainty on ``clk``, 0.6 ns on
``s_axil_aclk``) and ideal clocks.

Wire estimates use the platform's resistance and capacitance per layer, with
the capacitance raised by 12% at the slow corner and lowered by 12% at the
fast one. That is the spread that the sign-off puts on its extraction with
the kit's nominal rules, so the flow and the sign-off see the same wires.
The placement of run R06 gave:

=======================================  ==================================
Result                                   Value
=======================================  ==================================
Placed standard cells                    47,484
Scan enable buffers                      547
Port buffers                             133 inputs, 116 outputs
Buffers added by repair                  663
Utilization of the free area, placed     54.9%
Worst setup slack, ``clk``               +0.12 ns
Worst setup slack, ``s_axil_aclk``       +2.74 ns
Total negative slack                     0
Trial global route                       34 gcell edges over the reduced
                                         capacity, each with free tracks
Run time, floorplan to placement         under a minute on 8 threads
=======================================  ==================================

The worst endpoints lie in the combiner's divider (``divisor`` to
``remainder1``). These are estimates before the clock tree, and the SRAM
figures rest on the kit's slow-corner Liberty model.

A trial global route at the end of placement, which is not kept, shows what
the routing stage can expect. Its congestion report goes to
``build/layout/reports/5_detail_congestion.rpt``, and ``make layout-picture``
draws the placement and an estimate of congestion.

Clock trees
-----------

Each clock gets its own tree (``flow/cts.tcl``). Every leaf buffer drives at
most eight pins, the library's fanout limit, and the core tree's skew is
bounded at 0.10 ns (0.15 ns until release 1.3; the first layouts with the
memory test spread over 0.23 ns with it). The tree builder takes the twelve
SRAM clock pins and their twelve BIST clock pins as sinks like the flops;
from release 1.8 the next step moves every port A onto the SRAM clock
trunk and every port B onto a tap of its own (below). Each BIST clock pin must stay on the net of its port's
clock pin, so that the functional clock's arcs time a test. The tree
builder may end the two on different leaves, and
``join_sram_bist_clocks`` then moves the BIST pin to the clock pin's leaf,
or gives the port a buffer of its own where that leaf is full. The 25 clock
gates (22 on ``clk``, the memory test's among them, and three on
``s_axil_aclk``) sit inside their trees, each driven by a tree buffer and
driving a tree of its own, so the gates are the branch points of the
trees.

No distance between tree buffers is set. A first tree with a limit of 160 um
had 29 to 31 levels and an insertion delay of 3.7 ns at the slow corner,
because every path became as deep as the hops from the south edge to the far
end of the L. Without the limit the core tree has 10 to 11 levels and about
1.9 ns.

The trees are built from ``sg13g2_buf_2`` to ``buf_8``, with ``buf_16`` only
at the root (release 1.6). No tree net drives more than eight pins, which
``buf_8`` drives within the slew aim, and the free part of the core tree,
which no gate shuts, switches in every cycle of the quiet workload. With
``buf_16`` allowed, release 1.6's first tree put 15 of them there and the
workload drew 5.741 mW; without them it draws 5.472 mW, for a core tree
that reaches its registers about 0.3 ns later (2.20 to 2.38 ns at the slow
corner after the ECO, R48, layouts e and f).

Clock gates
~~~~~~~~~~~

A gate is placed at the centre of the registers that it clocks. Its own
branch then runs only over its bank, so a shut gate stops the widest part of
the tree below it, and its enable, which comes from a flop or a short decode
one cycle ahead, has the rest of the cycle to cross to it. Global placement
puts every gate next to its enable logic, near the sequencer and the
re-indexer at the east end of lane 0's band, and the tree builder then moves
each gate to its registers' centre, lane 0's capture gate by 1.5 mm. The
placement stage makes that move itself, before it groups the scan enable's
sinks (``place_clock_gates`` in ``flow/place.tcl``, report
``4_global_gates.rpt``), because a gate that moves after the scan enable tree
is built leaves its test enable on a buffer at the far end of the block (run
R18: 2.528 ns of slew against 2.507 ns).

The ECO stage reports every branch of the trees at both corners
(``report_clock_branches``, ``8_eco_clock_branches.rpt``): each gate with
the tree cells above and below it, the clock at its input and output, its
registers' earliest, latest and mean arrival and its enable's setup slack,
then the registers on no gate and the SRAM clock pins. In the layout of
run R43, the release 1.5 layout, at the slow corner:

===========================  =====  =====  =====  =======  =======  =======  ======  ======
Gate                         Flops  Above  Below  Gate     Leaves   Leaves   Spread  Enable
                                                  in       from     to               slack
===========================  =====  =====  =====  =======  =======  =======  ======  ======
combiner                       933  4      5      0.693    1.749    1.857    0.109   2.492
memory test                    302  4      5-7    0.594    1.800    1.878    0.078   2.124
lane 0 stages B to W           240  6      3      1.006    1.807    1.834    0.027   1.870
lane 1 stages B to W           240  5      4      0.830    1.741    1.821    0.080   1.726
estimator 0                    227  6      3      0.980    1.788    1.866    0.078   2.092
estimator 1                    227  6      3      0.952    1.742    1.847    0.105   2.028
re-indexer sweep               190  8      3      1.039    1.810    1.855    0.046   2.243
sequencer context              156  8      3      1.039    1.781    1.863    0.082   2.188
input entry 0                  128  8      3      1.092    1.773    1.833    0.059   3.910
FIFO access                     94  6      3      1.012    1.740    1.819    0.079   2.610
sequencer passes                83  6      3      0.966    1.744    1.836    0.092   3.047
pilot store read                64  8      3      1.135    1.803    1.858    0.055   2.812
lane 0 capture                  64  6      3      1.006    1.811    1.865    0.054   2.419
FIFO read                       57  6      3      1.113    1.762    1.807    0.044   3.165
lane 0 sweep output             32  8      2      1.229    1.744    1.747    0.003   2.572
re-indexer map read             16  9      1      1.286    1.824    1.830    0.006   4.072
AXI4-Lite coefficients          72  10     3      1.213    1.828    1.834    0.007   7.738
===========================  =====  =====  =====  =======  =======  =======  ======  ======

Times are in ns; Above and Below count tree cells from the port to the gate
and from the gate to the registers. The rows left out are the smaller
banks. The tree builder balances the branches by depth: a large bank's
gate sits five or six cells below the root with three or four levels under
it, a small bank's eight or nine with one or two. Every gate sees the clock
0.4 to 1.0 ns before its registers, which its enable path pays for; the
worst enable keeps 1.74 ns (the combiner's gate). In R19 three branches
spread over 0.24 to 0.29 ns each, because their registers lay on both sides
of the pilot store SRAM and a net of each branch was routed round its end,
three to four times its half perimeter (runs/r23_drift_trace.rst). With the
issue region's fix those registers stay on one side, and no branch spreads
over more than 0.08 ns.

Up to release 1.6 the SRAM clock pins were held inside the registers'
window. From release 1.7 each SRAM port runs ahead of the registers by a
planned offset (doc/plan.rst, SRAM clock schedule), so that the SRAMs'
input hold is met by the clock and not by delay cells. After the tree is
built, ``schedule_sram_clocks`` in ``flow/clock_balance.tcl`` moves each
port's clock pin and BIST clock pin onto a tap buffer of its own
(``sram_clock_tap_N``), fed from a net of the ungated core tree, above every
clock gate, that a tree buffer drives and that has room under the fanout
limit. The tap sits beside the pin of that net nearest the port, where the
net's wire already runs. Every such net that arrives 0.04 to 0.60 ns
before the port's planned arrival at the slow corner is tried with the tap
at ``sg13g2_buf_4`` to ``buf_16``, each timed on the placement's wires at
both corners, and the pin's distance from its plan is taken as a share of
the schedule's tolerance, with a clock slew over the schedule's cap counted
as a miss. Where no net comes within the tolerance, nets 0.20 to 0.90 ns
before the plan are tried with a second buffer beside the pins
(``sram_clock_tap_N_near``, ``buf_4`` or ``buf_8``), which keeps the edge
at the pins sharp over a long wire. Among the taps within the tolerance
the one on the latest net wins, the lowest in the tree, so that the clock
path that the port shares with its launching registers stays as long as
the offset allows; otherwise the nearest to the plan. The ports are taken
earliest first, since the few nets early enough for them have little room
under the fanout limit. A tree leaf that then drives nothing is taken out
(``remove_empty_clock_buffers``). The ECO stage sizes the taps again on the
extracted wires in each of its balance rounds, both buffers of a two-stage
tap together (``sg13g2_buf_1`` to ``buf_16``), since the routed wires come
out faster than the placement's estimate of them: on release 1.7's first
routed layouts the taps arrived 0.08 to 0.27 ns earlier at the slow corner
than planned (R55).

Release 1.7's taps put seven port A branches on ``clknet_1_0__f_clk``, the
level-1 buffer that feeds the whole core tree, which made the core
registers 0.08 ns later (R56). From release 1.8 every port A takes its
clock from the SRAM clock trunk instead (``build_sram_trunk``). Its three
branches follow the data flow: west to lane 0's banks, north to lane 1's,
and through the centre to the FIFO, the twiddle table, the pilot store and
the carrier map (``sram_trunk_branches`` in ``flow/settings.tcl``). Each
branch starts with a head buffer on the clock root's net beside the core
tree's first buffer, so that the trunk leaves the root's net there and no
core tree buffer drives a port A. The legs are laid farthest SRAM first,
so the farthest port takes no more hop buffers than its distance needs.
Each leg leaves from the branch's buffer nearest its SRAM and runs as an L,
its corner on the side with less wire over the macros, with a buffer at
least every 1,000 um. Each port ends on a tap beside its pins
(``sram_clock_tap_N``), behind as many stage buffers
(``sram_clock_tap_N_stage_K``, ``buf_1``) as its plan needs, and the tap
ends its leg's last hop, outside the SRAM's halo by the clock pins. The
heads stay ``buf_8``, since they load the root's net together with the
core tree. On the tree stage's estimate, each branch's hop buffers take the
smallest size (``buf_8`` or ``buf_16``) that brings none of its ports late
at the fast corner, or else the least late, and each port then takes the
count of stages and the tap size (``buf_1`` to ``buf_8``) that bring it
nearest its fast-corner plan within its tolerance and slew caps. Release
1.10's layouts (R70) showed why each of these holds. Laid in the listed
order, lane 0 bank 1's leg, one micron over 1,000 um, took two hop buffers,
and bank 0's port behind it one more than its distance needs, which left
it 0.011 ns past its tolerance at the typical corner. A leg's last hop
buffer beside the tap added a buffer's delay and left lane 1 bank 0's port
A 0.009 ns past its tolerance at the fast corner. Two ``buf_16`` heads made
the core registers 0.016 to 0.019 ns later at the tree stage, which pulled
the two clocks' means 0.030 ns apart at the slow corner, and a ``buf_4``
hop came out 0.11 ns later at the slow corner on the routed wires than on
the estimate. The router prices
clock trunks by the layers they will take, so the estimate of a long leg
comes close to its route; the far ports came 0.02 to 0.05 ns earlier
routed than estimated (R60). A first buffer of the trunk's own on the
root's net, driving all the legs, made the far ports 0.1 ns later than
the heads do, and a hop every 350 um another 0.1 ns (R60). The lane banks'
port B keeps a tap of its own on a core net, chosen as above, but never on
a net that clocks a register directly nor on the root's or the first tree
buffer's net. The ECO stage sizes each tap and the stage before it on the
extracted wires.

With the memory test the core registers came out over 0.21 to 0.24 ns at
the slow corner on the routed wires, each time with a few leaves at either
end. ``tune_clock_leaves`` sizes the leaf buffers at the two ends on the
extracted wires, one at a time, until the spread is within 0.17 ns: a late
leaf gets a larger buffer, and an early one, which a smaller buffer does not
delay (it loads its driver less), gets a buffer in front of it
(``clock_leaf_delay_*``). Where the latest leaves are late for a wire that
their own size does not move, the tree buffer that drives them is sized
next, for as long as the spread over all the registers falls: on release
1.7's fourth layout two leaves under estimator 0's gate ended 0.17 ns after
their driver and left the registers over 0.219 ns (R55, layout d), and
sizing that driver brought them to 0.164 ns. The ECO stage does this in each
of its balance rounds.

The two trees must end at the same mean insertion delay, because every
path between the core and the AXI4-Lite port is timed as one core period.
The AXI4-Lite tree drives only 224 registers and ends about 1 ns before the
core's tree. ``flow/clock_balance.tcl`` therefore puts a chain of
``sg13g2_buf_8`` between the ``s_axil_aclk`` port and the root of its tree,
one buffer at a time for as long as the worse corner gains. It runs on the
placement estimate after the tree, again on the global routes, and a last
time on the extracted wires in the ECO stage, where the number of buffers
to add or take off is the gap over one chain buffer's delay. The length
alone cannot fit every corner: the chain's buffers slow down 2.35 times
from the fast to the slow corner, the core tree, whose long wires change
only their capacitance between the corners, 2.28 times, which left the
gaps at -0.032 and +0.023 ns in R23. The ECO stage therefore also sizes the
chain's buffers one at a time, judged by the AXI4-Lite registers' mean, for
as long as the worst corner's gap falls, and routes them again, twice
(runs/r25_clock_balance.rst). It loads the typical corner for this as well,
at which the sign-off measured 0.021 ns on a layout balanced at the other
two. The port keeps its own net through these edits. Rerouting the sized
buffers moved the slow corner's gap by 0.018 ns in one run, so the rounds
go on, at least two and at most four, until the routed gaps stay within
0.02 ns.

Up to release 1.9 the chain was built from ``buf_2``. On release 1.10's
placement the core tree came out shallower (919 buffers, depth 11 to 14)
and grew only 2.32 times from the fast to the slow corner, against about
2.46 times for the AXI4-Lite tree behind the chain, and with ``buf_2``
(2.36 times in a chain of its own kind) sizing left the means 0.020 ns
apart at the slow corner and 0.023 ns at the fast one, with opposite
signs. ``buf_8`` grows 2.32 times and ``buf_16`` 2.28 times. A chain of
``buf_16`` brought the gaps to one sign (0.009 and 0.023 ns), but no faster
cell was left to size it with; a chain of ``buf_8`` can be sized both ways
and ended within 0.005, 0.004 and 0.012 ns at the slow, typical and fast
corners (R70).

``flow/report_clocks.tcl`` reports, for every corner, the insertion delay
and skew of each clock's registers, of the SRAM clock pins and of both
together, each pin's delay taken midway between its early and late arrival.
The two clocks are balanced on their registers. The flow stops when their
mean insertion delays differ by more than 0.10 ns at the slow or fast
corner while the tree is built and on the global routes, and by more than
0.02 ns at any of the three corners after the ECO stage; it also stops
there when the core registers spread over more than 0.20 ns at the slow
corner, when a gate's enable misses setup, or when an SRAM port's clock
pins lie later than their planned arrival by more than the schedule's late
tolerance, earlier by more than the port's early tolerance, or with a
slower edge than its slew cap (``report_clock_branches``). The report after
the ECO stage in run R61, on extracted wires (the SRAM rows count the clock
and BIST clock pins):

============  ======  =========  ======  =====  =====  =====  =====
Clock         Corner  Sinks      Count   Min    Max    Mean   Skew
============  ======  =========  ======  =====  =====  =====  =====
clk           slow    registers  3,531   2.163  2.330  2.246  0.167
clk           slow    SRAMs      24      0.803  2.155  1.320  1.352
s_axil_aclk   slow    registers  224     2.226  2.271  2.245  0.045
clk           typ     registers  3,531   1.333  1.481  1.405  0.148
clk           typ     SRAMs      24      0.518  1.327  0.828  0.809
s_axil_aclk   typ     registers  224     1.376  1.417  1.398  0.041
clk           fast    registers  3,531   0.863  1.001  0.924  0.138
clk           fast    SRAMs      24      0.357  0.859  0.551  0.503
s_axil_aclk   fast    registers  224     0.911  0.942  0.930  0.032
============  ======  =========  ======  =====  =====  =====  =====

All times are in ns. The means differ by 0.000, 0.007 and 0.005 ns at the
slow, typical and fast corners in the flow's timing, and the core registers
spread over 0.167 ns at the slow corner. Every SRAM port lies within its
tolerance of its plan at every corner; each port's arrival and offset is in
doc/integration.rst (Clocks). With the trunk the core tree's insertion
delay is back at release 1.6's: 2.246 ns at the slow corner against
2.253 ns in R49 and 2.335 ns in R56.

Timing repair
-------------

Once the trees exist, the constraints are read again with
``::clock_tree_built`` set, so that the port budgets count from the
registers' mean clock arrival. The shift mode's constraints are read as
well, into a mode of their own with slow and fast scenes, so from here on
every repair and report covers both modes, the scan chains and their ports
included. Setup and hold are then repaired at both corners in one session,
the slow corner with its heavier wires and the fast one with its lighter
wires. The hold margin is 0.125 ns at both corners, the ECO stage's margin
below, so that the pads of the paths between the clocks go in before
detailed routing. The SRAMs' inputs need 0.5 to 1.0 ns of hold at the slow
corner and 0.23 to 0.40 ns at the fast one; up to release 1.6 every bank
pin carried pads for it, and from release 1.7 the SRAM clock schedule meets
most of it, so that the pads are left at port B of the lane banks, whose
setup caps their offset. Hold repair may use the kit's delay cells, which cut the hold cells
from about 2,500 buffers to about 600. Repair keeps the logic and its pin
order (no rebuilt cones, swapped pins or cloned gates), which the
equivalence checks pair by name.

Hold repair pads only the ends that miss the margin (release 1.8). Left to
keep slack in hand at ends that meet it, it padded ends that the routed
clocks meet, since the global routes read the core tree up to 0.2 ns later
than the routed wires; in R56 the tree and global route stages placed
1,183 cells, in R61 892 (R59, R61). The core reset's tree, from the reset
input through its buffer, the gates on that buffer's net and the buffers
and inverters behind them, is held out of setup and hold repair
(``reset_tree`` in ``flow/setup.tcl``), so that the AXI4-Lite ends that
need the reset's hold are padded on their own branches. Padded on the
shared tree, about 1.1 ns at the slow corner, it made the reset input into
the sequencer's context clock gate the block's worst setup path (R60,
layout d). A net of the tree that drives registers alone stays open, since
those registers can be padded nowhere else.

Every bank pin has long paths and a short one that meet in the last gate
before the pin (the upper result through the swap and write select, the
FIFO read register to the write data, the write address beside the data,
the re-indexer's address copy to the read address). A hold buffer on the net
from that gate to the pin would delay the long paths as well, so before each
hold repair the flow marks every net from logic into an SRAM input as not to
be touched (``sram_input_nets`` in ``flow/setup.tcl``), and the repair pads
the short branch further back. A net that a register drives straight into a
pin carries one path only and stays free, and so does a net that a buffer
or an inverter drives. The 35 pins of the twiddle table that a path from
``s_axil_aclk`` reaches (the table loads) are the exception: their whole
chain from the last gate through buffers and inverters is held, so the
crossing is padded on its own branch ahead of the select and the
function's address nets, which are near their slew limit, take no pad for
it. Holding such chains at every SRAM pin (R48, layout a) pushed the pads
of all the banks' pins ahead of their gates into rows that were already
full.

The ``scan_en`` tree is held by case analysis in both modes, so repair
would take its buffers for idle ones. On the first run it removed 103 of
them. Its buffers and nets are therefore marked to be left as they are, and
the stage stops if their count changes.

Routing
-------

Global routing uses Metal2 to Metal5 with 30% of each layer's capacity held
back, and stops on any overflow. The blockages that fill the notch served
the power grid only, and their edges touched the sample pins, which the
router's check counted as 132 shorts, so they are removed before routing.
The router then keeps its wires out of the notch by itself, except on
tracks that lie on the notch's edges: the Metal3 track at 665.28 um lies
on the notch's floor, and in run R12 the router ran wires along it and
along the east edge, half their width outside the die (six Outside Die
markers). Strips of blockage 1 um wide just outside the die along both
edges, on Metal1 to Metal5, keep it off those tracks; on a sample pin's own
layer each strip leaves a window around the pin. A small blockage also
covers the notch's inner corner, where a clock wire once reached 0.1 um
into the notch. Setup and hold are
repaired once more on the global routes, and antenna diodes go in with a
30% margin on the ratios. The detailed route then runs with its own antenna
repair, which adds metal jumpers. Only plain fill cells go into the rows,
since the kit's decap cells break rule M1.b next to routed wires. The final
database, DEF and netlist are written before any extraction.

The routed block is extracted once with the kit's nominal rules, and the
SPEF is written for each corner with its capacitance scaled as above. These
are the figures of the flow's own timing in run R13.

=======================================  ===================  ===================
Result                                   Slow corner          Fast corner
=======================================  ===================  ===================
Worst setup slack, after the tree        +0.98 ns             +4.16 ns
Worst hold slack, after the tree         +0.24 ns             +0.10 ns
Worst setup slack, global routes         +0.71 ns             +4.32 ns
Worst hold slack, global routes          +0.28 ns             +0.10 ns
Worst setup slack, extracted             +1.02 ns             +4.46 ns
Worst hold slack, extracted              +0.22 ns             +0.08 ns
Worst setup slack, after the ECO         +1.02 ns             +4.46 ns
Worst hold slack, after the ECO          +0.22 ns             +0.08 ns
Total negative slack                     0                    0
=======================================  ===================  ===================

================================================  =========================================
Result                                            Value
================================================  =========================================
Standard cells, fill aside                        48,545
Clock tree buffers                                633, and 9 in the AXI4-Lite balance chain
Hold cells                                        695
Utilization of the free area, cells without fill  55.2%
Router DRC violations                             0
Antenna violations                                0
Wire length                                       2.62 m
Run time, floorplan to ECO                        under two minutes on 8 threads
================================================  =========================================

ECO
---

``flow/eco.tcl`` takes the routed database with its extracted wires at the
slow, typical and fast corners, in both modes, and repairs what misses its
margins there: 0.9 ns of setup, the plan's aim at sign-off, and 0.125 ns of
hold. The hold margin is the aim of +0.10 ns at sign-off plus the most by
which the flow's hold at an endpoint read above the sign-off's on R43
(0.022 ns at the fast corner, R47). Before the rounds it sets and sizes the
clock balance (Clock trees).

A round removes the fill, starts an incremental global route, repairs
every net to keep 5% of its capacitance and slew limits in hand for the
metal fill, repairs setup and then hold (the SRAM input nets again left
alone, existing cells never sized down), legalizes only the new and
resized cells, destroys the wires of every net on them, ends the global
route, routes those nets in detail, fills, and extracts the block again.
Every round is checked on its own extraction, the last one included, and
the stage runs up to four rounds; a round that gains nothing on a missed
margin (setup, hold and the electrical misses all no better by 1 ps) ends
the repair, since the next would repair the same ends in the same way, and
the stage reports the margin as missed. It ends with a check that only measures:
hold under the margin, negative setup, a slew or capacitance limit missed
or kept with less than the fill's share, or a core clock spread over its
bound fails the stage, which then keeps its database as
``8_eco_failed.odb`` for study. Run with no repair round on R43's routed
block, the check failed on -0.050 ns of hold (R48).

Hold repair finds no room for more cells in the crowded rows at some SRAM
pins, where the rows within 30 um of the lane banks' pins are 89 to 95%
full (R48). It then leaves those ends under the margin round after round,
so the stage sets a delay cell (``sg13g2_dlygate4sd1_1``) by hand in front
of each end that repair leaves short, for ends with 1.0 ns of setup to
spare beyond the aim. The cell goes ahead of the last input on the end's
path whose net repair may change, which is the end's own pin unless its
net is held, and legalization places it at the nearest free site, where
its longer wire only adds delay. An end whose own pin sits on the core
reset's tree gets the cell at that pin all the same, as a branch of its
own, so the shared tree keeps its delay. On release 1.9's layout (R66)
that was ``reset_history[0]``, whose D pin shares the reset inverter's
net with the gate that forms the core reset; with no pad the stage ended
at +0.101 ns of hold, and with it in one round at +0.126 ns. On release 1.6's layout (R48, layout f)
the routed block came in at -0.669 ns of hold at the fast corner, mostly at
the SRAMs' BIST pins; the stage ran all four rounds, set 672 cells by hand
(652, 12, 8 and 0), and met both margins (setup +0.959 ns, hold +0.126 ns
at the fast corner in both modes). A layout that needs more than four
rounds fails the stage. With the SRAM clock schedule (release 1.7, R56) the
routed block came in at +0.087 ns of hold at the first check, round 1 took it to +0.147 ns
with 895 ``buf_1`` and 2 delay cells and no cell set by hand, and took
setup from +0.443 to +0.898 ns; round 2 (+0.897 ns) gained nothing on the setup
margin, so the stage ended there with setup 0.003 ns under the flow's
margin (+0.965 ns at sign-off on the same path). The hand-set delay cells
stay as the stage's fallback and were not needed.

The rule that keeps the net from a last gate into an SRAM pin out of hold
repair was judged again for release 1.7. Port A's pins no longer need
pads, so it does nothing there; it stays for the pins that still do:
the twiddle table's pins that the table loads reach from the other clock,
and the lane banks' port B, whose write stage reaches ``B_DIN`` through
its last gate with up to 86.5% of the period, so that a pad on the pin's
net would delay that path as well. Port B keeps 72 delay cells (R56).

From release 1.8 the stage's hold repair pads only the ends that miss the
margin, with the core reset's tree held out of its setup and hold repair
as at the earlier stages (Timing repair). On R56's routed block the repair
had put 901 ``buf_1`` on 35 missed ends and about 550 that met (R59). On
R61's block the first check read +0.061 ns of hold and +1.009 ns of setup;
round 1 padded its 52 missed ends with 51 cells (+0.123 ns), round 2 one
end with 2 (+0.126 ns), with no cell set by hand and setup unchanged.

The stage writes ``8_eco.odb``, its DEF, netlists and SPEF, and
``reports/8_eco.rpt`` with the slack before and after and every cell that
it added, resized or removed, or the line that there was nothing to fix.
``make crossing-report`` then lists every endpoint between the clocks with
its hold and setup, counts the delay cells by kind, and prices those
behind the AXI4-Lite port's registers per transition.

In R08 the routed block met setup by 1.23 ns but hold at the fast corner by
only 0.031 ns. The first round ended at 0.019 ns once extracted and the
second at 0.093 ns. Run R07 shows why a single round is not enough
(runs/r07_rebalanced_layout.rst).

Metal fill
----------

``flow/fill.tcl`` puts metal fill on the ECO stage's block with the flow
platform's fill rules, in run-time copies (``flow/fill_rules.py``): one for
Metal1 to Metal4, kept off each SRAM's outline grown by 1 um, and one for
Metal5 over the whole core, SRAMs included, since they stop at Metal4.
Nothing goes into the notch, grown by the core's margins, or onto TopMetal1
and TopMetal2, which are the block's straps and the chip's. The fill
command ignores obstructions, so the stage cuts the core into 21 rectangles
that avoid the keep-outs and fills them one by one, and it stops on any
shape in the notch, on a top metal or below Metal5 over an SRAM. Metal2
takes shapes of 5, 4, 3 and 2 by 2 um, 1.0 um apart and 0.75 um from other
metal (the Fill section of ``flow/settings.tcl``), because the platform's
5 by 2 um shapes 1.0 um from the routing left five of the block's 800 um
windows at 22 to 24% against the kit's 25% (runs/r22_fill_run.rst,
runs/r27_density.rst).

The stage writes ``9_fill.odb`` and its DEF, which the GDS, the views and the
sign-off read, ``reports/9_fill.rpt`` with the shapes and area per layer,
and two extractions: the fill as the flow's extraction sees it (about 1.2%
more net capacitance) and the fill taken as grounded metal, which bounds it
from above. ``make fill-timing`` times the block with both beside the block
without fill, in both modes at both corners, and fails on any miss
(doc/checks.rst). The sign-off's own extraction leaves the DEF's fill out.

GDS and hand-off views
----------------------

KLayout merges the fill stage's DEF with the standard cells' GDS and the
four SRAMs' GDS (``flow/gds.py``), and moves the DEF's fill out of the cell
that the DEF reader makes for it into the top cell, where the sign-off's
decks accept fill. It reads run-time copies of the platform's
technology file and layer map, and the LEF files by absolute path, since a
DEF read with LEF paths that the reader cannot find loses its vias with
only a warning. The merge stops if a cell has no layout or the DEF brings no
vias. The layer map draws every pin on the metal's drawing datatype as well
as on its pin datatype, so no pin shapes need copying before the kit's
design rule check. ``make gds`` also draws ``build/layout/final.png``, the
cells, SRAMs and clock tree wiring of the routed block.

``make handoff`` writes these views to ``build/views``:

======================================  ====================================================
View                                    Content
======================================  ====================================================
``blowhole_dem.gds``                    merged layout, metal fill included
``blowhole_dem.lef``                    abstract, with the L on OVERLAP
``blowhole_dem_slow.lib``,              timing models, one corner to a session, from the
``blowhole_dem_fast.lib``               function-mode constraints without the driving cell
``blowhole_dem.v``                      routed netlist with scan, fill cells left out
``blowhole_dem_power.v``                the same with supply pins, for LVS at the chip level
``blowhole_dem_slow.spef``,             extracted parasitics of each corner, fill counted
``blowhole_dem_fast.spef``
``blowhole_dem_func.sdc``,              constraints of each mode as the layout meets them,
``blowhole_dem_shift.sdc``              with the port budgets counted from the built trees
``blowhole_dem_clones.csv``             clone record of the routed netlist
``blowhole_dem_scan_chains.txt``        scan chains: ports, clock, length and flops
======================================  ====================================================

Each view opens with a line that names ``make handoff``, the script and the
corner. ``make update-views`` copies the LEF, the Liberty files, the SDC
files, the clone record and the chain list into ``views/``, where they are
committed, and the sign-off compares each committed view with the one that
its build has just made. The GDS, the netlists and the SPEF stay build
products.

The driving cell is left out of the timing models' constraints because a
model would count its delay into every arc, and the top level adds its own
driver. The router's abstract blocks every layer over the notch, as it does
for any part of the bounding box outside the die. ``flow/clip_abstract.py``
cuts those obstructions back to the L and describes the L on the OVERLAP
layer. It also blocks Metal1 to Metal5, their vias and TopVia1 over the whole
L, so that the chip level routes nothing through the block on them, and
removes the obstruction on TopMetal1, where the block has nothing but its
supply straps, which are pins that the chip level can reach from TopMetal2.
``flow/check_abstract.py`` then confirms that no pin or obstruction of the
abstract reaches into the notch, which stays free for the front end.

Checks
------

The flow stops, with a non-zero exit, when the constraints name an object
that does not exist, when ``check_setup`` reports anything (such as an
unconstrained endpoint), when a macro is unplaced, off the manufacturing
grid, outside the die polygon, overlapping another or in an orientation
other than R0 or MX, when a supply pin has no net, or when the grid or the
placement check fails.

``scripts/check_floorplan.py`` then holds the placed DEF, the chain list and
the settings to the floorplan and scan targets: the die equal to the fixed L
of the settings, the starting utilization within 2% of 52% (the placed value
is printed too), no cell in the notch,
the margin or an SRAM halo, every pin group on its edge, every SRAM in R0 or
MX, eight chains that run as listed from ``scan_in`` to ``scan_out`` through
at most buffers, each within one clock domain and balanced within 10% in its
domain, and no signal layer or pin above Metal5.

After the tree the flow also stops when a clock net drives more than eight
pins, when the two clocks' mean insertion delays differ by more than
0.10 ns, or when the ``scan_en`` tree has lost a buffer. After routing it
stops on a global route overflow or on a port that lies on a net of
another name, and after routing and after the ECO stage on any router DRC
violation or antenna violation, whose counts go to
``build/layout/reports/7_route_checks.rpt`` and ``8_eco_checks.rpt``.
