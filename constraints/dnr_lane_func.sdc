# dnr_lane functional sign-off mode at 1.41 GHz: the layout constraints with scan held off

set core_period 709.2
source [file join [file dirname [info script]] dnr_lane_flow.sdc]

# Scan shift is off in functional mode. The layout leaves scan_en free so that shift paths get
# hold repair.
set_case_analysis 0 [get_ports scan_en]
