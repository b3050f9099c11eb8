=====================================
Casiquiare-DEI specification
=====================================

.. sectnum::

Design
======

Casiquiare-DEI converts 1080i60 video to 1080p60 and reduces noise. It is one
instance in a TV picture processor. The frame-store DMA delivers a window of
60 x 28 pixels taken from three fields (previous, current and next, 14 lines
each). The block builds an 8-channel INT8 feature map from the fields, runs a
two-scale U-Net over it on eight array tiles, and blends the network's luma
residual into a motion-adaptive fallback. The 48 x 16 output tile at the
centre of the window leaves on an 80-bit AXI4-Stream. Weights, scales and the
layer table are loaded over AXI4-Lite.

The block is built in two levels. ``dei_tile`` is the hardened array tile and
is placed eight times. ``dei_top`` holds the 30 SRAMs, the eight band feeders,
the sequencer, the feature and fallback units and the interfaces. Ports and
registers are given in the Casiquiare-DEI interface specification.

The sizing parameter is ``COLUMNS`` in ``dei_pkg``, the number of output
channels that a tile computes in parallel. It is 4. The first synthesis of the
tile at the slow corner gave the counts below (registers kept, before scan,
clock tree and buffering).

======= ======== ========= ===========
COLUMNS Cells    Registers Area (um2)
======= ======== ========= ===========
2       11,887   3,677     2,028.8
3       17,547   5,499     3,034.5
4       23,453   7,321     4,038.2
5       29,080   9,143     5,023.7
======= ======== ========= ===========

COLUMNS = 5 comes nearest the planned 34,000 cells a tile but is not used. Its
slot word of 320 bits is wider than the two weight memories' 256 bits, and it
saves no cycle, because the output channel counts of the layers (4, 16, 8, 8
and 2) need as many passes of five columns as of four. The tile is therefore
about 23,500 cells, not 34,000, and the planned sizes in the floorplan are
taken from this count.

Window geometry
===============

A window has 28 rows (R = 0 to 27) and 60 columns (C = 0 to 59). The current
field holds the rows of one parity p, and the previous and next fields hold
the rows of the other parity. Parity p is carried in ``vin_tuser`` on the
first beat of the window.

The table below maps field lines to window rows.

=============== ========================= ==============================
Field           Line l (0 to 13) lies at  Values
=============== ========================= ==============================
previous (f=0)  R = 2l + (1 - p)          Yp, Cp
current (f=1)   R = 2l + p                Yc, Cc
next (f=2)      R = 2l + (1 - p)          Yn, Cn
=============== ========================= ==============================

A row R is original when (R mod 2) = p and interpolated otherwise. Every value
is an unsigned 10-bit code. Chroma is 4:2:2, so C alternates between Cb (even
columns) and Cr (odd columns).

The network works on two domains. The full-resolution domain is 56 x 24
pixels (r = 0 to 23, c = 0 to 55) at window row R = r + 2 and column
C = c + 2. The half-resolution domain is 28 x 12 pixels. The output tile is
48 x 16 pixels (oy = 0 to 15, ox = 0 to 47) at R = oy + 6 and C = ox + 6, which
is full-resolution pixel (oy + 4, ox + 4).

Fallback
========

The fallback gives a luma value FY and a chroma value FC at every window pixel
with 1 <= R <= 26 and 1 <= C <= 58.

On an original row, FY = Yc(R, C) and FC = Cc(R, C).

On an interpolated row the motion is m = \|Yp(R, C) - Yn(R, C)\|, and the
threshold TH is the ``MOTION_TH`` register, copied at tile start.

* Static (m <= TH): the fields are woven. FY = (Yp + Yn + 1) >> 1 and
  FC = (Cp + Cn + 1) >> 1.
* Moving (m > TH): the luma is interpolated along the best of three edge
  directions. For d in {-1, 0, +1}, a(d) = Yc(R - 1, C + d),
  b(d) = Yc(R + 1, C - d) and e(d) = \|a(d) - b(d)\|. The direction d* is 0
  if e(0) <= e(-1) and e(0) <= e(+1), else -1 if e(-1) <= e(+1), else +1.
  FY = (a(d*) + b(d*) + 1) >> 1. Chroma is interpolated vertically,
  FC = (Cc(R - 1, C) + Cc(R + 1, C) + 1) >> 1, because the neighbouring columns
  carry the other chroma component.

Feature map F0
==============

F0 has eight signed INT8 channels at every full-resolution pixel (r, c), at
window pixel R = r + 2, C = c + 2. The weave value is WY = Yc on an original
row and (Yp + Yn + 1) >> 1 on an interpolated row. clamp8(x) limits x to
-128 to 127, and >>> is an arithmetic shift.

