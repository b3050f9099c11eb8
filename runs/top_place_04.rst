======================================================
Run top_place_04: outline for 62% with the west region
======================================================

Cause
=====

Run 03 filled 68% of the core, over the 62% aim.

Fix
===

The die grew to 561.168 x 280.530 um for 62% with the growth of run 03.

Result
======

The table gives the result.

========== ========== ========== =========
Run        WNS (ps)   TNS (ns)   Util (%)
========== ========== ========== =========
03         -19.6      -0.2       68
04         -148.9     -75.2      64
========== ========== ========== =========

Global placement's wire length grew from 3.2 m in run 03 to 5.1 m, and repair added
63,024 buffers in 15,646 nets. A global route of the placement, run for this
record alone, found 46% of the die over capacity, the worst at 3,495% in the
4.3 um gap between the inner west stack and tile 0:

.. code-block:: text

   M2   76.81%   M4   77.44%   M6   78.12%   (horizontal layers)
   M3   42.64%   M5   33.47%   M7   33.22%   (vertical layers)

The west region held the receiver, feature unit, fallback and output unit in
the channel between the west stacks, so every bus between them and the
stripes left the column through that gap. The region was dropped in run 05.
