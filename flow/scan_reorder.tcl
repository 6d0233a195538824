# Scan chains reordered by leaf clock net, sourced by the tree stage before timing repair

# The chains are stitched by location before the tree exists, and a hop between two leaf nets
# pays the clock derates below the point where the leaves part. Hold repair padded such hops at
# FF with most of the block's hold buffers. Each chain keeps its flops, its clock and both end
# flops, visits each of its leaf nets once in the order of the old chain, and walks the flops of
# a leaf from near to near.

set block [ord::get_db_block]

# A hop between two flops far apart can pass many repair buffers: one at the top level passed 20
# between the normalizer and a lane's scan_in pin.
set scan_trace_depth 64

proc scan_location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Next flop or block segment on the shift path from a net, or the chain's scan_out port, with
# the inversions on the way. Placement repair has moved some SI pins onto buffered or twice inverted copies of QN.
proc scan_successor {net {inverted 0} {depth 0}} {
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { return [list port $bterm $inverted] }
    }
    set repeaters {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} { return [list flop $inst $inverted] }
        if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> index]} {
            return [list segment [list $inst $index] $inverted]
        }
        if {[is_repeater $inst] && $depth < $::scan_trace_depth} { lappend repeaters $inst }
    }
    foreach inst $repeaters {
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set inverts [string match *INV* [[$inst getMaster] getName]]
        set found [scan_successor [$output getNet] [expr {$inverted ^ $inverts}] [expr {$depth + 1}]]
        if {$found ne ""} { return $found }
    }
    return ""
}

# Clock port behind a flop, through the tree's buffers and clock gates
proc scan_clock {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
        set term [$cell findITerm $input]
        if {$term eq "NULL"} break
        set net [$term getNet]
    }
    return ""
}

# Chains as stitched, traced from each scan_in port
# The chains are read from the database rather than from scan_chains.txt, which this stage
# rewrites, so that the stage gives the same result when it runs again.
set chains {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    set order {}
    set net [$bterm getNet]
    while {1} {
        set next [scan_successor $net]
        if {$next eq ""} {
            error "scan reorder: chain $index stops after [llength $order] flops"
        }
        lassign $next kind object inverted
        if {$inverted} {
            error "scan reorder: chain $index inverts between flops after [llength $order] flops"
        }
        if {$kind eq "port"} {
            if {[$object getName] ne "scan_out\[$index\]"} {
                error "scan reorder: chain $index ends on [$object getName]"
            }
            break
        }
        if {[llength $order] > 100000} {
            error "scan reorder: chain $index does not end"
        }
        if {$kind eq "segment"} {
            lassign $object segment_inst segment_index
            set segments [block_scan_segments [[$segment_inst getMaster] getName]]
            if {![dict exists $segments $segment_index]} {
                error "scan reorder: [$segment_inst getName] has no segment $segment_index in its chain table"
            }
            lassign [dict get $segments $segment_index] port segment_length segment_inverting
            lappend order [list segment $segment_inst $segment_index $segment_length $segment_inverting]
            set net [[$segment_inst findITerm "scan_out\[$segment_index\]"] getNet]
            continue
        }
        lappend order $object
        set net [[$object findITerm QN] getNet]
    }
    set first_flop [lsearch -inline -not -glob $order {segment *}]
    lappend chains [list $index [scan_clock $first_flop] $order]
}
set chains [lsort -integer -index 0 $chains]
if {[llength $chains] != $scan_chains} {
    error "scan reorder: [llength $chains] chains traced, $scan_chains planned"
}

