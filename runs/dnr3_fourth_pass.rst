Top level, fourth pass
======================

The fourth layout of both levels takes in four changes: every output beat now passes the output
FIFO, so that a bursty sink is followed; the lanes' scan_in pins come from the top's scan_in
ports in the RTL, with each lane's segment first in its chain; chains end beside their scan_out
pins; and setup from scan_in is no longer timed at 1.41 GHz. Both levels were laid out with
``make final equiv-layout`` on eight threads, the lane from commit f3e5d56 and the top from
fbb285e, whose RTL is that of 9ee79d8.

.. image:: dnr3_fourth_pass_units.png

The picture is the routed top by unit (``make picture LEVEL=dnr3``). The output band along the
east edge is 26 um wide and holds the 30-beat FIFO, the readout gearbox and the gates between
them. The routed picture is ``dnr3_fourth_pass.png``.

Output behind a bursty sink
---------------------------

The third pass left the stripe behind a sink ready in bursts (1 to 32 cycles ready, 1 to 160
idle) at 1.05 samples a cycle against the 1.35 that the sink offered. A probe bound to the
normalizer in the simulator counted the sink's ready cycles that found no beat, by the state of
the readout, on the case run alone (``test=sink_rate``, seed 4)::

    RTL of cad31d3, bursts:  3,839 beats; ready without a beat: 413 at a row's start with the
                             gearbox empty, 678 right after the gearbox refilled, 109 in the
                             flush, 68 refilling, 4 waiting for the pass

Most of the loss came from the gearbox alone standing between the line buffer and the output
register. A burst takes 8 samples a cycle and the line buffer returns at most 6, so 48 samples
lasted some 20 cycles of a burst, and the next row's readout began only once the row before had
left the output register, so each row started from an empty gearbox.

