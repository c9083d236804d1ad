=================
Integration notes
=================

``dmu`` is the temporal stereo matcher of the speckle-projection 3D scanner,
hardened as one flat block in IHP SG13G2 with 13 SRAM macros and a power grid
up to TopMetal1. It takes pixel stacks from the frame-store DMA on its west
edge, returns depth results to the point-cloud unit on its east edge and is
configured over a register port on its north edge. The chip owns TopMetal2,
the supply feeds, the clocks, the resets, the mode pins and the process
monitor that sits in the block's keep-out. This guide tells you what the chip
must provide and how the hand-off views were made and checked. The port
behaviour is in the Interface, and the design in the Specification.

Grades
------

The block comes in two grades built from the same RTL. They have the same
ports on the same edges, the same clocks, port budgets, modes and procedures,
and they differ in lane count, rate, outline and the cell name of their
views. Release 1.0 is the 12-lane grade, and release 1.1 is the 16-lane
grade. Release 1.2 is the 16-lane grade with the register ``SCORE_MIN``, made
as an engineering change on release 1.1's routed layout, and release 1.3 is
release 1.2 with a field of spare cells for metal-only changes (section Spare
cells). Release 1.4 mends the register port's reset in both grades, as an
engineering change on the routed layouts of releases 1.0 and 1.3. Each
release is built
from its own commit, which the README names, and the views of a release are
those that ``make views`` builds from that commit.

=====================  =======  =========  =============  ==================================
Grade                  Release  Cell name  Rate           Views
=====================  =======  =========  =============  ==================================
12 lanes               1.0      ``dmu``    10.9 Mpixel/s  ``build/views``
16 lanes, full rate    1.1      ``dmu16``  15 Mpixel/s    ``build/dmu16/views``
16 lanes, SCORE_MIN    1.2      ``dmu16``  15 Mpixel/s    ``build/dmu16_score_min/views``
16 lanes, spare cells  1.3      ``dmu16``  15 Mpixel/s    ``build/dmu16_spares/views``
12 lanes, port reset   1.4      ``dmu``    10.9 Mpixel/s  ``build/dmu_regfix/views``
16 lanes, port reset   1.4      ``dmu16``  15 Mpixel/s    ``build/dmu16_regfix/views``
=====================  =======  =========  =============  ==================================

Release 1.2 keeps the cell name, abstract, outline, pins and taps of release
1.1, so you take its GDS, netlist, Liberty views and SPEF in place of release
1.1's without a floorplan change. Its views check shows that its LEF is
release 1.1's line for line. The views of the two releases must still not be
mixed, because the netlist, GDS and SPEF of release 1.2 hold 34 more flops and
their logic, and its scan chains are 861 and 862 flops long.

Release 1.3 keeps the function, cell name, abstract, outline, pins, taps and
scan chains of release 1.2, and every cell of release 1.2 in its place. Its
views check shows its LEF to be release 1.1's line for line. Its GDS, netlist,
SPEF and Liberty views hold the 3,492 spare and tie cells of the field, so
they replace release 1.2's as a set, and its spare list
(``dmu16_spares.csv``) belongs to it alone.

Release 1.4 keeps the cell name, abstract, outline, pins, taps, scan chains and
every placed cell of its start release, release 1.0 at 12 lanes and release 1.3
at 16 lanes, with its spare field. Its views check shows its LEF to be that
of release 1.0 or 1.1 line for line. Its GDS, netlist, SPEF and Liberty views
hold one more register and four or five more cells in the register port, so
they replace the start release's as a set. The 16-lane views keep release
1.3's spare list. Release 1.4 is the layout that the chip takes in either
grade.

The views of the two grades must not be mixed. The 16-lane die is 33.6 um
wider and 22.7 um taller, its keep-out is larger, its tap points lie up to
25.2 um from those of the 12-lane grade and its pins sit at other places along
the same edges. Every view carries the cell name of its grade in the GDS top
cell, the LEF macro, the Liberty library and cell, the netlist module and the
SPEF design. The RTL's top module is ``dmu`` in both grades, and only the
16-lane views are renamed ``dmu16``, so a view of one grade does not bind to a
cell of the other.

Outline and pins
----------------

The block is a rectangle with its origin at the south-west corner. The tables
of each grade are read from its routed layout and netlist, and the views
check of that grade holds this guide to them (section Hand-off views). The
outline, pins and taps of each grade are the same at every commit since its
release.

.. rubric:: Outline of ``dmu``, the 12-lane grade

==========  ============================
Item        Value
==========  ============================
Die         2208.00 x 1708.56 um
Keep-out    351.02 x 351.02 um at (0, 0)
Scan flops  6416 in 8 chains of 802
==========  ============================

.. rubric:: Outline of ``dmu16``, the 16-lane grade

==========  ==============================
Item        Value
==========  ==============================
Die         2241.60 x 1731.24 um
Keep-out    355.56 x 355.56 um at (0, 0)
Scan flops  6860 in 8 chains of 857 to 858
==========  ==============================

.. rubric:: Outline of ``dmu16``, the 16-lane grade in release 1.2

==========  ==============================
Item        Value
==========  ==============================
Die         2241.60 x 1731.24 um
Keep-out    355.56 x 355.56 um at (0, 0)
Scan flops  6894 in 8 chains of 861 to 862
==========  ==============================

.. rubric:: Outline of ``dmu16``, the 16-lane grade in release 1.3

==========  ==============================
Item        Value
==========  ==============================
Die         2241.60 x 1731.24 um
Keep-out    355.56 x 355.56 um at (0, 0)
Scan flops  6894 in 8 chains of 861 to 862
==========  ==============================

