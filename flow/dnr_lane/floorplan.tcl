# Lane floorplan: one band of rows with no macro, sized by the starting utilization

# Outline against the netlist
# The outline is set in the settings. A netlist whose cells, at their scan size, would fill the
# core more than a point away from the starting utilization asks for new coordinates.
set utilization [expr {$cell_area / ($core_width * $core_height)}]
puts [format "floorplan: %.1f um2 of cells at scan size need %.1f um2 of core at %.0f%%, the core has %.1f um2 (%.2f%%)" \
    $cell_area [expr {$cell_area / $target_utilization}] [expr {100 * $target_utilization}] \
    [expr {$core_width * $core_height}] [expr {100 * $utilization}]]
if {abs($utilization - $target_utilization) > 0.01} {
    puts "floorplan: WARNING the outline is more than a point away from [expr {100 * $target_utilization}]% for this netlist"
}
