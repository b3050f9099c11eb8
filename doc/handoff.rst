==============================
Casiquiare-DEI hand-off tables
==============================

.. sectnum::

The tables below hold figures of the layouts of release 1.2, the tile of run
tile_route_03 and the top of run top_route_23, on which both levels passed
their release sign-off (runs signoff_tile_11 and signoff_top_12). The
revision with CTRL.BYPASS leaves the tile and the register copies as they
are; its own figures are in the integration notes, section Revision with
CTRL.BYPASS.

Tile pipeline slack
===================

The routed tile is timed at SS on the flow's extraction with the tile's own
constraints, whose port budgets leave 440 ps outside the tile. Each stage is
named by the cycle in which its registers take their data, as the pipeline
table of the specification counts them, and the weight slots load outside
that count. The testbench's latency is unchanged at 31 cycles for H1 and
4,956 cycles a tile, and every one of the tile's 7,321 registers falls in one
stage. The 45 spare flip-flops, whose D inputs are tied low, fall in none.

The table gives the worst setup slack of each stage. It is the output of
``make tile-stage-slack`` on the tile of run tile_route_03, the tile of
release 1.2 with its spare cells, in the build of the release clone. The
flow's extraction reads the tile's worst setup 5.8 ps lower than the
sign-off does (+9.5 ps against +15.3 ps in run signoff_tile_10).

====== ============================================ ========== ==========
Cycle  Stage                                        Registers  Slack (ps)
====== ============================================ ========== ==========
3      tile input register, weight slot selected    940        +65.4
4      eight 8 x 8 products                         512        +9.5
5      column sum                                   76         +21.8
6      column sum held                              76         +505.3
7      accumulate and requantizer capture           256        +66.5
8      partial products of the scale multiply       384        +11.7
9      partial products summed                      192        +23.7
10     shift and clamp to 10 bits                   128        +17.6
11     round half up, ReLU and saturate             36         +157.0
12     tile output register                         33         +95.7
slots  weight slot load                             4,688      +89.3
====== ============================================ ========== ==========

Cycle 6 holds the column sum for a cycle. The pipeline from the last read to
the write is 14 cycles long, because the sequencer's schedule around the
skip concatenation and the H1 latency of 31 cycles are built on that count,
and the logic after the read fills 13 stages at this clock. The spare stage
stands after the column sum so that the route from each column's adder tree
to its accumulator has a cycle of its own. In the routed tile the
accumulators lie beside their columns, so the stage is a register-to-register
hop with almost the whole period to spare. Moving part of the adder tree
into it would lift cycle 5 (+21.8 ps) but not the tightest stages, cycle 4
(+9.5 ps) and cycle 8 (+11.7 ps), so the stages were left as they are. In
release 1.1, without spares, those two stages had +29.8 ps and +20.4 ps
(run tile_route_02); the spare clusters take sites among the columns, and
the cause of the loss at cycle 4 was not traced further.

Register copies
===============

The top's registers that were copied because placed timing showed a late
path out of them are listed, with their fanout and worst slack before and
after, in the top-level register copies (``flow/top/duplicates.rst``). The
slacks after come from the final placement and the routed layout of release
1.2, run top_route_23 (``make top-copy-slack``, in the build of the release
clone).

The tile's tap, clear and requantize controls reach all 32 multiply
accumulates, so they are copied by design in the RTL, and no copy was added
from placed timing. The table lists them, with the loads of one bit of one
copy.

=================================== ================================ ============
Register                            Copies                           Loads a bit
=================================== ================================ ============
control ``slot_select`` (tap)       8, one for each half column      32
control ``acc_first`` (clear)       4, one for each accumulator      32
control ``acc_capture`` (requant.)  4, one for each accumulator      32
tile ``activation``                 4, one for each column           8
requantizer shift                   2 a column, one for each half    under 32
=================================== ================================ ============

Their worst setup slacks are those of cycles 3 (the tap selects, +65.4 ps),
7 (clear and capture, +66.5 ps) and 10 (shift, +17.6 ps) in the table of the
tile's stages.

Idle power
==========

The idle power is the standard cells' power in the testbench's idle run over
that in its sustained run, both with the clock running at the root. It is
measured by ``make measure-power`` at the typical corner on the routed
netlists of run top_route_23, the tile's eight times, in the build of the
release clone of release 1.2. Both windows come from
runs of the testbench on those netlists, with every cell as its Liberty
function and no delays, so every pin takes its own run's activity.

The table gives the figures in mW.

============== ========= ============ =========
Run            Top cells Eight tiles  Total
============== ========= ============ =========
idle           10.17     0.51         10.67
workload       53.95     87.19        141.14
Idle / load    18.8%     0.6%         7.6%
============== ========= ============ =========

The ratio is within the 15% of the specification. The SRAM macros are left
out, as the limit counts standard cells alone. The runs take no glitch power,
and combinational cells draw nothing at idle, so glitches at full load could
only lower the ratio. Read data behind an SRAM that is not enabled stays
unknown in the simulation, and its changes are not counted; a run with those
data at 0 gave 7.4% against 7.3% on an earlier layout.
