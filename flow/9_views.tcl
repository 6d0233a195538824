# Liberty model of the routed block at one corner

source [file join [file dirname [info script]] common.tcl]
set corner $::env(VIEW_CORNER)
set view_sdc [file normalize $::env(VIEW_SDC)]
set model_file [file normalize $::env(VIEW_LIB)]
set views_dir $layout_dir/views
file mkdir [file dirname $model_file]

# One corner a session, since with several loaded the fast model takes the slow clock-to-output.
read_libraries [list $corner]
read_db $layout_dir/8_final.odb
read_spef $views_dir/${level}_SS.spef
set scene [lindex [sta::scenes] 0]

# The drivers of the ports would be counted into every arc of the model, so set_driving_cell
# only records its arguments while the constraints are read. The mode's SDC sources the flow
# constraints, which a copy of the file without those lines would still read in full.
set budget_drivers {}
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} { lappend ::budget_drivers $args }
set ::clock_tree_built 1
read_sdc $view_sdc
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

write_timing_model -corner $corner -library_name [file rootname [file tail $model_file]] $model_file.raw

# Port figures of the flat routed block
# Each figure counts from the clock pin with ideal slews and no outside load, as the first entry
# of the model's tables does: setup and hold time at an input, late and early clock-to-output
# delay at an output. The ports are timed against one clock at a time.
set clock_of_port {}
foreach clock [all_clocks] {
    dict set clock_of_port [get_full_name [get_property $clock sources]] [get_name $clock]
}
set clock_ports [dict keys $clock_of_port]
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} { lappend data_inputs [get_full_name $port] }
}
set outputs [lmap port [all_outputs] { get_full_name $port }]
set_load 0 [all_outputs]
set figures {}
set sink_times {}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set_input_delay 0 -clock $clock [get_ports $data_inputs]
    set_output_delay 0 -clock $clock [get_ports $outputs]
    foreach name [concat $data_inputs $outputs] {
        set input [expr {$name in $data_inputs}]
        foreach side {max min} kind [expr {$input ? {setup hold} : {late early}}] {
            foreach edge {rise fall} {
                set key [expr {$input ? "-${edge}_from" : "-${edge}_to"}]
                foreach end [find_timing_paths $key [get_ports $name] -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
                    if {[$end is_unconstrained]} continue
                    if {[get_name [expr {$input ? [$end target_clk] : [$end startpoint_clock]}]] ne $clock_name} continue
                    set arrival [sta::time_sta_ui [$end data_arrival_time]]
                    set margin [sta::time_sta_ui [$end margin]]
                    set latency [sta::time_sta_ui [$end target_clk_delay]]
                    set figure [dict get [dict create \
                        setup [expr {$arrival + $margin - $latency}] hold [expr {$latency + $margin - $arrival}] \
                        late $arrival early $arrival] $kind]
                    set entry [list $name $clock_name $kind $edge]
                    if {![dict exists $figures $entry] || ($kind eq "early" ? $figure < [dict get $figures $entry] \
                            : $figure > [dict get $figures $entry])} {
                        dict set figures $entry $figure
                    }
                }
            }
        }
    }
}

# Clock tree delays, from the earliest and the latest sink of each clock, for either edge
foreach pin [clock_sink_pins] {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    foreach {match clock_name early late} [regexp -all -inline {\((\S+) \^\) r (\S+):(\S+)} $text] {
        lappend sink_times [list $clock_name rise] [list $early $late]
    }
    foreach {match clock_name early late} [regexp -all -inline {\((\S+) v\) r \S+:\S+ f (\S+):(\S+)} $text] {
        lappend sink_times [list $clock_name fall] [list $early $late]
    }
}
foreach {key times} $sink_times {
    lassign $key clock_name edge
    set clock [lindex [get_clocks $clock_name] 0]
    set port [get_full_name [get_property $clock sources]]
    set edge_time [sta::time_sta_ui [lindex [$clock waveform] [expr {$edge eq "rise" ? 0 : 1}]]]
    lassign [lmap time $times { expr {$time - $edge_time} }] early late
    foreach kind {tree_early tree_late} time [list $early $late] {
        set entry [list $port $clock_name $kind $edge]
        if {![dict exists $figures $entry] || ($kind eq "tree_early" ? $time < [dict get $figures $entry] \
                : $time > [dict get $figures $entry])} {
            dict set figures $entry $time
        }
    }
}

# Budget drivers into the routed port wires
# The top level loads an input's driver with the whole net as one capacitance, while behind a
# long port wire the driver sees less of it and switches sooner. Its early delay at the port,
# once into the routed wire and once into the net as one load, gives the hold time that the top
# level would otherwise miss (up to 9 ps on s_axis_pix_tdata at SS).
proc early_port_arrivals {names} {
    set arrivals {}
    foreach name $names {
        foreach edge {rise fall} {
            set end [lindex [find_timing_paths -${edge}_from [get_ports $name] -path_delay min] 0]
            if {$end eq "" || [$end is_unconstrained]} continue
            dict set arrivals [list $name $edge] [sta::time_sta_ui [[lindex [$end points] 0] arrival]]
        }
    }
    return $arrivals
}
set driver_gaps {}
if {[llength $budget_drivers]} {
    foreach arguments $budget_drivers { set_driving_cell {*}$arguments }
    set routed [early_port_arrivals $data_inputs]
    foreach name $data_inputs {
        set net [get_nets -of_objects [get_ports $name]]
        sta::set_pi_model [get_ports $name] [sta::capacitance_sta_ui [$net capacitance $scene min]] 0 0
    }
    dict for {key lumped} [early_port_arrivals $data_inputs] {
        if {[dict exists $routed $key]} {
            dict set driver_gaps $key [expr {$lumped - [dict get $routed $key]}]
        }
    }
} else {
    puts "views: [file tail $view_sdc] drives no input, so the hold times stand as the model gives them"
}

