=========
Interface
=========

``dmu`` has three functional interfaces and a set of test pins. Stacks arrive
on a 64-bit valid/ready port on the west edge, results leave on a 32-bit
valid/ready port on the east edge, and a four-phase register port on
``cfg_clk`` sits on the north edge. The top module has one parameter,
``LANES`` (legal 12 to 16), which sets the rate and reads back in the ``ID``
register. Its default is the define ``DMU_LANES``, or 12 where that is not
set, and the two grades are built at 12 and 16 (Specification, section
Grades).

Ports
-----

==============  ====  =====  =========  ====================================================
Port            Dir   Width  Clock      Description
==============  ====  =====  =========  ====================================================
``clk``         in    1                 Core clock, 8.333 ns (40 ns in scan)
``rst_n``       in    1                 Reset of the ``clk`` domain, active low
``cfg_clk``     in    1                 Register port clock, 33.333 ns or slower,
                                        asynchronous to ``clk``
``cfg_rst_n``   in    1                 Reset of the ``cfg_clk`` front end, active low
``stk_valid``   in    1      clk        Stack beat valid
``stk_ready``   out   1      clk        Stack beat ready, registered
``stk_data``    in    64     clk        Sample i (0 first in time) in bits 8i+7:8i,
                                        unsigned
``stk_camera``  in    1      clk        0 left camera, 1 right camera
``stk_reread``  in    1      clk        0 new row, 1 refinement re-read
``dep_valid``   out   1      clk        Result valid, registered
``dep_ready``   in    1      clk        Result ready
``dep_data``    out   32     clk        Result word
``reg_req``     in    1      cfg_clk    Request
``reg_ack``     out   1      cfg_clk    Acknowledge, registered
``reg_write``   in    1      cfg_clk    1 write, 0 read
``reg_addr``    in    8      cfg_clk    Byte address, bits 1:0 ignored
``reg_wdata``   in    32     cfg_clk    Write data
``reg_rdata``   out   32     cfg_clk    Read data, registered, valid while ``reg_ack`` is
                                        high after a read
``scan_mode``   in    1      static     1 in shift and capture
``scan_en``     in    1      clk        Shift enable
``scan_in``     in    8      clk        Chain inputs
``scan_out``    out   8      clk        Chain outputs, 0 while ``scan_mode`` is 0
``bist_mode``   in    1      static     Memory BIST mode
``bist_done``   out   1                 BIST finished, registered static status
``bist_fail``   out   1                 BIST failed, registered static status
==============  ====  =====  =========  ====================================================

On the stack and depth ports a beat transfers on a rising edge of ``clk`` at
which valid and ready are both 1. The sender holds valid and the data stable
until the transfer. The block may hold ``stk_ready`` low at any time, and you
may hold ``dep_ready`` low at any time. Neither changes any result.

Stack beats
-----------

The frame-store DMA sends four kinds of beat. Each carries one pixel's stack
from one camera.

================  ==============  ==============  ==========================
Kind              ``stk_camera``  ``stk_reread``  Present when the period
================  ==============  ==============  ==========================
New left          0               0               fills a row
New right         1               0               fills a row
Re-read right     1               1               refines a row
Re-read left      0               1               refines a row
================  ==============  ==============  ==========================

Period n fills stream row n and refines stream row n-3 (Specification, section
Row schedule). For each slot x = 0 to 1,023 of the period the beats come in
this order::

   new left (n, x), new right (n, x), re-read right (n-3, x), re-read left (n-3, x)

Kinds that the period lacks are left out. A single frame of H rows started
from idle takes H+3 periods. Its period i carries the new beats of row i when
i < H and the re-read beats of row i-3 when i >= 3. Frames of fewer than three
rows therefore have periods with no beats (Specification, section Periods).
Back-to-back frames continue the same pattern with no gap.

The beats of a period are taken only once that period has begun. ``stk_ready``
is low while ``rst_n`` is asserted, in BIST mode and while the stream is idle.
``stk_ready`` rises when a period begins, also while ``stk_valid`` is low.
``stk_ready`` falls at the ``clk`` edge that takes a period's last beat and
stays low until the next period begins.

The block knows the kind of each beat from the order. A beat whose
``stk_camera`` and ``stk_reread`` differ from the expected kind is taken as the
expected beat all the same, and the stream does not shift. It sets
``ERROR.TAG``. A new beat sets the new-row flag of row n, and a re-read beat
marks row n-3 from its own column to the end of the row (section Results).

