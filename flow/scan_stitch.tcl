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

# Segments of hardened blocks
# A block's own chains were stitched in its own layout and stand here as segments from its
# scan_in[i] to its scan_out[i] pin, with the length and inversion of the block's chain table.
# Each joins a chain of the clock that reaches the block's clock pin.
set segments_of [dict create]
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
        dict lappend segments_of $clock [list segment $inst $index $length $inverting]
    }
}

set total 0
dict for {clock flops} $flops_of { incr total [llength $flops] }
dict for {clock segments} $segments_of {
    foreach segment $segments { incr total [lindex $segment 3] }
}

# Chains for each clock, by largest remainder
# A chain holds flops of one clock, so it needs no lockup latch. Each clock gets a share of the
# chains in proportion to its flops.
set chains_of [dict create]
set given 0
set remainders {}
dict for {clock flops} $flops_of {
    set size [llength $flops]
    foreach segment [dict get $segments_of $clock] { incr size [lindex $segment 3] }
    set share [expr {double($scan_chains) * $size / $total}]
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

# Place of a segment's scan_in pin as {along away}
proc segment_location {segment} {
    lassign $segment kind inst index
    lassign [[$inst findITerm "scan_in\[$index\]"] getAvgXY] found x y
    expr {$::scan_pin_edge in {west east} ? [list $y $x] : [list $x $y]}
}

# Strips along the scan pins' edge, one a chain. A chain runs away from the edge in the first half
# of its strip and comes back in the second, so both ends lie near the scan pins. The segments of a
# clock are shared out over its chains in order along the edge, and each strip holds as many flops
# as bring its chain to an equal length. A segment follows the flop of its chain nearest to its
# scan_in pin.
set chains {}
dict for {clock flops} $flops_of {
    set count [dict get $chains_of $clock]
    set by_along [lsort -integer -index 1 [lmap inst $flops { list $inst [lindex [edge_location $inst] 0] }]]
    set by_along [lmap entry $by_along { lindex $entry 0 }]
    set segments [lsort -integer -index 1 [lmap segment [dict get $segments_of $clock] {
        list $segment [lindex [segment_location $segment] 0]
    }]]
    set segments [lmap entry $segments { lindex $entry 0 }]
    set length_total [llength $by_along]
    foreach segment $segments { incr length_total [lindex $segment 3] }
    set first 0
    for {set strip 0} {$strip < $count} {incr strip} {
        set chain_segments [lrange $segments [expr {$strip * [llength $segments] / $count}] \
            [expr {($strip + 1) * [llength $segments] / $count - 1}]]
        set wanted [expr {($strip + 1) * $length_total / $count - $strip * $length_total / $count}]
        foreach segment $chain_segments { incr wanted -[lindex $segment 3] }
        set last [expr {$strip == $count - 1 ? [llength $by_along] - 1 : $first + $wanted - 1}]
        set members [lrange $by_along $first $last]
        if {[llength $members] < 2} {
            error "scan: chain $strip of $clock would hold [llength $members] flops beside its segments"
        }
        set first [expr {$last + 1}]
        set half [expr {[llength $members] / 2}]
        set order [concat [snake [lrange $members 0 [expr {$half - 1}]] 1] [snake [lrange $members $half end] 0]]
        foreach segment $chain_segments {
            lassign [segment_location $segment] along away
            set best 0
            set best_distance ""
            set position 0
            foreach inst $order {
                if {[llength $inst] == 1} {
                    lassign [edge_location $inst] inst_along inst_away
                    set distance [expr {abs($inst_along - $along) + abs($inst_away - $away)}]
                    if {$best_distance eq "" || $distance < $best_distance} {
                        set best $position
                        set best_distance $distance
                    }
                }
                incr position
            }
            set best [expr {min($best, [llength $order] - 2)}]
            set order [linsert $order [expr {$best + 1}] $segment]
        }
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

set stitched {}
foreach chain $chains entry $scan_in_ports {
    lassign $chain clock x order
    set scan_in [lindex $entry 0]
    regexp {\[(\d+)\]} [$scan_in getName] -> index
    set scan_out [$block findBTerm "scan_out\[$index\]"]

    if {[from_port [lindex $order end]]} {
        set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }

    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$scan_in getName]]
        $scan_in connect $net
    }
    foreach inst $order {
        if {[llength $inst] > 1} {
            # The block's scan_in is tied low in the netlist, and its scan_out open.
            lassign $inst kind block_inst segment_index
            set input [$block_inst findITerm "scan_in\[$segment_index\]"]
            set tie_net [$input getNet]
            $input disconnect
            if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] <= 1} {
                set driver [net_driver $tie_net]
                if {$driver ne ""} { odb::dbInst_destroy [$driver getInst] }
                odb::dbNet_destroy $tie_net
            }
            $input connect $net
            set output [$block_inst findITerm "scan_out\[$segment_index\]"]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$block_inst getName]_scan_out_$segment_index"]
                $output connect $net
            }
            continue
        }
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
