=============================
Rumonge-DNR interface
=============================

The block has three AXI4-Stream ports on core_clk (pixels in, QP map in, pixels out), an AXI4-Lite
slave and a level interrupt on cfg_clk, two clocks with a synchronous reset each, and the scan
ports. The testbench checks the block against what is written here. The processing inside is
described in *Rumonge-DNR specification*.


Ports
=====

All inputs are sampled and all outputs are launched on the rising edge of the clock given. Every
output is driven from a flop.

======================= === ===== ========= ======================================================
Port                    Dir Width Clock     Use
======================= === ===== ========= ======================================================
core_clk                in  1               1.41 GHz (709.2 ps) or 1.5 GHz (666.6 ps)
cfg_clk                 in  1               core_clk / 2, same source, rising edges aligned
core_rst_n              in  1     core_clk  active low, synchronous
cfg_rst_n               in  1     cfg_clk   active low, synchronous
s_axis_pix_tdata        in  80    core_clk  8 samples, sample i in bits 10i+9 .. 10i
s_axis_pix_tvalid       in  1     core_clk
s_axis_pix_tready       out 1     core_clk
s_axis_pix_tuser        in  1     core_clk  first beat of a stripe
s_axis_pix_tlast        in  1     core_clk  last beat of each row
s_axis_qp_tdata         in  8     core_clk  one QP, unsigned
s_axis_qp_tvalid        in  1     core_clk
s_axis_qp_tready        out 1     core_clk
s_axis_qp_tuser         in  1     core_clk  first QP of a stripe's map
s_axis_qp_tlast         in  1     core_clk  last QP of each block row
m_axis_pix_tdata        out 80    core_clk  as s_axis_pix_tdata
m_axis_pix_tvalid       out 1     core_clk
m_axis_pix_tready       in  1     core_clk
m_axis_pix_tuser        out 1     core_clk  first beat of a stripe
m_axis_pix_tlast        out 1     core_clk  last beat of each row
s_axil_awaddr           in  12    cfg_clk   byte address
s_axil_awvalid          in  1     cfg_clk
s_axil_awready          out 1     cfg_clk
s_axil_wdata            in  32    cfg_clk
s_axil_wstrb            in  4     cfg_clk
s_axil_wvalid           in  1     cfg_clk
s_axil_wready           out 1     cfg_clk
s_axil_bresp            out 2     cfg_clk   always OKAY (0)
s_axil_bvalid           out 1     cfg_clk
s_axil_bready           in  1     cfg_clk
s_axil_araddr           in  12    cfg_clk   byte address
s_axil_arvalid          in  1     cfg_clk
s_axil_arready          out 1     cfg_clk
s_axil_rdata            out 32    cfg_clk
s_axil_rresp            out 2     cfg_clk   always OKAY (0)
s_axil_rvalid           out 1     cfg_clk
s_axil_rready           in  1     cfg_clk
irq                     out 1     cfg_clk   level
scan_en                 in  1               scan shift enable, 0 in functional use
scan_in                 in  16              scan chain inputs, unused before stitching
scan_out                out 16              scan chain outputs, tied low before stitching
======================= === ===== ========= ======================================================

The AXI4-Lite port has no protection signals (awprot, arprot).


Streams
=======

Pixel input and output
----------------------

A beat carries 8 consecutive samples of one row, the lowest column in bits 9 .. 0. A row of a
W-wide stripe is W/8 beats, and a stripe is H rows in raster order. tuser marks the first beat of
the stripe and tlast the last beat of every row. The output has exactly the same format and
carries the same W x H samples.

QP map
------

Each beat carries the QP of one coded 8x8 block. A block row is W/8 QPs from left to right, and a
stripe's map is H/8 block rows. tuser marks the first QP of the map and tlast the last QP of every
block row. QP bytes above 63 count as 63. The map runs one block row ahead of the pixels (see Backpressure).

Example
-------

A 16 x 8 stripe is 16 input beats, two a row, and a map of two QPs.

===== ===================== ===== ===== ==========================
Beat  Samples (row, cols)   tuser tlast Note
===== ===================== ===== ===== ==========================
0     row 0, 0 .. 7         1     0     first beat of the stripe
1     row 0, 8 .. 15        0     1
2     row 1, 0 .. 7         0     0
3     row 1, 8 .. 15        0     1
...   ...                   0     ...   tlast on every odd beat
15    row 7, 8 .. 15        0     1     last beat of the stripe
===== ===================== ===== ===== ==========================

