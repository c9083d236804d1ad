=================
Verification plan
=================

``dmu`` is verified against a reference model by one self-checking testbench,
which runs on the RTL and on the netlists. The model and the testbench are
written from the Specification and the Interface by an engineer who does not
write the RTL, and they see the block only at its ports. The sign-off command
runs the testbench, coverage, mutants, gate-level simulation and equivalence.
What has passed so far and what is in progress is listed under Status. The
targets that concern the layout, such as skew, the power ratio of the virus to
the workload, utilization and the scan chains, are checked by the flow's
scripts and are not part of this plan.

Reference model
---------------

The model is a SystemVerilog package that implements the Specification,
section Function. For a frame it computes the codes, the best two disparities
of each pixel, the evaluation slots, the ZNCC scores, the selection and the
fraction, and packs the result words with their marks. It has no notion of
periods or cycles. The testbench compares all results in order, and checks
the counters and the rate separately.

The rules that the model and the RTL are most likely to read differently are
fixed by the Specification, and the runs reach each of them:

* ties in cost go to the lower disparity,
* the runner-up wins only with a strictly higher score, and then with
  fraction 0,
* a negative offset borrows from the disparity,
* the mark of a re-read error starts at the beat's column.

The package also holds the register and BIST rules that the Design review
settled (F4 to F7 and F9 to F11): which ``CTRL`` writes make a start, that a
new error wins over a clear, that the counters wrap, and the ``BIST_STATUS``
word for any set of stuck bits. The testbench takes its expected values from
these functions.

Testbench
---------

The testbench builds frames of stacks and drives them on the stack port in
the beat order, one frame after another as the run asks. It checks each
result word against the model, with the row, pixel and fields printed on a
mismatch. In each cycle it also checks the port rules:

* ``stk_ready`` and ``dep_valid`` are 0 during ``rst_n`` and in BIST mode,
* a stalled result stays stable,
* ``reg_ack`` is 0 during ``rst_n`` and rises only for a request,
* ``reg_ack`` and ``reg_rdata`` are 0 during ``cfg_rst_n``,
* ``scan_out`` is 0, and ``bist_done`` and ``bist_fail`` are 0 outside BIST.

The macros are simulated with the testbench's behavioural models (Gate-level
runs). You can stick one bit at 1 with the plusarg
``+sram_fault=NAME:ADDR:BIT``, and the testbench can replace that fault at run
time through ``dmu_sram_fault_pkg``, which the models declare. Each model
takes every fault whose ``NAME`` is part of its own instance path, so the same
names (``u_acc0``) work on the RTL and on the netlists, where the paths
differ.

