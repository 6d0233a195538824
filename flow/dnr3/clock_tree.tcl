# Top clock trees: registers and SRAMs on both trees, lanes' clock pins ahead by their own tree

set dbu [$block getDefUnits]
set site_step [expr {round($site_width * $dbu)}]

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    list $x $y
}

proc timer_name {iterm} {
    string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Clock pins off the nets while the trees are built
# The tree builder would put the SRAMs and the lanes on a macro tree of their own and clock them
# well ahead of the registers. SRAM clock pins are hung on the register tree once it stands, and
# each lane's gate is hung where its lane's registers come out at the register mean.
set lane_gates {}
foreach entry [block_clock_pins] {
    lassign $entry lane clock_pin
    set gate [[[$lane findITerm $clock_pin] getNet] getFirstOutput]
    if {$gate eq "NULL" || ![string match ICG* [[[$gate getInst] getMaster] getName]]} {
        error "clock: [$lane getName] is not clocked from a clock gate"
    }
    set gate_clock [[$gate getInst] findITerm CLK]
    lappend lane_gates [list $lane $clock_pin $gate_clock [[$gate_clock getNet] getName]]
    $gate_clock disconnect
}

set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $kit_macros} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
        lappend macro_clock_pins $iterm [[$iterm getNet] getName]
        $iterm disconnect
    }
}

# Trees
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer {*}$cts_tool_options

# SRAM clock pins onto the register tree
# Each pin gets a buffer of the leaf type, driven from the net above the tree's leaf buffer
# nearest to it. Only the tree's own leaf buffers count, since a net behind a clock gate or the
# root also drives registers and a macro hung there comes out far early.
proc clock_leaves {net} {
    set leaves {}
    set drives_register 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            foreach term [$inst getITerms] {
                if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                    set leaves [concat $leaves [clock_leaves [$term getNet]]]
                }
            }
        } else {
            set drives_register 1
        }
    }
    if {$drives_register} { lappend leaves $net }
    return $leaves
}

# x midway between the VDD and the VSS strap on M5 nearest to a point that cross a row there, or
# the point's own x
# The line buffer's clock pins face the west strip, whose nearest VDD strap stands 3.3 um east
# of them. Their buffers, placed at the pins, hung on that much M1 and M2 rail and read the top's
# worst drop (2.05% on the fourth pass). Straps over a macro reach no rail.
proc between_straps {x y} {
    set block [ord::get_db_block]
    set spans {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] <= $y && [$box yMax] >= $y} { lappend spans [list [$box xMin] [$box xMax]] }
    }
    set middle 0
    foreach net_name {VDD VSS} {
        set best ""
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
                if {[$wire yMin] > $y || [$wire yMax] < $y} continue
                set center [expr {([$wire xMin] + [$wire xMax]) / 2}]
                set over_row 0
                foreach span $spans {
                    if {$center >= [lindex $span 0] && $center <= [lindex $span 1]} { set over_row 1 }
                }
                if {!$over_row} continue
                if {$best eq "" || abs($center - $x) < abs($best - $x)} { set best $center }
            }
        }
        if {$best eq ""} { return $x }
        incr middle $best
    }
    # A store's pins stand under the lanes, where the nearest rows are far.
    set middle [expr {$middle / 2}]
    expr {abs($middle - $x) <= 4 * [$block getDefUnits] ? $middle : $x}
}

foreach {iterm net_name} $macro_clock_pins {
    lassign [pin_xy $iterm] x y
    set best ""
    foreach leaf [clock_leaves [$block findNet $net_name]] {
        foreach term [$leaf getITerms] {
            if {![$term isOutputSignal] || ![string match clkbuf_leaf_* [[$term getInst] getName]]} continue
            lassign [pin_xy $term] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $term
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        $iterm connect [$block findNet $net_name]
        continue
    }
    set leaf_buffer [$best getInst]
    $iterm connect [[$leaf_buffer findITerm A] getNet]
    insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] -load_pins [get_pins [timer_name $iterm]] \
        -location [list [expr {double([between_straps $x $y]) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clkbuf_macro -net_name clk_macro
}
puts "clock: [expr {[llength $macro_clock_pins] / 2}] SRAM clock pins on register tree buffers"

set ::clock_tree_built 1
read_constraints

# Roots under the clock pins
# The clock pins stand over the gap north of lane 0, whose rows under them are kept for the roots.
# Left to the tree builder, the roots were legalized up to 66 um away in the east strip, and the
# port's own driver then took 30 ps longer on that wire. Each root is fixed at the island's top
# row under its pin, and the island's other cells move aside.
set root_y [expr {round(($die_height - $core_margin) * $dbu) - round($row_height * $dbu)}]
foreach clock $clock_names {
    set root [$block findInst clkbuf_0_$clock]
    if {$root eq "NULL"} { error "clock: the $clock tree has no root buffer clkbuf_0_$clock" }
    set pin_box [[$block findBTerm $clock] getBBox]
    set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$root getMaster] getWidth] / 2}]
    # A root keeps the orientation that the tree builder gave it, which fails the placement check
    # where the top row's is the other one.
    foreach row [$block getRows] {
        if {[[$row getBBox] yMin] == $root_y} { $root setOrient [$row getOrient] }
    }
    $root setLocation [expr {$root_x / $site_step * $site_step}] $root_y
    $root setPlacementStatus FIRM
}
detailed_placement
estimate_parasitics -placement

