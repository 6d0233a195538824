# Top pins: streams in west and out east, registers, clocks and resets north, scan south

# Streams, each handshake first and then its bus in order
place_edge_pins [ports_in_order $west_pins] west $west_pin_layer \
    [expr {$core_lly + $pin_corner_keepout}] [expr {$core_ury - $pin_corner_keepout}]
place_edge_pins [ports_in_order $east_pins] east $east_pin_layer \
    [expr {$store_top + $macro_halo + $pin_corner_keepout}] [expr {$core_ury - $pin_corner_keepout}]

# North and south edges
# The clocks enter at the middle of the north edge, over the gap above lane 0, which carries
# their trunk to both strips. Scan uses the south edge between the band and the store.
set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [get_ports $clock_pins] \
    -region top:[expr {$middle - $clock_pin_span / 2}]-[expr {$middle + $clock_pin_span / 2}]
set_io_pin_constraint -pin_names [get_ports $south_pins] \
    -region bottom:[expr {$band_east + $pin_corner_keepout}]-[expr {$store_west - $pin_corner_keepout}]

# Register interface and resets
# Every other north pin stays west of the lane column. A pin over the column pulls its cells to
# whichever strip the placer reaches first, and at some seeds that put the registers, the
# statistics and half of the fetch in the north-east corner. core_rst_n sits next to the column,
# over the west strip, so that its route down the strip to the port flops has rows for buffers.
set reset_west [expr {$column_west - $reset_pin_span}]
set_io_pin_constraint -pin_names [get_ports $register_pins] \
    -region top:[expr {$core_llx + $pin_corner_keepout}]-$reset_west
set_io_pin_constraint -pin_names [get_ports core_rst_n] -region top:$reset_west-$column_west
place_pins -hor_layers $east_pin_layer -ver_layers $vertical_pin_layer -corner_avoidance $pin_corner_keepout

# Every port placed and fixed
# place_pins leaves its pins movable, and the first spread of the placement stage lets movable
# pins float. That spread decides the scan chains, so the pins are fixed here for it to see them.
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bpin [lindex [$bterm getBPins] 0]
    if {[$bpin getPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    } else {
        $bpin setPlacementStatus FIRM
    }
}
if {[llength $unplaced]} {
    error "pins: [llength $unplaced] ports have no place, such as [lrange $unplaced 0 4]"
}
