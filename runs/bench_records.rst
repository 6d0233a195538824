Bench records after the second whole sign-off run
=================================================

The second whole run on d9ad6c0 passed the bench, gatesim and the four-state reset check, but
three records still described the bench as it stood before it. The failure list named five
open cases, the register file stall figure had never been seen above zero, and three of the 30
general mutants had survived. We ran every open case again, added a stall count that the
reference model predicts, and answered each survivor with a test or a proof attempt. The RTL
was not touched and stays at b0961f5.

Open cases
----------

Each case was run as the failure list gives it, on the current tree and on the trees just before
and after the commit that we took for its fix. All four that failed then pass now.

=====================================  ====================  =====================  ===================
Case                                   Before                Fixed by               Now
=====================================  ====================  =====================  ===================
reset_core seed 9, beat at reset edge  fails at b2e0c5f      4eb7034 (RTL)          passes
Parked row, RTL as Yosys reads it      fails at 4eb7034      b7c72ce (RTL)          passes
Four-state check, both                 fails at 7772ae8      5d8d1b6 (RTL)          passes
Normalizer assertions before reset     fire at 7772ae8       5d8d1b6 (RTL)          silent
Four-state check, core alone           fails                 outside the interface  fails, as allowed
=====================================  ====================  =====================  ===================

The trees before each fix fail with the list's own figures, for example::

   ERROR stripe abandoned by a core reset at offset 0 (last beat taken at 11464, reset first sampled at 11464): count 20 to 21, DONE 1
   ERROR job 0 (sizes round 0, 16x8), seed 2, test sizes, cycle 665: first wrong sample at row 1 column 1: got 0, expected 659 (reading 16x8)
   XCHECK MISS: m_axis_pix_tlast unknown at core edge 8 of the both reset

The Yosys reading was repeated with the sign-off mutant check's own read script and built into
the bench with Verilator. The assertions were checked by running the three four-state cases with
assertions on, which the reset check leaves out. A core reset alone before any cfg reset still
leaves s_axis_pix_tready unknown from core edge 8 on, and nothing else. The interface (section
Resets) now defines that case as outside the interface, so it moved to its own heading in the
failure list.

Stall count
-----------

The model gives issue times from the issue rule of the specification: a batch issues 8 cycles
after the one before at the earliest, and, from pass 1 on, only once batch b + 2 of the pass
before (or its last batch) has written its carried words. That takes 48 + n cycles from that
batch's issue, where n is the number of words it writes into a row (the 44-cycle window latency,
the drain registers and the store's agreement registers). On a stripe started from idle, with
the input always valid and the output always ready, the count is then the sum of the waits past
the 8-cycle gap. The model reproduces the specification's table at 16 and 24 wide. At 8 and 32
wide the input rows of a pass can arrive after the gap, because their line-buffer macro still
holds a parked row, and the model counts too many:

=========  ===============  =====  ==================
Stripe     STALL_CYCLES     Model  Use
=========  ===============  =====  ==================
8 x 16     133              172    not used
16 x 16    176              176    bench
16 x 40    704              704    bench
24 x 40    432              432    bench
32 x 16    41               44     not used
=========  ===============  =====  ==================

The narrow run (``test=narrow``, seed 12) now ends with the three bench stripes, reads
STALL_CYCLES over AXI4-Lite after each and fails where it differs from the model. The expected
counts are written into the bench by the model. The check was seen to fail once, on a copy of
the RTL whose store agreement waits one cycle longer (outputs still right)::

   ERROR job 1 (stall count, 16x40): STALL_CYCLES 720, the model gives 704

The workload figure stays at 0 stall cycles.

Surviving mutants
-----------------

Survivor 26 (park_rd_valid stuck at 1 for line-buffer macro 7) lets the readout address drive
macro 7 whenever the output row is 7, 17, 27 and so on, even when no readout runs. That shows only
if the fetch reads that macro while such a row is still being sent. The narrow run now holds
the sink at the start of row 7 of a 32 by 32 stripe for 600 cycles. Row 7's readout ends, the
fetch runs two passes on and reads row 17 from macro 7, and the mutant gives wrong samples::

   ERROR job 30 (parked row held at the sink, 32x32), seed 12, test narrow, cycle 27406: first wrong sample at row 10 column 0: got 326, expected 321 (reading 32x32)

