# Parasitics of the routed block as sign-off extracts them

# The router's own extractor reads about 17% more capacitance a net on this layout than the
# sign-off extractor, so the hand-off SPEF is extracted here from the DEF by the open tool, with
# the same rules and cut resistances as sign-off.
source [file join [file dirname [info script]] settings.tcl]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master $kit_macros {
    read_lef $platform_dir/lef/$master.lef
}
foreach block $hardened_blocks {
    read_lef $repo_dir/build/$block/layout/views/$block.lef
}
read_def $layout_dir/8_final.def

# Cut resistances
# The technology LEF gives the cuts none. V9 is left as it is, since nothing is drawn above M9.
dict for {layer ohms} $grid_resistance {
    if {[string match V* $layer]} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file mkdir $layout_dir/views
write_spef $layout_dir/views/${level}_SS.spef
