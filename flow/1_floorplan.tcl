# Floorplan: outline, macros, keep-outs, taps and pins

source [file join [file dirname [info script]] common.tcl]

read_lefs
read_libraries
read_verilog $netlist_file
link_design $design
read_sdc $sdc_file
set_parasitic_models

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Area to place
# Flops are counted at the size of their scan twin, which replaces them after the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set twin_master [[ord::get_db] findMaster $twin]
        set area [expr {[$twin_master getWidth] * [$twin_master getHeight] / double($dbu * $dbu)}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# Outline
# The die is frozen in the settings. The core inside the margin must still be a whole number of
# sites and of row pairs, so that rows, sites and macro grid stay where they were.
set core_width [expr {$die_width - 2.0 * $core_margin}]
set core_height [expr {$die_height - 2.0 * $core_margin}]
set core_sites [expr {$core_width / $site_width}]
set row_pairs [expr {$core_height / (2.0 * $row_height)}]
if {abs($core_sites - round($core_sites)) > 1e-6 || abs($row_pairs - round($row_pairs)) > 1e-6} {
    error [format "floorplan: core %.3f x %.3f um is not %.3f um sites by %.3f um row pairs" \
        $core_width $core_height $site_width [expr {2.0 * $row_height}]]
}
set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_margin + $core_width}]
set core_ury [expr {$core_margin + $core_height}]
set fill [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, %.2f%% of the core before taps" $cell_area $macro_area $fill]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, %d sites by %d rows" \
    $die_width $die_height $core_width $core_height [expr {round($core_sites)}] [expr {2 * round($row_pairs)}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform_dir/openRoad/make_tracks.tcl

proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}

proc snap_down {value grid} {
    expr {floor($value / $grid + 1e-6) * $grid}
}

proc macros_matching {pattern} {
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

# Line buffer
# Two columns of five against the west edge, turned so that their pins face east. Column one
# pins look into the channel between the columns, column two pins into the logic.
set line_buffers [macros_matching $line_buffer_pattern]
if {[llength $line_buffers] != 10} {
    error "expected 10 line buffer macros matching $line_buffer_pattern, found [llength $line_buffers]"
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

# Carried-row store
# Four pairs along the south edge from the east corner. In each pair the western macro is
# mirrored, so both face one shared pin channel, and neighbouring pairs stand back to back.
set stores [macros_matching $store_pattern]
if {[llength $stores] != 2 * $store_pairs} {
    error "expected [expr {2 * $store_pairs}] store macros matching $store_pattern, found [llength $stores]"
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

# Halos
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [concat $line_buffers $stores] {
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
}

# Keep-outs
# Rows in the line buffer band would be cut into pieces too short for taps, so the band has no
# rows and takes no cells. The channel beside column two stays open for the fetch logic.
set band_east [expr {$line_buffer_east + $macro_halo}]
create_blockage -region [list $core_llx $core_lly $band_east $core_ury]
set band_edge [expr {round($band_east * $dbu)}]
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    if {$x >= $band_edge} continue
    set site [$row getSite]
    set step [$row getSpacing]
    set skip [expr {($band_edge - $x + $step - 1) / $step}]
    set sites [expr {[$row getSiteCount] - $skip}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site [expr {$x + $skip * $step}] $y $orient HORIZONTAL $sites $step
    }
}

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins on the west and east edges, in bus order
proc place_edge_pins {patterns edge layer low high} {
    global die_width pin_corner_keepout
    set ports {}
    foreach pattern $patterns {
        foreach port [lsort -dictionary [get_ports $pattern]] {
            lappend ports [get_full_name $port]
        }
    }
    set ports [lsort -unique -dictionary $ports]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set dbu [[ord::get_db_block] getDefUnits]
    set width [expr {[$tech_layer getWidth] / double($dbu)}]
    lassign [[[ord::get_db_block] findTrackGrid $tech_layer] getGridPatternY 0] origin lines pitch
    set origin [expr {$origin / double($dbu)}]
    set pitch [expr {$pitch / double($dbu)}]
    set step [expr {floor(($high - $low) / [llength $ports] / $pitch) * $pitch}]
    if {$step < 2 * $pitch} {
        error "$edge edge from $low to $high has no room for [llength $ports] pins on $layer"
    }
    set length [expr {4 * $width}]
    set x [expr {$edge eq "west" ? $length / 2 : $die_width - $length / 2}]
    set y [expr {$low + $step / 2}]
    foreach port $ports {
        set track_y [expr {$origin + [snap [expr {$y - $origin}] $pitch]}]
        place_pin -pin_name $port -layer $layer -location [list $x $track_y] \
            -pin_size [list $length $width] -force_to_die_boundary
        set y [expr {$y + $step}]
    }
}

place_edge_pins $west_pins west $west_pin_layer [expr {$core_lly + $pin_corner_keepout}] [expr {$core_ury - $pin_corner_keepout}]
place_edge_pins $east_pins east $east_pin_layer [expr {$store_top + $macro_halo + $pin_corner_keepout}] [expr {$core_ury - $pin_corner_keepout}]

# Pins on the north and south edges
# Clocks enter at the middle of the north edge. The register interface takes the western half
# of it, above the registers, and scan uses the south edge west of the store.
set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [get_ports $clock_pins] \
    -region top:[expr {$middle - $clock_pin_span / 2}]-[expr {$middle + $clock_pin_span / 2}]
set north_rest {}
foreach pattern $north_pins {
    foreach port [get_ports $pattern] {
        if {[get_full_name $port] ni $clock_pins} { lappend north_rest $port }
    }
}
set_io_pin_constraint -pin_names $north_rest \
    -region top:[expr {$line_buffer_east + $pin_corner_keepout}]-[expr {$middle - $clock_pin_span}]
set_io_pin_constraint -pin_names [get_ports $south_pins] \
    -region bottom:[expr {$line_buffer_east + $pin_corner_keepout}]-[expr {$store_west - $pin_corner_keepout}]
place_pins -hor_layers $east_pin_layer -ver_layers $vertical_pin_layer -corner_avoidance $pin_corner_keepout

report_stage 1_floorplan
save_stage 1_floorplan -def
