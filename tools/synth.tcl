# gatesyn script of a level: gatesyn tools/synth.tcl -out DIR -threads N [-name LEVEL -top T -sdc FILE -resets PORTS -blackbox MODULES -block_libs FILES] SOURCES..

set options [dict create -top dnr -sdc constraints/dnr_flow.sdc -resets {core_rst_n cfg_rst_n} -threads 1 -blackbox {} -block_libs {}]
while {[string match -* [lindex $argv 0]]} {
    set argv [lassign $argv option value]
    dict set options $option $value
}
set out [dict get $options -out]
set top [dict get $options -top]
set name [expr {[dict exists $options -name] ? [dict get $options -name] : $top}]
set sources $argv

file delete -force $out/stages
file mkdir $out/stages
set_thread_count [dict get $options -threads]

# Libraries
# The first Vt read gives the flops and clock buffers. The macros come last because the first
# file sets the units (ps), and theirs are in ns.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_LVT_SS_nldm_*]
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# Hardened blocks
# A block named by -blackbox stays one instance. Until its own timing model is given by
# -block_libs, synthesis guesses its pin times from the period and counts its pins as loads only.
set blackboxes [dict get $options -blackbox]
foreach file [dict get $options -block_libs] {
    read_liberty $file
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef $platform/lef/fakeram_256x128.lef

# Cells
# DFFHQx4 has no scan twin, and scan insertion swaps every flop for SDFH after the floorplan.
set_dont_use {DFFHQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Registers
# Sign-off pairs registers with the RTL by name, so none may be joined, dropped or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Hierarchy
# Units stay apart only to be counted; logic is still optimised across their borders.
set_keep_hierarchy -all -across

# RTL and constraints
set box_options {}
foreach module $blackboxes {
    lappend box_options -blackbox $module
}
read_rtl -top $top {*}$box_options {*}$sources
set_reset_inputs [dict get $options -resets]
read_sdc -read_dir /opt/signoff [dict get $options -sdc]

# The lane and tile row gates must survive even where synthesis could prove one always open.
foreach cell [all_registers -cells] { set is_register([get_full_name $cell]) 1 }
set clock_gates {}
foreach cell [get_cells -hierarchical *] {
    if {[info exists is_register([get_full_name $cell])]} continue
    if {[string match ICG* [get_property $cell ref_name]]} { lappend clock_gates $cell }
}
set_dont_touch $clock_gates

# Units by top-level instance, taken before the kept modules dissolve into the flat netlist
set unit_module [dict create]
foreach instance [get_cells -filter "is_hierarchical == true" *] {
    dict set unit_module [get_full_name $instance] [get_property $instance ref_name]
}

# Clock gates
# Enables of eight bits or more become ICG cells in place of a multiplexer on every flop, which
# takes about 20,000 cells off the block. Their SE pins come out tied low, and the scan stage
# joins them to scan_en.
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 8

synthesize -stages $out/stages

# Netlist and reports
write_netlist -flat -paths $out/$name.v
write_register_record -flat $out/registers.tsv
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage -flat > $out/cell_usage.txt
report_self_check > $out/self_check.txt

# Counts by unit
set kinds {cells logic flops gates macros slvt cell_area macro_area blocks}
set units [list $top {*}[lsort [dict keys $unit_module]] total]
foreach unit $units {
    foreach kind $kinds { set count($unit,$kind) 0 }
}
foreach cell [get_cells *] {
    set type [get_property $cell ref_name]
    set prefix [lindex [split [get_full_name $cell] /] 0]
    set unit [expr {[dict exists $unit_module $prefix] ? $prefix : $top}]
    if {$type in $blackboxes} {
        foreach key [list $unit total] { incr count($key,blocks) }
        continue
    }
    foreach key [list $unit total] {
        incr count($key,cells)
        if {![regexp {^(BUF|HB|TIE)} $type]} { incr count($key,logic) }
        if {[regexp {^(DFF|SDF)} $type]} { incr count($key,flops) }
        if {[regexp {^ICG} $type]} { incr count($key,gates) }
        if {[regexp {^fake} $type]} { incr count($key,macros) }
        if {[regexp {_SL$} $type]} { incr count($key,slvt) }
        set area_kind [expr {[regexp {^fake} $type] ? "macro_area" : "cell_area"}]
        set count($key,$area_kind) [expr {$count($key,$area_kind) + [get_property $cell area]}]
    }
}

set table [open $out/units.tsv w]
puts $table [join [list unit module {*}$kinds] \t]
foreach unit $units {
    set module [expr {[dict exists $unit_module $unit] ? [dict get $unit_module $unit] : $unit}]
    set row [list $unit $module]
    foreach kind $kinds {
        if {[string match *_area $kind]} {
            lappend row [format %.1f $count($unit,$kind)]
        } else {
            lappend row $count($unit,$kind)
        }
    }
    puts $table [join $row \t]
}
close $table
