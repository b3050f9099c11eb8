=====================================
Casiquiare-DEI integration notes
=====================================

.. sectnum::

Block
=====

Casiquiare-DEI is one hard block, ``dei_top``, of 551.664 x 275.940 um in
ASAP7. It holds eight copies of the hardened array tile ``dei_tile`` and 30
SRAM macros, and the SoC sees only ``dei_top``. Its ports, registers and
stream formats are given in the Casiquiare-DEI interface specification.

Video input pins lie on the west edge and video output pins on the east edge.
The clock, reset, AXI4-Lite, interrupt and test pins lie on the north edge.
Signals route on M2 to M7 over the whole block, tiles included, and M8 and M9
carry power only.

These notes describe release 1.3, commit 374cabe, and its revision with
CTRL.BYPASS (section 8). Each figure below is given with the run that
produced it. The layout of release 1.3 is that of run top_route_26, the
routed top after its power recovery, with the tile of run tile_route_04. In
a clean clone built from an empty build folder, both levels and the
revision passed their release sign-off (runs signoff_tile_14, signoff_top_15
and signoff_top_bypass_05), and the hand-off views described below were
written and checked.

Release 1.3 has the ports, outline, pin edges and layers, clocks,
constraints and RTL of releases 1.2 and 1.1 (commits 405619f and ee00d5d),
which are kept, as is release 1.0 (commit 4a3db8e). Its layouts are built
again: the tile's repairs keep their slack and each level ends with a power
recovery that moves cells to a higher threshold voltage, so more of the
cells are regular-Vt, and the top's clock tree balances the scan chains'
end registers and aims the tiles 10 ps ahead of the gated registers. Both
levels hold spare cells in fixed clusters, 345 in each tile and 1,382 in the
top (the specification, section Spare cells).

Clocks
======

``clk`` (740 ps) drives everything but the AXI4-Lite slave, which runs on
``aclk`` (1,480 ps). ``aclk`` must be the SoC's divide-by-two of ``clk``, with
its rising edges in phase with every other rising edge of ``clk`` at the
block's pins. The crossings between the two clocks are synchronous paths of
one ``clk`` period and have no synchronizer.

The SoC balances its clock tree against the block's clock pins. The insertion
from a pin to the registers, through the top's tree and a tile's tree, belongs
to the block. The table gives it for run top_route_26, as measured by
``make measure-insertion`` on the routed netlists and parasitics of the top
and the tile in the build of the release clone. The figures are
late arrivals of the rising edge with the constraints' derates.
Registers and SRAM clock pins are both counted as sinks.

================================ ========= ======== ========= ======== ========
Clock                            SS latest SS mean  FF latest FF mean  SS limit
================================ ========= ======== ========= ======== ========
``clk``, 76,970 sinks            457.4 ps  435.8 ps 300.8 ps  276.9 ps 650 ps
``aclk``, 496 sinks              446.2 ps  445.1 ps 273.7 ps  272.7 ps 765 ps
Gated branch, from the root gate 394.8 ps           267.0 ps           400 ps
Latest register in a tile        456.6 ps           291.9 ps
================================ ========= ======== ========= ======== ========

The sinks count the spare flip-flops, which are clocked. The latest ``clk``
sink is a register of band 4's bank (``merge_data[6]``), in the top, at both
corners. The latest register inside a tile is in tile 6 at both corners.

The next table gives the skew at the crossing registers in the same run. The
skew is the capture register's clock latency less the launch register's, over
the register paths from one clock to the other.

====== =========== ================ ================= ========== =========
Corner Crossing    Launch registers Capture registers Least skew Most skew
====== =========== ================ ================= ========== =========
SS     clk to aclk 7                41                +27.3 ps   +39.1 ps
SS     aclk to clk 142              516               -40.0 ps   +7.7 ps
FF     clk to aclk 7                41                +4.5 ps    +9.8 ps
FF     aclk to clk 139              516               -12.2 ps   +21.1 ps
====== =========== ================ ================= ========== =========

