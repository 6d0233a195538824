# Static IR drop estimate on a routed database, for choosing the power grid

source [file join [file dirname [info script]] settings.tcl]

proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

# Grid settings under trial, read over flow/settings.tcl
if {[info exists ::env(IR_TRIAL)]} {
    source $::env(IR_TRIAL)
}

set database [setting IR_DB $layout_dir/8_final.odb]
set power_file [setting IR_POWER ""]
set sources_file [setting IR_SOURCES $repo_dir/signoff/$level.toml]
set limits_file [setting IR_LIMITS $repo_dir/signoff/$level.limits.toml]
set rebuild_grid [setting IR_REBUILD_GRID 0]
set macro_report_power [setting IR_MACRO_REPORT_POWER 1]
set ideal_layers [setting IR_IDEAL_LAYERS ""]
set nets [setting IR_NETS [list $power_net $ground_net]]
set out_dir [file normalize [setting IR_OUT $layout_dir/ir_estimate]]
file mkdir $out_dir

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDefUnits])}]

# Resistances
# Sign-off reads the kit's sheet and cut resistances whatever the database holds, so the
# estimate sets the same figures. An ideal layer gets a thousandth of its resistance, which
# shows how much of the drop the other layers make.
dict for {layer ohms} $grid_resistance {
    if {$layer in $ideal_layers} {
        set ohms [expr {$ohms / 1000.0}]
    }
    [$tech findLayer $layer] setResistance $ohms
}

# Grid under trial
# The supply wiring of the routed database is replaced by the grid that the level's power_grid.tcl
# defines now. Routing is judged only by a full layout run.
if {$rebuild_grid} {
    # Old supply pins and signal wires would block the new straps, as they never do in the flow.
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            foreach swire [$net getSWires] {
                odb::dbSWire_destroy $swire
            }
            foreach bterm [$net getBTerms] {
                foreach bpin [$bterm getBPins] {
                    odb::dbBPin_destroy $bpin
                }
            }
        } elseif {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    # A database read back from DEF takes its core from the rows, which leave out the line
    # buffer band, so the floorplan's core is set again.
    set die [$block getDieArea]
    set margin [expr {round($core_margin * $dbu)}]
    $block setCoreArea [odb::Rect {} [expr {[$die xMin] + $margin}] [expr {[$die yMin] + $margin}] \
        [expr {[$die xMax] - $margin}] [expr {[$die yMax] - $margin}]]
    add_global_connection -net $power_net -pin_pattern {^VDD$} -power
    add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
    global_connect
    set_voltage_domain -name CORE -power $power_net -ground $ground_net
    source $level_dir/power_grid.tcl
    # The feed points follow the new M9 straps, so the rebuilt grid is written out for
    # scripts/power_sources.py and analysed in a second run.
    if {[info exists ::env(IR_WRITE)]} {
        write_db $::env(IR_WRITE).odb
        write_def $::env(IR_WRITE).def
        exit
    }
}

# Instance power
# The power file is the sign-off power report of a layout with the same netlist (instance and
# total_w columns). Cells that it does not list, such as new repair buffers, get the mean power
# density of the listed standard cells. Each macro then gets its locked estimate on top, or that
# estimate alone with IR_MACRO_REPORT_POWER=0.
if {$power_file eq "" || ![file readable $power_file]} {
    error "IR_POWER must name a readable instance power report"
}
set watts [dict create]
set channel [open $power_file]
gets $channel header
set columns [split $header "\t"]
set name_column [lsearch $columns instance]
set power_column [lsearch $columns total_w]
while {[gets $channel line] >= 0} {
    set fields [split $line "\t"]
    dict set watts [lindex $fields $name_column] [lindex $fields $power_column]
}
close $channel

set macro_mw [dict create]
set channel [open $limits_file]
set limits [read $channel]
close $channel
if {![regexp {macro_mw\s*=\s*\{([^\}]*)\}} $limits -> entries]} {
    error "$limits_file gives no macro_mw"
}
foreach {-> master mw} [regexp -all -inline {(\w+)\s*=\s*([0-9.]+)} $entries] {
    dict set macro_mw $master $mw
}

