# ECO on the routed block: last setup and hold repair on extracted wires, then routing again

source [file join [file dirname [info script]] common.tcl]
open_stage 7_route 1
set_dont_use $dont_use_cells
read_parasitics $layout_dir/7_route.spef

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

# Misses after routing, with input hold held to the port margin
lower_input_delays
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts [format "eco: routed setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# Repair and reroute
# The router's own repair on routed wires is named in the hooks. It extracts, repairs, reroutes
# the nets it touched and keeps a round only if it gains.
set drc_report $layout_dir/reports/7_eco_drc.rpt
file delete $drc_report
if {$setup_before < $eco_setup_margin || $hold_before < $hold_margin} {
    if {[info commands routed_repair] eq ""} {
        error "eco: routed setup $setup_before ps, hold $hold_before ps, and the hooks give no routed_repair"
    }
    routed_repair $drc_report
}
read_constraints
if {![file exists $drc_report]} {
    file copy $layout_dir/reports/7_route_drc.rpt $drc_report
}

# Database before extraction, which drops the router's patches
save_stage 7_eco -def

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/7_eco.spef
read_parasitics $layout_dir/7_eco.spef
report_stage 7_eco -drc [drc_count $drc_report] -paths 10
