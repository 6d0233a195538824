# Fill, final netlist, DEF and parasitics

source [file join [file dirname [info script]] common.tcl]
open_stage 7_eco 1

# Fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# Final views before extraction
save_stage 8_final -def -verilog

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/8_final.spef
read_parasitics $layout_dir/8_final.spef
report_stage 8_final -paths 10
