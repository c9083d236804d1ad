First routed layout and sign-off
================================

This run takes the placed 12-lane layout through the clock tree, global and detailed routing, antenna repair, fill and the GDS (``make final``), and then through the whole sign-off (``make signoff``).
It is the first layout that sign-off reads in full.

.. image:: dmu_routed.png

Clock tree
----------

``make cts`` builds one tree on ``clk`` from the placement after timing repair.
The tree reaches every flop, the 15 clock pins of the 13 SRAMs and, through the test clock mux, the 80 register-port flops of ``cfg_clk``.
A trial without a skew bound gave 718 ps of skew on ``clk``, so the tree is now built with a bound of 0.45 ns (``CTS_MAX_SKEW``).
After the tree the constraints are read again with ``::clock_tree_built`` set, and timing is repaired with 0.1 ns of hold margin at the fast corner.

``flow/clock_report.tcl`` measures the spread of the clock arrivals at the register clock pins in functional mode, one corner at a time, and the arrivals at the registers on port paths against their clock's mean.
The skew target of 0.6 ns applies to ``clk``.

==============================================  =================  =================  =================  =================
Clock figure                                    After tree, slow   After tree, fast   Routed, slow       Routed, fast
==============================================  =================  =================  =================  =================
``clk`` skew (5,653 pins)                       174 ps             117 ps             311 ps             124 ps
``clk`` insertion delay (mean)                  2.064 ns           0.960 ns           1.943 ns           0.821 ns
``clk`` SRAM clock pins                         2.011 to 2.071 ns  0.928 to 0.995 ns  1.837 to 1.955 ns  0.771 to 0.817 ns
``clk`` port registers against the mean         -102 to +35 ps     -50 to +39 ps      -162 to +30 ps     -65 to -1 ps
``cfg_clk`` skew (80 pins)                      24 ps              10 ps              29 ps              12 ps
``cfg_clk`` port registers against the mean     -10 to +11 ps      -4 to +5 ps        -11 to +13 ps      -4 to +5 ps
==============================================  =================  =================  =================  =================

The other 763 flops of ``clk`` sit behind clock gates that the functional mode holds off (macro bypass and BIST), so they carry no clock there.
The ``scan_en`` tree from placement holds 1,138 buffers and inverters over 6,439 loads, with a largest fanout of 8.

Routing
-------

``make route`` routes the tree on the global grid with the layer adjustments of ``flow/fastroute.tcl``, repairs setup and hold on the global routes, adds antenna diodes and fills the rows with ``sg13g2_fill_1`` and ``sg13g2_fill_2`` before the detailed route.

.. code-block:: text

   [INFO GRT-9010] 53 gcell edges exceed the adjusted capacity by 81 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (734.4, 1353.6) (763.2, 1382.4) um: 91% of what detailed routing can fill; 0.0% of the die is above 100%.
   route: global route, setup 0.364 ns, tns 0.000 ns, hold -0.140 ns
   route: global route repaired, setup 0.743 ns, tns 0.000 ns, hold 0.092 ns
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 2848643 um.
   Total number of vias = 331415.

=======================================  ===============================
Routing figure                           Value
=======================================  ===============================
Global-route overflow                    none (53 edges over the adjusted capacity, all with free tracks)
Router violations                        0
Antenna violations after routing         0 (jumpers and 19 diodes)
Fill cells                               280,253
Utilization (cells and macros)           57.1%
Wire length                              2,848,643 um, 331,415 vias
=======================================  ===============================

``make final`` streams the GDS through the layout flow's KLayout merge and counts the routing vias in it (233,709 on Via1 and 626,325 on Via4, so the signal vias are there).
It then extracts the routed wires and reports each mode at both corners.

======== ==================== ==================== ==================== ====================
Mode     Setup WNS, slow      Hold WNS, slow       Setup WNS, fast      Hold WNS, fast
======== ==================== ==================== ==================== ====================
func     +0.758 ns            +0.142 ns            +3.560 ns            +0.048 ns
bist     +0.758 ns            +0.142 ns            +3.560 ns            +0.048 ns
shift    +1.774 ns            +0.142 ns            +5.620 ns            +0.048 ns
capture  +1.774 ns            +0.142 ns            +5.620 ns            +0.048 ns
======== ==================== ==================== ==================== ====================

TNS is 0 in every mode and corner.
This report uses the flow's nominal extraction rules at both corners, where sign-off takes the maximum RC at the slow corner and the minimum at the fast one.

