Functional ECO 1: stripe statistics on release 1.1's layout
===========================================================

Release 1.2 adds AC_SURVIVORS and FLAT_WINDOWS and gives STALL_CYCLES and MAX_LATENCY an
end-of-stripe copy (*Rumonge-DNR interface*, section Stripe statistics). The change was made as
an ECO on release 1.1's routed database before fill (``build/layout/7_eco.odb``), with rtl/,
tb/, flow/ and constraints/ of release 1.1 left as they are. This record covers the runs of
``make eco1`` from ``eco/eco1.mk`` that decided the stage as committed, and the failures on the
way. The sign-off of the result is in ``release_1_2.rst``.

Netlist change
--------------

The patch in ``eco/eco1.patch`` was applied to a copy and synthesized with the released script
and constraints (115,515 cells against 114,830 for the released RTL). ``eco/netlist_patch.py``
then compared the two netlists. Registers pair by name, since the synthesis keeps them. A
register or clock gate of the patched netlist that the released one lacks is new, and an input
of a released register is changed when its fan-in reaches a new register or gate. Synthesis draws
equal logic from other but equivalent registers in places, so a different fan-in alone was not
taken as a change (the first comparison, by fan-in alone, flagged 193 inputs in the normalizer,
fetch and line buffer that the RTL does not touch). The proof of the routed netlist against the
patched RTL then shows that nothing else changed.

The patch holds every new register and gate and a copy of the fan-in of every new or changed
input, back to registers, gates and ports:

================================  ======  ==============================================
Part                              Cells   Notes
================================  ======  ==============================================
Statistics unit, flops            162     SDFH scan flops (DFFHQN in synthesis)
Statistics unit, clock gates      11      the held registers' enable, 7 or 8 flops a gate
Statistics unit, logic            274     adders, flat test, copy enable
Count inverters in the lanes      14      copies of the lanes' own, on ``count`` (QN)
Read multiplexer, u_regs          679     fan-in of the 32 ``s_axil_rdata`` inputs
Top level                         38      reset and busy inverters, decode
Tie cell                          1       the gates' tied test enable, removed
================================  ======  ==============================================

The 32 read data registers are the only changed registers. The copied multiplexer reads the
whole read map, so the released multiplexer's 671 cells went with it, as did 84 hold and repair
buffers of its old paths and of one scan hop that the new flops took over. The new logic taps 1,308 released register outputs: the
lanes' ``count`` and ``count_done``, the fetch's stall counter, busy flag and stripe start, the
combine's worst latency, the core reset stage and the register block's own registers.

Two RTL changes came out of the first layouts of the patch (below): the cycle's total of both
lanes is registered, and each running sum is kept in segments of five to seven bits whose carry
enters the next segment a cycle later.

Layout
------

``eco/eco1_layout.tcl`` locks every released cell, creates the new cells (flops as their SDFH
twins, clock gates as ICGx4), connects them and sweeps the logic left without loads. The
statistics unit starts at (86.0, 180.0) um, the mean of the 40 core_clk leaf buffers nearest the
read data registers at (71.0, 194.0) um, with each clock gate and its flops a little apart. The
placer then spreads the new cells by wire length into the free sites with every released cell
locked (88.0 um from their first places at most, 20.7 um on average), and the legalizer found no
released cell moved. A new load on a released signal is joined to the buffered copy of that
signal nearest to it (242 of 1,364 pins, scan_en among them).

.. image:: eco1_added.png

