=============
Specification
=============

The depth matching unit ``dmu`` is the temporal stereo matcher of the
speckle-projection 3D scanner. Each of the two rectified cameras delivers, for
each pixel, a temporal stack of eight 8-bit samples of the projected speckle.
The block returns one disparity per left pixel over 128 disparities, with a
fraction in sixteenths and a correlation score.

Matching has two steps. A 16-bit binary code of each stack is compared over
3x3 windows at all 128 disparities, and the best two disparities of each pixel are
kept. The raw stacks are then read a second time from the frame store, and a
zero-mean normalized correlation (ZNCC) scores the winner, its neighbours and a
close runner-up. The scores pick the result, and a parabola through the
neighbours gives the fraction.

The block runs on ``clk`` at 120 MHz and is built in two grades from the same
RTL. With 12 match lanes it returns one result about every 11 cycles in steady
state (about 10.9 Mpixel/s), and with 16 lanes one result every 8 cycles
(15 Mpixel/s). Each grade is hardened flat in IHP SG13G2 as one level whose top
module is ``dmu``, with 13 SRAM macros and, buffers and ties aside, 33,072
cells at 12 lanes or 36,888 at 16 lanes (Synthesis of the 16-lane grade, under
runs/). You will find the ports, the registers and all outcomes visible at them
in the Interface.

Grades
------

The lane count comes from the define ``DMU_LANES`` in ``rtl/dmu.sv``, which
is 12 unless it is set and gives the top module's parameter ``LANES``. The
12-lane grade is release 1.0. The full-rate grade sets ``DMU_LANES=16`` and is
run by the same testbench, which instantiates ``dmu`` and reads the lane count
from the ``ID`` register (16 in this grade). Its hand-off views carry the cell
name ``dmu16``, so that they cannot be taken for those of release 1.0
(Design review, G1).

.. list-table::
   :header-rows: 1

   * - Grade
     - ``LANES``
     - View cell
     - Rate
     - Throughput limit (cycles per pixel)
     - Build folder
     - Design file
     - Sign-off configuration
     - Make call
   * - 12 lanes, release 1.0
     - 12
     - ``dmu``
     - one result every 11 cycles, 10.9 Mpixel/s
     - 1.01 x 11 = 11.11
     - ``build/``
     - ``design.json``
     - ``signoff/dmu.toml``
     - ``make TARGET``
   * - 16 lanes, full rate
     - 16
     - ``dmu16``
     - one result every 8 cycles, 15 Mpixel/s
     - 1.01 x 8 = 8.08
     - ``build/dmu16``
     - ``designs/dmu16.json``
     - ``signoff/dmu16.toml``
     - ``make LANES=16 TARGET``

The 16-lane sign-off limits (``signoff/dmu16.limits.toml``) hold the clocks,
port budgets, drop limit and top layers of the 12-lane grade, a ceiling of
62,000 cells, the throughput limit above and a die aspect of 1.28 to 1.32.
Its die area joins them when its outline is fixed.

Because the grades share the RTL, any RTL change made for the 16-lane grade
changes the 12-lane netlist too. Such a change lands only with a whole
sign-off run of both grades, and the 12-lane grade keeps its outline goals.
Release 1.0 rebuilds from the commits that the README names (Design review,
G4).

Release 1.2 of the 16-lane grade adds the register ``SCORE_MIN`` (section
Score threshold). It is an engineering change on the routed layout of release
1.1, built with ``make LANES=16 CHANGE=score_min`` in ``build/dmu16_score_min``
from the design file ``eco/score_min/design.json`` and signed off with
``signoff/dmu16_score_min.toml``. The frozen RTL and testbench are not edited.
The whole RTL change is the patch ``eco/score_min/rtl.patch``, which ``make
LANES=16 CHANGE=score_min change-src`` applies to a copy in
``build/dmu16_score_min/src``, so the 12-lane grade does not take it. The
patched netlist holds 37,474 cells and 6,894 flops, buffers, ties and macros
aside, against 36,888 cells and 6,860 flops in release 1.1. Throughput, ports,
``ID`` and every other register are those of release 1.1.

Data flow
---------

::

   stk_* -> stack in -+-> codegen L -> code rows L (4) -+
                      |                                 +-> window -> lanes -> select -> accum
                      +-> codegen R -> code rows R (4) -+                                  |
                      |                                                          candidate buffer
                      +-> re-read right -> right stacks ------------+                      |
                      +-> re-read left ---------------------------> refine <---------------+
                                                                       |
                                                                   depth out -> dep_*

New-row stacks are coded and written to the code rows. The window feeds three
code rows of each camera to the match lanes, whose costs meet in the
selection. The accumulator keeps the best two disparities of each pixel over
the passes and writes them to the candidate buffer in the last pass. One period
later the refinement scores them on the re-read stacks. The scheduler runs the
periods, and the registers and the memory BIST sit beside the data path.

Row schedule
------------

Periods
~~~~~~~

The block works on a stream of rows. A stream row is one row of a frame, and
the rows of back-to-back frames follow each other with no gap. The stream is
processed in row periods, and global period n does three things at once:

* It fills stream row n. The new-row stacks of both cameras are coded and
  written to the filling code row of each camera.
* It matches stream row n-2 against the code rows around it.
* It refines stream row n-3. The re-read stacks of that row arrive, its
  candidates are read, and each pixel gets up to four ZNCC evaluations.

A period exists while any of the three is present. Each stream row carries its
row index r in the frame and the frame's row count H. Only a one-row frame
leaves a period with nothing to do (its period 1), and such a period ends at
once (Design review, F3).

Matching takes P = ceil(128/LANES) passes over the 1,024 columns of the row at
one column per cycle. Pass p covers disparities LANES*p to LANES*p + LANES - 1,
and disparities above 127 are masked. At 12 lanes that is 11 passes, and the
last one masks disparities 128 to 131. At 16 lanes it is 8 passes, and none is
masked.

