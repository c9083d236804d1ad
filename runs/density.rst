Density rules on the release layouts
====================================

The whole runs of both grades leave the kit's density rules out, and say so
(``note: density was not checked``). The layout has no metal or active fill:
the flow places filler cells in the rows and draws nothing else. This run
measures the density of the release 1.1 layout and of the 12-lane layout
of the same commit against the kit's density rules, so that the chip
integration knows what the block lacks.

Run
---

``signoff/dmu16_density.toml`` is ``signoff/dmu16.toml`` with the kit's
density rules switched on (``decks.density``) and patience 16. It ran on the
16-lane layout built in the fresh clone of commit 8ea2f1c (routed DEF
sha256 ``9fbcaa5a...``, the release 1.1 layout, runs/signoff16_release.rst),
in that clone, after its whole runs had ended:

.. code-block:: text

   signoff run signoff/dmu16_density.toml --only drc --out build/dmu16/signoff/density

The drc check ran the kit's main rules and its density rules in 2,066 s (the
density part 1,445 s). The main rules found no marker, as in the whole runs;
13 density rules failed, and the run ended in SIGNOFF FAIL:

.. code-block:: text

   FAIL  drc          3 of 16 items passed, 2066 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1120.80, 865.62) in dmu
           fail rule/AFil.g2: 1 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.' at (400.00, 400.00) in dmu
           fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.' at (1120.80, 865.62) in dmu
           fail rule/M1Fil.h: 2 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (400.00, 400.00) in dmu, (1841.60, 1331.24) in dmu
           fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' at (1120.80, 865.62) in dmu
           fail rule/M2Fil.h: 19 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (800.00, 1331.24) in dmu, (400.00, 1331.24) in dmu, (1600.00, 400.00) in dmu and 16 more
           fail rule/M3.j: 1 of '5.17. M3.j: Min. global Metal3 density [%]: 35.00.' at (1120.80, 865.62) in dmu
           fail rule/M3Fil.h: 13 of '5.18. M3Fil.h: Min. Metal3 and Metal3:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1841.60, 1331.24) in dmu, (1841.60, 1200.00) in dmu, (1841.60, 400.00) in dmu and 10 more
           fail rule/M4.j: 1 of '5.17. M4.j: Min. global Metal4 density [%]: 35.00.' at (1120.80, 865.62) in dmu
           fail rule/M4Fil.h: 14 of '5.18. M4Fil.h: Min. Metal4 and Metal4:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1841.60, 1331.24) in dmu, (400.00, 400.00) in dmu, (1841.60, 1200.00) in dmu and 11 more
           fail rule/M5.j: 1 of '5.17. M5.j: Min. global Metal5 density [%]: 35.00.' at (1120.80, 865.62) in dmu
           fail rule/M5Fil.h: 3 of '5.18. M5Fil.h: Min. Metal5 and Metal5:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (400.00, 400.00) in dmu, (1841.60, 1200.00) in dmu, (1841.60, 1331.24) in dmu
           and 1 more in report.json
   SIGNOFF FAIL dmu16_density (not signed off): 0 passed; failed: drc; not run: lock, design, ...

The one more is ``rule/TM2.c`` (minimum global TopMetal2 density 25%). The
kit's density table, from the deck's log:

======================  ==========  ============
Layer                   Density     Kit's range
======================  ==========  ============
Activ                   27.25%      35% to 55%
GatPoly                 15.95%      at least 15%
Metal1                  25.70%      35% to 60%
Metal2                  16.21%      35% to 60%
Metal3                  19.48%      35% to 60%
Metal4                  19.29%      35% to 60%
Metal5                  26.50%      35% to 60%
TopMetal1               26.86%      25% to 70%
TopMetal2               0.00%       25% to 70%
======================  ==========  ============

The 12-lane layout
------------------

``signoff/dmu_density.toml`` does the same for ``signoff/dmu.toml``. It ran
on the 12-lane layout built in the same clone (routed DEF sha256
``688e2e94...``, runs/signoff12_rerun.rst):

.. code-block:: text

   signoff run signoff/dmu_density.toml --only drc --out build/signoff/density

