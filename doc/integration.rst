=============================
Rumonge-DNR integration notes
=============================

``dnr`` is one flat ASAP7 macro, 299.70 by 199.80 um, that sits between the decoder's frame
store DMA and the scaler. Its pixel and QP streams run flop to flop with both, its registers sit
on an AXI4-Lite port of the SoC's configuration bus, and it raises one interrupt. The ports and
registers are specified in *Rumonge-DNR interface*. Release 1.2 is release 1.1's layout with
functional ECO 1, described in the next section with its own figures. Every figure after that
section comes from the sign-off runs of release 1.1, commit 655e24f (``make signoff`` and
``make signoff-1500``), on the one layout that ``make final`` builds from that commit for both
speed grades, unless it names another run. Release 1.0 had a layout of its own, and its figures
appear only where they are compared.


Building a release
==================

Each release is rebuilt from its own release commit, which ``make`` takes out of git into a
folder under ``build/`` and builds there with that commit's Makefile, so later work on the
sources leaves it unchanged.

============================= ======= ============================================================
Target                        Release What it builds and judges
============================= ======= ============================================================
``make release-1.2``          1.2     Layout, ECO 1, GDS and hand-off views in
                                      ``build/release-1.2/build/eco1/layout``
``make signoff``              1.2     The above, then ``signoff run`` on ``dnr_eco1`` and
                                      ``dnr_eco1_1500`` with the own checks of both grades
``make release-1.1``          1.1     Its layout and views in ``build/release-1.1/build/layout``
``make signoff-release-1.1``  1.1     The above, then ``signoff run`` on ``dnr`` and ``dnr_1500``
                                      with the own checks of both grades
============================= ======= ============================================================

The folders named in the rest of these notes (``build/eco1/layout/views`` and so on) lie inside
the release's folder.


Release 1.2
===========

Release 1.2 adds two read-only registers for the picture-quality firmware, AC_SURVIVORS at
0x024 and FLAT_WINDOWS at 0x028, and from this release STALL_CYCLES and MAX_LATENCY hold the
figure of the last completed stripe instead of running from the next stripe's first beat
(*Rumonge-DNR interface*, section Stripe statistics). Software that reads the four after DONE
gets the stripe that raised it, also when the next stripe has already started. The output pixels
are the same as release 1.1's.

The change is an ECO on release 1.1's routed layout (``make eco1``, run record *Functional ECO 1:
stripe statistics on release 1.1's layout*). The outline, pins, pin order, macros and every
released cell's place are release 1.1's, so the LEF abstract's pins and the floorplan above hold
unchanged. The netlist gains 1,694 cells and loses 755, and 2,574 nets were routed again. The
hand-off views of release 1.2 are built by ``make eco1-final`` into ``build/eco1/layout/views``
under the names of the section Views, with the same checks, and the scan chain table is
``build/eco1/layout/scan_chains.txt``.

Release 1.2 is commit 765e2b4. The figures of both grades on its layout come from its whole
sign-off record runs (the 1.41 GHz grade on commit 67b8b25, the 1.5 GHz grade on commit c160c26,
on builds equal to each other), which its release runs repeated, and from the own checks, with
release 1.1's beside them:

================================= ========== ====================== ====================== ======================
Figure                            Limit      1.41 GHz               1.5 GHz                Release 1.1, 1.5 GHz
================================= ========== ====================== ====================== ======================
core_clk period                              709.2 ps               666.6 ps               666.6 ps
Setup at SS / TT / FF             >= 0       +64.1 / +145.3 /       +21.5 / +102.7 /       +22.1 / +103.2 /
                                             +187.0 ps              +144.4 ps              +143.7 ps
Hold at SS / TT / FF              >= 0       +28.8 / +20.1 /        +28.8 / +20.1 /        +28.8 / +20.1 /
                                             +12.0 ps               +12.0 ps               +12.0 ps
Power at SS, stripe workload                 228.5 mW               240.6 mW               240.4 mW
Static IR drop, VDD / VSS at SS   <= 3%      1.88% / 1.54%          2.00% / 1.63%          2.00% / 1.63%
Latest clock sink at SS           <= 380 ps  337.5 ps               337.5 ps               336.3 ps
Clock skew at SS / TT / FF        <= 60 ps   39.2 / 36.2 / 36.1 ps  39.2 / 36.2 / 36.1 ps  38.8 / 36.3 / 36.1 ps
Hold buffers                                 8,404                  8,404                  8,008
Sign-off verdict                             PASS, 29 passed        PASS, 29 passed        PASS
================================= ========== ====================== ====================== ======================

The new flops are on core_clk and hang on the released tree. For release 1.2 the own clock check
gives these rows at SS, the same at both grades and in both modes; the section Clocks gives
release 1.1's. Row ``core_clk/new`` is the ECO's 162 flops.

============== ===== ====== ======= ======== ======== ======== ========
clock          mode  corner   sinks   min_ps   max_ps  mean_ps  skew_ps
============== ===== ====== ======= ======== ======== ======== ========
core_clk       func  SS       31642    298.3    337.5    310.8     39.2
core_clk/reg   func  SS       31614    298.3    337.5    310.8     39.2
core_clk/macro func  SS          28    310.7    328.9    318.1     18.2
core_clk/new   func  SS         162    313.9    337.5    323.9     23.6
cfg_clk        func  SS        1153    303.7    311.3    307.6      7.6
cfg_clk/reg    func  SS        1153    303.7    311.3    307.6      7.6
both           func  SS       32795    298.3    337.5    310.7     39.2
============== ===== ====== ======= ======== ======== ======== ========

