=====================================================
Run top_route_02: extraction, SRAM clocks and balance
=====================================================

Changes
=======

The run took every fix of run top_route_01: reports and the tile's views on
the extraction read back as SPEF, no design-rule repair at global route, the
SRAMs clocked 70 ps ahead of their leaf's registers, the free and aclk trees
delayed to the gated tree's mean arrival, and the first weight broadcast
stages held at the west end of their stripes. The root gate's enable now
takes the sequencer's busy copy, which is held beside the gate.

Result
======

Detailed routing ended with no violation in about two minutes, and the GDS
was written. The table compares the two runs, at SS on the flow's
extraction for this run.

=============================== =============== ===============
Figure                          top_route_01    top_route_02
=============================== =============== ===============
Setup, routed (ps)              -111.6 (est.)   -31.4
Setup TNS, routed (ns)          -10.39 (est.)   -0.23
Hold, routed (ps)               -7.1            +5.2
Hold buffers at the clock tree  7,578           5,840
SRAM inputs among hold ends     1,491           249
Router violations               0               0
Standard cells                                  104,505
SLVT share of the top's cells                   11.9%
=============================== =============== ===============

The worst paths were port paths. ``vin_tlast`` reached ``u_vin.ready_q``
through five buffers, because the register's loads drew it 130 um from the
port into the north stripe, and ``vout_tready`` met the output link's counters
75 ps behind the mean clock arrival of the port budget.

.. code-block:: text

   vin_tlast   -> u_vin.ready_q                 -31.38
   vout_tready -> u_vout_link.stored_q[2]       -21.80
   vout_tready -> u_vout_link.vout_tuser[2]     -19.99
   u_vout.low_product_q[21] -> delta_q[28]      -13.70

The flat insertion measurement on this layout gave 454.0 ps for ``clk`` and
444.2 ps for ``aclk`` at SS, and 427.7 ps for the gated branch counted from
the root gate's clock input. The flow's electrical report listed 12 slew
misses of up to 2.2 ns on ``scan_mode``, which fans out to the reset copies
and is held constant, so repair left it unbuffered.

Not checked
===========

The whole sign-off of this layout ran as run signoff_top_01.
