Release 1.1: one layout at two speed grades
===========================================

Release 1.1 of ``dnr`` is one routed layout built for core_clk at 666.6 ps and signed off at
both grades: 1.41 GHz with release 1.0's configuration (``signoff/dnr.toml``, 709.2 ps) and
1.5 GHz with the grade's (``signoff/dnr_1500.toml``, name ``dnr_1500``, 666.6 ps). Outline,
macros, pins, RTL and interface are as released in 1.0, and the bench is the locked one.

Release 1.1 is commit 9f6bd3e. It was built from a fresh clone of commit 655e24f with an empty
build folder: ``make signoff SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record`` built every result and the
hand-off views of both grades and ran the whole sign-off of release 1.0's configuration and the
own checks, and ``make signoff-1500 SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--record`` then ran the grade's
whole sign-off and its own checks on the same build. The same checkout was then moved to
9f6bd3e, whose changes after 655e24f are records, documents, the mutant proof scripts and the
bench failure list. A diff of the RTL, constraints, flow, bench, configurations and Makefile
between the two commits shows only the failure list, which no build step reads, and the
synthesis input hash was equal. The release bars were applied there to both configurations on
that build.

Verdicts
--------

Record runs on 655e24f::

   SIGNOFF PASS dnr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dnr_1500: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Release runs on 9f6bd3e (``signoff run signoff/dnr.toml --release`` and
``signoff run signoff/dnr_1500.toml --release``, each with its own output folder)::

   SIGNOFF PASS dnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dnr_1500: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock check had nothing to compare in the record runs, since that clone had no locked copy
beside it then. In the release runs it compared the locked files and pending list (and, for
``dnr``, the locked limits file of that name, which ``dnr_1500`` includes but which is not named
after it):

::

   dnr       PASS  lock     3 of 3 items passed
   dnr_1500  PASS  lock     2 of 2 items passed
   both      PASS  record   17 of 17 items passed (every figure equal to runs/signoff.csv)
   dnr       PASS  mutants  2 of 2 items passed, 6967 s: 28 of 30 caught, control 20 of 20
   dnr_1500  PASS  mutants  2 of 2 items passed, 7145 s: 28 of 30 caught, control 20 of 20
   dnr       figures: power_mw=228.25 period_ns=0.7092 setup_slack_ns=0.064704 hold_slack_ns=0.011999
   dnr_1500  figures: power_mw=240.37 period_ns=0.6666 setup_slack_ns=0.022104 hold_slack_ns=0.011999

The record runs took 130 and 133 minutes and the release runs 117 and 120, each pair partly
side by side. Two starts were stopped by memory: the grade's first record run when a CI dry run
joined the pair, and the first 1.41 GHz release run, killed nine minutes in when both release
runs held their largest steps at once. Each was started again on the same build and is the run
recorded here. An earlier 1.41 GHz release run on 655e24f, stopped in its mutant check by the end
of a working session, gave no verdict and is not counted.

Before and after
----------------

Release 1.0 is its own layout at 709.2 ps (``signoff_closing.rst``). Slack is sign-off's, in ps.

=====================================  =====================  =====================  =====================
Figure                                 Release 1.0            1.41 GHz               1.5 GHz
=====================================  =====================  =====================  =====================
core_clk period                        709.2 ps               709.2 ps               666.6 ps
Setup at SS / TT / FF                  +35.0 / +129.0 /       +64.7 / +145.8 /       +22.1 / +103.2 /
                                       +175.6                 +186.3                 +143.7
Hold at SS / TT / FF                   +28.8 / +15.4 /        +28.8 / +20.1 /        same
                                       +9.2                   +12.0
