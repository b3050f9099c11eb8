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

The table gives each target of the statement of work against the figure
measured on commit 7846f14, whose RTL and flow scripts are those of this
release. Tile figures come from a whole sign-off run of the routed tile
(run tile_route_01), top figures from the top's placement (run top_place_10)
with ideal clocks, and the throughput from the testbench's workload run.

| Target | Limit | dei_tile | dei_top |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 740 ps, 25 ps setup and 10 ps hold uncertainty, 5% OCV | routed: setup +15.1 ps, hold +3.6 ps (sign-off, SS and FF) | placed: setup +42.5 ps, TNS 0, hold +23.7 ps (flow) |
| AXI4-Lite clock | 1,480 ps, divided from clk | none in the tile | placed: within the WNS above |
| Scan shift | 100 MHz | routed: setup +6.73 ns | placed only; not timed |
| Throughput | at most 7,500 cycles a tile | 4,956 cycles a tile (bench, test=workload) | |
| Latency, first read to write | at most 32 cycles | 31 (H1), asserted in the RTL | |
| Outline | tile 1.5:1 at 70%, top 2:1 at 62% | 102.87 x 68.58 um; 69.6% at floorplan, 72.4% placed, 75.0% routed | 551.66 x 275.94 um; 62.1% placed |
| Channels between tiles | at most 12 um | | 8.64 um |
| Layers | tile to M6; top to M7, M8 and M9 power | signals M2 to M6, power pins M6 | placed only; pins up to M7, grid pins M9 |
| Static IR drop | tile 0.5%, top 2.5% | 0.08% | not run |
| SLVT share | at most 28% of cells | 10% after routing | 8.5% at placement |
| Idle power | at most 15% of full load | not measured | not measured |
| Clock insertion | clk 650 ps, aclk 765 ps across the hierarchy | tile alone 234 ps (SS) | no clock tree yet |
| DRC and LVS | no error beyond a stock block's | clean | not run |
| Equivalence | netlist equal to RTL | synthesized and routed proved | synthesized and placed proved |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 | 27 of 30, 20 of 20 |
| Coverage | 90% of lines and branches | from RTL freeze on; not run | not run |

## Status

The design is not signed off. The RTL, the testbench, the reference model,
the constraints and the floorplans are complete at full size. The tile runs
from RTL to a routed, DRC- and LVS-clean GDS and passes sign-off's timing,
clock, IR, DRC and LVS checks; its gate-level simulation check is
open. The top is synthesized and placed with timing met at placement; its clock
tree, routing, GDS and whole sign-off are the next work, as `signoff/pending`
lists. Coverage, idle power, clock insertion across the hierarchy and flat
timing are not yet measured.

## Use

The test command, which CI runs from a clean clone, is

    bash .ci/run

It runs `make ci`: the reference model's checks, the sign-off command's lock,
design, bench and mutant checks at both levels, the four-state reset check,
the tile's flow to GDS with its floorplan, slack, early sign-off, equivalence
and scan shift checks, and the top's flow through placement with the same
checks. `make help` lists the stages of each level, and each stage keeps its
database under `build/`. `make signoff` builds every level and runs the whole
sign-off of each with the project's own checks; what it still fails on is
listed, with its figure, in `signoff/pending`.

The project needs the installed synthesis, layout, simulation and
equivalence tools (their versions and the step each runs are in
`tools/README.rst`), OpenROAD, KLayout, Verilator, Python 3 with NumPy, the
ASAP7 platform of OpenROAD-flow-scripts, and the `signoff` command, which is
the project's sign-off.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, integration notes, design review |
| `rtl/` | RTL, one module per file; `rtl/files.f` lists it in order |
| `sim/` | simulation models of the SRAM macros and the clock gate cell |
| `model/` | bit-exact reference model, bank-schedule check, case generator |
| `tests/cases/` | generated test cases (windows, configuration, expected output) |
| `tb/` | top-level testbench, unit benches, four-state and scan shift checks |
| `constraints/` | SDC of each level and mode |
| `flow/` | floorplan, power grid, placement, clock tree, routing and check scripts |
| `tools/` | everything that names the flow's tools |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design descriptions read by the sign-off command |
| `runs/` | table of runs and records of the runs that decided something |
