# Lane clock tree: one tree from clk, then root buffers up to the fixed insertion at SS

clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter {*}$cts_tool_options

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Fixed insertion
# The lane's model carries its insertion, and the top level's tree delivers clk that much ahead
# of its own sinks. Each buffer between the port and the tree's root adds about 20 ps at SS.
set clock_net [[$block findBTerm $clock_port] getNet]
for {set step 0} {$step < 12} {incr step} {
    set mean [mean_clock_arrival core_clk slow]
    puts [format "clock: mean register arrival at slow %.1f ps, target %.1f ps" $mean $insertion_target]
    if {$mean >= $insertion_target - $insertion_tolerance} break
    insert_buffer -buffer_cell [lindex $cts_buffers 0] -net $clock_net \
        -buffer_name clkbuf_insertion -net_name clk_insertion
    set clock_net [[$block findBTerm $clock_port] getNet]
    estimate_parasitics -placement
}
if {$mean > $insertion_target + $insertion_tolerance} {
    puts [format "clock: WARNING the mean register arrival at slow is %.1f ps, later than the %.1f ps target" $mean $insertion_target]
}
