Trial floorplan of the top level
================================

The top level ``dnr3`` is module ``dnr`` with three lanes. It places the hardened lane
``dnr_lane`` three times beside its own logic, the ten line-buffer macros and the eight store
macros. This record holds the trial synthesis of the top with the lane as a black box, the outline
arithmetic of both levels, the floorplan by coordinates and the trial placements that decided it.
The RTL is that of commit 3cb5eff and the lane's views come from the lane level's flow at commit
1d8bb8e, made in this build folder by ``make views LEVEL=dnr_lane``. Every tool ran on four
threads.

.. image:: dnr3_trial_units.png

The picture is the placement by unit of the chosen floorplan (``make trial-route LEVEL=dnr3``,
default seed, the lane's own views), drawn by ``scripts/unit_picture.py``. The three lanes are the
tinted bands, the store row lies along the south edge and the line buffer along the west edge.

Trial synthesis
---------------

``make synth LEVEL=dnr3`` keeps ``dnr_lane`` a black box and times it from the lane's SS model.
Logic cells leave out buffers and ties. Areas are in um2 and the macro area is the Liberty's.

=========================  ========  ========  =======  =========  ==========
Unit                       Cells     Logic     Flops    Cell area  Macro area
=========================  ========  ========  =======  =========  ==========
Tile (dnr_acc_tile)        21,637    21,184    6,611    3,772.5    0
Normalizer                 12,945    12,941    5,082    2,387.9    0
QP buffer                  10,441    10,377    1,913    1,380.1    0
Carried-row store          10,417    10,406    4,444    1,980.5    11,007.5
Window fetch               6,014     6,008     2,102    1,007.8    0
Line buffer                3,374     3,372     1,123    574.8      2,751.9
Registers                  2,313     2,311     1,150    493.5      0
Lane combine               738       737       297      139.0      0
Stripe statistics          481       481       170      80.4       0
Lane clock gates (3)       6         6         0        0.9        0
Top level                  2,857     2,656     6        327.8      0
Total                      71,223    70,479    22,898   12,145.2   13,759.4
=========================  ========  ========  =======  =========  ==========

The plan estimates about 70,000 cells of the top's own, and the trial has 71,223. Release 1.x's
flat top had about 59,000 besides its two lanes. The difference is mostly the tile and the
combine at twelve live columns and the QP buffer at three windows a batch. Before the lane's
model existed, synthesis guessed the lane's pin times from the period and gave the same 71,223
cells (70,835 logic, 12,108.9 um2). Every register keeps its RTL name and polarity. Synthesis
estimates core_clk 24 ps short, on the path from ``u_normalizer.m_axis_pix_tvalid`` to its port.

Outline arithmetic
------------------

Both levels are sized so that their synthesized cells, every flop at the size of its scan twin
(0.0729 um2 larger), fill 62% of the core at the start.

=========================================  ================  =================
Item                                       Lane (dnr_lane)   Top (dnr3)
=========================================  ================  =================
Cells after scan, own level (um2)          4,078.9           13,814.4
Lanes' cells after scan (3 x 4,078.9)                        12,236.7
SRAM macros (LEF, 10 + 8)                                    14,044.8
Total to place (um2)                       4,078.9           40,095.9
Core needed at 62% (um2)                   6,578.9           64,671
Core chosen (um)                           181.008 x 36.72   311.04 x 207.36
Core fill                                  61.37%            62.17%
Margin (um)                                1.08              2.16
Die (um)                                   183.168 x 38.88   315.36 x 211.68
=========================================  ================  =================

The lane's outline is set by its own level. It takes 136 rows and the width that its cells, taps
and spare cells need at 62%, on a step of 0.432 um. At 1.5:1 the top's 64,671 um2 are 311.5 by
207.6 um. The nearest core of whole sites (0.054 um) and row pairs (0.54 um) at that shape is
5,760 sites by 768 rows, and its 64,497 um2 are 62.17% full. The plan's 318 by 212 um before
trial synthesis is close to the 315.36 by 211.68 um die.

The lanes stand in the top by their outlines, 21,364.7 um2 for three, so the top's own cells
have 64,497 - 14,044.8 - 21,364.7 = 29,088 um2 of core, less the line-buffer band and the
channels, which hold no rows. The placement by unit shows where that room lies.

Floorplan
---------

The line buffer and store keep release 1.x's arrangement. The lanes then have room only over the
store: the core is 207.36 um tall and the store row 84 um, which leaves 123.36 um above it for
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
Store 0        R0      296.480  2.160    16.72 x 84.00
Store 1        MY      260.320  2.160    16.72 x 84.00
Store 2        R0      243.600  2.160    16.72 x 84.00
Store 3        MY      207.440  2.160    16.72 x 84.00
Store 4        R0      190.720  2.160    16.72 x 84.00
Store 5        MY      154.560  2.160    16.72 x 84.00
Store 6        R0      137.840  2.160    16.72 x 84.00
Store 7        MY      101.680  2.160    16.72 x 84.00
Lane 0         R0      39.312   168.480  183.168 x 38.88
Lane 1         R0      39.312   129.600  183.168 x 38.88
Lane 2         R0      39.312   90.720   183.168 x 38.88
=============  ======  =======  =======  ===============

==========================  =================  ================  ===============  ================================================
Region                      Lower left         Upper right       Size             Contents
==========================  =================  ================  ===============  ================================================
Line-buffer band            2.160, 2.160       29.744, 209.520   27.58 x 207.36   Line buffer, no rows
West strip                  29.744, 90.720     38.232, 209.520   8.49 x 118.80    Lane inputs, line-buffer reads
South-west corner           29.744, 2.160      100.600, 90.720   70.86 x 88.56    Fetch, QP buffer, line-buffer control, registers
Store channels (4)          see below                            19.44 x 84.00    Store control
Store channel over the row  100.600, 86.160    223.560, 90.720   122.96 x 4.56    Routing only
Lane column                 38.232, 90.720     223.560, 209.520  185.33 x 118.80  The lanes, no rows
Gap north of lane 0         39.312, 207.360    222.480, 209.520  183.17 x 2.16    Clock trunk, register interface
East strip                  223.560, 87.240    313.200, 209.520  89.64 x 122.28   Tile, combine, normalizer, output pins
==========================  =================  ================  ===============  ================================================

The store pairs share channels at x 118.400, 171.280, 224.160 and 277.040, each 19.44 um wide.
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

The column leaves 123.36 - 116.64 = 6.72 um of height for all its channels. At half of M4 and M6
(a channel must also leave room to enter and leave), 240 nets need 240 / (0.5 x 36.4) = 13.2 um,
twice that. Over the store the same 240 nets take 18% of the 1,312 M6 tracks in 84 um. So the
plan's nets go over the store, and the channels between the lanes are not needed for them.

The trial placements confirmed the count from the other side. The placer puts the fetch, the QP
buffer, the line-buffer control and the registers in the south-west corner and the store channels,
so at most seven nets have pins both west and east of the column, and every other west to east net
passes under the lanes. That traffic is much larger than the plan's 240, because the store
control, the tile and the normalizer exchange the store's data across the whole row: at the line
where stores 3 and 4 stand back to back (x = 207.44) we counted 1,090 to 1,943 nets in the global
routes of the trials, more than half of them inside the store control. That line has this capacity:

========================================  ===========  =====================================
Band at x = 207.44                        Height (um)  Tracks
========================================  ===========  =====================================
Margin under the core                     2.16         M2 56, M4 45, M6 33 (134)
Over the store                            84.00        M6 1,312, less about 140 cut by the store
                                                       grid's M5 to M8 via stacks (1,170)
Store channel over the row                4.56         M2 118, M4 95, M6 71 (284)
Total                                                  about 1,590
========================================  ===========  =====================================

The 6.72 um left by the lanes therefore goes under them. The lanes abut one another, with no
channel between them, 2.16 um stay north of lane 0 for the clock trunk and the register pins, and
4.56 um become the store channel over the row. In the first floorplan the same height was split
into two 2.16 um channels between the lanes and the north gap, the lanes stood directly on the
store halo, and the passage under them had about 1,300 tracks.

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

The static drop limit of the top is 2.0% down to the lanes' pins. The drop was not computed.

Trial placement
---------------

Placement is the flow's stage with the top's scan flops, 5% OCV and the 21 ps setup
uncertainty, ideal clocks and estimated wires. ``make trial-route LEVEL=dnr3`` then global routes
the placed design with the flow's layer reserves (``flow/dnr3/trial_route.tcl``), counts the nets
that cross or pass under the lane column and reports the worst setup path between each pair of
units on the global routes.

The first floorplan overflowed under the lanes. With the lane's own views, global routing left
1,425 tracks of overflow on 814 gcell edges, and its report named the store row::

    13% of the die asks for more than detailed routing can fill, up to 142% near (191.5, 54.7) um.
    routes passing x 207.44 um under the lanes: margin (2.16 um) 137, store (84.00 um) 1276
      [M5 94, M6 1087, M7 95], channel (0.24 um) 29

With a placeholder lane (below), whose pins and budgets differ, the same floorplan gave 24,462 on
10,653 edges. The fix moved the height of the channels between the lanes to the channel over the
store and moved the column 6 um west, which widened the east strip from 83.6 to 89.6 um.

================================  ===================  ===================  ===================
Figure                            First floorplan      Chosen floorplan     Chosen, no north gap
================================  ===================  ===================  ===================
Lane column x                     45.36                39.312               39.312
Channels between lanes            2 x 2.16             none                 none
Store channel over the row        0.24                 4.56                 6.72
Placed cells                      97,266               95,784               placeholder only
Placed cell area (um2)            17,260.3             17,131.1
Placed setup WNS / TNS (ps)       -127.4 / -39,515     -76.8 / -18,060
Global route overflow             1,425 on 814 edges   16 on 15 edges
Nets passing x = 207.44           1,442                1,090
Setup on global routes (ps)       -527.7               -93.8
================================  ===================  ===================  ===================

The first and chosen floorplans used the lane's views. The third was tried with the placeholder:
without the north gap the register pins moved over the band, and the placer put the QP buffer in
the north-east corner, which gave 2,625 of overflow and -533.7 ps. Its row is left out of the
table because the placeholder's figures are not comparable.

The placement varies much with the placer's start. With two other seeds on the chosen floorplan
the overflow stayed small, but the slack did not:

==============  ==============  ==============  ===============  ===========================
Seed            Placed WNS ps   Overflow        Passing 207.44   Worst class on global routes
==============  ==============  ==============  ===============  ===========================
default         -76.8           16 on 15        1,090            normalizer to output port, -93.8
7               -41.5           7 on 6          1,359            combine to tile fill, -70.4
3               -470.6          25 on 21        1,498            normalizer divider, -500.6
==============  ==============  ==============  ===============  ===========================

With seed 3 the placer split the normalizer between the south-west corner and the east strip.
Two ways to hold the units in place failed. Inclusive regions for the west units (fetch, QP
buffer, line-buffer control, registers, statistics) and the east units (tile, combine,
normalizer) gave 226,826 of overflow with the placeholder, and a region for the tile, the combine
and the normalizer's dividers alone gave 190,829 and 302,609 at two seeds with the lane's views,
with 34% and 37% of the die over capacity. A placement density of 0.60 in place of 0.68
gave -271.6 and -261.0 ps at two seeds.

The worst paths of the chosen floorplan on its global routes, by start and end unit:

==================================  ========  =========  =========================================================
Start to end                        Slack ps  Within 5%  Path
==================================  ========  =========  =========================================================
Normalizer to output port           -93.8     83         ``u_normalizer.m_axis_pix_tdata[72]`` to its port
Lane combine to tile                -85.9     553        ``u_lane_combine.current_r0[1]`` to ``u_acc_tile.fill[243]``
QP buffer                           -83.1     18         ``u_qp_buffer.serve_block[2]`` to ``column_max[1][0]``
Window fetch                        -63.5     51         ``lookup_index[4]`` to ``lookup_threshold[8]``
Normalizer                          -62.2     11         ``room[3]`` to ``room[7]``
Store to tile                       -48.7     16         ``u_carry_store.queue_head[13]`` to ``u_acc_tile.fill[77]``
Reset port to line buffer           -34.7     17         ``core_rst_n`` to ``s_axis_pix_tready``
Normalizer to line buffer           -26.0     33         ``park_rd_row[9]`` to a line-buffer read enable
Lanes to tile                       +36.9     0          ``g_lane[2].u_lane/out_wx[4]`` to ``u_acc_tile.contrib[416]``
==================================  ========  =========  =========================================================

"Within 5%" counts the endpoints of that class with less than 35.5 ps of slack. Placed setup at
SS is -76.8 ps, twice the 35 ps that the aim of 5% of the period allows. Three classes missed in
all six trials of this record. The QP buffer's path is 18 cells of comparisons from
``serve_block`` to ``column_max`` and missed by 55 to 631 ps, so it wants a register in the RTL
more than a better placement. The tile's fill select missed by 70 to 637 ps from the lane combine
and by 49 to 442 ps from the store. The normalizer's output path is the worst class of the chosen
floorplan, because the placer spread the normalizer from the south-west corner to the east strip.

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

Not run
-------

No clock tree, detailed route or extraction was run at the top. The scan chains are stitched
through the top's flops only (15 core_clk chains of 1,455 or 1,456 flops and the cfg_clk chain of
1,153): the lanes' segments are not in them yet, and each lane's scan_in is still tied low. The
static drop was not computed, no ``signoff`` run was made at the top (there is no top
configuration yet), and the floorplan and scan check has no top version. The seeded runs, the
first floorplan with the lane's views, the floorplan without the north gap and the region and
density trials ran from copies of the placement stage or from settings changed by hand for the
run, and are not rebuilt by make.
