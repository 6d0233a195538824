Closing setup and clock skew on the routed layout
=================================================

The two-lane layout had passed the flow with 0.6 ps of setup at SS, while sign-off found 2.8 ps
short on the tile's fill (``u_lane_combine.row_count[1]`` to ``u_acc_tile.fill[67]``). The project's
clock check had read 88.1 ps of core_clk skew on that layout and was not run again after the macro
clock pins were balanced. This record starts from a fresh layout of the current synthesis
(112,724 cells) by ``make final PNR_THREADS=4``, with the flow as it stood.

Fresh layout, flow unchanged
----------------------------

The flow closed setup without help from the ECO. Routing gained 17 ps over global route, so the
routed repair found nothing to do::

    eco: routed setup 22.2 ps, hold 5.0 ps
    [INFO RCX-0911] Round 2 kept: setup slack 22.187, total 0.000, hold slack 8.041, pins at or over limits 0.

Sign-off timing (``--only timing``, three jobs) agreed on setup and gave less hold at FF than the
flow. The tile's fill is no longer near the limit (+70.0 ps at ``fill[67]``), so the path is not
too deep for the clock on this netlist.

==================  ============  ============  ============
Sign-off            SS            TT            FF
==================  ============  ============  ============
Setup, func (ps)    +28.5         +125.4        +176.0
Hold, func (ps)     +21.9         +12.8         +5.4
==================  ============  ============  ============

The clock check failed at SS and TT in both modes. Both ends of the spread are write clock pins
of the line buffer::

    core_clk func  SS       31480    272.1    366.2    329.6     94.1
    core_clk earliest 272.1 ps at u_line_buffer.g_macro[5].u_row.u_macro/wclk, latest 366.2 ps at u_line_buffer.g_macro[2].u_row.u_macro/wclk
    FAIL core_clk skew 94.1 ps over 60 ps

Flow against sign-off
---------------------

We compared the two on the same database, endpoint by endpoint. Sign-off lists the setup slack
of all 68,172 endpoints at SS, and the router's ``report_failing_paths`` gave the flow's slack of
the 1,213 endpoints within 60 ps of failing, once with the flow's own parasitics and once with
sign-off's SPEF read into the flow's timer, both under the functional sign-off SDC.

======================================  =========  =========  =========  =========
Sign-off minus flow, ps                 least      median     95%        most
======================================  =========  =========  =========  =========
Flow's timer and parasitics             -1.5       +5.3       +10.2      +27.4
Flow's timer, sign-off's parasitics     -0.2       +0.1       +3.8       +11.8
======================================  =========  =========  =========  =========

