Top level's placement against the placer's seed
===============================================

After the RTL path fixes (record *Top level's long paths in the RTL*), the placed setup of
``dnr3`` at SS was -46.4, -336.1 and -200.3 ps at the default seed, seed 7 and seed 3. This
record holds why the placement moved that much with the seed and the pin and density changes
that took most of the swing out. Every figure comes from the stages of
``make trial-route LEVEL=dnr3`` on four threads with the lane's views from its own level: setup at
SS after placement and on the global routes, ideal clocks, 5% OCV. Seeds 7 and 3 repeat the
placement stage from each run's own ``3_power.odb`` with ``-random_seed`` given to every
``global_placement`` through a hook file in the build folder, so they are not rebuilt by make.
"Before" is commit 48fbcf9 (the RTL of commit 5a90ca0), whose default run repeated the record's
figures exactly. The fixes went in three steps, commits 61239b5, 52c195a and 8a786d0.

.. image:: dnr3_placement_seeds.png

The picture is the seed 7 placement at commit 8a786d0, drawn by ``scripts/unit_picture.py`` from
its ``4_place.def``. Before the change the same seed had the registers, the statistics and half of
the fetch in the north-east corner (record *Top level's long paths in the RTL*).

Causes
------

We located every unit in the three placements by the area of its cells in each region of the
floorplan. The default run and seed 3 put the west units (registers, statistics, fetch, QP
buffer) in the south-west corner and the tile and the normalizer's dividers in the east strip.
Seed 7 swapped sides: the registers and the statistics went to the north-east corner, half of
the fetch followed them, and the normalizer's dividers, FIFO and gearbox went to the store
channels and the south-west corner.

=====================  ====================  ====================  ====================
Cell centroid (x, y)   Before, default       Before, seed 7        Before, seed 3
=====================  ====================  ====================  ====================
Registers              70, 46                270, 200              64, 45
Stripe statistics      67, 88                195, 188              70, 82
Window fetch           64, 77                162, 155              61, 75
Normalizer FIFO        142, 34               64, 40                142, 37
Normalizer dividers    250, 197              130, 49               247, 198
=====================  ====================  ====================  ====================

**North pins over the lane column.** The AXI4-Lite pins ran from x 34 to 148 um and
``core_rst_n`` sat at x 92.5 um, all over the lane column, which has no rows up to the north
edge. For a register pin at x 148 um the east strip (x 223.6 um) is nearer than the west strip
(x 38.2 um), so the placer could pull the registers either way, and which strip won depended on
the seed. The registers then took the statistics, the fetch's threshold lookup and the reset's
port flops with them.

**Reset to the port flops.** ``core_rst_n`` reaches the port flops of both streams in the same
cycle (the ready of each input stream, ``m_axis_pix_tvalid`` and ``skid_valid``, and the fetch's
``core_done_toggle`` and ``stripe_busy`` through ``stripe_done``). The output side also waits for
``m_axis_pix_tready``, and both inputs have 320 ps of input delay. In the default run the path to
``core_done_toggle`` spent 136 ps in four buffers down the west strip between the pin's own
buffer and the port-enable gate::

    320.00  347.38 ^ core_rst_n (in)
     34.73  382.11 ^ input2/Y (BUFx4f_ASAP7_75t_SL)
    ...
     33.28  551.84 ^ _5644_/Y (AND3x1_ASAP7_75t_SL)
    ...
                                -46.38   slack (VIOLATED)

A buffer there drove about 44 um of route in 38 ps, so the slack that the logic leaves allows
roughly 280 um of buffered route from the pin. The gap north of lane 0 has no rows,
so a route along it cannot be buffered, and from a pin over the column every port flop is at
least one strip away. The output handshake pins sat at the north end of the east edge, so the
output flops were pulled towards the north-east while the reset pulled them west, and their
place between the two changed with every seed.

**Input handshake and the first spread.** With the north pins moved (commit 61239b5) the worst
paths at the default seed and seed 3 ran from ``s_axis_pix_tlast`` and ``s_axis_pix_tvalid`` to
the line buffer's input control (``pix_error``, ``rows_left``), -92.7 and -33.3 ps on the global
routes. Those pins sat at the north end of the west edge (y 171 to 177 um), after the 80 data
bits, while the control that they feed lies in the south-west corner at y 55 to 85 um. A trial
that moved them to the south end of the edge came within the aim at the default seed and seed 3
(-34.7 and -34.3 ps on the global routes) but lost 294.4 ps at seed 7 inside the statistics unit:
``survivor_sum[18]`` and ``[19]``, the last flops of their chain before a segment of lane 0, were
placed at (223.7, 180) um, beside the east strip, while the rest of the unit was west. The
placement stage spreads the cells once with ``-skip_io`` and stitches the chains by location
from that spread, and ``-skip_io`` lets every pin that is not fixed float. ``place_pins`` leaves
the north and south pins movable (144 of them, against 180 fixed west and east pins), so the
chains were stitched from a spread that had not seen the register pins or the reset.

**East strip.** The top's cells fill about 71% of its rows at every seed (17,213 um2 of cells
without taps on 24,400 um2 of rows in the default run), and the strip east of the lanes is no
fuller than the rest. The shared target density of 0.68 is below that mean, and the placer
raises its target only late in the run (to 0.707, ``GPL-0079``), so until then every region is
over its target and units are spread into whichever region has room. After the second step the
normalizer's FIFO sat in the store channels at the default seed (x 142 um), in the south-west
corner at seed 7 (x 86 um) and in the north-east corner at seed 3 (at (271.8, 202.7) um), where it
pushed the store's ``fill_sums`` register down into the east store channels.

Fixes
-----

All changes are in the pins and the placement density (``flow/dnr3/pins.tcl`` and
``flow/dnr3/settings.tcl``). The outline, the macros, the lanes and the keep-outs are unchanged.

* The AXI4-Lite pins, ``irq`` and ``cfg_rst_n`` take the north edge from x 6.5 to 36.2 um, over
  the line-buffer band and the west strip.
* ``core_rst_n`` sits at x 38.2 um, over the west strip next to the lane column, so its net runs
  down the strip, which has rows for buffers, to the port flops in the south-west corner.
* The output handshake (``m_axis_pix_tvalid``, ``tready``, ``tlast``, ``tuser``) takes the south
  end of the east edge, from y 92 um, and the 80 data pins follow north of it. The output flops
  that also wait for the reset then have the store channels within reach of both pins.
* The input stream's handshake takes the south end of the west edge in the same way, nearest to
  the line buffer's input control, with its data bits and the QP stream north of it
  (commit 52c195a).
* Every pin is fixed once it is placed, so that the first spread, and with it the chains, sees
  the north and south pins too (commit 52c195a).
* The top's placement density is 0.75, a few points above the mean fill, so that each region can
  keep its own units (commit 8a786d0). The FIFO then stays in the store channels at x 138 to
  140 um at all three seeds, and ``fill_sums`` in the east strip.

Trials that we made and did not keep: the reset pin at x 130 um and at x 228 um, a placement
region for the four output handshake flops in the store channel at x 174 to 191 um, and rows in
the gap north of lane 0. The middle pin was worse at seeds 7 and 3, the east pin at the default
seed, the region moved the rest of the placement (seed 3 went to -287.5 ps with 101 tracks of
overflow), and rows in the gap pulled cells into a 2 um band (-405.6 ps at the default seed).
Moving the input handshake to the south end of the west edge together with the QP stream gave
0.0 ps placed at the default seed but -173.1 and -242.9 ps at seeds 7 and 3, and fixing the pins
without the new input order left ``s_axis_pix_tlast`` to ``pix_error`` at -135.9 ps on the global routes at the default seed.

Results
-------

=================================  =========================  ========================  ======================  ====================
Figure, default / seed 7 / seed 3  Before (48fbcf9)           North pins (61239b5)      Handshakes (52c195a)    Density (8a786d0)
=================================  =========================  ========================  ======================  ====================
Placed WNS (ps)                    -46.4 / -336.1 / -200.3    -71.9 / -22.5 / -32.6     0.0 / -53.8 / -9.3      0.0 / -22.8 / 0.0
Placed TNS (ps)                    -88.5 / -42,626 / -2,720   -631.5 / -40.1 / -319.9   0.0 / -507.8 / -9.3     0.0 / -61.3 / 0.0
Global route WNS (ps)              -39.7 / -325.7 / -170.5    -92.7 / -43.2 / -33.3     -4.8 / -58.8 / -117.4   +6.8 / -82.4 / -27.2
Global route TNS (ps)              -143.4 / -59,132 / -1,961  -716.0 / -592.3 / -478.9  -7.1 / -1,213 / -3,528  0.0 / -481.2 / -44.3
Global route overflow (tracks)     1 / 15 / 3                 3 / 7 / 6                 2 / 35 / 0              6 / 0 / 5
Registers' centroid x (um)         70 / 270 / 64              66 / 134 / 62             60 / 132 / 57           63 / 80 / 57
Statistics' centroid x (um)        67 / 195 / 70              61 / 91 / 73              68 / 127 / 66           63 / 79 / 62
Normalizer FIFO's centroid x (um)  142 / 64 / 142             143 / 87 / 143            142 / 86 / 272          138 / 140 / 138
=================================  =========================  ========================  ======================  ====================

After the three steps every seed keeps the registers, the statistics and the fetch in the
south-west corner and the west strip, the normalizer's FIFO and gearbox in the store channels,
and the tile, the dividers and ``fill_sums`` in the east strip. On the global routes every class
that starts at the top level's pins or flops is no worse than -35.7 ps at every seed (worst
``core_reset_stage2`` to the normalizer's ``flush_ready``, -35.7 ps at seed 7, and ``core_rst_n``
to ``core_done_toggle``, -12.9 ps at seed 7), where ``core_rst_n`` alone reached -202.4 ps before.
The worst on the global routes at each seed is::

      6.8 ps   40  u_carry_store  take_cursor[10] -> queue_entry[3094]     (default)
    -82.4 ps  134  u_carry_store  take_select[0] -> fill_sums[361]         (seed 7)
    -27.2 ps    3  top -> u_normalizer  core_reset_stage2 -> flush_ready   (seed 3)

