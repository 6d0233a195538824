First whole sign-off run
========================

We ran ``make signoff`` (``signoff run -j 4 signoff/dnr.toml`` after ``make final`` and the
equivalence of the routed netlist) on commit aa23eed. The layout was built fresh on that commit
from a synthesis of 112,724 cells, with the power grid of the first two-lane layout. The run took
1 h 40 min. The testbench was being extended in the same checkout while the run went on, so the
bench, coverage and mutant figures below belong to a bench between 0a0f52b and f779f1e, not to one
commit.

Verdict: ``SIGNOFF FAIL dnr (not signed off): 23 passed; failed: mutants, rtl, drc, slack, record;
open: ir``. Two of the failures were stale rows in the pending list (slack and mutants passed
their bars), and one was the missing record of the figures.

Results
-------

============  ========  =====================================================================
Check         Result    Figure or cause
============  ========  =====================================================================
slack         pass      setup +28.5 ps at SS (port path s_axis_qp_tvalid to the QP ready
                        flop), hold +21.9 / +12.8 / +5.4 ps at SS / TT / FF
                        (the pending row for setup was stale)
mutants       pass      26 of 30 in the general draw (2 proved equivalent), 18 of 20 in the
                        control draw (the pending row was stale)
coverage      pass      99.34% of lines, 98.91% of branches
gatesim       pass      all 12 runs on the synthesized and the final netlist, from three
                        random starts and from all ones
equiv         pass      32,605 registers and 2,572 macro inputs proved equal to synthesis
rtl           fail      1,158 of 32,837 registers' next states differ from the RTL,
                        127 macro inputs undecided
drc           fail      M6.W.2 at 124 places, V7.M7.EN.1 at 23 places, both in the supply
                        via stacks from M5 to M8
ir            open      VDD 36.4%, VSS 17.2% (limit 3%)
lvs           pass      0 opens in 159,595 nets, 0 shorts, every port labelled
routing       pass      0 violations, no net above M7
power         pass      227 mW at SS on the workload run, 100% of pins annotated
crossings     pass      both schemes found
record        error     runs/signoff.csv had no row for the design
============  ========  =====================================================================

Every other check (lock, size, structure, design, grid, placement, macros, electrical,
parasitics, corners, exceptions, constrained, clocks, sdc, goals) passed. Antenna, frozen,
rebuilt, levels and faults were not applicable.

Report lines
------------

::

   fail registers: 1158 of 32837 registers' next states differ from the RTL: u_acc_tile.fill[0], ...
   error macros: 127 of 2572 macro inputs are undecided, with differences elsewhere: u_line_buffer.g_macro[9]...
   fail rule/M6.W.2: 124 of 'Max. vertical width of M6 : 640nm' at (215.46, 83.16) in dnr, ...; stock blocks have none
   fail rule/V7.M7.EN.1: 23 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (123.66, 179.58) in dnr, ...
   fail drop/VDD: 36.425 % (at most 3), 229 mV at u_line_buffer.g_macro[0].u_row.u_macro (6.34, 19.104)
   error run: runs/signoff.csv has no row for dnr: run once with --record, and commit it

Causes and fixes
----------------

The rtl failure came from two unpacked arrays in the carried-row store, the read-ahead queue's
entries and heads. The check's RTL reader turns them into memories and names their flops by
memory word, while synthesis names them by array index, so the two sides could not be paired by
name. The count matches exactly: 410 flops of macro 7's queue and the 748 flops that read those
words through logic only (544 in the tile's fill register, 204 in the normalizer's flush queue).
A simulation of the store as the check's reader sees it against the RTL showed no difference in
400,000 random cycles. Commit b0961f5 makes both arrays packed vectors, so that both sides now give
the same 3,280 flop names. This is not yet confirmed by the check itself.

The drc and ir failures are both in the power grid. The M5 to M8 via stacks under 1.6 um M8 straps
left M6 pads taller than the 640 nm that the kit allows, and the sparse mesh fed at single points
dropped 36%. The new grid (``layout_power_grid.rst``) caps the stacks at four rows of cuts and
widens the mesh. On that grid the ir check reads 1.74% and 1.64%, and a drc run on its GDS found
no marker.

Not judged in this run: the own checks ran afterwards, but the layout had been rebuilt by then
with the new power grid, so their figures belong to that layout and are recorded with the next
whole run.
