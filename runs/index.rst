Runs
====

The RTL was frozen at commit e1a449e, which the fanout and stage reports of
R02 called for. From there on, an RTL change needs a reason from a report, a
review or a failing test, written in its commit. The one change since, the
lane rebalance of commit 932de6e, answers R06's stage report: the stages
that only carried a register to the bank pins (22% to 37% of the period)
were removed. The outline has been fixed at R06's dimensions since then.
From R11 on, the layout holds the sequencer's issue logic by a placement
region, with the RTL unchanged. Release 1.4 added the memory test to the
RTL as its plan set out, and release 1.5 moved its compare onto the
function's read registers (the design review's rows 52 to 59) and, after
R42's fanout report, made the lanes' read addresses an AND-OR of their
two selects.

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
   * - R07
     - 190a670
     - whole sign-off, failed on slew
     - 48,819
     - +1.222 (sign-off)
     - 0
     - +0.259 (slow), +0.092 (fast, sign-off)
     - none
     - 0
     - 651,727 cells, die 2,531.04 x 1,595.16 L (fixed)
     - r07_rebalanced_layout.rst
   * - R08
     - 46c6dd7
     - whole sign-off, SIGNOFF PASS
     - 49,025
     - +1.243 (sign-off)
     - 0
     - +0.264 (slow), +0.089 (fast, sign-off)
     - none
     - 0
     - 653,023 cells, die 2,531.04 x 1,595.16 L (fixed)
     - r08_signoff_pass.rst
   * - R09
     - 94b032f
     - release run from a clean clone, SIGNOFF PASS
     - 49,025
     - +1.243 (sign-off)
     - 0
     - +0.264 (slow), +0.089 (fast, sign-off)
     - none
     - 0
     - R08's layout, byte for byte
     - r09_first_release.rst
   * - R10
     - 3d452e5
     - release 1.0 from a clean clone, SIGNOFF PASS
     - 49,025
     - +1.243 (sign-off)
     - 0
     - +0.264 (slow), +0.089 (fast, sign-off)
     - none
     - 0
     - R08's layout, byte for byte
     - r10_release.rst
   * - R11
     - 19c98b3
     - ECO stage, issue logic held in the middle of lane 0's band; stage
       check on placed, tree and extracted layouts, no sign-off run
     - 49,063
     - +1.144 (flow, extracted)
     - 0
     - +0.093 (fast, flow)
     - none
     - 0 router violations
     - 651,214 cells
     - r11_issue_region.rst
   * - R12
     - 19c98b3 with another point (not committed)
     - ECO stage, issue logic in the column of lane 1's near bank; first
       route 6 Outside Die markers, clean with the notch-edge strips;
       discarded
     - 49,264
     - +1.201 (flow, extracted)
     - 0
     - +0.095 (fast, flow)
     - none
     - 0 router violations after the strips
     - 654,460 cells
     - r12_issue_column.rst
   * - R13
     - 912195f
     - sign-off, recorded, SIGNOFF PASS; every own check passes
     - 48,545
     - +1.104 (sign-off)
     - 0
     - +0.210 (slow), +0.070 (fast, sign-off)
     - none
     - 0
     - 650,655 cells, die 2,531.04 x 1,595.16 L (fixed)
     - r13_signoff_pass.rst
   * - R14
     - 60c6eb8
     - release run from a clean clone, SIGNOFF FAIL: the planted stage
       fault's build stopped (scan stripe without a reset flop, then the
       clock balance bound); a second clean build gave the same GDS
     - 48,545
     - +1.104 (sign-off)
     - 0
     - +0.210 (slow), +0.070 (fast, sign-off)
     - none
     - 0
     - R13's layout, byte for byte
     - r14_release_attempt.rst
   * - R15
     - 64cf15e
     - release 1.1 from a clean clone, SIGNOFF PASS with the release bars
       (32 checks, lock compared, faults 3 of 3); every own check passes; a
       second clean build gave the same GDS
     - 48,545
     - +1.104 (sign-off)
     - 0
     - +0.210 (slow), +0.070 (fast, sign-off)
     - none
     - 0
     - R13's layout, byte for byte
     - r15_release.rst
   * - R16
     - c022b37
     - workload power of release 1.1 by group, unit and phase (``make
       power-report``): 12.265 mW, 10.162 mW while loading, 62.017 mW busy;
       the bank SRAMs' access power is counted low (about 0.64 mW for 4.7)
     - 48,545
     - +1.104 (sign-off)
     - 0
     - +0.070 (fast, sign-off)
     - none
     - 0
     - R13's layout, byte for byte
     - r16_power_baseline.rst
   * - R17
     - 668e436
     - first layout of the gated RTL: 5.549 mW (R13: 12.265 mW); SIGNOFF
       FAIL on four routed capacitance misses (and views and record not yet
       renewed)
     - not kept
     - +0.649 (sign-off)
     - 0
     - +0.096 (fast, sign-off)
     - none
     - 0
     - 661,500 cells
     - r17_gated_layout.rst
   * - R18
     - da81674
     - capacitance margin in the design repairs; electrical failed again on
       the scan enable of two moved clock gates (2.528 ns slew) and one
       routed detour (313 fF)
     - not counted
     - +0.506 (flow)
     - 0
     - +0.062 (fast, flow)
     - none
     - 0
     - not counted
     - r17_gated_layout.rst
   * - R19
     - 6751ceb
     - gates placed at their registers, balance chain set on the extracted
       wires; SIGNOFF PASS with ``--record``; 5.589 mW, 54.4% below R13;
       every own check passes
     - 50,034
     - +0.560 (sign-off)
     - 0
     - +0.255 (slow), +0.100 (fast, sign-off)
     - none
     - 0
     - 663,250 cells
     - r19_gated_signoff.rst
   * - R20
     - 6751ceb
     - the kit's extra DRC rules, once, on the release layout's GDS
       (``make drc-extra-rules``, configuration with ``extra_rules = true``)
     - 50,034
     - n/a
     - n/a
     - n/a
     - none
     - 0 (862 rules, extra rules included)
     - R19's layout
     - r20_extra_drc.rst
   * - R21
     - e99026e
     - release 1.2 from a clean clone, SIGNOFF PASS with the release bars
       (32 checks, lock compared with the frozen testbench, faults 4 of 4);
       every own check passes; GDS equal to R19's
     - 50,034
     - +0.560 (sign-off)
     - 0
     - +0.255 (slow), +0.100 (fast, sign-off)
     - none
     - 0
     - R19's layout, byte for byte
     - r21_release.rst
   * - R22
     - 17a4004
     - the platform's metal fill on R19's block, timed beside it and run
       through the kit's density deck: one capacitance miss (1 fF), Metal2
       below the window minimum in five block windows
     - 50,034
     - +0.466 (flow, with fill)
     - 0
     - +0.260 (slow), +0.103 (fast, flow)
     - none
     - 0 (main rules); density fails
     - R19's layout with fill
     - r22_fill_run.rst
   * - R23
     - b5d35cb
     - R19's setup loss, clock spread and issue wire traced to one
       placement drift; the lanes' issue registers in the issue region:
       setup back, issue stages below the floor
     - 48,850
     - +1.088 (flow)
     - 0
     - +0.10 (fast, flow)
     - none
     - n/a
     - not recorded
     - r23_drift_trace.rst
   * - R24
     - b5d35cb
     - three computations of the issue region's point; the last passes
       both issue stages (70.5% and 72.4%) with 53.1 mm of issue wire
     - n/a
     - +0.857 to +1.274 (flow)
     - 0
     - n/a
     - none
     - n/a
     - n/a
     - r24_issue_point.rst
   * - R25
     - dc9515b, 7e931c1
     - SRAM clock pins into the registers' window, balance chain sized on
       the extracted wires at three corners; failed trials included
     - n/a
     - +0.928 to +1.069 (flow)
     - 0
     - n/a
     - none
     - n/a
     - n/a
     - r25_clock_balance.rst
   * - R26
     - 7e931c1
     - the rebalanced, filled block: SIGNOFF PASS with ``--record``, every
       own check passes; setup +0.960 ns, spread 0.161 ns, issue nets
       53.4 mm, drop 0.044% over the busy window fed at the chip's
       crossings
     - 49,906
     - +0.960 (sign-off)
     - 0
     - +0.289 (slow), +0.092 (fast, sign-off)
     - none
     - 0
     - 662,965 cells
     - r26_signoff.rst
   * - R27
     - 6e85abe
     - denser Metal2 fill (shapes of 5 to 2 by 2 um, 0.75 um from other
       metal) after trials on R19; the density deck on R26's block: every
       block window passes, the chip's windows and minima listed
     - 49,906
     - +0.960 (sign-off), +0.932 (flow, with fill)
     - 0
     - +0.092 (fast, sign-off)
     - none
     - 0 (main rules); density passes in every block window
     - R26's layout, fill changed
     - r27_density.rst
   * - R28
     - 89fbc71
     - first release run of release 1.3 from a clean clone: every check
       passed but ``faults``, whose release-only stage fault's patch no
       longer applied to the clock settings; layout byte for byte R26's
       with R27's fill
     - 49,906
     - +0.960 (sign-off)
     - 0
     - +0.289 (slow), +0.092 (fast, sign-off)
     - none
     - 0
     - R27's layout, byte for byte
     - r28_release_attempt.rst
   * - R29
     - 3f108fd
     - release 1.3 from a clean clone, SIGNOFF PASS with the release bars
       (32 checks, lock compared with the frozen testbench, faults 5 of 5);
       every own check passes; GDS equal to R28's
     - 49,906
     - +0.960 (sign-off)
     - 0
     - +0.289 (slow), +0.092 (fast, sign-off)
     - none
     - 0
     - R27's layout, byte for byte
     - r29_release.rst
   * - R30
     - 1ba0371
     - the kit's extra DRC rules, once, on release 1.3's filled GDS
       (configuration with ``extra_rules = true``)
     - 49,906
     - n/a
     - n/a
     - n/a
     - none
     - 0 (862 rules, extra rules included)
     - R29's layout
     - r30_extra_drc.rst
   * - R31
     - 4e43167 to 3ccb776
     - twelve trial layouts of the memory test's netlist, to the ECO stage:
       collars at their BIST pins, read registers fixed at their pins, the
       tree's skew bound, BIST clock pins joined, end leaves sized, late
       SRAM clock pins fed from another tree net (a to k stopped on the
       clock rules; l passed)
     - 51,801 (l)
     - +0.955 at route (a) to +0.924 after the ECO (l); +0.245 at route
       in i
     - 0
     - n/a
     - none
     - 0
     - same L
     - r31_memory_test_layouts.rst
   * - R32
     - 0d0dd76, 2894855
     - release 1.4's layout from the floorplan on; ``make signoff
       SIGNOFF_FLAGS=--record``: SIGNOFF PASS (31 checks), every own check
       passes, starting utilization waived (55.1%); a first pass failed
       faults, record and the floorplan check
     - 51,801
     - +0.933 (sign-off)
     - 0
     - +0.265 (slow), +0.104 (fast, sign-off)
     - none
     - 0
     - 731,250 (cells)
     - r32_signoff.rst
   * - R33
     - e5c079a
     - first release run of release 1.4 from a clean clone: SIGNOFF PASS
       with the release bars (32 checks, faults 6 of 6) and every own
       check; not kept, since its layout carried four clock buffers that
       drove nothing
     - 51,801
     - +0.933 (sign-off)
     - 0
     - +0.265 (slow), +0.104 (fast, sign-off)
     - none
     - 0
     - R32's layout, byte for byte
     - r33_release_candidate.rst
   * - R34
     - e5c079a
     - the kit's density deck on R33's GDS: every block window passes
       every window rule; failures only in windows that overlap the notch
       and in the chip-wide minima
     - 51,801
     - n/a
     - n/a
     - n/a
     - none
     - window rules as in R27
     - R32's layout
     - r33_release_candidate.rst
   * - R36
     - 1055974
     - the layout built again from the tree stage with no clock buffer
       left driving nothing; ``make signoff SIGNOFF_FLAGS=--record``:
       SIGNOFF PASS (31 checks), every own check passes
     - 52,098
     - +1.029 (sign-off)
     - 0
     - +0.292 (slow), +0.102 (fast, sign-off)
     - none
     - 0
     - 734,358 (cells)
     - r36_signoff.rst
   * - R37
     - 3b1c899
     - release 1.4 from a clean clone, ``make signoff
       SIGNOFF_FLAGS=--release``: SIGNOFF PASS with the release
       bars (32 checks, lock, faults 6 of 6); every own check passes; GDS
       equal to R36's
     - 52,098
     - +1.029 (sign-off)
     - 0
     - +0.292 (slow), +0.102 (fast, sign-off)
     - none
     - 0
     - R36's layout, byte for byte
     - r37_release.rst
   * - R38
     - 3b1c899
     - the kit's density deck on release 1.4's GDS
     - 52,098
     - n/a
     - n/a
     - n/a
     - none
     - window rules as in R27
     - R36's layout
     - r37_release.rst
   * - R39
     - 3b1c899
     - the kit's extra DRC rules, once, on release 1.4's filled GDS
     - 52,098
     - n/a
     - n/a
     - n/a
     - none
     - 0 (862 rules, extra rules included)
     - R36's layout
     - r37_release.rst
   * - R40
     - 3b1c899
     - release 1.4's area and workload power measured against release 1.3
       (``make area-report``, ``make clock-tree-report``): the memory test
       is 0.0514 of the starting utilization, and the free core tree grew
       0.064 mW, not 0.121 mW
     - 52,098
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - R36's and R26's layouts
     - r40_memory_test_measurement.rst
   * - R41
     - 30a2e8f, 25e6d2f
     - release 1.5's first layouts to the GDS: (a) as release 1.4's flow,
       (b) repairs to 0.9 ns after the tree (hold and spread missed,
       dropped), (c) ECO to 0.9 ns and SRAM port leaves sized in place
     - 51,337 (a), 51,000 (c)
     - +0.538 (a), +0.910 (c)
     - 0
     - +0.086 (a), +0.080 (c), fast
     - none
     - 0
     - 691,635 (c, cells)
     - r41_release_1_5_layouts.rst
   * - R42
     - 254ee1c to e41cfdc
     - sign-off of (c) fails on one slew, the pass flag's fanout through
       the scan load and the fill timing; the lane's AND-OR read address,
       the ECO's slew room and hold repair on buffer-driven SRAM nets
       mend them (layouts d to f)
     - 51,023 (f)
     - +0.91 (sign-off, c), +1.067 (f)
     - 0
     - +0.063 (f, fast)
     - none
     - 0
     - 698,310 (f, cells)
     - r42_signoff_attempt.rst
   * - R43
     - e41cfdc (layout), c755b93
     - ``make signoff SIGNOFF_FLAGS=--record`` on layout (f): SIGNOFF
       PASS (31 checks); every own check passes after the lane
       assertion's form is mended
     - 51,023
     - +1.080 (sign-off)
     - 0
     - +0.240 (slow), +0.062 (fast, sign-off)
     - none
     - 0
     - 698,310 (cells)
     - r43_signoff.rst
   * - R44
     - 15b0a7c
     - release 1.5 from a clean clone, ``make signoff
       SIGNOFF_FLAGS=--release``: SIGNOFF PASS with the release bars (32
       checks, lock, faults 6 of 6); every own check passes; GDS equal to
       R43's
     - 51,023
     - +1.080 (sign-off)
     - 0
     - +0.240 (slow), +0.062 (fast, sign-off)
     - none
     - 0
     - R43's layout, byte for byte
     - r44_release.rst
   * - R45
     - 15b0a7c
     - the kit's density deck on release 1.5's GDS, its markers sorted by
       ``make check-density-windows``: none in a window wholly inside the L
     - 51,023
     - n/a
     - n/a
     - n/a
     - none
     - window rules as in R27
     - R43's layout
     - r44_release.rst
   * - R46
     - 15b0a7c
     - the kit's extra DRC rules, once, on release 1.5's filled GDS
     - 51,023
     - n/a
     - n/a
     - n/a
     - none
     - 0 (862 rules, extra rules included)
     - R43's layout
     - r44_release.rst
   * - R47
     - 8e7feef
     - R43's routed block timed with release 1.6's constraints (``make
       crossing-report``): 267 of 690 endpoints between the clocks under
       +0.10 ns at the fast corner against the 0.25 ns budget (worst
       -0.050 ns); the flow reads hold at most 0.022 ns above the sign-off
     - 51,023
     - +1.067 (flow)
     - 0
     - -0.050 (fast, budget)
     - none
     - n/a
     - R43's layout
     - r47_crossing_measurement.rst
   * - R48
     - 8e7feef to 4669749
     - release 1.6's layouts a to f with the 0.20 ns budget: hold repair
       finds no room at the lane banks' pins (a to d); the ECO sets delay
       cells by hand ahead of the last gate, repair before routing at
       0.125 ns (e, workload 5.741 mW); the clock tree without ``buf_16``
       below its root (f, workload 5.472 mW); the ECO's last check seen to
       fail on R43's routed block
     - 51,290 (f)
     - +0.959 (f, flow); +1.066 (e, sign-off)
     - 0
     - +0.126 (f, fast, flow); +0.117 (e, fast, sign-off)
     - none
     - 0 (e)
     - 698,192 (f, cells)
     - r48_release_1_6_layouts.rst
   * - R49
     - d6d834e
     - sign-off of release 1.6's layout (R48 f), ``make signoff
       SIGNOFF_FLAGS=--record``: SIGNOFF PASS (31 checks), every own check
       passes; every crossing +0.162 ns or more at the fast corner against
       the 0.20 ns budget, the flow at most 0.016 ns above the sign-off's
       hold; workload 5.472 mW, busy window 56.878 mW
     - 51,290
     - +1.070 (sign-off)
     - 0
     - +0.259 (slow), +0.121 (fast, sign-off, both modes)
     - none
     - 0
     - 698,192 (cells)
     - r49_signoff.rst
   * - R50
     - 18d1643
     - release 1.6 from a clean clone, ``make signoff
       SIGNOFF_FLAGS=--release``: SIGNOFF FAIL on ``faults`` alone, the
       planted fault ``stage_pin_register`` failing in its build (the ECO
       stage found no site for a hand-set delay cell on the faulted block);
       31 checks and every own check passed; GDS equal to R49's
     - 51,290
     - +1.070 (sign-off)
     - 0
     - +0.121 (fast, sign-off)
     - none
     - 0
     - R49's layout, byte for byte
     - r50_release_attempt.rst
   * - R51
     - 18d1643
     - ``make density`` on the GDS of R49 and R50: 41 markers, all over
       the notch or chip-wide minima; ``make check-density-windows`` 4
       passed
     - 51,290
     - n/a
     - n/a
     - n/a
     - none
     - density deck fails (41, left to the chip)
     - R49's layout
     - r50_release_attempt.rst
   * - R52
     - 18d1643
     - ``make drc-extra-rules`` on the same GDS: 862 rules, no marker
     - 51,290
     - n/a
     - n/a
     - n/a
     - none
     - 0 (862 rules, extra rules included)
     - R49's layout
     - r50_release_attempt.rst
   * - R53
     - eb2868e
     - release 1.6 from a clean clone, ``make signoff
       SIGNOFF_FLAGS=--release``: SIGNOFF PASS with the release bars (32
       checks, lock, faults 6 of 6); every own check passes; GDS equal to
       R49's
     - 51,290
     - +1.070 (sign-off)
     - 0
     - +0.259 (slow), +0.121 (fast, sign-off)
     - none
     - 0
     - R49's layout, byte for byte
     - r53_release.rst
   * - R54
     - b896327 (layout), 50fabde (report)
     - release 1.6's layout rebuilt and its SRAM ports measured (``make
       sram-port-report``): 881 timed input pins, 770 of the 1,242 delay
       cells on paths into SRAM pins; each port's clock offset derived per
       corner (``scripts/derive_sram_offsets.py``), port B capped by the
       write stage's setup, 731 delay cells expected
     - 51,290
     - +0.959 (flow)
     - 0
     - +0.126 (fast, flow)
     - none
     - n/a
     - R49's layout
     - r54_sram_port_measurement.rst
   * - R55
     - d5dbe14 to 23ff665
     - release 1.7's layouts a to f: SRAM ports on taps of the ungated
       tree; b and c failed the clock balance check (taps early on the
       routed wires), d the registers' spread (0.219 ns), e the sign-off's
       netlist reader (a tap and its net of one name); f closed
     - 51,570 (f)
     - +0.897 (flow, f)
     - 0
     - +0.147 (fast, flow, f)
     - none
     - 0 (f)
     - 696,209 (cells, f)
     - r55_release_1_7_layouts.rst
   * - R56
     - 23ff665
     - sign-off of release 1.7's layout (R55 f), ``make signoff
       SIGNOFF_FLAGS=--record``: SIGNOFF PASS (31 checks), every own check
       passes, the crossing report's and the view clock check's verdicts
       included; 454 delay cells, none set by hand, two ECO rounds; every
       crossing +0.249 ns or more at the fast corner (flow)
     - 51,570
     - +0.965 (sign-off)
     - 0
     - +0.366 (slow), +0.147 (fast, sign-off, both modes)
     - none
     - 0
     - 696,209 (cells)
     - r56_signoff.rst
   * - R57
     - 6b872e9
     - release 1.7 from a clean clone, ``make signoff
       SIGNOFF_FLAGS=--release``: SIGNOFF PASS with the release bars (32
       checks, lock, faults 6 of 6); every own check passes; GDS equal to
       R56's
     - 51,570
     - +0.965 (sign-off)
     - 0
     - +0.366 (slow), +0.147 (fast, sign-off)
     - none
     - 0
     - R56's layout, byte for byte
     - r57_release.rst
   * - R58
     - 23ff665
     - ``make density`` and ``make drc-extra-rules`` on release 1.7's GDS:
       the density deck's 41 markers all over the notch or chip-wide
       (``make check-density-windows`` 4 passed); 862 extra rules, no
       marker
     - 51,570
     - n/a
     - n/a
     - n/a
     - none
     - 0 (862 rules, extra rules included)
     - R56's layout
     - r58_density_and_extra_drc.rst
   * - R59
     - 4438f7d (layouts), 7be3cf0 (trace)
     - releases 1.6's and 1.7's layouts rebuilt and their hold repair
       traced before each stage's repair: every hold cell by kind, stage
       and end; the ECO's 901 ``buf_1`` in R56 padded ends that met the
       margin; R56's SRAM clocks by stage and its clock power by part
     - 51,290 / 51,570
     - n/a
     - n/a
     - n/a
     - none
     - n/a
     - R49's and R56's layouts
     - r59_hold_trace.rst
   * - R60
     - 764fbd9 to c7f79eb
     - release 1.8's trials and layouts a to g: the SRAM clock trunk (a
       failed on lane 0 bank 0's port A, b on lane 1 bank 0's), c and d
       signed off at +0.933 and +0.952 ns on the reset input's path, f
       stalled on a register behind the held reset tree; g closed
     - 50,429 (g)
     - +1.009 (flow, g)
     - 0
     - +0.126 (fast, flow, g)
     - none
     - 0 (g)
     - 689,047 (cells, g)
     - r60_release_1_8_layouts.rst
   * - R61
     - c7f79eb, views d0cce05, record a4ed890
     - sign-off of release 1.8's layout (R60 g), ``make signoff
       SIGNOFF_FLAGS=--record``: SIGNOFF PASS (31 checks), every own check
       passes; 949 hold cells, 53 in the ECO's hold rounds; every SRAM
       port within its plan's tolerance; workload 5.684 mW (aim 5.527 mW
       missed)
     - 50,429
     - +1.071 (sign-off)
     - 0
     - +0.282 (slow), +0.121 (fast, sign-off, both modes)
     - none
     - 0
     - 689,050 (cells)
     - r61_signoff.rst
   * - R62
     - a4ed890
     - release 1.8 from a clean clone, ``make signoff
       SIGNOFF_FLAGS=--release``: every check but ``faults`` passed (5 of
       6); the planted fault ``stage_pin_register`` lost its build to a
       slew share at the twiddle table's ``A_ADDR[7]`` in its own layout;
       GDS equal to R61's
     - 50,429
     - +1.071 (sign-off)
     - 0
     - +0.282 (slow), +0.121 (fast, sign-off)
     - none
     - 0
     - R61's layout, byte for byte
     - r62_release_attempt.rst
   * - R63
     - 4d2926e
     - release 1.8 from a clean clone, ``make signoff
       SIGNOFF_FLAGS=--release``: SIGNOFF PASS with the release bars (32
       checks, lock, faults 6 of 6); every own check passes; GDS equal to
       R61's
     - 50,429
     - +1.071 (sign-off)
     - 0
     - +0.282 (slow), +0.121 (fast, sign-off)
     - none
     - 0
     - R61's layout, byte for byte
     - r63_release.rst
   * - R64
     - c7f79eb (layout)
     - ``make density`` and ``make drc-extra-rules`` on release 1.8's GDS:
       the density deck's 40 markers all over the notch or chip-wide
       (``make check-density-windows`` 4 passed); 862 extra rules, no
       marker
     - 50,429
     - n/a
     - n/a
     - n/a
     - none
     - 0 (862 rules, extra rules included)
     - R61's layout
     - r64_density_and_extra_drc.rst
   * - R65
     - 516c0e5
     - release 1.8 from a clean clone after the router's hold repair
       option moved into the router hooks, ``make signoff
       SIGNOFF_FLAGS=--release``: SIGNOFF PASS with the release bars (32
       checks, lock, faults 6 of 6); every own check passes; GDS equal to
       R61's
     - 50,429
     - +1.071 (sign-off)
     - 0
     - +0.282 (slow), +0.121 (fast, sign-off)
     - none
     - 0
     - R61's layout, byte for byte
     - r65_release.rst
   * - R66
     - a036c40
     - release 1.9's layout (the RTL's three port mends), ``make signoff
       SIGNOFF_FLAGS=--record``: SIGNOFF PASS, every own check passes; the
       ECO pads a reset tree end at its own pin; the core tree deeper than
       R61's and the workload 6.007 mW
     - 51,962
     - +1.438 (sign-off)
     - 0
     - +0.267 (slow), +0.120 (fast, sign-off)
     - none
     - 0
     - R66
     - r66_signoff.rst
   * - R67
     - 04d39ad
     - release 1.9's first release run, ``make signoff
       SIGNOFF_FLAGS=--release``: the planted fault ``stage_pin_register``
       lost its build at the ECO stage's SRAM clock check (lane 1 bank 0's
       port A 5 ps late); every own check passed; GDS equal to R66's
     - 51,962
     - +1.438 (sign-off)
     - 0
     - +0.267 (slow), +0.120 (fast, sign-off)
     - none
     - 0
     - R66's layout, byte for byte
     - r67_release_attempt.rst
   * - R68
     - 840b8ab
     - release 1.9 from a clean clone, ``make signoff
       SIGNOFF_FLAGS=--release``: SIGNOFF PASS with the release bars (32
       checks, lock, faults 6 of 6); every own check passes; GDS equal to
       R66's
     - 51,962
     - +1.438 (sign-off)
     - 0
     - +0.267 (slow), +0.120 (fast, sign-off)
     - none
     - 0
     - R66's layout, byte for byte
     - r68_release.rst
   * - R69
     - a036c40 (layout)
     - ``make density`` and ``make drc-extra-rules`` on release 1.9's GDS:
       the density deck's 41 markers all over the notch or chip-wide
       (``make check-density-windows`` 4 passed); 862 extra rules, no
       marker
     - 51,962
     - n/a
     - n/a
     - n/a
     - none
     - 0 (862 rules, extra rules included)
     - R66's layout
     - r69_density_and_extra_drc.rst
   * - R70
     - 16388d1
     - release 1.10's layout (the loader reading in every cycle of a load),
       ``make signoff SIGNOFF_FLAGS=--record``: SIGNOFF PASS, every own
       check passes; layouts a to f stopped at the ECO stage's clock checks
       until the SRAM clock trunk and the balance chain were changed
     - 51,145
     - +0.955 (sign-off)
     - 0
     - +0.301 (slow), +0.119 (fast, sign-off)
     - none
     - 0
     - R70
     - r70_signoff.rst
   * - R71
     - a5148d6
     - release 1.10 from a clean clone, ``make signoff
       SIGNOFF_FLAGS=--release``: SIGNOFF PASS with the release bars (32
       checks, lock, faults 6 of 6); every own check passes; GDS equal to
       R70's
     - 51,145
     - +0.955 (sign-off)
     - 0
     - +0.301 (slow), +0.119 (fast, sign-off)
     - none
     - 0
     - R70's layout, byte for byte
     - r71_release.rst
   * - R72
     - 16388d1 (layout)
     - ``make density`` and ``make drc-extra-rules`` on release 1.10's GDS:
       the density deck's 41 markers all over the notch or chip-wide
       (``make check-density-windows`` 4 passed); 862 extra rules, no
       marker
     - 51,145
     - n/a
     - n/a
     - n/a
     - none
     - 0 (862 rules, extra rules included)
     - R70's layout
     - r72_density_and_extra_drc.rst
   * - R73
     - 4f969d1
     - the sticky status bits cleared one at a time in ``tags`` and
       ``cut_window``, ``make signoff SIGNOFF_FLAGS=--record``: SIGNOFF
       PASS, every own check passes; GDS equal to R70's
     - 51,145
     - +0.955 (sign-off)
     - 0
     - +0.301 (slow), +0.119 (fast, sign-off)
     - none
     - 0
     - R70's layout, byte for byte
     - r73_signoff.rst
   * - R74
     - 5115ab2
     - release 1.11 from a clean clone, ``make signoff
       SIGNOFF_FLAGS=--release``: SIGNOFF PASS with the release bars (32
       checks, lock, faults 6 of 6); every own check passes; GDS equal to
       R70's
     - 51,145
     - +0.955 (sign-off)
     - 0
     - +0.301 (slow), +0.119 (fast, sign-off)
     - none
     - 0
     - R70's layout, byte for byte
     - r74_release.rst