The 162 new flops are scan flops on core_clk, spread over the 15 core_clk chains:

=============================== ========= ========================= ===========
Chains (release 1.2)            Clock     Length (flops)            Inverting
=============================== ========= ========================= ===========
10                              cfg_clk   1,153                     yes
0 to 7, 15                      core_clk  2,108                     no
8, 9, 11 to 14                  core_clk  2,107                     yes
=============================== ========= ========================= ===========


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
corner a session, so that no corner borrows another's delays. The views that depend on the clock
period are written for both grades from the one layout, the 1.41 GHz grade's under the names
below and the 1.5 GHz grade's with ``_1500`` in the name.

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
Liberty          ``dnr_slow.lib``, ``dnr_fast.lib``,       Timing model at SS and at FF, for each grade
                 ``dnr_1500_slow.lib``,
                 ``dnr_1500_fast.lib``
SPEF             ``dnr_SS.spef``, ``dnr_TT.spef``,         Parasitics as sign-off extracts them, one
                 ``dnr_FF.spef``                           extraction written under the name of each corner
SDC              ``dnr_func_SS.sdc``,                      Stand-alone constraints of each mode and corner,
                 ``dnr_func_1500_SS.sdc``,                 the functional mode for each grade
                 ``dnr_shift_SS.sdc`` and the same for TT
                 and FF
Liberty check    ``liberty_check.rst``,                    Table of the models' port figures beside the
                 ``liberty_check_1500.rst``                budgets, for each grade
SDC check        ``sdc_check_func.txt``,                   Stand-alone SDC against the original
                 ``sdc_check_func_1500.txt``,              constraints at SS, for each grade's
                 ``sdc_check_shift.txt``                   functional mode and for shift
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

Each grade's models are written from its functional constraints, ``constraints/dnr_func.sdc``
(709.2 ps) for 1.41 GHz and ``constraints/dnr_func_1500.sdc`` (666.6 ps) for the 1.5 GHz grade,
one model a session, and ``make views`` writes both grades' models at once. ``scan_en`` is held at
0 as sign-off holds it, so the model has no arcs on that port. Port drivers are skipped while the
constraints are read, because the model would otherwise count them into every arc. Every arc
therefore counts from the block's clock pin, with the internal insertion delay and the block's
derates inside it. For example, an input's setup time is negative and its hold time is close to the
insertion delay. A top level must not derate the model's arcs again, but derates its own drivers as
usual.

The router's model lacks the derates on clock-to-output arcs and clock tree delays, and it misses
paths through an arc between two outputs of a cell. The flow therefore times the flat block in the
same session and moves every optimistic table onto the flat figure. Hold times also take the gap
between the budget driver (BUFx2) loaded by the input pin's whole capacitance, as the top level
loads it, and the same driver on the routed port wire. On this layout that gap is up to 6.2 ps at
SS and 5.9 ps at FF, the same at both grades. It holds for BUFx2 only, so a top level that drives
the inputs with another cell should time their hold flat or keep that much in hand. The models of
both grades read no port check more than 0.1 ps better than the routed layout, at SS or at FF.
Outputs read worse by the routed credit for the clock path shared with the reference register, up
to 25.4 ps at SS.


Stand-alone SDC
---------------

The constraints in ``constraints/`` place the port budgets at the mean clock arrival at the
registers through the sign-off command's helper, which turns each budget into a delay with a
``-reference_pin`` on the register nearest that mean. The hand-off files resolve that reference to
numbers, so any timer can read them. An input delay adds the reference register's clock arrival
(late for ``-max``, early for ``-min``), and an output delay subtracts it (early for ``-max``,
late for ``-min``). These are the arrivals that the timer itself takes for the reference pin, so
every input is timed exactly as by the original constraints.

For example, on core_clk at SS the reference register's clock arrives at 265.2 ps early and
309.2 ps late, and the mean over the registers is 287.2 ps. The 320 ps input budget becomes
``set_input_delay 629.206 -max`` and the 0 ps minimum becomes ``265.220 -min``. The 355 ps output
budget becomes ``set_output_delay 89.780 -max`` and its minimum ``-309.206 -min``.

The table gives the reference registers' arrivals and the means as the stand-alone files of this
layout write them. They are the same at both grades, because the tree does not depend on the
period, and the two grades' files differ only in the clock periods.

============ ====== =========== ========== ============
Clock        Corner Early (ps)  Late (ps)  Mean (ps)
============ ====== =========== ========== ============
core_clk     SS     265.2       309.2      287.2
core_clk     TT     196.4       234.5      215.4
core_clk     FF     161.1       189.0      175.1
cfg_clk      SS     260.2       307.3      283.8
cfg_clk      TT     197.6       231.3      214.4
cfg_clk      FF     161.4       187.9      174.6
============ ====== =========== ========== ============

The mean counts registers only, as sign-off does, leaves out the macros' clock pins and the clock
gates, and takes each register midway between its early and late arrival. It therefore reads
lower than the mean of the clock check in section Clocks, which takes the late arrival.

Note that an output timed against the reference register gets a credit for the part of the clock
tree that the register driving the port shares with it. A number cannot carry that credit, so
the stand-alone outputs are pessimistic by it, at most 25.4 ps on this layout.

