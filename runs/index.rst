Runs
====

The RTL is frozen at commit e1a449e, the last RTL change, which the fanout
and stage reports of R02 called for. From there on, an RTL change needs a
reason from a report, a review or a failing test, written in its commit.

Each row is a run that decided something. Slack is at the slow corner
(1.08 V, 125 C) with 5% derates and the specification's uncertainty; before
the clock tree it is taken with ideal clocks and wires estimated from
placement. Cell counts include scan, repair and tie cells but no fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - R01
     - b6781b8
     - synthesis
     - 43,920
     - 0.00 (estimate)
     - 0
     - not timed
     - n/a
     - n/a
     - 576,716 cells
     - r01_first_synthesis.rst
   * - R02
     - 1c8ac8d
     - detailed placement
     - 48,945
     - +0.85 (clk), +2.78 (s_axil_aclk)
     - 0
     - not timed
     - 4 gcell edges (trial route)
     - n/a
     - 634,274 cells (scan), die 2,551.68 x 1,606.50 L
     - r02_first_placement.rst
   * - R03
     - 27a4171
     - clock tree
     - 48,252
     - +1.19 (slow), +4.07 (fast)
     - 0
     - +0.26 (slow), +0.10 (fast)
     - n/a
     - n/a
     - 667,124 cells
     - r03_clock_trees.rst
   * - R04
     - 27a4171
     - detailed route
     - 48,654
     - +1.24 (extracted)
     - 0
     - +0.19 (slow), +0.07 (fast)
     - none (16 gcell edges over the reduced capacity)
     - 132, then 0
     - 675,066 cells, die 2,531.04 x 1,595.16 L
     - r04_notch_shorts.rst
   * - R05
     - 06d1d1d
     - whole sign-off
     - 48,654
     - +1.245 (sign-off)
     - 0
     - +0.070 (fast, sign-off)
     - none
     - 0
     - 675,070 cells
     - r05_first_signoff.rst
   * - R06
     - f5575bb
     - whole sign-off, SIGNOFF PASS
     - 48,737
     - +1.274 (sign-off)
     - 0
     - +0.254 (slow), +0.072 (fast, sign-off)
     - none
     - 0
     - 678,266 cells, die 2,531.04 x 1,595.16 L
     - r06_signoff_pass.rst
