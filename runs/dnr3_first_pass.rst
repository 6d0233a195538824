Top level, first pass
=====================

This is the first layout of the top level ``dnr3`` (module ``dnr`` with three lanes) from
synthesis through the clock tree, routing, the routed ECO, fill and GDS, and its first whole
sign-off run. The RTL is that of the merge of the top's shortened paths (commit a5cb42d), and the
lane's views come from the lane level's own flow in the same build folder. Synthesis and layout
ran on six threads (``make final LEVEL=dnr3 PNR_THREADS=6 SYNTH_THREADS=6``) and sign-off on four.
Figures are the flow's own at SS unless a corner is named. Two layouts are compared: the first
pass, on the floorplan of the trial with the tree stage of commit 961e244, and the second, with the
clock island of commit 0104cf0, laid out from the same netlist in a folder of its own.

.. image:: dnr3_first_pass.png

.. image:: dnr3_first_pass_units.png

Both pictures are the routed first pass (``make picture LEVEL=dnr3``), the layout as the router
left it and the standard cells by unit, each reduced to a few dozen colours.

Clock trees
-----------

A lane is a block with its own tree, which its model carries (``min_clock_tree_path`` and
``max_clock_tree_path`` on ``clk``), so the top must deliver each lane's ``clk`` pin earlier than
its own registers by the lane's insertion. ``flow/dnr3/clock_tree.tcl`` reads that insertion from
the lane's SS model as the midpoint of the two tables at the pin's slew: 167.7 ps at a slew of 30
ps (148.8 ps early, 186.6 ps late). The lane's own report gives 172.9 ps from its port, which
includes the port's driver.

The stage takes the SRAM clock pins and the lanes' gates (``g_lane[l].u_lane_gate``) off the
clock nets, builds both trees, hangs each SRAM pin on the register tree next to its nearest leaf,
and then places the roots, the lanes' branch, the balance of cfg_clk to core_clk and the SRAM
pins, in that order. The constraints are read again after the tree, so the port budgets follow
the built tree's mean.

The first try hung each lane's gate directly on the core_clk net whose driver arrived latest
while still early enough. Those nets were trunk nets near the middle of the die, and the gates
stand in the west strip, 175 to 253 um away. The three long wires slowed the trunk, and the
register mean moved from 340.4 to 460.7 ps::

    clock: g_lane\[0\].u_lane gate on clknet_1_0_0_core_clk, driver at 128.5 ps, 253.1 um away, target at the pin 168.9 ps
    clock: core_clk at slow, registers 446.9 .. 481.3 ps, SRAM clock pins 450.7 .. 481.3 ps

The gates now take a branch of their own from the clock port: a root buffer beside the core_clk
root drives one buffer in the west strip midway between the lanes' pins, which drives the three
gates, each moved next to its lane's pin. Delay buffers in front of a gate then bring its lane's
registers to the top's register mean. On the first pass the branch arrived within the tolerance
without a delay buffer.

The first pass then missed the insertion limit after routing. The clock pins stand over the gap
north of lane 0, which had no rows, and the tree builder legalized both roots at the east strip's
corner, 61 um from the pins, so that the port's own driver (BUFx2 in the constraints) charged
that wire::

       2   12.47   82.16   31.79   31.79 ^ core_clk (in)
       1   22.40   21.97   51.84   83.64 ^ clkbuf_0_core_clk/Y (BUFx24_ASAP7_75t_L)

The second layout has a clock island: 20 um of the gap's rows under the clock pins, with a soft
blockage that keeps the placer's cells out. The placement's repair buffers still reached it, so
the tree stage fixes each root in the island's top row under its pin and the lanes' root buffer
beside the core_clk root. Without that the lanes' root was legalized 66 um away again, and the
core_clk mean rose by 34 ps. The RTL's ICGx1 gates left the lanes' branch 20 ps late, so the
stage sizes them to ICGx4. The lanes' branch then came out 16 to 19 ps early, and one delay
buffer (about 25 ps) each brought it to 7 to 9 ps late, which is nearer than the step allows on
the early side.

=====================================  ======================  ======================
Registers of both levels, SS           First pass              Clock island
=====================================  ======================  ======================
core_clk mean after the tree           354.8 ps                312.2 ps
Lanes' ``clk`` pins, tree stage        189.1 to 190.5 ps       155.5 to 157.1 ps
Both levels after the tree             340.5 to 375.9 ps       302.0 to 327.3 ps
Skew after the tree                    35.4 ps                 25.3 ps
Both levels after global route         349.1 to 394.1 ps       304.6 to 337.5 ps
Both levels routed, SS                 350.6 to 401.4 ps       306.1 to 343.9 ps
Both levels routed, FF                 210.0 to 249.2 ps       185.6 to 214.2 ps
Skew routed, SS / FF                   50.7 / 39.2 ps          37.7 / 28.6 ps
Latest sink, late and derated, routed  431.7 ps                369.3 ps
=====================================  ======================  ======================

