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

# Input port behind a net, through buffers
proc driving_port {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    set driver [net_driver $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {![is_repeater $inst] || [string match *INV* [[$inst getMaster] getName]]} { return "" }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    driving_port [$input getNet]
}

# Segments of hardened blocks
# A block's own chains were stitched in its own layout and stand here as segments from its
# scan_in[i] to its scan_out[i] pin, with the length and inversion of the block's chain table.
# The RTL wires each block scan_in pin to a scan_in port, and the segment opens the chain of
# that port. The chain's other members share the clock that reaches the block's clock pin.
set segments_of [dict create]
set segment_chain [dict create]
foreach clock $scan_clock_ports { dict set segments_of $clock {} }
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $hardened_blocks} continue
    set segments [block_scan_segments $master]
    if {![dict size $segments]} {
        puts "scan: WARNING $master has no chain table, so the segments of [$inst getName] stay out of the chains"
        continue
    }
    dict for {index entry} $segments {
        lassign $entry port length inverting
        set clock_net [[$inst findITerm $port] getNet]
        set clock [expr {$clock_net eq "NULL" ? "" : [clock_source $clock_net]}]
        if {![dict exists $segments_of $clock]} {
            error "scan: segment $index of [$inst getName] is clocked from '$clock', which is not one of $scan_clock_ports"
        }
        set input_net [[$inst findITerm "scan_in\[$index\]"] getNet]
        set source [expr {$input_net eq "NULL" ? "" : [driving_port $input_net]}]
        if {$source eq "" || ![regexp {^scan_in\[(\d+)\]$} [$source getName] -> chain_index]} {
            error "scan: scan_in\[$index\] of [$inst getName] does not come from a scan_in port"
        }
        if {$chain_index in [dict values $segment_chain]} {
            error "scan: scan_in\[$chain_index\] feeds more than one block segment"
        }
        dict set segment_chain "[$inst getName] $index" $chain_index
        dict lappend segments_of $clock [list segment $inst $index $length $inverting]
    }
}

proc clock_size {clock} {
    set size [llength [dict get $::flops_of $clock]]
    foreach segment [dict get $::segments_of $clock] { incr size [lindex $segment 3] }
    return $size
}
set total 0
foreach clock [dict keys $flops_of] { incr total [clock_size $clock] }

# Chains for each clock
# A chain holds flops of one clock, so it needs no lockup latch. Each clock takes a chain for
# every block segment it clocks, and at least one. The chains left go one at a time to the clock
# furthest below its share by length.
set chains_of [dict create]
set given 0
dict for {clock flops} $flops_of {
    set count [llength [dict get $segments_of $clock]]
    if {$count == 0 && [llength $flops]} { set count 1 }
    dict set chains_of $clock $count
    incr given $count
}
while {$given < $scan_chains} {
    set best ""
    dict for {clock count} $chains_of {
        set short [expr {double($scan_chains) * [clock_size $clock] / $total - $count}]
        if {$best eq "" || $short > $best_short} {
            set best $clock
            set best_short $short
        }
    }
    dict incr chains_of $best
    incr given
}
if {$given != $scan_chains} {
    error "scan: $given chains planned for $scan_chains"
}

# Scan ports
proc port_location {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc port_along {name} {
    lassign [port_location $name] x y
    expr {$::scan_pin_edge in {west east} ? $y : $x}
}
set scan_in_ports [lsort -integer -index 1 [lmap bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    list $index [port_along [$bterm getName]]
}]]
if {[llength $scan_in_ports] != $scan_chains} {
    error "scan: [llength $scan_in_ports] scan_in ports for $scan_chains chains"
}
set free_ports {}
foreach entry $scan_in_ports {
    if {[lindex $entry 0] ni [dict values $segment_chain]} { lappend free_ports [lindex $entry 0] }
}

# A flop whose D comes straight from a port is the first stage of a reset pipeline and never ends a chain.
proc from_port {inst} {
    set net [[$inst findITerm D] getNet]
    expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}
}

# Order within a strip: bands of ten rows' height, walked back and forth along the edge in turn,
# from the edge outward or from the far side in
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

