# Clock insertion, skew and clock-path slew of the routed block at one corner and mode
# Seen to fail on a copy of the DEF with the top levels of the core_clk tree made BUFx2_ASAP7_75t_L,
# read with an SDC that adds a 40 ps clock-path slew limit, and across both levels of dnr3 on a
# lane whose first leaf buffer was made HB4xp67_ASAP7_75t_L.

set repo_dir [file normalize [file join [file dirname [info script]] ..]]
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$repo_dir/build/layout/8_final.def"}]
set spef_file [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$repo_dir/build/layout/8_final.spef"}]
set sdc_file [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$repo_dir/constraints/dnr_$mode.sdc"}]
set report_file $::env(CHECK_REPORT)

set insertion_limit 380.0
set skew_limit 60.0

# Libraries and layout
# With CHECK_NETLISTS the levels are read as one flat design, each with its own parasitics.
if {[info exists ::env(CHECK_NETLISTS)]} {
    source [file join [file dirname [info script]] flat_design.tcl]
} else {
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
    set lib_dir $platform_dir/lib/NLDM
    set macro_masters {fakeregfile_128x64 fakeram_256x128}
    foreach vt {LVT SLVT} {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]] 0]
        }
    }
    foreach master $macro_masters {
        read_liberty $lib_dir/$master.lib
    }

    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach flavor {L SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    foreach master $macro_masters {
        read_lef $platform_dir/lef/$master.lef
    }
    read_def $def_file

    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    read_spef $spef_file
    set block_names {}
    proc original_names {text} { return $text }
}

# Sinks by clock
# Every clock of the constraints must reach sinks, core_clk and cfg_clk at the top and the lane's
# core_clk at its own level.
set clock_names [lmap clock [all_clocks] { get_name $clock }]
set sinks [dict create]
foreach clock $clock_names { dict set sinks $clock {} }
set problems {}
set register_pins [all_registers -clock_pins]
foreach cell [get_cells -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_clock]} { lappend register_pins $pin }
    }
}
# A clock gate's latch is not a sink.
foreach pin [lsort -unique $register_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {[llength $clocks] != 1 || [lindex $clocks 0] ni $clock_names} {
        lappend problems "sink [original_names [get_full_name $pin]] has clocks '$clocks'"
        continue
    }
    dict lappend sinks [lindex $clocks 0] $pin
}

# Insertion by clock
# Late arrivals with the mode's derates, so skew is the spread of one kind of arrival.
set rows {}
set extremes {}
set everything {}
dict for {clock pins} $sinks {
    if {[llength $pins] == 0} {
        lappend problems "$clock has no sinks"
        continue
    }
    set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
    lappend everything {*}$arrivals
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    lappend rows [list $clock [llength $pins] $low $high $mean [expr {$high - $low}]]

    # Registers and macro clock pins apart, for the integration notes
    # An ECO's new sinks get a row of their own where CHECK_NEW_SINKS gives their instance pattern.
    # Sinks inside the hardened blocks get a row of their own too, which shows the spread between levels.
    set kinds {reg macro}
    if {[info exists ::env(CHECK_NEW_SINKS)] && $::env(CHECK_NEW_SINKS) ne ""} { lappend kinds new }
    if {[dict size $block_names] > 0} { lappend kinds block }
    foreach kind $kinds {
        set part {}
        foreach pin $pins time $arrivals {
            set cell [get_cells -of_objects $pin]
            if {$kind eq "new"} {
                if {[string match $::env(CHECK_NEW_SINKS) [get_full_name $cell]]} { lappend part $time }
                continue
            }
            if {$kind eq "block"} {
                if {[dict exists $block_names [lindex [split [get_full_name $pin] /] 0]]} { lappend part $time }
                continue
            }
            set macro [string match fake* [get_property $cell ref_name]]
            if {$macro == ($kind eq "macro")} { lappend part $time }
        }
        if {[llength $part] == 0} continue
        set part_low [tcl::mathfunc::min {*}$part]
        set part_high [tcl::mathfunc::max {*}$part]
        lappend rows [list $clock/$kind [llength $part] $part_low $part_high \
            [expr {[tcl::mathop::+ {*}$part] / [llength $part]}] [expr {$part_high - $part_low}]]
    }
    set earliest [original_names [get_full_name [lindex $pins [lsearch -exact -real $arrivals $low]]]]
    set latest [original_names [get_full_name [lindex $pins [lsearch -exact -real $arrivals $high]]]]
    lappend extremes [format "%s earliest %.1f ps at %s, latest %.1f ps at %s" $clock $low $earliest $high $latest]
    if {$high > $insertion_limit} {
        lappend problems [format "%s insertion %.1f ps at %s over %.0f ps" $clock $high $latest $insertion_limit]
    }
    if {$high - $low > $skew_limit} {
        lappend problems [format "%s skew %.1f ps over %.0f ps" $clock [expr {$high - $low}] $skew_limit]
    }
}
if {[llength $everything] > 0} {
    set low [tcl::mathfunc::min {*}$everything]
    set high [tcl::mathfunc::max {*}$everything]
    lappend rows [list both [llength $everything] $low $high [expr {[tcl::mathop::+ {*}$everything] / [llength $everything]}] [expr {$high - $low}]]
    if {[llength $clock_names] > 1 && $high - $low > $skew_limit} {
        lappend problems [format "skew between %s %.1f ps over %.0f ps" [join $clock_names " and "] [expr {$high - $low}] $skew_limit]
    }
}

