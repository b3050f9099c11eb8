=====================================================
Run top_route_01: first clock tree and route of the top
=====================================================

Setup
=====

The placed top of run top_place_10 was taken through the new clock-tree and
routing stages. The clock port drives the root gate and its enable flop
directly, a root buffer carries the free registers, the SRAMs' clock pins
are taken off before the tree is built and hung on a leaf buffer of their
own after it, and the trees are built at both corners with a skew limit of
30 ps.

Result
======

Detailed routing ended with no violation, and the design was written to GDS
with the tiles' layouts. The table gives the flow's figures.

=============================== ============ ============
Stage                           Setup (ps)   Hold (ps)
=============================== ============ ============
Clock tree, placement wires     +13.4        -11.7
Route, global-route estimates   -111.6       -7.1
=============================== ============ ============

The trees came out as follows, with latencies from each tree's root net.

============ ======== ================ ========== ======
Tree         Sinks    Latency (ps)     Buffers    Depth
============ ======== ================ ========== ======
free clk     3,094    266 to 276       155        9
gated clk    14,466   186 to 325       1,011      14
aclk         492      158 to 161       28         4
============ ======== ================ ========== ======

Causes found
============

The run showed five faults, each fixed for the next run.

* The reports after extraction still used the global-route estimates,
  because the timer takes an extraction only through SPEF. The tile's timing
  views had the same fault and carried no wire parasitics at all. Both now
  write and read the SPEF first.
* Repair of the design rules at global route added 25,285 buffers, of which
  repair of setup then removed 11,866. It is left out at routing, as in the
  tile.
* Hold repair added 7,578 buffers at the clock tree, and 1,491 of the
  endpoints were SRAM write-data pins, which need 50 ps of hold. Each SRAM
  is now clocked 70 ps ahead of the registers of its nearest leaf.
* The aclk tree ended 236 ps ahead of the gated tree, with which its
  configuration registers exchange data. The free and aclk trees are now
  delayed at their roots to the gated tree's mean arrival.
* The lower tile row's first weight broadcast stage was placed at the east
  end of the south stripe, 423 um from the weight RAMs' read registers, and
  the worst path ran through 20 buffers. Both first stages are now held at
  the west end of their stripes during global placement.

Not checked
===========

The sign-off command was not run on this layout.
