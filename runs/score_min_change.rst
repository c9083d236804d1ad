Release 1.2: the score threshold change on release 1.1's layout
===============================================================

Release 1.2 adds the register ``SCORE_MIN`` to the 16-lane grade. The RTL and
testbench of release 1.1 are patched in a copy (``eco/score_min``), the patched
RTL is synthesized with the frozen settings, and ``flow/score_min.tcl`` puts the
difference into release 1.1's routed database, the one after the repair stage
from which its GDS is written. ``make LANES=16 CHANGE=score_min`` runs it all in
``build/dmu16_score_min``, after building release 1.1 in ``build/dmu16`` with its
own unchanged stages. The runs below are at commit 2513f12.

What changed
------------

Synthesis of the patched RTL gives 37,474 cells and 6,894 registers, buffers,
ties and macros aside, against 36,888 and 6,860 for release 1.1. The script
``flow/change_cones.py`` simulates both netlists on random vectors of eight
biases and finds 34 new registers and 16 whose data input changed
(``u_refine.g_pixel_entry[*].word[18]`` and ``[19]``, the tag bit and the valid
bit of each pixel entry, and ``u_reg_port.read_hold[7:0]``, the read data).

.. code-block:: text

   cones: 34 new registers, 16 changed, 206 gates in their cones, 38 released nets reused
   cones: 14 released nets left alone for their fanout
   change: 34 registers added, 16 changed, 206 gates copied, 58 swept
   change: clkbuf_score_min_0 copies clkbuf_leaf_2_u_regs__0001_ for u_regs.score_min[2]$_DFFE_PN0P_
   change: chains of 862 862 862 862 862 862 861 861 flops, 21 links moved, 58 cells swept in all
   change: 0 slew, 0 capacitance and 22 fanout violations
   change: 14 cells added or resized by repair, 0 misses left
   change: 530 cells added, 1248 removed (58 gates, 1190 fillers), 0 moved

The copied cones stop at registers, ports and at released nets of the same
function that the routed database still holds, as long as such a net stays
within the library's fanout limit of 8. The 58 gates that drove only the old
data inputs are swept.

Each new register is a scan flop on the clock leaf of its nearest sibling
(a register of the same clock and reset in the patched netlist) that has room
for another sink. The leaves of the register file's gated clock were full, so
the script added one copy of the nearest leaf buffer on the same branch for
the eight ``SCORE_MIN`` flops. The others joined existing leaves, the median
32 um and the farthest 105 um from their sibling.

The new flops went into the scan chains ahead of their nearest chain flop
(median 9 um, at most 34 um away), which made chains 6 and 7 880 and 868 flops
long. The chains were cut from one serpentine order, so the script moved the
cuts along that order until the chains were 862 and 861 flops long again,
which moved 21 links next to the old cuts.

The change cannot be seen at the scale of the layout picture, so
``runs/dmu16_routed.png`` of release 1.1 stands for release 1.2 too. The new
cells lie in the refinement, the register file and the register port.

New cells were placed at the middle of the cells they connect to and
legalized with every start cell locked. Sixteen of them moved more than 12
rows, the farthest 90 um, because the refinement is full around its logic.
Fillers came out only where a new cell went (1,190 of them) and the rest went
back under their own names. The 460 nets whose pins changed were routed again
(219 of them had wires), with no violation left.

The repair round found only fanout misses, on released nets and register
outputs that the copied logic loads. It marked every start cell dont_touch and
added 14 buffers, none of them on a clock net.

Sign-off figures
----------------

A fresh clone of commit 2513f12 beside the lock, with ``build/`` linked to an
empty folder, ran ``make LANES=16 CHANGE=score_min signoff
SIGNOFF_FLAGS=--record``. It built release 1.1 with its own stages (the routed
DEF came out as signed off, ``9fbcaa5a...``), then the change (routed DEF
``d680f469...``, the same as in the working tree), and the sign-off ended in
SIGNOFF PASS with 30 checks, ``lock``, ``frozen``, ``equiv`` and the goals among
them. It wrote the row of ``dmu16_score_min`` in ``runs/signoff.csv``, equal to
that of the run in the working tree.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  goals        8 of 8 items passed
   figures: cells_added=255 cells_removed=58 cells_resized=0 cells_moved=0 nets_rerouted=608
   SIGNOFF PASS dmu16_score_min: 30 passed; not applicable: rebuilt, levels, faults, record

