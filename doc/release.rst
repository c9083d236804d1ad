=============
Release notes
=============

Release 1.4
-----------

Release 1.4 mends the register port's reset in both grades, so that a
``cfg_rst_n`` that asserts at the ``cfg_clk`` edge that launches a write can
no longer apply the write in part (Design review, S5). It is an engineering
change on the routed layout of release 1.0 at 12 lanes, under the level
``dmu_regfix``, and of release 1.3 at 16 lanes, under ``dmu16_regfix``, and it
is the layout that the chip takes in either grade. The RTL, testbench and
layout scripts of the earlier releases are not edited. ``make CHANGE=regfix``
and ``make LANES=16 CHANGE=regfix`` build the start release with its own
stages, apply ``eco/regfix/rtl.patch`` to a copy of the frozen RTL or of
release 1.2's patched copy, synthesize it and run ``flow/regfix.tcl`` on the
start release's routed database, in ``build/dmu_regfix`` or
``build/dmu16_regfix``.

Changes since releases 1.0 and 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``req_pin`` and ``for_host`` take the port reset only at a ``cfg_clk``
  edge, and the load enable of the crossing registers reads a held
  acknowledge, ``ack_held``, in place of ``reg_ack`` (Specification, section
  Resets). ``reg_ack`` and ``reg_rdata`` still read 0 at once in either
  reset, and a request held through ``cfg_rst_n`` is still taken again.
* A request held through a ``cfg_rst_n`` that holds no ``cfg_clk`` edge is
  now acknowledged up to the tenth edge after the release, because a request
  captured just before the pulse is carried out first, unacknowledged
  (Interface, section Register handshake). In the scan modes such a pulse
  does not reach the handshake (Design review, P1).
* The register port reset test (``make CHANGE=regfix check-reg-reset``)
  passes on the mended port and fails on the port of releases 1.0 to 1.3
  (Verification plan, section Status).
* The layouts keep the start release's pins, pin order, outline, placed
  cells, clock tree, scan chains and supply wiring, and the 16-lane layout
  keeps release 1.3's spare field, none of it used. The change adds one
  register, one clock buffer and three or four gates in free sites
  (runs/regfix_change.rst).
* The views keep the cell names ``dmu`` and ``dmu16`` and the abstracts of
  releases 1.0 and 1.1, so the chip takes the new GDS, netlist, Liberty views
  and SPEF without a floorplan change. They replace the start release's views
  as a set.

Releases 1.0 to 1.3 keep the fault. Where one of them is used, hold
``cfg_rst_n`` released while a write may be launched, or write again after
the reset any register that a write in flight could have reached.

Sign-off runs
~~~~~~~~~~~~~

The runs were made in fresh clones beside the lock, with empty build folders.

=======  ==========================================================  =========================
Commit   Run and result                                              Record
=======  ==========================================================  =========================
d2f001b  ``make LANES=16 CHANGE=regfix signoff                       runs/regfix_change.rst
         SIGNOFF_FLAGS=--record``: releases 1.1, 1.2 and 1.3
         rebuilt to their signed-off routed DEFs, then the
         change; SIGNOFF PASS, 30 checks passed with ``lock``,
         ``frozen``, ``equiv`` and the goals judged. The own
         checks stopped at the spare-field check, which looked
         for the field's lists in the wrong folder
8311a27  ``make LANES=16 CHANGE=regfix own-checks`` in that clone,   runs/regfix_change.rst
         moved on to the commit that mends the lists' folder:
         every own check passed
8311a27  ``make CHANGE=regfix signoff SIGNOFF_FLAGS=--record``:      runs/regfix_change.rst
         release 1.0 rebuilt to its signed-off routed DEF, then
         the change; SIGNOFF PASS, 30 checks passed, own checks
         pass, the register port test among them
f2bbe8d  ``make LANES=16 CHANGE=regfix signoff                       runs/regfix_change.rst
         SIGNOFF_FLAGS=--release`` in the 16-lane clone, moved on
         (no stage rebuilt): SIGNOFF PASS, 31 checks passed with
         ``record`` comparing 17 of 17 figures, own checks pass
