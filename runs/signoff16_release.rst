Release 1.1 of the 16-lane grade
================================

The 16-lane layout with the new change stage (Hold correlation between the
change stage and the sign-off, under runs/) was built three times from a
fresh clone with an empty build folder and signed off three times:

* with ``--record`` by ``make LANES=16 signoff SIGNOFF_FLAGS=--record`` at
  commit 8979d39, in a clone that did not lie beside the lock (First
  recorded run);
* with ``--record`` in the same way at commit c074e5a, which adds only the
  recorded figures and the documents, in a clone where ``lock`` compares the
  lock (Recorded run at the release commit);
* with ``--release`` at c074e5a on that layout (Release run);
* with ``--record`` and then ``--release`` at commit 8ea2f1c, which changes
  only ``README.rst``, ``doc/`` and ``runs/`` after c074e5a, in a new fresh
  clone beside the lock (Runs at commit 8ea2f1c).

Its outline goals join the limits at this release: a die area of at most
3,885,000 um2 and a width 1.28 to 1.32 times the height.

First recorded run
------------------

The clone for this run did not lie beside the lock, so ``lock`` had nothing
to compare (N/A). ``signoff lock`` passes in the repository, and the two
runs at the release commit below judged it.

.. code-block:: text

   PASS  slack        78 of 78 items passed, 1101 s
   PASS  drc          3 of 3 items passed, 1832 s
   PASS  lvs          12 of 12 items passed, 1891 s
   PASS  routing      6 of 6 items passed, 1930 s
   PASS  ir           2 of 2 items passed, 1970 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dmu16: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

.. code-block:: text

   goals die_area_um2 3.8807e+06 (at most 3.885e+06)
   goals die_aspect/max 1.2948 (at most 1.32)
   ir drop/VSS 0.63492 % (at most 1.6), 7.62 mV at u_window.left_copy[0][13]$_DFF_P_ (198.663, 537.062)
   routing opens 0 of 48195 signal nets open

===============================  =====================  =====================
Figure                           Second layout          Release layout
===============================  =====================  =====================
Commit                           fd1ba2e                8979d39
Verdict                          SIGNOFF PASS           SIGNOFF PASS
Setup, slow, func and bist       +0.434 ns              +0.433 ns
Setup and recovery, scan modes   +1.462 ns              +1.458 ns
Hold, fast, func and bist        +0.056 ns              +0.071 ns
Hold, fast, shift and capture    +0.056 ns              +0.064 ns
Skew within ``clk``              0.275 ns               0.276 ns
Port registers from the mean     0.152 ns               0.153 ns
Drop, sign-off ``ir``            0.63% (7.62 mV)        0.63% (7.62 mV)
Virus power, sign-off            91.1 mW                91.1 mW
Cell area                        830,333 um2            829,845 um2
Placed cells                     47,383                 47,320
Die                              2,241.60 x 1,731.24    2,241.60 x 1,731.24
Cycles per pixel                 8.0176                 8.0176
Coverage, lines and branches     100%, 99.5%            100%, 99.5%
Mutants, all and control         90%, 95%               90%, 95%
===============================  =====================  =====================

In the scan modes the row gives the smaller of the setup and recovery
slacks. At the release layout it is the recovery check of ``rst_n`` at a
register's reset pin (``u_code_r0.expect_d1[0]``, +1.4585 ns, read in the
report of the recorded run at the release commit), and data setup there has
+3.539 ns.

The floorplan, placement, clock tree and routing are those of the second
layout. Only the change stage differs: it now times hold as the sign-off
does and repairs to 0.03 ns, and it changed 162 cells where it changed 244.
Hold rose by 8 to 15 ps, and the worst hold paths are now the register
port's input registers in the scan modes and the candidate macros' write
data in the functional mode.

Own checks
----------

``make signoff`` ran the own checks on the same layout after the whole run.
They now include the GDS checks of the hand-off views on the routed GDS,
and a copy of the GDS with a 1 um Metal2 square at (50, 50) um shows the
keep-out check failing inside them:

.. code-block:: text

   PASS the keep-out is drawn 346.248 um or more on a side, for placement and on every routing layer (short: )
   PASS chains are balanced within one flop (858 858 858 858 857 857 857 857, 0 inverted links)
   PASS final.gds: keep-out 355.560 x 355.560 um free of shapes
   PASS keepout_shape: FAIL keepout_shape.gds: keep-out 355.560 x 355.560 um free of shapes (found on 10/0)
   reset_x: 10 passed, 0 failed
   scan: 28 passed, 0 failed
   power: virus / workload = 1.222, limit 1.1
   power: VDD worst drop 11.80 mV (0.98 % of 1.2 V), worst cell pin 11.76 mV at FILLER_139_279 (149.8, 540.5), mean 8.84 mV over 327976 pins
   power: VSS worst drop 11.40 mV (0.95 % of 1.2 V), worst cell pin 11.37 mV at u_window.left_copy\[0\]\[13\]$_DFF_P_ (198.7, 537.1), mean 8.18 mV over 327963 pins
   PASS skew: clk slow skew 0.284 ns within 0.6 ns
   PASS skew: clk fast skew 0.175 ns within 0.6 ns