``scripts/check_sdc.tcl`` compares the two on the routed layout at SS. It reads the port slacks
of the original constraints, which ``flow/9_sdc.tcl`` writes beside each SDC, times the
stand-alone file, and fails unless every port's setup and hold slack agrees within 0.003 ps once
the output credit is taken off. On this layout the functional mode of each grade and the shift
mode agree on all 322 ports, with the largest difference 0.001 ps, which is the rounding of
figures written to a thousandth of a ps.
With the core_clk maximum input delay raised by 20 ps the check failed, as it must, on 112 ports
(on the layout of commit 7ca7cf8).


Reading the Liberty check
-------------------------

``scripts/check_views.tcl`` opens each model as the top level will. It reads the technology LEF,
``dnr.lef``, the model and the kit's buffer library into the open timer, builds a top level with
one instance of ``dnr`` whose ports carry the block's names, and applies the stand-alone
functional SDC of the corner without its derates, since the model holds them. It then times every
port. ``scripts/liberty_table.py`` collects both corners of a grade into ``liberty_check.rst``
(1.41 GHz) or ``liberty_check_1500.rst`` (1.5 GHz), with a few named ports of each interface and
the port of each group with the least setup slack at SS and the least hold slack at FF.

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
below the table. It compares every port check, not only the rows shown, and fails where a model
reads a check more than 2 ps better than the routed layout or has no arc for it.

The table below is written by ``scripts/liberty_table.py`` as ``build/layout/views/liberty_check.rst``
for the 1.41 GHz grade, and ``liberty_check_1500.rst`` beside it holds the 1.5 GHz grade's.

=========  ====================  ============  ======  ========  ========  =========  ========  ========  =========
Interface  Port                  Check         Budget  SS model  SS slack  SS routed  FF model  FF slack  FF routed
=========  ====================  ============  ======  ========  ========  =========  ========  ========  =========
Pixel in   s_axis_pix_tdata[0]   setup         320     -65.2     112.0     114.8      -51.8     224.2     226.5
Pixel in   s_axis_pix_tdata[0]   hold          0       157.9     105.2     105.3      107.1     48.1      48.2
Pixel in   s_axis_pix_tdata[79]  setup         320     -90.7     142.2     142.5      -71.1     246.2     246.4
Pixel in   s_axis_pix_tdata[79]  hold          0       179.2     79.6      79.9       123.2     29.7      30.0
Pixel in   s_axis_pix_tvalid     setup         320     -15.9     67.7      67.9       -17.6     193.0     193.3
Pixel in   s_axis_pix_tvalid     hold          0       196.3     61.9      62.3       120.8     32.0      32.3
Pixel in   s_axis_pix_tdata[23]  setup         320     -108.7    145.5     149.2      -76.3     243.9     247.1
Pixel in   s_axis_pix_tdata[23]  hold          0       200.3     72.0      73.1       131.1     28.9      29.9
Pixel in   s_axis_pix_tready     output late   355     472.7     125.7     141.4      270.1     224.2     230.2
Pixel in   s_axis_pix_tready     output early  0       395.8     76.6      92.6       231.3     32.3      38.5
QP in      s_axis_qp_tdata[0]    setup         320     -74.2     126.4     126.8      -57.1     232.9     233.4
QP in      s_axis_qp_tdata[0]    hold          0       172.0     88.1      88.5       108.0     44.9      45.3
QP in      s_axis_qp_tvalid      setup         320     -31.2     83.0      83.4       -26.3     201.9     202.3
QP in      s_axis_qp_tvalid      hold          0       198.5     61.9      62.4       124.2     28.9      29.4
QP in      s_axis_qp_tready      output late   355     489.8     108.6     124.4      278.7     215.6     221.7
QP in      s_axis_qp_tready      output early  0       412.7     93.4      109.3      240.4     41.4      47.3
Pixel out  m_axis_pix_tdata[0]   output late   355     506.1     92.4      108.0      299.0     195.4     201.4
Pixel out  m_axis_pix_tdata[0]   output early  0       425.0     105.7     121.9      256.8     57.8      63.8
Pixel out  m_axis_pix_tvalid     output late   355     525.2     73.2      89.2       308.5     185.8     191.7
Pixel out  m_axis_pix_tvalid     output early  0       441.5     122.3     138.4      263.8     64.8      70.8
Pixel out  m_axis_pix_tlast      output late   355     526.5     71.9      87.9       310.8     183.6     189.7
Pixel out  m_axis_pix_tlast      output early  0       450.6     131.4     147.3      268.0     69.0      74.9
Pixel out  m_axis_pix_tdata[62]  output late   355     486.9     111.6     127.4      286.6     207.8     213.8
Pixel out  m_axis_pix_tdata[62]  output early  0       409.8     90.6      106.7      247.0     48.0      53.9
Pixel out  m_axis_pix_tready     setup         320     -8.4      68.3      68.3       -5.9      185.7     185.7
Pixel out  m_axis_pix_tready     hold          0       166.6     84.2      84.3       89.6      59.2      59.3
AXI4-Lite  s_axil_awaddr[2]      setup         710     -58.6     441.6     441.6      -57.8     559.1     559.1
AXI4-Lite  s_axil_awaddr[2]      hold          0       154.4     90.5      90.5       107.4     40.8      40.9
AXI4-Lite  s_axil_wdata[0]       setup         710     -47.9     431.1     431.1      -51.2     552.6     552.6
AXI4-Lite  s_axil_wdata[0]       hold          0       139.5     105.1     105.2      102.3     45.8      45.9
AXI4-Lite  s_axil_arvalid        setup         710     -14.8     398.3     398.3      -28.6     530.2     530.2
AXI4-Lite  s_axil_arvalid        hold          0       156.9     87.5      87.5       107.7     40.3      40.4
AXI4-Lite  s_axil_bready         setup         710     10.6      372.5     372.5      -18.6     520.1     520.1
AXI4-Lite  s_axil_bready         hold          0       146.6     97.8      97.8       107.8     40.2      40.3
AXI4-Lite  s_axil_wvalid         setup         710     -50.5     434.1     434.1      -45.3     547.0     547.0
AXI4-Lite  s_axil_wvalid         hold          0       175.0     69.1      69.1       117.8     30.2      30.3
AXI4-Lite  s_axil_rdata[0]       output late   710     429.4     518.2     543.6      253.5     595.3     610.1
AXI4-Lite  s_axil_rdata[0]       output early  0       363.2     46.0      71.4       219.0     21.1      36.0
AXI4-Lite  s_axil_rvalid         output late   710     419.1     528.6     553.7      249.2     599.6     614.6
AXI4-Lite  s_axil_rvalid         output early  0       356.5     39.2      64.6       215.2     17.4      32.2
AXI4-Lite  s_axil_awready        output late   710     427.6     520.1     545.2      253.1     595.7     610.5
AXI4-Lite  s_axil_awready        output early  0       363.2     45.9      71.3       218.9     21.0      36.0
AXI4-Lite  s_axil_wready         output late   710     431.7     515.9     541.1      255.0     593.7     608.5
AXI4-Lite  s_axil_wready         output early  0       367.2     49.9      75.3       220.7     22.8      37.7
AXI4-Lite  s_axil_rdata[30]      output late   710     413.9     533.7     559.1      245.2     603.6     618.6
AXI4-Lite  s_axil_rdata[30]      output early  0       350.5     33.2      58.7       211.0     13.1      27.9
Interrupt  irq                   output late   710     414.4     533.2     558.5      249.5     599.3     614.2
Interrupt  irq                   output early  0       353.7     36.4      61.9       215.1     17.3      32.1
=========  ====================  ============  ======  ========  ========  =========  ========  ========  =========

