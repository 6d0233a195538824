Own checks of dnr3 across both levels
=====================================

The derivative is signed off one level at a time, and the top level sees each lane only through
its LEF and timing models. Several targets of the specification hold over both levels together,
so ``make checks-dnr3`` reads the routed lane and the routed top as one design where a check
needs it. ``make signoff-dnr3`` runs it after the sign-off of both levels. It fails if any check
fails or cannot run, and a check that runs past 3,600 s counts as failed. Each check prints one
line.

We ran it on the layout of commit 4d2cd8f, the first routed top level with its clock tree stage.
Both levels were built in an empty build folder with ``make final LEVEL=dnr3 PNR_THREADS=4``,
which made the lane first (14 minutes for both). The run below is of commit fcfa319, whose
layout scripts are those of 4d2cd8f, with the lane's drop taken from a sign-off run of its own
(see Static drop). It took 2 min 55 s::

    checks-dnr3 flat-timing: FAILED, flat timing: FAIL over 4 modes and corners
    checks-dnr3 flat-clock: FAILED, flat clock: FAIL over 6 modes and corners
    checks-dnr3 flat-scan: passed, scan: PASS, 16 chains shifted
    checks-dnr3 flat-ir: FAILED, ir: FAIL, 2 problems
    checks-dnr3 flat-slvt: passed, slvt: PASS, 13.1% SLVT of 186666 cells (limit 25%)
    checks-dnr3 flat-acc-tile: passed, acc_tile: PASS, 17039 cells under u_acc_tile, all kit flops and logic
    checks-dnr3 flat-reset-xcheck: passed, reset_xcheck both: pass
    checks-dnr3 flat-layout-check: passed, layout check: PASS at dnr_lane dnr3, floorplan and placed
    checks-dnr3: 3 of 8 checks failed

The three failures are misses of the layout, not of the checks. The top level is not closed yet.
A second run on the top's next tree stage (commit 80b4be7) is at the end of this record.

The checks
----------

==================  ==================================================================  =========
Check               What it reads                                                       Result
==================  ==================================================================  =========
flat-timing         both final netlists, the top linked with each lane as an instance   FAILED
                    of the lane's netlist, the views' SPEF of each level (each lane's
                    under its instance), the top's func and shift SDC, at SS and FF
flat-clock          the same design at SS, TT and FF in both modes, every register      FAILED
                    and macro clock pin of both levels
flat-scan           both final netlists, the top's chain table and the lane's, with     passed
                    the scan bench ``tests/scan/dnr_scan_tb.sv``
flat-ir             sign-off's voltage tables of each level, else the flow's estimate   FAILED
flat-slvt           both final netlists, the lane counted once for each instance        passed
flat-acc-tile       the top's final netlist under ``u_acc_tile``                        passed
flat-reset-xcheck   the RTL at three lanes in the four-state simulator                  passed
flat-layout-check   each level's floorplan and placed DEF, with the level's own check   passed
==================  ==================================================================  =========

The timer reads each lane's parasitics under a plain instance name (``dnr_lane_0``), because it
finds no instance whose name holds escaped brackets (``tools/README.rst`` gives the message). The
reports give the original names back.

The SPEF of each level is the one written beside its views, which is extracted as sign-off
extracts, not the flow's stage SPEF. The port budgets count from the mean clock arrival at the
registers of both levels, since the flat design has them all, while sign-off of the top counts
only its own. At SS the lanes' sinks arrive about 13 ps after the mean of the top's own sinks,
which moves the mean over both levels about 5 ps later, so the flat port paths are timed against
a slightly later reference than sign-off's.

Before the scan check's chains are simulated, the check holds the tables to the netlists. Every
scan flop of each level must stand on exactly one chain, each chain's length and polarity must
add up from its flops and segments, each lane's five segments must be used once with the length
and polarity of the lane's own table, and the core_clk chains must be within one flop of each
other. Here the 15 core_clk chains have 2,501 flops each and the cfg_clk chain 1,153.

