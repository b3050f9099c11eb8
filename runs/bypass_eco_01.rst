==================================================
Run bypass_eco_01: CTRL.BYPASS on metal only
==================================================

The revision with CTRL.BYPASS, made by ``make eco-bypass`` on the routed top
of run top_route_23 (the base layers of release 1.2), in metal only. The
change's RTL, model, bench and cases are the patches of ``eco/bypass/``, and
its layout stage is ``flow/eco/`` (the top's flow notes, section Metal-only
change). The figures below come from the build of the release clone, a clone
built from an empty build folder, with the fix of the scan chains below.

Start
=====

The stage first compared the rebuilt routed top (``build/top/7_eco.def``)
with the committed digest of release 1.2's base layers
(``flow/digest/dei_top.digest``): 320,987 instances in 4,108 rows, every
master, place and orientation equal, fill included. A copy of the start with
one cell moved by a site was refused (``make eco-bypass-start-faults``).

Spares used
===========

The stage took 40 spares, 3 flip-flops and 37 gates, from eleven clusters.
The table gives each cluster's part, with the mean place of its used spares
from the lower left corner of the die.

======= ================ ========================================== ==============================================
Cluster Place            Spares used                                Part of the change
======= ================ ========================================== ==============================================
c49     x 61, y 261 um   SDFHx1 (aclk), INVx1, AO22, NOR2, 2 AND2,  BYPASS register with its reset and write term;
                         NAND2                                      CTRL bit 1 and the ID bits in the read data
c39     x 61, y 221 um   SDFHx1 (gated clk), AOI22, HB1, BUFx4,     tile start copy and its loop; hold buffer on
                         AO22                                       the aclk to gated crossing; start copy driver;
                                                                    read data bit 0
c37     x 61, y 182 um   AO22                                       read data bit 1
c29     x 61, y 140 um   BUFx4                                      ``out_start`` driver from the west
c30     x 141, y 139 um  BUFx4                                      ``out_start`` repeater
c42     x 222, y 221 um  BUFx4                                      ``out_start`` repeater
c43     x 262, y 221 um  BUFx4                                      ``out_start`` repeater
c40     x 142, y 221 um  BUFx4                                      start copy repeater
c53     x 255, y 262 um  BUFx4                                      start copy repeater
c63     x 345, y 228 um  SDFHx1 (free clk), AOI22, 2 INVx2, BUFx4,  output copy and its loop; the forced weight's
                         15 OR2                                     select and driver; 15 weight bits
c46     x 381, y 221 um  OR2                                        the 16th weight bit
======= ================ ========================================== ==============================================

The connect step's report of the first spares (``build/eco_bypass/logs/8_connect.log``)
reads:

.. code-block:: text

   Spare: spare_c49_aclk0          SDFHx1_ASAP7_75t_R         15.6 um away
   Spare: spare_c49_inv_1          INVx1_ASAP7_75t_SL         0.9 um away
   Spare: spare_c49_ao22_1         AO22x1_ASAP7_75t_SL        1.0 um away
   Spare: spare_c49_nor2_2         NOR2x1_ASAP7_75t_SL        16.0 um away

Each new register sits on the clock branch of its RTL register (the design
review, row E1): ``u_control.cfg_bypass`` on ``aclk`` (``spare_c49_aclk0``),
``u_engine.u_sequencer.bypass_copy`` on the sequencer's gated clock
(``spare_c39_gclk2``) and ``u_vout.bypass_q`` on the free ``clk``
(``spare_c63_clk1``). The connect step writes these pairs to
``build/eco_bypass/registers.txt`` for the equivalence proof. Cluster c63,
the extra cluster beside the blend's registers, gave 15 of its 16 OR2 gates,
and cluster c46 gave the 16th, whose weight bit's net lay nearer to it
(row E5).

Results
=======

The stage's own timing, on the flow's extraction, reads the change's paths
at +66.4 ps of setup at SS and +6.7 ps of hold at FF, and the whole top at
+17.0 ps and +3.7 ps, the figures of the base's ECO stage. The wiring check
(``make eco-bypass-wiring``) finds 96 nets that differ from the start, all
of them touched by the change, and no change on V7 to M9. The touched nets
hold 1,570 um more wire than before (2,045 um against 475 um) and 520 more
vias, on M2 to M7:

.. code-block:: text

   layer     before um   after um   added um
   M2          122.458    223.656    101.198
   M3          197.034    388.017    190.983
   M4           68.010    282.969    214.959
   M5           81.648    572.016    490.368
   M6            5.376    479.704    474.328
   M7            0.000     98.624     98.624
   total       474.526   2044.986   1570.460

