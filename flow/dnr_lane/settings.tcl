# Layout settings of the transform lane, dnr_lane, by stage

set design dnr_lane

# Clocks and ports
# core_clk reaches the lane on its port clk, behind the lane's clock gate in the top level.
set clock_names {core_clk}
set input_port_clocks {core_clk {in_* rst_n scan_en scan_in*}}

# Floorplan
# The lane is a band placed three times in the top level, stacked over the carried-row store, so
# its outline is set by coordinates. Its height is chosen and its width follows from the
# starting utilization. The lane's netlist has 3,718.7 um2 of cells, 4,084.5 um2 with its 5,017
# flops at the size of their scan twins. With 22.0 um2 of taps and 20.0 um2 of spare cells,
# 4,126.5 um2 at 62% needs a core of 6,655.6 um2. A core of 136 rows (36.72 um) is then 181.25 um
# wide, rounded up to 181.440 um (420 steps of 0.432 um, so that a copy in the top level keeps its
# M3 to M5 tracks). The margin of 1.08 um gives a die of 183.600 x 38.88 um, whose height is 72
# row pairs.
set die_width 183.600
set die_height 38.88
set core_margin 1.08

# Pins
# Window inputs, counts, clock, reset and scan face the window fetch and the statistics unit on
# the west edge, and the weighted rows face the lane combine on the east edge. Both edges use M4,
# whose 0.048 um tracks give the west edge's 119 pins about six tracks each.
set west_pins {in_row* in_threshold* in_valid in_first rst_n count* scan_en scan_in* scan_out*}
set east_pins {out_*}
set clock_port clk
set pin_layer_west M4
set pin_layer_east M4

# Power
# The M8 straps of the mesh are the lane's supply pins. The top level's M9 mesh lands on them.
# The lane has 1.0% of the static drop from its pins, and most of it lies in the M1 and M2 rails
# between M5 straps. At the shared 5.4 um pitch the rails left 1.13% on VDD beside the clock's
# root at the west edge, so the lane's M5 straps stand twice as dense.
set supply_pin_layer M8
set m5_strap_pitch 2.7

# Scan
# Five chains of one clock, with both ends on the west edge
set scan_chains 5
set scan_clock_ports {clk}
set scan_pin_edge west

# Clock tree
# The top level's tree delivers the lane's clock pin this much ahead of its own sinks, so the
# lane's tree is built to a fixed insertion at SS with a tight skew. Left to its own clustering,
# the tree builder gave 154 buffers and 172 ps, and 298 buffers and 197 ps once only the M5 pitch
# had changed. Clusters of at most 40 sinks within 60 um gave 162 buffers and 175 ps, for any
# diameter from 50 to 70 um, and no clustering came below 162 ps, so the insertion is fixed at
# 170 ps. Root buffers hold it there when a later netlist gives a shallower tree.
set cts_max_skew 15
set cts_cluster_size 40
set cts_cluster_diameter 60
set insertion_target 170
set insertion_tolerance 8
set tree_skew_target 20