Every port fits its budget against the model at both corners of both grades. The 1.5 GHz table
has the same model figures and hold slacks, and each setup slack is lower by the shorter period
of the budget's clock, 42.6 ps for core_clk budgets and 85.2 ps for cfg_clk ones. Over every
port check, not only the rows shown (``liberty_check_SS.tsv`` and ``liberty_check_FF.tsv`` beside
the table), the least hold slack is 13.1 ps on ``s_axil_rdata[30]`` at FF at both grades. The least setup slack is on ``scan_out[8]``
at SS, a functional budget on a scan output, with 49.7 ps at 1.41 GHz and 7.1 ps at 1.5 GHz
(17.7 ps on the routed layout).

The model reads best against the routed layout on the setup of ``scan_in[6]`` at SS and of
``scan_in[11]`` at FF, by the 0.1 ps given in section Liberty models, and at the inputs shown it
is at most 3.7 ps worse (``s_axis_pix_tdata[23]`` setup at SS). At the outputs the gap is the
routed credit for the shared clock path, and with it taken off the two agree within 0.5 ps at SS
and 0.2 ps at FF. A top level that needs the credit back can time those paths flat with the
netlist and the SPEF.

Clocks
======

core_clk runs at 1.41 GHz (709.2 ps) or, in the 1.5 GHz grade, at 666.6 ps, and cfg_clk at half
that, divided from the same source outside the block with rising edges aligned. The block treats
them as one synchronous pair with single-cycle paths between them, so the chip must deliver both
edges aligned at the pins. Both trees are built to one insertion delay, at most 380 ps, with at
most 60 ps of skew within and between the two clocks. The chip's DMA and scaler trees should be balanced to the mean insertion
delays below.

The table is the project's own clock check of this layout at each corner in both modes, from
``make signoff``. It counts every register and every macro clock pin, at the late arrival with the
derates of the mode. Rows ``reg`` and ``macro`` give the registers and the macro clock pins apart,
and row ``both`` takes the two clocks together, which is where the skew limit applies. The tree
does not depend on the period, so the table holds for both grades, and the own clock check of
``make signoff-1500`` reads exactly the same table, with the same earliest and latest sinks.