A period ends when all its new beats have been taken and written to the code
macros, all P passes have been issued and all its re-read beats have been
taken. While the input keeps up and the output is not stalled, a period that
matches a row lasts 1 + P x 1,024 + 2 cycles. The extra cycles are one step
that primes the window ahead of column 0 and two at the period boundary. When
the period also refines a row, the match starts 16 cycles late, so that the
refinement's candidate fetch stays ahead of the last pass (section Candidate
timing), and the period lasts 16 cycles more. At 12 lanes that is 11,283
cycles, or 11.02 cycles a pixel, and at 16 lanes 8,211 cycles, or 8.02 cycles
a pixel. Pass and frame changes add no bubble. A period that matches no row
ends as soon as its beats are in, which happens only at the start and the end
of a stream. With ``stk_valid`` held at 1, such a period takes two beats every
three cycles while it fills a row, and the re-read beats of the stream's last
period come as fast as the refinement takes them, which depends on the data.
The next period takes its first beat 7 cycles after the last beat of a period
that fills a row, and 6 to 10 cycles after the last beat of the stream's last
period when a start waits, depending on when the refinement takes that beat.

The refinement of a row begins in the first cycle of its period, where it
samples its row parameters (Interface, section Registers) and starts to fetch
the candidates from column 0. Its last pixels can still be evaluated after the
next period has begun (section Rows in refinement).

Each camera has four code rows, one macro each. The slot of stream row n is
n mod 4, so in period n the slots hold rows n (filling), n-1, n-2 and n-3.
Matching row n-2 reads the other three, and the filling slot is not among
them.

Frames
~~~~~~

A frame of H rows uses the periods 0 to H+2, counted from its start. Its fill ends
with period H-1, so periods H, H+1 and H+2 are its drain. A start that is
accepted back to back lets the next frame fill its row 0 in period H, and the
drain of one frame overlaps the first three periods of the next. The table
shows frame F with H = 4 followed by frame G.

=======  ========  =========  ==========
Period   Fills     Matches    Refines
=======  ========  =========  ==========
0        F0
1        F1
2        F2        F0
3        F3        F1         F0
4        G0        F2         F1
5        G1        F3         F2
6        G2        G0         F3
7        G3        G1         G0
=======  ========  =========  ==========

Back-to-back frames lose no period. A row outside the frame is read as the
nearest border row of the same frame, so the windows of F3 do not see G0.

Start acceptance
~~~~~~~~~~~~~~~~

You start a frame by writing ``CTRL`` with ``START`` and ``ENABLE`` set. Such a
write makes a start pending and stores a copy of ``FRAME_ROWS`` as it stands
at that moment. A ``START`` written with ``ENABLE`` at 0 is ignored, and a
``START`` written while another start is pending is dropped and sets
``ERROR.START_LOST``.

A pending start is accepted at a period boundary in one of two cases:

* The stream is idle. Idle means that no row is left to fill, match or refine,
  although results may still wait in the output buffer.
* The period that begins is period H of the running frame, so the new frame
  joins back to back. While two frames overlap, the running frame is the one
  accepted last (Design review, F2).

The new frame fills its row 0 in the period in which it is accepted. A start
that becomes pending after that boundary, during the drain, waits until the
stream is idle. The running frame keeps its copy of ``FRAME_ROWS``, so a
write of ``FRAME_ROWS`` affects only starts written after it. The beat
sequencer follows the period schedule and is not cleared in the middle of a
frame.

Function
--------

The reference model implements these rules. A row has W = 1,024 pixels,
and a frame has H rows (1 to 4,095).

Codes
~~~~~

The code of a stack s[0..7] is 16 bits wide. With sum = s[0] + ... + s[7],
bit i (i = 0 to 7) is 1 when 8*s[i] > sum, and bit 8+i is 1 when
s[i] > s[(i+1) mod 8].

Windows and borders
~~~~~~~~~~~~~~~~~~~

Row indices outside 0 to H-1 are clamped to that range, and so are column
indices outside 0 to 1,023 of the left window. The left window of pixel (r, x)
holds the nine left codes at rows clamp(r+i) and columns clamp(x+j) for i and j
in {-1, 0, 1}. The right window at column c holds the nine right codes at rows
clamp(r+i) and columns c+j, with no column clamp.

Disparity d (0 to 127) is valid for pixel x when the right window centred on
column x-d lies inside the row, that is when d+1 <= x and x-d <= 1,022. Pixel 0
has no valid disparity, pixel 1 has only d = 0, and pixel 1,023 has d = 1 to
127. An invalid disparity cannot win. nv is the number of valid disparities of
a pixel.

Cost and best two
~~~~~~~~~~~~~~~~~

Cost(x, d) is the sum over the nine window positions of popcount(CL xor CR),
with the right window centred on column x-d, so it lies in 0 to 144. The valid
pairs (cost, d) are ordered by cost and then by d, so the lower disparity wins
a tie. The first pair gives d1 and c1, and the second gives d2 and c2 when
nv >= 2.

Evaluation slots
~~~~~~~~~~~~~~~~

The refinement issues the evaluation slots of each pixel in this order. A slot
is present only when its condition holds.

====  ===========  ==================================================
Slot  Disparity    Present when
====  ===========  ==================================================
E0    d1           nv >= 1
E1    d1 - 1       d1 - 1 is valid
E2    d1 + 1       d1 + 1 is valid (and at most 127)
E3    d2           nv >= 2, c2 - c1 <= MARGIN and abs(d2 - d1) > 1
====  ===========  ==================================================

Without ``FORCE_FOUR`` only the present slots are issued. With ``FORCE_FOUR``
each pixel issues four slots. An absent slot then evaluates the disparity
dc = d1 (or 0 when nv = 0), and its score is discarded. ``SLOT_COUNT`` counts
issued slots. The Interface, section Registers, says when ``MARGIN`` and
``FORCE_FOUR`` are sampled.

ZNCC score
~~~~~~~~~~

For a disparity d, L is the re-read left stack RL(x) and R is the re-read right
stack RR(x-d). With SL, SR, SLL, SRR and SLR the sums of L, R, L², R² and L*R
over the eight samples, the score uses exact integer arithmetic::

   cov = 8*SLR - SL*SR        vL = 8*SLL - SL*SL        vR = 8*SRR - SR*SR
   q   = 0                                      if cov <= 0, vL = 0 or vR = 0
   q   = min(255, floor(256*cov*cov / (vL*vR)))  otherwise

