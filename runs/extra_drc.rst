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
Density and metal fill were not checked.

Release 1.1, 16 lanes
---------------------

A first start on a copy of the 16-lane GDS from the fresh clone of commit 8979d39 (sha256 ``71f55b5d...``) ran for about 2 hours 15 minutes before the machine was shut down and ended the run.
By then every part but the two longest, the latch-up part among them, had ended with no marker; the run has no verdict.

The deck was started again at the beginning of a later session, on a copy of the 16-lane release layout that ``make LANES=16 final`` built in a fresh clone of commit c074e5a with an empty build folder, the layout that the recorded and release runs of release 1.1 read (GDS sha256 ``2c4539d6...``, DEF ``9fbcaa5a...``, netlist ``06f801d4...``).
It ran in the background with patience 16 (``signoff/dmu16_extra_drc.toml``), beside those runs and the continuous integration:

.. code-block:: text

   signoff run signoff/dmu16_extra_drc.toml --only drc -D layout=build/dmu16/extra_drc -D synth=build/dmu16/extra_drc/dmu.v \
       --out build/signoff/extra_drc16

The sign-off ran the six parts of the maximal deck on one thread each, four at a time, beside the main rules.
The part with the latch-up rules LU.c and LU.c1 took longest, 2 hours 43 minutes:

.. code-block:: text

   Rule LU.c: 0 error(s)
   Rule LU.c1: 0 error(s)
   Number of DRC errors for maximum rule set: 0
   2026-12-21 15:54:55 +0000: Memory Usage (1943768K) : KLayout DRC run for maximum ruleSet completed in 9768.9 seconds
   PASS  drc          3 of 3 items passed, 10409 s
           note: density was not checked
   SIGNOFF PARTIAL dmu16_extra_drc (not signed off): 1 passed; not run: lock, design, ...

The whole command took 173 minutes (2 hours 53 minutes).
The 862 rules of the main and the extra decks found no marker on the 16-lane layout, the latch-up rules LU.a, LU.c, LU.c1, LU.d and LU.d1 among them, and the GDS holds every shape and cell of the database.
Density and metal fill were not checked.

Release 1.3, the layout that the chip takes
-------------------------------------------

The deck ran on a copy of the release 1.3 layout that ``make LANES=16
CHANGE=spares final`` built in a fresh clone of commit 891ba63 with an empty
build folder (GDS sha256 ``35d767f8...``, DEF ``625dc3df...``, the routed DEF
of the recorded run in runs/spares_field.rst, and release 1.2's netlist from
synthesis ``7a7d0f8c...``), with patience 16, beside the whole sign-off runs
of release 1.3 in another clone and the density run:

.. code-block:: text

   signoff run signoff/dmu16_extra_drc.toml --only drc -D layout=build/dmu16_spares/extra_drc \
       -D synth=build/dmu16_spares/extra_drc/dmu.v --out build/signoff/extra_drc_spares

The six parts of the maximal deck ran on one thread each, four at a time,
beside the main rules. The part with the latch-up rules LU.c and LU.c1 took
longest, 1 hour 56 minutes:

.. code-block:: text

   Rule LU.c: 0 error(s)
   Rule LU.c1: 0 error(s)
   Number of DRC errors for maximum rule set: 0
   2026-12-22 14:55:17 +0000: Memory Usage (1832112K) : KLayout DRC run for maximum ruleSet completed in 6956.2 seconds
   PASS  drc          3 of 3 items passed, 7516 s
           note: density was not checked
   SIGNOFF PARTIAL dmu16_extra_drc (not signed off): 1 passed; not run: lock, design, ...

The whole command took 125 minutes. The 862 rules of the main and the extra
decks found no marker on release 1.3's layout, the latch-up rules LU.a, LU.c,
LU.c1, LU.d and LU.d1 among them, so the 3,492 spare and tie cells added no
fault, and the GDS holds every shape and cell of the database. Density was
run apart (runs/density.rst).

Release 1.4, the 16-lane layout that the chip takes
---------------------------------------------------

The deck ran on a copy of the release 1.4 layout that ``make LANES=16
CHANGE=regfix final`` built in the working copy with the files of commit
d2f001b (GDS sha256 ``984e5ae2...``, DEF ``bc049e7c...``, the routed DEF of
the recorded run in runs/regfix_change.rst, and release 1.4's netlist from
synthesis ``e83ed47d...``), with patience 16, beside the whole sign-off runs
of release 1.4 in fresh clones, the density run and CI:

.. code-block:: text

   signoff run signoff/dmu16_extra_drc.toml --only drc -D layout=build/dmu16_regfix/extra_drc \
       -D synth=build/dmu16_regfix/extra_drc/dmu.v --out build/signoff/extra_drc_regfix

.. code-block:: text

   Rule LU.c: 0 error(s)
   Rule LU.c1: 0 error(s)
   2026-12-23 01:38:50 +0000: Memory Usage (1832064K) : KLayout DRC run for maximum ruleSet completed in 3239.07 seconds
   PASS  drc          3 of 3 items passed, 3590 s
   SIGNOFF PARTIAL dmu16_extra_drc (not signed off): 1 passed; not run: lock, design, ...

The whole command took 60 minutes. The 862 rules found no marker on release
1.4's 16-lane layout, the latch-up rules among them, so the change's five
cells added no fault. The deck was not run on release 1.4's 12-lane layout.
