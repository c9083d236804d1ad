Whole sign-off of the 12-lane grade after the grade split
=========================================================

The work on the 16-lane grade changed two inputs of the 12-lane layout: the RTL's lane count now comes from the define ``DMU_LANES`` (12 unless set), and the change stage times and repairs all four modes instead of the functional mode alone.
The 12-lane grade was therefore rebuilt (``make final``, six threads) and signed off whole again with ``signoff run signoff/dmu.toml --record`` at commit 7a8cfc8.

The synthesized netlist is byte for byte that of release 1.0, and placement, clock tree and routing gave the same setup slack to the picosecond.
Only the change stage differs:

.. code-block:: text

   eco: shift   setup 3.150 ns, hold 0.036 ns
   eco: 2 slew, 0 capacitance and 0 fanout violations
   eco: 306 cells added, resized or moved, rerouting 49 nets
   eco: shift   setup 3.219 ns, hold 0.099 ns
   eco: 0 misses left after repair

.. code-block:: text

   PASS  slack        78 of 78 items passed, 2365 s
   PASS  ir           2 of 2 items passed
           drop/VDD 0.60225 % (at most 1.6), 7.23 mV at u_window.col_minus[15]$_DFF_P_ (330.292, 1008.77)
           drop/VSS 0.60608 % (at most 1.6), 7.27 mV at clkbuf_5_18__f_u_window__0001_ (279.724, 1012.66)
   SIGNOFF PASS dmu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==============================  =====================  =====================
Figure                          Release 1.0 (d4cd918)  This run (7a8cfc8)
==============================  =====================  =====================
Setup, slow                     +0.573 ns              +0.573 ns
Hold, fast, shift and capture   +0.052 ns              +0.078 ns
Hold, fast, func and bist       +0.086 ns              +0.086 ns
Skew within ``clk``             0.242 ns               0.242 ns
Drop, sign-off ``ir``           0.61% (7.27 mV)        0.61% (7.27 mV)
Virus power, sign-off           85.3 mW                85.3 mW
Cell area                       767,858 um2            768,460 um2
Placed cells                    43,229                 43,312
Cycles per pixel                11.018                 11.018
Coverage, lines and branches    99.8%, 99.0%           99.8%, 99.0%
Mutants, all and control        90%, 95%               90%, 95%
==============================  =====================  =====================

The hold figure moved by the repair of the scan modes, and the cell area by its 83 added buffers, so ``runs/signoff.csv`` was recorded again; every figure would also have held within the 2% of the record check.
The own checks passed on this layout (``make own-checks``): floorplan and chains, reset and scan simulations, skew 0.233 ns, power ratio 1.192, drop 10.80 mV on ``VDD`` and 10.40 mV on ``VSS`` at 89.62 mW by the router's analysis.
The views check passed with 53 items (``make views``).

Commits d841f2e, fd1ba2e and 1f38bf9 came after this run.
The first changes the grid script's row rule at the keep-out, which leaves all 602 rows of the 12-lane floorplan as they were, and the others change only the own checks.
``make final`` with six threads in a fresh clone of 1f38bf9 gave a routed DEF identical to the one signed off here.

After the change stage's hold timing
------------------------------------

Commit 7f751fd changed the change stage, which both grades run: it now
extracts with the kit's cut resistances, reads the constraints after the
wires and repairs hold to 0.03 ns (runs/hold_correlation.rst). The 12-lane
layout changed with it, so the grade was built again in the fresh clone of
commit 8979d39 that built release 1.1 (``make final``, eight threads), and
``make signoff SIGNOFF_FLAGS=--record`` ran its whole sign-off and own
checks. The clone lay beside the lock, so ``lock`` passed.

