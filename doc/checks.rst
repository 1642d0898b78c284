Own checks
==========

Sign-off judges timing, electrical rules and the layout, but three targets of
the specification are about the structure of the design and need checks of
our own: the balance of the pipeline stages in the butterfly lanes and the
combiner, the fanout of the flops in the sequencer, the twiddle distribution
and the re-indexer together with the record of cloned registers, and the
butterfly lane latency. Each check reads what the flow has already built.
It prints one line per item, a table and a closing line
``N passed, M failed``, and exits non-zero when anything fails or when an
input is missing or cannot be read.

Running the checks
------------------

The top Makefile includes ``scripts/checks.mk``, which gives four checks
and one report.

=================  ============================  ====================================
Target             Script                        Output in ``build/checks/``
=================  ============================  ====================================
``check-stages``   ``stage_timing.tcl``,         ``stages.txt``, timing in ``stages/``
                   ``check_stage_balance.py``
``check-fanout``   ``check_fanout.py``           ``fanout.txt``
``check-latency``  ``check_lane_latency.py``     ``latency.txt``
``clone-record``   ``write_clone_record.py``     ``blowhole_dem_clones.csv``,
                                                 ``clones.txt``
``issue-report``   ``report_issue_logic.py``     ``issue_logic.txt``,
                                                 ``issue_logic.png``
=================  ============================  ====================================

``issue-report`` is a measurement for the run records, not a check: where
the sequencer's issue registers sit, the cells between them and the banks'
A pins, and the routed length of the issue nets, split by the banks that
each net leads to, with a picture of the block that marks them. It stops
with an error on a design that it cannot read, a register pattern that
matches nothing or a routed DEF with an unrouted issue net.

Two more checks of the project's own run in the flow. The GDS step runs
``flow/check_gds_dates.py`` on the GDS it has just written and keeps it only
when no library or structure header carries a date, so that the checksum
of the GDS names the layout. ``make equiv-handoff`` proves the routed
netlist after the ECO stage, the one that is handed off, equal to the RTL
with the equivalence tool (tools/README.rst), scan enable held low, and
``make signoff`` runs it with the other checks.

Two more targets serve the clock gates of release 1.2. ``make
gate-activity`` runs tests/gates/gate_activity_tb.sv on the RTL in the
simulator (tools/README.rst). The bench drives the block at its ports with
three 128-point windows at one beat in 49 cycles and counts the rising
edges of all 25 gated clocks by hierarchical reference. It fails when a
gate that the plan shuts during a load passes an edge from the fifth cycle
of a load to the cycle before its end, when the FIFO's two gates open more
often than once or twice per beat, when the pass, lane and back-end gates
stay shut through the passes and sweeps, and when the AXI4-Lite
configuration gate opens on a read or a coefficient write, or the
coefficient gate on a write below 0x40. Since release 1.5 it also holds
the six gates of the SRAMs' read registers to release 1.4's edge counts in
every phase of the workload, counts their edges during a memory test
against the march's reads, and fails when a compare flag rises or a
compare gate's output leaves 0 through the workload (doc/verification.rst).
It runs in CI. ``make
power-report`` measures the workload's power on the routed block by group,
unit and phase (scripts/power_report.py, with the sign-off command's power
check on the whole run and on windows of it), and fails on a missing or
unreadable report or groups that do not add up to the run's figure. Its
clock network is found by walking each run's netlist from ``clk`` and
``s_axil_aclk`` through buffers, inverters and clock gates, whatever the
cells are named. It fails when a clock port is missing, when a clock net
reaches a pin that is neither a clock pin nor the input of a repeater or
clock gate, or when the power table lacks a cell of the walk.

