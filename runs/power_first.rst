First power and supply drop
===========================

This run measures the standard-cell power of the routed 12-lane layout under the workload and the virus test of the testbench, and the static drop of both rails at the virus power.
It reads ``build/layout/final.v``, ``final.spef`` and ``final.def`` at the typical corner (1.20 V, 25 C) in functional mode.
The power-virus requirement is a standard-cell power of at least 1.1 times the sustained workload's, and the drop limit is 1.6% per rail at the virus power.

You run it with these targets, once ``scripts/power/power.mk`` is included:

========================  ===============================================================
Target                    Result under ``build/power``
========================  ===============================================================
``power-activity``        VCD dumps of both tests on the routed netlist (``activity/``)
``power-ratio``           ``workload_power.*``, ``virus_power.*`` and ``power_ratio.txt``
``power-ir``              ``ir/``: voltage files, heat maps and ``ir_drop.txt``
``power-faults``          ``faults/``: the checks seen failing on bad inputs
``power-ir-openroad``     ``ir/openroad/``: the same drop solved by OpenROAD
========================  ===============================================================

The two simulations take about 6 minutes side by side with ``make -j2``, and each dump is about 2.3 GB.

Activity
--------

The routed netlist is simulated with the kit's cell models and without timing, from an unknown state.
A wrapper (``scripts/power/power_tb.sv``) instantiates the testbench unchanged and dumps the nets of ``dmu`` from the first result handshake for 40,000 cycles (333 us).
By then the match pipeline is full, and both tests still stream results at the end of the window.
Both netlist runs end with ``BENCH PASS``.

.. code-block:: text

   power: window opens at 146807577 ps
   power: window closes at 480175911 ps after 40000 cycles
   FIGURE cycles_per_pixel 11.0176
   BENCH PASS

Because the dump is written at net level, ``read_vcd -nets`` gives each net's activity to all pins on it, and every one of the 153,823 pins is annotated.
The dump ends in X where the window closes, so it is read only up to 1 ps before that.

Power ratio
-----------

The standard-cell power is the sum of the sequential, combinational and clock groups, so the clock tree is included and the 13 SRAMs are not.
The script checks that the groups add up to the total before it forms the ratio.

=====================  ============  ============
Power (mW)             Workload      Virus
=====================  ============  ============
Sequential             23.490        21.427
Combinational          12.599        11.738
Clock                  10.865        10.425
Standard cells         46.954        43.590
Memories               37.694        34.353
Total                  84.648        77.944
=====================  ============  ============

.. code-block:: text

   power: virus / workload = 0.928, limit 1.1
   FAIL power: ratio 0.928 below 1.1

The virus test fails the requirement, and its power is lower than the workload's in every group.
Over the second half of the same window the ratio is 0.823 (38.1 mW against 46.3 mW), and over the first half it is about 1.03, so the virus draws its most early in its frame and falls off as the frame drains.
The virus runs one frame of four rows whose drain is not overlapped by a next frame, while the workload joins two frames back to back.
``FORCE_FOUR`` raises the refinement from 3.25 to 4 evaluations a pixel (19,989 slots for 6,144 results in the workload), and the refinement is a small part of the cell power.
To reach 1.1 times the workload, the virus needs frames joined back to back and stack data that switches more of the match logic than the scene does, and then a new measurement with this flow.

Supply drop
-----------

The virus powers are given to each cell, the SRAMs included, and each rail is fed from its five TopMetal1 points in ``signoff/dmu.toml``, each a 6 um square on its strap.

.. code-block:: text

   Net              : VDD
   Total power      : 7.79e-02 W
   Worstcase IR drop: 1.29e-02 V
   Percentage drop  : 1.07 %

=====  ==========  =========  ======================  ===================
Rail   Worst drop  Of 1.2 V   Worst cell pin (um)     Mean over cell pins
=====  ==========  =========  ======================  ===================
VDD    12.90 mV    1.08%      (221.5, 699.3)          9.45 mV
VSS    12.80 mV    1.07%      (216.2, 695.8)          9.11 mV
=====  ==========  =========  ======================  ===================

Both rails are within the 1.6% limit with about 6 mV to spare.
Almost all of the drop lies on TopMetal1 and Metal5, 12.5 mV of it at the worst TopMetal1 node.
The worst area lies near the west edge, about 860 um from the nearest tap.
The maps (``VDD_pins.png``, ``VDD_TopMetal1.png``, ``VDD_Metal5.png`` and the same for ``VSS``) are colored from the least to the largest drop of each map, with the taps in white.
The analysis tool draws no images, so the TopMetal1 and Metal5 maps come from each rail's network, written as a SPICE deck and solved again in ngspice.
That solution agrees with the analysis to 0.01 mV.

What is unchecked
-----------------

OpenROAD 26Q2 solves the same grid from the same cell powers and sources (``make power-ir-openroad``) to far more drop, which would fail the limit.

=====  ====================  ====================
Rail   Analysis above        OpenROAD 26Q2
=====  ====================  ====================
VDD    12.90 mV (1.08%)      57.2 mV (4.77%)
VSS    12.80 mV (1.07%)      52.0 mV (4.33%)
=====  ====================  ====================

The cause is not yet known.
OpenROAD puts the worst ``VDD`` pin at (1206.3, 616.0) in ``u_refine``, not at the west edge, and the two sets of pin drops correlate only by 0.57, so the two tools build different networks from the same DEF.
Until the sign-off's own drop check or a hand calculation of one tap's spreading settles which network is right, you should treat the margin to 1.6% as unconfirmed.
The power is computed from a zero-delay simulation, so glitch power is not included, and the activity holds only for the typical corner.
The drop is static, and the chip's own drop down to the taps is not included.

Second measurement, with a steady virus and a speckle workload
--------------------------------------------------------------

The first ratio of 0.928 had two causes. The virus ran one frame of four rows, so most of the 40,000-cycle window fell in the drain after its last row had loaded. The workload used uncorrelated random stacks, so it toggled almost as much as a virus.
The testbench now runs both as two frames of four rows joined back to back. The workload is a speckle scene (blurred grains under a slowly varying brightness, the right camera shifted by a tilted plane with a nearer block, 2 counts of noise), and the virus uses independent uniform stacks with ``FORCE_FOUR``.
The window (146.8 to 480.2 us) now closes before the last row of either run starts to load. Both netlist runs end with ``BENCH PASS``.

.. code-block:: text

   power: workload standard cells   40.709 mW (internal 24.716, switching 15.984, leakage 0.0095), memories 39.257 mW
   power: virus    standard cells   48.717 mW (internal 28.779, switching 19.928, leakage 0.0095), memories 39.669 mW
   power: virus / workload = 1.197, limit 1.1
   PASS power: ratio

=======================  ============  ============
Standard cells (mW)      First         Second
=======================  ============  ============
Workload                 46.954        40.709
Virus                    43.590        48.717
Virus / workload         0.928         1.197
=======================  ============  ============

The drop maps above were made with the first virus activity and have not been redrawn. The whole sign-off run at commit e7a4845, recorded in ``runs/signoff.csv``, used the second virus stimulus: 84.1 mW in all and a drop of 0.83% (10.0 mV), against 75.2 mW and 0.75% with the first.
