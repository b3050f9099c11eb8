===========================================================================
Runs signoff_tile_14, signoff_top_15 and signoff_top_bypass_05: release 1.3
===========================================================================

The release sign-off of release 1.3 ran in a clean clone of commit 374cabe
with an empty build folder, as ``make signoff SIGNOFF_FLAGS=--release``,
which built the tile, the top and the CTRL.BYPASS revision from synthesis,
ran the three release sign-offs one after the other with eight jobs, and ran
the project's own checks beside them. The call took 92 minutes, of which
the build to the revision's layout took 14, and every run ended SIGNOFF
PASS. ``make handoff`` and ``make handoff-check`` followed in the same clone
and passed. The lines below are excerpts of the calls' output.

Tile
====

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 79 s
   PASS  slack        30 of 30 items passed, 80 s
   PASS  drc          3 of 3 items passed, 526 s
   PASS  mutants      2 of 2 items passed, 576 s
   PASS  ir           2 of 2 items passed, 644 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dei_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top
===

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 328 s
   PASS  slack        36 of 36 items passed, 333 s
   PASS  ir           2 of 2 items passed, 959 s
   PASS  routing      6 of 6 items passed, 1188 s
   PASS  mutants      2 of 2 items passed, 1529 s
   PASS  drc          3 of 3 items passed, 2003 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dei_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Revision with CTRL.BYPASS
=========================

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 285 s
   PASS  slack        36 of 36 items passed, 297 s
   PASS  equiv        6 of 6 items passed, 316 s
   PASS  frozen       9 of 9 items passed, 325 s
   PASS  mutants      2 of 2 items passed, 1414 s
   PASS  goals        6 of 6 items passed, 0 s
           note: nets_rerouted = 175, with no bound
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dei_top_bypass: 31 passed; not applicable: antenna, rebuilt, faults

The change's routing step routed 200 nets (run bypass_eco_02), and sign-off
counts 175 of them as rerouted. The difference was not traced.

Own checks
==========

.. code-block:: text

   BASE DIGEST PASS: dei_top in build/top/8_recover.def matches flow/digest/dei_top.digest, 323212 instances in 4108 rows
   BASE DIGEST PASS: dei_tile in build/tile/7_recover.def matches flow/digest/dei_tile.digest, 49512 instances in 246 rows
   SCAN SHIFT PASS: dei_top, 19 chains, 9270 shift cycles, longest chain 9014 flops (4.7 s)
   VT SHARE PASS: 36401 of 318564 cells are SLVT, 11.4% (at most 28%)
   INSERTION PASS: clk 457.4 ps at ss (limit 650), aclk 446.2 ps at ss (limit 765), gated branch 394.8 ps at ss (limit 400)
   FLAT TIMING PASS: setup +9.5 ps (func ss), hold +5.1 ps (func ff), limit 0; across tile edges setup +35.5 ps (func ss), hold +39.3 ps (func ff)
   IDLE POWER PASS: idle 7.8% of full load (limit 15%), standard cells 11.20 of 143.56 mW at tt
   PROOFS PASS: 11 of 11 tasks ended PASS (379 s)
   PROOF FAULTS PASS: 3 of 3 tasks ended FAIL (36 s)
   EQUIV PASS: dei_top with the bypass change equals the RTL, EQUIVALENT (exit 0), 138 outputs, 5930 box pins, 18509 registers (12.4 s)
   EQUIV FAULT PASS: dei_top with the bypass change and one gate of the change changed was found different, NOT-EQUIVALENT (exit 1), 138 outputs, 5930 box pins, 18509 registers (147.7 s)
   WIRING PASS
   ECO BYPASS BENCH PASS: 18 runs (16.5 s)
   ECO BYPASS FAULTS PASS: 4 of 4 caught

Hand-off
========

.. code-block:: text

   dei_top.func.ss.sdc: 776 port budgets made plain, 2 references, output credit up to 50.1 ps
   manifest: 26 files, 488,277,528 bytes, Commit 374cabec38077fd4be3614e6736c40d61bbdb069 (clean)
   manifest: 26 files, 488,894,841 bytes, Commit 374cabec38077fd4be3614e6736c40d61bbdb069 (clean)
   PORT TIMING PASS: 30 ports, 120 figures within 10 ps of the flat design, worst +1.69 ps at scan_out[15] out_late fall
   PORT TIMING PASS: 30 ports, 120 figures within 10 ps of the flat design, worst +1.69 ps at scan_out[15] out_late fall
   LEF PINS PASS: dei_tile, 450 pins and 498 shapes equal in layer and box, outline 102.87 x 68.58 um
   LEF PINS PASS: dei_top, 394 pins and 561 shapes equal in layer and box, outline 551.664 x 275.94 um

The first manifest and port timing line are the base's, the second the
revision's. The figures of the three runs equal those of the record runs
signoff_tile_12, signoff_top_13 and signoff_top_bypass_03, as their record
checks show, and are given in the README's tables.
