# Clock trees for core_clk and cfg_clk, then timing repair on the propagated clocks

source [file join [file dirname [info script]] common.tcl]
open_stage 4_place
use_extraction_estimates
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Macro clock pins leave the clock nets while the trees are built
# The tree builder would put the macros on a tree of their own and clock them well ahead of the
# registers. They are hung on the register tree once it stands.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
        lappend macro_clock_pins $iterm [[$iterm getNet] getName]
        $iterm disconnect
    }
}

# Trees
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer {*}$cts_tool_options

# Macro clock pins onto the register tree
# Each macro clock pin gets a buffer of the leaf type, driven from the net above the leaf
# buffer nearest to it, so that it sits as deep in the tree as the registers. Only the tree's own
# leaf buffers count: a net behind a clock gate or the root can also drive registers, and one
# carried-row macro hung there came out 170 ps early.
proc clock_leaves {net} {
    set leaves {}
    set drives_register 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            foreach term [$inst getITerms] {
                if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                    set leaves [concat $leaves [clock_leaves [$term getNet]]]
                }
            }
        } else {
            set drives_register 1
        }
    }
    if {$drives_register} { lappend leaves $net }
    return $leaves
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    list $x $y
}

set dbu [$block getDefUnits]
foreach {iterm net_name} $macro_clock_pins {
    lassign [pin_xy $iterm] x y
    set best ""
    foreach leaf [clock_leaves [$block findNet $net_name]] {
        foreach term [$leaf getITerms] {
            if {![$term isOutputSignal] || ![string match clkbuf_leaf_* [[$term getInst] getName]]} continue
            lassign [pin_xy $term] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $term
                set best_distance $distance
            }
        }
    }
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$best eq ""} {
        $iterm connect [$block findNet $net_name]
        continue
    }
    set leaf_buffer [$best getInst]
    set parent [[$leaf_buffer findITerm A] getNet]
    $iterm connect $parent
    insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] -load_pins [get_pins $pin_name] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clkbuf_macro -net_name clk_macro
}
puts "clock: [expr {[llength $macro_clock_pins] / 2}] macro clock pins on register tree buffers"

# One insertion delay for both clocks
# The two trees are built apart, and cfg_clk with far fewer sinks comes out shallower. Buffers at
# the root of the earlier clock bring its mean arrival to that of the other, since every path
# between them is timed in one cycle.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set balance_buffer [lindex $cts_buffers end]
for {set step 0} {$step < 20} {incr step} {
    set core_mean [mean_clock_arrival core_clk slow]
    set cfg_mean [mean_clock_arrival cfg_clk slow]
    puts [format "clock: mean arrival at slow, core_clk %.1f ps, cfg_clk %.1f ps" $core_mean $cfg_mean]
    if {abs($core_mean - $cfg_mean) <= $clock_balance_tolerance} break
    set early [expr {$core_mean < $cfg_mean ? "core_clk" : "cfg_clk"}]
    insert_buffer -buffer_cell $balance_buffer -net [[$block findBTerm $early] getNet] \
        -buffer_name clkbuf_balance_$early -net_name clk_balance_$early
    estimate_parasitics -placement
}

# Macro clock pins to the register mean
# A macro far from any register leaf, as in the line buffer band, hangs on a long wire and comes
# out up to 50 ps late, and one next to a leaf comes out early. A late pin is first given a
# stronger buffer and then moved one level up the tree, and an early one gets a delay buffer in
# front of its own clock buffer (about 15 ps a step; one at the macro pin added 45 ps and never
# settled). A pin that has a delay buffer is never moved up again: on the first 666.6 ps layout
# delay buffers moved up in turn until 36 of them hung on one trunk net, and the register skew
# at SS rose from 40 to 90 ps.
# Each pin is timed on its own, midway between early and late as the register mean is. The
# register query returns one clock pin a macro, so the line buffer's write clocks (wclk) went
# unbalanced and came out 94 ps apart from each other after routing.
proc macro_arrivals {clock} {
    set found {}
    foreach {iterm net_name} $::macro_clock_pins {
        set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set time [clock_pin_arrival [get_pins $pin_name] $clock slow]
        if {$time ne ""} {
            dict set found [string map {\\ ""} $pin_name] $time
        }
    }
    return $found
}

set macro_buffers [lrange $cts_buffers 1 end]
lappend macro_buffers $cts_root_buffer
set macro_delayed [dict create]
for {set step 0} {$step < 8} {incr step} {
    set moved 0
    foreach clock $scan_clocks {
        set mean [mean_clock_arrival $clock slow]
        set arrivals [macro_arrivals $clock]
        foreach {iterm net_name} $macro_clock_pins {
            set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set timer_name [string map {\\ ""} $pin_name]
            if {![dict exists $arrivals $timer_name]} continue
            set offset [expr {[dict get $arrivals $timer_name] - $mean}]
            if {abs($offset) <= $clock_balance_tolerance} continue
            if {$offset > 0 && [dict exists $macro_delayed $timer_name]} continue
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver eq "NULL"} continue
            set buffer [$driver getInst]
            if {$offset < 0} {
                set buffer_input [$buffer findITerm A]
                lassign [pin_xy $buffer_input] x y
                insert_buffer -buffer_cell [lindex $cts_buffers 0] \
                    -load_pins [get_pins "[string map {\\ ""} [$buffer getName]]/A"] \
                    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                    -buffer_name clkbuf_macro_delay -net_name clk_macro_delay
                dict set macro_delayed $timer_name 1
                incr moved
                continue
            }
            set size [lsearch $macro_buffers [[$buffer getMaster] getName]]
            if {$size >= 0 && $size < [llength $macro_buffers] - 1} {
                $buffer swapMaster [[ord::get_db] findMaster [lindex $macro_buffers $size+1]]
                incr moved
                continue
            }
            set input [$buffer findITerm A]
            set upper [[$input getNet] getFirstOutput]
            if {$upper eq "NULL" || ![is_repeater [$upper getInst]]} continue
            set upper_net [[[$upper getInst] findITerm A] getNet]
            if {$upper_net eq "NULL"} continue
            $input disconnect
            $input connect $upper_net
            incr moved
        }
    }
    estimate_parasitics -placement
    puts "clock: macro balance step $step, $moved macro clock pins moved"
    if {!$moved} break
}
set registers [dict values [dict get [::clock_arrival::sinks core_clk] slow]]
set macros [dict values [macro_arrivals core_clk]]
puts [format "clock: core_clk at slow, registers %.1f .. %.1f ps, macro clock pins %.1f .. %.1f ps" \
    [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] \
    [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
detailed_placement

source [file join [file dirname [info script]] scan_reorder.tcl]

# Port budgets against the built tree
read_constraints
report_stage 5_cts_tree -parasitics placement

# Routing moved the sink skew at SS by a few ps on the last layouts, so the tree stage tells when
# its own figure leaves less room than that.
set sink_skew [sinks_skew_slow]
puts [format "clock: every sink at slow within %.1f ps, target %.1f ps" $sink_skew $tree_skew_target]
if {$sink_skew > $tree_skew_target} {
    puts "clock: WARNING the tree's sink skew leaves less than [expr {$max_skew - $tree_skew_target}] ps for routing"
}

# Timing repair
repair_timing -setup -setup_margin $repair_setup_margin
lower_input_delays
repair_timing -hold -hold_margin $hold_margin
read_constraints
detailed_placement
check_placement -verbose

report_stage 5_cts -parasitics placement -paths 10
save_stage 5_cts -def
