# Layout pictures from a DEF, in openroad with QT_QPA_PLATFORM=offscreen and PICTURE_* settings

source [file join [file dirname [info script]] .. flow settings.tcl]

set kind [expr {[info exists ::env(PICTURE_KIND)] ? $::env(PICTURE_KIND) : "layout"}]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master $kit_macros {
    read_lef $platform_dir/lef/$master.lef
}
foreach block $hardened_blocks {
    set views $repo_dir/build/$block/layout/views
    if {[info exists ::env(BLOCK_VIEW_DIR_$block)]} {
        set views $::env(BLOCK_VIEW_DIR_$block)
    }
    read_lef $views/$block.lef
}
read_def [file normalize $::env(PICTURE_DEF)]

# View
# Without a GUI the display controls are only taken as options of save_image. Taps, fill and
# the supply mesh hide the cells at the scale of the whole block.
set options {}
foreach {control value} {
    "Instances/Physical/*" false
    "Misc/Instances/Names" false
    "Misc/Scale bar" true
} {
    lappend options -display_option [list $control $value]
}
switch $kind {
    layout {
        foreach control {"Nets/Power" "Nets/Ground" "Layers/M8" "Layers/M9" "Layers/V7" "Layers/V8"} {
            lappend options -display_option [list $control false]
        }
    }
    clock {
        foreach control {"Nets/Power" "Nets/Ground" "Nets/Signal" "Layers/M8" "Layers/M9"} {
            lappend options -display_option [list $control false]
        }
    }
    power {
        foreach control {"Nets/Signal" "Nets/Clock" "Instances/StdCells/*"} {
            lappend options -display_option [list $control false]
        }
    }
    density {
        lappend options -display_option [list "Heat Maps/Placement Density" true]
    }
    congestion {
        lappend options -display_option [list "Heat Maps/Estimated Congestion (RUDY)" true]
    }
}
if {[info exists ::env(PICTURE_AREA)]} {
    lappend options -area $::env(PICTURE_AREA)
}

save_image -width $width {*}$options [file normalize $::env(PICTURE_PNG)]
