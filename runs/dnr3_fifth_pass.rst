Top level, fifth pass
=====================

The fourth pass's output rework (e573f46, 9ee79d8) let the output follow a slow or bursty sink,
but it made stripes behind an always-ready sink slower than the figures stated for the RTL of
3cb5eff, and its layout missed the top's drop and the clock insertion. This pass mends the RTL
and lays the top out again with the layout scripts of ``dnr3_fifth_pass_layout.rst``. The lane is
unchanged.

Stripes behind an always-ready sink
-----------------------------------

Three causes held stripes up, all in the line buffer and the normalizer:

- An input row R waited until the whole parked row R-10 in its macro had been read out. On a
  narrow stripe the loop from the last parked word of row r0+1, through the readout and the
  gearbox, to the input writing row r0+11 outlasted pass r0+2, so pass r0+4 waited for its
  bottom row.
- A parked row's readout started only once the row before had passed the gearbox, which cost
  about 8 cycles a row.
- The flush waited for the gearbox to send the last parked row, 128 words at 768 wide.

b652516 lets an input word follow the readout of the same word of the row below it, once that
row is parked to its end (a parking write takes the macro's write port). The gearbox became a
ring of 24 two-sample slots that keeps one sample stream across rows, so the readout moves to the
next row with the last word's request. The flush rows go straight into the FIFO through the
staging row again, at a second pointer past slots held for the beats the gearbox still owes, and
on stripes wider than 96 the first flush row is parked so that the flush never waits for row
H-7. 3db684e, 4030afa, 9feb857, 28be259 and d418c52 then fixed a pointer left behind at a
stripe's end (found by the normalizer's unit bench) and shortened the new control's paths for the
layout. None of those changed a stripe's cycles.

Cycles from the edge that takes the first input beat to the edge that takes the last output beat
(front end's whole-design run, seed 1, threshold 0, and the bench case ``pass_rate``):

==========  =================  =========  ===========
Stripe      41754e5 (stated)   8959d26    This pass
==========  =================  =========  ===========
16 x 16     392                423        392
24 x 16     438                472        438
48 x 24     857                935        849
64 x 40     1,710              1,798      1,710
768 x 1080  549,151            549,256    549,083
==========  =================  =========  ===========

==  ==============  ===============  =========  ==========
W   ``8 x 8 x NB``  41754e5          8959d26    This pass
==  ==============  ===============  =========  ==========
56  576             576              620        576
64  640             640              664        640
72  704             704              708        704
==  ==============  ===============  =========  ==========

At two lanes (the package's LANES set to 2 in a copy of the RTL) the same nine stripes took
exactly as many cycles as on 41754e5, and eight more passes took 832 cycles at 56 wide and 1,088
at 72, ``8 x 8 x NB`` at two lanes. At four lanes the bench still stops at the carry store's
assertion on the stripe width, as before this pass.

The bench case ``pass_rate`` (testbench of 943da2a, run ``test=narrow,statistics,pass_rate``)
checks both tables. On the RTL of 8959d26 it fails seven times with the figures above, for
example::

    ERROR pass_rate: eight more passes at 56 wide took 620 cycles, not 576
    ERROR pass_rate: 16 x 16 took 423 cycles, above the figure of 392

and on 9feb857 it passes.

Behind a slow sink
------------------

The sign-off bench check on 9feb857 with the testbench of 943da2a (run
``test=backpressure,sink_rate``, seed 4) gave 21,827 cycles for a sink ready one cycle in five
(bound 22,504) and 24,678 for one in six (25,392), as on the fourth pass. Its bursty sink offered
1.41 samples a cycle and the stripe took 24,516 cycles, above the bound at the sink's average
rate (24,012). Since the fourth pass, a bound at the average rate lies out of any block's reach
when the sink bunches its bursts, so the bursty stripe is now judged against an ideal block that
makes every beat when the always-ready stripe made it and holds any number of beats, behind the
same ready pattern, with 2% allowed (24,152 cycles, bound 24,635). Seeds 1 to 7 of the case run
alone come out 0.01% to 1.3% above that block (*Rumonge-DNR specification*, section Output rows).

A first version of the ideal block cleared the always-ready stripe's beat record before the
bursty stripe and reported that it could not finish (bench run on 16a324c); 943da2a keeps the
record.

Layouts of the new RTL
----------------------

.. image:: dnr3_fifth_pass_units.png

The picture is the routed top of 86a8d55 by unit (``make picture LEVEL=dnr3``), the layout that
was signed off below. The routed picture is ``dnr3_fifth_pass.png``.

The output rework added about 2,000 cells to the normalizer (16,675 against 14,581 on the fourth
pass): the staging row and its two FIFO pointers, the gearbox's 3-way slot inputs, the flush
packer and the held-slot control. Every layout of the new RTL missed setup where the fourth
pass had met it, first in the new control itself, then in paths that the RTL did not touch: the
reset pin to the fetch's busy flag and stripe event toggle (a port budget of 320 ps across the
west strip), the QP stream's ready, and the carried-row store's take and queue paths. In some
of these layouts normalizer cells stood in the channels between the store macros, but not in the
one signed off, and the store's slowdown is not traced. The layouts:

========================================  ========  ========  ========  ====  ============  =========
Layout (RTL, tree stage)                  Stage     Setup ps  TNS ps    Ovf   Latest sink   Skew ps
========================================  ========  ========  ========  ====  ============  =========
3db684e, fourth pass's scripts            6_grt     -58.0     -7,884    17    387.6         54.8
9feb857, fourth pass's scripts            6_grt     -101.1    not read  13    not read      not read
943da2a, tree of e1c8e74                  7_eco     -185.1    -4,969    9     410.3         86.7
28be259, tree of e1c8e74                  8_final   -50.6     not read  13    406.5         93.6
28be259, fourth pass's tree               7_eco     -52.1     not read  10    402.1         59.9
d418c52, tree of e1c8e74                  8_final   -60.8     -6,422    21    377.0         49.6
d418c52, fourth pass's tree (31ddbf9)     8_final   -18.6     -249      5     398.0         53.0
86a8d55, one outline step larger          8_final   -22.6     -438      5     398.5         67.3
========================================  ========  ========  ========  ====  ============  =========

Setup and total are the flow's figures at SS, the latest sink and skew the flow's late arrivals
at SS over the top's register sinks. 4030afa was stopped after placement (-135.8 ps, the new
control's two-rows-left flag and the store's fill paths), and the RTL changes 4030afa, 9feb857,
28be259 and d418c52 each took a path of the new control out of the list: the held-slot test and
the flush's ready, the FIFO's row select, the two-rows-left flag, the gearbox's last-beat compare,
and the reset pin's way through the output handshake.