The constraints take the two clocks as aligned at the pins. If ``aclk``
reaches its pin later than ``clk`` by a delay d, the skew of the ``clk`` to
``aclk`` crossing grows by d and that of the ``aclk`` to ``clk`` crossing
shrinks by d. That delay is not covered by the block's timing and must be held
within the SoC's clock budget.

Resets
======

``rst_n`` resets the ``clk`` domain and ``aresetn`` the ``aclk`` domain. Both
are active low and asynchronous at the pin. Each pin passes a two-stage
synchronizer on the clock of its domain, and the core's reset passes one more
register stage. The synchronizers have no asynchronous reset, because the
kit's scan flip-flops have none. Both clocks must therefore run while a reset
is asserted, and a reset is seen only when the pin is low at a rising edge of
its clock. A reset pulse should span at least two rising edges of its clock,
so that one of them samples it cleanly. The ports answer a reset at the latest
from the third rising edge of their clock after the pin falls (``vout_tlast``
and ``vout_tuser`` from the fourth).

Either reset can be applied alone, and the two can be released in either
order. The table gives what each does alone, as the specification (section
Resets) and the interface specification define it.

=============== ============================================= =======================================
Part            ``rst_n`` alone                               ``aresetn`` alone
=============== ============================================= =======================================
Tile in flight  dropped, and ``vout`` is left without its     finished with the configuration that it
                last beat                                     copied at its start
Next tile       starts with ``vout_tuser[0]``                 waits until ``CTRL.ENABLE`` is set
Video input     ``vin_tready`` low, window buffers emptied,   unchanged
                beats dropped until one with ``vin_tuser[0]``
Video output    ``vout_tvalid``, ``vout_tlast`` and           unchanged
                ``vout_tuser`` low
Register file   kept, ``STATUS.CORE_RESET`` reads 1           back to its reset values
AXI4-Lite slave stays up                                      reset, open transfers end without a
                                                              response
Counted events  a window cut by the reset is not counted      events during the reset are not counted
Weight memories keep their contents                           keep their contents
=============== ============================================= =======================================

The weight memories have no reset. After power-up the weights, scales and
layer table must be written before ``CTRL.ENABLE`` is set. After ``aresetn``
alone the layer table and ``MOTION_TH`` are back at their reset values and
must be written again, while the weights remain. The interface specification
(section Requests that meet) gives how a reset of one domain meets the
requests of the other.

Port timing
===========

Each port budget is the part of the clock period that the block leaves to the
SoC. In the flow's constraints it counts from the clock's arrival at a
reference register, the register nearest the mean arrival of its clock. The
stand-alone constraints of section 7 give the same budgets as plain numbers
against the clock at the pins.

The table lists the budgets of the functional mode by interface. Every minimum
input and output delay is zero.

============ ================================================ ===== ======= ==============================
Interface    Ports                                            Clock Outside Reason
============ ================================================ ===== ======= ==============================
Video input  ``vin_tdata``, ``vin_tvalid``, ``vin_tlast`` and clk   405 ps  frame-store DMA across the die
             ``vin_tuser`` in, ``vin_tready`` out
Video output ``vout_tdata``, ``vout_tvalid``, ``vout_tlast``  clk   300 ps  scaler abuts the east edge
             and ``vout_tuser`` out, ``vout_tready`` in
AXI4-Lite    ``axil_*``                                       aclk  740 ps  AXI4-Lite interconnect
Interrupt    ``irq``                                          aclk  670 ps  interrupt controller
Test         ``scan_en``, ``scan_mode``, ``scan_in[17:0]``    clk   370 ps  held static, half the period
             and ``scan_out[17:0]``
Test         ``scan_in[18]`` and ``scan_out[18]``             aclk  740 ps  held static, half the period
============ ================================================ ===== ======= ==============================

``rst_n`` and ``aresetn`` carry no budget. Each is bounded from its pin to the
first stage of its synchronizer by one period of its clock (740 ps and
1,480 ps), without clock latency and without a hold check. In both modes
each input is driven by a ``BUFx4_ASAP7_75t_R`` and each output drives 4 fF.
The clocks carry 25 ps of setup and 10 ps of hold uncertainty, and the delays
are derated by 5% (10% in the SRAMs, whose views are typical only).