Release 1.3 adds three. The ECO stage's clock report
(``report_clock_branches`` in ``flow/report_clocks.tcl``) stops the flow
when the core registers' clock arrivals spread over more than 0.20 ns at
the slow corner, when an SRAM clock pin lies outside the registers' window
at any corner, or when a clock gate's enable misses setup at the slow
corner; with its bound set to 0.10 ns it stopped on a layout that spreads
over 0.139 ns (runs/r25_clock_balance.rst). ``make check-supply-config``
generates the sign-off's busy window and feed points again from the phase
log and the power grid's DEF (``scripts/write_supply_config.py``) and fails
when ``signoff/blowhole_dem_supply.toml`` differs; it runs in CI, and the
sign-off plants a stale window as the fault ``supply_window_stale``. ``make
fill-timing`` times the filled block beside the block without fill in both
modes at both corners and fails on any setup, hold, slew or capacitance
miss with the fill as extracted or taken as grounded metal, since the
sign-off's own extraction leaves the fill out. ``make signoff`` runs both
of the last two with the other checks. Release 1.5 adds ``make
check-density-windows``, which stands in for the kit's density deck (``make
density``) because the deck cannot judge a block with a notch. The deck
steps 800 um windows by 400 um over the block's bounding box and counts the
notch, which holds none of the block's shapes, as empty window area, and it
takes its chip-wide minima over the bounding box too. On the release GDS
the deck fails with 41 markers (R45, runs/r44_release.rst, and the same 41
on release 1.6's GDS, R51, runs/r50_release_attempt.rst, and on release
1.7's, R58, runs/r58_density_and_extra_drc.rst). Of these, 32
lie in six of the nine windows that overlap the notch (AFil.g2, M1Fil.h,
M4Fil.h and M5Fil.h in five each, M2Fil.h and M3Fil.h in six), and nine are
the chip-wide minima AFil.g, GFil.g, M1.j to M5.j, TM1.c and TM2.c. Both
kinds are the chip's to meet (doc/integration.rst, Metal fill and density).
The check reads the deck's markers, counts the minima and the windows over
the notch, and fails on any marker in a window wholly inside the L and on
any marker of the deck's other rules. On the release GDS it found no marker
in the nine block windows and none from the other rules (4 passed, 0
failed, R45, R51 and R58). Until then the marker files were read by hand.

Release 1.6 adds two checks and two reports. The ECO stage ends with a round that only measures,
on its own extraction with the fill's share of the slew and capacitance
limits in hand, and fails on hold under its margin (0.125 ns), negative
setup, or any slew or capacitance miss; it failed on R43's routed block
with no repair round allowed (R48). The scan stage fails unless the clock
named in ``scan_fixed_chains`` has exactly one chain, which then takes the
fixed index. ``make crossing-report`` times every endpoint between the
clocks on the ECO stage's block in both modes at the slow, typical and fast
corners with the budget, groups them by kind, counts the delay cells on
their worst hold paths and prices those behind the AXI4-Lite registers per
transition (``flow/report_crossings.tcl``); it fails on a crossing with no
timed path at a corner, and on a power report that does not cover the
cells it prices. ``make hold-difference`` compares the flow's hold at each
endpoint with the sign-off's (``scripts/compare_hold.py``, reading the
sign-off's timing tables) and fails on a line of a table that it cannot
read, a missing corner, a sign-off endpoint that the flow does not time,
or a corner with nothing to compare. The hold difference reports figures
and judges no limit.

Release 1.7 adds three checks and changes two (runs/r56_signoff.rst has
the runs on bad inputs). The crossing report gives a
verdict: it fails unless every crossing keeps the aim of +0.10 ns of hold at
both corners and positive setup, in both modes, and ``make signoff`` runs it
as one of its own checks. ``make check-view-clocks``
(``scripts/check_view_clocks.py``) compares each Liberty view's
``min_clock_tree_path`` and ``max_clock_tree_path`` of both clock pins, for
a rising edge at the input slew that the integration notes name, with the
notes' table "Clock tree paths in the views", within 0.5 ps, and fails on a
difference, a view with no row, a row with no view or anything it cannot
read; ``make signoff`` runs it too. The views step itself stops when its own
count of the clock tree paths over every sink differs from the timing
model's by more than a picosecond, before it puts the registers' figures in
place of the model's. ``make sram-offsets`` (in CI) derives the SRAM clock
schedule again from R54's tables and fails when it differs from
``flow/sram_clock_schedule.tcl``. The clock balance check after the ECO
stage (``report_clock_branches``) now holds each SRAM port's clock and BIST
clock pins to their planned arrival, ahead of the core registers' mean by
the schedule's offset, within the schedule's tolerance for coming late
(0.06, 0.09 and 0.15 ns at the fast, typical and slow corners) and the
port's own tolerance for coming early, and to the slew cap at the slow and
fast corners, in place of the registers' window; the registers keep their
spread, the two clocks' means and the enables.

Release 1.8 changes three and adds two reports (runs/r59_hold_trace.rst
and runs/r61_signoff.rst). ``make sram-offsets`` derives the schedule with
each port's common point as its tap gives it: the clock root's net for a
port on the SRAM clock trunk, whose arrival at each corner it reads from
the SRAM port report's clock table (``clock root net``) and fails without,
and the tap's net for a port on a core net. ``make power-report`` finds the
clock network by walking each run's netlist from ``clk`` and
``s_axil_aclk`` through buffers, inverters and clock gates, whatever the
cells are named, and fails on a missing clock port or a walked cell that
the power table lacks. ``make clock-tree-report`` gives the clock power by
part (the core tree by level, the trunk, the port A and port B taps, the
balance chain and the free tree) and fails on a missing clock port or a
clock cell without power. ``flow/report_hold_trace.tcl`` writes every
endpoint's hold under 0.30 ns with its clock arrivals, common path credit
and data path at the state a stage's hold repair starts from, and
``scripts/hold_trace.py`` puts every hold cell of a build in a group by
kind, stage and end and compares builds; it fails on a missing table or a
line that it cannot read.

Release 1.9 changes no check. Its three mends are checked by testbench
runs that fail on release 1.8's RTL (doc/verification.rst).

Release 1.10 adds ``make loader-sweep`` (in CI), which runs the testbench
on 476 images written into the build folder, early tags at every window
length and windows cut short near their end at every size, in both
``INTERP_TAPS`` builds (doc/verification.rst, Loader sweep). It fails on
an image that fails, is missing, crashes or runs past its time. Three
assertions come with the loader's read rule: the loader reads whenever it
is loading or idle and the FIFO holds a word, a FIFO word arrives outside
a load only in the three cycles after a whole window's end, and at most
three words are read ahead.

``make status-mutants`` (in CI) runs 20 copies of the RTL, each with one
sticky bit of ``STATUS`` cleared by another bit of the write, and the
unchanged RTL through the eleven runs (doc/verification.rst, Status clear
mutants). It fails when a mutant passes every run, when the unchanged RTL
fails one, or when a run ends without the bench's verdict.

They read the placed DEF once the layout has written one (``PLACED_DEF``),
and the synthesized netlist before that. The first line of each report says
which design it read. None of them builds anything, so run synthesis or the
layout first. The checks read the same views as the layout and sign-off: the
flow platform's technology LEF, cell LEF and slow cell Liberty, and the kit's
SRAM views. The Python scripts share ``scripts/netlist_graph.py``, which
reads the standard cells from the slow Liberty, the SRAMs from their LEF, and
a structural Verilog netlist or a DEF into one graph. A statement that it
does not understand stops the check rather than being skipped.

Stage balance
-------------

Every register-to-register stage in ``u_lane0``, ``u_lane1`` and
``u_combiner`` must have its worst path between 65% and 100% of the 10 ns
period, SRAM ports included. A stage passes when its longest path is at least
6.5 ns and its setup slack is not negative, which puts the upper bound at the
period less the 0.3 ns setup uncertainty and the capture setup time.

``stage_timing.tcl`` runs in OpenROAD at the slow corner (1.08 V, 125 C) with
``constraints/func.sdc``. A routed DEF is timed on the slow-corner SPEF that
the flow writes beside it, with the clock trees propagated, and each path
starts at the clock's arrival at its launching register. On a placed DEF the
wires are estimated from the placement with the platform's layer resistance
and capacitance. The synthesized netlist is timed without wires.
``STAGE_SCOPES`` limits a run to some of the instances, and the others are
reported as not checked. For every data pin of the staged
registers and SRAMs it takes the worst path that starts at a register or an
SRAM. Paths from ports start no stage (the core reset reaches most registers
this way) and are left to sign-off. The path delay is the data arrival less
the launching edge and the clock latency at the launching register.

Below each stage that ends at SRAM pins the report also gives the worst
path to each SRAM, as a line without a verdict, so that the issue stage of a
lane can be read bank by bank.

A stage is the set of registers that load on the same clock edge, with the
data, valid and control flops together. ``scripts/stage_groups.json`` lists
them by the register names of the RTL, relative to the instance. Only ``*``
and ``?`` are wildcards, so a single bit can be named as written
(``sweep_bank_q[0]``), and ``fields[2]`` names every bit of that array entry.
SRAM pins are named as ``u_bank0.u_macro/B_DIN[3]``. The check fails when a
pattern matches no register of the RTL file or of the design, when a register
or a timed SRAM pin falls into no stage or into two, or when a stage has no
timed endpoint. Registers that no register path reaches (the constant low
bits of the Booth rows, for example) are listed and not measured.

The lane's stages follow the edge on which they load, counted from the edge
at which the banks latch a butterfly's read:

=========  =====  ==================================================================
Stage      Edge   Endpoints
=========  =====  ==================================================================
I          0      bank A-port pins, issue control, ``sweep_bank_q[0]``, the capture
                  gate's read flag (``read_issued_q``)
R          1      read capture, capture control, ``sweep_bank_q[1]``, lane twiddle
                  register, the sweep output gate's flag (``captured_q``)
B          2      sum and carry vectors of the B/W cut, upper result, product control,
                  sweep output register (``sweep_data``)
W          3      bank B-port pins, saturation flag
=========  =====  ==================================================================

Stage I starts at the sequencer's and the re-indexer's registers, which lie
outside the staged instances, so only its endpoints in the lane are listed.

The combiner's stages are ``products``, ``sums``, one ``divide`` stage per
division step, ``multiply`` and ``output``. When the RTL moves a cut, the
group file has to follow it.

The banks' input pins have no registers of their own. A register put back
at a bank's pins would need a stage of its own in the group file, and that
stage would carry little more than a wire and the hold buffers, far below
the floor.

The memory test's collars drive the SRAMs' BIST pins from registers, over a
wire and hold buffers, so those paths are such stages. They are test paths,
not stages of the lanes or the combiner, and the group file lists them as a
test group (``test_groups``): the eight macros and their ``A_BIST_*`` and
``B_BIST_*`` pins. ``stage_timing.tcl`` times those macros as well
(``STAGE_TEST_MACROS``), the lanes' SRAM pin patterns leave those pins
out, and the check prints the group's paths with their share of the period
and no floor, macro by macro. The group fails only on negative slack, or
when a listed macro has no timed test pin.

Since release 1.5 the collars compare the function's own read registers,
so paths from those registers through the AND gates into the compare end
at the collars' fail flags and the sequencer's failure record. Those are
test paths too, and the group lists their registers (``registers``:
``u_collar_*.failed*``, ``u_mbist.failed*``, ``u_mbist.first_sram*`` and
``u_mbist.first_word*``). ``stage_timing.tcl`` times them as well
(``STAGE_TEST_REGISTERS``), and the check prints their worst paths beside
the BIST pins' and fails when a pattern matches no timed register.

Fanout and the clone record
---------------------------

No flop in ``u_sequencer``, ``u_twiddle`` or ``u_reindex`` may drive more than
24 loads. A load is an input pin of a cell, an SRAM or an output port that
the flop's outputs reach through buffers, inverters and delay cells, so a
buffer tree does not hide a large fanout. Cells without outputs (antenna
diodes) are not loads. The check is meant for the placed DEF after repair.
It prints each unit with its count of flops over the limit and a table of the
worst flops, with their loads and the loads on their own net.

The clone record lists every register that holds a copy of another one, with
its loads and, on a placed design, its position. It covers copies written in
the RTL (each arm's copy of the bank read address), copies made by synthesis
and registers added in layout. We find copies by their function rather than
their names. Flops start in one class per clock source and are split by
random simulation until no class splits, and then the SMT solver (``z3``)
must prove, for every member, that its data and asynchronous inputs equal the
first member's for all values of the ports and of the other classes. Members
that it cannot prove are split off and the search repeats. Members of a
class that remains keep equal values once a reset or a load has made them
equal. Flops whose data input is tied are not compared.

The CSV has the columns ``group``, ``register``, ``cell``, ``origin``,
``loads``, ``x_um`` and ``y_um``. The origin is ``RTL``, ``synthesis`` for a
synthesis copy (named ``_copyN``), or ``layout`` for a register that the
synthesized netlist does not have. A copy without loads fails, and so does
each pattern of ``CLONE_EXPECT`` (the re-indexer's ``reversed1`` and
``sweep_bank1``, and the sequencer's four ``pass_valid`` flags, one for each
bank) that matches no register in the record.

Lane latency
------------

The latency from address issue to result write must be fixed, at most 8
cycles, and equal to ``LANE_LATENCY`` in the sequencer
(``LANE_SEQUENCER``), on which its drain and its read-after-write assertion
rest. For each lane, the address issue registers are the flops that drive the
read pins of its banks (A_ADDR, A_MEN, A_REN) through logic. The issue logic
drives these pins directly, so the issue registers are the sequencer's and
the re-indexer's, and a register of the lane among them, which means a
register at the read pins, fails the lane. From the issue registers the check
walks the netlist forward through logic, through the lane's registers and
through the bank read (an A-port input reaches A_DOUT one clock later), until
it reaches the write data and write address pins (B_DIN, B_ADDR) of the same
banks. A pin reached after c register stages takes the result of a butterfly
issued in cycle t at the end of cycle t + c, so c is the latency. Every one
of these pins must be reached, and every path must count the same c. Paths
into registers outside the lane (the sweep data to the estimators) are not
followed, and a path that comes back to an issue register is dropped.

The count is structural: a register with an enable still counts as one
stage. The lane's pipeline has no enables and runs on the lane's gated clock,
which is open through the passes. A decode that selected both the read and
the write pins would show up as a second count of 0, which is why the read
pins take the pass flags and not the sequencer's state.

Seen to fail
------------

Each check was run on a bad input to see that it fails. The patches
and the script in tests/faults are kept for this, and the sign-off command plants
them as faults of the project (``[[fault]]`` in signoff/blowhole_dem_common.toml),
each in a copy of the project and its build, where the check must pass
before the fault and fail after it:

====================  ====================================================  ===============================
Fault                 Build and check                                       When
====================  ====================================================  ===============================
fanout_raised         ``tests/faults/raise_fanout.py`` moves the loads of   every whole run
                      other sequencer flops onto one in the routed DEF;
                      ``make check-fanout`` fails with over 24 loads
lane_extra_register   the patch, synthesis; ``make check-latency`` on the   every whole run
                      synthesized netlist finds the depths 3 and 4
gate_enable_high      the patch ties the re-indexer's sweep gate open;      every whole run
                      ``make gate-activity`` fails on
                      ``u_reindex.u_gate_sweep``
mbist_compare_masked  the patch masks every collar's compare; the           every whole run
                      testbench's ``mbist`` run fails (``MBIST_CTRL``
                      0x1 where 0x5 is expected)
supply_window_stale   the patch moves the committed busy window;            every whole run
                      ``make check-supply-config`` fails on it
stage_pin_register    the patch, the layout to the ECO stage;               release runs only, since it
                      ``make check-stages`` on every staged unit of the     builds the whole layout
                      routed block fails the lanes' new ``write`` stages
                      at 19.8% and 20.6%
====================  ====================================================  ===============================

The stage fault is judged on the routed block after the ECO stage, on its
extracted wires, where every stage of the clean layout passes. Its 86
registers leave the routed clock trees 0.115 ns apart, past the flow's
0.10 ns bound, which stopped the faulted layout at the detailed route once
its scan stitching had been mended (runs/r14_release_attempt.rst), so the
patch also widens that bound in its copy. In the release run R15 the
sign-off command's ``faults`` check built it and saw it caught (``u_lane1
write``, runs/r15_release.rst). Before the issue logic was held by a region (R08 and earlier) lane 0's issue stage
failed on the clean layout too, and the fault was judged on lane 1 and the
combiner after the clock tree. The results below are from the first runs by
hand, each on a scratch copy of the repository.

