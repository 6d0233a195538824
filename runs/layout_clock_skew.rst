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

Estimates behind the tree
-------------------------

The tree stage's own figure (registers only, midway between early and late) read 39 to 44 ps
where the routed check read 59 to 68 ps, so no idea could be judged at the tree stage. We made
the stage report every sink as the check counts it (late arrival at SS with the derates, macro
clock pins included, both clocks together) and compared each sink's arrival on the tree stage's
database with the routed one of d9ad6c0:

=====================================  ==========  ==========  ==========  ==========
Tree of d9ad6c0, core_clk at SS        skew ps     routed      mean diff   sd of diff
=====================================  ==========  ==========  ==========  ==========
Kit's wire values, clock wires on M5   53.3        68.1        -11.4       5.8
Extraction rules as estimates          61.7        68.1        +0.4        2.4
=====================================  ==========  ==========  ==========  ==========

The tree had been built and balanced on the kit's wire values, which put lane 0's registers
22 ps later than routing did and the carry store's far branch 13 ps earlier. Estimated from the
extraction rules, the same tree was within 2.4 ps of routing, except for that branch (20 ps).

Change
~~~~~~

From the tree stage on, the stages estimate wires from the extraction rules
(``use_extraction_estimates`` in the shared set-up), so the tree builder and the macro clock
balancing work on figures close to routing. The stages after the tree no longer read setup
pessimistically at global route, where the old estimates had given the routed ECO about 15 ps
of setup for free, so the setup aim of the tree and global route stages went from 10 to 35 ps.
The tree stage now reports ``sinks_skew_slow_ps`` and warns above ``tree_skew_target`` (45 ps).

Results
~~~~~~~

Each trial started from the placement of d9ad6c0 and ran the tree stage to the final stage at
four threads, followed by the clock check at every corner and mode. The shift mode gave the same
figures as the functional one in every trial.

==========================================  ========  ========  ========  ========  ========  ========  =========
Trial (core_clk skew ps)                    tree SS   SS        TT        FF        setup ps  hold ps   area um2
==========================================  ========  ========  ========  ========  ========  ========  =========
d9ad6c0                                     53.3      68.1      55.0      49.7      +25.2     +8.9      24,813
Rules at the tree stage only                44.5      46.5      40.3      36.8      +28.8     +8.2      24,849
Rules from the tree on, setup aim 10 ps     44.5      44.3      38.7      35.5      +13.1     +9.8      24,634
Rules from the tree on, setup aim 25 ps     44.5      46.6      40.4      36.8      +26.2     +9.8      24,758
Rules from the tree on, setup aim 30 ps     44.5      44.5      none      none      +27.0     +9.8      24,779
Rules from the tree on, setup aim 35 ps     44.5      44.6      38.8      35.5      +38.7     +9.8      24,840
==========================================  ========  ========  ========  ========  ========  ========  =========

Setup and hold are the flow's final figures over the three corners, and area is the standard
cells after the final stage. The 30 ps trial was not taken through the clock check at TT and FF.
Sign-off's timing (``--only slack,electrical``) read the 25 ps trial at +25.5 ps of setup at SS
and +9.2 ps of hold at FF, and the 35 ps trial at +35.0 and +9.2 ps. The second whole run had
+26.4 and +8.4 ps, so the flow now aims at 35 ps. Its routed check::

    core_clk       func  SS       31480    304.7    349.3    321.4     44.6
    cfg_clk        func  SS        1153    320.0    326.0    322.7      6.0
    both           func  SS       32633    304.7    349.3    321.4     44.6

The latest sink is 349.3 ps, 31 ps under the 380 ps insertion limit, and the late end is now the
line buffer's read registers beside macro 0, not the carry store. The early end is a carry store
macro's clock pin. Routing moved the sink skew at SS by at most 2.1 ps in these trials, so the
tree stage's target of 45 ps leaves 15 ps. The trials ran at four threads. The eight-thread run
of the 25 ps setting gave the same figures to the last digit.

Window step (dropped)
~~~~~~~~~~~~~~~~~~~~~

We also tried a step after the tree that sized up the drivers of sinks above a 40 ps window and
slowed the drivers of sinks below it. Sizing up the leaf drivers of the late line buffer registers
made them later in each round (351.1, 362.1, 373.5 ps), because the larger input loaded a long net
above them, so the step was stopped after four rounds and not routed.

Not done (resize trial)
-----------------------

The check still fails at SS. One branch sets the late end: without ``clockgate$_488`` the latest
register would be 355.5 ps and the skew about 52 ps. A fix has to shorten that branch, for example
by a copy of the gate beside the two far leaves, or by a register placement that keeps the bits of
one gate together, and both change the netlist or the placement stage. Sign-off, equivalence of
the routed netlist and the scan check were not run on this layout, and the routed
setup and hold were not taken again for the table.

The resizing step is kept out of the flow for now. It does not reach the limit, and the second
whole sign-off run was made on the tree without it, so the flow stays as that run built it until
a change to the long branch is ready and can be judged by sign-off together with it.
