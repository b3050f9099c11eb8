===========================================================================
Runs signoff_tile_11, signoff_top_12 and signoff_top_bypass_02: release 1.2
===========================================================================

The release sign-off of release 1.2 ran in a clean clone of commit 405619f
with an empty build folder, as ``make signoff SIGNOFF_FLAGS=--release``,
which built the tile, the top and the CTRL.BYPASS revision from synthesis,
ran the three release sign-offs one after the other with eight jobs, and ran
the project's own checks beside them. The call took 78 minutes, and every
run ended SIGNOFF PASS. ``make handoff`` and ``make handoff-check`` followed
in the same clone and passed. The lines below are excerpts of the call's
output.

Tile
====

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        30 of 30 items passed, 74 s
   PASS  electrical   13 of 13 items passed, 73 s
   PASS  drc          3 of 3 items passed, 430 s
   PASS  mutants      2 of 2 items passed, 515 s
   PASS  ir           2 of 2 items passed, 588 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dei_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top
===

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 382 s
   PASS  electrical   13 of 13 items passed, 375 s
   PASS  ir           2 of 2 items passed, 771 s
   PASS  routing      6 of 6 items passed, 1069 s
   PASS  mutants      2 of 2 items passed, 1306 s
   PASS  drc          3 of 3 items passed, 1831 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dei_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Revision with CTRL.BYPASS
=========================

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 257 s
   PASS  slack        36 of 36 items passed, 271 s
   PASS  frozen       9 of 9 items passed, 323 s
   PASS  equiv        6 of 6 items passed, 356 s
   PASS  mutants      2 of 2 items passed, 1545 s
   PASS  goals        6 of 6 items passed, 0 s
           note: nets_rerouted = 96, with no bound
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dei_top_bypass: 31 passed; not applicable: antenna, rebuilt, faults

Own checks
==========

.. code-block:: text

   BASE DIGEST PASS: dei_top in build/top/7_eco.def matches flow/digest/dei_top.digest, 320987 instances in 4108 rows
   BASE DIGEST PASS: dei_tile in build/tile/6_route.def matches flow/digest/dei_tile.digest, 49435 instances in 246 rows
   SCAN SHIFT PASS: dei_top, 19 chains, 9276 shift cycles, longest chain 9020 flops (6.3 s)
   VT SHARE PASS: 36896 of 317369 cells are SLVT, 11.6% (at most 28%)
   INSERTION PASS: clk 431.1 ps at ss (limit 650), aclk 408.1 ps at ss (limit 765), gated branch 368.9 ps at ss (limit 400)
   FLAT TIMING PASS: setup +9.7 ps (func ss), hold +5.3 ps (func ff), limit 0; across tile edges setup +40.2 ps (func ss), hold +34.1 ps (func ff)
   IDLE POWER PASS: idle 7.6% of full load (limit 15%), standard cells 10.67 of 141.14 mW at tt
   EQUIV PASS: dei_top with the bypass change equals the RTL, EQUIVALENT (exit 0), 138 outputs, 5930 box pins, 18513 registers (12.6 s)
   WIRING PASS
   ECO BYPASS BENCH PASS: 18 runs (21.2 s)
   ECO BYPASS FAULTS PASS: 4 of 4 caught

Hand-off
========

.. code-block:: text

   manifest: 26 files, 482,501,146 bytes, Commit 405619fc4cad5694ffb8ede54253c553dafc9e7a (clean)
   manifest: 26 files, 483,004,559 bytes, Commit 405619fc4cad5694ffb8ede54253c553dafc9e7a (clean)
   PORT TIMING PASS: 30 ports, 120 figures within 10 ps of the flat design, worst +1.35 ps at scan_out[0] out_late rise
   PORT TIMING PASS: 30 ports, 120 figures within 10 ps of the flat design, worst +1.36 ps at scan_out[0] out_late rise

The first manifest and port timing line are the base's, the second the
revision's. The figures of the three runs equal those of the record runs
signoff_tile_10, signoff_top_11 and signoff_top_bypass_01, as their record
checks show, and are given in the README's tables.
