Release 1.3: a spare-cell field on release 1.2's layout
=======================================================

Release 1.3 adds a field of spare cells to release 1.2's routed layout, so
that a fault found after the masks are made can be mended in the metal and
via layers alone. ``make LANES=16 CHANGE=spares`` builds release 1.1 in
``build/dmu16`` and release 1.2 in ``build/dmu16_score_min`` with their own
unchanged stages, and then ``flow/spares.tcl`` adds the field to release 1.2's
``final.odb`` in ``build/dmu16_spares``. The function is release 1.2's, so
the sign-off reads release 1.2's patched copy and its netlist from synthesis.
The runs below are at commit 7312047 unless another is named.

What was added and where
------------------------

The field has 160 clusters of 3,492 cells, 149 small clusters of 21 cells and
11 large ones of 33 (Integration notes, section Spare cells, has the kinds of
each). The script counts them as it writes them:

.. code-block:: text

   spares: grid of 15 x 12 points at 150.0 um, 106 free and 74 on a macro, halo or the keep-out
   spares: 160 clusters; points served by a nearer cluster: corridor 1 grid 24 moved_grid 42
   spares: 11 large clusters nearest the registers of the register file, register port, refinement result stage and depth output
   spares: cells by kind: inv 320 buf 160 nand 331 nor 320 aoi 331 oai 171 mux 160 xor 160 bigbuf 160 clkbuf 160 flop 193 diode 171 tie 833 rstbuf 11 sebuf 11
   spares: 3492 cells in 160 clusters, 11 large; farthest cell 219.5 um from its point
   spares: 0 start cells moved, 11783 fillers removed

=================  ==========  =====  =====
Where              Clusters    Small  Large
=================  ==========  =====  =====
150 um grid        82          73     9
Grid point moved   32          32     0
Macro channels     33          33     0
Corridors          12          11     1
Depth output       1           0      1
=================  ==========  =====  =====

The grid starts at the core's south-west corner. A grid point on a macro, its
halo or the keep-out moves to the nearest free place, and the script finds
eight channels between macro halos and nine corridors between a halo and the
core's edge, each narrower than the pitch, and puts a cluster every 150 um
along the middle of each. The spare-field check lists a ninth channel, south
of the west macros (355 to 1,180 um at y 173 to 233 um), which the script's
band search did not list; the grid row at y = 190.6 um runs along its middle
with six clusters (``c003`` to ``c008``). The large cluster ``c121`` stands
at the centre of the depth output's 102 registers (2167.1, 1264.0 um). The other ten large
clusters are the grid and corridor clusters nearest the registers of the
register file, the register port and the refinement's result stage. A point
that a nearer cluster already serves gets none (24 grid points, 42 moved grid
points and one corridor point).

.. image:: dmu16_spares_field.png

The picture (``make LANES=16 CHANGE=spares spares-image``, from the routed DEF
``625dc3df...``) shows the macros in blue, the logic in grey and every spare
and tie cell in red, drawn 4 um larger on each side so that a cluster shows.

The clusters lie in the free sites nearest their points, placed with every
cell of release 1.2 locked. In 52 clusters every cell lies within 15 um of
the point, in 92 more within 40 um, and 16 clusters reach farther, because
the logic around them is full. The farthest are the large corridor cluster
``c103`` east of the candidate macros (a flop 219.5 um from its point), the
grid cluster ``c074`` beside it (125.8 um), the corridor clusters ``c102``,
``c127``, ``c026``, ``c155`` and ``c000`` (81 to 108 um) and the large
cluster ``c152`` by the register file (84.8 um). The placer reported 205
spare and tie cells more than 12 rows from their cluster's point (DPL-9537).

The script took out 279,715 fillers, placed the cells, put back every filler
that no spare covers (11,783 were replaced) and filled the gaps, joined the
supply pins, routed the 833 tie nets with the port nets' wires held in place,
and marked every spare and tie ``dont_touch`` last. It saved a database
after each step (``spares_1_cells.odb`` to ``spares_4_route.odb``, then
``final.odb``). The router left no violation and no antenna violation, and
the start nets kept their pins:

.. code-block:: text

   spares: 293 port wires on Metal1 and Metal2 kept clear
   spares: 833 tie nets to route
   spares: 180 port nets held
   [INFO DRT-0199]   Number of violations = 0.