.. rubric:: Outline of ``dmu``, the 12-lane grade in release 1.4

==========  ============================
Item        Value
==========  ============================
Die         2208.00 x 1708.56 um
Keep-out    351.02 x 351.02 um at (0, 0)
Scan flops  6416 in 8 chains of 802
==========  ============================

.. rubric:: Outline of ``dmu16``, the 16-lane grade in release 1.4

==========  ==============================
Item        Value
==========  ==============================
Die         2241.60 x 1731.24 um
Keep-out    355.56 x 355.56 um at (0, 0)
Scan flops  6894 in 8 chains of 861 to 862
==========  ==============================

Every signal pin is a 0.2 x 0.72 um shape on the die edge, on Metal2 on the
north edge and on Metal3 on the west and east edges. The south edge has no
pins. The bits of a bus lie in the order of their index between the two
positions given, at a nearly even pitch on the routing tracks. The tables give
the centre of each shape along its edge, measured from the south-west corner.

.. rubric:: Signal pins of ``dmu``, the 12-lane grade

=====  =====================  ======  ===============================
Edge   Pins                   Layer   Centre along the edge (um)
=====  =====================  ======  ===============================
West   ``stk_valid``          Metal3  384.30
West   ``stk_ready``          Metal3  398.16
West   ``stk_camera``         Metal3  412.02
West   ``stk_reread``         Metal3  425.46
West   ``stk_data[*]`` (64)   Metal3  439.32 ([0]) to 1302.00 ([63])
North  ``clk``                Metal2  1708.80
North  ``rst_n``              Metal2  1713.60
North  ``cfg_clk``            Metal2  1718.40
North  ``cfg_rst_n``          Metal2  1722.72
North  ``reg_req``            Metal2  1727.52
North  ``reg_ack``            Metal2  1732.32
North  ``reg_write``          Metal2  1736.64
North  ``reg_addr[*]`` (8)    Metal2  1741.44 ([0]) to 1774.08 ([7])
North  ``reg_wdata[*]`` (32)  Metal2  1778.40 ([0]) to 1922.40 ([31])
North  ``reg_rdata[*]`` (32)  Metal2  1926.72 ([0]) to 2070.72 ([31])
North  ``scan_mode``          Metal2  2075.04
North  ``scan_en``            Metal2  2079.84
North  ``scan_in[*]`` (8)     Metal2  2084.64 ([0]) to 2116.80 ([7])
North  ``scan_out[*]`` (8)    Metal2  2121.60 ([0]) to 2154.24 ([7])
North  ``bist_mode``          Metal2  2158.56
North  ``bist_done``          Metal2  2163.36
North  ``bist_fail``          Metal2  2168.16
East   ``dep_valid``          Metal3  859.74
East   ``dep_ready``          Metal3  863.52
East   ``dep_data[*]`` (32)   Metal3  867.30 ([0]) to 987.84 ([31])
=====  =====================  ======  ===============================

.. rubric:: Signal pins of ``dmu16``, the 16-lane grade

=====  =====================  ======  ===============================
Edge   Pins                   Layer   Centre along the edge (um)
=====  =====================  ======  ===============================
West   ``stk_valid``          Metal3  389.34
West   ``stk_ready``          Metal3  403.20
West   ``stk_camera``         Metal3  417.06
West   ``stk_reread``         Metal3  431.34
West   ``stk_data[*]`` (64)   Metal3  445.20 ([0]) to 1324.68 ([63])
North  ``clk``                Metal2  1709.28
North  ``rst_n``              Metal2  1714.08
North  ``cfg_clk``            Metal2  1719.36
North  ``cfg_rst_n``          Metal2  1724.16
North  ``reg_req``            Metal2  1728.96
North  ``reg_ack``            Metal2  1734.24
North  ``reg_write``          Metal2  1739.04
North  ``reg_addr[*]`` (8)    Metal2  1743.84 ([0]) to 1778.88 ([7])
North  ``reg_wdata[*]`` (32)  Metal2  1783.68 ([0]) to 1937.76 ([31])
North  ``reg_rdata[*]`` (32)  Metal2  1943.04 ([0]) to 2097.12 ([31])
North  ``scan_mode``          Metal2  2101.92
North  ``scan_en``            Metal2  2106.72
North  ``scan_in[*]`` (8)     Metal2  2112.00 ([0]) to 2146.56 ([7])
North  ``scan_out[*]`` (8)    Metal2  2151.36 ([0]) to 2186.40 ([7])
North  ``bist_mode``          Metal2  2191.20
North  ``bist_done``          Metal2  2196.48
North  ``bist_fail``          Metal2  2201.28
East   ``dep_valid``          Metal3  871.08
East   ``dep_ready``          Metal3  874.86
East   ``dep_data[*]`` (32)   Metal3  878.64 ([0]) to 999.18 ([31])
=====  =====================  ======  ===============================

.. rubric:: Signal pins of ``dmu16``, the 16-lane grade in release 1.2

