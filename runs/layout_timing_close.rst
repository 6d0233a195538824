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