# Chains of each clock
# A segment's chain runs from its scan_in port through the segment, then through its strip from
# the far side in, so that it comes back to the scan pins' edge. A chain without a segment goes
# out from the edge in the first half of its strip and comes back in the second. The strips are
# cut along the edge in the order of the chains' scan_out pins, each with as many flops as bring
# its chain to an equal length.
# Every chain ends on the flop nearest its scan_out pin, taken before the strips are cut. A strip
# reaches the scan edge only where no macro stands, and a chain that ended where its strip stops
# above the store left its last flop about 310 um from its pin, behind the output delay.
set chains {}
set end_distances {}
dict for {clock flops} $flops_of {
    set records {}
    foreach segment [dict get $segments_of $clock] {
        set index [dict get $segment_chain "[[lindex $segment 1] getName] [lindex $segment 2]"]
        lappend records [list $index $segment]
    }
    while {[llength $records] < [dict get $chains_of $clock]} {
        set free_ports [lassign $free_ports index]
        lappend records [list $index {}]
    }
    set records [lsort -integer -index 2 [lmap record $records {
        list {*}$record [port_along "scan_out\[[lindex $record 0]\]"]
    }]]
    set count [llength $records]

    # End flops
    set pool [dict create]
    foreach inst $flops { dict set pool $inst [location $inst] }
    set ends {}
    foreach record $records {
        lassign [port_location "scan_out\[[lindex $record 0]\]"] pin_x pin_y
        set best ""
        dict for {inst place} $pool {
            if {[from_port $inst]} continue
            lassign $place x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "scan: no flop of $clock is left to end chain [lindex $record 0]"
        }
        dict unset pool $best
        lappend ends $best
        lappend end_distances $best_distance
    }

    set by_along [lsort -integer -index 1 [lmap inst [dict keys $pool] { list $inst [lindex [edge_location $inst] 0] }]]
    set by_along [lmap entry $by_along { lindex $entry 0 }]
    set length_total [clock_size $clock]
    set first 0
    for {set strip 0} {$strip < $count} {incr strip} {
        lassign [lindex $records $strip] index segment
        set wanted [expr {($strip + 1) * $length_total / $count - $strip * $length_total / $count - 1}]
        if {$segment ne ""} { incr wanted -[lindex $segment 3] }
        set last [expr {$strip == $count - 1 ? [llength $by_along] - 1 : $first + $wanted - 1}]
        set members [lrange $by_along $first $last]
        if {[llength $members] < 2} {
            error "scan: chain $index of $clock would hold [llength $members] flops beside its segment and end"
        }
        set first [expr {$last + 1}]
        if {$segment ne ""} {
            set order [concat [list $segment] [snake $members 0] [list [lindex $ends $strip]]]
        } else {
            set half [expr {[llength $members] / 2}]
            set order [concat [snake [lrange $members 0 [expr {$half - 1}]] 1] \
                [snake [lrange $members $half end] 0] [list [lindex $ends $strip]]]
        }
        lappend chains [list $index $clock $order]
    }
}

# Rewiring
# A segment's scan_in pin is already on its port in the netlist, so such a chain starts at the
# block's scan_out pin.
set stitched {}
foreach chain [lsort -integer -index 0 $chains] {
    lassign $chain index clock order
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set head [lindex $order 0]

    if {[llength $head] > 1} {
        lassign $head kind block_inst segment_index
        set output [$block_inst findITerm "scan_out\[$segment_index\]"]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$block_inst getName]_scan_out_$segment_index"]
            $output connect $net
        }
        set flops [lrange $order 1 end]
    } else {
        set scan_in [$block findBTerm "scan_in\[$index\]"]
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [$scan_in getName]]
            $scan_in connect $net
        }
        set flops $order
    }
    foreach inst $flops {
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

    lappend stitched [list $index $clock $order]
}
set lengths [write_scan_chains $layout_dir/scan_chains.txt $stitched]
puts "scan: [llength $chains] chains, lengths [join [lsort -integer $lengths] { }]"
dict for {clock count} $chains_of {
    puts "scan: $clock has [llength [dict get $flops_of $clock]] flops and [llength [dict get $segments_of $clock]] block segments in $count chains"
}
set dbu [$block getDefUnits]
puts [format "scan: end flops %.1f um from their scan_out pins at most" [expr {[tcl::mathfunc::max {*}$end_distances] / double($dbu)}]]
