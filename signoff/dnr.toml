# dnr at 1.41 GHz (core_clk 709.2 ps), release 1.0's grade
include = ["signoff/dnr.limits.toml", "signoff/dnr_layout.toml"]

[[mode]]
name = "func"
sdc = ["constraints/dnr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dnr_shift.sdc"]