At 16 wide the whole row has left the normalizer before the sink stops, so that width was not
enough. The mutant fails the same way in the bench built from the Yosys reading.

Survivors 4 and 9 change no output that we could find. Mutant 4 adds a zero write at word
base + 2 of store macro 7 after a drain of one or two words, and a later drain of the same row
in the same pass writes that word again before any pass reads it. Mutant 9 gives first flags to
the two columns past the right edge in a last batch of one window, whose tile slots are not
read before a later first flag overwrites them. ``tools/mutant_equiv.sh`` synthesizes a
mutated copy of the RTL, proves the netlist equal to the mutant's own RTL and then tries the
design's RTL:

==========  ==================  ==================  ======================================
Mutant      Against own RTL     Against the design  Outcome
==========  ==================  ==================  ======================================
4           equivalent (0)      no answer (2)       stays a survivor
9           equivalent (0)      no answer (2)       stays a survivor
26          equivalent (0)      different (1)       caught by the narrow run
==========  ==================  ==================  ======================================

Mutant 26, which the bench catches, ends as not equivalent, so the script does fail on a real
difference. Both no-answer runs report that no relation between the registers was found, after
900 s and 1,574 s. Mutant 4 also differs at a macro's pins, which that proof compares, so it cannot pass
there. Both stayed listed in the failure list with this reasoning until the unit proofs below.

Unit proofs
~~~~~~~~~~~

``tools/mutant_unit_equiv.sh`` asks the same question on the unit that a mutant changes. It
synthesizes the mutated unit alone (a wrapper sets LANES to 2, as the top does), proves the
netlist equal to the mutant's own RTL and then compares it with the design's RTL, from a reset
held for four cycles, with 5,400 s of wall time (four threads for mutants 4 and 26, three for
mutant 9, whose run took 82 minutes). Each mutant has one or more statements, tried in order
until one is proved:

======  =====================================================  ===========  ==========================
Mutant  Unit and statement                                     Own RTL      Design RTL
======  =====================================================  ===========  ==========================
4       carry store, macros compared at their pins             0 in 6 s     1 in 25 s
9       lane combine, width as the window fetch clamps it      0 in 2 s     1 in 7 s
9       lane combine and tile in the design's environment      0 in 4 s     2 after 4,896 s
26      line buffer, macros compared at their pins             0 in 2 s     1 in 4 s
======  =====================================================  ===========  ==========================

Mutant 26 again ends not equivalent, now in 4 s, so the unit script fails on a mutant that the
bench catches.

Mutant 4 is not proved equal, though part of it now is. Its unit differs at the pins of store
macro 7, first at the address in frame 12 of the equivalence checker's trace, which is the extra
write itself. The extra write comes two cycles after any drain of one or two words into macro 7,
which is every batch of a pass but the last, and writes a zero word at base + 2 with
``write_last`` low, so ``written_seq`` and the store's dependency rule do not change.

We built a miter of the design's carry store and the mutant's on shared macros
(``tests/proofs/mutant_4_miter.sv``, run by ``tools/mutant_unit_proof.sh 4``). Its environment is
read from the neighbours' RTL: sizes as the window fetch clamps them, a stripe start only with no batch
in flight and no flush, batches in order at most every 8 cycles and only with ``store_ok``, lane
rows 35 cycles after ``batch_issue`` (the fetch stagger, two alignment cycles and the lane
latency), and drains 3 cycles after their fill. A four-cycle reset and equal macro contents at
power-up are assumed. Results:

==================================  ==================================  ==============================
Task                                Mutant 4                            Bad copy (zero at the base)
==================================  ==================================  ==============================
Write side, k-induction depth 4     proved, 739 s                       fails at step 61, 29 s
One 16 by 16 stripe, 140 steps      passes, 683 s                       fails at step 122, 647 s
30 random runs of 1 M cycles        pass (451 stripes, 3.48 M batches,  every run fails
                                    2.60 M extra writes)
Any stripe, bounded                 no failure to step 57, stopped      stopped at step 57
Stripes up to 32 wide, bounded      no failure to step 59, stopped      stopped at step 56
==================================  ==================================  ==============================