69766e6  ``make CHANGE=regfix signoff SIGNOFF_FLAGS=--release`` in   runs/regfix_change.rst
         the 12-lane clone, moved on (no stage rebuilt): SIGNOFF
         PASS, 31 checks passed with ``record`` comparing 17 of
         17 figures, own checks pass
=======  ==========================================================  =========================

``make views`` in both clones, moved on to 480fab2, which carries this
guide's tables of release 1.4, passed 54 checks at 12 lanes and 56 at 16, with
the abstracts of releases 1.0 and 1.1 line for line, and ``views-faults``
showed five checks at 12 lanes and six at 16 failing on their bad copies.
The density rules on the 16-lane GDS fail on the same 13 minimums as on
release 1.3, for want of fill (runs/density.rst), and the maximal deck with
the latch-up rules found no marker on it in 862 rules (runs/extra_drc.rst).
Neither ran on the 12-lane GDS of release 1.4.

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

``.ci/run`` passed 35 of 35 steps in 835 s (14 minutes) from a fresh clone of
f2bbe8d with an empty HOME, beside the maximal DRC deck on two threads. It
adds to the steps of release 1.3 the register port test on both ports (1 s),
release 1.0 routed on to release 1.4 with its frozen table and supply wiring
(200 s), and release 1.4 on the release 1.3 layout that it builds with its
frozen table (122 s). The testbench step runs on release 1.4's 16-lane patched
copy in place of release 1.2's (822 s, the longest step). A first run at
8311a27 failed its 16-lane change steps, because the change took release
1.1's folder from the ``BUILD`` that CI passes down in the environment and
read the 12-lane layout; the folder is now named outright.

Release 1.3
-----------

Release 1.3 is release 1.2 with a field of spare cells, so that a fault found
after the masks are made can be mended in the metal and via layers alone
(Integration notes, section Spare cells). It keeps release 1.2's function,
cells, places, clock tree, pins, outline and supply wiring. It is signed off at
commit 7312047 under the level ``dmu16_spares``. ``make LANES=16
CHANGE=spares`` builds release 1.1 in ``build/dmu16`` and release 1.2 in
``build/dmu16_score_min`` with their own stages, and runs ``flow/spares.tcl``
on release 1.2's routed database in ``build/dmu16_spares``.

Changes since release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

* 160 clusters of spare cells, 3,492 cells with their ties, on a 150 um grid
  and along every macro channel and corridor, with a large cluster beside
  the depth output's registers; the 11 clusters nearest the units most likely
  to change hold four flops with buffers for reset and scan enable
  (runs/spares_field.rst).
* Every spare input is tied low through a tie cell of its own cluster, spare
  outputs are open, and every spare and tie is ``dont_touch``.
* The own scan checks leave the spare flops out by name, and the spare-field
  check measures the field (Verification plan, section Status).
* The views add the spare list ``dmu16_spares.csv`` and keep the cell name
  ``dmu16`` and release 1.1's abstract, so the chip takes the new GDS,
  netlist, Liberty views and SPEF without a floorplan change.
* A metal-only change on the field was tried once on a scratch copy and is
  not released (runs/spares_field.rst, section Trial of the metal-only
  procedure).

Sign-off runs
~~~~~~~~~~~~~

The runs were made in fresh clones beside the lock, with empty build folders.

=======  ==========================================================  =========================
Commit   Run and result                                              Record
=======  ==========================================================  =========================
7312047  ``make LANES=16 CHANGE=spares signoff                       runs/spares_field.rst
         SIGNOFF_FLAGS=--record``: releases 1.1 and 1.2 rebuilt to
         their signed-off routed DEFs, then the field; SIGNOFF
         PASS, 30 checks passed with ``lock``, ``frozen``,
         ``equiv`` and the goals judged, own checks pass
7312047  ``signoff run signoff/dmu16_spares.toml --release`` on      runs/spares_field.rst
         that layout: SIGNOFF PASS, 31 checks passed with
         ``record`` compared
7312047  ``make LANES=16 CHANGE=spares views`` in that clone: 54      runs/spares_field.rst
         checks passed and one failed, because the Integration
         notes did not yet carry release 1.3's tables at that
         commit; the abstract is release 1.1's line for line
