# Top grid: rails, M5 straps, M8 mesh between the lanes, M9 mesh over everything

# Standard cell grid
# The rails reach the M8 and M9 mesh through M5 straps. The M9 straps are the block's supply pins.
# Each rail's M8 and M9 straps stand at half the mesh pitch from the other rail's. The stripes
# start from the core's corner, so the offset is taken back to the die origin. Each entry of
# feeds is a net and the x of one more M5 strap of that net, and each entry of island_straps a
# net and the lower and upper edge of one more M8 strap of that net.
proc define_grids {feeds {island_straps {}}} {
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
    foreach {net low high} $island_straps {
        add_pdn_stripe -grid core -layer M8 -width [expr {$high - $low}] -pitch $mesh_strap_pitch \
            -offset [expr {($low + $high) / 2 - $core_margin}] -number_of_straps 1 -nets $net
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

# Clock island straps
# The clock island's rows stand in the gap north of lane 0, where the lanes' halos keep the M8
# mesh off, so its rails would reach no strap of the mesh. Left so, the grid builder added an M8
# strap of each net of its own accord, 0.5 um wide and 0.06 um apart, which breaks the layer's
# spacing. Each net without M8 over the island gets one strap of its own within the island's
# rows instead. The straps run on across the core, so each keeps the spacing that the layer's
# table asks next to the widest strap of the other net, the mesh's, and stays narrower than the
# table's first width step, so that the two new straps need only the least spacing between them.
# The lower net's strap takes the island's lower part.
proc island_straps {} {
    global die_width clock_island_width mesh_strap_width power_net ground_net
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set west [expr {round(($die_width - $clock_island_width) / 2 * $dbu)}]
    set east [expr {round(($die_width + $clock_island_width) / 2 * $dbu)}]
    set low ""
    set high ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] < $west || [$box xMax] > $east} continue
        if {$low eq "" || [$box yMin] < $low} { set low [$box yMin] }
        if {$high eq "" || [$box yMax] > $high} { set high [$box yMax] }
    }
    if {$low eq ""} { error "power: no rows in the clock island" }
    # M8's spacing table: 0.04 um under 0.5 um of width, 0.5 um from 0.5 um and 1.0 um from 1.0 um
    # of width, at parallel runs of 1.8 um and more, the width being the wider strap's.
    set narrow [expr {round(0.48 * $dbu)}]
    set least [expr {round(0.04 * $dbu)}]
    set step [[ord::get_db_tech] getManufacturingGrid]
    set mesh_gap [expr {round(($mesh_strap_width >= 1.0 ? 1.0 : 0.5) * $dbu)}]
    set shapes [dict create]
    set over [dict create]
    foreach net_name [list $power_net $ground_net] {
        dict set over $net_name 0
        dict set shapes $net_name {}
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M8"} continue
                # The mesh's straps only: the builder's own straps over cut-off rails go with
                # the rebuild.
                if {[$wire yMax] - [$wire yMin] < round($mesh_strap_width * $dbu)} continue
                dict lappend shapes $net_name [list [$wire yMin] [$wire yMax]]
                if {[$wire xMax] > $west && [$wire xMin] < $east && [$wire yMax] > $low && [$wire yMin] < $high} {
                    dict set over $net_name 1
                }
            }
        }
    }
    set result {}
    # A small step inside the rows keeps each strap off the halo below.
    set bottom [expr {$low + $least}]
    foreach net_name [list $ground_net $power_net] {
        if {[dict get $over $net_name]} continue
        set other [expr {$net_name eq $power_net ? $ground_net : $power_net}]
        set blocked {}
        foreach shape [dict get $shapes $other] {
            lassign $shape y0 y1
            lappend blocked [list [expr {$y0 - $mesh_gap}] [expr {$y1 + $mesh_gap}]]
        }
        # The free stretch of the island's height that starts lowest
        set start $bottom
        set moved 1
        while {$moved} {
            set moved 0
            foreach span $blocked {
                lassign $span y0 y1
                if {$start >= $y0 && $start < $y1} { set start $y1; set moved 1 }
            }
        }
        set end $high
        foreach span $blocked {
            lassign $span y0 y1
            if {$y0 >= $start && $y0 < $end} { set end $y0 }
        }
        # The grid builder takes a single strap only where its centre stands at least its width
        # below the core's top edge.
        # A strap's width is a whole number of twice the manufacturing grid, so that its centre
        # stays on the grid.
        set end [expr {min($end, $start + $narrow, ($start + 2 * $high) / 3)}]
        set end [expr {$start + ($end - $start) / (2 * $step) * (2 * $step)}]
        if {$end - $start < 2 * $least} {
            error [format "power: no room for an M8 %s strap over the clock island between y %.3f and %.3f" \
                $net_name [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]
        }
        lappend result $net_name [expr {double($start) / $dbu}] [expr {double($end) / $dbu}]
        dict lappend shapes $net_name [list $start $end]
        set bottom [expr {$end + $least}]
    }
    return $result
}

define_grids {}
pdngen
set feeds [rail_end_feeds]
set island [island_straps]
if {[llength $feeds] || [llength $island]} {
    puts "power: [expr {[llength $feeds] / 2}] M5 straps added at rail ends: [join [lmap {net x} $feeds { format "%s %.3f" $net $x }] {, }]"
    puts "power: [expr {[llength $island] / 3}] M8 straps over the clock island: [join [lmap {net low high} $island { format "%s %.3f to %.3f" $net $low $high }] {, }]"
    pdngen -ripup
    pdngen -reset
    set_voltage_domain -name CORE -power $power_net -ground $ground_net
    define_grids $feeds $island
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
