# laypnr options for the layout stages in flow/, sourced by flow/common.tcl

# The tree builder spends skew on timing unless a bound is given.
set cts_tool_options [list -max_skew $cts_max_skew]