The drc check took 2,312 s (the density part 1,633 s, beside the fill run
below). The main rules found no marker, and the same 13 minimum density
rules failed, ``rule/TM2.c`` the last:

.. code-block:: text

   FAIL  drc          3 of 16 items passed, 2312 s
           fail rule/M1Fil.h: 3 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (400.00, 400.00) in dmu, (400.00, 800.00) in dmu, (1808.00, 1308.56) in dmu
           fail rule/M2Fil.h: 20 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (400.00, 1308.56) in dmu, (1600.00, 400.00) in dmu, (1600.00, 800.00) in dmu and 17 more
           fail rule/M3Fil.h: 13 of '5.18. M3Fil.h: Min. Metal3 and Metal3:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1808.00, 1308.56) in dmu, (1808.00, 1200.00) in dmu, (1808.00, 400.00) in dmu and 10 more
           fail rule/M4Fil.h: 13 of '5.18. M4Fil.h: Min. Metal4 and Metal4:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1808.00, 1308.56) in dmu, (1808.00, 1200.00) in dmu, (1808.00, 400.00) in dmu and 10 more
           fail rule/M5Fil.h: 3 of '5.18. M5Fil.h: Min. Metal5 and Metal5:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (400.00, 400.00) in dmu, (400.00, 800.00) in dmu, (1808.00, 1308.56) in dmu
   SIGNOFF FAIL dmu_density (not signed off): 0 passed; failed: drc; not run: lock, design, ...

with AFil.g, AFil.g2 and M1.j to M5.j failing once each as at 16 lanes.

======================  ==========  ==========  ============
Layer                   12 lanes    16 lanes    Kit's range
======================  ==========  ==========  ============
Activ                   27.11%      27.25%      35% to 55%
GatPoly                 15.91%      15.95%      at least 15%
Metal1                  25.81%      25.70%      35% to 60%
Metal2                  16.31%      16.21%      35% to 60%
Metal3                  19.62%      19.48%      35% to 60%
Metal4                  19.41%      19.29%      35% to 60%
Metal5                  26.77%      26.50%      35% to 60%
TopMetal1               27.33%      26.86%      25% to 70%
TopMetal2               0.00%       0.00%       25% to 70%
======================  ==========  ==========  ============

The kit's fill script on a copy
-------------------------------

