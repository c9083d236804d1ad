Release 1.4: the register port's reset on both grades
=====================================================

Release 1.4 mends the register port so that ``cfg_rst_n`` can no longer apply
a write in part. ``make CHANGE=regfix`` builds it on release 1.0's routed
layout in ``build/dmu_regfix``, and ``make LANES=16 CHANGE=regfix`` on release
1.3's in ``build/dmu16_regfix``, each after building its start release with
that release's own stages. The RTL change is the patch ``eco/regfix/rtl.patch``,
applied to the frozen RTL at 12 lanes and to release 1.2's patched copy at 16.

Cause
-----

In releases 1.0 to 1.3 the port reset (``cfg_rst_n`` and ``rst_n`` through the
handshake's reset synchronizer) cleared ``req_pin`` and ``reg_ack``
asynchronously. Both feed ``launch``, the load enable of ``req_out`` and of
the 41 crossing registers for write flag, address and data, which the port
reset does not clear. A ``cfg_rst_n`` that asserts just before the
``cfg_clk`` edge that launches a write therefore changes ``launch`` between
edges, and in silicon each of those registers can take the old or the new
request at that edge, with ``req_out`` possibly undecided. The core then
carries out an access built from two requests. A zero-delay simulation
samples every register at once and the constraints bound ``cfg_rst_n`` by a
maximum delay alone, so neither showed it.

The register port test (``make sim-reg-reset``) asserts ``cfg_rst_n`` at
random points before a launch edge, during the crossing and after the
acknowledge, and checks that ``launch`` keeps its value from one edge to the
next. On the frozen port it fails in every case before a launch edge:

.. code-block:: text

   ERROR: tests/sim/reg_reset_tb.sv:56: reg_reset: 3509.309 ns, case 1, BEFORE_LAUNCH, held, write 0x7a data 0x57440e36: launch changed from 1 to 0 between port clock edges (cfg_rst_n 0)
   reg_reset: errors by check: launch 200, core access 0, outputs in reset 0, handshake 0, answer 0
   reg_reset: 600 cases, 200 errors

Fix
---

``req_pin`` and ``for_host`` now take the core reset as their asynchronous
reset and the port reset as data, so the port reset reaches them only at a
``cfg_clk`` edge. ``launch`` reads a new register, ``ack_held``, that is set
with ``reg_ack`` and cleared once ``req_pin`` is low, in place of ``reg_ack``,
which keeps its asynchronous clear so that it still reads 0 at once during
either reset. No register that the port reset clears asynchronously feeds one
that it does not clear. On the patched port the test passes with seeds 1, 2
and 3 (600 cases each, 0 errors).

A first version gated the ``reg_ack`` pin with the port reset instead of
adding a register. In shift and capture the reset synchronizers are bypassed,
so that gate made a path from the ``rst_n`` and ``cfg_rst_n`` pins to
``reg_ack``, which the 8.333 ns bound on the reset pins and the 15 ns output
budget cannot both meet. The change stage read it:

.. code-block:: text

   regfix: shift   setup -8.109 ns, hold 0.088 ns
   regfix: capture setup -8.109 ns, hold 0.088 ns

The held acknowledge keeps ``reg_ack`` a register output, and the path is
gone.

The change on the routed layouts
--------------------------------

``flow/regfix.tcl`` reads the start release's ``final.odb``, moves the reset
pins of ``req_pin`` and ``for_host`` to the core reset net that ``req_out``
takes, puts an ``and2`` ahead of each one's data pin with its old reset net as
the second input, adds ``ack_held`` beside ``reg_ack`` with its next-state
gate, and moves the gates of ``launch`` that read ``reg_ack`` or its inverse
to ``ack_held``. Every port clock leaf of both grades holds eight registers,
the library's fanout limit, so ``ack_held`` is clocked by a copy of
``reg_ack``'s leaf driver on the same branch. The two grades' netlists build
the port from different gates, so the script finds them by their pins:

.. code-block:: text

   regfix: clkbuf_regfix_ack_held copies clkbuf_leaf_5_u_reg_port__0003_ on clknet_2_1__f_u_reg_port__0003_
   regfix: access done (low) on u_reg_port._0005_, request inverted on u_reg_port._0255_
   regfix: u_reg_port._0563_/A moves from net5926 to u_reg_port.ack_held
   regfix: u_reg_port._0609_/A2 moves from u_reg_port._0254_ to regfix_ack_held_n

At 12 lanes the end of an access is a ``nand3`` and one gate of ``launch``
reads ``reg_ack`` through an inverter, so the next state is an ``o21ai`` with
a new inverter of ``ack_held``. At 16 lanes it is an ``and3`` and the next
state an ``a21o``. The new cells are legalized with every start cell locked,
the fillers that they cover are replaced, only the changed nets are rerouted,
and the stage times every mode on the extracted wires.

The change stage's own figures, before (the start release's final report) and
after:

