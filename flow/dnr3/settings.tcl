# Layout settings of the top level, dnr3 (module dnr with three lanes), by stage

set design dnr

# Clocks and ports
set clock_names {core_clk cfg_clk}
set input_port_clocks {
    core_clk {s_axis_pix_* s_axis_qp_* m_axis_pix_* core_rst_n scan_in* scan_en}
    cfg_clk {s_axil_* cfg_rst_n}
}

# Libraries
set kit_macros {fakeregfile_128x64 fakeram_256x128}
set hardened_blocks {dnr_lane}
set block_clock_ports {dnr_lane clk}

# Floorplan
# The die is 1.5 times as wide as it is tall and sized so that the cells of both levels, every
# flop at the size of its scan twin, with their taps and spare cells, and the 18 SRAM macros fill
# 62% of the core. With the output FIFO, its staging row and the gearbox's slots the floorplan
# counts 41,288 um2 of cells, lanes and macros, where the trial netlist gave 40,409.4 um2, and a
# core of 315.09 x 210.06 um stood at 62.38%. At 62% that needs a core of 66,593 um2, or
# 316.1 x 210.7 um at 1.5:1. The nearest core of whole sites and row pairs at that shape is
# 315.90 x 210.60 um (5,850 sites by 780 rows, 62.06%), and the margin of 2.16 um gives a die of
# 320.22 x 214.92 um.
set die_width 320.22
set die_height 214.92
set lane_cell_area 4120.9
set core_margin 2.16

# Macros
# Macro and lane corners sit on multiples of 0.432 um in x and 2.16 um in y, the smallest steps
# that keep sites, rows and the M3 to M5 tracks in the same relation to the pins in every copy.
set macro_grid_y 2.16
set macro_grid_x 0.432
set line_buffer_pattern *u_line_buffer*
set line_buffer_columns 2
set line_buffer_channel 9.72
set line_buffer_orient MY
set store_pattern *u_carry_store*
set store_pairs 4
set store_channel 19.44

# Lanes
# The three lanes are stacked over the store row, lane 0 to the north, and abut one another: the
# trial placement found almost no net crossing the column between the strips west and east of
# it. The column starts 8.5 um east of the line buffer band, which leaves the west strip for the
# registers at its north end and the lane inputs from the window fetch, and about 90 um east of
# it for the lane combine, the tile and the normalizer. It holds no rows. The gap north of lane 0
# carries the clock trunk and the register interface from the north edge to both strips, and the
# channel between the store row and lane 2 takes the height that is left, because every net
# between the south-west corner and the store channels on one side and the east strip on the
# other runs over the store, where only M6 is free.
set lane_pattern *u_lane
set lane_west 39.312
set lane_channel 0.0
set lane_north_gap 2.16
set lane_orient R0

# Pins
# West and east pins run on horizontal layers, north and south ones on M5. West pins sit on M6
# because M4 is blocked by the line buffer columns they cross.
# Each stream's handshake takes the south end of its edge, with the data bits north of it. The
# input stream's control sits in the south-west corner, and the output flops that also wait for
# core_rst_n can reach both of their pins only from the store channels.
set west_pins {s_axis_pix_tvalid s_axis_pix_tready s_axis_pix_tlast s_axis_pix_tuser s_axis_pix_tdata* s_axis_qp_*}
set east_pins {m_axis_pix_tvalid m_axis_pix_tready m_axis_pix_tlast m_axis_pix_tuser m_axis_pix_tdata*}
set north_pins {s_axil_* irq core_rst_n cfg_rst_n}
set register_pins {s_axil_* irq cfg_rst_n}
set clock_pins {core_clk cfg_clk}
set south_pins {scan_en scan_in* scan_out*}
set west_pin_layer M6
set east_pin_layer M4
set vertical_pin_layer M5
set clock_pin_span 10.0
set reset_pin_span 2.0
set clock_island_width 20.0

# Power
# The M9 straps are the block's supply pins. The top's M8 mesh stops at the lanes, whose own M8
# straps are their supply pins, and the M9 mesh runs over them and lands on those straps.
set supply_pin_layer M9
set macro_straps {
    fakeregfile_128x64 {0.312 1.08}
    fakeram_256x128 {0.12 2.16}
}

# Placement
# The top's cells fill about 71% of its rows, above the shared target of 0.68, so at that target
# the placer pushed whole units out of the strips that they belong in, the normalizer's FIFO into
# the south-west or the north-east corner depending on the seed. A target a few points above the
# mean lets each region keep its own units.
set place_density 0.75

# Routing layers
# Routes across the store have nothing but M6 and M7 over the macros, since M4 is blocked there,
# and the two-lane block overflowed on about 1,400 gcell edges with the uniform reserve.
set channel_layer_adjustment {M2 0.1 M4 0.05 M6 0 M7 0.05}

# Scan
# Sixteen chains, one clock each, with both ends on the south edge. The 15 core_clk chains each
# pass through one segment of a lane.
set scan_chains 16
set scan_clock_ports {core_clk cfg_clk}
set scan_pin_edge south

# Clock tree
# The limits are 60 ps of skew and 380 ps of insertion over every sink of both levels, so the
# bound leaves 10 ps for detailed routing.
set cts_max_skew 50
# The top's trunks run round the lane column, over 100 um a level on the way to the north ends
# of the strips, so the tree may also use BUFx16f. With it the mean register arrival at SS came
# 9 ps earlier at the tree stage. The lanes' branch and cfg_clk's root take the last of the list.
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set insertion_target 380
# Register sinks later than the target less this margin at the tree stage get stronger drivers
# and lose a pass-through level, a buffer whose one load is the next level's buffer within this
# reach (um).
set late_sink_margin 15
set pass_through_reach 20.0
# A gated net's own root buffer with at most this many loads is taken out on a late branch, and
# its clock gate becomes this cell.
set gated_root_loads 12
set gated_root_gate_cell ICGx4_ASAP7_75t_L
# A leaf delayed for skew or for a pin's budget stays this far under the late aim at the tree stage.
set early_delay_margin 8
set tree_skew_target 45
set clock_balance_tolerance 8
set lane_gate_cell ICGx4_ASAP7_75t_L
