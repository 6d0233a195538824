# Floorplan: outline, macros or blocks, keep-outs, taps and pins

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
# The die is set by coordinates in the level's settings. The core inside the margin must be a
# whole number of sites and of row pairs, so that rows and sites line up with the level above.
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

# Macros, blocks and keep-outs of the level
source $level_dir/floorplan.tcl

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins of the level
source $level_dir/pins.tcl

report_stage 1_floorplan
save_stage 1_floorplan -def
