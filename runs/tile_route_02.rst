=====================================================
Run tile_route_02: SLVT clock tree and extracted views
=====================================================

Changes
=======

The tile's clock tree was built of SLVT buffers, which a trial of three
settings at the clock-tree stage chose: the tree's latency fell from 246 to
256 ps to 149 to 167 ps at the slow corner, and hold repair from 685 buffers
to 299. The routed reports and the timing views are now timed on the
extraction read back as SPEF. The views of run tile_route_01 carried no wire
parasitics, because the timer takes an extraction only through SPEF.

Result
======

The whole sign-off passed every check but the record, whose pending row had
to go once ``--record`` wrote ``runs/signoff.csv``. A second whole run, with
the row removed, is the tile's sign-off. The table compares the two tile
runs.

============================== ============== ==============
Figure                         tile_route_01  tile_route_02
============================== ============== ==============
Setup, sign-off (ps)           +15.1          +28.4
Hold, sign-off (ps)            +3.6           +2.2
Setup, flow (ps)               +16.9          +20.4
Clock latency, mean (ps)       234            146
Clock skew (ps)                17             20
Placed cells                   27,125         26,503
Utilization (%)                75.0           73.7
Power at TT, workload (mW)     9.4            9.6
Static drop (%)                0.08           0.10
Mutants, all and control       28/30, 18/20   28/30, 18/20
============================== ============== ==============

Sign-off's figures, from the tile's report:

.. code-block:: text

   setup_slack_func_SS_ns 0.02837    hold_slack_func_FF_ns 0.002207
   clock_latency_ns 0.1456           clock_skew_ns 0.0199   clock_slew_ps 36.8
   ir drop/VDD 0.097571 % (at most 0.5)
   drc 0 violations              lvs pass
   SIGNOFF FAIL dei_tile: 26 passed; failed: record (the pending row)

The hold slack at the fast corner, +2.2 ps, leaves little room for the flat
timing of the top, where hold inside a block reads a few ps worse than
alone.
