# Fails on a routed layout's miss that signoff/pending does not list: tclsh flow/route_gate.tcl REPORT PENDING [LEVEL]
# A level's miss is listed under its own key (dnr3-layout-setup) or under the bare key. The
# project's own keys carry no colon, which sign-off keeps for its checks.

lassign $argv report_file pending_file level

set figures {}
set file [open $report_file]
foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)\s+(.*)$} $line -> key value]} { dict set figures $key [string trim $value] }
}
close $file

set listed {}
if {[file exists $pending_file]} {
    set file [open $pending_file]
    foreach line [split [read $file] \n] {
        if {[regexp {^(\S+)} $line -> key]} { lappend listed $key }
    }
    close $file
}

set misses {}
foreach {key figure test} {
    layout-drc drc {$value > 0}
    layout-setup setup_wns_ps {$value < 0}
    layout-hold hold_worst_slack_ps {$value < 0}
} {
    if {![dict exists $figures $figure]} {
        puts "$key: $figure missing from $report_file"
        lappend misses $key
        continue
    }
    set value [dict get $figures $figure]
    if {[expr $test]} {
        set state [expr {$key in $listed || "$level-$key" in $listed ? "pending" : "MISS"}]
        puts "$key: $figure $value ($state)"
        if {$state eq "MISS"} { lappend misses $key }
    } else {
        puts "$key: $figure $value"
    }
}
exit [expr {[llength $misses] ? 1 : 0}]
