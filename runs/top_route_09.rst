=========================================================
Run top_route_09: buffered chain ports and the ready copy
=========================================================

Cause
=====

The whole sign-off of run top_route_08 (run signoff_top_02) failed hold
from ``scan_in`` to the tiles' chain inputs (-17.7 ps at FF, both modes)
and the port-buffer rule on all 32 chain ports, because those nets crossed
the array unbuffered on M7 and were kept from repair. A trial that only
freed them let repair lead the lower row's nets round the tiles in up to 13
buffers, and placement then missed by 143 ps on ``scan_out[15]`` in the
functional mode, whose test-port budget is half the period.

Fix
===

Four changes went in together.

* Each chain port's net is built at placement as a row of buffers: one at
  the port, one 3 um outside the tile's pin edge, and for the lower row one
  in the row channel over the pin. The spans between them are held from
  repair, and the short net from the pin buffer to the tile's pin is free,
  so that hold is repaired there.
* ``win_ready`` has a registered copy, ``gate_ready``, held beside the root
  gate with the busy copy (RTL change, with run signoff_top_02's trial as
  its reason, and an assertion that the copy equals ``win_ready``).
* Each tile's balance buffers are tried in place and kept only when they
  bring the tile's registers nearer the gated mean.
* Extraction takes the platform's cut resistances, as sign-off's does, and a
  timing ECO stage repairs the routed database on that extraction.

Result
======

The table gives the figures at SS on the flow's extraction, and sign-off's
slack and electrical checks on the ECO's layout.

============================== ============ ============
Figure                         top_route_08 top_route_09
============================== ============ ============
Placement setup (ps)           -22.5        +14.6
Routed setup (ps)              -32.7        -8.5
Routed hold (ps)               +1.0         +3.1
ECO setup / hold (ps)                       -8.5 / +5.3
Global route overflow (edges)  5,280        2,815
Router violations              0            0
Sign-off setup (ps)            -33.4        +3.8
Sign-off hold (ps)             -17.7        +5.3
Sign-off electrical            32 ports     pass
Gated branch, SS (ps)          412.3        382.4
============================== ============ ============

.. code-block:: text

   PASS  crossings    3 of 3 items passed
   figures: period_ns=0.74 setup_slack_ns=0.003781 hold_slack_ns=0.005274
   scan_out[10] (output)   703.66  712.26   -8.60   flow, SS
   u_feature.f0_data[363]  1069.54 991.33   +78.21  flow, SS

The band write registers of the feature unit, free again after the trials
of run top_place_11, met timing with 78 ps to spare. The flow's worst path
is the functional budget of ``scan_out[10]``, from tile 5 through its three
chain buffers; sign-off reads it 12 ps better. The ECO added or resized 137
cells and rerouted 22 nets without a router violation, but did not touch
the held chain spans. Global routing still overflowed on 2,815 gcell edges,
by one or two tracks, over the south banks of bands 6 and 5, mostly on M6.
Sign-off ran its slack, electrical and crossings checks only (run
build/signoff_r9d), not the whole set.
