# Functional ECO 1 on the released routed database before fill: stripe statistics
#
# The released database is read as it is. New cells take free sites near their pins, and no
# released cell moves. The patch comes from eco/netlist_patch.py, and the chain table is written
# for the new chains.

source [file join [file dirname [info script]] .. flow common.tcl]
set eco_dir [file normalize $::env(ECO_DIR)]
set released_dir [file normalize $::env(RELEASED_LAYOUT_DIR)]

read_libraries
read_db $released_dir/7_eco.odb
set ::clock_tree_built 1
read_constraints
set_parasitic_models
use_extraction_estimates
set_routing_layers -signal $::signal_layers -clock $::clock_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
source $eco_dir/patch.tcl

# The database keeps the escapes of flat names that hold brackets, as the netlist writer and the
# DEF reader expect, so the new names are escaped the same way.
proc odb_name {name} {
    string map {[ \\[ ] \\]} $name
}
set eco_cells [lmap entry $eco_cells {
    lassign $entry name master_name
    list [odb_name $name] $master_name
}]
set eco_pins [lmap entry $eco_pins {
    lassign $entry name pin kind value
    list [odb_name $name] $pin $kind [expr {$kind eq "net" ? [odb_name $value] : $value}]
}]
set eco_reconnect [lmap entry $eco_reconnect {
    lassign $entry name pin kind value
    list $name $pin $kind [expr {$kind eq "net" ? [odb_name $value] : $value}]
}]

# Released cells stay where they are
set released_cells {}
set file [open $eco_dir/layout/released_cells.txt w]
foreach inst [$block getInsts] {
    lappend released_cells [$inst getName] [$inst getPlacementStatus] [$inst getLocation]
    $inst setPlacementStatus LOCKED
    puts $file [$inst getName]
}
close $file

global_route -start_incremental

# New cells
# Flops go in as their scan twins, as the scan stage put every released flop. A new clock gate
# drives its seven or eight flops without a buffer, so it takes a stronger cell: from ICGx1 the
# slew at those flops' clock pins reached 95 ps at TT, where sign-off allows 60.
set added {}
set eco_gate_master ICGx4_ASAP7_75t_L
foreach entry $eco_cells {
    lassign $entry name master_name
    if {[is_flop $master_name]} {
        set master_name [scan_twin $master_name]
        if {$master_name eq ""} { error "eco: no scan twin for [lindex $entry 1] ($name)" }
    } elseif {[string match ICG* $master_name]} {
        set master_name $eco_gate_master
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "eco: no master $master_name for $name" }
    if {[$block findInst $name] ne "NULL"} { error "eco: $name is in the released database" }
    set inst [odb::dbInst_create $block $master $name]
    dict set added $name $inst
}

proc eco_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
    return $net
}

# Net on a released register's or gate's pin
proc pin_net {reference} {
    set slash [string last / $reference]
    set inst [$::block findInst [string range $reference 0 $slash-1]]
    if {$inst eq "NULL"} { error "eco: $reference is not in the released database" }
    set net [[$inst findITerm [string range $reference $slash+1 end]] getNet]
    if {$net eq "NULL"} { error "eco: $reference has no net" }
    return $net
}

# Connections
# Clock pins are joined to the tree below, once the cells have places.
set clock_pins {}
set tapped_pins {}
foreach entry $eco_pins {
    lassign $entry name pin kind value
    set iterm [[dict get $added $name] findITerm $pin]
    switch $kind {
        net { $iterm connect [eco_net $value] }
        pin {
            $iterm connect [pin_net $value]
            lappend tapped_pins $iterm
        }
        port {
            $iterm connect [[$block findBTerm $value] getNet]
            lappend tapped_pins $iterm
        }
        clock { lappend clock_pins $iterm }
        default { error "eco: unknown connection $kind for $name/$pin" }
    }
}

