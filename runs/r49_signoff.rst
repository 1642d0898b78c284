R49: sign-off of release 1.6's layout
=====================================

Layout f of R48 (commit 4669749, the clock tree without ``buf_16`` below
its root) went through ``make signoff SIGNOFF_FLAGS=--record THREADS=8``
at commit d6d834e, with its views committed, in about 26 minutes. The
sign-off's figures are in ``runs/signoff.csv`` (commit 18d1643).

.. image:: images/r49_final.png
   :width: 600

The picture is the routed block with its clock wiring drawn over the cells;
its metal fill is not drawn.

Sign-off
--------

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed
   PASS  slack        30 of 30 items passed
         setup/func/slow: 1.0698 ns, u_estimator0.estimate[16]/Q to u_combiner.dot_imag0[31]/D
         hold/func/fast: 0.12113 ns, s_axil_araddr[10] to u_axil.address_q[10]/D
         hold/shift/fast: 0.12113 ns, s_axil_araddr[10] to u_axil.address_q[10]/D
         hold/func/slow: 0.25891 ns, u_lane0.upper_product_q[0]/Q to u_lane0.u_bank0.u_macro/B_DIN[0]
         setup/shift/slow: 20.537 ns, s_axil_aresetn to u_axil.s_axil_rdata[18]/D
   PASS  electrical   19 of 19 items passed
         slew/func/slow: 0 pins over; worst u_twiddle.u_table.u_macro/A_ADDR[7] 0.3281 ns (at most 0.5952)
   PASS  clocks       16 of 16 items passed
         slew/func/typ: 121.7 ps (at most 150)
         port_skew/func/slow/clk: 0.12734 ns (at most 0.5)
   PASS  crossings    2 of 2 items passed
   PASS  ir           2 of 2 items passed
         drop/VDD: 0.044417 % (at most 3), 0.533 mV at u_twiddle.u_table.u_macro
         drop/VSS: 0.031583 % (at most 3), 0.379 mV at clkbuf_2_0__f_clk
   PASS  power        4 of 4 items passed
         total: 56.88 mW on the run test=workload, mode func, corner typ_1p20V_25C
   PASS  drc          3 of 3 items passed
   PASS  lvs          13 of 13 items passed
   figures: synth_cells=43529 cell_area_um2=6.9819e+05 wire_length_um=3.027e+06 power_mw=56.878
            setup_slack_ns=1.0698 hold_slack_ns=0.12113 timed_endpoints=17048
   SIGNOFF PASS blowhole_dem: 31 passed; not applicable: frozen, levels, record