The picture (from ``scripts/unit_picture.py --added`` on the ECO's final DEF) shows the added
cells over the released placement: the read multiplexer over the register block in the
north-west corner, the statistics unit on its east side at the edge of the QP buffer, and the
hold buffers and scan-hop buffers spread over the die.

Clock tree. The 76 ungated new flops hang on ungated core_clk leaf nets whose registers arrive
within 8 ps of the mean (313 such leaves at SS), two flops a leaf at most, nearest first. Each
new gate drives its own seven or eight flops without a buffer, and is hung on the tree net whose
arrival lies its own delay ahead of the mean, within reach of it. The gate's delay is taken as
55 ps first and then measured on placement estimates. After four rounds the gates' flops lay
from 289.1 to 305.2 ps against a mean of 289.2 ps. The gates are ICGx4, since as ICGx1 they gave
clock slews up to 95 ps at TT (below). The own clock check of the final layout, every sink at the
late arrival with the mode's derates:

============== ===== ====== ======= ======== ======== ======== ========
clock          mode  corner   sinks   min_ps   max_ps  mean_ps  skew_ps
============== ===== ====== ======= ======== ======== ======== ========
core_clk/new   func  SS         162    313.9    337.5    323.9     23.6
both           func  SS       32795    298.3    337.5    310.7     39.2
core_clk/new   func  TT         162    232.9    248.5    239.7     15.6
both           func  TT       32795    219.3    255.5    231.8     36.2
core_clk/new   func  FF         162    187.2    198.4    192.0     11.2
both           func  FF       32795    174.7    210.8    187.5     36.1
============== ===== ====== ======= ======== ======== ======== ========

The rows are the same in the shift mode and with the 1.5 GHz grade's constraints. The latest sink
at SS is now a new flop, ``u_stripe_stats.stripe_stall_cycles``, at 337.5 ps against 336.3 ps in
release 1.1, and the skew over every sink of both clocks rose from 38.8 to 39.2 ps at SS (limits
380 and 60 ps). The worst clock pin slew at TT is a released macro pin's, 42.3 ps against 60 ps.

Scan. The new flops joined the 15 core_clk chains so that these stay within one flop of each
other. Each chain took a run of 10 to 12 flops, ordered latest clock first so that each shift hop
goes to a flop clocked no later, after the chain's flop nearest to the run. Hops longer than
10 um got a BUFx2 beside the driving flop (53), so that a functional net behind QN carries no
long branch. The chain table was traced again from the ports:

=====  ========  ======  =========  ==================
Chain  Clock     Length  Inverting  Release 1.1
=====  ========  ======  =========  ==================
0-7    core_clk  2,108   0          2,096 or 2,097
8, 9   core_clk  2,107   1          2,097
10     cfg_clk   1,153   1          1,153
11-14  core_clk  2,107   1          2,097
15     core_clk  2,108   0          2,096
=====  ========  ======  =========  ==================

Routing and repair. The 2,574 nets of new cells, and released nets that lost or gained a pin,
lost their wires and were routed again incrementally, with no router marker. The routed edit read
+16.3 ps of setup and -2.0 ps of hold in the flow's own extraction at 666.6 ps.
``eco/eco1_repair.tcl`` then ran the router's routed repair with every released cell locked and
untouchable, which left +16.3 ps of setup and +12.2 ps of hold in that extraction, against +19.6
and +12.2 ps for the released database. It added 463 cells, 461 of them hold buffers (403 BUFx2
and 60 BUFx4 among the 463). By the inputs that they serve, a buffer that serves two counting for
both:

=====================================================  =======
Input                                                  Buffers
=====================================================  =======
``u_window_fetch.active_table``                        108
``u_regs.s_axil_rdata`` (D)                            63
New flops (D and SI)                                   73
Scan inputs of released flops                          113
Other released D inputs (lanes, store, normalizer)     87
Inputs of new logic                                    19
=====================================================  =======

The active table's hold buffers follow from the read multiplexer's replacement: its old first
gates were loads on the shadow table's outputs, and without them the cfg_clk to core_clk copy
paths into the active table became faster than the hold margin.

Frozen figures
--------------

The change report of the repair stage (``build/eco1/layout/reports/eco1_changes.txt``) lists
1,694 added cells (162 flops, 11 clock gates, 1,005 logic cells of the patch, 53 scan-hop
buffers and 463 repair buffers) and 755 removed released cells. The removed cells stand under
``except`` in the frozen table of ``signoff/dnr_eco1_layout.toml``, written by
``eco/frozen_except.py``. Sign-off's frozen check gives:

::

   PASS  frozen       5 of 5 items passed
           pass placement: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass listed: 0 frozen.except names that match no change
           note: placement: frozen.except allows 755 changes
   figures: cells_added=1694 cells_removed=755 cells_resized=0 cells_moved=0 nets_rerouted=4198

The figures are those of ``signoff run signoff/dnr_eco1.toml --only frozen`` on the final
layout. The configurations bound them as goals: no released cell moved or resized, and at most
2,003 cells added (the patch's 1,178, one buffer for each of up to 177 shift hops, and four hold
or repair buffers for each new flop).

Runs that failed
----------------

==============================================  ===============================  ==============================
Run                                             Result                           Cause and fix
==============================================  ===============================  ==============================
First edit, cells at the mean of their pins     setup -378 ps in the new adder,  Sums of N over a cycle and a
                                                sinks 293 to 348 ps              stripe in one cycle, cells
                                                                                 strung out between lanes and
                                                                                 registers. Total registered,
                                                                                 unit kept together
Unit at the read data, legalized                setup -347 ps after repair,      A 26-bit ripple sum (16 levels
                                                core_clk skew 81 ps              of x1 cells), gated flops up
                                                                                 to 35 um from their gate.
                                                                                 Sums in segments, placer
                                                                                 spreads the new cells
Placer, nearest released chain flop             setup -36 ps on lane 1           A new run's first SI on a lane
                                                                                 flop's QN 40 um away loaded
                                                                                 its functional net (23 fF,
                                                                                 293 ps slew). Buffer on long
                                                                                 hops
Equivalence of the routed netlist               rejected, a loop of gates        A new load moved to a copy of
                                                                                 its signal behind new
                                                                                 inverters. Only released
                                                                                 buffers count as copies
Sign-off timing                                 519 nets with partial            New names lacked the escapes
                                                parasitics                       of released flat names with
                                                                                 brackets. Names escaped
Sign-off frozen check                           2 released hold buffers moved    The routed repair legalized
                                                one site                         its buffers past them. Released
                                                                                 cells locked in the repair
First whole sign-off, 1.41 GHz (95 min)         clocks: slew 96.5 ps at TT       ICGx1 gates drove their flops
                                                (60), 40 pins                    unbuffered. ICGx4 gates
First whole sign-off, 1.41 GHz                  equiv: 84 lane registers         The patched RTL's own synthesis
                                                undecided                        draws the multipliers otherwise.
                                                                                 files.synth is the released
                                                                                 synthesis with the patch
==============================================  ===============================  ==============================

A make of the own checks on the ECO's folder also lost make's ``-o`` in the makes below it and
began the released flow from a floorplan there. It was stopped at the placement stage, and
the ECO's stages were run again. ``SUBMAKE_FLAGS`` now carries ``-o`` down.

Metal-only alternative
----------------------

The layout has no spare cells, so the ECO used base layers. The same function in metal only
would have needed, within about 40 um of the read data registers (the north-west corner beside
the QP buffer): 162 scan flops and 11 clock gates; about 300 gates for the unit's logic (about
120 two-input gates, 110 inverters, 40 three- and four-input gates and 15 full adders); and about
70 gates for a read multiplexer changed in place rather than copied (two address decodes and an
AND-OR term on each of the 32 read data inputs, which also keeps the released hold buffers of the
shadow table). About 200 BUFx2 and BUFx4 spread over the die would have served the hold repair
and the scan hops. In all some 750 spare cells, about 120 um2 or 0.5% of the cell area.

Not run
-------

The ECO's layout stages were not run with another thread count. No simulation of the routed
netlist with delays was run; the gate simulation of sign-off runs without delays.
