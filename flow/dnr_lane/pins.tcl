# Lane pins: inputs, counts and scan west, weighted rows east, clock at the middle of the west edge

# Pins stay 2.16 um clear of the die's corners.
set low [expr {$core_lly + $core_margin}]
set high [expr {$core_ury - $core_margin}]

# The clock takes the middle slot of the west edge, so that the tree's root is central.
set west [ports_in_order $west_pins]
set west [linsert $west [expr {[llength $west] / 2}] $clock_port]
place_edge_pins $west west $pin_layer_west $low $high

place_edge_pins [ports_in_order $east_pins] east $pin_layer_east $low $high

# Every port must have its place.
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
    error "pins: [llength $unplaced] ports have no place, such as [lrange $unplaced 0 4]"
}