In functional mode the SoC must hold ``scan_en`` and ``scan_mode`` low and the
chain inputs static, and the constraints hold the two test inputs low by case
analysis. Each ``scan_out`` is driven by the last flip-flop of its chain. It
toggles in functional mode and should be left unused there.

Power
=====

The block has one supply pair, VDD and VSS, with no power domains or power
switches. The kit's corners are SS at 0.63 V and 100 C, TT at 0.7 V and 25 C,
and FF at 0.77 V and 0 C. Power and static drop are taken at TT.

The static drop is budgeted at 3% of the supply from the feed points to the
cells. The top takes 2.5% (17.5 mV), from the feed points on M9 to the tile
pins and the top's cells, and a tile takes 0.5% (3.5 mV), from its M6 pins to
its cells. The drop in the SoC up to its bumps is outside this budget.

The table gives the power and drop figures with the run of each. Run
signoff_top_15 is the release sign-off of the layout of run top_route_26, and
run signoff_tile_14 that of the tile of run tile_route_04.

=========================================== =============== ===============
Figure                                      Value           Run
=========================================== =============== ===============
Full-load power at TT (``test=workload``)   362.5 mW        signoff_top_15
Eight tiles within it, 9.456 mW each        75.6 mW         signoff_tile_14
Current in each rail at full load, at 0.7 V 518 mA          signoff_top_15
Static drop at the top, VDD and VSS         1.91% and 2.17% signoff_top_15
Static drop in a tile, VDD and VSS          0.09% and 0.08% signoff_tile_14
=========================================== =============== ===============

The rail current is the full-load power divided by the TT supply. The SRAMs
count in power and drop with the internal power of their Liberty views, to
which the sign-off adds a fixed figure for each macro from its limits
(``signoff/dei_top.limits.toml``). It is 4 mW for each 256 x 64 and
128 x 64 macro and 7 mW for each 256 x 128 macro, 138 mW for the 30. With the clock
running and no work, the standard cells draw 7.8% of their full-load power
(11.20 of 143.56 mW at TT, from gate-level activity of the routed netlists
of run top_route_26, ``make measure-power`` in the build of the release
clone).

M8 and M9 carry straps of 2 um for each rail at a pitch of 6.48 um over the
whole die, with the VDD and VSS straps 1 um apart. The M9 straps run north to
south over the full height, and they are the block's power pins in its LEF.

The drop is analysed with ideal supplies at feed points on the M9 straps under
the SoC's bumps. Each rail has its bumps on a 50 um grid in x and y, and the
VSS bumps are offset from the VDD bumps by 25 um in both. A bump's pad covers
16 um, and each M9 strap of its net under the pad takes a feed point at the
bump's height. The table gives the bump grid, with coordinates from the lower
left corner of the block's outline.

==== ============= ============= ===========
Rail First bump    Bumps, x by y Feed points
==== ============= ============= ===========
VDD  12.5, 12.5 um 11 by 6 (66)  162
VSS  37.5, 37.5 um 11 by 5 (55)  130
==== ============= ============= ===========

``make top-sources`` writes the feed points from the power-grid stage with
``flow/top/power_sources.tcl``, and they are kept as the source table of the
``[power]`` section of ``signoff/dei_top.toml``. The drop figures hold only
for this bump map. An SoC with other bump positions must regenerate the table
and repeat the IR analysis.

Scan
====

The block has full scan with 19 chains, kept per clock domain. Chains 0 to 15
run through the tiles, two a tile, and chains 16 to 18 through the top. Chain
c runs from ``scan_in[c]`` to ``scan_out[c]``, and all test pins lie on the
north edge.

The table gives the chains as traced on the routed netlist of run top_route_26
by the scan shift check in the build of the release clone
(``tb/scan/scan_chains.py trace``). ASAP7's scan flip-flop has only an
inverting output, so a chain of odd length inverts its data. The chains
count the spare flip-flops, 45 in each tile and 129 in the top (63 on the
free ``clk`` tree, 62 on the gated tree and 4 on ``aclk``).

