# Top grid: rails, M5 straps, M8 mesh between the lanes, M9 mesh over everything

# Standard cell grid
# The rails reach the M8 and M9 mesh through M5 straps. The M9 straps are the block's supply pins.
# Each rail's M8 and M9 straps stand at half the mesh pitch from the other rail's. The stripes
# start from the core's corner, so the offset is taken back to the die origin.
set mesh_offset [expr {fmod($mesh_strap_offset - $core_margin + $mesh_strap_pitch, $mesh_strap_pitch)}]
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch \
    -offset [expr {$m5_strap_pitch / 4}]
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
# A lane's M8 straps are its supply pins. The grid of the lanes adds no stripe of its own: it only
# drops vias from the top's M9 straps onto those pins, and keeps the top's M8 and M5 off the lane.
foreach block_name $hardened_blocks {
    define_pdn_grid -name $block_name -macro -cells $block_name -voltage_domains CORE -halo $macro_halo
    add_pdn_connect -grid $block_name -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch
}

pdngen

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
