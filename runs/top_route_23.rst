=================================================================
Runs tile_route_03 and top_route_23: spare cells in the base layers
=================================================================

Both levels laid out again with spare cells, the base layers of release 1.2.
The RTL is that of release 1.1. The tile's layout is run tile_route_03 and
the top's run top_route_23, each from synthesis, with the flow of commit
3e2ccb5.

Cause
=====

Release 1.1 holds no spare cells, so no function could change once its masks
are made without new base layers. Each level now places clusters of spare
gates, hold buffers and scan flip-flops after its timing-driven placement,
fixes them, and ties their inputs low (the specification, section Spare
cells). The top's layout needed four further fixes before it passed, each
found by a check on the way.

Fixes
=====

* Setup repair at placement took the port buffer off ``vout_tready``, which
  the sign-off's electrical check refused (``port_buffers``). Every port net
  is now held with its buffer once the ports are buffered.
* The gated and free spare flops of a cluster share the clk chains, and each
  branch kept its own list of chain neighbours, so two spares were spliced
  after one flop and the chain forked. The scan chain trace found it. A flop
  that already leads to a spare is no longer taken.
* A trial route of the change could not reach a spare OR2's output pin beside
  its neighbour's tied input (three end-of-line violations on M2, which three
  further router passes left). Each spare now keeps two free sites on each
  side, and the route of the change on the final base had no violation.
* The tree clocked the output link's registers 63 ps ahead of the mean
  arrival of clk's port registers, against the 37 ps that sign-off allows
  (103 of 245 registers over at SS). The clock-tree stage now delays each
  leaf whose port registers lie early: 75 delay buffers, and sign-off read
  35.3 ps at SS.

The flat timing, insertion and idle power reads counted the spare gates'
open outputs as drivers without parasitics and stopped (3,670 against a
limit of 337). They now count those outputs apart, and the hand-off's port
timing check does the same.

Results
=======

The figures of release 1.1 are those of its release sign-off (runs
signoff_tile_09 and signoff_top_10). Those of release 1.2 come from the
record sign-off of these layouts (runs signoff_tile_10 and signoff_top_11)
and, for flat timing, idle power and the chains, from the project's own
checks in the same build, a clone of commit 2382dbc built from an empty
build folder, which gave the layouts of this run again with the digests of
``flow/digest/`` matched. The table gives both.

============================ ======================= =======================
Figure                       Release 1.1             Release 1.2
============================ ======================= =======================
Tile cells                   26,503                  27,079 (345 spares)
Tile cell area               4,904 um2               4,966 um2 (44.4 spare)
Tile utilization             73.7%                   74.7%
Tile SLVT share, own         20.0%                   10.1%
Tile setup, hold             +28.4 ps, +2.2 ps       +15.3 ps, +5.6 ps
Top cells                    96,856                  100,737 (1,426 spares)
Top cell area                14,676 um2              14,833 um2 (169.0 spare)
Top utilization              62.5%                   62.6%
Routed wire, top             1.48 m                  1.49 m
Insertion, clk and aclk, SS  434.5 ps, 391.8 ps      431.1 ps, 408.1 ps
Port skew at SS              at most 37 ps (passed)  35.3 ps
SLVT share, all cells        18.8% of 308,880        11.6% of 317,369
Top setup, hold              +33.3 ps, +5.4 ps       +35.3 ps, +5.2 ps
Flat setup, hold             +22.7 ps, +4.8 ps       +9.7 ps, +5.3 ps
Idle over full-load power    7.4%                    7.6%
Top chains 16, 17, 18        8,943, 8,944, 492       8,996, 9,020, 496
Global route overflow        37 gcell edges          96 gcell edges
============================ ======================= =======================

The tile's own SLVT share fell from 20.0% to 10.1%, with 270 SLVT spare
gates among the 2,746 SLVT cells; why its repair took fewer SLVT cells was
not looked into. The tile's setup fell by 13.1 ps, and flat timing follows
it: the worst flat path lies inside a tile, from an activation register to a
product register (cycle 4 of the tile's pipeline, +9.5 ps on the tile's flow
extraction). The top's overflow lies where release 1.1's did, most
at band 1's A macro pin edge, and detailed routing ends with no violation
(``signoff/pending``).

Not checked
===========

The overflow stays open as before. DRC is judged, as at release 1.1, on the
windows that sign-off draws.