=====  =====================  ======  ===============================
Edge   Pins                   Layer   Centre along the edge (um)
=====  =====================  ======  ===============================
West   ``stk_valid``          Metal3  389.34
West   ``stk_ready``          Metal3  403.20
West   ``stk_camera``         Metal3  417.06
West   ``stk_reread``         Metal3  431.34
West   ``stk_data[*]`` (64)   Metal3  445.20 ([0]) to 1324.68 ([63])
North  ``clk``                Metal2  1709.28
North  ``rst_n``              Metal2  1714.08
North  ``cfg_clk``            Metal2  1719.36
North  ``cfg_rst_n``          Metal2  1724.16
North  ``reg_req``            Metal2  1728.96
North  ``reg_ack``            Metal2  1734.24
North  ``reg_write``          Metal2  1739.04
North  ``reg_addr[*]`` (8)    Metal2  1743.84 ([0]) to 1778.88 ([7])
North  ``reg_wdata[*]`` (32)  Metal2  1783.68 ([0]) to 1937.76 ([31])
North  ``reg_rdata[*]`` (32)  Metal2  1943.04 ([0]) to 2097.12 ([31])
North  ``scan_mode``          Metal2  2101.92
North  ``scan_en``            Metal2  2106.72
North  ``scan_in[*]`` (8)     Metal2  2112.00 ([0]) to 2146.56 ([7])
North  ``scan_out[*]`` (8)    Metal2  2151.36 ([0]) to 2186.40 ([7])
North  ``bist_mode``          Metal2  2191.20
North  ``bist_done``          Metal2  2196.48
North  ``bist_fail``          Metal2  2201.28
East   ``dep_valid``          Metal3  871.08
East   ``dep_ready``          Metal3  874.86
East   ``dep_data[*]`` (32)   Metal3  878.64 ([0]) to 999.18 ([31])
=====  =====================  ======  ===============================

.. rubric:: Signal pins of ``dmu16``, the 16-lane grade in release 1.3

=====  =====================  ======  ===============================
Edge   Pins                   Layer   Centre along the edge (um)
=====  =====================  ======  ===============================
West   ``stk_valid``          Metal3  389.34
West   ``stk_ready``          Metal3  403.20
West   ``stk_camera``         Metal3  417.06
West   ``stk_reread``         Metal3  431.34
West   ``stk_data[*]`` (64)   Metal3  445.20 ([0]) to 1324.68 ([63])
North  ``clk``                Metal2  1709.28
North  ``rst_n``              Metal2  1714.08
North  ``cfg_clk``            Metal2  1719.36
North  ``cfg_rst_n``          Metal2  1724.16
North  ``reg_req``            Metal2  1728.96
North  ``reg_ack``            Metal2  1734.24
North  ``reg_write``          Metal2  1739.04
North  ``reg_addr[*]`` (8)    Metal2  1743.84 ([0]) to 1778.88 ([7])
North  ``reg_wdata[*]`` (32)  Metal2  1783.68 ([0]) to 1937.76 ([31])
North  ``reg_rdata[*]`` (32)  Metal2  1943.04 ([0]) to 2097.12 ([31])
North  ``scan_mode``          Metal2  2101.92
North  ``scan_en``            Metal2  2106.72
North  ``scan_in[*]`` (8)     Metal2  2112.00 ([0]) to 2146.56 ([7])
North  ``scan_out[*]`` (8)    Metal2  2151.36 ([0]) to 2186.40 ([7])
North  ``bist_mode``          Metal2  2191.20
North  ``bist_done``          Metal2  2196.48
North  ``bist_fail``          Metal2  2201.28
East   ``dep_valid``          Metal3  871.08
East   ``dep_ready``          Metal3  874.86
East   ``dep_data[*]`` (32)   Metal3  878.64 ([0]) to 999.18 ([31])
=====  =====================  ======  ===============================

.. rubric:: Signal pins of ``dmu``, the 12-lane grade in release 1.4

=====  =====================  ======  ===============================
Edge   Pins                   Layer   Centre along the edge (um)
=====  =====================  ======  ===============================
West   ``stk_valid``          Metal3  384.30
West   ``stk_ready``          Metal3  398.16
West   ``stk_camera``         Metal3  412.02
West   ``stk_reread``         Metal3  425.46
West   ``stk_data[*]`` (64)   Metal3  439.32 ([0]) to 1302.00 ([63])
North  ``clk``                Metal2  1708.80
North  ``rst_n``              Metal2  1713.60
North  ``cfg_clk``            Metal2  1718.40
North  ``cfg_rst_n``          Metal2  1722.72
North  ``reg_req``            Metal2  1727.52
North  ``reg_ack``            Metal2  1732.32
North  ``reg_write``          Metal2  1736.64
North  ``reg_addr[*]`` (8)    Metal2  1741.44 ([0]) to 1774.08 ([7])
North  ``reg_wdata[*]`` (32)  Metal2  1778.40 ([0]) to 1922.40 ([31])
North  ``reg_rdata[*]`` (32)  Metal2  1926.72 ([0]) to 2070.72 ([31])
North  ``scan_mode``          Metal2  2075.04
North  ``scan_en``            Metal2  2079.84
North  ``scan_in[*]`` (8)     Metal2  2084.64 ([0]) to 2116.80 ([7])
North  ``scan_out[*]`` (8)    Metal2  2121.60 ([0]) to 2154.24 ([7])
North  ``bist_mode``          Metal2  2158.56
North  ``bist_done``          Metal2  2163.36
North  ``bist_fail``          Metal2  2168.16
East   ``dep_valid``          Metal3  859.74
East   ``dep_ready``          Metal3  863.52
East   ``dep_data[*]`` (32)   Metal3  867.30 ([0]) to 987.84 ([31])
=====  =====================  ======  ===============================

.. rubric:: Signal pins of ``dmu16``, the 16-lane grade in release 1.4