# Late branches
# The tree builder gives every branch the same number of levels and bounds the skew alone. The
# lanes leave rows only around them, so its upper levels stand at the south edge of the column,
# and on the fourth pass the branches that climb back to the north end of a strip, and those
# behind an ICGx1 with a BUFx4 leaf and tens of um of wire in the output band, came 30 ps after
# the register mean at SS, where the insertion limit counts the latest sink with derates. On the
# way up from each register sink later than the aim, its leaf driver, the gate or buffer above and
# any clock gate further up are made one size stronger, and the lowest buffer whose one load is the
# next level's buffer a few um away is taken out, for a few rounds, before the lanes, the SRAMs
# and cfg_clk are brought to the register mean.
set stronger_cell {
    ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L
    ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L
    BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
    BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
}

proc tree_level_buffer {inst} {
    expr {[regexp {^clkbuf_(\d+_|leaf_)} [$inst getName]] && ![string match clkbuf_0_* [$inst getName]]}
}

proc pass_through {inst} {
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getBTerms]]} { return 0 }
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    if {[llength $loads] != 1} { return 0 }
    set load [lindex $loads 0]
    if {![tree_level_buffer $load]} { return 0 }
    lassign [$inst getLocation] x y
    lassign [$load getLocation] load_x load_y
    expr {abs($x - $load_x) + abs($y - $load_y) <= round($::pass_through_reach * [[ord::get_db_block] getDefUnits])}
}

# The tree builder gives each gated net a root buffer of its own, even for a few registers, where
# the gate and that buffer came 70 ps after the leaf above them, and the store's gated branches
# were the latest sinks once routed. A gated net's root buffer with few loads is taken out like a
# pass-through buffer, and the gate above it takes that buffer's load: an ICGx1 or ICGx2 that
# drove eight registers itself gave them 133 ps of clock slew at SS, where the limit at TT is
# 60 ps, so the gate becomes the strong one of the settings.
proc small_gated_root {inst} {
    if {![string match clkbuf_0_* [$inst getName]]} { return 0 }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL"} { return 0 }
    set gate [$input getFirstOutput]
    if {$gate eq "NULL" || ![string match ICG* [[[$gate getInst] getMaster] getName]]} { return 0 }
    set loads 0
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    expr {$loads <= $::gated_root_loads}
}

