Power grid and feed points
==========================

The block draws 228.9 mW at SS in the sign-off workload, 148.3 mW of it in the macros (the kit's
Liberty power of each macro plus the locked estimate on top). On the 298.08 x 198.72 um outline
that is 3.9 W/mm2 on average, or 363 mA on each rail, and the line buffer macros draw about
33 W/mm2 over their own area. The limit of 3% of 0.63 V leaves 18.9 mV for each rail.

Cause
-----

The last two-lane layout failed the sign-off drop check at 36.1% on VDD and 17.1% on VSS::

    Worstcase voltage: 4.03e-01 V
    Worstcase IR drop: 2.27e-01 V
    Percentage drop  : 36.11 %
    Maximum current  : 4.23e-02 A

The worst pin was on line buffer macro 0 in the south-west corner, but the median pin still lost
34 mV (5.4%), and 20 x 20 um bins in the north-east, far from every macro, 15 to 41 mV on average,
so the whole grid was weak. We summed the resistive loss of
each layer from sign-off's segment currents (``ir/VDD.current.csv``), with the strap widths of that
grid. Most of it lies in the M8 and M9 mesh, and the largest current is in the M9 strap next to a
feed point:

=====  ==============  ========
Layer  Largest mA      Loss mW
=====  ==============  ========
M1     0.04            0.12
M2     0.06            0.19
M4     1.54            1.06
M5     2.64            2.00
M8     14.6            6.05
M9     42.3            15.8
=====  ==============  ========

The drop estimate (below) then made one group of layers a thousand times less resistive at a
time. With an ideal M8 and M9 mesh the worst drop fell from 227 to 29 mV, with ideal M5 straps
and M5 to M8 stacks to 132 mV, and with ideal rails or macro pins it barely moved (210 and
205 mV). The two causes were the mesh itself, 1.6 um straps at 21.6 um for each rail (7% of each
layer) fed at one 1.6 um square a bump, and the M5 straps, which were fed only every 21.6 um and
gave each line buffer macro, at 14.6 mA, two 0.12 um straps to reach the mesh.

Fix
---

M8 and M9 carry no signals, so they are now as dense as the kit allows. M8 may be at most 2 um
wide, and two 2 um straps must stand 1 um apart, so one VDD and one VSS strap fit in every 6 um.
That covers a third of each layer for each rail, a sheet of 1.2 ohm a square against 5.4 before.
The M5 straps over the cells moved from 10.8 to 5.4 um for each rail and are now fed by the mesh
every 6 um. Between two M8 straps of its rail a 0.12 um strap carrying 33 uA/um at the average
density drops 0.6 mV, against about 15 mV at 21.6 um. The M5 to M8 stacks keep to four rows of
cuts, so that each one blocks only about five M6 tracks and the M7 track above its strap.

=====  ========  ========  ==========================================================
Layer  Width um  Pitch um  Use
=====  ========  ========  ==========================================================
M1/M2  0.018     rows      rails on every row
M5     0.12      5.4       straps over the cells, for each rail
M5     0.312     1.08      straps over the line buffer macros, down to their M4 pins
M5     0.12      2.16      straps over the store macros, down to their M4 pins
M8     2.0       6.0       mesh, for each rail, 1 um from the other rail
M9     2.0       6.0       mesh and the block's supply pins, as M8
=====  ========  ========  ==========================================================

The feed points now model bump pads. Each rail keeps a bump every 50 um, 24 bumps a rail, and
the rails share six columns and take alternate rows, so neighbouring bumps stand 25 um apart. The
first column stands over the line buffer band at 32% of a column pitch from the west edge. A
16 um pad covers two or three M9 straps of its rail, and each is fed along those 16 um in 2 um
squares, which gives 512 points a rail. ``signoff/dnr.toml`` states the assumption about the
SoC's bumps beside the points.

