Bench at three lanes
====================

The top-level testbench and its model were moved from release 1.2 to the derivative dnr3. The
bench reads LANES from the design's package, so every run of release 1.2 now runs at three lanes,
and all four statistics registers are still read against the model after every stripe. We added
the workload's fourth figure, a run with every threshold at 0 on noise, and bounds on the stall
count in place of the exact figures that the model gave at two lanes.

Runs
----

``signoff run signoff/dnr3.toml --only lock,design,bench`` on aaae599 (RTL of 3cb5eff) passed the
bench check with all 12 runs. Run times in Verilator, from the runs' own logs:

=========================================  ==========  ==========
Run                                        Wall time   Verdict
=========================================  ==========  ==========
test=workload seed=1                       5.61 s      BENCH PASS
test=sizes seed=2                          0.43 s      BENCH PASS
test=backpressure seed=3                   0.76 s      BENCH PASS
test=backpressure seed=4                   0.27 s      BENCH PASS
test=qp,zero_thresholds seed=5             1.74 s      BENCH PASS
test=registers seed=6                      0.15 s      BENCH PASS
test=capture seed=7                        0.43 s      BENCH PASS
test=malformed seed=8                      0.15 s      BENCH PASS
test=reset_core seed=9                     0.12 s      BENCH PASS
test=reset_cfg seed=10                     0.17 s      BENCH PASS
test=reset_both seed=11                    0.10 s      BENCH PASS
test=narrow,statistics seed=12             0.44 s      BENCH PASS
=========================================  ==========  ==========

The 12 runs take 10.4 s together against the bar of 40 s. The lane level's bench check
(``signoff/dnr_lane.toml``, the same bench with the lanes as ``dut.g_lane[0..2].u_lane``) passed
its workload run with the same figures. Its design check failed only on the lane's flow settings
and constraints, which are not on this branch.

========================================  ==========  ==================
Workload figure (768 x 1080)              Goal        Three lanes
========================================  ==========  ==================
throughput_pct                            >= 99       100.69
output_samples_per_kcycle                 >= 1,485    1,510.4
rf_stall_cycles                           0           0
window_latency_cycles                     <= 44       44
========================================  ==========  ==================

The stripe took 549,151 cycles. The model's bound from the issue rule is 546,266 cycles and its
estimate with the last window's latency and the flush is 548,614, so the measured count lies
537 cycles above the estimate, which leaves out the last parked row's readout and the last row.

Stall count
-----------

At two lanes the model's STALL_CYCLES was exact at 16 and 24 wide. At three lanes it is not. A
survey of stripes from idle, with the input always valid and the output always ready, in a
scratch copy of the bench on the same RTL gave:

=========  =====  ======  =====================  ====================
Stripe     Read   Model   Model, pass 1 alone    Later passes, read
=========  =====  ======  =====================  ====================
16 x 16    155    176     44                     37 a pass
16 x 40    599    704     44                     37 a pass
24 x 40    426    576     36                     26 a pass
32 x 40    169    304     19                     about 10 a pass
40 x 40    27     192     12                     about 1 a pass
48 x 40    4      64      4                      0
56 x 16    0      0       0                      0
=========  =====  ======  =====================  ====================

Pass 1 always waits exactly as the model says. Its input rows go to line-buffer macros that have
held no parked row yet. From pass 2 on the batch waits for the store and for its input rows at
once, since the rows now go to macros whose parked row must first be read out, and only the cycles
in which the batch is ready count. The pass takes as long as the model says, but fewer of its
cycles are stall cycles. The two-lane model had the same limit at 8 and 32 wide.

The stall test therefore checks each of 16 x 16, 16 x 40, 24 x 40 and 48 x 40 to lie between the
model's pass-1 wait and its whole-stripe count. The statistics check takes a narrow stripe's
STALL_CYCLES from its first reading, as it did before for widths without a model figure, and
holds every later reading to it. These bounds are weaker than the exact check at two lanes: a
store agreement one cycle late would still pass them.

