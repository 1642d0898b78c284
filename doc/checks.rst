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

The top Makefile includes ``scripts/checks.mk``, which gives four targets.

=================  ============================  ====================================
Target             Script                        Output in ``build/checks/``
=================  ============================  ====================================
``check-stages``   ``stage_timing.tcl``,         ``stages.txt``, timing in ``stages/``
                   ``check_stage_balance.py``
``check-fanout``   ``check_fanout.py``           ``fanout.txt``
``check-latency``  ``check_lane_latency.py``     ``latency.txt``
``clone-record``   ``write_clone_record.py``     ``blowhole_dem_clones.csv``,
                                                 ``clones.txt``
=================  ============================  ====================================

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
``constraints/func.sdc``. On a placed DEF the wires are estimated from the
placement with the platform's layer resistance and capacitance. The
synthesized netlist is timed without wires. For every data pin of the staged
registers and SRAMs it takes the worst path that starts at a register or an
SRAM. Paths from ports start no stage (the core reset reaches most registers
this way) and are left to sign-off. The path delay is the data arrival less
the launching edge and the clock latency at the launching register.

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
that loads the bank read address:

=========  =====  ==================================================================
Stage      Edge   Endpoints
=========  =====  ==================================================================
issue      0      bank read enables and addresses, issue control, ``sweep_bank_q[0]``
read       1      bank A-port pins, read control, ``word?_read_q``
R          2      read capture, capture control, lane twiddle register
B          3      partial products, upper result, product control
W          4      bank write enables, addresses and data, saturation flag
write      5      bank B-port pins
=========  =====  ==================================================================

The combiner's stages are ``products``, ``sums``, one ``divide`` stage per
division step, ``multiply`` and ``output``. When the RTL moves a cut, the
group file has to follow it.

Because the bank addresses, write data and read capture sit right at the
bank pins, the issue, read and write stages hold little more than a wire and
the hold buffers. The check reports them as it measures them.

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
``sweep_bank1``) that matches no register in the record.

Lane latency
------------

The latency from address issue to result write must be fixed and at most 8
cycles. For each lane, the address issue registers are the flops that drive
the A_ADDR pins of its banks through logic. From these the check walks the
netlist forward through logic, through the lane's registers and through the
bank read (an A-port input reaches A_DOUT one clock later), until it reaches
the write data and write address pins (B_DIN, B_ADDR) of the same banks. A
pin reached after c register stages receives the result c cycles after the
address left its register, so c is the latency. Every one of these pins must
be reached, and every path must count the same c. Paths into registers
outside the lane (the sweep data to the estimators) are not followed, and a
path that comes back to an issue register is dropped.

The count is structural: a register with an enable still counts as one
stage. The lane's pipeline has no enables and runs on the lane's gated clock,
which is open through the passes.

Seen to fail
------------

Each check was run on a bad input to see that it fails.

=============  ======================================  ==========================================
Check          Bad input                               Result
=============  ======================================  ==========================================
Stage balance  group file with a pattern               ``FAIL dem_lane stage B: pattern
               ``product_spare_q`` added to lane       product_spare_q matches no register of
               stage B                                 rtl/dem_lane.sv``, and the coverage item
                                                       of each lane fails (13 passed, 13 failed)
Fanout         limit of 2 instead of 24                every unit fails (0 passed, 3 failed)
Lane latency   netlist with an extra flop in front     ``stages on the paths [4, 5], not fixed:
               of ``u_lane0`` bank 0's ``B_DIN[0]``    u_lane0.u_bank0.u_macro/B_DIN[0] [5]``
                                                       (1 passed, 1 failed)
Clone record   an expected copy ``u_sequencer.state``  ``FAIL expected copy u_sequencer.state[*:
               that is no copy                         not in the record``
All four       a netlist with an ``always`` block      ``cannot read the design`` from the Python
               in place of one line                    scripts, a read error from the timing
                                                       script; every target fails
All four       a netlist that does not exist           every target fails before any item is
                                                       judged
=============  ======================================  ==========================================

What is not checked
-------------------

The stage check times the slow corner only, with wires from the placement
estimate and not from extraction, and it takes every launch on a rising edge,
which is true of every register in the lanes and the combiner. It reads one
path per endpoint, the one with the least slack, so a longer path with more
slack into the same pin is not seen. The clone record does not merge
registers whose clocks come from different clock-gate cells, even when the
gates share an enable.
