======================================================
closure_trace_01: the tile's lost margin and port skew
======================================================

Release 1.2 left three changes unexplained: the tile's sign-off setup fell
from +28.4 ps (signoff_tile_09) to +15.3 ps (signoff_tile_11) with half its
SLVT cells gone, the CTRL.BYPASS revision's ``clk`` insertion grew 2.1 ps with
no clock wire changed, and its port skew read 36.8 ps against 37 ps. This
record traces each to its cause and gives the fix. The layouts after the fix
are runs tile_route_04 and top_route_26.

1 Tile setup and SLVT share
===========================

Release 1.1's tile was rebuilt from commit ee00d5d and compared stage by
stage with release 1.2's (run tile_route_03), both at four threads. The
table gives the flow's worst setup slack at SS after each stage and the
share of SLVT cells.

=========== ============================ ============================
Stage       Release 1.1 (tile_route_02)  Release 1.2 (tile_route_03)
=========== ============================ ============================
placement   +22.4 ps, 24.5% SLVT         +15.9 ps, 16.4% SLVT
clock tree  +23.2 ps, 20.2%              +21.7 ps, 10.2%
routing     +20.4 ps, 20.0%              +9.5 ps, 10.1%
sign-off    +28.4 ps                     +15.3 ps
=========== ============================ ============================

Neither the spares nor the constraints account for the loss by themselves.
The repair logs do. The router's setup repair ends with a finishing step
(row ``f``) that sizes every cell together for slack and area, on paths that
met as well, and the repair keeps it or takes it back (row ``fx``) by its own
measure. At release 1.1 it was taken back at all three stages. With the
spares in place it was kept at all three, and each kept step moved
thousands of cells off SLVT:

.. code-block:: text

   release 1.1, placement:  30fx |  8738 | ... |  23.188 | ...
                            Resized 8738 instances: 1498 up, 194 down, 7046 VT
   release 1.2, placement:   30f | 13402 | ... |  26.083 | ...
                            Resized 13402 instances: 1537 up, 813 down, 11052 VT
   release 1.1, clock tree: 26fx |     0 | ... |  -3.283 | ...
                            Resized 16 instances: 0 up, 1 down, 15 VT
   release 1.2, clock tree:  26f | 11351 | ... |  13.919 | ...
                            Resized 11356 instances: 748 up, 486 down, 10122 VT
   release 1.1, routing:     2fx |     0 | ... |  12.189 | ...
   release 1.2, routing:      2f |   646 | ... |   6.149 | ...
                            Resized 646 instances: 7 up, 0 up match, 409 down, 230 VT

At routing, with a margin of 0 ps and no path failing, the kept step took the
global-route estimate from +17.9 ps to +6.1 ps: 409 cells smaller and 230 on
a higher threshold voltage. That is most of the 13.1 ps lost at sign-off. The
SLVT share fell at placement and at the clock tree in the same way. Release
1.2's worst sign-off path ends in the products of cycle 4, from
``activation[89]`` to ``g_column[1].u_column.product[3][15]`` (+15.3 ps),
whose capture register was regular-Vt with 29.7 ps of setup time.

The placement picture below shows release 1.2's product registers (red) and
spare cells (blue). Three of the fifteen clusters sit inside the product
registers of columns 0 to 2, so the spares change the placement there, and
with it the repair's measures. They do not cost the margin themselves: with
the finishing step left out, the same spares and placement give +28.1 ps.

.. image:: ../doc/images/tile_products_rel12.png

The picture is drawn by ``flow/tile/stage_picture.py`` from run
tile_route_03's placed DEF.

Five trials from release 1.2's placement and power grid, each read by
sign-off's slack check, separated the stages. Each runs the same netlist
and spares.

===== ============================================= =========== ============ ======= ==========
Trial Change                                        Flow route  Sign-off     SLVT    Area
===== ============================================= =========== ============ ======= ==========
A     finishing step left out at all three stages   +19.0 ps    +28.1, +5.1  20.4%   5,012 um2
B     left out at placement and routing             +16.7 ps    not run      13.0%   5,007 um2
C     left out at routing alone                     +20.3 ps    +25.2, +5.7  10.1%   5,002 um2
D     as A, routing repair with a 20 ps margin      +36.1 ps    +40.8, +5.2  16.5%   5,006 um2
E     as A, clock-tree repair with a 15 ps margin   +25.9 ps    +32.9, +5.7  21.1%   5,009 um2
===== ============================================= =========== ============ ======= ==========

