Blowhole-DEM timing constraints
===============================

The block has two clocks and two modes. ``clk`` runs the whole core at
100 MHz and ``s_axil_aclk`` runs only the AXI4-Lite port (``dem_axil``) at
50 MHz. In the ``func`` mode (``constraints/func.sdc``) both run at their
normal rates, and in the ``shift`` mode (``constraints/shift.sdc``) both
carry the 25 MHz scan shift clock. The two files are arranged the same way:
clocks and the skew budget between them, derates, case analysis, drive
and load, then port delays by interface.

Clocks
------

=================  ========  =========  ==============  ============
Clock              ``func``  ``shift``  Setup margin    Hold margin
=================  ========  =========  ==============  ============
``clk``            10 ns     40 ns      0.3 ns          0.05 ns
``s_axil_aclk``    20 ns     40 ns      0.6 ns (func)   0.05 ns
                                        0.3 ns (shift)
=================  ========  =========  ==============  ============

The margins are the specification's clock uncertainties. A path takes the
setup uncertainty of the clock that captures it, except a path between the
two clocks, whose uncertainty the skew budget below sets. Every cell and net
delay is derated by 5%, late paths slower and early paths faster, in both
modes.

Paths between the two clocks
----------------------------

Both clocks come from the same divider and their rising edges are aligned,
so every second ``clk`` edge coincides with an ``s_axil_aclk`` edge. We time
the two clocks together and add no exception. The timer then picks the
tightest pair of edges in each direction:

- ``clk`` to ``s_axil_aclk``: launched at the ``clk`` edge at 10 ns and
  captured at the ``s_axil_aclk`` edge at 20 ns, so 10 ns.
- ``s_axil_aclk`` to ``clk``: launched at 0 and captured at the next ``clk``
  edge at 10 ns, so 10 ns.

Every crossing therefore gets exactly one core period for setup, and hold is
checked on the common edge, as for a path inside one clock but with the skew
budget below. No synchronizer is needed and none is present. The sign-off
reads the two clocks as synchronous, so no clock group, false path or
multicycle path is needed for the crossings, and none is set. The clock tree
balances the two trees' mean insertion delays within 0.02 ns of each other
at every corner, so the whole budget is left to the chip.

Skew budget between the clock pins
----------------------------------

The chip brings both clocks from its divider and balances its own tree to
the block's two clock pins, so it needs a known share of skew between them.
Either clock may reach the block's registers up to 0.20 ns after the other,
late against early, at every corner and in both modes. The budget counts at
the registers, that is each pin's arrival plus the tree's delay at the slew
that the chip delivers, because the two pins feed separate trees. With both
pins driven as in the constraints (``sg13g2_buf_4``) it is the difference at
the pins, and the integration notes (section Clocks) say how to count it for
another slew. Before release 1.6 the chip had only the hold that the
crossings of each layout happened to keep, less the ECO stage's margin.

Skew of this kind moves the capture edge against the launch edge on the
crossings only, since a path inside one clock sees both of its ends move
together. Uncertainty set between the two clocks applies to exactly those
paths, in each direction on its own, so the constraints carry the budget
that way. As clock latency on one clock it would help one direction and
hurt the other, and would need a second timing run with the sign reversed.

Hold between the clocks is 0.25 ns, the specification's 0.05 ns plus the
0.20 ns budget. Setup needs more care. An uncertainty set between two clocks
replaces each clock's own uncertainty on those paths instead of adding to
it, so 0.20 ns alone would take away the 0.3 or 0.6 ns that a crossing has
today. The setup value is therefore the capturing clock's own uncertainty
plus 0.20 ns:

=========  ==========================  ===========  =========  =========
Mode       Direction                   Own setup    Setup      Hold
=========  ==========================  ===========  =========  =========
``func``   ``clk`` to ``s_axil_aclk``  0.6 ns       0.8 ns     0.25 ns
``func``   ``s_axil_aclk`` to ``clk``  0.3 ns       0.5 ns     0.25 ns
``shift``  ``clk`` to ``s_axil_aclk``  0.3 ns       0.5 ns     0.25 ns
``shift``  ``s_axil_aclk`` to ``clk``  0.3 ns       0.5 ns     0.25 ns
=========  ==========================  ===========  =========  =========

The crossings are short paths between two trees of the same mean insertion
delay, so the extra hold is what they lack. Run R47 timed release 1.5's
layout with these constraints (its section Paths between the clocks). In
each mode 267 of the 690 endpoints between the clocks kept less than
+0.10 ns at the fast corner, and the ECO stage pads them. Setup between the domains stays
about 2.6 ns at the slow corner (2.594 ns worst, the request, enable and
busy flags into ``clk``), with the extra 0.20 ns already counted, so pads of
a few tenths of a nanosecond cost no setup.

