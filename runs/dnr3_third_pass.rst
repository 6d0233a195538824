Top level, third pass
=====================

The third layout of both levels takes in three changes: both output rows of a pass now come back
from the line buffer, the lane's register check runs without the inverse transpose's
``[[retimed]]`` entry, and the top writes its own functional models and constraints. Both levels
were laid out with ``make final equiv-layout`` on eight threads, the lane from commit a22c737 and
the top from commit a5b615f, whose RTL is that of a22c737.

.. image:: dnr3_third_pass_units.png

The picture is the routed top by unit (``make picture LEVEL=dnr3``). The normalizer's FIFO and
readout gearbox stand in the band along the east edge, and its packers beside the store. The
routed picture is ``dnr3_third_pass.png``.

Output behind a slow sink
-------------------------

A 768 x 40 stripe behind a sink ready one cycle in five took 27,166 cycles against about 21,800
at the sink's rate. The even row of each pass went through the 160-sample output FIFO, and a
batch issued only with room for its row-0 samples. While the parked odd row was read out at the
sink's pace, the next pass filled the FIFO and stopped, and its even row then left at 0.75
samples a cycle while the sink waited. Now both rows are parked, in macros of their own parity,
and read back in raster order. Row r0 is read while pass r0 still reads the same macro, so a
readout request waits in an 8-entry queue in the line buffer for a cycle in which the fetch
leaves the macro alone. Batches no longer reserve FIFO room, and the FIFO carries only the flush.

The bench's new ``sink_rate`` case (``test=backpressure,sink_rate``, seed 4, in the sign-off
bench list) fails on the RTL before the change and passes after it:

=============================  ============  ==================  ==================  =======
Sink (768 x 40, threshold 0)   Bound         Before (41754e5)    After (a5b615f)     Offers
=============================  ============  ==================  ==================  =======
Ready one cycle in five        22,501        27,164              21,829              1.60
Ready one cycle in six         25,390        29,374              24,676              1.33
Always ready                   21,894        20,833              20,841              8.00
Bursts of 1 to 32, idle 1-160  25,185        not run             29,396              1.35
=============================  ============  ==================  ==================  =======

Before the change the case had no bursty stripe, and the always-ready figure comes from the case
run alone (its bound then 21,883). The bursty stripe still misses its bound
by 17% and gives 1.05 samples a cycle against the 1.35 offered, so it is measured and not judged
in the bench list, and stands open in ``tests/cases/bench_failures.txt``. A burst drains the
8-word readout gearbox faster than the line buffer's port refills it, and each row starts from an
empty gearbox. Two trials did not hold:

- Overwriting a parked row's macro word by word as the readout took each word, instead of after
  the whole row, left the bursty stripe at 30,630 cycles. Its first version let input writes lose
  the macro's port to late parking writes, which the front-end unit bench caught as wrong lane
  rows. It was not kept.
- A gearbox of 16 words took the bursty stripe to 26,150 cycles (1.17 samples a cycle) with the
  periodic figures unchanged, but the top's layout of that RTL missed setup by 86 ps at global
  route, on the readout path from the line buffer to the gearbox and on the output sequence.
  Commit b1fdce4 added it and a5b615f reverted it.

The workload figures are unchanged: 100.69%, 1,510.4 samples a thousand cycles, no register-file
stalls, window latency 44.

Placement of the output end
---------------------------

With every row passing the gearbox, the placer drew the FIFO and the gearbox into the south-west
corner beside the line buffer, over 200 um from the output pins, and the first top layout of the
new RTL missed setup by 120 ps behind the tree (``m_axis_pix_tready`` into the output register's
clock gates, and the output flops to their pins)::

    Startpoint: m_axis_pix_tready (input port clocked by core_clk)
    Endpoint: u_normalizer.clockgate$_70
                                   -120.13   slack (VIOLATED)

``flow/dnr3/placement.tcl`` now keeps the FIFO, gearbox and staging row in an inclusive region
along the east edge (20 um wide, from y 119.24 up) and the data flops of the skid entry and the
output register in a 10 by 32 um box below it, next to ``tready``. A region for the whole output
end, with the flops that ``core_rst_n`` clears, missed by 111 ps from that pin, and one band for
the output end without the second box missed by 25 ps from ``tready`` to the far clock gates.

Lane register check
-------------------

The lane's register check without ``[[retimed]]`` is recorded in *Lane register check without the
retimed list*. Packing the inverse engine's registers added 5.6 um2 of cells at scan size, which
took the lane's floorplan to 62.08% after scan, over the 62% rule, so the lane is one width step
wider (183.600 by 38.88 um) and the top's lane column ends at x 222.912.

Hand-off views of the top
-------------------------

``make final LEVEL=dnr3`` now writes ``dnr3_slow.lib``, ``dnr3_typical.lib`` and
``dnr3_fast.lib`` from ``constraints/dnr3_func.sdc``, one corner a session, the functional SDCs at
SS, TT and FF beside the shift ones, and their checks::

    check_sdc: 322 ports, 0 misses, largest difference 0.001 ps, largest credit given up 28.996 ps
    At SS the model reads 590 port checks at most 0.1 ps better than the routed layout (scan_in[12] hold).
    Every row has positive slack against the model.

