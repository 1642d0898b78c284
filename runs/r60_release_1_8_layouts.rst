R60: release 1.8's layouts, the SRAM clock trunk and the ECO's hold repair
===========================================================================

Every layout here starts from release 1.6's placement (the same files by
content as R49's and R56's), so only the tree stage and what follows
change. The schedule is the one derived again in commit 764fbd9 with each
port's real common point: every port A on the trunk from the clock root's
net (0.02 to 0.05 ns more offset than from the level-1 net), every port B
on a core net tap (fewer delay cells than on the trunk for all four: 45 to
80 against 57 to 119 expected). Trials ran the tree stage alone with four
threads; layouts a to g ran ``make eco`` with eight.

Tree stage trials
-----------------

=======  ====================================================  ==================================================
Trial    Change                                                Result on the tree stage's estimate
=======  ====================================================  ==================================================
1        SRAM clock pins held off the clock net while the      core registers 0.11 ns earlier than release 1.6's
         tree is built; trunk hops of 350 um, ``buf_8``        tree at the slow corner (2.107 against 2.215 ns);
                                                               far ports 0.17 to 0.27 ns late at the fast corner
2, 3     hops of 700 and 1,000 um, ``buf_16``                  far ports 0.10 to 0.27 ns late
4, 5     the platform's clock wire values replaced by those    no change at all: the router prices clock trunks
         of R56's routed clock nets over 400 um (0.90 ohm,     by the layers they will take, not by the clock
         0.131 fF per um)                                      wire values
6        SRAM clock pins back in the tree (release 1.6's       far ports 0.06 to 0.10 ns late
         tree); hops of 600 um; north branch to lane 1 bank
         0 first
7        FIFO first on the centre branch; each branch's size   FIFO within tolerance; the carrier map and pilot
         the least late                                        store hung off the FIFO's leg 0.10 ns late
=======  ====================================================  ==================================================

Trial 1 was dropped for the aim of the core tree within 0.02 ns of release
1.6's; from trial 6 on, the tree builder takes the SRAM pins as sinks as it
did in release 1.6, and the trunk empties only the leaves that held them.

Layouts
-------

Layout a (the trunk's first buffer, ``buf_16``, beside the core tree's
first buffer, driving five legs; hops of 600 um) met the core tree's aim
(slow 2.252, fast 0.918, typical 1.404 ns against R49's 2.253, 0.906 and
1.396 ns) and set up +0.997 ns at the ECO's first check. Its ECO failed:
lane 0 bank 0's port A came +0.121 ns late at the fast corner and +0.151
ns at the slow one, later on the routed wires than on the tree stage's
estimate (+0.079 ns). The routed arrivals showed why: the first buffer's
net carried 1,759 um of wire to five legs, 0.07 ns for the buffer and 0.126
ns to the next. The ECO's hold round found 45 ends under the margin and
placed 1,108 buffers (1,093 ``buf_1``, 497 of them on scan inputs that met
the margin, 284 in chains), as R59 had traced on R56. Run again on layout
a's routed database with the repair padding only missed ends, it placed 43
buffers, then one more in a second round (+0.126 ns).

Layout b gave each branch a head buffer beside the first buffer (which then
drove three pins), used hops of 1,000 um, and the ECO's repair padded only
missed ends: 52 ends, 43 buffers, one round. It failed on lane 1 bank 0's
port A, +0.096 ns late at the fast corner: the north leg's first net was
routed 1,488 um round the pilot store, 0.174 ns.