============== ===== ====== ======= ======== ======== ======== ========
clock          mode  corner   sinks   min_ps   max_ps  mean_ps  skew_ps
============== ===== ====== ======= ======== ======== ======== ========
core_clk       func  SS       31480    297.5    336.3    310.4     38.8
core_clk/reg   func  SS       31452    297.5    336.3    310.4     38.8
core_clk/macro func  SS          28    310.6    328.9    317.9     18.2
cfg_clk        func  SS        1153    303.4    311.5    307.2      8.2
cfg_clk/reg    func  SS        1153    303.4    311.5    307.2      8.2
both           func  SS       32633    297.5    336.3    310.3     38.8
core_clk       func  TT       31480    219.2    255.5    231.5     36.3
core_clk/reg   func  TT       31452    219.2    255.5    231.5     36.3
core_clk/macro func  TT          28    229.2    246.6    237.1     17.5
cfg_clk        func  TT        1153    227.6    234.0    231.1      6.4
cfg_clk/reg    func  TT        1153    227.6    234.0    231.1      6.4
both           func  TT       32633    219.2    255.5    231.5     36.3
core_clk       func  FF       31480    174.6    210.7    187.2     36.1
core_clk/reg   func  FF       31452    174.6    210.7    187.2     36.1
core_clk/macro func  FF          28    181.6    200.1    191.7     18.5
cfg_clk        func  FF        1153    184.4    190.4    187.6      6.0
cfg_clk/reg    func  FF        1153    184.4    190.4    187.6      6.0
both           func  FF       32633    174.6    210.7    187.3     36.1
core_clk       shift SS       31480    297.5    336.3    310.4     38.8
core_clk/reg   shift SS       31452    297.5    336.3    310.4     38.8
core_clk/macro shift SS          28    310.6    328.9    317.9     18.2
cfg_clk        shift SS        1153    303.4    311.5    307.2      8.2
cfg_clk/reg    shift SS        1153    303.4    311.5    307.2      8.2
both           shift SS       32633    297.5    336.3    310.3     38.8
core_clk       shift TT       31480    219.2    255.5    231.5     36.3
core_clk/reg   shift TT       31452    219.2    255.5    231.5     36.3
core_clk/macro shift TT          28    229.2    246.6    237.1     17.5
cfg_clk        shift TT        1153    227.6    234.0    231.1      6.4
cfg_clk/reg    shift TT        1153    227.6    234.0    231.1      6.4
both           shift TT       32633    219.2    255.5    231.5     36.3
core_clk       shift FF       31480    174.6    210.7    187.2     36.1
core_clk/reg   shift FF       31452    174.6    210.7    187.2     36.1
core_clk/macro shift FF          28    181.6    200.1    191.7     18.5
cfg_clk        shift FF        1153    184.4    190.4    187.6      6.0
cfg_clk/reg    shift FF        1153    184.4    190.4    187.6      6.0
both           shift FF       32633    174.6    210.7    187.3     36.1
============== ===== ====== ======= ======== ======== ======== ========

The shift mode reads the same as the functional one, since both trees are the same and the
clock gates add no delay when open. The latest sink at SS is a carried-row store register near
the south edge (``u_carry_store.queue_entry[1939]``, 336.3 ps), and the earliest is a QP buffer
register near the north edge (``u_qp_buffer.entry[38][0]``, 297.5 ps). The macro clock pins lie
in between, from 310.6 to 328.9 ps.

Port budgets count from the mean clock arrival at the registers of each corner as the sign-off
command measures it, which leaves out macro clock pins and clock gates and takes each register
midway between its early and late arrival. At SS that mean is 287.2 ps on core_clk and 283.8 ps
on cfg_clk at both grades, and the stand-alone SDC files write it out as numbers.


Speed grades
============

The block is signed off at two speed grades on one layout, which is built for 666.6 ps
(``constraints/dnr_flow.sdc``). The clock periods differ, while
the port budgets are the same figures in picoseconds at both, so the outside keeps its time and
the block's share of each cycle shrinks by 42.6 ps on core_clk and 85.2 ps on cfg_clk.

============= ========== =========== =========================================
Grade         core_clk   cfg_clk     Sign-off configuration
============= ========== =========== =========================================
1.41 GHz      709.2 ps   1,418.4 ps  ``signoff/dnr.toml`` (``dnr``)
1.5 GHz       666.6 ps   1,333.2 ps  ``signoff/dnr_1500.toml`` (``dnr_1500``)
============= ========== =========== =========================================

At either grade cfg_clk must be exactly twice the core_clk period, and a top-level SDC should
derive it from core_clk rather than give it a period of its own. A rounded pair such as 666.7 and
1,333.3 ps drifts by 0.1 ps every cfg_clk cycle. The timer then finds no common period, and about
a thousand paths from the registers into the core get a setup window of 0.1 ps.

The figures of the two grades come from the sign-off runs of commit 655e24f (``make signoff``
and ``make signoff-1500``), the clock figures from their own clock checks. Release 1.0, which
had a layout of its own built for 709.2 ps, is given beside them from its closing sign-off run on
commit 90b57d9 (run record *Closing sign-off run*). Setup and hold are the worst of the
functional mode at each corner.

================================= ========== ========================== ========================== ==========================
Figure                            Limit      1.41 GHz                   1.5 GHz                    Release 1.0
================================= ========== ========================== ========================== ==========================
core_clk period                              709.2 ps                   666.6 ps                   709.2 ps
Setup at SS / TT / FF             >= 0       +64.7 / +145.8 / +186.3 ps +22.1 / +103.2 / +143.7 ps +35.0 / +129.0 / +175.6 ps
Hold at SS / TT / FF              >= 0       +28.8 / +20.1 / +12.0 ps   +28.8 / +20.1 / +12.0 ps   +28.8 / +15.4 / +9.2 ps
Power at SS, stripe workload                 228.3 mW                   240.4 mW                   228.4 mW
Static IR drop, VDD / VSS at SS   <= 3%      1.88% / 1.54%              2.00% / 1.63%              1.63% / 1.21%
Latest clock sink at SS           <= 380 ps  336.3 ps                   336.3 ps                   349.3 ps
Clock skew at SS / TT / FF        <= 60 ps   38.8 / 36.3 / 36.1 ps      38.8 / 36.3 / 36.1 ps      44.6 / 38.8 / 35.5 ps
================================= ========== ========================== ========================== ==========================

