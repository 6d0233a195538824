=============================
Rumonge-DNR integration notes
=============================

``dnr`` is one flat ASAP7 macro, 299.70 by 199.80 um, that sits between the decoder's frame
store DMA and the scaler. Its pixel and QP streams run flop to flop with both, its registers sit
on an AXI4-Lite port of the SoC's configuration bus, and it raises one interrupt. The ports and
registers are specified in *Rumonge-DNR interface*. Every figure below comes from the closing
sign-off run on commit 90b57d9, on the layout that ``make final`` builds from that commit, unless it
names another run.


Outline, pins and layers
========================

The die is 299.70 by 199.80 um (59,880 um2) with its origin at the lower left corner, and the
core lies 2.16 um inside every edge. The block uses M1 to M7 for signals and M8 and M9 for its
power mesh. No signal is routed above M7, but the abstract obstructs M8 and M9 over the whole
block, as well as most of M1 to M6 and about a third of M7, so the top level must route no
signal across the block and connects only to the supply straps.

============ ========================================================= =======
Edge         Ports                                                     Layer
============ ========================================================= =======
West         ``s_axis_pix_*``, ``s_axis_qp_*``                         M6
East         ``m_axis_pix_*``, above the carried-row store             M4
North        ``core_clk``, ``cfg_clk``, ``s_axil_*``, ``irq``,         M5
             ``core_rst_n``, ``cfg_rst_n``
South        ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``        M5
============ ========================================================= =======

The two clock pins are on the north edge near its middle, ``core_clk`` at x = 153.132 um and
``cfg_clk`` at x = 144.876 um. Every pin keeps 4.32 um from the corners and from the macro
band. The ten line-buffer macros stand in two columns along the west edge, the eight
carried-row macros in four facing pairs along the south edge, and each macro has a 1.08 um halo
in which no standard cell is placed. The band of line-buffer macros carries a placement
blockage up to its east halo, so no logic lies between the macros there.


Views
=====

``make views`` builds every hand-off view from the routed database of ``make final`` into
``build/layout/views``. ``make final`` and ``make all`` include it. Timing views are written one
corner a session, so that no corner borrows another's delays.

================ ========================================= =================================================
View             Files                                     How it is made
================ ========================================= =================================================
GDS              ``dnr.gds``                               Copy of ``build/layout/dnr.gds``, the GDS that
                                                           DRC and LVS judge, streamed from the final DEF
LEF abstract     ``dnr.lef``                               Abstract of the routed block with its pins,
                                                           their layers and the obstructions. VDD and VSS
                                                           hold the M8 and M9 straps of the mesh
Netlist          ``dnr.v``, ``dnr_pwr.v``                  Post-route Verilog with scan stitched and the
                                                           clock trees built, the second with supply pins
Liberty          ``dnr_slow.lib``, ``dnr_fast.lib``        Timing model at SS and at FF
SPEF             ``dnr_SS.spef``, ``dnr_TT.spef``,         Parasitics as sign-off extracts them, one
                 ``dnr_FF.spef``                           extraction written under the name of each corner
SDC              ``dnr_func_SS.sdc`` and the same for TT,  Stand-alone constraints of each mode and corner
                 FF and for ``shift``
Liberty check    ``liberty_check.rst``                     Table of the models' port figures beside the
                                                           budgets
================ ========================================= =================================================

The kit has no layout for ``fakeregfile_128x64`` and ``fakeram_256x128``, so their cells in
``dnr.gds`` are empty. The integrator must merge the SRAM layouts before the chip's own DRC and
LVS.

The abstract's supply pins are given only on M9 by the router, so the flow adds every M8 strap of
the special wiring to the pin of its net, 32 straps for VDD and 33 for VSS. The top level connects to the M9 straps, which run the full height of the block at a 6 um
pitch. The obstructions are the block's own shapes merged on each layer. They cover M8 and M9
and most of M1 to M6 over the whole block, and about a third of M7, so the top level should route
no signal across it.

The netlists are written from the same database as the DEF and GDS, with fill, decap and tap
cells included. The scan chains are stitched, and ``scan_chains.txt`` beside the layout lists them.

