================================================
Run top_place_03: registered channels and copies
================================================

Cause
=====

Run 02 left far channels that crossed the die in one cycle of logic, and
registers that drove far or wide fanout.

Fix
===

The RTL changes are listed below, each for a group of run 02.

* The output unit's stream crosses the die in a new output link, with
  registers at both ends and credits back, into a 4-beat buffer at the east
  ports. The port end reports the tile end, so ``vout_tready`` drives only
  local logic.
* The weight path's second stage has a copy for each pair of tiles.
* Each band's bank registers the feature unit's writes on arrival.
* The feeders decode their read select a cycle ahead into two copies of
  each pick.
* The sequencer keeps the segment's layer and pass in registers of their own.
* The core reset has 15 copies, one for each unit and tile.
* The lower tile row's chain ports moved to the south edge.

The floorplan held the video units in the west column and the link's port end
in the east column.

Result
======

The table gives the result.

========== ========== ========== =========
Run        WNS (ps)   TNS (ns)   Util (%)
========== ========== ========== =========
02         -234.6     -21.7      64
03         -19.6      -0.2       68
========== ========== ========== =========

The timing met the goal, but the cells grew by 83% in placement, to 68% of
the core, and the routing estimate ended at 7.2 of the target in the top 1%
of bins (3.4 horizontal in the top 5%). The outline therefore had to follow
(run 04). The placement had 142,182 instances.
