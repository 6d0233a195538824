Line buffer column off the track grid
=====================================

The layout stages were first run end to end on a scratch netlist (135,132 cells, our own
stand-in with the real ports and all 18 macros, never committed). Detailed routing stopped
with 814 markers, all within 0.1 um of the east edge of the second line buffer column
(x = 28.5 um): 324 metal spacing, 237 end-of-line spacing, 148 shorts and 85 end-of-line
keep-out markers on M4, next to the macros' own M4 supply pins, and a few on V4 to V6.

The first column, with the same orientation, had none. Column two stood at x = 20.24 um, the
core edge plus one macro and the 9.72 um channel, which is not a multiple of 0.432 um as the
first column is (2.16 um). Its pins therefore sat in another relation to the M3 and M4 track
grid, and the router reached them with wires that end too close to the macros' M4 supply pins.
Extraction then refused the layout (135 shorts).

We now snap every line buffer corner to 0.432 um in x (the smallest step that keeps sites and
the M3 to M5 tracks in step) and to 2.16 um in y. The channel grew from 9.72 to 9.78 um.

==========================  =========  ========
Scratch netlist, routed     Before     After
==========================  =========  ========
Router markers              814        0
Extraction                  refused    done
Routed WNS at SS (ps)       none       -77.1
Routed hold WNS (ps)        none       -1.0
==========================  =========  ========

The scratch netlist's timing means little, since its logic was written only to have the
planned size. The GDS of that run was checked with the kit's KLayout deck in two 60 x 60 um
windows (the line buffer corner and the middle of the core): no marker on any metal or via
layer. The markers left were on the active, gate and well layers of cells cut by the window
edges.
