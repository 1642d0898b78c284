Integration notes
=================

Blowhole-DEM is delivered as one flat hard macro, ``blowhole_dem``. This page
gives what the chip level needs to place, connect, time, power and test it.
Figures come from the routed block of run R70 (runs/r70_signoff.rst),
release 1.10's layout, where a paragraph names R70, and from the runs of
earlier releases where they name those: R66 (runs/r66_signoff.rst,
release 1.9), R61 (runs/r61_signoff.rst, release 1.8), R56
(runs/r56_signoff.rst, release 1.7), R49 (runs/r49_signoff.rst, release
1.6), R43 (runs/r43_signoff.rst, release 1.5), R36 (runs/r36_signoff.rst,
release 1.4) and R26 (runs/r26_signoff.rst, release 1.3). Release 1.10 is
the block of R70, rebuilt from a clean clone in the release run R71
(runs/r71_release.rst). It has release 1.9's ports, registers and timing
arcs, with the loader reading in every cycle of a load (doc/plan.rst,
Load), and release 1.9's constraints, skew budget between the two clock
pins and SRAM clock schedule. Its SRAM clock trunk lays its legs farthest
SRAM first and ends each leg's last hop at the port's tap, with 5 trunk
buffers against release 1.9's 13, and the balance chain of its AXI4-Lite
clock is built from ``sg13g2_buf_8`` (doc/floorplan.rst, Clock trees).
Release 1.11 changes only the testbench's cases and adds a check of them,
and keeps release 1.10's block and views: run R73 (runs/r73_signoff.rst)
and its release run R74 (runs/r74_release.rst) built the same GDS,
netlists and SPEF, byte for byte.
Release 1.9 was the block of R66, rebuilt in R68, release 1.8 the block
of R61, rebuilt in R65, release 1.7 the block of R56, rebuilt in R57,
release 1.6 the block of R49, rebuilt in R53, release 1.5 the block of
R43, rebuilt in R44, and release 1.4 the block of R36, rebuilt in R37.
Release 1.3 was the block of R26 with R27's fill, rebuilt in R29; release
1.2 the block of R19, rebuilt in R21; release 1.1 that of R13 and release
1.0 that of R08.

Views
-----

The views that integration reads and that are small enough for the
repository are committed in ``views/``. The sign-off compares each of them
with the view that its own build has just made, so a committed view never
differs from the layout that was signed off. The GDS, the netlists and the
parasitics are build products that ``make handoff`` writes to
``build/views/``.

=================================  ==========  ====================================================
View                               Where       Contents
=================================  ==========  ====================================================
``blowhole_dem.lef``               views/      abstract: the L on OVERLAP, pins, obstructions
``blowhole_dem_slow.lib``          views/      timing model at 1.08 V, 125 C, function mode
``blowhole_dem_fast.lib``          views/      timing model at 1.32 V, -40 C, function mode
``blowhole_dem_shift_slow.lib``,   views/      timing models of shift mode (``scan_en`` high)
``blowhole_dem_shift_fast.lib``                at the same corners
``blowhole_dem_func.sdc``,         views/      the block's constraints of each mode, as the
``blowhole_dem_shift.sdc``                     routed block meets them
``blowhole_dem_clones.csv``        views/      the clone record
``blowhole_dem_scan_chains.txt``   views/      scan chains: ports, clock, length, flops in order
``blowhole_dem.gds``               build only  the merged layout, cells and SRAMs included
``blowhole_dem.v``                 build only  the routed netlist with scan, fill left out
``blowhole_dem_power.v``           build only  the same with supply pins, for LVS at the top
``blowhole_dem_slow.spef``,        build only  parasitics of the routed block
``blowhole_dem_fast.spef``
=================================  ==========  ====================================================

``make handoff`` rebuilds every view from the committed sources, and
``make update-views`` copies the committed ones from a build into
``views/``. ``make signoff`` then checks them (the sign-off's ``rebuilt``
check). The build products of release run R71 had these checksums:

=================================  ================================================================
File in build/views/               SHA-256
=================================  ================================================================
``blowhole_dem.gds``               ``2e9510a2ace922608d4fbe6c7020b0ceebdc77175ec2fad3de7fbc1fac8b4e01``
``blowhole_dem.v``                 ``7403d0f78b7f55f8cfdfcab6a7ba0195c35bd5e2ab4628d22c96c5a891694b93``
``blowhole_dem_power.v``           ``56d14fe390e4ae709125df22f1aee2258bf6f14d0cccad0d69f5f35a9688b50d``
``blowhole_dem_slow.spef``         ``46f469ad294c7b3ce5335c3f7211b057810b3370b92856d85757fe9fe0150fe3``
``blowhole_dem_fast.spef``         ``8539b0a9729ae7849993c1bc2758c158d289b9b1bcec10da85f9c2c8ea4286fc``
=================================  ================================================================

