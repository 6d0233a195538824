# Output end of the normalizer, kept by the output pins

# The FIFO and the readout gearbox stay in a band along the east edge beside the output pins,
# and the data flops of the skid entry and the output register in a box at the band's south
# end, next to m_axis_pix_tready. Every row but the flush comes back from the line buffer through
# the gearbox, and left free the placer drew the FIFO and the gearbox into the south-west corner,
# over 200 um from the output pins, whose paths then missed setup by 120 ps behind the tree.
# tready enables the data flops through clock gates, whose clock comes about 100 ps ahead of
# the flops', so those gates must stand within some 40 um of the pin. The flops that core_rst_n
# clears (tvalid, tuser, tlast and the skid's valid) and the output sequence stay free, since
# the reset pin is on the north edge over the west strip. The placer keeps other cells out of
# both boxes, so they are sized for their registers and the gates joined below. The groups are
# made here because the scan swap replaces every flop.
set output_end_width 26.0
set output_register_width 10.0
set output_register_height 32.0
set output_end_groups {
    output_end {u_normalizer.fifo* u_normalizer.staging* u_normalizer.gear*}
    output_register {u_normalizer.skid_data* u_normalizer.m_axis_pix_tdata*}
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set store_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $store_pattern [$inst getName]]} {
        set store_top [expr {max($store_top, [[$inst getBBox] yMax])}]
    }
}
if {$store_top == 0} {
    error "placement: no store macro matches $store_pattern"
}
set east [$core xMax]
set south [expr {$store_top + round($macro_halo * $dbu)}]
set split [expr {$south + round($output_register_height * $dbu)}]
set boxes [dict create \
    output_end [list [expr {$east - round($output_end_width * $dbu)}] $split $east [$core yMax]] \
    output_register [list [expr {$east - round($output_register_width * $dbu)}] $south $east $split]]

foreach {name patterns} $output_end_groups {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[dict get $boxes $name]
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        set inst_name [$inst getName]
        foreach pattern $patterns {
            if {[string match $pattern $inst_name]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    if {$count == 0} {
        error "placement: no instance matches the patterns of $name"
    }
    lassign [lmap value [dict get $boxes $name] { expr {$value / double($dbu)} }] llx lly urx ury
    puts [format "placement: %d registers of %s kept in x %.3f .. %.3f, y %.3f .. %.3f" $count $name $llx $urx $lly $ury]
}

# Logic between the output end's registers
# The FIFO's read select and the gearbox's beat select are wide AND-OR trees whose every input
# comes from registers in the band. Left outside, the trees sit along the band's west edge, and
# their 2,400 inputs crossing it overflowed global routing there. A gate joins the band's group
# when all of its inputs come from the group, which takes each tree up to the cell that also
# reads something outside.
proc group_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc join_cones {group_name} {
    set block [ord::get_db_block]
    set group [$block findGroup $group_name]
    set members [dict create]
    foreach inst [$group getInsts] { dict set members [$inst getName] 1 }
    set pending [dict keys $members]
    set added 0
    set area 0.0
    while {[llength $pending]} {
        set next {}
        foreach name $pending {
            set inst [$block findInst $name]
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach load [[$iterm getNet] getITerms] {
                    if {![$load isInputSignal]} continue
                    set candidate [$load getInst]
                    set candidate_name [$candidate getName]
                    if {[dict exists $members $candidate_name]} continue
                    set master [$candidate getMaster]
                    if {[$master isBlock] || [$candidate getGroup] ne "NULL"} continue
                    if {[regexp {^(DFF|SDF|ICG|DHL|DLL|TIE)} [$master getName]]} continue
                    set inside 1
                    set inputs 0
                    foreach input [$candidate getITerms] {
                        if {![$input isInputSignal]} continue
                        incr inputs
                        set net [$input getNet]
                        if {$net eq "NULL"} { set inside 0; break }
                        set driver [group_driver $net]
                        if {$driver eq "" || ![dict exists $members [$driver getName]]} { set inside 0; break }
                    }
                    if {!$inside || $inputs == 0} continue
                    dict set members $candidate_name 1
                    $group addInst $candidate
                    lappend next $candidate_name
                    incr added
                    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
                }
            }
        }
        set pending $next
    }
    set dbu [$block getDefUnits]
    puts [format "placement: %d gates (%.1f um2) join %s, all of whose inputs come from its registers" \
        $added [expr {$area / $dbu / $dbu}] $group_name]
}

join_cones output_end
