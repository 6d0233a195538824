Release 1.2: stripe statistics by ECO on release 1.1's layout
==============================================================

Release 1.2 of ``dnr`` is release 1.1's routed layout with functional ECO 1 (run record
*Functional ECO 1: stripe statistics on release 1.1's layout*), signed off at both grades by its
own configurations: ``signoff/dnr_eco1.toml`` (name ``dnr_eco1``, 709.2 ps) and
``signoff/dnr_eco1_1500.toml`` (name ``dnr_eco1_1500``, 666.6 ps with the grade's goals). Both
include the locked limits and ``signoff/dnr_eco1_layout.toml``, which points at the patched
copy of the sources and the ECO's results and holds the frozen table: start
``build/layout/7_eco.def`` (release 1.1's routed database before fill), kept placement, pins,
pin order and outline, and the 755 removed released cells.

Release 1.2 is commit 765e2b4. Its sign-off is two whole record runs, the own checks of both
grades and the release bars of both configurations, on one build that a fresh clone rebuilt from
nothing.

.. image:: release_1_2.png

The routed layout of release 1.2 (``make eco1-final``), the picture that the released flow draws.

Build
-----

A fresh clone of commit c160c26 with an empty build folder ran ``make eco1-final eco1-equiv``
from nothing: the released synthesis, flow and views of release 1.1, the patched copy and its
synthesis, the ECO's stages, fill, GDS, views and pictures, and the proof of the routed netlist
against the patched RTL (the equivalence checker: EQUIVALENT), in 12 minutes. Its release 1.1 routed DEF, the
ECO's DEFs before and after fill, routed netlist, SPEF of the routed edit and of the final
layout, synthesis-level netlist, chain table, netlist patch and change report were equal to those
of the working build from which the record runs read, apart from their date lines, and its GDS
differed only in the dates of its 231 structures. ``make eco1-checks`` and
``make eco1-checks-1500`` then ran the own checks of both grades in that clone (0 of 5 steps
failed for each, and the floorplan and scan check found 0 targets missed).

The record run of the 1.41 GHz grade was made in the working checkout on commit 67b8b25, and the
1.5 GHz one there on commit c160c26; the commits between them change no build input but the
goals on the frozen figures in ``signoff/dnr_eco1_layout.toml``. Both release runs were made in
the fresh clone, the 1.41 GHz one on c160c26 and the 1.5 GHz one on 765e2b4, which adds only the
grade's record rows to ``runs/signoff.csv``. Their record checks found every recorded figure
unchanged.

Release 1.1's build inputs are unchanged since release 1.1: a diff of rtl/, tb/, flow/,
constraints/, the synthesis script and ``signoff/dnr.toml``, ``signoff/dnr_1500.toml`` and
``signoff/dnr_layout.toml`` between 9f6bd3e and the release commit is empty, so release 1.1's own
sign-off was not run again.

Verdicts
--------

Record runs, each with ``-j 4`` (``signoff run signoff/dnr_eco1.toml --record`` on 67b8b25 and
``signoff run signoff/dnr_eco1_1500.toml --record`` on c160c26)::

   SIGNOFF PASS dnr_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dnr_eco1_1500: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Release runs in the fresh clone, each with ``-j 4`` and its own output folder
(``signoff run signoff/dnr_eco1.toml --release`` and
``signoff run signoff/dnr_eco1_1500.toml --release``)::

   SIGNOFF PASS dnr_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dnr_eco1_1500: 30 passed; not applicable: antenna, rebuilt, levels, faults

Excerpts of the release runs::

   dnr_eco1       PASS  lock     2 of 2 items passed (0 of 9 locked files missing or changed)
   dnr_eco1       PASS  frozen   5 of 5 items passed: placement, pins, pin_order, outline 0 changes
                                 cells_added=1694 cells_removed=755 cells_resized=0
                                 cells_moved=0 nets_rerouted=4198
   dnr_eco1       PASS  goals    7 of 7 items passed: cells_moved 0 (at most 0),
                                 cells_resized 0 (at most 0), cells_added 1694 (at most 2003)
   dnr_eco1       PASS  record   17 of 17 items passed (every figure equal to runs/signoff.csv)
   dnr_eco1       PASS  mutants  28 of 30 caught, control 19 of 20 caught
   dnr_eco1       PASS  ir       VDD 1.88%, VSS 1.54% (at most 3)
   dnr_eco1       figures: power_mw=228.52 period_ns=0.7092 setup_slack_ns=0.064102 hold_slack_ns=0.011999
   dnr_eco1_1500  PASS  lock     2 of 2 items passed (0 of 9 locked files missing or changed)
   dnr_eco1_1500  PASS  frozen   5 of 5 items passed, the same figures
   dnr_eco1_1500  PASS  goals    9 of 9 items passed, the three above, period_ns 0.6666 (at most
                                 0.6666) and bench_throughput_pct 100.65 (at least 99.6) among them
   dnr_eco1_1500  PASS  record   17 of 17 items passed (every figure equal to runs/signoff.csv)
   dnr_eco1_1500  PASS  mutants  28 of 30 caught, control 19 of 20 caught
   dnr_eco1_1500  PASS  ir       VDD 2.00%, VSS 1.63% (at most 3)
   dnr_eco1_1500  figures: power_mw=240.65 period_ns=0.6666 setup_slack_ns=0.021502 hold_slack_ns=0.011999

The 1.5 GHz record run's goals (the locked limits' four, the grade's period and throughput and the
three on the frozen figures) passed 9 of 9. The 1.41 GHz record run began before the goals on the
frozen figures were added; its release run judged them. In every run the frozen check passed with
the 755 listed removals and no other change.

Mutants in every run: 28 of 30 caught (survivors 4 and 9, as in release 1.1, with mutant 18
proved equivalent), control 19 of 20 (mutant 99 proved equivalent, survivor 110). Mutant 110
holds ``in_valid`` at 1 in lane 0's inverse transpose term ``in_valid && in_index == 3'd7``.
Release 1.1's runs proved it equivalent on the same transpose and lane RTL, which the ECO does
not touch; sign-off's mutant check did not decide it on the patched design, so it counts as a
survivor here. The unit proof (``tools/mutant_unit_proof.sh 110``) has since proved it equivalent
on release 1.2's lane for any lane inputs, by k-induction of depth 12 on smtbmc with z3, in 164 s
(``bench_records.rst``). Coverage 100% of lines and 99.7% of branches in every run.

Times: the record runs took 95 minutes each, the 1.41 GHz release run 105 minutes, of which 16
it was held stopped while the 1.5 GHz record run beside it held its largest steps and memory ran
low (a 20 GB swap file was then added to the machine and the run went on), and the 1.5 GHz
release run 97 minutes, most of it with no other run beside it. Two earlier 1.5 GHz runs were
stopped by the kernel's out-of-memory handler while two whole runs and other work shared the
machine, one on the ECO's first layout and the record run of 67b8b25 after 53 minutes; they gave
no verdict and are not counted.

Before and after
----------------

Slack is sign-off's at each corner in the functional mode, in ps, from the record runs; the
release runs gave the same figures.

=================================  ======================  ======================  ======================
Figure                             Release 1.1, 1.5 GHz    Release 1.2, 1.41 GHz   Release 1.2, 1.5 GHz
=================================  ======================  ======================  ======================
Setup at SS / TT / FF              +22.1 / +103.2 /        +64.1 / +145.3 /        +21.5 / +102.7 /
                                   +143.7                  +187.0                  +144.4
Hold at SS / TT / FF               +28.8 / +20.1 / +12.0   +28.8 / +20.1 / +12.0   +28.8 / +20.1 / +12.0
Scan shift setup / hold at SS      +6,664 / +28.8          +6,664 / +28.8          +6,664 / +28.8
Worst setup path at SS             core_rst_n to the       s_axis_qp_tvalid to     s_axis_qp_tvalid to
                                   line buffer's tready    the QP buffer's tready  the QP buffer's tready
Latest sink at SS (own check)      336.3 ps                337.5 ps                337.5 ps
Skew at SS / TT / FF (own check)   38.8 / 36.3 / 36.1      39.2 / 36.2 / 36.1      same
Power at SS on the workload        240.4 mW                228.5 mW                240.6 mW
IR drop VDD / VSS at SS            2.00% / 1.63%           1.88% / 1.54%           2.00% / 1.63%
Cell area                          24,231 um2              24,357 um2              same
Placed cells                       139,473                 140,412                 same
Hold buffers                       8,008                   8,404                   same
Synthesized cells                  114,812                 115,317 (ECO netlist)   same
=================================  ======================  ======================  ======================

The ECO's targets on the released paths hold at both grades: setup at SS at 666.6 ps is +21.5 ps
(at least +20.0 asked, release 1.1 +22.1) and hold at FF is +12.0 ps at both (at least +10). The
worst setup path at SS moved from the core reset's input path to the QP stream's, whose launch
and wires lie beside the statistics unit; both are port paths timed against the stream budget.
At 709.2 ps, release 1.1's runs gave +64.7 / +145.8 / +186.3 ps of setup.

What was not run
----------------

- The record runs read the working checkout's build, not the fresh clone's; the two builds were
  compared file by file as above, and the release runs in the fresh clone found every recorded
  figure unchanged.
- Release 1.1's configurations were not run again (build inputs unchanged, as above).
- No simulation of the routed netlist with delays; sign-off's gate simulation runs without them.
- The CI dry runs (``bash .ci/run`` in a fresh clone with an empty home folder) gave 7 passed,
  0 failed in 24 min 33 s on a5d26d6, and 7 passed, 0 failed in 25 min 26 s on 064b8d4, the
  patched bench beside the flow included in both.

Rebuilding from the release commit
----------------------------------

Release 1.2 is now rebuilt from its own commit, 765e2b4, which ``make`` takes out of git into
``build/release-1.2`` and builds there with that commit's Makefile, so that the working sources
can move on to the derivative. ``make signoff`` runs ``signoff lock`` at the project's root, then
the commit's ``signoff-eco1`` and ``signoff-eco1-1500`` targets, and fails if any of them fails.
Release 1.1 has ``make signoff-release-1.1``, from its own commit 9f6bd3e.

The target was tried as a new user would, in a fresh clone of 073c1df with an empty build folder
and the default thread counts. What ran:

- The release's sources were taken out of git, and the released synthesis started at once. The
  layout, the ECO, fill, GDS, views and the equivalence of the routed netlist were rebuilt in
  about 12 minutes.
- ``signoff lock`` at the root gave ``LOCK PASS``.
- ``signoff run signoff/dnr_eco1.toml`` started on the ECO's layout (lock not applicable, since
  the release folder has no locked files beside it, ``size`` passed) and was stopped by hand after
  one minute. The own checks of that grade then ran whole: ``own-checks: 0 of 5 steps failed``.
- ``signoff run signoff/dnr_eco1_1500.toml`` started on the same layout, and passed ``size``,
  ``placement``, ``structure``, ``design``, ``grid``, ``crossings`` and ``frozen`` before it was
  stopped by hand after seven minutes. Its own checks did not run.

Neither configuration was run whole from the new target. The layout that it built is the released
one: the stamp of the routed netlist's equivalence, which hashes that netlist, was found current in
the seeded working build, so the proof was not redone there.

A CI dry run (``bash .ci/run`` in a fresh clone of e052b66 with an empty home folder), in which
``make ci`` compares the lock and runs release 1.2's own continuous integration from its commit,
gave 9 passed, 0 failed in 23 min 52 s.
