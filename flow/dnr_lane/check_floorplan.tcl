# Holds the lane's floorplan or placed DEF to its floorplan and scan targets, exits 1 on a miss

source [file join [file dirname [info script]] .. check_common.tcl]

# Outline
set die [$block getDieArea]
set exact [expr {[$die xMin] == 0 && [$die yMin] == 0 && [$die dx] == round($die_width * $dbu) && [$die dy] == round($die_height * $dbu)}]
judge $exact "die [um [$die dx]] x [um [$die dy]] um, planned $die_width x $die_height um"

# Utilization at the floorplan
# The core's width was rounded up to the next step of 0.432 um, so the netlist fills it to at
# most the target and by at most the step less.
if {$stage eq "floorplan"} {
    set utilization [core_utilization]
    set target [expr {100.0 * $target_utilization}]
    set core [core_box]
    set step [expr {$target * 0.432 * $dbu / [$core dx]}]
    judge [expr {$utilization <= $target + 0.005 && $utilization >= $target - $step}] \
        "utilization [format %.2f $utilization]%, target $target% less at most [format %.2f $step] (one width step)"
}

# Pins, with the clock at the middle of the west edge
check_pin_sides [list west [concat $west_pins $clock_port] $pin_layer_west east $east_pins $pin_layer_east]
set clock_box [[$block findBTerm $clock_port] getBBox]
set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
set y [expr {([$clock_box yMin] + [$clock_box yMax]) / 2.0}]
judge [expr {abs($y - $middle) <= 1.0 * $dbu}] "$clock_port at [um $y] um, within 1 um of the west edge's middle"

# Layers, the mesh on the top level's grid, scan chains and spare cells, once the grid stands
if {$stage eq "placed"} {
    check_layers {M1 M2 M5 M8}
    set off_grid 0
    set straps 0
    foreach net_name [list $power_net $ground_net] {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $supply_pin_layer} continue
                incr straps
                set phase [expr {fmod([$box yMin] / $dbu - $mesh_strap_offset + 2 * $mesh_strap_pitch, $mesh_strap_pitch / 2)}]
                if {$phase > 0.001 && $phase < $mesh_strap_pitch / 2 - 0.001} { incr off_grid }
            }
        }
    }
    judge [expr {$straps > 0 && !$off_grid}] "$straps $supply_pin_layer straps, $off_grid off the $mesh_strap_pitch um grid from $mesh_strap_offset um"

    check_spares [check_chains]
}

finish_check
