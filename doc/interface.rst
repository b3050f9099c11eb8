=========================================
Casiquiare-DEI interface specification
=========================================

.. sectnum::

Ports of dei_top
================

The table lists the ports of the top level. Bus widths follow ``dei_pkg``.

=================== ===== ======= ======= ===================================================
Port                Dir   Width   Clock   Function
=================== ===== ======= ======= ===================================================
clk                 in    1               core clock, 740 ps
rst_n               in    1       async   core reset, active low
aclk                in    1               AXI4-Lite clock, clk divided by two
aresetn             in    1       async   AXI4-Lite reset, active low
vin_tdata           in    120     clk     six pixels
vin_tvalid          in    1       clk
vin_tready          out   1       clk
vin_tlast           in    1       clk     last beat of a window
vin_tuser           in    14      clk     window start, parity, tile number
vout_tdata          out   80      clk     four pixels
vout_tvalid         out   1       clk
vout_tready         in    1       clk
vout_tlast          out   1       clk     last beat of a tile
vout_tuser          out   13      clk     tile start, tile number
axil_awaddr         in    16      aclk
axil_awvalid        in    1       aclk
axil_awready        out   1       aclk
axil_wdata          in    32      aclk
axil_wstrb          in    4       aclk
axil_wvalid         in    1       aclk
axil_wready         out   1       aclk
axil_bresp          out   2       aclk
axil_bvalid         out   1       aclk
axil_bready         in    1       aclk
axil_araddr         in    16      aclk
axil_arvalid        in    1       aclk
axil_arready        out   1       aclk
axil_rdata          out   32      aclk
axil_rresp          out   2       aclk
axil_rvalid         out   1       aclk
axil_rready         in    1       aclk
irq                 out   1       aclk    interrupt, active high
scan_en             in    1               scan shift enable
scan_mode           in    1               test mode
scan_in             in    19              chain inputs
scan_out            out   19              chain outputs
=================== ===== ======= ======= ===================================================

The scan chains are assigned as the table shows. In shift mode ``clk`` and
``aclk`` are driven in phase at 100 MHz.

=============== ====================== =======
Chain           Flip-flops             Clock
=============== ====================== =======
0 to 15         tile k holds 2k, 2k+1  clk
16 and 17       top level              clk
18              top level              aclk
=============== ====================== =======

Video input
===========

A beat carries six pixels of one field line. Pixel n (0 to 5) lies in bits
20n + 19 to 20n, with luma in the low ten bits and chroma in the high ten.
Pixel n of beat b of a line is column 6b + n.

A window is 420 beats: the previous, current and next field in that order,
14 lines each, 10 beats a line. The first beat carries these fields in
``vin_tuser``; on every other beat ``vin_tuser`` must be zero.

======== ================================================================
Bits     Field
======== ================================================================
0        start of window
1        parity p: the current field's line l is window row 2l + p
13 - 2   tile number, returned on ``vout_tuser``
======== ================================================================

``vin_tlast`` is set on beat 419 alone. The receiver frames windows by these
two flags, never by count alone.

* After a reset the receiver accepts and drops beats until a beat with
  ``vin_tuser[0]``.
* A beat with ``vin_tuser[0]`` inside a window drops that window and starts a
  new one.
* ``vin_tlast`` on a beat other than 419, or beat 419 without ``vin_tlast``,
  drops the window, and the receiver drops beats until the next
  ``vin_tuser[0]``.
* A dropped window starts no tile, increments ``DROP_COUNT`` and sets
  ``IRQ_STATUS.WINDOW_DROPPED``.

``vin_tready`` is low while the core is in reset, and while the receiver
waits for a start beat and no window buffer is free. A window cut by
``rst_n`` is not counted in ``DROP_COUNT``. ``vin_tready`` is also low in the
cycle after every accepted beat with ``vin_tlast``, because the input beat is
registered before it is checked and may fill the last free buffer. A beat
with both ``vin_tuser[0]`` and ``vin_tlast`` inside a window drops that window
and the one-beat window that it starts, so it counts as two drops.

Video output
============

A beat carries four pixels, pixel n in bits 20n + 19 to 20n with luma low and
chroma high. A tile is 192 beats in raster order, 12 beats a row, beat b of
row oy holding columns 4b to 4b + 3. ``vout_tuser[0]`` marks the first beat,
``vout_tuser[12:1]`` carries the tile number on every beat of the tile, and
``vout_tlast`` marks beat 191. Data and flags are held while ``vout_tvalid`` is
high and ``vout_tready`` low. While the core is in reset, ``vout_tvalid`` is
low, and ``vout_tlast`` and ``vout_tuser`` are low from one ``clk`` cycle
later.

