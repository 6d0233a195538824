# Liberty model of the routed block at one corner

source [file join [file dirname [info script]] common.tcl]
set corner $::env(VIEW_CORNER)
set views_dir $layout_dir/views
file mkdir $views_dir

# One corner a session, since with several loaded the fast model takes the slow clock-to-output.
read_libraries [list $corner]
read_db $layout_dir/8_final.odb
read_spef $views_dir/dnr_SS.spef

# The drivers of the ports would be counted into every arc of the model, so the views are
# timed from a copy of the SDC without set_driving_cell.
set source_file [open $sdc_file]
set view_sdc $views_dir/dnr_views.sdc
set view_file [open $view_sdc w]
foreach line [split [read $source_file] \n] {
    if {![string match set_driving_cell* [string trim $line]]} { puts $view_file $line }
}
close $source_file
close $view_file
set sdc_file $view_sdc
set ::clock_tree_built 1
read_constraints

write_timing_model -corner $corner -library_name dnr_$corner $views_dir/dnr_$corner.lib
