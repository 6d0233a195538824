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
