Top level, sixth pass
=====================

The fifth pass (layout of 86a8d55) left the top failing its whole sign-off on setup at SS, the
own flat checks on setup at SS and hold at FF, the own clock check on insertion and skew, and the
router with two M8 markers. This pass changes the RTL of three control paths, the top's grid and
its tree stage, and lays the top out again on the same outline (320.22 x 214.92 um). The lane is
unchanged. Every layout below was built with ``make final LEVEL=dnr3`` at eight threads. 86a8d55,
rebuilt first in an empty build folder, gave the fifth pass's figures exactly (flow setup
-22.6 ps after the routed ECO, flat setup -19.6 ps, latest sink 397.2 ps).

Causes and fixes
----------------

The store's queue clock gates took their enable through the fill's pop counts, worked out in the
take cycle from the cursor and the stripe's last batch index: about 450 ps of logic from
``last_index`` to the gates, whose own clock comes some 100 ps before the registers'. The
store's control had not changed since the fourth pass, and the miss came and went with the
placement of the launching register on the tree's late branches (378 ps at SS on 86a8d55). The
pops depend only on the cursor and the geometry, so 50e356c registers them from the cursor's next
value, and an assertion holds them against the take cycle's own figure. The same commit lets the
lane combine take the rows' timing from its own fill requests, two cycles ahead, instead of
lane 0's valid from the far side of the column; the lanes' flags stay checked against them.

The first layouts of that RTL then missed on the paths from the pins. The stripe's last output
handshake reached the fetch's done toggle from the east pins (-10.6 and -17.1 ps in the flat
check), so 4bc49a1 and 6b3acf3 register the handshake alone and toggle the event a cycle later,
with the reset pin and the first beat of that edge taken from their own registers. DONE is now
set one core cycle later (*Rumonge-DNR interface*, section Copy at the stripe end).

The M8 markers were straps that the grid builder drew by itself: the island's rows lie in the
gap north of lane 0, where lane 0's halo removes the mesh, and on this outline no mesh strap of
either net crossed the island, so the builder added a 0.5 um strap of each net 0.06 um apart.
9da49cb finds each net with no mesh strap over the island and draws one of its own inside the
island's rows, narrower than M8's first width step and at the table's spacing from the other
net's 2 um mesh (VSS 210.640 to 211.120 um, VDD 212.500 to 212.672 um). The builder then adds
nothing, and the router reports no marker.

The tree stage of e1c8e74 returns (0ff72ec), since its setup cost lay on the store's take paths,
and ff97216 adds three steps: a gated net's own root buffer with few loads is taken out on a late
branch, leaves that lie wholly before the latest sink less the skew target get a delay buffer,
and leaves that hold a register on an input or output pin's path are brought to the register
mean, which the pins' budgets count from. A delay that takes its leaf within 8 ps of the late aim
is taken back. 8bf0ede makes every clock gate on a late branch one size stronger, and d235a26 makes
the gate of a taken-out root buffer an ICGx4.

Layouts
-------

Flow figures are after the routed ECO at SS (the worst slack in brackets where the flow's WNS is
0.0), flat figures from the own checks over both levels, and the sinks from the own clock check at
SS (every register and macro clock pin, late with derates).

=========================================  ==========  ==========  =========  ===============  =====  =======
Layout                                     Flow setup  Flat setup  Flat hold  Sinks, SS (ps)   Skew   Markers
                                           ps          SS, ps      FF, ps                      ps
=========================================  ==========  ==========  =========  ===============  =====  =======
86a8d55, fifth pass                        -22.6       -19.6       -7.1       328.3 .. 397.2   68.9   2
50e356c, tree of e1c8e74                   (+2.7)      -10.6       +8.3       325.4 .. 366.9   41.5   2
9da49cb, island straps                     (+6.6)      +7.5        +9.3       301.5 .. 379.9   78.4   0
9da49cb, gated roots, early leaves         -9.6        -17.1       +6.6       324.0 .. 383.2   59.2   0
4bc49a1, late aim 365 ps                   (+3.5)      -19.6       +5.1       322.4 .. 387.2   64.8   0
6b3acf3, input pins' registers to mean     (+14.3)     +18.9       -0.5       330.9 .. 381.5   50.6   0
6b3acf3, take-back at 365 ps               not routed clean                                    108
ff97216, output pins' registers, 357 ps    (+12.7)     +16.6       +8.8       327.8 .. 381.4   53.6   0
8bf0ede, late branches' gates stronger     (+18.7)     +16.9       +9.2       329.4 .. 380.0   50.6   0
d235a26, ICGx4 for a gated root's gate     (+13.0)     +11.1       +5.2       323.0 .. 371.0   48.1   0
=========================================  ==========  ==========  =========  ===============  =====  =======

