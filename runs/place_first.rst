First placement and global route
================================

This run takes the 12-lane netlist of the latest RTL through the floorplan, power grid, scan swap, global placement, scan stitch, placement repair and global route (``make groute``).
It is the first check of the floorplan against placed timing and routing demand.

.. image:: dmu_placed.png

Floorplan
---------

The netlist holds 33,506 cells (buffers and ties aside) and 6,416 registers.
The outline is computed from it: 600,015 um2 of cells and 1,299,365 um2 of macros at 52% give a core of 2,179.2 x 1,678.3 um.
All 6,416 flops were swapped to scan flops after the floorplan, and the utilization is 55.7% after placement repair.
The chains were stitched by place after global placement, eight chains of 802 flops.
``make check-floorplan`` passes on the placed DEF (outline, utilization, keep-out, pin edges, macro orientations, chains, layers).

Timing at placement
-------------------

Timing is at ideal clocks with 5% derates and the clock uncertainty, setup at the slow corner and hold at the fast corner.
Repair in functional mode closed setup with room, and hold repair added 285 buffers.

=========  ==========  ==========  =========
Mode       Setup WNS   Setup TNS   Hold WNS
=========  ==========  ==========  =========
func       +0.837 ns   0 ns        +0.051 ns
bist       +0.837 ns   0 ns        +0.051 ns
shift      +1.670 ns   0 ns        +0.051 ns
capture    +1.670 ns   0 ns        +0.051 ns
=========  ==========  ==========  =========

In shift and capture the worst path is the reset from ``rst_n`` through the scan bypass of ``u_reset_sync`` to every flop, a buffer chain of about 6.4 ns against the 8.333 ns bound.
Repair built that chain for the synchronizer's output in functional mode.

Global route
------------

Global routing meets the adjusted capacity but for a few edges, all of which still have free tracks.
Repair on the global routes, followed by an incremental route, is part of ``make groute``.

================================  ==================  ==================
Global route                      Before repair       After repair
================================  ==================  ==================
Edges over adjusted capacity      14 (14 tracks)      8 (8 tracks)
Setup WNS, func                   +0.791 ns           +0.818 ns
Setup TNS, func                   0 ns                0 ns
Hold WNS, func                                        0.000 ns
================================  ==================  ==================

.. code-block:: text

   [INFO GRT-9011] Tightest area (1440.0, 576.0) (1468.8, 604.8) um: 92% of what detailed routing can fill; 0.0% of the die is above 100%.
   [INFO GRT-0018] Total wirelength: 3534281 um

On the previous RTL the functional setup WNS on the global routes was -1.535 ns before repair and +0.842 ns after it.
The failing path ran from ``u_code_rows.right_sel[2][0]`` to ``u_code_rows.right_column[32]`` through six gates, and one ``sg13g2_a221oi_1`` drove a 217 fF wire with a 4.2 ns slew.
That gate sat north of ``u_code_r2`` and its load in the south channel, so the wire ran round the macro.

The corridors carry more nets than the plan's 150.
Nets with a pin in a bank channel and one outside the bank were counted in the placed DEF, and each is put to the unit that drives it.

========  =======  ==============  ==================  =================================================
Corridor  Width    Leave channel   Cross the corridor  Main drivers
========  =======  ==============  ==================  =================================================
c1        80 um    220             208                 code rows 103, bank wrappers 42, code generator 19
c3        80 um    255             251                 code rows 136, bank wrappers 33, code generator 25
========  =======  ==============  ==================  =================================================

Bank fences
-----------

The plan puts each bank's wrappers and code select in its channel.
The placer does not do this by itself, so two fences were tried and dropped, because both made routing worse.
The first fenced the wrappers and the select cone of ``u_code_rows`` into each channel.
The channels and corridor c3 then overflowed, because the wrappers' write data, addresses and BIST signals still come from outside the bank.
The second fenced the select cone alone, which pulled the macros' read data across the corridors.

The fences were tried on the previous RTL.

==========================  ==================  ===================  =======================  ====================
Floorplan                   Placement WNS       Global-route WNS     Global-route overflow    Corridor c1 / c3
==========================  ==================  ===================  =======================  ====================
No fence (kept)             +0.838 ns           -1.535 ns            46 edges, 0% over 100%   207 / 224
Wrappers and select         +0.825 ns           -2.531 ns            3,666 edges, 1.8%        316 / 289
Select alone                +0.626 ns           -1.855 ns            8.4% over 100%           583 / 599
==========================  ==================  ===================  =======================  ====================

To reach the plan's 150 nets, the units that drive the corridors must change.
``rtl/dmu_code_rows.sv`` serves both banks, so its select cannot be held in one channel without the other camera's logic.
A code-rows unit per camera, with its write data and addresses registered in the channel, would let each bank be fenced.

Fixes during the run
--------------------

The first placement stopped in the scan stitch, which did not end.
The stitch pairs each flop whose output feeds only the data pin of another flop, so that a synchronizer's first stage always shifts into its second.
A flop could be both the second of one pair and the first of another, and 143 flops then fell out of the order, so the last chain never filled.
The pairing now takes each flop into one pair at most, and the cut stops with an error if no flop is left.

=====================  ===================  =============
Scan stitch            Before               After
=====================  ===================  =============
Flops in the order     6,752 of 6,895       all
Run time               killed after 30 min  72 ms
=====================  ===================  =============

Not checked
-----------

A trial clock tree on the 16-lane netlist, with the constraints read again after the tree, gave a setup WNS of +0.493 ns after repair but a skew of 718 ps on ``clk``, above the 0.6 ns target.
The tree builder needs a skew bound before the tree stage is taken into the Makefile.
Detailed routing, extraction, power and IR drop were not run.