Results
-------

The block returns one result per left pixel, rows in stream order and pixels 0
to 1,023 in order. The function that produces them is in the Specification,
section Function.

========  ===============  =====================================================
Bits      Field            Value
========  ===============  =====================================================
6:0       Disparity        V >> 4
10:7      Fraction         V & 15, in sixteenths, unsigned
18:11     Score            ZNCC score q of the selected disparity
19        Valid            1 when the pixel has at least one valid disparity
                           and, in the 16-lane grade from release 1.2 on, its
                           score is at least the ``SCORE_MIN`` of its row
20        Mark             The pixel may have used a wrongly tagged beat
31:21     0
========  ===============  =====================================================

The mark of pixel x in frame row r is set when either of these holds:

* The new-row flag of row clamp(r-1), r or clamp(r+1) of the same frame is set.
  One wrong new beat therefore marks every result of up to three rows.
* A re-read beat of row r with a wrong tag was taken at a column c <= x. A bad
  re-read beat therefore marks its row from that beat's column to the end of
  the row (pixels c to 1,023).

Registers
---------

The registers are in the ``clk`` domain. Addresses not listed read 0 and ignore
writes. Bits not listed in a register read 0 and ignore writes.

=======  ================  ======  ============  ============================================
Address  Name              Access  Reset         Fields
=======  ================  ======  ============  ============================================
0x00     ``CTRL``          RW      0             [0] ``ENABLE``, [1] ``START`` (write 1 to
                                                 start, reads 0), [2] ``FORCE_FOUR``
0x04     ``FRAME_ROWS``    RW      480           [11:0] rows per frame, a write of 0 stores 1
0x08     ``MARGIN``        RW      8             [7:0] runner-up cost margin
0x0C     ``STATUS``        RO      0             [0] ``BUSY``, [1] ``START_PENDING``,
                                                 [2] ``BIST_DONE``, [3] ``BIST_FAIL``
0x10     ``ERROR``         RW1C    0             [0] ``TAG``, [1] ``START_LOST``
0x14     ``SLOT_COUNT``    RW      0             [31:0] evaluation slots issued, any write
                                                 clears
0x18     ``RESULT_COUNT``  RW      0             [31:0] results transferred on the depth port,
                                                 any write clears
0x1C     ``HOLD_COUNT``    RW      0             [15:0] cycles in which the last pass was held
                                                 for the refinement since the last write or
                                                 ``rst_n``, saturating at 0xFFFF, any write
                                                 clears
0x20     ``BIST_STATUS``   RO      0             [0] done, [1] fail, [7:4] first failing
                                                 macro, [16:8] first failing address. [7:4]
                                                 and [16:8] read 0 while [1] is 0
0x24     ``ID``            RO      0x444D55nn    [7:0] ``LANES``, [31:8] 0x444D55
0x28     ``SCORE_MIN``     RW      0             [7:0] minimum score of a valid result,
                                                 the 16-lane grade from release 1.2 on
=======  ================  ======  ============  ============================================

RO registers ignore writes. The ``ERROR`` flags are sticky, and writing 1 to a
flag clears it. ``SLOT_COUNT`` and ``RESULT_COUNT`` wrap to 0 after
2^32 - 1 and go on counting. ``ID`` reads 0x444D550C at the default of 12
lanes.

``MARGIN``, ``FORCE_FOUR`` and ``SCORE_MIN`` are sampled when the refinement
of a row begins, at the period boundary, and a row in refinement keeps the
values it started with. A result of the 16-lane grade from release 1.2 on
whose score is below the ``SCORE_MIN`` of its row leaves with its valid bit
cleared and all other bits unchanged (Specification, section Score
threshold). The 12-lane grade and release 1.1 read 0 at 0x28 and ignore a
write there, so you can find ``SCORE_MIN`` by writing a nonzero value and
reading it back while ``STATUS.BUSY`` reads 0.
``FRAME_ROWS`` is copied when a start becomes pending (Specification, section
Start acceptance). ``STATUS.BUSY`` is 1 from the acceptance of a start
until the last result of the last accepted frame has been transferred.
``STATUS.START_PENDING`` is 1 while a start waits for acceptance.

``BIST_STATUS`` gives the first failing macro by this index.

