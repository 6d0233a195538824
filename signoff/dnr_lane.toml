# dnr_lane, the transform lane hardened as a level of its own, as laid out
include = ["signoff/dnr_lane.limits.toml"]
design = "designs/dnr_lane.json"

[files]
synth = "build/dnr_lane/synth/dnr_lane.v"
def = "build/dnr_lane/layout/8_final.def"
gds = "build/dnr_lane/layout/dnr_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/dnr_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dnr_lane_shift.sdc"]

# Port budgets of the lane, the top level's share taken from its wires (see the SDC)
[[timing.port]]
name = ["in_*", "rst_n", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.4255]

[[timing.port]]
name = ["out_*", "count*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.4255]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan chains are stitched after placement. In the RTL scan_out is tied low and scan_in drives nothing."
