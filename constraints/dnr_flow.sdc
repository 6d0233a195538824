# dnr functional constraints as the layout uses them, with scan_en free (ps, fF)

# Clocks
# The layout is built for the 1.5 GHz grade. A mode's SDC that sets core_period before it reads
# this file times the same layout at another grade (709.2 ps for 1.41 GHz).
# cfg_clk is core_clk divided by two outside the block with rising edges aligned, so the two are
# timed together and every path between them is an ordinary single-cycle path. Its period is
# derived from core_clk to stay exactly 2 to 1: a pair rounded apart, such as 666.7 and
# 1,333.3 ps, has no common period and leaves the cfg_clk to core_clk paths a 0.1 ps window.
if {![info exists core_period]} {
    set core_period 666.6
}
set cfg_period [expr {2 * $core_period}]
create_clock -name core_clk -period $core_period -waveform [list 0 [expr {$core_period / 2}]] [get_ports core_clk]
create_clock -name cfg_clk -period $cfg_period -waveform [list 0 $core_period] [get_ports cfg_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
# The two macros only have a typical Liberty view, so they carry twice the standard derate.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set cfg_edge [at_mean_arrival cfg_clk]

# Pixel and QP streams, flop to flop with the DMA and the scaler
set stream_in [get_ports -filter "direction == input" {s_axis_pix_* s_axis_qp_* m_axis_pix_*}]
set stream_out [get_ports -filter "direction == output" {s_axis_pix_* s_axis_qp_* m_axis_pix_*}]
set_input_delay {*}$core_edge -max 320 $stream_in
set_input_delay {*}$core_edge -min 0 $stream_in
set_output_delay {*}$core_edge -max 355 $stream_out
set_output_delay {*}$core_edge -min 0 $stream_out

# AXI4-Lite and interrupt
set axil_in [get_ports -filter "direction == input" s_axil_*]
set axil_out [get_ports -filter "direction == output" {s_axil_* irq}]
set_input_delay {*}$cfg_edge -max 710 $axil_in
set_input_delay {*}$cfg_edge -min 0 $axil_in
set_output_delay {*}$cfg_edge -max 710 $axil_out
set_output_delay {*}$cfg_edge -min 0 $axil_out

# Resets
set_input_delay {*}$core_edge -max 320 [get_ports core_rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports core_rst_n]
set_input_delay {*}$cfg_edge -max 710 [get_ports cfg_rst_n]
set_input_delay {*}$cfg_edge -min 0 [get_ports cfg_rst_n]

# Scan
# The scan ports carry no functional data. They are timed here only so that the stitched chain
# ends are constrained endpoints and scan_en gets a buffer tree.
set_input_delay {*}$core_edge -max 320 [get_ports scan_in*]
set_input_delay {*}$core_edge -min 0 [get_ports scan_in*]
set_output_delay {*}$core_edge -max 355 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]

# scan_en gets no outside delay. It only changes between 100 MHz shift cycles, and with the stream
# budget its tree to 38,000 scan enables was the worst path of a trial placement (-127 ps).
set_input_delay {*}$core_edge -max 0 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
