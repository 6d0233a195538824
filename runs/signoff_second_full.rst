Second whole sign-off run
=========================

We ran ``make signoff SIGNOFF_FLAGS=--record`` on commit d9ad6c0, at four jobs. It rebuilt the
layout from the packed store queues (b0961f5), the new power grid and the clock tree and repair
margins of ``layout_timing_close.rst``, proved the routed netlist equal to the RTL with our own
equivalence run, then ran every check of the sign-off command and the project's own checks. The
command's part took 1 h 37 min and wrote its figures to ``runs/signoff.csv``.

Verdict: ``SIGNOFF FAIL dnr (not signed off): 27 passed; failed: rtl; not applicable: frozen,
antenna, rebuilt, levels, faults, record``. Every item of the rtl check passed. The two that
failed were the pending rows that we had written for the first run's rtl miss::

   rtl registers pass 32045 of 32844 registers' next states proved equal to the RTL
   rtl macros pass 2459 of 2572 macro inputs proved equal to the RTL
   rtl random pass 0 differences from the RTL in 64 random runs of 20000 cycles
   rtl pending/registers fail nothing fails under the pending row dnr:rtl:registers: remove the row

Those rows were removed after the run. No check of the command failed on the design.

Results
-------

============  ========  =====================================================================
Check         Result    Figure
============  ========  =====================================================================
slack         pass      setup +26.4 ps at SS (lane 0's weight multiply), hold +28.7 / +15.4 /
                        +8.4 ps at SS / TT / FF, shift mode setup +6.65 ns
ir            pass      VDD 1.78% (11.2 mV), VSS 1.23% (7.8 mV), limit 3%
power         pass      228.6 mW at SS on the workload run, 148.3 mW of it in the macros
drc           pass      0 violations beyond the kit's stock classes (72,292 stock markers)
lvs           pass      0 opens in 160,868 nets, 0 shorts, every port labelled
routing       pass      0 router violations, no signal net above M7
rtl           pass      every item, see above
equiv         pass      32,605 registers and 2,572 macro inputs proved equal to synthesis
gatesim       pass      all 12 runs on both netlists, from three random starts and all ones
coverage      pass      100% of lines, 99.73% of branches
mutants       pass      27 of 30 in the general draw, 20 of 20 in the control draw
bench         pass      throughput 100.65%, 0 register file stalls, window latency 44 cycles
============  ========  =====================================================================

Lock, size, structure, design, crossings, placement, macros, grid, electrical, parasitics,
corners, clocks, sdc, constrained, exceptions and goals passed as well.

Own checks
----------

=================  ========  =================================================================
Check              Result    Figure
=================  ========  =================================================================
floorplan          pass      0 targets missed on the floorplan and on the placed design
scan shift         pass      16 chains (15 of core_clk, 2,096 or 2,097 flops, 1 of cfg_clk,
                             1,153 flops), 32,605 of 32,605 scan flops shifted through
clock tree         fail      core_clk skew 68.1 / 55.0 / 49.7 ps at SS / TT / FF (limit 60),
                             insertion at most 371.1 ps (limit 380), cfg_clk skew 6.0 ps
SLVT share         pass      14.5% of 147,660 cells (limit 25%)
register file      pass      17,221 cells under the tile, 6,543 flops and 10,678 logic cells,
                             all from the kit
four-state reset   pass      no unknown control output after each reset (three cases)
=================  ========  =================================================================

The clock check's figures at SS::

   core_clk func  SS       31480    302.9    371.1    321.9     68.1
   core_clk earliest 302.9 ps at g_lane[0].u_lane.u_fwd_transpose.entry[3][4][8]$_DFF_P_/CLK,
            latest 371.1 ps at u_carry_store.queue_entry[2981]$_DFFE_PP_/CLK
   FAIL core_clk skew 68.1 ps over 60 ps

The late end is one clock gate branch of the carried-row store with two buffer levels and leaves
45 um from the gate. A trial that resizes late gated branches in the tree stage brought the skew
to 62.4 ps (``layout_clock_skew.rst``) and is not in the flow, since it still misses the limit.

What changed since the first run
--------------------------------

====================  =====================  =====================
Figure                First run (aa23eed)    This run (d9ad6c0)
====================  =====================  =====================
Setup at SS           +28.5 ps               +26.4 ps
Hold at FF            +5.4 ps                +8.4 ps
IR drop VDD / VSS     36.4% / 17.2%          1.78% / 1.23%
DRC rules failed      2                      0
rtl registers         1,158 differ           0 differ
Mutants, general      26 of 30               27 of 30
Coverage, branches    98.91%                 99.73%
Synthesized cells     112,724                113,029
====================  =====================  =====================

Not run or not judged: the command's lock check compares with a folder that a fresh clone does
not have, so CI prints it as not applicable. The bump pitch and pad size behind the IR figure are
assumptions about the SoC that the top-level owner must confirm.
