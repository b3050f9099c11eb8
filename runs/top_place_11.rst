================================================
Run top_place_11: band write registers held west
================================================

Cause
=====

In run top_route_08 the worst setup paths ended on the feature unit's band
write registers (``f0_data``, ``f0_addr``). The placer drew these registers
and their four-to-one select to the middle of the eight banks they feed, so
a path started at ``core_target_q`` near band 5, ran west to the select
decode at x = 165 um and east again to the multiplexer at x = 338 um. Global
routing overflowed most in the same part of the south stripe (1,342 tracks
in one 25 um square around x = 300 um, y = 50 um).

.. code-block:: text

   u_feature.core_target_q[3][7]     (346.7, 24.8)
   _083440_ select decode            (164.9, 37.5)
   _083546_ multiplexer              (338.5, 17.8)
   u_feature.f0_data[44]             (251.0, 41.3)      slack -33.4 ps

Trials
======

Three ways of holding the 648 registers (``f0_data``, ``f0_addr``,
``f0_we``, ``core_target_q``, ``core_addr_q``) at the west end of their
wires were placed, and the second and third were taken through the clock
tree and global routing.

* A region over the west column during timing-driven placement. The placer
  kept every other cell out of the region, so the receiver, feature unit,
  fallback and window buffer logic left the column for the stripes (the
  feature unit's median moved from x = 64 to 173 um), and placement missed
  by 143 ps.
* The registers moved west of the array (x at most 95 um) and fixed during
  timing-driven placement, then released for legalization. Placement met
  timing (+13.0 ps), but the clock tree's gated mean rose from 439 to 523 ps
  at its estimate, and global routing overflowed on 20,596 gcell edges
  against 2,815 with the registers free.
* The same, with the root clock gate moved from the north strip to the
  crossing of the row channel and the middle tile channel. The gated mean
  rose to 624 ps.

.. code-block:: text

   trial                  place (ps)  gated mean (ps)  overflow (edges)
   region, west column    -143.2      not built        not routed
   fixed west of array    +13.0       523              20,596
   fixed, root centred    +11.4       624              not routed
   free (top_route_09)    +14.6       439              2,815

Result
======

None of the three is kept: the registers stay free. With the chain ports
buffered and the receiver's ready copy beside the root gate (run
top_route_09), the feature unit's routed paths meet timing without them,
and the overflow that remained is at the south bank pins, not at the band
write registers. The band write registers' worst routed setup slack in run
top_route_09 is positive, and no feature unit path is among its worst ten.
The trials' scripts are not committed.