The aims of release 1.6 at sign-off are met: setup +1.070 ns (aim +0.9 ns),
hold +0.121 ns at the fast corner in both modes (aim +0.10 ns), on an
input port's path; the worst path between two registers at the fast
corner is +0.125 ns (``u_sequencer.ctx_coef[51]`` into
``u_estimator1.coefficient[0][10]``'s scan input).

Crossings at sign-off
~~~~~~~~~~~~~~~~~~~~~

The sign-off's timing tables (``timing/MODE/CORNER/sta.tsv``) list the
worst path to each endpoint. A one-off script, not part of the project,
took the clock of each register from the table's sink rows (SRAMs on
``clk``, clock gates on their unit's clock) and kept the endpoints whose
worst path starts in the other clock. These are the worst of those, with
the 0.25 ns of hold and the capturing clock's setup uncertainty plus
0.20 ns counted:

=====  ======================  =====  ==========  ==========  ==========  ==========
Mode   Direction               Ends   Hold fast   Hold slow   Setup slow  Setup fast
=====  ======================  =====  ==========  ==========  ==========  ==========
func   ``s_axil_aclk`` to clk  340    +0.162      +0.661      +2.267      +6.731
func   clk to ``s_axil_aclk``  43     +0.168      +0.899      +4.036      +7.254
shift  ``s_axil_aclk`` to clk  340    +0.162      +0.661      +32.269     +36.731
shift  clk to ``s_axil_aclk``  43     +0.168      +0.899      ..          ..
=====  ======================  =====  ==========  ==========  ==========  ==========

(.. : in shift mode no endpoint on ``s_axil_aclk`` has its worst setup path
from ``clk``; the flow's crossing report gives +22.090 ns at the slow
corner.) The worst hold from ``s_axil_aclk`` is ``u_axil.address_q[10]``
into ``u_reindex.map_sram_address[8]``, a table load; the other way it is
``u_sequencer.response_data[22]`` into ``s_axil_rdata[22]``'s register.
An endpoint whose worst path lies inside one clock does not appear here,
but its crossing paths have at least its slack, and every endpoint keeps
+0.121 ns or more at the fast corner, so every crossing meets the
0.20 ns budget with at least that margin beyond the specification's
0.05 ns. The flow's own crossing report of the same layout is in R48
(layout f): +0.171 ns or more at the fast corner.

``make hold-difference`` on the same layout compares the flow's hold at
each endpoint inside one clock with the sign-off's, where the sign-off
reads under 0.3 ns:

.. code-block:: text

   mode   corner  ends     mean    least     most   |most|
   func   slow       8   0.0031  -0.0001   0.0156   0.0156
   func   fast    5249   0.0002  -0.0361   0.0159   0.0361
   shift  slow       8   0.0031  -0.0001   0.0156   0.0156
   shift  fast    5249   0.0002  -0.0361   0.0159   0.0361

The flow read at most 0.016 ns above the sign-off (R47 on R43: 0.022 ns),
inside the 0.025 ns that the ECO's 0.125 ns margin keeps over the aim. The
largest differences the other way are the AXI4-Lite ready and valid
outputs, which the flow reads 0.036 ns below the sign-off.

Own checks
----------

Every own check passed on the same layout (``make signoff`` runs them after
the sign-off command):

* floorplan and scan: 13 passed; starting utilization 0.527 with no waiver,
  eight chains, chain 6 on ``s_axil_aclk`` with 224 flops;
* stage balance, 21 of 21: issue 66.8% (lane 0) and 72.3% (lane 1), R, B
  and W 77.5% to 91.4%, combiner 77.8% to 82.5%; the memory test group
  (no floor) 470 endpoints at 11.2% to 76.4%, worst 1.54 ns of slack on
  the failure record's ``first_word``;
* fanout (3 of 3), lane latency (2 of 2), the clone record (257 registers
  in 63 groups), both supply configurations (66 of 66);
* fill timing: with fill grounded, setup +0.938 ns and hold +0.125 ns at
  the fast corner in both modes, no slew or capacitance miss;
* the equivalence proof of the hand-off netlist against the RTL:
  EQUIVALENT, with ``scan_en`` held at 0;
* the reset simulations of the RTL and of the routed netlist (15 of 15
  each) and the scan shift simulation (8 of 8 chains, chain 6 on
  ``s_axil_aclk`` with 224 flops).

The clock balance is checked by the ECO stage on the extracted wires
(``8_eco_clocks.rpt`` and ``8_eco_clock_branches.rpt``): core registers
2.195 to 2.375 ns at the slow corner, spread 0.181 ns (bound 0.20 ns); the
SRAM and BIST clock pins 2.217 to 2.323 ns, inside the registers' window;
every gate enable with +1.614 ns or more at the slow corner; the two
clocks' means 0.002, 0.020 and 0.005 ns apart at the slow, fast and
typical corners (bound 0.02 ns). The fast corner's 0.020 ns is at the
bound.

Power and drop
--------------

``make power-report`` on layout f (the same GDS) gave the workload 5.472 mW
at the typical corner over the whole run (R43: 5.613 mW; release 1.6's aim
5.650 mW): clock network 1.534 mW, registers 1.658 mW, logic 0.811 mW,
SRAMs 1.457 mW. The phases: setup 2.662 mW, load 2.814 mW, busy
56.878 mW. ``make clock-tree-report`` gives the free core tree 1.127 mW
(114 repeaters, 71 leaves, 185 flops on it; R43 1.240 mW).

The busy window drops 0.0444% on VDD and 0.0316% on VSS (the sign-off
above). ``make test-power`` gives the memory test 37.056 mW (R43
37.42 mW): SRAMs 29.014 mW, registers 3.640 mW, clock network 2.638 mW,
logic 1.751 mW; the memory test's own registers take 1.43 mW of the
registers. ``make test-supply`` gives its static drop, fed at the chip's
TopMetal2 crossings as for the busy window: 0.034% on VDD (0.41 mV, at
the pilot store's pins) and 0.031% on VSS (R43: 0.034% and 0.029%).

Pads on the AXI4-Lite port
~~~~~~~~~~~~~~~~~~~~~~~~~~

The delay cells on the crossings switch only when the bus moves, which
the quiet workload does not show. ``make crossing-report`` prices one
transition of every delay cell behind each launching register at the
typical corner (``pad_energy.rpt``):

=======================================  =====  ===========
Launching register                       Cells  Energy (pJ)
=======================================  =====  ===========
``u_axil.config_coef``                   109    1.906
``u_axil.data_q``                        46     1.147
``u_sequencer.response_data``            16     0.314
``u_axil.address_q``                     7      0.159
``u_axil.config_csi_shift``              7      0.126
``u_axil.config_scale``                  7      0.105
``u_axil.config_seg_carriers``           3      0.045
``u_axil.axil_reset``, ``rst_n``         2      0.038
total                                    197    3.838
=======================================  =====  ===========

With every bit changing, a table write (address and data) costs the pads
1.31 pJ, a read 0.47 pJ (address and read data) and a coefficient write
at most 3.21 pJ (address, data and the coefficient register). Register
accesses answer two AXI4-Lite cycles after the request (doc/interface.rst),
so back-to-back transfers come at most every three cycles, 60 ns at
50 MHz: the pads then draw at most 0.022 mW for table writes and 0.054 mW
for coefficient writes, about half that with random data, and nothing
while the bus is idle.

What was not done
-----------------

The worst crossing at sign-off is read from the endpoints whose worst path
is a crossing, not from every crossing path. The clock means' 0.020 ns at
the fast corner leave no margin against the bound. The memory test's
addition to the workload's power (0.019 mW in R43) was not measured again.
