# Power grid: rails, M5 straps, M8 and M9 mesh

source [file join [file dirname [info script]] common.tcl]
open_stage 2_scan

# Supply nets
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Standard cell grid
# Rails on M1 and M2 reach the mesh through M5 straps. The M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch -offset [expr {$m5_strap_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width $upper_strap_width -pitch $upper_strap_pitch -offset [expr {$upper_strap_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $upper_strap_width -pitch $upper_strap_pitch -offset [expr {$upper_strap_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $m5_m8_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Macro grid
# Denser M5 straps cross every M4 supply pin of the macros and rise to the M8 mesh.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid macros -layer M5 -width $m5_strap_width -pitch $m5_macro_strap_pitch -offset [expr {$m5_macro_strap_pitch / 4}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch $m5_m8_cut_pitch

pdngen
check_power_grid -net $power_net
check_power_grid -net $ground_net

report_stage 3_power
save_stage 3_power -def
