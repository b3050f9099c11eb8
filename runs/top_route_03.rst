==================================================
Runs top_route_03 to 06: placement and tree trials
==================================================

Each run started from the settings of run top_route_02 and changed what the
table names. Runs 03 to 05 were stopped, and run 06 was kept.

===== ======================================================= =================================
Run   Change                                                  Outcome
===== ======================================================= =================================
03    receiver input registers held in the west column,       placed -73.8 ps, TNS -1.66 ns in
      test ports freed from their case at placement,          the feature unit; stopped at the
      BUFx24 and BUFx16f in the clock trees                   clock tree
04    ready register alone held in the west column, test      46,959 gcell edges over capacity;
      ports freed at placement, BUFx24 and BUFx16f            detailed routing stopped at 30 min
                                                              with 136 violations
05    as 04 without BUFx24 and BUFx16f                        46,746 gcell edges over capacity;
                                                              stopped
06    as 02, test ports freed at the clock tree and routing   3,804 gcell edges over; routed
      only                                                    clean, setup -15.5 ps
===== ======================================================= =================================

Cause
=====

Run 03 filled the west channel, which the feature unit shares. Runs 04 and 05
overflowed the north and south stripes between x = 200 and 450 um, mostly
horizontally, with or without the larger clock buffers, so the cause lay in
freeing the test ports at placement or in the held ready register. Both were
taken out again. Freeing ``scan_mode`` from its case at the clock tree gives it
a buffer tree there, which cleared the 12 slew misses of up to 2.2 ns that run
02 left on it.

Result
======

The table gives run 06 against run 02, at SS on the flow's extraction.

============================= ============ ============
Figure                        top_route_02 top_route_06
============================= ============ ============
Setup (ps)                    -31.4        -15.5
Setup TNS (ns)                -0.23        -0.08
Hold (ps)                     +5.2         +5.3
Router violations             0            0
Slew misses                   12           0
SLVT share, top and tiles     17.3%        17.6%
============================= ============ ============

The worst paths of run 06:

.. code-block:: text

   scan_in[14] -> u_tile[7] (lower row chain, held static)    -15.51
   vin_tlast   -> u_vin.ready_q                               -15.06
   u_feature.u_original[3].chroma_code_q[0] -> f0_data[424]   -10.52
   scan_in[10] -> u_tile[5]                                    -9.59
   u_clock_reset.unit_stage_n[6] -> u_band[7] feeder wb_addr   -8.36
