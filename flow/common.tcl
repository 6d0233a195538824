# Shared set-up of the layout stages

source [file join [file dirname [info script]] settings.tcl]

# Options that only the team's router takes come from its own file in tools/.
set cts_tool_options {}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
}
set_thread_count $layout_threads
file mkdir $layout_dir $layout_dir/reports

proc liberty_files {corner} {
    global platform_dir vt_flavors vt_lib_names kit_macros hardened_blocks repo_dir
    set lib_dir $platform_dir/lib/NLDM
    set files {}
    foreach flavor $vt_flavors {
        set vt [dict get $vt_lib_names $flavor]
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            lappend files [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]] 0]
        }
    }
    # The kit macros have a typical view only, which serves every corner.
    foreach master $kit_macros {
        lappend files $lib_dir/$master.lib
    }
    # A hardened block has a model at each corner, each made in its own session.
    foreach block $hardened_blocks {
        set corner_name [dict get {SS slow TT typical FF fast} $corner]
        set model [block_view $block ${block}_$corner_name.lib]
        lappend files $model
    }
    return $files
}

# View of a hardened block, from that level's own build folder, or from the folder that
# BLOCK_VIEW_DIR_<block> names, such as the top level's placeholder of a block not yet laid out
proc block_view {block file} {
    set path $::repo_dir/build/$block/layout/views/$file
    if {[info exists ::env(BLOCK_VIEW_DIR_$block)]} {
        set path $::env(BLOCK_VIEW_DIR_$block)/$file
    }
    if {![file exists $path]} {
        error "views: $block has no $file yet (make views LEVEL=$block)"
    }
    return $path
}

# Scan segments of a hardened block from its chain table, as a dict of chain index to
# {clock_port length inverting}, or an empty dict when the block's layout has no table yet
proc block_scan_segments {block} {
    set path $::repo_dir/build/$block/layout/views/${block}_scan_chains.txt
    if {[info exists ::env(BLOCK_VIEW_DIR_$block)]} {
        set path $::env(BLOCK_VIEW_DIR_$block)/${block}_scan_chains.txt
    }
    set segments {}
    if {![file exists $path]} { return $segments }
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {[regexp {^chain (\d+) (\S+) (\d+) ([01])$} $line -> index port length inverting]} {
            dict set segments $index [list $port $length $inverting]
        }
    }
    close $file
    return $segments
}

# Chain table for the shift simulation and the level above, one chain a header line and then one
# flop or block segment a line from scan_in to scan_out. SDFH has only QN, so every flop inverts
# the shifted data. Returns the chain lengths.
proc write_scan_chains {path chains} {
    set file [open $path w]
    puts $file "# chain index, clock, length, inverting (1 when scan_out is the inverse of scan_in shifted by length), then one flop a line from scan_in to scan_out,"
    puts $file "# or a block's segment as: segment INSTANCE INDEX LENGTH INVERTING"
    set lengths {}
    foreach chain $chains {
        lassign $chain index clock order
        set length 0
        set inverting 0
        foreach element $order {
            if {[llength $element] > 1} {
                incr length [lindex $element 3]
                set inverting [expr {$inverting ^ [lindex $element 4]}]
            } else {
                incr length
                set inverting [expr {!$inverting}]
            }
        }
        lappend lengths $length
        puts $file "chain $index $clock $length $inverting"
        foreach element $order {
            if {[llength $element] > 1} {
                lassign $element kind inst segment_index segment_length segment_inverting
                puts $file "  segment [$inst getName] $segment_index $segment_length $segment_inverting"
            } else {
                puts $file "  [$element getName]"
            }
        }
    }
    close $file
    return $lengths
}

proc read_libraries {{corners ""}} {
    if {$corners eq ""} { set corners $::timing_corners }
    define_corners {*}$corners
    foreach corner $corners {
        foreach file [liberty_files [dict get {slow SS typical TT fast FF} $corner]] {
            read_liberty -corner $corner $file
        }
    }
}

