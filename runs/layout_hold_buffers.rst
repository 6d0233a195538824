Hold buffers on the scan chains
===============================

The routed layout of release 1.0 holds 19,652 hold buffers (13,819 BUFx2 and 5,832 BUFx4,
1,603 um2, 6.5% of the cell area) for 32,605 flops. The 666.6 ps grade needs that area near
the carried-row store for sizing, so we traced every buffer to the path it pads, and the scan
shift paths turned out to hold 82% of them. Reordering each chain after the clock tree, so
that a hop stays under one leaf buffer, removes four in five of those.

Where the buffers sit
---------------------

Each ``hold*`` instance of the release netlist was followed forward through other hold buffers
to the pins it feeds, and back to the cell that drives the chain. A path into an SI pin is scan
shift, a path from a flop into a D pin is a functional move (with the cells on the way counted),
and a path from an input port or to or from a macro pin is a port or macro path. The stage is
the first stage database that contains the instance.

===============================  =======  ======  ======  ======  ======
Class (release 1.0, 709.2 ps)    Buffers  um2     5_cts   6_grt   7_eco
===============================  =======  ======  ======  ======  ======
Scan shift, QN to SI             16,126   1,318   11,126  2,215   2,785
Flop to flop, functional         2,593    207     2,149   256     188
Input ports                      627      53      580     18      29
Macro pins                       189      15      154     19      16
Scan and functional together     113      9       84      13      16
Other                            4        0       4       0       0
Total                            19,652   1,603   14,097  2,521   3,034
===============================  =======  ======  ======  ======  ======

Of the functional ones, 2,287 have no logic between the two flops (transposes, queues and
shift registers), 224 pass one cell and 82 more. The tree stage inserted 14,107, of which 21
came from its setup repair and 10 were taken out again at global route. Global route added
2,521 and the routed ECO 3,034.

