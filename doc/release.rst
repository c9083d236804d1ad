=============
Release notes
=============

Release 1.1
-----------

Release 1.1 is the 16-lane grade ``dmu16``, which returns one result every
8 cycles (15 Mpixel/s at 120 MHz). Its RTL is that of release 1.0 with the
lane count set to 16 by the define ``DMU_LANES``, and it was built with
``make LANES=16`` from commit 8979d39 in a fresh clone with an empty build
folder. Its whole sign-off run with ``--record`` ended in SIGNOFF PASS with
its outline goals judged, and its own checks passed. A fresh clone of
commit c074e5a, which adds only the recorded figures and the documents,
built the same layout and repeated that run with ``lock`` judged, with the
same figures, and its run with ``--release`` on that layout ended in
SIGNOFF PASS (30 checks passed, ``record`` among them). A fresh clone of
commit 8ea2f1c, which again changes only the documents and the run records,
built the same routed DEF and netlist and repeated the run with
``--record``, its own checks, the views and the run with ``--release``, all
passing with the same figures. On a replaced machine a fresh clone of
commit 9a5a39b, which adds only documents, run records and the density
configurations, did all of this again with the same DEF, netlist, figures
and verdicts. The README's second table of targets gives
every figure with the run that made it, and runs/signoff16_release.rst
records the runs. Release 1.0 is unchanged and rebuilds from commit d4cd918.

Deliverables
~~~~~~~~~~~~

``make LANES=16 views`` builds the hand-off views of the 16-lane grade from
its routed layout into ``build/dmu16/views`` and checks each of them against
the layout. Every view carries the cell name ``dmu16``.

==========================  ===============================================
View                        File
==========================  ===============================================
Layout                      ``dmu16.gds``
Abstract                    ``dmu16.lef``, with the keep-out square free of
                            obstructions
Timing models               ``dmu16_slow.lib``, ``dmu16_typ.lib``,
                            ``dmu16_fast.lib``
Netlist                     ``dmu16.v``, the final netlist
Parasitics                  ``dmu16.spef``
Constraints                 ``sdc/dmu_func.sdc``, ``dmu_bist.sdc``,
                            ``dmu_shift.sdc``, ``dmu_capture.sdc``, with
                            ``dmu_common.sdc``
Virus drop maps             ``ir/VDD_pins.png``, ``ir/VDD_Metal5.png``,
                            ``ir/VDD_TopMetal1.png`` and the same for
                            ``VSS``, with ``ir/VDD_drop.csv`` and
                            ``ir/VSS_drop.csv``
Tables of the integration   ``tables.rst`` (outline, pins, taps)
==========================  ===============================================

The die is 2,241.60 x 1,731.24 um (3,880,748 um2, aspect 1.295), with the
keep-out square of 355.56 um at the south-west corner, the same pins on the
same edges as release 1.0 at other positions, and the supply taps at the
quarters of the north edge and the thirds of the south edge. The
Integration notes give the tables of both grades and tell which release each
belongs to. The views of the two releases must not be mixed.

Figures
~~~~~~~

===============================  ==========================================
Figure                           Release 1.1 (``dmu16``)
===============================  ==========================================
Setup, slow corner               +0.433 ns (func, bist); +1.458 ns (shift,
                                 capture), the recovery check of
                                 ``rst_n``, with data setup at +3.539 ns
Hold, fast corner                +0.071 ns (func, bist), +0.064 ns (shift,
                                 capture)
Skew within ``clk``              0.276 ns
Static drop at the virus power   0.63% (7.62 mV) by the sign-off at
                                 91.1 mW, 0.98% (11.80 mV) by the router's
                                 analysis at 99.1 mW
Virus against workload power     1.222 (standard cells)
Throughput                       8.0176 cycles per pixel (limit 8.08)
Cells                            36,888 (buffers and ties aside), 47,320
                                 placed, 56.6% of the core
Scan                             8 chains of 857 to 858 flops
Coverage and mutants             100% of lines, 99.5% of branches; 90% of
                                 all mutants, 95% in control
===============================  ==========================================

Changes since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

* The lane count is the define ``DMU_LANES``, and every make target takes
  ``LANES=16`` to build the 16-lane grade beside the 12-lane one.
* The 16-lane floorplan takes its outline from the 16-lane netlist at 52%,
  and the grid's rows start one site further from the keep-out where a
  cell's n-well would reach into it.
* The change stage times and repairs all four modes, reads its wires with
  the kit's cut resistances and its constraints after the wires, as the
  sign-off does, and repairs hold to 0.03 ns instead of 0.05 ns
  (runs/hold_correlation.rst). This changes the layouts of both grades, so
  the 12-lane grade was signed off whole again at the same commit.
* ``make signoff`` of either grade also runs the GDS checks of the hand-off
  views on the routed GDS, the keep-out check among them.

Misses and open points
~~~~~~~~~~~~~~~~~~~~~~

* The kit's extra DRC rules are left out of the whole runs, as a release of
  over 10,000 cells does. The maximal deck with the latch-up rules ran apart
  on a copy of the release GDS from the fresh clone of c074e5a, on its own
  threads with patience 16 (``signoff/dmu16_extra_drc.toml``), and its 862
  rules with the main deck's found no marker in 2 hours 53 minutes, the
  latch-up part taking 2 hours 43 minutes (runs/extra_drc.rst).
* The block has no fill, and the kit's density rules, which the whole runs
  leave out, fail on it: run apart on the layouts of both grades at
  8ea2f1c, 13 minimum density rules fail in each, Activ and Metal1 to
  Metal5 lying at 16% to 27% against 35%, and TopMetal2, which belongs to
  the chip, at 0% (runs/density.rst). No layer is above its maximum. The
  kit's fill script fills only inside a seal ring, so it adds nothing to
  the block alone; the chip's fill must cover the block (Integration notes,
  section Fill and density).
* The sign-off's drop check reads about a third below the router's analysis
  of the same grid, because its network joins each cell's supply pin along
  the rail. Both are within 1.6%, and ``make LANES=16 power-ir`` holds the
  router's figure to that limit.
* The same four mutants survive as at 12 lanes (``u_mbist.bist_addr``,
  ``u_refine.spread[12]``, ``u_select.pixel_q``, ``u_refine.sel2_valid``),
  each argued in the Verification plan as not catchable within the
  Interface.
* The Liberty views carry the functional arcs only, and no exception that
  ends on a pin or a clock.
* Power is estimated without glitch power, at the typical corner only, and
  the chip's own drop to the taps adds to the block's.
* The change stage reads setup about 0.1 ns below the sign-off, because its
  extraction counts about 8% more capacitance. Hold agrees within a few ps.

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

``.ci/run`` took 565 s (9 minutes) from a fresh clone of commit a65ccb4
with an empty HOME on the new machine, with 18 of 18 steps passing: the
check of the two grades' design files, the layout steps of both grades up to
placement, and the functional checks, whose three testbench builds take most
of the time (mutants 564 s, coverage 433 s, bench 363 s). On the machine
before it, fresh clones of commits 5f4a758 and 8ea2f1c took 1,017 s and
954 s with the 17 steps of those commits.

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
``dmu16`` and lie in ``build/dmu16/views``. That grade is release 1.1
(above), and its views must not be mixed with those of release 1.0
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
* Density and metal fill were not checked at release; the kit's density
  rules, run later on the 12-lane layout of commit 8ea2f1c, which has the
  release's netlist and placement, fail for want of fill
  (runs/density.rst).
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
