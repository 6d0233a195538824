# laypnr options for the layout stages in flow/, sourced by flow/common.tcl

# The tree builder spends skew on timing unless a bound is given.
set cts_tool_options [list -max_skew $cts_max_skew]

# Routed repair for the ECO stage: laypnr's repair_routed_timing extracts, repairs setup and
# hold, reroutes and keeps only rounds that gain.
proc routed_repair {drc_report} {
    repair_routed_timing -setup_margin $::eco_setup_margin -hold_margin $::hold_margin \
        -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules] \
        -route_args [list -output_drc $drc_report]
}
