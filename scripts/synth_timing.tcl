# Worst paths of the synthesized netlist at SS with the layout constraints and ideal clocks
# sta -no_init -exit scripts/synth_timing.tcl, with NETLIST, MODULE, SDC and REPORT in the environment

set platform $::env(FLOW_HOME)/platforms/asap7
foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_LVT_SS_nldm_*]
}
foreach group {INVBUF SIMPLE AO OA SEQ} {
    foreach file [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_SLVT_SS_nldm_*] { read_liberty $file }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

read_verilog $::env(NETLIST)
link_design $::env(MODULE)
read_sdc $::env(SDC)

set report $::env(REPORT)
report_checks -path_delay max -group_path_count 10 -format end > $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_wns >> $report
report_tns >> $report
report_worst_slack -min >> $report
check_setup -verbose >> $report