proc read_lefs {} {
    global platform_dir vt_flavors kit_macros hardened_blocks
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach flavor $vt_flavors {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    foreach master $kit_macros {
        read_lef $platform_dir/lef/$master.lef
    }
    foreach block $hardened_blocks {
        read_lef [block_view $block $block.lef]
    }
}

proc set_parasitic_models {} {
    global platform_dir cts_wire_layer m8_resistance m9_resistance signal_layers clock_layers
    source $platform_dir/setRC.tcl
    # The kit gives M8 and M9 no resistance, which stops power analysis.
    set_layer_rc -layer M8 -resistance $m8_resistance -capacitance 0.16
    set_layer_rc -layer M9 -resistance $m9_resistance -capacitance 0.16
    # Clock wires are routed on M5 and above, far less resistive than the kit's clock estimate.
    set_wire_rc -clock -layer $cts_wire_layer
}

# Estimates from the extraction rules
# With the kit's wire values and the M5 clock estimate, the tree stage read every sink's clock
# arrival 11 ps late on average and 6 ps apart from the routed figure, in both directions. Estimated
# from the extraction rules, the same tree came within 0.4 ps on average and 2.4 ps apart.
proc use_extraction_estimates {} {
    set_extraction_rules_file $::platform_dir/rcx_patterns.rules
    set_estimate_model forecast
}

# Stages behind the clock tree time port budgets against its mean arrival.
proc open_stage {name {tree_built 0}} {
    global layout_dir
    read_libraries
    read_db $layout_dir/$name.odb
    set ::clock_tree_built $tree_built
    read_constraints
    set_parasitic_models
    if {$tree_built} { use_extraction_estimates }
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc read_constraints {} {
    read_sdc $::sdc_file
    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# Every corner is annotated by name. A SPEF read once has left fast-corner hold several ps off
# the sign-off figure in other flows.
proc read_parasitics {spef} {
    foreach corner [sta::corners] {
        read_spef -corner [$corner name] $spef
    }
}

# Clock arrival at one pin, midway between early and late as the register mean counts it, or
# nothing where the clock does not rise there
proc clock_pin_arrival {pin clock corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        return ""
    }
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        return ""
    }
    expr {($early + $late) / 2}
}

# Clock sinks as the project's clock check counts them
# Every register and macro clock pin is a sink. A clock gate's latch is not, and neither is a
# hardened block's clock pin, whose registers come later by the block's own tree.
proc clock_sink_pins {} {
    set pins [all_registers -clock_pins]
    foreach cell [get_cells -filter "ref_name =~ fake*"] {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin is_clock]} { lappend pins $pin }
        }
    }
    set sinks {}
    foreach pin [lsort -unique $pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {![string match ICG* $master] && $master ni $::hardened_blocks} {
            lappend sinks $pin
        }
    }
    return $sinks
}

# Late rising arrival with the derates at each sink, as {pin clock time} triples
proc late_sink_arrivals {corner} {
    set found {}
    foreach pin [clock_sink_pins] {
        with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
        if {[regexp {\((\S+) \^\) r \S+:(\S+)} $text -> clock late] && [string is double -strict $late]} {
            lappend found [list $pin $clock $late]
        }
    }
    return $found
}

# Minimum input delays less the port hold margin, for hold repair only
proc lower_input_delays {} {
    dict for {clock patterns} $::input_port_clocks {
        set ports [get_ports -filter "direction == input" $patterns]
        set_input_delay {*}[at_mean_arrival $clock] -min -$::port_hold_margin $ports
    }
}

proc save_stage {name args} {
    global layout_dir
    write_db $layout_dir/$name.odb
    if {"-def" in $args} {
        write_def $layout_dir/$name.def
    }
    if {"-verilog" in $args} {
        write_verilog $layout_dir/$name.v
    }
}

# Scan twin of a plain flop: DFFHQNx2_ASAP7_75t_L gives SDFHx2_ASAP7_75t_L
proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
        return SDFHx${drive}_ASAP7_75t_$flavor
    }
    return ""
}

proc is_flop {master_name} {
    regexp {^(DFF|SDF)} $master_name
}

# Buffers and inverters: one signal input and one output
proc is_repeater {inst} {
    set inputs 0
    set outputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        switch [$mterm getIoType] {
            INPUT { incr inputs }
            OUTPUT { incr outputs }
        }
    }
    expr {$inputs == 1 && $outputs == 1}
}