The SPEF is extracted from the final DEF with the platform's extraction rules, after the cut
resistances of V1 to V8 are set on the technology layers to the sign-off figures. This is done by
the open extractor because the router's own extraction reads about 17% more capacitance a net
(median) on the layout of commit 7ca7cf8. There the SPEF was identical to the one that sign-off
extracts, apart from its date. Sign-off times SS, TT and FF on that one extraction, so the three
files are the same.


Liberty models
--------------

Each model is written from the flow constraints with every ``set_driving_cell`` line removed,
because the model would otherwise count the port drivers into every arc. The flow constraints
leave ``scan_en`` free, so the model holds the scan arcs as well as the functional ones. Clocks
are propagated and the derates of the sign-off modes are applied, so a top level must not derate
the model again. Every arc counts from the block's clock pin, which means the internal insertion
delay is inside the model. For example, an input's setup time is negative and its hold time is
close to the insertion delay.


Stand-alone SDC
---------------

The constraints in ``constraints/`` place the port budgets at the mean clock arrival at the
registers through the sign-off command's helper, which turns each budget into a delay with a
``-reference_pin`` on the register nearest that mean. The hand-off files resolve that reference to
numbers, so any timer can read them. An input delay adds the reference register's clock arrival
(late for ``-max``, early for ``-min``), and an output delay subtracts it (early for ``-max``,
late for ``-min``). These are the arrivals that the timer itself takes for the reference pin, so
every input is timed exactly as by the original constraints.

For example, on core_clk at SS the reference register's clock arrives at 275.3 ps early and
323.7 ps late, and the mean over the registers is 299.5 ps. The 320 ps input budget becomes
``set_input_delay 643.729 -max`` and the 0 ps minimum becomes ``275.313 -min``. The 355 ps output
budget becomes ``set_output_delay 79.687 -max`` and its minimum ``-323.729 -min``.

============ ====== =========== ========== ============
Clock        Corner Early (ps)  Late (ps)  Mean (ps)
============ ====== =========== ========== ============
core_clk     SS     275.3       323.7      299.5
core_clk     TT     206.4       241.3      223.9
core_clk     FF     167.8       195.2      181.5
cfg_clk      SS     274.9       324.6      299.8
cfg_clk      TT     207.7       243.1      225.4
cfg_clk      FF     169.3       197.1      183.2
============ ====== =========== ========== ============

The mean counts registers only, as sign-off does, and leaves out the macros' clock pins and the
clock gates. It therefore reads lower than the mean of the clock check in section Clocks.

Note that an output timed against the reference register gets a credit for the part of the clock
tree that the register driving the port shares with it. A number cannot carry that credit, so
the stand-alone outputs are pessimistic by it, at most 32.2 ps on the closing layout.

``scripts/check_sdc.tcl`` compares the two on the routed layout at SS. It reads the port slacks
of the original constraints, which ``flow/9_sdc.tcl`` writes beside each SDC, times the
stand-alone file, and fails unless every port's setup and hold slack agrees within 0.003 ps once
the output credit is taken off. On the closing layout both modes agree on all 322 ports, with the
largest difference 0.002 ps, which is the rounding of figures written to a thousandth of a ps.
With the core_clk maximum input delay raised by 20 ps the check failed, as it must, on 112 ports
(on the layout of commit 7ca7cf8).


Reading the Liberty check
-------------------------

``scripts/check_views.tcl`` opens each model as the top level will. It reads the technology LEF,
``dnr.lef``, the model and the kit's buffer library into the open timer, builds a top level with
one instance of ``dnr`` whose ports carry the block's names, and applies the stand-alone
functional SDC of the corner without its derates, since the model holds them. It then times every
port. ``scripts/liberty_table.py`` collects both corners into ``liberty_check.rst``, with a few
named ports of each interface and the port of each group with the least setup slack at SS and the
least hold slack at FF.

The columns are as follows.

