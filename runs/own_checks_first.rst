First run of the own checks and of CI
=====================================

This is the first run of ``make own-checks`` and ``bash .ci/run``, on the two-lane block with
inferred clock gates. CI ran from a fresh clone of main at 76a56d9, with an empty HOME and no
build link, and the own checks then ran on the layout that CI had built there.

CI
--

The whole of ``.ci/run`` took 787 seconds and ended with ``6 passed, 1 failed``.

==================  ========  ==============================================================
Step                Result    Note
==================  ========  ==============================================================
packages            passed    nothing was missing
tools               passed
ci-bench            FAILED    bench 15 of 16 runs, mutants ERROR
ci-flow             passed    routed and finished, route gate passed
ci-early            passed    SIGNOFF PARTIAL, 4 passed
layout-check        passed    floorplan and placed design
equiv-layout        passed    EQUIVALENT (exit 0)
==================  ========  ==============================================================

The bench fails at this commit on the core reset run, and the mutant check stops before it
draws a mutant, because the workload run already fails on the RTL as Yosys reads it::

    fail run/test=reset_core,seed=9: BENCH FAIL (1 errors), after: ERROR stripe abandoned by a core reset at offset 0 ...
    error run: with no mutant on, run test=workload,seed=1 of dnr_tb does not pass on the RTL as Yosys reads it: ...
        first wrong sample at row 1 column 1: got 0, expected 182 (reading 768x1080)

So the time that mutants take here is still unmeasured. The check took 139 seconds to find
that it could not start.

Own checks
----------

==================  ========  ==============================================================
Check               Result    Figure
==================  ========  ==============================================================
layout-check        passed
scan-check          passed    16 chains, 256 bits each, 1,528 clock gates traced to scan_en
clock-check         FAILED    core_clk skew 88.1 ps at SS, 65.5 ps at TT
slvt-check          passed    9.8% SLVT of 163,140 cells
acc-tile-check      passed    6,543 flops and 9,783 logic cells under u_acc_tile
reset-xcheck        FAILED    s_axis_pix_tready and m_axis_pix_tlast unknown after the core reset
==================  ========  ==============================================================

The scan build takes about seven minutes on four threads, and each clock corner about ten
seconds. Both modes give the same insertion, so the shift rows are left out of the table below.

======== ===== ====== ======= ======== ======== ======== ========
clock    mode  corner   sinks   min_ps   max_ps  mean_ps  skew_ps
======== ===== ====== ======= ======== ======== ======== ========
core_clk func  SS       31480    265.5    353.7    313.8     88.1
cfg_clk  func  SS        1153    315.6    325.9    321.0     10.3
both     func  SS       32633    265.5    353.7    314.1     88.1
core_clk func  TT       31480    202.1    267.6    233.4     65.5
cfg_clk  func  TT        1153    235.8    244.3    240.5      8.5
both     func  TT       32633    202.1    267.6    233.7     65.5
core_clk func  FF       31480    167.8    222.7    188.5     55.0
cfg_clk  func  FF        1153    190.5    198.5    194.9      8.1
both     func  FF       32633    167.8    222.7    188.8     55.0
======== ===== ====== ======= ======== ======== ======== ========

At SS the earliest core_clk sink is a line buffer read clock and the latest a carried-row store
clock, so the spread runs between macro clock pins::

    core_clk earliest 265.5 ps at u_line_buffer.g_macro[6].u_row.u_macro/rclk, latest 353.7 ps at u_carry_store.g_macro[6].u_sram.u_macro/clk

The clock tree stage's own report already gives 259.9 to 355.6 ps at SS, so the spread is
there before routing and is the tree's, not the router's.

Seen to fail
------------

Every check was run once on a bad copy of its input and failed:

* scan: scan_out[3] and scan_out[4] swapped in the netlist (chains 3 and 4 fail, 133 of 256
  bits wrong each), chain 12 one flop short in the chain table, and one clock gate's SE moved
  to a functional net.
* clock tree: the top levels of the core_clk tree made BUFx2_ASAP7_75t_L in the DEF, with a
  40 ps clock-path slew limit added to the SDC (insertion 504.6 ps, skew 159.6 ps, slew 141 ps).
* SLVT: every INVx1 and AO32x1 made SLVT (37.3%).
* tile: one tile flop's master changed to DHLx1_ASAP7_75t_L.

Not checked
-----------

The constraints set no clock-path slew limit, so the slew part of the clock check has only run
on the bad input above. ``make signoff`` as a whole was not run.
