Whole sign-off of the Metal5 grid layout
========================================

The layout with the grid on Metal5 and TopMetal1, the change stage and the
BIST start change was built from a fresh clone of commit d4cd918 with an empty
build folder (``make final``, about 10 minutes on 8 threads), and then signed
off twice: once with ``--record`` by ``make signoff SIGNOFF_FLAGS=--record``,
and once with ``--release`` at commit 3729c0e, which only adds the recorded
figures and moves the sign-off's tap points onto the released outline. The
sign-off command refuses ``--record`` and ``--release`` in one run.

Recorded run
------------

.. code-block:: text

   PASS  slack        78 of 78 items passed, 1307 s
   PASS  electrical   37 of 37 items passed, 1296 s
   PASS  ir           2 of 2 items passed, 1900 s
           drop/VDD 0.60225 % (at most 1.6), 7.23 mV at u_window.col_minus[15]$_DFF_P_ (330.292, 1008.77)
           drop/VSS 0.60608 % (at most 1.6), 7.27 mV at clkbuf_5_18__f_u_window__0001_ (279.724, 1012.66)
   PASS  lvs          12 of 12 items passed, 2123 s
   PASS  drc          3 of 3 items passed, 2280 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dmu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==============================  =====================  =====================
Figure                          Run 4 (first grid)     Recorded run
==============================  =====================  =====================
Commit                          e7a4845                d4cd918
Verdict                         SIGNOFF OPEN           SIGNOFF PASS
Setup, slow                     +0.642 ns              +0.573 ns
Hold, fast                      +0.020 ns              +0.052 ns
Skew within ``clk``             0.287 ns               0.242 ns
Drop, sign-off ``ir``           0.83% (10.0 mV)        0.61% (7.27 mV)
Virus power                     84.1 mW                85.3 mW
Logic cells                     33,431                 33,072
Placed cells                    43,276                 43,229
Die                             2,209.44 x 1,708.56    2,208.00 x 1,708.56
Utilization                     56.5%                  56.6%
Cycles per pixel                11.018                 11.018
Coverage, lines and branches    99.8%, 99.0%           99.8%, 99.0%
Mutants, all and control        90%, 95%               90%, 95%
==============================  =====================  =====================

The netlist with the BIST start change has 359 fewer cells, so the floorplan
sizes the die 1.44 um narrower. Both goals on the outline hold (3,772,500 um2
against 3,775,000, aspect 1.292). The tap points of the sign-off file were
those of the earlier outline, 0.36 to 1.44 um off the new tap points but on
the same 8 um straps, and were moved onto the new points for the release run.

The sign-off's ``ir`` check reads about a third below the router's analysis
of the same layout, because its network joins each cell's supply pin to every
rail node under it (Supply drop of the old grid, under runs/). The own check
``make power-ir`` solves the router's network and holds it to the same 1.6%.

.. code-block:: text

   power: virus / workload standard cells 49.945 / 41.885 mW = 1.192, limit 1.1
   power: VDD worst drop 10.80 mV (0.90 % of 1.2 V), worst cell pin 10.79 mV at u_window.right_shift\[9\]\[17\]$_DFF_P_ (269.8, 1008.8)
   power: VSS worst drop 10.40 mV (0.87 % of 1.2 V), worst cell pin 10.42 mV at FILLER_263_536 (273.1, 1013.0)
   PASS power: both rails within 1.6 %
   PASS skew: clk slow skew 0.233 ns within 0.6 ns
   scan: chains balanced, 802 to 802 flops
   reset_x: 10 passed, 0 failed
   check_floorplan: all passed

``dmu_virus_VDD.png`` and ``dmu_virus_VSS.png`` are the cell-pin maps of that
drop solution, written by ``make power-ir`` (``scripts/power/ir_map.py``) in
the fresh clone at commit 3729c0e; ``make views`` hands them over with the
Metal5 and TopMetal1 maps and the drop tables.

Release run
-----------

``signoff run signoff/dmu.toml --release --out build/signoff/release`` in the
same fresh clone, pulled forward to 3729c0e, read the same layout and the
recorded figures. The tap points moved by up to 1.44 um onto the released
outline left the drop unchanged (0.60% and 0.61%).

.. code-block:: text

   PASS  bench        16 of 16 items passed, 992 s
   PASS  slack        78 of 78 items passed, 1021 s
   PASS  gatesim      24 of 24 items passed, 1673 s
   PASS  drc          3 of 3 items passed, 1833 s
   PASS  ir           2 of 2 items passed, 1932 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dmu: 30 passed; not applicable: frozen, rebuilt, levels, faults

What was not checked
--------------------

The kit's extra DRC rules are left out of both runs, as a release of over
10,000 cells does, and run apart (Release notes). Density and metal fill are
not checked. The rtl check rests 452 of 22,657 compare points on 20,000
random cycles, the popcount next states of the lane column counters, which
its prover leaves undecided; the equivalence check proves the netlists whole.