The table below defines the channels. On an original row the entries of the
last column apply.

======= ============================================ ==========
Channel Interpolated row                             Original
======= ============================================ ==========
0       (FY >> 2) - 128                              same
1       (WY >> 2) - 128                              same
2       min(m >> 1, 127)                             0
3       -64                                          64
4       clamp8((Yc(R-1, C) - Yc(R+1, C)) >>> 2)      0
5       (FC >> 2) - 128                              same
6       clamp8((Yn - Yp) >>> 2)                      0
7       32 d* when m > TH, else 0                    0
======= ============================================ ==========

An activation word holds the eight channels of one pixel, channel n in bits
8n + 7 to 8n.

Network
=======

Layers
------

The network has five layers on the array. The table gives each layer's input,
output and loop sizes: taps T, input groups G of eight lanes, output passes P
of ``COLUMNS`` channels, and the accumulation length L = T x G (within one
pass).

======= ================================== ========= ======== == == == ==
Layer   Operation                          Map out   Channels T  G  P  L
======= ================================== ========= ======== == == == ==
E1      3x3 convolution of F0, ReLU        56 x 24   8 to 4   9  1  1  9
DN      2x2 convolution, stride 2, ReLU    28 x 12   4 to 16  2  1  4  2
H1      3x3 convolution of DN, ReLU        28 x 12   16 to 8  9  2  2  18
D1      1x1 of upsampled H1 and E1, ReLU   48 x 16   12 to 8  1  2  2  2
HEAD    1x1 convolution to r and w         48 x 16   8 to 2   1  1  1  1
======= ================================== ========= ======== == == == ==

Each layer computes, for every output pixel and output channel o, an exact
32-bit sum of products of signed 8-bit weights and signed 8-bit activations,
and then requantizes it (section 6.3). Activations outside a layer's domain
read as zero.

* E1(r, c, o) sums W[o][g=0][t][i] x F0(r + dy, c + dx, i) over the taps
  t = 3(dy + 1) + (dx + 1), dy and dx in {-1, 0, +1}, and lanes i = 0 to 7.
* DN(y, x, o) sums W[o][0][t][i] x E1(2y + t, 2x + (i >> 2), i mod 4) over
  t in {0, 1} and i = 0 to 7. The lanes hold channels 0 to 3 of two
  neighbouring pixels, as E1 stores them.
* H1(y, x, o) sums W[o][g][t][i] x DN(y + dy, x + dx, 8g + i) over g in
  {0, 1}, the nine taps and i = 0 to 7.
* D1(oy, ox, o) sums W[o][0][0][i] x H1((oy + 4) >> 1, (ox + 4) >> 1, i) over
  i = 0 to 7, and W[o][1][0][i] x E1(oy + 4, ox + 4, i) over i = 0 to 3. Lanes
  4 to 7 of group 1 carry zero. Because E1 stores two pixels a word, the
  feeder moves the channels of an odd column (ox + 4 odd) from lanes 4 to 7
  into lanes 0 to 3.
* HEAD(oy, ox, o) sums W[o][0][0][i] x D1(oy, ox, i) over i = 0 to 7. Channel
  0 is the residual r and channel 1 is the weight w.

Weights and scales
------------------

Weights and scales lie in two 256 x 128 memories, RAM0 and RAM1. A slot word
is the 256-bit concatenation {RAM1[a], RAM0[a]}, and holds one weight for
every processing element: the weight of lane i in array column j is bits
8(8j + i) + 7 to 8(8j + i). RAM0 thus holds columns 0 and 1, and RAM1
columns 2 and 3.

Within a layer, slot m = (pass x G + g) x T + t lies at address
(WEIGHT_BASE + m) mod 256. Column j of pass p computes output channel
o = p x ``COLUMNS`` + j. Columns whose channel is beyond the layer's output
channels compute values that are discarded.

The scale of output channel o is bits 16(o mod 8) + 15 to 16(o mod 8) of
RAM0[SCALE_BASE] for o < 8, and of RAM1[SCALE_BASE] for o >= 8. WEIGHT_BASE,
SCALE_BASE, SHIFT, RELU and SAT4 come from the layer table.

Requantization
--------------

A sum s (signed, 32 bits) of output channel o becomes an 8-bit result in
these steps, with the unsigned 16-bit scale k of the channel and the layer's
shift n (0 to 31):

1. v = s x k, exact.
2. If n > 0, v = (v + 2^(n - 1)) >>> n, which rounds half up.
3. If RELU is set and v < 0, v = 0.
4. If bit o of SAT4 is set, v is limited to 0 to 15, else to -128 to 127.

