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

Release 1.2 is not declared yet. The record run of ``dnr_eco1`` passed, and the record run of
``dnr_eco1_1500`` was stopped by memory before its end. The release runs of both were not made.

.. image:: release_1_2.png

The routed layout of release 1.2 (``make eco1-final``), the picture that the released flow draws.

Build
-----

The runs read the build made in the working checkout by ``make eco1-final eco1-equiv`` at commit
67b8b25, on release 1.1's layout folder, which came from a fresh clone of 655e24f. A fresh clone
of commit 1708a0b with an empty build folder ran ``make eco1-final eco1-equiv`` from nothing
(released synthesis, flow and views, the patched copy and its synthesis, the ECO's stages, views
and the proof). Its release 1.1 routed DEF, its ECO DEFs before and after fill, routed netlist,
chain table and netlist patch were equal to those of the working build at that commit apart from
their date lines, so the flow repeats from committed files. The commits from 1708a0b to 67b8b25
change the ECO's clock gate size, add the synthesis-level netlist of release 1.2 and rewrite the
frozen table's list; the working build was made again from them, and the fresh clone was not.

Release 1.1's build inputs are unchanged since release 1.1: a diff of rtl/, tb/, flow/,
constraints/, the synthesis script and ``signoff/dnr.toml``, ``signoff/dnr_1500.toml`` and
``signoff/dnr_layout.toml`` between 9f6bd3e and 67b8b25 is empty, so release 1.1's own
sign-off was not run again.

Verdicts
--------

Record runs on commit 67b8b25, side by side, each with ``-j 4``::

   SIGNOFF PASS dnr_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``dnr_eco1`` run took 95 minutes. Its frozen check passed (0 changes beyond the 755 listed
removals, and cells_added 1,694, cells_removed 755, cells_resized 0, cells_moved 0,
nets_rerouted 4,198), its goals passed (the locked limits' four; the goals on the frozen figures
were added to the configurations after the run had started, and no run has judged them yet,
though its figures lie within them), and its lock check compared the locked limits. Mutants:
28 of 30 caught (survivors 4 and 9, as in release 1.1), control 19 of 20 (survivor 110, an
inverse transpose mutant that release 1.1's runs proved equivalent and this run did not, so it
counts as a survivor here). Coverage 100% of lines and 99.7% of branches.

The ``dnr_eco1_1500`` run was killed by the kernel's out-of-memory handler 53 minutes in, while
both runs held their largest steps, and gave no verdict. Before that it reported::

   PASS lock, size, structure, design, frozen, equiv, crossings, placement, lvs, coverage,
        grid, bench, rtl, power

and its timing reports (read from the run's folder, since the slack check had not reported)
give the figures below. Its own checks, with the grade's constraints, all passed
(``make eco1-checks-1500``: scan shift through 16 chains, clock check at SS, TT and FF in both
modes, SLVT 17.8%, register file cells, four-state reset, floorplan and scan).

Two earlier whole runs failed, and are in the ECO's record: the first ``dnr_eco1`` run (27
passed; failed: equiv, clocks), which led to ICGx4 gates and the synthesis-level netlist of
release 1.2, and a first ``dnr_eco1_1500`` run on that layout, also stopped by memory.

Before and after
----------------

Slack is sign-off's at each corner in the functional mode, in ps.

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
Power at SS on the workload        240.4 mW                228.5 mW                not kept
IR drop VDD / VSS at SS            2.00% / 1.63%           1.88% / 1.54%           not finished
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

- The whole record run of ``dnr_eco1_1500`` (stopped by memory) and the release runs of both
  configurations, so release 1.2 is not declared.
- No run has judged the ECO configurations' goals on the frozen figures yet.
- The fresh clone was not rebuilt after 1708a0b; the working build was made from the committed
  files of 67b8b25.
- The CI dry run (``bash .ci/run`` in a fresh clone of a5d26d6 with an empty home folder) gave
  7 passed, 0 failed in 24 min 33 s, the patched bench beside the flow included. Later commits
  change records only.