Since e573f46 the gearbox writes beats into the output FIFO, which grew from 20 to 30 beats, and
the output register reads only the FIFO. A row's readout starts once the row before it has left
the gearbox, while the FIFO still holds its end, and the flush waits for the last parked beat, so
the rows keep their order in the FIFO. With a FIFO of 20 beats the bursty stripe still missed its
bound (25,559 against 25,209 cycles alone, 24,805 against 24,285 in the bench list's run); with
30 it passed both. The figures below come from sign-off's bench check on the RTL of 9ee79d8
(``build/sig-bench6``):

=============================  =======  ====================  ===========  =======
Sink (768 x 40, threshold 0)   Offers   Third pass (a5b615f)  Fourth pass  Bound
=============================  =======  ====================  ===========  =======
Ready one cycle in five        1.60     21,829                21,835       22,502
Ready one cycle in six         1.33     24,676                24,682       25,390
Always ready                   8.00     20,841                20,937       21,896
Bursts of 1 to 32, idle 1-160  1.34     29,396                24,978       25,435
=============================  =======  ====================  ===========  =======

The bursty sink's pattern draws on the simulation's random numbers, so it offered 1.35 samples a
cycle on the third pass. The bursty stripe is now judged in the bench list. Runs of the case alone at seeds 1 to 7 passed
at five seeds and missed at two: seed 2 (sink offering 1.47, almost the block's 1.5) by 1.5% and
seed 7 by 0.5%. Both are listed open in ``tests/cases/bench_failures.txt``. The workload stripe
takes 549,257 cycles (100.67%, 1,510.1 samples a thousand cycles, no stalls, latency 44), and
narrow stripes take 30 to 65 cycles more than before, since their last rows now wait for the FIFO.

At two lanes the case passes for all four stripes with the normalizer of 9ee79d8 (simulator,
LANES set to 2 in a copy of the package), though the bench's MAX_LATENCY check, which expects the three-lane 44,
reads 45 there. At four lanes the bench stops at the carry store's assertion that ``batch_last``
disagrees with the stripe width, on the RTL before this change too (cad31d3), so no four-lane
figure is known.

Layout of the output end
------------------------

The first top layout of e573f46 missed setup at global route by 42.5 ps from the line buffer's
read registers on the west edge to the gearbox's input register in the east band. A layout with
a second register on that way alone then missed at placement by 31.5 ps from the readout's
active flag through the ring's sum of held and requested samples to its in-flight count::

    Startpoint: u_line_buffer.g_macro[9].u_row.read_data[30]$_DFFE_PP_
    Endpoint: u_normalizer.gear_data[30]$_DFFE_PP_
                                    -42.50   slack (VIOLATED)

9ee79d8 takes a returned word across the die through a free register first, keeps a credit of
free ring samples in place of the sum, and leaves the readout's requests, credit and row count by
the line buffer, told of each push and each row that has left the gearbox a cycle later.

The next layout overflowed global routing (110) along the band's west edge, where the FIFO's
read select and the gearbox's beat select stood outside the band with their 2,400 inputs crossing
its edge, and the FIFO's read path missed by 129 ps. 9b10b16 adds every gate whose inputs all come
from the band's registers (1,468 gates, 198 um2) to the band's group and widens the band from 20
to 26 um. Global routing then overflowed 36 times (43 on the third pass).

The tree stage then stopped on its placement check, with the cfg_clk root off the rows. The tree
builder leaves a root in the orientation of the row where it placed it, and the root kept R0 on
the island's top row, which is MX. 61882e2 gives the fixed roots their row's orientation (285fe7c
had set them dont_touch on a wrong guess, and changed nothing).

Drop and end-of-line markers
----------------------------

The drop and the M4 end-of-line markers of the third pass are traced in *Top level, static drop
and M4 end-of-line markers*. Its remedies were tried on this RTL and not kept:

- The top's M5 straps at 2.7 um read 1.36% of drop on VDD in that record, but a layout of this
  RTL with them missed setup by 70.1 ps at global route and 47.9 ps after routing, from
  ``m_axis_pix_tready`` to the window fetch, with the core_clk sinks 57.7 ps apart.
- The blockage west of the lane pins whose M4 obstruction ends in their keep-out finds no such
  pin on the lane of this pass, whose abstract differs, and sign-off's routing check of the top
  found no marker without it.

Outline, drop and clock
-----------------------

The first complete layout of this RTL (61882e2, the third pass's outline) met the flow's setup
after the routed ECO (+2.2 ps) and the own flat timing (+1.3 ps at SS), and sign-off's routing
check found no marker. Three checks missed:

- Sign-off's drop, run alone with its routing check (``--only lock,design,ir,routing``, 36 min)::

      fail drop/VDD: 2.051 % (at most 2), 12.9 mV at clkbuf_macro44639 (30.348, 118.53)

  The worst cell is a clock buffer of the line buffer's macros, placed at its macro's clock pin,
  3.3 um of M1 and M2 rail west of the nearest VDD strap on M5 (x 33.21); the VSS strap stands
  0.6 um away.
- The own floorplan check: 62.96% with the lanes at their cells against 62.0% within one outline
  step (0.32), since the FIFO, its gates and the returned word's register came in at the trial's
  outline.
- The own clock check: the latest sink at 393.5 ps (``u_normalizer.fifo[3][49]``) against 380 ps,
  and 65.0 ps of skew on core_clk against 60 ps.

A whole sign-off of that layout was stopped after about 40 minutes, once the top's layout had to
change. Before it stopped, its crossing check failed on 15 crossings from scan_in to the lanes'
scan_in pins, which the untimed setup from scan_in makes asynchronous and which 595922f lists as
static, and its slack check missed by 2.0 ps at SS (``core_rst_n`` to
``u_normalizer.skid_valid``, 1 of 53,716 endpoints), where the own flat timing read +1.3 ps.
Lock, size, structure, design, placement, grid, LVS, equivalence, parasitics, electrical,
corners and coverage had passed.

fbb285e grows the die by three row pairs and 45 sites to 319.41 x 214.38 um (61.99%), and puts
each SRAM's clock buffer midway between the nearest VDD and VSS straps over the rows, when that
is within 4 um of its pin. For the line buffer's east column that is x 31.86, 1.35 um from either
strap. The west column's pins stand inside the band over no row, further than that, so its
buffers still land at the strip's edge. The same buffer placement on the trial's outline (placement unchanged, since only the
tree stage differs) ended at -8.6 ps after the routed ECO and was not signed off.

The larger outline placed and routed better: global route +11.8 ps with 5 overflows (36 before),
+15.8 ps and +10.1 ps of hold after the routed ECO. The own clock check still misses on insertion
(393.2 ps on core_clk at ``u_normalizer.fifo[23][46]``, 399.1 ps on cfg_clk at
``u_regs.w_data[6]``, whose tree is balanced to core_clk's mean of 362.8 ps), while the skew is
within its limit (51.3 ps on core_clk, 57.2 ps over both clocks).

Results
-------

=================================  =======================  =======================
Figure                             Third pass (a5b615f)     Fourth pass (fbb285e)
=================================  =======================  =======================
Lane cells, synthesis              24,149                   24,149
Top cells, synthesis               70,535                   72,796
Top die                            316.98 x 212.76 um       319.41 x 214.38 um
Floorplan utilization (own check)  62.0%                    61.99%
Global route overflow              43                       5
Setup after the routed ECO, flow   -1.6 ps                  +15.8 ps
Hold after the routed ECO, flow    +10.2 ps                 +10.1 ps
Router markers                     0                        0
=================================  =======================  =======================

Sign-off
--------

The lane's whole sign-off ran with ``--record`` on its layout of this pass, in a clean worktree
at 61882e2 (39 min, beside the top's layouts)::

    SIGNOFF PASS dnr_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Setup +41.6 ps at SS, hold +11.3 ps, 20.0 mW, drop 0.43% on VDD and 0.31% on VSS. The register
check passed without a ``[[retimed]]`` entry, 378 of 15,232 compare points resting on random
cycles. Mutants 4, 93, 98 and 106 of the lane's draw survive, and the mutant check passes.

The top's whole sign-off ran with ``--record`` on the layout of fbb285e, in the same worktree at
that commit with the lane's signed build beside it (1 h 13 min, beside a CI dry run)::

    SIGNOFF FAIL dnr3 (not signed off): 27 passed; failed: ir, constrained; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL  constrained  18 of 19 items passed, 3132 s
            fail crossings/func: core_clk to cfg_clk: no bound on the paths to u_regs.threshold[33][5]$_SDFFE_PP0P_/SI
    FAIL  ir           0 of 2 items passed, 3531 s
            fail drop/VDD: 2.07 % (at most 2), 13 mV at clkbuf_macro_delay43449 (30.051, 120.69)
            fail drop/VSS: 2.2817 % (at most 2), 14.4 mV at max_length84363 (176.661, 85.86)

Equivalence, the register check (25,046 of 25,046 registers and 2,890 of 2,890 macro inputs
proved), crossings, slack, clocks, electrical, SDC and exception checks, routing, DRC, LVS, the
bench (16 of 16), coverage (99.8% of lines, 99.9% of branches), mutants (28 of 30 general, 19 of
20 control), gate-level simulation, power (257.5 mW) and levels passed. Setup is +21.5 / +103.6 / +146.2 ps and hold +27.6 / +15.8 / +8.9 ps
at SS / TT / FF. The general survivors are mutants 4 and 8 (the carry store's write stage count and the combine's
head room), as on the third pass, and the control
survivor is mutant 105, the odd-row packer's clear at stripe start inverted (103 on the third
pass).

The constraint check's miss comes from the exception over every scan_in port, which left the
way from scan_in[15] into the cfg_clk chain untimed across the two clocks. 11aa4d5 ends the
exception at the lanes' scan_in pins. The checks that read the constraints ran again at that
commit on the same layout (``--only lock,design,crossings,constrained,exceptions,sdc,slack``,
``build/sig-fix``)::

    PASS  crossings    3 of 3 items passed, 124 s
    PASS  slack        36 of 36 items passed, 429 s
    PASS  exceptions   3 of 3 items passed, 1354 s
    PASS  constrained  19 of 19 items passed, 1355 s
    PASS  sdc          21 of 21 items passed, 1355 s
    SIGNOFF PARTIAL dnr3 (not signed off): 7 passed; not run: bench, coverage, mutants, ...

The newly timed path is now the worst at SS, +9.7 ps (``scan_in[15]`` to
``u_regs.threshold[33][5]``). The layout was not rebuilt from 11aa4d5, so the whole run's other
checks stand on the layout of fbb285e, which the change of constraints leaves as it is.

The drop misses on both nets. On VDD the worst cell is a delay buffer of a line-buffer macro's
clock at the west strip's edge. The tree stage moves an SRAM's clock buffer between the straps
only within 4 um of its pin, and the pins of the band's west column stand inside the band over no
row, so those buffers and their delay buffers still land at the strip's edge, 3.2 um of rail from
the VDD strap. On VSS the worst cell is a repair buffer under the lane column's south edge, above
the store row, where the grid was not traced in this pass. Both stand in ``signoff/pending``.

The own checks over both levels (``make checks-dnr3`` on the same builds, and ``make flat-ir``
with both levels' drop tables) gave::

    checks-dnr3 flat-timing: passed, flat timing: PASS over 4 modes and corners
    checks-dnr3 flat-clock: FAILED, flat clock: FAIL over 6 modes and corners
    checks-dnr3 flat-scan: passed, scan: PASS, 16 chains shifted
    checks-dnr3 flat-slvt: passed, slvt: PASS, 14.0% SLVT of 189672 cells (limit 25%)
    checks-dnr3 flat-acc-tile: passed, acc_tile: PASS, 17237 cells under u_acc_tile, all kit flops and logic
    checks-dnr3 flat-reset-xcheck: passed, reset_xcheck both: pass
    checks-dnr3 flat-layout-check: passed, layout check: PASS at dnr_lane dnr3, floorplan and placed
    ir: dnr3 VDD: 13.04 mV, 2.07% at clkbuf_macro_delay43449 ... FAIL
    ir: dnr3 VSS: 14.38 mV, 2.28% at FILLER_309_3226 ... FAIL
    ir: dnr_lane VDD: 2.72 mV, 0.43% at input55 over 54802 pins, share 1.0% (sign-off)
    ir: dnr_lane VSS: 1.95 mV, 0.31% at clkbuf_leaf_5_clk over 54802 pins, share 1.0% (sign-off)

Flat setup is +22.3 ps at SS and hold +27.6 ps at SS and +8.8 ps at FF. The clock check misses on
insertion only, as above.

A CI dry run (``bash .ci/run`` in a fresh clone of 11aa4d5, empty HOME) passed, every step, in
47 min beside the top's sign-off; its own four-thread layout of the top passed the route gate,
the early sign-off on the placed DEF, the floorplan and scan check and equivalence.

Not run
-------

The top's layout was not rebuilt from 11aa4d5, whose constraints time the path from scan_in[15]
into the cfg_clk chain during layout as well (+11.0 ps on this layout by the flow's timer). The
drop on VSS was not traced. The clock tree was not reworked for the 380 ps insertion limit. No ECO
was tried on the drop. The bursty sink was not run at four lanes, where the bench stops earlier.
The lane's port budgets were not derived again from the top's placed arrivals.