The scenes have a piecewise disparity that reaches both ends of the range (0,
1, 2, 126 and 127) with noise on the right camera. Uncorrelated stacks, flat
stacks (a zero variance) and dark stacks appear at random. The re-read stacks
are the new ones, noisy copies or unrelated. ``cfg_clk`` drifts slowly against
``clk`` so that the crossings see all phases. A watchdog ends a run that stops
making progress, and each run prints its progress row by row and ends with
``BENCH PASS`` or ``BENCH FAIL``. The twelve runs must finish within 40 s
together, so frames are 1 to 6 rows high.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Run
     - Stimulus
     - Checks
   * - workload
     - Two speckle frames of 4 rows, the second started during the fill of
       the first so that they join back to back. Blurred random grains under
       a slowly varying brightness, eight patterns a frame, the right camera
       shifted by a tilted plane with a nearer block (disparity 12 to 94) and
       2 counts of noise. Re-read row 1 is steered to every fraction offset
     - All results, counters, ``HOLD_COUNT`` = 0. Prints ``FIGURE
       cycles_per_pixel`` over rows 2 to 5, across the frame boundary, against
       1.01 x ceil(128/LANES), which is 11.11 at 12 lanes and 8.08 at 16.
       Gives the activity
       for the workload power
   * - virus
     - Two frames of 4 rows joined back to back, every new and re-read stack
       uniform random and independent, with ``FORCE_FOUR``
     - All results, ``SLOT_COUNT`` = 4 x 1,024 per row, ``HOLD_COUNT`` = 0.
       Gives the activity for the virus power
   * - reset_core
     - ``rst_n`` asserted after 300 results, under an acknowledged read and
       busy stack and depth ports. A beat and a register write in the first
       cycle after release
     - Outputs cleared at once, registers and counters at reset values, the
       write applied, a new frame correct
   * - reset_cfg
     - ``cfg_rst_n`` at six points in a ``FRAME_ROWS`` write and once under an
       acknowledged read, during a frame. A read in the first cycle after
       release. Three writes and three reads with ``reg_req`` held high
       through ``cfg_rst_n``, from 0 to 3 cycles in and from after the
       acknowledge
     - Each write applied whole or not at all, ``reg_ack`` and ``reg_rdata``
       cleared, the frame's results unharmed. Each held request acknowledged
       after the release, with the write applied and the read value right
       (F10)
   * - reset_race
     - ``rst_n`` asserted 1, 2 and 3 ``cfg_clk`` cycles into a read
     - No ``reg_ack`` during reset, the read completes after release with the
       reset value
   * - registers
     - All addresses read after reset, written with ones and zeros, byte
       offsets, ``START`` without ``ENABLE``, a second ``START``, ``MARGIN``
       and ``FORCE_FOUR`` changed during a frame
     - Reset values, access types, unmapped addresses read 0, the write of 0 to
       ``FRAME_ROWS``, ``START_PENDING``, ``START_LOST``, the clears of
       ``ERROR`` and the counters, the sampling of ``MARGIN`` and
       ``FORCE_FOUR`` by row
   * - bist
     - ``bist_mode`` at 1 with a beat offered, ``rst_n`` halfway through a
       second run, then ``START`` with ``ENABLE`` written twice
     - ``bist_done`` rises after about 10,240 cycles and stays high, no fail,
       ``BIST_STATUS`` and ``STATUS``, no beat taken, the register port works,
       a run after the reset as long as the first. ``START`` leaves
       ``STATUS`` and ``ERROR`` at their values (F9)
   * - bist_fault
     - As bist up to the second run, with bit 5 of word 77 of ``u_cand1``
       stuck at 1 from the plusarg. Then 16 more runs, each after a reset: one
       stuck bit in each of the 13 macros in turn, the same bit of word 333 in
       ``u_acc0`` and ``u_acc1``, word 40 of ``u_code_r3`` with word 7 of
       ``u_cand0``, and no fault
     - ``bist_fail`` sticky, the macro index and address of each fault in
       ``BIST_STATUS``, the lower index for a shared cycle (F6), the lower
       address first, ``BIST_STATUS`` cleared by each reset, every run equally
       long
   * - bad_tag
     - A frame of 6 rows with one mistagged beat of each kind: new left (row
       0, column 10), re-read left (row 2, column 300), re-read right (row 3,
       column 600) and new right (row 5, column 517). A clean frame of 2 rows
       joined back to back
     - 1,024 results per row, marks on rows 0, 1, 4 and 5, on pixels 300 to
       1,023 of row 2 and 600 to 1,023 of row 3, ``ERROR.TAG`` set by each
       error and cleared between them, the next frame unmarked
   * - backpressure
     - Two frames of 2 rows with long and short ``dep_ready`` stalls and gaps
       in ``stk_valid``
     - All results in order, none lost or repeated, counters
   * - borders
     - Frames of 1, 2 and 3 rows back to back with random stalls, then a
       one-row frame from idle
     - Border rows of each frame height, pixels 0, 1 and 1,023, the start of
       a third frame during an overlap
   * - frame_start
     - A start in the last fill period, a start in the drain, a start from
       idle after a gap. ``CTRL`` written with ``ENABLE`` at 0 in the frame
       and each time a start is pending
     - ``STATUS`` with a start pending, the join back to back, the wait until
       idle, all results. Clearing ``ENABLE`` cancels nothing (F4)

Release 1.2 runs
----------------

