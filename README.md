# Rumonge-DNR

Rumonge-DNR is the deblocking denoiser of the TV display SoC, hardened as one flat ASAP7 macro,
`dnr`, at 1.41 GHz. It runs the HEVC 8-point integer transform on every 8x8 window at an even
row and column of a stripe (up to 768 samples wide, 10-bit), zeroes AC coefficients below a
threshold chosen by the window's highest QP, transforms back and averages the overlapping windows
with weights of floor(64/(1+N)). It sits between the decoder's frame store and the scaler, with
80-bit AXI4-Stream pixels in and out, an 8-bit QP stream, AXI4-Lite registers and one interrupt.
It is built with two transform lanes (one output sample a cycle), ten 128x64 line-buffer macros,
eight 256x128 carried-row macros and a 4,352-flop accumulation register file.

![Routed two-lane layout](runs/layout_two_lanes.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the design review in `doc/design_review.rst` and the notes for chip
integration in `doc/integration.rst`. Run records are in `runs/`.

## Status

The block is **not signed off**. No whole sign-off run has been made yet. The timing and layout
groups ran on the first routed two-lane layout, and the open items, each with its figure, are in
`signoff/pending`: 2.8 ps of setup at SS, a static IR drop far above the limit, the mutant bar,
core_clk skew at SS and TT as the project's own check reads it, and an unknown pixel-input ready
after a core reset while the register side has never been reset. RTL freeze has not been declared.

| Target (requirement 6 and exit criteria) | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup at SS, 5% OCV, 21 ps uncertainty | >= 0 | -2.8 ps (two endpoints) | sign-off timing group, `runs/layout_two_lanes.rst` |
| Hold at SS / TT / FF | >= 0 | +17.3 / +17.6 / +14.1 ps | same |
| Clock insertion delay | <= 380 ps | 296 ps (sign-off, registers); 353.7 ps at SS over every sink (own check) | same; `runs/own_checks_first.rst` |
| Clock skew, within and between clocks | <= 60 ps | 49 ps (sign-off, registers); 88.1 ps at SS with macro pins (own check) | same |
| Static IR drop, each rail at SS | <= 3% | VDD 36.1%, VSS 17.1% | sign-off layout group, `runs/layout_two_lanes.rst` |
| Router DRC markers | 0 | 0 | `runs/layout_two_lanes.rst` |
| SLVT share of cells | <= 25% | 9.8% | own check, `runs/own_checks_first.rst` |
| Scan chains | 16, one clock each | 16 (15 core_clk, 1 cfg_clk), shift simulation passes | own check |
| Throughput on a 768 x 1080 stripe | >= 99% of LANES/2 | 100.65% | testbench workload run |
| Cycles a ready batch waited for the register file or store | 0 | 0 | testbench workload run |
| Window latency | <= 44 cycles | 44 | testbench workload run |
| Register file holds only flops and standard logic | yes | yes (6,543 flops, 9,783 logic cells) | own check |
| Synthesized cells | about 85,000 | 110,035 at two lanes | `runs/lanes_choice.rst` |

Figures come from the runs named, on the commits that their records give. The two-lane layout
with the macro clock pins balanced (a second run in `runs/layout_two_lanes.rst`) reads 43.6 ps
of skew and +5.5 ps of setup in the flow, but neither sign-off nor the own checks have read it.

## Building and testing

The project needs the `signoff` command, which is its sign-off, and the synthesis, layout,
simulation and equivalence tools that `tools/README.rst` lists with their versions, plus
OpenROAD, OpenSTA, Verilator, KLayout and the ASAP7 platform under `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: `make ci`, which runs the sign-off lock, design, bench and mutant checks, the full flow through detailed routing, the early sign-off on the placed DEF, the floorplan and scan check and the equivalence of the routed netlist with the RTL |
| `make final` | Synthesis and the layout to GDS, DEF, netlist and SPEF in `build/layout` |
| `make signoff` | Everything from a clean checkout to GDS, the whole `signoff run signoff/dnr.toml`, then the project's own checks (scan shift, clock insertion and skew, SLVT share, register file cells, four-state reset, floorplan) |
| `make all` | Every result, hand-off views included |

`build/` is a working folder and is never committed.
