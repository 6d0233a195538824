# Scan flops, clock gates and spare cells: every flop becomes its scan twin, every SE pin goes on scan_en

source [file join [file dirname [info script]] common.tcl]
open_stage 1_floorplan

set block [ord::get_db_block]
set db [ord::get_db]

set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
    set scan_en_net [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en_net
}

set swapped 0
set refused {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name] || ![is_flop $name]} continue
    set twin [scan_twin $name]
    if {$twin eq ""} {
        lappend refused "[$inst getName] ($name)"
        continue
    }

    # The scan twin has two more pins, which odb's master swap refuses, so the flop is made
    # again under its own name with its nets.
    set inst_name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $twin] $inst_name]
    foreach {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_en_net
    incr swapped
}
if {[llength $refused]} {
    error "[llength $refused] flops have no scan twin, such as [lrange $refused 0 4]"
}
puts "scan: $swapped flops swapped to their scan twins"

# Clock gate test enables
# Synthesis ties the SE pin of every clock gate it infers low. Each one goes on scan_en, so that
# shift clocks every flop, and a tie cell left with no load is removed.
set gates 0
set joined 0
set ties {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    incr gates
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    if {$net eq $scan_en_net} continue
    if {$net ne "NULL"} {
        $enable disconnect
        lappend ties $net
    }
    $enable connect $scan_en_net
    incr joined
}
set removed 0
foreach net [lsort -unique $ties] {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads || [llength [$net getBTerms]]} continue
    if {[llength [lsearch -all -inline -not [lmap driver $drivers { [$driver getMaster] getName }] TIE*]]} continue
    foreach driver $drivers {
        odb::dbInst_destroy $driver
        incr removed
    }
    odb::dbNet_destroy $net
}
set open_gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm SE] getNet] ne $scan_en_net} {
        incr open_gates
    }
}
if {$open_gates} {
    error "scan: $open_gates of $gates clock gates have SE off scan_en"
}
puts "scan: $joined of $gates clock gates joined to scan_en, $removed tie cells removed"

source [file join [file dirname [info script]] spare_cells.tcl]

report_stage 2_scan
save_stage 2_scan -def
