Hold correlation between the change stage and the sign-off
==========================================================

The change stage (``flow/eco.tcl``) repaired hold to a margin of 0.05 ns at
the fast corner, because the sign-off read hold about 30 ps below the flow's
own report. On the second 16-lane layout (commit fd1ba2e) the stage read
+0.094 ns after its repair and the sign-off +0.056 ns. The ten worst hold ends
of that layout in functional mode at the fast corner were timed again with
``scripts/hold_correlation.tcl``, which builds the change stage's session and
variants of it that each change one thing, and reports every path with its
clock network expanded. The sign-off's figures are those of its own
``timing/func/fast_1p32V_m40C/hold.rpt``, and for the ends that it does not
list, of the same session read with one corner and the sign-off's parasitics,
which gave exactly the sign-off's figures at the ends that it does list.

Causes
------

Cut resistance. The platform's ``setRC.tcl``, which the stage sources before
extracting, sets the via layers' resistance for the router's estimates, and
this also leaves 0.002 ohm in the database's cut layers, which the
extraction then uses. The sign-off extracts with the kit's values from the
technology LEF (22 ohm for contacts, 20 ohm for Via1 to Via4, 4 and 2.2 ohm
for the top vias). A clock net such as ``clknet_4_3_0__3947_`` had 293 ohm in
the stage's parasitics and 914 ohm in the sign-off's. Clock arrivals at the
fast corner were therefore 40 to 95 ps early, and by more at the capturing
register, which sits deeper in the tree, than at the launching one.

Reference register. The port delays count from the register nearest the mean
clock arrival, which the SDC chooses when it is read. The stage read the
SDC before any wires were annotated, so the choice was made on arrivals
without wires and fell on a register some 20 ps from the one the sign-off
chooses on the extracted layout. With two scenes in one mode the register
must lie near the mean at both corners, which costs 1 ps at the fast corner.

A mode for each corner was tried, so that each corner gets its own
reference register. There the slow modes, whose SDC was read after the fast
ones, lost the reference latency of their port delays. This hid 2 ns of setup
on ``dep_ready`` from the hold repair, which put four delay cells on it, and
the final report read -1.73 ns at the slow corner. Each mode keeps both
scenes.

What remains is the extraction itself. With the kit's cut resistances the
stage's wire resistance is within 0.4% of the sign-off's (median over all
nets), but its capacitance is about 8% higher, from coupling that the
stage's extraction finds and the sign-off's leaves at zero. The derates (5%
early and late, from the SDC), the uncertainty of 0.05 ns and the library
hold times are the same in both, and the port driver and input buffer agree
to 2 ps.

Paths
-----

Hold slack in ns at the fast corner, functional mode. "Stage before" is the
change stage as it was, "Sign-off wires" its session with the sign-off's
parasitics, "SDC after wires" the same with the SDC read after the
parasitics, and "Stage after" the change stage as it is now: its own
extraction with the kit's cut resistances and the SDC read after it.

==================================================  ======  ========  =========  ======  ========
End                                                 Stage   Sign-off  SDC after  Stage   Sign-off
                                                    before  wires     wires      after
==================================================  ======  ========  =========  ======  ========
``u_stack_in.pin_data[58]`` D                       0.1182  0.0749    0.0553     0.0553  0.0561
``u_stack_in.pin_data[43]`` D                       0.1251  0.0760    0.0564     0.0576  0.0571
``u_select.pair_q[0][0]`` SCD                       0.1216  0.0676    0.0676     0.0697  0.0676
``u_stack_in.pin_data[61]`` D                       0.1251  0.0814    0.0618     0.0628  0.0625
``u_stack_in.pin_data[55]`` D                       0.1287  0.0823    0.0627     0.0631  0.0634
``u_stack_in.pin_data[60]`` D                       0.1312  0.0879    0.0683     0.0689  0.0691
``g_lane[0].u_lane.column2_count_q[1]`` SCD         0.1328  0.0759    0.0759     0.0877  0.0759
``u_select.step_q[4][0]`` SCD                       0.1225  0.0782    0.0782     0.0763  0.0782
``u_cand0.u_macro`` A_ADDR[6]                       0.0978  0.0791    0.0791     0.0878  0.0791
``u_stack_in.pin_data[49]`` D                       0.1384  0.0943    0.0748     0.0745  0.0756
==================================================  ======  ========  =========  ======  ========

Two of them stage by stage, in ns:

==============================  =================  =================  =================
``u_stack_in.pin_data[58]`` D   Stage before       Stage after        Sign-off
==============================  =================  =================  =================
Reference register, early       0.7160             0.7643             0.7429
Input delay, port and buffer    0.1002             0.1018             0.1022
Capture clock, late             0.7454             0.8582             0.8364
Uncertainty                     0.0500             0.0500             0.0500
Library hold time               -0.0974            -0.0974            -0.0974
Slack                           0.1182             0.0553             0.0561
==============================  =================  =================  =================

==============================  =================  =================  =================
``u_select.pair_q[0][0]`` SCD   Stage before       Stage after        Sign-off
==============================  =================  =================  =================
Launch clock, early             0.6575             0.7184             0.6998
Clock to Q and wire             0.1546             0.1543             0.1528
Capture clock, late             0.7575             0.8715             0.8523
Uncertainty                     0.0500             0.0500             0.0500
Pessimism removal               0.0190             0.0207             0.0197
Library hold time               -0.0979            -0.0978            -0.0976
Slack                           0.1216             0.0697             0.0676
==============================  =================  =================  =================

For the port path the launch clock is the reference register's early
arrival, on which the input delay of 0 ns counts.

Over the 203 ends that the sign-off reads within 0.12 ns of a hold miss, the
stage before read -9 to +68 ps from the sign-off (median +18 ps), and the
stage after reads -13 to +17 ps (median +1 ps), the spread coming from the
capacitance.

Fix
---

The change stage and the final report (``flow/report_final.tcl``) set the
kit's cut resistances before extracting (``flow/cut_resistance.tcl``, which
reads them from the technology LEF), read the SDC after the parasitics, and
the final report now also scales the capacitance by 1.12 and 0.88 at the slow
and fast corners, as the change stage and the sign-off do. The hold margin
is 0.03 ns: the 17 ps that the stage can still read above the sign-off, with
some 10 ps to spare.

Result
------

The 16-lane layout built with the new change stage at commit 8979d39, from a
fresh clone, was signed off whole (Release 1.1 of the 16-lane grade, under
runs/). The stage and the final report now read hold within 4 ps of the
sign-off, and setup about 0.1 ns below it, from the higher capacitance:

=======================================  ======  ============  ========
16 lanes, hold at the fast corner (ns)   Stage   Final report  Sign-off
=======================================  ======  ============  ========
fd1ba2e, func and bist                   +0.094  +0.100        +0.056
fd1ba2e, shift and capture               +0.083  +0.087        +0.056
8979d39, func and bist                   +0.075  +0.075        +0.071
8979d39, shift and capture               +0.067  +0.065        +0.064
=======================================  ======  ============  ========

Setup at the slow corner in the functional mode reads +0.335 ns in the stage
and +0.433 ns in the sign-off. The repair added, resized or moved 162 cells
where it had 244 before, and the sign-off's worst hold is now at the register
port's input registers in the scan modes (``reg_wdata[1]``, +0.064 ns) and at
the candidate macros' write data in the functional mode (+0.071 ns).

Both grades' layouts change with the change stage, so the 12-lane grade was
signed off whole again at the same commit (README, section Status).
