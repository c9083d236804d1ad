=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and saw only the requirements and the plan. They worked concrete cases through
it and reported only faults they could show (R1 to R10). A second review of the
fixed plan and the port behaviour found five more (S1 to S5). Writing the
specification turned up further gaps in the port behaviour and the plan (F1 to
F13), and the first synthesis showed the plan's cell estimates to be low (F14).
The review of the full-rate grade found four more (G1 to G4), the review
of the score threshold change of release 1.2 five (E1 to E5), and the review
of the spare-cell field of release 1.3 five, numbered S1 to S5 in their own
section apart from those of the second plan review, and the review of the
register port change of release 1.4 two (P1, P2). Each row gives
the failing case, the severity, the fix or the reason for none, and the test
or run that covers it.

Tests are named by the testbench's run names. A flow run or script that does
not exist yet is marked open, and so is a finding whose outcome is not yet
defined at the ports.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 32 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - The new right beat of column x arrives with ``stk_camera`` flipped. The
       port drops it and waits for a new right beat, drops three more beats
       and takes the next one as column x. All streams are one column early
       for the rest of the frame, and the last pixel of the frame never comes
       out.
     - Severe
     - A mistagged beat is taken as the expected beat and sets a sticky error.
       The plan's sequencer clear and one-pixel mark were replaced (S1, S2).
     - bad_tag
   * - R2
     - During a register read the ``clk`` side acknowledges, and ``rst_n``
       asserts one ``cfg_clk`` cycle later and clears the read data. The
       synchronizer still passes the acknowledge, and ``reg_ack`` rises 60 ns
       into reset with cleared or mixed data.
     - Severe
     - ``rst_n`` enters the ``cfg_clk`` domain through a separate reset
       synchronizer and holds the handshake idle. A pending request completes
       after release with the values after reset.
     - reset_race (``rst_n`` 1, 2 and 3 ``cfg_clk`` cycles into a read)
   * - R3
     - ``scan_en`` was held by case analysis in all four modes. Sign-off
       forbids an inserted enable with one value in every mode, and the real
       capture path (``scan_en`` falling 16 ns after the edge and reaching
       some 5,600 scan flops and the clock gates) was never timed.
     - Severe
     - ``scan_en`` is free in capture, timed as a 16 ns input, with a buffer
       tree.
     - Placed timing in capture with ``scan_en`` free (First placement and
       global route, setup slack +1.670 ns), and the whole sign-off's
       timing of the routed layout in capture (setup +1.639 ns at the slow
       corner)
   * - R4
     - At about 900 cells a lane the sizing rule picks fewer than 16 lanes. At
       15 lanes ceil(128/15) = 9 passes gives 9 cycles a pixel against the
       limit of 8.08, and the last pass reaches disparity 134.
     - High
     - The requirements accept 12 to 16 lanes with the rate following. The
       limit becomes 1.01 x ceil(128/LANES) in the change that sets LANES, and
       disparities above 127 are masked. The first synthesis then set LANES
       to 12 (F14), so the limit is 11.11, which the sign-off limits hold.
     - Elaboration assertion on the pass count, workload (``FIGURE
       cycles_per_pixel`` 11.018), First synthesis of the full RTL
   * - R5
     - Pass 7 writes one candidate a cycle, alternating the macros, while the
       refinement reads pixel x at 8x plus a phase. About 64 reads a row land
       on the macro being written, and holding pass 7 flips the parity so that
       later reads collide too (about 128 cycles a row, 8.125 cycles a pixel).
     - High
     - The refinement reads a candidate into its prefetch queue only in a
       cycle in which the last pass writes the other macro. The last pass
       holds only for a stalled refinement.
     - RTL assertion (candidate macro read and write exclusion), workload and
       virus (``HOLD_COUNT`` = 0)
   * - R6
     - The north row held ``u_code_l0``, ``u_code_l1`` and ``u_cand0``, which
       with corridor, halos and margins need 2,146 um. The core is 2,119 um
       wide at 12 lanes.
     - High
     - The candidate pair moved to the east of the middle band, and the
       north-east corner became the pin window. The floorplan script stops
       when a macro row with its halos does not fit. Resolved.
     - Floorplan at the 12-lane outline of 2,119 x 1,633 um
       (``make floorplan-12``), which passes the placement check and the
       macro overlap check
   * - R7
     - Pixel 0 has no valid disparity, pixels 1 to 3 have at most three, a
       winner at 0 or 127 has one neighbour and a runner-up next to the
       winner repeats one. Random stacks give about 3.96 evaluations a pixel,
       so the virus falls short of four.
     - Medium
     - With ``FORCE_FOUR`` each pixel issues four slots, and an absent slot
       evaluates a clamped disparity whose score is discarded.
     - virus (``SLOT_COUNT`` = 4 x 1,024 per row)
   * - R8
     - With H+3 periods per frame and no overlap, a stream of frames runs at
       8(H+3)/H cycles a pixel, 8.03 at H = 768 and 8.10 at H = 240.
     - Medium
     - The drain of a frame overlaps the first three periods of the next, on
       the same four code rows and with the beat order unchanged.
     - workload (cycles per pixel across a frame boundary)
   * - R9
     - With only capture registers in the bank channel, corridor c1 carries
       about 425 nets plus up to 100 north pins, against about 200 usable
       tracks after the global-route adjustments.
     - Medium
     - Row rotation, code select and a BIST comparator with a local background
       generator per macro were planned in the channel, for about 150 nets
       through the corridor, and the north pins moved to the north-east
       corner. The placer does not keep that logic in the channel, and c1 and
       c3 carry 208 and 251 nets. Global routing stays within capacity.
       Fences of the bank channels were tried and dropped, because both made
       routing worse. Detailed routing then ends with no marker.
     - Placed corridor net count and global-route overflow (First placement
       and global route)
   * - R10
     - The sign-off cell value of 62,000 was read as the planned size and
       judged too loose.
     - Rejected
     - The value is a ceiling of twice the estimate, because synthesis
       settings alone move the count by half. The size is held by the
       per-unit count of the first synthesis and the sizing rule, and the
       outline from the real netlist joins the limits at RTL freeze.
     - First synthesis of the full RTL (F14)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 32 22

   * - Id
     - Failing case
     - Severity
     - Resolution
     - Covered by
   * - S1
     - A frame start written for back-to-back frames cleared the beat
       sequencer under the running frame, which misaligned the beat stream,
       and the running frame took the new ``FRAME_ROWS``.
     - Severe
     - A start is pending with a copy of ``FRAME_ROWS`` and is accepted
       only at the boundary into period H of the running frame or when the
       stream is idle. The beat sequencer follows the period schedule and is
       never cleared in a frame. ``STATUS.START_PENDING`` is readable.
     - frame_start
   * - S2
     - A wrongly tagged new-row beat corrupts up to about 390 results through
       the windows of three rows, and the plan's one-pixel mark had nowhere to
       be kept until the row was matched.
     - High
     - One flag per buffered code row and one per re-read row. Each result
       that used a flagged row is marked.
     - bad_tag
   * - S3
     - The BIST controller's clock gate had ``scan_en`` as its test enable. In
       capture, where ``scan_en`` is low, the controller was not clocked and a
       stuck fail-capture input escaped.
     - Medium
     - ``scan_mode`` is the test enable of that gate, and the gate is timed in
       capture.
     - Placed and routed timing in capture, and the scan shift simulation on
       the final netlist, which shifts through all eight chains
   * - S4
     - The sign of the fraction and the rule when the winner is not the
       correlation peak were open, so the RTL and the model could differ.
     - High
     - V = 16*d + offset with borrow and saturation, offsets clamped to +-8
       sixteenths. The runner-up is selected only when it scores strictly
       higher, and then with fraction 0. Neighbours are never selected.
     - workload and borders against the model, which implements the rule
   * - S5
     - ``cfg_rst_n`` alone could corrupt a configuration write in the middle
       of its crossing to ``clk``, or at the ``cfg_clk`` edge that launches it,
       where the reset cleared the request and the acknowledge behind the load
       enable between edges and each crossing register could take a different
       value.
     - High
     - The crossing registers have no reset and are loaded only for a new
       request, after request and acknowledge have returned low. The request
       and the host flag take the port reset only at a ``cfg_clk`` edge, and
       the load enable reads a held acknowledge that the reset does not clear
       (release 1.4). Releases 1.0 to 1.3 lack the second part.
     - reset_cfg, and the register port reset test (``make sim-reg-reset``),
       which fails on the port of releases 1.0 to 1.3

