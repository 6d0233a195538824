# dnr_lane functional constraints as the layout uses them, with scan_en free (ps, fF)

# Clock
# core_clk reaches the lane on clk from the lane's clock gate in the top level. A mode's SDC may
# set core_period before it reads this file.
if {![info exists core_period]} {
    set core_period 709.2
}
create_clock -name core_clk -period $core_period -waveform [list 0 [expr {$core_period / 2}]] [get_ports clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]

# Window inputs and reset, from the window fetch's registers in the top level
# Every input meets a lane flop behind at most the in_first select, and every output leaves a
# flop, so the lane itself needs only a buffer, its port wire and the flop's setup on each side.
# The rest of the period belongs to the top level, whose wires from the fetch in the west strip
# and to the lane combine in the east strip are up to about 200 um long. The outside share starts
# at 60% of the period (425.5 ps at 709.2 ps) and is corrected from the top level's placed
# arrivals.
set outside_share 0.6
set outside [expr {$outside_share * $core_period}]
set window_in [get_ports {in_* rst_n}]
set_input_delay {*}$core_edge -max $outside $window_in
set_input_delay {*}$core_edge -min 0 $window_in

# Weighted rows to the lane combine, counts to the statistics unit
set lane_out [get_ports {out_* count*}]
set_output_delay {*}$core_edge -max $outside $lane_out
set_output_delay {*}$core_edge -min 0 $lane_out

# Scan
# The scan ports carry no functional data. They are timed here only so that the stitched chain
# ends are constrained endpoints and scan_en gets a buffer tree.
set_input_delay {*}$core_edge -max $outside [get_ports scan_in*]
set_input_delay {*}$core_edge -min 0 [get_ports scan_in*]
set_output_delay {*}$core_edge -max $outside [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]

# scan_en gets no outside delay, since it only changes between 100 MHz shift cycles.
set_input_delay {*}$core_edge -max 0 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