Scan shift setup / hold at SS          +6,599 / +28.8         +6,664 / +28.8         same
Insertion, latest sink at SS           349.3                  336.3                  same
Skew at SS / TT / FF (own check)       44.6 / 38.8 / 35.5     38.8 / 36.3 / 36.1     same
Power at SS on the workload            228.4 mW               228.3 mW               240.4 mW
IR drop VDD / VSS at SS                1.63% / 1.21%          1.88% / 1.54%          2.00% / 1.63%
Cell area                              24,840 um2             24,231 um2             same
Placed cells                           147,814                139,473                same
Hold buffers                           19,652                 8,008                  same
Repair buffers                         9,461                  10,804                 same
SLVT share (own check)                 16.1%                  18.0%                  same
Synthesized cells (logic cells)        113,029 (112,582)      114,812 (114,397)      same
Wire length                            1.126 m                1.172 m                same
Throughput on the workload             100.65%                100.65%                100.65%
Mutants, general / control             28 of 30 / 20 of 20    28 of 30 / 20 of 20    same
=====================================  =====================  =====================  =====================

Own checks
----------

All six passed after each run: floorplan on the frozen outline, scan shift through all 16
chains, the clock check at SS, TT and FF in both modes, SLVT share, the register file's cells
(6,543 flops and 9,673 logic cells), and the four-state reset check. The grade's clock check
reads its own functional SDC (``constraints/dnr_func_1500.sdc``; its table equals the 1.41 GHz one line for line, since the tree does not depend on the period).

Power split
-----------

``scripts/power_split.py`` on each run (standard cells at SS, each part with its leakage):

==========================  =============  =============
Part                        1.41 GHz       1.5 GHz
==========================  =============  =============
Flops                       37.0 mW        39.4 mW
Logic                       18.6 mW        19.7 mW
Clock tree buffers          17.7 mW        18.9 mW
Repair buffers              4.9 mW         5.2 mW
Clock gates                 1.2 mW         1.3 mW
Hold buffers                0.5 mW         0.5 mW
Standard cells              80.0 mW        85.0 mW
Macros, Liberty             109.3 mW       116.3 mW
Macros, stated estimates    39.0 mW        39.0 mW
Block                       228.3 mW       240.4 mW
==========================  =============  =============

Leakage is 3.6 mW of the standard cells at both grades. The hold buffers draw 0.5 mW against
1.0 mW in release 1.0. At 1.5 GHz the workload ran at 0.6666 ns, 549,345 ns against 585,639 ns.

Not run or not judged
---------------------

The sign-off command has no antenna rules and no LVS deck for the kit. LVS traced the GDS's metal
and vias to the cells' pins and extracted no device, and DRC judged 120 of the die's 600 windows.
The SRAM macros have no layout here, so their cells are empty in the GDS. The bench is locked,
so the grade's bench figures come from release 1.0's workload, counted in cycles, while the
grade's power workload ran at 0.6666 ns. The grade's sign-off noted that ``design.json`` names
``constraints/dnr_func.sdc`` as the flow SDC, which the grade's main mode does not list; the
note changes nothing that is judged. CI was run dry on commit 6b6c4d3, the record of these
release runs, from a fresh clone with an empty HOME: 7 passed, 0 failed, in 24 min 45 s.

Open items
----------

``signoff/pending`` is empty. Items that no check fails but that the top-level owner should know:

- General mutant 4 survives (28 of 30 caught, at least 85% required). Its extra zero write into
  store macro 7 is proved on the carry store never to meet or replace a real write, and the store's
  outputs agreed in every cycle of the bench and of 30 random runs of a million cycles, but the
  one-cycle read delay that it causes is not proved harmless for every input
  (``bench_records.rst``, unit proofs). Mutant 9 is proved equivalent on the lane combine and tile
  under the environment rules given there, not on the whole block.
- A core reset before any cfg reset leaves ``s_axis_pix_tready`` unknown. The interface puts that
  case outside its rules.
- STALL_CYCLES is checked against the model on 16 and 24 wide stripes only. The bench is locked,
  so this stays.
- The IR figures rest on an assumed bump plan of 50 um pitch and 16 um pads. The worst VDD point
  is a delay buffer of the macro clocks beside the line buffer band (1.88% at 1.41 GHz).
- The SRAM macros' timing and power rest on their typical-only Liberty, and sign-off adds the
  specification's macro estimates (3.0 and 1.5 mW a macro) at either clock, so the 1.5 GHz
  figures count the macros about 2.5 mW low.
- The Liberty models' hold tables carry the gap of the BUFx2 budget driver on the long input
  wires (up to 8.2 ps at SS). A top level that drives those inputs with another cell should time
  their hold flat.