Every threshold at 0
--------------------

``test=zero_thresholds`` sends six stripes (24 x 16, 48 x 24, 16 x 16, 32 x 8, 768 x 16 and
24 x 40) of uniform noise in which every window keeps all 63 AC coefficients. Noise leaves a
coefficient at exactly 0 in about one window in fifty, so the bench draws such windows again
until none is left. Three lanes then add 189 a batch. The bench checks the model's sums
(63 times the windows, and no flat window) and reads all four registers after each irq while the
next stripe starts.

Coverage and mutants
--------------------

``signoff run signoff/dnr3.toml --only mutants,coverage`` on c1a9f6c passed coverage (4 of 4
items, 772 s). The only points not reached are the two arms of the window fetch's offset step
that three lanes never take (``dnr_window_fetch.sv`` lines 212 and 215): a batch steps six columns,
exactly two words, so the offset stays 0 and its sum with the step is always 6.

The mutant check was stopped after 35 of its 50 mutants, at the end of the time set for this
work, so it gave no verdict. Mutants 4, 9 and 18 of its draw had passed every run by then. From
the mutated netlist, 4 turns a comparison with 2 into one with 0 and 9 holds bit 8 of a width at 1
before a subtraction, which look like release 1.2's survivors 4 (carry store) and 9 (lane
combine). Mutant 18 holds a select of a 60-bit line-buffer word at 1 and has not been traced to
its RTL line yet. None of the three has a new test or a proof.

Survivors 24 and 30
-------------------

Survivor 30 holds bit 10 of threshold entry 48 at 0 where the lookup selects it
(``dnr_window_fetch.sv`` line 355). No run had an entry 48 of 1,024 or more. ``test=qp`` now ends
with a table whose entries all lie between 1,024 and 4,095 with bit 10 set, and sends 64 stripes of
16 x 8 noise, each with a flat QP map, so that every window of stripe k reads entry k. Noise puts AC
coefficients on both sides of such thresholds, and a threshold that is 1,024 too low keeps some of
them. The outputs and the four statistics registers are checked against the model after each
stripe. This case runs in ``+test=qp,zero_thresholds +seed=5``.

Survivor 24 turns ``room_accepted >= 3`` into ``>= 2`` in the flush's ready
(``dnr_normalizer.sv`` line 332). The changed compare lets the store offer a flush word while only
2 samples of output FIFO room are left. A full flush word of 3 samples then takes the room from 2
to 255, the ready stays high and the flush overruns the FIFO while the sink holds it. This needs
the FIFO to run full during the flush, which a sink that is ready half the time never does, since
it takes about 4 samples a cycle and the flush brings at most 2. ``test=backpressure`` now ends with
a 768 x 16 noise stripe behind a sink that is ready in 10% of cycles, so that the flush runs at the
FIFO's last samples of room. This case runs in both backpressure runs (seeds 3 and 4).

``signoff run signoff/dnr3.toml --only lock,design,bench`` on this bench passed all 12 runs in
13.4 s of Verilator wall time together. The qp run grew from 1.74 s to 2.30 s (79 stripes, 33,312
core cycles) and the backpressure runs to 1.05 s and 0.70 s. The mutant check then ran on this bench in
a CI dry run of commit fcd1e31 (``signoff run signoff/dnr3.toml --only
lock,design,bench,mutants,coverage -j 4``, 1,015 s for the mutants) and caught both::

    24,all,caught,"test=backpressure,seed=4","rtl/dnr_normalizer.sv:332: bit 0 of a constant inverted in 'room_accepted >= 8'd3', ...
    30,all,caught,"test=qp,zero_thresholds,seed=5","rtl/dnr_window_fetch.sv:355: bit 10 of 'active_table[k]' stuck at 0 ...

The general mutants now stand at 28 of 30 and the control mutants at 20 of 20. The two survivors
are those of release 1.2, on the carry store's write stage count and the combine's head room.
