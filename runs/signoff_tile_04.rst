=================================================
Run signoff_tile_04: release sign-off of the tile
=================================================

A clean clone of commit 4a3db8e was built from an empty build folder with
``make tile top`` and checked with ``make signoff SIGNOFF_FLAGS=--release``,
which ran this release sign-off of the tile with eight jobs, then the top's
(run signoff_top_05), and the project's own checks beside them. The tile's
layout came out identical to that of run tile_route_02 (the DEF's checksum).
The run took 25 minutes and ended SIGNOFF PASS:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 198 s
   PASS  drc          3 of 3 items passed, 1129 s
   PASS  mutants      2 of 2 items passed, 1256 s
   PASS  ir           2 of 2 items passed, 1481 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dei_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

.. code-block:: text

   setup_slack_ns 0.02837   hold_slack_ns 0.002207   power_mw 9.615
   die_area_um2 7,054.8 (goal 7,060)   utilisation_pct 73.7   ir drop 0.10 %
   mutants 28 of 30 and 18 of 20 (93.3 % and 90.0 %)   lines 100 %   branches 100 %

A release counts the top-level testbench alone, so the tile's own bench,
which kills the four survivors below, does not count here. The survivors are
two data bits (``g_column[2].u_requant.level[202]`` and
``g_column[3].u_accumulator.captured[26]`` stuck at 0) and two controls
(``u_control.acc_capture[0]`` and ``weight_load`` stuck at 1). Both
fractions are above their limits of 85% and 70%.
