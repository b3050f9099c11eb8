===============================
Run top_place_06: final outline
===============================

Cause
=====

Run 05 filled 60% of the core, and its cells had grown by 48% in placement.

Fix
===

The die is 551.664 x 275.940 um, for 62% with 50% growth.

Result
======

The table gives the result.

========== ========== ========== =========
Run        WNS (ps)   TNS (ns)   Util (%)
========== ========== ========== =========
05         +4.4       0.0        60
06         -24.8      -0.02      62
========== ========== ========== =========

One path failed:

.. code-block:: text

   -24.8  vin_tlast -> u_vin.ready_q     B188  d320

``ready_q`` was placed 320 um from its port, between it and the output link's
port end on the east edge, because the receiver's ready takes the tile end in
the same cycle to free a window buffer.