Flat timing
-----------

=====  ======  =========  ========  ===========  =======  ========
Mode   Corner  Endpoints  Setup ps  Setup TNS    Hold ps  Hold TNS
=====  ======  =========  ========  ===========  =======  ========
func   SS      80,740     -214.6    -51,255.3    +24.4    0
func   FF      80,740     -3.0      -3.0         +6.9     0
shift  SS      80,740     +6,396.2  0            +24.4    0
shift  FF      80,740     +6,607.8  0            +6.9     0
=====  ======  =========  ========  ===========  =======  ========

Every one of the 38,686 register clock pins has a clock, and 15,135 of them are in the lanes. The
worst setup path at both corners is the top's own input path from ``s_axis_pix_tuser`` into the
pixel ready register. The top's final stage report gives -222.0 ps for it with the lanes timed by
their models::

    worst setup   -214.6 ps func SS: s_axis_pix_tuser -> u_line_buffer.s_axis_pix_tready$_SDFF_PP0_/D
    worst hold      6.9 ps func FF: u_lane_combine.fill_r0[1]$_DFFE_PP_/QN -> u_lane_combine.queue_r0[4][0]$_DFFE_PP_/SI

Every path across the lane boundary meets. The tightest leave the lanes towards the tile, and
the tightest window paths into them hold by 36.5 ps at FF::

    crossing setup out_of     15.6 ps g_lane[2].u_lane func SS: g_lane[2].u_lane/u_weight.out_wx[25]$_DFF_P_/QN -> u_acc_tile.contrib[53]$_DFF_P_/D
    crossing setup into       38.9 ps g_lane[1].u_lane func SS: u_acc_tile.g_row[0].sums[5]$_DFF_P_/QN -> g_lane[1].u_lane/u_fwd_row.partial_sum_q[3][2]$_DFF_P_/SI
    crossing hold into        36.5 ps g_lane[2].u_lane func FF: u_window_fetch.lane_in_row[170]$_DFF_P_/QN -> g_lane[2].u_lane/window_row[10]$_DFF_P_/D

Clock tree
----------

The table gives insertion and skew over every sink of both levels, as late arrivals with the
mode's derates. Both modes give the same figures, so the shift rows are left out. The rows
``core_clk/block`` are the lanes' own sinks.

============== ===== ====== ======= ======== ======== ======== ========
clock          mode  corner   sinks   min_ps   max_ps  mean_ps  skew_ps
============== ===== ====== ======= ======== ======== ======== ========
core_clk       func  SS       37543    376.6    427.7    396.8     51.1
core_clk/macro func  SS          28    381.5    411.0    393.0     29.4
core_clk/block func  SS       15135    397.6    411.6    404.9     14.0
cfg_clk        func  SS        1153    399.3    419.9    403.3     20.6
both           func  SS       38696    376.6    427.7    397.0     51.1
core_clk       func  TT       37543    278.4    323.0    299.9     44.6
cfg_clk        func  TT        1153    292.6    319.8    296.5     27.3
both           func  TT       38696    278.4    323.0    299.8     44.6
core_clk       func  FF       37543    223.9    265.2    245.6     41.3
cfg_clk        func  FF        1153    232.8    263.3    236.7     30.5
both           func  FF       38696    223.9    265.2    245.4     41.3
============== ===== ====== ======= ======== ======== ======== ========

Skew holds at every corner, and insertion holds at TT and FF. At SS the latest sinks miss the
380 ps limit in both modes, on a carried-row store queue register and a cfg_clk reset stage::

    FAIL core_clk insertion 427.7 ps at u_carry_store.queue_entry[2040]$_DFFE_PP_/CLK over 380 ps
    FAIL cfg_clk insertion 419.9 ps at u_regs.reset_stage1$_DFF_P_/CLK over 380 ps

