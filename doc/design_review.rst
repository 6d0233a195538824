===========================
Rumonge-DNR design review
===========================

The plan was reviewed before design work by reviewers who had only the requirements and the plan.
They worked concrete cases through it and reported the faults they could show (rows 1 to 15). A
second reading of the corrected plan found four more (rows 16 to 19). Every fix is in the
specification. Bench runs are named as ``test=NAME``, as listed in ``design.json``.

The plan of the 1.5 GHz speed grade (configuration ``dnr_1500``, core_clk at 666.6 ps) was read
against the released repository and its rebuilt timing reports, which gave rows 20 to 23. Those
rows name the runs that cover them.

The plan of release 1.2, the stripe statistics added as an ECO on release 1.1's routed layout,
was read by one reviewer against the requirements and the released repository (RTL, flow,
interface and scan tables). The reviewer worked cases through it and ran nothing, which gave rows
24 to 30. Their tests are those of the patched bench, whose list adds ``test=statistics``, and
the runs on the ECO'd layout.

The plan of the derivative ``dnr3``, three lanes in two levels with ``dnr_lane`` hardened once
and placed three times, was read by one reviewer against the requirements, the released RTL, the
flow settings and the run records. The reviewer worked cases through it and ran nothing, which
gave rows 31 to 35. Where a row names a run of the derivative that has not been made yet, the
row says so, and the runs table in ``runs/`` shows how far each level has come.