891ba63  ``make final`` in another fresh clone: release 1.0's        runs/spares_field.rst
         routed DEF ``688e2e94...``, as signed off
891ba63  ``make LANES=16 CHANGE=spares spares-trial``: the           runs/spares_field.rst
         metal-only trial, 8 of 8 checks of a partial sign-off
         passed with ``base_layers`` kept; not released
891ba63  The kit's density rules on release 1.3's GDS: 13 minimum    runs/density.rst
         rules fail for want of fill, as on releases 1.0 and 1.1
891ba63  The maximal deck with the latch-up rules on a copy of       runs/extra_drc.rst
         release 1.3's GDS: no marker in 862 rules, the
         latch-up rules among them (2 hours 5 minutes)
7c124ac  A fresh clone built at 9676b71 and moved on to 7c124ac,     runs/spares_field.rst
         the last commit that changes more than documents (the CI
         script): ``make final`` and ``make LANES=16
         CHANGE=spares final`` gave the routed DEFs of releases
         1.0 to 1.3 unchanged, ``make LANES=16 CHANGE=spares
         signoff SIGNOFF_FLAGS=--release`` ended in SIGNOFF PASS
         with 31 checks and ``record`` compared, the own checks
         passed, and ``make LANES=16 CHANGE=spares
         views`` passed 56 checks, ``views-faults`` six failing on
         bad copies
=======  ==========================================================  =========================

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

``.ci/run`` took 1,998 s (33 minutes) from a fresh clone of commit 7c124ac
with an empty HOME, with 28 of 28 steps passing, while a whole sign-off of
release 1.3 ran beside it on the same machine; at bec6444, alone, it took
1,055 s. Beside the steps of releases 1.0 to 1.2 it adds release 1.3's field
on the release 1.2 layout that it builds (15 s), the field's frozen table
(158 s) and the spare-field check with its fault case (10 s). The frozen
check passing there shows that the field repeats on a layout built on four
threads. A first run at 9676b71 failed its frozen step, because it asked for
the goals with ``--only``, where the locked goals on throughput and die have
no figures; the step now runs the frozen check alone.

Deliverables
~~~~~~~~~~~~

``make LANES=16 CHANGE=spares views`` builds the views of release 1.3 into
``build/dmu16_spares/views``, with the same files and names as release 1.2's
and the spare list ``dmu16_spares.csv``. Its check shows that ``dmu16.lef``
is release 1.1's line for line, so the chip takes the new GDS, netlist,
Liberty views and SPEF without a floorplan change. They replace release
1.2's views as a set.

Release 1.2
-----------

Release 1.2 is the 16-lane grade with the register ``SCORE_MIN``, which clears
the valid bit of results that score below it (Specification, section Score
threshold). It is an engineering change on the routed layout of release 1.1,
signed off at commit 2513f12 under the level ``dmu16_score_min``. The RTL,
testbench and layout scripts of release 1.1 are not edited. ``make LANES=16
CHANGE=score_min`` builds release 1.1 in ``build/dmu16`` with its own stages,
applies the patches of ``eco/score_min`` to a copy of ``rtl/`` and ``tb/``,
synthesizes it and runs ``flow/score_min.tcl`` on release 1.1's routed
database, all in ``build/dmu16_score_min``. The 12-lane grade does not take
the change.

Changes since release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

* ``SCORE_MIN`` at 0x28 (Interface, section Registers), with a threshold copy
  for each of the two rows in flight and a row tag on each pixel: 34 new flops,
  16 registers with new logic, 206 gates copied in and 58 swept.
* The testbench gains a register test, a threshold test and a mid-row write
  test, each run after a run of release 1.1 (Verification plan, section
  Release 1.2 runs), and eight mutants of the patched RTL that they catch.
* The layout keeps release 1.1's outline, pins, pin order, placement, clock
  tree and supply wiring. The new flops are scan flops in the eight chains,
  now of 861 and 862 flops, and the change added 255 cells and removed 58,
  with no start cell moved (runs/score_min_change.rst).
