# Rumonge-DNR

Rumonge-DNR is the deblocking denoiser of the TV display SoC, hardened as one flat ASAP7 macro,
`dnr`, at 1.41 GHz. It runs the HEVC 8-point integer transform on every 8x8 window at an even
row and column of a stripe (up to 768 samples wide, 10-bit), zeroes AC coefficients below a
threshold chosen by the window's highest QP, transforms back and averages the overlapping windows
with weights of floor(64/(1+N)). It sits between the decoder's frame store and the scaler, with
80-bit AXI4-Stream pixels in and out, an 8-bit QP stream, AXI4-Lite registers and one interrupt.
It is built with two transform lanes (one output sample a cycle), ten 128x64 line-buffer macros,
eight 256x128 carried-row macros and a 4,352-flop accumulation register file.

![Routed two-lane layout of the second whole sign-off run](runs/signoff_second_full.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the design review in `doc/design_review.rst` and the notes for chip
integration in `doc/integration.rst`. Run records are in `runs/`.

## Status

The block is **not signed off**. The second whole run of `make signoff`, on commit d9ad6c0
(`runs/signoff_second_full.rst`), passed every check of the sign-off command on the routed
layout in both modes at SS, TT and FF. Its verdict line still reads FAIL, because two rows of the
pending list named an rtl miss of the first run that this run no longer has; the rows are gone
since. Of the project's own checks, the clock check fails at SS: core_clk skew is 68.1 ps against
60 ps, set by one clock gate branch of the carried-row store (`runs/layout_clock_skew.rst`). That
is the one open item in `signoff/pending`.

RTL freeze is declared at commit b0961f5, the last RTL change, which the second run judged. From
here an RTL change needs a reason from a report, a review or a failing test, given in its commit
message and run record.

| Target (requirement 6 and exit criteria) | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup at SS, 5% OCV, 21 ps uncertainty | >= 0 | +26.4 ps | second whole sign-off |
| Hold at SS / TT / FF | >= 0 | +28.7 / +15.4 / +8.4 ps | same |
| Scan shift mode, setup / hold at SS | >= 0 | +6,655 / +28.7 ps | same |
| Clock insertion delay, every sink | <= 380 ps | 371.1 ps at SS | own clock check, same layout |
| Clock skew, every sink, within and between clocks | <= 60 ps | 68.1 ps at SS (fails), 55.0 at TT, 49.7 at FF | own clock check, same layout |
| Static IR drop, each rail at SS | <= 3% | VDD 1.78%, VSS 1.23% at 228.6 mW | second whole sign-off |
| DRC, LVS, routing | no marker | 0 DRC violations beyond the kit's stock classes, 0 opens, 0 shorts, 0 router markers | same |
| Routing layers | signal M1 to M7, power M8 and M9 | no net above M7 | same |
| Coverage, lines / branches | >= 90% | 100% / 99.7% | same |
| Mutants, general / control | 26 of 30 / 14 of 20 | 27 / 20 | same |
| SLVT share of cells | <= 25% | 14.5% | own check, same layout |
| Scan chains | 16, one clock each | 16 (15 core_clk, 1 cfg_clk), shift simulation passes | own check, same layout |
| Throughput on a 768 x 1080 stripe | >= 99% of LANES/2 | 100.65% | testbench workload run |
| Cycles a ready batch waited for the register file or store | 0 | 0 | testbench workload run |
| Window latency | <= 44 cycles | 44 | testbench workload run |
| Register file holds only flops and standard logic | yes | yes (6,543 flops, 10,678 logic cells) | own check, same layout |
| Synthesized cells | about 85,000 | 113,029 at two lanes | second whole sign-off |

Figures come from the second whole sign-off run on commit d9ad6c0 and the own checks that
`make signoff` ran after it on the same layout. The first whole run is in
`runs/signoff_first_full.rst`.

## Building and testing

The project needs the `signoff` command, which is its sign-off, and the synthesis, layout,
simulation and equivalence tools that `tools/README.rst` lists with their versions, plus
OpenROAD, OpenSTA, Verilator, KLayout and the ASAP7 platform under `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: `make ci`, which runs the sign-off lock, design, bench, mutant and coverage checks, the full flow through detailed routing, the early sign-off on the placed DEF, the floorplan and scan check and the equivalence of the routed netlist with the RTL |
| `make final` | Synthesis and the layout to GDS, DEF, netlist and SPEF in `build/layout` |
| `make signoff` | Everything from a clean checkout to GDS, the whole `signoff run signoff/dnr.toml`, then the project's own checks (scan shift, clock insertion and skew, SLVT share, register file cells, four-state reset, floorplan) |
| `make all` | Every result, hand-off views included |

`build/` is a working folder and is never committed.