HEAD's SAT4 bit 1 must be set, because the blend takes w as its four low bits.

Blend
-----

At output pixel (oy, ox), with the fallback at R = oy + 6, C = ox + 6, the
output luma is Y = clamp(FY + ((4 w r + 8) >>> 4), 0, 1023), and the output
chroma is FC.

Bank layout and schedule
========================

Bands
-----

Each of the eight bands k = 0 to 7 has one activation bank in set A, one in
set B (256 x 64 each) and one skip bank in set S (128 x 64), and feeds array
tile k. The rows of each map are dealt to bands as the table shows.

=============== =================================== ===================
Map             Row                                 Band
=============== =================================== ===================
full resolution r = 0 to 23                         floor(r / 3)
half resolution y = 0 to 11                         floor(2y / 3)
output          oy = 0 to 15                        floor(oy / 2)
=============== =================================== ===================

A band's local row index j counts its own rows of that map from 0 in
ascending order. Bands 0, 2, 4 and 6 hold two half-resolution rows, and the
odd bands one.

Word addresses
--------------

The table gives where each map lies in its band's bank.

======== ====== ===================================== =================================
Map      Set    Address                               Word
======== ====== ===================================== =================================
F0       A      56 j + c                              8 channels of pixel (r, c)
E1       B, S   28 j + (c >> 1)                       channels 0 to 3 of pixel c (even)
                                                      in lanes 0 to 3, of c + 1 in 4 to 7
DN       A      2 (28 j + x) + h                      channels 8h to 8h + 7
H1       B      28 j + x                              8 channels
D1       A      48 j + ox                             8 channels
HEAD     S      96 + 12 j + (ox >> 2)                 pixel ox mod 4 = n in bits 16n +
                                                      15 to 16n: r in 7 to 0, w in 11 to
                                                      8, zero in 15 to 12
======== ====== ===================================== =================================

Schedule
--------

All feeders run one schedule in lockstep, one activation read a cycle. In any
cycle a feeder reads one bank of the layer's input sets among bands k - 1, k
and k + 1, or nothing, and no two feeders read the same bank. The loops of
each layer are given from outer to inner. Each innermost run of L cycles is
one accumulation, so the tile clears its accumulators on the first read and
requantizes on the last.

======= ========================================================== ========
Layer   Loops (outer to inner)                                     Cycles
======= ========================================================== ========
E1      j (3), c (56), t (9)                                       1,512
DN      j (2), x (28), pass (4), t (2)                             448
H1      pass (2), j (2), x (28), g (2), dx (3), dy (3)             2,016
D1      j (2), ox (48), pass (2), g (2)                            384
HEAD    j (2), ox (48)                                             96
======= ========================================================== ========

The following exceptions keep one read per bank per cycle.

* DN: odd bands hold one half-resolution row and idle while the even bands
  compute their second row (j = 1).
* H1: the weights of pass 1 are loaded after pass 0 ends. In step j = 0 the
  even bands compute their first row and bands 1 and 5 their only row, while
  bands 3 and 7 idle. In step j = 1 the even bands compute their second row
  and bands 3 and 7 their only row, while bands 1 and 5 idle. The row taps dy
  are read in the order -1, 0, +1, except in bands 2 and 6, which read
  0, +1, -1 in step j = 0 and +1, -1, 0 in step j = 1. Reading in natural
  order in every band puts two reads on bank 2 (and bank 6) in one cycle:
  bands 1 and 2 at dy = +1 in step j = 0, and bands 2 and 3 at dy = -1 in
  step j = 1. With every band on its first row at once, bank 2 would take
  four reads in three cycles.
* D1: odd bands take group 0 (upsampled H1, from set B) first and group 1
  (E1, from set S) second, and even bands the reverse. In plain order bands
  1 and 2 read bank B2 in the same cycle.

The bank schedule of every cycle is checked by the reference model, and the
RTL asserts one access per bank per cycle.

Each bank has one read register for each of its three readers, the feeders
of bands k - 1, k and k + 1. The register takes only the word that its
reader asked for two cycles before, from the macro of the set that was read,
or zero when that reader read nothing from the bank. A band boundary then
carries one 64-bit word each way, where the words of all three macros would
put 384 wires of read data across it, and each feeder picks among three
words, one a band. The output unit's S word and the low half of the B word,
which the own feeder merges in H1, have read registers of their own. The
wrappers of the A, B and S macros register the macro's inputs alone and have
no read register.

Results
-------