.. code-block:: text

   eco: func    setup 0.482 ns, hold 0.033 ns
   eco: 2 slew, 0 capacitance and 0 fanout violations
   eco: 253 cells added, resized or moved, rerouting 26 nets
   eco: func    setup 0.489 ns, hold 0.088 ns
   eco: 0 misses left after repair

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        78 of 78 items passed, 796 s
   PASS  lvs          12 of 12 items passed, 1377 s
   PASS  drc          3 of 3 items passed, 1507 s
   PASS  ir           2 of 2 items passed, 1710 s
   SIGNOFF PASS dmu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==============================  =====================  =====================
Figure                          7a8cfc8                8979d39
==============================  =====================  =====================
Setup, slow                     +0.573 ns              +0.557 ns
Hold, fast, shift and capture   +0.078 ns              +0.083 ns
Hold, fast, func and bist       +0.086 ns              +0.083 ns
Skew within ``clk``             0.242 ns               0.242 ns
Drop, sign-off ``ir``           0.61% (7.27 mV)        0.61% (7.27 mV)
Virus power, sign-off           85.3 mW                85.3 mW
Cell area                       768,460 um2            768,128 um2
Placed cells                    43,312                 43,270
Cycles per pixel                11.018                 11.018
Coverage, lines and branches    99.8%, 99.0%           99.8%, 99.0%
Mutants, all and control        90%, 95%               90%, 95%
==============================  =====================  =====================

The stage's final report reads hold +0.088 ns against the sign-off's
+0.083 ns. The worst hold ends are now the right code macro's data input
(``u_codegen_right.code[10]`` to ``u_code_r0.u_macro``) in every mode.
Setup moved by 16 ps, 0.2% of the period, and every figure lies within the
2% of the record check, but ``runs/signoff.csv`` was recorded again with the
new layout.

The own checks passed on this layout (``make own-checks``, which ``make
signoff`` runs): floorplan and chains, the GDS checks with nothing in the
351.025 um square and the copy with one Metal2 shape in it failing, reset
and scan simulations (10 and 28 passed), skew 0.252 ns slow and 0.134 ns
fast, power ratio 1.193, drop 10.80 mV on ``VDD`` and 10.40 mV on ``VSS`` at
89.61 mW by the router's analysis.

At the release commit of release 1.1
------------------------------------

The 12-lane grade was signed off whole once more in the fresh clone of
commit c074e5a in which the 16-lane release runs were made, where ``lock``
compares the lock. ``make final`` in an empty build folder built the layout
(routed DEF sha256 ``688e2e94...``), and ``make signoff
SIGNOFF_FLAGS=--record`` ended in SIGNOFF PASS with the same 15 figures, so
``runs/signoff.csv`` did not change:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        78 of 78 items passed, 1127 s
   PASS  lvs          12 of 12 items passed, 1729 s
   PASS  drc          3 of 3 items passed, 1923 s
   PASS  ir           2 of 2 items passed, 1944 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: bench_cycles_per_pixel=11.018 synth_cells=34520 die_area_um2=3.7725e+06 core_area_um2=3.6542e+06 cell_area_um2=7.6813e+05 wire_length_um=2.9164e+06 power_mw=85.278 period_ns=8.333 setup_slack_ns=0.55714 hold_slack_ns=0.083446 timed_endpoints=64195 exceptions=20 excepted_endpoints=3580 max_delays_ns=8.333 die_aspect=1.2923
   SIGNOFF PASS dmu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks that followed passed with the figures of the 8979d39 run
(reset 10 of 10, scan 28 of 28, power ratio 1.193, router drop 10.80 and
10.40 mV, skew 0.252 and 0.134 ns, and the keep-out check failing on the
copy with one Metal2 shape), and ``make views`` passed its 53 checks, with
``make views-faults`` failing each views check on its bad view.

In the scan modes the smallest setup-type slack of this layout is the
recovery check of ``rst_n`` at a register's reset pin
(``u_code_r0.expect_d1[2]``, +3.2633 ns); data setup there has +4.004 ns.
The +3.263 ns that the README gives for release 1.0 in shift and capture has
the same value.

