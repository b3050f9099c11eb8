=============================================
power_recovery_01: threshold voltage recovery
=============================================

Each level now ends its flow with a recovery stage on the routed extraction
(``flow/common/recover_power.tcl``, with ``flow/tile/recover.tcl`` and
``flow/top/recover.tcl``). It moves registers and combinational cells one
threshold voltage up where every path through them keeps a setup guard at
SS (20 ps for the tile, 30 ps for the top, derived in the specification,
section Power recovery) and a hold guard of 6 ps, and every endpoint keeps
the guard or its own slack where that was lower. Clock-tree cells, port
buffers, spares, the top's input chains and port cones, and ``dont_touch``
cells keep their cells. No cell is downsized.

1 Power before and after
========================

The table gives standard-cell power at TT from the testbench's sustained
and idle runs, and leakage at TT and FF, on three layouts: release 1.2
(tile_route_03, top_route_23), the layouts of release 1.3 before recovery
(tile_route_04 at its routing stage, top_route_26 at its ECO stage) and
after recovery (the same runs' recovery stages). Each column is measured by
``make measure-power-split``, power in mW, the whole block's standard cells
unless the row names a level.

=================================== ============= ============== =============
Figure                              Release 1.2   Before         After
                                                  recovery       recovery
=================================== ============= ============== =============
Leakage at TT, whole block          0.769         0.966          0.809
Leakage at FF, whole block          0.482         0.611          0.513
Leakage at SS, whole block          5.341         6.461          5.490
Leakage at TT, top's own cells      0.362         0.420          0.357
Leakage at TT, one tile             0.051         0.068          0.057
Full load at TT                     141.14        144.41         143.56
Idle at TT                          10.67         11.43          11.20
Idle over full load                 7.6%          7.9%           7.8%
SLVT share, all cells               11.6%         16.5%          11.4%
SLVT cells, top and one tile        14,928, 2,746 16,768, 4,464  14,113, 2,786
Standard-cell area, top and tile    14,833,       15,109,        15,109,
(um2)                               4,966         4,977          4,977
=================================== ============= ============== =============

Leakage fell by 16% at TT and FF and 15% at SS from the layouts before
recovery, and stays 5% over release 1.2's at TT, whose hidden recovery
(the repair's finishing step) had given its tile setup away. Full-load
power fell 0.6%, since leakage is under 1% of it at TT.

2 Cells moved
=============

The stage's report gives the cells moved by group and flavour.

=========== ============== ===== ===== =====
Level       Group          From  To    Cells
=========== ============== ===== ===== =====
dei_tile    combinational  SLVT  LVT   767
dei_tile    combinational  SLVT  RVT   891
dei_tile    combinational  LVT   RVT   2,294
dei_tile    registers      SLVT  LVT   19
dei_tile    registers      SLVT  RVT   1
dei_tile    registers      LVT   RVT   27
dei_top     combinational  SLVT  LVT   2,622
dei_top     combinational  LVT   RVT   1,367
dei_top     registers      SLVT  LVT   33
dei_top     registers      LVT   RVT   43
=========== ============== ===== ===== =====

The tile moved 3,999 of its 25,981 candidate cells and the top 4,065 of its
92,086. No cell was downsized.

3 Timing before and after
=========================

The table gives setup at SS and hold at FF before and after recovery, from
sign-off's slack check for each level and from ``make measure-timing`` for
the flat design.

======================== ====================== ======================
Figure                   Before recovery        After recovery
======================== ====================== ======================
dei_tile setup, hold     +40.8 ps, +5.2 ps      +23.6 ps, +5.2 ps
dei_top setup, hold      +9.8 ps at most        +9.8 ps, +5.0 ps
Flat setup, hold         +9.5 ps, +5.1 ps       +9.5 ps, +5.1 ps
======================== ====================== ======================

The tile's figures are from sign-off's slack check of each layout (trial D
of run closure_trace_01 before, run signoff_tile_12 after), and the top's
after from run signoff_top_13. The tile gave up 17.2 ps for its leakage and
keeps +23.6 ps, over the +15 ps floor. The top's layout before recovery was
not signed off on its own: its worst path after, from
``u_engine.out_bank_delay[2][1]`` into ``u_vout.s_word_q[38]`` (+9.8 ps),
holds none of the 4,065 cells that the recovery moved, so it read the same
before, and the top's setup before was +9.8 ps or less. The flat design reads
+9.5 ps before and after.

4 What holds the leakage
========================

After recovery 88% of the leakage at TT lies in SLVT cells (0.712 of 0.809
mW). By group the whole block's leakage is 0.443 mW in combinational cells,
0.176 mW in the clock trees, 0.148 mW in registers, 0.034 mW in spares and
0.009 mW in port buffers. The clock trees, spares and port buffers (0.218
mW, 27%) keep their cells by rule, and so do the top's input chains and
port cones (1,821 SLVT cells). What holds the rest:

* The top moved 4,065 cells where its first recovered layout (run
  top_route_25) moved 13,758. Most of its passes were taken back whole: a
  pass moves cells on other paths, their changed loads and clock pins move
  endpoints that already lay under the guard by a few hundredths of a ps,
  and each endpoint may not go under its own slack by more than 0.01 ps.
  11,470 of the top's combinational cells stay SLVT.
* The tile's combinational cells near its tightest stages (cycles 4, 5 and
  7 to 10, at the 20 ps guard in the flow's read) keep their SLVT cells, 1,759
  in each tile.
* Registers are mostly regular-Vt from synthesis already (17,451 of 18,379
  in the top, 6,208 of 7,321 in a tile).

5 Not done
==========

No cell is downsized. In this kit a smaller drive has another footprint,
and moving it would need legalization and routing again, which the stage
was kept free of. The hold guard is checked in the flow's read only; the
sign-off reads are those of the table above.
