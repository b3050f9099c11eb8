==========================================================
Run top_place_12: the stripes' overflow, sixteen trials
==========================================================

Cause
=====

Global routing of the released layout (run top_route_13) leaves 306 gcell
edges one track over their adjusted capacity, with free tracks on every one.
They lie along x in the logic strips above the banks, between x = 280 and
345 um, in the south stripe (y = 40 to 65 um) and mirrored in the north one
(y = 205 to 235 um). That is the middle band boundary, where the B bank of
band 6 (band 1 in the north) and the A bank of band 5 (band 2) stand back to
back on either side of the tile channel. Both are 42 um tall, and the SRAMs
close M1 to M4, so across those 43 um of x only M6 runs along x below the
logic strip.

Each edge's nets were traced to the registers at their ends, on the guides
that global routing writes. At x = 300 um the south stripe carries about
1,340 nets along x against about 1,600 tracks left after the reserve:

.. code-block:: text

   bank words to the neighbouring feeders     431 to 513
   weight broadcast to tiles 4 and 5          383 to 409
   feature unit's writes to bands 5 and 4     188 to 230
   output unit and output link                 98 to 255
   row channel at the same x, all classes      57 of about 330 tracks

A feeder reads one bank word a cycle, but each band boundary carries the
three words of each band's A, B and S banks in both directions (384 wires),
because the feeder's pick gates stand at the feeder. The placer also draws
every band's schedule registers (``sched``, ``rd_addr``) to the sequencer's
step register in the middle of the array, up to 220 um from their tiles.

Trials
======

Each trial started from the released flow and went to global routing; the
table gives the overflow of the first global route and after repair at
global route (edges), and the placed setup slack. None reached zero. The
trials' scripts are not committed.

=== ================================================================= ============== ============
Key Trial                                                             Overflow       Placed (ps)
=== ================================================================= ============== ============
\-  released layout (run top_route_13)                                282 / 306      +14.6
A   banks flush with the core edge (1.08 um more logic strip)         254 / 250      -0.2
AB  A and the row channel at 6.48 um (2.16 um more strip)             121 / 117      +14.5
DA  A and the eastern pairs' second broadcast stage in the row        7,519 / n.r.   +12.0
    channel
E   first broadcast stage in a box that it fills to half              253 / 239      +14.4
EA  E and A                                                           391 / 315      -188.0
F   E and each feeder's registers in a box over its tile              266 / 233      -98.9
G   AB and E                                                          269 / 205      +14.8
H   AB, E and F                                                       236 / 236      +4.3
R1  AB and the output link's send end at the row channel's west end   72 / 71        -21.6
R2  R1 and F                                                          260 / 298      -52.8
R3  R1 and E                                                          72 / 167       -43.1
R4  R1, E and F                                                       2,463 / 1,398  -287.9
P1  the pick's terms written band by band                             174 / 170      +13.7
P2  R1 and P1                                                         67 / 72        -35.5
Q1  the nine sources numbered band by band                            143 / 133      -24.3
Q2  R1 and Q1                                                         302 / 320      +15.6
=== ================================================================= ============== ============

* A and AB add height to the strips. AB cut the overflow to 117 edges, all
  still at the same back-to-back banks.
* DA put 672 registers in the row channel. Their own wiring overflowed it
  along x, where 3,200 of the first route's 3,518 reported edges lay.
* The broadcast regions keep the placer's other cells out, so the first
  stage's 154 x 17 um boxes left the west ends of the strips nearly empty.
  E shrank each box to 15 x 17 um. The feeders stayed in the middle.
* F held each feeder by its tile. The overflow then moved west, to x = 175
  to 300 um, because the broadcast's second stage followed the first stage
  west.
* R1 took the output link's 94 wires into the row channel, and the output
  unit moved into the west column. That gave the lowest figure, 71 edges,
  but setup after the ECO stage missed by 1.3 ps, and with Q1 added the
  same floorplan gave 320.
* P1 and Q1 changed only the RTL's grouping of the pick. Synthesis regrouped
  the terms by bank set in P1, and in both the pick gates stayed at the
  feeder, so the three words still crossed the boundary.

The trials moved the figure by up to 200 edges either way on changes that
do not touch the cut, so no placement setting closes it with margin.

Result
======

Nothing is kept, and the released layout stays. The class stays in
``signoff/pending`` with 306 edges, and the best trial (R1, 71 edges) is
named there. What limits it is the middle cut of each stripe: the
neighbours' bank words, the broadcast and the feature unit's writes need
most of its tracks. A fix at the cause is in the RTL: select each
neighbour's word beside its banks and register it there, one register of
64 bits for each reading feeder, in place of the three bank registers that
every neighbour now reads. That takes two thirds of the words off each band
boundary at no cost in latency. It changes the bank and feeder interface and
their tests, and it was not begun in this run.