=====  =====================  ======  ===============================
Edge   Pins                   Layer   Centre along the edge (um)
=====  =====================  ======  ===============================
West   ``stk_valid``          Metal3  389.34
West   ``stk_ready``          Metal3  403.20
West   ``stk_camera``         Metal3  417.06
West   ``stk_reread``         Metal3  431.34
West   ``stk_data[*]`` (64)   Metal3  445.20 ([0]) to 1324.68 ([63])
North  ``clk``                Metal2  1709.28
North  ``rst_n``              Metal2  1714.08
North  ``cfg_clk``            Metal2  1719.36
North  ``cfg_rst_n``          Metal2  1724.16
North  ``reg_req``            Metal2  1728.96
North  ``reg_ack``            Metal2  1734.24
North  ``reg_write``          Metal2  1739.04
North  ``reg_addr[*]`` (8)    Metal2  1743.84 ([0]) to 1778.88 ([7])
North  ``reg_wdata[*]`` (32)  Metal2  1783.68 ([0]) to 1937.76 ([31])
North  ``reg_rdata[*]`` (32)  Metal2  1943.04 ([0]) to 2097.12 ([31])
North  ``scan_mode``          Metal2  2101.92
North  ``scan_en``            Metal2  2106.72
North  ``scan_in[*]`` (8)     Metal2  2112.00 ([0]) to 2146.56 ([7])
North  ``scan_out[*]`` (8)    Metal2  2151.36 ([0]) to 2186.40 ([7])
North  ``bist_mode``          Metal2  2191.20
North  ``bist_done``          Metal2  2196.48
North  ``bist_fail``          Metal2  2201.28
East   ``dep_valid``          Metal3  871.08
East   ``dep_ready``          Metal3  874.86
East   ``dep_data[*]`` (32)   Metal3  878.64 ([0]) to 999.18 ([31])
=====  =====================  ======  ===============================

The LEF pins carry the antenna gate and diffusion areas of the block's side
of each net, so that the chip's router can repair the nets that it adds.
Check the merged chip GDS with the kit's antenna deck all the same, because
the LEF cannot describe the block's own wiring.

Keep-out
--------

The square at the south-west corner is kept free for the chip's process
monitor. The block has no cell, macro, pin, wire or power strap in it on any
layer, and the LEF has no obstruction in it. You can place the monitor there
and reach it from the west or south edge or from TopMetal2.

Fill and density
----------------

The block carries no fill. Its rows hold filler cells, and nothing else is
drawn to raise the density of any layer, so the block alone does not meet
the kit's density rules. On the release 1.1 layout the kit's density deck
reads Activ at 27.3% (35% to 55%), GatPoly at 16.0% (at least 15%),
Metal1 at 25.7%, Metal2 at 16.2%, Metal3 at 19.5%, Metal4 at 19.3% and
Metal5 at 26.5% (each 35% to 60%), TopMetal1 at 26.9% and TopMetal2 at 0%
(each 25% to 70%), and the 800 um windows over the keep-out and along the
east edge fall below 25% on Metal1 to Metal5 (Density rules on the release
layouts, under runs/). No layer is above its maximum. The 12-lane grade
reads within 0.5% of these figures on every layer. Release 1.3 reads Activ at 27.5%, GatPoly at 15.9%, Metal1 at
26.0%, Metal2 at 16.3%, Metal3 at 19.6%, Metal4 at 19.3%, Metal5 at 26.5%,
TopMetal1 at 26.9% and TopMetal2 at 0%, and the same 13 minimum rules fail.
Release 1.4 at 16 lanes, the layout that the chip takes, reads the same
figures as release 1.3.

The chip's fill step must therefore fill Activ, GatPoly and Metal1 to
TopMetal2 over the block as over the rest of the die, with the kit's spacing
to the block's shapes, and treat the keep-out as the process monitor needs.
The kit's fill script fills inside the chip's seal ring, so on the merged
chip it reaches the block's empty area as it does the rest of the die (this
was not run here); on the block alone it added nothing. Its no-fill layers keep it out of an area where fill is not
wanted. Run the kit's DRC with its density rules on the merged and filled
chip GDS.

Power
-----

The supply nets are ``VDD`` and ``VSS`` at 1.2 V. Metal1 rails carry the
rows, Metal5 straps run east to west over the logic and the macros, and
TopMetal1 straps run north to south over the whole die outside the keep-out.
The block draws nothing on TopMetal2, which belongs to the chip.

The chip feeds each rail at five tap points, three on the north edge at the
quarter points of the die width W and two on the south edge at its thirds.
The grid centres a pair of TopMetal1 straps on each tap point, ``VDD`` to the
west and ``VSS`` to the east, each 8 um wide and 2 um apart. You must bring a
TopMetal2 feed of each rail over its strap at all ten points and drop TopVia2
arrays onto the strap there. The tables give each tap point and, for each
rail, the point on its strap 2 um inside the die edge, which is where the
sign-off drop analysis feeds the grid. The tap points follow the die width,
so they differ between the grades.

.. rubric:: Supply taps of ``dmu``, the 12-lane grade

=====  ====  ==========  ================  ================
Edge   Tap   Tap x (um)  VDD strap (x, y)  VSS strap (x, y)
=====  ====  ==========  ================  ================
North  W/4   552.00      547.00, 1706.56   557.00, 1706.56
North  W/2   1104.00     1099.00, 1706.56  1109.00, 1706.56
North  3W/4  1656.00     1651.00, 1706.56  1661.00, 1706.56
South  W/3   736.00      731.00, 2.00      741.00, 2.00
South  2W/3  1472.00     1467.00, 2.00     1477.00, 2.00
=====  ====  ==========  ================  ================

.. rubric:: Supply taps of ``dmu16``, the 16-lane grade

=====  ====  ==========  ================  ================
Edge   Tap   Tap x (um)  VDD strap (x, y)  VSS strap (x, y)
=====  ====  ==========  ================  ================
North  W/4   560.40      555.40, 1729.24   565.40, 1729.24
North  W/2   1120.80     1115.80, 1729.24  1125.80, 1729.24
North  3W/4  1681.20     1676.20, 1729.24  1686.20, 1729.24
South  W/3   747.20      742.20, 2.00      752.20, 2.00
South  2W/3  1494.40     1489.40, 2.00     1499.40, 2.00
=====  ====  ==========  ================  ================

