Lane count and clock gates
==========================

The first synthesis (``synth_first.rst``) gave 152,873 cells at three lanes, against the
requirement's 85,000 and the plan's 91,000. We took two steps on it, and the second one sets the
sizing parameter.

Clock gates
-----------

Most of the excess outside the lanes was enable logic: 21,952 AO32 cells, one multiplexer in
front of nearly every flop with an enable. Synthesis now turns every enable of eight bits or more
into an ICG cell (``tools/synth.tcl``). The inferred gates' test enables come out tied low, and
the scan stage joins them to scan_en. The equivalence proof takes the gates as enables and still
passes in about a minute.

Lanes
-----

The rule for the sizing parameter is that LANES, within 2 to 4, takes the value whose synthesis
comes nearest 85,000 cells. The same RTL gave:

========================================  =========  ==========  ==============================
Synthesis (LVT, SS, layout constraints)   Cells      Flops       Note
========================================  =========  ==========  ==============================
LANES = 3, enable multiplexers            152,873    38,017      first synthesis, e7c610f
LANES = 3, clock gates                    135,206    38,017      at 3dfc143
LANES = 2, clock gates                    110,403    32,588      at cee8c5f
========================================  =========  ==========  ==============================

Two lanes come nearest, and they also bring the block to about the 110,000 synthesized cells that
one sign-off run fits on this machine, so the block is built at LANES = 2 from commit 7bd172e.
A lane is 22,700 cells, so four lanes were not tried.

What it costs
-------------

At two lanes a pass at W = 768 is 191 batches (1,528 cycles) for 1,536 output samples, and
the block gives at most one sample a cycle, 1.41 G samples/s at 1.41 GHz. That is short of the
1.49 G that 4K at 120 Hz in 4:2:0 needs, which the plan accepts for two lanes. The throughput
goal is relative to LANES/2 and still holds. The workload run of the testbench at two lanes
(commit 4a6e2f3 with the store of ac51b4d) printed::

    FIGURE throughput_pct 100.65
    FIGURE rf_stall_cycles 0
    FIGURE window_latency_cycles 44

The third serial line-buffer read added a cycle to the window latency, so the lane combine's sum
register was merged into the tile's update register (commit 3dfc143), which brings two lanes to 44,
the limit, and three lanes to 43.

Not checked here: the placed timing of the two-lane netlist, which the layout records give.