Recorded run at the release commit
----------------------------------

A fresh clone of commit c074e5a, placed where ``signoff lock`` finds the
lock, built the layout with ``make LANES=16 final`` in an empty build folder
and ran ``make LANES=16 signoff SIGNOFF_FLAGS=--record``. The routed DEF has
sha256 ``9fbcaa5a...``, the GDS ``2c4539d6...`` and the netlist from synthesis
``06f801d4...``. The whole run ended in SIGNOFF PASS with ``lock`` judged,
and wrote the same 15 figures as the first recorded run, so
``runs/signoff.csv`` did not change:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        78 of 78 items passed, 1016 s
   PASS  ir           2 of 2 items passed, 1716 s
   PASS  lvs          12 of 12 items passed, 1878 s
   PASS  drc          3 of 3 items passed, 2019 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_pixel=8.0176 synth_cells=38336 die_area_um2=3.8807e+06 core_area_um2=3.7607e+06 cell_area_um2=8.2984e+05 wire_length_um=3.1818e+06 power_mw=91.107 period_ns=8.333 setup_slack_ns=0.43335 hold_slack_ns=0.06392 timed_endpoints=68333 exceptions=20 excepted_endpoints=3516 max_delays_ns=8.333 die_aspect=1.2948
   SIGNOFF PASS dmu16: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks that the same ``make`` ran after it passed with the same
figures as above (keep-out check failing on the copy with one shape, reset
10 of 10, scan 28 of 28, power ratio 1.222, router drop 11.80 and 11.40 mV,
skew 0.284 and 0.175 ns). The ``make`` took 63 minutes beside the maximal
DRC deck (runs/extra_drc.rst).

``dmu16_virus_VDD.png`` and ``dmu16_virus_VSS.png`` are the cell-pin maps of
that drop solution, written by ``make LANES=16 power-ir``
(``scripts/power/ir_map.py``) at commit c074e5a on this layout;
``make LANES=16 views`` hands them over with the Metal5 and TopMetal1 maps
and the drop tables.

In the same clone, ``make LANES=16 views`` then built the hand-off views with
the cell name ``dmu16`` and passed its 53 checks (``views: 0 failed``), and
``make LANES=16 views-faults`` showed each views check failing on its bad
view.

Release run
-----------

``signoff run signoff/dmu16.toml --release --out build/dmu16/signoff/release``
in the same clone read the same layout and the recorded figures, and ended
in SIGNOFF PASS with ``record`` compared (44 minutes, beside the maximal
DRC deck and the own checks):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  routing      6 of 6 items passed, 1982 s
   PASS  slack        78 of 78 items passed, 2028 s
   PASS  drc          3 of 3 items passed, 2300 s
   PASS  lvs          12 of 12 items passed, 2319 s
   PASS  ir           2 of 2 items passed, 2621 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dmu16: 30 passed; not applicable: frozen, rebuilt, levels, faults

Like the whole runs, it ran the kit's main DRC rules and left the extra
rules out, as for a design of over 10,000 cells; the maximal deck ran apart
on a copy of the same GDS (runs/extra_drc.rst).

Runs at commit 8ea2f1c
----------------------

A new fresh clone of commit 8ea2f1c, placed where ``signoff lock`` finds the
lock, with ``build/`` linked to a new empty folder, ran ``make LANES=16
signoff SIGNOFF_FLAGS=--record`` (55 minutes, the 12-lane ``make final``
beside it for 7 of them). It built the same layout as at c074e5a: the
routed DEF has sha256 ``9fbcaa5a...`` and the netlist from synthesis
``06f801d4...`` again. The GDS has sha256 ``eb001a0c...``, because the GDS
writer stamps each structure with the time of writing; KLayout's layout
comparison (``LayoutDiff``) of it with the GDS of the c074e5a clone found the
two identical; the same comparison, run by hand and not kept in the
repository, reported a difference for a copy with one added 1 um Metal2
square. The run ended in SIGNOFF PASS with ``lock`` judged and wrote
the same 15 figures, so ``runs/signoff.csv`` did not change:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        78 of 78 items passed, 956 s
   PASS  ir           2 of 2 items passed, 1658 s
   PASS  lvs          12 of 12 items passed, 1745 s
   PASS  drc          3 of 3 items passed, 1909 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_pixel=8.0176 synth_cells=38336 die_area_um2=3.8807e+06 core_area_um2=3.7607e+06 cell_area_um2=8.2984e+05 wire_length_um=3.1818e+06 power_mw=91.107 period_ns=8.333 setup_slack_ns=0.43335 hold_slack_ns=0.06392 timed_endpoints=68333 exceptions=20 excepted_endpoints=3516 max_delays_ns=8.333 die_aspect=1.2948
   SIGNOFF PASS dmu16: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks that the same ``make`` ran passed with the figures of the
c074e5a run:

