# Release 1.1's synthesized netlist with functional ECO 1's patch, the synthesis-level netlist of
# release 1.2 that sign-off compares the ECO's routed netlist with
#
# The patch is applied as the layout stage applies it, without scan, clock tree or places: new
# cells keep their synthesized masters and their clocks on the clock ports, and the logic left
# without loads is swept.

source [file join [file dirname [info script]] .. flow settings.tcl]
set eco_dir [file normalize $::env(ECO_DIR)]
set released_netlist $::env(RELEASED_NETLIST)
set out_netlist $::env(ECO_NETLIST)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
}
read_verilog $released_netlist
link_design $design

set block [ord::get_db_block]
set db [ord::get_db]
source $eco_dir/patch.tcl

proc is_flop {master_name} {
    regexp {^(DFF|SDF)} $master_name
}

proc odb_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc eco_net {name} {
    set name [odb_name $name]
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
    return $net
}

proc pin_net {reference} {
    set slash [string last / $reference]
    set inst [$::block findInst [string range $reference 0 $slash-1]]
    if {$inst eq "NULL"} { error "eco netlist: $reference is not in the released netlist" }
    set net [[$inst findITerm [string range $reference $slash+1 end]] getNet]
    if {$net eq "NULL"} { error "eco netlist: $reference has no net" }
    return $net
}

# New cells and their connections
set added [dict create]
foreach entry $eco_cells {
    lassign $entry name master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "eco netlist: no master $master_name for $name" }
    if {[$block findInst [odb_name $name]] ne "NULL"} { error "eco netlist: $name is in the released netlist" }
    dict set added $name [odb::dbInst_create $block $master [odb_name $name]]
}
foreach entry $eco_pins {
    lassign $entry name pin kind value
    set iterm [[dict get $added $name] findITerm $pin]
    switch $kind {
        net { $iterm connect [eco_net $value] }
        pin { $iterm connect [pin_net $value] }
        port - clock { $iterm connect [[$block findBTerm $value] getNet] }
        default { error "eco netlist: unknown connection $kind for $name/$pin" }
    }
}

# Changed inputs of released registers
set old_nets {}
foreach entry $eco_reconnect {
    lassign $entry name pin kind value
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco netlist: $name is not in the released netlist" }
    set iterm [$inst findITerm $pin]
    lappend old_nets [[$iterm getNet] getName]
    $iterm disconnect
    switch $kind {
        net { $iterm connect [eco_net $value] }
        pin { $iterm connect [pin_net $value] }
        default { error "eco netlist: $name/$pin cannot take a $kind" }
    }
}

# Logic left without loads
set removed 0
while {[llength $old_nets]} {
    set next_names {}
    foreach net_name [lsort -unique $old_nets] {
        set net [$block findNet $net_name]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} { incr loads }
        }
        if {$loads} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[is_flop $master_name] || [string match ICG* $master_name] || [[$inst getMaster] isBlock]} continue
        foreach term [$inst getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend next_names [[$term getNet] getName] }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
    }
    set old_nets $next_names
}

write_verilog $out_netlist
puts "eco netlist: [dict size $added] cells added, $removed cells without loads removed, written to $out_netlist"
