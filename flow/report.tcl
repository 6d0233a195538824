# Stage figures, one small text file a stage

proc report_stage {stage args} {
    global layout_dir
    array set option {-parasitics none -overflow "" -drc "" -paths 0}
    array set option $args
    switch $option(-parasitics) {
        placement { estimate_parasitics -placement }
        global_routing { estimate_parasitics -global_routing }
    }

    set block [ord::get_db_block]
    set dbu [expr {double([$block getDefUnits])}]
    set cells 0
    set flops 0
    set slvt 0
    set taps 0
    set cell_area 0.0
    set tap_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
        set type [$master getType]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {$type eq "CORE_WELLTAP"} {
            incr taps
            set tap_area [expr {$tap_area + $area}]
        } elseif {$type eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
            continue
        } else {
            incr cells
            set cell_area [expr {$cell_area + $area}]
            if {[is_flop [$master getName]]} { incr flops }
            if {[string match *_SL [$master getName]]} { incr slvt }
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / ($dbu * $dbu)}]

    set figures [list stage $stage]
    if {[$block getRows] ne ""} {
        lappend figures utilization_pct [format %.2f [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
    }
    lappend figures cells $cells flops $flops taps $taps
    lappend figures cell_area_um2 [format %.1f $cell_area] macro_area_um2 [format %.1f $macro_area]
    lappend figures slvt_pct [format %.1f [expr {$cells ? 100.0 * $slvt / $cells : 0}]]
    lappend figures setup_wns_ps [format %.1f [expr {min(0.0, [sta::worst_slack -max])}]]
    lappend figures setup_worst_slack_ps [format %.1f [sta::worst_slack -max]]
    lappend figures setup_tns_ps [format %.1f [sta::total_negative_slack -max]]
    lappend figures hold_worst_slack_ps [format %.1f [sta::worst_slack -min]]
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        lappend figures {*}[clock_figures]
    }
    if {$option(-overflow) ne ""} { lappend figures overflow $option(-overflow) }
    if {$option(-drc) ne ""} { lappend figures drc $option(-drc) }

    set out [open $layout_dir/reports/$stage.txt w]
    foreach {key value} $figures {
        puts $out [format "%-22s %s" $key $value]
        puts [format "%s: %-22s %s" $stage $key $value]
    }
    close $out

    if {$option(-paths)} {
        set out $layout_dir/reports/$stage.paths.txt
        with_output_to_variable text {
            report_checks -path_delay max -group_path_count $option(-paths) -format full_clock_expanded -fields {slew cap fanout}
            report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
        }
        set file [open $out w]
        puts $file $text
        close $file
    }
}

# Clock arrival at the registers, midway between early and late, for each clock and corner.
# Macro clock pins are on the same trees but only show in the slack.
proc clock_figures {} {
    set figures {}
    foreach corner {slow typical fast} {
        set all {}
        foreach clock $::clock_names {
            set arrivals [dict values [dict get [::clock_arrival::sinks $clock] $corner]]
            set low [tcl::mathfunc::min {*}$arrivals]
            set high [tcl::mathfunc::max {*}$arrivals]
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            lappend figures ${clock}_latency_${corner}_ps [format "%.1f .. %.1f, mean %.1f" $low $high $mean]
            lappend figures ${clock}_skew_${corner}_ps [format %.1f [expr {$high - $low}]]
            set all [concat $all $arrivals]
        }
        lappend figures clocks_skew_${corner}_ps [format %.1f [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]

        # Registers of both levels, each block's taken at its mean and own spread
        if {[llength $::hardened_blocks]} {
            set low [tcl::mathfunc::min {*}$all]
            set high [tcl::mathfunc::max {*}$all]
            set pins {}
            foreach entry [block_register_arrivals $corner] {
                lassign $entry pin arrival mean spread
                lappend pins [format %.1f $arrival]
                set low [expr {min($low, $mean - $spread / 2)}]
                set high [expr {max($high, $mean + $spread / 2)}]
            }
            lappend figures block_clock_pins_${corner}_ps [join $pins ", "]
            lappend figures levels_latency_${corner}_ps [format "%.1f .. %.1f" $low $high]
            lappend figures levels_skew_${corner}_ps [format %.1f [expr {$high - $low}]]
        }
    }

    # Every sink at SS as the project's clock check counts it, macro clock pins and both clocks
    # together, at the late arrival with derates
    set late [lmap sink [late_sink_arrivals slow] { lindex $sink 2 }]
    set low [tcl::mathfunc::min {*}$late]
    set high [tcl::mathfunc::max {*}$late]
    set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    set ::last_sink_skew [expr {$high - $low}]
    lappend figures sinks_late_slow_ps [format "%.1f .. %.1f, mean %.1f" $low $high $mean]
    lappend figures sinks_skew_slow_ps [format %.1f $::last_sink_skew]
    return $figures
}

proc sinks_skew_slow {} { return $::last_sink_skew }