========== =========================== ===== ========== =======
Chain c    Path                        Clock Flip-flops Inverts
========== =========================== ===== ========== =======
0, 2 to 14 chain 0 of tile c / 2       clk   3,683      yes
1, 3 to 15 chain 1 of tile (c - 1) / 2 clk   3,683      yes
16         top                         clk   8,998      no
17         top                         clk   9,014      no
18         top                         aclk  496        no
========== =========================== ===== ========== =======

In shift the tester drives ``scan_mode`` and ``scan_en`` high, and ``clk`` and
``aclk`` in phase at 100 MHz. ``scan_mode`` holds both synchronized resets
inactive and opens all clock gates, whatever the reset pins do. The longest
chain takes 9,014 cycles (90.1 us) to load. In shift all ports but the clocks
and resets have 30% of the 10 ns period (3,000 ps) outside the block, with the
drivers and loads of section 4.

``scan_en`` and ``scan_mode`` are static in both modes, low in functional mode
and high in shift. Their changes are timed in neither mode, and the Liberty
views carry no arcs for them.

Views
=====

``make handoff`` writes the hand-off set of both levels to ``build/handoff/``
from the routed layouts, the top's after its timing ECO. The table lists the
files of one level (``LEVEL`` is ``dei_top`` or ``dei_tile``).

========================= ===================================================
File                      Content
========================= ===================================================
``LEVEL.gds``             layout, the top's with the tiles' layouts in it
``LEVEL.lef``             abstract
``LEVEL_CORNER.lib``      timing model at SS, TT or FF (section 5)
``LEVEL.v``               routed netlist
``LEVEL.spef``            parasitics of the routed layout
``LEVEL.MODE.CORNER.sdc`` stand-alone constraints of the functional or shift
                          mode at one corner, twelve in all
``manifest.txt``          name, size and SHA-256 of each file, and the commit
========================= ===================================================

The SoC places ``dei_top`` alone. The tile's files serve checks inside the
block. The SRAMs have abstracts only in the kit and are empty cells in the
top's GDS.

Each Liberty view is written in a session with its corner alone, from the
functional constraints without their driving cells. Its arcs hold the block's
clock insertion. The setup and hold arcs hold the constraints' 5% on-chip
variation derates, while the clock-to-output arcs do not and take the derates
from the SoC's constraints, as the hand-off check applies them. Each reset pin
has a setup arc alone.

Each stand-alone SDC holds the flow's constraints of its mode with each budget
as a plain number against the clock at the pin, and with propagated clocks.
Its header names the sources with their checksums and the reference registers
with their arrivals at that corner. Input checks equal the flow's. Output
checks lose the clock reconvergence credit that the flow's check takes between
the launching register and the reference, so they are pessimistic by up to
about 50 ps at SS on the top (50.1 ps at SS, 33.5 ps at TT and 31.8 ps at FF
in the hand-off of release 1.3, on the layout of run top_route_26, and up to
17.5 ps on the tile).
Each file states its largest credit. A file enters the hand-off only after a
second session has timed the routed level on it and matched the flow's port
slacks, the inputs equal and the outputs within the credit.

``make handoff-check`` compares the port timing of the top's SS view with the
flat design, within 10 ps, and the LEF pins of both levels with their GDS. The
Casiquiare-DEI hand-off views notes give the method and the results.

``make handoff`` also writes the same set for the revision with CTRL.BYPASS
(section 8) to ``build/handoff/bypass/``, with a manifest of its own: the
changed top's files from its routed layout, and the tile's, which are those
of the base. ``make handoff-check`` checks both sets.

Revision with CTRL.BYPASS
=========================

The revision is release 1.3's top with one change of function, made on its
routed layout in metal only (run bypass_eco_02). CTRL bit 1, BYPASS, sends a
tile with the blend's weight taken as 0, so that its luma is the fallback's
FY and its chroma is unchanged, and ``ID`` reads 0x44454932. The interface
specification (section Revision with CTRL.BYPASS) gives the register, its
resets and the requests that meet.

