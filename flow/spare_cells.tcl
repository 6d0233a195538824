# Spare cells for metal-only changes, sourced by the scan stage once the flops are swapped

# Every spare cell is named spare_GG_KIND_N (spare_07_nand2_0), so that a change finds the group
# nearest its logic with get_cells spare_*_nand2_*. The gates' inputs sit on the group's tie
# cell and their outputs stay open. The spare flops are scan flops on the first scan clock: they
# join the chains and the clock tree, and only their D input is tied.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Group size and count
set group_width 0
set group_area 0.0
set group_cells [concat [list tie $spare_tie 1] $spare_group]
foreach {kind master_name count} $group_cells {
    set master [$db findMaster $master_name]
    incr group_width [expr {$count * [$master getWidth]}]
    set group_area [expr {$group_area + $count * [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set logic_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set logic_area [expr {$logic_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core [$block getCoreArea]
set core_ratio [expr {double([$core dx]) / [$core dy]}]
set wanted [expr {max(1, round($spare_area_share * $logic_area / $group_area))}]
set grid_rows [expr {max(1, round(sqrt($wanted / $core_ratio)))}]
set grid_columns [expr {int(ceil(double($wanted) / $grid_rows))}]

# Free spans of each row, between the cells already placed
set placed_boxes {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} { lappend placed_boxes [$inst getBBox] }
}
set row_spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set taken {}
    foreach cell $placed_boxes {
        if {[$cell yMin] >= [$box yMax] || [$cell yMax] <= [$box yMin]} continue
        if {[$cell xMax] <= [$box xMin] || [$cell xMin] >= [$box xMax]} continue
        lappend taken [list [$cell xMin] [$cell xMax]]
    }
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$area yMin] >= [$box yMax] || [$area yMax] <= [$box yMin]} continue
        lappend taken [list [$area xMin] [$area xMax]]
    }
    lappend row_spans [list $row [lsort -integer -index 0 $taken]]
}

# First site from x on where the row has the group's width free, or nothing
proc free_site {row taken x width} {
    set site [[$row getSite] getWidth]
    lassign [$row getOrigin] origin_x
    set row_end [[$row getBBox] xMax]
    set x [expr {$origin_x + int(ceil(double(max($x, $origin_x) - $origin_x) / $site)) * $site}]
    foreach span $taken {
        lassign $span low high
        if {$high <= $x} continue
        if {$low >= $x + $width} break
        set x [expr {$origin_x + int(ceil(double($high - $origin_x) / $site)) * $site}]
    }
    expr {$x + $width <= $row_end ? $x : ""}
}

# Groups on a grid over the core, each in the nearest row with room near its grid point
set clock_net [[$block findBTerm [lindex $scan_clock_ports 0]] getNet]
set groups 0
set spare_area 0.0
for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
    for {set grid_column 0} {$grid_column < $grid_columns} {incr grid_column} {
        set x [expr {[$core xMin] + int(($grid_column + 0.5) * [$core dx] / $grid_columns) - $group_width / 2}]
        set y [expr {[$core yMin] + int(($grid_row + 0.5) * [$core dy] / $grid_rows)}]
        set ranked [lsort -integer -index 0 [lmap entry $row_spans {
            lassign $entry row taken
            list [expr {abs([lindex [$row getOrigin] 1] - $y)}] $row $taken
        }]]
        set place ""
        foreach entry [lrange $ranked 0 19] {
            lassign $entry distance row taken
            set found [free_site $row $taken $x $group_width]
            if {$found ne ""} {
                set place [list $row $found]
                break
            }
        }
        if {$place eq ""} {
            puts "spare: no room near grid point $grid_row,$grid_column, group left out"
            continue
        }
        lassign $place row x
        set name [format spare_%02d $groups]
        set low_net [odb::dbNet_create $block ${name}_low]
        set orient [$row getOrient]
        set y [lindex [$row getOrigin] 1]
        set start $x
        foreach {kind master_name count} $group_cells {
            set master [$db findMaster $master_name]
            for {set k 0} {$k < $count} {incr k} {
                set inst [odb::dbInst_create $block $master ${name}_${kind}_$k]
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                incr x [$master getWidth]
                foreach mterm [$master getMTerms] {
                    if {[$mterm getSigType] in {POWER GROUND}} continue
                    set pin [$mterm getName]
                    set iterm [$inst findITerm $pin]
                    if {$kind eq "tie"} {
                        $iterm connect $low_net
                    } elseif {[$mterm getIoType] ne "INPUT"} {
                        continue
                    } elseif {$kind eq "flop" && $pin eq "CLK"} {
                        $iterm connect $clock_net
                    } elseif {$kind eq "flop" && $pin eq "SE"} {
                        $iterm connect $scan_en_net
                    } else {
                        $iterm connect $low_net
                    }
                }
                if {$kind ne "flop"} { $inst setDoNotTouch 1 }
                set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
            }
        }
        # The row's new cells close its span for the next group.
        set index [lsearch -exact -index 0 $row_spans $row]
        set taken [lsort -integer -index 0 [concat [lindex $row_spans $index 1] [list [list $start $x]]]]
        lset row_spans $index [list $row $taken]
        incr groups
    }
}
puts [format "spare: %d groups of %.2f um2 on a %d by %d grid, %.1f um2, %.2f%% of %.1f um2 of cells" \
    $groups $group_area $grid_rows $grid_columns $spare_area [expr {100 * $spare_area / $logic_area}] $logic_area]