# Pins along the west or east edge in the given order, on the tracks of one layer, evenly spread
# between low and high
proc place_edge_pins {ports edge layer low high} {
    global die_width
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set dbu [[ord::get_db_block] getDefUnits]
    set width [expr {[$tech_layer getWidth] / double($dbu)}]
    lassign [[[ord::get_db_block] findTrackGrid $tech_layer] getGridPatternY 0] origin lines pitch
    set origin [expr {$origin / double($dbu)}]
    set pitch [expr {$pitch / double($dbu)}]
    set step [expr {floor(($high - $low) / [llength $ports] / $pitch) * $pitch}]
    if {$step < 2 * $pitch} {
        error "$edge edge from $low to $high has no room for [llength $ports] pins on $layer"
    }
    set length [expr {4 * $width}]
    set x [expr {$edge eq "west" ? $length / 2 : $die_width - $length / 2}]
    set y [expr {$low + $step / 2}]
    foreach port $ports {
        set track_y [expr {$origin + round(($y - $origin) / $pitch) * $pitch}]
        place_pin -pin_name $port -layer $layer -location [list $x $track_y] \
            -pin_size [list $length $width] -force_to_die_boundary
        set y [expr {$y + $step}]
    }
}

# Port names matching the patterns, each bus in index order
proc ports_in_order {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach name [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]] {
            if {$name ni $names} { lappend names $name }
        }
    }
    return $names
}

source [file join [file dirname [info script]] report.tcl]

# Insertion of a hardened block's own tree from its clock pin, as its model carries it: the rise
# delay of the pin's min_clock_tree_path and max_clock_tree_path tables at the given input slew
proc block_tree_delays {model pin slew} {
    set file [open $model]
    set text [read $file]
    close $file
    set templates {}
    foreach {-> name index} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{[^\}]*?index_1\("([^"]*)"\)} $text] {
        dict set templates $name [split $index ,]
    }
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} { error "clock: $model has no pin $pin" }
    set delays {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $kind" $text $start]
        if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]} {
            error "clock: $model gives pin $pin no $kind table"
        }
        lappend delays [table_at [dict get $templates $template] [split $values ,] $slew]
    }
    return $delays
}

proc table_at {index values x} {
    set last [expr {[llength $index] - 1}]
    for {set i 0} {$i < $last - 1 && $x > [lindex $index $i+1]} {incr i} {}
    set x0 [lindex $index $i]
    set x1 [lindex $index $i+1]
    set y0 [lindex $values $i]
    set y1 [lindex $values $i+1]
    expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

# Clock pins of the hardened blocks, as {instance pin_name model_file} triples
proc block_clock_pins {} {
    set found {}
    foreach block $::hardened_blocks {
        set clock_pin [dict get $::block_clock_ports $block]
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] ne $block} continue
            lappend found [list $inst $clock_pin $block]
        }
    }
    return $found
}

# Clock at the registers inside each hardened block at one corner, as {pin arrival mean spread}:
# the arrival at its clock pin, midway as the register mean counts it, plus the half-sum of its
# model's tree tables at the pin's slew, and the spread of its own registers from its last stage
# report. The tables hold the earliest sink early and the latest late, so their span is no skew.
proc block_register_arrivals {corner} {
    set found {}
    foreach entry [block_clock_pins] {
        lassign $entry inst clock_pin block
        set pin [get_pins [string map {\\ ""} [$inst getName]]/$clock_pin]
        set arrival [clock_pin_arrival $pin core_clk $corner]
        if {$arrival eq ""} {
            error "clock: core_clk does not reach [get_full_name $pin]"
        }
        set slew [get_property $pin [expr {$corner eq "fast" ? "slew_min_rise" : "slew_max_rise"}]]
        lassign [block_tree_delays [block_view $block ${block}_$corner.lib] $clock_pin $slew] low high
        lappend found [list [get_full_name $pin] $arrival [expr {$arrival + ($low + $high) / 2}] \
            [block_register_spread $block $corner]]
    }
    return $found
}

proc block_register_spread {block corner} {
    set report $::repo_dir/build/$block/layout/reports/8_final.txt
    if {[info exists ::env(BLOCK_VIEW_DIR_$block)]} { return 0.0 }
    set file [open $report]
    set text [read $file]
    close $file
    if {![regexp "core_clk_latency_${corner}_ps\\s+(\\S+) \\.\\. (\\S+)," $text -> low high]} {
        error "clock: $report gives no core_clk latency at $corner"
    }
    expr {$high - $low}
}
