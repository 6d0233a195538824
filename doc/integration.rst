=================================
Rumonge-DNR integration notes
=================================

``dnr`` is one flat ASAP7 macro with a rectangular outline 1.5 times as wide as it is tall. It
sits between the decoder's frame store DMA and the scaler, and its streams run flop to flop with
both. The ports and registers are specified in *Rumonge-DNR interface*.


Views
=====

``make final`` builds every view from the routed database, in ``build/layout``.

=========================== ============================================ ===============================
View                        Content                                      File
=========================== ============================================ ===============================
GDS                         Layout with the SRAM macros merged in        ``dnr.gds``
LEF                         Abstract with pins and obstructions          ``views/dnr.lef``
Netlist                     Post-route Verilog, scan stitched, clock     ``8_final.v``
                            trees built
Liberty, SS                 Timing model at SS, 0.63 V, 100 C            ``views/dnr_slow.lib``
Liberty, FF                 Timing model at FF                           ``views/dnr_fast.lib``
SPEF                        Extracted parasitics of the routed block     ``8_final.spef``
SDC                         Functional and scan shift constraints        ``constraints/dnr_func.sdc``,
                                                                         ``constraints/dnr_shift.sdc``
=========================== ============================================ ===============================

The SRAM macros are the kit's ``fakeregfile_128x64`` and ``fakeram_256x128``. Their Liberty is
typical only, so every timing figure on a macro path is an estimate and carries a 10% derate.


Pins
====

============ ======================================================= =======
Edge         Ports                                                   Layer
============ ======================================================= =======
West         ``s_axis_pix_*``, ``s_axis_qp_*``                       M6
East         ``m_axis_pix_*``, placed above the store                M4
North        ``core_clk`` and ``cfg_clk`` at the middle of the edge, M5
             then ``s_axil_*``, ``irq``, ``core_rst_n``,
             ``cfg_rst_n``
South        ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``      M5
============ ======================================================= =======

Every input is budgeted for a ``BUFx2_ASAP7_75t_L`` driver and every output for a 5 fF load.
Budgets count from the mean clock arrival at the block's registers, and every minimum delay is 0.

===================================================== ===== ================= ==================
Ports                                                 Clock Input delay (max) Output delay (max)
===================================================== ===== ================= ==================
``s_axis_pix_*``, ``s_axis_qp_*``, ``m_axis_pix_*``   core  320 ps            355 ps
``s_axil_*``, ``irq``                                 cfg   710 ps            710 ps
``core_rst_n``                                        core  320 ps
``cfg_rst_n``                                         cfg   710 ps
Every port, shift mode                                both  3 ns (30%)        3 ns (30%)
===================================================== ===== ================= ==================


Clocks
======

core_clk runs at 1.41 GHz (709.2 ps) and cfg_clk at half that, divided from the same source
outside the block with rising edges aligned. The block treats them as one synchronous pair with
single-cycle paths between them, so the chip must deliver both edges aligned at the pins. Both
trees inside the block are built to one insertion target, at most 380 ps, with at most 60 ps of
skew within and between the two clocks. The chip's DMA and scaler trees should be balanced to the
measured insertion delays below.

================================ ===================== ===================== =================
Clock, corner                    Insertion (min, max)  Skew                  Run
================================ ===================== ===================== =================
core_clk, SS                     302.9, 371.1 ps       68.1 ps               second whole run
core_clk, TT                     224.9, 279.9 ps       55.0 ps               second whole run
core_clk, FF                     179.5, 229.2 ps       49.7 ps               second whole run
cfg_clk, SS                      318.2, 324.2 ps       6.0 ps                second whole run
cfg_clk, TT                      237.3, 242.0 ps       4.6 ps                second whole run
cfg_clk, FF                      191.5, 196.3 ps       4.8 ps                second whole run
between the clocks, SS, TT, FF                         68.1, 55.0, 49.7 ps   second whole run
================================ ===================== ===================== =================

These figures are the project's own clock check (every register and macro clock pin, func mode;
shift mode reads the same) on the layout of the second whole sign-off run, which is recorded in
the runs. The mean arrival at SS is 321.9 ps on core_clk and 320.6 ps on cfg_clk. core_clk skew
at SS is over the 60 ps target, set by one clock gate branch of the carried-row store that
arrives up to 49 ps after the mean.


Resets
======

core_rst_n and cfg_rst_n are active low and synchronous to their own clocks, with their own
budgets above. Each is pipelined through two flops inside the block and must be held for at least
4 cycles of its own clock. At power-up both must be asserted, with cfg_rst_n asserted no later than
core_rst_n, so a chip reset that asserts both together for 4 cfg_clk cycles is enough.

After that either reset can be asserted alone. A cfg reset alone clears the registers, and the
stripe in progress finishes with the settings it captured. A core reset alone ends the stripe in
progress, and the registers keep their values through it. It is defined only once the cfg side has
been reset since power-up, because the idle pixel input reads ENABLE. The behaviour of each reset
at the ports is given in *Rumonge-DNR interface*, section Resets.


Power
=====

VDD and VSS enter on the M8/M9 mesh, with pins on M9 over the whole block. The block's own
budget is a static IR drop of 3% of the supply on each rail at SS (18.9 mV at 0.63 V), measured
from its M9 pins. The chip grid's drop up to those pins adds to it, so the chip budget must keep
that share in hand. The block's analysis uses estimates of 3.0 mW per ``fakeram_256x128`` and
1.5 mW per ``fakeregfile_128x64`` (39 mW for the 18 macros). The standard-cell power and the
block's total are not yet measured.


Scan
====

The block has full scan in 16 chains, ``scan_in[i]`` to ``scan_out[i]``. A chain holds flops of
one clock only and needs no lockup latches. Shift mode runs both clocks at 10 ns (100 MHz) with
``scan_en`` high, and the per-lane and per-row clock gates are opened by ``scan_en``. In
functional use ``scan_en`` must be held low and ``scan_in`` may be left at any value. The chains are shared between the clocks in proportion to their flops and cut by location from
west to east. The scan flops of the kit have only an inverting output, so a chain of odd length
delivers the inverse of what was shifted in. The layout flow writes ``scan_chains.txt`` beside the
netlist, with each chain's clock, length, inversion and flops from scan_in to scan_out.

========================== ================
Chain                      Length
========================== ================
Chains of cfg_clk          1 chain of 1,153
Chains of core_clk         15 chains of 2,096 or 2,097
========================== ================
