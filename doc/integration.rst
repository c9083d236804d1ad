=================
Integration notes
=================

``dmu`` is one flat hard block in IHP SG13G2 with a power grid up to
TopMetal1. The chip owns TopMetal2, the supply taps, the clocks and resets, and
the process monitor that sits in the block's keep-out. These notes tell you
what the chip must provide and what the block hands over. The port behaviour
is in the Interface and the floorplan in the Specification.

Status
------

The block has been synthesized, placed and globally routed at 12 lanes
(First placement and global route, under runs/). The clock tree, detailed
routing, the GDS and the whole sign-off are in progress, and the README's table
will carry their figures against all targets. Until sign-off, treat the
outline, the pin positions and the timing views as preliminary. Figures that
rest on an abstract or typical-only SRAM model are estimates.

Outline and pins
----------------

The outline is a 1.3:1 rectangle sized from the synthesized netlist at 52%
utilization. At 12 lanes the core is 2,179 x 1,678 um in the first placement
(First placement and global route, under runs/, and Specification, section
Outline). It is fixed at RTL freeze.

==============  ======  ===========================================  =========================
Interface       Edge    Ports                                        Budget each way
==============  ======  ===========================================  =========================
Stack in        West    ``stk_valid``, ``stk_ready``, ``stk_data``,  3.7 ns on ``clk``
                        ``stk_camera``, ``stk_reread``
Depth out       East    ``dep_valid``, ``dep_ready``, ``dep_data``   3.3 ns on ``clk``
Register port   North   ``reg_*``                                    15 ns on ``cfg_clk``
                                                                     (``clk`` in scan)
Scan            North   ``scan_mode``, ``scan_en``, ``scan_in``,     16 ns on ``clk``
                        ``scan_out``
BIST            North   ``bist_mode``, ``bist_done``, ``bist_fail``  Static
Clocks, resets  North   ``clk``, ``rst_n``, ``cfg_clk``,
                        ``cfg_rst_n``
==============  ======  ===========================================  =========================

The north pins sit in the north-east corner of the block. Each budget is the
part of the clock period that the chip may use outside the block, counted from
the mean clock arrival at the block's registers. Inputs are assumed driven by
``sg13g2_buf_4``, and outputs see 25 fF. Every port except the mode pins has a
register at the pin. ``bist_done`` and ``bist_fail`` are static levels with their path
inside the block bounded to 8.333 ns and no budget outside. ``scan_out`` is 0
outside the scan modes.

Clocks
------

===========  ==========================  ==========================================
Clock        Frequency                   Source and relation
===========  ==========================  ==========================================
``clk``      120 MHz                     The frame-store DDR2 clock divided by two
``clk``      25 MHz in shift, capture    The tester, through the same pin
``cfg_clk``  30 MHz                      The register host, asynchronous to ``clk``
===========  ==========================  ==========================================

The frame-store DMA and the point-cloud unit must run on ``clk`` itself, or on
its phase, at the block boundary, because the stack and depth ports have no
crossing. The register host runs on ``cfg_clk``. Inside the block the skew
within ``clk`` is to be held to 0.6 ns. The clock tree is in progress, and a
trial tree on the 16-lane netlist gave 718 ps (First placement and global
route, under runs/). In the scan modes the ``cfg_clk`` registers run on
``clk`` and ``cfg_clk`` is not used.

Resets
------

``rst_n`` resets the matcher and ``cfg_rst_n`` the register front end. Both are
active low, assert asynchronously and are released through two-stage
synchronizers, so the clock of each must run for at least two edges after
release before the reset has ended inside. You can assert either alone, and
the Interface, section Resets, gives what each does.

At power-up, hold both resets low with the clocks running and the mode pins at
their functional values, then release them in any order. An access in the
first cycle after release works. Change ``bist_mode`` only while ``rst_n`` is
low. In the scan modes the synchronizers are bypassed and the resets act
straight from the pins, so the tester controls them.

Memory BIST
-----------

The BIST runs at core clock on all 13 macros at once.

