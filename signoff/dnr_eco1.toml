# dnr after functional ECO 1 at 1.41 GHz (core_clk 709.2 ps), release 1.2
include = ["signoff/dnr.limits.toml", "signoff/dnr_eco1_layout.toml"]
name = "dnr_eco1"

[[mode]]
name = "func"
sdc = ["constraints/dnr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dnr_shift.sdc"]