- Check is setup or hold at an input, and the late or early clock-to-output delay at an output.
- Budget is the outside delay in ps from constraints/dnr_flow.sdc, maximum for setup and minimum
  for hold.
- Model is the model's own figure in ps: the setup or hold time at an input, or the
  clock-to-output delay at an output, both counted from the block's clock pin.
- Slack is what the top level gets from the model with the budget applied.
- Routed is the slack of the same port and check on the routed layout under the original
  constraints, as sign-off times it.

A negative slack would be a budget that the model does not meet, and the script lists such rows
and every row where the model and the routed layout differ by more than 5 ps below the table.

The table below is written by ``scripts/liberty_table.py`` as ``build/layout/views/liberty_check.rst``
on the closing layout.

=========  ====================  ============  ======  ========  ========  =========  ========  ========  =========
Interface  Port                  Check         Budget  SS model  SS slack  SS routed  FF model  FF slack  FF routed
=========  ====================  ============  ======  ========  ========  =========  ========  ========  =========
Pixel in   s_axis_pix_tdata[0]   setup         320     -130.7    141.9     145.0      -83.1     242.7     247.9
Pixel in   s_axis_pix_tdata[0]   hold          0       213.8     75.4      67.5       132.8     37.6      31.1
Pixel in   s_axis_pix_tdata[79]  setup         320     -78.8     117.4     116.9      -65.1     235.0     234.8
Pixel in   s_axis_pix_tdata[79]  hold          0       174.2     96.8      95.7       116.3     43.3      42.6
Pixel in   s_axis_pix_tvalid     setup         320     1.2       35.7      35.3       -5.6      174.7     174.8
Pixel in   s_axis_pix_tvalid     hold          0       211.6     61.2      60.1       128.4     32.6      32.0
Pixel in   s_axis_pix_tdata[69]  setup         320     -102.0    140.1     139.6      -77.1     246.7     246.4
Pixel in   s_axis_pix_tdata[69]  hold          0       191.2     78.6      77.4       129.5     30.5      29.7
Pixel in   s_axis_pix_tready     output late   355     463.8     144.7     153.9      265.2     235.8     240.8
Pixel in   s_axis_pix_tready     output early  0       428.8     95.1      105.9      251.7     46.5      52.2
QP in      s_axis_qp_tdata[0]    setup         320     -108.9    148.2     147.5      -76.2     246.7     246.4
QP in      s_axis_qp_tdata[0]    hold          0       196.8     71.7      70.8       125.3     34.1      33.5
QP in      s_axis_qp_tvalid      setup         320     -35.9     69.8      61.6       -27.2     195.7     189.6
QP in      s_axis_qp_tvalid      hold          0       206.7     67.1      65.9       128.9     32.0      31.1
QP in      s_axis_qp_tdata[2]    setup         320     -95.6     135.5     135.0      -67.7     238.6     238.5
QP in      s_axis_qp_tdata[2]    hold          0       207.5     60.4      59.4       130.5     28.5      27.9
QP in      s_axis_qp_tready      output late   355     472.8     135.7     144.6      269.3     231.7     236.7
QP in      s_axis_qp_tready      output early  0       439.6     105.9     116.2      257.0     51.8      57.1
Pixel out  m_axis_pix_tdata[0]   output late   355     493.9     114.7     110.7      292.6     208.4     205.9
Pixel out  m_axis_pix_tdata[0]   output early  0       456.9     123.2     121.2      279.9     74.7      72.8
Pixel out  m_axis_pix_tvalid     output late   355     525.3     83.2      77.8       307.2     193.8     190.6
Pixel out  m_axis_pix_tvalid     output early  0       487.0     153.2     149.7      290.5     85.3      82.9
Pixel out  m_axis_pix_tdata[44]  output late   355     528.9     79.6      74.0       307.1     193.9     190.8
Pixel out  m_axis_pix_tdata[44]  output early  0       502.2     168.5     164.4      295.2     90.0      87.4
Pixel out  m_axis_pix_tdata[54]  output late   355     463.7     144.8     142.5      272.3     228.6     227.2
Pixel out  m_axis_pix_tdata[54]  output early  0       434.2     100.5     99.8       260.8     55.7      54.7
Pixel out  m_axis_pix_tready     setup         320     -31.5     77.4      76.8       -17.2     191.3     190.9
Pixel out  m_axis_pix_tready     hold          0       204.4     57.1      56.7       118.8     36.9      36.7
AXI4-Lite  s_axil_awaddr[2]      setup         710     -96.2     462.3     462.0      -76.5     568.8     568.6
AXI4-Lite  s_axil_awaddr[2]      hold          0       186.9     73.0      72.5       127.1     29.3      29.1
AXI4-Lite  s_axil_wdata[0]       setup         710     -90.8     457.1     456.7      -74.1     566.5     566.2
AXI4-Lite  s_axil_wdata[0]       hold          0       183.0     76.8      76.4       125.3     31.0      30.9
AXI4-Lite  s_axil_arvalid        setup         710     -54.7     420.9     420.5      -49.8     542.2     542.0
AXI4-Lite  s_axil_arvalid        hold          0       196.5     63.1      62.7       128.7     27.6      27.5
AXI4-Lite  s_axil_rdata[0]       output late   710     417.8     544.5     550.3      246.3     610.4     613.6
AXI4-Lite  s_axil_rdata[0]       output early  0       389.2     54.6      61.9       234.6     27.5      31.1
AXI4-Lite  s_axil_rvalid         output late   710     415.8     546.5     552.6      245.7     611.0     614.4
AXI4-Lite  s_axil_rvalid         output early  0       389.7     55.0      62.2       234.2     27.1      30.6
AXI4-Lite  s_axil_awready        output late   710     419.8     542.5     548.5      248.1     608.6     611.9
AXI4-Lite  s_axil_awready        output early  0       394.1     59.5      66.2       236.2     29.1      32.5
AXI4-Lite  s_axil_bvalid         output late   710     424.1     538.2     543.9      249.9     606.8     610.0
AXI4-Lite  s_axil_bvalid         output early  0       397.6     63.0      69.6       237.9     30.8      34.1
AXI4-Lite  s_axil_rdata[1]       output late   710     412.8     549.5     555.7      243.6     613.1     616.5
AXI4-Lite  s_axil_rdata[1]       output early  0       385.3     50.7      58.1       231.9     24.7      28.5
Interrupt  irq                   output late   710     416.5     545.8     552.0      245.7     611.0     614.4
Interrupt  irq                   output early  0       392.4     57.7      64.6       235.3     28.2      31.7
=========  ====================  ============  ======  ========  ========  =========  ========  ========  =========