* The views keep the cell name ``dmu16`` and release 1.1's abstract, so the
  chip takes the new GDS, netlist, Liberty views and SPEF without a floorplan
  change (Integration notes, section Grades).

Sign-off runs
~~~~~~~~~~~~~

The runs were made in fresh clones beside the lock, with empty build folders.

=======  ==========================================================  =========================
Commit   Run and result                                              Record
=======  ==========================================================  =========================
2513f12  ``make LANES=16 CHANGE=score_min signoff                    runs/score_min_change.rst
         SIGNOFF_FLAGS=--record``: SIGNOFF PASS, 30 checks passed
         with ``lock``, ``frozen``, ``equiv`` and the goals judged,
         own checks pass
2513f12  ``signoff run signoff/dmu16_score_min.toml --release`` on   runs/score_min_change.rst
         that layout: SIGNOFF PASS, 31 checks passed with
         ``record`` compared
60f75c8  ``make final`` and ``make LANES=16 final`` in a second      runs/score_min_change.rst
         fresh clone: the routed DEFs of releases 1.0 and 1.1,
         identical to the signed-off ones
fb1d8b3  ``make LANES=16 CHANGE=score_min views`` in that clone: 54  runs/score_min_change.rst
         checks passed, ``views-faults`` shows five failing on bad
         copies
bec6444  A third fresh clone, at the last commit that changes more   runs/score_min_change.rst
         than documents: ``make final`` and ``make LANES=16
         CHANGE=score_min final`` gave the same routed DEFs of
         releases 1.0, 1.1 and 1.2, the own checks passed, and
         ``--release`` ended in SIGNOFF PASS with 31 checks and
         ``record`` compared
=======  ==========================================================  =========================

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

``.ci/run`` took 1,055 s (18 minutes) from a fresh clone of commit bec6444
with an empty HOME, with 25 of 25 steps passing. Beside the steps of releases
1.0 and 1.1 it applies the patches, runs the sign-off's lock, design and bench
checks of release 1.2 on the patched copy (1,039 s on two threads, the longest
step) and its mutant check (13 s), and routes release 1.1 on from placement
(174 s), applies the change (85 s), runs the frozen check (73 s) and compares
the supply wiring (6 s). The frozen check passing there shows that the change
repeats from a layout built on four threads.

Deliverables
~~~~~~~~~~~~

``make LANES=16 CHANGE=score_min views`` builds the views of release 1.2 into
``build/dmu16_score_min/views``, with the same files and names as release
1.1's. Its check also shows that ``dmu16.lef`` is release 1.1's line for line.
The netlist, GDS and SPEF differ from release 1.1's, so the views of the two
releases must not be mixed.

Release 1.1
-----------

Release 1.1 is the 16-lane grade ``dmu16``, which returns one result every
8 cycles (15 Mpixel/s at 120 MHz). It is built with ``make LANES=16`` from
commit 8979d39. Its RTL is that of release 1.0 with the lane count set to 16
by the define ``DMU_LANES``, frozen at commit 5019a74, which changes no logic:
the 12-lane netlist synthesized from it is identical to release 1.0's.
Commits c074e5a and 8ea2f1c add only ``README.rst``, ``doc/`` and ``runs/`` to
8979d39, and 9a5a39b adds the two density configurations under ``signoff/``
as well. The layout reads none of these files. The README, section Targets and
measured results, gives every figure with the run that made it, and the run
records hold the reports.

Changes since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

* The lane count is the define ``DMU_LANES``, and every make target takes
  ``LANES=16`` to build the 16-lane grade beside the 12-lane one.
* The 16-lane floorplan takes its outline from the 16-lane netlist (36,888
  cells and 6,860 flops, runs/synth16.rst) at 52% and 1.3:1, which gives a
  core of 2,211.36 x 1,701.00 um and the die given under Deliverables. That
  die area joins the limits as the outline goal (at most 3,885,000 um2). The
  grid's rows start one site further from the keep-out where a cell's n-well
  would reach into it.
