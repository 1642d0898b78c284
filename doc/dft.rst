Blowhole-DEM scan and reset simulation
======================================

Blowhole-DEM has full scan. Every flop of the block becomes a mux-D scan
flop (``sg13g2_sdfrbpq``), and the flops are stitched into eight chains
between ``scan_in[7:0]`` and ``scan_out[7:0]``. In shift mode ``scan_en`` is
high, both clock ports carry the same 25 MHz clock with rising edges aligned,
and every clock gate is held open through its test enable, which is
``scan_en`` as well. The RTL has no scan logic of its own: it declares the
scan ports and ties ``scan_out`` low, and the layout flow builds the chains.

Since release 1.4 the SRAMs have a built-in memory test beside scan. Scan
reaches the logic up to the SRAMs' pins, and the memory test reaches the
arrays through the macros' BIST ports, as described below.

This page describes how the chains are built and the two simulations that
the sign-off command does not make: the scan shift simulation through every
chain, and the four-state simulation in which no control output may be
unknown after reset.

Chains
------

The flop swap and the stitching are odb scripts in flow/scan.tcl. After the
floorplan, each flop is replaced by its scan twin on the same nets, with SCE
on ``scan_en`` and, until the chains exist, SCD on its own Q. After the first
global placement, the flops are grouped by the clock port that their clock pin
traces back to through buffers and clock gates. Each domain gets one chain,
and every further chain goes to the domain whose chains are longest at that
point, so no chain crosses a domain. A domain's flops are then cut into
stripes of equal count along x, one stripe a chain, and each stripe is walked
up its left half and down its right half. A chain therefore starts and ends
near the south edge, where the scan pins are. The chains are numbered from
west to east, except the AXI4-Lite chain, which takes the fixed index 6
(``scan_fixed_chains`` in flow/settings.tcl). The stage stops with an error
when ``s_axil_aclk`` has more or fewer than one chain, or when its chain
ends up at another index. Finally ``scan_en`` gets a buffer tree built by
location.

The stitching writes the chain list (build/layout/scan_chains.txt). It has one
header line per chain, ``chain INDEX SCAN_IN SCAN_OUT CLOCK LENGTH``, followed
by the chain's flops from ``scan_in`` on, as named in the netlist. The same
list is handed off as ``views/blowhole_dem_scan_chains.txt``. Every chain
ends on a flop with a synchronous reset, so that ``scan_out`` is known after
reset, and never on one of the sequencer's issue registers: in R19 chain 1's
only reset flops were the pass flags, so a pass flag drove ``scan_out[1]``
1.35 mm away and lengthened the issue nets (runs/r23_drift_trace.rst). A
stripe without such a flop trades one with its neighbour. The routed
netlist of the release 1.8 layout (run R61) has 3,755 scan flops, 304 of
them the memory test's, as releases 1.5 to 1.7 (release 1.4 had 4,274 and
823). Releases 1.7 and 1.8 change nothing before the clock tree, so their
chains are R49's, and the chain list is the same file. The figures below
are R61's:

=====  ===============  =====  ================================================
Chain  Clock            Flops  Last flop
=====  ===============  =====  ================================================
0      ``clk``            504    ``u_collar_l0b1.bist_write``
1      ``clk``            504    ``u_sequencer.load_index[9]``
2      ``clk``            505    ``u_collar_twiddle.bist_write``
3      ``clk``            504    ``u_collar_twiddle.bist_read``
4      ``clk``            505    ``u_collar_map.bist_write``
5      ``clk``            504    ``u_mbist.first_word[9]``
6      ``s_axil_aclk``    224    ``u_axil.s_axil_rdata[28]``
7      ``clk``            505    ``u_combiner.m_axis_tdata[52]``
=====  ===============  =====  ================================================

