R55: release 1.7's layouts, the SRAM clock taps from the first trial to the closed block
========================================================================================

Every layout below starts from release 1.6's placement, which release 1.7
does not change (synthesis, floorplan, scan and placement stages rebuilt
byte for byte from the same stamps), and builds the tree stage onward with
the SRAM clock schedule derived in R54 (runs/r54_sram_port_measurement.rst).
Each ran at eight router threads. The figures are the flow's own timing on
its extraction; the sign-off figures of the closed layout are in R56.

=======  ==========================================  ==========================================  =================================
Layout   What changed                                Outcome                                     Verdict
=======  ==========================================  ==========================================  =================================
a        one tap buffer per port, fed from the net   ten ports within 2.1 times the tolerance;   tree stage only; a second buffer
         nearest in time, placed at that net's       lane 0 bank 0's port A fed over 1,533 um,   for far nets
         driver (tolerance 0.03/0.05/0.075 ns)       0.99 ns of clock slew at the slow corner
b        tap beside the nearest pin of its net, a    routed block at +0.101 ns of hold before    closed timing; failed the clock
         second buffer beside the pins for a far     the ECO (R49: -0.669 ns), one ECO round:    balance check
         net; ECO sizes the taps ``buf_4`` to        hold +0.141, setup +0.948 ns, no delay
         ``buf_16``                                  cell set by hand; the taps came 0.08 to
                                                     0.23 ns early at the slow corner on the
                                                     routed wires
c        late tolerance 0.04/0.06/0.10 ns, early     before the ECO setup +1.137, hold +0.066    closed timing; failed the clock
         twice that, slew caps 80/200 ps; the ECO    ns; one round: hold +0.153 ns; FIFO and     balance check (seen to fail,
         sizes both buffers of a tap, ``buf_1`` to   lane 1 bank 0 port A 0.22 and 0.27 ns       doc/checks.rst)
         ``buf_16``                                  early at the slow corner, lane 0 bank 0
                                                     port A 0.063 ns late at the fast corner
d        late tolerance 0.06/0.09/0.15 ns, each      before the ECO setup +0.442, hold +0.087    failed the clock balance check on
         port's early tolerance its setup room (at   ns; one round: setup +0.914, hold +0.147    the registers' spread
         least twice the late one)                   ns; every port within its tolerance; core
                                                     registers over 0.219 ns at the slow corner
e        layout d's routed block; the leaf tuning    spread 0.164 ns; ECO: hold +0.087 to        closed; the sign-off's netlist
         sizes the buffer above the latest leaves;   +0.147 ns in one round, setup +0.443 to     reader refused a cell and a net
         the ECO ends when a round gains nothing     +0.898 ns, round 2 gained nothing           of one name (``sram_clock_tap_0``)
f        the taps' nets named apart from their       as layout e (R56)                           signed off, R56
         buffers
=======  ==========================================  ==========================================  =================================

Layout a
--------

The tree stage took each SRAM port onto a tap buffer fed from the ungated
net that brought its clock pins nearest the schedule, the buffer at the
net's driver. The nets early enough for port A's offsets (0.9 to 1.3 ns at
the slow corner) are few and central: ``clknet_1_0__f_clk`` at 0.46 ns,
``clknet_leaf_0_clk`` at 0.84 ns (seven loads) and the level-2 nets at 1.08
to 1.20 ns. A tap at the driver puts the whole wire to the macro on the
tap's own net, and lane 0 bank 0's port A, at the far west of the L, came
out with 0.99 ns of clock slew at the slow corner. The tap was then placed
beside the pin of its net nearest the port, where the net's wire already
runs, and a second buffer beside the pins was allowed for a far net.

Layouts b to d: where the taps land
-----------------------------------

The taps are chosen on the placement's wires, and the routed wires came
out faster: on layout b the ports arrived 0.08 to 0.23 ns earlier at the
slow corner than planned, outside that schedule's tolerance of 0.075 ns,
so the ECO stage failed its clock balance check although the block closed
timing (+0.141 ns of hold). Sizing both buffers of a tap, ``buf_1`` to
``buf_16``, on the extracted wires (layout c) brought most ports within
the tolerance but not the FIFO and lane 1 bank 0's port A, whose taps on
that layout could not be slowed further within the slew cap. Coming early costs only
setup, which every port A has in plenty (2.1 ns or more above the aim at
its input pins), so from layout d each port may come early by as much as
its setup cap leaves above the planned offset, at least twice the late
tolerance, and the schedule's late tolerance became 0.06/0.09/0.15 ns
(fast/typical/slow), with the offsets planned that much above the least
that hold needs. R54 gives the schedule that the closed layout uses.

On layout d the ECO stage failed on the core registers' spread, 0.219 ns at
the slow corner: two leaves under estimator 0's clock gate
(``clkbuf_leaf_32__00448_`` and ``clkbuf_leaf_33__00448_``) ended 0.17 ns
after their driver and held the late end, and no size of their own moved
them. The leaf tuning now sizes the tree buffer above the latest leaves
when that narrows the spread over all the registers; on layout d's routed
block that driver went from ``buf_2`` to ``buf_4`` and the spread to
0.164 ns (layout e).

Layout e: setup and the ECO's rounds
------------------------------------

Before the ECO, layout e's worst setup path was estimator 0's ``sample`` into
``pilot_estimate`` at +0.443 ns (the late leaves above); one round repaired
it and closed hold. The worst path is then release 1.6's, estimator 0's
``estimate[16]`` into the combiner's ``dot_imag0[31]``, at +0.898 ns in the
flow after round 1, 0.002 ns under the ECO's setup margin of 0.9 ns, and
+0.897 ns after round 2 (R49: +0.959 ns; now the launch clock comes
0.085 ns later and the capture clock 0.061 ns later on a core tree 0.08 ns
later, with 0.05 ns more of data path and a different credit for the
common clock path). Further rounds gained nothing on it,
so the ECO stage now ends when a round gains nothing on a missed margin and
reports the margin as missed; without that rule the same layout ran all
four rounds for +0.897 ns.

The sign-off's gate simulation and crossing checks on layout e stopped in
their netlist reader: the tap buffer and its net were both named
``sram_clock_tap_0``. Layout f names the nets apart and is otherwise
layout e.

Power of the taps
-----------------

See R56 for the closed layout's workload and its clock tree report.
