# Rumonge-DNR

Rumonge-DNR is the deblocking denoiser of the TV display SoC, hardened on ASAP7. It runs the HEVC
8-point integer transform on every 8x8 window at an even row and column of a stripe (up to 768
samples wide, 10-bit), zeroes AC coefficients below a threshold chosen by the window's highest QP,
transforms back and averages the overlapping windows with weights of floor(64/(1+N)). It sits
between the decoder's frame store and the scaler, with 80-bit AXI4-Stream pixels in and out, an
8-bit QP stream, AXI4-Lite registers and one interrupt, ten 128x64 line-buffer macros, eight
256x128 carried-row macros and an accumulation register file of flops.

The released design is release 1.2 of `dnr`, one flat macro with two transform lanes (one output
sample a cycle) at two speed grades from one layout: 1.41 GHz (core_clk 709.2 ps) and 1.5 GHz
(666.6 ps), each with cfg_clk at half the rate. It is rebuilt and signed off from its release
commit (`make signoff`). The working sources now hold the derivative `dnr3`: the same function
with three lanes (1.5 output samples a cycle at 1.41 GHz), built in two levels, the lane `dnr_lane`
hardened once and placed three times under the top level. The derivative is through its first full
pass and is not signed off (section Status).

![Placement of dnr by unit, release 1.2 from its sign-off runs at both grades](runs/release_1_2_units.png)

The picture shows the placement of release 1.2 at both grades, with each unit in its own colour,
the ten line-buffer macros in two columns on the west edge and the eight carried-row macros in
four pairs on the south edge. The stripe statistics unit is the small cyan group beside the
registers in the north-west. The routed pictures of each recorded run, the derivative's included,
are in `runs/`.

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the design review in `doc/design_review.rst` and the notes for chip
integration, with the hand-off views, in `doc/integration.rst`. Run records are in `runs/`,
listed in `runs/README.rst`. `tools/README.rst` names the tools of every step.

## Targets of release 1.2

The figures of release 1.2 come from its record runs (`runs/release_1_2.rst`):
`signoff run signoff/dnr_eco1.toml --record` on commit 67b8b25 for the 1.41 GHz grade and
`signoff run signoff/dnr_eco1_1500.toml --record` on commit c160c26 for the 1.5 GHz grade, on the
ECO's layout (the same build for both), with
the project's own checks (`make eco1-checks` and `make eco1-checks-1500`). Release 1.1's figures,
from the runs of commit 655e24f (`runs/release_1_1.rst`), stand beside them. A figure given once
holds for both grades of that release.

