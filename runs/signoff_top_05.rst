===============================================
Run signoff_top_05: release sign-off of the top
===============================================

The release sign-off of the top ran in the clean clone of commit 4a3db8e,
right after the tile's (run signoff_tile_04), with eight jobs, on a layout
with the same DEF and netlist checksums as that of run top_route_13. It took
about 71 minutes, DRC the last 23, and ended SIGNOFF PASS. The project's own checks
ran beside it in the same ``make signoff`` and passed.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 905 s
   PASS  electrical   13 of 13 items passed, 890 s
   PASS  crossings    3 of 3 items passed, 317 s
   PASS  ir           2 of 2 items passed, 2111 s
   PASS  mutants      2 of 2 items passed, 2889 s
   PASS  drc          3 of 3 items passed, 4244 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dei_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks of the same ``make signoff``:

.. code-block:: text

   FLOORPLAN CHECK PASS: 12 checks                     (tile and top)
   FOUR-STATE PASS: control outputs and sequencer state known for 10 cycles in reset and 32 after
   SCAN SHIFT PASS: dei_tile, 2 chains, 3917 shift cycles, longest chain 3661 flops
   SCAN SHIFT PASS: dei_top, 19 chains, 9034 shift cycles, longest chain 8778 flops
   VT SHARE PASS: 58684 of 318670 cells are SLVT, 18.4% (at most 28%)
   INSERTION PASS: clk 473.8 ps at ss (limit 650), aclk 430.0 ps at ss (limit 765), gated branch 390.5 ps at ss (limit 400)
   FLAT TIMING PASS: setup +11.7 ps (func ss), hold +4.8 ps (func ff), limit 0; across tile edges setup +11.7 ps (func ss), hold +23.9 ps (func ff)
   IDLE POWER PASS: idle 7.4% of full load (limit 15%), standard cells 10.49 of 142.68 mW at tt

Figures
=======

.. code-block:: text

   setup_slack_ns 0.016802   hold_slack_ns 0.005076   (SS, TT, FF, func and shift)
   ir drop 1.91 % VDD, 2.18 % VSS (at most 2.5), SRAMs at the specification's power
   power_mw 362.96 (TT, workload)   clock_latency_ns 0.402   port_skew_ns 0.031
   drc_violations 0 on 314 of 1,568 windows   lvs pass
   mutants 29 of 30 (96.7 %) and 20 of 20   lines 100 %   branches 99.8 %
   placed_cells 106,646   utilisation_pct 62.9   die_area_um2 152,226 (goal 152,300)

The figures equal those of run signoff_top_04 on the same layout, and the
record check compared 20 of them with ``runs/signoff.csv``. The one surviving
mutant is tile 4's ``weight_load`` stuck at 1, which ``tb/formal`` proves
changes no output but for one step. DRC judged the sample of 314 windows
that sign-off draws, and 316,241 markers of the 14 rules that stock blocks
also break were not judged. The hand-off views were built and checked in the
same clone (``make handoff``, ``make handoff-check``: 12 stand-alone SDCs,
port timing within 1.75 ps of the flat design, LEF pins equal to the GDS).