.. rubric:: Supply taps of ``dmu16``, the 16-lane grade in release 1.2

=====  ====  ==========  ================  ================
Edge   Tap   Tap x (um)  VDD strap (x, y)  VSS strap (x, y)
=====  ====  ==========  ================  ================
North  W/4   560.40      555.40, 1729.24   565.40, 1729.24
North  W/2   1120.80     1115.80, 1729.24  1125.80, 1729.24
North  3W/4  1681.20     1676.20, 1729.24  1686.20, 1729.24
South  W/3   747.20      742.20, 2.00      752.20, 2.00
South  2W/3  1494.40     1489.40, 2.00     1499.40, 2.00
=====  ====  ==========  ================  ================

.. rubric:: Supply taps of ``dmu16``, the 16-lane grade in release 1.3

=====  ====  ==========  ================  ================
Edge   Tap   Tap x (um)  VDD strap (x, y)  VSS strap (x, y)
=====  ====  ==========  ================  ================
North  W/4   560.40      555.40, 1729.24   565.40, 1729.24
North  W/2   1120.80     1115.80, 1729.24  1125.80, 1729.24
North  3W/4  1681.20     1676.20, 1729.24  1686.20, 1729.24
South  W/3   747.20      742.20, 2.00      752.20, 2.00
South  2W/3  1494.40     1489.40, 2.00     1499.40, 2.00
=====  ====  ==========  ================  ================

.. rubric:: Supply taps of ``dmu``, the 12-lane grade in release 1.4

=====  ====  ==========  ================  ================
Edge   Tap   Tap x (um)  VDD strap (x, y)  VSS strap (x, y)
=====  ====  ==========  ================  ================
North  W/4   552.00      547.00, 1706.56   557.00, 1706.56
North  W/2   1104.00     1099.00, 1706.56  1109.00, 1706.56
North  3W/4  1656.00     1651.00, 1706.56  1661.00, 1706.56
South  W/3   736.00      731.00, 2.00      741.00, 2.00
South  2W/3  1472.00     1467.00, 2.00     1477.00, 2.00
=====  ====  ==========  ================  ================

.. rubric:: Supply taps of ``dmu16``, the 16-lane grade in release 1.4

=====  ====  ==========  ================  ================
Edge   Tap   Tap x (um)  VDD strap (x, y)  VSS strap (x, y)
=====  ====  ==========  ================  ================
North  W/4   560.40      555.40, 1729.24   565.40, 1729.24
North  W/2   1120.80     1115.80, 1729.24  1125.80, 1729.24
North  3W/4  1681.20     1676.20, 1729.24  1686.20, 1729.24
South  W/3   747.20      742.20, 2.00      752.20, 2.00
South  2W/3  1494.40     1489.40, 2.00     1499.40, 2.00
=====  ====  ==========  ================  ================

The block's share of the static drop is at most 1.6% per rail (19.2 mV) at
the power-virus power, which is 2% at 1.25 times that power, because static
drop is linear in current. The measured drop and the virus power are in the
README, section Targets and measured results. A rail carries the virus power
divided by 1.2 V, and each tap about a fifth of that. The 16-lane grade is
expected to draw more than the 12-lane grade (Specification, section IR
budget). The chip's own drop from its supply down to the tap points adds to
the block's share, so the chip's budget for its grid and bumps must leave the
block its 1.6%.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Clock
     - Frequency
     - Source
   * - ``clk``
     - 120 MHz (8.333 ns)
     - The frame-store DDR2 clock divided by two. The stack and depth ports
       have no crossing, so the frame-store DMA and the point-cloud unit must
       run on ``clk`` or on a clock in fixed phase with it at the block
       boundary.
   * - ``cfg_clk``
     - 30 MHz or slower (33.333 ns)
     - The register host, asynchronous to ``clk``. The register port crosses
       to ``clk`` through two-stage synchronizers inside the block.
   * - ``clk`` in scan
     - 25 MHz (40 ns)
     - The tester, through the ``clk`` pin, in shift and in capture.
       ``cfg_clk`` is not used in the scan modes.

The block's constraints allow 0.25 ns of setup and 0.05 ns of hold
uncertainty on every clock and derate cell and wire delays by 5% either way.
The clock trees inside the block are built, and their latency from the clock
pins is carried in the Liberty views.

Port budgets
------------

Each budget is the part of the clock period that the chip may use outside the
block, on the way in and on the way out. It is counted from the mean clock
arrival at the block's registers, which is the clock pin plus the latency in
the Liberty views. Balance the chip's clock tree so that the block's
registers and the chip's registers see the same arrival, and the budgets hold
as given. The block's constraints assume inputs driven by ``sg13g2_buf_4``
and outputs loaded with 25 fF. Every port of the stack, depth and register
interfaces has a register at the pin.

.. list-table::
   :header-rows: 1
   :widths: 28 26 23 23

   * - Ports
     - Interface
     - Functional and BIST
     - Shift and capture
   * - ``stk_*``
     - Stack in, west
     - 3.7 ns on ``clk``
     - 3.7 ns on ``clk``
   * - ``dep_*``
     - Depth out, east
     - 3.3 ns on ``clk``
     - 3.3 ns on ``clk``
   * - ``reg_*``
     - Register port, north
     - 15 ns on ``cfg_clk``
     - 15 ns on ``clk``
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - Scan, north
     - held by the mode (see below)
     - 16 ns on ``clk``
   * - ``scan_mode``, ``bist_mode``
     - Mode pins, north
     - static
     - static
   * - ``bist_done``, ``bist_fail``
     - BIST status, north
     - static levels, bounded to 8.333 ns inside the block
     - 0, as ``bist_mode`` is 0
   * - ``rst_n``, ``cfg_rst_n``
     - Resets, north
     - asynchronous, bounded to 8.333 ns inside the block
     - driven by the tester, bounded to 8.333 ns inside the block

