R59: hold repair of releases 1.6 and 1.7 traced, and release 1.7's SRAM clocks measured by stage
=================================================================================================

Before any change for release 1.8 we traced every hold cell of release 1.6's
layout (R49) and release 1.7's (R56) to the paths that it pads, and read
R56's SRAM clock arrivals at each stage and its clock power by part. Both
layouts' stage databases were rebuilt from their commits (eb2868e for R49,
23ff665 for R56). No layout was changed.

What was run
------------

``flow/report_hold_trace.tcl`` writes each endpoint whose hold slack is under
0.30 ns in any scene, with its launch and capture clock arrivals, its
common path credit and its data path. It ran at the state that each stage's
hold repair starts from: each commit's ``cts.tcl`` from its ``5_detail.odb``
stopped before ``repair_setup_and_hold`` (the clock trees came out equal to
the builds' own, 918 of 918 clock net drivers for R56 and 913 of 913 for
R49), the global route part of ``route.tcl`` from its ``6_cts.odb`` stopped
before repair (a new global route of the saved database, not the build's
own routes), and ``eco.tcl`` from ``7_route.odb`` up to its first check,
which gave the logged figures (R56 setup +0.443 ns and hold +0.087 ns, R49
+0.949 ns and -0.669 ns). ``scripts/hold_trace.py`` then puts every hold cell
(every delay cell and every cell of hold repair, ``hold*`` and
``eco_hold_*``, in the ECO stage's DEF) in a group by the stage that placed
it, its kind and the end of the path that it pads, and compares the two
releases (``runs/r59/``: ``hold_cells.csv``, ``hold_cell_counts.csv``,
``prerepair_ends.csv``, ``release_compare.csv``, ``stage_def_counts.csv``,
``summary.txt``). It was seen to fail on a DEF with a foreign line in its
components and on a missing trace table.

Hold cells by where they end
----------------------------

Both totals are the records' own: 1,752 cells in R49, 2,101 in R56.

=====================================  ======  ======  ======  =======================================
End of the padded path                 R49     R56     change  cause
=====================================  ======  ======  ======  =======================================
SRAM pins (port A, port B, BIST)       1,064   296     -768    the SRAM clock schedule
register scan inputs (``SCD``)         239     976     +737    ECO padding at ends that met the
                                                               margin; earlier stages pad small gaps
                                                               with ``buf_1``
register data inputs (``D``)           67      312     +245    the same, and the global route reading
                                                               the core tree late
sample port inputs (``u_input``)       58      118     +60     the later core tree, padded at the
                                                               tree and again at the global route
output ports                           1       52      +51     ECO padding at ends that met (35)
crossings between the clocks           323     347     +24     the later core tree
=====================================  ======  ======  ======  =======================================

Ends under the margin (0.125 ns) before each stage's repair, in any scene:

==================  =====  =====
Stage               R49    R56
==================  =====  =====
tree                1,183  660
global route        921    494
ECO, first check    677    35
==================  =====  =====

Causes
------

The largest cause is the ECO's own hold repair. R56's ECO had 35 ends under
the margin and placed 901 ``buf_1``. The repair keeps some slack in hand at
ends that already meet the margin, unless it is told to pad only the ends
that miss it (``help repair_timing``): of the 598 padded ends that could be
traced, 24 were under 0.125 ns and 555 lay between 0.125 and 0.20 ns. Run
again on a copy of the first check's database with that setting, the same
round placed 33 ``buf_1``, and after the ECO's own routing and extraction
hold stood at +0.1254 ns and setup at +0.898 ns. The delay cells were not
left out of the repair's choice: once they are allowed, the repair names
``sg13g2_dlygate4sd3_1`` as its hold cell, and allowing them before the
stage's first repair call changed nothing at the ECO (901 again) and saved
16 of 496 cells at the tree.

The tree and global route stages choose ``buf_1`` because their ends fall
short by little. At R56's tree stage the ends that got ``buf_1`` were 3 to
59 ps short, those that got a delay cell 0.12 to 0.26 ns; the repair picks
the smallest cell that closes the gap. R49's early stages ran out of room
at the SRAM pins ("no room was found in the rows") and left the register
ends to its ECO, which padded them with about one delay cell each; R56's
schedule freed those stages, and they padded the register ends with
``buf_1``.

The later core tree (0.08 ns at the slow corner) shows at the sample port
inputs, whose capture came 0.10 ns later at the tree stage, and at the
crossings (median skew 0.161 against 0.123 ns). The global route reads
R56's core tree 0.07 to 0.20 ns later than the routed wires at the fast
corner (lane 1 +0.20, estimator 0 +0.18, combiner +0.14 ns), against 0.06
to 0.09 ns in R49, which adds ends at that stage only (estimator 0's data
inputs 45 against 14). The emptied leaves and the leaf tuning do not show:
scan inputs under the margin at the tree stage are 143 in R49 and 154 in
R56, with the median skew within 0.01 ns per unit.

Found on the way, in both releases: until the ECO extracts the wires, the
two shift scenes are timed without their corners' wire values, so the
shift fast scene reads clocks 0.08 to 0.15 ns later than the fast scene and
40 to 111 ends per stage miss only there. It is not a cause of the rise. It
was not fixed in release 1.8, since the placement stages read the same
setup and the placement is kept.

SRAM clocks of R56 by stage
---------------------------

Each port's error against its plan (late above zero) on the tree stage's
estimate and on the routed wires at the ECO, in ns, and the ratio of its
routed arrival at the slow corner to that at the fast one against its
plan's (the core registers' is 2.41):

