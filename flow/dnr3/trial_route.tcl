# Trial global route of the placed top: overflow, the nets that cross the lane column and where
# they run, and the worst setup paths by unit, before any clock tree

source [file join [file dirname [info script]] .. common.tcl]
open_stage 4_place
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set report_file $layout_dir/reports/trial_route.txt
set report [open $report_file w]

proc say {text} {
    puts $::report $text
    puts "trial: $text"
}

# Lane column
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $hardened_blocks} { lappend lanes [$inst getBBox] }
}
set column_west [tcl::mathfunc::min {*}[lmap box $lanes { $box xMin }]]
set column_east [tcl::mathfunc::max {*}[lmap box $lanes { $box xMax }]]
set column_south [tcl::mathfunc::min {*}[lmap box $lanes { $box yMin }]]
set column_north [tcl::mathfunc::max {*}[lmap box $lanes { $box yMax }]]

# Unit of an instance, from the first part of its flat name
proc unit_of {name} {
    if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} { return $unit }
    if {[regexp {^g_lane\[(\d+)\]} $name -> lane]} { return lane$lane }
    return top
}

# Nets that cross the lane column
# A net crosses when it has pins on both sides of the column. Its side pins are counted by unit,
# so the count can be held against the floorplan's estimate.
set crossing {}
set pairs [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set west {}
    set east {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] in $hardened_blocks} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [$inst getLocation] x y }
        if {$x < $column_west} { lappend west [unit_of [$inst getName]] }
        if {$x > $column_east} { lappend east [unit_of [$inst getName]] }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        if {[$box xMax] < $column_west} { lappend west port }
        if {[$box xMin] > $column_east} { lappend east port }
    }
    if {![llength $west] || ![llength $east]} continue
    lappend crossing $net
    dict incr pairs "[join [lsort -unique $west] +] / [join [lsort -unique $east] +]"
}
say [format "crossing nets: %d cross the lane column (x %.3f to %.3f um)" [llength $crossing] \
    [expr {$column_west / $dbu}] [expr {$column_east / $dbu}]]
foreach {pair count} [lsort -stride 2 -index 1 -integer -decreasing $pairs] {
    say [format "  %5d  %s" $count $pair]
}

# Global route
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
foreach {layer adjustment} $channel_layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_report $layout_dir/reports/trial_route_congestion.rpt
file delete $congestion_report
global_route -congestion_report_file $congestion_report -allow_congestion
set overflow 0
set edges 0
if {[file exists $congestion_report]} {
    set file [open $congestion_report]
    foreach line [split [read $file] \n] {
        if {[regexp {congestion:(\d+)} $line -> over]} {
            incr overflow $over
            incr edges
        }
    }
    close $file
}
say "global route: overflow $overflow on $edges reported gcell edges"

# Where the crossing nets run
# Each crossing net is sorted by the guides that lie inside the column's width: over the store,
# in a channel between two lanes, or in the gap north of the lanes.
set ways [dict create store 0 channel 0 north 0 none 0]
set layers [dict create]
foreach net $crossing {
    set way none
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        if {[$box xMax] <= $column_west || [$box xMin] >= $column_east} continue
        set middle [expr {([$box yMin] + [$box yMax]) / 2}]
        dict incr layers [[$guide getLayer] getName]
        if {$middle < $column_south} {
            set way store
        } elseif {$middle > $column_north} {
            set way north
        } elseif {$way ne "store"} {
            set way channel
        }
    }
    dict incr ways $way
}
say "crossing nets by way: [join [lmap {way count} $ways { list $way $count }] {, }]"
say "guides inside the column by layer: [join [lmap {layer count} [lsort -stride 2 $layers] { list $layer $count }] {, }]"

# Routes over the store row
# At each line where two store macros stand back to back, the global routes that pass it are
# counted by layer in three bands: over the macros, in the channel between the store and the
# lanes, and in the margin under the core. Their tracks are the capacity in that band.
set store_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} { lappend store_boxes [$inst getBBox] }
}
set store_top [tcl::mathfunc::max {*}[lmap box $store_boxes { $box yMax }]]
set cuts {}
foreach box $store_boxes {
    foreach other $store_boxes {
        if {[$box xMax] == [$other xMin]} { lappend cuts [$box xMax] }
    }
}
set core [$block getCoreArea]
set bands [list margin 0 [$core yMin] store [$core yMin] $store_top channel $store_top $column_south]
foreach cut [lsort -integer $cuts] {
    set passing [dict create]
    foreach net [$block getNets] {
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            if {[$box xMin] >= $cut || [$box xMax] <= $cut} continue
            set middle [expr {([$box yMin] + [$box yMax]) / 2}]
            foreach {band low high} $bands {
                if {$middle >= $low && $middle < $high} {
                    dict set passing "$band [[$guide getLayer] getName]" $net 1
                }
            }
        }
    }
    set line [format "routes passing x %.2f um under the lanes:" [expr {$cut / $dbu}]]
    foreach {band low high} $bands {
        set total 0
        set parts {}
        foreach key [lsort [dict keys $passing "$band *"]] {
            set count [dict size [dict get $passing $key]]
            incr total $count
            lappend parts "[lindex $key 1] $count"
        }
        append line [format " %s (%.2f um) %d \[%s\]," $band [expr {($high - $low) / $dbu}] $total [join $parts {, }]]
    }
    say [string trimright $line ,]
}

# Worst setup paths by unit
# Endpoints are taken by the unit of the register or port they end at, each with its worst
# start unit, on the global routes.
estimate_parasitics -global_routing
set period [sta::time_sta_ui [[lindex [get_clocks core_clk] 0] period]]
set worst [dict create]
set count [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    set key "[unit_of $start] -> [unit_of $end]"
    if {$slack < 0.05 * $period} { dict incr count $key }
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $slack $start $end]
    }
}
say [format "setup at SS on global routes: worst %.1f ps, TNS %.1f ps, period %.1f ps" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] $period]
say "worst path and endpoints within 5% of the period, by start and end unit:"
foreach {key entry} [lsort -stride 2 -index {1 0} -real $worst] {
    lassign $entry slack start end
    set within [expr {[dict exists $count $key] ? [dict get $count $key] : 0}]
    say [format "  %8.1f ps  %5d  %-40s %s -> %s" $slack $within $key $start $end]
}
close $report

write_db $layout_dir/trial_route.odb