Every port fits its budget against the model at both corners. The least slack is 35.7 ps of
setup on ``s_axis_pix_tvalid`` at SS and 24.7 ps of hold on ``s_axil_rdata[1]`` at FF. Over the
rows above, the model and the routed layout differ by at most 10.8 ps at SS and 6.5 ps at FF.
The model is up to 8.2 ps optimistic on single inputs (``s_axis_qp_tvalid`` setup and
``s_axis_pix_tdata[0]`` hold at SS) and up to 5.6 ps optimistic on the pixel outputs, while it
is pessimistic on both ``tready`` outputs and on the AXI4-Lite and interrupt outputs. The routed
figures include the credit for the clock path that an output's register shares with the
reference register, which the model cannot have, and that explains part of the gap on the
outputs but has not been shown to explain all of it. Until it is settled, the top level should
keep 10 ps in hand at the block's core_clk ports, or time those paths flat with the netlist and
the SPEF.

Clocks
======

core_clk runs at 1.41 GHz (709.2 ps) and cfg_clk at half that, divided from the same source
outside the block with rising edges aligned. The block treats them as one synchronous pair with
single-cycle paths between them, so the chip must deliver both edges aligned at the pins. Both
trees are built to one insertion delay, at most 380 ps, with at most 60 ps of skew within and
between the two clocks. The chip's DMA and scaler trees should be balanced to the mean insertion
delays below.