===== =========================== ===== =====
Beat  QP                          tuser tlast
===== =========================== ===== =====
0     block (0, 0), columns 0..7  1     0
1     block (0, 1), columns 8..15 0     1
===== =========================== ===== =====

If beat 0 carries samples 100, 101, ..., 107, then ``tdata = {107, 106, ..., 101, 100}`` with
sample 100 in bits 9 .. 0 and 107 in bits 79 .. 70. The output stripe is 16 beats with the same
tuser and tlast pattern.


Registers
=========

The registers are 32 bits wide at byte addresses on cfg_clk. Address bits 1:0 are ignored. wstrb
enables each byte of a write. Unmapped addresses read as 0 and ignore writes, bits outside the
fields listed read as 0, and every response is OKAY. The table gives the map of release 1.2. Up to
release 1.1, AC_SURVIVORS and FLAT_WINDOWS are unmapped, and STALL_CYCLES and MAX_LATENCY behave
as described under Stripe statistics.

.. list-table::
   :header-rows: 1
   :widths: 10 14 7 16 7 46

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Meaning
   * - 0x000
     - CTRL
     - RW
     - [0] ENABLE
     - 0
     - The core may start a new stripe
   * - 0x004
     - WIDTH
     - RW
     - [9:0]
     - 768
     - Stripe width. The core uses ``clamp(WIDTH & ~7, 8, 768)``
   * - 0x008
     - HEIGHT
     - RW
     - [11:0]
     - 1080
     - Stripe height. The core uses ``max(HEIGHT & ~7, 8)``
   * - 0x00C
     - STATUS
     - RO
     - [0] BUSY
     - 0
     - A stripe is in the core, from its first input beat until its last output beat is accepted
   * - 0x010
     - IRQ_STATUS
     - RW1C
     - [0] DONE, [1] STREAM_ERROR
     - 0
     - DONE: a stripe's last output beat was accepted. STREAM_ERROR: a malformed stream was seen
   * - 0x014
     - IRQ_ENABLE
     - RW
     - [1:0]
     - 0
     - ``irq = |(IRQ_STATUS & IRQ_ENABLE)``
   * - 0x018
     - STALL_CYCLES
     - RO
     - [31:0]
     - 0
     - Cycles of the last completed stripe in which a ready batch waited for a tile or store slot,
       saturating
   * - 0x01C
     - MAX_LATENCY
     - RO
     - [7:0]
     - 0
     - Worst window latency of the last completed stripe, in core cycles
   * - 0x020
     - STRIPE_COUNT
     - RO
     - [15:0]
     - 0
     - Stripes completed since cfg reset, wrapping
   * - 0x024
     - AC_SURVIVORS
     - RO
     - [25:0]
     - 0
     - From release 1.2. Sum of N over every window of the last completed stripe
   * - 0x028
     - FLAT_WINDOWS
     - RO
     - [19:0]
     - 0
     - From release 1.2. Windows of the last completed stripe with N = 0
   * - 0x100 + 4i
     - THRESHOLD[i]
     - RW
     - [15:0]
     - 0
     - Shadow threshold for QP i, i = 0 .. 63

WIDTH and HEIGHT read back exactly as written, including the low bits that the core ignores.
THRESHOLD reads return the shadow table. STALL_CYCLES and MAX_LATENCY count core cycles, and
MAX_LATENCY is the number of cycles from a window's first line-buffer read to its row 7 entering
the accumulation tile, both cycles included. N is a window's count of AC coefficients left after
the threshold, the count that sets its weight (*Rumonge-DNR specification*, section Function).
The reset values of the four statistics registers are those of a core reset, since a cfg reset
leaves them alone.

Write and read timing
---------------------

The slave takes one write and one read at a time, and the two channels are independent. AW and W
may arrive in either order or together. A write changes its register, and bvalid is asserted, at
the first cfg_clk edge after the edge that completes the later of the AW and W handshakes. A read
returns the value that the register holds at the end of the cfg_clk cycle after its AR handshake,
and rvalid is asserted one cycle after that. A register that changes at the edge ending that cycle
gives its old value. With bready and rready held high, a write takes three cycles and a read three
cycles before the next one is accepted.

