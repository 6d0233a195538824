Top level's long paths in the RTL
=================================

The trial placement of ``dnr3`` (record *Trial floorplan of the top level*) left four classes of
setup paths short in every placement and three more short at the default seed. This record holds
what we found in the RTL behind each of them, what we changed and the placements before and after.
Every layout figure here comes from ``make trial-route LEVEL=dnr3`` with four threads: setup at SS
on the global routes of the placed design, ideal clocks, 5% OCV. The seeded runs repeat the
placement stage from the same ``3_power.odb`` with ``-random_seed`` 7 or 3 given to every
``global_placement`` of the stage through a hook file in the build folder, and are not rebuilt by
make. "Before" is commit db9401e, "after" is commit 7125f40.

Causes
------

**Tile fill.** The tile registers each slot's fill a cycle before its read-add-write loop, as the
plan asks, but everything that made the fill sat in the cycle before that register: the lane
combine's row counter and batch registers, the store's macro number (``r0 + row``, an adder), an
8:1 select of four queue words (each already a 2:1 select by ``queue_head``), the phase select and
the combine's 8:1 slot rotation. The two classes (from ``row_count`` or ``current_r0``, and from
``queue_head``) are the two ends of that cone::

    -46.3 ps  390  u_lane_combine -> u_acc_tile  u_lane_combine.row_count[2] -> u_acc_tile.fill[228]
    -38.3 ps  164  u_carry_store -> u_acc_tile   u_carry_store.queue_head[11] -> u_acc_tile.fill[379]

**QP buffer.** In each serve step the buffer selected one of 288 entries for each block row and
compared the two values into ``column_max`` in the same cycle, about 18 cells.

**Normalizer room.** ``flush_ready`` was ``room >= 3`` and an empty enough flush queue, so the room
update waited for that compare, the accept and the accept's fan-out into the flush queue.

**Park read enable.** The line buffer found the macro of a parked row as ``park_rd_row % 10``
(and ``park_wr_row % 10`` for the writes) in the cycle that drives the macro pins.

**Reset pin to the pixel ready.** ``port_enable``, which comes from the ``core_rst_n`` pin, was
folded into each of the ready's terms rather than at the flop.

Fixes
-----

Row 0 of a batch leaves the lanes exactly 35 cycles after ``batch_issue``, so the lane combine
now asks for each row's fill two cycles ahead, from a delayed copy of ``batch_issue`` and a read
pointer of its own into its descriptor FIFO. The store registers the request as a one-hot macro
select and a zero flag, takes the words in the cycle before the row with an AND-OR under those
flops, and holds them in a new 408-bit ``fill_sums`` register. Only the slot rotation lies between
that register and the tile's ``fill``. The one-cycle loop and the tile are unchanged, and the
window latency stays 44. An assertion in the combine checks every request against the rows that
the lanes deliver. The first version (commit a5cb42d) took the fill a cycle ahead with the
request still decoded in the take cycle, and its default placement moved the long path to
``u_lane_combine.fill_r0[1] -> u_carry_store.fill_sums[361]`` (-235.9 ps), which led to the
registered select.

The QP buffer keeps the raw top and bottom values of each block column and compares them, with
the window's other column, in the last serve step. The block columns of each window are
registered in the first step. The serve still takes four steps.

``flush_ready`` is a register loaded from the next room and the next flush-queue use, which gives
the same value in every cycle. The normalizer sends the park and readout macros one-hot
(``park_wr_macro``, ``park_rd_macro``) beside the row numbers, kept by rotating counters, and the
line buffer asserts that they agree with the rows. The pixel ready takes ``port_enable`` last.

The specification's store section states the earlier take, and the back end's unit testbench
measured its store figures again: at ``LANES = 2`` the 48 x 16 stripe now owes 5 words with 3
cycles of fill slack (4 and 4 before), and every other figure is unchanged.

Results
-------

Synthesis of the top with the lanes boxed: 70,783 cells, 22,898 flops and 12,092.6 um2 before,
71,020 cells, 23,441 flops and 12,216.7 um2 after. The tile lost about 3,560 cells of fill cone to
the store, which gained about 3,960 and the fill register.