.. list-table::
   :header-rows: 1
   :widths: 14 38 48

   * - Check
     - Bad input
     - Result
   * - Stage balance
     - group file with a pattern ``product_spare_q`` added to lane stage B
     - ``FAIL dem_lane stage B: pattern product_spare_q matches no register of
       rtl/dem_lane.sv``, and the coverage item of each lane fails (13 passed,
       13 failed)
   * - Fanout
     - limit of 2 instead of 24
     - every unit fails (0 passed, 3 failed)
   * - Lane latency
     - tests/faults/lane_extra_register.patch (a register in front of bank 0's
       write data in each lane), placed
     - ``stages on the paths [3, 4], not fixed:
       u_lane0.u_bank0.u_macro/B_DIN[0] [4]`` for both lanes (0 passed, 2
       failed)
   * - Lane latency
     - RTL with a register at bank 0's read address in each lane, synthesized
     - ``10 registers of the lane drive its read pins`` for both lanes (0
       passed, 2 failed)
   * - Stage balance
     - tests/faults/stage_pin_register.patch (registers in front of all of bank
       0's write pins, with a stage ``write`` for them in the group file),
       synthesized
     - ``FAIL u_lane0 write: 44 endpoints, worst path 0.30 ns (3.0%) ... below
       65%``, and the same for lane 1. The lane-latency check fails on it too
       (``[3, 4]``)
   * - Clone record
     - an expected copy ``u_sequencer.state`` that is no copy
     - ``FAIL expected copy u_sequencer.state[*: not in the record``
   * - All four
     - a netlist with an ``always`` block in place of one line
     - ``cannot read the design`` from the Python scripts, a read error from
       the timing script; every target fails
   * - All four
     - a netlist that does not exist
     - every target fails before any item is judged
   * - GDS dates
     - R08's GDS, written with dates
     - ``gds dates: FAIL, 415 of 415 library and structure headers carry
       dates``
   * - GDS dates
     - a GDS cut off after 1,000 bytes
     - ``gds dates: FAIL, unreadable record at byte 970``
   * - Equivalence
     - R08's hand-off netlist with one ``sg13g2_nand2_1`` in the combiner
       turned into ``sg13g2_nor2_1``, run in a copy of the proof's folder
     - exit 2, ``Verdict: INCONCLUSIVE (exit 2): no-proof no relation between
       the registers was found``; only exit 0 passes, so the target fails
   * - Issue report
     - a DEF cut off in its COMPONENTS section
     - ``issue logic: cannot read the design: ... section COMPONENTS has no
       END``
   * - Gate activity
     - the AXI4-Lite configuration gate's address decode stuck at 1 (the
       sign-off's mutant 20, proved equivalent at the ports)
     - ``FAIL u_axil.u_gate_config: 1 edges during a coefficient write,
       expected 0`` (49 passed, 1 failed)
   * - Gate activity
     - the FIFO's access gate held open
     - ``FAIL u_fifo.u_gate_access: 17561 edges during the loads, expected at
       most 768``
   * - Power report
     - instances.tsv cut off inside a line
     - ``line 60926: 4 fields where the header has 6`` (exit 1)
   * - Stage balance
     - the memory test group naming a macro that does not exist
     - ``FAIL memory test: no timed test pin on u_lane9.u_bank0.u_macro`` (21
       passed, 1 failed)
   * - Floorplan
     - the release 1.4 layout before the utilization waiver was set
     - ``FAIL utilization: scan netlist 0.551 of 1178743 um2 (target 0.52 +-
       0.02)`` (R32's first pass)
   * - Stage balance
     - the memory test group's register pattern misspelled
       (``u_collar_*.faild*``)
     - ``FAIL memory test: no timed register matches u_collar_*.faild*`` (21
       passed, 1 failed)
   * - Compare gates
     - a bound of 15 um, centre to centre, on release 1.5's first placement
     - the detailed stage stopped: ``62 compare gates lie more than 15.0 um
       from their read registers`` (R41)
   * - Register watch
     - RTL whose lane output gate also opens on a test read of bank 0, with the
       register list from synthesis
     - at 306210.0 ns ``u_lane0.sweep_data`` and ``u_lane1.sweep_data``
       changed, then ``FAIL registers: 2 of 253 function registers (2940 bits)
       changed during the test, expected none`` (19 passed, 1 failed)
   * - Gate activity
     - the same RTL
     - ``FAIL u_lane0.u_gate_output: 18424 edges during a memory test, expected
       0``
   * - Density windows
     - R45's density markers with six window markers moved to the window (1600,
       0) to (2400, 800)
     - ``FAIL windows wholly inside the L: 6 markers: AFil.g2 at (1600.00,
       0.00) to (2400.00, 800.00); ...`` (0 passed, 1 failed)
   * - Lane assertion
     - RTL that raises lane 0's sweep read during a pass
     - ``ERROR: rtl/dem_lane.sv:154: a sweep read during a pass``, exit 1
       (``make mbist-test MBIST_TESTS=registers``)
   * - ECO last check
     - R43's routed block with release 1.6's constraints and no repair round
       (``eco_rounds`` 0 in a scratch copy of the settings), R48
     - ``Error: eco.tcl, 250 the ECO stage ends with hold -0.050 ns under the
       margin of 0.125 ns``; the stage fails and writes no database
   * - Scan fixed index
     - the AXI4-Lite chain's fixed index given to ``clk`` in a scratch copy of
       the settings (``scan_fixed_chains {clk 6}``)
     - ``Error: place.tcl, 573 the clock clk must have exactly one scan chain,
       for its fixed index 6``; the global placement stage fails
   * - Hold difference
     - R49's sign-off timing tables with the fast corner's table of the
       function mode cut off after 300,000 bytes
     - ``.../func/fast_1p32V_m40C/sta.tsv: no hold slack``, exit 1
   * - Crossing report
     - the routed block of release 1.7 (layout e of R55) timed with the
       constraints' hold uncertainty between the clocks at 0.45 ns instead
       of 0.25 ns, in a scratch copy
     - ``FAIL: 119 crossings under the hold aim of 0.10 ns or missing
       setup``, then ``Error: report_crossings.tcl, 354 119 crossings miss
       the hold aim of 0.10 ns or setup``
   * - View clock paths
     - R56's views as the timing model wrote them, before the views step put
       the registers' figures in (``build/views/work/*.lib.model``)
     - ``clk`` fails in both modes at both corners (``view min`` 0.7134
       against the notes' 2.2467 ns at the slow corner), ``4 passed, 4
       failed``, exit 1
   * - SRAM offsets
     - R54's tables with the core registers' mean at the fast corner raised
       from 0.9064 to 0.9264 ns, in a scratch copy
     - the derived schedule differs on every port, ``sram-offsets:
       flow/sram_clock_schedule.tcl is not what /tmp/bad54 gives``, exit 2
   * - SRAM clock schedule
     - release 1.7's third layout (R55, layout c), whose taps came out
       early on the routed wires by more than that schedule's tolerance
     - ``Error: eco.tcl, 304 the ECO stage ends with clock branches after
       8_eco: u_fifo.u_sram.u_macro/A_BIST_CLK at 0.818 ns is -0.218 ns from
       its planned arrival 1.036 ns at slow (tolerance +0.100/-0.200 ns);
       ...``; the stage fails

   * - SRAM offsets
     - R54's clock table without the clock root net's rows, in a scratch
       copy
     - ``clocks.csv gives no arrival of the clock root net at the fast
       corner``, exit 2
   * - SRAM offsets
     - R54's tables with the clock root net's arrival at the fast corner
       raised from 0.0828 to 0.3828 ns
     - the derived schedule differs, ``sram-offsets:
       flow/sram_clock_schedule.tcl is not what /tmp/bad54 gives``, exit 2
   * - Power report
     - a run folder whose netlist names the clock port otherwise
     - ``no clock input port clk``, exit 1
   * - Clock tree report
     - a copy of the routed DEF with the ``clk`` pin renamed
     - ``the layout has no clock input port clk``, exit 1
   * - Hold trace
     - a stage DEF with a foreign line among its components; a trace folder
       without the tree stage's table
     - ``6_cts.def:357: unparsed component line``, exit 1; ``missing input
       .../6_cts_prerepair_hold_trace.csv``, exit 1
   * - Loader sweep
     - release 1.9's RTL, whose loader stopped reading after a window's
       N-1 reads
     - 454 of 476 images pass; in each build 11 fail, first on ``STATUS``
       read 0x1801 where 0x801 is expected
   * - Loader read assertion
     - release 1.10's RTL with release 1.9's read rule, on the window of
       255 samples followed by three lone tags
     - ``ERROR: .../dem_sequencer.sv:607: loader not reading a word in the
       FIFO``, exit 1
   * - Late FIFO word assertion
     - release 1.10's RTL with the loader reading in every state, on the
       ``context`` and ``tag_spacing`` runs
     - ``ERROR: .../dem_sequencer.sv:604: FIFO word arrived outside a
       load``, exit 1
   * - Read-ahead bound assertion
     - release 1.10's RTL with every read of a load marked ahead
     - ``ERROR: .../dem_fifo.sv:153: more than three words read ahead``,
       exit 1
   * - Status clear mutants
     - the cases of release 1.10 (aa5d1fa); a time-out of one second; register
       names that the change does not find
     - ``c2by0: survived every run`` (8 of 20 survive), ``status mutants: 12
       of 20 caught``; every run ``undecided: ... (time-out)``; ``c0by1: the
       change was not made on exactly one line``; exit 2 each

What is not checked
-------------------

The stage check times the slow corner only, and on a placed design with
wires from the placement estimate, and it takes every launch on a rising edge,
which is true of every register in the lanes and the combiner. It reads one
path per endpoint, the one with the least slack, so a longer path with more
slack into the same pin is not seen. The clone record does not merge
registers whose clocks come from different clock-gate cells, even when the
gates share an enable.

The density check sees only the windows that the deck reports as failing,
so it gives no margin for the block's windows. R27 measured those on
release 1.3's layout (runs/r27_density.rst), and they were not measured
again for release 1.5.