proc repair_late_branches {} {
    global block insertion_target late_sink_margin stronger_cell gated_root_gate_cell
    set weaker_gates [dict create ICGx1_ASAP7_75t_L 1 ICGx2_ASAP7_75t_L 1 ICGx3_ASAP7_75t_L 1]
    set late_aim [expr {$insertion_target - $late_sink_margin}]
    for {set step 0} {$step < 4} {incr step} {
        set stronger [dict create]
        set removed [dict create]
        set late 0
        foreach entry [late_sink_arrivals slow] {
            lassign $entry pin clock time
            if {$time <= $late_aim || [string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} continue
            incr late
            set iterm [sta::sta_to_db_pin $pin]
            set level 0
            while {1} {
                set driver [[$iterm getNet] getFirstOutput]
                if {$driver eq "NULL"} break
                set inst [$driver getInst]
                set master [[$inst getMaster] getName]
                if {![string match clkbuf_* [$inst getName]] && ![string match ICG* $master]} break
                if {([incr level] <= 2 || [string match ICG* $master]) && [dict exists $stronger_cell $master]} {
                    dict set stronger [$inst getName] [dict get $stronger_cell $master]
                }
                if {[tree_level_buffer $inst] && [pass_through $inst]} {
                    dict set removed [$inst getName] 1
                    break
                }
                if {$level == 1 && [small_gated_root $inst]} {
                    dict set removed [$inst getName] 1
                    break
                }
                set iterm [expr {[string match ICG* $master] ? [$inst findITerm CLK] : [$inst findITerm A]}]
            }
        }
        foreach name [dict keys $removed] { dict unset stronger $name }
        puts [format "clock: late branches step %d, %d register sinks later than %.1f ps at slow, %d cells made stronger, %d pass-through buffers taken out" \
            $step $late $late_aim [dict size $stronger] [dict size $removed]]
        if {![dict size $stronger] && ![dict size $removed]} break
        dict for {name master} $stronger {
            [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
        }
        foreach name [dict keys $removed] {
            set inst [$block findInst $name]
            set upper_net [[$inst findITerm A] getNet]
            set lower_net [[$inst findITerm Y] getNet]
            foreach iterm [$lower_net getITerms] {
                if {![$iterm isInputSignal]} continue
                $iterm disconnect
                $iterm connect $upper_net
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $lower_net
            set gate [[$upper_net getFirstOutput] getInst]
            if {[dict exists $weaker_gates [[$gate getMaster] getName]]} {
                $gate swapMaster [[ord::get_db] findMaster $gated_root_gate_cell]
            }
        }
        estimate_parasitics -placement
    }
    detailed_placement
    estimate_parasitics -placement
}

repair_late_branches

# Lanes' clock gates on a branch of their own
# A lane's registers sit behind its own tree, which its model carries, so its gate must deliver
# the lane's clock pin that much ahead of the top's register mean. Hung on a trunk net of the
# register tree, the gates' long wires to the west strip slowed that trunk and moved the register
# mean by 120 ps. The gates therefore take a branch from the clock port: a root buffer beside the
# port drives one buffer in the west strip between the lanes' clock pins, which drives the three
# gates, each moved next to its lane's pin and sized up, since the branch came out 20 ps late
# with the RTL's ICGx1. Delay buffers in front of each gate then bring its lane to the register
# mean.
proc lane_target {lane clock_pin} {
    set pin [get_pins [string map {\\ ""} [$lane getName]]/$clock_pin]
    set block_name [[$lane getMaster] getName]
    lassign [block_tree_delays [block_view $block_name ${block_name}_slow.lib] $clock_pin [get_property $pin slew_max_rise]] low high
    expr {[mean_clock_arrival core_clk slow] - ($low + $high) / 2}
}

set gate_pins {}
set pin_ys {}
foreach entry $lane_gates {
    lassign $entry lane clock_pin gate_clock root_name
    set gate [$gate_clock getInst]
    lassign [pin_xy [$lane findITerm $clock_pin]] pin_x pin_y
    set gate_x [expr {$pin_x - round($macro_halo * $dbu) - [[$gate getMaster] getWidth] - 2 * $site_step}]
    $gate setLocation [expr {$gate_x / $site_step * $site_step}] $pin_y
    $gate setPlacementStatus PLACED
    $gate swapMaster [[ord::get_db] findMaster $lane_gate_cell]
    $gate_clock connect [[$block findBTerm core_clk] getNet]
    lappend gate_pins [timer_name $gate_clock]
    lappend pin_ys $pin_y
}
set branch_x [expr {double($gate_x) / $dbu}]
set branch_y [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2.0 / $dbu}]
insert_buffer -buffer_cell [lindex $cts_buffers end] -load_pins [get_pins $gate_pins] \
    -location [list $branch_x $branch_y] -buffer_name clkbuf_lane_branch -net_name clk_lane_branch
set branch ""
set root_x ""
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
    set name [[$iterm getInst] getName]
    if {[string match clkbuf_lane_branch* $name]} { set branch $iterm }
    if {[string match clkbuf_0_* $name]} { lassign [pin_xy $iterm] root_x root_y }
}
if {$root_x eq ""} { error "clock: the core_clk tree has no root buffer on the port's net" }
insert_buffer -buffer_cell $cts_root_buffer -load_pins [get_pins [timer_name $branch]] \
    -location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]] \
    -buffer_name clkbuf_lane_root -net_name clk_lane_root