The GDS is written without dates in its headers, so its checksum names the
layout, not one build: the working build of R70 and the release build of
R71 gave the same GDS, netlists and SPEF, byte for byte. The flow
checks every GDS it writes for dated headers (``flow/check_gds_dates.py``).
Release 1.9's GDS was ``e0554a12...``, release 1.8's ``5f09d304...``, release 1.7's ``c94e0503...``, release 1.6's ``9336e58a...``, release 1.5's ``8b30c4ce...``, release 1.4's ``31c2e9de...``,
release 1.3's ``8144c7f8...`` and release 1.2's ``87fb0b27...``.

Each Liberty view was written in a session of its own, from its mode's SDC
without the driving cells, so the fast view carries the fast clock-to-output
times and the port's own driver is not counted twice. The fast views use the
SRAMs' models at -55 C, the coldest that the kit gives for them, with the
cells at -40 C. Every output has two ``rising_edge`` groups, the early one
marked ``sdf_cond "1'b1"``, which a reader that ignores the condition takes
as the minimum delay. The models carry no on-chip variation of their own,
and their ``area`` attribute is the writer's own figure, neither the cell
area nor the outline, which the LEF gives. The Liberty views and the two
SPEF files come from the fill stage's extraction with the kit's nominal
rules, which counts the block's metal fill; the SPEF files differ only in
``*C_UNIT`` (1.12 and 0.88 pF), the spread that the sign-off puts on those
rules, and their resistances are the same.

The SDC views are the block's own constraints. Their port budgets name the
clock pin of one of the block's registers in ``-reference_pin``, and the
sign-off picks its own reference register at each corner, so the views
serve to time the block alone with its netlist and SPEF and may differ from
the sign-off's choice by a few tens of picoseconds. The chip level times the
block through the Liberty views.

Outline and layers
------------------

The LEF's bounding box is 2,531.04 by 1,595.16 um. The front end owns the
notch at the northwest corner, from (0, 665.28) to (1,059.84, 1,595.16) um.
The abstract has no pin and no obstruction in the notch, which the flow
checks on every build (``flow/check_abstract.py``). The block must be placed
in R0 only, since a mirrored L would put the notch and the pin sides
elsewhere, with its origin on a multiple of 0.48 um in x and 3.78 um in y.
The block's tracks on Metal1 to Metal5 run every 0.48 um across and 0.42 um
along the rows from its origin, and its pins sit on them, so the chip's
tracks must follow the same grid at the pins. A flow that cuts the rows
under the block's bounding box must make rows again in the notch, which
the OVERLAP layer leaves outside the block.

Inside the L the abstract blocks Metal1 to Metal5, Via1 to Via4 and TopVia1
completely, so the chip level routes nothing through the block below
TopMetal1. TopMetal1 carries the block's supply straps, which are pins. It
is blocked over the L except for a space of 1.64 um (the layer's minimum
spacing) around each strap, so the chip level can reach the straps from
TopMetal2 but routes no signal between them. TopMetal2 is free over the
whole outline.

Metal fill and density
----------------------