One consequence matters for the RTL. An AXI4-Lite input is due 10 ns after
an ``s_axil_aclk`` edge, which is exactly when the next ``clk`` edge comes,
so a path from an ``s_axil_*`` input straight into a core register has no
time at all. In the same way, an ``s_axil_*`` output that a core register
drives directly gets only the 0.4 ns between the ``clk`` edge at 10 ns and
its 9 ns output budget. Every AXI4-Lite port, ``s_axil_aresetn`` included,
must therefore be registered on ``s_axil_aclk`` inside ``dem_axil``.

Port budgets
------------

Port delays count from the mean clock arrival at the block's registers, not
from the clock pin. The SDC takes the clock argument from the sign-off
command's procedure ``at_mean_arrival``, which gives the bare clock before the clock
tree is built and adds a reference pin at the register nearest the mean
arrival afterwards. The flow must therefore source the SDC again after clock
tree synthesis, with ``::clock_tree_built`` set to 1, before it repairs
timing. Every input is driven by ``sg13g2_buf_4`` and every output drives
20 fF, clock ports included.

The minimum delays are 0 everywhere, as the specification gives them, and
the maximum delays are the specification's:

====================  ==============================================  ===============  =============  ============
Interface             Ports                                           Clock            Input max      Output max
====================  ==============================================  ===============  =============  ============
Sample input          ``s_axis_tvalid``, ``s_axis_tdata``,            ``clk``          3.5 ns
                      ``s_axis_tuser``
Carrier output        ``m_axis_tvalid``, ``m_axis_tdata``,            ``clk``                         4.5 ns
                      ``m_axis_tuser``, ``m_axis_tlast``
Core reset            ``rst_n``                                       ``clk``          3.5 ns (35%)
Scan                  ``scan_en``, ``scan_in``, ``scan_out``,         ``clk``          3.5 ns (35%)   4.5 ns (45%)
                      chains 0 to 5 and 7
AXI4-Lite scan chain  ``scan_in[6]``, ``scan_out[6]``                 ``s_axil_aclk``  7.0 ns (35%)   9.0 ns (45%)
AXI4-Lite             ``s_axil_*``, ``s_axil_aresetn`` included       ``s_axil_aclk``  10 ns          9 ns
Every port, shift     all of the above                                their clock      14 ns (35%)    18 ns (45%)
====================  ==============================================  ===============  =============  ============

What is left inside the block follows from the period, the budget and the
setup uncertainty, and the 5% derate then takes about a twentieth of it:

- Sample input: 10 - 3.5 - 0.3 = 6.2 ns from the pin to the first register,
  about 5.9 ns of cell and wire delay after the derate. The sample pins sit
  on the notch next to the FIFO, so this is ample.
- Carrier output: 10 - 4.5 - 0.3 = 5.2 ns from the clock edge to the east
  pins, of which the output register's clock-to-output takes about 0.5 ns
  at the slow corner. The output registers must sit near the east edge.
- AXI4-Lite: 20 - 10 - 0.6 = 9.4 ns in and 20 - 9 - 0.6 = 10.4 ns out, both
  on ``s_axil_aclk`` registers, as explained above.
- AXI4-Lite scan chain: 20 - 7 - 0.6 = 12.4 ns in and 20 - 9 - 0.6 = 10.4 ns
  out.
- Shift: 40 - 14 - 0.3 = 25.7 ns in and 40 - 18 - 0.3 = 21.7 ns out. Shift
  timing is set by hold, not setup.

Chain 6 holds the AXI4-Lite port's 224 flops, so its ``scan_in`` and
``scan_out`` are timed on ``s_axil_aclk`` in both modes, with the
specification's 35% and 45% of that clock's period. No chain's scan port
then crosses the clocks. Timed on ``clk``, the path from ``scan_in[6]`` into
the chain's first flop would be a crossing and take the 0.25 ns of hold.
In R47 it keeps +0.114 ns on ``s_axil_aclk`` and would have fallen to about
-0.09 ns on ``clk`` (an estimate, not timed). The scan stage gives this
chain the fixed index 6, whatever the placement, so that the constraints can
name its ports (Blowhole-DEM scan and reset simulation, section Chains).

Case analysis
-------------

These are the only timing exceptions. There are no false paths, multicycle
paths, clock groups or disabled arcs.

==========  ==================  ===========================================================
Mode        Case                Reason
==========  ==================  ===========================================================
``func``    ``scan_en`` = 0     The scan multiplexers stay on their data inputs and the
                                clock gates follow their functional enables, as in use.
``shift``   ``scan_en`` = 1     The chains are timed through the scan inputs and every
                                clock gate is forced open, as during a shift.
==========  ==================  ===========================================================

The resets are never held by case analysis. They are ordinary synchronous
inputs with their own input delays, in both modes.
