First synthesis of the whole block
==================================

This is the first synthesis of the complete RTL (commit e7c610f) at LANES = 3, with the LVT
SS cells and the layout constraints, by ``make synth synth-timing equiv``. It decides whether
three lanes fit the plan and the sign-off machine.

Results by unit
---------------

Logic cells leave out buffers and ties, as the sign-off size check counts them. Areas are in
square micrometres, and the macro area rests on the kit's abstracts.

=========================  ========  ========  =======  =========  ==========
Unit                       Cells     Logic     Flops    Cell area  Macro area
=========================  ========  ========  =======  =========  ==========
Lanes (3 x dnr_lane)       68,148    68,145    14,757   11,009.7   0
Lane clock gates           6         6         0        0.9        0
Tile (dnr_acc_tile)        19,216    18,899    6,632    3,522.0    0
Combine                    3,547     3,518     812      508.9      0
Window fetch               7,570     7,546     2,145    1,170.8    0
QP buffer                  7,681     7,677     1,897    1,079.5    0
Line buffer                4,686     4,677     1,122    675.8      2,751.9
Normalizer                 18,153    18,103    5,082    2,856.7    0
Carried-row store          13,473    13,455    4,418    2,270.6    11,007.5
Registers                  3,489     3,487     1,150    610.4      0
Top level                  6,904     6,780     2        457.1      0
Total                      152,873   152,293   38,017   24,162.3   13,759.4
=========================  ========  ========  =======  =========  ==========

Against the plan, the block has 1.7 times the 91,000 cells and 1.5 times the 26,000 flops.
Each lane has 22,716 cells against 18,000 planned, the tile 19,216 against 14,000 with the
combine, the normalizer 18,153 against 5,000 and the store 13,473 against 5,000. The size
check passes, since 152,293 logic cells are below 1.5 times the locked 170,000. The count is
well above the 110,000 cells that one sign-off run fits on this machine, so it is listed in
``signoff/pending``. LANES = 2 could not be tried, because the carried-row store accepts
LANES = 3 only.

Timing
------

Synthesis estimates that core_clk is missed by 79 ps, on stream port paths, where its
estimate counts the clock tree against the port budgets::

    Note: [FLOW-040] 152873 cells, 38017 of them registers, area 37921.7; the clock of 709 ps is missed by 79 ps, at core_clk, ...
    Note: [FLOW-046] the latest path runs from s_axis_pix_tvalid to u_line_buffer/s_axis_pix_tready$_SDFF_PP0_/D, ...

Between registers its worst path is the tile's update loop, 4 ps short
(``u_acc_tile/slot_select[122]`` to ``u_acc_tile/slot_sums[532]``). OpenSTA on the netlist
with the layout constraints, ideal clocks and no wires gives one failing endpoint:

=====================  ========  ==========================================================
Check                  Slack     Worst path
=====================  ========  ==========================================================
Setup, core_clk        -30.0 ps  s_axis_pix_tvalid to u_line_buffer.s_axis_pix_tready
Setup, cfg_clk         +258 ps   u_window_fetch.core_done_toggle to u_regs.stripe_count[14]
TNS                    -30.0 ps  one endpoint
Hold (ideal clocks)    -17.0 ps  port inputs into the first register, left to layout
=====================  ========  ==========================================================

The input path passes 16 gates from tvalid to the registered tready. It must be cut in the
line buffer, since the port budget leaves 350 ps.

Other runs
----------

The synthesized netlist was proved equal to the RTL in under a minute. An early sign-off run on
a netlist from the same RTL a few commits earlier passed lock, sdc, constrained and exceptions
in both modes (78,892 timed endpoints). ``-effort high`` gave 150,688 cells and a miss of
74 ps, too little to keep it.

A trial floorplan and placement with the layout scripts gave a 321.6 by 214.4 um die at 57.6%
utilization before scan. Its worst placed path was the scan_en tree (-127 ps, TNS -848 ns),
which the layout constraints then stopped timing at the stream budget:

=========================  ==========================  ==========================
Placement, 4 threads       scan_en at 320 ps outside   scan_en at 0 ps outside
=========================  ==========================  ==========================
Cells after repair         168,762                     164,513
SLVT share                 12.5%                       12.2%
Worst setup slack          -126.7 ps (scan_en)         -180.7 ps (tile fill)
TNS                        -847,791 ps                 -76,293 ps
=========================  ==========================  ==========================

The worst placed path is now ``u_acc_tile.fill`` from the carried-row store. Not checked yet:
hold after the clock tree, routing, and the whole sign-off run, which waits for the layout and
for ``design.json``.
