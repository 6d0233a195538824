# Shared parts of the floorplan and scan checks, sourced by each level's check_floorplan.tcl

source [file join [file dirname [info script]] common.tcl]

set def_file $::env(CHECK_DEF)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]

read_lefs
read_def $def_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

set failures 0
proc judge {ok what} {
    global failures
    puts [format "%-4s %s" [expr {$ok ? "ok" : "MISS"}] $what]
    if {!$ok} { incr failures }
}

proc um {value} {
    format %.3f [expr {$value / $::dbu}]
}

proc finish_check {} {
    global failures def_file stage
    puts "$failures targets missed in $def_file ($stage)"
    exit [expr {$failures ? 1 : 0}]
}

# A DEF holds no core box, so the core is the die less the flow's margin.
proc core_box {} {
    set die [[ord::get_db_block] getDieArea]
    set margin [expr {round($::core_margin * $::dbu)}]
    set core [odb::Rect]
    $core init [expr {[$die xMin] + $margin}] [expr {[$die yMin] + $margin}] [expr {[$die xMax] - $margin}] [expr {[$die yMax] - $margin}]
    return $core
}

# Cells, taps and macros over the core, in percent
proc core_utilization {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER}} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set core [core_box]
    expr {100.0 * $area / (double([$core dx]) * [$core dy])}
}

proc pin_side {bterm} {
    set box [$bterm getBBox]
    set die [[ord::get_db_block] getDieArea]
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    return inside
}

proc pin_layer {bterm} {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] { return [[$box getTechLayer] getName] }
    }
    return none
}

# Every signal pin on its planned side and layer: sides is a list of side, patterns and layer
proc check_pin_sides {sides} {
    set misplaced {}
    set checked 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set planned ""
        foreach {side patterns layer} $sides {
            foreach pattern $patterns {
                if {[string match $pattern $name]} { set planned [list $side $layer] }
            }
        }
        incr checked
        set found [list [pin_side $bterm] [pin_layer $bterm]]
        if {$found ne $planned} { lappend misplaced "$name on [join $found { }], planned [join $planned { }]" }
    }
    judge [expr {[llength $misplaced] == 0}] "$checked signal pins on their planned sides and layers[expr {[llength $misplaced] ? ": [join [lrange $misplaced 0 4] {; }]" : ""}]"
}

# Signals up to M7, supply wiring on the given layers and none above the highest
proc check_layers {supply_wanted} {
    global signal_layers
    regexp {^M(\d+)-M(\d+)$} $signal_layers -> low high
    judge [expr {$low >= 1 && $high == 7}] "signal layers $signal_layers"
    set supply_layers {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne "NULL"} { dict set supply_layers [[$box getTechLayer] getName] 1 }
            }
        }
    }
    set found [lsort [dict keys $supply_layers]]
    set top [lindex $supply_wanted end]
    regexp {^M(\d+)$} $top -> top_level
    set above {}
    foreach layer $found {
        if {[regexp {^M(\d+)$} $layer -> level] && $level > $top_level} { lappend above $layer }
    }
    set missing [lmap layer $supply_wanted { expr {[dict exists $supply_layers $layer] ? [continue] : $layer} }]
    judge [expr {![llength $missing] && ![llength $above]}] "supply straps on $found, wanted [join $supply_wanted {, }] up to $top"
    set high_signal 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        foreach shape [[$net getWire] getShapes] {
            if {[$shape isVia]} continue
            if {[regexp {^M(\d+)$} [[$shape getTechLayer] getName] -> level] && $level > $high} { incr high_signal }
        }
    }
    judge [expr {$high_signal == 0}] "$high_signal signal wires above M$high"
}

# Scan chains: from each scan_in through SI and QN to its scan_out, one clock a chain
proc loads_through_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            foreach term [$inst getITerms] {
                if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                    set found [concat $found [loads_through_buffers [$term getNet]]]
                }
            }
        } else {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] { lappend found $bterm }
    return $found
}

proc clock_of {inst {pin CLK}} {
    set net [[$inst findITerm $pin] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set master [[$driver getMaster] getName]
            set pin [expr {[string match ICG* $master] ? "CLK" : "A"}]
            if {[$driver findITerm $pin] ne "NULL"} { set next [[$driver findITerm $pin] getNet] }
        }
        set net $next
    }
    return none
}

