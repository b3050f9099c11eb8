=======================================
Run top_place_10: unbuffered chain nets
=======================================

Cause
=====

The repairs buffered the lower row's chain nets round the array, held to M7
or not (runs 08 and 09).

Fix
===

The nets of the tiles' chain ports keep to M7 and are kept from buffering, as
plain wires across the array.

Result
======

The table gives the result.

========== ========== ========== ========= ========== =========
Run        WNS (ps)   TNS (ns)   Hold (ps) Util (%)   Instances
========== ========== ========== ========= ========== =========
09         -67.4      -0.23                62
10         +42.5      0.0        +23.7     62         104,926
========== ========== ========== ========= ========== =========

No path failed. The worst endpoints of ``clk``:

.. code-block:: text

   u_vout_link.vout_tdata[70]                          42.50   from vout_tready, 300 ps outside
   u_fallback.u_pixel[1].u_pixel.weave_chroma_q[8]     43.28   rounded mean, carry chain
   u_tile[0].u_tile/wt_data[180]                       46.59   from st2_data[0][180]
   u_tile[7].u_tile/wt_data[164]                       51.32

The routing estimate of global placement ended at 1.40 of the target in the
top 1% of bins, 1.28 horizontal in the top 5%. A full rerun from synthesis
gave the same figures. The clock tree, routing and hold repair were not run,
and the electrical report at placement was empty.