A read and a write to the same register whose handshakes (the later of AW and W for the write)
fall in the same cycle give the old value to the read. A read whose AR handshake is at least one
cycle after the write's gets the new value.

The interrupt follows IRQ_STATUS and IRQ_ENABLE one cfg_clk cycle later. When hardware sets a
status bit in the same cycle as a write clears it, the bit stays set.


Stripe start and settings
=========================

The pixel input is in one of three states. It is *running* from a stripe's first beat to the
stripe's last input beat by the captured width and height, and beats are then accepted as the line
buffer has room. It is *finishing* from there until the stripe's last output beat has been
accepted by the sink, and tready is low meanwhile. It is *idle* otherwise, which includes the
time after every reset.

While the input is idle, a beat without tuser is accepted and dropped whatever ENABLE is, and it
sets STREAM_ERROR. A beat with tuser is the first beat of a stripe and is accepted only under two
conditions:

* the accepting core_clk edge is also a cfg_clk edge, and
* ENABLE holds 1 in the cfg_clk cycle that ends at that edge, and cfg_rst_n was sampled high at
  the cfg_clk edge that begins it.

Until then the beat waits with tready low. The rule for tready in an idle cycle follows from this.
tready is high in a core cycle that ends on a cfg_clk edge if the second condition holds for that
edge, and in the cycle after an idle cycle in which a beat without tuser was offered and not
accepted. It is low in every other idle cycle. With ENABLE at 1 and no beat offered, tready is
therefore high in every other cycle. A beat without tuser is accepted at the latest at the end of
the cycle after the first idle cycle in which it is offered, and the source must hold it unchanged
meanwhile, as AXI4-Stream requires.

At the edge A that accepts the first beat, the core captures WIDTH, HEIGHT and the shadow table
into its own flops and runs the stripe with those values to its end. It captures the register
values of the cfg_clk cycle that ends at A, which are the values that the ENABLE condition reads.
In terms of bvalid, which rises at the cfg_clk edge at which a write changes its register (see
Write and read timing):

============================================ =======================================================
Event, at cfg_clk edge E                     Outcome
============================================ =======================================================
Write with bvalid asserted at E, E < A       Captured by the stripe that starts at A
Write with bvalid asserted at E = A          Not captured. The next stripe takes it
ENABLE written 1 (was 0)                     tready can rise at E+1, a first beat is accepted at E+2
                                             at the earliest
ENABLE written 0 (was 1)                     A first beat is accepted at E at the latest. Beats
                                             without tuser are still dropped
cfg_rst_n first sampled low at E             A first beat is accepted at E at the latest, with the
                                             settings from before the reset, and none after it
                                             until software sets ENABLE again
============================================ =======================================================

Here E+1 and E+2 count core_clk edges. Clearing ENABLE does not affect a stripe that has started.
For example, with cfg_clk edges at core edges 10, 12 and 14, a write of ENABLE = 1 whose bvalid
rises at edge 10 lets tready rise at edge 11 and a waiting first beat be accepted at edge 12, and
that stripe captures every write whose bvalid rose at edge 10 or earlier. A write whose bvalid
rises at edge 12 goes to the next stripe.

The block holds one stripe at a time. BUSY rises at the edge that accepts the first beat and falls
at the edge D that accepts the last output beat. The input becomes idle at D+1, so the next
stripe's first beat is accepted at the first cfg_clk edge from D+2 on. DONE is set, and
STRIPE_COUNT counts up, at the first cfg_clk edge after D+1, and irq follows one cfg_clk cycle
later. From release 1.2 the statistics registers take the stripe's figures at D+1 (see Stripe
statistics).

A QP map belongs to a stripe in order. A map belongs to the next stripe that starts after the
map opened, or to the running stripe if that stripe started while no map was open, and the stripe
then waits for it. The map is H/8 block rows long, with H as the stripe captured it, and it is
closed when it has that many complete block rows. A map may open and fill the buffer before its
stripe starts.


Stripe statistics
=================

