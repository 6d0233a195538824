# Top grid: rails, M5 straps, M8 mesh between the lanes, M9 mesh over everything

# Standard cell grid
# The rails reach the M8 and M9 mesh through M5 straps. The M9 straps are the block's supply pins.
# Each rail's M8 and M9 straps stand at half the mesh pitch from the other rail's. The stripes
# start from the core's corner, so the offset is taken back to the die origin. Each entry of
# feeds is a net and the x of one more M5 strap of that net.
proc define_grids {feeds} {
    global supply_pin_layer rail_width m5_strap_width m5_strap_pitch mesh_strap_pitch mesh_strap_width
    global mesh_strap_offset core_margin m5_m8_cut_pitch m5_m8_cut_rows m8_m9_cut_pitch kit_macros
    global macro_straps macro_halo hardened_blocks
    set mesh_offset [expr {fmod($mesh_strap_offset - $core_margin + $mesh_strap_pitch, $mesh_strap_pitch)}]
    define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
    add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
    add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
    add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch \
        -offset [expr {$m5_strap_pitch / 4}]
    foreach {net x} $feeds {
        add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch \
            -offset [expr {$x - $core_margin}] -number_of_straps 1 -nets $net
    }
    foreach layer {M8 M9} {
        add_pdn_stripe -grid core -layer $layer -width $mesh_strap_width -pitch $mesh_strap_pitch \
            -spacing [expr {$mesh_strap_pitch / 2 - $mesh_strap_width}] -offset $mesh_offset
    }
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $m5_m8_cut_pitch -max_rows $m5_m8_cut_rows
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

    # SRAM macros
    # M5 straps cross every M4 supply pin of a macro and rise to the M8 mesh. A line buffer macro
    # draws about six times the current of a store macro for its area, so its straps are wider
    # and denser.
    foreach master $kit_macros {
        lassign [dict get $macro_straps $master] width pitch
        define_pdn_grid -name $master -macro -cells $master -voltage_domains CORE -halo $macro_halo
        add_pdn_stripe -grid $master -layer M5 -width $width -pitch $pitch -offset [expr {$pitch / 4}]
        add_pdn_connect -grid $master -layers {M4 M5}
        add_pdn_connect -grid $master -layers {M5 M8} -cut_pitch $m5_m8_cut_pitch -max_rows $m5_m8_cut_rows
    }

    # Lanes
    # A lane's M8 straps are its supply pins. The grid of the lanes adds no stripe of its own: it
    # only drops vias from the top's M9 straps onto those pins, and keeps the top's M8 and M5 off
    # the lane.
    foreach block_name $hardened_blocks {
        define_pdn_grid -name $block_name -macro -cells $block_name -voltage_domains CORE -halo $macro_halo
        add_pdn_connect -grid $block_name -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch
    }
}