The derivative's output path as the fifth pass left it (both rows of a pass parked, the gearbox's
single sample stream, the input released word by word, and the flush straight into the FIFO behind
held slots) was read by one reviewer against the requirements and the specification only. The
reviewer worked cases from 8 to 768 wide through it, among them sinks that stop at row H-7 or in
the flush, and ran nothing, which gave rows 36 to 41. The RTL already behaved as the fixes state,
so each fix is to the specification's text.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 27 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Rows r0 and r0+1 complete together, but the output is raster order. At W = 768, 756 samples
       of row r0+1 wait for the end of row r0, a small output FIFO fills after about ten batches,
       the issue rule holds every batch, and pass 0 deadlocks.
     - serious
     - Row r0+1 is normalized and parked in its own line-buffer macro, then read out at the start
       of the next pass. The output FIFO holds 160 samples.
     - test=workload, test=backpressure (raster order and tlast on every row, watchdog)
   * - 2
     - Fill and drain used the read-modify-write row one cycle after the last update. At three
       lanes, batch b+1's first add to column 6b+16 lands in the slot of column 6b in the cycle
       the fill writes it, and the carried sum is lost.
     - serious
     - The drain takes the adder outputs in the cycle of the last update. The fill is taken at
       the column's first update (row 18). No second row read.
     - test=sizes against the model. The lane combine's assertion that no slot is added to
       before its fill. The build has two lanes only
   * - 3
     - The latency budget was miscounted (20 cycles remain, not 21) and counted one line-buffer
       read, while a batch needs two or three. Keeping the strip across batches gave 51 to 59
       cycles against the limit of 44.
     - serious
     - Every word a batch needs is re-read in that batch. 17 registers and the serial reads fit
       in 20 cycles, 43 in all at three lanes.
     - FIGURE window_latency_cycles in test=workload, goal at most 44
   * - 4
     - A store macro is busy 50.4% of the time at three lanes, so a fixed table of 4 slots in 8
       falls 4 accesses short a pass. At a pass boundary 12 columns complete while the next
       pass's fills fall due.
     - serious
     - Writes go first through a shared write pipeline, and reads collect from issue in a
       four-word read-ahead per macro. The peak is 14 accesses in 16 cycles with 2 cycles of
       slack on the tightest fill.
     - FIGURE rf_stall_cycles equal to 0 in test=workload. Back-end unit testbench on 760 and
       768 wide stripes
   * - 5
     - rf_stall_cycles counted ready batches while store slots were part of readiness, so it could
       never count.
     - minor
     - Ready means window data, QPs and FIFO room. The figure counts cycles in which a ready batch
       waits for a tile or store slot.
     - test=narrow reads STALL_CYCLES after 16x16, 16x40 and 24x40 stripes, where batches wait
       for carried words, and fails unless it equals the reference model's issue schedule (176,
       704 and 432 cycles). The model is exact only at 16 and 24 wide
   * - 6
     - Pass 0 filled rows 0 to 5 from the store, which holds the previous stripe or random data.
       Back-to-back 768 x 1080 stripes lose up to 588 columns of rows 1077 to 1079.
     - serious
     - Pass 0 fills zero into every row. A new stripe starts only after the previous one has left
       (row 16).
     - test=sizes (back-to-back stripes of different sizes). Gate simulation from random state
   * - 7
     - The limits gave no budget for the resets in functional mode and none for any port in shift
       mode.
     - serious
     - core_rst_n 320 ps and cfg_rst_n 710 ps in func, 30% of the period both ways on every port
       in shift.
     - Sign-off constraint and port budget checks in both modes
   * - 8
     - The core read registers live. WIDTH written during the last pass changes its end test and
       the flush, a cfg reset changes geometry under the running core, and a table write during
       threshold-and-count gives a result that neither table predicts.
     - serious
     - The core captures WIDTH, HEIGHT, ENABLE and the table at the stripe's first beat. Table
       writes go to a shadow table. A cfg reset leaves the running stripe alone.
     - test=capture, test=registers (table writes during a stripe), test=reset_cfg,
       test=reset_both
   * - 9
     - QP held in 6 bits wraps, so QP 70 becomes 6 and a byte 0xF4 becomes 52.
     - minor
     - QP bytes saturate to 63 on entry.
     - test=qp (QP 64 to 255). Golden cases with QP above 63
   * - 10
     - With scan_en fixed at 1 in the flow, no clock edge passes the clock gates, so shift paths
       into gated flops get no hold repair.
     - minor
     - The flow's SDC leaves scan_en free, and only the sign-off modes fix it.
     - Sign-off hold in shift mode at FF
   * - 11
     - Each tree was held to 380 ps and 60 ps alone. A 150 ps cfg tree against a 330 ps core tree
       costs about 90 ps of hold padding on each path between them.
     - minor
     - Both trees are built to one insertion target, and the skew between them is held to 60 ps.
     - The project's insertion and skew script, both clocks and between them
   * - 12
     - The 13-bit saturation of the inverse output is never reached.
     - minor
     - No saturation logic. x stays within -2,634 .. 3,657 for any kept set.
     - ``model/bounds.py``, and the model's assertion on every golden case
   * - 13
     - Two lanes give 1.41 G samples/s, short of the 1.49 G that 4K 120 Hz 4:2:0 needs.
     - minor
     - Stated. Two lanes are accepted only for area.
     - None needed
   * - 14
     - The cell limit of 170,000 lets synthesis pass the size check up to 255,000 cells.
     - not changed
     - The limit is twice the estimate, since settings alone move the count by half. LANES is set
       from the first synthesis.
     - First synthesis cell count in runs/
   * - 15
     - Insertion delay and skew are not goals in the limits, so a 450 ps tree could pass.
     - not changed in the limits
     - Sign-off counts registers only. The project's own script measures both clocks over every
       sink at every corner, and make signoff fails on a miss.
     - The project's insertion and skew script in make signoff
   * - 16
     - A new stripe's settings and table took effect while the previous stripe was still in its
       last pass and flush, so its last rows used the new values, and a narrower new width cut
       its flush.
     - serious
     - The first beat of a stripe is accepted, and its settings and table captured, only after
       the previous stripe's last sample has left.
     - test=capture (writes in every cycle around a first beat), test=sizes (a narrow stripe
       after a wide one)
   * - 17
     - The QP stream had no stripe or row marker, so a core reset in mid-row or a width change
       misaligned it for good.
     - serious
     - tuser on a map's first QP and tlast on each block row's last QP, rows delimited by tlast.
       After a core reset both streams are dropped until tuser.
     - test=malformed, test=reset_core
   * - 18
     - Stripes 8, 16 or 24 wide needed a fill value before it existed. The fill at drain time read
       a carried sum that the same batch produces two cycles later.
     - serious
     - The fill is taken at the column's first update, and a batch waits until its carried words
       are written.
     - test=narrow, golden cases at W = 8, 16 and 24
   * - 19
     - With H not a multiple of 10 (1088, say), the next stripe's rows 0 and 1 landed on
       line-buffer rows still in use by the last pass.
     - serious
     - Covered by row 16: no row of the next stripe is accepted before the previous stripe has
       left, and every stripe starts at macro 0.
     - test=sizes (back-to-back stripes with H = 8 and 16)
   * - 20
     - A core_clk of 666.7 ps and a cfg_clk of 1,333.3 ps are not exactly 2 to 1. A cfg_clk launch
       at 1,333.3 ps is captured by the core_clk edge at 1,333.4 ps, so about 1,042 endpoints from
       the registers into the core get a setup window of 0.1 ps. For example
       ``u_regs.width[5]`` into ``u_window_fetch.stripe_width[6]`` has +340.5 ps at 709.2 ps and
       would have about -369 ps.
     - serious
     - core_clk at 666.6 ps and cfg_clk at 1,333.2 ps, with cfg_clk derived from core_clk in the
       grade's SDC.
     - The ``dnr_1500`` sign-off run, functional mode at SS, TT and FF with the paths between the
       clocks included (``runs/release_1_1.rst``)
   * - 21
     - The only throughput bar was the locked 99% of LANES/2, which is 1.485 G samples/s at
       666.6 ps, below the 1.493 G that 4K 120 Hz 4:2:0 needs.
     - serious
     - The grade adds a goal of bench_throughput_pct at least 99.6, and the integration notes give
       the frame arithmetic.
     - The ``dnr_1500`` goal bench_throughput_pct >= 99.6 on test=workload
   * - 22
     - The plan's endpoint count left out ``core_done_toggle`` in the window fetch, and did not
       name the tile's read-add-write loop among the tile's endpoints (+57.7 ps, so about +15 ps
       at 666.6 ps).
     - minor
     - Counted again at the new period, 300 endpoints under 62.6 ps. The loop is named as a path
       for placement and sizing only.
     - The grade's path classes in its run record (``runs/layout_grade_1500.rst``)
   * - 23
     - Taking the LVT hold buffers out raises the SLVT share without any swap, from 16.1% to about
       18.6%, so there is less room for threshold repair than the share suggests.
     - minor
     - Stated, no change.
     - The project's SLVT share check on the grade's layout
   * - 24
     - Stripes back to back with ENABLE at 1. The last output beat is accepted at edge D, the next
       stripe can start at D+2 and clear the running figures at D+3, and irq then rises at D+4.
       Software that reads after irq gets part of the next stripe. STALL_CYCLES and MAX_LATENCY
       of release 1.1 have the same race.
     - serious
     - The running figures are hidden and copied into the registers at D+1, where they hold until
       the next stripe ends. STALL_CYCLES and MAX_LATENCY get the same copy.
     - test=statistics (back-to-back stripes read after every irq, one-window last batches, a read
       registered at the copy edge), against the model
   * - 25
     - W = 16, H = 8. The windows at columns 0 to 8 go in batches {0, 2}, {4, 6} and {8}, and
       lane 1 still holds N of column 6 in the last batch. Adding both counts whenever either
       lane is done adds that N twice, and FLAT_WINDOWS reads 6 instead of 5 if it was 0. A
       768 x 1080 stripe meets this 537 times.
     - serious
     - Each lane's count, and its flat window, is taken only in a cycle in which that lane's own
       done is high.
     - The patched bench's check of all four registers after every stripe of every test.
       test=statistics (one-window last batches)
   * - 26
     - The patched synthesis turns an enable of 8 bits or more into a gate with its test enable
       tied low, and the released scan stage that joins it to scan_en is not rerun, so in shift
       the gate follows shifted data. A gate hung on a leaf near the mean (about 320 ps at SS)
       and driving eight flops adds about 42 ps, so those sinks land near 365 ps against the
       earliest at 297.5 ps, 67 ps of skew. A leaf behind an existing gate clocks the new flops
       wrongly.
     - serious
     - The new flops hang on ungated core_clk leaf nets near the mean arrival. A gate that
       synthesis adds takes scan_en on its test enable and is driven from above the leaves.
     - The scan shift simulation and the clock check on the ECO'd layout at SS, TT and FF.
       Equivalence of the ECO's routed netlist with the patched RTL, and the gate simulation of
       both ECO sign-off configurations
   * - 27
     - About 60 new core_clk flops restitched into one chain make it about 2,156 long against
       2,096 or 2,097 (2,258 with the 162 of the patched RTL), while each clock's chains must stay
       within one flop.
       The scan flops invert, so the chain table also needs new parity.
     - serious
     - The new flops are spread over the 15 core_clk chains, and the chain table is rewritten
       with their lengths and inversions.
     - The floorplan and scan check and the scan shift simulation on the ECO'd layout
   * - 28
     - The final stage fills every free site, so a frozen start on the filled database leaves the
       ECO no room, and removed fill counts as removed start cells.
     - minor
     - The ECO starts from the routed database before fill and fills again.
     - The frozen check of both ECO sign-off configurations (``dnr_eco1``, ``dnr_eco1_1500``)
   * - 29
     - A cfg reset alone was said to return every register to its reset value, while
       STALL_CYCLES and MAX_LATENCY keep theirs.
     - minor
     - The interface states what each reset, alone and together, does to all four registers.
     - test=reset_core, test=reset_cfg and test=reset_both, extended to the four registers
   * - 30
     - The locked bench reads 0x024 and 0x028 as unmapped addresses and passes only because it
       reads them before any stripe.
     - minor
     - The bench patch drops both from that list and checks the new registers.
     - The patched bench's check of all four registers after every stripe of every test, and the
       mutant run of both ECO sign-off configurations on the patched design
   * - 31
     - The die of about 318 by 212 um has a core of 313.7 by 207.7 um. The store row of four
       mirrored pairs is 211.5 um wide and 84 um tall, which leaves 121.5 um above it. Three lanes
       of 130 by 60 um need 180 um stacked, and only 66 um is left west of the store. Side by side
       the blocks need about 400 by 268 um, near 40% utilization, so the die was sized from area
       and not from where the blocks sit.
     - serious
     - The floorplan is derived from coordinates. The lanes are bands of about 184 by 38 um
       stacked over the store, with the tile, combine and normalizer in the east strip and the
       fetch, line-buffer control and QP buffer in the west strip and south-west corner. A
       floorplan that cannot fit the 62% outline is shown with coordinates before anything is
       given up.
     - The trial floorplan of both levels (run records of the lane's first pass and of the top's
       trial floorplan), and the floorplan and scan check on the placed top level once it exists
   * - 32
     - Every threshold at 0 on a noise image gives N = 63 in every window, and three lanes that
       finish together add 189 in one cycle. Release 1.2's lowest sum segment is 7 bits with a
       one-bit carry: from 0 it goes to 61 with a carry, then 122 with a carry, then 311, which
       loses 256.
     - serious
     - Every segment of the running sums is sized for 3 x 63 a cycle, the lowest at least 8 bits
       with a one-bit carry.
     - The three-lane bench case with every threshold at 0 on noise, checked against the model
       after every stripe
   * - 33
     - About 346 top nets cross the lane column west to east (the parked row, 162, fetch to back
       end, 64, the statistics unit placed centre-east, 118, and the resets). M7 over the lanes
       cannot carry any of them, because M7 runs north to south in the kit.
     - serious
     - The M7 route is dropped. The statistics unit sits beside the registers, with count and
       done on the lane's west edge, which leaves about 240 crossing nets. Channels between the
       lanes on M2, M4 and M6, or routes over the store, are sized for them at the trial
       floorplan.
     - The trial placement's congestion map and the global route overflow of the top level
   * - 34
     - A lane has about 4,350 um2 of cells after scan, which fills a 130 by 60 um outline to 56%,
       not 62%. The boundary register adds 98 flops a lane, so a lane holds about 5,527 flops and
       its segments 1,105 or 1,106, not 1,086.
     - minor
     - Both figures are corrected in the plan, and the chain table takes its lengths from the
       lane's netlist.
     - The floorplan and scan check and the scan shift simulation through all 16 chains
   * - 35
     - A spare flop with its inputs tied, its clock among them, stops the shift of any chain that
       it is stitched into.
     - minor
     - Spare flops take the clock tree and join the chains. Only their functional data input is
       tied.
     - The scan shift simulation through all 16 chains
   * - 36
     - The owed beats were counted from the gearbox being "on" the last two rows. At W = 96 and
       H = 16, if that meant the readout's row, 6 beats of row 7 would still be due when 24 slots
       were held, and the last 6 beats of row 9 would land on flush row 10's slots.
     - major
     - The count follows the beats the gearbox has written into the FIFO, from the last beat of
       the third to last parked row, as the RTL counts them.
     - test=sizes and test=narrow against the model, which compare every output beat in order
   * - 37
     - A sink that holds the FIFO full from row H-7 on keeps free room below the owed beats until
       the gearbox's last beat, after which the gearbox is on no parked row, and read literally the
       hold is never taken and the flush waits for ever.
     - major
     - The hold is also taken once the gearbox has finished, with nothing owed, as the RTL does.
     - Only at random: the normalizer's unit bench holds the sink off for 50 to 600 cycles at
       random points of 768 x 16 and 16 x 8 stripes. No case aims a hold-off at row H-7
   * - 38
     - A hold of all 30 slots puts the second pointer on the gearbox's own slot, which pointers
       alone read as an empty FIFO.
     - minor
     - Room, the held count and the FIFO's beats are counters, and the text says so.
     - test=workload (768 wide, where holds of up to 30 slots occur)
   * - 39
     - Nothing said how the gearbox's pointer passes the flush beats, so the next stripe's first
       beat could go 18 slots behind the read pointer (W = 96, H = 8).
     - minor
     - The next stripe's gearbox starts at the second pointer.
     - The normalizer's unit bench, whose second stripe failed on every sample of row 0 before the
       RTL took this rule
   * - 40
     - The readout queue's 8 entries were justified by the normalizer, while the gearbox's 48
       samples are what limit the words in flight.
     - minor
     - The Sizes table gives the gearbox's credit as the reason.
     - The line buffer's assertion on readout queue overflow, in every bench run
   * - 41
     - The reason for parking the first flush row above 96 wide said the two last rows stop
       fitting there, but up to 120 wide they are 26 to 30 beats and fit.
     - minor
     - The text says that 96 leaves at least 6 slots for flush beats, and that from 128 wide the
       rows no longer fit.
     - None needed; the RTL's limit is unchanged
