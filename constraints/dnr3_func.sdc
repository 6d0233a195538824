# dnr3 functional sign-off mode at 1.41 GHz: the layout constraints with scan held off

source [file join [file dirname [info script]] dnr3_flow.sdc]

# Scan shift is off in functional mode. The layout leaves scan_en free so that the shift paths
# through the clock gates, the lanes' own gates among them, get hold repair.
set_case_analysis 0 [get_ports scan_en]
