============================================
Run top_place_02: timing repair at placement
============================================

Cause
=====

The top's placement stage had no timing repair, unlike the tile's, so long
wires kept the slew buffers of run 01. A repair of the saved placement alone
took the worst slack from -939 to -214 ps.

Fix
===

``place.tcl`` repairs setup after the design repair, with 10 ps held back for
the clock tree, as the tile's flow does.

Result
======

The table gives the result.

========== ========== ========== =========
Run        WNS (ps)   TNS (ns)   Util (%)
========== ========== ========== =========
01         -939.0     -268.1     64
02         -234.6     -21.7      64
========== ========== ========== =========

The 32 late registers that remained, by group:

.. code-block:: text

   -234.6  vout_tready -> u_vout.vout_tdata[20]                       d362, 80 ends
   -175.7  scan_in[15] -> u_tile[7].u_tile/scan_in[1]                 d207
   -158.2  u_engine.u_weight_path.st2_data[1][139] -> u_tile[4]       d499
   -120.6  u_engine.u_weight_path.q2_shift[1][0] -> u_tile[4]         d495
    -99.4  u_feature...temporal_2q[1][0] -> u_feature.f0_data[496]    d195
    -86.4  u_engine.u_band[4].u_bank.u_bank_s.rdata[22] -> tile_act_data
    -57.1  u_engine.u_sequencer.seg[0] -> u_band[7].u_feeder.sched_seg_layer[0]
    -47.5  u_clock_reset.core_stage_n -> vout_tvalid                   d400

These paths set the RTL and floorplan changes of run 03. The cell count, hold
and routing estimate of this run were not kept.
