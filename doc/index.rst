===========
bellows-dmu
===========

``dmu`` is the temporal stereo matcher of a speckle-projection 3D scanner ASIC.
It takes the temporal stacks of eight samples per pixel from two rectified
cameras and returns one disparity per left pixel over 128 disparities, with a
fraction in sixteenths and a correlation score. It is built in two grades
from the same RTL. At 120 MHz the 12-lane grade, release 1.0, returns one
result about every 11 cycles, about 10.9 Mpixel/s, and the 16-lane grade,
release 1.1, one every 8 cycles, 15 Mpixel/s. Each is hardened flat
in IHP SG13G2 with 13 SRAM macros and about 33,000 or 37,000 cells, buffers
and ties aside. Release 1.2 adds the minimum score ``SCORE_MIN`` to the
16-lane grade as an engineering change on release 1.1's routed layout, and
release 1.3 adds a field of spare cells to release 1.2's routed layout, so
that later fixes can be made in the metal layers alone. Release 1.4 mends the
register port's reset in both grades, on the routed layouts of releases 1.0
and 1.3.

The README gives the status of the sign-off and the table of targets against
measured results, with the run and commit of every figure. The release notes
list what releases 1.0 to 1.4 deliver.

Documents
---------

Specification
   The design as built and its two grades: row schedule, function, units,
   memories, clocks, resets, modes, floorplan, power grid, test, and the main
   sizes and margins derived for both lane counts.

Interface
   Everything seen at the ports and registers, with the outcome wherever two
   requests meet. Verify the block from this document.

Integration notes
   What the chip must provide and what the block hands over in each grade:
   pins, clocks, reset sequence, BIST and scan procedures, power taps, the
   keep-out, the spare cells of release 1.3 and the hand-off views.

Verification plan
   The reference model, the twelve testbench runs and the tests of release
   1.2, the register port reset test of release 1.4, assertions, coverage,
   gate-level runs, their status and what is not covered.

Design review
   The faults found in the plan, in the port behaviour, at the first
   synthesis, in the full-rate grade, in the score threshold change and in
   the spare-cell field, each with its failing case, fix and covering test.
   Finding S5 of the second plan review covers the register port's reset
   change of release 1.4.

Release notes
   What releases 1.0 to 1.4 deliver, the changes that led to each, the misses
   with their figures, and the measured results of releases 1.0 to 1.3.