Further findings
----------------

F1 to F11 are gaps in the port behaviour, and F12 to F14 are faults of the
plan. Each decision on a gap is written into the Interface, the reference
model and the testbench together.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 32 22

   * - Id
     - Failing case
     - Severity
     - Resolution
     - Covered by
   * - F1
     - The mark rule as first written named "the re-read flag of row r",
       which reads as one flag for the whole row. A re-read right beat of
       column 600 arrives mistagged. Most of pixels 0 to 599 have left the
       block by then, pixel 0 some 4,800 cycles before, so a whole-row mark
       cannot be made, and none of them uses column 600.
     - Medium
     - The units carry the flag sticky up to and including each beat, so the
       mark covers pixels 600 to 1,023. Resolved. The Specification and the
       Interface now say that a bad re-read beat marks its row from that
       beat's column to the end of the row, and the model does the same.
     - bad_tag (the model marks from column 600)
   * - F2
     - The start rule names "the running frame", but during an overlap two
       frames are in flight. Frame F of one row is joined at its period 1 by
       frame G of two rows, and a third start is written in that period. Read
       as F, the start waits until idle and three periods are lost. Read as
       G, it joins at G's period H.
     - Medium
     - The Interface takes the frame accepted last. Open until confirmed.
     - borders (frames of 1, 2 and 3 rows back to back)
   * - F3
     - "A period exists while any of the three is present." A frame of one
       row starts from idle. Period 1 has no fill, no row to match and none to
       refine, yet row 0 is matched in period 2 and refined in period 3.
     - Medium
     - Read as a stream that goes on while any row is left to fill, match or
       refine, where a period with nothing to do ends at once. Open until
       confirmed.
     - borders (one-row frames from idle and back to back)
   * - F4
     - ``CTRL`` is written with ``ENABLE`` at 0 while a frame runs or a start
       is pending. ``ENABLE`` is defined only as the condition for ``START``,
       so the RTL and the model may differ on whether anything is cancelled.
     - Low
     - No effect on the running frame or the pending start, so a write that
       only changes ``FORCE_FOUR`` needs no care. ``ENABLE`` only qualifies a
       ``START`` written with it. The RTL does the same.
     - frame_start (``ENABLE`` cleared in a frame, and with a start pending
       in the fill and in the drain)
   * - F5
     - A write of 1 to ``ERROR.TAG`` lands in the cycle in which a new tag
       error sets it. The same race is defined for counters but not for the
       sticky flags.
     - Low
     - The new error wins, so no error is lost. The RTL does the same.
     - None. The cycle cannot be aligned from the register port. bad_tag
       checks the clears before and after each error.
   * - F6
     - One stuck bit at the same address and bit in ``u_acc0`` and
       ``u_acc1``. Both compares fail in the same cycle, and "the first
       failing macro" has two values.
     - Low
     - The lower index is reported. Across cycles the first failing read
       wins, whatever the index. The RTL does the same.
     - bist_fault (word 333 of both accumulators, and word 40 of
       ``u_code_r3`` against word 7 of ``u_cand0``)
   * - F7
     - ``SLOT_COUNT`` and ``RESULT_COUNT`` have no rule at overflow. With
       ``FORCE_FOUR`` at 16 lanes ``SLOT_COUNT`` overflows after about 72 s.
     - Low
     - Both wrap to 0, because only ``HOLD_COUNT`` is said to saturate and
       software can take differences modulo 2^32. The RTL wraps.
     - None. No run can count to 2^32, and a write only clears.
   * - F8
     - The register fields are given, but not the bits between them. After a
       write of all ones, a read of ``CTRL`` is undefined.
     - Low
     - The Interface reads them as 0 with writes ignored.
     - registers
   * - F9
     - ``START`` with ``ENABLE`` is written in BIST mode. ``stk_ready`` stays
       0, so an accepted frame cannot progress and ``STATUS.BUSY`` may stay
       high until reset.
     - Low
     - The ``START`` is ignored with no error, as without ``ENABLE``. Only
       ``rst_n`` ends BIST mode and it drops any start, so a start that stays
       pending could never run and would only mislead software that polls
       ``STATUS``. The frozen RTL kept the start pending and set
       ``START_LOST`` on a second one, which the bist run showed, so the
       scheduler now ignores a start while ``bist_mode`` is 1.
     - bist
   * - F10
     - The host keeps ``reg_req`` high through ``cfg_rst_n`` and its release.
       Whether the block takes it as a new request is not defined.
     - Low
     - Taken as a new request after the release, as a request pending over
       ``rst_n`` is. It is acknowledged, a write takes effect again and a read
       returns the register's value. The RTL does the same.
     - reset_cfg (writes and reads held through the reset from 0 to 3
       ``cfg_clk`` cycles in and from after the acknowledge)
   * - F11
     - A ``START`` arrives in the cycle in which the pending start is
       accepted. "A start while one is pending is dropped" does not say which
       side of that cycle counts.
     - Low
     - The order is free, and a testbench must accept both outcomes. The RTL
       takes it as the next pending start.
     - None. The cycle cannot be aligned from the register port.
   * - F12
     - The plan gives an absent slot under ``FORCE_FOUR`` "a clamped valid
       disparity", but pixel 0 has no valid disparity.
     - Low
     - No change. The slot evaluates d = 0, which reads the right stack of
       column 0, and its score is discarded.
     - virus
   * - F13
     - The plan's last pass writes column x at 7,168 + x and the refinement
       reads it at 8x, 7 cycles apart at x = 1,023 before start-up and
       pipeline. A refinement that starts 20 cycles into the period with a
       10-cycle match pipeline and no prefetch holds the last pass every row,
       so ``HOLD_COUNT`` is not 0 in the workload.
     - Low
     - The four-entry prefetch adds 32 cycles, and in a period that refines
       the match starts 16 cycles late. The margin, 57 + Lw - S at 16 lanes,
       is derived in the Specification, section Candidate timing, and the RTL
       keeps S below it.
     - workload and virus (``HOLD_COUNT`` = 0)
   * - F14
     - The first synthesis at 16 lanes counted 37,442 cells against the
       plan's 32,500. The refinement took 10,483 cells against 6,500, the code
       rows and stack input 2,671 against 1,000 and the 13 wrappers 3,051
       against 1,700.
     - Medium
     - The plan's estimates were low. At 848 cells a lane and 23,874 outside
       the lanes no legal LANES reaches 31,000, so the sizing rule picked 12
       lanes (about 34,050 cells) and the limit became 11.11 cycles per pixel.
       The sign-off limits hold 11.11, and the outline sized from the
       12-lane netlist as ``die_area_um2`` and ``die_aspect``.
     - First synthesis of the full RTL, workload (``FIGURE
       cycles_per_pixel`` 11.018)