AXI4-Lite control
=================

The slave takes one write and one read at a time. A write completes when both
its address and its data have arrived, in either order. Responses are OKAY
(0) or SLVERR (2). A write with ``axil_wstrb`` other than all ones answers
SLVERR and changes nothing, on a read-only register too. ``axil_bvalid`` rises
at the ``aclk`` edge after the later of a write's address and data handshakes
(later for a held weight write), and ``axil_rvalid`` at the ``aclk`` edge after
the read's address handshake.

Register map
------------

The table lists the registers at their byte offsets. Unlisted and unaligned
offsets, and offsets from 0x3000 up, read zero, and reads and writes there
answer SLVERR. A write to a read-only register answers OKAY and changes
nothing. Bits that the table does not list read zero and ignore writes.

======== ============== ===== ============ ================================================
Offset   Name           Type  Reset        Bits
======== ============== ===== ============ ================================================
0x0000   ID             RO    0x44454931   identification
0x0004   CTRL           RW    0            0: ENABLE, the core takes new tiles
0x0008   STATUS         RO    -            0: BUSY, a tile in flight; 1: CORE_RESET
0x000C   IRQ_STATUS     W1C   0            0: TILE_DONE; 1: WINDOW_DROPPED
0x0010   IRQ_ENABLE     RW    0            1 - 0: as IRQ_STATUS
0x0014   TILE_COUNT     RO    0            15 - 0: tiles done since aresetn
0x0018   DROP_COUNT     RO    0            15 - 0: windows dropped since aresetn
0x001C   MOTION_TH      RW    24           9 - 0: fallback motion threshold
0x0100   LAYER_CFG(L)   RW    0            at 0x0100 + 8L: 4 - 0 SHIFT, 8 RELU,
                                           23 - 16 WEIGHT_BASE, 31 - 24 SCALE_BASE
0x0104   LAYER_SAT4(L)  RW    0            at 0x0104 + 8L: 15 - 0 SAT4
0x1000   WEIGHT0        WO    -            RAM0, word a at 0x1000 + 16a
0x2000   WEIGHT1        WO    -            RAM1, word a at 0x2000 + 16a
======== ============== ===== ============ ================================================

Layers L are numbered E1 = 0, DN = 1, H1 = 2, D1 = 3 and HEAD = 4.

Every write into the WEIGHT0 or WEIGHT1 window, lanes 0 to 2 included, is a
weight write for the rules of section 5. A 128-bit memory word is written as
four 32-bit lanes, lane q at offset 4q and bits 32q + 31 to 32q. Lanes 0 to 2
are held in a staging register, and the write of lane 3 writes the whole word.
One staging register serves both windows and every word. It keeps its lanes
after a word and through ``aresetn``, and the address of the lane-3 write
selects the memory and the word. The core takes the word while no tile is in
flight. Reads of the memory windows return zero with OKAY.

``irq`` is high while any bit of ``IRQ_STATUS`` and ``IRQ_ENABLE`` are both
set. A write takes effect, and ``irq`` with it, at the ``aclk`` edge after the
later of its address and data handshakes, or later for a held weight write. A
read returns the registers as they stand before the ``aclk`` edge after its
address handshake, which is the edge that captures it. A tile ends in the
``aclk`` cycle in which ``TILE_COUNT`` takes it. ``TILE_COUNT`` and
``DROP_COUNT`` wrap from 65,535 to 0. ``STATUS`` is a copy of the core's
state, sampled on ``aclk``, and lags the core by one to two ``aclk`` cycles.
Reads have no side effects.

Requests that meet
==================

Requests that can meet on one register, memory, buffer or port are resolved
as the tables below give. Where the interface leaves the order of two
requests free, the outcome of either order is given. Software that needs one
order must wait for the response of the first request before it issues the
second.

AXI4-Lite slave
---------------

The slave's read and write channels are independent of each other. The table
gives how requests on them meet.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A write while another write is in progress
     - ``axil_awready`` and ``axil_wready`` stay low until the response of the
       first write has been taken, so writes take effect in the order in
       which they are accepted.
   * - A read while another read is in progress
     - ``axil_arready`` stays low until the data of the first read has been
       taken.
   * - A read and a write of one register
     - The order is free. The read returns the old value if its address is
       accepted no later than the last of the write's address and data, and
       the new value if it is accepted later.

