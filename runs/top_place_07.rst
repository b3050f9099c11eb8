=====================================================
Run top_place_07: registered tile end at the receiver
=====================================================

Cause
=====

In run 06 the tile end from the east edge reached the receiver's ready
register through its logic in one cycle.

Fix
===

The receiver takes the tile end from a register of its own (``vin_out_done``
in ``dei_top``), so it frees the window buffer a cycle after the engine sees
the tile end. The bench ran 12 runs with that change, all passed, and
``tile_cycles`` stayed at 4,956.

Result
======

The table gives the result.

========== ========== ========== =========
Run        WNS (ps)   TNS (ns)   Util (%)
========== ========== ========== =========
06         -24.8      -0.02      62
07         +37.2      0.0        62
========== ========== ========== =========

The lower row's chain ports still lay on the south edge in this run.