The tree stage of e1c8e74 (``dnr3_fifth_pass_layout.rst``) met the insertion limit on d418c52, and
the own clock check read 326.0 to 375.8 ps at SS with 49.8 ps of skew, but setup came out
42 ps worse than with the fourth pass's tree stage, most of it on the store's take paths. The
layout that is signed off keeps this pass's grid (rail-end straps, d750752 and 67bf010) and the
fourth pass's tree stage (0bc919c). The layout of 31ddbf9 then failed the floorplan check, 62.38%
against the 62% target within one outline step (0.32%), since the new cells add about 256 um2 to
the floorplan's count, so 86a8d55 grows the die by one row pair and 15 sites to 320.22 by
214.92 um (62.06%). On that outline the flow's setup after the routed ECO is -22.6 ps, on the
store's queue clock gates and fill register and on scan_en into a normalizer clock gate, and the
latest sink stands at 398.5 ps with 67.3 ps of skew over the top's register sinks.

Sign-off
--------

The lane ran on commit 923179c and the top on abb109f, whose build inputs are those of 86a8d55,
each whole with ``--record``, the lane first in the same build folder:

``SIGNOFF PASS dnr_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
goals, faults, record`` (setup +41.6 ps, hold +11.3 ps, 20.0 mW, as on the fourth pass).

``SIGNOFF FAIL dnr3 (not signed off): 27 passed; failed: ir, slack; not applicable: frozen,
antenna, rebuilt, faults, record``::

    FAIL  slack        35 of 36 items passed, 846 s
            fail setup/func/SS: -0.019303 ns (at least 0), u_carry_store.last_index[4]$_DFF_P_/QN
            to u_carry_store.clockgate$_288/ENA; 42 of 54073 endpoints miss, by 0.2462 ns in all
    FAIL  ir           2 of 4 items passed, 2919 s
            fail pending/drop/VDD: nothing fails under the pending row dnr3:ir:drop/VDD: remove the row
            fail pending/drop/VSS: nothing fails under the pending row dnr3:ir:drop/VSS: remove the row

The drop is 1.17% on VDD (at a line-buffer macro's pin) and 1.63% on VSS (at an SRAM clock
buffer), within the top's 2% share, with each lane at its own run's 20.0 mW, so the ir check
failed only on the fourth pass's two pending rows, which 31ce2f7 removes. The own drop check over
both levels passes (lane 0.43% and 0.31%). The setup misses are 42 endpoints: the store's queue
clock gates from its last index (-19.3 and -17.8 ps) and three clock gates of the lane combine fed
by lane 0 (-14.7 to -14.4 ps). Hold passes at every corner (+27.6, +17.3 and +9.0 ps at SS, TT
and FF). Every other check passes: equivalence, the register check, crossings, clocks, electrical,
SDC, constraints, exceptions, DRC (the windows drawn), LVS, routing, the bench (16 of 16),
coverage (99.85% of lines, 99.77% of branches), mutants (27 of 30 general, 17 of 20 control),
gate-level simulation, power (256.3 mW) and levels.

The uncovered branch in the normalizer is the owed count's start for a last parked row of 0,
which no stripe of 8 or more rows reaches. The mutants that survive are general 4 and 8 (as on the
fourth pass) and 16, which moves the dividers' next_tag a stage and with it only the gearbox's
conservative wait for the staging row, and control 90 (a fetch reader's enable), 106 (the odd-row
packer's clear at stripe start, control 105 of the fourth pass) and 108 (a drain packer's write
on every sample, whose extra writes each land on the word that the last one completes). None of
the new ones has a better test yet.

The own checks (``make checks-dnr3`` on the same builds): scan (16 chains shifted), SLVT share
(11.4%), the tile's cells, the four-state reset, the floorplan and scan check (62.06%) and the
drop pass. Flat timing misses setup at SS by 19.6 ps (the same store clock gate) and hold at FF by
7.1 ps from the output data flops to ``m_axis_pix_tdata``, and the clock check misses: the latest
sinks stand at 397.2 ps on core_clk (a spare flop in the west strip) and 381.4 ps on cfg_clk, and
the skew over both clocks is 68.9 ps, the earliest sinks being those output data flops (328.3 ps).
The flow's router reports two M8 spacing markers over the clock island, which sign-off's DRC
windows did not draw. Each miss stands in ``signoff/pending``.
