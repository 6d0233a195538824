# Functional ECO 1: timing of the routed edit on extracted wires, and repair where the edit cost
# slack. The stage writes the ECO's database before fill under the name the finishing stage reads.

source [file join [file dirname [info script]] .. flow common.tcl]
set eco_dir [file normalize $::env(ECO_DIR)]

read_libraries
read_db $eco_dir/layout/eco1_route.odb
set ::clock_tree_built 1
read_constraints
set_parasitic_models
set_routing_layers -signal $::signal_layers -clock $::clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

proc drc_count {report} {
    set count 0
    if {[file exists $report]} {
        set file [open $report]
        foreach line [split [read $file] \n] {
            if {[string match "violation type:*" $line]} { incr count }
        }
        close $file
    }
    return $count
}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/layout/eco1_route.spef
read_parasitics $eco_dir/layout/eco1_route.spef

# New sinks against the tree
set core_mean [mean_clock_arrival core_clk slow]
set times {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match u_stripe_stats.* $name] || ![is_flop [[$inst getMaster] getName]]} continue
    set time [clock_pin_arrival [get_pins [string map {\\ ""} $name]/CLK] core_clk slow]
    if {$time eq ""} { error "eco: no core_clk arrival at $name" }
    lappend times $time
}
puts [format "eco: %d new sinks at slow, %.1f .. %.1f ps, core_clk mean %.1f ps" \
    [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $core_mean]

lower_input_delays
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts [format "eco: routed edit, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# Repair on the routed edit
# Released cells are held untouchable and locked in place, so that sizing and buffers go to the
# new cells and to the nets that the edit touched, and legalizing a new buffer moves no released
# cell. The router's own routed repair is named in the hooks.
set released [dict create]
set file [open $eco_dir/layout/released_cells.txt]
foreach name [split [string trim [read $file]] \n] { dict set released $name 1 }
close $file
set released_status {}
foreach inst [$block getInsts] {
    if {![dict exists $released [$inst getName]]} continue
    lappend released_status $inst [$inst getPlacementStatus] [$inst getLocation]
    $inst setDoNotTouch 1
    $inst setPlacementStatus LOCKED
}
set drc_report $eco_dir/layout/reports/7_eco_drc.rpt
file delete $drc_report
if {$setup_before < $eco_setup_margin || $hold_before < $hold_margin} {
    if {[info commands routed_repair] eq ""} {
        error "eco: routed setup $setup_before ps, hold $hold_before ps, and the hooks give no routed_repair"
    }
    routed_repair $drc_report
}
set moved 0
foreach {inst status location} $released_status {
    if {[$inst getLocation] ne $location} { incr moved }
    $inst setDoNotTouch 0
    $inst setPlacementStatus $status
}
if {$moved} { error "eco: $moved released cells moved in the routed repair" }
read_constraints
if {![file exists $drc_report]} {
    file copy $eco_dir/layout/reports/eco1_route_drc.rpt $drc_report
}

# What the ECO changed, against the released cells
set kinds [dict create]
set added_names {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $released $name]} { dict unset released $name; continue }
    set master_name [[$inst getMaster] getName]
    if {[is_flop $master_name]} {
        set kind flop
    } elseif {[string match ICG* $master_name]} {
        set kind clock_gate
    } elseif {[string match *eco1_* $name]} {
        set kind logic
    } else {
        set kind repair_buffer
    }
    dict incr kinds $kind
    lappend added_names "$kind $name $master_name"
}
set file [open $eco_dir/layout/reports/eco1_changes.txt w]
puts $file "cells_added [llength $added_names] ([join [lmap {kind count} $kinds {format "%s %d" $kind $count}] {, }])"
puts $file "cells_removed [dict size $released]"
foreach line [lsort $added_names] { puts $file "added $line" }
foreach name [lsort [dict keys $released]] { puts $file "removed $name" }
close $file
puts "eco: [llength $added_names] cells added ([join [lmap {kind count} $kinds {format "%s %d" $kind $count}] {, }]), [dict size $released] released cells removed"

# Database before extraction, which drops the router's patches
write_db $eco_dir/layout/7_eco.odb
write_def $eco_dir/layout/7_eco.def

set layout_dir $eco_dir/layout
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/layout/7_eco.spef
read_parasitics $eco_dir/layout/7_eco.spef
report_stage 7_eco -drc [drc_count $drc_report] -paths 10
