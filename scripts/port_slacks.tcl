# Worst setup and hold slack through each port, in the session's time unit, each with the credit
# for clock path pessimism that it holds

proc port_slack {port side} {
    set direction [get_property $port direction]
    set key [expr {$direction eq "input" ? "-from" : "-to"}]
    set worst ""
    set credit ""
    foreach end [sta::find_timing_paths $key $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        if {[$end is_unconstrained]} continue
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            # The timer gives the hold credit with the sign it takes in the required time.
            set credit [expr {($side eq "max" ? 1 : -1) * [sta::time_sta_ui [$end crpr]]}]
        }
    }
    if {$worst eq ""} { return {- -} }
    list [format %.3f $worst] [format %.3f $credit]
}

# One line a port: name, direction, setup slack and credit, hold slack and credit ('-' where no
# path is timed)
proc write_port_slacks {path} {
    set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
    set lines {}
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {$name in $clock_ports} continue
        lappend lines [join [list $name [get_property $port direction] {*}[port_slack $port max] {*}[port_slack $port min]] \t]
    }
    set out [open $path w]
    puts $out [join [lsort $lines] \n]
    close $out
    return [llength $lines]
}
