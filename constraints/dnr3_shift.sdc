# dnr3 scan shift mode at 100 MHz (ps, fF)

# Clocks
create_clock -name core_clk -period 10000 -waveform {0 5000} [get_ports core_clk]
create_clock -name cfg_clk -period 10000 -waveform {0 5000} [get_ports cfg_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Scan shift is on for the whole mode, which also holds every clock gate open, the lanes' gates
# in this level among them, so each lane's clock pin sees core_clk in every cycle.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
# The two SRAM macros only have a typical Liberty view, so they carry twice the standard derate.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Tester window of 30% of the period on every port
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set cfg_edge [at_mean_arrival cfg_clk]
set window 3000

set core_in [get_ports -filter "direction == input" {s_axis_pix_* s_axis_qp_* m_axis_pix_* core_rst_n scan_en scan_in*}]
set core_out [get_ports -filter "direction == output" {s_axis_pix_* s_axis_qp_* m_axis_pix_* scan_out*}]
set_input_delay {*}$core_edge -max $window $core_in
set_input_delay {*}$core_edge -min 0 $core_in
set_output_delay {*}$core_edge -max $window $core_out
set_output_delay {*}$core_edge -min 0 $core_out

set cfg_in [get_ports -filter "direction == input" {s_axil_* cfg_rst_n}]
set cfg_out [get_ports -filter "direction == output" {s_axil_* irq}]
set_input_delay {*}$cfg_edge -max $window $cfg_in
set_input_delay {*}$cfg_edge -min 0 $cfg_in
set_output_delay {*}$cfg_edge -max $window $cfg_out
set_output_delay {*}$cfg_edge -min 0 $cfg_out
