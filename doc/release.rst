=============
Release notes
=============

Release 1.0
-----------

Release 1.0 of ``dmu`` is the 12-lane grade (``LANES`` at its default of
12), built from commit d4cd918 in a fresh clone with an empty build folder.
Its whole sign-off run with ``--record`` ended in SIGNOFF PASS, its own checks
passed (``make own-checks``), and the run with ``--release`` at commit
3729c0e, which only adds the recorded figures and moves the sign-off's tap
points onto the released outline, ended in SIGNOFF PASS (30 checks passed).
The README's table of targets gives every figure with the run that made it,
and runs/signoff_release.rst records both runs.

Deliverables
~~~~~~~~~~~~

``make views`` builds the hand-off views of the 12-lane grade from the
routed layout into ``build/views`` and checks each of them against the
layout. Every view carries the cell name ``dmu``.

==========================  ===============================================
View                        File
==========================  ===============================================
Layout                      ``dmu.gds``
Abstract                    ``dmu.lef``, with the keep-out square free of
                            obstructions
Timing models               ``dmu_slow.lib``, ``dmu_typ.lib``,
                            ``dmu_fast.lib``
Netlist                     ``dmu.v``, the final netlist
Parasitics                  ``dmu.spef``
Constraints                 ``sdc/dmu_func.sdc``, ``dmu_bist.sdc``,
                            ``dmu_shift.sdc``, ``dmu_capture.sdc``, with
                            ``dmu_common.sdc``
Virus drop maps             ``ir/VDD_pins.png``, ``ir/VDD_Metal5.png``,
                            ``ir/VDD_TopMetal1.png`` and the same for
                            ``VSS``, with ``ir/VDD_drop.csv`` and
                            ``ir/VSS_drop.csv``
Tables of the integration   ``tables.rst`` (outline, pins, taps)
==========================  ===============================================

The RTL, the testbench, the constraints, the flow scripts, the sign-off
configuration and the documents are the repository itself. The Integration
notes tell the chip integrator how to use the views.

The repository also builds a 16-lane grade, whose views carry the cell name
``dmu16`` and lie in ``build/dmu16/views``. That grade is not part of release
1.0 and is not released, and its views must not be mixed with those above
(Integration notes, section Grades).

Changes since the first routed layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The power grid runs on Metal5 and TopMetal1 across the whole core, with
  each tap pair centred on its point (Grid on Metal5 and TopMetal1, under
  runs/).
* The lane column counters are three named registers, so the register
  checks pair them by name.
* A start in BIST mode is ignored (Interface, F9).
* The testbench settles and tests the open interface cases and injects a
  BIST fault in each of the 13 macros.
* A change stage on the routed database repairs what extraction at the
  sign-off's corners still finds.

Misses and open points
~~~~~~~~~~~~~~~~~~~~~~

* The kit's extra DRC rules are left out of the whole runs, as a release of
  over 10,000 cells does. They ran once apart on the release layout: the well
  and n-buried-layer rules ended after 12 minutes with no marker, the
  front-end and back-end rules found nothing. The kit's maximal deck, which
  holds the remaining extra rules with the latch-up rules (LU.*), was still
  running after 154 minutes when this release was written. A later run with
  more patience, on a copy of the same GDS, ran the deck in six parts of one
  thread each beside the main rules, 862 rules in all, and found no marker in
  2 hours 26 minutes, the latch-up part alone taking 2 hours 12 minutes
  (runs/extra_drc.rst).
* Density and metal fill are not checked.
* The sign-off's drop check reads about a third below the router's analysis
  of the same grid (0.61% against 0.90% on ``VDD``), because its network joins
  each cell's supply pin along the rail. Both are within 1.6%, and the own
  check ``make power-ir`` holds the router's figure to that limit.
* Four mutants of the sign-off's draw survive, each argued in the
  Verification plan as not catchable within the Interface.
* The sign-off's rtl check leaves 452 compare points, the popcount next states
  of the lane column counters, to random cycles; the equivalence check proves
  the netlists whole.
* The Liberty views carry the functional arcs only, and no exception that
  ends on a pin or a clock.
* Power is estimated without glitch power, at the typical corner only, and
  the chip's own drop to the taps adds to the block's.

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

``.ci/run`` took 912 s (15 minutes) from a fresh clone with an empty HOME,
with 11 of 11 steps passing. The three testbench builds of the functional
checks take most of it.
