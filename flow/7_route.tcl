# Detailed routing

source [file join [file dirname [info script]] common.tcl]
open_stage 6_grt 1

set drc_report $layout_dir/reports/7_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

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

# The database and DEF are written before extraction, which drops the router's patches.
save_stage 7_route -def

# Extraction refuses a layout with shorts. The figures then come from the global routes, and
# the stage still fails.
if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
    puts "route: extraction failed: $message"
    report_stage 7_route -parasitics global_routing -drc [drc_count $drc_report] -paths 10
    exit 1
}
write_spef $layout_dir/7_route.spef
read_parasitics $layout_dir/7_route.spef
report_stage 7_route -drc [drc_count $drc_report] -paths 10