The write-side proof says that the mutant writes every macro where and when the design does, and
that its only other write is that zero word, which never falls in a cycle in which the design
writes macro 7 (drains into one macro are at least six cycles apart). The extra write does delay a
read of macro 7 by one cycle, 454 times in the 12 bench runs (counted by a probe that is not kept
in the bench) and 6,853 times in the random runs. ``store_ok``, the fill words and the flush words
agreed in every cycle of those runs, and ``read_pending`` of macro 7 never passed 6 outside a
flush against the check at 12. The bounded runs with a free environment were stopped short of the
first read of a rewritten word, near step 122. Output equality for every cycle would need
invariants that we did not write: ``read_pending`` at most 11 outside a flush, the words a fill
needs present a cycle before it, and a zero word never read before it is rewritten, which ties in
``written_seq`` and ``depend_seq``. Mutant 4 stays a survivor.

Mutant 9 differs at the lane combine's pins even with the clamped width. The first difference
is upd_first[8] at W = 8. Bit 8 of W is 0 for every width below 256 and from 512 to 760, and
there the last batch of a pass (head_room 8) gets first flags for columns 8 and 9. The width
limit alone does not hide it, so the statement 'tile' (``tests/proofs/mutant_unit_tile.sv``) takes
in the tile and the environment that the design gives the lane combine:

* the width as the window fetch clamps it, a multiple of 8 from 8 to 768
* a stripe starts only while no batch is outstanding, since the window fetch takes a first beat
  only while stripe_busy is low
* batch_last on batch (W/2 - 4)/2 of each pass, the rule that the store's assertion checks
* eight lane rows a batch in order, lanes in lockstep, and at most eight batches outstanding,
  as the lane combine's assertions require
* drained sums past the drain count read as zero, since the normalizer takes entries below its
  count and the store clears columns from the count on (its partial words take columns 2 and
  3, below every count that a clamped width gives)

The rules were read from the RTL and its assertions, which the bench checks. They were not
proved. On this statement the equivalence checker gave no answer on three threads (exit 2 after
4,894 s, no relation between the registers found), as we expected, since the tiles' slots past
the edge do differ between the copies and no relation between registers says when they are read.
Its log line is kept in ``tools/README.rst``.

We also ran that job by hand with the option it suggests, which lets the unreset registers take
values chosen after the reset, and 1,800 s. It ended the
same way (exit 2 after 1,631 s, no relation found), and it found no run in which the designs
part.

Where the equivalence checker gave no answer, an induction proof with SymbiYosys stands in
(``tools/mutant_unit_proof.sh``, ``tests/proofs/mutant_9_miter.sv``). One copy of the lane combine
computes both first-flag vectors, the design's and the mutant's from the mutated head_room line,
and feeds them to two tiles. The equivalence checker first shows that this lane combine equals the design's lane
combine as one view and the mutant's as the other. A marker follows every slot whose sums may
differ between the tiles. The proof then shows that a marked slot never holds a drained column
and that the rows agree outside the marked slots, so the drains agree wherever they are read:

===========  ========================================================  ======  ===========
Task         Claim                                                     Result  Time
===========  ========================================================  ======  ===========
views        dual lane combine equals each lane combine (equivalence)  0, 0    10 s
cover        the mutant differs (W >= 16 and W = 8), a marked row      pass    245 s
             clears again
bounded      no marked slot drained, 30 cycles from reset              pass    391 s
control      the same for every cycle (k-induction, depth 4)           pass    59 s
data         rows and read drains agree (k-induction, depth 4)         pass    1,739 s
===========  ========================================================  ======  ===========

The control task holds the batch order as invariants: the FIFO's last flags and the issue count
against head_col, the current batch's column, count and first flags, and the marked slots, which
lie in slots 0, 1, 8 and 9 and only ahead of a batch at column 0. The proof covers every width
and every input sequence within the rules above, from a reset after which both copies power up
alike, and every later core reset. It does not cover the rules themselves, the tile's clock gates
(read as enables of their rows, as the equivalence checker reads them), scan, or the store and normalizer, whose
reading of the count was taken from the RTL. The proof was seen to fail once: with width[4] held
at 0 on the same line (a hand-made copy, which empties the first flags of batch 0 at W = 16), the
bounded task fails at step 8, in 7 s::

   SBY  9:46:18 [mutant_9_bounded] summary:   failed assertion mutant_9_miter._witness_.check_1869 at mutant_9_miter.sv:293.7-293.47 step 8

