# Top floorplan: line buffer band, store row, the lane column over the store, keep-outs

proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}

proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-6) * $grid}
}

proc snap_down {value grid} {
    expr {floor($value / $grid + 1e-6) * $grid}
}

proc instances_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found
}

proc master_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDefUnits]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc report_box {kind name llx lly urx ury} {
    puts [format "floorplan: %-10s %-28s %8.3f %8.3f %8.3f %8.3f  (%.2f x %.2f um)" \
        $kind $name $llx $lly $urx $ury [expr {$urx - $llx}] [expr {$ury - $lly}]]
}

proc report_inst {kind inst} {
    set box [$inst getBBox]
    set dbu [expr {double([[ord::get_db_block] getDefUnits])}]
    report_box $kind "[$inst getName] [$inst getOrient]" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
}

# Rows inside a rectangle are cut out, and the pieces on either side are kept.
proc cut_rows {llx lly urx ury} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set west_edge [expr {round($llx * $dbu)}]
    set east_edge [expr {round($urx * $dbu)}]
    set south_edge [expr {round($lly * $dbu)}]
    set north_edge [expr {round($ury * $dbu)}]
    foreach row [$block getRows] {
        lassign [$row getOrigin] x y
        set site [$row getSite]
        set step [$row getSpacing]
        set count [$row getSiteCount]
        set row_top [expr {$y + [$site getHeight]}]
        set row_east [expr {$x + $count * $step}]
        if {$row_top <= $south_edge || $y >= $north_edge || $row_east <= $west_edge || $x >= $east_edge} continue
        set name [$row getName]
        set orient [$row getOrient]
        odb::dbRow_destroy $row
        set west_sites [expr {max(0, ($west_edge - $x) / $step)}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $step
        }
        set skip [expr {($east_edge - $x + $step - 1) / $step}]
        set east_sites [expr {$count - $skip}]
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_east $site [expr {$x + $skip * $step}] $y $orient HORIZONTAL $east_sites $step
        }
    }
}

# Area against the outline
# The lanes count here by their outlines. The outline itself was sized from their cells.
set lane_outline_area 0.0
foreach inst [instances_of *] {
    if {[[$inst getMaster] getName] in $hardened_blocks} {
        lassign [master_size $inst] width height
        set lane_outline_area [expr {$lane_outline_area + $width * $height}]
    }
}
set core_area [expr {$core_width * $core_height}]
puts [format "floorplan: top cells at scan size %.1f um2 (%.2f%%), SRAM macros %.1f um2 (%.2f%%), lane outlines %.1f um2 (%.2f%%)" \
    $cell_area [expr {100.0 * $cell_area / $core_area}] [expr {$macro_area - $lane_outline_area}] \
    [expr {100.0 * ($macro_area - $lane_outline_area) / $core_area}] $lane_outline_area [expr {100.0 * $lane_outline_area / $core_area}]]
report_box core core $core_llx $core_lly $core_urx $core_ury

# Line buffer
# Two columns of five against the west edge, turned so that their pins face east. Column one
# pins look into the channel between the columns, column two pins into the logic.
set line_buffers [instances_of $line_buffer_pattern]
if {[llength $line_buffers] != 10} {
    error "floorplan: expected 10 line buffer macros matching $line_buffer_pattern, found [llength $line_buffers]"
}
lassign [master_size [lindex $line_buffers 0]] lb_width lb_height
set per_column [expr {[llength $line_buffers] / $line_buffer_columns}]
set lb_step [expr {($core_height - $lb_height) / ($per_column - 1)}]
set index 0
foreach inst $line_buffers {
    set column [expr {$index / $per_column}]
    set slot [expr {$index % $per_column}]
    set x [expr {$core_llx + [snap [expr {$column * ($lb_width + $line_buffer_channel)}] $macro_grid_x]}]
    set y [snap_down [expr {$core_lly + $slot * $lb_step}] $macro_grid_y]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $line_buffer_orient
    incr index
}
set line_buffer_east [expr {$x + $lb_width}]
set band_east [expr {$line_buffer_east + $macro_halo}]

# Carried-row store
# Four pairs along the south edge from the east corner. In each pair the western macro is
# mirrored, so both face one shared pin channel, and neighbouring pairs stand back to back.
set stores [instances_of $store_pattern]
if {[llength $stores] != 2 * $store_pairs} {
    error "floorplan: expected [expr {2 * $store_pairs}] store macros matching $store_pattern, found [llength $stores]"
}
lassign [master_size [lindex $stores 0]] store_width store_height
set pair_width [expr {2 * $store_width + $store_channel}]
set pair_east [snap_down $core_urx $macro_grid_x]
set index 0
foreach inst $stores {
    set pair [expr {$index / 2}]
    set east [expr {$pair_east - $pair * $pair_width}]
    if {$index % 2 == 0} {
        set x [expr {$east - $store_width}]
        set orient R0
    } else {
        set x [expr {$east - $pair_width}]
        set orient MY
    }
    place_macro -macro_name [$inst getName] -location [list $x $core_lly] -orientation $orient
    incr index
}
set store_west [expr {$pair_east - $store_pairs * $pair_width}]
set store_top [expr {$core_lly + $store_height}]

