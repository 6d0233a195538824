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

Not checked on this layout: the layout group of sign-off (started after the timing group), the
equivalence of the routed netlist and the shift simulation of the chains.
