First layout of the synthesized netlist
=======================================

This is the first run of the layout stages on the complete netlist from synthesis
(``build/synth/dnr.v``, 152,873 cells, 38,017 flops), by ``make final``. It decides whether
setup repair belongs in the placement stage and how far the block is from the placed bar of
-35 ps on core_clk at SS. All figures are at SS with 5% derates, from placement estimates up to
the tree and from extraction after routing. The macros' timing rests on their typical-only
Liberty, so every path into or out of them is an estimate.

Floorplan
---------

The cells grow from 24,162 to 26,934 um2 with their scan twins. With 14,045 um2 of macros
and 7,111 taps the core is 317.25 x 210.06 um at 61.8% and the die 321.57 x 214.38 um. This
is larger than the planned 280 x 187 um, because the netlist has 1.5 times the planned flops.
The layout check passed on the floorplan and on the placed design.

Placement without setup repair
------------------------------

Timing-driven placement and electrical repair left the tile's fill select 183 ps short, with
-73.4 ns over 797 endpoints. The path runs from the lane combine through 23 cells into the fill
registers of the tile, and its largest step is a weak OA332 that drives a 68 ps slope::

    rebuffer14742/Y (BUFx5_ASAP7_75t_SL)         65.18  433.25
    u_acc_tile._28988_/Y (OA332x1_ASAP7_75t_L)  152.28  585.53
    u_acc_tile.fill[74]$_DFF_P_/D                 0.03  847.80
    -183.32   slack (VIOLATED)

A setup repair on the placed design (``repair_timing -setup``) rebuilt and sized these cones,
so it is now part of the placement stage.

Results
-------

=======================  ===========  ==========  ==========  =========  =========  =========
Stage                    WNS ps       TNS ps      Hold ps     Overflow   Markers    Area um2
=======================  ===========  ==========  ==========  =========  =========  =========
Placement, no repair     -183.3       -73,428     -9.5        none       none       27,763
Placement                -32.4        -237        -9.5        none       none       28,037
Clock tree               -59.4        -3,184      3.1         none       none       28,894
Global route             -62.4        -1,730      7.2         504        none       29,168
Detailed route           -48.0        -506        4.6         none       0          29,168
=======================  ===========  ==========  ==========  =========  =========  =========

Area is the standard cells without taps and fill. SLVT cells are 10.8% at placement and 10.0%
after routing. The global route overflow counts tracks over the capacity less its 25% reserve,
mostly in the store's pin channels; the router reported free tracks on every one of those edges.
The clock trees after routing and extraction:

=========  ==================  ============  =================
Clock      Latency at SS, ps   Mean, ps      Latency at FF, ps
=========  ==================  ============  =================
core_clk   276.4 .. 309.1      287.0         166.1 .. 187.9
cfg_clk    304.8 .. 307.9      306.4         188.0 .. 190.5
=========  ==================  ============  =================

The register skew over both clocks is 32.7 ps at SS and 24.4 ps at FF. The macro clock pins are
not in these figures.

The worst path after routing is an input path of the line buffer, the same one that synthesis
reports at -30 ps with ideal clocks. After the 320 ps input budget, 16 cells lie between
``s_axis_pix_tvalid`` and the registered ``tready``, so layout cannot close it. The next paths,
in the lanes' weight multiply, miss by 17 ps or less::

    Startpoint: s_axis_pix_tvalid (input port clocked by core_clk)
    Endpoint: u_line_buffer.s_axis_pix_tready$_SDFF_PP0_
    -48.01   slack (VIOLATED)

Checks
------

The floorplan and scan check passed on both DEFs: 16 chains, 15 of 2,457 or 2,458 core_clk
flops and one of 1,150 cfg_clk flops, with all 38,017 scan flops on a chain. It was seen to
fail on a copy of the placed DEF with ``s_axis_qp_tvalid`` moved to the north edge::

    MISS 324 signal pins on their planned sides and layers: s_axis_qp_tvalid on north M5, planned west M6
    1 targets missed in build/layout/bad/4_place_moved_pin.def (placed)

The early sign-off run on the placed DEF (``make signoff-early``) passed lock, placement (taps),
exceptions and constrained, and failed sdc. With the chains stitched, the scan ports are driven
and timed in the functional mode, where no port budget covers them::

    fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.32] ns as written at SS)
    fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 13 more: no [[timing.port]] gives output_ns (the SDC has [0, 0.355] ns as written at SS)

This needs a change in the functional constraints or the limits, not in the layout.

The route gate failed on this run's setup miss until it was listed in ``signoff/pending``.
The antenna check found nothing, since the kit has no antenna rules.

The routed block was also timed in the shift mode (``constraints/dnr_shift.sdc``, scan_en held
at 1) with the flow's extraction: the worst hold is +4.6 ps, on core_clk scan paths into the
normalizer and the lanes, and setup has 6.6 ns to spare.

Not checked here: sign-off timing with its own extraction,
IR drop, and the kit's DRC and LVS on the whole GDS. The hand-off LEF and Liberty views are not
written yet.

Partial blockage in the store channels
--------------------------------------

The global routes of this run crowd at the store's pin edges, although every crowded gcell edge
still had free tracks. We tried keeping the four pin channels at half density with a partial
placement blockage, judged at global route. The store logic was then pushed to the mouths of
the channels, just above the macros:

=========================  ==========  ===================
Store channels             Full        Half density
=========================  ==========  ===================
Placed WNS (ps)            -32.4       -554.7
Placed TNS (ns)            -0.24       -69.2
Global route               routed      stopped, congestion
=========================  ==========  ===================

The channels stay open to the placer, and the blockage is not in the flow.
