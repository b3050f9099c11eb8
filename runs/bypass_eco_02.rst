==============================================
bypass_eco_02: CTRL.BYPASS made on release 1.3
==============================================

The CTRL.BYPASS change was made again by ``make eco-bypass`` on the routed,
recovered top of release 1.3 (run top_route_25). The start check first
compared the rebuilt top with the new digest of its base layers and passed.
The connect step found its spares by query as before and took 42 of them
(40 on release 1.2): 3 SDFHx1, 16 OR2, 3 AO22, 2 AOI22, 2 AND2, a NOR2, a
NAND2, 3 inverters, the HB1 hold buffer, and 10 BUFx4, of which five repeat
the two die crossings every 100 um and the rest drive the change's nets.

.. code-block:: text

   ECO: 42 spares used, 100 nets touched
   ECO route: 100 held nets with wire in 6 regions of violations routed again
   ECO route: 0 routing violations, 0 nets breaking antenna rules, 0 nets open
   ECO route: 200 nets routed into build/eco_bypass/8_routed.def
   ECO: change setup 26.0 ps, hold 41.3 ps; whole setup 1.1 ps, hold 5.7 ps

1 Edit of the change's scripts
==============================

The first routing of the 100 touched nets, with every other net held, left
7 violations on M2 after four passes, all at the pins B1 and B2 of
``spare_c47_ao22_1`` (x 60.0, y 261.0 um), between three of the change's own
nets (``eco_bypass``, ``_054433_`` and ``_025885_``):

.. code-block:: text

   violation type: Lef58EolKeepOut
       srcs: net:_025885_ net:_054433_
       bbox = (59.9810, 260.9640) - (60.0070, 260.9640) on Layer M2
   violation type: Metal Spacing
       srcs: net:_054433_ net:eco_bypass
       bbox = (60.0440, 260.9640) - (60.0610, 260.9820) on Layer M2

On release 1.3 the cluster sits among dense control logic, and the held
wires around the AO22 left the router no second way to its pins. The route
step (``flow/eco/route_nets.tcl``, ``flow/eco/eco.mk``) now writes each
violation's box, grown by 1.5 um, when it fails, and make runs it once more
with the held nets that have wire in those boxes routed again with the
listed ones. The second attempt routed 100 such nets with the change's 100
and left no violation. The wiring check allows the nets of both lists, which
the route step writes out. This is the only edit of the change's scripts for
the new base; ``flow/eco/bypass.tcl`` is unchanged.

2 Sign-off
==========

The record sign-off of the revision (run signoff_top_bypass_03, in this
project's build) gave SIGNOFF PASS, 30 checks passed, with the frozen items
and every goal held: setup +9.7 ps at SS, hold +5.0 ps at FF, port skew
20.6 ps at SS (16.4 ps under the limit; the base reads 19.7 ps), no cell
added, removed, moved or resized, and V7 to M9 unchanged. The own checks of
the revision passed in the clean clone: floorplan (42 spares in use), four
state, scan shift through all 19 chains, SLVT share 11.4%, insertion (clk
457.6 ps, aclk 446.9 ps, gated branch 394.8 ps), flat timing (+9.0 ps,
+5.1 ps), idle power 7.8%, the equivalence proof and both its faults, the
wiring check, the start check's fault, and the patched bench (18 runs) with
its four faults. The fault on the change's spare AND2 was found different
this time (exit 1), where on release 1.2 it ended with no answer. The
revision's release run (signoff_top_bypass_04) had not ended when the
session's time for landing came.

3 Not checked
=============

The nets routed again in the second attempt are not held to their old
length, only to the layers and the timing of the whole.