For the corner we took the release's final database, removed every hold buffer, estimated
the wires from placement, lowered the input delays by the 15 ps port margin as the repair
does, and listed every endpoint under the 8 ps hold margin at each corner (2,947 at SS,
6,141 at TT, 10,059 at FF). 15,452 buffers feed an endpoint that misses worst at FF, 514 one
that misses worst at SS (491 of them on input ports, such as the line buffer's input data and
the register block's write data), and 2 at TT. For 3,684, most of them from the routed stages,
this estimate finds no miss, since it does not reproduce the routed wires the ECO saw, and
buffers on the macros' bus pins were not matched to their endpoints. Scan shift is an FF
problem: 13,090 of its buffers pad an endpoint that misses worst at FF and 23 one at SS.

Cause
-----

The chains are stitched by location after the first spread, before the tree exists. Of the
32,589 hops of release 1.0, 18,011 join flops on two different leaf nets and 14,578 join flops
on one. Every one of the 16,239 hold buffers on scan hops sits on a hop across leaves
(11,572 of those hops are padded), and no hop within one leaf is padded. A hop across leaves
pays the 5% early and late derates on the clock branches below the point where launch and
capture part, so it can miss hold even where both leaves arrive together. Within one leaf
nearly the whole clock path is common, and the flop's clock to QN is enough for the 10 ps
uncertainty and the margin. On the tree stage of the 666.6 ps base run (arrivals at FF,
midway between early and late), 4,309 of the 7,998 hops across leaves that capture 0 to 5 ps
late were padded, and so were 3,822 of the 9,302 that capture early.

Change
------

``flow/scan_reorder.tcl`` is sourced by the tree stage after the macro clock balancing and its
legal placement, before the port budgets are read again and timing is repaired. It traces each
chain from its ``scan_in`` port through the SI pins, following buffers and inverter pairs that
placement repair put on the hops. A chain keeps its flops, its clock and both end flops. In
between, it visits each leaf net once, in the order of the median place of its flops in the old
chain, so the chain still climbs and comes back down its strip, and it walks the flops of a leaf
from nearest to nearest. Every SI then goes onto the QN net of its new predecessor. Buffers
that only served an old hop are removed, and ``scan_chains.txt`` is written again in the same
format. The chains are traced from the database, not read from the file, so the stage gives the
same result when it is run again without placement.

::

    scan reorder: 18486 hops across leaf nets before, 4155 after, 51 buffers removed

The scan wire (flop to flop, Manhattan) grows from 68.0 mm to 81.1 mm, and 347 hops are longer
than 20 um, against 291 (the longest 134 um). Before repair the tree stage reads setup at
-239.2 ps against -126.5 ps without the reorder. Setup repair at the same stage closes it, and
we did not look at which paths the reorder slowed.

Results
-------

Both runs start from the release's ``4_place`` database with the 666.6 ps flow constraints,
on four threads, and run the stages from the tree to ``8_final``. The base run has no reorder,
and both build the same tree (the clock stage's log lines are equal up to the reorder). The
stage reports give the worst slack over all corners. The SS and FF figures come from a separate
session on each saved database, with the estimates or the final SPEF that the stage used.

======================  ============  ==========  ==========
Hold buffers            Release 1.0   Base 666.6  Reorder
======================  ============  ==========  ==========
Scan shift              16,126        15,840      3,412
Flop to flop            2,593         3,444       3,633
Input ports             627           713         711
Macro pins              189           356         359
Scan and functional     113           130         44
Other                   4             3           1
In the final netlist    19,652        20,486      8,160
Area um2                1,603         1,696       676
Inserted at 5_cts       14,107        14,809      5,730
Inserted at 6_grt       2,521         2,657       1,147
Inserted at 7_eco       3,034         3,063       1,329
======================  ============  ==========  ==========

=====================  =================  =================  =================
Figure (ps, um2)       Release 1.0        Base 666.6         Reorder
=====================  =================  =================  =================
5_cts setup, report    +11.7              -8.9               -0.9
5_cts setup SS / FF    +11.7 / +163.2     -11.2 / +129.8     -1.3 / +133.1
5_cts hold SS / FF     +22.4 / +7.2       +22.6 / +7.8       +25.2 / +7.9
6_grt setup, report    +30.3              +8.8               +15.0
6_grt setup SS / FF    +29.4 / +171.0     +7.4 / +135.9      +15.1 / +134.0
6_grt hold SS / FF     +26.2 / +8.0       +25.5 / +8.0       +28.3 / +8.0
8_final setup SS / FF  +38.7 / +176.8     +13.5 / +143.1     +25.1 / +146.0
8_final hold SS / FF   +29.2 / +9.8       +28.2 / +8.1       +29.0 / +8.1
Cell area              24,840.3           25,179.6           24,145.4
Cells                  147,814            151,452            138,763
Repair buffers         9,461              11,168             10,968
=====================  =================  =================  =================

The reorder saves 1,034 um2 of cell area against the base run at the same clock (the hold
buffers alone 1,020 um2), 695 um2 against release 1.0, and leaves 11.6 ps more setup at SS
after routing. Neither routed run has router markers or negative slack at any corner. Global
route of the reorder run reported one overflow, against none on the base run.

On the reordered tree stage, 581 of the 2,120 hops across leaves that capture early are padded,
802 of the 1,766 that capture up to 5 ps late, and 243 of the 269 that capture later still.

The scan shift of the reordered netlist passes (``scripts/check_scan.py`` on the run's
``8_final.v`` and ``scan_chains.txt``), and a trace of the netlist from every ``scan_in``
gives the flops in the order of the file, with the first and last flop of each chain and its
clock as before.

With the macro clock balance and the 10 ps hold margin
------------------------------------------------------

The grade's layout (run 4 of ``layout_grade_1500.rst``) has the reorder, the macro clock balance
fixed in the same stage and hold repaired with 10 ps of margin. Its final netlist, counted the
same way:

======================  ============  ==========
Hold buffers            Release 1.0   Run 4
======================  ============  ==========
Scan shift              16,126        3,593
Flop to flop            2,593         3,103
Input ports             627           688
Macro pins              189           583
Scan and functional     113           37
Other                   4             4
In the final netlist    19,652        8,008
======================  ============  ==========

The 10 ps margin costs few buffers against the 8 ps of the reorder run above (8,008 against
8,160, on another tree). Sign-off timing of run 4 reads +12.0 ps of hold at FF, against +7.5 ps
for the same layout repaired with 8 ps. Repair buffers (``rebuffer*``) are 10,804 against
release 1.0's 9,461, since the same netlist is sized for 666.6 ps.

Notes and what was not checked
------------------------------

* A first reorder run read the stage script while an unfinished change to its macro clock
  balancing was in it, and its balancing took other steps, so it built another tree. It ended with 7,932 hold buffers (3,359 on scan
  shift) and 24,130.2 um2, so the gain did not hang on one tree. It is not in the tables.
* A fresh session on the base run's tree stage reads setup 2.3 ps worse than the stage's own
  report. On the final stage the two agree.
* The base run at 666.6 ps misses setup at the tree stage and closes it by global route. The
  tree stage's sink skew at SS (62.4 and 62.1 ps after repair) exceeds its 45 ps target in both
  runs. The reorder does not touch the tree.
* Not run: sign-off, the clock check, the layout equivalence check and ``make layout-check``
  (its placed check reads ``4_place``, which the reorder does not touch). The scan check was run
  as the ``scan-check`` target runs it, but directly, because make would have rebuilt the
  earlier stages in the run's own folder.
* The remaining 4,155 hops across leaves carry 3,412 buffers. An order that also keeps
  neighbouring leaves under one parent buffer would shorten the uncommon clock path of those
  hops, and a bound on the longest hops would spare setup repair. Functional moves without
  logic (3,350) are now the largest class and are next.