The 25 clock gates (24 since release 1.2 and the memory test's) take ``scan_en`` on their test enables
through the same buffer tree as the scan flops. Their test enables are
grouped by where the gates stay, at the centres of their registers, since
the placement stage moves them there before it builds the tree.

Up to release 1.5 the AXI4-Lite chain's index followed from where its
flops lie (chain 4 in runs R06 and R36, chain 5 in R19 and R29 and chain 6
in R43), and its ports were timed against ``clk`` like the other scan
ports. Release 1.6 gives the chip a skew budget of 0.20 ns between the
clock pins, carried as 0.25 ns of hold between the clocks. Timed on
``clk``, ``scan_in[6]`` into the chain's first flop would then be a
crossing and fail hold by about 0.09 ns (an estimate from R47). The scan
stage therefore fixes the chain at index 6, and ``scan_in[6]`` and
``scan_out[6]`` are timed on ``s_axil_aclk`` in both modes, so no scan port
crosses the clocks (Blowhole-DEM timing constraints, section Port budgets).
The chain list still names each chain's clock, and a test program should
read it from there.

The AXI4-Lite domain's 224 flops are fewer than a core chain holds, so that
domain keeps a single chain. The seven core chains are balanced within one
flop, but the eight chains together cannot be balanced within 10% without a
chain crossing a clock domain. Shifting all chains takes 505 cycles, or
20.2 us at 25 MHz (579 cycles in release 1.4).

Scan shift simulation
---------------------

``make scan-sim`` runs scripts/gen_scan_bench.py and then the generated
testbench on the netlist with the kit's cell models. The netlist and the
chain list are taken from ``SCAN_SIM_NETLIST`` and ``SCAN_SIM_CHAINS``, which
default to the placed netlist and its chain list. The routed stages write
both in the same format, so the same target checks them.

The script first holds the chain list against the netlist. Every listed flop
must exist and be a scan flop, no flop may appear twice, and every scan flop of
the netlist must be on a chain. The SCD pin of the first flop must trace back
to the chain's ``scan_in`` port, the SCD pin of every later flop to the Q pin
of the flop before it, and the chain's ``scan_out`` port to the Q pin of the
last flop. These traces pass through buffers, delay cells and inverters, and
the inversions are counted so that the testbench can expect the right
polarity. Every flop's clock pin must trace back to the chain's clock port
through buffers and clock gates without inversion. The script reads pin
directions and buffer functions from the kit's Verilog models. It stops with
a list of the faults it found, and otherwise writes build/scan/scan_shift_tb.sv.

The testbench holds ``scan_en`` high and runs 40 ns shift cycles. It drives
``scan_in`` and samples ``scan_out`` 10 ns before each rising edge. It keeps
every bit that went into each chain and compares ``scan_out`` in every cycle
with the bit that went in exactly the chain's length earlier, so a chain that
is one flop longer or shorter than listed fails. The run has three parts:

1. Flush. All chains shift with both clocks for the longest chain's length
   plus 192 cycles. Each chain
   takes 192 bits: a walking one in groups of eight, a walking zero, and 64
   random bits.
2. Load. Each chain gets its own random pattern of exactly its length. The
   core chains are loaded with ``clk`` alone and then the AXI4-Lite chain with
   ``s_axil_aclk`` alone. A chain whose clock is stopped must hold its
   ``scan_out``, and a chain with a flop on the other clock loses its pattern
   here. After the load, the Q pin of every listed flop is compared with the
   bit that the chain list puts there.
3. Unload. All chains shift with both clocks for the longest chain's length,
   and every loaded bit is compared at ``scan_out``.

Each chain is one item, and the run ends with ``N passed, M failed``. The
target fails on any failed chain, on a missing input, on an exit status other
than 0, and after ``SIM_TIMEOUT_S`` (900 s).

The run on the routed netlist of the release 1.3 layout (release run R29)
gave the same for every chain as R19's:

=====  ===============  =====  ==========================  ==============  ======
Chain  Clock            Flops  First bit out after shifts  Bits compared   Result
=====  ===============  =====  ==========================  ==============  ======
0      ``clk``          461    461                         1,579           pass
1      ``clk``          461    461                         1,579           pass
2      ``clk``          461    461                         1,579           pass
3      ``clk``          461    461                         1,579           pass
4      ``clk``          461    461                         1,579           pass
5      ``s_axil_aclk``  223    223                         1,817           pass
6      ``clk``          461    461                         1,579           pass
7      ``clk``          462    462                         1,578           pass
=====  ===============  =====  ==========================  ==============  ======

The summary line was ``8 passed, 0 failed``. On the netlist of run R08 the
whole target took 8 s, of which the chain check took 3 s and the simulation
3 s. The runs on R13 and R19 were not timed.

Faulty inputs
~~~~~~~~~~~~~

Each of these scratch inputs was made from the placed netlist or its chain
list, run once, and removed:

=============================================  ===============================================
Input                                          Outcome
=============================================  ===============================================
chain list with flops 100 and 101 of chain 3   the script stops with three errors, each naming
swapped                                        the flop whose SCD does not come from the listed
                                               flop
netlist with the SCD pin of flop 200 of chain  the script stops with one error (SCD comes from
2 left open                                    a constant z). The bench written from the good
                                               netlist, run on the cut one, fails chain 2
                                               (``7 passed, 1 failed``)
netlist with the first ``clk`` flop of chain   the script reports the flop as clocked from
4 moved to ``s_axil_aclk``                     ``s_axil_aclk``. The good bench fails chain 4,
                                               which keeps its flush but loses its pattern in
                                               the load on ``clk`` alone
netlist with the test enable of the            the script passes, since it does not trace
combiner's clock gate tied low                 the gates' test enables. The simulation fails
                                               chains 1, 2, 3, 4, 6 and 7, which hold
                                               combiner flops (``2 passed, 6 failed``)
=============================================  ===============================================

A run with a time limit of 1 s ended at the limit and failed, as did a run
with a netlist path that does not exist.

The netlist runs with zero delay. In some simulators a flop behind a deeper
clock branch then takes the new value of the flop before it in the same
edge, and a chain loses bits. To see whether this simulator does that, a
copy of the netlist in which every other flop on ``clk`` was clocked through
three extra buffers was run as well. All eight chains still passed.

Four-state reset simulation
---------------------------

The reset bench (tb/reset_x_tb.sv, top ``reset_x_tb``) checks that no control
output is unknown after reset when the design starts unknown. The simulator
starts every net and variable at X, and the bench initializes nothing inside
the design. The SRAMs run on the kit's models, whose contents start unknown as
well. Both clocks run at their functional periods (10 ns and 20 ns, rising
edges aligned), ``scan_en`` is 0, and every input is held at its idle value.

``make reset-sim`` runs the bench on the RTL of design.json twice:

``+reset=hold``
   Both resets are low from the start, ``rst_n`` for eight core cycles and
   ``s_axil_aresetn`` for four AXI4-Lite cycles.

``+reset=pulse``
   ``rst_n`` is high from the start and low at exactly one core edge, the
   sixth, which falls between two AXI4-Lite edges. The design runs from X for
   five cycles before it. This checks that the core's own stretching of a
   one-cycle reset reaches every core register and the AXI4-Lite side.
   ``s_axil_aresetn`` is held as in the first run.

From the release of the resets the bench samples the outputs in the middle of
every core cycle for 400 core cycles. A STATUS read is offered in the first
AXI4-Lite cycle after the release, so it is taken in the first cycle in which
both resets are high and passes through the core's request path. The items
are:

==========================================  ==============================================
Item                                        Passes when
==========================================  ==============================================
``m_axis_tvalid``, ``m_axis_tuser``,        0 or 1 in every sampled cycle
``m_axis_tlast``, ``s_axil_awready``,
``s_axil_wready``, ``s_axil_arready``,
``s_axil_bvalid``, ``s_axil_rvalid``,
``scan_out`` (one item each)
``m_axis_tdata``                            known wherever ``m_axis_tvalid`` is not 0
``s_axil_bresp``                            known wherever ``s_axil_bvalid`` is not 0
``s_axil_rresp``, ``s_axil_rdata``          known wherever ``s_axil_rvalid`` is not 0
STATUS read                                 answered within 64 cycles with OKAY, known
                                            data and ``IDLE`` = 1
unknown start                               ``m_axis_tvalid`` and ``s_axil_rvalid`` are X
                                            before the first clock edge
==========================================  ==============================================

The last item guards the check itself, because a start from known values would
let every other item pass. Each run ends with ``N passed, M failed``, and the
target fails unless every item of both runs passes. ``make reset-sim-netlist``
runs the same bench on the placed netlist with scan (``RESET_NETLIST``), with
the kit's cell models and their specify blocks switched off.

Results
~~~~~~~

============================================  ===========  ===========  ======
Design                                        hold         pulse        Time
============================================  ===========  ===========  ======
RTL                                           15 passed    15 passed    0.4 s
synthesized netlist                           15 passed    15 passed    0.6 s
placed netlist with scan, first stitching     14 passed,   14 passed,   1.3 s
                                              1 failed     1 failed
routed netlist with scan, run R06             15 passed    15 passed    1.3 s
routed netlist with scan, run R08             15 passed    15 passed    1.3 s
routed netlist with scan, run R13             15 passed    15 passed
RTL with clock gates (release 1.2, R19)       15 passed    15 passed
routed netlist with clock gates, run R19      15 passed    15 passed
routed netlist of release 1.3, run R29        15 passed    15 passed
============================================  ===========  ===========  ======

Times are per run, and the runs on R13, R19 and R29 were not timed. With the
gates of release 1.2, every gate is open while a reset that its registers
take is asserted, so the reset still reaches every flop from unknown start
values. In both runs of the
first placed netlist, ``scan_out`` was ``xx0000xx`` from the release on.
Chains 0, 1, 6 and 7 ended on flops without a reset (two lane capture
registers, an entry of the context queue and an estimator window register), so
their ``scan_out`` showed an unknown value in function mode. The stitching now
moves the nearest flop with a synchronous reset to the end of every chain
(flow/scan.tcl), and the routed netlist of run R06 passes every item. The
synthesized netlist has no chains yet, and its ``scan_out`` is tied low.

Faulty resets
~~~~~~~~~~~~~

A scratch copy of the RTL in which the combiner's output register no longer
cleared ``m_axis_tvalid`` on reset failed the hold run with ``14 passed,
1 failed``: ``m_axis_tvalid`` was unknown in all 400 sampled cycles. A run in
which the simulator started every register at 0 failed the unknown start item.
The placed netlist fails as shown above.

Limits
~~~~~~

An X on a clock gate's enable makes the gated clock X, and the simulator
takes the change from 0 to X as a rising edge, so flops behind the gate see
the reset anyway. A copy of the RTL in which the combiner's gate was not
forced open during reset therefore still passed. The sign-off gate
simulation, which starts from random values and from all ones, covers that
case. The bench checks outputs only, not internal registers, and it runs no
traffic.

What was not run
----------------

Both simulations ran on the routed netlist, so they have seen the clock tree,
but with the cell models' delays switched off. Capture
cycles, test patterns and fault coverage are outside these checks, and the
timing of the shift paths belongs to the shift mode of the sign-off timing.
The SRAMs are on no chain, and their BIST ports are tied inactive. The FFT
banks and the twiddle table have no registers at their inputs, and every
SRAM's enables come from flops on the chains, directly or through logic, so
a shift can read and write every SRAM. The twiddle table and the carrier map
must be loaded again after a scan test.

Memory test
-----------

Scan cannot test the SRAMs: it reaches them only through their functional
enables, and no pattern reads an array back. The memory test does that on
every die (the plan, section Memory test; the register sequence is in the
integration notes, section Memory test). It runs in function mode at the
core clock, started and read over AXI4-Lite, so a tester needs no scan
access for it, and a chip can run it in the field.

==================  ===========================================  ===========================================
                    Scan                                         Memory test
==================  ===========================================  ===========================================
reaches             every flop and the logic between them, up    every bit of the eight arrays, their
                    to the SRAMs' pins                           decoders and the read and write paths
                                                                 behind the BIST port, both bank ports
                                                                 together
mode and clock      shift and capture, 25 MHz on both clocks     function mode, ``clk`` at 100 MHz
access              ``scan_en``, ``scan_in[7:0]``,               ``MBIST_CTRL`` and ``MBIST_RESULT`` over
                    ``scan_out[7:0]``                            AXI4-Lite
time                505 shift cycles a pattern (20.2 us)         20,485 core cycles (204.85 us)
result              the tester compares ``scan_out``             pass, fail per SRAM, first failing SRAM
                                                                 and word
afterwards          both resets, configuration and tables        tables loaded again
                    written again
==================  ===========================================  ===========================================

Each SRAM port's BIST clock pin shares the net of its clock pin. From
release 1.7 that net runs ahead of the core registers by the SRAM clock
schedule (the plan, section SRAM clock schedule), from release 1.8 on the
SRAM clock trunk for port A and on a tap of its own for port B, so the
collars' registers beside the BIST pins meet the pins' hold by the clock
and not by delay cells, except at the lane banks' port B, whose offset the
write stage's setup caps; 70 delay cells pad BIST pins, all of them at port
B (R61). The test's function is unchanged.

Neither covers the macros' internal multiplexers between the functional
pins and the array. The memory test's own 304 flops are scan flops on the
core chains, behind a clock gate whose test enable is ``scan_en`` like
every other gate's, so scan tests the test logic as it tests the function.
