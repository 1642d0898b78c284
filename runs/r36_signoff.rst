R36: sign-off of release 1.4's layout without empty clock buffers
=================================================================

The trace of the workload's power after the first release run (R33,
runs/r33_release_candidate.rst) found four leaf buffers of the free clock
tree that drove nothing. When an SRAM's clock pins moved to another net,
by ``join_sram_bist_clocks`` at the tree stage or by the ECO stage's feed
from another tree net, the leaf that had driven them stayed, and it toggled
in every cycle:

.. code-block:: text

   (0, 'clknet_leaf_30_clk', 'clkbuf_leaf_30_clk', 0.0072 mW, [])
   (0, 'clknet_leaf_31_clk', 'clkbuf_leaf_31_clk', 0.0072 mW, [])
   (0, 'clknet_leaf_35_clk', 'clkbuf_leaf_35_clk', 0.0019 mW, [])
   (0, 'clknet_leaf_43_clk', 'clkbuf_leaf_43_clk', 0.0072 mW, [])

Commit 1055974 takes such buffers out at the tree stage and in every ECO
balance round (``remove_empty_clock_buffers``): three at the tree stage and
one in the ECO here. The first layout with it stopped in the ECO stage,
because the buffer that the stage put in front of an early leaf got digits
appended to its name and was then not found; the same commit finds it as
the leaf's new driver. The layout was built again from the tree stage on
R32's placement, and ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran
on it (23 min 51 s):

.. image:: images/r36_final.png
   :width: 600

.. code-block:: text

   PASS  slack        30 of 30 items passed
         setup/func/slow: 1.0286 ns, u_lane0.u_bank1.u_macro/A_DOUT[21] to u_lane0.bank1_capture_q[21]
         hold/func/fast: 0.10208 ns, u_reindex.map_request_delay[1] to u_input.entry0_q[11]/SCD
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
         drop/VDD: 0.044417 % (at most 3), 0.533 mV at u_twiddle.u_table.u_macro
         drop/VSS: 0.02375 % (at most 3), 0.285 mV
   PASS  faults       5 of 5 items passed
   figures: ... cell_area_um2=7.3436e+05 wire_length_um=3.1405e+06 power_mw=57.469
            setup_slack_ns=1.0286 hold_slack_ns=0.10208 ...
   SIGNOFF PASS blowhole_dem: 31 passed; not applicable: frozen, levels, record

The clocks check gave the two clocks' means 0.008 ns apart at the slow
corner, 0.008 ns at the typical and 0.001 ns at the fast one, and a core
tree skew of 0.162 ns. No clock net of the routed DEF is without a load.
Every own check passed on the same layout: floorplan and scan (12 passed,
the starting utilization of 0.551 waived), stage balance (21 of 21: issue
69.4% and 67.8%, R, B and W 76.2% to 88.7%, combiner 74.5% to 79.5%, the
memory test's 448 paths 10.8% to 37.2% with no floor), fanout, lane
latency, the clone record (447 registers in 114 groups), both supply
configurations, the fill timing (+1.019 ns setup and +0.101 ns hold with
fill), the hand-off netlist's equivalence, the reset simulations and the
scan shift simulation.

===================================  ===============  ===============
Figure                               R32 (R33)        R36
===================================  ===============  ===============
setup slack, sign-off                +0.933 ns        +1.029 ns
hold slack, fast, sign-off           +0.104 ns        +0.102 ns
core clock spread, slow (flow)       0.170 ns         0.165 ns
worst enable slack                   1.140 ns         1.491 ns
clock leaves delayed by a buffer     0                2
clock buffers that drive nothing     4                0
placed cells                         51,801           52,098
workload power, whole run            5.796 mW         5.726 mW
busy-window power                    57.533 mW        57.469 mW
memory test power / drop             38.478 mW /      38.396 mW /
                                     0.035%           0.035%
===================================  ===============  ===============

The workload still draws 2.4% more than release 1.3's 5.594 mW, against
the plan's 1%: instance by instance, the free clock tree 0.121 mW more
(1.385 against 1.264 mW) and the memory test's registers 0.035 mW. Not
traced further; the README lists the miss.
