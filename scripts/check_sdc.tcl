# Port slacks of a stand-alone SDC against those of the original constraints on the routed layout

# The original times an output against a register's clock arrival and credits the clock path that
# the register driving the port shares with it. Slacks are therefore compared without that credit.

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] port_slacks.tcl]
set corner $::env(CHECK_CORNER)
set check_sdc $::env(CHECK_SDC)
set reference_file $::env(CHECK_REFERENCE)
# Slacks are compared to the thousandth of a ps that the files are written with. Five rounded
# figures meet in each comparison (two slacks, the credit, the delay and the reference arrival),
# so two ports of the shift mode once differed by 0.002 ps from rounding alone.
set tolerance 0.003

read_libraries [list $corner]
read_db $layout_dir/8_final.odb
read_spef $layout_dir/views/${level}_SS.spef
read_sdc $check_sdc

set found_file [file rootname $check_sdc].slacks
write_port_slacks $found_file

proc read_slacks {path} {
    set slacks {}
    set file [open $path]
    foreach line [split [read -nonewline $file] \n] {
        set fields [split $line \t]
        if {[llength $fields] != 6} { error "check_sdc: unreadable line in $path: $line" }
        set pair {}
        foreach {slack credit} [lrange $fields 2 5] {
            lappend pair [expr {$slack eq "-" ? "-" : $slack - $credit}]
        }
        dict set slacks [lindex $fields 0] $pair
    }
    close $file
    if {![dict size $slacks]} { error "check_sdc: $path lists no port" }
    return $slacks
}
set expected [read_slacks $reference_file]
set found [read_slacks $found_file]

set misses 0
set worst 0.0
set credit_lost 0.0
dict for {port pair} $expected {
    if {![dict exists $found $port]} {
        puts "FAIL $port: not timed with $check_sdc"
        incr misses
        continue
    }
    foreach side {setup hold} want $pair got [dict get $found $port] {
        if {$want eq "-" || $got eq "-"} {
            if {$want ne $got} {
                puts "FAIL $port $side: $want in the original, $got stand-alone"
                incr misses
            }
            continue
        }
        set gap [expr {abs($got - $want)}]
        set worst [expr {max($worst, $gap)}]
        if {$gap > $tolerance} {
            puts [format "FAIL %s %s: %.3f in the original less its credit, %.3f stand-alone" $port $side $want $got]
            incr misses
        }
    }
}
foreach port [dict keys $found] {
    if {![dict exists $expected $port]} {
        puts "FAIL $port: timed stand-alone only"
        incr misses
    }
}
set file [open $reference_file]
foreach line [split [read -nonewline $file] \n] {
    foreach credit [lmap index {3 5} { lindex [split $line \t] $index }] {
        if {$credit ne "-"} { set credit_lost [expr {max($credit_lost, $credit)}] }
    }
}
close $file
puts [format "check_sdc: %d ports, %d misses, largest difference %.3f ps, largest credit given up %.3f ps" \
    [dict size $expected] $misses $worst $credit_lost]
if {$misses} {
    error "check_sdc: [file tail $check_sdc] does not time the ports as the original constraints"
}