# New order within each part of a chain
# A block's segment stays where it is, and the flops between two segments, or between a segment
# and a chain end, are ordered as a chain of their own.
proc reorder_part {order} {
    global hops_before hops_after
    if {[llength $order] < 3} { return $order }
    set first [lindex $order 0]
    set last [lindex $order end]

    # Leaf nets in the order of the old chain, by the median place of their flops
    set members [dict create]
    set position 0
    foreach inst $order {
        if {$inst ne $first && $inst ne $last} {
            dict lappend members [[$inst findITerm CLK] getNet] [list $inst $position]
        }
        incr position
    }
    set keyed {}
    dict for {leaf entries} $members {
        set places [lsort -integer [lmap entry $entries { lindex $entry 1 }]]
        lappend keyed [list $leaf [lindex $places [expr {[llength $places] / 2}]]]
    }
    set leaves [lmap entry [lsort -integer -index 1 $keyed] { lindex $entry 0 }]

    # The leaf of an end flop is walked next to that end.
    set first_leaf [[$first findITerm CLK] getNet]
    set last_leaf [[$last findITerm CLK] getNet]
    if {$first_leaf in $leaves} {
        set leaves [concat [list $first_leaf] [lsearch -all -inline -not -exact $leaves $first_leaf]]
    }
    if {$last_leaf in $leaves && $last_leaf ne $first_leaf} {
        set leaves [concat [lsearch -all -inline -not -exact $leaves $last_leaf] [list $last_leaf]]
    }

    # Within a leaf, nearest flop next, from where the chain stands
    set new_order [list $first]
    lassign [scan_location $first] x y
    foreach leaf $leaves {
        set left {}
        foreach entry [dict get $members $leaf] {
            set inst [lindex $entry 0]
            lappend left [list $inst {*}[scan_location $inst]]
        }
        while {[llength $left]} {
            set best 0
            set best_distance ""
            set i 0
            foreach entry $left {
                set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best $i
                    set best_distance $distance
                }
                incr i
            }
            lassign [lindex $left $best] inst x y
            lappend new_order $inst
            set left [lreplace $left $best $best]
        }
    }
    lappend new_order $last

    foreach previous [lrange $order 0 end-1] inst [lrange $order 1 end] {
        if {[[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} { incr hops_before }
    }
    foreach previous [lrange $new_order 0 end-1] inst [lrange $new_order 1 end] {
        if {[[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} { incr hops_after }
    }
    return $new_order
}

set reordered {}
set hops_before 0
set hops_after 0
foreach chain $chains {
    lassign $chain index clock order
    set new_order {}
    set part {}
    foreach element $order {
        if {[llength $element] > 1} {
            lappend new_order {*}[reorder_part $part] $element
            set part {}
        } else {
            lappend part $element
        }
    }
    lappend new_order {*}[reorder_part $part]
    if {[llength $new_order] != [llength $order] || [lsort $new_order] ne [lsort $order]} {
        error "scan reorder: chain $index lost its flops"
    }
    lappend reordered [list $index $clock $new_order]
}

# Rewiring
# Every SI except the first of a chain goes straight onto the QN net of its new predecessor.
# Buffers that only served a hop of the old order are left without loads and removed.
set old_nets {}
foreach chain $reordered {
    lassign $chain index clock order
    foreach previous [lrange $order 0 end-1] inst [lrange $order 1 end] {
        if {[llength $previous] > 1 || [llength $inst] > 1} continue
        set si [$inst findITerm SI]
        set net [[$previous findITerm QN] getNet]
        if {[$si getNet] eq $net} continue
        lappend old_nets [$si getNet]
        $si disconnect
        $si connect $net
    }
}
set removed 0
while {[llength $old_nets]} {
    set next_nets {}
    foreach net [lsort -unique $old_nets] {
        if {[llength [$net getBTerms]]} continue
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} { incr loads }
        }
        if {$loads} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} continue
        set buffer [$driver getInst]
        foreach term [$buffer getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend next_nets [$term getNet] }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        incr removed
    }
    set old_nets $next_nets
}

# Chain file, in the stitching stage's format
write_scan_chains $layout_dir/scan_chains.txt $reordered
puts "scan reorder: $hops_before hops across leaf nets before, $hops_after after, $removed buffers removed"
