# Layout settings shared by every level, by stage. Each level adds its own in flow/LEVEL/settings.tcl.

# Level and inputs
# make passes the level as LEVEL. Every path of a level lies under build/LEVEL.
set repo_dir [file normalize [file join [file dirname [info script]] ..]]
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "dnr_lane"}]
set level_dir $repo_dir/flow/$level
if {![file exists $level_dir/settings.tcl]} {
    error "settings: level '$level' has no flow/$level/settings.tcl"
}
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set layout_dir [file normalize [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "$repo_dir/build/$level/layout"}]]
set netlist_file [expr {[info exists ::env(LAYOUT_NETLIST)] ? $::env(LAYOUT_NETLIST) : "$repo_dir/build/$level/synth/$level.v"}]
set sdc_file [expr {[info exists ::env(LAYOUT_SDC)] ? $::env(LAYOUT_SDC) : "$repo_dir/constraints/${level}_flow.sdc"}]

# Threads
# The count is pinned so that a run repeats exactly. make passes it as PNR_THREADS.
set layout_threads [expr {[info exists ::env(PNR_THREADS)] ? $::env(PNR_THREADS) : 6}]
if {![string is integer -strict $layout_threads] || $layout_threads < 1} {
    error "settings: PNR_THREADS must be a whole number of threads, not '$layout_threads'"
}

# Libraries
# The netlist is LVT. SLVT is loaded so that timing repair can use it, within a quarter of the cells.
set vt_flavors {L SL}
set vt_lib_names {L LVT SL SLVT}
set slvt_cell_share 0.25
set timing_corners {slow typical fast}
# Kit macros and hardened blocks of a level, set in its own settings
set kit_macros {}
set hardened_blocks {}

# Floorplan
set target_utilization 0.62
set site_width 0.054
set row_height 0.27
set tap_distance 25
set tap_master TAPCELL_ASAP7_75t_L
set macro_halo 1.08

# Pins
set pin_corner_keepout 4.32

# Power
# The mesh pitch and offset count from the die origin at every level, so that a block's M8
# straps lie under the top level's M9 straps wherever the block stands on the 6 um grid.
set power_net VDD
set ground_net VSS
set supply_slow 0.63
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_pitch 5.4
set mesh_strap_width 2.0
set mesh_strap_pitch 6.0
set mesh_strap_offset 0.5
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
set layer_adjustment 0.15
set channel_layer_adjustment {}

# Placement
# Cells the kit marks as hard to route, the scan flops that only the scan stage places, and the
# clock gates that only the RTL instantiates stay out of repair.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}
set place_density 0.68

# Scan and spare cells
# Spare cells take about half a percent of the cell area, in groups spread over the rows. Each
# group holds two scan flops, which join the chains and the clock tree, and a few gates with
# their inputs on one tie cell of the group.
set spare_area_share 0.005
set spare_group {
    flop SDFHx1_ASAP7_75t_L 2
    nand2 NAND2x1_ASAP7_75t_L 1
    nor2 NOR2x1_ASAP7_75t_L 1
    inv INVx1_ASAP7_75t_L 2
    buf BUFx2_ASAP7_75t_L 1
    aoi21 AOI21x1_ASAP7_75t_L 1
    fa FAx1_ASAP7_75t_L 1
}
set spare_tie TIELOx1_ASAP7_75t_L

# Clock tree
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx24_ASAP7_75t_L
set cts_wire_layer M5
set max_skew 60
set hold_margin 10
# Sign-off finds the port budgets from the register mean of one corner at a time. With three
# corners in one session the flow refers to another register, and input hold read up to 13 ps
# better than at sign-off, so input ports are repaired against a lower minimum delay.
set port_hold_margin 15

# Setup repair after the tree
# The tree and global route stages aim above zero, so that the routed ECO starts near its own
# margin and reroutes little.
set repair_setup_margin 35

# Routed ECO
# Sign-off extracts with another engine, which read up to 3.4 ps less setup than the flow on
# release 1.x's layouts.
set eco_setup_margin 12

# Finishing
# Each threshold flavour needs fill of its own implant.
set fill_cells {}
foreach flavor $vt_flavors {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavor
    }
}

source $level_dir/settings.tcl
