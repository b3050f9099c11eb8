=====================================
Casiquiare-DEI integration notes
=====================================

.. sectnum::

Block
=====

Casiquiare-DEI is one hard block, ``dei_top``, with eight copies of the array
tile ``dei_tile`` hardened inside it. The SoC sees only ``dei_top``. Its ports,
registers and stream formats are given in the Casiquiare-DEI interface
specification.

Clocks
======

The block takes two clocks on its north edge. ``aclk`` must be the SoC's
divide-by-two of ``clk``, with every rising edge of ``aclk`` on a rising edge of
``clk`` at the block's pins, because the crossings between the two are
synchronous and have no synchronizer.

The table gives the clocks and the insertion that the block adds.

======= ========= ================= =====================================
Clock   Period    Insertion limit   Drives
======= ========= ================= =====================================
clk     740 ps    650 ps            everything but the AXI4-Lite slave
aclk    1,480 ps  765 ps            AXI4-Lite slave, registers, irq
======= ========= ================= =====================================

The insertion limits count the whole path from the pin to a register, through
the top and a tile. The SoC's clock tree balances against the block's pins, not
its registers. On the routed block (run top_route_08) the latest register is
clocked 475 ps after ``clk`` at SS and 298 ps at FF, and 462 ps and 258 ps
after ``aclk``, with the constraints' derates.

Resets
======

``rst_n`` and ``aresetn`` are asynchronous, active low, and synchronized inside
the block in two stages on their own clocks. Both clocks must run while a
reset is asserted, because the synchronizers and the logic behind them act
only on clock edges. A reset takes effect at the ports from the third rising
edge of its clock after the pin falls. Either reset can be applied alone; the
interface specification gives what each does.

Port timing
===========

Port budgets are given from the mean clock arrival at the block's registers.
The table lists the share of the period that the block leaves to the SoC.

============== ========= ================== ===================================
Ports          Clock     Outside the block  Reason
============== ========= ================== ===================================
vin_*          clk       405 ps             frame-store DMA across the die
vout_*         clk       300 ps             scaler abuts the east edge
axil_*         aclk      740 ps             AXI4-Lite interconnect
irq            aclk      670 ps             interrupt controller
scan_*         clk, aclk 30% of 10 ns       tester in shift mode
============== ========= ================== ===================================

Every input is driven in the constraints by a BUFx4_ASAP7_75t_R, and every
output drives 4 fF. ``scan_en`` and ``scan_mode`` are held low in functional
mode.

Pins and outline
================

Video input pins lie on the west edge, video output pins on the east edge,
and the control, clock, reset, interrupt and test pins on the north edge.
Signals route up to M7 over the whole block, tiles included. M8 and M9 carry
power only.

Power
=====

The block has one supply pair, VDD and VSS, fed from the SoC's bumps on the
M9 straps. The static drop is budgeted at 2.5% of the supply at the top and
0.5% inside a tile, 3% in all.

Test
====

The block has full scan. ``scan_mode`` holds both synchronized resets inactive
and opens every clock gate, and ``scan_en`` selects shift. The tester drives
``clk`` and ``aclk`` in phase at 100 MHz in shift mode. Chains are kept per
clock domain and listed in the interface specification. ASAP7's scan
flip-flop has only an inverting output, so a chain may invert its data.

Views
=====

The hand-off holds, for ``dei_top`` and for ``dei_tile``, the GDS, the LEF
abstract, Liberty views at the slow, typical and fast corners, the netlist,
the parasitics (SPEF) and the constraints of each mode. The Makefile builds
them (``make tile-views`` and ``make top-views``, under ``build/tile/views``
and ``build/top/views``). Each Liberty view is written in a session with its
own corner alone, from the functional constraints without their driving
cells, and its timing arcs hold the block's own clock insertion.