Release 1.2 keeps the twelve runs and their testbench, patched by
``eco/score_min/tb.patch``. The model judges each result word against the
``SCORE_MIN`` of its row, and the testbench records that value with ``MARGIN``
and ``FORCE_FOUR`` for each row, so every run checks the threshold with its
reset value of 0. The registers run reads 0x28 as a register. Because the
sign-off allows twelve runs at most, the three new tests follow a run of
release 1.1 in the same simulation (``+then=``), after both resets.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Test, after run
     - Stimulus
     - Checks
   * - score_min_register, after registers
     - Reset value, writes of 0x5A and 0xA5, all ones, bits 31:8 alone, byte
       offsets. ``cfg_rst_n`` alone during a frame. ``rst_n`` twice in
       mid-traffic, with a read and then a write in the first cycle after the
       release
     - Reads 0 after reset, 0xFF after all ones, 0 at bits 31:8. The value
       survives ``cfg_rst_n`` and judges that frame's results. 0 after
       ``rst_n``, and the write in the first cycle applies to the next frame
   * - score_min_threshold, after borders
     - One frame of 4 rows judged at 0, at an odd middle threshold at which
       both q = t and q = t - 1 occur (139 with the default seed), at 255 and
       at 0 again
     - The model at 0 equals release 1.1 word for word. Each result against
       the model, with both sides of each threshold counted and required to
       be non-empty
   * - score_min_midrow, after frame_start
     - Four rows with ``FORCE_FOUR`` on a free stream. ``SCORE_MIN`` written
       from 0 to 200 in the middle of row 1, and back to 0 in the middle of
       row 2, whose end falls under a 400-cycle output stall
     - Every result against the model with its own row's value. The run
       fails unless some result that the two values would judge differently
       leaves after the next period has begun (E1, E5)

Each test is seen to fail on a mutant of the patched RTL (``make LANES=16
CHANGE=score_min check-change-mutants``): a reset value of 1, no reset on
``rst_n``, all 32 bits stored, a comparison of at most instead of below, the
lowest score bit dropped, 255 clearing everything, one threshold copy sampled
at the row start (E1), and the register used unsampled. The sign-off's own
mutants and coverage run on the patched RTL in its whole run.

Assertions
----------

The RTL carries these assertions, which all runs check:

* no candidate macro sees a read and a write in one cycle (``dmu``),
* a code-row fill write never meets a read on one macro (``dmu_code_rows``),
* the two ports of a two-port macro never meet on one word in a cycle
  (``dmu_sram_2p512x32``),
* ``LANES`` lies in 12 to 16 and the passes cover all 128 disparities, checked
  at elaboration.

Coverage and mutants
--------------------

All runs together must reach 90% of the RTL's lines and 90% of its branches.
Of the mutants that the sign-off command draws, the runs must catch 26 of 30
over all modules and 14 of 20 in control logic. A survivor is answered with a
better test. A coverage exclusion is allowed only for code that no input can
reach, with its reason, such as the clamp of V in the selection, which cannot
act (Specification, section Selection and fraction).

Gate-level runs
---------------

All runs must pass on the synthesized netlist and on the final netlist, from
three random start states and from all ones. The macros are simulated with the
testbench's behavioural models of the three macro types, which have the
kit's module names and ports, return read data one cycle after the edge and
take the ``+sram_fault`` plusarg. The memory BIST must pass on the final
netlist. Equivalence of the synthesized and the routed netlist with the RTL is
proved with ``scan_en`` held at 0 and the scan outputs left out.

Status
------

The whole sign-off run with ``--record`` in a fresh clone of commit d4cd918
(runs/signoff_release.rst) ran the twelve runs on the RTL, on the synthesized
netlist and on the final netlist, from three random starts and from all ones,
and all passed, so BIST passed on the final netlist clean and with a stuck bit
in each of the 13 macros. The same run measured the coverage and mutants
below. The figures of the runs tb_dev, which came before the scheduler change
of F9, are kept for comparison. In the first run tb_dev eleven runs passed and
bist failed on F9 (section Misses), so the coverage and mutant checks stopped
with an error, and they were measured in a second run tb_dev in which the bist
run printed the ``STATUS`` and ``ERROR`` values after the F9 writes instead of
comparing them. That copy of the testbench is not kept. The bist_fault run now
lasts about 193,000 cycles against 26,000 before.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure
     - Whole run, earlier testbench
     - Run tb_dev
     - Recorded run, d4cd918
   * - Runs passing on the RTL
     - 12 of 12
     - 11 of 12 (bist fails on F9)
     - 12 of 12, and on both netlists
   * - RTL simulation of the twelve runs
     - 12.4 s
     - 16.2 s, and 18.2 s in the second run
     - not measured apart
   * - Cycles per pixel (workload)
     - 11.018
     - 11.018
     - 11.018
   * - Lines
     - 99.8% (1,041 of 1,043)
     - 99.8% (1,043 of 1,045)
     - 99.8% (1,043 of 1,045)
   * - Branches
     - 99.0% (398 of 402)
     - 99.0% (398 of 402)
     - 99.0% (398 of 402)
   * - Mutants, all modules
     - 27 of 30
     - 27 of 30
     - 27 of 30
   * - Mutants, control logic
     - 19 of 20
     - 19 of 20
     - 19 of 20