The router also reported five spacing faults that it does not count, among
cells and supplies on TopMetal1 (DRT-9916). Its routes of releases 1.1 and
1.2 report the same five, and the kit's DRC finds no marker on any of the
three layouts.

Reach
-----

``make LANES=16 CHANGE=spares own-checks`` ran the spare-field check
(``scripts/check_spares.py``) on release 1.3's ``final.odb`` in the recorded
run. It measures, for every standard cell of each unit, the Manhattan
distance from the cell's centre to the nearest spare gate (2,295 of them)
and the nearest spare flop (193), against the plan's about 150 um and 300 um.
The channel logic is the cells whose centre lies in a macro channel or
corridor, whatever their unit.

.. code-block:: text

   PASS counts: 3492 spares and ties in 160 clusters (149 small of 16 spares, 11 large of 25), every kind and master as expected, ...
   PASS reach: 44877 cells in 34 groups, largest 139.3 um to a spare gate (u_window._0433_, limit 150) and 161.2 um to a spare flop (g_lane\[0\].u_lane._1318_, limit 300)
   PASS spare inputs: 5566 inputs on 833 tie nets, each driven by one tie of its cluster alone, at most 8 loads (limit 8)
   PASS supplies: 6984 supply pins of 3492 spares and ties on VDD and VSS
   PASS outputs: 2659 spare outputs and diode pins on no net
   PASS placement: 3492 spares and ties 3492 PLACED, in the core and clear of 14 hard blockages and 13 macros
   PASS dont_touch: 3492 of 3492 spares and ties marked dont_touch
   PASS spares: 7 checks passed on build/dmu16_spares/layout/final.odb in 5 s

=========================  ======  ========  ========  ========  ========
Group (um)                 Cells   Gate max  Gate p95  Flop max  Flop p95
=========================  ======  ========  ========  ========  ========
Window (``u_window``)      1,992   139.3     114.5     149.9     123.3
Lanes (``g_lane``)         13,568  135.1     111.5     161.2     129.4
Refinement (``u_refine``)  9,752   137.3     100.0     147.0     111.1
Selection (``u_select``)   2,321   135.1     111.2     149.6     127.5
Register file              478     122.0     104.1     114.8     99.5
Register port              344     117.3     84.4      107.6     88.8
Depth output               376     113.2     93.6      118.1     94.8
Channels and corridors     12,723  111.7     71.7      134.5     93.2
=========================  ======  ========  ========  ========  ========

The table shows the farthest units and those most likely to change;
``spares_check.txt`` beside the layout lists all 34 groups. Every unit lies
within the plan's distances. The check was seen failing on a copy with one
spare input left open:

.. code-block:: text

   PASS open_spare_input: FAIL spare inputs: 1 spare input on no tie net: spare_c017_nand0/A

Sign-off
--------

A fresh clone of commit 7312047 beside the lock, with ``build/`` linked to
an empty folder, ran ``make LANES=16 CHANGE=spares signoff
SIGNOFF_FLAGS=--record``. It built release 1.1 (routed DEF ``9fbcaa5a...``,
as signed off), release 1.2 (``d680f469...``, as signed off) and the field
(``625dc3df...``, the same as in earlier clones), and the whole sign-off
ended in SIGNOFF PASS with 30 checks in 64 minutes, ``lock``, ``frozen``,
``equiv`` and the goals among them. It wrote the row of ``dmu16_spares`` in
``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 396 s
   PASS  equiv        6 of 6 items passed, 1661 s
   PASS  drc          3 of 3 items passed, 2587 s
   PASS  gatesim      24 of 24 items passed, 3501 s
   PASS  ir           2 of 2 items passed, 3814 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS dmu16_spares: 30 passed; not applicable: rebuilt, levels, faults, record

The ``[frozen]`` table compares release 1.3's DEF with release 1.2's and
keeps ``pins``, ``pin_order``, ``outline``, ``placement``, ``clock_tree`` and
``logic``: each reported 0 changes, and the one exception,
``spare_c*_flop*`` (the spare flops, which both the logic and clock-tree
kinds report as added registers with a clock pin), matched changes, as the
``listed`` item shows. Equivalence proved the routed netlist equal to
release 1.2's netlist from synthesis: 69 of 69 outputs, 6,894 of 6,894
registers' next states, clocks and resets, and 3,474 of 3,474 macro inputs,
so the spares change no function.

