Trial floorplan of the top level
================================

The top level ``dnr3`` is module ``dnr`` with three lanes. It places the hardened lane
``dnr_lane`` three times beside its own logic, the ten line-buffer macros and the eight store
macros. This record holds the trial synthesis of the top with the lane as a black box, the outline
arithmetic of both levels, the floorplan by coordinates and the trial placements that decided it.
Unless a run is named otherwise, the figures come from commit a1a96a8's RTL with the lane's views
and chain table from the lane level's flow at commit deef8dd, made in this build folder by
``make trial-route layout-check LEVEL=dnr3``, which makes the lane's views first. Every tool ran
on four threads.

.. image:: dnr3_trial_units.png

The picture is the placement by unit of the chosen floorplan, drawn by ``scripts/unit_picture.py``.
The three lanes are the tinted bands, the store row lies along the south edge and the line buffer
along the west edge.

Trial synthesis
---------------

``make synth LEVEL=dnr3`` keeps ``dnr_lane`` a black box and times it from the lane's SS model.
Logic cells leave out buffers and ties. Areas are in um2 and the macro area is the Liberty's.

=========================  ========  ========  =======  =========  ==========
Unit                       Cells     Logic     Flops    Cell area  Macro area
=========================  ========  ========  =======  =========  ==========
Tile (dnr_acc_tile)        21,254    20,981    6,611    3,738.1    0
Normalizer                 13,110    13,105    5,082    2,392.8    0
Carried-row store          10,455    10,452    4,444    1,982.7    11,007.5
QP buffer                  10,231    10,179    1,913    1,360.2    0
Window fetch               6,080     6,070     2,102    1,011.3    0
Line buffer                3,376     3,374     1,123    573.0      2,751.9
Registers                  2,305     2,304     1,150    493.2      0
Lane combine               737       736       297      138.6      0
Stripe statistics          479       479       170      80.3       0
Lane clock gates (3)       6         6         0        0.9        0
Top level                  2,750     2,621     6        321.5      0
Total                      70,783    70,307    22,898   12,092.6   13,759.4
=========================  ========  ========  =======  =========  ==========

The plan estimates about 70,000 cells of the top's own, and the trial has 70,783. Release 1.x's
flat top had about 59,000 besides its two lanes. The difference is mostly the tile and the
combine at twelve live columns and the QP buffer at three windows a batch. The count moves a
little with the lane's model, because synthesis spends more or less on the paths into and out of
the lanes: with the guesses from the period it was 71,223 cells (70,835 logic, 12,108.9 um2), and
with the lane's first model 71,223 (70,479 logic, 12,145.2 um2). Every register keeps its RTL
name and polarity. Synthesis estimates core_clk 21 ps short, on the path from
``u_normalizer.m_axis_pix_tlast`` to its port.

Outline arithmetic
------------------

Both levels are sized so that their cells, every flop at the size of its scan twin (0.0729 um2
larger), with their taps and spare cells, fill 62% of the core at the start.

=========================================  ================  =================
Item (um2 unless named)                    Lane (dnr_lane)   Top (dnr3)
=========================================  ================  =================
Cells after scan, own level                4,078.9           13,761.9
Spare cells                                20.0              65.7
Taps (0.029 um2 each)                      22.0 (755)        174.3 (5,977)
Lanes, 3 x 4,120.9                                           12,362.7
SRAM macros (LEF, 10 + 8)                                    14,044.8
Total to place                             4,120.9           40,409.4
Core needed at 62%                         6,646.6           65,177
Core chosen (um)                           181.008 x 36.72   312.66 x 208.44
Core fill                                  62.00%            62.01%
Margin (um)                                1.08              2.16
Die (um)                                   183.168 x 38.88   316.98 x 212.76
=========================================  ================  =================

The lane's outline is set by its own level. It takes 136 rows and the width that its cells need
at 62%, on a step of 0.432 um. At 1.5:1 the top's 65,177 um2 are 312.7 by 208.4 um. The nearest
core of whole sites (0.054 um) and row pairs (0.54 um) at that shape is 5,790 sites by 772 rows,
and its 65,171 um2 are 62.01% full. The plan's 318 by 212 um before trial synthesis is close to
the 316.98 by 212.76 um die. The first trials used a die of 315.36 by 211.68 um, sized without
the taps and spare cells (the first outline below).

The lanes stand in the top by their outlines, 21,364.7 um2 for three, so the top's own cells
have 65,171 - 14,044.8 - 21,364.7 = 29,761 um2 of core, less the line-buffer band and the
channels, which hold no rows.

