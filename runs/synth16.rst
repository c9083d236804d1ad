Synthesis of the 16-lane grade
==============================

This is the trial netlist of the full-rate grade, ``make LANES=16 synth``.
The settings are those of the 12-lane grade: slow corner, technology LEF for the wires, registers kept by name and polarity, instantiated clock gates kept, and no scan flops yet.
Cells are counted per unit from the flat netlist, with buffers, tie cells and the 13 macros aside, as in the first synthesis (First synthesis of the full RTL, in this folder).

.. code-block:: text

   Note: [FLOW-040] 38349 cells, 6860 of them registers, area 1955622.6; the clock of 8.33 ns is missed by 0.22 ns, at clk, by an estimate of the layout
   synthesis: 36888 cells without buffers, ties and macros, 1461 aside

Cells per unit
--------------

==========================================  ===============  ===============
Unit (instance)                             First synthesis  16-lane grade
==========================================  ===============  ===============
Match lanes (16 x ``u_lane``)               13,568           13,568
Refinement (``u_refine``)                   10,483           10,112
Selection (``u_select``)                    2,318            2,333
Window (``u_window``)                       2,019            2,019
Code rows (``u_code_rows``)                 1,804            1,790
Stack input (``u_stack_in``)                867              848
Code generators (``u_codegen_left/right``)  54               54
Scheduler (``u_sched``)                     697              653
Registers (``u_regs``, ``u_reg_port``)      901              863
Depth output (``u_depth_out``)              393              393
Right stacks (``u_rstack_buffer``)          221              220
Accumulator (``u_accum``)                   48               48
Memory BIST (``u_mbist``)                   255              246
Macro wrappers (13)                         3,051            3,008
Top level and clock gates                   763              733
Total                                       37,442           36,888
==========================================  ===============  ===============

The lanes, the window and the selection tree are the same as in the first synthesis, because the RTL of those units has not changed since.
The 554 cells fewer come from the refinement (371), the wrappers, the scheduler and the registers, which changed during the closure of the 12-lane grade.

The 12-lane netlist of the same RTL, synthesized in the same session (``make synth``), holds 33,072 cells and is identical to the netlist of release 1.0.
The four added lanes and the fourth window group cost 3,816 cells: 3,392 in the lanes (848 a lane), 334 in the window and 146 in the selection.
The refinement comes out 80 cells smaller at 16 lanes, because synthesis optimizes across the unit borders, and the other units differ by a few cells.

Registers and scan chains
-------------------------

The netlist holds 6,860 registers, against 6,416 at 12 lanes.
Every register becomes a scan flop after the floorplan, so the eight chains hold 857 or 858 flops each.
This is the chain length target of the scan checks for the 16-lane grade.

Timing estimate
---------------

The synthesis estimate misses the clock by 0.22 ns on a path inside the refinement, from ``u_refine.phase_mult`` to ``u_refine.prod_low[29]``.
The same path is the estimate's worst at 12 lanes, where it met the clock by 0.01 ns, and the 12-lane layout met it with 0.57 ns to spare at sign-off.
The lanes and the selection tree are not among the worst paths.
The placement of this netlist (Placement of the 16-lane grade, in this folder) decides whether the RTL must change.
