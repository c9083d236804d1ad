First synthesis of the full RTL
===============================

This is the cell count that sets LANES.
The RTL was synthesized at its default of 16 lanes with the production settings of ``make synth``: slow corner, technology LEF for the wires, registers kept by name and polarity, instantiated clock gates kept, and no scan flops yet.
Cells are counted per unit from the flat netlist, with buffers, tie cells and the 13 macros aside.

.. code-block:: text

   Note: [FLOW-040] 38934 cells, 6860 of them registers, area 1957623.6; the clock of 8.33 ns is met with 0.02 ns to spare
   synthesis: 37442 cells without buffers, ties and macros, 1492 aside

Cells per unit
--------------

==========================================  ==========  ===============
Unit (instance)                             Cells       Plan estimate
==========================================  ==========  ===============
Match lanes (16 x ``u_lane``)               13,568      14,400
Refinement (``u_refine``)                   10,483      6,500
Selection (``u_select``)                    2,318       2,200
Window (``u_window``)                       2,019       2,000
Code rows (``u_code_rows``)                 1,804       600
Stack input (``u_stack_in``)                867         400
Code generators (``u_codegen_left/right``)  54          1,200
Scheduler (``u_sched``)                     697         600
Registers (``u_regs``, ``u_reg_port``)      901         900
Depth output (``u_depth_out``)              393         150
Right stacks (``u_rstack_buffer``)          221         300
Accumulator (``u_accum``)                   48          400
Memory BIST (``u_mbist``)                   255         1,200
Macro wrappers (13)                         3,051       1,700
Top level and clock gates                   763
Total                                       37,442      32,500
==========================================  ==========  ===============

One lane is 848 cells, and the 23,874 cells outside the lanes do not depend on LANES.
At the smallest accepted LANES of 12 the total is about 23,874 + 12 x 848 = 34,050 cells.
So no value in the accepted range reaches 31,000, and 12 comes nearest.

The refinement (10,483 cells against 6,500 planned) and the code rows and stack input (2,671 against 1,000) account for most of the excess.
Synthesis keeps the hierarchy but optimizes across unit borders, so combinational logic between neighbouring units can be counted in either one.
This is why the code generators show little more than their 27 output registers each, while the stack input shows more than planned.
The total is exact.

An earlier synthesis of the RTL as first delivered gave 40,903 cells with the same settings (refinement 11,864 cells).
The figures above come from the RTL in the work tree when the placement below was run.

After this count LANES was set to 12.
The 12-lane netlist of the latest RTL holds 33,506 cells (10,176 in the lanes), which the placement record uses.
