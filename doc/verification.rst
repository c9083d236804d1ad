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

The scenes have a piecewise disparity that reaches both ends of the range (0,
1, 2, 126 and 127) with noise on the right camera. Uncorrelated stacks, flat
stacks (a zero variance) and dark stacks appear at random. The re-read stacks
are the new ones, noisy copies or unrelated. ``cfg_clk`` drifts slowly against
``clk`` so that the crossings see all phases. A watchdog ends a run that stops
making progress, and each run prints its progress row by row and ends with
``BENCH PASS`` or ``BENCH FAIL``. The twelve runs must finish within 40 s
together, so frames are 1 to 5 rows high.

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
       1.01 x ceil(128/LANES), which is 11.11 at 12 lanes. Gives the activity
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
       release
     - Each write applied whole or not at all, ``reg_ack`` and ``reg_rdata``
       cleared, the frame's results unharmed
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
     - ``bist_mode`` at 1 with a beat offered
     - ``bist_done`` rises after about 10,240 cycles and stays high, no fail,
       ``BIST_STATUS`` and
       ``STATUS``, no beat taken, the register port works
   * - bist_fault
     - As bist, with bit 5 of word 77 of ``u_cand1`` stuck at 1
     - ``bist_fail`` sticky, macro index 12 and address 77 in ``BIST_STATUS``
   * - bad_tag
     - A frame of 5 rows with a mistagged new right beat (row 2, column 517)
       and a mistagged re-read right beat (row 4, column 600), then a clean
       frame joined back to back
     - 1,024 results per row, marks on rows 1 to 3 and on pixels 600 to 1,023
       of row 4, ``ERROR.TAG`` set and cleared, the next frame unmarked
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
       idle after a gap
     - ``STATUS`` with a start pending, the join back to back, the wait until
       idle, all results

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

The whole sign-off run on the routed layout passes the bench, coverage,
mutant, gate-level and equivalence checks. The twelve runs pass on the RTL,
on the synthesized netlist and on the final netlist, from three random starts
and from all ones, so BIST passes on the final netlist with and without the
injected fault. The workload run measures 11.018 cycles per pixel against
11.11, and ``HOLD_COUNT`` reads 0 in the workload and the virus run. Coverage
reaches 99.8% of lines and 99.0% of branches. The README's table names the run
and commit of each figure.

Four mutants of the last draw survive. None can be caught by a test that keeps
to the Specification:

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

The own simulations run on the final netlist with ``make own-checks``:

* **Scan shift simulation** (``tests/sim/scan_shift_tb.sv``). An alternating
  and a paired pattern are shifted through all eight chains at 40 ns in shift
  mode. Every chain is 802 flops long, the eight add up to the 6,416 scan
  flops, and ``scan_out`` stays 0 while ``scan_mode`` is 0. A copy of the
  netlist with one chain input moved fails with 807 wrong bits.
* **Four-state reset simulation** (``tests/sim/reset_x_tb.sv``). From an
  unknown state, with both resets, with each alone and in BIST mode,
  ``stk_ready``, ``dep_valid``, ``bist_done``, ``bist_fail``, ``scan_out``,
  ``reg_ack`` and ``reg_rdata`` are known from the first edge after the
  reset. ``dep_data`` is judged only while ``dep_valid`` is 1, because its
  output queue holds no reset.

What is not covered
-------------------

* The findings without an outcome (Design review, F4 to F7 and F9 to F11) are
  not tested.
* Only the new right and re-read right beats are mistagged. A wrong tag on a
  left beat is not exercised.
* The fault injection covers one fault in one macro per run. The other twelve
  macros and two faults at once are not exercised.
* Frames are at most 5 rows high, so ``FRAME_ROWS`` near 4,095 is tested only
  as a register value. The counters are not driven to overflow.
* The crossings are checked by the sign-off command's crossing check and, in
  simulation, only at the phases that the drifting ``cfg_clk`` visits.
* The macros themselves are represented by behavioural models and by the
  kit's timing views, so their internal behaviour, including the BIST pins, is
  not verified here.
* No scan test patterns are generated or graded.
* Changing ``bist_mode`` while ``rst_n`` is released is not allowed and is not
  tested.