.. code-block:: text

   PASS nothing lies in the keep-out square of 346.248 um (0 found)
   PASS chains are balanced within one flop (858 858 858 858 857 857 857 857, 0 inverted links)
   PASS final.gds: keep-out 355.560 x 355.560 um free of shapes
   PASS keepout_shape: FAIL keepout_shape.gds: keep-out 355.560 x 355.560 um free of shapes (found on 10/0)
   reset_x: 10 passed, 0 failed
   scan: 28 passed, 0 failed
   power: virus / workload = 1.222, limit 1.1
   power: VDD worst drop 11.80 mV (0.98 % of 1.2 V), worst cell pin 11.76 mV at FILLER_139_279 (149.8, 540.5), mean 8.84 mV over 327976 pins
   power: VSS worst drop 11.40 mV (0.95 % of 1.2 V), worst cell pin 11.37 mV at u_window.left_copy\[0\]\[13\]$_DFF_P_ (198.7, 537.1), mean 8.18 mV over 327963 pins
   PASS skew: clk slow skew 0.284 ns within 0.6 ns
   PASS skew: clk fast skew 0.175 ns within 0.6 ns
   PASS clock_skewed: FAIL skew: clk slow skew 0.650 ns above 0.6 ns

``make LANES=16 views`` then passed its 53 checks with the cell name
``dmu16`` (``views: 0 failed``, the drop maps titled ``run 8ea2f1c
final.def``), and ``make LANES=16 views-faults`` showed its four bad views (a
moved pin, an obstruction in the keep-out, the other grade's cell name, a
missing map) failing their checks.

``signoff run signoff/dmu16.toml --release --out build/dmu16/signoff/release``
on that layout, while the 12-lane own checks ran beside it, ended in SIGNOFF
PASS with ``record`` compared (30 minutes):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        78 of 78 items passed, 903 s
   PASS  routing      6 of 6 items passed, 1255 s
   PASS  ir           2 of 2 items passed, 1562 s
   PASS  lvs          12 of 12 items passed, 1651 s
   PASS  drc          3 of 3 items passed, 1781 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dmu16: 30 passed; not applicable: frozen, rebuilt, levels, faults


Runs at commit 9a5a39b on a new machine
---------------------------------------

The machine was replaced after the runs above, so nothing of their build
folders was left. A fresh clone of commit 9a5a39b, placed where ``signoff
lock`` finds the lock, with ``build/`` linked to a new empty folder, repeated
the release runs. Commit 9a5a39b differs from 8ea2f1c only in ``README.rst``,
``doc/``, ``runs/`` and the two density configurations under ``signoff/``,
which neither the layout nor these runs read.

``make LANES=16 signoff SIGNOFF_FLAGS=--record`` took 1,615 s (27 minutes,
the 12-lane ``make final`` beside it for its first 3). It built the same
layout: the routed DEF has sha256 ``9fbcaa5a...`` and the netlist from
synthesis ``06f801d4...``, as at c074e5a and 8ea2f1c (the GDS,
``9e1dddfe...``, carries the times that the GDS writer stamps). The run ended
in SIGNOFF PASS with ``lock`` and the outline goals judged and wrote the same
15 figures, so ``runs/signoff.csv`` did not change:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        78 of 78 items passed, 568 s
   PASS  lvs          12 of 12 items passed, 709 s
   PASS  ir           2 of 2 items passed, 855 s
   PASS  drc          3 of 3 items passed, 956 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_pixel=8.0176 synth_cells=38336 die_area_um2=3.8807e+06 core_area_um2=3.7607e+06 cell_area_um2=8.2984e+05 wire_length_um=3.1818e+06 power_mw=91.107 period_ns=8.333 setup_slack_ns=0.43335 hold_slack_ns=0.06392 timed_endpoints=68333 exceptions=20 excepted_endpoints=3516 max_delays_ns=8.333 die_aspect=1.2948
   SIGNOFF PASS dmu16: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks that the same ``make`` ran passed with the figures of the
earlier runs: nothing in the keep-out of the DEF or of the GDS, and the copy
with one Metal2 square in it failing; chains of 857 and 858 flops; reset 10
of 10; scan 28 of 28; power ratio 1.222; router drop 11.80 mV on ``VDD`` and
11.40 mV on ``VSS``; skew 0.284 ns slow and 0.175 ns fast, and the skew
check failing on a copy at 0.650 ns.

``make LANES=16 views`` then passed its 53 checks in 50 s with the cell name
``dmu16`` (``views: 0 failed``, the drop maps titled ``run 9a5a39b
final.def``, the three tables of the Integration notes equal to the
generated ones), and ``make LANES=16 views-faults`` showed its four bad
views failing their checks.

``signoff run signoff/dmu16.toml --release --out build/dmu16/signoff/release``
on that layout, alone on the machine, ended in SIGNOFF PASS with ``record``
compared, in 1,110 s (19 minutes):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        78 of 78 items passed, 594 s
   PASS  routing      6 of 6 items passed, 624 s
   PASS  lvs          12 of 12 items passed, 666 s
   PASS  drc          3 of 3 items passed, 736 s
   PASS  ir           2 of 2 items passed, 1104 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dmu16: 30 passed; not applicable: frozen, rebuilt, levels, faults

The new machine ran these steps about twice as fast as the old one; the
figures and layouts did not change.
