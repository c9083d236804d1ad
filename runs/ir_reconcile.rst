Supply drop of the old grid, three analyses reconciled
======================================================

The old grid of ``dmu`` feeds each rail from five points on TopMetal1 (``[power] sources`` in ``signoff/dmu.toml``).
From there the current runs down 6 um TopMetal1 straps at about 100 um pitch, through a via stack at every crossing into the 0.44 um Metal1 follow-pin rails, and sideways along the rails to the cells.
Metal5 exists only over the 13 SRAMs, where it joins the macros' Metal4 pins to the straps.
Three analyses of this grid differed by more than five times.
This run puts them on one layout (``build/old_layout``), one set of cell powers and one set of sources, and finds which network is right.

You reproduce it in ``build/ir_dev``, whose ``layout/`` holds links to the old layout files.
``make power-activity``, ``make power-ir`` and ``make power-ir-openroad`` take ``BUILD=build/ir_dev``.
The sign-off reads a copy of ``signoff/dmu.toml`` in that folder whose ``[files]`` point at the old DEF and GDS, run as ``signoff run build/ir_dev/signoff/dmu.toml --only power,ir``.

Common basis
------------

The sign-off command simulates the virus test over the whole run and gives every instance its power (``power/instances.tsv``, 84.12 mW).
Those powers were set instance by instance in the router's analysis and in OpenROAD 26Q2, so all three solve the same currents.
The regenerated virus dump (second stimulus, ``BENCH PASS``) gives 88.39 mW over its 40,000-cycle window, and ``make power-ir`` and ``make power-ir-openroad`` use that.
Every analysis takes the kit's resistances from the technology LEF (Metal1 0.135, Metal2 to Metal5 0.103 and TopMetal1 0.021 ohm per square, 20 ohm per Via1 to Via4 cut, 4 ohm per TopVia1 cut).
OpenROAD printed these values with ``set_debug_level PSM resistance 1``, and the sign-off's own script sets the same ones.
Sources are 6 um squares on the tap strap at each point.
The sign-off makes them block pins clipped to the die, and that moves its figure by 0.05 mV.

Cause
-----

Two faults explain the spread.

The first is a setup error in ``scripts/power/ir_openroad.tcl``.
It read the Liberty files and then set each cell's power with ``set_pdnsim_inst_power``.
OpenROAD 26Q2 then adds, for every cell with a Liberty view, its own power at default activity to the power that was set.
That default is 226.15 mW for this netlist (85.8 mW sequential, 100.2 mW combinational, 40.2 mW macros), and the report still prints only the 77.9 mW that was set.
The 57.2 mV came from about four times the virus current.
The default power alone gives 51.3 mV, and that solution added to the one from the set powers alone equals the old one on every pin within 0.001 mV.
With the libraries left out and the supplies set by ``set_pdnsim_net_voltage``, OpenROAD gives 8.49 mV on the first virus powers, and its pin drops correlate with the router's by 0.90 instead of 0.57.

The second is in the network that OpenROAD 26Q2 builds, and the sign-off's ``ir`` check runs OpenROAD on that same network.
OpenROAD makes one node for each instance supply pin and joins it by 1 mohm to every grid node under the pin's shapes.
A cell's VDD pin is a 0.44 um band that lies exactly under the rail (``RECT 0 3.56 16.8 4`` for ``sg13g2_sdfrbpq_1``), so it adds no metal along the rail, but the 1 mohm star makes the rail an equipotential along the cell.
In the VDD deck, 99,786 cell pins bridge 108 mm of the 391 mm of Metal1 rail in this way (27.7%).
Each SRAM's ``VDD!`` and ``VDDARRAY!`` pins are joined the same way across the whole macro (68 nodes on the Metal4 pins of ``u_code_l2``, 773 um apart at the ends), which is a lateral path that the layout does not have.
The rails and the Metal5 over the macros are the only lateral conductors of this grid, so these bridges remove a third of the drop.
The router keeps each cell pin as one node on the rail and each macro's Metal4 pin stripes as metal, with the current spread over them.

The evidence is as follows:

- A 1 mA sink on ``FILLER_181_429`` (221.5, 699.3), between the VDD straps at x = 158.36 and 258.36, sees 10.5 ohm by hand (36.8 um and 63.2 um of rail at 0.307 ohm per um, each in series with a 6.38 ohm via stack).
  The router gives 10.7 ohm. OpenROAD gives 4.04 ohm, which is below the 7.14 ohm of the two rail pieces alone.
- OpenROAD's ``write_pg_spice`` stops at the sinks (``map::at``) but writes the whole resistor list (773,927 resistors).
  That list, with the same sinks and sources added and solved in ngspice, gives 8.49 mV, as OpenROAD itself does.
  With each star cut down to one link from the pin node to its nearest grid node, the same list gives 13.94 mV against the router's 12.90 mV (first virus powers).
  Cutting only the cell stars gives 10.02 mV, and only the macro stars 11.23 mV.
- The via arrays agree in both decks (14 cuts of Via1 to Via4 and 6 of TopVia1 at a rail crossing, 1.43 and 0.67 ohm), and so do the rail and strap resistances per micron.
- On the sign-off's powers and sources, OpenROAD's pin drops equal the sign-off's (``ir/VDD.voltage.csv``) with a correlation of 1.000 and a mean ratio of 1.007.
  The router's correlate with them by 0.92 and are 1.43 times larger on average.

