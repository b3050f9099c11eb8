=================================================================
Runs top_route_19 to top_route_22: the root clock gate
=================================================================

Four layouts of the top from the clock-tree stage on, on the released tile
and the RTL of commit 89e155a. Run 18 is the layout before them.

Cause
=====

The receiver's inputs have setup at SS and hold at FF in one narrow window.
The notes of run 18 gave the free tree's registers as clocked 52 ps after
the budgets' reference at FF and 59 ps before it at SS, and took the root
gate as the cause: the RTL instantiates an RVT ``ICGx1`` there, whose delay
grows more from FF to SS than the trees' SLVT buffers.

``make top-clock-offsets`` now splits the ``clk`` registers by the branch
that clocks them and times each corner in a session of its own, as sign-off
does. On run 18 the branches' means lay within 4 ps of the reference at both
corners. The free branch moved 6.8 ps against it from SS to FF and the gated
branch 1.4 ps the other way, so the gate's part of the drift was about 8 ps.
The receiver's registers themselves sat 12 ps after the reference at SS and
20 ps after it at FF.

The rest of the 52 and 59 ps is on-chip variation. An input's setup check
takes the reference register's late arrival against the capture register's
early one, and its hold check the reverse. The two clock paths share only
the port, so each check carries the 5% derates of about 380 ps of tree on
both sides, and no reconvergence credit. The report lines below are from the
worst input paths of run 18 in one-corner sessions.

.. code-block:: text

   SS setup   424.79 ^ u_engine.out_bank_delay[0][0]$_DFF_P_/CLK  (reference, late)
             1106.71 ^ u_vin.beat_data_q[19]$_DFF_P_/CLK          (capture, early, 740 later)
   FF hold    225.01 ^ u_engine.u_band[0].u_bank.f0_addr_q[1]$_DFF_P_/CLK  (reference, early)
              280.74 ^ u_vin.beat_data_q[16]$_DFF_P_/CLK          (capture, late)

Fixes
=====

top_route_19
  The clock-tree stage finds the root gate by query once the trees are
  built, tries the SLVT ``ICGx1`` to ``ICGx5`` in its place, and keeps the
  one that clocks the gated tree's first buffers earliest at SS. It kept
  ``ICGx1_ASAP7_75t_SL``, because the gate drives one tree buffer. The free
  and AXI4-Lite trees are balanced against the gated registers after it, as
  before. The tile keeps its own gates, so it is unchanged.

top_route_20
  As 19, with the ECO stage's repair of the input chains left out (plain
  setup and hold repair on the routed extraction), to see whether the chains
  still need it. Not kept.

top_route_21
  As 19, with the flow's hold margin on the inputs' minimum delays cut from
  25 to 10 ps. The flow's two-corner sessions read the receiver's hold at FF
  within 1.3 ps of a one-corner session on run 19, where the margin was set
  for 13 ps. Not kept.

top_route_22
  As 19, with the constraints' comment on that margin reworded. Its figures
  equal run 19's.

Result
======

Offsets and receiver slacks are from ``make top-clock-offsets`` and
one-corner sessions on the flow's extraction. The insertion figures are from
``make measure-insertion`` (flat, late arrivals with derates). The window's
offsets are the capture register's early arrival less the reference's late
one at SS, and the capture's late arrival less the reference's early one at
FF, on the worst input path.

======================================== ============= ============= =========== ===========
Figure                                   18            19, 22        20          21
======================================== ============= ============= =========== ===========
Root gate                                ICGx1 RVT     ICGx1 SLVT    as 19       as 19
Root gate delay, SS / FF (ps)            47.5 / 22.3   27.5 / 15.5   as 19       27.4 / 15.5
Gated branch offset, SS / FF (ps)        +0.6 / -0.8   -0.4 / -0.4   as 19       -0.5 / -0.4
Free branch offset, SS / FF (ps)         -2.9 / +3.9   +2.1 / +1.8   as 19       +2.4 / +1.9
Receiver registers' offset, SS / FF (ps) +12.2 / +19.9 +16.9 / +17.2 not read    not read
Window offset, SS setup / FF hold (ps)   -58.1 / +55.7 -50.4 / +51.6 not read    not read
Delay buffers, free / aclk tree          6 / 17        5 / 15        as 19       5 / 15
Receiver setup at SS (ps)                +6.8          +18.2         +1.1        +7.6
Receiver hold at FF (ps)                 +31.2         +35.1         +29.3       +31.0
ECO setup / hold (ps)                    +4.9 / +5.3   +18.2 / +5.5  +1.1 / +3.0 +7.6 / +5.8
Insertion clk, SS / FF (ps)              454.5 / 288.3 434.5 / 285.1 not read    not read
Insertion aclk, SS / FF (ps)             423.0 / 265.1 391.8 / 246.5 not read    not read
Gated branch, SS / FF (ps)               372.4 / 248.3 374.5 / 252.4 not read    not read
Global route overflow, first / repaired  41 / 36       39 / 37       39 / 37     37 / 35
======================================== ============= ============= =========== ===========