# Clock-path slew, where the constraints bound it
# The limit is read from the SDC text and the files that it sources beside it, since the timer
# keeps no query for it.
set slew_limit ""
set sdc_text ""
set sdc_files [list $sdc_file]
while {[llength $sdc_files] > 0} {
    set sdc_files [lassign $sdc_files file]
    set channel [open $file]
    set text [read $channel]
    close $channel
    append sdc_text $text "\n"
    foreach {-> name} [regexp -all -inline -line {^\s*source\s.*?(\w+\.sdc)\]?\s*$} $text] {
        lappend sdc_files [file join [file dirname $file] $name]
    }
}
foreach line [regexp -all -inline -line {^\s*set_max_transition\s.*-clock_path.*$} $sdc_text] {
    foreach word $line {
        if {[string is double -strict $word]} {
            if {$slew_limit eq "" || $word < $slew_limit} { set slew_limit $word }
        }
    }
}

# Every pin from the clock ports to the sinks, buffers, gates and the blocks' trees among them
set slew_worst ""
if {$slew_limit ne ""} {
    set slew_count 0
    set slew_misses 0
    set slew_worst 0.0
    set slew_worst_pin none
    dict for {clock pins} $sinks {
        # A net stands for its drivers, so the walk starts at the last buffer or gate of each sink.
        foreach pin [lsort -unique [concat $pins [get_fanin -flat -to [get_nets -of_objects $pins]]]] {
            incr slew_count
            set slew [get_property $pin slew_max]
            if {$slew > $slew_worst} {
                set slew_worst $slew
                set slew_worst_pin [original_names [get_full_name $pin]]
            }
            if {$slew > $slew_limit && [incr slew_misses] <= 20} {
                lappend problems [format "%s slew %.1f ps at %s over %s ps" $clock $slew [original_names [get_full_name $pin]] $slew_limit]
            }
        }
    }
    if {$slew_misses > 20} {
        lappend problems "[expr {$slew_misses - 20}] more clock pins over the slew limit"
    }
}

# Report
set channel [open $report_file w]
puts $channel [format "%-14s %-5s %-6s %7s %8s %8s %8s %8s" clock mode corner sinks min_ps max_ps mean_ps skew_ps]
foreach row $rows {
    lassign $row clock count low high mean skew
    puts $channel [format "%-14s %-5s %-6s %7d %8.1f %8.1f %8.1f %8.1f" $clock $mode $corner $count $low $high $mean $skew]
}
foreach line $extremes {
    puts $channel $line
}
if {$slew_limit eq ""} {
    puts $channel "clock-path slew: no set_max_transition -clock_path in $sdc_file"
} else {
    puts $channel [format "clock-path slew: worst %.1f ps at %s over %d pins, limit %s ps" $slew_worst $slew_worst_pin $slew_count $slew_limit]
}
foreach problem $problems {
    puts $channel "FAIL $problem"
}
puts $channel [expr {[llength $problems] == 0 ? "PASS clock tree $mode $corner" : "FAIL clock tree $mode $corner: [llength $problems] problems"}]
close $channel

set channel [open $report_file]
puts -nonewline [read $channel]
close $channel
if {[llength $problems] > 0} {
    exit 1
}
