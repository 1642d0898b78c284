R61: release 1.8's layout signed off, the SRAM ports on their clock trunk
==========================================================================

Layout g of R60 (runs/r60_release_1_8_layouts.rst), built by ``make`` from
commit c7f79eb with the views of commit d0cce05: the placement of releases
1.6 and 1.7 (the same placed DEF, byte for byte), every port A on the SRAM
clock trunk, every port B on a tap of a core net above the leaves, hold
repair padding only missed ends with the core reset's tree held out of it.
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in the working build
folder and exited 0. It ran again on commit 516c0e5, which moved the
router's hold repair option into the router hooks, from the floorplan on:
the same layout byte for byte (GDS ``5f09d304...``), SIGNOFF PASS with the
same figures, every own check passing.

.. image:: images/r61_final.png
   :width: 600

The picture is the routed block with its clock wiring.

Sign-off
--------

::

    SIGNOFF PASS blowhole_dem: 31 passed; not applicable: frozen, levels, record
    figures: ... cell_area_um2=6.8905e+05 wire_length_um=3.0162e+06 power_mw=56.969
             period_ns=10 setup_slack_ns=1.0705 hold_slack_ns=0.12097 timed_endpoints=17048

From the sign-off's report (``build/signoff-full/report.json``):

====================================  ==============================================  ===================
Item                                  R61                                             R56
====================================  ==============================================  ===================
setup, slow, func                     +1.071 ns, ``u_estimator0.sample[1]`` to         +0.965 ns
                                      ``pilot_estimate[15]``
hold, fast, func and shift            +0.121 ns                                       +0.147 ns
hold, slow                            +0.282 ns                                       +0.366 ns
worst slew, slow                      0.551 ns (limit 0.595), twiddle ``A_ADDR[7]``    0.523 ns
busy window power                     56.969 mW                                       56.924 mW
cell area, placed cells               689,050 um2                                     696,209 um2
====================================  ==============================================  ===================

Every own check of ``make signoff`` passed on the same layout: the floorplan
and scan targets, the stage balance, fanout, lane latency, the clone
record, both supply configurations, fill timing, the hand-off netlist's
equivalence proof, the crossing report (PASS, every crossing +0.133 ns or
more at the fast corner), the views' clock tree paths against the
integration notes (8 passed), the reset simulations of the RTL and the
netlist and the scan shift simulation of all eight chains. The ECO stage's
clock balance check held every SRAM port to its schedule and the core
registers to their rules.

Clocks
------

The core registers' mean insertion delay on the routed block (ECO stage's
clock report) against release 1.6's (R49) and 1.7's (R56):

========  ==========  ==========  ==========
Corner    R61         R49         R56
========  ==========  ==========  ==========
slow      2.246 ns    2.253 ns    2.335 ns
typical   1.405 ns    1.396 ns    1.465 ns
fast      0.924 ns    0.906 ns    0.969 ns
========  ==========  ==========  ==========

All within 0.02 ns of R49's (the fast corner by 0.018 ns). Spread 0.167 ns
at the slow corner (bound 0.20 ns); the two clocks' means 0.001, 0.007 and
0.006 ns apart at the slow, typical and fast corners.

Each SRAM port's clock on the routed block, in ns ahead of the core
registers' mean, planned against measured, with its error (late above
zero, tolerance late 0.06 ns fast and 0.15 ns slow) and the ratio of its
arrival at the slow corner to that at the fast one against the plan's:

================  ======================================  ================  ================  =============
Port              Driven by                               slow, plan / R61  fast, plan / R61  ratio / plan
================  ======================================  ================  ================  =============
FIFO, A           trunk, centre, tap ``buf_4``            1.396 / 1.442     0.547 / 0.568     2.25 / 2.25
pilot store, A    trunk, centre, tap behind 2 stages      1.261 / 1.272     0.536 / 0.526     2.45 / 2.54
twiddle table, A  trunk, centre, tap behind 1 stage       1.195 / 1.337     0.527 / 0.533     2.32 / 2.65
carrier map, A    trunk, centre, tap behind 3 stages      1.149 / 1.183     0.492 / 0.488     2.43 / 2.54
lane 0 bank 0, A  trunk, west, tap ``buf_8``              1.152 / 1.197     0.487 / 0.471     2.31 / 2.50
lane 0 bank 1, A  trunk, west, tap behind 2 stages        1.108 / 1.122     0.458 / 0.458     2.40 / 2.44
lane 1 bank 0, A  trunk, north, tap ``buf_8``             1.139 / 1.220     0.496 / 0.449     2.16 / 2.59
lane 1 bank 1, A  trunk, north, tap ``buf_8``             1.071 / 1.229     0.465 / 0.457     2.18 / 2.56
lane 0 bank 0, B  ``buf_4`` on ``clknet_leaf_14_clk``     0.319 / 0.341     0.152 / 0.139     2.43 / 2.50
lane 0 bank 1, B  ``buf_8`` on ``clknet_5_0_0_clk``       0.184 / 0.091     0.085 / 0.065     2.51 / 2.46
lane 1 bank 0, B  ``buf_8`` on ``clknet_4_3__f_clk``      0.458 / 0.454     0.222 / 0.206     2.50 / 2.55
lane 1 bank 1, B  ``buf_8`` on ``clknet_5_5_0_clk``       0.245 / 0.221     0.132 / 0.116     2.50 / 2.53
================  ======================================  ================  ================  =============

