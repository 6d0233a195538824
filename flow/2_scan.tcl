# Scan flops: every flop becomes its scan twin with SE on scan_en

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

report_stage 2_scan
save_stage 2_scan -def
