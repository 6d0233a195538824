# Holds a floorplan or placed DEF to the floorplan and scan targets; exits 1 on any miss

source [file join [file dirname [info script]] common.tcl]

set def_file $::env(CHECK_DEF)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
}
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

# Outline
# A DEF holds no core box, and the rows stop short of the line buffer band, so the core is the
# die less the flow's margin.
set die [$block getDieArea]
set margin [expr {round($core_margin * $dbu)}]
set core [odb::Rect]
$core init [expr {[$die xMin] + $margin}] [expr {[$die yMin] + $margin}] [expr {[$die xMax] - $margin}] [expr {[$die yMax] - $margin}]
set frozen [expr {[$die xMin] == 0 && [$die yMin] == 0 && [$die dx] == round($die_width * $dbu) && [$die dy] == round($die_height * $dbu)}]
judge $frozen "die [um [$die dx]] x [um [$die dy]] um, frozen outline $die_width x $die_height um"
set aspect [expr {double([$die dx]) / [$die dy]}]
judge [expr {abs($aspect - $die_aspect) <= 0.01}] "aspect [format %.4f $aspect], target $die_aspect"

# Utilization at the floorplan: cells, taps and macros over the core
# The outline was sized to whole row pairs at 1.5:1, so the nearest outlines differ by one row
# pair (0.54 um) in height and 1.5 times that in width. The tolerance is the utilization step
# between them, 0.34 points on this core. Beyond that another outline would have been chosen.
if {$stage eq "floorplan"} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER}} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set utilization [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
    set target [expr {100.0 * $target_utilization}]
    set pair [expr {2.0 * $row_height * $dbu}]
    set tolerance [expr {$target * ($pair / [$core dy] + $die_aspect * $pair / [$core dx])}]
    judge [expr {abs($utilization - $target) <= $tolerance}] \
        "utilization [format %.2f $utilization]%, target $target% +- [format %.2f $tolerance] (one row pair)"
}

# Macros: orientation, halo, and the store pairs facing one channel
set line_buffers {}
set stores {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set halo [$inst getHalo]
    set halo_ok [expr {$halo ne "NULL" && [$halo xMin] >= round($macro_halo * $dbu) && [$halo yMin] >= round($macro_halo * $dbu)}]
    judge $halo_ok "halo of [$inst getName] at least $macro_halo um"
    if {[string match $line_buffer_pattern [$inst getName]]} {
        lappend line_buffers $inst
        judge [expr {[$inst getOrient] eq $line_buffer_orient}] "[$inst getName] is [$inst getOrient], planned $line_buffer_orient"
    } elseif {[string match $store_pattern [$inst getName]]} {
        lappend stores [list $inst [[$inst getBBox] xMin]]
    }
}
judge [expr {[llength $line_buffers] == 10}] "[llength $line_buffers] line buffer macros, planned 10"
judge [expr {[llength $stores] == 2 * $store_pairs}] "[llength $stores] store macros, planned [expr {2 * $store_pairs}]"
set stores [lmap entry [lsort -integer -index 1 $stores] { lindex $entry 0 }]
foreach {west east} $stores {
    set channel [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
    judge [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0" && abs($channel / $dbu - $store_channel) < 0.5}] \
        "store pair [$west getName] ([$west getOrient]) and [$east getName] ([$east getOrient]) face a [um $channel] um channel"
}

# The line buffer band: a blockage and no rows
set band_east [expr {[tcl::mathfunc::max {*}[lmap inst $line_buffers { [$inst getBBox] xMax }]] + round($macro_halo * $dbu)}]
set blocked 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= [$core xMin] && [$box xMax] >= $band_east && [$box dy] >= [$core dy]} { set blocked 1 }
}
judge $blocked "placement blockage over the line buffer band up to [um $band_east] um"
set rows_in_band 0
foreach row [$block getRows] {
    if {[[$row getBBox] xMin] < $band_east} { incr rows_in_band }
}
judge [expr {$rows_in_band == 0}] "$rows_in_band rows reach into the line buffer band"

# Pins: side, layer, and the clocks at the middle of the north edge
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

set sides [list west $west_pins $west_pin_layer east $east_pins $east_pin_layer \
    north $north_pins $vertical_pin_layer south $south_pins $vertical_pin_layer]
set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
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
    if {$name in $clock_pins} {
        set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
        set x [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2.0}]
        judge [expr {abs($x - $middle) <= $clock_pin_span / 2 * $dbu}] "$name at [um $x] um, within [expr {$clock_pin_span / 2}] um of the middle"
    }
}
judge [expr {[llength $misplaced] == 0}] "$checked signal pins on their planned sides and layers[expr {[llength $misplaced] ? ": [join [lrange $misplaced 0 4] {; }]" : ""}]"

# Routing layers: signals up to M7, supply straps on M8 and M9
regexp {^M(\d+)-M(\d+)$} $signal_layers -> low high
judge [expr {$low >= 1 && $high == 7}] "signal layers $signal_layers"
set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL"} { dict set supply_layers [[$box getTechLayer] getName] 1 }
        }
    }
}
if {$stage eq "placed"} {
    judge [expr {[dict exists $supply_layers M8] && [dict exists $supply_layers M9]}] "supply straps on [lsort [dict keys $supply_layers]]"
}
set high_signal 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    foreach shape [[$net getWire] getShapes] {
        if {[$shape isVia]} continue
        if {[regexp {^M(\d+)$} [[$shape getTechLayer] getName] -> level] && $level > 7} { incr high_signal }
    }
}
judge [expr {$high_signal == 0}] "$high_signal signal wires above M7"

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

proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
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

if {$stage eq "placed"} {
    set in_chain 0
    set lengths {}
    set lengths_of {}
    set chains 0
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
                if {[[$load getMTerm] getName] eq "SI"} {
                    set flop [$load getInst]
                    dict set clocks [clock_of $flop] 1
                    incr length
                    set next [[$flop findITerm QN] getNet]
                }
            }
            if {$end ne ""} break
            set net $next
        }
        incr in_chain $length
        lappend lengths $length
        dict lappend lengths_of [join [dict keys $clocks] ,] $length
        judge [expr {$end eq "scan_out\[$index\]" && [dict size $clocks] == 1 && [lindex [dict keys $clocks] 0] in $scan_clocks}] \
            "chain $index: $length flops of [join [dict keys $clocks] {, }], ends at [expr {$end eq "" ? "nothing" : $end}]"
    }
    judge [expr {$chains == $scan_chains}] "$chains chains, planned $scan_chains"
    set flops 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { incr flops }
    }
    judge [expr {$in_chain == $flops}] "$in_chain of $flops scan flops on a chain"
    dict for {clock clock_lengths} $lengths_of {
        set spread [expr {[tcl::mathfunc::max {*}$clock_lengths] - [tcl::mathfunc::min {*}$clock_lengths]}]
        judge [expr {$spread <= 1}] "chains of $clock: lengths [lsort -unique -integer $clock_lengths], within one flop"
    }
    set mean [expr {double($in_chain) / max(1, $chains)}]
    set longest [tcl::mathfunc::max {*}$lengths]
    judge [expr {$longest <= 1.5 * $mean}] "longest chain $longest flops, at most 1.5 times the mean of [format %.0f $mean]"
}

puts "$failures targets missed in $def_file ($stage)"
exit [expr {$failures ? 1 : 0}]