Every port A is within 0.047 ns of its fast plan, lane 1 bank 0's the
latest; the far ports come early at the slow corner (up to 0.158 ns),
within their early tolerance. Port B's taps hang on nets that drive no
register (``clknet_leaf_14_clk`` drives clock gates and buffers only).
The trunk has 13 buffers (three heads on the root's net beside the core
tree's first buffer, ten hop buffers, ``buf_2`` to ``buf_8``), and the
clock root's net four loads. The global route stage's view of the same
clocks is in ``runs/r61/groute_sram_clocks.csv``: every port within its
plan there too, lane 1 bank 0's port A the closest at 0.055 ns late.

Per port, the worst setup at its input pins and hold at its pins (both
modes) and the read paths' worst setup, in the flow's timing on the ECO
stage's extraction (``make sram-port-report``), R56 against R61, in ns:

==============================  ==============  ==============  ==============  ==============
Port                            input setup,    hold, fast      hold, slow      read paths,
                                slow                                            setup, slow
==============================  ==============  ==============  ==============  ==============
FIFO, A                         6.671 / 6.641   0.310 / 0.244   0.786 / 0.685   3.962 / 3.888
lane 0 bank 0, A                1.781 / 1.796   0.209 / 0.225   0.657 / 0.674   2.666 / 2.581
lane 0 bank 0, B                1.384 / 1.616   0.195 / 0.128   0.522 / 0.367   none
lane 0 bank 1, A                3.636 / 3.478   0.205 / 0.240   0.630 / 0.651   2.512 / 2.481
lane 0 bank 1, B                1.599 / 1.438   0.195 / 0.132   0.499 / 0.296   none
lane 1 bank 0, A                3.096 / 3.033   0.198 / 0.200   0.682 / 0.714   2.249 / 2.241
lane 1 bank 0, B                1.744 / 1.992   0.190 / 0.143   0.385 / 0.299   none
lane 1 bank 1, A                1.920 / 1.968   0.189 / 0.186   0.582 / 0.650   1.984 / 1.995
lane 1 bank 1, B                1.585 / 1.948   0.190 / 0.127   0.498 / 0.313   none
pilot store, A                  6.095 / 6.059   0.397 / 0.233   1.002 / 0.678   3.367 / 3.068
carrier map, A                  6.843 / 7.069   0.354 / 0.164   0.856 / 0.442   3.555 / 3.282
twiddle table, A                2.229 / 2.329   0.329 / 0.191   0.864 / 0.642   3.995 / 3.766
==============================  ==============  ==============  ==============  ==============

Every input pin keeps the setup aim of +0.9 ns, and every pin's hold the
ECO's margin of 0.125 ns. The centre ports, which R56's taps brought 0.09
to 0.17 ns early at the fast corner, now sit on their plan, so their hold
fell toward the margin while their read paths lost up to 0.3 ns; the least
read path is lane 1 bank 1's, +1.995 ns (R56 +1.984 ns). Port B's hold
fell because the ECO padded only its missed ends.

Hold cells
----------

Traced as in R59 (``runs/r61``: every hold cell by kind, stage and end,
with the ends under the margin before each stage's repair; the tree stage's
trace reproduced the build's clock tree, 934 drivers, and the ECO's first
check its log):

===============================  ========  ========  ==========
Figure                           R49       R56       R61
===============================  ========  ========  ==========
hold cells in all                1,752     2,101     949
- delay cells                    1,242     454       332
- ``buf_1``                      441       1,621     574
- ``buf_2`` / ``buf_4``          58 / 11   25 / 1    34 / 9
placed at the tree stage         538       493       591
placed at the global route       112       690       301
placed by the ECO                1,102     918       57
delay cells set by hand          672       0         0
ECO rounds                       4         2         2
ECO hold rounds' cells           1,102     901       53 (51, 2)
===============================  ========  ========  ==========

By where they end (R49 / R56 / R61): SRAM pins 1,064 / 296 / 274, register
scan inputs 239 / 976 / 338, register data inputs 67 / 312 / 65, sample
port inputs 58 / 118 / 61, output ports 1 / 52 / 0, crossings 323 / 347 /
211. 110 delay cells pad SRAM ends after the tree stage and 125 at the end
(BIST pins 70, port B 55); none pads a port A end.

The ECO stage: setup +1.009 ns and hold +0.061 ns at its first check (52
ends under the margin), +0.123 ns after round 1 (51 cells), +0.126 ns after
round 2 (2 cells); setup unchanged at +1.009 ns, so both its margins are
met within two rounds. The reset input's two ends that needed its hold
(``reset_history[0]`` and ``u_axil.cut``) were padded at the global route
stage on their own nets; no hold cell sits on the core reset's tree.

Crossings and the flow against the sign-off
-------------------------------------------

``make crossing-report``: every crossing +0.133 ns or more at the fast
corner in both modes (the port's read data the least), setup between the
clocks +2.239 ns or more at the slow corner; 118 delay cells on the
crossings (R56 134).

Power
-----

``make power-report`` on the same layout: the workload draws 5.684 mW at
the typical corner over the whole run, against release 1.6's 5.472 mW,
release 1.7's 5.593 mW and this release's aim of 5.527 mW, which is missed
by 0.157 mW. By group: clock network 1.770 mW (R56 1.670 mW counted the
same way), registers 1.658, combinational logic 0.785, SRAMs 1.457,
leakage 0.013 mW. Setup phase 2.899 mW, load 3.041 mW, busy window
56.969 mW.

``make clock-tree-report``, the clock power of ``clk`` by part:

===========================================  =====  ==========  ==========  ==========
Part                                         cells  power, mW   R56, mW     wire, um
===========================================  =====  ==========  ==========  ==========
core tree, levels 0 to 9                     99     1.024       1.051       21,148
SRAM clock trunk                             13     0.216       none        5,348
SRAM clock taps, port A (with stages)        16     0.066       0.161       382
SRAM clock taps, port B                      4      0.057       0.043       1,546
free tree (core tree, trunk and taps)        132    1.363       1.254       28,423
===========================================  =====  ==========  ==========  ==========

The core tree came back below R56's, but what drives the SRAM clock pins
draws 0.339 mW (R56 0.204 mW) against the plan's budget of about 0.159 mW
for the aim. The trunk's 5,348 um of routed wire (0.708 pF) switches at
the clock's rate (0.120 mW) and its 13 buffers take 0.096 mW. The trunk
was priced here, on the routed block, and not on a placed trial before the
layout as the plan asked; a trial with every trunk buffer sized down as
far as its ports' fast plans allow moved three buffers and would have saved
about 0.013 mW, and was not taken.

The delay cells on the crossings, priced per transition at the typical
corner (``pad_energy.rpt``): ``u_axil.config_coef`` 70 cells 1.845 pJ,
``u_sequencer.response_data`` 10 cells 0.222 pJ, ``u_axil.config_scale``
12 cells 0.260 pJ, ``u_axil.data_q`` 8 cells 0.180 pJ and five smaller
groups, 118 cells and 2.895 pJ in all (R56: 134 cells, 3.390 pJ). With
every bit changing a table write costs the pads 0.18 pJ, a read 0.22 pJ
and a coefficient write at most 2.03 pJ, so at most 0.034 mW at
back-to-back transfers (R56: 0.19, 0.50 and 2.05 pJ, 0.034 mW).

The flow against the sign-off
-----------------------------

``make hold-difference`` with the sign-off's endpoints under 0.45 ns: the
flow's hold reads at most 0.010 ns above the sign-off's at the fast corner
(6,233 endpoints) and 0.031 ns at the slow one (212 endpoints). At the
SRAM pins alone: at most 0.010 ns at the fast corner (593 pins,
``u_twiddle.u_table.u_macro/A_DIN[25]``) and 0.031 ns at the slow one (77
pins, lane 0 bank 0's ``B_DIN[4]``, +0.39 ns or more), as in R56 (0.032 ns
at lane 1 bank 0's ``B_DIN``). The ECO's hold margin allows 0.025 ns for
the fast corner, which it serves; the slow corner's pins keep +0.28 ns.

Memory test and supply
----------------------

``make test-power``: a memory test draws 37.072 mW over its window (R56
37.005 mW), SRAMs 29.014, registers 3.626, logic 1.563 and the clock
network 2.857 mW (every cell on a clock path). ``make test-supply``:
0.034% on VDD and 0.033% on VSS. The sign-off's busy window: 0.044% on VDD
(0.53 mV at the twiddle table's pins) and 0.033% on VSS. ``make
supply-report``: with every strap fed, the busy window's drop is 0.0437%
on VDD and 0.033% on VSS; over the whole run 0.029% and 0.033% fed at the
crossings, 0.029% and 0.033% with every strap fed.

Checks seen to fail
-------------------

The release's changed and new checks were each run once on a bad input
(doc/checks.rst, Seen to fail): ``make sram-offsets`` on R54's tables
without the clock root net's rows and with its fast arrival raised to
0.3828 ns, both failing; the power report on a run folder whose netlist
names the clock port otherwise; the clock tree report on a DEF with the
``clk`` pin renamed; and ``scripts/hold_trace.py`` on a DEF with a foreign
line and on a trace folder missing a table.

What was not done
-----------------

* The trunk was not priced on a placed trial before the layout, as the
  plan asked (Power, above).
* The sign-off's own per-port figures: the SRAM port tables above are the
  flow's timing of the ECO stage's extraction, compared like for like with
  R56's.
* The shift scenes' wire values before the ECO stage, which R59 found to
  pad some ends needlessly, were left as they are.
