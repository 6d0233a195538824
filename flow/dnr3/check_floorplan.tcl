# Holds the top level's floorplan or placed DEF to its floorplan and scan targets, exits 1 on a miss

source [file join [file dirname [info script]] .. check_common.tcl]

proc boxes_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found [list [$inst getName] [$inst getOrient] [$inst getBBox]]
        }
    }
    lsort -dictionary -index 0 $found
}

proc overlaps {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# Outline
set die [$block getDieArea]
set exact [expr {[$die xMin] == 0 && [$die yMin] == 0 && [$die dx] == round($die_width * $dbu) && [$die dy] == round($die_height * $dbu)}]
judge $exact "die [um [$die dx]] x [um [$die dy]] um, planned $die_width x $die_height um"
set core [core_box]

# Utilization at the floorplan
# The lanes stand here by their outlines, but the outline was sized by their cells, so each lane
# counts at its cell area. Neighbouring outlines at 1.5:1 differ by one row pair in height and
# 0.81 um in width.
if {$stage eq "floorplan"} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        if {[$master getName] in $hardened_blocks} {
            set area [expr {$area + $lane_cell_area * $dbu * $dbu}]
        } else {
            set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set utilization [expr {100.0 * $area / $core_area}]
    set target [expr {100.0 * $target_utilization}]
    set step [expr {$target * (2 * $row_height * $dbu / [$core dy] + 1.5 * 2 * $row_height * $dbu / [$core dx])}]
    judge [expr {abs($utilization - $target) <= $step}] \
        "utilization [format %.2f $utilization]% with lanes at their cells, target $target% within [format %.2f $step] (one outline step)"
}

# Macros and lanes
set line_buffers [boxes_of $line_buffer_pattern]
set stores [boxes_of $store_pattern]
set lanes [boxes_of $lane_pattern]
judge [expr {[llength $line_buffers] == 10 && [llength $stores] == 2 * $store_pairs && [llength $lanes] == 3}] \
    "[llength $line_buffers] line buffer macros, [llength $stores] store macros, [llength $lanes] lanes"
set wrong {}
foreach entry $line_buffers {
    lassign $entry name orient box
    if {$orient ne $line_buffer_orient} { lappend wrong "$name $orient" }
}
foreach entry $stores {
    lassign $entry name orient box
    regexp {g_macro\\\[(\d+)\\\]|g_macro\[(\d+)\]} $name -> first second
    set index [expr {$first ne "" ? $first : $second}]
    if {$orient ne [expr {$index % 2 ? "MY" : "R0"}]} { lappend wrong "$name $orient" }
    if {[$box yMin] != [$core yMin]} { lappend wrong "$name off the south edge" }
}
foreach entry $lanes {
    lassign $entry name orient box
    if {$orient ne $lane_orient} { lappend wrong "$name $orient" }
}
judge [expr {![llength $wrong]}] "macro and lane orientations and places[expr {[llength $wrong] ? ": [join [lrange $wrong 0 4] {; }]" : ""}]"

# The lanes stand over the store row, inside the core, one column wide
set store_top [tcl::mathfunc::max {*}[lmap entry $stores { [lindex $entry 2] yMax }]]
set lane_boxes [lmap entry $lanes { lindex $entry 2 }]
set column_west [tcl::mathfunc::min {*}[lmap box $lane_boxes { $box xMin }]]
set column_east [tcl::mathfunc::max {*}[lmap box $lane_boxes { $box xMax }]]
set column_south [tcl::mathfunc::min {*}[lmap box $lane_boxes { $box yMin }]]
set column_north [tcl::mathfunc::max {*}[lmap box $lane_boxes { $box yMax }]]
set one_column [expr {[llength [lsort -unique [lmap box $lane_boxes { $box xMin }]]] == 1}]
judge [expr {$one_column && $column_south >= $store_top && $column_north <= [$core yMax] && $column_west >= [$core xMin] && $column_east <= [$core xMax]}] \
    "lane column x [um $column_west] to [um $column_east], y [um $column_south] to [um $column_north], over the store's top at [um $store_top]"

# No rows in the lane column, its gap north and the channel over the store, but for the clock island
set store_west [tcl::mathfunc::min {*}[lmap entry $stores { [lindex $entry 2] xMin }]]
set column [odb::Rect]
$column init $column_west $column_south $column_east [$core yMax]
set channel [odb::Rect]
$channel init $store_west $store_top $column_east $column_south
set island [odb::Rect]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
$island init [expr {$middle - round($clock_island_width / 2 * $dbu)}] [expr {$column_north + round($macro_halo * $dbu)}] \
    [expr {$middle + round($clock_island_width / 2 * $dbu)}] [$core yMax]
set crossing 0
set island_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$island contains $box]} {
        incr island_rows
    } elseif {[overlaps $box $column] || [overlaps $box $channel]} {
        incr crossing
    }
}
judge [expr {$crossing == 0}] "$crossing rows in the lane column or the channel over the store, $island_rows in the clock island"

# Pins
check_pin_sides [list west $west_pins $west_pin_layer east $east_pins $east_pin_layer \
    north [concat $north_pins $clock_pins] $vertical_pin_layer south $south_pins $vertical_pin_layer]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
foreach port $clock_pins {
    set box [[$block findBTerm $port] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    judge [expr {abs($x - $middle) <= $clock_pin_span / 2 * $dbu}] "$port at x [um $x] um, within [expr {$clock_pin_span / 2}] um of the north edge's middle"
}

# Grid, scan chains and spare cells, once the grid stands
# The top's M8 and M5 stop at the lanes, whose own M8 straps are their supply pins.
if {$stage eq "placed"} {
    check_layers {M1 M2 M5 M8 M9}
    set over_lanes 0
    foreach net_name [list $power_net $ground_net] {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ni {M5 M8}} continue
                foreach lane $lane_boxes {
                    if {[overlaps $box $lane]} { incr over_lanes }
                }
            }
        }
    }
    judge [expr {$over_lanes == 0}] "$over_lanes top M5 or M8 straps over a lane"

    check_spares [check_chains]
}

finish_check