The table is the project's own clock check at each corner in both modes. It counts every
register and every macro clock pin, at the late arrival with the derates of the mode. Rows
``reg`` and ``macro`` give the registers and the macro clock pins apart, and row ``both`` takes
the two clocks together, which is where the skew limit applies.

============== ===== ====== ======= ======== ======== ======== ========
clock          mode  corner   sinks   min_ps   max_ps  mean_ps  skew_ps
============== ===== ====== ======= ======== ======== ======== ========
core_clk       func  SS       31480    304.7    349.3    321.4     44.6
core_clk/reg   func  SS       31452    306.5    349.3    321.4     42.8
core_clk/macro func  SS          28    304.7    327.6    319.6     22.9
cfg_clk        func  SS        1153    320.0    326.0    322.7      6.0
cfg_clk/reg    func  SS        1153    320.0    326.0    322.7      6.0
both           func  SS       32633    304.7    349.3    321.4     44.6
core_clk       func  TT       31480    222.8    261.6    239.0     38.8
core_clk/reg   func  TT       31452    225.3    261.6    239.0     36.4
core_clk/macro func  TT          28    222.8    244.6    236.5     21.8
cfg_clk        func  TT        1153    238.7    243.7    241.3      4.9
cfg_clk/reg    func  TT        1153    238.7    243.7    241.3      4.9
both           func  TT       32633    222.8    261.6    239.1     38.8
core_clk       func  FF       31480    177.3    212.9    192.9     35.5
core_clk/reg   func  FF       31452    179.8    212.9    192.9     33.1
core_clk/macro func  FF          28    177.3    199.9    190.0     22.6
cfg_clk        func  FF        1153    192.7    197.9    195.3      5.2
cfg_clk/reg    func  FF        1153    192.7    197.9    195.3      5.2
both           func  FF       32633    177.3    212.9    193.0     35.5
core_clk       shift SS       31480    304.7    349.3    321.4     44.6
core_clk/reg   shift SS       31452    306.5    349.3    321.4     42.8
core_clk/macro shift SS          28    304.7    327.6    319.6     22.9
cfg_clk        shift SS        1153    320.0    326.0    322.7      6.0
cfg_clk/reg    shift SS        1153    320.0    326.0    322.7      6.0
both           shift SS       32633    304.7    349.3    321.4     44.6
core_clk       shift TT       31480    222.8    261.6    239.0     38.8
core_clk/reg   shift TT       31452    225.3    261.6    239.0     36.4
core_clk/macro shift TT          28    222.8    244.6    236.5     21.8
cfg_clk        shift TT        1153    238.7    243.7    241.3      4.9
cfg_clk/reg    shift TT        1153    238.7    243.7    241.3      4.9
both           shift TT       32633    222.8    261.6    239.1     38.8
core_clk       shift FF       31480    177.3    212.9    192.9     35.5
core_clk/reg   shift FF       31452    179.8    212.9    192.9     33.1
core_clk/macro shift FF          28    177.3    199.9    190.0     22.6
cfg_clk        shift FF        1153    192.7    197.9    195.3      5.2
cfg_clk/reg    shift FF        1153    192.7    197.9    195.3      5.2
both           shift FF       32633    177.3    212.9    193.0     35.5
============== ===== ====== ======= ======== ======== ======== ========

The shift mode reads the same as the functional one, since both trees are the same and the
clock gates add no delay when open. The latest sink at SS is a line-buffer read register beside
macro 0 (349.3 ps), and the earliest is the clock pin of carried-row macro 2 (304.7 ps).

Port budgets count from the mean clock arrival at the registers of each corner as the sign-off
command measures it, which leaves out macro clock pins and clock gates and takes each register
midway between its early and late arrival. At SS that mean is 299.5 ps on core_clk and 299.8 ps
on cfg_clk, and the stand-alone SDC files write it out as numbers.


Port budgets
============

Every input is budgeted for a ``BUFx2_ASAP7_75t_L`` driver and every output for a 5 fF load,
the flop-to-flop links of the SoC's plan. Budgets are the outside share of the cycle, counted
from the mean clock arrival at the block's registers, and every minimum delay is 0.

