R50: release 1.6's first release run, failed on a planted fault's build
=======================================================================

A clean clone of commit 18d1643, with an empty build folder, ran ``make
signoff SIGNOFF_FLAGS=--release THREADS=8``. The build was R49's, byte for
byte (below), and the sign-off command passed 31 checks, but it failed
``faults`` and so gave SIGNOFF FAIL; the target exited 2 after the own
checks, which all passed:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      9 of 9 items passed
   PASS  slack        30 of 30 items passed
   PASS  record       16 of 16 items passed
   FAIL  faults
         error stage_pin_register: the fault's build failed, which is no catch
   figures: ... power_mw=56.878 setup_slack_ns=1.0698 hold_slack_ns=0.12113 ...
   SIGNOFF FAIL blowhole_dem (not signed off): 31 passed; failed: faults; not applicable: frozen, levels

Five of the six planted faults were caught as before. The release-only
fault ``stage_pin_register`` puts registers between stage W and bank 0's
write pins in each lane; its build runs the layout to the ECO stage and
its command runs the stage check on ``8_eco.def``. The fault's patch
already widened the flow's clock stops so that the faulted block routes.
The ECO stage of release 1.6 now pads hold to 0.125 ns and sets delay
cells by hand where repair finds no room. On the faulted block it set 809
in its first round, mostly at the FIFO's ``A_DIN`` pins, and legalization
found no site for one of them:

.. code-block:: text

   Delay cells set by hand in round 1: 809 (u_fifo.u_sram.u_macro/A_DIN[0], ...)
   [INFO DPL-0009] Utilization: 58.3%
   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  eco_hold_1_57220016
   [ERROR DPL-0036] Detailed placement failed.
   Error: eco.tcl, 224 DPL-0036

The fault is about the stage check, not about hold, so commit 2c762cf
widens the ECO stage's hold stop in the fault's patch too (the faulted
build's ``eco_hold_margin`` is -10 ns). In a scratch clone the faulted
block then went through all four ECO rounds, ended at -0.750 ns of hold and
+0.918 ns of setup, and the stage check failed on it as it should::

    FAIL  u_lane1 write: 44 endpoints, worst path 2.14 ns (21.4%), slack 7.56 ns, below 65%,
          u_lane1.bank0_write_address_q[8]/Q -> u_lane1.u_bank0.u_macro/B_ADDR[8]

The release run R53 plants it again. The layout of the
release itself is unchanged, and the release was run again as R53.

The ECO stage that stopped here is the one that closed release 1.6's own
layout. That it cannot legalize its hand-set cells on a block with more
flops at the bank pins is a weakness of the hold fix at the SRAM pins: the
rows there have no room for more cells (R48).

The build's products were those of R49's working build, byte for byte,
so its layout is R49's picture:

.. image:: images/r49_final.png
   :width: 400


=================================  ================================================================
File in build/views/               SHA-256
=================================  ================================================================
``blowhole_dem.gds``               ``9336e58ace4dea3f5de972a9a09184d8bcb3d745019e9d0e6d352fff7b01a653``
``blowhole_dem.v``                 ``c190999c2b1cfd3c2a72b11fa0d9e446bb0817cfc13b02ce3774a7736a652604``
``blowhole_dem_power.v``           ``2844627d13da77356f9abdf40895be6539f5e7a301e283f97d17ed0ff2586074``
``blowhole_dem_slow.spef``         ``8066c290bd09028a723f81f400315e497a7f4f7a860476a6a5f16f8b21b2b6ec``
``blowhole_dem_fast.spef``         ``a0a0ec7fd4da693bc31ed06e108a349b448860a5e71330160fdb55bd772cb7de``
=================================  ================================================================

R51: density
------------

``make density`` (the sign-off command with
signoff/blowhole_dem_density.toml, ``--only drc``, four cores, 24 minutes)
on R49's build, whose GDS is the one above: the deck's other rules gave no
marker, and the window rules failed only in windows that overlap the notch
and in the chip-wide minima, with the same 41 markers as release 1.5's
R45:

.. code-block:: text

   FAIL  drc          3 of 18 items passed
         fail rule/AFil.g: 1 ... at (1265.52, 797.58)
         fail rule/AFil.g2: 5 ... at (800.00, 800.00), (400.00, 1195.16), (800.00, 1195.16) and 2 more
         fail rule/M1Fil.h: 5, M2Fil.h: 6, M3Fil.h: 6, M4Fil.h: 5, M5Fil.h: 5
         fail rule/GFil.g, M1.j to M5.j, TM1.c, TM2.c: 1 each

``make check-density-windows`` read the markers:

.. code-block:: text

   PASS  /var/cache/blowhole/density/drc/back.lyrdb: 0 markers
   PASS  /var/cache/blowhole/density/drc/front.lyrdb: 0 markers
   PASS  /var/cache/blowhole/density/drc/wells.lyrdb: 0 markers
   chip-wide minima: 9 markers (AFil.g, GFil.g, M1.j, M2.j, M3.j, M4.j, M5.j, TM1.c, TM2.c)
   windows over the notch: 32 markers in 6 windows
   PASS  windows wholly inside the L: 0 markers
   4 passed, 0 failed

So the nine windows that lie wholly inside the L pass every window rule
with the block's fill; the 32 window markers and the nine minima are the
chip's to meet (doc/integration.rst, Metal fill and density). The block
windows' own densities were not measured.

R52: the kit's extra DRC rules
------------------------------

``make drc-extra-rules`` (the sign-off command with
signoff/blowhole_dem_extra_rules.toml, ``--only drc``, four cores) on R49's
build, whose GDS is the one above, beside R50: the deck ran 862 KLayout
rules in 30 minutes, each of the six parts of the maximal rule set reported
``Number of DRC errors for maximum rule set: 0``, and the main decks found
no marker:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1816 s
         note: black boxes, not checked inside: RM_IHPSG13_1P_512x16_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist,
         RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_1024x32_c2_bm_bist (the kit's)
         note: density was not checked

Not checked: the inside of the kit's SRAMs, which the deck takes as black
boxes.
