R03: clock tree depth and the balance of the two trees
======================================================

The first clock tree was built with the fanout limit of eight, a skew bound
of 0.15 ns and a limit of 160 um between tree buffers. The core tree came
out 29 to 31 levels deep with 1,038 buffers, and the tree builder reported:

.. code-block:: text

   [INFO CTS-0957] A tree is built to end up to 2211 ps later than it could: paths into a later tree would miss hold.
   [INFO CTS-0901]  Latency 3662.4 - 3788.4 ps, skew 126.0 ps, largest slew at a register 83.5 ps, wire 95189 um
   [INFO CTS-0995] The tree is very deep.

The depth came from the buffer distance. The root sits at the south pins,
and the far end of the L is nearly 3 mm away along the wires, so every path
took as many hops as the longest one. With no distance set the tree has 10
to 11 levels. We kept the fanout limit and the skew bound and dropped the
distance.

The AXI4-Lite tree then ended 1.3 ns before the core tree at the slow
corner, against a required balance. Letting the tree builder delay it for
hold closed only part of the gap (1.80 against 1.31 ns). We now build both
trees on their own and put a chain of ``sg13g2_buf_2`` between the port and
the AXI4-Lite tree, adjusted one buffer at a time on the placement and again
on the global routes.

========================  ============  ============  ===============  ===============
Tree                      Core levels   Core, slow    AXI4-Lite, slow  Gap slow, fast
========================  ============  ============  ===============  ===============
160 um buffer distance    29 to 31      3.75 ns       2.70 ns          1.05, 0.48 ns
no distance, no chain     10 to 11      1.80 ns       1.31 ns          0.49, 0.28 ns
no distance, chain of 12  10 to 11      1.89 ns       1.86 ns          0.03, 0.01 ns
========================  ============  ============  ===============  ===============

The last row is on extracted wires after routing, the others are
placement estimates. The first chain removal at the global routes moved
the ``s_axil_aclk`` port onto the buffer's output net, which the sign-off's
netlist then read as an open port (R05).