``HOLD_COUNT`` reads 0 in the workload and the virus run. The lines and
branches not reached are the saturation of ``HOLD_COUNT``
(``rtl/dmu_regs.sv``, lines 128 and 129), which needs 65,535 held cycles, the
else branch of the configuration write at line 69, whose clock gate opens
only for a write or in reset, and the clamp of V in the refinement
(``rtl/dmu_refine.sv``, line 784), which cannot act.

The same four mutants of the draw survive in the second run tb_dev and in the recorded run. None can
be caught by a test that keeps to the Specification:

* ``u_mbist.bist_addr`` without reset. In functional and BIST mode the reset
  synchronizer always gives a clock edge inside reset with the BIST clock gate
  open, so the address loads 0 anyway. Only a reset in scan capture could leave
  it stale, and BIST in scan is not a legal mode.
* ``u_refine.spread[12]`` stuck at 1 ahead of its inversion. The bit only
  matters when the spread lies below -4,096, which needs ``den`` of -17 or
  less, and there the offset is the fixed -8 and the inverted value is not
  used.
* ``u_select.pixel_q`` without reset. A stale flag after a short reset causes
  one accumulator write at the next frame's first pass, which the pass writes
  again before anything reads it.
* ``u_refine.sel2_valid`` without reset. In functional mode the synchronizer's
  edge inside reset clears it. In capture mode the pulse does reach it, but
  results in capture mode cannot be predicted because the macros are
  bypassed.

The whole sign-off run of release 1.2 in a fresh clone of commit 2513f12
(runs/score_min_change.rst) ran the twelve runs with the three new tests on
the patched RTL, on its synthesized netlist and on the changed final netlist,
from three random starts and from all ones, and all passed. It reached 100%
of the lines (1,060) and 99.5% of the branches (407 of 409) of the patched
RTL, and caught 27 of 30 mutants and 19 of 20 in control logic. The same four
mutants survive as in releases 1.0 and 1.1.

Release 1.3 has release 1.2's function, RTL and testbench. The whole sign-off
run of release 1.3 in a fresh clone of commit 7312047
(runs/spares_field.rst) ran the same runs on the patched RTL, on its
synthesized netlist and on release 1.3's final netlist, with the spare cells,
from three random starts and from all ones, and all passed, with the same
coverage and mutant figures as release 1.2. Equivalence proved the final
netlist equal to release 1.2's synthesized netlist.

Release 1.4 keeps the testbench of its start release, release 1.0's at 12
lanes and release 1.2's patched one at 16 lanes. The whole sign-off runs in
fresh clones of 8311a27 and d2f001b (runs/regfix_change.rst) ran the twelve
runs on the patched RTL, on its synthesized netlist and on the changed final
netlist, from three random starts and from all ones, and all passed. They
reached 99.8% of the lines and 99.0% of the branches at 12 lanes and 100% and
99.5% at 16, and caught 27 of 30 mutants and 19 of 20 in control logic in
each grade. Equivalence proved each final netlist equal, register for
register, to the netlist that synthesis made from the patched RTL, with
``ack_held`` among the registers.

The own simulations run on the final netlist with ``make own-checks``:

* **Scan shift simulation** (``tests/sim/scan_shift_tb.sv``). An alternating
  and a paired pattern are shifted through all eight chains at 40 ns in shift
  mode. Every chain is 802 flops long at 12 lanes, 857 or 858 at 16 and 861
  or 862 in releases 1.2 and 1.3, the eight add up to the 6,416, 6,860 or
  6,894 scan flops of the netlist, and
  ``scan_out`` stays 0 while ``scan_mode`` is 0. A copy of the
  netlist with one chain input moved fails with 807 wrong bits. In release
  1.3 the 193 spare flops, which are on no chain, are left out of the count
  by name (``spare_*``). ``make LANES=16 CHANGE=spares check-scan-faults``
  shows the simulation failing on release 1.3's netlist with a chain input
  moved and on a count that takes the spare flops in, and the floorplan
  check's chain count failing on a swapped chain and an inverted scan-out
  gate.
* **Four-state reset simulation** (``tests/sim/reset_x_tb.sv``). From an
  unknown state, with both resets, with each alone and in BIST mode,
  ``stk_ready``, ``dep_valid``, ``bist_done``, ``bist_fail``, ``scan_out``,
  ``reg_ack`` and ``reg_rdata`` are known from the first edge after the
  reset. ``dep_data`` is judged only while ``dep_valid`` is 1, because its
  output queue holds no reset.