# Rail ends far from a strap
# Where rows end at a macro's halo or a keep-out, the regular M5 straps fall over the macro or
# are dropped beside its halo, so a rail can run up to a whole pitch past its last strap of one
# net. Clock buffers legalized there read the top's worst drop on the fourth pass (VDD at the
# west strip's edge, 3.5 um of rail, and VSS at the west end of a store pin channel, 5.4 um).
# Every rail end that lies more than half a pitch past its net's last strap gets a strap of that
# net just inside the row's end, found on the grid as built, which is then built again with them.
# Only a strap with vias up to the M8 mesh counts: at the east strip's west edge the mesh starts
# 0.9 um inside the rows, and the VSS strap there lost every via (PDN-0195). A new strap is moved
# in under the mesh of its net, and clear of the other straps.
proc rail_end_feeds {} {
    global m5_strap_pitch m5_strap_width mesh_strap_pitch power_net ground_net
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set reach [expr {round($m5_strap_pitch / 2 * $dbu)}]
    set inset [expr {round((2 * $m5_strap_width + 0.06) * $dbu)}]
    set straps {}
    set meshes {}
    set all_straps {}
    foreach net_name [list $power_net $ground_net] {
        set found {}
        set mesh {}
        set lifts [dict create]
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} {
                    set via [$wire getBlockVia]
                    if {$via eq "NULL"} { set via [$wire getTechVia] }
                    if {[[$via getBottomLayer] getName] eq "M5"} {
                        dict lappend lifts [expr {([$wire xMin] + [$wire xMax]) / 2}] [expr {([$wire yMin] + [$wire yMax]) / 2}]
                    }
                    continue
                }
                set layer [[$wire getTechLayer] getName]
                if {$layer eq "M8"} { lappend mesh [list [$wire xMin] [$wire xMax] [expr {([$wire yMin] + [$wire yMax]) / 2}]] }
                if {$layer ne "M5"} continue
                set center [expr {([$wire xMin] + [$wire xMax]) / 2}]
                lappend all_straps [list $center [$wire yMin] [$wire yMax]]
                lappend found [list $center [$wire yMin] [$wire yMax]]
            }
        }
        # Vias may come after their strap in the wire list, so liveness is settled here.
        set live_straps {}
        foreach strap $found {
            lassign $strap center low high
            if {![dict exists $lifts $center]} continue
            foreach y [dict get $lifts $center] {
                if {$y >= $low && $y <= $high} { lappend live_straps [list $center $low $high]; break }
            }
        }
        dict set straps $net_name $live_straps
        dict set meshes $net_name $mesh
    }
    set mesh_reach [expr {round($mesh_strap_pitch * $dbu)}]
    set feeds [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach net_name [list $power_net $ground_net] {
            set west ""
            set east ""
            foreach strap [dict get $straps $net_name] {
                lassign $strap x low high
                if {$low > [$box yMin] || $high < [$box yMax] || $x < [$box xMin] || $x > [$box xMax]} continue
                if {$west eq "" || $x < $west} { set west $x }
                if {$east eq "" || $x > $east} { set east $x }
            }
            set mesh_west ""
            set mesh_east ""
            foreach wire [dict get $meshes $net_name] {
                lassign $wire low high y
                if {abs($y - $row_y) > $mesh_reach || $high < [$box xMin] || $low > [$box xMax]} continue
                if {$mesh_west eq "" || $low < $mesh_west} { set mesh_west $low }
                if {$mesh_east eq "" || $high > $mesh_east} { set mesh_east $high }
            }
            if {$mesh_west eq ""} continue
            # Where the mesh itself stops well short of the row's end, a strap under its end
            # would stand next to the last one and gains nothing.
            set ends {}
            if {$west eq "" || $west - [$box xMin] > $reach} {
                set x [expr {max([$box xMin], $mesh_west) + $inset}]
                if {$west eq "" || $west - $x >= $reach / 2} { lappend ends west $x }
            }
            if {$east eq "" || [$box xMax] - $east > $reach} {
                set x [expr {min([$box xMax], $mesh_east) - $inset}]
                if {$east eq "" || $x - $east >= $reach / 2} { lappend ends east $x }
            }
            foreach {side x} $ends {
                set low [$box yMin]
                set high [$box yMax]
                if {[dict exists $feeds "$net_name $x"]} {
                    lassign [dict get $feeds "$net_name $x"] side low high
                    set low [expr {min($low, [$box yMin])}]
                    set high [expr {max($high, [$box yMax])}]
                }
                dict set feeds "$net_name $x" [list $side $low $high]
            }
        }
    }

    # A feed that would crowd another strap, or a feed of the other net at the same end, moves
    # further into its row. One within a quarter pitch of a feed of its net already taken for the
    # same rows is left out, and so is one that finds no room.
    set clearance [expr {round(3 * $m5_strap_width * $dbu)}]
    set step [expr {$inset / 2}]
    set taken [dict create $power_net {} $ground_net {}]
    set result {}
    foreach key [lsort -dictionary [dict keys $feeds]] {
        lassign $key net_name x
        lassign [dict get $feeds $key] side low high
        set near 0
        foreach other [dict get $taken $net_name] {
            lassign $other other_x other_low other_high
            if {$other_high > $low && $other_low < $high && abs($other_x - $x) < $reach / 2} { set near 1 }
        }
        if {$near} continue
        set crowded 1
        for {set tries 0} {$tries < 8 && $crowded} {incr tries} {
            set crowded 0
            foreach strap $all_straps {
                lassign $strap center strap_low strap_high
                if {$strap_high >= $low && $strap_low <= $high && abs($center - $x) < $clearance} { set crowded 1 }
            }
            if {$crowded} { set x [expr {$side eq "west" ? $x + $step : $x - $step}] }
        }
        if {$crowded} continue
        lappend all_straps [list $x 0 [[$block getDieArea] yMax]]
        dict lappend taken $net_name [list $x $low $high]
        lappend result $net_name [expr {double($x) / $dbu}]
    }
    return $result
}

define_grids {}
pdngen
set feeds [rail_end_feeds]
if {[llength $feeds]} {
    puts "power: [expr {[llength $feeds] / 2}] M5 straps added at rail ends: [join [lmap {net x} $feeds { format "%s %.3f" $net $x }] {, }]"
    pdngen -ripup
    pdngen -reset
    set_voltage_domain -name CORE -power $power_net -ground $ground_net
    define_grids $feeds
    pdngen
}

# Lane supply pins
# Every M8 strap of every lane must carry vias from the M9 mesh, so that no strap is left to the
# lane's own grid alone.
set dbu [[ord::get_db_block] getDefUnits]
set landed 0
set missing {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $hardened_blocks} continue
    set transform [odb::dbTransform]
    $transform setOrient [$inst getOrient]
    $transform setOffset [$inst getOrigin]
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        set net [[ord::get_db_block] findNet [$mterm getName]]
        set vias {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} continue
                set via [$box getBlockVia]
                if {$via eq "NULL"} { set via [$box getTechVia] }
                if {[[$via getBottomLayer] getName] eq "M8"} { lappend vias $box }
            }
        }
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] ne "M8"} continue
                set rect [odb::Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                $transform apply $rect
                set hits 0
                foreach via $vias {
                    if {[$via xMin] >= [$rect xMin] && [$via xMax] <= [$rect xMax]
                        && [$via yMin] >= [$rect yMin] && [$via yMax] <= [$rect yMax]} {
                        incr hits
                    }
                }
                if {$hits == 0} {
                    lappend missing [format "%s %s at y %.3f" [$inst getName] [$mterm getName] [expr {[$rect yMin] / double($dbu)}]]
                } else {
                    incr landed
                }
            }
        }
    }
}
if {[llength $missing]} {
    error "power: [llength $missing] lane supply straps have no via from M9, such as [lrange $missing 0 2]"
}
puts "power: $landed lane supply straps on M8 each carry vias from the M9 mesh"