Floorplan
---------

The line buffer and store keep release 1.x's arrangement. The lanes then have room only over the
store: the core is 208.44 um tall and the store row 84 um, which leaves 124.44 um above it for
three lanes of 38.88 um (116.64 um). The lanes are stacked north to south over the store with
their inputs west and their weighted rows east, and the strip east of them holds the tile, the
combine and the normalizer. All coordinates are die coordinates in um, from
``build/dnr3/layout/logs/1_floorplan.log``.

=============  ======  =======  =======  ===============
Object         Orient  x        y        Size
=============  ======  =======  =======  ===============
Line buffer 0  MY      2.160    2.160    8.36 x 33.60
Line buffer 1  MY      2.160    45.360   8.36 x 33.60
Line buffer 2  MY      2.160    88.560   8.36 x 33.60
Line buffer 3  MY      2.160    131.760  8.36 x 33.60
Line buffer 4  MY      2.160    174.960  8.36 x 33.60
Line buffer 5  MY      20.304   2.160    8.36 x 33.60
Line buffer 6  MY      20.304   45.360   8.36 x 33.60
Line buffer 7  MY      20.304   88.560   8.36 x 33.60
Line buffer 8  MY      20.304   131.760  8.36 x 33.60
Line buffer 9  MY      20.304   174.960  8.36 x 33.60
Store 0        R0      297.776  2.160    16.72 x 84.00
Store 1        MY      261.616  2.160    16.72 x 84.00
Store 2        R0      244.896  2.160    16.72 x 84.00
Store 3        MY      208.736  2.160    16.72 x 84.00
Store 4        R0      192.016  2.160    16.72 x 84.00
Store 5        MY      155.856  2.160    16.72 x 84.00
Store 6        R0      139.136  2.160    16.72 x 84.00
Store 7        MY      102.976  2.160    16.72 x 84.00
Lane 0         R0      39.312   168.480  183.168 x 38.88
Lane 1         R0      39.312   129.600  183.168 x 38.88
Lane 2         R0      39.312   90.720   183.168 x 38.88
=============  ======  =======  =======  ===============

==========================  ===============  ================  ===============  ================================================
Region                      Lower left       Upper right       Size             Contents
==========================  ===============  ================  ===============  ================================================
Line-buffer band            2.160, 2.160     29.744, 210.600   27.58 x 208.44   Line buffer, no rows
West strip                  29.744, 90.720   38.232, 210.600   8.49 x 119.88    Lane inputs, line-buffer reads
South-west corner           29.744, 2.160    101.896, 90.720   72.15 x 88.56    Fetch, QP buffer, line-buffer control, registers
Store channels (4)          see below                          19.44 x 84.00    Store control
Store channel over the row  101.896, 86.160  223.560, 90.720   121.66 x 4.56    Routing only
Lane column                 38.232, 90.720   223.560, 210.600  185.33 x 119.88  The lanes, no rows
Gap north of lane 0         39.312, 207.360  222.480, 210.600  183.17 x 3.24    Clock trunk, register interface
East strip                  223.560, 87.240  314.820, 210.600  91.26 x 123.36   Tile, combine, normalizer, output pins
==========================  ===============  ================  ===============  ================================================


The store pairs share channels at x 119.696, 172.576, 225.456 and 278.336, each 19.44 um wide.
The contents are the plan's. In the chosen placement the fetch and the registers also spread into
the two western store channels, and part of the normalizer into the south-west corner.

The line-buffer band, the lane column with its gap and the store channel over the row have no
rows and a hard placement blockage. The rows under the store macros are removed too. Every macro
and lane has a 1.08 um halo.

.. image:: dnr3_trial_floorplan.png

Pins follow release 1.x. The input streams are on M6 along the whole west edge and the output
stream on M4 along the east edge above the store. The clocks enter within 5 um of the middle of
the north edge, over the gap north of lane 0, and the register interface, the interrupt and the
resets take the north edge from the band to the clocks. Scan is on the south edge between the
band and the store.

Channels
--------

The plan counts about 240 top nets across the lane column: the parked row between the normalizer
and the line buffer (about 162) and control between the fetch and the tile, the normalizer and the
store (about 64), and the resets. In the kit M5 and M7 run north to south, and the lane blocks M1
to M7 over its outline, so these nets can pass the column only on M2, M4 and M6, between the lanes,
north of them, or under them over the store, where the macros block M1 to M4.