Throughput at 1.5 GHz
---------------------

Throughput is counted in output samples a cycle, as the specification defines it (section
Throughput), so it does not depend on the clock. At two lanes LANES/2 is one sample a cycle, and
the 768 x 1080 workload stripe gives 829,440 samples in 824,091 cycles, 100.65% of LANES/2, in
both the whole-design run and ``test=workload`` that the specification records. The 1.5 GHz
grade adds a goal of at least 99.6%, because the locked 99% is only 1.485 G samples/s at
666.6 ps, short of 4K 120 Hz 4:2:0.

=========================================== ===================================== ==============
Quantity                                    Arithmetic                            Value
=========================================== ===================================== ==============
core_clk                                    1 / 666.6 ps                          1.5002 GHz
Rate on the workload                        1.0065 samples a cycle x 1.5002 GHz   1.510 G/s
Samples in a 4K 4:2:0 frame                 3840 x 2160 + 2 x 1920 x 1080         12,441,600
Samples a second at 120 Hz                  12,441,600 x 120                      1.493 G/s
Share of LANES/2 that this needs            1.493 G/s x 666.6 ps                  99.52%
Cycles in one frame time                    8.333 ms / 666.6 ps                   12,501,250
=========================================== ===================================== ==============

The rate alone leaves little to spare, so the frame is counted stripe by stripe. The luma plane
is cut into five stripes 768 wide and 2160 tall, and each chroma plane (1920 x 1080) into stripes
768, 768 and 384 wide, all 1080 tall. A stripe of W x H takes H/2 - 3 passes of
8 x ceil((W/2 - 3) / 2) cycles, plus what lies outside the passes. On the workload that is
3,555 cycles (824,091 against 537 passes of 1,528), and we take the same 3,555 for every stripe.
It is mostly the fill and the flush, which shrink with the width, and the gaps between passes,
which are below one cycle a pass.

=================== ====== =============== ====== ================ ============
Stripe              Count  Cycles a pass   Passes Cycles a stripe  Cycles
=================== ====== =============== ====== ================ ============
Luma 768 x 2160     5      1,528           1,077  1,649,211        8,246,055
Chroma 768 x 1080   4      1,528           537    824,091          3,296,364
Chroma 384 x 1080   2      760             537    411,675          823,350
Frame               11                                             12,365,769
=================== ====== =============== ====== ================ ============

The frame takes 12.37 M of the 12.50 M cycles in 8.333 ms, which leaves 135,481 cycles (1.08%).
Dividing the samples by the workload's 1.0065 a cycle gives nearly the same, 12.36 M. A stripe's
first beat is accepted only once the previous stripe's last sample has left, so the stripes'
cycles simply add up. The count assumes that the next stripe's first beat is waiting at that
point and that the output is always ready. WIDTH and HEIGHT can be written while the previous
stripe runs, since the core captures them at the first beat.

Stripe overlap
--------------

Stripes that overlap, to give the windows at a stripe edge the columns beyond the boundary, cost
more than their extra columns. The core takes at most 768 columns, and five 768-wide stripes
already cover the luma plane, so any overlap needs a sixth luma stripe. With an overlap of o
columns at each boundary (a multiple of 8, as every stripe width is), the luma stripes cover
3840 + 5o columns in six and each chroma plane 1920 + 2o columns in three. The table counts
the cycles as above.

======= ========================== ==================== ============ =====================
Overlap Luma stripes (x 2160)      Chroma, each plane   Cycles       Spare in 12,501,250
======= ========================== ==================== ============ =====================
0       5 x 768                    768, 768, 384        12,365,769   135,481 (1.08%)
8       5 x 648 and 640            768, 768, 400        12,481,236   20,014 (0.16%)
16      4 x 656 and 2 x 648        768, 768, 416        12,601,764   -100,514 (-0.80%)
======= ========================== ==================== ============ =====================

An overlap of 8 columns therefore just fits 4K 120 Hz at 1.5 GHz, and 16 columns does not. The
flat 3,555 cycles a stripe is off by a few thousand cycles a frame at most, since the gaps
between passes grow with the height and the fill and flush shrink with the width. The 20,014
spare cycles of the 8-column case are about 1,800 a stripe, so the input must stay valid and the
output ready nearly all the time. Every count here except that of the 768 x 1080 stripe is
worked out from the pass length and was not measured.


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

The budgets are the same in picoseconds at both speed grades, and only the block's share of the
cycle changes. On core_clk the block keeps 389.2 ps behind an input and 354.2 ps ahead of an
output at 1.41 GHz, and 346.6 and 311.6 ps at 1.5 GHz. On cfg_clk it keeps 708.4 ps at 1.41 GHz
and 623.2 ps at 1.5 GHz.

``scan_en`` has no outside budget in functional mode, since it is held low there, and changes
only between shift cycles in test.


Resets
======

core_rst_n and cfg_rst_n are active low and synchronous to their own clocks, with the budgets
above. Each is pipelined through two flops inside the block and must be held for at least 4
cycles of its own clock. At power-up both must be asserted, with cfg_rst_n asserted no later
than core_rst_n, so a chip reset that asserts both together for 4 cfg_clk cycles is enough.

