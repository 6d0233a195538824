Liberty models against the routed layout
========================================

The Liberty models of release 1.0 read some ports better than the routed layout. The review named
``s_axis_qp_tvalid`` setup and ``s_axis_pix_tdata[0]`` hold at SS (8.2 ps), but the check table
shows only a few ports of each interface. Over all 590 port checks of a corner the release models
were up to 24.1 ps optimistic at SS and 14.0 ps at FF, and 219 checks at SS and 181 at FF were
more than 2 ps optimistic. We rebuilt the models of the release layout until no check is more
than 2 ps optimistic.

Cause
-----

The models were compared with the flat routed timing at ideal slews and no outside load, where
a model's tables must give exactly the flat figures. Inputs agreed to 0.01 ps except one port,
and every output was off. Three faults were found, and each alone breaks the 2 ps bound.

- The router's ``write_timing_model`` leaves the derates out of its clock-to-output arcs and of
  its clock tree delays. Late delays are about 5% short and early ones 5% long, so each output was
  18 to 26 ps optimistic at SS for setup and for hold. Derates given per object, or split into
  clock and data, made no difference. On the outputs that share the most clock path with the
  reference register, the routed credit for that path hid part of it. That is why the table
  showed the outputs as pessimistic or only up to 5.6 ps optimistic.
- The model misses paths that run through an arc between two outputs of a cell (CON to SN of
  FAx1). The worst setup path of ``s_axis_qp_tvalid`` runs through one, so the model took the next
  path and put the setup time 11.3 ps short (fall) at SS.
- The top level loads an input's driver with the pin capacitance, which is the whole net as one
  load. Behind the long west port wires the budget driver (BUFx2) sees less of the net and
  switches sooner. That is about 9 ps of hold on ``s_axis_pix_tdata`` at SS.

The two hints were checked and are not the cause here. The models were already written one
corner a session. The clock drivers were already left out, so that each arc counts from the
clock pin, and clock uncertainty is not in the model. Port delays with a reference register do not
change the model (identical files with and without them).

Fix
---

``flow/9_views.tcl`` writes the model and then times the flat block in the same session with the
same constraints. Every port is timed against one clock at a time, with ideal slews and no
outside load. Each table whose first entry is optimistic against that figure is moved onto it:
setup and hold times by the difference, and output delays and clock tree delays by the ratio,
since the derates scale every delay on the path. With the budget's driving cell on the inputs, the
early arrival at each port is taken once into the routed wire and once into the net as one
load (``sta::set_pi_model``), and the hold tables take the difference. A figure that no arc of the
model holds stops the run. The log lists every moved table::

    views: s_axis_qp_tvalid core_clk setup fall moved from -39.90 to -28.62 ps
    views: core_clk core_clk tree_late rise moved from 321.00 to 337.05 ps
    views: slow model of 1188 port figures, 566 tables moved by up to 25.04 ps, hold driver gap up to 8.22 ps
    views: fast model of 1188 port figures, 566 tables moved by up to 14.91 ps, hold driver gap up to 7.63 ps

The open timer's own ``write_timing_model`` was tried in its place on the same layout, and its
model read every input about 20 ps optimistic at SS. It was therefore not used.

One ``make views`` now writes the models, stand-alone SDC and checks of both grades from the one
layout: ``func`` (709.2 ps) under release 1.0's names and ``func_1500`` (666.6 ps) with ``_1500``
in the name. Each model is still written in a session of its own, and a change of one grade's SDC
redoes only that grade's files.
The models used to be written from a copy of the flow SDC without its ``set_driving_cell`` lines.
That copy no longer works, since the mode files now source the flow SDC. The drivers are
therefore skipped by command while the SDC is read. The models now hold the functional mode,
with ``scan_en`` at 0 as sign-off times it.

``scripts/check_views.tcl`` keeps the design derates on the top level's drivers and takes them off
the model's own arcs. ``scripts/liberty_table.py`` compares every port and check, not only the rows
of the table, and fails where the model is more than 2 ps optimistic or lacks a check.

Results
-------

Release 1.0 layout, ``make views`` into a copy of its layout folder (with PNR_THREADS=4), against
the port slacks of ``flow/9_sdc.tcl``. These are identical to the release's. Optimism is model
slack less routed slack, in ps.

===========================  ======  =======  ============  ===========  ==========  =========
Port and check               Corner  Routed   Slack before  Slack after  Opt before  Opt after
===========================  ======  =======  ============  ===========  ==========  =========
s_axis_qp_tvalid setup       SS      61.6     69.8          61.1         +8.2        -0.5
s_axis_pix_tdata[0] hold     SS      67.5     75.4          65.7         +7.9        -1.8
m_axis_pix_tdata[38] setup   SS      73.4     88.8          62.9         +15.4       -10.5
scan_out[10] setup           SS      90.8     114.9         90.7         +24.1       -0.1
s_axis_qp_tvalid setup       FF      189.6    195.7         189.1        +6.1        -0.5
s_axis_pix_tdata[0] hold     FF      31.1     37.6          29.1         +6.5        -2.0
m_axis_pix_tdata[38] setup   FF      195.6    204.4         189.8        +8.8        -5.8
scan_out[10] setup           FF      196.7    210.7         196.5        +14.0       -0.2
===========================  ======  =======  ============  ===========  ==========  =========

Over all 590 checks the largest optimism is now 0.2 ps at SS (``s_axis_pix_tdata[3]`` hold) and
0.1 ps at FF (``m_axis_pix_tready`` setup). The remaining differences are pessimistic. Outputs
read less than the routed layout by the credit for the clock path shared with the reference
register (up to 32.3 ps at SS and 18.2 ps at FF), which a model cannot hold. Without that credit
they agree within 0.4 ps. Input setup reads up to 7.2 ps pessimistic on the long pixel wires,
because there the whole net as one load slows the driver. From ``liberty_check.rst``::

    At SS the model reads 590 port checks at most 0.2 ps better than the routed layout (s_axis_pix_tdata[3] hold).
    At FF the model reads 590 port checks at most 0.1 ps better than the routed layout (m_axis_pix_tready setup).

The release models fail the new table check with 400 listed checks. The stand-alone SDC checks
still pass (``check_sdc: 322 ports, 0 misses, largest difference 0.001 ps`` for func).

Not checked
-----------

The driver gap is exact only for the budget's BUFx2. Other drivers at the top level were not
tried. The output tables
were moved by the ratio at one point each. At that point, scaling alone matched the flat figures
within 0.5 ps, but the largest loads and slews of the tables were not timed flat. The TT model is
not built. On the release layout the 1.5 GHz grade's models differ from release 1.0's only in
the library name and four values under 0.001 ps, and its checks passed with the same figures. The
layout stages were not rerun (``make -o`` on ``8_final.odb``, the DEF, the GDS
and the SPEF). The step table in ``tools/README.rst`` does not mention the table correction.