The sign-off's network is therefore wrong for this grid in the way described above, and its figure is about 35% low.
It still passes the old grid, because the router's 14.9 mV is within the limit.

.. code-block:: text

   drop/VDD  0.7985 % (at most 1.6), 9.58 mV at clkbuf_leaf_105_clk (222.791, 699.577)
   drop/VSS  0.83483 % (at most 1.6), 10 mV at rebuffer6081 (229.885, 702.867)

.. code-block:: text

   power: VDD worst drop 14.90 mV (1.24 % of 1.2 V), worst cell pin 14.87 mV at FILLER_181_425 (219.8, 699.3), mean 10.64 mV over 323533 pins
   power: VSS worst drop 14.80 mV (1.23 % of 1.2 V), worst cell pin 14.80 mV at clkbuf_7_5__f_clk (216.2, 695.8), mean 10.27 mV over 323520 pins
   PASS power: both rails within 1.6 %

Hand calculation
----------------

The worst area of every analysis lies near the west edge at y = 700 um, about 1,000 um below the north tap at x = 545.36 and 330 um west of it.
The grid behaves as a sheet that conducts well vertically and poorly sideways:

===========================  ==========================================  ===============
Path                         Derivation                                  Value
===========================  ==========================================  ===============
Straps, vertical             0.021 ohm/sq x 100 um / 6 um                0.35 ohm/sq
Rails, sideways              0.135 ohm/sq / 0.44 um x 7.56 um per rail   2.32 ohm/sq
Via stack per crossing       4 x 20 ohm / 14 + 4 ohm / 6                 6.38 ohm
Cell current density         42.7 mA over 2.36 mm2 of rows               18.1 mA/mm2
===========================  ==========================================  ===============

If the tap strap were an ideal feed along its whole height, the block west of it would drop 3.2 mV vertically (j R L^2 / 2 with the strap sheet and L = 1,008 um), 5.9 mV sideways along the rails (over 530 um), 0.5 mV into the via stacks and 0.1 mV locally, about 9.7 mV in all.
For uniform current that is a lower bound, because the tap is a point and its strap carries the block's current down before the rails spread it.
A strap ladder takes that into account.
Each VDD strap from the DEF is a vertical resistor fed at the tap ends, and in 10 um bands the rails (or the Metal5 straps over a macro) join neighbouring straps through the via stacks.
Rails that a macro cuts carry nothing across.
Solved with the sign-off's cell powers placed at each cell, the ladder gives 15.25 mV at (258, 709).
Its worst drop per 250 um tile is within 1 mV of the router's in 51 of 60 tiles, and in every tile west of x = 750 um.
The largest misses (up to 4 mV) lie beside the south SRAMs and the north-east tap, where the ladder lumps the macros.
With uniform current it gives 12.5 mV in the west.
The ladder script is kept in ``build/ir_dev/probe`` and is not part of the project.

Results
-------

==============================================  ==========  ==========  ==========
Analysis (network, powers)                      Power (mW)  VDD (mV)    VSS (mV)
==============================================  ==========  ==========  ==========
Sign-off ``ir``, this run                       84.12       9.58        10.02
OpenROAD, old script (first virus)              77.9 + 226  57.2        52.0
OpenROAD, fixed script, sign-off powers         84.12       9.63        10.07
OpenROAD, fixed script, ``power-ir-openroad``   88.39       9.75        10.16
Router, first virus (``power_first.rst``)       77.94       12.90       12.80
Router, sign-off powers                         84.12       14.70       14.66
Router, ``power-ir``                            88.39       14.90       14.80
Hand, ideal tap feed (lower bound)              84.12       9.7
Hand, strap ladder, uniform current             84.12       12.5
Hand, strap ladder, sign-off cell powers        84.12       15.25
==============================================  ==========  ==========  ==========

This run repeats the whole sign-off run at e7a4845 (0.83%, 10.0 mV).
The limit is 19.2 mV (1.6% of 1.2 V) per rail.
On the router's network the old grid keeps 4.3 mV of it at the windowed virus power.

Fix
---

``scripts/power/ir_openroad.tcl`` no longer reads Liberty and sets both supplies itself, so OpenROAD solves only the virus powers.
Both ``ir_openroad.tcl`` and ``power_ir.tcl`` read the layout of their own build folder (two levels above the output, or ``LAYOUT_DIR``), because they read ``build/layout`` even when ``BUILD`` named another folder.
OpenROAD's pin stars cannot be changed from the script, so its figures, and the sign-off's, stay about a third low on a grid whose sideways current runs in the rails.
You should judge the new grid by ``make power-ir`` and treat the sign-off's ``ir`` figure as a lower value until its network is mended.

What was not checked
--------------------

The VSS deck was not taken apart. Its drops follow VDD within 0.5 mV in every analysis but the old OpenROAD script.
The macros' own supply grids are not in any LEF, so neither the router's stripes nor OpenROAD's stars model them, and the truth lies between.
The strap ladder covers VDD only.
The drop is static at the typical corner, with ideal taps. The chip's drop to the taps, decoupling and glitch power are not included.