set core_root [$block findInst clkbuf_0_core_clk]
foreach inst [$block getInsts] {
    if {![string match clkbuf_lane_root* [$inst getName]]} continue
    lassign [$core_root getLocation] root_x root_y
    set lane_root_y [expr {$root_y - round($row_height * $dbu)}]
    foreach row [$block getRows] {
        if {[[$row getBBox] yMin] == $lane_root_y} { $inst setOrient [$row getOrient] }
    }
    $inst setLocation [expr {$root_x - [[$inst getMaster] getWidth] / $site_step * $site_step - $site_step}] $lane_root_y
    $inst setPlacementStatus FIRM
}
detailed_placement
estimate_parasitics -placement

# Each lane's pin to its target
# An early pin gets delay buffers in front of its gate, about 25 ps each at SS, which is more than
# twice the tolerance. A buffer that leaves the pin further from its target than before is taken
# out again, and the lane is then settled.
proc lane_offset {lane clock_pin} {
    set pin [get_pins [string map {\\ ""} [$lane getName]]/$clock_pin]
    expr {[clock_pin_arrival $pin core_clk slow] - [lane_target $lane $clock_pin]}
}

set settled {}
for {set step 0} {$step < 12} {incr step} {
    set added {}
    foreach entry $lane_gates {
        lassign $entry lane clock_pin gate_clock
        if {[$lane getName] in $settled} continue
        set offset [lane_offset $lane $clock_pin]
        puts [format "clock: step %d, %s/%s %.1f ps from its target" $step [$lane getName] $clock_pin $offset]
        if {$offset >= -$clock_balance_tolerance} {
            lappend settled [$lane getName]
            continue
        }
        lassign [pin_xy $gate_clock] x y
        insert_buffer -buffer_cell [lindex $cts_buffers 0] -load_pins [get_pins [timer_name $gate_clock]] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name clkbuf_lane_delay -net_name clk_lane_delay
        lappend added [list $lane $clock_pin $gate_clock $offset]
    }
    if {![llength $added]} break
    detailed_placement
    estimate_parasitics -placement
    set removed 0
    foreach entry $added {
        lassign $entry lane clock_pin gate_clock before
        if {abs([lane_offset $lane $clock_pin]) <= abs($before)} continue
        set driver [[$gate_clock getNet] getFirstOutput]
        set delay_net [$gate_clock getNet]
        set upper_net [[[$driver getInst] findITerm A] getNet]
        $gate_clock disconnect
        $gate_clock connect $upper_net
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $delay_net
        lappend settled [$lane getName]
        incr removed
    }
    if {$removed} { estimate_parasitics -placement }
}

# Shift of each clock's mean on global routes
# cfg_clk's trunk runs long wires down the west strip, and on the fourth pass its mean came 22 ps
# later on the global routes than on the placement estimate, while core_clk's moved by under
# 1 ps, so the clocks were 27 ps apart once routed. The design is routed globally once here, and
# each clock's shift is added to its placement mean when the two are brought together.
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
foreach {layer adjustment} $channel_layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
estimate_parasitics -global_routing
set routed_means {}
foreach clock $clock_names {
    dict set routed_means $clock [mean_clock_arrival $clock slow]
}
estimate_parasitics -placement
set route_shift {}
foreach clock $clock_names {
    dict set route_shift $clock [expr {[dict get $routed_means $clock] - [mean_clock_arrival $clock slow]}]
    puts [format "clock: %s mean at slow %.1f ps on global routes, %+.1f ps from the placement estimate" \
        $clock [dict get $routed_means $clock] [dict get $route_shift $clock]]
}

# One insertion for both clocks
# cfg_clk has far fewer sinks and comes out shallower. Buffers at the root of the earlier clock
# bring its register mean to that of the other, since every path between them is single-cycle.
set balance_buffer [lindex $cts_buffers end]
for {set step 0} {$step < 20} {incr step} {
    set core_mean [expr {[mean_clock_arrival core_clk slow] + [dict get $route_shift core_clk]}]
    set cfg_mean [expr {[mean_clock_arrival cfg_clk slow] + [dict get $route_shift cfg_clk]}]
    puts [format "clock: mean arrival at slow with the route shift, core_clk %.1f ps, cfg_clk %.1f ps" $core_mean $cfg_mean]
    if {abs($core_mean - $cfg_mean) <= $clock_balance_tolerance} break
    set early [expr {$core_mean < $cfg_mean ? "core_clk" : "cfg_clk"}]
    insert_buffer -buffer_cell $balance_buffer -net [[$block findBTerm $early] getNet] \
        -buffer_name clkbuf_balance_$early -net_name clk_balance_$early
    estimate_parasitics -placement
}

