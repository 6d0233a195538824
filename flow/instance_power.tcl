# Instance power at SS from the timer's default activity, as a table for the drop estimate
# (instance and total_w columns), until a sign-off power report of the level exists

source [file join [file dirname [info script]] common.tcl]

set stage [expr {[info exists ::env(POWER_STAGE)] ? $::env(POWER_STAGE) : "4_place"}]
set out_file $::env(POWER_OUT)
read_libraries {slow}
read_db $layout_dir/$stage.odb
set ::clock_tree_built 0
read_constraints
set_parasitic_models
estimate_parasitics -placement

# A hardened block's model carries no power, so each block's power is given by its master, in mW.
set block_watts [dict create]
if {[info exists ::env(POWER_BLOCK_MW)]} {
    foreach {master mw} $::env(POWER_BLOCK_MW) {
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] eq $master} {
                dict set block_watts [string map {\\ {}} [$inst getName]] [expr {$mw * 1e-3}]
            }
        }
    }
}

set cells [get_cells *]
with_output_to_variable text { report_power -instances $cells -digits 6 -format json }
set table [open $out_file w]
puts $table "instance\ttotal_w"
set count 0
set total 0.0
foreach {-> name watts} [regexp -all -inline {"name":\s*"([^"]+)"[^\}]*?"total":\s*([-0-9.eE+]+)} $text] {
    set name [string map {\\ {}} $name]
    if {[dict exists $block_watts $name]} { set watts [dict get $block_watts $name] }
    puts $table "$name\t$watts"
    incr count
    set total [expr {$total + $watts}]
}
close $table
if {$count == 0} {
    error "power: the timer reported no instance"
}
puts [format "power: %d instances, %.1f mW at SS" $count [expr {$total * 1e3}]]
