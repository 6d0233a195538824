Clock skew behind the carry store's clock gates
================================================

The layout of commit d9ad6c0 fails the project's clock check at SS. The spread runs
from a forward transpose register of lane 0 to a queue register of the carry store::

    core_clk func  SS       31480    302.9    371.1    321.9     68.1
    core_clk earliest 302.9 ps at g_lane[0].u_lane.u_fwd_transpose.entry[3][4][8], latest 371.1 ps at u_carry_store.queue_entry[2981]

The late end is 49 ps after the mean and the early end 19 ps before it, so the late branches are
the ones to fix.

Cause
-----

Synthesis infers about 1,500 clock gates (ICGx1), each with up to eight registers. We timed every
gate and the registers below it on the tree stage's database and on the routed one. In most
units the eight registers sit within 10 um of each other and one buffer below the gate drives
them. In the carry store a gate holds eight bits of one queue word, and these are placed along
the data pins of a macro. The box around the registers of one gate measures 26 um in width plus
height on average and up to 71 um, and about 70 of the 511 store gates measure over 50 um.

The latest register on the routed layout is behind ``u_carry_store.clockgate$_488``. The tree
builder placed the gate at (225.5, 13.6), one buffer beside it, and five leaf buffers below
that, three near the gate and two 45 um away at x = 270. The branch has two levels of buffers
where an ordinary gate has one, and the gate pin is balanced only about 2 ps earlier than the
other store gates::

    gate CLK 268.5 ps, GCLK 297.6 ps
    near leaves 330.2 ps, registers 354.0 .. 354.8 ps
    far leaves 339.8 ps, registers 365.3 .. 365.5 ps (queue_entry[2979] to [2981])

The next latest registers are behind the line buffer's gates (355.5 ps), whose gate pins arrive
about 20 ps after the other units' gates. There the tree above the gate is late, not the branch.

Change
------

The tree stage now times the registers below every clock gate after the two clocks are brought
to one mean. A gate whose latest register is more than 15 ps (``late_gate_limit``) after its
clock's register mean at SS gets the next size (ICGx1 to ICGx4), and so does every buffer below it
along the tree's buffer list. This is done up to three times. At the tree stage it touched 57,
12 and 8 branches.

Results
-------

Each candidate was judged after the tree stage, and the kept one through ``make final
PNR_THREADS=4`` and ``make clock-check``. The shift mode gives the same figures as the
functional one.

=============================  ==========  ==========  ==========  ==========
core_clk skew (ps)             SS          TT          FF          cfg_clk SS
=============================  ==========  ==========  ==========  ==========
Main branch                    68.1        55.0        49.7        6.0
Late branches resized (kept)   62.4        51.6        47.6        6.2
Resized, two levels made one   69.1        51.0        43.0        6.1
=============================  ==========  ==========  ==========  ==========

::

    core_clk func  SS       31480    303.1    365.5    322.2     62.4
    core_clk earliest 303.1 ps at g_lane[0].u_lane.u_fwd_transpose.entry[3][4][8]$_DFF_P_/CLK, latest 365.5 ps at u_carry_store.queue_entry[2981]$_DFFE_PP_/CLK
    FAIL core_clk skew 62.4 ps over 60 ps

The change gains 5.7 ps at SS, which is not enough. The insertion delay stays under 380 ps.
The kept layout's stage figures at SS, with the flow's own skew (midway between early and late,
registers only):

==================  ===========  ===========  ===========  ===========
Stage (SS)          Setup ps     Hold ps      Skew ps      Area um2
==================  ===========  ===========  ===========  ===========
Clock tree          +6.2         +8.0         39.3         24,231
Global route        +20.0        +8.0         79.2         24,630
Detailed route      +25.3        +6.9         59.3         24,630
Final               +25.2        +8.9         59.3         24,864
==================  ===========  ===========  ===========  ===========

The tree stage without the resizing read +5.2 ps of setup, +8.0 ps of hold and 44.5 ps of skew on
the same placement. Detailed routing left no markers and no overflow.

Tries that were dropped
-----------------------

* Moving a late gate's clock input one level up the tree. The gate pins loaded the upper nets,
  whose other branches then came out late, the loop moved more gates at each step (14, 9, 39,
  53) and the register window at the tree stage grew from 294.6 to 350.7 ps to 294.6 to 376.6 ps.
  It was not routed.
* Resizing as above, but first taking out the upper buffer of a branch with two levels, so that
  the gate drives the leaf buffers. The routed check read 69.1 ps at SS with the same latest
  register, so the collapse either missed ``clockgate$_488`` or its long wire on the gate's own
  output cost as much as the buffer. We did not look further.

Not done
--------

The check still fails at SS. One branch sets the late end: without ``clockgate$_488`` the latest
register would be 355.5 ps and the skew about 52 ps. A fix has to shorten that branch, for example
by a copy of the gate beside the two far leaves, or by a register placement that keeps the bits of
one gate together, and both change the netlist or the placement stage. Sign-off, equivalence of
the routed netlist and the scan check were not run on this layout, and the routed
setup and hold were not taken again for the table.

The resizing step is kept out of the flow for now. It does not reach the limit, and the second
whole sign-off run was made on the tree without it, so the flow stays as that run built it until
a change to the long branch is ready and can be judged by sign-off together with it.