# Changed inputs of released registers
set old_nets {}
foreach entry $eco_reconnect {
    lassign $entry name pin kind value
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: $name is not in the released database" }
    set iterm [$inst findITerm $pin]
    lappend old_nets [[$iterm getNet] getName]
    $iterm disconnect
    switch $kind {
        net { $iterm connect [eco_net $value] }
        pin { $iterm connect [pin_net $value] }
        default { error "eco: $name/$pin cannot take a $kind" }
    }
}

# Logic left without loads
# Only combinational cells and buffers go. A net that reaches a port or a clock pin is kept.
set swept_inputs {}
proc sweep_unloaded {net_names} {
    set removed {}
    while {[llength $net_names]} {
        set next_names {}
        foreach net_name [lsort -unique $net_names] {
            set net [$::block findNet $net_name]
            if {$net eq "NULL" || [llength [$net getBTerms]]} continue
            set loads 0
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} { incr loads }
            }
            if {$loads} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
            set master_name [[$inst getMaster] getName]
            if {[is_flop $master_name] || [string match ICG* $master_name] || [[$inst getMaster] isBlock]} continue
            set outputs 0
            foreach term [$inst getITerms] {
                if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [$term getNet] ne $net} { incr outputs }
            }
            if {$outputs} continue
            foreach term [$inst getITerms] {
                if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                    lappend next_names [[$term getNet] getName]
                    lappend ::swept_inputs [[$term getNet] getName]
                }
            }
            lappend removed [list [$inst getName] $master_name]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
        set net_names $next_names
    }
    return $removed
}

set removed [sweep_unloaded $old_nets]
puts "eco: [dict size $added] cells added, [llength $removed] cells without loads removed"

# The ungated core_clk tree
# New flops hang on leaf nets of the ungated core_clk tree whose registers arrive near the mean,
# the nearest first, with a few flops a leaf so that its arrival hardly moves. A new clock gate
# drives its flops without a buffer, and is hung higher in the tree, on the net whose arrival
# lies its own delay ahead of the mean. The delay is first taken as 55 ps, then measured, and
# the gate is moved until its flops land within 8 ps of the mean.
estimate_parasitics -placement
set core_mean [mean_clock_arrival core_clk slow]

proc pin_arrival {iterm} {
    set inst [$iterm getInst]
    clock_pin_arrival [get_pins "[string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]"] core_clk slow
}

proc source_point {net} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        lassign [$driver getAvgXY] found x y
        if {$found} { return [list $x $y] }
    }
    set bpin [lindex [[lindex [$net getBTerms] 0] getBPins] 0]
    set rect [$bpin getBBox]
    list [expr {([$rect xMin] + [$rect xMax]) / 2}] [expr {([$rect yMin] + [$rect yMax]) / 2}]
}

# Nets of the ungated core_clk tree, with the arrival at their loads
proc tree_nets {} {
    set found {}
    set net [[$::block findBTerm core_clk] getNet]
    set stack [list $net]
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        set arrival ""
        set registers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[is_flop $master_name]} {
                set time [pin_arrival $iterm]
                if {$time ne ""} { lappend registers $time }
            } elseif {[is_repeater $inst] && ![string match *INV* $master_name]} {
                if {$arrival eq ""} { set arrival [pin_arrival $iterm] }
                lappend stack [[$inst findITerm Y] getNet]
            }
        }
        set register_mean [expr {[llength $registers] ? [tcl::mathop::+ {*}$registers] / [llength $registers] : ""}]
        if {$arrival eq "" && [llength $registers]} { set arrival [tcl::mathfunc::min {*}$registers] }
        if {$arrival ne ""} {
            lappend found [list $net $arrival $register_mean [source_point $net]]
        }
    }
    return $found
}