=======================================  ============================  ============================
Class, worst path on global routes (ps)  Before, seed default / 7 / 3  After, seed default / 7 / 3
=======================================  ============================  ============================
Lane combine to tile (fill)              -46.3 / -396.8 / -346.7       +20.3 / +25.8 / +19.7
Store to tile (fill)                     -38.3 / -246.0 / -289.4       not listed in any run
Inside the store, worst                  +6.9 / -148.9 / -157.3        -166.8 / -155.6 / -166.0
QP buffer, serve to column values        -32.2 / -111.9 / -157.9       -22.0 / -79.1 / +5.5
Normalizer to output port                -57.0 / -132.1 / -272.1       -116.5 / -88.8 / -71.4
Normalizer, worst inside                 -38.4 / -208.6 / -231.7       +22.9 / -184.2 / -31.0
Normalizer to line buffer                -31.6 / -23.5 / -64.0         +109.7 / +117.5 / +89.8
Input pins to line buffer                -30.6 / -196.3 / -157.9       -33.9 / -9.3 / -58.6
Store to normalizer (flush)              -0.2 / -207.2 / -277.9        -276.8 / -169.4 / -141.3
Placed WNS                               -37.8 / -239.4 / -338.7       -172.5 / -198.9 / -63.7
Placed TNS                               -4,319 / -56,676 / -80,397    -7,807 / -8,696 / -1,975
Global route WNS                         -57.0 / -396.8 / -346.7       -276.8 / -184.2 / -166.0
=======================================  ============================  ============================

The report takes the 5,000 worst endpoints and gives the worst path of each pair of units among
them, so a row can name different paths before and after, and "not listed" means that no endpoint
of the pair is among those 5,000. Inside the store the worst was a macro address or ``written_ok`` before the change and
is ``queue_head`` to ``fill_sums`` after it. Inside the normalizer it was ``room`` in the default
and seed 7 runs before the change and a divider stage at seed 3. After it, it is the readout
gearbox (default), a divider stage (seed 7) and the new ``flush_ready`` register's own loop
(seed 3). The input pins' worst was ``core_rst_n`` to the pixel ready at the default seed and
seed 3 before the change, and ``s_axis_pix_tvalid`` or ``tuser`` to the input counters in the
other runs. ``core_rst_n`` to the fetch's ``core_done_toggle`` is still -173.8 ps at seed 7.

The tile's fill from the combine and from the store is met at every seed, and the QP buffer and
the park read enable gained at every seed. Placed TNS fell from -56,676 to -8,696 ps at seed 7
and from -80,397 to -1,975 ps at seed 3, but the placed WNS is worse than before at the default
seed, because a new netlist moves the whole placement and the longest paths are now elsewhere. Two of them belong to the store's read-ahead queues, whose
words sit beside their eight macros along 200 um of the store row: both the fill take and the
flush to the normalizer gather one of them through the ``queue_head`` select::

    -276.8 ps  171  u_carry_store -> u_normalizer   u_carry_store.queue_head[4] -> u_normalizer.flush_queue[3][31]
    -166.8 ps  286  u_carry_store -> u_carry_store  u_carry_store.queue_head[14] -> u_carry_store.fill_sums[233]

Open
----

The target of 35 ps at every seed is not met. The next RTL step is the store's queues: keeping
each queue in fixed positions (the oldest word always in entry 0) removes the ``queue_head``
select from both gathers, and a register on the flush words before the normalizer's flush queue
would split the flush gather as the fill's was split. The normalizer's output registers still sit
with the output FIFO and the readout gearbox in the south-west corner, about 220 um from the east
pins (placement of the default run before the change, FIFO at x 76 um, ``m_axis_pix_tdata`` at
x 100 um). A register on the parked readout words inside the normalizer would let the gearbox and
the FIFO move east, but it changes when parked rows reach the output, so the specification's
readout timing would have to be checked first. The reset pin's paths are set by the distance from
the ``core_rst_n`` pin on the north edge and need the pin or the floorplan rather than the RTL.