The timers agree within 0.2 ps on most endpoints. They use the same corners, derates and
propagated clocks, and gave the same clock reconvergence credit (44.6 ps on the inverse row
engine's ``total_q[2][14]``). Where they part, the flow is the more pessimistic:
by up to 4.2 ps on a single AO33x2 arc, and by about 5 ps on input port paths, whose budgets refer to a
register chosen over three corners in the flow and over one at sign-off. The rest of the gap is
extraction. The router extracts with its own engine, and sign-off with OpenRCX from the same rules
file. The kit's via resistances are already in the flow's technology (17.2 ohm on V1 to V3), and
setting them again changed no slack. The router's engine reads about 5 ps more delay than
OpenRCX on a typical near-critical path, but on the earlier layout it read 3.4 ps less on the
fill path, and on this one up to 1.5 ps less. The routed repair also timed a selective extraction,
which prices most nets roughly and had read up to 3 ps better than the full one.

So the flow's final figure is trustworthy to a few ps, but not in one direction. The ECO had
aimed at 5 ps, and the stages before it at zero, which is less than the gap seen once.

The macro clock pins were balanced in the tree stage from a query of the register clock pins,
which returns one clock pin a macro. The line buffer's ``rclk`` pins were balanced and its
``wclk`` pins never were. The flow's own skew figure, from the same query, read 46.0 ps and could
not show them.

Changes
-------

* The tree stage times every macro clock pin on its own, midway between early and late as the
  register mean is, and balances the write clocks too. It logs the register and macro windows.
* Setup repair after the tree and on the global routes aims at 10 ps, and the routed ECO at
  12 ps, with an exact extraction in its rounds.
* The thread count of the layout stages is ``PNR_THREADS``, 8 unless make's command line sets it.
  The stages had set 8 whatever the router was started with.

Layout with the changes
-----------------------

The stages from the clock tree on were run again with four threads on the same placement. The
tree stage now moves the write clocks as well::

    clock: macro balance step 0, 28 macro clock pins moved
    clock: macro balance step 7, 10 macro clock pins moved
    clock: core_clk at slow, registers 312.9 .. 367.8 ps, macro clock pins 312.9 .. 339.3 ps

The clock check passed at every corner and mode. The earliest sink is now a store macro and the
latest a register of the store's queue, so the spread is that of the registers.

======================  ==========  ==========  ==========
core_clk skew (ps)      SS          TT          FF
======================  ==========  ==========  ==========
Fresh layout            94.1        69.1        59.3
With the changes        55.3        48.2        44.9
======================  ==========  ==========  ==========

::

    core_clk func  SS       31480    307.8    363.2    328.7     55.3
    core_clk earliest 307.8 ps at u_carry_store.g_macro[7].u_sram.u_macro/clk, latest 363.2 ps at u_carry_store.queue_entry[4][240]$_DFFE_PP_/CLK

Insertion is at most 363.2 ps at SS, against 380 ps. The cfg_clk tree spreads over 8.0 ps, and
both trees together over the same 55.3 ps as core_clk.

Setup at global route came out 13.3 ps with the new margin (5.5 ps before), the routed layout
25.2 ps, and the ECO repaired hold only::

    eco: routed setup 25.2 ps, hold 5.2 ps
    [INFO RCX-0911] Round 1 kept: setup slack 25.172, total 0.000, hold slack 8.048, pins at or over limits 0.

==================  ===========  ===========  ===========  ===========
Stage (SS)          Setup ps     Hold ps      Skew ps      Area um2
==================  ===========  ===========  ===========  ===========
Clock tree          +4.5         +8.0         46.5         24,262
Global route        +13.3        +8.0         53.6         24,639
Detailed route      +25.2        +5.2         48.3         24,639
Final               +25.1        +8.1         48.3         24,641
==================  ===========  ===========  ===========  ===========

The skew column is the flow's own figure, midway between early and late, over the registers and
the one clock pin a macro that the register query finds, so it still leaves the write clocks out. The clock check reads late arrivals with the 5%
derate, so its figure is about 5% larger.

Two further tries made the skew worse and were dropped:

* In the tree stage, taking a macro's buffer along to the upper driver when its pin moves up the
  tree, and leaving alone a pin whose offset changes sign. The loop then stopped after three steps
  with the macro pins from 292 to 342 ps, and the check read 81.2 ps at SS.
* The router's own repair of the routed tree in the ECO stage, bounded at 40 ps. It changed 900
  clock cells, read 89.0 ps where it started from 66.4 ps by its own measure, and undid the round.

Sign-off of the final layout
----------------------------

``signoff run signoff/dnr.toml --only timing -j 4`` passed every group but ``slack``, whose only
failure is the pending row for the old setup miss, under which nothing fails now::

    FAIL  slack        36 of 37 items passed, 776 s
          fail pending/setup/func/*: nothing fails under the pending row dnr:slack:setup/func/*: remove the row
    PASS  clocks       16 of 16 items passed, 1676 s
    figures: period_ns=0.7092 setup_slack_ns=0.031626 hold_slack_ns=0.007558 timed_endpoints=1.3662e+05 exceptions=2 excepted_endpoints=0

==================  =============  =============  =============
Sign-off            SS             TT             FF
==================  =============  =============  =============
Setup, func (ps)    +31.6 (+28.5)  +126.9         +175.7
Hold, func (ps)     +21.6 (+21.9)  +12.6 (+12.8)  +7.6 (+5.4)
Hold, shift (ps)    +21.6          +12.6          +7.6
==================  =============  =============  =============

The fresh layout's figures are in brackets. Sign-off gives 46.6 ps of clock skew over the
registers, 311 ps of latency and 30.0 ps of port skew. The worst setup path is in the weight
multiply of lane 1 (``row_weight[1]`` to ``out_wx[10]``), and the tile's fill has 39.1 ps. Over the
861 endpoints within 60 ps of failing, the flow's final figure lay from 4.3 ps better to 16.9 ps
worse than sign-off's (median 4.6 ps worse). The ones where the flow was better are all input
port paths into the line buffer and the QP buffer, whose budgets refer to the register mean
of three corners in the flow. The ECO's margin of 12 ps covers that.

Not checked
-----------

The power grid changes are not in this layout, so its margins (31.6 ps of setup at SS, 4.7 ps
under the skew limit at SS, 7.6 ps of hold at FF) will move when they land. The skew margin is
the thin one: the registers behind the store's clock gates come out up to 35 ps after the mean,
and the tree stage's macro loop still moves ten pins at its last step. The layout group of
sign-off, DRC, LVS, equivalence of the routed netlist and the scan check were not run on this
layout. The tile's fill path was looked at and needs no RTL change at this netlist.
