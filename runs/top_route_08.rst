===================================
Run top_route_08: tiles on the mean
===================================

Cause
=====

In run top_route_07 the lower row's chain inputs missed by up to 48.5 ps.
The tree builder had put the tiles' clock pins on a tree of their own, 210 ps
from the port, so that with the tile's insertion of about 154 ps its
registers were clocked near 370 ps, while the port budget counts from the
registers' mean of 468 ps.

.. code-block:: text

   scan_in[12] (in)                        879.59
   u_tile[6].u_tile/scan_in[0]             929.18   data arrival
   u_tile[6].u_tile/clk                    950.65   clock, less 740
   slack                                   -48.54

Fix
===

After the trees are balanced, the clock stage reads the tile's insertion
from its timing view (max_clock_tree_path, 153.7 ps) and puts buffers in
front of a tile's clock pin while its registers would come more than half a
buffer ahead of the gated registers' mean.

Result
======

Seven tiles took one buffer each, and their registers now lie between 455
and 502 ps against the mean of 465 ps. Tile 1 overshot by 37 ps, because the
first buffer is added before its delay is known. The chain inputs passed,
and the worst paths moved into the feature unit. The table gives the routed
figures at SS on the flow's extraction.

============================ ============ ============
Figure                       top_route_07 top_route_08
============================ ============ ============
Setup (ps)                   -48.5        -32.7
Setup TNS (ns)               -0.16        -0.51
Hold (ps)                    +5.7         +1.0
Router violations            0            0
============================ ============ ============

.. code-block:: text

   u_feature.core_target_q[2][6] -> f0_data[108]            -32.66
   u_feature.core_target_q[3][7] -> f0_data[44]             -32.57
   u_feature.u_interpolated[1].u_pixel.chroma[8] -> f0_data  -30.20
   u_feature.token_q[10][3] -> core_target_q[0][1]           -27.02

This layout is the one handed to the whole sign-off. The feature unit's
misses and the overshoot are left for the next round of closure.