Not run: clock tree, detailed routing and sign-off timing, equivalence, gate-level simulation,
coverage and mutants. The unit tests run were the back end's at two and three lanes, the front
end's ``small`` run and the normalizer's, and the top bench
(``signoff run signoff/dnr3.toml --only lock,design,bench``) passed all 12 runs on both commits
with throughput 100.69%, 1,510.4 samples per kcycle, no register-file stalls and a window latency
of 44.

Second round
------------

The second round starts from commit 7125f40 above (the "after" column there is the "before"
column here) and ends at commit 5a90ca0. The runs are made the same way, on four threads, with
the seeded placements started from each default run's own ``3_power.odb``. We measured the
design three times on the way: at commit df18975 (store queues, parked-word register and the
one-hot selects), at commit e624941 (the flush pops and the normalizer's credit paths) and at
commit 5a90ca0.

.. image:: dnr3_rtl_paths_seed7.png

The picture is the seed 7 placement at commit 5a90ca0, drawn by ``scripts/unit_picture.py`` from
its ``4_place.def``.

Causes
~~~~~~

**Store queue gathers.** Each read-ahead queue kept its words in a two-entry ring with a head
pointer, so both the fill take and the flush picked the oldest word through a ``queue_head``
select before gathering across the eight macros, about 200 um of store row. The flush word then
went straight into the normalizer's flush queue, and the flush's valid and pop went from the
queue counts through that gather and back to every macro in the same cycle::

    -276.8 ps  171  u_carry_store -> u_normalizer   u_carry_store.queue_head[4] -> u_normalizer.flush_queue[3][31]
    -166.8 ps  286  u_carry_store -> u_carry_store  u_carry_store.queue_head[14] -> u_carry_store.fill_sums[233]

**Normalizer's output.** The readout gearbox took the parked words straight from the line
buffer's read registers on the west edge. The gearbox, the output FIFO, the skid entry and the
``m_axis_pix_tdata`` flops therefore sat in the south-west corner (FIFO at x 76 um, output flops
at x 100 um in the default run at commit 7125f40), about 220 um from the east pins.

**QP buffer and threshold lookup.** The QP buffer decoded the block number in the same cycle
as the 288-entry select, and the fetch decoded ``lookup_index`` in the same cycle as the 64-entry
threshold select (-124.7 ps at the default seed, not named in the first round).

**Flush credit paths.** Once the store's flush had an output register, the store's worst path
ran from the word count's parity into that register (-76.3 ps at the default seed, commit
df18975), since the valid and the pop still gathered the queue counts across the row. The
normalizer's ``flush_ready`` waited for ``flush_valid`` through the room update (-96.6 ps at
seed 7, commit df18975) and for the output register's FIFO read (-87.6 ps at seed 7, commit
e624941).

Fixes
~~~~~

* The oldest word of each queue always stands in entry 0, and a pop moves the younger word
  forward, so the fill take and the flush read fixed entries under one-hot selects
  (commit 34de49d).
* The flush leaves the store from an output register (``flush_sums`` with its row, word and
  count). Its select is one-hot by macro and parity, and each macro moves it on and pops its own
  queue from the register's load enable, which comes from two flops. The register loads on that
  enable alone, so nothing gathered from the macro row comes back to the macros (commits
  34de49d, 70f3497, 57f0b4c and 5a90ca0).
* The normalizer registers each parked word once before the gearbox (``gear_data``), so the
  gearbox can leave the line buffer. A word is counted in flight until it is in the gearbox,
  which then holds four words in flight and two beats. The line buffer's release still follows
  the returned word (commit 7d91130).
* The gearbox beat and the FIFO's head row are one-hot. The room and ``flush_ready`` are worked
  out for both outcomes of a flush word, and the accept selects one. A FIFO read returns its room
  a cycle later from a flop (commits e624941 and b097e83).
* The QP buffer's column reads select by a one-hot block register shifted each step, and the
  fetch decodes the lookup into 64 one-hot flops a step ahead (commit df18975).

