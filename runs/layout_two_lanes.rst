Two-lane layout
===============

This is the first layout of the block at two lanes, from a fresh synthesis of the current RTL
(``build/synth/dnr.v``, 110,035 cells, 32,605 flops, 1,528 clock gates) to GDS by ``make final``.
Figures are the flow's own, at SS unless a corner is named, with extraction after routing.
Sign-off figures come from ``signoff run signoff/dnr.toml --only timing``.

.. image:: layout_two_lanes.png

The picture is drawn by ``scripts/layout_picture.tcl`` (``make picture``) and reduced to 32 colours
with ImageMagick's ``convert -colors 32``.

Floorplan
---------

The cells come to 21,151 um2 after scan (18,774 um2 before), so at 62% with the macros and taps
the die is 298.08 x 198.72 um and the core 293.76 x 194.40 um. Both macro groups still fit in
their places: the five line buffer rows take 193 um of the 194 um core height, and the four
store pairs 212 um of the width. The M9 straps moved with the outline, so the ``[power]`` feed
points in ``signoff/dnr.toml`` were written again by ``scripts/power_sources.py``.
The floorplan and scan check passed on both DEFs, with 15 core_clk chains of 2,096 or 2,097
flops and the cfg_clk chain.

Changes to the flow
-------------------

Synthesis now infers clock gates, and ties the SE pin of each one low. In shift, a gated register
would then see no clock unless the gate's enable happened to be high. The scan stage joins every
SE pin to ``scan_en`` by a query of the ICG cells and fails if any is left off it::

    scan: 32605 flops swapped to their scan twins
    scan: 1518 of 1528 clock gates joined to scan_en, 0 tie cells removed

The other ten are instantiated in the RTL with SE on ``scan_en`` already. No tie cell was freed,
since every tie net also feeds logic.

The three-lane sign-off run found 47 ports that meet logic directly. Placement now runs
``buffer_ports -inputs -outputs`` after the chains are stitched, so the scan ports get buffers as
well. The electrical group passed on this layout.

That run also found hold at TT and FF up to 7.8 ps short on ``s_axis_pix_tdata[8]`` into the line
buffer's input register, where the flow had 5 ps in hand. The flow loaded SS and FF only, and
with both in one session the port budgets refer to a register that is not the one that sign-off
picks at each corner. The stages now load SS, TT and FF and repair hold at all three. Routed
setup was 26.7 ps short, so an ECO stage (``flow/7_eco.tcl``) now runs between detailed routing
and fill. It repairs setup and hold on extracted wires with the router's own routed repair (named
in ``tools/``), reroutes what it touched and writes ``7_eco.odb``, which ``8_final`` reads. The
route gate now reads its report.

Results
-------

The first run used a hold margin of 15 ps at every corner:

=================  =======  ==========  =======  ========  =======  =========  ==========
Stage              WNS ps   TNS ps      Hold ps  Overflow  Markers  Area um2   Skew SS ps
=================  =======  ==========  =======  ========  =======  =========  ==========
Placement          -67.2    -16,844     -4.8     none      none     22,006     none
Clock tree         -38.6    -8,153      5.6      none      none     24,975     95.7
Global route       -38.2    -6,791      12.4     1,377     none     25,607     95.8
Detailed route     -26.7    -699        9.0      none      0        25,607     82.6
ECO                +0.8     0           15.0     none      0        25,873     82.6
Final              +0.6     0           15.0     none      0        25,873     82.6
=================  =======  ==========  =======  ========  =======  =========  ==========

The ECO took the routed miss away in one round::

    eco: routed setup -26.7 ps, hold 9.0 ps
    [INFO RCX-0911] Round 1 kept: setup slack 0.781, total 0.000, hold slack 14.892, pins at or over limits 0.

Sign-off timing of this layout took 21 minutes with six jobs. Only setup at SS is left, two
endpoints of the tile's fill behind the lane combine's row count::

    PASS  electrical   13 of 13 items passed, 423 s
    OPEN  slack        35 of 36 items passed, 430 s
          fail setup/func/SS: -0.002796 ns (at least 0), u_lane_combine.row_count[1]$_SDFFE_PP0P_/QN to u_acc_tile.fill[67]$_DFF_P_/D; 2 of 68172 endpoints miss, by 0.004174 ns in all
    PASS  clocks       16 of 16 items passed, 1232 s
    PASS  sdc          21 of 21 items passed, 1232 s