Most of the tree lies above the limit at SS. The mean is 397.0 ps, every lane sink arrives at
397.6 ps or later, and the flow's own report of the top gives the same spread over both levels
(378.0 to 431.7 ps). The constraints set no
clock-path slew limit, so the slew part printed only that. With a copy of the functional SDC that
adds a 40 ps limit, it walked 48,452 pins of both trees and found the worst at a buffer of the
lanes' branch, at SS and at FF alike, which points at a long wire from the root buffer::

    clock-path slew: worst 161.3 ps at clkbuf_lane_branch45370/A over 48452 pins, limit 40 ps

Static drop
-----------

==========  ====  ==========  =======================================  ======  ======
Level       Net   Worst drop  Source                                   Share   Result
==========  ====  ==========  =======================================  ======  ======
dnr3        VDD   6.08%       flow estimate on the final database       2.0%    FAILED
dnr3        VSS   4.24%       flow estimate on the final database       2.0%    FAILED
dnr_lane    VDD   0.42%       sign-off, ``--only ir``                   1.0%    passed
dnr_lane    VSS   0.33%       sign-off, ``--only ir``                   1.0%    passed
==========  ====  ==========  =======================================  ======  ======

In the first run no sign-off report of the lane existed, and the check failed on that. We then
ran ``signoff run -j 4 signoff/dnr_lane.toml --only ir --out build/signoff-ir/dnr_lane`` on the
same lane (10 minutes) and passed ``FLAT_IR_SIGNOFF=build/signoff-ir`` to make. The top has no
sign-off run, so its figure is the flow's estimate from ``make ir-estimate-dnr3``, fed at the
feed points of ``signoff/dnr3.toml``. Its power is the timer's default activity at SS for the
cells, 19.8 mW for each lane and the macros' estimates, 371 mW in all. That power is likely too
high, as the trial floorplan's record says of the same estimate, so the top's figure is an
estimate. At the lanes' pins the top's drop is 0.89% on VDD and 0.80% on VSS.

Other checks
------------

The SLVT share over both levels is 13.1% (16,745 SLVT cells in the top and 2,556 in each lane, of
186,666). The tile holds 6,611 flops and 10,428 logic cells. The reset check passed its three
cases (the cfg reset alone, both together, and the core reset after the cfg reset). The floorplan
and scan check passed on the floorplan and placed DEF of both levels.

The first run, with the scan shift in Verilator, took 10 min 19 s, eight of them in the build of
the simulation. The scan shift now runs in the four-state simulator, in about 3 s, with the same
result on the layout and on the broken copy below.

Seen to fail
------------