An earlier hand-made copy, with width[3] held at 0, also changes the drain count, and the views
check already refused it (exit 1 at upd_count[3]). The whole proof of mutant 9 took 41 minutes
on one thread.

With that, mutant 9 is proved equivalent on its unit under the stated rules, and mutant 4 stays
a survivor with only its write side proved.

Results
-------

The sign-off bench check (``--only lock,design,bench``) passes all 12 runs with these changes,
in 96 s of building and running. The narrow run grew from 26,400 to 31,280 core cycles and takes
0.25 s. Coverage stays at 100% of lines and 99.73% of branches (729 of 731).

Not run: the mutant check itself (about 100 minutes), gatesim on the netlists, and a whole
sign-off run. The new count of caught mutants (28 of 30 expected) rests on the hand-mutated runs
above until the next mutant check.

Control mutant 110 of release 1.2
---------------------------------

Release 1.2's mutant check draws control mutant 110 in lane 0's inverse transpose. It holds
``in_valid`` at 1 in the last-write term ``in_valid && in_index == 3'd7`` of ``dnr_transpose``
(instance ``g_lane[0].u_lane.u_inv_transpose``). Release 1.1's runs proved it equivalent, but on
the patched design the check's own proof gave no answer in its time, so it counted as a survivor
in every release 1.2 run. The check alone on the patched copy of this branch (``signoff run
signoff/dnr_eco1.toml --only mutants -j 2``, 1,132 s) drew it again and left it a survivor, with
the same 28 of 30 general and 19 of 20 control mutants caught::

   note: survivor 110 (control): ...dnr_transpose.sv:35: g_lane[0].u_lane.u_inv_transpose.in_valid stuck at 1 in 'in_valid && in_index == 3'd7', in the logic of g_lane[0].u_lane.u_inv_transpose.last_write

The mutant acts only in a cycle in which the inverse transpose sees row index 7 without a valid
row, and the lane never gives it one. The forward transpose clears its read index with a
window's last write and counts it up only while ``read_valid`` is high, so the index wraps from 7
to 0 as the read ends and is 0 whenever ``read_valid`` is low. From there the index and valid
travel together through the forward column engine, threshold-and-count and the inverse column
engine, whose pipeline registers load both in every cycle and reset both. A low ``in_valid`` at
the inverse transpose therefore always comes with index 0, whatever the lane's inputs are, and
the mutated term equals the original one in every cycle after a reset. Note that the same does
not hold at the forward transpose, whose index is the lane's row count and rests at 7 when a
window's rows stop after row 6. The window fetch never does that, but free lane inputs can.

Unit proof
~~~~~~~~~~

``tools/mutant_unit_proof.sh 110`` checks this on the lane as release 1.2 has it. The script
takes the release's sources from commit 765e2b4 with ``git archive`` and applies ECO 1's patch,
so later changes to ``rtl/`` do not move the proof. It then writes a copy of the lane with a
second inverse transpose beside the first, which takes the same valid, index and data and is the
mutant's (``tests/proofs/mutant_110_miter.sv``). Each transpose brings its whole state out on a
probe, the output registers included.

* The lane's inputs are free, and so is its reset after the first cycle, which is a reset.
* The data into both transposes is a free input, so the claim holds for any data, and the
  lane's datapath drops out of the model.
* Both transposes power up alike, since they stand for the one transpose of the mutated design.
* The claim is that both states are equal in every cycle after the first. Two invariants carry
  the induction: the forward transpose's read index is 0 while ``read_valid`` is low, and the
  inverse transpose's input index is 0 while its ``in_valid`` is low.

The random task runs release 1.2's lane against a lane whose inverse transpose is the mutant's,
from a start of zeros, and compares every output (``out_valid``, ``out_first``, ``out_wx``,
``out_weight``, ``survivors``, ``survivors_valid``) in every cycle. Most of its input is whole
windows, back to back or apart, with thresholds from 0 to far above the coefficients. About one
choice in 25 is a burst of fully random inputs, and one in 50 a reset of 1 to 4 cycles.