Review of the full-rate grade
-----------------------------

The 16-lane grade is built from the same RTL and testbench as release 1.0
(Specification, section Grades). Its review found faults in the hand-off, in
the plan's figures for scan and outline, and in the way RTL changes reach the
released grade.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Both grades would hand off a cell named ``dmu``. The 16-lane die is
       34 um wider and 23 um taller, and its north taps move by up to
       25 um, so a chip that takes the 12-lane LEF with the 16-lane GDS
       puts the feeds of the north taps off their straps.
     - Medium
     - The top module stays ``dmu`` for the testbench, and the 16-lane views
       carry the cell name ``dmu16`` in their own folder. The Integration
       notes name the grade of every view.
     - ``make LANES=16 views``, which reads the cell name, outline and tap
       points of the views against their own layout, and
       ``make views-faults`` in either grade, which fails on a LEF with the
       other grade's name
   * - G2
     - The plan gives about 700 flops a chain, and 875 at 16 lanes. The
       two disagree with each other and with the 802 of the 12-lane
       netlist.
     - Low
     - The chain length target comes from the netlist's flop count: 6,860
       at 16 lanes, in chains of 857 or 858.
     - The chain check (``scripts/check_floorplan.tcl``) and the scan
       shift simulation on the 16-lane routed layout
       (``make LANES=16 own-checks``)
   * - G3
     - The outline estimate counted only the lanes (0.06 mm²). The fourth
       window group and the wider selection tree add about 0.02 mm², so a
       floorplan from the estimate would start at 52.7%.
     - Low
     - The floorplan takes the area from the 16-lane netlist, and the
       outline, keep-out and tap points follow from it.
     - The 16-lane floorplan at 52% (core 2,211.36 x 1,701.00 um) and the
       utilization check. The netlist adds 0.059 mm² of cells in all, lanes,
       window and selection together (Synthesis of the 16-lane grade).
   * - G4
     - An RTL fix for the 16-lane grade changes the released 12-lane
       netlist as well, because both grades share the RTL.
     - Low
     - Release 1.0 rebuilds from its commits, which the README names. A
       shared RTL change lands only with a whole sign-off run of both
       grades, and the 12-lane grade keeps its outline goals.
     - Whole sign-off runs of both grades at the commit that lands the
       change