The fix is trial D. Setup repair runs without its finishing step at every
stage of the tile (``-skip_last_gasp``), so that repair repairs and nothing
else, and the routing stage aims at 20 ps on the global routes, which read
about 16 ps under sign-off on the worst paths (+12.4 ps against +28.1 ps in
trial A). Power is recovered once, after routing, against a guard derived
from sign-off (run power_recovery_01). Before that stage the tile signs off
at +40.8 ps, above release 1.1's +28.4 ps.

2 Insertion of the revision
===========================

The revision's ``clk`` insertion at SS (flat, ``make measure-insertion``) was
433.2 ps against the base's 431.1 ps, at the same register,
``u_engine.u_weight_path.u_ram0.wdata_q[41]``, on the gated tree (gated
branch 371.0 ps against 368.9 ps). The change adds no clock cell and routes
no clock net, and the clock pins of its three spare flip-flops were on their
leaves in the base. A comparison of the two extractions, net by net, shows
where the delay comes from: 49 clock nets gained capacitance, all beside the
change's new wires, 13.8 fF in all in sign-off's extraction.

.. code-block:: text

   net                          base        revision    change
   clknet_4_2_0__020948_        31.497 fF   33.081 fF   +1.584 fF
   clknet_leaf_92_clk_free       8.891 fF    9.660 fF   +0.769 fF
   clknet_3_4_0_clk_free        16.029 fF   16.578 fF   +0.549 fF
   clknet_7_34__f__020948_      12.448 fF   12.941 fF   +0.493 fF

The first is a trunk of the gated tree (``_020948_`` is the root gate's
output net) that carries the worst register's branch. The flow's own
extraction gives +2.0 fF on it. The revision's wires, routed with every other
net held, run beside the trunks and add coupling capacitance to them, which
both extractions count as load, and that is the 2.1 ps. No fix was made: a
metal change will always load the wires it passes, and the base leaves it
the room that section 3 gives.

3 Port skew
===========

Sign-off holds the registers on ``clk``'s port paths within 37 ps of their
mean arrival at every corner. On release 1.2 the worst was
``u_engine.u_sequencer.load_scale[0]``, 35.3 ps late at SS (36.8 ps on the
revision, the gated trunk above):

.. code-block:: text

   port_skew/func/SS/clk  0.035258 ns (at most 0.037),
       u_engine.u_sequencer.load_scale[0]$_DFF_P_/CLK at 0.3995, mean 0.3643

That register is the head of scan chain 16, on a path from ``scan_in[16]``,
which the constraints time on ``clk``. The clock-tree stage balanced the
registers of ``vin_*`` and ``vout_*`` alone (241 registers, against sign-off's
245), and it only delayed leaves that were early, so a late register was
never seen. The stage now also takes the registers of the chains' ends on ``clk``
(those of ``scan_in`` and ``scan_out``, 245 registers in all, as sign-off
counts them). A first layout that took them into the delay rounds as well
moved the registers' mean, and its video inputs read 46 ps less setup in
the flow before the ECO stage's repair (run top_route_24, first attempt).
The delay rounds therefore stay on the video ports' registers, and each
chain-end register is then checked alone against the mean of all 245: one
that lies more than 12 ps early gets delay buffers of its own in front of
its clock pin, so that its leaf's other registers keep their clock, and one
that lies more than 12 ps late gets a leaf buffer of its own, moved up its
tree one level at a time while that brings it nearer the mean, never past a
clock gate. On the new base three chain-end registers lay early and none
late:

.. code-block:: text

   Balance: u_engine.u_sequencer.shift_copy[4][1]$_DFFE_PP_/CLK was 23.5 ps early,
            1 delay buffers, now -3.3 ps from the mean
   Balance: u_vout.luma_q[25]$_DFF_P_/CLK was 33.3 ps early, 2 delay buffers,
            now 0.5 ps from the mean
   Balance: u_engine.u_weight_path.scale_held[1]$_DFFE_PP_/CLK was 23.2 ps early,
            1 delay buffers, now -3.0 ps from the mean
   Balance: 245 port registers of vin_* vout_* scan_in* scan_out*, 33 leaf delay
            buffers, 4 register delay buffers, 0 leaf buffers, mean 474.0 ps,
            farthest 11.3 ps from it

