# dnr after functional ECO 1 at 1.5 GHz (core_clk 666.6 ps, cfg_clk 1,333.2 ps), release 1.2
include = ["signoff/dnr.limits.toml", "signoff/dnr_eco1_layout.toml"]
name = "dnr_eco1_1500"

[[mode]]
name = "func"
sdc = ["constraints/dnr_func_1500.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dnr_shift.sdc"]

# The grade's clock, so that a run at the 1.41 GHz period fails
[[goal]]
figure = "period_ns"
max = 0.6666

# 4K 120 Hz 4:2:0 needs 1.493 G samples/s, 99.52% of LANES/2 at 666.6 ps
[[goal]]
figure = "bench_throughput_pct"
min = 99.6

# Power on the workload run at the grade's clock
[power]
workload = "+test=workload +seed=1 +period_ns=0.6666"