# SRAM clock pins to the register mean
# A late pin is first given a stronger buffer and then moved one level up the tree, and an early
# one gets a delay buffer in front of its own clock buffer. A pin that has a delay buffer is never
# moved up again, or delay buffers climb the tree in turn and pile up on one trunk net.
proc macro_arrivals {clock} {
    set found {}
    foreach {iterm net_name} $::macro_clock_pins {
        set time [clock_pin_arrival [get_pins [timer_name $iterm]] $clock slow]
        if {$time ne ""} {
            dict set found [timer_name $iterm] $time
        }
    }
    return $found
}

set macro_buffers [lrange $cts_buffers 1 end]
lappend macro_buffers $cts_root_buffer
set macro_delayed [dict create]
for {set step 0} {$step < 8} {incr step} {
    set moved 0
    foreach clock $clock_names {
        set mean [mean_clock_arrival $clock slow]
        set arrivals [macro_arrivals $clock]
        foreach {iterm net_name} $macro_clock_pins {
            set name [timer_name $iterm]
            if {![dict exists $arrivals $name]} continue
            set offset [expr {[dict get $arrivals $name] - $mean}]
            if {abs($offset) <= $clock_balance_tolerance} continue
            if {$offset > 0 && [dict exists $macro_delayed $name]} continue
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver eq "NULL"} continue
            set buffer [$driver getInst]
            if {$offset < 0} {
                lassign [pin_xy [$buffer findITerm A]] x y
                insert_buffer -buffer_cell [lindex $cts_buffers 0] \
                    -load_pins [get_pins [string map {\\ ""} [$buffer getName]]/A] \
                    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                    -buffer_name clkbuf_macro_delay -net_name clk_macro_delay
                dict set macro_delayed $name 1
                incr moved
                continue
            }
            set size [lsearch $macro_buffers [[$buffer getMaster] getName]]
            if {$size >= 0 && $size < [llength $macro_buffers] - 1} {
                $buffer swapMaster [[ord::get_db] findMaster [lindex $macro_buffers $size+1]]
                incr moved
                continue
            }
            set input [$buffer findITerm A]
            set upper [[$input getNet] getFirstOutput]
            if {$upper eq "NULL" || ![is_repeater [$upper getInst]]} continue
            set upper_net [[[$upper getInst] findITerm A] getNet]
            if {$upper_net eq "NULL"} continue
            $input disconnect
            $input connect $upper_net
            incr moved
        }
    }
    estimate_parasitics -placement
    puts "clock: SRAM balance step $step, $moved SRAM clock pins moved"
    if {!$moved} break
}

# The lanes' branch, the SRAMs moved up the tree and cfg_clk's root buffers load the trunk, so
# the late branches are looked at once more.
repair_late_branches

# Early branches
# Register sinks whose whole leaf comes earlier than the latest sink less the skew target get a
# delay buffer in front of that leaf's driver, a buffer or a clock gate, for a few rounds, since
# the skew limit counts the earliest sink too. Leaves of the store channel and a gate of the lane
# combine came 60 ps before the latest sink once the late branches had been shortened.
# Registers that capture an input pin's path or launch an output pin's are held to the register
# mean as well, since the pins' budgets count from it: the output handshake's valid flops, which
# take the reset pin from the far corner, stood 50 ps before the mean and missed setup by 5 ps,
# and the output data flops, the earliest sinks, missed hold at FF at their pins.
proc port_capture_registers {} {
    set block [ord::get_db_block]
    set nets {}
    dict for {clock patterns} $::input_port_clocks {
        foreach port [get_ports -quiet -filter "direction == input" $patterns] {
            set name [get_full_name $port]
            if {[string match scan_* $name]} continue
            lappend nets [[$block findBTerm $name] getNet]
        }
    }
    # Forward through the logic to the first registers; a clock gate or a macro ends a path.
    set registers [dict create]
    set seen [dict create]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[is_flop $master]} {
                    dict set registers [$inst getName] 1
                    continue
                }
                if {[string match ICG* $master] || [[$inst getMaster] isBlock]} continue
                foreach term [$inst getITerms] {
                    if {[$term isOutputSignal]} { lappend next [$term getNet] }
                }
            }
        }
        set nets $next
    }

    # Back from the output pins to the registers that launch them
    set nets {}
    foreach port [get_ports -filter "direction == output" *] {
        set name [get_full_name $port]
        if {![string match scan_* $name]} { lappend nets [[$block findBTerm $name] getNet] }
    }
    set seen [dict create]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[is_flop $master]} {
                dict set registers [$inst getName] 1
                continue
            }
            if {[string match ICG* $master] || [[$inst getMaster] isBlock]} continue
            foreach term [$inst getITerms] {
                if {[$term isInputSignal]} { lappend next [$term getNet] }
            }
        }
        set nets $next
    }
    return $registers
}

