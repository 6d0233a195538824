# Stand-alone SDC of one mode and corner, with the port budgets' clock reference written as numbers

source [file join [file dirname [info script]] common.tcl]
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set corner_name [dict get {slow SS typical TT fast FF} $corner]
set views_dir $layout_dir/views

read_libraries [list $corner]
read_db $layout_dir/8_final.odb
read_spef $views_dir/${level}_SS.spef
set ::clock_tree_built 1
read_sdc $repo_dir/constraints/${level}_$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -digits 3 $views_dir/${level}_${mode}_$corner_name.resolved

# Port slacks under the original constraints, for scripts/check_sdc.tcl
source $repo_dir/scripts/port_slacks.tcl
write_port_slacks $views_dir/ports_${mode}_$corner_name.tsv

# Reference registers
# A port delay with -reference_pin counts from the clock arrival at that register, late for input
# max and output min and early for the other two. The stand-alone file writes exactly those into
# the delays. It drops only the credit for the clock path that an output's register shares with
# the reference, so its output slacks are that much smaller.
set resolved_file [open $views_dir/${level}_${mode}_$corner_name.resolved]
set resolved_lines [split [read $resolved_file] \n]
close $resolved_file
set arrivals {}
foreach line $resolved_lines {
    if {![regexp {\-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{(.*)\}\] \[get_ports} $line -> clock_name pin_name]} continue
    if {[dict exists $arrivals $pin_name]} continue
    with_output_to_variable text { report_arrival -scene $corner -digits 3 [get_pins $pin_name] }
    if {![regexp "\\($clock_name \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        error "sdc: no rising arrival of $clock_name at $pin_name"
    }
    set mean [mean_clock_arrival $clock_name]
    dict set arrivals $pin_name [list $clock_name $early $late $mean]
    puts [format "sdc: %s at %s reference %s early %.3f late %.3f mean %.3f" \
        $clock_name $corner_name $pin_name $early $late $mean]
}
if {![dict size $arrivals]} {
    error "sdc: constraints/${level}_$mode.sdc gave no port delay a reference register"
}

# Delays and other port commands are written once a port. Commands that differ only in the port
# are joined into one, in the order of the first port.
set groups {}
set order {}
foreach line $resolved_lines {
    if {$line eq "" || [string match #* $line] || $line eq "current_design $design"} continue
    if {[regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{(.*)\}\] (\[get_ports .*\])$} \
            $line -> command direction value options pin_name ports]} {
        if {![dict exists $arrivals $pin_name]} {
            error "sdc: $command refers to $pin_name, which is no reference register of a clock"
        }
        lassign [dict get $arrivals $pin_name] clock_name early late
        # A delay given for both sides is split, since each side takes another arrival.
        set sides {}
        foreach side {-max -min} {
            if {[regexp "(^| )${side}( |\$)" $options]} { lappend sides $side }
        }
        set split [expr {![llength $sides]}]
        if {$split} { set sides {-max -min} }
        set lines {}
        foreach side $sides {
            set late_side [expr {($side eq "-max") == ($direction eq "input")}]
            set arrival [expr {$late_side ? $late : $early}]
            set delay [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
            set side_options [expr {$split ? "$options $side" : $options}]
            lappend lines [format "%s %.3f %s %s" $command $delay $side_options $ports]
        }
    } else {
        set lines [list $line]
    }
    foreach line $lines {
        if {[regexp {^(.*) \[get_ports \{(.*)\}\]$} $line -> head port]} {
            if {![dict exists $groups $head]} { lappend order $head }
            dict lappend groups $head $port
        } else {
            lappend order $line
        }
    }
}

# Whole buses are written as one pattern.
set bus_widths {}
foreach port [concat [all_inputs] [all_outputs]] {
    if {[regexp {^(\w+)\[\d+\]$} [get_full_name $port] -> base]} { dict incr bus_widths $base }
}
proc port_patterns {names} {
    set counts {}
    foreach name $names {
        if {[regexp {^(\w+)\[\d+\]$} $name -> base]} { dict incr counts $base }
    }
    set patterns {}
    foreach name $names {
        if {[regexp {^(\w+)\[\d+\]$} $name -> base] && [dict get $counts $base] == [dict get $::bus_widths $base]} {
            if {"$base\[*\]" ni $patterns} { lappend patterns "$base\[*\]" }
        } else {
            lappend patterns $name
        }
    }
    return $patterns
}
file delete $views_dir/${level}_${mode}_$corner_name.resolved

# Stand-alone file
set sdc_out [open $views_dir/${level}_${mode}_$corner_name.sdc w]
puts $sdc_out "# $level $mode mode at $corner_name on the routed layout (ps, fF)"
puts $sdc_out "# Written by flow/9_sdc.tcl from constraints/${level}_$mode.sdc. Port budgets count from the mean clock"
puts $sdc_out "# arrival at the registers. Each input delay adds the arrival at the register nearest that mean"
puts $sdc_out "# (late for -max, early for -min), and each output delay takes it off (early for -max, late for -min):"
dict for {pin_name values} $arrivals {
    lassign $values clock_name early late mean
    puts $sdc_out [format "#   %s mean %.3f, early %.3f and late %.3f at %s" $clock_name $mean $early $late $pin_name]
}
puts $sdc_out "current_design $design"
foreach head $order {
    # Cells in the libraries of any top level
    regsub -all {get_lib_cells \{\S+/(\S+)\}} $head {get_lib_cells {*/\1}} head
    if {[dict exists $groups $head]} {
        puts $sdc_out "$head \[get_ports {[port_patterns [dict get $groups $head]]}\]"
    } else {
        puts $sdc_out $head
    }
}
close $sdc_out