=======  ====================================
Index    Macro
=======  ====================================
0 to 3   ``u_code_l0`` to ``u_code_l3``
4 to 7   ``u_code_r0`` to ``u_code_r3``
8        ``u_rstack``
9, 10    ``u_acc0``, ``u_acc1``
11, 12   ``u_cand0``, ``u_cand1``
=======  ====================================

Register handshake
------------------

The register port uses a four-phase handshake on ``cfg_clk``:

1. You drive ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raise
   ``reg_req``, and hold all of them stable until ``reg_ack`` rises.
2. The block raises ``reg_ack``. A write has taken effect in the ``clk``
   domain at that point, and for a read ``reg_rdata`` is valid while
   ``reg_ack`` is high.
3. You lower ``reg_req``, and the block then lowers ``reg_ack``.
4. The next request may start once ``reg_ack`` is low.

The request and the acknowledge each cross through a two-stage synchronizer.
A read samples all 32 bits of the register in one ``clk`` cycle. At the rated
clocks ``reg_ack`` rises at the fifth ``cfg_clk`` edge after ``reg_req``
rises, or the sixth where a synchronizer resolves a cycle late, and falls at
the second edge after ``reg_req`` falls. A request held high through either
reset, or raised in the first cycles after the release, is acknowledged at
the seventh ``cfg_clk`` edge after the release or at the edge given above,
whichever is later. The acknowledge comes up to two edges later where an
access still crosses at the release, and up to three edges later where
``cfg_rst_n`` holds no ``cfg_clk`` edge (release 1.4).

Resets
------

Both resets assert asynchronously and release through two-stage synchronizers,
which ``scan_mode`` bypasses. An access in the first cycle after either reset
is released works.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - What it does
   * - ``rst_n`` low
     - The ``clk`` domain is reset. Registers take their reset values, the
       stream goes idle, a pending start is dropped, the counters read 0 and
       the BIST state is cleared. Beats and results in flight are lost.
       ``stk_ready`` and ``dep_valid`` are 0. ``rst_n`` also holds the register
       handshake idle through a second synchronizer, so ``reg_ack`` falls at
       once and stays 0. A
       request that is pending is repeated after ``rst_n`` is released, with
       the values after reset. A pending write is therefore applied after the
       reset, even when it had already taken effect before it, and a pending
       read returns the register's value after reset.
   * - ``cfg_rst_n`` low alone
     - The ``cfg_clk`` front end is reset, so ``reg_ack`` and ``reg_rdata`` are
       0. The matcher goes on unharmed and the registers keep their values. A
       write in flight is applied whole or not at all, never in part, because
       the crossing registers for address, data and write flag have no reset,
       are loaded only for a new request, and see the reset only at a
       ``cfg_clk`` edge (release 1.4). In releases 1.0 to 1.3 a ``cfg_rst_n``
       that asserts just before the edge that launches a write can apply it in
       part (Release notes, section Release 1.4). A read in flight is not
       acknowledged if you lower ``reg_req`` during the reset. A request that
       you keep high is taken as a new request after the release (section
       Where requests meet).

After ``rst_n`` is released, ``stk_ready`` stays low until you start a frame
and its first period begins.

Memory BIST
-----------

