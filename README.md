# Rumonge-DNR

Rumonge-DNR is the deblocking denoiser of the TV display SoC, hardened as one flat ASAP7 macro,
`dnr`, at 1.41 GHz. It runs the HEVC 8-point integer transform on every 8x8 window at an even
row and column of a stripe (up to 768 samples wide, 10-bit), zeroes AC coefficients below a
threshold chosen by the window's highest QP, transforms back and averages the overlapping windows
with weights of floor(64/(1+N)). It sits between the decoder's frame store and the scaler, with
80-bit AXI4-Stream pixels in and out, an 8-bit QP stream, AXI4-Lite registers and one interrupt.
It is built with two transform lanes (one output sample a cycle), ten 128x64 line-buffer macros,
eight 256x128 carried-row macros and a 4,352-flop accumulation register file.

![Placement of dnr by unit, from the closing sign-off run](runs/signoff_closing_units.png)

The picture shows the placement of the closing sign-off run with each unit in its own colour,
the ten line-buffer macros in two columns on the west edge and the eight carried-row macros in
four pairs on the south edge. The routed picture of each recorded run is in `runs/`.

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the design review in `doc/design_review.rst` and the notes for chip
integration, with the hand-off views, in `doc/integration.rst`. Run records are in `runs/`,
listed in `runs/README.rst`.

## Targets

All figures come from the closing sign-off run, `make signoff` on commit 90b57d9
(`runs/signoff_closing.rst`), and the project's own checks that it ran on the same layout.

| Target | Limit | Measured |
|---|---|---|
| core_clk setup at SS, 5% OCV, 21 ps uncertainty | >= 0 | +35.0 ps |
| Hold at SS / TT / FF | >= 0 | +28.8 / +15.4 / +9.2 ps |
| Scan shift mode, setup / hold at SS | >= 0 | +6,599 / +28.8 ps |
| Clock insertion delay, every sink | <= 380 ps | 349.3 ps at SS (own clock check) |
| Clock skew, every sink, within and between clocks | <= 60 ps | 44.6 / 38.8 / 35.5 ps at SS / TT / FF, both modes (own clock check) |
| Static IR drop, each rail at SS | <= 3% | VDD 1.63%, VSS 1.21% at 228.4 mW |
| DRC, LVS, routing | no marker | 0 judged DRC markers, 0 opens, 0 shorts, 0 router markers |
| Routing layers | signal M1 to M7, power M8 and M9 | no net above M7 |
| Die area (outline frozen with the RTL) | <= 59,881 um2 | 59,880 um2, 299.70 x 199.80 um |
| Coverage, lines / branches | >= 90% | 100% / 99.7% |
| Mutants, general / control | >= 85% / >= 70% | 28 of 30 / 20 of 20 |
| SLVT share of cells | <= 25% | 16.1% (own check) |
| Scan chains | 16, one clock each | 16 (15 core_clk, 1 cfg_clk), shift simulation passes (own check) |
| Throughput on a 768 x 1080 stripe | >= 99% of LANES/2 | 100.65% |
| Cycles a ready batch waited for the register file or store | 0 | 0 |
| Window latency | <= 44 cycles | 44 |
| Register file holds only flops and standard logic | yes | yes, 6,543 flops and 9,847 logic cells (own check) |
| Synthesized cells | about 85,000 | 113,029 at two lanes, 112,582 without buffers and ties (logic_cells of the sign-off size check) |

## Status

The block is **signed off**. The closing run of `make signoff` on commit 90b57d9 ended with
`SIGNOFF PASS dnr` and every own check passing (scan shift, clock insertion and skew at SS, TT
and FF in both modes, SLVT share, register file cells, four-state reset, floorplan), and
`signoff/pending` is empty. The clock skew that the second whole run missed (68.1 ps at SS) was
closed by building the tree on extraction-rule estimates (`runs/layout_clock_skew.rst`).

Still open, and not part of the verdict: two general mutants survive, argued harmless but not
proved (`runs/bench_records.rst`); a core reset before any cfg reset leaves `s_axis_pix_tready`
unknown, which the interface puts outside its rules (`tests/cases/bench_failures.txt`); the IR
figure assumes a bump plan that the top-level owner must confirm; and the SRAM macros' timing and
power rest on their typical-only Liberty.

RTL freeze is declared at commit b0961f5, the last RTL change. From there an RTL change needs a
reason from a report, a review or a failing test, given in its commit message and run record.

## Release

Release 1.0 is commit 90b57d9. From a fresh clone of it with an empty build folder,
`make signoff SIGNOFF_FLAGS=--record` gave `SIGNOFF PASS dnr: 28 passed` with every own check
passing, and `signoff run signoff/dnr.toml --release` then gave `SIGNOFF PASS dnr: 29 passed`.
The records of both runs (`runs/signoff_closing.rst`, `runs/release_1_0.rst`) and the figures in
this README came in later commits that change no input of the build. The hand-off views are
built by `make views` and listed in *Rumonge-DNR integration notes*, section Views.

## Building and testing

The project needs the `signoff` command, which is its sign-off, and the synthesis, layout,
simulation and equivalence tools that `tools/README.rst` lists with their versions and steps,
plus OpenROAD, OpenSTA, Verilator, KLayout and the ASAP7 platform under `$FLOW_HOME`. Only a
verdict of `SIGNOFF PASS` from `signoff` signs the block off.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: `make ci`, which runs the sign-off lock, design, bench, mutant and coverage checks, the full flow through detailed routing, the early sign-off on the placed DEF, the floorplan and scan check and the equivalence of the routed netlist with the RTL |
| `make final` | Synthesis and the layout to GDS, DEF, netlist and SPEF in `build/layout`, with the hand-off views |
| `make views` | The hand-off views in `build/layout/views` and their checks, from the routed database |
| `make picture` | The routed picture and the placement by unit |
| `make signoff` | Everything from a clean checkout to GDS, the whole `signoff run signoff/dnr.toml`, then the project's own checks (scan shift, clock insertion and skew, SLVT share, register file cells, four-state reset, floorplan) |
| `make all` | Every result, hand-off views included |

`build/` is a working folder and is never committed.