Fixes during the run
--------------------

The first detailed route ended with 190 violations of the router's final check, all ``Off Grid`` on supply wires.
The keep-out square is a fifth of the core height (335.664 um), so its edges lie off the 5 nm manufacturing grid, and the grid's Metal1 rails and TopMetal1 straps that are cut there end off it too (x = 351.244 um, y = 352.424 um).
``flow/route.tcl`` now pulls each such wire end and strap pin inward onto the grid before the detailed route, which also keeps them out of the keep-out.
The clean fix is to snap the keep-out to the grid in ``flow/floorplan.tcl``.

.. code-block:: text

   Violations left: 178 Off Grid on Metal1, 12 Off Grid on TopMetal1.
     11 at ( 351.24 211.46 ) - ( 351.24 230.36 ): pins or wires hemmed in by obstructions or supply wires

Placement's port buffering skips inputs under case analysis, so ``scan_in``, ``scan_mode`` and the stitched ``scan_out`` gates met their ports straight.
In shift mode the first flop of chain 6 then missed hold by 11 ps at the fast corner, because functional repair never sees that path.
``flow/route.tcl`` now puts a ``sg13g2_buf_2`` (kept by dont_touch) on each such port before global routing.
A trace from each ``scan_out`` back through buffers and inverter pairs finds all eight chains intact, 802 flops each.

The first routed timing report extracted the wires in a session with both corners loaded, and only the first corner got them.
Hold then read -0.620 ns at the slow corner and -0.256 ns at the fast corner.
The report now writes the SPEF and reads it at each corner.

=================================  ====================  ====================
Routed layout                      First route           Final route
=================================  ====================  ====================
Router violations                  190 (Off Grid)        0
Shift hold WNS, fast               -0.011 ns             +0.048 ns
Ports meeting logic straight       17                    0
=================================  ====================  ====================

Sign-off
--------

The whole sign-off (``make signoff``) read the routed DEF and GDS above.
Two checks failed in it, and all had ended but the DRC's extra rules and the closing goals and record.

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 49 s
           fail unread_input: 22 unread inputs not listed under [[allow]] what = "unread_input": reg_addr[0], reg_addr[1], reg_wdata[12], reg_wdata[13], reg_wdata[14] and 17 more
   PASS  slack        78 of 78 items passed, 780 s
   PASS  corners      18 of 18 items passed, 790 s
   PASS  routing      6 of 6 items passed, 867 s
   PASS  clocks       26 of 26 items passed, 946 s
   PASS  ir           2 of 2 items passed, 1260 s
           note: static, with ideal supplies: VDD at the 5 points of power.sources; VSS at the 5 points of power.sources
   FAIL  rtl          5 of 6 items passed, 1316 s
           fail registers: 44 of 6534 registers' next states differ from the RTL: g_lane[0].u_lane.cost[4], g_lane[0].u_lane.cost[5], g_lane[0].u_lane.cost[6], ...
           note: 16 registers of the RTL have no partner: g_lane[11].u_lane.column_count_q[4], g_lane[10].u_lane.column_count_q[16], ...
           note: 16 registers of the final netlist have no partner: g_lane[0].u_lane.column_count_q[1][4], g_lane[10].u_lane.column_count_q[0][4], ...
   PASS  lvs          12 of 12 items passed, 1630 s

=====================================  ============================================
Sign-off figure                        Value
=====================================  ============================================
Worst setup slack (func, slow)         +0.642 ns
Worst hold slack (every mode, fast)    +0.020 ns
Power at the virus workload            75.2 mW
Static drop on VDD                     0.72% (8.6 mV), limit 1.6%
Static drop on VSS                     0.75% (9.0 mV), limit 1.6%
DRC, main rules (front, back, wells)   0 markers
DRC, extra rules                       0 markers in four of six groups
=====================================  ============================================

Both failures come from the configuration, and ``signoff/dmu.toml`` now covers them.
The 22 unread inputs are the ignored byte-address bits ``reg_addr[1:0]`` and the bits of ``reg_wdata`` above the widest register field (bit 11), and they are listed under ``[[allow]]``.
The 16 unpaired registers are bit 4 of the lanes' ``column_count_q``, an unpacked array whose bits synthesis names by element and bit while the RTL reader numbers them flat.
The other 28 differences are the ``cost`` bits that these registers feed.
The array is listed under ``[[retimed]]``, because the equivalence checks prove the netlists equal with registers unpaired.
``signoff run signoff/dmu.toml --only structure,rtl`` then passes both checks, with 476 of 22,609 compare points resting on the random cycles.

