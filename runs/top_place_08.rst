====================================================
Run top_place_08: chain ports back on the north edge
====================================================

Cause
=====

The integration notes and the floorplan rules put every test pin on the
north edge, but runs 03 to 07 had the lower tile row's chain ports on the
south edge.

Fix
===

All test pins are on the north edge again.

Result
======

The table gives the result.

========== ========== ========== =========
Run        WNS (ps)   TNS (ns)   Util (%)
========== ========== ========== =========
07         +37.2      0.0        62
08         -77.6      -0.24      62
========== ========== ========== =========

The failing paths are the chains of the lower row, whose tile pins face
south:

.. code-block:: text

   -77.6  scan_in[15] -> u_tile[7].u_tile/scan_in[1]     B232  d211  11 buffers
   -39.8  u_tile[7].u_tile/clk -> scan_out[15]            B252  d211  12 buffers
   -11.4  scan_in[9] -> u_tile[4].u_tile/scan_in[1]      B168  d211

With the 20 buffers of the worst net taken out of the saved placement, the
plain wire met by 190.6 ps, because the repairs lead these nets round the
array, where no buffer can stand.