For the SoC the revision is the base with other views. Its ports, pins, pin
order, outline, LEF pins, layers, clocks, budgets and constraints are those
of release 1.3, and its base layers are release 1.3's, cell for cell: the
sign-off of the revision checks the ports, pins, outline and base layers
against release 1.3's routed top and V7 to M9 unchanged, and no cell added,
removed, moved or resized. The change joins 42 spare cells, among them three
spare flip-flops on the ``aclk``, gated and free ``clk`` branches, and
routes 200 nets again below V7: its 100 nets and 100 held nets around a
place where its first routing attempt left violations. No other net's wiring
changes. The block's tile count, latency and ``tile_cycles`` do not change.

The table gives the revision's figures beside the base's, each with its
run.

================================== ====================== ====================== =====================================
Figure                             Release 1.3            Revision               Runs
================================== ====================== ====================== =====================================
Setup at SS, hold at FF            +9.8 ps, +5.0 ps       +9.7 ps, +5.0 ps       signoff_top_15, signoff_top_bypass_05
Port skew at SS                    19.7 ps                20.6 ps                the same
Flat setup at SS, hold at FF       +9.5 ps, +5.1 ps       +9.0 ps, +5.1 ps       own checks
Insertion, clk, aclk, gated branch 457.4, 446.2, 394.8 ps 457.6, 446.9, 394.8 ps own checks
Full-load power at TT              362.5 mW               362.5 mW               signoff_top_15, signoff_top_bypass_05
Idle over full-load power          7.8% (11.20 mW)        7.8% (11.24 mW)        own checks
Static drop, VDD and VSS           1.91%, 2.17%           1.91%, 2.17%           the same
Spare cells in use                 0 of 1,382             42 of 1,382            own checks
================================== ====================== ====================== =====================================

The own checks are those that ran beside the sign-off runs, on the base and
on the revision. The revision's insertion at the latest ``clk`` sink is
0.2 ps longer than the base's: its new wires add coupling capacitance to
the clock trunks that they pass (run closure_trace_01, section 2).

Limitations
===========

The views and figures above have the limits below.

* The SRAMs are the kit's abstract macros with typical timing alone. Paths
  through them are timed with 10% derates and are estimates, and DRC and LVS
  take them as black boxes.
* Power and IR drop rest on the SRAMs' Liberty power and the fixed SRAM
  figures of section 5, and the activity comes from a simulation without
  cell delays, which leaves out glitch power. Both are therefore estimates. The drop is static alone, and
  no electromigration limit is judged.
* The kit has no antenna rules, and no antenna check was made.
* DRC is judged on a sample of the die's windows as sign-off draws them,
  314 of 1,568 in run signoff_top_15, and 314 of 1,568 of the revision
  in run signoff_top_bypass_05. Markers of rules that the kit's stock blocks
  also break are not judged.
* The kit has no LVS deck. The GDS's metal and vias were traced to the
  cells' pins, no device was extracted, and the tiles were traced to their
  pins.
* One set of RC rules serves the slow and the fast corner.
* Only the shift mode is constrained. A capture cycle is timed by no mode,
  and no test patterns or fault coverage are given. The shift simulation
  passed on the routed netlists of run top_route_26, of the revision and of
  the tile, in the build of the release clone.
* Flat timing (``make measure-timing`` in the build of the release clone,
  on the layout of run top_route_26) places the port budgets against the
  top's own registers, as the top's sign-off and views do, and holds the clock gates' test
  enables low in the shift mode so that every register is clocked. The
  gates' enable checks in the shift mode are therefore not judged flat. Its
  worst figures are +9.5 ps of setup at SS and +5.1 ps of hold at FF, and
  +35.5 ps of setup and +39.3 ps of hold on the paths across the tiles'
  edges. The worst setup path is the top's own, from
  ``u_engine.out_bank_delay[2][1]`` into ``u_vout.s_word_q[49]``, on the
  paths from the gated tree into the blend's S word that also bound the
  top's sign-off (+9.8 ps, run signoff_top_15).
* The hand-off and its checks ran in the clone of the release sign-off (runs
  signoff_tile_14, signoff_top_15 and signoff_top_bypass_05), on the layouts
  of runs top_route_26 and tile_route_04 and of the revision. The port
  timing of the top's SS view lay within 1.69 ps of the flat design at the
  30 sampled ports for the base and for the revision, and the LEF pins equal
  the GDS at both levels.