* **Spare-field check** (``scripts/check_spares.py``, release 1.3 only). On
  the routed database it counts the spares and ties of each kind against the
  field's own list, measures the reach of every unit to the nearest spare
  gate and spare flop against 150 um and 300 um, and finds every spare input
  on a tie net of its own cluster within the fanout limit, every spare and
  tie supply pin on its rail, no spare output connected, no spare in the
  keep-out or on a macro halo, and every spare and tie ``dont_touch``. It
  fails on a copy with one spare input (``spare_c017_nand0/A``) taken off its
  tie net. The check can't tell a spare that a later change has used from a
  fault, so it fails on a layout with used spares, as on the trial's.
  Release 1.4 uses no spare, and the check runs on its 16-lane layout with
  release 1.3's lists.
* **Register port reset test** (``tests/sim/reg_reset_tb.sv``, release 1.4,
  on the RTL of ``dmu_reg_port`` alone, in functional mode). It asserts
  ``cfg_rst_n`` for one to five ``cfg_clk`` cycles at a random point in the
  cycle before a launch edge, while an access crosses, or after ``reg_ack``
  while the host keeps ``reg_req`` high and changes the other pins, 200 cases
  of each in a run. It checks that ``launch``, the load enable of the
  crossing registers, keeps the value that it had just after one ``cfg_clk``
  edge until the next, that every access that reaches the core is one that
  the host issued, whole, that ``reg_ack`` and ``reg_rdata`` read 0 during the
  reset, that a request held through the reset is acknowledged again after
  it, and that normal accesses between the cases read back what they wrote.
  ``make CHANGE=regfix check-reg-reset`` runs it on release 1.4's port, where
  it passes, and on the port of releases 1.0 to 1.3, where ``launch`` changes
  between edges in all 200 cases before a launch edge. It does not count the
  edges to each acknowledge, and it does not run in scan mode (Design
  review, P1 and P2).

Misses
------

A test that fails on the RTL stays in the testbench and is listed here until
the RTL or the Interface changes.

.. list-table::
   :header-rows: 1
   :widths: 12 34 30 24

   * - Run
     - Check
     - Seen on the RTL
     - Outcome
   * - bist
     - After ``START`` with ``ENABLE`` is written twice in BIST mode,
       ``STATUS`` reads 0x4 and ``ERROR`` reads 0, because a start in BIST
       mode is ignored (Interface, section Where requests meet, F9)
     - ``STATUS`` read 0x6 and ``ERROR`` 0x2. The first start stayed pending
       and was never accepted, and the second was dropped with
       ``START_LOST``
     - Mended in the scheduler, which now ignores a start while
       ``bist_mode`` is 1. The twelve runs pass.

What is not covered
-------------------

* A new tag error in the cycle of an ``ERROR`` clear (F5) and a ``START`` in
  the cycle in which the pending start is accepted (F11) cannot be aligned
  from the register port, so their outcomes are not tested.
* The counters are not driven to their wrap (F7), which takes at least 2^32
  slots, and no write can preset them.
* Frames are at most 6 rows high, so ``FRAME_ROWS`` near 4,095 is tested only
  as a register value.
* The writes that reset_cfg holds through ``cfg_rst_n`` store the same
  value twice, so a write that takes effect twice is not told apart from one
  that takes effect once.
* The macro models stick bits at 1 only, so every injected fault fails in the
  first read element of March C-. Faults that only later elements find
  (stuck at 0, coupling) are not injected.
* The crossings are checked by the sign-off command's crossing check and, in
  simulation, only at the phases that the drifting ``cfg_clk`` visits.
* The register port reset test runs without delays, so it sees a reset that
  changes the load enable between edges, which is the cause, but not a part
  write itself, which needs the skew between the crossing registers. A reset
  less than 10 ps after or 33 ps before an edge is not drawn, and the
  registers that sample the reset as data can be undecided for a while after
  such an edge, which no simulation here shows.
* The macros themselves are represented by behavioural models and by the
  kit's timing views, so their internal behaviour, including the BIST pins, is
  not verified here.
* No scan test patterns are generated or graded.
* Changing ``bist_mode`` while ``rst_n`` is released is not allowed and is not
  tested.