The goals on the size of the change were set in
``signoff/dmu16_spares.toml`` before the run, from the field's count of
kinds: at most 3,321 cells added (the 3,492 less the 171 diodes, which the
sign-off counts with the fillers), none removed or moved, and at most 1,666
nets rerouted (the 833 tie nets and as many neighbours that the router
moves):

.. code-block:: text

   cells_added=3321 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=1289

So the 833 tie nets moved 456 neighbouring nets. The port nets were held,
and the abstract stayed release 1.1's (views, below).

======================  ===================  ===================
Figure                  Release 1.2          Release 1.3
======================  ===================  ===================
Setup, slow corner      +0.433 ns            +0.434 ns
Hold, fast corner       +0.064 ns            +0.064 ns
Skew within ``clk``     0.272 ns             0.273 ns
Port registers          0.149 ns             0.149 ns
Drop on the virus       0.64% (7.62 mV)      0.64% (7.62 mV)
Power at the virus      91.229 mW            91.248 mW
Cell area               8.3338e+05 um2       8.7460e+05 um2
Wire length             3.1991e+06 um        3.2289e+06 um
Throughput              8.0176               8.0176
Coverage, mutants       100% / 99.5%, 90%    100% / 99.5%, 90%
                        and 95%              and 95%
======================  ===================  ===================

The same ``make`` then ran the own checks on the layout, and all passed:

* floorplan and keep-out on the DEF (57.8% placed, nothing in the 355.56 um
  square, chains of 862 and 861 flops, 6,894 of 6,894 scan flops on chains
  with the 193 spare flops left out) and on the GDS (202 of 202 signal pins,
  the keep-out free of shapes, nothing on TopMetal2), and the keep-out check
  failing on a copy with one shape in the square;
* reset from an unknown state, 10 of 10 cases, and the scan shift simulation,
  8 chains, 6,894 flops, 0 wrong bits;
* the power ratio, 1.222 (virus 58.169 mW, workload 47.582 mW), and the
  router's drop, ``VDD`` 11.80 mV (0.98%) and ``VSS`` 11.40 mV (0.95%);
* skew, 0.281 ns slow and 0.174 ns fast;
* the supply wiring, ``VDD`` 4,653 shapes and 29,678 vias and ``VSS`` 4,694
  and 30,233, the same as release 1.1's, and the comparison failing on a copy
  with one strap removed;
* the spare field (above), and the scan checks failing on their fault
  cases: a swapped chain and an inverted scan-out gate in the floorplan
  check, a moved chain input (4 of 28 checks failed) and a count with the
  spare flops (6,894 of 7,087) in the shift simulation.

Release run, views and the earlier releases
-------------------------------------------

``signoff run signoff/dmu16_spares.toml --release`` on the same layout in the
clone of 7312047, beside the views: SIGNOFF PASS with 31 checks, ``record``
comparing all 17 items with ``runs/signoff.csv``, in 70 minutes.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 490 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dmu16_spares: 31 passed; not applicable: rebuilt, levels, faults

``make LANES=16 CHANGE=spares views`` in the same clone wrote the views of
release 1.3 under the cell name ``dmu16``, the spare list
``dmu16_spares.csv`` with 3,492 rows among them. Its check passed 54 items
and failed one: the Integration notes of commit 7312047 did not yet carry the
outline, pin and tap tables of release 1.3, which the check compares with
the views' ``tables.rst``. The tables were committed at 9676b71, identical
to those that the views wrote. The abstract comparison, which the target runs
after the check and so did not reach, was run by hand and passed:

.. code-block:: text

   PASS dmu16_spares.csv: 3492 rows for the 3492 spare cells of final.def, each once with its master, place and orientation
   FAIL integration.rst: 0 of 3 tables as in build/dmu16_spares/views/tables.rst (not .. rubric:: Outline of ``dmu16``, the 16-lane grade in release 1.3; ...)
   PASS same abstract: build/dmu16_spares/views/dmu16.lef is build/dmu16/views/dmu16.lef (3638 lines)