set listed_watts 0.0
set listed_area 0.0
set missing {}
# Report names carry no escapes.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [string map {\\ {}} [$inst getName]]
    if {[$master isBlock]} continue
    if {[dict exists $watts $name]} {
        set listed_watts [expr {$listed_watts + [dict get $watts $name]}]
        set listed_area [expr {$listed_area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    } else {
        lappend missing $inst
    }
}
set cell_density [expr {$listed_watts / $listed_area}]
foreach inst $missing {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} continue
    dict set watts [string map {\\ {}} [$inst getName]] [expr {$cell_density * [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
}

set total_watts 0.0
set macro_watts 0.0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master_name [[$inst getMaster] getName]
    set inst_watts [expr {[dict exists $watts $name] ? [dict get $watts $name] : 0.0}]
    if {[dict exists $macro_mw $master_name]} {
        if {!$macro_report_power} {
            set inst_watts 0.0
        }
        set inst_watts [expr {$inst_watts + [dict get $macro_mw $master_name] * 1e-3}]
        set macro_watts [expr {$macro_watts + $inst_watts}]
    }
    if {$inst_watts > 0} {
        set_pdnsim_inst_power -inst [$inst getName] -power $inst_watts
        set total_watts [expr {$total_watts + $inst_watts}]
    }
}

# Feed points
# Each point of the [power] table becomes a square of its strap's width on the named layer.
# The solver feeds a net over its pins, so the M9 pins are turned into plain wires first and
# the points become the only pin.
set channel [open $sources_file]
set config [read $channel]
close $channel
set points [dict create]
foreach name [list $power_net $ground_net] {
    set start [string first "sources.$name =" $config]
    if {$start < 0} {
        error "$sources_file gives no sources for $name"
    }
    set body [string range $config $start [string first "\n\]" $config $start]]
    dict set points $name [regexp -all -inline {\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\]} $body]
}

proc strap_box {net layer x y} {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                set half [expr {min([$box getDX], [$box getDY]) / 2}]
                return [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
            }
        }
    }
    return {}
}

foreach name [list $power_net $ground_net] {
    set net [$block findNet $name]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $bpin
        }
    }
    set bterm [lindex [$net getBTerms] 0]
    if {$bterm eq ""} {
        set bterm [odb::dbBTerm_create $net ${name}_feed]
    }
    set bpin [odb::dbBPin_create $bterm]
    set fed 0
    foreach {-> layer x y} [dict get $points $name] {
        set box [strap_box $net $layer [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
        if {$box eq ""} {
            error "feed point $layer $x $y lies on no wire of $name"
        }
        odb::dbBox_create $bpin [$tech findLayer $layer] {*}$box
        incr fed
    }
    $bpin setPlacementStatus FIRM
    puts "feed points of $name: $fed"
}

# Analysis
set_pdnsim_net_voltage -net $power_net -voltage $supply_slow
set_pdnsim_net_voltage -net $ground_net -voltage 0
set summary [open $out_dir/summary.txt w]
puts $summary [format "power_mw %.1f macro_mw %.1f ideal {%s} grid %s" \
    [expr {$total_watts * 1e3}] [expr {$macro_watts * 1e3}] $ideal_layers \
    [expr {$rebuild_grid ? "rebuilt" : "as routed"}]]
foreach name $nets {
    analyze_power_grid -net $name -voltage_file $out_dir/$name.voltage.csv \
        -enable_em -em_outfile $out_dir/$name.current.csv
    set worst 0.0
    set pins 0
    set channel [open $out_dir/$name.voltage.csv]
    gets $channel
    while {[gets $channel line] >= 0} {
        set volts [lindex [split $line ,] end]
        set drop [expr {$name eq $power_net ? $supply_slow - $volts : $volts}]
        if {$drop > $worst} {
            set worst $drop
        }
        incr pins
    }
    close $channel
    if {$pins == 0} {
        error "the analysis of $name gave no pin voltages"
    }
    puts $summary [format "%s worst_drop_mv %.1f drop_pct %.2f" $name [expr {$worst * 1e3}] \
        [expr {100.0 * $worst / $supply_slow}]]
}
close $summary
puts [exec cat $out_dir/summary.txt]