Sign-off then read 22.2 ps of port skew at SS on run top_route_25, 14.8 ps
under the limit:

.. code-block:: text

   port_skew/func/SS/clk  0.022164 ns (at most 0.037),
       u_vout.luma_q[25]$_DFF_P_/CLK at 0.4333, mean 0.4111

The worst register is one of the three that got delay buffers, 22.2 ps late
where the placement's estimate put it 0.5 ps from the mean: the routed
buffers delay more than the estimate. Run top_route_26, the layout of the
release, differs from top_route_25 only in its tiles' balance (below) and
reads 19.7 ps at SS at sign-off (run signoff_top_13), 17.3 ps under the
limit. The climb of a late register was not
exercised on this layout, since none lay late.
The revision's port skew on the new base is given in run bypass_eco_02.

4 The rebuilt top
=================

The top is built again on the traced tile, whose views changed its timing
and so its placement. On the first such top with the balance above (run
top_route_25), the gated tree clocked its registers 47 ps later on average
than release 1.2's (mean 411 ps against 364 ps at SS, sign-off's read), the
free tree was delayed to follow it (6 root buffers against 2), and the
latest register of the gated branch, in a tile, sat 402.5 ps after the root
gate, over the 400 ps that the project's insertion check allows:

.. code-block:: text

   INSERTION FAIL: clk 465.4 ps at ss (limit 650), aclk 445.2 ps at ss (limit 765),
       gated branch 402.5 ps at ss (limit 400); over: gated branch

The tiles' registers, the branch's latest sinks, are now aimed 10 ps ahead
of the gated registers' mean (``tile_lead`` in ``flow/top/settings.tcl``),
which gave 394.8 ps on run top_route_26. Why the tree builder made the gated
tree later on this placement was not traced. The top's own setup at sign-off
fell from +35.3 ps to +12.4 ps (run top_route_25) on a path from the gated
tree into the blend's S word on the free tree, from
``u_engine.out_bank_delay[2][0]`` to ``u_vout.s_word_q[6]``, which had
+95.0 ps on release 1.2 and now carries four hold buffers. That path was
not traced further either, and its slack before and after the recovery is
the same (+12.4 ps).

5 Figures before and after
==========================

The table gives the figures of release 1.2 and of the layouts after the
trace, before and after the power recovery. Setup is at SS and hold at FF
from sign-off, port skew and insertion at SS.

==================================== ================= ================= =================
Figure                               Release 1.2       1.3, before       1.3, after
                                                       recovery          recovery
==================================== ================= ================= =================
Tile setup, hold (sign-off)          +15.3, +5.6 ps    +40.8, +5.2 ps    +23.6, +5.2 ps
Tile cells SLVT, LVT, RVT            2,746, 7,482,     4,464, 6,208,     2,786, 4,673,
                                     16,851            16,464            19,677
Tile SLVT share                      10.1%             16.5%             10.3%
Top setup, hold (sign-off)           +35.3, +5.2 ps    +9.8 ps at most   +9.8, +5.0 ps
Top's own SLVT cells                 14,928            16,768            14,113
SLVT share, all cells                11.6%             16.5%             11.4%
Port skew at SS, base                35.3 ps           not read          19.7 ps
Port skew at SS, revision            36.8 ps                             20.6 ps
Insertion clk, aclk, gated branch    431.1, 408.1,                       457.4, 446.2,
                                     368.9 ps                            394.8 ps
Revision insertion clk               433.2 ps                            457.6 ps
Flat setup, hold                     +9.7, +5.3 ps     +9.5, +5.1 ps     +9.5, +5.1 ps
==================================== ================= ================= =================

Release 1.2's figures are those of its release (runs signoff_tile_11,
signoff_top_12, signoff_top_bypass_02). The tile before recovery is trial D
above, read by sign-off's slack check. The top was not signed off before
its recovery: its worst path after holds no cell that the recovery moved,
so it read the same before. The figures after recovery are those of the record sign-off (runs
signoff_tile_12, signoff_top_13, signoff_top_bypass_03) and of the own
checks that ran beside it.

6 Not done
==========

The tile's stages were compared at four threads only. The spares' clusters
were not moved. The revision's coupling onto the clock trunks was not
avoided in its routing, only measured.
