# Loads both levels as one flat design at one corner, for the checks across the hierarchy

set repo_dir [file normalize [file join [file dirname [info script]] ..]]
set corner $::env(CHECK_CORNER)
set top_module $::env(CHECK_TOP)
set netlists $::env(CHECK_NETLISTS)
set parasitics $::env(CHECK_PARASITICS)
set sdc_file $::env(CHECK_SDC)

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set macro_masters {fakeregfile_128x64 fakeram_256x128}

# Every input must be there, since a missing block would leave its instances unlinked.
foreach file [concat $netlists [dict values $parasitics] [list $sdc_file]] {
    if {![file readable $file]} {
        puts "FAIL missing input $file"
        exit 1
    }
}

# Libraries of the corner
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

# Netlists, blocks first
# read_spef -path finds no instance whose name holds escaped brackets (g_lane\[0\].u_lane), so
# the top netlist is read from a copy in which every block instance has a plain name, and the
# reports give the original names back through block_names.
set work_dir $::env(CHECK_WORK)
file mkdir $work_dir
set block_modules [lsearch -all -inline -not -exact [dict keys $parasitics] $top_module]
set block_instances [dict create]
set block_names [dict create]
foreach file $netlists {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp [format {(^|\n)module %s\M} $top_module] $text]} {
        read_verilog $file
        continue
    }
    foreach module $block_modules {
        set pattern [format {\n\s*%s\s+(\\\S+\s|\w+)\s*\(} $module]
        set names [lmap {whole name} [regexp -all -indices -inline $pattern $text] { set name }]
        if {[llength $names] == 0} {
            puts "FAIL no instance of $module in $top_module"
            exit 1
        }
        # Last first, so that the earlier indices stay valid
        set count [llength $names]
        foreach name [lreverse $names] {
            incr count -1
            set plain ${module}_$count
            set original [string trim [string range $text {*}$name]]
            set text [string replace $text {*}$name "$plain "]
            dict set block_names $plain [string map {\\ {}} $original]
        }
        dict set block_instances $module [lmap index [lsearch -all $names *] { format %s_%d $module $index }]
    }
    set copy $work_dir/[file tail $file]
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    read_verilog $copy
}
link_design -hier $top_module

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# The top's constraints leave setup from scan_in untimed up to the lanes' scan_in pins, which the
# top reads as block pins. Here those are hierarchical pins of the renamed instances, and the
# paths end at flops inside the lanes, so the same exception is set through the pins.
set channel [open $sdc_file]
set sdc_text [read $channel]
close $channel
foreach name [regexp -all -inline -- {source \[file join \[file dirname \[info script\]\] (\S+)\]} $sdc_text] {
    if {[string match *.sdc $name] && [file exists [file join [file dirname $sdc_file] $name]]} {
        set channel [open [file join [file dirname $sdc_file] $name]]
        append sdc_text [read $channel]
        close $channel
    }
}
if {[string first {-to [get_pins {g_lane[*].u_lane/scan_in[*]}]} $sdc_text] >= 0} {
    foreach plain [dict keys $block_names] {
        set pins [get_pins -quiet $plain/scan_in*]
        if {[llength $pins] == 0} {
            puts "FAIL no scan_in pin on $plain"
            exit 1
        }
        set_false_path -setup -from [get_ports scan_in*] -through $pins
    }
}

# Parasitics, the top's as they stand and each block's under every instance path
dict for {module spef} $parasitics {
    if {$module eq $top_module} {
        read_spef $spef
    } else {
        foreach path [dict get $block_instances $module] {
            read_spef -path $path $spef
        }
    }
}

# Names in reports, with each block instance's original name
proc original_names {text} {
    set map {}
    dict for {plain original} $::block_names { lappend map $plain/ $original/ }
    string map $map $text
}