STALL_CYCLES, MAX_LATENCY, AC_SURVIVORS and FLAT_WINDOWS describe one stripe. From release 1.2 the
core keeps running figures of the stripe in progress, which software cannot read, and copies all
four into the registers when the stripe ends. The registers then hold until the next stripe ends,
so a read made after DONE returns the stripe that set DONE, even when the next stripe has already
started.

========================== ============================================ ===========================
Register                   Up to release 1.1                            From release 1.2
========================== ============================================ ===========================
STALL_CYCLES, MAX_LATENCY  Running count, cleared one core_clk edge     Figure of the last
                           after a stripe's first beat and kept after   completed stripe, copied
                           its end until the next stripe clears it      at its end
AC_SURVIVORS, FLAT_WINDOWS Unmapped, read 0                             As above
========================== ============================================ ===========================

In release 1.1 the next stripe's first beat can be accepted at D+2 and clear the counters at
D+3, before irq rises, so software that reads them after irq can get part of the next stripe.

Copy at the stripe end
----------------------

With D the core_clk edge that accepts the stripe's last output beat, the copy is made at D+1.
DONE is set at the first cfg_clk edge after D+1 (D+2 or D+3), and irq rises one cfg_clk cycle
later. The next stripe's first beat is accepted at D+2 at the earliest, and its running figures
restart at the edge after that beat, so they reach the registers only at that stripe's own end.
Under the read rule in Write and read timing, a read whose data is registered at D+1 returns the
previous stripe's figures, and every later read returns the new ones. Every read whose AR
handshake comes after DONE or irq has been seen therefore gets the completed stripe.

With cfg_clk edges at the even core_clk edges:

========================================== ======= ========
Event (core_clk edge)                      D = 9   D = 10
========================================== ======= ========
Copy into the four registers               10      11
DONE set, STRIPE_COUNT counted             12      12
irq high                                   14      14
Next stripe's first beat, at the earliest  12      12
Its running figures restart                13      13
First read data edge with the new figures  12      12
========================================== ======= ========

A read of AC_SURVIVORS registered at edge 12 already returns the new figure, while a read of
IRQ_STATUS registered at the same edge still shows DONE at 0.

As an example of the figures, with every threshold at 0xFFFF every window has N = 0, and a
768 x 1080 stripe (381 windows in each of 537 passes) gives AC_SURVIVORS = 0 and
FLAT_WINDOWS = 204,597.

Statistics and resets
---------------------

A core reset clears the statistics registers two core_clk edges after the first edge that
samples core_rst_n low, and they stay 0 while it lasts. The AXI4-Lite port is not in reset and
goes on serving reads, so a read registered at or before that edge still returns the old values.

======================== ========================================= =================================
Reset                    STALL_CYCLES, MAX_LATENCY up to release   All four from release 1.2
                         1.1
======================== ========================================= =================================
core_rst_n alone         Read 0 until the next stripe counts       Read 0 until a stripe completes
                                                                   after the reset
core_rst_n in mid-stripe Read 0, and the cut stripe's counts are   Read 0. The cut stripe is never
                         lost                                      copied
cfg_rst_n alone          Not affected, and a running stripe goes   Keep their values, and a running
                         on counting                               stripe is copied at its end
Both together            As core_rst_n alone                       As core_rst_n alone
======================== ========================================= =================================

A core reset also clears the figures of a stripe that completed just before it, although that
stripe's DONE is set and counted as usual.

Where requests meet
-------------------

The outcomes below are those of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Read whose data is registered at the copy edge D+1
     - Figures of the stripe before. Every later read returns the new ones
   * - Read while a stripe runs
     - Figures of the last completed stripe
   * - Next stripe starts before software reads
     - The registers keep the completed stripe's figures until the next stripe's copy edge. A
       read after that returns the later stripe, and DONE, still set, does not show it. Software
       that may read late can read STRIPE_COUNT before and after the four registers. Outside
       resets, two equal values mean that the four belong to the stripe it counts
   * - Stripe cut by a core reset
     - Never copied. The registers read 0 until the next stripe completes
   * - cfg reset during a stripe
     - The stripe runs on and is copied at its end as usual, also when the end falls while
       cfg_rst_n is low. DONE is then not set and the stripe is not counted, but the registers
       update. No read is accepted during the reset, and the first read after it returns the last
       stripe to have ended, which may be one that set no DONE