In the functional and BIST modes the constraints hold ``scan_mode``,
``scan_en`` and ``scan_in`` at 0 by case analysis, so the chip must hold them
low there. ``scan_out`` is 0 outside the scan modes.

Resets
------

Both resets are active low, assert asynchronously and are released through
two-stage synchronizers inside the block. The clock of each reset's domain
must run for at least two edges after the release before the reset has ended
inside. An access in the first cycle after the release works.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - What it does alone
   * - ``rst_n``
     - Resets the ``clk`` domain: registers, the stream, counters and the BIST
       state. Beats and results in flight are lost, ``stk_ready`` and
       ``dep_valid`` are 0, and ``reg_ack`` stays 0. A register request that
       is pending is repeated after release with the values after reset.
   * - ``cfg_rst_n``
     - Resets the ``cfg_clk`` front end of the register port, so ``reg_ack``
       and ``reg_rdata`` are 0. The matcher runs on and the registers keep
       their values. A write in flight is applied whole or not at all. Lower
       ``reg_req`` while ``cfg_rst_n`` is asserted. Hold ``cfg_rst_n`` low for
       at least two ``cfg_clk`` cycles.

The Interface, section Resets, gives the full behaviour. At power-up, hold
both resets low with both clocks running and the mode pins at their
functional values, then release them in any order.

Modes
-----

The mode is set by three pins. ``scan_mode`` and ``bist_mode`` are static,
and ``scan_en`` selects shift or capture within scan.

============  =============  =============  ============================
Mode          ``scan_mode``  ``bist_mode``  ``scan_en``
============  =============  =============  ============================
Functional    0              0              0
Memory BIST   0              1              0
Scan shift    1              0              1
Scan capture  1              0              0 at the capture edge
============  =============  =============  ============================

Set the mode pins in this order:

1. Assert ``rst_n``.
2. Set ``scan_mode`` and ``bist_mode`` to the new mode, with ``scan_en`` at 0.
3. Release ``rst_n`` with the clocks running.

Never change ``bist_mode`` or ``scan_mode`` while ``rst_n`` is released. In
the scan modes the synchronizers are bypassed and both resets act straight
from the pins, so the tester controls them. In release 1.4 a ``cfg_rst_n`` in
the scan modes reaches the register handshake only if it holds a rising
``clk`` edge.

Scan
----

The block has eight scan chains, from ``scan_in[i]`` to ``scan_out[i]``,
stitched by place in the layout flow. Their lengths are in the outline table
of each grade above, and the chain order comes with the final netlist. All scan flops run on
``clk`` in the scan modes, including the ``cfg_clk`` registers, so no lockup
latch is needed between chains. Shift at 25 MHz with ``scan_en`` at 1, and
capture with one ``clk`` edge at ``scan_en`` 0, which is timed as a 16 ns
input. The macros are bypassed by registers in their wrappers, so scan tests
the logic around them and the BIST tests the macros. Keep ``bist_mode`` at 0
in scan.

Memory BIST
-----------

The BIST runs March C- at core clock on all 13 macros at once.

1. Hold ``rst_n`` low, set ``bist_mode`` to 1 and keep ``scan_mode`` and
   ``scan_en`` at 0.
2. Release ``rst_n`` with ``clk`` at 120 MHz.
3. Wait for ``bist_done``, which rises at the 10,249th ``clk`` edge after the
   release, 85 us later (Specification, section BIST time).
4. Read ``bist_fail``. For the first failing macro and address, read
   ``BIST_STATUS`` over the register port, which works in BIST mode.
5. To leave BIST mode, assert ``rst_n``, set ``bist_mode`` to 0 and release
   ``rst_n``.

During BIST ``stk_ready`` and ``dep_valid`` stay 0, so the DMA and the
point-cloud unit may stay connected.

Spare cells
-----------

Release 1.3 carries a field of unused cells, so that a fault found after the
masks are made can be mended in the metal and via layers alone. Releases 1.0,
1.1 and 1.2 have no spare cells. The field was added to release 1.2's routed
layout with every cell, wire of a functional net, pin and supply strap of
release 1.2 kept (``flow/spares.tcl``): the spares took the place of fillers.

The field has 160 clusters of 3,492 cells: 2,659 spare cells (171 of them
antenna diodes) and 833 tie cells. There are two kinds of cluster. The 149
small clusters each hold 21 cells. The 11 large clusters, those nearest the
registers of the register file, the register port, the refinement's result
stage and the depth output, which are the units most likely to change, hold
33 cells each, with four flops and buffers for their reset and scan enable.

.. rubric:: Spare cells per cluster