The run was stopped before the extra DRC groups 0 (wells) and 4 (latch-up) ended, after 75 minutes each, so it wrote no ``report.json``.
The extra rules now run apart from the whole run (``[decks] extra_rules = false``).
A second whole run on the same layout, with the corrected configuration, ended as follows.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1411 s
   PASS  lvs          12 of 12 items passed, 1634 s
   PASS  drc          3 of 3 items passed, 1676 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   FAIL  goals        0 of 1 items passed, 0 s
           fail bench_cycles_per_pixel: 11.018 (at most 8.08)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for dmu: run once with --record, and commit it
   SIGNOFF FAIL dmu (not signed off): 28 passed; failed: goals, record; not applicable: frozen, rebuilt, levels, faults

An excerpt of its ``report.json``:

.. code-block:: json

   {"verdict": "FAIL",
    "figures": {"setup_slack_ns": 0.641887, "hold_slack_ns": 0.019788, "ir_drop_pct": 0.7498,
                "power_mw": 75.182, "placed_cells": 43276, "utilisation_pct": 56.48,
                "router_violations": 0, "drc_violations": 0, "die_width_um": 2209.44, "die_height_um": 1708.56},
    "checks": {"ir": {"status": "pass", "items": [
                 {"name": "drop/VDD", "text": "0.717 % (at most 1.6), 8.6 mV at clkbuf_leaf_105_clk (222.791, 699.577)"},
                 {"name": "drop/VSS", "text": "0.74983 % (at most 1.6), 9 mV at rebuffer6081 (229.885, 702.867)"}]},
               "goals": {"status": "fail", "items": [
                 {"name": "bench_cycles_per_pixel", "text": "11.018 (at most 8.08)"}]}}}

Every layout, timing and deck check passes.
The throughput goal is set for 16 lanes and the layout holds 12, so it stays open in ``signoff/pending`` until the RTL or the goal changes.
The missing record needs a whole run with ``--record``.

Not checked
-----------

The kit's extra DRC rules have not finished on this layout, and neither have density rules been checked.
The stricter antenna deck of the IHP notes was not run on the GDS.
``scripts/check_floorplan.tcl`` reports that the chains end at the wrong ports when it reads the routed DEF, because its trace does not pass through the port buffers that routing adds.
A trace from each ``scan_out`` back to ``scan_in`` finds all eight chains whole.
The ten supply taps sit on the strap pairs that ``flow/pdn.tcl`` places under them, but each pair is centred 3 um west of its tap, so the VDD strap lies 7 um off the tap point and the VSS strap 1 um.

Whole sign-off runs
-------------------

The first whole run was stopped after 75 minutes in the kit's extra DRC rules, where two of the six parts had not finished (the other four found nothing).
It had failed ``structure`` on 22 unread register-port inputs and ``rtl`` on the lane column counters, whose bits synthesis names apart from the RTL reader.
Both are answered in ``signoff/dmu.toml`` (``[[allow]]`` with the register map as reason, ``[[retimed]]`` with both equivalence proofs), and later runs leave the extra rules out as a release of over 10,000 cells does.
The second run failed only the throughput goal and the missing record row, the third only a pending row that the record had answered.
The fourth run, at commit e7a4845 with the steady virus stimulus, is the recorded one.

.. code-block:: text

   PASS  slack        78 of 78 items passed
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  ir           2 of 2 items passed
   OPEN  goals        0 of 1 items passed, 0 s
           fail bench_cycles_per_pixel: 11.018 (at most 8.08)
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_pixel=11.018 power_mw=84.121 setup_slack_ns=0.64189 hold_slack_ns=0.019788
   SIGNOFF OPEN dmu (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

==========================  ==================  ================
Figure                      Run 2 (old virus)   Run 4 (e7a4845)
==========================  ==================  ================
Power at the virus          75.2 mW             84.1 mW
Drop, worst rail            0.75%               0.83%
Setup slack, slow           +0.642 ns           +0.642 ns
Hold slack, fast            +0.020 ns           +0.020 ns
``clk`` skew (sign-off)     0.287 ns            0.287 ns
==========================  ==================  ================
