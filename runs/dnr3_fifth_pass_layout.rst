Top level, fifth pass: drop at rail ends and late clock branches
================================================================

The fourth pass left the top (layout of fbb285e, RTL of 9ee79d8) failing sign-off's static drop
on both nets and the own clock check on insertion. This pass changes only the top's layout
scripts (``flow/dnr3``). The lane, the RTL and the constraints are those of the fourth pass, and
synthesis gave the same top netlist.

Drop
----

Both worst cells stood at a rail end, where a row stops at a macro's halo or a keep-out. The
regular M5 straps (5.4 um pitch, each net) fall over the macro there or are dropped beside its
halo, so the rail of one net ran up to a whole pitch to its nearest strap:

- VDD, 13.0 mV at ``clkbuf_macro_delay43449`` (30.05, 120.69): the west strip starts at x 29.744
  and its first VDD strap stands at x 33.21. Sign-off's map reads 8 mV at the strap and 13 mV at
  the row's end, 5 mV along 3.5 um of M1 and M2 rail.
- VSS, 14.4 mV at ``max_length84363`` (176.66, 85.86): the pin channel between store macros 5
  and 4 starts at x 176.256, and the VSS strap at x 176.31 was dropped beside macro 5's halo, so
  the top rows ran 5.4 um to the strap at x 181.71 (5.7 mV there). The tree's first level
  (``clkbuf_1_0_0_core_clk``), the lane combine's gated root and an SRAM clock buffer sat in
  those rows.

d750752 builds the grid, measures every row end against the M5 straps of each net, and builds
it again with one more strap of that net just inside each end that lies more than half a pitch
past its last strap. 67bf010 counts only straps that have vias up to M8: the east strip's rows
start at x 223.99 but its M8 mesh at x 224.91, so the VSS strap at x 224.94 kept no via
(``PDN-0195``) and its rails ran 6.3 um to a live strap. A new strap is moved in under its
net's mesh, clear of the other straps, and one next to the last strap or beside one of the same
rows is left out. On this floorplan that gives 23 straps.

The drop estimate (``make ir-estimate-dnr3``, timer activity, about 1.45 times sign-off's
power) ranks the spots as sign-off did on the fourth pass:

=====================================  ==========  ==========  ====================================
Layout                                 VDD mV      VSS mV      Worst VSS cell
=====================================  ==========  ==========  ====================================
Fourth pass (fbb285e), 5_cts           25.1        30.7        (176.5, 85.86), the pin channel end
First trial (e1c8e74), 8_final         17.7        24.6        (226.9, 208.44), east strip's edge
Second trial (67bf010), 6_grt          17.8        17.4        (232.8, 207.36), mid-pitch
=====================================  ==========  ==========  ====================================

Clock insertion
---------------

The tree builder gives every branch the same number of levels. The lanes fill the middle of the
die and leave rows only around them, so its first levels were legalized at the south edge of the
column (``clkbuf_1_0_0_core_clk`` at 178, 86). The latest sinks hung on branches that ran from
the clock pin at the north edge down there and back up a strip (``u_window_fetch`` at 37, 200,
about 500 um of trunk), or behind an ICGx1 and a BUFx4 leaf with 35 um of wire in the output
band (``u_normalizer.fifo[23][46]``, 44 ps in the gate and 55 ps in the leaf at SS). cfg_clk was
balanced to core_clk's mean on the placement estimate, but its long trunk in the west strip came
18 to 22 ps later on global routes, so its registers ended 27 ps after core_clk's mean.

e1c8e74 changes the tree stage:

- the tree may use BUFx16f, which brought the register mean at the tree stage about 9 ps
  earlier on the fourth pass's placement;
- every register sink later than 370 ps at SS (late, with derates) gets its leaf driver and the
  gate or buffer above it one size stronger, and loses the lowest buffer on its way up whose one
  load is the next level's buffer within 20 um, once after the tree and once after the lanes,
  SRAMs and cfg_clk are balanced;
- the design is routed globally once in the tree stage, and the two clocks are balanced with
  each one's shift from the placement estimate.

Each part was tried alone on the fourth pass's placement, by running the tree stage in a
scratch folder. Figures are every sink's late arrival at SS after the stage's repair:

==============================================  ==================  ========  ==========
Tree stage on the fourth pass's placement       Sinks, late, ps     Skew ps   Setup ps
==============================================  ==================  ========  ==========
As on the fourth pass                           344.0 .. 394.3      50.3      -1.5
Late sinks' drivers one size stronger           347.3 .. 395.4      48.1      -18.0
Pass-through buffers taken out                  341.4 .. 404.2      62.8      -22.8
BUFx16f in the tree                             333.9 .. 408.3      74.4      -22.0
BUFx16f, late branches once                     323.8 .. 386.1      62.3      -11.4
Late branches twice                             327.3 .. 381.2      53.9      -25.3
BUFx16f, late branches twice (e1c8e74)          323.2 .. 374.5      51.3      -14.2
==============================================  ==================  ========  ==========

