R70: release 1.10's layout signed off, the loader reading in every cycle of a load
===================================================================================

Release 1.10 changes the loader (doc/plan.rst, Load). Release 1.9's loader
stopped reading the FIFO once it had made the N-1 reads that a whole
window needs. After a window one sample short those reads took the next
window's tagged word, the loader stood still for up to three cycles with
words in the FIFO, the tagged word behind freed its context entry two
cycles late, and a tag two cycles apart was refused. The loader now reads
in every cycle of a load; a read past the window's count is held in the
FIFO's occupancy until the next tagged word keeps it or the window's last
sample returns it (commit b91cc20). The constraints and the SRAM clock
schedule are release 1.9's. The layout was built by ``make`` (8 threads)
from the RTL of commit b91cc20 and, from layout b on, the flow changes of
commits 16b6e33 and 910309b (below). Commit 57afd6f later rewrote one
FIFO assertion; synthesis gave the same netlist, byte for byte, so no
stage ran again. ``make signoff THREADS=8`` ran first as a check on
commit bf843cf, then with ``SIGNOFF_FLAGS=--record`` on commit
16388d1, which carries the views and the integration notes of this
layout.

.. image:: images/r70_final.png
   :width: 600

The picture is the routed block with its clock wiring.

Sign-off
--------

::

    PASS  lock         3 of 3 items passed
    PASS  rebuilt      9 of 9 items passed
    PASS  size         2 of 2 items passed
            cells: 41690 cells (at most 51000), buffers and ties aside; 34000 planned
    PASS  bench        16 of 16 items passed
    PASS  slack        30 of 30 items passed
    PASS  clocks       16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          13 of 13 items passed
    PASS  drc          3 of 3 items passed
    PASS  faults       5 of 5 items passed
            note: 1 faults are planted only at a release
    figures: bench_fifo_peak=195 bench_symbol_cycles=12699 synth_cells=43448
             cell_area_um2=6.9466e+05 wire_length_um=3.1137e+06 power_mw=57.34
             period_ns=10 setup_slack_ns=0.95544 hold_slack_ns=0.11897
    SIGNOFF PASS blowhole_dem: 31 passed; not applicable: frozen, levels, record

The target exited 0: every own check passed on the same layout, the
floorplan and scan targets (starting utilization 0.526), the stage
balance, fanout, lane latency, the clone record, both supply
configurations, fill timing, the hand-off netlist's equivalence proof,
the crossing report, the views' clock tree paths (8 passed), the reset
simulations of the RTL and the netlist (15 passed in each reset mode)
and the scan shift simulation of all eight chains. ``runs/signoff.csv``
holds this run's figures.

====================================  ==============================================  ===================
Item                                  R70                                             R66
====================================  ==============================================  ===================
setup, slow, func                     +0.955 ns, ``rst_n`` to the FIFO access gate's  +1.438 ns
                                      enable (``u_fifo.u_gate_access``)
hold, fast, func and shift            +0.119 ns, lane 1's ``swap_product_q`` to       +0.120 ns
                                      bank 1's ``B_DIN[6]``
hold, slow                            +0.301 ns                                       +0.267 ns
worst slew, slow                      0.443 ns (limit 0.595), twiddle ``A_ADDR[7]``    0.521 ns
busy window power                     57.340 mW                                       57.759 mW
synthesized cells                     43,448                                          43,644
cell area, placed cells               694,660 um2, 51,145                             704,930 um2, 51,962
====================================  ==============================================  ===================

The worst setup path starts at the core reset input (3.5 ns input budget)
and ends at the enable of the FIFO's access gate, which release 1.10
widened by the read-ahead term. Its last gate, a ``nand4_1``, drives
104 fF with a 1.87 ns edge at the slow corner:

::

     5   52.9887    0.7044    0.6167    7.7306 ^ _44497_/Y (sg13g2_nor2_1)
     1  103.7997    1.8712    1.8157    9.5463 v _44499_/Y (sg13g2_nand4_1)
                    1.8715    0.0206    9.5669 v u_fifo.u_gate_access.u_cell/GATE (sg13g2_slgcp_1)
    ...
                                        0.9554   slack (MET)

Repair works only on paths under the ECO's setup margin of 0.9 ns, so it
left the gate at its size. The path met with at least 1.438 ns in R66.