==========================  ====================  =====  =====  =====
Cell name ends in           Master                Small  Large  Total
==========================  ====================  =====  =====  =====
``inv0``                    ``sg13g2_inv_1``      1      1      160
``inv1``                    ``sg13g2_inv_2``      1      1      160
``buf0``                    ``sg13g2_buf_1``      1      1      160
``nand0`` to ``nand2``      ``sg13g2_nand2_1``    2      3      331
``nor0``, ``nor1``          ``sg13g2_nor2_1``     2      2      320
``aoi0``                    ``sg13g2_a21oi_1``    1      1      160
``aoi1``, ``aoi2``          ``sg13g2_a22oi_1``    1      2      171
``oai0``, ``oai1``          ``sg13g2_o21ai_1``    1      2      171
``mux0``                    ``sg13g2_mux2_1``     1      1      160
``xor0``                    ``sg13g2_xor2_1``     1      1      160
``bigbuf0``                 ``sg13g2_buf_4``      1      1      160
``clkbuf0``                 ``sg13g2_buf_2``      1      1      160
``rstbuf0``                 ``sg13g2_buf_2``      0      1      11
``sebuf0``                  ``sg13g2_buf_2``      0      1      11
``flop0`` to ``flop3``      ``sg13g2_sdfrbpq_1``  1      4      193
``diode0``, ``diode1``      ``sg13g2_antennanp``  1      2      171
``tie0`` to ``tie7``        ``sg13g2_tielo``      5      8      833
All cells                                         21     33     3,492
==========================  ====================  =====  =====  =====

The mix follows the gates that the units most likely to change use, counted
by ``scripts/spare_mix.py`` on release 1.2's routed netlist: the register file
(383 gates, 113 flops), the register port (300 gates, 116 flops), the
refinement's result stage (764 gates and 195 flops, the registers of its
selection, offset, result word and pixels in flight and the cones of their
data inputs) and the depth output (274 gates, 102 flops), together 1,721 gates
and 526 flops, leaving out clock tree cells, ties, diodes and repair buffers.
And-or-invert gates are the commonest class there (33.6% of the gates, most
of them ``sg13g2_a22oi_1``), then inverters (17.1%), NAND (15.0%), NOR
(12.6%), or-and-invert (9.5%) and XOR (6.5%). Every cluster holds a gate of
each class that the units use for 5% or more of their gates, and two of each
of the two commonest. The units have 3.27 gates a flop, and a large cluster
has 3.75 (15 gates to four flops). The 4x buffer drives a long new net, and
the clock buffer is the master that drives most buffered clock leaves
(``sg13g2_buf_2``), so that a new flop can take a leaf of its own.

The clusters stand on a grid of 150 um from the core's south-west corner
(82 clusters). A grid point on a macro, its halo or the keep-out moves to the
nearest free place (32 clusters). Every free band narrower than the pitch,
between two halos or between a halo and the core's edge, has a cluster every
150 um along its middle: 33 clusters in 8 macro channels and 12 in the 9
corridors. The ninth channel, south of the west macros between the keep-out
and the south corridor, has the grid row at y = 190.6 um along its middle,
with six clusters. One large cluster stands at the centre of the depth output's
registers. A grid point that a cluster of a channel or corridor already
serves gets none. Each cluster's cells lie in the free sites nearest its
point. In 52 clusters every cell lies within 15 um of it and in 92 more
within 40 um; 16 clusters have a cell farther away, and the farthest cell, ``spare_c103_flop2`` of the large cluster in the
corridor east of the candidate macros, lies 219.5 um from its point. The
clusters are numbered from ``c000`` row by row from the south-west, and the
spare list of the views gives each cell's master, place and cluster.

Every cell of the field is named ``spare_<cluster>_<kind><n>``, for example
``spare_c017_nand0``. Every input of a spare, the flops' clock, reset, scan
input and scan enable included, is tied low through a ``sg13g2_tielo`` of its
own cluster, at most eight inputs to a tie, on nets named
``spare_<cluster>_lo<n>``. No spare input is tied to a rail. Spare outputs and
the diodes' pins are left open. The spare flops are on no scan chain, and
the chain lengths in the tables above leave them out. Every spare and tie cell
is marked ``dont_touch``. A change must clear the mark on each cell that it
uses, take the inputs that it needs off their tie nets, and may remove a tie
cell whose loads it has all taken.

The field's own check measures the reach of the field on release 1.3, as the
Manhattan distance from the centre of every standard cell of a unit to the
nearest spare gate and the nearest spare flop. Every unit lies within
139.3 um of a spare gate and 161.2 um of a spare flop (the largest are in the
window and in the lanes), against the plan's about 150 um and 300 um; the
channel logic lies within 111.7 um and 134.5 um, and the depth output within
113.2 um and 118.1 um. In every unit 95% of the cells lie within 114.5 um of
a spare gate and 129.4 um of a spare flop (the largest 95th percentiles, of
the window and the lanes), and in the channel logic and the depth output
within 71.7 and 93.2 um and within 93.6 and 94.8 um.

A change that reuses spares must keep the library's fanout limit of 8, and
the clock leaves, resets and scan enables of release 1.2 have little room
left: the trial of the procedure found the parent net of the nearest buffered
clock leaf at seven loads. A new flop therefore takes its clock from its
cluster's clock buffer on a parent net with room, and its reset and scan
enable through a large cluster's buffers, as that trial did (Design review,
findings S1 to S5 of the spare-cell field, and the record of the field under
runs/).

Hand-off views
--------------

