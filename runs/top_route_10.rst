===============================================
Run top_route_10: the tiles' own clock branches
===============================================

Cause
=====

In run top_route_09 the tree builder hung each tile's clock pin on a leaf of
its own tree. The branches to tiles 3, 4 and 5, farthest from the root gate,
brought their registers 29 to 46 ps after the gated registers' mean at the
clock stage, and a delay buffer can only make a tile later. Moving such a
tile's pin up its tree (tried on the placement of run top_route_09's
successor, not kept) made it later still, up to 211 ps, because the pin then
hung on a long wire from a buffer far away.

.. code-block:: text

   Balance: u_tile[3]  delayed by 0 buffers, registers at 476.4 ps against 439.4 ps
   Balance: u_tile[4]  delayed by 0 buffers, registers at 468.2 ps against 439.4 ps
   Balance: u_tile[5]  delayed by 0 buffers, registers at 485.7 ps against 439.4 ps

Fix
===

The tiles' clock pins come off the gated net before the tree is built. Each
then gets a branch of its own: a buffer on the root gate's output, a row of
tree buffers along the north strip to the tile's pin column at most 60 um
apart, and one in the row channel for the lower row. The branches arrive
early, and delay buffers, each tried in place and kept only when it brings
the tile nearer the mean, put every tile in step. Global routing also keeps
less reserve on the layers along x (M2 0.20, M4 and M6 0.15, the rest 0.25),
because M6 loses a further 12% to the power straps and is the only layer
along x over the SRAMs.

Result
======

The placement is that of run top_route_09, which the same scripts
reproduced exactly. The table gives the figures at SS on the flow's
extraction.

================================ ============ ============
Figure                           top_route_09 top_route_10
================================ ============ ============
Tiles off the mean, clock stage  -46 to +5 ps -3 to +4 ps
Global route overflow (edges)    2,815        351
Routed setup (ps)                -8.5         -23.3
ECO setup / hold (ps)            -8.5 / +5.3  +0.7 / +5.3
ECO cells added or resized       137          626
Router violations after the ECO  0            0
Gated branch, SS (ps)            382.4        391.1
Flat setup / hold (ps)           not run      -39.6 / -2.7
================================ ============ ============

The ECO closed the routed setup, but in a session with the slow corner alone,
as sign-off times, the output ports ``vout_tdata[34]`` and ``scan_out[12]``
still missed by 10.1 and 6.3 ps, and flat timing missed by 39.6 ps on the
same ports. Each of those paths carries up to seven hold buffers: at FF the
output registers, on the free tree, were clocked 84 ps ahead of the gated
reference register, while at SS they were level with it. The free tree had
been delayed to the gated mean by three regular-Vt buffers, whose delay
shrinks far more from SS to FF than that of the trees' SLVT buffers. Run
top_route_11 takes delay buffers of the trees' own threshold voltage. The
global route overflow that remains sits over the south banks of bands 6 and
5, by one or two tracks on each edge.