Results are written to the band's own bank of the output set. The macros have
no write mask, so a word is written whole. E1 pairs two pixels and DN and D1
collect the passes of a pixel in a hold register before one write. HEAD
collects four pixels before one write. H1 writes channels 0 to 3 with zeros in
lanes 4 to 7 in pass 0, and in pass 1 reads the word back from its own output
bank and merges channels 4 to 7 before the write.

Tile sequence
=============

A tile passes through these steps.

1. The video input receiver fills a free window buffer and marks it full.
2. The sequencer starts a tile when a buffer is full, ``CTRL.ENABLE`` is set,
   no weight write is pending and set A is free. It copies the layer table,
   ``MOTION_TH``, the parity and the tile number. A tile starts at the third
   ``clk`` edge after its window's last beat is accepted. If the previous
   tile's last output beat is accepted no earlier than that beat, the tile
   starts at the second edge instead, or in the cycle in which the output unit
   starts the previous tile, 20 or 22 ``clk`` cycles before that tile's first
   ``vout_tvalid``, if that is later.
3. The feature unit writes F0 to set A, up to four bands a cycle.
4. E1 starts once the output unit has released set S. E1, DN, H1, D1 and HEAD
   follow, each after the previous layer's last write and its own weight
   load (one slot word a cycle).
5. After HEAD the output unit reads r and w from set S and the fallback from
   the window buffer, and sends 192 beats. Meanwhile the next tile may start
   at step 2.
6. When the last beat has been accepted, set S and the window buffer are
   released and the tile is counted as done.

The sustained rate is at most 7,500 cycles a tile (15 ms for the 2,700 tiles
of a 1080p frame at 1.35 GHz). The estimate is about 5,030 cycles.

Pipeline and latency
====================

Latency counts from the first activation read of a result to the write of that
result, and is at most 32 cycles. The pipeline from the last read to the write
takes exactly 14 cycles, so H1, whose accumulation is 18 reads long, takes 31.

The table lists the stages after the last read (cycle 0 is the cycle in which
the macro reads).

====== =================================================== =======
Cycle  Stage                                               Place
====== =================================================== =======
0      macro read, address from the wrapper's register     feeder
1      read word selected for its feeder, registered at    feeder
       the bank
2      halo and padding select, registered                 feeder
3      tile input register, weight slot selected           tile
4      eight 8 x 8 products                                tile
5      column sum                                          tile
6      column sum held (spare stage)                       tile
7      accumulate (one-cycle loop) and requantizer capture tile
8      four 16 x 8 partial products of the scale multiply  tile
9      partial products summed                             tile
10     shift and clamp to 10 bits                          tile
11     round half up, ReLU and saturate                    tile
12     tile output register                                tile
13     merge, registered as the wrapper's write inputs     feeder
14     macro write                                         feeder
====== =================================================== =======

The tile's ports follow from this table. A slot word on the tile's weight
port in cycle c is used by activations from cycle c + 2 on. The slot of every
activation of an accumulation is below 18, and slots 18 to 31 select zero
weights. A result is dropped when the tile's reset is asserted in any cycle
from two cycles before its last activation to the cycle before its result
leaves.

Clocks, resets and modes
========================

Clocks
------

``clk`` (740 ps) drives everything but the AXI4-Lite slave. ``aclk``
(1,480 ps) is the SoC's divide-by-two of ``clk`` and its rising edges
coincide with every other rising edge of ``clk``. Crossings between the two
are synchronous.

* A ``clk`` event reaches ``aclk`` as a toggle, never as a one-cycle pulse.
* An ``aclk`` request reaches ``clk`` as a toggle, taken once.
* Each toggle crossing compares the sender's toggle with a copy in the
  receiver. While either side is in reset, and until the sender's reset has
  been released for one full receiver cycle, the copy follows the toggle and
  no event is raised, so a reset on one side alone creates no event. Events in
  the first ``clk`` cycle after a core reset are therefore not counted; no
  event can occur that early.
* Window drops can occur in two consecutive ``clk`` cycles, so they cross as
  a 2-bit count rather than a single toggle.
* The core reset is stretched by one ``clk`` stage after its synchronizer, so
  the gated logic, whose clock opens a cycle after the reset asserts, sees at
  least one reset edge.

A root clock gate stops ``clk`` to the tiles, feeders, sequencer, weight path,
feature unit, fallback unit and the A, B, S and weight memories. Its enable is
set while a window is full or a tile is in flight (until the output unit has
released set S and the window), while a weight, scale or layer-table write is
pending, and while the core's synchronized reset is asserted and for 4 cycles
after it ends. The enable flip-flop sits beside the gate and is clocked from
the root. It registers the demand, so the gate opens one cycle after a request
is raised. No request is lost by that cycle, because each request into the
gated units is a level held until they take it (``win_ready`` until the window
is taken, a weight write request until its acknowledge), and every signal
that the output unit sends them comes while busy holds the gate open. The
busy and ready inputs of the enable are copies of the sequencer's busy state
and the receiver's ``win_ready``, registered from their units' next states
so that they equal the originals in every cycle, and they sit beside the
gate. The video input receiver,
the window buffers, the output unit and the control unit stay clocked. Each
tile gates the clock of each weight slot by its load enable.

