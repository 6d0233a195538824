# Layout settings for dnr, by stage

# Design and inputs
set design dnr
set repo_dir [file normalize [file join [file dirname [info script]] ..]]
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set layout_dir [file normalize [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "$repo_dir/build/layout"}]]
set netlist_file [expr {[info exists ::env(LAYOUT_NETLIST)] ? $::env(LAYOUT_NETLIST) : "$repo_dir/build/synth/dnr.v"}]
set sdc_file [expr {[info exists ::env(LAYOUT_SDC)] ? $::env(LAYOUT_SDC) : "$repo_dir/constraints/dnr_flow.sdc"}]

# Threads
# The count is pinned so that a run repeats exactly. make passes it as PNR_THREADS, 8 by default.
set layout_threads [expr {[info exists ::env(PNR_THREADS)] ? $::env(PNR_THREADS) : 8}]
if {![string is integer -strict $layout_threads] || $layout_threads < 1} {
    error "settings: PNR_THREADS must be a whole number of threads, not '$layout_threads'"
}

# Libraries
# The netlist is LVT. SLVT is loaded so that timing repair can use it, within a quarter of the cells.
set vt_flavors {L SL}
set vt_lib_names {L LVT SL SLVT}
set macro_masters {fakeregfile_128x64 fakeram_256x128}
set slvt_cell_share 0.25

# Floorplan
# The outline was frozen with the RTL, at 62% utilization and 1.5:1 for the frozen netlist. It
# is kept for every later synthesis, so that the layout does not move with the netlist.
set die_width 299.70
set die_height 199.80
set target_utilization 0.62
set die_aspect 1.5
set core_margin 2.16
set site_width 0.054
set row_height 0.27
set tap_distance 25
set tap_master TAPCELL_ASAP7_75t_L

# Macros
# Line buffer corners sit on multiples of 0.432 um in x and 2.16 um in y, the smallest steps
# that keep sites, rows and the M3 to M5 tracks in the same relation to the pins in every copy.
set macro_grid_y 2.16
set macro_grid_x 0.432
set macro_halo 1.08
set line_buffer_pattern *u_line_buffer*
set line_buffer_columns 2
set line_buffer_channel 9.72
set line_buffer_orient MY
set store_pattern *u_carry_store*
set store_pairs 4
set store_channel 19.44

# Pins
# West and east pins run on horizontal layers, north and south ones on M5. West pins sit on M6
# because M4 is blocked by the line buffer columns they cross.
set west_pins {s_axis_pix_* s_axis_qp_*}
set east_pins {m_axis_pix_*}
set north_pins {s_axil_* irq core_clk cfg_clk core_rst_n cfg_rst_n}
set clock_pins {core_clk cfg_clk}
set south_pins {scan_en scan_in* scan_out*}
set west_pin_layer M6
set east_pin_layer M4
set vertical_pin_layer M5
set clock_pin_span 10.0
set pin_corner_keepout 4.32

# Power
set power_net VDD
set ground_net VSS
set supply_slow 0.63
set pin_layer M9
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_pitch 5.4
set mesh_strap_width 2.0
set mesh_strap_pitch 6.0
set mesh_strap_offset 0.5
set macro_straps {
    fakeregfile_128x64 {0.312 1.08}
    fakeram_256x128 {0.12 2.16}
}
# Cut pitches that keep the stacked vias inside the spacing rules of V6 and V8
set m5_m8_cut_pitch {0.078 0.078}
set m8_m9_cut_pitch {0.114 0.114}
# Stacks from M5 to the mesh are kept to a few rows of cuts, since each one blocks M6 and M7.
set m5_m8_cut_rows 4
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
# Sign-off's sheet (ohm a square) and cut (ohm a cut) resistances, which the drop estimate uses
set grid_resistance {
    M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463
    V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401
}

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
# Routes across the store need nearly every track of M6 and M7, since M4 is blocked over the
# macros, and the last overflow lay in the margin below them. Detailed routing stayed free of
# markers with these reserves.
set layer_adjustment 0.15
set channel_layer_adjustment {M2 0.1 M4 0.05 M6 0 M7 0.05}

# Placement
# Cells the kit marks as hard to route, the scan flops that only the scan stage places, and the
# clock gates that only the RTL instantiates stay out of repair.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}
set place_density 0.68
set scan_chains 16
set scan_clocks {core_clk cfg_clk}

# Clock tree
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx24_ASAP7_75t_L
set cts_wire_layer M5
# The tree builder's skew bound includes a reserve for routing. The limits are 60 ps of skew and
# 380 ps of insertion, so the bound leaves 10 ps for detailed routing.
set cts_max_skew 50
set max_skew 60
set insertion_target 380
set clock_balance_tolerance 8
# Every sink at SS, as the clock check counts them, should lie within this after the tree stage.
# Routing moved that figure by at most 2.1 ps on three layouts whose tree was built on extraction
# estimates, and by 6.4 ps on the last tree before them, so the target leaves 15 ps of the limit.
set tree_skew_target 45
# Sign-off read hold at FF up to 0.6 ps below the flow's own figure on the 666.6 ps layouts (a
# scan hop between two gated branches of u_regs at +7.5 ps against a margin of 8), so the repair
# keeps 10 ps in hand for a sign-off figure of at least 8.
set hold_margin 10
# Sign-off finds the port budgets from the register mean of one corner at a time. With three
# corners in one session the flow refers to another register, and input hold read up to 13 ps
# better than at sign-off, so input ports are repaired against a lower minimum delay.
set port_hold_margin 15

# Setup repair after the tree
# The tree and global route stages aim above zero, so that the routed ECO starts near its own
# margin and reroutes little. The stages behind the tree estimate wires from the extraction
# rules, which no longer read setup pessimistically at global route, so the aim carries the
# routed margin on its own. At 25 ps sign-off read +25.5 ps of setup at SS, and at 35 ps +35.0.
set repair_setup_margin 35

# Routed ECO
# Sign-off extracts with another engine. On the two-lane layouts the flow's final setup figure
# was once 3.4 ps better than sign-off's (the tile's fill), and later at most 1.5 ps better over
# the 1,213 endpoints within 60 ps of failing, while 5 ps worse at the median. The margin covers
# that gap and leaves sign-off about 10 ps for the power grid work still to come.
set eco_setup_margin 12

# Finishing
# Each threshold flavour needs fill of its own implant.
set fill_cells {}
foreach flavor $vt_flavors {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavor
    }
}
