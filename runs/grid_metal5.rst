Grid on Metal5 and TopMetal1
============================

The first grid joined the Metal1 rails straight to 6 um TopMetal1 strap pairs on a 100 um pitch, and Metal5 lay only over the macros.
The chip feeds each rail at five points, so only five strap columns of a rail carried a tap, and every other strap, and the whole west part of the core, were fed sideways through the 0.44 um rails and the macro grids.
The worst drop lay at the west edge, about 860 um from the nearest tap, and the pair under each tap was 3 um west of its point.
This run replaces that grid with Metal5 straps across the whole core and narrower TopMetal1 straps on a finer pitch, and takes the layout through routing, the change stage and the sign-off's layout checks.

Trials at placement
-------------------

Each trial built a grid on one placement of the frozen netlist and was judged by the router's drop analysis, on the 71.8 mW of the first sign-off's virus cell powers that the placement's instances matched, and by global routing with the flow's layer adjustments.
``Edges`` counts the global-route edges over their adjusted capacity, all of which had free tracks.

=====================================================  =================  ========
Grid (per rail)                                        Worst drop (VDD)   Edges
=====================================================  =================  ========
First grid, on the same placement                                         36
Metal5 straps on the rails, one two-cut via per rail   57.4 mV
TopMetal1 10 um / 48 um, Metal5 2.5 um every 12 rows   7.3 mV             265
TopMetal1 8 um / 48 um                                 8.1 mV             100
TopMetal1 6 um / 48 um                                 9.4 mV             60
TopMetal1 8 um / 64 um                                 8.6 mV             20
  the same without the hot band                        8.8 mV             31
  Metal5 every 6 rows everywhere, no hot band          7.9 mV
  tap pairs 20 um wide                                 6.3 mV             113
  tap pairs 30 um wide                                 5.4 mV             176
=====================================================  =================  ========

Three faults were found on the way.
A Metal5 strap that lies on a rail of its own net and is joined to it by a Metal1 to Metal5 connection gets a single via array along the whole overlap: with a cut limit one two-cut via serves a 2.2 mm rail (57 mV), and without one the array would cut every Metal2 and Metal4 track along the rail.
The straps therefore lie in the middle of a row, clear of both rails, and reach the rails through the stacks at the TopMetal1 crossings.
A strap's offset places its centre, not its edge, which is why the first grid's pairs were half a strap west of their taps.
A regular pair 25 um from a tap pair made the grid drop the tap's ``VDD`` strap, so regular pairs now keep 48 um from a tap pair.

TopMetal1 is the only vertical routing layer over the code banks, so its width and pitch set the congestion in the corridors between the macros.
8 um on a 64 um pitch keeps the drop at half the budget and the congestion below the first grid's.
Halving the Metal5 pitch in the hot band west of the accumulators gains only 0.1 mV there, because most of the drop is spreading from the taps, and it costs no congestion.
Wider tap pairs would lower the drop further but crowd the corridors, and the budget does not need them.

The clock buffers in the hot band were given two sites of padding before the detailed placement of the clock tree stage.
That moved 121 of the 2,202 tree buffers by up to 8.6 um (1,109 um in all), and the placed timing after the tree was the same with and without it (setup +0.658 ns, hold +0.060 ns, skew 0.120 ns).

Flow
----

The rows are cut back to the keep-out and to the macro halos, so that no rail ends beyond the straps' reach and no stack stands beside a macro grid's vias.
A first route without that cut had 64 router violations, all of them TopVia1 cuts of a rail's stack overlapping the macro grid's vias at the edge of ``u_code_l2``.
The keep-out square is now rounded up to the 5 nm grid in the floorplan, 351.025 um on a side from the die corner in both directions.

.. code-block:: text

   groute: before repair, setup 0.748 ns, tns 0.000 ns
   [INFO GRT-9010] 68 gcell edges exceed the adjusted capacity by 69 tracks; all have free tracks.
   route: global route repaired, setup 0.545 ns, tns 0.000 ns, hold 0.100 ns
   [INFO DRT-0199]   Number of violations = 0.
   eco: setup 0.461 ns, hold 0.015 ns, 2 slew, 0 capacitance and 0 fanout violations
   eco: setup 0.461 ns, hold 0.097 ns, 0 slew, 0 capacitance and 0 fanout violations
   eco: 0 misses left after repair

The change stage (``make eco``) extracts the routed layout with the sign-off's corner factors on capacitance.
It found hold at 0.015 ns and two pins over their slew limit, the BIST enables of ``u_code_r0`` and ``u_code_r2`` (1.78 ns against 1 ns at the slow corner).
``bist_mode`` is a constant in every mode, so the flow's repair never saw that net, and a layout check run of the sign-off failed ``electrical`` on it before the stage counted slew with the constants lifted.

Before and after
----------------

Drop is at the windowed virus power of the routed netlist, typical corner, from the ten tap points.
The first grid's figures come from the record Supply drop of the old grid, on the layout of commit e7a4845.

========================================  ====================  ====================
Figure                                    First grid            Metal5 grid
========================================  ====================  ====================
Router's drop, VDD / VSS                  14.90 / 14.80 mV      10.40 / 10.10 mV
Virus power of that analysis              88.39 mW              88.16 mW
Metal5 capacity in global routing         783,219               653,699 (-16.5%)
TopMetal1 capacity in global routing      65,319                54,492 (-16.6%)
Global route, edges over capacity         8 (after repair)      68 (after repair)
Routed setup, slow, functional            +0.642 ns (sign-off)  +0.627 ns (own report)
Routed hold, fast                         +0.020 ns (sign-off)  +0.098 ns (own report)
Skew within ``clk``, slow                 0.311 ns              0.271 ns
Router violations                         0                     0
========================================  ====================  ====================

The router's analysis is the one held to the limit, because the sign-off's network joins the cell pins along the rails (Supply drop of the old grid).
Both rails keep 8.8 mV of the 19.2 mV.
The virus maps of both rails are ``VDD_pins.png``, ``VDD_Metal5.png``, ``VDD_TopMetal1.png`` and the same for ``VSS`` under ``build/power/ir``.

What was not checked
--------------------

The power here comes from the virus activity of the netlist before its last change, which added 17 buffers and 316 hold buffers without activity of their own.
The whole sign-off on this grid is recorded in ``runs/signoff.csv`` and the README.
Density and metal fill are not checked.