The misses in the middle rows were, in order, the output handshake into the fetch's done toggle,
the tree's early end (three leaves of the store channel and a gate of the lane combine 60 ps
before the latest sink), the handshake again and the store's gated branches, and the reset pin
into the first done flag, which the placer had put between the two corners. On 6b3acf3 the output
data flops missed hold at FF by 0.5 ps at their pins. The take-back at 365 ps kept every sink
within 372 ps at the tree stage, but its delayed leaves came up to 20 ps later on global routes
and the router left 108 markers, so that run was stopped. The last five rows share one
placement, since the RTL and every stage before the tree are the same.

On ff97216 the latest sinks were the store's flush registers (381.4 ps). They sit behind one clock
gate and are spread over the whole store row, 107 um apart, and their leaf came 8 ps later after
detailed routing than on the global routes. The late-branch step had strengthened only the leaf
and the cell above it, so 8bf0ede makes every clock gate on a late branch one size stronger as
well. The own clock check then passed at SS, TT and FF in both modes, at 380.0 ps with no margin
left.

A whole sign-off of ff97216 (run at 32824b5, not recorded as this pass's result) passed setup and
hold at every corner but failed two checks::

    FAIL  clocks       14 of 16 items passed, 1597 s
            fail slew/func/TT: 92.096 ps (at most 60), u_carry_store.queue_entry[2991]$_DFFE_PP_/CLK; 79 of 25283 pins over
    FAIL  levels       0 of 1 items passed, 0 s
            fail dnr_lane: build/signoff/dnr_lane/report.json says PASS, but changed since: rtl/dnr.sv, ...

The slew came from the gated roots taken out: an ICGx1 or ICGx2 then drove up to eight registers
itself (133 ps at SS). d235a26 makes such a gate an ICGx4, which also shortened the store's gated
branches, so the latest sink came 9 ps under the limit. The levels check wanted the lane signed
off again on the new RTL, since the lane's run records every RTL file of the design, though the
lane's own netlist is unchanged.

.. image:: dnr3_sixth_pass_units.png

The picture is the routed top of d235a26 by unit (``make picture LEVEL=dnr3``); the routed
picture is ``dnr3_sixth_pass.png``.

Own checks
----------

``make checks-dnr3`` on the sign-off build of d235a26 passed all eight checks. Flat timing over
both levels::

    mode  corner endpoints   setup_ps setup_tns_ps  hold_ps hold_tns_ps registers in_lanes
    func  SS        84567       11.1         0.0     28.7        0.0     40436    15135
    func  FF        84567      142.0         0.0      5.2        0.0     40436    15135
    shift SS        84567     6524.0         0.0     28.7        0.0     40436    15135
    shift FF        84567     6731.2         0.0      5.2        0.0     40436    15135

Clock tree at every sink of both levels (func; shift gives the same figures)::

    clock          mode  corner   sinks   min_ps   max_ps  mean_ps  skew_ps
    both           func  SS       40446    323.0    371.0    346.7     48.1
    both           func  TT       40446    243.0    284.3    264.6     41.2
    both           func  FF       40446    197.2    236.1    218.1     38.9
    core_clk earliest 323.0 ps at u_carry_store.read_pending[0][0]$_SDFF_PP0_/CLK, latest 371.0 ps at u_carry_store.held_seq[3][0]$_DFF_P_/CLK
    cfg_clk earliest 342.5 ps at u_regs.threshold[40][0]$_SDFFE_PP0P_/CLK, latest 356.6 ps at u_regs.aw_word[2]$_DFFE_PP_/CLK

The drop check reads 1.17% on VDD and 1.39% on VSS at the top (2.0% share) and 0.43% and 0.31% in
the lane (1.0%). The scan shift passes through all 16 chains, the SLVT share over both levels is 13.0%, the tile
holds only kit flops and logic, the four-state reset check passes and so do the floorplan and
scan checks of both levels. The worst clock slew at a register is 75.6 ps at SS and 48.7 ps at
FF (``report_slews`` in the flow's timer), which sign-off judges at TT.

Sign-off
--------

Both levels ran whole with ``--record`` on commit d235a26, the lane first in the same build
folder. The lane's netlist and layout are unchanged, but its run records every RTL file of the
design, so it ran again:

``SIGNOFF PASS dnr_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
goals, faults, record`` (setup +41.6 ps, hold +11.3 ps, 20.0 mW).

``SIGNOFF FAIL dnr3 (not signed off): 27 passed; failed: drc, clocks; not applicable: frozen,
antenna, rebuilt, faults, record``::

    PASS  slack        36 of 36 items passed, 1077 s
    FAIL  clocks       14 of 16 items passed, 2039 s
            fail slew/func/TT: 62.772 ps (at most 60), u_carry_store.queue_entry[2991]$_DFFE_PP_/CLK; 3 of 25283 pins over
            fail slew/shift/TT: 62.772 ps (at most 60), u_carry_store.queue_entry[2991]$_DFFE_PP_/CLK; 3 of 25283 pins over
    PASS  ir           2 of 2 items passed, 2641 s
    FAIL  drc          3 of 4 items passed, 2674 s
            fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (39.41, 96.90) in dnr; stock blocks have none
    PASS  mutants      2 of 2 items passed, 2889 s
    PASS  levels       1 of 1 items passed, 0 s

=============================  ===============  ===============  ===============
Figure                         SS               TT               FF
=============================  ===============  ===============  ===============
Setup, func (ps)               +17.8            +106.0           +145.9
Hold, func (ps)                +28.8            +16.3            +8.5
=============================  ===============  ===============  ===============

The worst setup path at SS is s_axis_pix_tuser into the line buffer's input state, and the worst
hold at FF runs inside the tile. The drop is 1.17% on VDD (7.36 mV at line buffer macro 0's pin)
and 1.39% on VSS (8.77 mV at an SRAM clock buffer in the west strip), within the top's 2%, with
each lane at its own run's 20.02 mW. The bench passes 16 of 16 with the figures of the front end's
runs (workload 549,084 cycles counting both ends, 100.71%, 1,510.6 samples a kcycle; 1-in-5,
1-in-6 and bursty sinks 21,827, 24,678 and 24,516 cycles; eight more passes 576, 640 and 704 at
56, 64 and 72 wide). Coverage is 99.85% of lines and 99.77% of branches, mutants 27 of 30 general
and 16 of 20 control, power 258.9 mW. The survivors are general 4, 8 and 16 and control 90, 93,
106 and 108. Control 93 (lane 0's inverse transpose index) is new: since 50e356c the lanes' valid
and first flags reach only the combine's assertions, which the mutant check does not carry. For
16 and 108 the bench's runs and 960 random stripes showed no cycle where the mutant's logic
differed in effect, and 90 can only delay a readout by a cycle, which no bench reference sees;
none of them has a catching test.

The slew misses sit behind ``u_carry_store.clockgate$_437``, an ICGx4 that drives eight queue
registers itself since its root buffer was taken out; the flow's own TT view reads 58.5 ps at the
worst of them, 4.3 ps under sign-off's figure. An ICGx8DC for such gates, tried on the same
placement, left the latest sink at 387.0 ps after routing and was not kept. The DRC marker lies at
the lane column's west edge beside lane 2, where the router reports none; its two shapes are not
yet traced. Both stand in ``signoff/pending``.

Not run
-------

A layout with the slew mended, and with it the rows that ``signoff/pending`` now holds. The DRC
deck drew 146 of the die's 726 windows, so the rest of the die is not checked by sign-off's deck;
the router reports no marker anywhere. The DRC check alone with ``--seed 2`` on the same layout,
which draws another 146 windows, passed with no judged marker (1035 s). The lane's port budgets are still the starting ones.