==============================  ================  =================  =======  ======
Port                            tree, fast/slow   routed, fast/slow  ratio    plan
==============================  ================  =================  =======  ======
FIFO A                          -0.046 / -0.073   -0.089 / -0.178    2.30     2.24
lane 0 bank 0 A                 +0.069 / -0.037   -0.016 / -0.140    2.25     2.45
lane 0 bank 0 B                 +0.042 / -0.019   -0.026 / -0.120    2.40     2.47
lane 0 bank 1 A                 +0.057 / +0.061   +0.001 / -0.042    2.32     2.41
lane 0 bank 1 B                 +0.017 / -0.042   -0.050 / -0.137    2.41     2.43
lane 1 bank 0 A                 +0.060 / -0.075   +0.015 / -0.120    2.22     2.53
lane 1 bank 0 B                 +0.050 / +0.027   -0.049 / -0.125    2.51     2.51
lane 1 bank 1 A                 +0.050 / -0.061   -0.011 / -0.102    2.36     2.51
lane 1 bank 1 B                 -0.012 / -0.132   -0.078 / -0.255    2.42     2.50
pilot store A                   -0.099 / -0.246   -0.171 / -0.381    2.63     2.48
carrier map A                   -0.089 / -0.221   -0.133 / -0.286    2.61     2.49
twiddle table A                 -0.109 / -0.337   -0.167 / -0.415    2.64     2.58
==============================  ================  =================  =======  ======

The global route stage's arrivals are in ``runs/r61/groute_sram_clocks.csv``
beside release 1.8's. The far ports' taps (long wires behind one or two
buffers) scale 2.22 to 2.36 times, their plans 2.45 to 2.53 times, so they
come early at the slow corner when they sit on their fast plan.

The flow's hold read above the sign-off's at lane 1 bank 0's ``B_DIN`` by
0.032 ns at the slow corner in R56 (``make hold-difference``); it is
measured again on release 1.8's layout (R61).

Clock power of R56 by part
--------------------------

From ``make clock-tree-report`` on R56's whole run, with every cell on a
clock path counted under the clock network (workload 5.593 mW, clock
network 1.670 mW instead of 1.466 mW, logic 0.790 mW instead of 0.993 mW):

===========================================  =======  ==========  ==========
Part                                         cells    power, mW   wire, um
===========================================  =======  ==========  ==========
core tree of ``clk``, levels 0 to 9          102      1.051       21,315
SRAM clock taps, port A                      12       0.161       5,013
SRAM clock taps, port B                      4        0.043       1,445
balance chain                                14       0.024       486
free core tree (118 repeaters, 71 leaves)    118      1.254       27,773
===========================================  =======  ==========  ==========

R56's record gave the taps 0.216 mW from a cell-by-cell comparison with
R49; the power table gives their 16 cells 0.204 mW. The difference was not
traced.

Not run
-------

No layout was changed in this run. The global route figures come from a
new global route of each saved tree stage database. The trial repairs
(tables in the trace's notes, summarized above) were taken back after
each trial; only the ECO round was routed and extracted.