proc nearest {candidates xy used limit} {
    lassign $xy x y
    set best ""
    foreach candidate $candidates {
        lassign $candidate net arrival point
        if {[dict exists $used $net] && [dict get $used $net] >= $limit} continue
        lassign $point px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

set tree [tree_nets]
set leaves {}
foreach entry $tree {
    lassign $entry net arrival register_mean place
    if {$register_mean ne "" && abs($register_mean - $core_mean) <= $clock_balance_tolerance} {
        lappend leaves [list $net $register_mean $place]
    }
}
puts [format "eco: %d ungated core_clk nets, %d leaves within %d ps of the mean %.1f ps" \
    [llength $tree] [llength $leaves] $clock_balance_tolerance $core_mean]
if {![llength $leaves]} { error "eco: no leaf net near the core_clk mean" }

# First places
# Each new cell starts at the mean of the released pins it reaches, and cells with only new
# neighbours at the mean of those that have a place, repeated until every cell has one.
proc inst_point {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_point {iterm} {
    set inst [$iterm getInst]
    if {[dict exists $::added [$inst getName]]} {
        if {![dict exists $::point [$inst getName]]} { return "" }
        return [dict get $::point [$inst getName]]
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y
}

proc neighbour_points {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getName] eq "scan_en"} continue
        if {[llength [$net getITerms]] > 40} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            set point [pin_point $other]
            if {$point ne ""} { lappend points $point }
        }
    }
    return $points
}

set point [dict create]
for {set round 0} {$round < 20} {incr round} {
    set placed 0
    dict for {name inst} $added {
        set points [neighbour_points $inst]
        if {![llength $points]} continue
        set sum_x 0
        set sum_y 0
        foreach xy $points {
            lassign $xy x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        dict set point $name [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
        incr placed
    }
    if {$placed == [dict size $added]} break
}

# The statistics unit is kept together beside the register block, as the plan puts it, on the
# side where core_clk leaves lie, since all its flops are on core_clk. Its inputs are registers in
# the lanes, the fetch and the combine, so only flop-to-flop wires run there, and its held figures
# reach the read multiplexer in one core_clk cycle. Spread along the averages it would string
# long wires through its adders. Each clock gate sits with its own flops a little apart.
set read_x 0
set read_y 0
set read_count 0
foreach inst [$block getInsts] {
    if {![string match u_regs.s_axil_rdata* [$inst getName]]} continue
    lassign [inst_point $inst] x y
    set read_x [expr {$read_x + $x}]
    set read_y [expr {$read_y + $y}]
    incr read_count
}
if {!$read_count} { error "eco: no read data register found" }
set read_x [expr {$read_x / $read_count}]
set read_y [expr {$read_y / $read_count}]
set by_distance {}
foreach leaf $leaves {
    lassign [lindex $leaf 2] x y
    lappend by_distance [list [expr {abs($x - $read_x) + abs($y - $read_y)}] $x $y]
}
set nearest_leaves [lrange [lsort -real -index 0 $by_distance] 0 39]
set anchor_x [expr {[tcl::mathop::+ {*}[lmap entry $nearest_leaves { lindex $entry 1 }]] / [llength $nearest_leaves]}]
set anchor_y [expr {[tcl::mathop::+ {*}[lmap entry $nearest_leaves { lindex $entry 2 }]] / [llength $nearest_leaves]}]
puts [format "eco: statistics unit at (%.1f, %.1f) um, read data at (%.1f, %.1f) um" \
    [expr {$anchor_x / $dbu}] [expr {$anchor_y / $dbu}] [expr {$read_x / $dbu}] [expr {$read_y / $dbu}]]

set gate_index 0
set group_pitch [expr {6 * $dbu}]
dict for {name inst} $added {
    if {![string match u_stripe_stats.* $name] && [string match *.* $name]} continue
    dict set point $name [list $anchor_x $anchor_y]
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set column [expr {$gate_index % 4 - 1.5}]
    set row [expr {$gate_index / 4 - 1}]
    set place [list [expr {$anchor_x + $column * $group_pitch}] [expr {$anchor_y + $row * $group_pitch}]]
    dict set point $name $place
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$load isOutputSignal]} { dict set point [[$load getInst] getName] $place }
    }
    incr gate_index
}