The root gate is the kit's integrated clock gate. The RTL instantiates the
regular-Vt ``ICGx1``, and the layout flow gives the gate the threshold
voltage of the clock trees' buffers and the drive that clocks its tree
earliest at the slow corner, which is the SLVT ``ICGx1`` in the built top.
The gate's delay then scales between corners as the trees' does.

The clock trees are held to the limits below, at the slow corner with the
constraints' derates, from the clock port to every register and SRAM clock
pin, through the top's tree and the tile's own. The idle power is the
standard cells' power in the testbench's idle run (``test=idle``), with the
clock running at the root, over that of its sustained run
(``test=workload``).

============================================ =========
Figure                                       Limit
============================================ =========
``clk`` insertion                            650 ps
``aclk`` insertion                           765 ps
Gated branch, root gate's output to sink     400 ps
Idle over full-load standard-cell power      15%
============================================ =========

Resets
------

``rst_n`` resets the ``clk`` domain and ``aresetn`` the ``aclk`` domain. Each is
asynchronous at the pin and synchronized in a wrapper, and the logic uses the
synchronized reset synchronously.

* ``rst_n`` alone stops the core. The tile in flight is dropped, the window
  buffers are emptied, ``vin_tready`` and ``vout_tvalid`` are low, and the
  receiver drops beats after the reset until a beat with ``vin_tuser[0]``. The
  AXI4-Lite slave stays up and reports ``STATUS.CORE_RESET``. A tile dropped
  by ``rst_n`` leaves ``vout`` without its last beat, and the next tile starts
  with ``vout_tuser[0]``. The weight memories keep their contents.
* ``aresetn`` alone resets the register file and the AXI4-Lite slave. The core
  finishes the tile in flight with the configuration that it copied at tile
  start, and then takes no new tile until ``CTRL.ENABLE`` is set. Events that
  occur while ``aclk`` is in reset are not counted.

No port accepts a transfer while the logic behind it is in reset.

Modes
-----

The block has a functional mode (func) and a scan shift mode (shift), with
full scan. In shift the tester drives ``clk`` and ``aclk`` at 100 MHz.
``scan_mode`` holds the resets inactive and the clock gates open, and
``scan_en`` selects shift. Chains are kept per clock domain.

Floorplan
=========

Both levels are sized from their first synthesis. The tile is 102.87 x
68.58 um (1.5:1), with 69.6% of its core filled once its flip-flops are scan
flip-flops, every signal pin on its north edge on M5, and power pins on M6.
The top is 551.664 x 275.940 um (2:1), with 62% of its core filled by cells,
SRAMs and tiles. Its derivation, the regions of the die and the place and
orientation of every macro are given in the Casiquiare-DEI top-level
floorplan, sections Floorplan, Sizes and margins, and Macros.

The table summarizes the regions of the top.

============== ===============================================================
Region         Contents
============== ===============================================================
Tile array     2 x 4 tiles in snake band order, channels of 8.64 um; bands 0
               to 3 in the upper row with their pin edge north, bands 7 to 4
               in the lower row, mirrored, with their pin edge south
North stripe   A, B and S banks and feeders of bands 0 to 3, weight broadcast,
               clock root under the clock pins
South stripe   A, B and S banks and feeders of bands 7 to 4, output unit
West column    four window banks and two weight memories, receiver, feature
               unit, fallback, control and sequencer
East column    port end of the output link
============== ===============================================================

Video input pins lie on the west edge, video output pins on the east, and
control, clock, reset and test pins on the north. The tile routes on M1 to
M6. The top routes signals up to M7, over the tiles too, and uses M8 and M9
for power only, fed from the SoC's bumps on the M9 straps.

Each stage of the network crosses at most one tile's width between registers:
every tile input is driven from a register of the top and every tile output
is registered on arrival, and the weight broadcast passes two register stages
from the west column with one copy for each pair of tiles.

Power
=====

Standard-cell power
-------------------

Standard-cell power is taken at TT from the activity of the testbench's
sustained run (``test=workload``) on the flat routed netlists of both levels,
and leakage also at FF. The SRAMs' power comes from typical-only views and is
given apart as an estimate. The tables below are written by ``make
measure-power-split`` and give each level's cells by group and threshold
voltage. The tile's figures are one instance's.