Each check was run on a broken copy of one input in ``build/bad`` and failed there. The timing
and clock checks fail on this layout already, so their copies were also run on the lane alone
(``CHECK_TOP=dnr_lane`` with the lane's SDC), where the real inputs pass.

==================  ======================================================  ==========================================
Check               Bad input                                               Seen
==================  ======================================================  ==========================================
flat-timing         the lane alone, its func SDC at 600 ps                  setup +34.2 ps with the real SDC, -66.5 ps
                                                                            (TNS -21,078.9 ps) with the copy
flat-timing         the top's SPEF missing                                  ``FAIL missing input``
flat-clock          its first leaf buffer made HB4xp67_ASAP7_75t_L, the     skew 10.5 ps on the real lane alone, 302.5
                    lane alone and under the top                            ps alone, 179.3 ps at FF under the top
                                                                            (41.3 ps with the real lane)
flat-clock          a 40 ps clock-path slew limit in a copy of the SDC      50 clock pins over the limit at FF
flat-scan           the lane's ``scan_out[1]`` and ``scan_out[2]`` swapped  chains 1, 2, 6, 7, 10 and 11 failed, about
                                                                            half their bits wrong
flat-scan           the lane's chain 3 given as 1,008 flops in its table    the lane table and three top chains refused
                                                                            before simulation
flat-ir             the lane's VDD table with one pin at 620 mV, a table    1.59% against 1.0%, the line named, and
                    with an unreadable line, and tables older than the      the older tables refused
                    layout
flat-slvt           every INV, BUF, NAND, NOR, XOR and XNOR of the lane     25.7% against 25%
                    made SLVT
flat-acc-tile       one tile flop made DHLx1_ASAP7_75t_L                    the latch named
flat-reset-xcheck   a copy of ``dnr_regs`` whose cfg reset leaves           ``irq`` unknown in all three cases
                    ``irq``, its status and its enable alone
flat-layout-check   line buffer macro 0 turned from FN to N in the top's    ``MISS macro and lane orientations and
                    floorplan DEF                                           places``
==================  ======================================================  ==========================================

Second layout, commit 80b4be7
-----------------------------

The top's next tree stage roots both trees in a clock island under the clock pins, and its shared
scan order stage rebuilt the lane from its tree stage on. We rebuilt both levels with ``make final
LEVEL=dnr3 PNR_THREADS=4`` (40 minutes, most of it in the top's detailed routing) and ran the
checks again with the same command. It took 2 min 21 s::

    checks-dnr3 flat-timing: FAILED, flat timing: FAIL over 4 modes and corners
    checks-dnr3 flat-clock: passed, flat clock: PASS over 6 modes and corners
    checks-dnr3 flat-ir: FAILED, ir: FAIL, 3 problems
    checks-dnr3: 2 of 8 checks failed

The other five passed as before (SLVT 14.3% of 186,095 cells).

==================================  ===================  ===================
Figure                              4d2cd8f              80b4be7
==================================  ===================  ===================
Flat setup, func SS                 -214.6 ps            -181.6 ps
Flat setup TNS, func SS             -51,255.3 ps         -34,547.6 ps
Flat setup, func FF                 -3.0 ps              +13.4 ps
Flat hold, FF                       +6.9 ps              +4.2 ps
Worst crossing setup, func SS       +15.6 ps (out)       -98.3 ps (into)
Insertion over both levels, SS      376.6 to 427.7 ps    326.9 to 366.6 ps
Skew over both levels, SS           51.1 ps              39.7 ps
Lanes' sinks, SS                    397.6 to 411.6 ps    352.5 to 366.6 ps
Top drop estimate, VDD              6.08%                6.11%
SLVT over both levels               13.1%                14.3%
==================================  ===================  ===================

The clock check now passes at every corner and in both modes, with the latest sink in lane 2.
The top's input path from ``s_axis_pix_tuser`` is still the worst setup path at SS. The new miss
is a scan path into lane 1, from a normalizer flop to the first flop of the lane's segment. At
the top level it ends at the lane's ``scan_in`` pin, whose model carries a setup arc, and the
top's sign-off has not been run on this layout to compare::

    crossing setup into      -98.3 ps g_lane[1].u_lane func SS: u_normalizer.g_divider[0].u_divider.valid[2]$_SDFF_PP0_/QN -> g_lane[1].u_lane/window_row[22]$_DFF_P_/SI

The drop check refused the lane's sign-off tables of the first layout, since they are older than
the rebuilt lane::

    ir: dnr_lane: FAIL, the sign-off in build/signoff-ir/dnr_lane/ir is older than build/dnr_lane/layout/8_final.def

A new ``--only ir`` run on the rebuilt lane (9 minutes) gave the same 0.42% on VDD and 0.33% on
VSS, and with it ``make flat-ir FLAT_IR_SIGNOFF=build/signoff-ir`` failed on the top's estimate
alone (6.11% on VDD and 4.50% on VSS against 2.0%, 0.89% at the lanes' pins).

Not run
-------

``make signoff-dnr3`` was not run as a whole, and the top level has no sign-off run yet, so its
drop rests on the flow's estimate. A run of ``signoff run signoff/dnr3.toml --only ir`` on the
first layout was stopped after 17 minutes, in its power step, when the second layout was started.
The broken copies were run on the first layout only. The floorplan check's broken copy was run with the level's
check script directly (``CHECK_DEF`` set to the copy), since the make target reads the build's
own DEFs. The slew part of the clock check has only run with a limit added to a copy of the SDC.