Backpressure
============

Any tvalid and tready pattern is allowed on every stream, and no data is lost or repeated.

* Pixel input: tready is low while the line buffer has no free row, while the input is finishing,
  and in reset. While the input is idle it follows the rule under Stripe start and settings. A
  two-beat FIFO sits behind it.
* QP map: the buffer holds three block rows, and block row j is freed after pass 8j+6 or the
  stripe's last pass, whichever comes first. While no row is free the next block row waits, and
  tready falls once the two-entry input FIFO is full.
* Pixel output: with m_axis_pix_tready low the finished rows wait in the line buffer and the
  30-beat output FIFO, and the pixel input waits for their macros. Nothing inside the block stalls mid-window, and throughput
  drops only by the sink's own rate.

tvalid, tdata, tuser and tlast of the output are held while tvalid is high and tready low.

The source must be able to send QP block row j before pixel row 8j. Pass 8j-6 is the first to
need block row j, and until it has finished with rows 8j-6 and 8j-5 the line buffer can take no
row beyond 8j+3. A source that needs pixel row 8j+4 accepted before it sends block row j
therefore deadlocks the block.


Malformed streams
=================

The core counts pixel rows by the captured width, not by tlast. Every case below sets
STREAM_ERROR (except where the table says otherwise), and the block then goes on as described.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Pixel beat whose tlast is not that of the core's own row count
     - Used as the count says
   * - Pixel beat with tuser in the middle of a stripe
     - Used as an ordinary beat
   * - Pixel beat without tuser while idle, whatever ENABLE is
     - Accepted and dropped
   * - QP without tuser while no map is open
     - Accepted and dropped
   * - QP block row ending (tlast) before W/8 QPs
     - Every missing entry reads as QP 0, and each such read sets STREAM_ERROR
   * - QP block row of more than W/8 QPs
     - The extra entries are stored and never used, and no error is flagged
   * - 96th QP of a block row without tlast
     - Ends the block row, and the next QP starts the next one
   * - Block rows received before the stripe starts beyond its H/8
     - Discarded when the stripe starts, a partly received row included
   * - QP with tuser while the open map still expects rows
     - Ends that map short. If the map's stripe has not started, the QP waits until it starts and
       the row above applies first. Then the block row in progress ends at the QP before, every
       block row the stripe has not received reads QP 0, and the tuser QP opens the next map
   * - QP byte from 64 to 255
     - Used as 63, not an error

STREAM_ERROR is set in IRQ_STATUS by the second cfg_clk edge after the core takes the malformed
beat. A pixel beat is taken at its handshake and a QP as it leaves the two-entry input FIFO, where
a QP with tuser may wait until its stripe starts. A missing QP entry is taken as a window reads
it. For block rows beyond H/8 the count starts at the edge that accepts the stripe's first pixel
beat.

After any of these the stream realigns at the next beat with tuser.


Resets
======

Each reset is active low, synchronous to its own clock, and must be held for at least 4 cycles of
that clock. After power-up both must be asserted, cfg_rst_n no later than core_rst_n, and a chip
reset that asserts both together for 4 cfg_clk cycles meets this. From then on either may be
asserted alone, or both together, at any time. A core reset alone is defined only once the cfg
side has been reset since power-up, because the idle pixel input reads ENABLE. A core reset alone
while the cfg side has never been reset is outside the interface, and s_axis_pix_tready is unknown
after it.

core_rst_n alone
  The stripe in progress ends and every core unit returns to idle. s_axis_pix_tready,
  s_axis_qp_tready and m_axis_pix_tvalid are low from the first edge that samples the reset low.
  A beat whose handshake falls on that edge (tready or tvalid was still high in the cycle
  before) belongs to the abandoned stripe, even when it is the stripe's last output beat, so the
  stripe sets no DONE and is not counted. A packet cut by the reset is not completed. Both input
  streams are then accepted and dropped until a beat with tuser, the pixel stream whatever ENABLE
  is, so a source that carries on with the rest of its stripe sees its beats taken and
  STREAM_ERROR set. STATUS.BUSY reads 0, the statistics registers read 0 (see Stripe
  statistics), and DONE is not set for the abandoned stripe. The other registers (ENABLE
  included), the shadow table, IRQ_STATUS and STRIPE_COUNT keep their values.

