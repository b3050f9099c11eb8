=======================================
Run top_place_09: chain nets held to M7
=======================================

Cause
=====

The repairs buffered the lower row's chain nets round the array (run 08).

Fix
===

The nets of the tiles' chain ports were held to M7, the one signal layer that
crosses the tiles.

Result
======

The table gives the result.

========== ========== ========== =========
Run        WNS (ps)   TNS (ns)   Util (%)
========== ========== ========== =========
08         -77.6      -0.24      62
09         -67.4      -0.23      62
========== ========== ========== =========

The layer alone changed little: the repairs still buffered the nets (20
buffers on ``scan_in[14]``).
