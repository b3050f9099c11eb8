===========================================================
Run signoff_top_03: whole sign-off of top_route_12, stopped
===========================================================

The whole sign-off ran on the layout of run top_route_12 with eight jobs,
alongside the CI rehearsal. It was stopped after 36 minutes, once its IR
check had passed, because the slack check had already failed and the next
layout was ready. Every check that ran passed but slack:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 828 s
   FAIL  slack        34 of 36 items passed, 843 s
         fail hold/func/FF: -0.001464 ns (at least 0), vin_tdata[29] to u_vin.beat_data_q[29]$_DFF_P_/D; 4 of 41915 endpoints miss
         fail hold/shift/FF: -0.001464 ns (at least 0), vin_tdata[29] to u_vin.beat_data_q[29]$_DFF_P_/D; 4 of 41888 endpoints miss
   PASS  gatesim      24 of 24 items passed, 962 s
   PASS  power        4 of 4 items passed, 1220 s
   PASS  lvs          7 of 7 items passed, 1346 s
   PASS  ir           2 of 2 items passed, 2154 s

Lock, size, structure, design, placement, bench, grid, crossings, coverage,
equiv, rtl, parasitics, corners, macros, exceptions, constrained, clocks and
sdc passed too. Routing, mutants, DRC, levels, goals and record did not run.

The four inputs had been padded by the flow with a margin of 15 ps on the
inputs' minimum delays, and the flow's own session of the fast corner alone
read them at +5.3 ps. Sign-off reads them 6.8 ps worse. In its session the
budgets' reference register is ``u_feature.lane_q[1][12]``, clocked at
237.6 ps, and the receiver's registers on the free tree at 276.6 ps. The
margin became 25 ps for run top_route_13, whose slack and electrical checks
then passed alone (run build/signoff_r18: setup +16.8 ps, hold +5.1 ps).
