R56: release 1.7's layout signed off, the SRAM clocks at their scheduled offsets
================================================================================

Layout f of R55 (runs/r55_release_1_7_layouts.rst) on commit 23ff665: the
tree stage onward from release 1.6's placement, with every SRAM port on a
tap of the ungated tree at the schedule derived in R54. ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` ran in a build folder whose stages up to
placement were release 1.6's (the same files by content), 20 min 47 s,
exit 0.

.. image:: images/r56_final.png
   :width: 600

The picture is the routed block with its clock wiring; the taps' wires run
from the early nets of the core tree near the south edge to the SRAM ports.

Sign-off
--------

::

    SIGNOFF PASS blowhole_dem: 31 passed; not applicable: frozen, levels, record
    figures: ... cell_area_um2=6.9621e+05 wire_length_um=3.023e+06 power_mw=56.924
             period_ns=10 setup_slack_ns=0.96489 hold_slack_ns=0.147 timed_endpoints=17048

From the sign-off's report (``build/signoff-full/report.json``):

====================================  ===================================================  ==================
Item                                  R56                                                  R49
====================================  ===================================================  ==================
setup, slow, func                     +0.965 ns, ``u_estimator0.estimate[16]`` to          +1.070 ns, the same
                                      ``u_combiner.dot_imag0[31]``                         path
hold, fast, func and shift            +0.147 ns, ``u_estimator1.window[1][3]`` to          +0.121 ns
                                      ``window[1][29]`` (scan input)
hold, typical / slow                  +0.252 / +0.366 ns (slow: lane 1 bank 0's            n/a / +0.259 ns
                                      ``B_DIN[21]``)
scan shift, setup / hold              +20.02 ns (+19.23 ns into ``scan_out[0]``) /         +20.54 / +0.121 ns
                                      +0.147 ns
clock slew, typical, every pin        105.4 ps at most (limit 150 ps)                       121.7 ps
port registers' clock skew, slow      0.078 ns ``clk``, 0.019 ns ``s_axil_aclk``            n/a
worst slew, slow                      twiddle table ``A_ADDR[7]`` 0.523 ns (limit 0.595)   n/a
static drop, busy window              VDD 0.044%, VSS 0.032%                               0.044% / 0.032%
busy window power                     56.924 mW                                            56.878 mW
DRC / LVS                             no marker (590 rules) / clean, 107,650 instances     same
cell area, placed cells               696,209 um2, 51,570                                  698,192 um2, 51,290
====================================  ===================================================  ==================

Every own check of ``make signoff`` passed on the same layout: the floorplan
and scan targets (starting utilization 52.7%, unchanged), the stage balance
(21 passed), fanout, lane latency, the clone record, both supply
configurations, fill timing, the hand-off netlist's equivalence proof
(EQUIVALENT), the crossing report (new verdict: PASS), the views' clock
tree paths against the integration notes (8 passed), the reset simulations
of the RTL and the netlist and the scan shift simulation of all eight chains.

Delay cells
-----------

``flow/report_sram_ports.tcl`` on the ECO stage's database (the worst hold
path through each delay cell at the fast corner gives its endpoint and
clocks), against R49's count from R54 and R54's expected count:

==============================  ===========  ===========  ===========
Where                           R49          expected     R56
==============================  ===========  ===========  ===========
FIFO, A                         156          0            0
pilot store, A                  96           0            0
carrier map, A                  86           0            0
twiddle table, A                34           0            0
lane banks, port A (4)          91           0            0
lane 0 bank 0, B                80           66           22
lane 0 bank 1, B                76           80           20
lane 1 bank 0, B                79           45           17
lane 1 bank 1, B                72           68           13
registers inside one clock      275          275          248
crossings between the clocks    197          197          134
in all                          1,242        731          454
``sg13g2_dlygate4sd3_1``        660                       418
``sg13g2_dlygate4sd1_1``        582                       36
area                            19,225 um2                7,349 um2
set by hand in the ECO          672                       0
==============================  ===========  ===========  ===========

The aim of at most 620 delay cells is met with 454, none set by hand. The
72 at SRAM pins are all at the lane banks' port B (50 on BIST address, data
and mask pins, 22 on address and data), whose offset the write stage's
setup caps; R54 expected 259 there because its count took every short pin
at the mean delay cell of R49's paths, and the taps came out earlier than
planned on the routed wires. The ECO stage added 2 of the 454; the tree and
global route stages' repair placed the rest. The delay cells gave back
11,876 um2 of the cell area, and the cell area fell by 1,983 um2: hold
repair's plain buffers took most of the rest (1,647 against 510 in R49,
895 of them ``buf_1`` added by the ECO's one hold round; see Hold repair's
other cells below), with the taps.

The ECO stage: hold +0.087 ns at its first check (R49: -0.669 ns), +0.147 ns
after round 1; setup +0.443 to +0.898 ns in round 1 and +0.897 ns after
round 2, which gained nothing on the flow's margin of 0.9 ns, so the stage
ended after two rounds with the setup margin reported as missed by
0.003 ns in the flow's timing; the
sign-off reads +0.965 ns on the same path.

SRAM ports
----------

Each port's tap (tree stage) and where its clock pins came on the routed
block (``8_eco_clock_branches.rpt``), in ns ahead of the core registers'
mean, planned and measured:

================  ================================================  ===================  ===================
Port              Tap                                               slow, planned / R56  fast, planned / R56
================  ================================================  ===================  ===================
FIFO, A           ``buf_4`` on ``clknet_1_0__f_clk``, 250 um        1.341 / 1.518        0.525 / 0.614
pilot store, A    ``buf_4`` on ``clknet_1_0__f_clk``, 271 um        1.206 / 1.587        0.514 / 0.685
twiddle table, A  ``buf_8`` on ``clknet_1_0__f_clk``, 365 um        1.151 / 1.565        0.510 / 0.677
carrier map, A    two buffers from ``clknet_1_0__f_clk``, 135 um    1.094 / 1.380        0.470 / 0.603
lane 0 bank 0, A  two buffers from ``clknet_1_0__f_clk``, 1,520 um  1.098 / 1.237        0.465 / 0.481
lane 0 bank 1, A  ``buf_8`` on ``clknet_leaf_0_clk``, 119 um        1.053 / 1.094        0.436 / 0.435
lane 1 bank 0, A  two buffers from ``clknet_1_0__f_clk``, 699 um    1.084 / 1.204        0.474 / 0.459
lane 1 bank 1, A  two buffers from ``clknet_1_0__f_clk``, 1,010 um  1.016 / 1.118        0.443 / 0.454
lane 0 bank 0, B  ``buf_8`` on ``clknet_4_0__f_clk``, 329 um        0.319 / 0.439        0.152 / 0.178
lane 0 bank 1, B  ``buf_8`` on ``clknet_4_2_0_clk``, 343 um         0.184 / 0.321        0.085 / 0.135
lane 1 bank 0, B  ``buf_8`` on ``clknet_3_3_0_clk``, 399 um         0.458 / 0.583        0.222 / 0.271
lane 1 bank 1, B  ``buf_8`` on ``clknet_leaf_11_clk``, 373 um       0.245 / 0.500        0.132 / 0.210
================  ================================================  ===================  ===================

Every port is within its tolerance at every corner (the clock balance
check passed); most came early, as the routed wires run faster than the
placement's estimate, and the ECO's sizing could slow them only so far
within the slew cap. The core registers spread over 0.164 ns at the slow
corner, and the two clocks' means are 0.008, 0.003 and 0.007 ns apart at
the slow, typical and fast corners.

Per port, the worst setup at its input pins and hold at its pins (both
modes) and the read paths' worst setup, all in the flow's timing on the
ECO stage's extraction (``make sram-port-report``), R49 (from R54) against
R56, in ns:

==============================  ==============  ==============  ==============  ==============
Port                            input setup,    hold, fast      hold, slow      read paths,
                                slow                                            setup, slow
==============================  ==============  ==============  ==============  ==============
FIFO, A                         6.194 / 6.671   0.135 / 0.310   0.461 / 0.786   2.436 / 3.962
lane 0 bank 0, A                3.527 / 1.781   0.142 / 0.209   0.385 / 0.657   1.433 / 2.666
lane 0 bank 0, B                1.534 / 1.384   0.136 / 0.195   0.275 / 0.522   none
lane 0 bank 1, A                4.401 / 3.636   0.156 / 0.205   0.435 / 0.630   1.495 / 2.512
lane 0 bank 1, B                1.327 / 1.599   0.141 / 0.195   0.318 / 0.499   none
lane 1 bank 0, A                3.761 / 3.096   0.160 / 0.198   0.419 / 0.682   1.194 / 2.249
lane 1 bank 0, B                1.587 / 1.744   0.157 / 0.190   0.291 / 0.385   none
lane 1 bank 1, A                3.026 / 1.920   0.196 / 0.189   0.541 / 0.582   1.143 / 1.984
lane 1 bank 1, B                1.484 / 1.585   0.173 / 0.190   0.384 / 0.498   none
pilot store, A                  6.842 / 6.095   0.139 / 0.397   0.353 / 1.002   1.784 / 3.367
carrier map, A                  7.592 / 6.843   0.130 / 0.354   0.355 / 0.856   2.290 / 3.555
twiddle table, A                3.143 / 2.229   0.141 / 0.329   0.278 / 0.864   2.446 / 3.995
==============================  ==============  ==============  ==============  ==============

Every input pin keeps the setup aim of +0.9 ns; the read paths gained 0.8
to 1.6 ns, the lanes' least (lane 1 bank 1) from 1.143 to 1.984 ns. The
gain is recorded and not spent. The port B input setup rose on three banks
although their clocks came earlier: the write stage's paths were repaired
anew on this layout.

Crossings and the flow against the sign-off
-------------------------------------------

``make crossing-report`` (an own check of ``make signoff``): every crossing
+0.249 ns or more at the fast corner in both modes (R49: +0.171 ns), the
AXI4-Lite registers into the core the least; setup between the clocks
+1.761 ns or more at the slow corner. 134 delay cells on the crossings
(R49: 197). ``make hold-difference`` with the sign-off's endpoints under
0.45 ns (the slow corner has none under the former 0.30 ns): the flow's
hold reads at most 0.014 ns above the sign-off's at the fast corner (6,062
endpoints) and 0.032 ns at the slow one (23 endpoints, lane 1 bank 0's
``B_DIN`` pins at +0.37 ns or more).

Power
-----

``make power-report`` on the same layout: the workload draws 5.593 mW at
the typical corner over the whole run, against release 1.6's 5.472 mW and
this release's aim of 5.527 mW, which is missed by 0.066 mW. By the
report's groups: clock network 1.466 mW (R49 1.534), registers 1.663
(1.658), combinational logic 0.993 (0.811), SRAMs 1.457 (1.457), leakage
0.013. The report counts a cell in the clock network by its tree buffer's
name, so the taps (``sram_clock_tap_*``) stand under logic. Setup phase
2.801 mW, load 2.944 mW, busy window 56.924 mW.

The cause, from R49's power report rebuilt for this record (``make gds
power-report`` on a clean clone of b896327, release 1.6's layout, GDS ``9336e58a...``, R49's) and
the two instance tables compared cell by cell: the taps draw 0.216 mW
(``sram_clock_tap_*``; the two costliest, lane 0 bank 0's and lane 1 bank
0's port A fed from ``clknet_1_0__f_clk`` 1,520 and 699 um away, 0.036 and
0.039 mW), against 0.027 mW for release 1.6's SRAM clock buffers,
while the tree leaves that then drove nothing came out (-0.104 mW over all
removed clock cells). In all the clock cells rose by 0.136 mW; the logic
fell by 0.02 mW (fewer delay cells, more hold buffers) and the registers
rose by 0.006 mW. ``make clock-tree-report``: the free core tree draws
1.254 mW (R49 1.127 mW): 118 repeaters, 71 of them leaves, a leaf being a
repeater that drives a sink (a flop, a clock gate or an SRAM clock pin);
the twelve buffers that drive the SRAM clock pins take 0.106 mW with
2,609 um of wire, and the tap nets' routing runs 3,026 um beyond their
spanning trees on eight nets (``sram_clock_tap_5``, lane 1 bank 0's first
stage, 1,240 um more than its 680 um spanning tree).
What would bring the aim back, and was not tried: one shared trunk for
neighbouring ports (lane 0's and lane 1's port A pairs) instead of a wire
each from ``clknet_1_0__f_clk``, or trading some of port A's offset for
taps lower in the tree nearer the macros.

The memory test's own cells draw 0.003 mW over the whole workload run
(the 302 flops of its sequencer and collars and its clock gate; its 289 compare gates and the 92 buffers
of its gated branch under 0.001 mW). ``make test-power``: a memory test
draws 37.005 mW over its window (R49 37.056 mW), SRAMs 29.015, registers
3.655, clock network 2.563 mW; ``make test-supply``: 0.034% on VDD and
0.032% on VSS. ``make supply-report``: with every strap fed, the busy
window's drop is 0.0437% on VDD and 0.032% on VSS; over the whole run
0.024% and 0.031% (0.024% and 0.032% fed at the crossings).

The delay cells on the crossings, priced per transition at the typical
corner (``pad_energy.rpt``): ``u_axil.config_coef`` 70 cells 1.857 pJ,
``u_sequencer.response_data`` 21 cells 0.498 pJ, ``u_axil.config_scale``
16 cells 0.399 pJ, ``u_axil.data_q`` 8 cells 0.189 pJ and eight smaller
groups, 134 cells and 3.390 pJ in all (R49: 197 cells, 3.838 pJ). With every
bit changing a table write costs the pads 0.19 pJ, a read 0.50 pJ and a
coefficient write at most 2.05 pJ, so at most 0.034 mW at back-to-back
transfers (R49: 1.31, 0.47 and 3.21 pJ, 0.054 mW).

Hold repair's other cells
-------------------------

Release 1.6 and this release count as delay cells the kit's
``sg13g2_dlygate4sd1_1`` and ``dlygate4sd3_1``. Hold repair also pads with
plain buffers. Counted from the netlists, R56 has 2,034 cells named by
hold repair, 387 of them delay cells and 1,647 buffers (1,621 ``buf_1``),
and 67 more delay cells named otherwise; R49 had 1,705 (1,195 delay cells,
the 672 hand-set ones among them, and 510 buffers) and 47 more delay
cells. The ECO's one hold round added 895 ``buf_1``. The worst hold path
through each of the buffers at the fast corner ends inside one clock in
most cases (estimator 1 205, the combiner 172, the input 155, the
sequencer 145) or on a crossing (183); 201 end at port B's pins. So hold
repair placed 2,101 cells in all (454 delay cells and 1,647 buffers)
against 1,752 in R49, in less area (19,354 against 23,112 um2 by the cell
library's sizes). Why more
paths inside one clock fell short of the margin by a little, with the core
tree 0.08 ns later, was not traced.

Checks seen to fail
-------------------

The release's new checks were each run once on a bad input
(doc/checks.rst, Seen to fail):

* The crossing report on layout e's routed block (R55), in a scratch copy
  whose constraints set 0.45 ns of hold uncertainty between the clocks
  instead of 0.25 ns: ``FAIL: 119 crossings under the hold aim of 0.10 ns
  or missing setup``, then ``Error: report_crossings.tcl, 354 119 crossings
  miss the hold aim of 0.10 ns or setup``. On the same block with the
  committed constraints it passes.
* ``scripts/check_view_clocks.py`` on this layout's four Liberty views as
  the timing model wrote them (``build/views/work/*.lib.model``): ``clk``
  failed in both modes at both corners (0.7134 against the notes' 2.2467 ns
  at the slow corner), ``4 passed, 4 failed``, exit 1; on the views as
  committed, 8 passed.
* ``make sram-offsets SRAM_OFFSET_DATA=<copy>`` with R54's core registers'
  mean at the fast corner raised from 0.9064 to 0.9264 ns in the copy: the
  schedule differed on every port and the target failed.
* The clock balance check's SRAM rule failed the ECO stage of layout c
  (R55): ``u_fifo.u_sram.u_macro/A_CLK at 0.818 ns is -0.218 ns from its
  planned arrival 1.036 ns at slow (tolerance +0.100/-0.200 ns)``, and
  lane 1 bank 0's and lane 0 bank 0's port A out as well.

What was not done
-----------------

* The shared trunk or a power-aware tap choice, above.
* The sign-off's own per-port figures: the tables above are the flow's
  timing of the ECO stage's extraction, compared like for like with R54's.
