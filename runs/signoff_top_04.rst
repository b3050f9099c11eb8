=============================================
Run signoff_top_04: whole sign-off of the top
=============================================

The whole sign-off ran with eight jobs and ``--record`` on the layout of run
top_route_13 (commit 4412460), in 85 minutes, DRC taking the last 30. It
passed 28 checks and failed one, levels:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  crossings    3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed, 5086 s
   PASS  goals        2 of 2 items passed
   FAIL  levels       fail dei_tile: build/signoff/dei_tile/report.json says PASS, but changed since: rtl/top/dei_vin.sv, rtl/dei_top.sv
   SIGNOFF FAIL dei_top (not signed off): 28 passed; failed: levels

The levels check read the tile's run of the last session, whose bench, the
top's testbench, reads the receiver and top RTL that the ready copy changed.
The tile's new whole run (run signoff_tile_03, SIGNOFF PASS) had been written
to another folder. With that run moved into ``build/signoff/dei_tile``, the
levels check passed alone (``--only levels``, 1 of 1 items).

Figures
=======

.. code-block:: text

   setup_slack_ns 0.016802   hold_slack_ns 0.005076   (SS, TT, FF, func and shift)
   ir drop 1.91 % VDD, 2.18 % VSS (at most 2.5), SRAMs at the specification's power
   power_mw 362.96 (TT, workload)   clock_latency_ns 0.402   port_skew_ns 0.031
   drc_violations 0 on 314 of 1,568 windows   lvs pass
   mutants 28 of 30 and 20 of 20   lines 100 %   branches 99.8 %
   placed_cells 106,646   utilisation_pct 62.9   die_area_um2 152,226 (goal 152,300)

DRC judged a sample of the die's windows, as sign-off draws them. The record
check wrote 18 figures to ``runs/signoff.csv`` and compared none.