"Both levels" counts every register of the top midway between early and late, as the register
mean does, and each lane's registers at its pin's arrival plus the midpoint of its model's tables,
with the spread of its own registers (10.8 ps at SS) around it. The latest sink counts the top's
registers and SRAM clock pins at their late arrival with the derates, as the limit of 380 ps is
read. It does not include the lanes' registers, since the top sees only their pins. No flat run
over both netlists was made.

Placement and the seed
----------------------

The trial record found placed setup at SS from -37.8 to -338.7 ps over three seeds. Every layout
of this pass moved as much with far smaller changes: the RTL's shortened paths took the default
seed from -53.9 to -265.7 ps, and the clock island's 20 um of rows to -467.7 ps.

==============================================  =============  ===========================================================
Placement (same netlist unless named)           Placed WNS ps  Worst class
==============================================  =============  ===========================================================
Before the RTL's shortened paths                -53.9          ``m_axis_pix_tready`` to the normalizer's clock gates
First pass                                      -265.7         ``s_axis_pix_tuser`` to the line buffer, stripe statistics
Unit start places, every unit                   -334.1         ``core_rst_n`` to the fetch, the store's ``fill_sums``
Unit start places, registers and combine        -404.6         line buffer's ``s_axis_pix_tready`` to its port
Density 0.78                                    -319.0         ``s_axis_pix_tuser`` to the line buffer
Density 0.78, unit start places                 -277.2         ``s_axis_pix_tuser``, ``core_rst_n``
Clock island                                    -467.7         line buffer's ``s_axis_pix_tready`` to its port
==============================================  =============  ===========================================================

The cause is the room. The top's rows cover 24,400 um2 and the placed cells with their taps
17,311 um2, which is 70.9%, while the placer aims at a density of 0.68. The placer therefore
spreads every unit over every free row, and which unit is cut in two, and where its halves land,
turns on small differences. The pictures show it: in the first pass the registers and the stripe
statistics stand in the north-east corner, far from the fetch that reads the threshold table, and
the lane combine in a store channel; in other placements the normalizer is split between the
south-west corner and the east strip, and paths inside one unit cross the die (the normalizer's
dividers, -214 ps). The outline counts each lane at its cell area (4,120.9 um2) while a lane takes
7,121.6 um2 of the core with no rows, so the top's own cells face 71% where the plan assumed 62%.

