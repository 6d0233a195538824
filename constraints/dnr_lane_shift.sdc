# dnr_lane scan shift mode at 100 MHz (ps, fF)

# Clock
create_clock -name core_clk -period 10000 -waveform {0 5000} [get_ports clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Scan shift is on for the whole mode.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Tester window of 30% of the period on every port
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set window 3000

set lane_in [get_ports -filter "direction == input" {in_* rst_n scan_en scan_in*}]
set lane_out [all_outputs]
set_input_delay {*}$core_edge -max $window $lane_in
set_input_delay {*}$core_edge -min 0 $lane_in
set_output_delay {*}$core_edge -max $window $lane_out
set_output_delay {*}$core_edge -min 0 $lane_out