dict for {name inst} $added {
    if {![dict exists $point $name]} { error "eco: $name reaches no placed cell" }
    lassign [dict get $point $name] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# Places for the new cells
# The placer goes on from the first places with every released cell locked, so that the new
# cells spread into the free sites near them by wire length, and leaves the netlist alone. The
# gates' outputs are still plain nets here, which keeps each gate beside its flops.
global_placement -incremental -keep_resize_below_overflow 0
detailed_placement
set moved 0
foreach {name status location} $released_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getLocation] ne $location} { incr moved }
}
if {$moved} { error "eco: $moved released cells moved in placement" }
set displacement {}
dict for {name inst} $added {
    lassign [dict get $point $name] x y
    set place [inst_point $inst]
    lappend displacement [expr {(abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)) / $dbu}]
    dict set point $name $place
}
puts [format "eco: new cells placed, %.1f um from their first places at most, %.1f um on average" \
    [tcl::mathfunc::max {*}$displacement] [expr {[tcl::mathop::+ {*}$displacement] / [llength $displacement]}]]

# Taps on released signals
# A released signal with many loads reaches them through a tree of buffers and inverter pairs,
# and scan_en does from its port. A new load is joined to the copy of its signal whose driver
# lies nearest, with a few new loads a copy, so that the released paths see little more load.
proc signal_copies {net {inverted 0} {depth 0}} {
    set copies [expr {$inverted ? {} : [list $net]}]
    if {$depth > 24} { return $copies }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        # Only released buffers count: one of the new cells would make a loop.
        if {![is_repeater $inst] || [dict exists $::added [$inst getName]]} continue
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set inverts [string match *INV* [[$inst getMaster] getName]]
        set copies [concat $copies [signal_copies [$output getNet] [expr {$inverted ^ $inverts}] [expr {$depth + 1}]]]
    }
    return $copies
}

set scan_enable [[$block findBTerm scan_en] getNet]
dict for {name inst} $added {
    set master_name [[$inst getMaster] getName]
    if {[string match SDF* $master_name]} {
        set se [$inst findITerm SE]
    } elseif {[string match ICG* $master_name]} {
        set se [$inst findITerm SE]
        set tie [$se getNet]
        $se disconnect
        if {$tie ne "NULL"} {
            set tie_loads 0
            foreach term [$tie getITerms] { if {![$term isOutputSignal]} { incr tie_loads } }
            if {!$tie_loads} {
                set tie_cell [[$tie getFirstOutput] getInst]
                dict unset added [$tie_cell getName]
                odb::dbInst_destroy $tie_cell
                odb::dbNet_destroy $tie
            }
        }
    } else {
        continue
    }
    $se connect $scan_enable
    lappend tapped_pins $se
}

set copy_use [dict create]
set retapped 0
foreach iterm $tapped_pins {
    set inst [$iterm getInst]
    if {![dict exists $point [$inst getName]]} continue
    lassign [dict get $point [$inst getName]] x y
    set root [$iterm getNet]
    set best ""
    foreach copy [signal_copies $root] {
        if {[dict exists $copy_use [$copy getName]] && [dict get $copy_use [$copy getName]] >= 4} continue
        lassign [source_point $copy] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $copy
            set best_distance $distance
        }
    }
    if {$best eq ""} { set best $root }
    dict incr copy_use [$best getName]
    if {$best ne $root} {
        $iterm disconnect
        $iterm connect $best
        incr retapped
    }
}
puts "eco: [llength $tapped_pins] pins on released signals, $retapped moved to a nearer buffered copy"

