# Placement: first spread, scan stitching, timing-driven placement, repair, legal placement

source [file join [file dirname [info script]] common.tcl]
open_stage 3_power
set_dont_use $dont_use_cells

# The level's own placement rules
if {[file exists $level_dir/placement.tcl]} {
    source $level_dir/placement.tcl
}

# Spread for the scan order
global_placement -density $place_density -skip_io
source [file join [file dirname [info script]] scan_stitch.tcl]

# Port buffers
# Every switching port gets a buffer of its own, the scan ports too once the chains reach them.
# Clock inputs and constant outputs are left out.
buffer_ports -inputs -outputs

# Timing-driven placement
global_placement -timing_driven -density $place_density -skip_initial_place
report_stage 4_place_global -parasitics placement

# Electrical and setup repair
# The tile's fill select is deep logic between the lane combine and the store, which placement
# alone leaves about a quarter period short. Setup repair here rebuilds and sizes those cones
# before the tree is built.
estimate_parasitics -placement
repair_design
repair_timing -setup

# Legal placement
detailed_placement
check_placement -verbose

report_stage 4_place -parasitics placement -paths 10
save_stage 4_place -def
