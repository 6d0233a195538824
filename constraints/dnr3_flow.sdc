# dnr3 top level, functional constraints as the layout uses them, with scan_en free (ps, fF)

# Clocks
# cfg_clk is core_clk divided by two outside the block with rising edges aligned, so the two are
# timed together and every path between them is an ordinary single-cycle path. Its period is
# derived from core_clk so that the pair stays exactly 2 to 1.
set core_period 709.2
set cfg_period [expr {2 * $core_period}]
create_clock -name core_clk -period $core_period -waveform [list 0 [expr {$core_period / 2}]] [get_ports core_clk]
create_clock -name cfg_clk -period $cfg_period -waveform [list 0 $core_period] [get_ports cfg_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Each lane is a hardened block clocked from the output of its own clock gate in this level. No
# clock is created on the lane's clock pin: core_clk reaches it through the gate, and the lane's
# timing model carries the lane's own tree from that pin to its registers.

# On-chip variation
# The two SRAM macros only have a typical Liberty view, so they carry twice the standard derate.
# The lanes have slow and fast views and take the standard one.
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

# Each lane chain opens with the lane's segment, so scan_in climbs about 150 um to a lane's first
# flop, whose clock the lane's own tree delays. At 1.41 GHz scan_en is low and no register takes
# scan_in: the equivalence of both levels with scan_en held low proves it. In shift mode at
# 100 MHz the path has 10 ns. Its setup into the lanes is therefore not timed here, and its hold
# still is. scan_in[15] opens the cfg_clk chain at a top flop and stays timed, since that path
# crosses from the budget's core_clk to cfg_clk.
set_false_path -setup -from [get_ports scan_in*] -to [get_pins {g_lane[*].u_lane/scan_in[*]}]

# scan_en gets no outside delay. It only changes between 100 MHz shift cycles, and with the stream
# budget its tree to every scan enable of the flat block was its worst path at placement. It now
# also reaches the scan_en pin of each lane.
set_input_delay {*}$core_edge -max 0 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
