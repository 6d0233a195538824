# Power grid of the level

source [file join [file dirname [info script]] common.tcl]
open_stage 2_scan

# Supply nets
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

source $level_dir/power_grid.tcl
check_power_grid -net $power_net
check_power_grid -net $ground_net

report_stage 3_power
save_stage 3_power -def