``make views`` writes the views of the 12-lane grade from its routed layout
into ``build/views/``, and ``make LANES=16 views`` writes those of the 16-lane
grade into ``build/dmu16/views/``. ``make LANES=16 CHANGE=score_min views``
and ``make LANES=16 CHANGE=spares views`` write the views of releases 1.2 and
1.3 into ``build/dmu16_score_min/views/`` and ``build/dmu16_spares/views/``,
under the cell name ``dmu16``, and ``make CHANGE=regfix views`` and ``make
LANES=16 CHANGE=regfix views`` those of release 1.4 into
``build/dmu_regfix/views/`` and ``build/dmu16_regfix/views/``, under the cell
name of their grade. Each then checks its views against its own layout, and
the views of a change also check that their abstract is that of release 1.0
or 1.1 line for line. The views of release 1.3 and of release 1.4 at 16
lanes add the spare list
``dmu16_spares.csv``, one row a spare or tie cell with its name, master, place
(lower-left corner in um, and orientation), cluster and kind. It is generated
from the routed DEF by ``flow/views_spares.py``, says so in its first line,
and must not be edited. A failed check stops the target with ``views: N failed``, and the
results stand in ``check.txt`` in the views folder.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - View
     - ``dmu``, 12 lanes, in ``build/views``
     - ``dmu16``, 16 lanes, in ``build/dmu16/views``
   * - Layout
     - ``dmu.gds``
     - ``dmu16.gds``
   * - Abstract
     - ``dmu.lef``
     - ``dmu16.lef``
   * - Timing models
     - ``dmu_slow.lib``, ``dmu_typ.lib``, ``dmu_fast.lib``
     - ``dmu16_slow.lib``, ``dmu16_typ.lib``, ``dmu16_fast.lib``
   * - Netlist
     - ``dmu.v``
     - ``dmu16.v``
   * - Parasitics
     - ``dmu.spef``
     - ``dmu16.spef``
   * - Constraints
     - ``sdc/dmu_{func,bist,shift,capture}.sdc``, ``sdc/dmu_common.sdc``
     - the same files in ``sdc/``

The constraints name no cell, so both grades hand off the block's own
constraint files under their own names. The layout of both grades has the top
cell ``dmu``. The 16-lane GDS, netlist and parasitics are renamed to ``dmu16``
as they are copied, and its abstract and timing models are written under that
name.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - View
     - Made by
     - Checked for
   * - Layout
     - The layout flow's KLayout merge of the routed DEF with the kit's cell
       and macro layouts.
     - One top cell with the grade's cell name and the die as outline, a
       layout for every master and macro of the DEF, a label on every pin
       shape, no shape in the keep-out and none on TopMetal2.
   * - Abstract
     - The router's abstract writer, with its obstructions replaced by two
       rectangles a layer, Metal1 to TopMetal1, that cover the die around
       the keep-out.
     - One macro with the grade's cell name, size, pin count, each pin's
       layer, shape and direction against the DEF, the edge of each
       interface, supply pins on TopMetal1 only, obstructions that cover the
       die outside the keep-out, none in it and none on TopMetal2.
   * - Timing models
     - The router's timing model writer on the routed layout and its SPEF,
       one corner a session, in the functional mode, from the constraints
       without their ``set_driving_cell`` line.
     - Library and cell named after the grade, the corner's voltage and
       temperature, pins and directions as in the LEF, both clocks, the
       input checks and clock-to-output arcs, and clock-to-output delays that
       fall from slow to fast.
   * - Netlist
     - The routed netlist with the scan chains.
     - One module with the grade's cell name, ports as in the LEF, and every
       mode and corner timed from it with the SPEF and the SDC (below).
   * - Parasitics
     - One nominal extraction of the routed layout.
     - Design named after the grade, ports as in the LEF, and every net with
       a load annotated.
   * - Spare list (release 1.3, release 1.4 at 16 lanes)
     - ``flow/views_spares.py`` from the spare cells of the routed DEF,
       after comparing them with the field's own list of what it placed.
     - Marked as generated, with its header row, and the same cells,
       masters, places and clusters as the DEF, none missing and none
       added.
   * - Constraints
     - The block's own constraints. Each mode file sources
       ``dmu_common.sdc`` from its own folder.
     - Each mode read on the netlist and SPEF at the slow and fast corners
       (functional also at typical), with the expected clocks, setup and hold
       met, and the functional slack equal to the routed layout's within
       1 ps at all three corners.

The same target also writes ``tables.rst`` into the views folder, with the
outline, pin and tap tables of the routed layout under headings that name the
grade. The check compares the die, the keep-out and the tap points in them
with the layout and checks that this guide carries the three tables
unchanged. ``make views-faults`` (with ``LANES=16`` for the 16-lane grade)
shows the check failing on an abstract with a pin moved 5 um off the west
edge, on one with a Metal3 obstruction in the keep-out, on one that carries
the other grade's cell name and on a missing drop map. For a change it also
shows the abstract comparison failing on the copy with the moved pin, and
with a spare field the spare list check failing on a list without
``spare_c080_flop0``.

To time the block from its views, set ``::clock_tree_built`` to 1 before you
read a mode's SDC, because the constraints propagate the clocks only then.
``dmu_common.sdc`` sources the sign-off command's helper
(``/opt/signoff/sdc.tcl``) for the mean clock arrival, so the SDC needs that
helper installed.

Limits of the views
-------------------

* The Liberty views describe the functional mode only. ``scan_mode``,
  ``scan_en``, ``scan_in``, ``bist_mode`` and ``scan_out`` have no arcs in
  them, because the functional constraints hold the mode pins by case
  analysis. Time the scan and BIST modes at the chip from the netlist, the
  SPEF and the mode's SDC.
* The model writer leaves out exceptions that end on a pin or a clock. In
  this block those are the 8.333 ns bound on ``bist_done`` and ``bist_fail``
  and the bounds on the crossings between ``clk`` and ``cfg_clk``. The check
  writes each model again without these exceptions and finds it unchanged,
  so no arc is affected. The views still do not say that the two BIST status
  outputs are static, so you must declare that at the chip, for example
  ``set_false_path -through [get_pins u_dmu/bist_done]`` and the same for
  ``bist_fail``.
* The resets appear in the models as setup (recovery) checks against
  ``clk`` and ``cfg_clk`` with no hold check, which is tighter than the
  block needs, since both are released through synchronizers.
* The three corners share one nominal extraction, because the layout flow's
  extraction rules give one nominal set.
