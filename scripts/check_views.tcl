# The Liberty model of one corner read as the top level reads it, with the block's LEF

source [file join [file dirname [info script]] .. flow settings.tcl]
set corner $::env(VIEW_CORNER)
set corner_name [dict get {slow SS typical TT fast FF} $corner]
set model_file $::env(VIEW_LIB)
set view_sdc $::env(VIEW_SDC)
set check_file $::env(VIEW_CHECK)
set views_dir $layout_dir/views

# Libraries and abstract
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $views_dir/$level.lef
read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${corner_name}_nldm_*]] 0]
read_liberty $model_file

# Top level with one instance of the block, its ports named as the block's
set widths {}
set directions {}
set lef_file [open $views_dir/$level.lef]
set pin_name ""
foreach line [split [read $lef_file] \n] {
    if {[regexp {^  PIN (\S+)$} $line -> pin_name]} continue
    if {$pin_name ne "" && [regexp {^    DIRECTION (\S+) ;} $line -> direction]} {
        if {[regexp {^(\w+)\[(\d+)\]$} $pin_name -> base index]} {
            dict set widths $base [expr {max($index + 1, [expr {[dict exists $widths $base] ? [dict get $widths $base] : 0}])}]
        } else {
            set base $pin_name
            dict set widths $base 0
        }
        dict set directions $base [string tolower $direction]
        set pin_name ""
    }
}
close $lef_file
foreach supply [list $power_net $ground_net] {
    dict unset widths $supply
    dict unset directions $supply
}
set top_verilog [file rootname $check_file]_top.v
set top_file [open $top_verilog w]
puts $top_file "module ${design}_top ([join [dict keys $widths] {, }]);"
dict for {base width} $widths {
    set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $top_file "  [dict get $directions $base] $range$base;"
}
puts $top_file "  $design u_block ([join [lmap base [dict keys $widths] { string cat . $base ( $base ) }] {, }]);"
puts $top_file "endmodule"
close $top_file
read_verilog $top_verilog
link_design ${design}_top

# Constraints
# The stand-alone SDC of the corner gives clocks, drivers, loads, derates and the port delays.
# The derates of the macros are left out with the block. The model already holds the block's
# own derates, so they are taken off its arcs, while the drivers at the ports keep theirs.
set source_file [open $view_sdc]
set top_sdc [file rootname $check_file].sdc
set top_sdc_file [open $top_sdc w]
foreach line [split [read $source_file] \n] {
    if {[regexp {^current_design } $line] || [regexp {^set_timing_derate .*get_lib_cells} $line]} continue
    puts $top_sdc_file $line
}
close $source_file
close $top_sdc_file
read_sdc $top_sdc
set_timing_derate -early -cell_delay 1.0 [get_lib_cells */$design]
set_timing_derate -late -cell_delay 1.0 [get_lib_cells */$design]

# Model figures and slack at every port
# For an input the figure is the model's setup or hold time, and for an output the clock-to-output
# delay from the block's clock pin, late for setup and early for hold.
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set lines {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $clock_ports} continue
    set key [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach side {max min} check {setup hold} {
        set ends [sta::find_timing_paths $key $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        set ends [lsearch -all -inline -not [lmap end $ends { expr {[$end is_unconstrained] ? "" : $end} }] ""]
        if {![llength $ends]} {
            lappend lines [join [list $name $direction $check - - -] \t]
            continue
        }
        set end [lindex [lsort -command {apply {{a b} { expr {[$a slack] < [$b slack] ? -1 : 1} }}} $ends] 0]
        if {$direction eq "input"} {
            set figure [sta::time_sta_ui [$end margin]]
        } else {
            set figure [sta::time_sta_ui [expr {[$end data_arrival_time] - [$end source_clk_latency]}]]
        }
        set clock_name [get_name [$end target_clk]]
        lappend lines [join [list $name $direction $check $clock_name [format %.1f $figure] \
            [format %.1f [sta::time_sta_ui [$end slack]]]] \t]
    }
}
set out [open $check_file w]
puts $out [join [lsort $lines] \n]
close $out
puts "check_views: [file tail $model_file] timed at [expr {[llength $lines] / 2}] ports with [file tail $view_sdc]"
