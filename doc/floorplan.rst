Floorplan
=========

Blowhole-DEM is laid out as an L. The front end of the receiver takes the
notch at the northwest corner, so the block wraps around it: lane 0 and its
banks run along the whole south side, lane 1 and its banks fill the east arm,
and the shared units sit where the two arms meet. This page derives the
outline, explains where each SRAM and pin group goes and why, and describes
the power grid and the scan chains. The figures below come from the layout of
the first full synthesis of the RTL (43,920 cells), made by ``make place``.

All sizes are set in ``flow/settings.tcl`` and everything else is computed by
the scripts from the netlist they read. The SRAMs are found by their master
and instance name, never by position in a list.

Outline
-------

The specification sizes the L from a starting utilization of 52%: the cell
area of the scan netlist over the area of the L less every SRAM with a 20 um
halo. The scan netlist does not exist yet when the outline is drawn, so the
floorplan counts every flop at the area of the scan flop that will replace it
(``sg13g2_dfrbpq_1`` at 49.0 um2 becomes ``sg13g2_sdfrbpq_1`` at 63.5 um2).

=====================================  ==============
Quantity                               Value
=====================================  ==============
Cell area of the synthesized netlist   576,910 um2
Cell area with scan flops              634,274 um2
SRAM area (eight macros)               1,481,903 um2
SRAM area with 20 um halos             1,785,551 um2
Free area at 52%                       1,219,758 um2
Area of the L                          3,005,309 um2
=====================================  ==============

The bounding box is the L plus the notch, and the notch is a quarter of the
box, so the box is 3,005,309 / 0.75 = 4,007,079 um2. At an aspect ratio of
1.6 that gives a core box of 2,532.48 by 1,583.82 um, rounded up to whole
sites (0.48 um) and rows (3.78 um).

The east arm must hold lane 1's two 1024x32 banks side by side with their
halos. Each bank is 685.49 um wide, so the arm needs 20 + 685.49 + 40 +
685.49 + 20 um, which is 1,451.52 um on the site grid. The notch takes the
rest of the width, 1,080.96 um, and its height follows from its quarter of
the box: 0.25 x 4,010,971 / 1,080.96 = 927.6 um, or 926.10 um in whole rows.
Had the synthesis come out smaller, the box would be narrower and the notch
narrower and taller, since the arm cannot shrink below the two banks.

==========================  ======================  =========================
Item                        Core                    Die
==========================  ======================  =========================
Bounding box                2,532.48 x 1,583.82 um  2,551.68 x 1,606.50 um
Notch (northwest)           1,080.96 x 926.10 um    1,080.96 x 926.10 um
East arm width              1,451.52 um             1,470.72 um
South band height           657.72 um               680.40 um
Area of the L               3,009,915 um2           3,098,196 um2
Free area after halos       1,224,364 um2
Starting utilization        51.8%
==========================  ======================  =========================

The die's box comes out at 1.59 to 1, and the notch takes 24.4% of it.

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
pilot store and the east edge.

