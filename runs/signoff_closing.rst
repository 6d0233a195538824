Closing sign-off run
====================

We ran ``make signoff SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record`` once on commit 90b57d9, from a
fresh clone with an empty build folder. It synthesized the frozen RTL, laid the block out on the
frozen outline with the clock tree built on extraction-rule estimates (``layout_clock_skew.rst``),
wrote the hand-off views, proved the routed netlist equal to the RTL with our own equivalence
run, ran every check of the sign-off command and then the project's own checks. The whole make
took 1 h 59 min, and the command wrote its figures to ``runs/signoff.csv``.

Verdict::

   SIGNOFF PASS dnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own-checks: 0 of 6 steps failed

``signoff/pending`` was empty for the run. Record is not applicable because the run wrote the
figures rather than comparing them.

Results
-------

============  ========  =====================================================================
Check         Result    Figure
============  ========  =====================================================================
slack         pass      setup +35.0 ps at SS (s_axis_pix_tvalid into the line buffer), hold
                        +28.8 / +15.4 / +9.2 ps at SS / TT / FF, shift mode setup +6.60 ns
ir            pass      VDD 1.63% (10.3 mV), VSS 1.21% (7.6 mV), limit 3%
power         pass      228.4 mW at SS on the workload run, 148.3 mW of it in the macros
drc           pass      0 markers in the judged rules (74,205 in 15 stock classes not judged)
lvs           pass      0 opens in 161,016 nets, 0 shorts, every port labelled
routing       pass      0 router violations, no signal net above M7
rtl           pass      127 of 127 outputs, 32,047 of 32,844 registers' next states and
                        2,460 of 2,572 macro inputs proved, 0 differences in 64 random runs
equiv         pass      32,605 registers and 2,572 macro inputs proved equal to synthesis
gatesim       pass      all 12 runs on both netlists, from three random starts and all ones
coverage      pass      100% of lines, 99.73% of branches
mutants       pass      28 of 30 in the general draw, 20 of 20 in the control draw
bench         pass      throughput 100.65%, 0 register file stalls, window latency 44 cycles
goals         pass      die 59,880 um2 (at most 59,881)
============  ========  =====================================================================

Lock, size, structure, design, crossings, placement, macros, grid, electrical, parasitics,
corners, clocks, sdc, constrained and exceptions passed as well.

Own checks
----------

=================  ========  =================================================================
Check              Result    Figure
=================  ========  =================================================================
floorplan          pass      frozen outline, utilization within one row pair of 62%, 0 targets
                             missed on the floorplan and on the placed design
scan shift         pass      16 chains (15 of core_clk, 2,096 or 2,097 flops, 1 of cfg_clk,
                             1,153 flops), 256 bits shifted through each
clock tree         pass      core_clk skew 44.6 / 38.8 / 35.5 ps at SS / TT / FF in both modes
                             (limit 60), insertion at most 349.3 ps (limit 380)
SLVT share         pass      16.1% of 147,814 cells (limit 25%)
register file      pass      16,390 cells under the tile, 6,543 flops and 9,847 logic cells
four-state reset   pass      cfg, both, and core after cfg
=================  ========  =================================================================

The clock check at each corner, every sink of both clocks::

   both           func  SS       32633    304.7    349.3    321.4     44.6
   both           func  TT       32633    222.8    261.6    239.1     38.8
   both           func  FF       32633    177.3    212.9    193.0     35.5
   both           shift SS       32633    304.7    349.3    321.4     44.6
   both           shift TT       32633    222.8    261.6    239.1     38.8
   both           shift FF       32633    177.3    212.9    193.0     35.5

The full table with registers and macro clock pins apart is in *Rumonge-DNR integration notes*,
section Clocks.

Against the second whole run
----------------------------

====================  =====================  =====================
Figure                Second run (d9ad6c0)   This run (90b57d9)
====================  =====================  =====================
Setup at SS           +26.4 ps               +35.0 ps
Hold at FF            +8.4 ps                +9.2 ps
core_clk skew at SS   68.1 ps (fails)        44.6 ps
Latest clock sink     371.1 ps               349.3 ps
IR drop, VDD / VSS    1.78% / 1.23%          1.63% / 1.21%
Power at SS           228.6 mW               228.4 mW
Cell area             24,812.5 um2           24,840.3 um2
SLVT share            14.5%                  16.1%
Mutants, general      27 of 30               28 of 30
Verdict               FAIL (stale rows)      PASS
====================  =====================  =====================

What was not run or judged
--------------------------

The command has no antenna rules for the kit and no LVS deck: LVS traced the GDS's metal and
vias to the cells' pins and extracted no device. DRC ran its deck on 120 of the die's 600
windows, and the SRAM macros are black boxes with no layout in DRC, LVS and the GDS. The two
general mutants that survive (4 and 9) are argued harmless in ``bench_records.rst`` and could not
be proved equal within the equivalence checker's time. The bump pitch and pad behind the IR
figure are assumptions that the top-level owner must confirm, and the macros' timing and power
rest on their typical-only Liberty.

.. image:: signoff_closing.png