Configuration and weights
-------------------------

The configuration registers are written on ``aclk`` while the core runs on
``clk``. The core copies the layer table, ``MOTION_TH``, the parity and the tile
number when a tile starts. The table gives how writes meet the core's use of
them.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Write of LAYER_CFG, LAYER_SAT4 or a weight window
     - SLVERR and no effect, unless ``CTRL.ENABLE`` is clear, ``STATUS.BUSY``
       is clear and the core is out of reset. A weight write while a tile
       runs is therefore refused.
   * - Write of CTRL or MOTION_TH while a tile is in flight
     - Accepted. The tile in flight keeps the copy that it took at its start.
   * - Write of MOTION_TH as a tile starts
     - The order is free. The tile uses the old or the new value throughout.
   * - Clearing ENABLE as a tile starts
     - The order is free. A tile that has started runs to its end, and a
       ``STATUS`` read accepted after the response of the write shows it in
       BUSY.
   * - Setting ENABLE while a tile is in flight
     - No effect on that tile.
   * - Setting ENABLE while a weight word waits for the core
     - The core starts no tile until the word is written.
   * - A weight window write while the previous word waits for the core
     - The write is held, and its response follows once the core has taken
       the previous word. Writes of other registers are not held.

Video and engine
----------------

The block holds two window buffers, which are filled, processed and freed in
the order in which the windows arrive. A buffer is freed at the second ``clk``
edge after the last output beat of its tile has been accepted. The table gives
how windows meet the engine and the output.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A window arrives while a tile is in flight
     - It fills the free buffer. Its tile starts once the network of the
       previous tile has finished, while that tile's output may still be
       leaving, and its E1 layer once the previous tile's last output beat
       has been accepted.
   * - A window arrives while both buffers are taken
     - ``vin_tready`` is low from the end of the previous window until a
       buffer is freed. A window that has started is not held back by the
       buffers.
   * - A window arrives while ENABLE is clear
     - It fills a free buffer, and no tile starts. With both buffers full,
       ``vin_tready`` stays low until ENABLE is set and a tile has freed a
       buffer.
   * - ``vout_tready`` is held low
     - The tile in flight keeps its window buffer and set S. The next tile
       computes its feature map and then waits before E1, and the receiver
       holds ``vin_tready`` low once both buffers are taken.

Interrupt and counters
----------------------

Events reach the ``aclk`` domain as counts, and each event sets its bit of
``IRQ_STATUS`` and steps its counter at the same ``aclk`` edge. A tile end
reaches ``TILE_COUNT`` and ``IRQ_STATUS`` at the latest at the third ``clk``
edge after the edge that accepts its last output beat. A dropped window
reaches ``DROP_COUNT`` and ``IRQ_STATUS`` at the latest at the fourth ``clk``
edge after the edge that accepts the beat that drops it, and the second window
that a beat with both ``vin_tuser[0]`` and ``vin_tlast`` drops at the latest
at the fifth. The table gives how events meet reads and writes.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - W1C of an IRQ_STATUS bit in the cycle its event arrives
     - The new event wins. The bit stays set, and the counter counts the
       event.
   * - Write of IRQ_ENABLE in the cycle an event arrives
     - ``irq`` takes the new status and the new enable at the same edge.
   * - Read of IRQ_STATUS, TILE_COUNT or DROP_COUNT as events arrive
     - The read returns the value before the events of the ``aclk`` edge that
       captures it.
   * - Two windows dropped in neighbouring ``clk`` cycles
     - Both are counted, also when they fall in one ``aclk`` cycle.

Resets
------

Every port answers a reset at the latest from the third rising edge of its
clock after its reset pin falls (``vout_tlast`` and ``vout_tuser`` from the
fourth), because the pin passes a two-stage synchronizer. ``axil_awready``,
``axil_wready`` and ``axil_arready`` are high after the third ``aclk`` edge
after ``aresetn`` rises, and ``vin_tready`` after the fourth ``clk`` edge after
``rst_n`` rises. What each reset does alone is given in the specification
(section Resets). The table gives how a reset of one domain meets the
requests of the other.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - AXI4-Lite requests during a core reset
     - Served. ``STATUS`` reads CORE_RESET set and BUSY clear, and writes of the
       layer table and the weight windows answer SLVERR.
   * - Core reset while a weight word waits for the core
     - The word is dropped, although its write has answered OKAY. A weight
       write held behind it is then judged as any other, so it answers
       SLVERR while the core is in reset.
   * - Core reset while a window or a tile is in flight
     - The window is not counted in ``DROP_COUNT``, and the tile is not
       counted in ``TILE_COUNT``.
   * - ``aresetn`` while a tile is in flight
     - The tile runs to its end and leaves on ``vout``. It sets TILE_DONE and
       is counted only if it ends after the ``aclk`` domain has left reset.
   * - ``aresetn`` while a weight word waits for the core
     - The core still writes the word.
   * - ``aresetn`` during an AXI4-Lite transfer
     - The transfer ends without a response.
   * - Release of the two resets
     - The order is free, and neither release raises an event.