| Target | Limit | Release 1.2, 1.41 GHz | Release 1.2, 1.5 GHz | Release 1.1, 1.41 / 1.5 GHz |
|---|---|---|---|---|
| core_clk period | 709.2 / 666.6 ps | 709.2 ps | 666.6 ps | 709.2 / 666.6 ps |
| core_clk setup at SS, 5% OCV, 21 ps uncertainty | >= 0 | +64.1 ps | +21.5 ps | +64.7 / +22.1 ps |
| Setup at TT / FF | >= 0 | +145.3 / +187.0 ps | +102.7 / +144.4 ps | +145.8 / +186.3, +103.2 / +143.7 ps |
| Hold at SS / TT / FF | >= 0 | +28.8 / +20.1 / +12.0 ps | same | same |
| Scan shift mode (100 MHz), setup / hold at SS | >= 0 | +6,664 / +28.8 ps | same | +6,664 / +28.8 ps |
| Clock insertion delay, every sink | <= 380 ps | 337.5 ps at SS (own clock check) | same | 336.3 ps |
| Clock skew, every sink, within and between clocks | <= 60 ps | 39.2 / 36.2 / 36.1 ps at SS / TT / FF, both modes (own clock check) | same | 38.8 / 36.3 / 36.1 ps |
| Power at SS on the workload | | 228.5 mW (148.3 in the macros) | 240.6 mW (155.3 in the macros) | 228.3 / 240.4 mW |
| Static IR drop, VDD / VSS at SS | <= 3% | 1.88% / 1.54% | 2.00% / 1.63% | 1.88% / 1.54%, 2.00% / 1.63% |
| DRC, LVS, routing | no marker | 0 judged DRC markers, 0 opens, 0 shorts, 0 router markers | same | same |
| Routing layers | signal M1 to M7, power M8 and M9 | no net above M7 | same | same |
| Die area (outline frozen with the RTL) | <= 59,881 um2 | 59,880 um2, 299.70 x 199.80 um | same | same |
| Coverage, lines / branches | >= 90% | 100% / 99.7% | same | 100% / 99.7% |
| Mutants, general / control | >= 85% / >= 70% | 28 of 30 / 19 of 20 | same | 28 of 30 / 20 of 20 |
| SLVT share of cells | <= 25% | 17.8% (own check) | same | 18.0% |
| Scan chains | 16, one clock each | 16 (15 core_clk of 2,107 or 2,108 flops, 1 cfg_clk of 1,153), shift simulation passes (own check) | same | 2,096 or 2,097 on core_clk |
| Throughput on a 768 x 1080 stripe | >= 99% / 99.6% of LANES/2 | 100.65% | 100.65% | 100.65% |
| Cycles a ready batch waited for the register file or store | 0 | 0 | same | 0 |
| Window latency | <= 44 cycles | 44 | same | 44 |
| Register file holds only flops and standard logic | yes | yes, 6,543 flops and 9,673 logic cells (own check) | same | same |
| Synthesized cells | about 85,000 | 115,317 in the synthesis-level netlist of the ECO (114,892 logic cells) | same | 114,812 |
| Hold buffers in the routed netlist | | 8,404 | same | 8,008 |
| Released cells moved, resized / added, removed (frozen check) | 0 / at most 2,003 | 0, 0 / 1,694, 755 | same | |

## Status

Release 1.2 adds AC_SURVIVORS, FLAT_WINDOWS and the end-of-stripe copy of STALL_CYCLES and
MAX_LATENCY (*Rumonge-DNR interface*, section Stripe statistics) by an ECO on release 1.1's routed
layout (`runs/eco1_stripe_statistics.rst`). Its routed netlist is proved equal to the patched
RTL, and no released cell moved or changed size. Both grades are signed off on the ECO's layout.
The whole record runs gave `SIGNOFF PASS dnr_eco1: 29 passed; not applicable: antenna, rebuilt,
levels, faults, record` and `SIGNOFF PASS dnr_eco1_1500: 29 passed; not applicable: antenna,
rebuilt, levels, faults, record`, every own check passed for both grades, and the release bars
then passed for both configurations in a fresh clone that rebuilt the layout from nothing
(`runs/release_1_2.rst`). `make signoff` now rebuilds release 1.2 from its release commit and
runs both configurations with their own checks. In a fresh clone it rebuilt the layout, and both
configurations started on it and were stopped by hand, so no whole run has come from the new
target yet (`runs/release_1_2.rst`, section Rebuilding from the release commit).

Release 1.1 is unchanged, and `make signoff-release-1.1` rebuilds and signs it off from its
release commit. On commit 655e24f, `make signoff` ended with `SIGNOFF PASS dnr` and
`make signoff-1500` with `SIGNOFF PASS dnr_1500`, every own check passed for both, and the
release bars then passed for both configurations at 9f6bd3e (`runs/release_1_1.rst`).