* The change stage times and repairs all four modes, and it now times hold as
  the sign-off does (runs/hold_correlation.rst). It used to read the wires with
  a thousandth of an ohm in each via, where the kit gives 20 ohms, and to choose
  the register that the port delays count from before the wires were read,
  which made it read hold up to 68 ps above the sign-off. It now reads the wires
  with the kit's cut resistances and the constraints after them, and repairs
  hold to 0.03 ns instead of 0.05 ns.
* The change stage changes the layouts of both grades, so the 12-lane grade was
  signed off whole again at 8979d39 (runs/signoff12_rerun.rst). Setup is
  +0.557 ns (+0.573 ns before), hold +0.083 ns in every mode (+0.078 ns in
  shift and capture before) and the cell area 332 um2 smaller, so
  ``runs/signoff.csv`` was recorded again.
* ``make signoff`` of either grade also runs the GDS checks of the hand-off
  views on the routed GDS, the keep-out check among them.

Sign-off runs
~~~~~~~~~~~~~

Each run was made in a fresh clone with an empty build folder. The 12-lane
runs at the same commits are listed too, because the change stage changed that
grade's layout.

=======  =====  ==================================================  ==========================
Commit   Lanes  Run and result                                      Record
=======  =====  ==================================================  ==========================
8979d39  16     ``make LANES=16 signoff SIGNOFF_FLAGS=--record``:   runs/signoff16_release.rst
                SIGNOFF PASS, 28 checks passed, the outline goals
                on die area and aspect among them, own checks
                pass. The clone did not lie beside the lock, so
                ``lock`` was not applicable.
8979d39  12     ``make signoff SIGNOFF_FLAGS=--record``: SIGNOFF    runs/signoff12_rerun.rst
                PASS, 29 checks passed, five not applicable, own
                checks pass
c074e5a  16     The same ``make`` beside the lock: SIGNOFF PASS     runs/signoff16_release.rst
                with ``lock`` judged, 29 checks passed, the same
                15 figures, own checks pass, ``make LANES=16
                views`` passes its 53 checks
c074e5a  16     ``signoff run signoff/dmu16.toml --release`` on     runs/signoff16_release.rst
                that layout: SIGNOFF PASS with ``record``
                compared, 30 checks passed
c074e5a  12     ``make signoff SIGNOFF_FLAGS=--record`` with        runs/signoff12_rerun.rst
                ``lock`` judged: SIGNOFF PASS, 29 checks passed,
                the same figures, own checks pass, ``make views``
                passes its 53 checks
c074e5a  16     The kit's maximal DRC deck, apart on a copy of the  runs/extra_drc.rst
                GDS: no marker in 2 hours 53 minutes
=======  =====  ==================================================  ==========================

Where the runs were repeated
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The recorded runs of both grades, the release run and the views were
repeated twice more, each time in a new fresh clone beside the lock with an
empty build folder. Each grade's routed DEF and synthesized netlist came out
the same as in the clone of c074e5a. ``make LANES=16 signoff
SIGNOFF_FLAGS=--record`` and ``make signoff SIGNOFF_FLAGS=--record`` each ended
in SIGNOFF PASS (29 checks passed, ``lock`` and the outline goals judged) with
the same 15 figures and their own checks passing, ``signoff run
signoff/dmu16.toml --release`` ended in SIGNOFF PASS with ``record`` compared
(30 checks passed), and ``make LANES=16 views`` and ``make views`` each passed
their 53 checks. The records are runs/signoff16_release.rst and
runs/signoff12_rerun.rst.

* Commit 8ea2f1c, on the first machine. The GDS differs from that of the
  c074e5a clone only in the times that the GDS writer stamps. The kit's density
  rules were run apart on both layouts of this clone (runs/density.rst).
* Commit 9a5a39b, on a new machine after the first was replaced.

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

Misses and open points
~~~~~~~~~~~~~~~~~~~~~~

* The kit's extra DRC rules are left out of the whole runs, as a release of
  over 10,000 cells does. The maximal deck with the latch-up rules ran apart
  on a copy of the release GDS from the fresh clone of c074e5a, on its own
  threads with patience 16 (``signoff/dmu16_extra_drc.toml``), and its 862
  rules with the main deck's found no marker in 2 hours 53 minutes, the
  latch-up part taking 2 hours 43 minutes (runs/extra_drc.rst). An earlier
  start on the GDS of 8979d39 was ended after about 2 hours 15 minutes by a
  machine shutdown, with the two longest parts unfinished.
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