``make layout-check LEVEL=dnr3`` passed on both DEFs after each step (0 targets missed). The
placed cell area of the runs after each step lies between 17,141 and 17,414 um2, and their
placed hold between -0.8 and -3.3 ps.

Open
----

The aim of about -35 ps at every seed is met after placement at all three seeds, and on the
global routes at the default seed and seed 3. At seed 7 the store's take gather
(``take_select`` to ``fill_sums``, 134 endpoints) misses by 82.4 ps on the global routes. It
gathers one queue word from each of the eight macros along 200 um of store row, and it was
already the store's worst at seed 7 in the second round of RTL fixes (-174.9 ps), so it wants the
RTL rather than the floorplan. The runs also show how much a small change moves one seed: the
first run of the north pins with ``core_rst_n`` at x 37.5 um in place of 38.2 um gave -34.7 ps
placed at the default seed against -71.9 ps. Three seeds are a small sample of that spread.

The output handshake is still the most fragile class. ``core_done_toggle`` and ``stripe_busy``
take ``m_axis_pix_tready`` from the south end of the east edge and ``core_rst_n`` from the north
edge over the west strip, both with 320 ps of input delay, and only the store channels under the
middle of the column are within reach of both. The placer does not see the detour that the
column forces, so it can still put them in the south-west corner. A trial of this commit with 20
um of rows under the clock pins in the gap north of lane 0, kept free by a soft blockage for the
clock tree's roots, kept every unit on its side but placed ``core_done_toggle`` at (82.8, 89.4) um
at seed 7, and ``m_axis_pix_tready`` to it missed by 203.3 ps on the global routes (placed
0.0 / -193.1 / -42.3 ps, global routes -10.8 / -203.3 / -55.5 ps at the three seeds).

A density of 0.75 leaves less room for the tree and repair than 0.68 did. Detailed routing at
this density was not run, and the global routes gave at most 6 tracks of overflow.

Not run: clock tree, detailed routing, sign-off timing and any seed beyond the three named.
The trials were run from copies of the stages in the build folder, and only the default run of
each commit is rebuilt by make (each repeated its trial's figures exactly, where one was made).