==================  ============  ============  ============
Sign-off            SS            TT            FF
==================  ============  ============  ============
Setup, func (ps)    -2.8          +111.8        +166.2
Hold, func (ps)     +17.3         +17.6         +14.1
Hold, shift (ps)    +17.3         +17.6         +14.1
Mean latency (ps)   291.4         217.8         176.6
==================  ============  ============  ============

Sign-off gives 49.0 ps of clock skew, 296 ps of latency and 23.0 ps of port skew. The flow's
own skew of 82.6 ps at SS includes the 28 macro clock pins. Its registers alone lie within
34 ps, and the macros spread from 260 to 356 ps: a macro far from any register leaf, as in the
line buffer band, hangs on a long wire. The 15 ps margin also cost 37,213 hold buffers, mostly
on the scan paths, and those crowd the store's pin channels at global route.

The layout group of sign-off on the same layout took 34 minutes. Placement, grid, macros,
routing and power passed, at 228.9 mW, and IR drop failed far over its 3% limit at SS::

    FAIL  ir           0 of 2 items passed, 2048 s
          fail drop/VDD: 36.108 % (at most 3), 227 mV at u_line_buffer.g_macro[0].u_row.u_macro (6.34, 19.104)
          fail drop/VSS: 17.101 % (at most 3), 108 mV at u_line_buffer.g_macro[1].u_row.u_macro (6.34, 57.6)

The worst points are the line buffer macros in the west band, but the grid is short everywhere.
The median VDD pin sees 596 mV, about 5% down, and the worst standard cell 491 mV. The grid
needs wider or denser straps (or more feed points) before the block can pass. DRC and LVS are not
part of this group and were not run.

Macro clocks, port hold and the store's routes
----------------------------------------------

The second run changes three things. The tree stage moves each macro clock pin to the register
mean, by a stronger or a higher buffer when late and an extra buffer when early, which took 18
pins in the first step and none after the eighth. The hold margin falls to 8 ps, and only the
input ports keep more: their minimum delays are lowered by 15 ps while hold is repaired, which
covers the 13 ps between the flow's reference register and sign-off's. Hold buffers after the
tree fell from 26,249 to 15,666. Global routing then overflowed on 1,049 edges across the store,
and a reserve of 15% (10% on M2, 5% on M4 and M7, none on M6) took that to 0. The ECO also aims
at 5 ps of setup now, since the router's repair read 3 ps better than the full extraction.

=================  =======  ==========  =======  ========  =======  =========  =============
Stage              WNS ps   TNS ps      Hold ps  Overflow  Markers  Area um2   Skew ps SS/FF
=================  =======  ==========  =======  ========  =======  =========  =============
Clock tree         -5.5     -6          6.7      none      none     24,144     34.0 / 29.5
Global route       -21.7    -102        8.0      0         none     24,503     60.1 / 48.1
Detailed route     -7.2     -30         4.4      none      0        24,503     43.6 / 34.0
ECO                +5.7     0           8.1      none      0        24,505     43.6 / 34.0
Final              +5.5     0           8.1      none      0        24,505     43.6 / 34.0
=================  =======  ==========  =======  ========  =======  =========  =============

Against the first run, that is 146,028 cells in place of 163,140 and 67.8% utilization in place
of 70.2%. The core_clk registers and macros now lie from 270.0 to 313.7 ps at SS (mean 287.1),
and cfg_clk from 291.9 to 300.3 ps. The worst path at global route is still the tile's fill
behind the lane combine, which the ECO closes::

    eco: routed setup -7.2 ps, hold 4.4 ps
    [INFO RCX-0911] Round 1 kept: setup slack 5.628, total 0.000, hold slack 7.940, pins at or over limits 0.

This run was made stage by stage with three threads from the first run's placement into
``build/layout6``, in place of ``make final``, while sign-off judged the first run. Sign-off has
not timed it, so the port hold margin is not yet confirmed there.

Not checked: sign-off timing and layout of the second run, DRC and LVS of the GDS, the
equivalence of either routed netlist, and the shift simulation of the chains.
