===========================================
Run top_place_05: video units placed freely
===========================================

Cause
=====

The west region of run 04 overfilled the routes out of the west column.

Fix
===

The west region is empty. Only the port end of the output link keeps its
region in the east column.

Result
======

The table gives the result.

========== ========== ========== ========= ==============
Run        WNS (ps)   TNS (ns)   Util (%)  Routing (top 1%)
========== ========== ========== ========= ==============
04         -148.9     -75.2      64        5.08
05         +4.4       0.0        60        1.30
========== ========== ========== ========= ==============

Global placement's wire length came down to 1.5 m and no path failed. The die
of run 04 had been sized with the growth of run 03, which the free placement
does not have, so it left 60%. The outline was sized again for 62% (run 06).
The placement had 105,866 instances.