``.ci/run`` took 565 s (9 minutes) from a fresh clone of commit a65ccb4 with an
empty HOME on the new machine, idle otherwise, with 18 of 18 steps passing.
The steps are the check of the two grades' design files, the layout steps of
both grades up to placement, which ended after 4 minutes, and the functional
checks, which took the rest (mutants 564 s, coverage 433 s, bench 363 s).
Each of their three testbench builds compiles one very large function before
its runs start. On the machine before it, fresh clones of commits 5f4a758 and
8ea2f1c took 1,017 s and 954 s with the 17 steps of those commits.

Release 1.0
-----------

Release 1.0 of ``dmu`` is the 12-lane grade (``LANES`` at its default of
12), built from commit d4cd918 in a fresh clone with an empty build folder.
Later commits build the same 12-lane netlist and placement, with the change
stage's repair in every mode (runs/signoff12_rerun.rst) and its hold timing as
the sign-off's (runs/hold_correlation.rst), so their routed layout differs
from release 1.0 (Release 1.1, section Changes since release 1.0). The README's
table of targets gives every figure with the run that made it.

Changes since the first routed layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL was frozen at commit 8799864, and two changes followed, each with its
reason in its commit:

* The lane column counters became three named registers, so the sign-off's
  register check pairs them by name (6cf5ff2).
* A start in BIST mode is ignored, as the settled F9 case of the Interface and
  its failing test asked (d4cd918).

Other changes:

* The power grid runs on Metal5 and TopMetal1 across the whole core, with
  each tap pair centred on its point (Grid on Metal5 and TopMetal1, under
  runs/).
* The testbench settles and tests the open interface cases and injects a
  BIST fault in each of the 13 macros.
* A change stage on the routed database repairs what extraction at the
  sign-off's corners still finds.

The outline derived from the frozen netlist was a die of 2,209.44 x
1,708.56 um (3.775 mm2), which the sign-off limits hold as goals on the die
area and aspect ratio. The released netlist, 359 cells smaller, gives a die of
2,208.00 x 1,708.56 um (3.7725 mm2) with a core of 2,178 x 1,678 um, which
holds its cells and the 13 macros at 52%.

Sign-off runs
~~~~~~~~~~~~~

=======  ==================================================  ========================
Commit   Run and result                                      Record
=======  ==================================================  ========================
d4cd918  ``make signoff SIGNOFF_FLAGS=--record``: SIGNOFF    runs/signoff_release.rst
         PASS, own checks pass (``make own-checks``)
3729c0e  ``signoff run signoff/dmu.toml --release`` on that  runs/signoff_release.rst
         layout: SIGNOFF PASS, 30 checks passed
d4cd918  The kit's maximal DRC deck, apart on a copy of the  runs/extra_drc.rst
         GDS: no marker in 2 hours 26 minutes
=======  ==================================================  ========================

Commit 3729c0e only adds the recorded figures and moves the sign-off's tap
points onto the released outline. The 12-lane runs at later commits read the
layout of the later change stage and are listed under Release 1.1.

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

Results of releases 1.0 to 1.3
------------------------------

This table stood in the README until release 1.4. Each column comes from a
whole sign-off run with ``--record`` in a fresh clone of the commit named, and
from the own checks that the same ``make`` ran on that layout. The 16-lane run at 8979d39 gave every figure of its column, and the
release run at c074e5a compared them with ``runs/signoff.csv``. Timing is at
the slow corner (1.08 V, 125 C) with 5% OCV and the specification's
uncertainty, hold also at the fast corner, on wires extracted from the routed
layout. The 16-lane limits are in ``signoff/dmu16.limits.toml``, and releases
1.2 and 1.3 are held to the same limits under their own names. The spare
rows hold release 1.3 to the plan's field.

===================  ==============================  ================================  ================================  ================================  ================================
Target               Limit                           1.0, d4cd918                      1.1, c074e5a                      1.2, 2513f12                      1.3, 7312047
                                                     runs/signoff_release.rst          runs/signoff16_release.rst        runs/score_min_change.rst         runs/spares_field.rst