A fresh clone of 891ba63 ran ``make final`` and gave release 1.0's routed
DEF ``688e2e94...``, as signed off, and the recorded run's clone rebuilt
releases 1.1 (``9fbcaa5a...``) and 1.2 (``d680f469...``) unchanged, so the
earlier releases stay as they were signed off.

A fresh clone of 7c124ac, the last commit that changes more than documents
(it differs from 7312047 in the CI script and the documents), beside the
lock with an empty build folder, ran ``make final`` and ``make LANES=16
CHANGE=spares final``: the routed DEFs of releases 1.0 (``688e2e94...``),
1.1 (``9fbcaa5a...``), 1.2 (``d680f469...``) and 1.3 (``625dc3df...``) came
out as signed off. The build started at 9676b71, and the clone was moved on
to 7c124ac, whose only change is the CI script, before the sign-off. ``make
LANES=16 CHANGE=spares signoff SIGNOFF_FLAGS=--release`` then ended in
SIGNOFF PASS with 31 checks and ``record`` compared (17 of 17), in 76
minutes beside the CI run, and the own checks passed again, all passing, the spare-field check among them.
``make LANES=16 CHANGE=spares views`` there passed 56 checks with
``dmu16.lef`` release 1.1's line for line and the Integration notes' tables
of release 1.3 matching the views, and ``views-faults`` showed six checks
failing on their bad copies, the spare list without ``spare_c080_flop0``
among them:

.. code-block:: text

   SIGNOFF PASS dmu16_spares: 31 passed; not applicable: rebuilt, levels, faults
   PASS spares: 7 checks passed on build/dmu16_spares/layout/final.odb in 3 s
   PASS same abstract: build/dmu16_spares/views/dmu16.lef is build/dmu16/views/dmu16.lef (3638 lines)
   PASS dropped_spare: FAIL dmu16_spares.csv: 3491 rows for the 3492 spare cells of final.def, ...

Timing before and after
-----------------------