# Lanes
# Stacked down from the gap under the core's north edge, lane 0 to the north, each with its
# inputs west and its weighted rows east. The column must clear the store row, and the strip east
# of it must stay wide enough for the tile, the combine and the normalizer.
set lanes [instances_of $lane_pattern]
if {[llength $lanes] != 3} {
    error "floorplan: expected 3 lanes matching $lane_pattern, found [llength $lanes]"
}
lassign [master_size [lindex $lanes 0]] lane_width lane_height
set lane_east [expr {$lane_west + $lane_width}]
set column_north [expr {$core_ury - $lane_north_gap}]
set lane_south [snap_down [expr {$column_north - 3 * $lane_height - 2 * $lane_channel}] $macro_grid_y]
if {$lane_south < $store_top} {
    error [format "floorplan: three lanes of %.3f um, two channels of %.2f um and a gap of %.2f um reach down to y %.2f, into the store row, whose top is at %.2f" \
        $lane_height $lane_channel $lane_north_gap $lane_south $store_top]
}
if {$lane_west - $macro_halo < $band_east || $lane_east + $macro_halo > $core_urx} {
    error [format "floorplan: the lane column from x %.3f to %.3f does not fit between the band at %.3f and the core's east edge at %.3f" \
        $lane_west $lane_east $band_east $core_urx]
}
foreach inst [lreverse $lanes] slot {0 1 2} {
    set y [expr {$lane_south + $slot * ($lane_height + $lane_channel)}]
    place_macro -macro_name [$inst getName] -location [list $lane_west $y] -orientation $lane_orient
}
set column_north [expr {$lane_south + 3 * $lane_height + 2 * $lane_channel}]

# Halos
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [concat $line_buffers $stores $lanes] {
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
}

# Keep-outs
# Rows in the line buffer band would be cut into pieces too short for taps, so the band has no
# rows and takes no cells. The lane column, the channel under it down to the store row and the
# gap above it have no rows either: they are kept for routing, and cells there would only be
# repair buffers cut off from the rails. Rows under the store macros are removed too, so that nothing
# that places cells by rows, the spare cells among them, can land under a macro.
create_blockage -region [list $core_llx $core_lly $band_east $core_ury]
cut_rows $core_llx $core_lly $band_east $core_ury
foreach inst $stores {
    set box [$inst getBBox]
    cut_rows [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]
}
set column_west [expr {$lane_west - $macro_halo}]
set column_east [expr {$lane_east + $macro_halo}]
set gap_south [expr {$column_north + $macro_halo}]
set island_west [expr {$die_width / 2 - $clock_island_width / 2}]
set island_east [expr {$die_width / 2 + $clock_island_width / 2}]
foreach box [list [list $column_west $lane_south $column_east $gap_south] \
        [list $column_west $gap_south $island_west $core_ury] [list $island_east $gap_south $column_east $core_ury]] {
    create_blockage -region $box
    cut_rows {*}$box
}

# Clock island
# With no rows in the gap the trees' roots stood at the east strip's corner, 61 um from the clock
# pins, and the port's own driver took 32 ps to charge that wire. The rows of the gap under the
# pins are kept for the roots: a soft blockage keeps the placer's cells out, and the tree's cells
# are legalized into it.
create_blockage -region [list $island_west $gap_south $island_east $core_ury] -soft
create_blockage -region [list [expr {$store_west - $macro_halo}] $store_top $column_east $lane_south]
cut_rows [expr {$store_west - $macro_halo}] $store_top $column_east $lane_south

# Coordinates for the record
foreach inst $line_buffers { report_inst "line buf" $inst }
foreach inst $stores { report_inst store $inst }
foreach inst $lanes { report_inst lane $inst }
report_box region "line buffer band" $core_llx $core_lly $band_east $core_ury
report_box region "west strip" $band_east $lane_south $column_west $core_ury
report_box region "south-west corner" $band_east $core_lly [expr {$store_west - $macro_halo}] $lane_south
report_box region "east strip" $column_east [expr {$store_top + $macro_halo}] $core_urx $core_ury
report_box region "lane column" $column_west $lane_south $column_east $core_ury
report_box region "store channel" [expr {$store_west - $macro_halo}] $store_top $column_east $lane_south
if {$lane_channel > 0} {
    set channel_south [expr {$lane_south + $lane_height}]
    foreach name {"channel 2 and 1" "channel 1 and 0"} {
        report_box region $name $lane_west $channel_south $lane_east [expr {$channel_south + $lane_channel}]
        set channel_south [expr {$channel_south + $lane_height + $lane_channel}]
    }
}
report_box region "gap north of lane 0" $lane_west $column_north $lane_east $core_ury
report_box region "clock island" $island_west $gap_south $island_east $core_ury
