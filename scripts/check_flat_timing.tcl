# Setup and hold across both levels at one corner and mode, with the top's constraints
# Seen to fail on the lane alone with its functional SDC at 600 ps, and on a missing SPEF.

source [file join [file dirname [info script]] flat_design.tcl]
set mode $::env(CHECK_MODE)
set report_file $::env(CHECK_REPORT)
set problems {}

proc ps {seconds} {
    format %.1f [expr {$seconds * 1e12}]
}

# Every register must be clocked, or its paths would drop out of the figures unseen.
set registers 0
set block_registers 0
set unclocked {}
foreach pin [all_registers -clock_pins] {
    incr registers
    set name [get_full_name $pin]
    if {[dict exists $block_names [lindex [split $name /] 0]]} { incr block_registers }
    if {[llength [get_property $pin clocks]] == 0} { lappend unclocked $name }
}
if {[dict size $block_names] > 0 && $block_registers == 0} {
    lappend problems "no register of a block was linked"
}
foreach pin [lrange $unclocked 0 9] {
    lappend problems "[original_names $pin] has no clock"
}
if {[llength $unclocked] > 10} {
    lappend problems "[expr {[llength $unclocked] - 10}] more clock pins with no clock"
}

# Whole design
set setup_wns [sta::worst_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]
set endpoints [llength [sta::endpoints]]
if {$setup_wns < 0} { lappend problems "setup slack [ps $setup_wns] ps, total [ps $setup_tns] ps" }
if {$hold_wns < 0} { lappend problems "hold slack [ps $hold_wns] ps, total [ps $hold_tns] ps" }

# Worst path of each check, for the record
set worst_paths {}
foreach delay {max min} {
    # One path comes back for each path group, so the worst is picked among them.
    set path ""
    foreach candidate [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] {
        if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} { set path $candidate }
    }
    if {$path ne ""} {
        lappend worst_paths [format "worst %s %8.1f ps %s %s: %s -> %s" [dict get {max setup min hold} $delay] \
            [get_property $path slack] $mode $corner [original_names [get_full_name [get_property $path startpoint]]] \
            [original_names [get_full_name [get_property $path endpoint]]]]
    }
}

# Paths across the lane boundary, into and out of each block instance
# A path's own slack comes in the library's unit (ps), unlike the totals above.
set crossing {}
dict for {plain original} $block_names {
    foreach direction {input output} {
        set pins [get_pins -quiet -filter "direction == $direction" $plain/*]
        if {[llength $pins] == 0} {
            lappend problems "$original has no $direction pins in the flat netlist"
            continue
        }
        foreach delay {max min} {
            foreach path [find_timing_paths -through $pins -path_delay $delay -group_path_count 3 -sort_by_slack] {
                lappend crossing [list [get_property $path slack] $delay $direction $original \
                    [original_names [get_full_name [get_property $path startpoint]]] \
                    [original_names [get_full_name [get_property $path endpoint]]]]
            }
        }
    }
}
if {[dict size $block_names] > 0 && [llength $crossing] == 0} {
    lappend problems "no timed path crosses a block boundary"
}

# Report
set channel [open $report_file w]
puts $channel [format "%-5s %-6s %8s %10s %11s %8s %10s %9s %8s" \
    mode corner endpoints setup_ps setup_tns_ps hold_ps hold_tns_ps registers in_lanes]
puts $channel [format "%-5s %-6s %8d %10s %11s %8s %10s %9d %8d" $mode $corner $endpoints \
    [ps $setup_wns] [ps $setup_tns] [ps $hold_wns] [ps $hold_tns] $registers $block_registers]
foreach line $worst_paths {
    puts $channel $line
}
foreach delay {max min} {
    set check [dict get {max setup min hold} $delay]
    set rows {}
    foreach direction {input output} {
        set found [lsearch -all -inline -index 2 [lsearch -all -inline -index 1 $crossing $delay] $direction]
        lappend rows {*}[lrange [lsort -real -index 0 $found] 0 2]
    }
    foreach row $rows {
        lassign $row slack - direction instance from to
        puts $channel [format "crossing %s %-6s %8.1f ps %s %s %s: %s -> %s" $check \
            [dict get {input into output out_of} $direction] $slack $instance $mode $corner $from $to]
    }
}
foreach problem $problems {
    puts $channel "FAIL $problem"
}
puts $channel [expr {[llength $problems] == 0 ? "PASS flat timing $mode $corner" : "FAIL flat timing $mode $corner: [llength $problems] problems"}]
close $channel

set channel [open $report_file]
puts -nonewline [read $channel]
close $channel
if {[llength $problems] > 0} {
    exit 1
}
