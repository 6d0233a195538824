# LEF abstract and netlists of the routed block

source [file join [file dirname [info script]] common.tcl]
set views_dir $layout_dir/views
file mkdir $views_dir
read_db $layout_dir/8_final.odb

# Netlists
write_verilog $views_dir/dnr.v
write_verilog -include_pwr_gnd $views_dir/dnr_pwr.v

# LEF abstract
write_abstract_lef $views_dir/dnr.lef

# The abstract gives each supply pin its M9 straps only. The M8 straps of the mesh are added to
# the pin from the special wiring, so that the top level sees the whole mesh it connects to.
set mesh_layer M8
set units [[ord::get_db_block] getDbUnitsPerMicron]
set lef_file [open $views_dir/dnr.lef]
set lef_lines [split [read -nonewline $lef_file] \n]
close $lef_file
foreach net_name [list $power_net $ground_net] {
    set rects {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $mesh_layer} continue
            lappend rects [format "        RECT  %.3f %.3f %.3f %.3f ;" \
                {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $units} }]]
        }
    }
    if {![llength $rects]} {
        error "views: $net_name has no $mesh_layer straps in the layout"
    }
    set pin_start [lsearch -exact $lef_lines "  PIN $net_name"]
    set port_end [lsearch -exact -start $pin_start $lef_lines "    END"]
    if {$pin_start < 0 || $port_end < 0} {
        error "views: the abstract has no port of pin $net_name"
    }
    set lef_lines [linsert $lef_lines $port_end "      LAYER $mesh_layer ;" {*}$rects]
    puts "views: $net_name pin takes [llength $rects] $mesh_layer straps"
}
set lef_file [open $views_dir/dnr.lef w]
puts $lef_file [join $lef_lines \n]
close $lef_file