Results of one run of the whole script (698 s, one thread but for the proof task, whose base
case and induction run side by side):

=======  ==========================================  ===================  =======================  ======
Task     Check                                       Engine and depth     Result                   Time
=======  ==========================================  ===================  =======================  ======
random   every lane output, 20 seeds of 200,000      simulator            no difference            6 s
         cycles (330,666 windows, 16,835 reset
         cycles)
cover    a window's last write reaches the inverse   smtbmc z3, 60 steps  3 of 3 reached, at       44 s
         transpose, two windows leave it, and one                         steps 25, 35 and 36
         leaves after a later reset
bounded  equal state from the reset                  abc bmc3, 40 steps   pass                     483 s
proof    equal state in every cycle                  smtbmc z3,           pass (base case and      164 s
                                                     k-induction, 12      induction)
=======  ==========================================  ===================  =======================  ======

::

   SBY  7:29:05 [mutant_110_proof] summary: engine_0 (smtbmc z3) returned pass for induction
   SBY  7:29:05 [mutant_110_proof] summary: successful proof by k-induction.

The random runs also count the mutated term's inputs. The inverse transpose took 301,935 last
writes, and it never saw index 7 without ``in_valid``. The forward transpose did, 1,560 times,
which only the bursts of random input can cause.

The script was seen to fail on a bad input. A hand-made copy of the transpose with
``in_index == 3'd6`` in the same term, which ends each window's write one row early, failed every
random run at cycle 35, failed the bounded task at step 25 (141 s) and left the proof task with a
failed induction step (exit 4, 140 s). The simulator's line is kept in ``tools/README.rst``::

   SBY  6:41:07 [mutant_110_bounded] summary:   failed assertion mutant_110_miter._witness_.check_8430 at mutant_110_miter.sv:77.7-77.45 step 25

Mutant 110 is therefore proved equivalent on release 1.2's lane, for any lane inputs and resets
after a first reset, and so changes no output of the block. Lane 0 is the only path from the
transpose to the ports, and its clock gate stays open through reset, so the lane sees the reset
that the proof starts from. The proof does not cover scan, and the lane's clock is taken as
running (a stopped clock only removes cycles). Sign-off's mutant check still counts mutant 110 as a
survivor, since its own proof does not decide it on the whole design. No bench case was added,
because no input can make the mutant show.

Proofs after the move to tests/proofs
-------------------------------------

The miters, SymbiYosys files and tile environment of mutants 4 and 9 were moved from ``tools/``
to ``tests/proofs/``, because they name none of the four tools. The scripts that run them stay in
``tools/`` and now read them from there. After the move we ran the scripts again on one thread
each:

=============================================  ===============================================  =======
Script and task                                Result                                           Time
=============================================  ===============================================  =======
``mutant_unit_proof.sh 9``, every task         views 0 and 0, cover, bounded, control and data  1,696 s
                                               pass, as before (data 1,147 s)
``mutant_unit_proof.sh 4``, collision          pass, k-induction of depth 4                     586 s
``mutant_unit_proof.sh 4``, random             30 seeds of 1 M cycles, no assertion fails       505 s
``mutant_unit_proof.sh 4``, example            pass, 140 steps                                  591 s
``mutant_unit_proof.sh 4``, cover              stopped by a 2,700 s limit at step 108, two of   2,700 s
                                               three covers reached (steps 61 and 81)
``mutant_unit_equiv.sh 9``, 120 s wall         width 1 in 8 s, tile 0 against its own RTL in    133 s
                                               7 s and 2 against the design's after 111 s
=============================================  ===============================================  =======

The verdicts are those of the runs before the move: mutant 9 is proved on its unit, and mutant 4
has its write side proved. The cover task of mutant 4 is no proof, and its third cover (two
delayed reads and a fill from macro 7) was not reached by step 108. The unit equivalence of
mutant 9 was given 120 s in place of 5,400 s, enough to show that it reads the tile environment
from its new place, and it ended with no answer as before. Not run after the move: mutant 4's
bounded task (stopped before at step 57), the unit equivalence of mutants 4 and 26, which read
none of the moved files, and the whole-design script ``mutant_equiv.sh``, which reads none either.
