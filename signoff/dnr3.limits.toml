# Rumonge-DNR derivative dnr3, top level of two: the specification's sign-off limits.
kind = "block"
kit = "asap7"

# Twice the top level's own estimate of 70,000 cells, since synthesis settings alone move the
# count by half. The three lanes count at their own level.
cells = 140000

# One source, cfg_clk divided by two and pin-aligned
related_clocks = [["core_clk", "cfg_clk"]]

# The 3% static drop is shared between the levels, since their drops add: 2.0% here, down to the
# lanes' supply pins, and 1.0% inside a lane.
[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw = { fakeram_256x128 = 3.0, fakeregfile_128x64 = 1.5 }

# Clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.7092
uncertainty_ns = [0.010, 0.021]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.4184
uncertainty_ns = [0.010, 0.021]

# Clocks, scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.021]

# Streams, flop to flop with the frame-store DMA and the scaler
[[timing.port]]
name = ["s_axis_pix_*", "s_axis_qp_*", "m_axis_pix_*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.355]

# Register interface and interrupt, on cfg_clk
[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["func"]
input_ns = [0.0, 0.710]
output_ns = [0.0, 0.710]

# Synchronous resets, each with its clock's interface budget
[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.320]

[[timing.port]]
name = "cfg_rst_n"
modes = ["func"]
input_ns = [0.0, 0.710]

# Scan shift: the tester's window on every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

# Every port, every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Sustained stripe throughput, as a share of LANES/2 output samples a cycle
[[goal]]
figure = "bench_throughput_pct"
min = 99.0

# Three lanes: at least 99% of 1.5 output samples a cycle on the workload
[[goal]]
figure = "bench_output_samples_per_kcycle"
min = 1485

# Cycles in which a ready batch was held by the accumulation register file or the carried-row store
[[goal]]
figure = "bench_rf_stall_cycles"
max = 0

# Worst cycles from a window's first line-buffer read to its last row entering the register file
[[goal]]
figure = "bench_window_latency_cycles"
max = 44
