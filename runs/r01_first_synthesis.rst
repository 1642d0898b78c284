R01: first synthesis of the full RTL
====================================

The whole RTL, every unit at full size with ``INTERP_TAPS`` = 2, was
synthesized at the slow corner with every register kept (``make synth``,
commit b6781b8).

============================  ==========
Figure                        Value
============================  ==========
Cells                         43,920
Cells without buffers, ties   42,244
Registers                     3,952
Clock gates                   5
Cell area                     576,716 um2
SRAM area                     1,481,903 um2
Slack estimate                0.00 ns
============================  ==========

The plan expects about 34,000 placed cells, and ``INTERP_TAPS`` is the
parameter that sets the size. At 2, its lowest accepted value, the design is
already 29% over (43,920 synthesized, 48,945 placed in R02), and 3 or 4 only
add cells (each estimator grows from 3,920 to 7,517 cells at 4 taps). So
``INTERP_TAPS`` stays at 2, the setting nearest the plan.

The excess is in the combiner, which alone takes about 18,000 cells: eight
exact 16 x 16 products for conj(H) Y, four squares for the CSI, the
reciprocal by pipelined division, and two 34 x 13 products for P x R, as
the plan's arithmetic states them. The lanes take about 5,450 cells each and
the estimators 3,920 each. The cell area (0.58 mm2 before scan, 0.63 mm2
with it) is close to the plan's 0.62 mm2, so the outline follows the plan's
proportions although the count is higher. No function was cut or padded.

Synthesis also reported 90 unread register bits, which it removed, and 106
register bits that are constant from reset on, which the register policy
keeps. Those are RTL clean-ups for the next round.