========================================  =======================================  ==============
Passage, per um of height                 Tracks                                   Per um
========================================  =======================================  ==============
Channel without rows                      M2 7 a row of 0.27, M4 0.048, M6 0.064   25.9 + 20.8 + 15.6 = 62.3
Over a store macro                        M6 0.064 only                            15.6
========================================  =======================================  ==============

The column leaves 124.44 - 116.64 = 7.80 um of height for all its channels. At half of M4 and M6
(a channel must also leave room to enter and leave), 240 nets need 240 / (0.5 x 36.4) = 13.2 um,
far more than the column has. Over the store the same 240 nets take 18% of the 1,312 M6 tracks
in 84 um. So the plan's nets go over the store, and the channels between the lanes are not
needed for them.

The trial placements confirmed the count from the other side. The placer puts the fetch, the QP
buffer, the line-buffer control and the registers in the south-west corner and the store channels,
so at most 15 nets have pins both west and east of the column, and every other west to east net
passes under the lanes. That traffic is much larger than the plan's 240, because the store
control, the tile and the normalizer exchange the store's data along the whole row: at the line
where stores 3 and 4 stand back to back (x = 208.736, or 207.44 on the first outline) the global
routes of the trials pass 1,090 to 1,943 nets. In the one trial that we broke down by unit (the
placeholder with the chosen floorplan), 976 of its 1,702 nets there belonged to the store control
alone and 220 to the tile. That line has this capacity:

========================================  ===========  =====================================
Band at the back-to-back line             Height (um)  Tracks
========================================  ===========  =====================================
Margin under the core                     2.16         M2 56, M4 45, M6 33 (134)
Over the store                            84.00        M6 1,312, less about 140 cut by the store
                                                       grid's M5 to M8 via stacks (1,170)
Store channel over the row                4.56         M2 118, M4 95, M6 71 (284)
Total                                                  about 1,590
========================================  ===========  =====================================

The 7.80 um left by the lanes therefore goes under them as far as the 2.16 um grid of the lanes
allows. The lanes abut one another with no channel between them, 4.56 um become the store
channel over the row, and 3.24 um stay north of lane 0 for the clock trunk and the register pins.
In the first floorplan the same height was split into two 2.16 um channels between the lanes and
the north gap, and the lanes stood directly on the store halo, so the passage under them had
about 1,320 tracks.

Power grid
----------

The top's grid is release 1.x's: M1 and M2 rails, M5 straps of 0.12 um at 5.4 um over the
cells, and M8 and M9 meshes of 2 um straps at 6 um with the offset counted from the die origin.
The M9 straps are the block's supply pins. M5 straps go over the line-buffer macros (0.312 um at
1.08 um) and the store macros (0.12 um at 2.16 um) to their M4 pins. The M8 and M5 straps stop at
the lanes' edges, and the M9 mesh runs over the lanes and lands by vias on their M8 straps. In the
trial grid no top M8 or M5 shape overlaps a lane, 31 M9 straps of each rail cross each lane, and
every one of the lanes' 39 M8 straps carries vias from M9::

    power: 39 lane supply straps on M8 each carry vias from the M9 mesh

