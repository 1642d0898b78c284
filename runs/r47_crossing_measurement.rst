R47: the paths between the clocks and the hold margins of release 1.5, measured
================================================================================

Before any change to the layout for release 1.6, we timed R43's routed
block (the ECO stage's database and extraction, GDS 8b30c4ce...) with the
new constraints of commit acbfb53: 0.25 ns of hold and the capturing
clock's setup uncertainty plus 0.20 ns between ``clk`` and
``s_axil_aclk``, in both modes, and the AXI4-Lite chain's scan ports on
``s_axil_aclk``. The session was ``flow/report_crossings.tcl`` (``make
crossing-report``, commit 8e7feef) with R43's build as its layout folder.
It times both modes at both corners. The sign-off's own timing of R43 (the
committed release 1.5 constraints) gave the comparison in the last
section. The full outputs are kept in runs/r47/.

Paths between the clocks
------------------------

Every endpoint reached from the other clock, by kind, with its worst path.
Hold is against the 0.25 ns budget. The shift mode gives the same hold
figures to the picosecond, since both modes time the same wires and trees.

==========================  ==================================  ====  =========  =========  ==========  =============
Direction                   Kind                                Ends  Hold fast  Hold slow  Setup slow  Under 0.10 ns
==========================  ==================================  ====  =========  =========  ==========  =============
``s_axil_aclk`` to ``clk``  AXI4-Lite registers into the core   290   -0.050     0.314      2.795       234
``s_axil_aclk`` to ``clk``  table loads into the twiddle table  33    -0.031     0.368      7.210       19
``s_axil_aclk`` to ``clk``  request, enable and busy flags      112   0.110      0.740      2.594       0
``s_axil_aclk`` to ``clk``  resets                              75    0.102      0.700      5.045       0
``clk`` to ``s_axil_aclk``  read data into the port             28    0.029      0.435      2.974       13
``clk`` to ``s_axil_aclk``  request, enable and busy flags      128   0.274      1.147      4.852       0
``clk`` to ``s_axil_aclk``  resets                              24    0.090      0.491      3.409       1
==========================  ==================================  ====  =========  =========  ==========  =============

So 267 of the 690 endpoints in each mode fall short of +0.10 ns at the fast
corner, 140 of them below zero. The worst are the AXI4-Lite data register
into the carrier map's write data register (-0.050 ns), into the twiddle
table's ``A_DIN`` (-0.031 ns, 18 of 24 bits) and the configuration
registers into the input's two configuration entries (-0.021 to +0.076
ns, 222 bits). The core's response data into ``s_axil_rdata`` keeps
+0.029 ns, and the core reset port into the AXI4-Lite port's ``cut``
register +0.090 ns. Setup between the clocks is 2.594 ns or more at the
slow corner, so pads of a few tenths of a nanosecond cost no setup.

No clock gate enable and no scan port is among the crossings. With the
new constraints chain 6's ``scan_in`` reaches ``u_axil.s_axil_bresp[0]`` at
+0.114 ns inside ``s_axil_aclk``. Timed on ``clk`` as in release 1.5, the
same path would have taken the 0.20 ns budget as well, about -0.09 ns (an
estimate from this figure, not timed).

Near misses inside one clock
----------------------------

Endpoints whose worst hold path inside one clock keeps 0.125 ns or less at
the fast corner (the same in both modes):

=================  ===============  ====================  ====
Clock              Band (ns)        Sink                  Ends
=================  ===============  ====================  ====
``clk``            0.05 to 0.10     SRAM pin              4
``clk``            0.05 to 0.10     scan input of a flop  1
``clk``            0.10 to 0.125    SRAM pin              28
``clk``            0.10 to 0.125    data input of a flop  6
``clk``            0.10 to 0.125    scan input of a flop  64
``s_axil_aclk``    0.05 to 0.10     data input of a flop  1
``s_axil_aclk``    0.10 to 0.125    data input of a flop  18
``s_axil_aclk``    0.10 to 0.125    scan input of a flop  1
=================  ===============  ====================  ====

The six below 0.10 ns are the FIFO collar's write and read enables into
``A_BIST_WEN`` (0.063 ns) and ``A_BIST_REN`` (0.075 ns), the pilot store's
``A_DIN[35]`` (0.090 ns), lane 0 bank 0's ``B_BIST_ADDR[9]`` (0.091 ns), a
scan link in the re-indexer (0.095 ns) and ``s_axil_wdata[2]`` into the
port's data register (0.096 ns).

Room at the BIST pins
---------------------

Free sites in the rows in front of each SRAM's BIST pins, from the halo's
edge to 30 um beyond it, across the pins' span:

================================  ==========  ==========  ===========================
SRAM                              Free (um2)  Free share  Delay cells (dlygate4sd3_1)
================================  ==========  ==========  ===========================
``u_fifo.u_sram.u_macro``         4,575       21.6%       280
``u_twiddle.u_table.u_macro``     5,151       42.5%       315
``u_reindex.u_map.u_macro``       1,818       26.8%       111
``u_pilot_store.u_sram.u_macro``  6,374       30.1%       390
``u_lane0.u_bank0.u_macro``       5,245       28.6%       321
``u_lane0.u_bank1.u_macro``       4,634       25.3%       283
``u_lane1.u_bank0.u_macro``       5,246       28.4%       321
``u_lane1.u_bank1.u_macro``       5,230       28.3%       320
================================  ==========  ==========  ===========================

Every SRAM has room for over a hundred delay cells in front of its BIST
pins on R43's layout.

The flow's hold against the sign-off's
--------------------------------------

The flow's hold at each endpoint inside one clock less the sign-off's, for
the endpoints under 0.3 ns at sign-off (endpoints between the clocks are
left out, since their uncertainty differs between the two constraint
sets):

======  ======  =====  =======  =======  =======
Mode    Corner  Ends   Mean     Least    Most
======  ======  =====  =======  =======  =======
func    fast    5,193  +0.0013  -0.0866  +0.0224
func    slow    15     +0.0070  -0.0002  +0.0158
shift   fast    5,193  +0.0013  -0.0866  +0.0224
shift   slow    15     +0.0070  -0.0002  +0.0158
======  ======  =====  =======  =======  =======

The flow reads hold at most 0.022 ns above the sign-off (an input register
of the sample port, ``u_input.beat_sample_q[49]``). The largest differences
the other way are output ports (``m_axis_tuser`` -0.087 ns), where the
flow is the more pessimistic. The ECO stage's hold margin is therefore the
aim of 0.10 ns plus 0.022 ns, taken as 0.125 ns (commit e112292).

What was not measured
---------------------

The typical corner was not timed for the crossings. The shift mode's
sign-off timing of R43 was read only for the comparison above.
