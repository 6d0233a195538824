Closing the 1.5 GHz grade
=========================

The faster grade runs core_clk at 666.6 ps and cfg_clk at 1,333.2 ps, 42.6 ps and 85.2 ps less
than release 1.0, with the same port budgets in picoseconds. We timed release 1.0's routed layout
at the new periods, grouped the near paths by cause, and then built the layout for 666.6 ps.
Synthesis and every layout stage now read the faster constraints, and the same routed block is
signed off at both grades.

Release 1.0 at 666.6 ps
-----------------------

Release 1.0's routed layout (the clean rebuild of commit c605e67) was timed at SS with
``constraints/dnr_func_1500.sdc`` and the flow's own extraction, which reads about 3 ps worse than
sign-off's on this block. No path between the two clocks comes within 20 ps, since cfg_clk is
derived as twice core_clk. Within core_clk, 680 endpoints lie under 20 ps. Grouped by start and
end unit:

====================================== ========= ===========================================
Class (start > end)                    Worst ps  Main path
====================================== ========= ===========================================
``s_axis_pix_tvalid`` > line buffer    -11.0     into ``row_beats_left`` and ``rows_left``
``core_rst_n`` > line buffer           -5.7      reset into the same counters
normalizer > line buffer               -3.6      ``park_rd_row`` into a macro's read address
carried-row store, within              -2.0      ``last_index`` into a macro address
QP buffer, within                      -1.4      ``serve_block`` into ``column_max``
lane 0, within                         -1.2      inverse row adder ``total_q``
lane 1, within                         +4.3      inverse row adder, weight multiplier
lane combine > accumulation tile       +4.5      ``current_r0`` into the tile's ``fill`` words
store > normalizer                     +4.6
tile, within                           +9.6      the read-add-write loop (``slot_select``)
window fetch, within                   +15.1     ``core_done_toggle``
====================================== ========= ===========================================

The worst path is an input port path, and 77 ps of it were hold buffers::

    s_axis_pix_tvalid (in)                                  641.38 +  16.30
    input129/Y (BUFx6f_ASAP7_75t_SL)                               +  24.22
    ...
    hold48578/Y (BUFx2_ASAP7_75t_L)                               +  21.87
    hold47184/Y (BUFx2_ASAP7_75t_L)                                +  30.09
    ...
    hold28377/Y (BUFx2_ASAP7_75t_L)                                +  25.31
    u_line_buffer.row_beats_left[5]$_SDFFE_PP0P_/D          914.63   slack -10.96

The hold repair of release 1.0 had spent the setup slack that 709.2 ps left on this path. Every
class here lies in logic that repair can size and buffer, so we first built the layout for
666.6 ps with no RTL change and judged the result before touching the RTL or placement. An
AXI4-Stream register slice at the pixel input was kept in reserve for the port class.

Runs
----

Each run went from synthesis to the final netlist with 8 threads and was then timed by
``signoff run --only slack`` at both grades. Slack is in ps, sign-off timing, functional mode.

==================================== ========== ========== ========== ======== ========= ===========
Run                                  Setup SS   Setup TT   Setup FF   Hold FF  Skew SS   Cell area
                                     666.6 ps   666.6 ps   666.6 ps            (flow)    um2
==================================== ========== ========== ========== ======== ========= ===========
Release 1.0 at 666.6 (flow timing)   -11.0      none       none       +9.2     44.6      24,840
1. Flow at 666.6 ps                  +1.9 tree  none       none       none     103.4     24,887
2. Macro clock balance fixed         +17.0      +97.5      +137.5     +8.1     37.9      25,247
3. Scan chains ordered by leaf       +21.5      +107.9     +144.4     +7.5     40.1      24,164
4. Hold repaired with 10 ps          +22.1      +103.2     +143.7     +12.0    38.8      24,231
==================================== ========== ========== ========== ======== ========= ===========

Run 1 was stopped at global route, so its figures are the flow's own at the tree stage. Run 4
gives +64.7 ps of setup at SS at 709.2 ps, against +35.0 ps for release 1.0, and hold of
+28.8 / +20.1 / +12.0 ps at SS / TT / FF in both grades.

1. The first run synthesized at 666.6 ps (114,830 cells against 113,029, the estimate missing
   the clock by 110 ps where it missed 709.2 ps by 46) and placed with -54.4 ps. The tree stage
   then read every sink within 103.4 ps at SS, where release 1.0 read 43.1. The macro clock
   balance had not settled: a delay buffer at a macro pin added about 45 ps, so early and late pins
   swapped each step, and the inputs of delayed pins were moved up the tree in turn until 36 delay
   buffers and 8 stranded macro buffers hung on one trunk net (``clkbuf_3_0_0_core_clk``, fanout
   44 against 3). Every register under it came late, up to ``u_window_fetch.active_table`` at
   386 ps. The run was stopped at global route.
2. The delay buffer now goes in front of the macro's own clock buffer (about 15 ps a step), a
   delayed pin is never moved up again, and a macro hangs only under the tree's own leaf buffers
   (carried-row macro 7 had hung under a root-level net and came 170 ps early). The tree stage then
   read 31.3 ps, and the routed layout closed at 666.6 ps. It was rebuilt once from the floorplan
   in another folder and gave the same netlist and DEF.
3. The scan chains, ordered by leaf clock net after the tree (``layout_hold_buffers.rst``), took
   the hold buffers from about 20,500 to 8,000 and the cell area down by 1,083 um2, and left setup
   as it was. Global route showed one overflowed gcell edge south of store pair 2 (31 tracks of
   30), which detailed routing cleared. Sign-off read +7.5 ps of hold at FF on a scan hop between
   two gated branches of ``u_regs`` (``aw_word[9]`` into ``w_data[8]``), where the flow read
   +8.0, so the run was not kept.
4. Hold is repaired with 10 ps of margin. The overflow was gone, and sign-off read +12.0 ps at
   FF. This is the layout of the grade.

After the change the worst endpoint of each class at SS, in the flow's timing at 666.6 ps:

====================================== ========== ========
Class (start > end)                    Release    Run 4
====================================== ========== ========
``s_axis_pix_tvalid`` > line buffer    -11.0      +23.8
``core_rst_n`` > line buffer           -5.7       +24.0
normalizer > line buffer               -3.6       +29.0
carried-row store, within              -2.0       +24.9
QP buffer, within                      -1.4       +22.7
lane 0, within                         -1.2       +19.5
lane 1, within                         +4.3       +21.7
lane combine > accumulation tile       +4.5       +20.9
store > normalizer                     +4.6       +22.8
tile, within                           +9.6       +31.0
window fetch, within                   +15.1      +43.8
====================================== ========== ========

One endpoint is left under 20 ps (lane 0's inverse row adder, +19.5 ps). No RTL change and no
register slice were needed, so the window latency, the read-add-write loop and the interface
are as released. The SLVT share rose from 16.1% to 18.0% of cells in the flow's count, 7 points
inside the limit.

Not done
--------

The register slice at the pixel input and placement changes for the tile and the line buffer
were not tried, since sizing closed every class. The flow's classes come from its own
extraction and a search of the 3,000 worst endpoints, not from sign-off's reports. The trial
runs' figures are from ``signoff run --only slack`` on each layout; the whole sign-off of the
grade is in ``release_1_1.rst``.
