# Global routing, timing repair on the global routes, antenna check

source [file join [file dirname [info script]] common.tcl]
open_stage 5_cts 1
set_dont_use $dont_use_cells

proc overflow {report} {
    set total 0
    if {[file exists $report]} {
        set file [open $report]
        foreach line [split [read $file] \n] {
            if {[regexp {congestion:(\d+)} $line -> over]} { incr total $over }
        }
        close $file
    }
    return $total
}

# Global routes
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
foreach {layer adjustment} $channel_layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_report $layout_dir/reports/6_grt_congestion.rpt
file delete $congestion_report
global_route -congestion_report_file $congestion_report
report_stage 6_grt_first -parasitics global_routing -overflow [overflow $congestion_report]

# Timing repair on the global routes
repair_timing -setup -setup_margin $repair_setup_margin
lower_input_delays
repair_timing -hold -hold_margin $hold_margin
read_constraints
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

# Antennas
check_antennas -report_file $layout_dir/reports/6_grt_antenna.rpt

report_stage 6_grt -parasitics global_routing -overflow [overflow $congestion_report] -paths 10
save_stage 6_grt -def