===================  ==============================  ================================  ================================  ================================  ================================
Setup, slow corner   slack >= 0 at 8.333 ns (40 ns   +0.573 ns (func, bist), +3.263    +0.433 ns (func, bist), +1.458    +0.433 ns (func, bist), +1.458    +0.434 ns (func, bist), +1.455
                     in shift, capture)              ns (shift, capture), the smaller  ns (shift, capture), the          ns (shift, capture), as in        ns (shift, capture)
                                                     of setup and recovery, which at   recovery check of ``rst_n`` at a  release 1.1
                                                     later commits is the recovery     register's reset pin, with data
                                                     check of ``rst_n``                setup at +3.539 ns
Hold, fast corner    slack >= 0                      +0.052 ns (shift, capture),       +0.071 ns (func, bist), +0.064    +0.071 ns (func, bist), +0.064    +0.071 ns (func, bist), +0.064
                                                     +0.086 ns (func, bist)            ns (shift, capture)               ns (shift, capture)               ns (shift, capture)
Port budgets         stack 3.7 ns, depth 3.3 ns,     met, port registers within 0.147  met, port registers within 0.153  met, port registers within 0.149  met, port registers within 0.149
                     register port 15 ns, scan 16    ns of the mean                    ns of the mean                    ns of the mean                    ns of the mean
                     ns from the mean clock arrival
Skew within ``clk``  0.6 ns                          0.242 ns (sign-off), 0.233 ns     0.276 ns (sign-off), 0.284 ns     0.272 ns (sign-off), 0.281 ns     0.273 ns (sign-off), 0.281 ns
                                                     slow and 0.098 ns fast (own)      slow and 0.175 ns fast (own)      slow and 0.174 ns fast (own)      slow and 0.174 ns fast (own)
Static drop          1.6% per rail at the virus      0.61% (7.27 mV) at 85.3 mW        0.63% (7.62 mV) at 91.1 mW        0.64% (7.62 mV) at 91.2 mW        0.64% (7.62 mV) at 91.2 mW
                     power                           (sign-off), ``VDD`` 0.90% (10.80  (sign-off), ``VDD`` 0.98% (11.80  (sign-off), ``VDD`` 0.98% (11.80  (sign-off), ``VDD`` 0.98% (11.80
                                                     mV) and ``VSS`` 0.87% (10.40 mV)  mV) and ``VSS`` 0.95% (11.40 mV)  mV) and ``VSS`` 0.95% (11.40 mV)  mV) and ``VSS`` 0.95% (11.40 mV)
                                                     at 89.6 mW (router)               at 99.1 mW (router)               at 99.2 mW (router)               at 99.2 mW (router)
Virus power          standard cells at least 1.1     1.192 (virus 49.9 mW, workload    1.222 (virus 58.0 mW, workload    1.222 (virus 58.1 mW, workload    1.222 (virus 58.2 mW, workload
                     times the workload              41.9 mW)                          47.5 mW)                          47.6 mW)                          47.6 mW)
Memory BIST          passes                          passes clean and with a stuck     passes clean and with a stuck     passes clean and with a stuck     passes clean and with a stuck
                                                     bit in each of the 13 macros,     bit, from three random starts     bit, from three random starts     bit, from three random starts
                                                     from three random starts and all  and all ones                      and all ones                      and all ones
                                                     ones
Throughput           1.01 x 11 = 11.11 cycles per    11.018                            8.0176                            8.0176                            8.0176
                     pixel at 12 lanes, 1.01 x 8 =
                     8.08 at 16
Outline              die at most 3,775,000 um2 (12   2,208.00 x 1,708.56 um,           2,241.60 x 1,731.24 um,           that of release 1.1, kept by the  that of release 1.1, kept by the
                     lanes) or 3,885,000 um2 (16),   3,772,500 um2, 1.292              3,880,748 um2, 1.295              frozen check                      frozen check
                     width over height 1.28 to 1.32