With the SLVT gate the two branches scale alike: their offsets from the
reference move by 0.3 ps between the corners, against 8 ps before, and the
receiver's registers sit 17 ps after the reference at both corners. The
clock tree is 20 ps shorter at SS, the free and AXI4-Lite trees need fewer
delay buffers, and the window's offsets shrank by 7.7 ps at SS and 4.1 ps at
FF. The gated branch, counted from the gate's output to the latest gated
register, is 2 ps longer, although the clock reaches the gate's output 22 ps
earlier at SS (60.1 against 82.1 ps). Its latest register, a bank read
register of band 3, lies on a leaf that the tree builder balanced
differently.

The ECO stage's repair of the input chains is still needed. Without it
(run 20) the receiver's setup at SS fell to +1.1 ps. Cutting the inputs'
hold margin (run 21) left the receiver's hold at FF at +31.0 ps, so that
margin is not what holds the window's hold side, and the run's repair ended
10 ps worse in setup. Both repairs stay. The rest of the window is the
derates' 50 ps on each side, which only a shorter tree or a clock path
shared with the reference (a common trunk, or gating nearer the leaves)
would take back.

Sign-off of equivalence, electrical, slack and clocks on run 22, alone:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 42 s
   PASS  electrical   13 of 13 items passed, 240 s
   PASS  slack        36 of 36 items passed, 241 s

The overflow did not move with the gate. The congestion report of run 22
lists its edges where run 18's were: 23 in the north stripe, at band 1's A
macro pin edge (x near 223 um) and near band 2's A macro (x near 325 um),
and 13 in the south stripe's logic strip at the same x.

Whole sign-off
==============

``make signoff SIGNOFF_FLAGS=--record`` on the layout of run 22 (runs
signoff_tile_08 and signoff_top_09), excerpt of the top's run:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 327 s
   PASS  slack        36 of 36 items passed, 361 s
   PASS  clocks       16 of 16 items passed, 778 s
   PASS  ir           2 of 2 items passed, 942 s
   PASS  routing      6 of 6 items passed, 1111 s
   PASS  mutants      2 of 2 items passed, 1412 s
   PASS  drc          3 of 3 items passed, 1937 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dei_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's own checks in the same call:

.. code-block:: text

   SCAN SHIFT PASS: dei_top, 19 chains, 9200 shift cycles, longest chain 8944 flops (4.7 s)
   VT SHARE PASS: 58034 of 308880 cells are SLVT, 18.8% (at most 28%)
   INSERTION PASS: clk 434.5 ps at ss (limit 650), aclk 391.8 ps at ss (limit 765), gated branch 374.5 ps at ss (limit 400)
   FLAT TIMING PASS: setup +22.7 ps (func ss), hold +4.8 ps (func ff), limit 0; across tile edges setup +45.8 ps (func ss), hold +31.3 ps (func ff)
   IDLE POWER PASS: idle 7.4% of full load (limit 15%), standard cells 10.57 of 143.37 mW at tt
   SIGNOFF PASS dei_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The top's setup at sign-off is +33.3 ps (+11.6 on run 18) and its hold
+5.4 ps (+5.2). Standard-cell area grew 1.9% (14,676 against 14,401 um2),
routed wire is 1.479 m (1.480), and the SLVT share rose from 17.7 to 18.8%
of all cells. The equivalence, four-state and scan shift checks passed on
this layout in the same call.

Release sign-off
================

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit ee00d5d,
built from an empty build folder (runs signoff_tile_09 and signoff_top_10),
then ``make handoff`` and ``make handoff-check`` in the same clone. The
routed DEFs and netlists of both levels have the checksums of runs
tile_route_02 and top_route_22, and every figure of the top's report equals
run signoff_top_09's. The tile's mutant figures are lower, because a release
counts the top-level bench alone.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dei_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   ENGINE BENCH PASS: seed 1, one tile in 5202 cycles, 3 short core resets (1.4 s)
   ENGINE FAULTS PASS: 21 of 21 caught (10 s)
   PROOFS PASS: 11 of 11 tasks ended PASS (308 s)
   PROOF FAULTS PASS: 3 of 3 tasks ended FAIL (45 s)
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dei_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PORT TIMING PASS: 30 ports, 120 figures within 10 ps of the flat design, worst +1.57 ps at scan_out[0] out_late fall
   LEF PINS PASS: dei_top, 394 pins and 561 shapes equal in layer and box, outline 551.664 x 275.94 um

The lock check is not applicable in the clone, which has no lock beside it.
It passed in runs signoff_tile_08 and signoff_top_09 on the same layouts.
