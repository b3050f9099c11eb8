# Casiquiare-DEI

Casiquiare-DEI is the neural deinterlacer and noise reducer of a TV picture
processor. It converts 1080i60 to 1080p60: a two-scale INT8 U-Net, run on
eight weight-stationary array tiles, computes a luma residual that is blended
into a motion-adaptive weave or edge-directed fallback, one 48 x 16 output
tile at a time. It is built in ASAP7 for 1.35 GHz at the slow corner, as a
top level (`dei_top`, with 30 SRAMs) holding eight copies of a hardened array
tile (`dei_tile`).

![Placed top level](doc/images/dei_top_placed.png)

## Targets and results

The table gives each target of the specification against the figure
measured on the RTL and flow of commit c55224f. Tile figures come from
the whole sign-off of the routed tile (run signoff_tile_02), top figures from
the whole sign-off of the routed top (run signoff_top_02) and the project's own
measurements on the flat design, and the throughput from the testbench's
workload run.

| Target | Limit | dei_tile | dei_top |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 740 ps, 25 ps setup and 10 ps hold uncertainty, 5% OCV | setup +28.4 ps, hold +2.2 ps (sign-off, SS, TT and FF) | setup -33.4 ps (42 endpoints, feature unit), hold -17.7 ps (76 endpoints, the tiles' chain inputs) |
| AXI4-Lite clock | 1,480 ps, divided from clk | none in the tile | within the figures above |
| Scan shift | 100 MHz | setup +6.77 ns, hold +2.2 ps | setup +0.67 ns, hold -17.7 ps on the tiles' chain inputs |
| Throughput | at most 7,500 cycles a tile | 4,956 cycles a tile (bench, test=workload) | |
| Latency, first read to write | at most 32 cycles | 31 (H1), asserted in the RTL | |
| Outline | tile 1.5:1 at 70%, top 2:1 at 62% | die 102.87 x 68.58 um, core 100.71 x 66.42 um, 73.7% routed | die 551.664 x 275.940 um, core 549.504 x 273.780 um, 63% routed |
| Channels between tiles | at most 12 um | | 8.64 um |
| Layers | tile to M6; top to M7, M8 and M9 power | signals M2 to M6 | signals M2 to M7, M8 and M9 power |
| Static IR drop | tile 0.5%, top 2.5% | 0.10% | 1.91% VDD, 2.19% VSS (an estimate: SRAMs at the specification's power) |
| SLVT share | at most 28% of all cells | 20.0% of the tile's | 17.9% of all 316,025 cells, top and eight tiles |
| Idle power | at most 15% of full load | | 5.4% (flat, an estimate, `make measure-power`) |
| Clock insertion | clk 650 ps, aclk 765 ps, gated branch 400 ps | tile alone 146 ps (mean, SS) | clk 475.2 ps, aclk 461.5 ps, gated branch 412.3 ps (flat, SS, `make measure-insertion`) |
| Flat timing | no negative slack | | setup -32.7 ps, hold -15.9 ps across the tiles' edges (`make measure-timing`) |
| DRC and LVS | no error beyond a stock block's | clean | DRC clean on the 314 of 1,568 windows that sign-off draws; LVS clean, SRAMs as black boxes |
| Equivalence | netlist equal to RTL | synthesized and routed proved | synthesized and routed proved |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 | 28 of 30, 20 of 20 |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 99.8% |

## Status

The tile is signed off: its whole sign-off passes every check (run
signoff_tile_02). The top is routed to GDS, with its views for the SoC, and
its whole sign-off (run signoff_top_02) passes 26 checks and fails four:
slack, electrical, record and crossings. The crossings failure came from a
reset entry for the shift mode, which sign-off does not search. With the
entry removed the check passes alone, as the run's record says. The misses
are listed with their figures in `signoff/pending`, and the records in
`runs/` give their causes. The main ones are the feature unit's F0 registers
(33 ps of setup), the tiles' chain input ports, whose nets are held
unbuffered on M7 across the array and so fail the port-buffer rule and hold,
and the gated clock branch, 12 ps over its limit, with the flat hold at the
tiles' edges. The design is not signed off.

The RTL is frozen as of commit d158873. A later change to it needs a reason
from a report, a review or a failing test.

## Use

The test command, which CI runs from a clean clone, is

    bash .ci/run

It runs `make ci`: the reference model's checks, the sign-off command's lock,
design, bench, coverage and mutant checks at both levels, the four-state
reset check, the tile's flow to GDS and views, and the top's flow to GDS,
each with its floorplan, slack, router, early sign-off, equivalence and scan
shift checks, and the SLVT share across the hierarchy. `make help` lists the
stages, and each stage keeps its database under `build/` and is redone only
when the content of its inputs changes. `make signoff` builds every level and
runs the whole sign-off of each with the project's own checks; what it still
fails on is listed, with its figure, in `signoff/pending`. `make measure`
runs the clock insertion, flat timing and idle power measurements, and
`runs/signoff.csv` holds the figures that `signoff run --record` wrote for the
sign-off's record check.

The project needs the installed synthesis, layout, simulation and
equivalence tools (their versions and the step each runs are in
`tools/README.rst`), OpenROAD, KLayout, Verilator, Python 3 with NumPy, the
ASAP7 platform of OpenROAD-flow-scripts, and the `signoff` command, which is
the project's sign-off.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, integration notes, design review, hand-off tables |
| `rtl/` | RTL, one module per file; `rtl/files.f` lists it in order |
| `sim/` | simulation models of the SRAM macros and the clock gate cell |
| `model/` | bit-exact reference model, bank-schedule check, case generator |
| `tests/cases/` | generated test cases (windows, configuration, expected output) |
| `tb/` | top-level testbench, unit benches, four-state and scan shift checks |
| `constraints/` | SDC of each level and mode |
| `flow/` | floorplan, power grid, placement, clock tree, routing, measurement and check scripts |
| `tools/` | everything that names the flow's tools |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design descriptions read by the sign-off command |
| `runs/` | table of runs and records of the runs that decided something |