The static drop limit of the top is 2.0% down to the lanes' pins. We estimated the drop on the
placed database with the flow's own estimate (``flow/ir_estimate.tcl``), fed at bump pads on a
50 um grid as release 1.x assumes (``scripts/power_sources.py``). No workload power of the top
exists yet, so ``flow/instance_power.tcl`` took the timer's default activity at SS for the cells
(129 mW, about three times what release 1.x's workload gives for the same part of the block),
19.8 mW for each lane from the lane's own record, and the macros' Liberty power with the locked
estimates on top:

==============================  ===============  ===============  ================
Grid                            VDD              VSS              At lanes' pins
==============================  ===============  ===============  ================
As built, M5 every 5.4 um       30.2 mV, 4.80%   22.0 mV, 3.50%   5.6 mV, 0.88%
M5 every 2.7 um over the cells  16.3 mV, 2.59%   14.5 mV, 2.30%   5.6 mV, 0.88%
==============================  ===============  ===============  ================

With the built grid the worst pins are repair buffers at the north end of the store channel under
the lane column (173.9, 84.0), where the rails reach the mesh only through the M5 straps. With M5
every 2.7 um, as the lane has, the worst moves to line-buffer macro 0 and the tile's north-east
corner. The lanes' pins stay under 1%. Both figures rest on a power that is likely too high, so
the grid is left as built until the workload's power is known.

Trial placement
---------------

Placement is the flow's stage with the top's scan flops stitched through the lanes' segments
(15 core_clk chains of 2,464 or 2,465 flops, each with one lane segment, and the cfg_clk chain of
1,153), 5% OCV and the 21 ps setup uncertainty, ideal clocks and estimated wires.
``make trial-route LEVEL=dnr3`` then global routes the placed design with the flow's layer
reserves (``flow/dnr3/trial_route.tcl``), counts the nets that cross or pass under the lane column
and reports the worst setup path between each pair of units on the global routes.

The first floorplan left the passage under the lanes nearly full. With the lane's views its
global routes passed 1,274 nets at the back-to-back line against about 1,320 tracks, detoured on
M5 and M7 over the store and crowded the store row::

    10% of the die asks for more than detailed routing can fill, up to 131% near (215.5, 2.3) um.
    routes passing x 208.74 um under the lanes: margin (2.16 um) 130, store (84.00 um) 1116
      [M5 32, M6 1051, M7 33], channel (0.24 um) 28

On the first outline, before the taps were counted, the same floorplan had 1,425 tracks of
overflow on 814 edges with the lane's first views, and 24,462 on 10,653 edges with a placeholder
lane (below). The fix moved the height of the channels between the lanes to the channel over the
store, and moved the column 6 um west, which widened the east strip from 85.2 to 91.3 um.

================================  =====================  =====================
Figure                            First floorplan        Chosen floorplan
================================  =====================  =====================
Lane column x                     45.360                 39.312
Channels between lanes (um)       2 x 2.16               none
Store channel over the row (um)   0.24                   4.56
East strip width (um)             85.21                  91.26
Placed cells                      95,791                 95,260
Placed cell area (um2)            17,018.3               17,045.2
Placed setup WNS / TNS (ps)       -62.4 / -5,053         -37.8 / -4,319
Global route overflow             5 on 5 edges           5 on 5 edges
Nets at the back-to-back line     1,274 of about 1,320   1,189 of about 1,590
Setup on global routes (ps)       -138.0 / -27,698       -57.0 / -10,742
================================  =====================  =====================

The chosen floorplan's global routes gave no warning of crowding. On earlier views of the lane
the two floorplans compared the same way: 20 and 2 tracks of overflow and -251.1 and -61.9 ps on
the global routes with the lane's first views on this outline, and 1,425 and 16 tracks with -527.7
and -93.8 ps on the first outline. A third floorplan, tried with the placeholder on the first
outline, dropped the north gap for a 6.72 um store channel and moved the register pins over the
band: the placer put the QP buffer in the north-east corner, with 2,625 of overflow and -533.7 ps
placed.

The placement varies much with the placer's start. With two other seeds on the chosen floorplan
the overflow stayed small, but the slack did not:

==============  ==============  ==============  ===============  ===============================
Seed            Placed WNS ps   Overflow        Nets at 208.74   Worst class on global routes
==============  ==============  ==============  ===============  ===============================
default         -37.8           5 on 5          1,189            normalizer to output port, -57.0
7               -239.4          4 on 4          1,685            lane combine to tile, -396.8
3               -338.7          11 on 11        1,605            lane combine to tile, -346.7
==============  ==============  ==============  ===============  ===============================

Two ways to hold the units in place failed, on the first outline. Inclusive regions for the west
units (fetch, QP buffer, line-buffer control, registers, statistics) and the east units (tile,
combine, normalizer) gave 226,826 of overflow with the placeholder, and a region for the tile,
the combine and the normalizer's dividers alone gave 190,829 and 302,609 at two seeds with the
lane's first views, with 34% and 37% of the die over capacity. A placement density of 0.60 in
place of 0.68 gave -271.6 and -261.0 ps placed at two seeds.

The worst paths of the chosen floorplan on its global routes, by start and end unit:

==================================  ========  =========  ==============================================================
Start to end                        Slack ps  Within 5%  Path
==================================  ========  =========  ==============================================================
Normalizer to output port           -57.0     81         ``u_normalizer.m_axis_pix_tdata[32]`` to its port
Lane combine to tile                -46.3     390        ``u_lane_combine.row_count[2]`` to ``u_acc_tile.fill[228]``
Normalizer                          -38.4     9          ``room[4]`` to ``room[5]``
Store to tile                       -38.3     164        ``u_carry_store.queue_head[11]`` to ``u_acc_tile.fill[379]``
QP buffer                           -32.2     15         ``serve_bottom_slot[0]`` to ``column_max[1][2]``
Normalizer to line buffer           -31.6     73         ``park_rd_row[11]`` to a line-buffer read enable
Reset port to line buffer           -30.6     19         ``core_rst_n`` to ``u_line_buffer.s_axis_pix_tready``
Window fetch                        -12.5     38         ``lookup_index[0]`` to ``lookup_threshold[22]``
Lanes to tile                       +22.8     5          ``g_lane[2].u_lane/out_wx[30]`` to ``u_acc_tile.contrib[257]``
==================================  ========  =========  ==============================================================

"Within 5%" counts the endpoints of that class with less than 35.5 ps of slack. Placed setup at
SS is -37.8 ps, about the 35 ps that the aim of 5% of the period allows, but only at the default
seed. Four classes missed in all four placements of the final state: the tile's fill select from
the lane combine (46 to 397 ps) and from the store (38 to 289 ps), the QP buffer's comparisons
from its serve registers to ``column_max`` (32 to 158 ps, about 18 cells deep) and the
normalizer's output registers to their ports (57 to 272 ps). The fill select and the QP buffer's
comparisons are logic depth more than placement, and want a look at the RTL. The normalizer's
output path is long because the placer spreads the normalizer from the south-west corner, near
the line buffer that holds its parked rows, to the east strip.

The clocks are ideal here. The lane's model carries its own tree of about 180 ps, so its outputs
read that much late and its input checks that much early until the top's tree delivers each
lane's clock pin ahead of the top's own sinks. The lanes' paths therefore read pessimistically
(lanes to tile) and optimistically (fetch to lanes) in this trial.

.. image:: dnr3_trial_units_first.png

.. image:: dnr3_trial_congestion.png

The first picture is the placement of the first floorplan. The second is the routing demand of
the chosen floorplan estimated from the placement (``scripts/layout_picture.tcl``, kind
``congestion``), in which the lanes and the store macros read as full because they block the lower
layers.

Placeholder lane
----------------

Before the lane's own views existed the top was laid out around a placeholder written by
``scripts/lane_placeholder.py`` into ``build/dnr3/lane_placeholder`` (``make ... LANE_VIEWS=placeholder``):
the lane's outline (182.736 x 38.88 um at the time), its ports on M4 on the west and east edges,
M8 supply straps on the top's grid, and every pin needed and valid at 283.7 ps from the clock pin,
which is the lane's budget of 60% of the period outside the lane. Those runs decided that the lanes
abut and that the channel goes over the store (placeholder, first floorplan: overflow 24,462,
placed -199.1 ps; chosen floorplan: overflow 0, placed -156.3 ps).

Checks
------

``make layout-check LEVEL=dnr3`` (``flow/dnr3/check_floorplan.tcl``) holds the floorplan and the
placed DEF to the outline, the 62% rule with each lane at its cell area (62.01%, one outline step
is 0.32 points), the orientations and places of the macros and lanes, the lane column over the
store with no rows in it or in the channel, the pin sides and layers, the clocks at the middle of
the north edge, the supply layers, no top M5 or M8 over a lane, the chains and the spare cells.
It passed on both DEFs of the chosen floorplan, and failed with exit 1 on a copy of the floorplan
DEF in which lane 1 was mirrored::

    MISS macro and lane orientations and places: g_lane\[1\].u_lane MY
    1 targets missed in build/dnr3/badcheck/2_scan_mirrored_lane.def (floorplan)

The constraints were also read by sign-off's early run on the placed DEF, with a trial
configuration in the build folder (the limits, both modes, the three macros and the scan ports
as inserted), since the top has none of its own yet. Sign-off wants a typical view of every
macro, and the lane has SS and FF views only, so the trial named the lane's SS model for TT too::

    PASS  exceptions   3 of 3 items passed, 140 s
    PASS  constrained  19 of 19 items passed, 141 s
    FAIL  sdc          19 of 21 items passed, 141 s
            fail derate/func: g_lane[0].u_lane, g_lane[1].u_lane, g_lane[2].u_lane: derated 5%,
              with a typical view only (at least 10% each way)
    figures: timed_endpoints=98924 exceptions=2 excepted_endpoints=0

The two misses come from the stand-in typical view, which sign-off takes for a lane with a typical
view only. The lane needs a TT model before the top's sign-off. ``check_setup`` was also clean
in both modes in the flow's own session.

Not run
-------

No clock tree, detailed route or extraction was run at the top. The drop was estimated
only with the timer's default activity, and no ``signoff`` run was made at the top, which has no
configuration yet. The seeded
runs, the first floorplan, the floorplan without the north gap and the region and density trials
ran from copies of the placement stage or from settings changed by hand for the run, and are not
rebuilt by make.