The record sign-off of the revision (run signoff_top_bypass_01, in the build
of the release clone) gave SIGNOFF PASS: setup +34.9 ps at SS and hold
+5.2 ps at FF against the base's +35.3 ps and +5.2 ps, port skew 36.8 ps
(35.3 ps on the base, at most 37), and its frozen items and goals as below.

.. code-block:: text

   ports 0 changes
   pins 0 changes
   pin_order 0 changes
   outline 0 changes
   base_layers 0 changes
   layer/V7 0 changes
   layer/M8 0 changes
   layer/V8 0 changes
   layer/M9 0 changes
   die_area_um2 1.5223e+05 (at most 1.523e+05)
   cells_added 0 (at most 0)
   cells_removed 0 (at most 0)
   cells_moved 0 (at most 0)
   cells_resized 0 (at most 0)
   bench_tile_cycles 4956 (at most 7500)

The project's own checks on the revision passed in the same build: floorplan
(40 spares in use), four-state, scan shift through all 19 chains, SLVT share
11.6%, insertion (clk 433.2 ps, aclk 408.2 ps, gated branch 371.0 ps), flat
timing (+9.7 ps, +5.3 ps), idle power 7.6%, the equivalence proof against
the patched RTL and its two faults, the wiring check, the start check's
fault, and the patched bench (18 runs, ``tile_cycles`` 4,956) with its four
faults.

Failures on the way
===================

Each failure below was met on a full run of the stage, and its fix is in the
stage as committed.

* The connect step first joined each spare to the copy of a net that lay
  nearest the spare. For ``out_start`` that was a copy driven by an INVx1
  across the output unit, and since every touched net is routed again in
  full, its new route missed setup by 435 ps. The step now takes, of a net's
  copies, the one whose pins and the spare span the smallest box, holds the
  output copy in the east beside the blend, and sends ``out_start`` and the
  start copy across the die once each, on spare BUFx4 drivers of their own
  that leave the west nets as they were.
* ``BYPASS`` crosses from the ``aclk`` tree to the gated tree of the
  sequencer, and the first route left that crossing 4.3 ps of hold at FF,
  with no cell to add for it (the review, row E3). The crossing now passes
  the cluster's spare HB1 hold buffer, and the change's worst hold in the
  stage is +8.3 ps at FF.
* The equivalence proof of the routed netlist against the patched RTL ended
  undecided while the spare flops kept their spare names, since the three new
  registers had no match. The proof now renames each spare flop to its
  register's name from ``registers.txt`` before it compares
  (``tools/``, the equivalence step). A copy of the routed netlist with one
  AND2 of the change, in the cone of read data bit 1, changed to an OR2 is
  refused but not found different: the proof ends with no answer (exit 2, no
  register relation found), so it fails without naming the gate. A copy with
  an AND4 of the base's read multiplexer changed to an OR4 is found
  different (exit 1). ``make equiv-bypass-fault`` runs both, and expects the
  first refused with exit 1 or 2 and the second found different.
* The first full layout of the change passed its sign-off items that had
  run and its equivalence proof, both of which compare with the scan enable
  low, but the scan shift check of the changed top stopped at chain 17: the
  buffer after weight flip-flop ``u_vout.s_word_q[25]`` fed both the next
  scan input and the blend, and the connect step had moved the whole buffer
  behind that weight's OR2, so the chain passed the OR gate and its data
  would be forced by the output copy. A buffer that leads to a scan input and
  to logic now stays on its flop, and only the logic behind it moves to the
  forced bit. The change touched 72 nets before and 86 after (the design
  review, row E7).
* The record sign-off of the layout with that fix failed its electrical
  check alone: 0.47 ns of slew at SS at the output copy's AOI22 (at most
  0.32 ns), where ``out_start`` and the start copy arrive from the west over
  about 285 um, each from one spare BUFx4. Each crossing now passes a spare
  BUFx4 at most every 100 um, five repeaters in all, and the worst slew of
  the changed top is 0.19 ns at SS, at an SRAM clock buffer of the base. The
  change then takes 40 spares and touches 96 nets.
* A trial route of the change on an earlier base could not reach a spare
  OR2's output pin beside a neighbour's tied input (three end-of-line
  violations on M2). That was fixed in the base, not in the change: every
  spare keeps two free sites on each side (run top_route_23).

Not checked
===========

The stage routes the touched nets on the router's own rules only. The
sign-off DRC of the changed layout is judged on the windows that sign-off
draws, as for the base. No timing ECO pass follows the change, since the
configuration allows no cell to be added or resized.