The goals on the size of the change were set from the patch before the run:
at most 300 cells added (34 registers, 206 gates, a leaf buffer and room for
repair buffers), 70 removed, none moved and 750 nets rerouted. The frozen
check counts no fillers, and its exceptions name only the 34 registers and the
leaf buffer, which join the clock tree, and the 58 swept gates
(``flow/frozen_except.py`` writes them from the script's cell list).

=========================  ===========================  ===========================
Figure                     Release 1.1                  Release 1.2
=========================  ===========================  ===========================
Setup, slow corner         +0.433 ns                    +0.433 ns
Hold, fast corner          +0.064 ns (shift, capture)   +0.064 ns (shift, capture)
Skew within ``clk``        0.276 ns                     0.272 ns
Drop on the virus          0.63% (7.62 mV)              0.64% (7.62 mV)
Power at the virus         91.107 mW                    91.229 mW
Cell area                  8.2984e+05 um2               8.3338e+05 um2
Wire length                3.1818e+06 um                3.1991e+06 um
Throughput                 8.0176 cycles per pixel      8.0176 cycles per pixel
Coverage, mutants          100% / 99.5%, 90% and 95%    100% / 99.5%, 90% and 95%
=========================  ===========================  ===========================

The own checks passed on the changed layout: floorplan and keep-out on the
DEF and the GDS, eight chains of 861 and 862 flops shifting in simulation,
reset from an unknown state, skew, the power ratio (1.222) and the router's
drop (11.8 mV on ``VDD``, 11.4 mV on ``VSS``). The supply wiring of the
changed DEF equals release 1.1's, and the comparison fails on a copy with one
``VDD`` strap removed.

Release run, views and the earlier releases
-------------------------------------------

``signoff run signoff/dmu16_score_min.toml --release`` on the same layout in
the clone of 2513f12: SIGNOFF PASS with 31 checks, ``record`` comparing all 17 items with
``runs/signoff.csv``, in 40 minutes.

A second fresh clone, of commit 60f75c8, ran ``make final`` and ``make LANES=16
final`` from an empty build folder. The routed DEFs of releases 1.0
(``688e2e94...``) and 1.1 (``9fbcaa5a...``) and their netlists from synthesis
(``14561ee6...``, ``06f801d4...``) are those that were signed off, so the
earlier releases need no new whole run. The same clone, moved on to fb1d8b3
(documents only), built release 1.2 there (the same routed DEF), its drop maps
and ``make LANES=16 CHANGE=score_min views``: 54 checks passed, among them
that ``dmu16.lef`` is release 1.1's line for line, and ``views-faults``
showed five checks failing on their bad copies, the abstract comparison on
the copy with a moved pin among them.

A third fresh clone, of commit bec6444, the last commit that changes more
than documents, repeated the release. ``make final`` and ``make LANES=16
CHANGE=score_min final`` gave the same routed DEFs (``688e2e94...``,
``9fbcaa5a...`` and ``d680f469...``), ``make LANES=16 CHANGE=score_min
own-checks`` passed, and ``signoff run signoff/dmu16_score_min.toml --release``
ended in SIGNOFF PASS with 31 checks and ``record`` compared (40 minutes).

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS dmu16_score_min: 31 passed; not applicable: rebuilt, levels, faults

What failed on the way
----------------------

* The sign-off's OpenROAD cannot read the router's database, so the frozen
  table starts from release 1.1's DEF.
* Joining each new flop to its nearest sibling's clock leaf gave one leaf 15
  sinks. Leaves are now chosen with room, and a copy of a leaf buffer takes
  the rest.
* Stitching each flop into the nearest chain that still had room made links
  of up to 1.3 mm. Stitching next to the nearest flop and moving the cuts
  keeps every link under 35 um.
* Random vectors with an even chance of 1 took a released net of the row
  index for the busy flag, because both are nearly always 1. The equivalence
  check failed at ``u_reg_port.read_hold[0]`` and the final netlist's
  workload left ``STATUS`` busy. Vectors of eight biases tell them apart.
* The first repair round also ran hold repair, although no hold missed, and
  put 37 buffers on paths of release 1.1 that met. Each kind of repair now
  runs only for its own misses.
* The sign-off allows twelve testbench runs, so the three new tests follow
  existing runs (``+then=``). Its simulator read a function call inside an
  assignment pattern as 0, which picked no middle threshold, and the call now
  stands in a statement of its own.

The repair round did not have to mend setup or hold, so it was not seen to
repair timing on this database.
