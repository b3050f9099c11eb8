==============================
Casiquiare-DEI hand-off tables
==============================

.. sectnum::

The tables below hold figures of the layouts of release 1.3, the tile of run
tile_route_04 and the top of run top_route_26, on which both levels passed
their release sign-off (runs signoff_tile_14 and signoff_top_15). The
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
``make tile-stage-slack`` on the recovered tile of release 1.3 (run
tile_route_04). The power recovery moves cells to a higher threshold voltage
until the paths it touches reach its 20 ps guard on this read, so most
stages end at that guard. The flow's extraction reads the tile's worst
setup 3.6 ps lower than sign-off does (+20.0 ps against +23.6 ps).

====== ============================================ ========== ==========
Cycle  Stage                                        Registers  Slack (ps)
====== ============================================ ========== ==========
3      tile input register, weight slot selected    940        +59.5
4      eight 8 x 8 products                         512        +20.0
5      column sum                                   76         +20.0
6      column sum held                              76         +511.1
7      accumulate and requantizer capture           256        +20.2
8      partial products of the scale multiply       384        +20.0
9      partial products summed                      192        +20.1
10     shift and clamp to 10 bits                   128        +20.6
11     round half up, ReLU and saturate             36         +22.7
12     tile output register                         33         +77.9
slots  weight slot load                             4,688      +82.0
====== ============================================ ========== ==========

Cycle 6 holds the column sum for a cycle. The pipeline from the last read to
the write is 14 cycles long, because the sequencer's schedule around the
skip concatenation and the H1 latency of 31 cycles are built on that count,
and the logic after the read fills 13 stages at this clock. The spare stage
stands after the column sum so that the route from each column's adder tree
to its accumulator has a cycle of its own. In the routed tile the
accumulators lie beside their columns, so the stage is a register-to-register
hop with almost the whole period to spare. Before the recovery the tile's
worst stage read +36.1 ps on the same read (sign-off +40.8 ps), and release
1.2's cycle 4 read +9.5 ps, a loss that run closure_trace_01 traced to the
repair's finishing step.


Register copies
===============

The top's registers that were copied because placed timing showed a late
path out of them are listed, with their fanout and worst slack before and
after, in the top-level register copies (``flow/top/duplicates.rst``). The
fanouts and slacks after come from the final placement and the recovered
routed layout of release 1.3, run top_route_26 (``make top-copy-slack``).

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

Their worst setup slacks are those of cycles 3 (the tap selects, +59.5 ps),
7 (clear and capture, +20.2 ps) and 10 (shift, +20.6 ps) in the table of the
tile's stages.

Idle power
==========

The idle power is the standard cells' power in the testbench's idle run over
that in its sustained run, both with the clock running at the root. It is
measured by ``make measure-power`` at the typical corner on the routed
netlists of run top_route_26, the tile's eight times, in the build of the
release clone of release 1.3. Both windows come from
runs of the testbench on those netlists, with every cell as its Liberty
function and no delays, so every pin takes its own run's activity.

The table gives the figures in mW.

============== ========= ============ =========
Run            Top cells Eight tiles  Total
============== ========= ============ =========
idle           10.64     0.56         11.20
workload       54.99     88.56        143.56
Idle / load    19.4%     0.6%         7.8%
============== ========= ============ =========

The ratio is within the 15% of the specification. The SRAM macros are left
out, as the limit counts standard cells alone. The runs take no glitch power,
and combinational cells draw nothing at idle, so glitches at full load could
only lower the ratio. Read data behind an SRAM that is not enabled stays
unknown in the simulation, and its changes are not counted; a run with those
data at 0 gave 7.4% against 7.3% on an earlier layout.