The kit's KLayout fill script, which fills Activ and GatPoly, Metal1 to
Metal5 and the top metals, ran in batch mode from the kit's folder on a copy
of the 16-lane GDS, with the output written beside the copy. It ended after
41 minutes (40 of them in the Activ and GatPoly part) and wrote a layout
with no shape on any fill layer (datatype 22), the same as its input but
for the times stamped by the GDS writer. Its fill area is the inside of the
seal ring (``EdgeSeal.holes`` in the kit's fill macros), and the block has
no seal ring, which belongs to the chip. Run on the merged chip, inside the
chip's seal ring, it fills the block's empty area with the rest of the die;
the kit's no-fill layers (datatype 23 of each filled layer) keep it out of
an area such as the keep-out where that is wanted. The filled chip was not
made here, so no run shows that the fill brings the block within the kit's
ranges.

Reading
-------

Every failure is a minimum: no layer is above its maximum, and GatPoly and
TopMetal1 meet their global minimum. Activ and Metal1 to Metal5 lie below
the global 35% because the block has no fill, and the 800 um windows fail
where the macros, the keep-out square and the wide channels leave metal
sparse (the windows at the south-west corner, over the keep-out, and along
the east edge). TopMetal2 belongs to the chip (Requirements, layers), so the
block draws nothing on it and ``TM2.c`` can be met only by the chip.

The block is therefore handed over without fill, and the chip's fill must
bring Activ, GatPoly and Metal1 to TopMetal2 within the kit's ranges over the
block as over the rest of the die, keeping out of the keep-out square
(Integration notes, section Fill and density). Density is an open item of
both releases.

Release 1.3
-----------

``signoff/dmu16_spares_density.toml`` is ``signoff/dmu16_spares.toml`` with
the density rules switched on and patience 16. It ran on the release 1.3
layout that ``make LANES=16 CHANGE=spares final`` built in a fresh clone of
commit 891ba63 (routed DEF ``625dc3df...``, the layout of the recorded run in
runs/spares_field.rst), beside the whole sign-off of the same layout in
another clone and the maximal deck:

.. code-block:: text

   signoff run signoff/dmu16_spares_density.toml --only drc --out build/signoff/density_spares

The drc check took 2,121 s. The main rules found no marker, the GDS held
every shape and cell of the database, and the same 13 minimum density rules
failed as on release 1.1, ``rule/TM2.c`` the last. Against release 1.1,
the cells that releases 1.2 and 1.3 put in place of fillers raised Activ and
Metal1 a little, and one fewer 800 um window of Metal1 fails (release 1.2
was not measured alone):

.. code-block:: text

   FAIL  drc          3 of 16 items passed, 2121 s
           fail rule/M1Fil.h: 1 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (400.00, 400.00) in dmu
           fail rule/M2Fil.h: 19 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (800.00, 1331.24) in dmu, (400.00, 1331.24) in dmu, (1600.00, 400.00) in dmu and 16 more
           fail rule/M3Fil.h: 13 of '5.18. M3Fil.h: Min. Metal3 and Metal3:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1841.60, 1331.24) in dmu, (1841.60, 1200.00) in dmu, (1841.60, 400.00) in dmu and 10 more
           fail rule/M4Fil.h: 14 of '5.18. M4Fil.h: Min. Metal4 and Metal4:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1841.60, 1331.24) in dmu, (400.00, 400.00) in dmu, (1841.60, 1200.00) in dmu and 11 more
           fail rule/M5Fil.h: 3 of '5.18. M5Fil.h: Min. Metal5 and Metal5:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (400.00, 400.00) in dmu, (1841.60, 1200.00) in dmu, (1841.60, 1331.24) in dmu
   SIGNOFF FAIL dmu16_spares_density (not signed off): 0 passed; failed: drc; not run: lock, design, ...

with AFil.g, AFil.g2, M1.j to M5.j and TM2.c failing once each. The kit's
density table, from the deck's log:

======================  ===========  ===========  ============
Layer                   Release 1.1  Release 1.3  Kit's range
======================  ===========  ===========  ============
Activ                   27.25%       27.50%       35% to 55%
GatPoly                 15.95%       15.85%       at least 15%
Metal1                  25.70%       26.03%       35% to 60%
Metal2                  16.21%       16.31%       35% to 60%
Metal3                  19.48%       19.60%       35% to 60%
Metal4                  19.29%       19.33%       35% to 60%
Metal5                  26.50%       26.50%       35% to 60%
TopMetal1               26.86%       26.86%       25% to 70%
TopMetal2               0.00%        0.00%        25% to 70%
======================  ===========  ===========  ============

As on releases 1.0 and 1.1, every failure is a minimum that the chip's fill
must meet over the block. Release 1.3 is the layout that the chip takes, so
these are the figures that the chip's fill starts from (Integration notes,
section Fill and density).

Release 1.4, the 16-lane layout that the chip takes
---------------------------------------------------

``signoff/dmu16_regfix_density.toml`` is ``signoff/dmu16_regfix.toml`` with
the density rules switched on and patience 16. It ran on the release 1.4
layout that ``make LANES=16 CHANGE=regfix final`` built in the working copy
with the files of commit d2f001b, whose routed DEF (``bc049e7c...``) is that of
the recorded run in runs/regfix_change.rst, beside that whole sign-off in a
fresh clone:

.. code-block:: text

   signoff run signoff/dmu16_regfix_density.toml --only drc --out build/signoff/density_regfix

The drc check took 1,174 s. The main rules found no marker, the GDS held
every shape and cell of the database, and the same 13 minimum density rules
failed as on release 1.3, with the same counts of failing 800 um windows
(Metal1 1, Metal2 19, Metal3 13, Metal4 14, Metal5 3). The five cells of the
change leave every layer's density as on release 1.3 to two decimals:
Activ 27.50%, GatPoly 15.85%, Metal1 26.03%, Metal2 16.31%, Metal3 19.60%,
Metal4 19.33%, Metal5 26.50%, TopMetal1 26.86% and TopMetal2 0.00%. The
12-lane layout of release 1.4 was not measured.