The one-cycle loop, the fill and the window latency of 44 are unchanged. The parked row's
readout requests are unchanged, and its beats leave a cycle later. The flush and the returned
room each take a cycle more. The specification states the queue order, the flush register and
the later return of room. Its store table at ``LANES = 2`` moved only in the two stripes with
random gaps, because the random draw follows the cycle count of the stripes before them: the
768 x 16 stripe now owes 4 words with 6 cycles of fill slack, and the 48 x 16 stripe 5 words
with 4 cycles. Commit 57f0b4c left a second driver on ``flush_select``, which the simulators
accepted and synthesis stopped on. Commit 5a90ca0 removes it, so 57f0b4c must not be built on
its own.

Results
~~~~~~~

Synthesis of the top with the lanes boxed: 71,020 cells, 23,441 flops and 12,216.7 um2 at
commit 7125f40, 70,557 cells, 23,786 flops and 12,057.1 um2 at commit 5a90ca0. The store grew
from 14,410 to 17,851 cells (the queues' shift), and the QP buffer shrank from 10,071 to 7,949.

=======================================  ============================  ============================
Class, worst path on global routes (ps)  Before, seed default / 7 / 3  After, seed default / 7 / 3
=======================================  ============================  ============================
Store to normalizer (flush)              -276.8 / -169.4 / -141.3      not listed / not listed /
                                                                       -56.3
Inside the store, worst                  -166.8 / -155.6 / -166.0      -33.2 / -174.9 / -28.6
Normalizer to output port                -116.5 / -88.8 / -71.4        -0.5 / -134.1 / -25.7
Normalizer, worst inside                 +22.9 / -184.2 / -31.0        +33.0 / -100.7 / -32.1
QP buffer, worst inside                  -22.0 / -79.1 / +5.5          +54.9 / +24.2 / +2.5
Window fetch, worst inside               -124.7 / -42.6 / -20.7        +4.6 / -121.6 / -131.5
Top level to line buffer                 -33.9 / -9.3 / -58.6          +13.4 / -115.8 / -69.3
Top level to window fetch                -91.8 / -173.8 / -23.7        -39.7 / -136.7 / -170.5
Top level to normalizer                  -220.0 / +1.2 / -2.3          +6.4 / -202.4 / -85.9
Stripe statistics, worst inside          +28.6 / -101.7 / +13.2        +58.9 / -325.7 / +26.8
Placed WNS                               -172.5 / -198.9 / -63.7       -46.4 / -336.1 / -200.3
Placed TNS                               -7,807 / -8,696 / -1,975      -88.5 / -42,626 / -2,720
Global route WNS                         -276.8 / -184.2 / -166.0      -39.7 / -325.7 / -170.5
Global route TNS                         -36,751 / -28,087 / -16,014   -143.4 / -59,132 / -1,961
=======================================  ============================  ============================

After the change the store's flush is met at the default seed and seed 7, and its worst at
seed 3 is one path into ``flush_ready`` from the flush count. The default run's worst output path
is a scan output, so no ``m_axis_pix`` path is worse than -0.5 ps there. Inside the store the
worst is the take's pop logic to the queue entries at the default seed and seed 3, and
``take_select`` to ``fill_sums`` at seed 7. The top level's rows count its pins and its own
flops. Before the change the worst paths into the fetch ran from ``m_axis_pix_tready`` (default
seed and seed 3) or ``core_rst_n`` (seed 7) to ``core_done_toggle``, and into the normalizer
from a scan input at the default seed. After it they run from ``core_rst_n`` to the port flops in
every run, except into the fetch at seed 7, where the top's reset flop reaches the stall counter
(-136.7 ps).

The placements in between show how far a new netlist moves the result:

========  ============================  ============================
Commit    Placed WNS, default / 7 / 3   Placed TNS, default / 7 / 3
========  ============================  ============================
df18975   -181.3 / -84.4 / -42.3        -1,344 / -810 / -1,122
e624941   -187.1 / -88.6 / -48.1        -3,062 / -316 / -624
5a90ca0   -46.4 / -336.1 / -200.3       -88.5 / -42,626 / -2,720
========  ============================  ============================

At commit 5a90ca0 the placed WNS of every run is a path from ``core_rst_n``::

    -46.4 ps   core_rst_n -> u_window_fetch.core_done_toggle          (default)
    -336.1 ps  core_rst_n -> u_normalizer.m_axis_pix_tvalid           (seed 7)
    -200.3 ps  core_rst_n -> u_window_fetch.core_done_toggle          (seed 3)

Floorplan
~~~~~~~~~

Three of the remaining classes come from where the units and pins land, not from the RTL.

**Reset pin.** The interface drops every port ready and valid at the first edge that samples
``core_rst_n`` low, so the pin reaches those flops through the port enable in the same cycle,
after 320 ps of input delay. In all three runs the pin lies at x 92.5 um on the north edge,
over lane 0, and the port flops lie under the lane column: ``core_done_toggle`` at (99.9, 88.0) and
``m_axis_pix_tvalid`` at (176.7, 77.0) in the default run. The net must pass around the lanes,
whose column spans x 39.3 to 222.5 um and y 90.7 to 207.4 um, so the path is over 200 um long
wherever the flops go. Seed 7 puts ``core_done_toggle`` at (226.1, 191.4) and
``m_axis_pix_tvalid`` at (91.5, 79.9), on opposite sides of the column. A pin nearer the gap
where the column can be passed, or room for the port flops by their own edges, would remove the
class. ``m_axis_pix_tready`` to ``core_done_toggle`` and ``stripe_busy`` is of the same kind,
since BUSY must fall at the edge that accepts the last output beat and the first input beat also
sets it.

**Units on the wrong side of the lane column.** At seed 7 the registers, with the 1,024 flops
of the shadow table at x 277 um, and the statistics unit are placed in the north-east corner,
while their AXI4-Lite pins are on the north edge between x 34 and 148 um. The normalizer's FIFO
(x 65 um), gearbox and output flops are placed in the south-west corner. Every seed 7 class
above that got worse (statistics, fetch, output port, reset) is a path across the lane column
between such units. The default and seed 3 runs keep the registers in the south-west corner and
the FIFO in the store channels at x 132 um.

**East strip full.** In the default run at commit e624941 the strip east of the lanes holds
7,775 um2 of cells on 11,756 um2 (66%, against the placement density of 0.68), and the
normalizer's FIFO, gearbox and output flops (1,391 um2 in that run) are placed in the south-west
corner. Where the FIFO lands in the store channels instead (default and seed 3 at commit
5a90ca0, x 132 um), the output paths are met.

Open
~~~~

The target of 35 ps at every seed is not met. At the default seed the global routes are
short by 39.7 ps with a TNS of -143.4 ps, and the placed WNS and the only global-route path worse
than -33.2 ps come from ``core_rst_n``. Seeds 7 and 3 are limited by the reset pin and by the
placement of whole units across the lane column, which region or pin constraints in the
floorplan would settle. The RTL classes that the first round left (the queue gathers, the QP
buffer, the threshold lookup, the flush handshake) are met or within 57 ps at the default seed
and seed 3. At seed 7 the fill take (``take_select`` to ``fill_sums``, -174.9 ps) and the
lookup's new one-hot load (``lookup_step`` to ``lookup_select``, -121.6 ps) are short, in the
placement that spreads the store control over the whole store row and the east strip and puts
the registers in the north-east corner. The fetch's ``queue_read_index`` to ``batch_issue``
(-131.5 ps at seed 3) was not looked at.

Not run: clock tree, detailed routing and sign-off timing, equivalence, gate-level simulation,
coverage and mutants. The proofs of mutants 4 and 9, whose miters instantiate the store and the
tile, were not run again. The unit tests run on every change that touches their units were the
back end's at two and three lanes (seed 1, and seeds 2 and 3 at three lanes on the last store
change), the front end's ``small`` and ``gate`` runs and the normalizer's (seeds 1 to 3). The
top bench (``signoff run signoff/dnr3.toml --only lock,design,bench``) passed all 12 runs after
every change, with throughput 100.69%, 1,510.4 samples per kcycle, no register-file stalls and a
window latency of 44. The bench ran once for commits 70f3497 and e624941 together, both of which
left the back end's and the normalizer's unit runs cycle for cycle as they were.
