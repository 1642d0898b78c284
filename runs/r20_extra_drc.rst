R20: the kit's extra DRC rules on the release layout
=====================================================

The sign-off command leaves the kit's extra DRC rules out of a release of
over 10,000 cells, and the sign-off configuration left them out of every
run, so until now no run had checked them on this block. This run checks
them once, on the GDS of R19, which the release run R21 rebuilt byte for
byte (sha256 ``87fb0b27...``), so it is the release layout.

``make drc-extra-rules`` runs the sign-off command's ``drc`` check with the
configuration signoff/blowhole_dem_extra_rules.toml, which is the sign-off
configuration with ``[decks] extra_rules = true``, into an output folder of
its own. On one core it took 55 minutes, 38 of them in the kit's maximal
rule set.

.. code-block:: text

   signoff run signoff/blowhole_dem_extra_rules.toml -j 1 --only drc --out build/drc-extra-rules-r19
   PASS  drc          3 of 3 items passed, 3285 s
         note: black boxes, not checked inside: RM_IHPSG13_1P_512x16_c2_bm_bist,
         RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist,
         RM_IHPSG13_2P_1024x32_c2_bm_bist (the kit's)
         note: density was not checked
   deck: ran 862 KLayout rules
   Number of DRC errors for maximum rule set: 0

The maximal rule set reported 292 rules, each with 0 errors, and the main
decks found no marker either, so there is nothing to fix or to list. The
sign-off command printed no note that the extra rules were left out, which
it does on every run that leaves them out (R21's ``drc`` check has that
note). The same configuration on R13's layout, run earlier as a trial,
also passed (3631 s).

Not checked: the kit's density rules, which the configuration does not turn
on (the block's GDS has no metal fill), and the inside of the kit's SRAMs,
which the deck takes as black boxes.
