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