The router's timing of the final layouts, slow and fast corners, in the four
modes (``report_final_*.log``; the sign-off's own figures are above):

======================  ===================  ===================
Figure                  Release 1.2          Release 1.3
======================  ===================  ===================
func setup, slow        +0.335 ns            +0.335 ns
func hold, fast         +0.075 ns            +0.075 ns
shift setup, slow       +1.373 ns            +1.370 ns
shift hold, fast        +0.065 ns            +0.066 ns
Skew within ``clk``     0.281 ns             0.281 ns
======================  ===================  ===================

The spares add only tie nets and the load of the tie cells' neighbours, so
the slacks move by at most 3 ps.

Trial of the metal-only procedure
---------------------------------

``make LANES=16 CHANGE=spares spares-trial`` runs ``flow/spares_trial.tcl``
on a scratch copy of release 1.3's ``final.odb`` in
``build/dmu16_spares/trial``, and judges the result with ``signoff run
--only`` on a scratch configuration that the target writes there. Its
``[frozen]`` table keeps ``base_layers``, ``pins`` and ``outline`` against
release 1.3's routed DEF. The trial changes the function, so equivalence is
not among its checks, and nothing of it is released. It ran in a fresh clone
of commit 891ba63 on the release 1.3 layout built there (routed DEF
``625dc3df...``, the same as the recorded run's); the trial's files are the
same at 7312047.

The script picks the large cluster nearest the centre of the register file's
113 flops (``c152``, its flop 89.5 um away), clears ``dont_touch`` on the
seven spares that it uses and reconnects them:

* the clock buffer ``spare_c152_clkbuf0`` onto the parent net of the nearest
  buffered clock leaf (``clknet_8_65__f_clk``, 31.3 um away, from seven
  loads to eight), driving the flop's clock;
* the reset buffer ``spare_c152_rstbuf0`` and the scan-enable buffer
  ``spare_c152_sebuf0`` onto the reset and scan-enable nets of nearby
  register-file flops (each from seven loads to eight), driving the flop's
  ``RESET_B`` and ``SCE``;
* ``spare_c152_nand0`` from two register-file flops
  (``u_regs.frame_rows[5]`` and ``[1]``), driving the flop's ``D``;
* the flop's ``Q`` into the 4x buffer ``spare_c152_bigbuf0``, which drives
  ``spare_c150_inv0`` of the cluster 233.9 um away.

.. code-block:: text

   trial: 16 nets changed, wires taken off 10
   trial: 0 antenna violations after routing
   trial: base layers unchanged after routing
   trial: long net trial_long 232.6 um routed, its cells 233.9 um apart
   SIGNOFF PARTIAL trial (not signed off): 8 passed; not run: lock, design, bench, ...

The 16 changed nets were rerouted alone, and the rest of the layout kept its
wires. The long net went 230.3 um on Metal3. The scratch sign-off passed all
eight checks that it ran:

=============  ========================================================
Check          Result
=============  ========================================================
frozen         ``base_layers``, ``pins``, ``outline`` kept: 0 cells
               added, removed, resized or moved, 16 nets rerouted
antenna        1 of 1
routing        6 of 6, no router violation
parasitics     3 of 3
slack          78 of 78: setup +0.434 ns, hold +0.064 ns, as release 1.3
corners        18 of 18
clocks         26 of 26, skew 0.272 ns
electrical     37 of 37
=============  ========================================================

The new flop meets setup by 6.796 ns at the slow corner and 7.577 ns at the
fast one, and hold by 0.797 ns and 0.292 ns, with its clock arriving at
1.783 ns against a mean of 1.866 ns.

Not tried: no diode was needed, so the connection of a spare diode was not
exercised; the kit's DRC and LVS were not run on the trial; and the
spare-field check, run by hand on the trial's database, fails there on the
11 inputs and 6 outputs of the used spares, because it can't tell used
spares from faults (its other five checks pass, the marks among them, which
the script sets again on the used spares). A real change would clear the marks and ties the same
way, and update the spare list.

Maximal DRC deck and density
----------------------------

Release 1.3 is the base that goes to the chip, so the kit's maximal deck and
its density rules ran on its GDS apart from the whole runs, on copies built
in a fresh clone of 891ba63 (the same routed DEF ``625dc3df...``):

* The maximal deck with the latch-up rules found no marker in 862 rules in
  125 minutes (runs/extra_drc.rst, section Release 1.3).
* The density rules failed on the same 13 minimums as releases 1.0 and 1.1,
  for want of fill: Activ 27.50%, Metal1 26.03%, Metal2 16.31%, Metal3
  19.60%, Metal4 19.33%, Metal5 26.50%, TopMetal2 0% (runs/density.rst,
  section Release 1.3). The Integration notes keep asking the chip's fill to
  cover the block.

What failed on the way
----------------------

* The first field held 3,136 cells, with the kinds chosen before the units'
  own gates were counted. ``scripts/spare_mix.py`` then counted the register
  file, register port, refinement result stage and depth output on release
  1.2's routed netlist, found and-or-invert gates the commonest class (33.6%
  of their gates, most of them ``sg13g2_a22oi_1``), and the clusters gained a
  ``sg13g2_a22oi_1``, with three more gates in each large cluster to keep its
  gates per flop (3.75) above the units' (3.27).
* The router moved three port wires to make room for the tie nets, and the
  antenna figures of the abstract changed, so the LEF was no longer release
  1.1's. The port nets' wires are now held as special wires while the tie
  nets are routed, and the spares are kept from under their Metal1 and Metal2
  wires, where their pins would have had no access (DRT-0073). The LEF is
  release 1.1's line for line again.
* The first copy of the held port wires left out the patches of the wires
  (rectangles that the path walk does not return), and the route then had
  176 minimum-area faults on the port nets. The wires are now read through
  the decoder as well.
* The trial script, put into ``flow/``, entered the floorplan stamp of
  release 1.1 and would have rebuilt it. It is now listed among the late
  scripts, and release 1.1 rebuilt to the same routed DEF.
* A run of the whole sign-off beside the extra DRC, the trial and the own
  checks ran out of memory and was stopped by the system. The runs now go
  one large run at a time beside the single-thread decks.
* The machine was replaced twice while the field was made, and every build
  folder was lost with it. Each time ``make`` rebuilt releases 1.1, 1.2 and
  1.3 from the committed files to the same routed DEFs.
* The first sign-off run of this release started in a clone outside the
  project's folder, where the sign-off found no lock to compare (``lock``
  not applicable); it was stopped, and the recorded run is from a clone
  beside the lock.
