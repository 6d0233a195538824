# laypnr options for the layout stages in flow/, sourced by flow/common.tcl

# The tree builder spends skew on timing unless a bound is given.
set cts_tool_options [list -max_skew $cts_max_skew]

# Routed repair for the ECO stage: laypnr's repair_routed_timing extracts, repairs setup and
# hold, reroutes and keeps only rounds that gain. Its extraction is made -exact, because the
# default -selective prices most nets roughly (RCX-0920, about 2 % off and small nets 5 %) and
# read up to 3 ps better than the stage's full extraction. A full extraction takes 5 s here.
proc routed_repair {drc_report} {
    repair_routed_timing -setup_margin $::eco_setup_margin -hold_margin $::hold_margin \
        -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules -exact] \
        -route_args [list -output_drc $drc_report]
}
