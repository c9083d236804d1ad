First full pass of the 16-lane grade
====================================

The 16-lane grade was taken from its placement (Placement of the 16-lane grade, in this folder) through the clock tree, routing, the change stage and GDS (``make LANES=16 final``), signed off whole in every mode (``signoff run signoff/dmu16.toml --record``), and held to the own checks (``make LANES=16 own-checks``) and the hand-off view checks (``make LANES=16 views``).
Two layouts were built.
The first passed the whole sign-off, and its view check then found cell wells inside the keep-out.
The second, after a fix to the grid script, is the one that the README's figures describe.

.. image:: dmu16_routed.png

First layout
------------

The first layout was built at commit 28ebc8d with the change stage timing all four modes.
It routed with no router marker, and the change stage repaired 6 slew, 2 capacitance and the fast-corner hold of every mode (+0.007 ns before, +0.096 ns after).

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 762 s
   PASS  bench        16 of 16 items passed, 1697 s
   PASS  lvs          12 of 12 items passed, 2398 s
   PASS  drc          3 of 3 items passed, 2971 s
   PASS  ir           2 of 2 items passed, 3649 s
           drop/VDD 0.628 % (at most 1.6), 7.54 mV at clkbuf_5_6__f_u_window__0001_ (155.501, 540.116)
           drop/VSS 0.634 % (at most 1.6), 7.61 mV at u_window.left_copy[1][79]$_DFF_P_ (226.136, 718.502)
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS dmu16: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its own checks passed: keep-out, pins, macros, eight chains of 857 and 858 flops, the four-state reset simulation (10 of 10 cases) and the scan shift simulation (28 of 28 checks) on the final netlist, skew within ``clk`` of 0.230 ns at the slow corner, a power ratio of 1.221 and a drop of 11.80 mV on ``VDD`` and 11.50 mV on ``VSS`` at 99.85 mW by the router's analysis.

The power scripts first read the 12-lane layout and its tap points whatever the grade, and the power run failed on 85.7% annotated pins.
They now take the layout and the sign-off configuration of their build (3176b84).

Cell wells in the keep-out
--------------------------

The GDS check of the 16-lane hand-off views failed on the first layout:

.. code-block:: text

   FAIL dmu16.gds: keep-out 355.560 x 355.560 um free of shapes (found on 31/0)

Layer 31/0 is the n-well.
Every cell of the kit draws its n-well 0.24 um west of its own edge, and the grid script cuts each row at the keep-out back to the first whole site east of it.
At 16 lanes the keep-out ends at 355.56 um and the first site at 355.68 um, so 15 fill cells in the rows beside the keep-out reached 0.12 um into it.
At 12 lanes the gap is 0.335 um, which is why release 1.0 passed the same check.
The own floorplan check reads the DEF, whose cell boxes end at the site, and the sign-off has no keep-out check, so only the GDS check saw it.

A row cut at the keep-out now starts one site later when the gap is under 0.24 um (d841f2e).
The 602 rows of a fresh 12-lane floorplan are unchanged by this, and the 16-lane rows beside the keep-out start at 356.16 um.

Second layout
-------------

The rebuild from the floorplan gave a layout with 0 router markers and no n-well in the keep-out.
Timing repair on the new placement drove ``scan_mode`` to four of the scan-out gates through an inverter pair, which the own chain check, following buffers alone, failed as "not gated by scan_mode".
The scan shift simulation shifted every chain correctly, so the check was mended to follow inverter pairs and to fail an odd count, with a fault that shows it (fd1ba2e).

The second whole run, at commit fd1ba2e with ``--record``, passed:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 700 s
   PASS  bench        16 of 16 items passed, 899 s
   PASS  slack        78 of 78 items passed, 1636 s
   PASS  lvs          12 of 12 items passed, 2237 s
   PASS  drc          3 of 3 items passed, 2377 s
   PASS  ir           2 of 2 items passed, 2470 s
           drop/VDD 0.6315 % (at most 1.6), 7.58 mV at u_window.left_copy[0][29]$_DFF_P__4317 (156.827, 540.656)
           drop/VSS 0.63492 % (at most 1.6), 7.62 mV at u_window.left_copy[0][13]$_DFF_P_ (198.663, 537.062)
   SIGNOFF PASS dmu16: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==============================  =====================  =====================
Figure                          First layout           Second layout
==============================  =====================  =====================
Commit                          28ebc8d                fd1ba2e
Verdict                         SIGNOFF PASS           SIGNOFF PASS
Views check                     FAIL (wells)           PASS (53 items)
Setup, slow, func               +0.650 ns              +0.434 ns
Setup and recovery, shift       +1.677 ns              +1.462 ns
Hold, fast                      +0.074 ns              +0.056 ns
Skew within ``clk``             0.234 ns               0.275 ns
Port registers from the mean    0.130 ns               0.152 ns
Drop, sign-off ``ir``           0.63% (7.61 mV)        0.63% (7.62 mV)
Virus power, sign-off           91.7 mW                91.1 mW
Placed cells                    48,032                 47,383
Utilization                     56.8%                  56.6%
Cycles per pixel                8.0176                 8.0176
Coverage, lines and branches    100%, 99.5%            100%, 99.5%
Mutants, all and control        90%, 95%               90%, 95%
==============================  =====================  =====================

The two layouts differ from the floorplan on, so placement and the trees differ too.
The second has 0.22 ns less setup slack. Its worst path runs inside the refinement, from ``u_refine.left_rd_ptr[0]`` to ``u_refine.sum_dd[16]`` (+0.434 ns), and its worst hold is the register port's input ``reg_wdata[9]`` to its pin register at the fast corner (+0.056 ns). Its change stage added, resized or moved 244 cells against 496.
Its own checks passed (``make LANES=16 own-checks``): keep-out, pins, macros, chains, layers, reset (10 of 10) and scan shift (28 of 28), skew 0.255 ns slow and 0.128 ns fast, power ratio 1.222, drop within 1.6%.
The views check passed with 53 items and fails as it should on a LEF that carries the other grade's name, on a moved pin, on an obstruction in the keep-out and on a missing drop map (``make LANES=16 views-faults``).

Power and drop
--------------

The plan expected 105 to 120 mW on the virus and 13 to 15 mV of drop.

=================================  =================  =================  =================
Figure                             Plan, 16 lanes     12 lanes           16 lanes
=================================  =================  =================  =================
Virus power, router's analysis     105 to 120 mW      89.6 mW            99.1 mW
Standard cells, virus              \                  49.9 mW            58.1 mW
Memories, virus                    \                  39.7 mW            41.1 mW
Drop, router, ``VDD`` / ``VSS``    13 to 15 mV        10.80 / 10.40 mV   11.80 / 11.40 mV
Drop, sign-off ``ir``              \                  7.27 mV            7.62 mV
=================================  =================  =================  =================

The standard cells draw 16% more on the virus at 16 lanes and the memories 4% more, so the virus power stays below the plan's range, and the worst drop of 11.80 mV uses 61% of the 19.2 mV that the limit allows.
The worst cell pins lie at the west end of the hot band (``VDD`` at 149.8, 540.5 um), where the lanes and the window meet the long reach from the taps, as at 12 lanes.
The hot band's Metal5 straps every six rows hold it there, so the grid needs nothing more at 16 lanes.
The maps and tables of both rails are among the hand-off views of ``dmu16`` (``build/dmu16/views/ir``).

Not checked
-----------

The kit's extra DRC rules were not run on either 16-lane layout.
The outline is not a goal of ``signoff/dmu16.limits.toml`` yet, so the sign-off judges the aspect ratio but not the die area.