===================================================== ===== ================= ==================
Ports                                                 Clock Input delay (max) Output delay (max)
===================================================== ===== ================= ==================
``s_axis_pix_*``, ``s_axis_qp_*``, ``m_axis_pix_*``   core  320 ps            355 ps
``s_axil_*``, ``irq``                                 cfg   710 ps            710 ps
``core_rst_n``                                        core  320 ps
``cfg_rst_n``                                         cfg   710 ps
``scan_in*``, ``scan_out*`` in functional mode        core  320 ps            355 ps
``scan_en``                                           core  0 ps
Every port, shift mode                                both  3 ns (30%)        3 ns (30%)
===================================================== ===== ================= ==================

``scan_en`` has no outside budget in functional mode, since it is held low there, and changes
only between shift cycles in test.


Resets
======

core_rst_n and cfg_rst_n are active low and synchronous to their own clocks, with the budgets
above. Each is pipelined through two flops inside the block and must be held for at least 4
cycles of its own clock. At power-up both must be asserted, with cfg_rst_n asserted no later
than core_rst_n, so a chip reset that asserts both together for 4 cfg_clk cycles is enough.

After that either reset can be asserted alone. A cfg reset alone clears the registers, and the
stripe in progress finishes with the settings it captured. A core reset alone ends the stripe in
progress, drops ``m_axis_pix_tvalid`` and both ``tready`` outputs from the second core_clk edge
that samples it low, and leaves the registers as they were. It is defined only once the cfg side
has been reset since power-up, because the idle pixel input reads ENABLE. The behaviour at every
port is given in *Rumonge-DNR interface*, section Resets.


Power
=====

VDD and VSS enter on the M8 and M9 mesh. The supply pins are the M9 straps, 2 um wide at 6 um a
rail across the whole block, with the M8 straps below them. On the stripe workload run at SS the
block draws 228.4 mW, of which 148.3 mW is in the 18 macros, and the static IR drop is 1.63%
(10.3 mV) on VDD and 1.21% (7.6 mV) on VSS.

The IR figures assume the SoC's bump plan as the block sees it: a bump every 50 um in both
directions on each rail, the two rails on alternate rows, and a 16 um pad that feeds every M9
strap of its rail beneath it. The top-level owner must confirm that plan, since the SoC's own
drop up to the pins adds to the block's. The block's budget is 3% of the supply on each rail at
SS (18.9 mV at 0.63 V).


Scan
====

The block has full scan in 16 chains, ``scan_in[i]`` to ``scan_out[i]``. A chain holds flops of
one clock only and needs no lockup latches. Shift mode runs both clocks at 10 ns (100 MHz) with
``scan_en`` high, which also opens every clock gate. In functional use ``scan_en`` must be held
low, and ``scan_in`` may be left at any value.

The chains are shared between the clocks in proportion to their flops and cut by location from
west to east. The kit's scan flops have only an inverting output, so a chain with an odd number
of inversions delivers the inverse of what was shifted in. The layout writes ``scan_chains.txt``
beside the netlist with each chain's clock, length, inversion and flops from scan_in to scan_out.

=============================== ========= ========================= ===========
Chains                          Clock     Length (flops)            Inverting
=============================== ========= ========================= ===========
10                              cfg_clk   1,153                     yes
0, 5, 15                        core_clk  2,096                     no
1 to 4, 6 to 9, 11 to 14        core_clk  2,097                     yes
=============================== ========= ========================= ===========


Estimates
=========

The SRAM macros are the kit's ``fakeregfile_128x64`` and ``fakeram_256x128``. Their Liberty is
typical only and serves all three corners, so every timing figure on a path into or out of a
macro is an estimate, timed with twice the standard derate (10%). Their power in the IR analysis
is the locked estimate of 3.0 mW per ``fakeram_256x128`` and 1.5 mW per ``fakeregfile_128x64``,
added on top of their Liberty power. The kit has no layout for them, so their cells in the GDS are
empty and their pins and obstructions come from their LEF. The IR figures rest on the assumed
bump plan above.
