# Supply grid of dnr, built by the power stage and rebuilt by the drop estimate

# Supply nets
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Standard cell grid
# The rails reach the M8 and M9 mesh through M5 straps. The M9 straps are the block's supply pins.
# Each rail's M8 and M9 straps stand at half the mesh pitch from the other rail's.
define_pdn_grid -name core -voltage_domains CORE -pins $pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch \
    -offset [expr {$m5_strap_pitch / 4}]
foreach layer {M8 M9} {
    add_pdn_stripe -grid core -layer $layer -width $mesh_strap_width -pitch $mesh_strap_pitch \
        -spacing [expr {$mesh_strap_pitch / 2 - $mesh_strap_width}] -offset $mesh_strap_offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $m5_m8_cut_pitch -max_rows $m5_m8_cut_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Macro grids
# M5 straps cross every M4 supply pin of a macro and rise to the M8 mesh. A line buffer macro
# draws about six times the current of a store macro for its area, so its straps are wider
# and denser.
foreach master $macro_masters {
    lassign [dict get $macro_straps $master] width pitch
    define_pdn_grid -name $master -macro -cells $master -voltage_domains CORE -halo $macro_halo
    add_pdn_stripe -grid $master -layer M5 -width $width -pitch $pitch -offset [expr {$pitch / 4}]
    add_pdn_connect -grid $master -layers {M4 M5}
    add_pdn_connect -grid $master -layers {M5 M8} -cut_pitch $m5_m8_cut_pitch -max_rows $m5_m8_cut_rows
}

pdngen