The first run (on bf843cf) failed four items, as expected or as found:
``rebuilt`` and ``record`` (the committed views and ``runs/signoff.csv``
were R66's), ``check-view-clocks`` (the integration notes held R66's
figures), and the reset simulation of the RTL, on the FIFO's new bound of
three words read ahead. That assertion was written as a plain condition,
which fails on the unknown values before the first reset in the
four-state bench's pulse mode. Commit 57afd6f writes it as an implication,
which passes there vacuously and still fails with every load read marked
ahead (doc/checks.rst, Seen to fail). Every other check passed in that
run; the sign-off command passed 30 checks.

Layouts
-------

Release 1.9's flow on the new placement stopped at the ECO stage's clock
branch check. Each layout below ran the tree stage onward again after one
change; each change mends the miss of the layout before it, and the
reasons are in doc/floorplan.rst (SRAM clock trunk, and the two trees'
balance).

======  ==============================================  ====================================================
Layout  Change                                          Result at the ECO stage
======  ==============================================  ====================================================
a       none (release 1.9's flow)                       lane 0 bank 0's port A +0.070 ns late at fast
                                                        (tolerance 0.060) and +0.101 at typ (0.090); lane 0
                                                        bank 1's +0.155 at slow (0.150)
b       legs laid farthest SRAM first                   lane 0 within; lane 1 bank 0's port A +0.069 ns at
                                                        fast; its leg ended on a hop buffer a few microns
                                                        from its tap
c       a tap in place of its leg's last buffer         every port within; the two clocks' means 0.030 ns
        (8 of 13 trunk buffers go)                      apart at slow: two heads sized to ``buf_16`` made
                                                        the core registers 0.016 to 0.019 ns later at the
                                                        tree stage
d       heads kept at ``buf_8``                         means within 0.017 ns; lane 0 bank 1's port A
                                                        +0.194 ns at slow behind a ``buf_4`` hop chosen on
                                                        the estimate (+0.094 there)
e       hops ``buf_8`` or larger                        every port within; means 0.020 ns apart at slow and
                                                        0.023 at fast, of opposite signs, with the
                                                        ``buf_2`` balance chain
f       balance chain of ``buf_16``                     means 0.009 and 0.023 ns, one sign, with no faster
                                                        cell to size the chain with
g       balance chain of ``buf_8``                      passed in one repair round: means 0.005, 0.004 and
                                                        0.012 ns (slow, typ, fast), setup +1.006 ns and
                                                        hold +0.126 ns in the flow
======  ==============================================  ====================================================

Layout g is R70. Layouts a, b and d reached the tree stage with the
registers' mean at 2.181 to 2.182 ns at the slow corner and 0.967 to
0.968 ns at the fast one, and layout c at 2.201 and 0.984 ns. The core tree came out shallower than release 1.9's:

=================================  ==============  ==============
``clk`` at the tree stage          R70             R66
=================================  ==============  ==============
clock buffers created              919             988
leaf buffers                       636             649
path depth                         11 to 14        12 to 15
skew, latency (slow)               98.9 ps,        62.2 ps,
                                   2.094 to        2.192 to
                                   2.193 ns        2.255 ns
=================================  ==============  ==============

On the routed block the core registers' mean is 2.172, 1.381 and 0.933 ns
(slow, typical, fast), the spread 0.149 ns at the slow corner, and the two
clocks' means 0.005, 0.004 and 0.012 ns apart. The core tree grows 2.32
times from the fast to the slow corner; the AXI4-Lite tree behind its
balance chain grows more, about 2.46 times, and in a chain of its own kind
``buf_2`` grows 2.36 times, ``buf_8`` 2.32 and ``buf_16`` 2.28 times (the
kit's Liberty), which is why the chain changed. Every SRAM port is within
its schedule: port A ahead of the registers' mean by 1.01 to 1.40 ns at
the slow corner and 0.45 to 0.56 ns at the fast one, port B by 0.14 to
0.47 and 0.08 to 0.20 ns. The latest against its plan is lane 0 bank 1's
port A, +0.094 ns at the slow corner (tolerance 0.15 ns), behind three
``buf_1`` stages.

The ECO stage's one repair round:

::

    before: setup WNS 1.006 ns, hold WNS 0.007 ns in every scene
    after:  setup WNS 1.006 ns, hold WNS 0.126 ns in every scene
    margins: setup 0.900 ns, hold 0.125 ns
    repair rounds: 1 of at most 4
    cells added 23, resized 20, removed 2

Hold cells, each counted in the stage database in which it first appears
(as in R66):

===============================  ========  ========
Figure                           R70       R66
===============================  ========  ========
hold cells in all                1,056     1,048
- delay cells                    354       349
- ``buf_1``                      663       671
- ``buf_2`` / ``buf_4``          28 / 11   23 / 5
first in the tree stage          713       716
first in the global route        320       264
added by the ECO                 23        68
delay cells set by hand          0         1
===============================  ========  ========

Power
-----

``make power-report``: the workload draws 5.907 mW at the typical corner
over the whole run (R66 6.007 mW, R61 5.684 mW). By group: clock network
1.972 mW (R66 2.072), registers 1.668, combinational logic 0.797, SRAMs
1.458, leakage 0.013 mW. Setup phase 3.106 mW, load 3.245 mW, busy window
57.340 mW.

``make clock-tree-report``, the clock power of ``clk`` by part:

===========================================  =====  ==========  ==========
Part                                         cells  R70, mW     R66, mW
===========================================  =====  ==========  ==========
core tree (levels 0 to 13; R66 0 to 14)      129    1.238       1.272
SRAM clock trunk                             5      0.152       0.215
SRAM clock taps, port A (with stages)        22     0.062       0.076
SRAM clock taps, port B                      4      0.079       0.052
free tree (core tree, trunk and taps)        160    1.531       1.615
gated branches, repeaters behind the gates   766    0.235       0.283
===========================================  =====  ==========  ==========

The trunk has 5,872 um of wire (R66 5,314 um) and 5 buffers in place of
13. The AXI4-Lite balance chain of 13 ``buf_8`` draws 0.065 mW in the
power report's walk. The workload is 0.100 mW below R66's and still
0.223 mW above release 1.8's, all of that in the clock network.

``make test-power``: a memory test draws 37.494 mW (R66 37.610 mW), SRAMs
29.018, registers 3.671, logic 1.637 and the clock network 3.156 mW.
``make test-supply``: 0.043% on VDD (0.51 mV at a leaf buffer of lane 0's
gated capture clock) and 0.037% on VSS (R66 0.034% and 0.027%). The sign-off's
busy window: 0.044% on VDD (0.53 mV at the twiddle table's pins) and
0.020% on VSS. ``make supply-report``: with every strap fed, the busy
window's drop is 0.0437% on VDD and 0.019% on VSS; over the whole run
0.019% and 0.016%, fed at the crossings or at every strap.

Crossings, SRAM ports and the rest
----------------------------------

``make crossing-report``: PASS, every crossing +0.126 ns or more at the
fast corner in both modes, the least on the resets from ``clk`` to
``s_axil_aclk``. ``make sram-port-report``: the least read path is lane 0
bank 1's port A, +1.373 ns at the slow corner (R66 +1.408 ns). ``make
fill-timing``: with the fill grounded, setup +0.972 ns at the slow corner
and hold +0.059 ns at the fast one (+1.000 and +0.061 ns without fill),
no slew or capacitance miss. That hold is at the output
``m_axis_tdata[8]``, whose budget the flow counts from one register's
clock arrival, 0.990 ns at the fast corner against the registers' mean of
0.933 ns; the sign-off counts from the mean and reads +0.146 ns there.

``make hold-difference`` with the sign-off's endpoints under 0.45 ns: the
flow's hold reads at most 0.018 ns above the sign-off's at the fast corner
(6,205 endpoints; R66 0.014 ns) and 0.022 ns at the slow one (281
endpoints, lane 1 bank 1's ``B_DIN[6]``, +0.402 ns at sign-off; R66
0.040 ns), within the 0.025 ns that the ECO's hold margin allows.

The stage balance on the routed block: lane issue stages 67.5% and 68.2%
(R66 65.3% and 65.5%), R, B and W 75.3% to 89.1%, combiner 74.7% to 81.5%,
the memory test's paths 3.9% to 81.1% (no floor). ``make check-stages``
without a design named reads the placed block, where the issue stages are
61.7% and 61.1%; the floor is judged on the routed block, as the sign-off
target runs it.

Loader tests
------------

The twelve bench runs pass (16 of 16 items) with the ``tag_spacing`` image
generated again; ``symbol_cycles`` 12,699 and ``FIFO_PEAK`` 195 as in
release 1.9. ``make loader-sweep`` passes 476 of 476 images (7,658 items)
in CI. On release 1.9's RTL the new ``tag_spacing`` case and 22 sweep
images fail (doc/verification.rst). Coverage 99.5% of lines (1,102 of
1,107) and 97.9% of branches (416 of 425); mutants 27 of 30 and 19 of 20
caught, with release 1.9's four survivors.

The gate activity and memory test benches were run in CI on bf843cf, not
in this record.
