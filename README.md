# Casiquiare-DEI

Casiquiare-DEI is the neural deinterlacer and noise reducer of a TV picture
processor. It converts 1080i60 to 1080p60: a two-scale INT8 U-Net, run on
eight weight-stationary array tiles, computes a luma residual that is blended
into a motion-adaptive weave or edge-directed fallback, one 48 x 16 output
tile at a time. It is built in ASAP7 for 1.35 GHz at the slow corner, as a
top level (`dei_top`, with 30 SRAMs) holding eight copies of a hardened array
tile (`dei_tile`).

![Routed top level after its ECO stage, run top_route_13](doc/images/dei_top_routed.png)

## Release 1.0

Release 1.0 is commit 4a3db8e. A clean clone of the repository was built from
an empty build folder (`make tile top`) and then checked by `make signoff
SIGNOFF_FLAGS=--release`, which runs the release sign-off of both levels and
the project's own checks. Every check passed: SIGNOFF PASS for `dei_tile`
(run signoff_tile_04) and for `dei_top` (run signoff_top_05), and the
floorplan, four-state, scan shift, SLVT, clock insertion, flat timing and
idle power checks. `make handoff` and `make handoff-check` ran in the same
clone and passed. The routed layouts of that clean build have the same DEF
and netlist checksums as those of runs tile_route_02 and top_route_13. Later
commits change documents, run records and a fault test of the flat timing
check, and nothing that the build or the sign-off reads.

One item stays open in `signoff/pending`, a class that three attempts did
not close. Global routing of the top leaves 306 gcell edges one track over
their adjusted capacity, all with free tracks, in the logic strips over the
two banks that stand back to back at the middle band boundary of each
stripe. Detailed routing routes them with no violation (runs top_place_11
and top_route_10). Sixteen later trials of strip height, placement regions
and the grouping of the feeders' pick reached 71 edges at best and none
zero (run top_place_12). The cut is filled by the neighbouring bands' bank
words, the weight broadcast and the feature unit's writes. The fix at the
cause, a change of the neighbour read path in the RTL that selects each
feeder's word at its banks, cut the overflow to 57 edges in a trial (run
top_route_14). That trial is not kept, because its ECO stage left the
receiver's input registers short (setup -5.0 ps, hold -14.2 ps), where the
release has +6.9 and +5.2 ps, and its sign-off was not run.

## Targets and results

The table gives each target of the specification against the figure measured
on release 1.0. Tile figures come from the release sign-off of the routed
tile (run signoff_tile_04, layout of run tile_route_02), top figures from the
release sign-off of the routed top after its ECO stage (run signoff_top_05,
layout of run top_route_13), and the flat figures from the project's own
measurements on those layouts (`make measure`, run flat_timing_01 for the
timing).

| Target | Limit | dei_tile | dei_top |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 740 ps, 25 ps setup and 10 ps hold uncertainty, 5% OCV | setup +28.4 ps, hold +2.2 ps (sign-off, SS, TT and FF, both modes) | setup +16.8 ps, hold +5.1 ps (sign-off, SS, TT and FF, both modes) |
| AXI4-Lite clock | 1,480 ps, divided from clk | none in the tile | within the figures above |
| Scan shift | 100 MHz | setup +6,774 ps at SS, hold +2.2 ps at FF | setup +670.2 ps at SS, hold +5.1 ps at FF |
| Throughput | at most 7,500 cycles a tile | 4,956 cycles a tile (bench, test=workload) | |
| Latency, first read to write | at most 32 cycles | 31 (H1), asserted in the RTL | |
| Outline | tile 1.5:1 at 70%, top 2:1 at 62% | die 102.87 x 68.58 um (7,054.8 um2, goal 7,060), 72.4% placed, 73.7% routed | die 551.664 x 275.940 um (152,226 um2, goal 152,300), 62.2% placed, 62.9% routed |
| Channels between tiles | at most 12 um | | 8.64 um |
| Layers | tile to M6; top to M7, M8 and M9 power | signals M2 to M6 | signals M2 to M7, M8 and M9 power |
| Static IR drop | tile 0.5%, top 2.5% | 0.10% | 1.91% VDD, 2.18% VSS (an estimate: SRAMs at the specification's power) |
| SLVT share | at most 28% of all cells | 24.5% of the tile's 25,681 logic cells | 18.4% of all 318,670 cells, top and eight tiles |
| Idle power | at most 15% of full load | | 7.4% (10.49 of 142.68 mW, gate-level activity of the routed netlists, `make measure-power`) |
| Clock insertion | clk 650 ps, aclk 765 ps, gated branch 400 ps | | clk 473.8 ps, aclk 430.0 ps, gated branch 390.5 ps (flat, SS, `make measure-insertion`) |
| Flat timing | no negative slack | | setup +11.7 ps at SS, hold +4.8 ps at FF, both modes; across the tiles' edges +11.7 ps setup and +23.9 ps hold (`make measure-timing`) |
| DRC and LVS | no error beyond a stock block's | clean | DRC clean on the 314 of 1,568 windows that sign-off draws; LVS clean, SRAMs as black boxes |
| Equivalence | netlist equal to RTL | synthesized and routed proved | synthesized and routed proved |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 | 29 of 30, 20 of 20 |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 99.8% |

## Status

Both levels are signed off by release 1.0, with every target of the
specification met and the project's own checks passing on the same layouts.
`runs/signoff.csv` holds the figures that the sign-off's record check
compares against.

Four tile mutants survive the release run, which counts the top-level
testbench alone: two data bits of the requantizer and accumulator and two
control mutants (`acc_capture` and `weight_load` stuck at 1). The tile's own
bench (`tb/tile`) kills all four, and counts in the ordinary sign-off runs
(30 of 30 and 20 of 20), but not at a release. The top's one survivor, tile 4's `weight_load` stuck at 1, is proved to change no output of `dei_top` in steps joined by written reasoning, the last of which is a bounded check, from any start state, of the column pipeline from the selected weight word to the column sum (`tb/README.rst`, Proofs).

The RTL is frozen as of commit d158873. One change came after it, with its
reason from a routed run: the receiver's `win_ready` has a registered copy
beside the root clock gate, as `busy` has (`flow/top/duplicates.rst`).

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
runs the whole sign-off of each beside the project's own checks, and `make
signoff SIGNOFF_FLAGS=--release` makes both sign-off runs release runs. What
is still open is listed, with its figure, in `signoff/pending`. `make
measure` runs the clock insertion, flat timing and idle power measurements,
`make handoff` writes the hand-off views of both levels into `build/handoff/`
with a manifest, and `make handoff-check` checks them. `runs/signoff.csv`
holds the figures that `signoff run --record` wrote for the sign-off's
record check.

The project needs the installed synthesis, layout, simulation and
equivalence tools (their versions and the step each runs are in
`tools/README.rst`), OpenROAD, OpenSTA, KLayout, Verilator, Python 3 with NumPy, the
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