The table gives each level's standard-cell power in mW on the layouts of
release 1.3 (runs tile_route_04 and top_route_26). Leakage, internal and
switching power are those of full load, and the idle column is the idle
run's total.

================  =======  =======  ========  =========  =========  ======  ==========  ==========
Level             Cells    Leakage  Internal  Switching  Full load  Idle    Leakage FF  Leakage SS
================  =======  =======  ========  =========  =========  ======  ==========  ==========
Top cells         101,476  0.3573   39.647    14.989     54.994     10.643  0.2285      2.3255
Tiles, all eight  217,088  0.4521   57.940    30.173     88.564     0.560   0.2841      3.1640
Tile, one         27,136   0.0565   7.242     3.772      11.071     0.070   0.0355      0.3955
Whole block       318,564  0.8094   97.587    45.162     143.559    11.203  0.5126      5.4895
================  =======  =======  ========  =========  =========  ======  ==========  ==========

The table splits each level into groups: the clock tree (buffers, inverters
and clock gates on a clock net, the root gate among them), registers, port
buffers (buffers on a net of the level's ports), the spare cells and the
other combinational cells.

================  =============  =======  =======  ========  =========  =========  =====  ==========  ==========
Level             Group          Cells    Leakage  Internal  Switching  Full load  Idle   Leakage FF  Leakage SS
================  =============  =======  =======  ========  =========  =========  =====  ==========  ==========
Top cells         clock tree     885      0.0290   7.292     11.342     18.663     4.733  0.0187      0.1751
Top cells         registers      18,379   0.0260   30.285    0.442      30.753     5.440  0.0173      0.1878
Top cells         port buffers   388      0.0056   0.007     0.006      0.018      0.006  0.0035      0.0361
Top cells         spares         1,382    0.0117   0.209     0.000      0.220      0.119  0.0075      0.0709
Top cells         combinational  80,442   0.2851   1.855     3.200      5.340      0.345  0.1815      1.8556
Tiles, all eight  clock tree     2,912    0.1469   5.525     11.254     16.926     0.167  0.0895      0.9881
Tiles, all eight  registers      58,568   0.1224   41.494    4.663      46.280     0.131  0.0790      0.8707
Tiles, all eight  port buffers   3,568    0.0033   0.152     0.297      0.453      0.004  0.0020      0.0262
Tiles, all eight  spares         2,760    0.0221   0.588     0.000      0.610      0.022  0.0141      0.1343
Tiles, all eight  combinational  149,280  0.1574   10.181    13.958     24.296     0.235  0.0995      1.1447
Tile, one         clock tree     364      0.0184   0.691     1.407      2.116      0.021  0.0112      0.1235
Tile, one         registers      7,321    0.0153   5.187     0.583      5.785      0.016  0.0099      0.1088
Tile, one         port buffers   446      0.0004   0.019     0.037      0.057      0.001  0.0002      0.0033
Tile, one         spares         345      0.0028   0.073     0.000      0.076      0.003  0.0018      0.0168
Tile, one         combinational  18,660   0.0197   1.273     1.745      3.037      0.029  0.0124      0.1431
Whole block       clock tree     3,797    0.1759   12.817    22.596     35.589     4.900  0.1082      1.1631
Whole block       registers      76,947   0.1484   71.779    5.105      77.032     5.571  0.0963      1.0585
Whole block       port buffers   3,956    0.0089   0.159     0.303      0.470      0.011  0.0055      0.0623
Whole block       spares         4,142    0.0338   0.797     0.000      0.830      0.141  0.0216      0.2053
Whole block       combinational  229,722  0.4425   12.035    17.159     29.636     0.580  0.2810      3.0003
================  =============  =======  =======  ========  =========  =========  =====  ==========  ==========

The table splits each level by threshold voltage.

================  =======  =======  =======  ========  =========  =========  =====  ==========  ==========
Level             Flavour  Cells    Leakage  Internal  Switching  Full load  Idle   Leakage FF  Leakage SS
================  =======  =======  =======  ========  =========  =========  =====  ==========  ==========
Top cells         SLVT     14,113   0.3288   8.745     11.787     20.861     5.259  0.2116      1.9936
Top cells         LVT      8,279    0.0155   1.043     0.378      1.437      0.208  0.0083      0.1520
Top cells         RVT      79,084   0.0131   29.859    2.824      32.697     5.175  0.0086      0.1799
Tiles, all eight  SLVT     22,288   0.3830   13.327    13.328     27.039     0.463  0.2420      2.4000
Tiles, all eight  LVT      37,384   0.0439   14.375    4.800      19.219     0.065  0.0241      0.4175
Tiles, all eight  RVT      157,416  0.0252   30.237    12.045     42.307     0.031  0.0180      0.3465
Tile, one         SLVT     2,786    0.0479   1.666     1.666      3.380      0.058  0.0302      0.3000
Tile, one         LVT      4,673    0.0055   1.797     0.600      2.402      0.008  0.0030      0.0522
Tile, one         RVT      19,677   0.0031   3.780     1.506      5.288      0.004  0.0023      0.0433
Whole block       SLVT     36,401   0.7118   22.072    25.115     47.899     5.723  0.4536      4.3936
Whole block       LVT      45,663   0.0593   15.418    5.178      20.655     0.274  0.0324      0.5694
Whole block       RVT      236,500  0.0382   60.097    14.869     75.004     5.206  0.0266      0.5265
================  =======  =======  =======  ========  =========  =========  =====  ==========  ==========

The table gives the SRAMs' power from their typical-only views, an estimate.

=====  ======  =======  ========  =========  =========  ======
Level  Macros  Leakage  Internal  Switching  Full load  Idle
=====  ======  =======  ========  =========  =========  ======
Top    30      3.8670   109.145   0.200      113.213    18.408
=====  ======  =======  ========  =========  =========  ======

Power recovery
--------------

Each level ends its flow with a recovery stage on the routed extraction. It
moves registers and combinational cells one threshold voltage up (SLVT to LVT
to RVT) wherever every path through the cell, through the drivers of its
inputs and through the registers on its clock leaf keeps a setup guard at SS
and a hold guard at both corners, and every endpoint keeps the guard or its
own slack where that was lower, and takes a cell back otherwise. Each step
runs in four interleaved batches of cells, timed one after another.
Clock-tree cells and clock gates, port buffers, spares, the top's input
chains, the top's port cones (the cells between a port and its registers,
whose budgets the flow's timer counts from another clock arrival than
sign-off's) and ``dont_touch`` cells keep their cells. A flavour keeps the footprint and the
pin shapes, so no cell moves and no wire changes. The regular-Vt ``XOR2`` and
``XNOR2`` cells are never taken, because the regular-Vt FF library has no arc
from A to Y for them. Cells are not downsized.

The setup guard is the floor that sign-off must keep after recovery (15 ps)
plus the largest amount by which the flow's read of an endpoint exceeded
sign-off's on the same layout, over the endpoints within 100 ps of failing at
sign-off (``flow/measure/guard_band.py``). The table gives the comparison.

======== ============================== ========= ======== ======== =====
Level    Layout                         Endpoints Median   Largest  Guard
======== ============================== ========= ======== ======== =====
dei_tile release 1.2 (tile_route_03)    806       -4.3 ps  +1.9 ps
dei_tile traced tile (tile_route_04)    633       -4.4 ps  +4.0 ps  20 ps
dei_top  release 1.2 (top_route_23)     361       -22.1 ps +12.3 ps 30 ps
dei_tile recovered tile (tile_route_04) 959       -5.1 ps  +4.7 ps
dei_top  recovered top (top_route_25)   3,877     -7.4 ps  +15.8 ps
======== ============================== ========= ======== ======== =====

The tile's guard takes the larger of its two readings, 15 + 4.0 ps, rounded up
to 20 ps, and the top's is 15 + 12.3 ps, rounded up to 30 ps. The last two
rows were read after recovery, as a check. The tile stays within its guard.
The top's largest excess after recovery, +15.8 ps, is 0.8 ps over what its
guard allows for, on an endpoint that sign-off still read at +15.6 ps. The hold guard
is 6 ps at both levels, the 5 ps that sign-off must keep plus the 0.2 ps by
which the flow's fast read of the tile exceeded sign-off's, rounded up. A
cell whose hold slack is under the guard is never moved.

Spare cells
===========

Both levels carry spare cells in their base layers, so that a later change of
function can be made on the metal layers alone. They are placed in clusters by
the placement stage, after the last timing-driven global placement and ahead
of repair, and are fixed there. Each cluster sits on the free sites nearest to
its grid point, with two free sites on each side of every spare, so that the
router can reach an output pin that the base leaves open. About 1% of each
level's standard-cell area is spare.

The clusters lie on a grid over the rows that hold the level's own registers.
A grid point is kept where enough registers lie within half a pitch of it, and
a cluster is added at the farthest register while any register lies more than
40 um from a cluster. The top holds one more cluster at the centre of the
output unit's S word registers, beside the blend. The table gives the grid of
each level and the clusters on the placements of release 1.3. The count
follows the registers' placement: release 1.2's top kept 64 clusters (1,426
cells).

========= ============ ================= ========= ======== =============
Level     Pitch (um)   Registers a point Clusters  Cells    Cell area
========= ============ ================= ========= ======== =============
dei_tile  20.5 x 23.0  20                15        345      44.4 um2, 0.9%
dei_top   40.0 x 40.0  30                62        1,382    163.8 um2, 1.1%
========= ============ ================= ========= ======== =============

The kit has no MUX2, and its scan flip-flop has QN alone, so a multiplexer or
an enable costs an AO22 or AOI22 with an inverter, and a forced bit an OR2 or
AND2. The mix below gives each cluster kind those cells, the plain gates, an
XOR for a comparison, buffers to drive a new net across the die, and hold
buffers. Gates are super-low-Vt, since a change reaches them over longer wires
than synthesis would give it, and the hold buffers are regular-Vt for their
delay. The flip-flops are regular-Vt scan flip-flops (SDFHx1). The table gives
the count of each kind in one cluster.

==================== ======== ======== =========
Cell                 Standard Control  Blend
==================== ======== ======== =========
NAND2x1              2        2        2
NOR2x1               2        2        4
AND2x2               2        2        4
OR2x2                2        2        16
AO22x1               1        1        0
AOI22x1              2        2        2
OAI22x1              1        1        0
XOR2x1               1        1        0
INVx1 / INVx2        2        2        2 (x2)
BUFx2                1        1        0
BUFx4                1        1        2
HB1xp67 (RVT)        2        2        0
TIELOx1 (RVT)        1        1        1
SDFHx1 (RVT)         2        4        3
==================== ======== ======== =========

Every gate input is tied to its cluster's tie-low cell, outputs are left open,
and the gates and tie cells are dont_touch, so that repair never takes them.
The flip-flops have D tied low. Their clocks follow the level's branches. In
the tile every spare flip-flop is on the tile's own clock. At the top the
clusters within 60 um of the control unit (control) hold two aclk flip-flops
besides one on the gated and one on the free clk tree, and every other cluster
holds one of each of those two, so that a new register can be placed on the
branch of the logic it joins. The blend cluster holds two free and one gated
flip-flop. Each spare flip-flop of the top is spliced into its clock's chain
beside its nearest chain neighbour before repair, and the tile's join its
chains when they are stitched after the clock tree, so that a change that uses
one leaves the chains as they are. Spares are named
``spare_c<cluster>_<kind><index>`` (``spare_c07_aoi22_2``, ``spare_c07_gclk0``),
and scripts find them by that pattern. The floorplan check holds their count,
mix, grid, placement and clock branches.

The base layers of release 1.3 (every instance's master, place, orientation and
status, fill and taps included, with the die and the rows) are kept as digests
in ``flow/digest/``, written by ``make base-digest`` and checked by ``make
base-digest-check``.

Revision with CTRL.BYPASS
=========================

The revision adds CTRL bit 1, BYPASS, to release 1.3 as a metal-only change of
the routed top. BYPASS is read and written with ENABLE and is cleared by
``aresetn`` alone. It is copied at tile start with ``MOTION_TH``, the parity and
the tile number, and the output unit takes the copy when the tile is handed to
it. A tile whose copy is set is sent with Y = FY, the blend's weight w taken
as 0, and its chroma unchanged. The network still runs, so ``tile_cycles`` and
the latency do not change, and a write in mid-tile takes effect from the next
tile start. ``ID`` reads 0x44454932 on the revision. The registers and the
requests that meet are given in the interface specification, section Revision
with CTRL.BYPASS.

The change takes three flip-flops, each on the branch of the logic it joins,
and 37 gates of the spares, five of them repeaters on the two nets that cross
the die to the blend. The table lists the registers.

===================================== ========== =====================================
Register                              Clock      Next state
===================================== ========== =====================================
``u_control.cfg_bypass``              aclk       0 in reset, ``w_data[1]`` on a CTRL
                                                 write, else held
``u_engine.u_sequencer.bypass_copy``  gated clk  ``cfg_bypass`` at tile start
``u_vout.bypass_q``                   clk        ``bypass_copy`` at ``out_start``
===================================== ========== =====================================

The output unit takes ``bypass_copy`` directly: ``out_start`` follows the
sequencer's ``finish`` by one cycle, and the next tile start comes at the
earliest in the cycle of ``out_start``, so the copy still holds the finishing
tile's bit at that edge. The read data of ``CTRL`` and ``ID`` change in bits 0
and 1, and the 16 weight bits of the S word are ORed with ``bypass_q`` at the
blend. The change is made by ``make eco-bypass`` on the routed top of release
1.3, and its RTL, model, bench and cases are patches in ``eco/bypass/``.
