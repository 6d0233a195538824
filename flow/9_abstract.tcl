# LEF abstract and netlists of the routed block

source [file join [file dirname [info script]] common.tcl]
set views_dir $layout_dir/views
file mkdir $views_dir
read_db $layout_dir/8_final.odb

# Netlists
write_verilog $views_dir/$level.v
write_verilog -include_pwr_gnd $views_dir/${level}_pwr.v

# LEF abstract
write_abstract_lef $views_dir/$level.lef

# The level above connects to the supply pins' straps only, so each supply pin must carry them.
set lef_file [open $views_dir/$level.lef]
set lef_text [read $lef_file]
close $lef_file
foreach net_name [list $power_net $ground_net] {
    if {![regexp "PIN $net_name\\n(.*?)\\n  END $net_name" $lef_text -> pin_text]} {
        error "views: the abstract has no pin $net_name"
    }
    set shapes [regexp -all "LAYER $supply_pin_layer ;" $pin_text]
    set rects [regexp -all {RECT} $pin_text]
    if {!$shapes || !$rects} {
        error "views: pin $net_name of the abstract has no $supply_pin_layer shapes"
    }
    puts "views: $net_name pin has $rects shapes on $supply_pin_layer"
}