The block carries its own metal fill inside the L, in the GDS's top cell on
datatype 22 of Metal1 to Metal5 (the flow's fill stage, ``flow/fill.tcl``):
Metal1 to Metal4 off the SRAMs' outlines, Metal5 over the whole L with the
SRAMs, which stop at Metal4, and nothing in the notch. The chip must place
no fill of its own inside the L on Metal1 to Metal5 or TopMetal1; the
abstract blocks those layers there anyway, and TopMetal1's gaps between
the block's straps (10.4 um) are too narrow for its fill. TopMetal2 over
the whole outline, the notch, and everything outside the outline are the
chip's to fill.

The block's timing assumed exactly its own fill. The flow's extraction
counts it (1.2% more net capacitance), and ``make fill-timing`` times the
block with it, and with it taken as grounded metal as an upper bound, at
both corners in both modes, with no limit missed (setup +0.972 ns at the
slow corner and hold +0.059 ns at the fast corner with the fill grounded in
R70, in the flow's timing, which read the setup 0.03 to 0.11 ns below the
sign-off's on R49, R56, R61 and R66 and 0.045 ns above it on R70). The
sign-off's own extraction leaves DEF fill out, so the sign-off's timing is
that of the block without fill, which differs from it by a few
picoseconds. TopMetal2 fill over the block lies
above the supply straps only and changes no signal's timing.

The kit's density rules judge 800 um windows as well as the whole chip.
Inside the block's nine windows that lie wholly inside the L, the block
meets the window rules for Activ and Metal1 to Metal5 with its fill
(runs/r27_density.rst; ``make check-density-windows`` on release 1.10's
GDS in R72). The chip must meet the rules that the block cannot:
the chip-wide minima (Activ, GatPoly, Metal1 to Metal5, TopMetal1 and
TopMetal2; the block's straps give TopMetal1 17.1% over the L), TopMetal2
in every window, and every window that overlaps the notch or the block's
edge, where the chip's own shapes and fill count.

Pins
----

=================================  ========================  =================
Ports                              Edge                      Layer
=================================  ========================  =================
``s_axis_*`` (66)                  the notch's inner edges,  Metal4 on the
                                   half on each, packed      north-facing edge,
                                   toward the inner corner   Metal3 on the
                                                             west-facing edge
``m_axis_*`` (67)                  east                      Metal3
``s_axil_*``, ``clk``, ``rst_n``,  south                     Metal4
``scan_*`` (135)
``VDD``, ``VSS``                   TopMetal1 straps          TopMetal1
=================================  ========================  =================

The sample pins are split by bit index: ``s_axis_tdata[0]`` to ``[32]`` lie
on the north-facing edge and ``[33]`` to ``[63]``, ``s_axis_tuser`` and
``s_axis_tvalid`` on the west-facing edge. Sixteen inputs are read by no
logic, as the interface specification allows: ``s_axis_tdata`` bits 14,
15, 30, 31, 46, 47, 62 and 63, ``s_axil_wdata[31:28]`` and
``s_axil_wstrb[3:0]``.

The supply straps run north to south, 2.2 um wide. VDD and VSS alternate
12.6 um apart, so each net has a strap every 25.2 um: 100 for VDD from
x = 23.2 um to 2,518.0 um and 99 for VSS from x = 35.8 um to 2,505.4 um
(centres). In the west part of the L they end at the notch's edge.

Clocks
------

``clk`` (100 MHz) and ``s_axil_aclk`` (50 MHz) must come from one divider
with rising edges aligned. Every path between them is timed as one core
period, and the block has no synchronizer. Inside the block the two trees
end at the same mean insertion delay, within 0.02 ns at every corner.

=====================  ======  =================  ======  ======
Clock, sinks           Corner  Insertion delay    Mean    Skew
=====================  ======  =================  ======  ======
``clk``, registers     slow    2.111 to 2.260 ns  2.172   0.149
``clk``, SRAMs         slow    0.774 to 2.037 ns  1.276   1.262
``s_axil_aclk``        slow    2.156 to 2.191 ns  2.177   0.035
``clk``, registers     typ     1.334 to 1.432 ns  1.381   0.099
``clk``, SRAMs         typ     0.517 to 1.277 ns  0.813   0.760
``s_axil_aclk``        typ     1.353 to 1.389 ns  1.377   0.036
``clk``, registers     fast    0.896 to 0.960 ns  0.933   0.064
``clk``, SRAMs         fast    0.373 to 0.855 ns  0.554   0.482
``s_axil_aclk``        fast    0.927 to 0.956 ns  0.945   0.029
=====================  ======  =================  ======  ======

From release 1.7 the SRAMs' clock pins run ahead of the registers by a
schedule (doc/plan.rst, SRAM clock schedule), so that the SRAMs' input hold
is met by the clock. From release 1.8 every port A's clock and BIST clock
pins hang on the SRAM clock trunk, which leaves the clock root's net beside
the core tree's first buffer, and every lane bank's port B on a tap of its
own on a core net; all of them sit above every clock gate. The two clocks are balanced on
their registers, and the skew budget below counts at the registers only.
Each port's clock arrival in ns, and in brackets how far ahead of
``clk``'s registers' mean it is and how far the schedule plans it:

==============================  ======================  ======================  ======================
SRAM port                       slow                    typ                     fast
==============================  ======================  ======================  ======================
FIFO, A                         0.774 (1.398; 1.396)    0.517 (0.864; 0.861)    0.373 (0.560; 0.547)
lane 0 bank 0, A                1.034 (1.138; 1.152)    0.668 (0.713; 0.735)    0.457 (0.476; 0.487)
lane 0 bank 0, B                1.812 (0.360; 0.319)    1.154 (0.227; 0.219)    0.784 (0.149; 0.152)
lane 0 bank 1, A                1.158 (1.014; 1.108)    0.730 (0.651; 0.700)    0.487 (0.446; 0.458)
lane 0 bank 1, B                2.037 (0.135; 0.184)    1.277 (0.104; 0.127)    0.855 (0.078; 0.085)
lane 1 bank 0, A                0.968 (1.204; 1.139)    0.634 (0.747; 0.731)    0.438 (0.495; 0.496)
lane 1 bank 0, B                1.704 (0.468; 0.458)    1.082 (0.299; 0.309)    0.733 (0.200; 0.222)
lane 1 bank 1, A                0.950 (1.222; 1.071)    0.616 (0.765; 0.688)    0.422 (0.511; 0.465)
lane 1 bank 1, B                1.909 (0.263; 0.245)    1.208 (0.173; 0.176)    0.820 (0.113; 0.132)
pilot store, A                  0.984 (1.188; 1.261)    0.608 (0.773; 0.804)    0.406 (0.527; 0.536)
carrier map, A                  1.047 (1.125; 1.149)    0.661 (0.720; 0.735)    0.452 (0.481; 0.492)
twiddle table, A                0.929 (1.243; 1.195)    0.600 (0.781; 0.772)    0.416 (0.517; 0.527)
==============================  ======================  ======================  ======================

The block gates its own clocks. 25 clock gates (``sg13g2_slgcp_1``, 22 on
``clk`` and three on ``s_axil_aclk``) stop 3,510 of its 3,757 registers
whenever their banks do not load, which is most of the time between
symbols; the memory test's gate alone stops its 302 core registers except
during a test. The gates sit inside the block's trees, and the figures above are
at the registers behind them, so the chip level sees the clock pins as
ordinary loads and balances to the insertion delays above. The gated
registers' share of the pins' load is constant; only the switching behind
the gates changes. A chip-level clock or power analysis must therefore not
take every register of the block as clocked in every cycle: the activity
that the block's own power figures come from is the sustained workload
below. In scan shift every gate is held open by ``scan_en`` (its test
enable), and every gate is open while a reset that its registers take is
asserted, so reset and scan need nothing from the chip.

These are the project's clock report after the ECO stage of release 1.10's
layout (``build/layout/reports/8_eco_clocks.rpt`` and
``8_eco_clock_branches.rpt``, run R70), each sink's arrival taken midway
between its early and late value, with the clock pins driven as by
``sg13g2_buf_4``, as the SDC states. The SRAM rows count the SRAMs' clock
and BIST clock pins, which share a net at each port.

Clock tree paths in the views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Liberty views give each clock pin's tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` over a range of input slews. The timing model takes
them over every clock sink, which would put the early SRAM pins in
``clk``'s minimum (0.722 ns at the slow corner instead of 2.062 ns), so the
views step replaces them with the registers' earliest and latest arrival,
at each slew and for both edges (flow/views.tcl; it first checks that its
own count over every sink gives the model's figures). These are the
figures that the chip balances to and counts the budget from. For a rising
edge at an input slew of 0.0391 ns, in ns (``make check-view-clocks``
compares the views with this table):

===============  ======  ======  ======  ======
Clock            Mode    Corner  Min     Max
===============  ======  ======  ======  ======
``clk``          func    slow    2.0624  2.2126
``clk``          func    fast    0.8901  0.9528
``clk``          shift   slow    2.0624  2.2126
``clk``          shift   fast    0.8901  0.9528
``s_axil_aclk``  func    slow    2.1463  2.1780
``s_axil_aclk``  func    fast    0.9316  0.9593
``s_axil_aclk``  shift   slow    2.1463  2.1780
``s_axil_aclk``  shift   fast    0.9316  0.9593
===============  ======  ======  ======  ======

They are nominal arrivals over the registers, without the constraints'
derates, and differ from the table above, which is midway between the early
and late arrivals with the SDC's driving cell, by the slew and the
extraction (the views read the filled layout's).

Skew between the clock pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block is closed against a fixed budget, and the chip must keep to it:
either clock may reach the block's registers up to 0.20 ns after the other,
late against early, at every corner and in both modes. The constraints
carry the budget as uncertainty between the two clocks (0.25 ns of hold,
the specification's 0.05 ns plus 0.20 ns, and each capturing clock's own
setup uncertainty plus 0.20 ns), and the sign-off timed every path between
the clocks with it.

The budget counts at the registers, that is each pin's arrival plus its
tree's delay at the slew that the chip delivers. With both pins driven as
the block was timed (``sg13g2_buf_4``, about 0.033 ns of slew at the pins
at the fast corner), it is simply the difference of the two pins'
arrivals. At another slew, add to each pin's arrival the change of its
tree's delay between the timed slew and the delivered one, taken from the
views' ``max_clock_tree_path`` (for the later clock) and
``min_clock_tree_path`` (for the earlier), and keep the difference of the
sums within 0.20 ns. From the views of release 1.10, whose clock tree
paths count the registers only (Clock tree paths in the views, above), the delay that a tree adds over
its delay at 0.039 ns of slew, for a rising edge, is the same on the early
and the late path within 1 ps:

=====================  ========  ========  ========
Slew at the pin        0.097 ns  0.174 ns  0.329 ns
=====================  ========  ========  ========
``clk``, fast          0.021 ns  0.041 ns  0.068 ns
``s_axil_aclk``, fast  0.022 ns  0.042 ns  0.070 ns
``clk``, slow          0.033 ns  0.067 ns  0.123 ns
``s_axil_aclk``, slow  0.034 ns  0.069 ns  0.126 ns
=====================  ========  ========  ========

The two trees take a slower edge alike within 3.2 ps, so equal slews cost
nothing (release 1.6's trees differed by 0.015 ns at 0.33 ns). Unequal
slews cost their difference: a chip that delivers ``s_axil_aclk`` with
0.33 ns of slew and ``clk`` with 0.04 ns has spent 0.126 ns of the budget
at the slow corner before any difference in arrival, and may then let
``s_axil_aclk`` reach its pin only 0.074 ns after ``clk``.

The ECO stage reports the worst slack between the clocks with the budget
included (``8_eco_domains.rpt``, the flow's timing of release 1.10's layout
on extracted wires, R70):

==========================  ======  ==========  =========
Paths                       Corner  Setup (ns)  Hold (ns)
==========================  ======  ==========  =========
``clk`` to ``s_axil_aclk``  slow    2.759       0.669
``clk`` to ``s_axil_aclk``  typ     3.862       0.339
``clk`` to ``s_axil_aclk``  fast    4.493       0.126
``s_axil_aclk`` to ``clk``  slow    2.447       0.856
``s_axil_aclk`` to ``clk``  typ     5.250       0.405
``s_axil_aclk`` to ``clk``  fast    6.799       0.176
==========================  ======  ==========  =========

The shift mode gives the same hold. The hold above is what is left after
the budget, so the chip's 0.20 ns is covered with at least 0.126 ns to
spare in the flow's timing (R70). In R70 that least is the reset input's
path into the AXI4-Lite port's registers (``u_axil.core_request_target``),
which the flow's crossing report reads the same. Between registers the
crossing report reads at least 0.130 ns (R70, into ``u_axil.s_axil_rdata``;
0.139 ns in R66, 0.133 ns in R61, 0.249 ns in R56, 0.171 ns in R49). At
sign-off every path keeps +0.119 ns of hold at the fast corner, crossings
included. Up to release 1.5 the chip had no budget but
the fast-corner hold of the crossings less the ECO's margin: 0.09 and
0.10 ns in release 1.5, 0.17 and 0.11 ns in release 1.4. The top's own
flops that talk to the block should be balanced to the block's registers,
that is to the pin plus the insertion delay above, not to the clock pins.
In shift mode both pins take the same 25 MHz clock, again with edges
aligned, and the same budget holds; the AXI4-Lite chain's ``scan_in[6]``
and ``scan_out[6]`` are timed on ``s_axil_aclk``, so no scan port crosses
the clocks.

Port budgets
------------

The block was closed against these budgets, each counted from the mean
arrival of its clock at the block's registers, with every port driven by
``sg13g2_buf_4`` and loaded with 20 fF:

======================================================  =================  =============  ============
Ports                                                   Clock              Input delay    Output delay
======================================================  =================  =============  ============
``s_axis_*``                                            ``clk``            3.5 ns
``m_axis_*``                                            ``clk``                           4.5 ns
``rst_n``, ``scan_en``, chains 0-5 and 7's scan ports   ``clk``            3.5 ns         4.5 ns
``s_axil_*``                                            ``s_axil_aclk``    10 ns          9 ns
``scan_in[6]``, ``scan_out[6]``                         ``s_axil_aclk``    7 ns (35%)     9 ns (45%)
every port, shift mode                                  its clock          14 ns (35%)    18 ns (45%)
======================================================  =================  =============  ============

The minimum delay is 0 on every port. So the top level must get each input
to its pin no later than the input delay after the clock edge reaches the
block's registers, must hold it there until that edge has reached them, and
may use an output no earlier than the block's clock-to-output at the pin.
Seen from the clock pins, that hold time is the insertion delay plus a
little: the Liberty hold arcs reach up to about 2.0 ns at the slow corner
and 0.90 ns at the fast corner over their range of input slews, on the
AXI4-Lite inputs (R26's views). The Liberty views hold these setup, hold and
clock-to-output arcs at the pins, with the block's trees included, and the
chip level should time against them. With zero input and output delay the
block keeps 0.110 ns of hold at its inputs (``scan_in[3]``, 0.126 ns on
``s_axil_araddr[11]``) and 0.158 ns at its outputs (``m_axis_tdata[31]``)
at the fast corner (sign-off, R26).

Hold margin for flat timing
---------------------------

Inside the block the worst hold slack at the fast corner is +0.121 ns in
both modes (sign-off, R49, on ``s_axil_araddr[10]`` into its address
register; +0.125 ns between two registers and +0.259 ns at the slow
corner), and the ECO stage keeps at least 0.125 ns in the flow's own
timing, which read at most 0.016 ns above the sign-off on the same layout
(R49). Release 1.5 kept only 0.062 ns. That is the margin that a flat
analysis at the chip level has before a path inside the block misses hold,
for example through a different extraction or clock arrival at the
block's pins; the paths between the clocks keep the 0.20 ns budget on
top of it.

Resets
------

Both resets are synchronous and active low, and both clocks must run while
either is asserted. ``rst_n`` is sampled by ``clk`` and ``s_axil_aresetn``
by ``s_axil_aclk``. The block has no reset synchronizer, so the chip level
must assert and release each reset synchronously to its clock, meeting the
setup and hold arcs of the Liberty views. ``rst_n`` also reaches registers
on ``s_axil_aclk``, because a core reset clears the AXI4-Lite end of every
request, so its release must meet the arcs against both clocks. One core
cycle of ``rst_n`` is enough: the block stretches it to two. What each reset
does at the ports, and what it keeps, is in doc/interface.rst (Resets).
After a one-cycle pulse the core stays in reset for a second cycle, so the
first sample or request that it takes is in the second cycle after the
pulse. After a longer pulse it is the first cycle after the release.

Scan
----

The block has eight mux-D scan chains, from ``scan_in[i]`` to
``scan_out[i]``, shifted with ``scan_en`` high at 25 MHz on both clocks.
``scan_en`` must be low in function mode. No chain crosses a clock domain:

=====  ===============  =====
Chain  Clock            Flops
=====  ===============  =====
0      ``clk``          504
1      ``clk``          505
2      ``clk``          505
3      ``clk``          504
4      ``clk``          505
5      ``clk``          505
6      ``s_axil_aclk``  224
7      ``clk``          505
=====  ===============  =====

The AXI4-Lite chain is chain 6 in every layout from release 1.6 on: the
scan stage gives it that index, and the layout fails if ``s_axil_aclk``
does not have exactly one chain. Its ``scan_in[6]`` and ``scan_out[6]`` are
timed on ``s_axil_aclk`` in both modes (Port budgets), so no scan port
crosses the clocks; up to release 1.5 the index followed from placement
and the chain's ports were timed on ``clk``. A test program takes each
chain's order from ``views/blowhole_dem_scan_chains.txt``, which matches
the layout that the sign-off checked. ``scan_en`` has no timing
arc in either mode's Liberty view, because each mode holds it constant. It
drives 3,755 flops and 25 clock gates through a tree of 542 buffers (R49), so
the chip level must treat it as static and let it settle for a whole 40 ns
shift period before the first shift edge and before the edge after the
last one. The block defines no capture timing of its own. A shift can write
the SRAMs through their enables and leaves every flop at random, so after a
scan test both resets must be asserted, the configuration written again and
the twiddle table and the carrier map loaded again (doc/dft.rst). The RTL ties ``scan_out`` low,
because the chains go in during layout, so an equivalence check between the
RTL and the netlist must hold ``scan_en`` at 0 and leave ``scan_out`` out.

Memory test
-----------

The block tests its eight SRAMs itself, through the macros' own BIST
ports, with March C- on a solid and a checkerboard background (doc/plan.rst,
Memory test). A test program runs it over AXI4-Lite in function mode, with
both clocks at their function periods:

1. Wait until ``CTRL.ENABLE`` is 0 and ``STATUS.IDLE`` is 1 (no window in
   capture and the datapath empty).
2. Write 1 to ``MBIST_CTRL`` (0x0100). SLVERR means that the block was not
   idle or was enabled, and no test started.
3. Poll ``MBIST_CTRL`` until ``BUSY`` (bit 0) reads 0. The test takes
   20,485 core cycles, 204.85 us at 100 MHz, from the start.
4. Read ``MBIST_CTRL`` and ``MBIST_RESULT`` (0x0104). ``DONE`` 1 with
   ``FAIL`` 0 passes. Otherwise bits 7:0 of ``MBIST_RESULT`` flag each
   failing SRAM, bits 10:8 name the SRAM that failed first and bits 25:16
   its first failing word (SRAM numbers in doc/interface.rst).
5. Write the twiddle table and the carrier map again, and the
   configuration if it must change, before setting ``ENABLE``: the test
   leaves march data in every SRAM.

While a test runs, table accesses, a second start and setting ``ENABLE``
return SLVERR, and either reset abandons the test and clears its result.
The test covers every bit of the arrays, their decoders and the read and
write paths behind the BIST port, with both ports of each bank active
together; scan covers the logic up to the SRAMs' pins. Neither covers the
macros' internal multiplexers between the functional pins and the array.

A test accesses every SRAM in every cycle, and each test read loads the
function's read register of its SRAM, so the logic behind those registers
switches too. Over its own window a test draws 37.494 mW at the typical
corner (``make test-power``, R70; 37.610 mW in release 1.9, 37.072 mW in
release 1.8, 37.005 mW in release 1.7, 37.06 mW in release 1.6, 37.42 mW in
release 1.5, 38.40 mW in release 1.4), of which the SRAMs take 29.02 mW,
the registers 3.67 mW and the clock network, every cell on a clock path,
3.16 mW; the power analysis undercounts the two-port banks as noted under
Power, most of all here, since a test uses both ports of every bank. The
static drop at that power, fed only at the chip's TopMetal2 crossings as
for the busy window, is 0.043% on VDD (0.51 mV, at a leaf buffer of lane 0's gated
capture clock) and 0.037% on VSS (``make test-supply``, R70), against the
specification's 3% and the block's 1% aim. A test is shorter and draws
less than a symbol's busy phase (57.3 mW), so it sets no new peak for the
chip's supply.

The testbench's memory test runs the carrier map on a model of the
project's own with one stuck bit (doc/verification.rst). That model serves
the testbench only. The layout, the netlists and every view use the kit's
macro, and the chip should expect a passing test on a good die.

Power
-----

The sustained workload (four continuous 2,048-point symbols at three
segments, one beat in 49 cycles) draws 5.907 mW at the typical corner over
the whole run (``make power-report``, R70's layout), of which 1.97 mW is
the clock network (every cell on a clock path, the SRAM clock trunk and
taps included), 1.67 mW the registers, 0.80 mW the logic and 1.46 mW the
SRAMs. Release 1.9 drew 6.007 mW (R66), release 1.8 5.684 mW (R61),
release 1.7 5.593 mW (R56), release 1.6 5.472 mW (R49), release 1.5
5.613 mW (R43), release 1.4 5.726 mW (R36), release 1.3 5.594 mW (R26) and
release 1.1 12.265 mW (R16) on the same workload; the rise over release
1.8 is in the clock network (README, Open). The draw depends on the phase, because the gates shut
most of the registers while the block only loads:

==========================  ==========  ============  ============  ============
Phase                       Time share  R70 (mW)      R66 (mW)      R61 (mW)
==========================  ==========  ============  ============  ============
load, between symbols         84.5 %         3.245         3.303         3.041
busy, passes and sweeps       11.5 %        57.340        57.759        56.969
setup, table writes            4.0 %         3.106         3.174         2.899
==========================  ==========  ============  ============  ============

The memory test's own cells draw 0.003 mW over the workload's whole run
(R56: the 302 flops of its sequencer and collars and its clock gate,
0.003 mW with their leakage; its
289 compare gates and the 92 buffers of its gated clock branch under
0.001 mW), since its gate stays shut and the compare's AND gates with it;
release 1.5's figure of 0.019 mW was the workload's rise over release 1.3,
not the test's own cells. ``make clock-tree-report`` gives the clock power
by part (R70): the core tree 1.238 mW (129 buffers, levels 0 to 13; R66
1.272 mW with 125 buffers, levels 0 to 14), the SRAM clock trunk 0.152 mW
(5 buffers, 5,872 um of wire; R66 0.215 mW with 13 buffers), the port A
taps with their stage buffers 0.062 mW and the port B taps 0.079 mW. The
free part of ``clk``'s tree, every repeater before the gates, the trunk
and taps included, draws 1.531 mW (160 repeaters, 62 of them leaves, a
leaf being a repeater that drives a sink, that is a flop, a clock gate or
an SRAM clock pin), against 1.615 mW in R66, 1.363 mW in R61, 1.254 mW in
R56 and 1.127 mW in R49.

The delay cells that pad the paths between the clocks switch only when
the AXI4-Lite bus moves, which the workload above does not show. With
every bit changing, they take 0.32 pJ for a table write, 0.28 pJ for a
read and at most 2.18 pJ for a coefficient write, so at most 0.036 mW at
back-to-back transfers and nothing while the bus is idle (R70; R66: 0.07,
0.21 and 1.97 pJ; R61: 0.18, 0.22 and 2.03 pJ; R56: 0.19, 0.50 and
2.05 pJ; R49: 1.31, 0.47 and 3.21 pJ, 0.054 mW).

A chip-level budget should take the busy phase's 57 mW as the block's peak,
held for about 12,700 core cycles (127 us) of every 103,500 at this rate,
long against any decoupling. Note that the power analysis undercounts the
SRAMs: it charges a two-port bank's port for the square of its access
probability, so the whole run's SRAM figure is 1.46 mW where the access
counts give about 5.0 mW (runs/r16_power_baseline.rst). With that
correction the workload draws about 9.5 mW.

Supply
------

The block's supply pins are its TopMetal1 straps, and the chip feeds them
from TopMetal2 stripes that cross them. The chip's grid over the block
must have horizontal TopMetal2 stripes of each net at a pitch of 75.6 um or
less, each at least 2.2 um wide and joined to every TopMetal1 strap of its
net that it crosses, as the flow platform's chip grid has them. The
sign-off judged the block's static drop on that feed alone: ideal sources
at the 1,596 VDD and 1,587 VSS crossings, with the stripes' phase taken
from the block's lower edge as the platform's grid puts them from its core,
and the busy window's power (57.3 mW). The worst drop is 0.044% on VDD
(0.53 mV, at the twiddle table's pins) and 0.020% on VSS (R70; 0.044% and
0.031% in R66, 0.044% and 0.033% in R61, 0.044% and 0.032% in R56 and R49;
0.044% and 0.035% in R43, 0.044% and 0.023% in R26). The
specification allows 3% per rail, and the drops of the levels add: the
chip's own drop from its supply down to the crossings comes on top of the
block's 0.044%, and the block keeps its own share under 1%. With every
strap fed along its length the busy window's drop is 0.0437% on VDD and
0.019% on VSS (``make supply-report``, R70; 0.0437% on VDD in R66, R61, R56
and R43), so the stripes' phase against the block changes it little. Over
the whole workload run (5.907 mW) the drop is 0.019% on VDD and 0.016% on
VSS fed at the crossings, and 0.018% and 0.016% with every strap fed.

Clone record
------------

``views/blowhole_dem_clones.csv`` lists every set of registers that always
hold the same value, found from their input logic, with each register's
cell, origin, load count and position: 257 registers in 63 groups in R49,
as in R43 (447 in 114 groups in R36, 67 in 31 groups in R26; the memory test's
collars hold many registers that always agree, such as every single-port
collar's enables).
Most are copies that the RTL writes on purpose, such as each arm's copy of
the re-indexer's bank read address and bank select, the lanes' sweep bank
delay and each bank's pass flag. The others coincide by construction, such
as the two sign bits at the top of a combiner sum and AXI4-Lite response
bits that are only ever 0 together. Every entry has origin ``RTL``, since
placement added no copy in this release. A chip-level flow must keep these
registers apart if it ever resynthesizes or edits the block's netlist,
because merging them would undo the fanout and placement that the block
was closed with. As long as the block stays a hard macro, the record only
documents the netlist.
