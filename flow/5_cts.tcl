# Clock trees, then timing repair on the propagated clocks

source [file join [file dirname [info script]] common.tcl]
open_stage 4_place
use_extraction_estimates
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Trees of the level, built and balanced by its own script, which leaves clock_tree_built set
source $level_dir/clock_tree.tcl
detailed_placement

source [file join [file dirname [info script]] scan_reorder.tcl]

# Port budgets against the built tree
read_constraints
report_stage 5_cts_tree -parasitics placement

# Routing moves the sink skew at SS by a few ps, so the tree stage tells when its own figure
# leaves less room than that.
set sink_skew [sinks_skew_slow]
puts [format "clock: every sink at slow within %.1f ps, target %.1f ps" $sink_skew $tree_skew_target]
if {$sink_skew > $tree_skew_target} {
    puts "clock: WARNING the tree's sink skew leaves less than [expr {$max_skew - $tree_skew_target}] ps for routing"
}

# Timing repair
repair_timing -setup -setup_margin $repair_setup_margin
lower_input_delays
repair_timing -hold -hold_margin $hold_margin
read_constraints
detailed_placement
check_placement -verbose

report_stage 5_cts -parasitics placement -paths 10
save_stage 5_cts -def