cfg_rst_n alone
  CTRL, WIDTH, HEIGHT, IRQ_STATUS, IRQ_ENABLE and STRIPE_COUNT return to their reset values, the
  shadow table to 0 and irq to low. STATUS and the statistics registers follow the core, which
  this reset does not touch. awready, wready, arready, bvalid and rvalid are low from the first
  edge that samples the reset low, and a transfer in progress is abandoned without a response.
  cfg_rst_n is the ARESETn of the AXI4-Lite port, so the master is reset with it and must present
  nothing of an abandoned transfer afterwards. The slave keeps no half of a write across the reset
  and would pair an AW or W still presented with the next transfer. The stripe in the core runs on
  with its captured settings and completes normally. With D the core_clk edge that accepts its
  last output beat, a stripe that ends after the first edge that samples cfg_rst_n low sets DONE
  and is counted if, and only if, D comes after the second cfg_clk edge that samples cfg_rst_n
  high. From release 1.2 its figures are copied in either case. The registers return to their
  reset values two cfg_clk edges after the first edge that samples the reset low, but the idle
  pixel input takes a first beat at that first edge at the latest (see Stripe start and settings).
  A stripe therefore starts either with the settings from before the reset or, since ENABLE is 0
  afterwards, only once software has written them again.

Both together
  Each domain behaves as above, and the block is as after power-up once both have ended.

First access after a reset
  On cfg_clk, awready, wready and arready rise at the third edge that samples cfg_rst_n high. An
  AXI4-Lite request presented earlier waits with its valid held and is then served normally. On
  core_clk, s_axis_qp_tready rises at the third edge that samples core_rst_n high. So does
  s_axis_pix_tready if a beat without tuser is already waiting in the cycle before. With ENABLE
  at 1 and a beat with tuser or none waiting, s_axis_pix_tready rises at the third edge if the fourth
  is a cfg_clk edge, and at the fourth otherwise. The first pixel beat with tuser starts a stripe,
  and the first QP with tuser opens a map.


Three-lane derivative dnr3
==========================

The derivative dnr3 is the same block built with three transform lanes, each hardened once as
its own level and placed three times. Its ports, register map, reset values, interrupt and reset
behaviour are those of release 1.2 as described above, and the testbench checks them with the
same cases. A lane retires one window every 8 cycles, so three lanes give at most 1.5 output
samples a cycle against the one of release 1.x.

What software and the streams can see at three lanes:

* Throughput. On a wide stripe with the input always valid and the output always ready, the
  output runs at about 1.5 samples a cycle, so the input is taken at that rate too. The figures of
  the workload stripe are in the table below.
* MAX_LATENCY reads 44 after every stripe, as in release 1.x. The lane's input register adds a
  cycle, and the fetch saves one by reading two words a row for each batch instead of three.
* STALL_CYCLES. A pass is shorter at three lanes, so stripes narrower than 56 samples can wait for
  carried sums (40 at two lanes). From 56 wide on, STALL_CYCLES reads 0.
* AC_SURVIVORS and FLAT_WINDOWS hold the same sums as in release 1.2. Three lanes can add
  3 x 63 = 189 in one cycle, for example with every threshold at 0 on noise, and the sums take it
  without loss.

The workload stripe is 768 by 1080 with the input always valid and the output always ready,
measured from the first input beat to the last output beat. The figures come from the
testbench's run ``test=workload`` (seed 1) in the sign-off bench check on the RTL of commit
9feb857 with the testbench of 943da2a, where 829,440 samples took 549,084 cycles counting both
end cycles, 549,083 from the edge that takes the first input beat to the edge that takes the
last output beat:

================================= =========== =========================
Figure                            Goal        Three lanes
================================= =========== =========================
throughput_pct                    >= 99       100.71
output_samples_per_kcycle         >= 1,485    1,510.6
rf_stall_cycles                   0           0
window_latency_cycles             <= 44       44
================================= =========== =========================

throughput_pct is 100 times the output samples a cycle divided by LANES/2, so it is 1.5 samples a
cycle at 100. output_samples_per_kcycle is the output samples a thousand cycles.
