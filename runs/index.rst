Runs
====

Each row is a run that decided something. Its record is the file named in the
first column, and the commit is the one whose files the run read. Timing is
setup and hold at the slow corner (hold at the fast corner where given) in
functional mode, with 5% OCV and the clock uncertainty. Area is the die, or the
netlist's cell area before placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - synth_first.rst, 16 lanes
     - work tree before 63b6079, LANES = 16
     - synthesis
     - +0.02 (estimate)
     - 0
     -
     -
     -
     - 1.96 mm2 of cells and macros, 37,442 cells
   * - place_first.rst, fences tried
     - 63b6079 to eaea64c
     - global route
     - -1.535 to -2.531 at global route
     - -4.27 and worse
     -
     - 46 edges to 8.4% of the die over capacity
     -
     - 2,179 x 1,678 um core
   * - place_first.rst, kept floorplan
     - eaea64c
     - global route, repaired
     - +0.818
     - 0
     - 0.000
     - 8 edges over the adjusted capacity, 0% over 100%
     -
     - 2,179 x 1,678 um core, 56% used
   * - signoff_first.rst, first route
     - 8799864
     - detailed route
     -
     -
     - -0.011 (shift, fast)
     - none
     - 190 router markers (off grid)
     -
   * - signoff_first.rst, final route
     - 8799864 (RTL), 36a1a9d (flow)
     - GDS
     - +0.758
     - 0
     - +0.048 (fast)
     - none
     - 0 router markers
     - 2,209 x 1,709 um die, 56.5% used
   * - signoff_first.rst, whole sign-off 1
     - 36a1a9d, before its commit
     - sign-off, stopped in the extra DRC rules
     - +0.642
     - 0
     - +0.020 (fast)
     - none
     - 0 main rules, 4 of 6 extra parts clean
     - 3.775 mm2
   * - signoff_first.rst, whole sign-off 2
     - ba5b74f, before its commit
     - sign-off, FAIL on goals and record
     - +0.642
     - 0
     - +0.020 (fast)
     - none
     - 0 (extra rules left out)
     - 3.775 mm2
   * - signoff_first.rst, whole sign-off 3 with --record
     - 9a447b9
     - sign-off, FAIL on a stale pending row
     - +0.642
     - 0
     - +0.020 (fast)
     - none
     - 0 (extra rules left out)
     - 3.775 mm2
   * - power_first.rst
     - 9a447b9 and 43ac753
     - power and drop of the routed layout
     -
     -
     -
     -
     -
     - ratio 0.928, then 1.197
   * - signoff_first.rst, whole sign-off 4 with --record
     - e7a4845
     - sign-off, SIGNOFF OPEN (the throughput goal)
     - +0.642
     - 0
     - +0.020 (fast)
     - none
     - 0 (extra rules left out)
     - 3.775 mm2
   * - ir_reconcile.rst
     - e7a4845 (layout), e70efd3 (scripts)
     - drop of the routed layout by three analyses
     -
     -
     -
     -
     -
     - VDD 9.58 mV (sign-off), 14.70 mV (router), same powers
   * - grid_metal5.rst, trials at placement
     - work tree before 04a697e
     - global route on regridded placements
     -
     -
     -
     - 20 to 265 edges over the adjusted capacity
     -
     - drop 5.4 to 9.4 mV on 71.8 mW
   * - grid_metal5.rst, routed with the Metal5 grid
     - 6176c33
     - change stage and the sign-off's layout checks
     - +0.627 (own report)
     - 0
     - +0.098 (fast, own report)
     - 68 edges over the adjusted capacity, all with free tracks
     - 0 router markers
     - 3.775 mm2, drop 10.40 mV (router)
   * - signoff_release.rst, whole sign-off 5 with --record
     - d4cd918, fresh clone
     - sign-off, SIGNOFF PASS
     - +0.573
     - 0
     - +0.052 (fast)
     - none
     - 0 (extra rules apart)
     - 3.7725 mm2, drop 0.61% (sign-off), 0.90% (router)
   * - signoff_release.rst, whole sign-off 6 with --release
     - 3729c0e, same layout
     - sign-off, SIGNOFF PASS
     - +0.573
     - 0
     - +0.052 (fast)
     - none
     - 0 (extra rules apart)
     - 3.7725 mm2
   * - synth16.rst, 16 lanes
     - 5019a74, ``LANES=16``
     - synthesis
     - -0.22 (estimate)
     -
     -
     -
     -
     - 1.956 mm2 of cells and macros, 36,888 cells
   * - place16.rst, 16 lanes
     - 5019a74, ``LANES=16``
     - global route, repaired
     - +0.600
     - 0
     - +0.002
     - 4 edges over the adjusted capacity, all with free tracks
     -
     - 2,211 x 1,701 um core, 55.9% used
   * - signoff16_first.rst, first layout, whole sign-off with --record
     - 28ebc8d, ``LANES=16``
     - sign-off, SIGNOFF PASS; views check FAIL (n-wells in the keep-out)
     - +0.650
     - 0
     - +0.074 (fast)
     - none
     - 0 (extra rules left out)
     - 3.8807 mm2, drop 0.63% (sign-off), 0.98% (router)
   * - signoff16_first.rst, second layout, whole sign-off with --record
     - fd1ba2e, ``LANES=16``
     - sign-off, SIGNOFF PASS; views check PASS
     - +0.434
     - 0
     - +0.056 (fast)
     - none
     - 0 (extra rules left out)
     - 3.8807 mm2, drop 0.63% (sign-off), 0.98% (router)
   * - signoff12_rerun.rst, whole sign-off 7 with --record
     - 7a8cfc8
     - sign-off, SIGNOFF PASS
     - +0.573
     - 0
     - +0.078 (fast)
     - none
     - 0 (extra rules apart)
     - 3.7725 mm2, drop 0.61% (sign-off), 0.90% (router)
   * - extra_drc.rst, the kit's extra rules on the release layout
     - d4cd918 (layout), 3eece3e (configuration)
     - DRC with the maximal deck, PASS
     -
     -
     -
     -
     - 0 markers of 862 rules
     - 3.7725 mm2
   * - hold_correlation.rst, ten worst hold ends of the second 16-lane layout in the change stage's session and its variants
     - fd1ba2e (layout), 8979d39 (script)
     - timing only
     -
     -
     - stage +0.094 against sign-off +0.056 (fast); -9 to +68 ps apart before the fix, -13 to +17 ps after
     -
     -
     -
   * - signoff16_release.rst, release 1.1, whole sign-off with --record in a fresh clone
     - 8979d39, ``LANES=16``
     - sign-off, SIGNOFF PASS; own checks PASS
     - +0.433
     - 0
     - +0.064 (fast)
     - none
     - 0 (extra rules apart)
     - 3.8807 mm2, drop 0.63% (sign-off), 0.98% (router)
   * - signoff12_rerun.rst, whole sign-off 8 with --record in the same clone
     - 8979d39
     - sign-off, SIGNOFF PASS
     - +0.557
     - 0
     - +0.083 (fast)
     - none
     - 0 (extra rules apart)
     - 3.7725 mm2, drop 0.61% (sign-off)
   * - signoff16_release.rst, release 1.1, whole sign-off with --record at the release commit, lock judged
     - c074e5a, ``LANES=16``, fresh clone
     - sign-off, SIGNOFF PASS; own checks and views PASS
     - +0.433
     - 0
     - +0.064 (fast)
     - none
     - 0 (extra rules apart)
     - 3.8807 mm2, drop 0.63% (sign-off), 0.98% (router)
   * - signoff16_release.rst, release 1.1, whole sign-off with --release
     - c074e5a, ``LANES=16``, same layout
     - sign-off, SIGNOFF PASS, record compared
     - +0.433
     - 0
     - +0.064 (fast)
     - none
     - 0 (extra rules apart)
     - 3.8807 mm2, drop 0.63% (sign-off)
   * - signoff12_rerun.rst, whole sign-off 9 with --record at the release commit of release 1.1
     - c074e5a, fresh clone
     - sign-off, SIGNOFF PASS; own checks and views PASS
     - +0.557
     - 0
     - +0.083 (fast)
     - none
     - 0 (extra rules apart)
     - 3.7725 mm2, drop 0.61% (sign-off), 0.90% (router)
   * - extra_drc.rst, the kit's extra rules on the release 1.1 layout
     - c074e5a (layout, ``LANES=16``, fresh clone), 866da74 (configuration)
     - DRC with the maximal deck, PASS
     -
     -
     -
     -
     - 0 markers of 862 rules
     - 3.8807 mm2
   * - signoff16_release.rst, release 1.1, whole sign-off with --record at 8ea2f1c, lock judged
     - 8ea2f1c, ``LANES=16``, fresh clone
     - sign-off, SIGNOFF PASS; own checks and views PASS
     - +0.433
     - 0
     - +0.064 (fast)
     - none
     - 0 (extra rules apart)
     - 3.8807 mm2, drop 0.63% (sign-off), 0.98% (router)
   * - signoff16_release.rst, release 1.1, whole sign-off with --release at 8ea2f1c
     - 8ea2f1c, ``LANES=16``, same layout
     - sign-off, SIGNOFF PASS, record compared
     - +0.433
     - 0
     - +0.064 (fast)
     - none
     - 0 (extra rules apart)
     - 3.8807 mm2, drop 0.63% (sign-off)
   * - signoff12_rerun.rst, whole sign-off 10 with --record at 8ea2f1c
     - 8ea2f1c, same fresh clone
     - sign-off, SIGNOFF PASS; own checks and views PASS
     - +0.557
     - 0
     - +0.083 (fast)
     - none
     - 0 (extra rules apart)
     - 3.7725 mm2, drop 0.61% (sign-off), 0.90% (router)
   * - density.rst, the kit's density rules on the release 1.1 layout
     - 8ea2f1c (layout, ``LANES=16``, fresh clone), fbe17e1 (configuration)
     - DRC with the density rules, FAIL (no fill)
     -
     -
     -
     -
     - 0 main-rule markers; 13 minimum density rules fail
     - 3.8807 mm2
   * - density.rst, the kit's density rules on the 12-lane layout
     - 8ea2f1c (layout, fresh clone), configuration ``signoff/dmu_density.toml``
     - DRC with the density rules, FAIL (no fill)
     -
     -
     -
     -
     - 0 main-rule markers; 13 minimum density rules fail
     - 3.7725 mm2
   * - signoff16_release.rst, release 1.1, whole sign-off with --record at 9a5a39b on a new machine
     - 9a5a39b, ``LANES=16``, fresh clone
     - sign-off, SIGNOFF PASS; own checks and views PASS
     - +0.433
     - 0
     - +0.064 (fast)
     - none
     - 0 (extra rules apart)
     - 3.8807 mm2, drop 0.63% (sign-off), 0.98% (router)
   * - signoff16_release.rst, release 1.1, whole sign-off with --release at 9a5a39b on a new machine
     - 9a5a39b, ``LANES=16``, same layout
     - sign-off, SIGNOFF PASS, record compared
     - +0.433
     - 0
     - +0.064 (fast)
     - none
     - 0 (extra rules apart)
     - 3.8807 mm2, drop 0.63% (sign-off)
   * - signoff12_rerun.rst, whole sign-off with --record at 9a5a39b on a new machine
     - 9a5a39b, same fresh clone
     - sign-off, SIGNOFF PASS; own checks and views PASS
     - +0.557
     - 0
     - +0.083 (fast)
     - none
     - 0 (extra rules apart)
     - 3.7725 mm2, drop 0.61% (sign-off), 0.90% (router)
   * - score_min_change.rst, release 1.2, first whole run of the change in the working tree
     - working tree after 0586d9a, ``LANES=16 CHANGE=score_min``
     - sign-off, SIGNOFF FAIL: equiv and rtl at ``u_reg_port.read_hold[0]``, the final netlist's workload, the bench's run limit
     - +0.433
     - 0
     - +0.069 (fast)
     - none
     - 0 (extra rules apart)
     - 3.8807 mm2
   * - score_min_change.rst, release 1.2, whole sign-off with --record in a fresh clone
     - 2513f12, ``LANES=16 CHANGE=score_min``
     - sign-off, SIGNOFF PASS; own checks PASS
     - +0.433
     - 0
     - +0.064 (fast)
     - none
     - 0 (extra rules apart)
     - 3.8807 mm2, drop 0.64% (sign-off), 0.98% (router); 255 cells added, 58 removed, 0 moved
   * - score_min_change.rst, release 1.2, whole sign-off with --release
     - 2513f12, same layout
     - sign-off, sign-off, SIGNOFF PASS, record compared (17 of 17)
     - +0.433
     - 0
     - +0.064 (fast)
     - none
     - 0 (extra rules apart)
     - 3.8807 mm2
   * - score_min_change.rst, releases 1.0 and 1.1 rebuilt in a fresh clone
     - 60f75c8, ``make final`` and ``make LANES=16 final``
     - GDS, routed DEFs identical to the signed-off ones
     -
     -
     -
     -
     -
     - 3.7725 and 3.8807 mm2
   * - score_min_change.rst, release 1.2 views in that clone
     - fb1d8b3 (documents only after 60f75c8), ``LANES=16 CHANGE=score_min``
     - views, 54 checks PASS, 5 fault cases fail as they should
     -
     -
     -
     -
     -
     - abstract identical to release 1.1's
   * - score_min_change.rst, release 1.2 repeated at the last code commit
     - bec6444, fresh clone, ``LANES=16 CHANGE=score_min``
     - sign-off with --release, SIGNOFF PASS, record compared; own checks PASS; DEFs of 1.0, 1.1 and 1.2 unchanged
     - +0.433
     - 0
     - +0.064 (fast)
     - none
     - 0 (extra rules apart)
     - 3.8807 mm2
   * - spares_field.rst, release 1.3, whole sign-off with --record in a fresh clone
     - 7312047, ``LANES=16 CHANGE=spares``
     - sign-off, SIGNOFF PASS (30 checks); own checks PASS, spare-field check 7 of 7
     - +0.434
     - 0
     - +0.064 (fast)
     - none
     - 0 (extra rules apart)
     - 3.8807 mm2, drop 0.64% (sign-off), 0.98% (router); 3,321 cells added, 0 removed, 0 moved, 1,289 nets rerouted
   * - spares_field.rst, release 1.3, whole sign-off with --release
     - 7312047, same layout
     - sign-off, SIGNOFF PASS (31 checks), record compared (17 of 17)
     - +0.434
     - 0
     - +0.064 (fast)
     - none
     - 0 (extra rules apart)
     - 3.8807 mm2
   * - spares_field.rst, release 1.3 views in that clone
     - 7312047, ``LANES=16 CHANGE=spares``
     - views, 54 checks PASS, 1 FAIL: this guide did not yet carry release 1.3's tables at that commit; abstract identical to release 1.1's
     -
     -
     -
     -
     -
     - 3,492 rows in the spare list
   * - spares_field.rst, release 1.0 rebuilt in a fresh clone
     - 891ba63, ``make final``
     - GDS, routed DEF ``688e2e94...`` identical to the signed-off one
     -
     -
     -
     -
     -
     - 3.7725 mm2
   * - spares_field.rst, metal-only trial on a scratch copy of release 1.3
     - 891ba63 (trial files unchanged at 7312047), ``make LANES=16 CHANGE=spares spares-trial``
     - partial sign-off, 8 of 8 checks PASS with ``base_layers`` kept; not released
     - +0.434
     - 0
     - +0.064 (fast)
     - none
     - 0 router violations (kit DRC not run)
     - 16 nets rerouted, 0 cells changed; 232.6 um net through the 4x buffer
   * - density.rst, the kit's density rules on the release 1.3 layout
     - 891ba63, ``LANES=16 CHANGE=spares``, fresh clone
     - DRC with the density rules, FAIL (no fill)
     -
     -
     -
     -
     - 0 main-rule markers; 13 minimum density rules fail
     - 3.8807 mm2
   * - extra_drc.rst, release 1.3, maximal deck
     - 891ba63, ``LANES=16 CHANGE=spares``, copy of the layout in a fresh clone
     - DRC, maximal deck with the latch-up rules, PASS (SIGNOFF PARTIAL, drc alone)
     -
     -
     -
     -
     - 0 markers in 862 rules
     - 3.8807 mm2
   * - spares_field.rst, release 1.3 repeated at the last code commit
     - 7c124ac (fresh clone built at 9676b71, then moved on; CI script only), ``LANES=16 CHANGE=spares``
     - sign-off with --release, SIGNOFF PASS (31), record compared; own checks PASS; DEFs of 1.0 to 1.3 unchanged; views 56 checks PASS, 6 fault cases fail as they should
     - +0.434
     - 0
     - +0.064 (fast)
     - none
     - 0 (extra rules apart)
     - 3.8807 mm2
   * - regfix_change.rst, first version of the register port change (``reg_ack`` gated by the port reset)
     - work tree before 9fa8a64, ``CHANGE=regfix``
     - change stage, shift and capture setup FAIL
     - -8.109 (shift, capture)
     -
     - +0.088 (fast)
     - none
     -
     - 3.7725 mm2
   * - regfix_change.rst, release 1.4 at 16 lanes on release 1.3
     - d2f001b, ``LANES=16 CHANGE=regfix``, fresh clone
     - sign-off with --record, SIGNOFF PASS (30); DEFs of 1.1 to 1.3 as signed off; own checks PASS after the move to 8311a27
     - +0.434
     - 0
     - +0.064 (fast)
     - none
     - 0 (extra rules apart)
     - 3.8807 mm2; 5 cells added, 13 nets rerouted
   * - regfix_change.rst, release 1.4 at 12 lanes on release 1.0
     - 8311a27, ``CHANGE=regfix``, fresh clone
     - sign-off with --record, SIGNOFF PASS (30); DEF of 1.0 as signed off; own checks PASS
     - +0.557
     - 0
     - +0.083 (fast)
     - none
     - 0 (extra rules apart)
     - 3.7725 mm2; 6 cells added, 16 nets rerouted
   * - regfix_change.rst, release 1.4 views of both grades
     - 480fab2, both clones moved on
     - views, 54 checks PASS at 12 lanes and 56 at 16; abstracts identical to releases 1.0 and 1.1; 5 and 6 fault cases fail as they should
     -
     -
     -
     -
     -
     -
   * - density.rst, the kit's density rules on the release 1.4 layout at 16 lanes
     - working copy with the files of d2f001b, ``LANES=16 CHANGE=regfix``
     - DRC with the density rules, FAIL (no fill)
     -
     -
     -
     -
     - 0 main-rule markers; 13 minimum density rules fail
     - 3.8807 mm2
   * - extra_drc.rst, release 1.4 at 16 lanes, maximal deck
     - working copy with the files of d2f001b, ``LANES=16 CHANGE=regfix``, copy of the layout
     - DRC, maximal deck with the latch-up rules, PASS (SIGNOFF PARTIAL, drc alone)
     -
     -
     -
     -
     - 0 markers in 862 rules
     - 3.8807 mm2
   * - release.rst, CI at f2bbe8d
     - f2bbe8d, fresh clone, empty HOME
     - ``.ci/run``, 35 of 35 steps PASS in 835 s
     -
     -
     -
     -
     -
     -
   * - regfix_change.rst, release 1.4 at 16 lanes released
     - f2bbe8d (the 16-lane clone moved on, no stage rebuilt), ``LANES=16 CHANGE=regfix``
     - sign-off with --release, SIGNOFF PASS (31), record 17 of 17 compared; own checks PASS
     - +0.434
     - 0
     - +0.064 (fast)
     - none
     - 0 (extra rules apart)
     - 3.8807 mm2
   * - regfix_change.rst, release 1.4 at 12 lanes released
     - 69766e6 (the 12-lane clone moved on, no stage rebuilt), ``CHANGE=regfix``
     - sign-off with --release, SIGNOFF PASS (31), record 17 of 17 compared; own checks PASS
     - +0.557
     - 0
     - +0.083 (fast)
     - none
     - 0 (extra rules apart)
     - 3.7725 mm2