The drop estimate, ``flow/ir_estimate.tcl``, solves each rail in the router's own power analysis
with sign-off's sheet and cut resistances, the ``[power]`` feed points, the instance power of a
sign-off power report and the locked macro estimates. It can also rebuild the grid of
``flow/power_grid.tcl`` on a routed database, which takes a few minutes a rail against a full
layout run. On the last layout it gave 36.11% on VDD, exactly the sign-off figure. An example::

    IR_POWER=.../power/instances.tsv, with the router running flow/ir_estimate.tcl

The candidates below were rebuilt on the last layout with the old bump arrangement unless noted:

==========================================================  =========  =========
Grid                                                        VDD mV     VSS mV
==========================================================  =========  =========
Last layout, one point a bump                               227.5      none
Mesh 2 um at 6 um, M5 0.12 at 5.4 um, pads                  12.7       16.8
As above, M5 at 10.8 um                                     20.4       none
As above, M5 0.216 at 5.4 um                                10.8       none
Mesh and M5 as the second row, bumps in shared columns      11.5       7.6
==========================================================  =========  =========

VSS was worse with the rails in separate columns, because its first column stood 37 um from
the west edge, beyond the line buffer band. Sharing the columns put both rails over the band.
The wider M5 strap gained 1.9 mV for a third more M5 tracks, so the grid keeps 0.12 um.

Results
-------

The layout was rebuilt from the same netlist by the whole flow (``build/layout``, three threads,
about ten minutes) and judged by ``signoff run signoff/dnr.toml --only ir -j 4``, which ran the
gate-level workload for the power first and took 42 minutes::

    drop/VDD  1.7429 % (at most 3), 11 mV at clkbuf_macro_delay17987 (30.051, 73.71)
    drop/VSS  1.6362 % (at most 3), 10.3 mV at g_lane[0].u_lane.u_fwd_col.odd_q[64]$_DFF_P_ (83.781, 21.6)

The estimate had given 1.76% and 1.72% on the same layout, with the instance power of the
earlier sign-off run. The worst VDD pins are now clock buffers at the east edge of the line
buffer band, and the largest segment current is 4.9 mA, against 42.3 mA. The flow figures
before are those of the old grid on the same netlist.

=============================  ================  ================
Figure                         Old grid          New grid
=============================  ================  ================
Sign-off drop VDD              36.1% (227 mV)    1.74% (11.0 mV)
Sign-off drop VSS              17.1% (108 mV)    1.64% (10.3 mV)
Power at SS, mW                228.9             227.8
Resistive loss in VDD, mW      25.3              0.9 (estimate)
Worst slack at SS, ps          +22.1             +17.7
Hold slack, ps                 +8.1              +8.4
core_clk insertion SS, ps      287 to 333        306 to 351
core_clk skew SS, ps           46.0              44.9
Global route overflow          0                 0
Router markers                 0                 0
Cell area, um2                 24,629            24,861
Cells                          146,310           149,004
=============================  ================  ================

``signoff run signoff/dnr.toml --only drc -j 4`` passed on a GDS streamed from this layout, in
25 minutes. The deck ran 258 rules on 120 of the die's 600 windows of 10 um, and every marker
(72,122) lay in the 13 rules that stock blocks break too::

    PASS  drc          3 of 3 items passed, 1499 s
            note: the deck ran on 120 of the die's 600 windows; --seed draws others

Against the old grid this run has 2,700 more cells (231 um2, 0.9%), and its core_clk tree
reaches 18 ps later, which still leaves 29 ps to the insertion limit. The denser M5 straps and
the stacks take room from the placer and the router, but we have not separated their share from
the spread between runs.

Not checked
-----------

The ``ir`` row of ``signoff/pending`` now fails only because nothing fails under it, so that row
must go. Timing, routing, antenna and LVS sign-off have not run on this grid, and the routing
figures above are the flow's own. The deck saw a fifth of the die, drawn at random, so a rule
broken only in the other windows would have gone unseen. The bump pitch and pad are
assumptions about the SoC, whose own drop comes on top of these 11 mV. The macros' share of the
power rests on the kit's typical-only fakeram Liberty and the locked estimates, so these
figures are estimates. The drop with the macros at the locked estimates alone was not run, since
the harder case passes. No picture of the grid was made, because the M9 straps hide every
layer below them at the scale of the block.
