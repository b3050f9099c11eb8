=================================================================
Runs top_route_15 to top_route_18: read words selected at the banks
=================================================================

Four layouts of the top, each taken from synthesis or from the stage that
changed through its ECO stage, on the released tile. The last one went to
the whole sign-off.

Cause
=====

Run top_place_12 traced the overflow at the middle band boundary of each
stripe to the neighbour read path: every bank returned the words of its A, B
and S macros from three read registers, and the feeders of bands k - 1, k
and k + 1 each picked one of them, so each boundary carried 384 wires of
read data where the schedule moves one word each way. Run top_route_14 cut
the overflow to 57 edges with a change there, but its ECO stage missed the
receiver's input window (setup -5.0 ps, hold -14.2 ps), which had moved by
about 20 ps from the release's.

Fixes
=====

top_route_15
  The RTL change of the specification's bank layout section: each bank
  registers, for each of its three readers, the word of the macro that the
  reader asked for, or zero; the macro wrappers lose their read register;
  the feeder picks among three words. The ECO stage gives the buffers on
  each input port's chain their SLVT cell.

top_route_16
  As 15, with the first weight broadcast stage held over 1.2 tile widths in
  place of 1.5, ending 5 um short of band 1's A macro, whose pin edge held
  most of the remaining overflow, and with the SRAM clock climb bounded (see
  17). Not kept.

top_route_17
  As 15, with the broadcast region back at 1.5 tile widths. Sign-off failed
  the slew of nine SRAM leaf buffers on run 15 (0.343 ns against 0.32): each
  SRAM's leaf buffer climbs the tree until the SRAM is clocked 70 ps ahead of
  its leaf's registers, and nine of them hung on one level-2 net of the
  south stripe. The climb now stops below a net whose estimated slew at SS
  would pass 250 ps.

top_route_18
  As 17, with the input chains repaired once on the routed extraction. A
  one-corner session on run 17 showed the receiver's registers, on the free
  tree, clocked 52 ps after the budgets' reference at FF and 59 ps before it
  at SS, so its inputs have setup at SS and hold at FF in one narrow window.
  The hold buffers that the clock-tree and routing stages had put on the
  chains read 42 ps of hold at FF, where 25 ps of flow margin and 10 ps of
  uncertainty need about 35, and they cost about twice their FF delay in
  setup at SS. The ECO stage now takes the chains' hold buffers out, gives
  every buffer left on a chain its SLVT cell, repairs setup, and repairs hold
  with SLVT buffers alone.

Result
======

Flow figures at SS, and the receiver's worst input paths timed in sessions of
one corner each on the flow's extraction (the way sign-off times them). The
release's layout is run top_route_13.

============================================ ======== ======== ======== ======== ========
Figure                                       13       15       16       17       18
============================================ ======== ======== ======== ======== ========
Registers after synthesis                    18,558   18,379   18,379   18,379   18,379
Cells after synthesis                        52,408   52,059   52,059   52,059   52,059
Placed setup slack (ps)                      +14.6    +13.7    not read +13.7    +13.7
Global route overflow, first (edges)         282      21       363      41       41
Global route overflow, after repair (edges)  306      15       360      36       36
Detailed route violations                    0        0        0        0        0
Routed setup before the ECO (ps)             -33.2    -24.3    -34.6    -17.8    -17.8
ECO setup / hold (ps)                        +6.9 /   +4.4 /   +8.9 /   -3.3 /   +4.9 /
                                             +5.2     +3.1     +5.5     +3.6     +5.3
Receiver setup at SS, one corner (ps)        +9.8     +6.5     not read -1.4     +9.5
Receiver hold at FF, one corner (ps)         +46.8    +35.7    not read +42.5    +31.4
Sign-off slack and electrical                pass     slack    not run  not run  pass
                                                      pass,
                                                      slew
                                                      fails
============================================ ======== ======== ======== ======== ========

The synthesized netlist has fewer registers than the release's although each
bank gains read registers: synthesis removes a bank's register for a reader
that does not exist (band 0's reader 0, band 7's reader 2), and the output
unit's S register keeps only the 48 bits that the output unit reads, where
before all 64 bits of every macro's read register fed a feeder.

Run 16 moved the overflow rather than removing it: 272 of its 360 edges lie
between x = 200 and 240 um in the north stripe, where the broadcast region
now ended against band 1's A macro. Runs 17 and 18 keep the overflow at 36
edges, scattered in ones and twos: seven beside band 1's A pin edge, the rest
in the south stripe's logic strip. Detailed routing ends with no violation
in every run.

Sign-off of slack and electrical on run 18, alone:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 232 s
   PASS  slack        36 of 36 items passed, 234 s
   figures: period_ns=0.74 setup_slack_ns=0.011635 hold_slack_ns=0.005201

Checks on the RTL change: the engine bench on a generated case gave the same
output as the released RTL (same bank images, 5,202 cycles for the tile)
and caught all 15 of its faults (``tb/engine/mutate.py``); the engine proof
of the tile-port rules passed and failed on its fault (``make -C tb/formal
engine engine-fault``). The top-level bench, coverage and mutants ran in the
whole sign-off of run 18.

Whole sign-off
==============

``make signoff SIGNOFF_FLAGS=--record`` on commit 0ed75b7 (runs
signoff_tile_06 and signoff_top_07), excerpt of the top's run:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 243 s
   PASS  bench        16 of 16 items passed, 262 s
   PASS  electrical   13 of 13 items passed, 371 s
   PASS  slack        36 of 36 items passed, 373 s
   PASS  clocks       16 of 16 items passed, 788 s
   PASS  ir           2 of 2 items passed, 986 s
   PASS  routing      6 of 6 items passed, 1289 s
   PASS  mutants      2 of 2 items passed, 1445 s
   PASS  drc          3 of 3 items passed, 1958 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dei_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's own checks in the same call:

.. code-block:: text

   SCAN SHIFT PASS: dei_top, 19 chains, 9200 shift cycles, longest chain 8944 flops (6.0 s)
   VT SHARE PASS: 54574 of 308767 cells are SLVT, 17.7% (at most 28%)
   INSERTION PASS: clk 454.5 ps at ss (limit 650), aclk 423.0 ps at ss (limit 765), gated branch 372.4 ps at ss (limit 400)
   FLAT TIMING PASS: setup +8.4 ps (func ss), hold +4.8 ps (func ff), limit 0; across tile edges setup +29.0 ps (func ss), hold +37.6 ps (func ff)
   IDLE POWER PASS: idle 7.3% of full load (limit 15%), standard cells 10.42 of 142.86 mW at tt
   SIGNOFF PASS dei_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The worst setup path at SS starts at the feature unit's ``lane_q`` (+11.6
ps); the receiver's inputs follow at +18.6 ps. The worst hold at FF is
+5.2 ps, in the feature unit.
