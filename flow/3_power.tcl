# Power grid: rails, M5 straps, M8 and M9 mesh

source [file join [file dirname [info script]] common.tcl]
open_stage 2_scan

source [file join [file dirname [info script]] power_grid.tcl]
check_power_grid -net $power_net
check_power_grid -net $ground_net

report_stage 3_power
save_stage 3_power -def
