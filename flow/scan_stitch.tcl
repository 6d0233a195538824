# Scan chains by location, sourced by the placement stage after a first global placement

set block [ord::get_db_block]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {net} {
    global clock_source_of
    if {[info exists clock_source_of($net)]} { return $clock_source_of($net) }
    set source ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set source [$bterm getName] }
    }
    if {$source eq ""} {
        set driver [net_driver $net]
        if {$driver ne ""} {
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            set input ""
            if {[string match ICG* $master]} {
                set input [$inst findITerm CLK]
            } elseif {[is_repeater $inst]} {
                set input [$inst findITerm A]
            }
            if {$input ne "" && [$input getNet] ne "NULL"} {
                set source [clock_source [$input getNet]]
            }
        }
    }
    set clock_source_of($net) $source
    return $source
}

proc location {inst} {
    lassign [$inst getLocation] x y
    list $x $y
}

# Place of a flop as {along away}: along the edge that holds the scan pins, and away from it
proc edge_location {inst} {
    lassign [location $inst] x y
    expr {$::scan_pin_edge in {west east} ? [list $y $x] : [list $x $y]}
}

# Flops by clock
set flops_of [dict create]
foreach clock $scan_clock_ports { dict set flops_of $clock {} }
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set clock [expr {$clock_net eq "NULL" ? "" : [clock_source $clock_net]}]
    if {![dict exists $flops_of $clock]} {
        error "scan: [$inst getName] is clocked from '$clock', which is not one of $scan_clock_ports"
    }
    dict lappend flops_of $clock $inst
}
set total 0
dict for {clock flops} $flops_of { incr total [llength $flops] }

# Chains for each clock, by largest remainder
# A chain holds flops of one clock, so it needs no lockup latch. Each clock gets a share of the
# chains in proportion to its flops.
set chains_of [dict create]
set given 0
set remainders {}
dict for {clock flops} $flops_of {
    set share [expr {double($scan_chains) * [llength $flops] / $total}]
    set count [expr {max(1, int(floor($share)))}]
    dict set chains_of $clock $count
    incr given $count
    lappend remainders [list $clock [expr {$share - floor($share)}]]
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
    if {$given >= $scan_chains} break
    dict incr chains_of [lindex $entry 0]
    incr given
}
if {$given != $scan_chains} {
    error "scan: $given chains planned for $scan_chains"
}

# Order within a half strip: bands of ten rows' height, walked back and forth along the edge in turn
proc snake {flops outward} {
    set band [expr {10 * round($::row_height * [[ord::get_db_block] getDefUnits])}]
    set keyed {}
    foreach inst $flops {
        lassign [edge_location $inst] along away
        set away_band [expr {$away / $band}]
        lappend keyed [list $inst $away_band [expr {$away_band % 2 ? -$along : $along}]]
    }
    set ordered [lsort -integer -index 2 $keyed]
    set ordered [lsort -integer -index 1 [expr {$outward ? "-increasing" : "-decreasing"}] $ordered]
    lmap entry $ordered { lindex $entry 0 }
}

# Strips of equal count along the scan pins' edge, one a chain. A chain runs away from the edge
# in the first half of its strip and comes back in the second, so both ends lie near the scan pins.
set chains {}
dict for {clock flops} $flops_of {
    set count [dict get $chains_of $clock]
    set by_along [lsort -integer -index 1 [lmap inst $flops { list $inst [lindex [edge_location $inst] 0] }]]
    set by_along [lmap entry $by_along { lindex $entry 0 }]
    set size [llength $by_along]
    for {set strip 0} {$strip < $count} {incr strip} {
        set first [expr {$strip * $size / $count}]
        set last [expr {($strip + 1) * $size / $count - 1}]
        set members [lrange $by_along $first $last]
        set half [expr {[llength $members] / 2}]
        set order [concat [snake [lrange $members 0 [expr {$half - 1}]] 1] [snake [lrange $members $half end] 0]]
        lappend chains [list $clock [lindex [edge_location [lindex $members 0]] 0] $order]
    }
}

# A chain never ends on the first stage of a reset pipeline, whose D comes straight from a port.
proc from_port {inst} {
    set net [[$inst findITerm D] getNet]
    expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}
}

# Chains to scan ports, both in order along the edge
set chains [lsort -integer -index 1 $chains]
set scan_in_ports [lsort -integer -index 1 [lmap bterm [$block getBTerms] {
    if {![string match {scan_in\[*\]} [$bterm getName]]} continue
    set box [$bterm getBBox]
    list $bterm [expr {$scan_pin_edge in {west east} ? [$box yMin] : [$box xMin]}]
}]]
if {[llength $scan_in_ports] != $scan_chains} {
    error "scan: [llength $scan_in_ports] scan_in ports for $scan_chains chains"
}

# SDFH has only QN, so every flop inverts the shifted data and a chain of odd length inverts
# from scan_in to scan_out. The chain file records this for the shift simulation.
set chain_file [open $layout_dir/scan_chains.txt w]
puts $chain_file "# chain index, clock, length, inverting (1 when scan_out is the inverse of scan_in shifted by length), then one flop a line from scan_in to scan_out"
set lengths {}
foreach chain $chains entry $scan_in_ports {
    lassign $chain clock x order
    set scan_in [lindex $entry 0]
    regexp {\[(\d+)\]} [$scan_in getName] -> index
    set scan_out [$block findBTerm "scan_out\[$index\]"]

    if {[from_port [lindex $order end]]} {
        set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }

    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$scan_in getName]]
        $scan_in connect $net
    }
    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set qn [$inst findITerm QN]
        set net [$qn getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
            $qn connect $net
        }
    }

    # The port was tied low in the netlist. The tie cell goes when nothing else reads it.
    set old_net [$scan_out getNet]
    $scan_out disconnect
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] <= 1} {
        set driver [net_driver $old_net]
        if {$driver ne ""} { odb::dbInst_destroy [$driver getInst] }
        odb::dbNet_destroy $old_net
    }
    $scan_out connect $net

    set length [llength $order]
    lappend lengths $length
    puts $chain_file "chain $index $clock $length [expr {$length % 2}]"
    foreach inst $order { puts $chain_file "  [$inst getName]" }
}
close $chain_file
puts "scan: [llength $chains] chains, lengths [join [lsort -integer $lengths] { }]"
dict for {clock count} $chains_of {
    puts "scan: $clock has [llength [dict get $flops_of $clock]] flops in $count chains"
}