``bist_mode`` is static while ``rst_n`` is released. With ``bist_mode`` at 1,
the controller runs March C- once on all 13 macros after ``rst_n`` is
released (Specification, section Test). ``bist_done`` rises at the 10,249th
rising edge of ``clk`` after ``rst_n`` is released and stays high, and
``bist_fail`` is sticky. The first failing
macro and address are in ``BIST_STATUS``, and the same done and fail bits are
in ``STATUS``. The first failure is the first read in the March order that
returns a wrong word. In BIST mode ``stk_ready`` and ``dep_valid`` stay 0,
and the register port works. With ``bist_mode`` at 0, ``bist_done`` and
``bist_fail`` are 0.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or
resource. Where the order is free, either outcome is correct and a testbench
must accept both. The Design review gives the reasons for the items that name
a finding.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Write of ``FRAME_ROWS`` during a frame or with a start pending
     - The running frame and the pending start keep their copies. Only starts
       written later use the new value.
   * - Write of ``MARGIN`` or ``CTRL.FORCE_FOUR`` during a frame
     - Applies from the next row whose refinement begins after the write. A
       write that takes effect in the cycle of that boundary may apply to that
       row or the next one, and the order is free.
   * - Write of ``SCORE_MIN`` during a frame
     - As for ``MARGIN``. Every pixel of a row is judged against the value
       that its row began with, also the last pixels, which can be judged
       after the next row has begun.
   * - ``SCORE_MIN`` written and read back to find the register
     - Made while ``STATUS.BUSY`` reads 0, the probe changes no result.
       During a frame, a row whose refinement begins between the probe's
       write and the write that restores the value is judged against the
       probe's value (E5).
   * - ``CTRL`` written with ``ENABLE`` at 0 while a frame runs or a start is
       pending
     - No effect on the running frame or the pending start. ``ENABLE`` only
       qualifies a ``START`` written with it (F4).
   * - Read of a counter while it counts
     - The value of one ``clk`` cycle between the rise of ``reg_req`` and the
       rise of ``reg_ack``, with all 32 bits from that cycle.
   * - Counter write in the same cycle as an increment
     - The counter reads 0 afterwards, and the increment is lost.
   * - ``ERROR`` write of 1 in the same cycle as a new error of that flag
     - The new error wins and the flag stays 1, so no error is lost (F5).
   * - ``START`` while the stream is idle
     - The start becomes pending and is accepted at once. ``STATUS.BUSY``
       rises, and ``stk_ready`` rises at the third ``clk`` edge after the
       write takes effect.
   * - ``START`` during the fill of a frame (its periods 0 to H-1)
     - Pending, and accepted at the boundary into period H of the running
       frame, so the new frame joins back to back. With two frames in flight
       the running frame is the one accepted last (F2). The frame-store DMA
       holds the beats of period H until ``stk_ready`` has risen and
       ``STATUS.START_PENDING`` has been read after the ``START`` write was
       acknowledged: 0 means that the new frame joined, 1 that it waits until
       idle.
   * - ``START`` during the drain of a frame (its periods H to H+2)
     - Pending until the stream is idle, then accepted.
   * - ``START`` that becomes pending in the cycle of the boundary into
       period H
     - It joins at period H or waits until idle, and the order is free. The
       results are the same, only the gap between the frames differs. The
       frame-store DMA holds the beats of period H until ``stk_ready`` has
       risen and ``STATUS.START_PENDING`` has been read after the ``START``
       write was acknowledged: 0 means that the new frame joined, 1 that it
       waits until idle.
   * - ``START`` while a start is pending
     - Dropped, and ``ERROR.START_LOST`` is set. The pending start keeps its
       ``FRAME_ROWS`` copy.
   * - ``START`` that arrives in the cycle in which the pending start is
       accepted
     - Either it becomes the next pending start, or it is dropped with
       ``ERROR.START_LOST``. The order is free, and the cycle cannot be
       aligned from the register port (F11).
   * - ``START`` with ``ENABLE`` at 0 in the same write
     - Ignored, with no error.
   * - ``START`` in BIST mode
     - Ignored, with no error. ``STATUS.BUSY``, ``STATUS.START_PENDING`` and
       ``ERROR.START_LOST`` stay 0 (F9).
   * - ``bist_mode`` changed while ``rst_n`` is released, including during
       traffic
     - Not allowed. The result is undefined.
   * - Two macros failing in the same BIST cycle
     - The lower index is reported, with the address of that cycle (F6).
   * - ``rst_n`` during a register access
     - ``reg_ack`` stays 0, and the access is repeated after release with the
       values after reset. A write that took effect before the reset takes
       effect twice, so a repeated write to ``START``, a counter clear or an
       ``ERROR`` clear acts again after release.
   * - ``cfg_rst_n`` during a write
     - The write is applied whole or not at all.
   * - ``reg_req`` held high through ``cfg_rst_n`` and its release
     - Taken as a new request after the release. It is acknowledged, a write
       takes effect again and a read returns the register's value (F10).
   * - ``dep_ready`` held low
     - The result on ``dep_data`` stays stable, the stream backs up and
       ``stk_ready`` falls. The last pass may hold and ``HOLD_COUNT`` may count.
       No result changes.
   * - Beat with a wrong tag
     - Taken as the expected beat, with the flags and marks given above.
   * - ``SLOT_COUNT`` or ``RESULT_COUNT`` past 2^32 - 1
     - Wraps to 0 and goes on counting (F7).
