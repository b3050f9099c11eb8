============================================
Run top_route_13: 25 ps of input hold margin
============================================

Cause
=====

Run signoff_top_03 missed hold at FF by 1.5 ps on four ``vin_tdata``
inputs, which the flow read at +5.3 ps with its margin of 15 ps on the
inputs' minimum delays.

Fix
===

The margin is 25 ps. Nothing else changed: placement and clock trees came
out as in run top_route_12.

Result
======

The table gives the flow's figures at SS and sign-off's slack and electrical
checks, run alone on this layout.

================================== ============ ============
Figure                             top_route_12 top_route_13
================================== ============ ============
Routed setup, before the ECO (ps)  -23.7        -33.2
ECO setup / hold (ps)              +7.8 / +5.3  +6.9 / +5.2
ECO cells added or resized         452          549
Global route overflow (edges)      321          306
Router violations after the ECO    0            0
Sign-off setup (ps)                not run      +16.8
Sign-off hold (ps)                 -1.5         +5.1
Sign-off electrical                pass         pass
================================== ============ ============

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 708 s
   PASS  slack        36 of 36 items passed, 714 s
   figures: period_ns=0.74 setup_slack_ns=0.016802 hold_slack_ns=0.005076

This layout went to the whole sign-off as run signoff_top_04.
