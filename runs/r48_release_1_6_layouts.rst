R48: release 1.6's layouts, from the budget to a closed ECO
===========================================================

R48 is six layouts of the release 1.5 RTL with the constraints of commit
acbfb53 (the 0.20 ns skew budget between the clocks, chain 6 on
``s_axil_aclk``), each from synthesis to the GDS with ``make gds
crossing-report THREADS=8`` in a clone with the build folder emptied of
the layout (about 6 minutes a layout). Before them the new ECO stage ran
once on R43's routed block with no repair round allowed, to see its last
check fail.

Synthesis
---------

The new constraints changed synthesis although the RTL did not: the
uncertainty between the clocks and chain 6's port budgets moved the
mapper's choices, and the netlist came out at 43,529 cells and 566,472 um2
against release 1.5's 43,409 cells and 564,126 um2 (257 more buffers, 137
fewer other cells). The starting utilization is 0.527 against 0.525, inside
the floorplan check's band, and the estimate of the synthesis stage met
the clock by 0.01 ns against 0.04 ns.

The ECO's last check on a layout that misses
--------------------------------------------

The stage ran on R43's routed block with the new constraints and
``eco_rounds`` set to 0 in a scratch copy of the settings, so that it only
checks. It failed as it should::

    ECO check 0: setup 1.067 ns (margin 0.900), hold -0.050 ns (margin 0.125), 0 slew or capacitance misses with the fill's share
    Error: eco.tcl, 250 the ECO stage ends with hold -0.050 ns under the margin of 0.125 ns

Its report then said "nothing to fix" above the miss. Commit 91ef5bf gives
that line only when the margins are met.

Layouts
-------

==========  ===========  =============================================  ==================  =============================
Layout      Commit       Change                                         ECO end             Result
==========  ===========  =============================================  ==================  =============================
a           8e7feef      every SRAM pin's chain from its last gate      -0.131 ns (slow)    failed: 366 ends, no room
                         kept out of hold repair, repair at 0.125 ns
b           daaad9a      only the 35 twiddle table pins that a          -0.040 ns (fast)    failed: lane B pins, no room
                         crossing reaches keep their whole chain out
c           daaad9a and  repair before routing at 0.10 ns               +0.075 ns (fast)    failed: map ``A_ADDR[6]``,
            0.10 ns                                                                         core spread 0.236 ns
d           cb1a878      delay cells set by hand where repair finds     +0.110 ns (fast)    failed: twiddle ``A_ADDR[2]``
                         no room, repair before routing at 0.10 ns                          held, spread 0.236 ns
e           bebcbdf      hand-set cells ahead of the last gate, repair  +0.125 ns (fast)    passed; workload 5.741 mW
                         before routing at 0.125 ns                                         against the 5.650 mW aim
f           4669749      the clock tree built without ``buf_16``        +0.126 ns (fast)    passed; workload 5.472 mW
                         below its root
==========  ===========  =============================================  ==================  =============================

Layout a kept every net from an SRAM pin's last multi-input gate to the
pin out of hold repair. After the clock tree, repair placed 380 and then
546 delay cells and stopped with "No room was found in the rows for more
hold cells", leaving the lane banks' B pins at -0.136 ns at the slow
corner. Holding every chain pushed the pads of all 1,000 or so SRAM pins
ahead of their gates, where the rows were already full. Layout b kept the
release 1.5 rule (only a gate's own output net is held) and holds the whole
chain only at the 35 twiddle table pins that a path from ``s_axil_aclk``
reaches. Repair still stopped for lack of room at the lane banks' B pins
(``B_DIN``, ``B_BIST_MEN``, ``B_BIST_WEN``) and the ECO ended at -0.040 ns.

Near those pins the rows were 89 to 95% full within 30 um and 69 to 76%
within 60 um. The SRAMs' own input hold is large (0.358 ns at the fast
corner and about 1 ns at the slow one on ``B_DIN``), so every bank pin
carries pads, and the ends that failed were register-driven pins whose
nets hold repair was free to change. Layout c, repair before routing at
release 1.5's 0.10 ns, left 201 ends under 0.125 ns for the ECO, which
stopped at +0.075 ns on the carrier map's ``A_ADDR[6]``, and its core tree
came out with a 0.236 ns spread (the combiner's branch) against the 0.20 ns
bound. The ECO stage's new check listed both misses.

Layout d let the ECO set a delay cell by hand in front of each end that
repair leaves under the margin (``insert_buffer`` with
``sg13g2_dlygate4sd1_1``, legalized to the nearest free site), for ends
with 1.0 ns of setup to spare beyond the aim. It reached +0.110 ns and
stopped at the twiddle table's ``A_ADDR[2]`` from the sequencer's
``twiddle_request``, whose net from the last gate is held. Layout e sets
the cell ahead of the last input on the end's path whose net repair may
change, so that end was padded on its own branch, and repair before
routing went back to 0.125 ns, which kept the core tree's spread within its
bound.

Layout e
--------

===================================  =================  ======================
Figure                               R43 (release 1.5)  R48 e
===================================  =================  ======================
standard cells after the ECO         51,023             52,397
cell area after the ECO              698,310 um2        707,471 um2
delay cells                          712 (11,541 um2)   984 (15,421 um2)
ECO setup, slow (flow)               +1.067 ns          +1.017 ns
ECO hold, fast (flow)                +0.063 ns          +0.125 ns
ECO hold, slow (flow)                +0.240 ns          +0.352 ns
ECO rounds                           0                  3
core clock spread, slow              0.149 ns           0.158 ns
clock means apart (slow, fast, typ)  0.015 ns at most   0.009, 0.001, 0.007 ns
===================================  =================  ======================

The ECO's three rounds added 326 cells, 296 of them set by hand (268, 27
and 1 in rounds 1 to 3). By kind, ``make crossing-report`` counts the delay
cells on the worst hold path of each crossing:

======================================  =====  ==========
Kind                                    Cells  Area (um2)
======================================  =====  ==========
AXI4-Lite registers into the core       111    1,765.4
table loads into the twiddle table      47     763.9
read data into the port                 8      130.6
request, enable and busy flags          4      63.5
resets                                  3      47.2
inside one clock                        811    12,650.0
total                                   984    15,420.6
======================================  =====  ==========

So 173 cells (2,771 um2) pad the crossings, and 122 more than R43 pad paths
inside one clock, for the 0.125 ns margin and both modes. Every crossing
now keeps +0.179 ns or more at the fast corner against the 0.25 ns budget
(the worst, the core's response data into ``s_axil_rdata``), and setup
between the clocks is +1.988 ns or more at the slow corner:

======================================  ======================  =========  =========  ==========
Kind                                    Direction               Ends       Hold fast  Setup slow
======================================  ======================  =========  =========  ==========
AXI4-Lite registers into the core       ``s_axil_aclk`` to clk  287        +0.251     +2.076
table loads into the twiddle table      ``s_axil_aclk`` to clk  33         +0.230     +6.405
request, enable and busy flags          ``s_axil_aclk`` to clk  115        +0.286     +1.988
resets                                  ``s_axil_aclk`` to clk  75         +0.227     +5.462
read data into the port                 clk to ``s_axil_aclk``  20         +0.179     +2.605
request, enable and busy flags          clk to ``s_axil_aclk``  126        +0.314     +4.277
resets                                  clk to ``s_axil_aclk``  34         +0.186     +2.812
======================================  ======================  =========  =========  ==========

The shift mode gives the same hold. The counts of endpoints differ from
R47's because the netlist is a new synthesis.

The first sign-off of layout e (``make signoff SIGNOFF_FLAGS=--record``)
passed every check but ``rebuilt``, whose nine views still were R43's: 30
checks passed, every own check passed. Fast hold at sign-off was +0.117 ns
in both modes, slow setup +1.066 ns. The views were committed (63a1207).

.. image:: images/r48_final.png
   :width: 600

The picture is layout e.

Workload power: layout e misses, layout f
-----------------------------------------

``make power-report`` on layout e gave 5.741 mW for the whole workload
(setup 2.917 mW, load 3.067 mW), against release 1.6's aim of 5.650 mW and
R43's 5.613 mW. ``make clock-tree-report`` put all of the rise in the free
part of the core tree, the part that no gate shuts and that switches in
every cycle: 1.369 mW against R43's 1.240 mW, with 115 repeaters against
106, 69 leaves against 56, and a trunk of three buffers and 2.6 mm of wire
against one buffer and 868 um. The tree stage's latency was 1.92 to
2.04 ns against R43's 1.74 to 1.87 ns.

Trials in scratch clones traced the cause to the placement. With R43's
netlist and release 1.6's constraints the tree was as deep as layout e's.
Each of the two constraint changes by itself (the setup uncertainty
between the clocks, chain 6's ports on ``s_axil_aclk``) moved the
timing-driven global placement, and only the hold uncertainty alone gave
R43's placement back; the setup uncertainty alone gave a deep tree, the
chain's ports alone a shallow one. The tree builder's topology follows the
sinks' places, so the deeper tree came with the new constraints, not with a
setting.

The tree stage was then tried on layout e's placement with the tree
builder's options one at a time (a copy of the stage up to the clock
balance, one thread each, about a minute a trial). The figure is the power
of the free tree's own cells, internal power and the switching of the nets
that they drive, at the slow corner with the clock's own activity:

===========================================  ==================  ==========  ===========  ===============
Tree builder's options                       Latency, clk (ns)   Skew (ns)   Repeaters    Free tree (mW)
===========================================  ==================  ==========  ===========  ===============
release 1.6 as built (``-max_skew 0.10``)    1.922 to 2.036      0.114       115          1.089
``-max_skew 0.141`` (the builder's hint)     1.731 to 1.925      0.194       122          1.161
``-max_skew 0.16``                           1.868 to 2.064      0.196       ..           1.269
``-sink_clustering_max_diameter 150``        2.154 to 2.257      0.103       ..           1.146
``-distance_between_buffers 400``            2.325 to 2.459      0.134       ..           1.169
``-no_timing``                               2.078 to 2.209      0.130       ..           1.094
no ``buf_16`` below the root                 2.146 to 2.266      0.120       111          0.921
no ``buf_16`` at all (root ``buf_8``)        2.376 to 2.483      0.106       ..           1.072
===========================================  ==================  ==========  ===========  ===============

(.. : not counted.) The free tree as built had 15 ``buf_16`` on nets of at
most eight pins, each with about twice the internal power of a ``buf_8``
in these trials and 4.6 times a ``buf_4``'s input capacitance (0.0170
against 0.0037 pF, typical corner). Without them below the
root the free tree's cells drew 15% less, although the whole tree came out
0.22 ns later. Commit 4669749 builds the tree from ``buf_2`` to ``buf_8``
with ``buf_16`` at the root only: layout f, from the same placement as
layout e.

===================================  ======================  ======================
Figure                               R48 e                   R48 f
===================================  ======================  ======================
standard cells after the ECO         52,397                  51,290
cell area after the ECO              707,471 um2             698,192 um2
ECO hold after routing, fast         ..                      -0.669 ns
ECO rounds, cells set by hand        3 of 4, 296             4 of 4, 672
ECO setup, slow (flow)               +1.017 ns               +0.959 ns
ECO hold, fast / slow (flow)         +0.125 / +0.352 ns      +0.126 / +0.274 ns
clock latency, clk, slow (ECO)       1.900 to 2.058 ns       2.195 to 2.375 ns
core clock spread, slow              0.158 ns                0.181 ns
clock means apart (slow, fast, typ)  0.009, 0.001, 0.007 ns  0.002, 0.020, 0.005 ns
free core tree (workload, typ)       1.369 mW, 115 cells     1.127 mW, 114 cells
workload, whole run                  5.741 mW                5.472 mW
busy window                          ..                      56.878 mW
===================================  ======================  ======================

(.. : not read.) Layout f's later tree costs elsewhere: after routing the
fast hold stood at -0.669 ns on the SRAMs' BIST pins, and the ECO needed
all four of its rounds and set 652, 12, 8 and 0 delay cells by hand in
them. The clock means came out 0.020 ns apart at the fast corner, at the
bound (the balance chain's cells slow down by another share from the fast
to the slow corner than the core tree does, so the chain cannot bring both
corners nearer). ``make crossing-report`` counts 1,242 delay cells
(19,225 um2), 197 of them on the crossings:

======================================  =====  ==========
Kind                                    Cells  Area (um2)
======================================  =====  ==========
AXI4-Lite registers into the core       133    1,999.5
table loads into the twiddle table      46     723.9
read data into the port                 16     246.8
resets                                  2      30.8
inside one clock                        1,045  16,224.4
total                                   1,242  19,225.4
======================================  =====  ==========

and every crossing keeps +0.171 ns or more at the fast corner against the
budget, in both modes:

======================================  ======================  =====  =========  ==========
Kind                                    Direction               Ends   Hold fast  Setup slow
======================================  ======================  =====  =========  ==========
AXI4-Lite registers into the core       ``s_axil_aclk`` to clk  287    +0.171     +2.182
table loads into the twiddle table      ``s_axil_aclk`` to clk  33     +0.174     +7.012
request, enable and busy flags          ``s_axil_aclk`` to clk  115    +0.196     +2.186
resets                                  ``s_axil_aclk`` to clk  75     +0.214     +5.079
read data into the port                 clk to ``s_axil_aclk``  28     +0.173     +2.290
request, enable and busy flags          clk to ``s_axil_aclk``  126    +0.309     +4.000
resets                                  clk to ``s_axil_aclk``  26     +0.202     +2.934
======================================  ======================  =====  =========  ==========

Layout f is release 1.6's layout; its views were committed (d6d834e) and it
was signed off as R49 (runs/r49_signoff.rst).

What was not done
-----------------

The layouts a to d were not signed off, and layout e only once, before
its views were committed. The tree trials judged the tree stage alone,
before the balance and repair that follow it, and on one placement. Layout c used a settings change
that was never committed by itself (it went into cb1a878 with layout d's
change). No layout tried to move the SRAMs' clock pins earlier in the
registers' window, which would give the SRAM inputs hold without pads.
