# Lane grid: M1 and M2 rails, M5 straps, and the M8 mesh that carries the supply pins

# Rails and straps
# Each rail's M8 straps stand half the mesh pitch from the other rail's. The grid counts a
# stripe's offset from the core's corner to its centre line, so the offset is taken back to the
# die origin and the strap's edge to keep the straps on the top level's grid.
set mesh_offset [expr {fmod($mesh_strap_offset + $mesh_strap_width / 2 - $core_margin + 2 * $mesh_strap_pitch, $mesh_strap_pitch)}]
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch \
    -offset [expr {$m5_strap_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width $mesh_strap_width -pitch $mesh_strap_pitch \
    -spacing [expr {$mesh_strap_pitch / 2 - $mesh_strap_width}] -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $m5_m8_cut_pitch -max_rows $m5_m8_cut_rows

pdngen

# Mesh on the top level's grid
# Every M8 strap must start a whole number of pitches from the offset, measured from the die origin.
set dbu [[ord::get_db_block] getDefUnits]
set straps 0
foreach net_name [list $power_net $ground_net] {
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
            set low [expr {[$box yMin] / double($dbu)}]
            set phase [expr {fmod($low - $mesh_strap_offset + 2 * $mesh_strap_pitch, $mesh_strap_pitch / 2)}]
            if {$phase > 0.001 && $phase < $mesh_strap_pitch / 2 - 0.001} {
                error [format "power: %s strap on M8 at y %.3f um is off the %.1f um grid from %.1f um" \
                    $net_name $low $mesh_strap_pitch $mesh_strap_offset]
            }
            incr straps
        }
    }
}
puts "power: $straps M8 straps on the top level's grid"