# Chains traced from every scan_in port, held to the chain count, the clocks, equal lengths, every
# scan flop and every segment of a hardened block. A segment counts with the length of the block's
# chain table. Returns the flops found on the chains.
proc check_chains {} {
    global scan_chains scan_clock_ports hardened_blocks
    set block [ord::get_db_block]
    set lengths {}
    set lengths_of {}
    set chains 0
    set on_chain {}
    set segments_on 0
    foreach bterm [lsort -dictionary -index 0 [lmap term [$block getBTerms] { list [$term getName] $term }]] {
        lassign $bterm name bterm
        if {![regexp {^scan_in\[(\d+)\]$} $name -> index]} continue
        incr chains
        set clocks {}
        set length 0
        set net [$bterm getNet]
        set end ""
        while {$net ne "NULL" && $length <= 100000} {
            set next "NULL"
            foreach load [loads_through_buffers $net] {
                if {[string match *dbBTerm* $load]} {
                    if {[string match scan_out* [$load getName]]} { set end [$load getName] }
                    continue
                }
                set inst [$load getInst]
                if {[[$load getMTerm] getName] eq "SI"} {
                    dict set clocks [clock_of $inst] 1
                    dict set on_chain [$inst getName] 1
                    incr length
                    set next [[$inst findITerm QN] getNet]
                } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} [[$load getMTerm] getName] -> segment]} {
                    set segments [block_scan_segments [[$inst getMaster] getName]]
                    if {![dict exists $segments $segment]} {
                        judge 0 "chain $index enters [$inst getName] at scan_in\[$segment\], which its chain table lacks"
                        break
                    }
                    lassign [dict get $segments $segment] port segment_length
                    dict set clocks [clock_of $inst $port] 1
                    incr length $segment_length
                    incr segments_on
                    set next [[$inst findITerm "scan_out\[$segment\]"] getNet]
                }
            }
            if {$end ne ""} break
            set net $next
        }
        lappend lengths $length
        dict lappend lengths_of [join [dict keys $clocks] ,] $length
        judge [expr {$end eq "scan_out\[$index\]" && [dict size $clocks] == 1 && [lindex [dict keys $clocks] 0] in $scan_clock_ports}] \
            "chain $index: $length flops of [join [dict keys $clocks] {, }], ends at [expr {$end eq "" ? "nothing" : $end}]"
    }
    judge [expr {$chains == $scan_chains}] "$chains chains, planned $scan_chains"
    set flops 0
    set segments_all 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { incr flops }
        if {[[$inst getMaster] getName] in $hardened_blocks} {
            incr segments_all [dict size [block_scan_segments [[$inst getMaster] getName]]]
        }
    }
    judge [expr {[dict size $on_chain] == $flops}] "[dict size $on_chain] of $flops scan flops on a chain"
    if {$segments_all} {
        judge [expr {$segments_on == $segments_all}] "$segments_on of $segments_all block segments on a chain"
    }
    dict for {clock clock_lengths} $lengths_of {
        set spread [expr {[tcl::mathfunc::max {*}$clock_lengths] - [tcl::mathfunc::min {*}$clock_lengths]}]
        judge [expr {$spread <= 1}] "chains of $clock: lengths [lsort -unique -integer $clock_lengths], within one flop"
    }
    return $on_chain
}

# Spare cell groups: every group whole, its flops on a chain
proc check_spares {on_chain} {
    global spare_group spare_tie
    set block [ord::get_db_block]
    set groups {}
    foreach inst [$block getInsts] {
        if {![regexp {^spare_(\d+)_(\w+)_(\d+)$} [$inst getName] -> group kind index]} continue
        dict lappend groups $group [list $kind [[$inst getMaster] getName] $inst]
    }
    set wanted [dict create tie [list $spare_tie 1]]
    foreach {kind master count} $spare_group { dict set wanted $kind [list $master $count] }
    set broken {}
    set off_chain 0
    dict for {group cells} $groups {
        set counts {}
        foreach cell $cells {
            lassign $cell kind master inst
            if {![dict exists $wanted $kind] || [lindex [dict get $wanted $kind] 0] ne $master} {
                lappend broken "spare_$group has $kind $master"
            }
            dict incr counts $kind
            if {$kind eq "flop" && ![dict exists $on_chain [$inst getName]]} { incr off_chain }
        }
        dict for {kind entry} $wanted {
            if {![dict exists $counts $kind] || [dict get $counts $kind] != [lindex $entry 1]} {
                lappend broken "spare_$group lacks $kind"
            }
        }
    }
    judge [expr {[dict size $groups] > 0 && ![llength $broken]}] \
        "[dict size $groups] spare groups, each whole[expr {[llength $broken] ? ": [join [lrange $broken 0 4] {; }]" : ""}]"
    judge [expr {!$off_chain}] "$off_chain spare flops off the chains"
}
