=====================================================
Run top_place_01: first placement on the tile's views
=====================================================

Cause
=====

The top was placed on the current RTL with the tile's own views (102.87 x
68.58 um) in place of the stand-in, in an outline re-derived for the smaller
tile (536.544 x 268.380 um). The placement stage repaired slew and load only.
Its buffers are BUFx2 and BUFx3 about every 35 um, some 1.6 ps/um on the long
buses, where the report's best is 0.33 ps/um.

The worst paths ran from ``vout_tready`` to the output unit, which was placed
in the middle of the south stripe, 280 to 490 um from its ports, from the
weight path's second stage to the far tiles, from the feature unit to the
bands' A banks, out of the single core reset register, and through the
feeders' read select.

Lines of the failing-path report (slack, start, end, buffer delay, distance):

.. code-block:: text

   -939.0  vout_tready                          u_vout.vout_tdata[34]            B1105  d284
   -564.0  u_feature...chroma_code_q[5]         u_feature.f0_data[493]           B981   d298
   -563.2  u_engine.u_weight_path.st2_data[1]   u_tile[4].u_tile/wt_data[235]    B995   d494
   -516.4  u_clock_reset.core_stage_n           u_fallback.step_q[0]             B730   d146
   -389.0  u_engine.u_band[3].u_feeder.rd2_dir  ...u_feeder.tile_act_data[4]     B694   d19

Result
======

The table gives the result.

========== ========== ========== =========
Run        WNS (ps)   TNS (ns)   Util (%)
========== ========== ========== =========
stand-in   -339.5     -27.6      61
this run   -939.0     -268.1     64
========== ========== ========== =========

The routing estimate of global placement ended at 1.36 of the target in the
top 1% of bins. Hold was not read.
