Release 1.0
===========

Release 1.0 of ``dnr`` is commit 90b57d9. From a fresh clone of that commit with an empty build
folder we ran ``make signoff SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record`` once, which built every
result and the hand-off views and ran the whole sign-off and the project's own checks
(``signoff_closing.rst``), and then ``signoff run -j 4 signoff/dnr.toml --release`` in the same
checkout. The records of both runs land in later commits that change no input of the build.

Verdicts
--------

::

   SIGNOFF PASS dnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The first line is the run of ``make signoff``, which also wrote ``runs/signoff.csv``. The second
is the release run, which applies the release bars, lets nothing stand open and compared the
figures with the ones the first run had just recorded. Its record check passed all 17 items, so
every main figure of the release run lies within 2% of the first run's (setup +35.0 ps at SS,
hold +9.2 ps at FF, 228.4 mW, IR 1.63% and 1.21%, 28 of 30 and 20 of 20 mutants). The
first run took 1 h 59 min for the whole make and the release run 1 h 36 min, both at four jobs.

Own checks
----------

All six passed after the first run: floorplan on the frozen outline, scan shift through all 16
chains, the clock check at SS, TT and FF in both modes (core_clk skew 44.6, 38.8 and 35.5 ps,
latest sink 349.3 ps), SLVT share 16.1%, the register file's cells, and the four-state reset
check. The release run does not run them.

Views
-----

``make views`` built these from the routed database, in ``build/layout/views``.

=========================================  ==============  ==========================================
View                                       Size            Files
=========================================  ==============  ==========================================
GDS, the one that DRC and LVS judged       211 MB          ``dnr.gds``
LEF abstract, M8 and M9 on the supply      3.9 MB          ``dnr.lef``
pins
Netlist, scan stitched                     37 MB           ``dnr.v``
Netlist with supply pins                   45 MB           ``dnr_pwr.v``
Liberty at SS and at FF                    0.78 MB each    ``dnr_slow.lib``, ``dnr_fast.lib``
SPEF as sign-off extracts it               262 MB each     ``dnr_SS.spef``, ``dnr_TT.spef``,
                                                           ``dnr_FF.spef``
Stand-alone SDC, func and shift            4 kB each       ``dnr_func_SS.sdc`` and the same for TT,
                                                           FF and ``shift``
Liberty check beside the port budgets      7 kB            ``liberty_check.rst``
=========================================  ==============  ==========================================

The stand-alone SDC matched the original port slacks on all 322 ports in both modes, within
0.002 ps. Every port fits its budget against the Liberty models at SS and FF, the least being
35.7 ps of setup and 24.7 ps of hold.

Not run or not judged
---------------------

The sign-off command has no antenna rules and no LVS deck for the kit. LVS traced the GDS's metal
and vias to the cells' pins and extracted no device, and DRC judged 120 of the die's 600 windows.
The SRAM macros have no layout here, so their cells are empty in the GDS and both decks take them
as their LEF pins. The lock check compared the project with the locked limits and passed. CI
runs a shorter set of checks (``make ci``) and is not part of this record.

Open items
----------

``signoff/pending`` is empty. Items that no check fails but that the top-level owner should know:

- General mutants 4 and 9 survive (28 of 30 caught, at least 85% required). Both are argued
  harmless in ``bench_records.rst``, and the equivalence checker gave no answer within 900 and
  1,574 s.
- A core reset before any cfg reset leaves ``s_axis_pix_tready`` unknown. The interface puts that
  case outside its rules.
- STALL_CYCLES is checked against the model on 16 and 24 wide stripes only, where the model is
  exact.
- The IR figures (1.63% and 1.21%) rest on an assumed bump plan of 50 um pitch and 16 um pads.
- The SRAM macros' timing and power rest on their typical-only Liberty, and the Liberty models
  of the block differ from the routed layout by up to 10.8 ps at the ports.
