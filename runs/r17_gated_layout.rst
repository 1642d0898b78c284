R17: first layout of the gated RTL, electrical check failed
============================================================

Commit 668e436 gates 1,339 more registers behind nineteen new clock gates
(doc/plan.rst, Power between symbols). The locked testbench passed on the
RTL before the layout (13 of 13 items, ``symbol_cycles`` 12,699 as before),
and synthesis gave 42,119 cells, 3,451 registers and 24 clock gates. This
run laid it out with ``make signoff THREADS=8`` from the working tree, so
that every check saw the new block once.

Power fell from 12.265 mW to 5.549 mW on the same workload, 55% below R13
and well past the 15% aim. The newly gated registers went from 5.17 mW to
0.30 mW and the clock network from 3.53 mW to 1.63 mW. The SRAMs stayed at
1.46 mW, since no access changed.

.. code-block:: text

   PASS  bench        13 of 13 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        4 of 4 items passed      power_mw=5.5493
   FAIL  electrical   17 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 4 pins over; worst
         u_pilot_store.read_data[43]$_DFF_P_/Q 312.5 fF (at most 300),
         u_combiner.combined_imag[1][7]$_DFF_P_/Q 306.5 fF (at most 300)
   FAIL  rebuilt      0 of 9 items passed     (views not yet rebuilt)
   FAIL  record       13 of 16 items passed   (power, setup slack and wire
                                               length moved from R13's record)
   SIGNOFF FAIL blowhole_dem (not signed off): 29 passed; failed: electrical, rebuilt, record

Every other sign-off check passed, DRC and LVS included. The stage balance
check passed 20 of 20 on R17's routed DEF, with the same worst paths as a
first run by hand on that DEF, which had failed only on the lanes' two new
read flags before they were given their stages. The target's other own
checks are not counted for this run: they started after the flow scripts
had been changed in the same working tree, so make rebuilt the layout under
them and their results belong to no single layout. Both lanes' issue stages rose
from 68.7% and 67.1% in R13 to 78.8% and 77.9%. The issue registers now
sit behind the pass gate, whose leaves end on average 0.14 ns after the
banks' clock pins at the slow corner; the rest of the rise (the worst
issue path went from 6.87 ns to 7.88 ns) was not traced in this run.

============  =======  =======
Stage         R13      R17
============  =======  =======
lane 0 I      68.7%    78.8%
lane 0 R      80.4%    81.8%
lane 0 B      78.5%    77.7%
lane 0 W      87.1%    88.0%
lane 1 I      67.1%    77.9%
lane 1 R      82.1%    81.8%
lane 1 B      80.4%    75.4%
lane 1 W      87.3%    87.2%
============  =======  =======

The four capacitance misses were flop outputs whose routed wires came out
a few percent above the placement estimate. The flow's design repairs now
keep 10% of the limit in hand (commit da81674), and R18 was laid out with
that. The clock tree of the core grew from 84 mm to 110 mm of wire and its
insertion delay at the slow corner from 1.62 ns to 2.11 ns, because every
new gate adds a level. The registers' spread rose from 0.18 ns to 0.40 ns
at the slow corner. Setup (+0.65 ns) and hold (+0.096 ns at the fast
corner) still passed at sign-off.

R18 (commit da81674, not recorded separately) then failed the electrical
check in another way. Its report on the extracted block:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 3 pins over; worst
        u_fifo.count[9]$_SDFF_PP0_/SCE 2.528 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
        max_cap11445/X 313.2 fF (at most 300)

The scan enable net in question was driven by one ``sg13g2_buf_2`` at
(2279, 654) um and reached two clock gates of lane 0 at x = 620 to 700 um.
The scan enable tree groups its sinks by place after global placement, but
the tree builder later moves every clock gate to the centre of its
registers (lane 0's capture gate went from (2242, 658) to (700, 446)), so
the gates' test enables were grouped by places that they left. The
capacitance miss was a repair buffer whose 370 um connection was routed
1,759 um long, which only the extracted wires show. Commit 85029ed moves
each gate to its registers' centre before the scan enable tree is built,
and lets the ECO stage count slew and capacitance misses on the extracted
wires and run repair_design when there are any. R19 is that layout.
