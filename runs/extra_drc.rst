Extra DRC rules on the release layout
=====================================

Release 1.0 was signed off with the kit's main DRC rules, as a release of over 10,000 cells is, and the extra rules were run apart on the same GDS (``signoff/dmu_extra_drc.toml``, ``--only drc``).
At release the well, n-buried-layer, front-end and back-end parts had found nothing, and the kit's maximal deck with the latch-up rules was still running after 154 minutes at patience 8.

The deck was started again on a copy of the release GDS and netlist from commit d4cd918 (sha256 ``477be906...``), with the patience doubled to 16 and the layout given by variables:

.. code-block:: text

   signoff run signoff/dmu_extra_drc.toml --only drc -D layout=build/extra_drc -D synth=build/extra_drc/dmu.v \
       --out build/signoff/extra_drc_max

The sign-off ran the maximal deck in six parts of one thread each, four at a time, beside the main rules.
The part with the latch-up rules LU.c and LU.c1 took longest:

.. code-block:: text

   Rule LU.c1: 0 error(s)
   Number of DRC errors for maximum rule set: 0
   2026-12-21 08:15:36 +0000: Memory Usage (1700824K) : KLayout DRC run for maximum ruleSet completed in 7921.99 seconds
   PASS  drc          3 of 3 items passed, 8776 s
           note: density was not checked

The 862 rules of the main and the extra decks found no marker, the latch-up rules LU.a, LU.c, LU.c1, LU.d and LU.d1 among them.
Density and metal fill were not checked, and the 16-lane layouts were not run with the extra rules.
