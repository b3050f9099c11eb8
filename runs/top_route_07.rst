=========================================
Run top_route_07: M8 and M9 for the drop
=========================================

Cause
=====

The whole sign-off of run top_route_02 gave a static drop of 2.41% on VDD
and 3.99% on VSS, against the top's share of 2.5%. The worst VSS points were
the S banks' pins at the north edge, 25 um beyond the last row of VSS bumps,
and the cells of the west column. M9 has 0.4 ohm a square, so the current of
the edge macros crossed 15 squares of a 1.6 um strap to reach a pad.

.. code-block:: text

   VDD  Worstcase IR drop: 1.69e-02 V   Percentage drop: 2.41 %
   VSS  Worstcase IR drop: 2.79e-02 V   Percentage drop: 3.99 %

Fix
===

M8 and M9 carry power alone, so their straps were widened to the kit's
largest width of 2 um and the pitch cut from 10.8 to 6.48 um, which raises
their metal from 30% to 62% of the area. The feed points under the pads grew
from 102 and 80 to 162 and 130.

Result
======

Sign-off's ``ir`` check alone, on this run's layout:

.. code-block:: text

   VDD  Worstcase IR drop: 1.32e-02 V   Percentage drop: 1.89 %
   VSS                                  Percentage drop: 2.17 %

The layout routed with no router violation. Its setup slack fell to
-48.5 ps on the lower tile row's chain inputs, which cross the array on M7
and whose tiles' pins the tree clocked about 100 ps before the registers'
mean; run top_route_08 balances the tiles' pins.
