Placement of the 16-lane grade
==============================

This run takes the 16-lane netlist (Synthesis of the 16-lane grade, in this folder) through the floorplan, power grid, scan swap, global placement, scan stitch, placement repair and global route (``make LANES=16 groute``).
It decides whether the 16-lane grade needs RTL changes for timing before its first full pass.

.. image:: dmu16_placed.png

Floorplan
---------

The floorplan script is the one of the 12-lane grade and finds every macro and port by query, so the outline, keep-out, macro rows and tap points follow the netlist.

.. code-block:: text

   floorplan: cells 656368 um2, macros 1299365 um2, core 2211.36 x 1701.00 um
   pdn: hot band x 15.4 to 964.3, y 511.9 to 1357.0 um
   pdn: 32 TopMetal1 pairs, 56 Metal5 pairs
   scan: 6860 flops swapped to scan flops

=============================  ===========================  ==============================
Figure                         12-lane grade (release 1.0)  16-lane grade
=============================  ===========================  ==============================
Cells and macros at 52%        1.897 mm2                    1.956 mm2
Core                           2,178 x 1,678 um             2,211.36 x 1,701.00 um
Die                            2,208.00 x 1,708.56 um       2,241.60 x 1,731.24 um
Die area, aspect               3.7725 mm2, 1.292            3.8807 mm2, 1.295
Keep-out side from die corner  351.025 um                   355.56 um
North taps (x)                 552, 1,104, 1,656 um         560.40, 1,120.80, 1,681.20 um
South taps (x)                 736, 1,472 um                747.20, 1,494.40 um
Scan chains                    8 x 802                      4 x 858 and 4 x 857
=============================  ===========================  ==============================

The hot band of the grid runs from the west edge of the core to the accumulators and between the banks, as at 12 lanes, and its Metal5 straps lie every six rows.
The lanes and the window sit in that band in both grades, so the band follows the lanes without a change to the grid script.
The tap points of ``signoff/dmu16.toml`` were taken from ``flow/power_sources.tcl`` on this floorplan.

Timing at placement
-------------------

Timing is at ideal clocks, slow corner for setup and fast for hold, with 5% derates and the clock uncertainty, after placement repair.

=========  ==========  ==========  =========
Mode       Setup WNS   Setup TNS   Hold WNS
=========  ==========  ==========  =========
func       +0.841 ns   0 ns        +0.062 ns
bist       +0.841 ns   0 ns        +0.062 ns
shift      +1.081 ns   0 ns        +0.062 ns
capture    +1.081 ns   0 ns        +0.062 ns
=========  ==========  ==========  =========

The worst functional paths run from the read ports of the two-port accumulator macros to their read registers (``u_acc0.u_macro`` to ``u_acc0.read_data[30]``, +0.841 ns), as at 12 lanes (+0.837 ns).
The 16-input selection tree and the fourth window group's fan-out are not among them, so their pipeline holds at 16 lanes and the RTL is left as it is.
In shift and capture the worst path is the reset through the scan bypass of ``u_reset_sync`` to the code macro wrappers (+1.081 ns against the 8.333 ns bound).
Utilization is 55.9% after placement repair, and ``make LANES=16 check-floorplan`` passes on the placed DEF.

Global route
------------

================================  ==================  ==================
Global route                      Before repair       After repair
================================  ==================  ==================
Edges over adjusted capacity      13 (13 tracks)      4 (4 tracks)
Setup WNS, func                   -1.523 ns           +0.600 ns
Setup TNS, func                   -5.372 ns           0 ns
Hold WNS, func                                        +0.002 ns
================================  ==================  ==================

.. code-block:: text

   [INFO GRT-9011] Tightest area (1584.0, 576.0) (1612.8, 604.8) um: 96% of what detailed routing can fill; 0.0% of the die is above 100%.
   [INFO GRT-0018] Total wirelength: 3977187 um

Before repair the worst paths ran from ``u_code_rows.left_sel[2][0]`` to the left column registers (-1.523 ns to ``u_code_rows.left_column[13]``), the same select fan-out that failed first at 12 lanes, and repair on the global routes mended them.
After repair the worst path lies in the refinement, from ``u_refine.phase_sum`` to ``u_refine.sum_dd[17]`` (+0.600 ns).
The crowded edges lie west of the candidate pair, where the refinement meets ``u_rstack``, and all of them keep free tracks.
Corridor c1 carries 275 nets and c3 237 (225 and 265 at 12 lanes), against the plan's 150.

Outcome
-------

Placed timing is positive in every mode, so no RTL change was made for the 16-lane grade, and its RTL is the 12-lane grade's with the lane count set by the define.
The first full pass went on from this placement (First full pass of the 16-lane grade, in this folder).