At commit 8ea2f1c
-----------------

In the fresh clone of commit 8ea2f1c in which the 16-lane runs of that
commit were made (runs/signoff16_release.rst), ``make final`` in an empty
build folder built the same layout again: the routed DEF has sha256
``688e2e94...`` and the netlist from synthesis ``14561ee6...``, as in the
clone of c074e5a, and KLayout's layout comparison found the GDS identical to
that clone's, the times stamped by the GDS writer aside. ``make signoff
SIGNOFF_FLAGS=--record`` (44 minutes
after ``make final``) ended in SIGNOFF PASS with ``lock`` judged and the same
15 figures, so ``runs/signoff.csv`` did not change:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        78 of 78 items passed, 779 s
   PASS  lvs          12 of 12 items passed, 1292 s
   PASS  ir           2 of 2 items passed, 1476 s
   PASS  drc          3 of 3 items passed, 1558 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: bench_cycles_per_pixel=11.018 synth_cells=34520 die_area_um2=3.7725e+06 core_area_um2=3.6542e+06 cell_area_um2=7.6813e+05 wire_length_um=2.9164e+06 power_mw=85.278 period_ns=8.333 setup_slack_ns=0.55714 hold_slack_ns=0.083446 timed_endpoints=64195 exceptions=20 excepted_endpoints=3580 max_delays_ns=8.333 die_aspect=1.2923
   SIGNOFF PASS dmu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks that followed passed with the same figures (nothing in the
351.025 um square of the GDS and the copy with one Metal2 shape failing,
reset 10 of 10, scan 28 of 28, power ratio 1.193, router drop 10.80 mV on
``VDD`` and 10.40 mV on ``VSS``, skew 0.252 ns slow and 0.134 ns fast), and
``make views`` passed its 53 checks, with ``make views-faults`` showing its four bad
views (a moved pin, an obstruction in the keep-out, the other grade's cell
name, a missing map) failing their checks.


At commit 9a5a39b on a new machine
----------------------------------

After the machine was replaced, the fresh clone of commit 9a5a39b in which
the 16-lane runs of that commit were made (runs/signoff16_release.rst) built
the 12-lane layout with ``make final`` in an empty build folder, beside the
16-lane ``make``: the routed DEF has sha256 ``688e2e94...`` and the netlist
from synthesis ``14561ee6...``, as at c074e5a and 8ea2f1c (GDS
``20b13a53...``, with the writer's time stamps). ``make signoff
SIGNOFF_FLAGS=--record`` (1,306 s, 22 minutes, alone on the machine) ended in
SIGNOFF PASS with ``lock`` judged and the same 15 figures, so
``runs/signoff.csv`` did not change:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        78 of 78 items passed, 498 s
   PASS  lvs          12 of 12 items passed, 640 s
   PASS  drc          3 of 3 items passed, 805 s
   PASS  ir           2 of 2 items passed, 846 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: bench_cycles_per_pixel=11.018 synth_cells=34520 die_area_um2=3.7725e+06 core_area_um2=3.6542e+06 cell_area_um2=7.6813e+05 wire_length_um=2.9164e+06 power_mw=85.278 period_ns=8.333 setup_slack_ns=0.55714 hold_slack_ns=0.083446 timed_endpoints=64195 exceptions=20 excepted_endpoints=3580 max_delays_ns=8.333 die_aspect=1.2923
   SIGNOFF PASS dmu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks that followed passed with the same figures (nothing in the
351.025 um square of the GDS and the copy with one Metal2 shape failing,
chains of 802 flops, reset 10 of 10, scan 28 of 28, power ratio 1.193,
router drop 10.80 mV on ``VDD`` and 10.40 mV on ``VSS``, skew 0.252 ns slow
and 0.134 ns fast), and ``make views`` passed its 53 checks in 46 s (maps
titled ``run 9a5a39b final.def``), with ``make views-faults`` showing its
four bad views failing their checks.
