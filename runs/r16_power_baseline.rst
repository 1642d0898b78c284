R16: workload power of release 1.1, by group, unit and phase
=============================================================

Release 1.1 spends most of its power while it waits between symbols, and
this run measures how much and where before any register is gated. The
layout is R13's, rebuilt from commit c022b37 with ``make handoff THREADS=8``
(its routed DEF is R13's byte for byte), and ``make power-report`` measured
it. That target finds the phase boundaries of the sustained workload run in
a simulation of the RTL with the testbench and a monitor of the sequencer's
state and the re-indexer's busy flag, then runs the sign-off command's power
check four times: on the whole run, on the setup before the first load, and
on one steady-state window of each phase (symbol 3's load and its busy
phase, symbols counted from 0). The activity is the final netlist's at the
typical corner, with extracted wires and no glitches.

.. code-block:: text

   PHASE load_start 3 3375615
   PHASE busy_start 3 4283515
   PHASE busy_end 3 4410445
   whole: PASS  power  4 of 4 items passed   figures: power_mw=12.265
   load:  figures: power_mw=10.162           busy: figures: power_mw=62.017

By group
--------

Every row but leakage is internal plus switching power. The clock network
is the tree's buffers and the five clock gates, registers are the flops, and
SRAMs are the eight macros.

=========================  =========  ===========  ===========
Group                      Whole run  Load window  Busy window
=========================  =========  ===========  ===========
Clock network (mW)             3.527        3.371        4.727
Registers (mW)                 6.495        6.230       11.052
Combinational logic (mW)       0.773        0.072        6.246
SRAMs (mW)                     1.458        0.476       39.980
Leakage (mW)                   0.012        0.012        0.012
Total (mW)                    12.265       10.162       62.017
=========================  =========  ===========  ===========

By unit
-------

Synthesis flattens the block and keeps unit names on registers, SRAMs and
clock gates only, so the logic and the clock tree have rows of their own.

==============================  =====  =========  =====  =========  ===========  ===========
Unit                            Flops  Registers  SRAMs  Whole run  Load window  Busy window
==============================  =====  =========  =====  =========  ===========  ===========
``u_input``                       338      1.436  0.000      1.436        1.449        1.461
``u_fifo``                        156      0.597  0.308      0.905        0.946        0.720
``u_sequencer``                   321      1.325  0.000      1.325        1.364        1.373
``u_twiddle``                      29      0.122  0.401      0.523        0.158        3.383
``u_lane0``                       339      0.565  0.317      0.884        0.446       20.291
``u_lane1``                       339      0.571  0.316      0.889        0.446       20.231
``u_reindex``                     236      0.954  0.041      0.995        1.052        1.108
``u_pilot_store``                  75      0.299  0.076      0.375        0.359        0.703
``u_estimator0`` and ``1``        454      0.055  0.000      0.059        0.002        0.479
``u_combiner``                    933      0.083  0.000      0.085        0.002        0.810
``u_axil``                        223      0.479  0.000      0.479        0.480        0.480
top level                           2      0.009  0.000      0.009        0.009        0.009
clock tree                          0      0.000  0.000      3.518        3.363        4.710
logic not attributed to a unit      0      0.000  0.000      0.773        0.072        6.246
leakage                                                      0.012        0.012        0.012
Total                            3445      6.495  1.458     12.265       10.162       62.017
==============================  =====  =========  =====  =========  ===========  ===========

Of the 3,445 flops, 1,867 sit behind the five existing gates (lanes'
stages B to W, estimators, combiner) and take 0.47 mW. The other 1,578 are
clocked in every cycle and take 6.02 mW, and the clock tree's 3.5 mW is
mostly its trunk and the leaves of those same registers. Their power hardly
moves between the load and the busy phases, which shows that it is clock
power, not data.

By phase
--------

A busy phase runs from the end of a symbol's load, when the sequencer
leaves its load state, to the cycle in which its last carrier leaves. The
load is the rest from the first symbol's load on, and setup is the prologue
with the table writes. The load and busy powers are measured on symbol 3's
windows and applied to all four symbols.

=============  ==========  ==========  ============  ============
Phase          Time (us)   Time share  Power (mW)    Energy share
=============  ==========  ==========  ============  ============
setup               175.8       4.0 %        10.024         2.5 %
load              3,730.3      84.5 %        10.162        53.3 %
busy                507.7      11.5 %        62.017        44.3 %
Sum of phases     4,413.9     100.0 %        16.121
Whole run         4,413.9                    12.265
=============  ==========  ==========  ============  ============

The phases do not add up to the whole run: the sum is 3.86 mW higher, and
3.56 mW of that is in the SRAMs, almost all of it in the eight halves of
the four bank SRAMs. The banks' wrapper drives ``A_MEN`` and ``A_REN`` from
one net and ``B_MEN`` and ``B_WEN`` from another, and the SRAM Liberty gives
the access energy under the conditions ``A_MEN & !A_WEN & A_REN`` (48.3 pJ
a read) and ``B_MEN & B_WEN & !B_REN`` (58.9 pJ a write). The power analysis
takes each pin's probability on its own, so a port that is enabled in a
fraction p of the cycles is charged for p squared of them. In the whole run
bank 0 of lane 0 reads in 47,933 and writes in 49,152 of 441,385 cycles,
which is 1.18 mW by count against 0.159 mW as reported. The four banks
therefore take about 4.7 mW, not 0.64 mW. The busy window (p about 0.9) is
charged almost fully, so the sum of the phases is the nearer figure.

This is a property of the measurement, and it is the same in every run of
this release, since no SRAM access changes. The 15% aim is set against the
sign-off figure, 12.265 mW, so the release is judged against 10.4 mW on the
same measurement, and the corrected SRAM figure is given beside it.

What the gating can reach
-------------------------

The plan's table of gates covers 1,339 of the 1,578 ungated flops, which
take 5.17 mW of the registers' 6.50 mW here (the same flops, matched by
name with the gated netlist). The other 239 stay on the free clock: 58 port
registers of the input unit and 44 address and data registers of the
AXI4-Lite port, whose load is known only from the port in the same cycle,
and small banks that keep their enable muxes (0.85 mW together). The aim,
10.4 mW, needs 1.86 mW of the 5.17 mW and of the tree above those flops.

Not run: the power at the slow or fast corner (the sign-off command uses
the typical one), and glitch power, which the activity leaves out.