After that either reset can be asserted alone. A cfg reset alone clears the registers on
cfg_clk, and the stripe in progress finishes with the settings it captured. A core reset alone
ends the stripe in progress, drops ``m_axis_pix_tvalid`` and both ``tready`` outputs from the
first core_clk edge that samples it low, and leaves the registers on cfg_clk as they were. The
statistics registers (STALL_CYCLES and MAX_LATENCY, and from release 1.2 AC_SURVIVORS and
FLAT_WINDOWS) are core flops: a core reset clears them and a cfg reset alone keeps them. It is defined only once the cfg side
has been reset since power-up, because the idle pixel input reads ENABLE. The behaviour at every
port is given in *Rumonge-DNR interface*, section Resets.


Power
=====

VDD and VSS enter on the M8 and M9 mesh. The supply pins are the M9 straps, 2 um wide at 6 um a
rail across the whole block, with the M8 straps below them. On the stripe workload run at SS the
block draws 228.3 mW at 1.41 GHz, of which 148.3 mW is in the 18 macros, and 240.4 mW at
1.5 GHz, of which 155.3 mW is in the macros. The static IR drop at 1.41 GHz is 1.88% (11.8 mV)
on VDD and 1.54% (9.7 mV) on VSS, and at 1.5 GHz 2.00% (12.6 mV) on VDD and 1.63% (10.3 mV) on
VSS. At both grades the worst VDD point is beside a delay buffer of the macro clocks
(``clkbuf_macro_delay19445``) and the worst VSS point beside a repair buffer (``rebuffer8394``).

The IR figures assume the SoC's bump plan as the block sees it: a bump every 50 um in both
directions on each rail, the two rails on alternate rows, and a 16 um pad that feeds every M9
strap of its rail beneath it. The top-level owner must confirm that plan, since the SoC's own
drop up to the pins adds to the block's. The block's budget is 3% of the supply on each rail at
SS (18.9 mV at 0.63 V).

``scripts/power_split.py`` splits the power by kind of cell from the per-instance report of a
sign-off power run, and fails unless its sums agree with the run's own figures. The 1.41 GHz and
1.5 GHz columns below are its output for the sign-off runs of commit 655e24f (``make signoff``
and ``make signoff-1500``) on this layout. The release 1.0 columns are its output for release
1.0's closing sign-off run on commit 90b57d9, on that release's own layout. Every run is the
functional mode at SS with the activity of ``test=workload`` seed 1, which the 1.5 GHz grade
simulates at its own clock (``+period_ns=0.6666``). Clock tree buffers are the ``clkbuf*``
instances, repair buffers ``rebuffer*`` and hold buffers ``hold*``, and logic is every other
standard cell but fill, decap and taps, which draw nothing. Each part includes its leakage.

=========================================== =========== =========== ========= =========== ========== ==========
Part                                        Release 1.0 Release 1.0 Of which  This layout 1.41 GHz   1.5 GHz
                                            instances               leakage   instances
=========================================== =========== =========== ========= =========== ========== ==========
Flops                                       32,605      37.1 mW     0.8 mW    32,605      37.0 mW    39.4 mW
Logic                                       80,929      18.9 mW     1.7 mW    82,851      18.6 mW    19.7 mW
Clock tree buffers                          3,639       17.3 mW     0.2 mW    3,677       17.7 mW    18.9 mW
Repair buffers                              9,461       4.6 mW      0.6 mW    10,804      4.9 mW     5.2 mW
Clock gates                                 1,528       1.2 mW      0.04 mW   1,528       1.2 mW     1.3 mW
Hold buffers                                19,652      1.0 mW      0.2 mW    8,008       0.5 mW     0.5 mW
Standard cells                              147,814     80.1 mW     3.6 mW    139,473     80.0 mW    85.0 mW
``fakeregfile_128x64``, Liberty             10          77.3 mW     1.3 mW    10          77.3 mW    82.3 mW
``fakeram_256x128``, Liberty                8           32.0 mW     1.0 mW    8           32.0 mW    34.0 mW
``fakeregfile_128x64``, 1.5 mW estimate     10          15.0 mW               10          15.0 mW    15.0 mW
``fakeram_256x128``, 3.0 mW estimate        8           24.0 mW               8           24.0 mW    24.0 mW
Macros                                      18          148.3 mW    2.3 mW    18          148.3 mW   155.3 mW
Block                                                   228.4 mW    5.9 mW                228.3 mW   240.4 mW
=========================================== =========== =========== ========= =========== ========== ==========

Dynamic power scales with the clock, by 709.2 / 666.6 = 1.064 for the same activity a cycle, and
leakage does not. On this layout the standard cells draw 85.0 mW at 1.5 GHz against 80.0 mW at
1.41 GHz (6.3% more), and the macros' Liberty power is 116.3 mW against 109.3 mW (6.5% more). The
block draws 240.4 mW against 228.3 mW, only 5.3% more, because the macro estimates and the
leakage stay as they are. The locked estimates of 3.0 mW a ``fakeram_256x128`` and 1.5 mW a
``fakeregfile_128x64`` are per macro at release 1.0's clock and activity, so at the grade they
stand for about 3.19 and 1.60 mW, 41.5 mW for the 18 macros instead of 39.0. Sign-off adds the
locked figures at both clocks, so the grade counts the macros about 2.5 mW low, and the block
would draw about 242.9 mW with the scaled estimates.