Two cures were tried and did not hold. Starting each unit from its box of the floorplan
(``-skip_initial_place`` after moving the unit's cells) gave the same kind of split, since the
first spread pulls the units back along their nets within its first iterations. A density of
0.78 kept the units more compact but left the registers north-east and the combine in a store
channel. Regions were rejected in the trial for their overflow. Both trials ran from copies of
the placement stage changed for the run, on the first pass's floorplan, and are not rebuilt by
make.

In every placement the worst paths come from the stream ports and ``core_rst_n``. The RTL gates
every stream handshake with ``core_port_enable``, which ANDs the ``core_rst_n`` pin with the two
reset stages, so a path from a west input such as ``s_axis_pix_tuser`` runs to the gate near the
reset pin on the north edge and back to the line buffer, through nine repair buffers in the first
pass. The same term reaches the normalizer at the east edge. With 320 ps of the period outside
the block, no placement holds both edges. That wants an RTL change (a registered port enable, or
the reset term taken only at each interface's own registers) and a floorplan with room for its
units, and it is left open here.

Routing and ECO
---------------

==============================  =============  =============  ==========  ========
Stage (first pass)              Setup WNS ps   Setup TNS ps   Hold ps     Overflow
==============================  =============  =============  ==========  ========
Placement, ideal clocks         -265.7         -26,068        -1.3
Clock tree, repaired            -249.5         -50,952        +1.5
Global route, repaired          -242.4         -79,349        +5.6        7
Routed                          -222.0         -56,657        +7.4
Routed ECO, final               -222.0         -56,605        +7.9
==============================  =============  =============  ==========  ========

Slack is the worst over SS, TT and FF, and hold is repaired with 10 ps of margin at every corner.
Global routing left 7 tracks of overflow and detailed routing no marker. The routed ECO stage
(``flow/7_eco.tcl``, the router's own repair on the routed database) ran two rounds and kept no
gain on setup::

    [INFO RCX-0911] Round 2 kept: setup slack -221.991, total -56497.658, hold slack 7.895, pins at or over limits 1095.

Detailed routing and the ECO's rerouting took under 6 minutes together. The final stage fills,
writes the netlist, DEF and SPEF, and the GDS merge takes each lane's cell from the lane's own GDS
(``scripts/def_to_gds.py``). The top's GDS holds the lane cell with 207,600 shapes and 144 child
cells, placed three times, while the SRAM cells stay empty abstracts as in release 1.x.

The clock island's layout was routed by the same stages from its own placement. Its placement
was worse (-467.7 ps), but repair recovered it to about the first pass's level before routing,
and it routed 49 ps better, mostly because the tree is 45 ps shorter:

==============================  =============  =============  ==========  ========
Stage (clock island)            Setup WNS ps   Setup TNS ps   Hold ps     Overflow
==============================  =============  =============  ==========  ========
Placement, ideal clocks         -467.7         -18,702        -1.4
Clock tree, repaired            -233.1         -16,412        +4.5
Global route, repaired          -199.5         -45,807        +4.2        83
Routed                          -173.3         -35,508        +4.6
Routed ECO, final               -173.1         -36,424        +4.6
==============================  =============  =============  ==========  ========

Global routing left 83 tracks of overflow, and detailed routing took 9 minutes to clear the last
31 markers, against 2 minutes on the first pass, and left none. The routed ECO ran its full 36
rounds: setup stayed at -173 ps and hold at +4.6 ps, while the pins over their slew and
capacitance limits fell from 481 to 277. The ECO stage of this flow therefore cannot close a miss
of this size, and it should stop early when the first rounds gain nothing.

Power sources and drop
----------------------

``scripts/power_sources.py`` wrote the top's feed points from its DEF into ``signoff/dnr3.toml``:
a bump every 50 um per rail in both directions on the M9 straps, 6 columns by 4 rows, 24 bumps a
rail, each fed over the 16 um of the straps under its pad (512 points a rail). The top's share of
the drop is 2.0%, down to the lanes' supply pins.

Sign-off's drop check on the first pass, with these sources and the top's workload power, failed
on VDD by a hair and passed on VSS::

    FAIL  ir           1 of 2 items passed, 3432 s
            fail drop/VDD: 2.0568 % (at most 2), 13 mV at clkbuf_macro45310 (30.672, 163.35)

The worst point is an SRAM clock buffer in the west strip beside the line-buffer band, which the
trial's estimate also found weakest. The trial's estimate with M5 straps every 2.7 um over the
top's cells, as the lane has, fell from 4.80% to 2.59% on VDD with a power about three times too
high, so that grid is the next step. It was not built in this pass.

Sign-off
--------

The first whole run (``signoff run signoff/dnr3.toml -j 4 --out build/signoff/dnr3``) judged the
first pass, with the lane's run in ``build/signoff/dnr_lane`` beside it. Its failing checks were::

    FAIL  equiv        5 of 6 items passed, 642 s
            fail macros: 15 of 2890 macro inputs differ from the synthesised netlist: g_lane[2].u_lane/scan_in[0], ...
    FAIL  rtl          4 of 6 items passed, 1615 s
            error registers: 152 of 23495 registers' next states are undecided, with differences elsewhere: u_acc_tile.contrib[10], ...
            fail macros: 15 of 2890 macro inputs differ from the RTL: g_lane[2].u_lane/scan_in[0], ...
    FAIL  slack        33 of 36 items passed, 2268 s
            fail setup/func/SS: -0.21001 ns (at least 0), s_axis_pix_tuser to u_line_buffer.s_axis_pix_tready$_SDFF_PP0_/D; 644 of 50404 endpoints miss, by 43.93 ns in all
            fail output_setup/func/SS: -0.086923 ns (at least 0), u_acc_tile.slot_sums[47]$_DFF_P_/QN to scan_out[5]; 81 of 139 endpoints miss, by 3.361 ns in all
            fail setup/func/TT: -0.070558 ns (at least 0), s_axis_pix_tuser to u_line_buffer.s_axis_pix_tready$_SDFF_PP0_/D; 24 of 50404 endpoints miss, by 0.7565 ns in all
    FAIL  ir           1 of 2 items passed, 3432 s

It ended after 83 minutes with::

    FAIL  levels       0 of 1 items passed, 0 s
            fail dnr_lane: build/signoff/dnr_lane/report.json says FAIL
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for dnr3: run once with --record, and commit it
    SIGNOFF FAIL dnr3 (not signed off): 24 passed; failed: equiv, rtl, ir, slack, levels, record; not applicable: frozen, antenna, rebuilt, faults

The lane's own whole run, just before, had ended with::

    SIGNOFF FAIL dnr_lane (not signed off): 26 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

because the bench now prints ``bench_output_samples_per_kcycle``, which ``runs/signoff.csv`` holds
no figure of until a run with ``--record``. The top's levels check fails on that alone. The top's
goals passed (1,510.4 output samples a kilocycle, 100.69% throughput, no stall, 44 cycles), the
mutant check kept three survivors (in the store's write stage count, the combine's head room and
a lane's inverse transpose) and the DRC deck passed. The run's power was 252.7 mW.

The equivalence and register checks compare the lanes' pins as macro inputs, and the scan chains
rewire each lane's ``scan_in`` pins after synthesis. The configuration now lists those pins under
``[[inserted]]`` with the top's scan ports, and the project's own layout equivalence ties them low
in its copy of the netlist, as the RTL ties them. Neither sign-off check was run again. The
electrical, clock, power, routing, LVS, grid, crossing and bench checks passed. The clock check
counts only the top's own registers, as ``signoff help levels`` says, so it passed on the first
pass although the late arrival there reached 431.7 ps.

The clock-island layout was judged afterwards by the timing checks alone (``--only
slack,clocks,electrical,sdc``, with a copy of the configuration that points at that layout, into
``build/signoff/dnr3-island``)::

    FAIL  slack        33 of 36 items passed, 825 s
            fail setup/func/SS: -0.18154 ns (at least 0), s_axis_pix_tuser to u_line_buffer.s_axis_pix_tready$_SDFF_PP0_/D; 537 of 50404 endpoints miss, by 27.23 ns in all
            fail output_setup/func/SS: -0.079387 ns (at least 0), u_normalizer.m_axis_pix_tdata[71]$_DFFE_PP_/QN to m_axis_pix_tdata[71]; 80 of 139 endpoints miss, by 3.811 ns in all
            fail setup/func/TT: -0.053856 ns (at least 0), s_axis_pix_tuser to u_line_buffer.s_axis_pix_tready$_SDFF_PP0_/D; 24 of 50404 endpoints miss, by 0.5915 ns in all

It ended with::

    SIGNOFF FAIL dnr3 (not signed off): 3 passed; failed: slack; not run: lock, design, bench, ...

Its clock check passed with a latest register arrival of 315.5 ps (cfg_clk) and 35.0 ps of skew
over the top's registers at SS, and 43.9 ps of clock slew.

===============================  =============  =============
Sign-off, func mode              First pass     Clock island
===============================  =============  =============
Setup at SS                      -210.0 ps      -181.5 ps
Endpoints missing setup at SS    644            537
Output setup at SS               -86.9 ps       -79.4 ps
Setup at TT                      -70.6 ps       -53.9 ps
Setup at FF                      +1.7 ps        +12.5 ps
Hold at SS                       +22.7 ps       +23.2 ps
Hold at FF                       +6.8 ps        +4.2 ps
Drop on VDD                      2.06%          not run
===============================  =============  =============

The misses that stay open are listed in ``signoff/pending``.

Equivalence and CI
------------------

The synthesized top was proved equal to its RTL with the three lanes and the 18 SRAMs as black
boxes compared at their pins (``make equiv LEVEL=dnr3``, 2 min 22 s on four threads). The
equivalence script takes a level's hardened blocks from ``LEVEL_BLOCKS``. CI now takes the top
through routing and the routed ECO to its final netlist (``LEVEL_CI_TARGETS := route final``), and
every level's ``ci-level`` ends with ``equiv-layout`` on that level's final netlist.

The layout equivalence of the top had no stage hints to follow, because the synthesis stages
name the lane but do not define it, and it was still searching after 34 minutes on four threads
on the clock-island netlist. It was stopped there, so the top's routed netlist is not yet proved.

CI's derivative part was not run as a whole. Its layout steps took, on six threads: the lane from
synthesis to its views about 2.5 minutes (its own record), and the top from synthesis to the final
netlist and GDS 12.6 minutes on the first pass. The clock-island layout took 9 minutes in detailed
routing and 13 in the routed ECO's 36 rounds, which alone would take the derivative part past its
30 minutes at four threads beside the bench and mutant checks. The ECO stage needs a bound on its
rounds before CI can carry the top.

Not run
-------

No flat timing over both netlists was run, so the insertion and skew over both levels rest on
the lane's model and its own report. The whole sign-off ran once, on the first pass, and the
clock-island layout was judged by the timing checks alone. The equivalence and register checks
were not run again after the configuration's fix for the lanes' scan pins. No grid with denser M5
straps was built. Neither whole run was made with ``--record``. The scan shift simulation and the project's own clock check were not run on the
top. The placement's room, the stream ports' reset term and the ECO's rounds are open, and the
clock-island layout is not yet the one in ``build/dnr3/layout``.
