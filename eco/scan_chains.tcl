# New flops into the released scan chains, sourced by eco1_layout.tcl once the new cells have
# first places and clocks

# Next flop on the shift path from a net, or the chain's scan_out port, with the inversions on
# the way. Hold repair has put buffers between some QN and SI pins.
proc chain_successor {net {inverted 0} {depth 0}} {
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { return [list port $bterm $inverted] }
    }
    set repeaters {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} { return [list flop $inst $inverted] }
        if {[is_repeater $inst] && $depth < 16} { lappend repeaters $inst }
    }
    foreach inst $repeaters {
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set inverts [string match *INV* [[$inst getMaster] getName]]
        set found [chain_successor [$output getNet] [expr {$inverted ^ $inverts}] [expr {$depth + 1}]]
        if {$found ne ""} { return $found }
    }
    return ""
}

proc chain_clock {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set term [$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]]
        if {$term eq "NULL"} break
        set net [$term getNet]
    }
    return ""
}

proc trace_chains {} {
    set chains {}
    foreach bterm [$::block getBTerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
        set order {}
        set net [$bterm getNet]
        while {1} {
            set next [chain_successor $net]
            if {$next eq ""} { error "eco scan: chain $index stops after [llength $order] flops" }
            lassign $next kind object inverted
            if {$inverted} { error "eco scan: chain $index inverts between flops after [llength $order] flops" }
            if {$kind eq "port"} {
                if {[$object getName] ne "scan_out\[$index\]"} {
                    error "eco scan: chain $index ends on [$object getName]"
                }
                break
            }
            lappend order $object
            if {[llength $order] > 100000} { error "eco scan: chain $index does not end" }
            set net [[$object findITerm QN] getNet]
        }
        lappend chains [list $index [chain_clock [lindex $order 0]] $order]
    }
    lsort -integer -index 0 $chains
}

# One shift hop from a flop's QN to an SI pin. A hop longer than a few microns gets a buffer
# beside the driving flop, so that the functional net behind QN carries no long branch.
set scan_buffers 0
proc scan_hop {qn si} {
    set net [$qn getNet]
    lassign [$qn getAvgXY] found x y
    lassign [$si getAvgXY] found sx sy
    if {abs($sx - $x) + abs($sy - $y) <= $::scan_hop_reach * $::dbu} {
        $si connect $net
        lappend ::scan_touched $net
        return
    }
    incr ::scan_buffers
    set buffer [odb::dbInst_create $::block [$::db findMaster $::scan_hop_buffer] eco1_scan_buffer_$::scan_buffers]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set ::added [$buffer getName] $buffer
    set branch [odb::dbNet_create $::block eco1_scan_net_$::scan_buffers]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    $si connect $branch
    lappend ::scan_touched $net $branch
}
set scan_hop_reach 10
set scan_hop_buffer BUFx2_ASAP7_75t_L

set chains [trace_chains]
if {[llength $chains] != $scan_chains} {
    error "eco scan: [llength $chains] chains traced, $scan_chains planned"
}

# Share of the new flops for each core_clk chain, the shortest chains first
set new_flops {}
dict for {name inst} $added {
    if {[string match SDF* [[$inst getMaster] getName]]} { lappend new_flops $inst }
}
set core_chains {}
set total 0
foreach chain $chains {
    lassign $chain index clock order
    if {$clock ne "core_clk"} continue
    lappend core_chains [list $index [llength $order]]
    incr total [llength $order]
}
incr total [llength $new_flops]
set count [llength $core_chains]
set long_chains [expr {$total % $count}]
set short_length [expr {$total / $count}]
set quota [dict create]
set rank 0
foreach entry [lsort -integer -index 1 $core_chains] {
    lassign $entry index length
    set target [expr {$short_length + ($rank < $long_chains ? 1 : 0)}]
    if {$target < $length} { error "eco scan: chain $index is already longer than $target" }
    dict set quota $index [expr {$target - $length}]
    incr rank
}

# Runs of new flops
# The flops are taken in the order of a sweep across the die, so that each run lies together,
# and each run follows the chain's own flop nearest to the run's first flop.
set sorted [lsort -command {apply {{a b} {
    lassign [inst_point $a] ax ay
    lassign [inst_point $b] bx by
    if {$ay != $by} { return [expr {$ay < $by ? -1 : 1}] }
    expr {$ax < $bx ? -1 : ($ax > $bx ? 1 : 0)}
}}} $new_flops]
set scan_touched {}
set scan_old_nets {}
set position 0
foreach chain $chains {
    lassign $chain index clock order
    if {![dict exists $quota $index] || [dict get $quota $index] == 0} continue
    set run [lrange $sorted $position [expr {$position + [dict get $quota $index] - 1}]]
    incr position [llength $run]

    # Latest clock first, so that each shift hop goes to a flop clocked no later than the one
    # before it and needs little hold padding
    set walk [lsort -real -decreasing -index 1 [lmap inst $run { list $inst [pin_arrival [$inst findITerm CLK]] }]]
    set walk [lmap entry $walk { lindex $entry 0 }]

    # Chain flop nearest to the walk's start, never the last one, so that scan_out keeps its flop
    lassign [inst_point [lindex $walk 0]] x y
    set best ""
    foreach inst [lrange $order 0 end-1] {
        lassign [inst_point $inst] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    set after [lindex $order [expr {[lsearch -exact $order $best] + 1}]]

    # Splice: best, the walk, then the flop that followed best
    set si [$after findITerm SI]
    lappend scan_old_nets [[$si getNet] getName]
    $si disconnect
    set previous [$best findITerm QN]
    foreach inst $walk {
        scan_hop $previous [$inst findITerm SI]
        set previous [$inst findITerm QN]
    }
    scan_hop $previous $si
    puts "eco scan: chain $index takes [llength $walk] flops after [$best getName]"
}
if {$position != [llength $sorted]} { error "eco scan: $position of [llength $sorted] new flops stitched" }

# Hold buffers that served a hop of the old order are left without loads.
set scan_removed [sweep_unloaded $scan_old_nets]
puts "eco scan: [llength $scan_removed] buffers of old hops removed, $scan_buffers buffers on long hops"

# Chain table of the ECO, traced again from the ports
set chains [trace_chains]
set chain_file [open $eco_dir/layout/scan_chains.txt w]
puts $chain_file "# chain index, clock, length, inverting (1 when scan_out is the inverse of scan_in shifted by length), then one flop a line from scan_in to scan_out"
foreach chain $chains {
    lassign $chain index clock order
    set length [llength $order]
    puts $chain_file "chain $index $clock $length [expr {$length % 2}]"
    foreach inst $order { puts $chain_file "  [$inst getName]" }
    puts "eco scan: chain $index $clock $length flops"
}
close $chain_file