# Clock tree taps
# New flops and gates are joined to the tree that was read before the first places.
# Tree net for a gate: of the nets whose driver lies within reach of the gate, the one whose
# arrival is nearest the target, and of equals the nearest
proc gate_tap {target xy used} {
    lassign $xy x y
    foreach reach {25 50 100 400} {
        set best ""
        foreach entry $::tree {
            lassign $entry net arrival register_mean place
            # Branches to the macro clock pins are balanced for the macros alone.
            if {[string match clk_macro* [$net getName]]} continue
            if {[dict exists $used $net] && [dict get $used $net] >= 2} continue
            lassign $place px py
            set distance [expr {(abs($px - $x) + abs($py - $y)) / $::dbu}]
            if {$distance > $reach} continue
            set score [expr {abs($arrival - $target) + 0.2 * $distance}]
            if {$best eq "" || $score < $best_score} {
                set best $net
                set best_score $score
            }
        }
        if {$best ne ""} { return $best }
    }
    return ""
}

set leaf_use [dict create]
set gate_use [dict create]
set gate_delay [dict create]
set gates {}
foreach iterm $clock_pins {
    set inst [$iterm getInst]
    lassign [dict get $point [$inst getName]] x y
    if {[string match ICG* [[$inst getMaster] getName]]} {
        dict set gate_delay [$inst getName] 55.0
        lappend gates $iterm
        continue
    }
    set net [nearest $leaves [list $x $y] $leaf_use 2]
    if {$net eq ""} { error "eco: no leaf net left for [$inst getName]" }
    dict incr leaf_use $net
    $iterm connect $net
}

# A gate's output is a clock net, routed on the clock layers.
foreach iterm $gates {
    [[[$iterm getInst] findITerm GCLK] getNet] setSigType CLOCK
}

for {set round 0} {$round < 4} {incr round} {
    set moved 0
    foreach iterm $gates {
        set inst [$iterm getInst]
        set name [$inst getName]
        if {$round > 0} {
            # Measured delay from the gate's clock pin to its flops
            set times {}
            foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
                if {![$load isOutputSignal]} { lappend times [pin_arrival $load] }
            }
            set sinks [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            if {abs($sinks - $core_mean) <= $clock_balance_tolerance} continue
            dict set gate_delay $name [expr {$sinks - [pin_arrival $iterm]}]
            dict incr gate_use [$iterm getNet] -1
            $iterm disconnect
        }
        set net [gate_tap [expr {$core_mean - [dict get $gate_delay $name]}] [dict get $point $name] $gate_use]
        if {$net eq ""} { error "eco: no tree net left for $name" }
        dict incr gate_use $net
        $iterm connect $net
        incr moved
    }
    estimate_parasitics -placement
    puts "eco: clock gate round $round, $moved gates hung"
    if {!$moved} break
}
foreach iterm $gates {
    set inst [$iterm getInst]
    set times {}
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$load isOutputSignal]} { lappend times [pin_arrival $load] }
    }
    puts [format "eco: %s on %s, clock pin %.1f ps, flops %.1f .. %.1f ps" [$inst getName] [[$iterm getNet] getName] \
        [pin_arrival $iterm] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Scan
# The new flops join the 15 core_clk chains so that the chains stay within one flop of each other,
# each chain taking a run of new flops near one of its own flops, in a walk from near to near.
source [file join [file dirname [info script]] scan_chains.tcl]

# Legal places for the new cells only
detailed_placement
set moved 0
foreach {name status location} $released_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    if {[$inst getLocation] ne $location} { incr moved }
    $inst setPlacementStatus $status
}
if {$moved} { error "eco: $moved released cells moved in legalization" }

check_placement -verbose

# Routing of the nets that changed
# Every net of a cell that the ECO added, and every released net that lost or gained a pin, is
# routed again.
set released_set [dict create]
foreach {name status location} $released_cells { dict set released_set $name 1 }
set touched [concat $scan_touched]
foreach inst [$block getInsts] {
    if {[dict exists $released_set [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend touched $net }
    }
}
foreach net_name [concat $swept_inputs $scan_old_nets] {
    set net [$block findNet $net_name]
    if {$net ne "NULL"} { lappend touched $net }
}
set touched [lsort -unique $touched]
foreach net $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [llength $touched] nets to route again"
global_connect
global_route -end_incremental
set drc_report $eco_dir/layout/reports/eco1_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

write_db $eco_dir/layout/eco1_route.odb