# Latest register sink under each leaf driver at SS, and which leaves hold a pin's register
proc leaf_arrivals {port_registers} {
    set leaves [dict create]
    set port_leaves [dict create]
    set times {}
    foreach entry [late_sink_arrivals slow] {
        lassign $entry pin clock time
        if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        lappend times $time
        set iterm [sta::sta_to_db_pin $pin]
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {![string match clkbuf_* [$inst getName]] && ![string match ICG* [[$inst getMaster] getName]]} continue
        set name [$inst getName]
        if {![dict exists $leaves $name] || $time > [dict get $leaves $name]} { dict set leaves $name $time }
        if {$clock eq "core_clk" && [dict exists $port_registers [[$iterm getInst] getName]]} {
            dict set port_leaves $name 1
        }
    }
    list $leaves $port_leaves $times
}

proc repair_early_branches {} {
    global block tree_skew_target cts_buffers dbu insertion_target late_sink_margin early_delay_margin
    set late_aim [expr {$insertion_target - $late_sink_margin}]
    set port_registers [port_capture_registers]
    lassign [leaf_arrivals $port_registers] leaves port_leaves times
    set latest [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set early_aim [expr {$latest - $tree_skew_target}]
    set settled [dict create]
    for {set step 0} {$step < 3} {incr step} {
        set added [dict create]
        dict for {name time} $leaves {
            if {[dict exists $settled $name]} continue
            set aim [expr {[dict exists $port_leaves $name] ? max($early_aim, $mean) : $early_aim}]
            if {$time >= $aim} continue
            set inst [$block findInst $name]
            set input [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}]
            lassign [$input getAvgXY] found x y
            insert_buffer -buffer_cell [lindex $cts_buffers 0] -load_pins [get_pins [timer_name $input]] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name clkbuf_early_delay -net_name clk_early_delay
            dict set added $name $input
        }
        if {![dict size $added]} break
        detailed_placement
        estimate_parasitics -placement

        # A delay that takes its leaf past the late aim less the margin goes again, and the leaf
        # is settled. Delayed leaves came up to 20 ps later on global routes than on the
        # placement estimate, where the rest moved by under 10 ps.
        lassign [leaf_arrivals $port_registers] leaves port_leaves times
        set removed 0
        dict for {name input} $added {
            if {[dict get $leaves $name] <= $late_aim - $early_delay_margin} continue
            set delay_net [$input getNet]
            set buffer [[$delay_net getFirstOutput] getInst]
            set upper_net [[$buffer findITerm A] getNet]
            $input disconnect
            $input connect $upper_net
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $delay_net
            dict set settled $name 1
            incr removed
        }
        if {$removed} {
            estimate_parasitics -placement
            lassign [leaf_arrivals $port_registers] leaves port_leaves times
        }
        puts [format "clock: early branches step %d, register sinks %.1f .. %.1f ps at slow before the step, mean %.1f ps, %d leaves delayed, %d of them taken back past %.1f ps" \
            $step [tcl::mathfunc::min {*}$times] $latest $mean [dict size $added] $removed [expr {$late_aim - $early_delay_margin}]]
    }
}

repair_early_branches

foreach entry [block_register_arrivals slow] {
    lassign $entry pin arrival mean spread
    puts [format "clock: %s at slow %.1f ps, its registers at %.1f ps, core_clk register mean %.1f ps" \
        $pin $arrival $mean [mean_clock_arrival core_clk slow]]
}

set registers [dict values [dict get [::clock_arrival::sinks core_clk] slow]]
set macros [dict values [macro_arrivals core_clk]]
puts [format "clock: core_clk at slow, registers %.1f .. %.1f ps, SRAM clock pins %.1f .. %.1f ps" \
    [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] \
    [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