==========================  ====================  ====================  ====================  ====================
Change stage                1.0                   1.4, 12 lanes         1.3                   1.4, 16 lanes
==========================  ====================  ====================  ====================  ====================
Cells added                                       6 (register, clock                          5 (register, clock
                                                  buffer, 2 ``and2``,                         buffer, 2 ``and2``,
                                                  ``o21ai``, ``inv``)                         ``a21o``)
Cells removed or moved                            0                                           0
Nets rerouted (sign-off)                          16                                          13
Router markers              0                     0                     0                     0
Setup func (slow)           +0.489 ns             +0.489 ns             +0.335 ns             +0.335 ns
Setup shift (slow)          +3.189 ns             +3.191 ns             +1.370 ns             +1.370 ns
Hold func, shift (fast)     +0.088 ns             +0.088 ns             +0.075, +0.066 ns     +0.075, +0.064 ns
Slack through new cells                           17.2 ns or more                             17.3 ns or more
``cfg_clk`` skew (slow)     0.021 ns              0.041 ns              0.015 ns              0.043 ns
Port wires                                        unchanged                                   unchanged
==========================  ====================  ====================  ====================  ====================

The ``cfg_clk`` skew rises because the copied leaf drives one register. The
abstracts of both grades are those of releases 1.0 and 1.1 line for line,
and the supply wiring is the start release's.

Sign-off
--------

Both runs were made in fresh clones beside the lock with empty build folders.

The 16-lane run at commit d2f001b built releases 1.1, 1.2 and 1.3 to their
signed-off routed DEFs (``9fbcaa5a...``, ``d680f469...``, ``625dc3df...``)
and then release 1.4 (``bc049e7c...``), and ended:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 170 s
   PASS  frozen       6 of 6 items passed, 173 s
   PASS  slack        78 of 78 items passed, 803 s
   PASS  bench        16 of 16 items passed, 1113 s
   PASS  gatesim      24 of 24 items passed, 1686 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS dmu16_regfix: 30 passed; not applicable: rebuilt, levels, faults, record

Setup is +0.434 ns (func, bist) and +1.455 ns (shift, capture), hold +0.071
ns and +0.064 ns at the fast corner, skew 0.273 ns, drop 0.64% at 91.3 mW,
lines 100% and branches 99.5% of the patched RTL, mutants 90% and 95%, and
the change 5 cells added, 0 removed, 0 moved, 13 nets rerouted. The own
checks stopped at the spare-field check, which looked for the field's lists
in release 1.4's folder instead of release 1.3's. Commit 8311a27 mends that,
and the clone, moved on to it, passed every own check: floorplan and GDS
checks, reset and scan simulations, power ratio 1.222, router drop 0.98% and
0.95%, skew, supply wiring, the spare field (7 of 7, none used) with its scan
fault cases, and the register port test.

The 12-lane run at commit 8311a27 built release 1.0 to its signed-off routed
DEF (``688e2e94...``) and then release 1.4 (``21e13513...``), and ended:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 466 s
   PASS  bench        16 of 16 items passed, 505 s
   PASS  slack        78 of 78 items passed, 563 s
   PASS  gatesim      24 of 24 items passed, 875 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS dmu_regfix: 30 passed; not applicable: rebuilt, levels, faults, record

Setup is +0.557 ns (func, bist) and +3.266 ns (shift, capture), hold +0.083
ns at the fast corner, skew 0.242 ns, drop 0.61% at 85.3 mW, lines 99.8% and
branches 99.0% of the patched RTL, mutants 90% and 95%, and the change 6
cells added, 0 removed, 0 moved, 16 nets rerouted. The own checks passed,
the register port test among them. The whole ``make`` took 31 minutes.

Both clones, moved on to f2bbe8d (16 lanes) and 69766e6 (12 lanes), rebuilt
no stage and ended ``--release`` in SIGNOFF PASS with 31 checks, the
``record`` check comparing 17 of 17 figures with ``runs/signoff.csv``, and
passed the own checks again.

``make views`` in both clones, moved on to 480fab2, passed 54 checks at 12
lanes and 56 at 16, with the abstracts of releases 1.0 and 1.1 line for
line, and ``views-faults`` showed five checks at 12 lanes and six at 16
failing on their bad copies.

What was not checked
--------------------

* The change adds cells in free sites and was not made in the metal layers
  alone with release 1.3's spares, which a chip whose base layers were
  already made would need. Each small cluster holds ``nand2``, ``nor2``,
  ``a21oi`` and ``o21ai`` gates, inverters, a clock buffer and a flop, and
  the large clusters by the register port hold four flops, so such a version
  would build the ``and2`` and ``a21o`` gates from two cells each.
* The register port test runs on the RTL without delays, so it shows the
  cause (``launch`` changing between edges) and not a write applied in part.
  It runs in functional mode only and does not count the edges to each
  acknowledge (Design review, P1 and P2). The sign-off proves each final
  netlist equal to the netlist that synthesis made from the patched RTL.
* The maximal DRC deck and the density rules ran on the 16-lane layout only
  (runs/extra_drc.rst, runs/density.rst).