Results
-------

=================================  =======================  =======================
Figure                             Second pass              Third pass
=================================  =======================  =======================
Lane cells, synthesis              23,972                   24,149
Lane outline                       183.168 x 38.88 um       183.600 x 38.88 um
Top cells, synthesis               70,557                   70,535
Top cells (no fill, taps counted)  104,336                  108,027
Setup after the routed ECO, flow   0.0 (worst +12.8) ps     -1.6 ps
Hold after the routed ECO, flow    +10.1 ps                 +10.2 ps
Global route overflow              10                       43
Router markers                     0                        0
=================================  =======================  =======================

The lane's whole sign-off ran with ``--record`` on the build of a22c737 (1 h 0 min, beside
other runs)::

    SIGNOFF PASS dnr_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Setup +38.9 ps at SS, hold +35.7 ps at SS and +11.2 ps at FF, drop 0.49%, tree 167.0 ps with
10.2 ps of skew, 19.7 mW. Its register check passed with no ``[[retimed]]`` entry, with 378 of
15,231 compare points resting on random cycles. Its bench is the whole design, which at that
commit had the 16-word gearbox. The top's whole sign-off ran with ``--record`` on the build of
a5b615f, in a worktree of its own beside the lane's run and a CI dry run::

    PASS  slack        36 of 36 items passed, 3811 s
    PASS  clocks       16 of 16 items passed, 5676 s
    FAIL  ir           1 of 2 items passed, 6026 s
            fail drop/VDD: 2.0078 % (at most 2), 12.6 mV at clkbuf_macro44150 (30.348, 120.69)
    FAIL  routing      5 of 6 items passed, 6263 s
            fail rules/Lef58EolKeepOut/M4: 4 in .../routing/violations.txt: _3915_ and inst:g_lane[1].u_lane at 39.428 165.312 um, ...
    OPEN  equiv        5 of 6 items passed, 1305 s
    OPEN  rtl          4 of 6 items passed, 5200 s

The run was stopped in its DRC, gate-level simulation and mutant checks, after 1 h 50 min, so it
wrote no verdict line and no figures to ``runs/signoff.csv``. The lines above are those of the
checks that had ended; the mutant and coverage figures below come from the CI dry run.

Sign-off's setup is +83.0 / +169.6 / +217.5 ps and hold +32.6 / +17.7 / +10.0 ps at SS / TT / FF.
The drop misses by 0.008 points, where the second pass read 1.90% with about 3,700 fewer cells,
and the four end-of-line markers lie where top nets pass the west edges of lanes 1 and 2 on M4.
Both stand in ``signoff/pending`` with the flow's own setup after the routed ECO (-1.5 ps) and
the own flat timing's scan_out path below, and neither was mended in this pass.

The own checks over both levels (``make checks-dnr3``, on the same builds) gave::

    checks-dnr3 flat-timing: FAILED, flat timing: FAIL over 4 modes and corners
    checks-dnr3 flat-clock: passed, flat clock: PASS over 6 modes and corners
    checks-dnr3 flat-scan: passed, scan: PASS, 16 chains shifted
    checks-dnr3 flat-slvt: passed, slvt: PASS, 13.1% SLVT of 187779 cells (limit 25%)
    checks-dnr3 flat-acc-tile: passed, acc_tile: PASS, 16763 cells under u_acc_tile, all kit flops and logic
    checks-dnr3 flat-reset-xcheck: passed, reset_xcheck both: pass
    checks-dnr3 flat-layout-check: passed, layout check: PASS at dnr_lane dnr3, floorplan and placed

The flat timing misses by 6.1 ps at SS in the functional mode, from
``u_normalizer.m_axis_pix_tdata[0]``, the last flop of chain 9, which the output register's box
keeps by the east pins, to ``scan_out[9]`` on the south edge. Every sink of both levels lies
between 323.5 and 370.3 ps at SS with 46.7 ps of skew (43.9 ps at TT, 44.3 ps at FF), so the
second pass's sink at 385.8 ps is gone. The drop check of ``checks-dnr3`` ran before the top's
drop table was written and failed for its want; the table above is sign-off's own.

A CI dry run (``bash .ci/run`` in a fresh clone of the third pass with the route gate's pending row,
empty HOME) passed, 9 steps of 9, in 47 min 38 s beside the top's sign-off. Its bench check of ``dnr3``
caught 28 of 30 general mutants (survivors 4 and 8, as in release 1.2) and 19 of 20 control
mutants (survivor 103, the odd-row packer's clear at stripe start inverted, which changes nothing
at three lanes, where each batch completes exactly one parked word; argued, not proved), with
line and branch coverage of 99.8% and 99.9%.

Not run
-------

The bench's bursty stripe is not judged in the bench list. The lane's port budgets were not
derived again from the top's placed arrivals, and no ECO was tried on the drop, the routing markers
or the scan_out path.
