# Top pins: streams in west and out east, registers, clocks and resets north, scan south

# Streams in bus order
place_edge_pins [ports_in_order $west_pins] west $west_pin_layer \
    [expr {$core_lly + $pin_corner_keepout}] [expr {$core_ury - $pin_corner_keepout}]
place_edge_pins [ports_in_order $east_pins] east $east_pin_layer \
    [expr {$store_top + $macro_halo + $pin_corner_keepout}] [expr {$core_ury - $pin_corner_keepout}]

# North and south edges
# The clocks enter at the middle of the north edge, over the gap above lane 0, which carries
# their trunk to both strips. The register interface and the resets take the north edge from the
# line buffer band to the clocks, above the registers at the north end of the west strip, and
# scan uses the south edge between the band and the store.
set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [get_ports $clock_pins] \
    -region top:[expr {$middle - $clock_pin_span / 2}]-[expr {$middle + $clock_pin_span / 2}]
set north_rest {}
foreach pattern $north_pins {
    foreach port [get_ports $pattern] {
        if {[get_full_name $port] ni $clock_pins} { lappend north_rest $port }
    }
}
set_io_pin_constraint -pin_names $north_rest \
    -region top:[expr {$band_east + $pin_corner_keepout}]-[expr {$middle - $clock_pin_span}]
set_io_pin_constraint -pin_names [get_ports $south_pins] \
    -region bottom:[expr {$band_east + $pin_corner_keepout}]-[expr {$store_west - $pin_corner_keepout}]
place_pins -hor_layers $east_pin_layer -ver_layers $vertical_pin_layer -corner_avoidance $pin_corner_keepout

# Every port must have its place.
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
    error "pins: [llength $unplaced] ports have no place, such as [lrange $unplaced 0 4]"
}