Layout c hangs the three heads on the root's net itself, beside the core
tree's first buffer, so the trunk leaves the root's net at that point
without a buffer of its own (the root's net then has four loads, within the
fanout limit of 8). Every port came within its tolerance, the core tree met
its aim and the ECO ended after one hold round of 73 buffers. Its sign-off
(``make signoff``, which failed only on the committed views, still
release 1.7's) read setup +0.933 ns and hold +0.123 ns: the worst path ran
from the reset input ``rst_n`` into the sequencer's context clock gate. The
hold cells came to 1,305 (``runs/r60``, traced as in R59): the global route
stage padded 679 of them, with slack kept in hand, on clocks that it reads
late.

Layout d keeps the trunk and lets the tree and global route stages pad only
missed ends, as the ECO does; the placement came out byte for byte the same
(the changed setup script reran the placement stages). Hold cells fell to
1,084, but the sign-off read +0.952 ns on the same reset path. Traced on
its databases: the reset input's buffer had been sized to a delay cell and
two buffers stood on the reset tree's shared part, about 1.1 ns at the slow
corner, for the sake of 13 AXI4-Lite ends (``core_request``,
``reset_history[0]``, read data and response registers), 0.085 to 0.117 ns
of fast hold without them; every other end behind the tree paid in setup.

Trial e held the core reset's tree out of hold repair, run stage by stage
outside make. It closed (setup +1.133 ns in the flow, 1,114 hold cells),
but the stage runs lacked the typical corner, which make loads at every
stage, so its repairs differ from what the flow gives. Layout f is the same
change through make: its ECO stalled at +0.087 ns of hold on
``reset_history[0]``, a register behind the held tree that repair could pad
nowhere else. With the nets that drive only registers left open it closed,
but the reset path was back at +0.93 ns: the global route stage's setup
repair pads a few hold ends of its own, before the tree was held, and put a
``buf_1`` on the tree's trunk.

Layout g holds the core reset's tree through setup and hold repair at the
tree and global route stages and in the ECO, with its register-only nets
open. It went to sign-off (R61).

=======================================  ================  ================  ================  ================
Figure (flow, ECO stage)                 layout a          layout c          layout d          layout g
=======================================  ================  ================  ================  ================
latest port A at the fast corner, ns     +0.121            +0.048            +0.042            +0.047
core registers, slow / fast, ns          2.252 / 0.918     2.252 / 0.922     2.252 / 0.924     2.246 / 0.924
setup at the first check / after, ns     +0.997 / +0.999   +0.729 / +0.912   +0.839 / +0.921   +1.009 / +1.009
hold at the first check / after, ns      +0.043 / +0.131   +0.064 / +0.126   +0.035 / +0.126   +0.061 / +0.126
ECO hold rounds' cells                   1,108 (1 round)   73 (1)            65 (1)            53 (2)
hold cells in all                        not counted       1,305             1,084             949
setup / hold at sign-off, ns             not run           +0.933 / +0.123   +0.952 / +0.122   R61
result                                   failed (SRAM      reset path        reset path        signed off
                                         clock)
=======================================  ================  ================  ================  ================

Layout b (heads beside a first trunk buffer of its own, failed on lane 1
bank 0's port A at +0.096 ns) is left out of the table. Layout c's worst
setup paths in the flow were the reset input into the sequencer's context
clock gate and the re-indexer's ``store_next3[10]``; layout g's is
estimator 0's ``pilot_estimate[15]`` (+1.009 ns).

Layout c's SRAM clocks, as an example (layout g's are in R61; error against the plan in ns, late above zero; the
ratio of the routed arrival at the slow corner to that at the fast one,
against the plan's):

==============================  ================  =================  =======  ======
Port                            tree, fast/slow   routed, fast/slow  ratio    plan
==============================  ================  =================  =======  ======
FIFO A                          +0.013 / -0.015   -0.023 / -0.056    2.27     2.28
lane 0 bank 0 A                 +0.032 / -0.050   +0.031 / -0.036    2.29     2.53
lane 0 bank 0 B                 +0.008 / -0.041   +0.011 / -0.024    2.44     2.51
lane 0 bank 1 A                 +0.008 / -0.038   -0.001 / -0.025    2.42     2.47
lane 0 bank 1 B                 +0.017 / +0.072   +0.017 / +0.087    2.52     2.47
lane 1 bank 0 A                 +0.094 / -0.011   +0.048 / -0.074    2.19     2.61
lane 1 bank 0 B                 +0.031 / +0.036   +0.007 / -0.010    2.52     2.56
lane 1 bank 1 A                 +0.047 / -0.098   +0.006 / -0.152    2.22     2.58
lane 1 bank 1 B                 +0.044 / +0.076   +0.009 / +0.012    2.53     2.54
pilot store A                   +0.013 / -0.038   +0.001 / -0.053    2.43     2.57
carrier map A                   +0.003 / -0.065   +0.002 / -0.051    2.44     2.57
twiddle table A                 -0.001 / -0.155   -0.011 / -0.159    2.34     2.68
==============================  ================  =================  =======  ======

The near ports (carrier map, pilot store, twiddle table, lane 0 bank 1)
sit on their fast plan within 0.011 ns through stage buffers beside their
pins, and their ratios come closer to the plan's than R56's taps did. The
far ports (lane 0 bank 0, lane 1's banks) are reached only by long legs,
which scale 2.19 to 2.29 times, so they come 0.04 to 0.15 ns early at the
slow corner, within their early tolerance of 1.0 ns or more. Lane 1 bank
0's port A is the latest, 0.048 ns late at the fast corner against 0.06 ns:
its north leg goes round the pilot store and the FIFO, and is the limit of
how early a port A can be clocked from the root's net.

What was not done
-----------------

The shift scenes' wire values before the ECO (R59) were left as they are,
since the placement stages read the same setup. No layout tried a trunk
aimed by a fitted clock wire estimate: the router does not take one. The
tree stage trials 1 to 7 and trial e ran without the typical corner, so
their figures compare with each other and not with the layouts.