# Model arcs held against the figures
# The router's model leaves the derates out of its clock-to-output arcs, about 5% of each delay,
# and misses paths through an arc between two outputs of a cell (CON to SN of FAx1), which put
# the setup time of s_axis_qp_tvalid 11 ps short at SS. Every optimistic table is moved onto the
# flat figure at its first entry: setup and hold times by the difference, and output delays by
# the ratio, since the derates scale each delay on the path. Hold times then take the driver gap.
set tolerance 0.01
set raw_file [open $model_file.raw]
set lines [split [read -nonewline $raw_file] \n]
close $raw_file
set out_lines {}
set pin_name ""
set group {}
set table ""
set matched {}
set moved 0
set worst_move 0
set worst_gap 0
foreach line $lines {
    if {[regexp {^    pin\("(.+)"\) \{$} $line -> pin_name]} {
        set group {}
    } elseif {[regexp {^      timing\(\) \{$} $line]} {
        set group [dict create related "" type "" early 0]
    } elseif {[regexp {^        related_pin : "(.+)";$} $line -> related]} {
        dict set group related $related
    } elseif {[regexp {^        timing_type : (\w+);$} $line -> type]} {
        dict set group type $type
    } elseif {[regexp {^        sdf_cond : } $line]} {
        # The model gives its early delays in the groups with an sdf_cond.
        dict set group early 1
    } elseif {[regexp {^        (cell_rise|cell_fall|rise_constraint|fall_constraint)\(} $line -> table_name]} {
        set edge [expr {[string match *rise* $table_name] ? "rise" : "fall"}]
        set kinds {setup_rising setup hold_rising hold rising_edge late min_clock_tree_path tree_early
            max_clock_tree_path tree_late}
        set table ""
        if {[dict exists $kinds [dict get $group type]]} {
            set kind [dict get $kinds [dict get $group type]]
            if {$kind eq "late" && [dict get $group early]} { set kind early }
            set related [dict get $group related]
            # Arcs name the clock's port, the figures its clock.
            if {[string match tree_* $kind]} {
                set related [dict get $clock_of_port $pin_name]
            } elseif {[dict exists $clock_of_port $related]} {
                set related [dict get $clock_of_port $related]
            }
            set table [list $pin_name $related $kind $edge]
            set change ""
        }
    } elseif {[regexp {^        \}$} $line]} {
        set table ""
    } elseif {$table ne "" && [regexp {^( (?:values\()?")([^"]*)(".*)$} $line -> head numbers tail]} {
        set values [split $numbers ,]
        if {$change eq ""} {
            lassign $table port clock_name kind edge
            set first [lindex $values 0]
            set short 0
            if {[dict exists $figures $table]} {
                dict set matched $table 1
                set figure [dict get $figures $table]
                set short [expr {$kind eq "early" ? $first - $figure : $figure - $first}]
                # Clock tree delays are only told, so they take the figure either way.
                if {[string match tree_* $kind]} { set short [expr {abs($figure - $first)}] }
            }
            set gap 0
            if {$kind eq "hold" && [dict exists $driver_gaps [list $port $edge]]} {
                set gap [expr {max(0, [dict get $driver_gaps [list $port $edge]])}]
                set worst_gap [expr {max($worst_gap, $gap)}]
            }
            set change {add 0}
            if {$short > $tolerance} {
                incr moved
                set worst_move [expr {max($worst_move, $short)}]
                puts [format "views: %s %s %s %s moved from %.2f to %.2f ps" {*}$table $first $figure]
                set change [expr {$kind in {setup hold} ? [list add $short] : [list scale [expr {$figure / $first}]]}]
            }
            if {$gap > $tolerance} {
                set change [list add [expr {max(0, $short) + $gap}]]
            }
        }
        lassign $change how amount
        if {$how eq "scale"} {
            set values [lmap value $values { format %.2f [expr {$value * $amount}] }]
        } elseif {$amount != 0} {
            set values [lmap value $values { format %.2f [expr {$value + $amount}] }]
        }
        set line "$head[join $values ,]$tail"
    }
    lappend out_lines $line
}

# A figure that no arc of the model holds would leave a check out at the top level.
set missing {}
foreach entry [dict keys $figures] {
    if {![dict exists $matched $entry]} {
        lappend missing $entry
        puts "views: the model has no arc for [join $entry { }]"
    }
}
if {[llength $missing]} {
    error "views: [llength $missing] port figures have no arc in the model"
}

set model [open $model_file w]
puts $model [join $out_lines \n]
close $model
file delete $model_file.raw
puts [format "views: %s from %s, %d port figures, %d tables moved by up to %.2f ps, hold driver gap up to %.2f ps" \
    [file tail $model_file] [file tail $view_sdc] [dict size $figures] $moved $worst_move $worst_gap]