Cells                ceiling 62,000 (about 31,000    33,072 (buffers and ties aside),  36,888 (buffers and ties aside),  37,474 (buffers and ties aside),  37,474 (buffers and ties aside),
                     planned)                        43,229 placed                     47,320 placed                     47,517 placed                     51,009 placed, 3,492 of them
                                                                                                                                                           spares and their ties
Floorplan            52% start, keep-out a fifth of  56.6% placed, nothing in the      56.6% placed, nothing in the      56.7% placed, nothing in the      57.8% placed, nothing in the
                     the die height (346.25 um at    351.025 um square, 8 chains of    355.56 um square in the DEF and   355.56 um square in the DEF and   355.56 um square in the DEF and
                     16 lanes), pins on their        802 flops                         in the GDS, 4 chains of 858 and   in the GDS, 6 chains of 862 and   in the GDS, 6 chains of 862 and
                     edges, 8 balanced chains, no                                      4 of 857 flops                    2 of 861 flops, supply wiring     2 of 861 flops, supply wiring
                     TopMetal2                                                                                           that of release 1.1               that of release 1.1
Scan, reset          every chain shifts, no control  8 chains of 802 flops, 0 wrong    8 chains, 28 of 28 checks, 10 of  8 chains, 28 of 28 checks, 10 of  8 chains, 28 of 28 checks, 10 of
                     output unknown after reset      bits, 10 of 10 reset cases known  10 reset cases known              10 reset cases known              10 reset cases known, spare
                                                                                                                                                           flops left out
Routing, DRC, LVS    no marker                       0 router, 0 DRC markers (main     0 router, 0 DRC markers (main     0 router, 0 DRC markers (main     0 router, 0 DRC markers (main
                                                     rules, extra rules apart), LVS    rules), LVS clean, maximal deck   rules), LVS clean, maximal deck   rules), LVS clean, maximal deck
                                                     clean                             clean apart (runs/extra_drc.rst)  not run                           clean apart (runs/extra_drc.rst)
RTL coverage         90% of lines and branches       99.8% lines, 99.0% branches       100% lines, 99.5% branches        100% lines, 99.5% branches of     100% lines, 99.5% branches of
                                                                                                                         the patched RTL                   the patched RTL
Mutants caught       85% of 30, 70% of 20 (control)  90% and 95%                       90% and 95%                       90% and 95%                       90% and 95%
Change on 1.1        pins, pin order, outline,       none                              none                              kept, 255 cells added, 58         that of release 1.2, whose
                     placement and clock tree of                                                                         removed, 0 moved, 608 nets        layout it keeps
                     release 1.1 kept; at most 300                                                                       rerouted
                     cells added, 70 removed, 0
                     moved, 750 nets rerouted
Change on 1.2        pins, pin order, outline,       none                              none                              none                              kept, 3,321 cells added (diodes
                     placement, clock tree and                                                                                                             aside), 0 removed, 0 moved,
                     logic of release 1.2 kept; at                                                                                                         1,289 nets rerouted
                     most 3,321 cells added, 0
                     removed, 0 moved, 1,666 nets
                     rerouted
Spare cells          the plan's kinds in every       none                              none                              none                              3,492 in 160 clusters (149 of 21
                     cluster, inputs tied within                                                                                                           cells, 11 of 33 with four
                     the fanout of 8, outputs open,                                                                                                        flops), 7 of 7 field checks
                     all dont_touch
Spare reach          about 150 um to a spare gate    none                              none                              none                              at most 139.3 um and 161.2 um,
                     and 300 um to a spare flop                                                                                                            95% within 114.5 um and 129.4 um
                     from any cell                                                                                                                         in every unit, channels 111.7 um
                                                                                                                                                           and 134.5 um
===================  ==============================  ================================  ================================  ================================  ================================

The own checks give the skew marked own (``scripts/check_skew.sh``), the
router's drop (``make power-ir``), the power ratio (``make power-ratio``), the
floorplan (``scripts/check_floorplan.tcl`` on the routed DEF, at 16 lanes with
the views' GDS checks on the routed GDS), and scan and reset (``make sim-scan``
and ``make sim-reset-x-netlist``). The sign-off's checks give the rest.