A split of core_clk's sinks by region (west strip, east strip, south band), each behind a buffer
at its centre, was dropped after its tree stage read 343.2 to 425.6 ps with 82.3 ps of skew
before repair.

Results
-------

==================================  ================  =====================  =====================
Figure                              Fourth pass       First trial (e1c8e74)  Second trial (67bf010)
==================================  ================  =====================  =====================
Setup at 6_grt, flow                0.0               -4.9                   -34.8
Setup after the routed ECO, flow    +15.8             +10.5                  not routed
Hold after the routed ECO, flow     +10.1             +10.1                  not routed
Global route overflow               5                 8                      18
Latest sink, tree stage (late, SS)  394.3             372.6                  382.8
Latest sink, 6_grt (late, SS)       400.3             375.4                  395.2
Own clock check, core_clk           341.9 .. 393.2    321.4 .. 373.3         not routed
Own clock check, cfg_clk            386.4 .. 399.1    347.8 .. 364.5         not routed
Skew over both clocks               57.2              51.8                   not routed
Sign-off drop VDD / VSS             2.07 / 2.28 %     1.17 / 1.37 % (below)  not run
==================================  ================  =====================  =====================

The first trial was taken to GDS, views and the layout equivalence (``make final equiv-layout``,
eight threads; the netlist proved equivalent). The own clock check over both levels passed at
all six modes and corners::

    core_clk       func  SS       39115    321.4    373.3    348.8     51.8
    cfg_clk        func  SS        1153    347.8    364.5    355.2     16.8
    both           func  SS       40268    321.4    373.3    349.0     51.8
    core_clk earliest 321.4 ps at u_line_buffer.g_macro[8].u_row.read_data[56]$_DFFE_PP_/CLK, latest 373.3 ps at u_lane_combine.current_lanes[0]$_DFFE_PP_/CLK
    flat clock: PASS over 6 modes and corners

The second trial (the grid of 67bf010, the same tree stage) was stopped in detailed routing,
once global routing read its latest sink at 395.2 ps. Its placement differs from the first's
only through the grid, yet the tree builder's own latency came 9 ps later (322.8 to 375.2 ps
against 313.3 to 366.2 ps), so after the lanes and cfg_clk were brought to the mean 5,547
register sinks lay past 370 ps and the late-branch step could not bring them back. The output
band's gated branches then came another 12 ps later on global routes (overflow 18). Running
the second late-branch step on global routes did not help on that placement (308.4 to
382.3 ps, 73.9 ps of skew) and was not kept.

Sign-off's drop on the first trial, run alone in a clean worktree at e1c8e74 beside copies of
the builds (``signoff run -j 4 signoff/dnr3.toml --only ir``, 34 min)::

    FAIL  ir           2 of 4 items passed, 2034 s
            fail pending/drop/VDD: nothing fails under the pending row dnr3:ir:drop/VDD: remove the row
            fail pending/drop/VSS: nothing fails under the pending row dnr3:ir:drop/VSS: remove the row

VDD reads 7.4 mV (1.17%) at line buffer macro 0's pin (6.34, 19.10) and VSS 8.6 mV (1.37%) at
macro 4's pin (6.34, 193.68), where the fourth pass read the same figures. That run found no
sign-off report of the lane beside it and so gave the lanes no power (199 mW in all, against
257.5 mW on the fourth pass, whose lanes drew 19.7 mW each). The fed points sit at the cells,
so the lanes' own current raises the drop only near them; the line buffer macros' pins read the
same drop as on the fourth pass. A second run with a copy of the lane's sign-off folder beside
it (``build/sig-ir-2``) again gave the lanes no power and read VDD at 1.17%, so the drop with
the lanes powered is still to be read from a whole sign-off. Without lane power the east strip's
corner next to lane 0 reads 7.6 mV on VSS, the second spot after the line buffer; that is where
67bf010 adds the VSS strap under the mesh.

Own flat timing of the first trial (``make flat-timing``) fails at func SS on paths from
``scan_in[0..2]`` into lane 0's first scan flops (-75.5 ps). These are the paths that the flow
constraints leave untimed for setup since 11aa4d5, whose exception ends at
``g_lane[*].u_lane/scan_in[*]``; in the check's flat netlist of both levels that pin is no
endpoint, so the exception no longer covers them. Hold passes (+26.3 ps at SS, +9.4 ps at FF).
The constraints were not changed here.

Not run
-------

Sign-off's drop on the second trial, which has no routed layout. The whole sign-off of the
first trial, and its drop with the lanes' power. Flat setup without the scan_in paths.

Afterwards
----------

The flat check now sets the scan_in exception through the lanes' pins (9b2be3a). Both grid
changes were kept, and the tree stage of e1c8e74 was taken out again (0bc919c), since on the new
RTL it cost 42 ps of setup; the layout of the new RTL, its drop (1.17% and 1.63%) and its clock
check are in ``dnr3_fifth_pass.rst``.
