===========
bellows-dmu
===========

``dmu`` is the temporal stereo matcher of a speckle-projection 3D scanner ASIC.
It takes the temporal stacks of eight samples per pixel from two rectified
cameras and returns one disparity per left pixel over 128 disparities, with a
fraction in sixteenths and a correlation score. At 120 MHz and 12 match lanes
it returns one result about every 11 cycles, about 10.9 Mpixel/s. The block is
hardened flat in IHP SG13G2 with 13 SRAM macros and about 33,000 cells,
buffers and ties aside.

The README gives the status of the sign-off and the table of targets against
measured results, with the run and commit of every figure. The release notes
list what release 1.0 delivers.

Documents
---------

Specification
   The design as built: row schedule, function, units, memories, clocks,
   resets, modes, floorplan, power grid, test, and the main sizes and margins
   derived.

Interface
   Everything seen at the ports and registers, with the outcome wherever two
   requests meet. Verify the block from this document.

Integration notes
   What the chip must provide and what the block hands over: pins, clocks,
   reset sequence, BIST and scan procedures, power taps, the keep-out and the
   hand-off views.

Verification plan
   The reference model, the twelve testbench runs, assertions, coverage,
   gate-level runs, their status and what is not covered.

Design review
   The faults found in the plan, in the port behaviour and at the first
   synthesis, each with its failing case, fix and covering test.

Release notes
   What release 1.0 delivers, the changes since the first routed layout, and
   the misses with their figures.