1. Hold ``rst_n`` low, set ``bist_mode`` to 1 and keep ``scan_mode`` and
   ``scan_en`` at 0.
2. Release ``rst_n`` with ``clk`` at 120 MHz.
3. Wait for ``bist_done``, about 10,240 cycles (85 us) later (Specification,
   section BIST time).
4. Read ``bist_fail``. For a failing macro and address, read ``BIST_STATUS``
   over the register port, which works in BIST mode.
5. To leave BIST mode, assert ``rst_n``, set ``bist_mode`` to 0 and release
   ``rst_n``.

During BIST ``stk_ready`` and ``dep_valid`` stay 0, so the DMA and the
point-cloud unit may stay connected.

Scan
----

The block has eight scan chains from ``scan_in[i]`` to ``scan_out[i]``, of
802 flops each in the first placement (First placement and global route, under
runs/). They are stitched by location in the layout flow, so the chain order
comes with the final netlist.

=========  =============  ===============  ===================================
Mode       ``scan_mode``  ``scan_en``      Clock on ``clk``
=========  =============  ===============  ===================================
Shift      1              1                40 ns
Capture    1              0 at the         40 ns, ``scan_en`` timed as a 16 ns
                          capture edge     input
=========  =============  ===============  ===================================

In the scan modes all scan flops run on ``clk``, so no lockup latch is
needed between chains. The macros are bypassed by registers in their wrappers,
so the logic around them is tested by scan and the macros themselves only by
the BIST. Keep ``bist_mode`` at 0 in scan.

Outside the scan modes you must hold ``scan_in`` low. The functional and BIST
constraints fix it at 0 by case analysis, so the block's timing views are valid
only with ``scan_in`` at 0.

Power
-----

The supply nets are ``VDD`` and ``VSS``. The block's grid uses Metal5 and
TopMetal1 and draws nothing on TopMetal2, so the chip may route TopMetal2 over
the block. Each rail takes five taps from TopMetal2 onto TopMetal1:

* three on the north edge at x = W/4, W/2 and 3W/4,
* two on the south edge at x = W/3 and 2W/3,

where W is the core width. A ``VDD`` and a ``VSS`` strap pass side by side
under each tap point, and the chip places its vias onto them there.

The block's limit is a static IR drop of 2% per rail at 1.25 times the
power-virus power, from these ten taps. The chip's own drop down to the taps
adds to it, so the chip's share of the supply budget must leave the block its
2%. The virus power is estimated at 100 to 200 mW until the placed figure
replaces it.

Keep-out
--------

The process monitor goes in a square at the block's south-west corner, with
sides of one fifth of the core height (336 um in the first placement). The
block has no cells, macros, routing or power straps in it, on any layer from
Metal1 to TopMetal1. The LEF must leave the square free of
obstructions, so that the chip can place the monitor there and reach it from
the west or south edge or from TopMetal2.

Hand-off views
--------------

The Makefile builds all views from a clean checkout (``make views`` into
``build/views/``, and ``make power-ir`` for the IR maps).

==============  ================================================================
View            Content
==============  ================================================================
GDS             Full layout, merged with the kit's cell and macro layouts
LEF             Abstract with outline, pins, obstructions and the free keep-out
Liberty         Timing views of the block at the slow, typical and fast corners
Netlist         Final Verilog netlist with the scan chains
SPEF            Parasitics extracted from the routed block
SDC             Constraints for each mode (func, bist, shift, capture)
IR maps         Static IR drop of ``VDD`` and ``VSS`` under the power virus
==============  ================================================================

Protect the block's pins against antenna faults at the chip level. Put an
antenna diode beside each chip net that drives a block input and beside each
gate that a block output drives, because a check that reads only the LEF
abstract cannot see the gate area behind a pin.

The timing views leave out the exceptions that end on a pin (the 8.333 ns
bound on ``bist_done`` and ``bist_fail`` and the ``clk`` to ``cfg_clk``
crossing bounds), so they are tighter than the block. The three views share
one nominal extraction. The hand-off SDC sources ``dmu_common.sdc`` and the
sign-off helper for the mean clock arrival, so keep both beside it.
