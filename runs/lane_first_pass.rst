Lane, first pass
================

This is the first layout of the transform lane, ``dnr_lane``, as a level of its own, from its
synthesis to GDS, LEF and Liberty by ``make final LEVEL=dnr_lane`` with six threads for synthesis
and layout. The RTL has the lane's new ports (``count``, ``count_done`` and the scan ports) and
its 98-bit input register. Figures are the flow's own at SS unless a corner is named, and the
sign-off figures come from ``signoff run signoff/dnr_lane.toml``.

.. image:: lane_first_pass.png

The picture is the routed lane by unit, drawn by ``scripts/unit_picture.py`` (``make picture
LEVEL=dnr_lane``) from the final layout and reduced to 32 colours. A window enters on the west
edge and passes the engines in turn towards the weighted rows on the east edge.

Synthesis
---------

================================================  =======  =====  ==========
Netlist                                           Cells    Flops  Area um2
================================================  =======  =====  ==========
Release 1.2's lane, trial at 709.2 ps             23,960   4,919  3,688.5
Lane with its new ports and input register        23,972   5,017  3,713.2
================================================  =======  =====  ==========

The lane comes within 4% of the plan's estimate of about 23,000 cells. It has 5,017 flops, not the
5,527 that the plan expected, because release 1.2's lane has 4,919 and the input register adds
its 98. Synthesis estimated the outputs 18 ps short, with a clock tree counted into the launch
of each output path, which the port budget gives back once the tree stands.

Floorplan
---------

The outline is set by coordinates in ``flow/dnr_lane/settings.tcl``:

==========================================================  ============
Item                                                        Area um2
==========================================================  ============
Cells, with 5,017 flops at the size of their scan twins     4,078.9
Taps, 755 of 0.029 um2                                      22.0
Spare cells, 14 groups of 1.43 um2                          20.0
Core needed, ``4,120.9 / 0.62``                             6,646.6
==========================================================  ============

The core is 136 rows (36.72 um) tall, so it needs 181.00 um of width, rounded up to 181.008 um
(419 steps of 0.432 um, the step that keeps the M3 to M5 tracks where they are in every copy).
The core lies 1.08 um inside a die of 183.168 x 38.88 um (7,121.6 um2) and is 62.00% full after
scan. That is about the 184 x 38 um band that the top level's floorplan gives each lane.

Inputs, counts, clock, reset and scan are on the west edge on M4, with ``clk`` at 19.02 um, the
middle of the edge. The weighted rows are on the east edge on M4. The M8 straps are 2 um wide at
a pitch of 6 um and start 0.5 um from the die origin, as in the top level. ``make layout-check``
passed on both DEFs.

Timing
------

===============================  =========  =========  =========  =========
Stage                            Setup SS   Hold SS    Setup FF   Hold FF
===============================  =========  =========  =========  =========
Placement, ideal clocks          +30.1      +7.0       +124.2     -2.5
Clock tree, repaired             +3.1       +31.7      +107.1     +9.9
Global route, repaired           +31.9      +32.4      +127.2     +10.1
Routed, ECO, final               +35.2      +36.5      +128.4     +12.3
Sign-off, func mode              +37.2      +36.1      +128.2     +11.8
===============================  =========  =========  =========  =========

Each stage's figures at SS and FF were timed again on its database with that stage's wire
estimates, so they can differ from its report (+4.7 ps of setup for the tree stage, worst over
the corners). Placed setup at SS was within 5% of the period from the start, so no path went
back to the RTL. The worst routed path runs inside the inverse row engine, from
``u_inv_row.odd_sum_q[2][7]`` to ``u_inv_row.total_q[5][21]``. Global routing had no overflow,
and detailed routing left no marker. The routed ECO found hold at 9.8 ps against its 10 ps
margin and repaired it. The SLVT share is 9.7% of the cells and the utilization after routing
64.9%. In the shift mode sign-off read +6,754 ps of setup at SS and the same hold as in func.

The Liberty models pass the project's check against the routed ports at SS, TT and FF: the
models read every port at most 0.3 ps better than the flat timing, and every port of the table
has positive slack. The TT model came after the whole sign-off run, once the top level's early
run asked for a typical view of the lane. The tree's delay in the SS model is 140.5 ps early to
177.5 ps late from an ideal edge at ``clk``, and 89.7 to 114.6 ps in the FF model.

Clock tree and drop
-------------------

The first layout used the shared grid, with M5 straps every 5.4 um, and the tree builder's own
sink clustering. Sign-off's drop check failed on VDD::

    FAIL  ir           1 of 2 items passed, 451 s
            fail drop/VDD: 1.1349 % (at most 1), 7.15 mV at hold2337 (1.377, 20.79)

The drop was 2 to 4 mV over most of the lane and 7 mV at the west edge beside the clock's root
and its input register. Most of it lies in the M1 and M2 rails between the straps, so the lane
now has its own M5 pitch of 2.7 um. With that grid the tree builder clustered the same number of
sinks into 298 buffers over six levels, and the mean arrival rose to 197 ps. Clusters of at most
40 sinks within 60 um gave 175 ps with 162 buffers on this placement, for any diameter from 50 to
70 um, so the tree stage now sets them.

