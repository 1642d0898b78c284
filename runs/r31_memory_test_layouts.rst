R31: first layouts with the memory test
=======================================

The netlist of commit 4e43167 adds the memory test: 823 flops (4,274
against 3,451) and 1,416 cells after synthesis (43,535 against 42,119), 8.7%
more cell area in the same outline. Every trial below is a whole layout in
the main build folder from the stage that its change touched, on that
netlist; the placement is the same from trial e on. Each ran in four to
eight minutes on eight threads.

========  ==============================================  ============  ================================
Trial     Change                                          Setup (ns)    Result
========  ==============================================  ============  ================================
a         collars held at their BIST pins, each SRAM      +0.955        ECO stopped: core registers
          port's BIST clock on a buffer of its own        at route      0.233 ns apart (slow); FIFO
          with its clock pin                                            clock 0.02 ns after the window
                                                                        (fast)
b         tree skew bound 0.10 ns (was 0.15)              .             stopped: seven SRAM clock pins
                                                                        late, 2.09 to 2.16 ns against
                                                                        a window up to 2.08 (slow)
c         BIST clock pin moved to its clock pin's leaf,   .             stopped: the two clocks' means
          buffers only for pins outside the window                      0.029 ns apart (slow) after the
                                                                        second reroute, 0.012 before it
d         balance rounds repeated, up to four, until the  +0.627        ECO passed
          routed gaps hold                                (ECO)
e         collars' read registers fixed at their pins     +0.567        stopped: spread 0.228 ns, the
                                                          at route      FIFO read gate's registers at
                                                                        2.16 to 2.22 ns
f         the FIFO's read registers fixed at the same     +1.140        stopped: spread 0.224 ns; FIFO
          pins                                            (ECO)         clock 0.038 ns late (fast)
g         end leaves sized (``buf_1`` to ``buf_16``); a   +1.140        stopped: spread 0.244 ns, the
          late SRAM buffer taken out                                    early leaf moved by no size
h         as g, with a buffer in front of an early leaf   +0.956        stopped: spread 0.170 ns; the
                                                          (ECO)         FIFO clock 0.059 ns late (fast)
                                                                        with no buffer
i         a late SRAM buffer fed from its leaf's parent   +0.245        stopped: setup lost to skew
          net, at the tree stage and in the ECO           at route      (below)
j         as h, with the SRAM window narrowed by          +0.924        stopped: the FIFO clock
          0.01 ns                                         (ECO)         0.069 ns late (fast)
k         as j, the parent net in the ECO only            +0.924        stopped: spread 0.235 ns after
                                                                        repair
l         as j, a late SRAM buffer fed from another net   +0.924        ECO passed: spread 0.170 ns,
          of the free core tree within 300 um, in the     (ECO)         means 0.011 / 0.008 / 0.002 ns
          ECO only                                                      (slow / fast / typical)
========  ==============================================  ============  ================================

The read paths
--------------

In trial d the worst path was lane 0 bank 1's ``A_DOUT[27]`` into the
collar's read register, +0.627 ns, with the lane's capture register
+0.65 ns behind it:

.. code-block:: text

   2.161  u_lane0.u_bank1.u_macro/A_CLK
   10.035 u_lane0.u_bank1.u_macro/A_DOUT[27]    7.874
   10.262 max_cap9290/X (sg13g2_buf_2)          0.225
   10.595 rebuffer1998/X (sg13g2_buf_2)         0.328
   10.600 u_collar_l0b1.read_word[27]/D

The pin is at x = 1,351 um, the collar's register had been placed at
x = 974 um inside its strip, pulled towards the compare logic, and the
lane's capture register sits at x = 538 um. The net took a buffer for the
macro output's 0.064 pF limit and a repair buffer. With each collar read
register fixed at its own pin (trial e on), the pin drives a register right
beside it and the wire to the capture register as in release 1.3, and the
worst slack at route went to +1.12 ns once the FIFO's registers were fixed
too.

The clock tree
--------------

Three causes of spread were found and each taken out where it arose:

* The FIFO's 57 read registers feed the lanes' loader registers on both
  arms, and placement spread them over 1,000 um, from x = 440 to 1,700 um.
  Their gated branch, one gate at their centre, ended 0.23 ns after the
  earliest registers (trial e). They are now fixed at the FIFO's pins beside
  the collar's read registers, and the branch spreads over 0.05 ns.
* A few free registers of lane 1's issue and capture control sit on leaves
  that drive two registers each near the top of the tree, at 1.88 ns
  against a mean of 1.97 ns. A smaller leaf buffer brings them earlier, not
  later, since it loads its driver less (1.866 ns with ``buf_1``, 1.883 with
  ``buf_4``, 1.855 with ``buf_8``). The ECO stage now puts a buffer in front
  of such a leaf and sizes the late leaves up (``tune_clock_leaves``).
* The tree builder put the FIFO's clock pins on a leaf whose parent,
  ``clkbuf_8_5__f_clk`` at (1,601, 983) um, serves lane 1's registers north
  of the FIFO; the leaf's wire ran from there round the macro to its pins
  on the south edge, 1.00 ns at the fast corner against registers up to
  0.90 ns. No size of the pin's buffer, and no buffer, brought it into the
  window. Feeding it from its leaf's parent net (trials i and k) loaded that
  net and moved other branches: in trial i, done at the tree stage, the
  worst path became estimator 0 into the combiner's products, launched
  0.22 ns after its capture (2.166 against 1.947 ns) at +0.245 ns. The ECO
  stage now feeds such a pin from whichever net of the free core tree
  within 300 um puts it inside the window, and only there: the FIFO's pins
  came from ``clknet_8_10__f_clk``, inside the window at every corner.

The SRAM window is also narrowed by 0.01 ns when a buffer is sized,
because the ECO's later repair and routing moved the registers' ends by up
to 0.015 ns.

Not traced: why trial a's tree spread more than release 1.3's at the same
skew bound beyond the three causes above; the memory test's gate adds a
branch of 821 registers over the whole block, from a gate 3 cells below the
root.
