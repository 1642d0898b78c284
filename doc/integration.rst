Integration notes
=================

Blowhole-DEM is delivered as one flat hard macro, ``blowhole_dem``, with the
views that ``make handoff`` writes into build/views/. This page gives what the
chip level needs to place, connect, time and power it. The figures come from
the routed block of run R06 (runs/r06_signoff_pass.rst), the last whole
sign-off run.

Views
-----

=====================================  ==============================================
View                                   Contents
=====================================  ==============================================
``blowhole_dem.gds``                   the merged layout, cells and SRAMs included
``blowhole_dem.lef``                   the abstract: L outline, pins, obstructions
``blowhole_dem_slow.lib``              timing model at 1.08 V, 125 C, max RC
``blowhole_dem_fast.lib``              timing model at 1.32 V, -40 C, min RC
``blowhole_dem.v``                     the routed netlist, with scan
``blowhole_dem_slow.spef``,            parasitics of the routed block
``blowhole_dem_fast.spef``
``blowhole_dem_func.sdc``,             the block's constraints by mode
``blowhole_dem_shift.sdc``
``blowhole_dem_clones.csv``            the clone record: registers that copy another
=====================================  ==============================================

Each Liberty view is written in a session of its own, from an SDC without
the driving cells, so the fast view carries the fast clock-to-output times
and the port's own driver is not counted twice.

Outline and notch
-----------------

The LEF's bounding box is 2,531.04 by 1,595.16 um. The front end owns the
notch at the northwest corner, from (0, 665.28) to (1,059.84, 1,595.16) um.
The abstract has no pin and no obstruction in the notch, which the flow
checks on every build (flow/check_abstract.py), so the front end can be
placed and routed there. The block uses Metal1 to Metal5 for signals and
TopMetal1 for its supply straps. TopMetal2 is free for the chip level over
the whole outline.

Pins
----

=================================  ========================  =========================
Ports                              Edge                      Layers
=================================  ========================  =========================
``s_axis_*``                       the notch's inner edges   Metal3 and Metal4
``m_axis_*``                       east                      Metal3
``s_axil_*``, ``clk``, ``rst_n``,  south                     Metal4
``scan_*``
``VDD``, ``VSS``                   TopMetal1 straps, north   TopMetal1
                                   to south every 25.2 um
=================================  ========================  =========================

The deinterleaver sits east of the block, one partition away, so the
carrier output faces it. The sample input faces the front end in the notch.

Clocks and timing
-----------------

``clk`` (100 MHz) and ``s_axil_aclk`` (50 MHz) must come from the same
divider with rising edges aligned. Paths between them are timed as one core
period, with no synchronizer in the block. The two trees are balanced inside
the block to the same insertion delay, so the chip level must deliver both
clocks to the block's pins with the same latency and skew.

=======================  ============  ============
Insertion delay (mean)   slow corner   fast corner
=======================  ============  ============
``clk``                  1.62 ns       0.71 ns
``s_axil_aclk``          1.63 ns       0.68 ns
=======================  ============  ============

These are the sign-off command's mean arrivals at the registers of run R06.

Port budgets are given against the mean clock arrival at the block's
registers, as the block's SDC states them: sample input 3.5 ns, carrier
output 4.5 ns, AXI4-Lite input 10 ns and output 9 ns on ``s_axil_aclk``,
``rst_n`` and scan 35% of the period in and 45% out. Every port is timed with
an ``sg13g2_buf_4`` driver and a 20 fF load.

Resets and scan
---------------

Both resets are synchronous and active low. ``rst_n`` goes with ``clk`` and
``s_axil_aresetn`` with ``s_axil_aclk``. Either can be asserted alone, and the
interface specification gives what each does at the ports. The block has
eight scan chains from ``scan_in[i]`` to ``scan_out[i]``, shifted with
``scan_en`` high at 25 MHz on both clocks. Seven chains are on ``clk`` and one
is on ``s_axil_aclk`` (doc/dft.rst).

Power
-----

The sustained workload (four continuous 2,048-point symbols) draws 13.8 mW
at the typical corner in run R06, of which 4.1 mW is the clock network and
1.5 mW the SRAMs. The block's own static drop, fed over every one of its
TopMetal1 straps, is 0.025% of the supply. The specification's 3% is shared
between the levels, since their drops add, so the chip's grid down to the
block's TopMetal1 straps may take the rest of it, about 2.9%. The figure
assumes that the chip feeds every strap; fewer feed points raise it.
