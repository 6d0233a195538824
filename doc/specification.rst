===========================
Rumonge-DNR specification
===========================

Rumonge-DNR removes coding noise from decoded 10-bit video on its way from the frame store to the
scaler. It works on vertical stripes up to 768 samples wide. Every 8x8 window whose origin lies on
an even row and an even column is transformed with the HEVC 8-point integer basis, its small AC
coefficients are zeroed, and it is transformed back. Each output sample is the weighted mean of
the windows that cover it. The block is hardened as one flat ASAP7 macro, ``dnr``, with 18 SRAM
macros and two transform lanes (``LANES = 2``), the count that trial synthesis chose from the
range 2 to 4. The store and the combine take two or three lanes. The one layout is signed off at
two speed grades, core_clk at 1.41 GHz (709.2 ps, cfg_clk 1,418.4 ps) and at 1.5 GHz (666.6 ps,
cfg_clk 1,333.2 ps). At each grade cfg_clk is exactly twice the core_clk period, and the port
budgets are the same in picoseconds. Release 1.2 adds stripe statistics for the picture-quality
firmware as an ECO on that layout and leaves the data path as it was, so its output is
bit-identical to release 1.1.

The ports, stream formats and registers are given in *Rumonge-DNR interface*. The Python model
``model/dnr_model.py`` is bit-exact to the function below and is the reference for every test.


Function
========

A stripe is W samples wide and H rows tall. The core works on
``W = clamp(WIDTH & ~7, 8, 768)`` and ``H = max(HEIGHT & ~7, 8)``, so both are multiples of 8.
Window origins are ``r0 = 0, 2, ..., H-8`` and ``c0 = 0, 2, ..., W-8``. An interior sample is
covered by 16 windows, four in each direction. Samples near an edge are covered by fewer and are
averaged over the windows that exist. Along a row of a 16-wide stripe the counts are
1, 1, 2, 2, 3, 3, 4, 4, 4, 4, 3, 3, 2, 2, 1, 1 (the same holds down a column).

Each window goes through these steps:

#. Forward transform with the HEVC basis M, rows first, with the reference encoder's shifts for
   10-bit video (4 after the rows, 9 after the columns).
#. The window QP is the highest QP of the one, two or four coded 8x8 blocks that the window
   overlaps, that is of ``QP[br][bc]`` for ``br`` in ``{r0>>3, (r0+7)>>3}`` and ``bc`` in
   ``{c0>>3, (c0+7)>>3}``. QP bytes above 63 count as 63.
#. ``T = THRESHOLD[qp]`` from the active 64-entry table. Every AC coefficient with ``|C| < T``
   becomes zero. DC is always kept. N counts the AC coefficients that are non-zero afterwards.
#. Weight ``w = floor(64 / (1 + N))``, from 64 (N = 0) down to 1.
#. Inverse transform, columns first, with the standard's shifts (7, then 20 - 10 = 10) and its
   clip to 16-bit signed after the column stage.
#. Every position of the window adds w to the sample's weight sum Sw and ``w * x`` to its
   weighted sum S.

The output sample is ``y = clip(floor((2*S + Sw) / (2*Sw)), 0, 1023)``, the quotient rounded to
nearest with ties up. The floor is toward minus infinity. For example S = 5, Sw = 2 gives 3, and
S = -5, Sw = 2 gives -2, which the clip turns into 0.

Threshold 0 zeroes nothing, and the output is then close to the input but not always equal to it,
since the round trip of the integer basis is not exact (a window of samples 0 and 1023 can come
back 5 off). Threshold 0xFFFF zeroes every AC coefficient, since ``|C| <= 32736``, so every window
has N = 0 and w = 64.


Arithmetic
==========

.. math::

   E[r][k] = (\sum_c M[k][c]\,X[r][c] + 8) \gg 4, \qquad
   C[v][u] = (\sum_r M[v][r]\,E[r][u] + 256) \gg 9