Still open for release 1.2, and not part of its verdict: control mutant 110 (the inverse
transpose's write flag) survives in release 1.2's runs, which did not decide it, and is proved
equivalent on release 1.2's lane for any lane inputs by the unit proof, k-induction of depth 12 on
smtbmc with z3 (`runs/bench_records.rst`); general mutant 4 survives, with only its write side
proved on the carry store, while mutant 9 is proved equivalent on its unit under stated rules
(`runs/bench_records.rst`); a core reset before any cfg reset leaves `s_axis_pix_tready` unknown,
which the interface puts outside its rules (`tests/cases/bench_failures.txt`); the IR figure
assumes a bump plan that the top-level owner must confirm; the SRAM macros' timing and power rest
on their typical-only Liberty, and their power estimates are the specification's figures at
either clock; and release 1.x's bench checks the stall model at 16 and 24 wide only. Release
1.x's RTL froze at commit b0961f5.

### Derivative dnr3

`dnr3` is module `dnr` with LANES = 3, whose three `dnr_lane` instances are one hardened block.
The lane gained a registered boundary, its count outputs and scan ports, and release 1.2's stripe
statistics are designed RTL, with running sums sized for three lanes. Two rounds of RTL changes
shortened the top's long paths, and the pins were then placed so that every unit keeps its side of
the lane column at every placer seed (`runs/dnr3_rtl_paths.rst`, `runs/dnr3_placement_seeds.rst`).

Both output rows of a pass are parked in the line buffer and read back in raster order through
the readout gearbox into a 30-beat output FIFO, so the output follows a sink slower than the
block, steady or bursty, without holding up the passes. An input word waits only for the readout
of the same word of the row below it, the gearbox keeps one sample stream across rows, and the
store's flush rows enter the FIFO behind slots held for the parked beats still to come, so behind
an always-ready sink no stripe is slower than on the RTL of 41754e5 and passes run back to back
from 56 wide (*Rumonge-DNR specification*, sections Output rows and Figures at three lanes;
`runs/dnr3_fifth_pass.rst`). On a 768 x 40 stripe a sink ready one cycle in five takes 21,827
cycles and one in six 24,678, within the bench's bounds at the sink's rate, and a sink ready in
bursts of 1 to 32 cycles between 1 to 160 idle ones takes 24,516, 1.5% above an ideal block with
unlimited buffering behind the same ready pattern, against the bench's 2%. The lane's register check
passes without any `[[retimed]]` entry since the inverse engine's registers were packed
(`runs/lane_register_check.rst`), and the top writes its own functional SS, TT and FF models and
SDCs with their checks (*Rumonge-DNR integration notes*, section Derivative dnr3). Each lane's
scan_in comes from the top's scan_in ports in the RTL, its segment opens a chain, and every chain
ends beside its scan_out pin, so equivalence proves the lanes' pins (`runs/dnr3_scan_chains.rst`).
Setup from scan_in into the lanes is not timed at 1.41 GHz, with a written reason in the
constraints and a static entry in the sign-off configuration.

The sixth pass laid the top out again on the same outline (320.22 x 214.92 um) after three RTL
changes for timing, a mend of the top's grid over the clock island and a new tree stage
(`runs/dnr3_sixth_pass.rst`). The carried-row store registers its fill pops from the cursor's
next value, the lane combine times the lane rows from its own fill requests, and the fetch
registers the stripe's last output handshake before it toggles the done event, so DONE is set one
core cycle later than before (*Rumonge-DNR interface*, section Copy at the stripe end). None of
them changes a stripe's cycles. The lane is unchanged. The whole sign-off of each level ran with
`--record` on commit d235a26, the lane first:

The lane: `SIGNOFF PASS dnr_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt,
levels, goals, faults, record` (setup +41.6 ps at SS, hold +11.3 ps, 20.0 mW, as on the fifth pass).

The top: `SIGNOFF FAIL dnr3 (not signed off): 27 passed; failed: drc, clocks`. Setup and hold
pass at every corner (+17.8, +106.0 and +145.9 ps of setup and +28.8, +16.3 and +8.5 ps of hold
at SS, TT and FF), and so do equivalence, the register check, crossings, the electrical checks,
LVS, routing, the bench (16 of 16), coverage (99.85% of lines, 99.77% of branches), mutants
(27 of 30 general, 16 of 20 control), gate-level simulation, power (258.9 mW), the static drop
(1.17% on VDD, 1.39% on VSS, within the top's 2%) and levels. Two checks fail. The clock slew at
TT reaches 62.8 ps against 60 ps at three queue registers of the carried-row store, behind a clock
gate that drives its eight registers itself since the tree stage takes out a small gated net's
root buffer. DRC finds one M3 corner-to-corner spacing marker at the lane column's west edge
beside lane 2, which the router does not report. Both stand in `signoff/pending` with their
cause, and no other row is left there.

The own checks over both levels (`make checks-dnr3`) pass: flat timing (setup +11.1 ps at SS,
hold +5.2 ps at FF), the clock tree at every sink of both levels (323.0 to 371.0 ps at SS, 48.1 ps
of skew, within 380 ps and 60 ps at SS, TT and FF in both modes), the scan shift through all 16
chains, each level's drop against its share, the SLVT share (13.0%), the tile's cells, the
four-state reset and the floorplan and scan checks. The two M8 markers of the fifth pass are gone:
the grid now draws straps of its own over the clock island, and the router reports no marker.

The RTL is not frozen, and the lane's port budgets are still the starting 60% of the period
outside the lane, not yet derived from the top's placed arrivals.

Known weaknesses of the derivative's verification: at three lanes the model gives STALL_CYCLES
exactly only for a stripe's first pass, so the bench checks the count between that figure and the
model's whole-stripe bound, and a store agreement one cycle late would pass
(`runs/bench_three_lanes.rst`); mutants 4 and 9 of release 1.2 survive again (on the carry store's
write stage count and the combine's head room), while survivors 24 and 30, which the path changes
brought, are caught by new bench cases; control mutant 106 (the odd-row packer's clear at stripe
start, inverted) survives, since at three lanes each batch completes exactly one parked word and
the packer never holds part of a word across a gap (argued, not proved); general mutant 16 (the
dividers' next_tag a stage off) and control mutant 108 (a drain packer's write on every sample)
change no output, since the staging row is empty whenever the two tags differ and an odd row's
word is always whole before the readout asks for it (argued, with probes on every bench run and
960 random stripes); control mutant 90 (a fetch reader's enable) can only delay a readout by a
cycle, and the bench has no reference for each beat's cycle, so it cannot catch that (no changed
cycle was seen on 900 random stripes); control mutant 93 (lane 0's inverse transpose index)
survives because the lanes' valid and first flags, since the lane combine times its rows from its
own fill requests, are read only by the combine's assertions, which the mutant check does not
carry; no bench case stops the sink at row H-7 of a stripe up to 96 wide, where the FIFO's held
slots wait for the gearbox (design review, row 37); the bursty sink's stripe
is judged against an ideal block with 2% allowed, and at seeds 2 and 7 run alone it stays above
the bound at the sink's average rate, which the bench no longer judges for that sink; and at four
lanes the bench stops at the carry store's assertion on the stripe width, so no four-lane figure is
known.

| Target | Limit | dnr3 | Run |
|---|---|---|---|
| Synthesized cells, lane | about 23,000 | 24,149 (5,017 flops) | `make synth LEVEL=dnr_lane`, `runs/lane_register_check.rst` |
| Synthesized cells, top's own | about 70,000 | 70,783 at trial synthesis, 74,271 on the sixth pass | `runs/dnr3_trial_floorplan.rst`, top's whole sign-off, sixth pass |
| Outlines at 62% starting utilization | 1.5:1 die | lane 183.600 x 38.88 um, top 320.22 x 214.92 um (62.06%) | `runs/dnr3_trial_floorplan.rst`, `runs/dnr3_fifth_pass.rst` |
| Lane setup at SS, hold | >= 0 | +41.6 / +11.3 ps | lane's whole sign-off, sixth pass (d235a26) |
| Top setup at SS / TT / FF | >= 0 | +17.8 / +106.0 / +145.9 ps | top's whole sign-off, sixth pass (d235a26) |
| Top hold at SS / TT / FF | >= 0 | +28.8 / +16.3 / +8.5 ps | same |
| Flat setup / hold across both levels | >= 0 | +11.1 / +28.7 ps at SS, +142.0 / +5.2 ps at FF | own flat timing, sixth pass |
| Insertion and skew over every sink of both levels | <= 380 ps, <= 60 ps | 323.0 to 371.0 ps and 48.1 ps at SS | own clock check, sixth pass |
| Clock slew at registers | <= 60 ps at TT | 62.8 ps at three store registers (a miss) | top's whole sign-off, sixth pass |
| Static drop, top / lane | <= 2.0% / 1.0% | 1.17% on VDD and 1.39% on VSS / 0.43% | top's and lane's whole sign-off, sixth pass |
| SLVT share over both levels | <= 25% | 13.0% | own check, sixth pass |
| Scan chains | 16 | 15 core_clk of 2,616 or 2,617 flops, each opening with a lane segment, cfg_clk 1,153; shift passes | own scan and floorplan checks, sixth pass |
| Throughput, samples a kcycle, stalls, window latency | >= 99%, >= 1,485, 0, <= 44 | 100.71%, 1,510.6, 0, 44 | bench `test=workload` in the top's whole sign-off, sixth pass (RTL of 6b3acf3) |
| 768 x 40 behind a sink ready 1 in 5 / 1 in 6 / in bursts | the sink's rate +5%; bursts: ideal block +2% | 21,827 / 24,678 / 24,516 cycles against 22,504 / 25,392 / 24,635 | bench `test=backpressure,sink_rate`, same |
| Mutants, general / control | >= 85% / >= 70% | 27 of 30 / 16 of 20 | top's whole sign-off, sixth pass |
| Coverage, lines / branches | >= 90% | 99.85% / 99.77% | same |

## Release

Release 1.0 is commit 90b57d9, signed off at 1.41 GHz on its own layout. From a fresh clone of it
with an empty build folder, `make signoff SIGNOFF_FLAGS=--record` gave `SIGNOFF PASS dnr: 28
passed` with every own check passing, and `signoff run signoff/dnr.toml --release` then gave
`SIGNOFF PASS dnr: 29 passed` (`runs/signoff_closing.rst`, `runs/release_1_0.rst`).

Release 1.1 is commit 9f6bd3e, one layout at both grades. Its build was made from a fresh clone of
commit 655e24f, whose build inputs 9f6bd3e keeps, with an empty build folder:
`make signoff SIGNOFF_FLAGS=--record` gave `SIGNOFF PASS dnr: 27 passed` and
`make signoff-1500 SIGNOFF_FLAGS=--record` gave `SIGNOFF PASS dnr_1500: 27 passed`, with every own
check passing for both. On that build at 9f6bd3e, `signoff run signoff/dnr.toml --release` gave
`SIGNOFF PASS dnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` and
`signoff run signoff/dnr_1500.toml --release` gave `SIGNOFF PASS dnr_1500: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults` (`runs/release_1_1.rst`).

Release 1.2 is commit 765e2b4, release 1.1's layout with functional ECO 1, at both grades. A fresh
clone of c160c26 with an empty build folder rebuilt the layout with `make eco1-final eco1-equiv`,
equal file by file (date stamps aside) to the build of the record runs (`signoff run
signoff/dnr_eco1.toml --record` on 67b8b25 and `signoff run signoff/dnr_eco1_1500.toml --record` on
c160c26, both `SIGNOFF PASS`, 29 passed), and ran `make eco1-checks` and `make eco1-checks-1500`
with no failure. In that clone, `signoff run signoff/dnr_eco1.toml --release` gave `SIGNOFF PASS
dnr_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults` on c160c26, and `signoff run
signoff/dnr_eco1_1500.toml --release` gave `SIGNOFF PASS dnr_eco1_1500: 30 passed; not applicable:
antenna, rebuilt, levels, faults` on 765e2b4, which adds only the grade's record rows
(`runs/release_1_2.rst`).

The hand-off views of both grades are built by `make views` for release 1.1 and by
`make eco1-final` for release 1.2, and listed in *Rumonge-DNR integration notes*, sections Views
and Release 1.2.

## Building and testing

The project needs the `signoff` command, which is its sign-off, and the synthesis, layout,
simulation and equivalence tools that `tools/README.rst` lists with their versions and steps,
plus OpenROAD, OpenSTA, Verilator, KLayout and the ASAP7 platform under `$FLOW_HOME`. Only a
verdict of `SIGNOFF PASS` from `signoff` signs the block off.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: `make ci`, which compares the lock and runs side by side release 1.2's own continuous integration from its release commit (its bench, mutants and coverage, its flow through detailed routing with the ECO's bench, early sign-off, floorplan and scan check and equivalence), the derivative's bench with mutants and coverage, and the derivative's flow at full size through detailed routing at both levels, at the eight threads of the signed builds, each with its early sign-off on the placed DEF, its floorplan and scan check and the equivalence of its last netlist with the RTL |
| `make release-1.2` | Release 1.2 rebuilt from its release commit (765e2b4) in `build/release-1.2`: synthesis, release 1.1's layout, ECO 1, fill, GDS, the hand-off views and the equivalence of the routed netlist, each by that commit's own Makefile |
| `make signoff` | Release 1.2, the released design, from a clean checkout: everything above, then `signoff run` on `dnr_eco1` (1.41 GHz) and `dnr_eco1_1500` (1.5 GHz) with the project's own checks of both grades (scan shift, clock insertion and skew, SLVT share, register file cells, four-state reset, floorplan and scan), and `signoff lock` at the project's root. It fails if any of them fails. `SIGNOFF_FLAGS=--record` or `--release` is passed to both runs, and a record run's rows come back to `runs/signoff.csv` |
| `make signoff-release-1.2`, `make signoff-release-1.2-1500` | One grade of release 1.2 alone |
| `make release-1.1`, `make signoff-release-1.1` | Release 1.1 rebuilt from its own commit (9f6bd3e) in `build/release-1.1`, and its sign-off at both grades (`dnr`, `dnr_1500`) with its own checks |
| `make all` | Every result of the released design, hand-off views included, and both levels of the derivative to their views |
| `make final LEVEL=dnr_lane`, `make final LEVEL=dnr3` | One level of the derivative to GDS, DEF, netlist and SPEF in `build/LEVEL/layout`, with its hand-off views; the top makes the lane's views first (`flow/README.rst`) |
| `make signoff-level LEVEL=...`, `make signoff-dnr3` | The whole `signoff run` of one level, or of both levels, the lane first, followed by `make checks-dnr3` |
| `make checks-dnr3` | The derivative's own checks over both routed levels, one line each: flat timing at SS and FF and the clock tree at every sink at SS, TT and FF, both in func and shift, the scan shift through all 16 chains, each level's drop against its share, the SLVT share, the tile's cells, the four-state reset check and the floorplan and scan check of each level. `make signoff-dnr3` runs it after the sign-off of both levels |

A release is taken out of git with `git archive` and built by its own Makefile, so its folder
under `build/` holds exactly the release's sources, with the project's `runs/signoff.csv` copied
in for the record check. The clone must hold the release commits, and the target fails plainly if
it does not. The release folder has no locked files beside it, so its own runs report the lock
check as not applicable, and `make signoff` compares the lock at the project's root instead.

`build/` is a working folder and is never committed.
