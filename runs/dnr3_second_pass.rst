Top level, second pass
======================

The second layout of ``dnr3`` puts together the two rounds of RTL path changes
(``runs/dnr3_rtl_paths.rst``), the pin placement that keeps every unit on its side of the lane
column (``runs/dnr3_placement_seeds.rst``) and the first pass's clock island and tree
(``runs/dnr3_first_pass.rst``). Both levels were laid out from commit aa17101 in one build folder
with ``make final`` and ``make equiv-layout``, first on six threads and then again on eight; the
figures of the two builds are the same, and the lane's final DEF and GDS kept their hashes.

.. image:: dnr3_second_pass_units.png

The picture is the routed top by unit (``make picture LEVEL=dnr3``). The registers, statistics
unit, fetch and QP buffer now sit together in the south-west corner under the register pins, the
tile and store control fill the east strip, and the normalizer's output end stands in the store
channels. The routed picture is ``dnr3_second_pass.png``.

What changed the result
-----------------------

The first pass missed setup at SS by 180 to 210 ps on the stream handshakes, which take
``core_rst_n`` through the port enable, and on units that the placer spread across the lane
column. The pins of the register interface, the resets and both stream handshakes now stand
where the logic that they feed sits, the placement density is 0.75, and the store's queue
gathers, the normalizer's flush and output end and the QP buffer's selects are shorter in the
RTL. The flow's own setup after the routed ECO went from -173.1 ps to 0.0 ps (worst +12.8 ps),
and sign-off's timing now passes in both modes at SS, TT and FF.

Sign-off's timing, electrical, constraint and drop checks ran alone on this layout
(``signoff run signoff/dnr3.toml --only slack,clocks,electrical,sdc,ir -j 4``, 28 minutes). Every
check passed, and slack and ir failed only because four pending rows of the first pass no longer
had a miss under them::

    fail pending/setup/func/SS: nothing fails under the pending row dnr3:slack:setup/func/SS: remove the row
    fail pending/drop/VDD: nothing fails under the pending row dnr3:ir:drop/VDD: remove the row
    PASS  clocks       16 of 16 items passed, 1652 s
    PASS  sdc          21 of 21 items passed, 1652 s

Those rows are removed from ``signoff/pending``, with the flow's own setup row.

=================================  =======================  =======================
Figure                             First pass               Second pass
=================================  =======================  =======================
Setup at SS / TT / FF, sign-off    -210.0 / -70.6 / +1.7    +20.3 / +126.4 / +165.5
Hold at SS / TT / FF, sign-off     +22.7 / not read / +6.8  +28.8 / +16.1 / +9.4
Shift setup at SS, sign-off        not read                 +6,640 ps
Setup after the routed ECO, flow   -222.0 ps                0.0 (worst +12.8) ps
Global route overflow              7                        10
Router markers                     0                        0
Static drop VDD / VSS, sign-off    2.06% / not read         1.90% / 1.41%
Top cells (no fill, taps counted)  107,850                  104,336
Top cell area                      17,575.9 um2             17,484.6 um2
=================================  =======================  =======================

The lane's whole sign-off ran again with ``--record`` on the same build, since the bench now
prints ``output_samples_per_kcycle`` and the record had no figure for it (40 min 49 s)::

    SIGNOFF PASS dnr_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Its figures are unchanged: setup +37.2 ps at SS, hold +11.8 ps at FF, drop 0.42%, clock latency
174.0 ps with 10.4 ps of skew.

Own checks
----------

``make checks-dnr3`` read both final netlists, their SPEF and the sign-off drop tables of both
levels (2 min 32 s). Seven of the eight checks passed:

====================  =========================================================================
Check                 Result
====================  =========================================================================
Flat timing           func SS setup +19.5 ps, hold +28.8 ps; FF setup +161.0 ps, hold +9.4 ps;
                      shift met at both corners; 81,539 endpoints, 15,135 registers in the lanes
Clock tree            FAIL: core_clk 334.8 to 385.8 ps at SS, skew 51.0 ps, in both modes; TT
                      251.8 to 300.1 ps, skew 48.2 ps; FF 202.1 to 252.3 ps, skew 50.2 ps
Scan shift            16 chains shifted
Drop                  top 1.90% VDD, 1.41% VSS (share 2.0%); lane 0.42% and 0.33% (share 1.0%)
SLVT share            12.6% of 183,152 cells over both levels
Register file         17,412 cells under u_acc_tile, kit flops and logic only
Reset check           pass
Floorplan and scan    pass at both levels, floorplan and placed
====================  =========================================================================

One sink misses the insertion limit at SS by 5.8 ps, ``u_window_fetch.core_stall_cycles[30]``,
while the lanes' sinks lie between 341.6 and 356.5 ps. Sign-off's own clock check counts only the
top's registers against their mean and passes. The miss stands in ``signoff/pending`` under the
project's key ``dnr3-clock-insertion``.

The drop check first refused the lane's tables, since the eight-thread build had rewritten the
lane's DEF after the lane's sign-off run. The check now takes a sign-off table that is older than
the layout when the run recorded the layout's present hash, and it still failed on a copy whose
recorded hash was changed.

Equivalence
-----------

The routed top is now proved in two steps: its synthesized netlist against the RTL, with the lanes
and macros as black boxes, and the routed netlist against the synthesized one, which took 10
seconds. A direct proof of the routed netlist against the RTL was still searching after 34 minutes
on the first pass and after 13 minutes here, and was stopped both times. Both steps gave
``EQUIVALENT (exit 0)``.

What was not run
----------------

- No whole sign-off of the top on this layout. The first pass's whole run had passed placement,
  routing, grid, DRC, LVS, structure, crossings, power, bench, coverage and the rest, and those
  were not run again here.
- Sign-off's equivalence and register checks ran alone afterwards (``--only equiv,rtl``, 15
  minutes) and stay open: 15 of 2,890 macro inputs, the lanes' scan_in pins, differ, since the
  chains rewire them while the RTL ties them low, and 168 of 23,829 registers' next states are
  undecided (``u_acc_tile.contrib``, fed by the lanes). The configuration had tried to list those
  pins as inserted, which sign-off refused (``[[inserted]] ports: g_lane*/scan_in* matches no port
  of the final netlist``), so the entry was taken out and the rows stay pending.
- No figure of the top is recorded in ``runs/signoff.csv`` yet.
