R73: the sticky status bits' single clears, signed off on release 1.10's layout
===============================================================================

Commits 81c12c3 and 8c4576e change the cases and add ``make
status-mutants``; the RTL, constraints and flow are release 1.10's.
``make signoff SIGNOFF_FLAGS=--record THREADS=8 CORES=4-11`` ran in the
working build from an empty build folder, from synthesis to the hand-off
views, the sign-off command and the project's own checks, in 18 min 32 s,
and the target exited 0. The build started at 8c4576e; commit 4f969d1,
which changes doc/verification.rst and doc/checks.rst only, was made
during the build, before the sign-off command started.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  bench        16 of 16 items passed, 17 s
   PASS  coverage     3 of 3 items passed, 72 s
   PASS  slack        30 of 30 items passed, 103 s
   PASS  clocks       16 of 16 items passed, 159 s
   PASS  gatesim      24 of 24 items passed, 346 s
   PASS  power        4 of 4 items passed, 356 s
   PASS  mutants      2 of 2 items passed, 601 s
   PASS  ir           2 of 2 items passed, 633 s
   PASS  lvs          13 of 13 items passed, 715 s
   PASS  drc          3 of 3 items passed, 748 s
   PASS  faults       5 of 5 items passed, 42 s
         note: 1 faults are planted only at a release
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_fifo_peak=195 bench_symbol_cycles=12699 synth_cells=43448 ...
            power_mw=57.34 setup_slack_ns=0.95544 hold_slack_ns=0.11897 ...
   SIGNOFF PASS blowhole_dem: 31 passed; not applicable: frozen, levels, record

The bench and the gate simulations ran the new cases:

.. code-block:: text

   run tags: 10 of 10 symbols, 1474 carriers checked, 38043 cycles, 0 errors
   run cut_window: 6 of 6 symbols, 2226 carriers checked, 78515 cycles, 0 errors

``tags`` has 91 commands (release 1.10: 89) and ``cut_window`` 114 (110);
the other runs' images are unchanged. The figures written to
runs/signoff.csv equal R70's, so the file is unchanged. Every own check of
the target passed on the same layout, as in R70 and R71.

The layout is R70's: the build products equal R70's byte for byte, and so
does the layout picture (runs/images/r70_final.png).

==========================  ====================
File                        SHA-256 (first 16)
==========================  ====================
``blowhole_dem.gds``        ``2e9510a2ace92260``
``blowhole_dem.v``          ``7403d0f78b7f55f8``
``blowhole_dem_power.v``    ``56d14fe390e4ae70``
``blowhole_dem_slow.spef``  ``46f469ad294c7b3c``
``blowhole_dem_fast.spef``  ``8539b0a9729ae784``
``final.png``               ``cc6b5ff29f94f450``
==========================  ====================

Beside it, CI (``.ci/run`` with an empty HOME) passed on a clean clone of
4f969d1 in 9 min 3 s, with ``make status-mutants`` catching 20 of 20 and
the unchanged RTL passing 11 of 11 runs.

Not run here: the release-only planted fault (R74 plants it), the kit's
extra DRC rules and the density deck (R72 ran them on the same GDS).