Ports of dei_tile
=================

The tile's ports are timed against the cycle T in which an accumulation's
last activation word is on ``act_data``. All are on ``clk``.

=================== ===== ============== ========================================================
Port                Dir   Width          Function and timing
=================== ===== ============== ========================================================
clk                 in    1              core clock
rst_n               in    1              synchronous reset, active low
wt_load             in    1              write ``wt_data`` into slot ``wt_slot``
wt_slot             in    5              slot 0 to 17
wt_data             in    64 COLUMNS     one weight a processing element, as a slot word
ctl_slot            in    5              weight slot of the activation two cycles later
ctl_first           in    1              that activation starts an accumulation
ctl_last            in    1              that activation ends one (at T - 2)
act_data            in    64             activation word, 8 signed lanes
q_scale             in    16 COLUMNS     unsigned scale of each column, at T + 4
q_shift             in    5              shift, at T + 4
q_relu              in    1              ReLU, at T + 4
q_sat4              in    COLUMNS        4-bit saturation of each column, at T + 4
res_valid           out   1              a result, at T + 10
res_data            out   8 COLUMNS      column j in bits 8j + 7 to 8j
scan_en             in    1              scan shift enable
scan_mode           in    1              test mode
scan_in             in    2              chain inputs
scan_out            out   2              chain outputs
=================== ===== ============== ========================================================

Revision with CTRL.BYPASS
=========================

The revision adds a bypass bit to ``CTRL``, for an ECO of the routed top. A
tile that starts with BYPASS set is blended with its weight w taken as 0, so
its luma is the fallback's FY and its chroma is FC, as in any tile. The
network still runs, and the tile interval and the latency are those of a
blended tile. Nothing else at the ports changes.

Changed registers
-----------------

The table gives the rows of the register map that the revision changes. The
other rows are those of section 4.1.

======== ============== ===== ============ ================================================
Offset   Name           Type  Reset        Bits
======== ============== ===== ============ ================================================
0x0000   ID             RO    0x44454932   identification (0x44454931 without BYPASS)
0x0004   CTRL           RW    0            0: ENABLE, the core takes new tiles;
                                           1: BYPASS, new tiles are sent as the fallback
======== ============== ===== ============ ================================================

The core copies BYPASS with ``MOTION_TH``, the parity and the tile number when
a tile starts, and the copy travels with the tile to the output unit. Every
output tile is therefore wholly blended or wholly bypassed. ``aresetn``
clears BYPASS, and ``rst_n`` leaves it as it is.

Requests that meet on BYPASS
----------------------------

The table gives how writes of ``CTRL`` and the resets meet the tiles.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Write of CTRL.BYPASS while a tile is in flight
     - Accepted. The tile in flight keeps its copy, and the next tile to start
       takes the new value. This holds also when the next window waits and its
       tile starts as the output unit starts the previous tile (specification,
       section Tile sequence, step 2).
   * - Write of CTRL.BYPASS as a tile starts
     - The order is free. The tile takes the old or the new value for all of
       its beats, and the tile after it takes the new value.
   * - ``CTRL`` = 3 written with the engine idle
     - ENABLE and BYPASS take effect on the same ``aclk`` edge, so the next
       tile is bypassed. This holds with the root clock gate closed, and with
       a full window waiting for ENABLE.
   * - BYPASS set with ENABLE clear
     - No tile starts. The first tile after ENABLE is set is bypassed.
   * - ``aresetn`` while a bypassed tile is in flight
     - ``CTRL`` reads 0 from the first ``aclk`` cycle after the reset. The tile
       runs to its end with its copy and leaves on ``vout`` bypassed, and no
       tile starts until ENABLE is set again.
   * - ``rst_n`` while a bypassed tile is in flight
     - The tile is dropped as in section 5.5. ``CTRL`` keeps ENABLE and BYPASS,
       so the next tile is bypassed with no new write.