Selection and fraction
~~~~~~~~~~~~~~~~~~~~~~

1. When nv = 0 the result is disparity 0, fraction 0, score 0, with the valid
   flag cleared.
2. When E3 is present and q(E3) > q(E0), d2 is selected with offset 0 and
   score q(E3). The runner-up must score strictly higher.
3. Otherwise d1 is selected with score s0 = q(E0). When E1 and E2 are both
   present, sm = q(E1), sp = q(E2), num = sp - sm and den = 2*s0 - sm - sp.
   With den > 0 the offset is o = floor((16*num + den) / (2*den)), rounded
   toward minus infinity and then clamped to -8 to +8. With den <= 0 the offset
   is +8, -8 or 0 as num is positive, negative or zero. When a neighbour is
   absent the offset is 0.
4. V = 16*dsel + o, clamped to 0 to 2,047. The disparity is V >> 4 and the
   fraction is V & 15, so a negative offset borrows from the disparity.

The neighbours d1-1 and d1+1 are not selected. As an example, with d1 = 40,
q(39) = 179, q(40) = 204 and q(41) = 153, num = -26 and den = 76, so
o = floor(-340/152) = -3 and V = 637, which gives disparity 39 and fraction 13.

Note that the clamp of V cannot act, because an offset needs both neighbours,
so 1 <= d1 <= 126. It is kept so that the rule is complete in itself.

Score threshold
~~~~~~~~~~~~~~~

The 16-lane grade from release 1.2 on judges each result against a minimum
score. A result is valid when nv >= 1 and its score q is at least the
``SCORE_MIN`` of its row. Otherwise its valid flag is cleared, and its
disparity, fraction, score and mark stay as above, so the point-cloud unit can
still see what was dropped. The ``SCORE_MIN`` of a row is the value sampled
when the refinement of that row begins, with ``MARGIN`` and ``FORCE_FOUR``.
Every pixel of the row is judged against it, also the last pixels, which can be
judged after the next row has begun (section Rows in refinement). With
``SCORE_MIN`` at 0 every result is that of release 1.1, bit for bit.

Tag errors
~~~~~~~~~~

A beat whose tags differ from the beat that the order expects is taken as the
expected beat, so the stream does not shift. Its data can still be wrong, and a
wrong code reaches far. A left code enters the windows of nine pixels in three
rows. A right code enters the right window at three columns for each
disparity, which reaches about 130 pixels in each of three rows, some 390
results in all. A single marked pixel would miss most of them, and the
affected results leave two to four periods after the beat. The block therefore
keeps one flag per buffered code row and marks every result whose windows used
a flagged row, so a bad new-row beat marks up to three whole rows. A bad
re-read beat marks its row from that beat's column to the end of the row,
because no pixel to the left of that column uses its stack (Interface, section
Results).

Units
-----

The plan's estimate of each unit is given beside the count of the first
synthesis at 16 lanes (First synthesis of the full RTL, under runs/) and that
of the 16-lane grade from the current RTL (Synthesis of the 16-lane grade,
under runs/).

==================================  =======  =========  ========  ==========================================
Module                              Plan     First      16-lane   Function
                                             synthesis  grade
==================================  =======  =========  ========  ==========================================
``dmu_stack_in``                    400      867        848       Port registers, two-entry skid buffer,
                                                                  beat sequencer and tag check
``dmu_codegen`` (x2)                1,200    54         54        Stack sum, eight mean and eight
                                                                  next-sample comparisons, four codes a word
``dmu_code_rows``                   600      1,804      1,790     Row rotation, addressing and border select
                                                                  of the eight code macros
``dmu_window``                      2,000    2,019      2,019     Left 3x3 window (144 bits) and right
                                                                  column shift register (3 rows by LANES+2
                                                                  columns), registered once per group of
                                                                  four lanes, so three groups at 12 lanes
                                                                  and four at 16
``dmu_lane`` (x LANES)              14,400   13,568     13,568    144-bit XOR and popcount, pipelined
                                                                  (planned 900 a lane, synthesized 848)
``dmu_select``                      2,200    2,318      2,333     Best two of LANES costs, merged with the
                                                                  accumulated best two
``dmu_accum``                       400      48         48        Read-modify-write of the accumulator
                                                                  macros, final write to the candidate
                                                                  buffer
``dmu_rstack``                      300      221        220       Circular buffer of 256 re-read right
                                                                  stacks
``dmu_refine``                      6,500    10,483     10,112    ZNCC datapath (sums, products, divider),
                                                                  slot order, selection, fraction and result
                                                                  word
``dmu_depth_out``                   150      393        393       Output registers and two-entry skid buffer
``dmu_sched``                       600      697        653       Periods, passes, frame overlap, start
                                                                  acceptance, row flags, candidate interlock
``dmu_regs``, ``dmu_reg_port``      900      901        863       Register file in the ``clk`` domain,
                                                                  handshake front end on ``cfg_clk``
``dmu_mbist``                       1,200    255        246       March C- sequencer, address and background
                                                                  control, fail capture
Wrappers (13)                       1,700    3,051      3,008     Macros with scan bypass and BIST
                                                                  comparator (``dmu_sram_1p256x64``,
                                                                  ``dmu_sram_1p512x32``,
                                                                  ``dmu_sram_2p512x32``)
Top level and clock gates                    763        733       Candidate port, clock gate
                                                                  (``dmu_clock_gate``), clock multiplexer
                                                                  (``dmu_clock_mux``), synchronizers
                                                                  (``dmu_sync``, ``dmu_reset_sync``)
Total                               32,500   37,442     36,888
==================================  =======  =========  ========  ==========================================

The refinement, the code rows with the stack input (2,671 cells against
1,000 in the first synthesis) and the wrappers account for most of the excess
over the plan. Synthesis optimizes across unit borders, so logic between
neighbouring units can be counted in either one, which is why the code
generators show little more than their output registers. Only the total is
exact.