.. math::

   G[r][u] = \mathrm{clip}_{16}((\sum_v M[v][r]\,C'[v][u] + 64) \gg 7), \qquad
   x[r][c] = (\sum_u M[u][c]\,G[r][u] + 512) \gg 10

Here v is the vertical and u the horizontal frequency, C' is C after the threshold, and every
shift is arithmetic. The widths below hold for every 10-bit input. The ranges come from
``model/bounds.py``, which derives them from the basis and fails if a field is too narrow.

=============================== =================== ===================================
Value                           Range               Field
=============================== =================== ===================================
Sample X                        0 .. 1023           10-bit unsigned
Row stage sum                   -261,888 .. 523,776 20-bit signed
E (row stage output)            -16,368 .. 32,736   16-bit signed
Column stage sum                -8.38 M .. 16.76 M  25-bit signed
Coefficient C                   -16,368 .. 32,736   16-bit signed, no clip
Threshold T                     0 .. 65,535         16-bit unsigned
N                               0 .. 63             6-bit
Weight w                        1 .. 64             7-bit unsigned
G (inverse column stage)        -19,966 .. 28,150   16-bit signed, clip never active
x (reconstruction)              -2,634 .. 3,657     13-bit signed, no saturation
w * x                           -168,576 .. 234,048 19-bit signed
Sw (weight sum)                 1 .. 1,024          11-bit unsigned
S (weighted sum)                within +-3,744,768  23-bit signed
Partial sum entry               {Sw, S}             34 bits, [33:23] Sw, [22:0] S
=============================== =================== ===================================

The clip after the inverse column stage is kept because the standard has it, although G never
reaches it. S and Sw are added in two separate fields with no carry between them.

Coefficient bound
-----------------

The rows of a window are independent, so each first-stage value reaches its own extremes. For
frequency k the extremes are 1023 times the sum of the positive and of the negative entries of
``M[k]``, shifted. That gives 0 .. 32,736 for k = 0, and at most 16,368 in magnitude for the AC
rows (k = 4 has the largest sum, 256). The column stage picks, for each row r, the extreme of
``E[r][u]`` that matches the sign of ``M[v][r]``. DC reaches 0 .. 32,736 (all samples 0 or
1023), and the largest AC magnitude is 16,368. Both fit 16-bit signed, so the forward transform
needs no clip. These bounds are exact.

Reconstruction bound
--------------------

The threshold keeps some set K of coefficients, DC always among them. Ignoring rounding, x at
position (r, c) is then a linear function of the window, ``x = sum X[i][j] * P_K(i, j)``, where
``P_K`` is the projection of the unit impulse at (r, c) onto the kept basis functions. The entries
of ``P_K`` add up to exactly 1 (only the DC function has a non-zero sum, and
``64 * 64 * 512 * 512 / 2^30 = 1``). With samples between 0 and 1023, x therefore lies in
``[-1023 (L - 1) / 2, 1023 (L + 1) / 2]``, where L is the sum of the magnitudes of ``P_K``.

We bound L in two ways, by the 64 entries and the 2-norm of ``P_K``, and by the complete
projection (almost the impulse itself) plus the 2-norm of the dropped part. The two 2-norms
share one budget, so one bound falls as the other rises, and their crossing gives L <= 6.15 for
every K and every position. The largest eigenvalue of ``M M^T`` (Gershgorin bound) covers the
basis not being exactly orthogonal. The rounding of the four stages adds at most 2.5 in
magnitude. The result is -2,634 <= x <= 3,657, which fits 13-bit signed [-4096, 4095] with at
least 438 to spare. The same argument in one dimension bounds G to -19,966 .. 28,150.

The bound holds for any set of kept coefficients, not only for those a threshold can select, so
it is not tight, but it is all that the 13-bit field needs. The model asserts the 16-bit and
13-bit bounds on every window of every case it runs.

Sum widths
----------

A sample collects at most 16 windows of weight 64, so Sw <= 1024 needs 11 bits. The weights of
one sample add up to Sw, so ``|S| <= 1024 * 3657 = 3,744,768``, inside the 23-bit signed range of
+-4,194,304. Even the full 13-bit range of x would fit, since ``1024 * 4095`` and ``-1024 * 4096`` are inside it. The divider
takes a 25-bit signed numerator ``2*S + Sw`` and a 12-bit denominator ``2*Sw``.


Processing order
================

Passes and batches
------------------

The core works through a stripe one origin row at a time. The windows of one origin row form a
pass, and pass r0 reads line-buffer rows r0 .. r0+7 and adds into partial sums of the same eight
rows. A pass holds ``NW = W/2 - 3`` windows. LANES consecutive windows form a batch, issued
together and run in lockstep, one window row per lane per cycle, so a batch lasts 8 cycles. A pass
has ``NB = ceil(NW / LANES)`` batches.

With L = LANES, batch b holds windows ``c0 = 2Lb + 2l`` for ``l = 0 .. L-1`` (those with
``c0 <= W-8``). It covers columns 2Lb .. 2Lb+2L+5, starts (first touches) columns
2Lb+6 .. 2Lb+2L+5, or 0 .. 2L+5 for batch 0, and completes columns 2Lb .. 2Lb+2L-1. The last batch
of a pass completes every column up to W-1.

At W = 768 and two lanes a pass has 381 windows in 191 batches, 1,528 cycles, and gives
1,536 output samples (rows r0 and r0+1). The last batch holds one window, and lane 1 is idle in it.

===== ================= ================= ============= ================
Batch Windows (c0)      Columns covered   Starts        Completes
===== ================= ================= ============= ================
0     0, 2              0 .. 9            0 .. 9        0 .. 3
1     4, 6              4 .. 13           10 .. 13      4 .. 7
2     8, 10             8 .. 17           14 .. 17      8 .. 11
b     4b, 4b+2          4b .. 4b+9        4b+6 .. 4b+9  4b .. 4b+3
190   760               760 .. 767        766 .. 767    760 .. 767
===== ================= ================= ============= ================

At W = 16 a pass has five windows in three batches. Lane 1 is idle in the third batch.

===== ================= ================= ============= ================
Batch Windows (c0)      Columns covered   Starts        Completes
===== ================= ================= ============= ================
0     0, 2              0 .. 9            0 .. 9        0 .. 3
1     4, 6              4 .. 13           10 .. 13      4 .. 7
2     8                 8 .. 15           14 .. 15      8 .. 15
===== ================= ================= ============= ================

Rows r0 and r0+1 are covered by the same windows of pass r0 and by none of the later passes, so
they complete column by column as the pass moves along. Rows r0+2 .. r0+7 go to the carried-row
store and come back as starting sums in the next three passes. The last pass (r0 = H-8) completes
all eight rows. Its rows H-6 .. H-1 are written to the store like any other and read out
afterwards (the flush). The store sends each flushed word to the normalizer from an output
register, one word a cycle while the normalizer is ready.

Batch counters
--------------

At two lanes a pass at W = 768 has ``NB = ceil(381 / 2) = 191`` batches, which a 7-bit number
cannot hold, while the descriptor that the sequencer hands to the back end carries a 7-bit
``batch_index``. It wraps at 128 and serves as a label only. Every unit that needs a batch's place
in its pass counts it itself, from the stripe start and the ``batch_last`` flag.

================ ============================================================= ====
Unit             Counts                                                        Bits
================ ============================================================= ====
dnr_window_fetch First column of the next batch, from 0 in steps of 2L. A       10
                 batch is the last of its pass when the column after it would
                 exceed W-8
dnr_window_fetch ``batch_index``, counted beside the column, wrapping at 128     7
dnr_lane_combine First column of the batch leaving the lanes, from 0 in steps   10
                 of 2L and back to 0 after ``batch_last``. It gives the slot
                 rotation, the first and drain flags and ``upd_col``
dnr_acc_tile     Nothing. ``upd_col`` leaves as ``norm_drain_col``, and
                 ``upd_index`` (``batch_index`` passed on) as
                 ``carry_drain_index``
dnr_carry_store  Batch number in the pass at issue, fill and drain, with the     8
                 word and offset of its first column. The last batch is
                 number NB-1, worked out from the captured width
dnr_carry_store  Batches issued and drained in the stripe, compared modulo      11
                 2048 to find whether a carried word is written
dnr_normalizer   Nothing. Drained sums are placed by ``norm_drain_col``
================ ============================================================= ====

The stripe sequence numbers that the store compares lie within two passes of each other, under
400 apart at two lanes, well inside the half range of 1024 that a modulo comparison allows. The
store's assertions compare the low 7 bits of its own batch numbers with ``batch_index``,
``fill_index`` and ``carry_drain_index``, which checks the order of the descriptors without
relying on them.

QP buffer
---------

The QP buffer keeps three block rows of the map in row slots of 96 entries of 6 bits. QP bytes
enter through a two-entry FIFO and are saturated to 63 on the way in. The slots form a queue
whose head is the upper block row of the current pass. Pass r0 reads block rows ``r0>>3`` and
``(r0+7)>>3``, so block row j is used by passes 8j-6 to 8j+6. It is freed after pass 8j+6 or
after the stripe's last pass, whichever comes first. While no slot is free the next block row
waits, and tready falls once the FIFO is full. For each batch the sequencer asks for, the buffer
reads the block columns that the batch's windows touch in both block rows and returns every
window's highest QP.

Take a 32 x 24 stripe, whose map is three block rows of four QPs and fits the buffer whole.

========= ================= ================= ===========================
Block row Received          Stored            Freed after
========= ================= ================= ===========================
0         20, 22, 30, 70    20, 22, 30, 63    pass 6
1         18, 25, 26, 24    18, 25, 26, 24    pass 14
2         40, 12, 12, 12    40, 12, 12, 12    pass 16, the last
========= ================= ================= ===========================

========== ============================================= ==========
Window     Blocks (block row, block column)              Window QP
========== ============================================= ==========
(0, 0)     (0, 0)                                        20
(0, 2)     (0, 0), (0, 1)                                22
(6, 10)    (0, 1), (0, 2), (1, 1), (1, 2)                30
(0, 24)    (0, 3)                                        63
(16, 24)   (2, 3)                                        12
========== ============================================= ==========

A taller stripe's block row 3 would wait in the stream until pass 6 has freed block row 0.

Maps and stripes pair in order. A map belongs to the next stripe that starts after the map
opened, or to the running stripe if that stripe started while no map was open, and the stripe
then waits for it. The map's length is H/8 block rows, with H as the stripe captured it, and the
map is closed once it has that many complete block rows. Before its stripe starts, a map takes
block rows as long as a slot is free.

The outcome of every malformed map at the port is listed in *Rumonge-DNR interface*, section
Malformed streams. Inside the buffer it comes from these rules, each of which sets STREAM_ERROR
where the interface says so:

#. While no map is open, a QP without tuser is dropped. A QP with tuser opens a map as entry 0 of
   block row 0.
#. A block row ends at a QP with tlast or at its 96th QP, and the next QP starts the next block
   row.
#. A window that reads past the end of a block row shorter than W/8 gets QP 0 for that entry.
   Entries beyond W/8 are stored and never read.
#. When the stripe starts, block rows beyond its H/8, a partly received one included, are
   discarded.
#. A QP with tuser while the open map still expects rows waits at the FIFO head until the map's
   stripe has started, so that its length is known and rule 4 has acted. If the map is then still
   short, the block row in progress ends at the QP before, every block row not received reads as
   QP 0, and the tuser QP opens the next map.
#. A core reset empties the buffer and closes any map, so the stream realigns at the next QP
   with tuser.

Accumulation tile
-----------------

The tile holds 8 rows by 16 slots of 34-bit partial sums in flops. Tile row k holds stripe row
r0+k, and column c lives in slot ``c mod 16``. A batch touches 2L+6 columns, which is 10 at two
lanes. The 16 slots were sized for the 14 columns of four lanes, the top of the accepted range, so
at two lanes six slots of every row hold no live column at any one time.

In the cycle that row k of a batch reaches the tile, the tile reads row k, and each slot s is
written with ``(first[s] ? fill[s] : old[s]) + contribution[s]``. Slots that the batch does not
touch get a zero contribution and keep their value. ``first`` marks the columns that the batch
starts. The fill is the column's starting sum for stripe row r0+k, which is

* zero in pass 0 (the store still holds the previous stripe or random data after reset),
* zero for tile rows 6 and 7, which no earlier pass has touched,
* otherwise the carried sum of stripe row r0+k from the store.

The new sums of the columns that the batch completes are taken from the adder outputs in the same
cycle and leave through two drain registers. Tile rows 0 and 1 drain to the normalizer and rows
2 .. 7 to the store. The contribution, the first flags and the fill are held in the tile's input
register in slot order, so the one-cycle loop is an 8:1 row read, a 2:1 fill select, a 34-bit add
in two fields and the row's flops.

Take W = 768 again. Batch 2 starts column 16, which shares slot 0 with column 0. Batch 0
completes column 0 in its row-k update at cycle t, batch 1 leaves slot 0 alone, and batch 2
updates row k sixteen cycles later, taking the fill instead of the old sum. The slot holds the
finished sum of column 0 for those sixteen cycles, which is harmless.

Why the fill moved to the first update
--------------------------------------

The first version of the design wrote a slot's starting sum through the fill port in the cycle its previous column was
drained. At W = 8, 16 and 24 that value does not exist yet at drain time. At W = 8, for example,
every pass is one batch over slots 0 .. 7, so pass r0+2's starting sums for tile row k would be
written when pass r0 drains tile row k. They are the carried sums of stripe row r0+2+k, which
pass r0 produces in tile row k+2, two cycles after that drain. Taking the fill at the column's
first update removes the dependency, and a batch simply waits until the carried words it reads
are written. Wide stripes never wait, because pass r0 has written a word hundreds of cycles
before pass r0+2 reads it.

Carried-row store
-----------------

The store is eight 256x128 single-port macros. Stripe row R lives in macro ``R mod 8``, and word j
holds columns 3j, 3j+1 and 3j+2 in bits [33:0], [67:34] and [101:68] (bits 127:102 are written as
zero). 256 words hold a 768-wide row exactly.

Pass r0 reads rows r0 .. r0+5 (fills of tile rows 0 .. 5, none in pass 0) and writes rows
r0+2 .. r0+7 (drains of tile rows 2 .. 7). These are eight different rows, one per macro. Rows
r0+2 .. r0+5 are read and written in the same pass, each word first read at its column's first
update and written at its last update, at least eight cycles later. A word written by pass r0 is
next read by pass r0+2.

At two lanes a batch advances four columns, which is a word and a third per row. A drain
therefore starts at phase 0, 1 or 2 of a word and writes one, one and two whole words in turn,
and the fills' fresh reads also come as one, one and two words (four in batch 0). Over a pass every
word of a row is read once and written once. At W = 768 the four macros that hold rows
r0+2 .. r0+5 see 512 accesses in a 1,528-cycle pass (33.5% of the port), and the macros of rows
r0 and r0+1, which only read, and of rows r0+6 and r0+7, which only write, see 256 (16.8%). The
store's schedule was laid out for three lanes, where the middle macros reach 50.4%, so two lanes
use two thirds of that load.

The store writes first. A drained tile row of a batch is 1 or 2 words, or 3 or 4 in the last
batch of a pass, whose last word is padded with zeros. The one or two sums past a drain's last
whole word wait in a shift register of six entries, one for each of tile rows 2 .. 7, and go out
with the same row of the next batch. Word w of a drain is written w cycles after the drain
arrives, through a write pipeline shared by all macros. A macro gets at most one drain per batch,
batches are at least 8 cycles apart, and a drain occupies its macro for at most 4 cycles, so
writes never wait and need no buffer. Reads for the fills are requested when a batch issues and
are served in every cycle in which the macro does not write, into a read-ahead buffer of two
queues of two words per macro (one for even and one for odd word addresses). The oldest word of
a queue is always in its first entry, and a pop moves the younger word forward, so the fill and
the flush read fixed entries. A fill takes two words, or four in batch 0. The four new columns of a later batch reach into a word that the next
batch needs as well, so that word stays in its queue.

A fill takes its words in the cycle before its row leaves the lanes and holds them in a register
of the store, so that only the slot rotation lies between that register and the tile's input
register. The lane combine knows the cycle in advance, because row 0 of a batch leaves the lanes
a fixed 35 cycles after ``batch_issue`` at three lanes: two serial reads, two registers and the
lane's 31 cycles. It asks for each row's fill two cycles before the row, from a delayed copy of
the issue and a read pointer of its own into the descriptor FIFO, and the store decodes the
request into a registered one-hot macro select for the take. An assertion checks every request
against the rows that the lanes then deliver. A word read in cycle x is in its queue from cycle x+2, so it must be read at
least three cycles before its row leaves the lanes.

The peak falls at a pass boundary. The last batch of pass r0 writes up to 4 words into each of
rows r0+2 .. r0+7, and batch 0 of pass r0+2, eight cycles later, reads 4 words of the same rows.
The worst width is W = 760, whose last batch (188, one window) starts at phase 2 and completes 8
columns, so with the 2 sums carried from batch 187 it writes 4 words (250 .. 253). The tightest
read is also there, for a macro of row r0+4 or r0+5. Its queues hold the last batch's words 252
and 253 and batch 0's words 0 and 1. With the last batch's fill of that macro at cycle c, its
writes take cycles c+4 .. c+7 and batch 0's fill comes at c+6, so words 2 and 3 use the free
cycles c+1 and c+2 and arrive with 2 cycles to spare. At W = 768 the last batch (190) holds one
word of its own and writes 3, and the slack is 3 cycles.

A batch is not issued while a macro it reads from owes more than 12 read words. That limit was
set for three lanes, where a macro owes at most 8 at full width. At two lanes a batch asks for
one or two words a row instead of two, and a macro owes at most 6, so the limit never acts and
leaves 6 words in hand.

The back end's unit testbench (``tests/unit/back``, seed 1) measures these figures at
``LANES = 2``, with every batch issued as early as ``store_ok`` allows and the fill taken a cycle
before its row. Fill slack counts the cycles between a word's arrival in its queue and its take.

=========== =========== ============ ================== =========== ==========
Stripe      Issue gaps  Store stalls Peak in 16 cycles  Words owed  Fill slack
=========== =========== ============ ================== =========== ==========
760 x 16    none        0            11                 6           2
768 x 24    none        0            9                  5           3
768 x 16    random      0            8                  4           6
48 x 16     random      0            9                  5           4
=========== =========== ============ ================== =========== ==========

The gaps of the random stripes come from one draw over the whole run, so a change that moves an
earlier stripe by a cycle also moves these two rows. Built at ``LANES = 3``, the same run gives at
most 14 accesses in 16 cycles, 8 words owed and 2 cycles of slack.

A batch is also issued only when the carried words it reads are written. The last new column of
batch b lies in a word that batch b+2 completes, so the words come from batch b+2 of the previous
pass (or its last batch), which is NB-2 batches earlier in issue order. Its writes are done about
50 cycles after it was issued, while at full rate the two batches lie ``8 (NB - 2)`` cycles apart.
Passes of up to seven batches (W <= 32) can therefore wait, and the wait counts in STALL_CYCLES.
Measured on 40-row random stripes (17 passes, seed 1) with the input always valid and the output
always ready, in the front end's whole-design run on the RTL of commit 0de2c8a:

========== ==== ==== ==== ==== ==== ==== ====
W          8    16   24   32   40   48   56
========== ==== ==== ==== ==== ==== ==== ====
Batches    1    3    5    7    9    11   13
Stall/pass 29.0 41.4 25.4 9.5  0    0    0
========== ==== ==== ==== ==== ==== ==== ====

Output rows
-----------

The output leaves in raster order, with tlast on every row. Rows r0 and r0+1 complete together,
column by column, as pass r0 moves along. Both are normalized, packed into 6-sample words and
parked in their own line-buffer macros, ``r0 mod 10`` and ``(r0+1) mod 10``, at the word index of
their columns. The fetch has finished with that word by then, because the batch that completes a
word's last column is the last batch to read the word. Take word 1 (columns 6 .. 11) at two lanes.
Batch 2 completes columns 8 .. 11, and batch 3 reads from word 2 on. A row keeps its parity in
macro R mod 10, so the even rows are parked through one write port and the odd rows through the
other.

Each row is read back in raster order, at most one word a cycle, and word j only after it has
been parked. Row r0 is read while pass r0 still reads later words of the same macro, so a readout
request waits in an 8-entry queue in the line buffer until a cycle in which the fetch leaves that
macro alone. The fetch reads a macro in at most ``WORDS`` cycles of every 8 (two at three lanes,
three at two and four), which leaves the readout at least 3 samples a cycle, well above the
LANES/4 samples a cycle at which a pass completes row r0.

Input rows r0+10 and r0+11 are the next rows for these macros. An input word is written once
the fetch has released the row below it in its macro, that row has been parked to its end, and
the readout has taken the same word of it. The end of the parking matters because a parking write
takes the macro's write port, and an input write in the same cycle would be lost. Take W = 56 at
three lanes, where a pass takes 72 cycles. Row r0+11 is written a few cycles behind the readout
of row r0+1, which follows row r0 at once, so the first words of row r0+11 are in place before
pass r0+4 starts, and passes run back to back from 56 wide.

A slow sink therefore holds the pipeline through the line buffer alone, without a stall signal
across the lanes. While the sink takes row r0+1, pass r0+2 runs on and parks rows r0+2 and r0+3.
The line buffer holds the eight rows of the running pass and the two rows being sent, so a pass
can run up to a pass ahead of the output, and the input waits only for a macro whose row has not
been sent.

Every beat leaves through the output FIFO of 30 beats (240 samples). The parked rows pass the
readout gearbox, a ring of 24 two-sample slots (48 samples) that turns 6-sample words into
8-sample beats and writes them into the FIFO. The gearbox keeps one sample stream across rows. A
row's last word holds 2, 4 or 6 samples, so a word fills the next 1 to 3 slots, and since every
row is a whole number of beats long, beat k always reads slots 4k to 4k+3. The readout therefore
moves to the next row with the request for a row's last word. Returned words cross the die through
two registers, from the line buffer on the west edge to the gearbox beside the output pins.

The store's flush rows H-6 .. H-1 pass through both dividers, about 2 samples a cycle, and from
there through an 8-sample staging row straight into the FIFO. They must leave behind every parked
beat. The gearbox counts the beats that it has written into the FIFO, so once it has written the
last beat of the third to last parked row, the beats that it still owes are the two last rows'
beats less those written since. When the FIFO's free room covers them, that many slots are held
for the gearbox in one step. Room, the held count and the beats in the FIFO are counters, so a
hold of all 30 slots is told from an empty FIFO. The staging row writes at a second pointer past
the held slots, a direct beat is read only once the gearbox has filled all of them, and the flush
takes words only after the hold and while the FIFO has room. If the sink holds the FIFO full
until the gearbox's last beat, the hold comes then, with nothing owed. The next stripe's gearbox
starts at the second pointer.

A stripe's geometry decides which rows are parked. At W = 96 the last two parked rows are 24 beats,
which leaves at least 6 slots for the first flush beats beside them. From 128 wide the two rows no
longer fit in the 30 slots, so the slots could only be held once most of row H-7 had been written,
and the flush would wait for it. On stripes wider than 96 the first flush row is therefore parked
as well, while the gearbox sends row H-7.

================================ ======================================
Output row                       Source
================================ ======================================
rows 0 .. H-7                    parked words, through the gearbox
row H-6, W > 96                  flush from the store, parked, through the gearbox
row H-6, W <= 96                 flush from the store, through the staging row
rows H-5 .. H-1                  flush from the store, through the staging row
================================ ======================================

A burst at the sink takes a beat every cycle, while the line buffer refills the gearbox at most
one word a cycle, a net loss of at least 2 samples a cycle. The 288 samples of the FIFO and the
gearbox last through a burst of well over 32 cycles at that rate. During the flush the block
makes 2 samples a cycle.

The testbench's ``sink_rate`` case measures a 768 x 40 stripe at threshold 0 from idle, with the
input valid in every cycle, counting the cycles of the edges that accept the first input beat and
the last output beat and those between. For a sink ready one cycle in five or six, and for one
always ready, its bound is the measured fill plus 5% over the rows up to H-7 at the lower of
LANES/2 and the sink's rate, and the six flushed rows at the lower of 2 samples a cycle and the
sink's rate. A sink ready in bursts can bunch its ready cycles so that no block reaches a bound
at its average rate, so that stripe is judged against an ideal block behind the same ready
pattern instead: one that makes each beat when the always-ready stripe made it, counted from its
own first input beat, and holds any number of beats. The bound is 2% above that block's cycles.
The figures come from the bench check of sign-off on the RTL of commit 9feb857 with the testbench
of 943da2a (``test=backpressure,sink_rate``, seed 4).

========================================= ======== ======= ========== =======
Sink                                      Offers   Cycles  Samples a  Bound
                                                           cycle
========================================= ======== ======= ========== =======
Always ready                              8.00     20,764  1.48       21,896
Ready one cycle in five                   1.60     21,827  1.41       22,504
Ready one cycle in six                    1.33     24,678  1.24       25,392
Ready in bursts of 1 to 32 cycles, idle   1.41     24,516  1.25       24,635
for 1 to 160 (ideal block: 24,152)
========================================= ======== ======= ========== =======

The bursty sink's pattern is random, and runs of the case alone (simulator, the same RTL and
testbench) show how its stripe varies with the seed. The bound at the sink's average rate is
printed for comparison.

====== ======== ======= ============ ======= ===============
Seed   Offers   Cycles  Ideal block  Bound   Average-rate
                                             bound
====== ======== ======= ============ ======= ===============
1      1.38     24,114  24,053       24,534  24,619
2      1.48     23,224  23,106       23,568  23,074
3      1.41     23,728  23,726       24,200  24,054
4      1.36     24,970  24,796       25,291  25,023
5      1.37     24,286  24,015       24,495  24,822
6      1.33     25,091  25,009       25,509  25,584
7      1.31     25,926  25,583       26,094  25,807
====== ======== ======= ============ ======= ===============

Every seed passes, from 0.01% (seed 3) to 1.3% (seed 7) above the ideal block. At seeds 2 and 7
the stripe stays above the average-rate bound, by 0.7% and 0.5%: at seed 2 the sink offers
almost the block's own 1.5 samples a cycle, and at seed 7 its bursts bunch up for longer than
the block can bank between them, a pass of parked rows and the 288 samples of the FIFO and the
gearbox.

Stripe boundaries
-----------------

The first beat of a stripe is accepted, and WIDTH, HEIGHT and the threshold table are captured,
only after the previous stripe's last output beat has left. Every stripe starts at
line-buffer macro 0 and finds the store free, so a new stripe can never use the previous stripe's
settings, cut its flush short, or overwrite line-buffer rows or carried words it still needs.
This matters for heights that are not multiples of 10 (H = 1080 ends in macro 9, but H = 1088
would end in macro 7). The cost is one pipeline drain between stripes, a few thousand cycles
against more than 545,000 for a full stripe.

Stripe statistics
-----------------

From release 1.2 the core measures each stripe for the picture-quality firmware, which adapts the
threshold table between frames and needs to know how much of each stripe the threshold left
standing. The unit ``u_stripe_stats`` (``dnr_stripe_stats``) sits beside the register block on
core_clk. It keeps two running sums over the stripe, the sum of N and the number of windows with
N = 0, and at the stripe's end copies them, with the window fetch's stall count and the lane
combine's worst window latency, into four held registers. The register block reads these as
AC_SURVIVORS, FLAT_WINDOWS, STALL_CYCLES and MAX_LATENCY (*Rumonge-DNR interface*, section Stripe
statistics). Up to release 1.1 the register block reads the fetch's and the combine's running
counters directly.

Each lane's threshold-and-count unit holds N in ``count``, which is valid in the one cycle of a
window in which that lane's own ``count_done`` is high. The unit takes both lanes' count and done
through one register stage, then adds a lane's count, and counts the window as flat if the count
is 0, only in a cycle in which that lane's done is high. Adding both counts whenever either lane
is done would be wrong, because a pass holds ``W/2 - 3`` windows, an odd number for every W. At
two lanes the last batch of every pass therefore has one window, and lane 1 still holds the count
of its previous one. At W = 16 and H = 8, for example, the windows at columns 0 to 8 go in
batches {0, 2}, {4, 6} and {8}. Adding both counts in the last batch would add N of window 6
twice, and if that window were flat FLAT_WINDOWS would read 6 instead of 5. A 768 x 1080 stripe
has 537 such batches, one a pass.

The fetch's busy flag falls at the edge D that accepts the stripe's last output beat, and the unit
copies at D+1. Every window of the stripe has been counted long before, since the flush and the
last output rows come after the last window. The next stripe's first beat is accepted at D+2 at
the earliest, and the running sums, the stall count and the worst latency all restart at the
edge after it, so a stripe's figures reach the held registers only at its own end. A core reset
clears the sums and the held registers with the rest of the core. A cfg reset does not touch
them, and a stripe that runs through it is copied at its end as usual.

======================= ====== ===========================================================
Value                   Bits   Largest value
======================= ====== ===========================================================
N of one window         6      63
Sum of N in one cycle   7      126, both lanes done
Sum of N (AC_SURVIVORS) 26     ``63 * 777,621 = 48,990,123``, below 2^26 = 67,108,864
Flat windows            20     777,621, below 2^20 = 1,048,576
======================= ====== ===========================================================

A stripe holds at most 381 windows a pass (W = 768) and 2,041 passes (HEIGHT = 4095 gives
H = 4,088), which is 777,621 windows, so neither sum can wrap or needs to saturate. STALL_CYCLES
keeps its 32-bit saturating count and MAX_LATENCY its 8 bits.

Nothing enters the tile's read-add-write loop or the 44-cycle window path. The unit's only loads
on existing logic are one flop input on each lane's ``count`` and ``count_done`` flops, and the
inputs of the held copies on the fetch's stall counter, the combine's worst latency and the busy
flag. Its adders start from its own register stage. The cycle's total of both lanes is
registered, and each running sum is kept in segments of five to seven bits whose carries enter the
next segment a cycle later, so that no cycle holds a long carry chain. The carries have settled
four cycles after the last window's count, long before the stripe's end. The ECO places the unit's cells in free sites
of release 1.1's routed layout without moving any existing cell.


Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Item
     - Size
     - Reason
   * - Line buffer
     - 10 macros of 128 words of 6 samples
     - A pass reads 8 rows while the output reads back the 2 rows of the pass before, whose
       macros then take the 2 rows that the next pass adds. 128 words of 6 samples hold 768
       samples, the widest row.
   * - Readout queue
     - 8 requests
     - The readout's credit, the gearbox's 48 samples, allows at most 8 words in flight.
   * - Readout gearbox
     - 24 slots of 2 samples
     - Holds the readout's 8 words in flight. Rows are whole beats, so a beat is always read
       from the same 4 slots, while a word of 2, 4 or 6 samples fills the next 1 to 3.
   * - QP buffer
     - 3 block rows of 96 QPs, 6 bits each
     - A pass reads block rows ``r0>>3`` and ``(r0+7)>>3``, and the stream fills the third.
   * - Tile
     - 8 rows of 16 slots of 34 bits, 4,352 flops
     - A batch touches 2L+6 columns, 10 at two lanes. The slots are sized for the 14 of four
       lanes.
   * - Carried-row store
     - 8 macros of 256 words of 3 sums
     - A pass touches rows r0 .. r0+7. 256 words of 3 sums hold 768 columns.
   * - Store read-ahead
     - 2 queues of 2 words per macro
     - A fill takes 2 words (4 in batch 0), and writes never queue.
   * - Drain port
     - 2L+6 sums, 10 at two lanes
     - The last batch of a pass completes every live column at once.
   * - Output FIFO
     - 30 beats, 240 samples
     - With the gearbox it carries a burst at the sink, which takes 8 samples a cycle while the
       line buffer returns at most 6. It holds the gearbox's last 24 beats of a stripe up to
       96 wide beside the first flush beats.

Timing
======

Window latency
--------------

From a window's first line-buffer read to its row 7 entering the tile takes at most 44 cycles,
counted from the first read of any word of the window and including both end cycles. The fetch
therefore re-reads every word a batch needs in that batch and never reuses a word read for an
earlier one.

Take t0 as the cycle of a batch's first read. At two lanes the fetch reads three words of each
row for every batch, although two batches in three need only two, so every window has the same
latency.

======== ================================================================
Cycle    Row 0 of the batch
======== ================================================================
t0       word 0 read from the line-buffer macro of row r0
t0+1     word 1 read from the same macro
t0+2     word 2 read, word 0 in the wrapper's output register (the macro reads on one edge)
t0+3     word 1 in the wrapper's output register, word 0 held
t0+4     word 2 in the wrapper's output register, words 0 and 1 held
t0+5     row 0 in the lane's input register, aligned to each lane's window
t0+35    row 0 leaves the lane, 30 cycles later, and is summed across the lanes
t0+36    row 0 in the tile's update register in slot order, tile row 0 updated
t0+43    row 7, seven cycles behind, updates tile row 7
======== ================================================================

The latency is therefore 44 cycles, exactly the limit, and both runs under Throughput measure 44.
The sum across lanes and the slot rotation feed the tile's update register directly, so the
one-cycle loop starts from flops next to the tile without a register of its own for the combine.
The fill words are taken a cycle earlier into a register of the store (section Carried-row store),
which keeps the store's word select off this cycle. The fetch reads two words a row at three lanes, which gives 43.

The lane's 30 cycles (``LANE_LATENCY`` in ``dnr_pkg``) are three registers in each of the four
engines, two 8-cycle transposes, one for threshold-and-count and one for the weight multiply. A
register added anywhere on this path must be paid for by an engine giving one up. The lane
combine keeps the worst latency of the stripe as ``update - read + 1``, and MAX_LATENCY reports
it (from release 1.2 that of the last completed stripe).

Issue rule
----------

A batch is *ready* when its line-buffer words have been written by the input and its QP block
rows are present. It is *issued* when, in addition, the store agrees (``store_ok``): the carried
words it reads are written, and no macro it reads from owes more than 12 read words. An issued
batch never stalls. Batches issue every 8 cycles at best, and a pass starts
directly after the one before. STALL_CYCLES counts cycles in which a batch was ready but not
issued for lack of a tile or store slot. The input writes a pass's two bottom rows into the
macros of the rows that the readout is sending (section Output rows). With the sink always ready,
those words are in place before the pass needs them from 56 wide on, so there a pass waits
neither for input rows nor for the output.

Throughput
----------

The goal is 99% of LANES/2 output samples a cycle, measured from the first input beat to the last
output beat of one 768 x 1080 stripe, with the input always valid and the output always ready.
The 1.5 GHz grade holds the same stripe to 99.6%, since 4K 120 Hz 4:2:0 needs 99.52% of LANES/2
at 666.6 ps.

At two lanes a pass takes 191 batches, 1,528 cycles, and yields 1,536 samples, 1.005 a cycle
against the 1.0 of LANES/2. The stripe has 537 passes, 820,536 cycles, and 829,440 samples, the
last six rows coming from the flush. The 99% bar allows ``829,440 / 0.99 = 837,818`` cycles, so
the overhead outside the passes may be at most 17,282 cycles. The main items are

* the fill: the first batch waits for words 0 and 1 of row 7, 674 input beats,
* the first window's latency, 44 cycles,
* the flush: six rows of 768 sums through two dividers, about 2,304 cycles,
* the readout of row H-7 and the output of the last row, a few hundred cycles.

That is about 3,100 cycles, leaving some 14,200 cycles (26 a pass) for gaps between passes. At
1.41 GHz two lanes give 1.41 G samples/s at most, short of the 1.49 G that 4K 120 Hz 4:2:0 needs.
At the 1.5 GHz grade they give about 1.51 G samples/s on the workload, enough for 4K 120 Hz 4:2:0
with about 1.1% to spare (*Rumonge-DNR integration notes*, section Speed grades).

The front end's whole-design run (``tests/unit/front/top_tb.sv``, threshold 0, seed 1) was run in
Verilator on the RTL of commit 0de2c8a. The stripe takes 824,091 cycles, which is 3,555 cycles of
overhead and well inside the budget. The testbench's workload run (``test=workload``, seed 1) is
the one recorded with the lane choice, on the RTL of commit 4a6e2f3 with the carried-row store of
commit ac51b4d.

================================== ==================== ========================
Figure (768 x 1080, two lanes)     Whole-design run     Testbench workload run
================================== ==================== ========================
throughput_pct                     100.65               100.65
rf_stall_cycles (STALL_CYCLES)     0                    0
window_latency_cycles (MAX_LAT.)   44                   44
================================== ==================== ========================


Clocks and resets
=================

========== ============ ============ ==========================================
Clock      1.41 GHz     1.5 GHz      Use
========== ============ ============ ==========================================
core_clk   709.2 ps     666.6 ps     datapath, streams, memories
cfg_clk    1,418.4 ps   1,333.2 ps   AXI4-Lite, registers, interrupt
========== ============ ============ ==========================================

cfg_clk is core_clk divided by two outside the block, from the same source and with rising edges
aligned, so at each grade its period is exactly twice that of core_clk. Paths between the clocks
are ordinary single-cycle paths without synchronizers. A signal from the core to the registers is a
level held for at least two core cycles, or a toggle, and a cfg pulse lasts two core cycles, so
events cross as toggles both ways. Up to release 1.1, STALL_CYCLES and MAX_LATENCY are the
exception. They are running counts, and a read samples them at one cfg_clk edge. From release
1.2 the held statistics change only at a stripe's end and at a core reset.

Each clock has its own active-low reset, ``core_rst_n`` and ``cfg_rst_n``, synchronous to that
clock and pipelined through two flops inside the block. No port accepts a transfer while the
logic behind it is in reset. The minimum length of each reset is 4 cycles of its own clock, which
covers the two pipeline flops and the two core cycles of a transfer between the clocks.

At power-up both resets are asserted, each for at least its minimum length, with cfg_rst_n
asserted no later than core_rst_n. Either may then be asserted alone at any time. The core's idle
pixel input reads ENABLE and a flop that tracks the cfg_clk phase, both of which only the cfg
reset sets. A core reset alone is therefore defined only once the cfg side has been reset since
power-up, and without that the four-state simulation shows s_axis_pix_tready unknown after it.

A core reset alone ends the stripe in progress and returns every core unit to idle. The output
stream stops, and a packet cut by the reset is not completed. The registers on cfg_clk, ENABLE
among them, the shadow table and the interrupt keep their values. The statistics are core flops
and clear to 0 (STALL_CYCLES and MAX_LATENCY up to release 1.1, all four from release 1.2), and
from release 1.2 a stripe cut by the reset is never copied. After the reset both input streams
are accepted and dropped until a beat with tuser, the pixel stream whatever ENABLE is.

A cfg reset alone clears the registers on cfg_clk, the shadow table and the interrupt status. The
stripe in progress finishes with the WIDTH, HEIGHT and active table that it captured, which are
held in core_clk flops. The statistics keep their values, and from release 1.2 the stripe in
progress is copied at its end even if the reset still lasts.


Modes and scan
==============

======== ===================== ==================== ==============================
Mode     Name in SDC, sign-off Clocks               Case analysis
======== ===================== ==================== ==============================
Function ``func``              as above             scan_en = 0
Shift    ``shift``             both at 10 ns        scan_en = 1
======== ===================== ==================== ==============================

The design has full scan in 16 chains. A chain holds flops of one clock only, so it needs no
lockup latches. The chains are shared between the clocks in proportion to their flops, with at
least one each, and are balanced in length. Release 1.1's layout has 32,605 flops, of which the
1,153 on cfg_clk (registers and the shadow table) make one chain, and the core flops make 15
chains of 2,096 or 2,097, a load of 21.0 us at 100 MHz. The clock gates (one per lane and one per
tile row) take scan_en on their test enable. The scan ports are in the RTL with scan_out tied low
and are stitched after placement. The flow's own SDC leaves scan_en free so that shift paths
through the gated branches get hold repair, and only the sign-off modes fix it by case analysis.

The stripe statistics of release 1.2 add 162 core_clk flops to the RTL: 12 for the lanes'
counts, 2 for their done flags, 9 for the cycle's totals, 46 for the running sums and 6 for the
carries between their segments, 1 for a delayed copy of the busy flag and 86 for the held
registers. They are scan flops spread over the 15 core_clk chains, so that
these stay within one flop of each other, and the chain table that the layout writes gives the
new lengths and inversions. The held registers load only at a stripe's end. Where synthesis turns
that enable into a clock gate, the gate takes scan_en on its test enable like the others.


Floorplan
=========

The outline is a rectangle 1.5 times as wide (west to east) as it is tall. It was sized at RTL
freeze so that the cells, the tap cells and the macros of the frozen netlist fill 62% of the core,
and it is fixed from then on. The die is 299.70 by 199.80 um (59,880 um2), with the core 2.16 um
inside it.

================================= ===== ================== =============
Macro                             Count Size (um)          Area (um2)
================================= ===== ================== =============
``fakeregfile_128x64`` (line buf) 10    8.36 x 33.6        2,809
``fakeram_256x128`` (store)       8     16.72 x 84.0       11,236
Total                                                      14,045
================================= ===== ================== =============

The areas below are those of the floorplan stage in the second whole sign-off run, read from its
stage report and log. That run laid out the netlist of the frozen RTL, which has 113,029 cells
and 19,070 um2 of cell area, or 21,447 um2 with every flop counted at the size of its scan twin
(the scan flop replaces it after the floorplan). The taps were estimated at two row ends and one
every 25 um in each of 724 rows.

================================================ ==============
Item                                             Area (um2)
================================================ ==============
Cells after scan                                 21,446.5
Macros                                           14,044.8
Taps, 10,136 of 0.029 um2                        295.6
Core needed, ``35,786.9 / 0.62``                 57,720.8
================================================ ==============

With the die at 1.5:1 and a 2.16 um margin, that core needs a die 199.77 um tall. The core height
is rounded to whole row pairs of 0.54 um, which gives 362 pairs (195.48 um), so the die is 199.80
um tall and 299.70 um wide. The core width of 295.38 um is exactly 5,470 sites, and the core of
57,740.9 um2 is 61.98% full on the estimate. The line-buffer band has no rows and takes no taps,
so the layout has 6,343 taps instead, and the utilization after scan is 61.79%.

The die is stated once in the layout settings, and the floorplan script takes it from there
rather than from the netlist. The script only checks that the core is a whole number of sites and
row pairs. A new synthesis therefore keeps the die, and its change in area shows as a change in
utilization. The floorplan check reads the DEF after the scan swap and fails when the die is not
the frozen outline or the utilization is more than one outline step from 62%. Neighbouring outlines at 1.5:1 differ by one
row pair in height and 0.81 um in width, which is 0.34 points of utilization on this core. From
61.79%, a later netlist may therefore gain about 320 um2 of cell area but lose only about 74 um2
before the check fails.

The line-buffer band (168 um of macros) and the store (84 um tall) both fit the core height with
room for the routing channels.

================================== =================================================================
Region                             Contents
================================== =================================================================
West band, 36 um                   Line buffer in two columns of five macros (168 um tall), mirrored
                                   so that the pins face east, with a routing channel beside each
                                   column. West pins cross the band on M6.
South-west                         QP buffer and input unpacking, scan pins on the south edge
North-west                         Registers and threshold tables, near the AXI4-Lite pins
Middle                             Window fetch beside the line buffer, then the two lanes as
                                   bands running west to east
Centre-east, above the store       Lane combine and the tile, kept compact, since the one-cycle
                                   loop has no useful skew
South-east, 84 um tall             Store as four mirrored pairs (about 212 um wide with the channels), each pair sharing
                                   one pin channel under the tile
East                               Normalizer and output FIFO beside the output pins, above the store
================================== =================================================================

Input streams enter on the west edge and the output leaves on the east. AXI4-Lite, the
interrupt, clocks and resets are on the north edge, with the clocks at its middle, and scan is on
the south. Signals are routed on M1 to M7, and M8 and M9 carry the power mesh, with M5 straps
over the macros down to their M4 pins.


Clock trees
===========

Both trees are built to one insertion target of at most 380 ps, matching the DMA and scaler trees
that the streams run flop to flop with, and the skew is held to 60 ps within each clock and
between the two. Single-cycle paths between the clocks see the difference of the two insertion
delays, which is why one target is used. The macros' clock pins are sinks of the core tree and
count in its insertion and skew. The project's own script measures both at every corner over
every sink, since the sign-off figures count registers only.

From release 1.2 the statistics flops hang on ungated core_clk leaf nets whose arrival lies near
the mean, to keep the skew within 60 ps at every sink. A leaf behind an existing gate would clock
them only while that gate is open. A gate that synthesis adds for them is driven from above the
leaves, as the released gates are, because a gate hung on a leaf near the mean would add its own
delay to the flops behind it and put them beyond the skew limit.


Power
=====

Static IR drop must stay within 3% of the supply on each rail at SS (18.9 mV at 0.63 V). The
macro currents for the IR analysis are the estimates below, because the kit's Liberty for both
macros is typical only. The same applies to every timing figure on a macro path, which carries a
10% derate.

=========================== ====== ============ ===========
Macro                       Count  Each (mW)    Total (mW)
=========================== ====== ============ ===========
``fakeram_256x128``         8      3.0          24.0
``fakeregfile_128x64``      10     1.5          15.0
Total                                           39.0
=========================== ====== ============ ===========

The standard-cell power comes from the workload run's activity and is not yet measured.


Derivative dnr3
===============

The derivative ``dnr3`` is module ``dnr`` with three lanes (``LANES = 3`` in ``dnr_pkg``) in two
levels. The lane, ``dnr_lane``, is hardened once and placed three times under the top, which
instantiates it with no parameter override as ``g_lane[l].u_lane`` behind its own clock gate
``g_lane[l].u_lane_gate``. The function is that of release 1.2, and the stripe statistics of
functional ECO 1 are part of the RTL. The sections above describe release 1.x at two lanes, and
where their figures depend on the lane count this section gives the three-lane ones.

At three lanes a batch steps six columns, exactly one line-buffer word, so the fetch reads two
words a row for every batch and every window starts at offset 0 of its word. A batch touches
``2 * 3 + 6 = 12`` tile columns, within the 16 slots. The carried-row store drains six columns,
two whole words, so no sums wait for the next batch, and the lane combine sums twelve columns.

Lane boundary
-------------

================= =================================================== ==== =========
Group             Ports                                               Edge Direction
================= =================================================== ==== =========
Clock and reset   ``clk`` (core_clk after the lane's gate), ``rst_n`` west in
Window in         ``in_valid``, ``in_first``, ``in_row[79:0]``,       west in
                  ``in_threshold[15:0]``
Weighted rows out ``out_valid``, ``out_first``, ``out_wx[151:0]``,    east out
                  ``out_weight[6:0]``
Count out         ``count[5:0]``, ``count_done``                      west out
Scan              ``scan_en``, ``scan_in[4:0]``                       west in
Scan              ``scan_out[4:0]``                                   west out
================= =================================================== ==== =========

Every lane output leaves a flop. The weighted rows come from the weight multiply's output
register, and ``count`` and ``count_done`` are the threshold-and-count unit's own flops. The
count is valid in the one cycle in which count_done is high, 24 cycles after the window's row 0
enters the lane.

In release 1.x the row butterfly of the forward row engine sat between the lane's inputs and its
first register. Once the lane is a level of its own, that path would cross the boundary with
logic on both sides, and its budget would have to be split between two layouts. The lane
therefore registers all 98 input bits (in_valid, in_first, in_row and in_threshold) before any
logic, and the path from the fetch's lane registers to the lane is a wire between two flops.
The row-index select on in_first now follows this register. In the lane's trial netlist (see
Figures at three lanes) every output is driven by a flop through one inverter, because the kit's
flops have only an inverted output, and in_valid and in_first pass one gate of their synchronous
reset. in_row and in_threshold reach their flops directly.

Latency and clock gate
----------------------

The input register makes ``LANE_LATENCY`` 31 cycles from row 0 in to row 0 out. It is the one
register that the window path could take, since the window latency at three lanes was 43 cycles
against the limit of 44.

======== ================================================================
Cycle    Row 0 of a batch at three lanes
======== ================================================================
t0       word 0 read from the line-buffer macro of row r0
t0+1     word 1 read from the same macro
t0+2     word 0 in the wrapper's output register
t0+3     word 1 in the wrapper's output register, word 0 held
t0+4     row 0 in the fetch's lane register, aligned to each lane's window
t0+5     row 0 in the lane's input register
t0+33    the lane combine asks the store for row 0's fill
t0+34    the store takes row 0's fill words into its fill register
t0+35    row 0 leaves the lane and is summed across the lanes
t0+36    tile row 0 updated
t0+43    tile row 7 updated
======== ================================================================

The window latency is therefore 44 cycles. At two or four lanes the fetch reads three words a
row, and the same lane would give 45, so those lane counts need an engine to give up a register
first.

The lane's clock gate is enabled from the cycle after the batch issues and stays open for
``GATE_CYCLES = WORDS + LANE_LATENCY + 12`` cycles, 45 at three lanes. Counting from the issue
cycle, row 0 meets the lane's input register in cycle ``WORDS + 3`` and row 7 leaves the lane in
cycle ``WORDS + LANE_LATENCY + 10``. The edge that ends that cycle must pass as well, so that
out_valid falls before the clock stops. This leaves two spare edges, as in release 1.x, because
the open time follows LANE_LATENCY.

Stripe statistics at three lanes
--------------------------------

``u_stripe_stats`` sits beside the registers and takes each lane's count and count_done through
one register stage. The rule of the section Stripe statistics holds unchanged: a lane's count is
added, and its window counted as flat, only in a cycle in which that lane's own count_done is
high. At three lanes a pass of ``W/2 - 3`` windows ends in a batch of one, two or three windows.
At W = 16, for example, the windows at columns 0 to 8 go in batches {0, 2, 4} and {6, 8}, and in
the second batch lane 2 still holds the count of window 4.

The lanes finish a batch together, so a cycle can add ``3 * 63 = 189``. A segment of b bits that
takes at most 2^b in a cycle never carries more than one, since ``(2^b - 1) + 2^b < 2^(b+1)``.
The low segment of AC_SURVIVORS is therefore 8 bits wide, and each higher segment takes only the
one-bit carry of the segment below, a cycle late.

================ =========== ================== =================================
Sum              Segment     Largest input      Largest total before the carry
================ =========== ================== =================================
AC_SURVIVORS     [7:0]       189                ``255 + 189 = 444``, below 512
AC_SURVIVORS     [13:8]      carry 1            ``63 + 1 = 64``
AC_SURVIVORS     [19:14]     carry 1            ``63 + 1 = 64``
AC_SURVIVORS     [25:20]     carry 1            never wraps (largest sum 48,990,123)
FLAT_WINDOWS     [4:0]       3                  ``31 + 3 = 34``, below 64
FLAT_WINDOWS     [9:5]       carry 1            ``31 + 1 = 32``
FLAT_WINDOWS     [14:10]     carry 1            ``31 + 1 = 32``
FLAT_WINDOWS     [19:15]     carry 1            never wraps (largest count 777,621)
================ =========== ================== =================================

With every threshold at 0 on noise, every window has N = 63. From 0 the low segment goes to 189,
then to 122 with a carry (378), then to 55 with a carry (311). The 7-bit low segment of release
1.2 gives 61, 122 and then 311, which needs a carry of two and loses 256. Four lanes add at most 252, so the same segments
hold for every lane count from 2 to 4, and the unit refuses to elaborate above that. The sums are
whole six cycles after the last count_done, long before the stripe's last output beat.

The unit testbench of the statistics (``tests/unit/stats/run.sh LANES``) runs stripes of 20,000
batches with every window at N = 63, which carries into every segment, stripes of random counts
whose last batch of each pass leaves lanes idle with stale counts, and stripes of flat windows
alone. It passes at 2, 3 and 4 lanes. With the 7-bit low segment of release 1.2 at three lanes it
reads AC_SURVIVORS as 1,340,419 against 3,777,795, and with counts added whenever any lane is
done it reads 3,778,753.

The unit has 170 core_clk flops at three lanes: 18 for the lanes' counts, 3 for their done flags,
10 for the cycle's totals, 46 for the running sums, 6 for the carries, 1 for the delayed busy
flag and 86 for the held registers.

Scan
----

The top keeps release 1.x's scan ports, ``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]``,
with scan_out tied low in the RTL. Each lane has ``scan_en`` and five segments, ``scan_in[4:0]``
to ``scan_out[4:0]``. Each of the 15 core_clk chains runs through exactly one lane segment and one
top segment, and the cfg_clk chain stays in the top. The top drives every lane's scan_en from its
own scan_en port. Synthesis turns wide enables inside the lane into clock gates (six in the
threshold-and-count unit in the lane's trial synthesis), and these take the lane's scan_en on
their test enable after scan insertion, as do the scan flops.

In the lane's RTL scan_in is unread and scan_out is tied low. The top wires lane ``l``'s
``scan_in[k]`` from its own ``scan_in[5*l + k]`` and leaves the lane's scan_out open, so chains 0
to 14 each begin with one lane segment and chain 15 holds the cfg_clk flops. The top's scan stage
joins each lane's scan_out pin to the top segment of its chain after placement, and the top
segment ends on the flop nearest the chain's scan_out pin. Because the connection into the lane
is in the RTL, equivalence compares the lanes' scan_in pins as they stand, where a tie in the RTL
made all 15 of them differ from the routed netlist.

The way from a scan_in pin on the south edge to a lane's first flop is some 150 um long and ends
behind the lane's own clock tree, which a 1.41 GHz cycle does not cover. The constraints therefore
leave the setup of paths from scan_in into the lanes untimed and keep their hold. The cfg_clk
chain's way from scan_in[15] to its first top flop stays timed. In functional mode scan_en is
low, so no register takes scan_in, which the equivalence checks of both levels prove with scan_en
held low. In shift mode the clock runs at 100 MHz, and the path has 10 ns.

Figures at three lanes
----------------------

The stripe figures come from the RTL of commit 9feb857, in the front end's whole-design run
(``tests/unit/front/top_tb.sv``, threshold 0, seed 1, ``make top`` and ``make top-wide``) in
Verilator, which compares every output sample with the model. The cycle counts run from the edge
that accepts the first input beat to the edge that accepts the last output beat. The lane figures
come from the RTL of commit 3cb5eff and ``make synth-unit UNIT=dnr_lane SYNTH_THREADS=2``, a
synthesis of the lane alone at 709.2 ps before scan insertion.

=================== ============== =========== ============ ==============
Stripe              Cycles         Throughput  STALL_CYCLES MAX_LATENCY
=================== ============== =========== ============ ==============
16 x 16             392            43.54%      158          44
24 x 16             438            58.45%      120          44
48 x 24             849            90.46%      4            44
64 x 40             1,710          99.81%      0            44
768 x 1080          549,083        100.71%     0            44
=================== ============== =========== ============ ==============

The 768 x 1080 stripe gives 829,440 samples in 549,083 cycles, which is 1,511 samples a thousand
cycles against the bar of 1,485. On narrow stripes a pass waits for the carried words of the pass
before it, which STALL_CYCLES counts. From 56 wide on, passes run back to back, so eight more
passes of a stripe take ``8 x 8 x NB`` cycles, where NB = ceil((W/2 - 3)/3) batches make a
pass: 576 at 56 wide, 640 at 64 and 704 at 72. The testbench's ``pass_rate`` case checks both.

=================== ============
Lane, synthesis     Figure
=================== ============
Cells               24,112
Flops               5,017
Cell area           3,720.7 um2
=================== ============

The plan estimated about 23,000 cells for the lane. The first synthesis of the whole block at
three lanes gave 22,716 cells a lane (run record *First synthesis of the whole block*), which had
neither the input register nor the count outputs and was optimised across the lane's border. The
5,017 flops include the 98 of the input register. Scan insertion adds no flops but replaces each
with its scan twin.

Lane layout
-----------

The lane is laid out once as a band with no macro, which the top level places three times over
the store. Its outline is set by coordinates, with the height chosen for the stack of three bands
and the width from the lane's own cells at the 62% starting utilization. The netlist of the lane
with its input register has 3,718.7 um2 of cells, or 4,084.5 um2 with every flop at the size of
its scan twin. With 22.0 um2 of taps and 20.0 um2 of spare cells that is 4,126.5 um2, which needs
a core of 6,655.6 um2. A core of 136 rows (36.72 um) is then 181.25 um wide, and we round it up to
181.440 um, a whole number of 0.432 um steps, so that every copy keeps its sites and its M3 to M5
tracks where the top level expects them. A margin of 1.08 um gives the die.

============================ ================================
Item                         Lane
============================ ================================
Die                          183.600 x 38.88 um (7,138.4 um2)
Core                         181.440 x 36.72 um, 1.08 um inside
Utilization after scan       61.94%
Rows and sites               136 rows of 3,360 sites
============================ ================================

========================================================== ==== =====
Pins                                                       Edge Layer
========================================================== ==== =====
``in_*``, ``rst_n``, ``count*``, ``scan_*``, ``clk``       west M4
``out_*``                                                  east M4
========================================================== ==== =====

The west pins are spread in bus order over the edge with ``clk`` in the middle, so that the
tree's root is central, and the east pins likewise. M4 has 0.048 um tracks, which gives the 119
west pins about six tracks each.

Port budgets
~~~~~~~~~~~~

Every lane input meets a flop and every output leaves one (see Lane boundary), so inside the lane
a port path is a port buffer, a short wire and the flop's setup or clock-to-output. The rest of
the period belongs to the top level, whose wires run from the fetch in the west strip to the
lanes and from the lanes to the combine in the east strip. The lane's constraints start from 60%
of the period outside the lane on every port, 425.5 ps at 709.2 ps, counted from the mean clock
arrival at the lane's registers, with a minimum of 0. These budgets are to be corrected from the
top level's placed arrivals. On the first layout the lane's worst setup slack at SS was +34.5 ps
at an input (``rst_n``) and +70.8 ps at an output (``count[0]``), so the lane could give up a
little more of the period to the top level if its wires need it.

Clock
~~~~~

The lane's tree is built to a fixed insertion, so that its Liberty model carries one figure that
the top level can plan for. The top level's tree delivers each lane's ``clk`` that much earlier
than its own sinks, and the 380 ps and 60 ps limits then hold over the sinks of both levels. The
tree is built from clusters of at most 40 sinks within 60 um with a skew bound of 15 ps, and the
tree stage adds buffers between ``clk`` and the root when the mean register arrival at SS comes
out below 162 ps. Its target is 170 ps, since no clustering that we tried brought the tree for
5,045 sinks below 162 ps. On the first layout the registers' mean arrival at SS is 172.9 ps with
10.8 ps of skew.

Power
~~~~~

=====  ========  ========  =============================================
Layer  Width um  Pitch um  Use
=====  ========  ========  =============================================
M1/M2  0.018     rows      rails on every row
M5     0.12      2.7       straps, one VDD and one VSS a pitch
M8     2.0       6.0       mesh and supply pins, 0.5 um from the die origin
=====  ========  ========  =============================================

The top level's M9 mesh runs over the lanes and lands on their M8 straps, and the top level's
own M8 stops at the lanes' edges. The lane has 1.0% of the 3% static drop, 6.3 mV at 0.63 V,
measured from its M8 pins. Most of the drop lies in the M1 and M2 rails between M5 straps, which
is why the lane's M5 straps stand at half the top level's pitch. With them sign-off reads 0.42%
on VDD and 0.33% on VSS on the first layout, with lane 0's power in the workload (19.8 mW at SS).

Scan and spare cells
~~~~~~~~~~~~~~~~~~~~

The lane's five segments are stitched by location, each from ``scan_in[i]`` eastward and back to
``scan_out[i]``, so both ends lie on the west edge. The 5,017 flops and 28 spare flops give five
segments of 1,009 flops. Every segment inverts, since each SDFH flop shifts its inverse and the
length is odd. The chain table lists the order.

The lane carries 14 groups of spare cells on a grid of two rows by seven columns, 20.0 um2 or
0.49% of its cells. A group holds two scan flops, a NAND2, a NOR2, two inverters, a buffer, an
AOI21 and a full adder, with every gate input on the group's own TIELO cell. Its cells are named
``spare_GG_KIND_N``, such as ``spare_07_aoi21_0``, so a metal-only change finds the group near its
logic with a query such as ``get_cells spare_*_aoi21_*``. The spare flops are on the clock tree
and in the segments, and only their D input is tied.

Top-level floorplan
-------------------

The top's die is 320.22 by 214.92 um with the core 2.16 um inside it (315.90 by 210.60 um, 5,850
sites by 780 rows), which is 1.5 to 1. It is sized so that the cells of both levels, every flop
at the size of its scan twin, their taps and spare cells, and the 18 SRAM macros fill 62% of the
core. The trial netlist gave 40,409.4 um2 (14,001.9 um2 of the top's own cells, taps and spares,
3 x 4,120.9 um2 for the lanes and 14,044.8 um2 of macros) and a die of 316.98 by 212.76 um. The
30-beat output FIFO took that to 41,031 um2, so the die grew by three row pairs and 45 sites, and
the staging row, the gearbox's slots and the flush packer of the fifth pass to 41,288 um2, one
row pair and 15 sites more (62.06%). Each lane counts at its cell area, not its outline of 183.600 by 38.88 um,
and the floorplan check counts it the same way.

The line buffer and the store keep release 1.x's places and orientations. Above the store row
(84 um) the core has 126.60 um, and the three lanes take 116.64 um of it, stacked north to south
with lane 0 to the north, so the lanes stand over the store and nowhere else.

============================== ======================================================
Region                         Place and contents
============================== ======================================================
Line-buffer band               x 2.16 to 29.74, the ten macros in two columns, no rows
Lane column                    x 39.312 to 222.912, the lanes abutting from y 92.88 to
                               209.52, no rows
Gap north of lane 0            y 209.52 to 212.76 over the column, clock trunk and
                               register interface, no rows
Channel over the store row     y 86.16 to 92.88 from the store's west end to the
                               column's east edge, routing only
West strip, south-west corner  Window fetch, line-buffer control, QP buffer, registers
                               and statistics unit
Store channels                 Store control
East strip                     x 223.99 to 318.06 above the store: lane combine, tile
                               and normalizer
Output end                     x 292.06 to 318.06 from y 119.24 to the core's top:
                               output FIFO, readout gearbox and its control, staging row.
                               x 308.06 to
                               318.06 from y 87.24 to 119.24: data flops of the skid
                               entry and the output register, next to ``tready``
============================== ======================================================

The output end's two boxes hold their registers, and the band also the gates whose inputs all
come from its registers (the FIFO's read select and the gearbox's beat select), and they keep
them beside the output pins. Left free, the placer drew the FIFO and the gearbox, which every parked row passes, to the
line buffer in the south-west corner, over 200 um from the output pins. The readout's requests,
credit and row count stay free by the line buffer, and the returned words' first register
stays free as well, so that the placer splits the way across the die. The data flops of the
output register take their enable from ``m_axis_pix_tready`` through clock gates, whose clock
arrives about 100 ps ahead of the flops' own, so those gates must stand within some 40 um of the
pin. The flops that ``core_rst_n`` clears (``tvalid``, ``tuser``, ``tlast`` and the skid entry's
valid flag) stay free, since the reset pin is on the north edge over the west strip.

A lane blocks M1 to M7 over its outline, and in the kit M5 and M7 run north to south, so nets
between the west and east of the column can pass only on M2, M4 and M6, around the lanes or under
them. Under the lanes the store macros leave only M6 (15.6 tracks a um), so the height that the
lanes leave above the store goes to a channel over the row rather than between the lanes. At the
line where two store macros stand back to back under the column, the margin under the core, the
M6 tracks over the store and the channel give about 1,590 tracks, against the 1,090 to 1,943 nets
that trial placements routed there, where the first floorplan, with channels between the lanes
instead, had about 1,320. The derivation and the trials are in the run record *Trial
floorplan of the top level*.

The input streams are on the west edge on M6 and the output stream on the east edge on M4 above
the store. On both edges the pixel stream's handshake (``tvalid``, ``tready``, ``tlast``,
``tuser``) takes the south end and its data bits follow north of it, and the QP stream takes the
north end of the west edge. The clocks are on the north edge within 5 um of its
middle. The AXI4-Lite pins, the interrupt and ``cfg_rst_n`` take the north edge over the band and
the west strip, and ``core_rst_n`` sits next to the lane column over the west strip, so that no
north pin but the clocks lies over the column, which has no rows for buffers. Scan is on the
south edge between the band and the store. The run record *Top level's placement against the
placer's seed* gives the reasons. The grid is release 1.x's, except that the top's
M8 and M5 straps stop at the lanes' edges and its M9 straps cross the lanes and land on their M8
supply straps, which are the lanes' supply pins.