Review of the score threshold change
------------------------------------

Release 1.2 adds ``SCORE_MIN`` to the 16-lane grade as an engineering change
on the routed layout of release 1.1 (Specification, section Grades). Its
review found faults in the row timing of the threshold, in the repair and
sign-off set-up of the change, and in the way software finds the register.
Each test and check named below passed in the whole sign-off run of the
change at commit 2513f12 (runs/score_min_change.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - With one copy of the threshold, sampled when the refinement of a row
       begins, the last pixels of a row are judged by the next row's value,
       because the refinement runs on across the period boundary. On a stream
       with ``FORCE_FOUR``, ``SCORE_MIN`` is written from 0 to 200 in the
       middle of a row. The next row begins while pixel 1,023 of that row,
       or up to six pixels with output stalls, are still being evaluated, and
       their results leave with the valid bit cleared wherever q < 200.
       ``MARGIN`` escapes this only because each candidate carries its own
       copy from the read.
     - High
     - One copy of the threshold for each of the two rows that can be in
       flight, and a row tag that travels with each pixel from its candidate
       fetch through the candidate queue, the current pixel and the pixel
       entries, where it selects the copy of its row. A third row cannot be
       in flight (Specification, section Rows in refinement).
     - score_min_midrow (``SCORE_MIN`` written in the middle of a row of a
       sustained stream)
   * - E2
     - The release's timing repair stage (``flow/eco.tcl``, ``make eco``),
       rerun as it is, reads the routed database from before the repair. On
       any miss it takes out every filler, repairs across the die and
       legalizes with every cell free. On release 1.1 it added, resized or
       moved 162 cells (Release 1.1 of the 16-lane grade), which would fail
       the frozen placement check, and left pointed at its old input it
       would drop the patch.
     - High
     - The change has its own repair round in ``flow/score_min.tcl`` on the
       patched database. The cells of release 1.1 are locked and fixed in
       size, and only new cells are sized or buffered, each of them listed in
       the run log. ``make eco`` stops with an error on a change.
     - ``frozen`` in the whole sign-off run of the change
       (``signoff/dmu16_score_min.toml``), with no start cell moved
   * - E3
     - The configuration of the change named the limits of the 16-lane
       grade, not its own locked ones. The lock requires a configuration to
       include the locked limits file of its own name, so the change could
       not be signed off.
     - Medium
     - ``signoff/dmu16_score_min.toml`` includes
       ``signoff/dmu16_score_min.limits.toml``, which holds the 16-lane
       limits unchanged.
     - ``lock`` in the whole sign-off run of the change
   * - E4
     - Freezing the layers of the grid also freezes signal wires and vias
       that the change must reroute. Signals route on Metal2 to TopMetal1,
       the via stacks of the grid reach from Metal1 to TopMetal1, and every
       new pin is reached through Via1, so no layer holds the grid alone.
     - Medium
     - No layer is frozen. The grid is held by the frozen placement, pins
       and outline, by the sign-off's grid and drop checks, and by a
       comparison of the special wiring of the supply nets with that of
       release 1.1 (``scripts/check_supply_wiring.py``).
     - ``make LANES=16 CHANGE=score_min check-supply-wiring``, in the own
       checks, which is also seen failing on a copy of the layout with one
       ``VDD`` strap removed
   * - E5
     - Software that finds the register by a write and a read-back during
       traffic changes the results of a row. A row begins every 8,211
       cycles, so a write of 0x80 and a write of 0 that bracket a row start
       leave that row judged at 128. The same probe is harmless on release
       1.1, which ignores the write.
     - Low
     - The probe is made while ``STATUS.BUSY`` reads 0. The Interface lists
       a write of ``SCORE_MIN`` during a frame among the requests that meet,
       with its outcome.
     - score_min_midrow (the test of E1)

Review of the spare-cell field
------------------------------

Release 1.3 adds a field of spare cells to the routed layout of release 1.2,
so that later fixes can be made in the metal layers alone (Integration notes,
section Spare cells). Its review found faults in the project's own scan
checks, in the order of the field's last edits, in the reach of the field
into the macro channels, and in what the clusters hold for a metal-only
change. The numbers S1 to S5 in this table belong to this review.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The floorplan check counts every scan flop of the layout and requires
       the chains to hold them all, and the scan shift simulation takes its
       flop count from the netlist's scan flops. The spare flops are on no
       chain, so with the field in place the floorplan check finds 6,894 of
       7,087 flops on chains and the shift simulation fails, and
       ``make signoff`` fails on release 1.3.
     - High
     - Both checks leave the spare flops out by name (``spare_*``). The
       spare-field check finds the clock, reset, scan input and scan enable
       of every spare flop on a tie net instead.
     - The own checks of release 1.3 (6,894 of 6,894 on chains, 193 spare
       flops left out). ``make LANES=16 CHANGE=spares check-scan-faults``
       shows the floorplan check failing on a swapped chain and an inverted
       scan-out gate, and the shift simulation failing on a moved chain
       input and on a count that takes in the spare flops.
   * - S2
     - The database refuses to connect or disconnect a pin of a
       ``dont_touch`` cell, and the supply connection skips such cells. Marked
       when they are made, the spares can't take their ties. Marked before
       the fill goes back and the supplies are joined, they keep their
       ``VDD`` and ``VSS`` pins on no net, and the grid and LVS checks fail.
     - Medium
     - The mark is the last edit of ``flow/spares.tcl``, after the tie nets,
       the fill and the supply connection. A metal-only change clears it on
       each spare that it uses.
     - The spare-field check (every spare and tie supply pin on its rail,
       every spare and tie marked), the ``grid`` and ``lvs`` checks of the
       whole sign-off run, and the metal-only trial, which reconnected seven
       spares after clearing their marks
   * - S3
     - The floorplan leaves 60 um for cells in each macro channel between
       halos and 40 um in the corridors and in the strip east of the
       candidate macros. A 150 um grid misses such a band about 40% of the
       time, and the code banks' channel, the accumulator channel and the
       candidate channel with the depth output then lie 190 to 290 um from a
       spare.
     - Medium
     - A grid point on a macro, a halo or the keep-out moves to the nearest
       free point. The script finds every free band narrower than the pitch
       between two halos, or between a halo and the core's edge, and puts a
       cluster every pitch along its middle (8 channels and 9 corridors; the
       ninth channel has a grid row along its middle). One
       cluster stands beside the depth output's registers.
     - The reach report of the spare-field check: the channel logic within
       111.7 um of a spare gate and 134.5 um of a spare flop, the depth
       output within 113.2 um and 118.1 um, and every unit within 139.3 um
       and 161.2 um
   * - S4
     - The route of release 1.2 needed antenna diodes beside layer jumpers,
       and a metal-only change can add none, while its long new nets are the
       ones most likely to break the antenna ratio.
     - Medium
     - One antenna diode in every cluster and a second in each large one
       (171), their pins left open.
     - The metal-only trial's 233 um net through the 4x buffer passed the
       antenna check with ``base_layers`` kept. It needed no diode, so a
       diode's connection was not exercised.
   * - S5
     - A register of several bits needs a flop for each bit, and each flop a
       clock leaf with room, a reset and a scan enable within the fanout limit
       of 8. Release 1.2's 34 flops met 22 fanout misses and took 14 new
       buffers, which a metal-only change can take only from spares.
     - Medium
     - The 11 clusters nearest the registers of the register file, the
       register port, the refinement's result stage and the depth output
       hold four flops, a buffer each for reset and scan enable and three
       more gates. Every cluster holds a buffer of the master that drives
       most buffered clock leaves (``sg13g2_buf_2``).
     - The metal-only trial: a spare flop clocked through its cluster's
       clock buffer from the parent net of a buffered leaf, its reset and
       scan enable through the cluster's spare buffers, and the frozen,
       routing, antenna, timing and electrical checks passed with
       ``base_layers`` kept

Review of the register port change
----------------------------------

Release 1.4 changes the register port so that the port reset reaches the
registers behind the load enable of the crossing registers only at a
``cfg_clk`` edge (S5 above). Its review worked resets at every point of an
access through the patched port, in functional and scan mode, and found no
part write, no reset output other than 0 and no acknowledge without its
access in functional mode. It found the two faults below.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - In the scan modes the reset synchronizers are bypassed, so a
       ``cfg_rst_n`` pulse that holds no rising ``clk`` edge clears
       ``reg_ack`` but not the request or the held acknowledge. A request
       held through such a pulse is never acknowledged again, and a request
       dropped in it can still be carried out and acknowledged for the next
       one. Releases 1.0 to 1.3 clear all three at once.
     - Low
     - None in the RTL, because the register port is not used in the scan
       modes. The Integration notes (section Modes) say that a ``cfg_rst_n``
       in scan must hold a rising ``clk`` edge to reach the handshake.
     - The review's sweep of reset pulses in scan mode, which passes with
       pulses of 50 ns or more
   * - P2
     - The Interface gave the acknowledge of a request held through a reset
       as up to three edges later where an access still crosses at the
       release. An access that crosses at the release makes it at most two
       edges later, as in releases 1.0 to 1.3, and the third edge comes from
       a ``cfg_rst_n`` that holds no ``cfg_clk`` edge, after which a request
       captured before the pulse is carried out unacknowledged first.
     - Low
     - The Interface, section Register handshake, gives both conditions.
     - The review's sweep of reset points and widths, which counts the edges
       to each acknowledge