The pilot store and the FIFO overlap in x, because together they are wider
than the east arm. We keep an 80 um channel (82.4 um on the row grid)
between the pilot store's halo and the FIFO's, so that the wires that cross
the corner (the twiddle to lane 1, the bank addresses for lane 1 and the
loader's data) need not go around both macros. The FIFO faces this channel and the inner corner of the notch,
where the samples arrive.

Each SRAM has a 20 um halo. The rows under each macro and its halo are cut,
and a hard placement blockage covers the same box, so no cell is placed
closer than 20 um to a macro. Macros are placed on the site and row grid and
marked firm.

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

=========================================  ======  ======
Grid                                       VDD     VSS
=========================================  ======  ======
TopMetal1 every 75.6 um, notch margin       15.1%   8.9%
blocked on Metal5 and TopMetal1
TopMetal1 every 37.8 um, same blockage     2.0%    10.7%
TopMetal1 every 37.8 um                    5.7%    3.2%
TopMetal1 every 25.2 um                    2.7%    1.0%
=========================================  ======  ======

The worst nodes were rail ends beside the FIFO's east halo and, while the
margin along the notch was blocked, the top rail of lane 0's band, which
then had no stack along its whole length. We use 25.2 um. The stacks under
every TopMetal1 strap cost Metal2 and Metal4 some vertical tracks, but the
trial global route still shows no full edge. The average drop is 0.14 mV.
The sign-off IR check, with the workload's activity, is still to be run.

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
scan shift simulation.

==========  =====  ======  ==========
Domain      Flops  Chains  Length
==========  =====  ======  ==========
core        3,729  7       532 to 533
AXI4-Lite   223    1       223
==========  =====  ======  ==========

The chains of each domain are balanced to one flop. The AXI4-Lite chain is
shorter, because that domain holds only 223 flops and no chain may cross a
domain. We therefore hold the 10% balance to the chains of each domain. The
shift time is set by the longest chain in any case.

``scan_en`` is held by case analysis in both modes, so timing repair does
not judge its net, and may leave it unbuffered or buffer it with no regard
to the layout. We give it a tree of our own after placement: its loads are
cut by location into groups of at most eight (the library's fanout limit),
level by level, with a buffer at the centre of each group. On this netlist
that is 565 buffers in three levels.

Placement
---------

Global placement is timing-driven and routability-driven, at a target
density of 0.60. The scan chains and the ``scan_en`` tree follow, then
``repair_design``, detailed placement and ``check_placement``. Timing is
taken at the slow corner with the function-mode constraints (5% OCV, 0.3 ns
setup uncertainty on ``clk``, 0.6 ns on ``s_axil_aclk``) and ideal clocks.

=======================================  ==================================
Result                                   Value
=======================================  ==================================
Placed standard cells                    48,945
Scan enable buffers                      565
Buffers and tie cells added by repair    644 buffers, 1,620 tie cells
Utilization of the free area, placed     54.7%
Worst setup slack, ``clk``               +0.851 ns
Worst setup slack, ``s_axil_aclk``       +2.78 ns
Total negative slack                     0
Trial global route                       4 gcell edges over capacity, none full
Run time, floorplan to placement         about 30 s on 8 threads
=======================================  ==================================

The ten worst endpoints all lie in the combiner: the paths run from its
``power0`` register to ``csi_field`` and ``divisor``, with 8.45 ns of 9.31 ns
used. These are estimates before the clock tree, and the SRAM figures rest
on the kit's slow-corner Liberty model. Repair adds 1,620 tie cells, because
a tie cell may drive only a few pins close by, and the RTL's constants go to
many of them (the flops' reset pins, since the resets are synchronous, and
the SRAMs' BIST and mask pins).

A trial global route at the end of placement, which is not kept, shows what
the routing stage can expect. Its congestion report goes to
``build/layout/reports/5_detail_congestion.rpt``, and ``make layout-picture``
draws the placement and an estimate of congestion.

Checks
------

The flow stops, with a non-zero exit, when the constraints name an object
that does not exist, when ``check_setup`` reports anything (such as an
unconstrained endpoint), when a macro is unplaced, off the manufacturing
grid, outside the die polygon, overlapping another or in an orientation
other than R0 or MX, when a supply pin has no net, or when the grid or the
placement check fails.

``scripts/check_floorplan.py`` then holds the placed DEF, the chain list and
the settings to the floorplan and scan targets: the starting utilization
within 2% of 52% (the placed value is printed too), no cell in the notch,
the margin or an SRAM halo, every pin group on its edge, every SRAM in R0 or
MX, eight chains that run as listed from ``scan_in`` to ``scan_out`` through
at most buffers, each within one clock domain and balanced within 10% in its
domain, and no signal layer or pin above Metal5.