The lanes, the window groups and the selection tree follow LANES. A lane is
848 cells, the window adds a register group for every four lanes, and the
selection tree takes the best two of LANES costs. From 12 to 16 lanes the
lanes grow by 3,392 cells, the window by 334 and the selection by 146. The
scheduler's pass count and the ``ID`` register also take LANES, and synthesis
moves logic across unit borders, so the other units differ a little between
the grades. The netlist of the same RTL holds 33,072 cells at 12 lanes and
36,888 at 16. The sizing rule set the default to 12 lanes (section Row period
and rate).

The top ``dmu`` holds only wiring and the shared candidate port. Popcount of
144 bits, the best-two tree, the ZNCC products and the divider do not fit one
8.33 ns cycle at the slow corner, so each is pipelined.

Memories
--------

All macros are the kit's. Each sits in a wrapper that registers the read data
at the macro pins, bypasses the macro in scan, ties the mask pins and
``A_DLY``/``B_DLY`` high, and holds the BIST comparator of that macro. Read
data is valid two cycles after the read (the macro's output, then the
wrapper's register).

=================================  ======================================  ==============  ======================
Instances                          Macro                                   Size (um)       Use
=================================  ======================================  ==============  ======================
``u_code_l0`` to ``u_code_l3``     ``RM_IHPSG13_1P_256x64_c2_bm_bist``     784.5 x 118.8   Left code rows
``u_code_r0`` to ``u_code_r3``     ``RM_IHPSG13_1P_256x64_c2_bm_bist``     784.5 x 118.8   Right code rows
``u_acc0``, ``u_acc1``             ``RM_IHPSG13_2P_512x32_c2_bm_bist``     685.5 x 219.8   Best two per pixel
                                                                                           during matching
``u_cand0``, ``u_cand1``           ``RM_IHPSG13_1P_512x32_c2_bm_bist``     416.6 x 191.3   Candidates of the row
                                                                                           in refinement
``u_rstack``                       ``RM_IHPSG13_1P_256x64_c2_bm_bist``     784.5 x 118.8   Re-read right stacks
=================================  ======================================  ==============  ======================

The 13 macros cover 1.30 mm². Their use is as follows.

* A code row word holds four 16-bit codes, so 256 words hold the 1,024 columns
  of a row. The filling macro is written and the other three are read, so no
  code macro sees a read and a write in one cycle. An assertion in
  ``dmu_code_rows`` checks that a fill write never meets a read on one macro.
* Column x of the accumulator and the candidate buffer lives at address x >> 1
  of the macro x & 1. Pass 0 writes the accumulator, passes 1 to P-2 read it on
  port B and write it back on port A, and pass P-1 reads it and writes the
  candidate buffer. The write-back trails the read by the merge latency, so
  the two ports do not address one word in the same cycle. An assertion in
  ``dmu_sram_2p512x32`` checks this.
* The refinement reads a candidate only in a cycle in which the accumulator
  does not write that candidate macro. Pass P-1 alternates between the two
  macros, so each is free on alternate cycles. An
  assertion in ``dmu`` checks that no candidate macro sees a read and a write
  in one cycle.
* The right-stack buffer holds the re-read right stack of column c at address
  c mod 256. A write has priority over the refinement's read.

The candidate word has this layout. The accumulator words use the same one.

========  =====================================================
Bits      Field
========  =====================================================
7:0       c1 (255 when there is no valid disparity)
14:8      d1
22:15     c2 (255 when there is no second)
29:23     d2
30        Mark of the matched row from its code-row flags
31        0
========  =====================================================

Clocks
------

===========  ==========================================  ==============================
Clock        Period                                      Domain
===========  ==========================================  ==============================
``clk``      8.333 ns (func, bist), 40 ns (shift,        All logic but the register
             capture)                                    port's front end
``cfg_clk``  33.333 ns, asynchronous to ``clk``          Register port front end
===========  ==========================================  ==============================

``clk`` is half the frame-store DDR2 clock. The register handshake crosses
between the domains through two-stage synchronizers. In the scan modes a clock
multiplexer (``dmu_clock_mux``) puts the ``cfg_clk`` registers on ``clk``, so
all scan flops are on one test clock and no lockup latch is needed.

Clock gates (``sg13g2_slgcp_1`` inside ``dmu_clock_gate``) stop the lanes and
the selection while no row is matched, the refinement while it has no work,
the configuration registers between writes and the BIST controller outside
BIST mode. Status flags and counters are not behind the write gate. The test
enable of all gates is ``scan_en``, except the BIST controller's, which is
``scan_mode``. That gate must stay open in capture, where ``scan_en`` is low,
or the controller's fail-capture inputs are not clocked and a stuck input
escapes.

Resets
------

``rst_n`` resets the ``clk`` domain and ``cfg_rst_n`` the ``cfg_clk`` front
end. Both assert asynchronously and release through a two-stage reset
synchronizer, which ``scan_mode`` bypasses so that the resets come from the
pins in scan. The synchronized core reset is named ``core_rst_n`` inside the
design. ``rst_n`` also enters the ``cfg_clk`` domain through a second
synchronizer and holds the register handshake idle while the core is in reset.
The crossing registers for address, data and write flag have no reset and are
loaded only for a new request, after request and acknowledge have returned
low. In release 1.4 the registers behind their load enable (``launch``) take
``cfg_rst_n`` only at a ``cfg_clk`` edge. The request and the host flag are
cleared by the synchronized port reset as data, with the core reset as their
asynchronous reset, and the load enable reads a held copy of the acknowledge
(``ack_held``) in place of ``reg_ack``, which still clears at once. The load
enable therefore keeps its value from one edge to the next while the reset
asserts. Releases 1.0 to 1.3 clear the request and ``reg_ack`` asynchronously,
so a reset just before the launch edge can load part of a request. Datapath pipeline registers that no output can
see before they are written need no reset. What each reset does at the ports
is given in the Interface, section Resets.

Modes
-----

=========  =============  ============  =============  ===============================
Mode       ``scan_mode``  ``scan_en``   ``bist_mode``  Clocks timed
=========  =============  ============  =============  ===============================
func       0              0             0              clk 8.333 ns, cfg_clk 33.333 ns
bist       0              0             1              clk 8.333 ns, cfg_clk 33.333 ns
shift      1              1             0              clk 40 ns
capture    1              free          0              clk 40 ns
=========  =============  ============  =============  ===============================

In func and bist the constraints hold ``scan_in`` at 0 by case analysis, so
the chip must hold it low outside scan. In capture ``scan_en`` is left free and
timed as a 16 ns input that must fall and reach all scan flops and clock gates
before the capture edge, so it has a buffer tree.
Capture runs at the tester's 25 MHz, and the functional paths are timed at
speed in func mode. ``bist_mode`` is static while ``rst_n`` is released, so it
drives the macros' BIST enable directly and the kit's rule on enable changes
holds.

Floorplan
---------

The die is a 1.3:1 rectangle whose core is sized so that the synthesized cells
and the macros fill 52% of it. The 12-lane netlist gives a core of
2,179 x 1,678 um, and the utilization is 56% after the scan flops are swapped in
and placement is repaired (First placement and global route, under runs/). The
16-lane netlist gives a core of 2,211.36 x 1,701.00 um and 55.9% after
placement repair (Placement of the 16-lane grade, under runs/). The floorplan
script computes all positions from the outline, so they follow LANES and the
area, and both grades have the same arrangement. The coordinates below are
those of the 12-lane placement, rounded.

::

   +----------------------------------------------------------+---------------+
   | u_code_l0 R0          c1   u_code_l1 R0                  | north pins,   |
   |      channel: wrappers, rotation, select, BIST           | register port,|
   | u_code_l2 MX               u_code_l3 MX                  | BIST          |
   |                                                          +---------------|
   | stack in    window       u_acc0 R0                 u_cand0 R0            |
   | code        and lanes    channel: best-two merge   channel               |
   | generators               u_acc1 MX                 u_cand1 MX    dep_*   |
   | stk_* west  lanes under the accumulators           refinement    east    |
   |                                        u_rstack MX                       |
   +---------+  u_code_r2 R0          c3   u_code_r3 R0                       |
   | keep-   |        channel: wrappers, rotation, select, BIST               |
   | out     |  u_code_r0 MX               u_code_r1 MX                       |
   +---------+----------------------------------------------------------------+

The data flows from west to east through a middle band between a north bank
(left camera) and a south bank (right camera) of code macros.

=================  ===============================================  ====================================
Group              Macros and orientation                           Place (um)
=================  ===============================================  ====================================
North bank         ``u_code_l0``, ``u_code_l1`` (R0, pins down)     x 20 to 1,669, y 1,319 to 1,657,
                   face ``u_code_l2``, ``u_code_l3`` (MX, pins      corridor c1 of about 80 um between
                   up) across a channel of about 100 um             the macro columns
South bank         The same shape, ``u_code_r2``, ``u_code_r3``     x 356 to 2,005 (20 um east of the
                   (R0) above ``u_code_r0``, ``u_code_r1`` (MX)     keep-out), y 19 to 357, corridor c3
                                                                    near x 1,180
Accumulator pair   ``u_acc0`` (R0) above ``u_acc1`` (MX), facing    x 917 to 1,603, y 639 to 1,180
                   a channel with the best-two merge
Candidate pair     ``u_cand0`` (R0) above ``u_cand1`` (MX),         x 1,702 to 2,119, y 669 to 1,151
                   facing a channel, refinement around it
Right stacks       ``u_rstack`` (MX, pins up)                       Back to back on ``u_code_r3``,
                                                                    facing the refinement
=================  ===============================================  ====================================

The plan puts the macro wrappers, the row rotation and code select and the
BIST comparators of each bank in its channel, so that only the 48 window bits,
the fill bus, the controls and one fail bit per macro cross its corridor,
about 150 nets. The placer does not hold them there, and no region constrains
the logic of the middle band. In the first placement corridors c1 and c3 carry
208 and 251 nets, most of them from the code rows, the bank wrappers and the
code generator of that camera, and global routing stays within capacity
(First placement and global route, under runs/). Fences that held the wrappers
and the code select, or the select alone, in the channels were tried and
dropped, because both made routing worse. A code-rows unit per camera, with
its write data and addresses registered in the channel, would let each bank
be fenced.

The re-read stacks enter at the west edge and travel about 1.5 mm to
``u_rstack`` and the refinement, so that path has a pipeline register on the
way.

The pins are placed by edge. ``stk_*`` is on the west edge, ``dep_*`` on the
east edge beside the candidate pair, and the register port, scan, BIST, clock
and reset pins are in the north-east corner, where no macro lies below them.

The keep-out for the chip's process monitor is a square at the south-west die
corner, 351.025 um on a side at 12 lanes and 355.56 um at 16 lanes (section
Outline). It has a hard placement blockage and a routing blockage on all
layers, and no power strap enters it.

Macros are not rotated, and each faces its logic with a halo of at least
20 um. The floorplan script finds macros and ports by query and stops when a
macro row with its halos does not fit the core. The same floorplan at the
smallest 12-lane outline of the plan, 2,119 x 1,633 um, passes the placement
check and the macro overlap check (``make floorplan-12``).

The first placement meets setup in all four modes at ideal clocks (+0.837 ns
in func) and hold after repair. After repair on the global routes, 8 edges are
over the adjusted capacity, all of them with free tracks, and the functional
setup slack is +0.818 ns (First placement and global route, under runs/).

The 16-lane placement, with the scan flops and clock gates in, meets setup at
the slow corner by +0.841 ns in func and bist and +1.081 ns in shift and
capture, and hold by +0.062 ns. Corridors c1 and c3 carry 275 and 237 nets.
After repair on the global routes, 4 edges are over the adjusted capacity, all
of them with free tracks, and the functional setup slack is +0.600 ns
(Placement of the 16-lane grade, under runs/).

Power grid
----------

The supply nets are ``VDD`` and ``VSS``. Metal1 follow-pins carry the rows.
Metal5 straps run east to west across the whole core, over the cell area and
the channels, and each macro has Metal5 straps of its own (3 um on a 15 um
pitch) that cross its Metal4 supply pins. TopMetal1 straps run north to south
over the whole die outside the keep-out and are the block's supply pins.
TopMetal2 belongs to the chip, and the block draws nothing on it.

Each rail is fed at five taps on TopMetal1, three at the quarter points of the
north edge and two at the thirds of the south edge. A ``VDD`` and a ``VSS``
strap are centred on each tap point, 2 um apart, and the other pairs stand on a
regular pitch, at least 48 um from a tap pair.

=========  ==========  =======================  =================================
Layer      Width       Pitch of a pair          Share of the layer
=========  ==========  =======================  =================================
TopMetal1  8 um        64 um                    25% of the area
Metal5     2.5 um      12 rows (45.36 um),      13% of the tracks, 26% in the
                       6 rows in the hot band   hot band
Metal1     0.44 um     every row boundary       follow-pins
=========  ==========  =======================  =================================

A Metal5 strap lies in the middle of a row, clear of both rails. The rails and
the Metal5 straps meet the TopMetal1 straps at every crossing, the rails through
via stacks two cuts wide, which pass beside the Metal5 straps and block few
Metal2 to Metal4 tracks. Rows are cut back to the keep-out and to the macro
halos, where no cell may sit, so no rail ends where no strap reaches it.

The lanes, the window and the selection tree sit west of the accumulators
between the two code banks, and they switch every cycle. In that hot band the
Metal5 pitch is halved, and the clock buffers are kept two sites clear of
their neighbours. The derivation of the widths and pitches is in the section
IR budget below.

Test
----

The RTL declares the scan ports, and the chains are inserted in the layout
flow. Every flop of the netlist is swapped to a scan flop after the floorplan,
and the scan flops are stitched by location after global placement into eight
chains whose lengths differ by at most one. No chain ends on the first stage
of a synchronizer. The chain length follows from the netlist's flop count
(Design review, G2).

========  ==========  =============
Grade     Scan flops  Flops a chain
========  ==========  =============
12 lanes  6,416       802
16 lanes  6,860       857 or 858
========  ==========  =============

The 12-lane figures are those of the first placement (First placement and
global route, under runs/) and the 16-lane ones those of its netlist
(Synthesis of the 16-lane grade, under runs/).

The memory BIST runs word-oriented March C- once on all 13 macros in parallel
from one sequencer at core clock. The elements are (0 the background, 1 its
inverse)::

   up(w0)  up(r0,w1)  up(r1,w0)  down(r0,w1)  down(r1,w0)  down(r0)

They run over 512 addresses with the solid background and then with the
checkerboard background, where bit i of a word is i[0] xor addr[0]. The
256-word macros are idle above address 255. Both ports of each two-port macro
are exercised, with writes on port A and reads on port B, and the two ports
do not address one word in the same cycle. A fail is sticky, and the first
failing macro and address are readable at the register port.

Sizes and margins
-----------------

Row period and rate
~~~~~~~~~~~~~~~~~~~

A row period that matches and refines is P x 1,024 + 19 cycles with
P = ceil(128/LANES) (section Periods), and one result leaves about every P
cycles in steady state. The throughput limit is 1.01 x P cycles per pixel.

=====  ======  ===============  ===============  ========  ==========  =========
LANES  Passes  Period (cycles)  Cycles a pixel   Mpixel/s  Beat load   Limit
=====  ======  ===============  ===============  ========  ==========  =========
16     8       8,211            8.02             15.0      0.50        8.08
15     9       9,235            9.02             13.3      0.44        9.09
14     10      10,259           10.02            12.0      0.40        10.10
13     10      10,259           10.02            12.0      0.40        10.10
12     11      11,283           11.02            10.9      0.36        11.11
=====  ======  ===============  ===============  ========  ==========  =========

LANES is the sizing parameter, set within 12 to 16 to come nearest 31,000
cells. The first synthesis counted 37,442 cells at 16 lanes, 848 a lane and
23,874 outside the lanes (First synthesis of the full RTL, under runs/). No
legal value reaches 31,000, and 12 lanes come nearest at about 34,050 cells, so
the default LANES is 12 and the throughput limit of that grade is
1.01 x 11 = 11.11 cycles per pixel. The workload run measures 11.018 cycles per
pixel across a frame boundary. The 13-lane case gains nothing over 14.

The full-rate grade takes the other end of the range. At 16 lanes a row takes
8 passes, one result comes every 8 cycles (15 Mpixel/s) and the limit is
1.01 x 8 = 8.08 cycles per pixel. Its netlist of 36,888 cells stays well under
the sign-off ceiling of 62,000. The workload run of the 16-lane RTL measures
8.0176 cycles per pixel.

The sign-off goal for cycles per pixel is the limit of the grade, and both
grades hold the width over height between 1.28 and 1.32. Since the RTL was
frozen, the 12-lane limits also hold the die area to at most 3,775,000 um2
(the 12-lane netlist at 52% starting utilization).

Input beat rate
~~~~~~~~~~~~~~~

A period carries four beats for each of its 1,024 slots (new left, new right,
re-read right, re-read left). That is 4,096 beats in one period, or about 4/P
beats a cycle, shown as beat load above. At 12 lanes the port runs at about a
third of its rate of one 64-bit beat a cycle, about 350 Mbyte/s, and at
16 lanes at half of it, about 480 Mbyte/s.

Refinement rate
~~~~~~~~~~~~~~~

One evaluation every two cycles gives 8 cycles a pixel with four slots. At 12
lanes the period allows 11, which leaves 3 cycles a pixel of slack even with
``FORCE_FOUR``. At 16 lanes the period allows barely more than 8, so the
refinement is built to need no slack. It issues without bubbles between pixels and rows, runs on
across the period boundary, and takes the left re-read beats ahead of their
evaluation so that the last beats of a period do not wait for it. The
right-stack buffer then has at most four reads and one write per 8 cycles.

Candidate timing
~~~~~~~~~~~~~~~~

Pass P-1 of row n-2 overwrites the candidates of row n-3 while the refinement
reads them. In a period that refines, the match issues column x of pass p
18 + p x 1,024 + x cycles after the period begins (the 16-cycle late start and
the priming step), and pass P-1 writes it Lw cycles later, where Lw is the
latency of the match pipeline. At its full rate the refinement evaluates pixel
x from about S + 8x, where S is its start-up after the period begins, and its
four-entry prefetch reads the candidate about 32 cycles earlier. The margin
is::

   m(x) = 18 + (P-1)*1024 + x + Lw - (S + 8x - 32)

It is smallest at x = 1,023, where it is 57 + Lw - S cycles at 16 lanes and
3,129 + Lw - S at 12 lanes. When the re-read beats arrive evenly over the
period, the refinement follows them at about P cycles a pixel instead, and the
margin at x = 1,023 becomes 49 + P + Lw - S, or 60 + Lw - S at 12 lanes. The
RTL must therefore keep S below 57 + Lw at every LANES. When a stalled
refinement has not fetched column x yet, pass P-1 holds and ``HOLD_COUNT``
counts the held cycles. The workload and the virus run must read
``HOLD_COUNT`` = 0.

Rows in refinement
~~~~~~~~~~~~~~~~~~

In steady state at 16 lanes the refinement of a row begins every 8,211
cycles. The last pixels of a row can still be evaluated when the next row
begins, but two rows at most are in the refinement at once.

A row begins only after every candidate of the row before it has been
fetched. The period that refines the row before ends only when all its
re-read beats have been taken, and the refinement takes the left beat of
column x only after it has fetched candidate x. In a period that also matches,
pass P-1 holds while the refinement has not fetched the column that it is
about to overwrite, so that pass cannot issue column 1,023, and the period
cannot end, before the last fetch. At the row start, the pixels of the row
before that have not been judged yet can only be in these places:

================  ======  ==================================================
Place             Pixels  Held
================  ======  ==================================================
Candidate queue   4       From the fetch until the last slot of the pixel
                          issues. The two-cycle read of the candidate macro
                          counts against the same four places.
Pixel entries     4       From the first slot of the pixel until its result
                          leaves
Total             8
================  ======  ==================================================

A third row cannot be in flight. Before row k+2 begins, all 1,024 candidates
of row k+1 must be fetched. The four places of the queue allow that only after
at least 1,020 pixels of row k+1 have issued all their slots, and each of them
has taken a pixel entry. The entries are taken and freed in order, so every
result of row k has left by then. The threshold copy of row k is written again
only when row k+2 begins, after every pixel of row k has been judged.

A probe on the refinement measured the overlap in simulation of the patched
RTL, on the testbench's streams of two frames joined back to back. The table
counts, at each row start after the first, the pixels of the row before that
were judged after it.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Stream
     - Row starts
     - Pixels judged after a start
     - Last judged (cycles after the start)
     - Last result on ``dep_*`` (cycles after the start)
   * - Workload, about three slots a pixel
     - 7
     - 0
     -
     -
   * - ``FORCE_FOUR`` without stalls (virus, and 40 seeds with
       ``SCORE_MIN`` written at random)
     - 287
     - 1
     - 4
     - 7
   * - Output stalls and input gaps (backpressure, and 40 seeds with
       ``FORCE_FOUR`` and ``SCORE_MIN`` written at random)
     - 400
     - 3 to 6
     - 40
     - 44

With four slots a pixel the refinement needs 8,192 of the 8,211 cycles of a
period and follows the re-read beats, so only pixel 1,023 is judged after the
next row begins. With fewer slots and no stalls each row is judged whole
before the next begins. A test of the threshold across a row start therefore
needs ``FORCE_FOUR`` or output stalls. In all these runs every pixel was judged
by the value that its row began with, 245 of them after the next row had begun
with a value that judges their score otherwise.

The refinement keeps one copy of the threshold for each of the two rows. A
row tag bit toggles at each row start. It is taken with each candidate fetch
and travels with the pixel through the read, the candidate queue, the current
pixel and the pixel entries. In the selection it picks the copy of the pixel's
row, and the registered comparison clears the valid bit of the result word. In
a pixel entry the tag takes bit 18 of the word, which holds 0 while the pixel
waits for its result, so the entries need no new flop.

=====================================  =====
Flops added                            Count
=====================================  =====
``SCORE_MIN`` in the register file     8
Threshold copies of the two rows       16
Row tag                                1
Tags of the candidate read             2
Tags of the candidate queue            4
Tag of the current pixel               1
Tag of the selection stage             1
Comparison result                      1
Total                                  34
=====================================  =====

Right-stack depth
~~~~~~~~~~~~~~~~~

Pixel x evaluates disparities 0 to 127 at most, so it needs the right stacks of
columns x-127 to x, which is 128 entries. The beat order sends the re-read
right beat of column x just before the left one, so the writer runs ahead of
the evaluation only by the left beats queued in the refinement and the skid
buffer, a few columns. A write of column y overwrites column y-256, so a
buffer of 256 allows the writer to run up to 128 columns ahead. Because 1,024
is a multiple of 256, the addressing stays continuous from one row to the next.

Memory read budget
~~~~~~~~~~~~~~~~~~

At the slow corner, with a clock slew of 0.19 ns and a load of 10 fF, the
kit's Liberty gives these read times. The budget is the period less 0.25 ns
uncertainty, the 5% late derate of the read and about 0.2 ns setup of the
capture flop.

=====================  ===========  ==========  =================
Macro                  Read (ns)    x 1.05      Margin
=====================  ===========  ==========  =================
1P 256x64              5.24         5.50        2.38 ns
1P 512x32              6.46         6.78        1.10 ns
2P 512x32 (port B)     6.63         6.96        0.92 ns
=====================  ===========  ==========  =================

The derate of the clock paths below their common point takes about 0.1 ns
more (an estimate until the clock tree exists), which leaves the two-port read
about 0.8 ns for the wire and the clock skew. The read register therefore sits at the macro pins with nothing
before it, and the scan bypass multiplexer follows it. The macros' address and
data inputs need hold buffers of about 0.35 to 0.4 ns at the fast corner,
which the flow's hold margin must allow for.

ZNCC widths
~~~~~~~~~~~

The largest variance of eight 8-bit samples is vL = 1,040,400 (four samples at
0 and four at 255), which is below 2^20. Because cov² <= vL*vR, the
numerator 256*cov² fits 48 bits and the divisor vL*vR fits 40 bits, and q
reaches 256 only for a perfect match, where it is clamped to 255.

IR budget
~~~~~~~~~

The limit of 2% per rail at 1.25 times the virus power is 1.6% at the virus
power, because static drop is linear in current. That is 19.2 mV of the
nominal 1.2 V. At 12 lanes the virus draws 84.1 mW at the typical corner
(whole sign-off run at commit e7a4845), so each rail carries 70 mA and each
tap 14 mA, and the cells draw about 18.5 mA/mm² on average.

The grid behaves as a sheet that conducts differently in the two directions.
Per rail, the TopMetal1 straps give 0.021 ohm/sq x 64 um / 8 um = 0.168 ohm/sq
north to south, and the Metal5 straps 0.103 ohm/sq x 45.36 um / 2.5 um =
1.87 ohm/sq east to west (half that in the hot band). The drop has four parts:

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Part
     - Derivation
     - Drop
   * - Spreading from a tap
     - 14 mA / pi x sqrt(0.168 x 1.87) ohm, about three factors of e from the
       tap strap to the area that a tap feeds
     - 7 mV
   * - Along the straps to mid-height
     - 0.168 ohm/sq x 18.5 mA/mm² x (0.854 mm)² / 2
     - 1.1 mV
   * - Via stacks
     - 2 cuts of 20 ohm on four levels, 42 ohm, for 64 um of one rail (about
       5 uA)
     - 0.2 mV
   * - Rails between stacks
     - 0.31 ohm/um over 32 um
     - 0.02 mV
   * - Total
     -
     - about 8.5 mV

The estimate uses half the budget, and the router's analysis of the placed
grid reads 8.7 mV on the 71.5 mW of virus cell powers that it could match,
about 10 mV at the full power (Grid on Metal5 and TopMetal1, under runs/). The
rest of the budget is kept because the chip's drop to the taps adds to the
block's, and because the sign-off's analysis reads a network that joins the
cell pins along the rails (Supply drop of the old grid, under runs/).

TopMetal1 is the only vertical routing layer over the code banks, whose macros
block Metal1 to Metal4, so its straps are kept as narrow as the budget allows.
At placement, 10 um straps on a 48 um pitch read 7.3 mV but left 265 global
route edges over their adjusted capacity, and 8 um on a 64 um pitch reads
8.6 mV with 20. Halving the Metal5 pitch in the hot band lowers the drop
there by only 0.1 mV, because most of it is spreading from the taps, and costs
no congestion.

The 16-lane grade adds four lanes, a window group and a wider selection tree,
all of which switch every cycle, so its virus power is expected at about 105
to 120 mW. Its grid has the same straps and taps on a die 1.5% wider and 1.3%
taller, so the drop scales with the power to about 13 to 15 mV, within the
19.2 mV. The measured drop and power are in the README.

Outline
~~~~~~~

The core area is the cell area plus 1.30 mm² of macros, divided by 0.52. Its
width is the square root of 1.3 times the area, and the floorplan script
rounds the width up to whole sites and the height up to whole rows.

=========================  ==========  =================  ===============
Cell area (mm²)            Core (mm²)  Core (um)          Core height / 5
=========================  ==========  =================  ===============
0.58 (16 lanes, plan)      3.62        2,168 x 1,668      334 um
0.50 (12 lanes, plan)      3.46        2,121 x 1,632      326 um
0.60 (12 lanes, netlist)   3.65        2,179 x 1,678      336 um
0.66 (16 lanes, netlist)   3.76        2,211 x 1,701      340 um
=========================  ==========  =================  ===============

The 12-lane netlist row is the outline of the first placement (First
placement and global route, under runs/). Release 1.0 has a core of
2,178 x 1,678 um and a die of 2,208.00 x 1,708.56 um. The 16-lane row comes
from the 16-lane netlist by the same script. Its cells of 656,368 um2 and
macros of 1,299,365 um2 give a core of 2,211.36 x 1,701.00 um and, with the
15.12 um margin on each side, a die of 2,241.60 x 1,731.24 um (3,880,748 um2,
width over height 1.295). That die is 33.6 um wider and 22.7 um taller than
the 12-lane one.

The keep-out square starts at the die corner. Its side is a fifth of the core
height plus the larger of the core's offsets from the west and south die
edges, rounded up onto the 5 nm grid. The core starts 15.36 um from the west
edge, where it sits on the site grid, and 15.12 um from the south edge, so the
side is 351.025 um at 12 lanes and 355.56 um at 16 lanes. Both exceed a fifth
of the die height (341.71 and 346.25 um), which the floorplan check asks
for.

The north bank with its corridor needs 20 + 784.5 + 80 + 784.5 = 1,669 um, and
the south bank, which starts 20 um east of the keep-out, ends near 2,005 um at
12 lanes. Both fit even the 12-lane core of the plan. A third macro in the
north row would need 2,146 um, more than that core is wide, which is why the
candidate pair sits in the middle band. The 12-lane outline joined the
sign-off limits as ``die_area_um2`` at RTL freeze, sized from the real
netlist.

BIST time
~~~~~~~~~

March C- has 10 operations per address. Over 512 addresses and two backgrounds
that is 10,240 operations, about 85 us at one operation a cycle.

Status
------

The 12-lane grade is signed off as release 1.0, the 16-lane grade as release
1.1, the 16-lane grade with ``SCORE_MIN`` as release 1.2 and with the spare
field as release 1.3, and the register port's reset change on both grades as
release 1.4. The README gives the sign-off status and figures of release 1.4,
and the Release notes those of the earlier releases.

The measured figures in this document come from the run records under runs/
(First synthesis of the full RTL, First placement and global route, Supply drop
of the old grid, Grid on Metal5 and TopMetal1, Synthesis of the 16-lane grade,
Placement of the 16-lane grade, First full pass of the 16-lane grade) and from
the whole sign-off runs that the
README names. The README's table of targets carries the figures of the last
whole run.