============================  ==================  ==================  ==================
Figure                        First grid          M5 at 2.7 um        and 40 sink clusters
============================  ==================  ==================  ==================
Tree buffers                  154                 298                 162
Mean register arrival, SS     171.8 ps            196.7 ps            175.1 ps
Register skew, SS             8.8 ps              7.7 ps              8.3 ps
Routed setup, SS              +34.9 ps            +22.6 ps            +35.2 ps
Routed hold, FF               +12.4 ps            +11.5 ps            +12.3 ps
Drop VDD / VSS (sign-off)     1.13% / under 1%    not run             0.42% / 0.33%
============================  ==================  ==================  ==================

The plan put the lane's insertion at about 150 ps, but no clustering that we tried brought this
tree below 162 ps, so the insertion is fixed at 170 ps at SS and the stage adds root buffers only
when a later tree comes out below 162 ps. On the routed lane the registers' mean arrival is
172.9 ps at SS (167.8 to 178.6 ps, 10.8 ps of skew), and sign-off read 174.0 ps and 10.4 ps.
The top level's tree must deliver ``clk`` that much ahead of its own sinks.

The drop is fed over the lane's M8 pins as a whole, with the power of lane 0 in the top level's
workload (19.8 mW at SS): 2.65 mV on VDD and 2.11 mV on VSS against the 6.3 mV that the lane's
1.0% allows.

Scan chains
-----------

The flow stitches five chains by location after the first spread, each from ``scan_in[i]`` on
the west edge eastward and back. The 5,017 flops and the 28 spare flops make 5,045:

=====  ======  ======  =========
Chain  Clock   Flops   Inverting
=====  ======  ======  =========
0      clk     1,009   yes
1      clk     1,009   yes
2      clk     1,009   yes
3      clk     1,009   yes
4      clk     1,009   yes
=====  ======  ======  =========

Every SDFH flop inverts in shift, so a chain of odd length gives the inverse of ``scan_in`` at
``scan_out``. ``build/dnr_lane/layout/scan_chains.txt`` holds the order. The scan check
(``make scan-check LEVEL=dnr_lane``) shifted 256 bits through every chain of the routed netlist
in Verilator and passed. It failed, as it should, on a chain table that gave chain 2 one flop
less (120 of 256 bits wrong).

The spare cells come to 14 groups (20.0 um2, 0.49% of the cells) on a grid of two rows by seven
columns. The floorplan check was seen to fail on a placed DEF in which one spare NAND2 had been
made a NOR2.

Equivalence and sign-off
------------------------

The synthesized and the routed netlists were both proved equal to the lane's RTL (``make equiv
equiv-layout LEVEL=dnr_lane``), the routed one with ``scan_en`` at 0 and ``scan_out`` taken off.
``signoff run signoff/dnr_lane.toml --early build/dnr_lane/layout/4_place.def`` ended with
SIGNOFF PARTIAL and 5 checks passed (lock, placement, exceptions, constrained, sdc).

The first whole run (``signoff run -j 4 signoff/dnr_lane.toml``) failed on two checks::

    FAIL  rtl          4 of 5 items passed, 893 s
            fail registers: 128 of 4003 registers' next states differ from the RTL: u_inv_transpose.out_data[0], ...
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for dnr_lane: run once with --record, and commit it

The register check listed all 128 output registers of the inverse transpose as unmatched, though
the netlist keeps them under their RTL names, and the equivalence proofs above cover them. The
lane's configuration therefore lists ``u_inv_transpose.*`` under ``[[retimed]]``, and the check
then passed on its own (``--only rtl``), with 191 of 9,729 compare points resting on random
cycles. The second whole run, with ``--record``, ended with::

    SIGNOFF PASS dnr_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Its figures, written to ``runs/signoff.csv``, agree with the timing table above. The bench checks
ran the top level's testbench with the lane as ``dut.g_lane[0].u_lane`` to ``dut.g_lane[2].u_lane``
(throughput 100.69%, window latency 44 cycles). The mutants check caught 96.7% of the general
mutants and 85% of the control ones, with four survivors in the lane's reset and valid logic
listed in the run's notes. The DRC deck ran on 36 of the die's 76 windows and found no marker
beyond the 23,105 of the rules that stock blocks break too. The register clock arrival was 174.0
ps at SS with 10.4 ps of skew, and 33.1 ps of clock slew at TT. ``make own-checks LEVEL=dnr_lane``
passed its three checks (floorplan and scan, scan shift, 9.7% SLVT).

From a fresh clone of commit d095bb9, ``make ci-level LEVEL=dnr_lane`` (synthesis, the layout to
the views, the early sign-off run and the floorplan check) took about two and a half minutes on
six threads and wrote the same final DEF, byte for byte.

Not run
-------

The lane's port budgets are still the starting share of 60% of the period outside the lane, not
yet corrected from the top level's placed arrivals, and flat timing across both levels has not
been run. The minimum input budget of 0 ps costs the lane 518 of its 816 hold buffers, about five
on every input (128 ps at SS on ``in_row[0]``), which a minimum taken from the fetch's placed
arrivals may save. The project's clock check (``scripts/check_clock_tree.tcl``) still measures the flat
block and was not run on the lane, whose insertion and skew come from the flow's reports and
sign-off. The drop is judged from the lane's M8 pins alone, and what the top level's mesh adds
above them is the top level's share.