The 2.5 mW that the grade leaves out is 6.4% of the current that the estimates add, and in the
resistive grid no current lowers the drop anywhere, so it can raise the drop at any point by at
most 6.4%. With it the worst drop at 1.5 GHz is at most 2.12% (13.4 mV) on VDD and 1.74%
(11.0 mV) on VSS, which leaves at least 0.88 points (5.5 mV) of the 3% on VDD and 1.26 points
(7.9 mV) on VSS.


Scan
====

The block has full scan in 16 chains, ``scan_in[i]`` to ``scan_out[i]``. A chain holds flops of
one clock only and needs no lockup latches. Shift mode runs both clocks at 10 ns (100 MHz) with
``scan_en`` high, which also opens every clock gate. In functional use ``scan_en`` must be held
low, and ``scan_in`` may be left at any value.

The chains are shared between the clocks in proportion to their flops and cut by location from
west to east once the cells are first spread. After the clock tree is built, each chain is
ordered again by leaf clock net. It keeps its flops, its clock and both end flops, visits each
leaf net once and walks the flops of a leaf from nearest to nearest. A shift hop between two leaf
nets pays the clock derates below the point where the leaves part and would need a hold buffer,
so the reorder keeps most hops within one leaf. The kit's scan flops have only an inverting
output, so a chain with an odd number of inversions delivers the inverse of what was shifted in.
The layout writes ``scan_chains.txt`` beside the netlist with each chain's clock, length,
inversion and flops from scan_in to scan_out, in the order after the reorder, and test patterns
must take the order from that file.

=============================== ========= ========================= ===========
Chains                          Clock     Length (flops)            Inverting
=============================== ========= ========================= ===========
10                              cfg_clk   1,153                     yes
0, 5, 15                        core_clk  2,096                     no
1 to 4, 6 to 9, 11 to 14        core_clk  2,097                     yes
=============================== ========= ========================= ===========


Derivative dnr3
===============

``dnr3`` is not released. Its two levels are built from the current sources, the lane first,
with ``make final LEVEL=dnr_lane`` and ``make final LEVEL=dnr3``, and each level's hand-off views
land in ``build/LEVEL/layout/views``. The top is the block that the SoC instantiates, and its
files hold the three lanes as instances of ``dnr_lane``, whose own views complete them. Both
levels write their timing views one corner a session and check them as release 1.2's views are
checked (section Views).

=================== ================================================ ========================================
View                Top level (``dnr3``)                             Lane (``dnr_lane``)
=================== ================================================ ========================================
GDS                 ``dnr3.gds``, the lanes' cells merged in         ``dnr_lane.gds``
LEF abstract        ``dnr3.lef``                                     ``dnr_lane.lef``, supply pins on M8
Netlist             ``dnr3.v``, ``dnr3_pwr.v``                       ``dnr_lane.v``, ``dnr_lane_pwr.v``
Liberty             ``dnr3_slow.lib``, ``dnr3_typical.lib``,         ``dnr_lane_slow.lib``,
                    ``dnr3_fast.lib``, from ``dnr3_func.sdc``        ``dnr_lane_typical.lib``,
                                                                     ``dnr_lane_fast.lib``
SPEF                ``dnr3_SS.spef``, ``dnr3_TT.spef``,              The same three corners
                    ``dnr3_FF.spef``
SDC                 ``dnr3_func_SS.sdc``, ``dnr3_shift_SS.sdc``      ``dnr_lane_func_SS.sdc``,
                    and the same for TT and FF                       ``dnr_lane_shift_SS.sdc``, TT and FF
Scan chains         ``dnr3_scan_chains.txt``, 16 chains              ``dnr_lane_scan_chains.txt``, 5
                                                                     segments
Liberty check       ``liberty_check.rst``                            ``liberty_check.rst``
SDC check           ``sdc_check_func.txt``, ``sdc_check_shift.txt``  The same two
=================== ================================================ ========================================

On the layout of commit d235a26, the top's stand-alone SDCs time all 322 ports as the original
constraints do in both modes, and its models read none of 575 port checks more than 0.4 ps better
than the routed layout at SS, TT or FF. The models count from the clock pins, with the insertion
inside them. The stand-alone files give the insertion that the top's ports are timed against:

============ ====== =========== ========== ============
Clock        Corner Early (ps)  Late (ps)  Mean (ps)
============ ====== =========== ========== ============
core_clk     SS     297.3       350.1      323.7
core_clk     TT     227.8       264.0      245.9
core_clk     FF     186.4       217.8      202.1
cfg_clk      SS     297.9       348.4      323.1
cfg_clk      TT     228.3       266.2      247.2
cfg_clk      FF     189.1       219.9      204.5
============ ====== =========== ========== ============

The early and late figures are those of the reference register, and the mean is over every
register of the clock. The insertion over every sink of both levels is in the derivative's run
records.


Estimates
=========

The SRAM macros are the kit's ``fakeregfile_128x64`` and ``fakeram_256x128``. Their Liberty is
typical only and serves all three corners, so every timing figure on a path into or out of a
macro is an estimate, timed with twice the standard derate (10%). Their power in the IR analysis
is the locked estimate of 3.0 mW per ``fakeram_256x128`` and 1.5 mW per ``fakeregfile_128x64``,
added on top of their Liberty power. The kit has no layout for them, so their cells in the GDS are
empty and their pins and obstructions come from their LEF. The IR figures rest on the assumed
bump plan above.
