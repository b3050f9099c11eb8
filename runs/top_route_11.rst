======================================================
Run top_route_11: delay buffers in step with the trees
======================================================

Cause
=====

Run top_route_10 met setup after its ECO in the flow's two-corner session,
but with the slow corner alone ``vout_tdata[34]`` missed by 10.1 ps through
seven hold buffers. At FF the output registers, on the free tree, were
clocked 84 ps before the gated reference register, and level with it at SS:

.. code-block:: text

   corner  free tree register  gated reference  difference
   SS      407.8 ps            396.3 ps         +11.5 ps
   FF      216.9 ps            300.9 ps         -84.0 ps

The free tree had been delayed to the gated mean by three regular-Vt
buffers, whose delay falls far more from SS to FF than that of the trees'
SLVT buffers.

Fix
===

The free, aclk and tile branches are delayed with SLVT buffers
(``BUFx2``, ``BUFx3`` and ``BUFx4`` of the SL flavour), up to 32 on a
branch. Nothing else changed, and placement reproduced that of run
top_route_09.

Result
======

The table gives the figures at SS on the flow's extraction, and in a session
with one corner alone as sign-off times.

================================== ============ ============
Figure                             top_route_10 top_route_11
================================== ============ ============
Free / aclk delay buffers          3 / 11 R     5 / 18 SL
Tiles off the mean, clock stage    -3 to +4 ps  -6 to +4 ps
Routed setup (ps)                  -23.3        -4.1
ECO setup / hold (ps)              +0.7 / +5.3  +3.6 / +4.9
ECO cells added or resized         626          339
SS alone, worst setup (ps)         -10.1        +1.1
Global route overflow (edges)      351          403
Router violations after the ECO    0            0
Gated branch, SS (ps)              391.1        392.9
Flat setup / hold (ps)             -39.6 / -2.7 -37.7 / -11.7
================================== ============ ============

Flat timing still fails, on port paths alone: ``vout_tdata`` setup at SS and
``vin_tdata`` hold at FF. In the flat design the constraints' reference
register is drawn from all 76,000 registers, the tiles' among them, and
comes about 45 ps earlier at SS than the reference of the top's own
registers that sign-off and the flow use, which gives ``vout_tdata[15]``
+6.9 ps. Paths across the tiles' edges other than the chain ports meet
setup and hold (+20.8 ps hold at FF). A whole sign-off of this layout was
stopped once its slack and electrical checks had failed; run top_route_12
records those misses and their fixes.
